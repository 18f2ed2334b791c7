==================
I/O Timing Budgets
==================

1 Design
========

Every external interface of the board has one timing budget below. Device
figures come from the Trellis timing data of the LFE5U-85F, speed grade 8.
Routed figures are the net delays that ``scripts/io_budget.py`` reads from
the routed images of the final RTL without the shell lock, stereo seed 4 and
axial seed 1 (the run record "Full-Size Place and Route", Section 5), given
as stereo / axial where they differ. Board and far-end figures are assumed
and are marked so in the source column. nextpnr gives every clock network
zero delay and does not time a path that starts or ends at a pin, so clock
insertion delays, the skew between two clock networks and the pin paths
themselves never appear in the routed figures. A budget that depends on one
of them says so.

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
| IDDRX2F to first receive flip-flop, net          | 742 to 2,185 / 826 to 1,996    | routed         |
+--------------------------------------------------+--------------------------------+----------------+
| Last flip-flop to DELAYF controls, net           | 752 to 2,353 / 723 to 2,368    | routed         |
+--------------------------------------------------+--------------------------------+----------------+

Margin: 851 ps of the 2,083 ps unit interval, 425 ps on each side of the
trained sampling point. The 2% relock margin does not apply, because the
forwarded clocks do not come from PLL UL. The fabric paths behind the
IOLOGIC are timed by nextpnr at 120 MHz with at least 5.8 ns of slack.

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
| Pin to rising-edge sampler, net                  | 2.980 / 2.792                  | routed         |
+--------------------------------------------------+--------------------------------+----------------+
| Pin to falling-edge sampler, net                 | 2.616 / 2.991                  | routed         |
+--------------------------------------------------+--------------------------------+----------------+
| Skew between the two samplers                    | 0.364 / 0.199                  | routed         |
+--------------------------------------------------+--------------------------------+----------------+
| LVDS input buffer, rise against fall             | 0                              | timing data    |
+--------------------------------------------------+--------------------------------+----------------+
| tx_clk duty-cycle error                          | 0.2                            | assumed        |
+--------------------------------------------------+--------------------------------+----------------+
| Pulse-width error of the reference at the pin    | 0.5                            | assumed        |
+--------------------------------------------------+--------------------------------+----------------+
| Sum of the edge errors                           | 1.06 / 0.90                    |                |
+--------------------------------------------------+--------------------------------+----------------+
| Phase p of the edges after a sample              | 0 to Ts                        | not derivable  |
+--------------------------------------------------+--------------------------------+----------------+
| Falling-edge sample to its retiming flip-flop,   | 0.52 / 0.51                    | routed         |
| net                                              |                                |                |
+--------------------------------------------------+--------------------------------+----------------+

Margin: a lengthened pulse has at least Ts - 1.06 = 3.1 ns. A shortened 1, T
or W pulse has p - 1.06 ns, and a shortened 0 has Ts + p - 1.06 ns. The phase
p is set by the static phase of PLL UL, which runs on internal feedback, by
the pin path and by the clock tree. None of them is in the timing data, so
the budget cannot be closed, and in the worst case (p below 1.06 ns) it has
no margin, as the document "Clocks and Resets", Section 7, states for the
bins. At the 2% relock margin a nominal width moves by 0.08 samples, and the
ticks of a relock are flagged (the specification, Section 11.2). The
falling-edge sample settles for 3.17 ns at 122.4 MHz before it is retimed,
the rising-edge sample for a whole cycle.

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
| Last flip-flop to gearbox TXDATA, net            | 713 to 4,031 / 2,092 to 3,487  | routed         |
+--------------------------------------------------+--------------------------------+----------------+

Margin: 867 ps at 240 MHz and 827 ps at the 2% relock margin (244.8 MHz),
provided that the far end trains. The TXDATA paths are timed by nextpnr at
122.4 MHz and leave 3.65 / 4.20 ns of slack.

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

Address, controls, write data and output enables leave from output and
tristate registers in the IOLOGIC on sram_clock. Each part gets its own
forwarded clock from an ODDRX1F that drives 0 and then 1, so the SRAM
samples on the falling edge of sram_clock, half a cycle after the outputs
change. Read data are captured by slice flip-flops on sram_capture_clock,
CAPTURE_PHASE_STEPS = 2 VCO cycles of 1.30 ns (2.60 ns) after sram_clock,
and retimed to sram_clock. With READ_LATENCY = 4, a read whose command leaves
the IOLOGIC at sram_clock edge E1 is taken by the SRAM half a cycle later,
its word leaves the SRAM after the next SRAM edge, and it is captured at
E3 + 2.60 ns. PLL LL takes its input from PLL UL, so the 2% relock margin
applies (130.6 MHz).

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
| Skew between a signal and its clock on the board | 0.1                            | assumed        |
+--------------------------------------------------+--------------------------------+----------------+
| SRAM setup / hold                                | 1.5 / 0.5                      | assumed        |
+--------------------------------------------------+--------------------------------+----------------+
| Setup margin at 128 / 130.6 MHz                  | 2.00 / 1.92                    | derived        |
+--------------------------------------------------+--------------------------------+----------------+
| Hold margin at 128 / 130.6 MHz                   | 3.55 / 3.47                    | derived        |
+--------------------------------------------------+--------------------------------+----------------+
| Last flip-flop to IOLOGIC, net                   | 0.67 to 5.87 / 0.93 to 4.94    | routed         |
+--------------------------------------------------+--------------------------------+----------------+

