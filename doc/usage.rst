=====================
Kemnay-TSU user guide
=====================

The repository builds every revision of Kemnay-TSU from its RTL, from A0
(``tsu``) through B0 (``tsu_b0``) to the derivatives ``tsu_l4``, ``tsu_l4p``
and ``tsu_l4p_lp``, the speed grade ``tsu_l4p_lp_hs`` and its smaller outline
``tsu_l4p_lp_hs_ar``, and signs each one off with the installed sign-off
command. You run every step as a make target from the top of the checkout.
A revision is signed off only on SIGNOFF PASS from the sign-off command.

Setting up
==========

You need the installed ``signoff`` command (the project's sign-off, which is
required), the tools described in ``tools/``, OpenROAD, KLayout, Verilator,
Yosys, OpenSTA and, for the protocol models, rumur. Build results go to
``build/``, which may be a link to a folder outside the checkout. The layout
stages take ``FLOW_THREADS`` threads and the sign-off runs
``SIGNOFF_THREADS``, 8 each unless you set them.

Continuous integration
======================

CI runs ``.ci/run``, which stops when the sign-off command, Verilator,
OpenROAD, KLayout or Yosys is missing and otherwise calls ``make ci``, the
test command. You can run ``make ci`` yourself before you commit. It builds
the B0 RTL first and then runs the function steps side by side in four lanes
that share the machine's 15 processors. A0's flow and its checks follow once
every lane has ended. A step that fails lets the others finish, and the gate
then fails. Each step's time goes to ``build/ci/times.txt``.

* The function checks of the sign-off command (lock, design, bench,
  coverage, mutants) on A0.
* Lock, design and bench on the patched B0 RTL.
* The function checks (lock, design, bench, coverage, mutants) on
  ``tsu_l4p``, and its twelve runs with the bound reuse-clear check.
* Lock, design and bench on ``tsu_l4p_lp``, and its port comparison with
  ``tsu_l4p``.
* Lock, design and bench on ``tsu_l4p_lp_hs``, and its port comparison with
  ``tsu_l4p``.
* Lock and design on ``tsu_l4p_lp_hs_ar``, whose RTL files are the speed
  grade's, and its port comparison with ``tsu_l4p``.
* The reset port test and the scan shift session on all seven revisions,
  each with its bad input.
* A0's flow through placement, the placed-design and floorplan checks, the
  early sign-off and the equivalence of the placed netlist with the RTL.

Layout flow
===========

``make finish`` runs A0's flow: synthesis, floorplan, placement, clock tree,
routing, fill and GDS. You can stop after a stage with ``make synth``,
``make floorplan``, ``make place``, ``make cts`` or ``make route``. Every
stage saves its database under ``build/tsu/<stage>/`` (under
``build/tsu_l4/<stage>/``, ``build/tsu_l4p/<stage>/``,
``build/tsu_l4p_lp/<stage>/``, ``build/tsu_l4p_lp_hs/<stage>/`` and
``build/tsu_l4p_lp_hs_ar/<stage>/`` for the derivatives) and runs again only
when the content of its inputs changes.

Each revision has its own targets. ``make checks`` runs the project's own
checks on the final A0 layout, and ``CHECK_STAGE`` selects another revision.
The floorplan check adds the floorplan and chain rules.

