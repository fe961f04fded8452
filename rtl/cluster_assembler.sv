module cluster_assembler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fifo_rst_n,
  input  logic         entry_valid,
  input  logic [31:0]  entry_data,
  output logic         entry_ready,
  output logic         cl_valid,
  input  logic         cl_ready,
  input  logic         window_wait,
  output logic         next_pending,
  output logic [7:0]   next_crossing,
  output logic [7:0]   cl_crossing,
  output logic [9:0]   cl_start,
  output logic [4:0]   cl_width,
  output logic [127:0] cl_strips,
  output logic         partial_drop,
  output logic         clipped
);

  // fifo reset seen in this domain
  logic fifo_running;

  synchronizer u_fifo_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fifo_rst_n),
    .q     (fifo_running)
  );

  // header decode and clipping at channel 1023
  logic [7:0]  header_crossing;
  logic [4:0]  header_width;
  logic [9:0]  header_start;
  logic [10:0] header_end;
  logic        header_clip;
  logic [4:0]  header_kept;
  logic [2:0]  header_entries;

  assign header_crossing = entry_data[7:0];
  assign header_width = entry_data[12:8];
  assign header_start = entry_data[25:16];
  assign header_end = 11'(header_start) + 11'(header_width);
  assign header_clip = header_end > 11'd1024;
  assign header_kept = header_clip ? 5'(11'd1024 - 11'(header_start)) : header_width;
  assign header_entries = 3'((header_width + 5'd3) >> 2);

  // entry acceptance
  logic       in_cluster;
  logic [2:0] entries_left;
  logic [1:0] entry_index;
  logic       clip_flag;
  logic       take;
  logic       take_header;
  logic       take_data;

  // a header waits until the previous cluster has left, so that clusters, markers
  // included, reach fragment_commit at least two cycles apart
  logic cluster_ready;
  logic issue;

  assign entry_ready = fifo_running & (in_cluster | ~cluster_ready);
  assign take = entry_valid & entry_ready;
  assign take_header = take & ~in_cluster;
  assign take_data = take & in_cluster;

  // a complete cluster is offered unless the ordered buffer holds it back
  assign cl_valid = cluster_ready & ~window_wait;
  assign issue = cl_valid & cl_ready;

  // Next cycle's cluster, for the buffer's hold decision. A cluster that leaves in this cycle still
  // counts, which keeps the hold register's input off the path through the hold itself.
  assign next_pending = take_header | (in_cluster & fifo_running) | cluster_ready;
  assign next_crossing = take_header ? header_crossing : cl_crossing;

  // strip masking beyond the kept width
  logic [31:0] data_masked;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (5'({entry_index, 2'(b)}) < cl_width) begin
        data_masked[8 * b +: 8] = entry_data[8 * b +: 8];
      end else begin
        data_masked[8 * b +: 8] = 8'd0;
      end
    end
  end

  // cluster registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_cluster <= 1'b0;
      entries_left <= '0;
      entry_index <= '0;
      clip_flag <= 1'b0;
      cluster_ready <= 1'b0;
      cl_crossing <= '0;
      cl_start <= '0;
      cl_width <= '0;
      cl_strips <= '0;
    end else begin
      if (issue) begin
        cluster_ready <= 1'b0;
      end

      if (!fifo_running) begin
        in_cluster <= 1'b0;
      end else if (take_header) begin
        cl_crossing <= header_crossing;
        cl_start <= header_start;
        cl_width <= header_kept;
        cl_strips <= '0;
        clip_flag <= header_clip;
        entries_left <= header_entries;
        entry_index <= '0;
        in_cluster <= header_entries != 3'd0;
        cluster_ready <= header_entries == 3'd0;
      end else if (take_data) begin
        for (int k = 0; k < 4; k++) begin
          if (entry_index == 2'(k)) begin
            cl_strips[32 * k +: 32] <= data_masked;
          end
        end
        entries_left <= entries_left - 3'd1;
        entry_index <= entry_index + 2'd1;
        if (entries_left == 3'd1) begin
          in_cluster <= 1'b0;
          cluster_ready <= 1'b1;
        end
      end
    end
  end

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_drop <= 1'b0;
      clipped <= 1'b0;
    end else begin
      partial_drop <= ~fifo_running & in_cluster;
      clipped <= issue & clip_flag;
    end
  end

endmodule
