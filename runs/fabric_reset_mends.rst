Fabric reset and crossing mends
===============================

Two faults at the resets were found on release 1.2 (commit a3e4f36) and mended in the RTL of commit d17682c. Each has a test that fails on the RTL of a3e4f36 and passes on the mended RTL. Both were run on the two RTL trees with the testbench and checks of the commit that brought this record.

First transfer after the fabric reset
-------------------------------------

On a bus with more than one slave, HREADY comes from the multiplexor and is high while the block owns no data phase, so a master may start a transfer in the first clk_fabric cycle after rst_fabric_n rises. ahb_regs registered its address phase into write_phase, read_wait and error_wait, which the synchronized reset still held clear at the edge that ends that address phase. The transfer was dropped, and its data phase, stretched by hreadyout until the reset ended, was answered OKAY. The address-phase registers now sample the bus in every cycle without a reset, and an error taken in the last cycle of the synchronized reset starts its two-cycle response once the reset ends.

The testbench's fabric_reset run ends with cases on a bus with a default slave (the sign-off command allows no more than 12 runs, so they are not a run of their own). They issue a word write to HEIGHT, a read of ID and a byte or halfword write to HEIGHT in the first cycle after the release and after 1, 2 and 3 idle cycles. On the RTL of a3e4f36::

   release, 0 idle cycles: write of 0x00000050 to HEIGHT answered OKAY after 1 wait states, HEIGHT reads 0x00000000, lost
   release, 0 idle cycles: read of ID answered OKAY after 1 wait states with 0x00000000, lost
   release, 0 idle cycles: byte write of 0x00000060 to HEIGHT answered OKAY after 1 wait states (1 OKAY), HEIGHT reads 0x00000000, not refused
   BENCH FAIL 2 of 8 transfers after the fabric reset took no effect and got no ERROR response

On the mended RTL::

   release, 0 idle cycles: write of 0x00000050 to HEIGHT answered OKAY after 1 wait states, HEIGHT reads 0x00000050
   release, 0 idle cycles: read of ID answered OKAY after 1 wait states with 0x45435531
   release, 0 idle cycles: byte write of 0x00000060 to HEIGHT answered ERROR after 2 wait states (1 OKAY), HEIGHT reads 0x00000000
   BENCH PASS

The transfers after 1 to 3 idle cycles pass on both. A copy of the mended ahb_regs without the late ERROR's first cycle fails the run (one byte write answered OKAY). That copy was made outside the repository and is not committed.

Holding registers at a reset's assertion
----------------------------------------

held_config loaded whenever ``config_req_fabric && !config_ack_fabric``, and frame_ctrl's status word whenever ``result_pending && !status_req && !status_ack``. A reset clears every term, but reaches the flops at slightly different times, so a reset that cleared the acknowledge (or status_req) first raised the enable for that moment. At a clock edge in that window the register reloaded, the configuration with a committed set that was itself being cleared. Each register now loads on a single flop (config_load, status_load), which a reset can only clear, and config_ack_fabric rises one edge after the load, so a set torn at the load edge is never acknowledged.

A zero-delay simulation clears every flop at once, so ``make reset-skew`` forces the flop that the reset reaches first low 0.5 ns before an edge and asserts the real reset after it. The configuration case also clears part of the committed set with it. The status case needs a second result pending while the first status crosses, which nominal clocks and ideal synchronizers never give, so the check holds status_ack_fabric low until the second refused frame ends, about three clk_fabric cycles longer than a real synchronizer would. On the RTL of a3e4f36::

    6642.450 ns: frame launched with frame_config differing from the committed set in 19 bits (0x37f580000000365d3c1ed30b43c3b1ef04a83f8619f0d2fff8f against 0x37f5a3c5b92cb65d3c1ed30b43c3b1ef04a83f8619f0d2fff8f)
   RESET-SKEW FAIL: config: 2 failures
    6416.313 ns: u_frame_ctrl.status changed at 6416.250 ns while clk_fabric was capturing it
   RESET-SKEW FAIL: status: 1 failures

On the mended RTL::

    6659.850 ns: frame launched, first vector read at 0x7f5a3c40
   RESET-SKEW PASS: config
    6906.313 ns: fabric side shows the first frame (9 cycles)
   RESET-SKEW PASS: status

Both cases use one clk_fabric phase and a skew of 0.5 ns. A skew above about 1.3 ns lets clk_core miss the shortened acknowledge, the frame is then refused, and the configuration case passes without reaching the fault.

Cost
----

=============================================== ============ ============
figure (RTL simulation)                         a3e4f36      d17682c
=============================================== ============ ============
strip workload, cycles per block                8.84         8.84
strip frame cycles                              41,288       41,290
refused frame, start to done, frames apart      7 cycles     9 cycles
refused frame, start to done, back to back      7 cycles     10 cycles
configuration capture after the request         third edge   fourth edge
=============================================== ============ ============

The configuration transfer takes two more clk_fabric edges, one for the load flop and one for the acknowledge after the load. Frames apart have at least one idle clk_core cycle between done falling and the next start. The refused frame and capture figures are the largest of a directed simulation outside the repository, with both clocks nominal and without a synchronizer that resolves late. Back to back, the request of the next frame waits for the acknowledge of the frame before to fall, which is now one edge later. The other bench runs, the four-state reset check and the sign-off command's design, bench, coverage and mutant checks passed on d17682c with the testbench of a3e4f36, and the mutants drew the same six survivors as before (runs/mutants.rst).
