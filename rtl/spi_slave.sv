module spi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_rst_n,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_enable,
  input  logic [15:0] read_value,
  output logic        read_toggle,
  output logic        write_toggle,
  output logic [6:0]  frame_address,
  output logic [15:0] frame_data
);

  // frame logic, held in reset while spi_cs_n is high
  logic [5:0]  bit_count;
  logic [14:0] shift;

  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
      shift <= '0;
    end else begin
      shift <= {shift[13:0], spi_mosi};
      if (bit_count != 6'd32) begin
        bit_count <= bit_count + 6'd1;
      end
    end
  end

  // request registers, kept across frames
  logic frame_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_toggle <= 1'b0;
      write_toggle <= 1'b0;
      frame_write <= 1'b0;
      frame_address <= '0;
      frame_data <= '0;
    end else begin
      if (bit_count == 6'd7) begin
        frame_write <= shift[6];
        frame_address <= {shift[5:0], spi_mosi};
        read_toggle <= ~read_toggle;
      end
      if ((bit_count == 6'd31) && frame_write) begin
        frame_data <= {shift[14:0], spi_mosi};
        write_toggle <= ~write_toggle;
      end
    end
  end

  // miso, launched on the falling edge ahead of each of the last 16 bits
  // read_value is taken from the core domain, where it has been stable since the turnaround byte
  always_ff @(negedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      spi_miso <= 1'b0;
    end else if (bit_count[5:4] == 2'b01) begin
      spi_miso <= read_value[~bit_count[3:0]];
    end else begin
      spi_miso <= 1'b0;
    end
  end

  assign spi_miso_enable = ~spi_cs_n;

endmodule
