Repeatable builds
=================

Three builds of the same flow scripts at 8 threads gave three different routed layouts: the eighth layout read -0.621 ns after detailed routing, the ninth -0.695 ns (908,289 wires), and a check of release 1.1 from an empty build folder -0.672 ns (907,812 wires). Every stage's report through global route had matched, so detailed routing was first suspected.

Where the builds diverge
------------------------

Commit 470e2cb, whose flow scripts are those of the ninth layout (f2db151), was built again from an empty build folder up to global route, and each checkpoint was compared byte by byte with the ninth layout's:

=================== =============
checkpoint          ninth layout
=================== =============
1_synth.v           identical
2_scan.odb          identical
3_floorplan.odb     identical
4_pdn.odb           identical
5_gpl.odb           identical
6_dpl.odb           identical
7_cts.odb           differs
8_groute.odb        differs
=================== =============

The DEF files of the two 7_cts.odb differ in 114 instances only, all of them the delay cells that the tree stage puts at early port registers: the same 114 places, under other names. The tree stage collected the port registers as database objects and sorted them with ``lsort -unique``, which orders them by the text of their handles, that is by their addresses in memory. The order in which the delay cells were made, and so their names and database ids, changed from run to run. Later stages visit instances and nets in id order, so global route and everything after it took another path.

The detailed router itself repeats exactly. Detailed routing was run again on the ninth layout's own 8_groute.odb, at the flow's 14 router threads, and wrote a 9_droute.odb identical byte for byte to the ninth layout's (905,262 vias, 8 antenna violations before the repair in both).

Fix
---

The tree stage now sorts the port registers, and the nets that the search for SRAM capture registers visits, by name. Two runs of the tree stage from the same placement then wrote identical 7_cts.odb files. The other flow scripts were searched for sorts and keyed collections of database objects: the ECO's list of nets whose wires are destroyed is still sorted by handle, which leaves its result unchanged because every one of those wires is destroyed.

A whole build
-------------

The release run of commit 33207f0 (runs/tenth_routed_layout.rst) built the base from an empty build folder with the scripts of trial r3, which had been built in its own folder from the same synthesis. Every checkpoint of the release run was identical byte for byte to r3's: 2_scan.odb to 9_droute.odb, the routed repair's 10_repair.odb after the same three passes, and the finish stage's final.odb, final.v and final.def. The reports of every stage matched as well (35 files, the clock tree check's differing only in the database path that it prints), and the slow SPEF of the repair differed only in its date line. The two final.gds files differ in 2,754 bytes, all of them in the date fields of the library and structure records (459 records out of 15,798,893; the other records were compared and are identical).

Detailed routing and the routed repair used 14 threads in both runs, and every other stage 8. Neither was tried at another thread count, so the flow pins both counts in flow/backend_settings.tcl.

Not checked
-----------

The ECO stage was not run twice on one base.
