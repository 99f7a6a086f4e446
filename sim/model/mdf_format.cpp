#include "mdf_format.hpp"

#include <algorithm>
#include <cstdio>

namespace mdf {

// CHECKSUMS AND HASHES
uint16_t crc16(const uint8_t* data, size_t length, uint16_t crc) {
  for (size_t i = 0; i < length; i++) {
    crc ^= uint16_t(data[i]) << 8;
    for (int bit = 0; bit < 8; bit++)
      crc = (crc & 0x8000) ? uint16_t((crc << 1) ^ 0x1021) : uint16_t(crc << 1);
  }
  return crc;
}

static uint32_t crc32_reflected(const uint8_t* data, size_t length, uint32_t polynomial) {
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; i++) {
    crc ^= data[i];
    for (int bit = 0; bit < 8; bit++)
      crc = (crc & 1) ? (crc >> 1) ^ polynomial : crc >> 1;
  }
  return ~crc;
}

uint32_t crc32_ethernet(const uint8_t* data, size_t length) {
  return crc32_reflected(data, length, 0xEDB88320u);
}

uint32_t crc32c(const uint8_t* data, size_t length) {
  return crc32_reflected(data, length, 0x82F63B78u);
}

static uint32_t ones_sum(const uint8_t* data, size_t length, uint32_t sum) {
  for (size_t i = 0; i + 1 < length; i += 2) sum += get16(data + i);
  if (length & 1) sum += uint32_t(data[length - 1]) << 8;
  return sum;
}

static uint16_t ones_fold(uint32_t sum) {
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return uint16_t(sum);
}

uint16_t ipv4_checksum(const uint8_t* header, size_t length) {
  return uint16_t(~ones_fold(ones_sum(header, length, 0)));
}

uint16_t udp_checksum(uint32_t source_ip, uint32_t destination_ip, const uint8_t* datagram, size_t length) {
  uint32_t sum = 0;
  sum += source_ip >> 16;
  sum += source_ip & 0xFFFF;
  sum += destination_ip >> 16;
  sum += destination_ip & 0xFFFF;
  sum += 17;
  sum += uint32_t(length);
  sum = ones_sum(datagram, length, sum);
  uint16_t result = uint16_t(~ones_fold(sum));
  return result == 0 ? 0xFFFF : result;
}

void symbol_bytes(uint64_t symbol, uint8_t out[8]) {
  for (int i = 0; i < 8; i++) out[i] = uint8_t(symbol >> (56 - 8 * i));
}

uint64_t symbol_from_text(const std::string& text) {
  uint64_t symbol = 0;
  for (int i = 0; i < 8; i++) {
    uint8_t c = i < int(text.size()) ? uint8_t(text[i]) : uint8_t(' ');
    symbol = (symbol << 8) | c;
  }
  return symbol;
}

std::string symbol_text(uint64_t symbol) {
  std::string text;
  for (int i = 0; i < 8; i++) {
    char c = char(symbol >> (56 - 8 * i));
    text += (c >= 0x20 && c < 0x7F) ? c : '?';
  }
  return text;
}

unsigned hash0(uint64_t symbol) {
  uint8_t bytes[8];
  symbol_bytes(symbol, bytes);
  return crc32_ethernet(bytes, 8) & 0x3FF;
}

unsigned hash1(uint64_t symbol) {
  uint8_t bytes[8];
  symbol_bytes(symbol, bytes);
  return crc32c(bytes, 8) & 0x3FF;
}

// BIG-ENDIAN FIELDS
void put16(Bytes& buffer, size_t offset, uint16_t value) {
  buffer[offset] = uint8_t(value >> 8);
  buffer[offset + 1] = uint8_t(value);
}

void put32(Bytes& buffer, size_t offset, uint32_t value) {
  for (int i = 0; i < 4; i++) buffer[offset + i] = uint8_t(value >> (24 - 8 * i));
}

void put48(Bytes& buffer, size_t offset, uint64_t value) {
  for (int i = 0; i < 6; i++) buffer[offset + i] = uint8_t(value >> (40 - 8 * i));
}

void put64(Bytes& buffer, size_t offset, uint64_t value) {
  for (int i = 0; i < 8; i++) buffer[offset + i] = uint8_t(value >> (56 - 8 * i));
}

uint16_t get16(const uint8_t* p) { return uint16_t((p[0] << 8) | p[1]); }
uint32_t get32(const uint8_t* p) { return (uint32_t(get16(p)) << 16) | get16(p + 2); }
uint64_t get48(const uint8_t* p) { return (uint64_t(get16(p)) << 32) | get32(p + 2); }
uint64_t get64(const uint8_t* p) { return (uint64_t(get32(p)) << 32) | get32(p + 4); }

// MESSAGES
Bytes build_message(uint32_t session, uint64_t seq, uint64_t symbol, unsigned length,
                    uint8_t type, uint8_t flags, uint64_t filler_seed) {
  Bytes message(length, 0);
  put16(message, 0, uint16_t(length));
  message[2] = type;
  message[3] = flags;
  put64(message, 4, symbol);
  put32(message, 12, session);
  put48(message, 16, seq);

  uint64_t state = filler_seed * 0x9E3779B97F4A7C15ull + seq;
  for (unsigned i = 22; i + 2 < length; i++) {
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    message[i] = uint8_t(state);
  }

  put16(message, length - 2, crc16(message.data(), length - 2));
  return message;
}

