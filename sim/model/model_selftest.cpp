#include "mdf_reference.hpp"

#include <cmath>
#include <cstdio>
#include <cstring>
#include <random>

using namespace mdf;

static int failures = 0;

static void expect(bool condition, const char* what) {
  if (!condition) {
    printf("FAIL %s\n", what);
    failures++;
  }
}

static void expect_equal(uint64_t got, uint64_t want, const char* what) {
  if (got != want) {
    printf("FAIL %s: got 0x%llx, expected 0x%llx\n", what, (unsigned long long)got, (unsigned long long)want);
    failures++;
  }
}

// CHECK VECTORS
static void test_checksums(bool planted) {
  const uint8_t text[] = "123456789";
  expect_equal(crc16(text, 9), planted ? 0x29B0 : 0x29B1, "CRC-16/CCITT-FALSE check value");
  expect_equal(crc32_ethernet(text, 9), 0xCBF43926, "CRC-32/ISO-HDLC check value");
  expect_equal(crc32c(text, 9), 0xE3069283, "CRC-32C check value");

  // IPv4 header with a known checksum of 0xB861
  const uint8_t header[20] = {0x45, 0x00, 0x00, 0x73, 0x00, 0x00, 0x40, 0x00, 0x40, 0x11,
                              0x00, 0x00, 0xC0, 0xA8, 0x00, 0x01, 0xC0, 0xA8, 0x00, 0xC7};
  expect_equal(ipv4_checksum(header, 20), 0xB861, "IPv4 header checksum");

  struct {
    const char* symbol;
    unsigned h0, h1;
  } hashes[] = {
    {"AAPL", 0x3DC, 0x134}, {"MSFT", 0x2B1, 0x17D}, {"ESZ6", 0x3C9, 0x250},
    {"BRK.B", 0x391, 0x214}, {"ZZZZZZZZ", 0x3F1, 0x224}, {"", 0x325, 0x137},
  };
  for (auto& h : hashes) {
    uint64_t symbol = symbol_from_text(h.symbol);
    expect_equal(hash0(symbol), h.h0, "h0 of a specification symbol");
    expect_equal(hash1(symbol), h.h1, "h1 of a specification symbol");
  }
}

// FRAMES
static void test_frames() {
  Endpoint source{0x020000000001ull, 0x0A000001, 5000};
  Endpoint destination{multicast_mac(0xEF010101), 0xEF010101, 6000};
  std::vector<Bytes> store;
  for (unsigned i = 0; i < 5; i++)
    store.push_back(build_message(7, 100 + i, symbol_from_text("AAPL"), 24 + 26 * i, 1, 0, 3));
  std::vector<const Bytes*> pointers;
  for (auto& m : store) pointers.push_back(&m);
  FrameLayout layout;
  Bytes frame = build_feed_frame(source, destination, 7, 100, pointers, layout);
  expect(fcs_ok(frame), "feed frame FCS");

  ParsedFrame parsed = parse_feed_frame(frame, frame.size(), 0xEF010101, 6000);
  expect_equal(parsed.messages.size(), 5, "messages parsed from a good frame");
  expect_equal(parsed.counts[MESSAGES], 5, "MESSAGES of a good frame");
  expect_equal(parsed.messages[3].seq, 103, "sequence number of message 3");
  MessageId id;
  expect(message_id(frame.data() + parsed.messages[2].offset, parsed.messages[2].length, id) && id.seq48 == 102,
         "message id of message 2");

  // wrong port and group
  expect_equal(parse_feed_frame(frame, frame.size(), 0xEF010102, 6000).counts[FILTERED], 1, "FILTERED on group");

  // body bit error in message 2: messages 0 and 1 pass, the rest is discarded
  Bytes bad = frame;
  bad[layout.message_offsets[2] + 14] ^= 0x10;
  parsed = parse_feed_frame(bad, bad.size(), 0xEF010101, 6000);
  expect_equal(parsed.messages.size(), 2, "messages before a CRC error");
  expect_equal(parsed.counts[MSG_CRC_ERRORS], 1, "MSG_CRC_ERRORS");
  expect_equal(parsed.counts[DISCARDED], 2, "DISCARDED after a CRC error");
  expect_equal(parsed.counts[RX_FCS_ERRORS], 1, "RX_FCS_ERRORS of a corrupted frame");

  // length out of range
  bad = frame;
  bad[layout.message_offsets[1] + 1] = 200;
  parsed = parse_feed_frame(bad, bad.size(), 0xEF010101, 6000);
  expect_equal(parsed.messages.size(), 1, "messages before a length error");
  expect_equal(parsed.counts[MALFORMED], 1, "MALFORMED");

  // header sequence bit error
  bad = frame;
  bad[layout.payload_offset + 6] ^= 0x01;
  expect_equal(parse_feed_frame(bad, bad.size(), 0xEF010101, 6000).counts[PKT_CRC_ERRORS], 1, "PKT_CRC_ERRORS");

  // subscriber frame round trip
  GlobalSettings global;
  global.unit_mac = 0x02AABBCCDDEEull;
  global.unit_ip = 0x0A000064;
  global.unit_udp = 7000;
  global.ttl = 9;
  PortSettings port;
  port.dst_mac = 0x021122334455ull;
  port.dst_ip = 0x0A000105;
  port.dst_port = 8000;
  port.session = 0x55;
  Bytes payload = build_packet_header(0x55, 41, 2);
  payload.insert(payload.end(), store[0].begin(), store[0].end());
  payload.insert(payload.end(), store[4].begin(), store[4].end());
  Bytes sub = build_udp_frame({global.unit_mac, global.unit_ip, global.unit_udp},
                              {port.dst_mac, port.dst_ip, port.dst_port}, 9, payload, true, 0);
  Bytes wire(7, 0x55);
  wire.push_back(0xD5);
  wire.insert(wire.end(), sub.begin(), sub.end());
  SubFrame decoded = decode_sub_frame(wire, global, port);
  expect(decoded.errors.empty(), "clean subscriber frame decodes");
  for (auto& e : decoded.errors) printf("  %s\n", e.c_str());
  expect(decoded.first_seq == 41 && decoded.count == 2 && decoded.messages.size() == 2, "subscriber header fields");

  wire[8 + 42 + 16 + 30] ^= 4;
  decoded = decode_sub_frame(wire, global, port);
  expect(decoded.errors.size() >= 2, "corrupted subscriber frame is rejected");
}

