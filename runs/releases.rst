========
Releases
========

Each release is named by the commit that it was built from. The repository
holds no tags: a clone finds a release by the commit below.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 36 30

   * - Release
     - Commit
     - Date
     - Content
     - Record
   * - 1.0
     - 63f80c0
     - 2026-12-23
     - A0 and B0 at three lanes, SIGNOFF PASS on ``tsu`` and ``tsu_b0``
     - Run 15: release 1.0
   * - 1.0.1
     - b28ce13
     - 2026-12-23
     - A0 and B0 as in 1.0; Liberty views that time as the block, the checks'
       own thread count, fixed GDS dates; SIGNOFF PASS on ``tsu`` and
       ``tsu_b0``
     - Run 18: release 1.0.1
   * - 1.1
     - 9281f05
     - 2026-12-23
     - A0 and B0 as in 1.0.1, and the four-lane derivative ``tsu_l4``;
       SIGNOFF PASS on ``tsu``, ``tsu_b0`` and ``tsu_l4``
     - Run 21: release 1.1
   * - 1.2
     - 6a533a8
     - 2026-12-24
     - A0, B0 and ``tsu_l4`` as in 1.1, and the derivative ``tsu_l4p``,
       whose front end fills ahead of the walker; SIGNOFF PASS on ``tsu``,
       ``tsu_b0``, ``tsu_l4`` and ``tsu_l4p``
     - Run 25: release 1.2
   * - 1.2.1
     - e150a81
     - 2026-12-24
     - A0, B0, ``tsu_l4`` and ``tsu_l4p`` as in 1.2; the bench of
       ``tsu_l4p`` catches its mutant 23 and a proof answers its mutant 27,
       the lookahead model takes the RTL's timing, and the power figures say
       what they hold; SIGNOFF PASS on all four
     - Run 26: release 1.2.1
   * - 1.3
     - 77f2462
     - 2026-12-24
     - A0, B0, ``tsu_l4`` and ``tsu_l4p`` as in 1.2.1, and the derivative
       ``tsu_l4p_lp``, ``tsu_l4p`` at 77.0 mW with gated SRAM and register
       clocks; SIGNOFF PASS on all five
     - Run 28: release 1.3
   * - 1.4
     - 5ea3ae2
     - 2026-12-24
     - A0, B0, ``tsu_l4``, ``tsu_l4p`` and ``tsu_l4p_lp`` as in 1.3, and the
       speed grade ``tsu_l4p_lp_hs``, ``tsu_l4p_lp`` at 1.30 GHz with the same
       function, outline and pins; SIGNOFF PASS on all six
     - Run 30: release 1.4
   * - 1.5
     - 8502e2c
     - 2026-12-25
     - the six revisions as in 1.4, and ``tsu_l4p_lp_hs_ar``, the speed
       grade's RTL in a die 10% smaller; SIGNOFF PASS on all seven
     - Run 32: release 1.5
   * - 1.6
     - 801d923
     - 2026-12-25
     - all seven revisions with ports closed ahead of reset, scan_en timed,
       A0, B0, ``tsu_l4p`` and ``tsu_l4p_lp`` laid out again, and B0's
       reference synthesized as A0; SIGNOFF PASS on all seven
     - Run 35: release 1.6
   * - 1.7
     - 21b0319
     - 2026-12-26
     - the seven revisions as in 1.6 but B0, edited again so that every
       flop keeps a free spare of every type within 20 um; SIGNOFF PASS on
       all seven
     - Run 37: release 1.7

Release 1.0 is commit 63f80c0. From a clean clone of it, ``make signoff``
built both revisions, and ``signoff run --release`` gave SIGNOFF PASS on
``tsu`` and on ``tsu_b0``, with ``signoff/pending`` empty. The own checks, the
views and the hand-off reports passed or failed only as listed, in 43 minutes
(run record "Run 15: release 1.0"). The release closed these items:

* B0 is signed off under ``tsu_b0`` with the A0 layout frozen below M2 and
  its placement and clock tree kept (run record "Run 14: B0 sign-off").
* The hand-off views of both revisions (GDS, LEF, Liberty at SS, TT and FF,
  netlists, SPEF, SDC of both modes) are built by ``make views`` and read by
  their users in ``make views-check``. The integration notes list them.
* The spare-cell maps of both revisions, the layer XOR report of B0 and the
  scan chain tables of both revisions are committed in ``handoff/`` and
  compared with fresh builds.
* The interface gives the issue rate, the lane feed across quads, the result
  cycle and the exact edges of the STATUS clear. The specification gives the
  register block's measured flop budget and the chain rule of both
  revisions. A review of B0 found three faults in the documents (R23 to R25),
  all fixed.

