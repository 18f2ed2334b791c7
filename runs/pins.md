# Pin and clock placement run

Command: `flow/pins/run.sh` (yosys 0.69 `read_slang` + `synth_ecp5`, nextpnr-ecp5 0.11.1
`--85k --speed 8 --package CABGA554 --lpf constraints/tsf.lpf --seed 1`, no
`--lpf-allow-unconstrained`, then ecppack). Testbench: `flow/pins/sim.sh` (Verilator 5.046).

## Failures and fixes

A DCSC as the PLL UL input multiplexer does not route. router1 stops on
`Assertion failure: it->second.pip != PipId()`, and router2 reports
`Failed to route arc 0.0 of net 'dcs', from X0/Y0/G_DCSOUT_DCS0 to X12/Y2/CLK0_SLICE`,
even with a flip-flop as the only load. The multiplexer is now a LUT.

An IDDRX1F on the reference pin is refused because the pin also feeds the PLL
multiplexer (`IDDRX1F 'id' D input must be connected only to a top level input`).
The reference is sampled by fabric flip-flops on both edges of tx_clk.

The SRAM data pins held an output register on sram_clk and an input register on
the capture clock (`IOLOGIC 'io.g_sram_dq[9].dq_pad$IOL' has conflicting clocks`).
Read data is now captured in the fabric.

With links 2 and 3 in banks 2 and 3, packing failed with
`failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI`. nextpnr gives every bank
with one edge clock ECLK0, so both right links wanted CLKDIV0. Link 3 moved to bank 2
(PCLKT2_1), and SRAM part B controls moved to bank 3.

| Run | Change | Result |
|---|---|---|
| 1 | DCSC before PLL UL, IDDRX1F on ref_in | pack error (IDDRX1F), route crash (DCSC) |
| 2 | LUT multiplexer, fabric reference samples | pack error, SRAM IOLOGIC clocks |
| 3 | SRAM read capture in fabric | pack error, right CLKDIVF |
| 4 | links 2 and 3 in bank 2 | routed, all clocks pass, bitstream packed |

## Last run

```
Info: 	          TRELLIS_IO:     153/    365    41%
Info: 	             IOLOGIC:     111/    224    49%
Info: 	            SIOLOGIC:      25/    141    17%
Info: 	             EHXPLLL:       3/      4    75%
Info: 	             CLKDIVF:       4/      4   100%
Info: 	           ECLKSYNCB:       5/     10    50%
Info: 	                DCSC:       0/      2     0%
Info: Max frequency for clock              '$glbnet$sram_clock': 174.03 MHz (PASS at 128.01 MHz)
Info: Max frequency for clock                  '$glbnet$tx_clk': 413.91 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 406.83 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                '$glbnet$core_clk': 502.26 MHz (PASS at 90.00 MHz)
Info: Max frequency for clock   '$glbnet$osc_125$TRELLIS_IO_IN': 190.01 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock               '$glbnet$rx_clk[0]': 329.27 MHz (PASS at 120.00 MHz)
clock sites: 12 of 12 as expected
```

The testbench ends with `0 errors`. Run with `+reverse_lanes` (lanes sent bit 0
first) it fails all 12 receive checks and stops with `io_clocks_tb failed`. The
clock site check, given a table that expects link 0 on CLKDIV0, fails with
`clock site error: io.g_link[0].divider at X0/Y46/CLKDIV1, expected X0/Y46/CLKDIV0`.

## Not checked

Only seed 1 was run. The phase of the tx SCLK against the tx ECLK is not analysed
(nextpnr gives both clock nets zero delay). I/O timing, the SRAM read capture phase
and the RGMII skews are assumed figures. The testbench does not exercise SRAM,
RGMII, QSPI or MDIO.

## Rerun on the release tree (commit cbe4ed6)