// TABLE
static void test_table() {
  SymbolTable table;
  std::mt19937_64 random(5);
  std::vector<uint64_t> symbols;
  for (unsigned i = 0; i < 8192; i++) {
    uint64_t symbol;
    do {
      std::string text;
      for (int c = 0; c < 8; c++) text += char('A' + random() % 26);
      symbol = symbol_from_text(text);
      unsigned dummy;
      if (!table.find(symbol, dummy)) break;
    } while (true);
    std::vector<SlotWrite> writes;
    Slot slot{true, symbol, uint8_t(i), uint16_t(i), 0};
    if (!table.insert(slot, writes)) {
      expect(false, "cuckoo insertion of 8192 symbols");
      return;
    }
    // every symbol already placed stays visible after each write
    for (auto& w : writes) {
      const Slot old = table.at(w.index);
      table.write(w);
      if (old.valid && old.symbol != w.slot.symbol) expect(table.lookup(old.symbol).hit, "make-before-break move");
    }
    symbols.push_back(symbol);
  }
  for (unsigned i = 0; i < symbols.size(); i++) {
    LookupResult r = table.lookup(symbols[i]);
    if (!r.hit || r.instrument != i) {
      expect(false, "lookup after loading 8192 symbols");
      break;
    }
  }
  std::vector<SlotWrite> writes;
  expect(table.move_to_other_bank(symbols[7], writes) && writes.size() == 2, "move to the other bank");
  table.write(writes[0]);
  expect(table.lookup(symbols[7]).hit, "visible during a move");
  table.write(writes[1]);
  expect(table.lookup(symbols[7]).instrument == 7, "visible after a move");
}

// ARBITER
static std::vector<LineMessage> stream(uint64_t first, unsigned count, double start, double spacing,
                                       int id_base, int skip = -1) {
  std::vector<LineMessage> messages;
  for (unsigned i = 0; i < count; i++) {
    if (skip >= 0 && first + i == uint64_t(skip)) continue;
    LineMessage m;
    m.session = 1;
    m.seq = first + i;
    m.message = id_base + int(i);
    m.arrival = start + spacing * i;
    messages.push_back(m);
  }
  return messages;
}

// every message from 0 to count - 1 taken exactly once, but the one that is lost
static bool taken_once(const ArbiterResult& r, int count, int lost = -1) {
  std::vector<int> times(count, 0);
  for (const Taken& t : r.taken) {
    if (t.message < 0 || t.message >= count) return false;
    times[t.message]++;
  }
  for (int i = 0; i < count; i++)
    if (times[i] != (i == lost ? 0 : 1)) return false;
  return true;
}

