ECO trials
==========

The ECO stage (flow/eco.tcl, make eco-layout) starts from a routed base database. In each bank it finds the compare net that drives the SRAM's A_WEN and the select of the wr_q mux, moves the old compare result to a new net, and drives the original net with ``compare | tie_taken``. The added term is built from the spare gates in the bank's channel, nearest first and within a reach, and from new cells where no spare fits. The stage then routes, repairs antennas, fills and streams out.

First trial
-----------

Run on the second routed layout (build/flow_b/final.odb) with a spare reach of 500 um, output in build/eco_dev.

================================ ================ =================
figure                           base, extracted  ECO, extracted
================================ ================ =================
slow setup WNS                   +0.041 ns        -1.325 ns (TNS -42.551)
slow hold WNS                    +0.052 ns        +0.031 ns
fast setup / hold WNS            +2.755 / +0.030  +2.742 / +0.019
collision loop setup, slow       +2.570 ns        -1.325 ns
spares rewired                   -                134
cells added                      -                240 (170 gates, 70 antenna diodes)
router and antenna violations    -                0 and 0
================================ ================ =================

The base figures of this trial are the flow's nominal extraction of that run. The ECO's figures use sign-off's capacitance scale.

Rerouting only the changed nets stopped the router on 75 untouched nets of the base, whose wires at macro and port pins it read back as diagonal segments (DRT-1010). Destroying those wires as well started detailed routing at about 1.26 million shorts. The stage therefore removes every signal wire and routes again from the guides, as the routed repair does, and the new routes needed 70 antenna diodes.

The loop failed because the leaf gates of the new term took spares up to 500 um from their stored_word bits. The worst path runs through the ninth weight bit over three nand2 spares in series, each driving 0.07 to 0.12 pF, about 3.7 ns in all. Global route had estimated that path 1.85 ns faster. Shorter reaches traded cells for slack at global route: 200 um gave 206 cells and +1.0 ns, 400 um gave 182 cells and +1.18 ns, 600 um gave 158 cells and +0.20 ns.

The changed logic of every bank was proved equivalent to the collision section of the patched RTL with Yosys (miter and SAT on the cones of A_WEN, wr_q and stored_word). The same check fails on the base netlist against the patched RTL. The testbench was not run on the ECO netlist.

Open: both the 200-cell budget and the loop's slack were missed in this trial.

Second trial
------------

Three changes followed from the first trial. The gates on the loop take spares within 250 um and are placed first, and the new-vector test takes spares within 500 um, leaves first, aimed at where their inputs sit. The base is no longer extracted in the session before routing, and only the changed nets are destroyed and routed again: without that extraction the router read no diagonal wire back (no DRT-1010), and the new routes needed 21 diodes instead of 70. The stage stops when the budget is exceeded, on any router or antenna violation, and when the loop's slack is negative.

The new nets had been named like the cells that drive them, and OpenSTA then dropped their parasitics when it read the SPEF (over 1,000 lines of STA-1652). Every extracted ECO figure up to then was therefore optimistic, the first trial's -1.325 ns included. The nets are now named apart, and the trial's layout was extracted again with its nets renamed.

