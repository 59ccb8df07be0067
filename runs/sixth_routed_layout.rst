Sixth routed layout
===================

This layout is the base of the whole `make signoff` from a clean checkout at commit 6508fff (``make signoff SIGNOFF_RECORD=--record`` in an empty build folder). Before its sign-off step began, the checkout was fast-forwarded to commit 0721ffc, which changes only signoff/pending (the base's setup and slew rows removed, from the figures of this run's routed repair); no stage of the flow reads that file. Against the fifth layout (commit b54f392) it changes three things, each from a report of the fifth run.

- Synthesis keeps a hold mux for the tag entries, valid bits and run numbers of each cache lookup instead of an inferred clock gate. Every setup miss of the fifth run's sign-off ended at those gates' enables, which were due at the gate's clock (about 0.5 ns ahead of a leaf register's) plus the gate's 0.33 ns setup. 512 gates fewer, 4,096 registers with a hold mux, 91,389 synthesized cells in the flow's count (82,222 before).
- The routed repair buffers every net whose routed slew at the slow corner is over 2.0 ns at its driver (sg13g2_buf_8), on the extracted parasitics. The resizer judges a net by a Steiner tree across the macros, so in the fifth layout it left the cache nets that run round the upper SRAM at up to 3.43 ns and logged RSZ-0075 on their drivers.
- The routed repair runs a second pass from the extraction of the first when setup or hold is still missed. A pass times the nets it changes without wires until they are routed again (EST-0027 in the log), so in the fifth layout its own slack read +0.220 ns where the extraction after it read -0.334 ns.

Trials before the run
---------------------

Two trials judged the changes before the run, each at the earliest stage that shows it.

- The synthesis change alone, run to global route from commit bcf9bd7 with the new synthesis script (the same stage inputs as 6508fff through global route, and the same tree report). Placement -0.100 ns (TNS -2.45) against -0.195 ns; tree stage -0.009 ns against -0.015 ns; global route after repair -0.102 ns (TNS -0.17) against -0.117 ns (TNS -5.32). The gain at the tree stage is small, because the lookup's set index now lands at 2.72 ns behind a register cluster and the cone (tag compare, victim test, set decode) is about 7.5 ns long; TNS fell by 30 times.
- The slew buffers alone (one pass), run on the fifth layout's detailed route. 144 nets were buffered at their drivers. The extraction after the repair read -0.257 ns (TNS -6.31) against -0.334 ns, and 6 slew pins over Liberty's limit against 113: one cache net at 2.67 ns that was under 2.0 ns before the repair, and A_DIN[22] of both line buffers at 0.62 ns against 0.595 ns, driven by one sg13g2_buf_2 across both macros, which was among the fifth run's 113 too.

The trials ran beside each other and beside the start of the run; their detailed route used 6 threads, so their routes differ from a 14-thread run.

Stages
------

=========================== ================================ ============================ ==========
stage                       setup, slow (ns)                 hold, slow / fast (ns)       other
=========================== ================================ ============================ ==========
placement                   -0.100 (TNS -2.5)                (ideal clocks)               loop +2.998 ns
clock tree, after repair    -0.009 (TNS -0.02)               +0.041 / +0.040              1,014 hold buffers, 48 port delay cells
global route, before repair -0.855 (TNS -1297.3)             -0.144 / -0.070              overflow 0
global route, after repair  -0.102 (TNS -0.17)               +0.102 / +0.019              overflow 0
detailed route              -1.087 (TNS -466.1)              -0.010 / -0.034              0 violations
routed repair, pass 1       -0.007 (TNS -0.007)              +0.132 / +0.036              110 nets buffered for slew, 832 cells added or resized
routed repair, pass 2       +0.182 (TNS 0)                   +0.127 / +0.047              3 nets buffered for slew, 71 cells added or resized
=========================== ================================ ============================ ==========

