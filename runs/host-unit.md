# Host Port Unit Run

## 1 Design and tests

The host port `tsf_host` (rtl/host) holds the RGMII receive MAC with a 4 KB frame ring in the eth_rx domain, and in the host domain the parser, the three-stage control engine, the shell registers, the transmit MAC with ARP, control replies and event datagrams, the QSPI address read and a minimal MDIO master. A toggle-handshake bridge carries one configuration access at a time into the core domain. `make -C tests/unit/host test` builds the Verilator bench (quiet time 4,000 and lease 60,000 host cycles, `LINK_LOSS_FLAGS` mapped) and runs 24 cases. The last line reads `24 passed, 0 failed`.

The table lists the cases and what each checks.

| Case | Check |
|---|---|
| arp | reply fields and 64-byte length, no reply for another address |
| flash_fallback | bad record CRC gives fallback MAC and IPv4, flash_ok clear |
| query | ID 0x54530101 with image input 1, session 0, state |
| bad_fcs | frame with bad FCS dropped and counted, BAD_REQUEST for magic and count |
| open_write_read | shell and core spaces, WRITE_PORT, BAD_ADDRESS stop, IGNORED, CLOSE |
| ctl_duplicate_back_to_back | OPEN and 256-word WRITE each followed by a copy at 0 to 64 idle bytes, one execution, equal replies |
| ctl_duplicate_after_end | OPEN and WRITE copies stepped over 90 byte offsets |
| ctl_reset_then_retry | board and host reset in turn, OPEN in the first receive cycle after reset dropped, same OPEN after quiet executes as session 1, old WRITE not executed |
| first_access_after_quiet | QUERY stepped across the end of the quiet time, both outcomes seen |
| ctl_lease_during_request | WRITE and owner OPEN stepped in 6-cycle steps across expiry, table matches reply |
| ctl_lease_at_arrival | OPEN of a second host found by bisection at the expiry, then stepped one cycle at a time over 10 or more cycles around it, BUSY only with the board owned |
| ctl_sequence_wrap | 0xFFFFFFFE to 0, last - 1 and last - 2^31 dropped and counted |
| ctl_two_hosts_same_sequence | second OPEN BUSY, never the first host's reply |
| ctl_replay_across_reset | replay in quiet time dropped and counted, for board and host reset |
| ctl_replay_old_session | WRITE of a closed session gives NOT_OWNER |
| ctl_orphan_session_reopen | orphan OPEN, owner reopens at once, other host BUSY until lease |
| ctl_open_same_sequence | restarted sequence gets the stored OPEN reply |
| loss_and_reorder | lost reply retried without re-execution, older WRITE after newer dropped |
| core_reset | core write during core reset gives RESOURCE_BUSY, release stepped against a block write, no strobe in reset |
| host_reset_mid_traffic | host reset during a 256-word write, retry NOT_OWNER, reset_seen, no DAQ word taken in reset |
| readout | events of 5, 700 and 7 words in 5 datagrams, headers, event numbers, packing, DATAGRAMS_SENT |
| mdio | write frame bits on MDC |
| link_loss_flags | `LINK_LOSS_FLAGS` (space 0x3, word 0x02C) clear after reset, link 2 and lane 7 levels of one and two ticks set bits 2 and 23, the word never reaches the core bus while word 0x001 does, writing ones clears only those bits, a level still present sets its bit again, no bit is taken during a core reset and both accesses are refused RESOURCE_BUSY |
| bridge_timeout | a core answer 400,000 core cycles late is cut at 2^18 cycles with BAD_ADDRESS, a `CRC_START` write answered 300,000 cycles late completes OK |

