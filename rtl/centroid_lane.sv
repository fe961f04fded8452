module centroid_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  start,
  input  logic [3:0]  first,
  input  logic [4:0]  width,
  input  logic [11:0] charge,
  input  logic [14:0] moment,
  output logic [31:0] record
);

  localparam int STEPS = 8;

  // stage 0, rounded numerator
  logic [19:0] remainder [STEPS];
  logic [7:0]  quotient [STEPS];
  logic [11:0] divisor [STEPS];
  logic [9:0]  strip_position [STEPS];
  logic [3:0]  first_strip [STEPS];
  logic [4:0]  span [STEPS];
  logic        zero [STEPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder[0] <= '0;
      quotient[0] <= '0;
      divisor[0] <= '0;
      strip_position[0] <= '0;
      first_strip[0] <= '0;
      span[0] <= '0;
      zero[0] <= 1'b0;
    end else begin
      remainder[0] <= {1'b0, moment, 4'b0000} + {9'd0, charge[11:1]};
      quotient[0] <= '0;
      divisor[0] <= charge;
      strip_position[0] <= start;
      first_strip[0] <= first;
      span[0] <= width;
      zero[0] <= charge == '0;
    end
  end

  // one quotient bit per stage, most significant first
  // the centroid lies inside the fragment, so the quotient is below 241 and the remainder before bit b is below the divisor shifted by b + 1
  generate
    for (genvar s = 1; s <= STEPS; s++) begin : g_step
      localparam int B = STEPS - s;

      logic [13:0] difference;
      logic        fits;
      logic [19:0] reduced;

      always_comb begin
        difference = {1'b0, remainder[s-1][B +: 13]} - {2'b00, divisor[s-1]};
        fits = !difference[13];
        reduced = remainder[s-1];
        if (fits) begin
          reduced[B +: 13] = difference[12:0];
        end
      end

      if (s < STEPS) begin : g_stage
        logic [9:0] position;

        // whole strips once the upper quotient bits are known, or the first strip for a fragment without charge
        always_comb begin
          position = strip_position[s-1];
          if (B == 3) begin
            position = strip_position[s-1] + {6'd0, zero[s-1] ? first_strip[s-1] : quotient[s-1][7:4]};
          end
        end

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            remainder[s] <= '0;
            quotient[s] <= '0;
            divisor[s] <= '0;
            strip_position[s] <= '0;
            first_strip[s] <= '0;
            span[s] <= '0;
            zero[s] <= 1'b0;
          end else begin
            remainder[s] <= 20'(reduced[B+11:0]);
            quotient[s] <= quotient[s-1] | (8'(fits) << B);
            divisor[s] <= divisor[s-1];
            strip_position[s] <= position;
            first_strip[s] <= first_strip[s-1];
            span[s] <= span[s-1];
            zero[s] <= zero[s-1];
          end
        end
      end
    end
  endgenerate

  // fragment record
  logic [3:0] fraction;

  assign fraction = zero[STEPS-1] ? 4'd0 : {quotient[STEPS-1][3:1], g_step[STEPS].fits};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record <= '0;
    end else begin
      record <= {1'b0, strip_position[STEPS-1], fraction, divisor[STEPS-1], span[STEPS-1]};
    end
  end

endmodule
