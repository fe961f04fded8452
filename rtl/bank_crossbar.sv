module bank_crossbar #(
  parameter int NUM_LANES = rockjumper_pkg::NUM_LANES
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [NUM_LANES-1:0]      write_valid,
  input  logic [3*NUM_LANES-1:0]    write_bank,
  input  logic [8*NUM_LANES-1:0]    write_address,
  input  logic [32*NUM_LANES-1:0]   write_data,

  input  logic                      read_request,
  input  logic [2:0]                read_bank,
  input  logic [7:0]                read_address,
  output logic                      read_grant,

  output logic                      read_data_valid,
  output logic [31:0]               read_data
);

  import rockjumper_pkg::*;

  logic [BANKS-1:0]        bank_write;
  logic [BANKS-1:0][7:0]   lane_address;
  logic [BANKS-1:0][31:0]  lane_data;
  logic [BANKS-1:0][31:0]  bank_data;

  // lane selection per bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write[b] = 1'b0;
      lane_address[b] = '0;
      lane_data[b] = '0;
      for (int k = 0; k < NUM_LANES; k++) begin
        if (write_valid[k] && write_bank[3*k +: 3] == 3'(b)) begin
          bank_write[b] = 1'b1;
          lane_address[b] = lane_address[b] | write_address[8*k +: 8];
          lane_data[b] = lane_data[b] | write_data[32*k +: 32];
        end
      end
    end
  end

  // lane writes win, a blocked read is repeated by the reader
  assign read_grant = read_request & ~bank_write[read_bank];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic        port_enable;
    logic        port_write;
    logic        port_read;
    logic [7:0]  port_address;
    logic [31:0] port_data;
    logic        read_here;

    assign read_here = read_grant & (read_bank == 3'(b));

    // bank port registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_enable <= 1'b0;
        port_write <= 1'b0;
        port_read <= 1'b0;
        port_address <= '0;
        port_data <= '0;
      end else begin
        port_enable <= bank_write[b] | read_here;
        port_write <= bank_write[b];
        port_read <= read_here;
        port_address <= bank_write[b] ? lane_address[b] : read_address;
        port_data <= lane_data[b];
      end
    end

    bank_ram u_bank_ram (
      .clk        (clk),
      .rst_n      (rst_n),
      .enable     (port_enable),
      .write      (port_write),
      .read       (port_read),
      .address    (port_address),
      .write_data (port_data),
      .read_data  (bank_data[b])
    );
  end

  // read tags: port register, macro read, read data register
  logic [BANK_READ_LATENCY-1:0]       tag_valid;
  logic [BANK_READ_LATENCY-1:0][2:0]  tag_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_bank <= '0;
    end else begin
      tag_valid <= {tag_valid[BANK_READ_LATENCY-2:0], read_grant};
      tag_bank <= {tag_bank[BANK_READ_LATENCY-2:0], read_bank};
    end
  end

  assign read_data_valid = tag_valid[BANK_READ_LATENCY-1];
  assign read_data = bank_data[tag_bank[BANK_READ_LATENCY-1]];

endmodule