bool message_id(const uint8_t* message, size_t length, MessageId& id) {
  if (length < 22) return false;
  id.session = get32(message + 12);
  id.seq48 = get48(message + 16);
  return true;
}

// PACKETS AND FRAMES
Bytes build_packet_header(uint32_t session, uint64_t first_seq, uint16_t count) {
  Bytes header(16, 0);
  put32(header, 0, session);
  put64(header, 4, first_seq);
  put16(header, 12, count);
  put16(header, 14, crc16(header.data(), 14));
  return header;
}

uint64_t multicast_mac(uint32_t group) {
  return 0x01005E000000ull | (group & 0x7FFFFF);
}

static void put_mac(Bytes& buffer, size_t offset, uint64_t mac) {
  for (int i = 0; i < 6; i++) buffer[offset + i] = uint8_t(mac >> (40 - 8 * i));
}

Bytes build_udp_frame(const Endpoint& source, const Endpoint& destination, uint8_t ttl,
                      const Bytes& payload, bool dont_fragment, uint16_t identification) {
  size_t udp_length = 8 + payload.size();
  size_t ip_length = 20 + udp_length;
  Bytes frame(14 + ip_length, 0);

  put_mac(frame, 0, destination.mac);
  put_mac(frame, 6, source.mac);
  put16(frame, 12, 0x0800);

  frame[14] = 0x45;
  put16(frame, 16, uint16_t(ip_length));
  put16(frame, 18, identification);
  put16(frame, 20, dont_fragment ? 0x4000 : 0x0000);
  frame[22] = ttl;
  frame[23] = 17;
  put32(frame, 26, source.ip);
  put32(frame, 30, destination.ip);
  put16(frame, 24, ipv4_checksum(frame.data() + 14, 20));

  put16(frame, 34, source.port);
  put16(frame, 36, destination.port);
  put16(frame, 38, uint16_t(udp_length));
  std::copy(payload.begin(), payload.end(), frame.begin() + 42);
  put16(frame, 40, udp_checksum(source.ip, destination.ip, frame.data() + 34, udp_length));

  frame.resize(frame.size() + 4);
  refresh_fcs(frame);
  return frame;
}

Bytes build_feed_frame(const Endpoint& source, const Endpoint& destination,
                       uint32_t session, uint64_t first_seq,
                       const std::vector<const Bytes*>& messages, FrameLayout& layout) {
  Bytes payload = build_packet_header(session, first_seq, uint16_t(messages.size()));
  layout.message_offsets.clear();
  layout.payload_offset = 42;
  for (const Bytes* message : messages) {
    layout.message_offsets.push_back(42 + payload.size());
    payload.insert(payload.end(), message->begin(), message->end());
  }
  Bytes frame = build_udp_frame(source, destination, 32, payload, false, 0);
  layout.fcs_offset = frame.size() - 4;
  return frame;
}

void refresh_fcs(Bytes& frame) {
  size_t n = frame.size() - 4;
  uint32_t fcs = crc32_ethernet(frame.data(), n);
  for (int i = 0; i < 4; i++) frame[n + i] = uint8_t(fcs >> (8 * i));
}

bool fcs_ok(const Bytes& frame) {
  if (frame.size() < 8) return false;
  size_t n = frame.size() - 4;
  uint32_t fcs = crc32_ethernet(frame.data(), n);
  for (int i = 0; i < 4; i++)
    if (frame[n + i] != uint8_t(fcs >> (8 * i))) return false;
  return true;
}

// A frame whose header met a failing template word ends with the CRC register as it stands,
// not complemented, which a NIC rejects as a bad FCS whatever else the frame holds.
void poison_fcs(Bytes& frame) {
  refresh_fcs(frame);
  for (size_t i = frame.size() - 4; i < frame.size(); i++) frame[i] = uint8_t(~frame[i]);
}

bool fcs_poisoned(const Bytes& frame) {
  if (frame.size() < 8) return false;
  size_t n = frame.size() - 4;
  uint32_t crc = ~crc32_ethernet(frame.data(), n);
  for (int i = 0; i < 4; i++)
    if (frame[n + i] != uint8_t(crc >> (8 * i))) return false;
  return true;
}

// SUBSCRIBER FRAME DECODE
static std::string hex(uint64_t value) {
  char text[32];
  snprintf(text, sizeof text, "0x%llx", (unsigned long long)value);
  return text;
}

