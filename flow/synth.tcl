# =============================================================================
# synth.tcl : image synthesis around the shell netlists
# =============================================================================

yosys -import

set files   $::env(FILES)
set top     $::env(TOP)
set modules $::env(SHELL_MODULES)
set opts    $::env(SYNTH_OPTS)
set image   $::env(IMAGE)
set extra   $::env(EXTRA_GROUPS)
set output  $::env(OUTPUT)
set floor   $::env(RESET_FLOOR)

# elaborate with the shell modules as black boxes
set blackboxes {}
foreach module $modules {
    lappend blackboxes --blackboxed-module $module
}
source flow/read_rtl.tcl
read_slang {*}$rtl_libraries -f $files --top $top -G IMAGE=\"$image\" -G EXTRA_GROUPS=$extra {*}$blackboxes
# Registers named *_replica are deliberate copies placed beside their loads,
# which yosys would otherwise merge back into one driver.
setattr -set keep 1 w:*_replica %ci1

# The black-box import copies the module-level genvars and localparams of each
# shell module onto its instance as parameters, which hierarchy then rejects.
foreach module $modules {
    set dump $::env(TMPDIR)/[pid]-$module.il
    tee -q -o $dump dump t:$module
    set handle [open $dump]
    foreach {- name} [regexp -all -inline -line {^\s+parameter \\(\S+) } [read $handle]] {
        setparam -unset $name t:$module
    }
    close $handle
    file delete $dump
}
hierarchy -top $top
source flow/map_ecp5.tcl
map_ecp5 $top $opts $floor

# merge the out-of-context shell netlists
# They are flattened in without any later optimization, so their cells keep
# the names and contents of the shared netlists.
foreach module $modules {
    delete =$module
    read_json $::env(SHELL_DIR)/$module.json
}
hierarchy -top $top
foreach module $modules {
    setattr -mod -unset keep_hierarchy $module
}
flatten -noscopeinfo
stat
write_json $output
