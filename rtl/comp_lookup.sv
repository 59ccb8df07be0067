module comp_lookup
  import ecu_pkg::*;
#(
  parameter int RUN_BITS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  frame_start,

  input  logic [ADDR_BITS-1:0]  y_base,
  input  logic [ADDR_BITS-1:0]  c_base,
  input  logic [STRIDE_BITS-1:0] stride,

  // block under lookup, stable from start until done
  input  logic                  start,
  input  logic [9:0]            luma_first,
  input  logic [9:0]            luma_last,
  input  logic signed [11:0]    luma_top,
  input  logic [2:0]            luma_rows,
  input  logic [9:0]            luma_max,
  input  logic [9:0]            chroma_first,
  input  logic [9:0]            chroma_last,
  input  logic signed [11:0]    chroma_top,
  input  logic [2:0]            chroma_rows,
  input  logic [9:0]            chroma_max,
  input  logic [RUN_BITS-1:0]   run,
  input  logic                  oldest_valid,
  input  logic [RUN_BITS-1:0]   oldest_run,
  output logic                  done,
  output logic [5:0]            fills,

  output logic                  req_valid,
  input  logic                  req_ready,
  output logic [ADDR_BITS-1:0]  req_line,

  output logic                  issue,
  output logic [6:0]            issue_set
);

  localparam int SETS = 128;
  localparam int REQUEST_SLOTS = 4;

  // line sequencer
  logic       active;
  logic       plane;
  logic [2:0] row_index;
  logic       column_index;
  logic       line_last;

  logic signed [11:0] top;
  logic [2:0]         rows;
  logic [9:0]         row_max;
  logic [3:0]         column_first;
  logic [3:0]         column_last;
  logic signed [11:0] row_raw;
  logic [9:0]         row;
  logic [3:0]         column;
  logic [5:0]         row_set;
  logic               more_columns;
  logic               more_rows;

  assign top = plane ? chroma_top : luma_top;
  assign rows = plane ? chroma_rows : luma_rows;
  assign row_max = plane ? chroma_max : luma_max;
  assign column_first = plane ? chroma_first[9:6] : luma_first[9:6];
  assign column_last = plane ? chroma_last[9:6] : luma_last[9:6];
  assign row_raw = top + 12'(row_index);
  assign column = column_index ? column_last : column_first;
  assign more_columns = !column_index && (column_last != column_first);
  assign more_rows = 3'(row_index + 3'd1) != rows;
  assign line_last = plane && !more_columns && !more_rows;

  always_comb begin
    if (row_raw < 0) begin
      row = '0;
    end else if (row_raw > signed'({2'b00, row_max})) begin
      row = row_max;
    end else begin
      row = row_raw[9:0];
    end
  end

  // set index: plane, then 12 * row + column modulo 64
  assign row_set = 6'({row[5:0], 3'b000} + {row[5:0], 2'b00} + {2'b00, column});

  // first stage holds the line, second stage checks its tag. A miss whose
  // victim is still needed by a queued group waits until that group is read.
  logic       line_valid;
  logic       line_end;
  logic [9:0] line_row;
  logic [3:0] line_column;
  logic [6:0] line_set;
  logic       line_plane;
  logic       line_accept;
  logic       line_load;

  assign line_load = active && (!line_valid || line_accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      plane <= 1'b0;
      row_index <= '0;
      column_index <= 1'b0;
      line_valid <= 1'b0;
      line_end <= 1'b0;
    end else if (frame_start) begin
      active <= 1'b0;
      line_valid <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
        plane <= 1'b0;
        row_index <= '0;
        column_index <= 1'b0;
      end else if (line_load) begin
        if (more_columns) begin
          column_index <= 1'b1;
        end else if (more_rows) begin
          column_index <= 1'b0;
          row_index <= row_index + 3'd1;
        end else begin
          column_index <= 1'b0;
          row_index <= '0;
          plane <= 1'b1;
          if (plane) begin
            active <= 1'b0;
          end
        end
      end
      if (line_load) begin
        line_valid <= 1'b1;
        line_end <= line_last;
      end else if (line_accept) begin
        line_valid <= 1'b0;
      end
    end
  end

  // two lines of one block must never meet in a set, or the block waits on
  // itself. Clamped rows repeat a line, which is allowed.
  logic [6:0] previous_set;
  logic [9:0] previous_row;
  logic       previous_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
    end else begin
      previous_valid <= line_load ? !line_last : (start ? 1'b0 : previous_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (line_load) begin
      previous_set <= {plane, row_set};
      previous_row <= row;
      if (previous_valid) begin
        own_sets_distinct : assert (({plane, row_set} != previous_set) || (row == previous_row));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_load) begin
      line_row <= row;
      line_column <= column;
      line_set <= {plane, row_set};
      line_plane <= plane;
    end
  end

  // tags, valid bits and the run that last needed each set. The set fixes the
  // row modulo 16 once the column's upper bits are known, so the tag holds
  // only row / 16 and column / 4.
  logic [7:0]      tag [SETS];
  logic [7:0]      line_tag;
  logic [RUN_BITS-1:0] last_use [SETS];
  logic [SETS-1:0] tag_valid;

  logic       hit;
  logic       victim_needed;
  logic [RUN_BITS-1:0] victim_age;
  logic [RUN_BITS-1:0] run_age;
  logic       slot_free;
  logic       miss_issue;
  logic [2:0] request_count;
  logic       address_valid;

  assign line_tag = {line_row[9:4], line_column[3:2]};
  assign hit = tag_valid[line_set] && (tag[line_set] == line_tag);
  assign victim_age = last_use[line_set] - oldest_run;
  assign run_age = run - oldest_run;
  assign victim_needed = tag_valid[line_set] && oldest_valid && (victim_age <= run_age);
  assign slot_free = (3'(request_count) + 3'(address_valid)) < 3'(REQUEST_SLOTS);
  assign miss_issue = line_valid && !hit && !victim_needed && slot_free;
  assign line_accept = line_valid && (hit || miss_issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else if (frame_start) begin
      tag_valid <= '0;
    end else if (miss_issue) begin
      tag_valid[line_set] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_issue) begin
      tag[line_set] <= line_tag;
    end
    if (line_accept) begin
      last_use[line_set] <= run;
    end
  end

  // block completion and its fill count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fills <= '0;
    end else begin
      done <= line_accept && line_end;
      if (start) begin
        fills <= '0;
      end else if (miss_issue) begin
        fills <= fills + 6'd1;
      end
    end
  end

  assign issue = miss_issue;
  assign issue_set = line_set;

  // line address in 64-byte units
  logic [14:0]          product_low;
  logic [14:0]          product_high;
  logic [3:0]           address_column;
  logic [ADDR_BITS-1:0] address_base;
  logic [ADDR_BITS-1:0] address_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= miss_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_issue) begin
      product_low <= 15'(line_row[4:0] * stride);
      product_high <= 15'(line_row[9:5] * stride);
      address_column <= line_column;
      address_base <= line_plane ? c_base : y_base;
    end
  end

  assign address_line = address_base + ADDR_BITS'({product_high, 5'd0}) + ADDR_BITS'(product_low)
                      + ADDR_BITS'(address_column);

  // request queue towards the reference port
  logic [ADDR_BITS-1:0] request_line [REQUEST_SLOTS];
  logic [1:0]           request_head;
  logic [1:0]           request_tail;
  logic                 request_pop;

  assign request_pop = req_valid && req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_count <= '0;
      request_head <= '0;
      request_tail <= '0;
    end else if (frame_start) begin
      request_count <= '0;
      request_head <= '0;
      request_tail <= '0;
    end else begin
      request_count <= request_count + 3'(address_valid) - 3'(request_pop);
      if (address_valid) begin
        request_tail <= request_tail + 2'd1;
      end
      if (request_pop) begin
        request_head <= request_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (address_valid) begin
      request_line[request_tail] <= address_line;
    end
  end

  assign req_valid = request_count != 3'd0;
  assign req_line = request_line[request_head];

endmodule
