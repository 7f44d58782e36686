.. ============================================================================
..  001-levels.rst  First synthesis count and the choice of LEVELS
.. ============================================================================

=================================
Run 001: synthesis count, LEVELS
=================================

1. Result
=========

The committed RTL (commit 6ea4783) was synthesized at the slow corner, with
LVT and SLVT cells, registers kept under their own names and polarity, and
only flops that have a scan twin. The counts at both accepted values of the
size parameter are listed below.

========== ======== ========= =========================== =======
LEVELS     Cells    Registers Standard cell area (um2)    SLVT
========== ======== ========= =========================== =======
16         70,495   13,176    9,200                       12.7%
8          60,043   11,104    -                           15.4%
========== ======== ========= =========================== =======

Both counts include the 23 memories. At 16 the count lies 9,505 below the
planned 80,000, and at 8 it lies 19,957 below, so the slice keeps
``LEVELS`` at 16. The memories add 29,095 um2 at 16.

2. Notes
========

Replacing every flop by its scan twin adds 960 um2, so the scan netlist
has about 10,160 um2 of standard cells, below the 13,000 um2 from which
the outline was derived. At 1.24 times that area, with taps and memories,
the reduced outline would stand at 54% and the base at 50%. The outline is
kept until the RTL is frozen, because the engine's paths still change.

The synthesis estimate met the clock with 5 ps to spare, but only after
placement do the memory and fan-out paths show (run 003).
