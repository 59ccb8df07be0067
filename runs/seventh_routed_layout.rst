Seventh routed layout
=====================

This layout is the base of the whole `make signoff` from a clean checkout of commit 33432f6 in an empty build folder (``make signoff SIGNOFF_RECORD=--record``, started at 17:05). At 17:50, during placement, the checkout was fast-forwarded to commit 9ccde83, which changes only the hand-off check and the records, so every stage ran with the scripts of 9ccde83. It is the first layout made by one run from an empty build folder since the fifth. Against the sixth layout it changes one thing: the floorplan holds the core at the specification's outline instead of sizing it from the cell area.

Stages
------

=========================== ================================ ============================ ==========
stage                       setup, slow (ns)                 hold, slow / fast (ns)       other
=========================== ================================ ============================ ==========
floorplan                                                                                 core 3,300.48 x 2,196.18 um, die 3,320.96 x 2,218.86 um, 53.7 %
placement                   -0.109 (TNS -3.9)                (ideal clocks)               loop +3.301 ns
clock tree, after repair    -0.011 (TNS -0.02)               +0.050 / +0.050              963 hold buffers, 114 port delay cells
global route, before repair -0.676 (TNS -774.4)              -0.220 / -0.063              overflow 0
global route, after repair  -0.046 (TNS -0.08)               +0.018 / +0.014              overflow 0
detailed route              -0.698 (TNS -40.1)               -0.094 / -0.103              0 violations, 6 antenna nets
routed repair, pass 1       -0.098 (TNS -0.74)               +0.157 / +0.042              124 nets buffered for slew, 846 cells added or resized
routed repair, pass 2       +0.074 (TNS 0)                   +0.153 / +0.047              6 nets buffered for slew, 41 cells added or resized
=========================== ================================ ============================ ==========

The base flow ran from 17:05 to 20:45; the routed repair took 100 minutes for its two passes. The finish stage found no load pin off its net's RC tree, so no bridge was added. Synthesis gave 91,389 cells, as for the sixth layout.

Base sign-off
-------------

The sign-off run on the base (with the pending list of commit 33432f6, which holds only the clock insertion row) read:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 418 s
           fail slew/func/slow_1p08V_125C: 4 pins over; worst u_projector.g_bank[7].u_loop.u_bank.u_macro/B_ADDR[2] 0.6481 ns (at most 0.5952), u_projector.g_bank[7].u_loop.u_bank.u_macro/B_ADDR[3] 0.626 ns (at most 0.5952)
   FAIL  clocks       14 of 16 items passed, 812 s
           fail slew/func/typ_1p20V_25C: 175.58 ps (at most 150), u_hole_filler.slot_entry[12]$_DFF_P_/CLK; 3 of 20707 pins over

