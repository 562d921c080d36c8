module displacement_read_check (
  input logic clk,
  input logic reset,
  input logic read_valid,
  input logic read_ready,
  input logic read_data_valid
);

  // box_prop clears its sample count at the start of every track, so a word
  // that arrives between tracks never reaches a port. The rule is checked at
  // box_prop's displacement port instead.
  bit armed = 1'b0;               // set by the first reset, ahead of which the state is random

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      armed <= 1'b1;
    end
  end

  // WORD FOR EVERY GRANTED READ
  logic granted;

  assign granted = read_valid && read_ready;

  word_after_read : assert property (
    @(posedge clk) disable iff (reset || !armed)
    read_data_valid |-> $past(granted, 3)
  ) else $error("displacement word with no read granted three edges before");

  read_gets_word : assert property (
    @(posedge clk) disable iff (reset || !armed)
    $past(granted, 3) |-> read_data_valid
  ) else $error("displacement read granted with no word three edges later");

endmodule

bind box_prop displacement_read_check u_displacement_read_check (
  .clk             (clk),
  .reset           (reset),
  .read_valid      (read_valid),
  .read_ready      (read_ready),
  .read_data_valid (read_data_valid)
);
