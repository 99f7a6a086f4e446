#pragma once

#include "mdf_format.hpp"
#include "mdf_pkg_values.hpp"

#include <array>
#include <map>
#include <string>
#include <vector>

namespace mdf {

// FEED PARSER
// Line counters in register order, 0x00 to 0x38.
enum LineCounter {
  RX_FRAMES, RX_FCS_ERRORS, RX_ERRORS, FILTERED, IP_ERRORS, PKT_CRC_ERRORS, MSG_CRC_ERRORS,
  MALFORMED, MESSAGES, BUFFER_DROPS, TAKEN, DUPLICATES, STALE, LINE_DOWN, DISCARDED, FLUSHED,
  LINE_COUNTER_COUNT
};
extern const char* const line_counter_names[LINE_COUNTER_COUNT];

struct ParsedMessage {
  uint32_t session = 0;
  uint64_t seq = 0;
  size_t offset = 0;                      // in the frame, from the destination MAC
  unsigned length = 0;
};

struct ParsedFrame {
  std::vector<ParsedMessage> messages;
  std::array<uint64_t, LINE_COUNTER_COUNT> counts{};
  bool doubtful = false;                  // messages and counts may differ from the unit's
};

// received is the number of frame bytes that reached the pins, FCS included.
ParsedFrame parse_feed_frame(const Bytes& frame, size_t received, uint32_t group, uint16_t udp_port,
                             bool rx_error = false);

// SYMBOL TABLE
// A slot is stored as 90 bits: valid in bit 89, symbol bit j in bit 25 + j, check bit k in bit
// 21 + k, instrument in bits 20 to 8 and bitmap in bits 7 to 0. Check bit k is the even parity
// of the other bits p with p mod 4 = (1 + k) mod 4, so the four groups by p mod 4 each have even
// parity in a good slot.
constexpr unsigned SLOT_BITS = 90;

struct Slot {
  bool valid = false;
  uint64_t symbol = 0;
  uint8_t bitmap = 0;
  uint16_t instrument = 0;
  uint8_t check = 0;                      // as stored
  bool operator==(const Slot& o) const {
    return valid == o.valid && symbol == o.symbol && bitmap == o.bitmap && instrument == o.instrument &&
           check == o.check;
  }
};

bool slot_bit(const Slot& slot, unsigned bit);
void flip_slot_bit(Slot& slot, unsigned bit);
uint8_t slot_check_bits(const Slot& slot);  // from every bit but the check bits
bool slot_good(const Slot& slot);

struct SlotWrite {
  unsigned index = 0;                     // [13] bank, [12:3] bucket, [2:0] way
  Slot slot;
  uint8_t inject = 0;                     // check bits stored inverted (INTEGRITY_INJECT)
};

// A lookup hits the first valid slot with the symbol in bank and way order. The message is a
// table error when that slot fails its check, or when nothing hits and a probed slot fails.
enum LookupKind { LOOKUP_MISS, LOOKUP_HIT, LOOKUP_ERROR };

struct LookupResult {
  bool hit = false;
  LookupKind kind = LOOKUP_MISS;
  uint8_t bitmap = 0;
  uint16_t instrument = 0;
  int failing = -1;                       // first failing slot of the probe, as a slot index
};

class SymbolTable {
 public:
  static constexpr unsigned BUCKETS = 1024, WAYS = 5;
  static unsigned index(unsigned bank, unsigned bucket, unsigned way) { return (bank << 13) | (bucket << 3) | way; }

  SymbolTable();
  const Slot& at(unsigned index) const;
  // a commit, which computes the check bits and stores those of write.inject inverted
  void write(const SlotWrite& write);
  void flip(unsigned index, unsigned bit);
  LookupResult lookup(uint64_t symbol) const;
  bool find(uint64_t symbol, unsigned& index) const;

  // Two-choice bucketed cuckoo insertion. The writes are ordered so that every
  // symbol stays visible: a moved symbol is written to its new slot before its
  // old slot is overwritten.
  bool insert(const Slot& slot, std::vector<SlotWrite>& writes) const;
  bool move_to_other_bank(uint64_t symbol, std::vector<SlotWrite>& writes) const;

 private:
  std::vector<Slot> slots_;
};

// TABLE HISTORY
// Each commit takes effect at some time inside its window. A lookup at a time
// that overlaps a window may see either side of it.
struct TableHistory {
  struct Version {
    double earliest, latest;              // ns, when this version can be in use
    SymbolTable table;
  };
  std::vector<Version> versions;