The read budget at the capture flip-flops is given below, with times taken
from E3 at 128 MHz.

+--------------------------------------------------+--------------------------------+----------------+
| Item                                             | Value (ns)                     | Source         |
+==================================================+================================+================+
| SRAM clock at its pin, after 0.5 ns of trace     | -0.93 to -0.90                 | timing data    |
+--------------------------------------------------+--------------------------------+----------------+
| SRAM clock to output / output hold               | 3.2 / 1.0                      | assumed        |
+--------------------------------------------------+--------------------------------+----------------+
| Return trace                                     | 0.5                            | assumed        |
+--------------------------------------------------+--------------------------------+----------------+
| Input buffer                                     | 0.826 to 0.876                 | timing data    |
+--------------------------------------------------+--------------------------------+----------------+
| Pin to capture flip-flop, net                    | 1.28 to 5.45 / 0.90 to 3.90    | routed         |
+--------------------------------------------------+--------------------------------+----------------+
| Capture window at the flip-flops                 | 9.13 to 10.25 / 7.58 to 9.88   | derived        |
+--------------------------------------------------+--------------------------------+----------------+
| Capture edge                                     | 2.60                           | design         |
+--------------------------------------------------+--------------------------------+----------------+
| Setup margin                                     | -6.52 / -4.97                  | derived        |
+--------------------------------------------------+--------------------------------+----------------+
| Capture flip-flop to retiming flip-flop, net     | 0.38 to 1.61 / 0.37 to 1.16    | routed         |
+--------------------------------------------------+--------------------------------+----------------+

Margin: the write path has 1.92 ns of setup and 3.47 ns of hold margin at the
2% relock margin. The read path fails. The capture edge comes 5.0 to 6.5 ns
before the word arrives, so the present setting samples the bus before the
SRAM drives the word. It would need the SRAM clock to output, both traces and
the pin-to-flip-flop routing to add up to less than 3.1 ns. With
READ_LATENCY = 4 no value of CAPTURE_PHASE_STEPS works, because an edge late
enough leaves the retiming flip-flop too little of the cycle. With
READ_LATENCY = 5 the window lies 1.31 to 2.44 ns (stereo) and -0.24 to
2.06 ns (axial) after E4. One VCO step (1.30 ns) fits the axial image with
1.54 ns of setup and 0.76 ns of hold margin, misses the stereo image by
0.01 ns, and two steps miss it by 0.17 ns of hold. The largest term is the
spread of the pin-to-flip-flop routing (3.0 to 4.2 ns), which the placer
leaves free.

An input register in the IOLOGIC on sram_clock itself, taken one cycle later
(READ_LATENCY = 5), removes that spread and the skew between the two clock
networks. With the same assumed figures it gives 3.82 ns of setup and
1.14 ns of hold margin at 128 MHz, 3.58 and 1.21 ns at 130.6 MHz, and
tolerates an SRAM clock to output of up to 7.0 ns. It has not been built or
placed. The bus turnaround between a write and the following read is not
budgeted here, and the skew between sram_clock at the IOLOGIC and
sram_capture_clock at the slices is not in the timing data and is taken as
zero.

Assumed figures:

* ZBT SRAM, pipelined, 512K by 36, rated for at least 130.6 MHz: clock to
  output 3.2 ns, output hold 1.0 ns, setup 1.5 ns, hold 0.5 ns;
* board traces of 0.5 ns for the clock and the signals of both parts, and
  0.1 ns of skew between a signal and its clock.

6 RGMII
=======

Transmit data and control leave through ODDRX1F on the oscillator clock, and
TXC comes from an ODDRX1F that drives 1 and then 0, so the clock leaves edge
aligned with the data. Receive data enter through IDDRX1F on rgmii_rxc, which
reaches the IOLOGIC from a PCLK pin over a primary clock. The PHY adds the
2 ns clock delay in both directions (the document "Clocks and Resets",
Section 6), and the board adds none. Every register sits in the IOLOGIC, so
the fabric path between pin and register is nil.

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
| Transmit: last flip-flop to ODDRX1F, net         | 0.73 to 2.37 / 0.86 to 1.74    | routed         |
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
| Receive: IDDRX1F to first flip-flop, net         | 1.38 to 1.65 / 1.54 to 1.81    | routed         |
+--------------------------------------------------+--------------------------------+----------------+

