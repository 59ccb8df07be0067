# Quiraing-ECU

Quiraing-ECU is the motion-field extrapolation concealment unit of an IPTV standard-definition set-top decoder. When the decoder declares a 720x576 4:2:0 frame lost, the block projects the previous frame's motion vectors forward onto a 4x4 cell grid, fills the holes with the median of their neighbours, and predicts every block from the two pictures decoded before it. It is one flat block in IHP SG13G2 with a 115 MHz core clock, an AHB-Lite register port on a 100 MHz fabric clock, three AXI4 masters and 14 SRAMs.

![placed layout](runs/placed.png)

The picture shows the detailed-placed design: caches in the south corners, band banks in the two side columns, line buffers north middle.

## Status

Figures from commit d9388a2 unless a row names another run. "Placed" means after detailed placement with ideal clocks and the placer's parasitic estimates, "clock tree" after the tree and its repair with placement estimates, and "global route" with global-route parasitics and no repair there yet. Nothing has been detail-routed or signed off yet.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| clk_core setup at slow corner, 1.08 V, 125 C | 8.70 ns, WNS >= 0 | placed +0.039 ns; clock tree -0.161 ns (TNS -0.920); global route -0.697 ns (TNS -185) | runs/groute_cache_channels.rst |
| clk_fabric setup | 10.0 ns | placed WNS +4.19 ns | build/flow/reports/place_timing.txt |
| hold at slow and fast corners | WNS >= 0 | clock tree +0.045 / +0.045 ns; global route -0.403 / -0.304 ns | runs/groute_cache_channels.rst |
| collision loop setup slack, kept for the ECO | >= 1.0 ns | placed 3.63 ns (ideal clocks) | build/flow/reports/place_timing.txt |
| clock insertion delay to every flop and SRAM | <= 3.0 ns | 2.20 to 3.21 ns to flops (727 pins over), SRAMs 2.11 to 2.75 ns, with global-route parasitics; 2.96 ns worst on an earlier floorplan | runs/groute_cache_channels.rst, runs/clock_tree.rst |
| port budgets (vec 3.9, ref 4.3, pix 3.5, start/done 3.5, AHB 4.0 ns) | from the mean clock arrival | in constraints/func.sdc; the early sign-off run passes sdc, constrained and exceptions | `make signoff-early` |
| outline and starting utilization | about 1.5:1, 53 % | 3,286.6 x 2,184.8 um core (1.50:1), 53.0 % | build/flow/reports/floorplan.txt |
| pin sides, macro orientation, channels, spare gates | AXI south, AHB-Lite and start/done west, none north or east, no rotated SRAM, 80 um channels, 40 spares a bank channel | met (168 spares) | `make check-floorplan` |
| signal and grid layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | set in the flow; not routed yet | flow/settings.tcl, flow/pdn.tcl |
| static IR drop | <= 3 % per rail | not analysed yet | |
| sustained block rate, 96-line strip | <= 9.0 cycles per block | 8.84 (frame 41,288 cycles) | testbench run workload, commit 0080a21 |
| cells | about 33,000 | 80,956 synthesized, of them 4,774 buffers | doc/specification.rst, Sizes |
| testbench and coverage | 90 % lines and branches | 12 of 12 runs pass; lines 100 %, branches 99.7 % | runs/mutants.rst, commit 0080a21 |
| mutants | 85 % of 30, 70 % of 20 control | 26 of 30 and 17 of 20 (seed 1), 28 of 30 and 19 of 20 (seed 2) | runs/mutants.rst, commit 0080a21 |
| collision loop equivalence to the first frozen RTL | proved | proved, 1,234 partitions | runs/loop_equivalence.rst |
| scan shift through every chain (own check) | 8 chains on clk_core, 1 on clk_fabric | all 9 shift, 2,446 and 776 flops long | runs/own_checks_placed.rst |
| no control output unknown after reset (own check) | none | none on the RTL and the synthesized netlist | runs/own_checks_placed.rst |
| gate-level testbench | every run on both netlists | 12 of 12 on the synthesized netlist; no final netlist yet | runs/own_checks_placed.rst |
| ECO | <= 200 cells, no flop | not started | |
| sign-off | SIGNOFF PASS | not run on a layout | |

## What is closed and what is open

Closed: the specification with its floorplan and clocking, the interface specification, the review table, the bit-exact reference model and its cases, the cache replay (8.25 cycles per block before the cache RTL), the RTL of every unit at full size with all 14 SRAMs, the self-checking testbench with its twelve runs, the collision loop's frozen reference and its EQY proof, constraints for both modes, and the flow through detailed placement with the placed timing within 5 % of the period and spare gates in the bank channels.

Open:

- The design is 2.4 times the planned 33,000 cells. The compensator alone is 56,425 cells against 12,000, mostly its tag, run-number, window and queue flops (doc/specification.rst, Sizes). Placement adds 19,072 tie-high cells for the reset pins of flops without reset.
- The mutant check passes with no margin on the draw that CI uses (26 of 30). The four survivors change only power or internal state that no port shows (runs/mutants.rst).
- Global route now finishes with no overflow (cache pairs 40 um off the side edges, 120 um cache channels), but timing at global route is not met (setup -0.697 ns, hold -0.403 ns, no repair there yet), and the clock tree reaches 3.21 ns against 3.0. Detailed route, GDS, IR drop, the sign-off run and the ECO have not been run (runs/groute_cache_channels.rst).

The misses measured by the project's own scripts stand in signoff/pending (clock insertion delay, cell count). No sign-off run has been made on a layout yet, so the sign-off command's own misses are not listed there.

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

It runs the model's tests, the loop's equivalence proof, the sign-off command on the sources (lock, design, bench, coverage, mutants), the flow through placement, the sign-off command's early check on the placed database, and the floorplan check. `make bench` runs the testbench alone, and `make place` the flow through detailed placement.

Tools: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, EQY, KLayout, Python 3 (standard library only), and the sign-off command `signoff`, which is the project's sign-off. Only its SIGNOFF PASS counts as signed off. The IHP SG13G2 kit is read from `$PDK_ROOT`, and the platform files from `$FLOW_HOME`. Build output goes to `build/`.
