=====================
Run 21: release 1.1
=====================

Release 1.1 is commit 9281f05. It adds the four-lane derivative ``tsu_l4``
(B0's function at four lanes, its own layout and configuration) beside A0 and
B0, which stay as released in 1.0.1.

What was run
============

A clean clone of 9281f05, placed beside the locked limits so that the
sign-off command could compare them, with ``build/`` a link to an empty
folder, ran ``make signoff`` under an empty environment but for the paths of
the tools and kits, on 15 cores. It built A0 and then B0 (its RTL, synthesis
and edit on the A0 database), and beside them the derivative from its RTL;
ran ``signoff run --release`` on ``tsu``, ``tsu_b0`` and ``tsu_l4``, each on
seven threads; the own checks of all three, the B0 equivalence, testbench
runs and mutant proof, the derivative's floorplan check, equivalence and
latency runs; and then the hand-off views of all three with their checks and
the comparison of the committed spare maps, chain tables and layer XOR report
with fresh builds. ``make signoff`` ended with exit 0 after 3,633 s.

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Configuration
     - Verdict
     - Figures
   * - ``tsu`` (A0)
     - SIGNOFF PASS, 29 passed; lock 3 of 3, goals 3 of 3, record 17 of 17
     - setup +28.9 ps (SS), hold +3.1 ps (FF), die 31,337 um2, 92.64 mW
   * - ``tsu_b0`` (B0)
     - SIGNOFF PASS, 30 passed; lock 2 of 2, goals 3 of 3, record 17 of 17
     - setup +28.9 ps, hold +3.1 ps, the A0 layout frozen
   * - ``tsu_l4``
     - SIGNOFF PASS, 29 passed; lock 3 of 3, goals 3 of 3 (die area at most
       31,970 um2 among them), record 17 of 17
     - setup +19.3 ps (SS), hold +5.3 ps (FF), 46,273 synthesized cells,
       die 31,969.7 um2, 92.84 mW

``signoff/pending`` was empty. Every own check passed but for the one listed
miss (B0 spare reach, 26.2 um against 20 um): on tsu_l4 scan shift 16 of 16
with the committed chain table, four-state start clean, SLVT 20.8%, clock
match 9.0 ps, spare reach 17.0 um, the floorplan and chain rules, the
equivalence of the final netlist with the RTL, and the latency runs (16 cycles
for an isolated hit at four lanes). ``make views-check``:

.. code-block:: text

   a0 gds_lef PASS pins=616 labels=616 shapes=648 faults=0
   a0 spef PASS annotated=54197 unannotated=1672 wireless=1672 partial=0 setup_ss=23.24 hold_ff=4.72
   a0 timing PASS setup_excess=+0.9 hold_excess=-0.2 tolerance=5.0 over=0
   b0 gds_lef PASS pins=616 labels=616 shapes=648 faults=0
   b0 spef PASS annotated=54218 unannotated=1651 wireless=1651 partial=0 setup_ss=23.32 hold_ff=4.72
   b0 timing PASS setup_excess=+0.9 hold_excess=-0.2 tolerance=5.0 over=0
   tsu_l4 gds_lef PASS pins=616 labels=616 shapes=650 faults=0
   tsu_l4 spef PASS annotated=56570 unannotated=1734 wireless=1734 partial=0 setup_ss=10.82 hold_ff=4.62
   tsu_l4 timing PASS setup_excess=+1.1 hold_excess=-0.3 tolerance=5.0 over=0

Layouts
=======

SHA-256 of the final layouts that the release signed off:

.. code-block:: text

   44390a346d297f6ce374e4da1213c0265433106f5a80bdcf20a28320192880bd  build/tsu/final/tsu.def       (A0)
   c3dce48d2d3472072eb686225e0da119a742c7beaaf0becc84ef11b6a2aec48b  build/tsu/final/tsu.gds       (A0)
   44c7cb468e431b6c1899c93c0ae564345e82ba00708d60b50cd2c7a02a4d27cc  build/tsu/b0/tsu.def          (B0)
   48e5134462b4a8163552dd0c625c3bded776fc00eee166be7ff4fee12d99b748  build/tsu/b0/tsu.gds          (B0)
   9351007cbfdec568688d02af25a004777d9dd16ba6e0c43fb336bb19e08f2717  build/tsu_l4/final/tsu.def    (tsu_l4)
   8c00a8bd80f6d1b05bdb616690d4db53d18268505c009d507e664dfd99140167  build/tsu_l4/final/tsu.gds    (tsu_l4)

Against the earlier runs
========================

The final DEF and GDS of A0 and B0 are byte for byte those of release 1.0.1
(``cmp`` with its clean build), and their DEFs those of release 1.0. The
derivative's DEF and GDS are byte for byte those of the sign-off run ``l4-2``
(run record "Run 20: tsu_l4 sign-off"), built in the working folder on the
same thread counts. ``make signoff`` of A0 and B0 alone took 2,835 s for
1.0.1; with the derivative run beside them it took 3,633 s.
