`timescale 1ns/1ps

// memories start with a known pattern and defined read data, so that a capture sees no unknown from them
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  reg [31:0] memory [0:255];
  reg [31:0] read_data;
  integer address;

  initial begin
    for (address = 0; address < 256; address = address + 1) begin
      memory[address] = {address[7:0], ~address[7:0], address[7:0] ^ 8'h5a, 8'hc3};
    end
    read_data = 32'h0;
  end

  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
    end
    if (A_MEN && A_REN) begin
      read_data <= #0.1 memory[A_ADDR];
    end
  end

  assign A_DOUT = read_data;

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  reg [31:0] memory [0:255];
  reg [31:0] read_a;
  reg [31:0] read_b;
  integer address;

  initial begin
    for (address = 0; address < 256; address = address + 1) begin
      memory[address] = {~address[7:0], address[7:0], 8'h3c, address[7:0] ^ 8'ha5};
    end
    read_a = 32'h0;
    read_b = 32'h0;
  end

  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
    end
    if (A_MEN && A_REN) begin
      read_a <= #0.1 memory[A_ADDR];
    end
  end

  always @(posedge B_CLK) begin
    if (B_MEN && B_WEN) begin
      memory[B_ADDR] <= (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
    end
    if (B_MEN && B_REN) begin
      read_b <= #0.1 memory[B_ADDR];
    end
  end

  assign A_DOUT = read_a;
  assign B_DOUT = read_b;

endmodule