.. list-table::
   :header-rows: 1
   :widths: 14 26 22 38

   * - Revision
     - Flow
     - Checks
     - Notes
   * - A0
     - ``make finish``
     - ``make checks``, ``make check-floorplan-final``
     -
   * - B0
     - ``make b0-rtl b0-eco b0-gds``
     - ``make checks CHECK_STAGE=b0``, ``make check-floorplan-b0``
     - the patched B0 RTL and the metal-only edit of the A0 database
   * - ``tsu_l4``
     - ``make l4-finish``
     - ``make checks CHECK_STAGE=l4``, ``make check-floorplan-l4``,
       ``make l4-equiv``
     - from the B0 RTL at four lanes to GDS in ``build/tsu_l4/``, with its
       own checks and its equivalence
   * - ``tsu_l4p``
     - ``make l4p-finish``
     - ``make checks CHECK_STAGE=l4p``, ``make check-floorplan-l4p``,
       ``make l4p-equiv``
     - likewise in ``build/tsu_l4p/``. Its testbench is
       ``tb_l4p/tsu_l4p_tb.sv``, run by the sign-off command.
   * - ``tsu_l4p_lp``
     - ``make l4p-lp-finish``
     - ``make checks CHECK_STAGE=l4p-lp``, ``make check-floorplan-l4p-lp``,
       ``make l4p-lp-equiv``
     - likewise in ``build/tsu_l4p_lp/``, on the bench of ``tsu_l4p``
   * - ``tsu_l4p_lp_hs``
     - ``make l4p-lp-hs-finish``
     - ``make checks CHECK_STAGE=l4p-lp-hs``,
       ``make check-floorplan-l4p-lp-hs``, ``make l4p-lp-hs-equiv``
     - likewise in ``build/tsu_l4p_lp_hs/``, at its clocks and on the bench
       of ``tsu_l4p``
   * - ``tsu_l4p_lp_hs_ar``
     - ``make l4p-lp-hs-ar-finish``
     - ``make checks CHECK_STAGE=l4p-lp-hs-ar``,
       ``make check-floorplan-l4p-lp-hs-ar``, ``make l4p-lp-hs-ar-equiv``,
       ``make pin-order-l4p-lp-hs-ar``, ``make cell-area-l4p-lp-hs-ar``
     - likewise in ``build/tsu_l4p_lp_hs_ar/``, in the smaller outline. The
       pin-order check compares its pins on each edge and layer with
       ``tsu_l4p``'s, and ``make pin-order-l4p-lp-hs-ar-bad`` shows it fail
       on a swapped pair. The cell-area table sets its standard cells by
       class beside the speed grade's.

``make scan-en-timing-REV`` (REV is ``a0``, ``b0``, ``l4``, ``l4p``,
``l4p-lp``, ``l4p-lp-hs`` or ``l4p-lp-hs-ar``) times scan_en on a final layout
under the shift mode's constraints at SS and FF and reports the SE pins that
it reaches and its worst setup and hold paths. It fails on an SE pin that it
does not reach or on negative slack, and ``make scan-en-timing-bad`` shows it
failing on A0 with scan_en held at 1. Each revision's own checks in the
release run it.

A check that fails and stays in is listed in ``tests/check_misses.txt`` with
its reason.

Simulation and proofs
=====================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - What it does
   * - ``make bench``, ``make bench-b0``
     - the twelve testbench runs in the simulator, on A0 or on the B0 RTL
   * - ``make bench-lanes``
     - testbench runs at two and four lanes
   * - ``make proof-mutant23``
     - the proof that B0's mutant 23 changes no output of the issue stage at
       two, three and four lanes
   * - ``make proof-l4p-mutant27``, ``make bench-l4p-premise``
     - the proof that ``tsu_l4p``'s mutant 27 changes no output under its
       premise, and the twelve runs with the premise checked in the issue
       stage
   * - ``make compare-l4p-lp``, ``make compare-l4p-lp-bad``
     - every output of ``tsu_l4p`` and ``tsu_l4p_lp`` compared at every
       clk_core edge of the twelve bench runs, and a changed copy that must
       fail the comparison
   * - ``make proof-l4p-lp-mutant27``, ``make bench-l4p-lp-premise``
     - mutant 27's proof and premise on ``tsu_l4p_lp``
   * - ``make compare-l4p-lp-hs``, ``make compare-l4p-lp-hs-bad``,
       ``make proof-l4p-lp-hs-counters``
     - the outputs of ``tsu_l4p_lp_hs`` against ``tsu_l4p``'s at every
       clk_core edge, the changed copy that must fail, and the proof of its
       counters
   * - ``make compare-l4p-lp-hs-ar``, ``make compare-l4p-lp-hs-ar-bad``
     - the same comparison and changed copy on ``tsu_l4p_lp_hs_ar``, whose
       RTL files are the speed grade's, so the counter proof covers them too
   * - ``make reset-ports``, ``make reset-ports-REV``, ``make reset-ports-bad``
     - on each revision, 72 core, AXI and combined resets asserted at random
       points with requests, fill beats, AW, W and AR offered through them.
       Every ready and valid is checked at every edge at which its
       synchronized reset is high, and the first access after each reset
       must be answered. The bad input is A0 whose ports close only with
       the reset, and it must fail.
   * - ``make scan-session``, ``make scan-session-REV``,
       ``make scan-session-bad``
     - on each revision, 600 shift cycles after traffic with the RTL's
       assertions on, four seeds, with the clocks aligned and offset, then
       the reset through the scan bypass and samples and a register access
       that must return. The bad input is ``tsu_l4p_lp`` with its lookup
       assertions live in shift, and it must fail.

