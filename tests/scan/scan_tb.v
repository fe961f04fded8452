`timescale 1ns/1ps

module scan_tb;

  localparam real PERIOD = 7.2727;
  localparam real SPI_HALF = 50.0;
  localparam real OUTPUT_DELAY = 9.0;
  localparam integer CHAINS = 6;

  integer chain_length [0:CHAINS-1];
  integer first_group [0:CHAINS-1];
  integer last_group [0:CHAINS-1];
  `include "chains.vh"

  localparam integer WALK = 72;
  localparam integer FLUSH_STEPS = 2 * LONGEST + WALK + 48;
  localparam integer UNLOAD_STEPS = LONGEST + 48;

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

  reg stream [0:CHAINS-1][0:FLUSH_STEPS-1];
  reg seen [0:CHAINS-1][0:FLUSH_STEPS-1];
  reg loaded [0:CHAINS-1][0:LONGEST-1];
  real input_delay;
  integer flip_chain;
  integer errors;
  integer step;
  integer chain;
  integer k;
  integer seed;
  reg free_clock = 1'b0;

  // free-running core clock for reset and spi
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

  function automatic any_last(input integer group);
    integer index;
    begin
      any_last = 1'b0;
      for (index = 0; index < CHAINS; index = index + 1) begin
        if (last_group[index] == group) begin
          any_last = 1'b1;
        end
      end
    end
  endfunction

  // each group's edge: next scan input bit after the input delay, scan_out strobed 9 ns before the next edge of that group
  task automatic group_edge(input integer group);
    integer index;
    begin
      for (index = 0; index < CHAINS; index = index + 1) begin
        if (first_group[index] == group && step + 1 < FLUSH_STEPS) begin
          scan_in[index] <= #(input_delay) stream[index][step + 1];
        end
      end
      if (any_last(group)) begin
        #(3 * PERIOD - OUTPUT_DELAY);
        for (index = 0; index < CHAINS; index = index + 1) begin
          if (last_group[index] == group) begin
            seen[index][step] = scan_out[index];
          end
        end
      end
    end
  endtask

  task shift(input integer count);
    integer index;
    begin
      for (index = 0; index < count; index = index + 1) begin
        fork
          begin
            repeat (3) begin
              core_clk = 1'b1;
              #(PERIOD / 2);
              core_clk = 1'b0;
              #(PERIOD / 2);
            end
          end
          group_edge(0);
          begin
            #(PERIOD);
            group_edge(1);
          end
          begin
            #(2 * PERIOD);
            group_edge(2);
          end
        join
        step = step + 1;
      end
    end
  endtask

  // the tester holds core_clk low for two core periods on each side of a scan_en change
  task start_shift;
    integer index;
    begin
      for (index = 0; index < CHAINS; index = index + 1) begin
        scan_in[index] = stream[index][0];
      end
      #(2 * PERIOD);
      scan_en = 1'b1;
      #(2 * PERIOD);
      step = 0;
    end
  endtask

  task check_low(input [8*24:1] when);
    begin
      if (scan_out !== 6'b0) begin
        $display("FAIL scan_out is %b %0s", scan_out, when);
        errors = errors + 1;
      end
    end
  endtask

  // shifted-out bits against the stream delayed by the chain length, with the best length on a mismatch
  task compare(input integer index, input integer steps, input [8*16:1] what);
    integer length;
    integer position;
    integer guess;
    integer misses;
    integer fewest;
    integer best;
    reg expected;
    begin
      length = chain_length[index];
      misses = 0;
      for (position = length - 1; position < steps; position = position + 1) begin
        expected = stream[index][position - length + 1];
        if (index == flip_chain && position == length - 1 + LONGEST + 8 + WALK / 2) begin
          expected = ~expected;
        end
        if (seen[index][position] !== expected) begin
          misses = misses + 1;
        end
      end
      if (misses) begin
        fewest = steps;
        best = 0;
        for (guess = length - 64; guess <= length + 64; guess = guess + 1) begin
          if (guess >= 1 && guess < steps) begin
            misses = 0;
            for (position = guess - 1; position < steps; position = position + 1) begin
              if (seen[index][position] !== stream[index][position - guess + 1]) begin
                misses = misses + 1;
              end
            end
            if (misses < fewest) begin
              fewest = misses;
              best = guess;
            end
          end
        end
        $display("FAIL chain %0d %0s: shifted-out bits differ from a %0d-cell chain; best fit %0d cells with %0d of %0d bits wrong",
                 index, what, length, best, fewest, steps - best + 1);
        errors = errors + 1;
      end
    end
  endtask

  integer unknown;
  integer changed;
  reg [CHAINS-1:0] tail_bit;

  initial begin
    errors = 0;
    if (!$value$plusargs("input_delay=%f", input_delay)) begin
      input_delay = 0.0;
    end
    if (!$value$plusargs("flip_chain=%d", flip_chain)) begin
      flip_chain = -1;
    end
    seed = 1;
    $display("test scan input delay %0.1f ns, longest chain %0d cells", input_delay, LONGEST);

    // reset and test mode over spi
    free_clock = 1'b1;
    #(200);
    rst_n = 1'b1;
    #(300);
    check_low("in the func mode");
    spi_write(7'h0f, 16'h0001);
    #(20 * PERIOD);
    free_clock = 1'b0;
    #(2 * PERIOD);

    // flush: 0011, a walking one, then random data that stays loaded
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      for (k = 0; k < FLUSH_STEPS; k = k + 1) begin
        if (k < LONGEST + 8) begin
          stream[chain][k] = ((k + chain) % 4) >= 2;
        end else if (k < LONGEST + 8 + WALK) begin
          stream[chain][k] = ((k - LONGEST - 8) % 9) == ((k - LONGEST - 8) / 9);
        end else begin
          stream[chain][k] = $random(seed);
        end
        seen[chain][k] = 1'bx;
      end
    end
    start_shift;
    shift(FLUSH_STEPS);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      compare(chain, FLUSH_STEPS, "flush");
      for (k = 0; k < chain_length[chain]; k = k + 1) begin
        loaded[chain][k] = stream[chain][FLUSH_STEPS - 1 - k];
      end
    end

    // capture: two core pulses with scan_en low
    #(2 * PERIOD);
    scan_en = 1'b0;
    #(2 * PERIOD);
    repeat (2) begin
      core_clk = 1'b1;
      #(PERIOD / 2);
      core_clk = 1'b0;
      #(PERIOD / 2);
    end
    #(2 * PERIOD);

    // each chain's last register shows its captured bit before the first shift pulse
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      tail_bit[chain] = scan_out[chain];
    end

    // unload the captured state while a new pattern goes in
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      for (k = 0; k < FLUSH_STEPS; k = k + 1) begin
        stream[chain][k] = (k < 16) ? (((k + chain) % 4) >= 2) : $random(seed);
        seen[chain][k] = 1'bx;
      end
    end
    start_shift;
    shift(UNLOAD_STEPS);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      unknown = 0;
      changed = 0;
      if (tail_bit[chain] !== 1'b0 && tail_bit[chain] !== 1'b1) begin
        unknown = unknown + 1;
      end else if (tail_bit[chain] !== loaded[chain][chain_length[chain] - 1]) begin
        changed = changed + 1;
      end
      for (k = 0; k < chain_length[chain] - 1; k = k + 1) begin
        if (seen[chain][k] !== 1'b0 && seen[chain][k] !== 1'b1) begin
          unknown = unknown + 1;
        end else if (seen[chain][k] !== loaded[chain][chain_length[chain] - 2 - k]) begin
          changed = changed + 1;
        end
      end
      if (unknown) begin
        $display("FAIL chain %0d: %0d unloaded bits are unknown", chain, unknown);
        errors = errors + 1;
      end
      compare(chain, UNLOAD_STEPS, "after capture");
      $display("chain %0d: %0d cells, group %0d to %0d, %0d bits flushed, %0d captured bits unloaded (%0d unknown, %0d changed by the capture)",
               chain, chain_length[chain], first_group[chain], last_group[chain], FLUSH_STEPS - chain_length[chain] + 1,
               chain_length[chain], unknown, changed);
    end

    if (errors) begin
      $display("SCAN FLUSH FAIL: %0d errors, scan input delay %0.1f ns", errors, input_delay);
    end else begin
      $display("SCAN FLUSH PASS: scan input delay %0.1f ns", input_delay);
    end
    $finish;
  end

endmodule
