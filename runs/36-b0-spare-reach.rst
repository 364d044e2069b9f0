=================================
Run 36: B0 keeps its spare reach
=================================

After run 34, B0's edit left free AND2x2 cells up to 27.3 um and free
NOR2x1 cells up to 24.7 um from the flops at the issue cluster, against the
20 um of the spare reach check ("Kemnay-TSU specification", section
Verification). Release 1.5 had listed 26.2 um for AND2x2 and every other
type within 20 um. This run changes how the edit chooses its spares, edits
the unchanged A0 layout again and signs B0 off. No other layout changed.

Cause
=====

Each of the 126 gate sets holds one AND2x2, one AO22x1, one AOI22x1, one
OAI22x1, one XOR2x1, one OR2x2 and one BUFx2, and two NAND2x1, NOR2x1 and
INVx1. Islands 0 to 43 of the 82 hold two sets, the issue island 0 among
them, and the others one. With every spare free, each type reaches every
flop within 16.0 to 16.7 um. The edit took, for each gate in turn, the free
spare nearest the cells that it joins, and nothing else. At the issue
cluster that emptied islands 69 and 66 of their NOR2x1 pair and took the
AND2x2 of islands 69 and 66 and both of island 0. The flops near those
islands were left with no free gate of those types within 20 um.

Measured on the A0 layout (each spare's and flop's origin, as the check
measures), one AND2x2 alone can go from islands 0, 69, 68, 66, 65, 67 and
46 without breaking the reach, but not two of islands 69 and 66 together.
Bank 3's NOR must come from island 69 or 66, the only ones within 20 um of
its three cells.

Change
======

``flow/eco_b0.tcl`` takes a spare gate only while every flop within 20 um
of it keeps another free spare of the same type within 20 um. The banks'
eight gates (a NOR2 and an AND per bank) are chosen together: the gate with
the fewest spares that qualify goes first and takes the nearest, trying
AND2x2 and then AO22x1 (B1 and B2 left on the island's tie low) for each
AND. Every other gate of the edit and the buffers that repeat its long taps
follow the same rule. Where no spare within 20 um of its cells qualifies, a
gate takes the nearest one and the edit report counts the flops it leaves
out; the present layout has no such gate.

The gates taken (edit report, ``build/tsu/reports/b0_edits.rpt``):

.. list-table::
   :header-rows: 1

   * - Bank
     - NOR
     - AND
   * - 0
     - ``spare_66_NOR2x1_0_2``, 11.7 um
     - ``spare_69_AND2x2_0_6``, 6.2 um
   * - 1
     - ``spare_69_NOR2x1_0_2``, 8.3 um
     - ``spare_0_AND2x2_1_6``, 18.5 um
   * - 2
     - ``spare_0_NOR2x1_1_3``, 16.3 um
     - ``spare_69_AO22x1_0_11``, 6.1 um
   * - 3
     - ``spare_69_NOR2x1_0_3``, 10.7 um
     - ``spare_0_AO22x1_1_11``, 15.9 um

The distance is the farthest of the gate's cells, centre to centre. The flag
flop, its three gates, the read logic, the six buffers, the clock leaf
(``clknet_leaf_46_clk_core``) and the flag's place on chain 7 (position 543)
are those of run 34. The edit still takes 22 spare cells and reroutes 53
nets.

Under the layout constraints, with the reserve dropped, the worst setup
slack through a bank's AND at SS is +85.5 ps (bank 3, the AO22x1), where it
was +78.2 ps (bank 3, an AND2x2), and the worst hold through them +101.7 ps.

Own checks
==========

``make checks CHECK_STAGE=b0`` on the new B0 layout passed every check,
with spare_reach no longer listed as a miss (``tests/check_misses.txt`` is
empty):

.. code-block:: text

   spare_reach: ok   AND2x2      124 free   2 used, reach   19.7 um
   spare_reach: ok   AO22x1      124 free   2 used, reach   18.7 um
   spare_reach: ok   AOI22x1     125 free   1 used, reach   16.6 um
   spare_reach: ok   BUFx2       120 free   6 used, reach   19.7 um
   spare_reach: ok   INVx1       250 free   2 used, reach   16.4 um
   spare_reach: ok   NAND2x1     252 free   0 used, reach   16.0 um
   spare_reach: ok   NOR2x1      247 free   5 used, reach   18.7 um
   spare_reach: ok   OAI22x1     126 free   0 used, reach   16.6 um
   spare_reach: ok   OR2x2       123 free   3 used, reach   16.5 um
   spare_reach: ok   XOR2x1      126 free   0 used, reach   16.5 um

The same check, with the row removed, failed on release 1.6's B0 layout
(``spare_reach FAIL 2_types_over_20um``: AND2x2 27.3 um, NOR2x1 24.7 um).
The scan shift (16 of 16 chains), scan table (same as the hand-off table),
X check, Vt mix (22.2%), clock skew (3.5 ps) and ``make
check-floorplan-b0`` passed; the layer XOR is empty up to M1.

Sign-off
========

``signoff run signoff/tsu_b0.toml --record -j 8 --out
build/signoff/rec_tsu_b0``, whose last check ended at 931 s::

   SIGNOFF PASS tsu_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 34
     - Run 36
   * - Setup at SS
     - +20.4 ps
     - +20.5 ps
   * - Hold at FF
     - +3.3 ps
     - +3.8 ps
   * - Shift setup at SS
     - +2.90 ns
     - +2.90 ns
   * - scan_en setup at SS, hold at FF (``make scan-en-timing-b0``)
     - +3.04 ns, +30.4 ps
     - +3.04 ns, +31.0 ps
   * - Power, IR drop
     - 92.75 mW, 1.47%
     - 92.75 mW, 1.47%
   * - Nets rerouted (frozen check)
     - 54
     - 54
   * - Wire length
     - 373,435 um
     - 373,397 um

The run wrote B0's rows of ``runs/signoff.csv``. The power document, written
again from the recorded runs, came out unchanged.

The hand-off spare map of B0, its layer XOR and the B0 edit picture were
written again (``make spare-map b0-xor-report`` and ``make images``). B0's
hand-off views were built again and their checks passed (the three
``views-check`` targets of B0): 648 pin shapes of 616 pins in the GDS, 53,234
nets annotated with setup +16.17 ps at SS and hold +3.25 ps at FF, and port
slacks at most 1.8 ps above the block's own for setup and never above them
for hold.

The integration notes' clock insertion table still gave the figures of an
A0 layout that run 34 replaced; it now gives those of ``make checks`` on the
present A0 (clk_core flops 290.7 ps mean at SS, clk_axi 297.8 ps) and B0's
match of 3.5 ps at the transfer registers.

What was not run
================

A0 and the derivatives were not laid out again: the change acts only in
B0's edit. The mutant and bench figures are the sign-off run's; the full-frame
performance runs were not made again, since the RTL did not change.
