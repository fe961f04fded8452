`timescale 1ns/1ps

module replay_tb;

  reg core_clk = 1'b0;
  reg rst_n = 1'b1;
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

  integer expected_records = -1;
  integer records = 0;
  reg [8*256:1] vcd_file;

  always @(posedge out_start) begin
    records = records + 1;
  end

  // the bench run's pin stimulus, then its record count against the netlist's
  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      vcd_file = "func.vcd";
    end
    $dumpfile(vcd_file);
    $dumpvars(2, dut);

    // The cell models clear on an edge of their reset pin, and a level set at time 0 can reach them before
    // they wait for it. half_clk stops while rst_n is low, so its reset synchronizer then stayed unknown and
    // the output port with it. The stimulus therefore starts 1 ps late, with rst_n falling there.
    #0.001;
    `include "stimulus.vh"
    $display("replay ended at %0.1f ns: %0d records from the netlist, %0d in the bench run", $realtime, records,
             expected_records);
    if (records > 0 && records == expected_records) begin
      $display("REPLAY PASS");
    end else begin
      $display("REPLAY FAIL");
    end
    $finish;
  end

endmodule
