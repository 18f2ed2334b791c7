==================
I/O Timing Budgets
==================

1 Design
========

Every external interface of the board has one timing budget below. Device
figures come from the Trellis timing data of the LFE5U-85F, speed grade 8.
Routed figures are the net delays that ``scripts/io_budget.py`` reads from
the routed images of seed 1 in the release runs, both images built from the
tree of commit d07e903 with the shell locked and the block RAM floorplan
applied (the run record "Full-Size Place and Route", Section 10). They are
given as stereo / axial where the images differ and once where they agree.
The shell cells sit on the same sites in both images, but their routing is
not locked. Of the 38 I/O cell nets that run between shell cells, 14 differ
between the images by up to 0.22 ns in the run's table of I/O cell nets
(``shell_io_paths``), all on the output link and RGMII transmit paths. A
figure marked arrival belongs to a path that passes a LUT before its
flip-flop, and it is counted from the launching clock edge, or from the pad
for an input, rather than being a net delay. Board and far-end figures are
assumed and are marked so in the source column. nextpnr gives every clock
network zero delay and does not time a path that starts or ends at a pin, so
clock insertion delays, the skew between two clock networks and the pin
paths themselves never appear in the routed figures. A budget that depends
on one of them says so.

The shell of main (commit 38fa3d9, placed from seed 11) differs from that of
release 1.0 in its netlists and in its placement
(``flow/shell_placement.txt``), while every I/O cell keeps the site that the
pinout gives it, so the device figures and the pin paths carry over and the
routed figures can move. The figures below remain those of release 1.0,
except those of the reference input in Section 3. On seed 3 of the release
run of commit b5566c6 (run record "Releases", Section 4.5), with the shell
of 95f7d6f placed from seed 8, every routed figure of both images stays
within the largest release-1.0 figure of its budget, except the rows of the
table below. The routed figures of the shell placement of main were not
tabulated.

+--------------------------------------------------+----------------+--------------------------+
| Figure (ns)                                      | Release 1.0    | b5566c6, seed 3,         |
|                                                  |                | stereo / axial           |
+==================================================+================+==========================+
| Last flip-flop to DELAYF controls, net           | 0.669 to 1.896 | 0.746 to 1.924 /         |
|                                                  |                | 0.629 to 1.599           |
+--------------------------------------------------+----------------+--------------------------+
| SRAM input register to first flip-flop, net      | 0.91 to 3.81   | 1.041 to 3.948 /         |
|                                                  |                | 0.768 to 2.804           |
+--------------------------------------------------+----------------+--------------------------+
| RGMII transmit, last flip-flop to ODDRX1F, net   | 1.21 to 1.50   | 0.806 to 1.983 /         |
|                                                  |                | 0.806 to 1.922           |
+--------------------------------------------------+----------------+--------------------------+
| RGMII receive, IDDRX1F through a LUT, arrival    | 1.35 to 2.24   | 1.794 to 2.627 /         |
|                                                  |                | 1.891 to 2.533           |
+--------------------------------------------------+----------------+--------------------------+
| MDIO and DQ1, pad through a LUT, arrival         | 0.88 to 0.98   | 1.182 to 1.709           |
+--------------------------------------------------+----------------+--------------------------+
| Flip-flop to pad, net (MDC, MDIO, SCK, DQ0)      | 0.74 to 1.19   | 1.168 to 1.403 /         |
|                                                  |                | 1.168 to 1.507           |
+--------------------------------------------------+----------------+--------------------------+
| Reference, skew between the two samplers         | 0.191 / 0.275  | 0.241 / 0.667            |
+--------------------------------------------------+----------------+--------------------------+

The first four rows are fabric paths that nextpnr times within their clocks
(the DELAYF controls and the SRAM input at the rx clocks and sram_clock, the
RGMII paths at 125 MHz), and they take no part in the margins at the pins.
The MDIO and flash figures lengthen the read path by up to 0.73 ns against
199 ns of setup margin, and they lengthen the path that the read hold rests
on, which only adds to it. The reference samplers are not locked in their
routing from the pin, and in the axial image they lie 0.667 ns apart, which
raises the sum of the edge errors of Section 3 to 1.37 ns.

The device figures used in more than one budget are listed below. The timing
data give one value for the rising and the falling edge of every arc.