static void test_arbiter() {
  ArbiterSettings settings;
  std::vector<LineEvent> events = {{10, 0, true}, {10, 1, true}};
  double pipeline[2] = {150, 150};

  // A loses message 5, B lags by 100 ns: B fills it
  std::vector<LineMessage> lines[2] = {stream(1, 20, 1000, 200, 0, 5), stream(1, 20, 1100, 200, 0)};
  ArbiterResult r = run_arbiter(lines, events, settings, pipeline, 10000);
  expect_equal(r.taken.size(), 20, "messages taken with a short lag");
  expect_equal(r.gaps.size(), 0, "no gap with a short lag");

  // B lags by 1 us: gap on message 5, B's copy later a duplicate
  lines[1] = stream(1, 20, 2000, 200, 0);
  r = run_arbiter(lines, events, settings, pipeline, 10000);
  expect_equal(r.taken.size(), 19, "messages taken with a long lag");
  expect_equal(r.gaps.size(), 1, "one gap with a long lag");
  expect_equal(r.gap_messages, 1, "gap size");

  // B down: gap at once
  lines[1].clear();
  std::vector<LineEvent> only_a = {{10, 0, true}};
  r = run_arbiter(lines, only_a, settings, pipeline, 10000);
  expect_equal(r.gaps.size(), 1, "gap with the other line down");

  // B down, A loses 5 and 6 and then jumps by 2^40: the register adds 2 and 0xFFFFFFFF
  lines[0] = stream(1, 20, 1000, 200, 0, 5);
  lines[0].erase(lines[0].begin() + 4);
  for (size_t i = 8; i < lines[0].size(); i++) lines[0][i].seq += 1ull << 40;
  r = run_arbiter(lines, only_a, settings, pipeline, 10000);
  expect_equal(r.gaps.size(), 2, "a loss and a jump with the other line down");
  expect_equal(r.gap_messages, 2 + (1ull << 40), "gap sizes before saturation");
  expect_equal(r.gap_register, 1, "GAP_MESSAGES adds the saturated count and wraps");
  lines[0] = stream(1, 20, 1000, 200, 0, 5);

  // envelope: lag near the cap leaves message 5 optional
  lines[1] = stream(1, 20, 1200 + 10.0 * GAP_TIMEOUT_CAP, 200, 0);
  ArbiterEnvelope envelope = arbiter_envelope(lines, events, settings, 10000, 60);
  expect(envelope.messages.count(4) && !envelope.messages[4], "message near the cap is optional");
  expect(envelope.messages.count(3) && envelope.messages[3], "other messages are required");

  // session rollover with skew: old tail on B is stale
  lines[0] = stream(1, 5, 1000, 200, 0);
  auto tail = stream(1, 5, 2000, 200, 100);
  for (auto& m : tail) m.session = 2;
  for (unsigned i = 0; i < 5; i++) {
    tail[i].arrival = 2000 + 200 * i;
    lines[0].push_back(tail[i]);
  }
  lines[1] = stream(1, 5, 2500, 200, 0);
  r = run_arbiter(lines, events, settings, pipeline, 10000);
  expect_equal(r.taken.size(), 10, "rollover takes both sessions");
  expect_equal(r.session_changes, 1, "one session change");
  expect_equal(r.line_stale[1], 5, "old session tail on B is stale");

  // A rejoins behind the live line B: its messages are duplicates until it catches up
  lines[0] = stream(1, 60, 53000, 200, 0);
  lines[1] = stream(1, 60, 3000, 200, 0);
  std::vector<LineEvent> rejoin = {{10, 1, true}, {50000, 0, true}};
  r = run_arbiter(lines, rejoin, settings, pipeline, 80000);
  expect_equal(r.taken.size(), 60, "every message taken while A rejoins behind");
  expect_equal(r.gaps.size(), 0, "no gap while A rejoins behind");
  expect(r.line_flushed[0] == 0, "nothing flushed when A rejoins behind");

  // A rejoins 3 us ahead: its held messages wait for B's copy of the one before them, leave
  // together and make A live, and A then takes its copies as they arrive
  lines[0].clear();
  for (const LineMessage& m : stream(1, 200, -2000, 150, 0))
    if (m.arrival >= 10000) lines[0].push_back(m);
  lines[1] = stream(1, 200, 1000, 150, 0);
  rejoin = {{10, 1, true}, {9900, 0, true}};
  r = run_arbiter(lines, rejoin, settings, pipeline, 80000);
  expect_equal(r.taken.size(), 200, "every message taken with A rejoining 3 us ahead");
  expect_equal(r.gaps.size(), 0, "no gap with A rejoining 3 us ahead");
  expect_equal(r.line_flushed[0], 0, "nothing flushed with a lead that fits");
  expect_equal(r.final_state[0], 2, "A live once B reached its held messages");
  unsigned released = 0, after_a = 0;
  for (const Taken& t : r.taken) {
    released += t.released;
    after_a += t.line == 0 && t.seq > 90;
  }
  expect(released >= 19 && released <= 21, "A's held messages leave together");
  expect_equal(after_a, 110, "A takes every later message");

  // A rejoins 20 us ahead, beyond what its buffer holds: it flushes its oldest held message as
  // new ones arrive, takes nothing and stays rejoining, and B delivers every message. Once A's
  // traffic ends, B reaches what A still holds, and A takes that and is live.
  lines[0].clear();
  for (const LineMessage& m : stream(1, 400, -19000, 150, 0))
    if (m.arrival >= 10000) lines[0].push_back(m);
  lines[1] = stream(1, 400, 1000, 150, 0);
  r = run_arbiter(lines, rejoin, settings, pipeline, 40000);
  expect_equal(r.line_taken[0], 0, "A takes nothing beyond the largest lead");
  expect(r.line_flushed[0] > 100, "A flushes its oldest held messages");
  expect_equal(r.final_state[0], 1, "A still rejoining beyond the largest lead");
  r = run_arbiter(lines, rejoin, settings, pipeline, 80000);
  expect_equal(r.taken.size(), 400, "every message taken with A rejoining 20 us ahead");
  expect_equal(r.gaps.size(), 0, "no gap beyond the largest lead");
  expect_equal(r.line_taken[0], REJOIN_FLUSH_MESSAGES[1] - 1, "A takes what it holds when its traffic ends");
  expect_equal(r.final_state[0], 2, "A live after the traffic");
  // B lost meanwhile: A becomes live, and what only B had yet to deliver is one gap
  std::vector<LineEvent> lost = rejoin;
  lost.push_back({40000, 1, false});
  r = run_arbiter(lines, lost, settings, pipeline, 80000);
  expect_equal(r.final_state[0], 2, "A live once B is lost");
  expect_equal(r.gaps.size(), 1, "one gap when B is lost beyond the largest lead");

  // B lags by 3 us, one message every 5.8 us and RESYNC_TIMEOUT 2 us: B's copies are duplicates
  ArbiterSettings quick = settings;
  quick.resync_timeout = 2000;
  lines[0] = stream(1, 6, 1000, 5800, 0);
  lines[1] = stream(1, 6, 4000, 5800, 0);
  r = run_arbiter(lines, events, quick, pipeline, 60000);
  expect_equal(r.resyncs, 0, "no resynchronization on a lagging line");
  expect_equal(r.line_duplicates[1], 6, "the lagging copies are duplicates");
  // A alone restarts its numbers: the first behind message is dropped, the next one after
  // RESYNC_TIMEOUT is taken
  lines[0] = stream(1, 10, 1000, 200, 0);
  for (LineMessage m : stream(1, 20, 3000, 200, 10)) lines[0].push_back(m);
  lines[1].clear();
  r = run_arbiter(lines, only_a, quick, pipeline, 60000);
  expect_equal(r.resyncs, 1, "a line alone resynchronizes");
  // both lines restart their numbers: one resynchronization
  lines[1] = lines[0];
  for (LineMessage& m : lines[1]) m.arrival += 100;
  r = run_arbiter(lines, events, quick, pipeline, 60000);
  expect_equal(r.resyncs, 1, "both lines restarting resynchronize");

  // A live and silent, B jumps 2^20 for four messages and goes on with the true numbers: the
  // jump is a gap after the gap timeout, B's true numbers are duplicates until the count
  // expires, and B resynchronizes alone
  lines[0].clear();
  lines[1] = stream(1, 40, 1000, 200, 0);
  for (size_t i = 10; i < 14; i++) lines[1][i].seq += 1 << 20;
  r = run_arbiter(lines, events, quick, pipeline, 60000);
  expect_equal(r.gaps.size(), 1, "a jump on B with A silent is a gap");
  expect_equal(r.resyncs, 1, "B resynchronizes with A live and silent");
  expect_equal(r.line_duplicates[1], 9, "B's true numbers dropped until the count expires");
  expect_equal(r.taken.size(), 31, "every other message taken once");

  // B jumps while A is silent and keeps the jumped numbers, A returns 100 ns ahead of B with
  // the true numbers after more than RESYNC_TIMEOUT: A never went back, so its copies are
  // duplicates and nothing is taken twice
  lines[0] = stream(1, 10, 1000, 5800, 0);
  lines[0].erase(lines[0].begin() + 2, lines[0].begin() + 4);
  lines[1] = stream(1, 10, 1100, 5800, 0);
  for (size_t i = 2; i < 10; i++) lines[1][i].seq += 1 << 20;
  r = run_arbiter(lines, events, quick, pipeline, 80000);
  expect_equal(r.resyncs, 0, "a jump kept on one line never resynchronizes");
  expect_equal(r.line_duplicates[0], 6, "A's true numbers after the jump are duplicates");
  expect_equal(r.taken.size(), 10, "each message taken once past a kept jump");

  // both lines restart after a silence longer than RESYNC_TIMEOUT: the first restarted copy on
  // each line is dropped, and A's second one resynchronizes
  lines[0] = stream(1, 10, 1000, 850, 0);
  for (LineMessage m : stream(1, 10, 20000, 850, 10)) lines[0].push_back(m);
  lines[1] = lines[0];
  for (LineMessage& m : lines[1]) m.arrival += 400;
  r = run_arbiter(lines, events, quick, pipeline, 60000);
  expect_equal(r.resyncs, 1, "a restart after a silence resynchronizes once");
  expect_equal(r.taken.size(), 19, "the first restarted message is lost");
  expect(r.taken.size() > 10 && r.taken[10].message == 11, "the second restarted message is the resynchronization");

  // B goes back 1,000 and keeps the lower numbers while A delivers: A's takes clear B's mark, so
  // after a silence B's first copy, 400 ns ahead of A's, is still a duplicate
  lines[0] = stream(2001, 10, 1400, 850, 0);
  for (LineMessage m : stream(2011, 10, 20400, 850, 10)) lines[0].push_back(m);
  lines[1] = lines[0];
  for (size_t i = 0; i < lines[1].size(); i++) {
    lines[1][i].arrival -= 400;
    if (i >= 4) lines[1][i].seq -= 1000;
  }
  r = run_arbiter(lines, events, quick, pipeline, 60000);
  expect_equal(r.resyncs, 0, "a line that went back before a take never resynchronizes");
  expect_equal(r.line_duplicates[1], 16, "its copies are duplicates");
  expect_equal(r.taken.size(), 20, "each message taken once beside a line that went back");

  // A jumps 2^20 beside B, keeps the jumped numbers and is lost. B's true numbers are behind and
  // never go back, but B is live alone, so its first copy after the count has expired
  // resynchronizes
  lines[0] = stream(1, 9, 1000, 5800, 0);
  for (size_t i = 4; i < lines[0].size(); i++) lines[0][i].seq += 1 << 20;
  lines[1] = stream(1, 20, 1400, 5800, 0);
  std::vector<LineEvent> a_lost = {{10, 0, true}, {10, 1, true}, {48400, 0, false}};
  r = run_arbiter(lines, a_lost, quick, pipeline, 150000);
  expect_equal(r.gaps.size(), 1, "a jump kept on A is a gap");
  expect_equal(r.resyncs, 1, "B resynchronizes alone once A is lost after its jump");
  expect_equal(r.line_duplicates[1], 9, "B's copies dropped until A is lost");
  expect(r.taken.size() > 9 && r.taken[9].message == 9 && r.taken[9].line == 1,
         "B's first copy after A is lost is the resynchronization");
  expect(taken_once(r, 20), "each message taken once after a jump and a line loss");

  // the same with A alone in session 2 from its fifth message: B's copies are stale until A is
  // lost, and B then resynchronizes
  for (size_t i = 4; i < lines[0].size(); i++) {
    lines[0][i].session = 2;
    lines[0][i].seq = i - 3;
  }
  r = run_arbiter(lines, a_lost, quick, pipeline, 150000);
  expect_equal(r.session_changes, 1, "a session change on A alone");
  expect_equal(r.resyncs, 1, "B resynchronizes alone once A is lost after its session change");
  expect_equal(r.line_stale[1], 5, "B's copies stale until A is lost");
  expect(taken_once(r, 20), "each message taken once after a session change and a line loss");

  // A jumps by 34 and is lost, then rejoins with jumped numbers that are held ahead. B is live
  // alone beside the rejoining line, resynchronizes, and A's held messages are taken when B
  // reaches them
  lines[0] = stream(1, 8, 1000, 1000, 0);
  for (size_t i = 4; i < lines[0].size(); i++) lines[0][i].seq += 30;
  for (LineMessage m : stream(45, 6, 15000, 1000, 44)) lines[0].push_back(m);
  lines[1] = stream(1, 56, 1400, 1000, 0);
  std::vector<LineEvent> a_back = {{10, 0, true}, {10, 1, true}, {8500, 0, false}, {9000, 0, true}};
  r = run_arbiter(lines, a_back, quick, pipeline, 150000);
  expect_equal(r.gap_messages, 30, "a jump of 30 on A is a gap");
  expect_equal(r.resyncs, 1, "B resynchronizes beside a rejoining line");
  expect(r.taken.size() > 8 && r.taken[8].message == 9 && r.taken[8].line == 1,
         "B's second copy after A is lost is the resynchronization");
  expect_equal(r.line_taken[0], 14, "A's held messages taken once B reaches them");
  expect_equal(r.line_duplicates[1], 15, "B's copies dropped before the count expired and behind A");
  expect_equal(r.final_state[0], 2, "A live once its held head is taken");
  expect(taken_once(r, 56, 8), "each message taken once beside a rejoining line but B's copy dropped at 9.4 us");

  // B leads A by 3 us in packets of four, A is lost after number 1,020, the feed restarts at 1
  // and B, alone, resynchronizes at once. A rejoins behind B: its first head is below the head it
  // decided before it was lost, but it forgot that head, so its copies stay duplicates
  lines[1].clear();
  for (unsigned p = 0; p < 10; p++)
    for (unsigned j = 0; j < 4; j++) {
      LineMessage m;
      m.session = 1;
      m.seq = (p < 5 ? 1001 : 1 - 20) + 4 * p + j;
      m.message = int(4 * p + j);
      m.arrival = 1000 + 5800 * p + 200 * j;
      lines[1].push_back(m);
    }
  lines[0].clear();
  for (LineMessage m : lines[1])
    if (m.message < 20 || m.message >= 28) {
      m.arrival += 3000;
      lines[0].push_back(m);
    }
  std::vector<LineEvent> a_rejoins = {{10, 0, true}, {10, 1, true}, {28500, 0, false}, {40000, 0, true}};
  r = run_arbiter(lines, a_rejoins, quick, pipeline, 150000);
  expect_equal(r.resyncs, 1, "B alone resynchronizes on the restart, and A rejoining behind never");
  expect(r.taken.size() > 20 && r.taken[20].message == 20, "B's first restarted message is the resynchronization");
  expect_equal(r.line_duplicates[0], 32, "A's copies after its rejoin are duplicates");
  expect(taken_once(r, 40), "each message taken once when A rejoins behind after a restart");

  // REJOIN TIMER
  // B delivers 1 to 4 and stays up but silent, 5 to 10 are lost on both lines, and A rejoins with
  // 11 on. A's head is held until RESYNC_TIMEOUT has passed since its first hand-over, not since
  // A came up, and then ends as a live hold after GAP_TIMEOUT, so 5 to 10 are one gap and A's
  // held messages leave together, each timed from its own copy.
  ArbiterSettings timer = settings;
  timer.resync_timeout = 20000;
  std::vector<LineEvent> b_silent = {{10, 1, true}, {9000, 0, true}};
  lines[1] = stream(1, 4, 1000, 200, 0);
  lines[0] = stream(11, 50, 12000, 1000, 10);
  r = run_arbiter(lines, b_silent, timer, pipeline, 120000);
  expect_equal(r.gaps.size(), 1, "the rejoin timer ends the hold with one gap");
  expect(r.gaps.size() == 1 && r.gaps[0].first == 5 && r.gaps[0].count == 6, "the gap is 5 to 10");
  expect_equal(r.line_taken[0], 50, "A takes its held messages and every later one");
  expect_equal(r.final_state[0], 2, "A live after the rejoin timer");
  expect(r.taken.size() > 4 && r.taken[4].line == 0 && r.taken[4].time >= 32340 && r.taken[4].time <= 32370,
         "A's held head taken RESYNC_TIMEOUT and GAP_TIMEOUT after its hand-over");
  unsigned timed = 0;
  for (const Taken& t : r.taken)
    if (t.released && t.after == t.message) timed++;
  expect_equal(timed, 21, "the 21 messages held at the hold end are released by the timer");
  expect(r.taken.size() > 4 && std::fabs(12000 + r.taken[4].bound - (32350 - 150 + 960)) < 15,
         "the first one timed from the hold end");

  // the same with A at full rate, beyond what its buffer holds: the flushes leave the timer
  // running, and the flushed messages are part of the gap
  lines[0] = stream(11, 200, 12000, 200, 10);
  r = run_arbiter(lines, b_silent, timer, pipeline, 45000);
  expect(r.line_flushed[0] > 0, "A flushes while the timer runs");
  expect_equal(r.gaps.size(), 1, "one gap after the flushes");
  expect_equal(r.gap_messages, 6 + r.line_flushed[0], "the gap holds the lost and the flushed messages");
  expect_equal(r.final_state[0], 2, "A live although it flushed");

  // B decides a message every 15 us while A holds 40 ahead: every decision restarts the timer and
  // A stays rejoining. At 25 us apart the timer runs out between two of B's messages.
  lines[1] = stream(1, 6, 1000, 15000, 0);
  lines[0] = stream(41, 30, 12000, 1000, 40);
  r = run_arbiter(lines, b_silent, timer, pipeline, 80000);
  expect_equal(r.gaps.size(), 0, "no gap while the live line decides within RESYNC_TIMEOUT");
  expect_equal(r.line_taken[0], 0, "A holds its messages while B decides");
  expect_equal(r.final_state[0], 1, "A still rejoining while B decides");
  lines[1] = stream(1, 4, 1000, 25000, 0);
  r = run_arbiter(lines, b_silent, timer, pipeline, 80000);
  expect_equal(r.gaps.size(), 1, "the timer runs out between two messages 25 us apart");
  expect_equal(r.final_state[0], 2, "A live once the timer runs out");

  // B is live 5 us behind the feed, with 25 us of quiet between bursts of four, RESYNC_TIMEOUT
  // 5.5 us. A comes up in a quiet period and misses the first message of the next burst. B's last
  // decision is 19.4 us before A's head arrives, but B's copy of the message before it comes
  // within the lag of A's hand-over, so nothing is skipped.
  ArbiterSettings lag_timer = settings;
  lag_timer.resync_timeout = 5500;
  lines[0].clear();
  lines[1].clear();
  for (unsigned burst = 0; burst < 6; burst++)
    for (unsigned j = 0; j < 4; j++) {
      LineMessage m;
      m.session = 1;
      m.seq = 1 + 4 * burst + j;
      m.message = int(4 * burst + j);
      m.arrival = 1000 + 25000 * burst + 300 * j;
      if (burst >= 2 && !(burst == 2 && j == 0)) lines[0].push_back(m);
      m.arrival += 5000;
      lines[1].push_back(m);
    }
  std::vector<LineEvent> a_quiet = {{10, 1, true}, {30000, 0, true}};
  r = run_arbiter(lines, a_quiet, lag_timer, pipeline, 200000);
  expect_equal(r.gaps.size(), 0, "the timer skips nothing that the lagging live line delivers");
  expect(taken_once(r, 24), "each message taken once beside a lagging live line with quiet periods");
  expect_equal(r.final_state[0], 2, "A live once B reaches its held head");
  expect(r.line_taken[0] >= 15, "A takes its copies once its held head is reached");

  // the expected number passes 2^64 - 1 without wrapping
  lines[0] = stream(~0ull - 7, 8, 1000, 850, 0);
  lines[1] = lines[0];
  for (size_t i = 0; i < lines[1].size(); i++) lines[1][i].arrival += 500 + 385 * double(i);
  r = run_arbiter(lines, events, settings, pipeline, 60000);
  expect_equal(r.taken.size(), 8, "numbers up to 2^64 - 1 taken once");
  expect_equal(r.line_duplicates[1], 8, "lagging copies past 2^64 - 1 are duplicates");
  expect_equal(r.gaps.size(), 0, "no gap at 2^64 - 1");
  expect(r.expected_top, "expected number 2^64 after 2^64 - 1");
}

