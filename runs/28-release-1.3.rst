====================
Run 28: release 1.3
====================

Release 1.3 is commit 77f2462. It adds the derivative ``tsu_l4p_lp``,
``tsu_l4p`` at lower power (run record "Run 27: tsu_l4p_lp, power
recovery"), beside A0, B0, ``tsu_l4`` and ``tsu_l4p``, whose RTL files did
not change and whose final DEFs and GDS are release 1.2.1's byte for byte.
The flow scripts that all revisions share changed (the SRAM gate placement,
the pin table, the tree builder's options as settings and the scan_en
setting), each new step off unless a revision asks for it.

What was run
============

A clean clone of the release commit, placed beside the locked limits so that
the sign-off command could compare them, with ``build/`` a link to an empty
folder, ran ``make signoff`` in an ordinary shell on 15 cores: three tracks
(A0 then B0, ``tsu_l4`` then ``tsu_l4p_lp``, and ``tsu_l4p``), each
sign-off run on five threads and each layout flow on eight. It built every
layout from the RTL, ran ``signoff run --release`` on all five
configurations, the own checks of all five, B0's equivalence, testbench runs
and mutant proof, the floorplan checks and equivalence of the derivatives,
the latency runs of ``tsu_l4``, the mutant 27 proofs and premise runs of
``tsu_l4p`` and ``tsu_l4p_lp``, the port comparison of ``tsu_l4p_lp`` with
``tsu_l4p`` and its bad copy, the SRAM clock tables, the hand-off views with
their checks, the abstract comparison, the comparison of the committed
hand-off reports with fresh builds, and the power report.

``make signoff`` ended with exit 0 after 4,405 s (73.4 minutes), and wrote
the power document "Kemnay-TSU power figures" that this commit holds.

An earlier clean clone of commit 6406353 reached SIGNOFF PASS on all five
configurations, but ``make signoff`` stopped in ``tsu_l4p_lp``'s own checks:
the release's parallel make ran the port comparison and its bad copy side by
side, and the bad copy removed the reference traces that the comparison was
reading::

   test_random_seed_2   FAIL, build/l4p_lp_compare/l4p/test_random_seed_2.log: no run log
   compare: FAIL, 10 runs could not be compared, 0 runs differ

Commit 77f2462 makes the bad copy's target wait for the comparison. The rest
of that make (the remaining own checks of ``tsu_l4p_lp`` and the hand-off
step) was then run by hand in that clone and passed but for the power report,
which could not read the runs after their folder had been moved; the release
run above then ran everything again from a new clone.

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Configuration
     - Verdict
     - Figures
   * - ``tsu`` (A0)
     - SIGNOFF PASS, 29 passed
     - setup +28.9 ps (SS), hold +3.1 ps (FF), die 31,337 um2, 92.64 mW
   * - ``tsu_b0`` (B0)
     - SIGNOFF PASS, 30 passed
     - setup +28.9 ps, hold +3.1 ps, the A0 layout frozen, 92.64 mW
   * - ``tsu_l4``
     - SIGNOFF PASS, 29 passed
     - setup +19.3 ps, hold +5.3 ps, die 31,969.7 um2, 92.84 mW
   * - ``tsu_l4p``
     - SIGNOFF PASS, 29 passed
     - setup +30.1 ps, hold +0.4 ps, die 37,916.2 um2, 115.01 mW
   * - ``tsu_l4p_lp``
     - SIGNOFF PASS, 29 passed; goals 5 of 5 (power at most 80.0 mW),
       record 18 of 18
     - setup +17.7 ps, hold +2.5 ps, die 37,916.2 um2, 77.03 mW (goal at
       most 80.0), IR drop 1.13%, bench layer band 107.25%, mutants 29 of 30
       and 20 of 20

``signoff/pending`` was empty. The mutant draw on ``tsu_l4p_lp`` caught 29
of 30 and 20 of 20; its survivor is mutant 27 in the derivative's issue stage,
as on ``tsu_l4p``, and two more were proved equivalent by the command. The
new targets printed::

   compare: PASS, 12 runs equal at every output in every edge
   compare-l4p-lp-bad: PASS, the changed revision differs at the ports
   proof-l4p-lp-mutant27: the outputs match under the premise, and the mutant parts from the design without it
   bench-l4p-lp-premise: 12 runs counted, 792 clears checked, 63 while the probe stalls or holds
   compare_abstracts: PASS, size 382.644 x 99.09 um and 616 pins with 652 shapes equal

``make views-check`` passed on all five (timing: A0 and B0 setup excess
+0.9 ps, hold -0.2 ps; tsu_l4 +1.1, -0.3; tsu_l4p +2.1, -0.3; tsu_l4p_lp
+1.7, -0.4; tolerance 5.0 ps).

Layouts
=======

SHA-256 of the final layouts that the release signed off; the first eight
equal release 1.2.1's (run record "Run 26: release 1.2.1"):

.. code-block:: text

   44390a346d297f6ce374e4da1213c0265433106f5a80bdcf20a28320192880bd  build/tsu/final/tsu.def         (A0)
   c3dce48d2d3472072eb686225e0da119a742c7beaaf0becc84ef11b6a2aec48b  build/tsu/final/tsu.gds         (A0)
   44c7cb468e431b6c1899c93c0ae564345e82ba00708d60b50cd2c7a02a4d27cc  build/tsu/b0/tsu.def            (B0)
   48e5134462b4a8163552dd0c625c3bded776fc00eee166be7ff4fee12d99b748  build/tsu/b0/tsu.gds            (B0)
   9351007cbfdec568688d02af25a004777d9dd16ba6e0c43fb336bb19e08f2717  build/tsu_l4/final/tsu.def      (tsu_l4)
   8c00a8bd80f6d1b05bdb616690d4db53d18268505c009d507e664dfd99140167  build/tsu_l4/final/tsu.gds      (tsu_l4)
   e81251919aff036a9c9946d134b39c97ce60ab5aba2437819cd5303817e3e86e  build/tsu_l4p/final/tsu.def     (tsu_l4p)
   4e1b5812dc7879240688abb89d9b874e98812b97a98a10873a10d44055a156c5  build/tsu_l4p/final/tsu.gds     (tsu_l4p)
   2059bf61ff6544e03ab5b9c1c8ff9b588cb7b34e743add4c48508baa2981cb55  build/tsu_l4p_lp/final/tsu.def  (tsu_l4p_lp)
   4acc5c522e26b2722b8fe6c0161d66cf9e5786ba2a8ec4d1a7c0ee80321e9d6c  build/tsu_l4p_lp/final/tsu.gds  (tsu_l4p_lp)

Left open
=========

* ``tsu_l4p_lp``'s global route leaves 48 tracks of overflow after repair,
  against 10 in ``tsu_l4p`` and the aim of none.
* Its mutant 27 proof rewrites each clock gate into a load enable, and its
  premise is checked in simulation only, as on ``tsu_l4p``.
* The power saving at the SRAM clock pins rests on the typical-only SRAM
  Liberty, which charges its clock pin at every edge.
* What release 1.2.1 left open stays open (README, "Closed and open").
