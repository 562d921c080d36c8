// Keyframe feature store in eight 256x256 SRAMs, with map intake and the parity-banked read port.
module feature_store #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // FEATURE MAP
  input  logic [127:0]         feat_tdata,
  input  logic                 feat_tvalid,
  output logic                 feat_tready,
  input  logic                 feat_tlast,

  // SCHEDULER
  input  logic [3:0]           maps_pending,
  input  logic                 loads_blocked,
  output logic                 map_done,
  output logic                 error_map_short,
  output logic                 error_map_long,
  output logic                 error_map_unexpected,

  // READ PORT
  input  logic                 read_valid,
  input  logic [35:0]          read_address,  // bank k in bits 9k+8:9k as {half, address}
  input  logic [2:0]           read_group,
  input  logic [3:0]           read_repeat,   // bank k reads {half, address} of its previous read
  output logic [4*8*LANES-1:0] read_data      // bank k, lane l in bits (k*LANES+l)*8+7:(k*LANES+l)*8
);

  localparam int GROUPS = 32 / LANES;
  localparam int LAST_BEAT = 4079;

  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // MAP INTAKE
  logic        take;
  logic [11:0] beat_count;
  logic        map_drop;                     // judged on the first beat
  logic        map_long;                     // past beat 4,079, dropping to tlast
  logic        first_beat;
  logic        drop_beat;
  logic        last_beat;
  logic [5:0]  position_x;
  logic [5:0]  position_y;

  assign take = feat_tvalid && feat_tready;
  assign first_beat = beat_count == 12'd0 && !map_long;
  assign drop_beat = first_beat ? maps_pending == 4'd0 : map_drop;
  assign last_beat = beat_count == 12'(LAST_BEAT);

  always_ff @(posedge clk) begin
    if (reset_local) begin
      feat_tready <= 1'b0;
      beat_count <= '0;
      map_drop <= 1'b0;
      map_long <= 1'b0;
      position_x <= '0;
      position_y <= '0;
      map_done <= 1'b0;
      error_map_short <= 1'b0;
      error_map_long <= 1'b0;
      error_map_unexpected <= 1'b0;
    end else begin
      // One idle cycle after tlast lets the pending count take the map
      // before the next map's first beat is judged
      feat_tready <= !reset && !loads_blocked && !(take && feat_tlast);
      map_done <= 1'b0;
      error_map_short <= 1'b0;
      error_map_long <= 1'b0;
      error_map_unexpected <= 1'b0;
      if (take) begin
        if (first_beat) begin
          map_drop <= maps_pending == 4'd0;
          error_map_unexpected <= maps_pending == 4'd0;
        end
        if (feat_tlast) begin
          beat_count <= '0;
          map_long <= 1'b0;
          position_x <= '0;
          position_y <= '0;
          map_done <= !drop_beat && (map_long || last_beat);
          error_map_short <= !drop_beat && !map_long && !last_beat;
        end else if (last_beat && !map_long) begin
          map_long <= 1'b1;
          error_map_long <= !drop_beat;
        end else if (!map_long) begin
          beat_count <= beat_count + 12'd1;
          if (beat_count[0]) begin
            if (position_x == 6'd59) begin
              position_x <= '0;
              position_y <= position_y + 6'd1;
            end else begin
              position_x <= position_x + 6'd1;
            end
          end
        end
      end
    end
  end

  // WRITE ASSEMBLY
  // Both halves of a position are first caught in one pair of input
  // registers, so that every register loaded from feat_tdata sits by its
  // pins; the per-bank write words are loaded from that pair one cycle later,
  // and the whole word is written in the cycle after that. Sign-off's port
  // skew limit (5% of the period) failed while the bank words took
  // feat_tdata directly across 300 um of the feature row.
  logic         stage_valid;
  logic [1:0]   stage_bank;
  logic [8:0]   stage_index;
  logic         write_valid;
  logic [1:0]   write_bank;
  logic [8:0]   write_index;
  logic [127:0] low_half;
  logic [127:0] high_half;
  logic [4:0]   index_row;
  logic [8:0]   position_index;
  logic         write_beat;

  assign index_row = position_y[5:1];
  assign position_index = {index_row, 4'b0} + {1'b0, index_row, 3'b0} + {2'b0, index_row, 2'b0} + {3'b0, index_row, 1'b0} + {4'b0, position_x[5:1]};
  assign write_beat = take && !drop_beat && !map_long && beat_count[0];

  always_ff @(posedge clk) begin
    if (reset_local) begin
      stage_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      stage_valid <= write_beat;
      write_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !beat_count[0]) begin
      low_half <= feat_tdata;
    end
    if (write_beat) begin
      high_half <= feat_tdata;
      stage_bank <= {position_y[0], position_x[0]};
      stage_index <= position_index;
    end
    if (stage_valid) begin
      write_bank <= stage_bank;
      write_index <= stage_index;
    end
  end

  // SRAMS
  logic [255:0] macro_data [4][2];

  for (genvar k = 0; k < 4; k++) begin : g_bank
    // Each bank pair has its own write word beside its macros, because one
    // register driving all eight macros across the row missed the clock
    logic [255:0] write_data;

    always_ff @(posedge clk) begin
      if (stage_valid && stage_bank == 2'(k)) begin
        write_data <= {high_half, low_half};
      end
    end

    for (genvar h = 0; h < 2; h++) begin : g_half
      logic       write_here;
      logic       read_here;
      logic       output_stale;                 // written or reset since its last read
      logic [7:0] address;

      // A macro holds its last read word while its clock is closed, so a
      // repeated read needs no access unless the macro was written since.
      assign write_here = write_valid && write_bank == 2'(k) && write_index[8] == 1'(h);
      assign read_here = read_valid && read_address[9*k + 8] == 1'(h) && !(read_repeat[k] && !output_stale);
      assign address = write_here ? write_index[7:0] : read_address[9*k +: 8];

      always_ff @(posedge clk) begin
        if (reset_local || write_here) begin
          output_stale <= 1'b1;
        end else if (read_here) begin
          output_stale <= 1'b0;
        end
      end

      sram_256x256 u_sram (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (write_here || read_here),
        .write      (write_here),
        .address    (address),
        .write_data (write_data),
        .read_data  (macro_data[k][h])
      );
    end
  end

  // HALF AND GROUP SELECT
  // The select registers are kept per bank pair, beside its macros.
  logic       select_valid;
  logic [3:0] select_half;
  logic [2:0] select_group [4];

  always_ff @(posedge clk) begin
    if (reset_local) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_valid;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_select
    logic [255:0]         word;
    logic [8*LANES-1:0]   chosen;

    always_ff @(posedge clk) begin
      if (read_valid) begin
        select_half[k] <= read_address[9*k + 8];
        select_group[k] <= read_group;
      end
    end

    assign word = select_half[k] ? macro_data[k][1] : macro_data[k][0];

    always_comb begin
      chosen = word[8*LANES-1:0];
      for (int g = 1; g < GROUPS; g++) begin
        if (select_group[k] == 3'(g)) begin
          chosen = word[g*8*LANES +: 8*LANES];
        end
      end
    end

    // READ REGISTER (E1)
    always_ff @(posedge clk) begin
      if (select_valid) begin
        read_data[k*8*LANES +: 8*LANES] <= chosen;
      end
    end
  end

endmodule
