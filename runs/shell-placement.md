# Shell Placement

## 1 Screen of the shell of 38fa3d9

The queue of eight and the realign landing of the accept decoder (38fa3d9)
changed tsf_shell, and its digests were written anew (6cacafd), so the
placement of the shell of 539445e no longer matched its cells. The nextpnr
command of `make shell-placement` (free placement of the 144-engine stereo
image of 6cacafd with the block RAM floorplan, without the core regions,
which apply only around a committed shell, no routing, static placer) ran
on seeds 1 to 12 side by side on 2026-12-26, 01:54 to 02:10, from the
synthesis of `make synth-stereo` (synth.json SHA-256 ac200b6c...; 40,852
LUT4, 2,707 CCU2C, 186 DPR16X4, 47,010 LUTs). `scripts/shell_placement.py`
screened each on the placer's estimate, with floors at seven eighths of the
targets (osc_125 109.38, tx_clk 107.11, rgmii_rxc 109.38 MHz):

| Seed | osc_125 | tx_clk | rgmii_rxc | Screen |
|---|---|---|---|---|
| 1 | 103.34 | 116.27 | 190.22 | fail |
| 2 | 113.75 | 109.65 | 181.65 | pass |
| 3 | 96.70 | 122.44 | 202.35 | fail |
| 4 | 100.13 | 106.75 | 191.83 | fail (osc_125, tx_clk) |
| 5 | 106.26 | 121.52 | 196.50 | fail |
| 6 | 86.81 | 141.82 | 201.65 | fail |
| 7 | 102.74 | 110.40 | 210.53 | fail |
| 8 | 88.68 | 122.01 | 168.38 | fail |
| 9 | 85.43 | 112.22 | 179.05 | fail |
| 10 | 112.02 | 106.68 | 170.47 | fail (tx_clk) |
| 11 | 111.40 | 120.28 | 170.13 | pass, 16,658 cells written |
| 12 | 94.83 | 128.29 | 181.62 | fail |

Seeds 2 and 11 pass. tx_clk limited every axial run of the release run of
1ff9987 (run record "Releases"), so seed 11, with the larger tx_clk
estimate, gives flow/shell_placement.txt (`SHELL_SEED := 11`). The shell
has 11 cells more than that of 539445e (16,647).

## 2 Screen of the shell of 539445e

The settled accept decoder of 539445e changed tsf_shell, so the placement of
the shell of 95f7d6f no longer matched its cells, and a new placement was
screened. The nextpnr command of `make shell-placement` (free placement of
the 144-engine stereo image of 2f023b9 with the block RAM floorplan and the
links01 and links23 regions held, no routing, static placer) ran on seeds 1
to 12 side by side on 2026-12-25, 15:11 to 15:27, from the synthesis of
`make synth-stereo` (synth.json SHA-256 90653398...). `scripts/shell_placement.py`
screened each on the placer's estimate, with floors at seven eighths of the
targets (osc_125 109.38, tx_clk 107.1, rgmii_rxc 109.38 MHz):

| Seed | osc_125 | tx_clk | rgmii_rxc | Screen |
|---|---|---|---|---|
| 1 | 99.51 | 131.03 | 202.35 | fail |
| 2 | 81.96 | 120.61 | 175.35 | fail |
| 3 | 91.23 | 121.52 | 185.22 | fail |
| 4 | 97.59 | 111.45 | 196.97 | fail |
| 5 | 101.39 | 120.61 | 171.44 | fail |
| 6 | 105.56 | 121.18 | 191.61 | fail |
| 7 | 89.21 | 121.52 | 190.01 | fail |
| 8 | 92.81 | 130.36 | 195.24 | fail |
| 9 | 79.11 | 112.65 | 179.99 | fail |
| 10 | 90.21 | 105.61 | 191.83 | fail (osc_125, tx_clk) |
| 11 | 93.34 | 123.05 | 191.61 | fail |
| 12 | 110.34 | 118.84 | 169.81 | pass, 16,647 cells written |

Seed 12 alone passes, and its placement is flow/shell_placement.txt
(`SHELL_SEED := 12`). The reference monitor's 660 cells span X16-104 and
Y2-32 on seed 12, so a wide monitor does not by itself keep a seed below
the floor, as on the screen of the shell of 95f7d6f (run record "Releases",
Section 3.1, where 1 of 14 seeds passed).

## 3 Not Checked

The screens judge only the placer's estimate. Free placements write no
timing report, and the critical paths of the failing seeds were not traced.
No routed run of either image with the placement of Section 1 was finished
when it was committed.
