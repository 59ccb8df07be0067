# Quiraing-ECU

Quiraing-ECU is the motion-field extrapolation concealment unit of an IPTV standard-definition set-top decoder. When the decoder declares a 720x576 4:2:0 frame lost, the block projects the previous frame's motion vectors forward onto a 4x4 cell grid, fills the holes with the median of their neighbours, and predicts every block from the two pictures decoded before it. It is one flat block in IHP SG13G2 with a 115 MHz core clock, an AHB-Lite register port on a 100 MHz fabric clock, three AXI4 masters and 14 SRAMs.

![routed layout](runs/routed.png)

The picture shows the routed base of the eleventh layout (runs/eleventh_routed_layout.rst): caches in the south corners, band banks in the two side columns, line buffers north middle, and the logic between them.

## Status

The eleventh routed layout, release 1.3 (tag `v1.3`, commit a388cbd), is the last finished layout and the one handed over. Its GDS, base and ECO revision alike, breaks the technology LEF's cumulative antenna limit of 200 at two SRAM address pins, which the sign-off command's antenna check does not see, since it reads the SRAMs' abstracts without the wire inside them: bank 5's A_ADDR[7] at 246 and A_ADDR[6] at 233, on Metal4, by the kit's antenna deck made strict (a driver or diode counted only from the layer that joins it) on the GDS with the SRAMs' own metal. The flow now places antenna diodes at every SRAM input and at every gate that an SRAM drives (flow/sram_diodes.tcl), `make antenna-strict` runs that strict check on both revisions' GDS, and the ECO's repair stage puts a slew buffer for SRAM pins in front of the pins (specification, Floorplan). No layout made with them is finished and signed off yet: the twelfth layout, from a clean checkout of 62735bb, is being built (runs/twelfth_routed_layout.rst says how far it has come).

Release 1.3 is the eleventh routed layout, which carries the two mends at the resets: an AHB-Lite transfer taken in the first clk_fabric cycle after the fabric reset is served, and no reset's assertion can make the crossings' holding registers load (runs/fabric_reset_mends.rst). It comes from one `make signoff SIGNOFF_RECORD=--record` in one build folder that was empty when it started on a clean checkout of commit d17682c. The checkout was fast-forwarded to e6a9ea1 (testbench and documents) during the routed repair, to 47b0a55 after it, and to 58c5104, where the run went on from the fix stage after the routed repair. Its ECO sign-off then failed the frozen placement check on two resized cells, and after a326d01, which names them in the ECO's sign-off configuration, `make signoff-eco SIGNOFF_RECORD=--record` ran the ECO's sign-off, own checks and the views again (runs/eleventh_routed_layout.rst). Every stage up to the routed repair ran once from the files of d17682c, which are those of a326d01 for those stages. The fix stage, the finish stage, the ECO layout and the base's sign-off and own checks come from 58c5104, and the ECO's sign-off, own checks and the views from a326d01. The sign-off command gave SIGNOFF PASS for the base, quiraing_ecu (29 passed), and for the ECO revision, quiraing_ecu_eco (30 passed). Release 1.2 (tag `v1.2`) was the tenth layout of commit 33207f0, release 1.1 (tag `v1.1`) the ninth of commit f2db151, and release 1.0 (tag `v1.0`) the fifth of commit b54f392.

The figures below come from that run: the base's and the ECO layout's from commit 58c5104, the ECO's sign-off figures from a326d01, which changed no script of the flow or the ECO.

