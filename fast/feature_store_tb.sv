module feature_store_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS      = 0.625;
  localparam int  LANES          = 16;
  localparam int  GROUPS         = 32 / LANES;
  localparam int  MAP_BEATS      = 4080;
  localparam int  LAST_INDEX     = 509;
  localparam int  COUNTED        = 2;     // feat_tlast to the map counted, in edges
  localparam int  FIRST_READ     = 2;     // pass start to its first read's capture
  localparam int  SAMPLER_READ   = 54;    // the same, as the sampler makes it
  localparam int  RANDOM_READS   = 200;
  localparam int  PASS_LIMIT     = 20000;
  localparam int  RUN_LIMIT      = 400000;
  localparam int  ERROR_LIMIT    = 10;

  // PORTS
  logic                 clk = 1'b0;
  logic                 reset;
  logic [127:0]         feat_tdata;
  logic                 feat_tvalid;
  logic                 feat_tready;
  logic                 feat_tlast;
  logic [3:0]           maps_pending;
  logic                 map_expected;
  logic                 loads_blocked;
  logic                 map_done;
  logic                 error_map_short;
  logic                 error_map_long;
  logic                 error_map_unexpected;
  logic                 read_valid;
  logic [35:0]          read_address;
  logic [2:0]           read_group;
  logic [3:0]           read_repeat;
  logic [4*8*LANES-1:0] read_data;

  feature_store #(
    .LANES (LANES)
  ) dut (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (1'b0),
    .feat_tdata           (feat_tdata),
    .feat_tvalid          (feat_tvalid),
    .feat_tready          (feat_tready),
    .feat_tlast           (feat_tlast),
    .map_expected         (map_expected),
    .loads_blocked        (loads_blocked),
    .map_done             (map_done),
    .error_map_short      (error_map_short),
    .error_map_long       (error_map_long),
    .error_map_unexpected (error_map_unexpected),
    .read_valid           (read_valid),
    .read_address         (read_address),
    .read_group           (read_group),
    .read_repeat          (read_repeat),
    .read_data            (read_data)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // RESULTS
  int errors = 0;
  int reads_checked = 0;
  int ends_checked = 0;
  int passes = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("FEATURE STORE FAIL %s (edge %0d)", message, cycle);
    end
  endfunction

  // REFERENCE
  // Every word that the unit must hold, written from the map's beats as the
  // port takes them, and the word that it replaced.
  logic [255:0] stored   [4][512];
  logic [255:0] replaced [4][512];

  function automatic void store(input int position, input logic [255:0] word);
    int x;
    int y;
    int bank;
    int index;

    x = position % 60;
    y = position / 60;
    bank = 2 * (y % 2) + x % 2;
    index = (y / 2) * 30 + x / 2;
    replaced[bank][index] = stored[bank][index];
    stored[bank][index] = word;
  endfunction

  // SCHEDULER AND SAMPLER MODEL
  // The pending count and the pass start follow the scheduler's rules for
  // maps alone. The lists' count is taken as zero and the tracks as loaded.
  // A pass's reads come from a list made at its start. The model reads
  // signals as they stand before the rising edge and drives the unit's
  // inputs with nonblocking assignments, as registers would.
  logic key_open;

  // The scheduler's judgement: the count, or a keyframe opened on the edge before
  assign map_expected = maps_pending != 4'd0 || key_open;
  logic field_done;
  logic map_valid;
  logic pass_active;
  int   read_offset;

  assign loads_blocked = pass_active;

  typedef struct {
    int index [4];
    int group;
  } read_t;

  typedef struct {
    int index [4];
    int group;
    int capture;
    int pass;
  } check_t;

  read_t  reads [$];
  check_t checks [$];
  int     previous_read [4];
  bit     reading;
  int     issue_from;
  int     issued;

  function automatic void plan(input int index, input int group);
    read_t entry;

    for (int k = 0; k < 4; k++) begin
      entry.index[k] = index;
    end
    entry.group = group;
    reads.push_back(entry);
  endfunction

  // The words written last come first, then every word, then random reads
  // with repeats, and the pass ends where the next one begins.
  function automatic void plan_pass();
    read_t entry;

    reads.delete();
    for (int g = 0; g < GROUPS; g++) begin
      plan(LAST_INDEX, g);
    end
    for (int index = LAST_INDEX - 1; index >= 0; index--) begin
      for (int g = 0; g < GROUPS; g++) begin
        plan(index, g);
      end
    end
    for (int n = 0; n < RANDOM_READS; n++) begin
      for (int k = 0; k < 4; k++) begin
        if ($urandom_range(0, 99) < 30) begin
          entry.index[k] = reads[reads.size() - 1].index[k];
        end else begin
          entry.index[k] = $urandom_range(0, LAST_INDEX);
        end
      end
      entry.group = $urandom_range(0, GROUPS - 1);
      reads.push_back(entry);
    end
    for (int g = 0; g < GROUPS; g++) begin
      plan(LAST_INDEX, g);
    end
  endfunction

  // INTAKE MODEL
  int           beat;
  bit           dropped;
  bit           end_expected;
  bit           end_complete;
  int           maps;
  int           map_taken;        // map of the last feat_tlast
  int           tlast_edge;       // edge that took the last feat_tlast
  int           counted_map;      // last map counted, complete or short
  int           counted_tlast;
  int           counted_offset;
  int           unexpected_edge;
  logic [127:0] low_half;
  bit           blocked_before;

  initial begin
    for (int k = 0; k < 4; k++) begin
      previous_read[k] = -1;
    end
  end

  always @(posedge clk) begin
    bit   map_end;
    logic [3:0] pending_next;
    bit   valid_next;
    int   offset;

    if (reset) begin
      maps_pending <= 4'd0;
      map_valid <= 1'b0;
      pass_active <= 1'b0;
      read_valid <= 1'b0;
      beat = 0;
      dropped = 0;
      end_expected = 0;
      tlast_edge = -100;
      unexpected_edge = -1;
      reading = 0;
      blocked_before = 0;
    end else begin

      // Unit outputs known
      if ($isunknown({feat_tready, map_done, error_map_short, error_map_long, error_map_unexpected})) begin
        fail("a control output of the unit is unknown");
      end

      // Beats as the port takes them
      if (feat_tvalid && feat_tready) begin
        if (beat == 0) begin
          maps++;
          dropped = !map_expected;
          if (dropped) begin
            unexpected_edge = cycle + 1;
          end
        end
        if (!dropped && beat < MAP_BEATS) begin
          if (beat % 2 == 0) begin
            low_half = feat_tdata;
          end else begin
            store(beat / 2, {feat_tdata, low_half});
          end
        end
        if (feat_tlast) begin
          map_taken = maps;
          tlast_edge = cycle;
          if (!dropped) begin
            end_expected = 1;
            end_complete = beat >= MAP_BEATS - 1;
          end
          beat = 0;
        end else begin
          beat++;
        end
      end

      // Map end, two edges after feat_tlast
      offset = cycle - tlast_edge;
      if (map_done || error_map_short) begin
        if (!end_expected) begin
          fail($sformatf("map_done %0b, error_map_short %0b with no map ended", map_done, error_map_short));
        end else if (offset != COUNTED) begin
          fail($sformatf("map %0d counted at feat_tlast +%0d, expected +%0d", map_taken, offset, COUNTED));
        end else if (map_done != end_complete || error_map_short == end_complete) begin
          fail($sformatf("map %0d ended with map_done %0b and error_map_short %0b", map_taken, map_done, error_map_short));
        end
        if (end_expected) begin
          counted_map = map_taken;
          counted_tlast = tlast_edge;
          counted_offset = offset;
          ends_checked++;
        end
        end_expected = 0;
      end else if (end_expected && offset >= COUNTED) begin
        fail($sformatf("map %0d not counted at feat_tlast +%0d", map_taken, COUNTED));
        end_expected = 0;
      end

      // Idle cycles after feat_tlast and during a pass
      if (offset >= 1 && offset <= COUNTED && feat_tready) begin
        fail($sformatf("feat_tready high at feat_tlast +%0d", offset));
      end
      if (offset == COUNTED + 1 && !blocked_before && !feat_tready) begin
        fail($sformatf("feat_tready still low at feat_tlast +%0d", offset));
      end
      if (blocked_before && feat_tready) begin
        fail("feat_tready high on the edge after loads_blocked");
      end

      // Error flags
      if (error_map_long) begin
        fail("error_map_long with no long map");
      end
      if (error_map_unexpected != (cycle == unexpected_edge)) begin
        fail($sformatf("error_map_unexpected %0b, expected %0b", error_map_unexpected, cycle == unexpected_edge));
      end

      // Pending count and pass start
      map_end = map_done || error_map_short;
      pending_next = maps_pending;
      if (key_open && !map_end && maps_pending != 4'd15) begin
        pending_next = maps_pending + 4'd1;
      end
      if (map_end && !key_open && maps_pending != 4'd0) begin
        pending_next = maps_pending - 4'd1;
      end
      valid_next = map_end ? map_done : map_valid;
      maps_pending <= pending_next;
      map_valid <= valid_next;

      if (field_done && !pass_active && pending_next == 4'd0 && valid_next) begin
        passes++;
        pass_active <= 1'b1;
        reading = 1;
        issued = 0;
        issue_from = cycle + read_offset - 1;
        plan_pass();
        $display("pass %0d: map %0d counted at feat_tlast +%0d, pass start at +%0d, first read captured at +%0d",
                 passes, counted_map, counted_offset, cycle - counted_tlast, cycle + read_offset - counted_tlast);
      end

      // Read issue
      if (reading && cycle >= issue_from && reads.size() > 0 && (issued < 8 || $urandom_range(0, 99) >= 20)) begin
        read_t  entry;
        check_t expected;

        entry = reads.pop_front();
        for (int k = 0; k < 4; k++) begin
          read_address[9*k +: 9] <= 9'(entry.index[k]);
          read_repeat[k] <= entry.index[k] == previous_read[k];
          previous_read[k] = entry.index[k];
          expected.index[k] = entry.index[k];
        end
        read_valid <= 1'b1;
        read_group <= 3'(entry.group);
        expected.group = entry.group;
        expected.capture = cycle + 1;
        expected.pass = passes;
        checks.push_back(expected);
        issued++;
      end else begin
        read_valid <= 1'b0;
      end

      // Read data, one edge after the capture (E1)
      if (checks.size() > 0 && checks[0].capture + 2 == cycle) begin
        check_t       done;
        logic [127:0] seen;
        logic [127:0] want;
        logic [127:0] old_word;
        string        what;

        done = checks.pop_front();
        for (int k = 0; k < 4; k++) begin
          seen = read_data[k*8*LANES +: 8*LANES];
          want = stored[k][done.index[k]][done.group*8*LANES +: 8*LANES];
          old_word = replaced[k][done.index[k]][done.group*8*LANES +: 8*LANES];
          if (seen !== want) begin
            if ($isunknown(seen)) begin
              what = "an unknown word";
            end else if (seen === old_word) begin
              what = "the previous map's word";
            end else begin
              what = "a word never written there";
            end
            fail($sformatf("pass %0d after map %0d: bank %0d index %0d group %0d captured at feat_tlast +%0d gave %s",
                           done.pass, counted_map, k, done.index[k], done.group, done.capture - counted_tlast, what));
          end
        end
        reads_checked++;
      end

      // Pass end
      if (reading && reads.size() == 0 && checks.size() == 0) begin
        reading = 0;
        pass_active <= 1'b0;
      end

      blocked_before = loads_blocked;
    end
  end

  // STIMULUS
  // The stream, the keyframe and the field end change on the falling edge,
  // so that a beat shown while feat_tready is high is taken on the next
  // rising edge whatever order the simulator gives the processes.
  task automatic open_keyframe();
    key_open = 1'b1;
    @(negedge clk);
    key_open = 1'b0;
  endtask

  // Returns on the falling edge after the rising edge that takes the tlast beat
  task automatic send_map(input int beats, input int gap_percent);
    int sent;

    sent = 0;
    while (sent < beats) begin
      if ($urandom_range(0, 99) < gap_percent) begin
        feat_tvalid = 1'b0;
        @(negedge clk);
      end else begin
        feat_tvalid = 1'b1;
        feat_tdata = {$urandom, $urandom, $urandom, $urandom};
        feat_tlast = sent == beats - 1;
        while (!feat_tready) begin
          @(negedge clk);
        end
        @(negedge clk);
        sent++;
      end
    end
    feat_tvalid = 1'b0;
    feat_tlast = 1'b0;
  endtask

  // The model takes the field end offset rising edges from now, so called
  // after the tlast beat it comes at feat_tlast + offset, and a pass starts
  // on that edge.
  task automatic end_field(input int offset, input bit pass_expected);
    repeat (offset - 1) @(negedge clk);
    field_done = 1'b1;
    @(negedge clk);
    field_done = 1'b0;
    if (pass_active != pass_expected) begin
      fail($sformatf("field end at feat_tlast +%0d %s", cycle - 1 - tlast_edge, pass_expected ? "started no pass" : "started a pass"));
    end
  endtask

  task automatic finish_pass();
    int waited;

    waited = 0;
    while (pass_active && waited < PASS_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (pass_active) begin
      fail("pass did not end");
    end
    repeat (4) @(negedge clk);
  endtask

  initial begin
    reset = 1'b1;
    feat_tvalid = 1'b0;
    feat_tlast = 1'b0;
    feat_tdata = '0;
    key_open = 1'b0;
    field_done = 1'b0;
    read_offset = FIRST_READ;
    repeat (8) @(negedge clk);
    reset = 1'b0;
    repeat (4) @(negedge clk);

    // Passes from four edges after the one that counts the map down to that
    // one, so that the old map differs from the new one in every word
    for (int offset = COUNTED + 4; offset >= COUNTED; offset--) begin
      open_keyframe();
      send_map(MAP_BEATS, offset == COUNTED ? 0 : 20);
      end_field(offset, 1);
      finish_pass();
    end

    // Field end before the map is counted, pass at the next one
    open_keyframe();
    send_map(MAP_BEATS, 0);
    end_field(COUNTED - 1, 0);
    end_field(200, 1);
    finish_pass();

    // First read at the sampler's distance
    read_offset = SAMPLER_READ;
    open_keyframe();
    send_map(MAP_BEATS, 20);
    end_field(COUNTED, 1);
    finish_pass();
    read_offset = FIRST_READ;

    // Short map, counted but not valid
    open_keyframe();
    send_map(1001, 0);
    end_field(COUNTED, 0);

    // Two maps back to back, the second taken on the first edge that feat_tready allows
    open_keyframe();
    open_keyframe();
    send_map(MAP_BEATS, 0);
    send_map(MAP_BEATS, 0);
    end_field(COUNTED, 1);
    finish_pass();

    // A map with the count at zero is dropped, and the pass reads the map before it
    send_map(MAP_BEATS, 10);
    end_field(COUNTED, 1);
    finish_pass();

    repeat (10) @(negedge clk);
    if (errors == 0 && passes == 9 && ends_checked == 10) begin
      $display("FEATURE STORE PASS: %0d maps, %0d counted, %0d passes, %0d reads checked", maps, ends_checked, passes, reads_checked);
    end else begin
      $display("FEATURE STORE FAIL: %0d errors, %0d maps, %0d counted, %0d passes, %0d reads checked",
               errors, maps, ends_checked, passes, reads_checked);
    end
    $finish;
  end

  initial begin
    repeat (RUN_LIMIT) @(posedge clk);
    $display("FEATURE STORE FAIL: run limit of %0d edges", RUN_LIMIT);
    $finish;
  end

endmodule
