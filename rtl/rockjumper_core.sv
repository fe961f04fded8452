module rockjumper_core
  import rockjumper_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        link_clk,
  input  logic        link_valid,
  input  logic        link_start,
  input  logic [15:0] link_data,
  output logic        out_clk,
  output logic        out_start,
  output logic [15:0] out_data,
  input  logic        spi_clk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_enable,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  // clocks and resets
  logic [2:0] group_clk;
  logic       link_clock;
  logic       spi_clock;
  logic       half_clk;
  logic       scan_enable_shift;
  logic       control_rst_n;
  logic       core_rst_n;
  logic       fifo_read_rst_n;
  logic       link_rst_n;
  logic       link_counter_rst_n;
  logic       spi_rst_n;
  logic       spi_frame_rst_n;
  logic       half_rst_n;
  logic       half_phase;
  logic       core_quiet;
  logic       link_count_enable;
  logic       test_mode;
  logic       core_reset;
  logic       link_reset;

  clock_control u_clock_control (
    .core_clk           (core_clk),
    .link_clk           (link_clk),
    .spi_clk            (spi_clk),
    .rst_n              (rst_n),
    .spi_cs_n           (spi_cs_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .core_reset         (core_reset),
    .link_reset         (link_reset),
    .group_clk          (group_clk),
    .link_clock         (link_clock),
    .spi_clock          (spi_clock),
    .half_clk           (half_clk),
    .scan_enable_shift  (scan_enable_shift),
    .control_rst_n      (control_rst_n),
    .core_rst_n         (core_rst_n),
    .fifo_read_rst_n    (fifo_read_rst_n),
    .link_rst_n         (link_rst_n),
    .link_counter_rst_n (link_counter_rst_n),
    .spi_rst_n          (spi_rst_n),
    .spi_frame_rst_n    (spi_frame_rst_n),
    .half_rst_n         (half_rst_n),
    .half_phase         (half_phase),
    .core_quiet         (core_quiet),
    .link_count_enable  (link_count_enable)
  );

  assign out_clk = half_clk;

  // Scan outputs, rewired when the chains are stitched. They follow the chain ends in test mode,
  // so that the tester reads each chain's last captured bit before the first shift pulse.
  logic [5:0] scan_tail;

  assign scan_tail = 6'd0;
  assign scan_out = scan_tail & {6{test_mode}};

  // link receiver and cluster fifo
  logic        fifo_write_enable;
  logic [7:0]  fifo_write_address;
  logic [31:0] fifo_write_data;
  logic [8:0]  fifo_commit_pointer;
  logic [8:0]  fifo_read_pointer;
  logic [15:0] link_repairs_gray;
  logic [15:0] fifo_drops_gray;

  link_receiver u_link_receiver (
    .clk               (link_clock),
    .rst_n             (link_rst_n),
    .counter_rst_n     (link_counter_rst_n),
    .count_enable      (link_count_enable),
    .link_valid        (link_valid),
    .link_start        (link_start),
    .link_data         (link_data),
    .read_pointer      (fifo_read_pointer),
    .write_enable      (fifo_write_enable),
    .write_address     (fifo_write_address),
    .write_data        (fifo_write_data),
    .commit_pointer    (fifo_commit_pointer),
    .link_repairs_gray (link_repairs_gray),
    .fifo_drops_gray   (fifo_drops_gray)
  );

  logic        entry_valid;
  logic [31:0] entry_data;
  logic        entry_ready;
  logic        fifo_high;

  cluster_fifo u_cluster_fifo (
    .write_clk      (link_clock),
    .write_rst_n    (link_rst_n),
    .write_enable   (fifo_write_enable),
    .write_address  (fifo_write_address),
    .write_data     (fifo_write_data),
    .commit_pointer (fifo_commit_pointer),
    .read_pointer   (fifo_read_pointer),
    .read_clk       (group_clk[GROUP_CLUSTER_FIFO]),
    .read_rst_n     (fifo_read_rst_n),
    .fill_high      (fifo_high),
    .entry_valid    (entry_valid),
    .entry_data     (entry_data),
    .entry_ready    (entry_ready)
  );

  // cluster assembler
  logic         cl_valid;
  logic         cl_ready;
  logic [7:0]   cl_crossing;
  logic [9:0]   cl_start;
  logic [4:0]   cl_width;
  logic [127:0] cl_strips;
  logic         partial_drop;
  logic         clipped;
  logic         window_wait;
  logic         next_pending;
  logic [7:0]   next_crossing;
  logic         cluster_issue;

  cluster_assembler u_cluster_assembler (
    .clk          (group_clk[GROUP_CLUSTER_ASSEMBLER]),
    .rst_n        (core_rst_n),
    .fifo_rst_n   (fifo_read_rst_n),
    .entry_valid  (entry_valid),
    .entry_data   (entry_data),
    .entry_ready  (entry_ready),
    .cl_valid     (cl_valid),
    .cl_ready     (cl_ready),
    .window_wait    (window_wait),
    .next_pending   (next_pending),
    .next_crossing  (next_crossing),
    .cl_crossing    (cl_crossing),
    .cl_start     (cl_start),
    .cl_width     (cl_width),
    .cl_strips    (cl_strips),
    .partial_drop (partial_drop),
    .clipped      (clipped)
  );

  assign cluster_issue = cl_valid & cl_ready;

  // valley scan
  logic [7:0]   depth;
  logic         scan_valid;
  logic [7:0]   scan_crossing;
  logic [9:0]   scan_start;
  logic [4:0]   scan_width;
  logic [127:0] scan_strips;
  logic [1:0]   scan_count;
  logic [11:0]  scan_valleys;
  logic [23:0]  scan_valley_strips;
  logic [31:0]  scan_peaks;

  valley_scan u_valley_scan (
    .clk                (group_clk[GROUP_VALLEY_SCAN]),
    .rst_n              (core_rst_n),
    .depth              (depth),
    .cl_valid           (cl_valid),
    .cl_ready           (cl_ready),
    .cl_crossing        (cl_crossing),
    .cl_start           (cl_start),
    .cl_width           (cl_width),
    .cl_strips          (cl_strips),
    .scan_valid         (scan_valid),
    .scan_crossing      (scan_crossing),
    .scan_start         (scan_start),
    .scan_width         (scan_width),
    .scan_strips        (scan_strips),
    .scan_count         (scan_count),
    .scan_valleys       (scan_valleys),
    .scan_valley_strips (scan_valley_strips),
    .scan_peaks         (scan_peaks)
  );

  // charge splitter
  logic [9:0]              lane_start;
  logic [NUM_LANES*4-1:0]  lane_first;
  logic [NUM_LANES*5-1:0]  lane_width;
  logic [NUM_LANES*12-1:0] lane_charge;
  logic [NUM_LANES*15-1:0] lane_moment;
  logic                    commit_valid;
  logic                    commit_first;
  logic                    commit_last;
  logic [7:0]              commit_crossing;
  logic [2:0]              commit_count;
  logic [NUM_LANES*32-1:0] commit_records;

  charge_splitter u_charge_splitter (
    .clk                (group_clk[GROUP_CHARGE_SPLITTER]),
    .rst_n              (core_rst_n),
    .cl_ready           (cl_ready),
    .scan_valid         (scan_valid),
    .scan_crossing      (scan_crossing),
    .scan_start         (scan_start),
    .scan_width         (scan_width),
    .scan_strips        (scan_strips),
    .scan_count         (scan_count),
    .scan_valleys       (scan_valleys),
    .scan_valley_strips (scan_valley_strips),
    .scan_peaks         (scan_peaks),
    .lane_start         (lane_start),
    .lane_first         (lane_first),
    .lane_width         (lane_width),
    .lane_charge        (lane_charge),
    .lane_moment        (lane_moment),
    .commit_valid       (commit_valid),
    .commit_first       (commit_first),
    .commit_last        (commit_last),
    .commit_crossing    (commit_crossing),
    .commit_count       (commit_count)
  );

  // centroid lanes
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    centroid_lane u_centroid_lane (
      .clk    (group_clk[GROUP_CENTROID_LANES[2*lane +: 2]]),
      .rst_n  (core_rst_n),
      .start  (lane_start),
      .first  (lane_first[4 * lane +: 4]),
      .width  (lane_width[5 * lane +: 5]),
      .charge (lane_charge[12 * lane +: 12]),
      .moment (lane_moment[15 * lane +: 15]),
      .record (commit_records[32 * lane +: 32])
    );
  end

  // ordered buffer
  logic [5:0]              latency;
  logic [15:0]             idle_limit;
  logic                    head_valid;
  logic [5:0]              head_count;
  logic                    head_overflow;
  logic                    advance;
  logic [NUM_LANES-1:0]    bank_write_valid;
  logic [3*NUM_LANES-1:0]  bank_write_bank;
  logic [8*NUM_LANES-1:0]  bank_write_address;
  logic [32*NUM_LANES-1:0] bank_write_data;
  logic                    window_drop;
  logic [2:0]              slot_drop_count;
  logic                    cluster_accepted;
  logic                    buffer_empty;
  logic [7:0]              read_pointer;

  fragment_commit u_fragment_commit (
    .clk              (group_clk[GROUP_FRAGMENT_COMMIT]),
    .rst_n            (core_rst_n),
    .commit_valid     (commit_valid),
    .commit_first     (commit_first),
    .commit_last      (commit_last),
    .commit_crossing  (commit_crossing),
    .commit_count     (commit_count),
    .commit_records   (commit_records),
    .latency          (latency),
    .idle_limit       (idle_limit),
    .next_pending     (next_pending),
    .next_crossing    (next_crossing),
    .issue            (cluster_issue),
    .issue_crossing   (cl_crossing),
    .fifo_high        (fifo_high),
    .window_wait      (window_wait),
    .head_valid       (head_valid),
    .head_count       (head_count),
    .head_overflow    (head_overflow),
    .advance          (advance),
    .write_valid      (bank_write_valid),
    .write_bank       (bank_write_bank),
    .write_address    (bank_write_address),
    .write_data       (bank_write_data),
    .window_drop      (window_drop),
    .slot_drop_count  (slot_drop_count),
    .cluster_accepted (cluster_accepted),
    .buffer_empty     (buffer_empty),
    .read_pointer     (read_pointer)
  );

  logic        bank_read_request;
  logic [2:0]  bank_read_bank;
  logic [7:0]  bank_read_address;
  logic        bank_read_grant;
  logic        bank_read_data_valid;
  logic [31:0] bank_read_data;

  bank_crossbar u_bank_crossbar (
    .clk             (group_clk[GROUP_BANK_CROSSBAR]),
    .rst_n           (core_rst_n),
    .write_valid     (bank_write_valid),
    .write_bank      (bank_write_bank),
    .write_address   (bank_write_address),
    .write_data      (bank_write_data),
    .read_request    (bank_read_request),
    .read_bank       (bank_read_bank),
    .read_address    (bank_read_address),
    .read_grant      (bank_read_grant),
    .read_data_valid (bank_read_data_valid),
    .read_data       (bank_read_data)
  );

  // crossing reader and output port
  logic [31:0] record_word;
  logic [2:0]  record_write_pointer;
  logic [2:0]  record_read_pointer;
  logic        record_sent;

  crossing_reader u_crossing_reader (
    .clk                  (group_clk[GROUP_CROSSING_READER]),
    .rst_n                (core_rst_n),
    .half_phase           (half_phase),
    .head_valid           (head_valid),
    .head_count           (head_count),
    .head_overflow        (head_overflow),
    .read_pointer         (read_pointer),
    .advance              (advance),
    .read_request         (bank_read_request),
    .read_bank            (bank_read_bank),
    .read_address         (bank_read_address),
    .read_grant           (bank_read_grant),
    .read_data_valid      (bank_read_data_valid),
    .read_data            (bank_read_data),
    .record_word          (record_word),
    .record_write_pointer (record_write_pointer),
    .record_read_pointer  (record_read_pointer),
    .record_sent          (record_sent)
  );

  output_serializer u_output_serializer (
    .half_clk             (half_clk),
    .half_rst_n           (half_rst_n),
    .record_word          (record_word),
    .record_write_pointer (record_write_pointer),
    .record_read_pointer  (record_read_pointer),
    .out_start            (out_start),
    .out_data             (out_data)
  );

  // spi and control registers
  logic [15:0] read_value;
  logic        read_toggle;
  logic        write_toggle;
  logic [6:0]  frame_address;
  logic [15:0] frame_data;

  spi_slave u_spi_slave (
    .clk             (spi_clock),
    .rst_n           (spi_rst_n),
    .frame_rst_n     (spi_frame_rst_n),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .spi_miso_enable (spi_miso_enable),
    .read_value      (read_value),
    .read_toggle     (read_toggle),
    .write_toggle    (write_toggle),
    .frame_address   (frame_address),
    .frame_data      (frame_data)
  );

  control_registers u_control_registers (
    .clk               (group_clk[GROUP_CONTROL]),
    .rst_n             (control_rst_n),
    .read_toggle       (read_toggle),
    .write_toggle      (write_toggle),
    .frame_address     (frame_address),
    .frame_data        (frame_data),
    .read_value        (read_value),
    .test_mode         (test_mode),
    .core_reset        (core_reset),
    .link_reset        (link_reset),
    .depth             (depth),
    .latency           (latency),
    .idle_limit        (idle_limit),
    .buffer_empty      (buffer_empty),
    .read_pointer      (read_pointer),
    .link_repairs_gray (link_repairs_gray),
    .fifo_drops_gray   (fifo_drops_gray),
    .partial_drop      (partial_drop),
    .window_drop       (window_drop),
    .slot_drop_count   (slot_drop_count),
    .cluster_accepted  (cluster_accepted),
    .record_sent       (record_sent),
    .clipped           (clipped),
    .core_quiet        (core_quiet)
  );

endmodule
