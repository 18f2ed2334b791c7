=====================================
Track Segment Finder Board: Pinout
=====================================

1 Design
========

Both images use one pinout on the LFE5U-85F, speed grade 8, in the CABGA554
package. The 24 LVDS pairs (16 link inputs, 7 link outputs and the reference)
sit on the left and right banks at 2.5 V. The SRAM bus takes the lower side
banks 6 and 3, bank 4 on the bottom edge and 9 pins of bank 2 (the byte
writes of part A and address bits 18:14). Ethernet and the oscillator sit in
bank 0, and the QSPI flash and the board reset in bank 1 at 3.3 V. All board
I/O cells, gearboxes and edge clocks are in ``tsf_io``, and the PLLs and the
reference multiplexer are in ``tsf_clocks``. The constraint file is written
by ``flow/pins/make_lpf.py``, which also checks every site against the
Trellis package database.

2 Banks
=======

The table gives the use of every bank. Pins are counted singly, so an LVDS
pair takes two.

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - I/Os
     - Used
     - Contents
     - Arithmetic
   * - 7
     - left, upper
     - 2.5 V
     - 32
     - 24
     - link 0, reference, linker and momentum outputs
     - 4 + 1 + 7 pairs = 24
   * - 6
     - left, lower
     - 2.5 V
     - 48
     - 45
     - link 1, SRAM part A data and clock
     - 8 + 36 + 1 = 45
   * - 2
     - right, upper
     - 2.5 V
     - 32
     - 25
     - links 2 and 3, byte writes of part A, address 18:14
     - 16 + 4 + 5 = 25
   * - 3
     - right, lower
     - 2.5 V
     - 48
     - 46
     - SRAM part B data and clock, controls, byte writes of part B
     - 36 + 1 + 5 + 4 = 46
   * - 4
     - bottom
     - 2.5 V
     - 14
     - 14
     - SRAM address 13:0
     - 14
   * - 0
     - top
     - 2.5 V
     - 32
     - 16
     - RGMII, MDIO, PHY reset, 125 MHz oscillator
     - 12 + 3 + 1 = 16
   * - 1
     - top
     - 3.3 V
     - 40
     - 7
     - QSPI flash, board reset
     - 6 + 1 = 7
   * - 8
     - bottom
     - 3.3 V
     - 13
     - 0
     - configuration
     - 

The board uses 177 of the 259 user I/Os for 153 port bits. No VREF pin is used
for a signal (H5, N2, H22 and N25 stay free).

The requirements place the SRAM's roughly 105 pins on the bottom edge. The
SRAM takes 106 pins (2 clocks, 19 address, 72 data, 5 controls and 8 byte
writes), but the bottom edge of CABGA554 holds bank 4 (14 I/Os) and the
configuration bank 8 (13 I/Os), 27 in all. The external figure is kept as the
requirement, and the pinout places 14 SRAM pins on the bottom and 92 on the
lower side banks and bank 2.

Bank 3 holds no link because nextpnr 0.11.1 hands out the edge clocks of a
bank in packing order, starting at ECLK0, and places each CLKDIVF at the
index of the edge clock it divides. A bank with a single link therefore
always takes ECLK0, and links in banks 2 and 3 would both need CLKDIV0 of the
right side (a pin run with link 3 in bank 3 failed with ``failed to route
bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI``). With links 2 and 3 both in bank 2
the two links get ECLK0 and ECLK1 and each finds its own divider. Every link still
keeps its lanes in the bank of its forwarded clock.

3 Clock Resources
=================

