# Quiraing-ECU

Quiraing-ECU is the motion-field extrapolation concealment unit of an IPTV standard-definition set-top decoder. When the decoder declares a 720x576 4:2:0 frame lost, the block projects the previous frame's motion vectors forward onto a 4x4 cell grid, fills the holes with the median of their neighbours, and predicts every block from the two pictures decoded before it. It is one flat block in IHP SG13G2 with a 115 MHz core clock, an AHB-Lite register port on a 100 MHz fabric clock, three AXI4 masters and 14 SRAMs.

![routed layout](runs/routed.png)

The picture shows the routed base layout of the release run: caches in the south corners, band banks in the two side columns, line buffers north middle, and the logic between them.

## Status

Release 1.0 is tagged `v1.0`. The block is not signed off: neither revision reaches SIGNOFF PASS, and the misses below stand in signoff/pending. The figures come from one `make signoff` from a clean checkout of commit b54f392, which built the base layout, made the ECO on it, and ran the sign-off command and the project's own checks on both (runs/fifth_routed_layout.rst). The ECO's sign-off run of that make was stopped by the kernel for lack of memory, and its figures come from the same run repeated alone on the same layouts from a checkout of commit 5bb435f. The tagged commit differs from b54f392 only in this README, the run records, the documents, the pending list and the order in which `make signoff` runs its steps, so the same make rebuilds these layouts.

