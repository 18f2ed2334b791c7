# Full-Length Rate Runs

## 1 Runs

The runs show the stated rates of the DAQ readout, the SRAM record and the
accept-stream decoder in Verilator, at the board pins and against the C++
model. They were made on the stereo image from a working tree based on
ea8d401, with the sparse copy rework of the DAQ (runs/daq-unit.md, Section 7)
and the rate tests uncommitted, using

```
make rates IMAGE=stereo RATE_EVENTS=1000 JOBS=2
```

which runs `make -C tb -j2 -k rates`. The port bench binary runs `rate_readout`
and `rate_record` side by side (`--rates`), and the core bench binary runs
`r5_phase` with `--long --r5-ticks 1000000`. The runs are outside CI, and the
port tests of CI do not reach them.

| Test | Stimulus | Checks |
|---|---|---|
| rate_readout | raw mode, D = 40, one accept draw per tick with probability 1/600 for `RATE_EVENTS` x 600 ticks, three tracks every 20 ticks, background 0.002, 5% of hits dropped | every event read over RGMII by the host peer, every row word against the bench's view of the core, event numbers without gaps, `DAQ_EVENTS`, `DAQ_OVERRUNS`, `DAQ_LOST`, `DATAGRAMS_SENT` |
| rate_record | record of input and output from word 0 with `SRAM_LENGTH` 0; every wire hit in one tick of eight at a phase set by its index, four tracks every 12 ticks | `SRAM_STATUS` full, `SRAM_TICKS`, `SRAM_WORDS`, `SRAM_OVERFLOWS`, every record bit against the core's hits and the model's linker and momentum words |
| r5_phase | PLL UL shifted by one reference period over `R5_TICKS` ticks, traffic throughout | every linker and momentum frame against the model, latency of every occupied frame |

The accept stream carries at most one accept per tick, so the accepts are a
Bernoulli draw per tick, the discrete form of Poisson accepts at 10 kHz. Every
wire of rate_record changes state twice in every eight ticks. A hit in every
tick would have made the input of every tick equal and the alignment of the
record ambiguous.

## 2 Results

The results are listed below.

| Test | Simulated | Wall time | Result |
|---|---|---|---|
| rate_readout | 600,000 ticks (100 ms) | 41 min (243 ticks/s) | pass: 1,033 accepts (10.33 kHz), 1,033 events received complete and exact, none lost |
| rate_record | 40,329 ticks recorded | 214 s for the record (189 ticks/s) | pass: memory full, 524,277 words, no overflow, every record exact |
| r5_phase | 1,000,025 linker ticks after a settle of 7,800 (1,007,868 in all) | 72.6 min (231 ticks/s) | pass: no mismatch, no missing frame, no CRC error, latency 32 in all 272,932 occupied frames |

The report lines of the port bench are:

```
rate_readout: 1033 accepts in 600000 ticks (100.00 ms): 10330 Hz
rate_readout: received 1033 events (1033 complete and exact, 0 header-only, 0 wrong), 0 missing
rate_readout: DAQ_EVENTS 1033, DAQ_OVERRUNS 0, DAQ_LOST 0, DATAGRAMS_SENT 4132, datagrams received 4132
rate_readout: event loss 0 of 1033; 1225138 readout words, link load 0.466; 243 ticks per second
rate_record: 40329 ticks recorded in 214.1 s (189 ticks per second): SRAM_STATUS 10, SRAM_TICKS 40329, SRAM_WORDS 524277, SRAM_OVERFLOWS 0
rate_record: record at 13 words per tick: linker words of aligned tick S -22 (7925 non-zero), momentum words of S 0 (49 offsets)
```

The core bench reported:

```
r5_phase: linker frames start 79.2 to 204.2 ns after the reference mark
r5_phase: linker latency 32 ticks in 272932 frames
r5_phase  PASS  linker ticks 1000025 (non-zero 276038, halves differ 192991, flagged 473), momentum ticks 1000025,
          mismatches 0, missing 0, crc 0, probe 0, latency 32 in 272932 of 272932; PLL UL phase swept by one
          reference period (1007868 ticks in 4357.1 s)
```

The whole `make rates` took 79 min 56 s on the shared machine. The tick speed
was measured first with `R5_TICKS=5000` (12,868 ticks in 51.0 s, 252 ticks/s),
which put 10^6 ticks at about 70 minutes, so the full length was run.

The readout sustained 10.33 kHz with a link load of 0.466, which is the 0.45
of the specification (Section 12.3) scaled by the accept rate. No event was
lost, dropped as header-only or cut. The loss that the specification
predicts for the stereo image (4.6e-8 from the FIFO, 1.4e-12 from the copy
deadline at D = 40) cannot show in 1,033 events, so the run bounds the loss
only at about 3e-3 (three events, 95% confidence). The record filled the
memory at 13 words per tick with the core and SRAM clocks of the bench and no
dropped tick. The stereo momentum words are zero, so they match at every
offset.

R5 kept every frame equal to the model and the latency at 32 ticks while the
PLL outputs slid by one reference period against the reference over 10^6
ticks. The 473 flagged ticks are those that the test allows to be
unconfirmed after a realignment of the decoder. The test compares tick
numbers only through the frames and their latency. It does not read the
decoded accepts back, although the reference carries accepts at 10 kHz
throughout.

## 3 Checks of the Checks

