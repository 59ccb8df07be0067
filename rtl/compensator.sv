module compensator
  import ecu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   frame_start,
  input  logic [ADDR_BITS-1:0]   prev_y_base,
  input  logic [ADDR_BITS-1:0]   prev_c_base,
  input  logic [ADDR_BITS-1:0]   before_y_base,
  input  logic [ADDR_BITS-1:0]   before_c_base,
  input  logic [STRIDE_BITS-1:0] stride,
  input  logic [HEIGHT_BITS-1:0] height,

  input  logic                   fv_valid,
  output logic                   fv_ready,
  input  logic [12:0]            fv_vx,
  input  logic [8:0]             fv_vy,

  output logic [1:0]             fill_req_valid,
  input  logic [1:0]             fill_req_ready,
  output logic [2*ADDR_BITS-1:0] fill_req_line,
  input  logic                   fill_beat_valid,
  input  logic                   fill_beat_id,
  input  logic [127:0]           fill_beat_data,
  output logic [1:0]             fill_beat_ready,

  output logic                   px_valid,
  output logic                   px_first,
  output logic [LANES*8-1:0]     px_data,
  input  logic                   px_credit,

  output logic                   first_block
);

  localparam int LOOKAHEAD = 32;
  localparam int BEATS = (SAMPLES_PER_BLOCK + LANES - 1) / LANES;
  localparam int LANE_STAGES = 6;
  localparam int LANE_GROUPS = (LANES + 1) / 2;
  // run numbers in the tag arrays are never cleared, so a stale number can look
  // recent. Eight bits keep that rare enough to cost little lookahead.
  localparam int RUN_BITS = 8;
  localparam int ENTRY_BITS = 35 + RUN_BITS;

  // vector intake
  logic [7:0] intake_bx;
  logic [7:0] intake_by;
  logic       intake_first;
  logic       intake_advance;
  logic       stage1_valid;
  logic       stage2_valid;
  logic       stage2_take;
  logic [12:0] stage1_vx;
  logic [8:0]  stage1_vy;
  logic [7:0]  stage1_bx;
  logic [7:0]  stage1_by;
  logic [12:0] block_vx;
  logic [8:0]  block_vy;
  logic [7:0]  block_bx;
  logic [7:0]  block_by;

  assign intake_advance = !stage2_valid || stage2_take;
  assign fv_ready = intake_advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_bx <= '0;
      intake_by <= '0;
      intake_first <= 1'b0;
      first_block <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else if (frame_start) begin
      intake_bx <= '0;
      intake_by <= '0;
      intake_first <= 1'b1;
      first_block <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      first_block <= fv_valid && fv_ready && intake_first;
      if (fv_valid && fv_ready) begin
        intake_first <= 1'b0;
        if (intake_bx == 8'(BLOCKS_PER_ROW - 1)) begin
          intake_bx <= '0;
          intake_by <= intake_by + 8'd1;
        end else begin
          intake_bx <= intake_bx + 8'd1;
        end
      end
      if (intake_advance) begin
        stage1_valid <= fv_valid;
        stage2_valid <= stage1_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (intake_advance) begin
      stage1_vx <= fv_vx;
      stage1_vy <= fv_vy;
      stage1_bx <= intake_bx;
      stage1_by <= intake_by;
      block_vx <= stage1_vx;
      block_vy <= stage1_vy;
      block_bx <= stage1_bx;
      block_by <= stage1_by;
    end
  end

  // block geometry in each reference
  wire [1:0][9:0]    luma_first;
  wire [1:0][9:0]    luma_last;
  wire signed [11:0] luma_top [2];
  wire [1:0][2:0]    luma_rows;
  wire [1:0][9:0]    luma_max;
  wire [1:0][9:0]    chroma_first;
  wire [1:0][9:0]    chroma_last;
  wire signed [11:0] chroma_top [2];
  wire [1:0][2:0]    chroma_rows;
  wire [1:0][9:0]    chroma_max;

  for (genvar c = 0; c < 2; c++) begin : g_block
    comp_geometry #(
      .SCALE (c + 1)
    ) u_geometry (
      .clk           (clk),
      .advance       (intake_advance),
      .bx            (intake_bx),
      .by            (intake_by),
      .vx            (fv_vx),
      .vy            (fv_vy),
      .height        (height),
      .pair          (1'b0),
      .luma_first    (luma_first[c]),
      .luma_last     (luma_last[c]),
      .luma_select   (),
      .luma_fx       (),
      .luma_fy       (),
      .luma_top      (luma_top[c]),
      .luma_rows     (luma_rows[c]),
      .luma_max      (luma_max[c]),
      .chroma_first  (chroma_first[c]),
      .chroma_last   (chroma_last[c]),
      .chroma_select (),
      .chroma_fx     (),
      .chroma_fy     (),
      .chroma_top    (chroma_top[c]),
      .chroma_rows   (chroma_rows[c]),
      .chroma_max    (chroma_max[c])
    );
  end

  // a block with the lines of the run before joins that run without a lookup
  logic [1:0][45:0] block_lines;
  logic [1:0][45:0] run_lines;
  logic             run_valid;
  logic [RUN_BITS-1:0] run;
  logic             same_run;

  for (genvar c = 0; c < 2; c++) begin : g_lines
    assign block_lines[c] = {luma_top[c], luma_rows[c], luma_first[c][9:6], luma_last[c][9:6],
                             chroma_top[c], chroma_rows[c], chroma_first[c][9:6], chroma_last[c][9:6]};
  end

  assign same_run = run_valid && (block_lines == run_lines);

  // lookup of a new run, both caches together
  logic       lookup_busy;
  logic       lookup_start;
  logic       enter;
  wire [1:0] lookup_done;
  logic [1:0] lookup_finished;
  wire [1:0][5:0] lookup_fills;
  logic       complete;
  logic [5:0] in_flight;
  logic       oldest_valid;
  logic [RUN_BITS-1:0] oldest_run;
  logic       group_finish;
  logic       group_finish_pair;

  assign enter = stage2_valid && !lookup_busy && (in_flight < 6'(LOOKAHEAD));
  assign lookup_start = enter && !same_run;
  assign complete = (enter && same_run) || (lookup_busy && ((lookup_finished | lookup_done) == 2'b11));
  assign stage2_take = complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_busy <= 1'b0;
      lookup_finished <= '0;
      run_valid <= 1'b0;
      run <= '0;
      in_flight <= '0;
    end else if (frame_start) begin
      lookup_busy <= 1'b0;
      lookup_finished <= '0;
      run_valid <= 1'b0;
      in_flight <= '0;
    end else begin
      if (lookup_start) begin
        lookup_busy <= 1'b1;
        run_valid <= 1'b1;
        run <= run + 1'b1;
      end else if (complete) begin
        lookup_busy <= 1'b0;
      end
      if (complete) begin
        lookup_finished <= '0;
      end else begin
        lookup_finished <= lookup_finished | lookup_done;
      end
      in_flight <= in_flight + 6'(enter) - (group_finish ? (group_finish_pair ? 6'd2 : 6'd1) : 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_start) begin
      run_lines <= block_lines;
    end
  end

  wire [1:0]                  request_valid;
  wire [1:0][ADDR_BITS-1:0]   request_line;
  wire [1:0]                  issue;
  wire [1:0][6:0]             issue_set;

  for (genvar c = 0; c < 2; c++) begin : g_lookup
    wire                 done;
    wire [5:0]           fills;
    wire                 req_valid;
    wire [ADDR_BITS-1:0] req_line;
    wire                 issue_line;
    wire [6:0]           line_set;

    comp_lookup #(
      .RUN_BITS (RUN_BITS)
    ) u_lookup (
      .clk          (clk),
      .rst_n        (rst_n),
      .frame_start  (frame_start),
      .y_base       (c == 0 ? prev_y_base : before_y_base),
      .c_base       (c == 0 ? prev_c_base : before_c_base),
      .stride       (stride),
      .start        (lookup_start),
      .luma_first   (luma_first[c]),
      .luma_last    (luma_last[c]),
      .luma_top     (luma_top[c]),
      .luma_rows    (luma_rows[c]),
      .luma_max     (luma_max[c]),
      .chroma_first (chroma_first[c]),
      .chroma_last  (chroma_last[c]),
      .chroma_top   (chroma_top[c]),
      .chroma_rows  (chroma_rows[c]),
      .chroma_max   (chroma_max[c]),
      .run          (run),
      .oldest_valid (oldest_valid),
      .oldest_run   (oldest_run),
      .done         (done),
      .fills        (fills),
      .req_valid    (req_valid),
      .req_ready    (fill_req_ready[c]),
      .req_line     (req_line),
      .issue        (issue_line),
      .issue_set    (line_set)
    );
  end

  assign lookup_done = {g_lookup[1].done, g_lookup[0].done};
  assign lookup_fills = {g_lookup[1].fills, g_lookup[0].fills};
  assign request_valid = {g_lookup[1].req_valid, g_lookup[0].req_valid};
  assign request_line = {g_lookup[1].req_line, g_lookup[0].req_line};
  assign issue = {g_lookup[1].issue_line, g_lookup[0].issue_line};
  assign issue_set = {g_lookup[1].line_set, g_lookup[0].line_set};

  assign fill_req_valid = request_valid;
  assign fill_req_line = {request_line[1], request_line[0]};

  // a block joins the group of its left neighbour when both have one vector
  logic            open_valid;
  logic [12:0]     open_vx;
  logic [8:0]      open_vy;
  logic [7:0]      open_bx;
  logic [7:0]      open_by;
  logic [RUN_BITS-1:0] open_run;
  logic [1:0][5:0] open_fills;
  logic            joins_open;
  logic            push_open;
  logic            push_pair;
  logic            push;
  logic [ENTRY_BITS-1:0] push_entry;
  logic [1:0][5:0] block_fills;

  assign joins_open = open_valid && (open_vx == block_vx) && (open_vy == block_vy) && (open_by == block_by);
  assign push_open = open_valid && ((open_bx == 8'(BLOCKS_PER_ROW - 1)) || (enter && !joins_open));
  assign push_pair = complete && joins_open;
  assign push = push_open || push_pair;
  assign block_fills = (enter && same_run) ? '0 : lookup_fills;

  always_comb begin
    if (push_pair) begin
      push_entry = {6'(open_fills[1] + block_fills[1]), 6'(open_fills[0] + block_fills[0]), 1'b1, open_vy, open_vx, open_run};
    end else begin
      push_entry = {open_fills[1], open_fills[0], 1'b0, open_vy, open_vx, open_run};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else if (frame_start) begin
      open_valid <= 1'b0;
    end else if (complete && !joins_open) begin
      open_valid <= 1'b1;
    end else if (push) begin
      open_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (complete && !joins_open) begin
      open_vx <= block_vx;
      open_vy <= block_vy;
      open_bx <= block_bx;
      open_by <= block_by;
      open_run <= run;
      open_fills <= block_fills;
    end
  end

  // lookahead queue
  logic                  group_valid;
  logic [ENTRY_BITS-1:0] group_entry;
  logic                  group_take;

  comp_queue #(
    .DEPTH   (LOOKAHEAD),
    .WIDTH   (ENTRY_BITS),
    .RUN_LSB (0),
    .RUN_BITS (RUN_BITS)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .frame_start (frame_start),
    .push        (push),
    .push_data   (push_entry),
    .peek_valid  (group_valid),
    .peek_data   (group_entry),
    .peek_take   (group_take),
    .pop         (group_finish),
    .head_valid  (oldest_valid),
    .head_run    (oldest_run)
  );

  // read schedule
  wire [1:0][9:0]      lines_done;
  logic [1:0]           read_even;
  logic [1:0]           read_odd;
  logic [1:0][8:0]      even_address;
  logic [1:0][8:0]      odd_address;
  logic                 window_load;
  logic                 window_buffer;
  logic [1:0][8:0][3:0] luma_select;
  logic [1:0][9:0][3:0] chroma_select;
  logic [1:0]           row_valid;
  logic                 row_buffer;
  logic [1:0][2:0]      row_slot;
  logic [1:0]           row_plane;
  logic [1:0]           row_odd;
  logic [1:0]           buffer_ready;
  logic                 lane_take;
  logic                 lane_release;
  logic                 lane_buffer;
  logic [1:0]           buffer_pair;
  logic [1:0][1:0][2:0] buffer_luma_fx;
  logic [1:0][1:0][2:0] buffer_luma_fy;
  logic [1:0][1:0][2:0] buffer_chroma_fx;
  logic [1:0][1:0][2:0] buffer_chroma_fy;

  comp_schedule u_schedule (
    .clk                (clk),
    .rst_n              (rst_n),
    .frame_start        (frame_start),
    .height             (height),
    .group_valid        (group_valid),
    .group_vx           (group_entry[RUN_BITS +: 13]),
    .group_vy           (group_entry[RUN_BITS + 13 +: 9]),
    .group_pair         (group_entry[RUN_BITS + 22]),
    .group_fills        (group_entry[RUN_BITS + 23 +: 12]),
    .group_take         (group_take),
    .group_finish       (group_finish),
    .group_finish_pair  (group_finish_pair),
    .lines_done         (lines_done),
    .px_credit          (px_credit),
    .read_even          (read_even),
    .read_odd           (read_odd),
    .even_address       (even_address),
    .odd_address        (odd_address),
    .window_load        (window_load),
    .window_buffer      (window_buffer),
    .luma_select        (luma_select),
    .chroma_select      (chroma_select),
    .row_valid          (row_valid),
    .row_buffer         (row_buffer),
    .row_slot           (row_slot),
    .row_plane          (row_plane),
    .row_odd            (row_odd),
    .buffer_ready       (buffer_ready),
    .lane_take          (lane_take),
    .lane_release       (lane_release),
    .lane_buffer        (lane_buffer),
    .buffer_pair        (buffer_pair),
    .buffer_luma_fx     (buffer_luma_fx),
    .buffer_luma_fy     (buffer_luma_fy),
    .buffer_chroma_fx   (buffer_chroma_fx),
    .buffer_chroma_fy   (buffer_chroma_fy)
  );

  // caches and windows
  wire [1:0][63:0]             even_word;
  wire [1:0][63:0]             odd_word;
  wire [1:0][1:0][7:0][9:0][7:0] window;

  for (genvar c = 0; c < 2; c++) begin : g_cache
    comp_store #(
      .CACHE (1'(c))
    ) u_store (
      .clk          (clk),
      .rst_n        (rst_n),
      .frame_start  (frame_start),
      .issue        (issue[c]),
      .issue_set    (issue_set[c]),
      .beat_valid   (fill_beat_valid),
      .beat_id      (fill_beat_id),
      .beat_data    (fill_beat_data),
      .beat_ready   (fill_beat_ready[c]),
      .lines_done   (lines_done[c]),
      .read_even    (read_even[c]),
      .read_odd     (read_odd[c]),
      .even_address (even_address[c]),
      .odd_address  (odd_address[c]),
      .even_word    (even_word[c]),
      .odd_word     (odd_word[c])
    );

    comp_window u_window (
      .clk           (clk),
      .group_load    (window_load),
      .group_buffer  (window_buffer),
      .luma_select   (luma_select[c]),
      .chroma_select (chroma_select[c]),
      .row_valid     (row_valid[c]),
      .row_buffer    (row_buffer),
      .row_slot      (row_slot[c]),
      .row_plane     (row_plane[c]),
      .row_odd       (row_odd[c]),
      .even_word     (even_word[c]),
      .odd_word      (odd_word[c]),
      .window        (window[c])
    );
  end

  // lane sequencing. The window is released four beats before the lanes are
  // done with it, because the next group's first row reaches the window five
  // cycles after that group starts.
  localparam int RELEASE_BEAT = (BEATS > 4) ? BEATS - 4 : 0;

  logic       lane_active;
  logic       lane_active_next;
  logic       lane_block;
  logic [2:0] lane_beat;
  logic       lane_pair;
  logic       lane_last;
  logic       lane_next_buffer;
  logic       lane_start;
  logic [1:0][2:0] lane_luma_fx;
  logic [1:0][2:0] lane_luma_fy;
  logic [1:0][2:0] lane_chroma_fx;
  logic [1:0][2:0] lane_chroma_fy;

  assign lane_last = lane_active && (lane_beat == 3'(BEATS - 1)) && (lane_block == lane_pair);
  assign lane_start = (!lane_active || lane_last) && buffer_ready[lane_next_buffer];
  assign lane_take = lane_start;
  assign lane_release = lane_active && (lane_block == lane_pair) && (lane_beat == 3'(RELEASE_BEAT));
  assign lane_active_next = lane_start || (lane_active && !lane_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_active <= 1'b0;
      lane_block <= 1'b0;
      lane_beat <= '0;
      lane_pair <= 1'b0;
      lane_buffer <= 1'b0;
      lane_next_buffer <= 1'b0;
    end else if (frame_start) begin
      lane_active <= 1'b0;
      lane_next_buffer <= 1'b0;
    end else begin
      lane_active <= lane_active_next;
      if (lane_start) begin
        lane_block <= 1'b0;
        lane_beat <= '0;
        lane_pair <= buffer_pair[lane_next_buffer];
        lane_buffer <= lane_next_buffer;
        lane_next_buffer <= !lane_next_buffer;
      end else if (lane_active) begin
        if (lane_beat == 3'(BEATS - 1)) begin
          lane_beat <= '0;
          lane_block <= 1'b1;
        end else begin
          lane_beat <= lane_beat + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_start) begin
      lane_luma_fx <= buffer_luma_fx[lane_next_buffer];
      lane_luma_fy <= buffer_luma_fy[lane_next_buffer];
      lane_chroma_fx <= buffer_chroma_fx[lane_next_buffer];
      lane_chroma_fy <= buffer_chroma_fy[lane_next_buffer];
    end
  end

  // samples leave in order, one beat a cycle
  logic [LANE_STAGES-1:0] beat_valid;
  logic [LANE_STAGES-1:0] beat_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= '0;
      beat_first <= '0;
    end else begin
      beat_valid <= {beat_valid[LANE_STAGES-2:0], lane_active};
      beat_first <= {beat_first[LANE_STAGES-2:0], lane_active && (lane_beat == 3'd0)};
    end
  end

  assign px_valid = beat_valid[LANE_STAGES-1];
  assign px_first = beat_first[LANE_STAGES-1];

  // lane clocks run while a beat is in the lane pipeline
  logic lane_clock_enable;
  logic [LANE_GROUPS-1:0] lane_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_clock_enable <= 1'b0;
    end else begin
      lane_clock_enable <= lane_active_next || lane_active || (|beat_valid[LANE_STAGES-3:0]);
    end
  end

  for (genvar g = 0; g < LANE_GROUPS; g++) begin : g_lane_gate
    clock_gate u_gate (
      .clk_in  (clk),
      .enable  (lane_clock_enable),
      .test_en (scan_en),
      .clk_out (lane_clock[g])
    );
  end

  // taps of every lane from the window of its block
  function automatic int tap_slot(input int sample, input int tap);
    if (sample < 16) begin
      return sample / 4 + tap / 2;
    end
    return 5 + ((sample - 16) / 2) % 2 + tap / 2;
  endfunction

  function automatic int tap_byte(input int sample, input int block, input int tap);
    if (sample < 16) begin
      return 4 * block + sample % 4 + tap % 2;
    end
    return 2 * (2 * block + (sample - 16) % 2) + 2 * (tap % 2) + (sample - 16) / 4;
  endfunction

  logic [639:0] lane_window [2];

  for (genvar c = 0; c < 2; c++) begin : g_lane_window
    assign lane_window[c] = lane_buffer ? window[c][1] : window[c][0];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0][1:0][7:0] taps;
    logic [1:0][2:0]      fx;
    logic [1:0][2:0]      fy;

    for (genvar tap = 0; tap < 4; tap++) begin : g_tap
      for (genvar c = 0; c < 2; c++) begin : g_reference
        logic [7:0] value;

        always_comb begin
          value = '0;
          for (int block = 0; block < 2; block++) begin
            for (int beat = 0; beat < BEATS; beat++) begin
              if (lane_block == 1'(block) && lane_beat == 3'(beat) && LANES * beat + lane < SAMPLES_PER_BLOCK) begin
                value = lane_window[c][8 * (10 * tap_slot(LANES * beat + lane, tap)
                                            + tap_byte(LANES * beat + lane, block, tap)) +: 8];
              end
            end
          end
        end

        assign taps[tap][c] = value;
      end
    end

    always_comb begin
      fx = lane_chroma_fx;
      fy = lane_chroma_fy;
      for (int beat = 0; beat < BEATS; beat++) begin
        if (lane_beat == 3'(beat) && LANES * beat + lane < 16) begin
          fx = lane_luma_fx;
          fy = lane_luma_fy;
        end
      end
    end

    comp_lane u_lane (
      .clk    (lane_clock[lane / 2]),
      .tap_a  (taps[0]),
      .tap_b  (taps[1]),
      .tap_c  (taps[2]),
      .tap_d  (taps[3]),
      .fx     (fx),
      .fy     (fy),
      .sample (px_data[8*lane +: 8])
    );
  end

endmodule
