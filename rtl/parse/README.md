# Feed parser

Each line has one parser in the core clock. It reads one RX FIFO word per cycle, checks the frame, the packet header and every message, moves each message to a word boundary of its own message buffer and hands the arbiter a descriptor once the message CRC has passed.

## Pipeline

- The FIFO word is registered first, because it comes straight from the FIFO block RAM.
- The parse step decodes the headers by word number, tracks message boundaries at any byte lane, rotates message bytes to the buffer word, and runs the CRC and the message sum one word per cycle.
- The cycle after a message's last word judges its CRC, completes the sum and loads the descriptor.

A descriptor is valid three cycles after the FIFO word with the message's last byte is popped, when nothing is queued ahead of it. The parser reads one word per cycle. A message whose last word needs two buffer writes costs one stall cycle, so the parser keeps at least six of every seven cycles, 343 MB/s against 125 MB/s on the line.

## Message buffer

The buffer is 512 x 32 in one block RAM, used as a ring. A message needs all its words when it starts. The decision is made on the word after the one that completes the length field, against the free space seen from `buf_free_ptr`. The first two words are written before that decision, into free space, so a refused message leaves nothing behind. The descriptors of a line address the ring in order and without holes, each message starting where the one before it ended.

The last word of a message is written on the edge that loads its descriptor, or one edge later. The arbiter must therefore read a message from its first word on, which it does.

## Descriptor queue

The queue holds 64 descriptors. An entry is reserved when a message is accepted and freed when its descriptor is popped or the message fails. Each descriptor (201 bits) takes three rows of a 256 x 72 RAM (two block RAMs), with the head in an output register.

- A descriptor with nothing queued ahead of it goes straight to the output register.
- Otherwise it is written over three cycles. After a pop the next one is read back in four cycles, so desc_valid is low for four cycles between queued descriptors.

The bypass decision uses the queue state of the cycle before. A descriptor that is ready in the cycle when the last queued one reaches the output register therefore goes through the queue as well.

### Row check

Every 18-bit word of a row carries an even parity bit over its other 17 bits. The parity is computed as the row is written and checked as each row arrives from the RAM output register, so a descriptor of three rows has twelve parity bits in its 15 spare bits.

| row bits | contents |
|---|---|
| 17, 35, 53, 71 | even parity of bits [16:0], [34:18], [52:36] and [70:54] |
| 70 | always 0 |
| [69:54], [52:36], [34:18], [16:0] | 67 descriptor bits, the lowest in bit 0 |

Row 0 of a descriptor (queue row 4i) holds descriptor bits [200:134], row 1 bits [133:67] and row 2 bits [66:0], in the order of `msg_desc_t` with `session` at the top. Row 4i + 3 is not used. Descriptor bit k of a row sits in word k / 17 at bit 18 (k / 17) + k mod 17.

A descriptor with a failing row never raises desc_valid. It counts in `desc_errors` and raises `desc_report` for one cycle, in the cycle in which desc_valid would have risen, with the queue row of its first failing row in address [7:0]. The last row is checked in the cycle that loads the output register, so no cycle is added. A descriptor that bypasses the queue is not checked.

The arbiter frees buffer words only up to the end of a message it has decided, so the parser frees the words of failed descriptors that no good descriptor follows. Failed descriptors behind the last presented one form a trailing run. The run starts at the end of the last presented descriptor and is closed at the end of the last descriptor written to the queue, once the queue has emptied, so no field of a failed descriptor is used. The parser's free pointer follows buf_free_ptr a cycle late and jumps over a closed run once it has reached the run's start. A run that a good descriptor follows, presented from the queue or through the bypass, is left to the arbiter, which frees it when it decides that descriptor, as it frees a dropped duplicate behind a taken message.

## Message sum

The descriptor carries `csum`, the 16-bit ones'-complement sum of the message, so that the repack can finish the UDP checksum at the message's first beat. The sum covers the message's bytes as big-endian 16-bit words from byte 0 (the length field) to the last byte of its CRC. An odd last byte is the high byte of a word whose low byte is zero. Carries are added back in (end-around) and the result is not complemented. It is zero only when every byte is zero. For example, the bytes 00 18 01 00 give 0x0118, and 0xFFFF + 0x0001 gives 0x0001.

We sum the two 16-bit halves of each FIFO word as it is parsed, masking the lanes that belong to the message before or after. A message that starts on an odd lane has its bytes in the opposite halves, and the total is byte-swapped, which gives the same ones'-complement sum. The last word adds one term, and the two halves are combined in the cycle that loads the descriptor, so the latency stays at three cycles.

## Resets

- `rst` clears the parser, the buffer pointers, the queue and every counter. fifo_ready is low during it.
- `line_reset` drops the frame in progress and its open message without counting them, and pops FIFO words until it ends. A message whose last word was parsed before it is still judged and delivered, and queued descriptors stay valid.

## Unit testbench

`sim/unit/parser/run.sh` builds `tb_parser` with Verilator and runs it (`SEED` picks the random seed). It compares every descriptor, including its sum, every buffer word and all eleven counters with a byte-level model of the feed format, and checks the three-cycle latency, the stall rate and the FIFO staying idle during a core reset. A sweep sends every message length at every start lane, and the run fails unless a sum was checked for each of them. The testbench also asserts that no descriptor bypasses a queue that is busy.

The counting rules are in doc/interface.rst, under "Line counters".
