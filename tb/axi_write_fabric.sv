module axi_write_fabric
  import bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         awvalid,
  output logic         awready,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp
);

  localparam int QUEUE_DEPTH = 8;

  logic [31:0]  address_queue [$];
  logic [127:0] data_queue [$];
  longint       response_due [$];
  logic [1:0]   response_code [$];

  longint       cycle = 0;
  logic         aw_held = 1'b0;
  logic [44:0]  aw_payload = '0;
  logic         w_held = 1'b0;
  logic [144:0] w_payload = '0;

  function automatic void store(logic [31:0] address, logic [127:0] data);
    int region;
    int row;
    int column;
    int offset;
    region = locate(address, row, column);
    if ((region != OUT_Y && region != OUT_C) || column >= PICTURE_WIDTH)
      fail($sformatf("pixel port: write to 0x%08x outside the output planes", address));
    offset = row * PICTURE_WIDTH + column;
    if (written[region - OUT_Y][offset / 16] != 2'd0)
      fail($sformatf("pixel port: second write to 0x%08x in one frame", address));
    written[region - OUT_Y][offset / 16] = 2'd1;
    for (int k = 0; k < 16; k++)
      plane[region][offset + k] = data[8*k +: 8];
  endfunction

  always @(posedge clk) begin
    if (!rst_n && (awvalid || wvalid || bready))
      fail("pixel port: valid or ready high during core reset");
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_queue.delete();
      data_queue.delete();
      response_due.delete();
      response_code.delete();
      aw_held <= 1'b0;
      w_held <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      bresp <= 2'b00;
    end else begin
      cycle++;

      // write response channel
      if (bvalid && bready) begin
        void'(response_due.pop_front());
        void'(response_code.pop_front());
        pix_responses++;
        last_response_cycle = cycle;
      end

      // address channel
      if (aw_held && (!awvalid || aw_payload != {awaddr, awlen, awsize, awburst, 1'b0}))
        fail("pixel port: awvalid or its payload changed before awready");
      if (awvalid || wvalid)
        axi_activity++;
      if (awvalid && awready) begin
        logic [31:0] expected_address;
        if (bursts[PIX_PORT] >= 270 * height)
          fail($sformatf("pixel port: write %0d at 0x%08x past the end of the picture", bursts[PIX_PORT], awaddr));
        expected_address = pixel_write_address(bursts[PIX_PORT]);
        if (awaddr != expected_address)
          fail($sformatf("pixel port: write %0d to 0x%08x, expected 0x%08x", bursts[PIX_PORT], awaddr, expected_address));
        if (awlen != 8'd0 || awsize != 3'd4 || awburst != 2'b01)
          fail($sformatf("pixel port: length %0d size %0d burst %0d", awlen, awsize, awburst));
        address_queue.push_back(awaddr);
        bursts[PIX_PORT]++;
      end
      aw_held <= awvalid && !awready;
      aw_payload <= {awaddr, awlen, awsize, awburst, 1'b0};

      // data channel
      if (w_held && (!wvalid || w_payload != {wdata, wstrb, wlast}))
        fail("pixel port: wvalid or its payload changed before wready");
      if (wvalid && wready) begin
        if (wstrb != 16'hffff || !wlast)
          fail($sformatf("pixel port: strobe 0x%04x last %0d", wstrb, wlast));
        data_queue.push_back(wdata);
      end
      w_held <= wvalid && !wready;
      w_payload <= {wdata, wstrb, wlast};

      // complete writes whose address and data have both arrived
      while (address_queue.size() > 0 && data_queue.size() > 0) begin
        int index;
        index = bursts[PIX_PORT] - address_queue.size();
        store(address_queue.pop_front(), data_queue.pop_front());
        response_due.push_back(cycle + write_latency + (latency_spread > 0 ? $urandom % latency_spread : 0));
        response_code.push_back(index == error_index[PIX_PORT] ? error_resp[PIX_PORT] : 2'b00);
      end

      awready <= address_queue.size() < QUEUE_DEPTH && !stalled(AW_CHANNEL, PIX_PORT);
      wready <= data_queue.size() < QUEUE_DEPTH && !stalled(W_CHANNEL, PIX_PORT);

      if (!(bvalid && !bready)) begin
        if (response_due.size() > 0 && response_due[0] <= cycle + 1 && !stalled(B_CHANNEL, PIX_PORT)) begin
          bvalid <= 1'b1;
          bresp <= response_code[0];
        end else begin
          bvalid <= 1'b0;
        end
      end
    end
  end

endmodule
