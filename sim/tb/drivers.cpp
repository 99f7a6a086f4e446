#include "drivers.hpp"

#include <algorithm>
#include <cmath>

// FEED DRIVER
FeedDriver::FeedDriver(int line, double ppm) : line_(line), period_(8000.0 / (1.0 + ppm * 1e-6)) {
  edge_ = 1000.0 + 1300.0 * line;
}

uint64_t FeedDriver::next() const {
  uint64_t data = running_ ? uint64_t(std::llround(edge_)) : restart_;
  return clock_edges_.empty() ? data : std::min(data, clock_edges_.front().first);
}

void FeedDriver::stop(uint64_t now, uint64_t restart) {
  if (running_ && current_ >= 0) {
    WireFrame& frame = frames[current_];
    frame.bytes_sent = index_;
    frame.sent = true;
    current_ = -1;
  }
  running_ = false;
  restart_ = restart;
  clock_edges_.clear();
  rxc = 0;
  ctl = 0;
  dv_ = false;
  (void)now;
}

void FeedDriver::fire(uint64_t now) {
  // delayed clock edges
  while (!clock_edges_.empty() && clock_edges_.front().first <= now) {
    rxc = clock_edges_.front().second;
    clock_edges_.pop_front();
  }
  if (running_ && now < uint64_t(std::llround(edge_))) return;

  if (!running_) {
    if (now < restart_) return;
    running_ = true;
    restart_ = NEVER;
    edge_ = double(now);
    phase_ = 0;
    idle_bytes_ = 0;
  }

  switch (phase_) {
    case 0: {
      // pick the byte of this clock cycle
      if (current_ < 0 && idle_bytes_ >= 12 && link && base != NEVER) {
        while (next_frame_ < frames.size()) {
          WireFrame& frame = frames[next_frame_];
          uint64_t due = base + frame.schedule;
          if (due + 2000000ull < now) {
            frame.skipped = true;
            next_frame_++;
            continue;
          }
          if (due <= now) {
            current_ = long(next_frame_++);
            index_ = 0;
            frame.period = period_;
          }
          break;
        }
      }
      if (current_ >= 0) {
        WireFrame& frame = frames[current_];
        if (index_ == frame.stop_at) {
          stop(now, now + uint64_t(frame.stop_us * 1e6));
          return;
        }
        byte_ = frame.wire[index_];
        dv_ = true;
        er_ = index_ == frame.error_at;
      } else if (carrier) {
        byte_ = carrier_byte;
        dv_ = false;
        er_ = true;
      } else {
        byte_ = link ? 0xDD : 0x00;
        dv_ = false;
        er_ = false;
      }
      rxd = byte_ & 0xF;
      ctl = dv_;
      break;
    }
    case 1:
      if (clock_delay) clock_edges_.push_back({now + clock_delay, 1});
      else rxc = 1;
      if (current_ >= 0 && index_ == 0) frames[current_].start = now;
      break;
    case 2:
      rxd = byte_ >> 4;
      ctl = dv_ != er_;
      break;
    case 3:
      if (clock_delay) clock_edges_.push_back({now + clock_delay, 0});
      else rxc = 0;
      if (current_ >= 0) {
        WireFrame& frame = frames[current_];
        if (++index_ == frame.wire.size()) {
          frame.sent = true;
          frame.bytes_sent = index_;
          current_ = -1;
          idle_bytes_ = 0;
        }
      } else if (idle_bytes_ < 1000) {
        idle_bytes_++;
      }
      break;
  }
  phase_ = (phase_ + 1) & 3;
  edge_ += period_ / 4;
}

