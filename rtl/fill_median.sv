module fill_median #(
  parameter int WIDTH = 13
) (
  input  logic               clk,
  input  logic [8*WIDTH-1:0] neighbour_values,
  input  logic [7:0]         neighbour_valid,
  input  logic [WIDTH-1:0]   centre_value,
  input  logic               centre_valid,
  output logic [WIDTH-1:0]   result
);

  logic signed [WIDTH-1:0] value [8];
  logic [2:0]              rank [8];
  logic [3:0]              count;
  logic [1:0]              target;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      value[i] = neighbour_values[WIDTH*i +: WIDTH];
    end
  end

  // rank among the valid neighbours
  // Equal values are ranked by position, so the ranks of the valid
  // neighbours are exactly 0 to count-1 and one of them matches the target.
  // One compare per pair serves both ranks.
  logic lower_or_equal [8][8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (j < i) begin
          lower_or_equal[i][j] = value[j] <= value[i];
        end else begin
          lower_or_equal[i][j] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rank[i] = '0;
      for (int j = 0; j < 8; j++) begin
        if (j < i) begin
          rank[i] = rank[i] + 3'(neighbour_valid[j] && lower_or_equal[i][j]);
        end else if (j > i) begin
          rank[i] = rank[i] + 3'(neighbour_valid[j] && !lower_or_equal[j][i]);
        end
      end
    end
  end

  always_comb begin
    count = '0;
    for (int i = 0; i < 8; i++) begin
      count = count + 4'(neighbour_valid[i]);
    end
  end

  assign target = 2'((count - 4'd1) >> 1);

  // stage 1
  logic [2:0] rank_q [8];
  logic [1:0] target_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      rank_q[i] <= rank[i];
    end
    target_q <= target;
  end

  // stage 2
  // The inputs are not registered again here. They must hold their values
  // for the cycle after the ranks were taken.
  logic [WIDTH-1:0] median;

  always_comb begin
    median = '0;
    for (int i = 0; i < 8; i++) begin
      if (neighbour_valid[i] && rank_q[i] == {1'b0, target_q}) begin
        median = median | value[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    result <= centre_valid ? centre_value : median;
  end

endmodule
