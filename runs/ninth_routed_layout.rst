Ninth routed layout
===================

This layout is the base of one `make signoff SIGNOFF_RECORD=--record` from a clean checkout of commit f2db151 in an empty build folder, started at 08:52 and not fast-forwarded. Its scripts are those of the eighth layout, and the pending list is the one that the eighth layout's partial run had corrected. It is the first whole sign-off run of the base that gave SIGNOFF PASS, and its ECO revision passed as well.

Stages
------

=========================== ================================ ============================ ==========
stage                       setup, slow (ns)                 hold, slow / fast (ns)       other
=========================== ================================ ============================ ==========
placement                   -0.109 (TNS -3.9)                (ideal clocks)               loop +3.301 ns
clock tree, after repair    -0.011 (TNS -0.02)               +0.050 / +0.050              15 channel registers moved to a leaf in their channel, 15 left outside
global route, before repair -0.680 (TNS -774.4)              -0.215 / -0.061              overflow 0
global route, after repair  -0.046 (TNS -0.08)               +0.005 / +0.013              overflow 0
detailed route              -0.695 (TNS -61.8)               -0.081 / -0.102              324 slew and 3 capacitance pins over
routed repair, pass 1       +0.278 (TNS 0)                   +0.114 / +0.038              132 nets buffered at the driver, 857 cells added or resized; 5 slew and 1 capacitance pin over
routed repair, pass 2       -0.098 (TNS -0.86)               +0.105 / +0.043              7 nets buffered at the driver, 51 cells added or resized; no pin over
routed repair, pass 3       +0.207 (TNS 0)                   +0.101 / +0.045              1 net buffered at the driver, 10 cells added or resized; no pin over
=========================== ================================ ============================ ==========

Every stage up to global route repeated the eighth layout's figures exactly, and the tree stage's log was the same line for line. Detailed routing did not: at the same thread count (8) the first extraction after it counted 908,289 wires against 908,339, and the routed setup read -0.695 ns against -0.621. The routed repair took three passes and ended at +0.207 ns, 0.12 ns below the eighth layout's +0.329 ns. Its second pass read -0.098 ns (TNS -0.86) after its own detailed route, and the third pass repaired that. The base flow ran from 08:52 to 12:40, the routed repair taking 156 minutes against 82 on the eighth layout. The collision loop reads +2.896 ns on the repair's extraction at the slow corner (bank 3's new_word to wr_q), against the 1.0 ns that the ECO needs.

Base sign-off
-------------

The sign-off run on the base (signoff/quiraing_ecu.toml) ran from 12:42 to 14:15 and ended::

    SIGNOFF PASS quiraing_ecu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

=========================================== =================================== ==================================
figure (sign-off command)                   ninth layout                        eighth layout
=========================================== =================================== ==================================
setup, worst of both modes and corners      +0.20661 ns                         +0.32881 ns
hold, worst of both modes and corners       +0.044903 ns                        +0.046148 ns
worst slew, slow corner                     0.533 ns (bank 2's B_ADDR[3]),      0.529 ns (bank 6's A_DIN[9])
                                            limit 0.595
worst capacitance, slow corner              286.9 fF, limit 300                 282.3 fF
worst fanout                                7, limit 8                          3
register clock slew, typical corner         89.3 ps, limit 150                  89.3 ps
port registers from the mean arrival        0.312 ns, limit 0.5                 0.311 ns
IR drop                                     0.218 % (2.6 mV)                    0.219 %
power at the workload                       141.9 mW                            141.9 mW
DRC run time                                94 minutes                          107 minutes
=========================================== =================================== ==================================

Every other check passed: size, design, bench, structure, antenna, placement, crossings, equiv, coverage, grid, gatesim, parasitics, corners, exceptions, constrained, sdc, macros, LVS, routing, mutants, rtl and goals (die area 7.3687 mm2, 8.84 cycles per block).

Own checks
----------

Scan shift (all nine chains), the four-state reset check on the final netlist and TopMetal2 spacing (no TopMetal2 shape) passed. The clock tree report failed on insertion delay, the listed miss, by a little more than on the eighth layout:

.. code-block:: text

   clock       kind    pins      min     mean      max     skew  latest
   clk_core    flop   19931    2.054    2.701    3.377    1.323  u_compensator.g_cache[0].u_store.odd_data_q[22]$_DFF_P_/CLK
   clk_core    sram      24    1.935    2.104    2.424    0.489  u_compensator.g_cache[1].u_store.u_odd.u_macro/A_CLK
   clk_fabric  flop     776    0.602    1.133    1.269    0.667  u_ahb_regs.committed_config[149]$_DFF_PN0_/CLK
   pins over the 3.0 ns limit: 654

Since the tree stage repeated the eighth layout's, the 29 ps and the 141 more pins arose in the detailed route and the routed repair. Which clock nets changed was not traced.

The ECO on this layout
----------------------

The ECO stage ran beside the base's sign-off and ended at about 13:40. It rewired 115 spares and changed 173 cells, 177 after antenna repair. The loop read +2.708 ns at the ECO's global route and +0.480 ns after extraction, with setup +0.207 ns and hold +0.101 / +0.045 ns. The second step found no pin over its slew or capacitance limit and left the layout as it was.

The ECO's sign-off run (signoff/quiraing_ecu_eco.toml) followed the base's, from 14:15 to 15:38, and ended::

    SIGNOFF PASS quiraing_ecu_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

It read setup +0.20661 ns and hold +0.04502 ns, worst slew 0.574 ns at bank 0's A_DIN[10] against 0.595 ns, register clock slew 89.3 ps at the typical corner, port registers within 0.310 ns of the mean arrival, 173 changed cells by its count (added, none removed, resized or moved), IR drop 0.218 % (VDD), 142.0 mW at the workload and 8.85 cycles per block. DRC took 83 minutes, and the frozen check passed. The ECO's own checks passed scan shift, the reset check, TopMetal2 spacing and the check that no flop was added (20,707 in both netlists), and failed clock insertion with the base's tree (3.377 ns, 654 pins over), the listed miss. The make run then found the hand-off views built and ended at 15:39 with an error from the two clock tree checks only.

The hand-off views of both revisions were built and checked by `make handoff` and `make handoff-eco` in the same checkout from 13:47 to 14:15, and their SDC files time the layout with setup +0.207 ns in the func mode.