| target (the specification's) | limit | base | ECO revision |
|---|---|---|---|
| clk_core setup at slow corner, 1.08 V, 125 C | 8.70 ns, WNS >= 0 | -0.334 ns (123 of 43,234 endpoints, TNS -13.58 ns), all from one cache lookup's set index into its tag entries' clock gate enables | -0.334 ns, the base's miss unchanged (123 endpoints, TNS -13.58 ns) |
| clk_fabric setup, and setup in scan shift | 10.0 ns and 50 ns | met | met |
| hold at slow and fast corners, both modes | WNS >= 0 | met, worst +0.042 ns (fast corner) | met, worst +0.042 ns (fast corner) |
| collision loop setup slack | >= 1.0 ns in the base, kept for the ECO | +2.40 ns | +0.169 ns after the change |
| clock insertion delay to every flop and SRAM | <= 3.0 ns | 2.119 to 3.427 ns to flops (399 pins over), SRAMs 1.936 to 2.416 ns, on the routed extraction | the same tree: 2.119 to 3.427 ns to flops (399 pins over), SRAMs 1.937 to 2.416 ns |
| port registers from the mean clock arrival | <= 0.5 ns | met | met |
| clock pin slew at the typical corner | <= 150 ps | met | met |
| slew, capacitance and fanout | Liberty's limits | 113 pins over the slew limit at the slow corner (worst 3.43 ns against 2.51), none at the typical and fast corners | the base's 113 slow-corner slew misses, unchanged |
| outline and starting utilization | about 1.5:1, 53 %, die area at most 7,370,000 um2 | 3,301.0 x 2,196.2 um core (1.50:1), 53.0 %, die 7,369,810 um2 | same outline |
| pin sides, macro orientation, channels, spare gates | AXI south, AHB-Lite and start/done west, none north or east, no rotated SRAM, 80 um channels, 40 spares a bank channel | met (168 spares; 498 pins south, 118 west) | pins and outline kept (frozen check) |
| signal and grid layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met; routing and antenna checks pass | met; routing and antenna checks pass |
| static IR drop | <= 3 % per rail | VDD 0.158 %, VSS 0.066 % at 99.9 mW, fed every 100 um from TopMetal2 | VDD 0.16 %, VSS 0.07 % at 99.9 mW |
| sustained block rate, 96-line strip | <= 9.0 cycles per block | 8.84 | 8.85 |
| cells | 81,000 planned (first estimate about 33,000), at most 1.5 times | 82,208 synthesized, 105,550 placed; size check passes | 83,456 synthesized from the patched RTL, 105,732 placed |
| ECO change | <= 200 cells added, resized or moved, no flop added | | 175 cells by sign-off's count, 182 with the antenna diodes (113 spares rewired); 20,707 flops in both netlists |
| equivalence | final netlist to RTL; ECO netlist to the changed RTL | pass | pass, by the sign-off equiv and rtl checks (final netlist to its synthesis, synthesis to the patched RTL) |
| collision loop equivalence to the first frozen RTL | proved | proved, 1,234 partitions (runs/loop_equivalence.rst) | |
| testbench, coverage and mutants | every run passes; 90 % lines and branches; 85 % of 30 and 70 % of 20 control mutants | pass | pass, every run on the patched RTL and both netlists |
| scan shift through every chain (own check) | 8 chains on clk_core, 1 on clk_fabric | all 9 shift (2,491 or 2,492 and 776 flops) | all 9 shift |
| no control output unknown after reset (own check) | none | none on the final netlist | none on the final netlist |
| TopMetal2 spacing (own check) | TM2.bR | no TopMetal2 in the block | no TopMetal2 in the block |
| DRC and LVS | no violation | DRC passes (the kit's deck, 862 rules, 77 minutes; density not checked by the deck), LVS passes | DRC passes (the kit's deck, 862 rules, 78 minutes), LVS passes |
| sign-off | SIGNOFF PASS | not signed off: SIGNOFF FAIL, 25 checks pass, slack and electrical open, and clocks failed only on its pending row, which the run found stale | not signed off: SIGNOFF OPEN, 27 checks pass (frozen and the ECO's cell goal among them), slack and electrical open with the base's figures |

## What is closed and what is open

Closed: the specification with its floorplan and clocking, the interface specification with both revisions' win condition, the review table, the bit-exact reference model and its cases (five directed tie cases for the ECO among them), the cache replay, the RTL of every unit at full size with all 14 SRAMs (frozen), the ECO's RTL change as a patch, the self-checking testbench on both revisions, the collision loop's frozen reference and its EQY proof, constraints for both modes, the flow from synthesis to GDS with every stage timed on sign-off's parasitics, the ECO as a scripted stage on the routed base within its budget, `make signoff` over both revisions from a clean checkout, hold at both corners in both modes, the loop's 1.0 ns margin, the IR drop target, routing and antenna rules, the port register skew, the typical-corner clock slew, the SRAM inputs' slew behind shared tie cells, the hand-off views of both revisions, and the integration notes.

Open, each with its best figure in signoff/pending:

- Setup misses by 0.334 ns on 123 endpoints. All start at the set index of one cache lookup and end at the enables of the clock gates that synthesis inferred for its 128 tag entries: the set index is clocked about 0.5 ns after those gates and its cone (tag compare, victim test, set decode) takes most of the cycle. The best figure is -0.200 ns (third run). Three fixes at the cause have missed (sign-off's parasitics in every stage, gates moved to their registers, the set index taken off its own gate).
- 113 pins at the slow corner are over Liberty's slew limit, on cache nets that leave a cache pair's channel at one end and run round the upper SRAM to loads above it. Three ways of keeping the cache logic on one side of the upper SRAM have failed: fences made the placer diverge, and a blockage over the space above each pair, with or without its inner end left open, overflowed global route in hold repair (runs/closure_placement.rst).
- Clock insertion reaches 3.427 ns at the slow corner against 3.0 ns, the best of five routed layouts, in the caches' store and window registers behind inferred gates. Three tree designs have missed it.

The fifth run's clocks check passed but was marked FAIL, because the pending list of b54f392 still held its row; the row was removed after the run. The records of the earlier runs (runs/signoff_first_pass.rst, runs/signoff_second_pass.rst, runs/third_routed_layout.rst, runs/fourth_routed_layout.rst) list what failed before each round of changes.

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

It runs the model's tests, the loop's equivalence proof, the sign-off command on the sources (lock, design, bench, coverage, mutants), the flow through placement, the sign-off command's early check on the placed database, and the floorplan check. For the ECO revision it runs the sign-off command's lock, design and bench groups on the patched sources, the testbench's tie cases on the base, the early check on the ECO's synthesized netlist, and the check that the ECO adds no flop, with its self-test. CI took 45 minutes on a loaded machine at commit b54f392. `make bench` runs the testbench alone, and `make place` the flow through detailed placement.

`make signoff` rebuilds the base from the sources to GDS, runs the sign-off command on it (signoff/quiraing_ecu.toml) while the project's own checks of what sign-off does not measure run beside it (clock insertion delay and skew, scan shift through every chain, the four-state reset check on the final netlist, TopMetal2 spacing) and the ECO is made on the routed base, then runs the sign-off command on the ECO (signoff/quiraing_ecu_eco.toml) beside the same own checks on its layout and the check that it added no flop, and last builds the hand-off views of both revisions (`make views`). Each sign-off run takes about 100 minutes, mostly DRC, and up to about 25 GB of memory, so the two run in turn and nothing else heavy should run beside them. In the runs of commits d8d0095 and b54f392, which ran them side by side, the kernel stopped the ECO's sign-off run for lack of memory. At commit b54f392 the base flow took 93 minutes and the ECO 27 minutes on 15 cores. The make target exits with an error while any check fails.

Tools: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, EQY, KLayout, ImageMagick (layout pictures), Python 3 (standard library only), and the sign-off command `signoff`, which is the project's sign-off. Only its SIGNOFF PASS counts as signed off. The IHP SG13G2 kit is read from `$PDK_ROOT`, and the platform files from `$FLOW_HOME`. Build output goes to `build/`.
