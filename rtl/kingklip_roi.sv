// Motion-vector-guided detection tracker and ROI-align engine.
module kingklip_roi #(
  parameter int LANES = 16
) (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_n,

  // MOTION FIELD
  input  logic [63:0]  mv_tdata,
  input  logic         mv_tvalid,
  output logic         mv_tready,
  input  logic         mv_tlast,
  input  logic [0:0]   mv_tuser,

  // DETECTIONS
  input  logic [63:0]  det_tdata,
  input  logic         det_tvalid,
  output logic         det_tready,
  input  logic         det_tlast,

  // FEATURES
  input  logic [127:0] feat_tdata,
  input  logic         feat_tvalid,
  output logic         feat_tready,
  input  logic         feat_tlast,

  // ROI OUTPUT
  output logic [127:0] roi_tdata,
  output logic         roi_tvalid,
  input  logic         roi_tready,
  output logic         roi_tlast,
  output logic [0:0]   roi_tuser,

  // CONFIGURATION
  input  logic [7:0]   cfg_awaddr,
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  output logic [1:0]   cfg_bresp,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  input  logic [7:0]   cfg_araddr,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,

  output logic         infer_req,

  // TEST
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int GROUPS = 32 / LANES;

  // Chains are stitched after placement
  assign scan_out = '0;

  // RESET
  logic reset_core;

  reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .reset     (reset_core)
  );

  // SETTINGS AND STATUS
  logic [15:0] interval;
  logic [4:0]  intra_threshold;
  logic        error_clear_toggle;
  logic [6:0]  error_clear_mask;
  logic        keyframe_seen;
  logic        pass_active;
  logic        loads_held;
  logic        loads_blocked;
  logic        field_waiting;
  logic        request_outstanding;
  logic [3:0]  maps_pending;
  logic [3:0]  lists_pending;
  logic [8:0]  track_count;
  logic [6:0]  errors;
  logic [3:0]  cause;
  logic [15:0] fields;
  logic [15:0] passes;
  logic [15:0] requests;

  cfg_regs #(
    .LANES (LANES)
  ) u_cfg_regs (
    .clk                 (clk_cfg),
    .reset               (reset_core),
    .awaddr              (cfg_awaddr),
    .awvalid             (cfg_awvalid),
    .awready             (cfg_awready),
    .wdata               (cfg_wdata),
    .wstrb               (cfg_wstrb),
    .wvalid              (cfg_wvalid),
    .wready              (cfg_wready),
    .bresp               (cfg_bresp),
    .bvalid              (cfg_bvalid),
    .bready              (cfg_bready),
    .araddr              (cfg_araddr),
    .arvalid             (cfg_arvalid),
    .arready             (cfg_arready),
    .rdata               (cfg_rdata),
    .rresp               (cfg_rresp),
    .rvalid              (cfg_rvalid),
    .rready              (cfg_rready),
    .interval            (interval),
    .intra_threshold     (intra_threshold),
    .error_clear_toggle  (error_clear_toggle),
    .error_clear_mask    (error_clear_mask),
    .keyframe_seen       (keyframe_seen),
    .pass_active         (pass_active),
    .request_outstanding (request_outstanding),
    .maps_pending        (maps_pending),
    .lists_pending       (lists_pending),
    .track_count         (track_count),
    .errors              (errors),
    .cause               (cause),
    .fields              (fields),
    .passes              (passes),
    .requests            (requests)
  );

  // SCHEDULER
  logic        field_open;
  logic        field_open_key;
  logic        field_done;
  logic        field_done_key;
  logic        error_field_short;
  logic        error_field_long;
  logic        map_done;
  logic        error_map_short;
  logic        error_map_long;
  logic        error_map_unexpected;
  logic        list_done;
  logic        error_list_long;
  logic        error_list_unexpected;
  logic        intra_valid;
  logic [4:0]  intra_share;
  logic        pass_start;
  logic        pass_done;

  always_ff @(posedge clk_core) begin
    field_waiting <= mv_tvalid;
  end

  assign loads_blocked = pass_active | loads_held;

  scheduler u_scheduler (
    .clk                   (clk_core),
    .reset                 (reset_core),
    .interval              (interval),
    .intra_threshold       (intra_threshold),
    .error_clear_toggle    (error_clear_toggle),
    .error_clear_mask      (error_clear_mask),
    .field_open            (field_open),
    .field_open_key        (field_open_key),
    .field_done            (field_done),
    .field_done_key        (field_done_key),
    .error_field_short     (error_field_short),
    .error_field_long      (error_field_long),
    .map_done              (map_done),
    .error_map_short       (error_map_short),
    .error_map_long        (error_map_long),
    .error_map_unexpected  (error_map_unexpected),
    .list_done             (list_done),
    .error_list_long       (error_list_long),
    .error_list_unexpected (error_list_unexpected),
    .track_count           (track_count),
    .intra_valid           (intra_valid),
    .intra_share           (intra_share),
    .pass_done             (pass_done),
    .field_waiting         (field_waiting),
    .pass_start            (pass_start),
    .pass_active           (pass_active),
    .loads_held            (loads_held),
    .keyframe_seen         (keyframe_seen),
    .request_outstanding   (request_outstanding),
    .maps_pending          (maps_pending),
    .lists_pending         (lists_pending),
    .errors                (errors),
    .cause                 (cause),
    .fields                (fields),
    .passes                (passes),
    .requests              (requests),
    .infer_req             (infer_req)
  );

  // MOTION ACCUMULATOR
  logic        sample_read_valid;
  logic [12:0] sample_read_block;
  logic [38:0] sample_read_data;
  logic        propagate_read_valid;
  logic        propagate_read_ready;
  logic [12:0] propagate_read_block;
  logic [38:0] propagate_read_data;
  logic        propagate_read_data_valid;

  motion_acc u_motion_acc (
    .clk                       (clk_core),
    .reset                     (reset_core),
    .scan_en                   (scan_en),
    .mv_tdata                  (mv_tdata),
    .mv_tvalid                 (mv_tvalid),
    .mv_tready                 (mv_tready),
    .mv_tlast                  (mv_tlast),
    .mv_tuser                  (mv_tuser[0]),
    .keyframe_seen             (keyframe_seen),
    .pass_active               (pass_active),
    .field_open                (field_open),
    .field_open_key            (field_open_key),
    .field_done                (field_done),
    .field_done_key            (field_done_key),
    .error_field_short         (error_field_short),
    .error_field_long          (error_field_long),
    .sample_read_valid         (sample_read_valid),
    .sample_read_block         (sample_read_block),
    .sample_read_data          (sample_read_data),
    .propagate_read_valid      (propagate_read_valid),
    .propagate_read_ready      (propagate_read_ready),
    .propagate_read_block      (propagate_read_block),
    .propagate_read_data       (propagate_read_data),
    .propagate_read_data_valid (propagate_read_data_valid)
  );

  // TRACK TABLE
  logic         track_read_valid;
  logic [7:0]   track_read_index;
  logic [127:0] track_read_data;
  logic         track_read_data_valid;
  logic         track_write_valid;
  logic [7:0]   track_write_index;
  logic [127:0] track_write_data;

  track_table u_track_table (
    .clk                   (clk_core),
    .reset                 (reset_core),
    .scan_en               (scan_en),
    .det_tdata             (det_tdata),
    .det_tvalid            (det_tvalid),
    .det_tready            (det_tready),
    .det_tlast             (det_tlast),
    .lists_pending         (lists_pending),
    .loads_blocked         (loads_blocked),
    .list_done             (list_done),
    .error_list_long       (error_list_long),
    .error_list_unexpected (error_list_unexpected),
    .track_count           (track_count),
    .read_valid            (track_read_valid),
    .read_index            (track_read_index),
    .read_data             (track_read_data),
    .read_data_valid       (track_read_data_valid),
    .write_valid           (track_write_valid),
    .write_index           (track_write_index),
    .write_data            (track_write_data)
  );

  // BOX PROPAGATOR
  logic        next_valid;
  logic        next_ready;
  logic [7:0]  next_index;
  logic [59:0] next_box;
  logic [7:0]  next_confidence;
  logic [11:0] next_id;
  logic        next_last;

  box_prop u_box_prop (
    .clk                  (clk_core),
    .reset                (reset_core),
    .pass_start           (pass_start),
    .track_count          (track_count),
    .track_read_valid     (track_read_valid),
    .track_read_index     (track_read_index),
    .track_read_data      (track_read_data),
    .track_read_data_valid(track_read_data_valid),
    .track_write_valid    (track_write_valid),
    .track_write_index    (track_write_index),
    .track_write_data     (track_write_data),
    .read_valid           (propagate_read_valid),
    .read_ready           (propagate_read_ready),
    .read_block           (propagate_read_block),
    .read_data            (propagate_read_data),
    .read_data_valid      (propagate_read_data_valid),
    .intra_valid          (intra_valid),
    .intra_share          (intra_share),
    .next_valid           (next_valid),
    .next_ready           (next_ready),
    .next_index           (next_index),
    .next_box             (next_box),
    .next_confidence      (next_confidence),
    .next_id              (next_id),
    .next_last            (next_last)
  );

  // FEATURE STORE
  logic                   feature_read_valid;
  logic [4*9-1:0]         feature_read_address;
  logic [2:0]             feature_read_group;
  logic [3:0]             feature_read_repeat;
  logic [4*8*LANES-1:0]   feature_data;

  feature_store #(
    .LANES (LANES)
  ) u_feature_store (
    .clk                  (clk_core),
    .reset                (reset_core),
    .scan_en              (scan_en),
    .feat_tdata           (feat_tdata),
    .feat_tvalid          (feat_tvalid),
    .feat_tready          (feat_tready),
    .feat_tlast           (feat_tlast),
    .maps_pending         (maps_pending),
    .loads_blocked        (loads_blocked),
    .map_done             (map_done),
    .error_map_short      (error_map_short),
    .error_map_long       (error_map_long),
    .error_map_unexpected (error_map_unexpected),
    .read_valid           (feature_read_valid),
    .read_address         (feature_read_address),
    .read_group           (feature_read_group),
    .read_repeat          (feature_read_repeat),
    .read_data            (feature_data)
  );

  // ROI SAMPLER
  localparam int WEIGHT_BITS = 4 * 15;

  logic                   lane_valid;
  logic [2:0]             lane_group;
  logic                   lane_first;
  logic [WEIGHT_BITS-1:0] lane_weights;
  logic                   control_valid;
  logic [2:0]             control_group;
  logic                   control_bin_last;
  logic                   control_pass_last;
  logic                   header_valid;
  logic [87:0]            header_data;
  logic                   word_freed;

  roi_sampler #(
    .LANES (LANES)
  ) u_roi_sampler (
    .clk                  (clk_core),
    .reset                (reset_core),
    .next_valid           (next_valid),
    .next_ready           (next_ready),
    .next_index           (next_index),
    .next_box             (next_box),
    .next_confidence      (next_confidence),
    .next_id              (next_id),
    .next_last            (next_last),
    .displacement_valid   (sample_read_valid),
    .displacement_block   (sample_read_block),
    .displacement_data    (sample_read_data),
    .feature_read_valid   (feature_read_valid),
    .feature_read_address (feature_read_address),
    .feature_read_group   (feature_read_group),
    .feature_read_repeat  (feature_read_repeat),
    .lane_valid           (lane_valid),
    .lane_group           (lane_group),
    .lane_first           (lane_first),
    .lane_weights         (lane_weights),
    .control_valid        (control_valid),
    .control_group        (control_group),
    .control_bin_last     (control_bin_last),
    .control_pass_last    (control_pass_last),
    .header_valid         (header_valid),
    .header_data          (header_data),
    .word_freed           (word_freed)
  );

  // ROI LANES
  logic [8*LANES-1:0] lane_result;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    roi_lane #(
      .GROUPS (GROUPS)
    ) u_lane (
      .clk      (clk_core),
      .valid    (lane_valid),
      .group    (lane_group),
      .first    (lane_first),
      .weights  (lane_weights),
      .features ({feature_data[(3*LANES+lane)*8 +: 8],
                  feature_data[(2*LANES+lane)*8 +: 8],
                  feature_data[(1*LANES+lane)*8 +: 8],
                  feature_data[(0*LANES+lane)*8 +: 8]}),
      .result   (lane_result[lane*8 +: 8])
    );
  end

  // ROI OUTPUT
  roi_out #(
    .LANES (LANES)
  ) u_roi_out (
    .clk               (clk_core),
    .reset             (reset_core),
    .scan_en           (scan_en),
    .control_valid     (control_valid),
    .control_group     (control_group),
    .control_bin_last  (control_bin_last),
    .control_pass_last (control_pass_last),
    .header_valid      (header_valid),
    .header_data       (header_data),
    .lane_result       (lane_result),
    .word_freed        (word_freed),
    .pass_done         (pass_done),
    .roi_tdata         (roi_tdata),
    .roi_tvalid        (roi_tvalid),
    .roi_tready        (roi_tready),
    .roi_tlast         (roi_tlast),
    .roi_tuser         (roi_tuser[0])
  );

endmodule
