# =============================================================================
# synth_shell.tcl : out-of-context shell synthesis
# =============================================================================

yosys -import

set files  $::env(FILES)
set top    $::env(SHELL_TOP)
set opts   $::env(SYNTH_OPTS)
set output $::env(OUTPUT)
set floor  $::env(RESET_FLOOR)

source flow/read_rtl.tcl
read_slang {*}$rtl_libraries -f $files --top $top
hierarchy -top $top
source flow/map_ecp5.tcl
map_ecp5 $top $opts $floor

# only the shell itself goes into the netlist, the cell library comes with each image
delete =A:blackbox
stat
write_json $output
