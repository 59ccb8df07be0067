module comp_lane (
  input  logic            clk,

  input  logic [1:0][7:0] tap_a,
  input  logic [1:0][7:0] tap_b,
  input  logic [1:0][7:0] tap_c,
  input  logic [1:0][7:0] tap_d,
  input  logic [1:0][2:0] fx,
  input  logic [1:0][2:0] fy,

  output logic [7:0]      sample
);

  // both references in parallel, fractions in eighths
  logic [1:0][7:0] prediction;

  for (genvar r = 0; r < 2; r++) begin : g_reference
    logic [7:0]  a1;
    logic [7:0]  b1;
    logic [7:0]  c1;
    logic [7:0]  d1;
    logic [2:0]  fx1;
    logic [2:0]  fy1;
    logic [7:0]  a2;
    logic [7:0]  c2;
    logic [8:0]  top_step2;
    logic [8:0]  bottom_step2;
    logic [2:0]  fx2;
    logic [2:0]  fy2;
    logic [10:0] top3;
    logic [10:0] bottom3;
    logic [2:0]  fy3;
    logic [10:0] top4;
    logic [11:0] vertical_step4;
    logic [2:0]  fy4;
    logic [15:0] vertical;
    logic [7:0]  prediction5;

    always_ff @(posedge clk) begin
      a1 <= tap_a[r];
      b1 <= tap_b[r];
      c1 <= tap_c[r];
      d1 <= tap_d[r];
      fx1 <= fx[r];
      fy1 <= fy[r];
    end

    // horizontal differences, zero where the fraction is zero
    always_ff @(posedge clk) begin
      a2 <= a1;
      c2 <= c1;
      top_step2 <= (fx1 != 3'd0) ? 9'({1'b0, b1} - {1'b0, a1}) : 9'd0;
      bottom_step2 <= (fx1 != 3'd0) ? 9'({1'b0, d1} - {1'b0, c1}) : 9'd0;
      fx2 <= fx1;
      fy2 <= fy1;
    end

    // horizontal interpolation as 8 * left + fx * (right - left)
    always_ff @(posedge clk) begin
      top3 <= 11'(13'({a2, 3'b000}) + 13'(signed'(top_step2)) * 13'(signed'({1'b0, fx2})));
      bottom3 <= 11'(13'({c2, 3'b000}) + 13'(signed'(bottom_step2)) * 13'(signed'({1'b0, fx2})));
      fy3 <= fy2;
    end

    always_ff @(posedge clk) begin
      top4 <= top3;
      vertical_step4 <= (fy3 != 3'd0) ? 12'({1'b0, bottom3} - {1'b0, top3}) : 12'd0;
      fy4 <= fy3;
    end

    // vertical interpolation with rounding
    assign vertical = 16'({top4, 3'b000}) + 16'(signed'(vertical_step4)) * 16'(signed'({1'b0, fy4})) + 16'd32;

    always_ff @(posedge clk) begin
      prediction5 <= vertical[13:6];
    end

    assign prediction[r] = prediction5;
  end

  // rounded average of both predictions
  always_ff @(posedge clk) begin
    sample <= 8'((9'(prediction[0]) + 9'(prediction[1]) + 9'd1) >> 1);
  end

endmodule
