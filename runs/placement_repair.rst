Clock gates in synthesis and timing repair at placement
=======================================================

The first placement of the full RTL (first_placement.rst) had 121,808 cells and missed setup by 1.62 ns. Two changes followed.

Clock gates
-----------

Every register that holds its value was mapped to a flop with a feedback mux, because the kit has no enable flop. Yosys's clockgate pass now replaces each group of at least four flops that share an enable with one sg13g2_slgcp_1, and the scan stage connects the SCE pin of each inferred gate to scan_en, so every gated flop still shifts. The same RTL then synthesized to 80,956 cells (4,774 of them ABC buffers, removed again at scan) and 3.58 mm2 with the SRAMs, against 121,786 cells and 3.94 mm2 before.

.. code-block:: text

   scan flops 20344
   clock gates tied to scan_en 794

The placed worst path then ended at the enable of a tag clock gate in the compensator's lookup (u_compensator.g_lookup[1].u_lookup.tag[5]), through a chain of ten sg13g2_buf_1 that the placer's repair had built on a net of high fanout:

.. code-block:: text

   clk_core   setup slow endpoints  40669  WNS   -1.132 ns  TNS   -281.279 ns

Repair at placement
-------------------

repair_timing -setup after repair_design, with no margin, resized 16 gates and added one buffer on a copy of that database, and the placed worst slack went to +0.10 ns. The step is now part of flow/place.tcl. The full rerun gave:

.. code-block:: text

   clk_core   setup slow endpoints  40669  WNS   -0.018 ns  TNS     -0.078 ns
   clk_core   hold  slow endpoints  40669  WNS   -0.650 ns  TNS   -157.368 ns
   clk_core   hold  fast endpoints  40669  WNS   -0.271 ns  TNS    -56.741 ns
   clk_fabric setup slow endpoints   1529  WNS    3.529 ns  TNS      0.000 ns
   collision loop setup slow  WNS    3.158 ns

=================== ============ ============ ============
run                 cells        WNS (ns)     TNS (ns)
=================== ============ ============ ============
no clock gates      121,786      -1.623       -3101.2
clock gates         80,956       -1.132       -281.3
and repair_timing   80,956       -0.018       -0.078
=================== ============ ============ ============

The placed setup slack is within the 0.44 ns (5 % of the period) that the trial netlist allows. The hold misses are the SRAM input hold, which hold repair after the clock tree must cover. The clocks are still ideal, so the clock gates' enables will lose the delay of the branch behind each gate once the tree is built, and the collision loop's 3.16 ns does not yet count the SRAMs' early clock. Neither has been measured.
