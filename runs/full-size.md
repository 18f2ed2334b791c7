# Full-Size Place and Route

## 1 Runs

All runs use nextpnr-ecp5 0.11.1 on the LFE5U-85F, speed grade 8, CABGA554,
with constraints/tsf.lpf and Yosys 0.69 `synth_ecp5 -nowidelut`. The clock
targets carry the 2% relock margin of the specification (core 91.8, tx 122.4,
sram 130.6 MHz), and the rx, host and eth_rx clocks are checked at 120, 125 and
125 MHz. The locked runs of Section 5 use `make full`, which runs without
any allow-fail option and checks every run with scripts/pnr_check.py and
scripts/cdc_report.py. The unlocked runs of Section 5 and the experiments of
Sections 2 to 4 were run by hand with `--timing-allow-fail` on the static
placer and router1, seed 1 unless stated, and checked with the same two
scripts where a figure is given as met. No netlist of these runs is
committed.

## 2 Why the whole images did not route

Until commit 9b53ed7 both whole images placed but never routed (router1 and
router2 stalled with about 12,700 overused wires). The placement log showed
the cause. The static placer converged with little overlap, and then its
strict legalizer doubled the placed wire length of the stereo image:

```
Info: Strict legalising 61400 cells...
Info: HPWL after legalise: 780764.000000 (delta: 414144.906250)
```

In nextpnr's ECP5 model all eight flip-flops of a PLC tile share one clock
and one LSR net. Yosys maps every synchronous reset onto LSR, and the design
had 834 clock and LSR pairs, 685 of them with fewer than eight flip-flops.
The worst were per-slot strobes that cleared the request registers of every
engine (53 nets of 60 to 128 flip-flops, 16 to 20 per engine) and the block
return registers of the tables (194 nets of 2 to 5 flip-flops beside the
EBRs). Each such net needs tiles of its own inside its unit, which the
placer's density model does not see, so the legalizer moved thousands of
cells far from their units. The heap placer failed outright on the same
netlist, on one of those block return flip-flops:

```
ERROR: Unable to find legal placement for cell
'core.segment_array.calibration_gen[1].tables.gated_b_TRELLIS_FF_Q_56' of type 'TRELLIS_FF' after 10001 attempts
```

The table compares the stereo netlist of 9b53ed7 with synchronous resets
moved into LUTs below a fanout floor (`dfflegalize -minsrst`). Estimates are
the placer's, before routing.

| Reset floor | LUT4 | Legalize delta | HPWL after legalize | Core estimate (MHz) | Routing |
|---|---|---|---|---|---|
| none (9b53ed7) | 30,296 | 414,145 | 780,764 | 64.3 | stalled |
| 64 | 32,518 | 278,976 | 641,949 | 69.6 | not finished, stopped |
| 128 | 36,598 | 148,771 | 511,276 | 72.1 | router2 stalled at 12,700 overused wires |
| 512 | 39,351 | 66,250 | 442,696 | 78.7 | routed, core 99.1 MHz |
| every reset | 43,891 | 37,279 | 431,163 | 70.6 | routed, core 89.2 MHz |

The floor of 512 keeps the wide resets (core reset 4,059 flip-flops, board
reset 730, tx reset 759) on LSR, where they fill whole tiles, and moves the
rest into LUTs. It is now the RESET_FLOOR setting of flow/settings.mk and is
applied by flow/map_ecp5.tcl to the shell, both images and every
out-of-context run (commit a039c0a). Moving the request and return strobes
out of the flip-flops (commit ba9ff5f), so that they gate the word after the
register in the merge that follows, took back about 4,100 of the 9,000 LUT4
that the floor had added.

## 3 First routed whole images

The routed stereo image of the floor-512 experiment (9b53ed7 RTL) met every
clock except tx, with no hold violation:

```
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 185.08 MHz (PASS at 125.00 MHz)
Warning: Max frequency for clock                  '$glbnet$tx_clk': 86.18 MHz (FAIL at 122.41 MHz)
Info: Max frequency for clock              '$glbnet$sram_clock': 143.97 MHz (PASS at 130.62 MHz)
Info: Max frequency for clock               '$glbnet$rx_clk[0]': 122.94 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock   '$glbnet$osc_125$TRELLIS_IO_IN': 131.20 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                '$glbnet$core_clk': 99.10 MHz (PASS at 91.80 MHz)
```

The same flow on commit d225460 (floor in the flow, record slice taken a
cycle early) gave the results below on seed 1, and seed 2 of stereo for
comparison. Router1 took 39 to 54 minutes per image on the loaded machine.

| Clock (target MHz) | Stereo seed 1 | Stereo seed 2 | Axial seed 1 |
|---|---|---|---|
| core (91.8) | 106.4 | 101.4 | 102.3 |
| tx (122.4) | 124.9 | 92.1, fail | 116.0, fail |
| sram (130.6) | 147.1 | 129.9, fail | 132.4 |
| host oscillator (125) | 135.4 | 130.1 | 121.7, fail |
| eth_rx (125) | 199.0 | 160.5 | 144.6 |
| rx0 to rx3 (120) | 142.1 to 152.4 | 123.4 to 150.2 | 130.8 to 151.3 |
| hold violations | 0 | 0 | 0 |

The causes found in these paths were fixed as listed below. A run of commit 47078e8 (steady local tick, host port not yet reworked) routed the stereo image on seed 1 with every clock met except the host oscillator clock (core 106.3, tx 128.0, sram 135.5, host 122.3, eth_rx 174.6, rx 132.8 to 146.5 MHz).

| Clock | Worst path | Fix |
|---|---|---|
| core | tick cycle decode, record slice mux, byte rotate and merge into the SRAM playback assembly, 8 LUTs, 11.2 ns | slice registered one cycle early (d225460) |
| sram | one tristate flop through an inverter to the 72 data pads, 4.4 ns of routing | eight inverted copies, one per byte lane (afeab34) |
| host | wide decodes and adders into many enables | registered one cycle ahead in the host port (09f8183) |
| tx | mark-offset arithmetic through the decoder phase into the tick number enable, 8.6 to 11.6 ns | the number enables test phase 19 directly (c5f51b7); the run of 47078e8 already reached 128.0 MHz on stereo |

## 4 Shell lock

flow/shell_placement.txt was written by scripts/shell_placement.py from the
stereo image of commit 573c243, placed with the static placer on seed 1
(`--no-route`), and holds 14,147 shell cells with the carry feed cells.
`make full` then placed every image with flow/shell_lock.py as pre-place
hook:

```
shell_lock: 14147 shell cells locked, core region none
```

