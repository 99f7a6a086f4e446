// A/B line arbiter, gap detector and message copy onto the broadcast bus.
module mdf_arbiter
  import mdf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  arb_cfg_t              cfg,
  input  logic [1:0]            line_up,

  // parsers
  input  logic [1:0]            desc_valid,
  input  msg_desc_t [1:0]       desc,
  output logic [1:0]            desc_pop,
  output logic [1:0][8:0]       buf_rd_addr,
  input  logic [1:0][31:0]      buf_rd_data,
  output logic [1:0][9:0]       buf_free_ptr,

  // lookup, fixed latency LOOKUP_LATENCY
  output logic                  lk_req_valid,
  output logic [63:0]           lk_req_symbol,
  input  logic                  lk_rsp_valid,
  input  logic                  lk_rsp_hit,
  input  logic [7:0]            lk_rsp_bitmap,
  input  logic [12:0]           lk_rsp_instr,

  output bcast_t                bcast,

  // gap log, 512 words, data one cycle after the address
  input  logic [8:0]            gaplog_rd_addr,
  output logic [31:0]           gaplog_rd_data,

  output logic [31:0]           expected_session,
  output logic [63:0]           expected_seq,
  output logic [1:0][1:0]       line_state,         // 0 down, 1 rejoining, 2 live

  output logic [1:0][2:0][31:0] line_counters,      // TAKEN, DUPLICATES, STALE
  // GAPS, GAP_MESSAGES, RESYNCS, SESSION_CHANGES, UNMATCHED, GAP_LOG_COUNT
  output logic [5:0][31:0]      counters,
  output logic                  event_gap,
  output logic                  event_resync,
  output logic                  event_session
);
endmodule
