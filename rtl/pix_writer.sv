module pix_writer
  import ecu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   frame_start,
  input  logic [ADDR_BITS-1:0]   out_y_base,
  input  logic [ADDR_BITS-1:0]   out_c_base,
  input  logic [STRIDE_BITS-1:0] stride,
  input  logic [HEIGHT_BITS-1:0] height,

  input  logic                   px_valid,
  input  logic                   px_first,
  input  logic [LANES*8-1:0]     px_data,
  output logic                   px_credit,

  output logic                   awvalid,
  input  logic                   awready,
  output logic [31:0]            awaddr,
  output logic [7:0]             awlen,
  output logic [2:0]             awsize,
  output logic [1:0]             awburst,
  output logic                   wvalid,
  input  logic                   wready,
  output logic [127:0]           wdata,
  output logic [15:0]            wstrb,
  output logic                   wlast,
  input  logic                   bvalid,
  output logic                   bready,
  input  logic [1:0]             bresp,

  output logic                   frame_written,
  output logic                   write_error
);

  localparam int BEATS = (SAMPLES_PER_BLOCK + LANES - 1) / LANES;
  localparam int BEAT_BITS = $clog2(BEATS);
  localparam int LAST_COLUMN = BLOCKS_PER_ROW / 4 - 1;
  localparam int LINE_BITS = ADDR_BITS + 2;

  assign awlen = 8'd0;
  assign awsize = 3'd4;
  assign awburst = 2'd1;
  assign wstrb = '1;
  assign wlast = 1'b1;

  // sample stream enters through a register
  logic                 sample_valid;
  logic                 sample_first;
  logic [LANES*8-1:0]   sample_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= px_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_first <= px_first;
    sample_data <= px_data;
  end

  // block slots, two tiles of four blocks
  logic [7:0]           slot [WRITER_BLOCKS][SAMPLES_PER_BLOCK];
  logic [2:0]           fill_slot;
  logic [BEAT_BITS-1:0] next_beat;
  logic [BEAT_BITS-1:0] beat;
  logic                 block_done;
  logic                 tile_done;
  logic [1:0]           tile_full;

  assign beat = sample_first ? '0 : next_beat;
  assign block_done = sample_valid && beat == BEAT_BITS'(BEATS - 1);
  assign tile_done = block_done && fill_slot[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    for (int s = 0; s < WRITER_BLOCKS; s++) begin
      for (int k = 0; k < SAMPLES_PER_BLOCK; k++) begin
        if (sample_valid && fill_slot == 3'(s) && beat == BEAT_BITS'(k / LANES)) begin
          slot[s][k] <= sample_data[8*(k%LANES) +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_slot <= '0;
      next_beat <= '0;
    end else if (frame_start) begin
      fill_slot <= '0;
      next_beat <= '0;
    end else if (sample_valid) begin
      next_beat <= beat + BEAT_BITS'(1);
      if (block_done) begin
        fill_slot <= fill_slot + 3'd1;
      end
    end
  end

  // write data, lines 0 to 3 luma, 4 and 5 chroma
  logic         w_tile;
  logic [2:0]   w_line;
  logic         w_load;
  logic [127:0] line_data [12];
  logic [127:0] line_mux;

  // chroma byte 2i is cb and 2i+1 is cr of chroma column i of the tile
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int j = 0; j < 4; j++) begin
        for (int b = 0; b < 4; b++) begin
          for (int c = 0; c < 4; c++) begin
            line_data[6*t+j][8*(4*b+c) +: 8] = slot[4*t+b][4*j+c];
          end
        end
      end
      for (int j = 0; j < 2; j++) begin
        for (int i = 0; i < 8; i++) begin
          line_data[6*t+4+j][16*i +: 8] = slot[4*t+i/2][16+2*j+i%2];
          line_data[6*t+4+j][16*i+8 +: 8] = slot[4*t+i/2][20+2*j+i%2];
        end
      end
    end
  end

  // one-hot line select, a copy of w_tile and w_line kept to shorten the path into wdata
  logic [11:0] line_select;

  always_comb begin
    line_mux = '0;
    for (int n = 0; n < 12; n++) begin
      if (line_select[n]) begin
        line_mux = line_mux | line_data[n];
      end
    end
  end

  assign w_load = (!wvalid || wready) && tile_full[w_tile];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wdata <= '0;
    end else if (w_load) begin
      wdata <= line_mux;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_select <= 12'd1;
    end else if (frame_start) begin
      line_select <= 12'd1;
    end else if (w_load) begin
      line_select <= {line_select[10:0], line_select[11]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wvalid <= 1'b0;
      w_tile <= 1'b0;
      w_line <= '0;
      tile_full <= '0;
    end else if (frame_start) begin
      wvalid <= 1'b0;
      w_tile <= 1'b0;
      w_line <= '0;
      tile_full <= '0;
    end else begin
      if (w_load) begin
        wvalid <= 1'b1;
      end else if (wready) begin
        wvalid <= 1'b0;
      end
      if (w_load) begin
        w_line <= (w_line == 3'd5) ? 3'd0 : w_line + 3'd1;
      end
      if (w_load && w_line == 3'd5) begin
        w_tile <= !w_tile;
        tile_full[w_tile] <= 1'b0;
      end
      if (tile_done) begin
        tile_full[fill_slot[2]] <= 1'b1;
      end
    end
  end

  // slot credits, four pulses for each tile sent
  logic [2:0] credits_owed;
  logic       tile_freed;

  assign tile_freed = w_load && w_line == 3'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_owed <= '0;
      px_credit <= 1'b0;
    end else if (frame_start) begin
      credits_owed <= '0;
      px_credit <= 1'b0;
    end else begin
      px_credit <= credits_owed != '0;
      credits_owed <= credits_owed + (tile_freed ? 3'd4 : 3'd0) - ((credits_owed != '0) ? 3'd1 : 3'd0);
    end
  end

  // write addresses in 16-byte units, advanced by one stride per line
  logic [12:0]          aw_tiles;
  logic [2:0]           aw_line;
  logic [5:0]           aw_column;
  logic                 aw_load;
  logic                 row_end;
  logic [LINE_BITS-1:0] line_addr;
  logic [LINE_BITS-1:0] y_row;
  logic [LINE_BITS-1:0] y_tile;
  logic [LINE_BITS-1:0] c_row;
  logic [LINE_BITS-1:0] c_tile;
  logic [LINE_BITS-1:0] line_step;
  logic [LINE_BITS-1:0] y_row_step;
  logic [LINE_BITS-1:0] c_row_step;

  assign line_step = LINE_BITS'({stride, 2'b00});
  assign y_row_step = LINE_BITS'({stride, 4'b0000});
  assign c_row_step = LINE_BITS'({stride, 3'b000});
  assign row_end = aw_column == 6'(LAST_COLUMN);
  assign aw_load = (!awvalid || awready) && (aw_line != 3'd0 || aw_tiles != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awvalid <= 1'b0;
      aw_tiles <= '0;
      aw_line <= '0;
      aw_column <= '0;
    end else if (frame_start) begin
      awvalid <= 1'b0;
      aw_tiles <= '0;
      aw_line <= '0;
      aw_column <= '0;
    end else begin
      if (aw_load) begin
        awvalid <= 1'b1;
      end else if (awready) begin
        awvalid <= 1'b0;
      end
      aw_tiles <= aw_tiles + (tile_done ? 13'd1 : 13'd0) - ((aw_load && aw_line == 3'd0) ? 13'd1 : 13'd0);
      if (aw_load) begin
        aw_line <= (aw_line == 3'd5) ? 3'd0 : aw_line + 3'd1;
      end
      if (aw_load && aw_line == 3'd5) begin
        aw_column <= row_end ? 6'd0 : aw_column + 6'd1;
      end
    end
  end

  // y_tile and c_tile move on to the next tile as soon as their first line is issued
  always_ff @(posedge clk) begin
    if (frame_start) begin
      line_addr <= {out_y_base, 2'b00};
      y_row <= {out_y_base, 2'b00};
      y_tile <= {out_y_base, 2'b00};
      c_row <= {out_c_base, 2'b00};
      c_tile <= {out_c_base, 2'b00};
    end else if (aw_load) begin
      case (aw_line)
        3'd0: begin
          line_addr <= line_addr + line_step;
          if (row_end) begin
            y_row <= y_row + y_row_step;
            y_tile <= y_row + y_row_step;
          end else begin
            y_tile <= y_tile + LINE_BITS'(1);
          end
        end
        3'd3: begin
          line_addr <= c_tile;
          if (row_end) begin
            c_row <= c_row + c_row_step;
            c_tile <= c_row + c_row_step;
          end else begin
            c_tile <= c_tile + LINE_BITS'(1);
          end
        end
        3'd5: begin
          line_addr <= y_tile;
        end
        default: begin
          line_addr <= line_addr + line_step;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awaddr <= '0;
    end else if (aw_load) begin
      awaddr <= {line_addr, 4'b0000};
    end
  end

  // write responses, counted by line, tile column and block row
  logic       response_valid;
  logic       response_error;
  logic [2:0] b_line;
  logic [5:0] b_column;
  logic [7:0] b_rows_left;
  logic       frame_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      bready <= 1'b1;
      response_valid <= bvalid & bready;
    end
  end

  always_ff @(posedge clk) begin
    response_error <= bresp[1];
  end

  assign frame_end = response_valid
                  && b_line == 3'd5
                  && b_column == 6'(LAST_COLUMN)
                  && b_rows_left == 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_line <= '0;
      b_column <= '0;
      b_rows_left <= '0;
      frame_written <= 1'b0;
      write_error <= 1'b0;
    end else if (frame_start) begin
      b_line <= '0;
      b_column <= '0;
      b_rows_left <= height;
      frame_written <= 1'b0;
      write_error <= 1'b0;
    end else if (response_valid) begin
      b_line <= (b_line == 3'd5) ? 3'd0 : b_line + 3'd1;
      if (b_line == 3'd5) begin
        b_column <= (b_column == 6'(LAST_COLUMN)) ? 6'd0 : b_column + 6'd1;
      end
      if (b_line == 3'd5 && b_column == 6'(LAST_COLUMN)) begin
        b_rows_left <= b_rows_left - 8'd1;
      end
      if (frame_end) begin
        frame_written <= 1'b1;
      end
      if (response_error) begin
        write_error <= 1'b1;
      end
    end
  end

  // the compensator never sends into a tile that is still waiting to be written
  always @(posedge clk) begin
    if (sample_valid && beat == '0) begin
      assert (!tile_full[fill_slot[2]]);
    end
  end

endmodule
