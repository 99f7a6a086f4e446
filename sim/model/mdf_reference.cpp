#include "mdf_reference.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <deque>
#include <set>

namespace mdf {

const char* const line_counter_names[LINE_COUNTER_COUNT] = {
  "RX_FRAMES", "RX_FCS_ERRORS", "RX_ERRORS", "FILTERED", "IP_ERRORS", "PKT_CRC_ERRORS", "MSG_CRC_ERRORS",
  "MALFORMED", "MESSAGES", "BUFFER_DROPS", "TAKEN", "DUPLICATES", "STALE", "LINE_DOWN", "DISCARDED", "FLUSHED",
};

std::string Range::text() const {
  char buffer[64];
  if (low == high) snprintf(buffer, sizeof buffer, "%llu", (unsigned long long)low);
  else snprintf(buffer, sizeof buffer, "%llu..%llu", (unsigned long long)low, (unsigned long long)high);
  return buffer;
}

// FEED PARSER
ParsedFrame parse_feed_frame(const Bytes& frame, size_t received, uint32_t group, uint16_t udp_port,
                             bool rx_error) {
  ParsedFrame result;
  auto& counts = result.counts;
  counts[RX_FRAMES]++;
  bool complete = received >= frame.size();
  if (complete && !fcs_ok(frame)) counts[RX_FCS_ERRORS]++;
  if (complete && (frame.size() < 64 || rx_error)) counts[RX_ERRORS]++;

  // Ethernet and IPv4, with foreign EtherTypes and protocols counted as not for this line.
  // A runt is also judged by its header, and it carries no message.
  size_t length = frame.size() - 4;
  if (received < 14) return result;
  if (get16(frame.data() + 12) != 0x0800) {
    counts[FILTERED]++;
    return result;
  }
  if (received < 42 || frame.size() < 64) return result;
  const uint8_t* p = frame.data();
  const uint8_t* ip = p + 14;
  const uint8_t* udp = ip + 20;
  if (ip[0] != 0x45 || ipv4_checksum(ip, 20) != 0 || (get16(ip + 6) & 0x3FFF) != 0) {
    counts[IP_ERRORS]++;
    return result;
  }
  if (ip[9] != 17 || get32(ip + 16) != group || get16(udp + 2) != udp_port) {
    counts[FILTERED]++;
    return result;
  }
  size_t ip_length = get16(ip + 2), udp_length = get16(udp + 4);
  if (ip_length != udp_length + 20 || udp_length < 8 + 16) {
    counts[IP_ERRORS]++;
    return result;
  }

  // A frame shorter than its IPv4 length is found only at its end, after messages have left.
  size_t payload_end = 34 + udp_length;
  if (14 + ip_length > length) {
    result.doubtful = true;
    payload_end = length;
  }

  // packet header
  size_t header_offset = 42;
  if (received < header_offset + 16 || payload_end < header_offset + 16) return result;
  const uint8_t* header = p + header_offset;
  if (get16(header + 14) != crc16(header, 14)) {
    counts[PKT_CRC_ERRORS]++;
    return result;
  }
  uint32_t session = get32(header);
  uint64_t first = get64(header + 4);
  unsigned count = get16(header + 12);

  // messages
  size_t offset = header_offset + 16;
  for (unsigned i = 0; i < count; i++) {
    if (offset + 2 > payload_end) {
      counts[MALFORMED]++;
      counts[DISCARDED] += count - i;
      return result;
    }
    if (offset + 2 > received) return result;
    unsigned message_length = get16(p + offset);
    if (message_length < 24 || message_length > 128 || offset + message_length > payload_end) {
      counts[MALFORMED]++;
      counts[DISCARDED] += count - i;
      return result;
    }
    if (offset + message_length > received) return result;
    const uint8_t* message = p + offset;
    if (get16(message + message_length - 2) != crc16(message, message_length - 2)) {
      counts[MSG_CRC_ERRORS]++;
      counts[DISCARDED] += count - i - 1;
      return result;
    }
    ParsedMessage parsed;
    parsed.session = session;
    parsed.seq = first + i;
    parsed.offset = offset;
    parsed.length = message_length;
    result.messages.push_back(parsed);
    counts[MESSAGES]++;
    offset += message_length;
  }
  if (offset != payload_end) counts[MALFORMED]++;
  return result;
}

// SYMBOL TABLE
bool slot_bit(const Slot& slot, unsigned bit) {
  if (bit == 89) return slot.valid;
  if (bit >= 25) return slot.symbol >> (bit - 25) & 1;
  if (bit >= 21) return slot.check >> (bit - 21) & 1;
  if (bit >= 8) return slot.instrument >> (bit - 8) & 1;
  return slot.bitmap >> bit & 1;
}

void flip_slot_bit(Slot& slot, unsigned bit) {
  if (bit == 89) slot.valid = !slot.valid;
  else if (bit >= 25) slot.symbol ^= 1ull << (bit - 25);
  else if (bit >= 21) slot.check ^= uint8_t(1u << (bit - 21));
  else if (bit >= 8) slot.instrument ^= uint16_t(1u << (bit - 8));
  else slot.bitmap ^= uint8_t(1u << bit);
}

uint8_t slot_check_bits(const Slot& slot) {
  uint8_t check = 0;
  for (unsigned k = 0; k < 4; k++) {
    unsigned parity = 0;
    for (unsigned p = 0; p < SLOT_BITS; p++)
      if (p % 4 == (1 + k) % 4 && p != 21 + k) parity ^= slot_bit(slot, p);
    check |= uint8_t(parity << k);
  }
  return check;
}

bool slot_good(const Slot& slot) {
  for (unsigned group = 0; group < 4; group++) {
    unsigned parity = 0;
    for (unsigned p = group; p < SLOT_BITS; p += 4) parity ^= slot_bit(slot, p);
    if (parity) return false;
  }
  return true;
}

SymbolTable::SymbolTable() : slots_(2u << 13) {}

const Slot& SymbolTable::at(unsigned index) const { return slots_[index & 0x3FFF]; }

void SymbolTable::write(const SlotWrite& write) {
  Slot slot = write.slot;
  slot.check = uint8_t((slot_check_bits(slot) ^ write.inject) & 0xF);
  slots_[write.index & 0x3FFF] = slot;
}

void SymbolTable::flip(unsigned index, unsigned bit) { flip_slot_bit(slots_[index & 0x3FFF], bit); }

LookupResult SymbolTable::lookup(uint64_t symbol) const {
  LookupResult result;
  unsigned bucket[2] = {hash0(symbol), hash1(symbol)};
  const Slot* chosen = nullptr;
  for (unsigned bank = 0; bank < 2; bank++)
    for (unsigned way = 0; way < WAYS; way++) {
      unsigned i = index(bank, bucket[bank], way);
      const Slot& slot = slots_[i];
      if (result.failing < 0 && !slot_good(slot)) result.failing = int(i);
      if (!chosen && slot.valid && slot.symbol == symbol) chosen = &slot;
    }
  if (chosen && slot_good(*chosen)) {
    result.hit = true;
    result.kind = LOOKUP_HIT;
    result.bitmap = chosen->bitmap;
    result.instrument = chosen->instrument;
  } else if (chosen || result.failing >= 0) {
    result.kind = LOOKUP_ERROR;
  }
  return result;
}

bool SymbolTable::find(uint64_t symbol, unsigned& found) const {
  unsigned bucket[2] = {hash0(symbol), hash1(symbol)};
  for (unsigned bank = 0; bank < 2; bank++)
    for (unsigned way = 0; way < WAYS; way++) {
      unsigned i = index(bank, bucket[bank], way);
      if (slots_[i].valid && slots_[i].symbol == symbol) {
        found = i;
        return true;
      }
    }
  return false;
}

bool SymbolTable::insert(const Slot& slot, std::vector<SlotWrite>& writes) const {
  // breadth-first search for a chain of moves that ends in a free slot
  struct Node {
    unsigned slot_index;
    int parent;
  };
  std::vector<Node> nodes;
  std::set<unsigned> visited;
  auto add_bucket = [&](unsigned bank, unsigned bucket, int parent) -> int {
    for (unsigned way = 0; way < WAYS; way++) {
      unsigned i = index(bank, bucket, way);
      if (visited.count(i)) continue;
      visited.insert(i);
      nodes.push_back({i, parent});
      if (!slots_[i].valid) return int(nodes.size()) - 1;
    }
    return -1;
  };

  int free_node = add_bucket(0, hash0(slot.symbol), -1);
  if (free_node < 0) free_node = add_bucket(1, hash1(slot.symbol), -1);
  for (size_t n = 0; free_node < 0 && n < nodes.size() && nodes.size() < 20000; n++) {
    const Slot& occupant = slots_[nodes[n].slot_index];
    unsigned bank = nodes[n].slot_index >> 13;
    unsigned other_bank = bank ^ 1;
    unsigned other_bucket = other_bank ? hash1(occupant.symbol) : hash0(occupant.symbol);
    free_node = add_bucket(other_bank, other_bucket, int(n));
  }
  if (free_node < 0) return false;

  // moves from the free end back to the new symbol
  writes.clear();
  for (int n = free_node; n >= 0; n = nodes[n].parent) {
    int parent = nodes[n].parent;
    Slot content = parent >= 0 ? slots_[nodes[parent].slot_index] : slot;
    writes.push_back({nodes[n].slot_index, content});
  }
  return true;
}

bool SymbolTable::move_to_other_bank(uint64_t symbol, std::vector<SlotWrite>& writes) const {
  unsigned from;
  if (!find(symbol, from)) return false;
  unsigned bank = (from >> 13) ^ 1;
  unsigned bucket = bank ? hash1(symbol) : hash0(symbol);
  for (unsigned way = 0; way < WAYS; way++) {
    unsigned to = index(bank, bucket, way);
    if (!slots_[to].valid) {
      writes.clear();
      writes.push_back({to, slots_[from]});
      writes.push_back({from, Slot()});
      return true;
    }
  }
  return false;
}

// TABLE HISTORY
void TableHistory::start(const SymbolTable& table) {
  versions.clear();
  versions.push_back({0, 1e300, table});
}

void TableHistory::commit(const SlotWrite& write, double window_start, double window_end) {
  Version next{window_start, 1e300, versions.back().table};
  next.table.write(write);
  versions.back().latest = window_end;
  versions.push_back(next);
}

void TableHistory::flip(unsigned index, unsigned bit, double time) {
  Version next{time, 1e300, versions.back().table};
  next.table.flip(index, bit);
  versions.back().latest = time;
  versions.push_back(next);
}

std::vector<const SymbolTable*> TableHistory::possible(double from, double to) const {
  std::vector<const SymbolTable*> result;
  for (const Version& version : versions)
    if (version.earliest <= to && version.latest >= from) result.push_back(&version.table);
  return result;
}

// MESSAGE-TYPE MASK
static unsigned byte_parity(unsigned value) {
  value &= 0xFF;
  value ^= value >> 4;
  value ^= value >> 2;
  value ^= value >> 1;
  return value & 1;
}

uint32_t type_entry(uint16_t copies) {
  return copies | byte_parity(copies) << 16 | byte_parity(copies >> 8) << 17;
}

bool type_copy_good(uint32_t entry, unsigned copy) {
  return byte_parity(entry >> (8 * (copy & 1))) == (entry >> (16 + (copy & 1)) & 1);
}

TypeTable::TypeTable() : values_(256, std::vector<uint32_t>{type_entry(0xFFFF)}) {}

void TypeTable::write(unsigned type, uint8_t pass, const uint8_t enable[2], const uint8_t maybe[2], int inject_copy) {
  // Each copy is merged on its own. One that read good, or that the write places all eight bits
  // of, gets a fresh parity bit, and a failing copy written in part stays failing.
  auto merge = [&](uint32_t value, const uint8_t bits[2]) {
    uint16_t mask = uint16_t(bits[0] | bits[1] << 8);
    uint16_t data = uint16_t(pass | pass << 8);
    uint32_t entry = type_entry(uint16_t((value & ~mask) | (data & mask)));
    for (unsigned c = 0; c < 2; c++)
      if (!type_copy_good(value, c) && bits[c] != 0xFF) entry ^= 1u << (16 + c);
    if (inject_copy >= 0) entry ^= 1u << (16 + (inject_copy & 1));
    return entry;
  };
  bool written = enable[0] | enable[1];
  std::vector<uint32_t> next;
  for (uint32_t value : values_[type & 0xFF]) {
    uint32_t base = written ? merge(value, enable) : value;
    next.push_back(base);
    if (maybe[0] | maybe[1]) {
      uint8_t both[2] = {uint8_t(enable[0] | maybe[0]), uint8_t(enable[1] | maybe[1])};
      next.push_back(merge(value, both));
    }
  }
  std::sort(next.begin(), next.end());
  next.erase(std::unique(next.begin(), next.end()), next.end());
  values_[type & 0xFF] = next;
}

void TypeTable::flip(unsigned type, unsigned bit) {
  for (uint32_t& value : values_[type & 0xFF]) value ^= 1u << (bit % TYPE_ENTRY_BITS);
}

bool TypeTable::settle(unsigned type, uint16_t copies) {
  auto& held = values_[type & 0xFF];
  std::vector<uint32_t> kept;
  for (uint32_t value : held)
    if (uint16_t(value) == copies) kept.push_back(value);
  if (kept.empty()) return false;
  held = kept;
  return true;
}

int TypeTable::passes(unsigned type, unsigned port, unsigned copy) const {
  bool any = false, all = true;
  for (uint32_t value : values_[type & 0xFF]) {
    bool pass = value >> (8 * (copy & 1) + (port & 7)) & 1;
    any |= pass;
    all &= pass;
  }
  return all ? 1 : any ? -1 : 0;
}

int TypeTable::bad(unsigned type, unsigned copy) const {
  bool any = false, all = true;
  for (uint32_t value : values_[type & 0xFF]) {
    bool failing = !type_copy_good(value, copy);
    any |= failing;
    all &= failing;
  }
  return all ? 1 : any ? -1 : 0;
}

// A/B ARBITER
namespace {

enum { DOWN = 0, REJOINING = 1, LIVE = 2 };

// The expected number has 65 bits, so a take of 2^64 - 1 leaves every later number behind.
typedef unsigned __int128 Expected65;

struct ArbiterRun {
  const std::vector<LineMessage>* lines;
  const ArbiterSettings& settings;
  const double* pipeline;
  ArbiterResult result;

