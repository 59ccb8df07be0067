Clock tree from the data flow
=============================

The ninth layout's tree, like every tree before it, had one topology: all unit and lane gates in a row beside a root buffer at the core centre, 1.3 mm north of the clock port, with the tree builder's binary trees below them. Its latest registers were cache store and window registers in the south corners, whose clock ran north to the root and back south through eight levels of buf_16. On the measure that the specification now states (network latency from the port at an ideal edge, no derate, slow corner) the ninth layout read 2.850 ns at the tree stage and 3.066 ns routed, with 128 flop clock pins over 3.0 ns (3.143 and 3.377 ns from the edge ahead of the driving cell with the 5 % derate).

Trials
------

Each trial below rebuilt the tree on the ninth layout's placement, which every build of the frozen sources repeats byte for byte. Figures are the clock tree check's on the tree stage's database (placement estimates with sign-off's capacitance scale), in ns; setup is the tree stage's own figure after its repair, at the slow corner.

=================================================================== ===== ===== ===== ============ =========
tree                                                                min   mean  max   latest       setup
=================================================================== ===== ===== ===== ============ =========
ninth layout (central root)                                         1.942 2.473 2.850 compensator  -0.011
unit gates at their registers, west and east copies, own trunks     1.970 2.537 2.949 projector    +0.004
the same, trunk stages of 1,200 um instead of 600                   1.940 2.530 2.885 projector    +0.005
own trees of eight below the gates instead of the tool's            1.808 2.385 2.984 projector    -0.024
gate copies for regions of at most 1,600 um (routed as trial r1)    1.879 2.423 2.754 projector    -0.016
own trees below inferred gates and clusters as well                 1.846 2.430 2.756 projector    -0.014
a tree buffer drives at most 1,500 um of wire                       1.759 2.410 2.836 projector    -0.030
buffers kept out of macro channels                                  1.751 2.407 3.150 projector    -0.030
loads in different channels grouped by channel first                1.751 2.396 2.643 compensator  -0.055
=================================================================== ===== ===== ===== ============ =========

With west and east copies alone the compensator's halves still had the tool's binary trees, nine buffer levels deep between the gate buffer and the inferred gates (1.08 ns), and its mean was no lower than with the central root. Trunk stages of 1,200 um were slower than two of 600 um: a sg13g2_buf_16 takes about 0.19 ns at the slow corner even lightly loaded, and a 1,200 um stage took 0.45 to 0.65 ns once the slew at the end of its wire was counted, against 0.22 ns for 600 um.

Trees of eight loads to a buffer cut the compensator's depth, but the tool then moved each inferred gate to the centre of its registers after the tree above it had been built, so the gates were first placed there by the flow. A projector copy whose centre fell on a bank macro was put beside it in the 20 um gap between two bank pairs, where the placer could not legalize it, and it was moved 240 um away; the search for a free point now treats the edge of a macro's clearance as taken. The same trees below the inferred gates put each gate's clock one level closer to its registers' than the tool's did, which gives the enable paths more time.

The bank columns' channels open only towards the core centre. With no wire limit a head buffer drove 0.64 pF of wire and its loads saw 0.47 ns of slew; with a limit but no regard to channels, a buffer that served two channels of a column stood in one of them and its wire to the other ran out and round the macros, and when kept out of the channels the tree became a chain of two-way splits at the column's mouth. Grouping a net's loads by channel before splitting by place puts one buffer in each channel, and left the compensator's copies as the latest branches.

Routed trials
-------------

The tree with gate copies for regions (fifth row) was routed through the whole flow as trial r1. Its routed layout read 2.811 ns at the latest register (u_ref_port.skid_data[1][69]), 3.084 ns derated, with no pin over 3.0 ns: the routed figure was 0.06 ns above the tree stage, against 0.22 ns on the ninth layout. Setup read -0.264 ns after the repair at global route and -0.930 ns after detailed routing, and one pass of the routed repair ended at setup +0.209 ns and hold +0.086 / +0.023 ns at the slow and fast corners, with no pin over its slew or capacitance limit. The clock tree check still failed it: three tree buffers drove nine pins, the ninth an antenna diode that the router's repair had added on a long tree net. The trees now give a buffer at most seven loads, keeping the eighth place for a diode.

Trial r3 routed the tree of the last row, with one SRAM trunk for each macro channel (commit a54e926, whose tree stage differs from the one run only in a comment), from the same placement. The tree stage read 2.635 ns at the latest register, with every SRAM leading its capture registers by 0.30 to 0.48 ns. Global route read -0.911 ns before its repair and -0.128 ns after it, and a second global route from the same tree stage wrote an identical database (runs/repeatable_builds.rst). On the detailed route the clock tree check passed:

