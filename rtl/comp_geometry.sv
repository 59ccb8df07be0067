module comp_geometry #(
  parameter int SCALE = 1
) (
  input  logic              clk,
  input  logic              advance,

  input  logic [7:0]        bx,
  input  logic [7:0]        by,
  input  logic [12:0]       vx,
  input  logic [8:0]        vy,
  input  logic [7:0]        height,
  input  logic              pair,

  output logic [9:0]        luma_first,
  output logic [9:0]        luma_last,
  output logic [8:0][3:0]   luma_select,
  output logic [1:0]        luma_fx,
  output logic [1:0]        luma_fy,
  output logic signed [11:0] luma_top,
  output logic [2:0]        luma_rows,
  output logic [9:0]        luma_max,
  output logic [9:0]        chroma_first,
  output logic [9:0]        chroma_last,
  output logic [9:0][3:0]   chroma_select,
  output logic [2:0]        chroma_fx,
  output logic [2:0]        chroma_fy,
  output logic signed [11:0] chroma_top,
  output logic [2:0]        chroma_rows,
  output logic [9:0]        chroma_max
);

  // offset into the reference picture, negated vector times the scale
  logic signed [15:0] dx;
  logic signed [11:0] dy;

  logic signed [15:0] dx_luma;
  logic signed [15:0] dx_chroma;
  logic signed [11:0] dy_luma;
  logic signed [11:0] dy_chroma;

  assign dx = -(16'(signed'(vx)) * 16'(SCALE));
  assign dy = -(12'(signed'(vy)) * 12'(SCALE));
  assign dx_luma = dx >>> 2;
  assign dx_chroma = dx >>> 3;
  assign dy_luma = dy >>> 2;
  assign dy_chroma = dy >>> 3;

  // integer positions and fractions
  logic signed [15:0] ix;
  logic signed [15:0] chroma_ix;
  logic signed [11:0] iy;
  logic signed [11:0] chroma_iy;
  logic [1:0]         fx_q;
  logic [1:0]         fy_q;
  logic [2:0]         chroma_fx_q;
  logic [2:0]         chroma_fy_q;
  logic               pair_q;
  logic [9:0]         luma_max_q;
  logic [9:0]         chroma_max_q;

  always_ff @(posedge clk) begin
    if (advance) begin
      ix <= signed'({6'd0, bx, 2'b00}) + dx_luma;
      chroma_ix <= signed'({7'd0, bx, 1'b0}) + dx_chroma;
      iy <= signed'({2'd0, by, 2'b00}) + dy_luma;
      chroma_iy <= signed'({3'd0, by, 1'b0}) + dy_chroma;
      fx_q <= dx[1:0];
      fy_q <= dy[1:0];
      chroma_fx_q <= dx[2:0];
      chroma_fy_q <= dy[2:0];
      pair_q <= pair;
      luma_max_q <= 10'({height, 2'b00} - 10'd1);
      chroma_max_q <= 10'({height, 1'b0} - 9'd1);
    end
  end

  // clamped taps and their byte positions in the two read words
  logic [8:0][9:0] luma_tap;
  logic [4:0][8:0] chroma_pair;
  logic [3:0]      luma_end;
  logic [2:0]      chroma_end;
  logic [8:0][3:0] luma_position;
  logic [9:0][3:0] chroma_position;

  function automatic logic [9:0] clamp_column(input logic signed [15:0] position, input int limit);
    if (position < 0) begin
      return '0;
    end else if (position > 16'(limit)) begin
      return 10'(limit);
    end else begin
      return position[9:0];
    end
  endfunction

  for (genvar t = 0; t < 9; t++) begin : g_luma_tap
    assign luma_tap[t] = clamp_column(ix + 16'(t), 719);
  end

  for (genvar p = 0; p < 5; p++) begin : g_chroma_pair
    assign chroma_pair[p] = 9'(clamp_column(chroma_ix + 16'(p), 359));
  end

  always_comb begin
    luma_end = (pair_q ? 4'd4 : 4'd0) + ((fx_q != 2'd0) ? 4'd4 : 4'd3);
    chroma_end = (pair_q ? 3'd2 : 3'd0) + ((chroma_fx_q != 3'd0) ? 3'd2 : 3'd1);
  end

  for (genvar t = 0; t < 9; t++) begin : g_luma_position
    assign luma_position[t] = luma_tap[t][3:0] - {luma_tap[0][3], 3'b000};
  end

  for (genvar p = 0; p < 5; p++) begin : g_chroma_position
    assign chroma_position[2*p] = {chroma_pair[p][2:0], 1'b0} - {chroma_pair[0][2], 3'b000};
    assign chroma_position[2*p+1] = {chroma_pair[p][2:0], 1'b1} - {chroma_pair[0][2], 3'b000};
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      luma_first <= luma_tap[0];
      luma_last <= luma_tap[luma_end];
      luma_select <= luma_position;
      luma_fx <= fx_q;
      luma_fy <= fy_q;
      luma_top <= iy;
      luma_rows <= (fy_q != 2'd0) ? 3'd5 : 3'd4;
      luma_max <= luma_max_q;
      chroma_first <= {chroma_pair[0], 1'b0};
      chroma_last <= {chroma_pair[chroma_end], 1'b1};
      chroma_select <= chroma_position;
      chroma_fx <= chroma_fx_q;
      chroma_fy <= chroma_fy_q;
      chroma_top <= chroma_iy;
      chroma_rows <= (chroma_fy_q != 3'd0) ? 3'd3 : 3'd2;
      chroma_max <= chroma_max_q;
    end
  end

endmodule
