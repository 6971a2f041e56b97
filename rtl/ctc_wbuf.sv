module ctc_wbuf (
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        wr_en,
  input  logic        wr_half,
  input  logic        wr_odd,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        mem_clk,
  input  logic        mem_rst_n,
  input  logic        rd_en,
  input  logic        rd_half,
  input  logic [8:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic [3:0]  write_enable;
  logic [8:0]  write_addr [2];
  logic [31:0] write_data [2];
  logic [1:0]  write_clk;
  logic [1:0]  read_enable;
  logic [1:0]  read_applied;
  logic [1:0]  capture_clk;
  logic [8:0]  read_addr [2];
  logic [31:0] macro_out [4];
  logic [31:0] capture [4];
  logic        read_half_sampled;
  logic        read_half_applied;
  logic        read_half_captured;

  // core side input registers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_enable <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        write_enable[i] <= wr_en && {wr_half, wr_odd} == 2'(i);
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_write_half
    ctc_cell_icg u_write_gate (
      .clk         (core_clk),
      .enable      (wr_en && wr_half == 1'(h)),
      .test_enable (scan_en),
      .gated_clk   (write_clk[h])
    );

    logic [8:0]  addr_stored;
    logic [31:0] data_stored;

    always_ff @(posedge write_clk[h]) begin
      addr_stored <= wr_addr;
      data_stored <= wr_data;
    end

    assign write_addr[h] = addr_stored;
    assign write_data[h] = data_stored;
  end

  // memory side input registers
  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      read_enable  <= '0;
      read_applied <= '0;
    end else begin
      read_enable[0] <= rd_en && !rd_half;
      read_enable[1] <= rd_en && rd_half;
      read_applied   <= read_enable;
    end
  end

  always_ff @(posedge mem_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (rd_en && rd_half == 1'(h)) begin
        read_addr[h] <= rd_addr;
      end
    end
  end

  // half select follows the read through the macro
  always_ff @(posedge mem_clk) begin
    if (rd_en) begin
      read_half_sampled <= rd_half;
    end
    read_half_applied  <= read_half_sampled;
    read_half_captured <= read_half_applied;
  end

  // macros, whose write ports are never read back
  // verilator lint_off PINCONNECTEMPTY
  ctc_sram_2p u_ram0 (
    .test_mode (test_mode),
    .a_clk     (core_clk),
    .a_enable  (write_enable[0]),
    .a_write   (1'b1),
    .a_addr    (write_addr[0]),
    .a_wdata   (write_data[0]),
    .a_rdata   (),
    .b_clk     (mem_clk),
    .b_enable  (read_enable[0]),
    .b_write   (1'b0),
    .b_addr    (read_addr[0]),
    .b_wdata   (32'd0),
    .b_rdata   (macro_out[0])
  );

  ctc_sram_2p u_ram1 (
    .test_mode (test_mode),
    .a_clk     (core_clk),
    .a_enable  (write_enable[1]),
    .a_write   (1'b1),
    .a_addr    (write_addr[0]),
    .a_wdata   (write_data[0]),
    .a_rdata   (),
    .b_clk     (mem_clk),
    .b_enable  (read_enable[0]),
    .b_write   (1'b0),
    .b_addr    (read_addr[0]),
    .b_wdata   (32'd0),
    .b_rdata   (macro_out[1])
  );

  ctc_sram_2p u_ram2 (
    .test_mode (test_mode),
    .a_clk     (core_clk),
    .a_enable  (write_enable[2]),
    .a_write   (1'b1),
    .a_addr    (write_addr[1]),
    .a_wdata   (write_data[1]),
    .a_rdata   (),
    .b_clk     (mem_clk),
    .b_enable  (read_enable[1]),
    .b_write   (1'b0),
    .b_addr    (read_addr[1]),
    .b_wdata   (32'd0),
    .b_rdata   (macro_out[2])
  );

  ctc_sram_2p u_ram3 (
    .test_mode (test_mode),
    .a_clk     (core_clk),
    .a_enable  (write_enable[3]),
    .a_write   (1'b1),
    .a_addr    (write_addr[1]),
    .a_wdata   (write_data[1]),
    .a_rdata   (),
    .b_clk     (mem_clk),
    .b_enable  (read_enable[1]),
    .b_write   (1'b0),
    .b_addr    (read_addr[1]),
    .b_wdata   (32'd0),
    .b_rdata   (macro_out[3])
  );

  // verilator lint_on PINCONNECTEMPTY

  // capture registers load after each read of their pair, on a gated clock,
  // so nothing sits between macro and register
  for (genvar h = 0; h < 2; h++) begin : g_capture_half
    ctc_cell_icg u_capture_gate (
      .clk         (mem_clk),
      .enable      (read_applied[h]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[h])
    );

    logic [63:0] captured;

    always_ff @(posedge capture_clk[h]) begin
      captured <= {macro_out[2*h+1], macro_out[2*h]};
    end

    assign capture[2*h]   = captured[31:0];
    assign capture[2*h+1] = captured[63:32];
  end

  assign rd_data = read_half_captured ? {capture[3], capture[2]} : {capture[1], capture[0]};

endmodule