The stereo runs placed and routed with the lock (Section 5). All four axial
runs placed and then failed in routing on the same shell net:

```
Warning: Failed to find a route for arc 1 of net shell.decoder.argument_LUT4_B_Z[2].
ERROR: Routing design failed.
```

The net runs from one shell LUT to the D inputs of two shell flip-flops
(`tick_crossing.argument_q[1]` and `tick_crossing.record_q[11]`). In the
committed placement the LUT shares its logic cell with `argument_q[1]`,
and `record_q[11]` sits two tiles away and takes the signal through its M
input. nextpnr's packer pairs a LUT with the first flip-flop it meets on
its output, in the order of its cell table, which is not the same in the two
images, because the core cells differ. If the axial packer paired the LUT with
`record_q[11]`, that flip-flop is marked as fed from its own logic cell and
cannot be reached at its locked site, which is unroutable on every seed, as
seen. This was reasoned from the placement and the packer, not shown with a
packed axial netlist. A lock that holds in both images must make the pairing
independent of the image, for example by giving every shell LUT that feeds
several flip-flops one copy per flip-flop in the shell netlist, or by keying
the committed placement on the packed clusters instead of on single cells.
Until then the axial figures of Section 5 come from runs without the lock.

## 5 Runs of the final RTL (commit 573c243)

`make full JOBS=8` synthesized both images and started eight locked runs.
The stereo netlist has 36,995 LUT4, 2,898 CCU2C, 97 DPR16X4, 45,066
flip-flops and 154 EBR; the axial netlist 37,867, 2,793, 97, 46,101 and 145.
The locked runs ended as listed below.

| Image | Seed | Result of the locked run |
|---|---|---|
| stereo | 1 | placed with the lock; router1 still had 27,152 arcs to route after 4,980 s when it was stopped at the end of the session |
| stereo | 2, 3, 4 | nextpnr aborted in the annealing refinement after placement (`Assertion failure: slot == nullptr`, ecp5/arch.h:585) |
| axial | 1 to 4 | routing failed on `shell.decoder.argument_LUT4_B_Z[2]` (Section 4) |

Runs without the lock were therefore made by hand with the same nextpnr
options plus `--timing-allow-fail`, and checked afterwards with
scripts/pnr_check.py and scripts/cdc_report.py as `make pnr` does. The
placement pictures show stereo seed 4 and axial seed 1
without the lock.

| Clock (target MHz) | Axial seed 1 | Axial seed 3 | Stereo seed 4 |
|---|---|---|---|
| core (91.8) | 102.3 | 110.1 | 104.7 |
| tx (122.4) | 133.5 | 122.6 | 115.4, fail |
| sram (130.6) | 146.3 | 148.5 | 125.1, fail |
| host oscillator (125) | 140.3 | 137.0 | 139.7 |
| eth_rx (125) | 189.5 | 170.7 | 167.9 |
| rx0 to rx3 (120) | 124.0 to 150.7 | 129.8 to 147.0 | 118.5 (rx0, fail) to 162.2 |
| hold violations | 0 | 0 | 0 |
| crossing endpoints, all within bounds | 907 | 907 | 651 |
| router1 time | 2,777 s | 3,285 s | 3,228 s |

Axial seeds 2 and 4 and stereo seeds 2 and 3 were started as well and stopped
before they finished, to free the machine for the two stereo runs of seed 1,
which were themselves still routing when the session ended (stereo seed 1
without the lock had 35,000 arcs left after 6,100 s). On stereo seed 4 the
tx path runs from the decoder's local phase to the momentum shift register
of the output links (8.67 ns, 7.23 of it routing), the sram path from the
output of a record FIFO block RAM to the write-data register (7.99 ns, 4.1 ns
clock-to-output and 3.89 ns routing), and rx0 misses by 1.5 MHz. Stereo
seed 4 used 46,071 TRELLIS_COMB, 44,890 TRELLIS_FF and 154 DP16KD.

The axial image on seed 1 met every clock with no hold violation, and all
907 crossing endpoints were listed and within their bounds. Its utilization
was 46,605 TRELLIS_COMB, 45,925 TRELLIS_FF and 145 DP16KD of 83,640, 83,640
and 208, and router1 took 2,777 s. The worst path of each clock is listed
below; most of each is routing.

| Clock | Worst path (ns, routing) | From, to |
|---|---|---|
| core | 9.78, 7.23 | configuration read word into the read-data register, through 23 logic steps of a carry chain and mux |
| tx | 7.49, 5.84 | linker frame check into the output shift register |
| sram | 6.84, 5.97 | SRAM-domain reset release into the bridge chain |
| rx0 to rx3 | 6.63 to 8.07 | lane slip and loss counters, reset release |
| host oscillator | 7.13, 4.48 | monitor Gray synchronizer into the live flags |
| eth_rx | 5.28, 3.25 | receive counter into the frame position |

```
Info: Max frequency for clock                  '$glbnet$tx_clk': 133.48 MHz (PASS at 122.41 MHz)
Info: Max frequency for clock              '$glbnet$sram_clock': 146.31 MHz (PASS at 130.62 MHz)
Info: Max frequency for clock   '$glbnet$osc_125$TRELLIS_IO_IN': 140.25 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                '$glbnet$core_clk': 102.28 MHz (PASS at 91.80 MHz)
```

## 6 Hold, crossings and what was not checked

nextpnr checks hold after routing on ECP5 (runs/flow-facts.md), and no run
of this record reported a hold violation. Crossings are not timed by
nextpnr; scripts/cdc_report.py checks every crossing endpoint of the routed
report against flow/cdc_allowed.txt, whose bounds come from the clock and
reset plan. The edge clocks (tx_edge_clk at 244.8 MHz and the link ECLKs)
drive only I/O gearboxes, which nextpnr does not time, and the I/O timing of
the RGMII, SRAM and link pins is assumed (README, known issues). The shell
comparison of `make full` was not reached, because the axial locked runs
failed.

## 7 Shell lock by packed cluster (commit bebfb48)

The cause of Section 4 was shown with the packed netlists of both images
(`nextpnr-ecp5 --pack-only --write`) and scripts/shell_clusters.py, which
joins every flip-flop to the LUT that keeps its DI, and every carry, LUT5
and RAM cell to its neighbours, and compares the clusters of the shell
cells. On commit 573c243 it reported:

