# Quiraing-ECU

Quiraing-ECU is the motion-field extrapolation concealment unit of an IPTV standard-definition set-top decoder. When the decoder declares a 720x576 4:2:0 frame lost, the block projects the previous frame's motion vectors forward onto a 4x4 cell grid, fills the holes with the median of their neighbours, and predicts every block from the two pictures decoded before it. It is one flat block in IHP SG13G2 with a 115 MHz core clock, an AHB-Lite register port on a 100 MHz fabric clock, three AXI4 masters and 14 SRAMs.

![routed layout](runs/routed.png)

The picture shows the routed design of the second whole sign-off run: caches in the south corners, band banks in the two side columns, line buffers north middle.

## Status

The RTL is frozen at the tag `rtl-freeze`. Later RTL changes need a reason from a report, a review or a failing test.

Figures come from the second whole sign-off run (runs/signoff_second_pass.rst), on the layout that the flow scripts of commit 5f03219 build, unless a row names another run. That commit's scripts are unchanged at the head of the repository.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| clk_core setup at slow corner, 1.08 V, 125 C | 8.70 ns, WNS >= 0 | -0.574 ns at sign-off (722 endpoints, TNS -120.8 ns); +0.041 ns on the flow's nominal extraction | runs/signoff_second_pass.rst |
| clk_fabric setup | 10.0 ns | met at sign-off | runs/signoff_second_pass.rst |
| hold at slow and fast corners | WNS >= 0 | met at sign-off in both modes, with 1,416 hold buffers | runs/signoff_second_pass.rst |
| collision loop setup slack, kept for the ECO | >= 1.0 ns | 3.45 ns placed (ideal clocks) | runs/signoff_second_pass.rst |
| clock insertion delay to every flop and SRAM | <= 3.0 ns | 2.07 to 3.80 ns to flops (1,269 pins over), SRAMs 2.04 to 2.71 ns, extracted | runs/signoff_second_pass.rst |
| port budgets (vec 3.9, ref 4.3, pix 3.5, start/done 3.5, AHB 4.0 ns) | from the mean clock arrival | sdc, constrained and exceptions pass; four port registers up to 0.69 ns from the mean against 0.5 | runs/signoff_second_pass.rst |
| outline and starting utilization | about 1.5:1, 53 %, die area at most 7,370,000 um2 | 3,301.0 x 2,196.2 um core (1.50:1), 53.0 %, die 3,321.4 x 2,218.9 um (7,369,800 um2) | runs/signoff_second_pass.rst |
| pin sides, macro orientation, channels, spare gates | AXI south, AHB-Lite and start/done west, none north or east, no rotated SRAM, 80 um channels, 40 spares a bank channel | met (168 spares) | `make check-floorplan` |
| signal and grid layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met; routing and antenna checks pass | runs/signoff_second_pass.rst |
| static IR drop | <= 3 % per rail | VDD 0.14 %, VSS 0.07 % at 101 mW, fed every 100 um from TopMetal2 | runs/signoff_second_pass.rst |
| sustained block rate, 96-line strip | <= 9.0 cycles per block | 8.84 (frame 41,288 cycles), testbench run workload | runs/signoff_second_pass.rst |
| cells | 81,000 planned (first estimate about 33,000), at most 1.5 times | 82,244 synthesized | runs/rtl_register_names.rst |
| testbench and coverage | 90 % lines and branches | 12 of 12 runs pass; coverage passes at sign-off and in CI | runs/signoff_second_pass.rst |
| mutants | 85 % of 30, 70 % of 20 control | pass at sign-off | runs/signoff_second_pass.rst, runs/mutants.rst |
| collision loop equivalence to the first frozen RTL | proved | proved, 1,234 partitions | runs/loop_equivalence.rst |
| scan shift through every chain (own check) | 8 chains on clk_core, 1 on clk_fabric | all 9 shift on the final netlist, 2,491 or 2,492 and 776 flops long | runs/signoff_second_pass.rst |
| no control output unknown after reset (own check) | none | none on the RTL and on the final netlist | runs/signoff_second_pass.rst |
| TopMetal2 spacing (own check) | TM2.bR | no TopMetal2 in the block | runs/signoff_second_pass.rst |
| gate-level testbench | every run on both netlists | pass at sign-off | runs/signoff_second_pass.rst |
| ECO | <= 200 cells, no flop | not started | |
| sign-off | SIGNOFF PASS | not signed off: SIGNOFF FAIL as run, on four stale pending rows that were then removed; slack, clocks and electrical open | runs/signoff_second_pass.rst |

## What is closed and what is open

Closed: the specification with its floorplan and clocking, the interface specification, the review table, the bit-exact reference model and its cases, the cache replay, the RTL of every unit at full size with all 14 SRAMs (frozen), the self-checking testbench, the collision loop's frozen reference and its EQY proof, constraints for both modes, the flow from synthesis to GDS (scan, clock tree, global route with repair, detailed route, repair on extracted parasitics, fill and stream) driven by `make signoff`, the IR drop target, routing and antenna rules, DRC (density not checked by the deck), LVS, the comparison of the final netlist with the RTL, and two whole sign-off runs on the routed full-size design in both modes.

Open:

- Setup misses by 0.574 ns at sign-off. The flow's routed repair met timing on nominal extraction, while sign-off scales capacitance by 1.12 at the slow corner.
- Clock insertion reaches 3.80 ns against 3.0 ns, at the compensator's cache store registers in the south corners, which also carry the clock pin slew and port register spread that the clocks check fails.
- 161 pins stay over Liberty's slew limit at the slow corner after the routed repair.
- Placement adds about 22,000 tie cells for the reset pins of flops without reset, one tie cell for each pin.
- The ECO has not been run.

Every miss stands in signoff/pending with its figure. The first run's record (runs/signoff_first_pass.rst) lists what failed before the flow changes.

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
