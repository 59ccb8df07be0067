Repair at global route
======================

Global route on the 120 um cache-channel floorplan had no overflow, but its parasitics showed setup and hold misses that the clock-tree stage had not seen. The stage now repairs on global-route parasitics before antenna repair: repair_design, then setup repair to zero margin and hold repair with the 0.05 ns margin at both corners. After each repair the moved cells are legalised and only the nets that changed are routed again (global_route -start_incremental and -end_incremental), and any overflow fails the stage.

Results
-------

Run on commit f92dba6 (build/flow/reports/groute.txt):

=================== ========================= =========================
corner              before repair             after repair
=================== ========================= =========================
slow, setup         -0.712 ns (TNS -185.2)    -0.193 ns (TNS -3.80)
slow, hold          -0.405 ns (TNS -7.27)     -0.095 ns (TNS -0.135)
fast, setup         +2.732 ns                 +2.733 ns
fast, hold          -0.305 ns (TNS -9.33)     -0.030 ns (TNS -0.048)
=================== ========================= =========================

repair_design added 108 buffers on 83 nets (42 slew, 35 fanout and 6 capacitance violations). Setup repair reached +0.003 ns on its own estimate with 157 resized cells, 30 buffers and 34 pin swaps. The worst endpoint after the incremental route is the enable pin of an inferred clock gate in the compensator (_090354_/GATE, -0.19 ns), through 30 levels of NAND logic. The worst hold endpoints are scan data pins behind late clock branches and the DIN pins of the cache SRAMs. Overflow stayed at zero, and antenna repair inserted 216 and then 11 diodes.

The stage took about 26 minutes at four threads, against 3 minutes without repair. Detailed routing was started on this database, since setup reads about 0.6 ns worse on global-route parasitics than after extraction, and a stage after detailed routing now repairs on extracted parasitics.