// PORT SEQUENCE
static void test_port_check() {
  std::vector<Expected> expected = {{10, true}, {11, true}, {12, false}, {13, true}};
  std::vector<int> missing;
  Range used;
  auto errors = check_port_sequence(expected, {{10, 1, 0}, {11, 2, 0}, {13, 4, 1}}, missing, used);
  expect(errors.empty() && missing.empty(), "optional message taken and dropped");
  errors = check_port_sequence(expected, {{10, 1, 0}, {11, 2, 0}, {13, 3, 1}}, missing, used);
  expect(errors.empty(), "optional message not taken");
  errors = check_port_sequence(expected, {{10, 1, 0}, {13, 2, 1}}, missing, used);
  expect(!errors.empty(), "wrong number after a missing required message");
  errors = check_port_sequence(expected, {{10, 1, 0}, {11, 2, 0}, {11, 3, 0}}, missing, used);
  expect(!errors.empty(), "repeated message");
  errors = check_port_sequence(expected, {{10, 1, 0}, {13, 4, 0}}, missing, used);
  expect(errors.empty() && missing.size() == 1 && missing[0] == 11, "dropped message reported missing");

  // a disabled port numbers the messages it drops
  std::vector<Expected> disabled = {{10, true}, {11, true, DROPPED}, {12, true, SENT_OR_DROPPED}, {13, true}};
  errors = check_port_sequence(disabled, {{10, 1, 0}, {13, 4, 1}}, missing, used);
  expect(errors.empty() && missing.empty(), "drops of a disabled port keep their numbers");
  errors = check_port_sequence(disabled, {{10, 1, 0}, {12, 3, 1}, {13, 4, 1}}, missing, used);
  expect(errors.empty(), "a message at the boundary sent");
  errors = check_port_sequence(disabled, {{10, 1, 0}, {11, 2, 0}, {13, 4, 1}}, missing, used);
  expect(!errors.empty(), "a message sent by a disabled port");
  errors = check_port_sequence(disabled, {{10, 1, 0}, {13, 2, 1}}, missing, used);
  expect(!errors.empty(), "drops that took no number");
}

