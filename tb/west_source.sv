`timescale 1ns/1ps

module west_source (
  input  logic        clk,
  input  logic        clk_en,
  input  logic        tready,
  output logic        tvalid,
  output logic [31:0] tdata,
  output logic        tuser
);

  int line_length = 128;
  int gap_percent;
  bit running;
  longint budget = -1;
  int bin;
  int flip_bin = -1;
  int flips_pending;
  longint accepted;

  task automatic restart(input int first_bin);
    tvalid = 0;
    tuser = 0;
    bin = first_bin;
  endtask

  always @(posedge clk) begin
    bit next_valid;
    logic [31:0] next_data;
    bit next_user;

    if (clk_en) begin
      next_valid = tvalid;
      next_data = tdata;
      next_user = tuser;

      if (tvalid && tready) begin
        accepted++;
        if (budget > 0)
          budget--;
        bin = (bin + 1 >= line_length) ? 0 : bin + 1;
        next_valid = 0;
      end

      // a sample once offered is held until it is taken
      if (!next_valid && running && budget != 0 && $urandom_range(99) >= gap_percent) begin
        next_valid = 1;
        next_data = $urandom;
        next_user = (bin == 0);
        if (bin == flip_bin && flips_pending > 0) begin
          next_user = !next_user;
          flips_pending--;
        end
      end

      #1;
      tvalid = next_valid;
      tdata = next_data;
      tuser = next_user;
    end
  end

  initial begin
    tvalid = 0;
    tdata = '0;
    tuser = 0;
  end

endmodule
