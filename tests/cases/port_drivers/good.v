module top(clk, d, q, scan_out);
  input clk;
  input d;
  output [1:0] q;
  output [1:0] scan_out;
  wire tie;
  wire [1:0] ram;
  DFF \u_flop.q[0]  (
    .CLK(clk),
    .D(d),
    .Q(q[0])
  );
  RAM u_ram (
    .clk(clk),
    .rd_out({ ram[1], q[1] })
  );
  TIELOx1 u_tie (
    .L(tie)
  );
  BUFx2 u_buf0 (
    .Y(scan_out[0]),
    .A(tie)
  );
  BUFx2 u_buf1 (
    .Y(scan_out[1]),
    .A(tie)
  );
endmodule
