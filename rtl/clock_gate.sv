// Clock gate wrapper around the kit's integrated clock gate cell.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic hold_open,  // domain in reset
  input  logic scan_en,
  output logic gclk
);

  logic gate_enable;

  // Open during reset so that every register behind the gate sees its reset edge
  assign gate_enable = enable | hold_open;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
