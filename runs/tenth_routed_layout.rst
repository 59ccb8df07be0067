Tenth routed layout
===================

This layout is the base of one `make signoff SIGNOFF_RECORD=--record` from a clean checkout of commit 33207f0 in an empty build folder, started at 04:46 and not fast-forwarded. It is the first whole run of the clock tree rooted by the data flow (runs/clock_tree_trials.rst), and the release run of release 1.2.

Stages
------

=========================== ================================ ============================ ==========
stage                       setup, slow (ns)                 hold, slow / fast (ns)       other
=========================== ================================ ============================ ==========
placement                   -0.109 (TNS -3.9)                (ideal clocks)               loop +3.301 ns
clock tree, after repair    -0.017 (TNS -0.04)               +0.044 / +0.049              latest register 2.635 ns at the tree stage
global route, before repair -0.911 (TNS -1313.1)             -0.199 / -0.084              overflow 0
global route, after repair  -0.128 (TNS -1.20)               +0.060 / +0.014              overflow 0
detailed route              -0.353 (TNS -13.7)               -0.013 / -0.069              374 slew and 3 capacitance pins over, 904,265 vias
routed repair, pass 1       +0.139 (TNS 0)                   -0.029 / -0.025              140 nets buffered at the driver, 1,002 cells added or resized; 1 capacitance pin over
routed repair, pass 2       +0.273 (TNS 0)                   +0.125 / +0.041              6 nets buffered at the driver, 59 cells added or resized; 1 capacitance pin over
routed repair, pass 3       +0.300 (TNS 0)                   +0.124 / +0.046              1 net buffered at the driver, 20 cells added or resized; no pin over
=========================== ================================ ============================ ==========

Every checkpoint from the scan stage to the final database was identical byte for byte to trial r3's (runs/repeatable_builds.rst). The base flow ran from 04:46 to 07:04: synthesis and scan 2 minutes, placement 7, the tree stage 5, global route 6, detailed route 24, the routed repair 90 minutes for its three passes and the finish stage 4. The collision loop reads +2.373 ns on the repair's slow extraction with the functional constraints and their derates (bank 1's new_word to wr_q), against the 1.0 ns that the ECO needs.

Clock tree
----------

The clock tree check on the final database passed::

   clock       kind    pins      min     mean      max     skew   derated  latest
   clk_core    flop   19931    1.501    2.164    2.632    1.131     2.902  u_pix_writer.wdata[16]$_DFF_PN0_/CLK
   clk_core    sram      24    1.555    1.685    1.773    0.218     2.000  u_compensator.g_cache[1].u_store.u_even.u_macro/A_CLK
   clk_fabric  flop     776    0.411    0.912    1.036    0.624     1.277  u_ahb_regs.committed_config[149]$_DFF_PN0_/CLK
   pins over the 3.0 ns limit: 0
   largest clock fanout 8 at clkbuf_0__000666_/X, drivers over 8: 0
   slow corner, worst clock slew 0.236 ns at clock_fanout49681/A, 33337 clock network pins
   fast corner, worst clock slew 0.124 ns at clock_fanout45560/A, 33337 clock network pins

========================================= ================== ==================
insertion delay at the slow corner (ns)   ninth layout       tenth layout
========================================= ================== ==================
latest flop, network latency              3.066              2.632
latest flop, derated, behind buf_4        3.377              2.902
flop pins over 3.0 ns                     128                0
mean flop                                 2.422              2.164
SRAMs                                     1.693 to 2.158     1.555 to 1.773
========================================= ================== ==================

The latest register's latency by stage, at the tree stage and routed, is in runs/clock_tree_trials.rst (Latest register on the released layout).

Base sign-off
-------------

The sign-off run on the base (signoff/quiraing_ecu.toml) ran from 07:04 to 08:15 and ended::

    SIGNOFF PASS quiraing_ecu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

=========================================== =================================== ==================================
figure (sign-off command)                   tenth layout                        ninth layout
=========================================== =================================== ==================================
setup, worst of both modes and corners      +0.30023 ns                         +0.20661 ns
hold, worst of both modes and corners       +0.046267 ns                        +0.044903 ns
worst slew, slow corner                     0.587 ns (line buffer 1's           0.533 ns (bank 2's B_ADDR[3])
                                            A_DIN[9]), limit 0.5952
