#include "Vtb_top.h"
#ifndef TB_NETLIST
#include "Vtb_top__Dpi.h"
#endif
#include "drivers.hpp"
#include "mdf_reference.hpp"
#include "scenario.hpp"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include <algorithm>
#include <array>
#include <cinttypes>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <map>
#include <memory>
#include <bitset>
#include <random>
#include <set>

using namespace mdf;

namespace {

// REGISTER MAP
constexpr uint32_t REG_ID = 0x0000, REG_VERSION = 0x0004, REG_STATUS = 0x0008, REG_HOST_ERROR = 0x000C;
constexpr uint32_t REG_IRQ_STATUS = 0x0010, REG_IRQ_ENABLE = 0x0014, REG_APPLY = 0x0018;
constexpr uint32_t REG_PHY_RESET = 0x001C;
constexpr uint32_t REG_UNIT_MAC_HI = 0x0020, REG_GAP_TIMEOUT = 0x0040, REG_FEED_RX_DELAY = 0x0048;
constexpr uint32_t REG_LINE_A = 0x0100, REG_LINE_B = 0x0140, REG_ARBITER = 0x0180;
constexpr uint32_t REG_GAP_LOG = 0x020000, REG_TABLE_KEY_HI = 0x0800, REG_TABLE_READ = 0x0810;
constexpr uint32_t REG_TABLE_RD_KEY_HI = 0x0814, REG_PORT = 0x1000, REG_STATS = 0x100000;
constexpr uint32_t REG_TYPE_PORTS = 0x0C00, REG_INTEGRITY = 0x0A00, REG_TABLE_ENTRY = 0x0808;
constexpr uint32_t ID_VALUE = 0x4D444631, VERSION_VALUE = 0x00010003, NOT_READY = 0xDEADBEEF;

enum ArbiterRegister { GAPS, GAP_MESSAGES, RESYNCS, SESSION_CHANGES, UNMATCHED, EXPECTED_SESSION,
                       EXPECTED_SEQ_HI, EXPECTED_SEQ_LO, GAP_LOG_COUNT, LINE_STATE };
enum PortRegister { FRAMES, MESSAGES_SENT, DROPS, DROPS_RING, DROPS_SLOT, DROPS_DOWN, NEXT_SEQ_HI, NEXT_SEQ_LO,
                    PORT_STATUS, TYPE_FILTERED, HEARTBEATS, TABLE_DROPS, PORT_REGISTER_COUNT };
enum IntegrityRegister { INTEGRITY_STATUS, FIRST_BAD, INTEGRITY_INJECT, SCRUB_SWEEPS, SCRUB_ERRORS, TABLE_ERRORS,
                         TYPE_ERRORS, DESC_ERRORS_A, DESC_ERRORS_B, INTEGRITY_REGISTER_COUNT };
const char* const integrity_names[INTEGRITY_REGISTER_COUNT] = {
  "INTEGRITY_STATUS", "FIRST_BAD", "INTEGRITY_INJECT", "SCRUB_SWEEPS", "SCRUB_ERRORS", "TABLE_ERRORS",
  "TYPE_ERRORS", "DESC_ERRORS_A", "DESC_ERRORS_B"};

bool type_ports(uint32_t address) { return address >= REG_TYPE_PORTS && address < REG_PORT; }

// word i of a burst from first: the address advances by 4 and wraps from 0xFFFFFC to 0
uint32_t word_address(uint32_t first, size_t i) { return (first + 4 * uint32_t(i)) & 0xFFFFFF; }

// LATCHED 64-BIT REGISTERS
// EXPECTED_SEQ is latch 8 and port n's NEXT_SEQ latch n. Returns -1 for any other address.
int latch_of(uint32_t address, bool& high) {
  uint32_t expected_hi = REG_ARBITER + 4 * EXPECTED_SEQ_HI;
  if (address == expected_hi || address == expected_hi + 4) {
    high = address == expected_hi;
    return 8;
  }
  uint32_t offset = (address - REG_PORT) & 0xFF;
  if (address >= REG_PORT && address < REG_PORT + 0x800 && (offset == 0x58 || offset == 0x5C)) {
    high = offset == 0x58;
    return int((address - REG_PORT) >> 8);
  }
  return -1;
}

const char* const line_names[2] = {"A", "B"};

// FEED RECEIVE DELAY
// The driver changes RXD a quarter period (2 ns) before each RXC edge and the capture model
// has no clock delay, so counts up to 70 taps (1.75 ns at 25 ps) keep 250 ps of setup.
// A line whose RXC is delayed (rxc_delay) keeps that margin within 70 taps of the delay.
// Frames sent at a count outside that range, or while the taps move, may arrive corrupted.
constexpr uint32_t DELAY_RESET = 0x2D2D;
constexpr unsigned TAPS_CLEAN_MAX = 70;
constexpr int TAP_PS = 25;

// APPLY BOUNDARY
// The settings of one APPLY take effect on each port it concerns at one boundary, at most this
// many core cycles after the cycle in which the core carries out the APPLY write.
constexpr unsigned APPLY_BOUND_CYCLES = 200;

// The interface gives no time for the parsers to take new feed groups and ports, so a frame
// that ends after an APPLY with bit 16 and starts within this time of it may meet either set.
constexpr double FEED_SETTINGS_NS = 2000;
constexpr double CORE_PERIOD_NS = 10;
constexpr double HEADER_READ_NS = (8 + 58) * 8;  // a queued frame keeps its slot until its header is sent

// TYPE_PORTS WORD TIME
// Core cycles from the cycle of a word's last rising SCLK edge through the cycle that
// acknowledges it: a write with its write step and a word without one, each with no lookup in
// the way, and the bound with the waits that the copy engine's queue allows.
constexpr uint32_t TYPE_WRITE_CYCLES = 15;
constexpr uint32_t TYPE_READ_CYCLES = 13;
constexpr uint32_t TYPE_WORD_BOUND = 23;
constexpr double TYPE_WORD_MATCH_NS = 50;    // a word's last nibble against the cycle it is timed from

// HEARTBEAT
// A heartbeat reaches the pins 126 ns after its start, as a frame does after its close, and the
// next tx_clk edge can add 8 ns. Starts and frame closes are held to 16 ns at the pins.
constexpr double HEARTBEAT_ACCURACY_NS = 16;
constexpr double HEARTBEAT_PINS_LOW_NS = 126 - HEARTBEAT_ACCURACY_NS;
constexpr double HEARTBEAT_PINS_HIGH_NS = 126 + 8 + HEARTBEAT_ACCURACY_NS;
constexpr double HEARTBEAT_HANDOFF_NS = 134;     // last byte at the feed pins to the arbiter
constexpr double HEARTBEAT_FRAME_BOUND_NS = 960; // frame start behind a heartbeat, after its completing message
constexpr double INTERFRAME_GAP_NS = 96;
// Heartbeats count as sent during the traffic from this long after it starts.
constexpr double HEARTBEAT_TRAFFIC_SETTLE_NS = 100000;
// A transmitter that sent a frame of this length or longer is not idle for the end of the run.
constexpr uint64_t LONGER_THAN_HEARTBEAT_PS = (HEARTBEAT_WIRE_BYTES + 4) * 8000;

// INTEGRITY
// A sweep of the scrub takes 1,024 scrub reads, one in every free cycle of the lookup's memory
// port, and at most 1,385 core cycles under any load. A lookup reads its slots and type entry
// between its message's last byte at the pins and 3 us later, the window that table commits use.
constexpr double SWEEP_MIN_NS = 1024 * CORE_PERIOD_NS;
constexpr double SWEEP_MAX_NS = 1385 * CORE_PERIOD_NS;
constexpr double LOOKUP_WINDOW_NS = 3000;
// A report reaches the registers, and a clear takes effect, within this time.
constexpr double REPORT_SLACK_NS = 300;
// A discarded descriptor belongs to a message whose last byte reached the pins in this window
// around the upset, and a damaged template may be read for a frame that closes up to the flush
// timeout after its first message.
constexpr double DESCRIPTOR_BEFORE_NS = 2000, DESCRIPTOR_AFTER_NS = 200;
constexpr unsigned TEMPLATE_FIRST_ROW = 128, TEMPLATE_ROWS = 16, TEMPLATE_AREAS = 35, TEMPLATE_WORDS = 15;

// HEADER SLOTS
// Slot s of a port holds header RAM rows 4s to 4s + 3. The transmit MAC reads them in the first
// preamble cycles, so at the pins a frame's slot is read from 80 ns before its first byte to
// 16 ns after it. A failing slot's frame is cut in its preamble, and the port empties its queues.
// The specification gives no time for that, so the model takes messages that reach the port up
// to SLOT_FLUSH_NS after the cut as possibly dropped.
constexpr unsigned SLOTS = 32, SLOT_WORDS = 4;
constexpr double SLOT_READ_BEFORE_NS = 80, SLOT_READ_AFTER_NS = 16, SLOT_FLUSH_NS = 1000;
// A frame whose first byte left the pins this long before an upset may still hold the head of
// the queue in the core's slot count, since its header is read through 66 bytes and the read
// pointer crosses into core_clk.
constexpr double SLOT_HEAD_DONE_NS = 450, SLOT_HEAD_KEPT_NS = 600;

// The specification gives a lookup 6 core cycles (Rates), and a lookup never waits for the scrub
// or a host access.
constexpr uint32_t LOOKUP_CYCLES = 6;

enum Memory { MEMORY_SYMBOL, MEMORY_TYPE, MEMORY_STATS, MEMORY_DESCRIPTOR, MEMORY_TEMPLATE, MEMORY_SLOT };
const char* const memory_names[6] = {"symbol table", "type table", "statistics", "descriptor queue", "template",
                                     "header slot"};

// receive clock period of a subscriber clock start at 125, 25 or 2.5 MHz, 0 for another
double sub_clock_period(const Action& a) {
  std::string mhz = a.words.size() > 3 ? a.words[3] : "125";
  return mhz == "125" ? 8 : mhz == "25" ? 40 : mhz == "2.5" ? 400 : 0;
}

// ports whose boundary an APPLY word calls for: bit n, bit 8 + n or bit 16
uint8_t ports_of(uint32_t word) {
  return uint8_t(word | word >> 8 | (word >> 16 & 1 ? 0xFF : 0));
}

const char* const assertion_names[8] = {
  "more than one arbiter class bit on a line", "an arbiter class bit on an empty head",
  "the DELAYF cells of a line disagree", "a tap step of the wrong size, direction or spacing",
  "a tap move beyond its time bound", "the FEED_RX_DELAY moving bit is wrong",
  "taps or FEED_RX_DELAY moved by a core reset, or not at 45 after a system reset", "unused"};

// ADDRESSES OF THE TEST SETUP
GlobalSettings make_global() {
  GlobalSettings g;
  g.unit_mac = 0x024D44460001ull;
  g.unit_ip = 0x0A000064;
  g.unit_udp = 7000;
  g.ttl = 9;
  g.group_a = 0xEF010101;
  g.group_b = 0xEF010102;
  g.feed_port_a = 5001;
  g.feed_port_b = 5002;
  return g;
}

PortSettings make_port(int n, const PortPlan& plan) {
  PortSettings p;
  p.enable = plan.enable;
  p.dst_mac = 0x020000000100ull + n;
  p.dst_ip = 0x0A000101 + n;
  p.dst_port = uint16_t(8000 + n);
  p.session = 0x5000 + n;
  p.max_payload = max_payload_register(plan.max_payload);
  p.max_messages = plan.max_messages;
  p.flush_timeout = plan.flush_timeout;
  p.heartbeat = plan.heartbeat;
  return p;
}

struct ProbeEvent {
  uint64_t time;
  unsigned value;
};

struct ApplyRecord {
  double sent = 0;                        // ns, CS_N high after the APPLY word
  uint32_t word = 0;
  bool configuration = false;             // part of the testbench's own configuration
  PortSettings port[8];                   // every port's settings once the APPLY has taken effect
  GlobalSettings global;

  // as the core carried it out
  bool written = false;
  double write_time = 0;                  // ns
  uint64_t write_cycle = 0;
  unsigned queued[8] = {};                // closed frames queued in each port at the write
  double earliest[8] = {}, latest[8] = {};  // ns, the window of each port's boundary
  TypeTable types;                        // after every TYPE_PORTS write before the APPLY
};

// A TYPE_PORTS word as the pins carried it, and a word read back
struct TypeWrite {
  double time;                            // ns, last nibble of the word
  unsigned type;
  uint8_t select, pass;
  bool repeat = false;                    // the BMC's repeat of a write cut by a core reset

  // as the model carries it out
  bool written_sure = false;              // a selected port surely takes its bits
  bool read_sure = false;                 // no selected port can take its bits
};

struct TypeRead {
  double time;
  unsigned type;
  uint32_t value;
};

// A word of EXPECTED_SEQ or NEXT_SEQ as the pins carried it
struct LatchedRead {
  int latch;                              // 0 to 7 NEXT_SEQ of that port, 8 EXPECTED_SEQ
  bool high;
  uint32_t value;
  double from, to;                        // ns, earliest fetch and the word's last nibble
  bool checked;                           // read by seq_read
  int source_line;
};

// The 64-bit value of one latched register over time, from the model: at least low and at most
// high, each counting the events surely and possibly seen by that time
struct LatchModel {
  bool known = false;
  uint64_t base = 0;
  std::vector<std::pair<double, uint64_t>> sure, possible;  // ns, value from then on
  uint64_t at_least(double time) const;
  uint64_t at_most(double time) const;
};

// kinds as tb_top reports them
enum TypeWordKind { WORD_WRITTEN, WORD_UNCHANGED, WORD_READ, WORD_CUT, WORD_UNSEEN, WORD_OVERTAKEN };

struct TypeWord {
  unsigned kind;
  bool write;
  unsigned type;
  uint64_t start;                         // core cycle of the last rising SCLK edge
  double time;                            // ns, when acknowledged
  uint32_t cycles, waits, run;
};

struct ApplyWrite {
  uint64_t cycle;
  double time;                            // ns
  uint32_t word;
  uint64_t queued;                        // 8 bits a port
};

struct BoundaryPulse {
  uint64_t cycle;
  double time;                            // ns
  bool paired = false;
};

// An upset flipped into a memory of the unit
struct Upset {
  double time;                            // ns
  int memory;
  unsigned unit, address, bit;            // as tb_flip takes them
  int source_line;
  uint32_t probe = ~0u;                   // probe value taken at the flip, see tb_top
};

// A report that the model allows: the memory, a test of FIRST_BAD [24] and [13:0], the earliest
// time it can reach the registers and, when it is sure, the time by which it has.
struct Report {
  int memory;
  unsigned status_bit;                    // in INTEGRITY_STATUS
  std::function<bool(uint32_t)> matches;  // FIRST_BAD [24] and [13:0]
  std::string text;
  double earliest, latest;
  bool sure;
};

// A register write that clears integrity state: INTEGRITY_STATUS bits, FIRST_BAD, IRQ_STATUS
// bit 6 or HOST_ERROR bit 4, with the window in which it takes effect
struct IntegrityClear {
  double from, to;                        // ns
  uint32_t status;                        // INTEGRITY_STATUS bits cleared
  bool first_bad, irq, host_error;
};

// One read of the integrity registers: HOST_ERROR and IRQ_STATUS, then the nine from 0x0A00
struct IntegrityRead {
  double from, to;                        // ns, fetch window of the first and of the last word
  uint32_t host_error, irq_status;
  uint32_t words[INTEGRITY_REGISTER_COUNT];
  bool final = false;
  std::string what;
};

// A statistics event of one instrument: a host write, a host read of the word, or an upset
struct StatsEvent {
  double from, to;                        // ns
  int kind;                               // 0 write, 1 read sent in full, 2 upset
  uint32_t value;                         // written or read value, or the bit flipped
};

struct PortFrame;
struct HeartbeatInputs;

struct SettingsPeriod {
  PortSettings port;
  GlobalSettings global;
  size_t numbering = 0;                   // restarts since the epoch began
  double earliest = -1e300, latest = -1e300;  // ns, window of the boundary that starts the period
  int apply = -1;                         // index of that APPLY
  const TypeTable* types = nullptr;       // the port's active copy holds still through the period
};

class Testbench {
 public:
  Testbench(const Scenario& scenario, const std::string& log_path);
  int run();
  void summary() const;

 private:
  // SETUP
  void build_table();
  void build_traffic();
  void enqueue_config(bool restart, bool load_table);
  void stage_write(const QspiTransfer& transfer);
  void record_apply(uint32_t word, double time, bool configuration);
  void write(uint32_t address, std::vector<uint32_t> words, const std::string& tag = "");
  void read(uint32_t address, unsigned count, std::function<void(QspiTransfer&)> done, const std::string& tag = "");
  void table_write(const SlotWrite& w, bool record);
  double word_time(const QspiTransfer& t, size_t i) const;
  void write_masks(uint8_t select, const std::bitset<256>* masks, const std::string& tag);
  void schedule_actions();
  void action(const Action& a);
  void final_reads();
  void poll_taps(int line, unsigned count, unsigned steps, uint64_t write_end, unsigned polls, int source);
  bool taps_doubtful(int line, uint64_t from, uint64_t to) const;
  void record_latched(const QspiTransfer& transfer, bool checked, int source_line);

  // INTEGRITY
  void flip(const Action& a);
  void read_integrity(const std::string& what, bool final);
  void poll_first_bad(unsigned polls, double interval_us);
  void poll_sweeps(unsigned polls, double interval_us);
  double fetch_from(const QspiTransfer& t, size_t i) const;

  // SIMULATION
  void step_until(std::function<bool()> condition, uint64_t limit, const char* what);
  void observe();

  // ANALYSIS
  void pair_applies();
  void replay_types();
  void check_mask_timing();
  void check_type_words();
  void check_first_builds();
  void check_latched_reads();
  void analyse();
  void analyse_epoch(double begin, double end, bool last);
  void check_heartbeats(const HeartbeatInputs& in);
  std::vector<SubLinkChange> sub_link(int port);
  void check_integrity();
  void check_stats_events(unsigned instrument, uint32_t value, const Range& base, bool& exact);
  void note_tx_activity(uint8_t tx_ctl);
  void check_expectations();
  void fail(const char* format, ...);
  void note(const char* format, ...);

 public:
  // APPLY probes, called from tb_top through DPI
  void apply_written(uint64_t cycle, uint32_t word, uint64_t queued);
  void apply_boundary(unsigned port, uint64_t cycle);
  void mask_timing(uint32_t lookup_cycles, uint32_t write_cycles, uint32_t unmatched);
  void lookup_latency(uint32_t least, uint32_t most) {
    lookup_least_ = least;
    lookup_most_ = most;
  }
  void type_word_started() { type_words_started_++; }
  void type_word(const TypeWord& word);

 private:
  const Scenario& s_;
  FILE* log_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vtb_top> top_;
  uint64_t now_ = 0;
  std::mt19937_64 random_;

  FeedDriver feed_[2];
  SubRxDriver sub_rx_;
  QspiMaster qspi_;
  SubReceiver receiver_[8];
  uint8_t last_txc_ = 0;
  uint64_t last_tx_activity_ = 0;
  MdioPhy phy_[2];
  uint8_t last_mdc_ = 0;
  bool feed_tx_reported_ = false;

  // PHY reset outputs, as a mask of held groups: [0] feed A, [1] feed B, [2] ports 0 to 3, [3] ports 4 to 7
  uint8_t phy_held_ = 0xFF;               // none seen yet
  uint8_t phy_released_ = 0;              // groups released at least once
  uint8_t phy_register_ = 0;              // PHY_RESET as written
  unsigned phy_writes_pending_ = 0;
  uint64_t phy_settle_until_ = 0;
  uint64_t phy_hold_end_ = NEVER;         // hold after the last sys_rst
  bool phy_sys_rst_ = true;
  bool phy_reported_ = false;
  unsigned phy_pulses_ = 0;               // groups held again after a release

  // host reset and reference clock
  uint64_t host_reset_low_ = 0, host_reset_high_ = 1000000;
  uint64_t ref_edge_ = 0, ref_stop_from_ = NEVER, ref_stop_until_ = 0;
  uint8_t ref_clk_ = 0;
  std::vector<std::pair<uint64_t, std::function<void()>>> timed_;

  // probes
  unsigned probe_last_ = ~0u;
  unsigned taps_last_ = ~0u;
  uint8_t assertions_last_ = 0;
  std::vector<ProbeEvent> taps_history_;  // line A in [6:0], B in [13:7]
  uint32_t delay_register_ = DELAY_RESET; // FEED_RX_DELAY as written
  std::vector<ProbeEvent> probes_;
  std::vector<double> core_resets_;       // ns, core reset asserted

  // model inputs
  GlobalSettings global_;
  PortSettings port_settings_[8];         // as applied by the latest APPLY sent
  PortSettings shadow_port_[8];           // shadow registers as written
  GlobalSettings shadow_global_;
  PortSettings initial_port_[8];
  GlobalSettings initial_global_;
  std::vector<ApplyRecord> applies_;      // every APPLY sent, in order
  std::vector<ApplyWrite> apply_writes_;  // every APPLY write the core carried out
  std::vector<BoundaryPulse> pulses_[8];  // apply_boundary pulses of each port
  std::vector<std::string> apply_lines_;
  std::string mask_line_;
  std::string type_word_line_;

  // message-type masks
  std::mt19937_64 mask_random_;
  std::bitset<256> configured_mask_[8];
  std::vector<TypeWrite> type_writes_;
  std::vector<TypeRead> type_reads_;
  std::vector<LatchedRead> latched_reads_;
  LatchModel latch_model_[9];             // of the last epoch
  double last_epoch_ = 0;
  std::vector<double> host_error_clears_; // ns, writes of HOST_ERROR bit 3
  std::vector<std::pair<double, uint32_t>> host_error_reads_;  // ns, HOST_ERROR read during the case
  struct EpochTypes {
    TypeTable types;
    bool system = false;                  // sys_rst, after which every port uses copy 0
  };
  std::map<double, EpochTypes> epoch_types_;  // ns, at each core reset
  TypeTable initial_types_;
  bool refusal_sure_ = false, refusal_possible_ = false;
  int64_t mask_lookup_cycles_ = -1, mask_write_cycles_ = -1;
  uint32_t mask_unmatched_ = 0;           // beats in a landing register that no lookup explains
  uint32_t lookup_least_ = 0, lookup_most_ = 0;  // lookup request to response, core cycles
  std::vector<TypeWord> type_words_;      // TYPE_PORTS words acknowledged by the core
  uint64_t type_words_started_ = 0;
  std::vector<Bytes> messages_;           // every generated message
  std::vector<uint64_t> message_symbol_;
  std::map<MessageId, int> message_by_id_;
  std::vector<uint64_t> table_symbols_;
  SymbolTable table_;                     // as committed so far
  TableHistory history_;
  bool history_started_ = false;
  uint64_t traffic_start_ = NEVER, traffic_end_ = 0;
  double last_lag_ = 0;                   // ps, largest delay of a line

  // results
  std::vector<std::string> errors_;
  std::map<uint32_t, uint32_t> registers_;
  std::map<uint32_t, uint64_t> register_time_;
  std::map<std::string, uint64_t> measured_;
  bool config_busy_ = false;
  std::map<unsigned, std::pair<uint64_t, bool>> instrument_counts_;
  std::map<unsigned, uint64_t> instrument_sure_;  // messages counted in every timing variant
  std::set<unsigned> table_instruments_;  // every instrument that was ever in the table
  std::vector<unsigned> stats_read_;
  unsigned stats_spacing_ = 0;            // closest two updates of one counter, core cycles
  std::string stats_line_;
  std::vector<std::string> ring_lines_;
  bool sys_reset_seen_ = false;
  std::string reset_kind_;
  uint64_t reset_end_ = 0;
  std::map<std::string, uint64_t> release_delay_;
  uint64_t core_reset_fell_ = 0;
  uint64_t core_reset_ended_ = 0;         // ps, the last fall of core_rst, any kind of reset
  uint64_t feed_edge_[2] = {0, 0};        // ps, last RXC edge of each line at the pins
  uint8_t feed_rxc_ = 0;
  bool boundary_pending_ = false;
  bool first_builds_needed_ = false;      // a case statement relies on the first template builds
  int dumped_ = 0;
  uint64_t delivered_total_ = 0, drops_total_ = 0;
  double worst_latency_ = 0;
  double worst_frame_delay_ = 0;          // ns, any completed frame, idle port or not
  unsigned released_frames_ = 0;          // latency frames completed by a held message of a rejoining line
  unsigned late_frames_ = 0;              // complete frames started over 1 us after an ideal port
  unsigned latency_frames_ = 0;
  unsigned unfit_frames_ = 0;             // frames on an idle port closed before a message that did not fit
  double worst_unfit_latency_ = -1e18;    // ns from the last byte of that message
  double line_rate_[2] = {0, 0};          // messages per second at the pins
  double port_rate_[8] = {};              // messages per second on the wire

  // integrity
  std::vector<Upset> upsets_;
  std::vector<Report> reports_;
  std::vector<IntegrityClear> integrity_clears_;
  std::vector<IntegrityRead> integrity_reads_;
  std::vector<std::pair<double, uint32_t>> first_bad_polls_;  // ns fetched, value
  std::vector<std::array<double, 3>> sweep_polls_;  // fetch window and SCRUB_SWEEPS
  std::map<unsigned, std::vector<StatsEvent>> stats_events_;
  struct Update {
    double earliest, latest;              // ns
    bool sure;
  };
  std::map<unsigned, std::vector<Update>> stats_updates_;  // of instruments with events
  uint8_t slot_inject_ = 0;               // check bits the next slot commit stores inverted
  unsigned descriptor_flips_[2] = {0, 0};
  std::vector<std::pair<double, unsigned>> type_injects_;  // ns, copy armed for the next TYPE_PORTS write
  std::vector<std::pair<double, uint32_t>> inject_writes_;  // ns, INTEGRITY_INJECT as written
  std::vector<uint32_t> slot_injected_;   // slot indices committed with an injected check bit
  struct TypeState {
    double time;
    int bad[2];
  };
  std::map<unsigned, std::vector<TypeState>> type_states_;  // type entries that ever failed, over time
  std::vector<double> refused4_sure_, refused4_possible_;   // ns, TYPE_PORTS writes refused for bit 4
  std::vector<double> host_error4_clears_;
  bool type_inject_left_ = false;         // a type injection still armed at the end
  Range table_errors_, type_errors_, desc_errors_[2];
  Range table_drops_[8];
  std::vector<double> epoch_ends_;        // ns, core reset ends
  uint64_t damaged_frames_[8] = {};
  uint64_t slot_damaged_frames_[8] = {};
  uint64_t damaged_beats_[8] = {};
  std::string integrity_line_;

