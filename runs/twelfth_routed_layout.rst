Twelfth routed layout
=====================

This layout carries the antenna diodes at the SRAMs (specification, Floorplan): an sg13g2_antennanp beside each SRAM input on a net that logic or the clock tree drives, and beside each cell input that an SRAM output drives. It is not finished: neither revision has yet been signed off in one build, and no hand-off view of it has been built. The eleventh layout (release 1.3, a388cbd) stays the last finished one. This record gives what two builds of the twelfth layout have read so far.

- The first build ran on 2026-12-30 in one build folder that was empty when `make cts` started at 14:20 on a clean checkout of a388cbd. The checkout was fast-forwarded to fcb1a06, which adds the diodes and the strict antenna check, before any stage after the clock tree ran, and `make signoff SIGNOFF_RECORD=--record` went on in the same build folder at 14:59. fcb1a06 changed no input of the stages up to the clock tree, so every stage of the base ran once, from the files of fcb1a06. The base was signed off, the ECO stage was made three times on it (the last with the repair stage of 62735bb), and the ECO's sign-off had passed every check up to its DRC when the machine was replaced. The build folder went with it.
- The second build is one `make signoff SIGNOFF_RECORD=--record` of a clean checkout of 62735bb in an empty build folder, started at 06:33 on 2026-12-31 on the new machine. The flow scripts of 62735bb are those of fcb1a06 but for the ECO's repair stage. Its stages through detailed routing read the same figures as the first build's (below); its routed repair was in its second pass when this record was written, and the session's time was too short for the finish stage and both sign-off runs to follow.

Stages of the base
------------------

=========================== ================================ ============================ ==========
stage                       setup, slow (ns)                 hold, slow / fast (ns)       other
=========================== ================================ ============================ ==========
placement                   -0.147 (TNS -0.76)               (ideal clocks)               loop +3.006 ns
clock tree, after repair    -0.045 (TNS -0.21)               +0.038 / +0.045              180 port delay cells on clk_core
global route, before repair -0.814 (TNS -592.6)              -0.209 / -0.093              1,396 SRAM diodes in three rounds
global route, after repair  -0.067 (TNS -1.53)               -0.083 / -0.053              overflow 0, 5 more SRAM diodes
detailed route              -0.999 (TNS -116.7)              +0.005 / -0.017              304 slew and 3 capacitance pins over, 910,786 vias
routed repair, pass 1       -0.302 (TNS -87.6)               +0.135 / +0.039              138 nets buffered at the driver, 892 cells added or resized, 2 SRAM diodes
routed repair, pass 2       +0.151 (TNS 0)                   +0.168 / +0.043              10 nets buffered at the driver, 88 cells added or resized; no pin over
fix stage                   +0.151 (TNS 0)                   +0.168 / +0.043              no net buffered, 3 port registers padded, no SRAM diode added
=========================== ================================ ============================ ==========

The rows are the first build's. The second build's global route report (build/flow/reports/groute.txt) and log read the same lines, and its detailed route ended, as the first build's, with 910,786 vias, no router violation and two antenna violations of check_antennas before the routed repair::

    before repair: slow setup -0.814 ns (tns -592.637), hold -0.209 ns (tns -4.796)
    before repair: fast setup 2.909 ns (tns 0.000), hold -0.093 ns (tns -3.160)
    after repair: slow setup -0.067 ns (tns -1.530), hold -0.083 ns (tns -0.083)
    after repair: fast setup 2.590 ns (tns 0.000), hold -0.053 ns (tns -0.053)

The placement and the clock tree are those of the eleventh layout: synthesis, scan, floorplan, grid, placement and tree stages have the same inputs. From global route on, the layout differs. Global route placed the SRAM diodes before routing in three rounds, each followed by legalisation::

    before global route, round 1: sram diodes added 1393
    before global route, round 2: sram diodes added 3
    before global route, round 3: sram diodes added 0
    before global route: sram pins and sram-driven cell inputs 1412, without a diode within 40.0 um 0
    after repair: sram diodes added 5
    after repair: sram pins and sram-driven cell inputs 1412, without a diode within 40.0 um 1

In the first build, the one pin left without a diode after the global route's repair had one again after the routed repair's first pass, which added two, and the finish stage read::

    final: sram pins and sram-driven cell inputs 1412, without a diode within 40.0 um 0

