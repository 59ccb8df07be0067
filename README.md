# Quiraing-ECU

Quiraing-ECU is the motion-field extrapolation concealment unit of an IPTV standard-definition set-top decoder. When the decoder declares a 720x576 4:2:0 frame lost, the block projects the previous frame's motion vectors forward onto a 4x4 cell grid, fills the holes with the median of their neighbours, and predicts every block from the two pictures decoded before it. It is one flat block in IHP SG13G2 with a 115 MHz core clock, an AHB-Lite register port on a 100 MHz fabric clock, three AXI4 masters and 14 SRAMs.

![routed layout](runs/routed.png)

The picture shows the routed base of the ninth layout (runs/ninth_routed_layout.rst): caches in the south corners, band banks in the two side columns, line buffers north middle, and the logic between them.

## Status

The base revision is signed off by the sign-off command: one `make signoff SIGNOFF_RECORD=--record` from an empty build folder, on a clean checkout of commit f2db151, gave SIGNOFF PASS for quiraing_ecu with every check passing (28 passed), the ninth routed layout (runs/ninth_routed_layout.rst). The ECO revision, made on that base by the same run, gave SIGNOFF PASS as well (29 passed). Clock insertion delay misses its 3.0 ns target on both revisions (3.377 ns), and stays a listed miss under the three-attempt rule, so the block as a whole is not signed off against every target: the project's own clock tree check fails, and the make target exits with an error on it. Every other own check passes, on both revisions. Release 1.1 (tag `v1.1`) is this layout: its hand-off views of both revisions were built and checked in the run's checkout. Release 1.0 (tag `v1.0`) was the fifth routed layout of commit b54f392.

The figures below come from that run of commit f2db151. Commit 1f519fb measures clock insertion as the specification now states it and extends the ECO's frozen check, and commit a54e926 replaces the clock tree; the layout of those commits has not yet been through a whole `make signoff` (What is closed and what is open).

