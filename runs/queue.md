# Event FIFO Queue Run

## 1 Setup

The run checks the event FIFO of the specification, Section 12.3, against the
loss figures given there. The FIFO holds 14,336 words of 36 bits and is drained
by the readout link at 1 Gb/s. Accepts arrive at 10 kHz, each raw event is
32 rows, and the copy into the FIFO moves seven words per 90 MHz cycle. The
figures below come from `make -C tests/queue full` on commit 102f885 with the
framing checks and the 39-word check point of Section 3 (two processes,
4 min 6 s, and 4 min 22 s with the same figures in a second run). CI runs
`make -C tests/queue test`, which does the analytic part, the framing checks
and the measurable check points, then the planted faults of Section 7, in
about 10 s.

The datagram format is that of the interface document, Section 5, and the byte
rule is that of the readout transmitter (`tsf_host_tx`). The rest of the model
is assumed, as listed below.

| Item                        | Value                                                      |
|-----------------------------|------------------------------------------------------------|
| Word packing                | two words in 9 bytes (interface document, Section 5)       |
| Event header                | the two header words of the specification, Section 12.2    |
| Datagram payload            | at most 324 words (1,458 bytes) after the 8-byte readout header |
| Overhead per datagram       | 74 bytes (8 + 14 + 20 + 8 + 8 + 4 + 12)                    |
| Word leaves the FIFO        | when its last byte is on the wire (assumed)                |
| Admission                   | at copy start, when the whole event fits (assumed)         |
| Header-only event           | 2 words, one padded 84-byte frame                          |

A raw stereo event of 1,186 words is 5,633 bytes on the wire and 45.064 us of
link time, which the CI check compares with the 5,633 bytes and 45.1 us of the
specification.

## 2 Method

An accepted event is refused when the link backlog it sees exceeds a limit,
which is found from the word count of the backlog at a datagram boundary. The
queue is M/D/1 with a deterministic service of one event on the wire. The tail
P(W > limit) of the unlimited queue was computed twice, once from the Erlang
waiting-time series in 60-digit decimal arithmetic and once, exactly in
rationals, as a geometric sum of uniform residual service times. The two agree
to better than 1e-9 relative. The loss of the finite FIFO then follows from
the rejection relation for a workload limit, loss = (1 - rho) P / (1 - rho P).
This relation was taken as an assumption and checked by direct simulation
(below), where it holds within the statistical error.

The direct simulation (`queue_sim`) follows every accept through the copy
engine (queue of eight, deadline A - D + 91, 170 cycles per copy) and the
FIFO word by word, with each datagram's overhead on the link. Errors are batch
means over 50 or 100 batches, because losses come in bursts. Accepts are
Poisson unless marked as tick accepts, which are one Bernoulli trial per 6 MHz
tick as the accept stream carries them.

## 3 Results

The framing of every row size is checked three ways: the analytic byte count,
the byte rule of the readout transmitter (UDP length 16 + 9n/2 for n words,
frame padded to 60 bytes) and the event the simulator builds. The three agree
for every row size, and the largest frame is 1,512 bytes, inside the Ethernet
limit of 1,518. The later-change event of 39-word rows is 1,250 words in four
datagrams of 324, 324, 324 and 278 words.

The analytic figures for the three builds and the 41-word row are listed
below. Rows of 39 words are what the later-change row contents give
(1,216 counter bits, 144 best flags and 32 status bits make 1,392 bits), and
the DAQ parameters of the later-change build give the same 39 words.

| Rows | Event words | Datagrams | Wire bytes | Link time (us) | Load   | Limit (events) | M/D/1 tail | Loss, finite FIFO |
|------|-------------|-----------|------------|----------------|--------|----------------|------------|-------------------|
| 37   | 1,186       | 4         | 5,633      | 45.064         | 0.4506 | 11.086         | 8.414e-08  | 4.622e-08         |
| 33   | 1,058       | 4         | 5,057      | 40.456         | 0.4046 | 12.550         | 1.116e-09  | 6.643e-10         |
| 41   | 1,314       | 5         | 6,283      | 50.264         | 0.5026 | 9.906          | 2.842e-06  | 1.413e-06         |
| 39   | 1,250       | 4         | 5,921      | 47.368         | 0.4737 | 10.461         | 4.944e-07  | 2.602e-07         |

