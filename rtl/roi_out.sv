// ROI output: collects pooled bins into words, buffers them in a 64x256 SRAM and sends the ROI stream.
module roi_out #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // SAMPLER SIDEBAND (E1)
  input  logic               control_valid,
  input  logic [2:0]         control_group,
  input  logic               control_bin_last,
  input  logic               control_pass_last,
  input  logic               header_valid,
  input  logic [87:0]        header_data,

  // LANES (E6)
  input  logic [8*LANES-1:0] lane_result,

  output logic               word_freed,
  output logic               pass_done,

  // ROI STREAM
  output logic [127:0]       roi_tdata,
  output logic               roi_tvalid,
  input  logic               roi_tready,
  output logic               roi_tlast,
  output logic               roi_tuser
);

  localparam int GROUPS = 32 / LANES;
  localparam int LANE_DEPTH = 5;             // lane registers E2 to E6
  localparam int BINS = 49;

  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // CONTROL DELAY (E2 TO E6)
  logic [LANE_DEPTH-1:0] delay_valid;
  logic [LANE_DEPTH-1:0] delay_bin_last;
  logic [LANE_DEPTH-1:0] delay_pass_last;
  logic [LANE_DEPTH-1:0] delay_header;
  logic [2:0]            delay_group [LANE_DEPTH];
  logic [87:0]           header_hold;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      delay_valid <= '0;
      delay_bin_last <= '0;
      delay_pass_last <= '0;
      delay_header <= '0;
    end else begin
      delay_valid <= {delay_valid[LANE_DEPTH-2:0], control_valid};
      delay_bin_last <= {delay_bin_last[LANE_DEPTH-2:0], control_valid && control_bin_last};
      delay_pass_last <= {delay_pass_last[LANE_DEPTH-2:0], control_valid && control_pass_last};
      delay_header <= {delay_header[LANE_DEPTH-2:0], header_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_group[0] <= control_group;
    for (int stage = 1; stage < LANE_DEPTH; stage++) begin
      delay_group[stage] <= delay_group[stage - 1];
    end
  end

  // Headers are a track apart, so one copy is held until its word is built
  always_ff @(posedge clk) begin
    if (header_valid) begin
      header_hold <= header_data;
    end
  end

  // COLLECTOR (E7)
  logic         bin_word;
  logic         word_complete;
  logic         write_request;
  logic [255:0] collector;
  logic [5:0]   bin_count;

  // Decoded one stage early, so the buffer port sees registers
  always_ff @(posedge clk) begin
    if (reset_local) begin
      bin_word <= 1'b0;
      word_complete <= 1'b0;
      write_request <= 1'b0;
    end else begin
      bin_word <= delay_valid[LANE_DEPTH-2] && delay_bin_last[LANE_DEPTH-2];
      word_complete <= delay_valid[LANE_DEPTH-2] && delay_bin_last[LANE_DEPTH-2] && delay_group[LANE_DEPTH-2] == 3'(GROUPS - 1);
      write_request <= (delay_valid[LANE_DEPTH-2] && delay_bin_last[LANE_DEPTH-2] && delay_group[LANE_DEPTH-2] == 3'(GROUPS - 1)) || delay_header[LANE_DEPTH-2];
    end
  end

  always_ff @(posedge clk) begin
    if (delay_header[LANE_DEPTH-1]) begin
      collector[127:0] <= {40'b0, header_hold};
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (bin_word && delay_group[LANE_DEPTH-1] == 3'(g)) begin
        collector[g*8*LANES +: 8*LANES] <= lane_result;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      bin_count <= '0;
    end else if (delay_header[LANE_DEPTH-1]) begin
      bin_count <= '0;
    end else if (word_complete) begin
      bin_count <= bin_count + 6'd1;
    end
  end

  // OUTPUT BUFFER (E8)
  // Writes take the single port first. Word type flags sit in registers
  // beside the macro.
  logic         buffer_enable;
  logic         buffer_write;
  logic [5:0]   buffer_address;
  logic         buffer_pass_last;
  logic [255:0] buffer_read_data;
  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic [6:0]   words_stored;
  logic [63:0]  word_header;
  logic [63:0]  word_last;
  logic         read_request;
  logic         pending_header;
  logic         pending_last;

  logic         staging_valid;
  logic         staging_second;              // second beat of a bin next
  logic         staging_header;
  logic         staging_last;
  logic [255:0] staging_data;
  logic         send;
  logic         staging_done;

  // A read waits for an empty staging register, so roi_tready never
  // reaches the buffer port
  assign read_request = !write_request && words_stored != 7'd0 && !(buffer_enable && !buffer_write) && !word_freed && !staging_valid;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      buffer_enable <= 1'b0;
      buffer_write <= 1'b0;
      buffer_pass_last <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      words_stored <= '0;
      word_freed <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      buffer_enable <= write_request || read_request;
      buffer_write <= write_request;
      buffer_pass_last <= word_complete && delay_pass_last[LANE_DEPTH-1];
      if (write_request) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read_request) begin
        read_pointer <= read_pointer + 6'd1;
      end
      words_stored <= words_stored + {6'b0, write_request} - {6'b0, read_request};
      word_freed <= buffer_enable && !buffer_write;
      pass_done <= buffer_enable && buffer_write && buffer_pass_last;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      buffer_address <= write_pointer;
      word_header[write_pointer] <= delay_header[LANE_DEPTH-1];
      word_last[write_pointer] <= word_complete && bin_count == 6'(BINS - 1);
    end else if (read_request) begin
      buffer_address <= read_pointer;
      pending_header <= word_header[read_pointer];
      pending_last <= word_last[read_pointer];
    end
  end

  sram_64x256 u_buffer (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (buffer_enable),
    .write      (buffer_write),
    .address    (buffer_address),
    .write_data (collector),
    .read_data  (buffer_read_data)
  );

  // STAGING AND OUTPUT REGISTERS
  assign send = staging_valid && (!roi_tvalid || roi_tready);
  assign staging_done = send && (staging_header || staging_second);

  always_ff @(posedge clk) begin
    if (reset_local) begin
      staging_valid <= 1'b0;
      staging_second <= 1'b0;
    end else if (word_freed) begin
      staging_valid <= 1'b1;
      staging_second <= 1'b0;
    end else if (staging_done) begin
      staging_valid <= 1'b0;
    end else if (send) begin
      staging_second <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (word_freed) begin
      staging_data <= buffer_read_data;
      staging_header <= pending_header;
      staging_last <= pending_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local) begin
      roi_tvalid <= 1'b0;
      roi_tlast <= 1'b0;
      roi_tuser <= 1'b0;
    end else if (send) begin
      roi_tvalid <= 1'b1;
      roi_tlast <= staging_last && staging_second;
      roi_tuser <= staging_header;
    end else if (roi_tready) begin
      roi_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      roi_tdata <= staging_second ? staging_data[255:128] : staging_data[127:0];
    end
  end

  // BIN LATENCY CHECK
  // The feature SRAMs capture a bin's last sample one edge before its
  // control arrives here, and the buffer write follows word_complete by one
  // edge, so word_complete must come within 9 edges to meet the 12-cycle
  // bound. Bins are at least 8 cycles apart, so the window holds only the
  // bin's own word.
  logic last_sample;

  assign last_sample = control_valid && control_bin_last && control_group == 3'(GROUPS - 1);

  // The check is armed by a reset of at least eight cycles, counted from a
  // cycle out of reset. Before that the pipeline holds its power-up noise,
  // and a random power-up value matches neither the count nor the pattern.
  logic [15:0] reset_length;
  logic [15:0] latency_check_armed;

  always_ff @(posedge clk) begin
    if (!reset_local) begin
      reset_length <= 16'd0;
    end else if (reset_length != 16'hFFFF) begin
      reset_length <= reset_length + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_local && reset_length == 16'd8) begin
      latency_check_armed <= 16'hA5C3;
    end
  end

  bin_latency : assert property (
    @(posedge clk) disable iff (reset_local || latency_check_armed != 16'hA5C3)
    $past(last_sample, 9) |-> word_complete || $past(word_complete, 1) || $past(word_complete, 2) || $past(word_complete, 3) || $past(word_complete, 4) || $past(word_complete, 5) || $past(word_complete, 6) || $past(word_complete, 7) || $past(word_complete, 8)
  ) else $error("bin written more than 12 cycles after its last sample");

endmodule
