First synthesis and placement of the full RTL
=============================================

The complete RTL was run through synthesis, scan replacement, floorplan, power grid, timing-driven global placement, scan stitching, repair_design and detailed placement. The RTL list was design.json's files plus the unit submodules that it did not list yet (comp_*, fill_median, proj_target). The flow ran twice, because the RTL changed during the first run. The second run's synthesis is below.

=================== ========= ======== ===========
unit                cells     flops    area (um2)
=================== ========= ======== ===========
u_compensator       85,061    13,077   1,915,964
u_pix_writer        9,469     1,936    158,475
u_projector         7,526     1,952    1,356,736
u_hole_filler       6,720     660      281,545
u_vec_reader        6,673     1,231    104,325
u_ahb_regs          2,452     497      41,688
u_frame_ctrl        1,388     410      30,085
u_ref_port          1,315     296      23,844
u_crossings         1,182     281      22,265
others              22        4        400
total               121,808   20,344   3,935,420
=================== ========= ======== ===========

The areas are at the slow corner and include each unit's SRAMs and ABC's buffers, of which the scan stage removed 10,066 again (RSZ-0026). The estimate was about 33,000 cells for the block and 12,000 for the compensator. The cell area after scan replacement is 2.09 mm2 against the planned 0.65 mm2, so the outline derived at 53% grew from 5.0 mm2 to 7.7 mm2:

.. code-block:: text

   core 3405.12 x 2264.22 um, 7.710 mm2, aspect 1.50
   cell area 2088726 um2, macro area 1998144 um2, utilization 53.0%
   macro-free west stretch 742.46 um
   Design area 4222870 um^2 55% utilization.

After detailed placement, with ideal clocks and placement parasitics:

.. code-block:: text

   clk_core   setup slow endpoints  40172  WNS   -1.623 ns  TNS  -3101.212 ns
   clk_core   hold  slow endpoints  40172  WNS   -0.614 ns  TNS   -124.858 ns
   clk_core   hold  fast endpoints  40172  WNS   -0.254 ns  TNS    -51.707 ns
   clk_fabric setup slow endpoints   1583  WNS    2.506 ns  TNS      0.000 ns
   clk_fabric hold  slow endpoints   1583  WNS    0.341 ns  TNS      0.000 ns
   clk_fabric hold  fast endpoints   1583  WNS    0.110 ns  TNS      0.000 ns

In the first run the worst setup paths ended in the compensator's read schedule (u_compensator.u_schedule.length) and lookup, through a few nets with a slew of 30 ns that repair_design could not buffer:

.. code-block:: text

   [WARNING RSZ-2005] cannot find a viable buffering solution on pin _180561_/Y after 1 rounds of buffering (no solution meets design rules)

The hold misses are the SRAM input hold that the clock tree and hold repair must still cover.

================================ ================ ================
item                             first run        second run
================================ ================ ================
cells after synthesis            126,062          121,808
flops                            19,985           20,344
core (mm2)                       7.725            7.710
clk_core setup WNS / TNS (ns)    -1.546 / -1830   -1.623 / -3101
clk_core hold WNS, fast (ns)     -0.256           -0.254
floorplan check                  not run          passed
================================ ================ ================

The floorplan check on the second database first reported 8 chains of 9. Its chain trace followed only the first buffer behind each flop, while repair_design had split one flop's output into several buffered branches. After the trace searched the whole buffer tree, the check passed: 14 macros, 9 chains with 20,344 flops, no failures. Global placement and stitching took about 12 minutes on 8 threads, and the placement stage about 14.

The size of the compensator sets the outline and is the first thing to settle, ahead of timing.
