Runs
====

One row for each run of the flow that decided something. Timing is at the slow corner for setup and at the slow and fast corners for hold, with 5 % derates and the specification's uncertainties. Before the clock tree the clocks are ideal and the parasitics are the placer's estimates. Area is the synthesized cell area with the SRAMs.

===================== ========= ============== ============ ============ ======================= ========== ======= ============= ================================
run                   commit    stage reached  WNS (ns)     TNS (ns)     hold WNS slow/fast (ns) overflow   DRC     area (mm2)    record
===================== ========= ============== ============ ============ ======================= ========== ======= ============= ================================
first placement       15638f4   placement      -1.623       -3101.2      -0.614 / -0.254         not run    not run 3.94          first_placement.rst
clock gates inferred  15638f4   placement      -1.132       -281.3       -0.650 / -0.271         not run    not run 3.58          placement_repair.rst
repair at placement   66d3b7c   placement      -0.018       -0.078       -0.650 / -0.271         not run    not run 3.58          placement_repair.rst
spares, ties, grid    46c4816   placement      -0.034       -0.383       -0.677 / -0.282         not run    not run 3.58          spares_and_ties.rst
clock tree            5fc7699   clock tree     -0.015       -0.029       +0.059 / +0.046         not run    not run 3.58          clock_tree.rst
global route trial    5fc7699   global route   -2.595       -745.6       -0.162 / -0.112         1,691      not run 3.58          groute_cache_channels.rst
cache channel 120 um  d9388a2   global route   -0.697       -185.1       -0.403 / -0.304         0          not run 3.58          groute_cache_channels.rst
repair at groute      f92dba6   global route   -0.193       -3.80        -0.095 / -0.030         0          not run 3.58          groute_repair.rst
first routed layout   32c09f5   sign-off       -1.325       -107.4       met / met               0          fail    3.58          signoff_first_pass.rst
second routed layout  5f03219   sign-off       -0.574       -120.8       met / met               0          pass    3.61          signoff_second_pass.rst
cache blockage        da7d818   global route   -1.265       -241.3       -0.298 / -0.197         GRT-0232   not run 3.61          closure_placement.rst
inner end left open   da7d818+  global route   -1.323       -302.4       -0.403 / -0.265         GRT-0232   not run 3.61          closure_placement.rst
third routed layout   48727e0   sign-off       -0.200       -4.985       met / met               0          pass    3.61          third_routed_layout.rst
tie per macro pin     5f95690   global route   -0.715 tree  -13.5        +0.066 / +0.041         overflow   not run 3.61          third_routed_layout.rst
fourth routed layout  d8d0095   sign-off       -0.502       -69.6        met / met               0          pass    3.61          fourth_routed_layout.rst
fifth routed layout   b54f392   sign-off       -0.334       -13.6        met / met               0          pass    3.61          fifth_routed_layout.rst
tag entries ungated   6508fff   global route   -0.102       -0.173       +0.102 / +0.019         0          not run 3.70          sixth_routed_layout.rst
slew buffer, 1 pass   b54f392+  routed repair  -0.257       -6.31        +0.088 / +0.033         0          not run 3.61          sixth_routed_layout.rst
sixth routed layout   6508fff+  sign-off       +0.182       0            met / met               0          pass    3.70          sixth_routed_layout.rst
core held at outline  7564e3a   placement      -0.109       -3.88        (ideal clocks)          not run    not run 3.70          sixth_routed_layout.rst
seventh routed layout 33432f6+  sign-off       +0.074       0            met / met               0          pass    3.70          seventh_routed_layout.rst
channel leaf, passes  0c444ef   sign-off part  +0.328       0            +0.121 / +0.041         0          not run 3.70          seventh_routed_layout.rst
over-limit buffering  3c1469f+  routed repair  +0.289       0            +0.116 / +0.045         0          not run 3.70          seventh_routed_layout.rst
ECO slew step         e33522f   ECO, part      +0.328       0            +0.134 / +0.041         0          not run 3.70          seventh_routed_layout.rst
eighth routed layout  1d8dc7b+  sign-off       +0.329       0            met / met               0          pass    3.70          eighth_routed_layout.rst
ninth routed layout   f2db151   sign-off       +0.207       0            met / met               0          pass    3.70          ninth_routed_layout.rst
tree trial r1         1f519fb+  routed repair  +0.209       0            +0.086 / +0.023         0          not run 3.70          clock_tree_trials.rst
tree trial r3         a54e926+  routed repair  +0.300       0            +0.124 / +0.046         0          not run 3.70          clock_tree_trials.rst
tenth routed layout   33207f0   sign-off       +0.300       0            met / met               0          pass    3.70          tenth_routed_layout.rst
eleventh layout       58c5104+  sign-off       +0.173       0            met / met               0          pass    3.69          eleventh_routed_layout.rst
twelfth, first build  fcb1a06+  sign-off, base +0.151       0            met / met               0          pass    3.69          twelfth_routed_layout.rst
===================== ========= ============== ============ ============ ======================= ========== ======= ============= ================================

