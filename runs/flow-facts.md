# Flow Facts: nextpnr-ecp5 0.11.1 Timing, Crossings and Shell Locking

## 1 Setting

All runs used nextpnr-ecp5 0.11.1 (`--85k --speed 8 --package CABGA554`), Yosys 0.69 with read_slang and the Trellis database in /usr/local/share/trellis. The designs were small test designs written for these runs and built under build/flow/. They are not committed. The full design did not elaborate at the time (Section 6), so nothing here was run on it.

## 2 Hold Time

nextpnr 0.11.1 checks hold on ECP5 after routing. It takes the hold requirement from the Trellis cell timing and adds the skew of the routed clock net. A shift register whose clock was kept off the global network (`--no-promote-globals`) showed one violation on each of seeds 1, 2 and 3. The path of seed 1 is reproduced below.

```
Info: 1 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for clock 'posedge clk_a$TRELLIS_IO_IN':
Info:   clk-skew -0.92 -0.92 Net clk_a$TRELLIS_IO_IN (37,24) -> (37,25)
Info:   clk-to-q  0.33 -0.59 Source r[7]_TRELLIS_FF_Q_4.Q
Info:    routing  0.52 -0.07 Net r[7][3] (37,24) -> (37,25)
Info:       hold -0.23 -0.30 Source r[8]_TRELLIS_FF_Q_4.M
```

The 0.23 ns matches the slow-corner M0 hold of the SLOGICB cell in the speed-8 database (196, 213 and 231 ps). The behaviour that the flow depends on is listed below.

| Observation | Consequence for the flow |
|---|---|
| A hold violation ends the run with exit code 1 unless `--timing-allow-fail` is given | the flow never passes that option |
| With `--timing-allow-fail` the same lines appear as warnings and the exit code is 0 | scripts/pnr_check.py counts both forms |
| Nothing is printed when there are no hold violations | a clean log is read as zero violations |
| The `--report` JSON has no hold section | hold is read from the log only |
| Only clocks related through one common combinational driver are checked against each other | crossings are left to scripts/cdc_report.py |

A separate hold calculator was therefore not written. scripts/pnr_check.py reads the post-route part of the log, fails on any hold violation, on a failing or missing clock result, on any ERROR line, on a run that did not finish normally and on any line it cannot parse. It was seen to fail on the hold run above (`pnr_check: FAIL 1 hold violations`).

## 3 Clock Crossings and Exceptions

Paths between clocks are reported but never timed. A 90 MHz to 125 MHz crossing from two input pins appeared only as `Max delay posedge clk_a -> posedge clk_b: 0.97 ns` and a cross-domain path report, with no PASS or FAIL. Two outputs of one EHXPLLL (CLKOP and CLKOS) were treated in the same way, so the core, tx and edge clocks of PLL UL are not timed against each other either.

No exception syntax has an effect. The results of one pack-only run per statement are listed below.

| Statement | nextpnr response |
|---|---|
| `BLOCK PATH FROM CLKNET ... TO CLKNET ...` | warning "ignoring unsupported LPF command" |
| `MULTICYCLE`, `BLOCK ASYNCPATHS`, `BLOCK RESETPATHS`, `MAXDELAY`, `INPUT_SETUP`, `CLOCK_TO_OUT` | silently ignored |
| An unknown keyword (`BOGUS THING;`) | silently ignored |
| `LOCATE COMP` on a name that is not in the design | silently ignored |
| `FREQUENCY PORT` on a name that is not in the design | warning only |
| `IO_TYPE=LVDSX` | not reported at pack |
| `set_false_path` through `--sdc` | warning "does not do anything(yet)" |

Because the LPF parser drops so much without an error, scripts/constraints_check.py parses the LPF itself and fails on any statement it does not know.

The detailed report (`--report` with `--detailed-timing-report`) lists every net with the clock event of its driver and, for each endpoint, the capture clock event and a [min, max] delay. The delay is the arrival time at the endpoint from the launch edge, including clock-to-out and logic but not the clock insertion delay. scripts/cdc_report.py takes every endpoint whose launch and capture clocks differ, prints it with its arrival time and fails when no line of flow/cdc_allowed.txt covers it or when the arrival exceeds that line's bound. On the 90 to 125 MHz design it failed with an empty list (8 endpoints not listed), passed with a bound of 1.5 ns and failed with a bound of 0.5 ns.

## 4 Shell Locking

