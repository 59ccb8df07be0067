Eighth routed layout
====================

This layout is the base of one `make signoff SIGNOFF_RECORD=--record` from a clean checkout of commit 1d8dc7b in an empty build folder, started at 01:22. The checkout was fast-forwarded twice while the run went on, each time to a commit that changes nothing the run had still to read for the base:

- at 03:20, during the base's routed repair, to commit e33522f, which adds the ECO stage's second step (flow/eco_repair.tcl) and changes only flow/eco.mk and the specification besides;
- at 04:38, after the base's sign-off had read its electrical and clocks checks and before the ECO's sign-off started, to commit 0ea0224, which removes the electrical and clocks rows of both revisions from the pending list and adds records.

Every base stage therefore ran with the scripts of commit 1d8dc7b, which are those of 0ea0224, and the ECO stage and its sign-off with those of 0ea0224. Against the seventh layout the flow has three changes: the tree stage moves channel registers to a leaf in their channel (commit 0c444ef), the routed repair takes up to three passes (commit 973a4c7), and it buffers at its driver every net with a load pin over its slew limit on the extraction (commit 3c1469f).

Stages
------

=========================== ================================ ============================ ==========
stage                       setup, slow (ns)                 hold, slow / fast (ns)       other
=========================== ================================ ============================ ==========
floorplan                                                                                 core 3,300.48 x 2,196.18 um, die 3,320.96 x 2,218.86 um, 53.7 %
placement                   -0.109 (TNS -3.9)                (ideal clocks)               loop +3.301 ns
clock tree, after repair    -0.011 (TNS -0.02)               +0.050 / +0.050              15 channel registers moved to a leaf in their channel, 15 left outside
global route, before repair -0.680 (TNS -774.4)              -0.215 / -0.061              overflow 0
global route, after repair  -0.046 (TNS -0.08)               +0.005 / +0.013              overflow 0
detailed route              -0.621 (TNS -32.9)               -0.075 / -0.095              331 slew and 3 capacitance pins over
routed repair, pass 1       +0.325 (TNS 0)                   +0.140 / +0.043              129 nets buffered at the driver, 847 cells added or resized; 1 slew and 1 capacitance pin over
routed repair, pass 2       +0.329 (TNS 0)                   +0.127 / +0.046              5 nets buffered at the driver, 56 cells added or resized; no pin over
=========================== ================================ ============================ ==========

The stages up to global route repeat the trial of commit 0c444ef on the seventh layout's placement exactly. The base flow ran from 01:22 to 03:53, the routed repair taking 82 minutes for its two passes. The second pass started with one pin over, bank 2's B_ADDR[6] at 0.61 ns, and buffered its net. The collision loop reads +2.935 ns on the repair's extraction at the slow corner (from bank 3's new_word to wr_q).

Base sign-off
-------------