// SUBSCRIBER PHY RECEIVE SIDES
void SubRxDriver::fire(uint64_t now) {
  if (data_ <= now && data_ < edge_) {
    data_step();
    data_ = ~0ull;
    return;
  }

  phase_ = !phase_;
  uint8_t slow_level = rxc & slow_;
  for (int port = 0; port < 8; port++) {
    uint8_t bit = uint8_t(1u << port);
    if (!(slow_ & bit) || !(running & bit)) continue;
    if (++count_[port] < half_[port]) continue;
    count_[port] = 0;
    slow_level ^= bit;
  }
  uint8_t level = uint8_t(((phase_ ? running : 0) & ~slow_) | (slow_level & running));
  toggled_ = level ^ rxc;
  rxc = level;
  for (int port = 0; port < 8; port++) {
    if (carrier_pins_ >> port & 1) continue;
    uint32_t nibble = link >> port & 1 ? status[port] & 0xFu : 0u;
    rxd = (rxd & ~(0xFu << (4 * port))) | nibble << (4 * port);
  }
  // False carrier nibbles change halfway between edges, so that no capture edge meets a change
  if (carrier || carrier_pins_) data_ = now + 2000;
  edge_ = now + 4000;
}

// After a rising edge the pins carry the high nibble and RX_DV xor RX_ER for the falling edge,
// after a falling edge the low nibble and RX_DV. An ended burst returns to the status nibble.
void SubRxDriver::data_step() {
  for (int port = 0; port < 8; port++) {
    uint8_t bit = uint8_t(1u << port);
    if (!(toggled_ & bit)) continue;
    uint32_t nibble;
    if (carrier & bit) {
      bool high = rxc & bit;
      nibble = high ? carrier_byte[port] >> 4 : carrier_byte[port] & 0xFu;
      ctl = high ? uint8_t(ctl | bit) : uint8_t(ctl & ~bit);
      carrier_pins_ |= bit;
    } else if (carrier_pins_ & bit) {
      nibble = link & bit ? status[port] & 0xFu : 0u;
      ctl &= uint8_t(~bit);
      carrier_pins_ &= uint8_t(~bit);
    } else {
      continue;
    }
    rxd = (rxd & ~(0xFu << (4 * port))) | nibble << (4 * port);
  }
}

// 125 MHz ports share the common phase, slower ones count their own half periods from low.
void SubRxDriver::start(unsigned port, unsigned half_ticks) {
  uint8_t bit = uint8_t(1u << port);
  half_[port] = half_ticks;
  count_[port] = 0;
  running |= bit;
  if (half_ticks > 1) slow_ |= bit;
  else slow_ &= uint8_t(~bit);
  rxc &= uint8_t(~bit);
}

// QSPI MASTER
uint64_t QspiMaster::next() const {
  if (active_) return next_;
  if (queue_.empty()) return NEVER;
  return std::max(released_ + cs_gap, queue_.front().not_before);
}

void QspiMaster::fire(uint64_t now, uint8_t sense) {
  if (!active_) {
    if (queue_.empty()) return;
    current_ = queue_.front();
    queue_.pop_front();
    active_ = true;
    current_.started = now;

    nibbles_.clear();
    uint8_t command = current_.read ? 0x0B : 0x02;
    nibbles_.push_back(command >> 4);
    nibbles_.push_back(command & 0xF);
    for (int i = 5; i >= 0; i--) nibbles_.push_back((current_.address >> (4 * i)) & 0xF);
    if (!current_.read)
      for (uint32_t word : current_.words)
        for (int i = 7; i >= 0; i--) nibbles_.push_back((word >> (4 * i)) & 0xF);
    total_edges_ = current_.read ? 16 + 8 * current_.count : unsigned(nibbles_.size());
    if (!current_.read && current_.cut && current_.cut < 8) total_edges_ -= 8 - current_.cut;
    sampled_.clear();

    edges_ = 0;
    cs_n = 0;
    sclk = 0;
    drive = nibbles_[0];
    drive_en = 1;
    step_ = 1;
    next_ = now + half_;
    return;
  }

  if (step_ == 1) {
    if (current_.read && edges_ >= 16) sampled_.push_back(sense & 0xF);
    sclk = 1;
    edges_++;
    if (current_.hook && edges_ == current_.hook_edge) current_.hook(now);
    step_ = 2;
    next_ = now + half_;
    return;
  }

  if (step_ == 2) {
    sclk = 0;
    if (edges_ == total_edges_) {
      drive_en = 0;
      if (current_.early_cs) {
        step_ = 3;
      } else {
        step_ = 3;
        next_ = now + half_;
        return;
      }
    } else {
      if (edges_ < nibbles_.size()) drive = nibbles_[edges_];
      if (current_.read && edges_ >= 8) drive_en = 0;
      step_ = 1;
      next_ = now + half_;
      return;
    }
  }

  // CS_N high ends the transfer
  cs_n = 1;
  drive_en = 0;
  active_ = false;
  step_ = 0;
  released_ = now;
  current_.finished = now;
  if (current_.read) {
    current_.words.clear();
    for (size_t i = 0; i + 8 <= sampled_.size(); i += 8) {
      uint32_t word = 0;
      for (int k = 0; k < 8; k++) word = (word << 4) | sampled_[i + k];
      current_.words.push_back(word);
    }
  }
  if (current_.done) current_.done(current_);
}

