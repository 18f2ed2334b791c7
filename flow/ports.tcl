# =============================================================================
# ports.tcl : top-level port list for the constraint check
# =============================================================================

yosys -import

set files   $::env(FILES)
set top     $::env(TOP)
set modules $::env(SHELL_MODULES)
set image   $::env(IMAGE)
set extra   $::env(EXTRA_GROUPS)
set output  $::env(OUTPUT)

set blackboxes {}
foreach module $modules {
    lappend blackboxes --blackboxed-module $module
}
source flow/read_rtl.tcl
read_slang {*}$rtl_libraries -f $files --top $top -G IMAGE=\"$image\" -G EXTRA_GROUPS=$extra {*}$blackboxes
hierarchy -top $top
select $top
write_json -selected $output