The direct simulations are compared with the analytic loss in the next table.
The first six rows are the measurable check points that CI also runs. The
other rows are full-length runs at the real sizes, all with the FIFO of
14,336 words at 10 kHz.

| Run                                         | Accepts       | Lost   | Simulated loss       | Analytic loss |
|---------------------------------------------|---------------|--------|----------------------|---------------|
| FIFO 6,144 words, 10 kHz                    | 2,000,000     | 1,720  | 8.60e-04 +- 2.8e-05  | 8.74e-04      |
| FIFO 8,192 words, 10 kHz                    | 20,000,000    | 1,512  | 7.56e-05 +- 2.0e-06  | 7.55e-05      |
| FIFO 14,336 words, 17 kHz                   | 20,000,000    | 13,867 | 6.93e-04 +- 1.2e-05  | 6.84e-04      |
| FIFO 6,144 words, 10 kHz, tick accepts      | 2,000,000     | 1,712  | 8.56e-04 +- 2.4e-05  | 8.74e-04      |
| FIFO 8,192 words, 10 kHz, 39-word rows      | 20,000,000    | 3,876  | 1.938e-04 +- 3.8e-06 | 1.920e-04     |
| Copy deadline, 50 kHz, D = 63               | 10,000,000    | 365    | 3.65e-05 +- 1.8e-06  | 3.48e-05      |
| Stereo, 37-word rows                        | 2,000,000,000 | 108    | 5.4e-08 +- 6.3e-09   | 4.62e-08      |
| Later change, 41-word rows                  | 1,000,000,000 | 1,410  | 1.41e-06 +- 5.4e-08  | 1.413e-06     |
| Later change, 39-word rows                  | 1,000,000,000 | 226    | 2.26e-07 +- 2.1e-08  | 2.60e-07      |
| Axial, 33-word rows                         | 1,000,000,000 | 3      | 3.0e-09 +- 2.2e-09   | 6.6e-10       |
| Stereo, 37-word rows, tick accepts          | 1,000,000,000 | 21     | 2.1e-08 +- 6.6e-09   | 4.62e-08      |
| Stereo, D = 63                              | 1,000,000,000 | 52     | 5.2e-08 +- 8.6e-09   | 4.62e-08      |
| Copy deadline, 10 kHz, D = 63               | 1,000,000,000 | 209    | 2.09e-07 +- 1.4e-08  | 1.88e-07      |

The lines of the later-change rows are:

```
PASS later-change datagrams: [324, 324, 324, 278] words, 324, 324, 324 and 278 expected
PASS wire bytes against the transmitter rule, 39-word rows: 5921 bytes, transmitter rule 5921, largest frame 1512 bytes
PASS simulator event framing, 39-word rows: words, datagrams, wire bytes (1250, 4, 5921), analytic (1250, 4, 5921)
PASS specified loss, 39-word rows: finite-FIFO loss 2.602e-07 against 2.6e-07 specified (factor 1.5 allowed)
PASS simulation against analytic, FIFO 8,192 words, 10 kHz, 39-word rows: simulated 1.938e-04 +- 3.8e-06 (3876 of 20000000), analytic 1.920e-04
PASS direct simulation, later change, 39-word rows: simulated 2.260e-07 +- 2.1e-08 (226 of 1000000000), analytic 2.602e-07
```

The three axial losses are within the Poisson spread of the analytic mean of
0.66 (probability 0.029 of three or more), so the axial figure rests on the
analytic method alone.

## 4 Comparison with the Specification

The figures of Section 12.3 set against this run are listed below.

