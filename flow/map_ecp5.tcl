# =============================================================================
# map_ecp5.tcl : ECP5 mapping with a floor on sync reset fanout
# =============================================================================

# All eight flip-flops of a PLC tile share one LSR net. A sync reset that
# drives only a few flip-flops of a unit splits its tiles, and the legalizer
# then spreads the unit over the device, so such resets go into the LUTs.
proc map_ecp5 {top opts reset_floor} {
    synth_ecp5 {*}$opts -top $top -run :map_ffs
    dfflegalize -minsrst $reset_floor \
        -cell {$_DFF_?_} 01 -cell {$_DFF_?P?_} r -cell {$_SDFF_?P?_} r \
        -cell {$_DFFE_??_} 01 -cell {$_DFFE_?P??_} r -cell {$_SDFFE_?P??_} r \
        -cell {$_DLATCH_?_} x
    synth_ecp5 {*}$opts -top $top -run map_ffs:
}
