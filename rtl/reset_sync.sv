// Two-stage synchronizer of rst_n on clk_core with a registered active-high reset.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic first_stage;   // may go metastable
  logic second_stage;

  // No asynchronous reset, because the scan flops have none
  always_ff @(posedge clk) begin
    first_stage  <= rst_n;
    second_stage <= first_stage;
    reset        <= !second_stage;
  end

endmodule