+--------------------------------------------------+------------+------------+
| Cell and arc                                     | Min (ns)   | Max (ns)   |
+==================================================+============+============+
| LVDS input buffer, pad to fabric                 | 0.437      | 0.437      |
+--------------------------------------------------+------------+------------+
| LVDS output buffer, fabric to pad                | 0.957      | 0.959      |
+--------------------------------------------------+------------+------------+
| LVCMOS 2.5 V input buffer                        | 0.826      | 0.876      |
+--------------------------------------------------+------------+------------+
| LVCMOS 2.5 V output buffer                       | 1.736      | 1.766      |
+--------------------------------------------------+------------+------------+
| LVCMOS 3.3 V input buffer                        | 0.921      | 0.970      |
+--------------------------------------------------+------------+------------+
| LVCMOS 3.3 V output buffer                       | 1.819      | 2.193      |
+--------------------------------------------------+------------+------------+
| ODDRX2F, ECLK to output buffer                   | 0.973      | 0.977      |
+--------------------------------------------------+------------+------------+
| ODDRX1F, CLK to output buffer                    | 0.739      | 0.743      |
+--------------------------------------------------+------------+------------+
| Output register (OREG), CLK to output buffer     | 1.018      | 1.018      |
+--------------------------------------------------+------------+------------+
| Tristate register (TSREG), CLK to output buffer  | 0.763      | 0.763      |
+--------------------------------------------------+------------+------------+
| LVCMOS 2.5 V output buffer, enable and disable   | 1.747      | 1.940      |
+--------------------------------------------------+------------+------------+
| Slice flip-flop, CLK to Q                        | 0.328      | 0.395      |
+--------------------------------------------------+------------+------------+

The setup and hold figures used are listed below.

+--------------------------------------------------+------------+------------+
| Cell and input                                   | Setup (ns) | Hold (ns)  |
+==================================================+============+============+
| IDDRX2F, D to ECLK                               | 0.284      | 0.098      |
+--------------------------------------------------+------------+------------+
| IDDRX1F, D to CLK                                | 0.305      | 0.197      |
+--------------------------------------------------+------------+------------+
| ODDRX2F, TXDATA to CLK                           | 0.092      | 0          |
+--------------------------------------------------+------------+------------+
| Input register (IREG), D to CLK                  | 0.317      | 0.258      |
+--------------------------------------------------+------------+------------+
| Slice flip-flop, M to CLK                        | 0          | 0.232      |
+--------------------------------------------------+------------+------------+

2 Input Links
=============

Each link brings three lanes at 480 Mb/s and a forwarded 240 MHz clock into
one bank. The clock drives an edge clock through ECLKSYNCB, and CLKDIVF
divides the 120 MHz SCLK from that edge clock. Each lane passes a DELAYF and
is deserialized by an IDDRX2F, so the first register sits in the IOLOGIC and
the pin-to-register fabric path is nil. The receiver sweeps the delay over
128 taps in steps of four, calls a step good after 16 consecutive frames
with a good CRC, and settles in the middle of the widest good region (the
specification, Section 2.2). At 25 ps per tap the range of 3.2 ns exceeds
one unit interval, so every static offset between clock and data, from the
front end, the cable, the board or the two input paths, is trained out
modulo one unit interval. The budget holds what training cannot remove.

The budget per unit interval is given below.

+--------------------------------------------------+--------------------------------+----------------+
| Item                                             | Value (ps)                     | Source         |
+==================================================+================================+================+
| Unit interval at 480 Mb/s                        | 2,083                          | specification  |
+--------------------------------------------------+--------------------------------+----------------+
| IDDRX2F setup and hold                           | 382                            | timing data    |
+--------------------------------------------------+--------------------------------+----------------+
| Training resolution, half a sweep step each side | 100                            | assumed step   |
+--------------------------------------------------+--------------------------------+----------------+
| Delay-line drift after training                  | 100                            | assumed        |
+--------------------------------------------------+--------------------------------+----------------+
| Front-end serializer jitter, clock duty cycle    | 300                            | assumed        |
+--------------------------------------------------+--------------------------------+----------------+
| Cable and board intersymbol interference         | 250                            | assumed        |
+--------------------------------------------------+--------------------------------+----------------+
| Lane-to-clock skew drift after training          | 100                            | assumed        |
+--------------------------------------------------+--------------------------------+----------------+
| Total                                            | 1,232                          |                |
+--------------------------------------------------+--------------------------------+----------------+
| IDDRX2F to first receive flip-flop, net          | 771 to 1,819 / 783 to 3,193    | routed         |
+--------------------------------------------------+--------------------------------+----------------+
| Last flip-flop to DELAYF controls, net           | 669 to 1,896 / 796 to 2,927    | routed         |
+--------------------------------------------------+--------------------------------+----------------+

Margin: 851 ps of the 2,083 ps unit interval, 425 ps on each side of the
trained sampling point. The 2% relock margin does not apply, because the
forwarded clocks do not come from PLL UL.