The first build's global route had no overflow (Metal2 43 %, Metal3 38 % of their resources). Its routed repair met timing in two passes (1 hour 19 minutes on the earlier machine), where the eleventh layout took three, and its second pass left no antenna violation of check_antennas. Its fix stage found no net over a limit and padded three port registers: write_phase on clk_fabric and the two core reset synchronizer stages on clk_core, as on the eleventh layout. The collision loop read +2.244 ns on its final database with the fix stage's slow extraction (bank 3's wr_q[0]), against the 1.0 ns that the ECO needs; this is a timing probe outside the repository.

The second build's stages took longer on the new machine: synthesis to the clock tree 36 minutes (06:33 to 07:09), global route 16 minutes, detailed routing 2 hours 16 minutes (07:25 to 09:41) and the routed repair's first pass 2 hours 34 minutes (09:45 to 12:19), against 1 hour 19 minutes for the first build's whole routed repair. Until 11:05 the eleventh layout's rebuild (below) ran beside it, each make run held to its own cores, 8 and 7 of the 15, while detailed routing and the routed repair run 14 threads in each; from 11:05 the second build had all 15. The routed repair's second pass was routing again at 13:17, when this record was written.

First build: clock tree and base sign-off
------------------------------------------

The clock tree check on the first build's final database passed::

   clock       kind    pins      min     mean      max     skew   derated  latest
   clk_core    flop   19932    1.488    2.237    2.632    1.144     2.900  u_pix_writer.wdata[109]$_DFF_PN0_/CLK
   clk_core    sram      24    1.666    1.744    1.908    0.242     2.139  u_compensator.g_cache[0].u_store.u_odd.u_macro/A_CLK
   clk_fabric  flop     778    0.667    0.937    1.048    0.381     1.284  u_ahb_regs.committed_config[115]$_DFF_PN0_/CLK
   pins over the 3.0 ns limit: 0
   largest clock fanout 8 at clock_fanout43039/X, drivers over 8: 0
   slow corner, worst clock slew 0.238 ns at clock_fanout46972/A, 33540 clock network pins
   fast corner, worst clock slew 0.130 ns at sram_clock47485/A, 33540 clock network pins

The first sign-off run on the first build's base (signoff/quiraing_ecu.toml), at fcb1a06, ran from about 17:10 to 18:37 and ended::

    SIGNOFF PASS quiraing_ecu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its record of figures went with a checkout that a machine stop removed. A second run, from 20:14 to 21:43 in a new checkout of fcb1a06 with -j 4 and beside the ECO stage, gave the same 15 recorded figures, and every check passed but rtl::

    FAIL  rtl          4 of 6 items passed, 4004 s
            fail outputs: 1 of 323 outputs differ from the RTL: ref_arid
            fail macros: 10 of 4248 macro inputs differ from the RTL: u_projector.g_bank[7].u_loop.u_bank.u_macro/A_CLK, ...
            note: 1 registers of the RTL have no partner: ref_arid
            note: 2 registers of the final netlist have no partner: u_comp_gate.u_cell_copy6, u_proj_gate.u_cell_copy4
    SIGNOFF FAIL quiraing_ecu (not signed off): 28 passed; failed: rtl; not applicable: frozen, rebuilt, levels, faults, record

The netlist, the RTL and the configuration were those of the first run, whose rtl check passed 7 of 7 items. In the RTL, ref_port's arid and last_grant load the same value under the same condition and reset, and synthesis keeps one register for both; u_cell_copy6 and u_cell_copy4 are the tree stage's copies of a unit's clock gate. `signoff run signoff/quiraing_ecu.toml -D flow=build/flow --only rtl` on the same files, run at 21:27 with its own output folder while the second run's DRC and the ECO stage ran, passed 7 of 7 items in 287 s. Why the full run's rtl check matched these registers differently was not found.

=========================================== =================================== ==================================
figure (sign-off command)                   twelfth layout, first build         eleventh layout
=========================================== =================================== ==================================
setup, worst of both modes and corners      +0.15139 ns                         +0.17279 ns
hold, worst of both modes and corners       +0.043392 ns (fast corner)          +0.047669 ns
worst slew, slow corner                     0.5876 ns (bank 0's B_ADDR[3]),     0.5465 ns (bank 4's B_ADDR[6])
                                            limit 0.5952
worst capacitance, slow corner              280.2 fF, limit 300                 260.9 fF
worst fanout                                7, limit 8                          8
register clock slew, typical corner         106.7 ps, limit 150                 102.4 ps
port registers from the mean arrival        0.395 ns (clk_core, the pixel       0.426 ns (clk_core); clk_fabric
                                            writer's wdata[109]); clk_fabric    0.249 ns
                                            0.255 ns (hreadyout), limit 0.5
clock latency, mean at the slow corner      2.367 ns                            2.361 ns
IR drop                                     0.287 % VDD (3.45 mV),              0.284 % VDD (3.41 mV),
                                            0.084 % VSS                         0.085 % VSS
power at the workload                       133.9 mW (clock network 60.2)       133.8 mW (60.2)
antenna ratio with the SRAMs' own metal     no gate over 200                    bank 5's A_ADDR[7] 246 and
(strict deck, not the sign-off command)                                         A_ADDR[6] 233 on Metal4
=========================================== =================================== ==================================

The sign-off command's antenna check passed on both layouts; it does not see the SRAMs' inner wire (signoff/pending). The eleventh layout's antenna figures are those that the strict copy of the kit's deck read on its GDS before `make antenna-strict` was written; `make antenna-strict` itself has not been run on that GDS. A rebuild of the eleventh base from a clean checkout of a388cbd for that purpose was started beside the second build and stopped during its routed repair, to give the second build the whole machine; its checkpoints up to detailed routing are kept in its own build folder.

First build: own checks
-----------------------

The project's own checks of the first build's base ran beside its first sign-off run and passed: the clock tree check above, scan shift through all nine chains (20,710 scan flops, none off a chain, 0 mismatches), the four-state reset check on the final netlist (7,962 samples, none unknown, ID 0x45435531), TopMetal2 spacing (no TopMetal2 shape) and `make antenna-strict` on the final GDS (17:17 to 17:51, 5.3 GB)::

    gates over the limit of 200 by at most 220 (standing): 0
    antenna faults: 0
    antenna check PASS

First build: the ECO
--------------------

The ECO stage (the change and its repair stage) ran three times on the first build's base: at 17:52 beside the first base sign-off and at 20:12 in the new checkout, both with the repair stage of fcb1a06, and at 21:02 with the repair stage of 62735bb. The later runs wrote over the first run's reports. In the two later runs the change stage resized five loop cells ahead of its route (four sg13g2_buf_1 to sg13g2_buf_4 and one sg13g2_mux2_1 to sg13g2_mux2_2), rewired 115 spares, placed no SRAM diode, and read in both::

    cells added, resized or moved after antenna repair 184
    eco: slow setup 0.151 ns (tns 0.000), hold 0.168 ns (tns 0.000)
    eco: fast setup 2.668 ns (tns 0.000), hold 0.043 ns (tns 0.000)
    eco: collision loop setup slow 0.400 ns
    slew or capacitance over the limit after the change: 4 nets

The four nets end at SRAM pins: bank 3's A_DIN[24] (0.84 ns against 0.60), bank 7's B_REN, bank 0's B_ADDR[3] and bank 4's B_ADDR[2]. In the run at 20:12 the repair stage of fcb1a06 buffered each at its driver and read hold at -0.001 ns at the slow corner, on bank 3's path from new_word[24] through the new sg13g2_buf_8 to A_DIN[24], whose hold time at the slow corner is 0.920 ns against an SRAM clock 0.306 ns ahead of the launching register's. The stage did not fail on it. In 62735bb the buffer of a net with SRAM loads stands in front of the SRAM pin and drives only the SRAM pins, and the stage fails on any setup, hold, slew or capacitance miss. The third run read::

    slew buffers 4 (4 in front of SRAM pins), sram diodes 4, loop cells resized 0, cells added, resized or moved in all 192
    eco repaired: slow setup 0.151 ns (tns 0.000), hold 0.168 ns (tns 0.000)
    eco repaired: fast setup 2.668 ns (tns 0.000), hold 0.043 ns (tns 0.000)
    eco repaired: collision loop setup slow 0.400 ns
    eco repaired: slew pins over 0, capacitance pins over 0

Four of the five resized cells moved when legalised (place29804, place29805, place29806 and place29808, by 2.9 to 15.4 um, two of them flipped). The ECO sign-off of this layout needs them in its frozen exception; the committed configuration names the eleventh layout's two cells, since that layout is the one handed over.

The ECO's own checks on that layout passed: the clock tree check (flops 1.488 to 2.632 ns, SRAMs 1.679 to 1.908 ns, 2.900 ns derated), scan shift through the nine chains, the four-state reset check, TopMetal2 spacing, the check that no flop was added (20,710 scan flops in both netlists), the supply grid check (83,632 shapes, as the base's) and `make antenna-strict` on the ECO's GDS (21:50 to 22:17: no gate over 200, none standing). Its sign-off run, started at 21:43 at 62735bb with the frozen exception above, had passed every check up to DRC, frozen, rtl and equivalence among them, when the machine was replaced; it gave no verdict.

Not checked
-----------

No sign-off of the ECO revision of this layout ended, no hand-off view of it was built, and the first build's figures above are lines read from its reports, which are gone with its build folder. The collision loop's base figure is a timing probe's outside the repository. Whether the second build repeats the first from the routed repair on was not known when this record was written.
