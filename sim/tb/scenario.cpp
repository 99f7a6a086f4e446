#include "scenario.hpp"

#include <fstream>
#include <sstream>

namespace {

std::vector<std::string> split(const std::string& line) {
  std::vector<std::string> words;
  std::istringstream in(line);
  std::string word;
  while (in >> word) {
    if (word[0] == '#') break;
    words.push_back(word);
  }
  return words;
}

bool number(const std::string& text, double& value) {
  char* end = nullptr;
  value = strtod(text.c_str(), &end);
  return end && *end == 0 && !text.empty();
}

bool integer(const std::string& text, uint64_t& value) {
  char* end = nullptr;
  value = strtoull(text.c_str(), &end, 0);
  return end && *end == 0 && !text.empty();
}

int line_of(const std::string& text) {
  if (text == "A") return 0;
  if (text == "B") return 1;
  if (text == "both") return 2;
  return -1;
}

}  // namespace

bool parse_type_set(const std::string& text, TypeSet& set) {
  set = TypeSet();
  if (text == "all") set.types.set();
  else if (text == "random") set.random = true;
  else if (text != "none") {
    std::stringstream list(text);
    std::string item;
    while (std::getline(list, item, ',')) {
      size_t dash = item.find('-');
      uint64_t first, last;
      if (!integer(item.substr(0, dash), first)) return false;
      last = first;
      if (dash != std::string::npos && !integer(item.substr(dash + 1), last)) return false;
      if (last > 255 || first > last) return false;
      for (uint64_t t = first; t <= last; t++) set.types.set(t);
    }
  }
  return true;
}

