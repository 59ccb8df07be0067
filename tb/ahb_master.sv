module ahb_master
  import bench_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // requests from the test sequence
  input  int          request_count,
  input  logic        request_pipelined,
  input  logic        request_now,
  input  logic [1:0]  request_trans,
  input  logic        request_select,
  input  logic [11:0] request_address,
  input  logic        request_write,
  input  logic [2:0]  request_size,
  input  logic [31:0] request_data,
  input  logic [11:0] request_read_address,
  output int          complete_count,
  output logic [31:0] result_data,
  output logic        result_error,
  output int          result_waits,
  output int          result_okay_waits,
  output logic        result_aborted,

  // bus
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // an ERROR response is hresp high with hready low, then both high
  logic error_first = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      error_first = 1'b0;
    end else begin
      if (error_first && !(hready && hresp))
        fail("ahb: ERROR response without its second cycle");
      if (!error_first && hready && hresp)
        fail("ahb: ERROR response without its first cycle");
      error_first = hresp && !hready;
    end
  end

  // signals change 1 ns after an edge, never on it, so that the scheduler
  // cannot let the design sample them early
  task automatic go_idle();
    #1;
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
  endtask

  task automatic address_phase(logic [11:0] address, logic write, logic [2:0] size, logic [1:0] trans,
                               logic select);
    hsel = select;
    haddr = address;
    htrans = trans;
    hwrite = write;
    hsize = size;
  endtask

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hmastlock = 1'b0;
    hwdata = '0;
    complete_count = 0;
    result_data = '0;
    result_error = 1'b0;
    result_waits = 0;
    result_okay_waits = 0;
    result_aborted = 1'b0;

    forever begin
      wait (request_count != complete_count);
      if (!request_now)
        @(posedge clk);
      #1;
      result_data = '0;
      result_error = 1'b0;
      result_waits = 0;
      result_okay_waits = 0;
      result_aborted = 1'b0;

      // address phase
      address_phase(request_address, request_write, request_size, request_trans, request_select);
      do begin
        @(posedge clk);
        if (!rst_n)
          result_aborted = 1'b1;
      end while (!hready && !result_aborted);

      // data phase, with the read's address phase when pipelined
      if (!result_aborted) begin
        #1;
        hwdata = request_write ? request_data : 32'h0;
        if (request_pipelined)
          address_phase(request_read_address, 1'b0, 3'd2, NONSEQ, 1'b1);
        else begin
          hsel = 1'b0;
          htrans = IDLE;
          hwrite = 1'b0;
        end
        @(posedge clk);
        if (request_pipelined) begin
          if (!hready || hresp)
            fail("ahb: write before a pipelined read did not complete at once");
          #1;
          hsel = 1'b0;
          htrans = IDLE;
          hwrite = 1'b0;
          @(posedge clk);
        end
        while (!hready && rst_n) begin
          if (!hresp && result_okay_waits == result_waits)
            result_okay_waits++;
          result_waits++;
          @(posedge clk);
        end
        if (!rst_n)
          result_aborted = 1'b1;
        result_data = hrdata;
        result_error = hresp;
      end
      if (result_aborted)
        go_idle();
      complete_count++;
    end
  end

endmodule
