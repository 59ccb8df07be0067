`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam real SHIFT_PERIOD = 50.0;
  localparam int COMPARED_BITS = 200;
  localparam int MAX_LENGTH = 20000;
  localparam int REPORT_LIMIT = 5;

  // both clocks run in phase at the shift rate, starting high so that the
  // first input bit is set up at a falling edge
  logic clock = 1'b1;

  always #(SHIFT_PERIOD / 2) clock = ~clock;

  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  quiraing_ecu dut (
    .clk_core     (clock),
    .rst_core_n   (1'b1),
    .clk_fabric   (clock),
    .rst_fabric_n (1'b1),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int length [CHAINS];
  int invert [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];
  logic [31:0] lfsr [CHAINS];
  logic history [CHAINS][MAX_LENGTH + COMPARED_BITS + 1];
  int cycles;
  int edge_count = 0;
  int failures = 0;

  // compare at each rising edge before the flops update, and set up the next bit
  // at the falling edge
  always @(posedge clock) begin
    edge_count++;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edge_count > length[chain] && edge_count <= cycles) begin
        compared[chain]++;
        if (scan_out[chain] !== (history[chain][edge_count - length[chain]] ^ invert[chain][0])) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORT_LIMIT)
            $display("chain %0d edge %0d: scan_out %b, expected %b", chain, edge_count, scan_out[chain],
                     history[chain][edge_count - length[chain]] ^ invert[chain][0]);
        end
      end
    end
  end

  always @(negedge clock) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
      scan_in[chain] = lfsr[chain][0];
      if (edge_count + 1 <= MAX_LENGTH + COMPARED_BITS)
        history[chain][edge_count + 1] = lfsr[chain][0];
    end
  end

  int given_length;
  int given_invert;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), given_invert)) begin
        $display("SCAN-SHIFT FAIL: no length or polarity given for chain %0d", chain);
        $finish;
      end
      length[chain] = given_length;
      invert[chain] = given_invert;
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN-SHIFT FAIL: chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
      if (length[chain] + COMPARED_BITS > cycles)
        cycles = length[chain] + COMPARED_BITS;
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      mismatches[chain] = 0;
      compared[chain] = 0;
    end

    wait (edge_count == cycles);
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits compared, %0d mismatches", chain, length[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < COMPARED_BITS)
        failures++;
    end
    if (failures == 0)
      $display("SCAN-SHIFT PASS");
    else
      $display("SCAN-SHIFT FAIL: %0d chains", failures);
    $finish;
  end

endmodule