The two port tests were run with `--inject`, which flips one bit of the first
readout datagram and one bit of record 20. Both failed (`rate_readout: event 0
row 0 word 0: c00000001, expected c00000000`, `rate_record: the 200 records
match the core's hits at 0 sampled-tick offsets`), and both pass without it.

## 4 Not Run

- The axial image and the later-change build.
- A check of the decoded accepts in r5_phase (event numbers or DAQ events).
- Playback of a full-occupancy file, and the overflow and underflow assertions
  of review case R1 beyond the `SRAM_OVERFLOWS` count.
- The sparse modes at 10 kHz at the board pins (the DAQ unit test
  `sparse_rate` covers 60 accepts).
- A readout long enough to measure a loss near 1e-7, which would take about
  10^10 ticks. The queue simulation of runs/queue.md stands for that figure.
- Any seed other than the ones in the tests.

## 5 Release RTL (commit d07e903)

`make rates IMAGE=stereo JOBS=2` ran again on the RTL of commit d07e903,
with the default of 200 accept draws of 600 ticks, beside the release
place-and-route runs. It took 113 min 42 s.

| Test | Simulated | Result |
|---|---|---|
| rate_readout | 120,000 ticks (20 ms) | pass: 217 accepts (10.85 kHz), 217 events received complete and exact, none lost, link load 0.489 |
| rate_record | 40,329 ticks recorded in 343.8 s | pass: memory full, 524,277 words, no overflow, every record exact |
| r5_phase | 1,000,025 linker ticks (1,007,868 in all) in 6,164 s | pass: no mismatch, no missing frame, no CRC error, latency 32 in all 272,932 occupied frames |

```
rate_readout: event loss 0 of 217; 257362 readout words, link load 0.489; 153 ticks per second
rate_record: 40329 ticks recorded in 343.8 s (117 ticks per second): SRAM_STATUS 10, SRAM_TICKS 40329, SRAM_WORDS 524277, SRAM_OVERFLOWS 0
r5_phase: linker latency 32 ticks in 272932 frames
```

The readout run is shorter than that of Section 2 (20 ms against 100 ms).

## 6 Later-Change Build, 144 Engines (commit 3b4a8f3)

`make rates IMAGE=stereo JOBS=1` ran on the tree of commit 3b4a8f3, the
first on which the stereo image is the 144-engine build by default (the RTL
of 102f885 with the core build register), beside unit and place-and-route
runs of other work. It took 62 min. Rows of the DAQ are 39 words, and
records are packed at 928 bits per tick (608 bits with input alone).

| Test | Simulated | Result |
|---|---|---|
| rate_readout | 120,000 ticks (20 ms) | pass: 217 accepts (10.85 kHz), 217 events received complete and exact, none lost, 868 datagrams, 271,250 readout words, link load 0.514 |
| rate_record | 40,677 ticks | pass: memory full, 524,282 words, no overflow, every record checked |
| rate_record_input | 62,086 ticks | pass: memory full, 524,282 words, no overflow |
| r5_phase | 1,000,025 linker ticks in 3,505 s | pass: no mismatch, latency 32 in all 273,720 occupied frames |

The input-only record holds 62,086 ticks, below the 65,000 of the
requirements, as the specification derives for 608-bit records in two
512K x 36 parts (known issue). The RTL of the SRAM unit, the link receivers
and the DAQ changed after this run (runs/sram-unit.md, Section 9;
runs/link-unit.md; runs/ooc-core.md), so these rates were not measured on
the final RTL, and the axial rate runs did not run on this tree.

## 7 Final RTL, Both Images (commit af65347)

`make rates IMAGE=stereo JOBS=1` and `make rates IMAGE=axial JOBS=1` ran
side by side on commit af65347, whose RTL is that of the full-size runs of
353031e, beside those eight place-and-route runs. Each took about 70 min.

| Test | Stereo, 144 engines | Axial |
|---|---|---|
| rate_readout, 217 accepts in 120,000 ticks (10.85 kHz) | pass: 217 of 217 events complete and exact, DAQ_LOST 0, 868 datagrams, 271,250 words, link load 0.514 | pass: 217 of 217, DAQ_LOST 0, 868 datagrams, 229,586 words, link load 0.439 |
| rate_record, input and output until full | pass: 40,677 ticks, 524,282 words, no overflow | pass: 40,329 ticks, 524,277 words, no overflow |
| rate_record_input, input until full | pass: 62,086 ticks, 524,282 words, no overflow | pass: 65,536 ticks, 524,288 words, no overflow |
| r5_phase, 1,000,025 linker ticks | pass: no mismatch, latency 32 in all 273,720 occupied frames | pass: no mismatch, latency 32 in all 272,663 occupied frames |

```
rate_readout: event loss 0 of 217; 271250 readout words, link load 0.514; 316 ticks per second
rate_record: 40677 ticks recorded in 201.6 s (202 ticks per second): SRAM_STATUS 10, SRAM_TICKS 40677, SRAM_WORDS 524282, SRAM_OVERFLOWS 0
rate_record_input: 62086 ticks recorded in 367.4 s (169 ticks per second): SRAM_STATUS 10, SRAM_TICKS 62086, SRAM_WORDS 524282, SRAM_OVERFLOWS 0
r5_phase: linker latency 32 ticks in 273720 frames
```

The input-only record of the 144-engine build stops at 62,086 ticks, below
the 65,000 of the requirements, as the specification derives.