  size_t head[2] = {0, 0};
  int state[2] = {DOWN, DOWN};
  bool monitor_up[2] = {false, false};
  bool expected_set = false;
  uint32_t expected_session = 0;
  Expected65 expected_seq = 0;
  double hold_start[2] = {-1, -1};
  double bus_free = 0, resync_start = 0;
  int last_message = -1;

  // Each line compares a new head with the last head it decided. A head below it marks the line
  // two cycles after it reaches the arbiter, and a mark set in the cycle of a take or live hold
  // stands. A line forgets its last head while it is down.
  bool decided_valid[2] = {false, false};
  uint32_t decided_session[2] = {0, 0};
  uint64_t decided_seq[2] = {0, 0};
  size_t compared[2] = {~size_t(0), ~size_t(0)};
  double went_back_at[2] = {-1, -1};
  double alone_at[2] = {-1, -1};

  // Held messages of a rejoining line leave together once its head is taken. Each frame they
  // complete on an idle port starts within 554 ns and 10 ns a word of the release message and of
  // the held messages ahead of it, 50 ns more when the release message ended a hold, and never
  // less than the 960 ns behind a heartbeat.
  int burst_line = -1;
  size_t burst_end = 0;
  int burst_after = -1;
  double burst_words = 0, burst_hold = 0;
  unsigned last_words = 0;
  bool last_released_hold = false;