Margin: transmit 0.37 ns either way. Receive 0.55 + Ti ns of setup and
0.65 - Ti ns of hold, so hold holds only while the insertion delay of the
receive clock stays below 0.65 ns. That delay is not in the timing data, so
the receive margin cannot be derived, and if the delay is larger the data
inputs need a delay of their own. The 2% relock margin does not apply,
because both clocks come from the oscillator and the PHY. The clock networks
of the six transmit IOLOGIC are taken as skew-free.

Assumed figures:

* gigabit PHY with internal delay on transmit and receive, accepting a
  data-to-clock skew of 0.5 ns either way on transmit and giving data valid
  1.0 ns before and after RXC on receive;
* trace mismatch of 0.1 ns in each direction.

7 MDIO and QSPI
===============

Both interfaces run from slice flip-flops on the oscillator clock without
IOLOGIC registers. MDC is the host clock divided by 64 (512 ns). MDIO leaves
on the falling edge of MDC, and read data are sampled one host cycle before
MDC falls, 248 ns after it rose. The flash is read in single-bit mode 0, with
SCK at the host clock divided by 8 (64 ns). DQ0 leaves on the falling edge of
SCK, DQ1 is sampled one host cycle before SCK falls, and DQ2 and DQ3 are held
high. The pin times below combine the timing data and the routed nets.

The budget is given below.

+--------------------------------------------------+--------------------------------+----------------+
| Item                                             | Value (ns)                     | Source         |
+==================================================+================================+================+
| MDIO setup / hold at the PHY, required           | 10 / 10                        | IEEE 802.3,    |
|                                                  |                                | Clause 22      |
+--------------------------------------------------+--------------------------------+----------------+
| MDIO setup / hold at the PHY, given              | 255.9 / 255.4                  | derived        |
+--------------------------------------------------+--------------------------------+----------------+
| MDIO read: PHY output change after MDC rises     | 0 to 300                       | IEEE 802.3,    |
|                                                  |                                | Clause 22      |
+--------------------------------------------------+--------------------------------+----------------+
| MDIO read: sample after MDC rises at the PHY,    | 240.5                          | derived        |
| less the return path                             |                                |                |
+--------------------------------------------------+--------------------------------+----------------+
| DQ0 setup / hold at the flash, given             | 31.6 / 31.0                    | derived        |
+--------------------------------------------------+--------------------------------+----------------+
| Flash setup / hold                               | 5 / 5                          | assumed        |
+--------------------------------------------------+--------------------------------+----------------+
| Flash clock to output / output hold              | 8 / 0                          | assumed        |
+--------------------------------------------------+--------------------------------+----------------+
| DQ1 at its flip-flop after SCK falls             | 15.4                           | derived        |
+--------------------------------------------------+--------------------------------+----------------+
| DQ1 sample after SCK falls                       | 56                             | design         |
+--------------------------------------------------+--------------------------------+----------------+
| Flip-flop to pad and pad to flip-flop, net       | 0.77 to 1.89 / 1.13 to 2.04    | routed         |
+--------------------------------------------------+--------------------------------+----------------+

Margin: MDIO write 245 ns, QSPI write 26 ns, QSPI read 41 ns of setup and
13 ns of hold. The MDIO read has none. Its sample falls 240.5 ns after the
rising edge of MDC, inside the 0 to 300 ns in which the standard lets the PHY
change its output. With a PHY faster than 240 ns the value taken in bit
period i is the bit that the PHY presents for period i + 1, one bit later
than a station that samples on the rising edge takes. No testbench drives
MDIO from a PHY model, so the bit alignment of the read data has not been
checked. The 2% relock margin does not apply.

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
| SRAM write       | 1.92 ns setup, 3.47 ns hold            | board                          |
+------------------+----------------------------------------+--------------------------------+
| SRAM read        | fails by 5.0 to 6.5 ns                 | capture phase and read latency |
+------------------+----------------------------------------+--------------------------------+
| RGMII transmit   | 0.37 ns either way                     | bank 0 clock skew              |
+------------------+----------------------------------------+--------------------------------+
| RGMII receive    | 0.55 + Ti setup, 0.65 - Ti hold        | RXC insertion delay Ti         |
+------------------+----------------------------------------+--------------------------------+
| MDIO             | 245 ns write, none on read             | PHY output delay               |
+------------------+----------------------------------------+--------------------------------+
| QSPI             | 26 ns write, 13 ns read                | flash                          |
+------------------+----------------------------------------+--------------------------------+

``python3 scripts/io_budget.py ROUTED REPORT`` prints the routed figures of
every interface from a routed netlist and its nextpnr report, with the
report's name and file time. It fails when a port belongs to no interface,
or when a pad direction in use has neither a routed path nor I/O logic, as
after a report section was lost.
