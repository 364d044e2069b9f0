=======================
Run 18: release 1.0.1
=======================

Release 1.0.1 is commit b28ce13. It changes no design: A0 and B0 are built
by the same RTL and flow settings as in release 1.0, and what changed since
1.0 is the hand-off around them:

* the Liberty views carry the block's derates in their clock-to-output arcs
  and start each data input's capacitance at its cells' pins, so that they
  time as the block (run record "Run 16: Liberty views that time as the
  block");
* the own checks run the router on a thread count of their own, which no
  longer leaks into the layout stages' stamps and rebuilds them;
* the GDS header dates are fixed, so that a rebuilt GDS gives the same bytes;
* the layout scripts take the revision as a setting, for the four-lane
  derivative that follows; with A0's settings they give the same layouts.

What was run
============

A clean clone of b28ce13, placed beside the locked limits so that the
sign-off command could compare them, with ``build/`` a link to an empty
folder, ran ``make signoff`` under an empty environment but for the paths of
the tools and kits. It built A0 from the RTL, ran ``signoff run --release``
on ``tsu``, the own checks of A0, the B0 RTL, synthesis and edit, ``signoff
run --release`` on ``tsu_b0``, the own checks of B0, the B0 equivalence,
testbench runs and mutant proof, the hand-off views and their checks, and the
comparison of the committed spare maps and layer XOR report with fresh
builds. ``make signoff`` ended with exit 0 after 2,835 s on 15 cores.

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Configuration
     - Verdict
     - Figures
   * - ``tsu`` (A0)
     - SIGNOFF PASS, 29 passed; lock 3 of 3, record 17 of 17; not
       applicable: frozen, antenna, rebuilt, levels, faults
     - setup +28.9 ps (SS), hold +3.1 ps (FF), 44,480 synthesized cells,
       die 31,337 um2, 92.64 mW
   * - ``tsu_b0`` (B0)
     - SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels,
       faults
     - setup +28.9 ps, hold +3.1 ps, 92.64 mW, the A0 layout frozen

``signoff/pending`` was empty. The own checks passed but for the one listed
miss (B0 spare reach, 26.2 um against 20 um). ``make views-check`` passed
every check on both revisions:

.. code-block:: text

   a0 gds_lef PASS pins=616 labels=616 shapes=648 faults=0
   a0 spef PASS annotated=54197 unannotated=1672 wireless=1672 partial=0 setup_ss=23.24 hold_ff=4.72
   a0 timing PASS setup_excess=+0.9 hold_excess=-0.2 tolerance=5.0 over=0
   b0 gds_lef PASS pins=616 labels=616 shapes=648 faults=0
   b0 spef PASS annotated=54218 unannotated=1651 wireless=1651 partial=0 setup_ss=23.32 hold_ff=4.72
   b0 timing PASS setup_excess=+0.9 hold_excess=-0.2 tolerance=5.0 over=0

Layouts
=======

SHA-256 of the final layouts that the release signed off. A rebuild from
this commit is the same layout where its sums agree.

.. code-block:: text

   44390a346d297f6ce374e4da1213c0265433106f5a80bdcf20a28320192880bd  build/tsu/final/tsu.def  (A0)
   c3dce48d2d3472072eb686225e0da119a742c7beaaf0becc84ef11b6a2aec48b  build/tsu/final/tsu.gds  (A0)
   44c7cb468e431b6c1899c93c0ae564345e82ba00708d60b50cd2c7a02a4d27cc  build/tsu/b0/tsu.def     (B0)
   48e5134462b4a8163552dd0c625c3bded776fc00eee166be7ff4fee12d99b748  build/tsu/b0/tsu.gds     (B0)

Against release 1.0
===================

Both final DEFs are byte for byte equal to those of release 1.0's clean
build (``cmp`` of the two folders). Release 1.0's GDS carried the time of
writing in its headers, so its sums cannot be compared; the GDS of 1.0.1
differ from them in those dates only, which the GDS now sets to 2000-01-01.
The sign-off figures of both revisions are those of release 1.0 to the last
digit. ``make signoff`` took 2,835 s here against 2,577 s for 1.0; the views
of both revisions were all built again, since their timing step changed.