  // The rejoin timer counts from the later of the rejoining line's first hand-over and the live
  // line's last decision. A line it made live releases its held messages at the hold end that
  // follows, with no release message at the pins. Each of them is then timed from its own
  // earliest copy, with the hold end taken as a release message that reached the pins a
  // pipeline delay before it.
  double rejoin_from = -1;
  bool timer_live[2] = {false, false};
  bool burst_timer = false;
  double burst_release = 0;
  std::map<int, double> first_copy;

  ArbiterRun(const std::vector<LineMessage>* l, const ArbiterSettings& s, const double* p)
      : lines(l), settings(s), pipeline(p) {}

  const LineMessage* available(int line, double now) const {
    if (head[line] >= lines[line].size()) return nullptr;
    const LineMessage& m = lines[line][head[line]];
    return m.arrival + pipeline[line] <= now ? &m : nullptr;
  }

  bool ahead(const LineMessage* m) const {
    return m && expected_set &&
           (m->session > expected_session || (m->session == expected_session && m->seq > expected_seq));
  }

  void restart_resync(double now) {
    resync_start = now;
    for (int line = 0; line < 2; line++) {
      if (went_back_at[line] < now) went_back_at[line] = -1;
      if (alone_at[line] < now) alone_at[line] = -1;
    }
  }

