module ctc_phy_if (
  input  logic        mem_clk,
  input  logic        mem_rst_n,
  input  logic        mem_clear,
  input  logic        scan_en,
  input  logic [3:0]  act_rd_latency,
  input  logic        cmd_cke,
  input  logic [2:0]  cmd_code,
  input  logic [1:0]  cmd_bank,
  input  logic [12:0] cmd_addr,
  input  logic [5:0]  cmd_tag,
  input  logic        cmd_last,
  output logic        phy_cs_n,
  output logic        phy_ras_n,
  output logic        phy_cas_n,
  output logic        phy_we_n,
  output logic        phy_cke,
  output logic [1:0]  phy_ba,
  output logic [12:0] phy_addr,
  output logic [71:0] phy_wdata,
  output logic        phy_wdata_oe,
  input  logic [71:0] phy_rdata,
  output logic        wb_rd_en,
  output logic        wb_rd_half,
  output logic [8:0]  wb_rd_addr,
  input  logic [63:0] wb_rd_data,
  output logic        rb_wr_en,
  output logic        rb_wr_slot,
  output logic [8:0]  rb_wr_addr,
  output logic [63:0] rb_wr_data,
  output logic        wr_done,
  output logic        wr_done_half,
  output logic        rd_done,
  output logic        rd_done_slot,
  input  logic        edac_req_tgl,
  output logic        edac_ack_tgl,
  output logic [31:0] edac_data,
  output logic [3:0]  uncorr_gray
);

  localparam logic [2:0] CODE_ACTIVATE = 3'd1;
  localparam logic [2:0] CODE_READ = 3'd2;
  localparam logic [2:0] CODE_WRITE = 3'd3;
  localparam logic [2:0] CODE_PRECHARGE = 3'd4;
  localparam logic [2:0] CODE_PRECHARGE_ALL = 3'd5;
  localparam logic [2:0] CODE_REFRESH = 3'd6;
  localparam logic [2:0] CODE_LOAD_MODE = 3'd7;

  // three stages and the pin register give the four edges of the write data pipeline
  localparam int COMMAND_DELAY = 3;

  // one bit per cycle from the command register until the cycle before word 0
  // of a read at the longest latency reaches the pin register
  localparam int READ_LINE_LENGTH = 18;

  typedef struct packed {
    logic        cke;
    logic        cs_n;
    logic        ras_n;
    logic        cas_n;
    logic        we_n;
    logic [1:0]  bank;
    logic [12:0] address;
  } command_t;

  localparam command_t COMMAND_RESET = '{
    cke: 1'b0,
    cs_n: 1'b0,
    ras_n: 1'b1,
    cas_n: 1'b1,
    we_n: 1'b1,
    bank: 2'd0,
    address: 13'd0
  };

  typedef struct packed {
    logic       report;
    logic       second;
    logic [5:0] tag;
  } read_entry_t;

  // hsiao (72,64) columns: the weight-3 values, then the first weight-5 ones
  function automatic logic [63:0][7:0] hsiao_columns();
    logic [63:0][7:0] columns;
    logic [7:0] value;
    int ones;
    int column;
    columns = '0;
    column = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int candidate = 0; candidate < 256; candidate++) begin
        value = 8'(candidate);
        ones = 0;
        for (int j = 0; j < 8; j++) begin
          ones += int'(value[j]);
        end
        if (ones == weight && column < 64) begin
          columns[column] = value;
          column++;
        end
      end
    end
    return columns;
  endfunction

  function automatic logic [7:0][63:0] hsiao_rows(logic [63:0][7:0] columns);
    logic [7:0][63:0] rows;
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 64; i++) begin
        rows[j][i] = columns[i][j];
      end
    end
    return rows;
  endfunction

  localparam logic [63:0][7:0] HSIAO_COLUMNS = hsiao_columns();
  localparam logic [7:0][63:0] HSIAO_ROWS = hsiao_rows(HSIAO_COLUMNS);

  function automatic logic [7:0] check_bits(logic [63:0] data);
    logic [7:0] check;
    for (int j = 0; j < 8; j++) begin
      check[j] = ^(data & HSIAO_ROWS[j]);
    end
    return check;
  endfunction

  function automatic logic [3:0] gray(logic [3:0] count);
    return count ^ (count >> 1);
  endfunction

  // command encode
  command_t command_in;
  command_t [COMMAND_DELAY-1:0] command_delay;
  command_t command_out;

  always_comb begin
    command_in.cke = cmd_cke;
    command_in.cs_n = 1'b0;
    command_in.bank = cmd_bank;
    command_in.address = cmd_addr;
    {command_in.ras_n, command_in.cas_n, command_in.we_n} = 3'b111;
    case (cmd_code)
      CODE_ACTIVATE: begin
        {command_in.ras_n, command_in.cas_n, command_in.we_n} = 3'b011;
      end
      CODE_READ: begin
        {command_in.ras_n, command_in.cas_n, command_in.we_n} = 3'b101;
        command_in.address[10] = 1'b0;
      end
      CODE_WRITE: begin
        {command_in.ras_n, command_in.cas_n, command_in.we_n} = 3'b100;
        command_in.address[10] = 1'b0;
      end
      CODE_PRECHARGE: begin
        {command_in.ras_n, command_in.cas_n, command_in.we_n} = 3'b010;
        command_in.address[10] = 1'b0;
      end
      CODE_PRECHARGE_ALL: begin
        {command_in.ras_n, command_in.cas_n, command_in.we_n} = 3'b010;
        command_in.address[10] = 1'b1;
      end
      CODE_REFRESH: begin
        {command_in.ras_n, command_in.cas_n, command_in.we_n} = 3'b001;
      end
      CODE_LOAD_MODE: begin
        {command_in.ras_n, command_in.cas_n, command_in.we_n} = 3'b000;
        command_in.bank = 2'd0;
      end
      default: begin
        {command_in.ras_n, command_in.cas_n, command_in.we_n} = 3'b111;
      end
    endcase
  end

  // command delay and pin registers
  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      command_delay <= {COMMAND_DELAY{COMMAND_RESET}};
      command_out <= COMMAND_RESET;
    end else begin
      command_delay <= {command_delay[COMMAND_DELAY-2:0], command_in};
      command_out <= command_delay[COMMAND_DELAY-1];
    end
  end

  assign phy_cke = command_out.cke;
  assign phy_cs_n = command_out.cs_n;
  assign phy_ras_n = command_out.ras_n;
  assign phy_cas_n = command_out.cas_n;
  assign phy_we_n = command_out.we_n;
  assign phy_ba = command_out.bank;
  assign phy_addr = command_out.address;

  // burst pairing
  logic is_write;
  logic is_read;
  logic first_valid;
  logic first_write;
  logic [5:0] first_tag;
  logic column_match;

  assign is_write = cmd_code == CODE_WRITE;
  assign is_read = cmd_code == CODE_READ;
  assign column_match = first_valid && first_write == is_write && first_tag == cmd_tag;

  // a second column command counts only when its first one came after the last
  // clear, so a burst cut by a clear never reports completion
  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      first_valid <= 1'b0;
      first_write <= 1'b0;
      first_tag <= '0;
    end else if (mem_clear) begin
      first_valid <= 1'b0;
    end else if (is_write || is_read) begin
      first_valid <= !cmd_last;
      first_write <= is_write;
      first_tag <= cmd_tag;
    end
  end

  // write buffer requests
  logic write_busy;
  logic [2:0] write_word;
  logic write_half;
  logic [5:0] write_base;
  logic write_report;
  logic write_final;

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      write_busy <= 1'b0;
      write_word <= '0;
      write_half <= 1'b0;
      write_base <= '0;
      write_report <= 1'b0;
    end else if (is_write) begin
      write_busy <= 1'b1;
      write_word <= 3'd1;
      write_half <= cmd_tag[5];
      write_base <= {cmd_tag[4:0], cmd_addr[3]};
      write_report <= cmd_last && column_match && !mem_clear;
    end else if (write_busy) begin
      write_word <= write_word + 3'd1;
      if (write_word == 3'd7) begin
        write_busy <= 1'b0;
      end
      if (mem_clear) begin
        write_report <= 1'b0;
      end
    end
  end

  // word 0 goes straight from the command register so that it is sampled at C + 1
  assign wb_rd_en = is_write || write_busy;
  assign wb_rd_half = write_busy ? write_half : cmd_tag[5];
  assign wb_rd_addr = write_busy ? {write_base, write_word} : {cmd_tag[4:0], cmd_addr[3], 3'd0};
  assign write_final = write_busy && write_word == 3'd7 && write_report && !mem_clear;

  // write data and completion
  logic [2:0] write_valid;
  logic [1:0] write_done_pipe;
  logic [1:0] write_half_pipe;
  logic [71:0] write_word_coded;
  logic write_data_clk;

  assign write_word_coded = {check_bits(wb_rd_data), wb_rd_data};

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      write_valid <= '0;
      phy_wdata_oe <= 1'b0;
      write_done_pipe <= '0;
      write_half_pipe <= '0;
      wr_done <= 1'b0;
      wr_done_half <= 1'b0;
    end else begin
      write_valid <= {write_valid[1:0], wb_rd_en};
      phy_wdata_oe <= write_valid[2];
      write_half_pipe <= {write_half_pipe[0], write_half};
      wr_done_half <= write_half_pipe[1];
      if (mem_clear) begin
        write_done_pipe <= '0;
        wr_done <= 1'b0;
      end else begin
        write_done_pipe <= {write_done_pipe[0], write_final};
        wr_done <= write_done_pipe[1];
      end
    end
  end

  ctc_cell_icg u_write_data_gate (
    .clk         (mem_clk),
    .enable      (write_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      phy_wdata <= '0;
    end else begin
      phy_wdata <= write_word_coded;
    end
  end

  // read tracking
  logic read_track;
  logic [READ_LINE_LENGTH-1:0] read_line;
  logic [4:0] read_tap;
  logic read_arrives;
  read_entry_t read_queue [4];
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  read_entry_t queue_front;

  assign read_track = is_read && !mem_clear && (!cmd_last || column_match);
  assign read_tap = 5'(act_rd_latency) + 5'd2;
  assign read_arrives = read_line[read_tap];
  assign queue_front = read_queue[queue_head[1:0]];

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      read_line <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else if (mem_clear) begin
      read_line <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      read_line <= {read_line[READ_LINE_LENGTH-2:0], read_track};
      if (read_track) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (read_arrives) begin
        queue_head <= queue_head + 3'd1;
      end
    end
  end

  always_ff @(posedge mem_clk) begin
    if (read_track) begin
      read_queue[queue_tail[1:0]] <= '{report: cmd_last, second: cmd_addr[3], tag: cmd_tag};
    end
  end

  // read burst in capture
  logic burst_active;
  logic [2:0] burst_word;
  read_entry_t burst;

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      burst_active <= 1'b0;
      burst_word <= '0;
      burst <= '0;
    end else if (mem_clear) begin
      burst_active <= 1'b0;
    end else if (read_arrives) begin
      burst_active <= 1'b1;
      burst_word <= '0;
      burst <= queue_front;
    end else if (burst_active) begin
      burst_word <= burst_word + 3'd1;
      if (burst_word == 3'd7) begin
        burst_active <= 1'b0;
      end
    end
  end

  // pin capture and decode
  logic [71:0] read_word;
  logic [7:0] syndrome;
  logic [63:0] flip;
  logic check_error;
  logic data_error;
  logic [63:0] corrected_data;
  logic decode_corrected;
  logic decode_uncorrectable;
  logic read_word_load;
  logic read_word_clk;

  // only a word captured ahead of a burst cycle is decoded and used, so the
  // pin register runs from the arrival of word 0 to the end of the burst
  assign read_word_load = read_arrives || burst_active;

  ctc_cell_icg u_read_word_gate (
    .clk         (mem_clk),
    .enable      (read_word_load),
    .test_enable (scan_en),
    .gated_clk   (read_word_clk)
  );

  always_ff @(posedge read_word_clk) begin
    read_word <= phy_rdata;
  end

  always_comb begin
    syndrome = read_word[71:64] ^ check_bits(read_word[63:0]);
    for (int i = 0; i < 64; i++) begin
      flip[i] = syndrome == HSIAO_COLUMNS[i];
    end
    check_error = 1'b0;
    for (int j = 0; j < 8; j++) begin
      check_error |= syndrome == 8'(1 << j);
    end
    data_error = |flip;
    corrected_data = read_word[63:0] ^ flip;
    decode_corrected = data_error || check_error;
    decode_uncorrectable = syndrome != 8'd0 && !decode_corrected;
  end

  // read buffer write
  logic word_corrected;
  logic word_uncorrectable;
  logic [1:0] read_done_pipe;
  logic [1:0] read_slot_pipe;
  logic read_data_clk;

  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      rb_wr_en <= 1'b0;
      rb_wr_slot <= 1'b0;
      rb_wr_addr <= '0;
      word_corrected <= 1'b0;
      word_uncorrectable <= 1'b0;
      read_done_pipe <= '0;
      read_slot_pipe <= '0;
      rd_done <= 1'b0;
      rd_done_slot <= 1'b0;
    end else begin
      rb_wr_en <= burst_active && !mem_clear;
      rb_wr_slot <= burst.tag[5];
      rb_wr_addr <= {burst.tag[4:0], burst.second, burst_word};
      word_corrected <= burst_active && !mem_clear && decode_corrected;
      word_uncorrectable <= burst_active && !mem_clear && decode_uncorrectable;
      read_slot_pipe <= {read_slot_pipe[0], burst.tag[5]};
      rd_done_slot <= read_slot_pipe[1];
      if (mem_clear) begin
        read_done_pipe <= '0;
        rd_done <= 1'b0;
      end else begin
        read_done_pipe <= {read_done_pipe[0], burst_active && burst_word == 3'd7 && burst.report};
        rd_done <= read_done_pipe[1];
      end
    end
  end

  ctc_cell_icg u_read_data_gate (
    .clk         (mem_clk),
    .enable      (burst_active),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      rb_wr_data <= '0;
    end else begin
      rb_wr_data <= corrected_data;
    end
  end

  // edac counters
  logic edac_request_sync;
  logic edac_request_seen;
  logic edac_request;
  logic edac_clk;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic [3:0] uncorrectable_events;

  ctc_cell_sync u_edac_sync (
    .clk   (mem_clk),
    .rst_n (mem_rst_n),
    .d     (edac_req_tgl),
    .q     (edac_request_sync)
  );

  assign edac_request = edac_request_sync != edac_request_seen;

  // an error in the capture cycle starts the new count, so none is lost
  always_ff @(posedge mem_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      edac_request_seen <= 1'b0;
      edac_ack_tgl <= 1'b0;
      corrected_count <= '0;
      uncorrectable_count <= '0;
      uncorrectable_events <= '0;
      uncorr_gray <= '0;
    end else begin
      edac_request_seen <= edac_request_sync;
      if (edac_request) begin
        edac_ack_tgl <= !edac_ack_tgl;
        corrected_count <= 16'(word_corrected);
        uncorrectable_count <= 16'(word_uncorrectable);
      end else begin
        if (word_corrected && corrected_count != 16'hffff) begin
          corrected_count <= corrected_count + 16'd1;
        end
        if (word_uncorrectable && uncorrectable_count != 16'hffff) begin
          uncorrectable_count <= uncorrectable_count + 16'd1;
        end
      end
      if (word_uncorrectable) begin
        uncorrectable_events <= uncorrectable_events + 4'd1;
        uncorr_gray <= gray(uncorrectable_events + 4'd1);
      end
    end
  end

  ctc_cell_icg u_edac_gate (
    .clk         (mem_clk),
    .enable      (edac_request),
    .test_enable (scan_en),
    .gated_clk   (edac_clk)
  );

  always_ff @(posedge edac_clk or negedge mem_rst_n) begin
    if (!mem_rst_n) begin
      edac_data <= '0;
    end else begin
      edac_data <= {uncorrectable_count, corrected_count};
    end
  end

`ifndef SYNTHESIS
  // verilator lint_off SYNCASYNCNET
  // column commands are a burst apart, so write sequences never overlap
  assert property (@(posedge mem_clk) disable iff (!mem_rst_n)
    is_write |-> !write_busy)
    else $error("write command while the write buffer sequence is busy");

  assert property (@(posedge mem_clk) disable iff (!mem_rst_n)
    (is_write || is_read) && cmd_last && first_valid |-> column_match)
    else $error("second column command does not match its first");

  assert property (@(posedge mem_clk) disable iff (!mem_rst_n)
    read_track && !read_arrives |-> 3'(queue_tail - queue_head) < 3'd4)
    else $error("read tag queue overflow");

  assert property (@(posedge mem_clk) disable iff (!mem_rst_n)
    read_arrives |-> queue_tail != queue_head)
    else $error("read data without a tracked read");

  assert property (@(posedge mem_clk) disable iff (!mem_rst_n)
    read_arrives |-> !burst_active || burst_word == 3'd7)
    else $error("read bursts overlap at the pins");

  assert property (@(posedge mem_clk) disable iff (!mem_rst_n)
    uncorr_gray != $past(uncorr_gray) |-> $countones(uncorr_gray ^ $past(uncorr_gray)) == 1)
    else $error("uncorrectable gray count changed more than one bit");
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
