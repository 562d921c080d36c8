// ROI-align sampler: walks the bins and points of each track and issues feature reads with their weights.
module roi_sampler #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        reset,

  // TRACKS
  input  logic        next_valid,
  output logic        next_ready,
  input  logic [7:0]  next_index,
  input  logic [59:0] next_box,          // {Y1, X1, Y0, X0}, 1/16 pel
  input  logic [7:0]  next_confidence,
  input  logic [11:0] next_id,
  input  logic        next_last,

  // DISPLACEMENT READ
  output logic        displacement_valid,
  output logic [12:0] displacement_block,
  input  logic [38:0] displacement_data,

  // FEATURE READ
  output logic        feature_read_valid,
  output logic [35:0] feature_read_address,
  output logic [2:0]  feature_read_group,
  output logic [3:0]  feature_read_repeat,  // bank k reads the address of its previous read

  // LANES
  output logic        lane_valid,
  output logic [2:0]  lane_group,
  output logic        lane_first,
  output logic [59:0] lane_weights,

  // OUTPUT CONTROL
  output logic        control_valid,
  output logic [2:0]  control_group,
  output logic        control_bin_last,
  output logic        control_pass_last,
  output logic        header_valid,
  output logic [87:0] header_data,
  input  logic        word_freed
);

  localparam int GROUPS = 32 / LANES;
  localparam int DEPTH = 8;                  // points between launch and issue
  localparam int ENTRY_BITS = 4 * 9 + 4 * 9 + 4;

  // Point flags, carried as one vector
  localparam int FLAG_FIRST = 0;             // point 0 of a bin
  localparam int FLAG_BIN_LAST = 1;          // point 3 of a bin
  localparam int FLAG_TRACK_FIRST = 2;       // point 0 of bin 0
  localparam int FLAG_PASS_LAST = 3;         // point 3 of the last bin of the pass

  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // TRACK INTAKE
  // The point spacing W * 2341 and the start of each row are formed here
  // while the walker is still on the previous track.
  logic        intake_ready;
  logic [4:0]  intake_stage;
  logic [14:0] intake_x0;
  logic [14:0] intake_y0;
  logic [14:0] intake_x1;
  logic [14:0] intake_y1;
  logic [87:0] intake_header;
  logic        intake_last;
  logic [14:0] intake_width;
  logic [14:0] intake_height;
  logic [26:0] intake_x_high;
  logic [26:0] intake_x_low;
  logic [26:0] intake_y_high;
  logic [26:0] intake_y_low;
  logic [26:0] intake_x_step;                // W * 2341
  logic [26:0] intake_y_step;                // H * 2341
  logic [30:0] intake_x_even;
  logic [30:0] intake_x_odd;
  logic [30:0] intake_y_even;
  logic [30:0] intake_y_odd;
  logic        walker_load;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      next_ready <= 1'b0;
      intake_stage <= '0;
      intake_ready <= 1'b0;
    end else begin
      intake_stage <= {intake_stage[3:0], next_valid && next_ready};
      if (intake_stage[4]) begin
        intake_ready <= 1'b1;
      end else if (walker_load) begin
        intake_ready <= 1'b0;
      end
      if (next_valid && next_ready) begin
        next_ready <= 1'b0;
      end else if (walker_load || (!intake_ready && intake_stage == 5'b00000)) begin
        next_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_valid && next_ready) begin
      intake_x0 <= next_box[14:0];
      intake_y0 <= next_box[29:15];
      intake_x1 <= next_box[44:30];
      intake_y1 <= next_box[59:45];
      intake_header <= {next_index, next_id, next_confidence, next_box};
      intake_last <= next_last;
    end
    if (intake_stage[0]) begin
      intake_width <= intake_x1 - intake_x0;
      intake_height <= intake_y1 - intake_y0;
    end
    if (intake_stage[1]) begin
      intake_x_high <= {1'b0, intake_width, 11'b0} + {4'b0, intake_width, 8'b0};
      intake_x_low <= {7'b0, intake_width, 5'b0} + {10'b0, intake_width, 2'b0} + {12'b0, intake_width};
      intake_y_high <= {1'b0, intake_height, 11'b0} + {4'b0, intake_height, 8'b0};
      intake_y_low <= {7'b0, intake_height, 5'b0} + {10'b0, intake_height, 2'b0} + {12'b0, intake_height};
    end
    if (intake_stage[2]) begin
      intake_x_step <= intake_x_high + intake_x_low;
      intake_y_step <= intake_y_high + intake_y_low;
    end
    if (intake_stage[3]) begin
      intake_x_even <= {intake_x0, 16'b0} + {4'b0, intake_x_step};
      intake_y_even <= {intake_y0, 16'b0} + {4'b0, intake_y_step};
    end
    if (intake_stage[4]) begin
      intake_x_odd <= intake_x_even + {3'b0, intake_x_step, 1'b0};
      intake_y_odd <= intake_y_even + {3'b0, intake_y_step, 1'b0};
    end
  end

  // POINT WALKER
  // Coordinates carry the box corner in bits 30:16, so that bits 30:16 of
  // corner * 65536 + W * 2341 * (2u + 1) are exactly the point position.
  logic        walker_active;
  logic [2:0]  bin_column;
  logic [2:0]  bin_row;
  logic [1:0]  point;
  logic [30:0] x_even;
  logic [30:0] x_odd;
  logic [30:0] x_start_even;
  logic [30:0] x_start_odd;
  logic [30:0] y_even;
  logic [30:0] y_odd;
  logic [26:0] x_step;
  logic [26:0] y_step;
  logic [87:0] track_header;
  logic        track_last;
  logic [3:0]  reserved;                     // points launched and not yet issued in full
  logic        launch;
  logic        bin_end;
  logic        row_end;
  logic        track_end;

  assign launch = walker_active && reserved < 4'(DEPTH);
  assign bin_end = point == 2'd3;
  assign row_end = bin_end && bin_column == 3'd6;
  assign track_end = row_end && bin_row == 3'd6;
  assign walker_load = intake_ready && (!walker_active || (launch && track_end));

  always_ff @(posedge clk) begin
    if (reset_local) begin
      walker_active <= 1'b0;
    end else if (walker_load) begin
      walker_active <= 1'b1;
    end else if (launch && track_end) begin
      walker_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walker_load) begin
      bin_column <= '0;
      bin_row <= '0;
      point <= '0;
      x_even <= intake_x_even;
      x_odd <= intake_x_odd;
      x_start_even <= intake_x_even;
      x_start_odd <= intake_x_odd;
      y_even <= intake_y_even;
      y_odd <= intake_y_odd;
      x_step <= intake_x_step;
      y_step <= intake_y_step;
      track_header <= intake_header;
      track_last <= intake_last;
    end else if (launch) begin
      point <= point + 2'd1;
      if (row_end) begin
        bin_column <= '0;
        bin_row <= bin_row + 3'd1;
        x_even <= x_start_even;
        x_odd <= x_start_odd;
        y_even <= y_even + {2'b0, y_step, 2'b0};
        y_odd <= y_odd + {2'b0, y_step, 2'b0};
      end else if (bin_end) begin
        bin_column <= bin_column + 3'd1;
        x_even <= x_even + {2'b0, x_step, 2'b0};
        x_odd <= x_odd + {2'b0, x_step, 2'b0};
      end
    end
  end

  // LAUNCH
  logic        launch_valid;
  logic [13:0] launch_x;                     // position in 1/32 pel; bit 0 of x never matters
  logic [13:0] launch_y;
  logic [3:0]  launch_flags;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      launch_valid <= 1'b0;
    end else begin
      launch_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      launch_x <= point[0] ? x_odd[30:17] : x_even[30:17];
      launch_y <= point[1] ? y_odd[30:17] : y_even[30:17];
      launch_flags[FLAG_FIRST] <= point == 2'd0;
      launch_flags[FLAG_BIN_LAST] <= bin_end;
      launch_flags[FLAG_TRACK_FIRST] <= point == 2'd0 && bin_column == 3'd0 && bin_row == 3'd0;
      launch_flags[FLAG_PASS_LAST] <= track_end && track_last;
    end
  end

  // DISPLACEMENT REQUEST
  logic [13:0] request_x;
  logic [13:0] request_y;
  logic [3:0]  request_flags;
  logic [6:0]  block_row;
  logic [6:0]  block_column;

  assign block_row = launch_y[13:7];
  assign block_column = launch_x[13:7];

  always_ff @(posedge clk) begin
    if (reset_local) begin
      displacement_valid <= 1'b0;
    end else begin
      displacement_valid <= launch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (launch_valid) begin
      displacement_block <= {block_row, 6'b0} + {1'b0, block_row, 5'b0} + {2'b0, block_row, 4'b0} + {3'b0, block_row, 3'b0} + {6'b0, block_column};
      request_x <= launch_x;
      request_y <= launch_y;
      request_flags <= launch_flags;
    end
  end

  // DISPLACEMENT WAIT
  logic        wait_valid;
  logic [14:0] wait_x_offset;                // (x - 256) >> 1, signed
  logic [14:0] wait_y_offset;
  logic [3:0]  wait_flags;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      wait_valid <= 1'b0;
    end else begin
      wait_valid <= displacement_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (displacement_valid) begin
      wait_x_offset <= {1'b0, request_x} - 15'd128;
      wait_y_offset <= {1'b0, request_y} - 15'd128;
      wait_flags <= request_flags;
    end
  end

  // DISPLACEMENT ARRIVAL
  logic        align_valid;
  logic [14:0] align_x_offset;
  logic [14:0] align_y_offset;
  logic [3:0]  align_flags;
  logic [17:0] shifted_x;                    // (xs - 256) >> 1
  logic [17:0] shifted_y;
  logic [6:0]  unused_intra_count;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= wait_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wait_valid) begin
      align_x_offset <= wait_x_offset;
      align_y_offset <= wait_y_offset;
      align_flags <= wait_flags;
    end
  end

  // Arrival register
  // The displacement comes from the motion column, so it is registered here
  // before the subtraction.
  logic        arrival_valid;
  logic [14:0] arrival_x_offset;
  logic [14:0] arrival_y_offset;
  logic [3:0]  arrival_flags;
  logic [31:0] arrival_displacement;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= align_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (align_valid) begin
      arrival_x_offset <= align_x_offset;
      arrival_y_offset <= align_y_offset;
      arrival_flags <= align_flags;
      arrival_displacement <= displacement_data[31:0];
    end
  end

  assign shifted_x = {{3{arrival_x_offset[14]}}, arrival_x_offset} - {arrival_displacement[15], arrival_displacement[15:0], 1'b0};
  assign shifted_y = {{3{arrival_y_offset[14]}}, arrival_y_offset} - {arrival_displacement[31], arrival_displacement[31:16], 1'b0};
  assign unused_intra_count = displacement_data[38:32];

  // FEATURE POSITION
  logic        position_valid;
  logic [17:0] position_x;                   // 1/256 of a feature cell, signed
  logic [17:0] position_y;
  logic [3:0]  position_flags;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      position_valid <= 1'b0;
    end else begin
      position_valid <= arrival_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_valid) begin
      position_x <= shifted_x;
      position_y <= shifted_y;
      position_flags <= arrival_flags;
    end
  end

  // CLAMP
  logic        corner_valid;
  logic [5:0]  corner_x;
  logic [5:0]  corner_y;
  logic [8:0]  corner_x_fraction;
  logic [8:0]  corner_y_fraction;
  logic [3:0]  corner_flags;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      corner_valid <= 1'b0;
    end else begin
      corner_valid <= position_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (position_valid) begin
      corner_flags <= position_flags;
      if (position_x[17]) begin
        corner_x <= 6'd0;
        corner_x_fraction <= 9'd0;
      end else if (position_x[16:0] >= 17'd15104) begin
        corner_x <= 6'd58;
        corner_x_fraction <= 9'd256;
      end else begin
        corner_x <= position_x[13:8];
        corner_x_fraction <= {1'b0, position_x[7:0]};
      end
      if (position_y[17]) begin
        corner_y <= 6'd0;
        corner_y_fraction <= 9'd0;
      end else if (position_y[16:0] >= 17'd8448) begin
        corner_y <= 6'd32;
        corner_y_fraction <= 9'd256;
      end else begin
        corner_y <= position_y[13:8];
        corner_y_fraction <= {1'b0, position_y[7:0]};
      end
    end
  end

  // FRACTION PRODUCT AND BASE INDEX
  logic        product_valid;
  logic [12:0] product_low;                  // ax * ay[3:0]
  logic [12:0] product_high;                 // ax * ay[8:4]
  logic [8:0]  product_x_fraction;
  logic [8:0]  product_y_fraction;
  logic [8:0]  product_base;                 // (y0 >> 1) * 30 + (x0 >> 1)
  logic        product_x_odd;
  logic        product_y_odd;
  logic [3:0]  product_flags;
  logic [4:0]  base_row;
  logic [4:0]  base_column;

  assign base_row = corner_y[5:1];
  assign base_column = corner_x[5:1];

  always_ff @(posedge clk) begin
    if (reset_local) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= corner_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (corner_valid) begin
      product_low <= {4'b0, corner_x_fraction} * {9'b0, corner_y_fraction[3:0]};
      product_high <= {4'b0, corner_x_fraction} * {8'b0, corner_y_fraction[8:4]};
      product_x_fraction <= corner_x_fraction;
      product_y_fraction <= corner_y_fraction;
      product_base <= {base_row, 4'b0} + {1'b0, base_row, 3'b0} + {2'b0, base_row, 2'b0} + {3'b0, base_row, 1'b0} + {4'b0, base_column};
      product_x_odd <= corner_x[0];
      product_y_odd <= corner_y[0];
      product_flags <= corner_flags;
    end
  end

  // BANK ADDRESSES
  logic        bank_valid;
  logic [16:0] bank_product;                 // ax * ay
  logic [8:0]  bank_x_fraction;
  logic [8:0]  bank_y_fraction;
  logic [8:0]  bank_index [4];
  logic        bank_x_odd;
  logic        bank_y_odd;
  logic [3:0]  bank_flags;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      bank_valid <= 1'b0;
    end else begin
      bank_valid <= product_valid;
    end
  end

  // Bank k holds the neighbour whose column parity is k[0] and row parity k[1]
  for (genvar k = 0; k < 4; k++) begin : g_bank_index
    always_ff @(posedge clk) begin
      if (product_valid) begin
        bank_index[k] <= product_base + ((product_y_odd && k < 2) ? 9'd30 : 9'd0) + {8'b0, product_x_odd && k % 2 == 0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      bank_product <= {4'b0, product_low} + {product_high, 4'b0};
      bank_x_fraction <= product_x_fraction;
      bank_y_fraction <= product_y_fraction;
      bank_x_odd <= product_x_odd;
      bank_y_odd <= product_y_odd;
      bank_flags <= product_flags;
    end
  end

  // CORNER WEIGHTS
  // u1.8, rounded half up, then given to the bank that holds each neighbour.
  logic [16:0] weight_sum [4];               // indexed {dy, dx}
  logic [8:0]  weight [4];
  logic [ENTRY_BITS-1:0] entry;

  assign weight_sum[0] = 17'd65664 + bank_product - {bank_x_fraction, 8'b0} - {bank_y_fraction, 8'b0};
  assign weight_sum[1] = {bank_x_fraction, 8'b0} - bank_product + 17'd128;
  assign weight_sum[2] = {bank_y_fraction, 8'b0} - bank_product + 17'd128;
  assign weight_sum[3] = bank_product + 17'd128;

  for (genvar k = 0; k < 4; k++) begin : g_weight
    logic [1:0] neighbour;

    assign neighbour = {1'(k / 2) ^ bank_y_odd, 1'(k % 2) ^ bank_x_odd};
    assign weight[k] = weight_sum[neighbour][16:8];
    assign entry[9*k +: 9] = bank_index[k];
    assign entry[36 + 9*k +: 9] = weight[k];
  end

  assign entry[ENTRY_BITS-1 -: 4] = bank_flags;

  // POINT QUEUE
  logic [ENTRY_BITS-1:0] queue [DEPTH];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [3:0]  queue_count;
  logic [ENTRY_BITS-1:0] head;
  logic [3:0]  head_flags;
  logic [2:0]  issue_group;
  logic [6:0]  credits;
  logic [1:0]  claim_words;
  logic        issue;
  logic        pop;

  always_ff @(posedge clk) begin
    if (bank_valid) begin
      queue[queue_write] <= entry;
    end
  end

  assign head = queue[queue_read];
  assign head_flags = head[ENTRY_BITS-1 -: 4];

  // A bin claims its output word with its first read, and the first bin of
  // a track also claims the header word. Any read waits for two free words,
  // so the decision does not wait for the head entry's flags.
  assign claim_words = (issue_group == 3'd0 && head_flags[FLAG_FIRST]) ? (head_flags[FLAG_TRACK_FIRST] ? 2'd2 : 2'd1) : 2'd0;
  assign issue = queue_count != 4'd0 && credits >= 7'd2;
  assign pop = issue && issue_group == 3'(GROUPS - 1);

  // Returned words come from the far end of the lane band, so they are
  // registered here before the credit count
  logic word_returned;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      word_returned <= 1'b0;
    end else begin
      word_returned <= word_freed;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      reserved <= '0;
      issue_group <= '0;
      credits <= 7'd64;
    end else begin
      if (bank_valid) begin
        queue_write <= queue_write + 3'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + {3'b0, bank_valid} - {3'b0, pop};
      reserved <= reserved + {3'b0, launch} - {3'b0, pop};
      if (pop) begin
        issue_group <= '0;
      end else if (issue) begin
        issue_group <= issue_group + 3'd1;
      end
      credits <= credits - {5'b0, issue ? claim_words : 2'd0} + {6'b0, word_returned};
    end
  end

  // FEATURE READ ISSUE
  logic        issue_first;
  logic        issue_bin_last;
  logic        issue_pass_last;
  logic        issue_header;
  logic [35:0] issue_weights;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      feature_read_valid <= 1'b0;
      issue_header <= 1'b0;
    end else begin
      feature_read_valid <= issue;
      issue_header <= issue && issue_group == 3'd0 && head_flags[FLAG_TRACK_FIRST];
    end
  end

  // Both groups of a point read the same words, and neighbouring points
  // mostly share their corners. The feature store leaves a macro's clock
  // closed for a read that repeats the bank's previous address, unless the
  // macro was written or reset since.
  always_ff @(posedge clk) begin
    if (issue) begin
      for (int k = 0; k < 4; k++) begin
        feature_read_repeat[k] <= head[9*k +: 9] == feature_read_address[9*k +: 9];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      feature_read_address <= head[35:0];
      feature_read_group <= issue_group;
      issue_weights <= head[71:36];
      issue_first <= head_flags[FLAG_FIRST];
      issue_bin_last <= head_flags[FLAG_BIN_LAST];
      issue_pass_last <= head_flags[FLAG_PASS_LAST];
    end
  end

  // FEATURE CAPTURE (E0)
  logic        capture_valid;
  logic [2:0]  capture_group;
  logic        capture_first;
  logic        capture_bin_last;
  logic        capture_pass_last;
  logic        capture_header;
  logic [35:0] capture_weights;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      capture_valid <= 1'b0;
      capture_header <= 1'b0;
    end else begin
      capture_valid <= feature_read_valid;
      capture_header <= issue_header;
    end
  end

  always_ff @(posedge clk) begin
    if (feature_read_valid) begin
      capture_group <= feature_read_group;
      capture_first <= issue_first;
      capture_bin_last <= issue_bin_last;
      capture_pass_last <= issue_pass_last;
      capture_weights <= issue_weights;
    end
  end

  // LANE AND OUTPUT SIDEBAND (E1)
  // Booth digit i of weight w is {negative, two, one} from bits 2i+1, 2i, 2i-1.
  logic [59:0] booth_weights;

  for (genvar k = 0; k < 4; k++) begin : g_booth
    logic [10:0] padded;

    assign padded = {1'b0, capture_weights[9*k +: 9], 1'b0};

    for (genvar i = 0; i < 5; i++) begin : g_digit
      logic low;
      logic middle;
      logic high;

      assign low = padded[2*i];
      assign middle = padded[2*i + 1];
      assign high = padded[2*i + 2];
      assign booth_weights[15*k + 3*i] = middle ^ low;
      assign booth_weights[15*k + 3*i + 1] = (high & !middle & !low) | (!high & middle & low);
      assign booth_weights[15*k + 3*i + 2] = high & !(middle & low);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      lane_valid <= 1'b0;
      control_valid <= 1'b0;
      header_valid <= 1'b0;
    end else begin
      lane_valid <= capture_valid;
      control_valid <= capture_valid;
      header_valid <= capture_header;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      lane_group <= capture_group;
      lane_first <= capture_first;
      lane_weights <= booth_weights;
      control_group <= capture_group;
      control_bin_last <= capture_bin_last;
      control_pass_last <= capture_pass_last;
    end
    if (capture_header) begin
      header_data <= track_header;
    end
  end

endmodule
