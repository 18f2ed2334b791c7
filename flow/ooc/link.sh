#!/usr/bin/env bash
# =============================================================================
# link.sh : out-of-context timing of one link receiver and buffer
# =============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/link/ooc-link
mkdir -p "$build"
cd "$root"
export TMPDIR=/tmp

# a third above the 120 MHz receive and 90 MHz core clocks
export RX_MHZ=${RX_MHZ:-160}
export CORE_MHZ=${CORE_MHZ:-120}
seed=${SEED:-1}

# Synthesis, with the sync reset floor of the images
floor=$(sed -n 's/^RESET_FLOOR *:= *//p' flow/settings.mk)
OUTPUT=$build/link.json RESET_FLOOR=$floor yosys -q -l "$build/yosys.log" -c flow/ooc/link.tcl
grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|DP16KD)$" "$build/link.stat"

# Logic levels of the lane lock and the status counters
python3 flow/ooc/link_depth.py --top link_ooc "$build/link.json" \
  --match 'g_lane\[0\]\.lane\.(slip|expected_tick|framer_locked|good_count|bad_count|frame_valid|crc_error|lock_lost|hold)$' \
  --match '^receiver\.(crc_errors|lock_losses)$'

# Place and route
status=0
nextpnr-ecp5 --85k --speed 8 --package CABGA554 --out-of-context \
  --json "$build/link.json" --pre-pack flow/ooc/link_clocks.py --seed "$seed" \
  --report "$build/report.json" --detailed-timing-report --log "$build/nextpnr.log" \
  --write "$build/routed.json" --sdf "$build/routed.sdf" -q || status=$?

python3 scripts/pnr_check.py --report "$build/report.json" "$build/nextpnr.log" || status=1
python3 scripts/worst_paths.py --run "link:$build/report.json" || status=1

# Crossings, with the write count into its first stage
printf 'ROUTED  clk     %s\nROUTED  rx_clk  %s\n' "$CORE_MHZ" "$RX_MHZ" > "$build/clocks.txt"
python3 scripts/cdc_report.py --allowed flow/ooc/link_cdc.txt --clocks "$build/clocks.txt" \
  --routed "$build/routed.json" --sdf "$build/routed.sdf" "$build/report.json" > "$build/cdc.txt" || status=1
grep -E "count_first|cdc_report:" "$build/cdc.txt"
exit $status
