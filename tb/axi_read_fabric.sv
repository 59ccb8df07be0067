module axi_read_fabric
  import bench_pkg::*;
#(
  parameter int PORT = VEC_PORT,
  parameter int DATA_BYTES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    arvalid,
  output logic                    arready,
  input  logic [31:0]             araddr,
  input  logic [7:0]              arlen,
  input  logic [2:0]              arsize,
  input  logic [1:0]              arburst,
  input  logic [0:0]              arid,
  output logic                    rvalid,
  input  logic                    rready,
  output logic [DATA_BYTES*8-1:0] rdata,
  output logic [1:0]              rresp,
  output logic                    rlast,
  output logic [0:0]              rid
);

  localparam int SIZE = $clog2(DATA_BYTES);
  localparam int MAX_OUTSTANDING = 8;
  localparam int PORT_LIMIT = PORT == VEC_PORT ? 2 : 8;
  localparam string NAME = PORT == VEC_PORT ? "vector port" : "reference port";

  // accepted bursts in order of acceptance
  logic [31:0] burst_address [$];
  int          burst_beats [$];
  int          burst_sent [$];
  int          burst_id [$];
  longint      burst_due [$];
  logic [1:0]  burst_resp [$];

  longint      cycle = 0;
  int          current = -1;
  logic        ar_held = 1'b0;
  logic [44:0] ar_payload = '0;

  function automatic void check_address(logic [31:0] address, int length, int id);
    int region;
    int row;
    int column;
    int bytes;
    bytes = (length + 1) * DATA_BYTES;
    if (address[5:0] != 6'd0)
      fail($sformatf("%s: address 0x%08x not 64-byte aligned", NAME, address));
    if (int'(address[11:0]) + bytes > 4096)
      fail($sformatf("%s: burst at 0x%08x, %0d bytes, crosses a 4 KB boundary", NAME, address, bytes));
    if (arsize != 3'(SIZE) || arburst != 2'b01)
      fail($sformatf("%s: size %0d burst %0d", NAME, arsize, arburst));
    region = locate(address, row, column);
    if (PORT == VEC_PORT) begin
      int remaining;
      remaining = int'((region_base[VEC] + 720 * height - address) / 8);
      if (address != vec_next)
        fail($sformatf("%s: read 0x%08x, expected 0x%08x next", NAME, address, vec_next));
      if (remaining <= 0)
        fail($sformatf("%s: read 0x%08x past the motion field", NAME, address));
      if (length != (remaining < 8 ? remaining : 8) - 1)
        fail($sformatf("%s: length %0d at 0x%08x", NAME, length, address));
      vec_next = address + 64;
    end else begin
      if (length != 3)
        fail($sformatf("%s: length %0d at 0x%08x", NAME, length, address));
      if (id == 0 && region != PREV_Y && region != PREV_C)
        fail($sformatf("%s: ID 0 read 0x%08x outside the previous picture", NAME, address));
      if (id == 1 && region != BEFORE_Y && region != BEFORE_C)
        fail($sformatf("%s: ID 1 read 0x%08x outside the picture before", NAME, address));
    end
  endfunction

  function automatic int pick_burst();
    int candidates [$];
    bit seen [2];
    candidates.delete();
    seen[0] = 1'b0;
    seen[1] = 1'b0;
    for (int index = 0; index < burst_due.size(); index++) begin
      int id;
      id = burst_id[index];
      if (!seen[id]) begin
        seen[id] = 1'b1;
        if (burst_due[index] <= cycle + 1)
          candidates.push_back(index);
      end
    end
    if (candidates.size() == 0)
      return -1;
    if (interleave)
      return candidates[$urandom % candidates.size()];
    return candidates[0];
  endfunction

  always @(posedge clk) begin
    if (!rst_n && (arvalid || rready))
      fail($sformatf("%s: valid or ready high during core reset", NAME));
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_address.delete();
      burst_beats.delete();
      burst_sent.delete();
      burst_id.delete();
      burst_due.delete();
      burst_resp.delete();
      current <= -1;
      ar_held <= 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rdata <= '0;
      rresp <= 2'b00;
      rlast <= 1'b0;
      rid <= '0;
    end else begin
      int next;
      cycle++;
      next = current;

      // read data channel
      if (rvalid && rready) begin
        burst_sent[current]++;
        if (burst_sent[current] == burst_beats[current]) begin
          burst_address.delete(current);
          burst_beats.delete(current);
          burst_sent.delete(current);
          burst_id.delete(current);
          burst_due.delete(current);
          burst_resp.delete(current);
          next = -1;
        end
      end

      // address channel
      if (ar_held && (!arvalid || ar_payload != {araddr, arlen, arsize, arburst, arid}))
        fail($sformatf("%s: arvalid or its payload changed before arready", NAME));
      if (arvalid)
        axi_activity++;

      // the first fill counts from its request, since arready may be held off
      if (PORT == REF_PORT && arvalid && first_fill_cycle == 0)
        first_fill_cycle = cycle;

      if (arvalid && arready) begin
        check_address(araddr, int'(arlen), int'(arid));
        burst_address.push_back(araddr);
        burst_beats.push_back(int'(arlen) + 1);
        burst_sent.push_back(0);
        burst_id.push_back(int'(arid));
        burst_due.push_back(cycle + read_latency + (latency_spread > 0 ? $urandom % latency_spread : 0));
        burst_resp.push_back(bursts[PORT] == error_index[PORT] ? error_resp[PORT] : 2'b00);
        bursts[PORT]++;
        if (burst_due.size() > PORT_LIMIT)
          fail($sformatf("%s: %0d reads outstanding", NAME, burst_due.size()));
      end
      ar_held <= arvalid && !arready;
      ar_payload <= {araddr, arlen, arsize, arburst, arid};
      arready <= burst_due.size() < MAX_OUTSTANDING && !stalled(2 * PORT, PORT);

      // next beat
      if (!(rvalid && !rready)) begin
        if (next < 0 || interleave)
          next = pick_burst();
        if (next >= 0 && !stalled(2 * PORT + 1, PORT)) begin
          logic [DATA_BYTES*8-1:0] data;
          logic [31:0] address;
          int region;
          int row;
          int column;
          address = burst_address[next] + burst_sent[next] * DATA_BYTES;
          region = locate(address, row, column);
          for (int k = 0; k < DATA_BYTES; k++)
            data[8*k +: 8] = region < 0 ? 8'h00 : read_byte(region, row, column + k);
          rvalid <= 1'b1;
          rdata <= data;
          rresp <= burst_resp[next];
          rlast <= burst_sent[next] + 1 == burst_beats[next];
          rid <= 1'(burst_id[next]);
        end else begin
          rvalid <= 1'b0;
        end
        current <= next;
      end
    end
  end

endmodule
