.. ============================================================================
..  012-signoff.rst  Whole sign-off with the buffered patch passes
.. ============================================================================

==============================================
Run 012: whole sign-off after the patch passes
==============================================

1. Change
=========

The mutant check of run 011 left five mutants of the pool's link patches
alive, besides two that no input can reach. Four passes at the end of the
``directed`` run now keep the patch queue and one macro's write buffer
deep, so that patches meet entries that wait in the buffers (verification
notes, section 4). Only the test cases changed. The RTL, the flow and the
layouts are those of run 011. The placed base and reduced outlines are
pictured below.

.. image:: 009-freeze-placed.png

.. image:: 011-reduced-tree-placed.png

2. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran on commit 4ea3c95,
reused the layouts of run 011, whose inputs had not changed, and took 8
cores about 64 minutes. The verdict lines and the mutant figures are
copied below.

::

    SIGNOFF PASS cob_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS cob_slice_reduced: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record
    checks: 13 passed, 0 failed

    mutants_percent=96.67 control_mutants_percent=95.0
    7,all,survived: rtl/cob_canonicalizer.sv:201 bit 2 of
      'reduced[3*group] ^ reduced[3*group+1]' stuck at 1
    104,control,survived: rtl/cob_level_engine.sv:105
      'propagated[bit_index] & propagated[bit_index-span]' inverted

The figures that moved are compared below. All others equal run 011's.

=========================== ============== ==============
Figure (both outlines)      Run 011 (base) Run 012
=========================== ============== ==============
Mutants, all modules        27 of 30       29 of 30
Mutants, control logic      16 of 20       19 of 20
Bench cycles per order      1.994          1.994
First report                15 cycles      15 cycles
=========================== ============== ==============

The base's timing stayed at +55.4 ps setup and +8.6 ps hold, and the
reduced outline's at +50.7 ps and +6.3 ps. The two survivors are
discussed in section 4 of the verification notes. Mutant 7 changes no
output, which a proof run by hand showed. Mutant 104 needs a crossed
book, and that no book is ever crossed was checked only in simulation.
