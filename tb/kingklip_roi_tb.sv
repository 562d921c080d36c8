module kingklip_roi_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // TABLE SIZES
  localparam int COMMAND_DEPTH   = 8192;
  localparam int MOTION_DEPTH    = 65536;
  localparam int FEATURE_DEPTH   = 32768;
  localparam int DETECTION_DEPTH = 8192;
  localparam int ROI_DEPTH       = 65536;
  localparam int CFG_QUEUE_DEPTH = 64;
  localparam int WAIT_LIMIT      = 2000000;  // clk_core cycles for one blocking command
  localparam int RUN_LIMIT       = 6000000;  // clk_core cycles for a whole run
  localparam int ERROR_LIMIT     = 10;

  // COMMANDS
  localparam int OP_END          = 0;
  localparam int OP_SIZES        = 1;
  localparam int OP_WAIT         = 2;
  localparam int OP_SEND         = 3;
  localparam int OP_WAIT_SENT    = 4;
  localparam int OP_WAIT_PAUSED  = 5;
  localparam int OP_RESUME       = 6;
  localparam int OP_EXPECT_TAKEN = 7;
  localparam int OP_GAPS         = 8;
  localparam int OP_ROI_MODE     = 9;
  localparam int OP_ROI_WAIT     = 10;
  localparam int OP_ROI_SKIP     = 11;
  localparam int OP_ROI_PAUSE_AT = 12;
  localparam int OP_ROI_IDLE     = 13;
  localparam int OP_CFG_WRITE    = 14;
  localparam int OP_CFG_READ     = 15;
  localparam int OP_CFG_RW       = 16;
  localparam int OP_CFG_SYNC     = 17;
  localparam int OP_CFG_TAKEN    = 18;
  localparam int OP_REQ_CHECK    = 19;
  localparam int OP_RST_LOW      = 20;
  localparam int OP_RST_HIGH     = 21;
  localparam int OP_RANDOM       = 22;
  localparam int OP_FIGURE_BEGIN = 23;
  localparam int OP_FIGURE_END   = 24;
  localparam int OP_POLL         = 25;

  // STREAMS
  localparam int MOTION    = 0;
  localparam int FEATURE   = 1;
  localparam int DETECTION = 2;
  localparam int ROI       = 3;
  localparam int CONFIG    = 4;

  localparam int ROI_RANDOM = 0;
  localparam int ROI_HIGH   = 1;
  localparam int ROI_LOW    = 2;

  // PORTS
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

  // CASE TABLES
  logic [159:0] command_table [0:COMMAND_DEPTH-1];
  logic [65:0]  motion_table [0:MOTION_DEPTH-1];      // {tuser, tlast, tdata}
  logic [128:0] feature_table [0:FEATURE_DEPTH-1];    // {tlast, tdata}
  logic [64:0]  detection_table [0:DETECTION_DEPTH-1];  // {tlast, tdata}
  logic [129:0] roi_table [0:ROI_DEPTH-1];            // {tuser, tlast, tdata}

  string test_name;
  int    seed;
  real   period_ns;
  int    roi_total;

  // SHARED STATE
  // The sampler updates counters on rising clk_core edges, the drivers act on falling edges and
  // the script a quarter period after each rising edge, so no two of them touch a variable in one time step.
  longint cycle;
  int     error_count;
  bit     armed;          // first reset reached, outputs are judged from here on
  int     low_edges;      // rising clk_core edges seen with rst_n low
  bit     deep_reset;     // at least seven edges into a reset
  int     reset_epoch;
  int     shortest_reset;
  bit     random_phase;

  int     next_beat [0:2];
  int     end_beat [0:2];
  int     shown_beat [0:2];
  int     taken [0:2];
  int     pause_at [0:2];
  int     align [0:2];
  int     gap_percent [0:4];

  int     roi_pointer;
  int     roi_mode;
  int     roi_pause_at;
  bit     roi_idle_check;
  int     roi_track;
  int     roi_track_beat;
  bit     roi_hold_valid;
  logic [129:0] roi_hold_beat;

  int     pulses;
  bit     last_infer;

  bit     figure_on;
  bit     figure_ready_dropped;
  longint figure_first;
  longint figure_last;
  int     figure_count;

  logic [175:0] output_snapshot;  // outputs an eighth of a period after the last rising clk_core edge
  bit           snapshot_valid;

  logic [159:0] cfg_queue [0:CFG_QUEUE_DEPTH-1];
  bit     cfg_idle;       // the last access ended with its response and no reset came since
  int     cfg_idle_epoch;
  int     cfg_issued;
  int     cfg_done;
  int     cfg_taken;
  logic [31:0] cfg_poll_data;

  logic [31:0] drive_random_state;
  logic [31:0] cfg_random_state;

  // REPORTING
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // The caller never resumes, because the simulator completes the time step after $finish.
  task automatic finish_fail(input string reason);
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, reason, cycle);
    $finish;
    forever
      @(posedge clk_core);
  endtask

  task automatic report_error(input string reason);
    error_count = error_count + 1;
    $display("ERROR %s (cycle %0d)", reason, cycle);
    if (error_count >= ERROR_LIMIT)
      finish_fail($sformatf("%0d errors, the first is printed above", error_count));
  endtask

  function automatic string stream_name(input int stream);
    case (stream)
      MOTION:    return "motion";
      FEATURE:   return "feature";
      DETECTION: return "detection";
      ROI:       return "roi";
      default:   return "config";
    endcase
  endfunction

  // CLOCKS
  // clk_cfg toggles on every rising clk_core edge in the same assignment, so both clocks change in one time step.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.678;
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    forever begin
      /* verilator lint_off ZERODLY */
      /* verilator lint_off INITIALDLY */
      #(period_ns / 2.0);
      {clk_core, clk_cfg} <= {1'b1, ~clk_cfg};
      #(period_ns / 2.0);
      clk_core <= 1'b0;
      /* verilator lint_on INITIALDLY */
      /* verilator lint_on ZERODLY */
    end
  end

  // SAMPLER
  task automatic check_quiet(input string when);
    if (mv_tready !== 1'b0 || det_tready !== 1'b0 || feat_tready !== 1'b0 || roi_tvalid !== 1'b0
        || infer_req !== 1'b0 || cfg_awready !== 1'b0 || cfg_wready !== 1'b0 || cfg_arready !== 1'b0
        || cfg_bvalid !== 1'b0 || cfg_rvalid !== 1'b0)
      report_error($sformatf("%s: outputs not low (tready mv %b det %b feat %b, roi_tvalid %b, infer_req %b, cfg aw %b w %b ar %b b %b r %b)",
                             when, mv_tready, det_tready, feat_tready, roi_tvalid, infer_req,
                             cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid));
  endtask

  task automatic check_roi_beat();
    logic [129:0] got;
    logic [129:0] expected;
    got = {roi_tuser, roi_tlast, roi_tdata};
    if (roi_pointer >= roi_total) begin
      report_error($sformatf("roi beat %0d is more than the %0d expected: got %h", roi_pointer, roi_total, got));
      roi_pointer = roi_pointer + 1;
      return;
    end
    expected = roi_table[roi_pointer];
    if (expected[129]) begin
      roi_track = int'(expected[87:80]);
      roi_track_beat = 0;
    end
    if (got !== expected)
      report_error($sformatf("roi beat %0d (track %0d, %s): expected user %b last %b data %h, got user %b last %b data %h",
                             roi_pointer, roi_track,
                             roi_track_beat == 0 ? "header" : $sformatf("bin %0d channels %0d to %0d", (roi_track_beat - 1) / 2,
                                                                       16 * ((roi_track_beat - 1) % 2), 16 * ((roi_track_beat - 1) % 2) + 15),
                             expected[129], expected[128], expected[127:0], roi_tuser, roi_tlast, roi_tdata));
    if (figure_on && roi_tlast === 1'b1) begin
      if (figure_count == 0)
        figure_first = cycle;
      figure_last = cycle;
      figure_count = figure_count + 1;
    end
    roi_pointer = roi_pointer + 1;
    roi_track_beat = roi_track_beat + 1;
  endtask

  initial begin
    cycle = 0;
    armed = 1'b0;
    low_edges = 0;
    deep_reset = 1'b0;
    pulses = 0;
    last_infer = 1'b0;
    roi_hold_valid = 1'b0;
    roi_hold_beat = '0;
    forever begin
      @(posedge clk_core);
      cycle = cycle + 1;
      if (cycle > RUN_LIMIT)
        finish_fail("watchdog: the run is longer than its cycle limit");

      // reset window: from the seventh edge after the fall to the first edge after the rise
      if (rst_n === 1'b0) begin
        low_edges = low_edges + 1;
        if (low_edges >= 7) begin
          armed = 1'b1;
          deep_reset = 1'b1;
          check_quiet("in reset");
        end
      end else if (low_edges > 0) begin
        if (low_edges >= 7)
          check_quiet("on the first edge after the reset rose");
        low_edges = 0;
        deep_reset = 1'b0;
      end

      if (random_phase || !armed) begin
        last_infer = 1'b0;
        roi_hold_valid = 1'b0;
      end else begin
        // every output comes from a register, so none moves between rising clk_core edges
        if (snapshot_valid && rst_n === 1'b1 && low_edges == 0 && all_outputs() !== output_snapshot)
          report_error($sformatf("an output changed between clock edges: %h, then %h", output_snapshot, all_outputs()));

        // control outputs never unknown
        if ($isunknown({mv_tready, det_tready, feat_tready, roi_tvalid, infer_req, cfg_awready,
                        cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid}))
          report_error("a control output is unknown");

        // input streams
        if (mv_tvalid && mv_tready === 1'b1) begin
          next_beat[MOTION] = next_beat[MOTION] + 1;
          taken[MOTION] = taken[MOTION] + 1;
        end
        if (feat_tvalid && feat_tready === 1'b1) begin
          next_beat[FEATURE] = next_beat[FEATURE] + 1;
          taken[FEATURE] = taken[FEATURE] + 1;
        end
        if (det_tvalid && det_tready === 1'b1) begin
          next_beat[DETECTION] = next_beat[DETECTION] + 1;
          taken[DETECTION] = taken[DETECTION] + 1;
        end

        // inference request pulses
        if (infer_req === 1'b1) begin
          if (last_infer)
            report_error("infer_req is high on two edges in a row");
          pulses = pulses + 1;
        end
        last_infer = (infer_req === 1'b1);

        // ROI stream
        if (roi_hold_valid && rst_n === 1'b1 && low_edges == 0
            && (roi_tvalid !== 1'b1 || {roi_tuser, roi_tlast, roi_tdata} !== roi_hold_beat))
          report_error("roi_tvalid fell or roi data changed before roi_tready");
        if (roi_idle_check && roi_tvalid !== 1'b0)
          report_error("roi_tvalid is high while no ROI beat may leave");
        if (figure_on && roi_tready !== 1'b1)
          figure_ready_dropped = 1'b1;
        if (roi_tvalid === 1'b1 && roi_tready === 1'b1)
          check_roi_beat();
        roi_hold_valid = (roi_tvalid === 1'b1 && roi_tready !== 1'b1);
        roi_hold_beat = {roi_tuser, roi_tlast, roi_tdata};
      end
    end
  end

  function automatic logic [175:0] all_outputs();
    return {mv_tready, det_tready, feat_tready, roi_tdata, roi_tvalid, roi_tlast, roi_tuser, cfg_awready, cfg_wready,
            cfg_bresp, cfg_bvalid, cfg_arready, cfg_rdata, cfg_rresp, cfg_rvalid, infer_req};
  endfunction

  initial begin
    snapshot_valid = 1'b0;
    output_snapshot = '0;
    forever begin
      @(posedge clk_core);
      /* verilator lint_off ZERODLY */
      #(period_ns / 8.0);
      /* verilator lint_on ZERODLY */
      output_snapshot = all_outputs();
      snapshot_valid = !random_phase;
    end
  end

  // STREAM DRIVERS
  function automatic bit may_start(input int stream);
    bit phase_ok;
    if (next_beat[stream] >= end_beat[stream] || taken[stream] == pause_at[stream])
      return 1'b0;
    // align 1: the next rising clk_core edge is a rising clk_cfg edge, align 2: a falling one
    phase_ok = (align[stream] == 0) || (align[stream] == 1 && clk_cfg == 1'b0) || (align[stream] == 2 && clk_cfg == 1'b1);
    if (!phase_ok)
      return 1'b0;
    if (taken[stream] == 0 && align[stream] != 0)
      return 1'b1;
    drive_random_state = next_random(drive_random_state);
    return (drive_random_state % 100) >= gap_percent[stream];
  endfunction

  initial begin
    mv_tvalid = 1'b0;
    mv_tdata = '0;
    mv_tlast = 1'b0;
    mv_tuser = 1'b0;
    feat_tvalid = 1'b0;
    feat_tdata = '0;
    feat_tlast = 1'b0;
    det_tvalid = 1'b0;
    det_tdata = '0;
    det_tlast = 1'b0;
    roi_tready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    forever begin
      @(negedge clk_core);
      if (random_phase) begin
        drive_random_state = next_random(drive_random_state);
        {mv_tvalid, mv_tlast, mv_tuser, det_tvalid, det_tlast, feat_tvalid, feat_tlast, roi_tready, scan_en} = drive_random_state[8:0];
        scan_in = drive_random_state[31:16];
        for (int word = 0; word < 4; word++) begin
          drive_random_state = next_random(drive_random_state);
          feat_tdata[32*word +: 32] = drive_random_state;
          if (word < 2) begin
            mv_tdata[32*word +: 32] = drive_random_state ^ 32'h5A5A_A5A5;
            det_tdata[32*word +: 32] = ~drive_random_state;
          end
        end
      end else begin
        scan_en = 1'b0;
        scan_in = '0;

        // motion field
        if (!(mv_tvalid && shown_beat[MOTION] == next_beat[MOTION])) begin
          mv_tvalid = 1'b0;
          if (may_start(MOTION)) begin
            {mv_tuser, mv_tlast, mv_tdata} = motion_table[next_beat[MOTION]];
            mv_tvalid = 1'b1;
            shown_beat[MOTION] = next_beat[MOTION];
          end
        end

        // feature map
        if (!(feat_tvalid && shown_beat[FEATURE] == next_beat[FEATURE])) begin
          feat_tvalid = 1'b0;
          if (may_start(FEATURE)) begin
            {feat_tlast, feat_tdata} = feature_table[next_beat[FEATURE]];
            feat_tvalid = 1'b1;
            shown_beat[FEATURE] = next_beat[FEATURE];
          end
        end

        // detection list
        if (!(det_tvalid && shown_beat[DETECTION] == next_beat[DETECTION])) begin
          det_tvalid = 1'b0;
          if (may_start(DETECTION)) begin
            {det_tlast, det_tdata} = detection_table[next_beat[DETECTION]];
            det_tvalid = 1'b1;
            shown_beat[DETECTION] = next_beat[DETECTION];
          end
        end

        // ROI sink
        if (roi_pause_at >= 0 && roi_pointer >= roi_pause_at) begin
          roi_mode = ROI_LOW;
          roi_pause_at = -1;
        end
        case (roi_mode)
          ROI_HIGH: roi_tready = 1'b1;
          ROI_LOW:  roi_tready = 1'b0;
          default: begin
            drive_random_state = next_random(drive_random_state);
            roi_tready = (drive_random_state % 100) >= gap_percent[ROI];
          end
        endcase
      end
    end
  end

  // AXI4-LITE MASTER
  // An access whose address or data was taken before a reset loses its response and is dropped.
  // One not yet taken stays presented through the reset, as a master outside the reset would do.
  task automatic cfg_access(input logic [159:0] operation);
    int          kind;
    logic [7:0]  address;
    logic [3:0]  strobe;
    int          order;
    logic [1:0]  response;
    logic [31:0] write_data;
    logic [31:0] expected;
    logic [31:0] mask;
    bit          aw_pending;
    bit          w_pending;
    bit          ar_pending;
    bit          b_pending;
    bit          r_pending;
    int          aw_delay;
    int          w_delay;
    longint      write_edge;
    longint      read_edge;
    longint      take_edge;
    int          take_epoch;
    bit          take_clean;
    bit          first_edge;
    bit          started;
    bit          expect_ready;
    bit          b_hold;
    bit          r_hold;
    int          hold_epoch;
    logic [1:0]  held_bresp;
    logic [33:0] held_read;
    int          waited;

    kind = int'(operation[159:128]);
    address = operation[103:96];
    strobe = operation[107:104];
    order = int'(operation[111:108]);
    response = operation[117:116];
    write_data = operation[95:64];
    expected = (kind == OP_CFG_RW) ? operation[63:32] : operation[95:64];
    mask = (kind == OP_CFG_RW) ? operation[31:0] : operation[63:32];
    aw_pending = (kind != OP_CFG_READ);
    w_pending = aw_pending;
    ar_pending = (kind != OP_CFG_WRITE);
    b_pending = aw_pending;
    r_pending = ar_pending;
    cfg_random_state = next_random(cfg_random_state);
    aw_delay = (order == 2) ? 1 + int'(cfg_random_state % 3) : 0;
    w_delay = (order == 1) ? 1 + int'(cfg_random_state % 3) : 0;
    write_edge = -1;
    read_edge = -2;
    started = 1'b0;
    expect_ready = cfg_idle && cfg_idle_epoch == reset_epoch;
    cfg_idle = 1'b0;
    b_hold = 1'b0;
    r_hold = 1'b0;
    hold_epoch = reset_epoch;
    held_bresp = '0;
    held_read = '0;
    waited = 0;

    // request
    while (aw_pending || w_pending || ar_pending) begin
      @(negedge clk_core);
      if (deep_reset && started) begin
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
        cfg_arvalid = 1'b0;
        cfg_taken = cfg_done + 1;
        return;
      end
      cfg_awvalid = aw_pending && aw_delay == 0;
      cfg_awaddr = address;
      cfg_wvalid = w_pending && w_delay == 0;
      cfg_wdata = write_data;
      cfg_wstrb = strobe;
      cfg_arvalid = ar_pending;
      cfg_araddr = address;
      @(posedge clk_cfg);

      // no response before its request is taken, up to and including the edge that takes it
      if (armed && rst_n === 1'b1 && low_edges == 0 && reset_epoch == hold_epoch
          && ((cfg_bvalid === 1'b1 && write_edge < 0) || (cfg_rvalid === 1'b1 && read_edge < 0)))
        report_error($sformatf("a response to the access to 0x%h came before its request was taken (bvalid %b rvalid %b)",
                               address, cfg_bvalid, cfg_rvalid));

      if (cfg_awvalid && cfg_awready === 1'b1) begin
        aw_pending = 1'b0;
        started = 1'b1;
      end
      if (cfg_wvalid && cfg_wready === 1'b1) begin
        w_pending = 1'b0;
        started = 1'b1;
      end
      if (!aw_pending && !w_pending && write_edge < 0 && kind != OP_CFG_READ)
        write_edge = cycle;
      if (cfg_arvalid && cfg_arready === 1'b1) begin
        ar_pending = 1'b0;
        started = 1'b1;
        read_edge = cycle;
      end
      // with no response waiting every ready is high, so a request is taken where it is first presented
      if (expect_ready && rst_n === 1'b1 && reset_epoch == cfg_idle_epoch
          && ((cfg_awvalid && aw_pending) || (cfg_wvalid && w_pending) || (cfg_arvalid && ar_pending))) begin
        report_error($sformatf("an access to 0x%h waits for a ready while no response waits (aw %b w %b ar %b)",
                               address, cfg_awready, cfg_wready, cfg_arready));
        expect_ready = 1'b0;
      end
      if (aw_delay > 0)
        aw_delay = aw_delay - 1;
      if (w_delay > 0)
        w_delay = w_delay - 1;
      waited = waited + 2;
      if (waited > WAIT_LIMIT)
        finish_fail($sformatf("timeout: the access to 0x%h was never taken", address));
    end
    cfg_taken = cfg_done + 1;
    if (kind == OP_CFG_RW && write_edge != read_edge)
      report_error($sformatf("the read and the write of 0x%h were not taken on one clk_cfg edge", address));
    take_edge = cycle;
    take_epoch = reset_epoch;
    take_clean = armed && rst_n === 1'b1 && low_edges == 0;
    first_edge = 1'b1;

    // response
    while (b_pending || r_pending) begin
      @(negedge clk_core);
      cfg_awvalid = 1'b0;
      cfg_wvalid = 1'b0;
      cfg_arvalid = 1'b0;
      if (deep_reset) begin
        cfg_bready = 1'b0;
        cfg_rready = 1'b0;
        return;
      end
      cfg_random_state = next_random(cfg_random_state);
      cfg_bready = b_pending && (cfg_random_state % 100) >= gap_percent[CONFIG];
      cfg_random_state = next_random(cfg_random_state);
      cfg_rready = r_pending && (cfg_random_state % 100) >= gap_percent[CONFIG];
      @(posedge clk_cfg);
      // a reset may drop a response that waits for its ready
      if (rst_n !== 1'b1 || reset_epoch != hold_epoch) begin
        b_hold = 1'b0;
        r_hold = 1'b0;
      end
      hold_epoch = reset_epoch;

      // The write response and the read data are due on the first clk_cfg edge after the edge that took the request.
      if (first_edge && take_clean && rst_n === 1'b1 && low_edges == 0 && reset_epoch == take_epoch) begin
        if (b_pending && write_edge == take_edge && cfg_bvalid !== 1'b1)
          report_error($sformatf("write 0x%h: cfg_bvalid is %b one clk_cfg cycle after the write", address, cfg_bvalid));
        if (r_pending && read_edge == take_edge && cfg_rvalid !== 1'b1)
          report_error($sformatf("read 0x%h: cfg_rvalid is %b one clk_cfg cycle after the address", address, cfg_rvalid));
      end
      first_edge = 1'b0;

      if (b_pending) begin
        if (b_hold && (cfg_bvalid !== 1'b1 || cfg_bresp !== held_bresp))
          report_error("cfg_bvalid fell or cfg_bresp changed before cfg_bready");
        if (cfg_bvalid === 1'b1 && cfg_bready) begin
          b_pending = 1'b0;
          if (cfg_bresp !== response)
            report_error($sformatf("write 0x%h of 0x%h strobe %b: response %b, expected %b",
                                   address, write_data, strobe, cfg_bresp, response));
        end
        b_hold = cfg_bvalid === 1'b1 && !cfg_bready;
        held_bresp = cfg_bresp;
      end else if (cfg_bvalid === 1'b1)
        report_error("cfg_bvalid with no write waiting for its response");
      if (r_pending) begin
        if (r_hold && (cfg_rvalid !== 1'b1 || {cfg_rresp, cfg_rdata} !== held_read))
          report_error("cfg_rvalid fell or read data changed before cfg_rready");
        if (cfg_rvalid === 1'b1 && cfg_rready) begin
          r_pending = 1'b0;
          if (((cfg_rdata ^ expected) & mask) !== 32'h0 || cfg_rresp !== response)
            report_error($sformatf("read 0x%h: data 0x%h response %b, expected 0x%h under mask 0x%h response %b",
                                   address, cfg_rdata, cfg_rresp, expected, mask, response));
          cfg_poll_data = cfg_rdata;
        end
        r_hold = cfg_rvalid === 1'b1 && !cfg_rready;
        held_read = {cfg_rresp, cfg_rdata};
      end else if (cfg_rvalid === 1'b1)
        report_error("cfg_rvalid with no read waiting for its data");
      waited = waited + 2;
      if (waited > WAIT_LIMIT)
        finish_fail($sformatf("timeout: no response to the access to 0x%h", address));
    end
    @(negedge clk_core);
    cfg_bready = 1'b0;
    cfg_rready = 1'b0;
    cfg_idle = rst_n === 1'b1 && low_edges == 0;
    cfg_idle_epoch = reset_epoch;
  endtask

  initial begin
    cfg_awaddr = '0;
    cfg_awvalid = 1'b0;
    cfg_wdata = '0;
    cfg_wstrb = '0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
    cfg_araddr = '0;
    cfg_arvalid = 1'b0;
    cfg_rready = 1'b0;
    cfg_poll_data = '0;
    cfg_idle = 1'b0;
    cfg_idle_epoch = -1;
    forever begin
      @(posedge clk_cfg);
      if (random_phase) begin
        @(negedge clk_core);
        cfg_random_state = next_random(cfg_random_state);
        {cfg_awvalid, cfg_wvalid, cfg_bready, cfg_arvalid, cfg_rready, cfg_wstrb} = cfg_random_state[8:0];
        cfg_awaddr = cfg_random_state[15:8];
        cfg_araddr = cfg_random_state[23:16];
        cfg_random_state = next_random(cfg_random_state);
        cfg_wdata = cfg_random_state;
      end else if (cfg_done != cfg_issued) begin
        cfg_access(cfg_queue[cfg_done % CFG_QUEUE_DEPTH]);
        cfg_done = cfg_done + 1;
      end else begin
        if (armed && (cfg_bvalid === 1'b1 || cfg_rvalid === 1'b1))
          report_error("an AXI4-Lite response with no access waiting for it");
        @(negedge clk_core);
        cfg_awvalid = 1'b0;
        cfg_wvalid = 1'b0;
        cfg_arvalid = 1'b0;
        cfg_bready = 1'b0;
        cfg_rready = 1'b0;
      end
    end
  end

  // SCRIPT
  task automatic tick();
    @(posedge clk_core);
    /* verilator lint_off ZERODLY */
    #(period_ns / 4.0);
    /* verilator lint_on ZERODLY */
  endtask

  task automatic wait_limit(inout int waited, input string what);
    tick();
    waited = waited + 1;
    if (waited > WAIT_LIMIT)
      finish_fail($sformatf("timeout: %s", what));
  endtask

  task automatic queue_cfg(input logic [159:0] operation);
    int waited;
    waited = 0;
    while (cfg_issued - cfg_done >= CFG_QUEUE_DEPTH)
      wait_limit(waited, "the AXI4-Lite queue stays full");
    cfg_queue[cfg_issued % CFG_QUEUE_DEPTH] = operation;
    cfg_issued = cfg_issued + 1;
  endtask

  task automatic cfg_sync();
    int waited;
    waited = 0;
    while (cfg_done != cfg_issued)
      wait_limit(waited, "AXI4-Lite accesses do not finish");
  endtask

  initial begin
    logic [159:0] command;
    int           op;
    logic [31:0]  a;
    logic [31:0]  b;
    logic [31:0]  c;
    logic [31:0]  d;
    int           pc;
    int           waited;
    int           stream;
    real          spacing;

    error_count = 0;
    random_phase = 1'b0;
    reset_epoch = 0;
    shortest_reset = 0;
    rst_n = 1'b0;
    roi_pointer = 0;
    roi_mode = ROI_RANDOM;
    roi_pause_at = -1;
    roi_idle_check = 1'b0;
    roi_track = 0;
    roi_track_beat = 0;
    figure_on = 1'b0;
    figure_ready_dropped = 1'b0;
    figure_first = 0;
    figure_last = 0;
    figure_count = 0;
    cfg_issued = 0;
    cfg_done = 0;
    cfg_taken = 0;
    for (int s = 0; s < 3; s++) begin
      next_beat[s] = 0;
      end_beat[s] = 0;
      shown_beat[s] = -1;
      taken[s] = 0;
      pause_at[s] = -1;
      align[s] = 0;
    end
    for (int s = 0; s < 5; s++)
      gap_percent[s] = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    drive_random_state = 32'h9E37_79B9 ^ seed;
    cfg_random_state = 32'h7F4A_7C15 ^ (seed << 8) ^ 32'h1;
    $readmemh({"tests/cases/", test_name, "/cmd.hex"}, command_table);
    $readmemh({"tests/cases/", test_name, "/mv.hex"}, motion_table);
    $readmemh({"tests/cases/", test_name, "/feat.hex"}, feature_table);
    $readmemh({"tests/cases/", test_name, "/det.hex"}, detection_table);
    $readmemh({"tests/cases/", test_name, "/roi.hex"}, roi_table);
    command = command_table[0];
    if (command[159:128] !== OP_SIZES)
      finish_fail("the command script does not start with its table sizes");
    roi_total = int'(command[127:96]);

    // the reset is applied from time zero unless the run first drives random inputs
    command = command_table[1];
    rst_n = (command[159:128] == OP_RANDOM);
    $display("test %s seed %0d period %0.3f ns: %0d ROI beats expected", test_name, seed, period_ns, roi_total);

    pc = 1;
    forever begin
      command = command_table[pc];
      op = int'(command[159:128]);
      a = command[127:96];
      b = command[95:64];
      c = command[63:32];
      d = command[31:0];
      stream = int'(a[3:0]);
      waited = 0;
      case (op)
        OP_END: begin
          cfg_sync();
          tick();
          if (roi_pointer != roi_total)
            report_error($sformatf("%0d ROI beats taken, %0d expected", roi_pointer, roi_total));
          if (error_count != 0)
            finish_fail($sformatf("%0d errors, the first is printed above", error_count));
          $display("%0d commands, %0d ROI beats checked, %0d cycles, shortest reset %0d cycles", pc, roi_pointer, cycle,
                   shortest_reset);
          $display("BENCH PASS");
          $finish;
        end

        OP_WAIT:
          for (int n = 0; n < int'(a); n++)
            tick();

        OP_SEND: begin
          while (next_beat[stream] < end_beat[stream])
            wait_limit(waited, $sformatf("%s stream still busy at command %0d", stream_name(stream), pc));
          align[stream] = int'(a[11:8]);
          taken[stream] = 0;
          pause_at[stream] = (d == 32'hFFFF_FFFF) ? -1 : int'(d);
          shown_beat[stream] = -1;
          next_beat[stream] = int'(b);
          end_beat[stream] = int'(b) + int'(c);
        end

        OP_WAIT_SENT:
          while (next_beat[stream] < end_beat[stream])
            wait_limit(waited, $sformatf("%s beats not taken at command %0d (%0d of %0d left)", stream_name(stream), pc,
                                         end_beat[stream] - next_beat[stream], end_beat[stream]));

        OP_WAIT_PAUSED:
          while (taken[stream] != pause_at[stream])
            wait_limit(waited, $sformatf("%s beats not taken before the pause at command %0d", stream_name(stream), pc));

        OP_RESUME:
          pause_at[stream] = -1;

        OP_EXPECT_TAKEN:
          if (taken[stream] != int'(b))
            report_error($sformatf("command %0d: %0d %s beats taken, expected %0d", pc, taken[stream], stream_name(stream), b));

        OP_GAPS:
          gap_percent[stream] = int'(b);

        OP_ROI_MODE: begin
          roi_mode = int'(a);
          roi_pause_at = -1;
        end

        OP_ROI_WAIT:
          while (roi_pointer < int'(a))
            wait_limit(waited, $sformatf("ROI beats at command %0d: %0d of %0d taken", pc, roi_pointer, a));

        OP_ROI_SKIP: begin
          roi_pointer = int'(a);
          roi_track_beat = 0;
        end

        OP_ROI_PAUSE_AT:
          roi_pause_at = int'(a);

        OP_ROI_IDLE:
          roi_idle_check = a[0];

        OP_CFG_WRITE, OP_CFG_READ, OP_CFG_RW: begin
          queue_cfg(command);
          if (!a[16])
            cfg_sync();
        end

        OP_CFG_SYNC:
          cfg_sync();

        OP_CFG_TAKEN:
          while (cfg_taken != cfg_issued)
            wait_limit(waited, $sformatf("AXI4-Lite access of command %0d not taken", pc));

        OP_REQ_CHECK: begin
          if (pulses != int'(a))
            report_error($sformatf("command %0d: %0d infer_req pulses, expected %0d", pc, pulses, a));
          pulses = 0;
        end

        OP_RST_LOW: begin
          rst_n = 1'b0;
          reset_epoch = reset_epoch + 1;
        end

        // held low for at least the given number of rising clk_core edges
        OP_RST_HIGH: begin
          while (low_edges < int'(a))
            wait_limit(waited, "reset length");
          rst_n = 1'b1;
          if (shortest_reset == 0 || low_edges < shortest_reset)
            shortest_reset = low_edges;
        end

        OP_RANDOM: begin
          random_phase = 1'b1;
          for (int n = 0; n < int'(a); n++)
            tick();
          random_phase = 1'b0;
          tick();
          tick();
        end

        OP_FIGURE_BEGIN: begin
          figure_on = 1'b1;
          figure_count = 0;
          figure_ready_dropped = 1'b0;
        end

        // Mean clk_core cycles between the roi_tlast beats of consecutive tracks with roi_tready held high.
        // Every bin leaves the output buffer in order, so this equals the spacing of the buffer writes of the last bins.
        OP_FIGURE_END: begin
          figure_on = 1'b0;
          if (figure_count < 2 || figure_ready_dropped)
            report_error("the track spacing was not measured with roi_tready high over two tracks or more");
          else begin
            spacing = real'(figure_last - figure_first) / real'(figure_count - 1);
            $display("track spacing: %0d cycles over %0d tracks", figure_last - figure_first, figure_count);
            $display("FIGURE track_cycles %0.2f", spacing);
          end
        end

        OP_POLL: begin
          cfg_poll_data = ~b;
          for (int tries = 0; ((cfg_poll_data ^ b) & c) != 0; tries++) begin
            if (tries >= int'(d))
              finish_fail($sformatf("command %0d: register 0x%h reads 0x%h, never 0x%h under mask 0x%h", pc, a[7:0],
                                    cfg_poll_data, b, c));
            queue_cfg({32'(OP_CFG_READ), 24'h0, a[7:0], 32'h0, 32'h0, 32'h0});
            cfg_sync();
          end
        end

        default:
          finish_fail($sformatf("unknown command %0d at %0d", op, pc));
      endcase
      pc = pc + 1;
      tick();
    end
  end

endmodule
