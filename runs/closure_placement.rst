Closure trials: sign-off RC, cache placement, ties and the tree
===============================================================

The second sign-off run read -0.574 ns of setup where the flow's routed repair had read +0.041 ns. Every stage now estimates and extracts as sign-off does: the platform's layer values and the kit's extraction rules, with capacitance times 1.12 at the slow corner and times 0.88 at the fast corner and resistance unchanged (flow/parasitics.tcl). The flow's own extraction of the second routed layout matched sign-off's typical SPEF net for net (median and mean ratio 1.000 for capacitance and resistance over 122,339 nets), so the scale was the whole difference.

The trials below start from the synthesis, scan and floorplan of that layout and change placement and the tree. Setup is at the slow corner, hold at both, on the stage's own parasitics with sign-off's scale.

Cache logic and its channel
---------------------------

The worst path of the second run ran from a tag register to a window register of cache 1 through an o21ai_1 driving 258 fF at 3.84 ns of slew. The driver sat in the channel between the cache's two SRAMs (y = 299 um) and its loads above the upper SRAM (y = 537 to 563 um), so the routed net left the channel at its end and came back over 800 um. The 161 slew misses of that run were nets of the same kind. repair_design had buffered them on placement estimates, which measure the bounding box (29 x 264 um) and not the route round the macro.

Three ways of keeping the cache logic on the channel's open side were tried:

============================== ================================================================ ==========================================
trial                          tool lines                                                       result
============================== ================================================================ ==========================================
fences, channel and side box   [ERROR GPL-0307] RePlAce divergence detected                     fails; the placer takes a region's
                                                                                                bounding box (1,631,483 um2) with 2,261,929
                                                                                                um2 of fixed area in it, utilization
                                                                                                -76.659 %
fences, density 0.58           [ERROR GPL-0307] after [WARNING GPL-0302] Target density 0.6000  fails the same way
                               is too low for the available free area
blockage above each pair       cache 0 shadow: 160.1 514.0 834.6 1138.4                         placed, -0.063 ns; global route failed in
during global placement        [ERROR GRT-0232] Routing congestion too high                     hold repair
============================== ================================================================ ==========================================

With the whole space above both pairs blocked, the cache logic packed the south middle to 69 % cell density (437,073 um2 of 629,355 um2 between the pairs, 60 % at the channel mouths), and the hold buffers that global route asked for overflowed it. Leaving open the 300 um above each pair next to its inner end, where the detour is short, failed in the same step. The blockage was dropped, and the cache logic is placed freely again. Its long nets are left to the repairs on global-route and extracted parasitics, which see the route round the macro.

================================= ============ ============ ================ ===================== ==========
placement (same tree)             placed (ns)  loop (ns)    after tree (ns)  global route (ns)     overflow
================================= ============ ============ ================ ===================== ==========
whole space above the pairs       -0.063       3.260        -0.313           -1.093 before repair  GRT-0232
300 um at the inner end open      -0.042       2.768        -0.778           -1.323 before repair  GRT-0232
no blockage                       +0.023       2.903        -0.715           -0.847 after repair   0
================================= ============ ============ ================ ===================== ==========

Global route after repair is the figure that detailed routing started from. Its worst path runs from a compensator register through 30 levels to the enable of an inferred clock gate, where a nor2_1 drives the enable at 2.09 ns.

Ties and SRAM outputs
---------------------

repair_tie_fanout had left one tie cell on each of about 22,000 pins. Placement now groups the loads in 20 um bands, west to east, up to eight within 40 um, on one tie cell: 22,321 loads on 3,594 tie cells. Every SRAM output drives one sg13g2_buf_2 at its pin (576 buffers), since two DOUT pins had reached 69 fF against 64 fF.

Clock tree
----------

A first rework moved every tree buffer to the centre of its loads after the tree was built. It cut the latest arrival at the tree stage from 3.27 to 2.94 ns on the old placement, but on the new placement the repair after the tree stopped at -1.311 ns (TNS -811.3), against -0.313 ns (TNS -2.8) with the tree as it was. It was dropped. A leaf-level rework (gate clones of at most six registers, buf_4 clusters of eight) read 2.38 to 2.82 ns and 145 ps of typical clock slew, but 8,411 gate clones on the enable nets left setup at -10.6 ns before repair, and it was not taken either.

The tree kept is the one of the second run, with one change: a tree buffer whose loads all lie in one macro channel is moved into the channel (150 buffers). In the second run such buffers stood above the cache pairs, and their routed nets ran round the macros at four times their length, which added about 1 ns at the cache registers.

=============================== ========== ========== ========== ============= ===================
tree, on the blocked placement  min (ns)   mean (ns)  max (ns)   over 3.0 ns   setup after repair
=============================== ========== ========== ========== ============= ===================
buffers moved to their loads    2.017      2.622      2.927      0             -1.311 ns
second run's tree, channel move 2.258      2.806      3.400      1,175         -0.313 ns
=============================== ========== ========== ========== ============= ===================

The insertion figures are slow-corner placement estimates (scripts/clock_tree_report.tcl on the tree stage's database).
