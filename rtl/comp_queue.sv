module comp_queue #(
  parameter int DEPTH = 24,
  parameter int WIDTH = 40,
  parameter int RUN_LSB = 0,
  parameter int RUN_BITS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             frame_start,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  // groups are read ahead of their removal
  output logic             peek_valid,
  output logic [WIDTH-1:0] peek_data,
  input  logic             peek_take,

  input  logic             pop,
  output logic             head_valid,
  output logic [RUN_BITS-1:0] head_run
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] peek;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   unread;

  function automatic logic [POINTER_BITS-1:0] next_pointer(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      peek <= '0;
      count <= '0;
      unread <= '0;
    end else if (frame_start) begin
      tail <= '0;
      head <= '0;
      peek <= '0;
      count <= '0;
      unread <= '0;
    end else begin
      if (push) begin
        tail <= next_pointer(tail);
      end
      if (pop) begin
        head <= next_pointer(head);
      end
      if (peek_take) begin
        peek <= next_pointer(peek);
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
      unread <= unread + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(peek_take);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail] <= push_data;
    end
  end

  assign peek_valid = unread != '0;
  assign peek_data = entry[peek];
  assign head_valid = count != '0;
  assign head_run = entry[head][RUN_LSB +: RUN_BITS];

  always_ff @(posedge clk) begin
    if (push) begin
      never_full : assert (count != (POINTER_BITS+1)'(DEPTH));
    end
  end

endmodule
