# Shell netlist digests against release 1.0

Command: `make shell` (yosys 0.69+post, `flow/synth_unit.tcl` and
`scripts/shell_pairs.py` for tsf_shell, tsf_io and tsf_clocks), then
`sha256sum` of build/shell/<module>.json. The reference file
flow/shell_netlist.sha256 was written by `make shell-digests`, which exports
commit 48fa740 with `git archive` and runs `make shell` in the export.

## Determinism

The shell was synthesized four times: twice in one checkout of the later tree
(commit 102f885, two shell folders), once in a git worktree of 48fa740 at
another path, and once by `make shell-digests` from the export of 48fa740.
All four gave the same bytes for every module, for the mapped netlists before
shell_pairs.py as well.

| Module | SHA-256 (all four runs) |
|---|---|
| tsf_shell.json  | bd804bd59e44c0561a6d6387b9d4ab832c8efc39c1f09cbed0da421d9cf72d15 |
| tsf_io.json     | 5100fa3ee6ac5980bd37a6c9bd59ab220e03cac10468698ea5eae283e03595ea |
| tsf_clocks.json | 7c79750bcf666d35c8258b9f4937adf2139eceee0d57d24e6652477f49e58703 |

The netlists carry no run-dependent text. RTL source attributes are relative
to the checkout (`rtl/top/tsf_clocks.sv:138.5`), techmap attributes name the
yosys installation (`/usr/local/bin/../share/yosys/lattice/cells_map_trellis.v`),
and the creator line names the yosys build. No checkout path, time or
temporary name appears. The raw bytes are therefore hashed, without a
normalized form. Two consequences follow: a change that moves source lines
of a shell file fails the check even where the logic stays the same, and so
does another yosys build, whose name the check prints beside the reference's.
The yosys case was tried only on small made-up netlists in the flow test. Two
source changes were synthesized in a copy of the tree:

| Change in the copy | tsf_shell.json | tsf_io.json | tsf_clocks.json |
|---|---|---|---|
| comment line inserted at line 5 of rtl/shell/tsf_bit_sync.sv | differs (80e956e2a9705381) | same | same |
| comment line and an unused localparam inserted at line 7 of rtl/pkg/tsf_pkg.sv | same | same | same |

So core work may add to the shared package without moving the shell digest,
as long as the shell does not read what changed.

## Run time

| Step | Wall time |
|---|---|
| `make shell` with the tables already built | 18.1 s |
| `make shell` including the model library and tables | 25.2 s |
| `make shell-hash` with the shell up to date | 0.5 s |
| `make shell-digests` | 38.2 s |
| tests/flow/test_shell_digest.py (10 small cases and one synthesis of a planted copy) | 23.7 s |
| `make flow-tests` (all five flow tests) | 26.6 s |

## Planted change

The flow test copies the tree without build/ and .git, takes the tables of the
checkout, changes one line of rtl/shell/tsf_shell.sv
(`JUMP_HOLD = 2 * LINK_CYCLES_PER_TICK` to `3 *`) and runs `make shell-hash`
in the copy, which must fail on tsf_shell.json alone:

```
shell_digest: tsf_shell.json       6bc934e48d54e9dd  DIFFERS from bd804bd59e44c056
shell_digest: tsf_io.json          5100fa3ee6ac5980  same
shell_digest: tsf_clocks.json      7c79750bcf666d35  same
shell_digest: FAIL tsf_shell.json: netlist differs from release 1.0
```

Not run: `make full` itself (it reaches the check through its `shell-hash`
prerequisite, but no place and route was started) and `make test` as a whole.
