#pragma once

#include <cstddef>
#include <cstdint>
#include <string>
#include <vector>

namespace mdf {

using Bytes = std::vector<uint8_t>;

// CHECKSUMS AND HASHES
uint16_t crc16(const uint8_t* data, size_t length, uint16_t crc = 0xFFFF);
uint32_t crc32_ethernet(const uint8_t* data, size_t length);
uint32_t crc32c(const uint8_t* data, size_t length);
uint16_t ipv4_checksum(const uint8_t* header, size_t length);
uint16_t udp_checksum(uint32_t source_ip, uint32_t destination_ip, const uint8_t* datagram, size_t length);

void symbol_bytes(uint64_t symbol, uint8_t out[8]);
uint64_t symbol_from_text(const std::string& text);
std::string symbol_text(uint64_t symbol);
unsigned hash0(uint64_t symbol);
unsigned hash1(uint64_t symbol);

// BIG-ENDIAN FIELDS
void put16(Bytes& buffer, size_t offset, uint16_t value);
void put32(Bytes& buffer, size_t offset, uint32_t value);
void put48(Bytes& buffer, size_t offset, uint64_t value);
void put64(Bytes& buffer, size_t offset, uint64_t value);
uint16_t get16(const uint8_t* p);
uint32_t get32(const uint8_t* p);
uint64_t get48(const uint8_t* p);
uint64_t get64(const uint8_t* p);

// FEED ADDRESSING
struct Endpoint {
  uint64_t mac = 0;                       // 48 bits
  uint32_t ip = 0;
  uint16_t port = 0;
};

// MESSAGES
// The body opens with the session and the low 48 bits of the sequence number,
// so every delivered message can be traced back to the one that was sent.
struct MessageId {
  uint32_t session = 0;
  uint64_t seq48 = 0;
  bool operator<(const MessageId& other) const {
    return session != other.session ? session < other.session : seq48 < other.seq48;
  }
  bool operator==(const MessageId& other) const {
    return session == other.session && seq48 == other.seq48;
  }
};

Bytes build_message(uint32_t session, uint64_t seq, uint64_t symbol, unsigned length,
                    uint8_t type, uint8_t flags, uint64_t filler_seed);
bool message_id(const uint8_t* message, size_t length, MessageId& id);

// PACKETS AND FRAMES
struct FrameLayout {
  size_t payload_offset = 0;              // first byte of the packet header
  std::vector<size_t> message_offsets;
  size_t fcs_offset = 0;
};

Bytes build_packet_header(uint32_t session, uint64_t first_seq, uint16_t count);

// Ethernet II, IPv4, UDP around a payload, FCS appended. No preamble.
Bytes build_udp_frame(const Endpoint& source, const Endpoint& destination, uint8_t ttl,
                      const Bytes& payload, bool dont_fragment, uint16_t identification);
Bytes build_feed_frame(const Endpoint& source, const Endpoint& destination,
                       uint32_t session, uint64_t first_seq,
                       const std::vector<const Bytes*>& messages, FrameLayout& layout);
void refresh_fcs(Bytes& frame);
bool fcs_ok(const Bytes& frame);
void poison_fcs(Bytes& frame);          // the CRC-32 without its final complement
bool fcs_poisoned(const Bytes& frame);
uint64_t multicast_mac(uint32_t group);

// SUBSCRIBER FRAME DECODE
struct PortSettings {
  bool enable = false;
  uint64_t dst_mac = 0;
  uint32_t dst_ip = 0;
  uint16_t dst_port = 0;
  uint32_t session = 0;
  unsigned max_payload = 1456;
  unsigned max_messages = 0;
  unsigned flush_timeout = 1400;
  unsigned mask_copy = 0;                 // PORT_CONTROL bit 1, the port's active copy of the type table
  unsigned heartbeat = 0;                 // HEARTBEAT, microseconds, 0 for none
};

struct GlobalSettings {
  uint64_t unit_mac = 0;
  uint32_t unit_ip = 0;
  uint16_t unit_udp = 0;
  uint8_t ttl = 64;
  uint32_t group_a = 0, group_b = 0;
  uint16_t feed_port_a = 0, feed_port_b = 0;
};

struct SubFrame {
  std::vector<std::string> errors;
  uint32_t session = 0;
  uint64_t first_seq = 0;
  unsigned count = 0;
  unsigned payload_bytes = 0;
  std::vector<Bytes> messages;
};

// Frame bytes start with the preamble. Every field is checked against the settings.
SubFrame decode_sub_frame(const Bytes& wire, const GlobalSettings& global, const PortSettings& port);

// HEARTBEAT
// Preamble, SFD and the 64-byte frame: the 58 header bytes with message count 0, two zero pad
// bytes and the FCS over them.
constexpr size_t HEARTBEAT_WIRE_BYTES = 8 + 64;
Bytes build_heartbeat(const GlobalSettings& global, const PortSettings& port, uint64_t seq);
// a frame whose length, IPv4 total length or message count says heartbeat, checked as one
bool heartbeat_like(const Bytes& wire);

// MAX_PAYLOAD
// The register keeps bits [10:0] of the word written, clamped to 24..1456, and reads 0 above them.
unsigned max_payload_register(uint32_t word);

}  // namespace mdf
