// 64x256 single-port SRAM wrapper with its clock gated on the access enable.
module sram_64x256 (
  input  logic           clk,
  input  logic           scan_en,
  input  logic           enable,
  input  logic           write,
  input  logic [5:0]     address,
  input  logic [255:0]   write_data,
  output logic [255:0]   read_data
);

  logic sram_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .hold_open (1'b0),
    .scan_en   (scan_en),
    .gclk      (sram_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (sram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