The nets on both sides of the IOLOGIC are timed by nextpnr at 120 MHz. From
an IDDRX2F output (0.353 ns clock to output) to its first flip-flop they
leave at least 4.79 ns of slack on seed 1 (8.333 - 0.353 - 3.193 ns, link 1
of the axial image). The receive logic behind them has far less. In the
release-1.0 runs the four rx clocks reached 139.5 to 146.5 MHz on seed 1 of
the stereo image and 124.6 to 141.6 MHz on seed 1 of the axial image, where
rx0 left 0.31 ns, and on two of the six other seeds rx0 missed 120 MHz
(stereo seed 4 at 118.44 MHz, axial seed 3 at 111.06 MHz) on paths inside
link receiver 0, whose cells were spread over the device. In release 2.0
each receiver is held in a link region beside its bank, and the rx clocks
reach 131.8 to 174.2 MHz on all eight seeds of the release run of 6890205,
142.5 to 164.7 MHz on the committed seed 3 of both images (the run record
"Releases", Section 6.2).

A good step has passed 1,280 bits, so the edges found are those of the eye
at a bit error ratio near 10^-3, and the jitter terms above stand for the
rest of the distribution. The skew between the SCLK and the edge clock at the
IDDRX2F is not derived. CLKDIVF divides one from the other, which is the
arrangement the gearbox is built for, and the timing data model the pair only
as a zero setup and hold.

The receiver assumes that DIRECTION low adds delay. The Trellis database
holds the routing of the DIRECTION pin but not its sense, and no device
document stating it was found. The DELAYF driver of the LiteX library also
counts its taps upward with DIRECTION low, which agrees but is not device
documentation, so the sense is an assumed figure. If it were the reverse, the
sweep would stay at the lower end of the line and the lane would settle at an
arbitrary delay or never lock. The testbench cannot show this, because its
DELAYF model makes the same assumption.

Assumed figures:

* DELAYF step of 25 ps, and DIRECTION low adding delay;
* delay-line drift after training, 100 ps;
* front-end LVDS serializer at 480 Mb/s, jitter and forwarded-clock
  duty-cycle error 300 ps peak to peak;
* cable and board intersymbol interference 250 ps, lane-to-clock skew drift
  100 ps.

3 Reference and Accept Stream
=============================

The 24 MHz reference enters as LVDS on the PLL UL input pin and feeds both
the PLL input multiplexer and two slice flip-flops, which sample it on the
rising and the falling edge of tx_clk (240 Msample/s). A third flip-flop
moves the falling-edge sample to the rising edge. Because the pin also feeds
the PLL, nextpnr cannot pack an IDDRX1F on it (the pinout document,
Section 6). The decoder counts the high samples of every pulse and takes 1
to 3 as a 0, 4 to 5 as a 1, 6 to 7 as T and 8 to 9 as W, for nominal widths
of 2, 4, 6 and 8 samples (the specification, Section 3.1).

While PLL UL is locked to the reference, its rising edges land at a fixed
phase p after the preceding sample instant. A pulse of nominal width n
samples then gives exactly n samples while it is shortened by less than p and
lengthened by less than 2Ts - p, where Ts is the sample period. The figures
that move the edges against the samples are given below.

+--------------------------------------------------+--------------------------------+----------------+
| Item                                             | Value (ns)                     | Source         |
+==================================================+================================+================+
| Sample period Ts at 120 MHz / at 122.4 MHz       | 4.167 / 4.085                  | specification  |
+--------------------------------------------------+--------------------------------+----------------+
| Pin to rising-edge sampler, arrival              | 2.018 to 2.045 /               | routed,        |
|                                                  | 2.463 to 2.490                 | b5566c6        |
+--------------------------------------------------+--------------------------------+----------------+
| Pin to falling-edge sampler, arrival             | 1.804 to 1.831 /               | routed,        |
|                                                  | 1.823 to 1.850                 | b5566c6        |
+--------------------------------------------------+--------------------------------+----------------+
| Skew between the two samplers, largest           | 0.241 / 0.667                  | routed,        |
|                                                  |                                | b5566c6        |
+--------------------------------------------------+--------------------------------+----------------+
| LVDS input buffer, rise against fall             | 0                              | timing data    |
+--------------------------------------------------+--------------------------------+----------------+
| tx_clk duty-cycle error                          | 0.2                            | assumed        |
+--------------------------------------------------+--------------------------------+----------------+
| Pulse-width error of the reference at the pin    | 0.5                            | assumed        |
+--------------------------------------------------+--------------------------------+----------------+
| Sum of the edge errors                           | 0.94 / 1.37                    |                |
+--------------------------------------------------+--------------------------------+----------------+
| Phase p of the edges after a sample              | 0 to Ts                        | not derivable  |
+--------------------------------------------------+--------------------------------+----------------+
| Falling-edge sample to its retiming flip-flop,   | 0.58                           | routed,        |
| net                                              |                                | b5566c6        |
+--------------------------------------------------+--------------------------------+----------------+