The same two items failed in the shift mode, and the run ended with::

    SIGNOFF FAIL quiraing_ecu (not signed off): 26 passed; failed: clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed: goals (die 7,368,750 um2 against 7,370,000, with the core at the outline), slack (39 items: setup +0.07399 ns and hold +0.04704 ns worst over both modes and all corners), parasitics, DRC (the kit's deck, 78 minutes), LVS, routing, antenna, grid, IR drop, equivalence, rtl, mutants, coverage, bench and gatesim. Workload power is 141.9 mW. The collision loop reads +2.978 ns on the routed repair's extraction at the slow corner (from bank 3's new_word to wr_q). The project's own checks passed scan shift (all nine chains, 20,707 scan flops), the four-state reset check (7,962 samples, none unknown) and TopMetal2 spacing (no TopMetal2 shape).

Slew at four SRAM address pins. The four pins are B_ADDR[2] and B_ADDR[3] of bank 7 (0.648 and 0.626 ns) and B_ADDR[6] and B_ADDR[2] of bank 2 (0.625 and 0.603 ns), against the SRAM's 0.595 ns. Bank 7's two address bits are driven straight from the loop's ``cell_addr`` inverters (sg13g2_inv_1), each loading the SRAM pin, the bypass compare and a register. The flow's extraction after the second repair pass reads the same four pins. The routed repair ends once setup and hold are met, and each pass routes every signal net again, so the second pass's new route was never checked for slew. Fix (commit 973a4c7): a pass also follows when a slew or capacitance pin is over after the extraction, up to three passes.

Clock slew at three register clock pins at the typical corner. The three pins hang on one leaf buffer of an inferred gate's clone tree (``clkbuf_3_6__f__120953__clone136_clock``, sg13g2_buf_16 at 1,639 x 1,814 um). The buffer drives six hole filler registers: three beside it and three 190 um to the north at 1,538 to 1,697 um. The tree builder's 60 um cluster diameter did not hold on this small clone net, whose registers span up to the 600 um clone limit. Not fixed in this session.

Clock insertion
---------------

The project's clock tree report on the routed extraction read 2.052 to 3.348 ns to the flops at the slow corner, 587 flop clock pins over 3.0 ns (1,218 on the sixth layout), SRAMs 1.950 to 2.412 ns, clk_fabric 0.606 to 1.266 ns, worst clock slew 0.384 ns at the slow corner.

The ECO on this layout
----------------------

The ECO stage ran beside the base's sign-off. It rewired 115 spares and changed 173 cells, 182 with the antenna diodes, within the budget of 200. No base cell on the loop was resized: timed on the base's extraction with the changed nets not yet routed, no loop path was under 1.0 ns, the stage's threshold for resizing. The loop read 2.731 ns at the ECO's global route. After extraction the loop read +0.502 ns, setup +0.074 ns and hold +0.047 ns at the fast corner.

The ECO's sign-off run (signoff/quiraing_ecu_eco.toml, pending list of commit 33432f6) read::

    SIGNOFF FAIL quiraing_ecu_eco (not signed off): 27 passed; failed: clocks, electrical; not applicable: lock, rebuilt, levels, faults, record

It failed on the base's two misses, the clock pins unchanged (the tree is frozen) and the address pins worse: bank 7 B_ADDR[2] at 0.699 ns and B_ADDR[3] at 0.657 ns, against 0.648 and 0.626 ns in the base. The ECO stage does not repair slew, so the base must leave margin on those pins. The frozen check, goals (173 cells by sign-off's count), slack, DRC, LVS and the rest passed, and workload power is 142.0 mW. The ECO's own checks passed scan shift, the reset check, TopMetal2 spacing and the check that no flop was added (20,707 flops in both netlists), and failed clock insertion with the base's figures.

Hand-off views
--------------

The make run's last step built the views of both revisions and read them back (22:25, 5 hours 20 minutes after the start). The hand-off check, which since commit 16d952f times each model's setup arcs against the layout at its own corner, passed for both: clock-to-output arcs grow from fast to slow at all 229 pins, the 215 setup arcs agree with the layout within 0.01 ps at each corner, and the SDC files read setup +0.074 ns in the func mode. The make target exited with an error, from the sign-off failures and the clock insertion check.

Trial of the two fixes
----------------------

A trial ran the flow from this run's placement with the scripts of commit 0c444ef (the tree stage change and the routed repair in up to three passes), in a checkout of its own, from 20:24 to 23:20, and then the sign-off command on its layout with ``--only electrical,clocks,slack`` in a separate output folder.

=========================== ================================ ============================ ==========
stage                       setup, slow (ns)                 hold, slow / fast (ns)       other
=========================== ================================ ============================ ==========
clock tree, after repair    -0.011 (TNS -0.02)               +0.050 / +0.050              15 channel registers moved to a leaf in their channel, 15 left on a leaf outside (no sibling with room)
global route, after repair  -0.046 (TNS -0.08)               +0.005 / +0.013              overflow 0
detailed route              -0.639 (TNS -37.2)               -0.078 / -0.097              332 slew and 4 capacitance pins over
routed repair, pass 1       +0.313 (TNS 0)                   +0.133 / +0.044              2 slew and 1 capacitance pins over
routed repair, pass 2       +0.285 (TNS 0)                   +0.122 / +0.043              2 slew pins over
routed repair, pass 3       +0.328 (TNS 0)                   +0.121 / +0.041              4 slew pins over
=========================== ================================ ============================ ==========

The three hole filler registers moved from the leaf south of the line buffers' channel to the sibling leaf inside it. The sign-off command read ``clocks 16 of 16 items passed`` (typical-corner clock slew and port skew) and ``slack 39 of 39 items passed``, but electrical failed on the same kind of pins::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst u_projector.g_bank[7].u_loop.u_bank.u_macro/B_ADDR[2] 0.6574 ns (at most 0.5952), u_projector.g_bank[7].u_loop.u_bank.u_macro/B_ADDR[3] 0.6403 ns (at most 0.5952)

The extra passes did not help. Bank 7's B_ADDR[2] and B_ADDR[3] stayed over through all three, behind the loop's ``cell_addr`` inverters (sg13g2_inv_1), and A_DIN[8] of both line buffers (one sg13g2_buf_2 across both macros) joined them in the last route. repair_design judges these nets on its own estimate, which misses the routed detour, so it never acts on them. The routed repair therefore now also buffers, at the driver, every net with a load pin over its own slew limit on the extraction. Before this change only nets over 2.0 ns at the driver were buffered. Five register clock pins of the hole filler stay on a leaf outside the channel, because the sibling inside already drives 8 registers. They read 87 ps in the seventh layout.

A one-pass probe of the new rule (commit 3c1469f, with the pass count set to one in a copy of the script outside the repository) ran on the trial's repaired layout from 23:20 to 00:04. Because it started from a repaired database, its port buffering ran a second time and added 264 output buffers, so its cell count (270) is not that of a real pass. It buffered four nets at their drivers, among them bank 7's two address nets and the line buffers' A_DIN[8] net, and held setup at +0.289 ns and hold at +0.116 / +0.045 ns. Those pins were clear after the reroute. The new route left A_DIN[6] of both line buffers at 0.61 ns against 0.595, on a net that one sg13g2_buf_2 drives across both macros. In the stage, the next pass takes such a net up. The probe did not run that pass, and no sign-off has run on the rule.

The ECO on the trial's layout
-----------------------------

The ECO stage of commit 1d8dc7b ran on the trial's repaired layout (with its three passes, before the buffering rule) on 4 threads. It rewired 115 spares and changed 173 cells, 179 with the antenna diodes. Setup read +0.328 ns, hold +0.134 / +0.041 ns and the loop +0.462 ns. The sign-off command with ``--only electrical,clocks,slack,frozen`` passed frozen, slack and clocks, and failed electrical on the trial's own address pins, now worse::

    fail slew/func/slow_1p08V_125C: 4 pins over; worst u_projector.g_bank[7].u_loop.u_bank.u_macro/B_ADDR[2] 0.7031 ns (at most 0.5952), u_projector.g_bank[7].u_loop.u_bank.u_macro/B_ADDR[3] 0.6625 ns (at most 0.5952)

The address net itself did not change: 26.2 fF in both extractions, with the same pins. Its driver, the ``cell_addr`` inverter (sg13g2_inv_1), takes its input from an sg13g2_a21oi_1 whose net the router moved while it routed the changed nets beside it, from 75.5 to 87.4 fF. The inverter's input slew rose with it, and its output slew too. Any pin near its limit in the base can go over in the same way, so the ECO stage now has a second step (commit e33522f). It reads the layout as the change wrote it, with the change's own extraction, buffers at the driver every net with a pin over its slew or capacitance limit, and reroutes only those nets.

On the trial's ECO the step found three nets (bank 7's B_ADDR[2] and B_ADDR[3], and the line buffers' shared A_DIN[8]) and placed three sg13g2_buf_8, with no antenna diode, in 16 minutes. Setup, hold and the loop were unchanged, and the step's extraction showed no pin over. The sign-off command on that layout with ``--only electrical,clocks,slack,frozen,goals`` passed electrical (19 of 19 items), clocks, slack and frozen, and counted 176 changed cells. Its goals check stopped with an error because a partial run measures neither the workload figure nor the die area.
