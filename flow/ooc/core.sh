#!/bin/sh
# =============================================================================
# core.sh : one core unit out of context in one build
# =============================================================================
#
# usage: flow/ooc/core.sh <formatter|funnel|reducer|daq|config> <stereo|axial|later> [seed]
# Run from the repository root. Results go to build/ooc/core/<unit>-<build>/.

set -eu

unit=${1:?unit}
image=${2:?build}
seed=${3:-1}

setting() {
  sed -n "s/^$1 *:= *//p" flow/settings.mk
}
freq=$(setting OOC_FREQ)
floor=$(setting RESET_FLOOR)
opts=$(setting SYNTH_OPTS)

# Host-side ports of the DAQ run on the RGMII clock, timed a third above
# its 125 MHz.
clocks=clk
wrap="--clock clk"
case $unit in
  formatter) top=tsf_formatter ;;
  funnel)    top=tsf_segment_array ;;
  reducer)   top=tsf_reducer_array ;;
  config)    top=tsf_config ;;
  daq)       top=tsf_daq
             clocks="clock host_clock"
             wrap="--clock clock --clock host_clock
                   --domain host_clock:host_reset,host_board_reset,read_valid,read_ready,read_data,read_last,read_length" ;;
  *) echo "core.sh: unknown unit '$unit'" >&2; exit 2 ;;
esac
case $image in
  stereo) params="AXIAL=0 EXTRA_GROUPS=0" ;;
  axial)  params="AXIAL=1 EXTRA_GROUPS=0" ;;
  later)  params="AXIAL=0 EXTRA_GROUPS=2" ;;
  *) echo "core.sh: unknown build '$image'" >&2; exit 2 ;;
esac

out=build/ooc/core/$unit-$image
mkdir -p "$out"
rm -f "$out/synth.json" "$out/report.json" "$out/pnr.log"

# Synthesis
UNIT=$top PARAMS=$params WRAP_ARGS=$wrap SYNTH_OPTS=$opts RESET_FLOOR=$floor OUT=$out TMPDIR=/tmp \
  yosys -q -c flow/ooc/unit.tcl -l "$out/synth.log" > /dev/null

# Place and route
: > "$out/clocks.py"
for clock in $clocks; do
  case $clock in
    host_clock) echo "ctx.addClock(\"$clock\", 166)" >> "$out/clocks.py" ;;
    *)          echo "ctx.addClock(\"$clock\", $freq)" >> "$out/clocks.py" ;;
  esac
done
nextpnr-ecp5 --85k --speed 8 --package CABGA554 --out-of-context \
  --json "$out/synth.json" --pre-pack "$out/clocks.py" --placer static --seed "$seed" \
  --report "$out/report.json" --detailed-timing-report -l "$out/pnr.log" -q || true

# Checks
grep -E "^ +[0-9]+ +(LUT4|CCU2C|DPR16X4|TRELLIS_FF|DP16KD)$" "$out/stat.txt" | sed "s/^ */$unit-$image /"
python3 scripts/worst_paths.py --run "$unit-$image:$out/report.json"
python3 scripts/pnr_check.py --min-freq "$freq" --report "$out/report.json" "$out/pnr.log"
