module top (clk, scan_in, scan_out);
  input clk;
  input scan_in;
  output scan_out;
  wire clk_a;
  wire gated_one;
  wire gated_two;
  wire gated_two_buffered;
  wire q1;
  wire q2;
  wire q2_held;
  wire q3;
  BUFx4_ASAP7_75t_L clkbuf_root (.A(clk),
    .Y(clk_a));
  ICGx2_ASAP7_75t_L gate_one (.CLK(clk_a),
    .ENA(scan_in),
    .SE(scan_in),
    .GCLK(gated_one));
  ICGx2_ASAP7_75t_L gate_two (.CLK(clk_a),
    .ENA(scan_in),
    .SE(scan_in),
    .GCLK(gated_two));
  BUFx4_ASAP7_75t_L clkbuf_two (.A(gated_two),
    .Y(gated_two_buffered));
  SDFHx1_ASAP7_75t_R first (.CLK(gated_one),
    .D(scan_in),
    .SE(scan_in),
    .SI(scan_in),
    .QN(q1));
  SDFHx1_ASAP7_75t_R \second[0] (.CLK(gated_one),
    .D(q1),
    .SE(scan_in),
    .SI(q1),
    .QN(q2));
  BUFx2_ASAP7_75t_L hold7 (.A(q2),
    .Y(q2_held));
  SDFHx1_ASAP7_75t_R third (.CLK(gated_two_buffered),
    .D(q2),
    .SE(scan_in),
    .SI(q2_held),
    .QN(q3));
  SDFHx1_ASAP7_75t_R fourth (.CLK(gated_two_buffered),
    .D(q3),
    .SE(scan_in),
    .SI(q3),
    .QN(scan_out));
endmodule
