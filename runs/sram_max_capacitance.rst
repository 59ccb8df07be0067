Placement: SRAM output capacitance limit
========================================

The first timing-driven global placement stopped in its first repair_design pass:

.. code-block:: text

   [ERROR RSZ-0169] Max cap for driver u_compensator.g_cache\[3\].u_cache.u_macro/A_DOUT[9]
   of type RM_IHPSG13_1P_512x64_c2_bm_bist is unreasonably small 0.000pF.

The 1P 512x64 slow view in the OpenROAD platform folder gives its outputs ``max_capacitance : "6.4e-14"``, a value in farads in a library whose unit is the picofarad. The kit's own view in ``libs.ref/sg13g2_sram/lib`` has 0.064 and is otherwise the same file. The LEF files of the two folders are identical.

The flow now reads every SRAM view from the kit's SRAM folder first and falls back to the platform folder. Placement then ran through repair_design and detailed placement.

================================= ================= ==================
item                              before            after
================================= ================= ==================
1P 512x64 slow view               platform folder   kit SRAM folder
A_DOUT max_capacitance            6.4e-14 pF        0.064 pF
global placement                  RSZ-0169          completed
================================= ================= ==================

Note that sign-off looks for a kit macro's views in the platform folder before the kit's SRAM folder, so it may read the same faulty limit for the four cache SRAMs. This was not checked in a sign-off run.