  void compare_head(int line, const LineMessage& m, double now) {
    if (compared[line] == head[line]) return;
    compared[line] = head[line];
    bool below = decided_valid[line] && (m.session < decided_session[line] ||
                                         (m.session == decided_session[line] && m.seq < decided_seq[line]));
    if (below) went_back_at[line] = now + 20;
  }

  bool went_back(int line, double now) const {
    return (went_back_at[line] >= 0 && went_back_at[line] <= now) || (alone_at[line] >= 0 && alone_at[line] <= now);
  }

  // A line that is live alone counts as gone back for as long as it is alone. Its own mark is set
  // at the end of each step, so a take that makes the other line live clears it as it would clear
  // any earlier mark.
  void mark_alone(double now) {
    for (int line = 0; line < 2; line++)
      if (state[line] == LIVE && state[line ^ 1] != LIVE && alone_at[line] < 0) alone_at[line] = now;
  }

  double earliest_copy(int message) {
    if (first_copy.empty())
      for (int l = 0; l < 2; l++)
        for (const LineMessage& c : lines[l]) {
          auto it = first_copy.find(c.message);
          if (it == first_copy.end() || c.arrival < it->second) first_copy[c.message] = c.arrival;
        }
    return first_copy[message];
  }

  void take(int line, const LineMessage& m, double now, bool ends_hold = false) {
    Taken t{m.message, m.session, m.seq, line, now};
    if (state[line] == REJOINING || timer_live[line]) {
      burst_line = line;
      burst_timer = state[line] != REJOINING;
      burst_after = last_message;
      burst_words = burst_timer ? 0 : last_words;
      burst_hold = burst_timer || last_released_hold ? 50 : 0;
      burst_release = now - pipeline[line];
      burst_end = head[line];
      while (burst_end < lines[line].size() && lines[line][burst_end].arrival + pipeline[line] <= now) burst_end++;
    }
    if (burst_line == line && head[line] < burst_end) {
      t.released = true;
      t.after = burst_timer ? m.message : burst_after;
      t.bound = std::max(960.0, 554 + 10 * burst_words + burst_hold);
      if (burst_timer) t.bound += burst_release - earliest_copy(m.message);
      burst_words += m.words;
    } else if (burst_line >= 0) {
      burst_line = -1;
    }
    last_words = m.words;
    last_released_hold = ends_hold;
    if (state[line] == LIVE) rejoin_from = now;
    result.taken.push_back(t);
    result.line_taken[line]++;
    expected_set = true;
    expected_session = m.session;
    expected_seq = Expected65(m.seq) + 1;
    bus_free = now + 10.0 * (m.words + 2);
    restart_resync(now);
    last_message = m.message;
    state[line] = LIVE;
    pop(line);
  }

