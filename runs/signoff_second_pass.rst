Second whole sign-off run
=========================

The second layout is the first one that the committed flow builds from the sources: the synthesis that keeps every RTL register as its own flop, repair at global route, detailed route, and the routed repair stage with port buffers, margins, antenna rounds and the database written before extraction. It was built in build/flow_b and judged there by `make FLOW_BUILD=build/flow_b SIGNOFF_RECORD=--record signoff` (the own checks beside the whole sign-off run, six cores), from the flow scripts of commit 5f03219, unchanged since.

The run ended with SIGNOFF FAIL after 98 minutes. Every check ran. The four failures (rtl, routing, antenna, drc) are the pending rows of the first run, under which nothing failed any more, so the rows were removed afterwards. What still fails (slack, clocks, electrical) is on the pending list, so the same layout judged with the corrected list would read SIGNOFF OPEN. That was not run again. The own clock-tree check failed and the other three own checks passed, so make ended with an error.

Flow figures
------------

================================ =============================== ===========================================
stage                            slow setup / hold (ns)          fast hold (ns)
================================ =============================== ===========================================
placed, ideal clocks             +0.009 / -0.656                 -0.273
clock tree                       -0.071 / +0.031                 +0.036
global route, before repair      -0.640 / -0.341                 -0.250
global route, after repair       -0.130 / +0.056                 +0.027
detailed route, extracted        -0.780 / -0.083                 -0.106
after the routed repair          +0.041 / +0.052                 +0.030
================================ =============================== ===========================================

The collision loop kept 3.45 ns of setup slack at placement (ideal clocks, build/flow_b/reports/place_timing.txt), against the 1.0 ns that the ECO needs. Synthesis gave 82,244 cells and 20,707 flops. Placement added 19,411 tie-high and 2,910 tie-low cells, one for each pin: the -max_fanout 8 that flow/place.tcl now gives repair_tie_fanout did not share tie cells, contrary to what commit 97568ec expected, and repair inserted 1,061 hold buffers after the tree, 74 at global route and 281 after routing (1,416 in all, against the plan's 800). The routed repair buffered 365 ports, fixed 182 slew, 20 capacitance and 19 fanout violations, resized 13 cells for setup, and routed every signal net again: no router violation and no antenna violation remained. The core is 3,301.0 x 2,196.2 um at 53.0 % starting utilization.

Sign-off
--------

============ ====== ==========================================================================================
check        result figure or failing items
============ ====== ==========================================================================================
lock         pass
design       pass
bench        pass   16 of 16 items
coverage     pass
mutants      pass   survivors as in the first run
gatesim      pass   12 runs on the synthesized and on the final netlist
size         pass
equiv        pass
rtl          pass   130 of 66,881 compare points rest on 20,000 random cycles (comp_geometry's pair_q and fraction registers)
structure    pass
crossings    pass
placement    pass
macros       pass
grid         pass
routing      pass   (its pending row from the first run had to be removed)
antenna      pass   (its pending row from the first run had to be removed)
power        pass   101 mW at the typical corner
ir           pass   VDD 0.14 %, VSS 0.07 %
drc          pass   98 minutes; density was not checked by the deck; SRAMs as black boxes
lvs          pass   SRAMs as black boxes
corners      pass
parasitics   pass
slack        open   setup -0.574 ns at func, slow corner (722 of 43,242 endpoints, TNS -120.8 ns); hold met
clocks       open   4 of 767 port registers up to 0.689 ns from the mean arrival (limit 0.5); clock pin slew 207 ps at the typical corner on 18 pins (limit 150)
electrical   open   slew over Liberty's limit at 161 pins at the slow corner (worst 3.84 ns against 2.51), SRAM output load 69 fF against 64 at two pins; every port now has a buffer
sdc          pass
constrained  pass
exceptions   pass
goals        pass   8.84 cycles per block against 9.0
record       n/a    15 figures written to runs/signoff.csv
============ ====== ==========================================================================================

Own checks
----------

================================== ======= ===================================================================
check                              result  figure
================================== ======= ===================================================================
clock insertion delay and skew     fail    2.074 to 3.801 ns to flops (1,269 pins over 3.0 ns), SRAMs 2.044 to 2.706 ns; clk_fabric 0.982 to 1.307 ns
scan shift through every chain     pass    8 chains of 2,491 or 2,492 flops on clk_core, one of 776 on clk_fabric
four-state reset, final netlist    pass    7,962 samples, no control output unknown
TopMetal2 spacing                  pass    no TopMetal2 in the block
================================== ======= ===================================================================

Worst path
----------

The worst setup path at sign-off (func, slow corner) runs from a cache tag register in the schedule to a window register of the same cache. Almost half of its delay is one weak gate that drives a long wire:

.. code-block:: text

   Fanout  Cap (fF)  Slew    Delay   Time
        2  139.9     0.726   0.839   3.469 v u_compensator.u_schedule.g_cache[1].tag_odd[3]$_DFF_P_/Q
        8  260.4     0.682   0.802   4.271 v fanout61029/X (sg13g2_buf_2)
        8   37.3     0.204   0.518   4.789 v place34803/X (sg13g2_buf_1)
        2  258.3     3.809   2.957   8.292 ^ _073937_/Y (sg13g2_o21ai_1)
        8   73.1     0.726   0.905   9.197 v _073938_/Y (sg13g2_inv_4)
        8   61.1     0.392   0.497  11.397 ^ place27018/X (sg13g2_buf_1)
                                    11.401 ^ u_compensator.g_cache[1].u_window.rows[1][70]$_DFF_P_/D
                                    -0.574   slack (VIOLATED)

The slew at that gate's output is over Liberty's limit of 2.51 ns, so the net is among the electrical check's 161 pins. Why the routed repair's repair_design, run with a 20 % slew margin on nominal extraction, left it in place was not established.

Causes
------

The project's extraction in the routed repair stage read +0.041 ns of setup slack where sign-off read -0.574 ns. Sign-off times the slow corner with the extraction rules' capacitance times 1.12 ("IHP_rcx_patterns.rules is nominal only"), while the stage extracts at nominal. The repair stage should extract with the same scaling, or repair to a margin of the same size.

The slowest clock arrivals and the worst clock slew (0.948 ns at the slow corner, at the input of a buffer behind a copy of an inferred clock gate) are at the compensator's cache store registers in the south corners, far from the core centre where the tree starts. The slow data pins are mostly inputs of gates driven across the same regions.
