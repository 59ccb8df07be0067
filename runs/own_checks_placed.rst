Own checks and gate-level runs on the placed design
===================================================

The project's own checks that do not need a layout were run on the synthesized netlist and the placed database of commit 46c4816, with the spare tie nets renamed as in the commit after it.

Scan shift
----------

``make scan-shift SCAN_DB=build/flow/6_dpl.odb`` traced every chain in the netlist written from the placed database and shifted a pattern through all of them with scan_mode and scan_en high and both clocks at 50 ns:

.. code-block:: text

   chain 0: 2446 flops on clk_core, non-inverting, from u_compensator.g_cache[0].u_store.buffer_data[2][21]$_DFF_P_ to ...
   chain 8: 776 flops on clk_fabric, non-inverting, from u_crossings.held_config[180]$_DFF_P_ to u_ahb_regs.data_addr[2]$_DFF_P_
   chain 7: length 2446, 200 bits compared, 0 mismatches
   chain 8: length 776, 1870 bits compared, 0 mismatches
   SCAN-SHIFT PASS

The first attempt failed to compile, because the netlist declared spare_tie_0_24 both as a cell and as a net. The spare tie nets are now named spare_low_*.

Four-state reset
----------------

``make reset-x NETLIST=build/flow/1_synth.v`` ran the synthesized netlist from an unknown state through both resets at their minimum length:

.. code-block:: text

   7962 samples, 0 unknown, ID 45435531, STATUS 00000000
   RESET-X PASS

Gate-level testbench
--------------------

``signoff run signoff/quiraing_ecu.toml --only gatesim`` ran all twelve testbench runs on the synthesized netlist from random starts and from all ones, and they passed. The check as a whole reports an error, because the final netlist of a routed database does not exist yet:

.. code-block:: text

   ERROR gatesim      12 of 13 items passed, 121 s
           error final/build: files.odb: there is no file build/flow/final.odb

Not run: any of these on a routed netlist.