The base flow ran from 09:55 to 12:14, beside the two trials until 11:14; the routed repair took 78 minutes for its two passes. After the second pass the flow's own check on the extraction read no pin over Liberty's slew or capacitance limit at the slow and fast corners. The worst setup paths after the repair run from lookup 1's set index to the clock gates of the cache store's ``order_set`` registers (+0.18 ns), and the worst hold paths from the cache stores' SRAM data registers to their read buffers (+0.05 ns, fast corner).

The first sign-off run
----------------------

The first base sign-off of the run (with the pending list of commit 0721ffc) passed every check that it reported before it was stopped, slack (39 items), electrical (19 items), clocks (port skew and clock slew), LVS, routing, antenna, grid, IR drop, equivalence, rtl, mutants and the bench among them, except parasitics::

    FAIL  parasitics   0 of 3 items passed, 547 s
            fail slow_1p08V_125C: 1 of 114542 loaded nets have no or partial parasitics (unrouted or open?): tie_buffer_net_369

The net is the tie net of eight test and mask inputs of line buffer 1. The SPEF of the run left pin A_BIST_DIN[7] and one node on an island of their own: the router wrote the pin's access jog as a path that starts at a point in the middle of another path's segment (Metal2 from x 1454.88 to 1455.445 um at y 2085.3 um, then up to the pin), and the extraction did not join it to the rest of the net. LVS of the same run passed, so the net is whole. The run was stopped at about 13:05, with only DRC still running, and the finish stage was changed (commit 2d70088): it reads the routed repair's extraction back, adds for each such pin a path of the same geometry that starts at a junction of the rest of the net, and extracts the bridged database again in a session of its own, which must leave no pin off. Tried on this layout first: one pin, three bridges, no pin left off.

