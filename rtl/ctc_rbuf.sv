module ctc_rbuf (
  input  logic        test_mode,
  input  logic        mem_clk,
  input  logic        mem_rst_n,
  input  logic        wr_en,
  input  logic        wr_slot,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rd_en,
  input  logic        rd_slot,
  input  logic        rd_odd,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);
endmodule
