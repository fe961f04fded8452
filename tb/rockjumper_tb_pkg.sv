package rockjumper_tb_pkg;

  // register map
  localparam int REG_VERSION = 'h00;
  localparam int REG_CONTROL = 'h01;
  localparam int REG_DEPTH = 'h02;
  localparam int REG_LATENCY = 'h03;
  localparam int REG_IDLE_LIMIT = 'h04;
  localparam int REG_STATUS = 'h05;
  localparam int REG_TEST_MODE = 'h0f;
  localparam int REG_LINK_REPAIRS = 'h10;
  localparam int REG_FIFO_DROPS = 'h11;
  localparam int REG_PARTIAL_DROPS = 'h12;
  localparam int REG_WINDOW_DROPS = 'h13;
  localparam int REG_SLOT_DROPS = 'h14;
  localparam int REG_CLUSTERS = 'h15;
  localparam int REG_RECORDS = 'h16;
  localparam int REG_CLIPPED = 'h17;

  localparam int COUNTERS = 8;
  localparam int FIRST_COUNTER = REG_LINK_REPAIRS;

  // counter slots, in address order
  localparam int CNT_LINK_REPAIRS = 0;
  localparam int CNT_FIFO_DROPS = 1;
  localparam int CNT_PARTIAL_DROPS = 2;
  localparam int CNT_WINDOW_DROPS = 3;
  localparam int CNT_SLOT_DROPS = 4;
  localparam int CNT_CLUSTERS = 5;
  localparam int CNT_RECORDS = 6;
  localparam int CNT_CLIPPED = 7;

  localparam int VERSION_VALUE = 'h0100;
  localparam int DEPTH_DEFAULT = 8;
  localparam int LATENCY_DEFAULT = 4;
  localparam int IDLE_LIMIT_DEFAULT = 1000;

  localparam int STRIPS = 16;
  localparam int WINDOW = 64;
  localparam int SLOTS = 32;

  // cluster fifo fill at which a cluster ahead of the window stops waiting
  localparam int FIFO_HOLD = 232;

  // how the link side treats a cluster
  typedef enum int {KIND_MUST, KIND_MAYBE_LINK, KIND_MAYBE_WINDOW} cluster_kind_t;

  // outcome seen on the output port
  typedef enum int {FATE_UNKNOWN, FATE_SEEN, FATE_NOT_SEEN} cluster_fate_t;

  typedef struct {
    int crossing;
    int serial;
    int start;
    int width;
    int strips[STRIPS];
    real time_start;
    real time_last;
    cluster_kind_t kind;
    bit in_model;
    bit accepted;
    bit dropped_window;
    int slot_drops;
    bit clipped;
    int fragments;
    logic [31:0] records[4];
    cluster_fate_t fate;
  } cluster_t;

  function automatic int max_range(input int a[STRIPS], input int low, input int high);
    int result;
    result = 0;
    for (int i = low; i <= high; i++)
      if (a[i] > result)
        result = a[i];
    return result;
  endfunction

  // fragments of one cluster, bit exact; returns the fragment count
  function automatic int split_cluster(input int start, input int width_header, input int strips[STRIPS],
                                       input int depth, output logic [31:0] records[4], output bit clipped);
    int a[STRIPS];
    int width;
    int candidates[$];
    int valleys[$];
    int peak[4];
    int left_part[4];
    int right_part[4];
    int count;

    for (int j = 0; j < 4; j++)
      records[j] = '0;
    width = width_header;
    clipped = 0;
    if (width > 0 && start + width - 1 > 1023) begin
      width = 1024 - start;
      clipped = 1;
    end
    for (int i = 0; i < STRIPS; i++)
      a[i] = (i < width) ? strips[i] : 0;
    if (width == 0)
      return 0;

    // valley candidates
    for (int i = 1; i <= width - 2; i++)
      if (a[i] < a[i-1] && a[i] <= a[i+1])
        candidates.push_back(i);

    // depth test against the neighbouring peaks, first three kept
    for (int j = 0; j < candidates.size(); j++) begin
      int v;
      int previous;
      int next;
      int left_peak;
      int right_peak;
      v = candidates[j];
      previous = (j > 0) ? candidates[j-1] : -1;
      next = (j < candidates.size() - 1) ? candidates[j+1] : width;
      left_peak = max_range(a, previous + 1, v - 1);
      right_peak = max_range(a, v + 1, next - 1);
      if (left_peak - a[v] >= depth && right_peak - a[v] >= depth && valleys.size() < 3)
        valleys.push_back(v);
    end
    count = valleys.size() + 1;

    // fragment peaks between counted valleys
    for (int j = 0; j < count; j++) begin
      int low;
      int high;
      low = (j == 0) ? 0 : valleys[j-1] + 1;
      high = (j == count - 1) ? width - 1 : valleys[j] - 1;
      peak[j] = max_range(a, low, high);
    end

    // valley shares
    for (int j = 1; j < count; j++) begin
      int v;
      v = valleys[j-1];
      left_part[j] = (a[v] * peak[j-1]) / (peak[j-1] + peak[j]);
      right_part[j] = a[v] - left_part[j];
    end

    // charge, moment and position
    for (int j = 0; j < count; j++) begin
      int first;
      int last;
      int charge;
      int moment;
      int position;
      first = (j == 0) ? 0 : valleys[j-1];
      last = (j == count - 1) ? width - 1 : valleys[j];
      charge = 0;
      moment = 0;
      if (first == last) begin
        charge = a[first];
        moment = first * a[first];
      end else begin
        for (int i = first + 1; i < last; i++) begin
          charge += a[i];
          moment += i * a[i];
        end
        if (j == 0) begin
          charge += a[0];
        end else begin
          charge += right_part[j];
          moment += first * right_part[j];
        end
        if (j == count - 1) begin
          charge += a[width-1];
          moment += (width - 1) * a[width-1];
        end else begin
          charge += left_part[j+1];
          moment += last * left_part[j+1];
        end
      end
      if (charge > 0)
        position = start * 16 + (16 * moment + charge / 2) / charge;
      else
        position = (start + first) * 16;
      records[j] = {1'b0, position[13:0], charge[11:0], 5'(last - first + 1)};
    end
    return count;
  endfunction

  // fifo entries of a cluster: header pair, then four strips per entry
  function automatic int entries_of(input int width);
    return 1 + (width + 3) / 4;
  endfunction

  function automatic logic [31:0] crossing_record(input int crossing, input int count, input bit overflow);
    return {1'b1, overflow, 16'd0, 6'(count), 8'(crossing)};
  endfunction

endpackage
