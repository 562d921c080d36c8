module port_trace;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 17;

  // Outputs are taken an eighth of a period after each rising clk_core edge,
  // as the bench takes its own snapshot, so every register behind the edge
  // has settled and the drivers have not yet acted on the falling edge.
  real          period_ns;
  string        path;
  int           file;
  longint       edges;
  longint       changes;
  logic [127:0] previous [PORTS];

  task automatic record(input int index, input string name, input logic [127:0] value);
    if (edges == 1 || value !== previous[index]) begin
      $fdisplay(file, "%0d %s %0h", edges, name, value);
      changes++;
    end
    previous[index] = value;
  endtask

  // PORT LIST
  task automatic declare(input string name, input int width);
    $fdisplay(file, "port %s %0d", name, width);
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.678;
    if (!$value$plusargs("port_trace=%s", path))
      $fatal(1, "no +port_trace=FILE given");
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "cannot write %s", path);
    declare("mv_tready", 1);
    declare("det_tready", 1);
    declare("feat_tready", 1);
    declare("roi_tdata", 128);
    declare("roi_tvalid", 1);
    declare("roi_tlast", 1);
    declare("roi_tuser", 1);
    declare("cfg_awready", 1);
    declare("cfg_wready", 1);
    declare("cfg_bresp", 2);
    declare("cfg_bvalid", 1);
    declare("cfg_arready", 1);
    declare("cfg_rdata", 32);
    declare("cfg_rresp", 2);
    declare("cfg_rvalid", 1);
    declare("infer_req", 1);
    declare("scan_out", 16);
  end

  // SAMPLES
  always @(posedge kingklip_roi_tb.clk_core) begin
    #(period_ns / 8.0);
    edges++;
    record(0, "mv_tready", kingklip_roi_tb.mv_tready);
    record(1, "det_tready", kingklip_roi_tb.det_tready);
    record(2, "feat_tready", kingklip_roi_tb.feat_tready);
    record(3, "roi_tdata", kingklip_roi_tb.roi_tdata);
    record(4, "roi_tvalid", kingklip_roi_tb.roi_tvalid);
    record(5, "roi_tlast", kingklip_roi_tb.roi_tlast);
    record(6, "roi_tuser", kingklip_roi_tb.roi_tuser);
    record(7, "cfg_awready", kingklip_roi_tb.cfg_awready);
    record(8, "cfg_wready", kingklip_roi_tb.cfg_wready);
    record(9, "cfg_bresp", kingklip_roi_tb.cfg_bresp);
    record(10, "cfg_bvalid", kingklip_roi_tb.cfg_bvalid);
    record(11, "cfg_arready", kingklip_roi_tb.cfg_arready);
    record(12, "cfg_rdata", kingklip_roi_tb.cfg_rdata);
    record(13, "cfg_rresp", kingklip_roi_tb.cfg_rresp);
    record(14, "cfg_rvalid", kingklip_roi_tb.cfg_rvalid);
    record(15, "infer_req", kingklip_roi_tb.infer_req);
    record(16, "scan_out", kingklip_roi_tb.scan_out);
  end

  final begin
    $fdisplay(file, "end %0d %0d", edges, changes);
    $fclose(file);
  end

endmodule
