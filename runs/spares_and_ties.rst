Spare gates, tie repair and the free scan enable
================================================

A trial of the clock tree and routing on the placement of commit 66d3b7c found three faults of the placed design besides the power grid (pdn_rail_straps.rst): a single tie-low net with 2,794 loads (the SRAMs' tied BIST and mask pins among them), an unbuffered scan_en with 8,053 loads, and no spare gates for the ECO.

- repair_tie_fanout now gives tie cells their own loads after global placement. It inserted 2,918 sg13g2_tielo and 19,072 sg13g2_tiehi. Most tie-high cells drive the reset pins of flops that have no reset in the RTL, because every flop of the kit has one. A -max_fanout of 8 changed nothing, so the option was dropped.
- scan_en and scan_mode are set free of case analysis right after the SDC is read in the flow, so that repair_design buffers their nets and shift paths get hold repair. Sign-off still holds them by case analysis in each mode.
- 168 spare gates (NAND2, NOR2, INV, AOI21, XOR2 and MUX2), 42 in each of the four bank channels, are placed after global placement with their inputs on tie-low cells, one tie cell for two gates. They and their tie nets are dont_touch, and their supplies are connected before that, because global_connect leaves dont_touch instances alone.

.. code-block:: text

   [INFO RSZ-0042] Inserted 2918 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 19072 tie sg13g2_tiehi instances.
   spare gates 168 in 4 bank channels
   clk_core   setup slow endpoints  40669  WNS   -0.034 ns  TNS     -0.383 ns
   collision loop setup slow  WNS    3.274 ns
   Design area 4061706 um^2 57% utilization.
   checked 14 macros, 9 chains with 20344 flops, 0 failures

=================== =============== ===============
item                66d3b7c         46c4816
=================== =============== ===============
setup WNS / TNS     -0.018 / -0.078 -0.034 / -0.383
loop slack          3.158 ns        3.274 ns
placed area         3.88 mm2        4.06 mm2
spare gates         none            168
=================== =============== ===============

The 19,072 tie-high cells add 0.10 mm2 and would be avoided by giving the flops without reset a reset in the RTL or by a shared, buffered tie net. That is open. The clock tree and routing of this placement have not been run yet.
