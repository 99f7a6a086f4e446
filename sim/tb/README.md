# Top-level testbench

The testbench drives mdf_top on its pins under Verilator (`--timing`). A C++ driver owns the pins and the time axis: it advances `contextp->time` to the earlier of its own next pin edge and the next event of the model, which holds the PLL and I/O primitive models of sim/primitives. Feed receive clocks run at their own offsets in ppm, with data centred between RXC edges. The QSPI master, the eight subscriber receivers and an MDIO PHY on each bus are in the same driver. The MDIO PHY clears its registers while any PHY of its bus is held in reset, and takes no frame until 100 us after the reset ends.

The reference model in sim/model is independent of the RTL. It parses every frame that reached the feed pins, with the preamble rule of the interface (Line counters): RX_ER on a preamble byte that reads 0x55 is ignored, a frame with any other byte before its SFD is counted in RX_FRAMES and RX_ERRORS and carries no message, and a burst of 0x55 bytes alone is not counted. It runs the A/B arbitration rules on the arrival times, looks symbols up in the table as the host wrote it, and predicts what each port must deliver. The run is checked against it after the simulation ends.

## Building and running

```
sim/tb/run.sh selftest           # model self-test, and the same test failing on a planted value
sim/tb/run.sh short              # build into build/tb/rtl and run every case of mode ci
sim/tb/run.sh full               # cases of mode full (whole table, several ms at line rate)
sim/tb/run.sh coverage           # every case with --coverage-line, then rtl/ line coverage
sim/tb/run.sh planted            # planted faults in copies of rtl/, each must fail its case
sim/tb/run_cases.py --tb build/tb/rtl/tb NAME...   # selected cases
```

The runner starts the cases longest first, by their times in the last run into the same log folder (seconds.tsv there), and with no times the full-length cases first. It prints one line per case as each one ends and closes with `N passed, N failed`. With `--stop-at-failure` (or CASES_STOP_AT_FAILURE=1, which the planted-bug check sets for its mutants) it stops the other cases at the first failure, prints them as SKIP and adds `N not run` to the closing line, which then fails. A case of mode full adds a `RATE` line with the messages per second of each line (first to last message at the pins), of each port (first frame start to last frame end) and the worst latency, a `STATS` line and one `RING` line per port. The `RING` line gives how fast the port falls behind its input, fitted to the delay from each frame's last message at the pins to the frame's end on the wire up to the first drop, then the time of the first drop and the share of the port's messages dropped from then on. A case that sets or sees a heartbeat prints a `HEARTBEAT` line with the heartbeats seen on each port, the largest error of consecutive heartbeat starts against the interval and the frames that waited behind a heartbeat (see Heartbeat). Every case also prints two `MASK` lines, one with the two figures of the mask timing assertion and one with the times of its TYPE_PORTS words (see Message-type mask). A case that crashes, times out or prints no result counts as failed. Each case writes a log in build/tb/logs with every frame seen on every port and every error.

The model takes GAP_TIMEOUT_CAP from mdf_pkg.sv of the RTL being built. build.sh runs package_values.sh, which writes it into a header in the build folder and stops the build if it cannot read the value, so a copy of rtl/ with another cap is checked against that cap.

## What is checked

