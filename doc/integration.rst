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

The specification limits the insertion delay from each clock port to every flop and SRAM clock pin to 3.0 ns at the slow corner, and the chip balances clk_core to the block against the decoder core and the memory fabric. The third routed layout does not meet the limit yet. Its measured delays, with the clock ports driven by sg13g2_buf_4 and the 5 % late derate, are:

========== ======= ==================================== =====================
clock      corner  flops, earliest / mean / latest (ns) SRAMs (ns)
========== ======= ==================================== =====================
clk_core   slow    1.964 / 2.745 / 5.432                2.028 / 2.180 / 2.804
clk_core   typical 1.244 / 1.763 / 3.456                1.323 / 1.405 / 1.785
clk_core   fast    0.844 / 1.207 / 2.311                0.900 / 0.966 / 1.212
clk_fabric slow    0.691 / 1.195 / 1.287
clk_fabric typical 0.432 / 0.763 / 0.821
clk_fabric fast    0.287 / 0.512 / 0.556
========== ======= ==================================== =====================

The latest clk_core figures come from the store registers of one cache, behind a clock gate whose net runs round the cache's SRAM pair. The chip should balance to the mean until the block meets its limit. With an ideal edge at the ports, as the timing models see them, the slow figures are about 0.14 ns lower.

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

Pins
----

All AXI pins, clk_core and rst_core_n are on the south edge, between the two cache pairs in the south corners, facing the memory fabric. AHB-Lite, start, done, clk_fabric, rst_fabric_n and the scan ports are on the west edge, in its lower part that is free of macros. There are no pins on the north and east edges. Exact positions are in the LEF abstract.

Supply
------

The block's supply pins are its vertical TopMetal1 straps, VDD and VSS, 10 um wide at a pitch of 120 um. The SRAMs' VDDARRAY is joined to VDD inside the block. The chip's horizontal TopMetal2 grid must feed the straps where it crosses them, with a VDD line and a VSS line every 100 um each. The block uses no TopMetal2, and its signals stay on Metal1 to Metal5.

The block keeps its own static IR drop within 3 % per rail with that feed. Sign-off analyses it with the crossings as ideal sources (signoff/power_sources.toml, written by scripts/power_sources.tcl), 602 for VDD and 616 for VSS, and read 0.16 % on VDD and 0.07 % on VSS at 99.3 mW on the first routed layout. The chip's drop down to the straps adds to it.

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

Because scan_mode connects the reset ports straight to the flops, both resets must be held high during shift. The chains are stitched by placement. Chains 0 to 7 hold 2,491 or 2,492 flops each and chain 8 holds 776, so a full load takes 2,492 shift cycles, about 125 us at 20 MHz.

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

`make handoff` writes these views under build/flow/handoff/ for the base, and `make handoff-eco` under build/eco_flow/handoff/ for the ECO revision. The Liberty models are written one corner a session from the functional constraints without a driving cell on the ports, so the chip's own drivers are not counted twice, and they cover the func mode only. The SPEF files carry the corner's capacitance scale in their unit line (1.12 slow, 1.0 typical, 0.88 fast), as sign-off reads them. The SDC files are written from the committed constraints with the register that the port budgets refer to fixed for the layout. The views of the third routed layout were built and read back. The ECO revision's views are not built yet.
