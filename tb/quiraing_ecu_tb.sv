module quiraing_ecu_tb;
  import bench_pkg::*;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] HEIGHT = 12'h00C;
  localparam logic [11:0] STRIDE = 12'h010;
  localparam logic [11:0] VEC_BASE = 12'h014;
  localparam logic [11:0] PREV_Y_BASE = 12'h018;
  localparam logic [11:0] PREV_C_BASE = 12'h01C;
  localparam logic [11:0] BEFORE_Y_BASE = 12'h020;
  localparam logic [11:0] BEFORE_C_BASE = 12'h024;
  localparam logic [11:0] OUT_Y_BASE = 12'h028;
  localparam logic [11:0] OUT_C_BASE = 12'h02C;
  localparam logic [11:0] FRAME_CYCLES = 12'h030;
  localparam logic [11:0] BLOCK_CYCLES = 12'h034;
  localparam logic [31:0] ID_VALUE = 32'h45435531;

  // status bits
  localparam int COMMITTED = 0;
  localparam int CONFIG_VALID = 1;
  localparam int BUSY = 2;
  localparam int REFUSED = 4;
  localparam int READ_ERROR = 5;
  localparam int WRITE_ERROR = 6;

  localparam logic [31:0] MEMORY_BASE = 32'h1000_0000;
  localparam int CLEAR_CYCLES = 495;

  // clocks and resets
  real    core_period = 8.7;
  real    fabric_period = 10.0;
  real    fabric_phase = 1.313;
  logic   clk_core = 1'b0;
  logic   clk_fabric = 1'b0;
  logic   rst_core_n = 1'b1;
  logic   rst_fabric_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // clk_fabric edges fall on 13 ps past a multiple of 50 ps and clk_core
  // edges on a multiple, and reset edges are placed 21 ps past, so that no
  // event of one domain lands on an edge of the other
  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    fabric_phase = 1.313 + real'(phase_seed % 7);
    #(fabric_phase);
    forever begin
      #(fabric_period / 2.0);
      clk_fabric = ~clk_fabric;
    end
  end

  // design and fabric
  logic         start = 1'b0;
  logic         done;
  logic [8:0]   scan_out;

  logic         vec_arvalid;
  logic         vec_arready;
  logic [31:0]  vec_araddr;
  logic [7:0]   vec_arlen;
  logic [2:0]   vec_arsize;
  logic [1:0]   vec_arburst;
  logic         vec_rvalid;
  logic         vec_rready;
  logic [63:0]  vec_rdata;
  logic [1:0]   vec_rresp;
  logic         vec_rlast;
  logic [0:0]   vec_rid;

  logic         ref_arvalid;
  logic         ref_arready;
  logic [31:0]  ref_araddr;
  logic [7:0]   ref_arlen;
  logic [2:0]   ref_arsize;
  logic [1:0]   ref_arburst;
  logic [0:0]   ref_arid;
  logic         ref_rvalid;
  logic         ref_rready;
  logic [127:0] ref_rdata;
  logic [1:0]   ref_rresp;
  logic         ref_rlast;
  logic [0:0]   ref_rid;

  logic         pix_awvalid;
  logic         pix_awready;
  logic [31:0]  pix_awaddr;
  logic [7:0]   pix_awlen;
  logic [2:0]   pix_awsize;
  logic [1:0]   pix_awburst;
  logic         pix_wvalid;
  logic         pix_wready;
  logic [127:0] pix_wdata;
  logic [15:0]  pix_wstrb;
  logic         pix_wlast;
  logic         pix_bvalid;
  logic         pix_bready;
  logic [1:0]   pix_bresp;

  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic         hmastlock;
  logic [31:0]  hwdata;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         hready;
  logic [31:0]  bus_hrdata;
  logic         bus_hresp;

  quiraing_ecu dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_fabric   (clk_fabric),
    .rst_fabric_n (rst_fabric_n),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (9'd0),
    .scan_out     (scan_out),
    .start        (start),
    .done         (done),
    .vec_arvalid  (vec_arvalid),
    .vec_arready  (vec_arready),
    .vec_araddr   (vec_araddr),
    .vec_arlen    (vec_arlen),
    .vec_arsize   (vec_arsize),
    .vec_arburst  (vec_arburst),
    .vec_rvalid   (vec_rvalid),
    .vec_rready   (vec_rready),
    .vec_rdata    (vec_rdata),
    .vec_rresp    (vec_rresp),
    .vec_rlast    (vec_rlast),
    .ref_arvalid  (ref_arvalid),
    .ref_arready  (ref_arready),
    .ref_araddr   (ref_araddr),
    .ref_arlen    (ref_arlen),
    .ref_arsize   (ref_arsize),
    .ref_arburst  (ref_arburst),
    .ref_arid     (ref_arid),
    .ref_rvalid   (ref_rvalid),
    .ref_rready   (ref_rready),
    .ref_rdata    (ref_rdata),
    .ref_rresp    (ref_rresp),
    .ref_rlast    (ref_rlast),
    .ref_rid      (ref_rid),
    .pix_awvalid  (pix_awvalid),
    .pix_awready  (pix_awready),
    .pix_awaddr   (pix_awaddr),
    .pix_awlen    (pix_awlen),
    .pix_awsize   (pix_awsize),
    .pix_awburst  (pix_awburst),
    .pix_wvalid   (pix_wvalid),
    .pix_wready   (pix_wready),
    .pix_wdata    (pix_wdata),
    .pix_wstrb    (pix_wstrb),
    .pix_wlast    (pix_wlast),
    .pix_bvalid   (pix_bvalid),
    .pix_bready   (pix_bready),
    .pix_bresp    (pix_bresp),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hmastlock    (hmastlock),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp)
  );

  axi_read_fabric #(.PORT(VEC_PORT), .DATA_BYTES(8)) u_vec_fabric (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .arvalid (vec_arvalid),
    .arready (vec_arready),
    .araddr  (vec_araddr),
    .arlen   (vec_arlen),
    .arsize  (vec_arsize),
    .arburst (vec_arburst),
    .arid    (1'b0),
    .rvalid  (vec_rvalid),
    .rready  (vec_rready),
    .rdata   (vec_rdata),
    .rresp   (vec_rresp),
    .rlast   (vec_rlast),
    .rid     (vec_rid)
  );

  axi_read_fabric #(.PORT(REF_PORT), .DATA_BYTES(16)) u_ref_fabric (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .arvalid (ref_arvalid),
    .arready (ref_arready),
    .araddr  (ref_araddr),
    .arlen   (ref_arlen),
    .arsize  (ref_arsize),
    .arburst (ref_arburst),
    .arid    (ref_arid),
    .rvalid  (ref_rvalid),
    .rready  (ref_rready),
    .rdata   (ref_rdata),
    .rresp   (ref_rresp),
    .rlast   (ref_rlast),
    .rid     (ref_rid)
  );

  axi_write_fabric u_pix_fabric (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .awvalid (pix_awvalid),
    .awready (pix_awready),
    .awaddr  (pix_awaddr),
    .awlen   (pix_awlen),
    .awsize  (pix_awsize),
    .awburst (pix_awburst),
    .wvalid  (pix_wvalid),
    .wready  (pix_wready),
    .wdata   (pix_wdata),
    .wstrb   (pix_wstrb),
    .wlast   (pix_wlast),
    .bvalid  (pix_bvalid),
    .bready  (pix_bready),
    .bresp   (pix_bresp)
  );

  int          ahb_requests = 0;
  logic        ahb_pipelined = 1'b0;
  logic        ahb_now = 1'b0;
  logic [1:0]  ahb_trans = 2'b10;
  logic        ahb_select = 1'b1;
  logic [11:0] ahb_address = '0;
  logic        ahb_write_bit = 1'b0;
  logic [2:0]  ahb_size = 3'd2;
  logic [31:0] ahb_data = '0;
  logic [11:0] ahb_read_address = '0;
  int          ahb_completed;
  logic [31:0] ahb_result;
  logic        ahb_error;
  int          ahb_waits;
  int          ahb_okay_waits;
  logic        ahb_aborted;

  ahb_master u_ahb (
    .clk                  (clk_fabric),
    .rst_n                (rst_fabric_n),
    .request_count        (ahb_requests),
    .request_pipelined    (ahb_pipelined),
    .request_now          (ahb_now),
    .request_trans        (ahb_trans),
    .request_select       (ahb_select),
    .request_address      (ahb_address),
    .request_write        (ahb_write_bit),
    .request_size         (ahb_size),
    .request_data         (ahb_data),
    .request_read_address (ahb_read_address),
    .complete_count       (ahb_completed),
    .result_data          (ahb_result),
    .result_error         (ahb_error),
    .result_waits         (ahb_waits),
    .result_okay_waits    (ahb_okay_waits),
    .result_aborted       (ahb_aborted),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hmastlock (hmastlock),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (bus_hrdata),
    .hresp     (bus_hresp)
  );

  // With shared_bus the block is one slave of several. The multiplexor then
  // gives the block's response only while the block owns the data phase, and
  // the default slave's zero-wait OKAY otherwise, in fabric reset too.
  // Without it hready is the block's own hreadyout.
  bit   shared_bus = 1'b0;
  logic data_owner;
  logic block_response;

  always @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n)
      data_owner <= 1'b0;
    else if (hready)
      data_owner <= hsel;
  end

  assign block_response = !shared_bus || data_owner;
  assign hready = block_response ? hreadyout : 1'b1;
  assign bus_hrdata = block_response ? hrdata : 32'h0;
  assign bus_hresp = block_response && hresp;

  always @(posedge clk_fabric) begin
    if (!rst_fabric_n && hreadyout)
      fail("ahb: hreadyout high during fabric reset");
  end

  // start and done handshake
  longint core_cycle = 0;
  longint release_cycle = 0;
  int     start_low_edges = 0;
  logic   done_seen = 1'b0;
  logic   frame_pending = 1'b0;
  logic   vec_seen = 1'b0;
  logic   ports_quiet = 1'b1;

  always @(posedge clk_core) begin
    core_cycle++;
    if (!rst_core_n) begin
      if (done)
        fail("done high during core reset");
      frame_pending = 1'b0;
      done_seen = 1'b0;
      vec_seen = 1'b0;
      ports_quiet = 1'b1;
      release_cycle = core_cycle;
    end else begin
      // the unit clocks stop outside frames, so every port keeps its reset
      // levels from a core reset until a start
      if (start)
        ports_quiet = 1'b0;
      if (ports_quiet && (vec_rready || ref_rready || pix_bready || vec_arvalid || ref_arvalid || pix_awvalid || pix_wvalid))
        fail($sformatf("AXI valid or ready high %0d cycles after core reset, with no start", core_cycle - release_cycle));
      if (done && !done_seen && !frame_pending)
        fail("done rose with no frame requested");
      if (done && done_seen && start_low_edges >= 2)
        fail("done still high two cycles after start was sampled low");
      if (!done && done_seen && start_low_edges == 0)
        fail("done fell while start was high");
      if (done)
        frame_pending = 1'b0;
      else if (start)
        frame_pending = 1'b1;
      if (vec_arvalid && !vec_seen && core_cycle - release_cycle < CLEAR_CYCLES)
        fail($sformatf("vector read %0d cycles after core reset, before the band can be clear", core_cycle - release_cycle));
      if (vec_arvalid)
        vec_seen = 1'b1;
      done_seen = done;
    end
    start_low_edges = start ? 0 : start_low_edges + 1;
  end

  // test data
  string  test = "workload";
  string  case_dir = "tests/cases";
  string  loaded_case = "";
  int     seed = 1;
  bit     eco = 1'b0;
  bit     committed = 1'b0;
  bit     programmed_valid = 1'b0;
  logic [31:0] vectors [0:180*144-1];
  logic [127:0] words [0:45*576-1];
  logic [31:0] params [0:0];

  task automatic load_plane(string name, int rows, int region, int target);
    string path;
    path = $sformatf("%s/%s/%s.hex", case_dir, loaded_case, name);
    for (int index = 0; index < 45 * rows; index++)
      words[index] = '0;
    $readmemh(path, words, 0, 45 * rows - 1);
    for (int index = 0; index < 45 * rows; index++)
      for (int k = 0; k < 16; k++) begin
        if (target < 0)
          plane[region][16 * index + k] = words[index][8*k +: 8];
        else
          expected[target][16 * index + k] = words[index][8*k +: 8];
      end
  endtask

  task automatic load_case(string name);
    loaded_case = name;
    params[0] = '0;
    $readmemh($sformatf("%s/%s/params.hex", case_dir, name), params);
    height = int'(params[0]);
    if (height < 1 || height > 144)
      fail($sformatf("case %s: height %0d", name, height));
    for (int index = 0; index < 180 * height; index++)
      vectors[index] = '0;
    $readmemh($sformatf("%s/%s/vectors.hex", case_dir, name), vectors, 0, 180 * height - 1);
    for (int index = 0; index < 180 * height; index++)
      for (int k = 0; k < 4; k++)
        plane[VEC][4 * index + k] = vectors[index][8*k +: 8];
    load_plane("prev_y", 4 * height, PREV_Y, -1);
    load_plane("prev_c", 2 * height, PREV_C, -1);
    load_plane("before_y", 4 * height, BEFORE_Y, -1);
    load_plane("before_c", 2 * height, BEFORE_C, -1);
    load_plane(eco ? "expected_eco_y" : "expected_y", 4 * height, 0, 0);
    load_plane(eco ? "expected_eco_c" : "expected_c", 2 * height, 0, 1);
    $display("case %s: height %0d, %0d blocks", name, height, 180 * height);
  endtask

  // every plane starts a few 64-byte lines past a 4 KB boundary, so that
  // lines at many offsets within a page are read
  task automatic set_layout(int stride, logic [31:0] vec_base);
    logic [31:0] next;
    region_base[VEC] = vec_base;
    region_rows[VEC] = height;
    region_stride[VEC] = PICTURE_WIDTH;
    next = vec_base + 720 * height;
    for (int region = PREV_Y; region <= OUT_C; region++) begin
      next = ((next + 32'hfff) & ~32'hfff) + 32'h1000 + 32'h40 * (5 * region);
      region_base[region] = next;
      region_rows[region] = region % 2 == 1 ? 4 * height : 2 * height;
      region_stride[region] = stride;
      next = next + region_rows[region] * stride;
    end
  endtask

  // register access
  task automatic ahb_issue(logic [11:0] address, logic write, logic [2:0] size, logic [31:0] data,
                           bit now = 1'b0, bit pipelined = 1'b0, logic [11:0] read_address = '0,
                           logic [1:0] trans = 2'b10, bit select = 1'b1);
    ahb_address = address;
    ahb_trans = trans;
    ahb_select = select;
    ahb_write_bit = write;
    ahb_size = size;
    ahb_data = data;
    ahb_now = now;
    ahb_pipelined = pipelined;
    ahb_read_address = read_address;
    ahb_requests++;
    wait (ahb_completed == ahb_requests);
  endtask

  // the block's own ERROR response has no wait state before it
  task automatic ahb_transfer(logic [11:0] address, logic write, logic [2:0] size, logic [31:0] data,
                              bit now = 1'b0, bit pipelined = 1'b0, logic [11:0] read_address = '0,
                              logic [1:0] trans = 2'b10, bit select = 1'b1);
    ahb_issue(address, write, size, data, now, pipelined, read_address, trans, select);
    if (ahb_error && (ahb_waits != 1 || ahb_okay_waits != 0))
      fail($sformatf("ahb: ERROR response at 0x%03x not the two-cycle form", address));
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    ahb_transfer(address, 1'b1, 3'd2, data);
    if (ahb_aborted || ahb_error || ahb_waits != 0)
      fail($sformatf("ahb: write to 0x%03x: %0d wait states, error %0d, cut off %0d", address, ahb_waits, ahb_error, ahb_aborted));
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, input bit now = 1'b0);
    ahb_transfer(address, 1'b0, 3'd2, 32'h0, now);
    if (ahb_aborted || ahb_error || ahb_waits != 1)
      fail($sformatf("ahb: read of 0x%03x: %0d wait states, error %0d, cut off %0d", address, ahb_waits, ahb_error, ahb_aborted));
    data = ahb_result;
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== value)
      fail($sformatf("%s at 0x%03x reads 0x%08x, expected 0x%08x", what, address, data, value));
  endtask

  // shift moves every base, for a set that the bench does not check yet
  task automatic program_set(bit commit, logic [31:0] shift = 32'h0);
    logic [31:0] status;
    ahb_write(HEIGHT, 32'(height));
    ahb_write(STRIDE, 32'(region_stride[PREV_Y]));
    ahb_write(VEC_BASE, region_base[VEC] + shift);
    ahb_write(PREV_Y_BASE, region_base[PREV_Y] + shift);
    ahb_write(PREV_C_BASE, region_base[PREV_C] + shift);
    ahb_write(BEFORE_Y_BASE, region_base[BEFORE_Y] + shift);
    ahb_write(BEFORE_C_BASE, region_base[BEFORE_C] + shift);
    ahb_write(OUT_Y_BASE, region_base[OUT_Y] + shift);
    ahb_write(OUT_C_BASE, region_base[OUT_C] + shift);
    ahb_expect(OUT_Y_BASE, region_base[OUT_Y] + shift, "OUT_Y_BASE");
    programmed_valid = 1'b1;
    if (commit) begin
      ahb_write(CONTROL, 32'h1);
      committed = 1'b1;
      ahb_read(STATUS, status);
      if (status[1:0] != 2'b11)
        fail($sformatf("STATUS 0x%02x after COMMIT of a valid set", status));
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge clk_fabric);
  endtask

  // resets, asserted and released between clock edges
  task automatic core_reset(int cycles);
    #($urandom % 7 + 0.521);
    rst_core_n = 1'b0;
    start = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #(1.1);
    rst_core_n = 1'b1;
  endtask

  task automatic fabric_reset(int cycles);
    #($urandom % 8 + 0.521);
    rst_fabric_n = 1'b0;
    committed = 1'b0;
    programmed_valid = 1'b0;
    repeat (cycles) @(posedge clk_fabric);
    #(1.3);
    rst_fabric_n = 1'b1;
  endtask

  task automatic both_resets(int cycles);
    #($urandom % 7 + 0.521);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    start = 1'b0;
    committed = 1'b0;
    programmed_valid = 1'b0;
    fork
      begin
        repeat (cycles) @(posedge clk_core);
        #(1.1);
        rst_core_n = 1'b1;
      end
      begin
        repeat (cycles) @(posedge clk_fabric);
        #(1.3);
        rst_fabric_n = 1'b1;
      end
    join
  endtask

  // frames
  longint frame_begin = 0;
  longint frame_end = 0;

  // a start before the band clearing ends would wait, and FRAME_CYCLES
  // would not match the cycles that the bench counts
  task automatic raise_start();
    clear_traffic();
    while (core_cycle - release_cycle < 700)
      @(posedge clk_core);
    @(posedge clk_core);
    #1 start = 1'b1;
    frame_begin = core_cycle;
  endtask

  task automatic wait_done(int limit);
    longint deadline;
    deadline = core_cycle + limit;
    while (!done) begin
      @(posedge clk_core);
      if (core_cycle > deadline)
        fail($sformatf("no done within %0d cycles of start (%0d vector, %0d reference bursts, %0d pixel writes)",
                       limit, bursts[VEC_PORT], bursts[REF_PORT], bursts[PIX_PORT]));
    end
    frame_end = core_cycle;
  endtask

  function automatic int frame_limit();
    return (stall_percent > 0 || hold_permille[PIX_PORT] > 0 ? 80 : 24) * 180 * height + 20000;
  endfunction

  task automatic compare_body();
    int mismatches;
    mismatches = 0;
    if (bursts[PIX_PORT] != 270 * height || pix_responses != 270 * height)
      fail($sformatf("done after %0d pixel writes and %0d responses, expected %0d", bursts[PIX_PORT], pix_responses, 270 * height));
    if (vec_next != region_base[VEC] + ((720 * height + 63) & ~63))
      fail("done before the whole motion field was read");
    for (int target = 0; target < 2; target++) begin
      int rows;
      rows = target == 0 ? 4 * height : 2 * height;
      for (int word = 0; word < 45 * rows; word++) begin
        if (written[target][word] != 2'd1)
          fail($sformatf("%s word %0d was not written", target == 0 ? "luma" : "chroma", word));
        for (int k = 0; k < 16; k++) begin
          int offset;
          offset = 16 * word + k;
          if (plane[OUT_Y + target][offset] !== expected[target][offset]) begin
            if (mismatches < 5)
              $display("mismatch %s x %0d y %0d: 0x%02x, expected 0x%02x", target == 0 ? "luma" : "chroma",
                       offset % 720, offset / 720, plane[OUT_Y + target][offset], expected[target][offset]);
            mismatches++;
          end
        end
      end
    end
    if (mismatches > 0)
      fail($sformatf("%0d output bytes differ from the model", mismatches));
  endtask

  bit status_refused;
  bit status_read_error;
  bit status_write_error;
  bit status_timed;

  task automatic check_status_body();
    bit refused;
    bit read_error;
    bit write_error;
    bit timed;
    logic [31:0] status;
    logic [31:0] expected_status;
    logic [31:0] frame_cycles;
    logic [31:0] block_cycles;
    longint measured;
    refused = status_refused;
    read_error = status_read_error;
    write_error = status_write_error;
    timed = status_timed;
    measured = frame_end - frame_begin;
    core_cycles(10);
    fabric_cycles(10);
    ahb_read(STATUS, status);
    expected_status = {25'd0, write_error, read_error, refused, 1'b0, 1'b0, programmed_valid, committed};
    if (status !== expected_status)
      fail($sformatf("STATUS 0x%02x, expected 0x%02x", status, expected_status));
    ahb_read(FRAME_CYCLES, frame_cycles);
    ahb_read(BLOCK_CYCLES, block_cycles);
    if (!refused) begin
      longint stream;
      stream = last_response_cycle - first_fill_cycle;
      if (timed && longint'(frame_cycles) != measured)
        fail($sformatf("FRAME_CYCLES %0d, the bench saw %0d from start to done", frame_cycles, measured));
      if (longint'(frame_cycles) > measured)
        fail($sformatf("FRAME_CYCLES %0d, more than the %0d cycles that the bench saw", frame_cycles, measured));

      // the first fill is issued at the lookup of the first block, a few
      // cycles after the compensator accepts its vector
      if (longint'(block_cycles) < stream || longint'(block_cycles) > stream + 32)
        fail($sformatf("BLOCK_CYCLES %0d, the bench saw %0d from the first fill to the last response", block_cycles, stream));
    end else if (timed && longint'(frame_cycles) != measured) begin
      fail($sformatf("FRAME_CYCLES %0d after a refused start, the bench saw %0d", frame_cycles, measured));
    end
  endtask

  // a frame from start to the status check; start falls as soon as done is
  // seen, so done is high for one or two cycles
  task automatic frame(bit timed = 1'b1);
    raise_start();
    wait_done(frame_limit());
    #1 start = 1'b0;
    compare_picture();
    check_status(1'b0, 1'b0, 1'b0, timed);
    $display("frame %s: %0d cycles from start to done", loaded_case, frame_end - frame_begin);
  endtask

  task automatic refused_frame();
    raise_start();
    wait_done(400);
    #1 start = 1'b0;
    check_status(1'b1, 1'b0, 1'b0, 1'b1);
    if (axi_activity != 0)
      fail("refused frame issued AXI traffic");
    $display("start refused after %0d cycles", frame_end - frame_begin);
  endtask

  // the long checks run in one process of their own and are requested by
  // the test sequence, because the simulator copies a task into every
  // place that calls it
  int    service_requests = 0;
  int    service_done = 0;
  int    service_kind = 0;
  string service_case = "";

  initial begin
    forever begin
      wait (service_requests != service_done);
      case (service_kind)
        0: load_case(service_case);
        1: compare_body();
        default: check_status_body();
      endcase
      service_done++;
    end
  end

  task automatic service(int kind);
    service_kind = kind;
    service_requests++;
    wait (service_done == service_requests);
  endtask

  task automatic use_case(string name);
    if (name == loaded_case)
      return;
    service_case = name;
    service(0);
  endtask

  task automatic compare_picture();
    service(1);
  endtask

  task automatic check_status(bit refused, bit read_error, bit write_error, bit timed);
    status_refused = refused;
    status_read_error = read_error;
    status_write_error = write_error;
    status_timed = timed;
    service(2);
  endtask

  // tests
  task automatic run_workload();
    logic [31:0] frame_cycles;
    logic [31:0] block_cycles;
    use_case("strip");
    set_layout(768, MEMORY_BASE);
    program_set(1'b1);
    frame();
    ahb_read(FRAME_CYCLES, frame_cycles);
    ahb_read(BLOCK_CYCLES, block_cycles);
    $display("FIGURE cycles_per_block %.2f", real'(block_cycles) / real'(180 * height));
    $display("FIGURE frame_cycles %0d", frame_cycles);
  endtask

  task automatic run_heights();
    string names [4] = '{"h1", "h2", "h9", "h10"};
    foreach (names[index]) begin
      use_case(names[index]);
      set_layout(index % 2 == 0 ? 768 : 896, MEMORY_BASE + 32'h40000 * index);
      program_set(1'b1);
      frame();
    end
  endtask

  task automatic run_stalls();
    latency_spread = 48;
    interleave = 1'b1;
    if (seed % 2 == 1) begin
      stall_percent = 25;
      use_case("random");
      set_layout(832, MEMORY_BASE + 32'h40);
    end else begin
      stall_percent = 5;
      for (int port = 0; port < 3; port++) begin
        hold_permille[port] = 3;
        hold_length[port] = 600;
      end
      use_case("collisions");
      set_layout(1024, MEMORY_BASE + 32'h1000);
    end
    program_set(1'b1);
    frame();

    // Only the pixel port is held off, so the lookahead queue backs up to
    // its full depth while fills keep arriving at the fabric latency. Lines
    // that queued blocks still need must then stay in the cache.
    if (seed % 2 == 0) begin
      latency_spread = 0;
      interleave = 1'b0;
      stall_percent = 0;
      for (int port = 0; port < 3; port++)
        hold_permille[port] = port == PIX_PORT ? 10 : 0;
      hold_length[PIX_PORT] = 200;
      use_case("strip");
      set_layout(768, MEMORY_BASE);
      program_set(1'b1);
      frame();
    end
  endtask

  task automatic error_frame(int port, int index, logic [1:0] resp, int port2, int index2, logic [1:0] resp2);
    raise_start();
    error_index[port] = index;
    error_resp[port] = resp;
    if (port2 >= 0) begin
      error_index[port2] = index2;
      error_resp[port2] = resp2;
    end
    wait_done(frame_limit());
    #1 start = 1'b0;
    compare_picture();
    check_status(1'b0, port != PIX_PORT || (port2 >= 0 && port2 != PIX_PORT),
                 port == PIX_PORT || port2 == PIX_PORT, 1'b1);
    $display("frame with error responses on ports %0d and %0d ended with done", port, port2);
  endtask

  task automatic run_errors();
    use_case("h2");
    set_layout(768, MEMORY_BASE);
    program_set(1'b1);
    error_frame(VEC_PORT, 1, 2'b10, -1, 0, 2'b00);
    error_frame(REF_PORT, 6, 2'b11, -1, 0, 2'b00);
    error_frame(PIX_PORT, 100, 2'b10, -1, 0, 2'b00);
    error_frame(VEC_PORT, 22, 2'b11, PIX_PORT, 0, 2'b11);
    error_frame(REF_PORT, 0, 2'b10, PIX_PORT, 539, 2'b10);
    frame();
  endtask

  task automatic check_refused_set(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] status;
    ahb_write(address, value);
    ahb_read(STATUS, status);
    if (status[CONFIG_VALID])
      fail($sformatf("CONFIG_VALID high with %s", what));
  endtask

  task automatic run_registers();
    logic [11:0] rw_registers [9] = '{HEIGHT, STRIDE, VEC_BASE, PREV_Y_BASE, PREV_C_BASE, BEFORE_Y_BASE,
                                      BEFORE_C_BASE, OUT_Y_BASE, OUT_C_BASE};
    logic [31:0] values [9];
    logic [31:0] data;

    // reset values
    ahb_expect(ID, ID_VALUE, "ID");
    for (logic [11:0] address = 12'h004; address <= 12'h034; address += 12'h004)
      ahb_expect(address, 32'h0, "reset value");

    // read after write
    for (int index = 0; index < 9; index++) begin
      logic [31:0] value;
      logic [31:0] mask;
      value = $urandom;
      mask = rw_registers[index] == HEIGHT ? 32'hff : rw_registers[index] == STRIDE ? 32'hffff : 32'hffffffff;
      values[index] = value & mask;
      ahb_write(rw_registers[index], value);
      ahb_expect(rw_registers[index], values[index], "read after write");
    end

    // reads change nothing
    for (int index = 0; index < 9; index++)
      ahb_expect(rw_registers[index], values[index], "second read");
    ahb_transfer(VEC_BASE, 1'b1, 3'd2, 32'h1234_5640, 1'b0, 1'b1, VEC_BASE);
    if (ahb_result != 32'h1234_5640 || ahb_error || ahb_waits != 1)
      fail($sformatf("read directly after a write returns 0x%08x after %0d wait states", ahb_result, ahb_waits));

    // wrong sizes, out of the map, read-only registers
    ahb_write(PREV_Y_BASE, 32'h0000_1000);
    for (int size = 0; size < 4; size++) begin
      if (size == 2)
        continue;
      ahb_transfer(PREV_Y_BASE, 1'b1, 3'(size), 32'hdead_bee0);
      if (!ahb_error)
        fail($sformatf("write of size %0d was accepted", size));
      ahb_transfer(PREV_Y_BASE, 1'b0, 3'(size), 32'h0);
      if (!ahb_error)
        fail($sformatf("read of size %0d was accepted", size));
    end
    ahb_expect(PREV_Y_BASE, 32'h0000_1000, "PREV_Y_BASE after refused writes");
    for (int trans = 0; trans < 2; trans++) begin
      ahb_transfer(PREV_Y_BASE, 1'b1, 3'd2, 32'h0000_2000, 1'b0, 1'b0, 12'h0, 2'(trans));
      if (ahb_error || ahb_waits != 0)
        fail($sformatf("htrans %0d answered with %0d wait states, error %0d", trans, ahb_waits, ahb_error));
    end
    ahb_transfer(PREV_Y_BASE, 1'b1, 3'd2, 32'h0000_3000, 1'b0, 1'b0, 12'h0, 2'b10, 1'b0);
    ahb_transfer(PREV_Y_BASE, 1'b1, 3'd0, 32'h0000_3000, 1'b0, 1'b0, 12'h0, 2'b10, 1'b0);
    if (ahb_error || ahb_waits != 0)
      fail("a transfer with hsel low was answered");
    ahb_expect(PREV_Y_BASE, 32'h0000_1000, "PREV_Y_BASE after IDLE, BUSY and unselected writes");
    ahb_write(12'h038, 32'hffff_ffff);
    ahb_write(12'h800, 32'hffff_ffff);
    ahb_write(ID, 32'h0);
    ahb_write(STATUS, 32'hff);
    ahb_write(FRAME_CYCLES, 32'h55);
    ahb_expect(12'h038, 32'h0, "unmapped");
    ahb_expect(12'h03C, 32'h0, "unmapped");
    ahb_expect(12'h800, 32'h0, "unmapped");
    ahb_expect(12'hFFC, 32'h0, "unmapped");
    ahb_expect(ID, ID_VALUE, "ID after a write");
    ahb_expect(STATUS, 32'h0, "STATUS after a write");
    ahb_expect(FRAME_CYCLES, 32'h0, "FRAME_CYCLES after a write");

    // validity of the programmed set
    use_case("h1");
    set_layout(768, MEMORY_BASE);
    program_set(1'b0);
    ahb_expect(STATUS, 32'h2, "STATUS with a valid set");
    check_refused_set(STRIDE, 32'd720, "STRIDE 720");
    check_refused_set(STRIDE, 32'd704, "STRIDE 704");
    check_refused_set(STRIDE, 32'd800, "STRIDE 800");
    ahb_write(STRIDE, 32'd768);
    for (int index = 2; index < 9; index++) begin
      logic [31:0] base;
      ahb_read(rw_registers[index], base);
      check_refused_set(rw_registers[index], base + 32'h20, "an unaligned base");
      ahb_write(rw_registers[index], base);
    end
    check_refused_set(HEIGHT, 32'd0, "HEIGHT 0");
    check_refused_set(HEIGHT, 32'd145, "HEIGHT 145");
    ahb_write(HEIGHT, 32'(height));
    ahb_expect(STATUS, 32'h2, "STATUS with the set restored");

    // starts with nothing committed and with a bad set committed
    refused_frame();
    ahb_write(HEIGHT, 32'd0);
    ahb_write(CONTROL, 32'h1);
    committed = 1'b1;
    programmed_valid = 1'b0;
    refused_frame();

    // a frame, with the next set committed and more writes while it runs
    program_set(1'b1);
    raise_start();
    core_cycles(300);
    ahb_read(STATUS, data);
    if (!data[BUSY])
      fail("BUSY low during a frame");
    program_set(1'b1, 32'h80000);
    ahb_write(STRIDE, 32'd4096);
    ahb_write(OUT_Y_BASE, 32'h0);
    wait_done(frame_limit());
    #1 start = 1'b0;
    compare_picture();
    check_status(1'b0, 1'b0, 1'b0, 1'b1);

    // the set committed during the last frame
    set_layout(768, MEMORY_BASE + 32'h80000);
    frame();
  endtask

  task automatic interrupted_frame(int pixel_writes);
    raise_start();
    while (bursts[PIX_PORT] < pixel_writes) begin
      @(posedge clk_core);
      if (done)
        fail("frame ended before the reset");
    end
    for (int cycle = 0; cycle < 200 && !(ref_arvalid && ref_arready); cycle++)
      @(posedge clk_core);
  endtask

  task automatic run_core_reset();
    use_case("h9");
    set_layout(768, MEMORY_BASE);
    program_set(1'b1);
    interrupted_frame(120);
    $display("core reset after %0d pixel writes", bursts[PIX_PORT]);
    core_reset(3);
    clear_traffic();
    start = 1'b1;
    frame_begin = core_cycle;
    wait_done(frame_limit());
    #1 start = 1'b0;
    compare_picture();
    check_status(1'b0, 1'b0, 1'b0, 1'b0);
    $display("frame after the core reset matches, %0d cycles from start", frame_end - frame_begin);
  endtask

  task automatic run_fabric_reset();
    logic [31:0] data;
    use_case("h2");
    set_layout(768, MEMORY_BASE);
    program_set(1'b1);
    raise_start();
    while (bursts[PIX_PORT] < 40)
      @(posedge clk_core);

    // reset in the wait state of a read
    @(posedge clk_fabric);
    fork
      ahb_transfer(STATUS, 1'b0, 3'd2, 32'h0, 1'b1);
      begin
        @(posedge clk_fabric);
        fabric_reset(4);
      end
    join
    if (!ahb_aborted)
      fail("the AHB read was not cut off by the fabric reset");
    ahb_read(ID, data, 1'b1);
    if (data != ID_VALUE)
      fail($sformatf("ID reads 0x%08x in the first cycle after the fabric reset", data));
    ahb_expect(HEIGHT, 32'h0, "HEIGHT after the fabric reset");
    ahb_expect(STATUS, 32'h4, "STATUS during the frame after the fabric reset");

    wait_done(frame_limit());
    #1 start = 1'b0;
    compare_picture();
    check_status(1'b0, 1'b0, 1'b0, 1'b1);
    $display("frame across the fabric reset matches");
    refused_frame();
    program_set(1'b1);
    frame();
  endtask

  // rst_fabric_n rises between edges E0 and E1 with the bus idle, and the
  // address phase follows E1 after the given idle cycles
  task automatic release_transfer(int idle, logic [11:0] address, logic write, logic [31:0] data,
                                  logic [2:0] size = 3'd2);
    fabric_reset(3);
    @(posedge clk_fabric);
    repeat (idle) @(posedge clk_fabric);
    ahb_issue(address, write, size, data, 1'b1);
  endtask

  // a word transfer must take effect or get the ERROR response, and a byte
  // or halfword write must get the ERROR response and change nothing
  task automatic run_fabric_release();
    int lost;
    int wrong;
    shared_bus = 1'b1;
    lost = 0;
    wrong = 0;
    for (int idle = 0; idle < 4; idle++) begin
      logic [31:0] value;
      logic [31:0] data;
      logic [2:0]  size;
      string       width;
      string       answer;
      string       note;
      int          waits;
      int          okay_waits;
      bit          effect;
      bit          refused;

      // write to HEIGHT
      value = 32'h0000_0050 + 32'(idle);
      release_transfer(idle, HEIGHT, 1'b1, value);
      answer = ahb_error ? "ERROR" : "OKAY";
      waits = ahb_waits;
      fabric_cycles(3);
      ahb_read(HEIGHT, data);
      effect = answer == "ERROR" ? data == 32'h0 : data == value;
      lost += effect ? 0 : 1;
      note = effect ? "" : ", lost";
      $display("release, %0d idle cycles: write of 0x%08x to HEIGHT answered %s after %0d wait states, HEIGHT reads 0x%08x%s",
               idle, value, answer, waits, data, note);

      // read of ID
      release_transfer(idle, ID, 1'b0, 32'h0);
      answer = ahb_error ? "ERROR" : "OKAY";
      effect = ahb_error || ahb_result == ID_VALUE;
      lost += effect ? 0 : 1;
      note = effect ? "" : ", lost";
      $display("release, %0d idle cycles: read of ID answered %s after %0d wait states with 0x%08x%s",
               idle, answer, ahb_waits, ahb_result, note);

      // byte or halfword write to HEIGHT
      size = 3'(idle % 2);
      width = size == 0 ? string'("byte") : string'("halfword");
      value = 32'h0000_0060 + 32'(idle);
      release_transfer(idle, HEIGHT, 1'b1, value, size);
      answer = ahb_error ? "ERROR" : "OKAY";
      waits = ahb_waits;
      okay_waits = ahb_okay_waits;
      fabric_cycles(3);
      ahb_read(HEIGHT, data);

      // OKAY wait states are allowed only in data phase cycles that begin
      // before the third edge after the release, while the block is in reset
      refused = answer == "ERROR" && waits == okay_waits + 1 && okay_waits == (idle == 0 ? 1 : 0) && data == 32'h0;
      wrong += refused ? 0 : 1;
      note = refused ? "" : ", not refused";
      $display("release, %0d idle cycles: %s write of 0x%08x to HEIGHT answered %s after %0d wait states (%0d OKAY), HEIGHT reads 0x%08x%s",
               idle, width, value, answer, waits, okay_waits, data, note);
    end
    if (lost > 0)
      fail($sformatf("%0d of 8 transfers after the fabric reset took no effect and got no ERROR response", lost));
    if (wrong > 0)
      fail($sformatf("%0d of 4 byte or halfword writes after the fabric reset were answered OKAY, changed HEIGHT or got an ERROR response of the wrong form", wrong));

    use_case("h1");
    set_layout(768, MEMORY_BASE);
    program_set(1'b1);
    frame();
  endtask

  // a frame with a reset of the given kind (0 core, 1 fabric, 2 both) after
  // delay core cycles, then frames until one runs with the expected picture
  task automatic reset_frame(int kind, int delay);
    raise_start();
    core_cycles(delay);
    case (kind)
      0: core_reset(2);
      1: fabric_reset(2);
      default: both_resets(2);
    endcase
    if (kind == 1) begin
      logic [31:0] status;
      wait_done(frame_limit());
      #1 start = 1'b0;
      core_cycles(10);
      fabric_cycles(10);
      ahb_read(STATUS, status);
      if (status[REFUSED]) begin
        if (delay > 40)
          fail("a frame in progress was refused after a fabric reset");
        if (axi_activity != 0)
          fail("refused frame issued AXI traffic");
        $display("fabric reset %0d cycles after start: frame refused", delay);
      end else begin
        compare_picture();
        $display("fabric reset %0d cycles after start: frame ran", delay);
      end
    end
    if (kind != 0)
      program_set(1'b1);
    frame(1'b0);
  endtask

  task automatic run_reset_min();
    use_case("h1");
    set_layout(768, MEMORY_BASE);
    program_set(1'b1);
    for (int kind = 0; kind < 3; kind++)
      reset_frame(kind, 100 + $urandom % 1500);
    for (int delay = 0; delay < 15; delay++)
      reset_frame(delay % 3, delay);
  endtask

  task automatic run_start_busy();
    longint quiet;
    use_case("h2");
    set_layout(768, MEMORY_BASE);
    program_set(1'b1);

    // start dropped in mid-frame
    raise_start();
    core_cycles(400);
    #1 start = 1'b0;
    wait_done(frame_limit());
    compare_picture();
    check_status(1'b0, 1'b0, 1'b0, 1'b1);

    // start held after done
    raise_start();
    wait_done(frame_limit());
    compare_picture();
    quiet = axi_activity;
    repeat (200) begin
      @(posedge clk_core);
      if (!done)
        fail("done fell while start was held");
    end
    #1 start = 1'b0;
    core_cycles(100);
    if (axi_activity != quiet || done)
      fail("start held after done began another frame");
    check_status(1'b0, 1'b0, 1'b0, 1'b0);

    // start raised while the band is cleared
    core_reset(2);
    core_cycles(20);
    clear_traffic();
    #1 start = 1'b1;
    frame_begin = core_cycle;
    wait_done(frame_limit());
    #1 start = 1'b0;
    compare_picture();
    check_status(1'b0, 1'b0, 1'b0, 1'b0);
    $display("start raised during band clearing was accepted");
  endtask

  task automatic run_case(string name, bit interleaved);
    interleave = interleaved;
    use_case(name);
    set_layout(768, MEMORY_BASE);
    program_set(1'b1);
    frame();
  endtask

  // +ties adds the directed equal-weight cases after the collisions case
  task automatic run_collisions();
    string names [5] = '{"tie_zero_moving", "tie_moving_zero", "tie_moving_moving", "tie_near", "tie_far"};
    run_case("collisions", 1'b0);
    if ($test$plusargs("ties"))
      foreach (names[index])
        run_case(names[index], 1'b0);
  endtask

  // watchdog
  initial begin
    #(2_000_000);
    fail("watchdog: 2 ms of simulated time");
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    eco = $test$plusargs("eco");
    void'($urandom(seed));
    read_latency = 32;
    latency_spread = 0;
    stall_percent = 0;
    for (int port = 0; port < 3; port++) begin
      hold_permille[port] = 0;
      hold_length[port] = 1;
    end
    for (int channel = 0; channel < 7; channel++)
      hold_left[channel] = 0;
    interleave = 1'b0;
    write_latency = 6;
    height = 1;
    for (int region = 0; region < REGIONS; region++) begin
      region_base[region] = '0;
      region_rows[region] = 0;
      region_stride[region] = 720;
    end
    clear_traffic();
    $display("test %s, seed %0d, clk_core %.2f ns, clk_fabric %.2f ns", test, seed, core_period, fabric_period);

    // both resets from power-up
    #(1.0);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    core_cycles(4);
    fabric_cycles(4);
    #(1.1);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    fabric_cycles(4);

    case (test)
      "workload": run_workload();
      "heights": run_heights();
      "stalls": run_stalls();
      "errors": run_errors();
      "registers": run_registers();
      "core_reset": run_core_reset();
      // the sign-off command allows 12 runs, so the shared-bus cases follow this one
      "fabric_reset": begin
        run_fabric_reset();
        run_fabric_release();
      end
      "reset_min": run_reset_min();
      "start_busy": run_start_busy();
      "collisions": run_collisions();
      "random": run_case("random", 1'b1);
      default: fail($sformatf("unknown test %s", test));
    endcase

    core_cycles(20);
    $display("BENCH PASS");
    $finish;
  end

endmodule
