module ctc_egress (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_clear,
  output logic        out_tvalid,
  input  logic        out_tready,
  output logic [31:0] out_tdata,
  output logic        out_tuser,
  output logic        out_tlast,
  input  logic        out_block_start,
  output logic        out_block_ready,
  input  logic [1:0]  rb_full_tgl,
  output logic [1:0]  rb_free_tgl,
  output logic        rb_rd_en,
  output logic        rb_rd_slot,
  output logic        rb_rd_odd,
  output logic [8:0]  rb_rd_addr,
  input  logic [31:0] rb_rd_data,
  output logic        egress_idle,
  output logic [3:0]  underrun_gray
);
endmodule