```
shell_clusters: build/exp-pack/packed-stereo.json: 14147 shell cells, 2 clusters shared with core cells
  shared: <core> + shell.decoder.locked_q_TRELLIS_FF_Q
  shared: <core> + shell.resets.g_rx[0].rx_sync.chain_TRELLIS_FF_Q
shell_clusters: build/exp-pack/packed-axial.json: 14147 shell cells, 2 clusters shared with core cells
  shared: <core> + shell.resets.host_sync.chain_TRELLIS_FF_Q_2
  shared: <core> + shell.tick_crossing.record_q_TRELLIS_FF_Q
shell_clusters: 25 shell cells in different clusters between the images
  shell.decoder.argument_LUT4_B: ... + tick_crossing.argument_q_TRELLIS_FF_Q_2 | ... + tick_crossing.record_q_TRELLIS_FF_Q_12
```

nextpnr's ECP5 packer places a flip-flop in the slot of the comb cell that
drives its DI and takes the flip-flops in the order of its cell table. Seven
decoder LUTs drive two tick_crossing flip-flops each, and which of the two
got the slot differed between the images, which is the unroutable net of
Section 4. Flip-flops with a constant on DI were clustered with the
packer's own constant cell, a different one per image, which is what the
locked stereo runs tripped over in the refinement placer.

scripts/shell_pairs.py now rewrites each shell netlist after synthesis so
that every shell flip-flop fed from a LUT, carry or RAM output that feeds
other flip-flops gets a copy of its LUT (or a pass LUT), and every one fed
from a constant or straight from a module input gets a LUT of its own (95
flip-flops in tsf_shell, 2 in tsf_io). The I/O ring and the PLLs (tsf_io,
tsf_clocks) are synthesized out of context with the shell and locked with
it. After the change both images pack every shell cell alike:

```
shell_clusters: build/stereo/packed.json: 14600 shell cells, 0 clusters shared with core cells
shell_clusters: build/axial/packed.json: 14600 shell cells, 0 clusters shared with core cells
shell_clusters: 0 shell cells in different clusters between the images
shell_clusters: PASS
```

The placement was taken from stereo seed 1 placed without routing, and four
locked runs followed (`make pnr-<image>-<seed>`, static placer, router1,
beside up to eight testbench builds, load 15 to 20 on 15 cores). No
assertion or routing failure occurred. Figures in MHz:

| Run | core | tx | sram | host | eth_rx | rx0-3 | Router1 | Result |
|---|---|---|---|---|---|---|---|---|
| stereo 1 | 104.06 | 130.14 | 149.45 | 102.60 | 184.06 | 145.3-157.7 | 2,368 s | host missed |
| stereo 2 | 105.01 | 128.63 | 150.78 | 105.10 | 184.30 | 137.4-156.4 | 2,819 s | host missed |
| axial 2 | 97.21 | 130.91 | 149.21 | 109.37 | 184.30 | 137.6-151.7 | 4,487 s | host missed |
| axial 1 | | | | | | | over 6,355 s | time-out, 35,063 arcs left |

Axial seed 1 hit the 7,200 s time-out of `make pnr` with 35,063 arcs still
unrouted. Hold was met in all three finished runs. The tx and sram misses of
Section 5 are gone. The host clock missed on one path in the DAQ reader
(occupancy, read_valid, the host's ready, pop, the FLUSH exit, four LUT
levels over 7.7 ns of routing), which commit b7b3fd9 cut by registering
read_valid and ending FLUSH on the credit count alone.

scripts/shell_compare.py on stereo seed 2 and axial seed 2 found the 14,600
shell cells on the same sites with the same types, and two differing
parameters:

```
shell_compare: shell.host.image_sync.stage_TRELLIS_FF_Q_DI_pass: parameter INITVAL 0000000000000000 != 1111111111111111
shell_compare: shell.image_sync.stage_TRELLIS_FF_Q_DI_pass: parameter INITVAL 0000000000000000 != 1111111111111111
shell_compare: FAIL, 2 differences over 14600 / 14600 shell cells
```

The image type entered the shell as a constant, which nextpnr folded into
the LUT in front of its synchronizer. Commit 1ddb315 sets it in a core
register at board reset. The routed delays of the 291 I/O cell nets present
in both images differed by up to 1.47 ns (a link delay-control net from the
core); the shell's own I/O registers sit in the IOLOGIC, whose placement
follows the pins.

## 8 Final runs (commit d1d099b, RTL of 90e22d5)

`make full JOBS=8` ran on the merged tree after the reference modes, tick
reload, checksum readback, SRAM data port, sparse DAQ, four-state and reset
changes, with the shell placement regenerated from stereo seed 1 (15,419
cells). Both images packed every shell cell alike (`shell_clusters: PASS`).
The eight runs shared the machine with the clean-clone CI run and the
coverage, four-state and netlist builds (load 17 to 20 on 15 cores).
Figures in MHz, targets core 91.8, tx 122.4, sram 130.6, host and eth_rx
125, rx 120:

| Run | core | tx | sram | host | eth_rx | rx0 / rx1 / rx2 / rx3 | hold | Router1 |
|---|---|---|---|---|---|---|---|---|
| axial 1 | 100.97 | 110.90 | 162.42 | 117.38 | 162.58 | 125.3 / 130.2 / 138.3 / 133.4 | 0 | 3,275 s |
| axial 2 | 101.55 | 113.12 | 173.04 | 117.32 | 164.31 | 124.4 / 132.1 / 134.5 / 124.8 | 0 | 2,312 s |
| axial 3 | 93.13 | 115.65 | 170.56 | 117.90 | 162.58 | 126.5 / 131.2 / 133.6 / 128.5 | 0 | 2,667 s |
| axial 4 | 102.43 | 116.84 | 175.81 | 117.92 | 168.55 | 129.0 / 133.3 / 138.8 / 119.33 | 0 | 2,222 s |
| stereo 1 to 4 | | | | | | | | still routing at 3,600 s with 50,203 to 73,949 arcs left |

The misses, read from the critical paths of the reports, are listed below.

- tx: the linker frame path of the output links now runs from the read
  register through the frame-present logic and the restart flag added for
  the tx reset into the linker shift register, nine LUT levels with 6.8 of
  8.8 ns in routing (axial seed 2). The restart flag should be applied to a
  registered frame word instead of in the shift-register load.
- host: the host's `daq_ready` is decoded from the event RAM count (a carry
  chain) and enters the core's DAQ reader, where it gates the pop, the next
  occupancy and the registered valid flag, 8.5 ns with 6.2 ns routing. A
  registered ready with one word of slack in the event RAM would cut it.
- rx3 misses by 0.7 MHz on axial seed 4 only (119.33 MHz); its path was
  not read.

