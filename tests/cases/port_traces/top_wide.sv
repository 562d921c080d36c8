module top (
  input  logic        clk,
  output logic        ready,
  output logic [15:0] data,
  input  logic        valid
);
endmodule
