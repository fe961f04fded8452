`timescale 1ns/1ps

module shift_tb;

  localparam real PERIOD = 7.2727;
  localparam real SPI_HALF = 50.0;
  localparam real INPUT_DELAY = 1.0;
  localparam integer CHAINS = 6;

  integer chain_length [0:CHAINS-1];
  integer first_group [0:CHAINS-1];
  integer last_group [0:CHAINS-1];
  `include "chains.vh"

  reg core_clk = 1'b0;
  reg rst_n = 1'b0;
  reg link_clk = 1'b0;
  reg link_valid = 1'b0;
  reg link_start = 1'b0;
  reg [15:0] link_data = 16'h0;
  reg spi_clk = 1'b0;
  reg spi_cs_n = 1'b1;
  reg spi_mosi = 1'b0;
  reg scan_en = 1'b0;
  reg [5:0] scan_in = 6'h0;
  wire out_clk;
  wire out_start;
  wire [15:0] out_data;
  wire spi_miso;
  wire [5:0] scan_out;

  rockjumper dut (
    .link_clk   (link_clk),
    .link_valid (link_valid),
    .link_start (link_start),
    .link_data  (link_data),
    .out_clk    (out_clk),
    .out_start  (out_start),
    .out_data   (out_data),
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .spi_clk    (spi_clk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  integer window_steps;
  integer seed;
  integer step;
  integer chain;
  integer toggles;
  integer unknown;
  real window_start;
  reg [8*256:1] vcd_file;
  reg [CHAINS-1:0] previous_out;
  reg free_clock = 1'b0;

  always begin
    if (free_clock) begin
      core_clk = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
      #(PERIOD / 2);
    end else begin
      @(free_clock);
    end
  end

  task spi_write(input [6:0] address, input [15:0] data);
    reg [31:0] frame;
    integer bit_index;
    begin
      frame = {1'b1, address, 8'h00, data};
      spi_cs_n = 1'b0;
      #(SPI_HALF);
      for (bit_index = 31; bit_index >= 0; bit_index = bit_index - 1) begin
        spi_mosi = frame[bit_index];
        #(SPI_HALF);
        spi_clk = 1'b1;
        #(SPI_HALF);
        spi_clk = 1'b0;
      end
      #(SPI_HALF);
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      #(4 * SPI_HALF);
    end
  endtask

  // one shift step: a core pulse for each group, and each chain gets its next random bit after its first group's pulse
  task shift_step;
    integer group;
    integer index;
    begin
      for (group = 0; group < 3; group = group + 1) begin
        core_clk = 1'b1;
        #(INPUT_DELAY);
        for (index = 0; index < CHAINS; index = index + 1) begin
          if (first_group[index] == group) begin
            scan_in[index] = $random(seed);
          end
        end
        #(PERIOD / 2 - INPUT_DELAY);
        core_clk = 1'b0;
        #(PERIOD / 2);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("steps=%d", window_steps)) begin
      window_steps = 300;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      vcd_file = "shift.vcd";
    end

    // reset, then test mode over spi
    free_clock = 1'b1;
    #(200);
    rst_n = 1'b1;
    #(300);
    spi_write(7'h0f, 16'h0001);
    #(20 * PERIOD);
    free_clock = 1'b0;
    #(2 * PERIOD);
    scan_en = 1'b1;
    #(2 * PERIOD);

    // fill every chain with random data before the window opens
    // The dump opens in the last fill step's low phase, so that the window's first group 0 edge is a change in the
    // file and not one of its initial values.
    fork
      for (step = 0; step < LONGEST + 8; step = step + 1) begin
        shift_step;
      end
      begin
        wait (step == LONGEST + 7);
        repeat (3) @(negedge core_clk);
        #(PERIOD / 4);
        $dumpfile(vcd_file);
        $dumpvars(2, dut);
      end
    join

    // window of random shift steps
    window_start = $realtime;
    toggles = 0;
    unknown = 0;
    previous_out = scan_out;
    for (step = 0; step < window_steps; step = step + 1) begin
      shift_step;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
          unknown = unknown + 1;
        end else if (scan_out[chain] !== previous_out[chain]) begin
          toggles = toggles + 1;
        end
      end
      previous_out = scan_out;
    end
    $dumpflush;

    // scan_out must carry the random stream: about half the steps toggle, and nothing is unknown
    $display("window %0.1f ns to %0.1f ns, %0d shift steps, scan_out toggled %0d times of %0d, %0d unknown",
             window_start, $realtime, window_steps, toggles, CHAINS * window_steps, unknown);
    if (unknown == 0 && toggles > CHAINS * window_steps * 4 / 10 && toggles < CHAINS * window_steps * 6 / 10) begin
      $display("SHIFT WORKLOAD PASS");
    end else begin
      $display("SHIFT WORKLOAD FAIL");
    end
    $finish;
  end

endmodule