No run reported a hold violation. The crossing check first failed on one
endpoint per run (the playback FIFO's read pointer, which synthesis named
after an adder of the SRAM port logic although every bit is a flip-flop);
with the row of commit 8571cb0 listing it by its sink pin, the
crossing check passes on every finished run.

Every axial seed misses tx (110.9 to 116.8 MHz) and host (117.3 to 117.9
MHz), so no seed of this commit meets every clock. The stereo runs converge
more slowly than the earlier locked ones (Section 7): each still had 50,000
to 74,000 arcs to route after an hour of router1, and this record was
written before they ended, so no stereo figure of this commit is given.

The shell comparison was made between axial seed 1 (routed) and the stereo
image placed on seed 1 with the lock and without routing, since no stereo
run had finished. All 15,419 shell cells sat on the same sites with the
same types, and two parameters differed, the same image-type pass LUTs as
in Section 7: the register of commit 1ddb315 had no start value, and yosys
took a register that only ever loads the image constant for that constant.
Commit e89b2f2 gives it the other image's start value, which keeps it a
register; the comparison after that change is given below.

After e89b2f2 both images were synthesized again and placed on seed 1 with
the lock and without routing (`--pre-place flow/shell_lock.py --no-route`),
and the comparison passed:

```
shell_lock: 15419 shell cells locked, core region none
shell_compare: PASS, 15419 shell cells identical in type, parameters and BEL
```

With one shell flip-flop moved in a copy of the axial netlist it failed:

```
shell_compare: shell.host.control.session_q_TRELLIS_FF_Q_13: bel X67/Y13/SLICED.FF0 != X67/Y13/SLICED.FF1
shell_compare: FAIL, 1 differences over 15419 / 15419 shell cells
```

These are placed netlists. The routed comparison of `make full` and the
timing of e89b2f2 were not run; the core change moves no shell cell, and
the routed delays of the shell nets depend on the routing of each image
(up to 1.47 ns apart on the I/O cell nets in Section 7).

## 9 Timing fixes and the block RAM floorplan (commits 89b8158 to the release candidate)

Commit 89b8158 built the linker and momentum frames one cycle after the
read and registered the host's DAQ ready with one word of slack (Section 8).
Its stereo image, placed on seed 1 without the lock and without routing,
gave the shell placement for four locked runs (`make pnr-<image>-<seed>`,
static placer, router1, four runs beside up to six testbench builds):

| Run | core | tx | sram | host | eth_rx | rx0 / rx1 / rx2 / rx3 | hold | Router1 |
|---|---|---|---|---|---|---|---|---|
| stereo 1 | 95.84 | 128.78 | 157.55 | 118.72 | 180.70 | 141.3 / 123.7 / 135.1 / 125.6 | 0 | 3,689 s |
| stereo 2 | 100.98 | 127.28 | 158.60 | 120.67 | 180.47 | 129.3 / 129.1 / 145.3 / 132.6 | 0 | 3,650 s |
| axial 1 | 102.38 | 121.07 | 167.08 | 117.76 | 178.38 | 145.1 / 128.8 / 158.0 / 148.7 | 0 | 3,294 s |
| axial 2 | 102.92 | 126.07 | 140.92 | 120.61 | 179.63 | 132.8 / 134.4 / 144.7 / 136.0 | 0 | 2,027 s |

Both stereo runs routed within the time-out, and the tx path of Section 8
met on three of four runs. Three new worst paths appeared behind the fixed
ones, all in the shell:

- host, stereo 1 and axial 1: the reference monitor's Gray-coded edge count
  decoded to binary, subtracted from the last count and compared with the
  minimum in one cycle into the live flag (16 to 17 logic levels, 8.4 ns).
  The decoded count is now a flop.
- host, stereo 2 and axial 2: the live flags through the substitute choice
  (preferred mask, lowest live link) into the selection and the switch hold
  (8 LUT levels, 6.45 of 8.29 ns routing). The selection now reads the live
  flags, the choice, the return and the mode from flops of one cycle, and
  acts one cycle after the window end that changed them.
- tx, axial 1: the decoder's realign, the next phase less the mark offset
  modulo a tick, as an increment, a comparison and a subtraction in series
  into the phase register (three carry chains, 8.26 ns). The step (one less
  the offset) is now registered with the symbol, and the realigned phase is
  one addition with its wrapped twin beside it.

The crossing check failed on two endpoints in every run: the image-type
register of the core (commit e89b2f2) enters the host and tx synchronizers
of the shell, which flow/cdc_allowed.txt did not list. Both are listed now.

### Congestion and the block RAM floorplan

On the locked stereo placement of the final RTL of Section 8 (90e22d5),
router1 had 132,151 of 220,105 arcs left after 1,263 s and 122,046 after
1,566 s, and router2 on the same placement stalled at 25,260 overused wires
after seven iterations; both were stopped. `scripts/congestion.py` showed a
red band along block RAM row 46. Of the wire demand crossing that row
between X 40 and 100, 41% came from nets driven by the calibration block
RAMs: each calibration copy had its 32 blocks spread from X 22 to X 120 over
four rows, and each block's 18 read bits ran to registers near the middle of
the chip (median 16 tiles, 9,292 tiles in all for copy 0). On the placement
of 89b8158 the calibration copies had moved to row 22, and the event FIFO's
28 blocks were spread over the same row (X 35 to 120).

flow/floorplan.txt now fixes the sites of these block RAMs, and the
pre-place hook applies it in every run: each calibration copy takes 16
consecutive sites of rows 46 and 70 at the left (copy 0, engine clusters 0,
2 and 4) or right edge (copy 1, clusters 1 and 3), and the event FIFO 14
sites of rows 22 and 46 in the middle, with the two halves of each column
side by side. The weight copies and the other block RAMs are left to the
placer. Stereo seed 1 placed without the lock:

| Placement | Wire length | Tile demand p99 / max | Hottest 8 x 8 window |
|---|---|---|---|
| no floorplan (89b8158) | 443,271 | 137.0 / 195.8 | 135.8 |
| calibration only, from X 17 and X 78 in rows 46 and 70 | 417,909 | 143.2 / 231.5 | 126.8 (event FIFO along row 22) |
| calibration at the edges, event FIFO in the middle | 402,537 | 124.1 / 169.2 | 123.5 (formatter and event FIFO) |

The last arrangement is the committed one. The formatter's crossbar remains
the hottest structure. A floorplan line that runs past the end of its row
stops the run before placement:

```
RuntimeError: floorplan-past-end.txt: core.segment_array.calibration_gen[0].tables.block_gen[16..31].block_ram runs past the end of row Y70
ERROR: Error occurred while executing Python script /work/main/flow/shell_lock.py
```

