module proj_target
  import ecu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    advance,
  input  logic                    accept,
  input  logic [31:0]             vec_word,
  input  logic [7:0]              block_x,
  input  logic [7:0]              block_y,
  input  logic [4:0]              band_row,
  input  logic [HEIGHT_BITS-1:0]  height,

  output logic                    out_valid,
  output logic                    out_row_last,
  output logic [1:0]              out_x_phase,
  output logic                    out_y_phase,
  output logic [3:0]              out_keep,
  output logic [3:0][8:0]         out_addr,
  output logic [3:0][8:0]         out_weight,
  output logic [VX_BITS-1:0]      out_vx,
  output logic [VY_BITS-1:0]      out_vy
);

  // stage valids and row markers
  logic [4:0] stage_valid;
  logic [4:0] stage_row_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_row_last <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[3:0], accept};
      stage_row_last <= {stage_row_last[3:0], accept & (block_x == 8'(BLOCKS_PER_ROW - 1))};
    end
  end

  assign out_valid = stage_valid[4];
  assign out_row_last = stage_row_last[4];

  // capture
  logic [31:0] word_1;
  logic [7:0]  block_x_1;
  logic [7:0]  block_y_1;
  logic [4:0]  band_row_1;

  always_ff @(posedge clk) begin
    if (advance) begin
      word_1 <= vec_word;
      block_x_1 <= block_x;
      block_y_1 <= block_y;
      band_row_1 <= band_row;
    end
  end

  // vector limits
  logic signed [15:0] raw_vx;
  logic signed [15:0] raw_vy;
  logic               vx_fits;
  logic [12:0]        limited_vx;
  logic [8:0]         limited_vy;

  assign raw_vx = word_1[15:0];
  assign raw_vy = word_1[31:16];
  assign vx_fits = (raw_vx[15:12] == 4'b0000) | (raw_vx[15:12] == 4'b1111);
  assign limited_vx = vx_fits ? raw_vx[12:0] : {raw_vx[15], {12{~raw_vx[15]}}};

  always_comb begin
    if (raw_vy > 16'sd128) begin
      limited_vy = 9'd128;
    end else if (raw_vy < -16'sd128) begin
      limited_vy = 9'h180;
    end else begin
      limited_vy = raw_vy[8:0];
    end
  end

  logic [12:0] vx_2;
  logic [8:0]  vy_2;
  logic [7:0]  block_x_2;
  logic [7:0]  block_y_2;
  logic [4:0]  band_row_2;

  always_ff @(posedge clk) begin
    if (advance) begin
      vx_2 <= limited_vx;
      vy_2 <= limited_vy;
      block_x_2 <= block_x_1;
      block_y_2 <= block_y_1;
      band_row_2 <= band_row_1;
    end
  end

  // first covered cell
  // the cell offset is the integer part of the vector, because 16*bx and
  // 16*by carry no fraction
  logic signed [9:0] cell_x;
  logic signed [8:0] cell_y;
  logic signed [5:0] row_sum;
  logic [4:0]        cell_row;

  assign cell_x = $signed({2'b00, block_x_2}) + $signed({vx_2[12], vx_2[12:4]});
  assign cell_y = $signed({1'b0, block_y_2}) + $signed({{4{vy_2[8]}}, vy_2[8:4]});
  assign row_sum = $signed({1'b0, band_row_2}) + $signed({vy_2[8], vy_2[8:4]});

  always_comb begin
    if (row_sum < 0) begin
      cell_row = 5'(row_sum + 6'sd22);
    end else if (row_sum >= 6'sd22) begin
      cell_row = 5'(row_sum - 6'sd22);
    end else begin
      cell_row = 5'(row_sum);
    end
  end

  logic signed [9:0] cell_x_3;
  logic signed [8:0] cell_y_3;
  logic [4:0]        cell_row_3;
  logic [3:0]        frac_x_3;
  logic [3:0]        frac_y_3;
  logic [12:0]       vx_3;
  logic [8:0]        vy_3;

  always_ff @(posedge clk) begin
    if (advance) begin
      cell_x_3 <= cell_x;
      cell_y_3 <= cell_y;
      cell_row_3 <= cell_row;
      frac_x_3 <= vx_2[3:0];
      frac_y_3 <= vy_2[3:0];
      vx_3 <= vx_2;
      vy_3 <= vy_2;
    end
  end

  // weights, corners 0 to 3 are (0,0), (1,0), (0,1), (1,1)
  logic [8:0]      left_share;
  logic [8:0]      top_share;
  logic [8:0]      right_share;
  logic [8:0]      bottom_share;
  logic [3:0][8:0] weight;

  assign right_share = {5'd0, frac_x_3};
  assign bottom_share = {5'd0, frac_y_3};
  assign left_share = 9'd16 - right_share;
  assign top_share = 9'd16 - bottom_share;
  assign weight[0] = left_share * top_share;
  assign weight[1] = right_share * top_share;
  assign weight[2] = left_share * bottom_share;
  assign weight[3] = right_share * bottom_share;

  // frame bounds
  logic signed [9:0] last_column;
  logic signed [8:0] last_row;
  logic              column_0_in;
  logic              column_1_in;
  logic              row_0_in;
  logic              row_1_in;
  logic              frac_x_set;
  logic              frac_y_set;
  logic [3:0]        keep;

  assign last_column = 10'sd179;
  assign last_row = $signed({1'b0, height}) - 9'sd1;
  assign column_0_in = (cell_x_3 >= 0) & (cell_x_3 <= last_column);
  assign column_1_in = (cell_x_3 >= -10'sd1) & (cell_x_3 < last_column);
  assign row_0_in = (cell_y_3 >= 0) & (cell_y_3 <= last_row);
  assign row_1_in = (cell_y_3 >= -9'sd1) & (cell_y_3 < last_row);
  assign frac_x_set = frac_x_3 != 4'd0;
  assign frac_y_set = frac_y_3 != 4'd0;
  assign keep[0] = column_0_in & row_0_in;
  assign keep[1] = frac_x_set & column_1_in & row_0_in;
  assign keep[2] = frac_y_set & column_0_in & row_1_in;
  assign keep[3] = frac_x_set & frac_y_set & column_1_in & row_1_in;

  // band row bases and column words
  logic [4:0]  next_row;
  logic [9:0]  cell_x_plus;
  logic [8:0]  row_base_0;
  logic [8:0]  row_base_1;

  assign next_row = (cell_row_3 == 5'd21) ? 5'd0 : cell_row_3 + 5'd1;
  assign cell_x_plus = cell_x_3 + 10'sd1;
  assign row_base_0 = {5'd0, cell_row_3[4:1]} * 9'(WORDS_PER_BAND_ROW);
  assign row_base_1 = {5'd0, next_row[4:1]} * 9'(WORDS_PER_BAND_ROW);

  logic [3:0][8:0] weight_4;
  logic [3:0]      keep_4;
  logic [8:0]      row_base_0_4;
  logic [8:0]      row_base_1_4;
  logic [5:0]      column_0_4;
  logic [5:0]      column_1_4;
  logic [1:0]      x_phase_4;
  logic            y_phase_4;
  logic [12:0]     vx_4;
  logic [8:0]      vy_4;

  always_ff @(posedge clk) begin
    if (advance) begin
      weight_4 <= weight;
      keep_4 <= keep;
      row_base_0_4 <= row_base_0;
      row_base_1_4 <= row_base_1;
      column_0_4 <= cell_x_3[7:2];
      column_1_4 <= cell_x_plus[7:2];
      x_phase_4 <= cell_x_3[1:0];
      y_phase_4 <= cell_y_3[0];
      vx_4 <= vx_3;
      vy_4 <= vy_3;
    end
  end

  // cell addresses
  always_ff @(posedge clk) begin
    if (advance) begin
      out_addr[0] <= row_base_0_4 + 9'(column_0_4);
      out_addr[1] <= row_base_0_4 + 9'(column_1_4);
      out_addr[2] <= row_base_1_4 + 9'(column_0_4);
      out_addr[3] <= row_base_1_4 + 9'(column_1_4);
      out_weight <= weight_4;
      out_keep <= keep_4;
      out_x_phase <= x_phase_4;
      out_y_phase <= y_phase_4;
      out_vx <= vx_4;
      out_vy <= vy_4;
    end
  end

endmodule
