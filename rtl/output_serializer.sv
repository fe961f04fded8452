module output_serializer (
  input  logic        half_clk,
  input  logic        half_rst_n,

  input  logic [31:0] record_word,
  input  logic [2:0]  record_write_pointer,
  output logic [2:0]  record_read_pointer,

  output logic        out_start,
  output logic [15:0] out_data
);

  logic low_half;

  // half_clk rises with a core_clk edge, so the core-side pointer and record are
  // sampled directly as single-cycle paths of core_clk, whichever core edge the
  // divider starts on
  always_ff @(posedge half_clk or negedge half_rst_n) begin
    if (!half_rst_n) begin
      low_half <= 1'b0;
      record_read_pointer <= '0;
      out_start <= 1'b0;
      out_data <= '0;
    end else if (low_half) begin
      low_half <= 1'b0;
      record_read_pointer <= record_read_pointer + 3'd1;
      out_start <= 1'b0;
      out_data <= record_word[15:0];
    end else if (record_write_pointer != record_read_pointer) begin
      low_half <= 1'b1;
      out_start <= 1'b1;
      out_data <= record_word[31:16];
    end else begin
      out_start <= 1'b0;
      out_data <= '0;
    end
  end

endmodule
