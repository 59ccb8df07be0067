module hole_filler
  import ecu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_start,
  input  logic [7:0]   height,
  input  logic [7:0]   rows_done,
  output logic [7:0]   rows_read,
  output logic         slot_req,
  output logic         slot_half,
  output logic [8:0]   slot_addr,
  input  logic         slot_gnt,
  input  logic         slot_rvalid,
  input  logic [127:0] slot_rdata,
  output logic         fv_valid,
  input  logic         fv_ready,
  output logic [12:0]  fv_vx,
  output logic [8:0]   fv_vy
);

  // a cell is {vy, valid, vx}, the band word without its weight
  localparam int CELL_BITS = VY_BITS + 1 + VX_BITS;
  localparam int CELL_VALID = VX_BITS;
  localparam int LAST_SLOT = WORDS_PER_BAND_ROW - 1;
  localparam int LAST_BAND_BASE = BAND_WORDS - WORDS_PER_BAND_ROW;
  localparam int FINAL_LAG = 9;
  localparam int OUT_DEPTH = 4;
  localparam logic [7:0] LAST_COLUMN = 8'(BLOCKS_PER_ROW);

  typedef logic [CELL_BITS-1:0] cell_t;

  function automatic cell_t band_cell(input logic [31:0] word);
    band_cell = {word[VY_LSB +: VY_BITS], word[VALID_BIT], word[VX_LSB +: VX_BITS]};
  endfunction

  // slot requests, one band row after another
  logic [7:0] request_row;
  logic [5:0] request_slot;
  logic [8:0] request_base;
  logic [8:0] next_base;
  logic [7:0] request_need;
  logic [7:0] next_need;
  logic       request_active;
  logic       slot_grant;
  logic       slot_pop;
  logic       last_slot;
  logic       row_final;
  logic       slot_pending;
  logic       slot_pending_next;

  assign slot_grant = slot_req & slot_gnt;
  assign last_slot = request_slot == 6'(LAST_SLOT);
  assign row_final = rows_done >= request_need;
  assign slot_pending_next = (slot_pending && !slot_pop) || slot_grant;
  assign next_base = (request_base == 9'(LAST_BAND_BASE)) ? '0 : request_base + 9'(WORDS_PER_BAND_ROW);
  assign next_need = (request_row + 8'(FINAL_LAG + 1) > height) ? height : request_row + 8'(FINAL_LAG + 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_active <= 1'b0;
      request_row <= '0;
      request_slot <= '0;
      request_base <= '0;
      request_need <= '0;
      slot_req <= 1'b0;
      slot_half <= 1'b0;
      slot_addr <= '0;
      slot_pending <= 1'b0;
    end else if (frame_start) begin
      request_active <= height != '0;
      request_row <= '0;
      request_slot <= '0;
      request_base <= '0;
      request_need <= (height > 8'(FINAL_LAG)) ? 8'(FINAL_LAG) : height;
      slot_req <= 1'b0;
      slot_half <= 1'b0;
      slot_addr <= '0;
      slot_pending <= 1'b0;
    end else begin
      slot_pending <= slot_pending_next;
      if (slot_grant && last_slot) begin
        request_slot <= '0;
        request_row <= request_row + 8'd1;
        request_need <= next_need;
        slot_half <= !slot_half;
        if (slot_half) begin
          request_base <= next_base;
          slot_addr <= next_base;
        end else begin
          slot_addr <= request_base;
        end
        if (request_row + 8'd1 == height) begin
          request_active <= 1'b0;
        end
      end else if (slot_grant) begin
        request_slot <= request_slot + 6'd1;
        slot_addr <= slot_addr + 9'd1;
      end

      // Drop the request for one cycle after a row, because request_need
      // describes the new row only from the next cycle on.
      slot_req <= request_active && !(slot_grant && last_slot) && row_final && !slot_pending_next;
    end
  end

  // returned slots and rows read
  logic [5:0] return_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_slot <= '0;
      rows_read <= '0;
    end else if (frame_start) begin
      return_slot <= '0;
      rows_read <= '0;
    end else if (slot_rvalid) begin
      if (return_slot == 6'(LAST_SLOT)) begin
        return_slot <= '0;
        rows_read <= rows_read + 8'd1;
      end else begin
        return_slot <= return_slot + 6'd1;
      end
    end
  end

  // slot buffer
  // One slot is asked for only when the previous one has been used up, so
  // the buffer never overflows.
  cell_t [3:0] slot_entry;
  logic        slot_full;

  always_ff @(posedge clk) begin
    if (slot_rvalid) begin
      for (int k = 0; k < 4; k++) begin
        slot_entry[k] <= band_cell(slot_rdata[32*k +: 32]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= 1'b0;
    end else if (frame_start) begin
      slot_full <= 1'b0;
    end else begin
      slot_full <= (slot_full && !slot_pop) || slot_rvalid;
    end
  end

  // column scan
  // Pass r reads band row r and emits output row r-1. Pass height and
  // column 180 are the empty row and column past the picture.
  logic [7:0] pass_row;
  logic [7:0] column;
  logic       pass_active;
  logic [2:0] credits_used;
  logic       from_band;
  logic       emit;
  logic       issue;
  logic       issue_q;
  logic       out_pop;

  assign from_band = pass_row != height && column != LAST_COLUMN;
  assign emit = pass_row != '0 && column != '0;
  // Issue at most every other cycle, because the median takes its values
  // from the window in the cycle after it ranks them.
  assign issue = pass_active && !issue_q && (!from_band || slot_full) && (!emit || credits_used < 3'(OUT_DEPTH));
  assign slot_pop = issue && from_band && column[1:0] == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_row <= '0;
      column <= '0;
      credits_used <= '0;
    end else if (frame_start) begin
      pass_active <= 1'b1;
      pass_row <= '0;
      column <= '0;
      credits_used <= '0;
    end else begin
      credits_used <= credits_used + 3'(issue && emit) - 3'(out_pop);
      if (issue) begin
        if (column == LAST_COLUMN) begin
          column <= '0;
          pass_row <= pass_row + 8'd1;
          if (pass_row == height) begin
            pass_active <= 1'b0;
          end
        end else begin
          column <= column + 8'd1;
        end
      end
    end
  end

  // line buffers
  // Row y is kept in buffer y mod 2. Pass r reads row r-2 and writes row r
  // in buffer r mod 2, and the write of a column lags its read by a cycle.
  logic        first_q;
  logic        emit_q;
  logic        write_q;
  logic        above_ok_q;
  logic        middle_ok_q;
  logic        swap_q;
  logic [7:0]  column_q;
  cell_t       below_q;
  logic [31:0] line_data [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_q <= 1'b0;
      emit_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      issue_q <= issue;
      emit_q <= issue && emit;
      write_q <= issue && from_band;
    end
  end

  always_ff @(posedge clk) begin
    first_q <= column == '0;
    above_ok_q <= pass_row > 8'd1 && column != LAST_COLUMN;
    middle_ok_q <= pass_row != '0 && column != LAST_COLUMN;
    swap_q <= pass_row[0];
    column_q <= column;
    below_q <= from_band ? slot_entry[column[1:0]] : '0;
  end

  for (genvar b = 0; b < 2; b++) begin : g_line
    sram_2p_256x32 u_line (
      .clk     (clk),
      .wr_en   (write_q && swap_q == 1'(b)),
      .wr_addr (column_q),
      .wr_data (32'(below_q)),
      .rd_en   (issue),
      .rd_addr (column),
      .rd_data (line_data[b])
    );
  end

  // read data is registered at the macro pins
  logic [31:0] line_q [2];
  logic        issue_qq;
  logic        first_qq;
  logic        emit_qq;
  logic        above_ok_qq;
  logic        middle_ok_qq;
  logic        swap_qq;
  cell_t       below_qq;

  always_ff @(posedge clk) begin
    line_q[0] <= line_data[0];
    line_q[1] <= line_data[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_qq <= 1'b0;
      emit_qq <= 1'b0;
    end else begin
      issue_qq <= issue_q;
      emit_qq <= emit_q;
    end
  end

  always_ff @(posedge clk) begin
    first_qq <= first_q;
    above_ok_qq <= above_ok_q;
    middle_ok_qq <= middle_ok_q;
    swap_qq <= swap_q;
    below_qq <= below_q;
  end

  // 3x3 window, index 0 is the left column
  cell_t above;
  cell_t middle;
  cell_t top [3];
  cell_t centre_row [3];
  cell_t bottom [3];
  logic  window_emit;

  logic [31:0] above_word;
  logic [31:0] middle_word;

  assign above_word = swap_qq ? line_q[1] : line_q[0];
  assign middle_word = swap_qq ? line_q[0] : line_q[1];
  assign above = {above_word[CELL_BITS-1:CELL_VALID+1], above_word[CELL_VALID] && above_ok_qq, above_word[CELL_VALID-1:0]};
  assign middle = {middle_word[CELL_BITS-1:CELL_VALID+1], middle_word[CELL_VALID] && middle_ok_qq, middle_word[CELL_VALID-1:0]};

  always_ff @(posedge clk) begin
    if (issue_qq) begin
      top[2] <= above;
      centre_row[2] <= middle;
      bottom[2] <= below_qq;
      top[1] <= first_qq ? '0 : top[2];
      centre_row[1] <= first_qq ? '0 : centre_row[2];
      bottom[1] <= first_qq ? '0 : bottom[2];
      top[0] <= first_qq ? '0 : top[1];
      centre_row[0] <= first_qq ? '0 : centre_row[1];
      bottom[0] <= first_qq ? '0 : bottom[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_emit <= 1'b0;
    end else begin
      window_emit <= emit_qq;
    end
  end

  // median of the eight neighbours
  cell_t                neighbour [8];
  logic [8*VX_BITS-1:0] neighbour_vx;
  logic [8*VY_BITS-1:0] neighbour_vy;
  logic [7:0]           neighbour_valid;

  assign neighbour[0] = top[0];
  assign neighbour[1] = top[1];
  assign neighbour[2] = top[2];
  assign neighbour[3] = centre_row[0];
  assign neighbour[4] = centre_row[2];
  assign neighbour[5] = bottom[0];
  assign neighbour[6] = bottom[1];
  assign neighbour[7] = bottom[2];

  for (genvar i = 0; i < 8; i++) begin : g_neighbour
    assign neighbour_vx[VX_BITS*i +: VX_BITS] = neighbour[i][VX_BITS-1:0];
    assign neighbour_vy[VY_BITS*i +: VY_BITS] = neighbour[i][CELL_BITS-1 -: VY_BITS];
    assign neighbour_valid[i] = neighbour[i][CELL_VALID];
  end

  logic [VX_BITS-1:0] median_vx;
  logic [VY_BITS-1:0] median_vy;

  fill_median #(.WIDTH(VX_BITS)) u_median_vx (
    .clk              (clk),
    .neighbour_values (neighbour_vx),
    .neighbour_valid  (neighbour_valid),
    .centre_value     (centre_row[1][VX_BITS-1:0]),
    .centre_valid     (centre_row[1][CELL_VALID]),
    .result           (median_vx)
  );

  fill_median #(.WIDTH(VY_BITS)) u_median_vy (
    .clk              (clk),
    .neighbour_values (neighbour_vy),
    .neighbour_valid  (neighbour_valid),
    .centre_value     (centre_row[1][CELL_BITS-1 -: VY_BITS]),
    .centre_valid     (centre_row[1][CELL_VALID]),
    .result           (median_vy)
  );

  logic median_emit;
  logic result_emit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      median_emit <= 1'b0;
      result_emit <= 1'b0;
    end else begin
      median_emit <= window_emit;
      result_emit <= median_emit;
    end
  end

  // output queue, head at entry 0
  // Issue takes a credit for every cell that will be emitted, so the queue
  // never overflows and the scan never has to stall mid-pipeline.
  logic [VY_BITS+VX_BITS-1:0] out_entry [OUT_DEPTH];
  logic [2:0]                 out_count;
  logic [2:0]                 out_count_next;
  logic [1:0]                 out_write_index;

  assign out_pop = fv_valid && fv_ready;
  assign out_count_next = out_count + 3'(result_emit) - 3'(out_pop);
  assign out_write_index = 2'(out_count - 3'(out_pop));
  assign fv_vx = out_entry[0][VX_BITS-1:0];
  assign fv_vy = out_entry[0][VY_BITS+VX_BITS-1 -: VY_BITS];

  always_ff @(posedge clk) begin
    if (out_pop) begin
      for (int i = 0; i < OUT_DEPTH - 1; i++) begin
        out_entry[i] <= out_entry[i+1];
      end
    end
    if (result_emit) begin
      out_entry[out_write_index] <= {median_vy, median_vx};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count <= '0;
      fv_valid <= 1'b0;
    end else if (frame_start) begin
      out_count <= '0;
      fv_valid <= 1'b0;
    end else begin
      out_count <= out_count_next;
      fv_valid <= out_count_next != '0;
    end
  end

endmodule
