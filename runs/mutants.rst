Testbench: mutant survivors
===========================

The sign-off mutant check (``signoff run signoff/quiraing_ecu.toml --only bench,coverage,mutants``) failed on the testbench as first committed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 572 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
           note: survivor 17 (all): rtl/comp_queue.sv:74: u_compensator.u_queue.head[4] stuck at 0 in 'entry[head]', ...
           note: survivor 21 (all): rtl/clock_gate.sv:8: u_compensator.g_lane_gate[0].u_gate.test_en stuck at 1 at pin SCE of u_vec_gate.u_cell

Each survivor was traced through the RTL to what it changes at the ports. Three of them, two from the first draw and one from the draw of ``--seed 2``, change the ports in normal operation and are now caught. The others change no port output under any legal stimulus.

Survivors caught by new tests
-----------------------------

``u_queue.head[4]`` stuck at 0 makes the lookahead queue report the run number of an entry 16 places away as the oldest queued run. With more than 16 groups queued, a miss can then replace a line that a queued block still needs, which the specification forbids (Compensator and caches). The queue only gets that deep when the read schedule waits for writer slots while fills keep arriving, and no run did that. The even stalls run now adds a frame of the strip workload in which only the pixel port is held off (1 % of cycles, holds of up to 200 cycles) at the fixed fabric latency of 32 cycles. The mutant then writes 20 wrong output bytes.

The test enable of the vector reader's clock gate stuck at 1 lets the reader run between frames, so vec_rready rises 4 cycles after a core reset. The unit clocks run only from one cycle before frame_start until done (Quiraing-ECU specification, Units), so every valid and ready output of the three AXI ports must keep its reset level from a core reset until start rises. The testbench now checks this after every core reset, so every run fails on the mutant.

``write_phase`` stuck at 1 as the condition of the register write (ahb_regs.sv:122, seed 2) writes hwdata into BEFORE_Y_BASE whenever the last address phase was that register, so a read of BEFORE_Y_BASE clears it. The registers run now reads all nine RW registers a second time after the read-after-write loop.

Testbench faults found on the way
---------------------------------

The long holds of the fabric models never lasted more than one cycle. Each fabric module kept its hold count in a variable that the stall function updated through an inout argument, and Verilator dropped those updates, so the holds of the even stalls run had no effect. The counts are now kept in the bench package, one for each channel, and the hold rate and length are set per port. With the holds working, the collisions frame of that run failed the BLOCK_CYCLES check (14,033 against the bench's 13,610), because the bench counted from the first address handshake on the reference port and arready had held that fill off. The bench now counts from the first reference arvalid.

Survivors that no port-level test reaches
-----------------------------------------

=================================================== =============== ==========================================================================================================================================================================================================================================================================================================================================
mutant                                              draw            reason
=================================================== =============== ==========================================================================================================================================================================================================================================================================================================================================
pix_writer.sv:81, sample_valid stuck at 1           all, seed 1     The extra slot writes fall before the first beat of a frame and are overwritten by it, because the lanes send the beats of a block back to back and the beat count points past the last beat between blocks.
projector.sv:109, accepting resets to 1             all, seed 1     vec_valid stays low from a core reset until frame_start, which sets accepting anyway.
quiraing_ecu.sv:194, ~band_ready stuck at 1         all, seed 1     The projector clock runs between frames. This costs power only, because no vector or slot request reaches the projector then.
comp_store.sv:147, even_enable stuck at 1 (cache 1) all, seed 1     The even SRAM reads in idle cycles. The window takes even_word only in the cycle after a scheduled read of that word, so the extra reads cost power only.
crossings.sv:76, status_ack_fabric not reset        all, seed 2     It matters only for a fabric reset during the status transfer after done. STATUS then shows the reset values where the RTL recaptures the last frame's status. The RTL gives either result, depending on when the core side drops its request, and the interface specification does not fix which one a fabric reset in that window gives.
comp_schedule.sv:66, stage2_valid not reset         all, seed 2     The compensator's clock is stopped during a core reset. The stale value is seen only in the launch cycle, with no writer credit and no queued group, and frame_start clears it.
projector.sv:161, loop_row_last not reset           control, seed 1 The projector clock runs during a core reset, because its gate is open while band_ready is low. The register takes the reset value of the stage before it at the first edge, and a core reset lasts at least 2 cycles.
comp_schedule.sv:290, luma_max_q loaded every cycle control, seed 1 The value is 4 * HEIGHT - 1 in every cycle of a frame.
comp_schedule.sv:290, luma_two stuck at 1 (cache 1) control, seed 1 Both words are read for every luma row. The window never selects the extra word, so only idle SRAM cycles for fill writes are lost. The workload run stays at 8.84 cycles per block.
comp_schedule.sv:297, chroma_two stuck at 1         control, seed 2 As luma_two, for the chroma rows of cache 0.
=================================================== =============== ==========================================================================================================================================================================================================================================================================================================================================

Results
-------

The figures before the change for ``--seed 2`` come from the mutated netlist of that draw, built with the testbench as first committed and run through all twelve runs. Every other figure is from a sign-off run. The bench time is the sum of the twelve runs in ``make bench``.

=================== ================ ================ ================ ================ ==========
testbench           all, seed 1      control, seed 1  all, seed 2      control, seed 2  bench time
=================== ================ ================ ================ ================ ==========
as first committed  24 of 30 (80 %)  17 of 20 (85 %)  28 of 30 (93 %)  18 of 20 (90 %)  2.4 s
with the new tests  26 of 30 (87 %)  17 of 20 (85 %)  28 of 30 (93 %)  19 of 20 (95 %)  3.0 s
=================== ================ ================ ================ ================ ==========

Coverage stayed at 100 % of lines and 99.7 % of branches. The new testbench has not been run on the netlists (gatesim), which needs the synthesized and final netlists.