`make -C tests/unit/host planted` plants four faults, each alone in a copy of the sources, and runs the case that must then fail. Removing the forwarding of the end-stage write into the match register makes `ctl_duplicate_back_to_back` fail (10 failed checks, the 256-word WRITE executes twice at every gap). Taking the owned bit from the match register in place of its flop makes `ctl_lease_at_arrival` fail (2 failed checks, host B's OPEN is refused BUSY at offset -245 with state 0x04, the board already free). The after-end case does not catch the first fault, because a copy arriving a full frame behind a short original never waits in parse while the original sits in the end stage. Clearing every `LINK_LOSS_FLAGS` bit on any write makes `link_loss_flags` fail (1 failed check), and giving `CRC_START` the short time-out makes `bridge_timeout` fail (2 failed checks).

## 2 Out-of-context results, first round

`make -C tests/unit/host ooc` runs yosys `synth_ecp5` and `nextpnr-ecp5 --out-of-context --freq 166.67` (every clock at 125 x 4/3 MHz), seed 1, and `SEED=2` for the last row. LUT4 counts the carry cells twice, as the nextpnr utilisation does. The table gives the runs.

| Run | LUT4 | FF | EBR | host MHz | eth_rx MHz | core MHz |
|---|---|---|---|---|---|---|
| first | 5,088 | 3,541 | 4 | 58.9 | 154.3 | 153.8 |
| decision registered | — | — | 4 | 74.8 | 151.3 | 140.7 |
| ring position and datagram size registered | 5,721 | 3,616 | 4 | 93.8 | 183.9 | 157.0 |
| memory outputs registered, sums serial, bridge time-out registered | 5,103 | 3,511 | 4 | 95.9 | 175.4 | 244.4 |
| offset compares of the transmit bytes one stage ahead | 5,300 | 3,524 | 4 | 103.7 | 191.4 | 265.8 |
| replay decision from compares registered one cycle ahead | 4,751 | 3,568 | 4 | 120.7 | 207.8 | 219.2 |
| drop count, destination IP, control port and quiet time registered | 4,897 | 3,572 | 4 | 108.4 | 183.9 | 238.9 |
| shell register reads in a second execute cycle | 4,782 | 3,606 | 4 | 119.1 | 192.8 | 218.4 |
| transmit pair window and last index registered | 4,768 | 3,629 | 4 | 119.2 | 207.2 | 275.4 |
| event header taken from the fabric copy of the EBR word | 4,762 | 3,630 | 4 | 119.5 | 204.8 | 253.0 |
| transmit header bytes selected one cycle ahead, on offset counters | 4,709 | 3,680 | 4 | 117.2 | 201.1 | 250.1 |
| parse offset kept as a counter | 5,897 | 3,691 | 4 | 126.1 | 208.1 | 292.4 |
| shell register writes decoded from six registered address bits | 5,585 | 3,697 | 4 | 125.6 | 186.7 | 296.0 |
| frame flag in place of `received_q >= 2` | 5,125 | 3,698 | 4 | 123.6 | 193.3 | 286.5 |
| readout start registered (`datagram_ready`) | 5,599 | 3,699 | 4 | 142.5 | 205.1 | 320.9 |
| bridge start registered | 5,134 | 3,700 | 4 | 134.6 | 208.8 | 244.5 |
| request length and counter clears registered | 5,527 | 3,734 | 4 | 132.4 | 196.4 | 275.0 |
| same, seed 2 | 5,527 | 3,734 | 4 | 140.0 | 188.2 | 238.2 |

The first change registers the read data of all three host-side memories in fabric flops. The ring byte (`ring_byte_q`), the event word and the reply payload word each gain one cycle, and the byte valid flags of the parse and execute stages follow them by two cycles. The event and payload memories carry `no_rw_check`, because without it yosys adds collision bypass logic (47 flops and 56 LUT4 per memory in a test design) between the EBR and its first flop. Neither memory reads a word in the cycle in which it is written, so the bypass was never needed. The IPv4 and UDP checks now accumulate 17-bit one's complement sums with the carry held in bit 16. The UDP sum also collects the pseudo-header from the IP header bytes and adds the length field rotated left by one, which counts it twice. A sum is good when it reads 0x0FFFF or 0x1FFFE. The transmit IP checksum is summed one term per preamble byte. The bridge registers its time-out one cycle ahead, which removed the core path from the 18-bit timer through `config_done` to the reset of the answer word.

The path left after that change ran from the transmit byte counter through the 11-bit offset compares into the header multiplexer (10.4 ns). Every compare is now made one cycle ahead from `index_q` and registered, and the header bytes are chosen by cases on a registered 6-bit offset, so the byte stage only selects. The transmit path is no longer the worst.

The worst host path was then the replay rule at issue (9.65 ns). It runs from `end_valid_q` through the end-stage bypass of the session table and reply cache, the 115-bit duplicate compare and the owner compare into `issue_class` and the execute registers:

    Info:   clk-to-q  0.40  0.40 Source control.end_valid_q_TRELLIS_FF_Q.Q
    Info:      setup  0.00  9.65 Source control.execute_holds_frame_q_TRELLIS_FF_Q.DI
    ERROR: Max frequency for clock   'host_clock': 103.67 MHz (FAIL at 166.67 MHz)

The replay decision is now registered one cycle ahead (interface document, Section 9.2, where the pipeline model was changed and run first). In every cycle the control engine registers the compares of the waiting request against the session table and reply cache flops, and beside them against the end-stage entry (`table_*_q`, `end_*_q`). In the next cycle `forward_q` and `forward_open_q` pick the end-stage compares when that entry executed, `owned_q` and `cache_valid_q` are read from their flops, and the class is a few LUT levels from flops. The parse stage no longer issues while the end stage holds a request, which costs one cycle only for a request that waits behind another. The sequence check compares `last_sequence_q` with a registered `sequence_q - 1`. The wide bypass multiplexer is gone, and the host logic fell from 5,300 to 4,751 LUT4.

The paths that followed were removed one at a time. The `RX_DROPPED` increment now comes from a registered drop flag, the destination IP and control port compares are registered beside `addressed_q`, and `quiet_q` holds `quiet_count_q < QUIET_CYCLES` one compare ahead. A shell register access takes a second execute cycle (`EXECUTE_LOCAL`) in which its read data, mapped flag and six low address bits are registered, because the read multiplexer ran straight into the payload EBR data input and the write decode into the register enables. In the transmitter, the readout pair window and the last frame index are registered, the event header words are taken from the fabric copy `event_word_q` (the EBR clock-to-output alone is 4.26 ns), the header byte selects run one cycle ahead on their own offset counters with registered bytes, and `datagram_ready` is registered (cleared in the `datagram_done` cycle, because the FIFO read pointer moves after it). In the parser, `offset_q` and `in_frame_q` are kept as counters beside `received_q`, so the field capture enables no longer start at a subtractor. The bridge start is registered one cycle into `EXECUTE_BRIDGE`. The request length check compares two registered terms (`payload_bytes_q`, `expected_bytes_q`), and a write of zero clears its counter one cycle after the write.

Several runs went down rather than up (108.4 and 117.2 MHz), with critical paths that had not changed in kind. Placement noise on one seed is a few MHz here, so a single row says little. Keeping the parse offset as a counter added about 1,100 LUT4 in yosys at first (4,709 to 5,897), and the cause was not found. With the frame flag the same design was 5,125 LUT4, and the variant with the offset as a subtractor and the frame flag gave 4,830 LUT4 but 121.0 and then 113.8 MHz (the request length checks became the worst path), so the counter was kept.

The worst host paths of the last runs (7.55 ns on seed 1, 7.14 ns on seed 2) run from the execute word address through the space decode into the clear of `fetch_issued_q`, and from `received_q` through the read limit compare and the ring grant into `issued_q`:

    Info:   clk-to-q  0.40  0.40 Source control.word_address_q_TRELLIS_FF_Q_11.Q
    Info:      setup  0.29  7.55 Source control.fetch_issued_q_TRELLIS_FF_Q_2.LSR
    ERROR: Max frequency for clock   'host_clock': 132.36 MHz (FAIL at 166.67 MHz)

    Info:   clk-to-q  0.40  0.40 Source control.received_q_TRELLIS_FF_Q_10.Q
    Info:      setup  0.29  7.14 Source control.issued_q_TRELLIS_FF_Q.LSR

The next fixes would decode the space of the next word address when it is loaded and register `read_limit` with a flag that holds the read open until it is valid. Neither was made.

`make -C tests/unit/host test` passes 22 of 22 on the final sources. It was run after every step except the drop count step, which was first run together with the shell register step. `make -C tests/unit/host planted` was run on the final sources and catches both planted faults.

## 3 Out-of-context results, second round

The second round started from the sources of the first round's last row, which reproduced exactly (5,527 LUT4, 132.36 and 140.00 MHz on seeds 1 and 2). Each row below was synthesized once and placed and routed with the seeds named, by the same yosys and nextpnr commands as `make -C tests/unit/host ooc SEED=n`, at 166.67 MHz out of context. LUT4 counts each CCU2C twice. `LINK_LOSS_FLAGS` is unmapped in these builds, as it is in the shell until its ports are connected (Section 4). The table lists the changes in order.

| Run | Change | LUT4 | FF | host MHz, seeds 1 / 2 / 3 |
|---|---|---|---|---|
| 0 | sources of the first round | 5,527 | 3,734 | 132.4 / 140.0 |
| 1 | read limit, read pointer and next frame start in flops, UDP and IP sum ranges as position flags, request and length checks in two registered steps, execute address decodes and last-word compare registered | 5,037 | 3,849 | 149.1 / 152.8 |
| 2 | end stage reads the execute register, fetch counters cleared outside `EXECUTE_FETCH`, short-frame flag, MDIO bit step, FIFO count and EtherType compares registered | 5,071 | 3,626 | 156.1 / 157.9 |
| 3 | transmit offsets as counters, counter events and word answers registered ahead of their adders | 5,106 | 3,674 | 159.0 / 144.5 |
| 4 | 19-bit IP checksum folded once, lease and quiet time as down-counters, duplicate header from the request, unmapped words through `EXECUTE_LOCAL`, shell writes one cycle after it | 5,046 | 3,678 | 163.5 / 161.3 |
| 5 | one address byte mux for the MAC, ARP and IP headers, reply bytes a word and then a byte, flash record compares registered | 4,969 | 3,710 | 158.8 / 158.1 |
| 6 | next frame chosen in one cycle and loaded in the next, shell register read as an OR of one-hot selected words | 4,765 | 3,731 | 169.1 / 168.6 |
| 7 | address bytes indexed as a vector | 4,608 | 3,731 | 164.5 / 171.9 |
| 8 | address bytes a word and then a byte, MDIO start registered, `LINK_LOSS_FLAGS` host side | 4,633 | 3,766 | 158.1 / 161.8 |
| 9 | flash bit step decoded a cycle ahead | 4,620 | 3,768 | 166.2 / 172.8 / 171.9 |
| 10 | issue kept off the execute state mux, long bridge time-out for `CRC_START` | 4,620 | 3,775 | 155.9 / 171.9 / 173.3 |
| 11 | frame decision registered (`PARSE_ROUTE`) | 4,641 | 3,774 | 169.9 / 152.2 / 151.0 |
| 12 | word address and index loaded in `EXECUTE_WAIT` | 4,624 | 3,774 | 151.4 / 161.3 / 156.2 |
| 13 | field capture strobes decoded a byte ahead | 4,649 | 3,796 | 167.3 / 166.6 / 169.3 |
| 14 | address word selected by a case | 4,659 | 3,796 | 174.3 / 161.2 / 171.6 |
| 15 | bytes still to read counted down in place of the read limit compare | 4,705 | 3,796 | 174.1 / 165.4 / 167.9 |
| 16 | EBR output registers in place of the fabric copies (reverted) | 4,678 | 3,728 | 120.8 / 118.0 / 133.5 |

Run 15 is the final state. Its eth_rx clock reached 204.0 / 200.5 / 205.3 MHz and its core clock 284.4 / 259.9 / 260.4 MHz. nextpnr reports 5,103 TRELLIS_COMB cells for it against 5,921 for run 0.

The eth_rx clock reached 185.0 MHz or more and the core clock 200.6 MHz or more in every run. EBR use stayed at 4.

The paths of the first round were all of one kind, a wide decode, compare or adder running into the enables of many flops, and the second round removed them at their source rather than one at a time. Every compare that only depends on a counter or a held field is now made one cycle ahead and registered (read limit, address space, last word, field position, shell register select, frame decision, flash step). Pointers that were sums (parse read address, fetch address, next frame start, transmit offsets) are kept as counters. Events that feed 33-bit saturating adders are registered first. Issue no longer reaches the execute state mux, because the load of the word address moved from issue to `EXECUTE_WAIT`.

The failing seed of run 15 is limited by the EBR clock-to-output of the event FIFO into its fabric copy, with no logic on the path:

    Info:   clk-to-q  4.26  4.26 Source transmit.event_ram.0.0.DOB17
    Info:    routing  1.78  6.05 Net transmit.event_data[35]
    ERROR: Max frequency for clock   'host_clock': 165.40 MHz (FAIL at 166.67 MHz)

The EBR clock-to-output alone is 4.26 ns, so every EBR read sets a ceiling near 167 MHz that only the route to the first flop decides. Run 16 moved the fabric copies of the event FIFO and reply payload into the EBR output register (`DP16KD` instantiated with `REGMODE_B = "OUTREG"`, as the SRAM FIFO does). nextpnr times that output with the same 4.10 ns clock-to-output, so the logic behind it failed badly (120.8 MHz), and the change was reverted. Nearly identical netlists also spread by up to 20 MHz between seeds (runs 10 to 12), so a single seed decides little.

The LUT4 count fell by 822 (5,527 to 4,705), mainly from the shell register read (495 to about 390 LUT4 as a one-hot OR), the shared address byte mux, the end stage reading the execute register (229 flops fewer, and no 229-flop enable), the serial checksum and the down-counters. The largest remaining cones of run 13, each flop group with its share of the LUTs that feed it, are the shell register read (about 390), the transmit address, reply and other header byte muxes (about 400 together), the reply header mux of the end stage (128), the IP checksum (131), the key compares of the match register (186) and the four 32-bit saturating counters (about 210). A count near 3,000 would need the request copies and compares reduced in the control engine, which the Murphi pipeline model fixes, so it was not attempted.

The unit figures above come from `synth_ecp5` without options, as the unit target runs it. The image flow maps with `-nowidelut`, and with that option the same unit synthesis gives 4,818 LUT4 for run 0 and 4,615 for run 15, a saving of 203 rather than 822. Without the option ABC maps wide muxes onto LUT4 with PFUMX and L6MUX cells, which inflated run 0, and much of the saving above was in those muxes. In the shell flow (`flow/synth_shell.tcl`, `-nowidelut`, reset floor 512) the whole shell is 5,443 LUT4, 929 CCU2C and 5,442 FF with the run 0 host and 5,457 LUT4, 871 CCU2C and 5,504 FF with run 15, which is 102 LUT4 fewer when each CCU2C counts twice. The shell was not placed with either host.

The image flow's own out-of-context target (`make ooc UNIT=tsf_host`, which maps with `-nowidelut` and places with the static placer) was run by hand with `--freq 166.67` in place of its 120 MHz. The table compares the run 0 and run 15 hosts that way.

| Host | LUT4 | FF | host MHz, seeds 1 / 2 / 3 |
|---|---|---|---|
| run 0 | 4,783 | 3,734 | 135.0 / 139.0 |
| run 15 | 4,604 | 3,796 | 174.6 / 180.8 / 183.5 |

The changes add latency inside the host only. A frame takes one more cycle in the parser (`PARSE_ROUTE`) and the transmitter one more cycle before a frame starts. A read takes one settle cycle per word, and a shell register word one more cycle in all. A shell register write lands one cycle after `EXECUTE_LOCAL`, and a counter event one cycle after the end stage. None of these is seen at the ports beyond the timing of replies.

## 4 LINK_LOSS_FLAGS and CRC_START

No link status reaches `tsf_host`. The shell passes it the configuration bus, resets, PLL locks, the reference registers and the DAQ words, and the link state (`link_lost`, `lane_valid`) stays inside the core (`tsf_hit_path`, read by `tsf_config`). Table contents never leave the core either.

The interface document names `LINK_LOSS_FLAGS` but gives it no word, and word 0x01C of space 0x3, where the first issue of the document placed it, now holds `LINK_LOCK_LOSSES_0`. The host side builds it with the layout of that first issue at word 0x02C of space 0x3, which is free. The table gives the fields.

| Bits | Field | Type |
|---|---|---|
| 3:0 | link l lost in a tick since the last clear | W1C |
| 27:16 | lane 3l + k had no valid entry in a tick since the last clear | W1C |

The flags are set from two new `tsf_host` inputs in the core domain, `link_lost[3:0]` and `lane_valid[11:0]`, which must carry the core's `link_lost` and `lane_valid` (the per-tick registers of `tsf_hit_path`, as `tsf_config` receives them). They cross in two flops each and are kept only as sticky bits, so no coherent word is needed, and no bit is taken while the synchronized core reset is asserted. A host-domain reset clears the flags, and a core reset does not. The word is answered inside the host, never on the core bus, and like every core word it is refused with RESOURCE_BUSY during a core reset. The word is mapped only with the new parameter `LINK_FLAGS = 1`, and the new inputs default to no loss, so the shell builds and lints unchanged and the word still answers BAD_ADDRESS until the ports are connected and the parameter is set. With it set, the run 13 sources are 4,734 LUT4 (85 more) and 3,863 FF.

`CRC_START`, `WEIGHT_CRC_0..4` and `CALIBRATION_CRC_0..1` cannot be built in the host, because the host never sees table words. The host side that they need is a bridge that waits for the core's answer to `CRC_START` (word 0x02F of space 0x3 at the time; the interface now places it at 0x020) until every copy has been read back. A read-back of all copies at once, one word per cycle, takes about 0.73 ms and fits the bridge time-out of 2^18 core cycles (2.9 ms), but reading the copies in turn (5.1 ms) or a byte-serial CRC (four cycles per word) would not. The bridge now gives a write to that word a time-out of 2^24 core cycles (186 ms) and keeps 2^18 for every other access. The read-back, the CRC-32 of each copy and the registers belong next to the tables in the core and answer over the existing configuration bus, so no new host port is needed for them.

## 5 Open items

- Host clock 174.1 / 165.4 / 167.9 MHz on seeds 1, 2 and 3 with the unit target (run 15), against 132.4 / 140.0 MHz before. Two of three seeds meet 166.67 MHz, and the third misses by 1.3 MHz on the EBR output path of the event FIFO, which has no logic left to remove. With the image flow's mapping and placer all three seeds meet it (174.6 / 180.8 / 183.5 MHz, against 135.0 / 139.0 before). Seed 4 was not run.
- 4,705 LUT4 (run 15) against 5,527 before, or 4,615 against 4,818 with `-nowidelut` as the images map, and a plan figure of about 3,000 (Section 3). In the shell flow the saving is 102.
- `LINK_LOSS_FLAGS` is built and tested in the unit only. Its ports and the parameter are not connected in `tsf_shell` and `tsf_top`, and its word address and reset behaviour are not in the interface document. The top-level testbench does not reach it.
- The table read-back and CRC registers are not built. Only the long bridge time-out for `CRC_START` exists, tested against a late answer from the bench's core model.
- Every new check of `link_loss_flags` and `bridge_timeout` was seen to fail on a wrong design, each in a copy of the sources with one change (flags never set, lane bits moved, word sent to the bridge, clear of every bit, set on an edge only, no core-reset gate, no RESOURCE_BUSY, all of space 0x3 answered locally, flags set at reset, short and long time-out for every access). The last check of `bridge_timeout`, a plain read after `CRC_START`, has no such fault.
- A core reset during a long `CRC_START` answer is refused only as the bridge refuses any access in core reset, which was not run.
- `make -C tests/unit/host lint` now passes. Its three earlier warnings (unused QSPI and MDIO bits, the drop toggle's initial value) were waived at their lines.
- No testbench case sends a bad UDP or IP checksum, so the rejection side of the sums is still not exercised.
- One configuration word through the bridge was not measured again.
- Not run: four-state simulation, the top-level testbench, a routed CDC bound check, RGMII pin timing, and liveness of the lease under continuous frame traffic.
