=====================
Run 25: release 1.2
=====================

Release 1.2 is commit 6a533a8. It adds the derivative ``tsu_l4p`` (``tsu_l4``
with a front end that fills ahead of the walker, its own outline and
configuration) beside A0, B0 and ``tsu_l4``, which stay as released in 1.1:
their RTL files, DEFs and GDS are byte for byte unchanged.

What was run
============

A clean clone of 6a533a8, placed beside the locked limits so that the
sign-off command could compare them, with ``build/`` a link to an empty
folder, ran ``make signoff`` in an ordinary shell on 15 cores. It built A0 and
then B0 (its RTL, synthesis and edit on the A0 database), and beside them
both derivatives from their RTL, three tracks at once with each sign-off run
on five threads and each layout flow on eight. It ran ``signoff run
--release`` on ``tsu``, ``tsu_b0``, ``tsu_l4`` and ``tsu_l4p``; the own checks
of all four; the B0 equivalence, testbench runs and mutant proof; both
derivatives' floorplan checks and equivalence; the latency runs of
``tsu_l4``; and then the hand-off views of all four with their checks and the
comparison of the committed spare maps, chain tables and layer XOR report
with fresh builds. ``make signoff`` ended with exit 0 after 3,998 s (66.6
minutes).

Before it, a clean clone of commit b94af4c (the 1.1 layouts with the locked
limits of this release) ran ``make signoff`` on the same machine in 3,727 s,
with SIGNOFF PASS on the three released configurations and the six final
files below equal to release 1.1's.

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
     - SIGNOFF PASS, 29 passed; lock 3 of 3, goals 3 of 3 (the die area now
       from its locked limits), record 17 of 17
     - setup +19.3 ps, hold +5.3 ps, die 31,969.7 um2, 92.84 mW
   * - ``tsu_l4p``
     - SIGNOFF PASS, 29 passed; lock 3 of 3, goals 4 of 4 (die area at most
       37,917 um2, layer at least 100%), record 18 of 18
     - setup +30.1 ps, hold +0.4 ps, 57,609 synthesized cells, die
       37,916.2 um2, 115.01 mW, bench layer band 107.25%

``signoff/pending`` was empty. Every own check passed but for the one listed
miss (B0 spare reach, 26.2 um against 20 um). On ``tsu_l4p``: scan shift 16 of
16 with the committed chain table, four-state start clean, SLVT 17.6%, clock
match 20.2 ps, spare reach 19.0 um, the floorplan and chain rules, and the
equivalence of the final netlist with the RTL. ``make views-check``:

.. code-block:: text

   a0 timing PASS setup_excess=+0.9 hold_excess=-0.2 tolerance=5.0 over=0
   b0 timing PASS setup_excess=+0.9 hold_excess=-0.2 tolerance=5.0 over=0
   tsu_l4 timing PASS setup_excess=+1.1 hold_excess=-0.3 tolerance=5.0 over=0
   tsu_l4p gds_lef PASS pins=616 labels=616 shapes=652 faults=0
   tsu_l4p spef PASS annotated=70517 unannotated=2179 wireless=2179 partial=0 setup_ss=22.94 hold_ff=3.24
   tsu_l4p timing PASS setup_excess=+2.1 hold_excess=-0.3 tolerance=5.0 over=0

The GDS and SPEF checks of A0, B0 and ``tsu_l4`` passed with the figures of
release 1.1.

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
   e81251919aff036a9c9946d134b39c97ce60ab5aba2437819cd5303817e3e86e  build/tsu_l4p/final/tsu.def   (tsu_l4p)
   4e1b5812dc7879240688abb89d9b874e98812b97a98a10873a10d44055a156c5  build/tsu_l4p/final/tsu.gds   (tsu_l4p)

The first six are those of release 1.1 (run record "Run 21: release 1.1").
The last two are those of the sign-off run ``l4p-3`` (run record "Run 24:
tsu_l4p sign-off"), built in the working folder on the same thread counts.
