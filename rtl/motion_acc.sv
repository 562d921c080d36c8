// Motion field intake with read-modify-write into the four displacement banks.
module motion_acc (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // MOTION FIELD
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] mv_tdata,       // bits 62 and 30 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        mv_tvalid,
  output logic        mv_tready,
  input  logic        mv_tlast,
  input  logic        mv_tuser,

  // SCHEDULER
  input  logic        keyframe_seen,
  input  logic        pass_active,
  output logic        field_open,
  output logic        field_open_key,
  output logic        field_done,
  output logic        field_done_key,
  output logic        error_field_short,
  output logic        error_field_long,

  // SAMPLER PORT
  input  logic        sample_read_valid,
  input  logic [12:0] sample_read_block,
  output logic [38:0] sample_read_data,

  // PROPAGATOR PORT
  input  logic        propagate_read_valid,
  output logic        propagate_read_ready,
  input  logic [12:0] propagate_read_block,
  output logic [38:0] propagate_read_data,
  output logic        propagate_read_data_valid
);

  localparam logic [11:0] LAST_BEAT = 12'd4079;

  // Reset tree stage
  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // FIELD FRAMING
  logic        accept;
  logic        in_field;        // first beat taken, tlast not yet
  logic [11:0] beat_index;      // next beat of the field
  logic        field_key;
  logic        field_drop;      // before the first keyframe field
  logic        field_overrun;   // past the last beat, dropping to tlast
  logic        filling;         // zeroing the rest of a short keyframe field
  logic [11:0] fill_index;
  logic        closing;         // waiting for the last write

  logic [11:0] index_now;
  logic        key_now;
  logic        drop_now;
  logic        overrun_now;
  logic        beat_store;
  logic        beat_short;
  logic        beat_long;
  logic        fill_inject;
  logic        pipe_busy;

  logic        s0_valid;

  assign accept      = mv_tvalid & mv_tready;
  assign index_now   = in_field ? beat_index : 12'd0;
  assign key_now     = in_field ? field_key : mv_tuser;
  assign drop_now    = in_field ? field_drop : (!mv_tuser & !keyframe_seen);
  assign overrun_now = in_field & field_overrun;
  assign beat_store  = accept & !drop_now & !overrun_now;
  assign beat_short  = accept & mv_tlast & !overrun_now & (index_now != LAST_BEAT);
  assign beat_long   = accept & !mv_tlast & !overrun_now & (index_now == LAST_BEAT);

  // Injected beats keep one idle cycle between them, like port beats
  assign fill_inject = filling & !s0_valid;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      in_field      <= 1'b0;
      beat_index    <= 12'd0;
      field_key     <= 1'b0;
      field_drop    <= 1'b0;
      field_overrun <= 1'b0;
      filling       <= 1'b0;
      fill_index    <= 12'd0;
      closing       <= 1'b0;
    end else begin
      if (accept) begin
        if (!in_field) begin
          field_key  <= mv_tuser;
          field_drop <= !mv_tuser & !keyframe_seen;
        end
        if (mv_tlast) begin
          in_field      <= 1'b0;
          field_overrun <= 1'b0;
          if (key_now && beat_short) begin
            filling    <= 1'b1;
            fill_index <= index_now + 12'd1;
          end else begin
            closing <= 1'b1;
          end
        end else begin
          in_field <= 1'b1;
          if (!overrun_now) begin
            beat_index <= index_now + 12'd1;
          end
          if (beat_long) begin
            field_overrun <= 1'b1;
          end
        end
      end

      if (fill_inject) begin
        fill_index <= fill_index + 12'd1;
        if (fill_index == LAST_BEAT) begin
          filling <= 1'b0;
          closing <= 1'b1;
        end
      end

      if (closing && !pipe_busy) begin
        closing <= 1'b0;
      end
    end
  end

  // Ready stays low from tlast until the pass, if any, has raised pass_active
  always_ff @(posedge clk) begin
    if (reset) begin
      mv_tready         <= 1'b0;
      field_open        <= 1'b0;
      field_done        <= 1'b0;
      error_field_short <= 1'b0;
      error_field_long  <= 1'b0;
    end else begin
      mv_tready         <= !accept & !pass_active & !filling & !closing & !field_done;
      field_open        <= accept & !in_field;
      field_done        <= closing & !pipe_busy;
      error_field_short <= beat_short;
      error_field_long  <= beat_long;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !in_field) begin
      field_open_key <= mv_tuser;
    end
    if (closing && !pipe_busy) begin
      field_done_key <= field_key;
    end
  end

  // INTAKE PIPELINE
  // A beat is read one edge after it is taken and written three edges after
  // the read. Consecutive beats use opposite bank pairs and are at least two
  // edges apart, so a write never meets a read of the same bank.
  logic        s0_zero;
  logic [10:0] s0_address;
  logic        s0_pair;
  logic [61:0] s0_vectors;

  logic        s1_valid;
  logic        s1_zero;
  logic [10:0] s1_address;
  logic        s1_pair;
  logic [61:0] s1_vectors;

  logic        s2_valid;
  logic        s2_zero;
  logic [10:0] s2_address;
  logic        s2_pair;
  logic [61:0] s2_vectors;
  logic [38:0] stored_low;
  logic [38:0] stored_high;

  logic        s3_valid;
  logic [10:0] s3_address;
  logic        s3_pair;
  logic [38:0] write_low;
  logic [38:0] write_high;

  logic [38:0] bank_data [4];

  assign pipe_busy = s0_valid | s1_valid | s2_valid | s3_valid;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s0_valid <= beat_store | fill_inject;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // Beat register
  always_ff @(posedge clk) begin
    if (beat_store) begin
      s0_vectors <= {mv_tdata[63], mv_tdata[61:31], mv_tdata[29:0]};
      s0_zero    <= key_now;
      s0_address <= index_now[11:1];
      s0_pair    <= index_now[0];
    end else if (fill_inject) begin
      s0_zero    <= 1'b1;
      s0_address <= fill_index[11:1];
      s0_pair    <= fill_index[0];
    end
  end

  // Read stage
  always_ff @(posedge clk) begin
    s1_vectors <= s0_vectors;
    s1_zero    <= s0_zero;
    s1_address <= s0_address;
    s1_pair    <= s0_pair;
  end

  // Read register
  always_ff @(posedge clk) begin
    s2_vectors <= s1_vectors;
    s2_zero    <= s1_zero;
    s2_address <= s1_address;
    s2_pair    <= s1_pair;
    if (s1_valid && !s1_zero) begin
      stored_low  <= s1_pair ? bank_data[2] : bank_data[0];
      stored_high <= s1_pair ? bank_data[3] : bank_data[1];
    end
  end

  // UPDATE
  logic [38:0] updated [2];

  for (genvar half = 0; half < 2; half++) begin : g_update
    logic        intra;
    logic [14:0] vector_x;
    logic [14:0] vector_y;
    logic [38:0] stored;
    logic [16:0] sum_x;
    logic [16:0] sum_y;
    logic [15:0] new_x;
    logic [15:0] new_y;
    logic [6:0]  new_count;

    assign intra    = s2_vectors[half*31 + 30];
    assign vector_y = s2_vectors[half*31 + 15 +: 15];
    assign vector_x = s2_vectors[half*31 +: 15];
    assign stored   = (half == 0) ? stored_low : stored_high;

    assign sum_x = {stored[15], stored[15:0]} + {{2{vector_x[14]}}, vector_x};
    assign sum_y = {stored[31], stored[31:16]} + {{2{vector_y[14]}}, vector_y};

    // Saturate on signed overflow
    assign new_x = (sum_x[16] == sum_x[15]) ? sum_x[15:0] : {sum_x[16], {15{!sum_x[16]}}};
    assign new_y = (sum_y[16] == sum_y[15]) ? sum_y[15:0] : {sum_y[16], {15{!sum_y[16]}}};

    assign new_count = (stored[38:32] == 7'd127) ? 7'd127 : stored[38:32] + 7'd1;

    // Intra keeps the displacement
    always_comb begin
      if (s2_zero) begin
        updated[half] = 39'd0;
      end else if (intra) begin
        updated[half] = {new_count, stored[31:0]};
      end else begin
        updated[half] = {stored[38:32], new_y, new_x};
      end
    end
  end

  // Write register
  always_ff @(posedge clk) begin
    s3_address <= s2_address;
    s3_pair    <= s2_pair;
    write_low  <= updated[0];
    write_high <= updated[1];
  end

  // PASS READS
  logic       sample_capture;
  logic [1:0] sample_bank;
  logic       propagate_capture;
  logic [1:0] propagate_bank;

  // The sampler is always granted
  assign propagate_read_ready = !sample_read_valid;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      sample_capture    <= 1'b0;
      propagate_capture <= 1'b0;
    end else begin
      sample_capture    <= sample_read_valid;
      propagate_capture <= propagate_read_valid & propagate_read_ready;
    end
  end

  always_ff @(posedge clk) begin
    sample_bank    <= sample_read_block[1:0];
    propagate_bank <= propagate_read_block[1:0];
  end

  always_ff @(posedge clk) begin
    if (sample_capture) begin
      sample_read_data <= bank_data[sample_bank];
    end
    if (propagate_capture) begin
      propagate_read_data <= bank_data[propagate_bank];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      propagate_read_data_valid <= 1'b0;
    end else begin
      propagate_read_data_valid <= propagate_capture;
    end
  end

  // DISPLACEMENT BANKS
  // Bank k holds macroblocks m with m mod 4 = k at address m / 4
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam logic [1:0] BANK = 2'(bank);

    logic        intake_read;
    logic        intake_write;
    logic        sample_hit;
    logic        propagate_hit;
    logic        enable;
    logic [10:0] address;

    assign intake_read   = s0_valid & !s0_zero & (s0_pair == BANK[1]);
    assign intake_write  = s3_valid & (s3_pair == BANK[1]);
    assign sample_hit    = sample_read_valid & (sample_read_block[1:0] == BANK);
    assign propagate_hit = propagate_read_valid & propagate_read_ready & (propagate_read_block[1:0] == BANK);
    assign enable        = intake_read | intake_write | sample_hit | propagate_hit;

    always_comb begin
      if (intake_write) begin
        address = s3_address;
      end else if (intake_read) begin
        address = s0_address;
      end else if (sample_read_valid) begin
        address = sample_read_block[12:2];
      end else begin
        address = propagate_read_block[12:2];
      end
    end

    sram_2048x39 u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (enable),
      .write      (intake_write),
      .address    (address),
      .write_data (BANK[0] ? write_high : write_low),
      .read_data  (bank_data[bank])
    );
  end

endmodule