Margin: a lengthened pulse has at least Ts - 1.37 ns, 2.7 ns at 122.4 MHz.
A shortened 1, T or W pulse has p - 1.37 ns (p - 0.94 ns in the stereo
image), and a shortened 0 has Ts + p - 1.37 ns. The phase p is set by the
static phase of PLL UL, which runs on internal feedback, by the pin path and
by the clock tree. None of them is in the timing data, so the budget cannot
be closed, and in the worst case (p below 1.37 ns) it has no margin, as the
document "Clocks and Resets", Section 7, states for the bins. At the 2%
relock margin a nominal width moves by 0.08 samples, and the ticks of a
relock are flagged (the specification, Section 11.2). The falling-edge
sample settles for 3.11 ns at 122.4 MHz before it is retimed, the
rising-edge sample for a whole cycle.

Assumed figures:

* duty-cycle error of tx_clk from PLL UL CLKOS, 0.2 ns;
* pulse-width error of the timing-system LVDS driver and its cable at the
  pin, 0.5 ns.

4 Output Links
==============

The linker lane, the four momentum lanes and the two forwarded clocks leave
bank 7 through ODDRX2F gearboxes. The 240 MHz edge clock is PLL UL CLKOP
through ECLKSYNCB, and the 120 MHz SCLK is PLL UL CLKOS on a primary clock,
because the receivers take all four CLKDIVF. Both PLL outputs are set to
zero phase, so their rising edges coincide at the PLL. The forwarded clocks
carry 1010 through the same gearboxes as the data and leave edge aligned
with it, and the far end is assumed to train its sampling point as the
receivers of Section 2 do.

The budget per unit interval at the far end is given below.

+--------------------------------------------------+--------------------------------+----------------+
| Item                                             | Value (ps)                     | Source         |
+==================================================+================================+================+
| Unit interval at 240 MHz / at 244.8 MHz          | 2,083 / 2,043                  | specification  |
+--------------------------------------------------+--------------------------------+----------------+
| Lane-to-clock skew at the pins, gearbox and      | 6                              | timing data    |
| output buffer                                    |                                |                |
+--------------------------------------------------+--------------------------------+----------------+
| Edge-clock skew across bank 7                    | 50                             | assumed        |
+--------------------------------------------------+--------------------------------+----------------+
| Duty-cycle error of the edge clock (divider 3)   | 210                            | assumed        |
+--------------------------------------------------+--------------------------------+----------------+
| PLL UL output jitter                             | 100                            | assumed        |
+--------------------------------------------------+--------------------------------+----------------+
| Cable, board and skew drift                      | 250                            | assumed        |
+--------------------------------------------------+--------------------------------+----------------+
| Far-end receiver setup and hold                  | 400                            | assumed        |
+--------------------------------------------------+--------------------------------+----------------+
| Far-end training resolution and drift            | 200                            | assumed        |
+--------------------------------------------------+--------------------------------+----------------+
| Total                                            | 1,216                          |                |
+--------------------------------------------------+--------------------------------+----------------+
| Last flip-flop to gearbox TXDATA, net            | 750 to 3,782 / 674 to 3,789    | routed         |
+--------------------------------------------------+--------------------------------+----------------+

Margin: 867 ps at 240 MHz and 827 ps at the 2% relock margin (244.8 MHz),
provided that the far end trains. The TXDATA paths are timed by nextpnr at
122.4 MHz and leave 3.90 / 3.89 ns of slack on seed 1 (8.170 ns less 0.395 ns
clock to output, the longest net and 0.092 ns of setup).

The transfer inside the gearbox from the 120 MHz SCLK to the 240 MHz edge
clock has no figure. The timing data model it as a zero setup and hold of
SCLK against ECLK, and the two clocks reach the gearboxes through different
networks whose insertion delays nextpnr sets to zero. The pin and clock
placement run proved the arrangement legal, not timed (the pinout document,
Section 7). The margin above therefore holds only once that skew has been
measured, or once the SCLK comes from a CLKDIVF. Each bit on the wire lasts
half an edge-clock period, so a duty-cycle error of CLKOP shortens every
second bit, and the timing data give no duty cycle for an odd divider.

Assumed figures:

* edge-clock skew across bank 7, 50 ps;
* duty-cycle error of PLL UL CLKOP with divider 3, 5% (210 ps);
* PLL UL output jitter, 100 ps peak to peak;
* cable, board and skew drift, 250 ps;
* far-end receiver with a trained sampling point: setup and hold 400 ps,
  training resolution and drift 200 ps.

