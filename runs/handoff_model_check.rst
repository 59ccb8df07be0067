Hand-off model check on the sixth layout
========================================

The hand-off check of the sixth layout (commit 6508fff, views built at c759ee0) failed on one arc. It held every clk_core setup arc of the three Liberty models to a corner order, and the rise setup of start read:

======== ============ ================= ================ ========== ===========
corner   data delay   clock latency     library setup    sum        model
======== ============ ================= ================ ========== ===========
fast     0.66835      1.05134           0.13616          -0.24683   -0.24683
typical  1.06679      1.52203           0.22239          -0.23285   -0.23285
slow     1.76480      2.36024           0.36233          -0.23311   -0.23312
======== ============ ================= ================ ========== ===========

The first three columns come from report_checks on the layout, one corner loaded a session, from the port at an ideal edge with no input delay and no derate, to the worst endpoint (frame_count[25] at fast, frame_count[5] at typical and slow). They reproduce each model value to 0.01 ps, so write_timing_model forms a setup arc as data delay minus the capturing register's own clock latency plus its setup, with no OCV derate, no uncertainty and no use of the -reference_pin input delay. Rewriting the models from the same constraints gave identical files. The order is therefore the layout's own: from fast to slow, data delay plus setup grows 1.60 and 2.64 times, the clock latency 1.45 and 2.25 times. No corner's delays reached another corner's model.

Because the models carry no derate, their input setup arcs are optimistic against the block's own sign-off with 5 % OCV. For the rise arc, in ps at fast, typical and slow:

================= ====== ======== ======
port              fast   typical  slow
================= ====== ======== ======
start             86     129      206
vec_rvalid        56     81       127
vec_rdata[48]     53     77       121
ref_rdata[92]     66     95       148
ref_rvalid        93     142      233
hwdata[14]        27     40       61
hready            39     58       93
================= ====== ======== ======

The integration notes tell the chip to apply its own derate to the models.

Change
------

The check keeps the corner order for clock-to-output arcs, which add delays only. Each setup arc is instead timed again on the layout at its own corner, the way the model forms it, and must agree within 2 ps. rst_core_n, bounded by set_max_delay, reads up to 1.2 ps off; its cause was not found.

====================================== ========================== ==============================================================================
input                                  old check                  new check
====================================== ========================== ==============================================================================
sixth layout's views                   fails (start out of order) passes: 215 of 215 arcs at each corner, largest difference 0.94, 1.01, 1.21 ps
same views with the slow model as fast fails (output order)       fails (output order, and 215 setup arcs off by up to 915 ps)
====================================== ========================== ==============================================================================

The check now loads the routed database with all three corners (4.6 minutes and 2.8 GB on the sixth layout). Hold arcs and clk_fabric setup arcs are not compared; some clk_fabric setup arcs are out of corner order too (hwdata[12] by 13.6 ps).