  // heartbeats
  uint64_t tx_rise_[8] = {};              // ps, TX_CTL rose
  uint8_t tx_ctl_last_ = 0;
  unsigned heartbeats_seen_[8] = {};
  double heartbeat_idle_least_ = 1e300;   // ns over the interval, end of the item before to a heartbeat
  double heartbeat_idle_most_ = -1e300;
  unsigned heartbeat_pairs_ = 0;
  unsigned heartbeat_busy_starts_ = 0;    // heartbeats that followed the item before within the interval
  unsigned heartbeat_delayed_frames_ = 0; // frames completed by a message that waited behind a heartbeat
  double heartbeat_delayed_worst_ = 0;
  std::string heartbeat_line_;
};

Testbench::Testbench(const Scenario& scenario, const std::string& log_path)
    : s_(scenario),
      context_(new VerilatedContext),
      random_(scenario.seed),
      mask_random_(scenario.seed ^ 0x6D61736Bull),
      feed_{FeedDriver(0, scenario.ppm[0]), FeedDriver(1, scenario.ppm[1])},
      qspi_(scenario.sclk_half_ps) {
  for (int line = 0; line < 2; line++) feed_[line].clock_delay = uint64_t(std::llround(scenario.rxc_delay_ns[line] * 1000));
  log_ = fopen(log_path.c_str(), "w");
  if (!log_) log_ = stderr;
  context_->commandArgs(0, (const char**)nullptr);
  top_.reset(new Vtb_top(context_.get()));
  qspi_.cs_gap = uint64_t(scenario.cs_gap_ns * 1000);
  global_ = shadow_global_ = initial_global_ = make_global();
  for (int p = 0; p < 8; p++) port_settings_[p] = shadow_port_[p] = initial_port_[p] = make_port(p, s_.ports[p]);

  // configured masks go to copy 1, so the configuration APPLY makes them active
  for (int p = 0; p < 8; p++) {
    const TypeSet& set = s_.ports[p].mask;
    for (unsigned t = 0; t < 256; t++) configured_mask_[p][t] = set.random ? mask_random_() & 1 : set.types[t];
    if (s_.ports[p].masked) port_settings_[p].mask_copy = shadow_port_[p].mask_copy = 1;
  }
}

void Testbench::fail(const char* format, ...) {
  char text[1024];
  va_list args;
  va_start(args, format);
  vsnprintf(text, sizeof text, format, args);
  va_end(args);
  errors_.push_back(text);
  fprintf(log_, "ERROR %s\n", text);
}

// Heartbeats do not keep the run going. Only a transmitter busy for longer than a heartbeat counts.
void Testbench::note_tx_activity(uint8_t tx_ctl) {
  for (int port = 0; port < 8; port++) {
    bool high = tx_ctl >> port & 1;
    if (high && !(tx_ctl_last_ >> port & 1)) tx_rise_[port] = now_;
    if (high && now_ - tx_rise_[port] > LONGER_THAN_HEARTBEAT_PS) last_tx_activity_ = now_;
  }
  tx_ctl_last_ = tx_ctl;
}

void Testbench::note(const char* format, ...) {
  va_list args;
  va_start(args, format);
  fprintf(log_, "[%10.3f us] ", now_ / 1e6);
  vfprintf(log_, format, args);
  fprintf(log_, "\n");
  va_end(args);
}

// HOST ACCESS
void Testbench::write(uint32_t address, std::vector<uint32_t> words, const std::string& tag) {
  QspiTransfer t;
  t.read = false;
  t.address = address;
  t.words = std::move(words);
  t.tag = tag;
  qspi_.push(t);
}

void Testbench::read(uint32_t address, unsigned count, std::function<void(QspiTransfer&)> done,
                     const std::string& tag) {
  QspiTransfer t;
  t.read = true;
  t.address = address;
  t.count = count;
  t.tag = tag;
  t.done = std::move(done);

  // latched words are followed whoever reads them, and checked for seq_read
  bool high;
  bool latched = false;
  for (unsigned i = 0; i < count; i++) latched |= latch_of(word_address(address, i), high) >= 0;
  if (latched && tag != "seq_read")
    t.done = [this, user = std::move(t.done)](QspiTransfer& d) {
      record_latched(d, false, 0);
      if (user) user(d);
    };

  // a statistics word that fails its check reports once it has been sent in full
  if (address < REG_STATS + 4 * 8192 && address + 4 * count > REG_STATS) {
    t.done = [this, user = std::move(t.done)](QspiTransfer& d) {
      for (size_t i = 0; i < d.words.size(); i++) {
        uint32_t at = word_address(d.address, i);
        if (at >= REG_STATS && at < REG_STATS + 4 * 8192)
          stats_events_[(at - REG_STATS) / 4].push_back({fetch_from(d, i), word_time(d, i), 1, d.words[i]});
      }
      if (user) user(d);
    };
  }

  // type entries read are checked against the model when the run is analysed
  if (type_ports(address)) {
    t.done = [this, user = std::move(t.done)](QspiTransfer& d) {
      for (size_t i = 0; i < d.words.size(); i++) {
        uint32_t at = word_address(d.address, i);
        if (type_ports(at)) type_reads_.push_back({word_time(d, i), (at - REG_TYPE_PORTS) / 4, d.words[i]});
      }
      if (user) user(d);
    };
  }
  qspi_.push(t);
}

// the last nibble of data word i of a transfer
double Testbench::word_time(const QspiTransfer& t, size_t i) const {
  return (t.started + (2.0 * (16 + 8 * i) - 1) * s_.sclk_half_ps) / 1000.0;
}

// A read burst fetches up to two words ahead, so word i may be fetched from the start of the
// transfer (the first two words) or of the word two before it.
double Testbench::fetch_from(const QspiTransfer& t, size_t i) const {
  return i < 2 ? t.started / 1000.0 : word_time(t, i - 2) - 16 * s_.sclk_half_ps / 1000.0;
}

// TABLE_ENTRY [11:8] is written with the low bits of the instrument, which a commit ignores. A
// commit armed by INTEGRITY_INJECT stores one check bit inverted in the unit, while the BMC's
// master copy keeps the computed bits.
void Testbench::table_write(const SlotWrite& w, bool record) {
  uint32_t key_hi = uint32_t(w.slot.symbol >> 32), key_lo = uint32_t(w.slot.symbol);
  uint32_t entry = (w.slot.valid ? 0x80000000u : 0) | (uint32_t(w.slot.instrument & 0x1FFF) << 16) |
                   (uint32_t(w.slot.instrument & 0xF) << 8) | w.slot.bitmap;
  SlotWrite stored = w;
  stored.inject = slot_inject_;
  if (slot_inject_) slot_injected_.push_back(w.index);
  slot_inject_ = 0;
  QspiTransfer t;
  t.address = REG_TABLE_KEY_HI;
  t.words = {key_hi, key_lo, entry, w.index};
  t.tag = "table";
  if (record)
    t.done = [this, stored](QspiTransfer& done) {
      history_.commit(stored, done.started / 1000.0, done.finished / 1000.0 + 1000.0);
    };
  qspi_.push(t);
  table_.write(SlotWrite{w.index, w.slot});
  if (w.slot.valid) table_instruments_.insert(w.slot.instrument);
}

// SYMBOL TABLE
void Testbench::build_table() {
  std::set<uint64_t> used;
  while (table_symbols_.size() < s_.symbols) {
    std::string text;
    unsigned length = 3 + random_() % 6;
    for (unsigned c = 0; c < length; c++) text += char('A' + random_() % 26);
    uint64_t symbol = symbol_from_text(text);
    if (!used.insert(symbol).second) continue;
    table_symbols_.push_back(symbol);
  }
}

// SHADOW REGISTERS
// Writes of the port and global shadows are staged as the unit holds them, and an APPLY word
// takes the staged values of the ports and globals it names into the model. The last word of a
// cut burst is not carried out.
void Testbench::stage_write(const QspiTransfer& transfer) {
  size_t carried = transfer.words.size();
  if (transfer.cut && transfer.cut < 8 && carried) carried--;
  for (size_t i = 0; i < carried; i++) {
    uint32_t at = word_address(transfer.address, i), value = transfer.words[i];
    GlobalSettings& g = shadow_global_;
    if (at == REG_APPLY) {
      record_apply(value, transfer.finished / 1000.0, false);
    } else if (type_ports(at)) {
      type_writes_.push_back({word_time(transfer, i), (at - REG_TYPE_PORTS) / 4, uint8_t(value >> 8), uint8_t(value),
                              transfer.tag == "repeat"});
    } else if (at == REG_HOST_ERROR) {
      if (value & 8) host_error_clears_.push_back(transfer.finished / 1000.0);
      if (value & 0x10) host_error4_clears_.push_back(word_time(transfer, i));
      if (value & 0x10) integrity_clears_.push_back({word_time(transfer, i), word_time(transfer, i) + REPORT_SLACK_NS, 0, false, false, true});
    } else if (at == REG_IRQ_STATUS) {
      if (value & 0x40) integrity_clears_.push_back({word_time(transfer, i), word_time(transfer, i) + REPORT_SLACK_NS, 0, false, true, false});
    } else if (at == REG_INTEGRITY + 4 * INTEGRITY_STATUS || at == REG_INTEGRITY + 4 * FIRST_BAD) {
      bool status = at == REG_INTEGRITY + 4 * INTEGRITY_STATUS;
      if (status ? (value & 0x3F) != 0 : (value >> 31) != 0)
        integrity_clears_.push_back({word_time(transfer, i), word_time(transfer, i) + REPORT_SLACK_NS,
                                     status ? value & 0x3F : 0, !status, false, false});
    } else if (at == REG_INTEGRITY + 4 * INTEGRITY_INJECT) {
      inject_writes_.push_back({word_time(transfer, i), value & 0x133});
      if (value & 2) type_injects_.push_back({word_time(transfer, i), value >> 8 & 1});
    } else if (at >= REG_STATS && at < REG_STATS + 4 * 8192) {
      double time = word_time(transfer, i);
      stats_events_[(at - REG_STATS) / 4].push_back({time, time + REPORT_SLACK_NS, 0, value});
    } else if (at >= REG_UNIT_MAC_HI && at < REG_UNIT_MAC_HI + 0x20) {
      switch (at - REG_UNIT_MAC_HI) {
        case 0x00: g.unit_mac = (g.unit_mac & 0xFFFFFFFFull) | (uint64_t(value & 0xFFFF) << 32); break;
        case 0x04: g.unit_mac = (g.unit_mac & 0xFFFF00000000ull) | value; break;
        case 0x08: g.unit_ip = value; break;
        case 0x0C:
          g.unit_udp = uint16_t(value);
          g.ttl = uint8_t(value >> 16);
          break;
        case 0x10: g.group_a = value; break;
        case 0x14: g.group_b = value; break;
        case 0x18:
          g.feed_port_a = uint16_t(value);
          g.feed_port_b = uint16_t(value >> 16);
          break;
        default: break;
      }
    } else if (at >= REG_PORT && at < REG_PORT + 0x800) {
      PortSettings& ps = shadow_port_[(at - REG_PORT) >> 8];
      switch (at & 0xFF) {
        case 0x00:
          ps.enable = value & 1;
          ps.mask_copy = value >> 1 & 1;
          break;
        case 0x04: ps.dst_mac = (ps.dst_mac & 0xFFFFFFFFull) | (uint64_t(value & 0xFFFF) << 32); break;
        case 0x08: ps.dst_mac = (ps.dst_mac & 0xFFFF00000000ull) | value; break;
        case 0x0C: ps.dst_ip = value; break;
        case 0x10: ps.dst_port = uint16_t(value); break;
        case 0x14: ps.session = value; break;
        case 0x18: ps.max_payload = max_payload_register(value); break;
        case 0x1C: ps.max_messages = value & 0xFF; break;
        case 0x20: ps.flush_timeout = value & 0xFFFFFF; break;
        case 0x24: ps.heartbeat = value & 0xFFFFFF; break;
        default: break;
      }
    }
  }
}

void Testbench::record_apply(uint32_t word, double time, bool configuration) {
  for (int p = 0; p < 8; p++)
    if (word >> p & 1) port_settings_[p] = shadow_port_[p];
  if (word >> 16 & 1) {
    global_.unit_mac = shadow_global_.unit_mac;
    global_.unit_ip = shadow_global_.unit_ip;
    global_.unit_udp = shadow_global_.unit_udp;
    global_.ttl = shadow_global_.ttl;
    global_.group_a = shadow_global_.group_a;
    global_.group_b = shadow_global_.group_b;
    global_.feed_port_a = shadow_global_.feed_port_a;
    global_.feed_port_b = shadow_global_.feed_port_b;
  }
  ApplyRecord record;
  record.sent = time;
  record.word = word;
  record.configuration = configuration;
  std::copy(port_settings_, port_settings_ + 8, record.port);
  record.global = global_;
  applies_.push_back(record);
  note("APPLY %zu sent, word 0x%05x", applies_.size() - 1, word);
}

void Testbench::apply_written(uint64_t cycle, uint32_t word, uint64_t queued) {
  apply_writes_.push_back({cycle, now_ / 1000.0, word, queued});
  note("APPLY write 0x%05x carried out in core cycle %" PRIu64, word, cycle);
}

void Testbench::apply_boundary(unsigned port, uint64_t cycle) {
  if (port < 8) pulses_[port].push_back({cycle, now_ / 1000.0});
}

void Testbench::mask_timing(uint32_t lookup_cycles, uint32_t write_cycles, uint32_t unmatched) {
  mask_lookup_cycles_ = lookup_cycles == ~0u ? -1 : int64_t(lookup_cycles);
  mask_write_cycles_ = write_cycles == ~0u ? -1 : int64_t(write_cycles);
  mask_unmatched_ = unmatched;
}

void Testbench::type_word(const TypeWord& word) {
  type_words_.push_back(word);
  type_words_.back().time = now_ / 1000.0;
  note("TYPE_PORTS[%u] %s from core cycle %" PRIu64 ", kind %u: %u core cycles, %u waits, lookup run %u", word.type,
       word.write ? "write" : "read", word.start, word.kind, word.cycles, word.waits, word.run);
}

void Testbench::enqueue_config(bool restart, bool load_table) {
  config_busy_ = true;
  read(REG_ID, 2, [this](QspiTransfer& t) {
    if (t.words.size() < 1 || t.words[0] != ID_VALUE) fail("ID read 0x%08x", t.words.empty() ? 0 : t.words[0]);
  }, "id");

  // globals
  const GlobalSettings& g = global_;
  shadow_global_ = global_;
  write(REG_UNIT_MAC_HI, {uint32_t(g.unit_mac >> 32), uint32_t(g.unit_mac), g.unit_ip,
                          uint32_t(g.unit_udp) | (uint32_t(g.ttl) << 16), g.group_a, g.group_b,
                          uint32_t(g.feed_port_a) | (uint32_t(g.feed_port_b) << 16)});
  write(REG_GAP_TIMEOUT, {s_.gap_timeout, s_.resync_timeout});
  write(REG_IRQ_ENABLE, {0x3F});

  // table, through cuckoo placement
  if (load_table) {
    table_ = SymbolTable();
    for (size_t i = 0; i < table_symbols_.size(); i++) {
      uint8_t bitmap = s_.bitmap == "all" ? 0xFF : s_.bitmap == "mask" ? s_.bitmap_mask : uint8_t(random_());
      for (int p = 0; p < 8; p++)
        if (s_.ports[p].takes) bitmap = i < s_.ports[p].takes ? bitmap | uint8_t(1u << p) : bitmap & uint8_t(~(1u << p));
      Slot slot{true, table_symbols_[i], bitmap, uint16_t(i), 0};
      std::vector<SlotWrite> writes;
      if (!table_.insert(slot, writes)) {
        fail("cuckoo placement failed at symbol %zu", i);
        break;
      }
      for (const SlotWrite& w : writes) table_write(w, false);
    }
  } else {
    SymbolTable loaded = table_;
    table_ = SymbolTable();
    for (unsigned index = 0; index < (2u << 13); index++)
      if (loaded.at(index).valid) table_write({index, loaded.at(index)}, false);
  }

  // read back one slot, with the check bits as stored
  if (!table_symbols_.empty()) {
    unsigned index;
    uint64_t symbol = table_symbols_[0];
    if (table_.find(symbol, index)) {
      write(REG_TABLE_READ, {index});
      Slot expected = table_.at(index);
      read(REG_TABLE_RD_KEY_HI, 3, [this, expected](QspiTransfer& t) {
        uint32_t entry = 0x80000000u | (uint32_t(expected.instrument) << 16) | (uint32_t(expected.check) << 8) |
                         expected.bitmap;
        if (t.words.size() != 3 || t.words[0] != uint32_t(expected.symbol >> 32) ||
            t.words[1] != uint32_t(expected.symbol) || t.words[2] != entry)
          fail("table slot read back %08x %08x %08x, expected %08x %08x %08x", t.words[0], t.words[1], t.words[2],
               uint32_t(expected.symbol >> 32), uint32_t(expected.symbol), entry);
      }, "table read");
    }
  }

  // configured masks into copy 1, which every port leaves inactive after sys_rst
  uint8_t masked = 0;
  for (int p = 0; p < 8; p++)
    if (s_.ports[p].masked) masked |= uint8_t(1u << p);
  if (masked) write_masks(masked, configured_mask_, "masks");

  // ports, then one APPLY for everything
  for (int p = 0; p < 8; p++) {
    const PortSettings& ps = shadow_port_[p] = port_settings_[p];
    std::vector<uint32_t> words = {uint32_t(ps.enable) | ps.mask_copy << 1, uint32_t(ps.dst_mac >> 32),
                                   uint32_t(ps.dst_mac), ps.dst_ip, ps.dst_port, ps.session, s_.ports[p].max_payload,
                                   ps.max_messages, ps.flush_timeout};
    // HEARTBEAT only where it is used, so that other cases keep their configuration timing
    if (ps.heartbeat) words.push_back(ps.heartbeat);
    write(REG_PORT + 0x100 * p, words);
  }
  QspiTransfer apply;
  apply.address = REG_APPLY;
  apply.words = {0x100FF | (restart ? 0xFF00u : 0u)};
  apply.tag = "apply";
  apply.done = [this](QspiTransfer& t) { record_apply(t.words[0], t.finished / 1000.0, true); };
  qspi_.push(apply);

  read(REG_HOST_ERROR, 1, [this](QspiTransfer& t) {
    uint32_t value = t.words.empty() ? 0xFFFFFFFF : t.words[0];
    measured_["config_host_error"] = value;
    if (value != 0 && !s_.early_access) fail("HOST_ERROR 0x%x after configuration", value);
    if (!history_started_) history_.start(table_);
    history_started_ = true;
  }, "config done");
  write(REG_HOST_ERROR, {0x7}, "clear");
  read(REG_HOST_ERROR, 1, [this](QspiTransfer& t) {
    config_busy_ = false;
    if (t.words.empty() || t.words[0] != 0) fail("HOST_ERROR 0x%x after clearing it", t.words.empty() ? 0 : t.words[0]);
  }, "config done");
}

// One burst of every TYPE_PORTS entry, with the pass bits of each selected port from its set.
void Testbench::write_masks(uint8_t select, const std::bitset<256>* masks, const std::string& tag) {
  QspiTransfer t;
  t.address = REG_TYPE_PORTS;
  t.tag = tag;
  for (unsigned type = 0; type < 256; type++) {
    uint32_t pass = 0;
    for (int p = 0; p < 8; p++)
      if ((select >> p & 1) && masks[p][type]) pass |= 1u << p;
    t.words.push_back(uint32_t(select) << 8 | pass);
  }
  t.done = [this](QspiTransfer& done) { stage_write(done); };
  qspi_.push(t);
}

// TRAFFIC
void Testbench::build_traffic() {
  Endpoint source[2] = {{0x020000AA0001ull, 0x0A010001, 4001}, {0x020000BB0001ull, 0x0A010002, 4002}};
  Endpoint destination[2] = {{multicast_mac(global_.group_a), global_.group_a, global_.feed_port_a},
                             {multicast_mac(global_.group_b), global_.group_b, global_.feed_port_b}};

  std::vector<uint64_t> traffic_symbols = table_symbols_;
  if (s_.traffic_symbols && s_.traffic_symbols < traffic_symbols.size()) traffic_symbols.resize(s_.traffic_symbols);
  if (traffic_symbols.empty()) traffic_symbols.push_back(symbol_from_text("NONE"));

  uint32_t session = s_.session;
  uint64_t seq = s_.first_seq;
  unsigned packet = 0;
  for (const TrafficBlock& block : s_.traffic) {
    double clock = block.start_us * 1e6;
    size_t position = 0;
    for (unsigned k = 0; k < block.packets; k++, packet++) {
      auto roll = s_.rollovers.find(packet);
      if (roll != s_.rollovers.end()) {
        session = roll->second;
        if (!s_.session_only.count(packet)) seq = 1;
      }

      // messages of this packet
      std::vector<int> members;
      unsigned payload = 0;
      for (unsigned m = 0;; m++) {
        if (block.messages && m == block.messages) break;
        unsigned length = block.length_min + unsigned(random_() % (block.length_max - block.length_min + 1));
        if (!block.pattern.empty()) length = block.pattern[position % block.pattern.size()];
        if (payload + length > 1456) {
          if (block.messages) length = block.length_min;
          if (payload + length > 1456) break;
        }
        uint64_t symbol;
        if (s_.unknown > 0 && (random_() % 10000) < s_.unknown * 10000) {
          symbol = symbol_from_text("Q" + std::to_string(random_() % 100000));
        } else {
          symbol = traffic_symbols[random_() % traffic_symbols.size()];
        }
        uint8_t type = s_.types_given ? s_.types[random_() % s_.types.size()] : uint8_t(random_());
        Bytes message = build_message(session, seq + m, symbol, length, type, 0, s_.seed);
        int id = int(messages_.size());
        MessageId mid;
        message_id(message.data(), message.size(), mid);
        message_by_id_[mid] = id;
        messages_.push_back(message);
        message_symbol_.push_back(symbol);
        members.push_back(id);
        payload += length;
        position++;
      }

      for (int line = 0; line < 2; line++) {
        uint64_t first = seq;
        uint32_t header_session = session;
        bool dropped = false;
        for (const Fault& f : s_.faults)
          if (f.applies(packet, line)) {
            if (f.kind == "drop") dropped = true;
            if (f.kind == "hdrjump") first += f.value;
            if (f.kind == "hdrsession") header_session += uint32_t(f.value);
          }
        std::vector<const Bytes*> pointers;
        for (int id : members) pointers.push_back(&messages_[id]);
        FrameLayout layout;
        Endpoint to = destination[line];
        for (const Destination& change : s_.destinations)
          if (change.line == line && clock >= change.time_us * 1e6) to = {multicast_mac(change.group), change.group, change.port};
        Bytes frame = build_feed_frame(source[line], to, header_session, first, pointers, layout);

        WireFrame wire;
        wire.packet = packet;
        wire.layout = layout;
        for (const Fault& f : s_.faults) {
          if (!f.applies(packet, line)) continue;
          size_t message_offset = f.message < layout.message_offsets.size() ? layout.message_offsets[f.message] : 0;
          if (f.kind == "body") frame[message_offset + 12 + (f.value % 8)] ^= 0x04;
          else if (f.kind == "symbol") frame[message_offset + 4 + (f.value % 8)] ^= 0x01;
          else if (f.kind == "length") frame[message_offset + 1] ^= uint8_t(f.value ? f.value : 0x20);
          else if (f.kind == "lengthhi") frame[message_offset] ^= 0x01;
          else if (f.kind == "hdrseq") frame[layout.payload_offset + 4 + (f.value % 8)] ^= 0x10;
          else if (f.kind == "fcs") frame[layout.fcs_offset] ^= 0x80;
          else if (f.kind == "ipsum") frame[14 + 10] ^= 0x01;
          else if (f.kind == "group") {
            frame[14 + 19] ^= 0x40;
            put16(frame, 14 + 10, 0);
            put16(frame, 14 + 10, ipv4_checksum(frame.data() + 14, 20));
            refresh_fcs(frame);
          }
          else if (f.kind == "ethertype") {
            frame[13] ^= 0x01;
            refresh_fcs(frame);
          } else if (f.kind == "protocol") {
            frame[14 + 9] = 6;
            put16(frame, 14 + 10, 0);
            put16(frame, 14 + 10, ipv4_checksum(frame.data() + 14, 20));
            refresh_fcs(frame);
          } else if (f.kind == "count") {
            put16(frame, layout.payload_offset + 12, uint16_t(members.size() + 1));
            put16(frame, layout.payload_offset + 14, crc16(frame.data() + layout.payload_offset, 14));
            refresh_fcs(frame);
          } else if (f.kind == "runt") {
            frame.assign(60, 0);
            for (size_t i = 0; i < 56; i++) frame[i] = uint8_t(random_());
            refresh_fcs(frame);
          } else if (f.kind == "rxer") {
            wire.error_at = 8 + layout.fcs_offset;
          } else if (f.kind == "prerxer") {
            wire.error_at = f.value;
          } else if (f.kind == "truncate") {
            size_t cut = std::min<size_t>(f.value ? f.value : 10, layout.fcs_offset - 60);
            frame.erase(frame.begin() + long(layout.fcs_offset - cut), frame.begin() + long(layout.fcs_offset));
            refresh_fcs(frame);
          } else if (f.kind == "stop") {
            size_t end = message_offset + messages_[members[f.message]].size();
            wire.stop_at = 8 + end - f.value;
            wire.stop_us = f.duration_us;
          }
        }

        wire.wire.assign(7, 0x55);
        wire.wire.push_back(0xD5);
        wire.wire.insert(wire.wire.end(), frame.begin(), frame.end());
        for (const Fault& f : s_.faults) {
          if (!f.applies(packet, line)) continue;
          if (f.kind == "preamble") wire.wire[3] = uint8_t(f.value);
          if (f.kind == "preonly") wire.wire.assign(f.value, 0x55);
        }
        double paced = s_.paced[line] ? clock / (1.0 + s_.ppm[line] * 1e-6) : clock;
        wire.schedule = uint64_t(std::max(0.0, paced + s_.lag_us[line] * 1e6 + packet * s_.lag_step_ns[line] * 1000));
        last_lag_ = std::max(last_lag_, double(wire.schedule) - clock);
        if (!dropped) feed_[line].frames.push_back(wire);
      }
      fprintf(log_, "  packet %u: session %u, sequence %" PRIu64 ", messages %d..%d, due %.3f us after traffic start\n",
              packet, session, seq, members.empty() ? -1 : members.front(), members.empty() ? -1 : members.back(),
              clock / 1e6);
      seq += members.size();
      double wire_ps = (8.0 + 14 + 20 + 8 + 16 + payload + 4 + 12) * 8000.0;
      if (block.spacing_max_us > 0) {
        double spacing_us = block.spacing_min_us + (block.spacing_max_us - block.spacing_min_us) * double(random_() % 1001) / 1000;
        if (spacing_us * 1e6 < wire_ps) fail("packet %u: spacing of %.3f us is shorter than the packet", packet, spacing_us);
        clock += spacing_us * 1e6;
      } else {
        clock += wire_ps / block.rate;
      }
    }
    traffic_end_ = std::max(traffic_end_, uint64_t(clock));
  }
  note("%zu messages in %u packets, traffic lasts %.1f us", messages_.size(), packet, traffic_end_ / 1e6);
}

// TIMED ACTIONS
void Testbench::schedule_actions() {
  for (const Action& a : s_.actions) {
    uint64_t at = traffic_start_ + uint64_t(a.time_us * 1e6);
    timed_.push_back({at, [this, a]() { action(a); }});
  }
}

void Testbench::action(const Action& a) {
  const auto& w = a.words;
  auto word = [&](size_t i) -> std::string { return i < w.size() ? w[i] : std::string(); };
  auto line_of = [&](const std::string& text) { return text == "B" ? 1 : 0; };
  std::string text;
  for (const std::string& x : w) text += " " + x;
  note("action:%s", text.c_str());

  if (word(0) == "clock") {
    FeedDriver& feed = feed_[line_of(word(1))];
    if (word(2) == "stop") feed.stop(now_, NEVER);
    else feed.stop(now_, now_);
  } else if (word(0) == "link") {
    feed_[line_of(word(1))].link = word(2) == "up";
  } else if (word(0) == "sublink") {
    // in-band status link up at 1000, 100 or 10 Mb/s, or link down
    unsigned port = unsigned(strtoul(word(1).c_str(), nullptr, 0)) & 7;
    if (word(2) == "up") {
      std::string speed = word(3).empty() ? "1000" : word(3);
      if (speed != "1000" && speed != "100" && speed != "10") fail("line %d: sublink speed 1000, 100 or 10", a.source_line);
      sub_rx_.status[port] = speed == "1000" ? 0xD : speed == "100" ? 0xB : 0x9;
      sub_rx_.link |= uint8_t(1u << port);
    } else {
      sub_rx_.link &= uint8_t(~(1u << port));
    }
  } else if (word(0) == "carrier" || word(0) == "subcarrier") {
    // false carrier (RX_DV low, RX_ER high) in place of idle for US, data BYTE (0x0E when not given)
    double length_us = strtod(word(2).c_str(), nullptr);
    uint8_t byte = word(3).empty() ? 0x0E : uint8_t(strtoul(word(3).c_str(), nullptr, 0));
    if (length_us <= 0) {
      fail("line %d: %s takes a line or port, a length in us and optionally a byte", a.source_line, word(0).c_str());
      return;
    }
    uint64_t until = now_ + uint64_t(length_us * 1e6);
    if (word(0) == "carrier") {
      FeedDriver& feed = feed_[line_of(word(1))];
      feed.carrier = true;
      feed.carrier_byte = byte;
      timed_.push_back({until, [&feed]() { feed.carrier = false; }});
    } else {
      unsigned port = unsigned(strtoul(word(1).c_str(), nullptr, 0)) & 7;
      uint8_t bit = uint8_t(1u << port);
      sub_rx_.carrier |= bit;
      sub_rx_.carrier_byte[port] = byte;
      timed_.push_back({until, [this, bit]() { sub_rx_.carrier &= uint8_t(~bit); }});
    }
  } else if (word(0) == "subclock") {
    // receive clock stop, or start at 125, 25 or 2.5 MHz
    unsigned port = unsigned(strtoul(word(1).c_str(), nullptr, 0)) & 7;
    if (word(2) == "start" && !sub_clock_period(a)) fail("line %d: subclock starts at 125, 25 or 2.5 MHz", a.source_line);
    else if (word(2) == "start") sub_rx_.start(port, unsigned(std::lround(sub_clock_period(a) / 8)));
    else sub_rx_.running &= uint8_t(~(1u << port));
  } else if (word(0) == "reset") {
    // host_reset_n pulse, then a read in the first cycle after core reset ends and a full reconfiguration
    double length_us = strtod(word(1).c_str(), nullptr);
    host_reset_low_ = now_;
    host_reset_high_ = now_ + uint64_t(length_us * 1e6);
    reset_kind_ = "reset";
    reset_end_ = host_reset_high_;
  } else if (word(0) == "refclk" && word(1) == "jump") {
    // one reference edge late by NS, a phase step on which the PLL loses lock and keeps running
    double late_ns = strtod(word(2).c_str(), nullptr);
    ref_edge_ += uint64_t(late_ns * 1000);
    reset_kind_ = "jump";
    reset_end_ = now_;
  } else if (word(0) == "refclk") {
    double length_us = strtod(word(2).c_str(), nullptr);
    ref_stop_from_ = now_;
    ref_stop_until_ = now_ + uint64_t(length_us * 1e6);
    reset_kind_ = "refclk";
    reset_end_ = ref_stop_until_;
  } else if (word(0) == "edit" || word(0) == "move" || word(0) == "swap" || word(0) == "insert") {
    unsigned index = unsigned(strtoul(word(1).c_str(), nullptr, 0));
    std::vector<SlotWrite> writes;
    if (word(0) == "insert") {
      for (unsigned k = 0; k < index; k++) {
        std::string text = "N" + std::to_string(k) + "X" + std::to_string(random_() % 1000);
        Slot slot{true, symbol_from_text(text), uint8_t(random_()), uint16_t(8000 + k % 190), 0};
        if (table_.insert(slot, writes))
          for (const SlotWrite& sw : writes) table_write(sw, true);
      }
      return;
    }
    if (index >= table_symbols_.size()) {
      fail("line %d: no symbol %u", a.source_line, index);
      return;
    }
    uint64_t symbol = table_symbols_[index];
    unsigned slot_index;
    if (!table_.find(symbol, slot_index)) {
      fail("line %d: symbol %u not in the table", a.source_line, index);
      return;
    }
    if (word(0) == "edit") {
      Slot slot = table_.at(slot_index);
      slot.bitmap = uint8_t(strtoul(word(2).c_str(), nullptr, 0));
      table_write({slot_index, slot}, true);
    } else if (word(0) == "move") {
      if (!table_.move_to_other_bank(symbol, writes)) {
        fail("line %d: no free slot to move symbol %u", a.source_line, index);
        return;
      }
      for (const SlotWrite& sw : writes) table_write(sw, true);
    } else {
      // another symbol of the same bucket replaces this one in place
      unsigned bank = slot_index >> 13, bucket = (slot_index >> 3) & 0x3FF;
      for (unsigned k = 0; k < 1000000; k++) {
        uint64_t other = symbol_from_text("W" + std::to_string(k));
        if ((bank ? hash1(other) : hash0(other)) != bucket) continue;
        Slot slot{true, other, uint8_t(~table_.at(slot_index).bitmap), uint16_t(8191), 0};
        table_write({slot_index, slot}, true);
        break;
      }
    }
  } else if (word(0) == "write") {
    // write ADDRESS WORD... [early] [cut NIBBLES]
    uint32_t address = uint32_t(strtoul(word(1).c_str(), nullptr, 0));
    QspiTransfer t;
    t.address = address;
    t.tag = "write";
    for (size_t i = 2; i < w.size(); i++) {
      if (w[i] == "early") t.early_cs = true;
      else if (w[i] == "cut" && i + 1 < w.size()) t.cut = unsigned(strtoul(w[++i].c_str(), nullptr, 0));
      else t.words.push_back(uint32_t(strtoul(w[i].c_str(), nullptr, 0)));
    }
    bool phy_write = false;
    uint8_t phy_value = 0;
    for (size_t i = 0; i < t.words.size(); i++) {
      if (word_address(address, i) == REG_FEED_RX_DELAY) delay_register_ = t.words[i] & 0x7F7F;
      // the commit queued next after an armed INTEGRITY_INJECT is the one that stores the bit
      if (word_address(address, i) == REG_INTEGRITY + 4 * INTEGRITY_INJECT)
        slot_inject_ = t.words[i] & 1 ? uint8_t(1u << (t.words[i] >> 4 & 3)) : 0;
      if (word_address(address, i) == REG_PHY_RESET) {
        phy_write = true;
        phy_value = uint8_t(t.words[i] & 0xF);
      }
    }
    if (phy_write) phy_writes_pending_++;
    t.done = [this, phy_write, phy_value](QspiTransfer& done) {
      stage_write(done);
      if (phy_write) {
        phy_writes_pending_--;
        phy_register_ = phy_value;
        phy_settle_until_ = done.finished + 2000000;
      }
    };
    qspi_.push(t);
  } else if (word(0) == "read") {
    // read ADDRESS WORD... : each word is an expected value, or x for any
    uint32_t address = uint32_t(strtoul(word(1).c_str(), nullptr, 0));
    std::vector<std::string> expected(w.begin() + 2, w.end());
    int source = a.source_line;
    read(address, unsigned(expected.size()), [this, expected, address, source](QspiTransfer& t) {
      for (size_t i = 0; i < expected.size(); i++) {
        uint32_t got = i < t.words.size() ? t.words[i] : 0;
        note("read 0x%06x = 0x%08x", word_address(address, i), got);
        bool masked = expected[i][0] == '&', cleared = expected[i][0] == '!';
        uint32_t want = uint32_t(strtoul(expected[i].c_str() + (masked || cleared ? 1 : 0), nullptr, 0));
        bool alternative = false;
        for (size_t bar = expected[i].find('|'); bar != std::string::npos; bar = expected[i].find('|', bar + 1))
          alternative |= got == uint32_t(strtoul(expected[i].c_str() + bar + 1, nullptr, 0));
        bool wrong = masked ? (got & want) != want : cleared ? (got & want) != 0 : got != want;
        if (expected[i] != "x" && !alternative && wrong)
          fail("line %d: read 0x%06x gave 0x%08x, expected %s", source, word_address(address, i), got,
               expected[i].c_str());
      }
    }, "read");
  } else if (word(0) == "boundary") {
    // boundary reset|refclk LENGTH OFFSET_NS: a read whose request reaches the core OFFSET_NS after
    // the core reset ends, timed by the release delay measured on an earlier reset of the same kind
    std::string kind = word(1);
    double length_us = strtod(word(2).c_str(), nullptr);
    double offset_ns = strtod(word(3).c_str(), nullptr);
    if (!release_delay_.count(kind)) {
      fail("line %d: no earlier %s reset to time the boundary read", a.source_line, kind.c_str());
      return;
    }
    uint64_t end = now_ + uint64_t(length_us * 1e6);
    if (kind == "reset") {
      host_reset_low_ = now_;
      host_reset_high_ = end;
    } else {
      ref_stop_from_ = now_;
      ref_stop_until_ = end;
    }
    reset_kind_ = kind;
    reset_end_ = end;

    // the request leaves the QSPI domain at the eighth rising SCLK edge
    double lead_ns = (2.0 * 8 - 1) * s_.sclk_half_ps / 1000.0 + 25;
    QspiTransfer t;
    t.read = true;
    t.address = REG_ID;
    t.count = 1;
    t.tag = "boundary";
    t.not_before = uint64_t(double(end + release_delay_[kind]) + (offset_ns - lead_ns) * 1000);
    t.done = [this, offset_ns](QspiTransfer& done) {
      boundary_pending_ = false;
      uint32_t got = done.words.empty() ? 0 : done.words[0];
      note("read %+.0f ns from the end of core reset: 0x%08x", offset_ns, got);
      if (got == ID_VALUE) measured_["boundary_carried_out"]++;
      else if (got == NOT_READY) measured_["boundary_refused"]++;
      else fail("read %+.0f ns from the end of core reset returned 0x%08x", offset_ns, got);
    };
    boundary_pending_ = true;
    qspi_.push(t);
  } else if (word(0) == "mask_after_reset") {
    // mask_after_reset LENGTH NS TYPE SELECT PASS: a reference stop of LENGTH us, and a one-word
    // TYPE_PORTS write whose last rising SCLK edge comes NS after the core reset ends, timed by
    // the release delay of an earlier stop. HOST_ERROR is then read and cleared, and the entry read.
    if (!release_delay_.count("refclk")) {
      fail("line %d: no earlier refclk stop to time the write", a.source_line);
      return;
    }
    double length_us = strtod(word(1).c_str(), nullptr);
    double offset_ns = strtod(word(2).c_str(), nullptr);
    unsigned type = unsigned(strtoul(word(3).c_str(), nullptr, 0)) & 0xFF;
    uint32_t value = uint32_t(strtoul(word(4).c_str(), nullptr, 0) & 0xFF) << 8 |
                     uint32_t(strtoul(word(5).c_str(), nullptr, 0) & 0xFF);
    uint64_t end = now_ + uint64_t(length_us * 1e6);
    ref_stop_from_ = now_;
    ref_stop_until_ = end;
    reset_kind_ = "refclk";
    reset_end_ = end;

    double lead_ns = (2.0 * 16 - 1) * s_.sclk_half_ps / 1000.0;
    uint32_t address = REG_TYPE_PORTS + 4 * type;
    QspiTransfer t;
    t.address = address;
    t.words = {value};
    t.tag = "after reset";
    t.not_before = uint64_t(double(end + release_delay_["refclk"]) + (offset_ns - lead_ns) * 1000);
    auto word_end = std::make_shared<double>(0);
    t.done = [this, word_end](QspiTransfer& done) {
      boundary_pending_ = false;
      stage_write(done);
      *word_end = word_time(done, 0);
    };
    boundary_pending_ = true;
    qspi_.push(t);

    read(REG_HOST_ERROR, 1, [this, word_end](QspiTransfer& done) {
      uint32_t got = done.words.empty() ? 0xFFFFFFFF : done.words[0];
      host_error_reads_.push_back({done.finished / 1000.0, got});
      note("TYPE_PORTS word %+.0f ns after the end of core reset, HOST_ERROR 0x%x after it",
           *word_end - core_reset_fell_ / 1000.0, got);
    }, "after reset");
    QspiTransfer clear;
    clear.address = REG_HOST_ERROR;
    clear.words = {0xF};
    clear.tag = "clear";
    clear.done = [this](QspiTransfer& done) { stage_write(done); };
    qspi_.push(clear);
    read(address, 1, nullptr, "after reset");
  } else if (word(0) == "mask_burst_after_reset") {
    // mask_burst_after_reset LENGTH NS TYPE COUNT SELECT PASS: a reference stop of LENGTH us and
    // one write burst of COUNT TYPE_PORTS words from entry TYPE on, the first word's last rising
    // SCLK edge NS after the core reset ends. HOST_ERROR is then read and cleared.
    if (!release_delay_.count("refclk")) {
      fail("line %d: no earlier refclk stop to time the burst", a.source_line);
      return;
    }
    if (w.size() != 7) {
      fail("line %d: mask_burst_after_reset takes LENGTH NS TYPE COUNT SELECT PASS", a.source_line);
      return;
    }
    double length_us = strtod(word(1).c_str(), nullptr);
    double offset_ns = strtod(word(2).c_str(), nullptr);
    unsigned type = unsigned(strtoul(word(3).c_str(), nullptr, 0));
    unsigned count = unsigned(strtoul(word(4).c_str(), nullptr, 0));
    uint32_t value = uint32_t(strtoul(word(5).c_str(), nullptr, 0) & 0xFF) << 8 |
                     uint32_t(strtoul(word(6).c_str(), nullptr, 0) & 0xFF);
    if (count == 0 || type + count > 256) {
      fail("line %d: the burst must stay within the 256 TYPE_PORTS entries", a.source_line);
      return;
    }
    uint64_t end = now_ + uint64_t(length_us * 1e6);
    ref_stop_from_ = now_;
    ref_stop_until_ = end;
    reset_kind_ = "refclk";
    reset_end_ = end;

    double lead_ns = (2.0 * 16 - 1) * s_.sclk_half_ps / 1000.0;
    QspiTransfer t;
    t.address = REG_TYPE_PORTS + 4 * type;
    t.words.assign(count, value);
    t.tag = "burst after reset";
    t.not_before = uint64_t(double(end + release_delay_["refclk"]) + (offset_ns - lead_ns) * 1000);
    auto first_word = std::make_shared<double>(0);
    t.done = [this, first_word](QspiTransfer& done) {
      boundary_pending_ = false;
      stage_write(done);
      *first_word = word_time(done, 0);
    };
    boundary_pending_ = true;
    first_builds_needed_ = true;
    qspi_.push(t);

    read(REG_HOST_ERROR, 1, [this, first_word, count](QspiTransfer& done) {
      uint32_t got = done.words.empty() ? 0xFFFFFFFF : done.words[0];
      host_error_reads_.push_back({done.finished / 1000.0, got});
      note("TYPE_PORTS burst of %u words from %+.0f ns after the end of core reset, HOST_ERROR 0x%x after it",
           count, *first_word - core_reset_fell_ / 1000.0, got);
    }, "after reset");
    QspiTransfer clear;
    clear.address = REG_HOST_ERROR;
    clear.words = {0xF};
    clear.tag = "clear";
    clear.done = [this](QspiTransfer& done) { stage_write(done); };
    qspi_.push(clear);
  } else if (word(0) == "mask_read") {
    // mask_read TYPE COUNT: one read burst of COUNT TYPE_PORTS entries, checked in the replay
    unsigned type = unsigned(strtoul(word(1).c_str(), nullptr, 0));
    unsigned count = unsigned(strtoul(word(2).c_str(), nullptr, 0));
    if (w.size() != 3 || count == 0 || type + count > 256) {
      fail("line %d: mask_read takes a first entry and a count within the 256 entries", a.source_line);
      return;
    }
    read(REG_TYPE_PORTS + 4 * type, count, nullptr, "types");
  } else if (word(0) == "pending") {
    // pending read|write reset|refclk LENGTH: an access cut by a reset at its sixth address nibble
    bool is_read = word(1) == "read";
    std::string cause = word(2);
    double length_us = strtod(word(3).c_str(), nullptr);
    QspiTransfer t;
    t.read = is_read;
    t.address = is_read ? REG_ID : REG_IRQ_ENABLE;
    t.count = 1;
    t.words = {0x15};
    t.tag = "pending";
    t.hook_edge = is_read ? (cause == "refclk" ? 2 : 12) : 10;
    t.hook = [this, cause, length_us](uint64_t at) {
      note("reset during a pending access (%s)", cause.c_str());
      if (cause == "reset") {
        host_reset_low_ = at;
        host_reset_high_ = at + uint64_t(length_us * 1e6);
      } else {
        ref_stop_from_ = at;
        ref_stop_until_ = at + uint64_t(length_us * 1e6);
      }
    };
    t.done = [this](QspiTransfer& done) {
      if (done.read) {
        measured_["pending_read"] = done.words.empty() ? 0 : done.words[0];
        note("pending read returned 0x%08x", done.words.empty() ? 0 : done.words[0]);
      }
    };
    qspi_.push_front(t);
  } else if (word(0) == "seq_read") {
    // seq_read ADDRESS COUNT: one read burst, whose EXPECTED_SEQ and NEXT_SEQ words are checked
    // against the model after the run
    uint32_t address = uint32_t(strtoul(word(1).c_str(), nullptr, 0));
    unsigned count = unsigned(strtoul(word(2).c_str(), nullptr, 0));
    if (count == 0 || count > 64) {
      fail("line %d: seq_read takes an address and 1 to 64 words", a.source_line);
      return;
    }
    int source = a.source_line;
    read(address, count, [this, source](QspiTransfer& t) {
      for (size_t i = 0; i < t.words.size(); i++) note("read 0x%06x = 0x%08x", word_address(t.address, i), t.words[i]);
      record_latched(t, true, source);
    }, "seq_read");
  } else if (word(0) == "taps") {
    // taps A|B COUNT: a new count for one line, then FEED_RX_DELAY polled until its moving bit clears
    if (!top_->probe_internal) {
      fail("line %d: the feed taps cannot be observed in a netlist build", a.source_line);
      return;
    }
    int line = line_of(word(1));
    unsigned count = unsigned(strtoul(word(2).c_str(), nullptr, 0));
    if ((word(1) != "A" && word(1) != "B") || count > 127) {
      fail("line %d: taps takes A or B and a count up to 127", a.source_line);
      return;
    }
    unsigned shift = 8 * unsigned(line);
    unsigned taps_now = top_->probe_feed_taps >> (7 * line) & 0x7F;
    bool at_rest = taps_now == (delay_register_ >> shift & 0x7F);
    delay_register_ = (delay_register_ & ~(0x7Fu << shift)) | (count << shift);
    unsigned steps = at_rest ? unsigned(std::abs(int(count) - int(taps_now))) : ~0u;
    QspiTransfer t;
    t.address = REG_FEED_RX_DELAY;
    t.words = {delay_register_};
    t.tag = "taps";
    int source = a.source_line;
    t.done = [this, line, count, steps, source](QspiTransfer& done) {
      poll_taps(line, count, steps, done.finished, 0, source);
    };
    qspi_.push(t);
  } else if (word(0) == "apply") {
    // apply MASK: APPLY of every port and the globals, with sequence restart for the ports in MASK
    uint32_t mask = uint32_t(strtoul(word(1).c_str(), nullptr, 0)) & 0xFF;
    QspiTransfer t;
    t.address = REG_APPLY;
    t.words = {0x100FF | (mask << 8)};
    t.tag = "apply";
    t.done = [this](QspiTransfer& done) { stage_write(done); };
    qspi_.push(t);
  } else if (word(0) == "mask") {
    // mask PORTS SET: every TYPE_PORTS entry written, selecting PORTS with the pass bits of SET
    uint8_t select = uint8_t(strtoul(word(1).c_str(), nullptr, 0));
    TypeSet set;
    if (!parse_type_set(word(2), set)) {
      fail("line %d: mask takes a port mask and all, none, random or a list of types", a.source_line);
      return;
    }
    std::bitset<256> masks[8];
    for (int p = 0; p < 8; p++)
      for (unsigned t = 0; t < 256; t++) masks[p][t] = set.random ? mask_random_() & 1 : set.types[t];
    write_masks(select, masks, "masks");
  } else if (word(0) == "mask_cut") {
    // mask_cut TYPE SELECT PASS NS: a TYPE_PORTS write, and NS after its last rising SCLK edge
    // one reference edge 12 ns late, so the PLL drops lock and the core resets at that point of
    // the write. The PLL model drops LOCK when the period runs an eighth long, whatever the
    // lateness, so the sweep is made by the time of the step. The entry is read back, the
    // write repeated, and the entry read again once the lock is back.
    unsigned type = unsigned(strtoul(word(1).c_str(), nullptr, 0)) & 0xFF;
    uint32_t value = uint32_t(strtoul(word(2).c_str(), nullptr, 0) & 0xFF) << 8 |
                     uint32_t(strtoul(word(3).c_str(), nullptr, 0) & 0xFF);
    double delay_ns = strtod(word(4).c_str(), nullptr);
    uint32_t address = REG_TYPE_PORTS + 4 * type;
    QspiTransfer t;
    t.address = address;
    t.words = {value};
    t.tag = "cut";
    t.hook_edge = 16;
    t.hook = [this, delay_ns](uint64_t at) {
      timed_.push_back({at + uint64_t(delay_ns * 1000), [this]() {
        ref_edge_ += 12000;
        reset_kind_ = "jump";
        reset_end_ = now_;
      }});
    };
    t.done = [this, address, value](QspiTransfer& done) {
      stage_write(done);
      timed_.push_back({done.finished + 20000000, [this, address, value]() {
        read(address, 1, nullptr, "after cut");
        QspiTransfer repeat;
        repeat.address = address;
        repeat.words = {value};
        repeat.tag = "repeat";
        repeat.done = [this](QspiTransfer& d) { stage_write(d); };
        qspi_.push(repeat);
        read(address, 1, nullptr, "after repeat");
      }});
    };
    qspi_.push(t);
  } else if (word(0) == "repeat") {
    // repeat COUNT US ACTION...: the action now and COUNT - 1 times more, US apart
    unsigned count = unsigned(strtoul(word(1).c_str(), nullptr, 0));
    double every = strtod(word(2).c_str(), nullptr);
    if (count == 0 || every <= 0 || w.size() < 4) {
      fail("line %d: repeat takes a count, an interval in us and an action", a.source_line);
      return;
    }
    Action repeated{a.time_us, std::vector<std::string>(w.begin() + 3, w.end()), a.source_line};
    for (unsigned k = 0; k < count; k++)
      timed_.push_back({now_ + uint64_t(std::llround(k * every * 1e6)), [this, repeated]() { action(repeated); }});
  } else if (word(0) == "flip") {
    flip(a);
  } else if (word(0) == "inject") {
    // inject slot K | inject type C: arm the next slot commit or TYPE_PORTS write that stores its word
    unsigned k = unsigned(strtoul(word(2).c_str(), nullptr, 0));
    if ((word(1) != "slot" && word(1) != "type") || k > (word(1) == "slot" ? 3u : 1u)) {
      fail("line %d: inject takes slot and a check bit 0 to 3, or type and a copy 0 or 1", a.source_line);
      return;
    }
    char value[16];
    snprintf(value, sizeof value, "0x%x", word(1) == "slot" ? 1u | k << 4 : 2u | k << 8);
    action({a.time_us, {"write", "0x0A08", value}, a.source_line});
  } else if (word(0) == "repair") {
    // repair symbol N | repair slot BANK BUCKET WAY: commit the slot again from the master copy
    unsigned index = 0;
    if (word(1) == "symbol") {
      unsigned n = unsigned(strtoul(word(2).c_str(), nullptr, 0));
      if (n >= table_symbols_.size() || !table_.find(table_symbols_[n], index)) {
        fail("line %d: symbol %u is not in the table", a.source_line, n);
        return;
      }
    } else if (word(1) == "slot" && w.size() == 5) {
      index = SymbolTable::index(unsigned(strtoul(word(2).c_str(), nullptr, 0)) & 1,
                                 unsigned(strtoul(word(3).c_str(), nullptr, 0)) & 0x3FF,
                                 unsigned(strtoul(word(4).c_str(), nullptr, 0)) & 7);
    } else {
      fail("line %d: repair takes symbol N or slot BANK BUCKET WAY", a.source_line);
      return;
    }
    table_write({index, table_.at(index)}, true);
  } else if (word(0) == "integrity") {
    read_integrity("line " + std::to_string(a.source_line), false);
  } else if (word(0) == "integrity_clear") {
    // the BMC's clear after a repair: INTEGRITY_STATUS and FIRST_BAD, IRQ_STATUS bit 6, HOST_ERROR bit 4
    action({a.time_us, {"write", "0x0A00", "0x3F", "0x80000000"}, a.source_line});
    action({a.time_us, {"write", "0x0010", "0x40"}, a.source_line});
    action({a.time_us, {"write", "0x000C", "0x10"}, a.source_line});
  } else if (word(0) == "first_bad_poll" || word(0) == "sweeps") {
    // first_bad_poll COUNT US | sweeps COUNT US: COUNT reads of FIRST_BAD or SCRUB_SWEEPS, US apart
    unsigned count = unsigned(strtoul(word(1).c_str(), nullptr, 0));
    double interval = strtod(word(2).c_str(), nullptr);
    if (count == 0 || interval <= 0) {
      fail("line %d: %s takes a count and an interval in us", a.source_line, word(0).c_str());
      return;
    }
    if (word(0) == "sweeps") poll_sweeps(count, interval);
    else poll_first_bad(count, interval);
  } else if (word(0) == "phy") {
    // phy MASK: the groups whose PHY reset outputs are held now
    unsigned mask = unsigned(strtoul(word(1).c_str(), nullptr, 0)) & 0xF;
    note("PHY resets held 0x%x, expected 0x%x", phy_held_, mask);
    if (phy_held_ != mask) fail("line %d: PHY resets held 0x%x, expected 0x%x", a.source_line, phy_held_, mask);
  } else {
    fail("line %d: unknown action %s", a.source_line, word(0).c_str());
  }
}

// FEED RECEIVE DELAY
// Each poll checks the line's count and the moving bit against the time the read request
// reached the core: set while the steps cannot be done yet, clear once 8n + 6 cycles have
// passed. The write is taken to reach the register within 200 ns of CS_N rising, and a read
// to sample the register within 200 ns of its request. A count written while the line moves
// has no bound (steps ~0u).
void Testbench::poll_taps(int line, unsigned count, unsigned steps, uint64_t write_end, unsigned polls, int source) {
  read(REG_FEED_RX_DELAY, 1, [this, line, count, steps, write_end, polls, source](QspiTransfer& t) {
    uint32_t got = t.words.empty() ? 0xFFFFFFFF : t.words[0];
    bool moving = got >> (8 * line + 7) & 1;
    uint64_t request = t.started + 15 * uint64_t(s_.sclk_half_ps);
    note("FEED_RX_DELAY 0x%08x, line %s %s", got, line_names[line], moving ? "moving" : "at rest");
    if (got == NOT_READY) {
      // refused across a core reset, which keeps the taps and the count
      note("FEED_RX_DELAY read refused, line %s polled again without a time bound", line_names[line]);
      poll_taps(line, count, ~0u, write_end, polls + 1, source);
      return;
    }
    unsigned field = got >> (8 * line) & 0x7F;
    if (field != count && field == (delay_register_ >> (8 * line) & 0x7F) && !(got >> 16)) {
      note("line %s count %u replaced by %u before it was reached", line_names[line], count, field);
      return;
    }
    if (field != count || got >> 16)
      fail("line %d: FEED_RX_DELAY read 0x%08x after line %s was set to %u taps", source, got, line_names[line], count);
    if (steps != ~0u) {
      uint64_t done_by = write_end + 200000 + (8ull * steps + 6) * 10000;
      if (moving && request > done_by)
        fail("line %d: line %s moving bit still set %.0f ns after the write of %u steps", source, line_names[line],
             (request - write_end) / 1000.0, steps);
      if (!moving && steps > 0 && request + 200000 < write_end + 8ull * (steps - 1) * 10000)
        fail("line %d: line %s moving bit clear %.0f ns after the write of %u steps", source, line_names[line],
             (request - write_end) / 1000.0, steps);
    }
    if (moving && polls < 200) {
      poll_taps(line, count, steps, write_end, polls + 1, source);
      return;
    }
    if (moving) fail("line %d: line %s still moving after %u polls", source, line_names[line], polls + 1);
    std::string name = std::string(line_names[line]) + ".taps_";
    measured_[name + "moves"]++;
    measured_[name + "settle_ns"] = std::max<uint64_t>(measured_[name + "settle_ns"], (t.finished - write_end) / 1000);
    note("line %s at %u taps, moving bit clear %.0f ns after the write", line_names[line], count,
         (t.finished - write_end) / 1000.0);
  }, "taps poll");
}

// UPSETS
// flip slot BANK BUCKET WAY BIT, flip symbol N BIT (the slot that holds table symbol N), flip
// probe N BANK WAY BIT (a slot that a lookup of table symbol N probes), flip type TYPE BIT, flip
// stats INSTRUMENT BIT, flip desc A|B ROW|all BIT and flip template PORT AREA|all WORD BIT. A slot
// bit may be named valid, symbol.J, check.K, instrument.K or bitmap.K, a type entry bit copy0.N,
// copy1.N, parity0 or parity1, a counter bit count.N or check.K.
void Testbench::flip(const Action& a) {
  const auto& w = a.words;
  auto word = [&](size_t i) -> std::string { return i < w.size() ? w[i] : std::string(); };
  auto number = [](const std::string& text, unsigned& value) {
    char* end = nullptr;
    value = unsigned(strtoul(text.c_str(), &end, 0));
    return !text.empty() && end && *end == 0;
  };
  auto named = [&](const std::string& text, std::initializer_list<std::pair<const char*, unsigned>> fields,
                   unsigned& bit) {
    if (number(text, bit)) return true;
    size_t dot = text.find('.');
    for (const auto& [name, base] : fields) {
      unsigned offset = 0;
      if (text == name) {
        bit = base;
        return true;
      }
      if (dot != std::string::npos && text.substr(0, dot) == name && number(text.substr(dot + 1), offset)) {
        bit = base + offset;
        return true;
      }
    }
    return false;
  };
  auto bad = [&](const char* what) { fail("line %d: flip %s", a.source_line, what); };

  std::vector<Upset> upsets;
  double time = now_ / 1000.0;
  std::string kind = word(1);
  unsigned bit = 0, n = 0;
  if (kind == "slot" || kind == "symbol" || kind == "probe") {
    unsigned index = 0;
    std::string bit_text = kind == "slot" || kind == "probe" ? word(5) : word(3);
    if (kind == "probe") {
      unsigned bank, way;
      if (!number(word(2), n) || n >= table_symbols_.size() || !number(word(3), bank) || !number(word(4), way) ||
          bank > 1 || way > 4)
        return bad("probe takes a table symbol, a bank and a way");
      uint64_t symbol = table_symbols_[n];
      index = SymbolTable::index(bank, bank ? hash1(symbol) : hash0(symbol), way);
    } else if (kind == "slot") {
      unsigned bank, bucket, way;
      if (!number(word(2), bank) || !number(word(3), bucket) || !number(word(4), way) || bank > 1 || bucket > 1023 ||
          way > 4)
        return bad("slot takes a bank, a bucket and a way");
      index = SymbolTable::index(bank, bucket, way);
    } else if (!number(word(2), n) || n >= table_symbols_.size() || !table_.find(table_symbols_[n], index)) {
      return bad("symbol takes a table symbol");
    }
    if (!named(bit_text, {{"valid", 89}, {"symbol", 25}, {"check", 21}, {"instrument", 8}, {"bitmap", 0}}, bit) ||
        bit >= SLOT_BITS)
      return bad("takes a slot bit 0 to 89 or valid, symbol.J, check.K, instrument.K, bitmap.K");
    upsets.push_back({time, MEMORY_SYMBOL, 5 * (index >> 13) + (index & 7), index >> 3 & 0x3FF, bit, a.source_line});
  } else if (kind == "type") {
    if (!number(word(2), n) || n > 255 ||
        !named(word(3), {{"copy0", 0}, {"copy1", 8}, {"parity0", 16}, {"parity1", 17}}, bit) || bit >= TYPE_ENTRY_BITS)
      return bad("type takes a type and a bit 0 to 17 or copy0.N, copy1.N, parity0, parity1");
    upsets.push_back({time, MEMORY_TYPE, 0, n, bit, a.source_line});
  } else if (kind == "stats") {
    if (!number(word(2), n) || n > 8191 || !named(word(3), {{"count", 0}, {"check", 32}}, bit) || bit > 35)
      return bad("stats takes an instrument and a bit 0 to 35 or count.N, check.K");
    upsets.push_back({time, MEMORY_STATS, 0, n, bit, a.source_line});
  } else if (kind == "desc") {
    // bit "next" takes the words of a row in turn, so flips close together never cancel
    int line = word(2) == "A" ? 0 : word(2) == "B" ? 1 : -1;
    if (line >= 0 && word(4) == "next") {
      unsigned k = descriptor_flips_[line]++;
      bit = 18 * (k % 4) + k / 4 % 17;
    } else if (line < 0 || !number(word(4), bit)) {
      return bad("desc takes A or B, a row or all, and a bit or next");
    }
    if (word(3) == "all") {
      for (unsigned row = 0; row < 256; row++) upsets.push_back({time, MEMORY_DESCRIPTOR, unsigned(line), row, bit, a.source_line});
    } else if (number(word(3), n)) {
      upsets.push_back({time, MEMORY_DESCRIPTOR, unsigned(line), n, bit, a.source_line});
    } else {
      return bad("desc takes A or B, a row or all, and a bit");
    }
  } else if (kind == "template") {
    unsigned port, word_index;
    if (!number(word(2), port) || port > 7 || !number(word(4), word_index) || word_index >= TEMPLATE_WORDS ||
        !number(word(5), bit) || bit > 35)
      return bad("template takes a port, an area or all, a word 0 to 14 and a bit 0 to 35");
    std::vector<unsigned> areas;
    if (word(3) == "all") {
      for (unsigned area = 0; area < TEMPLATE_AREAS; area++) areas.push_back(area);
    } else if (number(word(3), n) && n < TEMPLATE_AREAS) {
      areas.push_back(n);
    } else {
      return bad("template takes an area 0 to 34 or all");
    }
    for (unsigned area : areas)
      upsets.push_back({time, MEMORY_TEMPLATE, port, TEMPLATE_FIRST_ROW + TEMPLATE_ROWS * area + word_index, bit,
                        a.source_line});
  } else if (kind == "header") {
    // flip header PORT SLOT|all FIELD, or WORD BIT in place of FIELD
    unsigned port, word_index = 0;
    bool whole = word(3) == "all";
    std::string field = word(4);
    size_t dot = field.find('.');
    std::string name = field.substr(0, dot);
    unsigned k = 0;
    bool indexed = dot != std::string::npos && number(field.substr(dot + 1), k);
    bool known = true;
    if (number(word(4), word_index) && number(word(5), bit)) {
      known = word_index < SLOT_WORDS && bit < 36;
    } else if (name == "seq" && indexed && k < 64) {
      word_index = k >= 28 ? 0 : 1;
      bit = k >= 28 ? k - 28 : 8 + k;
    } else if (name == "count" && indexed && k < 8) {
      word_index = 1, bit = k;
    } else if (name == "crc" && indexed && k < 16) {
      word_index = 2, bit = 20 + k;
    } else if (name == "length" && indexed && k < 16) {
      word_index = 2, bit = 4 + k;
    } else if (name == "area" && indexed && k < 6) {
      word_index = k >= 2 ? 2 : 3;
      bit = k >= 2 ? k - 2 : k;
    } else if (name == "ipsum" && indexed && k < 16) {
      word_index = 3, bit = 20 + k;
    } else if (name == "udpsum" && indexed && k < 16) {
      word_index = 3, bit = 4 + k;
    } else if (field == "parity.length" || field == "parity.area") {
      word_index = 3, bit = field == "parity.length" ? 3 : 2;
    } else {
      known = false;
    }
    if (!number(word(2), port) || port > 7 || (!whole && (!number(word(3), n) || n >= SLOTS)) || !known)
      return bad("header takes a port, a slot 0 to 31 or all, and seq.K, count.K, crc.K, length.K, area.K, ipsum.K, "
                 "udpsum.K, parity.length, parity.area or a word 0 to 3 and a bit 0 to 35");
    for (unsigned slot = whole ? 0 : n; slot < (whole ? SLOTS : n + 1); slot++)
      upsets.push_back({time, MEMORY_SLOT, port, SLOT_WORDS * slot + word_index, bit, a.source_line});
  } else {
    return bad("takes slot, symbol, probe, type, stats, desc, template or header");
  }

  if (!top_->probe_upsets) {
    fail("line %d: this build cannot flip memory bits (a netlist, or an RTL without the integrity checks)",
         a.source_line);
    return;
  }
#ifdef TB_INTEGRITY
  svSetScope(svGetScopeFromName("TOP.tb_top"));
  // The slot pointers and the scrub's place are taken before the flip, in the same instant.
  uint32_t probe = ~0u;
  if (upsets[0].memory == MEMORY_SLOT) probe = tb_slot_queue(upsets[0].unit);
  if (upsets[0].memory == MEMORY_SYMBOL) probe = tb_scrub_bucket();
  if (upsets[0].memory == MEMORY_DESCRIPTOR) probe = tb_queue_state(upsets[0].unit);
  for (Upset& u : upsets) u.probe = probe;
  for (const Upset& u : upsets)
    if (!tb_flip(unsigned(u.memory == MEMORY_SLOT ? MEMORY_TEMPLATE : u.memory), u.unit, u.address, u.bit)) {
      fail("line %d: the unit has no bit %u at address %u of the %s", a.source_line, u.bit, u.address,
           memory_names[u.memory]);
      return;
    }
  if (probe != ~0u && upsets[0].memory == MEMORY_SLOT)
    note("port %u: slot pointers at the flip, %u written and %u read", upsets[0].unit, probe >> 8 & 0x3F, probe & 0x3F);
  if (probe != ~0u && upsets[0].memory == MEMORY_SYMBOL) {
    unsigned distance = (upsets[0].address - probe) & 0x3FF;
    measured_["scrub_distance"] = distance;
    note("the scrub reads bucket %u next, %u buckets before the flipped one", probe, distance);
  }
  if (probe != ~0u && upsets[0].memory == MEMORY_DESCRIPTOR) {
    std::string name = std::string(line_names[upsets[0].unit]) + ".queued_at_flips";
    measured_[name] = std::max<uint64_t>(measured_[name], probe & 0x7F);
    note("line %s: %u descriptors queued at the flip%s", line_names[upsets[0].unit], probe & 0x7F,
         probe >> 8 & 1 ? ", one being fetched" : "");
  }
#endif
  for (const Upset& u : upsets) {
    if (u.memory == MEMORY_SYMBOL) {
      if (!history_started_) {
        fail("line %d: a symbol slot flipped before the configuration ended", a.source_line);
        return;
      }
      history_.flip((u.unit / 5) << 13 | u.address << 3 | u.unit % 5, u.bit, time);
    }
    if (u.memory == MEMORY_STATS) stats_events_[u.address].push_back({time, time, 2, u.bit});
    upsets_.push_back(u);
  }
  note("flipped %zu bit%s of the %s, the first bit %u at address %u of unit %u", upsets.size(),
       upsets.size() > 1 ? "s" : "", memory_names[upsets[0].memory], upsets[0].bit, upsets[0].address, upsets[0].unit);
}

// HOST_ERROR and IRQ_STATUS, then the integrity registers, checked against the model after the run
void Testbench::read_integrity(const std::string& what, bool final) {
  auto head = std::make_shared<IntegrityRead>();
  head->final = final;
  head->what = what;
  read(REG_HOST_ERROR, 2, [this, head](QspiTransfer& t) {
    head->from = fetch_from(t, 0);
    head->host_error = t.words.size() > 0 ? t.words[0] : NOT_READY;
    head->irq_status = t.words.size() > 1 ? t.words[1] : NOT_READY;
  }, "integrity");
  read(REG_INTEGRITY, INTEGRITY_REGISTER_COUNT, [this, head](QspiTransfer& t) {
    for (unsigned r = 0; r < INTEGRITY_REGISTER_COUNT; r++) head->words[r] = r < t.words.size() ? t.words[r] : NOT_READY;
    head->to = word_time(t, INTEGRITY_REGISTER_COUNT - 1);
    integrity_reads_.push_back(*head);
    char text[256];
    snprintf(text, sizeof text, "integrity (%s): HOST_ERROR 0x%x IRQ_STATUS 0x%x INTEGRITY_STATUS 0x%x FIRST_BAD 0x%08x "
             "INJECT 0x%x SWEEPS %u SCRUB_ERRORS %u TABLE_ERRORS %u TYPE_ERRORS %u DESC_ERRORS %u %u", head->what.c_str(),
             head->host_error, head->irq_status, head->words[0], head->words[1], head->words[2], head->words[3],
             head->words[4], head->words[5], head->words[6], head->words[7], head->words[8]);
    note("%s", text);
  }, "integrity");
}

void Testbench::poll_first_bad(unsigned polls, double interval_us) {
  for (unsigned k = 0; k < polls; k++)
    timed_.push_back({now_ + uint64_t(k * interval_us * 1e6), [this]() {
      read(REG_INTEGRITY + 4 * FIRST_BAD, 1, [this](QspiTransfer& t) {
        uint32_t value = t.words.empty() ? NOT_READY : t.words[0];
        first_bad_polls_.push_back({fetch_from(t, 0), value});
        note("FIRST_BAD 0x%08x", value);
      }, "first bad");
    }});
}

void Testbench::poll_sweeps(unsigned polls, double interval_us) {
  for (unsigned k = 0; k < polls; k++)
    timed_.push_back({now_ + uint64_t(k * interval_us * 1e6), [this]() {
      read(REG_INTEGRITY + 4 * SCRUB_SWEEPS, 1, [this](QspiTransfer& t) {
        uint32_t value = t.words.empty() ? NOT_READY : t.words[0];
        sweep_polls_.push_back({fetch_from(t, 0), word_time(t, 0), double(value)});
        note("SCRUB_SWEEPS %u", value);
      }, "sweeps");
    }});
}

// A read burst fetches up to two words ahead, so a word may be fetched from the start of the
// transfer (the first two words) or of the word two before it.
void Testbench::record_latched(const QspiTransfer& t, bool checked, int source_line) {
  double half = s_.sclk_half_ps / 1000.0;
  for (size_t i = 0; i < t.words.size(); i++) {
    bool high;
    int latch = latch_of(word_address(t.address, i), high);
    if (latch < 0) continue;
    double from = i < 2 ? t.started / 1000.0 : word_time(t, i - 2) - 16 * half;
    latched_reads_.push_back({latch, high, t.words[i], from, word_time(t, i), checked, source_line});
  }
}

bool Testbench::taps_doubtful(int line, uint64_t from, uint64_t to) const {
  unsigned taps = 0;
  for (const ProbeEvent& e : taps_history_) {
    unsigned value = e.value >> (7 * line) & 0x7F;
    if (e.time <= from) {
      taps = value;
      continue;
    }
    if (e.time > to) break;
    if (value != taps) return true;
  }
  int offset = int(taps) * TAP_PS - int(std::lround(s_.rxc_delay_ns[line] * 1000));
  return std::abs(offset) > int(TAPS_CLEAN_MAX) * TAP_PS;
}

// SIMULATION LOOP
void Testbench::observe() {
  Vtb_top& t = *top_;

  // subscriber transmit pins
  uint8_t txc = t.sub_txc;
  if (t.sub_tx_ctl || tx_ctl_last_) note_tx_activity(t.sub_tx_ctl);
  if (txc != last_txc_) {
    uint8_t changed = txc ^ last_txc_;
    for (int port = 0; port < 8; port++)
      if (changed >> port & 1)
        receiver_[port].edge(now_, txc >> port & 1, (t.sub_txd >> (4 * port)) & 0xF, t.sub_tx_ctl >> port & 1);
    last_txc_ = txc;
  }

  // management buses and the interrupt pin
  uint8_t mdc = t.mdc;
  if (mdc != last_mdc_) {
    for (int bus = 0; bus < 2; bus++)
      if ((mdc >> bus & 1) && !(last_mdc_ >> bus & 1)) phy_[bus].rising(t.mdio_sense >> bus & 1, now_);
    last_mdc_ = mdc;
  }
  if (t.host_irq) measured_["host_irq"] = 1;

  // PHY reset outputs: held from the start, through every sys_rst and its hold, and otherwise as
  // PHY_RESET was written, with 2 us for a write to arrive and three ref_clk cycles for the release
  uint8_t held = uint8_t((~t.feed_phy_reset_n & 3) | (~t.sub_phy_reset_n & 3) << 2);
  if (t.probe_sys_rst) {
    phy_hold_end_ = NEVER;
    phy_register_ = 0;
  } else if (phy_sys_rst_) {
    phy_hold_end_ = now_ + (uint64_t(1) << t.probe_phy_hold_log2) * 40000;
  }
  phy_sys_rst_ = t.probe_sys_rst;
  if (held != phy_held_) {
    if (phy_held_ != 0xFF) {
      for (int group = 0; group < 4; group++)
        if ((held & ~phy_held_ & phy_released_) >> group & 1) phy_pulses_++;
      phy_released_ |= uint8_t(phy_held_ & ~held);
    }
    phy_[0].hold(held & 7, now_);
    phy_[1].hold(held & 8, now_);
    note("PHY resets held 0x%x", held);
    phy_held_ = held;
  }
  bool holding = t.probe_sys_rst || now_ < phy_hold_end_;
  bool releasing = !holding && now_ < phy_hold_end_ + 3 * 40000;
  bool settling = phy_writes_pending_ || now_ < phy_settle_until_;
  if (!phy_reported_ && holding && held != 0xF) {
    phy_reported_ = true;
    fail("PHY resets held 0x%x at %.3f us, before the hold of 2^%u ref_clk cycles after sys_rst ended", held,
         now_ / 1e6, unsigned(t.probe_phy_hold_log2));
  } else if (!phy_reported_ && !holding && !releasing && !settling && held != phy_register_) {
    phy_reported_ = true;
    fail("PHY resets held 0x%x at %.3f us, where sys_rst is low and PHY_RESET holds 0x%x", held, now_ / 1e6,
         phy_register_);
  }

  // feed taps and testbench assertions
  if (t.probe_feed_taps != taps_last_) {
    taps_history_.push_back({now_, t.probe_feed_taps});
    taps_last_ = t.probe_feed_taps;
  }
  if (t.probe_check != assertions_last_) {
    uint8_t raised = t.probe_check & ~assertions_last_;
    for (int rule = 0; rule < 8; rule++)
      if (raised >> rule & 1) fail("assertion at %.3f us: %s", now_ / 1e6, assertion_names[rule]);
    assertions_last_ = t.probe_check;
  }

  // feed transmit pins stay idle once the transmit clock runs
  if (!t.probe_tx_rst && (t.feed_tx_ctl || t.feed_txd) && !feed_tx_reported_) {
    feed_tx_reported_ = true;
    fail("feed TX_CTL or TXD driven at %.3f us", now_ / 1e6);
  }

  // reset and line probes
  unsigned value = unsigned(t.probe_sys_rst) | unsigned(t.probe_core_rst) << 1 | unsigned(t.probe_tx_rst) << 2 |
                   unsigned(t.probe_feed_rx_rst) << 3 | unsigned(t.probe_line_up) << 5;
  if (value != probe_last_) {
    if (probe_last_ != ~0u) {
      unsigned changed = value ^ probe_last_;
      if ((changed & 2) && (value & 2)) core_resets_.push_back(now_ / 1000.0);
      if ((changed & 1) && (value & 1)) {
        sys_reset_seen_ = true;
        delay_register_ = DELAY_RESET;
      }

      // a read in the first SCLK cycle after sys_rst ends, while the core is still in reset
      if ((changed & 1) && !(value & 1) && s_.early_access) {
        QspiTransfer early;
        early.read = true;
        early.address = REG_ID;
        early.count = 1;
        early.tag = "first after sys_rst";
        early.done = [this](QspiTransfer& done) {
          measured_["early_read"] = done.words.empty() ? 0 : done.words[0];
          note("read in the first cycle after sys_rst: 0x%08x", unsigned(measured_["early_read"]));
        };
        qspi_.push_front(early);
      }
      note("probes sys_rst %u core_rst %u tx_rst %u feed_rx_rst %u%u line_up %u%u", value & 1, value >> 1 & 1,
           value >> 2 & 1, value >> 3 & 1, value >> 4 & 1, value >> 5 & 1, value >> 6 & 1);
      if ((changed & 2) && !(value & 2)) core_reset_ended_ = now_;

      // After a core reset a line comes up only once its receive clock has run again, so a
      // clock that stopped shortly before or during the reset cannot bring it up.
      for (int line = 0; line < 2; line++)
        if ((changed & value) >> (5 + line) & 1 && core_reset_ended_ && feed_edge_[line] < core_reset_ended_) {
#ifdef TB_NETLIST
          fail("line %s: its receive clock stopped across a core reset, which a netlist build cannot check",
               line_names[line]);
#else
          fail("line %s came up at %.3f us, but its receive clock has not run since the core reset ended at %.3f us "
               "(last edge at %.3f us)", line_names[line], now_ / 1e6, core_reset_ended_ / 1e6,
               feed_edge_[line] / 1e6);
#endif
        }

      // a host read in the first core cycle after core reset ends
      if ((changed & 2) && !(value & 2) && !reset_kind_.empty()) {
        release_delay_[reset_kind_] = now_ - reset_end_;
        core_reset_fell_ = now_;
        note("core reset ended %.3f us after the %s", (now_ - reset_end_) / 1e6, reset_kind_.c_str());
      }
      if ((changed & 2) && !(value & 2) && now_ > 2000000 && !boundary_pending_) {
        QspiTransfer first;
        first.read = true;
        first.address = REG_ID;
        first.count = 1;
        first.tag = "first after reset";
        first.done = [this](QspiTransfer& done) {
          uint32_t got = done.words.empty() ? 0 : done.words[0];
          note("first read after core reset: 0x%08x", got);
          if (got != ID_VALUE) fail("read in the first cycle after core reset returned 0x%08x", got);
        };
        qspi_.push_front(first);
        if (traffic_start_ != NEVER && sys_reset_seen_) enqueue_config(true, false);
        sys_reset_seen_ = false;
      }
    }
    probes_.push_back({now_, value});
    probe_last_ = value;
  }
}

void Testbench::step_until(std::function<bool()> condition, uint64_t limit, const char* what) {
  Vtb_top& t = *top_;
  while (!condition()) {
    if (now_ >= limit) {
      fail("timed out waiting for %s", what);
      return;
    }

    // next event of the unit or of any driver
    uint64_t next = limit;
    if (t.eventsPending()) next = std::min<uint64_t>(next, t.nextTimeSlot());
    uint64_t ref_next = ref_edge_;
    next = std::min({next, ref_next, feed_[0].next(), feed_[1].next(), sub_rx_.next(), qspi_.next(),
                     host_reset_low_ > now_ ? host_reset_low_ : NEVER,
                     host_reset_high_ > now_ ? host_reset_high_ : NEVER});
    for (auto& [at, fn] : timed_) next = std::min(next, at);
    next = std::max(next, now_);
    now_ = next;
    context_->time(now_);

    // drivers
    if (ref_edge_ <= now_) {
      bool stopped = now_ >= ref_stop_from_ && now_ < ref_stop_until_;
      ref_clk_ = stopped ? 0 : ref_clk_ ^ 1;
      ref_edge_ = stopped ? ref_stop_until_ : now_ + 20000;
    }
    for (int line = 0; line < 2; line++)
      if (feed_[line].next() <= now_) feed_[line].fire(now_);
    if (sub_rx_.next() <= now_) sub_rx_.fire(now_);
    if (qspi_.next() <= now_) qspi_.fire(now_, t.qspi_sense);
    for (size_t i = 0; i < timed_.size();) {
      if (timed_[i].first <= now_) {
        auto fn = timed_[i].second;
        timed_.erase(timed_.begin() + long(i));
        fn();
      } else {
        i++;
      }
    }

    t.ref_clk = ref_clk_;
    t.host_reset_n = !(now_ >= host_reset_low_ && now_ < host_reset_high_);
    t.feed_rxc = uint8_t(feed_[0].rxc | feed_[1].rxc << 1);
    for (int line = 0; line < 2; line++)
      if ((t.feed_rxc ^ feed_rxc_) >> line & 1) feed_edge_[line] = now_;
    feed_rxc_ = t.feed_rxc;
    t.feed_rx_ctl = uint8_t(feed_[0].ctl | feed_[1].ctl << 1);
    t.feed_rxd = uint8_t(feed_[0].rxd | feed_[1].rxd << 4);
    t.sub_rxc = sub_rx_.rxc;
    t.sub_rx_ctl = sub_rx_.ctl;
    t.sub_rxd = sub_rx_.rxd;
    t.qspi_sclk = qspi_.sclk;
    t.qspi_cs_n = qspi_.cs_n;
    t.qspi_drive = qspi_.drive;
    t.qspi_drive_en = qspi_.drive_en;
    t.mdio_drive_low = uint8_t(phy_[0].drive_low() | phy_[1].drive_low() << 1);

    t.eval();
    observe();
  }
}

// END OF RUN
void Testbench::final_reads() {
  auto keep = [this](uint32_t base) {
    return [this, base](QspiTransfer& t) {
      for (size_t i = 0; i < t.words.size(); i++) {
        registers_[base + 4 * uint32_t(i)] = t.words[i];
        register_time_[base + 4 * uint32_t(i)] = t.finished;
      }
    };
  };
#ifdef TB_INTEGRITY
  // most descriptors queued at once on each line since the last core reset
  if (top_->probe_upsets) {
    svSetScope(svGetScopeFromName("TOP.tb_top"));
    for (int line = 0; line < 2; line++)
      measured_[std::string(line_names[line]) + ".queue_peak"] = tb_queue_state(unsigned(line)) >> 16 & 0xFF;
  }
#endif
  read(REG_ID, 6, keep(REG_ID), "globals");
  read(REG_LINE_A, LINE_COUNTER_COUNT, keep(REG_LINE_A), "line A");
  read(REG_LINE_B, LINE_COUNTER_COUNT, keep(REG_LINE_B), "line B");
  read(REG_ARBITER, 10, keep(REG_ARBITER), "arbiter");
  for (int p = 0; p < 8; p++)
    read(REG_PORT + 0x100 * p + 0x40, PORT_REGISTER_COUNT, keep(REG_PORT + 0x100 * p + 0x40), "port");
  read_integrity("end of the case", true);

  // TABLE_ENTRY keeps the staged entry, whose check bits read 0 whatever was written there
  read(REG_TABLE_ENTRY, 1, [this](QspiTransfer& t) {
    if (t.words.size() != 1 || (t.words[0] & 0xF00))
      fail("TABLE_ENTRY read 0x%08x, check bits [11:8] should read 0", t.words.empty() ? 0 : t.words[0]);
  }, "table read");

  // TYPE_PORTS entries the case wrote, and the first and last, in bursts
  std::set<unsigned> entries = {0, 255};
  for (const TypeWrite& w : type_writes_) entries.insert(w.type);
  for (auto it = entries.begin(); it != entries.end();) {
    unsigned first = *it, count = 0;
    while (it != entries.end() && *it == first + count) {
      ++it;
      count++;
    }
    read(REG_TYPE_PORTS + 4 * first, count, nullptr, "types");
  }
  read(REG_ARBITER + 4 * GAP_LOG_COUNT, 1, [this](QspiTransfer& t) {
    unsigned count = t.words.empty() ? 0 : std::min(t.words[0], 8u);
    for (unsigned n = 0; n < count; n++) {
      uint32_t address = REG_GAP_LOG + 16 * n;
      QspiTransfer r;
      r.read = true;
      r.address = address;
      r.count = 4;
      r.done = [this, address](QspiTransfer& d) {
        for (size_t i = 0; i < d.words.size(); i++) registers_[address + 4 * uint32_t(i)] = d.words[i];
      };
      qspi_.push_front(r);
    }
  }, "gap log");

  // STATISTICS
  // Full-length cases read all 8,192 counters in bursts of 1,024 words, so untouched counters are
  // seen to stay at zero. Short cases read every instrument that was ever in the table.
  stats_read_.clear();
  if (s_.mode == "full")
    for (unsigned i = 0; i < 8192; i++) stats_read_.push_back(i);
  else
    stats_read_.assign(table_instruments_.begin(), table_instruments_.end());
  for (size_t first = 0; first < stats_read_.size();) {
    size_t last = first;
    while (last + 1 < stats_read_.size() && stats_read_[last + 1] == stats_read_[last] + 1 && last - first < 1023) last++;
    uint32_t address = REG_STATS + 4 * stats_read_[first];
    read(address, unsigned(last - first + 1), keep(address), "stats");
    first = last + 1;
  }

  // the reads of failing counters report, once each word has been sent in full
  read_integrity("after the statistics", true);
}

int Testbench::run() {
  note("case %s, seed %" PRIu64, s_.name.c_str(), s_.seed);
  build_table();
  build_traffic();
  host_reset_low_ = 0;
  host_reset_high_ = 1000000;

  // power-up, then configuration once the core leaves reset
  step_until([&] { return now_ > 2000000 && !top_->probe_core_rst && !top_->probe_sys_rst; }, 400000000,
             "the core to leave reset");
  note("core out of reset");
  if (!top_->probe_internal) note("netlist build: tap probes and testbench assertions are not built");
  enqueue_config(false, true);
  step_until([&] { return qspi_.idle() && !config_busy_ && top_->probe_line_up == 3; }, now_ + 100000000000ull,
             "configuration and both lines up");
  if (qspi_.pending() || top_->probe_line_up != 3) return 2;

  traffic_start_ = now_ + 2000000;
  for (int line = 0; line < 2; line++) feed_[line].base = traffic_start_;
  schedule_actions();
  note("traffic starts");

  double last_action = 0;
  for (const Action& a : s_.actions) last_action = std::max(last_action, a.time_us * 1e6);
  unsigned flush_max = 0;
  for (int p = 0; p < 8; p++) flush_max = std::max(flush_max, port_settings_[p].flush_timeout);
  uint64_t lag = uint64_t(last_lag_);
  uint64_t end = traffic_start_ + std::max<uint64_t>(traffic_end_ + lag, uint64_t(last_action)) +
                 uint64_t(flush_max) * 10000 + 20000000 + uint64_t(s_.drain_us * 1e6);
  step_until([&] { return now_ >= end && qspi_.idle() && timed_.empty() && !config_busy_ &&
                          now_ > last_tx_activity_ + 20000000; },
             end + 3000000000ull, "the end of traffic");

  final_reads();
  step_until([&] { return qspi_.idle(); }, now_ + 5000000000ull, "the final register reads");
  stats_spacing_ = top_->probe_stats_spacing;
  note("simulation ends");

#if VM_COVERAGE
  context_->coveragep()->write((std::string(getenv("MDF_COVERAGE_DIR") ? getenv("MDF_COVERAGE_DIR") : ".") +
                                "/" + s_.name + ".dat").c_str());
#endif

  analyse();
  check_expectations();
  return errors_.empty() ? 0 : 1;
}

// ANALYSIS
struct LineModel {
  std::vector<LineMessage> messages;
  std::array<uint64_t, LINE_COUNTER_COUNT> counts{};
  bool exact = true;                      // counters comparable
  unsigned tap_frames = 0;                // frames that met a tap step or a count outside the window
  uint64_t tap_messages = 0;
  std::array<uint64_t, LINE_COUNTER_COUNT> tap_counts{};  // of those frames, had they arrived intact
  unsigned descriptor_messages = 0;       // messages whose descriptor may have failed its check
  bool descriptor_unique = true;          // and the other line carries none of them
  unsigned either_frames = 0;             // frames that may meet the feed settings of either side of an APPLY
  std::array<uint64_t, LINE_COUNTER_COUNT> either_extra{};  // what those frames may add above the least
};

struct PortFrame {
  const SubWireFrame* wire;
  SubFrame decoded;
  std::vector<int> message_ids;
  size_t period = 0;                      // settings period whose settings and numbering it carries
  size_t numbering = 0;
  bool damaged = false;                   // built from a failing template word, rejected at the subscriber
  bool template_damaged = false;          // the failing word was a template word, not a slot field
  uint64_t lost_messages = 0;             // messages of a damaged frame, lost at the subscriber
};

// what the heartbeat check takes from the analysis of one port in one epoch
struct HeartbeatInputs {
  int port = 0;
  double begin = 0, end = 0;              // ns, the epoch
  bool last = false;
  bool first_period_off = false;          // HEARTBEAT at its reset value until the first APPLY of the epoch
  const std::vector<SettingsPeriod>* periods = nullptr;
  const std::vector<PortFrame>* frames = nullptr;
  const std::vector<const SubWireFrame*>* beats = nullptr;
  const std::vector<std::vector<Expected>>* expected = nullptr;
  std::function<double(int)> earliest, latest, sure;  // ns, a message's arrival at the feed pins
  const std::vector<std::pair<double, double>>* busy = nullptr;  // ns at the pins, the path may be in use
  const std::vector<SubLinkChange>* link = nullptr;
  struct TemplateFlip {
    double upset, rebuilt;                // ns
    unsigned word, bit;                   // template word 0 to 14 and its bit
  };
  std::vector<TemplateFlip> template_flips;
};

static unsigned probe_at(const std::vector<ProbeEvent>& probes, uint64_t time) {
  unsigned value = probes.empty() ? 0 : probes[0].value;
  for (const ProbeEvent& p : probes) {
    if (p.time > time) break;
    value = p.value;
  }
  return value;
}

static bool probe_changes(const std::vector<ProbeEvent>& probes, unsigned mask, uint64_t from, uint64_t to) {
  unsigned before = probe_at(probes, from);
  for (const ProbeEvent& p : probes)
    if (p.time > from && p.time <= to && ((p.value ^ before) & mask)) return true;
  return false;
}

// APPLY BOUNDARY CHECK
// The APPLY words sent are paired in order with the writes the core carried out, and each port
// that a write concerns with its first apply_boundary pulse at or after the write. Several APPLY
// writes may share one pulse. The boundary must come within APPLY_BOUND_CYCLES of each write,
// unless a core reset falls in between. Without the pulses (a netlist, or an RTL that lacks
// them) the boundary is only known to lie within the bound, and an APPLY of the case fails.
void Testbench::pair_applies() {
  bool observed = top_->probe_apply_boundary;
  if (applies_.size() != apply_writes_.size() && top_->probe_internal)
    fail("%zu APPLY words sent, %zu APPLY writes carried out", applies_.size(), apply_writes_.size());
  uint64_t worst = 0;
  unsigned unobserved = 0;
  for (size_t k = 0; k < applies_.size(); k++) {
    ApplyRecord& a = applies_[k];
    double write = a.sent;
    if (k < apply_writes_.size()) {
      const ApplyWrite& w = apply_writes_[k];
      if (w.word != (a.word & 0x1FFFF))
        fail("APPLY %zu: word 0x%05x sent, 0x%05x carried out", k, a.word, w.word);
      a.written = true;
      a.write_time = write = w.time;
      a.write_cycle = w.cycle;
    }
    uint8_t ports = ports_of(a.word);
    std::string text;
    char part[96];
    for (int port = 0; port < 8; port++) {
      if (!(ports >> port & 1)) continue;
      a.queued[port] = a.written ? unsigned(apply_writes_[k].queued >> (8 * port) & 0xFF) : 0;
      std::string name = "apply" + std::to_string(k) + ".port" + std::to_string(port);
      if (a.written) measured_[name + ".queued"] = a.queued[port];

      // without a probe of the write, it is taken to reach the core within 200 ns of CS_N high
      a.earliest[port] = a.written ? write : write - 100;
      a.latest[port] = (a.written ? write : write + 200) + APPLY_BOUND_CYCLES * CORE_PERIOD_NS;
      if (!observed || !a.written) {
        if (!a.configuration) unobserved++;
        snprintf(part, sizeof part, " port %d not observed (%u frames queued),", port, a.queued[port]);
        text += part;
        continue;
      }

      BoundaryPulse* pulse = nullptr;
      for (BoundaryPulse& candidate : pulses_[port])
        if (candidate.cycle >= a.write_cycle) {
          pulse = &candidate;
          break;
        }
      double until = pulse ? pulse->time : 1e300;
      bool reset_between = false;
      for (double reset : core_resets_) reset_between |= reset > write && reset < until;
      if (reset_between) {
        snprintf(part, sizeof part, " port %d cut by a core reset,", port);
        text += part;
        continue;
      }
      if (!pulse) {
        fail("APPLY %zu (0x%05x) at %.3f us: port %d shows no boundary", k, a.word, write / 1000, port);
        snprintf(part, sizeof part, " port %d none,", port);
        text += part;
        continue;
      }
      pulse->paired = true;
      uint64_t delay = pulse->cycle - a.write_cycle;
      measured_[name + ".cycles"] = delay;
      worst = std::max(worst, delay);
      a.earliest[port] = a.latest[port] = std::min(pulse->time, a.latest[port]);
      if (delay > APPLY_BOUND_CYCLES)
        fail("APPLY %zu (0x%05x) at %.3f us: port %d boundary %" PRIu64 " core cycles after the write, bound %u",
             k, a.word, write / 1000, port, delay, APPLY_BOUND_CYCLES);
      snprintf(part, sizeof part, " port %d %" PRIu64 " cycles (%u frames queued),", port, delay, a.queued[port]);
      text += part;
    }
    if (!text.empty()) text.pop_back();
    char line[1024];
    snprintf(line, sizeof line, "APPLY %s %zu: word 0x%05x written %.3f us into traffic, boundary of%s", s_.name.c_str(),
             k, a.word, (write - traffic_start_ / 1000.0) / 1000, text.c_str());
    note("%s", line);
    if (!a.configuration) apply_lines_.push_back(line);
  }
  if (unobserved)
    fail("%u APPLY boundaries of the case cannot be observed: this build has no apply_boundary pulse", unobserved);

  unsigned unpaired = 0;
  for (int port = 0; port < 8; port++)
    for (const BoundaryPulse& pulse : pulses_[port])
      if (!pulse.paired) {
        unpaired++;
        note("apply_boundary of port %d at %.3f us follows no APPLY", port, pulse.time / 1000);
      }
  measured_["apply_worst_cycles"] = worst;
  measured_["apply_unpaired_boundaries"] = unpaired;
}

// TYPE TABLE
// TYPE_PORTS writes, APPLY writes, core resets and reads of the table are replayed in time order.
// A write places its pass bits in the inactive copy of each selected port, the copy that the
// port's last APPLY does not use. While any APPLY of a port waits for its boundary the port's
// bits are refused. A word near the boundary window or a core reset may or may not land, and
// the entry then keeps both values until a read shows which.
void Testbench::replay_types() {
  struct Reset {
    double start, end;
    bool system;
  };
  std::vector<Reset> resets;
  for (size_t i = 1; i < probes_.size(); i++) {
    unsigned before = probes_[i - 1].value, value = probes_[i].value;
    if (!(before & 2) && (value & 2)) {
      bool system = (probe_at(probes_, probes_[i].time + 100000) & 1) != 0;
      resets.push_back({probes_[i].time / 1000.0, 1e300, system});
    }
    if ((before & 2) && !(value & 2) && !resets.empty()) resets.back().end = probes_[i].time / 1000.0;
  }

  enum { RESET, APPLY, WRITE, READ, FLIP, INJECT };
  struct Event {
    double time;
    int kind;
    size_t index;
  };
  std::vector<Event> events;
  for (size_t k = 0; k < resets.size(); k++) events.push_back({resets[k].start, RESET, k});
  for (size_t k = 0; k < upsets_.size(); k++)
    if (upsets_[k].memory == MEMORY_TYPE) events.push_back({upsets_[k].time, FLIP, k});
  for (size_t k = 0; k < type_injects_.size(); k++) events.push_back({type_injects_[k].first, INJECT, k});
  for (size_t k = 0; k < applies_.size(); k++)
    events.push_back({applies_[k].written ? applies_[k].write_time : applies_[k].sent, APPLY, k});
  for (size_t k = 0; k < type_writes_.size(); k++) events.push_back({type_writes_[k].time, WRITE, k});
  for (size_t k = 0; k < type_reads_.size(); k++) events.push_back({type_reads_[k].time, READ, k});
  std::stable_sort(events.begin(), events.end(), [](const Event& a, const Event& b) { return a.time < b.time; });

  // an APPLY of the port on its way to the boundary; the busy flag returns to the host 100 ns later
  struct Flip {
    bool pending = false;
    unsigned old_copy = 0;
    double earliest = 0, latest = 0;
  };
  constexpr double BUSY_RETURN_NS = 100;

  // Times of a word's last nibble from the end of core reset. The first template build takes
  // about 20 cycles, and a word reaches the host registers 20 to 40 ns after its last nibble
  // (lost at -20 ns and refused at 0 ns in the sweep of mask_refused_after_reset, taken from
  // 160 ns on). A word from 40 to 100 ns must be refused and one after 400 ns must be taken.
  constexpr double FIRST_BUILD_SURE_FROM_NS = 40, FIRST_BUILD_SURE_TO_NS = 100, FIRST_BUILD_LATEST_NS = 400;
  TypeTable table;
  uint8_t applied = 0;
  Flip flips[8];
  std::map<unsigned, std::vector<uint32_t>> before_cut;
  std::vector<double> refused_sure, refused_possible;
  double system_reset = -1;
  std::vector<double> system_resets;
  uint64_t uncertain_words = 0, kept = 0, landed = 0, reads = 0;

  // the failing copies of the entries that an upset or an injection reached, over time
  int inject_armed = -1;
  auto record_state = [&](unsigned type, double time) {
    auto it = type_states_.find(type);
    if (it == type_states_.end()) return;
    it->second.push_back({time, {table.bad(type, 0), table.bad(type, 1)}});
  };
  auto track = [&](unsigned type) {
    if (!type_states_.count(type)) type_states_[type] = {{-1e300, {table.bad(type, 0), table.bad(type, 1)}}};
  };

  for (const Event& event : events) {
    if (event.kind == RESET) {
      const Reset& r = resets[event.index];
      if (r.system) {
        applied = 0;
        system_reset = r.start;
        system_resets.push_back(r.start);
      }
      for (Flip& flip : flips) flip.pending = false;
      inject_armed = -1;
      epoch_types_[r.start] = {table, r.system};
      continue;
    }

    if (event.kind == FLIP) {
      const Upset& u = upsets_[event.index];
      track(u.address);
      table.flip(u.address, u.bit);
      record_state(u.address, u.time);
      note("type entry %u: bit %u flipped at %.3f us", u.address, u.bit, u.time / 1000);
      continue;
    }

    if (event.kind == INJECT) {
      inject_armed = int(type_injects_[event.index].second);
      continue;
    }

    if (event.kind == APPLY) {
      ApplyRecord& a = applies_[event.index];
      for (int port = 0; port < 8; port++) {
        if (!(ports_of(a.word) >> port & 1)) continue;
        unsigned old_copy = applied >> port & 1;
        flips[port] = {true, old_copy, a.earliest[port], a.latest[port] + BUSY_RETURN_NS};
        if (a.word >> port & 1) applied = uint8_t((applied & ~(1u << port)) | a.port[port].mask_copy << port);
      }
      a.types = table;
      continue;
    }

    if (event.kind == WRITE) {
      TypeWrite& w = type_writes_[event.index];
      bool uncertain = false;
      double reset_after = 0;
      for (const Reset& r : resets)
        if (w.time >= r.start - 300 && w.time <= r.end + 100) {
          uncertain = true;
          reset_after = r.start - w.time;
        }
      // every port builds its first template after a core reset and refuses the write meanwhile
      bool building_sure = false, building_maybe = false;
      for (const Reset& r : resets) {
        double after = w.time - r.end;
        building_sure |= after >= FIRST_BUILD_SURE_FROM_NS && after <= FIRST_BUILD_SURE_TO_NS;
        building_maybe |= after >= -300 && after <= FIRST_BUILD_LATEST_NS;
      }

      uint8_t enable[2] = {0, 0}, maybe[2] = {0, 0};
      for (int port = 0; port < 8; port++) {
        if (!(w.select >> port & 1)) continue;
        unsigned inactive = (applied >> port & 1) ^ 1;
        if (building_sure) {
          refused_sure.push_back(w.time);
          note("TYPE_PORTS[%u] write at %.3f us refused for port %d, its first template after a core reset is "
               "being built", w.type, w.time / 1000, port);
          continue;
        }
        if (building_maybe) {
          refused_possible.push_back(w.time);
          maybe[inactive] |= uint8_t(1u << port);
          continue;
        }
        Flip& flip = flips[port];
        if (flip.pending && flip.latest < w.time - 100) flip.pending = false;
        if (flip.pending && flip.earliest > w.time + 200) {
          refused_sure.push_back(w.time);
          note("TYPE_PORTS[%u] write at %.3f us refused for port %d, an APPLY has not reached its boundary",
               w.type, w.time / 1000, port);
          continue;
        }
        if (flip.pending) {
          refused_possible.push_back(w.time);
          maybe[inactive] |= uint8_t(1u << port);
          continue;
        }
        enable[inactive] |= uint8_t(1u << port);
      }
      if (uncertain) {
        uncertain_words++;
        for (int c = 0; c < 2; c++) {
          maybe[c] |= enable[c];
          enable[c] = 0;
        }
        if (table.values(w.type).size() == 1) before_cut[w.type] = table.values(w.type);
        note("TYPE_PORTS[%u] write at %.3f us meets a core reset %.0f ns after its last nibble, it lands whole or "
             "not at all", w.type, w.time / 1000, reset_after);
      }

      // HOST_ERROR bit 4: the write would place bits in a failing copy that some port uses, so
      // nothing is written
      uint8_t in_use_sure = 0, in_use_maybe = 0;
      for (int port = 0; port < 8; port++) {
        unsigned copy = applied >> port & 1;
        const Flip& flip = flips[port];
        bool pending = flip.pending && flip.latest >= w.time - 100;
        if (pending) in_use_maybe |= uint8_t(1u << flip.old_copy | 1u << copy);
        else in_use_sure |= uint8_t(1u << copy);
      }
      in_use_maybe |= in_use_sure;
      bool refuse_sure = false, refuse_maybe = false;
      for (unsigned c = 0; c < 2; c++) {
        int failing = table.bad(w.type, c);
        refuse_sure |= enable[c] && failing == 1 && (in_use_sure >> c & 1);
        refuse_maybe |= (enable[c] | maybe[c]) && failing != 0 && (in_use_maybe >> c & 1);
      }
      bool writes = (enable[0] | enable[1] | maybe[0] | maybe[1]) != 0;
      if (refuse_sure && (enable[0] | enable[1])) {
        refused4_sure_.push_back(w.time);
        note("TYPE_PORTS[%u] write at %.3f us refused, it would change a failing copy that a port uses", w.type,
             w.time / 1000);
        for (int c = 0; c < 2; c++) enable[c] = maybe[c] = 0;
      } else if (refuse_maybe && writes) {
        refused4_possible_.push_back(w.time);
        for (int c = 0; c < 2; c++) {
          maybe[c] |= enable[c];
          enable[c] = 0;
        }
      } else if (refuse_maybe) {
        refused4_possible_.push_back(w.time);
      }

      int inject = -1;
      if (inject_armed >= 0 && (enable[0] | enable[1] | maybe[0] | maybe[1])) {
        inject = inject_armed;
        inject_armed = -1;
        track(w.type);
        note("TYPE_PORTS[%u] write at %.3f us stores the parity of copy %d inverted", w.type, w.time / 1000, inject);
      }
      table.write(w.type, w.pass, enable, maybe, inject);
      record_state(w.type, w.time);
      w.written_sure = (enable[0] | enable[1]) != 0;
      w.read_sure = (enable[0] | enable[1] | maybe[0] | maybe[1]) == 0;
      continue;
    }

    // a read shows both copies, the copy each port uses and zeros above
    const TypeRead& r = type_reads_[event.index];
    bool in_reset = false;
    for (const Reset& reset : resets) in_reset |= r.time >= reset.start - 300 && r.time <= reset.end + 200;
    if (r.value == NOT_READY && in_reset) continue;
    reads++;
    std::vector<uint32_t> held = table.values(r.type);
    std::string text;
    for (uint32_t v : held) {
      char part[32];
      snprintf(part, sizeof part, "%s0x%02x/0x%02x", text.empty() ? "" : " or ", v >> 8 & 0xFF, v & 0xFF);
      text += part;
    }
    if (!table.settle(r.type, uint16_t(r.value)))
      fail("TYPE_PORTS[%u] read at %.3f us gave copies 0x%02x/0x%02x (copy 1/copy 0), model %s", r.type,
           r.time / 1000, r.value >> 8 & 0xFF, r.value & 0xFF, text.c_str());
    record_state(r.type, r.time);
    auto cut = before_cut.find(r.type);
    if (cut != before_cut.end() && held.size() > 1) {
      bool old = false;
      for (uint32_t v : cut->second) old |= uint16_t(v) == uint16_t(r.value);
      (old ? kept : landed)++;
      note("TYPE_PORTS[%u] write cut by the core reset %s", r.type, old ? "did not land" : "landed");
      before_cut.erase(cut);
    }
    // [23:16] the copy each port uses, [31:24] the ports waiting for a boundary
    uint8_t either = 0, copies = applied, waiting = 0;
    for (int port = 0; port < 8; port++) {
      const Flip& flip = flips[port];
      if (!flip.pending || r.time > flip.latest + 300) continue;
      waiting |= uint8_t(1u << port);
      if (r.time < flip.earliest - 100) copies = uint8_t((copies & ~(1u << port)) | flip.old_copy << port);
      else either |= uint8_t(1u << port);
    }
    if (((r.value >> 16 & 0xFF) & ~either) != (copies & ~either) || (r.value >> 24 & ~waiting))
      fail("TYPE_PORTS[%u] read at %.3f us gave 0x%08x, ports using copy 1 should read 0x%02x in [23:16] and "
           "only ports 0x%02x may wait in [31:24]", r.type, r.time / 1000, r.value, copies, waiting);
  }

  type_inject_left_ = inject_armed >= 0;

  // HOST_ERROR bit 3 as read during the case, since the bit was last cleared before the read
  for (const auto& [time, value] : host_error_reads_) {
    double since = -1;
    for (double reset : system_resets)
      if (reset < time) since = std::max(since, reset);
    for (double clear : host_error_clears_)
      if (clear < time) since = std::max(since, clear);
    bool sure = false, possible = false;
    for (double refused : refused_sure) sure |= refused > since && refused < time;
    for (double refused : refused_possible) possible |= refused > since && refused < time;
    possible |= sure;
    bool bit = value >> 3 & 1;
    if (value == NOT_READY || (bit ? !possible : sure))
      fail("HOST_ERROR read at %.3f us gave 0x%x, but the model refused %s TYPE_PORTS write since bit 3 was last "
           "cleared", time / 1000, value, sure ? "a" : possible ? "perhaps a" : "no");
  }

  // HOST_ERROR bit 3 since it was last cleared
  double cleared = system_reset;
  for (double time : host_error_clears_) cleared = std::max(cleared, time);
  for (double time : refused_sure) refusal_sure_ |= time > cleared;
  for (double time : refused_possible) refusal_possible_ |= time > cleared;
  refusal_possible_ |= refusal_sure_;
  measured_["type_writes"] = type_writes_.size();
  measured_["type_reads"] = reads;
  measured_["type_refusals"] = refused_sure.size();
  measured_["type_cut_words"] = uncertain_words;
  measured_["mask_cut_kept"] = kept;
  measured_["mask_cut_landed"] = landed;
  note("type table: %zu words written, %" PRIu64 " met a core reset (%" PRIu64 " landed, %" PRIu64
       " did not), %zu refused, %zu perhaps refused, %" PRIu64 " entries read", type_writes_.size(), uncertain_words,
       landed, kept, refused_sure.size(), refused_possible.size(), reads);
}

// A message looked up before a TYPE_PORTS write must land in the ports before the next APPLY
// boundary, or it would be decided against a copy that the write changed. tb_top gives the
// longest lookup-to-landing time and the shortest time from a table write to the next boundary
// after a later APPLY write.
void Testbench::check_mask_timing() {
  auto text = [](int64_t cycles) { return cycles < 0 ? std::string("none") : std::to_string(cycles); };
  mask_line_ = "MASK " + s_.name + ": lookup to landing at most " + text(mask_lookup_cycles_) +
               " core cycles, type table write to the next boundary at least " + text(mask_write_cycles_);
  note("%s", mask_line_.c_str());
  if (!top_->probe_mask_timing) {
    mask_line_ += ", not observed in this build";
    bool written = false;
    for (const TypeWrite& w : type_writes_) written |= w.time > traffic_start_ / 1000.0;
    if (written) fail("TYPE_PORTS written during traffic, and this build has no probes of the lookup and the type table");
    return;
  }
  // Neither the scrub nor a host access may delay a lookup, so every response comes the 6 core
  // cycles of the specification after its request.
  if (lookup_most_) {
    mask_line_ += ", lookup request to response " + std::to_string(lookup_least_) +
                  (lookup_most_ != lookup_least_ ? " to " + std::to_string(lookup_most_) : std::string()) + " core cycles";
    measured_["lookup_cycles"] = lookup_most_;
    if (lookup_most_ != lookup_least_)
      fail("lookup responses came %u to %u core cycles after their requests, so some lookup was delayed", lookup_least_,
           lookup_most_);
    else if (lookup_most_ != LOOKUP_CYCLES)
      fail("lookup responses came %u core cycles after their requests, the specification gives %u", lookup_most_,
           LOOKUP_CYCLES);
  }
  if (mask_lookup_cycles_ >= 0) measured_["mask_lookup_cycles"] = uint64_t(mask_lookup_cycles_);
  if (mask_write_cycles_ >= 0) measured_["mask_write_cycles"] = uint64_t(mask_write_cycles_);
  if (mask_unmatched_) fail("%u first beats landed in a port with no lookup left to match them", mask_unmatched_);
  if (mask_lookup_cycles_ >= 0 && mask_write_cycles_ >= 0 && mask_lookup_cycles_ >= mask_write_cycles_)
    fail("a lookup took %" PRId64 " core cycles to land in the ports, and a type table write came %" PRId64
         " cycles before an APPLY boundary", mask_lookup_cycles_, mask_write_cycles_);
}

// Every TYPE_PORTS word that reaches the type table is timed by tb_top. A write that is written
// back takes TYPE_WRITE_CYCLES, and a read or a write carried out as a read TYPE_READ_CYCLES, each
// with one more for every cycle that its read or write step waits for a lookup. No word may take
// more than TYPE_WORD_BOUND. A word that met a core reset is not timed. Each timed write is found
// among the words sent by its entry and time, and must be written back when the model has a port
// take its bits, or carried out as a read when no port it selects can take them.
void Testbench::check_type_words() {
  const std::string head = "MASK " + s_.name + ": TYPE_PORTS words";
  if (!top_->probe_mask_timing) {
    type_word_line_ = head + " not timed in this build";
    if (!type_writes_.empty()) fail("TYPE_PORTS written, and this build cannot time the words");
    return;
  }

  // figures of each kind
  struct Figures {
    size_t count = 0;
    uint32_t worst = 0;
  } writes, unchanged, reads;
  std::set<uint32_t> no_wait_cycles;
  size_t cut = 0, written_words = 0;
  uint32_t worst = 0, most_waits = 0, longest_run = 0;
  unsigned over_bound = 0, off_time = 0, unmatched = 0, wrong_kind = 0;
  for (const TypeWord& w : type_words_) {
    written_words += w.write;
    if (w.kind == WORD_CUT) {
      cut++;
      continue;
    }
    if (w.kind == WORD_UNSEEN) {
      fail("TYPE_PORTS %s acknowledged at %.3f us never reached the type table", w.write ? "write" : "read",
           w.time / 1000);
      continue;
    }
    if (w.kind == WORD_OVERTAKEN) {
      fail("TYPE_PORTS %s from core cycle %" PRIu64 " still open when the next word was handed over",
           w.write ? "write" : "read", w.start);
      continue;
    }
    Figures& figures = w.kind == WORD_WRITTEN ? writes : w.kind == WORD_UNCHANGED ? unchanged : reads;
    figures.count++;
    figures.worst = std::max(figures.worst, w.cycles);
    worst = std::max(worst, w.cycles);
    most_waits = std::max(most_waits, w.waits);
    longest_run = std::max(longest_run, w.run);
    if (w.write && w.waits == 0) no_wait_cycles.insert(w.cycles);

    if (w.cycles > TYPE_WORD_BOUND && over_bound++ == 0)
      fail("TYPE_PORTS %s acknowledged at %.3f us took %u core cycles from the QSPI side with %u waits, bound %u",
           w.write ? "write" : "read", w.time / 1000, w.cycles, w.waits, TYPE_WORD_BOUND);
    const char* name = w.kind == WORD_WRITTEN ? "write" : w.kind == WORD_UNCHANGED ? "write carried out as a read" : "read";
    uint32_t base = w.kind == WORD_WRITTEN ? TYPE_WRITE_CYCLES : TYPE_READ_CYCLES;
    if (w.cycles != base + w.waits && off_time++ == 0)
      fail("TYPE_PORTS %s acknowledged at %.3f us took %u core cycles from the QSPI side with %u waits, "
           "against %u and one more for each wait", name, w.time / 1000, w.cycles, w.waits, base);

    // the write as sent
    if (!w.write) continue;
    double start = w.time - w.cycles * CORE_PERIOD_NS;
    const TypeWrite* sent = nullptr;
    for (const TypeWrite& candidate : type_writes_)
      if (candidate.type == w.type && std::abs(candidate.time - start) < TYPE_WORD_MATCH_NS) sent = &candidate;
    if (!sent) {
      if (unmatched++ == 0)
        fail("TYPE_PORTS[%u] write acknowledged at %.3f us matches no word sent", w.type, w.time / 1000);
      continue;
    }
    bool wrong = w.kind == WORD_WRITTEN ? sent->read_sure : sent->written_sure;
    if (wrong && wrong_kind++ == 0)
      fail("TYPE_PORTS[%u] write acknowledged at %.3f us was %s, but the model %s", w.type, w.time / 1000,
           w.kind == WORD_WRITTEN ? "written back" : "carried out as a read",
           w.kind == WORD_WRITTEN ? "takes its bits into no port" : "takes its bits into a port");
  }
  if (over_bound > 1) fail("%u TYPE_PORTS words took more than %u core cycles", over_bound, TYPE_WORD_BOUND);
  if (off_time > 1) fail("%u TYPE_PORTS words took other than their time and waits", off_time);
  if (unmatched > 1) fail("%u TYPE_PORTS writes match no word sent", unmatched);
  if (wrong_kind > 1) fail("%u TYPE_PORTS writes were carried out otherwise than the model", wrong_kind);
  if (type_words_started_ != type_words_.size())
    fail("%" PRIu64 " TYPE_PORTS words were handed to the core and %zu acknowledged", type_words_started_,
         type_words_.size());
  if (core_resets_.empty() && written_words != type_writes_.size())
    fail("%zu TYPE_PORTS write words reached the core, %zu were sent", written_words, type_writes_.size());

  // report line
  std::string no_wait;
  for (uint32_t cycles : no_wait_cycles) no_wait += (no_wait.empty() ? "" : " and ") + std::to_string(cycles);
  auto part = [](const char* what, const Figures& f) {
    return std::string(", ") + std::to_string(f.count) + " " + what +
           (f.count ? " at most " + std::to_string(f.worst) : "");
  };
  type_word_line_ = head + " at most " + std::to_string(worst) + " core cycles from the QSPI side" +
                    part("writes", writes) + part("writes carried out as reads", unchanged) + part("reads", reads) +
                    ", writes with no wait " + (no_wait.empty() ? "none" : no_wait) + ", most waits " +
                    std::to_string(most_waits) + ", longest lookup run " + std::to_string(longest_run);
  if (cut) type_word_line_ += ", " + std::to_string(cut) + " met a core reset";
  note("%s", type_word_line_.c_str());
  if (!type_words_.empty()) {
    measured_["type_word_cycles"] = worst;
    measured_["type_word_waits"] = most_waits;
    measured_["type_lookup_run"] = longest_run;
  }
}

// FIRST TEMPLATE AFTER A CORE RESET
// Every port builds its first template when a core reset ends and takes no message until it
// switches to it, so the switch must come within APPLY_BOUND_CYCLES of the end of the reset,
// whatever TYPE_PORTS words reach the core meanwhile.
void Testbench::check_first_builds() {
  if (!top_->probe_apply_boundary) {
    if (first_builds_needed_) fail("the first template builds after a core reset cannot be observed in this build");
    return;
  }
  std::vector<std::pair<double, double>> runs;  // ns, core reset end and the next reset start
  for (size_t i = 1; i < probes_.size(); i++) {
    unsigned before = probes_[i - 1].value, value = probes_[i].value;
    if ((before & 2) && !(value & 2)) runs.push_back({probes_[i].time / 1000.0, 1e300});
    if (!(before & 2) && (value & 2) && !runs.empty()) runs.back().second = probes_[i].time / 1000.0;
  }
  uint64_t worst = 0;
  for (const auto& [end, next] : runs)
    for (int port = 0; port < 8; port++) {
      const BoundaryPulse* first = nullptr;
      for (const BoundaryPulse& pulse : pulses_[port])
        if (pulse.time > end) {
          first = &pulse;
          break;
        }
      if (!first || first->time > next) {
        fail("port %d: no switch to a first template after the core reset that ended at %.3f us", port, end / 1000);
        continue;
      }
      uint64_t cycles = uint64_t(std::llround((first->time - end) / CORE_PERIOD_NS));
      worst = std::max(worst, cycles);
      if (cycles > APPLY_BOUND_CYCLES)
        fail("port %d: first template after the core reset that ended at %.3f us switched %" PRIu64
             " core cycles later, bound %u", port, end / 1000, cycles, APPLY_BOUND_CYCLES);
    }
  measured_["first_build_cycles"] = worst;
  note("first template after each of %zu core resets: %" PRIu64 " core cycles at worst", runs.size(), worst);
}

// LATCHED READS
uint64_t LatchModel::at_least(double time) const {
  auto it = std::upper_bound(sure.begin(), sure.end(), time,
                             [](double t, const std::pair<double, uint64_t>& p) { return t < p.first; });
  return it == sure.begin() ? base : std::prev(it)->second;
}

uint64_t LatchModel::at_most(double time) const {
  auto it = std::upper_bound(possible.begin(), possible.end(), time,
                             [](double t, const std::pair<double, uint64_t>& p) { return t < p.first; });
  return it == possible.begin() ? base : std::prev(it)->second;
}

// Times and values sorted, each value the largest reached by then
static void running_maximum(std::vector<std::pair<double, uint64_t>>& list) {
  std::sort(list.begin(), list.end());
  for (size_t i = 1; i < list.size(); i++) list[i].second = std::max(list[i].second, list[i - 1].second);
}

// A _HI word latches its _LO half only when the word is sent, so a _LO word gives the half of
// the value that the last _HI word sent was fetched with. That 64-bit value must be one that the
// model allows at one instant of the _HI word's fetch window, and a _LO word read again with no
// _HI word sent in between must repeat itself. The core is allowed 100 ns on each side.
void Testbench::check_latched_reads() {
  constexpr double SLACK_NS = 100;
  struct State {
    bool latched = false, low_seen = false;
    uint32_t high = 0, low = 0;
    double from = 0, to = 0;
  } state[9];
  auto name = [](int latch) {
    return latch == 8 ? std::string("EXPECTED_SEQ") : "port " + std::to_string(latch) + " NEXT_SEQ";
  };
  unsigned checked = 0;
  double previous = -1;
  for (const LatchedRead& r : latched_reads_) {
    for (double reset : core_resets_)
      if (reset > previous && reset <= r.to)
        for (State& st : state) st = State();
    previous = r.to;
    State& st = state[r.latch];
    const LatchModel& model = latch_model_[r.latch];
    bool modelled = model.known && r.from >= last_epoch_;
    if (r.checked && !modelled) fail("line %d: %s at %.3f us is not modelled", r.source_line, name(r.latch).c_str(), r.to / 1000);
    if (r.checked && r.value == NOT_READY)
      fail("line %d: %s read at %.3f us refused", r.source_line, name(r.latch).c_str(), r.to / 1000);

    if (r.high) {
      if (r.checked && modelled) {
        uint64_t low = model.at_least(r.from - SLACK_NS), high = model.at_most(r.to + SLACK_NS);
        checked++;
        if (r.value < low >> 32 || r.value > high >> 32)
          fail("line %d: %s_HI sent at %.3f us read 0x%08x, model 0x%08x..0x%08x", r.source_line, name(r.latch).c_str(),
               r.to / 1000, r.value, uint32_t(low >> 32), uint32_t(high >> 32));
      }
      st.latched = true;
      st.low_seen = false;
      st.high = r.value;
      st.from = r.from;
      st.to = r.to;
      continue;
    }

    if (r.checked && modelled) {
      checked++;
      if (!st.latched) {
        fail("line %d: %s_LO read at %.3f us, but no _HI word was sent since the last core reset", r.source_line,
             name(r.latch).c_str(), r.to / 1000);
      } else {
        uint64_t value = uint64_t(st.high) << 32 | r.value;
        uint64_t low = model.at_least(st.from - SLACK_NS), high = model.at_most(st.to + SLACK_NS);
        note("%s 0x%016" PRIx64 " from the _HI word sent at %.3f us and the _LO word at %.3f us, model 0x%" PRIx64
             "..0x%" PRIx64, name(r.latch).c_str(), value, st.to / 1000, r.to / 1000, low, high);
        if (value < low || value > high)
          fail("line %d: %s read as 0x%016" PRIx64 ", _LO at %.3f us after the _HI word sent at %.3f us, "
               "model 0x%" PRIx64 "..0x%" PRIx64 " while the _HI word was fetched",
               r.source_line, name(r.latch).c_str(), value, r.to / 1000, st.to / 1000, low, high);
        if (st.low_seen && r.value != st.low)
          fail("line %d: %s_LO read 0x%08x at %.3f us after 0x%08x, with no _HI word sent in between", r.source_line,
               name(r.latch).c_str(), r.value, r.to / 1000, st.low);
      }
    }
    st.low_seen = true;
    st.low = r.value;
  }
  measured_["latched_words"] = checked;
}

void Testbench::analyse() {
  pair_applies();
  check_first_builds();
  replay_types();
  check_mask_timing();
  check_type_words();

  // every core reset starts a new arbiter epoch
  std::vector<double> starts = {0};
  starts.insert(starts.end(), core_resets_.begin(), core_resets_.end());
  std::sort(starts.begin(), starts.end());
  last_epoch_ = starts.back();
  for (size_t k = 0; k < starts.size(); k++) {
    bool last = k + 1 == starts.size();
    note("checking the epoch from %.3f us", starts[k] / 1000);
    analyse_epoch(starts[k], last ? 1e300 : starts[k + 1], last);
  }
  for (int line = 0; line < 2; line++) {
    uint64_t steps = 0;
    for (size_t i = 1; i < taps_history_.size(); i++)
      if ((taps_history_[i].value ^ taps_history_[i - 1].value) >> (7 * line) & 0x7F) steps++;
    measured_[std::string(line_names[line]) + ".tap_changes"] = steps;
  }
  check_latched_reads();
  check_integrity();
  measured_["mdio_frames"] = phy_[0].frames + phy_[1].frames;
  measured_["phy_reset_pulses"] = phy_pulses_;
  measured_["lock_loss_core_cycles"] = top_->probe_lock_loss_cycles;
  measured_["latency_frames"] = latency_frames_;
  measured_["worst_latency_ns"] = uint64_t(worst_latency_);
  measured_["worst_frame_delay_ns"] = uint64_t(std::max(0.0, worst_frame_delay_));
  measured_["released_frames"] = released_frames_;
  measured_["late_frames"] = late_frames_;
  note("latency: %u frames completed by a message on an idle port, %u of them by a held message of a rejoining "
       "line, worst %.0f ns", latency_frames_, released_frames_, worst_latency_);
  measured_["unfit_frames"] = unfit_frames_;
  measured_["worst_unfit_latency_ns"] = uint64_t(std::max(0.0, worst_unfit_latency_));
  if (unfit_frames_)
    note("latency: %u frames on an idle port completed by the next message, which did not fit, worst %.0f ns",
         unfit_frames_, worst_unfit_latency_);

  // HEARTBEAT FIGURES
  measured_["heartbeat_pairs"] = heartbeat_pairs_;
  measured_["heartbeat_busy_starts"] = heartbeat_busy_starts_;
  if (heartbeat_pairs_) {
    measured_["heartbeat_idle_least_ns"] = uint64_t(std::max(0.0, std::floor(heartbeat_idle_least_)));
    measured_["heartbeat_idle_most_ns"] = uint64_t(std::max(0.0, std::ceil(heartbeat_idle_most_)));
  }
  measured_["heartbeat_delayed_frames"] = heartbeat_delayed_frames_;
  measured_["heartbeat_delayed_worst_ns"] = uint64_t(heartbeat_delayed_worst_);
  unsigned seen = 0;
  bool configured = false;
  std::string counts;
  for (int port = 0; port < 8; port++) {
    seen += heartbeats_seen_[port];
    configured |= s_.ports[port].heartbeat != 0;
    counts += " " + std::to_string(heartbeats_seen_[port]);
  }
  for (const Action& a : s_.actions)
    configured |= a.words.size() > 1 && a.words[0] == "write" && (strtoul(a.words[1].c_str(), nullptr, 0) & 0xF0FF) == 0x1024;
  if (seen || configured) {
    char line[400];
    snprintf(line, sizeof line,
             "HEARTBEAT %s: seen on ports%s, first bytes %.0f to %.0f ns past the interval after the end of the "
             "item before over %u pairs, %u started within the interval, %u frames behind a heartbeat, worst %.0f ns",
             s_.name.c_str(), counts.c_str(), heartbeat_pairs_ ? heartbeat_idle_least_ : 0,
             heartbeat_pairs_ ? heartbeat_idle_most_ : 0, heartbeat_pairs_, heartbeat_busy_starts_,
             heartbeat_delayed_frames_, heartbeat_delayed_worst_);
    heartbeat_line_ = line;
    note("%s", line);
  }
}

void Testbench::analyse_epoch(double last_reset, double epoch_end, bool last) {
  // FEED LINES
  LineModel line_model[2];
  for (int line = 0; line < 2; line++) {
    unsigned rx_reset_bit = 1u << (3 + line) | 2u;
    LineModel& lm = line_model[line];
    for (const WireFrame& frame : feed_[line].frames) {
      if (!frame.sent || frame.bytes_sent < 8) continue;
      double period = frame.period;
      uint64_t end = frame.start + uint64_t(frame.bytes_sent * period);
      bool in_reset = (probe_at(probes_, frame.start) & rx_reset_bit) != 0;
      bool doubtful = probe_changes(probes_, rx_reset_bit, frame.start > 2000000 ? frame.start - 2000000 : 0,
                                    end + 1000000);
      bool truncated = frame.bytes_sent < frame.wire.size();
      if (in_reset && !doubtful) continue;
      if (frame.start / 1000.0 < last_reset || frame.start / 1000.0 >= epoch_end) continue;
      if (end / 1000.0 > epoch_end - 20000) doubtful = true;

      // PREAMBLE
      // RX_ER on a preamble byte that reads 0x55 is ignored. Any other byte before the SFD makes
      // a frame without SFD, counted in RX_FRAMES and RX_ERRORS with nothing parsed, and a burst
      // of 0x55 bytes alone is not counted.
      size_t sfd = 0;
      while (sfd < frame.bytes_sent && frame.wire[sfd] == 0x55) sfd++;
      if (sfd == frame.bytes_sent) continue;
      if (frame.wire[sfd] != 0xD5) {
        if (doubtful || truncated) lm.exact = false;
        lm.counts[RX_FRAMES]++;
        lm.counts[RX_ERRORS]++;
        continue;
      }

      Bytes bytes(frame.wire.begin() + 8, frame.wire.end());
      size_t received = frame.bytes_sent - 8;
      bool rx_error = frame.error_at > 7 && frame.error_at < frame.bytes_sent;

      // feed settings, one set or either side of an APPLY
      std::vector<std::pair<uint32_t, uint16_t>> feed_sets;
      GlobalSettings current = initial_global_;
      auto feed_set = [line](const GlobalSettings& g) {
        return line ? std::make_pair(g.group_b, g.feed_port_b) : std::make_pair(g.group_a, g.feed_port_a);
      };
      for (const ApplyRecord& a : applies_) {
        if (!(a.word >> 16 & 1)) continue;
        double written = a.written ? a.write_time : a.sent;
        if (end / 1000.0 < written) break;
        if (frame.start / 1000.0 > written + FEED_SETTINGS_NS + s_.margin_ns) {
          current = a.global;
          continue;
        }
        if (feed_set(current) != feed_set(a.global)) feed_sets.push_back(feed_set(current));
        current = a.global;
      }
      feed_sets.push_back(feed_set(current));
      ParsedFrame parsed = parse_feed_frame(bytes, received, feed_sets[0].first, feed_sets[0].second, rx_error);
      std::array<uint64_t, LINE_COUNTER_COUNT> least = parsed.counts, most = parsed.counts;
      bool either = false;
      for (size_t k = 1; k < feed_sets.size(); k++) {
        ParsedFrame other = parse_feed_frame(bytes, received, feed_sets[k].first, feed_sets[k].second, rx_error);
        if (other.counts == parsed.counts && other.messages.size() == parsed.messages.size()) continue;
        either = true;
        for (int c = 0; c < LINE_COUNTER_COUNT; c++) {
          least[c] = std::min(least[c], other.counts[c]);
          most[c] = std::max(most[c], other.counts[c]);
        }
        if (other.messages.size() > parsed.messages.size()) parsed = other;
      }
      if (parsed.doubtful) doubtful = true;
      bool tap_doubt = taps_doubtful(line, frame.start > 100000 ? frame.start - 100000 : 0, end + 100000);
      if (doubtful || truncated) {
        lm.exact = false;
      } else if (tap_doubt) {
        lm.tap_frames++;
        lm.tap_messages += parsed.messages.size();
        for (int c = 0; c < LINE_COUNTER_COUNT; c++) lm.tap_counts[c] += parsed.counts[c];
        doubtful = true;
      } else {
        lm.either_frames += either;
        for (int c = 0; c < LINE_COUNTER_COUNT; c++) {
          lm.counts[c] += least[c];
          lm.either_extra[c] += most[c] - least[c];
        }
      }

      for (const ParsedMessage& pm : parsed.messages) {
        LineMessage m;
        m.session = pm.session;
        m.seq = pm.seq;
        MessageId id;
        message_id(bytes.data() + pm.offset, pm.length, id);
        auto it = message_by_id_.find(id);
        m.message = it == message_by_id_.end() ? -1 : it->second;
        m.arrival = (frame.start + (8 + pm.offset + pm.length) * period) / 1000.0;
        m.words = (pm.length + 3) / 4;
        m.certain = !doubtful && !either && (!truncated || pm.offset + pm.length + 64 <= received);
        lm.messages.push_back(m);
      }
    }
  }

  // DESCRIPTOR UPSETS
  // A descriptor that fails its check leaves the queue without reaching the arbiter, so each
  // message of the line whose descriptor may have been queued at an upset may be missing there.
  // Each such discard counts in the line's DESC_ERRORS and is reported. The window reaches back
  // DESCRIPTOR_BEFORE_NS, and further on a line whose queue held more at the flip: the queued
  // descriptors, one being fetched, the output register and the one being written belong to the
  // line's latest messages at the pins.
  for (int line = 0; line < 2; line++) {
    std::map<double, double> times;       // flip, earliest arrival of a message it may reach
    std::set<double> deep;                // flips that met more descriptors than a live line queues
    const auto& own = line_model[line].messages;
    for (const Upset& u : upsets_) {
      if (u.memory != MEMORY_DESCRIPTOR || int(u.unit) != line || u.time < last_reset || u.time >= epoch_end) continue;
      double from = u.time - DESCRIPTOR_BEFORE_NS;
      if (u.probe != ~0u) {
        size_t held = (u.probe & 0x7F) + 3, before = 0;
        for (const LineMessage& m : own) before += m.arrival <= u.time;
        if (before) from = std::min(from, own[before > held ? before - held : 0].arrival);
        if ((u.probe & 0x7F) > 2) deep.insert(u.time);
      }
      auto it = times.find(u.time);
      times[u.time] = it == times.end() ? from : std::min(it->second, from);
    }
    unsigned doubtful = 0;
    std::set<int> other;
    for (const LineMessage& m : line_model[line ^ 1].messages) other.insert(m.message);
    for (LineMessage& m : line_model[line].messages) {
      bool reached = false;
      for (const auto& [time, from] : times)
        if (m.arrival >= from && m.arrival <= time + DESCRIPTOR_AFTER_NS) {
          reached = true;
          m.descriptor |= deep.count(time) != 0;
        }
      if (!reached) continue;
      m.certain = false;
      doubtful++;
      if (m.message < 0 || other.count(m.message)) line_model[line].descriptor_unique = false;
    }
    for (const auto& [time, from] : times) {
      char text[64];
      snprintf(text, sizeof text, "line %s descriptor queue", line_names[line]);
      reports_.push_back({MEMORY_DESCRIPTOR, 3u + unsigned(line),
                          [line](uint32_t v) { return (v & 0x01003F00) == uint32_t(line) << 8; }, text, time,
                          time + DESCRIPTOR_BEFORE_NS + DESCRIPTOR_AFTER_NS, false});
    }
    line_model[line].descriptor_messages = doubtful;
    if (last) {
      desc_errors_[line] = Range();
      desc_errors_[line].add(0);
      desc_errors_[line].add(doubtful);
    }
    if (!times.empty())
      note("line %s: %zu descriptor upsets, %u messages whose descriptor may have failed", line_names[line],
           times.size(), doubtful);
  }

  // message rates from the first to the last message at the pins
  for (int line = 0; line < 2; line++) {
    const auto& list = line_model[line].messages;
    if (list.size() < 2) continue;
    double span = list.back().arrival - list.front().arrival;
    if (span > 0) line_rate_[line] = (list.size() - 1) / span * 1e9;
  }

  // A/B ARBITER, over the epoch since the last core reset
  std::vector<LineEvent> events;
  for (size_t i = 1; i < probes_.size(); i++) {
    unsigned changed = probes_[i].value ^ probes_[i - 1].value;
    for (int line = 0; line < 2; line++)
      if (changed >> (5 + line) & 1) {
        double time = probes_[i].time / 1000.0;
        if (time >= last_reset && time < epoch_end) events.push_back({time - last_reset, line, bool(probes_[i].value >> (5 + line) & 1)});
      }
  }
  // Messages of a line that is lost while they wait may be decided or discarded.
  for (size_t i = 1; i < probes_.size(); i++)
    for (int line = 0; line < 2; line++) {
      unsigned bit = 1u << (5 + line);
      if (!(probes_[i - 1].value & bit) || (probes_[i].value & bit)) continue;
      double down = probes_[i].time / 1000.0;
      for (LineMessage& m : line_model[line].messages)
        if (m.arrival > down - 2000 && m.arrival <= down + 1000) m.certain = false;
    }

  std::vector<LineMessage> lines[2];
  double end_time = 0;
  for (int line = 0; line < 2; line++)
    for (LineMessage m : line_model[line].messages) {
      m.arrival -= last_reset;
      lines[line].push_back(m);
      end_time = std::max(end_time, m.arrival);
    }
  ArbiterSettings settings;
  settings.gap_timeout = 10.0 * std::min(s_.gap_timeout, GAP_TIMEOUT_CAP);
  settings.resync_timeout = 10.0 * s_.resync_timeout;
  // the model runs up to the moment LINE_STATE was read
  double model_end = end_time + 50000;
  if (last && register_time_.count(REG_ARBITER + 4 * LINE_STATE))
    model_end = std::max(end_time, register_time_[REG_ARBITER + 4 * LINE_STATE] / 1000.0 - last_reset);
  ArbiterEnvelope envelope = arbiter_envelope(lines, events, settings, model_end, s_.margin_ns);
  for (auto& [message, time] : envelope.arrival) time += last_reset;
  for (auto& [message, time] : envelope.possible_arrival) time += last_reset;
  for (auto& [message, time] : envelope.latest_arrival) time += last_reset;
  auto latest_arrival_of = [&](int message) {
    auto it = envelope.latest_arrival.find(message);
    return it == envelope.latest_arrival.end() ? -1.0 : it->second;
  };
  note("model: %zu messages taken or optional, gaps %s, resyncs %s, session changes %s, flushed %s, "
       "duplicates %s, stale %s, line state %s", envelope.messages.size(), envelope.gaps.text().c_str(),
       envelope.resyncs.text().c_str(), envelope.session_changes.text().c_str(), envelope.flushed.text().c_str(),
       envelope.duplicates.text().c_str(), envelope.stale.text().c_str(), envelope.line_state.text().c_str());
  note("model: flushed A %s, B %s, %zu messages held on a rejoining line in some variant",
       envelope.line_flushed[0].text().c_str(), envelope.line_flushed[1].text().c_str(), envelope.released.size());

  // PATH TO THE PORTS
  // A heartbeat starts only while no message handed to the arbiter is undecided, held or on its
  // way to a port. Every copy at the feed pins may be in that path from its last byte until it
  // has passed the arbiter (134 ns, 20 ns input stage, the hold, 120 ns decision and lookup), the
  // 102 core cycles to a port's first-beat decision, the input register and the 3 cycles after
  // it, with the case margin. In heartbeat terms, which are times at the pins, the span moves by
  // the start-to-pins delay.
  std::vector<std::pair<double, double>> path_busy;
  {
    double span = 134 + 20 + settings.gap_timeout + 120 + 1020 + 10 + 30 + s_.margin_ns;
    std::vector<double> arrivals;
    for (int line = 0; line < 2; line++)
      for (const LineMessage& m : line_model[line].messages) arrivals.push_back(m.arrival);
    // held messages of a rejoining line take the path when they leave
    for (const auto& [message, releases] : envelope.released)
      for (const auto& [after, bound] : releases) {
        auto it = envelope.possible_arrival.find(after);
        if (it != envelope.possible_arrival.end()) arrivals.push_back(it->second + bound - 554);
      }
    std::sort(arrivals.begin(), arrivals.end());
    for (double a : arrivals) {
      double from = a + HEARTBEAT_PINS_LOW_NS, to = a + span + HEARTBEAT_PINS_HIGH_NS;
      if (!path_busy.empty() && from <= path_busy.back().second) path_busy.back().second = std::max(path_busy.back().second, to);
      else path_busy.push_back({from, to});
    }
  }
  bool system_reset = false;
  for (const ProbeEvent& p : probes_)
    if ((p.value & 1) && p.time / 1000.0 > last_reset - 1000 && p.time / 1000.0 < last_reset + 1000) system_reset = true;

  // PORTS
  auto arrival_of = [&](int message) {
    auto it = envelope.possible_arrival.find(message);
    return it == envelope.possible_arrival.end() ? -1.0 : it->second;
  };
  auto sure_arrival_of = [&](int message) {
    auto it = envelope.arrival.find(message);
    return it == envelope.arrival.end() ? -1.0 : it->second;
  };
  // A message held on a rejoining line is timed from the live line's copy of the message before
  // the first held one, the release message. Its bound is held as a time 1 us before the latest
  // deadline that any variant gives it, so the checks below keep their 1 us.
  auto release_of = [&](double arrival, int message) {
    auto it = envelope.released.find(message);
    if (arrival < 0 || it == envelope.released.end()) return arrival;
    for (const auto& [after, bound] : it->second)
      if (after >= 0 && sure_arrival_of(after) >= 0) arrival = std::max(arrival, sure_arrival_of(after) + bound - 1000);
    return arrival;
  };

  // LOOKUPS
  // Each taken message is looked up in every table version that its lookup window allows, with
  // the flips and injections of the unit's own copy. A table error is neither unmatched nor
  // counted in the statistics. Every failing slot or type copy that a lookup reads is reported.
  struct Looked {
    std::vector<LookupResult> results;    // one for each table version
    double from, to;                      // ns, the lookup window
    int type_bad[2];                      // 1 the copy fails throughout, 0 never, -1 perhaps
  };
  auto type_bad_over = [&](unsigned type, unsigned copy, double from, double to) {
    auto it = type_states_.find(type);
    if (it == type_states_.end()) return 0;
    bool any = false, all = true;
    int in_effect = 0;
    for (const TypeState& state : it->second) {
      if (state.time <= from) {
        in_effect = state.bad[copy];
        continue;
      }
      if (state.time > to) break;
      any |= state.bad[copy] != 0;
      all &= state.bad[copy] == 1;
    }
    any |= in_effect != 0;
    all &= in_effect == 1;
    return all ? 1 : any ? -1 : 0;
  };
  std::map<int, Looked> looked;
  uint64_t total_unmatched_low = 0, total_unmatched_high = 0;
  uint64_t table_errors_low = 0, table_errors_high = 0, type_errors_low = 0, type_errors_high = 0;
  for (const auto& [message, required] : envelope.messages) {
    double arrival = arrival_of(message);
    Looked& l = looked[message];
    l.from = arrival;
    l.to = arrival + LOOKUP_WINDOW_NS;
    bool all_miss = true, any_miss = false, any_error = false, all_error = true;
    std::set<unsigned> instruments;
    std::set<int> failing;
    for (const SymbolTable* table : history_.possible(l.from, l.to)) {
      LookupResult r = table->lookup(message_symbol_[message]);
      l.results.push_back(r);
      all_miss &= r.kind == LOOKUP_MISS;
      any_miss |= r.kind == LOOKUP_MISS;
      any_error |= r.kind == LOOKUP_ERROR;
      all_error &= r.kind == LOOKUP_ERROR;
      if (r.hit) instruments.insert(r.instrument);
      failing.insert(r.failing);
    }
    if (all_miss && required) total_unmatched_low++;
    if (any_miss) total_unmatched_high++;
    if (any_error) table_errors_high++;
    if (all_error && required) table_errors_low++;
    for (unsigned instrument : instruments) {
      auto& entry = instrument_counts_[instrument];
      entry.first++;
      bool sure = required && !any_miss && !any_error && instruments.size() == 1;
      if (!sure) entry.second = true;
      else instrument_sure_[instrument]++;
      if (stats_events_.count(instrument)) stats_updates_[instrument].push_back({l.from, l.to, sure});
    }
    for (int index : failing) {
      if (index < 0) continue;
      unsigned address = unsigned(index);
      char text[64];
      snprintf(text, sizeof text, "slot 0x%04x by a lookup", address);
      reports_.push_back({MEMORY_SYMBOL, 0, [address](uint32_t v) { return (v & 0x01003FFF) == address; }, text, l.from,
                          l.to, required && failing.size() == 1});
    }

    unsigned type = messages_[message][MESSAGE_TYPE_OFFSET];
    bool type_sure = false, type_possible = false;
    for (unsigned c = 0; c < 2; c++) {
      l.type_bad[c] = type_bad_over(type, c, l.from, l.to);
      if (!l.type_bad[c]) continue;
      type_possible = true;
      type_sure |= l.type_bad[c] == 1;
      unsigned address = c << 8 | type;
      char text[64];
      snprintf(text, sizeof text, "type %u copy %u by a lookup", type, c);
      reports_.push_back({MEMORY_TYPE, 1, [address](uint32_t v) { return (v & 0x01003FFF) == address; }, text, l.from,
                          l.to, required && l.type_bad[c] == 1});
    }
    if (type_possible) type_errors_high++;
    if (type_sure && required) type_errors_low++;
  }
  if (last) {
    table_errors_ = Range();
    table_errors_.add(table_errors_low);
    table_errors_.add(table_errors_high);
    type_errors_ = Range();
    type_errors_.add(type_errors_low);
    type_errors_.add(type_errors_high);
  }

  // A message reaches its port no earlier than its last byte reaches the pins, and at most
  // port_delay_max after the later copy does. The specification's worst case is a held message
  // whose gap a 128-byte copy fills: 134 ns to the arbiter, 20 ns at its input, the hold of up to
  // GAP_TIMEOUT, 120 ns for the filler's decision and lookup, 320 ns for its copy, 10 ns to the
  // message's own first beat and 30 ns through the broadcast slices and the port's landing and
  // input registers. That is 634 ns plus GAP_TIMEOUT (834 ns at the cap), and the model margin is
  // added because the measured latencies exceed the arithmetic by a few ns.
  const double port_delay_max = 634 + settings.gap_timeout + s_.margin_ns;
  auto port_window = [&](int message) {
    double earliest = arrival_of(message);
    return std::make_pair(earliest, std::max(earliest, latest_arrival_of(message)) + port_delay_max);
  };

  std::set<int> port0_seen;               // messages delivered intact on port 0
  bool port0_damaged = false;
  for (int port = 0; port < 8; port++) {
    const PortPlan& plan = s_.ports[port];
    std::vector<SubLinkChange> link = sub_link(port);

    // SETTINGS PERIODS
    // The first period holds the settings in effect when the epoch begins. Every APPLY of the port
    // written since starts the next one at its boundary, whose window is [earliest, latest], and
    // a restart starts a new numbering there.
    std::vector<SettingsPeriod> periods(1);
    periods[0].port = initial_port_[port];
    periods[0].global = initial_global_;
    periods[0].types = &initial_types_;
    for (size_t k = 0; k < applies_.size(); k++) {
      const ApplyRecord& a = applies_[k];
      double written = a.written ? a.write_time : a.sent;
      if (written >= epoch_end) break;
      if (written <= last_reset) {
        periods[0].port = a.port[port];
        periods[0].global = a.global;
        continue;
      }
      if (!(ports_of(a.word) >> port & 1)) continue;
      SettingsPeriod next = periods.back();
      next.port = a.port[port];
      next.global = a.global;
      next.earliest = a.earliest[port];
      next.latest = a.latest[port];
      next.apply = int(k);
      next.types = &a.types;
      if (a.word >> (8 + port) & 1) next.numbering++;
      periods.push_back(next);
    }

    // A core reset keeps the port on the copy its settings name, and sys_rst returns it to copy 0.
    auto reset = epoch_types_.lower_bound(last_reset - 1);
    if (last_reset > 0 && reset != epoch_types_.end() && reset->first < last_reset + 1) {
      periods[0].types = &reset->second.types;
      if (reset->second.system) periods[0].port.mask_copy = 0;
    }
    size_t numberings = periods.back().numbering + 1;
    std::vector<const SettingsPeriod*> numbering_start(numberings + 1, nullptr);
    for (size_t k = 1; k < periods.size(); k++)
      if (periods[k].numbering != periods[k - 1].numbering) numbering_start[periods[k].numbering] = &periods[k];

    // EXPECTED MESSAGES
    // A message that surely reached the port between the boundaries of its numbering is required
    // there. One that may have reached it on either side of a restart boundary is optional in
    // both numberings, because the boundary falls between two messages.
    // The mask is that of the period the message falls in, by the same windows, so a message
    // near a boundary is checked against the old mask in the old numbering and the new mask in
    // the new one. One that only some periods or entry values pass is optional.
    // EXPECTED MESSAGES
    // A message that surely reached the port between the boundaries of its numbering is required
    // there. One that may have reached it on either side of a restart boundary is optional in
    // both numberings, because the boundary falls between two messages.
    // The mask is that of the period the message falls in, by the same windows, so a message
    // near a boundary is checked against the old mask in the old numbering and the new mask in
    // the new one. One that only some periods or entry values pass is optional.
    // TEMPLATE UPSETS
    // A header built from a failing template word is reported, and the port rebuilds its template
    // with a switch like that of an APPLY without a restart, an apply_boundary pulse that pairs
    // with no APPLY. A frame that closes from the upset on and opened before that switch may
    // carry the corrupted word, so its messages may be lost at the subscriber.
    struct Damage {
      double upset, rebuilt;              // ns
      unsigned word, bit;
    };
    std::vector<Damage> damages;
    for (const Upset& u : upsets_) {
      if (u.memory != MEMORY_TEMPLATE || int(u.unit) != port || u.time < last_reset || u.time >= epoch_end) continue;
      if (!damages.empty() && damages.back().upset == u.time) continue;
      double rebuilt = 1e300;
      for (const BoundaryPulse& pulse : pulses_[port])
        if (!pulse.paired && pulse.time > u.time) {
          rebuilt = pulse.time;
          break;
        }
      damages.push_back({u.time, rebuilt, (u.address - TEMPLATE_FIRST_ROW) % TEMPLATE_ROWS, u.bit});
      if (rebuilt > 1e299) continue;
      size_t k = 1;
      while (k < periods.size() && periods[k].latest <= rebuilt) k++;
      SettingsPeriod rebuild = periods[k - 1];
      rebuild.earliest = rebuild.latest = rebuilt;
      rebuild.apply = -1;
      periods.insert(periods.begin() + long(k), rebuild);
      note("port %d: template rebuilt at %.3f us after the upset at %.3f us", port, rebuilt / 1000, u.time / 1000);
    }
    auto may_be_damaged = [&](double from, double to) {
      for (const Damage& d : damages)
        if (to >= d.upset - 10.0 * periods.back().port.flush_timeout - 2000 && from <= d.rebuilt) return true;
      return false;
    };
    // The header may be read from the template until it is sent, so a frame whose header was
    // still on its way to the pins at the upset may carry the failing word.
    auto frame_may_be_damaged = [&](double start, double first_arrival) {
      for (const Damage& d : damages)
        if (start + HEADER_READ_NS > d.upset && first_arrival <= d.rebuilt) return true;
      return false;
    };

    // EXPECTED MESSAGES
    // A message that surely reached the port between the boundaries of its numbering is required
    // there. One that may have reached it on either side of a restart boundary is optional in
    // both numberings, because the boundary falls between two messages.
    // The mask is that of the period the message falls in, by the same windows, so a message
    // near a boundary is checked against the old mask in the old numbering and the new mask in
    // the new one. One that only some periods or entry values pass is optional.
    // A table error reaches the port with every bitmap bit set, and the port numbers and drops
    // it when its active copy passes the type or fails its check. A port whose active copy fails
    // drops a message that its bitmap selects. Either counts in TABLE_DROPS and sees no
    // TYPE_FILTERED.
    std::vector<std::vector<Expected>> expected(numberings);
    uint64_t filtered_low = 0, filtered_high = 0;
    uint64_t down_low = 0, down_high = 0;   // drops of a disabled or blocked port
    uint64_t table_low = 0, table_high = 0; // drops of table errors and failing active copies
    for (const auto& [message, required] : envelope.messages) {
      const Looked& l = looked[message];
      bool selected_any = false, error_any = false, none_any = false;
      for (const LookupResult& r : l.results) {
        if (r.kind == LOOKUP_ERROR) error_any = true;
        else if (r.hit && (r.bitmap >> port & 1)) selected_any = true;
        else none_any = true;
      }
      if (!selected_any && !error_any) continue;
      auto [earliest, latest] = port_window(message);
      int blocked = sub_link_blocked(link, earliest, latest);
      unsigned type = messages_[message][MESSAGE_TYPE_OFFSET];
      bool filter_any = false, filter_all = true, table_any = false, table_all = true;
      for (size_t e = 0; e < numberings; e++) {
        const SettingsPeriod* begin = numbering_start[e];
        const SettingsPeriod* end = numbering_start[e + 1];
        bool possible = (!begin || latest >= begin->earliest) && (!end || earliest < end->latest);
        bool sure = (!begin || earliest > begin->latest) && (!end || latest < end->earliest);
        if (!possible) continue;
        bool send = false, down = false, table = false, filter = false, none = none_any;
        for (size_t k = 0; k < periods.size(); k++) {
          if (periods[k].numbering != e) continue;
          bool after_begin = k == 0 || latest >= periods[k].earliest;
          bool before_end = k + 1 == periods.size() || earliest < periods[k + 1].latest;
          if (!after_begin || !before_end) continue;
          unsigned copy = periods[k].port.mask_copy;
          int pass = periods[k].types->passes(type, unsigned(port), copy);
          int failing = l.type_bad[copy];
          for (int p = 0; p < 2; p++) {
            if ((p == 1 && pass == 0) || (p == 0 && pass == 1)) continue;
            for (int b = 0; b < 2; b++) {
              if ((b == 1 && failing == 0) || (b == 0 && failing == 1)) continue;
              if (selected_any) {
                if (b) table = true;
                else if (!p) filter = true;
                else if (!periods[k].port.enable || blocked == 1) down = true;
                else {
                  send = true;
                  down |= blocked != 0;
                }
              }
              if (error_any) (b || p ? table : none) = true;
            }
          }
        }
        filter_any |= filter;
        filter_all &= filter && !send && !down && !table && !none;
        table_any |= table;
        table_all &= table && !send && !down && !filter && !none;
        if (!send && !down && !table) continue;

        // A disabled or blocked port drops the message at its first word, and the message keeps its number.
        Expected x{message, required && sure && !filter && !none};
        x.delivery = !down && !table ? SENT : !send ? DROPPED : SENT_OR_DROPPED;
        if (down && !send && !table && x.required) down_low++;
        if (down) down_high++;
        if (x.delivery == SENT && may_be_damaged(earliest, latest)) x.delivery = SENT_OR_DROPPED;
        expected[e].push_back(x);
      }
      if (filter_any) filtered_high++;
      if (filter_all && required) filtered_low++;
      if (table_any) table_high++;
      if (table_all && required) table_low++;
    }
    std::vector<std::map<int, std::pair<uint64_t, uint64_t>>> numbers_before(numberings);
    for (size_t e = 0; e < numberings; e++) {
      auto& list = expected[e];
      std::sort(list.begin(), list.end(), [](const Expected& a, const Expected& b) { return a.message < b.message; });
      uint64_t required_count = 0;
      for (size_t i = 0; i < list.size(); i++) {
        numbers_before[e][list[i].message] = {required_count, i};
        required_count += list[i].required;
      }
    }

    // NEXT_SEQ over the last epoch, with one numbering
    if (last) {
      LatchModel& model = latch_model_[port];
      model = LatchModel();
      model.known = numberings == 1;
      model.base = 1;
      uint64_t required_count = 0, all_count = 0;
      for (const Expected& e : expected[0]) {
        auto [earliest, latest] = port_window(e.message);
        model.possible.push_back({earliest, 1 + ++all_count});
        if (e.required) model.sure.push_back({latest, 1 + ++required_count});
      }
      running_maximum(model.sure);
      running_maximum(model.possible);
    }

    // HEADER SLOT UPSETS
    // The slot pointers taken at a flip tell which slots held a queued frame, and the port's items
    // on the wire tell which of them read each slot: the queue head is the first item that started
    // less than SLOT_HEAD_KEPT_NS before the flip, or the one after it when that item started more
    // than SLOT_HEAD_DONE_NS before. A flip of the length or area field or of their parity makes
    // the first item that reads a failing slot after the flip a preamble cut before its SFD, and
    // the port then empties its queues. A flip of any other field leaves headers that the
    // subscriber must reject.
    std::vector<const SubWireFrame*> items;
    for (const SubWireFrame& wire : receiver_[port].frames)
      if (wire.start / 1000.0 >= last_reset && wire.start / 1000.0 < epoch_end) items.push_back(&wire);
    auto cut_preamble = [](const SubWireFrame& wire) {
      if (wire.wire.empty() || wire.wire.size() >= 8) return false;
      for (uint8_t byte : wire.wire)
        if (byte != 0x55) return false;
      return true;
    };
    struct SlotCut {
      double upset, time;                 // ns, the flip and the cut preamble at the pins
      std::set<unsigned> slots;           // slots the cut item may have read
    };
    std::vector<SlotCut> cuts;
    std::set<const SubWireFrame*> cut_items;
    std::map<const SubWireFrame*, bool> slot_damage;  // items that may read a slot with a flipped field, and surely do
    bool slot_upsets = false;
    {
      std::map<double, std::vector<const Upset*>> groups;
      for (const Upset& u : upsets_)
        if (u.memory == MEMORY_SLOT && int(u.unit) == port && u.time >= last_reset && u.time < epoch_end)
          groups[u.time].push_back(&u);
      for (const auto& [time, group] : groups) {
        slot_upsets = true;
        const Upset& first = *group.front();
        unsigned word = first.address % SLOT_WORDS;
        bool checked = (word == 2 && first.bit < 20) || (word == 3 && first.bit < 4);
        if (first.probe == ~0u) {
          fail("port %d: no slot pointers for the slot upset at %.3f us", port, time / 1000);
          continue;
        }
        unsigned written = first.probe >> 8 & 0x3F, read = first.probe & 0x3F;
        unsigned queued = (written - read) & 0x3F;
        std::set<unsigned> flipped;
        for (const Upset* u : group) flipped.insert(u->address / SLOT_WORDS);

        size_t head = 0;
        while (head < items.size() && items[head]->start / 1000.0 <= time - SLOT_HEAD_KEPT_NS) head++;
        bool head_unsure = head < items.size() && items[head]->start / 1000.0 <= time - SLOT_HEAD_DONE_NS;

        // items that may read a flipped slot after the flip, in wire order, with the slot each reads
        std::map<size_t, std::set<unsigned>> reads;
        std::map<size_t, bool> sure_reads;
        for (unsigned position = 0; position < queued && position < SLOTS; position++) {
          unsigned slot = (read + position) % SLOTS;
          if (!flipped.count(slot)) continue;
          for (size_t k = head + position; k <= head + position + (head_unsure ? 1 : 0) && k < items.size(); k++) {
            double start = items[k]->start / 1000.0;
            if (start + SLOT_READ_AFTER_NS <= time) continue;
            reads[k].insert(slot);
            bool sure = !head_unsure && start - SLOT_READ_BEFORE_NS > time;
            sure_reads[k] = sure_reads.count(k) ? sure_reads[k] && sure : sure;
          }
        }
        note("port %d: %s slot upset at %.3f us, %u frames queued, %zu items may read a flipped slot", port,
             checked ? "checked" : "unchecked", time / 1000, queued, reads.size());

        if (checked) {
          bool found = false;
          for (const auto& [k, slots] : reads) {
            if (cut_preamble(*items[k])) {
              cuts.push_back({time, items[k]->start / 1000.0, slots});
              cut_items.insert(items[k]);
              found = true;
              break;
            }
            if (sure_reads[k]) {
              fail("port %d: the item at %.3f us read a slot that failed at %.3f us and was sent, not cut in its "
                   "preamble", port, items[k]->start / 1e6, time / 1000);
              found = true;
              break;
            }
          }
          if (!found && !reads.empty() && sure_reads.begin()->second)
            fail("port %d: no item read the failing slot flipped at %.3f us", port, time / 1000);
        } else {
          for (const auto& [k, slots] : reads) slot_damage[items[k]] |= sure_reads[k];
        }
      }
    }
    for (const SlotCut& c : cuts) {
      unsigned address_port = unsigned(port) << 10;
      std::set<unsigned> rows;
      for (unsigned slot : c.slots) rows.insert(address_port | (SLOT_WORDS * slot + 3));
      char text[96];
      snprintf(text, sizeof text, "port %d header slot cut at %.3f us", port, c.time / 1000);
      reports_.push_back({MEMORY_SLOT, 6, [rows](uint32_t v) { return (v & 0x01000000) == 0 && rows.count(v & 0x3FFF); },
                          text, c.upset, c.time + REPORT_SLACK_NS, true});
    }
    if (slot_upsets)
      for (const SettingsPeriod& period : periods)
        if (period.port.heartbeat) {
          fail("port %d: heartbeats beside a header slot upset are not modelled", port);
          break;
        }

    // frames on the wire
    std::set<int> lost_ids;                 // messages of frames that the subscriber rejects
    std::vector<PortFrame> frames;
    std::vector<const SubWireFrame*> beats;
    std::vector<std::vector<Delivered>> delivered(numberings);
    uint64_t messages_seen = 0, drops_seen = 0;
    const SubWireFrame* previous = nullptr;
    size_t period_floor = 0;
    for (const SubWireFrame& wire : receiver_[port].frames) {
      if (wire.start / 1000.0 < last_reset) {
        previous = &wire;
        continue;
      }
      if (wire.start / 1000.0 >= epoch_end) break;
      if (wire.end / 1000.0 > epoch_end - 1000) {
        note("port %d frame at %.3f us cut by the core reset", port, wire.start / 1e6);
        continue;
      }
      if (cut_preamble(wire)) {
        if (!cut_items.count(&wire))
          fail("port %d: %zu preamble bytes with no SFD at %.3f us, where no failing header slot is read", port,
               wire.wire.size(), wire.start / 1e6);
        else
          note("port %d: preamble of %zu bytes cut at %.3f us, the header slot failed", port, wire.wire.size(),
               wire.start / 1e6);
        previous = &wire;
        continue;
      }
      if (heartbeat_like(wire.wire)) {
        beats.push_back(&wire);
        continue;
      }
      PortFrame pf;
      pf.wire = &wire;
      SubFrame raw = decode_sub_frame(wire.wire, global_, port_settings_[port]);
      std::vector<size_t> unmatched;
      for (size_t i = 0; i < raw.messages.size(); i++) {
        const Bytes& m = raw.messages[i];
        MessageId id;
        int index = -1;
        if (message_id(m.data(), m.size(), id)) {
          auto it = message_by_id_.find(id);
          if (it != message_by_id_.end()) index = it->second;
        }
        if (index < 0 || messages_[index] != m) {
          unmatched.push_back(i);
          index = -1;
        }
        pf.message_ids.push_back(index);
      }

      // The frame carries the settings and numbering of one period, from the previous frame's on,
      // whose boundaries its first message allows. Periods may share their settings, so the one
      // preferred decodes without errors, has a first number that fits its numbering and holds
      // no message from after its end, then the first decode without errors, then a fit.
      int first = pf.message_ids.empty() ? -1 : pf.message_ids[0];
      auto opened = first >= 0 ? port_window(first) : std::make_pair(-1e300, wire.start / 1000.0);
      std::vector<size_t> candidates;
      for (size_t k = period_floor; k < periods.size(); k++) {
        bool after_begin = k == 0 || opened.second >= periods[k].earliest;
        bool before_end = k + 1 == periods.size() || opened.first < periods[k + 1].latest;
        if (after_begin && before_end) candidates.push_back(k);
      }
      bool in_time = !candidates.empty();
      if (!in_time)
        for (size_t k = period_floor; k < periods.size(); k++) candidates.push_back(k);
      std::map<size_t, SubFrame> decodings;
      auto fits = [&](size_t k, const SubFrame& d) {
        const auto& before = numbers_before[periods[k].numbering];
        auto it = first >= 0 ? before.find(first) : before.end();
        bool runs_on = frames.empty() || frames.back().numbering != periods[k].numbering ||
                       d.first_seq >= frames.back().decoded.first_seq + frames.back().decoded.count;
        return it != before.end() && runs_on && d.first_seq >= 1 && d.first_seq - 1 >= it->second.first &&
               d.first_seq - 1 <= it->second.second;
      };
      auto late_message = [&](size_t k) {
        for (size_t i = 0; k + 1 < periods.size() && i < pf.message_ids.size(); i++)
          if (pf.message_ids[i] >= 0 && arrival_of(pf.message_ids[i]) >= periods[k + 1].latest) return int(i);
        return -1;
      };
      for (size_t k : candidates) {
        GlobalSettings g = global_;
        g.unit_mac = periods[k].global.unit_mac;
        g.unit_ip = periods[k].global.unit_ip;
        g.unit_udp = periods[k].global.unit_udp;
        g.ttl = periods[k].global.ttl;
        decodings[k] = decode_sub_frame(wire.wire, g, periods[k].port);
      }
      int chosen = -1;
      for (int pass = 0; pass < 4 && chosen < 0; pass++)
        for (size_t k : candidates) {
          bool clean = decodings[k].errors.empty(), fit = fits(k, decodings[k]), whole = late_message(k) < 0;
          if ((pass == 0 && clean && fit && whole) || (pass == 1 && clean) || (pass == 2 && fit) || pass == 3) {
            chosen = int(k);
            break;
          }
        }
      pf.period = size_t(chosen);
      pf.numbering = periods[pf.period].numbering;
      pf.decoded = decodings[pf.period];
      period_floor = pf.period;
      const PortSettings& ps = periods[pf.period].port;
      if (!in_time)
        pf.decoded.errors.push_back("first message at the pins " + std::to_string(opened.first / 1000) +
                                    " us, which no settings period from the previous frame's on allows");

      // the boundary closes the open frame, so no later message joins a frame of the old settings
      if (int late = late_message(pf.period); late >= 0) {
        char text[256];
        snprintf(text, sizeof text,
                 "message %d reached the pins at %.3f us, after the boundary of APPLY %d (%.3f us at the latest), "
                 "in a frame with the settings from before it",
                 late, arrival_of(pf.message_ids[size_t(late)]) / 1000, periods[pf.period + 1].apply,
                 periods[pf.period + 1].latest / 1000);
        pf.decoded.errors.push_back(text);
      }

      if (wire.tx_error) pf.decoded.errors.push_back("TX_ER asserted");
      if (previous && wire.idle_before < 12)
        pf.decoded.errors.push_back("interframe gap of " + std::to_string(wire.idle_before) + " bytes");
      if (ps.max_messages && pf.decoded.count > ps.max_messages)
        pf.decoded.errors.push_back("more than MAX_MESSAGES messages");
      if (pf.decoded.payload_bytes > ps.max_payload) pf.decoded.errors.push_back("more than MAX_PAYLOAD bytes");
      for (size_t i : unmatched)
        pf.decoded.errors.push_back("message " + std::to_string(i) + " does not match any message sent");

      // A frame built from a failing template word carries the corrupted word and must end with
      // the FCS not inverted, so the subscriber drops it even when the word holds the source MAC
      // address. A flipped slot field must be rejected by a checksum, the destination MAC
      // address or the packet header CRC.
      bool template_window =
          frame_may_be_damaged(wire.start / 1000.0, first >= 0 ? opened.first : wire.start / 1000.0);
      if (!pf.decoded.errors.empty() && (template_window || slot_damage.count(&wire))) {
        bool poisoned = template_window && wire.wire.size() > 8 + 4 &&
                        fcs_poisoned(Bytes(wire.wire.begin() + 8, wire.wire.end()));
        bool rejected = poisoned;
        if (slot_damage.count(&wire))
          for (const std::string& e : pf.decoded.errors)
            for (const char* field : {"IPv4 header checksum", "UDP checksum", "destination MAC", "packet header CRC", "bad FCS"})
              rejected |= e.rfind(field, 0) == 0;
        if (rejected) {
          pf.damaged = true;
          pf.template_damaged = poisoned;
          bool slot = slot_damage.count(&wire) != 0;
          (slot ? slot_damaged_frames_ : damaged_frames_)[port]++;
          std::string text;
          for (const std::string& e : pf.decoded.errors) text += (text.empty() ? "" : ", ") + e;
          note("port %d frame %zu at %.3f us built from a failing %s: %s", port, frames.size(), wire.start / 1e6,
               slot ? "header slot field" : "template word", text.c_str());
        } else if (template_window && !slot_damage.count(&wire)) {
          pf.decoded.errors.push_back("errors after a template upset, with an FCS other than the uninverted CRC "
                                      "that a failing template word gives");
        } else {
          pf.decoded.errors.push_back("a corrupted header that a subscriber would accept");
        }
      }
      if (pf.decoded.errors.empty() && slot_damage.count(&wire) && slot_damage[&wire])
        fail("port %d frame %zu at %.3f us read a header slot with a flipped field and arrived intact", port,
             frames.size(), wire.start / 1e6);
      if (!pf.damaged)
        for (const std::string& e : pf.decoded.errors)
          fail("port %d frame %zu at %.3f us: %s", port, frames.size(), wire.start / 1e6, e.c_str());
      if (pf.damaged)
        for (int id : pf.message_ids)
          if (id >= 0) lost_ids.insert(id);
      if (!pf.decoded.errors.empty() && !pf.damaged && dumped_++ < 3) {
        fprintf(log_, "frame bytes:");
        for (size_t i = 0; i < wire.wire.size(); i++) fprintf(log_, "%s%02x", i % 32 ? " " : "\n  ", wire.wire[i]);
        fprintf(log_, "\n");
      }
      if (pf.damaged) {
        // the messages of a rejected frame are counted as sent, and are lost to the subscriber
        size_t offset = 8 + 58, messages = 0;
        while (offset + 24 + 4 <= wire.wire.size()) {
          unsigned length = get16(wire.wire.data() + offset);
          if (length < 24 || length > 128 || offset + length + 4 > wire.wire.size()) break;
          offset += length;
          messages++;
        }
        pf.lost_messages = messages;
        messages_seen += messages;
      } else {
        for (size_t i = 0; i < pf.message_ids.size(); i++)
          delivered[pf.numbering].push_back({pf.message_ids[i], pf.decoded.first_seq + i, frames.size()});
        messages_seen += pf.message_ids.size();
      }
      int last_id = pf.message_ids.empty() ? -1 : pf.message_ids.back();
      fprintf(log_,
              "  port %d frame %zu at %.3f us: session 0x%x, numbers %" PRIu64 "..%" PRIu64 ", messages %d..%d, "
              "settings of APPLY %d, numbering %zu, last message at the pins %.3f us\n",
              port, frames.size(), wire.start / 1e6, pf.decoded.session, pf.decoded.first_seq,
              pf.decoded.first_seq + pf.decoded.count - 1, pf.message_ids.empty() ? -1 : pf.message_ids.front(),
              last_id, periods[pf.period].apply, pf.numbering, last_id < 0 ? 0.0 : arrival_of(last_id) / 1000);
      frames.push_back(pf);
      previous = &wire;
    }

    // GAP AFTER TEMPLATE DAMAGE
    // The numbers of the messages in frames dropped for a failing template word are skipped at
    // the next good frame of the same numbering. Drops in between can only widen the gap.
    {
      std::map<size_t, uint64_t> last_good, lost;
      uint64_t lost_total = 0;
      bool first_gap = true;
      for (const PortFrame& f : frames) {
        if (f.damaged) {
          if (f.template_damaged) {
            lost[f.numbering] += f.lost_messages;
            lost_total += f.lost_messages;
          }
          continue;
        }
        if (!f.decoded.count) continue;
        if (lost[f.numbering] && last_good.count(f.numbering)) {
          uint64_t gap = f.decoded.first_seq - 1 - last_good[f.numbering];
          if (gap < lost[f.numbering])
            fail("port %d frame at %.3f us starts at number %" PRIu64 ", a gap of %" PRIu64 " after %" PRIu64
                 " messages were lost in frames with a failing template word", port, f.wire->start / 1e6,
                 f.decoded.first_seq, gap, lost[f.numbering]);
          note("port %d: %" PRIu64 " numbers skipped at the frame at %.3f us, after %" PRIu64
               " messages lost in frames with a failing template word", port, gap, f.wire->start / 1e6,
               lost[f.numbering]);
          if (first_gap) measured_["port" + std::to_string(port) + ".template_gap"] = gap;
          first_gap = false;
        }
        lost[f.numbering] = 0;
        last_good[f.numbering] = f.decoded.first_seq + f.decoded.count - 1;
      }
      measured_["port" + std::to_string(port) + ".template_lost_messages"] += lost_total;
    }

    // QUEUE AT EACH APPLY
    // A frame surely closed before the write whose header was still to be sent held its slot
    // then. The count is a lower bound, beside the slot count that tb_top reads at the write.
    for (size_t k = 1; k < periods.size(); k++) {
      if (periods[k].apply < 0) continue;
      const ApplyRecord& a = applies_[size_t(periods[k].apply)];
      std::string name = "apply" + std::to_string(periods[k].apply) + ".port" + std::to_string(port);
      measured_[name + ".frames"] = size_t(std::count_if(frames.begin(), frames.end(),
                                                         [&](const PortFrame& f) { return f.period == k; }));
      if (a.configuration || !a.written) continue;
      unsigned queued = 0;
      for (const PortFrame& f : frames) {
        if (f.message_ids.empty() || f.message_ids.back() < 0) continue;
        double closed = port_window(f.message_ids.back()).second + 100;
        if (closed < a.write_time && f.wire->start / 1000.0 + HEADER_READ_NS - 100 > a.write_time) queued++;
      }
      measured_[name + ".queued_wire"] = queued;
      note("port %d: APPLY %d written with %u frames queued by the slot count, at least %u by the frames on the wire",
           port, periods[k].apply, a.queued[port], queued);
    }

    // AFTER A CUT SLOT
    // Every frame queued when a slot is cut is lost, the open frame and the messages that reach
    // the port until its queues are empty are dropped, and the port then carries on. A message
    // after the last one delivered before the cut that may reach the port up to SLOT_FLUSH_NS
    // after it may therefore be missing, and a frame after the cut holds only messages that may
    // have reached the port after it. The messages of a frame that the subscriber rejects are lost
    // with their numbers.
    uint64_t flush_messages = 0;
    for (const SlotCut& c : cuts) {
      int last_before = -1;
      uint64_t number_before = 0;
      for (const PortFrame& f : frames) {
        if (f.wire->start / 1000.0 >= c.time) continue;
        for (int id : f.message_ids) last_before = std::max(last_before, id);
        if (!f.damaged && f.decoded.count) number_before = f.decoded.first_seq + f.decoded.count - 1;
      }
      bool first_after = true;
      for (const PortFrame& f : frames) {
        if (f.wire->start / 1000.0 < c.time || f.message_ids.empty() || f.message_ids[0] < 0) continue;
        if (port_window(f.message_ids[0]).second < c.time - 100)
          fail("port %d frame at %.3f us holds message %d, which reached the port by %.3f us, before the slot cut at "
               "%.3f us emptied the queues", port, f.wire->start / 1e6, f.message_ids[0],
               port_window(f.message_ids[0]).second / 1000, c.time / 1000);
        if (first_after && !f.damaged) {
          measured_["port" + std::to_string(port) + ".slot_gap"] = f.decoded.first_seq - 1 - number_before;
          note("port %d: first frame after the slot cut at %.3f us starts at number %" PRIu64 ", %" PRIu64
               " numbers after the last one before it", port, c.time / 1000, f.decoded.first_seq,
               f.decoded.first_seq - 1 - number_before);
          first_after = false;
        }
      }
      for (auto& list : expected)
        for (Expected& x : list)
          if (x.message > last_before && arrival_of(x.message) <= c.time + SLOT_FLUSH_NS && x.delivery != DROPPED) {
            x.delivery = SENT_OR_DROPPED;
            flush_messages++;
          }
    }
    for (auto& list : expected)
      for (Expected& x : list)
        if (lost_ids.count(x.message) && x.delivery == SENT) x.delivery = SENT_OR_DROPPED;

    if (port == 0) {
      for (const auto& list : delivered)
        for (const Delivered& d : list) port0_seen.insert(d.message);
      port0_damaged = !lost_ids.empty() || !cuts.empty();
    }

    // numbering and completeness
    // After a restart the first message for the port is number 1, whether it is sent or
    // dropped, so a drop at the boundary shows as a gap like any other.
    Range numbers_used;
    bool next_seq_known = true;
    std::vector<int> port_missing;
    for (size_t e = 0; e < numberings; e++) {
      std::vector<int> missing;
      if (e > 0 && delivered[e].empty()) next_seq_known = e + 1 < numberings;
      auto errors = check_port_sequence(expected[e], delivered[e], missing, numbers_used);
      for (size_t i = 0; i < errors.size() && i < 20; i++) fail("port %d: %s", port, errors[i].c_str());
      if (errors.size() > 20) fail("port %d: %zu more numbering errors", port, errors.size() - 20);
      if (!missing.empty() && !plan.drops_allowed) {
        fail("port %d: %zu required messages not delivered, first is message %d (session %u seq %" PRIu64 ")",
             port, missing.size(), missing[0], get32(messages_[missing[0]].data() + 12),
             get48(messages_[missing[0]].data() + 16));
      }
      drops_seen += missing.size();
      port_missing.insert(port_missing.end(), missing.begin(), missing.end());
    }

    // RING MARGIN
    // The delay from a frame's last message at the pins to the frame's end on the wire grows as
    // fast as the port falls behind its input. Its slope is fitted up to the first drop.
    if (s_.mode == "full" && last) {
      double onset = 1e300;
      for (int message : port_missing) onset = std::min(onset, arrival_of(message));
      double n = 0, sx = 0, sy = 0, sxx = 0, sxy = 0, first_delay = -1, last_delay = -1;
      for (const PortFrame& f : frames) {
        if (!f.decoded.errors.empty() || f.message_ids.empty() || f.message_ids.back() < 0) continue;
        double x = sure_arrival_of(f.message_ids.back());
        if (x <= 0 || x >= onset) continue;
        double y = f.wire->end / 1000.0 - x;
        if (first_delay < 0) first_delay = y;
        last_delay = y;
        n++;
        sx += x;
        sy += y;
        sxx += x * x;
        sxy += x * y;
      }
      double slope = n > 2 && n * sxx - sx * sx > 0 ? (n * sxy - sx * sy) / (n * sxx - sx * sx) : 0;
      size_t after = 0;
      for (const auto& list : expected)
        for (const Expected& e : list)
          if (arrival_of(e.message) >= onset) after++;
      double start_ns = traffic_start_ / 1000.0;
      char text[256];
      if (port_missing.empty())
        snprintf(text, sizeof text, "RING %s port %d: behind by %.4f %%, delay %.2f to %.2f us, no drops",
                 s_.name.c_str(), port, 100 * slope, first_delay / 1000, last_delay / 1000);
      else
        snprintf(text, sizeof text,
                 "RING %s port %d: behind by %.4f %%, delay %.2f to %.2f us, first drop %.1f us into traffic, "
                 "%zu of %zu dropped from then on (%.3f %%)",
                 s_.name.c_str(), port, 100 * slope, first_delay / 1000, last_delay / 1000, (onset - start_ns) / 1000,
                 port_missing.size(), after, after ? 100.0 * port_missing.size() / after : 0.0);
      ring_lines_.push_back(text);
      note("%s", text);
      measured_["port" + std::to_string(port) + ".behind_ppm"] = uint64_t(std::max(0.0, slope * 1e6));
      measured_["port" + std::to_string(port) + ".first_drop_us"] =
          port_missing.empty() ? 0 : uint64_t((onset - start_ns) / 1000);
    }

    // frame close reasons and latency
    // A boundary may have closed a frame when its window reaches from the frame's last message
    // to the next frame's first.
    auto boundary_between = [&](const PortFrame& closed, const PortFrame& next) {
      if (closed.period != next.period) return true;
      double after = arrival_of(closed.message_ids.back()), before = port_window(next.message_ids[0]).second;
      for (size_t k = 1; k < periods.size(); k++)
        if (periods[k].earliest <= before && periods[k].latest >= after) return true;
      return false;
    };
    double previous_end = -1e18, ideal_end = -1e18;
    std::string most_key = "port" + std::to_string(port) + ".most_messages";
    measured_[most_key] = std::max<uint64_t>(measured_[most_key], 0);
    for (size_t k = 0; k < frames.size(); k++) {
      const PortFrame& f = frames[k];
      measured_[most_key] = std::max<uint64_t>(measured_[most_key], f.decoded.count);
      if (!f.decoded.errors.empty() || f.message_ids.empty() || f.message_ids.back() < 0) {
        previous_end = f.wire->end / 1000.0;
        ideal_end = std::max(ideal_end, previous_end);
        continue;
      }
      const PortSettings& ps = periods[f.period].port;
      unsigned payload = f.decoded.payload_bytes;
      // The timer of FLUSH_TIMEOUT 1 or 2 expires while the first message is still being
      // written, so the frame ends with that message.
      if ((ps.flush_timeout == 1 || ps.flush_timeout == 2) && f.decoded.count > 1)
        fail("port %d frame %zu holds %u messages, but FLUSH_TIMEOUT %u closes a frame after its first message", port,
             k, f.decoded.count, ps.flush_timeout);
      bool complete = (ps.max_messages && f.decoded.count == ps.max_messages) || ps.max_payload - payload < 24;
      double last_arrival = release_of(sure_arrival_of(f.message_ids.back()), f.message_ids.back());
      double first_arrival = arrival_of(f.message_ids.front());
      double start = f.wire->start / 1000.0;

      if (complete && last_arrival > 0) worst_frame_delay_ = std::max(worst_frame_delay_, start - last_arrival);
      // IDEAL PORT
      // A port that takes each complete frame at its message and sends the same frames back to
      // back shows copies taken late even where the real port never idles.
      double ideal_start = std::max(ideal_end + 96, start);
      if (complete && last_arrival > 0 && !ps.heartbeat) {
        ideal_start = std::max(ideal_end + 96, last_arrival);
        if (start - ideal_start > 1000) {
          late_frames_++;
          if (late_frames_ <= 4)
            note("port %d frame %zu: first byte %.0f ns after an ideal port would send it", port, k,
                 start - ideal_start);
        }
      }
      ideal_end = ideal_start + (f.wire->end - f.wire->start) / 1000.0;

      if (complete && last_arrival > 0 && previous_end + 96 <= last_arrival) {
        double latency = start - last_arrival;
        bool released = last_arrival > sure_arrival_of(f.message_ids.back());
        latency_frames_++;
        released_frames_ += released;
        if (latency > worst_latency_) worst_latency_ = latency;
        if (s_.latency && latency > 1000 && released)
          fail("port %d frame %zu: first byte %.0f ns after the bound for a held message of a rejoining line, counted "
               "from the live line's copy of the message before the held ones", port, k, latency - 1000);
        else if (s_.latency && latency > 1000)
          fail("port %d frame %zu: first byte %.0f ns after the last byte of its completing message", port, k,
               latency);
      }

      if (k + 1 < frames.size() && frames[k + 1].numbering == f.numbering && frames[k + 1].decoded.errors.empty() &&
          frames[k + 1].decoded.first_seq == f.decoded.first_seq + f.decoded.count &&
          !frames[k + 1].message_ids.empty() && frames[k + 1].message_ids[0] >= 0 &&
          !boundary_between(f, frames[k + 1])) {
        int next = frames[k + 1].message_ids[0];
        bool next_too_long = payload + messages_[next].size() > ps.max_payload;
        bool flushed = ps.flush_timeout && latest_arrival_of(next) >= first_arrival + 10.0 * ps.flush_timeout - 600;
        if (!complete && !next_too_long && !flushed)
          fail("port %d frame %zu closed with %u messages and %u bytes for no reason", port, k, f.decoded.count,
               payload);

        // A frame closed because the next message does not fit is completed by that message,
        // and its limit counts from that message's last byte. The numbers follow on, so no drop
        // closed it, and a frame that its flush timeout may have closed earlier is left out.
        double next_arrival = release_of(sure_arrival_of(next), next);
        if (!complete && next_too_long && !flushed && next_arrival > 0 && previous_end + 96 <= next_arrival) {
          double latency = start - next_arrival;
          unfit_frames_++;
          worst_unfit_latency_ = std::max(worst_unfit_latency_, latency);
          if (s_.latency && latency > 1000)
            fail("port %d frame %zu: first byte %.0f ns after the last byte of message %d, which did not fit in it",
                 port, k, latency, next);
        }
      }
      if (!complete && ps.flush_timeout && first_arrival > 0 && previous_end + 96 < first_arrival) {
        double due = first_arrival + 10.0 * ps.flush_timeout + 1500;
        bool next_closed = k + 1 < frames.size() && !frames[k + 1].message_ids.empty() &&
                           frames[k + 1].message_ids[0] >= 0 && arrival_of(frames[k + 1].message_ids[0]) < due;
        if (!next_closed && start > due)
          fail("port %d frame %zu flushed %.0f ns after its first message, FLUSH_TIMEOUT is %u cycles", port, k,
               start - first_arrival, ps.flush_timeout);
      }
      previous_end = f.wire->end / 1000.0;
    }

    // HEARTBEATS
    HeartbeatInputs beat_inputs;
    beat_inputs.port = port;
    beat_inputs.begin = last_reset;
    beat_inputs.end = epoch_end;
    beat_inputs.last = last;
    beat_inputs.first_period_off = last_reset == 0 || system_reset;
    beat_inputs.periods = &periods;
    beat_inputs.frames = &frames;
    beat_inputs.beats = &beats;
    beat_inputs.expected = &expected;
    beat_inputs.earliest = arrival_of;
    beat_inputs.latest = latest_arrival_of;
    beat_inputs.sure = sure_arrival_of;
    beat_inputs.busy = &path_busy;
    beat_inputs.link = &link;
    for (const Damage& d : damages) beat_inputs.template_flips.push_back({d.upset, d.rebuilt, d.word, d.bit});
    check_heartbeats(beat_inputs);

    // port counters
    if (!last) continue;
    uint32_t base = REG_PORT + 0x100 * port + 0x40;
    auto reg = [&](int r) { return registers_.count(base + 4 * r) ? registers_[base + 4 * r] : 0xFFFFFFFFu; };
    // Frames lost behind a cut slot stay counted in FRAMES and MESSAGES.
    if (cuts.empty()) {
      if (reg(FRAMES) != frames.size())
        fail("port %d: FRAMES %u, %zu frames seen", port, reg(FRAMES), frames.size());
      if (reg(MESSAGES_SENT) != messages_seen)
        fail("port %d: MESSAGES %u, %" PRIu64 " messages seen", port, reg(MESSAGES_SENT), messages_seen);
    } else {
      uint64_t lost_messages = reg(MESSAGES_SENT) - messages_seen;
      if (reg(MESSAGES_SENT) < messages_seen + cuts.size() || lost_messages > flush_messages)
        fail("port %d: MESSAGES %u, %" PRIu64 " messages seen and %zu..%" PRIu64 " lost behind cut slots", port,
             reg(MESSAGES_SENT), messages_seen, cuts.size(), flush_messages);
      if (reg(FRAMES) < frames.size() + cuts.size() || reg(FRAMES) - frames.size() > lost_messages)
        fail("port %d: FRAMES %u, %zu frames seen, and %zu..%" PRIu64 " lost behind cut slots", port, reg(FRAMES),
             frames.size(), cuts.size(), lost_messages);
      down_high += flush_messages;
      measured_["port" + std::to_string(port) + ".slot_lost_frames"] = reg(FRAMES) - frames.size();
      measured_["port" + std::to_string(port) + ".slot_lost_messages"] = lost_messages;
      note("port %d: FRAMES %u and MESSAGES %u with %zu frames and %" PRIu64 " messages seen, %" PRIu64
           " messages may be lost behind %zu cut slots", port, reg(FRAMES), reg(MESSAGES_SENT), frames.size(),
           messages_seen, flush_messages, cuts.size());
    }
    measured_["port" + std::to_string(port) + ".slot_cuts"] = cuts.size();
    measured_["port" + std::to_string(port) + ".slot_damaged_frames"] = slot_damaged_frames_[port];
    if (reg(DROPS) != reg(DROPS_RING) + reg(DROPS_SLOT) + reg(DROPS_DOWN) + reg(TABLE_DROPS))
      fail("port %d: DROPS %u is not the sum of its causes %u + %u + %u + %u", port, reg(DROPS), reg(DROPS_RING),
           reg(DROPS_SLOT), reg(DROPS_DOWN), reg(TABLE_DROPS));
    if (!plan.drops_allowed && (reg(DROPS) != reg(DROPS_DOWN) + reg(TABLE_DROPS) || reg(DROPS_DOWN) < down_low ||
                                reg(DROPS_DOWN) > down_high))
      fail("port %d: DROPS %u and DROPS_DOWN %u, model %" PRIu64 "..%" PRIu64 " for the port disabled or blocked", port, reg(DROPS),
           reg(DROPS_DOWN), down_low, down_high);
    measured_["port" + std::to_string(port) + ".TABLE_DROPS"] = reg(TABLE_DROPS);
    table_drops_[port] = Range();
    table_drops_[port].add(table_low);
    table_drops_[port].add(table_high);
    if (reg(TABLE_DROPS) < table_low || reg(TABLE_DROPS) > table_high)
      fail("port %d: TABLE_DROPS %u, model %" PRIu64 "..%" PRIu64, port, reg(TABLE_DROPS), table_low, table_high);
    if (table_high) note("port %d: TABLE_DROPS %u, model %" PRIu64 "..%" PRIu64, port, reg(TABLE_DROPS), table_low, table_high);
    measured_["port" + std::to_string(port) + ".damaged_frames"] = damaged_frames_[port];
    measured_["port" + std::to_string(port) + ".damaged_heartbeats"] = damaged_beats_[port];
    if (down_high) note("port %d: DROPS_DOWN %u, model %" PRIu64 "..%" PRIu64, port, reg(DROPS_DOWN), down_low, down_high);
    if (plan.expect_drops && reg(DROPS) == 0) fail("port %d: no drops although the case forces them", port);
    uint64_t next_seq = (uint64_t(reg(NEXT_SEQ_HI)) << 32) | reg(NEXT_SEQ_LO);
    if (!next_seq_known)
      note("port %d: NEXT_SEQ %" PRIu64 " not checked, no message was taken after the last restart", port, next_seq);
    else if (!numbers_used.contains(next_seq - 1))
      fail("port %d: NEXT_SEQ %" PRIu64 ", expected %s + 1", port, next_seq, numbers_used.text().c_str());
    uint64_t counted = cuts.empty() ? messages_seen : reg(MESSAGES_SENT);
    if (numberings == 1 && next_seq - 1 != counted + reg(DROPS))
      fail("port %d: NEXT_SEQ %" PRIu64 " does not match %" PRIu64 " sent and %u dropped", port, next_seq,
           counted, reg(DROPS));
    measured_["port" + std::to_string(port) + ".TYPE_FILTERED"] = reg(TYPE_FILTERED);
    if (reg(TYPE_FILTERED) < filtered_low || reg(TYPE_FILTERED) > filtered_high)
      fail("port %d: TYPE_FILTERED %u, model %" PRIu64 "..%" PRIu64, port, reg(TYPE_FILTERED), filtered_low,
           filtered_high);
    note("port %d: TYPE_FILTERED %u, model %" PRIu64 "..%" PRIu64, port, reg(TYPE_FILTERED), filtered_low,
         filtered_high);
    measured_["port" + std::to_string(port) + ".DROPS"] = reg(DROPS);
    measured_["port" + std::to_string(port) + ".DROPS_RING"] = reg(DROPS_RING);
    measured_["port" + std::to_string(port) + ".DROPS_SLOT"] = reg(DROPS_SLOT);
    measured_["port" + std::to_string(port) + ".DROPS_DOWN"] = reg(DROPS_DOWN);
    measured_["port" + std::to_string(port) + ".FRAMES"] = frames.size();
    // from the first frame's start to the last frame's end, so the ring's backlog counts against the port
    if (!frames.empty() && frames.back().wire->end > frames.front().wire->start)
      port_rate_[port] = messages_seen / ((frames.back().wire->end - frames.front().wire->start) / 1e12);
    note("port %d: %zu frames, %" PRIu64 " messages (%.3f million per second), %u drops", port, frames.size(),
         messages_seen, port_rate_[port] / 1e6, reg(DROPS));
    delivered_total_ += messages_seen;
    drops_total_ += reg(DROPS);
    (void)drops_seen;
  }

  // EXPECTED_SEQ over the last epoch, within one session
  if (last) {
    std::map<int, std::pair<uint32_t, uint64_t>> numbers;
    for (int line = 0; line < 2; line++)
      for (const LineMessage& m : line_model[line].messages)
        if (m.message >= 0) numbers[m.message] = {m.session, m.seq};
    LatchModel& model = latch_model_[8];
    model = LatchModel();
    model.known = true;
    std::set<uint32_t> sessions;
    for (const auto& [message, required] : envelope.messages) {
      auto it = numbers.find(message);
      if (it == numbers.end()) {
        model.known = false;
        continue;
      }
      sessions.insert(it->second.first);
      model.possible.push_back({arrival_of(message), it->second.second + 1});
      if (required) model.sure.push_back({port_window(message).second, it->second.second + 1});
    }
    model.known &= sessions.size() <= 1;
    running_maximum(model.sure);
    running_maximum(model.possible);
  }

  if (!last) return;

  // LINE COUNTERS
  uint64_t taken = 0, duplicates = 0, stale = 0, flushed = 0;
  for (int line = 0; line < 2; line++) {
    uint32_t base = line ? REG_LINE_B : REG_LINE_A;
    const LineModel& lm = line_model[line];
    for (int c = 0; c < LINE_COUNTER_COUNT; c++) {
      uint32_t value = registers_.count(base + 4 * c) ? registers_[base + 4 * c] : 0xFFFFFFFFu;
      measured_[std::string(line_names[line]) + "." + line_counter_names[c]] = value;
      if (c == TAKEN) taken += value;
      if (c == DUPLICATES) duplicates += value;
      if (c == STALE) stale += value;
      if (c == FLUSHED) flushed += value;
      bool compared = c != TAKEN && c != DUPLICATES && c != STALE && c != FLUSHED && c != LINE_DOWN && c != RX_ERRORS;
      if (compared && lm.exact && !lm.tap_frames && !lm.either_frames && value != lm.counts[c])
        fail("line %s %s is %u, model %" PRIu64, line_names[line], line_counter_names[c], value, lm.counts[c]);
      if (compared && lm.exact && !lm.tap_frames && lm.either_frames &&
          (value < lm.counts[c] || value > lm.counts[c] + lm.either_extra[c]))
        fail("line %s %s is %u, model %" PRIu64 "..%" PRIu64 " with %u frames near an APPLY of the feed settings",
             line_names[line], line_counter_names[c], value, lm.counts[c], lm.counts[c] + lm.either_extra[c],
             lm.either_frames);
    }

    measured_[std::string(line_names[line]) + ".tap_frames"] = lm.tap_frames;

    // A frame that met a tap step may arrive damaged, and is then still counted in RX_FRAMES
    // and shows a bad FCS or RX_ER. Each other counter lies between the clean frames' count
    // and that count with every such frame intact, plus at most one packet error and one
    // message error for each damaged frame.
    if (lm.exact && lm.tap_frames) {
      auto value = [&](int c) {
        return uint64_t(registers_.count(base + 4 * c) ? registers_[base + 4 * c] : 0xFFFFFFFFu);
      };
      uint64_t status = value(RX_FCS_ERRORS) + value(RX_ERRORS);
      uint64_t status_clean = lm.counts[RX_FCS_ERRORS] + lm.counts[RX_ERRORS];
      uint64_t damaged = status > status_clean ? status - status_clean : 0;
      auto bound = [&](const char* what, uint64_t got, uint64_t low, uint64_t high) {
        if (got < low || got > high)
          fail("line %s %s is %" PRIu64 ", %" PRIu64 "..%" PRIu64 " with %u frames at a tap step", line_names[line],
               what, got, low, high, lm.tap_frames);
      };
      for (int c : {FILTERED, IP_ERRORS, PKT_CRC_ERRORS, MSG_CRC_ERRORS, MALFORMED, MESSAGES,
                    BUFFER_DROPS, DISCARDED}) {
        uint64_t high = lm.counts[c] + lm.tap_counts[c];
        if (c == DISCARDED) high += lm.tap_messages;
        if (c == FILTERED || c == IP_ERRORS || c == PKT_CRC_ERRORS || c == MSG_CRC_ERRORS || c == MALFORMED)
          high += damaged;
        bound(line_counter_names[c], value(c), lm.counts[c], high);
      }
      bound("RX_FRAMES", value(RX_FRAMES), lm.counts[RX_FRAMES] + lm.tap_frames, lm.counts[RX_FRAMES] + lm.tap_frames);
      bool changed = value(MESSAGES) != lm.counts[MESSAGES] + lm.tap_counts[MESSAGES];
      for (int c : {FILTERED, IP_ERRORS, PKT_CRC_ERRORS, MSG_CRC_ERRORS, MALFORMED, DISCARDED})
        changed |= value(c) != lm.counts[c] + lm.tap_counts[c];
      if (changed && !damaged)
        fail("line %s: frames at a tap step lost messages with no FCS error or RX_ER counted", line_names[line]);
      bound("RX_FCS_ERRORS", value(RX_FCS_ERRORS), lm.counts[RX_FCS_ERRORS],
            lm.counts[RX_FCS_ERRORS] + lm.tap_frames);
      bound("packet errors", value(FILTERED) + value(IP_ERRORS) + value(PKT_CRC_ERRORS),
            lm.counts[FILTERED] + lm.counts[IP_ERRORS] + lm.counts[PKT_CRC_ERRORS],
            lm.counts[FILTERED] + lm.counts[IP_ERRORS] + lm.counts[PKT_CRC_ERRORS] + lm.tap_counts[FILTERED] +
                lm.tap_counts[IP_ERRORS] + lm.tap_counts[PKT_CRC_ERRORS] + damaged);
      bound("message errors", value(MSG_CRC_ERRORS) + value(MALFORMED),
            lm.counts[MSG_CRC_ERRORS] + lm.counts[MALFORMED],
            lm.counts[MSG_CRC_ERRORS] + lm.counts[MALFORMED] + lm.tap_counts[MSG_CRC_ERRORS] +
                lm.tap_counts[MALFORMED] + damaged);
      note("line %s: %u frames met a tap step or a count outside the window, %" PRIu64 " show a bad status",
           line_names[line], lm.tap_frames, damaged);
    }
    std::string values;
    for (int c = 0; c < LINE_COUNTER_COUNT; c++)
      values += std::string(" ") + line_counter_names[c] + " " + std::to_string(measured_[std::string(line_names[line]) + "." + line_counter_names[c]]);
    note("line %s:%s", line_names[line], values.c_str());
    if (!lm.exact) note("line %s counters not compared: frames cut by a clock stop or reset", line_names[line]);
    if (lm.either_frames)
      note("line %s: %u frames may meet the feed settings of either side of an APPLY", line_names[line], lm.either_frames);
  }
  if (!envelope.taken.contains(taken)) fail("TAKEN A + B is %" PRIu64 ", model %s", taken, envelope.taken.text().c_str());
  if (line_model[0].exact && line_model[1].exact) {
    if (!envelope.duplicates.contains(duplicates))
      fail("DUPLICATES A + B is %" PRIu64 ", model %s", duplicates, envelope.duplicates.text().c_str());
    if (!envelope.stale.contains(stale)) fail("STALE A + B is %" PRIu64 ", model %s", stale, envelope.stale.text().c_str());
    if (!envelope.flushed.contains(flushed))
      fail("FLUSHED A + B is %" PRIu64 ", model %s", flushed, envelope.flushed.text().c_str());
  }

  // ARBITER REGISTERS
  auto arb = [&](int r) { return registers_.count(REG_ARBITER + 4 * r) ? registers_[REG_ARBITER + 4 * r] : 0xFFFFFFFFu; };
  const char* arb_names[] = {"GAPS", "GAP_MESSAGES", "RESYNCS", "SESSION_CHANGES", "UNMATCHED", "EXPECTED_SESSION",
                             "EXPECTED_SEQ_HI", "EXPECTED_SEQ_LO", "GAP_LOG_COUNT", "LINE_STATE"};
  for (int r = 0; r <= LINE_STATE; r++) measured_[arb_names[r]] = arb(r);
  // The model takes the messages whose descriptor may fail as all delivered or all lost, and each
  // discarded descriptor can split one gap in two or open one of its own.
  uint32_t discarded_total = 0;
  for (const IntegrityRead& r : integrity_reads_)
    if (r.final && r.what == "end of the case")
      for (int line = 0; line < 2; line++)
        if (r.words[DESC_ERRORS_A + line] != NOT_READY) discarded_total += r.words[DESC_ERRORS_A + line];
  if (!envelope.gaps.contains(arb(GAPS)) &&
      !(discarded_total && arb(GAPS) >= envelope.gaps.low && arb(GAPS) <= envelope.gaps.high + discarded_total))
    fail("GAPS %u, model %s%s", arb(GAPS), envelope.gaps.text().c_str(),
         discarded_total ? (" and " + std::to_string(discarded_total) + " discarded descriptors").c_str() : "");
  // GAP_MESSAGES adds each count as the gap log holds it, saturated at 0xFFFFFFFF, and wraps.
  // Variants whose sums lie either side of a wrap leave the range wide.
  if (!envelope.gap_register.contains(arb(GAP_MESSAGES)))
    fail("GAP_MESSAGES %u, model %s (%s before saturation)", arb(GAP_MESSAGES), envelope.gap_register.text().c_str(),
         envelope.gap_messages.text().c_str());
  // On a line alone every discarded descriptor is a message lost, so the gaps count it. The line
  // is alone when the other one delivers nothing from before its first descriptor upset on, or
  // when the other line carries none of the messages whose descriptor may have failed. A line
  // lost or regained during the traffic leaves the model's gap count a range, so the count is
  // then checked at the subscriber only (below).
  for (int line = 0; line < 2; line++) {
    if (!line_model[line].descriptor_messages) continue;
    double first = 1e300;
    for (const Upset& u : upsets_)
      if (u.memory == MEMORY_DESCRIPTOR && int(u.unit) == line && u.time >= last_reset) first = std::min(first, u.time);
    bool alone = true;
    for (const LineMessage& m : line_model[line ^ 1].messages) alone &= m.arrival < first - DESCRIPTOR_BEFORE_NS;
    bool steady = true;
    for (const LineEvent& e : events) steady &= e.time + last_reset < traffic_start_ / 1000.0 + 1000;
    alone |= line_model[line].descriptor_unique;
    if (!alone || !steady) continue;
    uint32_t discarded = 0;
    for (const IntegrityRead& r : integrity_reads_)
      if (r.final && r.what == "end of the case") discarded = r.words[DESC_ERRORS_A + line];
    if (arb(GAP_MESSAGES) != envelope.gap_messages.low + discarded)
      fail("GAP_MESSAGES %u with line %s alone, the %" PRIu64 " of the model with every descriptor good and %u "
           "discarded descriptors", arb(GAP_MESSAGES), line_names[line], envelope.gap_messages.low, discarded);
  }
  // GAPS AT THE SUBSCRIBER
  // Where port 0 takes every message and drops none, every message between the first and the last
  // it delivered that it did not deliver is a message the arbiter skipped, so GAP_MESSAGES and
  // the gap log must describe exactly the runs missing at the subscriber. Cases with descriptor
  // upsets are checked this way, because there the model leaves the gaps open.
  bool descriptor_upsets = false;
  for (const Upset& u : upsets_) descriptor_upsets |= u.memory == MEMORY_DESCRIPTOR && u.time >= last_reset;
  uint32_t port0_drops = registers_.count(REG_PORT + 0x40 + 4 * DROPS) ? registers_[REG_PORT + 0x40 + 4 * DROPS] : ~0u;
  if (descriptor_upsets && s_.bitmap == "all" && !s_.ports[0].masked && s_.unknown == 0 && s_.rollovers.empty() &&
      port0_drops == 0 && !port0_damaged && arb(RESYNCS) == 0 && arb(SESSION_CHANGES) == 0 && !port0_seen.empty()) {
    std::vector<std::pair<uint64_t, uint64_t>> runs;  // first missing feed number, count
    uint64_t missing = 0;
    for (int id = *port0_seen.begin(); id <= *port0_seen.rbegin(); id++) {
      if (port0_seen.count(id)) continue;
      uint64_t seq = get48(messages_[size_t(id)].data() + 16);
      missing++;
      if (!runs.empty() && runs.back().first + runs.back().second == seq) runs.back().second++;
      else runs.push_back({seq, 1});
    }
    measured_["subscriber_gap_messages"] = missing;
    note("subscriber: %" PRIu64 " messages missing on port 0 in %zu runs, GAP_MESSAGES %u, GAPS %u", missing,
         runs.size(), arb(GAP_MESSAGES), arb(GAPS));
    if (missing != arb(GAP_MESSAGES) || runs.size() != arb(GAPS))
      fail("GAP_MESSAGES %u and GAPS %u, but port 0 misses %" PRIu64 " messages in %zu runs", arb(GAP_MESSAGES),
           arb(GAPS), missing, runs.size());
    for (size_t n = 0; n < runs.size() && n < std::min(arb(GAP_LOG_COUNT), 8u); n++) {
      uint32_t address = REG_GAP_LOG + 16 * uint32_t(n);
      uint64_t first = uint64_t(registers_[address + 4]) << 32 | registers_[address + 8];
      if (first != runs[n].first || registers_[address + 12] != runs[n].second)
        fail("gap log entry %zu gives %u from %" PRIu64 ", port 0 misses %" PRIu64 " from %" PRIu64, n,
             registers_[address + 12], first, runs[n].second, runs[n].first);
    }
  }
  if (!envelope.resyncs.contains(arb(RESYNCS))) fail("RESYNCS %u, model %s", arb(RESYNCS), envelope.resyncs.text().c_str());
  if (!envelope.session_changes.contains(arb(SESSION_CHANGES)))
    fail("SESSION_CHANGES %u, model %s", arb(SESSION_CHANGES), envelope.session_changes.text().c_str());
  if (arb(GAP_LOG_COUNT) != arb(GAPS)) fail("GAP_LOG_COUNT %u but GAPS %u", arb(GAP_LOG_COUNT), arb(GAPS));
  if (arb(UNMATCHED) < total_unmatched_low || arb(UNMATCHED) > total_unmatched_high)
    fail("UNMATCHED %u, model %" PRIu64 "..%" PRIu64, arb(UNMATCHED), total_unmatched_low, total_unmatched_high);
  if (!envelope.line_state.contains(arb(LINE_STATE)))
    fail("LINE_STATE 0x%x, model %s", arb(LINE_STATE), envelope.line_state.text().c_str());
  unsigned up;

  // gap log entries as read, for expectations such as gap_log0.count
  for (uint32_t n = 0; n < std::min(arb(GAP_LOG_COUNT), 8u); n++) {
    uint32_t address = REG_GAP_LOG + 16 * n;
    std::string name = "gap_log" + std::to_string(n);
    measured_[name + ".session"] = registers_[address];
    measured_[name + ".first"] = uint64_t(registers_[address + 4]) << 32 | registers_[address + 8];
    measured_[name + ".count"] = registers_[address + 12];
  }

  // gap log, when every timing variant agrees
  bool agree = true;
  for (const auto& log : envelope.gap_logs)
    if (log.size() != envelope.gap_logs[0].size()) agree = false;
  if (agree && !envelope.gap_logs.empty()) {
    const auto& log = envelope.gap_logs[0];
    for (size_t n = 0; n < log.size() && n < 8; n++) {
      uint32_t address = REG_GAP_LOG + 16 * uint32_t(n);
      uint32_t words[4] = {log[n].session, uint32_t(log[n].first >> 32), uint32_t(log[n].first),
                           uint32_t(std::min<uint64_t>(log[n].count, 0xFFFFFFFFu))};
      bool same_everywhere = true;
      for (const auto& other : envelope.gap_logs)
        same_everywhere &= other[n].first == log[n].first && other[n].count == log[n].count;
      if (!same_everywhere) continue;
      for (int i = 0; i < 4; i++)
        if (registers_[address + 4 * i] != words[i])
          fail("gap log entry %zu word %d is 0x%08x, model 0x%08x", n, i, registers_[address + 4 * i], words[i]);
    }
  }

  // GLOBAL REGISTERS
  measured_["HOST_ERROR"] = registers_[REG_HOST_ERROR];
  measured_["IRQ_STATUS"] = registers_[REG_IRQ_STATUS];
  measured_["STATUS"] = registers_[REG_STATUS];
  if (registers_[REG_ID] != ID_VALUE) fail("ID 0x%08x", registers_[REG_ID]);
  measured_["VERSION"] = registers_[REG_VERSION];
  if (registers_[REG_VERSION] != VERSION_VALUE)
    fail("VERSION 0x%08x, expected 0x%08x", registers_[REG_VERSION], VERSION_VALUE);
  bool refused = registers_[REG_HOST_ERROR] >> 3 & 1;
  if (refused ? !refusal_possible_ : refusal_sure_)
    fail("HOST_ERROR bit 3 is %d, but the model refused %s TYPE_PORTS write since the bit was last cleared",
         int(refused), refusal_sure_ ? "a" : "no");
  uint32_t status = registers_[REG_STATUS];
  // The host copy of line_up lags the monitor by its own register, and the word is sampled
  // before the transfer ends, so a change within 1 us before the end allows either value.
  uint64_t read_end = register_time_[REG_STATUS];
  up = probe_at(probes_, read_end) >> 5 & 3;
  bool changing = probe_changes(probes_, 3u << 5, read_end > 1000000 ? read_end - 1000000 : 0, read_end);
  unsigned up_before = probe_at(probes_, read_end > 1000000 ? read_end - 1000000 : 0) >> 5 & 3;
  if ((status & 3) != up && !(changing && (status & 3) == up_before))
    fail("STATUS line up bits %u, expected %u", status & 3, up);
  for (int port = 0; port < 8; port++) {
    int blocked = sub_link_blocked(sub_link(port), read_end / 1000.0 - 1000, read_end / 1000.0);
    if (blocked >= 0 && (status >> (8 + port) & 1) != unsigned(!blocked))
      fail("STATUS subscriber link bit of port %d is %u, expected %d", port, status >> (8 + port) & 1, !blocked);
  }

  // STATISTICS
  // A counter with messages that only some timing variants take must lie between the sure and
  // the possible count.
  unsigned checked = 0, doubtful_count = 0, wrong = 0, counted = 0;
  uint64_t total = 0;
  uint64_t excluded_total = 0, excluded_sure = 0, excluded_possible = 0;
  for (unsigned i : stats_read_) {
    auto it = instrument_counts_.find(i);
    uint64_t expected = it == instrument_counts_.end() ? 0 : it->second.first;
    bool doubtful = it != instrument_counts_.end() && it->second.second;
    if (!registers_.count(REG_STATS + 4 * i)) {
      fail("statistics of instrument %u not read", i);
      continue;
    }
    uint32_t value = registers_[REG_STATS + 4 * i];
    measured_["stats." + std::to_string(i)] = value;
    total += value;
    if (value) counted++;
    bool changed = false;
    if (stats_events_.count(i))
      for (const StatsEvent& e : stats_events_[i]) changed |= e.kind != 1;
    if (changed) {
      // a counter that the host wrote or an upset reached is followed through its events
      uint64_t sure = instrument_sure_.count(i) ? instrument_sure_[i] : 0;
      Range base;
      base.add(sure);
      base.add(expected);
      bool exact = true;
      check_stats_events(i, value, base, exact);
      excluded_total += value;
      excluded_sure += sure;
      excluded_possible += expected;
      (exact ? checked : doubtful_count)++;
      continue;
    }
    if (doubtful) {
      doubtful_count++;
      uint64_t sure = instrument_sure_.count(i) ? instrument_sure_[i] : 0;
      if ((value < sure || value > expected) && wrong++ < 20)
        fail("statistics of instrument %u: %u, model %" PRIu64 "..%" PRIu64, i, value, sure, expected);
      continue;
    }
    checked++;
    if (value != uint32_t(expected) && wrong++ < 20)
      fail("statistics of instrument %u: %u, model %" PRIu64, i, value, expected);
  }
  if (wrong > 20) fail("statistics of %u more instruments differ from the model", wrong - 20);

  // Every taken message whose symbol was found counts once, whatever the timing, and a table
  // error counts nowhere. The statistics RAM keeps its counts through a core reset and the line
  // counters do not. Counters that the host wrote or an upset reached are left out of the sum,
  // with the messages that the model gives them.
  uint32_t table_errors = 0;
  for (const IntegrityRead& r : integrity_reads_)
    if (r.final && r.what == "end of the case") table_errors = r.words[TABLE_ERRORS];
  uint64_t found = taken - arb(UNMATCHED) - table_errors;
  bool core_reset_seen = !core_resets_.empty();
  uint64_t rest = total - excluded_total;
  uint64_t found_low = found > excluded_possible ? found - excluded_possible : 0;
  uint64_t found_high = found > excluded_sure ? found - excluded_sure : 0;
  if (core_reset_seen ? rest < found_low : rest < found_low || rest > found_high)
    fail("statistics add up to %" PRIu64 ", TAKEN less UNMATCHED and TABLE_ERRORS is %" PRIu64 "%s", total, found,
         excluded_total ? " with the counters that were written or flipped left out" : "");
  for (const auto& [instrument, entry] : instrument_counts_)
    if (entry.first && !std::binary_search(stats_read_.begin(), stats_read_.end(), instrument))
      fail("instrument %u counted by the model but not read", instrument);
  measured_["stats_read"] = stats_read_.size();
  measured_["stats_checked"] = checked;
  measured_["stats_doubtful"] = doubtful_count;
  measured_["stats_nonzero"] = counted;
  measured_["stats_total"] = total;
  measured_["stats_spacing"] = stats_spacing_;
  stats_line_ = "STATS " + s_.name + ": " + std::to_string(stats_read_.size()) + " counters read, " +
                std::to_string(checked) + " equal to the model, " + std::to_string(doubtful_count) +
                " within its range, " + std::to_string(counted) + " non-zero, " + std::to_string(total) +
                " messages counted, closest updates of one counter " + std::to_string(stats_spacing_) + " cycles";
  note("%s", stats_line_.c_str());
}

// INTEGRITY CHECK
// The model lists every report that the upsets, injections and failing words allow, each with
// the earliest time it can reach the registers and, where it is sure, the time by which it has:
// lookups of failing slots and type copies (from the epochs), scrub reads within one sweep of a
// word going bad, increments and host reads of failing counters, header builds from a failing
// template word and discarded descriptors. Every read of the integrity registers is checked
// against the reports since the bits were last cleared.
void Testbench::check_integrity() {
  struct Span {
    double start, end;                    // ns
  };
  std::vector<Span> core_resets, system_resets;
  for (size_t i = 1; i < probes_.size(); i++) {
    unsigned before = probes_[i - 1].value, value = probes_[i].value;
    for (int bit = 0; bit < 2; bit++) {
      auto& list = bit ? core_resets : system_resets;
      unsigned mask = 1u << bit;
      if (!(before & mask) && (value & mask)) list.push_back({probes_[i].time / 1000.0, 1e300});
      if ((before & mask) && !(value & mask) && !list.empty()) list.back().end = probes_[i].time / 1000.0;
    }
  }
  if (!probes_.empty() && (probes_[0].value & 2)) {
    double end = 1e300;
    for (const ProbeEvent& p : probes_)
      if (!(p.value & 2)) {
        end = p.time / 1000.0;
        break;
      }
    core_resets.insert(core_resets.begin(), {0, end});
  }
  auto epoch_start = [&](double time) {
    double start = 0;
    for (const Span& r : core_resets)
      if (r.end <= time) start = r.end;
      else if (r.start <= time) start = 1e300;
    return start;
  };
  auto runs = [&]() {
    std::vector<Span> list;
    for (size_t k = 0; k < core_resets.size(); k++)
      list.push_back({core_resets[k].end, k + 1 < core_resets.size() ? core_resets[k + 1].start : 1e300});
    return list;
  }();

  // SCRUB
  // A word that fails from some time in [start_low, start_high] to some time in [end_low,
  // end_high] is read by the scrub at least once in every sweep, in every run of the core.
  struct BadSpan {
    double start_low, start_high, end_low, end_high;
    double scrub_from = -1e300;           // the scrub cannot read the word before this
  };
  double final_from = 1e300, final_to = 1e300;
  for (const IntegrityRead& r : integrity_reads_)
    if (r.final && r.what == "end of the case") {
      final_from = r.from;
      final_to = r.to;
    }
  Range scrub_errors;
  scrub_errors.add(0);
  uint64_t scrub_low = 0, scrub_high = 0;
  auto scrub = [&](int memory, unsigned address, const std::vector<BadSpan>& spans, const char* what) {
    unsigned value = 0x01000000 | address;
    for (const BadSpan& b : spans) {
      for (const Span& run : runs) {
        double from = std::max({b.start_low, b.scrub_from, run.start}), to = std::min(b.end_high, run.end);
        if (to <= from) continue;
        // one report that may come at any time of the span, and one that surely comes in every
        // sweep of it, so that a clear in the middle is followed by the next report
        auto matches = [value](uint32_t v) { return (v & 0x01003FFF) == value; };
        reports_.push_back({memory, unsigned(memory), matches, std::string(what) + " by the scrub", from, to, false});
        double sure_from = std::max(b.start_high, run.start);
        double sure_to = std::min({b.end_low, run.end, now_ / 1000.0});
        for (double t = sure_from; t + SWEEP_MAX_NS <= sure_to; t += SWEEP_MAX_NS / 4)
          reports_.push_back({memory, unsigned(memory), matches, std::string(what) + " by the scrub",
                              std::max(t, b.scrub_from), t + SWEEP_MAX_NS, true});
      }
      double run_start = epoch_start(final_from);
      double low = std::min(b.end_low, final_from) - std::max(b.start_high, run_start);
      double high = std::min(b.end_high, final_to) - std::max(b.start_low, run_start);
      if (low > 0) scrub_low += uint64_t(low / SWEEP_MAX_NS);
      if (high > 0) scrub_high += uint64_t(high / SWEEP_MIN_NS) + 1;
    }
  };

  // failing slots, from the unit's table versions
  std::set<unsigned> slots;
  for (const Upset& u : upsets_)
    if (u.memory == MEMORY_SYMBOL) slots.insert((u.unit / 5) << 13 | u.address << 3 | u.unit % 5);
  for (unsigned index : slot_injected_) slots.insert(index);
  for (unsigned index : slots) {
    std::vector<BadSpan> spans;
    const auto& versions = history_.versions;
    for (size_t v = 0; v < versions.size(); v++) {
      bool bad = !slot_good(versions[v].table.at(index));
      bool was = v > 0 && !slot_good(versions[v - 1].table.at(index));
      double low = v ? versions[v].earliest : 0, high = v ? versions[v - 1].latest : 0;
      if (bad && !was) spans.push_back({low, high, 1e300, 1e300});
      if (!bad && was) {
        spans.back().end_low = low;
        spans.back().end_high = high;
      }
    }
    // The scrub reads one bucket a cycle at most, so a slot flipped while the scrub was d buckets
    // short of it is read no sooner than d core cycles later. A read issued in the last three
    // cycles may still be in flight and see the flip.
    for (BadSpan& b : spans)
      for (const Upset& u : upsets_) {
        if (u.memory != MEMORY_SYMBOL || u.probe == ~0u || ((u.unit / 5) << 13 | u.address << 3 | u.unit % 5) != index ||
            std::abs(u.time - b.start_low) > 1)
          continue;
        unsigned distance = (u.address - u.probe) & 0x3FF;
        if (distance < 1021) b.scrub_from = u.time + distance * CORE_PERIOD_NS;
      }
    char what[64];
    snprintf(what, sizeof what, "slot 0x%04x", index);
    scrub(MEMORY_SYMBOL, index, spans, what);
  }

  // failing type copies, from the replay of the type table
  for (const auto& [type, states] : type_states_)
    for (unsigned copy = 0; copy < 2; copy++) {
      std::vector<BadSpan> spans;
      for (size_t i = 0; i < states.size(); i++) {
        int bad = states[i].bad[copy];
        int was = i ? states[i - 1].bad[copy] : 0;
        double at = std::max(0.0, states[i].time);
        if (bad != 0 && was == 0) spans.push_back({at, bad == 1 ? at + REPORT_SLACK_NS : 1e300, 1e300, 1e300});
        if (bad == 1 && was == -1 && !spans.empty()) spans.back().start_high = at + REPORT_SLACK_NS;
        if (bad != 1 && was == 1 && !spans.empty()) spans.back().end_low = at;
        if (bad == 0 && was != 0 && !spans.empty()) spans.back().end_high = at + REPORT_SLACK_NS;
      }
      char what[64];
      snprintf(what, sizeof what, "type %u copy %u", type, copy);
      scrub(MEMORY_TYPE, copy << 8 | type, spans, what);
    }
  scrub_errors = Range();
  scrub_errors.add(scrub_low);
  scrub_errors.add(scrub_high);

  // COUNTERS
  // A counter fails from its upset until the host writes it. Each increment and each host read
  // sent in full while it fails is reported.
  for (const auto& [instrument, events] : stats_events_) {
    std::vector<StatsEvent> sorted = events;
    std::sort(sorted.begin(), sorted.end(), [](const StatsEvent& a, const StatsEvent& b) { return a.from < b.from; });
    unsigned address = instrument;
    for (size_t k = 0; k < sorted.size(); k++) {
      if (sorted[k].kind != 2) continue;
      double bad_from = sorted[k].from, good_low = 1e300, good_high = 1e300;
      for (size_t j = k + 1; j < sorted.size(); j++)
        if (sorted[j].kind == 0) {
          good_low = sorted[j].from;
          good_high = sorted[j].to;
          break;
        }
      char text[64];
      snprintf(text, sizeof text, "counter %u", instrument);
      auto matches = [address](uint32_t v) { return (v & 0x01003FFF) == address; };
      if (stats_updates_.count(instrument))
        for (const Update& u : stats_updates_[instrument])
          if (u.latest >= bad_from && u.earliest <= good_high)
            reports_.push_back({MEMORY_STATS, 2, matches, std::string(text) + " incremented", std::max(u.earliest, bad_from),
                                u.latest + REPORT_SLACK_NS, u.sure && u.earliest > bad_from && u.latest < good_low});
      for (const StatsEvent& e : sorted)
        if (e.kind == 1 && e.to >= bad_from && e.from <= good_high)
          reports_.push_back({MEMORY_STATS, 2, matches, std::string(text) + " read", e.to, e.to + REPORT_SLACK_NS,
                              e.from > bad_from && e.to + REPORT_SLACK_NS < good_low});
    }
  }

  // TEMPLATES
  // The first header built from the failing word reports it, and the rebuild that follows
  // shows as an apply_boundary pulse that pairs with no APPLY.
  std::set<std::pair<unsigned, double>> template_upsets;
  for (const Upset& u : upsets_)
    if (u.memory == MEMORY_TEMPLATE) template_upsets.insert({u.unit, u.time});
  for (const auto& [port, time] : template_upsets) {
    unsigned word = 0;
    for (const Upset& u : upsets_)
      if (u.memory == MEMORY_TEMPLATE && u.unit == port && u.time == time) word = (u.address - TEMPLATE_FIRST_ROW) % TEMPLATE_ROWS;
    double rebuilt = 1e300;
    for (const BoundaryPulse& pulse : pulses_[port])
      if (!pulse.paired && pulse.time > time) {
        rebuilt = pulse.time;
        break;
      }
    bool later_frames = false;
    for (const SubWireFrame& f : receiver_[port].frames) later_frames |= f.start / 1000.0 > time + 20000;
    if (rebuilt > 1e299 && later_frames)
      fail("port %u: no template rebuild after the template upset at %.3f us, though frames were sent after it", port,
           time / 1000);
    char text[64];
    snprintf(text, sizeof text, "port %u template word %u", port, word);
    reports_.push_back({MEMORY_TEMPLATE, 5,
                        [port, word](uint32_t v) {
                          unsigned row = v & 0x3FF;
                          return (v & 0x01002000) == 0 && (v >> 10 & 7) == port && row >= TEMPLATE_FIRST_ROW &&
                                 (row - TEMPLATE_FIRST_ROW) % TEMPLATE_ROWS == word &&
                                 (row - TEMPLATE_FIRST_ROW) / TEMPLATE_ROWS < TEMPLATE_AREAS;
                        },
                        text, time, rebuilt, rebuilt < 1e299});
    measured_["port" + std::to_string(port) + ".template_rebuilt_ns"] = rebuilt < 1e299 ? uint64_t(rebuilt - time) : 0;
  }

  // DESCRIPTORS
  // A discard counted in DESC_ERRORS was surely reported before the final read.
  for (const IntegrityRead& r : integrity_reads_)
    if (r.final && r.what == "end of the case")
      for (int line = 0; line < 2; line++) {
        if (r.words[DESC_ERRORS_A + line] == 0 || r.words[DESC_ERRORS_A + line] == NOT_READY) continue;
        double first = 1e300;
        for (const Upset& u : upsets_)
          if (u.memory == MEMORY_DESCRIPTOR && int(u.unit) == line) first = std::min(first, u.time);
        if (first > 1e299) {
          fail("DESC_ERRORS_%s is %u with no descriptor upset", line_names[line], r.words[DESC_ERRORS_A + line]);
          continue;
        }
        reports_.push_back({MEMORY_DESCRIPTOR, 3u + unsigned(line),
                            [line](uint32_t v) { return (v & 0x01003F00) == uint32_t(line) << 8; },
                            std::string("a discarded descriptor of line ") + line_names[line], first,
                            std::max(first, r.from - REPORT_SLACK_NS), true});
      }

  // READS
  // Clears take effect within their window, a core reset clears FIRST_BAD and sys_rst clears
  // everything. A report that may fall after the last clear may be seen, and one that surely
  // falls between it and the read must be.
  auto last_clear = [&](double time, std::function<bool(const IntegrityClear&)> which, bool core) {
    Span clear{-1e300, -1e300};
    for (const Span& r : system_resets)
      if (r.start < time) clear = {r.start, std::min(r.end, time)};
    if (core)
      for (const Span& r : core_resets)
        if (r.start < time && r.start > clear.start) clear = {r.start, std::min(r.end, time)};
    for (const IntegrityClear& c : integrity_clears_)
      if (which(c) && c.from < time && c.from > clear.start) clear = {c.from, c.to};
    return clear;
  };
  auto reports_between = [&](const Span& clear, double from, double to, std::function<bool(const Report&)> which,
                             bool& may, bool& must) {
    may = must = false;
    for (const Report& r : reports_) {
      if (!which(r)) continue;
      if (r.earliest <= to + REPORT_SLACK_NS && r.latest >= clear.start) may = true;
      if (r.sure && r.earliest >= clear.end && r.latest <= from - REPORT_SLACK_NS) must = true;
    }
  };
  unsigned read_errors = 0;
  auto bad_read = [&](const char* format, ...) {
    if (read_errors++ >= 10) return;
    char text[512];
    va_list args;
    va_start(args, format);
    vsnprintf(text, sizeof text, format, args);
    va_end(args);
    fail("%s", text);
  };
  auto check_first_bad = [&](double from, double to, uint32_t value, const std::string& what) {
    Span clear = last_clear(from, [](const IntegrityClear& c) { return c.first_bad; }, true);
    double first_sure = 1e300;
    bool may = false;
    for (const Report& r : reports_) {
      if (r.sure && r.earliest >= clear.end && r.latest <= from - REPORT_SLACK_NS) first_sure = std::min(first_sure, r.latest);
      if (r.earliest <= to + REPORT_SLACK_NS && r.latest >= clear.start) may = true;
    }
    if (value == NOT_READY) {
      bad_read("FIRST_BAD read (%s) at %.3f us refused", what.c_str(), to / 1000);
      return;
    }
    if (!(value >> 31)) {
      if (value != 0) bad_read("FIRST_BAD read (%s) at %.3f us gave 0x%08x, not valid with other bits set", what.c_str(),
                               to / 1000, value);
      else if (first_sure < 1e299)
        bad_read("FIRST_BAD read (%s) at %.3f us not valid, but the model has a sure report by %.3f us", what.c_str(),
                 to / 1000, first_sure / 1000);
      return;
    }
    if (!may) {
      bad_read("FIRST_BAD read (%s) at %.3f us gave 0x%08x, and the model has no report since %.3f us", what.c_str(),
               to / 1000, value, clear.start / 1000);
      return;
    }
    std::string allowed;
    for (const Report& r : reports_) {
      if (r.earliest > std::min(to, first_sure) + REPORT_SLACK_NS || r.latest < clear.start) continue;
      if (int(value >> 28 & 7) == r.memory && (value & 0x0EFFC000) == 0 && r.matches(value)) return;
      if (allowed.size() < 200) allowed += (allowed.empty() ? "" : ", ") + r.text;
    }
    bad_read("FIRST_BAD read (%s) at %.3f us gave 0x%08x (memory %u, address 0x%04x, scrub %u), the model allows %s",
             what.c_str(), to / 1000, value, value >> 28 & 7, value & 0x3FFF, value >> 24 & 1, allowed.c_str());
  };
  auto check_sweeps = [&](double from, double to, uint32_t value, const std::string& what) {
    double start = epoch_start(from);
    if (start > 1e299) return;
    uint64_t low = from - start > REPORT_SLACK_NS ? uint64_t((from - start - REPORT_SLACK_NS) / SWEEP_MAX_NS) : 0;
    uint64_t high = uint64_t((to - start) / SWEEP_MIN_NS);
    if (value < low || value > high)
      bad_read("SCRUB_SWEEPS read (%s) at %.3f us gave %u, %.1f us after the core reset ended, model %" PRIu64 "..%" PRIu64,
               what.c_str(), to / 1000, value, (to - start) / 1000, low, high);
  };

  unsigned slot_armed_end = slot_inject_ ? 1 : 0;
  for (const IntegrityRead& r : integrity_reads_) {
    // INTEGRITY_STATUS and IRQ_STATUS bit 6
    uint32_t status = r.words[INTEGRITY_STATUS];
    for (unsigned bit = 0; bit < 7; bit++) {
      Span clear = last_clear(r.from, [bit](const IntegrityClear& c) { return (c.status >> bit & 1) != 0; }, false);
      bool may, must;
      reports_between(clear, r.from, r.to, [bit](const Report& x) { return x.status_bit == bit; }, may, must);
      bool set = status >> bit & 1;
      if (status == NOT_READY || (set ? !may : must))
        bad_read("INTEGRITY_STATUS read (%s) at %.3f us gave 0x%x, bit %u (%s) should be %s", r.what.c_str(),
                 r.to / 1000, status, bit, bit < 3 ? memory_names[bit] : bit < 5 ? "a descriptor queue" : bit < 6 ? "templates" : "header slots",
                 must ? "set" : "clear");
    }
    if (status >> 7) bad_read("INTEGRITY_STATUS read (%s) gave 0x%x, bits above 6 set", r.what.c_str(), status);
    {
      Span clear = last_clear(r.from, [](const IntegrityClear& c) { return c.irq; }, false);
      bool may, must;
      reports_between(clear, r.from, r.to, [](const Report&) { return true; }, may, must);
      bool set = r.irq_status >> 6 & 1;
      if (r.irq_status == NOT_READY || (set ? !may : must))
        bad_read("IRQ_STATUS read (%s) at %.3f us gave 0x%x, bit 6 should be %s", r.what.c_str(), r.to / 1000,
                 r.irq_status, must ? "set" : "clear");
    }
    check_first_bad(r.from, r.to, r.words[FIRST_BAD], r.what);

    // HOST_ERROR bit 4
    {
      double since = -1e300;
      for (const Span& x : system_resets)
        if (x.start < r.from) since = std::max(since, x.start);
      for (double clear : host_error4_clears_)
        if (clear < r.from) since = std::max(since, clear);
      bool sure = false, possible = false;
      for (double t : refused4_sure_) sure |= t > since + REPORT_SLACK_NS && t < r.from - REPORT_SLACK_NS;
      for (double t : refused4_possible_) possible |= t > since - REPORT_SLACK_NS && t < r.to;
      possible |= sure;
      for (double t : refused4_sure_) possible |= t > since - REPORT_SLACK_NS && t < r.to;
      bool bit = r.host_error >> 4 & 1;
      if (r.host_error == NOT_READY || (bit ? !possible : sure))
        bad_read("HOST_ERROR read (%s) at %.3f us gave 0x%x, bit 4 should be %s", r.what.c_str(), r.to / 1000,
                 r.host_error, sure ? "set" : "clear");
    }

    check_sweeps(r.from, r.to, r.words[SCRUB_SWEEPS], r.what);

    // INTEGRITY_INJECT: the arm bits at the end, and [5:4] as last written in this run of the core
    if (r.final) {
      uint32_t written = 0;
      for (const auto& [time, value] : inject_writes_)
        if (time < r.from && time > epoch_start(r.from)) written = value;
      uint32_t want = (written & 0x130) | slot_armed_end | (type_inject_left_ ? 2u : 0u);
      if (r.words[INTEGRITY_INJECT] != want)
        bad_read("INTEGRITY_INJECT read (%s) gave 0x%x, expected 0x%x", r.what.c_str(), r.words[INTEGRITY_INJECT], want);
    }

    if (r.final && r.what == "after the statistics")
      for (unsigned k = 0; k < INTEGRITY_REGISTER_COUNT; k++) measured_[std::string("after_stats.") + integrity_names[k]] = r.words[k];

    // the counters of the last run of the core
    if (r.final && r.what == "end of the case") {
      for (unsigned k = 0; k < INTEGRITY_REGISTER_COUNT; k++) measured_[integrity_names[k]] = r.words[k];
      auto counter = [&](unsigned k, const Range& range) {
        if (!range.contains(r.words[k]))
          fail("%s %u, model %s", integrity_names[k], r.words[k], range.text().c_str());
      };
      counter(SCRUB_ERRORS, scrub_errors);
      counter(TABLE_ERRORS, table_errors_.low > table_errors_.high ? Range{0, 0} : table_errors_);
      counter(TYPE_ERRORS, type_errors_.low > type_errors_.high ? Range{0, 0} : type_errors_);
      for (int line = 0; line < 2; line++)
        counter(DESC_ERRORS_A + unsigned(line), desc_errors_[line].low > desc_errors_[line].high ? Range{0, 0} : desc_errors_[line]);
    }
  }

  // FIRST_BAD polls, and how long the scrub took to find a word on an idle unit
  double first_upset = 1e300;
  for (const Upset& u : upsets_) first_upset = std::min(first_upset, u.time);
  double unfound = 0, found = 0;
  for (const auto& [fetched, value] : first_bad_polls_) {
    check_first_bad(fetched, fetched + 32 * s_.sclk_half_ps / 1000.0, value, "poll");
    if (fetched < first_upset) continue;
    if (!(value >> 31)) unfound = std::max(unfound, fetched - first_upset);
    else if (!found) found = fetched + 32 * s_.sclk_half_ps / 1000.0 - first_upset;
  }
  if (!first_bad_polls_.empty() && first_upset < 1e299) {
    measured_["scrub_unfound_ns"] = uint64_t(unfound);
    measured_["scrub_found_ns"] = uint64_t(found);
  }

  // SCRUB_SWEEPS polls: between two polls of one run of the core, every sweep took 1,024 to
  // 1,385 core cycles
  double first_time = 0, last_time = 0;
  uint64_t first_count = 0, last_count = 0;
  bool have = false;
  for (size_t i = 0; i < sweep_polls_.size(); i++) {
    double from = sweep_polls_[i][0], to = sweep_polls_[i][1];
    uint32_t value = uint32_t(sweep_polls_[i][2]);
    check_sweeps(from, to, value, "poll");
    for (size_t j = 0; j < i; j++) {
      if (epoch_start(sweep_polls_[j][0]) != epoch_start(from)) continue;
      double longest = to - sweep_polls_[j][0], shortest = from - sweep_polls_[j][1];
      uint64_t count = value - uint64_t(sweep_polls_[j][2]);
      uint64_t low = shortest > SWEEP_MAX_NS ? uint64_t(shortest / SWEEP_MAX_NS) - 1 : 0;
      uint64_t high = uint64_t(longest / SWEEP_MIN_NS) + 1;
      if (count < low || count > high)
        bad_read("SCRUB_SWEEPS rose by %" PRIu64 " from %.3f to %.3f us, %" PRIu64 "..%" PRIu64
                 " sweeps of 1,024 to 1,385 core cycles", count, sweep_polls_[j][1] / 1000, to / 1000, low, high);
    }
    if (!have || epoch_start(from) != epoch_start(first_time)) {
      first_time = (from + to) / 2;
      first_count = value;
      have = true;
    }
    last_time = (from + to) / 2;
    last_count = value;
  }
  if (last_count > first_count) {
    uint64_t cycles = uint64_t((last_time - first_time) / (last_count - first_count) / CORE_PERIOD_NS);
    measured_["sweep_cycles"] = cycles;
    char text[160];
    snprintf(text, sizeof text, ", %" PRIu64 " sweeps from %.1f to %.1f us, %" PRIu64 " core cycles each on average",
             last_count - first_count, first_time / 1000, last_time / 1000, cycles);
    integrity_line_ += text;
  }
  if (read_errors > 10) fail("%u more integrity reads differ from the model", read_errors - 10);
  measured_["integrity_reports"] = reports_.size();
  measured_["upsets"] = upsets_.size();
  if (!upsets_.empty() || !sweep_polls_.empty() || !slot_injected_.empty() || !type_injects_.empty()) {
    char text[256];
    snprintf(text, sizeof text, "INTEGRITY %s: %zu upsets, SCRUB_ERRORS %u (model %s), TABLE_ERRORS %u, TYPE_ERRORS %u, "
             "DESC_ERRORS %u %u, FIRST_BAD 0x%08x", s_.name.c_str(), upsets_.size(), unsigned(measured_["SCRUB_ERRORS"]),
             scrub_errors.text().c_str(), unsigned(measured_["TABLE_ERRORS"]), unsigned(measured_["TYPE_ERRORS"]),
             unsigned(measured_["DESC_ERRORS_A"]), unsigned(measured_["DESC_ERRORS_B"]), unsigned(measured_["FIRST_BAD"]));
    integrity_line_ = text + integrity_line_;
    note("%s", integrity_line_.c_str());
  }
}

// COUNTER EVENTS
// A host write sets the count, and an upset of count bit b adds or takes 2^b, depending on that
// bit when it strikes. An update whose window meets an event may fall on either side of it. An
// upset that strikes while the bit is not known leaves the count unchecked.
void Testbench::check_stats_events(unsigned instrument, uint32_t value, const Range& base, bool& exact) {
  std::vector<StatsEvent> events;
  for (const StatsEvent& e : stats_events_[instrument])
    if (e.kind != 1) events.push_back(e);
  std::sort(events.begin(), events.end(), [](const StatsEvent& a, const StatsEvent& b) { return a.from < b.from; });
  const auto& updates = stats_updates_[instrument];
  uint64_t low = 0, high = 0;
  bool known = true;
  double after = -1e300;
  std::string text;
  for (size_t k = 0; k <= events.size(); k++) {
    double before = k < events.size() ? events[k].from : 1e300;
    double until = k < events.size() ? events[k].to : 1e300;
    uint64_t straddling = 0;
    for (const Update& u : updates) {
      if (u.earliest > after && u.latest < before) {
        low += u.sure;
        high++;
      } else if (k < events.size() && u.latest >= before && u.earliest <= until) {
        straddling++;
      }
    }
    if (k == events.size()) break;
    const StatsEvent& e = events[k];
    char part[96];
    if (e.kind != 0) high += straddling;
    if (e.kind == 0) {
      low = e.value;
      high = e.value + straddling;
      known = true;
      snprintf(part, sizeof part, " written 0x%x at %.3f us,", e.value, e.from / 1000);
    } else if (e.value >= 32) {
      snprintf(part, sizeof part, " check bit %u flipped at %.3f us,", e.value - 32, e.from / 1000);
    } else if ((low >> e.value) == (high >> e.value)) {
      uint64_t step = 1ull << e.value;
      bool set = low >> e.value & 1;
      low = set ? low - step : low + step;
      high = set ? high - step : high + step;
      snprintf(part, sizeof part, " count bit %u flipped at %.3f us,", e.value, e.from / 1000);
    } else {
      known = false;
      snprintf(part, sizeof part, " count bit %u flipped at %.3f us while its value was open,", e.value, e.from / 1000);
    }
    text += part;
    after = until;
  }
  if (!text.empty()) text.pop_back();
  exact = known && low == high;
  note("statistics of instrument %u:%s, model %" PRIu64 "..%" PRIu64 "%s (without its events %s)", instrument,
       text.c_str(), low, high, known ? "" : " not checked", base.text().c_str());
  if (known && (value < (low & 0xFFFFFFFF) || value > (high & 0xFFFFFFFF)))
    fail("statistics of instrument %u: %u, model %" PRIu64 "..%" PRIu64 " after%s", instrument, value, low, high,
         text.c_str());
}

// SUBSCRIBER LINK
// The port's link register from the case's sublink and subclock statements and the resets seen
// on the probes, as times at the pins in ns. A returning clock is timed from its first edge.
std::vector<SubLinkChange> Testbench::sub_link(int port) {
  std::vector<SubLinkEvent> events;
  size_t reset = 0;                       // the reset under way, plus one
  for (const ProbeEvent& p : probes_) {
    bool core = p.value & 2;
    if (core && !reset) {
      events.push_back({p.time / 1000.0, false, false, 8, SUB_RESET_CORE});
      reset = events.size();
    }
    if (core && (p.value & 1)) events[reset - 1].reset = SUB_RESET_SYSTEM;
    if (!core && reset) {
      events.push_back({p.time / 1000.0, false, true, 8, events[reset - 1].reset});
      reset = 0;
    }
  }
  for (const Action& a : s_.actions) {
    if (a.words.size() < 3 || (a.words[0] != "sublink" && a.words[0] != "subclock") ||
        strtoul(a.words[1].c_str(), nullptr, 0) != unsigned(port))
      continue;
    bool clock = a.words[0] == "subclock";
    bool on = a.words[2] == (clock ? "start" : "up");
    double time = traffic_start_ / 1000.0 + a.time_us * 1000, period = clock && on ? sub_clock_period(a) : 8;
    // the driver's first rising edge: the shared 125 MHz phase, or half a period of a slower clock
    if (clock && on) time += period > 8 ? period / 2 : 8;
    events.push_back({time, clock, on, period});
  }
  std::stable_sort(events.begin(), events.end(), [](const SubLinkEvent& a, const SubLinkEvent& b) { return a.time < b.time; });
  std::vector<std::string> errors;
  std::vector<SubLinkChange> changes = sub_link_changes(events, errors);
  for (const std::string& e : errors) fail("port %d: %s", port, e.c_str());
  return changes;
}

// HEARTBEAT CHECK
// Each heartbeat of a port is predicted from the port's reference events: its boundary pulses,
// the first template after a core reset among them, the close of every frame on the wire and a
// subscriber link that returns. Times are those at which a heartbeat started then would reach
// the pins of an idle transmitter, kept as windows where the pins do not fix them. A heartbeat
// is due one interval after the latest reference and starts once the path is clear. It is
// required unless a boundary, a link change or the first message of the next frame may come
// before it.
void Testbench::check_heartbeats(const HeartbeatInputs& in) {
  const int port = in.port;
  const std::vector<SettingsPeriod>& periods = *in.periods;
  struct Window {
    double low, high;
  };

  // ITEMS ON THE WIRE
  struct Item {
    const SubWireFrame* wire;
    const PortFrame* frame;               // none for a heartbeat
    double start, end;                    // ns
    bool waited;                          // started right behind the item before it
    double run_start;                     // ns, first start of its run of back-to-back items
  };
  std::vector<Item> items;
  for (const PortFrame& f : *in.frames) items.push_back({f.wire, &f, f.wire->start / 1000.0, f.wire->end / 1000.0, false, 0});
  for (const SubWireFrame* b : *in.beats) items.push_back({b, nullptr, b->start / 1000.0, b->end / 1000.0, false, 0});
  std::sort(items.begin(), items.end(), [](const Item& a, const Item& b) { return a.start < b.start; });
  for (size_t i = 0; i < items.size(); i++) {
    items[i].waited = i > 0 && items[i].start <= items[i - 1].end + INTERFRAME_GAP_NS + HEARTBEAT_ACCURACY_NS;
    items[i].run_start = items[i].waited ? items[i - 1].run_start : items[i].start;
  }
  auto first_message = [](const Item& item) { return item.frame->message_ids.empty() ? -1 : item.frame->message_ids[0]; };
  auto open_low = [&](const Item& item) {
    int m = first_message(item);
    return m < 0 ? item.start : in.earliest(m) + HEARTBEAT_PINS_LOW_NS;
  };
  auto open_high = [&](const Item& item) {
    int m = first_message(item);
    return m < 0 ? item.start : std::max(in.earliest(m), in.latest(m)) + HEARTBEAT_HANDOFF_NS + HEARTBEAT_PINS_HIGH_NS;
  };

  // EVENTS
  struct Event {
    Window window;                        // at the pins
    int kind;                             // 0 boundary, 1 link lost, 2 link back
    size_t period;
  };
  std::vector<Event> events;
  auto period_at = [&](double time) {
    size_t k = 0;
    for (size_t j = 1; j < periods.size(); j++)
      if (periods[j].latest <= time + 1) k = j;
    return k;
  };
  bool observed = top_->probe_apply_boundary;
  for (const BoundaryPulse& pulse : pulses_[port])
    if (pulse.time > in.begin && pulse.time < in.end)
      events.push_back({{pulse.time + HEARTBEAT_PINS_LOW_NS, pulse.time + HEARTBEAT_PINS_HIGH_NS}, 0, period_at(pulse.time)});

  bool up_at_begin = true;
  for (const SubLinkChange& c : *in.link) {
    if (c.low <= in.begin) up_at_begin = c.up;
    if (c.low > in.begin && c.low < in.end)
      events.push_back({{c.low + HEARTBEAT_PINS_LOW_NS, c.high + HEARTBEAT_PINS_HIGH_NS}, c.up ? 2 : 1, 0});
  }
  std::sort(events.begin(), events.end(), [](const Event& a, const Event& b) { return a.window.low < b.window.low; });

  bool configured = false;
  for (const SettingsPeriod& p : periods) configured |= p.port.heartbeat != 0;
  // A netlist build has no boundary probe, so only a port with no HEARTBEAT set is checked there.
  if (!observed) {
    if (configured) fail("port %d: heartbeats cannot be checked without the apply_boundary probe", port);
    else if (!in.beats->empty()) fail("port %d: %zu heartbeats with HEARTBEAT 0", port, in.beats->size());
    return;
  }

  // path clear from this time at the pins on
  auto clear = [&](double time) {
    const auto& busy = *in.busy;
    auto it = std::upper_bound(busy.begin(), busy.end(), std::make_pair(time, 1e300));
    if (it != busy.begin() && std::prev(it)->second > time) return std::prev(it)->second;
    return time;
  };

  // Numbers that the port's next message may take while the heartbeat starts in core window
  // [low, high]. A message handed to the arbiter before the start has landed by then.
  auto numbers = [&](size_t numbering, Window core) {
    const auto& list = (*in.expected)[numbering];
    uint64_t required = 0, low = 1, high = 1;
    for (size_t i = 0; i < list.size(); i++) {
      int m = list[i].message;
      required += list[i].required;
      if (std::max(in.earliest(m), in.latest(m)) + HEARTBEAT_HANDOFF_NS < core.low) low = required + 1;
      if (in.earliest(m) < core.high) high = i + 2;
    }
    return std::make_pair(low, high);
  };

  // FRAME CONTENT
  auto field_name = [](long offset) -> const char* {
    if (offset < 0) return "preamble or SFD";
    if (offset < 6) return "destination MAC";
    if (offset < 12) return "source MAC";
    if (offset < 14) return "EtherType";
    if (offset == 16 || offset == 17) return "IPv4 total length";
    if (offset == 24 || offset == 25) return "IPv4 header checksum";
    if (offset < 34) return "IPv4 header";
    if (offset == 38 || offset == 39) return "UDP length";
    if (offset == 40 || offset == 41) return "UDP checksum";
    if (offset < 42) return "UDP header";
    if (offset < 46) return "session";
    if (offset < 54) return "sequence number";
    if (offset < 56) return "message count";
    if (offset < 58) return "packet header CRC";
    if (offset < 60) return "pad";
    if (offset < 64) return "FCS";
    return "length";
  };
  std::map<size_t, uint64_t> last_number;  // numbering -> last number seen in a frame
  uint64_t worst_gap = 0;

  // A heartbeat whose header is read from the template after a template upset and that started
  // before the rebuild switch carries the failing word. Word w holds header bytes 4w to 4w + 3,
  // its first byte in bits [31:24]. The transmit MAC ORs the per-frame fields into the template
  // bytes, so a flipped bit in a field position may show as set rather than inverted, and the FCS
  // covers the bytes as sent, left uninverted. A flipped parity bit leaves the bytes whole and
  // still fails the word, so that heartbeat differs from the model's in its FCS alone.
  // A heartbeat that waited behind frames keeps the template it started with, so the earliest
  // start, not the wire, is held against the rebuild.
  auto damaged_beat = [&](const Item& item, const Bytes& want, double earliest_start) {
    for (const HeartbeatInputs::TemplateFlip& flip : in.template_flips) {
      if (item.start + HEADER_READ_NS <= flip.upset || earliest_start - HEARTBEAT_PINS_HIGH_NS > flip.rebuilt) continue;
      size_t offset = flip.bit < 32 ? 8 + 4 * flip.word + (3 - flip.bit / 8) : 0;
      if (flip.bit >= 36 || offset >= 8 + 58 || offset >= want.size()) continue;
      uint8_t mask = flip.bit < 32 ? uint8_t(1u << (flip.bit % 8)) : 0;
      for (int variant = 0; variant < 2; variant++) {
        Bytes frame(want.begin() + 8, want.end());
        if (mask && variant) frame[offset - 8] |= mask;
        else if (mask) frame[offset - 8] ^= mask;
        Bytes damaged(want.begin(), want.begin() + 8);
        refresh_fcs(frame);
        damaged.insert(damaged.end(), frame.begin(), frame.end());
        if (item.wire->wire == damaged) {
          fail("port %d heartbeat at %.3f us: built from the failing template word %u and sent with its FCS inverted, "
               "which a subscriber accepts", port, item.start / 1000, flip.word);
          return true;
        }
        poison_fcs(frame);
        damaged.resize(8);
        damaged.insert(damaged.end(), frame.begin(), frame.end());
        if (item.wire->wire != damaged) continue;
        damaged_beats_[port]++;
        note("port %d heartbeat at %.3f us built from the failing template word %u", port, item.start / 1000, flip.word);
        return true;
      }
    }
    return false;
  };
  auto check_beat = [&](const Item& item, Window started, const std::vector<size_t>& candidates) {
    const Bytes& wire = item.wire->wire;
    uint64_t seq = wire.size() >= 8 + 54 ? get64(wire.data() + 8 + 46) : 0;
    Window core{started.low - HEARTBEAT_PINS_HIGH_NS, started.high - HEARTBEAT_PINS_LOW_NS};
    std::string problem;
    for (size_t k : candidates) {
      auto [low, high] = numbers(periods[k].numbering, core);
      GlobalSettings g = global_;
      g.unit_mac = periods[k].global.unit_mac;
      g.unit_ip = periods[k].global.unit_ip;
      g.unit_udp = periods[k].global.unit_udp;
      g.ttl = periods[k].global.ttl;
      Bytes want = build_heartbeat(g, periods[k].port, seq);
      char text[320];
      if (seq < low || seq > high) {
        snprintf(text, sizeof text, "number %" PRIu64 ", the port's next message takes %" PRIu64 "..%" PRIu64
                 " (settings of APPLY %d)", seq, low, high, periods[k].apply);
      } else if (wire != want && !damaged_beat(item, want, started.low)) {
        size_t at = 0;
        while (at < wire.size() && at < want.size() && wire[at] == want[at]) at++;
        snprintf(text, sizeof text, "%zu bytes, first difference in the %s at byte %ld (settings of APPLY %d)",
                 wire.size() - 8, field_name(long(at) - 8), long(at) - 8, periods[k].apply);
      } else {
        auto previous = last_number.find(periods[k].numbering);
        uint64_t before = previous == last_number.end() ? 0 : previous->second;
        if (seq > before + 1) worst_gap = std::max(worst_gap, seq - 1 - before);
        return std::string();
      }
      if (problem.empty()) problem = text;
    }
    return problem;
  };

  // TRANSMITTER IDLE BEFORE EACH HEARTBEAT
  // A heartbeat starts only after the transmit side has been idle for the interval, so its first
  // byte follows the end of the item before it on the wire by at least the shortest interval of
  // the epoch and the idle-to-pins time.
  double shortest = 1e300;
  for (const SettingsPeriod& p : periods)
    if (p.port.heartbeat) shortest = std::min(shortest, p.port.heartbeat * 1000.0);
  double least_idle = 1e300;
  for (size_t i = 1; i < items.size(); i++) {
    if (items[i].frame) continue;
    double idle = items[i].start - items[i - 1].end;
    least_idle = std::min(least_idle, idle);
    if (shortest < 1e299 && idle < shortest + HEARTBEAT_IDLE_LOW_NS) {
      heartbeat_busy_starts_++;
      fail("port %d heartbeat at %.3f us: %.0f ns after the end of the %s before it on the wire, so it started "
           "while the transmit side was busy or within the interval (%.0f ns)", port, items[i].start / 1000, idle,
           items[i - 1].frame ? "frame" : "heartbeat", shortest);
    }
  }
  if (least_idle < 1e299) {
    std::string key = "port" + std::to_string(port) + ".heartbeat_least_idle_ns";
    uint64_t value = uint64_t(std::max(0.0, least_idle));
    measured_[key] = measured_.count(key) ? std::min(measured_[key], value) : value;
  }

  // WALK
  // The count is held until the transmit side has sent the last byte of every item, so no
  // reference counts from before the end of the last item taken. That reference is kept without
  // the accuracy that the due window adds to every reference.
  double limit = in.last ? now_ / 1000.0 : in.end;
  size_t period = 0, next_event = 0, next_item = 0;
  bool blocked = !up_at_begin, anchored = false, exact = false;
  Window reference{0, 0}, after_items{-1e300, -1e300};
  auto item_done = [&](const Item& item) {
    after_items = {item.end + HEARTBEAT_IDLE_LOW_NS + HEARTBEAT_ACCURACY_NS,
                   item.end + HEARTBEAT_IDLE_HIGH_NS - HEARTBEAT_ACCURACY_NS};
    reference = {std::max(reference.low, after_items.low), std::max(reference.high, after_items.high)};
  };

  double traffic_from = traffic_start_ / 1000.0 + HEARTBEAT_TRAFFIC_SETTLE_NS, traffic_to = (traffic_start_ + traffic_end_) / 1000.0;
  unsigned in_traffic = 0;
  auto take_event = [&]() {
    const Event& e = events[next_event++];
    if (e.kind == 0) period = e.period;
    blocked = e.kind == 1 ? true : e.kind == 2 ? false : blocked;
    anchored = e.kind != 1;
    // Windows can overlap, as a core reset's first template and unblock do, and the count
    // restarts at whichever reference came last.
    reference = {std::max({reference.low, e.window.low, after_items.low}),
                 std::max({reference.high, e.window.high, after_items.high})};
    exact = false;
  };
  auto take_frame = [&]() {
    const Item& f = items[next_item];
    int last_message = f.frame->message_ids.empty() ? -1 : f.frame->message_ids.back();
    item_done(f);
    exact = true;
    anchored = true;
    if (f.frame->decoded.errors.empty() && f.frame->decoded.count)
      last_number[f.frame->numbering] = f.frame->decoded.first_seq + f.frame->decoded.count - 1;

    // a frame completed on an idle port that waited behind a heartbeat
    if (f.waited && next_item > 0 && !items[next_item - 1].frame && last_message >= 0 && f.frame->decoded.errors.empty()) {
      const PortSettings& ps = periods[f.frame->period].port;
      bool complete = (ps.max_messages && f.frame->decoded.count == ps.max_messages) ||
                      ps.max_payload - f.frame->decoded.payload_bytes < 24;
      double previous_end = -1e18;
      for (size_t j = next_item; j-- > 0;)
        if (items[j].frame) {
          previous_end = items[j].end;
          break;
        }
      double arrival = in.sure(last_message);
      if (complete && arrival > 0 && previous_end + INTERFRAME_GAP_NS <= arrival) {
        double latency = f.start - arrival;
        heartbeat_delayed_frames_++;
        heartbeat_delayed_worst_ = std::max(heartbeat_delayed_worst_, latency);
        if (s_.latency && latency > HEARTBEAT_FRAME_BOUND_NS)
          fail("port %d frame at %.3f us: first byte %.0f ns after the last byte of its completing message, behind "
               "a heartbeat, bound %.0f ns", port, f.start / 1000, latency, HEARTBEAT_FRAME_BOUND_NS);
      }
    }
    next_item++;
  };

  while (true) {
    const Event* event = next_event < events.size() ? &events[next_event] : nullptr;
    const Item* item = next_item < items.size() ? &items[next_item] : nullptr;
    double every = period == 0 && in.first_period_off ? 0.0 : periods[period].port.heartbeat * 1000.0;
    bool expecting = anchored && every > 0 && periods[period].port.enable && !blocked;

    if (!expecting) {
      if (item && !item->frame) {
        if (event && event->window.low <= item->start) {
          take_event();
          continue;
        }
        fail("port %d heartbeat at %.3f us: none expected (%s)", port, item->start / 1000,
             blocked ? "link down" : !anchored ? "no reference since the epoch began"
             : !periods[period].port.enable ? "port disabled" : "HEARTBEAT 0");
        item_done(*item);
        next_item++;
        continue;
      }
      if (event && (!item || event->window.low <= open_low(*item))) {
        take_event();
        continue;
      }
      if (item) {
        take_frame();
        continue;
      }
      break;
    }

    Window due{reference.low + every - HEARTBEAT_ACCURACY_NS, reference.high + every + HEARTBEAT_ACCURACY_NS};
    Window start{due.low, clear(due.high)};
    if (event && event->window.high < start.low) {
      take_event();
      continue;
    }
    if (item && item->frame && open_high(*item) < start.low) {
      take_frame();
      continue;
    }
    bool event_first = event && event->window.low <= start.high;
    bool frame_first = item && item->frame && open_low(*item) <= start.high;
    bool required = !event_first && !frame_first && start.high + 2000 < limit;

    if (item && !item->frame) {
      bool early = item->start < start.low;
      bool in_time = item->start <= start.high || (item->waited && item->run_start <= start.high);
      if (!early && in_time) {
        // A heartbeat that waited may also have waited for a header slot before it started.
        Window started = item->waited ? Window{start.low, item->start} : Window{item->start, item->start};
        std::vector<size_t> candidates = {period};
        if (event_first && event->kind == 0 && event->period != period) candidates.push_back(event->period);
        std::string problem = check_beat(*item, started, candidates);
        if (!problem.empty()) fail("port %d heartbeat at %.3f us: %s", port, item->start / 1000, problem.c_str());
        note("port %d heartbeat at %.3f us%s: due %.3f to %.3f us, number %" PRIu64 ", settings of APPLY %d", port,
             item->start / 1000, item->waited ? " behind another frame" : "", start.low / 1000, start.high / 1000,
             item->wire->wire.size() >= 8 + 54 ? get64(item->wire->wire.data() + 8 + 46) : 0, periods[period].apply);
        // time after the end of the item before, where nothing but the transmitter held the start
        if (next_item > 0 && exact && start.high == due.high && reference.low == after_items.low) {
          double extra = item->start - items[next_item - 1].end - every;
          heartbeat_idle_least_ = std::min(heartbeat_idle_least_, extra);
          heartbeat_idle_most_ = std::max(heartbeat_idle_most_, extra);
          heartbeat_pairs_++;
        }
        if (item->start >= traffic_from && item->start <= traffic_to) in_traffic++;
        reference = started;
        item_done(*item);
        exact = !item->waited;
        next_item++;
        continue;
      }
      if (early) {
        fail("port %d heartbeat at %.3f us: due from %.3f us, %.0f ns after the reference at %.3f us", port,
             item->start / 1000, start.low / 1000, every, reference.low / 1000);
        reference = {item->start, item->start};
        item_done(*item);
        exact = !item->waited;
        next_item++;
        continue;
      }
    }
    if (required) {
      fail("port %d: heartbeat due %.3f to %.3f us at the pins not sent", port, start.low / 1000, start.high / 1000);
      reference = start;
      exact = false;
      continue;
    }

    // the heartbeat may not have started: take what may have come before it
    if (event_first && (!frame_first || event->window.low <= open_low(*item))) {
      take_event();
      continue;
    }
    if (frame_first) {
      take_frame();
      continue;
    }
    if (item && !item->frame) {
      fail("port %d heartbeat at %.3f us: due %.3f to %.3f us at the pins, with the transmitter idle", port,
           item->start / 1000, start.low / 1000, start.high / 1000);
      reference = {item->start, item->start};
      item_done(*item);
      exact = !item->waited;
      next_item++;
      continue;
    }
    break;
  }

  // the rest of each heartbeat on the wire
  for (const SubWireFrame* b : *in.beats) {
    if (b->tx_error) fail("port %d heartbeat at %.3f us: TX_ER asserted", port, b->start / 1e6);
    if (b->idle_before < 12) fail("port %d heartbeat at %.3f us: interframe gap of %u bytes", port, b->start / 1e6, b->idle_before);
  }

  std::string name = "port" + std::to_string(port);
  heartbeats_seen_[port] += unsigned(in.beats->size());
  measured_[name + ".heartbeats"] = heartbeats_seen_[port];
  measured_[name + ".heartbeats_in_traffic"] += in_traffic;
  measured_[name + ".heartbeat_gap"] = std::max<uint64_t>(measured_[name + ".heartbeat_gap"], worst_gap);
  note("port %d: %zu heartbeats, %u in the traffic, largest gap in the numbers %" PRIu64, port, in.beats->size(),
       in_traffic, worst_gap);

  // HEARTBEATS counts every heartbeat started since the core reset. The word is fetched within
  // 1.5 us before its read ends, and a heartbeat reaches the pins at a fixed delay after its
  // start, because the transmitter is idle then.
  if (!in.last) return;
  uint32_t address = REG_PORT + 0x100 * port + 0x40 + 4 * HEARTBEATS;
  if (!registers_.count(address)) {
    fail("port %d: HEARTBEATS not read", port);
    return;
  }
  uint32_t value = registers_[address];
  double read = register_time_[address] / 1000.0;
  uint64_t low = 0, high = 0;
  for (const SubWireFrame* b : *in.beats) {
    double at = b->start / 1000.0;
    if (at - HEARTBEAT_PINS_LOW_NS < read - 1500) low++;
    if (at - HEARTBEAT_PINS_HIGH_NS < read) high++;
  }
  measured_[name + ".HEARTBEATS"] = value;
  if (value < low || value > high)
    fail("port %d: HEARTBEATS %u, %" PRIu64 "..%" PRIu64 " heartbeats seen since the core reset", port, value, low, high);
}

void Testbench::summary() const {
  if (errors_.empty()) {
    printf("PASS %-24s %7.0f us, %5zu sent, %6" PRIu64 " delivered, %5" PRIu64 " dropped, worst latency %.0f ns (%u frames)\n",
           s_.name.c_str(), now_ / 1e6, messages_.size(), delivered_total_, drops_total_, worst_latency_,
           latency_frames_);
  } else {
    printf("FAIL %-24s %zu errors, first: %s\n", s_.name.c_str(), errors_.size(), errors_[0].c_str());
  }
  if (s_.mode == "full") {
    printf("RATE %-24s million messages per second, lines %.3f %.3f, ports", s_.name.c_str(), line_rate_[0] / 1e6,
           line_rate_[1] / 1e6);
    for (int port = 0; port < 8; port++) printf(" %.3f", port_rate_[port] / 1e6);
    printf(", worst latency %.0f ns\n", worst_latency_);
    printf("%s\n", stats_line_.c_str());
    for (const std::string& line : ring_lines_) printf("%s\n", line.c_str());
  }
  for (const std::string& line : apply_lines_) printf("%s\n", line.c_str());
  if (!mask_line_.empty()) printf("%s\n", mask_line_.c_str());
  if (!type_word_line_.empty()) printf("%s\n", type_word_line_.c_str());
  if (!heartbeat_line_.empty()) printf("%s\n", heartbeat_line_.c_str());
  if (!integrity_line_.empty()) printf("%s\n", integrity_line_.c_str());
  fprintf(log_, "%s with %zu errors\n", errors_.empty() ? "PASS" : "FAIL", errors_.size());
  fflush(log_);
}

void Testbench::check_expectations() {
  for (const Expectation& e : s_.expectations) {
    auto it = measured_.find(e.key);
    if (it == measured_.end()) {
      fail("line %d: nothing measured as %s", e.source_line, e.key.c_str());
      continue;
    }
    uint64_t value = it->second;
    bool ok = e.relation == "=" ? value == e.value : e.relation == ">" ? value > e.value
            : e.relation == "<" ? value < e.value : (value & e.value) == e.value;
    if (!ok)
      fail("line %d: %s is %" PRIu64 ", expected %s %" PRIu64, e.source_line, e.key.c_str(), value,
           e.relation.c_str(), e.value);
  }
}

Testbench* active_bench = nullptr;

}  // namespace