// MESSAGE-TYPE MASK
static void test_type_table() {
  TypeTable types;
  expect_equal(types.values(0x41)[0], 0xFFFF, "type entry after configuration, parity bits 0");
  const uint8_t copy1_ports_0_3[2] = {0x00, 0x0F}, none[2] = {0, 0};
  types.write(0x41, 0x0A, copy1_ports_0_3, none);
  expect_equal(types.values(0x41)[0] & 0xFFFF, 0xFAFF, "selected bits merged into copy 1");
  expect_equal(types.values(0x40)[0] & 0xFFFF, 0xFFFF, "other entries untouched");
  expect(types.passes(0x41, 0, 1) == 0 && types.passes(0x41, 1, 1) == 1 && types.passes(0x41, 0, 0) == 1,
         "pass bits by port and copy");
  const uint8_t ports_0_1[2] = {0x03, 0x00};
  types.write(0x41, 0x00, none, ports_0_1);
  expect(types.values(0x41).size() == 2 && types.passes(0x41, 0, 0) == -1 && types.passes(0x41, 2, 0) == 1,
         "a cut write leaves the old or the new entry");
  expect(!types.settle(0x41, 0xFAFE), "a torn entry is not a value the entry may hold");
  expect(types.settle(0x41, 0xFAFC) && types.values(0x41).size() == 1, "a read settles the entry");
}

