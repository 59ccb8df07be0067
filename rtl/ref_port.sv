module ref_port
  import ecu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   frame_start,

  input  logic [1:0]             fill_req_valid,
  output logic [1:0]             fill_req_ready,
  input  logic [2*ADDR_BITS-1:0] fill_req_line,
  output logic                   fill_beat_valid,
  output logic                   fill_beat_id,
  output logic [127:0]           fill_beat_data,
  input  logic [1:0]             fill_beat_ready,

  output logic                   arvalid,
  input  logic                   arready,
  output logic [31:0]            araddr,
  output logic [7:0]             arlen,
  output logic [2:0]             arsize,
  output logic [1:0]             arburst,
  output logic [0:0]             arid,
  input  logic                   rvalid,
  output logic                   rready,
  input  logic [127:0]           rdata,
  input  logic [1:0]             rresp,
  input  logic                   rlast,
  input  logic [0:0]             rid,
  output logic                   read_error
);

  localparam int MAX_OUTSTANDING = 8;

  assign arlen = 8'd3;
  assign arsize = 3'd4;
  assign arburst = 2'd1;

  // address channel
  logic       ar_free;
  logic       outstanding_ok;
  logic [3:0] outstanding;
  logic       last_grant;
  logic [1:0] grant;
  logic       take;
  logic       take_id;
  logic       burst_done;

  assign ar_free = !arvalid || arready;
  assign outstanding_ok = outstanding < 4'(MAX_OUTSTANDING);

  always_comb begin
    grant = 2'b00;
    if (fill_req_valid[0] && (!fill_req_valid[1] || last_grant)) begin
      grant[0] = 1'b1;
    end else if (fill_req_valid[1]) begin
      grant[1] = 1'b1;
    end
  end

  assign take = ar_free && outstanding_ok && (grant != 2'b00);
  assign take_id = grant[1];
  assign fill_req_ready = take ? grant : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arvalid <= 1'b0;
      araddr <= '0;
      arid <= '0;
      last_grant <= 1'b0;
    end else begin
      if (take) begin
        arvalid <= 1'b1;
        araddr <= {(take_id ? fill_req_line[2*ADDR_BITS-1:ADDR_BITS] : fill_req_line[ADDR_BITS-1:0]), 6'd0};
        arid <= take_id;
        last_grant <= take_id;
      end else if (arready) begin
        arvalid <= 1'b0;
      end
    end
  end

  // reads count from the request until their last beat is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 4'(take) - 4'(burst_done);
    end
  end

  // read data skid buffer
  logic [1:0]   skid_count;
  logic         skid_head;
  logic         skid_tail;
  logic [127:0] skid_data [2];
  logic         skid_id [2];
  logic         r_take;
  logic         beat_take;
  logic [1:0]   skid_count_next;

  assign r_take = rvalid && rready;
  assign beat_take = fill_beat_valid && fill_beat_ready[fill_beat_id];
  assign burst_done = r_take && rlast;
  assign skid_count_next = skid_count + 2'(r_take) - 2'(beat_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
      rready <= 1'b0;
      read_error <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      rready <= skid_count_next < 2'd2;
      if (r_take) begin
        skid_tail <= !skid_tail;
      end
      if (beat_take) begin
        skid_head <= !skid_head;
      end
      if (frame_start) begin
        read_error <= 1'b0;
      end else if (r_take && rresp[1]) begin
        read_error <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r_take) begin
      skid_data[skid_tail] <= rdata;
      skid_id[skid_tail] <= rid[0];
    end
  end

  assign fill_beat_valid = skid_count != 2'd0;
  assign fill_beat_id = skid_id[skid_head];
  assign fill_beat_data = skid_data[skid_head];

endmodule
