Eleventh routed layout
======================

This layout carries the fabric reset and crossing mends (runs/fabric_reset_mends.rst). It is the base of one `make signoff SIGNOFF_RECORD=--record` in one build folder, which was empty when the run started at 18:51 on a clean checkout of commit d17682c. The checkout was fast-forwarded three times, and each time the make run was started again in the same build folder, where the stages rerun when the content of their inputs changes:

- at 20:19, during the routed repair, to e6a9ea1, which changed the testbench, tests, documents and the CI target only, so no stage reran;
- at 22:35, after the routed repair, to 47b0a55, which added the fix stage after the repair; the run went on from that stage, and its base sign-off failed one check (clocks, below) and its ECO stage stopped on the collision loop;
- at 04:20 the next day, to 58c5104, which made the fix stage pad early port registers and the ECO's repair stage resize the loop's weak cells; the run went on from the fix stage, and the base's sign-off passed, but the ECO's sign-off failed its frozen check (below) and the run was stopped during that sign-off's DRC.

At 06:46 the checkout was fast-forwarded to a326d01, which changed only the ECO's sign-off configuration, and `make signoff-eco SIGNOFF_RECORD=--record` ran the ECO's sign-off, its own checks and the hand-off views of both revisions on the ECO layout already built. So every stage from synthesis to the routed repair ran once, from the committed files of d17682c, whose flow scripts up to the repair are those of a326d01. The fix stage, the finish stage, the ECO layout, the base's sign-off and own checks are from the start at 58c5104, and the ECO's sign-off, own checks and the views from the start at a326d01.

Stages
------

=========================== ================================ ============================ ==========
stage                       setup, slow (ns)                 hold, slow / fast (ns)       other
=========================== ================================ ============================ ==========
placement                   -0.147 (TNS -0.76)               (ideal clocks)               loop +3.006 ns
clock tree, after repair    -0.045 (TNS -0.21)               +0.038 / +0.045              180 port delay cells on clk_core
global route, before repair -0.925 (TNS -633.3)              -0.187 / -0.093              overflow 0
global route, after repair  -0.079 (TNS -2.05)               +0.016 / -0.015              overflow 0
detailed route              -1.040 (TNS -148.5)              -0.115 / -0.023              281 slew and 2 capacitance pins over, 907,342 vias
routed repair, pass 1       -0.071 (TNS -0.86)               +0.137 / +0.040              136 nets buffered at the driver, 901 cells added or resized
routed repair, pass 2       -0.248 (TNS -1.12)               +0.141 / +0.045              9 nets buffered at the driver, 82 cells added or resized
routed repair, pass 3       +0.173 (TNS 0)                   +0.140 / +0.048              1 net buffered, 31 cells added or resized; 1 slew pin over
fix stage                   +0.173 (TNS 0)                   +0.140 / +0.048              1 net buffered, 3 port registers padded; no pin over
=========================== ================================ ============================ ==========

The routed repair's third pass left bank 0's B_ADDR[3] at 0.599 ns of slew against 0.595 ns, behind an sg13g2_inv_1. The fix stage gave that net an sg13g2_buf_8 at its driver. In its first form (47b0a55) that was all it did, and the base's sign-off then failed its clocks check::

    port_skew/func/slow_1p08V_125C/clk_fabric: 0.52624 ns (at most 0.5), u_ahb_regs.write_phase$_DFF_P_/CLK at 0.5833, mean 1.11; 1 of 296 port registers over

