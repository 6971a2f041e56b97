`timescale 1ns/1ps

module scoreboard
  import uvite_ctc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        in_clk_en,
  input  logic        in_tvalid,
  input  logic        in_tready,
  input  logic [31:0] in_tdata,
  input  logic        in_tuser,
  input  logic        out_clk_en,
  input  logic        out_tvalid,
  input  logic        out_tready,
  input  logic [31:0] out_tdata,
  input  logic        out_tuser,
  input  logic        out_tlast
);

  // geometry that the next frame takes
  int range_blocks = 4;
  int pulse_groups = 1;

  int frame_blocks [int];
  int frame_groups [int];
  logic [31:0] received [longint];
  logic [31:0] corruption [longint];

  // nothing is judged before the first reset and start
  bit quiet = 1;
  bit trace;

  initial trace = $test$plusargs("progress");

  // west side
  bit hunting = 1;
  int in_frame;
  int in_bin;
  int in_pulse;
  int frames_in;
  longint samples_in;
  longint dropped_in;
  longint in_cycles;
  int line_errors;

  // south side: the frame written into each region
  int write_frame [2] = '{0, 1};
  int write_count [2];
  half_t filled_halves [$];

  // east side
  int out_frame;
  int out_tile;
  int out_sample;
  int frames_out;
  int frames_lost;
  longint samples_out;
  longint out_cycles;
  int mismatches;

  function automatic longint sample_key(int frame, int pulse, int bin);
    return (longint'(frame) << 32) | (longint'(pulse) << 16) | longint'(bin);
  endfunction

  function automatic void set_geometry(int blocks, int groups);
    range_blocks = blocks;
    pulse_groups = groups;
    if (!hunting && in_bin == 0 && in_pulse == 0) begin
      frame_blocks[in_frame] = blocks;
      frame_groups[in_frame] = groups;
    end
  endfunction

  // the datapath was started: samples before the next line start are dropped
  function automatic void start();
    if (in_bin != 0 || in_pulse != 0)
      discard_partial();
    hunting = 1;
  endfunction

  function automatic void discard_partial();
    for (int p = 0; p < 32 * frame_groups[in_frame]; p++)
      for (int b = 0; b < 32 * frame_blocks[in_frame]; b++)
        received.delete(sample_key(in_frame, p, b));
    in_frame++;
    in_bin = 0;
    in_pulse = 0;
  endfunction

  // a datapath reset empties the block: frames not yet sent are lost
  function automatic void flush();
    frames_lost += pending_frames();
    received.delete();
    in_frame++;
    in_bin = 0;
    in_pulse = 0;
    hunting = 1;
    out_frame = in_frame;
    out_tile = 0;
    out_sample = 0;
    write_frame[0] = in_frame;
    write_frame[1] = in_frame + 1;
    write_count[0] = 0;
    write_count[1] = 0;
  endfunction

  // a write word must hold the two samples that the address map puts at its address
  function automatic void check_write(write_word_t word);
    int region;
    int frame;
    int blocks;
    int groups;
    int rows_per_group;
    int group;
    int block;
    int pulse;
    int bin;
    longint key;
    logic [63:0] expected;

    if (quiet)
      return;
    region = int'(word.row) / 4096;
    frame = write_frame[region];
    if (!frame_blocks.exists(frame)) begin
      fail($sformatf("south: write to region %0d before frame %0d started", region, frame));
      return;
    end
    blocks = frame_blocks[frame];
    groups = frame_groups[frame];
    rows_per_group = (blocks + 3) / 4;
    group = (int'(word.row) % 4096) / rows_per_group;
    block = 4 * ((int'(word.row) % 4096) % rows_per_group) + (int'(word.bank) - group % 4 + 4) % 4;
    pulse = 32 * group + int'(word.column) / 16;
    bin = 32 * block + 2 * (int'(word.column) % 16);
    key = sample_key(frame, pulse, bin);
    if (group >= groups || block >= blocks) begin
      fail($sformatf("south: write to bank %0d row %0d is outside frame %0d", word.bank, word.row, frame));
    end else if (!received.exists(key) || !received.exists(key + 1)) begin
      fail($sformatf("south: frame %0d pulse %0d bins %0d and %0d written before they were received", frame, pulse,
                     bin, bin + 1));
    end else begin
      expected = {received[key + 1], received[key]};
      if (word.data[63:0] !== expected)
        fail($sformatf("south: frame %0d pulse %0d bins %0d and %0d written as 0x%016h at bank %0d row %0d column %0d, expected 0x%016h",
                       frame, pulse, bin, bin + 1, word.data[63:0], word.bank, word.row, word.column, expected));
    end
    write_count[region]++;
    if (write_count[region] == 512 * blocks * groups) begin
      write_count[region] = 0;
      write_frame[region] += 2;
    end
  endfunction

  // A half is 1,024 samples of a frame. Frames alternate between the regions, so a frame shares the
  // parity of the frame written into region 0.
  function automatic void note_half();
    int position;
    position = in_pulse * 32 * frame_blocks[in_frame] + in_bin;
    if (position % 1024 == 1023)
      filled_halves.push_back('{region: (in_frame - write_frame[0]) & 1, range_blocks: frame_blocks[in_frame],
                                pulse_groups: frame_groups[in_frame], half: position / 1024});
  endfunction

  // frames received in full and not yet sent
  function automatic int pending_frames();
    return frames_in - frames_out - frames_lost;
  endfunction

  function automatic void add_corruption(int frame, int pulse, int bin, logic [31:0] flip);
    corruption[sample_key(frame, pulse, bin)] = flip;
  endfunction

  // frame index of the next frame that will start on the west port
  function automatic int next_frame();
    return (hunting || (in_bin == 0 && in_pulse == 0)) ? in_frame : in_frame + 1;
  endfunction

  // west port
  always @(posedge clk) begin
    if (in_clk_en) begin
      in_cycles++;
      if (in_tvalid && in_tready && !quiet) begin
        samples_in++;
        if (hunting && !in_tuser) begin
          dropped_in++;
        end else begin
          if (hunting) begin
            hunting = 0;
            in_bin = 0;
            in_pulse = 0;
            frame_blocks[in_frame] = range_blocks;
            frame_groups[in_frame] = pulse_groups;
          end else if (in_tuser != (in_bin == 0)) begin
            line_errors++;
          end
          received[sample_key(in_frame, in_pulse, in_bin)] = in_tdata;
          note_half();
          in_bin++;
          if (in_bin == 32 * frame_blocks[in_frame]) begin
            in_bin = 0;
            in_pulse++;
            if (in_pulse == 32 * frame_groups[in_frame]) begin
              in_pulse = 0;
              frames_in++;
              if (trace)
                $display("%0.3f ns: frame %0d in", $realtime, in_frame);
              in_frame++;
              frame_blocks[in_frame] = range_blocks;
              frame_groups[in_frame] = pulse_groups;
            end
          end
        end
      end
    end
  end

  // east port
  always @(posedge clk) begin
    if (out_clk_en) begin
      out_cycles++;
      if (out_tvalid && out_tready && !quiet)
        check_output();
    end
  end

  function automatic void check_output();
    int blocks;
    int groups;
    int group;
    int block;
    int pulse;
    int bin;
    longint key;
    logic [31:0] expected;

    samples_out++;
    if (!frame_blocks.exists(out_frame)) begin
      fail($sformatf("east: sample 0x%08h with no frame received", out_tdata));
      return;
    end
    blocks = frame_blocks[out_frame];
    groups = frame_groups[out_frame];
    group = out_tile % groups;
    block = out_tile / groups;
    pulse = 32 * group + out_sample % 32;
    bin = 32 * block + out_sample / 32;
    key = sample_key(out_frame, pulse, bin);

    if (!received.exists(key)) begin
      mismatches++;
      fail($sformatf("east: frame %0d tile (%0d, %0d) sample %0d (pulse %0d, bin %0d) sent before it was received",
                     out_frame, group, block, out_sample, pulse, bin));
    end else begin
      expected = received[key];
      if (corruption.exists(key))
        expected ^= corruption[key];
      if (out_tdata !== expected) begin
        mismatches++;
        fail($sformatf("east: frame %0d tile (%0d, %0d) sample %0d (pulse %0d, bin %0d) is 0x%08h, expected 0x%08h",
                       out_frame, group, block, out_sample, pulse, bin, out_tdata, expected));
      end
    end
    if (out_tuser !== (out_sample == 0))
      fail($sformatf("east: out_tuser %b at sample %0d of a tile", out_tuser, out_sample));
    if (out_tlast !== (out_sample == 1023))
      fail($sformatf("east: out_tlast %b at sample %0d of a tile", out_tlast, out_sample));

    out_sample++;
    if (out_sample == 1024) begin
      if (trace)
        $display("%0.3f ns: frame %0d tile %0d out", $realtime, out_frame, out_tile);
      out_sample = 0;
      out_tile++;
      if (out_tile == blocks * groups) begin
        for (int p = 0; p < 32 * groups; p++)
          for (int b = 0; b < 32 * blocks; b++)
            received.delete(sample_key(out_frame, p, b));
        out_tile = 0;
        if (trace)
          $display("%0.3f ns: frame %0d out", $realtime, out_frame);
        out_frame++;
        frames_out++;
      end
    end
  endfunction

endmodule