worst capacitance, slow corner              285.5 fF, limit 300                 286.9 fF
worst fanout                                8, limit 8                          7
register clock slew, typical corner         58.9 ps, limit 150                  89.3 ps
port registers from the mean arrival        0.468 ns, limit 0.5                 0.312 ns
clock latency, mean at the slow corner      2.295 ns                            not recorded
IR drop                                     0.171 % VDD (2.05 mV),              0.218 % (2.6 mV)
                                            0.078 % VSS
power at the workload                       133.2 mW (clock network 59.5)       141.9 mW (68.5)
DRC run time                                71 minutes                          94 minutes
=========================================== =================================== ==================================

Every other check passed: size, design, bench, structure, placement, antenna, crossings, coverage, grid, parasitics, corners, gatesim, power, macros, exceptions, constrained, sdc, IR, LVS, routing, equiv, rtl, mutants and goals (die area 7.3687 mm2, 8.84 cycles per block). The lock comparison had no lock to read in the run's checkout. The port registers' 0.468 ns is the pixel writer's latest register (``wdata[16]``), 0.47 ns after the mean on the sign-off command's measure, which counts the driving cell and the derate, and 0.03 ns inside the limit. The workload's power fell by 8.8 mW, of which 9.0 mW in the clock network: the final netlist has 5,108 sg13g2_buf_16, the cell of every tree buffer, against 6,242 on the ninth layout. The saving was not split between buffers and wire.

Own checks
----------

The project's own checks of the base ran beside its sign-off and passed: the clock tree check above, scan shift through all nine chains (20,707 scan flops, none off a chain), the four-state reset check on the final netlist (7,962 samples, none unknown) and TopMetal2 spacing (no TopMetal2 shape, no TM2.bR edge pair).

The ECO on this layout
----------------------

The ECO stage ran after the base's own checks, beside the base's sign-off, from 07:10 to 07:34. It rewired 115 spares and changed 173 cells, 185 after antenna repair, and resized no loop cell of the base. The loop read +2.618 ns at the ECO's global route and +0.543 ns after extraction, with setup +0.300 ns and hold +0.124 / +0.046 ns. The step that buffers nets left over their limits found none.

The ECO's sign-off run (signoff/quiraing_ecu_eco.toml) followed the base's, from 08:15 to 09:30, and ended::

    SIGNOFF PASS quiraing_ecu_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

It read setup +0.30023 ns and hold +0.04627 ns, worst slew 0.587 ns at line buffer 1's A_DIN[9] against 0.5952 ns, register clock slew 58.9 ps at the typical corner, port registers within 0.467 ns of the mean arrival, 173 changed cells by its count, IR drop 0.181 % (VDD, 2.17 mV), 133.2 mW at the workload and 8.85 cycles per block. DRC took 74 minutes. The frozen check found no change in ports, pins, pin order, outline, placement, clock tree, TopVia1, TopMetal1, TopVia2 or TopMetal2.

The ECO's own checks ran beside its sign-off and passed: the clock tree check (2.632 ns at the latest flop, SRAMs 1.555 to 1.786 ns, 0 pins over), scan shift through all nine chains, the reset check (7,962 samples, none unknown), TopMetal2 spacing, the check that no flop was added (20,707 in both netlists) and the supply grid check (83,632 shapes of VDD and VSS, identical in both databases).

Hand-off views
--------------

The base's views were built with `make handoff` in the run's checkout from 07:43 to 07:58, beside the base's sign-off once the ECO stage had ended, and the make run found them up to date. The ECO's views were built by the make run itself after its sign-off. They ended at 09:39, and the make run exited without an error, 4 hours 53 minutes after it started. The read-back check of each revision's views gave the same models::

    model slow: 618 pins as in the abstract, clk_core to output worst 5.761 ns over 229 pins, setup worst 1.183 ns over 215 pins
    model slow setup arcs against the layout: 215 of 215 within 2 ps, largest difference 0.01 ps
    sdc func: slow corner setup 0.300 ns, hold 0.124 ns, clocks clk_core clk_fabric

The insertion delays at each corner in the integration notes were read from the base's views, with a timing probe outside the repository that loads them as the Liberty view does and removes the derate.

Not checked
-----------

The release run's lock comparison was not applicable, because its checkout had no lock beside it. The collision loop's base figure and the latest register's breakdown are a timing probe's outside the repository, on the run's databases and extraction.

