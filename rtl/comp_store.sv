module comp_store #(
  parameter logic CACHE = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_start,

  // fill order from the lookup
  input  logic         issue,
  input  logic [6:0]   issue_set,

  // fill beats from the reference port
  input  logic         beat_valid,
  input  logic         beat_id,
  input  logic [127:0] beat_data,
  output logic         beat_ready,
  output logic [9:0]   lines_done,

  // window row reads from the schedule
  input  logic         read_even,
  input  logic         read_odd,
  input  logic [8:0]   even_address,
  input  logic [8:0]   odd_address,
  output logic [63:0]  even_word,
  output logic [63:0]  odd_word
);

  localparam int ORDER_DEPTH = 16;
  localparam int BEATS = 4;

  // sets of the requested lines, in request order
  logic [6:0] order_set [ORDER_DEPTH];
  logic [3:0] order_head;
  logic [3:0] order_tail;
  logic [1:0] beat_count;
  logic       beat_take;

  assign beat_take = beat_valid && (beat_id == CACHE) && beat_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
      beat_count <= '0;
    end else if (frame_start) begin
      order_head <= '0;
      order_tail <= '0;
      beat_count <= '0;
    end else begin
      if (issue) begin
        order_tail <= order_tail + 4'd1;
      end
      if (beat_take) begin
        beat_count <= beat_count + 2'd1;
        if (beat_count == 2'd3) begin
          order_head <= order_head + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      order_set[order_tail] <= issue_set;
    end
  end

  // beat buffer, even and odd words leave separately into idle SRAM cycles
  logic [127:0] buffer_data [BEATS];
  logic [8:0]   buffer_address [BEATS];
  logic [BEATS-1:0] buffer_last;
  logic [2:0]   write_pointer;
  logic [2:0]   even_pointer;
  logic [2:0]   odd_pointer;
  logic [2:0]   free_pointer;
  logic         even_pending;
  logic         odd_pending;
  logic         even_write;
  logic         odd_write;
  logic         beat_free;
  logic [2:0]   buffer_count;
  logic [2:0]   buffer_count_next;

  assign even_pending = even_pointer != write_pointer;
  assign odd_pending = odd_pointer != write_pointer;
  assign even_write = even_pending && !read_even;
  assign odd_write = odd_pending && !read_odd;
  assign beat_free = (free_pointer != even_pointer) && (free_pointer != odd_pointer);
  assign buffer_count = write_pointer - free_pointer;
  assign buffer_count_next = buffer_count + 3'(beat_take) - 3'(beat_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      even_pointer <= '0;
      odd_pointer <= '0;
      free_pointer <= '0;
      beat_ready <= 1'b0;
      lines_done <= '0;
    end else if (frame_start) begin
      write_pointer <= '0;
      even_pointer <= '0;
      odd_pointer <= '0;
      free_pointer <= '0;
      beat_ready <= 1'b1;
      lines_done <= '0;
    end else begin
      if (beat_take) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (even_write) begin
        even_pointer <= even_pointer + 3'd1;
      end
      if (odd_write) begin
        odd_pointer <= odd_pointer + 3'd1;
      end
      if (beat_free) begin
        free_pointer <= free_pointer + 3'd1;
        if (buffer_last[free_pointer[1:0]]) begin
          lines_done <= lines_done + 10'd1;
        end
      end
      beat_ready <= buffer_count_next < 3'(BEATS);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      buffer_data[write_pointer[1:0]] <= beat_data;
      buffer_address[write_pointer[1:0]] <= {order_set[order_head], beat_count};
      buffer_last[write_pointer[1:0]] <= beat_count == 2'd3;
    end
  end

  // SRAM inputs come from registers
  logic        even_enable;
  logic        even_we;
  logic [8:0]  even_addr_q;
  logic [63:0] even_data_q;
  logic        odd_enable;
  logic        odd_we;
  logic [8:0]  odd_addr_q;
  logic [63:0] odd_data_q;
  logic        even_read_q;
  logic        odd_read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_enable <= 1'b0;
      even_we <= 1'b0;
      odd_enable <= 1'b0;
      odd_we <= 1'b0;
      even_read_q <= 1'b0;
      odd_read_q <= 1'b0;
    end else begin
      even_enable <= read_even || even_write;
      even_we <= even_write;
      odd_enable <= read_odd || odd_write;
      odd_we <= odd_write;
      even_read_q <= even_enable && !even_we;
      odd_read_q <= odd_enable && !odd_we;
    end
  end

  always_ff @(posedge clk) begin
    even_addr_q <= read_even ? even_address : buffer_address[even_pointer[1:0]];
    odd_addr_q <= read_odd ? odd_address : buffer_address[odd_pointer[1:0]];
    if (even_write) begin
      even_data_q <= buffer_data[even_pointer[1:0]][63:0];
    end
    if (odd_write) begin
      odd_data_q <= buffer_data[odd_pointer[1:0]][127:64];
    end
  end

  logic [63:0] even_dout;
  logic [63:0] odd_dout;

  sram_1p_512x64 u_even (
    .clk     (clk),
    .enable  (even_enable),
    .write   (even_we),
    .addr    (even_addr_q),
    .wr_data (even_data_q),
    .rd_data (even_dout)
  );

  sram_1p_512x64 u_odd (
    .clk     (clk),
    .enable  (odd_enable),
    .write   (odd_we),
    .addr    (odd_addr_q),
    .wr_data (odd_data_q),
    .rd_data (odd_dout)
  );

  // read data goes straight into the pin registers
  always_ff @(posedge clk) begin
    if (even_read_q) begin
      even_word <= even_dout;
    end
    if (odd_read_q) begin
      odd_word <= odd_dout;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      order_room : assert (4'(order_tail - order_head) != 4'(ORDER_DEPTH - 1));
    end
  end

endmodule
