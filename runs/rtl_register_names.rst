Register names for the RTL comparison
=====================================

The sign-off rtl check compares the final netlist with the RTL register by register, pairing flops by name. Run on the clock-tree database of commit d9388a2 (scratch configuration with files.odb set to 7_cts.odb), it failed:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 666 s
         fail outputs: 1 of 323 outputs differ from the RTL: ref_arid
         fail registers: 7785 of 20297 registers' next states differ from the RTL
         note: 582 registers of the RTL have no partner: u_pix_writer.slot[4][191], ...
         note: 244 registers of the final netlist have no partner: _090502_, ...

equiv (final netlist against the synthesized one) and gatesim (the twelve testbench runs on both netlists, from random and all-ones starts) passed on the same database.

Cause
-----

Yosys turned unpacked register arrays into memories and merged their write ports into wider words before mapping them to flops. pix_writer's slot array (8 blocks of 24 samples) became two words of 768 bits, and fill_median's rank_q (8 entries of 3 bits) two words of 12 bits. The flops were then named after the wide words, so u_pix_writer.slot[1][100] of the netlist holds a bit of slot[4] in the RTL, and name pairing put unlike registers together. Every register that reads one of them could then not be matched either.

Flattening before the generic passes, as the check's own reading of the RTL does, was tried in a scratch synthesis and made it worse (10,788 registers unmatched, 254 SRAM inputs, 1,666 RTL registers without a partner), because merging across the former module boundaries renamed more registers.

Fix
---

flow/synth.tcl now runs proc, memory -nomap -nowiden and memory_map ahead of the generic synthesis script, so every array is mapped word by word with the RTL's word and bit names. On a scratch netlist of that synthesis (scan stage only):

================================== =========== ==========
figure                             before      after
================================== =========== ==========
synthesized cells                  80,956      80,809
netlist registers without partner  244         26
RTL registers without partner      582         378
registers not matched              7,785       7,505
equiv                              pass        pass
================================== =========== ==========

Registers that synthesis merged, trimmed or tied off
----------------------------------------------------

The check still failed after the first fix, with 378 RTL registers and 26 netlist registers without a partner, mostly in comp_geometry's four instances. The check's first reading of the RTL keeps a flop for every register bit (it runs no opt_merge and no opt_dff), while synthesis removed flops in four ways, each seen in the Yosys log:

========================================================= =================================== ==========================================================================
group                                                     pass                                example
========================================================= =================================== ==========================================================================
equal registers merged                                    opt_merge, fine stage               ``luma_max[2]`` merged with ``chroma_max[1]``
sign-extension bits trimmed                               wreduce, coarse stage               top bit of ``ix``, two of ``chroma_ix``
flops with a constant 1 input tied off                    opt_dff                             ``luma_rows[2]``, ``luma_max_q[1:0]``, ``ref_arid``
flops with a constant 0 input tied off                    opt_dff                             bits of ``chroma_select`` and ``chroma_position[*][3]``
========================================================= =================================== ==========================================================================

The check starts every register at 0, so a flop with a constant 1 input cannot be taken as a constant, and every register that reads one could not be matched. flow/synth.tcl now writes out the generic coarse and fine passes with -keepdc, which stops the merging, trimming and tying off. A zero start value during the coarse passes still lets flops with a constant 0 input be tied off, and it is removed before the fine passes.

Scratch netlists, each taken through the scan stage and checked with rtl and equiv only:

================================================ ======= ========================== ===================== ======== =====
synthesis                                        rtl     registers not matched      without partner       cells    equiv
                                                                                    (RTL / netlist)
================================================ ======= ========================== ===================== ======== =====
arrays word by word                              fail    7,505 of 20,499            378 / 26              80,809   pass
keepdc after techmap only                        fail    2,234 of 20,709            70 / 3                82,087   pass
keepdc on fine stage and wreduce                 fail    3,070 of 20,737            21 / 12               82,419   pass
keepdc on every pass                             pass    0                          0 / 0                 85,773   pass
keepdc on every pass, zero start (committed)     pass    0                          0 / 0                 82,244   pass
================================================ ======= ========================== ===================== ======== =====

With the committed synthesis, 20,764 of 20,894 register next states are proved and the other 130 rest on the check's 64 random runs of 20,000 cycles, with no difference. The cost is 1.8 % more cells and 0.9 % more area than the word-by-word synthesis. These runs used the scan-stage database only. The routed layout's own rtl result is in the sign-off run's record.
