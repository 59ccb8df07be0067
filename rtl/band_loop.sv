module band_loop
  import ecu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // candidate from the bank crossbar
  input  logic        load,
  input  logic [8:0]  load_addr,
  input  logic [31:0] load_word,

  // slot or clearing write of the empty word
  input  logic        inject,
  input  logic        inject_read,
  input  logic [8:0]  inject_addr,

  output logic [31:0] stored_word
);

  // read stage
  logic        read_active;
  logic [8:0]  read_addr;
  logic [31:0] read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
    end else begin
      read_active <= load;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= load_addr;
    read_word <= load_word;
  end

  // an injected entry only arrives while the read stage is empty
  logic        cell_active;
  logic [8:0]  cell_addr;
  logic [31:0] cell_word;
  logic        cell_read;

  assign cell_active = read_active | inject;
  assign cell_addr = inject ? inject_addr : read_addr;
  assign cell_word = inject ? '0 : read_word;
  assign cell_read = read_active | (inject & inject_read);

  // bypass selects against the two entries ahead
  logic        wait_active;
  logic [8:0]  wait_addr;
  logic        loop_active;
  logic [8:0]  loop_addr;
  logic [31:0] new_word;
  logic        near_hit;
  logic        far_hit;

  assign near_hit = cell_active & wait_active & (cell_addr == wait_addr);
  assign far_hit = cell_active & loop_active & (cell_addr == loop_addr);

  // wait stage
  logic [31:0] wait_word;
  logic        wait_force;
  logic        wait_near;
  logic        wait_far;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_active <= 1'b0;
      wait_force <= 1'b0;
      wait_near <= 1'b0;
      wait_far <= 1'b0;
    end else begin
      wait_active <= cell_active;
      wait_force <= inject;
      wait_near <= near_hit;
      wait_far <= far_hit;
    end
  end

  always_ff @(posedge clk) begin
    wait_addr <= cell_addr;
    wait_word <= cell_word;
  end

  // bank macro
  logic        write_enable;
  logic [31:0] read_data;

  sram_2p_512x32 u_bank (
    .clk     (clk),
    .wr_en   (write_enable),
    .wr_addr (loop_addr),
    .wr_data (new_word),
    .rd_en   (cell_read),
    .rd_addr (cell_addr),
    .rd_data (read_data)
  );

  // read data capture
  // the macro gives no defined data for a read during a write to the same
  // address, so the value written at that edge is taken from wr_q instead
  logic [31:0] rd_q;
  logic [31:0] wr_q;

  always_ff @(posedge clk) begin
    rd_q <= wait_far ? wr_q : read_data;
  end

  // loop stage
  logic        loop_force;
  logic        loop_near;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_active <= 1'b0;
      loop_force <= 1'b0;
      loop_near <= 1'b0;
    end else begin
      loop_active <= wait_active;
      loop_force <= wait_force;
      loop_near <= wait_near;
    end
  end

  always_ff @(posedge clk) begin
    loop_addr <= wait_addr;
    new_word <= wait_word;
  end

  // collision compare
  // both possible stored entries are compared at once and the bypass select
  // picks the result, which keeps the data mux out of the compare path
  logic [WEIGHT_BITS-1:0] new_weight;
  logic                   read_loses;
  logic                   written_loses;
  logic                   win;

  assign new_weight = new_word[WEIGHT_LSB +: WEIGHT_BITS];
  assign read_loses = ~rd_q[VALID_BIT] | (new_weight > rd_q[WEIGHT_LSB +: WEIGHT_BITS]);
  assign written_loses = ~wr_q[VALID_BIT] | (new_weight > wr_q[WEIGHT_LSB +: WEIGHT_BITS]);
  assign win = loop_active & (loop_force | (loop_near ? written_loses : read_loses));
  assign write_enable = win;
  assign stored_word = loop_near ? wr_q : rd_q;

  always_ff @(posedge clk) begin
    wr_q <= win ? new_word : stored_word;
  end

endmodule