## 10 Release runs (clean checkout of d07e903, completed at 30e076a)

`make full JOBS=8` ran in a fresh clone of commit d07e903 under /var/cache
with build/ empty, beside the clean-clone CI run, the coverage, netlist and
four-state runs and the rate runs (load 9 to 28 on 15 cores). It took 100
min 33 s. Both images packed every shell cell alike, and the eight locked
runs ended as listed below (MHz; targets core 91.8, tx 122.4, sram 130.6,
host and eth_rx 125, rx 120). Every run applied the lock to 16,044 shell
cells and the 92 floorplan block RAMs.

| Run | core | tx | sram | host | eth_rx | rx0 / rx1 / rx2 / rx3 | hold | Crossings | Router1 | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| stereo 1 | 105.89 | 147.99 | 146.28 | 142.55 | 190.62 | 144.2 / 146.5 / 139.5 / 140.0 | 0 | 651, 0 failing | 4,444 s | pass |
| stereo 2 | 100.09 | 146.13 | 157.90 | 141.66 | 189.90 | 130.5 / 134.7 / 127.7 / 136.8 | 0 | 651, 0 failing | 2,564 s | pass |
| stereo 3 | 103.87 | 143.43 | 132.73 | 140.79 | 189.86 | 131.8 / 150.0 / 135.9 / 142.1 | 0 | 651, 0 failing | 3,610 s | pass |
| stereo 4 | 98.63 | 143.93 | 156.86 | 139.14 | 189.93 | 118.44 / 141.0 / 136.6 / 146.2 | 0 | 651, 0 failing | 2,790 s | rx0 missed |
| axial 1 | 103.12 | 145.05 | 152.07 | 145.58 | 189.86 | 124.6 / 125.0 / 141.6 / 136.3 | 0 | 907, 0 failing | 4,916 s | pass |
| axial 2 | 105.90 | 146.80 | 162.05 | 135.69 | 189.93 | 124.2 / 128.6 / 138.4 / 126.3 | 0 | 907, 0 failing | 4,213 s | pass |
| axial 3 | 105.64 | 146.86 | 170.88 | 138.70 | 189.93 | 111.06 / 135.0 / 132.3 / 127.1 | 0 | 907, 0 failing | 3,981 s | rx0 missed |
| axial 4 | 107.34 | 142.84 | 162.42 | 138.45 | 189.90 | 125.6 / 127.8 / 134.4 / 132.3 | 0 | 907, 0 failing | 4,312 s | pass |

The committed seed 1 and two or three other seeds meet every clock with no
hold violation in both images. The tx and host misses of Sections 8 and 9
are gone (tx 142.8 to 148.0 MHz, host 135.7 to 145.6 MHz). The two misses
are paths of link receiver 0, whose cells spread over X 2 to 63 and Y 20 to
89, both mostly routing:

- stereo 4, rx0 118.44 MHz: lane 1's nibble register through the alignment
  and CRC check into the expected tick (7 LUT levels, 6.79 of 8.44 ns
  routing);
- axial 3, rx0 111.06 MHz: lane 0's previous nibble into the slip register
  (8 LUT levels, 7.17 of 9.00 ns routing).

Packed utilization of the committed seed: stereo 47,513 TRELLIS_COMB,
46,608 TRELLIS_FF and 154 DP16KD; axial 47,827, 47,286 and 145, of 83,640,
83,640 and 208. The stereo runs routed in 43 to 74 minutes and the axial
runs in 66 to 82 minutes of router1, within the two-hour time-out, against
runs that did not finish at all before the floorplan (Sections 8 and 9).

The summary step of d07e903 failed the target on the two seeds that missed,
because it required all eight runs to pass, and so stopped before the shell
comparison. Commit fe2b3e1 made it apply the sign-off rule (the committed
seed and at least one other per image). `make full` was then run again in
the same checkout at commit 30e076a, which changes no RTL, constraint or
place-and-route input: synthesis ran again and gave packed netlists equal to
the first (the pack stamps held), the six passing runs were up to date by
their stamps, and the two failing runs, which leave no stamp, restarted and
were stopped, so their rows come from the reports of the first run. The
target then passed:

```
pnr_check: pnr-stereo-4 failed, exit 2
pnr_check: pnr-axial-3 failed, exit 2
pnr_check: PASS
shell_compare: PASS, 16044 shell cells identical in type, parameters and BEL
shell_io_paths: 544 I/O cell net endpoints, 218 in both images, largest difference 2.003 ns (core.hit_path.g_link[1].receiver.g_lane[1].lane.delay_move_TRELLIS_FF_Q.Q -> link_lane[4]$tr_io$IOL.MOVE), table in build/full/shell-io.txt
```

The shell comparison ran on the routed images of seed 1. The largest
difference of the I/O cell nets is on a delay-control net driven from the
core. Of the 38 I/O cell nets driven from the shell's own registers, 24
have equal delays in both images and 14 differ by up to 0.224 ns (RGMII
transmit control and output link data into their IOLOGIC), because the
placement is locked and the routing is not. An earlier form of this
paragraph said that all of them were equal, which build/full/shell-io.txt
does not show. The placement pictures in runs/ showed both images routed on
seed 1 until Section 12 replaced them.

## 11 Later-change runs against the locked shell (commit 48fa740)

The later-change build (`EXTRA_GROUPS=2`, 144 engines) of commit 48fa740
was synthesized (46,125 LUTs: 39,189 LUT4, 2 x 3,104 CCU2C, 4 x 182
DPR16X4; 48,403 FF, 154 EBR) and placed and routed with the release-1.0
shell locked and the block RAM floorplan, on the four seeds of `make full`,
side by side with nothing else running. Seeds 1, 3 and 4 hit the two-hour
time-out in router1 with 48,629, 34,567 and 82,341 arcs left. Seed 2 routed
in 6,127 s and missed four clocks. The reports of that run were lost with
its machine, so which paths limited it was not recorded there.

Seeds 1 and 2 were run again on commit 102f885, whose image inputs equal
those of 48fa740 (later commits change only run records, report scripts and
tests), beside the unit runs of other work (load 5 to 22 on 15 cores).
Seed 2 gave the same figures to the hundredth of a MHz, and seed 1, which
had timed out, routed in 4,137 s. The router's wall time depends on the
machine and its load, so the time-out is not a property of the seed.