.. code-block:: text

   clock       kind    pins      min     mean      max     skew   derated  latest
   clk_core    flop   19931    1.499    2.170    2.627    1.129     2.897  u_pix_writer.wdata[16]$_DFF_PN0_/CLK
   clk_core    sram      24    1.571    1.687    1.789    0.218     2.015  u_compensator.g_cache[1].u_store.u_even.u_macro/A_CLK
   clk_fabric  flop     776    0.415    0.918    1.041    0.626     1.300  u_ahb_regs.committed_config[149]$_DFF_PN0_/CLK
   pins over the 3.0 ns limit: 0
   largest clock fanout 8 at clkbuf_0__000666_/X, drivers over 8: 0
   slow corner, worst clock slew 0.236 ns at clock_fanout49681/A, 33337 clock network pins

The latest register is now a pixel writer register 0.3 mm from the port, on a branch padded by nine buffers (0.93 ns) up to the latest branch's mean; its latency by stage is in the specification (Clock tree). The figure was read on the detailed route, before the routed repair. On the second layout the repairs resized, added or removed no tree cell and moved 191 by at most 32 um (runs, Clock tree latency by stage); that was not checked on r3.

The routed repair's first run stopped in hold repair with RSZ-3009: a register's only load was a slew buffer that the repair holds fixed, and hold repair found no load to put a delay cell before. The repair now frees those buffers before hold repair. Run again, it read -0.353 ns of setup after detailed routing and took three passes: +0.139 ns after the first (hold -0.029 ns, one capacitance pin over), +0.273 after the second, and setup +0.300 ns, hold +0.124 / +0.046 ns with no slew or capacitance pin over after the third. The finish stage then wrote r3's final database and GDS, and the clock tree check on that database (the same extraction as on the detailed route) passed:

.. code-block:: text

   clk_core    flop   19931    1.501    2.164    2.632    1.131     2.902  u_pix_writer.wdata[16]$_DFF_PN0_/CLK
   clk_core    sram      24    1.555    1.685    1.773    0.218     2.000  u_compensator.g_cache[1].u_store.u_even.u_macro/A_CLK
   clk_fabric  flop     776    0.411    0.912    1.036    0.624     1.277  u_ahb_regs.committed_config[149]$_DFF_PN0_/CLK
   pins over the 3.0 ns limit: 0
   largest clock fanout 8 at clkbuf_0__000666_/X, drivers over 8: 0
   clock tree check passed

The sign-off command, the ECO, the other own checks and the hand-off views were not run on r3. The release run of commit 33207f0 built the same base again from an empty build folder, identical byte for byte (runs/repeatable_builds.rst), and ran them (runs/tenth_routed_layout.rst). runs/routed.png is that layout.

Latest register on the released layout
--------------------------------------

The latest register of the tenth layout, ``u_pix_writer.wdata[16]``, was traced stage by stage on the tree stage's database (placement estimates with sign-off's capacitance scale) and on the final database with the routed repair's slow extraction, both at an ideal edge without derate. Figures are in ns.

=================================== ======================================== ========== ======== ========
stage                               cells                                    tree stage routed   change
=================================== ======================================== ========== ======== ========
port buffer                         sg13g2_buf_16                            0.116      0.115    -0.001
trunk                               one sg13g2_buf_16                        0.162      0.155    -0.007
unit gate copy                      sg13g2_slgcp_1                           0.218      0.218    0.000
head buffer                         sg13g2_buf_16                            0.152      0.156    +0.004
balance pads                        nine sg13g2_buf_16                       0.898      0.927    +0.029
head tree                           two levels of sg13g2_buf_16              0.353      0.369    +0.016
inferred gate                       sg13g2_slgcp_1                           0.217      0.222    +0.005
inferred gate's tree                three levels of sg13g2_buf_16            0.462      0.470    +0.008
total                                                                        2.578      2.632    +0.054
=================================== ======================================== ========== ======== ========

Routing added 0.054 ns to this register, against 0.216 ns from the tree stage to the routed layout on the ninth layout (2.850 to 3.066 ns at the latest register). Most of it is in the pads and the head tree (0.045 ns), whose buffers sit within 0.4 mm of the port. The latency is set by the balance pads (0.93 ns), which bring this branch of the pixel writer's gate up to the latest branch's mean, and not by its distance from the port. Wire resistance and coupling are a small term on every stage, so the trunks were given no non-default rule.
