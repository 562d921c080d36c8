// Keyframe epochs, pass sequencing, inference requests, counters and sticky errors.
module scheduler (
  input  logic        clk,
  input  logic        reset,

  // SETTINGS
  input  logic [15:0] interval,
  input  logic [4:0]  intra_threshold,
  input  logic        error_clear_toggle,
  input  logic [6:0]  error_clear_mask,

  // EVENTS
  input  logic        field_open,
  input  logic        field_open_key,
  input  logic        field_done,
  input  logic        field_done_key,
  input  logic        error_field_short,
  input  logic        error_field_long,
  input  logic        map_done,
  input  logic        error_map_short,
  input  logic        error_map_long,
  input  logic        error_map_unexpected,
  input  logic        list_done,
  input  logic        error_list_long,
  input  logic        error_list_unexpected,
  input  logic [8:0]  track_count,
  input  logic        intra_valid,
  input  logic [4:0]  intra_share,
  input  logic        pass_done,
  input  logic        field_waiting,         // mv_tvalid, registered

  // PASS CONTROL
  output logic        pass_start,
  output logic        pass_active,
  output logic        loads_held,

  // STATUS
  output logic        keyframe_seen,
  output logic        request_outstanding,
  output logic [3:0]  maps_pending,
  output logic [3:0]  lists_pending,
  output logic [6:0]  errors,
  output logic [3:0]  cause,
  output logic [15:0] fields,
  output logic [15:0] passes,
  output logic [15:0] requests,
  output logic        infer_req
);

  // Reset tree stage
  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // PENDING LOADS
  // A short map ends its keyframe's wait like a complete one, or a count
  // left at one would stop every later pass. Only a complete map makes the
  // features valid for a pass.
  logic       key_open;
  logic       map_end;
  logic       map_valid;
  logic       map_valid_next;
  logic [3:0] maps_pending_next;
  logic [3:0] lists_pending_next;

  assign key_open = field_open & field_open_key;
  assign map_end = map_done | error_map_short;
  assign map_valid_next = map_end ? map_done : map_valid;

  always_comb begin
    maps_pending_next = maps_pending;
    if (key_open && !map_end && maps_pending != 4'd15) begin
      maps_pending_next = maps_pending + 4'd1;
    end
    if (map_end && !key_open && maps_pending != 4'd0) begin
      maps_pending_next = maps_pending - 4'd1;
    end
  end

  always_comb begin
    lists_pending_next = lists_pending;
    if (key_open && !list_done && lists_pending != 4'd15) begin
      lists_pending_next = lists_pending + 4'd1;
    end
    if (list_done && !key_open && lists_pending != 4'd0) begin
      lists_pending_next = lists_pending - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      maps_pending  <= 4'd0;
      lists_pending <= 4'd0;
      map_valid     <= 1'b0;
    end else begin
      maps_pending  <= maps_pending_next;
      lists_pending <= lists_pending_next;
      map_valid     <= map_valid_next;
    end
  end

  // SETTINGS ON CLK_CORE
  // The settings registers run on clk_cfg. Each field is first taken by a
  // plain clk_core register, with no reset or enable ahead of it, so that no
  // path between the two clock pins carries logic and the pin skew comes out
  // of register-to-register paths only.
  logic [15:0] interval_core;
  logic [4:0]  intra_threshold_core;
  logic        error_clear_toggle_core;
  logic [6:0]  error_clear_mask_core;

  always_ff @(posedge clk) begin
    interval_core           <= interval;
    intra_threshold_core    <= intra_threshold;
    error_clear_toggle_core <= error_clear_toggle;
    error_clear_mask_core   <= error_clear_mask;
  end

  // INTERVAL is only used at field ends, on the edge that would take its copy,
  // so only the threshold needs a register of its own
  logic [4:0] intra_threshold_active;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      intra_threshold_active <= 5'd8;
    end else if (field_done) begin
      intra_threshold_active <= intra_threshold_core;
    end
  end

  // FIELD COUNTS
  logic        plain_done;
  logic [15:0] fields_next;
  logic [15:0] since_request;    // fields ended since the last pulse
  logic [15:0] since_request_next;

  assign plain_done = field_done & !field_done_key;

  always_comb begin
    fields_next = fields;
    if (field_done && field_done_key) begin
      fields_next = 16'd0;
    end
    if (plain_done && keyframe_seen && fields != 16'hFFFF) begin
      fields_next = fields + 16'd1;
    end
  end

  always_comb begin
    since_request_next = since_request;
    if (field_done && since_request != 16'hFFFF) begin
      since_request_next = since_request + 16'd1;
    end
  end

  // REQUEST TRIGGERS
  logic       trigger_start;
  logic       trigger_interval;
  logic       trigger_intra;
  logic       trigger_repeat;
  logic       request_pulse;
  logic [3:0] request_causes;

  assign trigger_start    = plain_done & !keyframe_seen & !request_outstanding;
  assign trigger_interval = plain_done & !request_outstanding & (interval_core != 16'd0) & (fields_next >= interval_core);
  assign trigger_repeat   = field_done & request_outstanding & (interval_core != 16'd0) & (since_request_next >= interval_core);
  assign trigger_intra    = intra_valid & !request_outstanding & (intra_threshold_active != 5'd0) & (intra_share >= intra_threshold_active);

  assign request_causes = {trigger_repeat, trigger_intra, trigger_interval, trigger_start};
  assign request_pulse  = |request_causes;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      keyframe_seen       <= 1'b0;
      request_outstanding <= 1'b0;
      fields              <= 16'd0;
      since_request       <= 16'd0;
      cause               <= 4'd0;
      requests            <= 16'd0;
    end else begin
      if (field_done && field_done_key) begin
        keyframe_seen <= 1'b1;
      end
      if (request_pulse) begin
        request_outstanding <= 1'b1;
      end else if (key_open) begin
        request_outstanding <= 1'b0;
      end
      fields <= fields_next;
      if (request_pulse) begin
        since_request <= 16'd0;
      end else begin
        since_request <= since_request_next;
      end
      if (request_pulse) begin
        cause    <= request_causes;
        requests <= requests + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      infer_req <= 1'b0;
    end else begin
      infer_req <= request_pulse;
    end
  end

  // PASS CONTROL
  logic pass_begin;

  // A load that completes on the field end edge counts first
  assign pass_begin = plain_done & keyframe_seen & !pass_active & (maps_pending_next == 4'd0) & (lists_pending_next == 4'd0) & map_valid_next & (track_count != 9'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_start  <= 1'b0;
      pass_active <= 1'b0;
    end else begin
      pass_start <= pass_begin;
      if (pass_begin) begin
        pass_active <= 1'b1;
      end else if (pass_done) begin
        pass_active <= 1'b0;
      end
    end
  end

  // LOADS AFTER A PASS
  // A field that waited on the pass opens before any waiting map or list is
  // taken, so that a keyframe's loads count for it. Otherwise its map could
  // meet a count of zero on the same edge and be dropped.
  always_ff @(posedge clk) begin
    if (reset) begin
      loads_held <= 1'b0;
    end else if (pass_active && pass_done) begin
      loads_held <= field_waiting;
    end else if (field_open) begin
      loads_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      passes <= 16'd0;
    end else if (pass_done) begin
      passes <= passes + 16'd1;
    end
  end

  // STICKY ERRORS
  logic       clear_toggle_previous;
  logic [6:0] error_events;
  logic [6:0] error_clear;

  // Events come from units across the die, so they are registered on arrival
  always_ff @(posedge clk) begin
    if (reset_local) begin
      error_events <= 7'd0;
    end else begin
      error_events <= {error_list_unexpected, error_list_long, error_map_unexpected, error_map_long, error_map_short, error_field_long, error_field_short};
    end
  end

  assign error_clear  = (error_clear_toggle_core != clear_toggle_previous) ? error_clear_mask_core : 7'd0;

  // An event on the clear edge wins
  always_ff @(posedge clk) begin
    if (reset_local) begin
      clear_toggle_previous <= 1'b0;
      errors                <= 7'd0;
    end else begin
      clear_toggle_previous <= error_clear_toggle_core;
      errors                <= (errors & ~error_clear) | error_events;
    end
  end

endmodule
