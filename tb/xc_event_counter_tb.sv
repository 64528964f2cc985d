module xc_event_counter_tb;

  import halmstad_xc_model::*;

  // Every event counter of the block (CRC_ERR_COUNT, ALIGN_ERR_COUNT,
  // CONFLICT_COUNT, UNDERRUN_COUNT and SLIP_COUNT) is an xc_event_counter, so
  // the instances here differ only in the spacing of their events.
  localparam int COUNTERS = 4;
  localparam int EVERY_CYCLE = 0;
  localparam int EVERY_OTHER = 1;
  localparam int RANDOM_GAPS = 2;
  localparam int BURSTS = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [COUNTERS-1:0] event_pulse = '0;
  wire [15:0] count_gray [COUNTERS];

  real period_ns = 1.0;
  int seed = 1;
  xc_random rng;

  int error_count = 0;
  string first_error = "";

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) first_error = message;
    if (error_count <= 20) $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  genvar k;
  generate
    for (k = 0; k < COUNTERS; k++) begin : g_counter
      xc_event_counter u_counter (
        .clk         (clk),
        .rst_n       (rst_n),
        .event_pulse (event_pulse[k]),
        .count_gray  (count_gray[k])
      );
    end
  endgenerate

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng = new(longint'(seed) * 7919 + 17);
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // reference counts
  int events [COUNTERS];
  int held [COUNTERS];

  function automatic logic [15:0] gray_of(int events_seen);
    logic [15:0] value;
    value = 16'(counter_value(events_seen));
    return value ^ (value >> 1);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      foreach (events[i]) events[i] = 0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (event_pulse[i]) begin
          if (counter_value(events[i]) == COUNT_MAX) held[i]++;
          events[i]++;
        end
      end
    end
  end

  // Gray output against the reference, half a cycle after each edge
  always @(negedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (count_gray[i] !== gray_of(events[i]))
        fail($sformatf("counter %0d shows Gray %h after %0d events, expected %h", i, count_gray[i], events[i], gray_of(events[i])));
    end
  end

  // event spacing, and the count at which each counter's events stop
  int gap [COUNTERS];
  int stop_at [COUNTERS];
  logic [COUNTERS-1:0] pattern;

  always @(negedge clk) begin
    pattern[EVERY_CYCLE] = 1'b1;
    pattern[EVERY_OTHER] = !event_pulse[EVERY_OTHER];
    pattern[RANDOM_GAPS] = gap[RANDOM_GAPS] == 0;
    if (gap[RANDOM_GAPS] == 0) gap[RANDOM_GAPS] = rng.below(4);
    else gap[RANDOM_GAPS]--;
    pattern[BURSTS] = gap[BURSTS] > 0;
    if (gap[BURSTS] == 0) gap[BURSTS] = rng.chance(50) ? rng.range(1, 20) : -rng.range(20, 60);
    else if (gap[BURSTS] > 0) gap[BURSTS]--;
    else gap[BURSTS]++;
    for (int i = 0; i < COUNTERS; i++)
      event_pulse[i] <= pattern[i] && events[i] < stop_at[i];
  end

  task automatic run_to(int target);
    bit reached;
    foreach (stop_at[i]) stop_at[i] = target;
    do begin
      @(negedge clk);
      reached = 1'b1;
      foreach (events[i]) if (events[i] < target) reached = 1'b0;
    end while (!reached);
    repeat (20) @(negedge clk);
  endtask

  // asynchronous reset away from the clock edges, with events still arriving
  task automatic pulse_reset(string when);
    foreach (stop_at[i]) stop_at[i] = COUNT_MAX + 100_000;
    @(posedge clk);
    #(period_ns * (0.1 + 0.3 * real'(rng.below(100)) / 100.0));
    rst_n = 1'b0;
    #(period_ns * 0.05);
    foreach (count_gray[i])
      if (count_gray[i] !== 16'h0000) fail($sformatf("counter %0d shows Gray %h with rst_n low %s", i, count_gray[i], when));
    repeat (3) @(negedge clk);
    foreach (count_gray[i])
      if (count_gray[i] !== 16'h0000) fail($sformatf("counter %0d shows Gray %h three cycles into a reset %s", i, count_gray[i], when));
    #(period_ns * 0.2);
    rst_n = 1'b1;
  endtask

  initial begin
    #(period_ns * 4.3);
    foreach (count_gray[i])
      if (count_gray[i] !== 16'h0000) fail($sformatf("counter %0d shows Gray %h in reset", i, count_gray[i]));
    @(negedge clk);
    rst_n = 1'b1;

    // two short of the top, held there without events
    run_to(COUNT_MAX - 2);

    // through FFFF, and held with a thousand further events
    run_to(COUNT_MAX + 1000);
    foreach (count_gray[i])
      if (count_gray[i] !== 16'h8000) fail($sformatf("counter %0d shows Gray %h after 1,000 events past FFFF, expected 8000", i, count_gray[i]));
    foreach (held[i])
      if (held[i] != 1000) fail($sformatf("counter %0d took %0d events at FFFF, expected 1000", i, held[i]));

    // only the reset clears it, and counting restarts from zero
    pulse_reset("at FFFF");
    run_to(300);
    pulse_reset("in mid-count");
    run_to(50);

    foreach (events[i]) $display("counter %0d: %0d events since the last reset", i, events[i]);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  end

  // watchdog
  initial begin
    #(period_ns * 1_000_000.0);
    $display("BENCH FAIL watchdog: the counters did not reach their targets in 1,000,000 cycles");
    $finish;
  end

endmodule