5 SRAM
======

Address, controls, write data, data drivers and read data all pass registers
in the IOLOGIC on sram_clock (OREG, TSREG and IREG), so no fabric path lies
between a pin and its register. Each part gets its own forwarded clock from
an ODDRX1F that drives 0 and then 1, so the SRAM samples on the falling edge
of sram_clock, half a cycle after the outputs change. Times are counted from
the sram_clock edges at the IOLOGIC, and a command leaves its output register
at edge E1. The SRAM takes it at its own clock edge 0.9 ns before E2 and
drives the word of a read after its next edge. The input register takes the
word at E4, so READ_LATENCY is 4 from ``sram_address`` to ``sram_read_data``.
Write data leave at E3 and are taken at the SRAM edge just before E4. PLL LL
takes its input from PLL UL, so the 2% relock margin applies (130.6 MHz).

The write budget at the SRAM pins is given below.

+--------------------------------------------------+--------------------------------+----------------+
| Item                                             | Value (ns)                     | Source         |
+==================================================+================================+================+
| Half period at 128 MHz / at 130.6 MHz            | 3.906 / 3.829                  | specification  |
+--------------------------------------------------+--------------------------------+----------------+
| Clock to pin, ODDRX1F and output buffer          | 2.475 to 2.509                 | timing data    |
+--------------------------------------------------+--------------------------------+----------------+
| Signal to pin, OREG and output buffer            | 2.754 to 2.784                 | timing data    |
+--------------------------------------------------+--------------------------------+----------------+
| Driver on and off at the pin, TSREG and output   | 2.510 to 2.703                 | timing data    |
| buffer                                           |                                |                |
+--------------------------------------------------+--------------------------------+----------------+
| Skew between a signal and its clock on the board | 0.1                            | assumed        |
+--------------------------------------------------+--------------------------------+----------------+
| SRAM setup / hold                                | 1.5 / 0.5                      | assumed        |
+--------------------------------------------------+--------------------------------+----------------+
| Setup margin at 128 / 130.6 MHz                  | 2.00 / 1.92                    | derived        |
+--------------------------------------------------+--------------------------------+----------------+
| Hold margin of the controls at 128 / 130.6 MHz   | 3.55 / 3.47                    | derived        |
+--------------------------------------------------+--------------------------------+----------------+
| Hold margin of the write data to the driver      | 3.31 / 3.23                    | derived        |
| release at 128 / 130.6 MHz                       |                                |                |
+--------------------------------------------------+--------------------------------+----------------+
| Last flip-flop to IOLOGIC, net                   | 0.93 to 5.80 / 0.73 to 6.08    | routed         |
+--------------------------------------------------+--------------------------------+----------------+

The read budget at the input register is given below, with times taken from
E3 at 128 MHz / at 130.6 MHz.

+--------------------------------------------------+--------------------------------+----------------+
| Item                                             | Value (ns)                     | Source         |
+==================================================+================================+================+
| SRAM clock at its pin, after 0.5 ns of trace     | -0.93 to -0.90 /               | timing data    |
|                                                  | -0.85 to -0.82                 |                |
+--------------------------------------------------+--------------------------------+----------------+
| SRAM clock to output / output hold               | 3.2 / 1.0                      | assumed        |
+--------------------------------------------------+--------------------------------+----------------+
| Return trace                                     | 0.5                            | assumed        |
+--------------------------------------------------+--------------------------------+----------------+
| Input buffer                                     | 0.826 to 0.876                 | timing data    |
+--------------------------------------------------+--------------------------------+----------------+
| Word stable at the input register                | 3.68 to 9.21 / 3.76 to 9.13    | derived        |
+--------------------------------------------------+--------------------------------+----------------+
| Capture edge E4                                  | 7.81 / 7.66                    | design         |
+--------------------------------------------------+--------------------------------+----------------+
| Input register setup / hold                      | 0.317 / 0.258                  | timing data    |
+--------------------------------------------------+--------------------------------+----------------+
| Setup margin                                     | 3.82 / 3.58                    | derived        |
+--------------------------------------------------+--------------------------------+----------------+
| Hold margin                                      | 1.14 / 1.21                    | derived        |
+--------------------------------------------------+--------------------------------+----------------+
| Input register to first flip-flop, net           | 0.91 to 3.81 / 1.12 to 4.74    | routed         |
+--------------------------------------------------+--------------------------------+----------------+

The read tolerates an SRAM clock to output of up to 7.0 ns at 128 MHz and
6.8 ns at 130.6 MHz, and an output hold down to 0 ns. Edge E3 comes 3.7 ns
before the word arrives and E5 after it has gone, so the read latency has no
other working value.