SubFrame decode_sub_frame(const Bytes& wire, const GlobalSettings& global, const PortSettings& port) {
  SubFrame result;
  auto error = [&](const std::string& text) { result.errors.push_back(text); };

  // preamble and SFD
  if (wire.size() < 8 + 58 + 4) {
    error("frame too short (" + std::to_string(wire.size()) + " bytes on the wire)");
    return result;
  }
  for (int i = 0; i < 7; i++)
    if (wire[i] != 0x55) { error("bad preamble"); break; }
  if (wire[7] != 0xD5) error("bad SFD");

  Bytes frame(wire.begin() + 8, wire.end());
  if (frame.size() > 1518) error("frame longer than 1518 bytes");
  if (!fcs_ok(frame)) error("bad FCS");
  const uint8_t* p = frame.data();

  // Ethernet
  uint64_t dst_mac = (uint64_t(get16(p)) << 32) | get32(p + 2);
  uint64_t src_mac = (uint64_t(get16(p + 6)) << 32) | get32(p + 8);
  if (dst_mac != port.dst_mac) error("destination MAC " + hex(dst_mac));
  if (src_mac != global.unit_mac) error("source MAC " + hex(src_mac));
  if (get16(p + 12) != 0x0800) error("EtherType");

  // IPv4
  const uint8_t* ip = p + 14;
  size_t ip_length = get16(ip + 2);
  if (ip[0] != 0x45) error("IPv4 version or IHL");
  if (ip[1] != 0) error("DSCP or ECN");
  if (ip_length != frame.size() - 4 - 14) error("IPv4 total length " + std::to_string(ip_length));
  if (get16(ip + 4) != 0) error("IPv4 identification");
  if (get16(ip + 6) != 0x4000) error("IPv4 flags or fragment offset " + hex(get16(ip + 6)));
  if (ip[8] != global.ttl) error("TTL " + std::to_string(ip[8]));
  if (ip[9] != 17) error("IPv4 protocol");
  if (get32(ip + 12) != global.unit_ip) error("source IP " + hex(get32(ip + 12)));
  if (get32(ip + 16) != port.dst_ip) error("destination IP " + hex(get32(ip + 16)));
  if (ipv4_checksum(ip, 20) != 0) error("IPv4 header checksum");

  // UDP
  const uint8_t* udp = ip + 20;
  size_t udp_length = get16(udp + 4);
  if (get16(udp) != global.unit_udp) error("UDP source port " + std::to_string(get16(udp)));
  if (get16(udp + 2) != port.dst_port) error("UDP destination port " + std::to_string(get16(udp + 2)));
  if (udp_length + 20 != ip_length) {
    error("UDP length " + std::to_string(udp_length));
    return result;
  }
  uint16_t sent_checksum = get16(udp + 6);
  Bytes datagram(udp, udp + udp_length);
  datagram[6] = datagram[7] = 0;
  uint16_t checksum = udp_checksum(global.unit_ip, port.dst_ip, datagram.data(), datagram.size());
  if (sent_checksum != checksum) error("UDP checksum " + hex(sent_checksum) + " expected " + hex(checksum));

  // packet header
  const uint8_t* header = udp + 8;
  result.session = get32(header);
  result.first_seq = get64(header + 4);
  result.count = get16(header + 12);
  if (get16(header + 14) != crc16(header, 14)) error("packet header CRC");
  if (result.session != port.session) error("packet session " + hex(result.session));

  // messages
  size_t offset = 16;
  size_t payload_end = udp_length - 8;
  while (offset < payload_end) {
    if (payload_end - offset < 2) { error("payload ends inside a message length"); break; }
    unsigned length = get16(header + offset);
    if (length < 24 || length > 128 || offset + length > payload_end) {
      error("bad message length " + std::to_string(length));
      break;
    }
    const uint8_t* message = header + offset;
    if (get16(message + length - 2) != crc16(message, length - 2)) error("message CRC");
    result.messages.emplace_back(message, message + length);
    offset += length;
  }
  result.payload_bytes = unsigned(payload_end - 16);
  if (result.messages.size() != result.count)
    error("message count " + std::to_string(result.count) + " but " +
          std::to_string(result.messages.size()) + " messages");
  if (result.count == 0) error("empty frame");
  return result;
}

// HEARTBEAT
Bytes build_heartbeat(const GlobalSettings& global, const PortSettings& port, uint64_t seq) {
  Endpoint source{global.unit_mac, global.unit_ip, global.unit_udp};
  Endpoint destination{port.dst_mac, port.dst_ip, uint16_t(port.dst_port)};
  Bytes frame = build_udp_frame(source, destination, global.ttl, build_packet_header(port.session, seq, 0), true, 0);
  frame.insert(frame.end() - 4, 2, 0);
  refresh_fcs(frame);
  Bytes wire(7, 0x55);
  wire.push_back(0xD5);
  wire.insert(wire.end(), frame.begin(), frame.end());
  return wire;
}

bool heartbeat_like(const Bytes& wire) {
  if (wire.size() == HEARTBEAT_WIRE_BYTES) return true;
  if (wire.size() >= 8 + 18 && get16(wire.data() + 8 + 16) == 44) return true;
  return wire.size() >= 8 + 58 && get16(wire.data() + 8 + 54) == 0;
}

// MAX_PAYLOAD
unsigned max_payload_register(uint32_t word) {
  return std::clamp(word & 0x7FFu, 24u, 1456u);
}

}  // namespace mdf
