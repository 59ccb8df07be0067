# Quiraing-ECU

Quiraing-ECU is the motion-field extrapolation concealment unit of an IPTV standard-definition set-top decoder. When the decoder declares a 720x576 4:2:0 frame lost, the block projects the previous frame's motion vectors forward onto a 4x4 cell grid, fills the holes with the median of their neighbours, and predicts every block from the two pictures decoded before it. It is one flat block in IHP SG13G2 with a 115 MHz core clock, an AHB-Lite register port on a 100 MHz fabric clock, three AXI4 masters and 14 SRAMs.

![routed layout](runs/routed.png)

The picture shows the routed base of the tenth layout (runs/tenth_routed_layout.rst): caches in the south corners, band banks in the two side columns, line buffers north middle, and the logic between them.

## Status

Release 1.2 (tag `v1.2`) is the tenth routed layout, from one `make signoff SIGNOFF_RECORD=--record` on a clean checkout of commit 33207f0 with an empty build folder. The sign-off command gave SIGNOFF PASS for the base, quiraing_ecu (28 passed), and for the ECO revision, quiraing_ecu_eco (29 passed, its frozen check with the placement and the grid layers among them). Every own check passed on both revisions, among them the clock insertion check, which the ninth layout (release 1.1) had failed: the clock tree rooted by the data flow reads at most 2.632 ns from the port at the slow corner against 3.0 ns (runs/clock_tree_trials.rst). The hand-off views of both revisions were built in the run's checkout. Release 1.1 (tag `v1.1`) was the ninth layout of commit f2db151, and release 1.0 (tag `v1.0`) the fifth of commit b54f392.

The figures below come from that run of commit 33207f0.

