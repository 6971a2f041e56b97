module ctc_cell_clkmux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);
endmodule