The ECO of the same make run stopped at its own check: 175 cells changed (182 with diodes), and the collision loop read +2.922 ns at the ECO's global route but -0.015 ns after extraction, from +1.985 ns in the base (flow extraction, g_bank[2] to A_WEN). Its worst path runs from ``loop_near`` through three sg13g2_buf_1 at about 0.6 ns each and the stored word's sg13g2_mux2_1, which the change loads too (0.97 ns). The ECO stage now resizes those cells of the base on the loop paths under 1.0 ns, slowest first, at most 12 cells (commits b7c431a and 07875ba; the first of them also took a register cluster driver on the path's clock side, which the frozen clock tree forbids, and was stopped before routing).

The sign-off run after the fix
------------------------------

The same checkout was fast-forwarded to commit 2d70088 and ``make signoff SIGNOFF_RECORD=--record`` was started again at 13:09. Make kept every stage up to the routed repair, whose inputs had not changed, and ran the finish stage again (one pin bridged, none left off after the second extraction), the power feed points, the base's sign-off run and its own checks. The stages before it are therefore the ones of the clean run of 6508fff, and no single run from an empty build folder has made this layout yet.

The base's sign-off run read SIGNOFF FAIL with 27 checks passed and one failed, the goals::

    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 7.4694e+06 (at most 7.37e+06)
    SIGNOFF FAIL quiraing_ecu (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed: slack (39 items: setup +0.18211 ns and hold +0.047 ns worst over both modes and all corners), electrical (19 items, no slew, capacitance or fanout pin over), clocks (port skew and clock slew), parasitics, DRC (the kit's deck; the whole sign-off run took 86 minutes), LVS, routing, antenna, grid, IR drop (0.10 %), equivalence, rtl, mutants, coverage, bench and gatesim. The die grew because the floorplan sizes the core from the synthesized cell area at 53 % utilization: the 4,096 registers that keep a hold mux added about 3 % of cell area, and the core became 3,323.0 x 2,211.3 um (die 7,469,357 um2) against the 3,301.0 x 2,196.2 um of the specification's outline. The fix is to hold the core at that outline, which this session could not run through sign-off.

The hold muxes also cost power: 142.5 mW at the workload against 99.9 mW in the fifth layout, of which the clock network takes 69.0 mW (44.0 mW before) and the registers 44.9 mW (27.4 mW before), since the 4,096 registers are now clocked every cycle.

The project's own checks on the final layout passed scan shift (all nine chains), the four-state reset check and TopMetal2 spacing, and failed clock insertion: 2.137 to 3.333 ns to the flops at the slow corner, 1,218 flop clock pins over 3.0 ns (985 in the cache stores, 124 in the schedule's geometry units, 104 in the cache windows), SRAMs 2.098 to 2.548 ns.

The ECO on this layout
----------------------

The ECO stage of commit c759ee0, run with ``make eco-layout`` in the same checkout beside the base's sign-off, resized five cells of the base on the loop (the stored word's mux ``_133697_`` to sg13g2_mux2_2 and four sg13g2_buf_1 to sg13g2_buf_4), rewired 113 spares and changed 186 cells with the antenna diodes, within the budget of 200. The loop read +0.650 ns after extraction, setup +0.182 ns and hold +0.047 ns at the fast corner. Two tries before it stopped: one resized a register cluster driver on the loop path's clock side (stopped by hand before routing, since the clock tree is frozen), and one resized eight cells and reached 201 cells with 18 antenna diodes.

The outline held
----------------

The floorplan stage now holds the core at the specification's outline when the cell area at 53 % would need more. A trial through placement from the same sources (trial checkout with the change): core 3,300.5 x 2,196.2 um, die 3,320.96 x 2,218.86 um (7,368,685 um2), 53.7 % utilization, setup -0.109 ns (TNS -3.88) and the loop +3.301 ns at placement, against -0.100 ns and +2.998 ns with the grown core; the floorplan check passes (14 macros, 9 chains, no failure). It has not been routed or signed off.

The ECO's sign-off run
----------------------

The make run's own step then ran the sign-off command on the ECO layout (signoff/quiraing_ecu_eco.toml, with the pending list of commit 0721ffc in the checkout) beside the ECO's own checks. It read SIGNOFF FAIL with 26 checks passed::

    fail pending/*: nothing fails under the pending row quiraing_ecu_eco:electrical: remove the row
    fail pending/*: nothing fails under the pending row quiraing_ecu_eco:slack: remove the row
    fail die_area_um2: 7.4694e+06 (at most 7.37e+06)
    SIGNOFF FAIL quiraing_ecu_eco (not signed off): 26 passed; failed: slack, electrical, goals; not applicable: lock, rebuilt, levels, faults, record

Slack and electrical failed only on their pending rows, which the fifth layout's misses had left and which the pending list of commit 175461c no longer holds: setup +0.18211 ns and hold +0.047 ns, and no slew, capacitance or fanout pin over. The goals failed on the base's die area; the ECO's cell goal read 184 against 200 (sign-off does not count the antenna diodes) and the block rate 8.85 cycles per block. Frozen passed (ports, pins, outline and clock tree as in the base), as did DRC, LVS, equivalence, rtl, mutants, IR drop (0.10 %) and power (142.6 mW). The ECO's own checks passed scan shift, the four-state reset check, TopMetal2 spacing and the no-new-flop check, and failed clock insertion with the base's figures (3.333 ns, 1,218 pins over).

Hand-off views
--------------

The make run's last step built the hand-off views of both revisions (abstract, Liberty models at three corners, SDC, SPEF, netlist, GDS), and the project's hand-off check failed on both for one arc::

    model setup arcs from fast to slow: 5 grow, 209 shrink, 1 out of order
    hand-off check failed

The arc is the setup of the start input: -0.24683 ns fast, -0.23285 ns typical, -0.23312 ns slow (read with the check's own reading of the models and one more print line). The typical and slow values differ by 0.27 ps, so the arc does not move in one direction over the corners as the check requires. The check is left as it is, and this is an open item of the views.
