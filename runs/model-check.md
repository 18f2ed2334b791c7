# Control Protocol Model Check

## 1 Setup

Two Murphi models of the control port were checked with rumur before any RTL
of the control engine existed. `control_messages.m` holds two hosts, a lossy,
duplicating and reordering network and the board as one atomic step per
datagram. `control_pipeline.m` holds the three-stage request pipeline cycle by
cycle, with the session table, the reply cache in an EBR and the register, and
compares every reply with an atomic board. The rules that came out of the runs
are in the interface document, Sections 3 and 9.

| Item      | Value                                                    |
|-----------|----------------------------------------------------------|
| Tool      | Rumur version v2025.02.02-1 (Debian package `rumur`)     |
| Compiler  | gcc 12.4.0, `-std=c11 -O2 -mcx16 -lpthread`              |
| Options   | `--threads 2 --deadlock-detection stuttering`, one thread for counterexamples |
| Limit     | 300 s per verifier run (`timeout`), a time-out fails     |
| Command   | `make -C formal/murphi` (8 min 25 s wall, two cores, Section 6) |

The command runs the three nominal runs and then every counterexample. A
nominal run passes only on exit 0 with "No error found" and a state count. A
counterexample run passes only when the verifier stops on its documented error
text. Unused fields of messages, stages and cache entries are undefined, so
empty slots and idle stages have one encoding.

## 2 Results

The nominal results are listed below.

| Run        | Model             | States     | Rules fired | State size | Time  | Result         |
|------------|-------------------|-----------:|------------:|-----------:|------:|----------------|
| m1_nominal | control_messages  | 12,326,110 | 71,054,254  | 90 bits    | 171 s | no error found |
| m1_skips   | control_messages  | 15,647,515 | 84,820,920  | 92 bits    | 221 s | no error found |
| m2_nominal | control_pipeline  |    108,943 |    693,153  | 164 bits   | 2 s   | no error found |

The counterexample runs are listed below. Each flips one design switch of its
model and must fail with the error shown. The test case is the one the
interface document, Section 10, asks of the shell testbench.

| Run                     | Switch                  | States  | Error                                   | Test case                   |
|-------------------------|-------------------------|--------:|-----------------------------------------|-----------------------------|
| m1_sequence_wrap        | MAX_AGE=3               | 127,952 | reply to another operation              | ctl_sequence_wrap           |
| m1_key_without_host     | KEY_HAS_HOST=false      |      44 | OK for a request never executed         | ctl_two_hosts_same_sequence |
| m1_reset_without_quiet  | QUIET_AFTER_RESET=false |   9,525 | current request dropped as stale        | ctl_replay_across_reset     |
| m1_sequence_per_session | HOST_WIDE_SEQ=false     |   1,977 | OK for a request never executed         | ctl_open_same_sequence      |
| m1_owner_cannot_reopen  | OWNER_REOPENS=false     | 138,941 | OK for a request never executed         | ctl_orphan_session_reopen   |
| m1_window_of_one        | skip run, SEQ_WINDOW=1  |     204 | current request dropped as stale        | ctl_sequence_skip           |
| m1_window_too_wide      | skip run, SEQ_WINDOW=4  |   2,716 | stale request executed                  | ctl_sequence_wrap           |
| m2_no_execute_stall     | STALL_EXECUTE=false     |   4,456 | reply session differs from atomic board | ctl_duplicate_back_to_back  |
| m2_no_end_stall         | STALL_END=false         |   4,391 | reply session differs from atomic board | ctl_duplicate_back_to_back  |
| m2_no_match_bypass      | BYPASS_MATCH=false      |   4,030 | reply status differs from atomic board  | ctl_duplicate_back_to_back  |
| m2_owned_registered     | OWNED_LIVE=false        |   9,471 | request dropped that the atomic board answers | ctl_lease_at_arrival  |
| m2_no_write_bypass      | BYPASS_WRITE=false      |   9,801 | reply session differs from atomic board | ctl_duplicate_after_end     |
| m2_valid_in_ebr         | VALID_IN_FLOPS=false    |  23,446 | idle pipeline matches atomic board      | ctl_reset_then_retry        |
| m2_lease_anytime        | LEASE_WHEN_IDLE=false   |  10,085 | idle pipeline matches atomic board      | ctl_lease_during_request    |

Two more switches were run by hand and found no error. `KEY_HAS_SESSION=false`
explored the same 12,326,110 states as the nominal model, because within the
datagram lifetime the host, operation and sequence number already single out
the cached request. `LEASE_EXPIRY=false` explored 4,162,126 states. The lease
stays in the design for a host that stops without CLOSE, a liveness case that
the model does not check.

## 3 Decisions from the Runs

The first runs of the message model failed on the first three designs below,
and the design changed. The quiet time was in the design before the first
run; the table shows what its removal gives.

| First design                                   | Failure                                                                 | Design now                                           |
|------------------------------------------------|-------------------------------------------------------------------------|------------------------------------------------------|
| OPEN while owned gets BUSY, also for the owner | delayed OPEN opens an unused session, its host is locked out and wraps onto the cached OPEN | the owner's address may open again                   |
| datagram age counted in host requests          | stale OPEN copies re-executed through lease expiries wrapped the session counter with no request issued | age counted in datagrams the board takes             |
| session numbers modulo 2                       | a retried OPEN re-executed with a reused session number, a stale WRITE executed in it | session numbers must outnumber the lifetime, 32 bits |
| reset clears the counter, port open at once    | pre-reset OPEN and WRITE execute again in a session of equal number    | quiet time of 2^27 host cycles after reset           |

