package bench_pkg;

  localparam int PICTURE_WIDTH = 720;
  localparam int PLANE_BYTES = 720 * 576;
  localparam int PLANE_WORDS = PLANE_BYTES / 16;

  // memory regions
  localparam int VEC = 0;
  localparam int PREV_Y = 1;
  localparam int PREV_C = 2;
  localparam int BEFORE_Y = 3;
  localparam int BEFORE_C = 4;
  localparam int OUT_Y = 5;
  localparam int OUT_C = 6;
  localparam int REGIONS = 7;

  // port numbers for error injection
  localparam int VEC_PORT = 0;
  localparam int REF_PORT = 1;
  localparam int PIX_PORT = 2;

  // held channels, 2 * port (address) and 2 * port + 1 (data) on the read ports
  localparam int AW_CHANNEL = 4;
  localparam int W_CHANNEL = 5;
  localparam int B_CHANNEL = 6;

  logic [7:0]  plane [REGIONS][PLANE_BYTES];
  logic [7:0]  expected [2][PLANE_BYTES];
  logic [1:0]  written [2][PLANE_WORDS];
  logic [31:0] region_base [REGIONS];
  int          region_rows [REGIONS];
  int          region_stride [REGIONS];
  int          height;

  // fabric behaviour
  int          read_latency;
  int          latency_spread;
  int          stall_percent;
  int          hold_permille [3];
  int          hold_length [3];
  int          hold_left [7];
  bit          interleave;
  int          write_latency;
  int          error_index [3];
  logic [1:0]  error_resp [3];

  // per-frame traffic record
  int          bursts [3];
  int          axi_activity;
  int          pix_responses;
  longint      first_fill_cycle;
  longint      last_response_cycle;
  logic [31:0] vec_next;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s", reason);
    $finish;
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // a channel is stalled for single cycles at random, or held for a long
  // stretch, which fills the queues behind it. The hold counts are kept
  // here because Verilator dropped the updates that the fabric modules
  // made through an inout argument, and no hold lasted past one cycle.
  function automatic bit stalled(int channel, int port);
    if (hold_left[channel] > 0) begin
      hold_left[channel]--;
      return 1'b1;
    end
    if (hold_permille[port] > 0 && $urandom % 1000 < hold_permille[port]) begin
      hold_left[channel] = $urandom % hold_length[port];
      return 1'b1;
    end
    return chance(stall_percent);
  endfunction

  function automatic void clear_traffic();
    for (int port = 0; port < 3; port++) begin
      bursts[port] = 0;
      error_index[port] = -1;
      error_resp[port] = 2'b00;
    end
    axi_activity = 0;
    pix_responses = 0;
    first_fill_cycle = 0;
    last_response_cycle = 0;
    vec_next = region_base[VEC];
    for (int word = 0; word < PLANE_WORDS; word++) begin
      written[0][word] = 2'd0;
      written[1][word] = 2'd0;
    end
  endfunction

  // a region holds rows of 720 bytes at its stride, and the bytes past
  // column 719 read as a pattern
  function automatic int locate(logic [31:0] address, output int row, output int column);
    for (int region = 0; region < REGIONS; region++) begin
      longint relative;
      relative = longint'(address) - longint'(region_base[region]);
      if (relative >= 0 && relative < longint'(region_rows[region]) * region_stride[region]) begin
        row = int'(relative / region_stride[region]);
        column = int'(relative % region_stride[region]);
        return region;
      end
    end
    row = 0;
    column = 0;
    return -1;
  endfunction

  function automatic logic [7:0] read_byte(int region, int row, int column);
    if (column < PICTURE_WIDTH)
      return plane[region][row * PICTURE_WIDTH + column];
    return 8'(row * 7 + column * 13);
  endfunction

  function automatic logic [31:0] pixel_write_address(int index);
    int tile;
    int part;
    int tile_row;
    int tile_column;
    tile = index / 6;
    part = index % 6;
    tile_row = tile / 45;
    tile_column = tile % 45;
    if (part < 4)
      return region_base[OUT_Y] + (4 * tile_row + part) * region_stride[OUT_Y] + 16 * tile_column;
    return region_base[OUT_C] + (2 * tile_row + part - 4) * region_stride[OUT_C] + 16 * tile_column;
  endfunction

endpackage
