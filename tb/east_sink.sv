`timescale 1ns/1ps

module east_sink
  import uvite_ctc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        clk_en,
  input  logic        tvalid,
  output logic        tready,
  input  logic [31:0] tdata,
  input  logic        tuser,
  input  logic        tlast,
  output logic        block_start,
  input  logic        block_ready
);

  localparam int START_LATENCY_LIMIT = 6;

  int stall_percent;
  int last_hold_cycles;
  bit paused;
  // nothing is judged before the first reset and start
  bit quiet = 1;
  bit auto_strobe = 1;
  bit strobe_request;

  longint cycles;
  longint samples;
  longint tiles_started;
  longint tiles_done;
  int refused_strobes;
  int latency_max;
  bit tile_active;
  bit waiting_first;
  bit ready_must_fall;
  longint strobe_cycle;
  int hold_count;
  int tile_sample;
  bit offered;
  logic [33:0] offered_sample;

  task automatic abort();
    tile_active = 0;
    waiting_first = 0;
    ready_must_fall = 0;
    tile_sample = 0;
    hold_count = 0;
    offered = 0;
    strobe_request = 0;
    block_start = 0;
    tready = 0;
  endtask

  always @(posedge clk) begin
    bit next_start;
    bit next_ready;

    if (clk_en) begin
      cycles++;

      // block handshake
      if (quiet) begin
        ready_must_fall = 0;
        tile_active = 0;
        waiting_first = 0;
      end else if (ready_must_fall) begin
        ready_must_fall = 0;
        if (block_ready)
          fail("east: out_block_ready still high in the cycle after an accepted strobe");
      end else if (block_ready && tile_active) begin
        fail("east: out_block_ready high before the last sample of the tile in progress was accepted");
      end
      if (tvalid && !tile_active && !quiet)
        fail("east: out_tvalid high without an accepted block-start strobe");
      if (block_start && !quiet) begin
        if (block_ready && !tile_active) begin
          tile_active = 1;
          waiting_first = 1;
          ready_must_fall = 1;
          strobe_cycle = cycles;
          tiles_started++;
        end else begin
          refused_strobes++;
        end
      end else if (waiting_first) begin
        if (tvalid) begin
          waiting_first = 0;
          if (cycles - strobe_cycle > latency_max)
            latency_max = int'(cycles - strobe_cycle);
          if (!tuser)
            fail("east: the first sample after a strobe has out_tuser low");
        end else if (cycles - strobe_cycle > START_LATENCY_LIMIT) begin
          waiting_first = 0;
          latency_max = int'(cycles - strobe_cycle);
          fail($sformatf("east: no sample %0d cycles after the block-start strobe", START_LATENCY_LIMIT));
        end
      end

      // a sample once offered stays until it is taken
      if (offered && !quiet && (!tvalid || {tdata, tuser, tlast} !== offered_sample))
        fail($sformatf("east: sample 0x%08h withdrawn or changed before it was accepted", offered_sample[33:2]));
      offered = tvalid && !tready;
      offered_sample = {tdata, tuser, tlast};

      if (tvalid && tready) begin
        samples++;
        tile_sample++;
        if (tlast) begin
          tile_active = 0;
          tiles_done++;
          tile_sample = 0;
          hold_count = 0;
        end
      end

      // next cycle
      next_start = 0;
      if (strobe_request) begin
        strobe_request = 0;
        next_start = 1;
      end else if (auto_strobe && !paused && !quiet && !block_start && !tile_active && block_ready) begin
        next_start = 1;
      end
      next_ready = !paused && !quiet && ($urandom_range(99) >= stall_percent);
      if (tile_sample == 1023 && hold_count < last_hold_cycles) begin
        hold_count++;
        next_ready = 0;
      end

      #1;
      block_start = next_start;
      tready = next_ready;
    end
  end

  initial begin
    tready = 0;
    block_start = 0;
  end

endmodule
