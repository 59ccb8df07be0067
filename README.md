# Quiraing-ECU

Quiraing-ECU is the motion-field extrapolation concealment unit of an IPTV standard-definition set-top decoder. When the decoder declares a 720x576 4:2:0 frame lost, the block projects the previous frame's motion vectors forward onto a 4x4 cell grid, fills the holes with the median of their neighbours, and predicts every block from the two pictures decoded before it. It is one flat block in IHP SG13G2 with a 115 MHz core clock, an AHB-Lite register port on a 100 MHz fabric clock, three AXI4 masters and 14 SRAMs.

![routed layout](runs/routed.png)

The picture shows the routed design of the third whole sign-off run: caches in the south corners, band banks in the two side columns, line buffers north middle.

## Status

The RTL is frozen at the tag `rtl-freeze`. Later RTL changes need a reason from a report, a review or a failing test.

The block is not signed off. Figures come from the third whole sign-off run (runs/third_routed_layout.rst), on the layout that the flow scripts of commit 48727e0 build, unless a row names another run. Commit 5f95690 changed two scripts after that run. Its tie cell for each macro pin overflowed global route and was taken back in d66fd65. Its other change, gates that follow their tree buffers into a macro channel, has been run through the tree stage only.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| clk_core setup at slow corner, 1.08 V, 125 C | 8.70 ns, WNS >= 0 | -0.19966 ns at sign-off (90 of 43,240 endpoints, TNS -4.985 ns, 85 of them enables of inferred clock gates); the flow's routed repair read -0.200 ns | runs/third_routed_layout.rst |
| clk_fabric setup | 10.0 ns | met at sign-off | runs/third_routed_layout.rst |
| hold at slow and fast corners | WNS >= 0 | met at sign-off in both modes, with 1,446 hold buffers | runs/third_routed_layout.rst |
| collision loop setup slack, kept for the ECO | >= 1.0 ns | +1.935 ns routed, slow corner, sign-off's extraction | runs/third_routed_layout.rst |
| clock insertion delay to every flop and SRAM | <= 3.0 ns | 1.96 to 5.43 ns to flops (1,049 pins over), SRAMs 2.03 to 2.80 ns, extracted; best routed figure 3.80 ns in the second run | runs/third_routed_layout.rst |
| port budgets (vec 3.9, ref 4.3, pix 3.5, start/done 3.5, AHB 4.0 ns) | from the mean clock arrival | sdc, constrained and exceptions pass; three port registers up to 0.675 ns from the mean against 0.5 | runs/third_routed_layout.rst |
| clock pin slew at the typical corner | <= 150 ps | met at sign-off | runs/third_routed_layout.rst |
| slew, capacitance and fanout | Liberty's limits | 64 pins over the slew limit at the slow corner (worst 3.78 ns against 2.51), SRAM test inputs at 0.50 ns against 0.476 at the typical corner, one clock gate output at 362 fF against 300 | runs/third_routed_layout.rst |
| outline and starting utilization | about 1.5:1, 53 %, die area at most 7,370,000 um2 | 3,301.0 x 2,196.2 um core (1.50:1), 53.0 %, die 3,321.4 x 2,218.9 um (7,369,800 um2) | runs/third_routed_layout.rst |
| pin sides, macro orientation, channels, spare gates | AXI south, AHB-Lite and start/done west, none north or east, no rotated SRAM, 80 um channels, 40 spares a bank channel | met (168 spares) | `make check-floorplan` in CI at commit 6e91b47 |
| signal and grid layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met; routing and antenna checks pass | runs/third_routed_layout.rst |
| static IR drop | <= 3 % per rail | VDD 0.11 %, VSS 0.06 % at 100.2 mW, fed every 100 um from TopMetal2 | runs/third_routed_layout.rst |
| sustained block rate, 96-line strip | <= 9.0 cycles per block | 8.84 base (third sign-off run's bench), 8.85 ECO revision (`make bench-eco` at commit 3186ff9) | runs/third_routed_layout.rst, runs/eco_trials.rst |
| cells | 81,000 planned (first estimate about 33,000), at most 1.5 times | 82,230 synthesized, 104,215 placed; size check passes | runs/third_routed_layout.rst |
| testbench and coverage | 90 % lines and branches | 12 of 12 runs pass; coverage passes at sign-off and in CI | runs/third_routed_layout.rst |
| mutants | 85 % of 30, 70 % of 20 control | pass at sign-off | runs/third_routed_layout.rst, runs/mutants.rst |
| collision loop equivalence to the first frozen RTL | proved | proved, 1,234 partitions | runs/loop_equivalence.rst |
| scan shift through every chain (own check) | 8 chains on clk_core, 1 on clk_fabric | all 9 shift on the final netlist, 2,491 or 2,492 and 776 flops long | runs/third_routed_layout.rst |
| no control output unknown after reset (own check) | none | none on the RTL and on the final netlist | runs/third_routed_layout.rst |
| TopMetal2 spacing (own check) | TM2.bR | no TopMetal2 in the block | runs/third_routed_layout.rst |
| gate-level testbench | every run on both netlists | pass at sign-off | runs/third_routed_layout.rst |
| DRC and LVS | no violation | DRC passes (the kit's deck, 76 minutes; density not checked by the deck), LVS passes | runs/third_routed_layout.rst |
| ECO | <= 200 cells, no flop, loop slack >= 0 | third trial, on the third layout: 176 cells added, none resized or moved, no flop added, loop +0.405 ns after extraction, equivalent to the patched RTL in all eight banks; a partial sign-off run passed frozen, equiv, rtl and the cell goal (174 counted) and failed only on the base's own misses; ECO stage of commit e717761 on the layout of 48727e0 | runs/eco_trials.rst |
| sign-off | SIGNOFF PASS | not signed off: SIGNOFF OPEN, 26 checks pass, slack, clocks and electrical open as listed in signoff/pending | runs/third_routed_layout.rst |

## What is closed and what is open

Closed: the specification with its floorplan and clocking, the interface specification with both revisions' win condition, the review table, the bit-exact reference model and its cases (five directed tie cases for the ECO among them), the cache replay, the RTL of every unit at full size with all 14 SRAMs (frozen), the ECO's RTL change as a patch, the self-checking testbench on both revisions, the collision loop's frozen reference and its EQY proof, constraints for both modes, the flow from synthesis to GDS driven by `make signoff`, with every stage timed on sign-off's parasitics (the routed repair's slack equals sign-off's within 1 ps), hold at both corners in both modes, the loop's 1.0 ns margin, the IR drop target, routing and antenna rules, LVS, the comparison of the final netlist with the RTL, the typical-corner clock slew, shared tie cells, and three whole sign-off runs on the routed full-size design.

Open:

- Setup misses by 0.200 ns at sign-off on 90 endpoints, 85 of them the enables of clock gates that synthesis inferred in the compensator. Such a gate is clocked about 0.6 ns before the registers that launch into its enable through some 30 levels of logic.
- The cache logic still spreads between a cache pair's channel and the space above the pair, so some of its nets run round the upper SRAM: 64 slew misses at the slow corner. Keeping the logic off that space overflowed global route in hold repair (runs/closure_placement.rst).
- Clock insertion reaches 5.43 ns in the third run, behind one inferred gate whose net ran round a cache pair; commit 5f95690 moves such gates into the channel (3.22 ns at the tree stage, not routed yet). The target has now missed in three tree designs (3.80 ns routed, and two reworks at 2.94 and 2.82 ns at the tree stage that broke setup), so it stands in signoff/pending with its best figure.
- Three port registers are 0.675 ns from the mean clock arrival against 0.5 ns.
- The SRAMs' test inputs and one clock gate output are over their slew and capacitance limits. A tie cell for each macro pin cured the first in the tree stage but overflowed global route.
- The ECO's third trial, on the third layout, meets its budget and the loop's slack (176 cells, +0.405 ns). The sign-off run on the ECO configuration, its own checks and its hand-off views have not been made, and the base it starts from is not signed off, so neither revision is signed off.
- `make handoff` builds and reads back the hand-off views of the base (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC), and doc/integration.rst gives the base's measured clock insertion. The ECO revision's views, its integration figures and release 1.0 are open.

Every miss stands in signoff/pending with its figure. The records of the earlier runs (runs/signoff_first_pass.rst, runs/signoff_second_pass.rst) list what failed before each round of changes.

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

It runs the model's tests, the loop's equivalence proof, the sign-off command on the sources (lock, design, bench, coverage, mutants), the flow through placement, the sign-off command's early check on the placed database, and the floorplan check. For the ECO revision it runs the sign-off command's lock, design and bench groups on the patched sources, the testbench's tie cases on the base, the early check on the ECO's synthesized netlist, and the check that the ECO adds no flop, with its self-test. CI took 36 minutes on a loaded machine at commit 4d31c17. `make bench` runs the testbench alone, and `make place` the flow through detailed placement.

`make signoff` rebuilds every level from the sources to GDS, runs the project's own checks of what sign-off does not measure (clock insertion delay and skew, scan shift through every chain, the four-state reset check on the final netlist, TopMetal2 spacing), then the whole sign-off run. It took about four and a half hours on 15 cores (about 100 minutes of it in the sign-off run, mostly DRC) and needs about 40 GB of memory at its peak, so nothing else heavy should run beside it.

Tools: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, EQY, KLayout, ImageMagick (layout pictures), Python 3 (standard library only), and the sign-off command `signoff`, which is the project's sign-off. Only its SIGNOFF PASS counts as signed off. The IHP SG13G2 kit is read from `$PDK_ROOT`, and the platform files from `$FLOW_HOME`. Build output goes to `build/`.