// INTEGRITY CHECKS
static void test_integrity() {
  Slot empty;
  expect(slot_good(empty), "an all-zero slot is good");
  Slot slot{true, symbol_from_text("ESZ6"), 0x5A, 0x1234, 0};
  slot.check = slot_check_bits(slot);
  expect(slot_good(slot), "a slot with its own check bits is good");
  for (unsigned k = 0; k < 4; k++) {
    unsigned parity = 0;
    for (unsigned p = 0; p < SLOT_BITS; p++)
      if (p % 4 == (1 + k) % 4 && p != 21 + k) parity ^= slot_bit(slot, p);
    expect_equal(slot.check >> k & 1, parity, "check bit k over the bits p mod 4 = (1 + k) mod 4");
    expect_equal((21 + k) % 4, (1 + k) % 4, "check bit k lies in its own group");
  }

  // every single-bit error and every run of up to four adjacent bits is detected
  unsigned missed = 0;
  for (unsigned length = 1; length <= 4; length++)
    for (unsigned first = 0; first + length <= SLOT_BITS; first++) {
      Slot bad = slot;
      for (unsigned p = first; p < first + length; p++) flip_slot_bit(bad, p);
      if (slot_good(bad)) missed++;
    }
  expect_equal(missed, 0, "runs of one to four bits that pass the check");
  Slot two = slot;
  flip_slot_bit(two, 0);
  flip_slot_bit(two, 4);
  expect(slot_good(two), "two errors in one group are not detected, as the format allows");

  // lookups with failing slots
  SymbolTable table;
  uint64_t symbol = symbol_from_text("AAPL");
  unsigned at = SymbolTable::index(0, hash0(symbol), 2);
  table.write({at, Slot{true, symbol, 0x0F, 77, 0}});
  LookupResult r = table.lookup(symbol);
  expect(r.kind == LOOKUP_HIT && r.bitmap == 0x0F && r.instrument == 77 && r.failing < 0, "a good hit");
  SymbolTable other_way = table;
  other_way.flip(SymbolTable::index(0, hash0(symbol), 4), 3);
  r = other_way.lookup(symbol);
  expect(r.kind == LOOKUP_HIT && r.failing == int(SymbolTable::index(0, hash0(symbol), 4)),
         "a failing slot in another way leaves the hit and is reported");
  SymbolTable other_bank = table;
  other_bank.flip(SymbolTable::index(1, hash1(symbol), 0), 89);
  r = other_bank.lookup(symbol);
  expect(r.kind == LOOKUP_HIT && r.failing == int(SymbolTable::index(1, hash1(symbol), 0)),
         "a failing slot in the other bank leaves the hit");
  for (unsigned bit : {0u, 12u, 23u, 40u, 89u}) {
    SymbolTable flipped = table;
    flipped.flip(at, bit);
    r = flipped.lookup(symbol);
    expect(r.kind == LOOKUP_ERROR && r.failing == int(at), "a flipped bit of the chosen slot is a table error");
  }
  SymbolTable unmatched;
  unmatched.flip(SymbolTable::index(1, hash1(symbol), 3), 30);
  r = unmatched.lookup(symbol);
  expect(r.kind == LOOKUP_ERROR, "no hit with a failing probed slot is a table error");
  expect(SymbolTable().lookup(symbol).kind == LOOKUP_MISS, "no hit and every slot good is a miss");
  SlotWrite injected{at, Slot{true, symbol, 0x0F, 77, 0}, 0x4};
  SymbolTable armed;
  armed.write(injected);
  expect(armed.lookup(symbol).kind == LOOKUP_ERROR && (armed.at(at).check ^ slot_check_bits(armed.at(at))) == 0x4,
         "an injected commit stores check bit 2 inverted");

  // type entries
  expect(type_copy_good(type_entry(0xFFFF), 0) && type_copy_good(type_entry(0xFFFF), 1) && type_entry(0xFFFF) == 0xFFFF,
         "the configured type entry is good with parity bits 0");
  TypeTable types;
  types.flip(0x20, 9);
  expect(types.bad(0x20, 1) == 1 && types.bad(0x20, 0) == 0, "a flipped bit of copy 1 fails copy 1 alone");
  const uint8_t port4_copy0[2] = {0x10, 0x00}, none[2] = {0, 0}, port4_copy1[2] = {0x00, 0x10};
  const uint8_t every_copy1[2] = {0x00, 0xFF};
  types.write(0x20, 0x00, port4_copy0, none);
  expect(types.bad(0x20, 1) == 1 && types.bad(0x20, 0) == 0 && (types.values(0x20)[0] & 0xFFFF) == 0xFDEF,
         "a write of the good copy keeps the failing copy as it was read");
  types.write(0x20, 0x00, port4_copy1, none);
  expect(types.bad(0x20, 1) == 1 && (types.values(0x20)[0] & 0xFFFF) == 0xEDEF,
         "a write of part of a failing copy keeps it failing");
  types.write(0x20, 0xA5, every_copy1, none);
  expect(types.bad(0x20, 1) == 0 && (types.values(0x20)[0] & 0xFFFF) == 0xA5EF,
         "a write of the whole failing copy gives it fresh parity");
  types.write(0x21, 0x00, none, none);
  expect(types.bad(0x21, 0) == 0 && types.values(0x21)[0] == 0xFFFF, "a write carried out as a read writes nothing");
  types.write(0x22, 0x10, port4_copy0, none, 1);
  expect(types.bad(0x22, 1) == 1 && types.bad(0x22, 0) == 0, "an injected write stores the parity of copy 1 inverted");
  types.flip(0x23, 16);
  expect(types.bad(0x23, 0) == 1 && types.passes(0x23, 0, 0) == 1, "a flipped parity bit fails its copy");
}