| target (the specification's) | limit | base, ninth layout | ECO revision, ninth layout |
|---|---|---|---|
| clk_core setup at slow corner, 1.08 V, 125 C | 8.70 ns, WNS >= 0 | met, +0.207 ns (sign-off, worst of all modes and corners) | met, +0.207 ns |
| clk_fabric setup, and setup in scan shift | 10.0 ns and 50 ns | met | met |
| hold at slow and fast corners, both modes | WNS >= 0 | met, worst +0.045 ns | met, worst +0.045 ns |
| collision loop setup slack | >= 1.0 ns in the base, kept for the ECO | +2.896 ns (a timing probe outside the repository on the run's routed repair database and its extraction) | +0.480 ns after the change |
| clock insertion delay to every flop and SRAM | <= 3.0 ns (network latency from the port) | missed: 1.806 to 3.066 ns to flops (128 pins over), SRAMs 1.693 to 2.158 ns; 3.377 ns and 654 over from the edge ahead of the driving cell with the 5 % derate | the same tree |
| port registers from the mean clock arrival | <= 0.5 ns | met, 0.312 ns | met, 0.310 ns |
| clock pin slew at the typical corner | <= 150 ps | met, 89.3 ps | met, 89.3 ps |
| slew, capacitance and fanout | Liberty's limits | met (worst slew 0.533 ns against 0.595 at the slow corner) | met (worst slew 0.574 ns) |
| outline and starting utilization | about 1.5:1, 53 %, die area at most 7,370,000 um2 | met: core 3,300.5 x 2,196.2 um (1.50:1) at 53.7 %, die 7,368,750 um2 | the base's outline (frozen) |
| pin sides, macro orientation, channels, spare gates | AXI south, AHB-Lite and start/done west, none north or east, no rotated SRAM, 80 um channels, 40 spares a bank channel | met (498 pins south, 118 west) | pins and outline kept |
| signal and grid layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met; routing and antenna checks pass | met; routing and antenna checks pass |
| static IR drop | <= 3 % per rail | met: 0.22 % at 141.9 mW | met: 0.22 % at 142.0 mW |
| sustained block rate, 96-line strip | <= 9.0 cycles per block | 8.84 | 8.85 |
| cells | 81,000 planned (first estimate about 33,000), at most 1.5 times | 91,375 synthesized; size check passes | 92,623 synthesized from the patched RTL |
| ECO change | <= 200 cells added, resized or moved, no flop added | | 173 cells by sign-off's count, 177 with the antenna diodes (115 spares rewired, no base cell resized, no net over its limits after the change); no flop added |
| scan shift through every chain (own check) | 8 chains on clk_core, 1 on clk_fabric | all 9 shift (20,707 scan flops) | all 9 shift |
| no control output unknown after reset (own check) | none | none on the final netlist | none on the final netlist |
| TopMetal2 spacing (own check) | TM2.bR | no TopMetal2 in the block | no TopMetal2 in the block |
| DRC and LVS | no violation | DRC passes (the kit's deck; density not checked by the deck), LVS passes | DRC and LVS pass; frozen check passes |
| equivalence, testbench, coverage, mutants | proved; every run passes; 90 % lines and branches; 85 % of 30 and 70 % of 20 control mutants | pass | pass on the patched RTL and both netlists |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks pass | **SIGNOFF PASS**, 29 checks pass |

Power at the workload is 141.9 mW on the ninth layout. In the fifth layout it was 99.9 mW: the 4,096 lookup registers that keep a hold mux instead of a clock gate (from the sixth layout on) are clocked every cycle.

## What is closed and what is open

Closed: the specification with its floorplan and clocking, the interface specification with both revisions' win condition, the review table, the bit-exact reference model and its cases (five directed tie cases for the ECO among them), the cache replay, the RTL of every unit at full size with all 14 SRAMs (frozen), the ECO's RTL change as a patch, the self-checking testbench on both revisions, the collision loop's frozen reference and its EQY proof, constraints for both modes, the flow from synthesis to GDS with every stage timed on sign-off's parasitics, the ECO as a scripted stage on the routed base within its budget, with a step that buffers nets left over their limits by the change, `make signoff` over both revisions from an empty build folder, setup and hold at both corners in both modes, the loop's 1.0 ns margin, the die area goal, the IR drop target, routing and antenna rules, the port register skew, Liberty's slew, capacitance and fanout limits, the typical-corner clock slew, complete parasitics, SIGNOFF PASS for the base on the ninth layout from one whole clean `make signoff` (commit f2db151), SIGNOFF PASS for the ECO revision on the same layout (and before it on the eighth), release 1.1, and the hand-off views of both revisions with the integration notes that describe them. Also closed: the ECO's frozen check keeps the placement and the layers that carry only the power grid (TopMetal1, TopMetal2 and their vias), and an own check compares every shape of the supply nets on the two databases. On the ninth layout's base and ECO databases the sign-off command's frozen check with those settings passed, and the own check found the 83,632 supply shapes identical; it fails on a copy of the grid with one strap moved.

Open:

- Clock insertion: the specification now states the measure, the network latency from the port at an ideal edge without derate, as the timing models carry it (Clock tree). On it the ninth layout reads 3.066 ns at the slow corner against 3.0 ns (128 pins over), and 3.377 ns on the former measure from the edge ahead of the driving cell with the 5 % derate (654 over). A fourth tree, rooted by the data flow (unit gates at their registers, each with a trunk of its own from the port, gate copies for each region, the project's own trees of seven loads to a buffer), read 2.635 ns at the tree stage and 2.632 ns on the final database of trial r3 (2.902 ns on the former measure), with no pin over and the clock tree check passing (runs/clock_tree_trials.rst, runs/tree_trial_r3.png). r3's routed repair ended at setup +0.300 ns and hold +0.046 ns after three passes. Since the check no longer fails on the current tree, the pending row was removed. The tree has not yet been through a whole `make signoff` with the sign-off command, the ECO and the hand-off views, so release 1.2 is open, and the released ninth layout still misses the target.
- The routed repair's hold step stopped with RSZ-3009 on r3, where a register's only load was a slew buffer held fixed; the buffers are now freed before hold repair, which that run then passed. Its effect on a whole run is not yet known.
- Build repeatability: the three builds of the same scripts that gave three routed layouts first diverged at the tree stage, which sorted database objects by their addresses. Sorted by name, two builds now give identical checkpoints through global route, and detailed routing from one global route repeats exactly at 14 threads (runs/repeatable_builds.rst). A whole make run has not been repeated since.
- The power cost of the setup fix: 141.9 mW against 99.9 mW. The requirements set no power limit, but the cost is for the next round to weigh against a fix at the lookup's enable cone that keeps the gates.

The records of the earlier runs (runs/signoff_first_pass.rst, runs/signoff_second_pass.rst, runs/third_routed_layout.rst, runs/fourth_routed_layout.rst, runs/fifth_routed_layout.rst, runs/sixth_routed_layout.rst, runs/seventh_routed_layout.rst, runs/eighth_routed_layout.rst) list what failed before each round of changes.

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

It runs the model's tests, the loop's equivalence proof, the sign-off command on the sources (lock, design, bench, coverage, mutants), the flow through placement, the sign-off command's early check on the placed database, and the floorplan check. For the ECO revision it runs the sign-off command's lock, design and bench groups on the patched sources, the testbench's tie cases on the base, the early check on the ECO's synthesized netlist, and the check that the ECO adds no flop, with its self-test. It also runs the self-test of the finish stage's reading of the parasitic annotation report (`make wire-bridge-selftest`) and that of the supply grid check (`make supply-grid-selftest`), which must fail on a copy of the grid with one strap moved. CI took 26 minutes at commit a1b2440 (fresh clone, empty HOME, alone on the machine). `make bench` runs the testbench alone, and `make place` the flow through detailed placement.

`make signoff` rebuilds the base from the sources to GDS, runs the sign-off command on it (signoff/quiraing_ecu.toml) while the project's own checks of what sign-off does not measure run beside it (clock insertion delay and skew, scan shift through every chain, the four-state reset check on the final netlist, TopMetal2 spacing) and the ECO is made on the routed base, then runs the sign-off command on the ECO (signoff/quiraing_ecu_eco.toml) beside the same own checks on its layout, the check that it added no flop and the check that every shape of the supply nets is the base's (`make supply-grid`), and last builds the hand-off views of both revisions (`make views`). Each sign-off run takes about 100 minutes, mostly DRC, and up to about 25 GB of memory, so the two run in turn and nothing else heavy should run beside them. In the runs of commits d8d0095 and b54f392, which ran them side by side, the kernel stopped the ECO's sign-off run for lack of memory. At commit b54f392 the base flow took 93 minutes and the ECO 27 minutes on 15 cores. The make target exits with an error while any check fails.

Tools: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, EQY, KLayout, ImageMagick (layout pictures), Python 3 (standard library only), and the sign-off command `signoff`, which is the project's sign-off. Only its SIGNOFF PASS counts as signed off. The IHP SG13G2 kit is read from `$PDK_ROOT`, and the platform files from `$FLOW_HOME`. Build output goes to `build/`.