// DPI
#ifndef TB_NETLIST
void tb_apply_write(unsigned int cycle, unsigned int word, unsigned long long queued) {
  if (active_bench) active_bench->apply_written(cycle, word, queued);
}

void tb_apply_boundary(unsigned int port, unsigned int cycle) {
  if (active_bench) active_bench->apply_boundary(port, cycle);
}

void tb_mask_timing(unsigned int lookup_cycles, unsigned int write_cycles, unsigned int unmatched) {
  if (active_bench) active_bench->mask_timing(lookup_cycles, write_cycles, unmatched);
}

void tb_lookup_latency(unsigned int least, unsigned int most) {
  if (active_bench) active_bench->lookup_latency(least, most);
}

void tb_type_word_start() {
  if (active_bench) active_bench->type_word_started();
}

void tb_type_word(unsigned int kind, svBit write, unsigned int type, unsigned int start, unsigned int cycles,
                  unsigned int waits, unsigned int run) {
  if (active_bench) active_bench->type_word({kind, bool(write), type, start, 0, cycles, waits, run});
}
#endif

int main(int argc, char** argv) {
  if (argc < 3) {
    fprintf(stderr, "usage: %s CASE LOG\n", argv[0]);
    return 2;
  }
  Scenario scenario;
  std::string error = parse_scenario(argv[1], scenario);
  if (!error.empty()) {
    printf("FAIL %s: %s\n", scenario.name.c_str(), error.c_str());
    return 2;
  }
  Testbench bench(scenario, argv[2]);
  active_bench = &bench;
  int result = bench.run();
  bench.summary();
  return result;
}