The table lists the clock resources of the pin and clock placement run
(Section 7). The release-1.0 images use the same resources on the same sites
(``pnr-1.log`` and ``routed-1.json`` of the release runs of commit d07e903,
run record "Full-Size Place and Route", Section 10). That check was made for
release 1.0 only. Release 2.0 keeps this pinout: ``constraints/tsf.lpf`` and
the shell are those of release 1.0 (commit 48fa740), and the constraints
place 5 transmit data lanes (``linker_lane``, ``momentum_lane[0..3]``) and
2 forwarded transmit clocks, as Section 8 counts them. The 3 PLLs, 5 edge
clock syncs and 4 dividers are cells of the committed shell placement, whose
sites every run of the release-2.0 run of commit 6890205 matched before
routing (run record "Releases", Section 6.2), which is why the sites carry
over. The clock resources were not read again from the routed release-2.0
images. In the pin run the PLL, edge clock and divider sites are checked
after routing by ``flow/pins/clock_sites.py``.

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
     - Site
     - Function
   * - EHXPLLL
     - 3 of 4
     - UL, UR, LL
     - main (90, 120, 240, 24 MHz), backup 24 MHz, SRAM 128 MHz
   * - ECLKSYNCB
     - 5 of 10
     - bank 7 ECLK0
     - tx 240 MHz edge clock from PLL UL CLKOP
   * - 
     - 
     - bank 7 ECLK1, bank 6 ECLK0, bank 2 ECLK0 and ECLK1
     - links 0, 1, 2 and 3
   * - CLKDIVF
     - 4 of 4
     - left CLKDIV1, left CLKDIV0, right CLKDIV0, right CLKDIV1
     - rx_clk of links 0, 1, 2 and 3
   * - DCCA
     - 9 of 56
     - primary clocks
     - core, tx, sram, host, eth_rx, rx 0 to 3
   * - DCSC
     - 0 of 2
     - 
     - not used, see below

Bank 7 carries two edge clocks. The transmit edge clock takes ECLK0, so link
0 takes ECLK1 and the left CLKDIV1. Link 1 takes ECLK0 of bank 6 and the left
CLKDIV0, and links 2 and 3 take ECLK0 and ECLK1 of bank 2 with the right
CLKDIV0 and CLKDIV1. nextpnr chooses these indices in packing order, so the
site check fails the run if the assignment ever changes.

The PLL settings are given in the table below. Every output divider counts the
VCO.

.. list-table::
   :header-rows: 1

   * - PLL
     - Input
     - CLKI_DIV
     - Feedback
     - CLKFB_DIV
     - VCO
     - Outputs (divider)
   * - UL
     - multiplexer, 24 MHz
     - 1
     - CLKOS, internal
     - 5
     - 720 MHz
     - 240 (3), 120 (6), 90 (8), 24 (30)
   * - UR
     - osc_125
     - 25
     - CLKOS 80 MHz, internal
     - 16
     - 720 MHz
     - 24 (30), 80 (9)
   * - LL
     - PLL UL CLKOS3, 24 MHz
     - 3
     - CLKOP, internal
     - 16
     - 768 MHz
     - 128 (6)

