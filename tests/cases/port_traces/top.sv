module top (
  input  logic       clk,
  output logic       ready,
  output logic [7:0] data,
  input  logic       valid
);
endmodule
