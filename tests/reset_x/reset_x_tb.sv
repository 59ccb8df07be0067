`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 8.7;
  localparam real FABRIC_PERIOD = 10.0;
  localparam int RESET_CYCLES = 2;
  localparam int IDLE_CYCLES = 800;
  localparam int REPORT_LIMIT = 20;
  localparam logic [31:0] ID_VALUE = 32'h45435531;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fabric_n = 1'b1;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(FABRIC_PERIOD / 2) clk_fabric = ~clk_fabric;

  // idle inputs
  logic [8:0] scan_in = '0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic start = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;

  // outputs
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

  quiraing_ecu dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_fabric   (clk_fabric),
    .rst_fabric_n (rst_fabric_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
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
    .hwdata       (32'h0),
    .hready       (hreadyout),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp)
  );

  // unknown detection
  int unknowns = 0;
  int samples = 0;

  task automatic check_known(input string name, input logic [127:0] value);
    samples++;
    if (^value === 1'bx) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT)
        $display("%t: %s is unknown (%h)", $realtime, name, value);
    end
  endtask

  logic core_checking = 1'b0;
  logic fabric_checking = 1'b0;

  always @(posedge clk_core) begin
    if (core_checking) begin
      check_known("done", done);
      check_known("vec_arvalid", vec_arvalid);
      check_known("vec_rready", vec_rready);
      check_known("ref_arvalid", ref_arvalid);
      check_known("ref_rready", ref_rready);
      check_known("pix_awvalid", pix_awvalid);
      check_known("pix_wvalid", pix_wvalid);
      check_known("pix_bready", pix_bready);
      if (vec_arvalid === 1'b1) begin
        check_known("vec_araddr", vec_araddr);
        check_known("vec_arlen", vec_arlen);
        check_known("vec_arsize", vec_arsize);
        check_known("vec_arburst", vec_arburst);
      end
      if (ref_arvalid === 1'b1) begin
        check_known("ref_araddr", ref_araddr);
        check_known("ref_arlen", ref_arlen);
        check_known("ref_arsize", ref_arsize);
        check_known("ref_arburst", ref_arburst);
        check_known("ref_arid", ref_arid);
      end
      if (pix_awvalid === 1'b1) begin
        check_known("pix_awaddr", pix_awaddr);
        check_known("pix_awlen", pix_awlen);
        check_known("pix_awsize", pix_awsize);
        check_known("pix_awburst", pix_awburst);
      end
      if (pix_wvalid === 1'b1)
        check_known("pix_wlast", pix_wlast);
    end
  end

  always @(posedge clk_fabric) begin
    if (fabric_checking) begin
      check_known("hreadyout", hreadyout);
      check_known("hresp", hresp);
    end
  end

  // ahb read with one address phase and a data phase that waits for hreadyout
  int failures = 0;

  task automatic ahb_read(input logic [11:0] address, input string name, output logic [31:0] data);
    int waits;
    #1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    waits = 0;
    do begin
      @(posedge clk_fabric);
      waits++;
    end while (hreadyout !== 1'b1 && waits < 50);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    do begin
      @(posedge clk_fabric);
      waits++;
    end while (hreadyout !== 1'b1 && waits < 50);
    data = hrdata;
    if (hreadyout !== 1'b1) begin
      failures++;
      $display("%t: read of %s did not complete", $realtime, name);
    end
    check_known({"hrdata of ", name}, hrdata);
    check_known({"hresp of ", name}, hresp);
  endtask

  // resets of minimum length, each timed by its own clock
  task automatic pulse_core_reset();
    rst_core_n = 1'b0;
    core_checking = 1'b1;
    #(RESET_CYCLES * CORE_PERIOD);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset();
    rst_fabric_n = 1'b0;
    fabric_checking = 1'b1;
    #(RESET_CYCLES * FABRIC_PERIOD);
    rst_fabric_n = 1'b1;
  endtask

  logic [31:0] id_data;
  logic [31:0] status_data;

  initial begin
    $timeformat(-9, 2, " ns", 12);

    // Every register and memory starts unknown. The resets are asserted before
    // the first clock edge, because Icarus takes the else branch of an unknown
    // reset condition and would clear flops that have no reset.
    #1;
    fork
      pulse_core_reset();
      pulse_fabric_reset();
    join

    // register reads once the fabric reset synchronizer has released
    repeat (8) @(posedge clk_fabric);
    ahb_read(12'h000, "ID", id_data);
    ahb_read(12'h008, "STATUS", status_data);
    if (id_data !== ID_VALUE) begin
      failures++;
      $display("ID reads %h, expected %h", id_data, ID_VALUE);
    end

    repeat (IDLE_CYCLES) @(posedge clk_core);

    $display("%0d samples, %0d unknown, ID %h, STATUS %h", samples, unknowns, id_data, status_data);
    if (unknowns == 0 && failures == 0 && samples > 0)
      $display("RESET-X PASS");
    else
      $display("RESET-X FAIL: %0d unknown samples, %0d other failures", unknowns, failures);
    $finish;
  end

  initial begin
    #100000;
    $display("RESET-X FAIL: time-out");
    $finish;
  end

endmodule