  void pop(int line) {
    const LineMessage& m = lines[line][head[line]];
    decided_valid[line] = true;
    decided_session[line] = m.session;
    decided_seq[line] = m.seq;
    head[line]++;
    hold_start[line] = -1;
    timer_live[line] = false;
  }

  // expected and behind messages; false if the head must wait or is ahead
  bool decide(int line, double now) {
    const LineMessage* m = available(line, now);
    if (!m) return false;
    compare_head(line, *m, now);
    bool bus_ready = now >= bus_free;

    if (!expected_set || (m->session == expected_session && m->seq == expected_seq)) {
      if (!bus_ready) return false;
      take(line, *m, now);
      return true;
    }
    if (ahead(m)) return false;

    // A behind message resynchronizes only on a live line whose own numbers went back, or which
    // is live alone, once the count has expired. A lagging line beside a live line never goes
    // back, and a quiet line holds nothing off.
    bool stale = m->session < expected_session;
    if (state[line] == LIVE && went_back(line, now) && now - resync_start >= settings.resync_timeout) {
      if (!bus_ready) return false;
      result.resyncs++;
      take(line, *m, now);
      return true;
    }
    (stale ? result.line_stale : result.line_duplicates)[line]++;
    if (state[line] == LIVE) rejoin_from = now;
    state[line] = LIVE;
    pop(line);
    return true;
  }

  // a held message leaves: a gap or a session change
  void release(int line, double now) {
    const LineMessage& m = lines[line][head[line]];
    if (m.session == expected_session) {
      GapEntry entry{expected_session, uint64_t(expected_seq), uint64_t(m.seq - expected_seq)};
      result.gaps.push_back(entry);
      result.gap_messages += entry.count;
      result.gap_register += uint32_t(std::min<uint64_t>(entry.count, 0xFFFFFFFFu));
    } else {
      result.session_changes++;
    }
    take(line, m, now, true);
  }

  void line_event(const LineEvent& event) {
    int line = event.line, other = line ^ 1;
    monitor_up[line] = event.up;
    if (event.up && state[line] == DOWN) state[line] = state[other] == LIVE ? REJOINING : LIVE;
  }

  // A line is down while the monitor says so and none of its messages is left to decide,
  // so a message that arrives first brings it up.
  void settle_down(double now) {
    for (int line = 0; line < 2; line++) {
      int other = line ^ 1;
      bool pending = head[line] < lines[line].size() && lines[line][head[line]].arrival + pipeline[line] <= now;
      if (state[line] == DOWN && pending) state[line] = state[other] == LIVE ? REJOINING : LIVE;
      if (monitor_up[line] || state[line] == DOWN) continue;
      if (pending) continue;
      state[line] = DOWN;
      hold_start[line] = -1;
      decided_valid[line] = false;
      if (state[other] == REJOINING) state[other] = LIVE;
    }
  }

  // A rejoining line with a message handed over becomes live once the live line has decided
  // nothing for RESYNC_TIMEOUT. Its held head is then a live hold whose gap timer starts now.
  void rejoin_timer(double now) {
    int line = state[0] == REJOINING ? 0 : state[1] == REJOINING ? 1 : -1;
    if (line < 0 || !available(line, now)) {
      rejoin_from = -1;
      return;
    }
    if (rejoin_from < 0) rejoin_from = now;
    if (now - rejoin_from < settings.resync_timeout) return;
    state[line] = LIVE;
    timer_live[line] = true;
    if (hold_start[line] >= 0) hold_start[line] = now;
    rejoin_from = -1;
  }

  // the held messages of a line fill its buffer up to the flush point
  bool buffer_full(int line, double now) const {
    double words = 0, messages = 0;
    for (size_t i = head[line]; i < lines[line].size() && lines[line][i].arrival + pipeline[line] <= now; i++) {
      words += lines[line][i].words;
      messages++;
    }
    return words >= settings.flush_words || messages >= settings.flush_messages;
  }