  void start(const SymbolTable& table);
  void commit(const SlotWrite& write, double window_start, double window_end);
  void flip(unsigned index, unsigned bit, double time);
  // every version that a lookup between from and to may have seen
  std::vector<const SymbolTable*> possible(double from, double to) const;
};

// MESSAGE-TYPE MASK
// Entry t holds copy 0 in [7:0] and copy 1 in [15:8], bit n of a copy being port n's pass bit,
// and the even parity of copy c in bit 16 + c. A write cut by a core reset lands whole or not at
// all, so an entry keeps every value it may hold until a read or a later write settles it.
constexpr unsigned MESSAGE_TYPE_OFFSET = 2;
constexpr unsigned TYPE_ENTRY_BITS = 18;

uint32_t type_entry(uint16_t copies);     // the copies with fresh parity
bool type_copy_good(uint32_t entry, unsigned copy);

class TypeTable {
 public:
  TypeTable();
  // enable[c] are the bits of copy c that the write places. Bits in maybe[c] are written or left
  // alone as a whole. A copy that read good or is placed whole gets fresh parity, a failing copy
  // placed in part keeps failing, and inject_copy (0 or 1) stores that copy's parity inverted.
  void write(unsigned type, uint8_t pass, const uint8_t enable[2], const uint8_t maybe[2], int inject_copy = -1);
  void flip(unsigned type, unsigned bit);
  const std::vector<uint32_t>& values(unsigned type) const { return values_[type & 0xFF]; }
  // a read showed these copies, which must be among those held
  bool settle(unsigned type, uint16_t copies);
  // 1 when every value held passes the type on the port in that copy, 0 when none does, else -1
  int passes(unsigned type, unsigned port, unsigned copy) const;
  // 1 when the copy fails its check in every value held, 0 in none, else -1
  int bad(unsigned type, unsigned copy) const;

