Quiraing-ECU integration notes
==============================

Quiraing-ECU is one flat hard block in IHP SG13G2 for the set-top decoder chip. It has three AXI4 masters towards the memory fabric, a start/done handshake with the decoder core and an AHB-Lite register slave. Its ports and registers are specified in the Quiraing-ECU interface specification, and its floorplan, power grid and clock tree in the Quiraing-ECU specification.

Clocks
------

============ ============================== ===================================================== ==================
port         frequency                      source                                                pin
============ ============================== ===================================================== ==================
clk_core     115 MHz (8.70 ns)              the clock of the decoder core and the memory fabric   south edge, middle
clk_fabric   100 MHz, asynchronous          the AHB-Lite fabric clock                             west edge
============ ============================== ===================================================== ==================

In scan shift both ports receive the shift clock at 20 MHz.

The specification limits the insertion delay from each clock port to every flop and SRAM clock pin to 3.0 ns at the slow corner, and the chip balances clk_core to the block against the decoder core and the memory fabric. The limit is met on both revisions. It is measured as the network latency from the port at an ideal edge without derate, which is what the timing models carry. The delays of the eleventh routed layout, the base of release 1.3, are given below on that measure, and beside them as the sign-off command times them, with an sg13g2_buf_4 driving the port and the 5 % late derate. Both come from the clock insertion files of the base's hand-off views (commit a326d01). The files time the ideal-edge table with the constraints' 5 % late derate too, so the first two columns are its figures divided by 1.05; at the slow corner they agree with the clock tree check on the final database within 1 ps. Figures are in ns, earliest / mean / latest.

========== ======= ===================== ===================== ===================== =====================
clock      corner  flops                 SRAMs                 flops, derated        SRAMs, derated
========== ======= ===================== ===================== ===================== =====================
clk_core   slow    1.474 / 2.230 / 2.656 1.662 / 1.732 / 1.849 1.685 / 2.479 / 2.926 1.881 / 1.956 / 2.077
clk_core   typical 0.967 / 1.449 / 1.710 1.104 / 1.144 / 1.202 1.099 / 1.606 / 1.881 1.243 / 1.285 / 1.346
clk_core   fast    0.688 / 1.007 / 1.180 0.780 / 0.809 / 0.840 0.773 / 1.108 / 1.290 0.870 / 0.900 / 0.933
clk_fabric slow    0.666 / 0.933 / 1.045                       0.884 / 1.166 / 1.283
clk_fabric typical 0.432 / 0.610 / 0.681                       0.558 / 0.743 / 0.818
clk_fabric fast    0.304 / 0.421 / 0.468                       0.372 / 0.495 / 0.545
========== ======= ===================== ===================== ===================== =====================

The latest clk_core register is a pixel writer register near the clock port, on a branch that is padded up to the mean of the latest branch. The chip should balance to the mean. The ECO keeps the clock tree as it is.

Resets
------

rst_core_n and rst_fabric_n are active low. Each is synchronized inside the block, so it may be asserted and released at any time. Their minimum lengths and the effect of each reset alone are given in the interface specification (Clocks and resets).

rst_core_n must also reset the fabric side of the vector, reference and pixel write ports, and that reset must discard every transfer that the fabric has accepted and not finished. The block forgets its outstanding bursts at a core reset and uses the same IDs and addresses again in the next frame. A read beat or write response that arrived after the reset would therefore be taken as part of the next frame and corrupt it. From the assertion to the end of the reset every valid and ready output of the three ports is low. After the release the block clears its band memory for 495 cycles before it accepts a start, and the fabric side must be out of reset before the first transfer that follows.

After rst_fabric_n alone the register file is back at its reset values and the next start is refused until the configuration has been committed again.

Port timing
-----------

=================== ========== ==================
interface           clock      budget (ns)
=================== ========== ==================
vector port         clk_core   3.9
reference port      clk_core   4.3
pixel write port    clk_core   3.5
start and done      clk_core   3.5
AHB-Lite            clk_fabric 4.0 of 10.0
=================== ========== ==================

Each budget is the time the chip may take outside the block, for inputs and for outputs alike. It counts from the mean arrival of the clock at the block's flops, which is what the chip's clock balancing aligns. Every port is registered at the boundary. The budgets assume an sg13g2_buf_4 driving each input and 20 fF on each output.

The timing models give the block's own side of each port from the clock port with an ideal edge. On the eleventh layout, for both revisions, the latest clk_core to output is 5.717 ns at the slow corner, 3.570 ns at the typical corner and 2.327 ns at the fast corner (229 output pins), and the largest input setup is 1.157, 0.597 and 0.300 ns (215 input pins).

Pins
----

All AXI pins, clk_core and rst_core_n are on the south edge, between the two cache pairs in the south corners, facing the memory fabric. AHB-Lite, start, done, clk_fabric, rst_fabric_n and the scan ports are on the west edge, in its lower part that is free of macros. There are no pins on the north and east edges. Counted by bit, 498 signal pins stand on the south edge and 118 on the west edge. Exact positions are in the LEF abstract, and both revisions have the same pins.