The mend of the first fault took write_phase, read_wait and error_wait out of the synchronized reset. They now sample the bus in every cycle, so synthesis gives them no clock gate, and write_phase hangs on the ungated clk_fabric branch (clkbuf_0_clk_fabric, one tree buffer and an sg13g2_buf_2 cluster driver), while the register file's flops sit behind gates. The tree stage pads only clk_core port registers. The fix stage of 58c5104 therefore finds the registers on functional port paths of both clocks and gives each one whose clock comes more than 0.35 ns before its clock's mean arrival (mean_clock_arrival, the budgets' reference) delay cells at its clock pin. On this layout it found 297 clk_fabric and 753 clk_core port registers (sign-off counts 296 and 767) and padded three::

    port register u_ahb_regs.write_phase$_DFF_P_/CLK: clock 0.613 ns, mean 1.110 ns, 2 delay cells, 1.007 ns timed without the new wires
    port register u_core_reset.stage1$_DFF_PN0_/CLK: clock 1.969 ns, mean 2.361 ns, 2 delay cells, 2.368 ns timed without the new wires
    port register u_core_reset.stage2$_DFF_PN0_/CLK: clock 1.968 ns, mean 2.361 ns, 2 delay cells, 2.366 ns timed without the new wires
    fixed: clk_fabric 297 port registers, mean of all registers 1.110 ns, earliest 0.226 ns before, latest 0.060 ns after
    fixed: clk_core 753 port registers, mean of all registers 2.361 ns, earliest 0.013 ns before, latest 0.565 ns after

The two core reset stages were the earliest clk_core port registers in the failed run's sign-off (0.485 ns before the mean, inside the limit). The stage took 8 minutes. The collision loop reads +2.302 ns on the fix stage's slow extraction (bank 3's wr_q[0]), against the 1.0 ns that the ECO needs, with a timing probe outside the repository.

Clock tree
----------

The clock tree check on the final database passed::

   clock       kind    pins      min     mean      max     skew   derated  latest
   clk_core    flop   19932    1.475    2.231    2.656    1.181     2.926  u_pix_writer.wdata[111]$_DFF_PN0_/CLK
   clk_core    sram      24    1.662    1.733    1.848    0.186     2.077  u_compensator.g_cache[0].u_store.u_even.u_macro/A_CLK
   clk_fabric  flop     778    0.666    0.933    1.045    0.379     1.283  u_ahb_regs.committed_config[115]$_DFF_PN0_/CLK
   pins over the 3.0 ns limit: 0
   largest clock fanout 8 at clkbuf_0__000565_/X, drivers over 8: 0
   slow corner, worst clock slew 0.215 ns at clock_fanout47006/A, 33523 clock network pins
   fast corner, worst clock slew 0.131 ns at sram_clock47485/A, 33523 clock network pins

========================================= ================== ==================
insertion delay at the slow corner (ns)   tenth layout       eleventh layout
========================================= ================== ==================
latest flop, network latency              2.632              2.656
latest flop, derated, behind buf_4        2.902              2.926
flop pins over 3.0 ns                     0                  0
mean flop                                 2.164              2.231
SRAMs                                     1.555 to 1.773     1.662 to 1.848
earliest clk_fabric flop                  0.411              0.666
========================================= ================== ==================

Base sign-off
-------------

The sign-off run on the base (signoff/quiraing_ecu.toml) ran from 04:33 to 06:17 and ended::

    SIGNOFF PASS quiraing_ecu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================================== =================================== ==================================
figure (sign-off command)                   eleventh layout                     tenth layout
=========================================== =================================== ==================================
setup, worst of both modes and corners      +0.17279 ns                         +0.30023 ns
hold, worst of both modes and corners       +0.047669 ns                        +0.046267 ns
worst slew, slow corner                     0.5465 ns (bank 4's B_ADDR[6]),     0.587 ns (line buffer 1's
                                            limit 0.5952                        A_DIN[9])
worst capacitance, slow corner              260.9 fF, limit 300                 285.5 fF
worst fanout                                8, limit 8                          8
register clock slew, typical corner         102.4 ps, limit 150                 58.9 ps
port registers from the mean arrival        0.426 ns (clk_core, the pixel       0.468 ns
                                            writer's wdata[111]); clk_fabric
                                            0.249 ns (error_wait), limit 0.5
clock latency, mean at the slow corner      2.361 ns                            2.295 ns
IR drop                                     0.284 % VDD (3.41 mV),              0.171 % VDD (2.05 mV)
                                            0.085 % VSS
power at the workload                       133.8 mW (clock network 60.2)       133.2 mW (59.5)
DRC run time                                98 minutes                          71 minutes
=========================================== =================================== ==================================

Every other check passed: lock, design, size, bench, structure, placement, antenna, crossings, coverage, grid, parasitics, electrical, corners, power, macros, exceptions, constrained, sdc, IR, routing, gatesim, equiv, LVS, rtl, mutants and goals (die area 7.3687 mm2, 8.84 cycles per block, 91,269 synthesized cells). The worst setup path is a lookup's line_set to a clock gate's enable, the worst hold a scan path at the fast corner. The DRC ran beside the ECO stage and CI.

Own checks
----------

The project's own checks of the base ran beside its sign-off and passed: the clock tree check above, scan shift through all nine chains (20,710 scan flops, none off a chain), the four-state reset check on the final netlist (7,962 samples, none unknown, ID 0x45435531) and TopMetal2 spacing (no TopMetal2 shape, no TM2.bR edge pair).

The ECO on this layout
----------------------

The ECO stage ran from 04:42 to 05:32, beside the base's sign-off. It rewired 115 spares and changed 173 cells, 183 after antenna repair, as on the failed start. Its global route read the loop at +2.703 ns, and its extraction at -0.306 ns, on bank 2's path from loop_near through two sg13g2_buf_1 that drive 0.10 and 0.12 pF to the stored word's muxes, the change's compare gates and the compare. The first start stopped there. In the last start the ECO's repair stage timed the resizes on that extraction and made two::

    collision loop setup slow -0.306 ns after the change, 0.278 ns timed with 2 loop cells resized
      loop resize place37798 sg13g2_buf_1 to sg13g2_buf_4, loop -0.006 ns
      loop resize place37797 sg13g2_buf_1 to sg13g2_buf_4, loop 0.278 ns
    slew buffers 0, loop cells resized 2, cells added, resized or moved in all 185
    eco repaired: slow setup 0.173 ns (tns 0.000), hold 0.140 ns (tns 0.000)
    eco repaired: fast setup 2.655 ns (tns 0.000), hold 0.048 ns (tns 0.000)
    eco repaired: collision loop setup slow 0.271 ns
    eco repaired: slew pins over 0, capacitance pins over 0

A trial of the same stage on the layout of the start before, outside the build, made the same two resizes and read the loop at +0.221 ns. On the tenth layout the change left the loop at +0.543 ns with no resize.

The ECO's sign-off run (signoff/quiraing_ecu_eco.toml) ran from 06:46 to 08:07, in the start at a326d01, and ended::

    SIGNOFF PASS quiraing_ecu_eco: 30 passed; not applicable: rebuilt, levels, faults, record

============================================ =================================== ==================================
figure (sign-off command)                    ECO, eleventh layout                ECO, tenth layout
============================================ =================================== ==================================
setup, worst of both modes and corners       +0.17279 ns                         +0.30023 ns
hold, worst of both modes and corners        +0.047669 ns                        +0.04627 ns
worst slew, slow corner                      0.5657 ns (bank 4's B_ADDR[6]),     0.587 ns
                                             limit 0.5952
worst capacitance, slow corner               266.5 fF (bank 1's read_word[2]),   not recorded
                                             limit 300
register clock slew, typical corner          102.4 ps, limit 150                 58.9 ps
port registers from the mean arrival         0.424 ns (clk_core), 0.249 ns       0.467 ns
                                             (clk_fabric), limit 0.5
changed cells, the command's count           177 (173 added, 2 resized,          173
                                             2 moved), limit 200
IR drop                                      0.284 % VDD (3.41 mV),              0.181 % VDD (2.17 mV)
                                             0.086 % VSS
power at the workload                        133.9 mW (clock network 60.2)       133.2 mW
cycles per block, strip workload             8.85                                8.85
DRC run time                                 81 minutes                          74 minutes
============================================ =================================== ==================================

The frozen check found no change in ports, pins, pin order, outline, clock tree, TopVia1, TopMetal1, TopVia2 or TopMetal2, and no placement change other than the two cells that its exception names (``placement: frozen.except allows 2 changes``); every name in the exception matched a change. The equivalence check proved the ECO's final netlist equal to its synthesized netlist, and the rtl check proved it equal to the patched RTL on 66,769 of 66,899 compare points, while the other 130 rest on 64 random runs of 20,000 cycles with no difference, as on the base. The mutants check caught 26 of 30 and 17 of 20 control mutants (86.7 % and 85 %); its survivors are those listed in runs/mutants.rst. Lines and branches stayed at 100 % and 99.7 %.

The ECO's own checks ran beside its sign-off and passed: the clock tree check (2.656 ns at the latest flop, 2.926 ns derated, SRAMs 1.694 to 1.848 ns, clk_fabric 0.666 to 1.045 ns, 0 pins over), scan shift through all nine chains (20,710 scan flops, 0 mismatches), the reset check (7,962 samples, none unknown), TopMetal2 spacing (no shape), the check that no flop was added (20,710 in both netlists) and the supply grid check (83,632 shapes of VDD and VSS, identical in both databases).

Hand-off views
--------------

The make run at a326d01 built the views of both revisions after the ECO's sign-off, the base's from 08:07 to 08:18 and the ECO's from 08:18 to 08:29, and exited without an error. The read-back check of each revision's views gave the same models::

    model slow: 618 pins as in the abstract, clk_core to output worst 5.717 ns over 229 pins, setup worst 1.157 ns over 215 pins
    model slow setup arcs against the layout: 215 of 215 within 2 ps, largest difference 0.01 ps
    sdc func: slow corner setup 0.173 ns, hold 0.140 ns, clocks clk_core clk_fabric

The abstract has 616 signal pins and 23,622 obstructions on the base, 23,688 on the ECO. The insertion delays at each corner in the integration notes are those of the views' clock_insertion files of the base, which the handoff stage writes.

Repeat from a clean checkout
----------------------------

Because the run above was started again after each fast-forward, a second `make signoff SIGNOFF_RECORD=--record` was started at 14:44 on 2026-12-29 on a clean checkout of a326d01, in an empty build folder, with no fast-forward and nothing else heavy on the machine except CI of 5446407 for its first 41 minutes. Its checkpoints were compared with the first run's by MD5 as they were written:

=============================== ========== ================================================
checkpoint                      written    against the first run
=============================== ========== ================================================
synthesized netlist             14:46      identical
scan, floorplan, grid           14:46      identical
global and detailed placement   14:57      identical
clock tree                      15:06      identical
global route                    15:20      identical
detailed route                  16:00      identical
routed repair                   18:34      identical (three passes, the same pass summaries)
fix stage                       18:46      identical
final database, DEF, netlist    18:50      identical
final GDS                       18:51      same size; equal except in the date fields of
                                           the 461 library and structure headers
=============================== ========== ================================================

The routed repair took 2 hours 34 minutes here, and 2 hours 23 minutes in the first run, beside CI. So the base that the first run signed off is the one that a single run from a clean checkout of a326d01 builds. The ECO stage of this run (19:01 to 19:48, beside the base's sign-off) printed the same summary lines as the first run's, the same two loop resizes and the loop at +0.271 ns::

    slew buffers 0, loop cells resized 2, cells added, resized or moved in all 185
    eco repaired: slow setup 0.173 ns (tns 0.000), hold 0.140 ns (tns 0.000)
    eco repaired: collision loop setup slow 0.271 ns

The ECO's DEF and netlist are byte for byte the first run's, and its GDS is equal but for header dates. Its final database has the same size as the first run's but differs in 12,254,105 bytes from byte 52,254,750 on, in data that neither DEF nor GDS carries; what they are was not looked into. The base's sign-off of this run ran from 18:52 to 20:30 and ended::

    SIGNOFF PASS quiraing_ecu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Of its 90 figures, all but the RTL simulation time (3.9 s against 3.2 s) equal the first run's, and its own checks passed as before. The ECO's sign-off of this run had only just started when this record was written, so its result is not in it.

Not checked
-----------

The collision loop's base figure is a timing probe's outside the repository, on the run's final database and the fix stage's extraction. The fix stage's list of port registers is the flow's own and differs from the sign-off command's by 1 on clk_fabric and 14 on clk_core; the sign-off command's clocks check is the measure.