 private:
  std::vector<std::vector<uint32_t>> values_;
};

// A/B ARBITER
// The cap is read from mdf_pkg.sv of the RTL under test when the testbench is built.
constexpr unsigned GAP_TIMEOUT_CAP = MDF_GAP_TIMEOUT_CAP; // core cycles

struct LineMessage {
  uint32_t session = 0;
  uint64_t seq = 0;
  int message = -1;                       // index into the message store
  double arrival = 0;                     // ns, last byte at the feed pins
  unsigned words = 6;
  bool certain = true;                    // false where reception itself is in doubt
  bool descriptor = false;                // its descriptor may fail while a rejoining line holds it
};

struct LineEvent {
  double time = 0;                        // ns, line_up in the core domain
  int line = 0;
  bool up = false;
};

// A rejoining line flushes its oldest held message when the messages waiting at the arbiter
// reach either figure. The parser's flag counts 448 words and 62 descriptors with the message it
// is receiving, of up to 32 words, so each figure is a band over the timing variants.
constexpr double REJOIN_FLUSH_WORDS[3] = {417, 433, 449};      // message buffer words, low, middle, high
constexpr double REJOIN_FLUSH_MESSAGES[3] = {60, 61, 62};      // descriptors, low, middle, high

struct ArbiterSettings {
  double gap_timeout = 10.0 * GAP_TIMEOUT_CAP; // ns, already clamped
  double resync_timeout = 1e6;
  double flush_words = REJOIN_FLUSH_WORDS[1];
  double flush_messages = REJOIN_FLUSH_MESSAGES[1];
  bool start_live[2] = {false, false};
};

// A message held on a rejoining line leaves once the live line has delivered the one before the
// first held message (after), and its frame on an idle port starts within bound ns of that
// message's last byte at the pins. Where the rejoin timer released it, after is the message
// itself and bound counts from its earliest copy.
struct Taken {
  int message = -1;
  uint32_t session = 0;
  uint64_t seq = 0;
  int line = 0;
  double time = 0;
  bool released = false;
  int after = -1;
  double bound = 0;
};

struct GapEntry {
  uint32_t session = 0;
  uint64_t first = 0;
  uint64_t count = 0;
};

struct ArbiterResult {
  std::vector<Taken> taken;
  std::vector<GapEntry> gaps;
  uint64_t gap_messages = 0, resyncs = 0, session_changes = 0;
  uint32_t gap_register = 0;              // GAP_MESSAGES: each count saturated at 32 bits, the sum wrapping
  uint64_t line_taken[2] = {0, 0}, line_duplicates[2] = {0, 0}, line_stale[2] = {0, 0}, line_flushed[2] = {0, 0};
  int final_state[2] = {0, 0};            // 0 down, 1 rejoining, 2 live
  bool expected_top = false;              // bit 64 of the expected number
};

// pipeline is the delay in ns from the last byte at the pins to the arbiter, per line
ArbiterResult run_arbiter(const std::vector<LineMessage> lines[2], const std::vector<LineEvent>& events,
                          const ArbiterSettings& settings, const double pipeline[2], double end_time);

struct Range {
  uint64_t low = ~0ull, high = 0;
  void add(uint64_t value) {
    if (value < low) low = value;
    if (value > high) high = value;
  }
  bool contains(uint64_t value) const { return value >= low && value <= high; }
  std::string text() const;
};

// Outcome over every timing variant: a message taken in all of them is
// required, one taken in some is optional.
struct ArbiterEnvelope {
  std::map<int, bool> messages;           // message index -> required
  std::map<int, double> arrival;          // earliest arrival at the pins of a copy surely received
  std::map<int, double> possible_arrival; // earliest arrival of any copy that may have been received
  std::map<int, double> latest_arrival;   // latest arrival of any copy
  Range gaps, gap_messages, gap_register, resyncs, session_changes, taken, duplicates, stale, flushed, line_state;
  Range line_flushed[2];
  // messages that some variant releases from a rejoining line's held messages: after, bound
  std::map<int, std::vector<std::pair<int, double>>> released;
  std::vector<std::vector<GapEntry>> gap_logs;
  int variants = 0;
};

ArbiterEnvelope arbiter_envelope(const std::vector<LineMessage> lines[2], const std::vector<LineEvent>& events,
                                 const ArbiterSettings& settings, double end_time, double margin);

// PORT EXPECTATION AND CHECK
// A message that the port surely numbers is required. A dropped one takes its number but is not
// sent, and one that may fall on either side of a drop may be sent or not.
enum Delivery { SENT, SENT_OR_DROPPED, DROPPED };

struct Expected {
  int message;
  bool required;
  Delivery delivery = SENT;
};

struct Delivered {
  int message;                            // index into the message store, -1 if unknown
  uint64_t number;                        // port sequence number
  size_t frame;
};

// Checks numbering and order of one port's delivered messages against the
// expected list. Returns error texts; missing lists required messages not seen
// that the port must send.
std::vector<std::string> check_port_sequence(const std::vector<Expected>& expected,
                                             const std::vector<Delivered>& delivered,
                                             std::vector<int>& missing, Range& numbers_used);

// HEARTBEAT AFTER THE TRANSMITTER
// The count is held while the port's transmit side has a frame or heartbeat queued or on the
// wire, so a quiet port's heartbeat leaves the pins 100 x H core cycles after the end of the item
// before it, later by the sending level's crossing into core_clk and the start-to-pins delay:
// 118 to 136 ns, or up to 154 ns where a synchronizer flop resolves late.
constexpr double HEARTBEAT_IDLE_LOW_NS = 118, HEARTBEAT_IDLE_NOMINAL_HIGH_NS = 136, HEARTBEAT_IDLE_HIGH_NS = 154;

// SUBSCRIBER LINK
// A port is blocked while its PHY's in-band status reads link down or its receive clock has
// stopped. A status change reaches the port within 5 receive periods and 24 core cycles, and a
// stop is declared after 1,023 to 1,030 core cycles without an activity toggle, which comes every
// second receive period. The stop resets the in-band status and its filter, so a returning clock
// unblocks the port only with link up, within 6 receive periods and 29 core cycles of its first
// edge, and one that returns with link down leaves the port blocked.
// A core reset blocks the port, and after it the port waits for an activity toggle, seen within
// 2 receive periods and 7 core cycles, and for its status to pass the filter again. A clock that
// is stopped when the reset ends therefore keeps the port blocked until it returns, whatever
// status the receive side still holds. A system reset also clears the in-band status, so the
// port then comes up as behind a returning clock.
constexpr double SUB_LINK_STATUS_PERIODS = 5, SUB_LINK_STATUS_CORE_NS = 240;
constexpr double SUB_LINK_RETURN_PERIODS = 6, SUB_LINK_RETURN_CORE_NS = 290;
constexpr double SUB_LINK_TOGGLE_PERIODS = 2, SUB_LINK_TOGGLE_CORE_NS = 70;
constexpr double SUB_LINK_STOP_LEAST_NS = 10230, SUB_LINK_STOP_MOST_NS = 10300;

enum SubLinkReset { SUB_RESET_NONE, SUB_RESET_CORE, SUB_RESET_SYSTEM };

struct SubLinkEvent {
  double time;                            // ns at the pins, the first edge of a returning clock
  bool clock;                             // a receive clock stop or start, otherwise a status change
  bool on;                                // clock running, status link up, or a reset that ends
  double period = 8;                      // ns, the receive clock period from a start on
  SubLinkReset reset = SUB_RESET_NONE;    // a core or system reset that starts or ends
};

// window in which the port's link register takes its new value
struct SubLinkChange {
  double low, high;
  bool up;
};

// Events in time order. A clock stop too close to the stop bound to tell whether it was declared
// gives an error.
std::vector<SubLinkChange> sub_link_changes(const std::vector<SubLinkEvent>& events, std::vector<std::string>& errors);
// 1 when the port is blocked throughout [from, to], 0 when never, -1 when perhaps
int sub_link_blocked(const std::vector<SubLinkChange>& changes, double from, double to);

}  // namespace mdf
