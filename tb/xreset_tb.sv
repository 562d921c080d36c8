module xreset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS    = 0.678;
  localparam int  UNKNOWN_EDGES = 24;   // clocks run with rst_n and every other input unknown
  localparam int  RESET_EDGES   = 16;   // minimum reset length
  localparam int  ENTRY_EDGES   = 6;    // the block is in reset this many edges after rst_n falls
  localparam int  READY_EDGES   = 10;   // out of reset and the AXI4-Lite readies up
  localparam int  IDLE_EDGES    = 400;
  localparam int  ERROR_LIMIT   = 5;    // printed in reset and again after it

  // PORTS
  // Nothing is initialized, so every input starts unknown in a four-state simulator.
  logic         clk_core;
  logic         clk_cfg;
  logic         rst_n;
  logic [63:0]  mv_tdata;
  logic         mv_tvalid;
  logic         mv_tready;
  logic         mv_tlast;
  logic [0:0]   mv_tuser;
  logic [63:0]  det_tdata;
  logic         det_tvalid;
  logic         det_tready;
  logic         det_tlast;
  logic [127:0] feat_tdata;
  logic         feat_tvalid;
  logic         feat_tready;
  logic         feat_tlast;
  logic [127:0] roi_tdata;
  logic         roi_tvalid;
  logic         roi_tready;
  logic         roi_tlast;
  logic [0:0]   roi_tuser;
  logic [7:0]   cfg_awaddr;
  logic         cfg_awvalid;
  logic         cfg_awready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_wvalid;
  logic         cfg_wready;
  logic [1:0]   cfg_bresp;
  logic         cfg_bvalid;
  logic         cfg_bready;
  logic [7:0]   cfg_araddr;
  logic         cfg_arvalid;
  logic         cfg_arready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         cfg_rvalid;
  logic         cfg_rready;
  logic         infer_req;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  kingklip_roi dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_n       (rst_n),
    .mv_tdata    (mv_tdata),
    .mv_tvalid   (mv_tvalid),
    .mv_tready   (mv_tready),
    .mv_tlast    (mv_tlast),
    .mv_tuser    (mv_tuser),
    .det_tdata   (det_tdata),
    .det_tvalid  (det_tvalid),
    .det_tready  (det_tready),
    .det_tlast   (det_tlast),
    .feat_tdata  (feat_tdata),
    .feat_tvalid (feat_tvalid),
    .feat_tready (feat_tready),
    .feat_tlast  (feat_tlast),
    .roi_tdata   (roi_tdata),
    .roi_tvalid  (roi_tvalid),
    .roi_tready  (roi_tready),
    .roi_tlast   (roi_tlast),
    .roi_tuser   (roi_tuser),
    .cfg_awaddr  (cfg_awaddr),
    .cfg_awvalid (cfg_awvalid),
    .cfg_awready (cfg_awready),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_wvalid  (cfg_wvalid),
    .cfg_wready  (cfg_wready),
    .cfg_bresp   (cfg_bresp),
    .cfg_bvalid  (cfg_bvalid),
    .cfg_bready  (cfg_bready),
    .cfg_araddr  (cfg_araddr),
    .cfg_arvalid (cfg_arvalid),
    .cfg_arready (cfg_arready),
    .cfg_rdata   (cfg_rdata),
    .cfg_rresp   (cfg_rresp),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rready  (cfg_rready),
    .infer_req   (infer_req),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // clk_cfg toggles on every rising clk_core edge, so their rising edges are aligned
  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      {clk_core, clk_cfg} <= {1'b1, ~clk_cfg};
      #(PERIOD_NS / 2.0);
      clk_core <= 1'b0;
    end
  end

  // CHECKS
  int errors;
  int phase_errors;
  int checked;

  function automatic bit known(input logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  task automatic report(input string what, input int edge_number);
    errors = errors + 1;
    phase_errors = phase_errors + 1;
    if (phase_errors <= ERROR_LIMIT)
      $display("ERROR %s, %0d clk_core edges after rst_n %s", what, edge_number, rst_n === 1'b0 ? "fell" : "rose");
  endtask

  // Handshake outputs must be low from the sixth edge of the reset until the block leaves it
  task automatic check_in_reset(input int edge_number);
    if (mv_tready !== 1'b0 || det_tready !== 1'b0 || feat_tready !== 1'b0 || roi_tvalid !== 1'b0
        || infer_req !== 1'b0 || cfg_awready !== 1'b0 || cfg_wready !== 1'b0 || cfg_arready !== 1'b0
        || cfg_bvalid !== 1'b0 || cfg_rvalid !== 1'b0)
      report($sformatf("handshake outputs not low in reset (tready mv %b det %b feat %b, roi_tvalid %b, infer_req %b, cfg aw %b w %b ar %b b %b r %b)",
                       mv_tready, det_tready, feat_tready, roi_tvalid, infer_req,
                       cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid), edge_number);
    checked = checked + 1;
  endtask

  task automatic check_after_reset(input int edge_number);
    if (!(known(mv_tready) && known(det_tready) && known(feat_tready) && known(roi_tvalid) && known(roi_tlast)
          && known(roi_tuser) && known(infer_req) && known(cfg_awready) && known(cfg_wready) && known(cfg_arready)
          && known(cfg_bvalid) && known(cfg_rvalid)))
      report($sformatf("control output unknown (tready mv %b det %b feat %b, roi valid %b last %b user %b, infer_req %b, cfg aw %b w %b ar %b b %b r %b)",
                       mv_tready, det_tready, feat_tready, roi_tvalid, roi_tlast, roi_tuser, infer_req,
                       cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid), edge_number);

    // nothing is sent, so no response or beat may appear and the AXI4-Lite slave must be ready
    if (roi_tvalid === 1'b1 || infer_req === 1'b1 || cfg_bvalid === 1'b1 || cfg_rvalid === 1'b1)
      report("roi_tvalid, infer_req or an AXI4-Lite response is high with idle inputs", edge_number);
    if (edge_number >= READY_EDGES && (cfg_awready !== 1'b1 || cfg_wready !== 1'b1 || cfg_arready !== 1'b1))
      report($sformatf("AXI4-Lite readies not high with no response waiting (aw %b w %b ar %b)",
                       cfg_awready, cfg_wready, cfg_arready), edge_number);
    checked = checked + 1;
  endtask

  // STIMULUS
  // Inputs change and outputs are sampled on falling clk_core edges, half a period from the registers.
  initial begin
    errors = 0;
    phase_errors = 0;
    checked = 0;
    repeat (UNKNOWN_EDGES)
      @(posedge clk_core);

    // minimum reset with idle control inputs; data inputs stay unknown
    @(negedge clk_core);
    rst_n = 1'b0;
    scan_en = 1'b0;
    mv_tvalid = 1'b0;
    det_tvalid = 1'b0;
    feat_tvalid = 1'b0;
    roi_tready = 1'b0;
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_bready = 1'b0;
    cfg_rready = 1'b0;
    for (int edge_number = 1; edge_number <= RESET_EDGES; edge_number++) begin
      @(negedge clk_core);
      if (edge_number >= ENTRY_EDGES)
        check_in_reset(edge_number);
    end

    rst_n = 1'b1;
    phase_errors = 0;
    for (int edge_number = 1; edge_number <= IDLE_EDGES; edge_number++) begin
      @(negedge clk_core);
      check_after_reset(edge_number);
    end

    if (errors == 0 && checked == RESET_EDGES - ENTRY_EDGES + 1 + IDLE_EDGES) begin
      $display("%0d cycles checked after a %0d-cycle reset from an unknown state", checked, RESET_EDGES);
      $display("XRESET PASS");
    end else begin
      $display("XRESET FAIL: %0d errors in %0d checked cycles", errors, checked);
      $error("control outputs not clean after reset");
    end
    $finish;
  end

endmodule
