`timescale 1ns/1ps

module xcheck_tb;

  // pins
  reg         core_clk = 1'b0;
  reg         link_clk = 1'b0;
  reg         link_valid = 1'b0;
  reg         link_start = 1'b0;
  reg  [15:0] link_data = 16'd0;
  reg         rst_n = 1'bx;
  reg         spi_clk = 1'b0;
  reg         spi_cs_n = 1'b1;
  reg         spi_mosi = 1'b0;
  reg         scan_en = 1'b0;
  reg  [5:0]  scan_in = 6'd0;
  wire        out_clk;
  wire        out_start;
  wire [15:0] out_data;
  wire        spi_miso;
  wire [5:0]  scan_out;

  rockjumper dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .link_clk   (link_clk),
    .link_valid (link_valid),
    .link_start (link_start),
    .link_data  (link_data),
    .out_clk    (out_clk),
    .out_start  (out_start),
    .out_data   (out_data),
    .spi_clk    (spi_clk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  localparam real CORE_HALF = 3.63635;
  localparam real LINK_HALF = 5.0;
  localparam real SPI_HALF = 50.0;

  // clocks, the link clock at an odd phase against the core clock
  reg core_running = 1'b1;

  always begin
    #(CORE_HALF);
    if (core_running || core_clk)
      core_clk = ~core_clk;
  end

  initial begin
    #3.1;
    forever begin
      #(LINK_HALF);
      link_clk = ~link_clk;
    end
  end

  // controls that must be known once rst_n has risen
  integer unknown_cycles = 0;
  integer checked_cycles = 0;
  reg     checking = 1'b0;
  reg     unknown;

  task automatic note_unknown(input string what);
    unknown = 1'b1;
    if (unknown_cycles < 5)
      $display("unknown at %0.1f ns: %0s", $realtime, what);
  endtask

`define CHECK(signal) if ((^(signal)) !== 1'b0 && (^(signal)) !== 1'b1) note_unknown($sformatf("%0s = %b", `"signal`", signal));

  // checked in the middle of every core cycle and at every spi sample
  always @(negedge core_clk or posedge spi_clk) begin
    if (checking) begin
      checked_cycles = checked_cycles + 1;
      unknown = 1'b0;
      `CHECK(out_clk)
      `CHECK(out_start)
      `CHECK(out_data)
      `CHECK(scan_out)
      `CHECK(dut.u_core.group_clk)
      `CHECK(dut.u_core.half_clk)
      `CHECK(dut.u_core.link_clock)
      `CHECK(dut.u_core.scan_enable_shift)
      `CHECK(dut.u_core.control_rst_n)
      `CHECK(dut.u_core.core_rst_n)
      `CHECK(dut.u_core.fifo_read_rst_n)
      `CHECK(dut.u_core.link_rst_n)
      `CHECK(dut.u_core.link_counter_rst_n)
      `CHECK(dut.u_core.spi_rst_n)
      `CHECK(dut.u_core.half_rst_n)
      `CHECK(dut.u_core.test_mode)
      `CHECK(dut.u_core.core_reset)
      `CHECK(dut.u_core.link_reset)
      `CHECK(dut.u_core.depth)
      `CHECK(dut.u_core.latency)
      `CHECK(dut.u_core.idle_limit)
      `CHECK(dut.u_core.read_toggle)
      `CHECK(dut.u_core.write_toggle)
      `CHECK(dut.u_core.fifo_write_enable)
      `CHECK(dut.u_core.fifo_commit_pointer)
      `CHECK(dut.u_core.fifo_read_pointer)
      `CHECK(dut.u_core.entry_valid)
      `CHECK(dut.u_core.entry_ready)
      `CHECK(dut.u_core.cl_valid)
      `CHECK(dut.u_core.cl_ready)
      `CHECK(dut.u_core.cl_width)
      `CHECK(dut.u_core.scan_valid)
      `CHECK(dut.u_core.scan_count)
      `CHECK(dut.u_core.commit_valid)
      `CHECK(dut.u_core.commit_first)
      `CHECK(dut.u_core.commit_last)
      `CHECK(dut.u_core.commit_count)
      `CHECK(dut.u_core.head_valid)
      `CHECK(dut.u_core.head_count)
      `CHECK(dut.u_core.head_overflow)
      `CHECK(dut.u_core.advance)
      `CHECK(dut.u_core.bank_write_valid)
      `CHECK(dut.u_core.bank_read_request)
      `CHECK(dut.u_core.bank_read_grant)
      `CHECK(dut.u_core.bank_read_data_valid)
      `CHECK(dut.u_core.record_write_pointer)
      `CHECK(dut.u_core.record_read_pointer)
      `CHECK(dut.u_core.record_sent)
      `CHECK(dut.u_core.window_drop)
      `CHECK(dut.u_core.slot_drop_count)
      `CHECK(dut.u_core.cluster_accepted)
      `CHECK(dut.u_core.buffer_empty)
      `CHECK(dut.u_core.read_pointer)
      `CHECK(dut.u_core.partial_drop)
      `CHECK(dut.u_core.clipped)
      `CHECK(dut.u_core.u_fragment_commit.closed_count)
      `CHECK(dut.u_core.u_fragment_commit.high_offset)
      `CHECK(dut.u_core.u_fragment_commit.last_valid)
      `CHECK(dut.u_core.u_fragment_commit.window_wait)
      `CHECK(dut.u_core.u_fragment_commit.pending_count)
      `CHECK(dut.u_core.u_fragment_commit.kept_low_valid)
      `CHECK(dut.u_core.u_fragment_commit.newest_offset)
      `CHECK(dut.u_core.u_fragment_commit.idle_count)
      if (!spi_cs_n && spi_miso !== 1'b0 && spi_miso !== 1'b1)
        note_unknown($sformatf("spi_miso = %b in a frame", spi_miso));
      if (spi_cs_n && spi_miso !== 1'bz)
        note_unknown($sformatf("spi_miso = %b outside a frame", spi_miso));
      if (unknown)
        unknown_cycles = unknown_cycles + 1;
    end
  end

  // spi master, mode 0
  reg [31:0] spi_received;

  task automatic spi_frame(input [31:0] word);
    spi_cs_n = 1'b0;
    spi_mosi = word[31];
    #(SPI_HALF);
    for (int i = 0; i < 32; i++) begin
      spi_clk = 1'b1;
      spi_received[31-i] = spi_miso;
      #(SPI_HALF);
      spi_clk = 1'b0;
      if (i < 31)
        spi_mosi = word[30-i];
      #(SPI_HALF);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #250;
  endtask

  task automatic spi_write(input [6:0] address, input [15:0] data);
    spi_frame({1'b1, address, 8'd0, data});
  endtask

  task automatic spi_read(input [6:0] address, output [15:0] data);
    spi_frame({1'b0, address, 8'd0, 16'd0});
    data = spi_received[15:0];
  endtask

  // link words, changed after the falling edge of link_clk
  task automatic link_word(input start, input [15:0] data);
    @(negedge link_clk);
    link_valid <= 1'b1;
    link_start <= start;
    link_data <= data;
    @(negedge link_clk);
    link_valid <= 1'b0;
    link_start <= 1'b0;
    link_data <= 16'd0;
  endtask

  task automatic send_cluster(input [7:0] crossing, input [9:0] start, input [4:0] width, input [127:0] strips);
    link_word(1'b1, {3'd0, width, crossing});
    link_word(1'b0, {6'd0, start});
    for (int k = 0; k < (width + 1) / 2; k++)
      link_word(1'b0, strips[16*k +: 16]);
  endtask

  task automatic send_marker(input [7:0] crossing);
    send_cluster(crossing, 10'd0, 5'd0, 128'd0);
  endtask

  // test mode shift step with the tester's clock stops around scan_en
  task automatic stop_core;
    @(negedge core_clk);
    core_running = 1'b0;
    #(4.0 * CORE_HALF);
  endtask

  reg [15:0] value;
  integer    records = 0;

  always @(posedge out_clk)
    if (checking && out_start === 1'b1)
      records = records + 1;

  initial begin
    // rst_n is unknown at power-up and then driven low, so that the fall is an event for
    // every asynchronous reset, also of registers whose clock is held during reset
    #10;
    rst_n = 1'b0;
    #190;
    rst_n = 1'b1;
    checking = 1'b1;
    #300;

    // registers and a read
    spi_write(7'h04, 16'd64);
    spi_write(7'h03, 16'd1);
    spi_read(7'h00, value);
    if (value !== 16'h0100)
      $display("note: VERSION reads %h", value);

    // clusters of one, two and three fragments, markers, a clipped one and a bad header
    send_cluster(8'd1, 10'd100, 5'd16, {8'd10, 8'd40, 8'd90, 8'd200, 8'd90, 8'd30, 8'd90, 8'd210,
                                        8'd90, 8'd20, 8'd80, 8'd150, 8'd80, 8'd40, 8'd20, 8'd10});
    send_cluster(8'd2, 10'd300, 5'd5, {88'd0, 8'd20, 8'd120, 8'd160, 8'd80, 8'd30});
    send_cluster(8'd2, 10'd1020, 5'd9, {56'd0, 8'd9, 8'd50, 8'd90, 8'd160, 8'd60, 8'd20, 8'd70, 8'd40, 8'd15});
    link_word(1'b1, {3'd0, 5'd20, 8'd3});
    link_word(1'b0, 16'd5);
    send_cluster(8'd3, 10'd7, 5'd1, {120'd0, 8'd77});
    send_marker(8'd4);
    send_marker(8'd5);
    #3000;

    // link reset and core reset, then traffic again
    spi_write(7'h01, 16'd2);
    spi_write(7'h01, 16'd0);
    spi_write(7'h01, 16'd1);
    spi_write(7'h01, 16'd0);
    #200;
    send_cluster(8'd40, 10'd500, 5'd6, {80'd0, 8'd30, 8'd110, 8'd50, 8'd120, 8'd90, 8'd20});
    send_marker(8'd41);
    #3000;
    spi_read(7'h16, value);
    spi_read(7'h05, value);

    // test mode: capture at core speed, then shift steps
    spi_write(7'h0f, 16'd1);
    #500;
    stop_core;
    scan_en = 1'b1;
    #(4.0 * CORE_HALF);
    core_running = 1'b1;
    for (int s = 0; s < 30; s++) begin
      scan_in = $random;
      repeat (3)
        @(posedge core_clk);
    end
    stop_core;
    scan_en = 1'b0;
    #(4.0 * CORE_HALF);
    core_running = 1'b1;
    #500;

    // rst_n leaves the test mode
    rst_n = 1'b0;
    #150;
    rst_n = 1'b1;
    #1000;
    checking = 1'b0;

    $display("%0d checks, %0d with an unknown control, %0d record starts seen", checked_cycles, unknown_cycles, records);
    if (records == 0)
      $display("XCHECK FAIL: no record came out, so the run did not exercise the output path");
    else if (unknown_cycles != 0)
      $display("XCHECK FAIL");
    else
      $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #200000;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