| target (the specification's) | limit | base, eleventh layout | ECO revision, eleventh layout |
|---|---|---|---|
| clk_core setup at slow corner, 1.08 V, 125 C | 8.70 ns, WNS >= 0 | met, +0.173 ns (sign-off, worst of all modes and corners) | met, +0.173 ns |
| clk_fabric setup, and setup in scan shift | 10.0 ns and 50 ns | met | met |
| hold at slow and fast corners, both modes | WNS >= 0 | met, worst +0.048 ns | met, worst +0.048 ns |
| collision loop setup slack | >= 1.0 ns in the base, kept for the ECO | +2.302 ns (a timing probe outside the repository on the run's final database and the fix stage's slow extraction) | +0.271 ns after the change and two loop resizes (ECO repair stage) |
| clock insertion delay to every flop and SRAM | <= 3.0 ns (network latency from the port) | met: 1.475 to 2.656 ns to flops, SRAMs 1.662 to 1.848 ns; 2.926 ns from the edge ahead of the driving cell with the 5 % derate | met: 1.475 to 2.656 ns to flops, SRAMs 1.694 to 1.848 ns; 2.926 ns derated |
| port registers from the mean clock arrival | <= 0.5 ns | met, 0.426 ns (clk_core), 0.249 ns (clk_fabric) | met, 0.424 ns (clk_core), 0.249 ns (clk_fabric) |
| clock pin slew at the typical corner | <= 150 ps | met, 102.4 ps | met, 102.4 ps |
| slew, capacitance and fanout | Liberty's limits | met (worst slew 0.547 ns against 0.595 at the slow corner) | met (worst slew 0.566 ns against 0.595) |
| outline and starting utilization | about 1.5:1, 53 %, die area at most 7,370,000 um2 | met: core 3,300.5 x 2,196.2 um (1.50:1) at 53.7 %, die 7,368,745 um2 | the base's outline (frozen) |
| pin sides, macro orientation, channels, spare gates | AXI south, AHB-Lite and start/done west, none north or east, no rotated SRAM, 80 um channels, 40 spares a bank channel | met (498 pins south, 118 west) | pins and outline kept |
| signal and grid layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met; routing checks pass; the sign-off command's antenna check passes, but it does not see the SRAMs' own metal (next row) | met; routing checks pass, the sign-off command's antenna check passes as on the base; grid layers unchanged (frozen check) |
| antenna ratio with the SRAMs' own metal (strict deck on the GDS) | the technology LEF's 200; up to 220 may stand | **missed**: bank 5's A_ADDR[7] 246 and A_ADDR[6] 233 on Metal4 | **missed**: the same two pins |
| static IR drop | <= 3 % per rail | met: 0.28 % at 133.8 mW | met: 0.28 % at 133.9 mW |
| sustained block rate, 96-line strip | <= 9.0 cycles per block | 8.84 | 8.85 |
| cells | 81,000 planned (first estimate about 33,000), at most 1.5 times | 91,269 synthesized; size check passes | 92,517 synthesized; size check passes |
| ECO change | <= 200 cells added, resized or moved, no flop added | | met: 177 by the sign-off command (173 added, 2 resized, 2 moved), 185 by the ECO stage with antenna diodes; no flop added |
| scan shift through every chain (own check) | 8 chains on clk_core, 1 on clk_fabric | all 9 shift (20,710 scan flops) | all 9 shift |
| no control output unknown after reset (own check) | none | none on the final netlist | none on the final netlist |
| TopMetal2 spacing (own check) | TM2.bR | no TopMetal2 in the block | no TopMetal2 in the block |
| frozen power grid (own check) | supply shapes as in the base | | met: 83,632 VDD and VSS shapes, the same as the base |
| DRC and LVS | no violation | DRC passes (the kit's deck; density not checked by the deck), LVS passes | DRC passes, LVS passes |
| equivalence, testbench, coverage, mutants | proved; every run passes; 90 % lines and branches; 85 % of 30 and 70 % of 20 control mutants | pass | pass; against the patched RTL |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks pass (the antenna miss above is outside what it sees) | **SIGNOFF PASS**, 30 checks pass (the same) |

Power at the workload is 133.8 mW on the eleventh layout, of which the clock network takes 60.2 mW, against 133.2 and 59.5 mW on the tenth. In the fifth layout the total was 99.9 mW, before the 4,096 lookup registers that keep a hold mux instead of a clock gate (from the sixth layout on) were clocked every cycle.

## What is closed and what is open

Closed: the specification with its floorplan and clocking, the interface specification with both revisions' win condition, the review table, the bit-exact reference model and its cases (five directed tie cases for the ECO among them), the cache replay, the RTL of every unit at full size with all 14 SRAMs (frozen), the ECO's RTL change as a patch, the self-checking testbench on both revisions, the collision loop's frozen reference and its EQY proof, constraints for both modes, the flow from synthesis to GDS with every stage timed on sign-off's parasitics, the ECO as a scripted stage on the routed base within its budget, `make signoff` over both revisions, setup and hold at both corners in both modes, the loop's 1.0 ns margin, the die area goal, the IR drop target, routing rules, the port register skew, Liberty's slew, capacitance and fanout limits, the typical-corner clock slew, clock insertion delay, complete parasitics, and the hand-off views of both revisions with the integration notes that describe them.

Closed in release 1.3:

- A transfer in the first clk_fabric cycle after rst_fabric_n rises. On a bus where a default slave drives HREADY, such a transfer was dropped and answered OKAY. The address-phase registers of the AHB-Lite port (write_phase, read_wait, error_wait) now have no reset and sample the bus in every cycle, and an error taken in the last cycle of the synchronized reset gets its two-cycle response. The testbench's fabric_reset run ends with cases on a shared-bus model: a word write, a read of ID and a byte or halfword write in the first cycle after the release and after 1 to 3 idle cycles. They fail on the RTL of a3e4f36 and pass now.
- A reset's assertion could make held_config in the crossings or the status word in frame_ctrl load a mix of old and cleared bits, because their load enables were built from flops that a reset clears in no set order. Each now loads on a single flop (config_load, status_load) that a reset can only clear, and config_ack_fabric rises one edge after the load. `make reset-skew` (run by CI) forces the flop that the reset reaches first low 0.5 ns before an edge; both its cases fail on the RTL of a3e4f36 and pass now. The crossing waivers in both sign-off configurations state the reasons that hold after the change.
- The cost, from RTL simulation: a refused frame takes 9 or 10 cycles from start to done instead of 7, the configuration is captured one clk_fabric edge later, and the strip workload stays at 8.84 cycles per block (runs/fabric_reset_mends.rst). The interface specification's Fabric reset alone and Configuration transfer paragraphs and the specification's Crossings paragraph state what the mended design does.
- The mended write_phase hangs on the ungated clk_fabric branch and was clocked 0.526 ns before the mean, which failed the port register skew on the first sign-off of this layout. The fix stage after the routed repair now pads port registers of either clock that come more than 0.35 ns early (three on this layout, write_phase and the two core reset synchronizer stages).
- The ECO first left the collision loop at -0.306 ns on this layout. Its repair stage now resizes the loop's weak cells on the change's own extraction (two sg13g2_buf_1 to sg13g2_buf_4 here), within the 200-cell budget. The legaliser shifted both by 1.92 um, because their neighbours left no room at their origins, and the ECO sign-off's frozen placement check names the two cells with that reason. The specification counts resized and moved cells in the budget and freezes the floorplan, macros, power grid and clock tree, which the check still holds.
- The collision loop's equivalence to the first frozen RTL was proved again after the mends (runs/loop_equivalence.rst, CI on 71f9552, 1,234 partitions).
- The interface rules of the documents that were left open (STATUS order and bound, FRAME_CYCLES edges, CONTROL reads, the refused-frame bound, the capture edge and the fabric reset during the fetch, hreadyout after the release, address-space and overlap rules, the write response latency of the throughput figure).

No ECO or metal-change script became obsolete with this layout: the ECO of eco/ and flow/eco.tcl is made again on it.

Open:

- The antenna misses of the handed-over eleventh layout, on both revisions: bank 5's A_ADDR[7] (ratio 246) and A_ADDR[6] (233) on Metal4, against 200. The mend is in the flow from commit fcb1a06 (diodes at the SRAMs, `make antenna-strict` in both revisions' own checks, its self-test in CI) and in the ECO's repair stage from 62735bb, but no layout made with it has been finished, checked strictly and signed off. The specification's figures and the ECO's sign-off configuration are the eleventh layout's until one has.
- signoff/pending holds one row, whose reason starts with 'tool:': the sign-off command's antenna check runs check_antennas, which sees an SRAM only through its abstract, as the command's own help on antennas says. `make antenna-strict` stands in for it.

Nothing else fails on either revision in the runs named above. Weaknesses that stay:

- Thin margins on the eleventh layout: setup +0.173 ns, hold +0.048 ns at the fast corner, the clk_core port registers 0.426 ns from the mean against 0.5 ns, and the collision loop +0.271 ns after the change.
- The tree stage pads clk_core port registers toward the mean of the port registers (2.738 ns at the tree stage), not toward the mean over all registers that the port budgets count from (2.361 ns on the final layout), and it pads no clk_fabric port register; the fix stage catches only registers more than 0.35 ns early. The pixel writer's port registers therefore sit late, 0.426 ns after the mean.
- The reset-skew check uses one clk_fabric phase and a skew of 0.5 ns; above about 1.3 ns the configuration case passes by a refused start without reaching the fault. Its status case holds status_ack_fabric about three clk_fabric cycles longer than a real synchronizer would.
- The address-phase registers have no reset and rely on the bus carrying IDLE while rst_fabric_n is low, as the interface specification requires. Reads of another size after the release are not tested; writes of another size are.
- The frozen placement check's exception names two cells of this layout (place37797, place37798). A new layout needs its own list. Resizing only where the larger cell fits at its origin would have left the loop at about +0.005 ns on this layout, timed on the ECO's extraction.
- The sign-off command's rtl check proves 66,769 of 66,899 compare points against the RTL on both revisions; the other 130, the compensator's geometry registers, rest on 64 random runs of 20,000 cycles with no difference, as its note says. The check passes, and the synthesized netlist is proved equal to the final one.
- The ECO stage's repeat in the clean run gave the same DEF, netlist and GDS (but for header dates) as the first run. Its database had the same size, but 12.3 million of its bytes differed, in data that neither DEF nor GDS carries; what they are was not looked into. Detailed routing and the routed repair are shown to repeat at the pinned 14 threads only.
- The sign-off command's rtl check failed once on the twelfth layout's base, in the second full sign-off run of its first build, on the same netlist, RTL and configuration as that build's first run, which passed it: it matched no register of the final netlist to ref_port's arid, which synthesis merged with last_grant, nor two of the tree stage's clock gate copies, and so failed ref_arid and ten SRAM clock pins. An `--only rtl` run on the same files passed it in 287 s. The cause was not found (runs/twelfth_routed_layout.rst).
- The SRAM diodes' reach rule is the flow's: a diode on the net within 40 um of the pin in x and in y counts as beside it. A net whose driving cell is at Liberty's fanout limit of 8 gets no new diode. The strict antenna check takes about 35 minutes a revision.
- The routed repair writes its checkpoint (build/flow/10_repair.odb) after each pass, not only at the stage's end. A make run stopped during a later pass therefore leaves an earlier pass's database, which the next make run takes as the stage's result unless it is removed first.
- The ECO's make rule reruns when its scripts' file dates are newer than its GDS, not only when their content changes, unlike the base stages' rules; a new checkout therefore makes the ECO again.
- The clock insertion files of the hand-off views time their ideal-edge table with the constraints' 5 % late derate, although the script's comment says the table is as the timing model has it. The integration notes give those figures divided by 1.05, which agree with the clock tree check within 1 ps at the slow corner.
- This release's make run was started again after fast-forwards, as above. A `make signoff SIGNOFF_RECORD=--record` of a clean checkout of a326d01 in an empty build folder, with no fast-forward, built the same base: every checkpoint from synthesis to the final database, DEF and netlist is byte for byte the first run's, and the GDS differs only in its header dates (runs/eleventh_routed_layout.rst, Repeat from a clean checkout). That run's sign-off of the base gave SIGNOFF PASS (29 passed) with the same figures as the first run. Its ECO stage built the same ECO layout, and its ECO sign-off had only just started when this README was written.
- Power: 133.8 mW against 99.9 mW in the fifth layout. The requirements set no power limit, but the 4,096 lookup registers that keep a hold mux instead of a clock gate are for the next round to weigh against a fix at the lookup's enable cone that keeps the gates.

The records of the earlier runs (runs/signoff_first_pass.rst, runs/signoff_second_pass.rst, runs/third_routed_layout.rst to runs/tenth_routed_layout.rst) list what failed before each round of changes.

## Layout of the repository

| path | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact reference model, strip workload, cache replay |
| tests/ | test cases, the collision loop's frozen reference and its EQY proof, own checks |
| constraints/ | SDC for the modes func and shift |
| flow/ | Yosys and OpenROAD scripts, one per stage, driven by make |
| scripts/ | checks of the placed design and the clock tree |
| signoff/ | sign-off configuration and the specification's limits |
| doc/ | specification, interface specification, integration notes, design review |
| runs/ | table of runs and run records |

## Running

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the loop's equivalence proof, the sign-off command on the sources (lock, design, bench, coverage, mutants), the flow through placement, the sign-off command's early check on the placed database, and the floorplan check. For the ECO revision it runs the sign-off command's lock, design and bench groups on the patched sources, the testbench's tie cases on the base, the early check on the ECO's synthesized netlist, and the check that the ECO adds no flop, with its self-test. It runs the reset skew check (`make reset-skew`), which forces the flop that a reset reaches first ahead of the others. It also runs the self-test of the finish stage's reading of the parasitic annotation report (`make wire-bridge-selftest`), that of the supply grid check (`make supply-grid-selftest`), which must fail on a copy of the grid with one strap moved, and that of the strict antenna check (`make antenna-strict-selftest`), which must fail on a small layout whose gate reaches a diffusion only through Metal5 (ratio 934 on Metal4) and pass on the same layout with the diffusion joined at Metal1. CI took 31 minutes at commit fcb1a06 (fresh clone, empty HOME, beside the routed stages of a make run), 41 minutes at commit 5446407 in the same conditions, and 25 minutes at commit 9ed7d70 alone on the machine. `make bench` runs the testbench alone, and `make place` the flow through detailed placement.

`make signoff` rebuilds the base from the sources to GDS, runs the sign-off command on it (signoff/quiraing_ecu.toml) while the project's own checks of what sign-off does not measure run beside it (clock insertion delay and skew, scan shift through every chain, the four-state reset check on the final netlist, TopMetal2 spacing, and the strict antenna check of the GDS with the SRAMs' own metal, `make antenna-strict`, which takes about 35 minutes and 5.3 GB) and the ECO is made on the routed base, then runs the sign-off command on the ECO (signoff/quiraing_ecu_eco.toml) beside the same own checks on its layout, the check that it added no flop and the check that every shape of the supply nets is the base's (`make supply-grid`), and last builds the hand-off views of both revisions (`make views`). Each sign-off run takes 70 to 100 minutes, mostly DRC, and up to about 25 GB of memory, so the two run in turn and nothing else heavy should run beside them. In the runs of commits d8d0095 and b54f392, which ran them side by side, the kernel stopped the ECO's sign-off run for lack of memory. At commit 33207f0 the base flow took 138 minutes, the base's own checks 6 minutes and the ECO stage 24 minutes on 15 cores, and the whole run 4 hours 53 minutes. At commit 58c5104 the fix stage took 8 minutes and the ECO with its repair stage 50 minutes, beside the base's sign-off. At commit fcb1a06 the base flow took 2 hours 49 minutes, from synthesis at 14:20 to the GDS at 17:09, of which the routed repair took 1 hour 19 minutes, and the ECO stage with the repair stage of 62735bb 39 minutes. On the machine of 2026-12-31 the same base stages took much longer: detailed routing 2 hours 16 minutes and the routed repair's first pass 2 hours 34 minutes (runs/twelfth_routed_layout.rst); at these stage times a whole `make signoff` there, with both sign-off runs in turn, would take more than eight hours. The make target exits with an error while any check fails.

Tools: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, EQY, KLayout, ImageMagick (layout pictures), Python 3 (standard library only), and the sign-off command `signoff`, which is the project's sign-off. Only its SIGNOFF PASS counts as signed off. The IHP SG13G2 kit is read from `$PDK_ROOT`, and the platform files from `$FLOW_HOME`. Build output goes to `build/`.
