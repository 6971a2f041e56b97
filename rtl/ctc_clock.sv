module ctc_clock (
  input  logic clk_core,
  input  logic clk_mem,
  input  logic hclk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic core_src_rst_n,
  input  logic mem_src_rst_n,
  input  logic core_rate_lo,
  input  logic mem_rate_lo,
  output logic core_src_clk,
  output logic mem_src_clk,
  output logic core_clk,
  output logic mem_clk,
  output logic ahb_clk,
  output logic core_slow,
  output logic mem_slow,
  output logic in_clk_en,
  output logic out_clk_en,
  output logic phy_clk_en
);
endmodule
