`timescale 1ns/1ps

module rockjumper_tb;
  import rockjumper_tb_pkg::*;

  // pins
  logic core_clk = 0;
  logic link_clk = 0;
  logic link_valid = 0;
  logic link_start = 0;
  logic [15:0] link_data = '0;
  logic rst_n = 0;
  logic spi_clk = 0;
  logic spi_cs_n = 1;
  logic spi_mosi = 0;
  logic scan_en = 0;
  logic [5:0] scan_in = '0;
  wire out_clk;
  wire out_start;
  wire [15:0] out_data;
  wire spi_miso;
  wire [5:0] scan_out;

  rockjumper dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .link_clk(link_clk),
    .link_valid(link_valid),
    .link_start(link_start),
    .link_data(link_data),
    .out_clk(out_clk),
    .out_start(out_start),
    .out_data(out_data),
    .spi_clk(spi_clk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  localparam int MAX_CLUSTERS = 12000;
  localparam real LINK_PERIOD = 10.0;
  localparam real SPI_HALF = 50.0;
  localparam real WATCHDOG_NS = 1500000.0;

  real core_period = 7.2727;
  bit core_running = 1;
  longint core_cycles = 0;
  int errors = 0;
  int error_limit = 20;
  string test_name = "workload";
  int seed = 1;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      if (core_running || core_clk)
        core_clk = ~core_clk;
    end
  end

  // link clock starts at an odd phase against the core clock
  initial begin
    #3.1;
    forever begin
      #(LINK_PERIOD / 2.0);
      link_clk = ~link_clk;
    end
  end

  always @(posedge core_clk)
    core_cycles <= core_cycles + 1;

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL: watchdog at %0.0f ns", $realtime);
    $finish;
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // cluster table and configuration shadows
  cluster_t clusters[MAX_CLUSTERS];
  int cluster_count = 0;
  int shadow_depth = DEPTH_DEFAULT;
  int shadow_latency = LATENCY_DEFAULT;
  int shadow_idle = IDLE_LIMIT_DEFAULT;

  function automatic int latency_effective();
    return (shadow_latency == 0) ? 1 : shadow_latency;
  endfunction

  // link driver
  typedef struct {
    bit valid;
    bit start;
    logic [15:0] data;
    int cluster;
    bit first;
    bit last;
  } link_word_t;

  link_word_t link_queue[$];
  link_word_t driven_word = '{valid: 0, start: 0, data: '0, cluster: -1, first: 0, last: 0};
  bit link_junk = 0;
  longint link_cycles = 0;

  // in test mode the receiver runs on group clock 0, so the words then follow core_clk
  bit link_on_core = 0;

  task automatic drive_next_word();
    link_word_t word;
    if (link_queue.size() > 0) begin
      word = link_queue.pop_front();
    end else begin
      word.valid = 0;
      word.start = link_junk && ($urandom % 8 == 0);
      word.data = link_junk ? 16'($urandom) : 16'd0;
      word.cluster = -1;
      word.first = 0;
      word.last = 0;
    end
    link_valid <= word.valid;
    link_start <= word.start;
    link_data <= word.data;
    driven_word <= word;
  endtask

  function automatic void sample_driven_word();
    if (driven_word.valid && driven_word.cluster >= 0) begin
      if (driven_word.first)
        clusters[driven_word.cluster].time_start = $realtime;
      if (driven_word.last) begin
        clusters[driven_word.cluster].time_last = $realtime;
        model_process(driven_word.cluster);
      end
    end
  endfunction

  always @(negedge link_clk)
    if (!link_on_core)
      drive_next_word();

  // core_clk edges since scan_en rose; in shift group 0 takes the first of every three
  int shift_edges = 0;

  always @(posedge core_clk)
    shift_edges <= scan_en ? shift_edges + 1 : 0;

  always @(negedge core_clk)
    if (link_on_core && (!scan_en || (shift_edges - 1) % 3 == 0))
      drive_next_word();

  always @(posedge link_clk) begin
    link_cycles <= link_cycles + 1;
    if (!link_on_core)
      sample_driven_word();
  end

  always @(posedge core_clk)
    if (link_on_core && (!scan_en || shift_edges % 3 == 0))
      sample_driven_word();

  function automatic void push_word(input bit valid, input bit start, input logic [15:0] data,
                                    input int cluster, input bit first, input bit last);
    link_word_t word;
    word.valid = valid;
    word.start = start;
    word.data = data;
    word.cluster = cluster;
    word.first = first;
    word.last = last;
    link_queue.push_back(word);
  endfunction

  function automatic void send_idle(input int count);
    for (int i = 0; i < count; i++)
      push_word(0, 0, link_junk ? 16'($urandom) : 16'd0, -1, 0, 0);
  endfunction

  function automatic int words_of(input int width);
    return 2 + (width + 1) / 2;
  endfunction

  // cluster creation
  function automatic int add_cluster(input int crossing, input int start, input int width, input int strips[STRIPS]);
    int index;
    if (cluster_count >= MAX_CLUSTERS) begin
      fail("bench: cluster table full");
      return 0;
    end
    index = cluster_count;
    cluster_count++;
    clusters[index].crossing = crossing & 255;
    clusters[index].serial = crossing;
    clusters[index].start = start;
    clusters[index].width = width;
    for (int i = 0; i < STRIPS; i++)
      clusters[index].strips[i] = (i < width) ? strips[i] : 0;
    clusters[index].time_start = 0.0;
    clusters[index].time_last = 0.0;
    clusters[index].kind = KIND_MUST;
    clusters[index].in_model = 0;
    clusters[index].accepted = 0;
    clusters[index].dropped_window = 0;
    clusters[index].slot_drops = 0;
    clusters[index].clipped = 0;
    clusters[index].fragments = 0;
    for (int j = 0; j < 4; j++)
      clusters[index].records[j] = '0;
    clusters[index].fate = FATE_UNKNOWN;
    return index;
  endfunction

  function automatic void push_cluster_words(input int index);
    int width;
    logic [15:0] word;
    width = clusters[index].width;
    word = {3'($urandom), 5'(width), 8'(clusters[index].crossing)};
    push_word(1, 1, word, index, 1, 0);
    word = {6'($urandom), 10'(clusters[index].start)};
    push_word(1, 0, word, index, 0, width == 0);
    for (int k = 0; k < (width + 1) / 2; k++) begin
      logic [7:0] low;
      logic [7:0] high;
      low = 8'(clusters[index].strips[2*k]);
      high = (2 * k + 1 < width) ? 8'(clusters[index].strips[2*k+1]) : 8'($urandom);
      push_word(1, 0, {high, low}, index, 0, k == (width + 1) / 2 - 1);
    end
  endfunction

  function automatic int send_cluster(input int crossing, input int start, input int width, input int strips[STRIPS]);
    int index;
    index = add_cluster(crossing, start, width, strips);
    push_cluster_words(index);
    return index;
  endfunction

  function automatic int send_marker(input int crossing);
    int strips[STRIPS];
    for (int i = 0; i < STRIPS; i++)
      strips[i] = 0;
    return send_cluster(crossing, rand_range(0, 1023), 0, strips);
  endfunction

  // cluster shapes
  function automatic void ramp(inout int a[STRIPS], input int from_index, input int from_value,
                               input int to_index, input int to_value);
    for (int i = from_index; i <= to_index; i++)
      if (to_index == from_index)
        a[i] = to_value;
      else
        a[i] = from_value + ((to_value - from_value) * (i - from_index)) / (to_index - from_index);
  endfunction

  // strictly monotone bumps with deep valleys, so every valley counts at any depth up to 60
  function automatic void make_bumps(output int a[STRIPS], input int valleys_wanted);
    int valley[3];
    int peak[4];
    int points[$];
    int values[$];
    for (int i = 0; i < STRIPS; i++)
      a[i] = 0;
    if (valleys_wanted == 2) begin
      valley[0] = rand_range(4, 6);
      valley[1] = rand_range(valley[0] + 4, 11);
    end else if (valleys_wanted == 3) begin
      valley[0] = rand_range(2, 4);
      valley[1] = rand_range(valley[0] + 3, 8);
      valley[2] = rand_range(valley[1] + 3, 13);
    end else begin
      valley[0] = rand_range(5, 10);
    end
    peak[0] = rand_range(0, valley[0] - 1);
    for (int j = 1; j < valleys_wanted; j++)
      peak[j] = rand_range(valley[j-1] + 1, valley[j] - 1);
    peak[valleys_wanted] = rand_range(valley[valleys_wanted-1] + 1, 15);
    if (peak[0] > 0) begin
      points.push_back(0);
      values.push_back(rand_range(0, 60));
    end
    for (int j = 0; j < valleys_wanted; j++) begin
      points.push_back(peak[j]);
      values.push_back(rand_range(130, 255));
      points.push_back(valley[j]);
      values.push_back(rand_range(0, 60));
    end
    points.push_back(peak[valleys_wanted]);
    values.push_back(rand_range(130, 255));
    if (peak[valleys_wanted] < 15) begin
      points.push_back(15);
      values.push_back(rand_range(0, 60));
    end
    for (int p = 0; p + 1 < points.size(); p++)
      ramp(a, points[p], values[p], points[p+1], values[p+1]);
    if (points.size() == 1)
      a[points[0]] = values[0];
  endfunction

  function automatic void make_random(output int a[STRIPS], input int width);
    int style;
    style = rand_range(0, 7);
    for (int i = 0; i < STRIPS; i++)
      a[i] = 0;
    case (style)
      0, 1: begin
        for (int i = 0; i < width; i++)
          a[i] = rand_range(0, 255);
      end
      2: begin
        // plateaus from a short list of levels
        int level;
        level = 0;
        for (int i = 0; i < width; i++) begin
          if (i == 0 || rand_range(0, 2) == 0)
            level = (rand_range(0, 4) * 60) % 256;
          a[i] = level;
        end
      end
      3: begin
        for (int i = 0; i < width; i++)
          a[i] = rand_range(0, 3);
      end
      4: begin
        // two peaks with a valley near the depth threshold
        int valley;
        int low_peak;
        valley = rand_range(1, (width > 2) ? width - 2 : 1);
        low_peak = rand_range(40, 255);
        for (int i = 0; i < width; i++)
          a[i] = (i == valley) ? 0 : low_peak;
        a[valley] = low_peak - shadow_depth + rand_range(-1, 1);
        if (a[valley] < 0)
          a[valley] = 0;
        if (a[valley] > 255)
          a[valley] = 255;
        if (valley + 1 < width)
          a[valley+1] = (rand_range(0, 1) == 1) ? a[valley] : low_peak;
      end
      5: begin
        make_bumps(a, rand_range(1, 3));
        for (int i = width; i < STRIPS; i++)
          a[i] = 0;
      end
      6: begin
        for (int i = 0; i < width; i++)
          a[i] = 255;
      end
      default: begin
        for (int i = 0; i < width; i++)
          a[i] = (i % 3 == 1) ? rand_range(0, 40) : rand_range(100, 255);
      end
    endcase
  endfunction

  function automatic int fragments_of(input int start, input int width, input int strips[STRIPS]);
    logic [31:0] records[4];
    bit clipped;
    return split_cluster(start, width, strips, shadow_depth, records, clipped);
  endfunction

  // reset history for classifying clusters
  typedef enum int {RESET_CHIP, RESET_CORE, RESET_LINK} reset_kind_t;
  typedef struct {
    reset_kind_t kind;
    real assert_time;
    real release_time;
  } reset_event_t;

  reset_event_t reset_events[$];
  localparam real NEVER = 1.0e12;

  function automatic cluster_kind_t worst(input cluster_kind_t a, input cluster_kind_t b);
    return (a == KIND_MAYBE_LINK || b == KIND_MAYBE_LINK) ? KIND_MAYBE_LINK : a;
  endfunction

  // returns 0 when the cluster cannot have entered the chip
  function automatic bit classify(input int index);
    real start;
    real last;
    start = clusters[index].time_start;
    last = clusters[index].time_last;
    foreach (reset_events[e]) begin
      real must_after;
      real effect_delay;
      if (reset_events[e].kind == RESET_CHIP) begin
        must_after = reset_events[e].release_time + 3.0 * core_period + 9.0 * LINK_PERIOD;
        effect_delay = 0.0;
      end else begin
        must_after = reset_events[e].release_time + 12.0 * core_period + 9.0 * LINK_PERIOD;
        effect_delay = 16.0 * core_period;
      end
      if (reset_events[e].kind == RESET_LINK) begin
        if (last < reset_events[e].assert_time - 250.0)
          continue;
        if (start >= reset_events[e].assert_time + effect_delay && start <= reset_events[e].release_time)
          return 0;
        if (start >= must_after)
          continue;
        clusters[index].kind = worst(clusters[index].kind, KIND_MAYBE_LINK);
      end else begin
        if (last < reset_events[e].assert_time)
          continue;
        if (start <= reset_events[e].release_time)
          return 0;
        if (start >= must_after)
          continue;
        clusters[index].kind = worst(clusters[index].kind, KIND_MAYBE_LINK);
      end
    end
    return 1;
  endfunction

  // ordered buffer model with an immediate reader
  typedef struct {
    int crossing;
    int first;
    int count;
  } entry_t;

  entry_t expected[$];
  int member_list[$];
  bit model_empty = 1;
  int model_read = 0;
  int model_high = 0;
  int model_fill[WINDOW];
  int model_members[WINDOW][$];
  int model_last = 0;
  bit model_last_valid = 0;
  real model_accept_time = 0.0;
  real model_close_time = 0.0;
  real model_emit_time = 0.0;
  real model_readout_ns = 0.0;
  bit model_idle_closed = 0;
  int model_expected_records = 0;
  bit overload_mode = 0;

  // latest issue of the last cluster at the assembler
  real model_issue_time = 0.0;
  bit hold_reported = 0;

  function automatic real idle_margin();
    return 40.0 * core_period + 100.0;
  endfunction

  function automatic void model_clear();
    model_empty = 1;
    model_issue_time = 0.0;
    hold_reported = 0;
    model_last_valid = 0;
    model_idle_closed = 0;
    for (int i = 0; i < WINDOW; i++) begin
      model_fill[i] = 0;
      model_members[i].delete();
    end
  endfunction

  function automatic void model_emit(input int crossing);
    int slot;
    slot = crossing % WINDOW;
    if (model_members[slot].size() > 0) begin
      entry_t entry;
      entry.crossing = crossing;
      entry.first = member_list.size();
      entry.count = model_members[slot].size();
      foreach (model_members[slot][m])
        member_list.push_back(model_members[slot][m]);
      expected.push_back(entry);
      model_expected_records += 1 + ((model_fill[slot] > SLOTS) ? SLOTS : model_fill[slot]);
    end
    model_fill[slot] = 0;
    model_members[slot].delete();
    model_emit_time = $realtime;
    model_last = crossing;
    model_last_valid = 1;
    if (crossing == model_high)
      model_empty = 1;
    model_read = (crossing + 1) & 255;
  endfunction

  function automatic void model_idle_close(input real now);
    int records_before;
    records_before = model_expected_records;
    while (!model_empty)
      model_emit(model_read);
    model_close_time = now;
    model_idle_closed = 1;
    model_readout_ns = (4.0 * (model_expected_records - records_before) + 40.0 * expected.size() + 150.0) * core_period;
  endfunction

  // idle close when no accepted commit for IDLE_LIMIT cycles
  initial begin
    forever begin
      #20;
      if (!model_empty && shadow_idle != 0 && $realtime - model_accept_time >= shadow_idle * core_period)
        model_idle_close($realtime);
    end
  end

  // set by tests whose outcome is the same whichever side of a timing edge a commit falls
  bit timing_free = 0;

  function automatic int restart_reach();
    return latency_effective() - 1;
  endfunction

  function automatic void ambiguous(input string what, input int index);
    if (timing_free)
      return;
    fail($sformatf("bench: timing of cluster %0d (crossing %0d) is ambiguous against %s", index,
                   clusters[index].crossing, what));
  endfunction

  // clusters that the bench knows find the cluster fifo full
  bit fifo_full_drop[int];

  // records the port has still to send for the crossings up to the given one
  function automatic int records_until(input int crossing);
    int records;
    records = 0;
    foreach (expected[e])
      if (((crossing - expected[e].crossing) & 255) < 128) begin
        int fragments;
        fragments = 0;
        for (int m = 0; m < expected[e].count; m++)
          fragments += clusters[member_list[expected[e].first + m]].fragments;
        records += 1 + ((fragments > SLOTS) ? SLOTS : fragments);
      end
    return records;
  endfunction

  // A cluster waits at the assembler until the real reader has passed its crossing less 64, which is
  // no later than the port's last record of that crossing, while the link's words pile up in the
  // cluster fifo. At FIFO_HOLD entries the chip lets it go on and drops it, which the model cannot
  // time, so a wait that may come near that fill is ambiguous (reported once until the next reset).
  function automatic void model_issue(input int index, input int crossing, input real now, input bit may_wait);
    real issue;
    int records;
    issue = model_issue_time + ((entries_of(clusters[index].width) > 2) ? entries_of(clusters[index].width) : 2) * core_period;
    if (issue < now)
      issue = now;
    records = may_wait ? records_until((crossing - WINDOW) & 255) : 0;
    if (records > 0 && now + 300.0 + 4.0 * core_period * records > issue) begin
      int fill;
      int slots;
      issue = now + 300.0 + 4.0 * core_period * records;
      fill = entries_of(clusters[index].width);
      slots = int'((issue - now) / LINK_PERIOD) + 1;
      for (int q = 0; q < link_queue.size() && q < slots; q++)
        if (link_queue[q].valid && link_queue[q].cluster < 0)
          fill++;
        else if (link_queue[q].valid && link_queue[q].first)
          fill += entries_of(clusters[link_queue[q].cluster].width);
      if (!overload_mode && !hold_reported && fill >= FIFO_HOLD - 12) begin
        ambiguous($sformatf("the cluster fifo's hold limit (up to %0d entries)", fill), index);
        hold_reported = 1;
      end
    end
    model_issue_time = issue;
  endfunction

  function automatic void model_process(input int index);
    int crossing;
    int count;
    real now;
    real limit;
    int latency;
    bit stale_sensitive;
    crossing = clusters[index].crossing;
    now = clusters[index].time_last;
    if (fifo_full_drop.exists(index))
      return;
    if (!classify(index))
      return;
    clusters[index].in_model = 1;
    if (overload_mode)
      clusters[index].kind = KIND_MAYBE_WINDOW;
    count = split_cluster(clusters[index].start, clusters[index].width, clusters[index].strips, shadow_depth,
                          clusters[index].records, clusters[index].clipped);
    clusters[index].fragments = count;
    latency = latency_effective();
    limit = shadow_idle * core_period;

    // idle close before this commit
    if (shadow_idle != 0 && (!model_empty || model_idle_closed) && model_accept_time > 0.0) begin
      real gap;
      gap = now - model_accept_time;
      if (gap >= limit - idle_margin() && gap < limit + idle_margin())
        ambiguous("the idle close", index);
      if (!model_empty && gap >= limit)
        model_idle_close(now);
    end

    // id wrap guard forgotten after a further idle period while empty
    stale_sensitive = model_last_valid && ((((model_last - crossing) & 255) < WINDOW) ||
                                           (((crossing - model_last) & 255) <= restart_reach()));
    if (model_empty && model_last_valid && model_idle_closed && shadow_idle != 0) begin
      real forget_low;
      real forget_high;
      forget_low = model_close_time + limit - idle_margin();
      forget_high = model_close_time + model_readout_ns + limit + idle_margin();
      if (now >= forget_low && now < forget_high && stale_sensitive)
        ambiguous("the wrap guard timeout", index);
      if (now >= forget_high)
        model_last_valid = 0;
    end

    // A crossing 64 to 191 ahead of the read pointer waits at the assembler, whether crossing R is open
    // or closed, becomes the newest crossing and closes the window behind it.
    if (!model_empty) begin
      int ahead;
      ahead = (crossing - model_read) & 255;
      if (ahead >= WINDOW && ahead < 3 * WINDOW) begin
        while (!model_empty && ((crossing - model_read) & 255) >= latency)
          model_emit(model_read);
      end
    end
    model_issue(index, crossing, now, !model_empty);

    // window decision
    if (model_empty) begin
      if (model_last_valid && ((model_last - crossing) & 255) < WINDOW) begin
        clusters[index].dropped_window = 1;
        return;
      end
      model_high = crossing;
      if (model_last_valid && ((crossing - model_last) & 255) <= restart_reach())
        model_read = (model_last + 1) & 255;
      else
        model_read = (crossing - restart_reach()) & 255;
      model_empty = 0;
    end else begin
      int offset;
      offset = (crossing - model_read) & 255;
      if (offset >= WINDOW) begin
        clusters[index].dropped_window = 1;
        return;
      end
      if (offset > ((model_high - model_read) & 255))
        model_high = crossing;
    end

    // accepted
    clusters[index].accepted = 1;
    model_idle_closed = 0;
    model_accept_time = now;
    begin
      int slot;
      slot = crossing % WINDOW;
      if (count > 0)
        model_members[slot].push_back(index);
      if (model_fill[slot] + count > SLOTS) begin
        clusters[index].slot_drops = model_fill[slot] + count - SLOTS;
        if (clusters[index].slot_drops > count)
          clusters[index].slot_drops = count;
      end
      model_fill[slot] = model_fill[slot] + count;
    end

    // latency close
    while (!model_empty && ((model_high - model_read) & 255) >= latency)
      model_emit(model_read);
  endfunction

  // output monitor, sampled before each rising edge of out_clk
  logic sample_start = 0;
  logic [15:0] sample_data = '0;
  bit monitor_enable = 0;
  bit monitor_high_half = 0;
  logic [15:0] monitor_high = '0;
  int monitor_pending = 0;
  int monitor_crossing = 0;
  int monitor_count = 0;
  bit monitor_overflow = 0;
  logic [31:0] monitor_records[SLOTS];
  int monitor_received = 0;
  real monitor_crossing_time = 0.0;
  longint records_seen = 0;
  real grace_until = 0.0;
  real last_out_edge = 0.0;
  bit out_clock_check = 0;
  bit busy_tracking = 0;
  longint busy_gaps = 0;
  bit busy_started = 0;
  real crossing_out_time[int];
  real crossing_end_time[int];
  real last_record_time = 0.0;

  always @(negedge out_clk) begin
    sample_start = out_start;
    sample_data = out_data;
  end

  function automatic bit in_grace();
    return $realtime < grace_until;
  endfunction

  function automatic void monitor_reset();
    sample_start = 0;
    sample_data = '0;
    monitor_high_half = 0;
    monitor_pending = 0;
    monitor_received = 0;
  endfunction

  always @(posedge out_clk) begin
    if (out_clock_check && rst_n && last_out_edge > 0.0 && current_control == 0 && $realtime - last_reset_time > 1000.0) begin
      real interval;
      interval = $realtime - last_out_edge;
      if (interval < 2.0 * core_period - 0.01 || interval > 2.0 * core_period + 0.01)
        fail($sformatf("out_clk period %0.3f ns, expected %0.3f", interval, 2.0 * core_period));
    end
    last_out_edge = $realtime;
    if (monitor_enable && rst_n)
      monitor_step(sample_start, sample_data);
  end

  function automatic void monitor_step(input logic start, input logic [15:0] data);
    if (monitor_high_half) begin
      if (start !== 1'b0 && !in_grace())
        fail("out_start high in the second word of a record");
      monitor_high_half = 0;
      monitor_record({monitor_high, data});
    end else if (start === 1'b1) begin
      monitor_high = data;
      monitor_high_half = 1;
    end else begin
      if (busy_tracking && busy_started && expected.size() >= 3)
        busy_gaps++;
      if ((start !== 1'b0 || data !== 16'd0) && !in_grace())
        fail($sformatf("idle output port not zero: start %b data %h", start, data));
    end
  endfunction

  // clusters of one fragment each, followed by that record instead of the buffer model
  // A crossing record is taken as the next crossing in output order with its ID, and every fragment
  // behind it must come from a cluster sent for that crossing, counted without wrapping.
  bit trace_mode = 0;
  int trace_sent_crossing[logic [31:0]];
  bit trace_output[logic [31:0]];
  int trace_sent = 0;
  int trace_crossing = -1;
  int trace_faults = 0;

  function automatic void trace_reset();
    trace_sent_crossing.delete();
    trace_output.delete();
    trace_sent = 0;
    trace_crossing = -1;
    trace_faults = 0;
  endfunction

  function automatic void trace_fault(input string message);
    trace_faults++;
    if (trace_faults <= 3)
      fail(message);
  endfunction

  function automatic void trace_cluster(input int crossing, input int start, input int values[$]);
    int strips[STRIPS];
    logic [31:0] records[4];
    bit clipped;
    for (int i = 0; i < STRIPS; i++)
      strips[i] = (i < values.size()) ? values[i] : 0;
    if (split_cluster(start, values.size(), strips, shadow_depth, records, clipped) != 1
        || trace_sent_crossing.exists(records[0])) begin
      fail($sformatf("bench: traced cluster of crossing %0d at %0d is not a fragment of its own", crossing, start));
      return;
    end
    trace_sent_crossing[records[0]] = crossing;
    trace_sent++;
    push_word(1, 1, {3'd0, 5'(values.size()), 8'(crossing)}, -1, 0, 0);
    push_word(1, 0, {6'd0, 10'(start)}, -1, 0, 0);
    for (int k = 0; k < (values.size() + 1) / 2; k++)
      push_word(1, 0, {8'(strips[2*k+1]), 8'(strips[2*k])}, -1, 0, 0);
  endfunction

  function automatic void trace_record(input logic [31:0] record);
    int sent;
    if (record[31]) begin
      trace_crossing += 1 + ((int'(record[7:0]) - trace_crossing - 1) & 255);
      return;
    end
    if (!trace_sent_crossing.exists(record)) begin
      trace_fault($sformatf("fragment record %h (%s) in crossing %0d matches no cluster sent", record,
                            record_text(record), trace_crossing));
      return;
    end
    sent = trace_sent_crossing[record];
    if (sent != trace_crossing)
      trace_fault($sformatf("crossing record %0d, crossing %0d in output order, carries a fragment of a cluster sent for crossing %0d",
                            trace_crossing & 255, trace_crossing, sent));
    if (trace_output.exists(record))
      trace_fault($sformatf("a cluster of crossing %0d came out twice", sent));
    trace_output[record] = 1;
  endfunction

  function automatic void monitor_record(input logic [31:0] record);
    records_seen++;
    last_record_time = $realtime;
    if (busy_tracking)
      busy_started = 1;
    if (record[31]) begin
      if (monitor_pending != 0 && !in_grace())
        fail($sformatf("crossing record %h while %0d fragment records of crossing %0d are missing", record,
                       monitor_pending, monitor_crossing));
      if (record[29:14] != 0 && !in_grace())
        fail($sformatf("crossing record %h has nonzero bits 29:14", record));
      monitor_crossing = record[7:0];
      monitor_count = record[13:8];
      monitor_overflow = record[30];
      monitor_pending = monitor_count;
      monitor_received = 0;
      monitor_crossing_time = $realtime;
      if (trace_mode)
        trace_record(record);
      if ((monitor_count == 0 || monitor_count > SLOTS) && !in_grace()) begin
        fail($sformatf("crossing record %h has fragment count %0d", record, monitor_count));
        monitor_pending = 0;
      end
    end else begin
      if (monitor_pending == 0) begin
        if (!in_grace())
          fail($sformatf("fragment record %h outside a crossing", record));
        return;
      end
      monitor_records[monitor_received] = record;
      monitor_received++;
      monitor_pending--;
      if (trace_mode)
        trace_record(record);
      else if (monitor_pending == 0)
        check_crossing();
    end
  endfunction

  function automatic bit entry_has_must(input entry_t entry);
    for (int m = 0; m < entry.count; m++)
      if (clusters[member_list[entry.first + m]].kind == KIND_MUST)
        return 1;
    return 0;
  endfunction

  function automatic void retire_entry(input entry_t entry, input bit mark);
    for (int m = 0; m < entry.count; m++) begin
      int index;
      index = member_list[entry.first + m];
      if (mark && clusters[index].kind != KIND_MUST && clusters[index].fate == FATE_UNKNOWN)
        clusters[index].fate = FATE_NOT_SEEN;
    end
  endfunction

  function automatic string record_text(input logic [31:0] record);
    if (record[31])
      return $sformatf("crossing %0d count %0d overflow %0d", record[7:0], record[13:8], record[30]);
    return $sformatf("position %0d charge %0d width %0d", record[30:17], record[16:5], record[4:0]);
  endfunction

  function automatic void check_crossing();
    entry_t entry;
    int position;
    int total;
    bit hidden;
    bit quiet;
    quiet = in_grace();

    // find the entry, skipping crossings whose clusters were all optional
    forever begin
      if (expected.size() == 0) begin
        // overload: the model took dropped clusters as commits, so its idle close can come late
        if (overload_mode && !model_empty) begin
          model_idle_close($realtime);
          continue;
        end
        if (!quiet)
          fail($sformatf("unexpected crossing %0d with %0d fragments", monitor_crossing, monitor_count));
        return;
      end
      entry = expected[0];
      if ((entry.crossing & 255) == monitor_crossing)
        break;
      if (entry_has_must(entry)) begin
        if (quiet)
          return;
        fail($sformatf("crossing %0d came out where crossing %0d was expected", monitor_crossing, entry.crossing));
        return;
      end
      retire_entry(entry, 1);
      void'(expected.pop_front());
    end
    void'(expected.pop_front());

    position = 0;
    total = 0;
    hidden = 0;
    for (int m = 0; m < entry.count; m++) begin
      int index;
      int visible;
      bit take;
      index = member_list[entry.first + m];
      visible = (total >= SLOTS) ? 0 : ((clusters[index].fragments < SLOTS - total) ? clusters[index].fragments : SLOTS - total);
      if (clusters[index].kind == KIND_MUST) begin
        take = 1;
      end else if (visible == 0) begin
        hidden = 1;
        continue;
      end else begin
        take = (position < monitor_received) && (monitor_records[position] == clusters[index].records[0]);
        clusters[index].fate = take ? FATE_SEEN : FATE_NOT_SEEN;
      end
      if (!take)
        continue;
      for (int f = 0; f < visible; f++) begin
        if (position + f >= monitor_received) begin
          if (!quiet)
            fail($sformatf("crossing %0d: fragment %0d of cluster %0d missing", monitor_crossing, f, index));
          return;
        end
        if (monitor_records[position + f] !== clusters[index].records[f]) begin
          if (!quiet)
            fail($sformatf("crossing %0d cluster %0d fragment %0d: saw %s, expected %s (start %0d width %0d depth %0d)",
                           monitor_crossing, index, f, record_text(monitor_records[position + f]),
                           record_text(clusters[index].records[f]), clusters[index].start, clusters[index].width,
                           shadow_depth));
          return;
        end
      end
      if (visible > 0)
        clusters[index].fate = FATE_SEEN;
      position += visible;
      total += clusters[index].fragments;
      if (overload_mode)
        crossing_out_time[clusters[index].serial] = monitor_crossing_time;
      crossing_end_time[clusters[index].serial] = $realtime;
    end
    if (quiet)
      return;
    if (position != monitor_received)
      fail($sformatf("crossing %0d: %0d fragment records, expected %0d", monitor_crossing, monitor_received, position));
    if (!hidden && monitor_overflow != (total > SLOTS))
      fail($sformatf("crossing %0d: overflow flag %0d with %0d fragments", monitor_crossing, monitor_overflow, total));
  endfunction

  // chip outputs while rst_n is low
  always @(negedge rst_n) begin
    #2;
    if (!rst_n && $realtime > 50.0) begin
      if (out_start !== 1'b0 || out_data !== 16'd0)
        fail($sformatf("output port not idle in reset: start %b data %h", out_start, out_data));
      if (scan_out !== 6'd0)
        fail($sformatf("scan_out %b in reset", scan_out));
    end
  end

  // scan_out stays low outside test mode
  bit shadow_test_mode = 0;

  always @(posedge core_clk) begin
    if (rst_n && !shadow_test_mode && scan_out !== 6'd0)
      fail($sformatf("scan_out %b outside test mode", scan_out));
  end

  // tester rule behind the shift mode's multicycle on scan_en
  // in test mode core_clk stays low for two core periods on each side of a scan_en change
  real core_rise_time = -1.0e9;
  real scan_en_change_time = -1.0e9;

  always @(posedge core_clk) begin
    if (shadow_test_mode && $realtime - scan_en_change_time < 2.0 * core_period - 0.001)
      fail($sformatf("core_clk rose %0.3f ns after scan_en changed", $realtime - scan_en_change_time));
    core_rise_time = $realtime;
  end

  always @(scan_en) begin
    if (shadow_test_mode && $realtime - core_rise_time < 2.0 * core_period - 0.001)
      fail($sformatf("scan_en changed %0.3f ns after core_clk rose", $realtime - core_rise_time));
    scan_en_change_time = $realtime;
  end

  // tester rules behind the test-mode multicycles on the functional inputs
  // In test mode they hold while shifting and from two core periods after scan_en falls until it rises.
  // The front end's run in shift steps drives the link on core_clk on purpose and is left out.
  real scan_en_fall_time = -1.0e9;
  bit capture_window = 0;

  always @(scan_en) begin
    capture_window = shadow_test_mode && !scan_en;
    if (!scan_en)
      scan_en_fall_time = $realtime;
  end

  always @(negedge shadow_test_mode)
    capture_window = 0;

  always @(link_valid or link_start or link_data or spi_cs_n or spi_mosi)
    if (shadow_test_mode && !link_on_core
        && (scan_en || (capture_window && $realtime - scan_en_fall_time >= 2.0 * core_period - 0.001)))
      fail($sformatf("functional input changed in test mode %s",
                     scan_en ? "while shifting" : "after the capture pulses began"));

  // spi master, mode 0
  event spi_edge32;
  real spi_edge32_time = 0.0;
  bit spi_check_miso = 1;

  task automatic spi_frame(input logic [31:0] word, input int bits, output logic [31:0] received, input real gap);
    received = '0;
    spi_cs_n = 0;
    spi_mosi = word[31];
    #(SPI_HALF);
    for (int i = 0; i < bits; i++) begin
      spi_clk = 1;
      received[31-i] = spi_miso;
      if (i == 31) begin
        spi_edge32_time = $realtime;
        ->spi_edge32;
        if (word[31])
          register_landed(int'(word[30:24]), int'(word[15:0]), $realtime);
      end
      #(SPI_HALF);
      spi_clk = 0;
      if (i < 31)
        spi_mosi = word[30-i];
      #(SPI_HALF);
    end
    spi_cs_n = 1;
    spi_mosi = 0;
    #(gap);
  endtask

  // frame rule behind the func mode's bound and multicycle from spi_cs_n
  // spi_cs_n falls at least half a period before the first rising edge of spi_clk in a frame
  real spi_select_time = -1.0e9;
  bit spi_first_edge = 0;

  always @(negedge spi_cs_n) begin
    spi_select_time = $realtime;
    spi_first_edge = 1;
  end

  always @(posedge spi_clk) begin
    if (spi_first_edge && !shadow_test_mode && $realtime - spi_select_time < SPI_HALF - 0.001)
      fail($sformatf("spi_clk rose %0.3f ns after spi_cs_n fell", $realtime - spi_select_time));
    spi_first_edge = 0;
  end

  task automatic spi_write(input int address, input int data);
    logic [31:0] received;
    spi_frame({1'b1, 7'(address), 8'($urandom), 16'(data)}, 32, received, 200.0);
  endtask

  function automatic void register_landed(input int address, input int data, input real when);
    if (address == REG_DEPTH)
      shadow_depth = data & 'hff;
    if (address == REG_LATENCY)
      shadow_latency = data & 'h3f;
    if (address == REG_IDLE_LIMIT)
      shadow_idle = data & 'hffff;
    if (address >= FIRST_COUNTER && address < FIRST_COUNTER + COUNTERS)
      counter_cleared(address - FIRST_COUNTER);
    if (address == REG_CONTROL)
      control_landed(data & 3, when);
    if (address == REG_TEST_MODE && (data & 1) != 0)
      shadow_test_mode = 1;
  endfunction

  task automatic spi_read(input int address, output int data);
    logic [31:0] received;
    spi_frame({1'b0, 7'(address), 8'($urandom), 16'($urandom)}, 32, received, 200.0);
    if (spi_check_miso && received[31:16] !== 16'd0)
      fail($sformatf("spi_miso not low in bits 31:16 of a read of %h: %h", address, received[31:16]));
    data = int'(received[15:0]);
  endtask

  task automatic expect_register(input int address, input int value);
    int data;
    spi_read(address, data);
    if (data != value)
      fail($sformatf("register %h reads %h, expected %h", address, data, value));
  endtask

  // counter expectations
  int counter_clear_index[COUNTERS];
  longint counter_records_base = 0;
  int counter_slack[COUNTERS];
  int repairs_sent = 0;
  int repairs_base = 0;

  function automatic void counter_cleared(input int counter);
    counter_clear_index[counter] = cluster_count;
    counter_slack[counter] = 0;
    if (counter == CNT_RECORDS)
      counter_records_base = records_seen;
    if (counter == CNT_LINK_REPAIRS)
      repairs_base = repairs_sent;
  endfunction

  function automatic void counters_reset();
    for (int c = 0; c < COUNTERS; c++)
      counter_cleared(c);
  endfunction

  function automatic void counter_range(input int counter, output int low, output int high);
    low = 0;
    high = counter_slack[counter];
    if (counter == CNT_RECORDS) begin
      low = int'(records_seen - counter_records_base);
      high += low;
      low -= counter_slack[counter] / 8;
      return;
    end
    if (counter == CNT_LINK_REPAIRS) begin
      low = repairs_sent - repairs_base;
      high += low;
      return;
    end
    for (int i = counter_clear_index[counter]; i < cluster_count; i++) begin
      bit reached;
      bit accepted_certain;
      bit accepted_possible;
      if (!clusters[i].in_model)
        continue;
      reached = clusters[i].kind != KIND_MAYBE_LINK || clusters[i].fate == FATE_SEEN;
      if (clusters[i].kind == KIND_MAYBE_WINDOW) begin
        accepted_certain = clusters[i].fate == FATE_SEEN;
        accepted_possible = clusters[i].fate != FATE_NOT_SEEN;
      end else begin
        accepted_certain = reached && clusters[i].accepted;
        accepted_possible = clusters[i].accepted && clusters[i].fate != FATE_NOT_SEEN;
      end
      case (counter)
        CNT_CLUSTERS: begin
          if (clusters[i].width > 0) begin
            low += accepted_certain;
            high += accepted_possible;
          end
        end
        CNT_WINDOW_DROPS: begin
          if (clusters[i].kind == KIND_MAYBE_WINDOW) begin
            low += clusters[i].fate == FATE_NOT_SEEN;
            high += clusters[i].fate != FATE_SEEN;
          end else if (clusters[i].dropped_window) begin
            low += reached;
            high += 1;
          end
        end
        CNT_SLOT_DROPS: begin
          if (clusters[i].slot_drops > 0) begin
            if (clusters[i].kind == KIND_MUST)
              low += clusters[i].slot_drops;
            high += clusters[i].slot_drops;
          end
        end
        CNT_CLIPPED: begin
          if (clusters[i].clipped) begin
            low += reached;
            high += 1;
          end
        end
        default: ;
      endcase
    end
  endfunction

  task automatic check_counters(input string where);
    for (int c = 0; c < COUNTERS; c++) begin
      int value;
      int low;
      int high;
      spi_read(FIRST_COUNTER + c, value);
      counter_range(c, low, high);
      if (value < (low & 'hffff) || value > high)
        fail($sformatf("%s: counter %h reads %0d, expected %0d to %0d", where, FIRST_COUNTER + c, value, low, high));
    end
  endtask

  // resets
  event grace_request;
  real last_reset_time = 0.0;
  int current_control = 0;

  always @(grace_request) begin
    #(24.0 * core_period);
    monitor_reset();
    foreach (expected[e])
      retire_entry(expected[e], 0);
    expected.delete();
  end

  function automatic void downgrade_after(input real since);
    for (int i = 0; i < cluster_count; i++)
      if (clusters[i].in_model && clusters[i].kind == KIND_MUST && clusters[i].time_last > since)
        clusters[i].kind = KIND_MAYBE_LINK;
  endfunction

  function automatic void note_reset_assert(input reset_kind_t kind, input real when);
    reset_event_t event_entry;
    event_entry.kind = kind;
    event_entry.assert_time = when;
    event_entry.release_time = NEVER;
    reset_events.push_back(event_entry);
    last_reset_time = when;
    if (kind == RESET_LINK) begin
      downgrade_after(when - 250.0);
      counter_slack[CNT_PARTIAL_DROPS] += 1;
      return;
    end
    downgrade_after(when - 1500.0);
    model_clear();
    if (kind == RESET_CHIP) begin
      grace_until = when + 1.0;
      monitor_reset();
      foreach (expected[e])
        retire_entry(expected[e], 0);
      expected.delete();
    end else begin
      grace_until = when + 24.0 * core_period;
      counter_slack[CNT_PARTIAL_DROPS] += 1;
      counter_slack[CNT_CLUSTERS] += 2;
      counter_slack[CNT_CLIPPED] += 2;
      counter_slack[CNT_WINDOW_DROPS] += 2;
      counter_slack[CNT_SLOT_DROPS] += 8;
      counter_slack[CNT_RECORDS] += 16;
      ->grace_request;
    end
  endfunction

  function automatic void note_reset_release(input real when);
    foreach (reset_events[e])
      if (reset_events[e].release_time == NEVER)
        reset_events[e].release_time = when;
    last_reset_time = when;
  endfunction

  // CORE_RESET and LINK_RESET take effect when the write lands
  function automatic void control_landed(input int value, input real when);
    int previous;
    previous = current_control;
    current_control = value & 3;
    if (current_control != 0 && previous == 0)
      note_reset_assert(((value & 1) != 0) ? RESET_CORE : RESET_LINK, when);
    if (current_control == 0 && previous != 0)
      note_reset_release(when);
  endfunction

  task automatic chip_reset(input real low_ns);
    note_reset_assert(RESET_CHIP, $realtime);
    rst_n = 0;
    last_out_edge = 0.0;
    current_control = 0;
    shadow_test_mode = 0;
    shadow_depth = DEPTH_DEFAULT;
    shadow_latency = LATENCY_DEFAULT;
    shadow_idle = IDLE_LIMIT_DEFAULT;
    counters_reset();
    repairs_sent = 0;
    repairs_base = 0;
    model_accept_time = 0.0;
    #(low_ns);
    rst_n = 1;
    note_reset_release($realtime);
  endtask

  task automatic control_write(input int value);
    spi_write(REG_CONTROL, value);
  endtask

  // first frame after reset is a write, read back at once
  task automatic start_chip(input int idle_limit);
    monitor_enable = 0;
    chip_reset(100.0 + rand_range(0, 20));
    current_control = 0;
    #200;
    spi_write(REG_IDLE_LIMIT, idle_limit);
    expect_register(REG_IDLE_LIMIT, idle_limit);
    monitor_reset();
    monitor_enable = 1;
    out_clock_check = 1;
  endtask

  // wait until the link is drained and every closed crossing is out
  task automatic flush(input string where);
    flush_closed(where, 1);
  endtask

  task automatic flush_closed(input string where, input bit until_empty);
    real deadline;
    wait (link_queue.size() == 0);
    #100;
    deadline = $realtime + shadow_idle * core_period + 60000.0;
    while ($realtime < deadline) begin
      bit pending;
      pending = until_empty && !model_empty;
      foreach (expected[e])
        if (entry_has_must(expected[e]))
          pending = 1;
      if (expected.size() > 0 && ($realtime - last_record_time < 2000.0 || $realtime - model_emit_time < 3000.0))
        pending = 1;
      if (!pending && !monitor_high_half && monitor_pending == 0)
        break;
      #100;
    end
    #(60.0 * core_period);
    $display("%0.1f ns: %s done", $realtime, where);
    if (!until_empty)
      return;
    foreach (expected[e]) begin
      if (entry_has_must(expected[e]))
        fail($sformatf("%s: crossing %0d never came out", where, expected[e].crossing));
      retire_entry(expected[e], 1);
    end
    expected.delete();
  endtask

  // pacing below the output port bound
  real pace_records = 0.0;
  real pace_words = 0.0;

  function automatic void pace(input int records, input int words, input real rate);
    pace_records += records;
    pace_words += words;
    if (pace_records / rate > pace_words) begin
      int extra;
      extra = int'(pace_records / rate - pace_words) + 1;
      send_idle(extra);
      pace_words += extra;
    end
  endfunction

  function automatic int send_paced(input int crossing, input int start, input int width, input int strips[STRIPS],
                                    input bit new_crossing);
    int index;
    index = send_cluster(crossing, start, width, strips);
    pace(fragments_of(start, width, strips) + new_crossing, words_of(width), 0.30);
    return index;
  endfunction

  function automatic void send_paced_marker(input int crossing);
    void'(send_marker(crossing));
    pace(0, 2, 0.30);
  endfunction

  function automatic int send_bumps(input int crossing, input int valleys);
    int strips[STRIPS];
    make_bumps(strips, valleys);
    return send_paced(crossing, rand_range(0, 1008), 16, strips, 1);
  endfunction

  task automatic wait_link_drained();
    wait (link_queue.size() == 0);
    @(posedge link_clk);
    @(posedge link_clk);
  endtask

  task automatic expect_status(input int read_pointer, input bit empty);
    int data;
    spi_read(REG_STATUS, data);
    if (data[8] != empty || (read_pointer >= 0 && data[7:0] != read_pointer) || data[15:9] != 0)
      fail($sformatf("STATUS reads %h, expected empty %0d read pointer %0d", data, empty, read_pointer));
  endtask

  // workload: wide three-fragment clusters, four per crossing, link never idle
  task automatic run_workload();
    int first;
    int last;
    int crossings;
    longint words;
    longint seen_words;
    real window_start;
    real window_end;
    real percent;
    longint cycles_start;
    start_chip(IDLE_LIMIT_DEFAULT);
    crossings = 160;
    first = cluster_count;
    for (int c = 0; c < crossings; c++)
      for (int k = 0; k < 4; k++) begin
        int strips[STRIPS];
        make_bumps(strips, 2);
        void'(send_cluster(c + 10, rand_range(0, 1008), 16, strips));
      end
    last = cluster_count - 1;
    for (int i = first; i <= last; i++)
      if (fragments_of(clusters[i].start, 16, clusters[i].strips) != 3)
        fail("bench: workload cluster without three fragments");
    cycles_start = core_cycles;
    flush("workload");
    words = 0;
    seen_words = 0;
    for (int i = first; i <= last; i++) begin
      words += words_of(clusters[i].width);
      if (clusters[i].fate == FATE_SEEN)
        seen_words += words_of(clusters[i].width);
    end
    window_start = clusters[first].time_start;
    window_end = clusters[last].time_last;
    percent = 100.0 * seen_words / ((window_end - window_start) / LINK_PERIOD + 1.0);
    $display("FIGURE link_rate_pct %0.2f", percent);
    $display("FIGURE cycles %0d", core_cycles - cycles_start);
    if (words != seen_words)
      fail($sformatf("workload: %0d of %0d link words belong to clusters that were not output", words - seen_words, words));
    if (percent < 99.0)
      fail($sformatf("workload link rate %0.2f%% is below 99%%", percent));
    check_counters("workload");
    expect_register(REG_WINDOW_DROPS, 0);
    expect_register(REG_SLOT_DROPS, 0);
  endtask

  // random clusters paced below the port bound
  task automatic random_crossings(inout int crossing, input int count);
    for (int n = 0; n < count; n++) begin
      int clusters_here;
      crossing++;
      clusters_here = (rand_range(0, 4) == 0) ? 0 : rand_range(1, 5);
      if (clusters_here == 0)
        send_paced_marker(crossing);
      for (int k = 0; k < clusters_here; k++) begin
        int strips[STRIPS];
        int width;
        int start;
        width = (rand_range(0, 3) == 0) ? 16 : rand_range(1, 16);
        make_random(strips, width);
        start = (rand_range(0, 15) == 0) ? rand_range(1000, 1023) : rand_range(0, 1023);
        void'(send_paced(crossing, start, width, strips, k == 0));
      end
      // late clusters, inside or outside the open part of the window
      if (rand_range(0, 9) == 0) begin
        int strips[STRIPS];
        int back;
        back = rand_range(1, latency_effective() + 6);
        make_random(strips, 6);
        void'(send_paced(crossing - back, rand_range(0, 1000), 6, strips, 1));
      end
      if (rand_range(0, 29) == 0)
        send_idle(rand_range(10, 300));
    end
  endtask

  task automatic run_random();
    int crossing;
    int depths[4] = '{8, 0, 37, 255};
    link_junk = 1;
    start_chip(IDLE_LIMIT_DEFAULT);
    crossing = rand_range(0, 255);
    for (int phase = 0; phase < 4; phase++) begin
      spi_write(REG_DEPTH, depths[phase]);
      spi_write(REG_LATENCY, rand_range(1, 12));
      crossing += 80;
      random_crossings(crossing, 90);
      flush($sformatf("random phase %0d", phase));
      expect_status((crossing + 1) & 255, 1);
    end
    check_counters("random");
  endtask

  // window rules and slot overflow
  task automatic run_window();
    int strips[STRIPS];
    int index;
    start_chip(IDLE_LIMIT_DEFAULT);

    // markers carry H over a long empty run
    spi_write(REG_LATENCY, 8);
    void'(send_bumps(0, 2));
    for (int c = 1; c < 70; c++)
      send_paced_marker(c);
    for (int c = 70; c < 80; c++)
      for (int k = 0; k < rand_range(1, 2); k++)
        void'(send_bumps(c, rand_range(1, 3)));
    flush("markers");
    check_counters("markers");
    expect_register(REG_WINDOW_DROPS, 0);

    // slot overflow: 32, 36, 36 and 33 fragments
    for (int k = 0; k < 8; k++)
      void'(send_bumps(80, 3));
    for (int k = 0; k < 9; k++)
      void'(send_bumps(81, 3));
    for (int k = 0; k < 12; k++)
      void'(send_bumps(82, 2));
    for (int k = 0; k < 33; k++) begin
      for (int i = 0; i < STRIPS; i++)
        strips[i] = rand_range(1, 255);
      void'(send_paced(83, rand_range(0, 1023), 1, strips, k == 0));
    end
    for (int c = 84; c < 92; c++)
      send_paced_marker(c);
    flush("slots");
    check_counters("slots");
    expect_register(REG_SLOT_DROPS, 9);

    // a crossing at offset 64 from a fresh read pointer closes the window behind it and restarts it
    void'(send_bumps(200, 1));
    send_idle(20);
    void'(send_bumps(1, 1));
    void'(send_bumps(0, 1));
    send_idle(150);
    for (int c = 1; c < 9; c++)
      send_paced_marker(c);
    flush("window edge");
    check_counters("window edge");
    expect_register(REG_WINDOW_DROPS, 0);

    // late clusters against the open and closed parts of the window
    for (int c = 20; c <= 30; c++)
      void'(send_bumps(c, 1));
    void'(send_bumps(22, 1));
    void'(send_bumps(23, 1));
    void'(send_bumps(25, 1));
    void'(send_bumps(0, 1));
    for (int c = 31; c < 39; c++)
      send_paced_marker(c);
    flush("late clusters");
    check_counters("late clusters");
    expect_register(REG_WINDOW_DROPS, 2);

    // latency 0 acts as 1
    spi_write(REG_LATENCY, 0);
    expect_register(REG_LATENCY, 0);
    void'(send_bumps(60, 2));
    void'(send_bumps(60, 2));
    void'(send_bumps(61, 1));
    flush("latency 0");
    expect_register(REG_WINDOW_DROPS, 2);

    // restart after an idle close: the same crossing and an earlier one are stale
    spi_write(REG_LATENCY, 4);
    void'(send_bumps(100, 2));
    wait_link_drained();
    #(shadow_idle * core_period + 2000.0);
    void'(send_bumps(100, 1));
    void'(send_bumps(95, 1));
    void'(send_bumps(101, 2));
    void'(send_bumps(100, 1));
    for (int c = 102; c < 107; c++)
      send_paced_marker(c);
    flush("restart");
    expect_status(107, 1);
    check_counters("restart");
    expect_register(REG_WINDOW_DROPS, 5);

    // the wrap guard is forgotten after a further idle period
    #(2.0 * shadow_idle * core_period + 6000.0);
    void'(send_bumps(90, 2));
    flush("forgotten guard");
    expect_status(91, 1);
    expect_register(REG_WINDOW_DROPS, 5);

    // after reset with L = 4 a lower crossing than the first is accepted
    start_chip(IDLE_LIMIT_DEFAULT);
    void'(send_bumps(20, 1));
    void'(send_bumps(19, 1));
    for (int c = 21; c < 25; c++)
      send_paced_marker(c);
    flush("reset 20 19");
    expect_status(25, 1);
    control_write(1);
    control_write(0);
    #500;
    void'(send_bumps(120, 2));
    void'(send_bumps(119, 2));
    for (int c = 121; c < 125; c++)
      send_paced_marker(c);
    flush("core reset 120 119");
    check_counters("core reset 120 119");
    expect_register(REG_WINDOW_DROPS, 0);

    // restart reach above L = 32: crossing 70 first after a core reset at crossing 100, then 101 and on
    spi_write(REG_LATENCY, 40);
    for (int c = 60; c <= 100; c++)
      void'(send_bumps(c, 1));
    wait_link_drained();
    control_write(1);
    control_write(0);
    #500;
    void'(send_bumps(70, 2));
    for (int c = 101; c <= 150; c++)
      void'(send_bumps(c, 1));
    flush("restart reach");
    expect_status(151, 1);
    check_counters("restart reach");
    expect_register(REG_WINDOW_DROPS, 0);
    spi_write(REG_LATENCY, 2);
    spi_write(REG_IDLE_LIMIT, 32);

    // the next crossing commits while the idle close drains the closed ones, or swept across the close itself
    timing_free = 1;
    for (int k = 0; k < 24; k++) begin
      control_write(1);
      control_write(0);
      #500;
      if (k < 6) begin
        for (int n = 0; n < 8; n++)
          void'(send_bumps(40, 2));
        wait_link_drained();
        #((32 + 8 * k) * core_period);
      end else begin
        send_paced_marker(40);
        wait_link_drained();
        #((k + 12) * core_period);
      end
      directed_cluster(41, 500, '{40, 180, 90, 30});
      flush($sformatf("idle close sweep %0d", k));
      expect_status(42, 1);
    end

    // a late cluster for the crossing after a prefetch candidate, L = 1
    spi_write(REG_LATENCY, 1);
    spi_write(REG_IDLE_LIMIT, 64);
    for (int k = 0; k <= 10; k++) begin
      int strips[STRIPS];
      control_write(1);
      control_write(0);
      #500;
      make_bumps(strips, 3);
      void'(send_paced(20, 300, 16, strips, 1));
      send_paced_marker(21);
      send_idle(4 * k);
      directed_cluster(21, 700, '{90, 30, 120, 100});
      flush($sformatf("prefetch sweep %0d", k));
    end

    // commits of R + 1 in the cycles in which the reader passes R
    for (int k = 0; k < 8; k++) begin
      int strips[STRIPS];
      control_write(1);
      control_write(0);
      #500;
      void'(send_bumps(50, 2));
      void'(send_bumps(50, 2));
      send_idle(k);
      for (int n = 0; n < 12; n++) begin
        strips[0] = 30 + n;
        void'(send_cluster(51, 100 + n, 1, strips));
      end
      send_paced_marker(52);
      flush($sformatf("reader passing %0d", k));
    end
    timing_free = 0;
    check_counters("window end");
    expect_register(REG_WINDOW_DROPS, 0);
  endtask

  // output port bound exceeded on purpose
  task automatic run_overload();
    int first;
    int last;
    int serial;
    int dropped;
    int timed;
    start_chip(IDLE_LIMIT_DEFAULT);

    // slot drops, paced
    for (int k = 0; k < 10; k++)
      void'(send_bumps(40, 3));
    for (int k = 0; k < 5; k++)
      void'(send_bumps(41, 3));
    for (int c = 42; c < 47; c++)
      send_paced_marker(c);
    flush("slot drops");
    check_counters("slot drops");

    // narrow clusters at full link rate overrun the port
    crossing_end_time.delete();
    overload_mode = 1;
    first = cluster_count;
    serial = 350;
    for (int n = 0; n < 400; n++) begin
      int clusters_here;
      serial++;
      clusters_here = (rand_range(0, 3) == 0) ? 2 : 1;
      for (int k = 0; k < clusters_here; k++) begin
        int strips[STRIPS];
        int width;
        width = (rand_range(0, 11) == 0) ? 16 : 1;
        if (width == 16)
          make_bumps(strips, 3);
        else
          strips[0] = rand_range(1, 255);
        void'(send_cluster(serial, rand_range(0, 1008), width, strips));
      end
    end
    last = cluster_count - 1;

    // The last clusters wait at the assembler until the reader has caught up, which may take an idle
    // close, a restart and a second idle close with the port quiet in between.
    wait (link_queue.size() == 0);
    #(shadow_idle * core_period);
    while ($realtime - last_record_time < shadow_idle * core_period + 3000.0)
      #100;
    flush("overload");
    overload_mode = 0;

    // drops must follow the read pointer
    dropped = 0;
    for (int i = first; i <= last; i++) begin
      if (clusters[i].fate == FATE_UNKNOWN)
        fail($sformatf("overload: fate of cluster %0d unresolved", i));
      if (clusters[i].fate != FATE_NOT_SEEN)
        continue;
      dropped++;
      for (int j = first; j < i; j++)
        if (clusters[j].serial == clusters[i].serial && clusters[j].fate == FATE_SEEN)
          fail($sformatf("overload: cluster %0d of crossing %0d dropped after an earlier one was accepted", i,
                         clusters[i].serial));
      foreach (crossing_out_time[x])
        if (x >= clusters[i].serial - 64 && x < clusters[i].serial && crossing_out_time[x] < clusters[i].time_start - 2000.0)
          fail($sformatf("overload: cluster %0d of crossing %0d dropped although crossing %0d was out before it started",
                         i, clusters[i].serial, x));
    end

    // A cluster waits in the fifo while the reader is behind, and at the assembler while it lies
    // ahead, but once the link has sent FIFO_HOLD entries after it, and one wide cluster more that the
    // assembler may have read, neither it nor a cluster before it waits, and at most 14 entries lie
    // ahead of it, so it is judged within a few hundred nanoseconds. Clusters too near the end of the
    // stream may wait for the reader and are not timed.
    timed = 0;
    for (int i = first; i <= last; i++) begin
      int entries;
      real filled;
      if (clusters[i].fate != FATE_SEEN)
        continue;
      entries = 0;
      filled = -1.0;
      for (int j = i + 1; j <= last && filled < 0.0; j++) begin
        entries += entries_of(clusters[j].width);
        if (entries >= FIFO_HOLD + entries_of(STRIPS))
          filled = clusters[j].time_last;
      end
      if (filled < 0.0)
        continue;
      timed++;
      foreach (crossing_out_time[x])
        if (x <= clusters[i].serial - 64 && crossing_out_time[x] > filled + 1000.0)
          fail($sformatf("overload: cluster %0d of crossing %0d accepted while crossing %0d was still unread", i,
                         clusters[i].serial, x));
    end
    $display("overload: %0d of %0d clusters dropped at the window, %0d accepted ones timed", dropped,
             last - first + 1, timed);
    if (dropped == 0)
      fail("overload: no cluster was dropped, the port was not overrun");
    if (timed == 0)
      fail("overload: no accepted cluster had the fifo's hold limit of link words after it");
    hold_drops("overload", first, last);
    check_counters("overload");

    // the cluster fifo fills while core_clk is stopped, and a wide cluster that does not fit is dropped whole
    spi_write(REG_IDLE_LIMIT, 0);
    control_write(1);
    control_write(0);
    #500;
    out_clock_check = 0;
    stop_core(2);
    for (int n = 0; n < 56; n++) begin
      int strips[STRIPS];
      int index;
      make_bumps(strips, 1);
      index = add_cluster(100 + n, rand_range(0, 1008), 16, strips);
      if (n >= 51)
        fifo_full_drop[index] = 1;
      push_cluster_words(index);
    end
    wait (link_queue.size() == 0);
    #200;
    run_core();
    repeat (4)
      @(posedge out_clk);
    out_clock_check = 1;
    for (int c = 156; c < 160; c++)
      send_paced_marker(c);
    flush_closed("fifo full", 0);
    expect_register(REG_FIFO_DROPS, 5);
    spi_write(REG_FIFO_DROPS, 0);
    spi_write(REG_IDLE_LIMIT, IDLE_LIMIT_DEFAULT);
    flush("fifo full end");
    check_counters("fifo full");
  endtask

  // close every open crossing, wait for the port to fall idle and compare the counters with the records
  task automatic trace_finish(input string name, output int dropped);
    int window_drops;
    int fifo_drops;
    int accepted;
    int seen;
    wait (link_queue.size() == 0);
    #2000;
    spi_write(REG_IDLE_LIMIT, 1);
    #1000;
    while ($realtime - last_record_time < 3000.0 || monitor_high_half || monitor_pending != 0)
      #100;
    seen = trace_output.size();
    dropped = trace_sent - seen;
    spi_read(REG_WINDOW_DROPS, window_drops);
    spi_read(REG_FIFO_DROPS, fifo_drops);
    spi_read(REG_CLUSTERS, accepted);
    $display("%0.1f ns: %s: %0d clusters sent, %0d output, WINDOW_DROPS %0d", $realtime, name, trace_sent, seen,
             window_drops);
    if (trace_faults > 3)
      fail($sformatf("%s: %0d fragment records out of place in all", name, trace_faults));
    if (window_drops != dropped)
      fail($sformatf("%s: WINDOW_DROPS reads %0d, but %0d clusters were not output", name, window_drops, dropped));
    if (fifo_drops != 0)
      fail($sformatf("%s: FIFO_DROPS reads %0d", name, fifo_drops));
    if (accepted != seen)
      fail($sformatf("%s: CLUSTERS reads %0d, but %0d clusters were output", name, accepted, seen));
    trace_mode = 0;
  endtask

  // sustained overrun at full link rate, four one-strip clusters per crossing (5/12 records per link word)
  task automatic run_overrun();
    int limits[2] = '{0, 6000};
    foreach (limits[p]) begin
      string name;
      int dropped;
      name = $sformatf("overrun, IDLE_LIMIT %0d", limits[p]);
      start_chip(limits[p]);
      trace_reset();
      trace_mode = 1;
      for (int crossing = 0; crossing < 3000; crossing++)
        for (int k = 4 * crossing; k < 4 * crossing + 4; k++)
          trace_cluster(crossing, k % 1024, '{1 + k / 1024});
      trace_finish(name, dropped);
      if (dropped == 0)
        fail($sformatf("%s: no cluster was dropped, the port was not overrun", name));
    end
  endtask

  // sending orders for the late runs, with two codes between crossings
  localparam int PAUSE = -1;
  localparam int AT_ONCE = -2;
  typedef int crossing_order_t[$];

  // Crossings first to last in order, except at a jump, given as a crossing and a count: the crossing
  // that follows the count is sent first, and the count of crossings before it follow late.
  function automatic crossing_order_t late_order(input int first, input int last, input int jumps[$]);
    crossing_order_t order;
    int crossing;
    crossing = first;
    while (crossing <= last) begin
      int late;
      late = 0;
      for (int j = 0; j + 1 < jumps.size(); j += 2)
        if (jumps[j] == crossing)
          late = jumps[j+1];
      order.push_back(crossing + late);
      for (int n = 0; n < late; n++) begin
        if (n == 0)
          order.push_back(AT_ONCE);
        order.push_back(crossing + n);
      end
      crossing += late + 1;
    end
    return order;
  endfunction

  // One cluster per crossing, far below the port bound, with 12 idle link cycles before each cluster
  // unless AT_ONCE comes first. PAUSE lets the idle limit close every open crossing, and the buffer must
  // then be empty with R just past the newest crossing sent.
  task automatic late_phase(input string what, input int latency, input int idle_limit, input crossing_order_t order);
    string name;
    int dropped;
    int newest;
    bit gap;
    name = $sformatf("%s, LATENCY %0d, IDLE_LIMIT %0d", what, latency, idle_limit);
    start_chip(idle_limit);
    spi_write(REG_LATENCY, latency);
    trace_reset();
    trace_mode = 1;
    gap = 1;
    newest = 0;
    foreach (order[i]) begin
      if (order[i] == AT_ONCE) begin
        gap = 0;
      end else if (order[i] == PAUSE) begin
        wait_link_drained();
        #(idle_limit * core_period + 2000.0);
        expect_status((newest + 1) & 255, 1);
      end else begin
        if (gap)
          send_idle(12);
        trace_cluster(order[i], order[i], '{40, 90, 40});
        newest = (order[i] > newest) ? order[i] : newest;
        gap = 1;
      end
    end
    trace_finish(name, dropped);
    if (dropped != 0)
      fail($sformatf("%s: %0d of %0d clusters lost", name, dropped, trace_sent));
  endtask

  function automatic logic [31:0] trace_key(input int start, input int values[$]);
    int strips[STRIPS];
    logic [31:0] records[4];
    bit clipped;
    for (int i = 0; i < STRIPS; i++)
      strips[i] = (i < values.size()) ? values[i] : 0;
    void'(split_cluster(start, values.size(), strips, shadow_depth, records, clipped));
    return records[0];
  endfunction

  // Clusters far ahead of the window wait while the reader is behind, with crossing R closed, and
  // restart the window once the reader has emptied it. Crossing 12 sent after them lies 161 ahead of
  // that window, so it waits in turn and restarts the window again, as crossing 268 in output order.
  task automatic ahead_behind_reader();
    string name;
    int dropped;
    name = "ahead of the window with the reader behind, LATENCY 8";
    start_chip(0);
    spi_write(REG_LATENCY, 8);
    trace_reset();
    trace_mode = 1;

    // crossings 0 to 7 keep the reader busy for several microseconds once 8 to 15 close them
    for (int c = 0; c < 8; c++)
      for (int k = 0; k < 30; k++)
        trace_cluster(c, 32 * c + k, '{40, 90, 40});
    for (int c = 8; c < 16; c++)
      trace_cluster(c, 300 + c, '{40, 90, 40});
    send_idle(40);

    // far ahead while the reader is behind
    for (int n = 0; n < 8; n++)
      trace_cluster(100 + n, 400 + n, '{40, 90, 40});
    trace_cluster(268, 500, '{40, 90, 40});

    trace_finish(name, dropped);
    if (dropped != 0)
      fail($sformatf("%s: %0d of %0d clusters lost", name, dropped, trace_sent));
  endtask

  // A crossing 150 ahead of an open read pointer waits at the assembler, closes the window behind it
  // and restarts the window once the reader has sent the closed crossings.
  task automatic far_ahead_wait();
    string name;
    int dropped;
    logic [31:0] far_key;
    name = "150 crossings ahead, LATENCY 4";
    start_chip(0);
    spi_write(REG_LATENCY, 4);
    trace_reset();
    trace_mode = 1;
    for (int c = 0; c <= 5; c++)
      trace_cluster(c, 10 + c, '{40, 90, 40});
    send_idle(300);
    trace_cluster(152, 200, '{40, 90, 40});
    far_key = trace_key(200, '{40, 90, 40});

    // no idle close, so only the held crossing can close 2 to 5
    wait_link_drained();
    #5000;
    if (trace_output.size() != 6)
      fail($sformatf("%s: %0d of the 6 clusters before the held one were output", name, trace_output.size()));
    expect_status(149, 0);

    trace_finish(name, dropped);
    if (dropped != 0)
      fail($sformatf("%s: %0d of %0d clusters lost", name, dropped, trace_sent));
    if (!trace_output.exists(far_key))
      fail($sformatf("%s: the cluster of crossing 152 was not output", name));
  endtask

  // A cluster of the crossing after the one the idle close drains, swept across the cycle in which the
  // reader passes it, restarts the window at itself with L = 63, so that a second cluster of it that
  // follows at once is still accepted.
  task automatic restart_after_pass();
    string name;
    int dropped;
    name = "restart as the reader passes, LATENCY 63";
    start_chip(32);
    spi_write(REG_LATENCY, 63);
    trace_reset();
    trace_mode = 1;
    for (int k = 0; k < 80; k++) begin
      int crossing;
      crossing = 3 * k;
      trace_cluster(crossing, 3 * k, '{40, 90, 40});
      wait_link_drained();
      #((40 + k) * core_period);
      trace_cluster(crossing + 1, 3 * k + 1, '{40, 90, 40});
      trace_cluster(crossing + 1, 3 * k + 2, '{40, 90, 40});
      wait_link_drained();
      #(120.0 * core_period);
    end
    trace_finish(name, dropped);
    if (dropped != 0)
      fail($sformatf("%s: %0d of %0d clusters lost", name, dropped, trace_sent));
  endtask

  task automatic run_late();
    crossing_order_t restart;
    late_phase("late crossings", 63, 0, late_order(0, 399, '{100, 1}));
    late_phase("late crossings", 63, 1000, late_order(0, 399, '{100, 1}));
    late_phase("late crossings", 40, 0, late_order(0, 399, '{100, 24, 200, 25}));
    late_phase("late crossings", 33, 0, late_order(0, 399, '{100, 31, 200, 32}));

    // jumps of L at L = 63 and 40, each followed by every crossing it skipped
    late_phase("jump of 63", 63, 0, late_order(0, 250, '{100, 62}));
    late_phase("jump of 63", 63, 1000, late_order(0, 250, '{100, 62}));
    late_phase("jump of 40", 40, 0, late_order(0, 250, '{100, 39}));
    late_phase("jump of 40", 40, 1000, late_order(0, 250, '{100, 39}));

    // the jump of 40 onto a buffer that the idle limit has emptied, so that 139 restarts it with R at 100
    restart = {late_order(0, 99, '{}), PAUSE, late_order(100, 250, '{100, 39})};
    late_phase("idle close, then a jump of 40", 40, 1000, restart);

    // restart at 150, with R at 111, then 181 at once, which lies beyond the window that 150 places
    restart = {late_order(0, 99, '{}), PAUSE, 150, AT_ONCE, late_order(151, 250, '{151, 30})};
    late_phase("restart, then beyond its window", 40, 1000, restart);

    ahead_behind_reader();
    far_ahead_wait();
    restart_after_pass();
  endtask

  // sustained workload crossing: four wide clusters of three fragments each, no idle link cycle
  function automatic void workload_crossing(input int crossing);
    for (int k = 0; k < 4; k++) begin
      int strips[STRIPS];
      int start;
      make_bumps(strips, 2);
      start = rand_range(0, 1008);
      if (fragments_of(start, 16, strips) != 3)
        fail("bench: workload cluster without three fragments");
      void'(send_cluster(crossing, start, 16, strips));
    end
  endfunction

  // crossings first to last, with from + jump sent before from to from + jump - 1
  function automatic void send_jump(input int first, input int last, input int from, input int jump);
    for (int crossing = first; crossing <= last; crossing++) begin
      if (crossing == from && jump > 0)
        workload_crossing(from + jump);
      if (crossing != from + jump || jump == 0)
        workload_crossing(crossing);
    end
  endfunction

  // A dropped cluster must have met the window ahead of it, so the reader cannot have passed its
  // crossing less 64 before the cluster's last link word. The port's last record of that crossing, or
  // of the first one after it that came out, is a late bound of that pass. The cluster must also have
  // found the cluster fifo at its hold limit before then, so the clusters sent from it on until then
  // must fill FIFO_HOLD entries, one partly sent cluster included.
  function automatic void hold_drops(input string name, input int first, input int last);
    int least;
    int shown;
    least = -1;
    shown = 0;
    for (int i = first; i <= last; i++) begin
      int behind;
      int entries;
      real placed;
      if (clusters[i].fate != FATE_NOT_SEEN)
        continue;
      behind = clusters[i].serial - WINDOW;
      while (behind < clusters[i].serial && !crossing_end_time.exists(behind))
        behind++;
      if (behind == clusters[i].serial) begin
        fail($sformatf("%s: cluster %0d of crossing %0d dropped, and no crossing of the 64 before it came out to place it",
                       name, i, clusters[i].serial));
        continue;
      end
      placed = crossing_end_time[behind];
      if (placed < clusters[i].time_last)
        fail($sformatf("%s: cluster %0d of crossing %0d dropped in the window, crossing %0d was out %0.1f ns before its last word",
                       name, i, clusters[i].serial, behind, clusters[i].time_last - placed));
      entries = entries_of(STRIPS);
      for (int j = i; j <= last && clusters[j].time_last <= placed; j++)
        entries += entries_of(clusters[j].width);
      if (entries < FIFO_HOLD)
        fail($sformatf("%s: cluster %0d of crossing %0d dropped while the cluster fifo held at most %0d entries", name,
                       i, clusters[i].serial, entries));
      if (least < 0 || entries < least)
        least = entries;
      shown++;
      if (shown <= 8)
        $display("%s: cluster %0d of crossing %0d dropped, sent %0.1f ns before crossing %0d was out", name, i,
                 clusters[i].serial, placed - clusters[i].time_last, behind);
    end
    if (least >= 0)
      $display("%s: at the emptiest drop the cluster fifo may have held %0d entries", name, least);
  endfunction

  // Crossings 0 to 299 of the sustained workload with one jump at 150, nothing dropped, or with drops
  // allowed only ahead of the window at the fifo's hold limit
  task automatic jump_phase(input int latency, input int jump, input bit drops);
    string name;
    int first;
    int last;
    int dropped;
    name = $sformatf("crossing %0d before 150, LATENCY %0d", 150 + jump, latency);
    start_chip(2000);
    spi_write(REG_LATENCY, latency);
    crossing_end_time.delete();
    overload_mode = drops;
    first = cluster_count;
    send_jump(0, 299, 150, jump);
    last = cluster_count - 1;
    flush(name);
    overload_mode = 0;

    dropped = 0;
    for (int i = first; i <= last; i++) begin
      if (clusters[i].fate == FATE_NOT_SEEN)
        dropped++;
      else if (clusters[i].fate != FATE_SEEN)
        fail($sformatf("%s: cluster %0d of crossing %0d not output", name, i, clusters[i].serial));
    end
    $display("%s: %0d of %0d clusters dropped", name, dropped, last - first + 1);
    check_counters(name);
    expect_register(REG_WINDOW_DROPS, dropped);
    expect_register(REG_FIFO_DROPS, 0);
    expect_register(REG_CLUSTERS, last - first + 1 - dropped);
    expect_register(REG_SLOT_DROPS, 0);
    if (!drops) begin
      expect_register(REG_RECORDS, 13 * 300);
      return;
    end
    if (dropped == 0)
      fail($sformatf("%s: no cluster dropped, the wait stayed below the fifo's hold limit", name));
    hold_drops(name, first, last);
  endtask

  // late and ahead crossings against a waiting cluster, with the workload at full link rate
  // one call of each phase task, since Verilator copies a task's code into every call
  task automatic run_hold();
    int latencies[5] = '{63, 63, 48, 40, 63};
    int jumps[5] = '{1, 8, 20, 30, 20};
    bit drops[5] = '{0, 0, 0, 0, 1};
    foreach (jumps[k])
      jump_phase(latencies[k], jumps[k], drops[k]);
  endtask

  // Largest jump at LATENCY 63 without a drop. The cluster of crossing 150 + s waits while the port
  // sends s crossings, 378 ns each, and the link adds 20 entries every 400 ns, 18.9 entries for each
  // crossing sent. 12 crossings leave 227 entries in the cluster fifo, below its hold limit of 232,
  // and 13 would reach 246.
  localparam int BOUND_JUMP = 12;

  task automatic run_bound();
    int jump;
    jump = BOUND_JUMP;
    void'($value$plusargs("jump=%d", jump));
    for (int k = 0; k < 2; k++) begin
      timing_free = (k == 0);
      jump_phase(63, jump + k, k == 1);
    end
    timing_free = 0;
  endtask

  // crossings in order at full link rate at LATENCY 63, clusters and then markers alone
  task automatic run_stream();
    int strips[STRIPS] = '{100, 140, 180, 220, 200, 160, 120, 80, 20, 90, 150, 210, 230, 190, 150, 110};
    int latencies[4] = '{63, 62, 58, 56};
    int first;
    start_chip(2000);
    spi_write(REG_LATENCY, 63);
    if (fragments_of(0, 16, strips) != 2)
      fail("bench: stream cluster without two fragments");
    first = cluster_count;
    for (int crossing = 0; crossing < 1000; crossing++)
      void'(send_cluster(crossing, (7 * crossing) % 1009, 16, strips));
    flush("stream, LATENCY 63");
    for (int i = first; i < cluster_count; i++)
      if (clusters[i].fate != FATE_SEEN)
        fail($sformatf("stream: cluster of crossing %0d not output", clusters[i].serial));
    check_counters("stream");
    expect_register(REG_WINDOW_DROPS, 0);
    expect_register(REG_FIFO_DROPS, 0);
    expect_register(REG_CLUSTERS, 1000);
    expect_register(REG_RECORDS, 3000);

    foreach (latencies[l]) begin
      string name;
      name = $sformatf("markers, LATENCY %0d", latencies[l]);
      start_chip(2000);
      spi_write(REG_LATENCY, latencies[l]);
      for (int crossing = 0; crossing < 1000; crossing++)
        void'(send_marker(crossing));
      flush(name);
      check_counters(name);
      expect_register(REG_WINDOW_DROPS, 0);
      expect_register(REG_FIFO_DROPS, 0);
      expect_register(REG_CLUSTERS, 0);
      expect_register(REG_RECORDS, 0);
      expect_status(1000 & 255, 1);
    end
  endtask

  // four one-fragment clusters of width 4 per crossing
  function automatic void narrow_crossing(input int crossing);
    int strips[STRIPS];
    strips[0] = 60;
    strips[1] = 200;
    strips[2] = 200;
    strips[3] = 60;
    for (int k = 0; k < 4; k++)
      void'(send_cluster(crossing, (4 * crossing + k) % 1020, 4, strips));
  endfunction

  // After an idle close the link resumes 40 crossings back, so a run of stale clusters at full link
  // rate meets the empty buffer before the window restarts at crossing 100.
  task automatic run_stale();
    int first;
    int output_crossings;
    start_chip(2500);
    spi_write(REG_LATENCY, 4);
    crossing_end_time.delete();
    for (int crossing = 0; crossing < 100; crossing++)
      narrow_crossing(crossing);
    send_idle(int'(3200.0 * core_period / LINK_PERIOD) + 1);
    first = cluster_count;
    for (int crossing = 60; crossing < 260; crossing++)
      narrow_crossing(crossing);
    flush("stale run");

    output_crossings = 0;
    for (int crossing = 100; crossing < 260; crossing++)
      output_crossings += crossing_end_time.exists(crossing);
    for (int i = first; i < cluster_count; i++) begin
      if (clusters[i].serial < 100 && (!clusters[i].dropped_window || clusters[i].fate == FATE_SEEN))
        fail($sformatf("stale run: cluster %0d of crossing %0d not taken as stale", i, clusters[i].serial));
      if (clusters[i].serial >= 100 && clusters[i].fate != FATE_SEEN)
        fail($sformatf("stale run: cluster %0d of crossing %0d not output", i, clusters[i].serial));
    end
    if (output_crossings != 160)
      fail($sformatf("stale run: %0d of the 160 crossings from 100 came out", output_crossings));
    check_counters("stale run");
    expect_register(REG_WINDOW_DROPS, 160);
    expect_register(REG_FIFO_DROPS, 0);
    expect_register(REG_CLUSTERS, 400 + 640);
    expect_register(REG_RECORDS, 500 + 800);
  endtask

  // Each group sends clusters of c + 1 to c + L - 1, the last of them at c + L - 1 so that R reaches c,
  // then a late cluster of c and one of c + L, which closes c while the late cluster is still on its way
  // to the commit. The late cluster was accepted with c open, so its fragment must come out in crossing
  // c. The count of clusters between the oldest one on its way and the late one runs from 0 to 4.
  task automatic late_in_flight(input int latency, input int idle_limit);
    string name;
    int dropped;
    int crossing;
    int key;
    int gap;
    int spacings[4] = '{0, 1, 2, 4};
    name = $sformatf("late cluster in flight, LATENCY %0d, IDLE_LIMIT %0d", latency, idle_limit);
    start_chip(idle_limit);
    spi_write(REG_LATENCY, latency);
    trace_reset();
    trace_mode = 1;

    // with an idle limit every group restarts an empty buffer, otherwise the last group's crossings stay open
    gap = (idle_limit == 0) ? 60 : int'((idle_limit + 150) * core_period / LINK_PERIOD) + 1;
    crossing = 0;
    key = 0;
    foreach (spacings[s])
      for (int between = 0; between <= 4; between++)
        for (int trial = 0; trial < 5; trial++) begin
          int late;
          late = crossing + latency + 1 + rand_range(0, 2);
          for (int j = 0; j <= between; j++) begin
            trace_cluster(late + latency - 1 - (between - j) % (latency - 1), key % 1024, '{1 + key / 1024});
            key++;
            send_idle(spacings[s]);
          end
          trace_cluster(late, key % 1024, '{1 + key / 1024});
          key++;
          send_idle(spacings[s]);
          trace_cluster(late + latency, key % 1024, '{1 + key / 1024});
          key++;
          send_idle(gap);
          crossing = late + latency;
        end

    trace_finish(name, dropped);
    if (dropped != 0)
      fail($sformatf("%s: %0d of %0d clusters lost", name, dropped, trace_sent));
  endtask

  task automatic run_inflight();
    int latencies[4] = '{3, 3, 4, 5};
    int idle_limits[4] = '{0, 40, 0, 40};
    foreach (latencies[k])
      late_in_flight(latencies[k], idle_limits[k]);
  endtask

  // framing repairs on the link
  task automatic send_repairs(inout int crossing);
    int strips[STRIPS];
    crossing += 80;

    // header width above 16
    push_word(1, 1, {3'd0, 5'd17, 8'(crossing)}, -1, 0, 0);
    push_word(1, 0, 16'd100, -1, 0, 0);
    for (int k = 0; k < 9; k++)
      push_word(1, 0, 16'($urandom), -1, 0, 0);
    repairs_sent++;
    crossing++;
    void'(send_bumps(crossing, 2));

    // cluster cut short by the next link_start
    push_word(1, 1, {3'd0, 5'd16, 8'(crossing + 1)}, -1, 0, 0);
    push_word(1, 0, 16'd200, -1, 0, 0);
    push_word(1, 0, 16'($urandom), -1, 0, 0);
    push_word(1, 0, 16'($urandom), -1, 0, 0);
    repairs_sent++;
    crossing++;
    void'(send_bumps(crossing, 1));

    // stray words with no cluster open
    for (int k = 0; k < 3; k++)
      push_word(1, 0, 16'($urandom), -1, 0, 0);
    repairs_sent++;
    crossing++;

    // link_start without link_valid inside a cluster is ignored
    make_bumps(strips, 2);
    begin
      int index;
      int queued;
      link_word_t word;
      index = add_cluster(crossing, 300, 16, strips);
      queued = link_queue.size();
      push_cluster_words(index);
      word.valid = 0;
      word.start = 1;
      word.data = 16'($urandom);
      word.cluster = -1;
      word.first = 0;
      word.last = 0;
      link_queue.insert(queued + 4, word);
    end
    send_idle(20);
    crossing++;
    send_paced_marker(crossing);
  endtask

  function automatic void directed_cluster(input int crossing, input int start, input int values[$]);
    int strips[STRIPS];
    for (int i = 0; i < STRIPS; i++)
      strips[i] = (i < values.size()) ? values[i] : 0;
    void'(send_paced(crossing, start, values.size(), strips, 1));
  endfunction

  task automatic close_with_markers(inout int crossing);
    for (int k = 0; k < latency_effective(); k++) begin
      crossing++;
      send_paced_marker(crossing);
    end
  endtask

  // first record start after the bench arms the capture
  bit start_armed = 0;
  real start_time = 0.0;

  always @(posedge out_start)
    if (start_armed) begin
      start_time = $realtime;
      start_armed = 0;
    end

  // An IDLE_LIMIT write of 1 closes the open crossings as it is stored, the idle count being far above
  // it. The frame starts 2 ns after a rising edge of out_clk (cycle 0), or one core cycle later with
  // shift 1, so its 32nd spi_clk edge falls between core edges 433 and 434 (434 and 435). The write
  // toggle passes the synchronizer at edges 434 and 435, the write is decoded at 436 and stored at 437,
  // and the idle close sets the closed boundary at 438. The restart with L = 4 placed R three crossings
  // below the cluster, so the reader skips three empty crossings at 439 to 441 and starts the crossing
  // at 442. The crossing record enters the record FIFO after the three cycles of the bank read, at 445
  // (446). The pointer is published at the next falling edge of half_clk, 447 in both cases, since the
  // odd edges are falling ones and the edge at 445 still takes the old pointer. out_start rises at 448.
  task automatic timed_close(input int shift, input int expected, input longint records_before);
    real edge_time;
    real period;
    real cycles;
    @(posedge core_clk);
    period = $realtime;
    @(posedge core_clk);
    period = $realtime - period;
    @(posedge out_clk);
    edge_time = $realtime;
    repeat (shift)
      @(posedge core_clk);
    #2.0;
    if (records_seen != records_before)
      fail("a record came out before the write that closes its crossing");
    start_time = 0.0;
    start_armed = 1;
    spi_write(REG_IDLE_LIMIT, 1);
    #1000;
    start_armed = 0;
    if (start_time == 0.0) begin
      fail("no record within 1 us of the write that closes its crossing");
      return;
    end
    cycles = (start_time - edge_time) / period;
    $display("%0.3f ns: out_start rose %0.3f core cycles after the out_clk edge at %0.3f ns", start_time, cycles,
             edge_time);
    if (cycles < expected - 0.01 || cycles > expected + 0.01)
      fail($sformatf("first record after the close started %0.3f core cycles after the out_clk edge, expected %0d",
                     cycles, expected));
  endtask

  task automatic run_directed();
    int crossing;
    int strips[STRIPS];
    logic [31:0] records[4];
    bit clipped;
    int count;
    start_chip(IDLE_LIMIT_DEFAULT);

    // first record after a close by a register write, which RTL and netlist start in the same cycle
    for (int shift = 0; shift < 2; shift++) begin
      longint records_before;
      spi_write(REG_IDLE_LIMIT, 0);
      records_before = records_seen;
      directed_cluster(10 + 140 * shift, 200, '{40, 90, 40});
      wait_link_drained();
      #2000;
      timed_close(shift, 448, records_before);
      flush($sformatf("close at shift %0d", shift));
    end
    spi_write(REG_IDLE_LIMIT, IDLE_LIMIT_DEFAULT);
    crossing = 4;

    // R2: shares use the fragments' peaks
    spi_write(REG_DEPTH, 15);
    for (int i = 0; i < STRIPS; i++)
      strips[i] = 0;
    strips[0] = 10;
    strips[1] = 80;
    strips[2] = 40;
    strips[3] = 60;
    strips[4] = 50;
    strips[5] = 150;
    strips[6] = 10;
    count = split_cluster(100, 7, strips, 15, records, clipped);
    if (count != 2 || records[0] != {1'b0, 14'd1616, 12'd103, 5'd3} || records[1] != {1'b0, 14'd1667, 12'd297, 5'd5})
      fail("bench: model disagrees with the worked R2 case");
    crossing++;
    void'(send_paced(crossing, 100, 7, strips, 1));
    close_with_markers(crossing);
    flush("R2");

    // plateaus and depth edges at depth 8
    spi_write(REG_DEPTH, 8);
    crossing++;
    directed_cluster(crossing, 10, '{50, 50, 20, 20, 50, 50});
    directed_cluster(crossing, 30, '{10, 80, 80, 80, 10});
    directed_cluster(crossing, 50, '{100, 90, 90, 90, 100});
    directed_cluster(crossing, 70, '{100, 92, 100});
    crossing++;
    directed_cluster(crossing, 90, '{100, 93, 100});
    directed_cluster(crossing, 110, '{100, 92, 99});
    directed_cluster(crossing, 130, '{100, 0, 100, 0, 100, 0, 100, 0, 100});
    directed_cluster(crossing, 150, '{60, 60, 60, 60, 60, 60, 60, 60, 60, 60, 60, 60, 60, 60, 60, 60});
    crossing++;
    directed_cluster(crossing, 170, '{100, 91, 91, 100, 100, 83, 100});
    directed_cluster(crossing, 200, '{0, 200});
    directed_cluster(crossing, 210, '{77});
    directed_cluster(crossing, 220, '{255, 255, 255, 255, 255, 255, 255, 255, 255, 255, 255, 255, 255, 255, 255, 255});
    crossing++;

    // an odd peak at strip 7 that decides a share rounding, and moment prefixes above 16383 at late valleys
    directed_cluster(crossing, 240, '{100, 110, 120, 130, 140, 160, 180, 201, 195, 190, 180, 170, 150, 162, 100, 50});
    directed_cluster(crossing, 260, '{250, 250, 250, 250, 250, 250, 250, 250, 250, 250, 250, 255, 240, 200, 255, 250});
    directed_cluster(crossing, 280, '{250, 250, 250, 250, 250, 250, 250, 250, 250, 250, 250, 250, 250, 255, 180, 255});
    directed_cluster(crossing, 300, '{255, 255, 255, 255, 255, 255, 255, 255, 255, 255, 255, 255, 200, 255, 255, 255});
    crossing++;

    // the right fragment's odd peak at strip 7 read at every end from strip 8 to 15
    begin
      int tail[$];
      tail = '{100, 160, 130, 106, 150, 170, 190, 201, 199, 197, 195, 193, 191, 189, 187, 185};
      for (int width = 9; width <= STRIPS; width++)
        directed_cluster(crossing, 320 + 20 * width, tail[0:width-1]);
    end
    crossing++;

    // full scale over 12 to 15 strips, whose moment prefixes pass 16,384 at strips 11 to 14
    for (int width = 12; width < STRIPS; width++) begin
      int values[$];
      for (int i = 0; i < width; i++)
        values.push_back(255);
      directed_cluster(crossing, 600 + 20 * width, values);
    end
    crossing++;

    // a left peak of 201 at strip 7 carried over strips 8 to v - 1, for a valley at every v from 9 to 14;
    // the shares change if the peak reads 200
    for (int valley = 9; valley <= 14; valley++) begin
      int values[$];
      values = '{60, 75, 90, 105, 120, 135, 150, 201};
      for (int i = 8; i < valley; i++)
        values.push_back(200 - (i - 8) * (49 / (valley - 8)));
      values.push_back(150);
      for (int i = valley + 1; i < STRIPS; i++)
        values.push_back(150 + (12 * (i - valley)) / (15 - valley));
      directed_cluster(crossing, 40 * valley, values);
    end
    close_with_markers(crossing);
    flush("plateaus");

    // zero-charge fragments at depth 0
    spi_write(REG_DEPTH, 0);
    crossing++;
    directed_cluster(crossing, 300, '{5, 0, 0, 0});
    directed_cluster(crossing, 320, '{0, 0, 0, 0, 0});
    directed_cluster(crossing, 340, '{9, 3, 3, 7, 1, 1, 1});
    close_with_markers(crossing);
    flush("zero charge");

    // depth 255
    spi_write(REG_DEPTH, 255);
    crossing++;
    directed_cluster(crossing, 400, '{255, 0, 255});
    directed_cluster(crossing, 410, '{254, 0, 255});
    close_with_markers(crossing);
    flush("depth 255");

    // clusters at the end of the channel range
    spi_write(REG_DEPTH, 8);
    crossing++;
    make_bumps(strips, 2);
    void'(send_paced(crossing, 1020, 16, strips, 1));
    void'(send_paced(crossing, 1023, 1, strips, 0));
    void'(send_paced(crossing, 1023, 2, strips, 0));
    void'(send_paced(crossing, 1008, 16, strips, 0));
    void'(send_paced(crossing, 1009, 16, strips, 0));
    crossing++;
    make_bumps(strips, 3);
    void'(send_paced(crossing, 1013, 16, strips, 1));
    close_with_markers(crossing);
    flush("clipping");
    check_counters("clipping");
    expect_register(REG_CLIPPED, 4);

    // framing repairs
    send_repairs(crossing);
    close_with_markers(crossing);
    flush("repairs");
    check_counters("repairs");
    expect_register(REG_LINK_REPAIRS, 3);

    // R3: port stays busy across crossings while a backlog exists
    busy_tracking = 0;
    for (int n = 0; n < 50; n++) begin
      crossing++;
      for (int k = 0; k < 2; k++) begin
        make_bumps(strips, 2);
        void'(send_cluster(crossing, rand_range(0, 1008), 16, strips));
      end
    end
    for (int k = 0; k < latency_effective(); k++) begin
      crossing++;
      void'(send_marker(crossing));
    end
    wait (link_queue.size() < 700);
    busy_gaps = 0;
    busy_started = 0;
    busy_tracking = 1;
    wait (link_queue.size() == 0);
    wait (expected.size() < 3);
    busy_tracking = 0;
    flush("R3");
    $display("R3: %0d idle port cycles while closed crossings were waiting", busy_gaps);
    if (busy_gaps != 0)
      fail($sformatf("R3: output port idle for %0d cycles with closed crossings waiting", busy_gaps));
    check_counters("R3");

    // R8: a write in the first frame after reset
    chip_reset(100.0);
    #200;
    spi_write(REG_DEPTH, 'h5a);
    expect_register(REG_DEPTH, 'h5a);
    expect_register(REG_VERSION, VERSION_VALUE);
  endtask

  // registers over spi
  task automatic run_spi();
    int data;
    int crossing;
    int strips[STRIPS];
    int addresses[$] = '{'h06, 'h0e, 'h18, 'h20, 'h7f};
    start_chip(321);

    // reset values
    expect_register(REG_VERSION, VERSION_VALUE);
    expect_register(REG_CONTROL, 0);
    expect_register(REG_DEPTH, DEPTH_DEFAULT);
    expect_register(REG_LATENCY, LATENCY_DEFAULT);
    expect_status(-1, 1);
    expect_register(REG_TEST_MODE, 0);
    for (int c = 0; c < COUNTERS; c++)
      expect_register(FIRST_COUNTER + c, 0);

    // read and write patterns
    spi_write(REG_DEPTH, 'hffff);
    expect_register(REG_DEPTH, 'hff);
    spi_write(REG_DEPTH, 'h0a5);
    expect_register(REG_DEPTH, 'ha5);
    spi_write(REG_LATENCY, 'hffff);
    expect_register(REG_LATENCY, 'h3f);
    spi_write(REG_LATENCY, 'h15);
    expect_register(REG_LATENCY, 'h15);
    spi_write(REG_IDLE_LIMIT, 'hffff);
    expect_register(REG_IDLE_LIMIT, 'hffff);
    spi_write(REG_IDLE_LIMIT, 'h5a5a);
    expect_register(REG_IDLE_LIMIT, 'h5a5a);
    spi_write(REG_CONTROL, 'hfffc);
    expect_register(REG_CONTROL, 0);
    spi_write(REG_TEST_MODE, 'hfffe);
    expect_register(REG_TEST_MODE, 0);
    spi_write(REG_VERSION, 'h1234);
    expect_register(REG_VERSION, VERSION_VALUE);
    spi_write(REG_STATUS, 'hffff);
    expect_status(-1, 1);
    foreach (addresses[a]) begin
      spi_write(addresses[a], 'hffff);
      expect_register(addresses[a], 0);
    end
    expect_register(REG_DEPTH, 'ha5);
    expect_register(REG_LATENCY, 'h15);
    expect_register(REG_IDLE_LIMIT, 'h5a5a);
    expect_register(REG_CONTROL, 0);

    // control bits read back
    control_write(1);
    expect_register(REG_CONTROL, 1);
    control_write(0);
    control_write(2);
    expect_register(REG_CONTROL, 2);
    control_write(0);
    expect_register(REG_CONTROL, 0);

    // frames shorter than 32 bits are ignored
    begin
      logic [31:0] received;
      spi_frame({1'b1, 7'(REG_DEPTH), 8'd0, 16'h0011}, 31, received, 200.0);
      spi_frame({1'b1, 7'(REG_DEPTH), 8'd0, 16'h0022}, 16, received, 200.0);
      spi_frame({1'b1, 7'(REG_DEPTH), 8'd0, 16'h0033}, 1, received, 200.0);
    end
    expect_register(REG_DEPTH, 'ha5);

    // traffic for every core counter
    spi_write(REG_DEPTH, 8);
    spi_write(REG_LATENCY, 4);
    spi_write(REG_IDLE_LIMIT, 400);
    crossing = 30;
    for (int n = 0; n < 12; n++) begin
      crossing++;
      void'(send_bumps(crossing, 3));
      void'(send_bumps(crossing, 2));
    end
    for (int k = 0; k < 9; k++)
      void'(send_bumps(crossing, 3));
    make_bumps(strips, 1);
    void'(send_paced(crossing + 1, 1015, 16, strips, 1));
    void'(send_bumps(crossing - 6, 1));
    crossing++;
    close_with_markers(crossing);
    flush("counters");
    check_counters("counters");
    for (int c = 0; c < COUNTERS; c++) begin
      spi_write(FIRST_COUNTER + c, 'hffff);
      expect_register(FIRST_COUNTER + c, 0);
    end

    // idle close disabled
    spi_write(REG_IDLE_LIMIT, 0);
    crossing += 3;
    void'(send_bumps(crossing, 2));
    wait_link_drained();
    #(66000.0 * core_period);
    if (records_seen != counter_records_base)
      fail("records came out with the idle close disabled");
    expect_status(-1, 0);

    // the idle count has held at its maximum, so the largest limit closes at once
    spi_write(REG_IDLE_LIMIT, 'hffff);
    #2000;
    if (records_seen == counter_records_base)
      fail("no records within 2 us of an idle limit of 65535 after 66000 idle cycles");
    flush("idle limit restored");
    expect_status((crossing + 1) & 255, 1);
    spi_write(REG_IDLE_LIMIT, 1000);
    crossing += 80;

    // clears during a stream of records
    for (int n = 0; n < 30; n++) begin
      crossing++;
      for (int k = 0; k < 2; k++) begin
        make_bumps(strips, 2);
        void'(send_cluster(crossing, rand_range(0, 1008), 16, strips));
      end
    end
    close_with_markers(crossing);
    wait (records_seen > counter_records_base + 40);
    begin
      longint after;
      int value;
      spi_write(REG_RECORDS, 0);
      after = records_seen;
      spi_write(REG_CLUSTERS, 0);
      flush("clear in traffic");
      spi_read(REG_RECORDS, value);
      if (value < records_seen - after - 4 || value > records_seen - after + 16)
        fail($sformatf("RECORDS after a clear in traffic reads %0d, %0d records followed the clear frame", value,
                       records_seen - after));
      spi_read(REG_CLUSTERS, value);
      if (value > 60)
        fail($sformatf("CLUSTERS after a clear in traffic reads %0d", value));
    end

    // repairs counted in the link domain, cleared by a write
    send_repairs(crossing);
    close_with_markers(crossing);
    flush("repairs");
    expect_register(REG_LINK_REPAIRS, 3);
    spi_write(REG_LINK_REPAIRS, 1);
    expect_register(REG_LINK_REPAIRS, 0);
    expect_register(REG_FIFO_DROPS, 0);

    // rst_n restores every register
    spi_write(REG_DEPTH, 3);
    spi_write(REG_LATENCY, 9);
    start_chip(IDLE_LIMIT_DEFAULT);
    expect_register(REG_DEPTH, DEPTH_DEFAULT);
    expect_register(REG_LATENCY, LATENCY_DEFAULT);
    expect_register(REG_RECORDS, 0);
  endtask

  // resets in traffic
  int reset_crossing = 0;
  bit traffic_on = 0;

  task automatic background_traffic(input int clusters_per_crossing);
    while (traffic_on) begin
      if (link_queue.size() < 40) begin
        reset_crossing++;
        for (int k = 0; k < clusters_per_crossing; k++) begin
          int strips[STRIPS];
          int width;
          width = rand_range(1, 16);
          make_random(strips, width);
          void'(send_paced(reset_crossing, rand_range(0, 1000), width, strips, k == 0));
        end
      end
      @(posedge link_clk);
    end
  endtask

  task automatic traffic_start();
    traffic_on = 1;
    fork
      background_traffic(2);
    join_none
  endtask

  task automatic traffic_stop();
    traffic_on = 0;
    @(posedge link_clk);
    @(posedge link_clk);
  endtask

  function automatic int send_wide(input int crossing);
    int strips[STRIPS];
    make_bumps(strips, 2);
    return send_cluster(crossing, rand_range(0, 1008), 16, strips);
  endfunction

  task automatic run_resets();
    int value;
    start_chip(IDLE_LIMIT_DEFAULT);

    // R1: core reset alone at crossing 150
    reset_crossing = 130;
    traffic_start();
    wait (reset_crossing >= 150);
    control_write(1);
    traffic_stop();
    release_with_access(0);
    traffic_start();
    wait (reset_crossing >= 200);
    traffic_stop();
    flush("R1 core reset");
    check_counters("R1 core reset");
    expect_register(REG_WINDOW_DROPS, 0);

    // R1: pause past the idle limit, resumed 100 crossings later
    #(shadow_idle * core_period + 3000.0);
    reset_crossing += 100;
    traffic_start();
    #12000;
    traffic_stop();
    flush("R1 pause");
    check_counters("R1 pause");
    expect_register(REG_WINDOW_DROPS, 0);

    // link reset alone in traffic
    traffic_start();
    #3000;
    control_write(2);
    control_write(0);
    #5000;
    traffic_stop();
    flush("link reset");
    check_counters("link reset");

    // rst_n alone in traffic at its minimum length, a cluster in the first link cycle and a frame 200 ns after it
    traffic_start();
    #4000;
    traffic_stop();
    chip_reset(100.0);
    link_queue.delete();
    reset_crossing += 3;
    void'(send_wide(reset_crossing));
    #200;
    spi_write(REG_LATENCY, 4);
    traffic_start();
    #5000;
    traffic_stop();
    flush("rst_n");
    check_counters("rst_n");

    // both reset bits together, then with rst_n
    traffic_start();
    #3000;
    control_write(3);
    control_write(0);
    #5000;
    control_write(3);
    traffic_stop();
    chip_reset(100.0);
    link_queue.delete();
    #200;
    expect_register(REG_CONTROL, 0);
    traffic_start();
    #5000;
    traffic_stop();
    flush("all resets");
    check_counters("all resets");

    // random start state: junk on the link and in the registers, rst_n at a random time
    monitor_enable = 0;
    link_junk = 1;
    for (int k = 0; k < 1500; k++)
      push_word($urandom % 4 != 0, $urandom % 6 == 0, 16'($urandom), -1, 0, 0);
    spi_write(REG_DEPTH, rand_range(0, 255));
    spi_write(REG_LATENCY, rand_range(0, 63));
    spi_write(REG_IDLE_LIMIT, rand_range(0, 65535));
    spi_write(REG_CONTROL, rand_range(0, 3));
    #(rand_range(0, 300));
    chip_reset(100.0 + rand_range(0, 50));
    link_queue.delete();
    link_junk = 0;
    #200;
    expect_register(REG_CONTROL, 0);
    expect_register(REG_DEPTH, DEPTH_DEFAULT);
    expect_register(REG_LATENCY, LATENCY_DEFAULT);
    expect_register(REG_IDLE_LIMIT, IDLE_LIMIT_DEFAULT);
    expect_status(-1, 1);
    for (int c = 0; c < COUNTERS; c++)
      expect_register(FIRST_COUNTER + c, 0);
    monitor_reset();
    monitor_enable = 1;
    traffic_start();
    #4000;
    traffic_stop();
    flush("random start");

    // rst_n in each core cycle after a cluster's last word
    for (int k = 0; k < 16; k++) begin
      int index;
      reset_crossing++;
      index = send_wide(reset_crossing);
      wait (clusters[index].time_last > 0.0);
      #(k * core_period + 0.37 * k);
      chip_reset(100.0);
      link_queue.delete();
      recovery_clusters();
      flush_closed($sformatf("rst_n sweep %0d", k), 0);
    end

    // rst_n in each core cycle after a register write lands
    for (int k = 0; k < 9; k++) begin
      fork
        spi_write(REG_DEPTH, 'h33);
        begin
          @(spi_edge32);
          #(k * core_period);
          chip_reset(100.0);
        end
      join
      #200;
      expect_register(REG_DEPTH, DEPTH_DEFAULT);
    end

    // R6: link reset swept across the assembler reading a wide cluster
    for (int k = 0; k < 23; k++) begin
      real ahead;
      ahead = -20.0 + 7.0 * k;
      fork
        spi_write(REG_CONTROL, 2);
        begin
          // the 32nd edge comes 3150 ns into the frame; the cluster's last word is sampled about 100 ns after its push
          #(3150.0 - ahead - 100.0);
          reset_crossing++;
          void'(send_wide(reset_crossing));
        end
      join
      release_with_access(k % 8);
      flush_closed($sformatf("link reset sweep %0d", k), 0);
    end
    spi_read(REG_PARTIAL_DROPS, value);
    $display("R6: %0d partial clusters dropped over 23 link resets", value);
    if (value == 0)
      fail("R6: no link reset caught the assembler inside a cluster");

    // R6: core reset released with the receiver in mid-cluster, tail discarded silently
    for (int k = 0; k < 6; k++) begin
      control_write(1);
      fork
        control_write(0);
        begin
          #(3150.0 - 40.0 - 10.0 * k);
          reset_crossing++;
          void'(send_wide(reset_crossing));
        end
      join
      recovery_clusters();
      flush_closed($sformatf("core reset release %0d", k), 0);
    end
    flush("resets end");
    check_counters("resets end");
    expect_register(REG_LINK_REPAIRS, 0);
    expect_register(REG_FIFO_DROPS, 0);
  endtask

  // clear the reset bits and start a cluster in a chosen core cycle after the write lands
  task automatic release_with_access(input int delay_cycles);
    fork
      control_write(0);
      begin
        @(spi_edge32);
        #(delay_cycles * core_period);
        recovery_clusters();
      end
    join
  endtask

  // one optional cluster at once, one that must pass, and markers to close it
  task automatic recovery_clusters();
    reset_crossing++;
    void'(send_wide(reset_crossing));
    send_idle(12);
    reset_crossing++;
    void'(send_wide(reset_crossing));
    for (int n = 0; n < 5; n++) begin
      reset_crossing++;
      void'(send_marker(reset_crossing));
    end
  endtask

  // scan shift with random data
  int shift_steps = 2400;

  // one word of all six chains per shift step; the check with one queue per chain, filled step by step,
  // found no chain under Verilator 5.046 even on intact chains
  logic [5:0] shift_in[$];
  logic [5:0] shift_out[$];

  task automatic stop_core(input int periods);
    @(negedge core_clk);
    core_running = 0;
    #(periods * core_period);
  endtask

  task automatic run_core();
    core_running = 1;
  endtask

  // entered and left with core_clk stopped low; one step is one pulse of each group
  task automatic shift(input int steps, input bit record);
    scan_in = 6'($urandom);
    if (record)
      shift_in.push_back(scan_in);
    run_core();
    for (int s = 0; s < steps; s++) begin
      repeat (3)
        @(posedge core_clk);
      @(negedge core_clk);
      if (record)
        shift_out.push_back(scan_out);
      scan_in = 6'($urandom);
      if (record)
        shift_in.push_back(scan_in);
    end
    stop_core(2);
  endtask

  // returns the number of stitched chains
  function automatic int check_chains();
    int stitched;
    stitched = 0;
    for (int c = 0; c < 6; c++) begin
      bit any;
      int length;
      bit found;
      any = 0;
      for (int t = 0; t < shift_out.size(); t++)
        any |= shift_out[t][c];
      if (!any) begin
        $display("scan chain %0d: scan_out stayed low (chains not stitched)", c);
        continue;
      end
      stitched++;
      found = 0;
      for (length = 0; length + 64 < shift_out.size() && !found; length++)
        for (int polarity = 0; polarity < 2 && !found; polarity++) begin
          bit match;
          match = 1;
          for (int t = length; t < shift_out.size() && match; t++)
            match = shift_out[t][c] === (shift_in[t-length][c] ^ 1'(polarity));
          if (match) begin
            found = 1;
            $display("scan chain %0d: flush through %0d shift steps, polarity %0d", c, length, polarity);
          end
        end
      if (!found)
        fail($sformatf("scan chain %0d: scan_out does not follow scan_in at any length", c));
    end
    if (stitched != 0 && stitched != 6)
      fail($sformatf("%0d of 6 scan chains stitched", stitched));
    return stitched;
  endfunction

  task automatic run_scan();
    int crossing;
    int stitched;
    longint records_before;
    void'($value$plusargs("shift_steps=%d", shift_steps));
    start_chip(IDLE_LIMIT_DEFAULT);

    // scan_en and scan_in are ignored in the functional mode
    crossing = 10;
    fork
      begin
        for (int n = 0; n < 30; n++) begin
          crossing++;
          void'(send_bumps(crossing, rand_range(1, 3)));
        end
      end
      begin
        #100;
        while (link_queue.size() > 0) begin
          @(negedge core_clk);
          scan_en = $urandom % 2;
          scan_in = 6'($urandom);
          if (scan_out !== 6'd0)
            fail($sformatf("scan_out %b in the functional mode", scan_out));
        end
        scan_en = 0;
      end
    join
    close_with_markers(crossing);
    flush("functional scan_en");
    check_counters("functional scan_en");

    // test mode, capture state: scan_out low
    monitor_enable = 0;
    out_clock_check = 0;
    spi_write(REG_TEST_MODE, 1);
    repeat (20)
      @(posedge core_clk);

    // shift with the tester's clock stops around scan_en changes
    stop_core(2);
    scan_en = 1;
    #(2.0 * core_period);
    shift(shift_steps, 1);
    scan_en = 0;
    #(2.0 * core_period);
    run_core();
    repeat (2)
      @(posedge core_clk);
    stop_core(2);
    scan_en = 1;
    #(2.0 * core_period);
    shift(shift_steps / 4, 0);
    scan_en = 0;
    #(2.0 * core_period);
    run_core();
    stitched = check_chains();

    // leave test mode through rst_n
    start_chip(IDLE_LIMIT_DEFAULT);
    expect_register(REG_TEST_MODE, 0);
    expect_register(REG_VERSION, VERSION_VALUE);
    for (int n = 0; n < 10; n++) begin
      crossing++;
      void'(send_bumps(crossing, 2));
    end
    close_with_markers(crossing);
    flush("after test mode");
    check_counters("after test mode");

    // Without chains every register keeps its function in shift and is clocked once a step in
    // group order, so clusters sent and drained in shift steps come out unchanged. Shift starts and
    // ends with the pipeline empty, because a path into a later group skips a value when shift
    // starts. Stitched chains are checked by their flush instead.
    if (stitched == 0) begin
      out_clock_check = 0;
      spi_write(REG_IDLE_LIMIT, 0);
      spi_write(REG_TEST_MODE, 1);
      repeat (20)
        @(posedge core_clk);
      link_on_core = 1;
      records_before = records_seen;
      stop_core(2);
      scan_en = 1;
      #(2.0 * core_period);
      for (int n = 0; n < 3; n++) begin
        crossing++;
        for (int k = 0; k < 2; k++)
          void'(send_bumps(crossing, 2));
      end
      close_with_markers(crossing);
      shift(400, 0);
      scan_en = 0;
      #(2.0 * core_period);
      run_core();
      flush_closed("front end in shift steps", 0);
      link_on_core = 0;
      if (records_seen - records_before != 21)
        fail($sformatf("%0d records after shift steps, expected 21", records_seen - records_before));
    end
  endtask

  initial begin
    for (int i = 0; i < WINDOW; i++) begin
      model_fill[i] = 0;
    end
    for (int c = 0; c < COUNTERS; c++) begin
      counter_clear_index[c] = 0;
      counter_slack[c] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("error_limit=%d", error_limit));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("test %s seed %0d core period %0.4f ns", test_name, seed, core_period);
    case (test_name)
      "workload": run_workload();
      "random": run_random();
      // The sign-off takes at most 12 runs, so the window runs of release 1.4 follow a related run. Each
      // task has one call, since Verilator copies a task's code into every call.
      "window": begin
        run_window();
        run_stale();
      end
      "overload": begin
        run_overload();
        run_hold();
      end
      "overrun": begin
        run_overrun();
        run_stream();
      end
      "late": begin
        run_late();
        run_bound();
      end
      "directed": begin
        run_directed();
        run_inflight();
      end
      "spi": run_spi();
      "resets": run_resets();
      "scan": run_scan();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d clusters sent, %0d records seen, %0d errors", cluster_count, records_seen, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
