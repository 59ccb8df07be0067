module quiraing_ecu
  import ecu_pkg::*;
(
  // clocks and resets
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  // decoder handshake
  input  logic         start,
  output logic         done,

  // vector port, AXI4 read, 64-bit
  output logic         vec_arvalid,
  input  logic         vec_arready,
  output logic [31:0]  vec_araddr,
  output logic [7:0]   vec_arlen,
  output logic [2:0]   vec_arsize,
  output logic [1:0]   vec_arburst,
  input  logic         vec_rvalid,
  output logic         vec_rready,
  input  logic [63:0]  vec_rdata,
  input  logic [1:0]   vec_rresp,
  input  logic         vec_rlast,

  // reference port, AXI4 read, 128-bit
  output logic         ref_arvalid,
  input  logic         ref_arready,
  output logic [31:0]  ref_araddr,
  output logic [7:0]   ref_arlen,
  output logic [2:0]   ref_arsize,
  output logic [1:0]   ref_arburst,
  output logic [0:0]   ref_arid,
  input  logic         ref_rvalid,
  output logic         ref_rready,
  input  logic [127:0] ref_rdata,
  input  logic [1:0]   ref_rresp,
  input  logic         ref_rlast,
  input  logic [0:0]   ref_rid,

  // pixel write port, AXI4 write, 128-bit
  output logic         pix_awvalid,
  input  logic         pix_awready,
  output logic [31:0]  pix_awaddr,
  output logic [7:0]   pix_awlen,
  output logic [2:0]   pix_awsize,
  output logic [1:0]   pix_awburst,
  output logic         pix_wvalid,
  input  logic         pix_wready,
  output logic [127:0] pix_wdata,
  output logic [15:0]  pix_wstrb,
  output logic         pix_wlast,
  input  logic         pix_bvalid,
  output logic         pix_bready,
  input  logic [1:0]   pix_bresp,

  // AHB-Lite register port on clk_fabric
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic         hmastlock,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic fabric_rst_n;

  reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_rst_n)
  );

  reset_sync u_fabric_reset (
    .clk         (clk_fabric),
    .rst_async_n (rst_fabric_n),
    .scan_mode   (scan_mode),
    .rst_n       (fabric_rst_n)
  );

  // register file and crossings
  config_t committed_config;
  config_t frame_config_raw;
  status_t core_status;
  status_t fabric_status;
  logic    fabric_busy;
  logic    config_req;
  logic    config_ack;
  logic    status_req;
  logic    status_ack;
  logic    core_busy;

  ahb_regs u_ahb_regs (
    .clk              (clk_fabric),
    .rst_n            (fabric_rst_n),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hburst           (hburst),
    .hprot            (hprot),
    .hmastlock        (hmastlock),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .committed_config (committed_config),
    .status           (fabric_status),
    .busy             (fabric_busy)
  );

  crossings u_crossings (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .clk_fabric       (clk_fabric),
    .fabric_rst_n     (fabric_rst_n),
    .committed_config (committed_config),
    .config_req       (config_req),
    .config_ack       (config_ack),
    .held_config      (frame_config_raw),
    .core_status      (core_status),
    .status_req       (status_req),
    .status_ack       (status_ack),
    .fabric_status    (fabric_status),
    .core_busy        (core_busy),
    .fabric_busy      (fabric_busy)
  );

  // frame sequencing
  config_t frame_config;
  logic    frame_start;
  logic    unit_clock_en;
  logic    band_ready;
  logic    first_block;
  logic    frame_written;
  logic    vec_error;
  logic    ref_error;
  logic    pix_error;

  frame_ctrl u_frame_ctrl (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .start         (start),
    .done          (done),
    .config_req    (config_req),
    .config_ack    (config_ack),
    .held_config   (frame_config_raw),
    .frame_config  (frame_config),
    .frame_start   (frame_start),
    .unit_clock_en (unit_clock_en),
    .band_ready    (band_ready),
    .first_block   (first_block),
    .frame_written (frame_written),
    .vec_error     (vec_error),
    .ref_error     (ref_error),
    .pix_error     (pix_error),
    .busy          (core_busy),
    .status        (core_status),
    .status_req    (status_req),
    .status_ack    (status_ack)
  );

  // unit clock gates
  logic vec_clk;
  logic proj_clk;
  logic fill_clk;
  logic comp_clk;
  logic ref_clk;
  logic pix_clk;
  logic proj_clock_en;

  assign proj_clock_en = unit_clock_en | ~band_ready;

  clock_gate u_vec_gate (
    .clk_in  (clk_core),
    .enable  (unit_clock_en),
    .test_en (scan_en),
    .clk_out (vec_clk)
  );

  clock_gate u_proj_gate (
    .clk_in  (clk_core),
    .enable  (proj_clock_en),
    .test_en (scan_en),
    .clk_out (proj_clk)
  );

  clock_gate u_fill_gate (
    .clk_in  (clk_core),
    .enable  (unit_clock_en),
    .test_en (scan_en),
    .clk_out (fill_clk)
  );

  clock_gate u_comp_gate (
    .clk_in  (clk_core),
    .enable  (unit_clock_en),
    .test_en (scan_en),
    .clk_out (comp_clk)
  );

  clock_gate u_ref_gate (
    .clk_in  (clk_core),
    .enable  (unit_clock_en),
    .test_en (scan_en),
    .clk_out (ref_clk)
  );

  clock_gate u_pix_gate (
    .clk_in  (clk_core),
    .enable  (unit_clock_en),
    .test_en (scan_en),
    .clk_out (pix_clk)
  );

  // vector reader
  logic        vec_valid;
  logic        vec_ready;
  logic [31:0] vec_word;

  vec_reader u_vec_reader (
    .clk         (vec_clk),
    .rst_n       (core_rst_n),
    .frame_start (frame_start),
    .vec_base    (frame_config.vec_base),
    .height      (frame_config.height),
    .arvalid     (vec_arvalid),
    .arready     (vec_arready),
    .araddr      (vec_araddr),
    .arlen       (vec_arlen),
    .arsize      (vec_arsize),
    .arburst     (vec_arburst),
    .rvalid      (vec_rvalid),
    .rready      (vec_rready),
    .rdata       (vec_rdata),
    .rresp       (vec_rresp),
    .rlast       (vec_rlast),
    .vec_valid   (vec_valid),
    .vec_ready   (vec_ready),
    .vec_word    (vec_word),
    .read_error  (vec_error)
  );

  // projector with the band, and hole filler
  logic [7:0]   rows_done;
  logic [7:0]   rows_read;
  logic         slot_req;
  logic         slot_half;
  logic [8:0]   slot_addr;
  logic         slot_gnt;
  logic         slot_rvalid;
  logic [127:0] slot_rdata;

  projector u_projector (
    .clk         (proj_clk),
    .rst_n       (core_rst_n),
    .frame_start (frame_start),
    .height      (frame_config.height),
    .vec_valid   (vec_valid),
    .vec_ready   (vec_ready),
    .vec_word    (vec_word),
    .rows_read   (rows_read),
    .rows_done   (rows_done),
    .band_ready  (band_ready),
    .slot_req    (slot_req),
    .slot_half   (slot_half),
    .slot_addr   (slot_addr),
    .slot_gnt    (slot_gnt),
    .slot_rvalid (slot_rvalid),
    .slot_rdata  (slot_rdata)
  );

  logic        fv_valid;
  logic        fv_ready;
  logic [12:0] fv_vx;
  logic [8:0]  fv_vy;

  hole_filler u_hole_filler (
    .clk         (fill_clk),
    .rst_n       (core_rst_n),
    .frame_start (frame_start),
    .height      (frame_config.height),
    .rows_done   (rows_done),
    .rows_read   (rows_read),
    .slot_req    (slot_req),
    .slot_half   (slot_half),
    .slot_addr   (slot_addr),
    .slot_gnt    (slot_gnt),
    .slot_rvalid (slot_rvalid),
    .slot_rdata  (slot_rdata),
    .fv_valid    (fv_valid),
    .fv_ready    (fv_ready),
    .fv_vx       (fv_vx),
    .fv_vy       (fv_vy)
  );

  // compensator and its reference port
  logic [1:0]           fill_req_valid;
  logic [1:0]           fill_req_ready;
  logic [2*ADDR_BITS-1:0] fill_req_line;
  logic                 fill_beat_valid;
  logic                 fill_beat_id;
  logic [127:0]         fill_beat_data;
  logic [1:0]           fill_beat_ready;
  logic                 px_valid;
  logic                 px_first;
  logic [LANES*8-1:0]   px_data;
  logic                 px_credit;

  compensator u_compensator (
    .clk             (comp_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .prev_y_base     (frame_config.prev_y_base),
    .prev_c_base     (frame_config.prev_c_base),
    .before_y_base   (frame_config.before_y_base),
    .before_c_base   (frame_config.before_c_base),
    .stride          (frame_config.stride),
    .height          (frame_config.height),
    .fv_valid        (fv_valid),
    .fv_ready        (fv_ready),
    .fv_vx           (fv_vx),
    .fv_vy           (fv_vy),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (fill_req_ready),
    .fill_req_line   (fill_req_line),
    .fill_beat_valid (fill_beat_valid),
    .fill_beat_id    (fill_beat_id),
    .fill_beat_data  (fill_beat_data),
    .fill_beat_ready (fill_beat_ready),
    .px_valid        (px_valid),
    .px_first        (px_first),
    .px_data         (px_data),
    .px_credit       (px_credit),
    .first_block     (first_block)
  );

  ref_port u_ref_port (
    .clk             (ref_clk),
    .rst_n           (core_rst_n),
    .frame_start     (frame_start),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (fill_req_ready),
    .fill_req_line   (fill_req_line),
    .fill_beat_valid (fill_beat_valid),
    .fill_beat_id    (fill_beat_id),
    .fill_beat_data  (fill_beat_data),
    .fill_beat_ready (fill_beat_ready),
    .arvalid         (ref_arvalid),
    .arready         (ref_arready),
    .araddr          (ref_araddr),
    .arlen           (ref_arlen),
    .arsize          (ref_arsize),
    .arburst         (ref_arburst),
    .arid            (ref_arid),
    .rvalid          (ref_rvalid),
    .rready          (ref_rready),
    .rdata           (ref_rdata),
    .rresp           (ref_rresp),
    .rlast           (ref_rlast),
    .rid             (ref_rid),
    .read_error      (ref_error)
  );

  // pixel writer
  pix_writer u_pix_writer (
    .clk           (pix_clk),
    .rst_n         (core_rst_n),
    .frame_start   (frame_start),
    .out_y_base    (frame_config.out_y_base),
    .out_c_base    (frame_config.out_c_base),
    .stride        (frame_config.stride),
    .height        (frame_config.height),
    .px_valid      (px_valid),
    .px_first      (px_first),
    .px_data       (px_data),
    .px_credit     (px_credit),
    .awvalid       (pix_awvalid),
    .awready       (pix_awready),
    .awaddr        (pix_awaddr),
    .awlen         (pix_awlen),
    .awsize        (pix_awsize),
    .awburst       (pix_awburst),
    .wvalid        (pix_wvalid),
    .wready        (pix_wready),
    .wdata         (pix_wdata),
    .wstrb         (pix_wstrb),
    .wlast         (pix_wlast),
    .bvalid        (pix_bvalid),
    .bready        (pix_bready),
    .bresp         (pix_bresp),
    .frame_written (frame_written),
    .write_error   (pix_error)
  );

endmodule