================================ ================================
figure                           second trial, build/flow_b base
================================ ================================
spares rewired                   136
cells added                      189 (168 gates, 21 antenna diodes)
cells resized or moved           0
collision loop setup, slow       -0.549 ns (base +2.33 ns)
slow setup / hold WNS            -0.574 / +0.060 ns (the base's compensator path)
fast setup / hold WNS            +2.828 / +0.029 ns
router and antenna violations    0 and 0
================================ ================================

The loop's worst path runs in bank 5 from the stored_word[30] mux, which already drives 0.19 pF of the base's wire, through a nor4_1 (1.13 ns), a nand3_1 (0.87 ns) and a nor4_1 (0.80 ns) over about 450 um to the compare gate. Global route read this path about 2.5 ns faster than extraction, so ECO trials are judged after extraction only. All eight banks were proved equivalent to the patched RTL, and the same check fails on the base netlist. The budget stop was seen to fail with the budget set to 100. The slack stop has not yet been seen to fail.

Open: the loop's slack. Stronger new cells on the long hops cost nothing against the budget, since a new cell counts once whatever its size.

Third trial, on the third routed layout
---------------------------------------

The stored-vector test was rebuilt from strong new cells (nor4_2, and3_2, and4_2), placed at the mean of their stored-word inputs, so that one and4_2 drives the long wire to the compare gate, and weight bit 8 uses an xnor2. Loop spares are taken within 150 um. A new cell counts once against the budget whatever its size. The stage now runs a copy of its script, because OpenROAD reads a script as the run goes and an edit made meanwhile had stopped the second trial at its end. Run with `make eco-layout BASE_BUILD=build/flow_d` and the stage script of commit e717761, output in build/eco_flow. The ECO revision's testbench (`make bench-eco`, commit 3186ff9) passed all 12 runs and printed FIGURE cycles_per_block 8.85.

================================ ================ =================
figure                           base, extracted  ECO, extracted
================================ ================ =================
collision loop setup, slow       +1.935 ns        +0.405 ns
slow setup / hold WNS            -0.200 / +0.062  -0.200 / +0.090 ns
fast setup / hold WNS            +2.793 / +0.026  +2.793 / +0.026 ns
cells added, resized or moved    -                176 (174 gates, 2 antenna diodes)
spares rewired                   -                114
router and antenna violations    -                0 and 0
================================ ================ =================

The worst loop path runs in bank 5 from loop_near through three buf_1 to the stored_word[31] mux (0.181 pF, 1.035 ns), a spare nor2_1 (0.740 ns), two and4_2 (0.627 and 0.426 ns) and a spare a21oi_1 (0.170 ns) to the compare gate and wr_q[1]: arrival 9.995 ns, required 10.400 ns. The spare nor2 takes bits 12 and 31, whose pins lie about 640 um apart, which is the next place to gain. A variant that regrouped the word read +0.316 ns with 192 cells and was dropped. The added cells are 80 nor4_2, 49 xor2_1, 16 and4_2, 11 nor2_1, 8 and3_2, 8 xnor2_1, one nand2_1, one a21oi_2 and two antenna diodes.

All eight banks of the ECO netlist were proved equivalent to the patched RTL, and the base netlist fails the same check. The no-new-flops check counted 20,707 flops in both final netlists. A partial sign-off run on the ECO configuration (`signoff run signoff/quiraing_ecu_eco.toml -D base=build/flow_d -D eco=build/eco_flow --only logic,timing,goals`) passed size, structure, crossings, frozen (pins, outline and clock tree unchanged since the base), equiv, rtl, parasitics, corners, constrained, exceptions and sdc, and measured eco_cells_changed = 174 against 200 (it does not count the two diodes). Slack, clocks and electrical failed on the base's own misses, with the same figures as the base. The goals bench_cycles_per_block and die_area_um2 were not measured in a partial run. The testbench on the ECO netlist, the layout and deck checks and the project's own checks on the ECO database were not run yet. The slack stop has still not been seen to fail.

In the whole `make signoff` runs
--------------------------------

The same ECO stage ran inside the two whole `make signoff` runs from a clean checkout, on layouts with the same spare fields.

============================ ====================== ======================
figure                       fourth layout (d8d0095) fifth layout (b54f392)
============================ ====================== ======================
spares rewired               114                    113
cells changed, before diodes 174                    175
cells changed, with diodes   192                    182
loop at global route         +2.629 ns              +2.467 ns
loop after extraction        +0.183 ns              +0.169 ns
base loop, sign-off's SPEF   +1.731 ns              +2.40 ns
============================ ====================== ======================

The loop loses about 2.3 ns between the ECO's global route and its extraction in both runs, so the global route estimate of the rerouted nets is far from their routed delay; its worst path in the fourth run ran in bank 5 from ``loop_near`` to ``wr_q[0]``. The slack stop has still not been seen to fail.
