module ctc_reset (
  input  logic rst_core_n,
  input  logic rst_mem_n,
  input  logic hresetn,
  input  logic test_mode,
  input  logic core_src_clk,
  input  logic mem_src_clk,
  input  logic core_clk,
  input  logic mem_clk,
  input  logic ahb_clk,
  output logic core_src_rst_n,
  output logic mem_src_rst_n,
  output logic core_rst_n,
  output logic core_clear,
  output logic mem_rst_n,
  output logic mem_clear,
  output logic ahb_rst_n
);
endmodule