Supply
------

The block's supply pins are its vertical TopMetal1 straps, VDD and VSS, 10 um wide at a pitch of 120 um. The SRAMs' VDDARRAY is joined to VDD inside the block. The chip's horizontal TopMetal2 grid must feed the straps where it crosses them, with a VDD line and a VSS line every 100 um each. The block uses no TopMetal2, and its signals stay on Metal1 to Metal5.

The block keeps its own static IR drop within 3 % per rail with that feed. Sign-off analyses it with the crossings as ideal sources (signoff/power_sources.toml, written by scripts/power_sources.tcl), 602 for VDD and 616 for VSS. The chip's drop down to the straps adds to the block's.

Power and drop at the strip workload, from the sign-off runs (typical corner, activity of the workload run on the netlist). Both rows are from the eleventh layout (release 1.3; the base's sign-off at commit 58c5104, the ECO's at a326d01):

============ ========== ================== ============ =================================
revision     total (mW) clock network (mW) SRAMs (mW)   worst static drop
============ ========== ================== ============ =================================
base         133.8      60.2               20.1         VDD 0.28 % (3.41 mV), VSS 0.085 %
ECO          133.9      60.2               20.1         VDD 0.28 % (3.41 mV), VSS 0.086 %
============ ========== ================== ============ =================================

The clock network takes 16 mW more than in release 1.0 (44.0 mW), because the 4,096 tag, valid and run-number registers of the cache lookups keep a hold mux instead of a clock gate and are clocked every cycle. Leakage is 0.04 mW at the typical corner. The power is the sign-off run's figure for the workload run on the final netlist at the typical corner, without glitches.

Scan
----

=============== ===== ================================================================
port            dir   use
=============== ===== ================================================================
scan_en         in    shift enable, also forces every clock gate on
scan_mode       in    test mode, the reset ports drive the flops' resets directly
scan_in[8:0]    in    chain inputs, chains 0 to 7 on clk_core and chain 8 on clk_fabric
scan_out[8:0]   out   chain outputs
=============== ===== ================================================================

===== ======= =========
mode  scan_en scan_mode
===== ======= =========
func  0       0
shift 1       1
===== ======= =========

Because scan_mode connects the reset ports straight to the flops, both resets must be held high during shift. The chains are stitched by placement. Chains 0 to 7 hold 2,491 or 2,492 flops each and chain 8 holds 778, so a full load takes 2,492 shift cycles, about 125 us at 20 MHz.

Revisions
---------

The block is delivered in two revisions, base and ECO, which differ only in the collision loop's win condition on equal weights (Quiraing-ECU interface specification, Revisions). The ECO revision was made on the routed base layout with its outline, pins, power grid, macros and clock tree kept, and its sign-off configuration checks that the ports, pins, pin order, outline and clock tree are unchanged. Both revisions therefore have the same outline, pin positions, supply straps and feed points, and one chip floorplan serves both. They differ in up to 200 standard cells in the projector's bank channels and in their timing models.

The chip selects a revision when it is assembled, by taking that revision's GDS, netlist, Liberty models, SPEF and SDC. The block has no register or pin that selects between them at run time, and the register file reads the same ID in both.

Hand-off views
--------------

==================== ====================================================
view                 content
==================== ====================================================
GDS                  layout
LEF abstract         outline, pins, obstructions and supply straps
Liberty timing model port timing for the sign-off corners
netlist              gate-level Verilog
SPEF                 extracted parasitics
SDC                  constraints of the func and shift modes
==================== ====================================================

`make handoff` writes these views under build/flow/handoff/ for the base, and `make handoff-eco` under build/eco_flow/handoff/ for the ECO revision. The Liberty models are written one corner a session from the functional constraints without a driving cell on the ports, so the chip's own drivers are not counted twice, and they cover the func mode only. The models carry no on-chip variation derate and no clock uncertainty, because write_timing_model applies neither. Each setup arc is the data delay from the port, less the capturing register's clock latency, plus its setup, with the port at an ideal edge. Against the block's own sign-off with a 5 % derate, the input setup arcs of the sixth layout are up to 0.09 ns optimistic at the fast corner and up to 0.23 ns at the slow corner (ref_rvalid), so the chip must apply its own derate when it times the block from the models. The SPEF files carry the corner's capacitance scale in their unit line (1.12 slow, 1.0 typical, 0.88 fast), as sign-off reads them. The SDC files are written from the committed constraints with the register that the port budgets refer to fixed for the layout. The views of both revisions of the eleventh layout were built in the checkout of its make run (commit a326d01) and read back in fresh sessions. In both, every clock-to-output arc grows from the fast to the slow corner (229 pins), every clk_core setup arc of the models agrees with the layout timed at its own corner within 0.01 ps (215 arcs a corner), and the SDC files time the layout with setup +0.173 ns in the func mode. A setup arc is a data delay less a clock latency, so it need not grow with the corner; on the sixth layout the start input's fell by 0.27 ps from the typical to the slow corner.
