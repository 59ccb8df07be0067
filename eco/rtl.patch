--- a/rtl/band_loop.sv
+++ b/rtl/band_loop.sv
@@ -134,15 +134,25 @@
   logic [WEIGHT_BITS-1:0] new_weight;
   logic                   read_loses;
   logic                   written_loses;
+  logic                   new_moves;
+  logic                   stored_still;
+  logic                   tie_taken;
   logic                   win;
 
   assign new_weight = new_word[WEIGHT_LSB +: WEIGHT_BITS];
   assign read_loses = ~rd_q[VALID_BIT] | (new_weight > rd_q[WEIGHT_LSB +: WEIGHT_BITS]);
   assign written_loses = ~wr_q[VALID_BIT] | (new_weight > wr_q[WEIGHT_LSB +: WEIGHT_BITS]);
-  assign win = loop_active & (loop_force | (loop_near ? written_loses : read_loses));
-  assign write_enable = win;
   assign stored_word = loop_near ? wr_q : rd_q;
 
+  // on equal weight a nonzero vector takes a cell that holds the zero vector;
+  // an empty cell is already taken by the weight compare
+  assign new_moves = |{new_word[VY_LSB +: VY_BITS], new_word[VX_LSB +: VX_BITS]};
+  assign stored_still = ~|{stored_word[VY_LSB +: VY_BITS], stored_word[VX_LSB +: VX_BITS]};
+  assign tie_taken = new_moves & stored_still & (new_weight == stored_word[WEIGHT_LSB +: WEIGHT_BITS]);
+
+  assign win = loop_active & (loop_force | (loop_near ? written_loses : read_loses) | tie_taken);
+  assign write_enable = win;
+
   always_ff @(posedge clk) begin
     wr_q <= win ? new_word : stored_word;
   end
