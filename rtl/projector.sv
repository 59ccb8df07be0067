module projector
  import ecu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    frame_start,
  input  logic [HEIGHT_BITS-1:0]  height,

  input  logic                    vec_valid,
  output logic                    vec_ready,
  input  logic [31:0]             vec_word,

  input  logic [7:0]              rows_read,
  output logic [7:0]              rows_done,
  output logic                    band_ready,

  input  logic                    slot_req,
  input  logic                    slot_half,
  input  logic [8:0]              slot_addr,
  output logic                    slot_gnt,
  output logic                    slot_rvalid,
  output logic [127:0]            slot_rdata
);

  // band clearing after reset
  logic       clearing;
  logic [8:0] clear_addr;
  logic       clear_last;
  logic [1:0] clear_tail;

  assign clear_last = clear_addr == 9'(BAND_WORDS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_addr <= '0;
      clear_tail <= '0;
      band_ready <= 1'b0;
    end else begin
      if (clearing) begin
        clear_addr <= clear_addr + 9'd1;
      end
      if (clearing && clear_last) begin
        clearing <= 1'b0;
      end
      clear_tail <= {clear_tail[0], clearing & clear_last};
      if (clear_tail[1]) begin
        band_ready <= 1'b1;
      end
    end
  end

  // slot arbitration
  // a slot reads port B in its grant cycle, so it is granted only when no
  // vector holds the read stage. otherwise the feed-forward stages stall
  // for one cycle to open a gap, and the slot is granted in the next cycle.
  logic read_busy;
  logic slot_wait;
  logic advance;

  assign slot_gnt = slot_req & band_ready & ~read_busy;
  assign slot_wait = slot_req & band_ready & read_busy;
  assign advance = ~slot_wait;

  // block counters
  logic       accepting;
  logic       rows_open;
  logic       accept;
  logic [7:0] block_x;
  logic [7:0] block_y;
  logic [4:0] band_row;
  logic       row_end;
  logic       frame_end;
  logic [7:0] next_block_y;
  logic [8:0] row_limit;

  assign vec_ready = accepting & rows_open & advance;
  assign accept = vec_valid & vec_ready;
  assign row_end = block_x == 8'(BLOCKS_PER_ROW - 1);
  assign frame_end = row_end & (block_y == height - 8'd1);
  assign row_limit = {1'b0, rows_read} + 9'd13;

  always_comb begin
    if (frame_start) begin
      next_block_y = '0;
    end else if (accept && row_end) begin
      next_block_y = block_y + 8'd1;
    end else begin
      next_block_y = block_y;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepting <= 1'b0;
      rows_open <= 1'b0;
      block_x <= '0;
      block_y <= '0;
      band_row <= '0;
    end else begin
      block_y <= next_block_y;
      rows_open <= ({1'b0, next_block_y} <= row_limit);
      if (frame_start) begin
        accepting <= 1'b1;
        block_x <= '0;
        band_row <= '0;
      end else if (accept) begin
        if (frame_end) begin
          accepting <= 1'b0;
        end
        if (row_end) begin
          block_x <= '0;
          band_row <= (band_row == 5'(BAND_ROWS - 1)) ? 5'd0 : band_row + 5'd1;
        end else begin
          block_x <= block_x + 8'd1;
        end
      end
    end
  end

  // target, weights and cell addresses
  logic            target_valid;
  logic            target_row_last;
  logic [1:0]      target_x_phase;
  logic            target_y_phase;
  logic [3:0]      target_keep;
  logic [3:0][8:0] target_addr;
  logic [3:0][8:0] target_weight;
  logic [12:0]     target_vx;
  logic [8:0]      target_vy;

  proj_target u_target (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (advance),
    .accept       (accept),
    .vec_word     (vec_word),
    .block_x      (block_x),
    .block_y      (block_y),
    .band_row     (band_row),
    .height       (height),
    .out_valid    (target_valid),
    .out_row_last (target_row_last),
    .out_x_phase  (target_x_phase),
    .out_y_phase  (target_y_phase),
    .out_keep     (target_keep),
    .out_addr     (target_addr),
    .out_weight   (target_weight),
    .out_vx       (target_vx),
    .out_vy       (target_vy)
  );

  // stage markers beside the banks
  logic read_row_last;
  logic wait_row_last;
  logic loop_row_last;
  logic wait_slot;
  logic wait_half;
  logic loop_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_row_last <= 1'b0;
      wait_row_last <= 1'b0;
      loop_row_last <= 1'b0;
      wait_slot <= 1'b0;
      slot_rvalid <= 1'b0;
      wait_half <= 1'b0;
      loop_half <= 1'b0;
    end else begin
      read_busy <= target_valid & advance;
      read_row_last <= target_row_last & target_valid & advance;
      wait_row_last <= read_row_last;
      loop_row_last <= wait_row_last;
      wait_slot <= slot_gnt;
      slot_rvalid <= wait_slot;
      wait_half <= slot_half;
      loop_half <= wait_half;
    end
  end

  // rows done once the row's last loop writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_done <= '0;
    end else if (frame_start) begin
      rows_done <= '0;
    end else if (loop_row_last) begin
      rows_done <= rows_done + 8'd1;
    end
  end

  // empty-word writes
  logic [8:0] inject_addr;

  assign inject_addr = clearing ? clear_addr : slot_addr;

  // banks, each taking the corner whose cell falls in it
  logic [BAND_BANKS-1:0][31:0] stored_word;

  for (genvar bank = 0; bank < BAND_BANKS; bank++) begin : g_bank
    localparam logic [1:0] BANK_X = 2'(bank % 4);
    localparam logic       BANK_Y = 1'(bank / 4);

    logic [1:0]  column_step;
    logic        row_step;
    logic [1:0]  corner;
    logic        covered;
    logic        load;
    logic [31:0] load_word;
    logic        inject;

    assign column_step = BANK_X - target_x_phase;
    assign row_step = BANK_Y ^ target_y_phase;
    assign corner = {row_step, column_step[0]};
    assign covered = ~column_step[1] & target_keep[corner];
    assign load = target_valid & advance & covered;
    assign load_word = {target_vy, target_weight[corner], 1'b1, target_vx};
    assign inject = clearing | (slot_gnt & (slot_half == BANK_Y));

    band_loop u_loop (
      .clk         (clk),
      .rst_n       (rst_n),
      .load        (load),
      .load_addr   (target_addr[corner]),
      .load_word   (load_word),
      .inject      (inject),
      .inject_read (~clearing),
      .inject_addr (inject_addr),
      .stored_word (stored_word[bank])
    );
  end

  // slot read data of the half
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      slot_rdata[32*column +: 32] = loop_half ? stored_word[4 + column] : stored_word[column];
    end
  end

endmodule
