Equivalence of the restructured collision loop
==============================================

The first projector RTL that passed its unit testbench was frozen under tests/cases/projector_reference (tests/equivalence/freeze_reference.sh makes the copy and renames its modules). The loop was then restructured: both stored entries, rd_q and wr_q, are compared with the new weight at once, and the bypass select picks the result, so the data mux no longer sits in front of the compare. ``make loop-equivalence`` proves the current projector equal to the reference with EQY, the band SRAM wrapper as a black box whose pins are compared as outputs.

The run below is the one made by ``make ci`` on a fresh clone of commit 71f9552 with an empty home folder, the RTL of the fabric reset and crossing mends of d17682c (runs/fabric_reset_mends.rst). The CI run of e6a9ea1, the first after the mends, gave the same result.

.. code-block:: text

   EQY  5:36:18 [.../loop_equivalence/projector] Successfully proved designs equivalent
   EQY  5:36:18 [.../loop_equivalence/projector] summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:52 (52)
   EQY  5:36:18 [.../loop_equivalence/projector] DONE (PASS, rc=0)

All 1,234 partitions were proved, as on commit a3e959b before the mends. The reference's selected entry (stored_word) and the weight and valid taken from it are no cut points, because the restructured loop does not form them before the compare.

``make loop-equivalence-selftest`` applies tests/faults/loop_weight_compare.patch (greater or equal in place of greater in the compare) to a copy of the tree and expects the proof to fail:

.. code-block:: text

   EQY  5:37:12 [.../loop_equivalence/fault/projector] Warning: Failed to prove equivalence for 8/1234 partitions:
   ...
   EQY  5:37:12 [.../loop_equivalence/fault/projector] DONE (FAIL, rc=2)

Not covered by this proof: the SRAM macro itself (a black box), and any timing.