The bus turnaround is given below for a read issued at edge Er and a write at
edge Ew. The SRAM drivers of a read are on from the SRAM clock edge before
Er+2 to the turn-off after the edge before Er+3, and the FPGA drivers of a
write are on from Ew+2 to Ew+3. Contention is checked where it first appears, at the FPGA pins for a
write after a read and at the SRAM pins for a read after a write. A negative
margin is an overlap of the two drivers.

+--------------------------------------------------+--------------------------------+----------------+
| Item                                             | Value (ns)                     | Source         |
+==================================================+================================+================+
| SRAM clock to output on / off (high impedance)   | 1.0 / 3.2                      | assumed        |
+--------------------------------------------------+--------------------------------+----------------+
| SRAM drivers of a read off at the FPGA pins,     | 2.80 / 2.88                    | derived        |
| after Er+3                                       |                                |                |
+--------------------------------------------------+--------------------------------+----------------+
| Write in the next cycle, FPGA drivers on at      | -0.29 / -0.37                  | derived        |
| Er+3 + 2.510                                     |                                |                |
+--------------------------------------------------+--------------------------------+----------------+
| Write one cycle later, FPGA drivers on at        | 7.52 / 7.29                    | derived        |
| Er+4 + 2.510                                     |                                |                |
+--------------------------------------------------+--------------------------------+----------------+
| FPGA drivers of a write off at the SRAM pins,    | 3.20                           | derived        |
| after Ew+3                                       |                                |                |
+--------------------------------------------------+--------------------------------+----------------+
| Read in the next cycle, SRAM drivers on at       | -3.13 / -3.06                  | derived        |
| Ew+3 + 0.07 / 0.15                               |                                |                |
+--------------------------------------------------+--------------------------------+----------------+
| Read one cycle later, SRAM drivers on at         | 4.68 / 4.60                    | derived        |
| Ew+4 + 0.07 / 0.15                               |                                |                |
+--------------------------------------------------+--------------------------------+----------------+

Margin: the write path has 1.92 ns of setup and 3.23 ns of hold margin at the
2% relock margin, and the read path 3.58 ns of setup and 1.21 ns of hold
margin. The turnaround cannot be made free of contention at 128 MHz with
these figures unless a command waits. A write in the cycle after a read turns
the FPGA drivers on 0.29 ns (0.37 ns at 130.6 MHz) before the SRAM drivers
are off at the FPGA pins, and a read in the cycle after a write turns the
SRAM drivers on 3.1 ns too early. The controller therefore holds either
command for one cycle (``write_ready`` and ``read_ready`` of
``tsf_sram_zbt``), which leaves 7.29 ns and 4.60 ns. A part whose clock to
high impedance is at most 2.90 ns (2.82 ns at 130.6 MHz) would need no
bubble between a read and a write. A record only writes and a playback or a
data port fetch only reads, so the bubbles cost no bandwidth during a run.

The testbenches run the SRAM model with these figures. It delays the
forwarded clock, the controls and the data drivers of the FPGA by their pin
figures and the traces. It puts each word on the data pins as the input
register sees it, stable only across the window above and random data
outside it. It reports setup and hold at its own pins, write data taken from
an undriven bus and any overlap of the two drive windows at either end of the
traces. The minimum and maximum of every figure are applied where each is the
worse, so the model checks the budget rather than a single corner. The SRAM
unit test ``bus`` sends 20,000 random commands through a controller, the I/O
ring and two parts, with reads and writes following each other in both
orders. A READ_LATENCY of 3 or 5 and the removal of either bubble each fail
it or the ``port`` test (``make -C tests/unit/sram planted``). The skew
between the forwarded clocks and the data IOLOGIC is not in the timing data
and is taken as zero. The nets between the IOLOGIC and the controller are
timed by nextpnr on sram_clock like any other fabric path, and sram_clock
reaches 146.28 / 152.07 MHz on seed 1 against 130.6 MHz.

Assumed figures:

* ZBT SRAM, pipelined, 512K by 36, rated for at least 130.6 MHz: clock to
  output 3.2 ns, output hold 1.0 ns, clock to output on 1.0 ns, clock to
  high impedance 3.2 ns, setup 1.5 ns, hold 0.5 ns;
* board traces of 0.5 ns for the clock and the signals of both parts, and
  0.1 ns of skew between a signal and its clock.

6 RGMII
=======

