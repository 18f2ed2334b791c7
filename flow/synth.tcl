# =============================================================================
# synth.tcl : image synthesis around the shell netlist
# =============================================================================

yosys -import

set files  $::env(FILES)
set top    $::env(TOP)
set shell  $::env(SHELL_TOP)
set opts   $::env(SYNTH_OPTS)
set image  $::env(IMAGE)
set extra  $::env(EXTRA_GROUPS)
set output $::env(OUTPUT)
set floor  $::env(RESET_FLOOR)

# elaborate with the shell as a black box
source flow/read_rtl.tcl
read_slang {*}$rtl_libraries -f $files --top $top -G IMAGE=\"$image\" -G EXTRA_GROUPS=$extra --blackboxed-module $shell
# Registers named *_replica are deliberate copies placed beside their loads,
# which yosys would otherwise merge back into one driver.
setattr -set keep 1 w:*_replica %ci1

# The black-box import copies the shell's module-level genvar onto the instance
# as a parameter, which abc9 then rejects.
setparam -unset l t:$shell
hierarchy -top $top
source flow/map_ecp5.tcl
map_ecp5 $top $opts $floor

# merge the out-of-context shell
# The shell is flattened in without any later optimization, so its cells keep
# the names and contents of the shared netlist.
delete =$shell
read_json $::env(SHELL_JSON)
hierarchy -top $top
setattr -mod -unset keep_hierarchy $shell
flatten -noscopeinfo
stat
write_json $output
