# =============================================================================
# unit.tcl : core unit synthesis behind registered ports
# =============================================================================

yosys -import

set top    $::env(UNIT)
set opts   $::env(SYNTH_OPTS)
set floor  $::env(RESET_FLOOR)
set out    $::env(OUT)

set overrides {}
foreach parameter $::env(PARAMS) {
    lappend overrides -G $parameter
}

source flow/read_rtl.tcl
read_slang {*}$rtl_libraries -f flow/files.f --top $top {*}$overrides
setattr -set keep 1 w:*_replica %ci1
hierarchy -top $top

# wrapper with a register on every port
tee -q -o $out/ports.txt portlist $top
exec python3 flow/ooc/wrap.py --unit $top {*}$::env(WRAP_ARGS) $out/ports.txt $out/wrapper.v
read_verilog $out/wrapper.v
hierarchy -top ${top}_ooc

source flow/map_ecp5.tcl
map_ecp5 ${top}_ooc $opts $floor
tee -o $out/stat.txt stat
write_json $out/synth.json