The ECO trials on the routed bases are recorded in eco_trials.rst: on the second layout 240 and then 189 cells with the loop at -1.325 and -0.549 ns, on the third layout (commit e717761) 176 cells with the loop at +0.405 ns. Global route rows give the figures before repair where the stage failed; the row of 5f95690 gives the tree stage's, since its first global route ended with overflow after 71 minutes, on the tie nets at the SRAM pin rows. The row marked da7d818+ ran that commit's scripts with the 300 um next to each pair's inner end left open, a variant that was not committed. The fourth and fifth routed rows are whole `make signoff` runs from a clean checkout, each of which also made the ECO on its layout (fourth_routed_layout.rst, fifth_routed_layout.rst). The sixth routed row is the `make signoff` of a clean checkout of commit 6508fff through the routed repair, with the finish stage and the sign-off run made again in the same checkout at commit 2d70088 (sixth_routed_layout.rst); the rows marked 6508fff and b54f392+ before it are its trials, the second on the fifth layout's detailed route. The seventh routed row is one `make signoff` from an empty build folder, started at 33432f6 and fast-forwarded during placement to 9ccde83, which changed only the hand-off check (seventh_routed_layout.rst); the row of 0c444ef is its trial from the same placement, signed off only for electrical, clocks and slack, and the row marked 3c1469f+ a one-pass probe of the buffering rule on that trial's repaired layout. The row of e33522f is the ECO made on that trial's layout with the step that buffers the nets over their limits after the change, signed off for electrical, clocks, slack and frozen. The eighth routed row is one `make signoff` from an empty build folder, started at 1d8dc7b and fast-forwarded during the routed repair to e33522f and before the ECO's sign-off to 0ea0224, neither of which changed a base stage (eighth_routed_layout.rst). The ninth routed row is one `make signoff` from an empty build folder at commit f2db151, without a fast-forward, whose sign-off runs gave SIGNOFF PASS for the base and for the ECO revision (ninth_routed_layout.rst). The two tree trial rows rebuilt the tree on the ninth layout's placement: r1 with an uncommitted step of the tree from the data flow (gate copies for regions, the tool's trees below the inferred gates), r3 with the tree of a54e926 and the routed repair of 915542d (clock_tree_trials.rst). The tenth routed row is one `make signoff` from an empty build folder at commit 33207f0, without a fast-forward, the release run of release 1.2, whose base repeated trial r3's byte for byte (tenth_routed_layout.rst). The eleventh layout row, marked 58c5104+, is one `make signoff` in one build folder, empty at its start on commit d17682c, fast-forwarded during the routed repair to e6a9ea1 and after it to 47b0a55 and 58c5104, and gone on from the fix stage each time; it is the release run of release 1.3 (eleventh_routed_layout.rst). runs/signoff.csv holds the figures of both sign-off runs of the tenth row, written by the sign-off command (`make signoff SIGNOFF_RECORD=--record`). The eleventh row's runs wrote theirs into the run's checkout, which was not kept; the same figures are in eleventh_routed_layout.rst and the README. The row of the twelfth layout's first build, marked fcb1a06+, is one make run in one build folder, started at a388cbd's tree stage and fast-forwarded to fcb1a06 before global route; its base was signed off, and its ECO's sign-off was cut short by a change of machine, which took the build folder (twelfth_routed_layout.rst). The register naming that the sign-off rtl check needs is in rtl_register_names.rst. The cache replay, which sized the compensator's caches before their RTL, is recorded in cache_replay.rst. The power grid's strap choice is in pdn_rail_straps.rst and the SRAM Liberty fault in sram_max_capacitance.rst.
