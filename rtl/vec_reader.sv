module vec_reader
  import ecu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   frame_start,
  input  logic [ADDR_BITS-1:0]   vec_base,
  input  logic [HEIGHT_BITS-1:0] height,

  output logic                   arvalid,
  input  logic                   arready,
  output logic [31:0]            araddr,
  output logic [7:0]             arlen,
  output logic [2:0]             arsize,
  output logic [1:0]             arburst,
  input  logic                   rvalid,
  output logic                   rready,
  input  logic [63:0]            rdata,
  input  logic [1:0]             rresp,
  input  logic                   rlast,

  output logic                   vec_valid,
  input  logic                   vec_ready,
  output logic [31:0]            vec_word,
  output logic                   read_error
);

  localparam int FIFO_BEATS = 16;
  localparam int BURST_BEATS = 8;
  localparam int MAX_BURSTS = 2;

  assign arsize = 3'd3;
  assign arburst = 2'd1;

  // field size in beats, 90 per block row
  logic [10:0] five_height;
  logic        sizing;
  logic [13:0] beats_left;

  always_ff @(posedge clk) begin
    five_height <= {1'b0, height, 2'b00} + {3'b000, height};
  end

  // read data enters through a register
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_error;
  logic        beat_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      rready <= 1'b1;
      beat_valid <= rvalid & rready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= rdata;
    beat_error <= rresp[1];
    beat_last <= rlast;
  end

  // vector fifo
  logic [63:0] fifo [FIFO_BEATS];
  logic [3:0]  write_ptr;
  logic [4:0]  read_ptr;
  logic [5:0]  fifo_words;
  logic        pop;
  logic        beat_freed;

  assign pop = (!vec_valid || vec_ready) && fifo_words != '0;
  assign beat_freed = pop && read_ptr[0];

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      fifo[write_ptr] <= beat_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fifo_words <= '0;
      vec_valid <= 1'b0;
    end else if (frame_start) begin
      write_ptr <= '0;
      read_ptr <= '0;
      fifo_words <= '0;
      vec_valid <= 1'b0;
    end else begin
      if (beat_valid) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 5'd1;
      end
      fifo_words <= fifo_words + (beat_valid ? 6'd2 : 6'd0) - (pop ? 6'd1 : 6'd0);
      if (pop) begin
        vec_valid <= 1'b1;
      end else if (vec_ready) begin
        vec_valid <= 1'b0;
      end
    end
  end

  // low word of a beat goes first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_word <= '0;
    end else if (pop) begin
      vec_word <= read_ptr[0] ? fifo[read_ptr[4:1]][63:32] : fifo[read_ptr[4:1]][31:0];
    end
  end

  // burst issue
  logic [3:0]  burst_beats;
  logic [4:0]  free_beats;
  logic [1:0]  bursts_open;
  logic [25:0] next_line;
  logic        issue;

  assign burst_beats = (beats_left[13:3] != '0) ? 4'd8 : {1'b0, beats_left[2:0]};

  // a burst waits until the fifo has room for all its beats, which lets rready stay high
  assign issue = !arvalid
              && !sizing
              && beats_left != '0
              && bursts_open != 2'(MAX_BURSTS)
              && free_beats >= {1'b0, burst_beats};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sizing <= 1'b0;
      beats_left <= '0;
      free_beats <= '0;
      bursts_open <= '0;
      arvalid <= 1'b0;
    end else if (frame_start) begin
      sizing <= 1'b1;
      beats_left <= '0;
      free_beats <= 5'(FIFO_BEATS);
      bursts_open <= '0;
      arvalid <= 1'b0;
    end else begin
      sizing <= 1'b0;
      if (sizing) begin
        beats_left <= 14'({five_height, 4'b0000}) + 14'({five_height, 1'b0});
      end else if (issue) begin
        beats_left <= beats_left - {10'd0, burst_beats};
      end
      free_beats <= free_beats - (issue ? {1'b0, burst_beats} : 5'd0) + (beat_freed ? 5'd1 : 5'd0);
      bursts_open <= bursts_open + (issue ? 2'd1 : 2'd0) - ((beat_valid && beat_last) ? 2'd1 : 2'd0);
      if (issue) begin
        arvalid <= 1'b1;
      end else if (arready) begin
        arvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      next_line <= vec_base;
    end else if (issue) begin
      next_line <= next_line + 26'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      araddr <= '0;
      arlen <= '0;
    end else if (issue) begin
      araddr <= {next_line, 6'b000000};
      arlen <= {4'd0, burst_beats - 4'd1};
    end
  end

  // error flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_error <= 1'b0;
    end else if (frame_start) begin
      read_error <= 1'b0;
    end else if (beat_valid && beat_error) begin
      read_error <= 1'b1;
    end
  end

  // protocol checks
  always @(posedge clk) begin
    if (issue) begin
      assert (burst_beats <= 4'(BURST_BEATS));
    end
    if (beat_valid) begin
      assert (bursts_open != '0);
      assert (fifo_words <= 6'(2 * FIFO_BEATS - 2));
    end
  end

endmodule
