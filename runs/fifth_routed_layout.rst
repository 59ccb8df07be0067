Fifth routed layout
===================

This layout is the base of the whole `make signoff` from a clean checkout at commit b54f392 (``make signoff SIGNOFF_RECORD=--record`` in an empty build folder), which also made the ECO on it and ran the sign-off command on both configurations. Against the fourth layout it takes each SRAM pin at its own position when tie groups are formed, leaves the cache lookup's set index out of clock gating, and pads the early port registers of clk_core at their clock pins. The base flow took 93 minutes from synthesis to GDS, with the fourth run's sign-off beside it.

Stages
------

=========================== ================================ ============================ ==========
stage                       setup, slow (ns)                 hold, slow / fast (ns)       other
=========================== ================================ ============================ ==========
placement                   -0.195 (TNS -1.1)                (ideal clocks)               loop +3.093 ns
clock tree, after repair    -0.015 (TNS -0.02)               +0.053 / +0.049              1,003 hold buffers, 94 port delay cells
global route, before repair -1.002 (TNS -376.0)              -0.148 / -0.066              overflow 0
global route, after repair  -0.117 (TNS -5.3)                +0.098 / -0.002              overflow 0
detailed route              -1.358 (TNS -891.0)              -0.051 / -0.033              0 violations, 32 min
routed repair               -0.334 (TNS -13.6)               +0.096 / +0.042              746 cells added or resized
=========================== ================================ ============================ ==========

The tree stage read -0.015 ns against -0.715 ns in the fourth layout, because the set index no longer waits behind a gate of its own. Detailed routing again lost about 1.2 ns against global route, and the routed repair, which can only resize here, recovered to -0.334 ns.

What the sign-off run found
---------------------------

Setup. 123 endpoints miss by up to 0.33365 ns (TNS -13.58 ns). All of them start at the set index of lookup 0 (``line_set``) and end at the enables of its tag entries' inferred clock gates, as in the fourth run. The set index is now clocked at 2.49 ns from a register cluster, against 2.77 ns behind its own gate, while the gates it enables are still clocked at about 2.0 ns, so the skew fell from 0.75 to 0.5 ns. The logic between them, the tag compare and the victim test over 128 entries and the decode of the set, takes about 7.6 ns of the cycle with its fanout buffers.

Electrical. 113 pins are over Liberty's slew limit at the slow corner (worst 3.428 ns against 2.507 ns at ``place26501/A``), and none at the typical and fast corners. The SRAM test and mask inputs now pass at every corner, with each tie group on eight neighbouring pins. The misses are nets of the cache logic whose driver stands in a cache pair's channel (y about 300 um) and whose loads lie above the upper SRAM (y 530 to 570 um), for example ``_074380_`` (o21ai_1) in cache 1's channel. Such a net leaves the channel at one of its ends and runs round the macro.

Clocks. The clocks check passes: the port registers lie within 0.5 ns of their mean arrival at every corner, and every register clock pin is within 150 ps of slew at the typical corner. The sign-off run still marked it FAIL, because the pending list of commit b54f392 held a row for it, and the row was removed after the run. The project's insertion check reads 2.119 to 3.427 ns to the flops at the slow corner, the best routed figure so far, with 399 flop clock pins over 3.0 ns, nearly all of them in the cache stores and windows; the SRAMs read 1.936 to 2.416 ns.

Loop and hold. Hold is met at both corners in both modes. The collision loop's setup slack at the slow corner on sign-off's extraction is +2.40 ns (``g_bank[2]`` to ``wr_q[0]``), above the 1.0 ns kept for the ECO. It was read with the sign-off run's slow SPEF, the functional constraints and the slow Liberty views, in a session that gave the same worst setup slack as sign-off (-0.334 ns).

The base run ended in SIGNOFF FAIL with 25 checks passed, slack and electrical open, and clocks failed only on its stale pending row. DRC (the kit's deck, 862 rules) passed in 77 minutes, and LVS, routing, antenna, grid, IR drop (0.158 % on VDD, 0.066 % on VSS), equivalence and the gate-level testbench on both netlists passed. Power at the workload is 99.9 mW, 44.0 mW of it in the clock network. The project's own checks passed scan shift (all nine chains), the four-state reset check and TopMetal2 spacing, and failed the clock insertion check.

The ECO on this layout
----------------------

The ECO stage of the same run rewired 113 spares and changed 175 cells, 182 after antenna repair. The collision loop read +2.467 ns at the ECO's global route and +0.169 ns after extraction, and +0.17 ns on the extraction of the ECO's sign-off run. The ECO's own checks passed scan shift, the four-state reset check, TopMetal2 spacing and the no-new-flop check (20,707 flops in both netlists), and failed the clock insertion check with the base's figures. The hand-off views of both revisions were built and read back with `make handoff` and `make handoff-eco` in the run's checkout, since its make target stopped before them.

The ECO's sign-off run, made beside the base's, was stopped by the kernel for lack of memory in its timing check, as in the fourth run. It was repeated alone from a checkout of commit 5bb435f, which differs from b54f392 only in the records, the pending list and the make target's order, on the same layouts (``make signoff-run-eco ECO_FLOW_BUILD=... FLOW_BUILD=... SIGNOFF_RECORD=--record``). The repeated run ended in SIGNOFF OPEN with 27 checks passed and slack and electrical open, with the base's figures (setup -0.33365 ns on the same 123 endpoints, 113 slow-corner slew misses). Frozen passed (ports, pins, pin order, outline and clock tree unchanged), the ECO's cell goal read 175 against 200 (sign-off does not count the seven antenna diodes), the block rate 8.85 cycles per block, and DRC passed in 78 minutes. Its clocks check passed with the pending list of 5bb435f.

Report lines
------------

From the sign-off run of the base, the repeated run of the ECO, and the project's clock check::

    fail setup/func/slow_1p08V_125C: -0.33365 ns (at least 0), u_compensator.g_lookup[0].u_lookup.line_set[1]$_DFF_P_/Q to _090000_/GATE; 123 of 43234 endpoints miss, by 13.58 ns in all
    fail slew/func/slow_1p08V_125C: 113 pins over; worst place26501/A 3.428 ns (at most 2.507), _074382_/B 3.428 ns (at most 2.507)
    fail pending/*: nothing fails under the pending row quiraing_ecu:clocks: remove the row
    SIGNOFF FAIL quiraing_ecu (not signed off): 25 passed; failed: clocks; open: slack, electrical
    SIGNOFF OPEN quiraing_ecu_eco (not signed off): 27 passed; open: slack, electrical
    pins over the 3.0 ns limit: 399

The routed base layout is runs/routed.png.