| target (the specification's) | limit | base, tenth layout | ECO revision, tenth layout |
|---|---|---|---|
| clk_core setup at slow corner, 1.08 V, 125 C | 8.70 ns, WNS >= 0 | met, +0.300 ns (sign-off, worst of all modes and corners) | met, +0.300 ns |
| clk_fabric setup, and setup in scan shift | 10.0 ns and 50 ns | met | met |
| hold at slow and fast corners, both modes | WNS >= 0 | met, worst +0.046 ns | met, worst +0.046 ns |
| collision loop setup slack | >= 1.0 ns in the base, kept for the ECO | +2.373 ns (a timing probe outside the repository on the run's final database and the routed repair's slow extraction) | +0.543 ns after the change (ECO stage) |
| clock insertion delay to every flop and SRAM | <= 3.0 ns (network latency from the port) | met: 1.501 to 2.632 ns to flops, SRAMs 1.555 to 1.773 ns; 2.902 ns from the edge ahead of the driving cell with the 5 % derate | met, the same tree: 1.501 to 2.632 ns to flops, SRAMs 1.555 to 1.786 ns, 2.902 ns derated |
| port registers from the mean clock arrival | <= 0.5 ns | met, 0.468 ns | met, 0.467 ns |
| clock pin slew at the typical corner | <= 150 ps | met, 58.9 ps | met, 58.9 ps |
| slew, capacitance and fanout | Liberty's limits | met (worst slew 0.587 ns against 0.595 at the slow corner) | met (worst slew 0.587 ns) |
| outline and starting utilization | about 1.5:1, 53 %, die area at most 7,370,000 um2 | met: core 3,300.5 x 2,196.2 um (1.50:1) at 53.7 %, die 7,368,745 um2 | the base's outline (frozen) |
| pin sides, macro orientation, channels, spare gates | AXI south, AHB-Lite and start/done west, none north or east, no rotated SRAM, 80 um channels, 40 spares a bank channel | met (498 pins south, 118 west) | pins and outline kept |
| signal and grid layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met; routing and antenna checks pass | met; routing and antenna checks pass |
| static IR drop | <= 3 % per rail | met: 0.17 % at 133.2 mW | met: 0.18 % at 133.2 mW |
| sustained block rate, 96-line strip | <= 9.0 cycles per block | 8.84 | 8.85 |
| cells | 81,000 planned (first estimate about 33,000), at most 1.5 times | 91,375 synthesized; size check passes | 92,623 synthesized from the patched RTL |
| ECO change | <= 200 cells added, resized or moved, no flop added | | 173 cells by sign-off's count, 185 with the antenna diodes (115 spares rewired, no base cell resized or moved, no net over its limits after the change); no flop added (20,707 in both netlists) |
| scan shift through every chain (own check) | 8 chains on clk_core, 1 on clk_fabric | all 9 shift (20,707 scan flops) | all 9 shift |
| no control output unknown after reset (own check) | none | none on the final netlist | none on the final netlist |
| TopMetal2 spacing (own check) | TM2.bR | no TopMetal2 in the block | no TopMetal2 in the block |
| frozen power grid (own check) | supply shapes as in the base | | met, 83,632 shapes identical |
| DRC and LVS | no violation | DRC passes (the kit's deck; density not checked by the deck), LVS passes | DRC and LVS pass; frozen check passes |
| equivalence, testbench, coverage, mutants | proved; every run passes; 90 % lines and branches; 85 % of 30 and 70 % of 20 control mutants | pass | pass on the patched RTL and both netlists |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks pass | **SIGNOFF PASS**, 29 checks pass |

Power at the workload is 133.2 mW on the tenth layout, against 141.9 mW on the ninth: the clock network takes 59.5 mW against 68.5 mW. In the fifth layout the total was 99.9 mW, before the 4,096 lookup registers that keep a hold mux instead of a clock gate (from the sixth layout on) were clocked every cycle.

## What is closed and what is open

Closed: the specification with its floorplan and clocking, the interface specification with both revisions' win condition, the review table, the bit-exact reference model and its cases (five directed tie cases for the ECO among them), the cache replay, the RTL of every unit at full size with all 14 SRAMs (frozen), the ECO's RTL change as a patch, the self-checking testbench on both revisions, the collision loop's frozen reference and its EQY proof, constraints for both modes, the flow from synthesis to GDS with every stage timed on sign-off's parasitics, the ECO as a scripted stage on the routed base within its budget, `make signoff` over both revisions from an empty build folder, setup and hold at both corners in both modes, the loop's 1.0 ns margin, the die area goal, the IR drop target, routing and antenna rules, the port register skew, Liberty's slew, capacitance and fanout limits, the typical-corner clock slew, complete parasitics, and the hand-off views of both revisions with the integration notes that describe them.

Closed in release 1.2:

- Clock insertion delay. The specification states the measure, the network latency from the port at an ideal edge without derate, as the timing models carry it (Clock tree). A tree rooted by the data flow (unit gates at the centre of their registers, each with its own trunk from the port, gate copies for each region, the project's own trees of seven loads to a buffer, SRAM trunks per macro channel) reads 2.632 ns at the latest register, 0 pins over, against 3.066 ns and 128 pins over on the ninth layout (runs/clock_tree_trials.rst). The integration notes give the delays at each corner on both measures.
- Build repeatability. Builds diverged at the tree stage, which sorted database objects by their addresses. It now sorts them by name. The release run repeated trial r3's base byte for byte from the scan stage to the final database, and its GDS differs only in its date fields (runs/repeatable_builds.rst). The ECO stage has not been run twice on one base.
- The ECO's frozen check keeps the placement and the layers that carry only the power grid, and an own check (`make supply-grid`) compares every shape of the supply nets on the two databases; it fails on a copy of the grid with one strap moved.
- The routed repair frees the slew buffers that it held before its hold repair, which had stopped with RSZ-3009 on trial r3.

Open: nothing fails on either revision, and signoff/pending is empty. Weaknesses that stay:

- Thin margins on the tenth layout: the port registers are 0.468 ns from the mean arrival against 0.5 ns (the pixel writer's padded branch), the worst slew is 0.587 ns against 0.595 ns (line buffer 1's A_DIN[9]), and the worst hold is +0.046 ns at the fast corner.
- The ECO stage has not been run twice on one base, so its repeatability is not shown. Detailed routing and the routed repair are shown to repeat at the pinned 14 threads only.
- Power: 133.2 mW against 99.9 mW in the fifth layout. The requirements set no power limit, but the 4,096 lookup registers that keep a hold mux instead of a clock gate are for the next round to weigh against a fix at the lookup's enable cone that keeps the gates.
- The release run's lock comparison was not applicable, because its checkout had no lock beside it.

The records of the earlier runs (runs/signoff_first_pass.rst, runs/signoff_second_pass.rst, runs/third_routed_layout.rst to runs/ninth_routed_layout.rst) list what failed before each round of changes.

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

It runs the model's tests, the loop's equivalence proof, the sign-off command on the sources (lock, design, bench, coverage, mutants), the flow through placement, the sign-off command's early check on the placed database, and the floorplan check. For the ECO revision it runs the sign-off command's lock, design and bench groups on the patched sources, the testbench's tie cases on the base, the early check on the ECO's synthesized netlist, and the check that the ECO adds no flop, with its self-test. It also runs the self-test of the finish stage's reading of the parasitic annotation report (`make wire-bridge-selftest`) and that of the supply grid check (`make supply-grid-selftest`), which must fail on a copy of the grid with one strap moved. CI took 25 minutes at commit 9ed7d70 (fresh clone, empty HOME, alone on the machine). `make bench` runs the testbench alone, and `make place` the flow through detailed placement.

`make signoff` rebuilds the base from the sources to GDS, runs the sign-off command on it (signoff/quiraing_ecu.toml) while the project's own checks of what sign-off does not measure run beside it (clock insertion delay and skew, scan shift through every chain, the four-state reset check on the final netlist, TopMetal2 spacing) and the ECO is made on the routed base, then runs the sign-off command on the ECO (signoff/quiraing_ecu_eco.toml) beside the same own checks on its layout, the check that it added no flop and the check that every shape of the supply nets is the base's (`make supply-grid`), and last builds the hand-off views of both revisions (`make views`). Each sign-off run takes 70 to 100 minutes, mostly DRC, and up to about 25 GB of memory, so the two run in turn and nothing else heavy should run beside them. In the runs of commits d8d0095 and b54f392, which ran them side by side, the kernel stopped the ECO's sign-off run for lack of memory. At commit 33207f0 the base flow took 138 minutes, the base's own checks 6 minutes and the ECO stage 24 minutes on 15 cores, and the whole run 4 hours 53 minutes. The make target exits with an error while any check fails.

Tools: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, EQY, KLayout, ImageMagick (layout pictures), Python 3 (standard library only), and the sign-off command `signoff`, which is the project's sign-off. Only its SIGNOFF PASS counts as signed off. The IHP SG13G2 kit is read from `$PDK_ROOT`, and the platform files from `$FLOW_HOME`. Build output goes to `build/`.
