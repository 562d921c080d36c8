// Track table with the detection list loader and the track count register.
module track_table (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // DETECTIONS
  input  logic [63:0]  det_tdata,
  input  logic         det_tvalid,
  output logic         det_tready,
  input  logic         det_tlast,

  // SCHEDULER
  input  logic [3:0]   lists_pending,
  input  logic         loads_blocked,
  output logic         list_done,
  output logic         error_list_long,
  output logic         error_list_unexpected,
  output logic [8:0]   track_count,

  // PROPAGATOR PORT
  input  logic         read_valid,
  input  logic [7:0]   read_index,
  output logic [127:0] read_data,
  output logic         read_data_valid,
  input  logic         write_valid,
  input  logic [7:0]   write_index,
  input  logic [127:0] write_data
);

  localparam logic [10:0] X_LAST = 11'd1919;
  localparam logic [10:0] Y_LAST = 11'd1087;

  // Reset tree stage
  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // BEAT REGISTER
  logic        accept;
  logic        in_list;    // first beat taken, tlast not yet
  logic        beat_valid;
  logic        beat_first;
  logic        beat_last;
  logic [63:0] beat_data;

  assign accept = det_tvalid & det_tready;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      in_list    <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      if (accept) begin
        in_list <= !det_tlast;
      end
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data  <= det_tdata;
      beat_first <= !in_list;
      beat_last  <= det_tlast;
    end
  end

  // Ready drops for one cycle after tlast so that the next list is judged
  // against a pending count that includes this list_done
  always_ff @(posedge clk) begin
    if (reset) begin
      det_tready <= 1'b0;
    end else begin
      det_tready <= !loads_blocked & !(accept & det_tlast);
    end
  end

  // LOADER
  // A list is judged one edge after its first beat is taken, against the
  // pending count of that edge, so a keyframe field opening on the same edge
  // does not count for it.
  logic [10:0] x0;
  logic [10:0] y0;
  logic [10:0] x1;
  logic [10:0] y1;
  logic [10:0] clipped_x0;
  logic [10:0] clipped_y0;
  logic [10:0] clipped_x1;
  logic [10:0] clipped_y1;
  logic        loadable;
  logic        dropping;       // list taken and dropped
  logic        dropping_now;
  logic        overflowed;     // error_list_long sent for this list
  logic [8:0]  loaded;         // tracks loaded so far
  logic [8:0]  slot;
  logic        load;
  logic        overflow;
  logic [8:0]  loaded_next;

  assign x0 = beat_data[10:0];
  assign y0 = beat_data[21:11];
  assign x1 = beat_data[32:22];
  assign y1 = beat_data[43:33];

  assign clipped_x0 = (x0 > X_LAST) ? X_LAST : x0;
  assign clipped_y0 = (y0 > Y_LAST) ? Y_LAST : y0;
  assign clipped_x1 = (x1 > X_LAST) ? X_LAST : x1;
  assign clipped_y1 = (y1 > Y_LAST) ? Y_LAST : y1;

  assign loadable     = (x1 >= x0) & (y1 >= y0);
  assign dropping_now = beat_first ? (lists_pending == 4'd0) : dropping;
  assign slot         = beat_first ? 9'd0 : loaded;
  assign load         = beat_valid & !dropping_now & loadable & !slot[8];
  assign overflow     = beat_valid & !dropping_now & loadable & slot[8] & !overflowed;
  assign loaded_next  = load ? slot + 9'd1 : slot;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      dropping    <= 1'b0;
      overflowed  <= 1'b0;
      loaded      <= 9'd0;
      track_count <= 9'd0;
    end else if (beat_valid) begin
      dropping <= dropping_now;
      loaded   <= loaded_next;
      if (beat_first) begin
        overflowed <= 1'b0;
      end
      if (overflow) begin
        overflowed <= 1'b1;
      end
      if (beat_last && !dropping_now) begin
        track_count <= loaded_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      list_done             <= 1'b0;
      error_list_long       <= 1'b0;
      error_list_unexpected <= 1'b0;
    end else begin
      list_done             <= beat_valid & beat_last & !dropping_now;
      error_list_long       <= overflow;
      error_list_unexpected <= beat_valid & beat_first & dropping_now;
    end
  end

  // Load write register
  logic         load_valid;
  logic [7:0]   load_index;
  logic [127:0] load_data;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= load;
    end
  end

  // The current box starts as the keyframe box in 1/16 pel
  always_ff @(posedge clk) begin
    if (load) begin
      load_index <= slot[7:0];
      load_data  <= {4'd0,
                     beat_data[63:52],
                     beat_data[51:44],
                     clipped_y1, 4'd0,
                     clipped_x1, 4'd0,
                     clipped_y0, 4'd0,
                     clipped_x0, 4'd0,
                     clipped_y1,
                     clipped_x1,
                     clipped_y0,
                     clipped_x0};
    end
  end

  // TRACK SRAM
  // Loads and passes never overlap, because a pass starts only after every
  // list has completed and its last write has been made
  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [127:0] sram_write_data;
  logic [127:0] sram_read_data;
  logic         read_capture;

  assign sram_enable     = read_valid | write_valid | load_valid;
  assign sram_write      = !read_valid & (write_valid | load_valid);
  assign sram_address    = read_valid ? read_index : (write_valid ? write_index : load_index);
  assign sram_write_data = write_valid ? write_data : load_data;

  sram_256x128 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  always_ff @(posedge clk) begin
    if (reset_local) begin
      read_capture <= 1'b0;
    end else begin
      read_capture <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_capture) begin
      read_data <= sram_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_data_valid <= 1'b0;
    end else begin
      read_data_valid <= read_capture;
    end
  end

endmodule
