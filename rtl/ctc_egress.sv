module ctc_egress (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_clear,
  input  logic        scan_en,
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

  // reads are issued against credit for queue entries, so the queue never overflows. A read holds
  // its credit for four edges from issue to pop, and the fifth entry keeps the stream at one sample
  // per cycle.
  localparam int Depth = 5;

  logic [1:0]  full_sync;
  logic [1:0]  owned;
  logic        read_slot;
  logic [9:0]  read_index;
  logic        read_first;
  logic        read_last;
  logic [2:0]  credit;
  logic        issue;
  logic [2:0]  flight_valid;
  logic [2:0]  flight_first;
  logic [2:0]  flight_last;
  logic [2:0]  flight_slot;
  logic [31:0] fifo_data [Depth];
  logic        fifo_first [Depth];
  logic        fifo_last [Depth];
  logic [Depth-1:0] fifo_write;
  logic [Depth-1:0] fifo_read;
  logic [Depth-1:0] fifo_clk;
  logic [31:0] head_data;
  logic        head_first;
  logic        head_last;
  logic [2:0]  fifo_count;
  logic        push;
  logic        pop;
  logic        out_full;
  logic        released;
  logic        handshake;
  logic        tile_end;
  logic        strobe_taken;
  logic        out_full_next;
  logic        released_next;
  logic        underrun;
  logic [3:0]  underrun_count;
  logic [3:0]  underrun_next;

  // crossings
  ctc_cell_sync u_full_sync0 (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (rb_full_tgl[0]),
    .q     (full_sync[0])
  );

  ctc_cell_sync u_full_sync1 (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (rb_full_tgl[1]),
    .q     (full_sync[1])
  );

  assign owned = full_sync ^ rb_free_tgl;

  // transposed read sequence, index is {bin, pulse}
  assign read_first = read_index == '0;
  assign read_last  = &read_index;
  assign issue      = owned[read_slot] && credit != 3'(Depth) && !core_clear;

  assign rb_rd_en   = issue;
  assign rb_rd_slot = read_slot;
  assign rb_rd_odd  = read_index[5];
  assign rb_rd_addr = {read_index[4:0], read_index[9:6]};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_slot  <= 1'b0;
      read_index <= '0;
    end else if (core_clear) begin
      read_slot  <= 1'b0;
      read_index <= '0;
    end else if (issue) begin
      read_index <= read_index + 10'd1;
      if (read_last) begin
        read_slot <= !read_slot;
      end
    end
  end

  // reads in flight: sampled by the buffer, applied by the macro, captured
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flight_valid <= '0;
      flight_first <= '0;
      flight_last  <= '0;
      flight_slot  <= '0;
    end else if (core_clear) begin
      flight_valid <= '0;
      flight_first <= '0;
      flight_last  <= '0;
      flight_slot  <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], issue};
      flight_first <= {flight_first[1:0], read_first};
      flight_last  <= {flight_last[1:0], read_last};
      flight_slot  <= {flight_slot[1:0], read_slot};
    end
  end

  // slot release, one edge after the last sample has been captured
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rb_free_tgl <= '0;
    end else if (core_clear) begin
      rb_free_tgl <= '0;
    end else if (flight_valid[2] && flight_last[2]) begin
      rb_free_tgl[flight_slot[2]] <= !rb_free_tgl[flight_slot[2]];
    end
  end

  // prefetch
  assign handshake = out_tvalid && out_tready;
  assign tile_end  = handshake && out_tlast;
  assign push      = flight_valid[2];
  assign pop       = fifo_count != '0 && (!out_full || handshake);

  for (genvar i = 0; i < Depth; i++) begin : g_fifo_entry
    ctc_cell_icg u_entry_gate (
      .clk         (core_clk),
      .enable      (push && fifo_write[i]),
      .test_enable (scan_en),
      .gated_clk   (fifo_clk[i])
    );

    logic [31:0] data_stored;
    logic        first_stored;
    logic        last_stored;

    always_ff @(posedge fifo_clk[i]) begin
      data_stored  <= rb_rd_data;
      first_stored <= flight_first[2];
      last_stored  <= flight_last[2];
    end

    assign fifo_data[i]  = data_stored;
    assign fifo_first[i] = first_stored;
    assign fifo_last[i]  = last_stored;
  end

  always_comb begin
    head_data  = '0;
    head_first = 1'b0;
    head_last  = 1'b0;
    for (int i = 0; i < Depth; i++) begin
      if (fifo_read[i]) begin
        head_data  = head_data | fifo_data[i];
        head_first = head_first | fifo_first[i];
        head_last  = head_last | fifo_last[i];
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fifo_write <= Depth'(1);
      fifo_read  <= Depth'(1);
      fifo_count <= '0;
      credit     <= '0;
    end else if (core_clear) begin
      fifo_write <= Depth'(1);
      fifo_read  <= Depth'(1);
      fifo_count <= '0;
      credit     <= '0;
    end else begin
      if (push) begin
        fifo_write <= {fifo_write[Depth-2:0], fifo_write[Depth-1]};
      end
      if (pop) begin
        fifo_read <= {fifo_read[Depth-2:0], fifo_read[Depth-1]};
      end
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
      credit     <= credit + 3'(issue) - 3'(pop);
    end
  end

  // output register and block handshake
  assign strobe_taken  = out_block_start && out_block_ready;
  assign out_full_next = pop || (out_full && !handshake);
  assign released_next = (released && !tile_end) || strobe_taken;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_full        <= 1'b0;
      released        <= 1'b0;
      out_tvalid      <= 1'b0;
      out_block_ready <= 1'b0;
    end else if (core_clear) begin
      out_full        <= 1'b0;
      released        <= 1'b0;
      out_tvalid      <= 1'b0;
      out_block_ready <= 1'b0;
    end else begin
      out_full        <= out_full_next;
      released        <= released_next;
      out_tvalid      <= out_full_next && released && !tile_end;
      out_block_ready <= out_full_next && !released_next;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_tuser <= 1'b0;
      out_tlast <= 1'b0;
    end else if (pop) begin
      out_tuser <= head_first;
      out_tlast <= head_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      out_tdata <= head_data;
    end
  end

  // underruns
  // A strobe while the clear from a memory-domain reset is high meets a port
  // in reset, so it is ignored and not counted.
  assign underrun      = out_block_start && !out_block_ready && !core_clear;
  assign underrun_next = underrun_count + 4'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      underrun_count <= '0;
      underrun_gray  <= '0;
    end else if (underrun) begin
      underrun_count <= underrun_next;
      underrun_gray  <= underrun_next ^ (underrun_next >> 1);
    end
  end

  // idle status
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      egress_idle <= 1'b0;
    end else begin
      egress_idle <= owned == '0 && credit == '0 && !out_full;
    end
  end

`ifndef SYNTHESIS
  logic checks_off;

  assign checks_off = !core_rst_n || core_clear;

  default clocking @(posedge core_clk); endclocking
  default disable iff (checks_off);

  // a slot is read only while egress owns it
  assert property (rb_rd_en |-> owned[rb_rd_slot]);
  assert property (rb_free_tgl != $past(rb_free_tgl) |-> $past(flight_valid[2] && flight_last[2]));

  // a taken strobe releases the first sample two cycles later, well inside the limit of six
  assert property ($past(strobe_taken, 2) |-> out_tvalid && out_tuser);
  assert property (out_block_ready |-> !out_tvalid && out_full && out_tuser);
  assert property (strobe_taken |=> !out_block_ready);

  // stream rules
  assert property (out_tvalid && !out_tready |=> out_tvalid && $stable(out_tdata) && $stable(out_tuser) && $stable(out_tlast));
  assert property (credit <= 3'(Depth) && fifo_count <= credit);
  assert property ($countones(underrun_gray ^ $past(underrun_gray)) <= 1);
`endif

endmodule
