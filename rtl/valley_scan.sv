module valley_scan
  import rockjumper_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   depth,
  input  logic         cl_valid,
  input  logic         cl_ready,
  input  logic [7:0]   cl_crossing,
  input  logic [9:0]   cl_start,
  input  logic [4:0]   cl_width,
  input  logic [127:0] cl_strips,
  output logic         scan_valid,
  output logic [7:0]   scan_crossing,
  output logic [9:0]   scan_start,
  output logic [4:0]   scan_width,
  output logic [127:0] scan_strips,
  output logic [1:0]   scan_count,
  output logic [11:0]  scan_valleys,
  output logic [23:0]  scan_valley_strips,
  output logic [31:0]  scan_peaks
);

  localparam int LEVELS = $clog2(STRIPS);

  // every stage moves with cl_ready, so a held second slice in the splitter stalls the whole scan
  logic advance;

  assign advance = cl_ready;

  // candidates and local maxima
  logic [7:0]        in_strip [STRIPS];
  logic [STRIPS-1:0] in_candidate;
  logic [STRIPS-1:0] in_peak;

  always_comb begin
    for (int i = 0; i < STRIPS; i++) begin
      in_strip[i] = cl_strips[8*i +: 8];
    end

    in_candidate = '0;
    for (int i = 1; i < STRIPS - 1; i++) begin
      in_candidate[i] = (5'(i + 2) <= cl_width) && (in_strip[i] < in_strip[i-1]) && (in_strip[i] <= in_strip[i+1]);
    end

    // a local maximum rises from its left neighbour and falls to its right one, and exactly one lies between two candidates
    for (int i = 0; i < STRIPS; i++) begin
      in_peak[i] = 1'b1;
      if (i > 0) begin
        in_peak[i] = in_strip[i] >= in_strip[i-1];
      end
      if (i < STRIPS - 1) begin
        in_peak[i] = in_peak[i] && ((in_strip[i] > in_strip[i+1]) || (5'(i + 1) == cl_width));
      end
    end
  end

  // stage 1
  logic              s1_valid;
  logic [7:0]        s1_crossing;
  logic [9:0]        s1_start;
  logic [4:0]        s1_width;
  logic [7:0]        s1_strip [STRIPS];
  logic [STRIPS-1:0] s1_candidate;
  logic [STRIPS-1:0] s1_peak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_crossing <= '0;
      s1_start <= '0;
      s1_width <= '0;
      s1_candidate <= '0;
      s1_peak <= '0;
      for (int i = 0; i < STRIPS; i++) begin
        s1_strip[i] <= '0;
      end
    end else if (advance) begin
      s1_valid <= cl_valid;
      s1_crossing <= cl_crossing;
      s1_start <= cl_start;
      s1_width <= cl_width;
      s1_candidate <= in_candidate;
      s1_peak <= in_peak;
      for (int i = 0; i < STRIPS; i++) begin
        s1_strip[i] <= in_strip[i];
      end
    end
  end

  // nearest local maximum on each side
  logic [STRIPS-1:0] left_found [LEVELS+1];
  logic [7:0]        left_value [LEVELS+1][STRIPS];
  logic [STRIPS-1:0] right_found [LEVELS+1];
  logic [7:0]        right_value [LEVELS+1][STRIPS];

  always_comb begin
    left_found[0] = s1_peak;
    right_found[0] = s1_peak;
    for (int i = 0; i < STRIPS; i++) begin
      left_value[0][i] = s1_strip[i];
      right_value[0][i] = s1_strip[i];
    end

    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < STRIPS; i++) begin
        left_found[level+1][i] = left_found[level][i];
        left_value[level+1][i] = left_value[level][i];
        right_found[level+1][i] = right_found[level][i];
        right_value[level+1][i] = right_value[level][i];
      end
      for (int i = 0; i < STRIPS; i++) begin
        if (((i >> level) & 1) == 1) begin
          if (!left_found[level][i]) begin
            left_found[level+1][i] = left_found[level][((i >> level) << level) - 1];
            left_value[level+1][i] = left_value[level][((i >> level) << level) - 1];
          end
          if (!right_found[level][STRIPS-1-i]) begin
            right_found[level+1][STRIPS-1-i] = right_found[level][STRIPS - ((i >> level) << level)];
            right_value[level+1][STRIPS-1-i] = right_value[level][STRIPS - ((i >> level) << level)];
          end
        end
      end
    end
  end

  // depth test
  logic [STRIPS-1:0] counted;

  always_comb begin
    logic [8:0] threshold;

    counted = '0;
    for (int i = 1; i < STRIPS - 1; i++) begin
      threshold = {1'b0, s1_strip[i]} + {1'b0, depth};
      counted[i] = s1_candidate[i] && ({1'b0, left_value[LEVELS][i]} >= threshold) && ({1'b0, right_value[LEVELS][i]} >= threshold);
    end
  end

  // stage 2
  logic              s2_valid;
  logic [7:0]        s2_crossing;
  logic [9:0]        s2_start;
  logic [4:0]        s2_width;
  logic [7:0]        s2_strip [STRIPS];
  logic [STRIPS-1:0] s2_counted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_crossing <= '0;
      s2_start <= '0;
      s2_width <= '0;
      s2_counted <= '0;
      for (int i = 0; i < STRIPS; i++) begin
        s2_strip[i] <= '0;
      end
    end else if (advance) begin
      s2_valid <= s1_valid;
      s2_crossing <= s1_crossing;
      s2_start <= s1_start;
      s2_width <= s1_width;
      s2_counted <= counted;
      for (int i = 0; i < STRIPS; i++) begin
        s2_strip[i] <= s1_strip[i];
      end
    end
  end

  // rank of each counted valley, saturating at three
  logic [1:0] rank [LEVELS+1][STRIPS];

  always_comb begin
    rank[0][0] = 2'd0;
    for (int i = 1; i < STRIPS; i++) begin
      rank[0][i] = {1'b0, s2_counted[i-1]};
    end

    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < STRIPS; i++) begin
        rank[level+1][i] = rank[level][i];
        if (((i >> level) & 1) == 1) begin
          rank[level+1][i] = saturated_sum(rank[level][i], rank[level][((i >> level) << level) - 1]);
        end
      end
    end
  end

  function automatic logic [1:0] saturated_sum(input logic [1:0] left, input logic [1:0] right);
    logic [2:0] sum;

    sum = {1'b0, left} + {1'b0, right};
    return sum[2] ? 2'd3 : sum[1:0];
  endfunction

  // first three counted valleys
  logic [STRIPS-1:0] valley_select [3];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      for (int i = 0; i < STRIPS; i++) begin
        valley_select[j][i] = s2_counted[i] && (rank[LEVELS][i] == 2'(j));
      end
    end
  end

  // fragment peaks, a segmented maximum over the first three counted valleys, spread over three stages
  // a segment starts at its valley, which never exceeds the strip after it, so including it leaves the maximum unchanged
  function automatic logic [STRIPS*9-1:0] segment_level(input logic [STRIPS-1:0] start, input logic [STRIPS-1:0][7:0] maximum, input int level);
    logic [STRIPS-1:0]       next_start;
    logic [STRIPS-1:0][7:0]  next_maximum;
    int                      source;

    next_start = start;
    next_maximum = maximum;
    for (int i = 0; i < STRIPS; i++) begin
      if (((i >> level) & 1) == 1) begin
        source = ((i >> level) << level) - 1;
        next_start[i] = start[i] || start[source];
        if (!start[i] && maximum[source] > maximum[i]) begin
          next_maximum[i] = maximum[source];
        end
      end
    end
    return {next_start, next_maximum};
  endfunction

  logic [STRIPS-1:0]      entry_start;
  logic [STRIPS-1:0][7:0] entry_maximum;

  always_comb begin
    logic [STRIPS-1:0][7:0] strips;

    for (int i = 0; i < STRIPS; i++) begin
      strips[i] = s2_strip[i];
    end
    {entry_start, entry_maximum} = segment_level(valley_select[0] | valley_select[1] | valley_select[2], strips, 0);
  end

  // stage 3
  logic                   s3_valid;
  logic [7:0]             s3_crossing;
  logic [9:0]             s3_start;
  logic [4:0]             s3_width;
  logic [7:0]             s3_strip [STRIPS];
  logic [1:0]             s3_count;
  logic [STRIPS-1:0]      s3_valley_select [3];
  logic [STRIPS-1:0]      s3_segment_start;
  logic [STRIPS-1:0][7:0] s3_segment_maximum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_crossing <= '0;
      s3_start <= '0;
      s3_width <= '0;
      s3_count <= '0;
      s3_segment_start <= '0;
      s3_segment_maximum <= '0;
      for (int j = 0; j < 3; j++) begin
        s3_valley_select[j] <= '0;
      end
      for (int i = 0; i < STRIPS; i++) begin
        s3_strip[i] <= '0;
      end
    end else if (advance) begin
      s3_valid <= s2_valid;
      s3_crossing <= s2_crossing;
      s3_start <= s2_start;
      s3_width <= s2_width;
      s3_count <= rank[LEVELS][STRIPS-1];
      s3_segment_start <= entry_start;
      s3_segment_maximum <= entry_maximum;
      for (int j = 0; j < 3; j++) begin
        s3_valley_select[j] <= valley_select[j];
      end
      for (int i = 0; i < STRIPS; i++) begin
        s3_strip[i] <= s2_strip[i];
      end
    end
  end

  // segmented maximum, spans of four and eight
  logic [STRIPS-1:0]      middle_start;
  logic [STRIPS-1:0][7:0] middle_maximum;

  always_comb begin
    logic [STRIPS-1:0]      start;
    logic [STRIPS-1:0][7:0] maximum;

    {start, maximum} = segment_level(s3_segment_start, s3_segment_maximum, 1);
    {middle_start, middle_maximum} = segment_level(start, maximum, 2);
  end

  // stage 4
  logic                   s4_valid;
  logic [7:0]             s4_crossing;
  logic [9:0]             s4_start;
  logic [4:0]             s4_width;
  logic [7:0]             s4_strip [STRIPS];
  logic [1:0]             s4_count;
  logic [STRIPS-1:0]      s4_valley_select [3];
  logic [STRIPS-1:0]      s4_segment_start;
  logic [STRIPS-1:0][7:0] s4_segment_maximum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_crossing <= '0;
      s4_start <= '0;
      s4_width <= '0;
      s4_count <= '0;
      s4_segment_start <= '0;
      s4_segment_maximum <= '0;
      for (int j = 0; j < 3; j++) begin
        s4_valley_select[j] <= '0;
      end
      for (int i = 0; i < STRIPS; i++) begin
        s4_strip[i] <= '0;
      end
    end else if (advance) begin
      s4_valid <= s3_valid;
      s4_crossing <= s3_crossing;
      s4_start <= s3_start;
      s4_width <= s3_width;
      s4_count <= s3_count;
      s4_segment_start <= middle_start;
      s4_segment_maximum <= middle_maximum;
      for (int j = 0; j < 3; j++) begin
        s4_valley_select[j] <= s3_valley_select[j];
      end
      for (int i = 0; i < STRIPS; i++) begin
        s4_strip[i] <= s3_strip[i];
      end
    end
  end

  // segmented maximum, span of sixteen
  logic [STRIPS-1:0]      final_start;
  logic [STRIPS-1:0][7:0] segment_peak;

  assign {final_start, segment_peak} = segment_level(s4_segment_start, s4_segment_maximum, 3);

  // valley positions, valley strips and fragment peaks
  logic [3:0] valley_position [3];
  logic [7:0] valley_strip [3];
  logic [7:0] fragment_peak [4];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      valley_position[j] = '0;
      valley_strip[j] = '0;
      fragment_peak[j] = '0;
      for (int i = 1; i < STRIPS - 1; i++) begin
        if (s4_valley_select[j][i]) begin
          valley_position[j] = valley_position[j] | 4'(i);
          valley_strip[j] = valley_strip[j] | s4_strip[i];
          fragment_peak[j] = fragment_peak[j] | segment_peak[i-1];
        end
      end
    end
    fragment_peak[3] = '0;
    for (int j = 0; j < 4; j++) begin
      if (s4_count == 2'(j)) begin
        fragment_peak[j] = segment_peak[STRIPS-1];
      end
    end
  end

  // stage 5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_valid <= 1'b0;
      scan_crossing <= '0;
      scan_start <= '0;
      scan_width <= '0;
      scan_strips <= '0;
      scan_count <= '0;
      scan_valleys <= '0;
      scan_valley_strips <= '0;
      scan_peaks <= '0;
    end else if (advance) begin
      scan_valid <= s4_valid;
      scan_crossing <= s4_crossing;
      scan_start <= s4_start;
      scan_width <= s4_width;
      scan_count <= s4_count;
      for (int i = 0; i < STRIPS; i++) begin
        scan_strips[8*i +: 8] <= s4_strip[i];
      end
      for (int j = 0; j < 3; j++) begin
        scan_valleys[4*j +: 4] <= valley_position[j];
        scan_valley_strips[8*j +: 8] <= valley_strip[j];
      end
      for (int j = 0; j < 4; j++) begin
        scan_peaks[8*j +: 8] <= fragment_peak[j];
      end
    end
  end

endmodule
