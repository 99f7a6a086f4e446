// Host bus: QSPI slave, register file, table and statistics access, MDIO master.
module mdf_host
  import mdf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    sys_rst,          // asynchronous, the only reset of the SCLK domain's toggles and held words

  input  logic                    qspi_sclk,
  input  logic                    qspi_cs_n,
  input  logic [3:0]              qspi_io_in,
  output logic [3:0]              qspi_io_out,
  output logic                    qspi_io_oe,

  output global_cfg_t             global_cfg,
  output arb_cfg_t                arb_cfg,
  output port_cfg_t [7:0]         port_cfg,
  output logic [7:0]              seq_restart,
  output logic [3:0]              phy_reset,
  output logic                    irq,

  output logic                    table_write,
  output logic                    table_read,
  output slot_index_t             table_index,
  output slot_t                   table_slot,
  input  logic                    table_done,
  input  slot_t                   table_rd_slot,

  output logic                    stats_read,
  output logic [12:0]             stats_instr,
  input  logic                    stats_done,
  input  logic [31:0]             stats_rd_data,

  output logic [8:0]              gaplog_rd_addr,
  input  logic [31:0]             gaplog_rd_data,

  output logic [1:0]              mdc,
  input  logic [1:0]              mdio_in,
  output logic [1:0]              mdio_out,
  output logic [1:0]              mdio_oe,

  input  logic [1:0][14:0][31:0]  line_counters,    // in register offset order 0x00 to 0x38
  input  logic [5:0][31:0]        arb_counters,
  input  logic [31:0]             expected_session,
  input  logic [63:0]             expected_seq,
  input  logic [1:0][1:0]         line_state,
  input  logic [7:0][5:0][31:0]   port_counters,
  input  logic [7:0][63:0]        port_next_seq,
  input  logic [7:0][4:0]         port_status,      // link, speed, duplex, TX in reset
  input  logic [1:0]              line_up,

  input  logic                    event_gap,
  input  logic                    event_line_down,
  input  logic                    event_line_up,
  input  logic                    event_resync,
  input  logic                    event_session,
  input  logic                    event_sub_link
);
endmodule
