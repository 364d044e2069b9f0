====================
Run 30: release 1.4
====================

Release 1.4 is commit 5ea3ae2. It adds the speed grade ``tsu_l4p_lp_hs``,
``tsu_l4p_lp`` closed at 1.30 GHz (run record "Run 29: tsu_l4p_lp_hs,
closure at 1.30 GHz"), beside A0, B0, ``tsu_l4``, ``tsu_l4p`` and
``tsu_l4p_lp``, whose RTL files did not change and whose final DEFs and GDS
are release 1.3's byte for byte. The flow scripts that all revisions share
changed (the layout constraints a revision names, the route stage's layer
reserves and overflow report, the views' constraints), each new step off
unless a revision asks for it, and the sign-off configurations now name the
constraints of their modes themselves.

What was run
============

A clean clone of the release commit, beside the locked limits so that the
sign-off command could compare them, with ``build/`` a link to an empty
folder, ran ``make signoff`` in an ordinary shell on 15 cores: three tracks
(A0 then B0, ``tsu_l4`` then ``tsu_l4p_lp``, and ``tsu_l4p`` then
``tsu_l4p_lp_hs``), each sign-off run on five threads and each layout flow on
eight. It built every layout from the RTL, ran ``signoff run --release`` on
all six configurations, the own checks of all six, B0's equivalence,
testbench runs and mutant proof, the floorplan checks and equivalence of the
derivatives, the latency runs of ``tsu_l4``, the mutant 27 proofs and premise
runs, the port comparisons of ``tsu_l4p_lp`` and ``tsu_l4p_lp_hs`` with
``tsu_l4p`` and their bad copies, the counter proof of ``tsu_l4p_lp_hs``, the
SRAM clock tables, the hand-off views with their checks, the abstract
comparisons, the comparison of the committed hand-off reports with fresh
builds, and the power report.

``make signoff`` ended with exit 0 after 6,027 s (100.5 minutes), and wrote
the power document "Kemnay-TSU power figures" that this commit holds, now
with ``tsu_l4p_lp_hs`` beside ``tsu_l4p_lp`` and the section on what the
speed work added. The views check passed on all six revisions (on
``tsu_l4p_lp_hs``: 616 pins, setup +22.8 ps at SS and hold +2.2 ps at FF on
the SPEF view), both abstract comparisons passed, and the six spare maps
equal the committed ones. The run took 27 minutes longer than release 1.3's,
with the speed grade's flow, sign-off run and own checks added to the third
track.

Verdicts
========

Each run's last line::

   SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsu_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tsu_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsu_l4p: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsu_l4p_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tsu_l4p_lp_hs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` was empty: no limit misstated the requirements. The
``record`` check compared each run's figures with ``runs/signoff.csv``,
``tsu_l4p_lp_hs``'s rows included, and passed.

``tsu_l4p_lp_hs``'s figures equal those of ``l4p-lp-hs-1``::

   figures: bench_throughput_pct=100 bench_hit_latency_cycles=18 bench_layer_pct=107.25 synth_cells=63387 die_area_um2=37916 core_area_um2=35854 cell_area_um2=10907 wire_length_um=5.6303e+05 power_mw=80.64 period_ns=0.7692 setup_slack_ns=0.028136 hold_slack_ns=0.000536 timed_endpoints=47998 exceptions=12 excepted_endpoints=5242 max_delays_ns=5.8076

Mutants of ``tsu_l4p_lp_hs``: 29 of 30 and 20 of 20 (96.7% and 100%), with
100% of lines and branches covered. The survivor is mutant 8::

   note: survivor 8 (all): rtl/l4p_lp_hs/tsu_regs_core.sv:125: 'count[8 * part +: 8] == 8'hFF' stuck at 0, in the logic of u_regs_core.stalls_full

and ``make proof-l4p-lp-hs-counters`` in the same run::

   proof-l4p-lp-hs-counters: PASS, the outputs match B0 from reset, and fail with free flags or with survivor 8

Layouts
=======

SHA-256 of the final DEF and GDS of each revision. The first five equal
release 1.3's. ``tsu_l4p_lp_hs``'s equal those of the layout signed off in
``l4p-lp-hs-1``.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Revision
     - DEF
     - GDS
   * - A0
     - ``44390a346d297f6ce374e4da1213c0265433106f5a80bdcf20a28320192880bd``
     - ``c3dce48d2d3472072eb686225e0da119a742c7beaaf0becc84ef11b6a2aec48b``
   * - B0
     - ``44c7cb468e431b6c1899c93c0ae564345e82ba00708d60b50cd2c7a02a4d27cc``
     - ``48e5134462b4a8163552dd0c625c3bded776fc00eee166be7ff4fee12d99b748``
   * - tsu_l4
     - ``9351007cbfdec568688d02af25a004777d9dd16ba6e0c43fb336bb19e08f2717``
     - ``8c00a8bd80f6d1b05bdb616690d4db53d18268505c009d507e664dfd99140167``
   * - tsu_l4p
     - ``e81251919aff036a9c9946d134b39c97ce60ab5aba2437819cd5303817e3e86e``
     - ``4e1b5812dc7879240688abb89d9b874e98812b97a98a10873a10d44055a156c5``
   * - tsu_l4p_lp
     - ``2059bf61ff6544e03ab5b9c1c8ff9b588cb7b34e743add4c48508baa2981cb55``
     - ``4acc5c522e26b2722b8fe6c0161d66cf9e5786ba2a8ec4d1a7c0ee80321e9d6c``
   * - tsu_l4p_lp_hs
     - ``038a0fb967d2c340e5542be9d94a978b2fdac0b8bbc09eb6b2be49b4f5bb4c0d``
     - ``3790464dc63b685ffeaba4e08efccbc9af3682d2e3e7d6bc915f14da33dc2036``

Continuous integration
======================

CI ran on a clean clone of commit 5daacab, whose RTL, make files and
configurations are those of the release, and passed in 1,160 s while other
runs shared the machine. On a clean clone of commit 69eed82, which holds this
record's first version, it passed in 1,136 s with the machine otherwise idle,
with the new steps function-l4p-lp-hs (210 s) and compare-l4p-lp-hs (31 s).
That is within the 20 minutes allowed by 64 s only: the speed grade's bench
runs simulate about three times slower than ``tsu_l4p_lp``'s.
