# Crossing Check per Path

## 1 Cause and fix

The earlier scripts/cdc_report.py took one launch clock per net, the single
`event` of the net in nextpnr's `detailed_net_timings`, and dropped every
endpoint whose launch clock equalled its capture clock. nextpnr 0.11.1 keeps
only the first entry's launch in that field, so a crossing that reaches its
register through a LUT with inputs of the capture domain (an enable, a
multiplexer with the register's own value, a synchronous reset in the LUT)
was listed under the capture clock and never bounded. The 76 core registers
that take the tick record are such endpoints; rows 17 and 18 of the old
flow/cdc_allowed.txt matched 1 and 2 of them.

The check now walks the combinational cone of every register input back to
its launching registers in the routed netlist, takes the arrival from the SDF
file of the run plus the setup time of the capture pin, and requires that
every computed arrival and the worst path of every clock pair agree with the
timing report. Every row of flow/cdc_allowed.txt carries its RTL register
count, and its bound is given in periods of flow/clocks.txt less a skew
allowance of 0.50 ns (Clocks and Resets, Section 5).

## 2 Runs

Two-clock case (tests/cases/cdc_through_logic, in `make flow-tests`): a
two-output EHXPLLL (tx 120 MHz, core 90 MHz), 16 bits into flops and 16
through `local_tick <= fresh ? record : local_tick + 1`. The new check lists
all 32 endpoints and the serial toggle; the old one listed 17. The tx to core
worst arrival, 1.641 ns into `local_tick`, equals nextpnr's worst path.

Full size: `make pnr IMAGE=axial SEED=3` of commit a62c7d5 (the RTL of
release 2.0), 09:25 to 10:39 on 2026-12-24, beside other work. Timing passed
with no hold violation, core_clk 99.51 MHz. That run predates the `--sdf`
option of the pnr target, so its SDF file was written by reading the routed
netlist back into nextpnr.

| Check on the same report | Endpoints | Failing | Result |
|---|---|---|---|
| old, net-based | 907 (868 distinct) | 0 | PASS |
| new, SDF read back | 970 | 0 | FAIL, 4,281 report mismatches |
| new, carry delays of the read-back SDF corrected | 970 | 0 | PASS, every row at its count |

The read-back SDF gives wrong delays to the second LUT of every carry pair
(the same on the two-clock case), which the comparison with the timing report
caught. The correction was made by a script outside the tree. The new check
finds every endpoint of the old one and 102 more, 74 of them tx to core.

Worst arrivals of the rows the old check could not see, from the corrected
run:

| Row | Crossing | Registers | Worst ns | Bound ns |
|---|---|---|---|---|
| 30 | tick record, tx to core | 76 (76 through logic) | 3.362 | 32.180 (4 tx) |
| 34 | results, core to tx | 322 (322 through logic) | 4.281 | 56.690 (7 tx) |
| 61 | SRAM request, core to sram | 4 (4 through logic) | 3.063 | 7.157 |
| 62 | SRAM acknowledge, sram to core | 4 (4 through logic) | 4.572 | 10.393 |
| 71 | write count of each link, first stage | 32 | 1.585 | 2.000 |

Link out of context: `flow/ooc/link.sh` of commit ef920c8 with this check
(one link, receive clock 160 MHz and core clock 120 MHz, a third above each,
seed 1), with the SDF file written by the routing run itself. Timing passed
at clk 186.64 MHz and rx_clk 173.16 MHz with no hold violation, and the
check passed with 42 endpoints, every row at its count and 0 mismatches
against the timing report:

```
 row        bound      ns registers minimum worst ns  launch -> capture
  12         2 ns   2.000         8       8    1.209  rx_clk -> clk
  15    1 capture   7.833         1       1    0.914  rx_clk -> clk
  18     1 launch   5.750        32      32    1.111  rx_clk -> clk
  21    1 capture   5.750         1       1    0.937  clk -> rx_clk
cdc_report: 42 crossing endpoints (0 from distributed RAM contents), 0 failing, 0 rows short, 0 report mismatches
```

Release run of commit b5566c6: every routed place-and-route run wrote its
SDF file in the routing run and passed the check, with 714 stereo endpoints
on seeds 3, 2 and 4 and 970 axial endpoints on all four seeds, every row at
its register count and 0 mismatches against the timing report; stereo seed 1
did not finish routing and has no report. `scripts/cdc_classes.py` over the
seven routed runs passed. Worst arrivals of the rows of the table above:

| Row | Crossing | Registers | Worst ns | Bound ns |
|---|---|---|---|---|
| 30 | tick record, tx to core | 76 (76 through logic) | 5.172 | 32.180 (4 tx) |
| 34 | results, core to tx | 66 stereo, 322 axial (all through logic) | 4.785 | 48.520 (6 tx) |
| 61 | SRAM request, core to sram | 4 (4 through logic) | 3.303 | 7.157 |
| 62 | SRAM acknowledge, sram to core | 4 (4 through logic) | 3.906 | 10.393 |
| 71 | write count of each link, first stage | 32 | 1.893 | 2.000 |

The run record "Releases", Section 4.4, gives every row on every run, and
Section 5.4 those of release 2.1 (37abc98).

Release run of commit a01575e: every routed run passed the check, with 970
axial endpoints on all four seeds and 714 stereo endpoints on seeds 2 and 1,
every row at its register count and 0 mismatches. Stereo seeds 3 and 4 had
not routed when the record was written. `scripts/cdc_classes.py`, run by
hand over the six routed runs, passed (34 rows, 0 failing endpoints, 0 rows
over their bound, 0 rows short, 0 report mismatches). Worst arrivals of the
same rows:

| Row | Crossing | Registers | Worst ns | Bound ns |
|---|---|---|---|---|
| 30 | tick record, tx to core | 76 (76 through logic) | 5.414 | 32.180 (4 tx) |
| 34 | results, core to tx | 66 stereo, 322 axial (all through logic) | 4.783 | 48.520 (6 tx) |
| 61 | SRAM request, core to sram | 4 (4 through logic) | 3.098 | 7.157 |
| 62 | SRAM acknowledge, sram to core | 4 (4 through logic) | 4.809 | 10.393 |
| 71 | write count of each link, first stage | 32 | 1.562 | 2.000 |

## 3 Not run or not checked

- The skew allowance of 0.50 ns is assumed; paths launched from pins are not
  crossings to the check.
- The settling time between the first and second stage of a synchronizer is
  not part of the check; in axial seed 3 of release 2.1 some stages sit up
  to 84 tiles apart.
