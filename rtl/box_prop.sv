// Box propagation by the lower median of 16 displacement samples per track.
module box_prop (
  input  logic         clk,
  input  logic         reset,

  // PASS
  input  logic         pass_start,
  input  logic [8:0]   track_count,

  // TRACK TABLE PORT
  output logic         track_read_valid,
  output logic [7:0]   track_read_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] track_read_data,    // current box not needed
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         track_read_data_valid,
  output logic         track_write_valid,
  output logic [7:0]   track_write_index,
  output logic [127:0] track_write_data,

  // DISPLACEMENT PORT
  output logic         read_valid,
  input  logic         read_ready,
  output logic [12:0]  read_block,
  input  logic [38:0]  read_data,
  input  logic         read_data_valid,

  // SCHEDULER
  output logic         intra_valid,
  output logic [4:0]   intra_share,

  // SAMPLER
  output logic         next_valid,
  input  logic         next_ready,
  output logic [7:0]   next_index,
  output logic [59:0]  next_box,
  output logic [7:0]   next_confidence,
  output logic [11:0]  next_id,
  output logic         next_last
);

  localparam logic [14:0] X_LAST = 15'd30719;
  localparam logic [14:0] Y_LAST = 15'd17407;

  localparam logic [3:0] STATE_IDLE   = 4'd0;
  localparam logic [3:0] STATE_FETCH  = 4'd1;
  localparam logic [3:0] STATE_WAIT   = 4'd2;
  localparam logic [3:0] STATE_DIFF   = 4'd3;
  localparam logic [3:0] STATE_GRID   = 4'd4;
  localparam logic [3:0] STATE_BASE   = 4'd5;
  localparam logic [3:0] STATE_SAMPLE = 4'd6;
  localparam logic [3:0] STATE_BOX    = 4'd7;
  localparam logic [3:0] STATE_RESULT = 4'd8;

  // Reset tree stage
  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // SEQUENCE
  logic [3:0] state;
  logic [8:0] track;          // track being propagated
  logic [8:0] count;          // tracks in this pass
  logic [4:0] requested;      // sample requests taken
  logic [4:0] received;       // sample words returned
  logic       stage_valid;    // a sample is in the rank update
  logic       result_move;
  logic       track_final;

  // The result waits here until the sampler has taken the previous track
  assign result_move = (state == STATE_RESULT) & (!next_valid | next_ready);
  assign track_final = (track + 9'd1 == count);

  always_ff @(posedge clk) begin
    if (reset_local) begin
      state <= STATE_IDLE;
      track <= 9'd0;
      count <= 9'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (pass_start) begin
            count <= track_count;
            track <= 9'd0;
            if (track_count != 9'd0) begin
              state <= STATE_FETCH;
            end
          end
        end
        STATE_FETCH: begin
          state <= STATE_WAIT;
        end
        STATE_WAIT: begin
          if (track_read_data_valid) begin
            state <= STATE_DIFF;
          end
        end
        STATE_DIFF: begin
          state <= STATE_GRID;
        end
        STATE_GRID: begin
          state <= STATE_BASE;
        end
        STATE_BASE: begin
          state <= STATE_SAMPLE;
        end
        STATE_SAMPLE: begin
          if (received == 5'd16 && !partial_valid && !stage_valid) begin
            state <= STATE_BOX;
          end
        end
        STATE_BOX: begin
          state <= STATE_RESULT;
        end
        STATE_RESULT: begin
          if (result_move) begin
            track <= track + 9'd1;
            state <= track_final ? STATE_IDLE : STATE_FETCH;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // TRACK WORD
  logic [43:0] keyframe;   // x0, y0, x1, y1 in whole pel
  logic [19:0] identity;   // confidence and ID

  always_ff @(posedge clk) begin
    if (reset) begin
      track_read_valid <= 1'b0;
    end else begin
      track_read_valid <= (state == STATE_FETCH);
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_FETCH) begin
      track_read_index <= track[7:0];
    end
    if (state == STATE_WAIT && track_read_data_valid) begin
      keyframe <= track_read_data[43:0];
      identity <= track_read_data[123:104];
    end
  end

  // SAMPLE GRID
  logic [10:0] diff_x;
  logic [10:0] diff_y;
  logic [10:0] grid_x [4];
  logic [10:0] grid_y [4];
  logic [6:0]  column [4];
  logic [12:0] row_base [4];

  always_ff @(posedge clk) begin
    if (state == STATE_DIFF) begin
      diff_x <= keyframe[32:22] - keyframe[10:0];
      diff_y <= keyframe[43:33] - keyframe[21:11];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_grid
    logic [10:0] offset_x;
    logic [10:0] offset_y;
    logic [12:0] row_scaled;

    // Offsets are (2i + 1) / 8 of the box size
    assign offset_x = 11'((14'(diff_x) * 14'(2 * i + 1)) >> 3);
    assign offset_y = 11'((14'(diff_y) * 14'(2 * i + 1)) >> 3);

    // Row times 120, which fits 13 bits
    assign row_scaled = 13'({grid_y[i][10:4], 7'd0} - {4'd0, grid_y[i][10:4], 3'd0});

    always_ff @(posedge clk) begin
      if (state == STATE_GRID) begin
        grid_x[i] <= keyframe[10:0] + offset_x;
        grid_y[i] <= keyframe[21:11] + offset_y;
      end
      if (state == STATE_BASE) begin
        column[i]   <= grid_x[i][10:4];
        row_base[i] <= row_scaled;
      end
    end
  end

  // SAMPLE REQUESTS
  // Sample k = 4j + i reads row j, column i
  logic request_load;

  assign request_load = (state == STATE_SAMPLE) & !requested[4] & (!read_valid | read_ready);

  always_ff @(posedge clk) begin
    if (reset_local) begin
      requested <= 5'd0;
    end else if (state == STATE_BASE) begin
      requested <= 5'd0;
    end else if (request_load) begin
      requested <= requested + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else if (request_load) begin
      read_valid <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      read_block <= row_base[requested[3:2]] + {6'd0, column[requested[1:0]]};
    end
  end

  // RANK COUNTING
  // On arrival, sample n is compared with every earlier sample i. If it is
  // smaller, rank i goes up, otherwise rank n does, so equal values rank in
  // arrival order. After 16 samples the one of rank 7 is the lower median.
  logic signed [15:0] value_x [16];
  logic signed [15:0] value_y [16];
  logic [3:0]         rank_x [16];
  logic [3:0]         rank_y [16];
  logic [15:0]        greater_x;       // earlier samples greater than the new one
  logic [15:0]        greater_y;
  logic [15:0]        not_greater_x;   // earlier samples not greater
  logic [15:0]        not_greater_y;
  logic [3:0]         stage_index;
  logic [4:0]         share;
  logic signed [15:0] arrival_x;
  logic signed [15:0] arrival_y;

  // Sample register
  // The read data comes from the motion column, so it is registered here
  // before the sixteen-way compare.
  logic        sample_valid;
  logic [38:0] sample_word;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= read_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_data_valid) begin
      sample_word <= read_data;
    end
  end

  logic        partial_valid;
  logic [3:0]  partial_index;
  logic [15:0] earlier;
  logic [15:0] high_less_x;
  logic [15:0] high_equal_x;
  logic [15:0] low_less_x;
  logic [15:0] high_less_y;
  logic [15:0] high_equal_y;
  logic [15:0] low_less_y;

  assign arrival_x = sample_word[15:0];
  assign arrival_y = sample_word[31:16];

  always_ff @(posedge clk) begin
    if (reset_local) begin
      received      <= 5'd0;
      partial_valid <= 1'b0;
      stage_valid   <= 1'b0;
    end else begin
      if (state == STATE_BASE) begin
        received <= 5'd0;
      end else if (sample_valid) begin
        received <= received + 5'd1;
      end
      partial_valid <= sample_valid;
      stage_valid <= partial_valid;
    end
  end

  // Compare first half
  // Each sixteen-bit compare is split into its two bytes over two edges,
  // because one edge could not fit the compare and its 32-way fan-out.
  always_ff @(posedge clk) begin
    if (state == STATE_BASE) begin
      share <= 5'd0;
    end else if (sample_valid) begin
      share <= share + {4'd0, (sample_word[38:32] != 7'd0)};
    end
    if (sample_valid) begin
      value_x[received[3:0]] <= arrival_x;
      value_y[received[3:0]] <= arrival_y;
      partial_index          <= received[3:0];
      for (int i = 0; i < 16; i++) begin
        earlier[i]      <= 4'(i) < received[3:0];
        high_less_x[i]  <= $signed(arrival_x[15:8]) < $signed(value_x[i][15:8]);
        high_equal_x[i] <= arrival_x[15:8] == value_x[i][15:8];
        low_less_x[i]   <= arrival_x[7:0] < value_x[i][7:0];
        high_less_y[i]  <= $signed(arrival_y[15:8]) < $signed(value_y[i][15:8]);
        high_equal_y[i] <= arrival_y[15:8] == value_y[i][15:8];
        low_less_y[i]   <= arrival_y[7:0] < value_y[i][7:0];
      end
    end
  end

  // Compare second half
  always_ff @(posedge clk) begin
    if (partial_valid) begin
      stage_index <= partial_index;
      for (int i = 0; i < 16; i++) begin
        greater_x[i] <= earlier[i] & (high_less_x[i] | (high_equal_x[i] & low_less_x[i]));
        greater_y[i] <= earlier[i] & (high_less_y[i] | (high_equal_y[i] & low_less_y[i]));
        not_greater_x[i] <= earlier[i] & !(high_less_x[i] | (high_equal_x[i] & low_less_x[i]));
        not_greater_y[i] <= earlier[i] & !(high_less_y[i] | (high_equal_y[i] & low_less_y[i]));
      end
    end
  end

  // Rank stage
  logic [3:0] arrival_rank_x;
  logic [3:0] arrival_rank_y;

  always_comb begin
    arrival_rank_x = 4'd0;
    arrival_rank_y = 4'd0;
    for (int i = 0; i < 16; i++) begin
      arrival_rank_x = arrival_rank_x + {3'd0, not_greater_x[i]};
      arrival_rank_y = arrival_rank_y + {3'd0, not_greater_y[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      for (int i = 0; i < 16; i++) begin
        if (4'(i) == stage_index) begin
          rank_x[i] <= arrival_rank_x;
          rank_y[i] <= arrival_rank_y;
        end else begin
          rank_x[i] <= rank_x[i] + {3'd0, greater_x[i]};
          rank_y[i] <= rank_y[i] + {3'd0, greater_y[i]};
        end
      end
    end
  end

  // Median select
  logic signed [15:0] median_x;
  logic signed [15:0] median_y;
  logic [15:0]        select_x;
  logic [15:0]        select_y;

  always_comb begin
    select_x = 16'd0;
    select_y = 16'd0;
    for (int i = 0; i < 16; i++) begin
      select_x = select_x | (value_x[i] & {16{rank_x[i] == 4'd7}});
      select_y = select_y | (value_y[i] & {16{rank_y[i] == 4'd7}});
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_SAMPLE && received == 5'd16 && !partial_valid && !stage_valid) begin
      median_x <= select_x;
      median_y <= select_y;
    end
  end

  // NEW BOX
  // Keyframe box in 1/16 pel plus four times the median, clamped to the frame
  logic signed [18:0] moved [4];
  logic [14:0]        moved_box [4];
  logic [14:0]        current_box [4];

  for (genvar corner = 0; corner < 4; corner++) begin : g_corner
    localparam bit                 VERTICAL     = (corner % 2) == 1;
    localparam logic signed [18:0] CORNER_LIMIT = VERTICAL ? 19'(Y_LAST) : 19'(X_LAST);

    logic signed [15:0] median;
    logic signed [18:0] keyframe_scaled;
    logic signed [18:0] median_scaled;

    assign median          = VERTICAL ? median_y : median_x;
    assign keyframe_scaled = {4'd0, keyframe[11*corner +: 11], 4'd0};
    assign median_scaled   = {median[15], median, 2'd0};
    assign moved[corner]   = keyframe_scaled + median_scaled;

    always_comb begin
      if (moved[corner] < 0) begin
        moved_box[corner] = 15'd0;
      end else if (moved[corner] > CORNER_LIMIT) begin
        moved_box[corner] = CORNER_LIMIT[14:0];
      end else begin
        moved_box[corner] = moved[corner][14:0];
      end
    end

    always_ff @(posedge clk) begin
      if (state == STATE_BOX) begin
        current_box[corner] <= moved_box[corner];
      end
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid        <= 1'b0;
      track_write_valid <= 1'b0;
      intra_valid       <= 1'b0;
    end else begin
      if (result_move) begin
        next_valid <= 1'b1;
      end else if (next_ready) begin
        next_valid <= 1'b0;
      end
      track_write_valid <= result_move;
      intra_valid       <= result_move;
    end
  end

  always_ff @(posedge clk) begin
    if (result_move) begin
      next_index        <= track[7:0];
      next_box          <= {current_box[3], current_box[2], current_box[1], current_box[0]};
      next_confidence   <= identity[7:0];
      next_id           <= identity[19:8];
      next_last         <= track_final;
      intra_share       <= share;
      track_write_index <= track[7:0];
      track_write_data  <= {4'd0, identity, current_box[3], current_box[2], current_box[1], current_box[0], keyframe};
    end
  end

endmodule