| Run | core | tx | sram | host | eth_rx | rx0 / rx1 / rx2 / rx3 | hold | Crossings | Router1 |
|---|---|---|---|---|---|---|---|---|---|
| seed 1, 102f885 | 79.22 | 146.03 | 138.18 | 134.64 | 189.86 | 117.65 / 103.15 / 116.25 / 110.96 | 0 | 651, 1 failing | 4,137 s |
| seed 2, 48fa740 | 82.54 | | | | | 114.97 / pass / 107.63 / 115.83 | | | 6,127 s |
| seed 2, 102f885 | 82.54 | 146.35 | 140.90 | 140.96 | 189.97 | 114.97 / 125.60 / 107.63 / 115.83 | 0 | 651, 1 failing | 2,542 s |

The worst path of each failing clock, from `scripts/worst_paths.py`:

| Run | Clock | MHz | LUT levels | Routing / path ns | From | To |
|---|---|---|---|---|---|---|
| seed 1 | core_clk | 79.22 | 16 | 9.06 / 12.62 | shell.tick_crossing.cycle_q | core.sram.file_end (carry chain) |
| seed 2 | core_clk | 82.54 | 16 | 8.53 / 12.12 | shell.tick_crossing.cycle_q | core.sram.file_end (carry chain) |
| seed 1 | rx_clk[1] | 103.15 | 12 | 7.14 / 9.70 | receiver.link_tick | receiver.scrub_delay |
| seed 1 | rx_clk[3] | 110.96 | 12 | 6.46 / 9.01 | receiver.pending_tick | receiver.scrub_slot |
| seed 2 | rx_clk[2] | 107.63 | 12 | 6.74 / 9.29 | receiver.link_tick | receiver.scrub_delay |
| seed 2 | rx_clk[0] | 114.97 | 12 | 6.14 / 8.70 | receiver.pending_tick | receiver.scrub_delay |
| seed 2 | rx_clk[3] | 115.83 | 11 | 6.26 / 8.63 | lane 2 region_length | lane 2 best_length |

Both core_clk paths start at the tick strobe of the shell's tick crossing,
run 2.5 ns across the device into the SRAM unit and then through its run
mode, the residual word count (two carry chains) and the end-of-file
comparison (a third carry chain), all in one core cycle:

```
clk-to-q  0.40 shell.tick_crossing.cycle_q_TRELLIS_FF_Q
routing   2.49 -> core.daq.write_select_LUT4_Z_D_LUT4_Z
routing   0.56 core.sram.run_mode_LUT4_D_Z_LUT4_Z -> core.sram.tick_active_LUT4_B
logic     0.35 core.sram.residual_..._CCU2C_S0_CIN_CCU2
routing   0.64 -> core.sram.file_end_LUT4_A_C_CCU2C_COUT_CIN_...
```

The rx paths are the link receiver's tick match (a five-LUT comparison of
the received tick against the expected one) into the lock decision and the
scrub counters, twelve levels with about 70% of the delay in routing. The
receiver spreads across the device without a region, as in Section 10.

Both runs also fail the crossing check on one endpoint that
flow/cdc_allowed.txt does not list: the record FIFO's Gray write pointer
reaches its first synchronizer stage in the SRAM clock from a LUT
(`core.sram.record_write_LUT4_D_Z[0] -> record_fifo.write_pointer_sync.first`),
not from a register, so the crossing can glitch. Rows 35, 76, 79 and 80 of
flow/cdc_allowed.txt match no crossing in this build.

So three causes stand against closing the later change: the core_clk path
in the SRAM unit (its logic, not the placement), the link receivers' tick
match (logic depth with spread placement), and the unregistered Gray
pointer. Congestion is not the cause that seed 2 shows: it routed in 42
minutes here.

## 12 Later change with the link regions (commits 44b1d05 and 353031e)

The final RTL adds to 102f885 the SRAM playback read through the block RAM
output register and a registered end-of-file compare (runs/sram-unit.md,
Section 9), the link receivers' registered checks and the write-count
first stage `count_first` (runs/link-unit.md), the DAQ timing fixes
(runs/ooc-core.md) and the core build register. `make full` places both
images with the release-1.0 shell locked, the block RAMs of
flow/floorplan.txt on their sites and the four link regions of
flow/core_regions.txt held, and flow/pre_route.py checks every shell cell
and core region before routing (runs/core-floorplan.md).

`make full JOBS=8` of commit 44b1d05 ran in a fresh clone under
/var/cache. Its placements showed a legalisation move about 60% above that
of the 102f885 runs, and the stereo routes ran slowly, so the runs were
stopped at about 1,000 s of router1. A placement of the same tree with one
line changed back (the formatter counters' reset from their own copy rather
than from copy 0) located the cause:

| Placement, stereo 144, seed 1 | Legalisation move | HPWL after legalisation | Final wire | core estimate |
|---|---|---|---|---|
| 102f885, no regions (Section 11) | 86,688 | 475,073 | 434,487 | 66.6 MHz |
| fa516b8, no regions | 134,764 | 534,067 | 484,757 | 70.4 MHz |
| 44b1d05, link regions | 216,884 | 627,918 | 539,808 | 74.6 MHz |
| 44b1d05 with the per-copy counter reset, link regions | 134,673 | 544,239 | 479,061 | 71.7 MHz |

With one reset net for every counter the reset stayed above RESET_FLOOR and
about 1,250 formatter flip-flops took that LSR net, so they no longer
packed freely with the other flip-flops of their tiles. Commit 353031e
withdraws the change (about 500 LUTs back in each image). The other
changes of fa516b8 still raise the move and the wire against 102f885, by
the registers that the link and SRAM fixes add.

`make full JOBS=8` of commit 353031e then ran in the same clone. Every run
locked 16,044 shell cells and passed the pre-route check. Placement:

| Run | Legalisation move | Final wire | core estimate |
|---|---|---|---|
| stereo 1 to 4 | 125,338 to 134,673 | 473,277 to 479,061 | 66.8 to 72.7 MHz |
| axial 1 to 4 | 81,159 to 85,329 | 444,125 to 449,164 | 69.0 to 72.1 MHz |

Routed results (MHz; targets core 91.8, tx 122.4, sram 130.6, host and
eth_rx 125, rx 120):