Release 1.0.1 is commit b28ce13. It keeps A0 and B0 as they were in release
1.0, with final DEFs byte for byte equal, and changes the hand-off around
them. From a clean clone of it, ``make signoff`` gave SIGNOFF PASS on ``tsu``
and ``tsu_b0`` with ``signoff/pending`` empty and the views check passing, in
47 minutes (run record "Run 18: release 1.0.1"). The release closed these
items:

* The Liberty views time as the block. The clock-to-output arcs carry the
  block's derates, which the model writer had left out, and the inputs' early
  capacitance leaves hold pessimistic. ``make views-check`` passes on A0 and
  B0 at SS, TT and FF (run record "Run 16: Liberty views that time as the
  block"). The integration notes say what the models contain.
* The own checks run the router on a thread count of their own, which no
  longer leaks into the layout stages' stamps, so they no longer rebuild
  layout stages.
* The GDS header dates are fixed, so that a rebuild can be compared with a
  release by its SHA-256 sum.

Release 1.1 is commit 9281f05. It adds the derivative ``tsu_l4`` beside A0
and B0, which are byte for byte those of release 1.0.1. From a clean clone of
it, ``make signoff`` gave SIGNOFF PASS on ``tsu``, ``tsu_b0`` and ``tsu_l4``
with ``signoff/pending`` empty, and the views check passing on all three, in
61 minutes (run record "Run 21: release 1.1", with the SHA-256 of every final
DEF and GDS).

Release 1.2 is commit 6a533a8. It adds the derivative ``tsu_l4p`` beside A0,
B0 and ``tsu_l4``, which are byte for byte those of release 1.1. From a clean
clone of it, ``make signoff`` gave SIGNOFF PASS on ``tsu``, ``tsu_b0``,
``tsu_l4`` and ``tsu_l4p`` with ``signoff/pending`` empty, and the views check
passing on all four, in 67 minutes (run record "Run 25: release 1.2", with the
SHA-256 of every final DEF and GDS).

Release 1.2.1 is commit e150a81. It keeps A0, B0, ``tsu_l4`` and ``tsu_l4p``
byte for byte as in release 1.2, and closes what 1.2 left on the bench of
``tsu_l4p``, its protocol model and the power figures (listed below). From a
clean clone of it, ``make signoff`` gave SIGNOFF PASS on ``tsu``, ``tsu_b0``,
``tsu_l4`` and ``tsu_l4p`` with ``signoff/pending`` empty, the views check
passing on all four, the final DEFs and GDS equal to release 1.2's, in 72
minutes (run record "Run 26: release 1.2.1", with the SHA-256 of every final
DEF and GDS and the mutant verdicts of ``tsu_l4p``). The release closed these
items:

* ``tsu_l4p``'s die-area goal (at most 37,917 um2) is in its locked limits.
* Mutant 23 of ``tsu_l4p`` is caught by the registers run, whose STATUS reads
  now check IDLE against the samples in flight. Mutant 27 stands on a proof
  of the project's own under a premise that the runs check (README, "Closed
  and open").
* B0's proof of its mutant 23 proves its output miter, which no task of it
  had built.
* The lookahead pipeline model takes the RTL's allocation, push, reference
  and probe-queue timing and finds no error. The specification and the
  models' decisions were corrected where it showed them off the RTL.
* The documents say what the power figure holds: each SRAM's Liberty power
  (1.345 pJ at every clock edge, enabled or not) plus the 3 mW that the
  sign-off limits add, and the standard cells. "Kemnay-TSU power figures",
  written by ``make signoff``, gives every revision's figure by part and
  ``tsu_l4p``'s by unit, cell class, leakage by Vt and SRAM enable duty.

Release 1.3 is commit 77f2462. It adds the derivative ``tsu_l4p_lp`` beside
A0, B0, ``tsu_l4`` and ``tsu_l4p``, which are byte for byte those of release
1.2.1. From a clean clone of it, ``make signoff`` gave SIGNOFF PASS on
``tsu``, ``tsu_b0``, ``tsu_l4``, ``tsu_l4p`` and ``tsu_l4p_lp`` with
``signoff/pending`` empty, every own check passing or listed, and the views
check passing on all five, in 73 minutes (run record "Run 28: release 1.3",
with the SHA-256 of every final DEF and GDS and the mutant verdicts of
``tsu_l4p_lp``). The release closed this item:

* The derivative ``tsu_l4p_lp`` meets its power goal, 77.03 mW against at
  most 80.0 mW (``tsu_l4p``: 115.0 mW), with the same outputs as ``tsu_l4p``
  at every clk_core edge of the twelve bench runs (``make compare-l4p-lp``),
  the same abstract but for its name (``make abstract-check-l4p-lp``) and
  every other target of ``tsu_l4p``. Its hold margin at FF is +2.5 ps, above
  the +0.4 ps of ``tsu_l4p``. "Kemnay-TSU power figures" gives it beside
  ``tsu_l4p`` by part, unit and class, with each SRAM's enable duty and
  clock-pin activity and the share of flops behind gates.

Release 1.4 is commit 5ea3ae2. It adds the speed grade ``tsu_l4p_lp_hs``
beside A0, B0, ``tsu_l4``, ``tsu_l4p`` and ``tsu_l4p_lp``, which are byte for
byte those of release 1.3. From a clean clone of it, ``make signoff`` gave
SIGNOFF PASS on all six configurations with ``signoff/pending`` empty, every
own check passing or listed, and the views check passing on all six, in 100
minutes (run record "Run 30: release 1.4", with the SHA-256 of every final
DEF and GDS and the mutant verdicts of ``tsu_l4p_lp_hs``). The release closed
this item:

* The speed grade ``tsu_l4p_lp_hs`` runs clk_core at 769.2 ps (1.30 GHz)
  with setup +28.1 ps and hold +0.5 ps at sign-off, 80.64 mW against at most
  83.4 mW, every output equal to ``tsu_l4p``'s at every clk_core edge of the
  twelve bench runs (``make compare-l4p-lp-hs``) and ``tsu_l4p``'s abstract
  but for its name (run record "Run 29: tsu_l4p_lp_hs, closure at 1.30
  GHz").

Release 1.5 is commit 8502e2c. It adds ``tsu_l4p_lp_hs_ar`` beside A0, B0,
``tsu_l4``, ``tsu_l4p``, ``tsu_l4p_lp`` and ``tsu_l4p_lp_hs``, which are byte
for byte those of release 1.4. From a clean clone of it, ``make signoff``
gave SIGNOFF PASS on all seven configurations with ``signoff/pending``
empty, every own check passing or listed, and the views check passing on all
seven, in 95 minutes (run record "Run 32: release 1.5", with the SHA-256 of
every final DEF and GDS and the mutant verdicts of ``tsu_l4p_lp_hs_ar``). The
release closed these items:

* ``tsu_l4p_lp_hs_ar`` is the speed grade's RTL in the next chip's slot, a
  die of 34,071.8 um2 against 37,916.2 um2, with setup +14.0 ps and hold
  +3.0 ps at sign-off, 80.53 mW and 10,840 um2 of cells, both below the
  speed grade's, and every output equal to ``tsu_l4p``'s at every clk_core
  edge of the twelve bench runs (run record "Run 31: tsu_l4p_lp_hs_ar, the
  speed grade in a smaller slot").
* ``make signoff`` builds the inputs that its parts share once before they
  start, which a clean clone of release 1.4's record commit had failed on.
* The README is short, and ``runs/perf_4k.txt`` is its generator's output
  with the speed grade's section.

Release 1.6 is commit 801d923. It keeps the seven revisions of release 1.5
with their RTL and constraints mended and laid out again. From a clean clone
of it, ``make signoff`` gave SIGNOFF PASS on all seven configurations with
``signoff/pending`` empty, every own check passing or listed, and the views
check passing on all seven, in 104 minutes (run record "Run 35:
release 1.6", with the SHA-256 of every final DEF and GDS). The release
closed these items:

* No port takes a transfer in the first cycle of its synchronized reset:
  every ready and valid takes the reset synchronizer's close into its next
  state, and ``make reset-ports`` counts no such transfer on any revision
  (run record "Run 33: ports closed ahead of reset, scan_en timed").
* Assertions over registers behind clock gates are off while scan_en is 1,
  so a scan shift session after traffic runs (``make scan-session``).
* Sign-off times scan_en in shift mode with its 30% budget on every
  revision, and ``make scan-en-timing-REV`` reaches every SE pin.
* B0's sign-off equivalence check passes: A0's synthesis and B0's reference
  synthesis build the lanes, the bilinear filter and the accumulator apart
  (run record "Run 34: B0 signed off, multipliers synthesized apart").
* clk_axi meets clk_core within 30 ps at the transfer registers of A0 and
  B0 again, and ``tsu_l4p``'s chain 15 starts within 20 um of scan_in[15].

Release 1.7 is commit 21b0319. It keeps A0, ``tsu_l4``, ``tsu_l4p``,
``tsu_l4p_lp``, ``tsu_l4p_lp_hs`` and ``tsu_l4p_lp_hs_ar`` of release 1.6
byte for byte, and B0 edited again on the same A0. From a clean clone of it,
``make signoff`` gave SIGNOFF PASS on all seven configurations with
``signoff/pending`` empty, every own check passing with none listed as a
miss, and the views check passing on all seven, in 106 minutes (run record
"Run 37: release 1.7", with the SHA-256 of every final DEF and GDS). The
release closed this item:

* After B0's edit every flop lies within 20 um of a free spare gate of every
  type (at most 19.7 um), where the free AND2x2 and NOR2x1 cells had lain up
  to 27.3 and 24.7 um from the issue cluster's flops: the edit takes a spare
  only while every flop near it keeps another of its type within 20 um (run
  record "Run 36: B0 keeps its spare reach").