  void holds(double now) {
    for (int line = 0; line < 2; line++) {
      if (!ahead(available(line, now))) hold_start[line] = -1;
      else if (hold_start[line] < 0) hold_start[line] = now;
      if (hold_start[line] >= 0 && state[line] == LIVE) restart_resync(now);
    }

    // holds on a live line
    bool live_due = false;
    for (int line = 0; line < 2; line++) {
      int other = line ^ 1;
      const LineMessage* m = available(line, now);
      if (!ahead(m) || state[line] != LIVE) continue;
      const LineMessage* o = available(other, now);
      bool expired = now - hold_start[line] >= settings.gap_timeout;
      int chosen = -1;
      if (state[other] == DOWN) chosen = line;
      else if (ahead(o)) {
        bool other_lower = o->session < m->session || (o->session == m->session && o->seq < m->seq);
        chosen = other_lower ? other : line;
      } else if (expired) chosen = line;
      if (chosen < 0) continue;
      live_due = true;
      if (now < bus_free) continue;
      release(chosen, now);
      return;
    }
    if (live_due) return;

    // A rejoining line flushes its held head only to make room. Flushes leave the rejoin timer
    // running.
    for (int line = 0; line < 2; line++) {
      if (state[line] != REJOINING || state[line ^ 1] != LIVE || !ahead(available(line, now))) continue;
      if (!buffer_full(line, now)) continue;
      result.line_flushed[line]++;
      pop(line);
      return;
    }
  }
};

}  // namespace

ArbiterResult run_arbiter(const std::vector<LineMessage> lines[2], const std::vector<LineEvent>& events,
                          const ArbiterSettings& settings, const double pipeline[2], double end_time) {
  ArbiterRun run(lines, settings, pipeline);
  for (int line = 0; line < 2; line++)
    if (settings.start_live[line]) {
      run.state[line] = LIVE;
      run.monitor_up[line] = true;
    }

  std::vector<LineEvent> sorted = events;
  std::stable_sort(sorted.begin(), sorted.end(),
                   [](const LineEvent& a, const LineEvent& b) { return a.time < b.time; });
  size_t next_event = 0;

  for (double now = 0; now <= end_time; now += 10) {
    while (next_event < sorted.size() && sorted[next_event].time <= now) run.line_event(sorted[next_event++]);
    for (bool progress = true; progress;) {
      progress = false;
      for (int line = 0; line < 2; line++) progress |= run.decide(line, now);
    }
    run.rejoin_timer(now);
    run.holds(now);
    run.settle_down(now);
    run.mark_alone(now);

    // skip idle stretches
    bool idle = now >= run.bus_free && run.hold_start[0] < 0 && run.hold_start[1] < 0 &&
                (run.monitor_up[0] || run.state[0] == DOWN) && (run.monitor_up[1] || run.state[1] == DOWN);
    if (idle) {
      double next = end_time;
      for (int line = 0; line < 2; line++)
        if (run.head[line] < lines[line].size())
          next = std::min(next, lines[line][run.head[line]].arrival + pipeline[line]);
      if (next_event < sorted.size()) next = std::min(next, sorted[next_event].time);
      if (next > now + 20) now = std::floor((next - 10) / 10) * 10;
    }
  }
  for (int line = 0; line < 2; line++) run.result.final_state[line] = run.state[line];
  run.result.expected_top = run.expected_seq >> 64 != 0;
  return run.result;
}

ArbiterEnvelope arbiter_envelope(const std::vector<LineMessage> lines[2], const std::vector<LineEvent>& events,
                                 const ArbiterSettings& settings, double end_time, double margin) {
  ArbiterEnvelope envelope;
  const double base = 150;
  const double pipelines[][2] = {
    {base, base}, {base - margin, base + margin}, {base + margin, base - margin},
    {base - margin, base - margin}, {base + margin, base + margin},
  };

  bool any_uncertain = false;
  std::set<int> discardable;
  for (int line = 0; line < 2; line++)
    for (const LineMessage& m : lines[line]) {
      if (!m.certain) any_uncertain = true;
      if (m.descriptor) discardable.insert(m.message);
      if (m.message < 0) continue;
      auto latest = envelope.latest_arrival.find(m.message);
      if (latest == envelope.latest_arrival.end() || m.arrival > latest->second)
        envelope.latest_arrival[m.message] = m.arrival;
      auto& map = m.certain ? envelope.arrival : envelope.possible_arrival;
      auto it = map.find(m.message);
      if (it == map.end() || m.arrival < it->second) map[m.message] = m.arrival;
    }
  for (const auto& [message, time] : envelope.arrival) {
    auto it = envelope.possible_arrival.find(message);
    if (it == envelope.possible_arrival.end() || time < it->second) envelope.possible_arrival[message] = time;
  }

  std::map<int, int> taken_count;
  // A rejoining line takes its held messages once the live line reaches them, so a discarded
  // descriptor among them is a gap when the live line lags by more than the gap timeout. The
  // third pass loses the messages whose descriptor may fail on both lines.
  int passes = any_uncertain ? (discardable.empty() ? 2 : 3) : 1;
  for (int with_uncertain = 0; with_uncertain < passes; with_uncertain++) {
    std::vector<LineMessage> used[2];
    for (int line = 0; line < 2; line++)
      for (const LineMessage& m : lines[line]) {
        if (with_uncertain == 2 && discardable.count(m.message)) continue;
        if (m.certain || with_uncertain) used[line].push_back(m);
      }

    for (int shift = -1; shift <= 1; shift++)
    for (const auto& pipeline : pipelines) {
      // the timers may start a few cycles apart from the model's, and the flush point of a
      // rejoining line is known only to a band
      ArbiterSettings shifted = settings;
      shifted.gap_timeout = std::max(0.0, settings.gap_timeout + shift * margin);
      shifted.resync_timeout = std::max(0.0, settings.resync_timeout + shift * margin);
      shifted.flush_words = REJOIN_FLUSH_WORDS[shift + 1];
      shifted.flush_messages = REJOIN_FLUSH_MESSAGES[shift + 1];
      ArbiterResult r = run_arbiter(used, events, shifted, pipeline, end_time);
      envelope.variants++;
      std::set<int> seen;
      for (const Taken& t : r.taken)
        if (seen.insert(t.message).second) taken_count[t.message]++;
      envelope.gaps.add(r.gaps.size());
      envelope.gap_messages.add(r.gap_messages);
      envelope.gap_register.add(r.gap_register);
      envelope.resyncs.add(r.resyncs);
      envelope.session_changes.add(r.session_changes);
      envelope.taken.add(r.taken.size());
      envelope.duplicates.add(r.line_duplicates[0] + r.line_duplicates[1]);
      envelope.stale.add(r.line_stale[0] + r.line_stale[1]);
      envelope.flushed.add(r.line_flushed[0] + r.line_flushed[1]);
      for (int line = 0; line < 2; line++) envelope.line_flushed[line].add(r.line_flushed[line]);
      envelope.line_state.add(r.final_state[0] | r.final_state[1] << 2 | unsigned(r.expected_top) << 4);
      for (const Taken& t : r.taken)
        if (t.released) envelope.released[t.message].push_back({t.after, t.bound});
      envelope.gap_logs.push_back(r.gaps);
    }
  }
  for (const auto& [message, count] : taken_count) envelope.messages[message] = count == envelope.variants;
  return envelope;
}

// PORT CHECK
std::vector<std::string> check_port_sequence(const std::vector<Expected>& expected,
                                             const std::vector<Delivered>& delivered,
                                             std::vector<int>& missing, Range& numbers_used) {
  std::vector<std::string> errors;
  std::map<int, size_t> position;
  std::vector<uint64_t> required_before(expected.size() + 1, 0), all_before(expected.size() + 1, 0);
  for (size_t k = 0; k < expected.size(); k++) {
    position[expected[k].message] = k;
    required_before[k + 1] = required_before[k] + (expected[k].required ? 1 : 0);
    all_before[k + 1] = all_before[k] + 1;
  }

  std::vector<bool> seen(expected.size(), false);
  long previous = -1;
  uint64_t previous_number = 0;
  char text[256];
  for (const Delivered& d : delivered) {
    auto it = position.find(d.message);
    if (it == position.end()) {
      snprintf(text, sizeof text, "number %llu in frame %zu: message %d not expected on this port",
               (unsigned long long)d.number, d.frame, d.message);
      errors.push_back(text);
      continue;
    }
    long k = long(it->second);
    if (expected[size_t(k)].delivery == DROPPED) {
      snprintf(text, sizeof text, "number %llu in frame %zu: message %d sent, but the port must drop it",
               (unsigned long long)d.number, d.frame, d.message);
      errors.push_back(text);
    }
    if (k <= previous) {
      snprintf(text, sizeof text, "number %llu in frame %zu: message %d repeated or out of order",
               (unsigned long long)d.number, d.frame, d.message);
      errors.push_back(text);
      continue;
    }
    if (d.number < 1 || d.number - 1 < required_before[k] || d.number - 1 > all_before[k]) {
      snprintf(text, sizeof text, "number %llu in frame %zu: message %d expected with number %llu..%llu",
               (unsigned long long)d.number, d.frame, d.message, (unsigned long long)required_before[k] + 1,
               (unsigned long long)all_before[k] + 1);
      errors.push_back(text);
    } else if (previous >= 0) {
      uint64_t skipped = d.number - previous_number - 1;
      uint64_t low = required_before[k] - required_before[previous + 1];
      uint64_t high = all_before[k] - all_before[previous + 1];
      if (d.number <= previous_number || skipped < low || skipped > high) {
        snprintf(text, sizeof text, "number %llu in frame %zu: %llu numbers skipped after %llu, expected %llu..%llu",
                 (unsigned long long)d.number, d.frame, (unsigned long long)skipped,
                 (unsigned long long)previous_number, (unsigned long long)low, (unsigned long long)high);
        errors.push_back(text);
      }
    }
    seen[k] = true;
    previous = k;
    previous_number = d.number;
  }

  missing.clear();
  for (size_t k = 0; k < expected.size(); k++)
    if (expected[k].required && expected[k].delivery == SENT && !seen[k]) missing.push_back(expected[k].message);
  numbers_used = Range();
  numbers_used.add(required_before[expected.size()]);
  numbers_used.add(all_before[expected.size()]);
  return errors;
}

// SUBSCRIBER LINK
std::vector<SubLinkChange> sub_link_changes(const std::vector<SubLinkEvent>& events, std::vector<std::string>& errors) {
  std::vector<SubLinkChange> changes;
  bool status = true, running = true, declared = false, up = true, in_reset = false;
  double period = 8, stopped_at = 0, idle_from = 0, returned = -1e300, reset_end = -1e300;
  auto move = [&](bool to, double low, double high) {
    if (to == up) return;
    up = to;
    changes.push_back({low, high, to});
  };
  auto status_bound = [&]() { return SUB_LINK_STATUS_PERIODS * period + SUB_LINK_STATUS_CORE_NS; };
  auto return_bound = [&]() { return returned + SUB_LINK_RETURN_PERIODS * period + SUB_LINK_RETURN_CORE_NS; };
  auto reset_bound = [&]() {
    return reset_end + std::max(status_bound(), SUB_LINK_TOGGLE_PERIODS * period + SUB_LINK_TOGGLE_CORE_NS);
  };
  // The idle count does not run in a core reset, so a stop not yet declared when the reset
  // starts is counted again from its end.
  auto declare_by = [&](double time) {
    if (running || declared || in_reset || time - idle_from < SUB_LINK_STOP_MOST_NS) return;
    declared = true;
    move(false, stopped_at + SUB_LINK_STOP_LEAST_NS - 2 * period, idle_from + SUB_LINK_STOP_MOST_NS);
  };

  for (const SubLinkEvent& e : events) {
    declare_by(e.time);
    if (e.reset != SUB_RESET_NONE && !e.on) {
      in_reset = true;
      move(false, e.time, e.time);
    } else if (e.reset != SUB_RESET_NONE) {
      in_reset = false;
      reset_end = e.time;
      if (e.reset == SUB_RESET_SYSTEM) {
        // in-band status cleared, as by a declared stop
        if (running) returned = e.time;
        else declared = true;
      } else if (!running && !declared) {
        idle_from = e.time;
      }
      if (running && status) move(true, e.time, std::max(reset_bound(), return_bound()));
    } else if (!e.clock) {
      status = e.on;
      if (running && !in_reset)
        move(status, e.time, std::max({e.time + status_bound(), return_bound(), reset_bound()}));
    } else if (!e.on) {
      if (!running) continue;
      running = false;
      stopped_at = idle_from = e.time;
    } else if (!running) {
      double stop = e.time - stopped_at;
      if (!declared && stop >= SUB_LINK_STOP_LEAST_NS - 2 * period) {
        char text[160];
        snprintf(text, sizeof text, "receive clock stopped for %.0f ns, too near the stop bound to tell whether it "
                 "was declared", stop);
        errors.push_back(text);
      }
      running = true;
      period = e.period;
      if (declared) {
        // status and filter reset, so link down until the returning status passes
        declared = false;
        returned = e.time;
        if (status && !in_reset) move(true, e.time, return_bound());
      } else if (!in_reset) {
        move(status, e.time, e.time + status_bound());
      }
    } else {
      period = e.period;
    }
  }
  declare_by(1e300);
  return changes;
}

int sub_link_blocked(const std::vector<SubLinkChange>& changes, double from, double to) {
  double down_low = -1e300, down_high = -1e300;
  bool down = false, perhaps = false;
  for (const SubLinkChange& c : changes) {
    if (!c.up) {
      down = true;
      down_low = c.low;
      down_high = c.high;
      continue;
    }
    if (down) {
      if (from >= down_high && to <= c.low) return 1;
      if (to >= down_low && from <= c.high) perhaps = true;
    }
    down = false;
  }
  if (down) {
    if (from >= down_high) return 1;
    if (to >= down_low) perhaps = true;
  }
  return perhaps ? -1 : 0;
}

}  // namespace mdf
