# =============================================================================
# netlist.tcl : tsf_top as plain Verilog for Icarus
# =============================================================================

yosys -import

set image  $::env(IMAGE)
set extra  $::env(EXTRA_GROUPS)
set output $::env(OUTPUT)

# elaborate as synthesis does, primitives left as cells
source flow/read_rtl.tcl
read_slang {*}$rtl_libraries -f flow/files.f --top tsf_top -G IMAGE=\"$image\" -G EXTRA_GROUPS=$extra
hierarchy -top tsf_top

# Processes and memories only, no logic optimization, so every register keeps
# its name and its four-state start value.
yosys proc
flatten -noscopeinfo
opt_clean -purge
memory_collect
bwmuxmap
write_verilog -noattr $output.v

# registers with a reset or set, listed for the X check
opt_dff -nodffe
hierarchy -top tsf_top -purge_lib
write_json $output.json