| Run | core | tx | sram | host | eth_rx | rx0 / rx1 / rx2 / rx3 | hold | Crossings | Router1 | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| axial 1 | 88.01 | 145.16 | 160.93 | 144.30 | 189.83 | 155.98 / 150.08 / 129.85 / 134.54 | 0 | 907, 0 failing | 3,639 s | core_clk missed |
| axial 2 | 91.85 | 145.86 | 161.92 | 142.65 | 189.90 | 149.48 / 141.64 / 147.21 / 140.11 | 0 | 907, 0 failing | 3,512 s | pass |
| axial 3 | 93.20 | 144.53 | 160.36 | 138.85 | 189.83 | 138.10 / 152.63 / 132.78 / 128.57 | 0 | 907, 1 failing | 3,694 s | crossing over its bound by 21 ps |
| axial 4 | 93.63 | 146.82 | 160.85 | 135.67 | 190.62 | 143.51 / 170.77 / 137.34 / 125.39 | 0 | 907, 0 failing | 4,942 s | pass |
| stereo 1 | | | | | | | | | 6,739 s, 10,474 arcs left | time-out |
| stereo 2 | | | | | | | | | 6,784 s, 55,870 arcs left | time-out |
| stereo 3 | | | | | | | | | 6,660 s, 30,049 arcs left | time-out |
| stereo 4 | | | | | | | | | 6,636 s, 126,131 arcs left | time-out |

`make full` ended after 7,442 s with the sign-off summary failing (committed
seed 1 of both images, and no stereo seed routed), so the shell comparison
and the bitstreams did not run:

```
pnr_check: FAIL axial: committed seed 1 failed
pnr_check: FAIL stereo: committed seed 1 failed
pnr_check: FAIL stereo: no other seed passed
```

Every stereo run hit the two-hour time-out in router1, seed 1 with 10,474
arcs left, where the 102f885 runs without regions routed seeds 1 and 2 in
4,137 and 2,542 s (Section 11). The stereo placements need 9% more wire
than those of 102f885, as the placement of fa516b8 without regions already
did (484,757 against 434,487), and the link regions put the link 2 and 3
nets through the hottest window (below).

With the link regions every rx clock of the axial image meets with 8 to 37
MHz to spare, against 111.06 MHz for rx0 on a release-1.0 seed, and router1
takes 3,500 to 4,900 s beside seven other runs. The worst core_clk path of
every axial seed starts at the shell's core reset register and ends in the
SRAM unit's record state (`full_seen`, `end_seen`), seven or eight LUT
levels with 9.1 to 9.5 ns of the 10.7 to 11.4 ns in routing: the reset
reaches the SRAM unit's logic across the device. A local reset register in
the SRAM unit would cut that path, at the cost of a one-cycle later reset
that the reset tests must then show to be harmless; it was not made.