The sign-off run on the base read the pending list of commit 1d8dc7b, which still held the electrical and clocks rows of the seventh layout. It ended::

    SIGNOFF FAIL quiraing_ecu (not signed off): 26 passed; failed: clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Each of the two checks failed on one item only, the stale row:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 654 s
           fail pending/*: nothing fails under the pending row quiraing_ecu:electrical: remove the row
   FAIL  clocks       16 of 17 items passed, 1024 s
           fail pending/*: nothing fails under the pending row quiraing_ecu:clocks: remove the row

Every slew, capacitance and fanout item passed in both modes at all three corners. The worst slew is 0.529 ns at bank 6's A_DIN[9] against 0.595 ns at the slow corner, and the worst fanout 3. The register clock pins read at most 89.3 ps at the typical corner against 150 (175.6 ps on the seventh layout), and the port registers lie within 0.311 ns of the mean arrival. Every other check passed: slack (setup +0.32881 ns, hold +0.046148 ns, worst over both modes and all corners), goals (die area 7.3687 mm2, 8.84 cycles per block), IR drop (VDD 0.219 %, VSS 0.064 %), power (141.9 mW at the workload), DRC (107 minutes), LVS, routing, antenna, grid, parasitics, equivalence, rtl, mutants, coverage, bench and gatesim.

The base is therefore not signed off by this run, although no check found a miss on its layout. The rows had been kept because no whole run had yet covered the fixes. They were removed at 04:38. A whole sign-off run with the list of commit 0ea0224 was not repeated on this build, since it takes about 110 minutes with up to 25 GB and could not run beside the ECO's. Only the two checks were run again, on the same build with that list, in an output folder of their own (``signoff run signoff/quiraing_ecu.toml --only electrical,clocks``)::

    PASS  electrical   19 of 19 items passed, 358 s
            note: antenna diodes count as capacitance, and not as fanout
    PASS  clocks       16 of 16 items passed, 1118 s
    SIGNOFF PARTIAL quiraing_ecu (not signed off): 2 passed; not run: lock, design, ...

The flow's own reading of fanout counts antenna diodes as loads and showed five drivers over 8 (one sg13g2_buf_8 with three cells and eight diodes). The sign-off command's fanout check counts the diodes as capacitance and not as fanout, as its note says, and read at most 3. A change to the routed repair that removed the diodes between passes was made on that reading and reverted (commit b52b9c4).

Own checks
----------

Scan shift (all nine chains, 20,707 scan flops), the four-state reset check (7,962 samples, none unknown) and TopMetal2 spacing (no TopMetal2 shape) passed. The clock tree report failed on insertion delay, the listed miss:

.. code-block:: text

   clock       kind    pins      min     mean      max     skew  latest
   clk_core    flop   19931    2.030    2.676    3.348    1.318  u_compensator.g_cache[1].u_store.odd_data_q[41]$_DFF_P_/CLK
   clk_core    sram      24    1.913    2.081    2.393    0.479  u_compensator.g_cache[1].u_store.u_odd.u_macro/A_CLK
   clk_fabric  flop     776    0.603    1.135    1.269    0.666  u_ahb_regs.committed_config[149]$_DFF_PN0_/CLK
   pins over the 3.0 ns limit: 513

The latest register is the same as on the seventh layout, and 74 fewer pins are over.

The ECO on this layout
----------------------

The ECO stage ran beside the base's sign-off, from 04:05 to 04:55. It rewired 115 spares and changed 173 cells, 182 with the antenna diodes, with no base cell resized. The loop read +2.956 ns at the ECO's global route and +0.416 ns after extraction, with setup +0.329 ns and hold +0.143 / +0.047 ns. The new second step read the change's extraction and found no pin over its slew or capacitance limit, so it left the layout as it was.

The ECO's sign-off run (signoff/quiraing_ecu_eco.toml, pending list of commit 0ea0224) ran from 05:38 to 07:35 and ended::

    SIGNOFF PASS quiraing_ecu_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

It read setup +0.32881 ns and hold +0.047324 ns, worst slew 0.557 ns at bank 0's A_DIN[10] against 0.595 ns, register clock slew 89.3 ps at the typical corner, port registers within 0.310 ns of the mean arrival, 173 changed cells by its count (added, with none resized or moved), IR drop 0.219 % (VDD), 142.0 mW at the workload and 8.85 cycles per block. DRC took 113 minutes. The frozen check passed. The ECO's own checks passed scan shift, the reset check, TopMetal2 spacing and the check that no flop was added (20,707 in both netlists), and failed clock insertion with the base's figures (3.348 ns, 513 pins over), the listed miss.

Hand-off views
--------------

The views of both revisions were built and checked by `make handoff` and `make handoff-eco` in the same checkout while the sign-off runs went on (05:00 to 05:50), so that the make run's last step found them built. For both revisions every clock-to-output arc grows from the fast to the slow corner (229 pins), the 215 setup arcs of each model agree with the layout within 0.01 ps at each corner, and the SDC files time the layout with setup +0.329 ns in the func mode.
