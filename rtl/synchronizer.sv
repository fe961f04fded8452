module synchronizer (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic capture_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_stage <= 1'b0;
      q <= 1'b0;
    end else begin
      capture_stage <= d;
      q <= capture_stage;
    end
  end

endmodule