The failing crossing of axial seed 3 is the SRAM unit's bridge hold into
the SRAM clock's reset of the record pointer (`core.sram.bridge_hold ->
record_popped...LSR`), 7.621 ns against its 7.60 ns bound. The write count
of every link reaches its first synchronizer stage (`count_first`) within
1.38 to 1.45 ns on the axial seeds, inside the 2.0 ns bound. Rows 38, 80,
83, 84 and 85 of flow/cdc_allowed.txt match no crossing in any axial seed:
rows 80 and 83 to 85 name SRAM FIFO pointers by a net name or a sink that
the axial netlist gives other names (both forms are listed, as the file now
says), and row 38, the bridge hold from the SRAM clock into the core, has no
endpoint in the axial netlist; it was not examined further.

The stereo runs route slowly. To see where, `scripts/congestion.py`
(RUDY demand per tile) was run on the routed stereo seed 2 of 102f885
(Section 11, no regions) and on a placement of the final RTL on seed 1
with the link regions (the same netlist and options as `make full`,
`--no-route`):

| Placement | Median demand | 99th percentile | Maximum | Hottest window | Its largest loads |
|---|---|---|---|---|---|
| 102f885, seed 2, no regions | 54.2 | 129.6 | 171.2 | X68-75 Y40-47, 129.9 | formatter 40.0, event FIFO 33.6, each link 2.6 to 2.9 |
| final RTL, seed 1, link regions | 57.9 | 132.9 | 177.4 | X68-75 Y44-51, 127.9 | formatter 25.6, event FIFO 21.6, link 3 5.3, calibration copy 1 4.9 |

The hot spot stays where the formatter meets the event FIFO sites, as in
release 1.0. What the regions add is the nets of links 2 and 3, whose
buffers now sit in their regions at the right edge (X 103 to 124), so
their hit words cross the device to the formatter through that window
(5.3 and 6.5 per tile in the two hottest windows, against 2.6 without
regions). Moving the buffers' read side and memory out of the link regions,
or the formatter and event FIFO apart, is the next fix for the stereo
image; neither was made.

The placement pictures of this section were replaced by those of the
release run (Section 14).

## 13 Routability and the SRAM reset path (commits 6f0c772 to e5914ce)

The runs of this section were made by hand with the `make pnr` target of
the tree named in each row, in clones under /var/cache, with up to seven
runs side by side on 15 cores. Two netlists were used: that of 353031e
(`make full` of Section 12), and that of 6f0c772, which differs only in the
SRAM unit (below). Runs marked stopped were ended by hand once their trend
was clear, to free the machine for the release run; a stopped run gives no
timing figure.

### 13.1 SRAM unit: the core reset and the length strobe

The worst core_clk path of every axial seed of Section 12 ran from the
shell's core reset register through the configuration strobe gating
(`!reset && sram_space && ...`) into the file-length look-ahead, a 20-bit
compare and the record state (`full_seen`), with 9.1 to 9.5 ns of routing.
Commit 6f0c772 compares both length candidates (the held length and a
length written in this cycle) with the tick count first and lets the reset
and the strobe choose between the two results in the last LUT. The
behaviour is unchanged: the SRAM unit tests pass 31 of 31 in the three
builds, including `length`, which writes the length in tick cycles 13, 14
and 0, and the planted faults are caught 13 of 13 (the length bypass fault
now removes the written candidate). A first version that registered the
reset and every configuration input of the unit failed `length` in all
three builds, because the length written in tick cycle 14 then reached the
unit after the tick boundary; it was not kept.

The bridge hold (`reset || sram_reset || flush`), whose crossing into the
SRAM clock was 21 ps over its 7.6 ns bound on axial seed 3 of Section 12,
now takes the core reset from a register of the unit (`reset_q`), one
cycle after the run logic. Synthesis of 6f0c772: stereo 144 40,346 LUT4,
3,136 CCU2C, 48,653 FF (353031e: 40,078, 3,119, 48,653); axial 38,500 LUT4,
3,001 CCU2C, 47,752 FF (38,394, 2,986, 47,752). The LUTs that the
comparison adds were not broken down further.

Axial seed 1 of this netlist (run H below) routed in 1,844 s of router1 and
met every clock with no hold violation and all 907 crossing endpoints
inside their bounds:

| Run | core | tx | sram | host | eth_rx | rx0 / rx1 / rx2 / rx3 |
|---|---|---|---|---|---|---|
| axial seed 1, 353031e netlist, run A | 88.51 | 143.74 | 156.96 | 141.28 | 189.93 | 160.28 / 148.48 / 140.47 / 123.75 |
| axial seed 1, 6f0c772 netlist, run H | 102.42 | 145.16 | 162.21 | 133.80 | 189.83 | 153.16 / 163.59 / 150.90 / 139.96 |

The core_clk path of run H is the configuration responder's read mux
(`word_q` to `config_read_data`, 8 levels, 7.93 of 9.76 ns routing).

### 13.2 Placements of the stereo image

Each row is stereo seed 1 unless stated. The move is the legaliser's
(HPWL after minus before), the wire the placer's final figure.

| Run | Netlist | Regions and floorplan | Legaliser move | Final wire | Router1 |
|---|---|---|---|---|---|
| Section 12 | 353031e | link regions exclusive (as committed then) | 134,673 | 479,061 | time-out at 6,739 s, 10,474 arcs left |
| A | 353031e | as above, buffer memories left to the placer | 145,802 | 483,062 | 50,676 arcs left at 3,096 s, stopped |
| C | 353031e | as A, event FIFO depth 1 moved to row 22 | 139,077 | 483,671 | 98,519 arcs left at 1,516 s, stopped |
| E1 | 353031e | weight-copy sites removed, placement only | 129,666 | 471,199 | not routed |
| E2 | 353031e | weight copies on central sites, placement only | 138,748 | 473,785 | not routed |
| B | 353031e | no regions | 74,547 | 439,824 | held between 25,000 and 28,000 arcs from 2,839 s to 3,705 s, stopped |
| G | 353031e | link regions sharing every BEL with the remainder, placement only | 88,681 | 455,122 | not routed |
| H | 6f0c772 | as G, seeds 1 and 2 | 86,243 / 82,107 | 453,129 / 455,454 | held near 29,000 and 33,600 arcs from 3,550 s to 3,920 s, stopped |
| I | 6f0c772 | shared BELs, DAQ counter banks on row 22, seeds 1 and 2 | 85,702 / 88,605 | 449,891 / 452,022 | pre-route check failed (4 and 2 cells) |
| K | e55b1d9 | shared BELs, one link region per side | | 451,375 | pre-route check failed (4 cells) |
| J | e55b1d9 | as K, SRAM unit held in X 40 to 102, Y 78 to 93, seeds 1 and 2 | | | strict legaliser still running after 20 min, stopped |
| L | af27ea6 | one link region per side sharing its LUT BELs, seeds 1 and 2 | 125,098 / 125,872 | 472,217 / 477,765 | pre-route check passed, stopped at 230 s to free the machine |
| L, axial | af27ea6 | as above, axial seed 1 | 112,557 | 465,273 | pre-route check passed, stopped |

Three findings follow. Held exclusively, the four link regions gave
19,389 BELs to about 10,300 link cells, and the rest of the core packed
tighter around them: the same netlist and seed placed with 479,061 of wire
that way, with 455,122 when the remainder region shares the link regions'
BELs (G), and with 439,824 without any region or fence (B). B also lacks
the fence that keeps core cells off the tiles of shell flip-flops, so the
difference between B and G is not the regions' alone; a run with the
remainder region only was not made. The weight-copy sites and the buffer
memories are not the cause (E1, E2, A).

Sharing the flip-flop BELs lets first-stage synchronizer flip-flops leave
their region: in runs I and K the pre-route check found four (or two)
`count_first` flip-flops of link 3 on link 2's tiles or on formatter tiles
next to the region, and stopped the run. The flip-flops of a tile share one
clock and one LSR net, so the remainder's core_clk flip-flops compete for
the few link tiles without receiver flip-flops; why the static legaliser
then left the cells outside their region was not traced. Commit af27ea6
shares only the LUT BELs, which keeps part of the gain (472k to 478k
against 479k to 483k) and passed the pre-route check in all three runs
made with it.

No placement tried routes the stereo image quickly. Even without regions
(B) and with the least wire (H) router1 stayed at 25,000 to 34,000 arcs for
several hundred seconds, which is congestion that rip-up cannot clear, not
a long tail. The demand map of placement G (`scripts/congestion.py`, units
summed to their first level) puts the hottest windows where the hit-path
formatter, the SRAM unit and the DAQ counter banks meet:

| Window | Mean demand | Hit path | SRAM unit | DAQ | Engines |
|---|---|---|---|---|---|
| X72-79 Y68-75 | 129.6 | 44.2 | 43.2 | 22.3 | 13.6 |
| X68-75 Y68-75 | 127.5 | 41.2 | 49.9 | 16.1 | 13.8 |
| X72-79 Y64-71 | 125.5 | 49.3 | 27.7 | 28.7 | 11.3 |

The SRAM unit exchanges the 608-bit hit vector with the formatter both
ways (record and playback), the DAQ takes 1,216 counter bits from it, and
only the 144-engine build packs records across word boundaries, with the
two rotators that the playback fix of Section 12 doubled. A region that
moves the SRAM unit away (J) did not legalise in time. Narrowing the
formatter's interfaces to the SRAM unit to one 72-bit word per cycle would
address the cause; it is an RTL change that was not made.

For the release run the wall time of one nextpnr run was raised from two
to three hours (`PNR_TIMEOUT`), because no stereo run of the final RTL
finished router1 within two hours beside seven others.

## 14 Release run (commit 69a1d0f)

The release run of commit 69a1d0f placed and routed both images on four
seeds with the two link regions sharing their LUT BELs and the three-hour
limit. Stereo seeds 2, 3 and 4 and axial seeds 1, 2 and 3 routed and met
every clock with no hold violation and every crossing bound; stereo seed 1
and axial seed 4 reached the limit in router1 with 12,256 and 37,335 arcs
left. The run record "Releases", Sections 7.2 and 7.3, gives the tables.

The placement pictures in runs/ (`scripts/placement_picture.py`) showed
the routed images of that run, axial seed 1 and stereo seed 4, because the
committed stereo seed did not route; they later showed seed 3 of both images
of the release run of b5566c6 (the run record "Releases", Section 4.5) and
now show seed 2 of both images of the release run of a01575e (Section 1.2
of the same record). Link
receivers are blue, beside banks 7 and 6 on the left and bank 2 at the top
right; the formatter (light blue) and the SRAM unit
(red) share the middle of the lower half.
