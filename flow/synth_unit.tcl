# =============================================================================
# synth_unit.tcl : out-of-context synthesis of one module
# =============================================================================

yosys -import

set files  $::env(FILES)
set top    $::env(UNIT)
set opts   $::env(SYNTH_OPTS)
set output $::env(OUTPUT)
set floor  $::env(RESET_FLOOR)

source flow/read_rtl.tcl
read_slang {*}$rtl_libraries -f $files --top $top
hierarchy -top $top
source flow/map_ecp5.tcl
map_ecp5 $top $opts $floor

# only the module itself goes into the netlist, the cell library comes with each image
delete =A:blackbox
stat
write_json $output
