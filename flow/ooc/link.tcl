# =============================================================================
# link.tcl : synthesis of one link for out-of-context timing
# =============================================================================

yosys -import

set output $::env(OUTPUT)
set floor  $::env(RESET_FLOOR)

source flow/read_rtl.tcl
read_slang {*}$rtl_libraries rtl/pkg/tsf_pkg.sv rtl/link/tsf_link_sync.sv rtl/link/tsf_link_lane.sv \
    rtl/link/tsf_link_rx.sv rtl/link/tsf_link_buffer.sv flow/ooc/link.sv --top link_ooc
hierarchy -top link_ooc
source flow/map_ecp5.tcl
map_ecp5 link_ooc -nowidelut $floor
tee -o [file rootname $output].stat stat
write_json $output
