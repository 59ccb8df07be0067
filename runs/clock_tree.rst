Clock tree
==========

flow/cts.tcl builds the tree of clk_core from a root buffer at the core centre. The port at the middle of the south edge reaches the root through sg13g2_buf_16 repeaters. The root drives the six unit gates and one driver for the logic behind no gate of the RTL. The unit gates and the two lane gates (the instances named ``*u_cell``) sit in a row beside the root, and each drives one sg13g2_buf_8 beside it, which heads the tool's tree for that unit. The lane gates hang on the compensator gate's buffer, so that they are not leaves of its tree. The 777 gates that synthesis inferred stay where placement put them, at the leaves of the unit trees, and each gets its own small tree. Registers that hang on a unit tree without an inferred gate are driven in clusters of at most 24 by one sg13g2_buf_2 each, so that every register is one gate-like stage below its unit tree. The SRAM clock pins are detached during the build and hang on their own branches from the gate buffers, with delay cells until each SRAM leads the registers that capture its read data by 0.30 to 0.50 ns. Each branch is then padded with sg13g2_buf_8 at its head towards the latest branch mean.

Clock nets are routed on Metal4 and Metal5 (flow/groute.tcl), whose resistance is about a quarter of that of Metal2 and Metal3, and the tree is estimated with that wire.

The inputs were the placement before repair_tie_fanout (run5) and the current placement (6_dpl.odb with the new power grid, tie repair and spares). All figures are at the slow corner with placement parasitics, measured by scripts/clock_tree_report.tcl on clk_core flops.

Stock tree against the own trunk
--------------------------------

The tool's own clock_tree_synthesis over the whole clock, with sink clustering of 8, 60 um cluster diameter and 150 um between buffers, was run on the same placement as the own trunk. Its latency balancing put long chains of buffers ahead of the ungated registers to match its estimate of the gated subtrees:

.. code-block:: text

   [INFO CTS-0036]  inserted 404 delay buffers
   largest clock fanout 16 at clkbuf_0__031167_/X, drivers over 8: 10

Every register missed the 3.0 ns limit, and the tool left ten drivers with 16 loads. The own trunk was kept.

==================================================== ========= ========= ========= ====== ========= ============
tree                                                 min (ns)  mean (ns) max (ns)  skew   over 3.0  worst slew
==================================================== ========= ========= ========= ====== ========= ============
run5, stock tree                                     4.425     5.098     5.749     1.324  19,568    0.736 ns
run5, stock tree with -balance_levels, 100 um        4.700     5.367     6.070     1.370  19,568    0.736 ns
run5, own trunk, every gate beside the root          2.921     3.894     4.751     1.830  19,568    0.862 ns
run5, lane gates on the gate buffer, port repeaters  2.499     3.497     4.293     1.794  19,280    0.590 ns
current, stock tree, clock wire on Metal4 and Metal5 3.756     4.396     5.121     1.365  19,568    0.395 ns
current, own trunk, clock wire on Metal4 and Metal5  2.124     2.736     3.286     1.162  345       0.200 ns
current, inferred gates cloned at 600 um             2.196     2.776     3.026     0.830  255       0.287 ns
current, cloned at 400 um                            2.237     2.783     3.017     0.780  86        0.295 ns
current, cloned at 600 um, padding capped            2.196     2.743     2.958     0.762  0         0.287 ns
==================================================== ========= ========= ========= ====== ========= ============

Causes and fixes
----------------

Lane gates. With the lane gates as leaves of the compensator tree, their registers came 0.8 ns after the rest, and every other branch was padded up to them with 8 to 15 buffers. They now hang on the compensator gate's buffer.

Gate drive. The tool moves the driver of each tree towards its sinks, and the gate buffers ended up to 650 um from their gates, which left a slew of 0.44 ns at the gate output. The script puts them back beside the gates after the build.

Wire estimate. The platform estimates clock wire at 2.49 ohm/um, the value of Metal2 and Metal3. Metal4 and Metal5 have 0.63 and 0.68 ohm/um. The routing of the clock is restricted to those layers and the estimate follows.

Spread gates. The latest registers all sat behind a few inferred gates whose registers spread over up to 1.95 mm (half perimeter), with four levels of tree below the gate:

.. code-block:: text

     6    0.178    0.088    0.149    2.250 ^ clkbuf_4_9__f_clock_gate_net57289/X (sg13g2_buf_16)
     1    0.019    0.133    0.270    2.520 ^ _116558_/GCLK (sg13g2_slgcp_1)
     ...
     5    0.024    0.039    0.271    3.286 ^ clkbuf_leaf_45__056092_/X (sg13g2_buf_16)

Each inferred gate is now cloned until the registers of each copy span at most 600 um, which gave 194 clones with the same enable and test inputs. A span of 400 um gave 506 clones and a later compensator branch, so 600 um was kept.

Padding cap. Branch padding stops when the latest register of the branch would come within 0.10 ns of the limit. The projector branch then took one pad buffer instead of three.

Fanout. The tool leaves a few tree roots with 16 loads. Each group of up to eight loads gets a buffer of its own, and the largest fanout on the clock network is now 8.

Result
------

The kept tree (current placement, flow/cts.tcl as committed):

.. code-block:: text

   clock       kind    pins      min     mean      max     skew  latest
   clk_core    flop   19568    2.196    2.743    2.958    0.762  u_compensator.g_cache[0].u_store.buffer_data[3][49]$_DFF_P_/CLK
   clk_core    sram      24    2.098    2.215    2.432    0.334  u_compensator.g_cache[1].u_store.u_even.u_macro/A_CLK
   clk_fabric  flop     776    0.949    1.180    1.292    0.343  u_ahb_regs.committed_config[155]$_DFF_PN0_/CLK
   pins over the 3.0 ns limit: 0
   largest clock fanout 8 at clkbuf_0__000658_/X, drivers over 8: 0
   slow corner, worst clock slew 0.287 ns at _104366__clone152/GCLK, 35920 clock network pins

Every SRAM leads its capture registers by 0.362 to 0.499 ns. After the tree, the SDC was read again and setup and hold were repaired with both corners loaded:

=========== ================ ================ ================ ================
corner      setup WNS (ns)   setup TNS (ns)   hold WNS (ns)    hold TNS (ns)
=========== ================ ================ ================ ================
slow        -0.015           -0.029           0.059            0
fast        2.658            0                0.046            0
=========== ================ ================ ================ ================

The stage took 3 min 36 s with 4 threads.

Not checked
-----------

The figures rest on placement parasitics. The latest flop is 0.042 ns under the limit, which the routed extraction must confirm. The worst clock slew is at the output of an inferred gate (sg13g2_slgcp_1), and sign-off's 150 ps limit at the typical corner has not been measured. The clones change the netlist that sign-off compares with synthesis, and the equivalence check has not been run on it.