| Build          | Specified | M/D/1 tail (analytic) | Finite FIFO (analytic) | Finite FIFO (direct)   |
|----------------|-----------|-----------------------|------------------------|------------------------|
| Stereo, 37     | 4.6e-8    | 8.41e-8               | 4.62e-8                | 5.4e-8 +- 0.6e-8       |
| Axial, 33      | 6.6e-10   | 1.12e-9               | 6.64e-10               | 3 events in 1e9        |
| Later, 39      | 2.6e-7    | 4.94e-7               | 2.60e-7                | 2.26e-7 +- 0.21e-7     |
| Later, 41      |           | 2.84e-6               | 1.41e-6                | 1.41e-6 +- 0.05e-6     |

The specified figures are the finite-FIFO loss. The direct run of the later
change is 1.6 standard errors below the analytic figure, and the stereo run
1.2 above it. A 41-word event needs a fifth datagram and loses five times as
many events, so the figure of the later change holds only for the 39-word row
that the DAQ builds.

## 5 Copy Deadline

The copy engine is a second queue, with a service of 170 cycles (1.89 us) and
a wait limit of 91 - D ticks. With Poisson accepts at 10 kHz the analytic
refusal is 2.4e-21 at D = 0, 1.4e-12 at D = 40 and 1.9e-7 at D = 63, so at the
largest accept latency the deadline, not the FIFO, sets the stereo loss. The
direct run at D = 63 gives 2.09e-7 +- 0.14e-7 against 1.88e-7.

## 6 Earlier Framing

The first full run used 326 words per datagram and 66 bytes of overhead,
without the 8-byte readout header that the interface document later defined.
The header adds 32 bytes to a four-datagram event and raises every loss, as the
table below shows for the two stereo row sizes.

| Rows | Framing                         | Wire bytes | Loss, finite FIFO | Direct, 1e9 or 2e9 accepts |
|------|---------------------------------|------------|-------------------|----------------------------|
| 37   | 326 words, no readout header    | 5,601      | 4.18e-8           | 4.8e-8 +- 0.6e-8           |
| 37   | 324 words, 8-byte header        | 5,633      | 4.62e-8           | 5.4e-8 +- 0.6e-8           |
| 39   | 326 words, no readout header    | 5,889      | 2.37e-7           | 2.09e-7 +- 0.19e-7         |
| 39   | 324 words, 8-byte header        | 5,921      | 2.60e-7           | 2.26e-7 +- 0.21e-7         |

That run ended with two failed checks: the 41-word rows against the 5e-7 that
the specification then gave for the later change, and the deadline run with
tick accepts against the Poisson figure. The specification now gives the
later-change figure for 39-word rows, the D = 63 run uses Poisson accepts, and
every check of the present run passed (`33 passed, 0 failed`).

## 7 Planted Faults and Open Points

The planted faults were caught (`make -C tests/queue plant`, at half the
accepts of the check points, and part of the CI target). Removing the inter-frame gap from the overhead makes 11 checks
fail, among them the wire bytes against the transmitter rule and the simulator
framing of every row size. Feeding the simulator a FIFO one event larger than
the analytic one makes the five simulation check points fail, the 39-word
point included. A datagram of 326 words fails the later-change datagram sizes
and the frame limit of every row size (1,521 bytes).

The stereo run with tick accepts gave 2.1e-8 against 4.6e-8, about 3.8
standard errors low, while the Poisson run at D = 63 gave 5.2e-8. Tick accepts
are not Poisson, so the analytic figure is not exact for them, but the cause of
the low value was not established. The tick and Poisson check points at 6,144
words agree within their errors.

The simulation takes a word as free when its last byte is on the wire. The
readout transmitter takes a whole datagram from the event FIFO into its own
512-word buffer before it sends, so under backlog the FIFO frees words earlier
than in the model, which is on the safe side. The first datagram after an idle
link starts later than in the model, by the time that buffer takes to fill,
which was not modelled. Not covered: modes other than raw, the rows
written while a copy reads them, back-pressure from the MAC, and a full-length
readout run in the later-change build, which has not been made.
