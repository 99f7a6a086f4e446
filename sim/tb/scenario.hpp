#pragma once

#include "mdf_reference.hpp"

#include <bitset>
#include <cstdint>
#include <map>
#include <set>
#include <string>
#include <vector>

// Message types: all, none, random (each type with even odds, drawn per port), or a list of
// types and ranges such as 0-63,0x80,0xF0-0xFF.
struct TypeSet {
  bool random = false;
  std::bitset<256> types;
};
bool parse_type_set(const std::string& text, TypeSet& set);

struct PortPlan {
  bool enable = true;
  unsigned max_payload = mdf::PortSettings{}.max_payload;      // register reset values
  unsigned max_messages = mdf::PortSettings{}.max_messages;
  unsigned flush_timeout = mdf::PortSettings{}.flush_timeout;
  bool drops_allowed = false;
  bool expect_drops = false;
  bool masked = false;                    // the configuration gives the port a mask in copy 1
  TypeSet mask;
  unsigned heartbeat = 0;                 // HEARTBEAT in microseconds
  unsigned takes = 0;                     // if not 0, the port is in the bitmaps of the first N symbols only
};

struct TrafficBlock {
  double start_us = 0;
  unsigned packets = 10;
  unsigned messages = 0;                  // per packet, 0 fills the frame
  unsigned length_min = 24, length_max = 24;
  std::vector<unsigned> pattern;          // lengths taken in turn, in place of the range
  double rate = 1.0;                      // share of line rate
  double spacing_min_us = 0, spacing_max_us = 0;  // packet starts this far apart, drawn for each packet, in place of rate
};

struct Fault {
  int line = 0;                           // 0 A, 1 B, 2 both
  unsigned packet = 0, last_packet = 0, packet_step = 1;
  bool applies(unsigned n, int on_line) const {
    return n >= packet && n <= last_packet && (n - packet) % packet_step == 0 && (line == on_line || line == 2);
  }
  std::string kind;
  unsigned message = 0;
  uint64_t value = 0;
  double duration_us = 0;
};

// From traffic time US on, the sender addresses the line's frames to another group and port
struct Destination {
  int line = 0;
  double time_us = 0;
  uint32_t group = 0;
  uint16_t port = 0;
};

struct Action {
  double time_us = 0;
  std::vector<std::string> words;
  int source_line = 0;
};

struct Expectation {
  std::string key;                        // counter or property name
  std::string relation;                   // =, >, <
  uint64_t value = 0;
  int source_line = 0;
};

struct Scenario {
  std::string name;
  uint64_t seed = 1;
  unsigned symbols = 32;
  unsigned traffic_symbols = 0;           // 0 uses every table symbol
  double unknown = 0;
  bool types_given = false;               // otherwise every message type is drawn from all 256
  std::vector<uint8_t> types;
  std::string bitmap = "random";
  uint8_t bitmap_mask = 0xFF;
  PortPlan ports[8];
  double ppm[2] = {0, 0};
  bool paced[2] = {false, false};         // frames follow the line's own clock, not the nominal one
  double lag_us[2] = {0, 0};
  double lag_step_ns[2] = {0, 0};         // added to the lag at every packet
  double rxc_delay_ns[2] = {0, 0};        // RXC later than centred between the data changes
  std::vector<TrafficBlock> traffic;
  unsigned gap_timeout = mdf::GAP_TIMEOUT_CAP;
  unsigned resync_timeout = 100000;
  std::vector<Fault> faults;
  std::map<unsigned, uint32_t> rollovers; // packet -> new session
  std::set<unsigned> session_only;        // rollovers that keep the sequence numbers running
  std::vector<Action> actions;
  std::vector<Destination> destinations;
  std::vector<Expectation> expectations;
  bool latency = false;
  double drain_us = 0;                    // extra time after the traffic
  double margin_ns = 80;                  // timing margin of the arbiter envelope
  unsigned sclk_half_ps = 20000;
  double cs_gap_ns = 100;
  std::string mode = "ci";
  uint32_t session = 1;
  uint64_t first_seq = 1000;
  bool early_access = false;
};

// Returns an empty string or the first parse error.
std::string parse_scenario(const std::string& path, Scenario& scenario);