Transmit data and control leave through ODDRX1F on the oscillator clock, and
TXC comes from an ODDRX1F that drives 1 and then 0, so the clock leaves edge
aligned with the data. Receive data enter through IDDRX1F on rgmii_rxc, which
reaches the IOLOGIC from a PCLK pin over a primary clock. The PHY adds the
2 ns clock delay in both directions (the pinout document, Section 6), and
the board adds none. Every register sits in the IOLOGIC, so the fabric path
between pin and register is nil.

The budget of both directions is given below.

+--------------------------------------------------+--------------------------------+----------------+
| Item                                             | Value (ns)                     | Source         |
+==================================================+================================+================+
| Transmit: data and clock to pin, ODDRX1F and     | 2.475 to 2.509                 | timing data    |
| output buffer                                    |                                |                |
+--------------------------------------------------+--------------------------------+----------------+
| Transmit: data-to-clock skew at the pins         | 0.034                          | timing data    |
+--------------------------------------------------+--------------------------------+----------------+
| Transmit: trace mismatch                         | 0.1                            | assumed        |
+--------------------------------------------------+--------------------------------+----------------+
| Transmit: skew the PHY accepts                   | 0.5 either way                 | assumed        |
+--------------------------------------------------+--------------------------------+----------------+
| Transmit: last flip-flop to ODDRX1F, net         | 1.21 to 1.50                   | routed         |
+--------------------------------------------------+--------------------------------+----------------+
| Receive: data valid before / after RXC at the    | 1.0 / 1.0                      | assumed        |
| pins                                             |                                |                |
+--------------------------------------------------+--------------------------------+----------------+
| Receive: IDDRX1F setup / hold                    | 0.305 / 0.197                  | timing data    |
+--------------------------------------------------+--------------------------------+----------------+
| Receive: input buffer spread                     | 0.05                           | timing data    |
+--------------------------------------------------+--------------------------------+----------------+
| Receive: trace mismatch                          | 0.1                            | assumed        |
+--------------------------------------------------+--------------------------------+----------------+
| Receive: RXC insertion delay Ti, PCLK pin to     | -                              | not derivable  |
| bank 0 IOLOGIC                                   |                                |                |
+--------------------------------------------------+--------------------------------+----------------+
| Receive: IDDRX1F through a LUT to first          | 1.35 to 2.24                   | routed         |
| flip-flop, arrival                               |                                |                |
+--------------------------------------------------+--------------------------------+----------------+

Margin: transmit 0.37 ns either way. Receive 0.55 + Ti ns of setup and
0.65 - Ti ns of hold, so hold holds only while the insertion delay of the
receive clock stays below 0.65 ns. That delay is not in the timing data, so
the receive margin cannot be derived, and if the delay is larger the data
inputs need a delay of their own. The 2% relock margin does not apply,
because both clocks come from the oscillator and the PHY. The clock networks
of the six transmit IOLOGIC are taken as skew-free. The fabric paths on both
sides are timed by nextpnr at 125 MHz, and on seed 1 the host and eth_rx
clocks reach 142.55 / 145.58 MHz and 190.62 / 189.86 MHz.

Assumed figures:

* gigabit PHY with internal delay on transmit and receive, accepting a
  data-to-clock skew of 0.5 ns either way on transmit and giving data valid
  1.0 ns before and after RXC on receive;
* trace mismatch of 0.1 ns in each direction.

7 MDIO and QSPI
===============

Both interfaces run from slice flip-flops on the oscillator clock without
IOLOGIC registers. MDC is the host clock divided by 64 (512 ns). MDIO leaves
on the falling edge of MDC, and read data are sampled one host cycle (8 ns)
before MDC rises. The bit taken there is the one the PHY presents after the
previous rising edge, which is the bit a station sampling on the rising edge
takes. The flash is read in single-bit mode 0, with SCK at the host clock
divided by 8 (64 ns). DQ0 leaves on the falling edge of SCK, DQ1 is sampled
one host cycle before SCK falls, and DQ2 and DQ3 are held high. The pin times
below combine the timing data, the routed nets and the assumed traces. The
routed figures of these pins are the same in both images.

The budget is given below.