// HEARTBEAT
static void test_heartbeat() {
  GlobalSettings global;
  global.unit_mac = 0x024D44460001ull;
  global.unit_ip = 0x0A000064;
  global.unit_udp = 7000;
  global.ttl = 9;
  PortSettings port;
  port.dst_mac = 0x020000000103ull;
  port.dst_ip = 0x0A000104;
  port.dst_port = 8003;
  port.session = 0x5003;
  Bytes wire = build_heartbeat(global, port, 0x123456789ull);
  expect_equal(wire.size(), HEARTBEAT_WIRE_BYTES, "heartbeat of 64 bytes after the preamble");
  Bytes frame(wire.begin() + 8, wire.end());
  expect(fcs_ok(frame), "heartbeat FCS over the pad");
  expect_equal(get16(frame.data() + 16), 44, "heartbeat IPv4 total length");
  expect_equal(get16(frame.data() + 38), 24, "heartbeat UDP length");
  expect_equal(ipv4_checksum(frame.data() + 14, 20), 0, "heartbeat IPv4 checksum");
  Bytes datagram(frame.begin() + 34, frame.begin() + 58);
  datagram[6] = datagram[7] = 0;
  expect_equal(udp_checksum(global.unit_ip, port.dst_ip, datagram.data(), 24), get16(frame.data() + 40),
               "heartbeat UDP checksum over the datagram without the pad");
  expect_equal(get64(frame.data() + 46), 0x123456789ull, "heartbeat sequence number");
  expect_equal(get16(frame.data() + 54), 0, "heartbeat message count");
  expect_equal(get16(frame.data() + 56), crc16(frame.data() + 42, 14), "heartbeat packet header CRC");
  expect(frame[58] == 0 && frame[59] == 0, "heartbeat pad bytes");
  expect(heartbeat_like(wire), "a heartbeat is taken as one");
}

