module ctc_reset (
  // each datapath reset is also the data of the other domain's clear synchronizer
  // verilator lint_off SYNCASYNCNET
  input  logic rst_core_n,
  input  logic rst_mem_n,
  // verilator lint_on SYNCASYNCNET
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

  // clock unit resets
  ctc_cell_rstsync u_core_src_rstsync (
    .clk       (core_src_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_src_rst_n)
  );

  ctc_cell_rstsync u_mem_src_rstsync (
    .clk       (mem_src_clk),
    .rst_in_n  (rst_mem_n),
    .test_mode (test_mode),
    .rst_out_n (mem_src_rst_n)
  );

  // domain resets
  ctc_cell_rstsync u_core_rstsync (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  ctc_cell_rstsync u_mem_rstsync (
    .clk       (mem_clk),
    .rst_in_n  (rst_mem_n),
    .test_mode (test_mode),
    .rst_out_n (mem_rst_n)
  );

  ctc_cell_rstsync u_ahb_rstsync (
    .clk       (ahb_clk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (ahb_rst_n)
  );

  // clears from the other datapath domain
  logic mem_ready_core;
  logic core_ready_mem;

  // The synchronizers carry "the other domain is out of reset", so their own
  // reset value asserts the clear. A domain that leaves reset before the other
  // one then starts with the clear already on.
  ctc_cell_sync u_core_clear_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (rst_mem_n),
    .q     (mem_ready_core)
  );

  ctc_cell_sync u_mem_clear_sync (
    .clk   (mem_clk),
    .rst_n (mem_rst_n),
    .d     (rst_core_n),
    .q     (core_ready_mem)
  );

  assign core_clear = !mem_ready_core && !test_mode;
  assign mem_clear  = !core_ready_mem && !test_mode;

endmodule