- Every subscriber frame: preamble and SFD, FCS, IPv4 fields and header checksum, UDP ports, length and checksum, packet header fields and CRC, message lengths and CRCs, MAX_PAYLOAD, MAX_MESSAGES, TX_ER and the interframe gap.
- Every delivered message is byte for byte a message that was sent. Its port sequence number matches its place among the messages selected for that port, every message is delivered at most once and in order, and a required message is missing only on a port whose case allows drops.
- A frame closes only when it is full, at MAX_MESSAGES, before a message that does not fit, or by FLUSH_TIMEOUT, and a flushed frame starts no later than FLUSH_TIMEOUT plus 1.5 us after its first message. A frame of a port whose FLUSH_TIMEOUT is 1 or 2 carries exactly one message.
- Each frame carries the header settings, limits and numbering of exactly one APPLY, and the boundary of every APPLY comes within 200 core cycles of its write on every port that the APPLY concerns (see Settings at APPLY).
- With `latency on`, a frame completed by a message on an idle port starts within 1,000 ns of that message's last byte at the feed pins, taken from the first copy that was surely received, and within 960 ns when it waited behind a heartbeat. A frame closed because the next message does not fit is completed by that message and held to the same 1,000 ns from its last byte, where the next frame starts with it, the numbers follow on and the flush timeout cannot have closed the frame earlier, so that nothing else closed it.
- Every heartbeat of every port against the model: that it is sent, when, and its 64 bytes (see Heartbeat). A frame whose length, IPv4 total length or message count says heartbeat is checked as one and never decoded as a data frame.
- FEED_RX_DELAY polls (`taps`): the line's count as written, bits [31:16] zero, the moving bit set while the steps cannot be done yet and clear once 8n + 6 cycles have passed, with 200 ns allowed for the write to reach the register and 200 ns for a read to sample it.
- A message is expected on a port only when its bitmap selects the port and the port's active mask passes its type (byte 2 of the message), both as they stood on the side of the port's APPLY boundary that the message falls on. A message removed by the mask takes no number there.
- Counters read over QSPI at the end: line counters against the model parser, TAKEN, DUPLICATES and STALE sums, GAPS, GAP_MESSAGES (each gap's count saturated at 0xFFFFFFFF, as the gap log holds it, and the sum wrapping at 32 bits), RESYNCS, SESSION_CHANGES, UNMATCHED, the gap log, LINE_STATE, STATUS, per-port FRAMES, MESSAGES, DROPS and its causes, NEXT_SEQ, TYPE_FILTERED, HEARTBEATS and TABLE_DROPS, and VERSION (0x00010003). FRAMES and MESSAGES do not count heartbeats, and DROPS is the sum of DROPS_RING, DROPS_SLOT, DROPS_DOWN and TABLE_DROPS. RX_ERRORS and LINE_DOWN are not compared with the model, so cases check them with `expect`. Burst addresses wrap from 0xFFFFFC to 0 in the testbench as in the unit.
- In a case with descriptor upsets where port 0 takes every message and drops none, GAP_MESSAGES, GAPS and the first eight gap log entries must describe exactly the runs of feed numbers that port 0 misses between its first and last message (`subscriber_gap_messages`).
- The integrity registers, read at the end of every case and by `integrity` (see Integrity checks): INTEGRITY_STATUS, FIRST_BAD, IRQ_STATUS bit 6 and HOST_ERROR bit 4 against the reports and refusals of the model, SCRUB_SWEEPS against the time since the core reset, and SCRUB_ERRORS, TABLE_ERRORS, TYPE_ERRORS and DESC_ERRORS against the model's ranges. A case with no upset must read them all 0 but SCRUB_SWEEPS.
- The configuration's read-back of one slot: TABLE_RD_ENTRY [11:8] holds the check bits as the model computes them, although the testbench writes other bits into TABLE_ENTRY [11:8], and TABLE_ENTRY reads 0 there.
- Every TYPE_PORTS read, including the reads at the end of every case of the entries it wrote and of entries 0 and 255: both copies against the model, [23:16] against the copy each port uses and [31:24] zero except for a port whose APPLY may still wait for its boundary. HOST_ERROR bit 3 must be set at the end, and in every read made by `mask_after_reset` and `mask_burst_after_reset`, when the model refused a TYPE_PORTS write since the bit was last cleared, and clear when it could refuse none.
- After every core reset each port switches to its first template, seen as its apply_boundary pulse, within 200 core cycles of the end of the reset, whatever TYPE_PORTS words reach the core meanwhile. A build without the pulse fails a case that has `mask_burst_after_reset`.
- A port disabled by its APPLY drops every message for it, each with its number, and counts them in DROPS_DOWN (see Reconfiguration under traffic).
- Every word of EXPECTED_SEQ and NEXT_SEQ read by `seq_read`: the 64-bit value formed by a _LO word and the last _HI word sent must be one that the model allows at one instant of that _HI word's fetch (see Latched registers).
- After every core reset, line_up of a feed line may rise only when the line's RXC has had an edge since the reset ended (specification, Line loss and rejoin). The first rise without one fails the case, and a netlist build, whose line_up is not the unit's, fails such a case as unchecked.
- PHY reset outputs at every step: all four groups held from the start, through every sys_rst and until 2^n ref_clk cycles after it, where n is the hold the unit was built with (10 in the RTL build, the specified 18 in a netlist build). Otherwise each group follows PHY_RESET as last written, with 2 us allowed for a write to arrive and three ref_clk cycles for the release after the hold. The first departure fails the case.
- Statistics, read in bursts of up to 1,024 words as the BMC reads them. Short cases read every instrument that was ever in the table, and full-length cases read all 8,192, so untouched counters are seen to stay at zero. Each counter must equal the model, or lie between the messages that every timing variant takes and those that any variant takes. The counters must add up to TAKEN A + B less UNMATCHED and TABLE_ERRORS, which holds whatever the timing (after a core reset, which clears the line counters but not the statistics, they must add up to at least that). Reading 8,192 counters takes 2.6 ms of simulated time at 25 MHz.

Where the outcome depends on timing that the pins cannot fix, the model runs fifteen variants: the delay of each line from its pins to the arbiter moved by the case margin (80 ns by default), the gap and resynchronization timers shortened or lengthened by it, and doubtful receptions in and out. A message taken in every variant is required, one taken in some is optional, and a counter must fall in the range of the variants. Receptions are doubtful near a feed receive reset or core reset, and in the last 64 bytes before a clock stop. A table commit may be seen from its first SCLK edge to 1 us after CS_N rises.

The wrapper tb_top.sv builds mdf_top with the PHY reset hold shortened to 2^10 ref_clk cycles (41 us), so the PHYs are out of reset before configuration ends. It reads five top-level nets of mdf_top (sys_rst, core_rst, tx_rst, feed_rx_rst, line_up). They time the accesses made in the first cycle after a reset and tell the model when a line was in reset or up. It also watches the update input of the statistics unit (hit_valid, hit_instr) to measure how closely two updates of one counter follow each other (`stats_spacing`), and counts the core_clk edges while the PLL's LOCK output is low after it first rose (`lock_loss_core_cycles`). The line state itself is checked through LINE_STATE and STATUS. For APPLY it reports through DPI every write of the host's APPLY register (apply_write of the host registers and the word) with its core cycle and the closed frames queued in each port at that cycle (slot_write less slot_read of each repack unit), and every apply_boundary pulse of a port with its core cycle. build.sh builds the pulse probe only when mdf_repack.sv has a net of that name. The same build.sh also builds a synthesized netlist in place of rtl/ (make netlist-smoke). The netlist keeps no name for the last two nets, so that build (`TB_NETLIST`) takes both lines as up 220 us after the core reset ends, which suits the smoke case only. It has no APPLY probes either, so a case that writes APPLY during traffic fails there.

For the message-type mask tb_top matches every lookup request (lk_req_valid) with its response (lk_rsp_valid) and, when the response sends a beat (lk_rsp_hit with lk_rsp_bitmap not zero), with the message's first beat in the landing register of each port (bus_stage_valid and bus_stage.sop of each repack unit), in order. It also takes the cycle of each write of the type table RAM (types_we of the lookup) and, after the next APPLY write, the cycle of the next apply_boundary of any port. A table error (lk_rsp_table_error) sends a beat as well. The longest lookup to landing and the shortest table write to boundary go to the driver through DPI, and so do the least and the most core cycles from a lookup request to its response. Both must be the 6 core cycles that the specification gives a lookup (Rates), so that a lookup delayed by the scrub or a host access fails, and so does a lookup pipeline one stage longer. build.sh builds these probes (`TB_MASK_PROBES`) only when mdf_lookup.sv has a types_write port. A netlist build and the RTL of release 1.0 have none, and a case that writes TYPE_PORTS during traffic fails there.

## Assertions

tb_top.sv also checks the rules below at every core clock edge, from the DELAYF models, the FEED_RX_DELAY register and moving bits (feed_rx_delay, feed_rx_delay_moving) and the arbiter's class registers. Each rule has a sticky bit in probe_check, and the driver fails the case with the rule's name and the time the bit rose. The same line is printed on stdout with the values.

| bit | rule |
|---|---|
| 0 | at most one of cls_take, cls_behind and cls_ahead is set on a line |
| 1 | no class bit is set while the line's head_valid is low |
| 2 | the five DELAYF cells of a line (RXD and RX_CTL) hold the same tap count |
| 3 | every step is one tap toward the count, 8 cycles after the previous step of the same move |
| 4 | a move of n taps from rest takes its first step within 14 cycles and ends within 8n + 6 cycles, counted from the register change or from the end of a core reset |
| 5 | the moving bit is set whenever the taps differ from the count, and clear within 8 cycles of reaching it |
| 6 | a core reset alone changes neither the register nor the taps, except for the steps of a move that was under way, and the taps and the register are at 45 when a system reset ends |

A count written while a line still moves may let the step already under way land the old way within 8 cycles, and has no time bound, because the interface gives none. The tap history also goes to the driver, which treats a frame as possibly damaged when the taps of its line changed from 100 ns before its first byte to 100 ns after its last, or stood above 70 taps. The driver changes RXD a quarter period (2 ns) before each RXC edge and the capture model has no clock delay, so 70 taps (1.75 ns) keeps 250 ps of setup. The counters of a line with such frames are not compared exactly. RX_FRAMES must still count every frame, each other counter must lie between the clean frames' count and the count with every such frame intact (plus one packet error and one message error per frame counted with a bad FCS or RX_ER), and a loss of messages with no bad FCS or RX_ER counted fails. The messages of those frames are optional in the arbiter model, so the other line must deliver them.

A netlist build has none of these nets. It sets probe_internal low, the assertions are not built, and a case with `taps` fails there.

## Case files

One file per case in tests/cases, one statement per line, `#` starts a comment. Times of `at` are in microseconds from the start of traffic, which is 2 us after configuration has ended and both lines are up.

| statement | meaning |
|---|---|
| `mode ci` or `mode full` | which run takes the case (ci by default) |
| `seed N` | random seed of symbols, bitmaps and message contents |
| `symbols N`, `bitmap random\|all\|MASK`, `unknown F` | table size, bitmaps, share of messages with symbols not in the table |
| `types SET`, `mask PORT\|all SET` | message types of the traffic (all 256 when not given), and a port's mask, which the configuration writes into copy 1 and makes active with PORT_CONTROL bit 1. SET is `all`, `none`, `random` (each type with even odds, drawn for each port) or a list such as `0-63,0x80` |
| `port N\|all FIELD VALUE...` | `enable`, `max_payload`, `max_messages`, `flush`, `heartbeat` (HEARTBEAT in us, written by the configuration only where it is not 0), `takes N` (the port stays in the bitmaps of the first N table symbols only), and the flags `drops` (allowed) and `must_drop` |
| `ppm A\|B X [paced]`, `lag A\|B US [NS]` | clock offset and delay of a line, the delay growing by NS at every packet. Frames start on a nominal schedule unless `paced` times them by the line's own clock, so only a paced line delivers faster than nominal |
| `rxc_delay A\|B NS` | RXC of the line NS (below 8) later than centred between the data changes, as a board trace would put it. The count NS / 25 ps is then centred, and the clean range of the taps moves with it |
| `destination A\|B US GROUP PORT` | from traffic time US the sender addresses the line's frames to GROUP and UDP PORT. Statements of one line are given in time order |
| `traffic start US packets N messages M length L[-H] rate R` | a block of packets, back to back at rate 1. `length` may instead list lengths taken in turn (`128*10,49`), and `spacing LOW-HIGH` in place of `rate` starts each packet LOW to HIGH us after the one before, drawn from the case seed |
| `session S`, `first_seq Q`, `rollover PACKET S [keep]` | sessions and sequence numbers, a rollover restarting at 1 unless `keep` |
| `gap_timeout`, `resync_timeout` | arbiter settings in core cycles |
| `fault A\|B\|both PACKETS KIND [MESSAGE] [VALUE] [US]` | PACKETS is one packet or FIRST-LAST[/STEP]; bit errors `body`, `symbol`, `length` (XOR mask into the low byte), `lengthhi`, `hdrseq`, `fcs`, `ipsum`; sender faults with valid checks `group` (another multicast group), `hdrjump` (adds VALUE to the first sequence number modulo 2^64, so 0xFFFFFFFFFFFFFC18 goes back 1,000), `hdrsession` (adds VALUE to the packet header's session modulo 2^32), `count` (one message too many), `ethertype`, `protocol`, `truncate` (VALUE bytes cut before the FCS); `runt` (a 60-byte frame instead), `rxer` (RX_ER on the first FCS byte), `drop`, `stop` (RXC stops VALUE bytes before the end of MESSAGE for US); preamble faults `prerxer` (RX_ER on preamble byte VALUE, 0 to 6), `preamble` (preamble byte 3 sent as VALUE) and `preonly` (VALUE bytes of 0x55 with no SFD in place of the frame) |
| `at US clock A\|B stop\|start`, `at US link A\|B down\|up` | feed clock, feed in-band link |
| `at US carrier A\|B LENGTH [BYTE]`, `at US subcarrier N LENGTH [BYTE]` | false carrier (RX_DV low, RX_ER high) with data BYTE (0x0E when not given) for LENGTH us, in place of a feed line's idle bytes between its frames or of a subscriber port's idle status. The low nibble goes with the rising RXC edge, and a subscriber's nibbles change halfway between edges |
| `at US sublink N down\|up [1000\|100\|10]`, `at US subclock N stop\|start [125\|25\|2.5]` | subscriber in-band status, link up at the given speed in Mb/s (1000 when not given) or link down, and subscriber RXC, started at the given frequency in MHz (125 when not given). Every port starts up at 1,000 Mb/s with a 125 MHz RXC. A slower clock counts its own half periods from its start, so its first rising edge comes half a period later |
| `at US reset LENGTH`, `at US refclk stop LENGTH` | host_reset_n pulse, reference clock stop (PLL lock loss) |
| `at US refclk jump NS` | the next reference edge NS late. The PLL model drops LOCK for 16 reference cycles on a period more than an eighth off, and its outputs keep running, so the core resets with core_clk running |
| `at US phy MASK` | the PHY reset outputs held now must be exactly the groups in MASK ([0] feed A, [1] feed B, [2] ports 0 to 3, [3] ports 4 to 7) |
| `at US pending read\|write reset\|refclk LENGTH` | a QSPI access cut by that reset |
| `at US boundary reset\|refclk LENGTH NS` | that reset again, with a read whose request reaches the core NS after core reset ends, timed from an earlier reset of the same kind |
| `at US edit\|move\|swap SYMBOL [MASK]`, `at US insert N` | table changes during traffic |
| `at US write ADDRESS WORD... [early] [cut N]`, `at US read ADDRESS VALUE...` | QSPI accesses; `early` raises CS_N with the last SCLK fall, `cut` ends the last word after N nibbles; `x` reads any value, `&M` needs the bits of M, `!M` needs them clear, and `A|B` takes either value. A write of APPLY (0x0018) may carry any word, for example 0x00008 for port 3 alone or 0x10000 for the globals alone |
| `at US apply MASK` | APPLY of every port and the global shadows, with sequence restart for the ports in MASK |
| `at US mask PORTS SET` | one burst of all 256 TYPE_PORTS entries with port select PORTS and the pass bits of SET, which land in the inactive copies. The case moves a port to the new copy itself, with PORT_CONTROL and APPLY |
| `at US mask_after_reset LENGTH NS TYPE SELECT PASS` | a reference stop of LENGTH us and a one-word TYPE_PORTS write whose last rising SCLK edge comes NS after core reset ends, timed from an earlier `refclk stop`, then HOST_ERROR read and cleared (0xF) and the entry read |
| `at US mask_burst_after_reset LENGTH NS TYPE COUNT SELECT PASS` | a reference stop of LENGTH us and one write burst of COUNT TYPE_PORTS words from entry TYPE on, each with the same select and pass bits, whose first word's last rising SCLK edge comes NS after core reset ends, timed from an earlier `refclk stop`, then HOST_ERROR read and cleared (0xF) |
| `at US mask_read TYPE COUNT` | one read burst of COUNT TYPE_PORTS entries from entry TYPE on, each checked against the model |
| `at US seq_read ADDRESS COUNT` | one read burst of COUNT words from ADDRESS, whose EXPECTED_SEQ and NEXT_SEQ words are checked against the model (see Latched registers) and counted in `latched_words` |
| `at US mask_cut TYPE SELECT PASS NS` | a one-word TYPE_PORTS write, and NS after its last rising SCLK edge a reference edge 12 ns late (a PLL lock loss), then 20 us later the entry read, the write repeated and the entry read again |
| `at US taps A\|B COUNT` | FEED_RX_DELAY write of a new count for one line, the other line's count kept, then polls until the moving bit clears; counts `A.taps_moves` and the worst `A.taps_settle_ns` |
| `at US flip KIND ...` | an upset: one stored bit of a checked memory inverted at that time (see Integrity checks) |
| `at US inject slot K`, `at US inject type C` | INTEGRITY_INJECT armed for the next slot commit with check bit K inverted, or for the next TYPE_PORTS write that stores its entry with the parity of copy C inverted |
| `at US repair symbol N`, `at US repair slot BANK BUCKET WAY` | the slot committed again from the BMC's master copy |
| `at US integrity`, `at US integrity_clear` | HOST_ERROR, IRQ_STATUS and the nine integrity registers read and checked against the model, or the BMC's clear (INTEGRITY_STATUS 0x3F, FIRST_BAD bit 31, IRQ_STATUS bit 6 and HOST_ERROR bit 4) |
| `at US first_bad_poll COUNT GAP`, `at US sweeps COUNT GAP` | COUNT reads of FIRST_BAD or of SCRUB_SWEEPS, GAP us apart, each checked against the model |
| `at US repeat COUNT GAP STATEMENT...` | the statement at US and COUNT - 1 times more, GAP us apart |
| `early_access on` | reads in the first SCLK cycle after sys_rst ends |
| `latency on`, `margin NS`, `drain US` | latency check, timing margin of the model, extra time at the end |
| `expect NAME =\|>\|<\|& VALUE` | a measured value, for example `GAPS`, `A.MSG_CRC_ERRORS`, `port3.DROPS_RING`, `gap_log0.count`, `worst_latency_ns`, `worst_frame_delay_ns` (the latest start of a completed frame after its completing message, idle port or not), `unfit_frames` (frames on an idle port closed because the next message did not fit), `worst_unfit_latency_ns` (the latest start of such a frame after that message's last byte), `port3.most_messages` (the most messages in one frame), `pending_read`, `stats.12` (the counter of instrument 12), `stats_spacing` (closest two updates of one counter, in core cycles), `port0.first_drop_us`, `A.tap_frames` (frames judged by the rules above), `A.tap_changes` (tap count changes seen), `mdio_frames`, `phy_reset_pulses` (groups held again after they had been released), `lock_loss_core_cycles`, `apply1.port3.cycles` (boundary of port 3 after the case's first APPLY, in core cycles from the write, APPLY 0 being the configuration), `apply1.port3.queued` (closed frames queued at the write by the slot count), `apply1.port3.queued_wire` (the same, a lower bound from the frames seen), `apply1.port3.frames` (frames with that APPLY's settings), `apply_worst_cycles`, `VERSION`, `port3.TYPE_FILTERED`, `type_writes` and `type_reads` (TYPE_PORTS words), `type_refusals` (words the model refused for a port), `type_cut_words` (words near a core reset), `mask_cut_landed` and `mask_cut_kept` (cut writes that a later read showed landed or not), `mask_lookup_cycles`, `mask_write_cycles`, `type_word_cycles` (the longest TYPE_PORTS word, in core cycles from the QSPI side), `type_word_waits` (the most lookups one word waited for), `type_lookup_run` (the longest run of lookup requests in consecutive cycles that met a word), `first_build_cycles` (the latest switch of a port to its first template, in core cycles from the end of a core reset), `port3.heartbeats` (heartbeats seen), `port3.HEARTBEATS`, `port3.heartbeats_in_traffic` (seen from 100 us after the traffic starts to its end), `port3.heartbeat_gap` (the largest heartbeat number less one less the last number in a frame before it), `port3.heartbeat_least_idle_ns` (the shortest time from the end of an item on the wire to a heartbeat after it), `heartbeat_busy_starts` (heartbeats that followed the item before them within the interval), `heartbeat_idle_least_ns` and `heartbeat_idle_most_ns` (a heartbeat's first byte past the interval after the end of the item before it, where nothing else held it), `heartbeat_pairs` (the heartbeats in those figures), `heartbeat_delayed_frames` (frames completed on an idle port that waited behind a heartbeat), `heartbeat_delayed_worst_ns`, the integrity registers at the end (`FIRST_BAD`, `SCRUB_ERRORS`, `DESC_ERRORS_A` and the others) and after the final statistics reads (`after_stats.INTEGRITY_STATUS`), `port3.TABLE_DROPS`, `port3.damaged_frames` (frames built from a failing template word), `port3.template_lost_messages` (their messages), `port3.template_gap` (numbers skipped at the first good frame after them), `port3.damaged_heartbeats`, `port3.template_rebuilt_ns`, `port3.slot_cuts` (preambles cut by a failing header slot), `port3.slot_lost_frames` and `port3.slot_lost_messages` (counted in FRAMES and MESSAGES but never seen), `port3.slot_gap` (numbers skipped at the first frame after a cut), `port3.slot_damaged_frames` (frames that read a slot with a flipped unchecked field), `scrub_distance` (buckets from the scrub to the slot of the last symbol upset), `A.queue_peak` (most descriptors queued at once since the core reset), `A.queued_at_flips` (most queued at a descriptor upset), `scrub_unfound_ns` (the latest FIRST_BAD poll that read not valid, from the first upset), `scrub_found_ns`, `sweep_cycles` (average sweep from the SCRUB_SWEEPS polls), `lookup_cycles` |

## Hold and replay cases

s1_filler_copy is the worst case of the hold cap. A loses the last 128-byte message of every packet, and B's copy fills the gap while A's next message, which completes a two-message frame, is held. B's lag grows 1.5 ns a packet, so the fill moves from before the hold to past its end across all phases of the core clock. The frame waits for the hold, then for the lookup and copy of B's message. The case fails on RTL whose cap leaves too little of the 1 us budget.

| cap (cycles) | worst latency | frames over 1,000 ns | GAPS |
|---|---|---|---|
| 30 | 1,045 ns | 16 on each port | 52 |
| 20 | 944 ns | 0 | 119 |

The table gives the figures of the run that set the cap. The arbiter's input and response registers and the landing register in each port have since raised the worst figure with the cap of 20 to 968 ns (commit 8658174), and the specification budgets 976 ns.

Cases m1 to m9 replay the counterexamples and planted faults of the arbitration models at the pins. Times at the arbiter become times at the pins about 150 ns earlier, and the cadence of 20 cycles becomes back-to-back 24-byte messages (192 ns). A message CRC failure loses the rest of its packet, so single messages are lost with `drop` on one-message packets or with a fault on the last message of a packet.

| case | at the pins | checked beyond the model |
|---|---|---|
| m1 | B's link returns, and its first message fills A's hold 100 ns in | GAPS 0, B.TAKEN 1, both lines live |
| m2 | A's link is lost just after a packet, B 400 ns behind | GAPS 0, A.TAKEN 12, A down and B live |
| m3 | A loses 106 and 107, the end of session 1, B 120 ns into the hold | one session change, B.TAKEN 2, no gap, no stale drop |
| m4 | B down, message 5 alone in session 6 | one session change, stale drops, one resynchronization |
| m5 | B passes A 1 ns a packet from 20 ns behind | no gap, both lines take messages |
| m6 | one-message packets, A even and B odd, A's lag crossing one packet time | every message taken once from its own line |
| m7 | A loses 10 and 11, B loses 10 and delivers 11 50 ns into A's hold | one gap of 1 for number 10 |
| m8 | B's fill swept 1 ns a packet across the gap timer expiry, GAP_TIMEOUT 15 | both outcomes occur, each packet as the model allows |
| m9 | B down, message 5 carries 2^40 + 5 | one gap from 5 with the logged count 0xFFFFFFFF, one resynchronization |

Note that m8 cannot show that a fill arriving in the very cycle of the expiry is taken. The pin-to-arbiter delay is known only to the model margin (30 ns in this case), so a one-cycle error at the edge passes. Only the pipeline model covers that cycle.

The number missing of a gap log entry saturates at 0xFFFFFFFF, and GAP_MESSAGES adds the saturated count and wraps at 32 bits (interface, Arbiter registers). The testbench compares GAP_MESSAGES with the model's sum of saturated counts in every case, and needs 0xFFFFFFFF in a logged count beyond 32 bits. gap_messages_saturated puts a lost packet ahead of a jump like that of m9, so that the register must wrap to 1.

| case | at the pins | result on the RTL of d3e3b16 |
|---|---|---|
| gap_messages_saturated | B down, A loses its packet of numbers 5 and 6 and then sends 12 as 2^40 + 12 | passes with the testbench of 334f9c6. GAPS 2, gap log counts 2 and 0xFFFFFFFF, GAP_MESSAGES 1, RESYNCS 1 |

Each check was seen to fail on a bad input, in copies of rtl/ built and run by hand outside the repository and not kept.

| input | run | first failure |
|---|---|---|
| GAP_MESSAGES adding the low half of the span in place of the saturated count | gap_messages_saturated, m9_jump_saturated | `GAP_MESSAGES 2, model 1 (1099511627778 before saturation)` and `GAP_MESSAGES 0, model 4294967295 (1099511627776 before saturation)`. The testbench of 6b84420, which skipped the register once the model's sum passed 32 bits, passes m9_jump_saturated on this copy |
| the logged count not saturated, so GAP_MESSAGES adds the low half too | gap_messages_saturated, m9_jump_saturated | the GAP_MESSAGES lines above, then `gap log entry 1 word 3 is 0x00000000, model 0xffffffff` and `gap log entry 0 word 3 is 0x00000000, model 0xffffffff`, where the testbench used to accept the low half |

## Resynchronization cases

A behind message on a live line is taken as a resynchronization only when the resync count has expired and that line's own numbers went back since the last take or live hold, or the line was live alone since then (specification, Line arbitration). The model keeps the last head that each line decided and marks the line two core cycles after a head below it reaches the arbiter. A take or live hold clears a mark set before its cycle. A line that is live alone, because the other line is down or rejoining, is marked again at the end of every model step while it is alone, so the take that makes a rejoining line live clears its mark. A line forgets its last head when it goes down. The variants move the count and the delay of each line by the case margin, so where the order of the two copies of a message matters, a case keeps them more than twice the margin apart.

The table gives each case on the RTL of 4380a8d, where every short case passes, and on the RTL of 5f8a235, whose arbiter takes a behind message as a resynchronization once RESYNC_TIMEOUT has passed since the last take, whatever the line. Each case runs in about 5 s and is in the short set.

| case | at the pins | result on 4380a8d | result on 5f8a235 |
|---|---|---|---|
| arb_resync_lagging_line | one message every 5.8 us, B 3 us behind A, RESYNC_TIMEOUT 2 us | passes, RESYNCS 0, B.DUPLICATES 6 | fails, RESYNCS 5, messages 1 to 5 sent twice (`port 0: number 3 in frame 2: message 1 repeated or out of order`) |
| arb_restart_both_lines | both lines restart session 1 at 1 after 1,009, B 0.4 us behind A, back to back, RESYNC_TIMEOUT 2 us | passes, RESYNCS 1 | passes |
| arb_resync_jump_silent_live | A live with its link up and silent for 57 us, B's packet 12 jumped by 2^20 under a valid CRC and then the true numbers, RESYNC_TIMEOUT 4 us | passes, one gap of 2^20 from number 1,048, the four messages of packet 13 dropped, RESYNCS 1 at packet 14, A.TAKEN 80, B.DUPLICATES 84, no message sent twice | passes |
| arb_jump_kept_no_resync | one message every 5.8 us, B 0.4 us behind A, A silent in packets 2 and 3, B 2^20 ahead from packet 2 on, RESYNC_TIMEOUT 2 us | passes, one gap, RESYNCS 0, A's six later copies dropped as duplicates although they come first, each message sent once | fails, RESYNCS 6 and GAPS 7, messages 4 to 9 sent twice (`port 0: number 6 in frame 5: message 4 repeated or out of order`) |
| arb_restart_after_quiet | B 0.4 us behind A, numbers 1,000 to 1,009, 19.5 us of quiet, then 1 to 10 of the same session, RESYNC_TIMEOUT 2 us | passes, the first restarted message dropped on both lines and sent on no port, A's second one the resynchronization | fails, the first restarted message taken at once (`port 0: number 11 in frame 1: message 10 not expected on this port`) |
| arb_went_back_before_take | B 0.4 us ahead of A and 1,000 lower from packet 4 on, 19.5 us of quiet after packet 9, RESYNC_TIMEOUT 2 us | passes, RESYNCS 0, B.DUPLICATES 16, A takes every message from packet 4 on | fails, B's first copy after the quiet taken as a resynchronization, a gap of 999 and message 10 sent twice (`port 0: number 12 in frame 1: message 10 repeated or out of order`) |

arb_resync_jump_silent_live passes on 5f8a235 because that arbiter waits for nothing on a silent line. It fails on the RTL of 8ee06db, whose arbiter needed a behind drop on every live line: B's true numbers are dropped until A sends again at packet 30 (B.DUPLICATES 147, TAKEN A + B 92 against the model's 156, first failure `port 0: number 53 in frame 3: message 120 expected with number 117..117`). arb_restart_after_quiet fails there too, with B's first restarted copy taken. The other four cases pass on 8ee06db.

Each check was seen to fail on a bad input, in copies of the model or of the cases built and run by hand on 4380a8d and not kept.

| input | run | first failure |
|---|---|---|
| model that needs a behind drop on every live line | arb_resync_jump_silent_live, arb_restart_after_quiet | `port 0: number 53 in frame 2: message 56 not expected on this port` (193 errors), and `port 0: number 11 in frame 1: message 11 expected with number 12..12` |
| model that sets the mark in the cycle in which the head that went back reaches the arbiter | arb_restart_after_quiet | `port 0: number 11 in frame 1: message 11 expected with number 12..12` |
| model whose mark no take or live hold clears | arb_went_back_before_take | `TAKEN A + B is 20, model 21` |
| model in which any behind message on a live line resynchronizes once the count has expired | arb_jump_kept_no_resync, arb_restart_after_quiet, arb_went_back_before_take, arb_resync_lagging_line | `TAKEN A + B is 10, model 16` in arb_jump_kept_no_resync |
| one expectation changed in each new case (RESYNCS 0, A.DUPLICATES 5, A.DUPLICATES 0, B.DUPLICATES 15) | the four new cases | `line 16: RESYNCS is 1, expected = 0`, `line 18: A.DUPLICATES is 6, expected = 5` and the like |

The model self-test (`sim/tb/run.sh selftest`) fails on each of the four model copies, with 2 to 10 of its arbiter checks.

B is 0.4 us behind A in arb_jump_kept_no_resync because with 0.1 us the variants can put B's copy first, and the case then passed on the model that resynchronizes any behind message.

### A line alone and a line that rejoins

The cases below cover a line that is live alone and a line that forgets its last head while it is down. The table gives each case on the RTL of 288e159, where every short case passes, and on the RTL of f2a5ddd, whose arbiter has neither rule. Each runs in under 10 s and is in the short set. RESYNC_TIMEOUT is 2 us in all of them. The row of arb_jump_then_line_rejoins gives its form before the rejoin timer, and its current form is given under Rejoin timer.

| case | at the pins | result on 288e159 | result on f2a5ddd |
|---|---|---|---|
| arb_jump_then_line_lost | one message every 5.8 us, B 0.4 us behind A, A 2^20 ahead from packet 2 on, A's link lost after packet 5 | passes, one gap of 2^20 from number 1,002, B's copies of packets 0 to 5 dropped, B resynchronizes alone at packet 6 (RESYNCS 1, B.TAKEN 6), each message sent once | fails, B's copies dropped to the end (RESYNCS 0, B.DUPLICATES 12), `port 0: 6 required messages not delivered, first is message 6 (session 1 seq 1006)` |
| arb_jump_then_clock_lost | as arb_jump_then_line_lost, with A's receive clock stopped after packet 5 | passes, A down before B's packet 6, the same counts | fails in the same way |
| arb_session_then_line_lost | as arb_jump_then_line_lost, with A alone in session 2 from packet 2 to 5 (`hdrsession`) | passes, one session change, B.STALE 4, B resynchronizes back into session 1 at packet 6 | fails, RESYNCS 0 and B.STALE 10, `port 0: 6 required messages not delivered, first is message 6 (session 1 seq 1006)` |
| arb_jump_then_line_rejoins (form with RESYNC_TIMEOUT 2 us) | A 2^20 ahead from packet 2 on, its link lost after packet 5 and back 1.5 us later, B silent in packets 6 to 39 | passes, A up again 162 us after the loss and rejoining, its 16 jumped copies held and none flushed, B resynchronizes beside it at packet 40 (B.TAKEN 10, LINE_STATE 0x9) | fails, RESYNCS 0 and B.DUPLICATES 16, `port 0: 10 required messages not delivered, first is message 40 (session 1 seq 1040)` |
| arb_rejoin_behind_after_restart | packets of four 5.7 us apart, B 3 us ahead of A, A's link lost after number 1,019, session 1 restarted at 1 with packet 5, A back up 165 us after the loss with 121 as its first head | passes, RESYNCS 1 at B's first restarted message, A.TAKEN 0 and A.DUPLICATES 60 | fails, B's first restarted message dropped and its second taken as the resynchronization, then A's second to fourth copies after its return taken again (RESYNCS 2, A.TAKEN 3), `port 0: number 21 in frame 1: message 21 expected with number 22..22` |

The first failure of arb_rejoin_behind_after_restart on f2a5ddd comes from B's restart, which the rule for a line alone decides. The copies sent twice by A are shown alone on a copy of the RTL of 288e159 without the forget rule. There it is the only one of the five cases that fails, with `port 0: number 145 in frame 12: message 141 repeated or out of order`, RESYNCS 2 and A.TAKEN 3.

A's packets 32 to 34 are left out of arb_rejoin_behind_after_restart so that no reception of A lies near the end of its receive reset. With them, the model's variants that keep A's doubtful packet 33 decided it before A's return, and the model without the forget rule then allowed RESYNCS 1 to 2 and passed the case.

Each check was seen to fail on a bad input, in copies of the model, of the RTL or of the cases built and run by hand on 288e159 and not kept.

| input | run | first failure |
|---|---|---|
| model with no mark for a line live alone | the five cases | `port 0: number 7 in frame 6: message 6 not expected on this port` in the first three, `port 0: number 7 in frame 6: message 40 not expected on this port` in arb_jump_then_line_rejoins and `port 0: number 21 in frame 1: message 20 not expected on this port` in arb_rejoin_behind_after_restart |
| model in which a line keeps its last head while it is down | the five cases | arb_rejoin_behind_after_restart alone, `TAKEN A + B is 180, model 183` and `RESYNCS 1, model 2` |
| RTL without the forget rule (previous_valid kept while the line is down) | the five cases | arb_rejoin_behind_after_restart alone, `port 0: number 145 in frame 12: message 141 repeated or out of order` |
| one expectation changed in each case (RESYNCS 0, B.DUPLICATES 7, B.STALE 5, LINE_STATE 0x8, A.DUPLICATES 59) | the five cases | `line 16: RESYNCS is 1, expected = 0`, `line 21: A.DUPLICATES is 60, expected = 59` and the like |

The model self-test fails on the model with no mark for a line alone with 13 of its arbiter checks, and on the model that keeps its last head with 3.

What these cases do not show:

- No case places a take or live hold within two cycles of a head that went back, so a mark set in the cycle of a take is not seen at the pins.
- A live hold that clears the mark, in place of a take, is not shown.
- A rejoining line that goes back is not shown. Its behind messages are dropped and make it live, so only a later head can resynchronize it.
- A mark of a line alone that outlasts the time alone is not seen at the pins. In arb_rejoin_behind_after_restart A becomes live by a behind drop while B is marked, and B's next message is a take.
- B's copies dropped beside a rejoining line before the count expires are shown only by the arbiter unit bench. In arb_jump_then_line_rejoins the count has long expired when B sends again.
- No case runs with RESYNC_TIMEOUT below the lag while the leading line is lost, where the specification lets the remaining line send a lagging copy twice.

### Rejoin timer

A rejoining line whose head is held ahead becomes live once the live line has decided nothing for RESYNC_TIMEOUT (specification, Line arbitration). The model starts the count at the later of the rejoining line's first hand-over and the live line's last take, drop or hold end, and starts it again at every step in which the rejoining line has no message at the arbiter. Flushes leave it running. When it expires the line is live and its held head starts a live hold, which ends by the usual rules, after GAP_TIMEOUT at most. The variants move this count by the case margin, as they move the resync count.

Messages released by the timer have no release message at the pins. The model treats the hold end as the take of a release message that reached the pins 150 ns (the model's pin-to-arbiter delay) before it, and bounds every message of the released run as a held message, by the larger of 960 ns and 554 + 10w + 50 ns, where w counts the words released ahead of it. The bound is given from the message's own earliest copy, which is the form the testbench already reads. The same point starts the released run's path-clear span for the heartbeat checks.

The table gives each case on the RTL of ca53cdf, where all other short cases but arb_jump_then_line_rejoins pass (below), and on the RTL of 09fa942, whose arbiter has no rejoin timer. Both were run with the model of this section.

| case | at the pins | result on ca53cdf | result on 09fa942 |
|---|---|---|---|
| arb_rejoin_silent_live | both lines live for packets 0 to 3, then B up with its clock running and carrying nothing. A's clock stops for 5 us while the 20 messages of packets 4 and 5 are lost on both lines, and A rejoins with one 24-byte message every 8 us for 1.6 ms. GAP_TIMEOUT and RESYNC_TIMEOUT at their reset values | passes in 19 to 26 s (2,161 us simulated). A live 1 ms after its first hand-over, FLUSHED 66, one gap of 86 from number 1,012, every port sends the 60 held messages together and the 74 later ones as they arrive, A.TAKEN 146, LINE_STATE 0xA, 8 frames timed as released, worst 558 ns | fails, none of the 200 messages sent, A.TAKEN 12, FLUSHED 140, LINE_STATE 0x9 (`port 0: 134 required messages not delivered, first is message 98 (session 1 seq 1098)`) |
| arb_rejoin_timer_lagging_live | A live 5 us behind the feed, bursts of four packets with about 18 us of quiet. B up in a quiet period misses packet 32, the first of the next burst, and A has decided nothing for 16 us when B's head is handed over. RESYNC_TIMEOUT 5.5 us | passes in 5 to 9 s. No gap, B's held messages released when A delivers packet 32 (A.TAKEN 66, B.TAKEN 22), one frame timed as released, worst 567 ns | passes |
| arb_rejoin_timer_lost_both | B live, with packet 8 lost on both lines and B carrying nothing from then on. A comes up before packet 8, so its first head, packet 9, is ahead only by that loss. RESYNC_TIMEOUT 2 us | passes in 5 to 7 s. One gap of 3 from number 1,024, A.TAKEN 33, 8 frames timed from the hold end as released, worst 432 ns | fails, A.TAKEN 0, LINE_STATE 0x9 (`port 0: 33 required messages not delivered, first is message 27 (session 1 seq 1027)`) |

arb_rejoin_timer_lagging_live passes on 09fa942, which never ends a rejoin by time. It is there for a timer that counts from the live line's last decision alone, which would make B live at its first hand-over and skip packet 32.

In all three cases the returning line comes up about 198 us into the traffic, after the first full clock check window that follows the clock's return. arb_rejoin_timer_lagging_live and arb_rejoin_timer_lost_both rely on that time, since B must be up in the quiet period before packet 32 and A before packet 8.

Each check was seen to fail on a bad input, in copies built and run by hand outside the repository and not kept.

| input | run | first failure |
|---|---|---|
| RTL whose rejoin timer restarts only on decisions of the live line, and not while the rejoining line has nothing handed over | the three cases | arb_rejoin_timer_lagging_live `port 1: number 39 in frame 38: message 70 expected with number 41..41` with GAPS 1 and A.TAKEN 64, and arb_rejoin_silent_live `port 0: number 13 in frame 1: message 72 not expected on this port` with FLUSHED 40, since the count ran from B's last decision. arb_rejoin_timer_lost_both passes |
| RTL whose flushes restart the rejoin timer | the three cases | arb_rejoin_silent_live alone, as on 09fa942 |
| the model before this section, with no rejoin timer, on ca53cdf | the three cases | `port 0: number 13 in frame 1: message 98 not expected on this port` and `port 0: number 25 in frame 24: message 27 not expected on this port`. arb_rejoin_timer_lagging_live passes |

The model self-test runs five scenarios of the rejoin timer. It fails 12 of their checks on the model before this section, 6 on a model that counts from the live line's last decision alone, 3 on one whose flushes restart the count, and 2 on one that starts no gap timer at the expiry.

arb_jump_then_line_rejoins failed on ca53cdf and on b36e9cd in its form with RESYNC_TIMEOUT 2 us. Its expectations were written for a rejoining head held with no timer. B is silent from packet 6 to 39, so 2 us after A's first hand-over the timer made A live, A's jumped head ended its hold as a second gap, A took its 16 jumped copies and B's true copies after its silence were duplicates. The model followed the RTL there and every port check passed. Only the case's own lines failed.

| counter | expected | measured |
|---|---|---|
| GAPS | 1 | 2 |
| RESYNCS | 1 | 0 |
| A.TAKEN | 6 | 22 |
| B.TAKEN | 10 | 0 |
| B.DUPLICATES | 6 | 16 |
| LINE_STATE | 0x9 | 0xA |

With the model before this section the case failed on its ports as well (`port 0: number 7 in frame 6: message 34 not expected on this port`).

B resynchronizes beside the rejoining line only when its first copy after the silence comes more than RESYNC_TIMEOUT after the last take, so that the resync count has expired, and less than RESYNC_TIMEOUT after A's first hand-over, so that the rejoin timer has not. In this traffic the first span is 203 us and the second 35 us. Two cases now use the same traffic:

- arb_jump_then_line_rejoins runs with RESYNC_TIMEOUT 100 us and 100 us of drain. B's packet 40 resynchronizes and every later copy of B restarts the timer. Once B's traffic ends, the timer makes A live 100 us after B's last decision, A's held head ends its hold as a second gap of 2^20 - 16 from number 1,050, and A takes its 16 jumped copies. Every port then receives messages 40 to 49 a second time under the jumped numbers, with 34 to 39 ahead of them and out of feed order. This is the weakness of a jump that passes its CRC, since the unit cannot tell jumped copies from new messages. The testbench allows every message one delivery in feed order, so the case fails on its ports and statistics although each of its eleven expectations holds. It stays failing in the short set.
- arb_jump_then_line_rejoins_held runs with RESYNC_TIMEOUT 160 us and no drain. B resynchronizes in the same way, and the timer would expire about 44 us after the final register reads, so A's jumped copies are still held at the end and every message is sent once. It shows that B's decisions keep restarting the timer while A holds.

| case | result on b36e9cd | result on 09fa942 | result on b36e9cd with a rejoin timer that no live decision restarts |
|---|---|---|---|
| arb_jump_then_line_rejoins | fails with 191 errors, all from the second delivery. On each port messages 40 to 49 come where the model orders 34 to 39 first (`port 0: number 7 in frame 6: message 40 expected with number 12..14`), 34 to 49 come again 100 us after B's last copy (`port 0: number 17 in frame 16: message 34 repeated or out of order`), NEXT_SEQ is 33 against 22 to 24, and 7 statistics counters are one to three above the model. Its expectations hold (GAPS 2, gap_log1.first 1,050, gap_log1.count 0xFFFF0, RESYNCS 1, A.TAKEN 22, B.TAKEN 10, B.DUPLICATES 6, LINE_STATE 0xA) | fails with 109 errors, A's copies never taken (`line 23: GAPS is 1, expected = 2`, A.TAKEN 6, LINE_STATE 0x9), and the ports, where the model releases A's copies | fails with the same 191 errors, A's copies sent 100 us after A's first hand-over and 13 us after B's last copy |
| arb_jump_then_line_rejoins_held | passes in 5 s, A.TAKEN 6, B.TAKEN 10, RESYNCS 1, LINE_STATE 0x9 | passes, since this arbiter never ends a rejoin by time | fails with 157 errors, A's copies sent 160 us after A's first hand-over (`port 0: number 17 in frame 16: message 34 not expected on this port`), and the statistics adding up to 32 against TAKEN less UNMATCHED of 16 |

Both RTL copies were built and run outside the repository and not kept.

What these cases do not show:

- The expiry is held to the case margin (80 ns) by the variants, so a timer a few cycles off the RESYNC_TIMEOUT + GAP_TIMEOUT + 3 cycles of the specification passes. The arbiter unit bench holds the take to that bound beside a silent live line and to RESYNC_TIMEOUT + GAP_TIMEOUT + 5 cycles on a line that flushes.
- The bound of a message released by the timer is the model's construction from the figures for held messages. The specification gives when the held head is taken and how the run follows, but no bound from the pins.
- No timer hold end waits for copy room or the gap log, and no heartbeat meets a run released by the timer. A case of arb_rejoin_timer_lost_both with HEARTBEAT of 1 to 5 us on every port, run on b36e9cd outside the repository and not kept, fails on five ports with `port 0 heartbeat at 455.442 us: number 25, the port's next message takes 28..28`. That heartbeat started during the hold, before A's first released frame (number 25, at 456.754 us), which the path-clear rule allows. The heartbeat check takes a held message as handed over from its own arrival and not from its release, so it needs the release time before such a case can pass. The check of frames behind a heartbeat also times a frame from its message's own arrival, so a released frame that waits behind a heartbeat would fail its 960 ns. This was read in the code and not run, since no released frame of that case waited behind a heartbeat.
- FLUSHED and the gap count of arb_rejoin_silent_live are pinned at this RTL's values, so a flush point moved within its band fails the case, although the specification allows it.
- No case has the live line deciding at intervals just below and above RESYNC_TIMEOUT while the rejoining line holds. The model self-test covers that restart, the RTL only through arb_rejoin_timer_lagging_live.
- The full-length cases were not run with the rejoin timer.
- A message taken twice, as after a jump that passes its CRC, is not modelled, so arb_jump_then_line_rejoins cannot pass, and its port errors mix the real second delivery with the model's feed order.
- arb_jump_then_line_rejoins_held passes on 09fa942 as well. What it catches is shown only by the RTL copy above, and its 44 us between the final reads and the expiry depends on how long those reads take.

## Statistics and ring margin cases

stats_back_to_back sends every message with one symbol, one message a packet, alternating between the lines while A's lag sweeps across a packet time. Two takes then meet in consecutive core cycles (`stats_spacing` is 1), and the counter must read 80. The probe behind `stats_spacing` watches the update input of the statistics unit, so the netlist build reports no spacing. With the counter forwarding removed in a copy of rtl/, this case reads 44, and m6_alternating_lines and s1_filler_copy fail the sum check (77 of 80 and 770 of 781). With instrument 20 counting two per message in a copy of rtl/, duplicates and table_edits fail, which the old check of the first 16 instruments could not see.

The feed drivers deliver no faster than nominal unless `paced` is given, and ref_clk is nominal, so at most 100 ppm of the clock offset can be shown. Full-length runs (`sim/tb/run_cases.py --mode full --jobs 4`) at commit a85b259, with run times on a shared machine:

| case | traffic | port falls behind | first drop | dropped after it | run time |
|---|---|---|---|---|---|
| full_24_every_port, FLUSH_TIMEOUT at reset | 6.8 ms, 24 bytes | 1.078 % | 5,477 us | 112 of 6,610 (1.69 %) | 140 s |
| full_worst_mix_past_margin, paced at +100 ppm | 11.3 ms, 128 x 10 and 49 | 0.0104 % | none | none | 209 s |
| full_mixed_every_port | 3.0 ms, 24 to 128 | -0.006 % | none | none | 102 s |
| full_table_line_rate | 3.0 ms, 24 to 128 | -0.007 to 0.012 % | none | none | 224 s |

A port that takes every message never needs more frames than the feed that carried them, because it packs the same messages in the same order and closes a frame only when the next message does not fit. The packing loss of the worst mix therefore appears on the feed as well, and the worst-mix case falls behind by its clock offset alone. The table's full_24_every_port row was run with FLUSH_TIMEOUT at its earlier reset value of 1,000 cycles. With the reset value of 1,400 cycles the case passes, with no port behind and no drops (port frames of 60 messages).

## Settings at APPLY

Writes of a port's shadow registers and of UNIT_MAC, UNIT_IP, UNIT_UDP, FEED_GROUP_A, FEED_GROUP_B and FEED_PORT are staged in the testbench as the unit holds them. An APPLY takes the staged values of the ports whose bit n is set, and of the globals when bit 16 is set, into a new settings period of every port that it concerns (bit n, bit 8 + n, or bit 16 for every port). A restart bit also starts a new numbering in that period. The frame limits and the enable bit are followed with the header fields, and the feed groups and ports as given under Reconfiguration under traffic.

A period begins at its boundary on the port. Where the RTL has the apply_boundary pulse, the boundary is the pulse, capped at 200 core cycles after the write. Otherwise it lies anywhere in those 200 cycles. Each port is then checked as follows.

- A frame carries the header settings, limits and numbering of exactly one period. It is decoded with the settings of every period that its first message allows, from the previous frame's period on, and the first decode without errors whose first number fits that period's numbering is taken. A frame that fits no period fails on its header fields or on its numbers.
- A frame whose first message reached the pins after the boundary must carry the new settings. One whose first message reached them more than the largest pin-to-port delay before the boundary must carry the old ones.
- A frame with the old settings holds no message that reached the pins after the boundary, because the boundary closes the open frame. A frame that a boundary may have closed is not taken as closed for no reason.
- A message that surely reached the port before a restart boundary is required in the old numbering, and one that surely reached it after is required in the new numbering, counted from 1. A message in between is optional in both.

The largest pin-to-port delay comes from the latency figures of the specification. A held message whose gap a 128-byte copy fills reaches its port 634 ns plus GAP_TIMEOUT after its last byte at the pins (834 ns at the cap), and the case margin (80 ns) is added. The smallest is taken as 0, because no message is forwarded before its last byte has arrived. Either settings set is therefore accepted for a frame whose first message reached the pins within about 0.9 us before a boundary, where the earlier check accepted the settings of any APPLY that ended from 3 us before to 200 ns after a frame's first message.

The boundary check pairs the APPLY words sent with the writes that the core carried out, in order, and each port that a write concerns with the port's first apply_boundary pulse at or after the write. A port with no pulse, or with one more than 200 core cycles (APPLY_BOUND_CYCLES in tb_main.cpp) after the write, fails the case. An APPLY cut by a core reset is not judged. Every APPLY gives a line in the log, and each APPLY of the case also one on stdout, with the delay of each port and the closed frames queued at the write. A build without the pulse fails every case that writes APPLY during traffic.

After a restart the first message for the port is number 1, whether the port sends it or drops it, so a drop right after the boundary shows as a gap in the new numbering. When no message is taken after the last restart, NEXT_SEQ is not checked and the log says so.

| case | APPLY during traffic | measured beyond the model |
|---|---|---|
| apply_restart | every port, with restarts of ports 0 to 3 and then of 0 and 7, mixed lengths at 0.6 of line rate | |
| full_apply_session_restart | port 0 to session 0x6000 with a restart, every port taking every 24-byte message at line rate | GAPS 0 |
| apply_queue_full | ports 0 and 1 with one and two 120-byte messages a frame at line rate, so their 32 header slots stay full of closed frames. Each port gets a new header with a restart into that queue, and 11 us later a new session with a restart while frames of the old template still wait | slot count of 32 at each of the four writes |
| apply_destination | DST_MAC, DST_IP and DST_PORT of port 3 alone, no restart, 24-byte messages at line rate | frames with the new header |
| apply_two_ports | ports 2 and 5, one on each side of the die, in one write, first without and then with a restart, mixed lengths at line rate | frames with each APPLY's settings on both ports |
| apply_restart_global | a restart of port 4 alone while its new SESSION and MAX_PAYLOAD are staged, then the globals alone (UNIT_IP, UDP source port, TTL), then port 4 alone | frames with each APPLY's settings |
| apply_slots_every_port | seven words of every kind about 1 us apart, while every port closes a one-message frame every 20 core cycles and keeps its slots full | slot drops on ports 0 and 7 |

The APPLY times of apply_queue_full were chosen from the slot count, which stays at 32 for about 1.4 us at a time. A change of port or transmit timing can move those windows, and the case then fails its `queued` expectations rather than passing with a shorter queue. The lower bound from the frames on the wire reads 31 there, because the last frame to close did so within the delay window.

We ran every case above on the RTL of the release (commit 7f22045), which has no apply_boundary pulse, and on the RTL with the boundary (commits 84ede63 and 8b727c9, with the same figures). The short set and the full-length set ran in full on both of those.

| case | release RTL | RTL with the boundary | boundary delay |
|---|---|---|---|
| apply_restart | fails, boundaries not observed only | passes | 21 cycles, every port |
| full_apply_session_restart | fails, 53 errors | passes | 21 cycles |
| apply_queue_full | fails, 99 errors | passes, 32 frames queued at each write | 21 cycles |
| apply_destination | fails, 2 errors | passes | 21 cycles |
| apply_two_ports | fails, 91 errors | passes | 21 cycles |
| apply_restart_global | fails, 9 errors | passes | 21 cycles |
| apply_slots_every_port | fails, boundaries not observed only | passes | 21 cycles, 25 on every port for one word |

apply_restart and apply_slots_every_port change no header field, so without the pulse they fail only because the boundary is not observed. The other cases also fail on the release RTL because a port applied without a restart does not close its open frame, and because new header settings wait for a free template area:

```
ERROR port 3 frame 8 at 354.186 us: message 45 reached the pins at 351.083 us, after the boundary of APPLY 1 (350.992 us at the latest), in a frame with the settings from before it
ERROR port 0 frame 255 at 658.314 us: packet session 0x6000
  port 0 frame 17 at 460.138 us: session 0x5000, numbers 1..60, messages 1001..1060, settings of APPLY 0, numbering 0, ...
```

The first line is from apply_destination. The second is from apply_queue_full, where 24 frames of port 0 and 27 of port 1 that opened after the second APPLY still carry the session of the first, because the new template waits until the frames of the old one have been sent. The third is from full_apply_session_restart, whose first frame after the restart carries the old session with numbers from 1.

The checks were also run on bad inputs, in copies that were built by hand and not kept. Each copy ran apply_queue_full, apply_destination, apply_two_ports and apply_restart_global, the last two rows also the cases named there, and every case failed except where the table says otherwise.

| change | first failure |
|---|---|
| APPLY_BOUND_CYCLES set to 5 | `APPLY 0 (0x100ff) at 144.142 us: port 0 boundary 21 core cycles after the write, bound 5` |
| apply_boundary held low in a copy of rtl/ | `APPLY 0 (0x100ff) at 144.142 us: port 0 shows no boundary`, and smoke fails the same way |
| boundary taken 5 us after the pulse in the model | frames with the new header where the old one was due, for example `destination MAC 0x21122334455` |
| boundary taken 5 us before the pulse in the model | frames with the old settings where the new ones were due, or holding a message from after the boundary |
| open frame closed only on a restart, in a copy of rtl/ | apply_destination, apply_two_ports and apply_restart_global, `... in a frame with the settings from before it`. apply_queue_full passes, because its ports close every frame at once or restart |
| number 2 for the first message after a restart, in a copy of rtl/ | every case with a restart, apply_restart and apply_slots_every_port too, on the UDP checksum and on `number 2 in frame 67: message 152 expected with number 1..1`. apply_destination passes, because it has no restart |

What these cases do not show:

- The delay was 21 cycles for every word but one. No case has an APPLY reach a port while a build is still under way, because two APPLY writes at 25 MHz SCLK come at least 68 core cycles apart, so the 162-cycle worst case that the specification derives is not approached.
- A frame check cannot place the switch within the delay window. It shows that frames switch no later than the pulse and no more than about 0.9 us before it, so the pulse that the delay is measured from is confirmed to that accuracy.
- The write cycle is the host's apply_write, and the queue count reads slot_write and slot_read inside each repack unit. These are internal names, and renaming them breaks the build.
- An APPLY that concerns a port through bit 16 alone is taken to need a boundary on that port, as the interface states for the global shadows.
- Two APPLY writes that share one boundary are paired with the same pulse, but no case writes them that close together.

## Message-type mask

The testbench holds the type table as the host wrote it: 256 entries of two 8-bit copies, all ones after configuration and kept over core resets and host_reset_n. Every TYPE_PORTS word, APPLY write, core reset and TYPE_PORTS read is replayed in time order after the run, because the boundaries of the APPLYs are known only then. A write places the pass bits of each selected port in that port's inactive copy, the copy its last APPLY does not name in PORT_CONTROL bit 1. It is refused for a port while an APPLY of the port waits for its boundary (from the write to the boundary plus 100 ns for the busy flag to return), and a word whose core time may fall either side of that window may or may not land. A word from 300 ns before a core reset to 100 ns after it lands whole or not at all. After a core reset every port builds its first template and refuses the write meanwhile. A word whose last nibble comes 40 to 100 ns after the reset ends is refused, one up to 400 ns after it may be, and a later one must land. Such an entry keeps both values until a read shows which one it holds. A core reset keeps every port on the copy of its last APPLY, and sys_rst returns every port to copy 0.

Each settings period of a port takes the table as it stood at its APPLY write, since the active copy cannot change until the next APPLY. A message is checked against the mask of every period that its arrival window allows within its numbering, so after a flip with a restart a message delivered in the old numbering must pass the old mask and one in the new numbering the new mask. It is required only where every such period and every entry value passes it, and optional where some do. TYPE_FILTERED must lie between the required messages that every period removes and the messages that any period may remove, which is an exact count wherever the windows do not meet a boundary.

A message looked up before a TYPE_PORTS write must land in the ports before the next APPLY boundary, or it would be decided against a copy that the write changed. tb_top measures the longest time from a lookup request to the message's first beat in a port's landing register and the shortest time from a write of the type table RAM to the next boundary of any port after a later APPLY write. The case fails if the first is not below the second, and the `MASK` line prints both. A first beat that no lookup explains also fails the case.

| case | at the pins | result on rtl/ of 1a0ccc2 |
|---|---|---|
| full_mask_every_port | mode full, 3 ms of mixed lengths at line rate, every port taking every symbol through its own random mask over all 256 types | passes, TYPE_FILTERED 2,076 to 2,587 a port and equal to the model, ports at 0.72 to 0.89 million messages per second for 1.58 per line, worst latency 502 ns, no drops |
| mask_flip_restart | new random masks written into copy 0 during 24-byte traffic at line rate, then one APPLY moving every port to copy 0 with a restart on ports 0 to 5 and none on 6 and 7 | passes, boundary 21 cycles on every port |
| mask_only_port_filters | every symbol on port 0 alone, both copies of port 0 passing types 0 to 127 | passes, TYPE_FILTERED 137, UNMATCHED 0, statistics equal to the model |
| mask_pass_none | port 3 passing no type | passes, no frame and NEXT_SEQ 1 on port 3, TYPE_FILTERED 115 |
| mask_write_race | types 5 to 8 only, 40 bursts of the four entries with every port selected at line rate, then the whole table twice | passes, 928 words written into inactive copies and no message decided by them |
| mask_copies_readback | entry 0x41 written for ports 0 to 3, ports 0 and 1 moved to copy 1, the entry written again with every port selected, each step read back with explicit values | passes |
| mask_cut_lock_loss | 38 one-word writes with a PLL lock loss 0 to 480 ns after the word, the later ones 3 ns further into the reference period each | passes, 35 writes met the reset, 17 did not land (resets 68 to 124 ns after the last nibble) and 18 did (128 ns on), no entry torn, every repeat completed |
| mask_write_then_apply | TYPE_PORTS words followed at once by their APPLY with CS_N high for 40 ns, beside the held messages of s1_filler_copy | passes, 41 cycles lookup to landing, 84 cycles write to boundary |
| mask_refused_after_reset | 14 one-word writes, each after its own 1 us reference stop, with the last nibble -20 to 1,000 ns from the end of core reset | passes on rtl/ of 7687cd9. The word at -20 ns is lost (HOST_ERROR 0x2), those from 0 to 140 ns are refused (0x8, entry unchanged) and those from 160 ns on land |

The short set (59 cases) passes on the merged RTL, and so do full_mask_every_port and full_24_every_port, the latter with every mask at its reset value. The other full-length cases were not run with the mask. The smoke case passes on the synthesized netlist of the same RTL (make netlist-smoke), which has no mask probes and reads VERSION, TYPE_PORTS and TYPE_FILTERED at its pins.

Across the short set the longest lookup to landing was 41 core cycles (s1_filler_copy and mask_write_then_apply), and the shortest table write to boundary 84 cycles (mask_write_then_apply). The specification derives at least 93 cycles from 700 ns between the last TYPE_PORTS word and its APPLY word, taken there as 87 core cycles. At the 10 ns core period 700 ns is 70 cycles, which gives 70 - 14 + 20 = 76 cycles by the same steps, below its bound of 80 cycles from lookup to landing. The measured 84 cycles agree with 70 cycles between the two words. The assertion held in every case run, but the margin the specification claims is not established by its own arithmetic.

The short cases cannot fill the copy engine's queue, which decides the longest time. The unit bench tb_copy (sim/unit/arbiter) drives the copy engine with the lookup, a bus slice and one port, pushing 128-byte messages whenever the room flag allows. It counts from the type read, in the cycle after the lookup request, to the port's first-beat decision, in the cycle its landing register holds the beat, and fails above the specification's 102 cycles or at or above the switch hold that the lookup's TYPES_SETTLE gives (TYPES_SETTLE + 2). On rtl/ of 754c245 it measures 102 cycles with four pushes in consecutive cycles and 101 with the arbiter's pairs of consecutive takes, against a hold of 114. On rtl/ of 9b6e8c9 the hold is 98 and both figures fail. From the lookup request, as tb_top counts, each figure is one cycle more.

The checks were also run on bad inputs, each in a copy built by hand and not kept: the RTL before the mask, copies of the mask RTL with one change (the same files as the merged rtl/), and one build of the testbench with a changed model.

| change | run | first failure |
|---|---|---|
| rtl/ of 77f1248, which has no mask | the six short mask cases then written, apply_destination, r1_qspi_writes | `VERSION 0x00010000`, TYPE_PORTS reading 0, and on mask_pass_none `port 3: number 1 in frame 0: message 0 not expected on this port` |
| parser takes the type from byte 3 (the flags) | mask_flip_restart, mask_only_port_filters, mask_copies_readback | `port 0: number 4 in frame 0: message 3 not expected on this port` |
| model takes the type from byte 3 | mask_flip_restart, mask_write_race fail, mask_pass_none passes | `message 4 expected with number 5..5` |
| copy engine sends only when a selected vector is not zero | mask_only_port_filters | `port 0: TYPE_FILTERED 0, model 137..137`, and the assertion, whose lookups then find no beat |
| merge writes copy 0 of every selected port | mask_copies_readback, mask_write_race (mask_flip_restart passes, all its ports being on copy 1) | `read 0x000d04 gave 0x0000fafa, expected 0x0000FAFF` |
| [23:16] of TYPE_PORTS read as 0 | mask_copies_readback, mask_pass_none | `ports using copy 1 should read 0x08 in [23:16]` |
| HOST_ERROR bit 3 set by every TYPE_PORTS write | mask_write_race, mask_flip_restart | `HOST_ERROR 0x8 after configuration`, and at the end `HOST_ERROR bit 3 is 1, but the model refused no TYPE_PORTS write` |
| port decides by copy 0 whatever its limits hold | mask_flip_restart, mask_copies_readback | `port 0: number 4 in frame 0: message 3 not expected on this port` |
| TYPE_FILTERED not counted | mask_pass_none, mask_only_port_filters | `port 3: TYPE_FILTERED 0, model 115..115` |
| type table RAM written 63 cycles after the lookup reports the write done | mask_write_then_apply | `a lookup took 41 core cycles to land in the ports, and a type table write came 21 cycles before an APPLY boundary`, with every message check passing |
| ports' APPLY busy flags held at 0 where mdf_top registers them for the host (planted bug M011) | mask_refused_after_reset | `TYPE_PORTS[19] read at 418.934 us gave copies 0xc3/0xff (copy 1/copy 0), model 0xff/0xff`, and HOST_ERROR 0x0 after each of the four words from 40 to 100 ns |
| model requiring every word after 100 ns from the end of core reset to land | mask_refused_after_reset | `TYPE_PORTS[23] read at 579.014 us gave copies 0xff/0xff (copy 1/copy 0), model 0xc3/0xff`, and `HOST_ERROR read at 577.534 us gave 0x8, but the model refused no TYPE_PORTS write` for the words at 120 and 140 ns |

What these cases do not show:

- No case refuses a TYPE_PORTS write during an APPLY. A write that follows an APPLY is in a transfer of its own and reaches the core at least 70 cycles after it, while the boundary came 21 to 25 cycles after the APPLY write and the host's hold adds 7 cycles. Only the refusal during the first template build after a core reset is reached from the pins (mask_refused_after_reset), and no read has shown a port waiting in [31:24]. The unit benches were not run for this work.
- A boundary window is about 0.9 us wide at the pins, so a message near a flip is optional in both masks. A port that applied the new mask one message early or late, without a restart, would pass unless TYPE_FILTERED left its range.
- The lock-loss sweep places the reset by the pins. Which cycle of the read-modify-write each reset met is not observed, only that the outcome turns once, between resets 124 and 128 ns after the word.
- The landing probe reads bus_stage_valid and bus_stage.sop inside each repack unit and types_we inside the lookup. Renaming them breaks the build, and a copy engine that sends a beat for a lookup with an empty bitmap, or none for one that has a bitmap, shows only as a wrong figure or an unmatched beat.

### TYPE_PORTS word time

A TYPE_PORTS word must be finished in the core before the next word can complete at the pins, or that word is dropped. tb_top times every TYPE_PORTS word in core cycles. The first cycle is the one in which the word's last rising SCLK edge toggles the request, which is the cycle that the host's first synchronizer flop (toggle_sync_ff1) closes, and the last is the one that toggles the acknowledge (ack_toggle). A write that is written back then takes 15 cycles with no lookup in the way: two in the synchronizer, four in the handshake and the register decode up to the strobe, seven in the lookup up to types_done, and two for the done to reach the acknowledge. A read, like a write carried out as a read, has no write step and takes 13 cycles, five of them in the lookup. tb_top takes a write as carried out as a read when the lookup raises no types_we for it. A wait is a cycle in which the lookup's read or write step meets a lookup request, and a run of requests in consecutive cycles that meets a word is counted from its first cycle, even one before the word.

A case fails when a word takes more than 23 cycles, when a write that is written back takes other than 15 cycles and one per wait, when a read or a write carried out as a read takes other than 13 cycles and one per wait, when a word is acknowledged without reaching the type table or overtaken by the next one, or, in a case without a core reset, when the writes that reached the core are fewer than those sent. A word that met a core reset is counted and not timed. The second `MASK` line gives the worst word, the writes, the writes carried out as reads and the reads with the worst of each, the times of the writes with no wait, the most waits and the longest run.

The driver also finds each timed write among the words sent, by its entry and by the time of its last nibble, which must lie within 50 ns of the word's first cycle. A case fails when a write matches no word sent, when the lookup carries out as a read a write whose bits the model surely places in a port, or when it writes back a write that no port it selects can take. A write near a core reset or an APPLY boundary, which the model may refuse or not, may go either way. A write wrongly carried out as a read is therefore caught by this check, and also by the reads of its entry at the end of the case when its bits differ from the entry's.

| case | worst word | writes | carried out as reads | reads | most waits | longest run |
|---|---|---|---|---|---|---|
| full_mask_every_port | 15 | 256, 15 | none | 256, 13 | 0 | 0 |
| mask_burst_after_reset_0 | 16 | 693, 15 and 16 | 10, 13 | 968, 14 | 1 | 1 |
| mask_burst_after_reset_110 | 16 | 699, 15 and 16 | 5, 13 | 968, 14 | 1 | 1 |
| mask_burst_after_reset_220 | 16 | 704, 15 and 16 | none | 968, 14 | 1 | 1 |
| mask_copies_readback | 15 | 2, 15 | none | 21, 13 | 0 | 0 |
| mask_cut_lock_loss | 15 | 313, 15, and 25 words met a core reset | none | 502, 13 | 0 | 0 |
| mask_flip_restart | 16 | 512, 15 and 16 | none | 256, 13 | 1 | 1 |
| mask_only_port_filters | 15 | 512, 15 | none | 256, 13 | 0 | 0 |
| mask_pass_none | 15 | 256, 15 | none | 256, 13 | 0 | 0 |
| mask_refused_after_reset | 15 | 5, 15, and 2 words met a core reset | 7, 13 | 62, 13 | 0 | 0 |
| mask_write_race | 16 | 928, 15 and 16 | none | 256, 13 | 1 | 1 |
| mask_write_then_apply | 15 | 16, 15 | none | 7, 13 | 0 | 0 |

The table gives the figures of make sim and make sim-full at commit 316acc6, whose RTL is that of release 1.1, where each writes column gives the count and the times seen. Every case that writes no TYPE_PORTS word reads entries 0 and 255 at the end in 13 cycles. The writes carried out as reads are those that reach the core while every port builds its first template after a core reset, and each takes 13 cycles. A netlist build has no probes of the host and the lookup, so its `MASK` line says that the words are not timed, and a case that writes TYPE_PORTS fails there. The smoke case writes none and passes on the netlist.

The check was run on five bad inputs, copies of rtl/ with the type table machine of the lookup changed, built and run by hand and not kept. In the first two the machine holds its read and write steps for extra cycles without a lookup, and they were run before reads were held to 13 cycles. The last three were run with this check on the eleven mask cases of make sim and the smoke case.

| change | run | first failure |
|---|---|---|
| each step held 2 cycles more | mask_write_race, mask_flip_restart, mask_write_then_apply, mask_copies_readback | `TYPE_PORTS write acknowledged at 117.722 us took 19 core cycles from the QSPI side with 0 waits, against 15 and one more for each wait`, with every other check passing |
| each step held 5 cycles more | mask_write_race, mask_write_then_apply | `took 25 core cycles from the QSPI side with 0 waits, bound 23`, and `464 TYPE_PORTS write words reached the core, 928 were sent`, since every second word of a burst meets the last one outstanding and is dropped (HOST_ERROR 0x2) |
| done of a read one cycle later, which also delays a write carried out as a read | every mask case and smoke | `TYPE_PORTS read acknowledged at 249.762 us took 14 core cycles from the QSPI side with 0 waits, against 13 and one more for each wait` in mask_copies_readback, and `TYPE_PORTS write carried out as a read acknowledged at 320.454 us took 14 core cycles` in mask_burst_after_reset_0, with every other check passing |
| no write written back (types_merge_write held at 0) | every mask case and smoke | every mask case fails on the reads of the entries, and the smoke case passes. The write check gives `TYPE_PORTS[65] write acknowledged at 251.152 us was carried out as a read, but the model takes its bits into a port` in mask_copies_readback, with every write taking 13 cycles |
| every write written back, refused or not (types_merge_write from types_write alone) | every mask case and smoke | `TYPE_PORTS[19] write acknowledged at 416.494 us was written back, but the model takes its bits into no port` in mask_refused_after_reset, and the same check alone fails mask_burst_after_reset_0. The other cases pass. mask_burst_after_reset_110 refuses words only where the model may refuse them or not |

What these cases do not show:

- No short case waits for more than one lookup in a word, and no run of lookup requests that meets a word is longer than one cycle, so the 23-cycle bound for runs of four is not approached at the pins. The lookup unit bench drives those runs.
- Only the refusals during the first template build after a core reset make a write be carried out as a read at the pins. No case sends a write that selects no port.
- The count starts with the core cycle in which the SCLK edge falls, so a count of 15 is between 14 and 15 core periods from the edge itself. On the board the first synchronizer flop may take the toggle one edge later, which the simulation does not show.
- The probe reads toggle_sync_ff1, ack_toggle and held_addr inside the host and types_state, types_we and the type strobes inside the lookup. Renaming them breaks the build.

### Bursts after a core reset

After a core reset every port builds its first template, about 20 core cycles, and refuses TYPE_PORTS words meanwhile. A refused word must not hold that build up. Each of the three mask_burst_after_reset cases places eleven bursts of 64 words (one QSPI write burst, a word every 320 ns) after reference stops of 1 us, one burst to a stop. The first word's last rising SCLK edge comes 10 ns later after each stop, so the cases together cover 0 to 320 ns from the end of core reset, which is every core cycle of the word period. Every port takes every symbol at line rate in frames of eight messages, and no port may drop a message.

The model refuses a word of a burst as it refuses a single word: surely from 40 to 100 ns after the end of core reset, perhaps from -300 to 400 ns, and never later. Only the first word of a burst can fall in that window, so the other 63 must land. `mask_read` reads them back while the lines are down.

A reference stop spoils the feed clock check of its 100 us window, and both lines then stay down for the whole next window. We therefore place the stops two to a window, 48 us apart, in every other window. The model takes a feed frame that ends within 20 us of the next core reset as doubtful, and the 48 us leave about 11 us of certain frames after the first reset of each pair.

| case | first word after core reset | rtl/ of 754c245 | rtl/ of 9b6e8c9 |
|---|---|---|---|
| mask_burst_after_reset_0 | 0 to 100 ns | passes in about 10 s. HOST_ERROR reads 0x8 after every burst, 56 port refusals are required by the model, every first template comes 20 cycles after the reset, no drops | fails with 235 errors. The bursts at 0, 10 and 20 ns hold every port's first template for 2,130 to 2,133 cycles, 12 to 23 required messages a port are missing after each of them, and 186 entries read back unchanged where the model requires the burst's words |
| mask_burst_after_reset_110 | 110 to 210 ns | passes in about 10 s. HOST_ERROR reads 0x8 up to 150 ns and 0 from 160 ns | passes |
| mask_burst_after_reset_220 | 220 to 320 ns | passes in about 10 s. HOST_ERROR reads 0 | passes |

On rtl/ of 9b6e8c9 a refused word is written back with no bit enabled, which raises the settle flag of the type table, and the first build waits for the flag to drop. Each later word of the burst meets ports that still build, is refused and raises the flag again, so the ports take no message until about 1 us after the burst. Only a first word that reaches the core within a few cycles of the start of the build sets this off, which is why the two later cases pass on that RTL.

What these cases do not show:

- The model's refusal window is wide (up to 400 ns) where the RTL turns between 150 and 160 ns, so a first build somewhat longer than specified still passes the entry checks. The first-template check bounds it at 200 cycles, and the cases expect fewer than 30.
- No burst selects fewer than all ports. Every port builds its first template at the same time, so a partial select meets the same refusal.

## Heartbeat

The model predicts the heartbeats of each port from its reference events, as the specification lists them: every apply_boundary pulse of the port (the first template after a core reset among them), the end of the port's transmit side being busy, and a subscriber link that comes back. A heartbeat is due 100 x HEARTBEAT core cycles after the latest one. Times are kept as the time at which a heartbeat started then would reach the pins. The transmit side is busy from each frame close or heartbeat start until the last byte of everything queued has left the pins, so every frame and heartbeat on the wire gives a reference from its end, and the first byte of a heartbeat due then comes 118 to 154 ns after that end plus the interval (118 to 136 ns from the specification's crossing of the sending level and its start-to-pins time, and up to 154 ns where a synchronizer resolves late). No other reference can come before the end of the item on the wire before it, so a boundary or a link that comes back while the transmitter is busy counts from that end instead. A pulse counts as a reference 110 to 150 ns before the pins (the 126 ns from start to pins, 8 ns for the next tx_clk edge, and the 16 ns of the specified accuracy).

A due heartbeat starts once the path to the ports is clear. Every copy at the feed pins, on either line, may hold the path from its last byte for 134 + 20 + GAP_TIMEOUT + 120 + 1,020 + 10 + 30 ns and the case margin, which is the way to the arbiter, the hold, the decision and lookup, the 102 core cycles to a port's first-beat decision, its input register and the 3 cycles after it. Each heartbeat is then checked as follows.

- Its first byte follows the end of the item before it on the wire by at least the shortest interval of the epoch and 118 ns, since it starts only on a transmitter that has been idle for the interval. A heartbeat that does not fails the case and counts in `heartbeat_busy_starts`.
- It comes no earlier than it is due. It comes no later than the end of the busy path after its due time.
- It is required when nothing can come before it: no boundary or link change in its window, no first message of the next frame on the wire arriving at the pins before its latest start, and at least 2 us left before the epoch or the run ends. It is not expected when that first message was surely handed to the arbiter (134 ns after its last byte at the pins) before the earliest start. Otherwise it may come or not.
- None is sent while the port's HEARTBEAT is 0, its applied enable bit is clear, its link is down or before its first boundary of the epoch.
- Its 64 bytes equal a heartbeat built by the model from the settings of its period (or of either period when a boundary falls in its window), with the sequence number seen. That number must lie between one more than the port's messages surely handed to the arbiter before the heartbeat's earliest start and one more than those that may have reached the pins before its latest start, counted in the numbering of its period. Numbering and session after a restart therefore give 1 and the new session until the first message arrives. The heartbeat's own interframe gap and TX_ER are checked as for frames.
- HEARTBEATS at the end lies between the heartbeats of the last epoch whose start falls before the word's fetch window (the last 1.5 us of the read) and those that can have started by its end, a heartbeat reaching the pins at the start-to-pins delay after its start because it never waits for the transmitter.
- A frame completed by a message on an idle port that starts right behind a heartbeat starts within 960 ns of that message's last byte (specification, Latency).

What is not checked:

- A subscriber link change can take effect anywhere within the bounds of the specification (Heartbeat, see Subscriber link below), and a heartbeat may come or not in that window.
- Under traffic the path is rarely clear by the bound above, so a heartbeat of a quiet port during full-rate traffic is only held to its earliest time and its content. `heartbeats_in_traffic` shows that such heartbeats are sent.
- The path-clear condition is seen at the pins only through the number of a heartbeat sent while a message for the port is on its way and through the 960 ns bound. A heartbeat that starts while a message for another port is undecided is not caught.
- The TX reset alone cannot be reached from the pins (the repository README, Known issues, item 10), so the loss of queued heartbeats in it is left to the repack unit bench. A core reset is checked, with heartbeats due within 2 us of it optional.

The table gives each case on the RTL of commits 1b826dd and b36ca4d merged (the idle-transmitter heartbeat and the subscriber status reset), where every short case passes, and on the RTL of 5f8a235, which starts a heartbeat one interval after the previous start or frame close whether or not the transmitter is idle. Every case of the table runs in under 15 s and is in the short set.

| case | at the pins | result on 1b826dd and b36ca4d | result on 5f8a235 |
|---|---|---|---|
| hb_idle_interval | ports 0, 1, 2, 3 and 5 at 1, 3, 7, 16 and 40 us, idle for 80 us after a short burst, the others off | passes, 184, 85, 40, 18 and 7 heartbeats, first bytes 128 to 136 ns past the interval after the end of the item before over 329 pairs, none on the ports with HEARTBEAT 0 | fails, heartbeats 424 ns after the end of the one before |
| hb_drop_gap | port 0 with MAX_MESSAGES 1 (slot drops) and port 1 with MAX_PAYLOAD 264 (ring drops) at full rate for 43 packets, then quiet | passes, the first heartbeat of each port carries a number past the last one in a frame | fails on the spacing |
| hb_apply_restart | a new session with a restart on quiet port 3, then 10 messages | passes, number 1 and session 0x7003 until the messages arrive, then 11 | fails on the spacing |
| hb_interval_apply | HEARTBEAT of port 0 from 2 to 5 us, off and 3 us, of port 1 from off to 4 us, each by APPLY | passes, every change from the port's boundary | fails on the spacing |
| hb_latency_sweep | one-message frames on port 2, each message 19 ns later against the heartbeat start than the one before, two blocks half a step apart | passes, 24 of 54 frames start behind a heartbeat, the latest 943 ns after its message | fails on the spacing |
| hb_queued_apply_areas | a 1,456-byte frame on port 0 with HEARTBEAT 1 us, and six APPLYs of a new UDP port and session while it is sent | passes, no heartbeat while the frame is sent, 154 after it | fails, 272 heartbeats within the interval of the item before |
| hb_link_disable | port 3 link down and port 5 disabled for 30 us, port 6 receive clock stopped for 60 us | passes, no heartbeat once the loss reached the port, the first one an interval after it ended | fails on the spacing |
| hb_core_reset | a 1 us reference stop with ports at 1, 2 and 5 us | passes, HEARTBEATS counts the heartbeats after the reset only | fails on the spacing |
| hb_idle_after_frames | every port takes the one symbol, MAX_MESSAGES 1, FLUSH_TIMEOUT 1,400 and HEARTBEAT 1 us, 80 one-message packets 0.95 to 1.55 us apart | passes, no heartbeat during the traffic, every frame on an idle port within 519 ns of its message and every frame within 1 us | fails, 2,496 heartbeats within the interval, some 96 ns after the frame before, and a frame 6,007 ns after its message |
| hb_idle_after_frames_300 | the same with 300 messages | passes, as above | fails, 3,864 heartbeats within the interval, one slot drop on every port and a frame 24,023 ns after its message |

| full-length copy on 1b826dd and b36ca4d | worst latency | heartbeats on port 7 | frames behind a heartbeat | result | run time |
|---|---|---|---|---|---|
| full_24_every_port_hb | 936 ns | 1,619 | 7 | passes | 195 s |
| full_apply_session_restart_hb | 927 ns | 549 | 2 | passes | 42 s |
| full_mask_every_port_hb | 822 ns | 1,013 | 1 | passes | 106 s |
| full_mixed_every_port_hb | 821 ns | 996 | 2 | passes | 110 s |
| full_table_line_rate_hb | 550 ns | 1,106 | 0 | passes | 266 s |
| full_worst_mix_past_margin_hb | 758 ns | 2,449 | 3 | passes | 247 s |

Every port that takes traffic at line rate sent no heartbeat during it, no heartbeat of any port started within the interval of the item before it, and each copy dropped no message. The six originals pass on the same RTL with worst latencies of 410, 415, 502, 410, 558 and 0 ns in the order of the table. A copy's worst figure is above its original's only for frames of port 7 that waited behind a heartbeat, each within the 960 ns that the specification (Latency) derives. The run times are those of one run of `--mode full --jobs 4` on a shared machine.

The checks were run on bad inputs, in copies built by hand and not kept.

| input | run | first failure |
|---|---|---|
| rtl/ of release 1.1, which sends no heartbeat (and reads VERSION 0x00010001) | the eight hb_ cases | every case, with `port 0: heartbeat due 105.766 to 105.838 us at the pins not sent` in hb_idle_interval |
| rtl/ with the heartbeat but its path-clear input tied high, so a heartbeat can start in front of a message already on its way | hb_latency_sweep, full_24_every_port_hb, full_mixed_every_port_hb | `port 2 frame 1: first byte 1047 ns after the last byte of its completing message` (28 errors, worst 1,055 ns), 1,051 ns on port 7 of full_24_every_port_hb, and `first byte 947 ns after ..., behind a heartbeat, bound 940 ns` in full_mixed_every_port_hb. The other hb_ cases pass on it |
| model whose lowest number for a heartbeat is one too high | hb_idle_interval, hb_apply_restart | `port 0 heartbeat at 263.450 us: number 10, the port's next message takes 11..13` |
| model with every interval 20 ns long | hb_idle_interval, hb_apply_restart | `port 0 heartbeat at 105.778 us: due from 105.786 us, 1020 ns after the reference at 104.782 us` |
| rtl/ of 5f8a235, whose count restarts at a close or start and not at an idle transmitter | every case that sets HEARTBEAT | `port 0 heartbeat at 106.778 us: 424 ns after the end of the heartbeat before it on the wire, so it started while the transmit side was busy or within the interval (1000 ns)` in hb_idle_interval, and `due from ...` on the same heartbeats |
| model whose reference after an item on the wire is its end plus 60 ns, on 1b826dd and b36ca4d | hb_idle_interval, hb_idle_after_frames | `port 0: heartbeat due 107.398 to 107.430 us at the pins not sent` |
| model whose reference after an item is its end plus 160 ns, on the same RTL | hb_idle_interval, hb_queued_apply_areas | `port 0 heartbeat at 107.482 us: due from 107.498 us, 1000 ns after the reference at 106.514 us` |
| model whose HEARTBEATS upper bound leaves out heartbeats started within 5 us of the read, on the same RTL | hb_idle_interval | `port 0: HEARTBEATS 154, 154..152 heartbeats seen since the core reset` (a 2 us shift passes, because no heartbeat starts in the last 2 us before the read) |

## Subscriber link

The model blocks and unblocks each subscriber port from the case's `sublink` and `subclock` statements by the bounds of the specification (Heartbeat). A status change reaches the port within 5 receive periods and 24 core cycles. A stopped clock is declared between 1,023 core cycles less two receive periods and 1,030 core cycles after the stop, and a stop too near that window to tell whether it was declared fails the case. The stop resets the in-band status and its filter, so a clock that returns with link up unblocks the port within 6 receive periods and 29 core cycles of its first edge, and one that returns with link down leaves it blocked until a status change. A message whose port window lies inside a blocked window must be dropped, keep its number and count in DROPS_DOWN, one whose window meets the edge of a blocked window may go either way, and DROPS_DOWN must lie between the two counts as for a disabled port. STATUS at the end must show each port as the model has it, unless a change falls within 1 us before the read. The heartbeat check takes the same windows, so a quiet port's first heartbeat after an unblock places the unblock within its bound.

The messages alone cannot show an unblock that is late by less than the message path (about 400 ns), because a message reaches the port that much after its last byte at the pins. The cases therefore time the unblock of a quiet port by its first heartbeat, which the path-clear condition lets through only after the traffic has ended. The unblock times in the table are the first heartbeat less the interval and the 126 ns from start to pins, good to about 16 ns, and the check holds them to the bound plus the 110 to 150 ns of a reference at the pins.

| case | at the pins | result on 1b826dd and b36ca4d | result on 5f8a235 |
|---|---|---|---|
| sublink_clock_return_125 | ports 2, 5 and 6 up at 1,000 Mb/s, port 2 with 24-byte traffic at line rate. The clocks stop, ports 2 and 5 turn to link down and port 6 to link up during the stop, IRQ_STATUS bit 5 is cleared, the clocks of 2 and 5 return at 125 MHz with link down, their status turns to link up 30 us (port 2) and 100 us (port 5) later, and port 6's clock returns with link up after the traffic | passes, IRQ_STATUS bit 5 clear until port 2 comes up, DROPS_DOWN 198 (model 191 to 204), port 5 unblocked 284 ns after its status change and port 6 300 ns after its clock started | fails, `line 28: read 0x000010 gave 0x00000024, expected !0x20` and `port 2: number 146 in frame 2: message 145 sent, but the port must drop it` |
| sublink_clock_return_25 | the same with the clocks returning at 25 MHz and link up at 100 Mb/s, PORT_STATUS 0xB | passes, DROPS_DOWN 199 (191 to 205), port 5 unblocked 412 ns after its status change, port 6 452 ns after the clock started | fails in the same way, two messages sent |
| sublink_clock_return_2_5 | the same at 2.5 MHz and 10 Mb/s, PORT_STATUS 0x9 | passes, DROPS_DOWN 204 (191 to 211), port 5 unblocked 2,036 ns after its status change, port 6 2,436 ns after the clock started | fails in the same way, seven messages sent |

r3_link_flap, whose ports allow drops, passes on both RTLs with the model's DROPS_DOWN windows. Each check was seen to fail on a bad input, in copies of the model built and run by hand on 1b826dd and b36ca4d and not kept.

| input | run | first failure |
|---|---|---|
| model whose returning clock unblocks the port whatever its status | the three sublink_clock_return cases | `port 2: 147 required messages not delivered, first is message 148` |
| model that ignores the receive clock | sublink_clock_return_125 | `port 2: number 74 in frame 1: message 73 sent, but the port must drop it` |
| model with 50 ns in place of the 24 core cycles of a status change | sublink_clock_return_125, sublink_clock_return_25 | `port 5: heartbeat due 376.406 to 376.568 us at the pins not sent`. sublink_clock_return_2_5 passes, since 2,050 ns still covers the 2,036 ns seen |
| model with 5 receive periods and 100 ns for a returning clock | the three sublink_clock_return cases | `port 6: heartbeat due 386.414 to 386.626 us at the pins not sent` |
| STATUS check with the model's state inverted | sublink_clock_return_125 | `STATUS subscriber link bit of port 0 is 1, expected 0` |

A model in which the status logic keeps its value over the stop, so that a return with link down unblocks the port until the new status has passed, allows every message near the return either way and passes. The old behaviour is therefore caught by the IRQ_STATUS reads and the messages of the port that must be dropped, not by a bad model.

### False carrier

The in-band status of a subscriber port and of a feed line is taken only from the second of two equal idle cycles with RX_DV and RX_ER low (specification, Heartbeat), so false carrier leaves the status as it was. The `carrier` and `subcarrier` statements send false carrier with a data byte of the case's choice. The standard 0x0E has two different nibbles, which no idle rule takes as a status, so each case also sends 0x00, whose equal nibbles read link down. The model takes no link change from false carrier.

| case | at the pins | result on the RTL of d3e3b16 |
|---|---|---|
| feed_false_carrier | line A's idle bytes between frames sent as false carrier for 20 us with 0x0E and for 20 us with 0x00 under traffic, then a real link-down idle, and link up 10 us later | passes with the testbench of 334f9c6. STATUS bits [1:0] set and LINE_STATE 0xA through both bursts, IRQ_STATUS bit 1 clear and LINE_DOWN of A 0 before the real change, LINE_STATE 0x8 after it, LINE_DOWN 1 on A and 0 on B at the end |
| sublink_false_carrier | port 3's receive side sends false carrier for 20 us with 0x0E and for 20 us with 0x00 under traffic, then link down for 14 us | passes with the testbench of 334f9c6. STATUS bit 11 set, PORT_STATUS 0xD and IRQ_STATUS bit 5 clear through both bursts with every message of port 3 delivered, then PORT_STATUS 0 and DROPS_DOWN 28 (model 26 to 30) |

feed_link_down expects LINE_DOWN to be exactly 1 on A and 0 on B, and passes on the same RTL.

Each check was seen to fail on a bad input, in copies of rtl/ built and run by hand outside the repository and not kept.

| input | run | first failure |
|---|---|---|
| the in-band status taken from idle cycles whatever RX_ER (`!in_er` left out of the idle term of mdf_inband_status) | feed_false_carrier, sublink_false_carrier | the reads during the 0x0E bursts pass. During the 0x00 bursts `line 14: read 0x000008 gave 0x0000ff02, expected &0x3`, with A's LINE_DOWN 1, and `line 15: read 0x000008 gave 0x0000f703, expected &0x800`, with `port 3: 40 required messages not delivered` |
| LINE_DOWN counting every change of the line, up or down | feed_false_carrier, feed_link_down | `line 17: read 0x000134 gave 0x00000001, expected 0` and `line 8: A.LINE_DOWN is 3, expected = 1` with `B.LINE_DOWN is 1`. These are the only errors of feed_link_down, so its earlier expectation (more than 0 on A) passes on this copy |

What these cases do not show:

- False carrier is sent only in idle time and only at 1,000 Mb/s. A burst at the edge of a frame, or on a port at 10 or 100 Mb/s, is not sent.
- The model follows the line state through the line_up probe, so a feed line that false carrier took down would be caught only by the cases' reads and LINE_DOWN.

### After a core reset

The model takes every core reset from the core_rst probe, and a system reset where sys_rst is asserted within it. A core reset blocks every port from its start. When it ends, a port whose clock runs comes up within the bound of a status change and no earlier than the reset end (2,240 ns at 10 Mb/s, since the 2 receive periods and 7 core cycles of the first activity toggle are always less). A port whose clock is stopped at the end of the reset stays blocked until the clock returns, whatever status its receive side holds (specification, Heartbeat). The idle count does not run in the reset, so a stop not declared by the start of the reset is declared by 10.30 us after its end, and a return between the earliest declaration and that time fails the case as too near to tell. A system reset clears the in-band status, so the port then comes up as behind a returning clock. The heartbeat walk takes the later of two overlapping reference windows, as the first template and the unblock after a core reset give.

Feed lines are followed through the line_up probe as before. The check on its rises is listed under What is checked.

The table gives each case on three RTLs. 497745d has no activity toggle after a core reset. 1cf1e84 (the RTL of bbd31b8) waits for a toggle on the feed lines and the subscriber ports, but gates only a port's link bit with it, so PORT_STATUS still shows the held speed and duplex. c002ef1, whose rtl/ is that of d3e3b16, gates all four PORT_STATUS bits and keeps the toggle for the subscriber ports alone. Each case runs in under 12 s and is in the short set. The core reset comes from a 12 ns reference jump and lasts from 0.05 to 10.97 us after it, with core_clk running, so the feed lines stay qualified. Times below are from the end of the reset.

| case | at the pins | result on 497745d | result on 1cf1e84 | result on c002ef1 |
|---|---|---|---|---|
| sublink_stop_before_core_reset | ports 0, 2 and 5 take 24-byte traffic, port 6 is quiet with a heartbeat every 2 us. The clocks of ports 5, 6 and 2 stop 3, 1 and 0.4 us before the reset with link up. Ports 2 and 5 return with link up 40 us after the reset, port 6 after the traffic | fails with 54 errors. The ports come up on the held status for 10 us, `line 21: read 0x001260 gave 0x0000000d, expected !0xF` and the same on the other five PORT_STATUS reads up to 10 us, STATUS 0xFF03, then `port 2: number 1 in frame 0: message 112 sent, but the port must drop it` and further messages of both ports sent, DROPS_DOWN 80 on ports 2 and 5 (model 98 to 120) and `port 6 heartbeat at 286.634 us: none expected (link down)` | fails with 6 errors, one for each PORT_STATUS read before the stops are declared, from `line 21: read 0x001260 gave 0x0000000c, expected !0xF` to the read of port 6 that ends 10.0 us after the reset. STATUS, the drops and the heartbeats are as on c002ef1 | passes. PORT_STATUS bits [3:0] and STATUS bits 10, 13 and 14 read 0 from the first reads on, DROPS_DOWN 103 on ports 2 and 5, port 6 unblocked 252 to 292 ns after its clock returned |
| sublink_stop_during_core_reset | the same with the clocks of ports 2, 6 and 5 stopping 0.5, 4 and 8 us into the reset | fails in the same way (`line 16: read 0x001260 gave 0x0000000d, expected !0xF`), 54 errors | fails in the same way (`line 16: read 0x001260 gave 0x0000000c, expected !0xF`), 6 errors | passes with the same figures |
| feed_stop_before_core_reset | line A's clock stops 0.2 us before the reset, B carries every message, A's clock returns 30 us after the reset | passes | passes with the figures of c002ef1 | passes. A stays down (LINE_STATE 0x8, STATUS bit 0 clear, TAKEN and LINE_DOWN of A 0 at 55 us) and is back 127.8 us after its clock returned, LINE_DOWN 0 at the end |
| feed_stop_during_core_reset | the same with A's clock stopping 2 us into the reset | passes | passes with the same figures | passes with the same figures |
| sublink_10m_after_core_reset | ports 3 and 6 at 10 Mb/s with running 2.5 MHz clocks and a heartbeat every 2 us, port 3 taking traffic before and after a reset in a quiet spell | passes, ports unblocked 200 to 240 ns after the reset, on their first template | passes with the figures of c002ef1 | passes, ports unblocked 450 to 490 ns after the reset (bound 2,240 ns), no drop |

The feed cases cannot fail on 497745d or c002ef1, whose feed lines have no toggle flag. Their core reset also holds the feed MAC's receive side in reset through line_reset, which clears the in-band status, so a line whose clock has stopped sees link down after the reset and is held down by the clock check 0.45 us later, as on 1cf1e84. The unblock times come from each port's first heartbeat after the event, less the interval and the 110 to 150 ns of a reference at the pins.

With the testbench of this section, `make sim` passed all 135 short cases on bbd31b8 merged onto this testbench (commit 99d9d71), and the six unit benches passed. The 130 short cases that were there before passed on 497745d with the same testbench. With the PORT_STATUS reads of the two subscriber cases widened to bits [3:0], sim/tb/build.sh and run_cases.py with 4 jobs, as `make sim` runs them, passed all 135 short cases on c002ef1. The unit benches were not run for this change.

Each check was seen to fail on a bad input, in copies built and run by hand outside the repository and not kept.

| input | run | first failure |
|---|---|---|
| RTL of 497745d | the two subscriber cases | as in the table above |
| RTL of 1cf1e84, which holds PORT_STATUS speed and duplex until the stop is declared | the two subscriber cases | as in the table above |
| rtl/ of 497745d with line_reset taken out of the feed MAC's receive reset, so the in-band status outlives a core reset | the two feed cases | `line A came up at 284.492 us, but its receive clock has not run since the core reset ended at 284.282 us (last edge at 273.092 us)`, then `line 18: read 0x000134 gave 0x00000001, expected 0` and `A.LINE_DOWN is 1, expected = 0` |
| model in which a port whose clock is stopped comes up at the end of a core reset, on bbd31b8 | the two subscriber cases | `port 6: heartbeat due 286.576 to 365.248 us at the pins not sent` and `port 5: 11 required messages not delivered, first is message 112 (session 1 seq 1112)`. The model self-test fails two of its checks |
| testbench of 497745d, whose model knows no core reset, on bbd31b8 | sublink_10m_after_core_reset | `port 3: heartbeat due 286.576 to 286.648 us at the pins not sent`. sublink_stop_before_core_reset passes there |
| heartbeat walk that replaces the reference with the later event's window, on bbd31b8 | sublink_10m_after_core_reset | `port 3: heartbeat due 286.576 to 286.648 us at the pins not sent`. hb_core_reset passes there |
| every expectation and every read value of the five cases inverted or moved by one, on c002ef1 | the five cases | each of the 65 statements fails on its own line, for example `line 21: read 0x001260 gave 0x00000000, expected &0xF` |

What these cases do not show:

- The first PORT_STATUS read after the reset is sampled about 2 us after it ends, and the feed lines come up 1.5 us after it, so a port that came up and went down again within the first microsecond would be seen only in STATUS and a heartbeat, not in a message.
- A running clock may unblock its port any time after the reset, so a port that came up before its first toggle is not caught. Only a stopped clock tests the toggle.
- At 10 Mb/s the bound of a status change (2,240 ns) is the later one, so the 870 ns of the toggle is not held on its own.
- The feed check needs one RXC edge after the reset, not a whole activity toggle.
- The declaration after a reset is taken to count from its end, which the specification does not state. A stop that the unit declared earlier would only shorten the blocked window that the model allows.

## MAX_PAYLOAD

The model keeps bits [10:0] of every MAX_PAYLOAD word written, clamped to 24 to 1,456, and the configuration writes the case's value as given, so a value with bits above the field reaches the unit whole.

| case | at the pins | result on 1b826dd and b36ca4d | result on 5f8a235 |
|---|---|---|---|
| max_payload_upper_bits | port 0 written 0xFFFFF864 and applied before traffic, port 1 the same word by the configuration, port 2 0x00010010 and port 3 0x7FF, packets of four 24-byte messages | passes, reads 100, 100, 24 and 1,456, frames of at most 4, 4, 1 and 16 messages | fails, `line 15: read 0x001018 gave 0x000005b0, expected 100`, 24 frames `more than MAX_PAYLOAD bytes`, most_messages 16 on ports 0 to 2 |

With the model clamping the whole word, the case fails on 1b826dd and b36ca4d with `port 0 frame 0 closed with 4 messages and 96 bytes for no reason`.

## Frame close and latency

Two rules of the specification (Frames and drops, Latency) are checked on every frame. A port whose FLUSH_TIMEOUT is 1 or 2 sends exactly one message in a frame, because its timer expires while the first message is still being written. A frame closed because the next message does not fit is completed by that message, so with `latency on` it must start within 1 us of that message's last byte at the pins when its port is idle.

| case | at the pins | result on the RTL of d3e3b16 |
|---|---|---|
| flush_one_message | one-message packets with B 0.9 us behind A, and A losing every third packet, so that B's copy and A's held message reach the ports back to back. Ports 0, 1 and 2 have FLUSH_TIMEOUT 1, 2 and 20 | passes with the testbench of 334f9c6. 24 frames of one message on ports 0 and 1, and 7 frames of two on port 2 |
| latency_next_not_fit | one 100-byte message every 3 us, port 0 with MAX_PAYLOAD 250 and port 1 with 300 | passes with the testbench of 334f9c6. 14 frames of port 0 closed by the next message start at most 399 ns after its last byte, and 10 frames of port 1 completed by their own last message at most 415 ns after it |

Each check was seen to fail on a bad input, in copies built and run by hand outside the repository and not kept.

| input | run | first failure |
|---|---|---|
| rtl/ whose flush timer starts 8 cycles late, so that FLUSH_TIMEOUT 1 and 2 act as 9 and 10 | flush_one_message | `port 0 frame 2 holds 2 messages, but FLUSH_TIMEOUT 1 closes a frame after its first message`. Its 16 errors are the 14 frames of two messages on ports 0 and 1 and the two `most_messages` expectations, so no earlier check catches this copy |
| rtl/ without the close at the end of a message in which the flush timer expires | flush_one_message | `port 0: 17 required messages not delivered`, since ports 0 and 1 never close a frame, which the earlier checks catch as well |
| model that times a frame closed by the next message from the frame's own last message, on the RTL of d3e3b16 | latency_next_not_fit | `port 0 frame 0: first byte 3399 ns after the last byte of message 2, which did not fit in it` (14 errors, one for each such frame) |
| expectation `worst_unfit_latency_ns < 300` | latency_next_not_fit | `line 13: worst_unfit_latency_ns is 399, expected < 300` |

With the testbench of 334f9c6 all 142 short cases and the 12 full-length cases passed (`--jobs 4`). Frames closed by the next message on an idle port appear in eight full-length cases, the most in full_table_line_rate (276 frames, worst 489 ns from the last byte of the message that did not fit), and the short cases reach at most 415 ns.

What these cases do not show:

- Only FLUSH_TIMEOUT 1 and 2 are held to one message, as the specification states them. By the same rule any timeout shorter than the first message's beats closes the frame after it (up to 5 cycles for a 24-byte message), which no check holds.
- A frame closed by a message that does not fit is timed only where the next frame starts with that message and the numbers follow on. A frame whose closing message the port then dropped, or which an APPLY boundary or its flush timeout may have closed, is not timed. The flush window has 600 ns of slack, so a frame whose next message arrives within 600 ns of the timeout is left out.

## Feed receive delay cases

| case | at the pins | result |
|---|---|---|
| feed_rx_delay | reset value, a write of the current counts with bits 7, 15 and 31:16 set, line A moved 45 to 60, 30, then 20 overwritten by 50 one microsecond later, both lines moved together, all in traffic with B 100 ns behind | passes, 7 frames of A and 2 of B met a step, none damaged, no gap |
| feed_rx_delay_reset | a PLL lock loss while A moves from 45 to 70, the register read back after it, then a host reset with A at 60 | passes on rtl/ of fb34c5e, the register reads 0x2D46 after the lock loss and 0x2D2D after the host reset. It fails on rtl/ of 4f6af17 with bit 6 at 266.354 us, because the taps reload to 45 in the core reset |
| feed_rx_delay_outside | A at 100 taps for 60 us of traffic, then back to 45 | passes, every frame of A counted in RX_FRAMES, the shifted ones in RX_ERRORS |
| taps_kept_lock_loss | A at 10 taps, B at 110 with its RXC 2.75 ns late, then a PLL lock loss (12 ns phase step) under full-rate traffic with every port taking every symbol | passes on rtl/ of fb34c5e, 36 and 66 tap changes, no gap, 720 messages on each line after the reset with no RX_ERRORS. It fails on rtl/ of 4f6af17, see below |

A core reset keeps the register and the taps. The delay control is reset by sys_rst alone, so a move that is under way when the core reset comes may go on stepping through it, and assertion 6 lets such steps pass only when they go toward the register's count.

The ideal tap model samples correctly anywhere within 80 taps of the centred count, so 45 lies inside the window of both 10 and 110 taps. A walk back from 45 after the reset, as known issue 3 of release 1.1 describes, therefore damages no frame at the pins, and taps_kept_lock_loss catches it through assertion 6 and the tap change counts rather than through lost messages. On the RTL of 4f6af17, which reloads 45 at every core reset, it fails with bit 6 at 394.362 us and 71 and 131 tap changes where 36 and 66 are due (the first change of each line is the load of 45 after configuration). With B's RXC not delayed the case fails on B, which then counts 12 RX_ERRORS and passes no message.

At 100 taps the data reach the capture registers 2.5 ns after the pins, half a clock period after the driver's setup, so every nibble is taken one edge late and no SFD is found. The MAC counts each such frame in RX_ERRORS through a status word of its own, as the interface states. Before the MAC did so, this case failed with RX_FRAMES of A at 11 for 16 frames sent, because the MAC dropped those frames in its hunt state and counted them nowhere. The periphery bench checks the same at 82, 100 and 127 taps, where each frame must give exactly one lone status word.

What the models cannot show:

- The tap delay is an ideal 25 ps transport delay with no spread over process, voltage and temperature, and a step changes it without a glitch.
- IDDRX1F samples exactly at the RXC edge with no setup, hold or clock insertion delay, and the feed driver centres the data, while the board has the PHY clock delay off. The model's window (0 to 79 taps) is therefore not the board's, and no simulation shows that 45 taps is centred.
- In the model a step inside the window never damages a frame, so the counting of frames that meet a step is exercised only with the window edge crossed.
- CFLAG is not used, and a tap count after configuration without LOADN is not known from the documents.

Every check above was seen to fail once, each on a copy of rtl/ (or of sim/primitives for the periphery bench) with one line changed, at commit 30b8316 of the testbench on rtl/ of fce9e01. The copies were built and run by hand and are not kept.

| changed line | run | failure |
|---|---|---|
| cls_behind also set on an equal sequence number | smoke, tb_arbiter | bit 0, and 16 of 16 arbiter scenarios |
| cls_ahead without head_valid | smoke, tb_arbiter | bit 1, and 12 of 16 arbiter scenarios |
| LOADN of pin 4 held high | smoke | bit 2 at 0.08 us |
| controller steps in the wrong direction | feed_rx_delay | bit 3, 51 errors |
| controller phase of 4 bits (16 cycles a step) | feed_rx_delay, periphery | bits 4 and 3, moving bit still set at the poll, periphery move times |
| moving bit from stepping alone | feed_rx_delay | bit 5, moving bit clear at the poll 400 ns after the write |
| moving bit held at 1 | smoke | bit 5 |
| DELAYF DEL_VALUE 44 | smoke | bits 6, 5 and 4 |
| register reset to 46 on line A | smoke | bit 6 |
| MAC RX_ER and FCS ignored | feed_rx_delay_outside | lost messages with no bad FCS or RX_ER, MSG_CRC_ERRORS and message error bounds |
| DELAYF tap of 30 ps | periphery | delay checks, frames lost at 70 taps |
| DELAYF tap of 15 ps | periphery | frames good at 82, 100 and 127 taps |

## Feed preamble

The RX MAC hunts for the SFD through the preamble. RX_ER on a preamble byte that reads 0x55 is ignored, any other byte before the SFD ends the frame as one without SFD, counted in RX_FRAMES and RX_ERRORS through a status word of its own, and a burst of 0x55 bytes that ends without an SFD is not counted (interface, Line counters). The model parses the preamble by the same rule.

| case | at the pins | result on the RTL of d3e3b16 |
|---|---|---|
| preamble_rules | line A with RX_ER on preamble byte 3 of packet 2, which B drops, 0x5D as byte 3 of packet 4, and eight 0x55 bytes in place of packet 6 | passes with the testbench of 334f9c6. A counts RX_FRAMES 7, RX_ERRORS 1, RX_FCS_ERRORS 0 and MESSAGES 24, and packet 2's messages are delivered from A alone |

Each check was seen to fail on a bad input, in copies built and run by hand outside the repository and not kept.

| input | run | first failure |
|---|---|---|
| rtl/ whose MAC takes RX_ER on a preamble byte as a byte other than 0x55 | preamble_rules | `port 0: number 9 in frame 0: message 12 expected with number 13..13`, packet 2 lost with RX_ERRORS 2 (187 errors) |
| rtl/ whose MAC ignores a byte other than 0x55 before the SFD | preamble_rules | `line A MESSAGES is 28, model 24`, then `line 14: A.RX_ERRORS is 0, expected = 1` |
| rtl/ whose MAC counts a burst of 0x55 that ends without an SFD as a frame without SFD | preamble_rules | `line A RX_FRAMES is 8, model 7`, then `line 13: A.RX_FRAMES is 8, expected = 7` and `line 14: A.RX_ERRORS is 2, expected = 1` |
| model without the preamble rule, which parses the 0x5D frame as a good one, on the RTL of d3e3b16 | preamble_rules | `line A MESSAGES is 24, model 28` and `DUPLICATES A + B is 20, model 24` |

## Reconfiguration under traffic

The model follows FEED_GROUP_A, FEED_GROUP_B and FEED_PORT through APPLY bit 16. The interface gives no time for the parsers to take the new values, so a feed frame that ends after the APPLY write and starts within 2 us (and the case margin) of it is parsed with both sets. Where the two parses differ its messages are optional and each line counter of that line must lie between the two. Every other frame is parsed with the one set in effect. The sender moves a line to another group and port at a time the case gives (`destination`).

The enable bit of PORT_CONTROL is followed like the port's other settings, from its boundary. A message that surely reaches a disabled port must not be sent, keeps its number and is counted in DROPS_DOWN, and one whose port window meets the boundary may be sent or dropped. DROPS must then equal DROPS_DOWN and lie between the drops that surely fall in a disabled period and those that may. The numbering makes the count exact where no restart follows the drops, because the next frame opens past them and NEXT_SEQ must equal the messages sent and dropped.

| case | at the pins | result |
|---|---|---|
| feed_lines_regroup | A moved to 239.1.2.1 port 6001 by the host at 62 us and by the sender at 80 us, B moved to 239.1.2.2 port 6002 by the sender at 160 us and by the host at 184 us, every port taking every 24-byte message at line rate | passes on rtl/ of 4f6af17 and fb34c5e, no gap, FILTERED 1 on A and 2 on B |
| port_disable_mid_frame | ports 3 and 6 disabled by one APPLY in the middle of 1,456-byte frames at line rate, enabled again 40 us later, port 6 with a restart | passes on rtl/ of 4f6af17 and fb34c5e, DROPS_DOWN 198 on each port against 193 to 204, and port 3's first frame after the drops numbered from 700 after 501 |

No case found the RTL to disagree with the specification here. Before the model followed these settings, feed_lines_regroup failed on its first write (`write of 0x0030: feed group and port changes are not followed by the model`) and port_disable_mid_frame with `port 3: 198 required messages not delivered` and `port 3: DROPS 198`. With the model changed by hand, in a copy that was not kept, each check fails once. With the feed groups left out of APPLY, feed_lines_regroup fails with 291 errors, the first `port 0 frame 15 at 429.170 us: first message at the pins -0.001000 us, which no settings period from the previous frame's on allows`. With the least DROPS_DOWN doubled, port_disable_mid_frame fails with `port 3: DROPS 198 and DROPS_DOWN 198, model 386..204 for the port disabled`.

What these cases do not show:

- The switch of the parsers is placed only within the 2 us window, so a parser that took the new group up to 2 us late would pass.
- The drop count of a port whose drops end at a restart (port 6) is bounded only by the port windows, 193 to 204 around the 198 seen, about five messages on each side of the boundary.

## Latched registers

A _HI register (EXPECTED_SEQ_HI, NEXT_SEQ_HI) latches its _LO half only when the _HI word is sent to the BMC. The testbench follows the latch of each register through every read of the case. A read burst fetches up to two words ahead, so a word is taken to be fetched between the start of the transfer (the first two words) or of the word two before it and its own last nibble. For each _HI word sent it keeps that window, and a _LO word read later gives, with that _HI word, a 64-bit value that must lie between the least value the model allows at the start of the window and the greatest at its end, with 100 ns allowed on each side. A _LO word read again with no _HI word sent in between must repeat itself. The model gives NEXT_SEQ from the messages numbered on the port and EXPECTED_SEQ from the messages taken, each at the earliest and latest time the message can have reached the port or the arbiter. A register read before the last core reset, or a NEXT_SEQ with a restart in the last epoch, is not modelled and fails the case.

Both cases pass on rtl/ of fb34c5e with every pair inside the model's range, for example `EXPECTED_SEQ 0x000000010000000d from the _HI word sent at 266.932 us`, model 0x100000006 to 0x100000010, just after the feed numbers crossed 2^32. They fail on rtl/ of 4f6af17 as below.

| case | at the pins | result on rtl/ of 4f6af17 |
|---|---|---|
| prefetch_burst_before_hi | for EXPECTED_SEQ and each port's NEXT_SEQ, a burst of four words ending just before the _HI word, the pair, 8 us later the same burst and the _LO word alone, and 2 us after that a burst ending two words before the _HI word and the _LO word alone, every port taking every 24-byte message at line rate and the feed numbers crossing 2^32 | fails with 36 errors, every pair from one instant, and every _LO word read alone later than its latch, the first about 40 messages later (`EXPECTED_SEQ read as 0x0000000000000009, _LO at 266.972 us after the _HI word sent at 256.972 us, model 0xffffffd6..0xffffffdc`) |
| prefetch_single_before_hi | for each register, the pair, 8 us later the word before the _HI word alone and the _LO word alone, then the pair again | fails with 18 errors in the same way |

The window of a pair spans about nine values of a register at line rate, because a message reaches the port from 0 to 914 ns after its last byte at the pins. A model shifted by one message therefore passes, and one shifted by 16 messages fails every pair of prefetch_single_before_hi (`port 0 NEXT_SEQ read as 0x0000000000000084, ... model 0x8e..0x97`), which was seen in a changed copy of the model that was not kept.

## QSPI bursts

A burst's address advances by 4 after every word and wraps from 0xFFFFFC to 0x000000 (interface, QSPI transfers).

| case | at the pins | result on the RTL of d3e3b16 |
|---|---|---|
| qspi_address_wrap | a read burst from 0xFFFFFC, a write burst of seven words from 0xFFFFFC whose last lands in IRQ_ENABLE, a read burst of eight words from 0xFFFFF8, and a second write burst that puts IRQ_ENABLE back | passes with the testbench of 334f9c6. The first read gives 0, ID and VERSION, IRQ_ENABLE reads 0x15 and then 0x3F, and HOST_ERROR stays 0 |

With the address of a copy of rtl/ held at 0xFFFFFC, built and run by hand outside the repository and not kept, the case fails with `line 7: read 0x000000 gave 0x00000000, expected 0x4D444631`.

## PHY reset cases

| case | at the pins | result |
|---|---|---|
| phy_reset_lock_loss | an MDIO write on each bus, then a 12 ns reference phase step (lock loss with core_clk running) and a 1 us reference stop, both in mid-traffic, then both registers read back | passes, no PHY reset pulse, the written values read back, 125 core cycles with LOCK low (61 of them from the phase step) |
| phy_reset_groups | each PHY_RESET bit set alone, a phase step while ports 4 to 7 are held, PHY_RESET cleared, then a host reset | passes, each group held alone, ports 4 to 7 still held after the lock loss, every group held from the host reset until 41 us after sys_rst ended |

c_pending_read_pll and c_pending_write_pll also expect no PHY reset pulse across their reference stop.

With the PHY reset flop of release 1.0 (a core_clk flop set by the core reset) in a copy of rtl/, phy_reset_lock_loss, phy_reset_groups and smoke all fail. The outputs are released 52.39 us after configuration, before the hold ends, phy_reset_lock_loss reads the PHY model's address pattern (0x72A4, 0x72E3) where it wrote 0xBEEF and 0x1234, and phy_reset_pulses is 8 where 0 is expected. The copy was built and run by hand and is not kept.

## Integrity checks

The unit checks the words it acts on in five memories: the symbol table, the type table, the descriptor queues, the template areas of the header RAMs and the statistics RAM. The testbench makes upsets in them and follows each one through the model to the ports, the counters and the reports.

### Upsets

tb_top exports `tb_flip`, which inverts one stored bit of a memory at the moment the driver calls it, between clock edges as an upset would. It reaches the arrays by hierarchical name, so it lives in the probe part of tb_top that a netlist build leaves out, and build.sh builds it (`TB_INTEGRITY`) only when mdf_lookup.sv has the rsp_table_error port. A case that flips a bit fails in any other build.

| memory | array | width |
|---|---|---|
| symbol table | u_lookup.g_bank[b].g_way[w].g_slice[s].ram[bucket], slot bits [18s+17:18s] | 18 |
| type table | u_lookup.types[t] | 18 |
| statistics | u_stats.ram[i] | 36 |
| descriptor queue | g_feed[l].u_parser.queue_mem[row] | 72 |
| template areas | g_port[p].u_repack.header_ram.mem[row], rows 128 + 16a + word | 36 |
| header slots | g_port[p].u_repack.header_ram.mem[row], rows 4s + word | 36 |

A case gives upsets with `at US flip`:

| statement | bit flipped |
|---|---|
| `flip slot BANK BUCKET WAY BIT` | slot bit BIT (0 to 89) of that slot |
| `flip symbol N BIT` | of the slot that holds table symbol N at that time |
| `flip probe N BANK WAY BIT` | of way WAY of the bucket that a lookup of table symbol N probes in BANK |
| `flip type TYPE BIT` | bit 0 to 17 of the type entry |
| `flip stats INSTRUMENT BIT` | bit 0 to 35 of the counter word |
| `flip desc A\|B ROW\|all BIT\|next` | of one row or of all 256 rows of the line's descriptor queue |
| `flip template PORT AREA\|all WORD BIT` | of template word WORD (0 to 14) in one area or in all 35 areas of the port |
| `flip header PORT SLOT\|all FIELD`, `flip header PORT SLOT\|all WORD BIT` | of one header slot (0 to 31) or of all 32 slots of the port, by field or by word (0 to 3) and bit |

A slot bit may be named `valid`, `symbol.J`, `check.K`, `instrument.K` or `bitmap.K`, a type entry bit `copy0.N`, `copy1.N`, `parity0` or `parity1`, and a counter bit `count.N` or `check.K`. `next` takes bit 0 of row word 0, then of words 1, 2 and 3, then bit 1 of each, so flips a few cycles apart land in different 18-bit words and cannot cancel in one parity group. The testbench does not know which template area a port uses, nor which queue rows hold a descriptor, so a template upset is flipped in every area and a descriptor upset usually in every row. Rows and areas that are written before they are read again lose the upset, as they would on the board.

Flips of `next` a few cycles apart never cancel, but a descriptor that stays queued for more than four flips of `next` collects two in one word, which its parity cannot see. A rejoining line keeps a descriptor queued for up to 3 us, so integrity_desc_line_lost flips once a microsecond. A first version of that case flipped every 20 ns, and line A then took a descriptor with a wrong address and length as good, moved its buffer's free pointer past the allocation pointer and counted every later message in BUFFER_DROPS. That is a double error, outside what the check promises.

The documents place only the two parity bits of a header slot (word 3 bits [3:2]). The field names below follow the close pipeline of mdf_repack.sv, so a flip by field name assumes that layout, and a case then fails if the RTL moves a field.

| field | slot bits |
|---|---|
| `seq.K` | sequence number bit K: word 0 bit K - 28 for K of 28 to 63, word 1 bit 8 + K below |
| `count.K` | message count, word 1 bits [7:0] |
| `crc.K` | packet header CRC, word 2 bits [35:20] |
| `length.K` | IPv4 total length, word 2 bits [19:4], checked |
| `area.K` | template area, word 2 bits [3:0] for K of 2 to 5 and word 3 bits [1:0], checked |
| `parity.length`, `parity.area` | word 3 bits 3 and 2 |
| `ipsum.K`, `udpsum.K` | IPv4 and UDP checksums, word 3 bits [35:20] and [19:4] |

tb_top also hands the driver, at the instant of each flip, the header slot pointers of the port (slot_write and slot_read of the repack unit), the bucket that the scrub reads next (scrub_bucket of the lookup) and the line's descriptor queue depth (queue_wr less queue_rd of the parser, with its fetching flag). It keeps the most descriptors each line queued at once since the core reset (`A.queue_peak`).

### Model

The model keeps the unit's own copy of the symbol table with every slot's stored check bits. A commit computes them from the slot, an armed commit stores one inverted, and an upset inverts the bit in the copy at its time, so the table versions that a lookup may see are the commit windows of before and the exact times of the upsets. A lookup reads its slots between the message's last byte at the pins and 3 us later, the window that commits already use. In every version the lookup hits the first valid slot with the symbol in bank and way order. The message is a table error when that slot fails, or when nothing hits and any probed slot fails, and it is unmatched only when nothing hits and every probed slot is good. The first failing slot of the probe is reported.

The type table replay holds every entry as 18 bits with its parity. A TYPE_PORTS write that stores its entry gives a copy fresh parity when the copy read good or the write places all eight of its bits, and a failing copy that it places in part stays failing. The write is refused with HOST_ERROR bit 4 when it would place bits in a failing copy that some port uses, taken from the copy each port uses, with both copies while an APPLY of the port waits for its boundary. Such a write is carried out as a read, and the word timing check holds it to 13 cycles. A type injection is consumed by the next write that stores its entry, never by one carried out as a read. The replay keeps, for each entry that an upset or injection reached, whether each copy fails over time.

For each port and settings period a message is then one of these:

- sent, or dropped for a disabled port, when its bitmap selects the port, the active copy passes its type and is good;
- counted in TYPE_FILTERED when its bitmap selects the port and the good active copy removes the type;
- numbered and dropped, counted in DROPS and TABLE_DROPS, when it is a table error and the active copy passes the type or fails, or when its bitmap selects the port and the active copy fails;
- nothing, otherwise, so a table error that a good active copy removes is not counted in TYPE_FILTERED.

A message is required only where every version, period and copy state gives it the same delivery. TABLE_ERRORS and TYPE_ERRORS must lie between the messages that every variant and every version counts and those that any does, and so must each port's TABLE_DROPS. The statistics count hits alone. A counter that an upset or a host write reached is followed through its events: a write sets it, an upset of count bit b adds or takes 2^b by the bit's value then, and an update whose window meets an event may fall on either side. It must lie in the range that gives, and it is left out of the sum check with the messages the model gives it.

A descriptor upset makes every message of the line whose last byte reached the pins from 2 us before the upset to 200 ns after it doubtful in the arbiter model, so the other line must deliver it or it may be a gap. DESC_ERRORS must lie between 0 and the number of such messages, the line's MESSAGES still counts every message that was queued, and on a line alone GAP_MESSAGES must equal the model's gaps with every descriptor good plus DESC_ERRORS. A frame of the port that starts after a template upset and whose first message reached the pins before the port's next unpaired apply_boundary pulse (the rebuild) may be built from the failing word. A frame in that window that shows any error must end with the CRC-32 of its bytes left uninverted, which the transmit MAC sends for every header that met a failing word, so the subscriber drops it even when the corrupted byte is in the source MAC address. Its messages then count in FRAMES and MESSAGES but are lost, and the next good frame of the same numbering must skip at least their numbers (`port3.template_lost_messages`, `port3.template_gap`). The rebuild pulse starts a settings period of its own with the same settings and numbering, which closes the open frame, and a port that sends frames long after a template upset but shows no rebuild fails.

A heartbeat whose header is read after a template upset and that starts before the rebuild is built from the failing word. It is accepted when it equals the model's heartbeat with the flipped bit inverted, or set where the transmit MAC ORs a per-frame field into the template byte, ending with the CRC-32 of the bytes as sent left uninverted. The same heartbeat with a good FCS fails the case. A heartbeat that waited behind frames keeps the template it started with, so its earliest start, not its first byte at the pins, is held against the rebuild. Word w of a template holds header bytes 4w to 4w + 3, its first byte in bits [31:24], as the specification places a word's first byte. A flipped parity bit leaves the bytes whole and the heartbeat differs from the model's in its FCS alone.

The specification says that the transmit MAC reads a frame's slot words while it sends the preamble and that a slot whose length or area field fails is not sent. The model takes that as a preamble of fewer than 8 bytes with no SFD on the wire, which no subscriber receives, and a preamble like that anywhere else fails the case. At a slot upset the slot pointers give the queued slots and the place of each behind the head. The head is the first item on the port's wire that started less than 600 ns before the flip, or the next one if that item started more than 450 ns before it, because its header may already have been read. A slot at place k is then read by the k-th item from the head, or the one after, and an item reads its slot from 80 ns before its first byte at the pins to 16 ns after it. For a flip of a checked field:

- the first item that may read a flipped slot after the flip must be the cut preamble, and an item that surely read one after the flip and was sent fails the case;
- the cut is reported in FIRST_BAD with memory 5, the port and the row of word 3 of the slot read, and INTEGRITY_STATUS bit 6, from the flip to 300 ns after the cut;
- every message after the last one delivered before the cut that may reach the port up to 1 us after it may be lost, because the port empties its queues, drops its open frame and drops what arrives until the queues are empty. The specification gives no time for the flush, and the 1 us is the model's own bound;
- a frame after the cut whose first message surely reached the port before the cut fails, because that frame was queued and must be lost;
- FRAMES and MESSAGES count the lost frames and messages. MESSAGES lies between the messages seen plus one for each cut and the messages seen plus those that may be lost, FRAMES between the frames seen plus one for each cut and the frames seen plus the lost messages, DROPS_DOWN up to the messages that may be lost, and NEXT_SEQ less one must equal MESSAGES and DROPS together.

A flip of a field that is not checked makes every frame that may read a flipped slot after the flip one that may carry it, and such a frame with errors must be rejected by the subscriber on its checksums, destination MAC address or packet header CRC. Its messages are lost with their numbers, and a frame that surely read a flipped slot and arrived intact fails. Nothing is reported. Heartbeats on a port with a slot upset are not modelled, and such a case fails.

A slot flipped while the scrub is d buckets short of its bucket cannot be found by the scrub for d core cycles, because the scrub reads at most one bucket a cycle. A read issued in the last three cycles may still be in flight and is not counted. When the first lookup of the slot's symbol surely comes before that, FIRST_BAD must hold the lookup's report with bit 24 clear.

The window of a descriptor upset also reaches back over the descriptors the line held at the flip (the queued ones, one being fetched, the output register and the one being written), so a rejoining line's deep queue is covered. The model takes the doubtful messages as all delivered or all lost, so GAPS may exceed its range by the discards, since a single discard can split a gap. The line-alone count of GAP_MESSAGES also applies when the other line carries none of the doubtful messages, and only while both lines stay as they were at the start of the traffic, because a line lost or regained leaves the model's gap count a range. The count is then checked at the subscriber (What is checked).

### Reports

Each report the model allows has a memory, a test of FIRST_BAD [24] and [13:0], the earliest time it can reach the registers and, if it is sure, the time by which it has:

- a lookup that reads a failing slot or type copy, within the message's lookup window, sure for a required message;
- the scrub, from a word going bad to its repair, sure one sweep (1,385 core cycles) after it went bad in each run of the core, with FIRST_BAD [24] set;
- an increment of a failing counter within its update window, and a host read of it once the word has been sent in full, but never a word that a burst only fetched ahead;
- a header built from a failing template word, from the upset on and sure by the rebuild, at any row of the port's areas with the word's offset;
- a discarded descriptor, from the upset to 2.2 us later, and sure before the final read when DESC_ERRORS is not 0;
- a cut header slot, from the upset to 300 ns after the cut preamble, sure, with memory 5 and the row of word 3 of each slot the cut item may have read.

A clear of INTEGRITY_STATUS, FIRST_BAD, IRQ_STATUS bit 6 or HOST_ERROR bit 4 takes effect within 300 ns of its word, a core reset clears FIRST_BAD and the counters, and sys_rst clears everything. A status bit read must be set when a sure report of its memory falls between its last clear and the read, and may be set only when some report may. FIRST_BAD must be 0 when no report may have come, valid when one surely did, and then one of the reports that may have come before the first sure one, with 0 in its other bits. SCRUB_SWEEPS must lie between the sweeps of 1,385 and of 1,024 core cycles since the core reset ended, and between two polls of one run it must rise by the sweeps that fit the time between them at those lengths. SCRUB_ERRORS must count each failing word once for every sweep that can have read it, at least its bad time over 1,385 cycles and at most its bad time over 1,024 plus one. INTEGRITY_INJECT at the end reads the arms that no write took, and [5:4] and [8] as last written since the core reset.

Where the pins cannot fix the timing, the model leaves both outcomes open: a flip near a lookup, a lookup or the scrub finding a word first (FIRST_BAD [24] either way unless the first lookup comes a whole sweep later), a repair commit near a message, and a clear near a report.

### Cases

Every case below is in the short set and passes on the integrated RTL of release 1.3 (merge c976355 of the testbench branch). The old cases read all the new counters as 0 and INTEGRITY_STATUS and FIRST_BAD as 0, and the integrity read at the end of each checks SCRUB_SWEEPS against its run time. Every lookup of every case, the full-length ones too, took 6 core cycles from request to response.

| case | at the pins | result |
|---|---|---|
| integrity_bitmap_bit | bitmap bit 3 of symbol 0 flipped before the traffic, port 4 passing 2 of the 4 types and port 5 none | 43 table errors, TABLE_DROPS 43 on the ports that pass every type, 20 on port 4 and 0 on port 5, statistics of symbol 0 at 0. The scrub found the slot before the first lookup (FIRST_BAD 0x81001310), SCRUB_ERRORS 19 against 13 to 20 |
| integrity_symbol_bit | symbol bit 5 of symbol 1 | 24 table errors, none unmatched, 16 dropped on port 2, which passes 2 of the 4 types |
| integrity_valid_bit | valid bit of symbol 2 | 26 table errors, none unmatched |
| integrity_check_bit | check bit 2 of symbol 3 | 40 table errors, none on port 7, which passes no type |
| integrity_scrub_idle | an idle slot flipped with no traffic, FIRST_BAD polled every 1.08 us | not valid 8.54 us after the upset, valid (0x8100384B) 9.62 us after it, within the 10.24 us of an idle sweep |
| integrity_other_way | way 3 of symbol 4's bucket fails | no table error, the symbol counted as usual, FIRST_BAD on way 3 |
| integrity_other_bank | symbol 5 moved to bank 1 and its old slot made valid with symbol 0, symbol 6 with a failing slot in its bank 1 bucket | no table error, both symbols counted, SCRUB_ERRORS 37 for the two slots |
| integrity_repair_traffic | bitmap bit of symbol 0 flipped under full-rate traffic, the slot committed again 50 us later and the report cleared | 76 table errors (model 70 to 78), no report after the clear, FIRST_BAD and INTEGRITY_STATUS 0 at the end |
| integrity_type_copy | copy 1 of type 0x21 fails while ports 0 to 2 use it, refused and accepted writes, the interface's repair | 40 messages dropped on each of ports 0 to 2 and delivered by the others, TYPE_ERRORS 40, one refused word (HOST_ERROR 0x10), the bursts of copy 0 for ports 0 to 2 taken whole, no scrub error after the repair write with every port selected |
| integrity_type_unused | parity of copy 0 of type 0x32 flipped while every port uses copy 1, then a mask change to copy 0 | TYPE_ERRORS 14 and no drop, SCRUB_ERRORS 5 until the burst's word gave the entry fresh parity 54 us after the upset, HOST_ERROR 0 |
| integrity_inject | an injected commit of symbol 2, then a type injection that a write carried out as a read leaves armed | 33 table errors, copy 0 of type 0x10 failing for every port, TABLE_DROPS 85 on each port, INTEGRITY_INJECT 0x10, 0x02 and 0x00 as read |
| integrity_stats_counter | count bit 16 of a counter that increments in consecutive cycles, then read, cleared and written 0 | read 0x10050, 20 after the write, no report after the clear |
| integrity_stats_prefetch | a failing counter fetched ahead by a burst that ends before it | no report after the burst, INTEGRITY_STATUS 4 and FIRST_BAD 0xA0000005 after the final reads |
| integrity_core_reset | a scrub report, the slot committed again, then a PLL lock loss | FIRST_BAD 0 and SCRUB_ERRORS 0, INTEGRITY_STATUS 1 and IRQ_STATUS bit 6 kept |
| integrity_scrub_load | full-rate traffic, 256 TYPE_PORTS words, table commits and 40 polls of SCRUB_SWEEPS | 14 sweeps in 161 us, 1,148 core cycles each on average against the 1,385 of the specification, TYPE_PORTS words at most 16 cycles with one wait |
| integrity_desc_rejoin | line A rejoins 3 us ahead of B, every row of its queue flipped each microsecond | DESC_ERRORS_A 126, no gap, FIRST_BAD 0xB0000014 |
| integrity_desc_alone | line A alone, CRC failures that make each first message of a packet wait for B, the queue flipped every 20 ns across each wait | DESC_ERRORS_A 0, GAP_MESSAGES equal to the 19 messages lost to the CRC failures |
| integrity_template | word 0 of port 3's areas and word 7 of port 6's flipped during traffic | two frames of port 3 rejected on their destination MAC, rebuild 0.72 us after the upset, one frame of port 6 rejected on its destination IP and IPv4 header checksum, rebuild 15.5 us after the upset when its next header was read |

The cases below are also in the short set. They pass on commit b0eb4b9 of the testbench branch, which holds the integrated RTL of merge b68e7a4, each in under 6 s. On that commit `make sim` passed all 102 short cases and `make sim-full` all 114 cases, with every lookup at 6 core cycles.

| case | at the pins | result |
|---|---|---|
| integrity_slot_length | port 3 with MAX_MESSAGES 1 and 28 frames queued, bit 5 of the total length of slot 20 flipped at place 10 behind the head | the frames ahead of it sent, the one that read it cut after 3 preamble bytes 8.1 us after the flip, FIRST_BAD 0xD0000C53, FRAMES and MESSAGES 58 with 40 seen, DROPS_DOWN 0, the next burst numbered from 39, 18 after the last one seen |
| integrity_slot_area | area bit 1 of every slot of port 5 with 26 frames queued | the next frame cut 0.33 us after the flip, FIRST_BAD 0xD0001433 (slot 12, the head), 26 frames lost and counted, the next burst 26 numbers on |
| integrity_slot_parity | the length parity bit of slot 24 of port 1 | the frame cut 12.5 us after the flip, 14 frames lost with it, FIRST_BAD 0xD0000463, port 6 (also MAX_MESSAGES 1) untouched |
| integrity_slot_unchecked | sequence bit 0 of every slot of port 2, UDP checksum bit 3 of slot 22 of port 6 | 27 frames of port 2 rejected on their UDP checksum and packet header CRC, one of port 6 on its UDP checksum, INTEGRITY_STATUS and FIRST_BAD 0 |
| integrity_lookup_first | bitmap bit 2 of symbol 3 flipped under full-rate traffic with the scrub 695 buckets short of it | FIRST_BAD 0x80001E38 from a lookup, bit 24 clear, 32 table errors |
| integrity_template_heartbeat | word 7 of every area of port 4 flipped while it sends a heartbeat every 2 us | one heartbeat with a wrong destination IP and failing IPv4 and UDP checksums, rebuild 1.45 us after the upset, later heartbeats whole |
| integrity_template_source_mac | source MAC bits flipped in word 2 of port 2's areas and word 1 of port 5's during traffic, and in word 2 of port 7's while it also sends a heartbeat every 2 us | two frames of port 2, one of port 5 and one of port 7 dropped on their FCS alone, gaps of 8, 32 and 11 numbers at the next good frames, four heartbeats of port 7 that waited behind frames dropped the same way, FIRST_BAD 0xC0000892, INTEGRITY_STATUS 0x20, IRQ_STATUS bit 6, rebuild of port 2 0.73 us after the upset |
| integrity_desc_filler | line A fails the CRC of a 128-byte message, B's copy lands 100 ns into the hold of A's next message, which only A carries, and A's queue is flipped every 50 ns across the wait | no descriptor queued (A.queue_peak 0), DESC_ERRORS 0, no gap |
| integrity_desc_line_lost | line A rejoins 4.5 us ahead of B, its queue flipped each microsecond, then B's link lost between two of its frames | DESC_ERRORS_A 16, A.queue_peak 8 and 7 queued at the deepest flip, one gap of 17 messages, exactly the run port 0 misses |
| integrity_type_move_off | copy 1 of type 0x40 fails while port 2 uses it, and port 2's new mask is written into copy 0 with every bit changed, then APPLY | passes. No refusal (HOST_ERROR 0), copy 1 read back still failing, TABLE_DROPS 29 on port 2 before the boundary, TYPE_FILTERED 107 after it |
| integrity_type_split_write | entry 0x51 of unused copy 0 written for port 3, upset, written for port 4, then the mask change with every port selected and APPLY | passes. Copy fails until the whole rewrite (TYPE_ERRORS 25, SCRUB_ERRORS 6), no refusal, every port filters 0x51 after the APPLY |
| integrity_template_apply_restart | port 3 template word 0 flipped twice, each meeting an APPLY with new SESSION, restart and mask flip held by the settle flag | passes. One boundary per APPLY (48 cycles), no rebuild of its own, new session from number 1, 2 damaged frames |
| mask_apply_type_stream | TYPE_PORTS bursts for ports other than 2, one word per 32 cycles, with port 2 APPLYs between bursts, keeping and flipping its copy | passes. Boundaries of 21 cycles when the copy is kept and 54 when it flips, 1,296 writes, no refusal |

A descriptor queue holds a descriptor only while the arbiter leaves the one in the parser's output register. On a live line the only wait is a hold, at most the gap timeout (200 ns), which is less than the 384 ns of two more 24-byte messages. The filler's decision, lookup and copy do not add to that wait, because the copy engine queues four messages, and the arbiter takes the held message in the cycles after the filler. integrity_desc_filler builds the case that the latency derivation suggests, and the kept queue probe reads 0 throughout it, as it does for integrity_desc_alone (integrity_desc_rejoin peaks at 12).

A rejoining line that leads does build a queue, up to 17 descriptors in a scan of B lags from 0.5 to 6 us (copies of this case with harmless flips, run by hand and not kept). Its messages are needed only once the live line is lost, and a lost link is seen only 2.24 us after the line's last frame, since the in-band status is carried between frames. In that time the rejoining line's queue empties, and a scan of 31 lags from 3.0 to 6.0 us with B lost at a frame boundary found no descriptor queued at any flip after the loss. A descriptor upset that costs a message therefore still cannot be made from the pins. integrity_desc_line_lost shows the nearest case: the discards come before the loss, cost nothing, and the gap that the loss leaves must be exactly what port 0 misses.

### Bad inputs

Each check was seen to fail once, on a copy of rtl/ or of the testbench with one line changed, built and run by hand outside the repository and not kept.

| change | case | first failure |
|---|---|---|
| lookup: a failing chosen slot taken as a hit | integrity_check_bit | `port 0: number 6 in frame 0: message 7 expected with number 7..7`, 166 errors |
| lookup: SCRUB_SWEEPS counts 2 a sweep | smoke | `SCRUB_SWEEPS read (end of the case) ... gave 72, 383.2 us after the core reset ended, model 27..37` |
| lookup: SCRUB_ERRORS counts 2 a word | integrity_scrub_idle | `SCRUB_ERRORS 38, model 13..20` |
| lookup: the scrub reads in every other free cycle | integrity_scrub_idle, integrity_scrub_load | `SCRUB_SWEEPS read (line 8) ... gave 11, model 17..23` and `gave 15, model 24..33` |
| lookup: no TYPE_PORTS refusal for a failing copy in use | integrity_type_copy | `TYPE_PORTS[33] write acknowledged at 275.092 us was written back, but the model takes its bits into no port` |
| lookup: a failing copy written in part gets fresh parity | integrity_type_copy | `port 0: number 54 in frame 11: message 53 sent, but the port must drop it`, 68 errors |
| host: FIRST_BAD takes every report, not the first | integrity_inject | `FIRST_BAD read (end of the case) ... gave 0x91000010 ..., the model allows slot 0x1330 by a lookup, ...` |
| host: a core reset clears INTEGRITY_STATUS | integrity_core_reset | `INTEGRITY_STATUS read (line 11) ... gave 0x0, bit 0 (symbol table) should be set` |
| host: a statistics word reports when fetched | integrity_stats_prefetch | `INTEGRITY_STATUS read (line 11) ... gave 0x4, bit 2 (statistics) should be clear` |
| statistics: a host write stores a failing word | integrity_stats_counter | `INTEGRITY_STATUS read (line 17) ... gave 0x4, bit 2 (statistics) should be clear` |
| repack: TABLE_DROPS not counted | integrity_bitmap_bit | `port 0: DROPS 43 is not the sum of its causes 0 + 0 + 0 + 0`, 22 errors |
| repack: no rebuild after a template fault | integrity_template | `port 3: no template rebuild after the template upset at 264.312 us, though frames were sent after it` |
| parser: DESC_ERRORS not counted | integrity_desc_rejoin | `DESC_ERRORS_A is 0, expected > 0` (the model allows 0 discards, so only the case's expectation catches it) |
| model: a table error counted in TYPE_FILTERED | integrity_bitmap_bit | `port 4: TYPE_FILTERED 51, model 74..74` |
| model: an upset of a count bit taken with the wrong sign | integrity_stats_prefetch | `statistics of instrument 5: 8, model ... after count bit 3 flipped` |
| model: one gap message more on a line alone | integrity_desc_alone | `GAP_MESSAGES 19 with line A alone, the 19 of the model with every descriptor good and 0 discarded descriptors` |
| model: a wrong destination MAC not taken as a rejection | integrity_template | `port 3 frame 6 at 264.298 us: destination MAC 0x20000080103` |
| lookup: every response one cycle later | smoke, integrity_check_bit | `lookup responses came 7 core cycles after their requests, the specification gives 6` |
| lookup: the responses of odd bank 0 buckets one cycle later | smoke | `lookup responses came 6 to 7 core cycles after their requests, so some lookup was delayed` |
| lookup: every symbol table report with the scrub bit | integrity_lookup_first without its FIRST_BAD expectations | `FIRST_BAD read (line 10) at 308.892 us gave 0x81001e38 (memory 0, address 0x1e38, scrub 1), the model allows slot 0x1e38 by a lookup, ...` |
| transmit MAC: no header slot check | integrity_slot_length, integrity_slot_area, integrity_slot_parity | `port 3: the item at 267.426 us read a slot that failed at 259.312 us and was sent, not cut in its preamble`, 124 errors, and on the area flip `port 5 frame 12 at 260.642 us: destination MAC 0x0`, 395 errors |
| transmit MAC: no flush after a failing slot | integrity_slot_length | `port 3: 20 required messages not delivered, first is message 38`, the port halted for good |
| repack: a slot reported with the row of word 2 | integrity_slot_parity | `FIRST_BAD read (line 12) at 348.892 us gave 0xd0000462 ..., the model allows port 1 header slot cut at 270.818 us` |
| model: FRAMES must equal the frames seen | integrity_slot_length | `port 3: FRAMES 58, 40 frames seen` |
| model: a cut preamble never matched to its slot upset | integrity_slot_length | `port 3: 3 preamble bytes with no SFD at 267.426 us, where no failing header slot is read` |
| case: port 3 of integrity_slot_length with HEARTBEAT 5 | copy of integrity_slot_length | `port 3: heartbeats beside a header slot upset are not modelled` |
| model: UDP checksum and packet header CRC not taken as rejections | integrity_slot_unchecked | `port 2 frame 11 at 259.794 us: UDP checksum 0xdc2b expected 0xdc2a`, 106 errors |
| model: no heartbeat taken as built from a failing template word | integrity_template_heartbeat | `port 4 heartbeat at 275.514 us: 64 bytes, first difference in the IPv4 header at byte 30` |
| model: two messages counted for each one port 0 misses | integrity_desc_line_lost | `GAP_MESSAGES 17 and GAPS 1, but port 0 misses 34 messages in 1 runs` (integrity_desc_filler, which misses none, passes) |
| transmit MAC: the FCS always inverted | integrity_template_source_mac, integrity_template, integrity_template_heartbeat | `port 2 frame 6 at 264.298 us: source MAC 0x24d44461001`, 21 errors, and on the other two `port 3 frame 6 at 264.298 us: destination MAC 0x20000080103` and `port 4 heartbeat at 275.514 us: built from the failing template word 7 and sent with its FCS inverted, which a subscriber accepts`. The repack unit bench fails on the same copy with `header settings fields` and then `template word fails: 0 frames with the FCS left uninverted and 1 with a good FCS, expected 1 and 0` |

What these cases do not show:

- No descriptor upset costs a message, for the reasons above, so a discard that becomes a gap is checked only by the subscriber and line-alone counts, which these cases never load with a discard.
- The flush after a cut slot is given 1 us by the model, not by the specification, and PORT_STATUS bit 4 during the flush is too short to be read over QSPI. The cases let the traffic end before the cut, so DROPS_DOWN is 0 in all three and the drops of messages arriving during a flush are not shown.
- The slot fields are placed as mdf_repack.sv writes them. Only the two parity bits are placed by the documents.
- A cut slot is taken to show as a preamble of under 8 bytes with no SFD (3 bytes on this RTL). A transmit MAC that sent nothing at all for the slot would fail these cases, although the specification's "is not sent" allows it.
- Heartbeats on a port with a slot upset are not modelled, and a case that has both fails.
- A frame in the window of a template upset that arrives whole is taken as one built from a rebuilt or unflipped area. Where the flipped bit lies under a per-frame field that the transmit MAC ORs into the template byte, a frame can read the failing word, arrive whole and still must carry the uninverted CRC. The model cannot tell that frame from a good one, so only a case that pins `damaged_frames` would catch the normal FCS there.
- FIRST_BAD [24] is still left open where the scrub may reach the slot before the first lookup ends, and integrity_lookup_first fixes it only because the scrub was 695 buckets away.
- The model takes a TYPE_PORTS write that selects no port while a copy fails as either setting HOST_ERROR bit 4 or not, and no case makes one.