// SUBSCRIBER LINK AND MAX_PAYLOAD
static void test_sub_link() {
  // the status turns to link down while the clock is stopped, and the clock returns at 2.5 MHz
  std::vector<std::string> errors;
  std::vector<SubLinkChange> changes = sub_link_changes(
      {{10000, true, false}, {15000, false, false}, {30000, true, true, 400}, {60000, false, true}}, errors);
  expect(errors.empty(), "a stop of 20 us is declared");
  expect(changes.size() == 2 && !changes[0].up && changes[1].up, "blocked once and unblocked once");
  if (changes.size() == 2) {
    expect(changes[0].high == 20300, "blocked within 10.30 us of the stop");
    expect(changes[1].low == 60000 && changes[1].high == 60000 + 5 * 400 + 240, "unblocked on the status change");
  }
  expect(sub_link_blocked(changes, 30000, 59000) == 1, "blocked after the clock returns with link down");
  expect(sub_link_blocked(changes, 62300, 70000) == 0, "up once the status has passed");
  expect(sub_link_blocked(changes, 59000, 61000) == -1, "either way across the change");

  // a clock that returns with link up, and a stop too short to be declared
  changes = sub_link_changes({{10000, true, false}, {30000, true, true, 40}, {50000, true, false},
                              {55000, true, true, 8}}, errors);
  expect(changes.size() == 2 && changes[1].high == 30000 + 6 * 40 + 290, "returning clock with link up");
  sub_link_changes({{10000, true, false}, {20250, true, true}}, errors);
  expect(errors.size() == 1, "a stop at the bound is refused");

  // a clock that stops 400 ns before a core reset, and returns with link up long after it
  errors.clear();
  changes = sub_link_changes({{19600, true, false}, {20000, false, false, 8, SUB_RESET_CORE},
                              {31000, false, true, 8, SUB_RESET_CORE}, {60000, true, true}}, errors);
  expect(errors.empty(), "a stop across a core reset returning after the stop bound");
  expect(sub_link_blocked(changes, 20000, 59900) == 1, "blocked from the core reset until the clock returns");
  expect(changes.size() == 2 && changes.back().up && changes.back().high == 60000 + 6 * 8 + 290,
         "unblocked as a returning clock");

  // the idle count restarts at the end of the reset, so a return 11 us after a stop inside it
  // cannot be told apart
  sub_link_changes({{20000, false, false, 8, SUB_RESET_CORE}, {25000, true, false},
                    {31000, false, true, 8, SUB_RESET_CORE}, {36000, true, true}}, errors);
  expect(errors.size() == 1, "a return before the idle count from the reset end has run out is refused");

  // a running 2.5 MHz clock after a core reset, within the bound of a status change
  changes = sub_link_changes({{1000, true, true, 400}, {1500, false, true}, {20000, false, false, 8, SUB_RESET_CORE},
                              {31000, false, true, 8, SUB_RESET_CORE}}, errors);
  expect(changes.size() == 2 && changes.back().up && changes.back().low == 31000 &&
             changes.back().high == 31000 + 5 * 400 + 240, "running clock up after a core reset");
  expect(sub_link_blocked(changes, 20100, 30900) == 1, "blocked during the core reset");

  // a system reset clears the status, so the port comes up as behind a returning clock
  changes = sub_link_changes({{0, false, false, 8, SUB_RESET_SYSTEM}, {42000, false, true, 8, SUB_RESET_SYSTEM}},
                             errors);
  expect(changes.size() == 2 && changes.back().high == 42000 + 6 * 8 + 290, "up after a system reset");
  expect(errors.size() == 1, "no other stop refused");

  expect_equal(max_payload_register(0xFFFFF864), 100, "MAX_PAYLOAD keeps bits [10:0]");
  expect_equal(max_payload_register(0x000007FF), 1456, "MAX_PAYLOAD clamped high");
  expect_equal(max_payload_register(0x00010010), 24, "MAX_PAYLOAD clamped low");
}

int main(int argc, char** argv) {
  bool planted = argc > 1 && strcmp(argv[1], "--planted") == 0;
  test_checksums(planted);
  test_frames();
  test_table();
  test_arbiter();
  test_port_check();
  test_type_table();
  test_integrity();
  test_heartbeat();
  test_sub_link();
  printf("%s: %d failed checks\n", failures ? "FAIL" : "PASS", failures);
  return failures ? 1 : 0;
}
