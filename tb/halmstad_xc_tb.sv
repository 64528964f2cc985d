module halmstad_xc_tb;

  import halmstad_xc_model::*;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_rad = 1'b0;
  logic hclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_rad_n = 1'b0;
  logic rst_ahb_n = 1'b0;

  // ingress
  logic [511:0] ig_data = '0;
  logic [7:0] ig_valid = '0;
  logic [7:0] ig_start = '0;
  logic [55:0] ig_cap = '0;
  logic [255:0] ig_crc = '0;

  // egress
  wire [511:0] eg_data;
  wire [7:0] eg_valid;
  wire [7:0] eg_start;
  wire [55:0] eg_cap;
  wire [255:0] eg_crc;

  // ahb
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire ahb_irq;

  // test
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  halmstad_xc dut (
    .clk_core      (clk_core),
    .clk_rad       (clk_rad),
    .hclk          (hclk),
    .rst_core_n    (rst_core_n),
    .rst_rad_n     (rst_rad_n),
    .rst_ahb_n     (rst_ahb_n),
    .ig_data       (ig_data),
    .ig_valid      (ig_valid),
    .ig_start      (ig_start),
    .ig_cap        (ig_cap),
    .ig_crc        (ig_crc),
    .eg_data       (eg_data),
    .eg_valid      (eg_valid),
    .eg_start      (eg_start),
    .eg_cap        (eg_cap),
    .eg_crc        (eg_crc),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  int core_ppm = 0;
  real core_scale = 1.0;
  real core_advance_ns = 0.0;
  real hclk_advance_ns = 0.0;
  real watchdog_us = 30.0;
  bit setup_done = 1'b0;
  bit verbose = 1'b0;
  int max_errors = 20;

  xc_random rng;
  xc_model model;

  // verdict
  int error_count = 0;
  string first_error = "";

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) first_error = message;
    if (error_count <= max_errors) $display("ERROR %0.3f ns: %s", $realtime, message);
    if (error_count == max_errors) begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // clocks
  int core_start_ps = 0;
  int rad_start_ps = 0;
  int hclk_start_ps = 0;

  initial begin
    wait (setup_done);
    #(real'(rad_start_ps) / 1000.0);
    forever begin
      clk_rad = 1'b1;
      #1.0;
      clk_rad = 1'b0;
      #1.0;
    end
  end

  // hclk_advance_ns shortens one low phase
  initial begin
    real low_ns;
    wait (setup_done);
    #(real'(hclk_start_ps) / 1000.0);
    forever begin
      low_ns = 2.0 - hclk_advance_ns;
      hclk_advance_ns = 0.0;
      hclk = 1'b1;
      #2.0;
      hclk = 1'b0;
      #(low_ns);
    end
  end

  // clk_core takes its period from period_ns, core_ppm and core_scale, and core_advance_ns shortens one low phase
  initial begin
    int period_ps;
    int high_ps;
    int low_ps;
    wait (setup_done);
    #(real'(core_start_ps) / 1000.0);
    forever begin
      period_ps = int'(period_ns * 1000.0 * (1.0 + real'(core_ppm) * 1.0e-6) * core_scale);
      high_ps = period_ps / 2;
      low_ps = period_ps - high_ps - int'(core_advance_ns * 1000.0);
      core_advance_ns = 0.0;
      clk_core = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk_core = 1'b0;
      #(real'(low_ps) / 1000.0);
    end
  end

  // ingress ports
  longint rad_cycle = 0;
  longint rad_release_cycle = 0;
  bit port_on [PORTS];
  bit port_sending [PORTS];
  longint port_next_start [PORTS];
  int port_seq [PORTS];
  int port_capacity [PORTS];
  int port_holes [PORTS];
  int port_valid_below [PORTS];
  bit port_skip_start [PORTS];
  bit port_bad_crc [PORTS];
  bit port_relock [PORTS];
  logic [31:0] port_crc [PORTS];
  xc_port_grid port_grid [PORTS];
  int port_offset [PORTS];

  function automatic void drive_ingress();
    logic [63:0] word;
    logic valid;
    logic start;
    logic [6:0] capacity;
    logic [31:0] crc;
    int slot;
    xc_port_grid grid;
    for (int p = 0; p < PORTS; p++) begin
      word = rng.next();
      valid = 1'b0;
      start = 1'b0;
      capacity = 7'(rng.below(128));
      crc = 32'(rng.next());
      if (port_on[p] && rad_cycle == port_next_start[p]) begin
        port_next_start[p] += SLOTS;
        if (port_sending[p]) begin
          grid = new();
          port_seq[p]++;
          grid.seq = port_seq[p];
          grid.start_cycle = rad_cycle;
          grid.capacity = port_capacity[p];
          grid.locked = !port_skip_start[p];
          grid.relock = port_relock[p];
          for (int s = 0; s < SLOTS; s++)
            grid.sent_valid[s] = s < port_valid_below[p] && !(port_holes[p] > 0 && rng.below(100) < port_holes[p]);
          start = !port_skip_start[p];
          capacity = 7'(port_capacity[p]);
          crc = crc_final(port_crc[p]) ^ (port_bad_crc[p] ? 32'h0000_0100 : 32'h0);
          port_relock[p] = port_skip_start[p];
          port_skip_start[p] = 1'b0;
          port_bad_crc[p] = 1'b0;
          port_crc[p] = CRC_INITIAL;
          port_grid[p] = grid;
          model.add_grid(p, grid);
        end else begin
          port_grid[p] = null;
        end
      end
      if (port_on[p] && port_grid[p] != null && rad_cycle < port_grid[p].start_cycle + SLOTS) begin
        grid = port_grid[p];
        slot = int'(rad_cycle - grid.start_cycle);
        word = make_word(model.salt, p, slot, grid.seq);
        valid = grid.sent_valid[slot];
        if (valid && slot < clamp_capacity(grid.capacity)) port_crc[p] = crc_step(port_crc[p], word);
      end else if (port_on[p] && !port_sending[p]) begin
        word = make_word(model.salt, p, int'(rad_cycle % SLOTS), 16'hFFFF);
        valid = 1'b1;
      end
      ig_data[64 * p +: 64] = word;
      ig_valid[p] = valid;
      ig_start[p] = start;
      ig_cap[7 * p +: 7] = capacity;
      ig_crc[32 * p +: 32] = crc;
    end
  endfunction

  initial begin
    wait (setup_done);
    forever begin
      @(posedge clk_rad);
      rad_cycle++;
      #0.3;
      drive_ingress();
    end
  end

  // egress checker state
  bit out_running = 1'b0;
  int out_slot = 0;
  longint out_grid = 0;
  bit out_grid_known = 1'b0;
  longint out_last_grid = 0;
  bit out_have_last = 1'b0;
  longint out_start_cycle = 0;
  logic [31:0] out_crc [PORTS];
  bit out_tail [PORTS];
  logic [55:0] last_eg_cap = '0;
  logic [255:0] last_eg_crc = '0;
  int rad_reset_quiet = 0;
  int latency_ref = -1;
  int latency_min = 1000;
  int latency_max = -1000;

  bit disturbed = 1'b0;
  bit crc_zero_due = 1'b0;
  int pre_flush_starts = 0;
  bit allow_underrun = 1'b0;
  bit allow_slips = 1'b0;
  bit underrun_unknown = 1'b0;
  int skipped_grids = 0;
  int slip_events = 0;
  int slip_spacing_min = 0;
  int grids_since_slip = 0;
  int underrun_grids [PORTS];
  int conflicts_expected [PORTS];
  int conflicts_now [PORTS];
  longint grids_seen = 0;
  int grid_valid = 0;
  longint release_idle_max [PORTS];
  longint release_valid_min [PORTS];

  xc_map active_map;
  int active_index = 0;
  bit active_known = 1'b0;
  logic [63:0] standby_words [TABLE_WORDS];
  bit standby_known = 1'b0;
  bit swap_open = 1'b0;
  longint swap_grid = 0;
  bit swap_expect = 1'b0;
  bit swap_may_cancel = 1'b0;
  xc_map swap_map;
  longint swap_applied_grid = -1;
  bit swap_undone = 1'b0;
  xc_map restore_map;

  // output grid in which each ingress word first left, by port, slot and sequence
  longint first_sent [logic [24:0]];

  bit measuring = 1'b0;
  int measure_target = 0;
  int measure_grids = 0;
  longint measure_start = 0;
  longint measure_valid = 0;
  real measured_pct = 0.0;
  bit measure_done = 1'b0;

  function automatic bit caps_match(xc_map map);
    for (int o = 0; o < PORTS; o++)
      if (int'(eg_cap[7 * o +: 7]) != map.active_capacity(o)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string caps_text(logic [55:0] caps);
    string text;
    text = "";
    for (int o = 0; o < PORTS; o++) text = {text, $sformatf(" %0d", caps[7 * o +: 7])};
    return text;
  endfunction

  function automatic void make_active(xc_map map);
    active_map = map;
  endfunction

  // a rad reset starts a new timer epoch
  function automatic void rad_reset_seen();
    model.new_epoch();
    out_running = 1'b0;
    out_grid_known = 1'b0;
    out_have_last = 1'b0;
    latency_ref = -1;
    rad_reset_quiet = 4;
    disturbed = 1'b0;
    crc_zero_due = 1'b0;
    foreach (out_crc[o]) out_crc[o] = CRC_INITIAL;
    foreach (release_idle_max[p]) begin
      release_idle_max[p] = -FOREVER;
      release_valid_min[p] = FOREVER;
    end
  endfunction

  function automatic void begin_grid();
    longint relative;
    longint number;
    longint gap;
    int latency;
    logic [31:0] expected_crc;
    logic [31:0] seen_crc;
    bit all_zero;
    bit new_caps;
    bit old_caps;

    if (out_running && !disturbed) fail($sformatf("eg_start after %0d words of a grid", out_slot));
    if (verbose) note($sformatf("eg_start, %0d valid words in the grid before", grid_valid));
    grid_valid = 0;
    if (restore_map != null) begin
      make_active(restore_map);
      restore_map = null;
    end

    // output grid number from the timer base
    out_grid_known = 1'b0;
    if (model.timed) begin
      relative = rad_cycle - model.timer_base;
      if (latency_ref < 0) begin
        latency_ref = int'(relative & 63);
        note($sformatf("output grids start %0d clk_rad cycles after the grid tick", latency_ref));
      end
      number = (relative - latency_ref + 32) >>> 6;
      latency = int'(relative - 64 * number);
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      if (latency - latency_ref > 8)
        fail($sformatf("output grid %0d starts %0d cycles after its tick", number, latency));
      // the first grid's tick may have resolved late, one cycle after the rest
      if (latency < latency_ref - 1)
        fail($sformatf("output grid %0d starts %0d cycles after its tick, earlier than any grid can", number, latency));
      if (out_have_last) begin
        gap = number - out_last_grid - 1;
        if (gap < 0) fail($sformatf("output grid %0d follows grid %0d", number, out_last_grid));
        else if (gap > 0 && !disturbed) begin
          if (!allow_slips) fail($sformatf("output grid %0d follows grid %0d", number, out_last_grid));
          if (gap > 1) fail($sformatf("a slip before grid %0d cost %0d grids", number, gap));
          if (slip_events > 0 && grids_since_slip < slip_spacing_min)
            fail($sformatf("slip before grid %0d only %0d grids after the last one, expected at least %0d", number, grids_since_slip, slip_spacing_min));
          skipped_grids += int'(gap);
          slip_events++;
          grids_since_slip = 0;
        end
      end
      grids_since_slip++;
      out_grid = number;
      out_last_grid = number;
      out_have_last = 1'b1;
      out_grid_known = 1'b1;
    end

    // swap by capacities, at the named grid
    if (swap_open) begin
      new_caps = caps_match(swap_map);
      old_caps = caps_match(active_map);
      if (out_grid_known && swap_expect && out_grid >= swap_grid) begin
        if (new_caps) begin
          standby_words = active_map.words;
          standby_known = active_known;
          active_known = 1'b1;
          make_active(swap_map);
          swap_applied_grid = out_grid;
          swap_open = 1'b0;
          active_index ^= 1;
          model.release_quarantine(out_grid, swap_map.offset);
          note($sformatf("table %s active from output grid %0d", swap_map.name, out_grid));
        end else if (swap_may_cancel) begin
          note($sformatf("swap to table %s cancelled before grid %0d", swap_map.name, out_grid));
          swap_open = 1'b0;
        end else begin
          fail($sformatf("swap named for grid %0d not applied at grid %0d (eg_cap%s)", swap_grid, out_grid, caps_text(eg_cap)));
          swap_open = 1'b0;
        end
      end else if (swap_undone && out_grid_known && out_grid == swap_grid && new_caps) begin
        note($sformatf("grid %0d began under table %s before the core reset", out_grid, swap_map.name));
        restore_map = active_map;
        make_active(swap_map);
      end else if (swap_undone && out_grid_known && new_caps) begin
        // the case reports the outcome itself and checks the traffic that follows
        note($sformatf("table %s active from output grid %0d after the core reset", swap_map.name, out_grid));
        standby_words = active_map.words;
        make_active(swap_map);
        active_index ^= 1;
        swap_applied_grid = out_grid;
        swap_open = 1'b0;
      end else if (new_caps && !old_caps) begin
        fail($sformatf("swap to table %s applied at grid %0d, %s", swap_map.name, out_grid,
                       swap_expect ? $sformatf("before its grid %0d", swap_grid) : "though it was refused or cancelled"));
        swap_open = 1'b0;
      end
    end

    // eg_cap and eg_crc
    for (int o = 0; o < PORTS; o++)
      if (int'(eg_cap[7 * o +: 7]) != active_map.active_capacity(o))
        fail($sformatf("grid %0d output %0d eg_cap %0d, expected %0d", out_grid, o, eg_cap[7 * o +: 7], active_map.active_capacity(o)));
    all_zero = 1'b1;
    for (int o = 0; o < PORTS; o++) begin
      expected_crc = crc_final(out_crc[o]);
      seen_crc = eg_crc[32 * o +: 32];
      if (seen_crc != 0) all_zero = 1'b0;
      if (crc_zero_due) begin
        if (seen_crc != 0 && !(seen_crc == expected_crc && pre_flush_starts > 0))
          fail($sformatf("output %0d eg_crc %h after a flush, expected 0", o, seen_crc));
      end else if (seen_crc != expected_crc) begin
        fail($sformatf("grid %0d output %0d eg_crc %h, expected %h", out_grid, o, seen_crc, expected_crc));
      end
    end
    if (crc_zero_due) begin
      if (all_zero) begin
        crc_zero_due = 1'b0;
        disturbed = 1'b0;
      end else begin
        pre_flush_starts--;
      end
    end

    foreach (out_crc[o]) begin
      out_crc[o] = CRC_INITIAL;
      out_tail[o] = 1'b0;
    end
    out_running = 1'b1;
    out_slot = 0;
    out_start_cycle = rad_cycle;
    grids_seen++;
    active_map.conflicts_per_grid(conflicts_now, model.blocked_ports(out_grid));
    foreach (conflicts_expected[b]) conflicts_expected[b] += conflicts_now[b];

    // throughput over whole grids
    if (measuring) begin
      if (measure_grids == 0) begin
        measure_start = rad_cycle;
        measure_valid = 0;
      end else if (measure_grids == measure_target) begin
        measured_pct = 100.0 * real'(measure_valid) / (8.0 * real'(rad_cycle - measure_start));
        measuring = 1'b0;
        measure_done = 1'b1;
      end
      measure_grids++;
    end
  endfunction

  function automatic void check_slot(int o);
    logic valid;
    logic [63:0] data;
    expect_t expected;
    valid = eg_valid[o];
    data = eg_data[64 * o +: 64];
    if (!valid && data != 0) fail($sformatf("output %0d idle word carries data %h", o, data));
    if (!out_running) begin
      if (valid) fail($sformatf("output %0d valid outside a grid: %s", o, describe_word(data)));
      return;
    end
    if (valid) begin
      grid_valid++;
      out_crc[o] = crc_step(out_crc[o], data);
      if (measuring && measure_grids > 0) measure_valid++;

      // two outputs may carry one word in the same grid, never in two grids
      if (first_sent.exists(data[63:39]) && first_sent[data[63:39]] != grids_seen)
        fail($sformatf("output %0d slot %0d sends %s again, %0d output grids after it first left", o, out_slot, describe_word(data),
                       grids_seen - first_sent[data[63:39]]));
      else
        first_sent[data[63:39]] = grids_seen;
    end
    if (!out_grid_known) begin
      if (valid) fail($sformatf("output %0d valid while every port is quarantined: %s", o, describe_word(data)));
      return;
    end
    if (out_tail[o]) begin
      if (valid) fail($sformatf("grid %0d output %0d slot %0d valid after an underrun: %s", out_grid, o, out_slot, describe_word(data)));
      return;
    end
    expected = model.expect_word(active_map, out_grid, o, out_slot);
    case (expected.kind)
      WORD_IDLE: begin
        if (valid)
          fail($sformatf("grid %0d output %0d slot %0d expected idle, got %s", out_grid, o, out_slot, describe_word(data)));
      end
      WORD_VALID: begin
        if (!valid) begin
          if (allow_underrun || disturbed) begin
            out_tail[o] = 1'b1;
            if (!disturbed) underrun_grids[o]++;
            else underrun_unknown = 1'b1;
          end else begin
            fail($sformatf("grid %0d output %0d slot %0d idle, expected %s", out_grid, o, out_slot, describe_word(expected.data)));
          end
        end else if (data != expected.data) begin
          fail($sformatf("grid %0d output %0d slot %0d got %s, expected %s", out_grid, o, out_slot, describe_word(data), describe_word(expected.data)));
        end
      end
      WORD_EITHER: begin
        if (valid && data != expected.data)
          fail($sformatf("grid %0d output %0d slot %0d got %s, expected %s or idle", out_grid, o, out_slot, describe_word(data), describe_word(expected.data)));
      end
      WORD_RELEASE: begin
        if (valid) begin
          if (data != expected.data)
            fail($sformatf("grid %0d output %0d slot %0d got %s, expected %s", out_grid, o, out_slot, describe_word(data), describe_word(expected.data)));
          if (expected.cycle < release_valid_min[expected.port]) release_valid_min[expected.port] = expected.cycle;
        end else if (allow_underrun || disturbed) begin
          out_tail[o] = 1'b1;
        end else if (expected.cycle > release_idle_max[expected.port]) begin
          release_idle_max[expected.port] = expected.cycle;
        end
        if (release_idle_max[expected.port] > release_valid_min[expected.port])
          fail($sformatf("port %0d leaves quarantine out of order: idle word of cycle %0d after a valid one of cycle %0d",
                         expected.port, release_idle_max[expected.port], release_valid_min[expected.port]));
      end
      default: ;
    endcase
  endfunction

  // egress monitor, sampled away from the clk_rad rising edge
  always @(negedge clk_rad) begin
    if (setup_done) begin
      if (!rst_rad_n) begin
        out_running = 1'b0;
        out_grid_known = 1'b0;
        rad_reset_quiet = 4;
      end else begin
        if (out_running) begin
          out_slot++;
          if (out_slot == SLOTS) out_running = 1'b0;
        end
        if (eg_start == 8'hFF) begin
          begin_grid();
        end else if (rad_reset_quiet == 0) begin
          if (eg_cap != last_eg_cap) fail($sformatf("eg_cap changed without eg_start:%s", caps_text(eg_cap)));
          if (eg_crc != last_eg_crc) fail("eg_crc changed without eg_start");
        end
        for (int o = 0; o < PORTS; o++) check_slot(o);
        if (rad_reset_quiet > 0) rad_reset_quiet--;
      end
      last_eg_cap = eg_cap;
      last_eg_crc = eg_crc;
    end
  end

  // protocol assertions
  property egress_starts_together;
    @(negedge clk_rad) eg_start == 8'h00 || eg_start == 8'hFF;
  endproperty
  assert property (egress_starts_together) else fail($sformatf("eg_start %b: outputs start apart", eg_start));

  property egress_idle_in_reset;
    @(negedge clk_rad) !rst_rad_n |-> eg_valid == 8'h00 && eg_start == 8'h00 && eg_cap == '0 && eg_crc == '0;
  endproperty
  assert property (egress_idle_in_reset) else fail("egress not idle with eg_cap and eg_crc at 0 while rst_rad_n is low");

  property ahb_idle_in_reset;
    @(negedge hclk) !rst_ahb_n |-> ahb_hreadyout && !ahb_hresp;
  endproperty
  assert property (ahb_idle_in_reset) else fail("AHB not ready and OKAY while rst_ahb_n is low");

  property ahb_no_wait_states;
    @(negedge hclk) !ahb_hreadyout |-> ahb_hresp;
  endproperty
  assert property (ahb_no_wait_states) else fail("AHB wait state without ERROR");

  property ahb_error_second_cycle;
    @(negedge hclk) disable iff (!rst_ahb_n) !ahb_hreadyout |=> ahb_hreadyout && ahb_hresp;
  endproperty
  assert property (ahb_error_second_cycle) else fail("AHB ERROR response not completed in its second cycle");

  // every output idle from a rad reset until its first grid
  bit started_since_reset = 1'b0;
  always @(negedge clk_rad) begin
    if (!rst_rad_n) started_since_reset <= 1'b0;
    else if (eg_start != 0) started_since_reset <= 1'b1;
    if (setup_done && rst_rad_n && !started_since_reset && eg_start == 0)
      assert (eg_valid == 8'h00) else fail($sformatf("eg_valid %b before the first grid after reset", eg_valid));
  end

  // ahb master
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [2:0] size, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, input bit select = 1'b1, input bit immediate = 1'b0);
    if (!immediate) begin
      @(posedge hclk);
      #1;
    end
    ahb_hsel = select;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'(rng.next());
    ahb_hwdata = write ? wdata : 32'(rng.next());
    @(negedge hclk);
    if (!ahb_hreadyout) @(negedge hclk);
    error = ahb_hresp;
    rdata = ahb_hrdata;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] rdata);
    bit error;
    ahb_access(1'b0, address, 3'd2, 32'h0, rdata, error);
    if (error) fail($sformatf("AHB read of %h ended with ERROR", address));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    ahb_access(1'b1, address, 3'd2, wdata, rdata, error);
    if (error) fail($sformatf("AHB write of %h to %h ended with ERROR", wdata, address));
  endtask

  task automatic ahb_expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string what);
    logic [31:0] rdata;
    bit error;
    ahb_access(write, address, size, 32'(rng.next()), rdata, error);
    if (!error) fail($sformatf("%s at %h ended OKAY, expected ERROR", what, address));
  endtask

  task automatic ahb_expect_value(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    ahb_read(address, rdata);
    if ((rdata & mask) != (value & mask)) fail($sformatf("%s reads %h, expected %h", what, rdata & mask, value & mask));
  endtask

  // back-to-back writes, each address phase in the previous data phase
  task automatic ahb_write_burst(input logic [11:0] addresses [$], input logic [31:0] values [$]);
    int count;
    count = addresses.size();
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_haddr = addresses[0];
    for (int i = 0; i < count; i++) begin
      @(posedge hclk);
      #1;
      ahb_hwdata = values[i];
      if (i + 1 < count) begin
        ahb_haddr = addresses[i + 1];
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
      @(negedge hclk);
      if (!ahb_hreadyout || ahb_hresp) begin
        fail($sformatf("write %0d of a burst, to %h, not OKAY", i, addresses[i]));
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        @(negedge hclk);
        return;
      end
    end
  endtask

  // timer view from the learned base
  function automatic longint timer_now();
    return model.timer_grid(rad_cycle);
  endfunction

  function automatic int timer_slot();
    return int'((rad_cycle - model.timer_base) & 63);
  endfunction

  task automatic wait_rad(int cycles);
    repeat (cycles) @(posedge clk_rad);
  endtask

  task automatic wait_timer_slot(int slot);
    do @(posedge clk_rad); while (timer_slot() != slot);
  endtask

  task automatic wait_grids(int count);
    longint target;
    longint limit;
    target = grids_seen + count;
    limit = rad_cycle + 64 * ((allow_slips ? 2 : 1) * count + 4);
    while (grids_seen < target && rad_cycle < limit) @(posedge clk_rad);
    if (grids_seen < target) fail($sformatf("%0d output grids in %0d clk_rad cycles, expected %0d", count - (target - grids_seen), 64 * (count + 4), count));
  endtask

  task automatic wait_output_grid(longint grid);
    longint limit;
    limit = rad_cycle + 64 * (grid - timer_now() + 6);
    while (!(out_have_last && out_last_grid >= grid) && rad_cycle < limit) @(posedge clk_rad);
    if (!(out_have_last && out_last_grid >= grid)) fail($sformatf("output grid %0d never started", grid));
  endtask

  // ports, resets and the timer base
  task automatic start_ports(longint first_cycle);
    for (int p = 0; p < PORTS; p++) begin
      port_on[p] = 1'b1;
      port_sending[p] = 1'b1;
      port_next_start[p] = first_cycle + rng.below(64);
      port_crc[p] = CRC_INITIAL;
    end
  endtask

  task automatic power_on();
    core_start_ps = rng.below(1000);
    rad_start_ps = rng.below(2000);
    hclk_start_ps = rng.below(4000);
    setup_done = 1'b1;
    start_ports(12);
    #(20.0 + rng.below(8));
    rst_rad_n = 1'b1;
    rad_release_cycle = rad_cycle;
    #(real'(rng.below(8)) + 0.7);
    rst_core_n = 1'b1;
    #(real'(rng.below(8)) + 0.4);
    rst_ahb_n = 1'b1;
    wait_rad(4);
  endtask

  task automatic read_offsets(output longint phase);
    logic [31:0] status;
    bit error;
    longint residue;
    int tries;
    phase = -1;
    for (int p = 0; p < PORTS; p++) begin
      if (!port_sending[p]) continue;
      tries = 0;
      forever begin
        ahb_access(1'b0, REG_PORT_STATUS + 12'(4 * p), 3'd2, 32'h0, status, error);
        if (!error && status[8]) break;
        tries++;
        if (tries > 200) begin
          fail($sformatf("port %0d never reports LOCKED (PORT_STATUS %h, %s)", p, status, error ? string'("ERROR") : string'("OKAY")));
          break;
        end
        wait_rad(8);
      end
      port_offset[p] = int'(status[5:0]);
      residue = (port_next_start[p] - SLOTS - port_offset[p]) & 63;
      if (phase < 0) phase = residue;
      else if (residue != phase)
        fail($sformatf("port %0d offset %0d disagrees with the other ports by %0d cycles", p, port_offset[p], residue - phase));
    end
  endtask

  // learn port offsets and the grid number as software would, over AHB
  task automatic synchronize();
    longint phase;
    longint cycle;
    logic [31:0] grid;
    read_offsets(phase);
    do @(posedge clk_rad); while (((rad_cycle - phase) & 63) != 20);
    cycle = rad_cycle;
    ahb_read(REG_GRID, grid);

    // the timer starts at grid 0 a few clk_rad cycles after rst_rad_n rises
    if (longint'(grid[15:0]) > (cycle - rad_release_cycle) / 64 || longint'(grid[15:0]) + 1 < (cycle - rad_release_cycle - 8) / 64)
      fail($sformatf("GRID reads %0d, %0d clk_rad cycles after rst_rad_n rose", grid[15:0], cycle - rad_release_cycle));
    model.set_timer_base(phase + 64 * (((cycle - phase) >>> 6) - longint'(grid[15:0])));
    foreach (release_idle_max[p]) begin
      release_idle_max[p] = -FOREVER;
      release_valid_min[p] = FOREVER;
    end
    note($sformatf("offsets %p, timer grid %0d", port_offset, grid[15:0]));
    wait_timer_slot(36);
    ahb_read(REG_GRID, grid);
    if (longint'(grid[15:0]) != timer_now()) fail($sformatf("GRID reads %0d in timer grid %0d", grid[15:0], timer_now()));
  endtask

  // only the halves that differ from the known standby table are written
  task automatic load_config(xc_map map);
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    for (int w = 0; w < TABLE_WORDS; w++) begin
      for (int half = 0; half < 2; half++) begin
        if (standby_known && standby_words[w][32 * half +: 32] == map.words[w][32 * half +: 32]) continue;
        addresses.push_back(12'(8 * w + 4 * half));
        values.push_back(map.words[w][32 * half +: 32]);
      end
    end
    for (int o = 0; o < PORTS; o++) begin
      addresses.push_back(REG_STANDBY_CAP + 12'(4 * o));
      values.push_back(32'(map.capacity[o]));
    end

    // the offsets the table was made for, so the swap releases the ports
    for (int p = 0; p < PORTS; p++) begin
      addresses.push_back(REG_STANDBY_OFFSET + 12'(4 * p));
      values.push_back(32'(map.offset[p]));
    end
    ahb_write_burst(addresses, values);
    standby_words = map.words;
    standby_known = 1'b1;
  endtask

  task automatic request_swap(xc_map map, longint grid, bit expect_apply);
    bit differs;
    logic [31:0] rdata;
    differs = 1'b0;
    for (int o = 0; o < PORTS; o++)
      if (map.active_capacity(o) != active_map.active_capacity(o)) differs = 1'b1;
    if (!differs) fail($sformatf("bench: table %s changes no capacity", map.name));
    swap_map = map;
    swap_grid = grid;
    swap_expect = expect_apply;
    swap_applied_grid = -1;
    swap_open = 1'b1;
    ahb_write(REG_SWAP, 32'(grid & 16'hFFFF));
    ahb_expect_value(REG_SWAP, 32'h0000_FFFF, 32'(grid & 16'hFFFF), "SWAP");
  endtask

  task automatic wait_swap_idle();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      ahb_read(REG_STATUS, status);
      tries++;
    end while (status[STATUS_SWAP_PENDING] && tries < 2000);
    if (status[STATUS_SWAP_PENDING]) fail("SWAP_PENDING never clears");
  endtask

  task automatic check_active_registers();
    logic [31:0] value;
    ahb_expect_value(REG_STATUS, 32'h1, 32'(active_index), "STATUS.ACTIVE_IDX");
    for (int o = 0; o < PORTS; o++) begin
      ahb_read(REG_ACTIVE_CAP + 12'(4 * o), value);
      if (int'(value[6:0]) != active_map.capacity[o] && int'(value[6:0]) != active_map.active_capacity(o))
        fail($sformatf("ACTIVE_CAP[%0d] reads %0d, expected %0d", o, value[6:0], active_map.capacity[o]));
    end
  endtask

  // wait for the outcome of the open swap and check what software sees
  task automatic finish_swap();
    logic [31:0] irq;
    longint grid;
    bit expect_apply;
    grid = swap_grid;
    expect_apply = swap_expect;
    wait_swap_idle();
    ahb_read(REG_IRQ_STATUS, irq);
    if (expect_apply && (!irq[IRQ_SWAP_DONE] || irq[IRQ_SWAP_REFUSED]))
      fail($sformatf("swap for grid %0d: IRQ_STATUS %h, expected SWAP_DONE", grid, irq));
    if (!expect_apply && (!irq[IRQ_SWAP_REFUSED] || irq[IRQ_SWAP_DONE]))
      fail($sformatf("swap for grid %0d: IRQ_STATUS %h, expected SWAP_REFUSED", grid, irq));
    ahb_write(REG_IRQ_STATUS, 32'h0000_0060);
    if (expect_apply) begin
      wait_output_grid(grid);
      if (swap_applied_grid != grid && !allow_slips)
        fail($sformatf("swap named for grid %0d applied at grid %0d", grid, swap_applied_grid));
      for (int p = 0; p < PORTS; p++)
        if (port_sending[p])
          ahb_expect_value(REG_PORT_STATUS + 12'(4 * p), 32'h200, model.quarantined(p) ? 32'h200 : 32'h0, $sformatf("PORT_STATUS[%0d].QUARANTINED after a swap", p));
    end else begin
      swap_open = 1'b0;
    end
    check_active_registers();
  endtask

  task automatic swap_now(xc_map map, int ahead);
    load_config(map);
    if (timer_slot() > 40) wait_timer_slot(4);
    request_swap(map, timer_now() + ahead, 1'b1);
    finish_swap();
  endtask

  function automatic void fill_capacity(ref int capacity [PORTS], input int value);
    foreach (capacity[o]) capacity[o] = value;
  endfunction

  function automatic xc_map new_table(string name, int capacity [PORTS]);
    xc_map map;
    string reason;
    map = random_map(name, rng, port_offset, capacity);
    reason = map.rule_break(port_offset, 1'b0);
    if (reason != "") fail({"bench: table ", name, " breaks a rule: ", reason});
    return map;
  endfunction

  // disable every entry that reads a port
  function automatic void drop_source(xc_map map, int port);
    entry_t e;
    for (int j = 0; j < SLOTS; j++)
      for (int o = 0; o < PORTS; o++) begin
        e = map.entry(o, j);
        if (e.enable && e.port == port) map.set_entry(o, j, 16'h0000);
      end
  endfunction

  // take whole slots from another table, which keeps both rules of each slot
  function automatic void take_slots(xc_map map, xc_map donor, int first, int count);
    for (int j = first; j < first + count; j++) begin
      map.words[2 * j] = donor.words[2 * j];
      map.words[2 * j + 1] = donor.words[2 * j + 1];
    end
  endfunction

  // a capacity change, so that the bench sees from eg_cap when the swap applies
  function automatic void step_capacity(xc_map map);
    map.capacity[7] = active_map.capacity[7] == 60 ? 61 : 60;
  endfunction

  // A source slot read with phase 1 at the port's offset, and another offset
  // at which that phase reads it before it is written, so that output slot 3
  // would carry the word of two grids earlier. The new offset leaves the slot
  // at t of 76 or more, so the stale word was written 12 slot times or more
  // after the grid boundary.
  function automatic bit race_source(int offset, output int slot, output int moved);
    for (int attempt = 0; attempt < 2000; attempt++) begin
      moved = rng.below(SLOTS);
      slot = rng.below(SLOTS);
      if (moved != offset && read_phase(offset, slot) == 1 && read_phase(moved, slot) == 0 && moved + slot >= 76) return 1'b1;
    end
    return 1'b0;
  endfunction

  // restart a port's sender at another offset, inside its running grid or after a missed start
  task automatic move_port(int port, int offset, bit late, output longint start_cycle);
    int current;
    int shift;
    current = int'((port_next_start[port] - model.timer_base) & 63);
    shift = late ? (offset - current + SLOTS) % SLOTS : (current - offset + SLOTS) % SLOTS;
    if (shift == 0 || (!late && shift > 60))
      fail($sformatf("bench: port %0d cannot move %s from offset %0d to %0d", port, late ? string'("late") : string'("early"), current, offset));
    do @(negedge clk_rad); while (port_next_start[port] - rad_cycle < (late ? 8 : shift + 3));
    start_cycle = late ? port_next_start[port] + shift : port_next_start[port] - shift;
    port_next_start[port] = start_cycle;
    model.quarantine(port, start_cycle);
    release_idle_max[port] = -FOREVER;
    release_valid_min[port] = FOREVER;
    align_errors_expected[port]++;
    port_offset[port] = offset;
    note($sformatf("port %0d restarts %s at timer grid %0d slot %0d, offset %0d to %0d", port, late ? string'("late") : string'("early"),
                   model.timer_grid(start_cycle), offset, current, offset));
  endtask

  task automatic wait_cycle(longint cycle);
    while (rad_cycle < cycle) @(posedge clk_rad);
  endtask

  // power on, lock the ports, learn the timer and swap in a first table
  task automatic bring_up(int capacity [PORTS]);
    xc_map map;
    power_on();
    synchronize();
    map = new_table("first", capacity);
    swap_now(map, 2);
  endtask

  // counters
  int crc_errors_expected [PORTS];
  int align_errors_expected [PORTS];
  bit align_at_least [PORTS];

  task automatic check_counters(bit check_conflicts, bit check_slips);
    logic [31:0] value;
    for (int p = 0; p < PORTS; p++) begin
      ahb_read(REG_CRC_ERR_COUNT + 12'(4 * p), value);
      if (int'(value[15:0]) != counter_value(crc_errors_expected[p]))
        fail($sformatf("CRC_ERR_COUNT[%0d] reads %0d, expected %0d", p, value[15:0], counter_value(crc_errors_expected[p])));
      ahb_read(REG_ALIGN_ERR_COUNT + 12'(4 * p), value);
      if (align_at_least[p] && int'(value[15:0]) < counter_value(align_errors_expected[p]))
        fail($sformatf("ALIGN_ERR_COUNT[%0d] reads %0d, expected at least %0d", p, value[15:0], counter_value(align_errors_expected[p])));
      if (!align_at_least[p] && int'(value[15:0]) != counter_value(align_errors_expected[p]))
        fail($sformatf("ALIGN_ERR_COUNT[%0d] reads %0d, expected %0d", p, value[15:0], counter_value(align_errors_expected[p])));
      if (!underrun_unknown) begin
        ahb_read(REG_UNDERRUN_COUNT + 12'(4 * p), value);
        if (int'(value[15:0]) != counter_value(underrun_grids[p]))
          fail($sformatf("UNDERRUN_COUNT[%0d] reads %0d, expected %0d", p, value[15:0], counter_value(underrun_grids[p])));
      end
      if (check_conflicts) begin
        ahb_read(REG_CONFLICT_COUNT + 12'(4 * p), value);
        if (int'(value[15:0]) != counter_value(conflicts_expected[p]))
          fail($sformatf("CONFLICT_COUNT[%0d] reads %0d, expected %0d", p, value[15:0], counter_value(conflicts_expected[p])));
      end
    end
    if (check_slips) begin
      ahb_read(REG_SLIP_COUNT, value);
      if (int'(value[15:0]) != counter_value(skipped_grids))
        fail($sformatf("SLIP_COUNT reads %0d, expected %0d", value[15:0], counter_value(skipped_grids)));
    end
  endtask

  task automatic check_irq(input logic [7:0] expected, input logic [7:0] care, input string when);
    logic [31:0] value;
    ahb_read(REG_IRQ_STATUS, value);
    if ((value[7:0] & care) != (expected & care))
      fail($sformatf("IRQ_STATUS %b %s, expected %b under mask %b", value[7:0], when, expected, care));
  endtask

  task automatic measure(int grids, output real pct);
    measure_target = grids;
    measure_grids = 0;
    measure_done = 1'b0;
    measuring = 1'b1;
    wait_grids(grids + 2);
    if (!measure_done) begin
      fail("throughput window did not close");
      measuring = 1'b0;
    end
    pct = measured_pct;
  endtask

  // runs
  task automatic run_workload();
    int capacity [PORTS];
    real pct;
    fill_capacity(capacity, FULL_CAPACITY);
    bring_up(capacity);
    wait_grids(2);
    measure(24, pct);
    $display("FIGURE throughput_pct %0.2f", pct);
    if (pct < 100.0) fail($sformatf("sustained egress rate %0.2f%%, expected 100%%", pct));
    wait_grids(1);
    check_counters(1'b1, 1'b1);
    check_irq(8'h00, 8'h7F, "after the workload");
  endtask

  task automatic run_remap();
    int capacity [PORTS];
    xc_map first;
    xc_map moved;
    xc_map back;
    xc_map keep;
    xc_map changed;
    xc_map kept;
    int target;
    int out;
    int port [2];
    int slot [2];
    int low;
    fill_capacity(capacity, FULL_CAPACITY);
    power_on();
    synchronize();

    // one source of each phase, moved between slots 0 and 63 of one output
    for (int i = 0; i < 2; i++) begin
      do begin
        port[i] = rng.below(PORTS);
        slot[i] = rng.below(SLOTS);
      end while (read_phase(port_offset[port[i]], slot[i]) != 1 - i);
    end
    out = rng.below(PORTS);
    low = (out + 1 + rng.below(PORTS - 1)) % PORTS;
    capacity[low] = 40;
    first = new_table("first", capacity);
    place_source(first, rng, port_offset, out, 0, port[0], slot[0]);
    place_source(first, rng, port_offset, out, 63, port[1], slot[1]);
    note($sformatf("remap of port %0d slot %0d (phase 1) and port %0d slot %0d (phase 0) on output %0d",
                   port[0], slot[0], port[1], slot[1], out));
    swap_now(first, 2);
    wait_grids(2);

    for (int round = 0; round < 4; round++) begin
      capacity[(out + 1 + round) % PORTS] = 20 + 10 * round;
      moved = new_table($sformatf("moved%0d", round), capacity);
      place_source(moved, rng, port_offset, out, round % 2 ? 0 : 63, port[0], slot[0]);
      place_source(moved, rng, port_offset, out, round % 2 ? 63 : 0, port[1], slot[1]);
      place_source(moved, rng, port_offset, (out + 4) % PORTS, round % 2 ? 63 : 0, port[0], slot[0]);
      if (moved.rule_break(port_offset, 1'b0) != "") fail({"bench: ", moved.rule_break(port_offset, 1'b0)});
      load_config(moved);
      wait_timer_slot(6);
      request_swap(moved, timer_now() + 1, 1'b1);
      finish_swap();
      wait_grids(2);
    end

    back = first.copy("back");
    back.capacity[(out + 5) % PORTS] = 45;
    swap_now(back, 2);
    wait_grids(3);

    // A standby table that no write touches across two swaps must keep its
    // contents. The last table write before the middle swap changes the last
    // half of the last word, which the final swap then reads back.
    target = 6 + rng.below(2);
    keep = back.copy("keep");
    keep.capacity[target] = FULL_CAPACITY;
    keep.capacity[0] = 35;
    place_source(keep, rng, port_offset, target, 63, port[0], slot[0]);
    changed = keep.copy("changed");
    changed.capacity[1] = 25;
    changed.set_entry(target, 63, 16'h0000);
    if (changed.words[127][63:32] == back.words[127][63:32]) fail("bench: the changed table leaves the last table half as it was");
    swap_now(keep, 2);
    swap_now(changed, 2);
    kept = keep.copy("kept");
    kept.capacity[1] = 30;
    swap_now(kept, 2);
    wait_grids(3);
    check_counters(1'b1, 1'b1);
  endtask

  task automatic run_phase();
    int capacity [PORTS];
    real pct;
    fill_capacity(capacity, FULL_CAPACITY);
    bring_up(capacity);
    for (int step = 0; step < 8; step++) begin
      if (step > 0) begin
        @(negedge clk_core);
        core_advance_ns = 0.25;
      end
      wait_grids(2);
      measure(4, pct);
      note($sformatf("clk_core advanced %0.2f ns: rate %0.2f%%", 0.25 * step, pct));
      if (pct < 100.0) fail($sformatf("rate %0.2f%% with clk_core advanced %0.2f ns", pct, 0.25 * step));
    end
    check_counters(1'b1, 1'b1);
  endtask

  task automatic run_drift();
    int capacity [PORTS];
    real pct;
    logic [31:0] value;
    int drift_ppm;
    fill_capacity(capacity, FULL_CAPACITY);
    allow_slips = core_ppm > 0;

    // After a slip the next grid starts with no lag, which then grows by
    // 128 core cycles times the frequency error per grid. Another slip needs
    // more than LAG_MAX cycles of it, one of which may come from the tick
    // synchronizer.
    if (core_ppm > 0) slip_spacing_min = int'($floor(real'(LAG_MAX - 1) / (128.0 * real'(core_ppm) * 1.0e-6)));
    bring_up(capacity);
    measure(40, pct);
    note($sformatf("clk_core %0d ppm: %0d slips at least %0d grids apart, rate %0.2f%%, output grids start %0d to %0d cycles after the tick",
                   core_ppm, slip_events, slip_spacing_min, pct, latency_min, latency_max));
    if (core_ppm > 0 && slip_events == 0) fail("clk_core below twice clk_rad gave no slip");
    if (core_ppm <= 0 && pct < 100.0) fail($sformatf("rate %0.2f%% with clk_core %0d ppm", pct, core_ppm));

    // A slip is counted when the core gives up a grid, which is a grid before
    // the output shows the gap, so the counters are compared only after
    // clk_core is back at its period and the last gap has reached the output.
    drift_ppm = core_ppm;
    core_ppm = 0;
    wait_grids(3);
    check_counters(1'b1, 1'b1);
    check_irq(drift_ppm > 0 ? 8'h02 : 8'h00, 8'h7F, "after drift");
  endtask

  task automatic run_underrun();
    int capacity [PORTS];
    real pct;
    int underruns;
    fill_capacity(capacity, FULL_CAPACITY);
    bring_up(capacity);
    wait_grids(1);
    allow_underrun = 1'b1;
    allow_slips = 1'b1;
    core_scale = 1.2;
    wait_grids(8);
    core_scale = 1.0;
    wait_grids(3);
    allow_underrun = 1'b0;
    allow_slips = 1'b0;
    measure(4, pct);
    if (pct < 100.0) fail($sformatf("rate %0.2f%% after clk_core returned to its period", pct));
    underruns = 0;
    foreach (underrun_grids[o]) underruns += underrun_grids[o];
    note($sformatf("clk_core 20%% slow: %0d slips, %0d underrun grids", slip_events, underruns));
    if (underruns == 0) fail("clk_core 20% slow gave no underrun");
    check_counters(1'b1, 1'b1);
    check_irq(8'h12, 8'h7F, "after underruns");
  endtask

  task automatic core_reset(int hold_ns, bit cancel_seen_in_reset = 1'b0);
    logic [31:0] rdata;
    bit error;
    int tries;
    logic [31:0] status;
    realtime released;
    disturbed = 1'b1;
    crc_zero_due = 1'b1;
    pre_flush_starts = 1;
    if (swap_open) swap_expect = 1'b0;
    rst_core_n = 1'b0;
    released = $realtime + real'(hold_ns);

    // the pending swap is cancelled while rst_core_n is still low
    if (cancel_seen_in_reset) begin
      repeat (4) @(posedge hclk);
      ahb_expect_value(REG_STATUS, 32'h1 << STATUS_SWAP_PENDING | 32'h1 << STATUS_CORE_BUSY, 32'h1 << STATUS_CORE_BUSY,
                       "STATUS.SWAP_PENDING and CORE_BUSY with rst_core_n held");
      check_irq(8'h40, 8'h60, "with rst_core_n held over a pending swap");
      if ($realtime > released) fail("bench: rst_core_n hold too short for the checks inside it");
    end
    #(released - $realtime);
    @(posedge hclk);
    #0.5;
    rst_core_n = 1'b1;
    ahb_access(1'b1, REG_STANDBY_CAP, 3'd2, 32'd5, rdata, error, 1'b1, 1'b1);
    if (!error) fail("STANDBY_CAP write in the first hclk cycle after a core reset ended OKAY");
    tries = 0;
    do begin
      ahb_read(REG_STATUS, status);
      tries++;
    end while (status[STATUS_CORE_BUSY] && tries < 500);
    if (status[STATUS_CORE_BUSY]) fail("CORE_BUSY never clears after a core reset");
    for (int i = 0; i < 6 && disturbed; i++) wait_grids(1);
    if (disturbed) fail("no grid with a cleared eg_crc after a core reset");
  endtask

  task automatic run_reset_core();
    int capacity [PORTS];
    int positions [8] = '{1, 6, 11, 19, 26, 34, 45, 57};
    xc_map spare;
    logic [31:0] value;
    fill_capacity(capacity, FULL_CAPACITY);
    bring_up(capacity);
    wait_grids(2);
    for (int i = 0; i < 8; i++) begin
      if (i == 3) begin
        capacity[2] = 30;
        spare = new_table("cancelled", capacity);
        load_config(spare);
        request_swap(spare, timer_now() + 12, 1'b1);
      end
      do @(negedge clk_rad); while (!(out_running && out_slot == positions[i]));
      #0.3;
      note($sformatf("rst_core_n at output slot %0d", positions[i]));
      core_reset(10 + 4 * i);
      if (i == 3) finish_swap();
      ahb_expect_value(REG_STANDBY_CAP, 32'h7F, 32'(capacity[0]), "STANDBY_CAP[0] after the refused write");
      wait_grids(2);
    end

    // The flush ends with the write pointers cleared as flush_core falls, so
    // the reset is repeated at eight phases of clk_core against clk_rad. No
    // grid may start before the first one issued after the flush.
    for (int step = 0; step < 8; step++) begin
      int slot;
      if (step > 0) begin
        @(negedge clk_core);
        core_advance_ns = 0.25;
      end
      slot = rng.range(2, 61);
      do @(negedge clk_rad); while (!(out_running && out_slot == slot));
      #0.3;
      note($sformatf("rst_core_n at output slot %0d, clk_core advanced %0.2f ns", slot, 0.25 * step));
      core_reset(4 + 2 * step);
      wait_grids(1);
    end

    check_active_registers();
    check_counters(1'b1, 1'b1);
  endtask


  // A core reset between a swap applying and SWAP_DONE undoes the swap, while
  // the rad side keeps a quarantine release that it has already taken
  // (Halmstad-XC design review, D3). The released port is then read under a
  // table made for its previous offset. The reset falls 4.5, 6.5 and 8.5 ns
  // after the timer edge that starts the swap's grid, after the apply (at
  // most 4 ns) and before SWAP_DONE (11 ns at the earliest).
  task automatic undone_release();
    real delays [3] = '{4.5, 6.5, 8.5};
    xc_map quiet;
    xc_map stale;
    xc_map fresh;
    int port;
    int slot;
    int moved;
    int previous [PORTS];
    int tries;
    longint start_cycle;
    longint boundary;
    logic [31:0] value;
    bit completed;
    for (int trial = 0; trial < 3; trial++) begin
      tries = 0;
      do begin
        port = rng.below(PORTS);
        tries++;
      end while (!race_source(port_offset[port], slot, moved) && tries < 50);
      if (tries >= 50) fail("bench: no port offset leaves a source slot to race");

      // the active table leaves the port alone while it moves
      quiet = active_map.copy($sformatf("without the moved port %0d", trial));
      drop_source(quiet, port);
      quiet.offset = port_offset;
      step_capacity(quiet);
      swap_now(quiet, 2);
      previous = port_offset;
      move_port(port, moved, 1'b1, start_cycle);
      wait_cycle(start_cycle + 130);

      // a table made for the previous offset leaves the port quarantined
      stale = quiet.copy($sformatf("previous offset %0d", trial));
      place_source(stale, rng, previous, 4, 3, port, slot);
      stale.offset = previous;
      step_capacity(stale);
      swap_now(stale, 2);
      wait_grids(1);

      fresh = stale.copy($sformatf("new offset %0d", trial));
      place_source(fresh, rng, port_offset, 4, 3, port, slot);
      fresh.offset = port_offset;
      step_capacity(fresh);
      if (fresh.rule_break(port_offset, 1'b0) != "") fail({"bench: ", fresh.rule_break(port_offset, 1'b0)});
      load_config(fresh);
      wait_timer_slot(8);
      request_swap(fresh, timer_now() + 2, 1'b1);
      boundary = model.timer_base + 64 * swap_grid + 1;
      while (rad_cycle < boundary - 1) @(negedge clk_rad);
      @(posedge clk_rad);
      #(delays[trial]);
      note($sformatf("rst_core_n %0.1f ns after the timer starts grid %0d, port %0d read at slot %0d under table %s",
                     delays[trial], swap_grid, port, slot, stale.name));
      model.release_quarantine(swap_grid, fresh.offset, 1'b0);
      swap_undone = 1'b1;
      core_reset(10);

      // the outcome, as software sees it
      wait_swap_idle();
      ahb_read(REG_IRQ_STATUS, value);
      ahb_write(REG_IRQ_STATUS, 32'h0000_0060);
      completed = swap_applied_grid > swap_grid;
      if (value[IRQ_SWAP_DONE] || !value[IRQ_SWAP_REFUSED])
        fail($sformatf("rst_core_n %0.1f ns after grid %0d began: IRQ_STATUS %h, expected SWAP_REFUSED", delays[trial], swap_grid, value));
      if (completed)
        fail($sformatf("rst_core_n %0.1f ns after grid %0d began: table %s stays active, expected the swap undone", delays[trial], swap_grid, fresh.name));
      swap_undone = 1'b0;
      swap_open = 1'b0;
      check_active_registers();
      ahb_read(REG_PORT_STATUS + 12'(4 * port), value);
      model.settle_release(port, !value[9]);
      note($sformatf("port %0d %s after the core reset", port, value[9] ? string'("quarantined") : string'("released")));
      wait_grids(3);

      // software asks for the swap again
      if (!completed) swap_now(fresh, 2);
      wait_grids(1);
    end
  endtask

  // Every port is quarantined and a swap made for the new offsets is undone by
  // a core reset 4.5 to 10.5 ns after the timer edge that starts its grid,
  // before SWAP_DONE can be raised (Halmstad-XC design review, D3). From about
  // 6.5 ns on, the release reaches the ports before the core's flush does, so
  // the flush has to withdraw it. The outcome is fixed: SWAP_REFUSED, the old
  // table active, every port quarantined and only idle words from it.
  task automatic withdrawn_release();
    real delays [5] = '{4.5, 6.5, 7.5, 8.5, 10.5};
    xc_map earlier;
    xc_map quiet;
    xc_map stale;
    xc_map fresh;
    int previous [PORTS];
    longint start_cycle;
    longint latest;
    longint boundary;
    logic [31:0] value;

    // every port moves while no table reads it
    earlier = active_map;
    previous = port_offset;
    quiet = active_map.copy("without any port");
    for (int p = 0; p < PORTS; p++) drop_source(quiet, p);
    step_capacity(quiet);
    swap_now(quiet, 2);
    latest = 0;
    for (int p = 0; p < PORTS; p++) begin
      move_port(p, (port_offset[p] + rng.range(1, SLOTS - 1)) % SLOTS, 1'b1, start_cycle);
      if (start_cycle > latest) latest = start_cycle;
    end
    wait_cycle(latest + 130);

    // the table from before reads every port again, which stays quarantined
    stale = earlier.copy("previous offsets");
    stale.offset = previous;
    swap_now(stale, 2);
    wait_grids(1);

    fresh = new_table("new offsets", stale.capacity);
    step_capacity(fresh);
    foreach (delays[i]) begin
      load_config(fresh);
      wait_timer_slot(8);
      request_swap(fresh, timer_now() + 2, 1'b1);
      boundary = model.timer_base + 64 * swap_grid + 1;
      while (rad_cycle < boundary - 1) @(negedge clk_rad);
      @(posedge clk_rad);
      #(delays[i]);
      note($sformatf("rst_core_n %0.1f ns after the timer starts grid %0d, with a swap that releases every port", delays[i], swap_grid));
      swap_undone = 1'b1;
      core_reset(10);

      wait_swap_idle();
      ahb_read(REG_IRQ_STATUS, value);
      ahb_write(REG_IRQ_STATUS, 32'h0000_0060);
      if (value[IRQ_SWAP_DONE] || !value[IRQ_SWAP_REFUSED])
        fail($sformatf("rst_core_n %0.1f ns after grid %0d began: IRQ_STATUS %h, expected SWAP_REFUSED", delays[i], swap_grid, value));
      if (swap_applied_grid > swap_grid)
        fail($sformatf("rst_core_n %0.1f ns after grid %0d began: table %s stays active, expected the swap undone", delays[i], swap_grid, fresh.name));
      swap_undone = 1'b0;
      swap_open = 1'b0;
      check_active_registers();
      for (int p = 0; p < PORTS; p++)
        ahb_expect_value(REG_PORT_STATUS + 12'(4 * p), 32'h33F, 32'h300 | 32'(port_offset[p]),
                         $sformatf("PORT_STATUS[%0d] after rst_core_n %0.1f ns into the grid of an undone swap", p, delays[i]));
      wait_grids(2);
    end

    swap_now(fresh, 2);
    wait_grids(2);
    check_counters(1'b1, 1'b1);
  endtask

  // a start at the second clk_rad edge after release is dropped and one at the third is taken
  task automatic rad_reset(int hold_cycles, int port);
    logic [31:0] rdata;
    bit error;
    int late;
    longint released;
    late = (port + 1) % PORTS;
    if (swap_open) swap_expect = 1'b0;
    @(posedge clk_rad);
    #0.5;
    rst_rad_n = 1'b0;
    rad_reset_seen();
    foreach (underrun_grids[o]) underrun_grids[o] = 0;
    foreach (crc_errors_expected[p]) crc_errors_expected[p] = 0;
    foreach (align_errors_expected[p]) align_errors_expected[p] = 0;

    // a long reset is seen on hclk while it lasts
    if (hold_cycles >= 20) begin
      wait_rad(8);
      ahb_expect_value(REG_STATUS, 32'h1 << STATUS_RAD_RESET, 32'h1 << STATUS_RAD_RESET, "STATUS.RAD_RESET during rst_rad_n");
      ahb_expect_error(1'b0, REG_PORT_STATUS + 12'(4 * port), 3'd2, "PORT_STATUS read during rst_rad_n");
      hold_cycles -= 8;
    end
    wait_rad(hold_cycles);
    #0.1;
    released = rad_cycle + 1;
    port_next_start[port] = released + 1;
    port_next_start[late] = released + 2;
    @(posedge clk_rad);
    #0.4;
    rst_rad_n = 1'b1;
    rad_release_cycle = rad_cycle;
    ahb_access(1'b0, REG_PORT_STATUS + 12'(4 * port), 3'd2, 32'h0, rdata, error, 1'b1, 1'b1);
    // PORT_STATUS reaches hclk through a synchronizer, so a read this early
    // may still show the port as it was before a short reset, never a mix
    if (!error && rdata[8] && int'(rdata[5:0]) != port_offset[port])
      fail($sformatf("PORT_STATUS read in the first hclk cycle after a rad reset shows offset %0d, neither the old %0d nor a reset port (%h)",
                     rdata[5:0], port_offset[port], rdata));
    while (rad_cycle < released + 30) @(posedge clk_rad);
    do begin
      ahb_access(1'b0, REG_PORT_STATUS + 12'(4 * late), 3'd2, 32'h0, rdata, error);
    end while (error && rad_cycle < released + 60);
    if (error || !rdata[8]) fail($sformatf("port %0d with a start on the third clk_rad edge after a rad reset is not locked (%h)", late, rdata));
    ahb_access(1'b0, REG_PORT_STATUS + 12'(4 * port), 3'd2, 32'h0, rdata, error);
    if (error || rdata[8]) fail($sformatf("port %0d with a start on the second clk_rad edge after a rad reset is locked (%h)", port, rdata));
  endtask

  task automatic ahb_reset();
    logic [31:0] value;
    int tries;
    @(posedge hclk);
    #1;
    rst_ahb_n = 1'b0;
    repeat (2) @(posedge hclk);
    ahb_expect_value(REG_ID, 32'hFFFF_FFFF, 32'h0, "ID while rst_ahb_n is low");
    @(posedge hclk);
    #1;
    rst_ahb_n = 1'b1;
    @(posedge hclk);
    ahb_write(REG_IRQ_ENABLE, 32'h0000_0044);
    ahb_expect_value(REG_IRQ_ENABLE, 32'hFF, 32'h44, "IRQ_ENABLE written on the third hclk edge after reset");
    ahb_write(REG_IRQ_ENABLE, 32'h0);
    tries = 0;
    do begin
      ahb_read(REG_STATUS, value);
      tries++;
    end while (value[STATUS_RELOAD_BUSY] && tries < 500);
    if (value[STATUS_RELOAD_BUSY]) fail("RELOAD_BUSY never clears after an AHB reset");
  endtask

  task automatic run_reset_rad();
    int capacity [PORTS];
    xc_map map;
    logic [31:0] value;
    watchdog_us = 100.0;
    fill_capacity(capacity, FULL_CAPACITY);
    bring_up(capacity);
    wait_grids(2);

    // one-cycle rst_rad_n with a swap pending
    capacity[5] = 17;
    map = new_table("cancelled", capacity);
    load_config(map);
    request_swap(map, timer_now() + 10, 1'b1);
    wait_rad(rng.range(5, 60));
    note("one-cycle rst_rad_n");
    rad_reset(0, 0);
    finish_swap();
    synchronize();
    capacity[6] = 50;
    swap_now(new_table("after one cycle", capacity), 2);
    wait_grids(3);

    // long rst_rad_n
    wait_rad(rng.range(5, 60));
    note("long rst_rad_n");
    rad_reset(23, 3);
    synchronize();

    // a standby offset that no longer matches keeps its port quarantined
    capacity[6] = 64;
    map = new_table("wrong offset", capacity);
    map.offset[2] = (port_offset[2] + 1 + rng.below(SLOTS - 1)) % SLOTS;
    swap_now(map, 2);
    wait_grids(2);
    ahb_expect_value(REG_PORT_STATUS + 12'h8, 32'h200, 32'h200, "PORT_STATUS[2].QUARANTINED after a swap made for another offset");
    capacity[6] = 40;
    swap_now(new_table("after long", capacity), 2);
    wait_grids(2);

    // rst_ahb_n alone with a CRC error counted and a swap pending
    port_bad_crc[4] = 1'b1;
    crc_errors_expected[4] = 1;
    wait_grids(3);
    capacity[1] = 9;
    map = new_table("dropped", capacity);
    load_config(map);
    request_swap(map, timer_now() + 10, 1'b1);
    swap_expect = 1'b0;
    note("rst_ahb_n alone");
    ahb_reset();
    ahb_expect_value(REG_STATUS, 32'h3, 32'(active_index), "STATUS after an AHB reset");
    ahb_expect_value(REG_TABLE_MASK, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "TABLE_MASK after an AHB reset");
    ahb_expect_value(REG_IRQ_STATUS, 32'hFF, 32'h0, "IRQ_STATUS after an AHB reset");
    check_active_registers();
    wait_output_grid(swap_grid + 2);
    swap_open = 1'b0;
    check_counters(1'b0, 1'b0);
    capacity[1] = 33;
    swap_now(new_table("last", capacity), 2);
    wait_grids(2);
  endtask

  // The outcome of the open swap as software reads it while rst_rad_n is
  // still low. The bench takes over a swap that stood, so that the eg_cap and
  // traffic checks after the reset follow what the block reports.
  task automatic take_outcome(input bit adopt, output bit done);
    logic [31:0] irq;
    wait_swap_idle();
    ahb_read(REG_IRQ_STATUS, irq);
    ahb_write(REG_IRQ_STATUS, 32'h0000_0060);
    done = irq[IRQ_SWAP_DONE];
    if (irq[IRQ_SWAP_DONE] == irq[IRQ_SWAP_REFUSED])
      fail($sformatf("swap for grid %0d: IRQ_STATUS %h, expected exactly one of SWAP_DONE and SWAP_REFUSED", swap_grid, irq));
    if (!adopt && !done)
      fail($sformatf("swap for grid %0d refused after output grid %0d left under table %s", swap_grid, swap_applied_grid, swap_map.name));
    if (adopt && done) begin
      standby_words = active_map.words;
      make_active(swap_map);
      active_index ^= 1;
    end
    check_active_registers();
  endtask

  // release times, in slot times after the timer edge that starts the swap's grid
  int release_idle_low = 1000;
  int release_idle_high = -1000;
  int release_valid_low = 1000;
  int release_valid_high = -1000;
  int release_ports = 0;
  int release_swaps = 0;

  function automatic void record_release(longint grid);
    longint begin_cycle;
    int slot;
    begin_cycle = model.timer_base + 64 * grid;
    for (int p = 0; p < PORTS; p++) begin
      if (release_idle_max[p] != -FOREVER) begin
        slot = int'(release_idle_max[p] - begin_cycle);
        if (slot < release_idle_low) release_idle_low = slot;
        if (slot > release_idle_high) release_idle_high = slot;
        release_ports++;
      end
      if (release_valid_min[p] != FOREVER) begin
        slot = int'(release_valid_min[p] - begin_cycle);
        if (slot < release_valid_low) release_valid_low = slot;
        if (slot > release_valid_high) release_valid_high = slot;
      end
    end
    release_swaps++;
  endfunction

  // The bench's own windows never read the first six slot times of a grid,
  // so output p reads port p at timer slots 0 to 11 in output slots 4 to 15,
  // with the phases of the permitted pairs. This shows when a release
  // reaches the port.
  function automatic void read_grid_start(xc_map map);
    int t;
    for (int p = 0; p < PORTS; p++)
      for (int slot = 0; slot < 12; slot++) begin
        t = slot >= port_offset[p] ? slot : slot + SLOTS;
        place_source(map, rng, port_offset, p, slot + 4, p, t - port_offset[p]);
        map.set_entry(p, slot + 4, encode_entry(1'b1, 1'(t < 66), p, t - port_offset[p], 5'd0));
      end
  endfunction

  // after a rad reset every port comes back quarantined and sends idle
  // words until a table made for its new offset releases it
  task automatic resume_after_rad_reset(int port, string name);
    xc_map fresh;
    rad_reset(6, port);
    synchronize();
    for (int p = 0; p < PORTS; p++)
      ahb_expect_value(REG_PORT_STATUS + 12'(4 * p), 32'h33F, 32'h300 | 32'(port_offset[p]), $sformatf("PORT_STATUS[%0d] after a rad reset", p));
    wait_grids(1);
    fresh = new_table(name, active_map.capacity);
    read_grid_start(fresh);
    step_capacity(fresh);
    swap_now(fresh, 2);
    wait_output_grid(swap_applied_grid + 3);
    record_release(swap_applied_grid);
  endtask

  // A swap is armed for the next grid and rst_rad_n falls at twelve phases
  // from 5.9 ns before to 2.9 ns after the timer edge that would start it
  // (Halmstad-XC design review, E7). The flush request rises with the reset
  // and the timer clears one clk_rad edge later, so the core sees the restart
  // no later than the grid change. A reset more than one clk_core period
  // before the edge must refuse the swap, and one after the core's first
  // table read of the grid, within 4 ns of the edge without lag, finds the
  // swap applied, which then stands (E6). The metastable capture of
  // a mixed Gray value by a first synchronizer stage cannot be produced in
  // this simulation.
  task automatic rad_reset_across_tick();
    real phases [12] = '{-5.9, -4.5, -3.2, -1.9, -1.45, -1.05, -0.6, -0.15, 0.3, 1.2, 2.1, 2.9};
    xc_map armed;
    longint boundary;
    bit done;
    int refused;
    refused = 0;
    for (int i = 0; i < 12; i++) begin
      armed = active_map.copy($sformatf("armed %0d", i));
      step_capacity(armed);
      load_config(armed);
      wait_timer_slot(8);
      request_swap(armed, timer_now() + 1, 1'b1);

      // the timer edge that starts grid G ends cycle timer_base + 64G
      boundary = model.timer_base + 64 * swap_grid + 1;
      while (rad_cycle < boundary - 5) @(negedge clk_rad);
      @(posedge clk_rad);
      #(8.0 + phases[i]);
      swap_open = 1'b0;
      rst_rad_n = 1'b0;
      note($sformatf("rst_rad_n %0.2f ns from the timer edge that starts grid %0d, with a swap armed for it", phases[i], swap_grid));
      take_outcome(1'b1, done);
      if (done && phases[i] < -period_ns)
        fail($sformatf("rst_rad_n %0.2f ns from the timer edge that starts grid %0d: SWAP_DONE, expected SWAP_REFUSED", phases[i], swap_grid));
      if (!done && phases[i] > 4.0)
        fail($sformatf("rst_rad_n %0.2f ns from the timer edge that starts grid %0d: SWAP_REFUSED, expected SWAP_DONE", phases[i], swap_grid));
      if (!done) refused++;
      resume_after_rad_reset(i % PORTS, $sformatf("after rad reset %0d", i));
    end
    note($sformatf("rst_rad_n across the tick: %0d of 12 swaps refused", refused));
  endtask

  // A rad reset 5.5 to 19.5 ns after the timer edge that starts the grid of a
  // swap, once the swap has applied in the core (Halmstad-XC design review,
  // E6). SWAP_DONE is reported and the swap stands, as ACTIVE_IDX, ACTIVE_CAP
  // and eg_cap must show, while every port stays quarantined until the next
  // swap.
  task automatic rad_reset_after_apply();
    real delays [3] = '{5.5, 12.5, 19.5};
    xc_map armed;
    longint boundary;
    bit pending;
    bit done;
    for (int trial = 0; trial < 3; trial++) begin
      armed = active_map.copy($sformatf("applied %0d", trial));
      step_capacity(armed);
      load_config(armed);
      wait_timer_slot(8);
      request_swap(armed, timer_now() + 1, 1'b1);
      boundary = model.timer_base + 64 * swap_grid + 1;
      while (rad_cycle < boundary - 1) @(negedge clk_rad);
      @(posedge clk_rad);
      #(delays[trial]);

      // output grid G may have begun under the new table already
      pending = swap_open;
      swap_open = 1'b0;
      rst_rad_n = 1'b0;
      take_outcome(pending, done);
      if (pending && !done)
        fail($sformatf("rst_rad_n %0.1f ns after the timer starts grid %0d: SWAP_REFUSED, expected SWAP_DONE", delays[trial], swap_grid));
      note($sformatf("rst_rad_n %0.1f ns after the timer starts grid %0d: %s%s", delays[trial], swap_grid,
                     done ? string'("SWAP_DONE") : string'("SWAP_REFUSED"), pending ? string'("") : string'(", grid sent under the new table")));
      resume_after_rad_reset((trial + 3) % PORTS, $sformatf("after applied %0d", trial));
    end
  endtask

  // IRQ_STATUS read back to back from the tick, giving the time from the tick
  // to the hclk edge that ends the first address phase that sees SWAP_DONE
  task automatic poll_swap_done(input realtime tick, output real delay);
    realtime seen_at;
    bit seen;
    int reads;
    seen = 1'b0;
    reads = 0;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_haddr = REG_IRQ_STATUS;
    while (!seen && reads < 40) begin
      @(posedge hclk);
      seen_at = $realtime;
      reads++;
      @(negedge hclk);
      if (!ahb_hreadyout || ahb_hresp) begin
        fail("IRQ_STATUS read ended with ERROR");
        break;
      end
      seen = ahb_hrdata[IRQ_SWAP_DONE];
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    if (!seen) fail($sformatf("SWAP_DONE not read within %0d hclk cycles of the tick", reads));
    if (seen && reads == 1) fail("bench: SWAP_DONE already set when polling began");
    delay = seen_at - tick;
  endtask

  // ten swaps at the next boundary, each with hclk 0.4 ns and clk_core 0.1 ns
  // further along against the timer, and the release times of the swaps above
  task automatic swap_done_window();
    xc_map tables [2];
    xc_map target;
    longint boundary;
    realtime tick;
    real delay;
    real delay_min;
    real delay_max;
    delay_min = 1000.0;
    delay_max = -1000.0;
    tables[0] = active_map;
    tables[1] = new_table("window", active_map.capacity);
    step_capacity(tables[1]);
    for (int i = 0; i < 10; i++) begin
      target = tables[(i + 1) % 2];
      load_config(target);
      wait_timer_slot(8);
      hclk_advance_ns = 0.4;
      core_advance_ns = 0.1;
      request_swap(target, timer_now() + 1, 1'b1);
      boundary = model.timer_base + 64 * swap_grid + 1;
      while (rad_cycle < boundary - 1) @(negedge clk_rad);
      @(posedge clk_rad);
      tick = $realtime;
      poll_swap_done(tick, delay);
      finish_swap();
      if (delay < delay_min) delay_min = delay;
      if (delay > delay_max) delay_max = delay;
    end
    note($sformatf("SWAP_DONE read from %0.2f to %0.2f ns after the timer edge that starts the swap's grid, %0d swaps", delay_min, delay_max, 10));
    note($sformatf("released ports sent idle words up to slot %0d to %0d and valid words from slot %0d to %0d of the swap's grid, %0d ports in %0d swaps",
                   release_idle_low, release_idle_high, release_valid_low, release_valid_high, release_ports, release_swaps));
    wait_grids(2);
    check_counters(1'b1, 1'b1);
  endtask

  // The snapshot request restarts at level 1 with rst_ahb_n, and the rad side
  // answers it at once with the port as it was before the move. That answer
  // is still waiting when the reset ends, so the first snapshot taken after
  // the reset is stale and must never show.
  task automatic ahb_reset_port_move(int port, int trial);
    longint start_cycle;
    logic [31:0] expected;
    int previous;
    int edge_count;
    int first_okay;
    int okay_reads;
    logic [31:0] value;
    int tries;

    previous = port_offset[port];
    ahb_expect_value(REG_PORT_STATUS + 12'(4 * port), 32'h13F, 32'h100 | 32'(port_offset[port]),
                     $sformatf("PORT_STATUS[%0d] before AHB reset %0d", port, trial));

    // move inside the reset, which falls at a random point of the snapshot handshake
    repeat (rng.below(6)) @(posedge hclk);
    @(posedge hclk);
    #1;
    rst_ahb_n = 1'b0;
    wait_rad(rng.below(SLOTS));
    move_port(port, (port_offset[port] + rng.range(1, SLOTS - 1)) % SLOTS, 1'b1, start_cycle);
    wait_cycle(start_cycle + 8);
    @(posedge hclk);
    #1;
    rst_ahb_n = 1'b1;
    expected = 32'h300 | 32'(port_offset[port]);

    // address phase on every edge from the third, each ERROR delaying the next by a cycle
    @(posedge hclk);
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_haddr = REG_PORT_STATUS + 12'(4 * port);
    edge_count = 3;
    first_okay = 0;
    okay_reads = 0;
    while (okay_reads < 8 && edge_count < 40) begin
      @(posedge hclk);
      @(negedge hclk);
      if (!ahb_hreadyout) begin
        @(posedge hclk);
        @(negedge hclk);
        edge_count += 2;
      end else begin
        if (first_okay == 0) first_okay = edge_count;
        okay_reads++;
        if ((ahb_hrdata & 32'h33F) != expected)
          fail($sformatf("PORT_STATUS[%0d] read on hclk edge %0d after AHB reset %0d reads %h, expected %h (offset %0d before the reset)",
                         port, edge_count, trial, ahb_hrdata & 32'h33F, expected, previous));
        edge_count++;
      end
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    if (first_okay == 0) fail($sformatf("PORT_STATUS[%0d] still ERROR %0d hclk edges after AHB reset %0d", port, edge_count, trial));
    else if (first_okay < 9 || first_okay > 12)
      fail($sformatf("first OKAY read of PORT_STATUS[%0d] on hclk edge %0d after AHB reset %0d, expected 9 to 12", port, first_okay, trial));
    note($sformatf("AHB reset %0d: port %0d moved to offset %0d, first OKAY read of PORT_STATUS on hclk edge %0d", trial, port,
                   port_offset[port], first_okay));

    // the next reset and swap need the reloads done
    tries = 0;
    do begin
      ahb_read(REG_STATUS, value);
      tries++;
    end while ((value[STATUS_RELOAD_BUSY] || value[STATUS_CORE_BUSY]) && tries < 500);
    if (value[STATUS_RELOAD_BUSY] || value[STATUS_CORE_BUSY]) fail("RELOAD_BUSY or CORE_BUSY never clears after an AHB reset");
  endtask

  // a port that no table reads, moved while rst_ahb_n is low at a few hclk phases
  task automatic ahb_reset_port_moves();
    xc_map quiet;
    int port;
    port = rng.below(PORTS);
    quiet = active_map.copy("without the port moved in AHB reset");
    drop_source(quiet, port);
    quiet.offset = port_offset;
    step_capacity(quiet);
    swap_now(quiet, 2);
    wait_grids(1);
    for (int trial = 0; trial < 4; trial++) ahb_reset_port_move(port, trial);
    release_port(port, $sformatf("port %0d back at %0d", port, port_offset[port]));
    check_counters(1'b1, 1'b1);
  endtask

  // rst_ahb_n swept across the grid boundary at which a pending swap applies
  task automatic ahb_reset_sweep();
    int capacity [PORTS];
    xc_map tables [2];
    xc_map target;
    int moved;
    int changed;
    longint start_cycle;
    longint boundary;
    logic [31:0] value;
    bit error;
    bit applied;
    int tries;
    int outcomes [2] = '{0, 0};
    real delay_ns;

    // two tables that never read the moved port, so its offset may change
    moved = rng.below(PORTS);
    changed = (moved + 1 + rng.below(PORTS - 1)) % PORTS;
    capacity = active_map.capacity;
    capacity[changed] = capacity[changed] == 40 ? 41 : 40;
    tables[0] = random_map("even", rng, port_offset, capacity, moved);
    tables[1] = tables[0].copy("odd");
    tables[1].capacity[changed] = 24;
    swap_now(tables[0], 2);
    wait_grids(1);
    swap_may_cancel = 1'b1;

    for (int trial = 0; trial < 9; trial++) begin
      delay_ns = 0.4 * real'(trial + 1);
      target = active_map == tables[0] ? tables[1] : tables[0];

      // a start five slots later or earlier quarantines the port
      while (port_next_start[moved] - rad_cycle < 20) @(posedge clk_rad);
      port_next_start[moved] += trial % 2 ? -5 : 5;
      start_cycle = port_next_start[moved];
      model.quarantine(moved, start_cycle);
      align_errors_expected[moved]++;
      port_offset[moved] = int'((start_cycle - model.timer_base) & 63);
      while (rad_cycle < start_cycle + 30) @(posedge clk_rad);
      ahb_expect_value(REG_PORT_STATUS + 12'(4 * moved), 32'h33F, 32'h300 | 32'(port_offset[moved]),
                       $sformatf("PORT_STATUS[%0d] after a move", moved));

      target.offset = port_offset;
      load_config(target);
      wait_timer_slot(8);
      request_swap(target, timer_now() + 1, 1'b1);

      // rst_ahb_n falls delay_ns after the timer edge that starts the swap's
      // grid. Offsets count from the edge that registers a start word, so that
      // timer edge is the one that ends cycle timer_base + 64G.
      boundary = model.timer_base + 64 * swap_grid + 1;
      while (rad_cycle < boundary - 1) @(negedge clk_rad);
      @(posedge clk_rad);
      #(delay_ns);
      rst_ahb_n = 1'b0;
      repeat (2) @(posedge hclk);
      #1;
      rst_ahb_n = 1'b1;
      @(posedge hclk);
      tries = 0;
      do begin
        ahb_read(REG_STATUS, value);
        tries++;
      end while ((value[STATUS_RELOAD_BUSY] || value[STATUS_CORE_BUSY]) && tries < 500);
      if (value[STATUS_RELOAD_BUSY] || value[STATUS_CORE_BUSY]) fail("RELOAD_BUSY or CORE_BUSY never clears after an AHB reset");
      if (value[STATUS_SWAP_PENDING]) fail("SWAP_PENDING after an AHB reset");

      // the swap either applied at its grid or not at all, and both copies agree
      wait_output_grid(swap_grid);
      if (swap_open) fail($sformatf("swap for grid %0d still open after the grid began", swap_grid));
      swap_open = 1'b0;
      applied = swap_applied_grid == swap_grid;
      outcomes[applied]++;
      note($sformatf("rst_ahb_n %0.1f ns after the timer starts grid %0d: swap %s", delay_ns, swap_grid, applied ? string'("applied") : string'("cancelled")));
      check_active_registers();
      check_irq(8'h00, 8'h60, "after an AHB reset across the swap boundary");

      // a swap that applied releases the port within 10 clk_rad cycles
      while (rad_cycle < boundary + 12) @(posedge clk_rad);
      tries = 0;
      do begin
        ahb_access(1'b0, REG_PORT_STATUS + 12'(4 * moved), 3'd2, 32'h0, value, error);
        tries++;
      end while (error && tries < 100);
      if (error) fail($sformatf("PORT_STATUS[%0d] still ERROR after an AHB reset", moved));
      else if (value[9] == applied)
        fail($sformatf("port %0d %s after a swap that %s (PORT_STATUS %h, STANDBY_OFFSET %0d)", moved,
                       value[9] ? string'("quarantined") : string'("released"), applied ? string'("applied") : string'("was cancelled"), value, target.offset[moved]));
    end
    swap_may_cancel = 1'b0;
    note($sformatf("AHB reset across the boundary: %0d swaps applied, %0d cancelled", outcomes[1], outcomes[0]));
  endtask

  task automatic run_swap();
    int capacity [PORTS];
    xc_map map;
    xc_map next;
    logic [31:0] value;
    bit error;
    watchdog_us = 60.0;
    for (int o = 0; o < PORTS; o++) capacity[o] = rng.range(40, 64);
    capacity[0] = 64;
    bring_up(capacity);
    wait_grids(1);

    // at the next grid boundary
    capacity[1] = 12;
    map = new_table("next boundary", capacity);
    load_config(map);
    wait_timer_slot(4);
    request_swap(map, timer_now() + 1, 1'b1);
    finish_swap();
    wait_grids(1);

    // standby writes while a swap is pending
    capacity[2] = 25;
    map = new_table("pending", capacity);
    load_config(map);
    request_swap(map, timer_now() + 10, 1'b1);
    ahb_expect_value(REG_STATUS, 32'h2, 32'h2, "STATUS.SWAP_PENDING");
    ahb_expect_error(1'b1, 12'h010, 3'd2, "TABLE write with a swap pending");
    ahb_expect_error(1'b1, 12'h3F4, 3'd0, "TABLE byte write with a swap pending");
    ahb_expect_error(1'b1, REG_STANDBY_CAP + 12'h8, 3'd2, "STANDBY_CAP write with a swap pending");
    ahb_expect_error(1'b1, REG_SWAP, 3'd2, "SWAP write with a swap pending");
    for (int o = 0; o < PORTS; o++)
      ahb_expect_value(REG_STANDBY_CAP + 12'(4 * o), 32'h7F, 32'(capacity[o]), "STANDBY_CAP with a swap pending");
    ahb_expect_value(REG_SWAP, 32'hFFFF, 32'(swap_grid & 16'hFFFF), "SWAP with a swap pending");
    finish_swap();
    wait_grids(1);

    // grids already passed
    capacity[3] = 7;
    map = new_table("refused", capacity);
    load_config(map);
    wait_timer_slot(24);
    request_swap(map, timer_now() - 3, 1'b0);
    finish_swap();
    wait_timer_slot(24);
    request_swap(map, timer_now(), 1'b0);
    finish_swap();
    wait_timer_slot(24);
    request_swap(map, timer_now() + 40000, 1'b0);
    finish_swap();
    wait_grids(2);

    // core reset with a swap pending
    request_swap(map, timer_now() + 10, 1'b1);
    wait_rad(rng.range(3, 60));
    note("rst_core_n with a swap pending");
    core_reset(80, 1'b1);
    finish_swap();
    wait_grids(2);

    // rad reset with a swap pending
    request_swap(map, timer_now() + 10, 1'b1);
    wait_rad(rng.range(3, 60));
    note("rst_rad_n with a swap pending");
    rad_reset(3, 5);
    finish_swap();
    synchronize();

    // ahb reset with a swap pending
    capacity[4] = 3;
    map = new_table("dropped", capacity);
    load_config(map);
    request_swap(map, timer_now() + 10, 1'b0);
    wait_rad(rng.range(3, 30));
    note("rst_ahb_n with a swap pending");
    ahb_reset();
    ahb_expect_value(REG_STATUS, 32'h3, 32'(active_index), "STATUS after an AHB reset");
    check_active_registers();
    wait_output_grid(swap_grid + 2);
    swap_open = 1'b0;

    // an ordinary swap still works
    capacity[4] = 64;
    next = new_table("final", capacity);
    swap_now(next, 2);
    wait_grids(2);

    ahb_reset_sweep();
    wait_grids(2);
    ahb_reset_far_swap();
    ahb_reset_after_apply();
    for (int round = 0; round < 2; round++) offset_race(round == 1);
    check_counters(1'b1, 1'b1);
  endtask

  // An AHB reset drops a swap named 14 grids ahead, and software then
  // rewrites the standby table and capacities. The core must never apply the
  // dropped swap, and no table write may reach the output.
  task automatic ahb_reset_far_swap();
    xc_map donor;
    xc_map dropped;
    xc_map written;
    xc_map later;
    donor = random_map("donor", rng, port_offset, active_map.capacity);
    dropped = active_map.copy("far");
    take_slots(dropped, donor, 0, 16);
    step_capacity(dropped);
    dropped.capacity[3] = 0;
    load_config(dropped);
    request_swap(dropped, timer_now() + 14, 1'b0);
    wait_grids(3);
    note($sformatf("rst_ahb_n with a swap pending for grid %0d", swap_grid));
    ahb_reset();
    ahb_expect_value(REG_STATUS, 32'h3, 32'(active_index), "STATUS after an AHB reset with a far swap pending");
    check_active_registers();

    donor = random_map("donor", rng, port_offset, active_map.capacity);
    written = active_map.copy("written after the AHB reset");
    take_slots(written, donor, 16, 16);
    written.capacity[3] = 5;
    load_config(written);
    wait_output_grid(swap_grid + 2);
    swap_open = 1'b0;
    ahb_expect_value(REG_STATUS, 32'h3, 32'(active_index), "STATUS after the grid of the dropped swap");
    check_active_registers();

    // more writes after that grid, then the written table is swapped in
    later = written.copy("written after the named grid");
    take_slots(later, donor, 32, 16);
    later.capacity[3] = 6;
    step_capacity(later);
    load_config(later);
    wait_grids(2);
    swap_now(later, 2);
    wait_grids(2);
  endtask

  // rst_ahb_n 1 ns or more after a swap applies: the swap stands, both copies
  // agree, and table writes after the reload go to the standby macro only
  task automatic ahb_reset_after_apply();
    xc_map donor;
    xc_map target;
    xc_map later;
    longint boundary;
    logic [31:0] value;
    int tries;
    real delay_ns;
    for (int trial = 0; trial < 2; trial++) begin
      delay_ns = 5.0 + real'(trial);
      donor = random_map("donor", rng, port_offset, active_map.capacity);
      target = active_map.copy($sformatf("applied %0d", trial));
      take_slots(target, donor, 0, 12);
      step_capacity(target);
      load_config(target);
      wait_timer_slot(8);
      request_swap(target, timer_now() + 1, 1'b1);
      boundary = model.timer_base + 64 * swap_grid + 1;
      while (rad_cycle < boundary - 1) @(negedge clk_rad);
      @(posedge clk_rad);
      #(delay_ns);
      rst_ahb_n = 1'b0;
      repeat (2) @(posedge hclk);
      #1;
      rst_ahb_n = 1'b1;
      @(posedge hclk);
      tries = 0;
      do begin
        ahb_read(REG_STATUS, value);
        tries++;
      end while ((value[STATUS_RELOAD_BUSY] || value[STATUS_CORE_BUSY]) && tries < 500);
      if (value[STATUS_RELOAD_BUSY] || value[STATUS_CORE_BUSY]) fail("RELOAD_BUSY or CORE_BUSY never clears after an AHB reset");
      if (value[STATUS_SWAP_PENDING]) fail("SWAP_PENDING after an AHB reset");
      wait_output_grid(swap_grid);
      swap_open = 1'b0;
      note($sformatf("rst_ahb_n %0.1f ns after the timer starts grid %0d, swap applied at grid %0d", delay_ns, swap_grid, swap_applied_grid));
      check_active_registers();
      check_irq(8'h00, 8'h60, "after an AHB reset just after a swap applied");

      donor = random_map("donor", rng, port_offset, active_map.capacity);
      later = active_map.copy($sformatf("standby after reset %0d", trial));
      take_slots(later, donor, 12, 20);
      later.capacity[2] = 7 + trial;
      load_config(later);
      wait_grids(2);
    end
  endtask

  // The port's sender restarts at another offset after software has read the
  // offset and built a table on it, either before or after the SWAP write
  // (Halmstad-XC design review, D1). The swap completes and the port stays
  // quarantined, so the entry that now reads its source before it is written
  // sends idle words.
  task automatic offset_race(bit after_request);
    xc_map quiet;
    xc_map racing;
    xc_map settled;
    int port;
    int slot;
    int moved;
    int tries;
    longint start_cycle;
    logic [31:0] status;
    tries = 0;
    do begin
      port = rng.below(PORTS);
      tries++;
    end while (!race_source(port_offset[port], slot, moved) && tries < 50);
    if (tries >= 50) fail("bench: no port offset leaves a source slot to race");

    quiet = active_map.copy("without the racing port");
    drop_source(quiet, port);
    quiet.offset = port_offset;
    step_capacity(quiet);
    swap_now(quiet, 2);
    ahb_write(REG_IRQ_STATUS, 32'h0000_0080);

    ahb_read(REG_PORT_STATUS + 12'(4 * port), status);
    if (int'(status[5:0]) != port_offset[port] || status[9])
      fail($sformatf("PORT_STATUS[%0d] reads %h, expected offset %0d and not quarantined", port, status, port_offset[port]));
    racing = quiet.copy("racing");
    place_source(racing, rng, port_offset, 4, 3, port, slot);
    racing.offset = port_offset;
    step_capacity(racing);
    load_config(racing);
    note($sformatf("output 4 slot 3 reads port %0d slot %0d at offset %0d, and the port moves to offset %0d %s the SWAP write",
                   port, slot, port_offset[port], moved, after_request ? string'("after") : string'("before")));

    // the port has been quarantined for two grids when the swap applies
    if (after_request) request_swap(racing, timer_now() + 7, 1'b1);
    move_port(port, moved, 1'b1, start_cycle);
    if (after_request && model.timer_base + 64 * swap_grid < start_cycle + 130) fail("bench: the swap applies too soon after the move");
    wait_cycle(start_cycle + 130);
    if (!after_request) request_swap(racing, timer_now() + 2, 1'b1);
    finish_swap();
    ahb_expect_value(REG_PORT_STATUS + 12'(4 * port), 32'h33F, 32'h300 | 32'(moved), $sformatf("PORT_STATUS[%0d] after a swap made for its previous offset", port));
    check_irq(8'h80, 8'h80, "after the port changed offset");
    wait_grids(3);

    // a table made for the new offset releases the port
    settled = active_map.copy("settled");
    drop_source(settled, port);
    for (int j = 0; j < 8; j++)
      place_source(settled, rng, port_offset, rng.below(PORTS), rng.below(SLOTS), port, pick_source_slot(rng, port_offset[port]));
    settled.offset = port_offset;
    step_capacity(settled);
    swap_now(settled, 2);
    wait_grids(2);
  endtask

  task automatic run_capacity();
    int capacity [PORTS] = '{0, 64, 100, 17, 1, 63, 64, 127};
    int ingress [PORTS] = '{64, 64, 127, 0, 64, 50, 64, 64};
    xc_map map;
    int stopped;
    logic [31:0] status;
    int tries;
    for (int p = 0; p < PORTS; p++) port_capacity[p] = ingress[p];
    port_holes[4] = 10;
    port_holes[6] = 10;
    bring_up(capacity);
    wait_grids(3);

    capacity = '{64, 0, 33, 64, 64, 127, 2, 64};
    map = new_table("second", capacity);
    for (int j = 0; j < 48; j++)
      if (read_phase(port_offset[1], 48 + j % 16) >= 0)
        place_source(map, rng, port_offset, j % PORTS, j, 1, 48 + j % 16);
    swap_now(map, 2);
    wait_grids(2);

    // ingress capacity step-down under the same table
    note("port 1 capacity 64 to 48");
    port_capacity[1] = 48;
    wait_grids(3);
    port_valid_below[1] = 48;
    port_capacity[1] = 64;
    wait_grids(3);
    port_valid_below[1] = SLOTS;
    port_capacity[1] = 64;

    // a port stops sending grids
    stopped = 6;
    note($sformatf("port %0d stops sending grids", stopped));
    port_sending[stopped] = 1'b0;
    align_errors_expected[stopped] = 1;
    align_at_least[stopped] = 1'b1;
    wait_grids(4);
    ahb_expect_value(REG_PORT_STATUS + 12'(4 * stopped), 32'h100, 32'h0, "PORT_STATUS.LOCKED of a stopped port");
    ahb_write(REG_IRQ_STATUS, 32'hFF);

    // and comes back at another offset
    port_next_start[stopped] = port_next_start[stopped] + 17;
    port_sending[stopped] = 1'b1;
    model.quarantine(stopped, port_next_start[stopped]);
    wait_grids(2);
    ahb_read(REG_PORT_STATUS + 12'(4 * stopped), status);
    if (!status[9] || !status[8]) fail($sformatf("PORT_STATUS %h of a port back at a new offset, expected LOCKED and QUARANTINED", status));
    check_irq(8'h80, 8'h80, "after a port came back at a new offset");
    begin
      longint phase;
      read_offsets(phase);
      if (phase != (model.timer_base & 63)) fail("port offsets moved against the timer");
    end
    capacity[6] = 64;
    map = new_table("third", capacity);
    swap_now(map, 2);
    wait_grids(3);
    ahb_expect_value(REG_PORT_STATUS + 12'(4 * stopped), 32'h200, 32'h0, "PORT_STATUS.QUARANTINED after a swap");
    check_counters(1'b1, 1'b1);
  endtask

  task automatic run_errors();
    int capacity [PORTS];
    xc_map map;
    xc_map clean;
    entry_t e;
    logic [31:0] value;
    logic [31:0] response;
    logic [15:0] bits;
    int out;
    int slot;
    int source;
    logic [11:0] address;
    bit error;
    int kind;
    int bank;
    int conflict_banks [6] = '{0, 1, 3, 4, 6, 7};
    fill_capacity(capacity, FULL_CAPACITY);
    bring_up(capacity);
    wait_grids(1);
    ahb_write(REG_IRQ_STATUS, 32'hFF);
    ahb_write(REG_IRQ_ENABLE, 32'hFF);
    check_irq(8'h00, 8'hFF, "after clearing");
    wait_rad(4);
    if (ahb_irq) fail("ahb_irq high with IRQ_STATUS clear");

    // crc error
    port_bad_crc[2] = 1'b1;
    crc_errors_expected[2] = 1;
    wait_grids(3);
    check_counters(1'b0, 1'b0);
    check_irq(8'h04, 8'hFF, "after a CRC error");
    wait_rad(4);
    if (!ahb_irq) fail("ahb_irq low with CRC_ERR pending and enabled");
    ahb_write(REG_IRQ_STATUS, 32'h0000_0004);
    wait_rad(4);
    if (ahb_irq) fail("ahb_irq high after CRC_ERR was cleared");

    // one crc error on each of the other ports
    for (int p = 0; p < PORTS; p++) begin
      if (p == 2) continue;
      port_bad_crc[p] = 1'b1;
      crc_errors_expected[p] = 1;
    end
    wait_grids(3);
    check_counters(1'b0, 1'b0);
    check_irq(8'h04, 8'hFF, "after a CRC error on every other port");
    ahb_write(REG_IRQ_STATUS, 32'h0000_0004);

    // missing grid start at an unchanged offset, on each port alone
    for (int p = 0; p < PORTS; p++) begin
      port_skip_start[p] = 1'b1;
      align_errors_expected[p] = 1;
      wait_grids(4);
      check_counters(1'b0, 1'b0);
      check_irq(8'h08, 8'hFF, $sformatf("after a missing grid start on port %0d", p));
      ahb_expect_value(REG_PORT_STATUS + 12'(4 * p), 32'h300, 32'h100, "PORT_STATUS of a relocked port");
      ahb_write(REG_IRQ_STATUS, 32'h0000_0008);
    end

    // bank conflicts, and a third reader that is not a request
    capacity[3] = 50;
    map = new_table("conflicts", capacity);
    for (int o = 0; o < PORTS; o++) begin
      if (o == 1 || o == 4 || o == 6) map.set_entry(o, 10, source_entry(rng, port_offset, 2, pick_source_slot(rng, port_offset[2])));
      else if (map.entry(o, 10).port == 2) map.set_entry(o, 10, 16'h0000);
      if (o == 0 || o == 2 || o == 3 || o == 7) map.set_entry(o, 33, source_entry(rng, port_offset, 5, pick_source_slot(rng, port_offset[5])));
      else if (map.entry(o, 33).port == 5) map.set_entry(o, 33, 16'h0000);
      if (o == 1 || o == 3 || o == 5) map.set_entry(o, 60, source_entry(rng, port_offset, 0, pick_source_slot(rng, port_offset[0])));
      else if (map.entry(o, 60).port == 0) map.set_entry(o, 60, 16'h0000);
    end

    // three readers of each remaining bank, each bank in its own slot
    foreach (conflict_banks[i]) begin
      bank = conflict_banks[i];
      slot = 4 + 7 * i;
      for (int o = 0; o < PORTS; o++) begin
        if (o == bank || o == (bank + 2) % PORTS || o == (bank + 5) % PORTS)
          map.set_entry(o, slot, source_entry(rng, port_offset, bank, pick_source_slot(rng, port_offset[bank])));
        else if (map.entry(o, slot).port == bank) map.set_entry(o, slot, 16'h0000);
      end
    end
    swap_now(map, 2);
    wait_grids(4);
    capacity[3] = 64;
    clean = new_table("clean", capacity);
    swap_now(clean, 2);
    wait_grids(2);
    note($sformatf("conflicts expected per bank %p", conflicts_expected));
    check_counters(1'b1, 1'b1);
    check_irq(8'h01, 8'h01, "after bank conflicts");
    ahb_write(REG_IRQ_STATUS, 32'hFF);

    // masked table writes
    capacity[7] = 21;
    map = new_table("masked", capacity);
    load_config(map);
    repeat (6) begin
      out = rng.below(PORTS);
      slot = rng.below(SLOTS);
      e = map.entry(out, slot);
      address = 12'(8 * (2 * slot + out / 4) + 4 * ((out % 4) / 2));
      kind = rng.below(4);
      note($sformatf("masked write %0d to output %0d slot %0d, entry %h", kind, out, slot, map.entry_bits(out, slot)));
      case (kind)
        0: begin
          // TABLE_MASK keeps all but the low byte of the entry
          if (!e.enable) continue;
          do source = rng.below(SLOTS); while (read_phase(port_offset[e.port], source) != int'(e.phase));
          value = 32'(rng.next());
          value[16 * (out % 2) +: 8] = {2'(e.port), 6'(source)};
          ahb_write(REG_TABLE_MASK, 32'h00FF_00FF & (out % 2 ? 32'hFFFF_0000 : 32'h0000_FFFF));
          ahb_write(address, value);
          map.table_write(address, 3'd2, value, 32'h00FF_00FF & (out % 2 ? 32'hFFFF_0000 : 32'h0000_FFFF));
          ahb_write(REG_TABLE_MASK, 32'hFFFF_FFFF);
        end
        1: begin
          // one byte lane clears EN
          value = 32'(rng.next());
          value[16 * (out % 2) + 15] = 1'b0;
          ahb_access(1'b1, address + 12'(2 * (out % 2) + 1), 3'd0, value, response, error);
          if (error) fail("TABLE byte write ended with ERROR");
          map.table_write(address + 12'(2 * (out % 2) + 1), 3'd0, value, 32'hFFFF_FFFF);
        end
        2: begin
          // one halfword lane holds a whole entry
          if (!e.enable) continue;
          value = 32'(rng.next());
          value[16 * (out % 2) +: 16] = source_entry(rng, port_offset, e.port, pick_source_slot(rng, port_offset[e.port]));
          ahb_access(1'b1, address + 12'(2 * (out % 2)), 3'd1, value, response, error);
          if (error) fail("TABLE halfword write ended with ERROR");
          map.table_write(address + 12'(2 * (out % 2)), 3'd1, value, 32'hFFFF_FFFF);
        end
        default: begin
          // nothing under a zero mask
          ahb_write(REG_TABLE_MASK, 32'h0);
          ahb_write(address, 32'(rng.next()));
          ahb_write(REG_TABLE_MASK, 32'hFFFF_FFFF);
        end
      endcase
    end
    standby_words = map.words;
    if (map.rule_break(port_offset, 1'b0) != "") fail({"bench: masked table ", map.rule_break(port_offset, 1'b0)});
    wait_timer_slot(4);
    request_swap(map, timer_now() + 2, 1'b1);
    finish_swap();
    wait_grids(3);

    // error responses
    ahb_expect_error(1'b0, 12'h600, 3'd2, "read of an unmapped address");
    ahb_expect_error(1'b1, 12'h41C, 3'd2, "write to an unmapped address");
    ahb_expect_error(1'b0, 12'h41C, 3'd2, "read of the unmapped word after IRQ_ENABLE");
    ahb_expect_error(1'b0, 12'h540, 3'd2, "read of the unmapped word after STANDBY_OFFSET");
    ahb_expect_error(1'b1, 12'h002, 3'd2, "misaligned word write to TABLE");
    ahb_expect_error(1'b1, 12'h008, 3'd3, "doubleword write to TABLE");
    ahb_expect_error(1'b1, REG_ID, 3'd2, "write to ID");
    ahb_expect_error(1'b1, REG_STATUS, 3'd2, "write to STATUS");
    ahb_expect_error(1'b1, REG_GRID, 3'd2, "write to GRID");
    ahb_expect_error(1'b1, REG_ACTIVE_CAP + 12'h4, 3'd2, "write to ACTIVE_CAP");
    ahb_expect_error(1'b1, REG_PORT_STATUS, 3'd2, "write to PORT_STATUS");
    ahb_expect_error(1'b1, REG_CRC_ERR_COUNT + 12'h8, 3'd2, "write to CRC_ERR_COUNT");
    ahb_expect_error(1'b1, REG_SLIP_COUNT, 3'd2, "write to SLIP_COUNT");
    ahb_expect_error(1'b0, REG_ID, 3'd0, "byte read of ID");
    ahb_expect_error(1'b0, REG_ID, 3'd1, "halfword read of ID");
    ahb_expect_error(1'b1, REG_IRQ_ENABLE + 12'h2, 3'd2, "misaligned write to IRQ_ENABLE");
    ahb_expect_value(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    ahb_expect_value(12'h010, 32'hFFFF_FFFF, 32'h0, "TABLE read");
    ahb_access(1'b1, REG_IRQ_ENABLE, 3'd2, 32'h0000_0011, value, error, 1'b0);
    ahb_expect_value(REG_IRQ_ENABLE, 32'hFF, 32'hFF, "IRQ_ENABLE after a write with ahb_hsel low");
    ahb_write(REG_TABLE_MASK, 32'h1234_5678);
    ahb_expect_value(REG_TABLE_MASK, 32'hFFFF_FFFF, 32'h1234_5678, "TABLE_MASK");
    ahb_write(REG_TABLE_MASK, 32'hFFFF_FFFF);
    check_counters(1'b1, 1'b1);
  endtask

  // Picks an early restart cut slots into the port's grid and a source slot
  // beyond the cut, which the active table next reads from the half that the
  // cut grid left unwritten. That takes phase 0 when the restart falls in the
  // next timer grid and phase 1 when it falls in the same one. The output slot
  // puts the read after the old cadence's write of the slot and at least 3
  // slot times before the new cadence writes it with its valid bit at 0.
  function automatic bit cut_source(int offset, output int cut, output int slot, output int out_slot);
    int t;
    for (int attempt = 0; attempt < 2000; attempt++) begin
      cut = rng.range(4, SLOTS - 1);
      slot = rng.range(cut, SLOTS - 1);
      t = offset + slot;
      if (read_phase(offset, slot) != (offset + cut >= SLOTS ? 0 : 1) || t + cut < 71) continue;
      out_slot = rng.below(t + cut - 70 < 60 ? t + cut - 70 : 60);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Every port restarts early at a new offset while a table made for its old
  // offset reads it (Halmstad-XC design review, E2). Output p reads a source
  // slot of port p beyond the cut, where the bank still holds the word of two
  // grids before. Only the shadow count clears that word before the read, so
  // without it the word would leave a second time.
  task automatic restart_every_port();
    xc_map reading;
    xc_map settled;
    int cut [PORTS];
    int slot [PORTS];
    int out_slot [PORTS];
    longint start_cycle;
    longint latest;
    reading = active_map.copy("one source of each port");
    foreach (reading.capacity[o]) reading.capacity[o] = FULL_CAPACITY;
    for (int p = 0; p < PORTS; p++) begin
      if (!cut_source(port_offset[p], cut[p], slot[p], out_slot[p]))
        fail($sformatf("bench: no cut of port %0d at offset %0d leaves a source slot to read", p, port_offset[p]));
      drop_source(reading, p);
    end
    for (int p = 0; p < PORTS; p++) place_source(reading, rng, port_offset, p, out_slot[p], p, slot[p]);
    reading.offset = port_offset;
    step_capacity(reading);
    swap_now(reading, 2);
    wait_grids(1);
    ahb_write(REG_IRQ_STATUS, 32'hFF);

    latest = 0;
    for (int p = 0; p < PORTS; p++) begin
      note($sformatf("output %0d slot %0d reads port %0d slot %0d with phase %0d, and the port restarts %0d slots into its grid",
                     p, out_slot[p], p, slot[p], read_phase(port_offset[p], slot[p]), cut[p]));
      move_port(p, (port_offset[p] + cut[p]) % SLOTS, 1'b0, start_cycle);
      if (start_cycle > latest) latest = start_cycle;
    end
    wait_output_grid(model.timer_grid(latest) + 3);
    for (int p = 0; p < PORTS; p++)
      ahb_expect_value(REG_PORT_STATUS + 12'(4 * p), 32'h33F, 32'h300 | 32'(port_offset[p]), $sformatf("PORT_STATUS[%0d] after an early restart", p));
    check_irq(8'h88, 8'h88, "after an early restart on every port");
    ahb_write(REG_IRQ_STATUS, 32'hFF);

    // a table made for the new offsets releases every port
    settled = new_table("after the restarts", reading.capacity);
    step_capacity(settled);
    swap_now(settled, 2);
    wait_grids(2);
    check_counters(1'b1, 1'b1);
  endtask

  // Outputs 0 to 2 read one bank and outputs 3 to 5 another in every slot, so
  // each of the two conflict counters takes one event a slot time and passes
  // 0xFFFF after about 1,024 grids.
  task automatic counter_saturation();
    int capacity [PORTS];
    xc_map map;
    xc_map clean;
    logic [31:0] value;
    int banks [2];
    int bank;
    int lead;
    int trail;
    int at_clear [PORTS];
    bit moved;

    banks[0] = rng.below(PORTS);
    banks[1] = (banks[0] + 1 + rng.below(PORTS - 1)) % PORTS;
    fill_capacity(capacity, FULL_CAPACITY);
    map = new_table("saturating", capacity);
    for (int j = 0; j < SLOTS; j++) begin
      for (int o = 0; o < PORTS; o++) begin
        if (o < 6) begin
          bank = banks[o / 3];
        end else begin
          do bank = rng.below(PORTS); while (bank == banks[0] || bank == banks[1]);
        end
        map.set_entry(o, j, source_entry(rng, port_offset, bank, pick_source_slot(rng, port_offset[bank])));
      end
    end
    step_capacity(map);
    if (map.rule_break(port_offset, 1'b1) != "") fail({"bench: saturating table ", map.rule_break(port_offset, 1'b1)});
    note($sformatf("banks %0d and %0d read three times in every slot", banks[0], banks[1]));
    ahb_write(REG_IRQ_ENABLE, 32'h1 << IRQ_CONFLICT);
    swap_now(map, 2);
    lead = conflicts_expected[banks[0]] >= conflicts_expected[banks[1]] ? banks[0] : banks[1];
    trail = lead == banks[0] ? banks[1] : banks[0];

    // counting, three grids short of 0xFFFF
    wait_grids((COUNT_MAX - conflicts_expected[lead]) / SLOTS - 3);
    ahb_read(REG_CONFLICT_COUNT + 12'(4 * lead), value);
    if (int'(value[15:0]) > conflicts_expected[lead] || int'(value[15:0]) + 2 * SLOTS < conflicts_expected[lead])
      fail($sformatf("CONFLICT_COUNT[%0d] reads %0d, expected %0d less up to two grids", lead, value[15:0], conflicts_expected[lead]));
    ahb_write(REG_IRQ_STATUS, 32'h1 << IRQ_CONFLICT);
    wait_grids(1);
    check_irq(8'h01, 8'h01, "one grid before the conflict counters reach 0xFFFF");

    // held at 0xFFFF, three grids past the 65,536th event
    wait_grids((COUNT_MAX + 1 + 3 * SLOTS - conflicts_expected[trail] + SLOTS - 1) / SLOTS);
    foreach (banks[i])
      ahb_expect_value(REG_CONFLICT_COUNT + 12'(4 * banks[i]), 32'hFFFF_FFFF, 32'h0000_FFFF, $sformatf("CONFLICT_COUNT[%0d] past 65,535 conflicts", banks[i]));

    // no interrupt from a held count
    ahb_write(REG_IRQ_STATUS, 32'hFF);
    at_clear = conflicts_expected;
    wait_grids(4);
    moved = 1'b0;
    foreach (at_clear[b]) moved |= counter_moves(at_clear[b], conflicts_expected[b]);
    check_irq(8'(moved), 8'h01, "while the conflict counters hold at 0xFFFF");
    if (ahb_irq != moved) fail($sformatf("ahb_irq %b with conflicts at a held count and only CONFLICT enabled", ahb_irq));
    foreach (banks[i])
      ahb_expect_value(REG_CONFLICT_COUNT + 12'(4 * banks[i]), 32'hFFFF_FFFF, 32'h0000_FFFF, $sformatf("CONFLICT_COUNT[%0d] after four more grids of conflicts", banks[i]));
    ahb_write(REG_IRQ_ENABLE, 32'hFF);

    clean = new_table("clean after saturation", capacity);
    step_capacity(clean);
    swap_now(clean, 2);
    wait_grids(2);
    check_counters(1'b1, 1'b1);

    // only the core reset clears them, and the fall to zero sets CONFLICT
    ahb_write(REG_IRQ_STATUS, 32'hFF);
    core_reset(10);
    foreach (conflicts_expected[b]) conflicts_expected[b] = 0;
    skipped_grids = 0;
    wait_grids(2);
    check_irq(8'h01, 8'h01, "after a core reset cleared the saturated conflict counters");
    check_counters(1'b1, 1'b1);
  endtask

  // Start words and truncated grids around a change of offset, and a swap
  // that releases a port in the grid after it moved. The table entries that
  // read ports 1 to 3 are placed by hand so that each port's old words are read
  // where a stale valid bit would show.
  task automatic run_quarantine();
    int capacity [PORTS];
    int offsets [PORTS];
    xc_map map;
    xc_map next;
    longint phase;
    longint start_cycle;
    longint latest = 0;
    fill_capacity(capacity, FULL_CAPACITY);
    power_on();
    synchronize();

    // ports 1 and 2 at offset 10 and port 3 at 60 before the first swap
    offsets = '{-1, 10, 10, 60, -1, -1, -1, -1};
    for (int p = 1; p <= 3; p++) begin
      if (port_offset[p] != offsets[p]) begin
        move_port(p, offsets[p], (port_offset[p] - offsets[p] + SLOTS) % SLOTS > 60, start_cycle);
        latest = start_cycle > latest ? start_cycle : latest;
      end
    end
    wait_cycle(latest + 8);
    read_offsets(phase);
    map = new_table("first", capacity);
    for (int p = 1; p <= 3; p++) drop_source(map, p);
    place_source(map, rng, port_offset, 4, 20, 1, 0);
    place_source(map, rng, port_offset, 5, 10, 3, 20);
    place_source(map, rng, port_offset, 6, 45, 2, 40);
    swap_now(map, 2);
    wait_grids(2);
    ahb_write(REG_IRQ_STATUS, 32'hFF);

    // A valid start word that moves the offset is written with the quarantine
    // it causes, so output 4 slot 20 of the next grid does not send it.
    note("port 1 restarts with a valid start word 30 slots into its grid");
    move_port(1, 40, 1'b0, start_cycle);
    wait_output_grid(model.timer_grid(start_cycle) + 3);
    ahb_expect_value(REG_PORT_STATUS + 12'h4, 32'h33F, 32'h300 | 32'd40, "PORT_STATUS[1] after an early start");
    check_irq(8'h88, 8'h88, "after an early start on port 1");
    ahb_write(REG_IRQ_STATUS, 32'hFF);

    // the same for the start word that locks again after a missed start
    next = active_map.copy("port 1 at 40");
    place_source(next, rng, port_offset, 4, 20, 1, 0);
    next.offset = port_offset;
    step_capacity(next);
    swap_now(next, 2);
    wait_grids(2);
    note("port 1 misses a start and locks again 10 slots later");
    move_port(1, 50, 1'b1, start_cycle);
    wait_output_grid(model.timer_grid(start_cycle) + 3);
    ahb_expect_value(REG_PORT_STATUS + 12'h4, 32'h33F, 32'h300 | 32'd50, "PORT_STATUS[1] after a late start");
    ahb_write(REG_IRQ_STATUS, 32'hFF);

    // A grid of port 3 that started at timer slot 60 is cut short 14 slots
    // in, so slots 14 to 63 of its half keep the grid from two timer grids
    // before. Output 5 slot 10 reads its slot 20 with phase 0 in the second
    // grid after, before the next grid writes it.
    note("port 3 restarts 14 slots into a grid that began at timer slot 60");
    move_port(3, 10, 1'b0, start_cycle);
    wait_output_grid(model.timer_grid(start_cycle) + 3);
    ahb_expect_value(REG_PORT_STATUS + 12'hC, 32'h33F, 32'h300 | 32'd10, "PORT_STATUS[3] after an early start");

    // the late form: at offset 62, a start two slots late falls in the next
    // timer grid, and the virtual grid writes only two slots of its half
    move_port(3, 62, 1'b0, start_cycle);
    wait_cycle(start_cycle + 130);
    next = active_map.copy("port 3 at 62");
    place_source(next, rng, port_offset, 5, 10, 3, 20);
    place_source(next, rng, port_offset, 4, 20, 1, 0);
    next.offset = port_offset;
    step_capacity(next);
    swap_now(next, 2);
    wait_grids(2);
    note("port 3 at offset 62 misses a start and locks again 2 slots later");
    move_port(3, 0, 1'b1, start_cycle);
    wait_output_grid(model.timer_grid(start_cycle) + 3);
    ahb_expect_value(REG_PORT_STATUS + 12'hC, 32'h33F, 32'h300, "PORT_STATUS[3] after a late start");

    // Port 2 moves from offset 10 to 40 at timer slot 40, and a table made for
    // 40 is swapped in at the next grid. Its half from the previous timer grid
    // still holds the offset 10 grid with valid bits, and output 6 slot 45 has
    // already sent its slot 40. Output 0 slot 40 reads that slot with phase 0
    // in the first grid of the new table.
    offsets = port_offset;
    offsets[2] = 40;
    next = active_map.copy("port 2 at 40");
    next.set_entry(6, 45, 16'h0000);
    place_source(next, rng, offsets, 0, 40, 2, 40);
    place_source(next, rng, offsets, 5, 10, 3, 20);
    next.offset = offsets;
    step_capacity(next);
    if (next.rule_break(offsets, 1'b0) != "") fail({"bench: ", next.rule_break(offsets, 1'b0)});
    load_config(next);
    note("port 2 restarts at timer slot 40 and a swap for its new offset is named for the next grid");
    move_port(2, 40, 1'b0, start_cycle);
    wait_cycle(start_cycle + 2);
    request_swap(next, model.timer_grid(start_cycle) + 1, 1'b1);
    finish_swap();
    wait_grids(3);
    check_counters(1'b1, 1'b1);

    // After a rad reset port 6 stays silent, so it reads offset 0, and a swap
    // that carries 0 releases it. Its first start word comes 12 slots into the
    // swap's grid, a few slot times after the release, and quarantines it
    // again, which must set QUARANTINE although hclk may never see the port
    // status change.
    port_sending[6] = 1'b0;
    note("rst_rad_n with port 6 silent");
    rad_reset(23, 0);
    synchronize();
    ahb_write(REG_IRQ_STATUS, 32'hFF);
    capacity[7] = 48;
    map = random_map("port 6 at 0", rng, port_offset, capacity, 6);
    map.offset[6] = 0;
    load_config(map);
    wait_timer_slot(8);
    request_swap(map, timer_now() + 2, 1'b1);
    start_cycle = model.timer_base + 64 * swap_grid + 12;
    port_next_start[6] = start_cycle;
    port_sending[6] = 1'b1;
    port_offset[6] = 12;
    wait_output_grid(swap_grid);
    model.quarantine(6, start_cycle);
    finish_swap();
    wait_cycle(start_cycle + 40);
    check_irq(8'h80, 8'h80, "after port 6 locked for the first time just after its release");
    ahb_expect_value(REG_PORT_STATUS + 12'h18, 32'h33F, 32'h300 | 32'd12, "PORT_STATUS[6] after its first start");
    wait_grids(2);
    check_counters(1'b1, 1'b1);
  endtask

  // Every cause sets QUARANTINE, also on a port that is quarantined already:
  // a start at another offset, a second restart, a lock at a third offset
  // after missed starts, and the first start word after a rad reset.
  task automatic quarantine_causes();
    xc_map quiet;
    xc_map fresh;
    int port;
    int first;
    int offset;
    int tries;
    longint start_cycle;
    longint latest;
    logic [31:0] value;

    port = rng.below(PORTS);
    quiet = active_map.copy("without the restarting port");
    drop_source(quiet, port);
    quiet.offset = port_offset;
    step_capacity(quiet);
    swap_now(quiet, 2);
    wait_grids(1);
    ahb_write(REG_IRQ_STATUS, 32'hFF);
    check_irq(8'h00, 8'hFF, "with every port released");
    offset = port_offset[port];
    note($sformatf("port %0d at offset %0d restarts at offsets %0d, %0d and %0d", port, offset,
                   (offset + 17) % SLOTS, (offset + 40) % SLOTS, (offset + 3) % SLOTS));

    // a start 17 slots late
    move_port(port, (offset + 17) % SLOTS, 1'b1, start_cycle);
    wait_cycle(start_cycle + 2 * SLOTS);
    check_irq(8'h88, 8'hFF, $sformatf("after port %0d started 17 slots late", port));
    ahb_write(REG_IRQ_STATUS, 32'hFF);

    // another offset while quarantined
    move_port(port, (offset + 40) % SLOTS, 1'b0, start_cycle);
    wait_cycle(start_cycle + 2 * SLOTS);
    ahb_expect_value(REG_PORT_STATUS + 12'(4 * port), 32'h33F, 32'h300 | 32'((offset + 40) % SLOTS),
                     $sformatf("PORT_STATUS[%0d] after a restart while quarantined", port));
    check_irq(8'h88, 8'hFF, $sformatf("after quarantined port %0d restarted", port));
    ahb_write(REG_IRQ_STATUS, 32'hFF);

    // two grids without a start, then a lock 27 slots after the second missed one
    do @(negedge clk_rad); while (port_next_start[port] - rad_cycle < 8);
    start_cycle = port_next_start[port] + 2 * SLOTS + 27;
    note($sformatf("port %0d misses two starts and locks again at timer grid %0d", port, model.timer_grid(start_cycle)));
    port_sending[port] = 1'b0;
    wait_cycle(port_next_start[port] + SLOTS + 1);
    ahb_expect_value(REG_PORT_STATUS + 12'(4 * port), 32'h100, 32'h0, $sformatf("PORT_STATUS[%0d].LOCKED after a missed start", port));
    port_next_start[port] = start_cycle;
    port_sending[port] = 1'b1;
    model.quarantine(port, start_cycle);
    align_errors_expected[port]++;
    port_offset[port] = (offset + 3) % SLOTS;
    wait_cycle(start_cycle + 2 * SLOTS);
    ahb_expect_value(REG_PORT_STATUS + 12'(4 * port), 32'h33F, 32'h300 | 32'(port_offset[port]),
                     $sformatf("PORT_STATUS[%0d] after it locked again", port));
    check_irq(8'h88, 8'hFF, $sformatf("after quarantined port %0d locked again at another offset", port));
    check_counters(1'b1, 1'b1);

    // Every sender stops at the rad reset, so that IRQ_STATUS can be cleared
    // before the first start word.
    note("rst_rad_n with every sender stopped");
    @(posedge clk_rad);
    #0.5;
    rst_rad_n = 1'b0;
    rad_reset_seen();
    foreach (port_sending[p]) port_sending[p] = 1'b0;
    foreach (underrun_grids[o]) underrun_grids[o] = 0;
    foreach (crc_errors_expected[p]) crc_errors_expected[p] = 0;
    foreach (align_errors_expected[p]) align_errors_expected[p] = 0;
    wait_rad(6);
    @(posedge clk_rad);
    #0.4;
    rst_rad_n = 1'b1;
    rad_release_cycle = rad_cycle;
    tries = 0;
    do begin
      ahb_read(REG_STATUS, value);
      tries++;
    end while (value[STATUS_RAD_RESET] && tries < 100);
    if (value[STATUS_RAD_RESET]) fail("RAD_RESET never clears after a rad reset");
    wait_rad(16);
    check_irq(8'h80, 8'h80, "after a rad reset");
    ahb_write(REG_IRQ_STATUS, 32'hFF);
    wait_rad(SLOTS);
    check_irq(8'h00, 8'hFF, "after a rad reset, before any start word");

    // first start words, on one port and then on the other seven
    first = rng.below(PORTS);
    start_cycle = rad_cycle + 8 + rng.below(SLOTS);
    port_next_start[first] = start_cycle;
    port_sending[first] = 1'b1;
    wait_cycle(start_cycle + 2 * SLOTS);
    check_irq(8'h80, 8'hFF, $sformatf("after the first start word on port %0d since the rad reset", first));
    ahb_write(REG_IRQ_STATUS, 32'hFF);
    latest = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (p == first) continue;
      port_next_start[p] = rad_cycle + 8 + rng.below(SLOTS);
      port_sending[p] = 1'b1;
      if (port_next_start[p] > latest) latest = port_next_start[p];
    end
    wait_cycle(latest + 2 * SLOTS);
    check_irq(8'h80, 8'hFF, "after the first start word on the other ports since the rad reset");

    synchronize();
    fresh = new_table("after the first start words", active_map.capacity);
    step_capacity(fresh);
    swap_now(fresh, 2);
    wait_grids(2);
    check_counters(1'b1, 1'b1);
  endtask

  // a table made for the port's present offset releases it
  task automatic release_port(int port, string name);
    xc_map settled;
    settled = active_map.copy(name);
    drop_source(settled, port);
    for (int j = 0; j < 8; j++)
      place_source(settled, rng, port_offset, rng.below(PORTS), rng.below(SLOTS), port, pick_source_slot(rng, port_offset[port]));
    settled.offset = port_offset;
    step_capacity(settled);
    swap_now(settled, 2);
    wait_grids(2);
  endtask

  // Table A sends port slot 30 (t = 40, PHASE 1) on output slot 3. Table B,
  // made for offset 45, reads it with PHASE 0 on output slot 4 and reads the
  // port three times in one slot. The port restarts at 45 and at 60 in grid
  // G - 1, so the swap at G blocks it without a release. The slot 30 word of
  // its grid from G - 2 leaves once, in grid G - 1, and no conflict is counted.
  task automatic blocked_without_release(int port);
    xc_map first;
    xc_map blocking;
    int offsets [PORTS];
    int out;
    int slot;
    int readers;
    longint start_cycle;
    longint grid;

    out = rng.below(PORTS);
    first = active_map.copy("slot 30 at offset 10");
    place_source(first, rng, port_offset, out, 3, port, 30);
    first.offset = port_offset;
    step_capacity(first);
    swap_now(first, 2);

    offsets = port_offset;
    offsets[port] = 45;
    blocking = first.copy("slot 30 at offset 45");
    drop_source(blocking, port);
    place_source(blocking, rng, offsets, out, 4, port, 30);
    slot = rng.range(8, SLOTS - 1);
    readers = 0;
    for (int o = 0; o < PORTS && readers < 3; o++) begin
      if (o == out) continue;
      blocking.set_entry(o, slot, source_entry(rng, offsets, port, pick_source_slot(rng, offsets[port])));
      readers++;
    end
    blocking.offset = offsets;
    step_capacity(blocking);
    if (blocking.rule_break(offsets, 1'b1) != "") fail({"bench: ", blocking.rule_break(offsets, 1'b1)});
    load_config(blocking);
    wait_timer_slot(8);
    request_swap(blocking, timer_now() + 3, 1'b1);
    grid = swap_grid;
    note($sformatf("output %0d reads port %0d slot 30 in slot 3 of table A and slot 4 of table B, swap at grid %0d, three readers in slot %0d",
                   out, port, grid, slot));

    wait_cycle(model.timer_base + 64 * (grid - 1) + 12);
    move_port(port, 45, 1'b0, start_cycle);
    wait_cycle(start_cycle + 2);
    move_port(port, 60, 1'b0, start_cycle);
    if (model.timer_grid(start_cycle) != grid - 1) fail("bench: the second restart is not in the grid before the swap");
    finish_swap();
    wait_grids(2);
    release_port(port, "port at 60");
  endtask

  // Output p slots 0 to 11 read port p slots 63 down to 52 with PHASE 0 in a
  // table for offset k. The sender restarts at k + 32 in grid G - 1, and the
  // swap at G blocks the port without a release, so none of its words from
  // the grid that began in G - 2 leaves.
  task automatic blocked_cut_grid(int port);
    xc_map cutting;
    int offset;
    longint start_cycle;
    longint grid;

    offset = port_offset[port];
    cutting = active_map.copy("slots 63 to 52 first");
    for (int j = 0; j < 12; j++) place_source(cutting, rng, port_offset, port, j, port, SLOTS - 1 - j);
    cutting.offset = port_offset;
    step_capacity(cutting);
    if (cutting.rule_break(port_offset, 1'b0) != "") fail({"bench: ", cutting.rule_break(port_offset, 1'b0)});
    load_config(cutting);
    wait_timer_slot(8);
    request_swap(cutting, timer_now() + 2, 1'b1);
    grid = swap_grid;
    note($sformatf("output %0d reads port %0d slots 63 to 52 at offset %0d from grid %0d, and the port restarts at %0d in grid %0d",
                   port, port, offset, grid, offset + 32, grid - 1));

    wait_cycle(model.timer_base + 64 * (grid - 1) + offset + 1);
    move_port(port, offset + 32, 1'b0, start_cycle);
    if (model.timer_grid(start_cycle) != grid - 1) fail("bench: the restart is not in the grid before the swap");
    finish_swap();
    wait_grids(2);
    release_port(port, "port at k + 32");
  endtask

  // Table A sends port slot 30 (PHASE 1) on output slot 3 and table B, made
  // for offset 40 to 60, reads it with PHASE 0 on output slots 0 to 3. The
  // sender restarts at the new offset in grid G - 1, so the swap at G releases
  // the port. The slot 30 word of its grid from G - 2 leaves once, in G - 1.
  task automatic blocked_until_release(int port);
    xc_map first;
    xc_map releasing;
    int offsets [PORTS];
    int out;
    int moved;
    longint start_cycle;
    longint grid;

    out = rng.below(PORTS);
    moved = rng.range(40, 60);
    first = active_map.copy("slot 30 at offset 10 again");
    place_source(first, rng, port_offset, out, 3, port, 30);
    first.offset = port_offset;
    step_capacity(first);
    swap_now(first, 2);

    offsets = port_offset;
    offsets[port] = moved;
    releasing = first.copy("slot 30 at the new offset");
    drop_source(releasing, port);
    for (int j = 0; j < 4; j++) place_source(releasing, rng, offsets, out, j, port, 30);
    releasing.offset = offsets;
    step_capacity(releasing);
    if (releasing.rule_break(offsets, 1'b0) != "") fail({"bench: ", releasing.rule_break(offsets, 1'b0)});
    load_config(releasing);
    wait_timer_slot(8);
    request_swap(releasing, timer_now() + 2, 1'b1);
    grid = swap_grid;
    note($sformatf("output %0d reads port %0d slot 30 in slot 3 of table A and slots 0 to 3 of table B, and the port restarts at %0d in grid %0d",
                   out, port, moved, grid - 1));

    wait_cycle(model.timer_base + 64 * (grid - 1) + 12);
    move_port(port, moved, 1'b0, start_cycle);
    if (model.timer_grid(start_cycle) != grid - 1) fail("bench: the restart is not in the grid before the swap");
    finish_swap();
    wait_grids(2);
  endtask

  // Two ports go to offset 10 and one to an offset from 18 to 31, where slots
  // 52 to 63 have t of 70 or more, while no table reads them.
  task automatic blocked_sources();
    int ports [3];
    int targets [3];
    xc_map quiet;
    xc_map settled;
    longint start_cycle;
    longint latest;

    ports[0] = rng.below(PORTS);
    do ports[1] = rng.below(PORTS); while (ports[1] == ports[0]);
    do ports[2] = rng.below(PORTS); while (ports[2] == ports[0] || ports[2] == ports[1]);
    targets[0] = 10;
    targets[1] = rng.range(18, 31);
    targets[2] = 10;
    quiet = active_map.copy("without the moving ports");
    foreach (ports[i]) drop_source(quiet, ports[i]);
    quiet.offset = port_offset;
    step_capacity(quiet);
    swap_now(quiet, 2);
    latest = 0;
    foreach (ports[i]) begin
      if (port_offset[ports[i]] == targets[i]) continue;
      move_port(ports[i], targets[i], (port_offset[ports[i]] - targets[i] + SLOTS) % SLOTS > 60, start_cycle);
      if (start_cycle > latest) latest = start_cycle;
    end
    wait_cycle(latest + 8);
    settled = new_table("ports at their case offsets", active_map.capacity);
    step_capacity(settled);
    swap_now(settled, 2);
    wait_grids(2);

    blocked_without_release(ports[0]);
    blocked_cut_grid(ports[1]);
    blocked_until_release(ports[2]);
    check_counters(1'b1, 1'b1);
  endtask

  // Two start words in consecutive clk_rad cycles are two quarantine causes
  // within half an hclk period, which must still set QUARANTINE. The pair
  // falls on even and odd cycles in turn, so both hclk phases are met. The
  // first and fourth pairs meet a released port, the others a quarantined
  // one. No table reads the port.
  task automatic double_start(int port, int repeat_index);
    longint start_cycle;
    longint limit;
    int first_slot;

    ahb_write(REG_IRQ_STATUS, 32'hFF);
    check_irq(8'h00, 8'hFF, $sformatf("before double start %0d", repeat_index));
    do @(negedge clk_rad); while (port_next_start[port] - rad_cycle < 12);
    limit = port_next_start[port] - 2;
    start_cycle = rad_cycle + 4 + rng.below(int'(limit - rad_cycle - 3));
    if ((start_cycle & 1) != (repeat_index & 1)) start_cycle++;
    if (start_cycle > limit) start_cycle -= 2;
    first_slot = int'((start_cycle - model.timer_base) & 63);
    note($sformatf("double start %0d on %s port %0d at timer grid %0d slots %0d and %0d, offset %0d", repeat_index,
                   model.quarantined(port) ? string'("quarantined") : string'("released"), port,
                   model.timer_grid(start_cycle), first_slot, (first_slot + 1) % SLOTS, port_offset[port]));

    // the sender restarts at the first cycle and again at the next
    port_next_start[port] = start_cycle;
    model.quarantine(port, start_cycle);
    release_idle_max[port] = -FOREVER;
    release_valid_min[port] = FOREVER;
    align_errors_expected[port] += 2;
    do @(negedge clk_rad); while (rad_cycle < start_cycle);
    if (port_next_start[port] != start_cycle + SLOTS) fail($sformatf("bench: port %0d sent no start word at cycle %0d", port, start_cycle));
    port_next_start[port] = start_cycle + 1;
    port_offset[port] = (first_slot + 1) % SLOTS;

    wait_cycle(start_cycle + 2 * SLOTS);
    ahb_expect_value(REG_PORT_STATUS + 12'(4 * port), 32'h33F, 32'h300 | 32'(port_offset[port]),
                     $sformatf("PORT_STATUS[%0d] after double start %0d", port, repeat_index));
    check_irq(8'h88, 8'hFF, $sformatf("after double start %0d on port %0d at cycle %0d", repeat_index, port, start_cycle));
  endtask

  task automatic double_starts();
    xc_map quiet;
    int port;

    port = rng.below(PORTS);
    quiet = active_map.copy("without the double-start port");
    drop_source(quiet, port);
    quiet.offset = port_offset;
    step_capacity(quiet);
    swap_now(quiet, 2);
    wait_grids(1);
    for (int i = 0; i < 6; i++) begin

      // a swap for the present offset releases the port again halfway
      if (i == 3) begin
        quiet = active_map.copy($sformatf("port %0d at %0d", port, port_offset[port]));
        quiet.offset = port_offset;
        step_capacity(quiet);
        swap_now(quiet, 2);
        wait_grids(1);
      end
      double_start(port, i);
    end
    check_counters(1'b1, 1'b1);
  endtask

  // watchdog
  initial begin
    wait (setup_done);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, watchdog_us));
    $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  end

  // Each run has an initial block of its own, so that Verilator makes it a
  // separate coroutine. With every run inlined into one coroutine the C++
  // compile takes many times longer.
  bit run_ready = 1'b0;
  bit run_finished = 1'b0;

  initial begin
    wait (run_ready);
    if (test_name == "workload") begin
      run_workload();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "remap") begin
      run_remap();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "phase") begin
      run_phase();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "drift") begin
      run_drift();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "underrun") begin
      run_underrun();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "reset_core") begin
      run_reset_core();
      withdrawn_release();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "reset_rad") begin
      run_reset_rad();
      rad_reset_across_tick();
      rad_reset_after_apply();
      swap_done_window();
      ahb_reset_port_moves();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "swap") begin
      run_swap();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "capacity") begin
      run_capacity();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "errors") begin
      watchdog_us = 200.0;
      run_errors();
      restart_every_port();
      counter_saturation();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "quarantine") begin
      watchdog_us = 60.0;
      run_quarantine();
      undone_release();
      blocked_sources();
      quarantine_causes();
      double_starts();
      run_finished = 1'b1;
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("core_ppm=%d", core_ppm));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_errors=%d", max_errors));
    verbose = $test$plusargs("verbose");
    rng = new(longint'(seed) * 1000003 + longint'(test_name.len()));
    model = new(16'(rng.next()));
    begin
      xc_map power_on_map;
      power_on_map = new("power-on");
      make_active(power_on_map);
    end
    foreach (port_capacity[p]) begin
      port_capacity[p] = FULL_CAPACITY;
      port_valid_below[p] = SLOTS;
      port_holes[p] = 0;
      port_on[p] = 1'b0;
      port_sending[p] = 1'b0;
      port_seq[p] = 0;
      port_skip_start[p] = 1'b0;
      port_bad_crc[p] = 1'b0;
      port_relock[p] = 1'b0;
      port_next_start[p] = -1;
      port_grid[p] = null;
      port_offset[p] = 0;
      crc_errors_expected[p] = 0;
      align_errors_expected[p] = 0;
      align_at_least[p] = 1'b0;
      underrun_grids[p] = 0;
      conflicts_expected[p] = 0;
      out_crc[p] = CRC_INITIAL;
      out_tail[p] = 1'b0;
      release_idle_max[p] = -FOREVER;
      release_valid_min[p] = FOREVER;
    end
    note($sformatf("test %s seed %0d clk_core %0.4f ns", test_name, seed, period_ns * (1.0 + real'(core_ppm) * 1.0e-6)));
    if (!(test_name inside {"workload", "remap", "phase", "drift", "underrun", "reset_core", "reset_rad", "swap", "capacity", "errors", "quarantine"})) begin
      fail({"unknown test ", test_name});
      run_finished = 1'b1;
    end
    run_ready = 1'b1;
    wait (run_finished);
    note($sformatf("%0d output grids checked", grids_seen));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  end

endmodule
