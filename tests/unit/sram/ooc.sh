#!/usr/bin/env bash
# =============================================================================
# ooc.sh : out-of-context synthesis and timing of tsf_sram
# =============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/sram/ooc
mkdir -p "$build"
cd "$root"
export TMPDIR=/tmp

seed=${SEED:-1}
images=${IMAGES:-"stereo axial stereo_extra2"}

# slang rejects the package's struct member 'cell', so synthesis reads a copy
sed 's/\bcell;/\\cell ;/' rtl/pkg/tsf_pkg.sv > "$build/tsf_pkg.sv"

status=0
for image in $images; do
  case $image in
    stereo)        axial=0; extra=0 ;;
    axial)         axial=1; extra=0 ;;
    stereo_extra2) axial=0; extra=2 ;;
    *) echo "unknown image $image"; exit 2 ;;
  esac

  yosys -q -l "$build/$image.yosys.log" -p "
    read_slang -D SYNTHESIS -G AXIAL=$axial -G EXTRA_GROUPS=$extra $build/tsf_pkg.sv sim/ecp5/dp16kd.sv \
      rtl/sram/tsf_sram_sync.sv rtl/sram/tsf_sram_reset.sv rtl/sram/tsf_sram_fifo.sv \
      rtl/sram/tsf_sram_zbt.sv rtl/sram/tsf_tick_ahead.sv rtl/sram/tsf_sram.sv --top tsf_sram
    synth_ecp5 -nowidelut -top tsf_sram -json $build/$image.json
    tee -o $build/$image.stat.txt stat"

  # A missed clock makes nextpnr exit non-zero after writing its report, so
  # the summary still runs and the script fails at the end.
  nextpnr-ecp5 --85k --speed 8 --package CABGA554 --out-of-context \
    --json "$build/$image.json" --pre-pack tests/unit/sram/ooc_clocks.py --seed "$seed" \
    --report "$build/$image.report.json" --log "$build/$image.nextpnr.log" -q || status=1

  python3 tests/unit/sram/ooc_summary.py "$image" "$build/$image.stat.txt" "$build/$image.report.json" || status=1
done
exit $status
