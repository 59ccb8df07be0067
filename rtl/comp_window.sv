module comp_window (
  input  logic                clk,

  // tap positions of the group entering a buffer
  input  logic                group_load,
  input  logic                group_buffer,
  input  logic [8:0][3:0]     luma_select,
  input  logic [9:0][3:0]     chroma_select,

  // a read row, in step with the pin registers
  input  logic                row_valid,
  input  logic                row_buffer,
  input  logic [2:0]          row_slot,
  input  logic                row_plane,
  input  logic                row_odd,
  input  logic [63:0]         even_word,
  input  logic [63:0]         odd_word,

  output logic [1:0][7:0][9:0][7:0] window
);

  logic [35:0] luma_position [2];
  logic [39:0] chroma_position [2];

  always_ff @(posedge clk) begin
    if (group_load) begin
      luma_position[group_buffer] <= luma_select;
      chroma_position[group_buffer] <= chroma_select;
    end
  end

  // first read word in the low half
  logic [127:0] words;
  logic [35:0]  luma_row_position;
  logic [39:0]  chroma_row_position;
  logic [79:0]  row_bytes;

  assign words = row_odd ? {even_word, odd_word} : {odd_word, even_word};
  assign luma_row_position = luma_position[row_buffer];
  assign chroma_row_position = chroma_position[row_buffer];

  for (genvar t = 0; t < 10; t++) begin : g_byte
    logic [3:0] position;

    if (t < 9) begin : g_luma
      assign position = row_plane ? chroma_row_position[4*t +: 4] : luma_row_position[4*t +: 4];
    end else begin : g_chroma
      assign position = chroma_row_position[4*t +: 4];
    end
    assign row_bytes[8*t +: 8] = words[8*position +: 8];
  end

  logic [79:0] rows [2][8];

  always_ff @(posedge clk) begin
    if (row_valid) begin
      rows[row_buffer][row_slot] <= row_bytes;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      assign window[b][slot] = rows[b][slot];
    end
  end

endmodule