+--------------------------------------------------+--------------------------------+----------------+
| Item                                             | Value (ns)                     | Source         |
+==================================================+================================+================+
| MDIO setup / hold at the PHY, required           | 10 / 10                        | IEEE 802.3,    |
|                                                  |                                | Clause 22      |
+--------------------------------------------------+--------------------------------+----------------+
| MDIO setup / hold at the PHY, given              | 255.4 / 256.2                  | derived        |
+--------------------------------------------------+--------------------------------+----------------+
| MDIO read: PHY output change after MDC rises     | 0 to 300                       | IEEE 802.3,    |
|                                                  |                                | Clause 22      |
+--------------------------------------------------+--------------------------------+----------------+
| MDIO read: sample before the MDC flip-flop rises | 8                              | design         |
+--------------------------------------------------+--------------------------------+----------------+
| MDIO read: MDC flip-flop to the PHY pin          | 3.10 to 3.20                   | derived        |
+--------------------------------------------------+--------------------------------+----------------+
| MDIO read: PHY pin to the sample flip-flop       | 2.01 to 2.08                   | derived        |
+--------------------------------------------------+--------------------------------+----------------+
| DQ0 setup / hold at the flash, given             | 31.3 / 31.6                    | derived        |
+--------------------------------------------------+--------------------------------+----------------+
| Flash setup / hold                               | 5 / 5                          | assumed        |
+--------------------------------------------------+--------------------------------+----------------+
| Flash clock to output / output hold              | 8 / 0                          | assumed        |
+--------------------------------------------------+--------------------------------+----------------+
| DQ1 at its flip-flop after SCK falls             | 13.9                           | derived        |
+--------------------------------------------------+--------------------------------+----------------+
| DQ1 sample after SCK falls                       | 56                             | design         |
+--------------------------------------------------+--------------------------------+----------------+
| Flip-flop to pad, net (MDC, MDIO, SCK, DQ0)      | 0.74 to 1.19                   | routed         |
+--------------------------------------------------+--------------------------------+----------------+
| Pad through a LUT to the sample flip-flop,       | 0.88 to 0.98                   | routed         |
| arrival (MDIO, DQ1)                              |                                |                |
+--------------------------------------------------+--------------------------------+----------------+

Margin: MDIO write 245 ns, MDIO read 199 ns of setup and 12.9 ns of hold,
QSPI write 26 ns, QSPI read 42 ns of setup and 13 ns of hold. The earliest
change of the PHY output, 0 ns after MDC rises at its pin, reaches the sample
flip-flop 5.11 ns after MDC leaves its flip-flop, 13.11 ns after the sample.
The latest, 300 ns after the previous rising edge, arrives 199 ns before it.
The host unit test ``mdio_read`` reads a register from a PHY model that
changes its output one host cycle and 296 ns after MDC rises, and the old
sample point fails its first case. The 2% relock margin does not apply.

Assumed figures:

* serial NOR flash at 3.3 V in mode 0: setup 5 ns, hold 5 ns, clock to
  output 8 ns, output hold 0 ns;
* board traces of 0.3 ns to the flash and to the PHY, 0.1 ns of mismatch.

8 Summary
=========

The margins are summarized below.

+------------------+----------------------------------------+--------------------------------+
| Interface        | Margin                                 | Open figure                    |
+==================+========================================+================================+
| Input links      | 425 ps each side                       | DELAYF direction and step      |
+------------------+----------------------------------------+--------------------------------+
| Reference        | none in the worst case                 | phase of the reference edges   |
+------------------+----------------------------------------+--------------------------------+
| Output links     | 827 ps at 244.8 MHz, far end trained   | SCLK-to-ECLK skew              |
+------------------+----------------------------------------+--------------------------------+
| SRAM write       | 1.92 ns setup, 3.23 ns hold            | board                          |
+------------------+----------------------------------------+--------------------------------+
| SRAM read        | 3.58 ns setup, 1.21 ns hold            | board                          |
+------------------+----------------------------------------+--------------------------------+
| SRAM turnaround  | one idle cycle each way, 4.60 ns       | SRAM turn-off                  |
+------------------+----------------------------------------+--------------------------------+
| RGMII transmit   | 0.37 ns either way                     | bank 0 clock skew              |
+------------------+----------------------------------------+--------------------------------+
| RGMII receive    | 0.55 + Ti setup, 0.65 - Ti hold        | RXC insertion delay Ti         |
+------------------+----------------------------------------+--------------------------------+
| MDIO             | 245 ns write, 12.9 ns hold on read     | board                          |
+------------------+----------------------------------------+--------------------------------+
| QSPI             | 26 ns write, 13 ns read                | flash                          |
+------------------+----------------------------------------+--------------------------------+

``python3 scripts/io_budget.py ROUTED REPORT`` prints the routed figures of
every interface from a routed netlist and its nextpnr report, with the
report's name and file time. Where an input reaches its first flip-flop
through a LUT, as the RGMII receive data and the MDIO and DQ1 inputs do, it
gives the arrival at that flip-flop. It fails when a port belongs to no
interface, or when a pad direction in use has neither a routed path nor I/O
logic, as after a report section was lost. The figures above were taken by
running it on ``routed-1.json`` and ``report-1.json`` of both images of the
release-1.0 runs, and it passed on both; on ``routed-3.json`` and
``report-3.json`` of the release-2.0 run it passed on both images too.