The shell is synthesized once with `--top tsf_shell`, and its library blackboxes are removed from the netlist. Each image is elaborated with `--blackboxed-module tsf_shell`, synthesized, and then the shell netlist is read in and flattened without further optimization. Shell cells keep their names under the instance prefix (`shell.`). The pre-place hook flow/shell_lock.py sets the `BEL` attribute of every shell cell from flow/shell_placement.txt and fences every other logic cell into `CORE_REGION` with `ctx.createRectangularRegion` and `ctx.constrainCellToRegion`. flow/shell_placement.txt is written by scripts/shell_placement.py from a routed image.

Three hazards were found on the way. They are listed below with the action taken.

| Finding | Action |
|---|---|
| The packer adds carry feed cells (`$nextpnr_CCU2C_n`) to shell carry chains, numbered across the whole design, so their names differ between images | such cells are keyed by carry distance from the nearest shell cell (`<shell cell>~up1`) |
| Fencing those feed cells into the core region made the heap placer fail ("Unable to find legal placement") and made the static placer spin in "Strict legalising" for 30 minutes until it was stopped | the hook classifies feed cells before fencing, and every nextpnr call runs under `timeout` |
| With `--lpf-allow-unconstrained`, any BEL-locked logic cell made the static placer abort in global routing (`Assertion failure: index < length`, relptr.h:56) | not seen with every port constrained, which the flow requires anyway |

The prototype had one shell (89 cells with feed cells) and two different cores. The results of shell_compare on the routed outputs are listed below.

| Runs compared | Result |
|---|---|
| Same core, seeds 7 and 11, both locked (heap placer) | PASS, 89 cells |
| Core A against core B, image ID tied to a different constant in each | FAIL, one LUT `INITVAL` differs |
| Same as above with the ID from a `keep` register in the core | FAIL, Yosys still replaced the register by its constant |
| Core A against core B with one shell slice moved in the placement file | FAIL, 2 BEL differences |
| Flow prototype (Makefile, static placer), stereo and axial, seed 3, locked | PASS, 89 cells |

nextpnr folds a constant on a LUT input into the LUT's `INITVAL`, so a constant image ID that enters the shell changes shell cells. The image type must reach the shell in a form that is not a constant at the boundary.

## 5 Planted Bugs

scripts/mutation.py was run on a prototype tree with stand-in testbench targets. Five rows were drawn. Before the bank check was added to scripts/constraints_check.py, three were caught and two missed. The results are listed below.

| Row | Line | Operator | Result |
|---|---|---|---|
| 1 | read_slang line of flow/synth.tcl | remove line | caught by pack |
| 2 | package width constant | off by one | caught by the constraints check (port count) |
| 3 | default of `EXTRA_GROUPS` | off by one | missed, equivalent because the flow always sets the parameter |
| 4 | one `IOBUF` line | remove line | caught by the constraints check |
| 5 | `IO_TYPE=LVCMOS25` | change I/O type | missed, then caught after the one-VCCIO-per-bank check was added |

A row whose line was renamed (`WIDTH` to `DATA_WIDTH`, ratio 0.91) or moved with changed spacing (ratio 0.99) was found again.

## 6 Not Run

The full design did not elaborate. rtl/pkg/tsf_pkg.sv uses `SLOTS_PER_COPY` before its declaration, and `weight_initval.svh` and `calibration_initval.svh` are not present. So `make lint`, `make synth`, `make pack`, `make constraints`, `make full`, `make ooc` and `make bit` were not run on it and fail at present. The hold and crossing behaviour of the real clock network (PLL, ECLKSYNCB, CLKDIVF) was not examined. The committed LPF constrains the core, tx and edge clocks at 90, 120 and 240 MHz, while flow/clocks.txt carries the specification's 2% relock margin (91.8, 122.4 and 244.8 MHz). The constraints check reports this as three faults.

## 7 Derived Clock Constraints

Every place-and-route run prints four warnings of this form:

```
Warning:     Overriding derived constraint of 91.8 MHz on net core_clk with user-specified constraint of 90.0 MHz.
```

The PLL outputs carry both an LPF constraint (91.8 MHz on
`clocks.core_clk`, with the 2% relock margin) and the frequency that nextpnr
derives from the PLL settings and the 24.0 MHz input (90.0 MHz). The routed
reports of the runs of runs/full-size.md, Section 9 time the clock at the
LPF figure (`'$glbnet$core_clk': ... (PASS at 91.80 MHz)`), and tx at
122.41 MHz. The warning therefore names the LPF figure first and the
derived one second, and the LPF figure is the one in force. The edge clock
and the SRAM reference have no register endpoints in the reports, so their
figures could not be read there. The nextpnr source was not read.
