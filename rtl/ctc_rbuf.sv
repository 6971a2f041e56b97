module ctc_rbuf (
  input  logic        test_mode,
  input  logic        scan_en,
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

  logic [1:0]  write_enable;
  logic [8:0]  write_addr [2];
  logic [63:0] write_data [2];
  logic [1:0]  write_clk;
  logic [3:0]  read_enable;
  logic [3:0]  read_applied;
  logic [3:0]  capture_clk;
  logic [8:0]  read_addr [2];
  logic [31:0] macro_out [4];
  logic [31:0] capture [4];
  logic [1:0]  read_select_sampled;
  logic [1:0]  read_select_applied;
  logic [1:0]  read_select_captured;

  // memory side input registers
  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable[0] <= wr_en && !wr_slot;
      write_enable[1] <= wr_en && wr_slot;
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_write_slot
    ctc_cell_icg u_write_gate (
      .clk         (mem_clk),
      .enable      (wr_en && wr_slot == 1'(t)),
      .test_enable (scan_en),
      .gated_clk   (write_clk[t])
    );

    logic [8:0]  addr_stored;
    logic [63:0] data_stored;

    always_ff @(posedge write_clk[t]) begin
      addr_stored <= wr_addr;
      data_stored <= wr_data;
    end

    assign write_addr[t] = addr_stored;
    assign write_data[t] = data_stored;
  end

  // core side input registers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_enable  <= '0;
      read_applied <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        read_enable[i] <= rd_en && {rd_slot, rd_odd} == 2'(i);
      end
      read_applied <= read_enable;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int t = 0; t < 2; t++) begin
      if (rd_en && rd_slot == 1'(t)) begin
        read_addr[t] <= rd_addr;
      end
    end
  end

  // macro select follows the read through the macro
  always_ff @(posedge core_clk) begin
    if (rd_en) begin
      read_select_sampled <= {rd_slot, rd_odd};
    end
    read_select_applied  <= read_select_sampled;
    read_select_captured <= read_select_applied;
  end

  // macros, whose write ports are never read back
  // verilator lint_off PINCONNECTEMPTY
  ctc_sram_2p u_ram0 (
    .test_mode (test_mode),
    .a_clk     (mem_clk),
    .a_enable  (write_enable[0]),
    .a_write   (1'b1),
    .a_addr    (write_addr[0]),
    .a_wdata   (write_data[0][31:0]),
    .a_rdata   (),
    .b_clk     (core_clk),
    .b_enable  (read_enable[0]),
    .b_write   (1'b0),
    .b_addr    (read_addr[0]),
    .b_wdata   (32'd0),
    .b_rdata   (macro_out[0])
  );

  ctc_sram_2p u_ram1 (
    .test_mode (test_mode),
    .a_clk     (mem_clk),
    .a_enable  (write_enable[0]),
    .a_write   (1'b1),
    .a_addr    (write_addr[0]),
    .a_wdata   (write_data[0][63:32]),
    .a_rdata   (),
    .b_clk     (core_clk),
    .b_enable  (read_enable[1]),
    .b_write   (1'b0),
    .b_addr    (read_addr[0]),
    .b_wdata   (32'd0),
    .b_rdata   (macro_out[1])
  );

  ctc_sram_2p u_ram2 (
    .test_mode (test_mode),
    .a_clk     (mem_clk),
    .a_enable  (write_enable[1]),
    .a_write   (1'b1),
    .a_addr    (write_addr[1]),
    .a_wdata   (write_data[1][31:0]),
    .a_rdata   (),
    .b_clk     (core_clk),
    .b_enable  (read_enable[2]),
    .b_write   (1'b0),
    .b_addr    (read_addr[1]),
    .b_wdata   (32'd0),
    .b_rdata   (macro_out[2])
  );

  ctc_sram_2p u_ram3 (
    .test_mode (test_mode),
    .a_clk     (mem_clk),
    .a_enable  (write_enable[1]),
    .a_write   (1'b1),
    .a_addr    (write_addr[1]),
    .a_wdata   (write_data[1][63:32]),
    .a_rdata   (),
    .b_clk     (core_clk),
    .b_enable  (read_enable[3]),
    .b_write   (1'b0),
    .b_addr    (read_addr[1]),
    .b_wdata   (32'd0),
    .b_rdata   (macro_out[3])
  );

  // verilator lint_on PINCONNECTEMPTY

  // capture registers load after each read of their macro, on a gated clock,
  // so nothing sits between macro and register
  for (genvar i = 0; i < 4; i++) begin : g_capture
    ctc_cell_icg u_capture_gate (
      .clk         (core_clk),
      .enable      (read_applied[i]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[i])
    );

    logic [31:0] captured;

    always_ff @(posedge capture_clk[i]) begin
      captured <= macro_out[i];
    end

    assign capture[i] = captured;
  end

  assign rd_data = capture[read_select_captured];

endmodule