The input of PLL UL is a LUT multiplexer between the reference pin, the
substitute (the selected link's rx_clk divided by five in its own domain) and
the 24 MHz output of PLL UR. A DCSC was tried first. nextpnr 0.11.1 promotes
its output to a global but cannot route it to any load (router1 stops on an
assertion, router2 reports ``Failed to route arc 0.0 of net 'dcs', from
X0/Y0/G_DCSOUT_DCS0``), so the DCSC is not used. The multiplexer output
reaches the PLL input through general routing. The select changes only on a
monitor decision, and PLL UL relocks after every switch in any case.

4 Pin List
==========

The table lists every port bit with its ball, bank, I/O standard, LPF
attributes and special function. It is the output of
``flow/pins/make_lpf.py --rst``, which writes ``constraints/tsf.lpf`` from
the same data. An LVDS port is listed by the true pin of its pair (PIO A
or C), and the complement is the paired PIO (B or D). The 17 LVDS inputs
are terminated on the die (``DIFFRESISTOR=100``). The RGMII transmit pins
and every SRAM pin, 112 in all, have a fast slew rate (``SLEWRATE=FAST``).
MDIO, the four flash data pins and the board reset carry a pull-up
(``PULLMODE=UP``).

.. list-table::
   :header-rows: 1

   * - Port
     - Ball
     - Bank
     - I/O standard
     - Attributes
     - Function
   * - phy_reset_n
     - A5
     - 0
     - LVCMOS25
     - 
     - 
   * - mdc
     - A8
     - 0
     - LVCMOS25
     - 
     - 
   * - mdio
     - A9
     - 0
     - LVCMOS25
     - PULLMODE=UP
     - 
   * - rgmii_txd[2]
     - B8
     - 0
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - rgmii_txd[3]
     - C8
     - 0
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - rgmii_txd[0]
     - E8
     - 0
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - rgmii_txd[1]
     - D8
     - 0
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - rgmii_txc
     - D9
     - 0
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - rgmii_tx_ctl
     - C9
     - 0
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - rgmii_rxd[3]
     - E10
     - 0
     - LVCMOS25
     - 
     - 
   * - rgmii_rxd[1]
     - C10
     - 0
     - LVCMOS25
     - 
     - 
   * - rgmii_rxd[2]
     - B10
     - 0
     - LVCMOS25
     - 
     - 
   * - rgmii_rx_ctl
     - A10
     - 0
     - LVCMOS25
     - 
     - 
   * - rgmii_rxd[0]
     - A11
     - 0
     - LVCMOS25
     - 
     - 
   * - rgmii_rxc
     - E11
     - 0
     - LVCMOS25
     - 
     - PCLKT0_1
   * - osc_125
     - A12
     - 0
     - LVCMOS25
     - 
     - PCLKT0_0
   * - qspi_sck
     - B13
     - 1
     - LVCMOS33
     - 
     - 
   * - qspi_cs_n
     - B14
     - 1
     - LVCMOS33
     - 
     - 
   * - qspi_dq[0]
     - A14
     - 1
     - LVCMOS33
     - PULLMODE=UP
     - 
   * - qspi_dq[1]
     - A15
     - 1
     - LVCMOS33
     - PULLMODE=UP
     - 
   * - qspi_dq[2]
     - D16
     - 1
     - LVCMOS33
     - PULLMODE=UP
     - 
   * - qspi_dq[3]
     - E16
     - 1
     - LVCMOS33
     - PULLMODE=UP
     - 
   * - board_reset_n
     - B16
     - 1
     - LVCMOS33
     - PULLMODE=UP
     - 
   * - sram_bw_n[0]
     - C25
     - 2
     - LVCMOS25
     - SLEWRATE=FAST
     - URC_GPLL0T_IN
   * - sram_bw_n[1]
     - C26
     - 2
     - LVCMOS25
     - SLEWRATE=FAST
     - URC_GPLL0C_IN
   * - sram_bw_n[2]
     - C23
     - 2
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_bw_n[3]
     - C24
     - 2
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_addr[14]
     - D23
     - 2
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_addr[15]
     - D24
     - 2
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_addr[16]
     - B26
     - 2
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_addr[17]
     - B24
     - 2
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_addr[18]
     - D25
     - 2
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - link_lane[8]
     - E23
     - 2
     - LVDS
     - DIFFRESISTOR=100
     - 
   * - link_lane[11]
     - F22
     - 2
     - LVDS
     - DIFFRESISTOR=100
     - 
   * - link_lane[10]
     - J21
     - 2
     - LVDS
     - DIFFRESISTOR=100
     - 
   * - link_lane[7]
     - H23
     - 2
     - LVDS
     - DIFFRESISTOR=100
     - 
   * - link_lane[9]
     - K22
     - 2
     - LVDS
     - DIFFRESISTOR=100
     - GR_PCLK2_1
   * - link_lane[6]
     - M21
     - 2
     - LVDS
     - DIFFRESISTOR=100
     - GR_PCLK2_0
   * - link_clk[3]
     - K23
     - 2
     - LVDS
     - DIFFRESISTOR=100
     - PCLKT2_1
   * - link_clk[2]
     - N21
     - 2
     - LVDS
     - DIFFRESISTOR=100
     - PCLKT2_0
   * - sram_dq[36]
     - H24
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - PCLKT3_1
   * - sram_dq[37]
     - J24
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - PCLKC3_1
   * - sram_dq[38]
     - H25
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - PCLKT3_0
   * - sram_dq[39]
     - H26
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - PCLKC3_0
   * - sram_dq[40]
     - K25
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - GR_PCLK3_0
   * - sram_dq[41]
     - J26
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[42]
     - K24
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - GR_PCLK3_1
   * - sram_dq[43]
     - L24
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[44]
     - L25
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[45]
     - M26
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[46]
     - K26
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[47]
     - L26
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[48]
     - N26
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[49]
     - N24
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[50]
     - M24
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[51]
     - P23
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[52]
     - P22
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[53]
     - P21
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[54]
     - N23
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[55]
     - R23
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[56]
     - T22
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[57]
     - R21
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[58]
     - T23
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_clk[1]
     - V23
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[59]
     - U22
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[60]
     - U21
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[61]
     - U23
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[62]
     - W23
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[63]
     - V21
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[64]
     - W22
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[65]
     - W21
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[66]
     - T24
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[67]
     - U24
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[68]
     - R24
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[69]
     - P24
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[70]
     - P25
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[71]
     - P26
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_we_n
     - T25
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_adv_ld_n
     - R26
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_ce_n
     - V26
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_oe_n
     - U25
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_cke_n
     - U26
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_bw_n[4]
     - T26
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_bw_n[5]
     - V24
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_bw_n[6]
     - W26
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_bw_n[7]
     - W25
     - 3
     - LVCMOS25
     - SLEWRATE=FAST
     - LRC_GPLL0T_IN
   * - sram_addr[0]
     - AA22
     - 4
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_addr[1]
     - AA23
     - 4
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_addr[2]
     - AB24
     - 4
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_addr[3]
     - AA24
     - 4
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_addr[4]
     - AB25
     - 4
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_addr[5]
     - AA25
     - 4
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_addr[6]
     - AE25
     - 4
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_addr[7]
     - AD25
     - 4
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_addr[8]
     - AF25
     - 4
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_addr[9]
     - AE26
     - 4
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_addr[10]
     - AD26
     - 4
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_addr[11]
     - AC26
     - 4
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_addr[12]
     - AB26
     - 4
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_addr[13]
     - AA26
     - 4
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - link_clk[1]
     - H3
     - 6
     - LVDS
     - DIFFRESISTOR=100
     - PCLKT6_1
   * - link_lane[3]
     - H2
     - 6
     - LVDS
     - DIFFRESISTOR=100
     - PCLKT6_0
   * - link_lane[4]
     - K2
     - 6
     - LVDS
     - DIFFRESISTOR=100
     - GR_PCLK6_0
   * - link_lane[5]
     - K3
     - 6
     - LVDS
     - DIFFRESISTOR=100
     - GR_PCLK6_1
   * - sram_dq[0]
     - L2
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[1]
     - M1
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[2]
     - K1
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[3]
     - L1
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[4]
     - N1
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[5]
     - N3
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[6]
     - M3
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[7]
     - P4
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[8]
     - P5
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[9]
     - P6
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[10]
     - N4
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[11]
     - R4
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[12]
     - T5
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[13]
     - R6
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[14]
     - T4
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_clk[0]
     - V4
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[15]
     - U5
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[16]
     - U6
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[17]
     - U4
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[18]
     - W4
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[19]
     - V6
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[20]
     - W5
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[21]
     - W6
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[22]
     - T3
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[23]
     - U3
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[24]
     - R3
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[25]
     - P3
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[26]
     - P2
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[27]
     - P1
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[28]
     - T2
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[29]
     - R1
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[30]
     - V1
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[31]
     - U2
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[32]
     - U1
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[33]
     - T1
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[34]
     - V3
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - sram_dq[35]
     - W1
     - 6
     - LVCMOS25
     - SLEWRATE=FAST
     - 
   * - ref_in
     - C2
     - 7
     - LVDS
     - DIFFRESISTOR=100
     - ULC_GPLL0T_IN
   * - linker_lane
     - D4
     - 7
     - LVDS
     - 
     - 
   * - linker_clk
     - D2
     - 7
     - LVDS
     - 
     - 
   * - momentum_lane[0]
     - F2
     - 7
     - LVDS
     - 
     - 
   * - link_lane[2]
     - E4
     - 7
     - LVDS
     - DIFFRESISTOR=100
     - 
   * - momentum_lane[1]
     - F5
     - 7
     - LVDS
     - 
     - 
   * - momentum_clk
     - J6
     - 7
     - LVDS
     - 
     - 
   * - link_lane[1]
     - H4
     - 7
     - LVDS
     - DIFFRESISTOR=100
     - 
   * - momentum_lane[2]
     - K5
     - 7
     - LVDS
     - 
     - GR_PCLK7_1
   * - link_lane[0]
     - M6
     - 7
     - LVDS
     - DIFFRESISTOR=100
     - GR_PCLK7_0
   * - momentum_lane[3]
     - K4
     - 7
     - LVDS
     - 
     - PCLKT7_1
   * - link_clk[0]
     - N6
     - 7
     - LVDS
     - DIFFRESISTOR=100
     - PCLKT7_0

5 Core-Side Ports
=================

The table lists the core side of ``tsf_io``. The board side carries the port
names of ``tsf_top`` unchanged.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Domain
     - Description
   * - rx_clk
     - out
     - 4
     - 
     - 120 MHz SCLK of link l from its CLKDIVF
   * - rx_nibble
     - out
     - 12 x 4
     - rx_clk[l]
     - lane 3l+k, bit 3 the earliest bit on the wire
   * - rx_delay_loadn, rx_delay_move, rx_delay_direction
     - in
     - 12 each
     - rx_clk[l]
     - DELAYF controls, 25 ps per step
   * - rx_delay_limit
     - out
     - 12
     - rx_clk[l]
     - DELAYF CFLAG
   * - tx_clk, tx_edge_clk
     - in
     - 1, 1
     - 
     - 120 and 240 MHz from PLL UL
   * - linker_nibble, momentum_nibble
     - in
     - 4, 4 x 4
     - tx_clk
     - bit 3 sent first
   * - ref_samples
     - out
     - 2
     - tx_clk
     - reference samples, bit 1 the earlier
   * - ref_clock
     - out
     - 1
     - 
     - reference pin to the PLL multiplexer
   * - host_clk, eth_rx_clk
     - out
     - 1, 1
     - 
     - osc_125 and rgmii_rxc
   * - rgmii_tx_data, rgmii_tx_control
     - in
     - 8, 2
     - host_clk
     - bits 3:0 and bit 0 leave on the rising edge
   * - rgmii_rx_data, rgmii_rx_control
     - out
     - 8, 2
     - eth_rx_clk
     - bits 3:0 and bit 0 are the rising-edge samples
   * - mdc_out, mdio_out, mdio_oe, phy_reset_n_out
     - in
     - 1 each
     - host_clk
     - management outputs
   * - mdio_in
     - out
     - 1
     - async
     - 
   * - qspi_sck_out, qspi_cs_n_out, qspi_dq_out, qspi_dq_oe
     - in
     - 1, 1, 4, 4
     - host_clk
     - flash outputs
   * - qspi_dq_in, board_reset_n_in
     - out
     - 4, 1
     - async
     - 
   * - sram_clock
     - in
     - 1
     - 
     - 128 MHz from PLL LL
   * - sram_address, sram_write_n, sram_advance_n, sram_enable_n,
       sram_output_enable_n, sram_clock_enable_n, sram_byte_write_n
     - in
     - 19, 1 each, 8
     - sram_clock
     - one output register to the pins
   * - sram_write_data, sram_float
     - in
     - 72, 8
     - sram_clock
     - one output and tristate register to the pins
   * - sram_read_data
     - out
     - 72
     - sram_clock
     - one input register from the pins

The table lists the ports of ``tsf_clocks``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - pll_reset
     - in
     - 1
     - asynchronous reset of all three PLLs
   * - ref_clock, osc_clk, rx_clk
     - in
     - 1, 1, 4
     - clock sources
   * - ref_select
     - in
     - 2
     - 0 reference, 1 link substitute, 2 or 3 oscillator
   * - substitute_link
     - in
     - 2
     - link whose rx_clk / 5 is the substitute
   * - core_clk, tx_clk, tx_edge_clk
     - out
     - 1 each
     - 90, 120 and 240 MHz
   * - sram_clk, backup_clk
     - out
     - 1 each
     - 128 and 24 MHz
   * - main_pll_locked, backup_pll_locked, sram_pll_locked
     - out
     - 1 each
     - lock flags of PLL UL, UR and LL, asynchronous

The FREQUENCY NET constraints name the nets ``clocks.*`` and ``io.*``, so
``tsf_top`` must instantiate ``tsf_clocks`` as ``clocks`` and ``tsf_io`` as
``io``.

6 I/O Timing Notes
==================

The output links leave edge aligned, the forwarded clocks carrying 1010 on
the same gearboxes as the data. The RGMII clock also leaves edge aligned, and
the PHY must add the 2 ns skew in both directions (RGMII-ID, an assumed
figure). The SRAM clocks are forwarded inverted, so address, controls and
write data change half a cycle (3.9 ns) before the SRAM samples them.

Each SRAM data pin holds an output, a tristate and an input register in its
IOLOGIC, all on the SRAM clock, because an IOLOGIC has one clock. The input
register takes a read word at the first SRAM clock edge after it arrives
(the document "I/O Timing Budgets", Section 5), so no fabric path and no
second clock lie between the pins and the first register. Each address and
control pin carries an output register only.

nextpnr packs an IDDRX1F only when it is the sole load of its pin, and the
reference pin also feeds the PLL multiplexer. The two reference samples per
tx cycle are therefore taken by fabric flip-flops on both edges of tx_clk.

7 Placement Run
===============

``flow/pins/run.sh`` synthesizes ``flow/pins/pins_top.sv`` (both modules
with a few registers per domain) and runs nextpnr-ecp5 with the committed
LPF and without ``--lpf-allow-unconstrained``, then ecppack. The run on seed
1 of the release-1.0 pin sources (commit cbe4ed6, run record "Pin and clock
placement run", section "Rerun on the release tree"), which release 2.0 keeps
unchanged, shows the following:

* every port is placed on its site with its I/O standard, and every clock
  constraint is met (Section 8);
* the 12 link lanes pack with DELAYF and IDDRX2F (12 IOLOGIC in IDDRXN
  mode);
* the seven LVDS outputs on the A/B pairs of bank 7 pack with ODDRX2F on a
  PLL-made SCLK and an ECLK through ECLKSYNCB (7 in ODDRXN mode), so the
  ODDRX1F fallback is not needed;
* 104 I/O register sites are in IREG_OREG mode: the 72 SRAM data pins use
  the output, tristate and input registers, and the 32 address and control
  pins the output register only;
* four CLKDIVF serve the four links, the 12 clock sites match Section 3, and
  9 of 56 DCCA drive the primary clocks;
* a fabric clock reaches the PLL UL input, and PLL UL feeds PLL LL;
* the bitstream packs.

The register modes were read from the routed configuration of the pin run.
The same counts were found in ``tsf-1.config`` of both release-1.0 images
(the same record and section). They were not counted again in the routed
images of release 2.0, which keep the pinout and the shell. The run does not
prove the phase of the tx SCLK against the tx ECLK at the gearboxes. nextpnr
gives clock networks zero delay (0.000 ns on both the CLK and the ECLK pin
of every transmit IOLOGIC), so the skew between the primary clock and the
edge clock is not analysed. It also does not time I/O paths.

8 Results
=========

The table gives the figures of the pin run on seed 1. The targets are those
of ``constraints/tsf.lpf``, in which PLL UL and PLL LL carry a 2% margin. The
routed figures of the whole release-1.0 images are in the run record
"Full-Size Place and Route", Section 10, and those of release 2.0 (commit
6890205) in the run record "Releases", Section 6.2.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target (MHz)
     - Achieved (MHz)
   * - sram_clk
     - 130.6
     - 160.38
   * - tx_clk
     - 122.4
     - 423.37
   * - eth_rx (rgmii_rxc)
     - 125
     - 415.97
   * - core_clk
     - 91.8
     - 465.98
   * - host (osc_125)
     - 125
     - 197.28
   * - rx_clk 0 to 3
     - 120
     - 333.67, 394.79, 332.01, 384.62

The primitive models in ``sim/ecp5`` and the testbench ``io_clocks_tb``
(``flow/pins/sim.sh``) check the PLL frequencies and lock, the SRAM read
word through the input registers on sram_clock, the bit order of all 12
receive lanes and of the 5 transmit data lanes, the reference sample count,
25 ps per DELAYF step and the relock of PLL UL on a link substitute and on
the oscillator. The 7 LVDS outputs are these 5 data lanes (``linker_lane``
and ``momentum_lane[3:0]``) and the 2 forwarded clocks. Every transmit lane
is sampled a quarter bit after each edge of ``linker_clk``, so the linker
clock is exercised as the sampling clock, while ``momentum_clk`` is not
checked. The testbench run on the release-1.0 tree ended with 35 checks passed
and 0 errors, the SRAM read checks among them (run record "Pin and clock
placement run", section "Rerun on the release tree"). The SRAM outputs and
the RGMII, QSPI and MDIO paths are not exercised by the testbench.
