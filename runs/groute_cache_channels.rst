Global route at the cache pairs
===============================

Global route of the current placement (new power grid, tie repair, spare gates) with the kept clock tree stopped with overflow in every run. The stage keeps the congested database and its congestion report and then fails, so detailed route was not started.

Cause
-----

The first run used the layer adjustments of the earlier flow (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15) and ended after its 50 extra iterations:

.. code-block:: text

   Metal2          425735        188310           44.23%             0 /  3 / 444
   Metal3          823926        344473           41.81%            10 /  0 / 719
   Metal4         1030845        187487           18.19%             1 /  3 / 2249
   Metal5         1437829        256445           17.84%             7 /  0 / 245
   Total          3718335        976715           26.27%            18 /  6 / 3657
   [WARNING GRT-0115] Global routing finished with congestion.

The layers were a quarter used, and 3,331 of the 3,657 overflow lay in gcells of zero capacity, all of them over the four cache macros. The SRAM views block Metal1 to Metal4, so nothing can run north and south across a macro. A picture of the overflow gcells over the macro outlines showed vertical lines across the whole height of the upper west cache and a cluster at the inner mouth of each cache channel, and nothing at the banks or line buffers.

Each cache pair stands flush with the west or east edge of the core, so its 80 um channel opens only towards the middle of the core. Placement put 2,445 cells into the two channels (1,659 of them from the two u_store instances) and other u_store registers north of the upper macro. 280 nets join a cell in a channel to a cell north of the cache pair beside it, for example:

.. code-block:: text

   _011344_: driver at (378, 258) in the channel, loads at (377, 493) north of the pair
   u_compensator.even_word[24]: u_store registers in the channel, gates north of the pair

Such a net either crosses the macro through zero-capacity gcells or detours up to 1.6 mm through the channel mouth, which then overflows too.

Fixes tried
-----------

A region adjustment of 0.15 on every layer over the seven channels between facing macros (set_global_routing_region_adjustment) made the tool report negative reductions and resources 40 times the original, and the overflow rose to 14,233. It was removed.

Lower adjustments on the lower layers (Metal2 0.5, Metal3 0.3) gave the channels more tracks and halved the overflow. The rest is still over the macros:

=================================================== ============== ================= ===========
run                                                 total overflow in zero capacity  run time
=================================================== ============== ================= ===========
Metal2 0.65, Metal3 0.5                             3,657          3,331             10 min 40 s
Metal2 0.5, Metal3 0.3                              1,691          1,469             11 min 13 s
as above, scratch floorplan with a 40 um gap        617            445               10 min 37 s
=================================================== ============== ================= ===========

In the second run the overflow lies at the west pair (1,370) and the east pair (320), on 94 nets. Adjustments cannot reach it, since the capacity over a macro is zero.

Change needed in the front of the flow
--------------------------------------

The cache store logic must not be split across the upper cache macro. flow/place.tcl should keep cells out of a strip above each upper cache macro (a placement blockage as wide as the macro), or hold the two u_store instances to their channel and the area at its mouth. Alternatively the floorplan can leave a routing gap between each cache pair and the outer core edge, so that the channel opens at both ends and such nets pass around the macro. Either change belongs to the placement or floorplan scripts.

A scratch floorplan tested the second change. Its copy of the floorplan script moved each cache pair 40 um in from the outer core edge and put a hard placement blockage over the gap, and the unchanged power grid, placement, clock tree and global route scripts followed (Metal2 0.5, Metal3 0.3):

.. code-block:: text

   Metal2          601247        246462           40.99%             1 /  3 / 102
   Metal3         1127954        426551           37.82%             9 /  1 / 221
   Metal4         1029952        131839           12.80%             0 /  5 / 126
   Metal5         1437503        171700           11.94%             8 /  0 / 168
   Total          4196656        976552           23.27%            18 /  9 / 617

The lines across the upper west cache were gone. The overflow left (539 at the west pair, 76 at the east pair, 445 of it in gcells of zero capacity) rings the macro corners at the inner mouth of each channel, where every u_store net leaves it. Placement of that floorplan gave -0.026 ns of setup before the tree, and the clock tree step ended at -0.003 ns of setup with hold met at both corners. The gap alone is therefore not enough, and the mouth of each cache channel needs room as well (fewer cells placed at it, or the cache store logic held away from the macro corners). This has not been tried.

Timing
------

Timing with global-route parasitics was read from the congested database (8_groute_congested.odb) outside the flow. The worst setup path runs through an sg13g2_a21oi_1 that drives 0.49 pF of detoured wire at the cache pair, so these figures reflect the congestion and not the design:

=========== ================ ================ ================ ================
corner      setup WNS (ns)   setup TNS (ns)   hold WNS (ns)    hold TNS (ns)
=========== ================ ================ ================ ================
slow        -2.595           -745.6           -0.162           -0.368
fast        2.705            0                -0.112           -1.128
=========== ================ ================ ================ ================

Not run
-------

Antenna repair, detailed route and the finish stage were not run on this placement. The scripts for those stages were not exercised.

Cache pairs off the side edges, then a wider cache channel
-----------------------------------------------------------

The floorplan now stands each cache pair 40 um off the side edge (commit cdedfad). Placement, the clock tree and global route of that commit gave the same 617 of overflow as the trial, 343 of it between x = 700 and 900 um and y = 100 and 400 um, at the east end of the west pair where the channel opens to the core. The read and write data of the pair's two SRAMs (about 300 nets) all leave the 80 um channel there.

The cache channel was then widened to 120 um (a setting of its own, cache_channel, the bank channels stay at 80 um). Global route of that floorplan finished with no overflow:

.. code-block:: text

   Total          4192004        951676           22.70%             0 /  0 /  0
   [INFO GRT-0012] Found 0 antenna violations.
   slow setup -0.697 ns (tns -185.106), hold -0.403 ns (tns -7.274)
   fast setup 2.733 ns (tns 0.000), hold -0.304 ns (tns -9.359)

========================================= ========= ========== =====================
floorplan                                 overflow  setup WNS  hold WNS slow / fast
========================================= ========= ========== =====================
pairs flush with the edge, channel 80 um  1,691     -2.595     -0.162 / -0.112
pairs 40 um off the edge, channel 80 um   617       not read   not read
pairs 40 um off the edge, channel 120 um  0         -0.697     -0.403 / -0.304
========================================= ========= ========== =====================

The setup and hold figures use global-route parasitics, with no repair after global route yet. The worst setup path runs from rst_core_n through a chain of sg13g2_buf_1 that repair at placement left on the reset net. Detailed route was not started, because timing at global route is not yet nearly met. The clock tree of this run reaches 3.206 ns at the slow corner with global-route parasitics (727 flop clock pins over 3.0 ns), so its padding must come down before routing.
