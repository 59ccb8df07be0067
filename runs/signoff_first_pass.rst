First whole sign-off run
========================

The first layout taken to GDS went through the whole sign-off run (`signoff run signoff/quiraing_ecu.toml`, both modes, six cores). The layout came from the synthesis of commit d9388a2, the global route repair of f92dba6, the routed repair of 258f1aa (repair on extracted parasitics, every signal net routed again) and the finish stage of 32c09f5. It is no longer reproducible from one commit, and its synthesis has since been replaced, so this run is kept as a record of what failed and why.

Verdict
-------

SIGNOFF FAIL. Every check ran, and the run took 93 minutes, most of it in the DRC deck. frozen, rebuilt, levels and faults had nothing to judge.

=========== ====== ================================================================================================
check       result figure or failing items
=========== ====== ================================================================================================
lock        pass
design      pass
bench       pass   16 of 16 items
coverage    pass
mutants     pass   survivors listed in the run's notes
gatesim     pass   12 runs on the synthesized and on the final netlist, from random and all-ones starts
size        pass
equiv       pass   final netlist against the synthesized one, scan held off
rtl         fail   7,785 of 20,297 register next states unmatched, ref_arid (runs, Register names for the RTL comparison)
structure   pass   68 constant outputs and 14 unread inputs listed
crossings   pass   three handshake entries and the two resets
placement   pass
macros      pass
grid        pass
routing     fail   28,217 minimum-area markers on Metal2 to Metal4, 23 Metal2 spacing markers
antenna     fail   3 nets over the ratio of 200 (215 to 252)
drc         fail   minimum area on Metal2 (94,770), Metal3 (15,368) and Metal4 (5,429), Metal2 spacing (8); density not checked; 92 minutes
power       pass   99.3 mW at the typical corner on the workload run
ir          pass   VDD 0.16 %, VSS 0.07 %, fed at 602 and 616 TopMetal2 crossings
lvs         pass   SRAMs as black boxes
corners     pass
parasitics  pass
slack       fail   setup -1.325 ns at func, slow corner (494 of 42,397 endpoints, TNS -107.4 ns); hold met
clocks      fail   port registers 0.650 ns from the mean arrival (2 of 719, limit 0.5 ns); clock pin slew 196 ps at the typical corner (49 pins, limit 150 ps)
electrical  fail   slew over Liberty's limit at 237 pins (slow), capacitance at 8 pins, one SRAM input at the typical corner, 314 ports with no buffer
sdc         pass
constrained pass
exceptions  pass
goals       pass   8.84 cycles per block against 9.0
record      error  runs/signoff.csv had no row yet
=========== ====== ================================================================================================

Causes and fixes
----------------

The routed repair stage extracted parasitics for its report before it wrote the database, and extract_parasitics drops the router's minimum-area patches. The sign-off note says so ("no wire has a patch"), and the DRC deck found the same minimum-area errors in the GDS. The database is now written first.

The flow had no port buffers. The routed repair stage now buffers every input and output with sg13g2_buf_4, the driver that the constraints assume.

The stage's fanout repair strung sg13g2_buf_1 chains of about 1 ns on long nets, and its setup repair, timed on placement estimates for the nets that it had changed, read +0.027 ns where the rerouted layout gave -0.88 ns on the project's extraction and -1.33 ns at sign-off. The worst path runs from u_compensator.u_schedule.stage2_fills[7] through 30 logic levels and three such buffers to u_compensator.u_queue.unread[3]. sg13g2_buf_1 is now barred in that stage, setup is repaired to a 0.2 ns margin, and repair_design keeps 20 % margins on slew and capacitance.

One round of antenna diodes left three nets over the ratio. The stage now adds diodes with a 10 % margin, in up to three rounds.

The clock pin slew and the port register spread were not addressed in the flow. The 49 slow clock pins are leaves of the compensator's cache store registers in the south corners.

IR drop at the 100 um TopMetal2 feed pitch is a twentieth of the 3 % limit, so the pitch that the integration notes plan is confirmed.