The pipeline model passed once the execute stall, both bypasses, the valid bit
in a flop and the idle-only lease were in place. Each was then removed alone,
and each removal failed.

The host clock did not close with the replay decision made at issue, so the
pipeline model was changed before the RTL. The decision now uses compares
registered in the cycle before issue. The end-stage bypass at issue became an
end stall (no issue while the end stage holds a request) and a match bypass
(compares against an executed end-stage entry replace the table compares in
the next cycle). The lease rule was folded into the clock, so that an expiry
can fall on the edge at which a request enters parse, which the RTL allows.
With the owned bit taken from the registered compares, that edge gave the
`m2_owned_registered` counterexample, so the owned bit is read from its flop
at issue. The revised model passed (108,943 states against 118,945 before),
and each new mechanism removed alone failed (Section 2). The old
`m2_no_end_bypass` run has no switch left in the model and was dropped.

## 4 Cuts and Misses

The message model with three network slots and session numbers modulo 4 did not
finish: 41.9 M states in 15 min with two threads and 4 M states still queued.
With two slots and modulo 4 it took 9 min 56 s on one thread (22,020,718
states). The committed model uses two slots and session numbers modulo 3. A
liveness property (every host can reach a session) was added and dropped,
because rumur's liveness pass proved about 45,000 constraints per second with
19.7 M left after the 170 s search. Liveness is therefore unchecked, and the
lease and re-open rules are argued in the interface document only.

Neither model covers READ, QUERY, block transfers, the readout port, the MAC,
the core configuration bus or the table, mask and SRAM collisions. Malformed
requests are covered by the skip run of Section 6 only, without lease expiry.
The nominal message model uses 171 s and the skip run 204 to 235 s of the
300 s limit on this machine, so a slower machine can time out, which `make`
reports as a failure.

## 5 Check of the Runner

`run_model.sh` was run on bad input once. Each case failed with exit 1.

| Input                                             | Output                                                    |
|---------------------------------------------------|-----------------------------------------------------------|
| pipeline without execute stall, expected pass     | `FAIL bad_pass: Assertion failed: ... reply session differs from atomic board` |
| message model with `TIMEOUT=5`                    | `FAIL bad_timeout: no result within 5 s`                  |
| nominal pipeline, expected "request executed twice" | `FAIL bad_expect: expected "request executed twice", exit 0` |
| unknown switch `NO_SUCH=1`                        | `FAIL bad_switch: no constant NO_SUCH`                    |
| `PATH` without rumur                              | `FAIL bad_tool: rumur`                                    |

## 6 Sequence Window

The board used to execute an owner's request only at the last executed
sequence number + 1. A request answered BAD_REQUEST, BUSY or NOT_OWNER leaves
that number alone, so a host that moves to its next number after every reply,
as the interface asks, had its next request dropped as stale (the board tests
of runs/tb-top.md, Section 5). The rule is now a window: a number 1 to
2^31 - 1 past the last executed one, modulo 2^32, executes, and the rest of
the number space is stale (interface document, Section 3.2).

The message model got the same window, `SEQ_WINDOW = (SEQ_MOD - 1) / 2`, which
is 1 in the nominal space of 4 and leaves that run at 12,326,110 states (the
state grew from 88 to 90 bits by the skip count of each host). It also got a check that the board never drops a host's outstanding
request as stale, and a rule by which a host sends a malformed request. That
request is taken by the board and answered in one step, which ages every other
datagram once. The skip run (`HOST_SKIPS=1,SEQ_MOD=5,LEASE_EXPIRY=false`)
lets each host send one malformed request between two executed ones.

The first attempts, listed below, decided the configuration.

| Attempt                                                   | Result                                                         |
|-----------------------------------------------------------|----------------------------------------------------------------|
| malformed request as its own datagram, modulo 5, lease on  | 47.4 M states in 600 s with 2 threads, not finished            |
| skip as a host step without a datagram, modulo 5           | "OK for a request never executed": the skipped numbers wrap the count while the board ages nothing, which no real host can do |
| one-step malformed request, modulo 5, lease on             | 41.3 M states in 600 s, not finished                           |
| one-step malformed request, modulo 4, window 2             | "OK for a request never executed": the skip wraps a 2-bit count onto a cached OPEN within the lifetime |
| one-step malformed request, modulo 5, window 2, lease off  | 15,647,515 states, no error (the committed skip run)           |
| the same with window 3 of 5                               | no error within 300 s on one thread, not finished             |

With the new check, `m1_reset_without_quiet` now stops earlier: the OPEN sent
before the reset opens a session of equal number, whose last executed number
lies behind the host's, and the host's next WRITE is dropped as stale. Its
expected text changed accordingly. The other counterexamples give the errors
and state counts of Section 2 as before. `run_model.sh` now takes several
switches separated by commas, and an unknown one among them fails the run
(`SEQ_MOD=5,NO_SUCH=1` gave `FAIL bad_pair: no constant NO_SUCH`).