std::string parse_scenario(const std::string& path, Scenario& s) {
  std::ifstream in(path);
  if (!in) return "cannot open " + path;
  {
    size_t slash = path.find_last_of('/');
    std::string base = slash == std::string::npos ? path : path.substr(slash + 1);
    s.name = base.substr(0, base.find('.'));
  }

  std::string text;
  int line_number = 0;
  while (std::getline(in, text)) {
    line_number++;
    std::vector<std::string> w = split(text);
    if (w.empty()) continue;
    auto error = [&](const std::string& what) {
      return path + ":" + std::to_string(line_number) + ": " + what;
    };
    auto need = [&](size_t n) { return w.size() >= n; };
    double d;
    uint64_t u;
    const std::string& key = w[0];

    if (key == "mode" && need(2)) s.mode = w[1];
    else if (key == "seed" && need(2) && integer(w[1], u)) s.seed = u;
    else if (key == "symbols" && need(2) && integer(w[1], u)) s.symbols = unsigned(u);
    else if (key == "traffic_symbols" && need(2) && integer(w[1], u)) s.traffic_symbols = unsigned(u);
    else if (key == "unknown" && need(2) && number(w[1], d)) s.unknown = d;
    else if (key == "types" && need(2)) {
      TypeSet set;
      if (!parse_type_set(w[1], set) || set.random || set.types.none()) return error("types takes a list of types");
      s.types_given = true;
      s.types.clear();
      for (unsigned t = 0; t < 256; t++)
        if (set.types[t]) s.types.push_back(uint8_t(t));
    } else if (key == "mask" && need(3)) {
      int first = 0, last = 7;
      if (w[1] != "all") {
        if (!integer(w[1], u) || u > 7) return error("bad port");
        first = last = int(u);
      }
      TypeSet set;
      if (!parse_type_set(w[2], set)) return error("mask takes all, none, random or a list of types");
      for (int p = first; p <= last; p++) {
        s.ports[p].masked = true;
        s.ports[p].mask = set;
      }
    }
    else if (key == "bitmap" && need(2)) {
      s.bitmap = w[1];
      if (s.bitmap != "random" && s.bitmap != "all") {
        if (!integer(w[1], u)) return error("bitmap takes random, all or a mask");
        s.bitmap = "mask";
        s.bitmap_mask = uint8_t(u);
      }
    } else if (key == "port" && need(3)) {
      int first = 0, last = 7;
      if (w[1] != "all") {
        if (!integer(w[1], u) || u > 7) return error("bad port");
        first = last = int(u);
      }
      for (size_t i = 2; i < w.size(); i++) {
        const std::string& field = w[i];
        if (field == "drops") {
          for (int p = first; p <= last; p++) s.ports[p].drops_allowed = true;
          continue;
        }
        if (field == "must_drop") {
          for (int p = first; p <= last; p++) s.ports[p].drops_allowed = s.ports[p].expect_drops = true;
          continue;
        }
        if (i + 1 >= w.size() || !integer(w[i + 1], u)) return error("port field needs a value");
        for (int p = first; p <= last; p++) {
          if (field == "enable") s.ports[p].enable = u != 0;
          else if (field == "max_payload") s.ports[p].max_payload = unsigned(u);
          else if (field == "max_messages") s.ports[p].max_messages = unsigned(u);
          else if (field == "flush") s.ports[p].flush_timeout = unsigned(u);
          else if (field == "heartbeat") s.ports[p].heartbeat = unsigned(u & 0xFFFFFF);
          else if (field == "takes") s.ports[p].takes = unsigned(u);
          else return error("unknown port field " + field);
        }
        i++;
      }
    } else if (key == "ppm" && need(3) && line_of(w[1]) >= 0 && number(w[2], d)) {
      s.ppm[line_of(w[1])] = d;
      if (w.size() > 3 && w[3] != "paced") return error("ppm takes only the word paced after its value");
      s.paced[line_of(w[1])] = w.size() > 3;
    }
    else if (key == "lag" && need(3) && line_of(w[1]) >= 0 && number(w[2], d)) {
      s.lag_us[line_of(w[1])] = d;
      if (w.size() > 3 && !number(w[3], s.lag_step_ns[line_of(w[1])])) return error("lag step needs a value in ns");
    }
    else if (key == "rxc_delay" && need(3) && line_of(w[1]) >= 0 && line_of(w[1]) < 2 && number(w[2], d)) {
      if (d < 0 || d >= 8) return error("rxc_delay takes 0 to 8 ns");
      s.rxc_delay_ns[line_of(w[1])] = d;
    }
    else if (key == "destination" && need(5)) {
      Destination change;
      change.line = line_of(w[1]);
      uint64_t group, port;
      if (change.line < 0 || change.line > 1 || !number(w[2], change.time_us) || !integer(w[3], group) ||
          !integer(w[4], port) || group >> 32 || port >> 16)
        return error("destination takes A or B, a time in us, a group address and a UDP port");
      change.group = uint32_t(group);
      change.port = uint16_t(port);
      s.destinations.push_back(change);
    }
    else if (key == "traffic") {
      TrafficBlock block;
      for (size_t i = 1; i + 1 < w.size(); i += 2) {
        if (w[i] == "length" && w[i + 1].find(',') != std::string::npos) {
          // a cycle of lengths such as 128*10,49
          std::stringstream list(w[i + 1]);
          std::string item;
          while (std::getline(list, item, ',')) {
            size_t star = item.find('*');
            unsigned length = unsigned(strtoul(item.c_str(), nullptr, 0));
            unsigned repeat = star == std::string::npos ? 1 : unsigned(strtoul(item.c_str() + star + 1, nullptr, 0));
            if (length < 24 || length > 128 || repeat == 0) return error("bad length list " + w[i + 1]);
            block.pattern.insert(block.pattern.end(), repeat, length);
          }
          continue;
        }
        if (w[i] == "spacing") {
          size_t dash = w[i + 1].find('-');
          block.spacing_min_us = strtod(w[i + 1].c_str(), nullptr);
          block.spacing_max_us = dash == std::string::npos ? block.spacing_min_us : strtod(w[i + 1].c_str() + dash + 1, nullptr);
          if (block.spacing_min_us <= 0 || block.spacing_max_us < block.spacing_min_us) return error("bad spacing " + w[i + 1]);
          continue;
        }
        if (w[i] == "length") {
          size_t dash = w[i + 1].find('-');
          block.length_min = unsigned(strtoul(w[i + 1].c_str(), nullptr, 0));
          block.length_max = dash == std::string::npos ? block.length_min
                                                       : unsigned(strtoul(w[i + 1].c_str() + dash + 1, nullptr, 0));
          continue;
        }
        if (!number(w[i + 1], d)) return error("traffic field needs a value");
        if (w[i] == "start") block.start_us = d;
        else if (w[i] == "packets") block.packets = unsigned(d);
        else if (w[i] == "messages") block.messages = unsigned(d);
        else if (w[i] == "rate") block.rate = d;
        else return error("unknown traffic field " + w[i]);
      }
      if (block.length_min < 24 || block.length_max > 128 || block.length_min > block.length_max)
        return error("message lengths must lie in 24..128");
      s.traffic.push_back(block);
    } else if (key == "gap_timeout" && need(2) && integer(w[1], u)) s.gap_timeout = unsigned(u);
    else if (key == "resync_timeout" && need(2) && integer(w[1], u)) s.resync_timeout = unsigned(u);
    else if (key == "fault" && need(4)) {
      Fault f;
      f.line = line_of(w[1]);
      // one packet, or every STEP-th packet of FIRST-LAST[/STEP]
      std::string packets = w[2];
      uint64_t last, step = 1;
      size_t slash = packets.find('/');
      if (slash != std::string::npos) {
        if (!integer(packets.substr(slash + 1), step) || step == 0) return error("bad packet step");
        packets.resize(slash);
      }
      size_t dash = packets.find('-');
      if (f.line < 0 || !integer(packets.substr(0, dash), u)) return error("fault takes a line and a packet");
      if (dash == std::string::npos) last = u;
      else if (!integer(packets.substr(dash + 1), last) || last < u) return error("bad packet range");
      f.packet = unsigned(u);
      f.last_packet = unsigned(last);
      f.packet_step = unsigned(step);
      f.kind = w[3];
      size_t i = 4;
      if (f.kind == "body" || f.kind == "symbol" || f.kind == "length" || f.kind == "lengthhi" || f.kind == "stop") {
        if (!need(5) || !integer(w[4], u)) return error(f.kind + " fault needs a message index");
        f.message = unsigned(u);
        i = 5;
      }
      if (i < w.size() && !integer(w[i], f.value)) return error("bad fault value");
      if (f.kind == "stop" && (i + 1 >= w.size() || !number(w[i + 1], f.duration_us)))
        return error("stop fault takes a message, bytes before its end and a duration in us");
      if (f.kind == "prerxer" && (i >= w.size() || f.value > 6))
        return error("prerxer fault takes a preamble byte, 0 to 6");
      if (f.kind == "preamble" && (i >= w.size() || f.value > 0xFF || f.value == 0x55 || f.value == 0xD5))
        return error("preamble fault takes a byte other than 0x55 and 0xD5");
      if (f.kind == "preonly" && (i >= w.size() || f.value == 0 || f.value > 64))
        return error("preonly fault takes a count of 0x55 bytes, 1 to 64");
      static const char* kinds[] = {"body", "symbol", "length", "lengthhi", "stop", "hdrseq", "hdrjump", "hdrsession", "fcs",
                                    "drop", "ipsum", "group", "ethertype", "protocol", "count", "runt", "rxer",
                                    "truncate", "prerxer", "preamble", "preonly"};
      bool known = false;
      for (const char* k : kinds) known |= f.kind == k;
      if (!known) return error("unknown fault " + f.kind);
      s.faults.push_back(f);
    } else if (key == "rollover" && need(3) && integer(w[1], u)) {
      uint64_t session;
      if (!integer(w[2], session)) return error("rollover takes a packet and a session");
      s.rollovers[unsigned(u)] = uint32_t(session);
      if (w.size() > 3) {
        if (w[3] != "keep") return error("rollover takes a packet, a session and optionally keep");
        s.session_only.insert(unsigned(u));
      }
    } else if (key == "at" && need(3) && number(w[1], d)) {
      Action a;
      a.time_us = d;
      a.words.assign(w.begin() + 2, w.end());
      a.source_line = line_number;
      s.actions.push_back(a);
    } else if (key == "expect" && need(4) && integer(w[3], u)) {
      if (w[2] != "=" && w[2] != ">" && w[2] != "<" && w[2] != "&") return error("expect takes =, >, < or &");
      s.expectations.push_back({w[1], w[2], u, line_number});
    } else if (key == "latency" && need(2)) s.latency = w[1] == "on";
    else if (key == "early_access" && need(2)) s.early_access = w[1] == "on";
    else if (key == "drain" && need(2) && number(w[1], d)) s.drain_us = d;
    else if (key == "margin" && need(2) && number(w[1], d)) s.margin_ns = d;
    else if (key == "sclk_half_ns" && need(2) && number(w[1], d)) s.sclk_half_ps = unsigned(d * 1000);
    else if (key == "cs_gap_ns" && need(2) && number(w[1], d)) s.cs_gap_ns = d;
    else if (key == "session" && need(2) && integer(w[1], u)) s.session = uint32_t(u);
    else if (key == "first_seq" && need(2) && integer(w[1], u)) s.first_seq = u;
    else return error("cannot read '" + text + "'");
  }
  return "";
}