// SUBSCRIBER RECEIVER
void SubReceiver::edge(uint64_t now, bool rising, uint8_t nibble, bool ctl) {
  if (rising) {
    low_ = nibble;
    en_ = ctl;
    rise_time_ = now;
    return;
  }
  uint8_t byte = uint8_t(low_ | (nibble << 4));
  bool error = ctl != en_;
  if (en_) {
    if (!in_frame_) {
      in_frame_ = true;
      current_ = SubWireFrame();
      current_.start = rise_time_;
      current_.idle_before = idle_;
    }
    current_.wire.push_back(byte);
    if (error) current_.tx_error = true;
  } else if (in_frame_) {
    in_frame_ = false;
    current_.end = rise_time_;
    frames.push_back(current_);
    idle_ = 1;
  } else if (idle_ < 100000) {
    idle_++;
  }
}

// MANAGEMENT PHY
void MdioPhy::hold(bool held, uint64_t now) {
  if (held) {
    for (auto& row : written_)
      for (bool& bit : row) bit = false;
    state_ = 0;
    ones_ = 0;
    driving_ = false;
    bit_out_ = true;
  } else if (held_) {
    ready_at_ = now + READY_PS;
  }
  held_ = held;
}

void MdioPhy::rising(bool level, uint64_t now) {
  if (held_ || now < ready_at_) return;
  switch (state_) {
    case 0:
      if (level) ones_++;
      else if (ones_ >= 32) state_ = 1;
      else ones_ = 0;
      break;
    case 1:
      ones_ = 0;
      if (level) {
        state_ = 2;
        count_ = 0;
        header_ = 0;
      } else {
        state_ = 0;
      }
      break;
    case 2:
      header_ = (header_ << 1) | level;
      if (++count_ == 12) {
        read_ = (header_ >> 10) == 2;
        state_ = 3;
        count_ = 0;
      }
      break;
    case 3:
      // first turnaround bit is sampled now; the PHY drives 0 for the second one on a read
      if (count_++ == 0) {
        if (read_) {
          driving_ = true;
          bit_out_ = false;
        }
      } else {
        unsigned phy = (header_ >> 5) & 31, reg = header_ & 31;
        data_ = written_[phy][reg] ? registers_[phy][reg] : uint16_t(0x7000 | phy << 5 | reg);
        state_ = 4;
        count_ = 0;
        if (read_) bit_out_ = data_ >> 15 & 1;
      }
      break;
    case 4: {
      unsigned phy = (header_ >> 5) & 31, reg = header_ & 31;
      if (read_) {
        count_++;
        if (count_ == 16) {
          driving_ = false;
          state_ = 0;
          frames++;
        } else {
          bit_out_ = data_ >> (15 - count_) & 1;
        }
      } else {
        data_ = uint16_t(data_ << 1 | level);
        if (++count_ == 16) {
          registers_[phy][reg] = data_;
          written_[phy][reg] = true;
          state_ = 0;
          frames++;
        }
      }
      break;
    }
  }
}