Run in Verilator from a random start (``+verilator+rand+reset+1``), the
conflict run and ``tsu_l4p``'s workload run stop at time 0, because a
two-word assertion of the issue stage and a bank-port assertion of the front
end fire before reset acts. The sign-off runs and ``make bench`` start
otherwise and pass. The two assertions are left to act from reset on.

Hand-off
========

``make views views-check`` builds the hand-off views of A0, B0, ``tsu_l4``,
``tsu_l4p``, ``tsu_l4p_lp``, ``tsu_l4p_lp_hs`` and ``tsu_l4p_lp_hs_ar`` in
``build/views/<revision>/`` and reads each one with the tool that uses it.
"Kemnay-TSU integration notes", section Hand-off views, lists the files.
``make abstract-check-l4p-lp`` and ``make abstract-check-l4p-lp-hs`` compare
the abstracts of ``tsu_l4p_lp`` and ``tsu_l4p_lp_hs`` with ``tsu_l4p``'s.
``make abstract-check-l4p-lp-hs-ar`` compares that of ``tsu_l4p_lp_hs_ar``
with its die and pin table, and ``make abstract-check-l4p-lp-hs-ar-bad``
shows it fail on a moved pin.

``make spare-map b0-xor-report scan-tables`` writes the committed hand-off
reports in ``handoff/``, and ``make spare-map-check`` and ``make
b0-xor-report-check`` compare them with fresh builds.

Performance and power
=====================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - What it does
   * - ``make perf``
     - the full-frame performance runs of ``tsu_l4`` and ``tsu_l4p`` side by
       side and of B0 at three lanes
   * - ``make perf-band``
     - the testbench's band of the frame
   * - ``make latency-l4``
     - the latency cases and testbench runs of ``tsu_l4``
   * - ``make power-report``
     - the document "Kemnay-TSU power figures" from the seven release
       sign-off runs
   * - ``make sram-clock-tables``
     - each SRAM clock pin's lead on the registers in ``tsu_l4p``,
       ``tsu_l4p_lp``, ``tsu_l4p_lp_hs`` and ``tsu_l4p_lp_hs_ar``
   * - ``make images``
     - the layout pictures of the README and of the specification
   * - ``make model``
     - the protocol models, each within 300 s (not in CI)

Release
=======

``make signoff`` builds A0, B0, ``tsu_l4``, ``tsu_l4p``, ``tsu_l4p_lp``,
``tsu_l4p_lp_hs`` and ``tsu_l4p_lp_hs_ar`` from a clean checkout. It builds
the B0 RTL first, which every derivative reads, and then runs the sign-off
command with its release bars on all seven in three chains (A0, B0 and
``tsu_l4``; ``tsu_l4p`` and ``tsu_l4p_lp_hs``; ``tsu_l4p_lp`` and
``tsu_l4p_lp_hs_ar``), each run holding one of three slots so that no more
than three share the machine's memory. It accepts only SIGNOFF PASS. Each
revision's own checks run beside its chain's next run, and the views, the
hand-off reports and ``make power-report`` follow. Run it on a clean clone of the release commit, as
``runs/releases.rst`` records for each release.

Where the figures come from
===========================

Each row of the README's table of targets and results comes from these
checks.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Row
     - Check
   * - Core clock, AXI4-Lite clock and scan shift, hold
     - sign-off slack
   * - Throughput
     - testbench workload
   * - Hit latency
     - testbench
   * - Full-screen 4K120 layer
     - performance run (``make perf``)
   * - Outline
     - sign-off goal
   * - Starting utilization
     - floorplan check, sign-off placement
   * - Placed cells
     - sign-off placement
   * - Metal-only change
     - sign-off frozen, layer XOR
   * - Static IR drop
     - sign-off ir
   * - Power
     - sign-off power, by part in "Kemnay-TSU power figures"
   * - SLVT share of cells
     - own check vt_mix
   * - Spare cells
     - spare map, spare reach check
   * - clk_axi insertion
     - own check clock_skew
   * - Scan shift
     - own checks scan_shift and scan_table
   * - B0 margins
     - own check b0_margin
   * - Mutants caught
     - sign-off mutants
   * - DRC, LVS, routing
     - sign-off drc, lvs and routing
