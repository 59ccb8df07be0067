`timescale 1ns/1ps

module reset_skew_tb;
  import ecu_pkg::*;

  localparam real CORE_PERIOD = 8.7;
  localparam real FABRIC_PERIOD = 10.0;
  localparam real FABRIC_PHASE = 1.313;

  // The reset reaches the first flops this long before a clock edge. It is
  // kept below the clk_fabric period less the clk_core period, so that the
  // shortened acknowledge is still seen by clk_core.
  localparam real SKEW = 0.5;

  // committed_config bits that the fabric reset reaches early: the low half of
  // VEC_BASE and most of PREV_Y_BASE, leaving committed and valid set
  localparam int EARLY_HIGH = 186;
  localparam int EARLY_LOW = 154;

  // programmed set
  localparam logic [31:0] HEIGHT_VALUE = 32'd143;
  localparam logic [31:0] STRIDE_VALUE = 32'h0000_ffc0;
  localparam logic [31:0] VEC_BASE_VALUE = 32'h7f5a_3c40;
  localparam logic [31:0] PREV_Y_BASE_VALUE = 32'h6e4b_2d80;
  localparam logic [31:0] PREV_C_BASE_VALUE = 32'h5d3c_1ec0;
  localparam logic [31:0] BEFORE_Y_BASE_VALUE = 32'h4c2d_0f00;
  localparam logic [31:0] BEFORE_C_BASE_VALUE = 32'h3b1e_f040;
  localparam logic [31:0] OUT_Y_BASE_VALUE = 32'h2a0f_e180;
  localparam logic [31:0] OUT_C_BASE_VALUE = 32'h19f0_d2c0;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fabric_n = 1'b1;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2) clk_fabric = ~clk_fabric;
  end

  // ports
  logic start = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;

  wire [8:0] scan_out;
  wire done;
  wire vec_arvalid;
  wire [31:0] vec_araddr;
  wire [7:0] vec_arlen;
  wire [2:0] vec_arsize;
  wire [1:0] vec_arburst;
  wire vec_rready;
  wire ref_arvalid;
  wire [31:0] ref_araddr;
  wire [7:0] ref_arlen;
  wire [2:0] ref_arsize;
  wire [1:0] ref_arburst;
  wire [0:0] ref_arid;
  wire ref_rready;
  wire pix_awvalid;
  wire [31:0] pix_awaddr;
  wire [7:0] pix_awlen;
  wire [2:0] pix_awsize;
  wire [1:0] pix_awburst;
  wire pix_wvalid;
  wire [127:0] pix_wdata;
  wire [15:0] pix_wstrb;
  wire pix_wlast;
  wire pix_bready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;

  // the AXI slaves never answer, so a launched frame stops at its first read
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
    .vec_arready  (1'b0),
    .vec_araddr   (vec_araddr),
    .vec_arlen    (vec_arlen),
    .vec_arsize   (vec_arsize),
    .vec_arburst  (vec_arburst),
    .vec_rvalid   (1'b0),
    .vec_rready   (vec_rready),
    .vec_rdata    (64'h0),
    .vec_rresp    (2'b00),
    .vec_rlast    (1'b0),
    .ref_arvalid  (ref_arvalid),
    .ref_arready  (1'b0),
    .ref_araddr   (ref_araddr),
    .ref_arlen    (ref_arlen),
    .ref_arsize   (ref_arsize),
    .ref_arburst  (ref_arburst),
    .ref_arid     (ref_arid),
    .ref_rvalid   (1'b0),
    .ref_rready   (ref_rready),
    .ref_rdata    (128'h0),
    .ref_rresp    (2'b00),
    .ref_rlast    (1'b0),
    .ref_rid      (1'b0),
    .pix_awvalid  (pix_awvalid),
    .pix_awready  (1'b0),
    .pix_awaddr   (pix_awaddr),
    .pix_awlen    (pix_awlen),
    .pix_awsize   (pix_awsize),
    .pix_awburst  (pix_awburst),
    .pix_wvalid   (pix_wvalid),
    .pix_wready   (1'b0),
    .pix_wdata    (pix_wdata),
    .pix_wstrb    (pix_wstrb),
    .pix_wlast    (pix_wlast),
    .pix_bvalid   (1'b0),
    .pix_bready   (pix_bready),
    .pix_bresp    (2'b00),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (3'd0),
    .hprot        (4'b0011),
    .hmastlock    (1'b0),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp)
  );

  // results
  int failures = 0;

  task automatic failure(string reason);
    failures++;
    $display("%t: %s", $realtime, reason);
  endtask

  // register access
  task automatic ahb_transfer(logic [11:0] address, logic write, logic [31:0] data, output logic [31:0] read_data);
    int waits;
    @(posedge clk_fabric);
    #1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    waits = 0;
    do begin
      @(posedge clk_fabric);
      waits++;
    end while (hreadyout !== 1'b1 && waits < 50);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    do begin
      @(posedge clk_fabric);
      waits++;
    end while (hreadyout !== 1'b1 && waits < 50);
    read_data = hrdata;
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      failure($sformatf("AHB transfer at 0x%03x did not complete with OKAY", address));
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(address, 1'b1, data, unused);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    ahb_transfer(address, 1'b0, 32'h0, data);
  endtask

  // decoder handshake
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge clk_fabric);
  endtask

  // start is raised after an edge and the frame counts from the next one,
  // so FRAME_CYCLES is one less than the edges up to the one that sees done
  task automatic run_frame(int limit, output longint cycles, output bit ended);
    int edges;
    @(posedge clk_core);
    #1 start = 1'b1;
    edges = 0;
    ended = 1'b0;
    while (!ended && edges < limit) begin
      @(posedge clk_core);
      edges++;
      ended = done;
    end
    cycles = edges - 1;
    #1 start = 1'b0;
    while (done)
      @(posedge clk_core);
  endtask

  task automatic power_up();
    #1;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    core_cycles(4);
    fabric_cycles(4);
    #1.1;
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    fabric_cycles(4);
  endtask

  function automatic config_t programmed_set();
    config_t set;
    set.committed = 1'b1;
    set.valid = 1'b1;
    set.vec_base = VEC_BASE_VALUE[31:6];
    set.prev_y_base = PREV_Y_BASE_VALUE[31:6];
    set.prev_c_base = PREV_C_BASE_VALUE[31:6];
    set.before_y_base = BEFORE_Y_BASE_VALUE[31:6];
    set.before_c_base = BEFORE_C_BASE_VALUE[31:6];
    set.out_y_base = OUT_Y_BASE_VALUE[31:6];
    set.out_c_base = OUT_C_BASE_VALUE[31:6];
    set.stride = STRIDE_VALUE[15:6];
    set.height = HEIGHT_VALUE[7:0];
    return set;
  endfunction

  // configuration set: the fabric reset reaches config_ack_fabric and part of
  // committed_config before the request synchronizer, at the first clk_fabric
  // edge after the set was captured and acknowledged
  task automatic run_config();
    config_t expected;
    config_t earlier;
    config_t taken;
    logic [31:0] status;
    bit launched;
    string held;

    expected = programmed_set();
    ahb_write(12'h00C, HEIGHT_VALUE);
    ahb_write(12'h010, STRIDE_VALUE);
    ahb_write(12'h014, VEC_BASE_VALUE);
    ahb_write(12'h018, PREV_Y_BASE_VALUE);
    ahb_write(12'h01C, PREV_C_BASE_VALUE);
    ahb_write(12'h020, BEFORE_Y_BASE_VALUE);
    ahb_write(12'h024, BEFORE_C_BASE_VALUE);
    ahb_write(12'h028, OUT_Y_BASE_VALUE);
    ahb_write(12'h02C, OUT_C_BASE_VALUE);
    ahb_write(12'h004, 32'h1);
    ahb_read(12'h008, status);
    if (status[1:0] != 2'b11 || dut.u_ahb_regs.committed_config !== expected)
      failure($sformatf("set not committed, STATUS 0x%02x", status));

    // band clearing after the core reset
    core_cycles(700);
    earlier = dut.u_frame_ctrl.frame_config;

    @(posedge clk_core);
    #1 start = 1'b1;
    @(posedge dut.u_crossings.config_ack_fabric);
    #0.1;
    if (dut.u_crossings.held_config !== expected)
      failure("held_config does not hold the committed set when config_ack_fabric rises");
    #(FABRIC_PERIOD - SKEW - 0.1);
    force dut.u_crossings.config_ack_fabric = 1'b0;
    force dut.u_ahb_regs.committed_config[EARLY_HIGH:EARLY_LOW] = '0;
    @(posedge clk_fabric);
    #0.5;
    rst_fabric_n = 1'b0;
    #0.5;
    release dut.u_crossings.config_ack_fabric;
    release dut.u_ahb_regs.committed_config[EARLY_HIGH:EARLY_LOW];
    if (dut.u_frame_ctrl.frame_config !== earlier)
      failure("the core took the set before the fabric reset, so the case did not arise");
    held = dut.u_crossings.held_config === expected ? "holds" : "no longer holds";
    $display("%t: fabric reset after config_ack_fabric rose, held_config %s the committed set", $realtime, held);
    fabric_cycles(2);
    #1.3;
    rst_fabric_n = 1'b1;

    // the frame either runs with the whole set or is refused
    launched = 1'b0;
    for (int cycle = 0; cycle < 300 && !launched && !done; cycle++) begin
      @(posedge clk_core);
      launched = vec_arvalid;
    end
    taken = dut.u_frame_ctrl.frame_config;
    if (launched) begin
      if (taken !== expected)
        failure($sformatf("frame launched with frame_config differing from the committed set in %0d bits (0x%051x against 0x%051x)",
                          $countones(taken ^ expected), taken, expected));
      if (vec_araddr !== VEC_BASE_VALUE)
        failure($sformatf("first vector read at 0x%08x, VEC_BASE is 0x%08x", vec_araddr, VEC_BASE_VALUE));
      else
        $display("%t: frame launched, first vector read at 0x%08x", $realtime, vec_araddr);
    end else if (done) begin
      if (taken.committed && taken.valid)
        failure("frame refused with a committed and valid frame_config");
      if (ref_arvalid || pix_awvalid)
        failure("refused frame issued AXI traffic");
      $display("%t: frame refused, no set taken", $realtime);
    end else begin
      failure("frame neither launched nor refused within 300 cycles");
    end
  endtask

  // status capture window: the fabric side captures core_status at an edge
  // where its synchronized request is high and status_ack_fabric is low, so
  // status must not change in the clk_fabric cycle before such an edge
  logic [1:0] request_stages = '0;
  int         released_edges = 0;
  realtime    status_changed = 0.0;
  realtime    last_fabric_edge = 0.0;
  int         captures = 0;

  always @(dut.u_frame_ctrl.status)
    status_changed = $realtime;

  always @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      request_stages <= '0;
      released_edges <= 0;
    end else begin
      if (released_edges >= 2) begin
        if (request_stages[1] && !dut.u_crossings.status_ack_fabric) begin
          captures++;
          if (status_changed > last_fabric_edge)
            failure($sformatf("u_frame_ctrl.status changed at %.3f ns while clk_fabric was capturing it", status_changed));
        end
        request_stages <= {request_stages[0], dut.u_frame_ctrl.status_req};
      end
      released_edges <= released_edges + 1;
      last_fabric_edge = $realtime;
    end
  end

  function automatic status_t refused_status(longint cycles);
    status_t value;
    value = '0;
    value.refused = 1'b1;
    value.frame_cycles = 32'(cycles);
    return value;
  endfunction

  // status: a second refused frame ends while the first one's status is still
  // being captured, and the core reset reaches status_req before result_pending
  task automatic run_status();
    longint first_cycles;
    longint second_cycles;
    bit ended;
    status_t first;
    status_t second;
    status_t shown;
    logic [31:0] status;
    logic [31:0] frame_cycles;
    logic [31:0] block_cycles;
    int waited;

    core_cycles(700);

    // The fabric reset holds both handshakes while the second frame fetches
    // its set, so both requests cross together after the release. The status
    // acknowledge is then held low until the second frame has ended. With
    // ideal synchronizers at these clocks it would rise about three clk_fabric
    // cycles earlier, so the hold stands for a status crossing that late.
    fork
      run_frame(200, first_cycles, ended);
      begin
        @(posedge done);
        #0.5;
        rst_fabric_n = 1'b0;
        force dut.u_crossings.status_ack_fabric = 1'b0;
      end
    join
    if (!ended)
      failure("first frame not refused within 200 cycles");
    first = refused_status(first_cycles);
    if (dut.u_frame_ctrl.status !== first)
      failure($sformatf("status 0x%h after the first frame, expected 0x%h", dut.u_frame_ctrl.status, first));

    fork
      run_frame(400, second_cycles, ended);
      begin
        fabric_cycles(6);
        #1.3;
        rst_fabric_n = 1'b1;
      end
    join_any

    waited = 0;
    do begin
      @(posedge clk_core);
      #0.2;
      waited++;
    end while (!(dut.u_frame_ctrl.result_pending && dut.u_frame_ctrl.status_req) && waited < 100);
    if (!(dut.u_frame_ctrl.result_pending && dut.u_frame_ctrl.status_req)) begin
      failure("no second result pending while the status request was high");
      release dut.u_crossings.status_ack_fabric;
      return;
    end
    $display("%t: second result pending with the status request high, %0d clk_fabric edges after the fabric reset ended",
             $realtime, released_edges);

    #(CORE_PERIOD - SKEW - 0.2);
    force dut.u_frame_ctrl.status_req = 1'b0;
    @(posedge clk_core);
    #0.5;
    rst_core_n = 1'b0;
    #0.5;
    release dut.u_frame_ctrl.status_req;
    release dut.u_crossings.status_ack_fabric;
    $display("%t: core reset with a second result pending, status_req forced low before the edge", $realtime);
    wait fork;
    second = refused_status(second_cycles);
    core_cycles(4);
    #1.1;
    rst_core_n = 1'b1;

    // the fabric side shows one frame's whole status
    fabric_cycles(30);
    shown = dut.u_crossings.fabric_status;
    ahb_read(12'h008, status);
    ahb_read(12'h030, frame_cycles);
    ahb_read(12'h034, block_cycles);
    if (status[6:4] != {shown.write_error, shown.read_error, shown.refused}
        || frame_cycles != shown.frame_cycles || block_cycles != shown.block_cycles)
      failure($sformatf("registers STATUS 0x%02x, FRAME_CYCLES %0d, BLOCK_CYCLES %0d differ from fabric_status 0x%h",
                        status, frame_cycles, block_cycles, shown));
    if (shown === first)
      $display("%t: fabric side shows the first frame (%0d cycles)", $realtime, first_cycles);
    else if (shown === second)
      $display("%t: fabric side shows the second frame (%0d cycles)", $realtime, second_cycles);
    else if (shown === '0)
      $display("%t: fabric side shows the reset values", $realtime);
    else
      failure($sformatf("fabric_status 0x%h is neither frame's status (0x%h, 0x%h)", shown, first, second));
    if (captures == 0)
      failure("the fabric side never captured a status");
  endtask

  string test_case = "";

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("case=%s", test_case));
    power_up();
    if (test_case == "config")
      run_config();
    else if (test_case == "status")
      run_status();
    else
      failure($sformatf("unknown case '%s'", test_case));
    if (failures == 0)
      $display("RESET-SKEW PASS: %s", test_case);
    else
      $display("RESET-SKEW FAIL: %s: %0d failures", test_case, failures);
    $finish;
  end

  initial begin
    #200000;
    $display("RESET-SKEW FAIL: %s: time-out", test_case);
    $finish;
  end

endmodule
