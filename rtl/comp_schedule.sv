module comp_schedule
  import ecu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 frame_start,
  input  logic [7:0]           height,

  // groups from the lookahead queue
  input  logic                 group_valid,
  input  logic [12:0]          group_vx,
  input  logic [8:0]           group_vy,
  input  logic                 group_pair,
  input  logic [1:0][5:0]      group_fills,
  output logic                 group_take,
  output logic                 group_finish,
  output logic                 group_finish_pair,

  input  logic [1:0][9:0]      lines_done,
  input  logic                 px_credit,

  // row reads, one register stage ahead of the SRAM inputs
  output logic [1:0]           read_even,
  output logic [1:0]           read_odd,
  output logic [1:0][8:0]      even_address,
  output logic [1:0][8:0]      odd_address,

  // window loading, in step with the pin registers
  output logic                 window_load,
  output logic                 window_buffer,
  output logic [1:0][8:0][3:0] luma_select,
  output logic [1:0][9:0][3:0] chroma_select,
  output logic [1:0]           row_valid,
  output logic                 row_buffer,
  output logic [1:0][2:0]      row_slot,
  output logic [1:0]           row_plane,
  output logic [1:0]           row_odd,

  // lanes
  output logic [1:0]           buffer_ready,
  input  logic                 lane_take,
  input  logic                 lane_release,
  input  logic                 lane_buffer,
  output logic [1:0]           buffer_pair,
  output logic [1:0][1:0][2:0] buffer_luma_fx,
  output logic [1:0][1:0][2:0] buffer_luma_fy,
  output logic [1:0][1:0][2:0] buffer_chroma_fx,
  output logic [1:0][1:0][2:0] buffer_chroma_fy
);

  // block position of the group being prepared
  logic [7:0] prepare_bx;
  logic [7:0] prepare_by;
  logic       stage1_valid;
  logic       stage2_valid;
  logic       stage1_pair;
  logic       stage2_pair;
  logic [1:0][5:0] stage1_fills;
  logic [1:0][5:0] stage2_fills;
  logic       advance;
  logic       start;

  assign advance = !stage2_valid || start;
  assign group_take = advance && group_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_bx <= '0;
      prepare_by <= '0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else if (frame_start) begin
      prepare_bx <= '0;
      prepare_by <= '0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= group_valid;
      stage2_valid <= stage1_valid;
      if (group_valid) begin
        if (prepare_bx + (group_pair ? 8'd2 : 8'd1) >= 8'(BLOCKS_PER_ROW)) begin
          prepare_bx <= '0;
          prepare_by <= prepare_by + 8'd1;
        end else begin
          prepare_bx <= prepare_bx + (group_pair ? 8'd2 : 8'd1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage1_pair <= group_pair;
      stage1_fills <= group_fills;
      stage2_pair <= stage1_pair;
      stage2_fills <= stage1_fills;
    end
  end

  wire [1:0][9:0]        luma_first;
  wire [1:0][9:0]        luma_last;
  wire [1:0][8:0][3:0]   luma_position;
  wire [1:0][1:0]        luma_fx;
  wire [1:0][1:0]        luma_fy;
  wire signed [11:0]      luma_top [2];
  wire [1:0][2:0]        luma_rows;
  wire [1:0][9:0]        luma_max;
  wire [1:0][9:0]        chroma_first;
  wire [1:0][9:0]        chroma_last;
  wire [1:0][9:0][3:0]   chroma_position;
  wire [1:0][2:0]        chroma_fx;
  wire [1:0][2:0]        chroma_fy;
  wire signed [11:0]      chroma_top [2];
  wire [1:0][2:0]        chroma_rows;
  wire [1:0][9:0]        chroma_max;

  for (genvar c = 0; c < 2; c++) begin : g_geometry
    comp_geometry #(
      .SCALE (c + 1)
    ) u_geometry (
      .clk           (clk),
      .advance       (advance),
      .bx            (prepare_bx),
      .by            (prepare_by),
      .vx            (group_vx),
      .vy            (group_vy),
      .height        (height),
      .pair          (group_pair),
      .luma_first    (luma_first[c]),
      .luma_last     (luma_last[c]),
      .luma_select   (luma_position[c]),
      .luma_fx       (luma_fx[c]),
      .luma_fy       (luma_fy[c]),
      .luma_top      (luma_top[c]),
      .luma_rows     (luma_rows[c]),
      .luma_max      (luma_max[c]),
      .chroma_first  (chroma_first[c]),
      .chroma_last   (chroma_last[c]),
      .chroma_select (chroma_position[c]),
      .chroma_fx     (chroma_fx[c]),
      .chroma_fy     (chroma_fy[c]),
      .chroma_top    (chroma_top[c]),
      .chroma_rows   (chroma_rows[c]),
      .chroma_max    (chroma_max[c])
    );
  end

  // start a group when its lines are present, a window and writer slots are free
  logic [1:0][9:0] lines_required;
  logic [1:0][9:0] lines_needed;
  logic [1:0]      lines_present;
  logic [1:0][9:0] lines_margin;
  logic [3:0]      credit;
  logic [1:0]      buffer_busy;
  logic            next_buffer;
  logic            active;
  logic            active_last;
  logic [2:0]      step;
  logic [2:0]      length;
  logic            active_pair;
  logic            active_buffer;
  logic [1:0][3:0] step_count;

  for (genvar c = 0; c < 2; c++) begin : g_lines
    assign lines_needed[c] = lines_required[c] + 10'(stage2_fills[c]);
    assign lines_margin[c] = lines_done[c] - lines_needed[c];
    assign lines_present[c] = !lines_margin[c][9];
    assign step_count[c] = 4'(luma_rows[c]) + 4'(chroma_rows[c]);
  end

  assign active_last = active && (step == length);

  // luma rows are the first five steps and the chroma rows the last ones
  function automatic int luma_lead();
    int lead;
    lead = 0;
    for (int beat = 0; beat * LANES < 16; beat++) begin
      int last_sample;
      last_sample = (beat * LANES + LANES - 1 < 15) ? beat * LANES + LANES - 1 : 15;
      if (last_sample / 4 + 1 - beat > lead) begin
        lead = last_sample / 4 + 1 - beat;
      end
    end
    return lead;
  endfunction

  localparam int LUMA_LEAD = luma_lead();
  localparam int CHROMA_BEAT = 18 / LANES;

  logic [2:0] next_length;
  logic [2:0] next_ready_step;
  logic [2:0] ready_step;

  assign next_length = 3'((step_count[0] > step_count[1] ? step_count[0] : step_count[1]) - 4'd1);
  assign next_ready_step = (4'(next_length) > 4'(LUMA_LEAD + CHROMA_BEAT)) ? 3'(next_length - 3'(CHROMA_BEAT))
                                                                          : 3'(LUMA_LEAD);
  assign start = stage2_valid && (lines_present == 2'b11) && (credit >= (stage2_pair ? 4'd2 : 4'd1))
               && !buffer_busy[next_buffer] && (!active || active_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_required <= '0;
      credit <= '0;
      buffer_busy <= '0;
      next_buffer <= 1'b0;
      active <= 1'b0;
      step <= '0;
      length <= '0;
      ready_step <= '0;
      active_pair <= 1'b0;
      active_buffer <= 1'b0;
    end else if (frame_start) begin
      lines_required <= '0;
      credit <= 4'(WRITER_BLOCKS);
      buffer_busy <= '0;
      next_buffer <= 1'b0;
      active <= 1'b0;
      step <= '0;
    end else begin
      credit <= credit + 4'(px_credit) - (start ? (stage2_pair ? 4'd2 : 4'd1) : 4'd0);
      if (start) begin
        lines_required <= lines_needed;
        next_buffer <= !next_buffer;
        active <= 1'b1;
        step <= '0;
        length <= next_length;
        ready_step <= next_ready_step;
        active_pair <= stage2_pair;
        active_buffer <= next_buffer;
      end else if (active_last) begin
        active <= 1'b0;
      end else if (active) begin
        step <= step + 3'd1;
      end
      for (int b = 0; b < 2; b++) begin
        if (start && next_buffer == 1'(b)) begin
          buffer_busy[b] <= 1'b1;
        end else if (lane_release && lane_buffer == 1'(b)) begin
          buffer_busy[b] <= 1'b0;
        end
      end
    end
  end

  assign group_finish = active_last;
  assign group_finish_pair = active_pair;

  // tap positions go to the window, fractions to the lanes
  assign window_load = start;
  assign window_buffer = next_buffer;
  assign luma_select = luma_position;
  assign chroma_select = chroma_position;

  // luma fractions become eighths so that one lane datapath serves both planes
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (start && next_buffer == 1'(b)) begin
        buffer_pair[b] <= stage2_pair;
      end
    end

    for (genvar c = 0; c < 2; c++) begin : g_fraction
      always_ff @(posedge clk) begin
        if (start && next_buffer == 1'(b)) begin
          buffer_luma_fx[b][c] <= {luma_fx[c], 1'b0};
          buffer_luma_fy[b][c] <= {luma_fy[c], 1'b0};
          buffer_chroma_fx[b][c] <= chroma_fx[c];
          buffer_chroma_fy[b][c] <= chroma_fy[c];
        end
      end
    end
  end

  // rows of each cache, and their tags on the way to the pin registers
  localparam int TAG_STAGES = 4;

  for (genvar c = 0; c < 2; c++) begin : g_cache
    logic [6:0]         luma_word;
    logic               luma_two;
    logic signed [11:0] luma_top_q;
    logic [2:0]         luma_rows_q;
    logic [9:0]         luma_max_q;
    logic [6:0]         chroma_word;
    logic               chroma_two;
    logic signed [11:0] chroma_top_q;
    logic [2:0]         chroma_rows_q;
    logic [9:0]         chroma_max_q;

    always_ff @(posedge clk) begin
      if (start) begin
        luma_word <= luma_first[c][9:3];
        luma_two <= luma_last[c][9:3] != luma_first[c][9:3];
        luma_top_q <= luma_top[c];
        luma_rows_q <= luma_rows[c];
        luma_max_q <= luma_max[c];
        chroma_word <= chroma_first[c][9:3];
        chroma_two <= chroma_last[c][9:3] != chroma_first[c][9:3];
        chroma_top_q <= chroma_top[c];
        chroma_rows_q <= chroma_rows[c];
        chroma_max_q <= chroma_max[c];
      end
    end

    // row of the current step
    logic               is_luma;
    logic               is_chroma;
    logic [2:0]         index;
    logic signed [11:0] raw;
    logic [9:0]         limit;
    logic [9:0]         line;
    logic [6:0]         word;
    logic               two;
    logic [6:0]         word_next;
    logic [6:0]         first_set;
    logic [6:0]         second_set;
    logic [8:0]         first_address;
    logic [8:0]         second_address;
    logic               read;

    assign is_luma = step < luma_rows_q;
    assign is_chroma = !is_luma && (3'(step - luma_rows_q) < chroma_rows_q);
    assign index = is_luma ? step : 3'(step - luma_rows_q);
    assign raw = (is_luma ? luma_top_q : chroma_top_q) + 12'(index);
    assign limit = is_luma ? luma_max_q : chroma_max_q;
    assign line = (raw < 0) ? 10'd0 : ((raw > signed'({2'b00, limit})) ? limit : raw[9:0]);
    assign word = is_luma ? luma_word : chroma_word;
    assign two = is_luma ? luma_two : chroma_two;
    assign word_next = word + 7'd1;
    assign first_set = {!is_luma, 6'({line[5:0], 3'b000} + {line[5:0], 2'b00} + {2'b00, word[6:3]})};
    assign second_set = {!is_luma, 6'({line[5:0], 3'b000} + {line[5:0], 2'b00} + {2'b00, word_next[6:3]})};
    assign first_address = {first_set, word[2:1]};
    assign second_address = {second_set, word_next[2:1]};
    assign read = active && (is_luma || is_chroma);

    logic                       read_even_q;
    logic                       read_odd_q;
    logic [8:0]                 even_address_q;
    logic [8:0]                 odd_address_q;
    logic [TAG_STAGES-1:0]      tag_valid;
    logic [TAG_STAGES-1:0][2:0] tag_slot;
    logic [TAG_STAGES-1:0]      tag_plane;
    logic [TAG_STAGES-1:0]      tag_odd;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_even_q <= 1'b0;
        read_odd_q <= 1'b0;
        tag_valid <= '0;
      end else if (frame_start) begin
        read_even_q <= 1'b0;
        read_odd_q <= 1'b0;
        tag_valid <= '0;
      end else begin
        read_even_q <= read && (!word[0] || two);
        read_odd_q <= read && (word[0] || two);
        tag_valid <= {tag_valid[TAG_STAGES-2:0], read};
      end
    end

    always_ff @(posedge clk) begin
      even_address_q <= word[0] ? second_address : first_address;
      odd_address_q <= word[0] ? first_address : second_address;
      tag_odd <= {tag_odd[TAG_STAGES-2:0], word[0]};
      tag_slot <= {tag_slot[TAG_STAGES-2:0], (is_luma ? index : 3'(index + 3'd5))};
      tag_plane <= {tag_plane[TAG_STAGES-2:0], !is_luma};
    end
  end

  assign read_even = {g_cache[1].read_even_q, g_cache[0].read_even_q};
  assign read_odd = {g_cache[1].read_odd_q, g_cache[0].read_odd_q};
  assign even_address = {g_cache[1].even_address_q, g_cache[0].even_address_q};
  assign odd_address = {g_cache[1].odd_address_q, g_cache[0].odd_address_q};
  assign row_valid = {g_cache[1].tag_valid[TAG_STAGES-1], g_cache[0].tag_valid[TAG_STAGES-1]};
  assign row_slot = {g_cache[1].tag_slot[TAG_STAGES-1], g_cache[0].tag_slot[TAG_STAGES-1]};
  assign row_plane = {g_cache[1].tag_plane[TAG_STAGES-1], g_cache[0].tag_plane[TAG_STAGES-1]};
  assign row_odd = {g_cache[1].tag_odd[TAG_STAGES-1], g_cache[0].tag_odd[TAG_STAGES-1]};

  // The lanes may start before the last rows of a group land. A beat of the
  // first block reads its rows no earlier than they arrive, as long as the
  // lanes start once the row of step ready_step is in the window.
  logic [TAG_STAGES-1:0] tag_ready;
  logic [TAG_STAGES-1:0] tag_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_ready <= '0;
      buffer_ready <= '0;
    end else if (frame_start) begin
      tag_ready <= '0;
      buffer_ready <= '0;
    end else begin
      tag_ready <= {tag_ready[TAG_STAGES-2:0], active && (step == ready_step)};
      for (int b = 0; b < 2; b++) begin
        if (tag_ready[TAG_STAGES-1] && tag_buffer[TAG_STAGES-1] == 1'(b)) begin
          buffer_ready[b] <= 1'b1;
        end else if (lane_take && lane_buffer == 1'(b)) begin
          buffer_ready[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_buffer <= {tag_buffer[TAG_STAGES-2:0], active_buffer};
  end

  assign row_buffer = tag_buffer[TAG_STAGES-1];

endmodule
