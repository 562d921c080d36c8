// AXI4-Lite slave with the settings registers and the status read mux.
module cfg_regs #(
  parameter int LANES = 16
) (
  input  logic        clk,
  input  logic        reset,

  // AXI4-LITE
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  awaddr,         // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        awvalid,
  output logic        awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        wvalid,
  output logic        wready,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  araddr,         // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        arvalid,
  output logic        arready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,
  output logic        rvalid,
  input  logic        rready,

  // SETTINGS
  output logic [15:0] interval,
  output logic [4:0]  intra_threshold,
  output logic        error_clear_toggle,
  output logic [6:0]  error_clear_mask,

  // STATUS FROM CLK_CORE
  input  logic        keyframe_seen,
  input  logic        pass_active,
  input  logic        request_outstanding,
  input  logic [3:0]  maps_pending,
  input  logic [3:0]  lists_pending,
  input  logic [8:0]  track_count,
  input  logic [6:0]  errors,
  input  logic [3:0]  cause,
  input  logic [15:0] fields,
  input  logic [15:0] passes,
  input  logic [15:0] requests
);

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  localparam logic [5:0] WORD_ID              = 6'h00;
  localparam logic [5:0] WORD_INTERVAL        = 6'h01;
  localparam logic [5:0] WORD_INTRA_THRESHOLD = 6'h02;
  localparam logic [5:0] WORD_STATUS          = 6'h03;
  localparam logic [5:0] WORD_ERROR           = 6'h04;
  localparam logic [5:0] WORD_CAUSE           = 6'h05;
  localparam logic [5:0] WORD_FIELDS          = 6'h06;
  localparam logic [5:0] WORD_PASSES          = 6'h07;
  localparam logic [5:0] WORD_REQUESTS        = 6'h08;

  localparam logic [31:0] IDENTITY = {16'h4B52, 8'h01, 8'(LANES)};

  // Reset tree stage
  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= reset;
  end

  // WRITE CHANNEL
  logic        address_held;
  logic [5:0]  address_word_held;
  logic        data_held;
  logic [15:0] data_value_held;    // no register has bits above 15
  logic [1:0]  data_strobe_held;

  logic        address_take;
  logic        data_take;
  logic        write_fire;
  logic [5:0]  write_word;
  logic [15:0] write_value;
  logic [1:0]  write_strobe;
  logic        address_held_next;
  logic        data_held_next;
  logic        bvalid_next;

  assign address_take = awvalid & awready;
  assign data_take    = wvalid & wready;
  assign write_fire   = (address_held | address_take) & (data_held | data_take);
  assign write_word   = address_held ? address_word_held : awaddr[7:2];
  assign write_value  = data_held ? data_value_held : wdata[15:0];
  assign write_strobe = data_held ? data_strobe_held : wstrb[1:0];

  assign address_held_next = (address_held | address_take) & !write_fire;
  assign data_held_next    = (data_held | data_take) & !write_fire;
  assign bvalid_next       = write_fire | (bvalid & !bready);

  // Whichever of address and data comes first is held until the other arrives
  always_ff @(posedge clk) begin
    if (reset_local) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held    <= data_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (address_take) begin
      address_word_held <= awaddr[7:2];
    end
    if (data_take) begin
      data_value_held  <= wdata[15:0];
      data_strobe_held <= wstrb[1:0];
    end
  end

  // Handshake outputs are reset one tree stage early so that they fall with reset_local
  always_ff @(posedge clk) begin
    if (reset) begin
      awready <= 1'b0;
      wready  <= 1'b0;
      bvalid  <= 1'b0;
    end else begin
      awready <= !bvalid_next & !address_held_next;
      wready  <= !bvalid_next & !data_held_next;
      bvalid  <= bvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (write_fire) begin
      bresp <= (write_word > WORD_REQUESTS) ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end
  end

  // SETTINGS
  always_ff @(posedge clk) begin
    if (reset_local) begin
      interval           <= 16'd30;
      intra_threshold    <= 5'd8;
      error_clear_toggle <= 1'b0;
      error_clear_mask   <= 7'd0;
    end else if (write_fire) begin
      if (write_word == WORD_INTERVAL) begin
        if (write_strobe[0]) begin
          interval[7:0] <= write_value[7:0];
        end
        if (write_strobe[1]) begin
          interval[15:8] <= write_value[15:8];
        end
      end
      if (write_word == WORD_INTRA_THRESHOLD && write_strobe[0]) begin
        intra_threshold <= write_value[4:0];
      end
      if (write_word == WORD_ERROR && write_strobe[0]) begin
        error_clear_mask   <= write_value[6:0];
        error_clear_toggle <= !error_clear_toggle;
      end
    end
  end

  // STATUS ON CLK_CFG
  // Every status field comes from a clk_core register and is taken here by a
  // plain clk_cfg register, so that the read multiplexer lies inside clk_cfg
  // and no path between the two clock pins carries logic.
  logic        keyframe_seen_cfg;
  logic        pass_active_cfg;
  logic        request_outstanding_cfg;
  logic [3:0]  maps_pending_cfg;
  logic [3:0]  lists_pending_cfg;
  logic [8:0]  track_count_cfg;
  logic [6:0]  errors_cfg;
  logic [3:0]  cause_cfg;
  logic [15:0] fields_cfg;
  logic [15:0] passes_cfg;
  logic [15:0] requests_cfg;

  always_ff @(posedge clk) begin
    keyframe_seen_cfg       <= keyframe_seen;
    pass_active_cfg         <= pass_active;
    request_outstanding_cfg <= request_outstanding;
    maps_pending_cfg        <= maps_pending;
    lists_pending_cfg       <= lists_pending;
    track_count_cfg         <= track_count;
    errors_cfg              <= errors;
    cause_cfg               <= cause;
    fields_cfg              <= fields;
    passes_cfg              <= passes;
    requests_cfg            <= requests;
  end

  // READ CHANNEL
  logic [5:0]  read_word;
  logic [31:0] read_value;
  logic        read_take;
  logic        rvalid_next;

  assign read_word   = araddr[7:2];
  assign read_take   = arvalid & arready;
  assign rvalid_next = read_take | (rvalid & !rready);

  always_comb begin
    read_value = 32'd0;
    case (read_word)
      WORD_ID: begin
        read_value = IDENTITY;
      end
      WORD_INTERVAL: begin
        read_value[15:0] = interval;
      end
      WORD_INTRA_THRESHOLD: begin
        read_value[4:0] = intra_threshold;
      end
      WORD_STATUS: begin
        read_value[0]     = keyframe_seen_cfg;
        read_value[1]     = pass_active_cfg;
        read_value[2]     = request_outstanding_cfg;
        read_value[7:4]   = maps_pending_cfg;
        read_value[11:8]  = lists_pending_cfg;
        read_value[24:16] = track_count_cfg;
      end
      WORD_ERROR: begin
        read_value[6:0] = errors_cfg;
      end
      WORD_CAUSE: begin
        read_value[3:0] = cause_cfg;
      end
      WORD_FIELDS: begin
        read_value[15:0] = fields_cfg;
      end
      WORD_PASSES: begin
        read_value[15:0] = passes_cfg;
      end
      WORD_REQUESTS: begin
        read_value[15:0] = requests_cfg;
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      arready <= 1'b0;
      rvalid  <= 1'b0;
    end else begin
      arready <= !rvalid_next;
      rvalid  <= rvalid_next;
    end
  end

  // A read on the same edge as a write sees the register before the write
  always_ff @(posedge clk) begin
    if (read_take) begin
      rdata <= read_value;
      rresp <= (read_word > WORD_REQUESTS) ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end
  end

endmodule
