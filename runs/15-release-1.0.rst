=====================
Run 15: release 1.0
=====================

Release 1.0 is commit 63f80c0; it is named by that commit alone, since the
repository holds no tag. A clean clone of that commit,
placed so that the sign-off command could compare it with the locked limits,
ran ``make signoff``, which built A0 from the RTL,
ran ``signoff run --release`` on ``tsu`` and ``tsu_b0``, the own checks of
both revisions, the B0 equivalence, testbench runs and mutant proof, the
hand-off views and their checks, and the comparison of the committed spare
maps and layer XOR report with fresh builds. Both configurations gave SIGNOFF PASS, every own check passed
or failed only as listed, and ``make signoff`` ended with exit 0 after
2,577 s.

Verdicts
========

.. code-block:: text

   signoff: signoff/tsu.toml ended with SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: signoff/tsu_b0.toml ended with SIGNOFF PASS tsu_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs compared the project with the locked limits (``lock``, 2 of 2 for
A0, 1 of 1 for B0) and the figures with ``runs/signoff.csv`` (``record``,
17 of 17 for A0, 17 of 17 for B0). ``signoff/pending`` is empty. The final
DEFs of both revisions are byte for byte those that the runs full8 and b0-2
signed off.

Main figures
============

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - A0
     - B0
   * - setup slack, func, SS
     - +28.9 ps
     - +28.9 ps
   * - hold slack, func, FF
     - +3.1 ps
     - +3.1 ps
   * - setup slack, shift, SS
     - +2.822 ns
     - +2.811 ns
   * - power, workload run
     - 92.64 mW
     - 92.64 mW
   * - static IR drop
     - 1.37%
     - 1.37%
   * - placed cells, die area
     - 50,989, 31,336.6 um2
     - 50,989, 31,336.6 um2
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - (start)
     - 0, 0, 0, 0; 51

Own checks
==========

.. code-block:: text

   checks: results of the final stage
   scan_shift PASS 16/16
   scan_table PASS same_as_handoff/scan_chains_a0.txt
   xcheck PASS 0/9,0/5
   vt_mix PASS 19.1%
   clock_skew PASS 5.7ps
   spare_reach PASS 16.7um
   b0_margin PASS two_word=187.3ps,hit=163.5ps
   check-xcheck-bad: the check failed on the bad netlist, as it must
   checks: results of the b0 stage
   scan_shift PASS 16/16
   scan_table PASS same_as_handoff/scan_chains_b0.txt
   xcheck PASS 0/9,0/5
   vt_mix PASS 19.1%
   clock_skew PASS 5.6ps
   spare_reach FAIL 1_types_over_20um (listed miss: ...)
   check_floorplan: all checks passed      (A0 placement, A0 final, B0)
   b0-equiv: the B0 netlist is equivalent to the B0 RTL
   bench: 12 passed, 0 failed              (B0 RTL in the simulator)
   proof-mutant23: the invariant holds at two, three and four lanes, and fails without the fill's rule

The spare reach check of B0 fails as listed in ``tests/check_misses.txt``
(the free AND2x2 spares reach 26.2 um at the issue cluster, against 20 um).

Views
=====

.. code-block:: text

   views-check: results
   a0 gds_lef PASS pins=616 labels=616 shapes=648 faults=0
   a0 spef PASS annotated=54197 unannotated=1672 wireless=1672 partial=0 setup_ss=23.24 hold_ff=4.72
   a0 timing FAIL setup_excess=+11.6 hold_excess=+10.4 tolerance=5.0 over=181 (listed miss: ...)
   b0 gds_lef PASS pins=616 labels=616 shapes=648 faults=0
   b0 spef PASS annotated=54218 unannotated=1651 wireless=1651 partial=0 setup_ss=23.32 hold_ff=4.72
   b0 timing FAIL setup_excess=+11.6 hold_excess=+10.4 tolerance=5.0 over=173 (listed miss: ...)
   handoff: handoff/spare_map_a0.txt matches a fresh build
   handoff: handoff/spare_map_b0.txt matches a fresh build
   handoff: handoff/layer_xor_b0.txt matches a fresh build

The timing comparison of the Liberty views with the block fails as listed in
``tests/check_misses.txt``. The largest excess of view slack over block slack
is 11.6 ps of setup and 10.4 ps of hold, on the scan ports at SS. On the
functional ports it is up to 8.4 ps (request outputs), 7.7 ps (fill) and
7.9 ps (results) of setup at SS, and within 1.1 ps on the AXI4-Lite port. The
integration notes give the margin to keep until the cause is known.

Run time
========

``make signoff`` took 2,577 s (43 minutes) on this machine's 15 cores, with
the sign-off command on eight jobs and the router on eight threads. The A0
sign-off run took about 860 s of it and the B0 run about 900 s.

The run also showed a fault in the Makefile. The own checks set the router's
thread count to four for their own steps, and make passes that setting on to
the layout stages that the checks depend on. Their stamps hold the thread
count, so ``make checks`` rebuilt the A0 flow at four threads, and the next
step rebuilt it at eight. The B0 edit was redone the same way. The rebuilt
layouts are byte for byte the same, so no result changed, but the rebuilds
took several minutes of the run time. This is fixed after the release.