The first run above predates the SRAM input registers in the IOLOGIC, the
2% PLL margin of the clock constraints and the final LPF. `flow/pins/run.sh`
was run again, unchanged, on commit cbe4ed6, whose `rtl/top`, `flow/pins`,
`sim/ecp5` and `constraints` equal those of the release tree d07e903.
nextpnr routed seed 1 and ended with `4 warnings, 0 errors`, ecppack wrote
the bitstream, and the whole script took 22 s.

```
Info: 	          TRELLIS_IO:     153/    365    41%
Info: 	                DCCA:       9/     56    16%
Info: 	             EHXPLLL:       3/      4    75%
Info: 	             IOLOGIC:     111/    224    49%
Info: 	            SIOLOGIC:      25/    141    17%
Info: 	             CLKDIVF:       4/      4   100%
Info: 	           ECLKSYNCB:       5/     10    50%
Info: 	                DCSC:       0/      2     0%
Info: Max frequency for clock                  '$glbnet$tx_clk': 423.37 MHz (PASS at 122.41 MHz)
Info: Max frequency for clock              '$glbnet$sram_clock': 160.38 MHz (PASS at 130.62 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 415.97 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                '$glbnet$core_clk': 465.98 MHz (PASS at 91.80 MHz)
Info: Max frequency for clock               '$glbnet$rx_clk[3]': 384.62 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock               '$glbnet$rx_clk[2]': 332.01 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock               '$glbnet$rx_clk[1]': 394.79 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock   '$glbnet$osc_125$TRELLIS_IO_IN': 197.28 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock               '$glbnet$rx_clk[0]': 333.67 MHz (PASS at 120.00 MHz)
clock sites: 12 of 12 as expected
```

The I/O register modes were counted in the routed configuration
(`build/pins/pins.config`). The same counts appear in `tsf-1.config` of both
release images (runs/full-size.md, Section 10).

| IOLOGIC setting | Sites | Pins |
|---|---|---|
| `MODE IREG_OREG` | 104 | SRAM data, address and controls |
| `OUTREG.OUTREGMODE` | 104 | the same |
| `TSREG.OUTREGMODE` | 72 | SRAM data |
| `FF.INREGMODE` | 72 | SRAM data |
| `MODE IDDRXN` | 12 | link lanes |
| `MODE ODDRXN` | 7 | output lanes and forwarded clocks |
| `MODE IDDRX1_ODDRX1` | 13 | RGMII (5 in, 6 out), SRAM clocks |

The four warnings are `Overriding derived constraint of 244.9 MHz on net
tx_edge_clk with user-specified constraint of 240.0 MHz` and the same for
tx_clk (122.4 and 120.0), core_clk (91.8 and 90.0) and
clocks.sram_reference (24.5 and 24.0). The source of the lower figures was
not traced. The final report checks tx_clk, core_clk and sram_clock at
122.41, 91.80 and 130.62 MHz, the LPF figures. The release runs log the same
four warnings (`pnr-1.log` of both images).

`flow/pins/sim.sh` was run on the same tree. Its first run failed one check,
`FAIL tx_clk on the link substitute at 120.185 MHz, expected 120.019`,
because the PLL model now slews the phase error of a relock out at 2% (the
change of the reference-mode tests, runs/tb-top.md, Section 11) and the
measurement started at lock. The testbench now waits 1 us after the relock
before it measures (the only change to the tree of this section). The run
then passed every check, the three SRAM read
checks through the IOLOGIC input registers among them:

```
pass sram_clk at 127.999 MHz, expected 128.000
pass SRAM read data a50123456789abcdef after the edge, driven a50123456789abcdef
pass SRAM read data held until the next sram clock edge
pass SRAM read data follow the pins at the next edge
pass PLL UL relocked on link 2 at 44.00 us
pass tx_clk on the link substitute at 120.019 MHz, expected 120.019
pass tx_clk on the oscillator at 120.000 MHz, expected 120.000
0 errors
```

I/O timing is still not analysed by nextpnr.
