module control_registers
  import rockjumper_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_toggle,
  input  logic        write_toggle,
  input  logic [6:0]  frame_address,
  input  logic [15:0] frame_data,
  output logic [15:0] read_value,
  output logic        test_mode,
  output logic        core_reset,
  output logic        link_reset,
  output logic [7:0]  depth,
  output logic [5:0]  latency,
  output logic [15:0] idle_limit,
  input  logic        buffer_empty,
  input  logic [7:0]  read_pointer,
  input  logic [15:0] link_repairs_gray,
  input  logic [15:0] fifo_drops_gray,
  input  logic        partial_drop,
  input  logic        window_drop,
  input  logic [2:0]  slot_drop_count,
  input  logic        cluster_accepted,
  input  logic        record_sent,
  input  logic        clipped,
  input  logic        core_quiet
);

  // spi requests
  logic read_sync;
  logic write_sync;
  logic read_seen;
  logic write_seen;
  logic read_strobe;
  logic write_strobe;

  synchronizer u_read_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_toggle),
    .q     (read_sync)
  );

  synchronizer u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_toggle),
    .q     (write_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_seen <= 1'b0;
      write_seen <= 1'b0;
    end else begin
      read_seen <= read_sync;
      write_seen <= write_sync;
    end
  end

  assign read_strobe = read_sync ^ read_seen;
  assign write_strobe = write_sync ^ write_seen;

  // write decode, registered
  logic       write_control;
  logic       write_depth;
  logic       write_latency;
  logic       write_test_mode;
  logic [7:0] clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_control <= 1'b0;
      write_depth <= 1'b0;
      write_latency <= 1'b0;
      write_test_mode <= 1'b0;
      clear <= '0;
    end else begin
      write_control <= write_strobe && (frame_address == ADDR_CONTROL);
      write_depth <= write_strobe && (frame_address == ADDR_DEPTH);
      write_latency <= write_strobe && (frame_address == ADDR_LATENCY);
      write_test_mode <= write_strobe && (frame_address == ADDR_TEST_MODE);
      for (int i = 0; i < 8; i++) begin
        clear[i] <= write_strobe && (frame_address == ADDR_LINK_REPAIRS + 7'(i));
      end
    end
  end

  // configuration registers
  // IDLE_LIMIT is stored from the strobe, a cycle ahead of the other registers, because
  // fragment_commit registers its comparison with the idle count: the limit then acts in the same
  // cycle as the other registers' writes. Its data has been held since the frame's last edge, as the
  // address has for the decode above.
  logic [5:0] latency_stored;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset <= 1'b0;
      link_reset <= 1'b0;
      depth <= DEPTH_RESET;
      latency_stored <= LATENCY_RESET;
      idle_limit <= IDLE_LIMIT_RESET;
    end else begin
      if (write_control) begin
        core_reset <= frame_data[0];
        link_reset <= frame_data[1];
      end
      if (write_depth) begin
        depth <= frame_data[7:0];
      end
      if (write_latency) begin
        latency_stored <= frame_data[5:0];
      end
      if (write_strobe && (frame_address == ADDR_IDLE_LIMIT)) begin
        idle_limit <= frame_data;
      end
    end
  end

  assign latency = (latency_stored == 6'd0) ? 6'd1 : latency_stored;

  // test mode register
  // set by a write and cleared only by rst_n, so that scanned write requests
  // cannot leave test mode during shift or capture. It is kept off the chains.
  logic test_mode_next;

  assign test_mode_next = test_mode | (write_test_mode & frame_data[0]);

  sg13g2_dfrbpq_1 u_test_mode_reg (
    .CLK     (clk),
    .D       (test_mode_next),
    .RESET_B (rst_n),
    .Q       (test_mode)
  );

  // link domain counters, passed as gray code
  logic [15:0] repairs_sync;
  logic [15:0] drops_sync;
  logic [15:0] repairs_binary;
  logic [15:0] drops_binary;
  logic [15:0] repairs_count;
  logic [15:0] drops_count;
  logic [15:0] repairs_base;
  logic [15:0] drops_base;

  for (genvar i = 0; i < 16; i++) begin : g_counter_sync
    synchronizer u_repairs_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (link_repairs_gray[i]),
      .q     (repairs_sync[i])
    );
    synchronizer u_drops_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (fifo_drops_gray[i]),
      .q     (drops_sync[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      repairs_binary[i] = ^(repairs_sync >> i);
      drops_binary[i] = ^(drops_sync >> i);
    end
  end

  // a clear takes the present count as the new base
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repairs_count <= '0;
      drops_count <= '0;
      repairs_base <= '0;
      drops_base <= '0;
    end else begin
      repairs_count <= repairs_binary;
      drops_count <= drops_binary;
      if (clear[0]) begin
        repairs_base <= repairs_count;
      end
      if (clear[1]) begin
        drops_base <= drops_count;
      end
    end
  end

  // core domain counters
  // masked while CORE_RESET is applied, since the reset clears their sources but not the counters
  logic        counting;
  logic [15:0] partial_drops;
  logic [15:0] window_drops;
  logic [15:0] slot_drops;
  logic [15:0] clusters;
  logic [15:0] records;
  logic [15:0] clipped_count;

  assign counting = ~core_quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_drops <= '0;
      window_drops <= '0;
      slot_drops <= '0;
      clusters <= '0;
      records <= '0;
      clipped_count <= '0;
    end else begin
      partial_drops <= (clear[2] ? 16'd0 : partial_drops) + 16'(partial_drop & counting);
      window_drops <= (clear[3] ? 16'd0 : window_drops) + 16'(window_drop & counting);
      slot_drops <= (clear[4] ? 16'd0 : slot_drops) + 16'(counting ? slot_drop_count : 3'd0);
      clusters <= (clear[5] ? 16'd0 : clusters) + 16'(cluster_accepted & counting);
      records <= (clear[6] ? 16'd0 : records) + 16'(record_sent & counting);
      clipped_count <= (clear[7] ? 16'd0 : clipped_count) + 16'(clipped & counting);
    end
  end

  // read capture for the spi turnaround
  logic [15:0] read_selected;

  always_comb begin
    case (frame_address)
      ADDR_VERSION: read_selected = VERSION;
      ADDR_CONTROL: read_selected = {14'd0, link_reset, core_reset};
      ADDR_DEPTH: read_selected = {8'd0, depth};
      ADDR_LATENCY: read_selected = {10'd0, latency_stored};
      ADDR_IDLE_LIMIT: read_selected = idle_limit;
      ADDR_STATUS: read_selected = {7'd0, buffer_empty, read_pointer};
      ADDR_TEST_MODE: read_selected = {15'd0, test_mode};
      ADDR_LINK_REPAIRS: read_selected = repairs_count - repairs_base;
      ADDR_FIFO_DROPS: read_selected = drops_count - drops_base;
      ADDR_PARTIAL_DROPS: read_selected = partial_drops;
      ADDR_WINDOW_DROPS: read_selected = window_drops;
      ADDR_SLOT_DROPS: read_selected = slot_drops;
      ADDR_CLUSTERS: read_selected = clusters;
      ADDR_RECORDS: read_selected = records;
      ADDR_CLIPPED: read_selected = clipped_count;
      default: read_selected = 16'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_value <= '0;
    end else if (read_strobe) begin
      read_value <= read_selected;
    end
  end

endmodule
