#pragma once

#include "mdf_format.hpp"

#include <algorithm>
#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <vector>

constexpr uint64_t NEVER = ~0ull;

// FEED FRAMES
struct WireFrame {
  mdf::Bytes wire;                        // preamble, SFD, frame and FCS
  mdf::FrameLayout layout;                // offsets without the preamble
  uint64_t schedule = 0;                  // ps after traffic start
  unsigned packet = 0;
  size_t stop_at = ~size_t(0);            // wire byte where the clock stops
  double stop_us = 0;
  size_t error_at = ~size_t(0);           // wire byte sent with RX_ER

  bool sent = false, skipped = false;
  uint64_t start = 0;                     // ps, first rising RXC edge of the preamble
  double period = 8000;                   // ps per byte while it was sent
  size_t bytes_sent = 0;
};

// One RGMII receive line into the unit: RXC with data centred between edges.
class FeedDriver {
 public:
  FeedDriver(int line, double ppm);
  uint64_t next() const;
  void fire(uint64_t now);

  std::vector<WireFrame> frames;
  uint64_t base = NEVER;                  // traffic start, ps
  bool link = true;
  bool carrier = false;                   // idle bytes sent as false carrier (RX_DV low, RX_ER high)
  uint8_t carrier_byte = 0x0E;
  uint64_t clock_delay = 0;               // ps, RXC behind its place between the data changes
  void stop(uint64_t now, uint64_t restart);

  // pins
  uint8_t rxc = 0, ctl = 0, rxd = 0;

 private:
  int line_;
  double period_;
  double edge_ = 0;
  int phase_ = 0;
  bool running_ = true;
  uint64_t restart_ = NEVER;
  long current_ = -1;
  size_t next_frame_ = 0;
  size_t index_ = 0;
  unsigned idle_bytes_ = 12;
  uint8_t byte_ = 0;
  bool dv_ = false, er_ = false;
  std::deque<std::pair<uint64_t, uint8_t>> clock_edges_;  // delayed RXC edges, time and level
};

// Subscriber PHY receive sides: per-port RXC of 125, 25 or 2.5 MHz and in-band status.
class SubRxDriver {
 public:
  uint64_t next() const { return std::min(edge_, data_); }
  void fire(uint64_t now);
  void start(unsigned port, unsigned half_ticks);
  uint8_t rxc = 0, ctl = 0;
  uint32_t rxd = 0;
  uint8_t link = 0xFF;
  uint8_t running = 0xFF;                 // ports whose RXC toggles
  uint8_t status[8] = {0xD, 0xD, 0xD, 0xD, 0xD, 0xD, 0xD, 0xD};  // nibble while the link is up
  uint8_t carrier = 0;                    // ports sending false carrier (RX_DV low, RX_ER high)
  uint8_t carrier_byte[8] = {};

 private:
  void data_step();
  uint64_t edge_ = 1000;
  uint64_t data_ = ~0ull;                 // next change of a false carrier nibble, between clock edges
  uint8_t toggled_ = 0;                   // ports whose RXC changed at the last clock step
  uint8_t carrier_pins_ = 0;              // ports whose pins carry false carrier now
  bool phase_ = false;
  unsigned half_[8] = {1, 1, 1, 1, 1, 1, 1, 1};  // 4 ns ticks per half period
  unsigned count_[8] = {};
  uint8_t slow_ = 0;                      // ports below 125 MHz, each with its own level
};

// QSPI
struct QspiTransfer {
  bool read = false;
  uint32_t address = 0;
  std::vector<uint32_t> words;            // data to write, or data read
  unsigned count = 0;                     // words to read
  bool early_cs = false;                  // CS_N rises with the last SCLK fall
  unsigned cut = 0;                       // nibbles of the last word sent before CS_N rises, 0 for all
  uint64_t not_before = 0;
  std::string tag;
  std::function<void(QspiTransfer&)> done;
  std::function<void(uint64_t)> hook;     // called at rising edge hook_edge
  unsigned hook_edge = 0;

  uint64_t started = 0, finished = 0;
};

class QspiMaster {
 public:
  explicit QspiMaster(unsigned half_ps) : half_(half_ps) {}
  uint64_t next() const;
  void fire(uint64_t now, uint8_t sense);
  void push(const QspiTransfer& transfer) { queue_.push_back(transfer); }
  void push_front(const QspiTransfer& transfer) { queue_.push_front(transfer); }
  bool idle() const { return queue_.empty() && !active_; }
  size_t pending() const { return queue_.size() + (active_ ? 1 : 0); }

  uint64_t cs_gap = 100000;
  uint8_t sclk = 0, cs_n = 1, drive = 0, drive_en = 0;

 private:
  unsigned half_;
  std::deque<QspiTransfer> queue_;
  bool active_ = false;
  QspiTransfer current_;
  std::vector<uint8_t> nibbles_;          // driven nibbles, then sampled
  unsigned edges_ = 0, total_edges_ = 0;
  uint64_t next_ = 0;
  uint64_t released_ = 0;
  int step_ = 0;                          // 0 idle, 1 rise next, 2 fall next, 3 CS_N high next
  std::vector<uint8_t> sampled_;
};

// SUBSCRIBER RECEIVER
struct SubWireFrame {
  mdf::Bytes wire;
  uint64_t start = 0, end = 0;            // ps, first and after last byte
  unsigned idle_before = 0;               // idle bytes since the previous frame
  bool tx_error = false;
};

class SubReceiver {
 public:
  void edge(uint64_t now, bool rising, uint8_t nibble, bool ctl);
  std::vector<SubWireFrame> frames;

 private:
  bool in_frame_ = false;
  uint8_t low_ = 0;
  bool en_ = false;
  uint64_t rise_time_ = 0;
  unsigned idle_ = 1000;
  SubWireFrame current_;
};

// MANAGEMENT PHY
// Clause 22 responder on one MDIO bus: reads return the last value written, or a pattern of the addresses.
// It stands for every PHY of its bus, so a reset of any of them clears every register, and the
// bus is ignored while the reset lasts and for the PHY's wait after it.
class MdioPhy {
 public:
  // wait after the reset ends before the PHY takes MDIO frames, 100 us for the KSZ9031RNX
  static constexpr uint64_t READY_PS = 100000000;

  // call at every rising MDC edge with the line level and the time
  void rising(bool level, uint64_t now);
  // call when the reset of any PHY of the bus changes
  void hold(bool held, uint64_t now);
  bool drive_low() const { return driving_ && !bit_out_; }
  unsigned frames = 0;

 private:
  bool held_ = true;                      // held from power-up until the unit releases it
  uint64_t ready_at_ = 0;
  unsigned ones_ = 0;
  int state_ = 0;                         // 0 preamble, 1 start, 2 header, 3 turnaround, 4 data
  unsigned count_ = 0;
  uint32_t header_ = 0;
  uint16_t data_ = 0;
  bool read_ = false;
  bool driving_ = false, bit_out_ = true;
  uint16_t registers_[32][32] = {};
  bool written_[32][32] = {};
};
