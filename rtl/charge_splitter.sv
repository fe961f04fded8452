module charge_splitter
  import rockjumper_pkg::*;
#(
  parameter int LANES = NUM_LANES
)
(
  input  logic                clk,
  input  logic                rst_n,
  output logic                cl_ready,
  input  logic                scan_valid,
  input  logic [7:0]          scan_crossing,
  input  logic [9:0]          scan_start,
  input  logic [4:0]          scan_width,
  input  logic [127:0]        scan_strips,
  input  logic [1:0]          scan_count,
  input  logic [11:0]         scan_valleys,
  input  logic [23:0]         scan_valley_strips,
  input  logic [31:0]         scan_peaks,
  output logic [9:0]          lane_start,
  output logic [LANES*4-1:0]  lane_first,
  output logic [LANES*5-1:0]  lane_width,
  output logic [LANES*12-1:0] lane_charge,
  output logic [LANES*15-1:0] lane_moment,
  output logic                commit_valid,
  output logic                commit_first,
  output logic                commit_last,
  output logic [7:0]          commit_crossing,
  output logic [2:0]          commit_count
);

  localparam int FRAGMENTS = 4;
  localparam bit SLICED = LANES < FRAGMENTS;

  // issue hold
  // a four-fragment cluster on three lanes leaves the issue stage in two slices, and every earlier stage and the assembler wait one cycle
  logic hold;
  logic advance;

  assign advance = !hold;
  assign cl_ready = advance;

  // share numerators and divisors
  logic [7:0]  in_strip [STRIPS];
  logic [15:0] in_product [3];
  logic [8:0]  in_divisor [3];
  logic [10:0] in_divisor_triple [3];

  always_comb begin
    for (int i = 0; i < STRIPS; i++) begin
      in_strip[i] = scan_strips[8*i +: 8];
    end
    for (int j = 0; j < 3; j++) begin
      in_product[j] = scan_valley_strips[8*j +: 8] * scan_peaks[8*j +: 8];
      in_divisor[j] = {1'b0, scan_peaks[8*j +: 8]} + {1'b0, scan_peaks[8*(j+1) +: 8]};
      in_divisor_triple[j] = {3'b000, scan_peaks[8*j +: 8]} + {3'b000, scan_peaks[8*(j+1) +: 8]} + {2'b00, scan_peaks[8*j +: 8], 1'b0} + {2'b00, scan_peaks[8*(j+1) +: 8], 1'b0};
    end
  end

  // stage 1
  logic        t1_valid;
  logic [7:0]  t1_crossing;
  logic [9:0]  t1_start;
  logic [4:0]  t1_width;
  logic [1:0]  t1_count;
  logic [3:0]  t1_valley [3];
  logic [7:0]  t1_strip [STRIPS];
  logic [15:0] t1_remainder [3];
  logic [8:0]  t1_divisor [3];
  logic [10:0] t1_divisor_triple [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      t1_crossing <= '0;
      t1_start <= '0;
      t1_width <= '0;
      t1_count <= '0;
      for (int j = 0; j < 3; j++) begin
        t1_valley[j] <= '0;
        t1_remainder[j] <= '0;
        t1_divisor[j] <= '0;
        t1_divisor_triple[j] <= '0;
      end
      for (int i = 0; i < STRIPS; i++) begin
        t1_strip[i] <= '0;
      end
    end else if (advance) begin
      t1_valid <= scan_valid;
      t1_crossing <= scan_crossing;
      t1_start <= scan_start;
      t1_width <= scan_width;
      t1_count <= scan_count;
      for (int j = 0; j < 3; j++) begin
        t1_valley[j] <= scan_valleys[4*j +: 4];
        t1_remainder[j] <= in_product[j];
        t1_divisor[j] <= in_divisor[j];
        t1_divisor_triple[j] <= in_divisor_triple[j];
      end
      for (int i = 0; i < STRIPS; i++) begin
        t1_strip[i] <= in_strip[i];
      end
    end
  end

  // radix-4 share division, two quotient bits per stage
  // the quotient never exceeds the valley strip, so the remainder before bits b + 1 and b is below the divisor shifted by b + 2
  function automatic logic [18:0] divide_step(input logic [16:0] remainder, input logic [8:0] divisor, input logic [10:0] divisor_triple, input int b);
    logic [11:0] once;
    logic [11:0] twice;
    logic [11:0] thrice;
    logic [16:0] result;
    logic [1:0]  digit;

    once = {1'b0, remainder[b +: 11]} - {3'b000, divisor};
    twice = {1'b0, remainder[b +: 11]} - {2'b00, divisor, 1'b0};
    thrice = {1'b0, remainder[b +: 11]} - {1'b0, divisor_triple};
    result = remainder;
    digit = 2'd0;
    if (!thrice[11]) begin
      result[b +: 11] = thrice[10:0];
      digit = 2'd3;
    end else if (!twice[11]) begin
      result[b +: 11] = twice[10:0];
      digit = 2'd2;
    end else if (!once[11]) begin
      result[b +: 11] = once[10:0];
      digit = 2'd1;
    end
    return {digit, result};
  endfunction

  // share bits 7 and 6
  logic [16:0] remainder_a [3];
  logic [1:0]  digit_a [3];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      {digit_a[j], remainder_a[j]} = divide_step({1'b0, t1_remainder[j]}, t1_divisor[j], t1_divisor_triple[j], 6);
    end
  end

  // stage 2
  logic        t2_valid;
  logic [7:0]  t2_crossing;
  logic [9:0]  t2_start;
  logic [4:0]  t2_width;
  logic [1:0]  t2_count;
  logic [3:0]  t2_valley [3];
  logic [7:0]  t2_strip [STRIPS];
  logic [14:0] t2_remainder [3];
  logic [7:6]  t2_share [3];
  logic [8:0]  t2_divisor [3];
  logic [10:0] t2_divisor_triple [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t2_valid <= 1'b0;
      t2_crossing <= '0;
      t2_start <= '0;
      t2_width <= '0;
      t2_count <= '0;
      for (int j = 0; j < 3; j++) begin
        t2_valley[j] <= '0;
        t2_remainder[j] <= '0;
        t2_share[j] <= '0;
        t2_divisor[j] <= '0;
        t2_divisor_triple[j] <= '0;
      end
      for (int i = 0; i < STRIPS; i++) begin
        t2_strip[i] <= '0;
      end
    end else if (advance) begin
      t2_valid <= t1_valid;
      t2_crossing <= t1_crossing;
      t2_start <= t1_start;
      t2_width <= t1_width;
      t2_count <= t1_count;
      for (int j = 0; j < 3; j++) begin
        t2_valley[j] <= t1_valley[j];
        t2_remainder[j] <= remainder_a[j][14:0];
        t2_share[j] <= digit_a[j];
        t2_divisor[j] <= t1_divisor[j];
        t2_divisor_triple[j] <= t1_divisor_triple[j];
      end
      for (int i = 0; i < STRIPS; i++) begin
        t2_strip[i] <= t1_strip[i];
      end
    end
  end

  // share bits 5 and 4
  logic [16:0] remainder_b [3];
  logic [1:0]  digit_b [3];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      {digit_b[j], remainder_b[j]} = divide_step({2'b00, t2_remainder[j]}, t2_divisor[j], t2_divisor_triple[j], 4);
    end
  end

  // charge in blocks of four, strip-weighted charge
  logic [9:0]  block_charge [STRIPS];
  logic [11:0] weighted [STRIPS];

  always_comb begin
    for (int i = 0; i < STRIPS; i++) begin
      block_charge[i] = '0;
      for (int m = i - (i % 4); m <= i; m++) begin
        block_charge[i] = block_charge[i] + {2'b00, t2_strip[m]};
      end
      weighted[i] = {4'b0000, t2_strip[i]} * 12'(i);
    end
  end

  // stage 3
  logic        t3_valid;
  logic [7:0]  t3_crossing;
  logic [9:0]  t3_start;
  logic [4:0]  t3_width;
  logic [1:0]  t3_count;
  logic [3:0]  t3_valley [3];
  logic [12:0] t3_remainder [3];
  logic [7:4]  t3_share [3];
  logic [8:0]  t3_divisor [3];
  logic [10:0] t3_divisor_triple [3];
  logic [9:0]  t3_block_charge [STRIPS];
  logic [11:0] t3_weighted [STRIPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t3_valid <= 1'b0;
      t3_crossing <= '0;
      t3_start <= '0;
      t3_width <= '0;
      t3_count <= '0;
      for (int j = 0; j < 3; j++) begin
        t3_valley[j] <= '0;
        t3_remainder[j] <= '0;
        t3_share[j] <= '0;
        t3_divisor[j] <= '0;
        t3_divisor_triple[j] <= '0;
      end
      for (int i = 0; i < STRIPS; i++) begin
        t3_block_charge[i] <= '0;
        t3_weighted[i] <= '0;
      end
    end else if (advance) begin
      t3_valid <= t2_valid;
      t3_crossing <= t2_crossing;
      t3_start <= t2_start;
      t3_width <= t2_width;
      t3_count <= t2_count;
      for (int j = 0; j < 3; j++) begin
        t3_valley[j] <= t2_valley[j];
        t3_remainder[j] <= remainder_b[j][12:0];
        t3_share[j] <= {t2_share[j], digit_b[j]};
        t3_divisor[j] <= t2_divisor[j];
        t3_divisor_triple[j] <= t2_divisor_triple[j];
      end
      for (int i = 0; i < STRIPS; i++) begin
        t3_block_charge[i] <= block_charge[i];
        t3_weighted[i] <= weighted[i];
      end
    end
  end

  // share bits 3 and 2
  logic [16:0] remainder_c [3];
  logic [1:0]  digit_c [3];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      {digit_c[j], remainder_c[j]} = divide_step({4'b0000, t3_remainder[j]}, t3_divisor[j], t3_divisor_triple[j], 2);
    end
  end

  // charge prefix, moment in blocks of four
  logic [11:0] charge_prefix [STRIPS];
  logic [13:0] block_moment [STRIPS];

  always_comb begin
    for (int i = 0; i < STRIPS; i++) begin
      charge_prefix[i] = {2'b00, t3_block_charge[i]};
      for (int m = 3; m < i - (i % 4); m += 4) begin
        charge_prefix[i] = charge_prefix[i] + {2'b00, t3_block_charge[m]};
      end
      block_moment[i] = '0;
      for (int m = i - (i % 4); m <= i; m++) begin
        block_moment[i] = block_moment[i] + {2'b00, t3_weighted[m]};
      end
    end
  end

  // stage 4
  logic        t4_valid;
  logic [7:0]  t4_crossing;
  logic [9:0]  t4_start;
  logic [4:0]  t4_width;
  logic [1:0]  t4_count;
  logic [3:0]  t4_valley [3];
  logic [10:0] t4_remainder [3];
  logic [7:2]  t4_share [3];
  logic [8:0]  t4_divisor [3];
  logic [10:0] t4_divisor_triple [3];
  logic [11:0] t4_charge_prefix [STRIPS];
  logic [13:0] t4_block_moment [STRIPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t4_valid <= 1'b0;
      t4_crossing <= '0;
      t4_start <= '0;
      t4_width <= '0;
      t4_count <= '0;
      for (int j = 0; j < 3; j++) begin
        t4_valley[j] <= '0;
        t4_remainder[j] <= '0;
        t4_share[j] <= '0;
        t4_divisor[j] <= '0;
        t4_divisor_triple[j] <= '0;
      end
      for (int i = 0; i < STRIPS; i++) begin
        t4_charge_prefix[i] <= '0;
        t4_block_moment[i] <= '0;
      end
    end else if (advance) begin
      t4_valid <= t3_valid;
      t4_crossing <= t3_crossing;
      t4_start <= t3_start;
      t4_width <= t3_width;
      t4_count <= t3_count;
      for (int j = 0; j < 3; j++) begin
        t4_valley[j] <= t3_valley[j];
        t4_remainder[j] <= remainder_c[j][10:0];
        t4_share[j] <= {t3_share[j], digit_c[j]};
        t4_divisor[j] <= t3_divisor[j];
        t4_divisor_triple[j] <= t3_divisor_triple[j];
      end
      for (int i = 0; i < STRIPS; i++) begin
        t4_charge_prefix[i] <= charge_prefix[i];
        t4_block_moment[i] <= block_moment[i];
      end
    end
  end

  // share bits 1 and 0
  logic [16:0] remainder_d [3];
  logic [1:0]  digit_d [3];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      {digit_d[j], remainder_d[j]} = divide_step({6'b000000, t4_remainder[j]}, t4_divisor[j], t4_divisor_triple[j], 0);
    end
  end

  // moment prefix
  logic [14:0] moment_prefix [STRIPS];

  always_comb begin
    for (int i = 0; i < STRIPS; i++) begin
      moment_prefix[i] = {1'b0, t4_block_moment[i]};
      for (int m = 3; m < i - (i % 4); m += 4) begin
        moment_prefix[i] = moment_prefix[i] + {1'b0, t4_block_moment[m]};
      end
    end
  end

  // stage 5, the issue stage
  // whether lane k ends on a valley is registered per lane, because the count would otherwise fan out to every lane select
  logic        t5_valid;
  logic [7:0]  t5_crossing;
  logic [9:0]  t5_start;
  logic [4:0]  t5_width;
  logic [1:0]  t5_count;
  logic [3:0]  t5_valley [3];
  logic [7:0]  t5_share [3];
  logic [11:0] t5_charge_prefix [STRIPS];
  logic [14:0] t5_moment_prefix [STRIPS];
  logic [LANES-1:0] t5_inner;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t5_valid <= 1'b0;
      t5_crossing <= '0;
      t5_start <= '0;
      t5_width <= '0;
      t5_count <= '0;
      t5_inner <= '0;
      for (int j = 0; j < 3; j++) begin
        t5_valley[j] <= '0;
        t5_share[j] <= '0;
      end
      for (int i = 0; i < STRIPS; i++) begin
        t5_charge_prefix[i] <= '0;
        t5_moment_prefix[i] <= '0;
      end
    end else if (advance) begin
      t5_valid <= t4_valid;
      t5_crossing <= t4_crossing;
      t5_start <= t4_start;
      t5_width <= t4_width;
      t5_count <= t4_count;
      for (int k = 0; k < LANES; k++) begin
        t5_inner[k] <= (k < 3) && (2'(k) < t4_count);
      end
      for (int j = 0; j < 3; j++) begin
        t5_valley[j] <= t4_valley[j];
        t5_share[j] <= {t4_share[j], digit_d[j]};
      end
      for (int i = 0; i < STRIPS; i++) begin
        t5_charge_prefix[i] <= t4_charge_prefix[i];
        t5_moment_prefix[i] <= moment_prefix[i];
      end
    end
  end

  // slice control
  logic four_fragments;
  logic second_slice;

  assign four_fragments = t5_count == 2'd3;

  generate
    if (SLICED) begin : g_hold
      // the second slice always follows the held cycle, so it gets its own register rather than a load on the hold tree
      logic second;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          hold <= 1'b0;
          second <= 1'b0;
        end else begin
          hold <= !hold && t4_valid && (t4_count == 2'd3);
          second <= hold;
        end
      end
      assign second_slice = second;
    end else begin : g_no_hold
      assign hold = 1'b0;
      assign second_slice = 1'b0;
    end
  endgenerate

  // slice sideband
  logic [2:0] slice_count;
  logic       slice_first;
  logic       slice_last;

  always_comb begin
    slice_count = {1'b0, t5_count} + 3'd1;
    slice_first = 1'b1;
    slice_last = 1'b1;
    if (SLICED && four_fragments) begin
      slice_count = second_slice ? 3'(FRAGMENTS - LANES) : 3'(LANES);
      slice_first = !second_slice;
      slice_last = second_slice;
    end
    if (t5_width == '0) begin
      slice_count = '0;
    end
  end

  // prefix sums at the valleys and at the cluster end
  // valley j lies on strips 2j+1 to 14, so each selection covers only those, and every lane picks from these four
  logic [11:0] valley_charge [3];
  logic [14:0] valley_moment [3];
  logic [11:0] end_charge;
  logic [14:0] end_moment;
  logic [11:0] weighted_share [3];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      valley_charge[j] = '0;
      valley_moment[j] = '0;
      for (int i = 2 * j + 1; i < STRIPS - 1; i++) begin
        if (t5_valley[j] == 4'(i)) begin
          valley_charge[j] = t5_charge_prefix[i-1];
          valley_moment[j] = t5_moment_prefix[i-1];
        end
      end
      weighted_share[j] = t5_valley[j] * t5_share[j];
    end

    end_charge = '0;
    end_moment = '0;
    for (int i = 1; i <= STRIPS; i++) begin
      if (t5_width == 5'(i)) begin
        end_charge = t5_charge_prefix[i-1];
        end_moment = t5_moment_prefix[i-1];
      end
    end
  end

  // stage 6 sideband
  logic       t6_valid;
  logic       t6_first;
  logic       t6_last;
  logic [7:0] t6_crossing;
  logic [2:0] t6_count;
  logic [9:0] t6_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t6_valid <= 1'b0;
      t6_first <= 1'b0;
      t6_last <= 1'b0;
      t6_crossing <= '0;
      t6_count <= '0;
      t6_start <= '0;
    end else begin
      t6_valid <= t5_valid;
      t6_first <= slice_first;
      t6_last <= slice_last;
      t6_crossing <= t5_crossing;
      t6_count <= slice_count;
      t6_start <= t5_start;
    end
  end

  // lanes
  generate
    for (genvar k = 0; k < LANES; k++) begin : g_lane
      localparam int HIGH_FRAGMENT = (SLICED && k + LANES < FRAGMENTS) ? k + LANES : k;

      // fragment bounds and shares
      int          fragment;
      logic        inner;
      logic [3:0]  first;
      logic [4:0]  high;
      logic [4:0]  width;
      logic [11:0] charge_low;
      logic [14:0] moment_low;
      logic [11:0] charge_high;
      logic [14:0] moment_high;
      logic [7:0]  share_left;
      logic [11:0] weighted_left;
      logic [7:0]  share_right;
      logic [11:0] weighted_right;

      always_comb begin
        fragment = (second_slice && HIGH_FRAGMENT != k) ? HIGH_FRAGMENT : k;
        inner = t5_inner[k] && fragment == k;

        first = '0;
        charge_low = '0;
        moment_low = '0;
        share_left = '0;
        weighted_left = '0;
        high = t5_width;
        charge_high = end_charge;
        moment_high = end_moment;
        share_right = '0;
        weighted_right = '0;
        for (int j = 0; j < 3; j++) begin
          if (fragment == j + 1) begin
            first = t5_valley[j];
            charge_low = valley_charge[j];
            moment_low = valley_moment[j];
            share_left = t5_share[j];
            weighted_left = weighted_share[j];
          end
          if (fragment == j && inner) begin
            high = {1'b0, t5_valley[j]};
            charge_high = valley_charge[j];
            moment_high = valley_moment[j];
            share_right = t5_share[j];
            weighted_right = weighted_share[j];
          end
        end
        width = high - {1'b0, first} + {4'b0000, inner};

        // lanes beyond the fourth never carry a fragment and are held at zero
        if (k >= FRAGMENTS) begin
          charge_high = '0;
          moment_high = '0;
          width = '0;
        end
      end

      // stage 6
      logic [11:0] t6_charge_high;
      logic [11:0] t6_charge_low;
      logic [14:0] t6_moment_high;
      logic [14:0] t6_moment_low;
      logic [7:0]  t6_share_left;
      logic [7:0]  t6_share_right;
      logic [11:0] t6_weighted_left;
      logic [11:0] t6_weighted_right;
      logic [3:0]  t6_first_strip;
      logic [4:0]  t6_width;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          t6_charge_high <= '0;
          t6_charge_low <= '0;
          t6_moment_high <= '0;
          t6_moment_low <= '0;
          t6_share_left <= '0;
          t6_share_right <= '0;
          t6_weighted_left <= '0;
          t6_weighted_right <= '0;
          t6_first_strip <= '0;
          t6_width <= '0;
        end else begin
          t6_charge_high <= charge_high;
          t6_charge_low <= charge_low;
          t6_moment_high <= moment_high;
          t6_moment_low <= moment_low;
          t6_share_left <= share_left;
          t6_share_right <= share_right;
          t6_weighted_left <= weighted_left;
          t6_weighted_right <= weighted_right;
          t6_first_strip <= first;
          t6_width <= width;
        end
      end

      // fragment sums
      // the left valley strip comes in whole with the prefix difference, and its left share is taken back
      logic [11:0] charge;
      logic [14:0] moment;

      assign charge = t6_charge_high - t6_charge_low + {4'b0000, t6_share_right} - {4'b0000, t6_share_left};
      assign moment = t6_moment_high - t6_moment_low + {3'b000, t6_weighted_right} - {3'b000, t6_weighted_left};

      // stage 7, lane inputs
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          lane_first[4*k +: 4] <= '0;
          lane_width[5*k +: 5] <= '0;
          lane_charge[12*k +: 12] <= '0;
          lane_moment[15*k +: 15] <= '0;
        end else begin
          lane_first[4*k +: 4] <= t6_first_strip;
          lane_width[5*k +: 5] <= t6_width;
          lane_charge[12*k +: 12] <= charge;
          lane_moment[15*k +: 15] <= moment;
        end
      end
    end
  endgenerate

  // stage 7 sideband
  logic       t7_valid;
  logic       t7_first;
  logic       t7_last;
  logic [7:0] t7_crossing;
  logic [2:0] t7_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t7_valid <= 1'b0;
      t7_first <= 1'b0;
      t7_last <= 1'b0;
      t7_crossing <= '0;
      t7_count <= '0;
      lane_start <= '0;
    end else begin
      t7_valid <= t6_valid;
      t7_first <= t6_first;
      t7_last <= t6_last;
      t7_crossing <= t6_crossing;
      t7_count <= t6_count;
      lane_start <= t6_start;
    end
  end

  // sideband delay matching the lanes
  // LANE_LATENCY must equal the register depth of centroid_lane, since the records leave the lanes without a valid of their own
  logic       delay_valid [LANE_LATENCY];
  logic       delay_first [LANE_LATENCY];
  logic       delay_last [LANE_LATENCY];
  logic [7:0] delay_crossing [LANE_LATENCY];
  logic [2:0] delay_count [LANE_LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < LANE_LATENCY; d++) begin
        delay_valid[d] <= 1'b0;
        delay_first[d] <= 1'b0;
        delay_last[d] <= 1'b0;
        delay_crossing[d] <= '0;
        delay_count[d] <= '0;
      end
    end else begin
      delay_valid[0] <= t7_valid;
      delay_first[0] <= t7_first;
      delay_last[0] <= t7_last;
      delay_crossing[0] <= t7_crossing;
      delay_count[0] <= t7_count;
      for (int d = 1; d < LANE_LATENCY; d++) begin
        delay_valid[d] <= delay_valid[d-1];
        delay_first[d] <= delay_first[d-1];
        delay_last[d] <= delay_last[d-1];
        delay_crossing[d] <= delay_crossing[d-1];
        delay_count[d] <= delay_count[d-1];
      end
    end
  end

  assign commit_valid = delay_valid[LANE_LATENCY-1];
  assign commit_first = delay_first[LANE_LATENCY-1];
  assign commit_last = delay_last[LANE_LATENCY-1];
  assign commit_crossing = delay_crossing[LANE_LATENCY-1];
  assign commit_count = delay_count[LANE_LATENCY-1];

  // slice checks
  // the hold must last one cycle, for a four-fragment cluster only, and the second slice must follow at once
  generate
    if (SLICED) begin : g_slice_check
      always_ff @(posedge clk) begin
        if (rst_n) begin
          hold_for_four: assert (!hold || (t5_valid && four_fragments))
            else $error("issue hold without a four-fragment cluster");
          second_follows: assert ((t5_valid && four_fragments && !hold) == (t6_valid && t6_first && !t6_last && t6_crossing == t5_crossing))
            else $error("second slice not issued right after the first");
        end
      end
    end
  endgenerate

endmodule
