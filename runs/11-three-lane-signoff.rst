=====================================
Run 11: three-lane sign-off runs
=====================================

The three-lane layout of the frozen outline was judged by whole runs of the
sign-off command (every check, both modes, slow, typical and fast corners)
and by the project's own checks. Both layouts were built with ``make finish``
from committed files, and the build is the same on four and eight threads
(same DEF).

First run
=========

The first run (``full5``) judged the layout of commit e841051. Every check
of the layout passed, with a setup slack of +42.1 ps at SS and a hold slack
of +2.9 ps at FF. Two checks failed:

.. code-block:: text

   ERROR mutants  with no mutant on, run test=conflict of tsu_tb does not pass on the RTL as Yosys
                  reads it: BENCH FAIL: 1 errors in conflict ... the trials do not reach both sides of the clear
   FAIL  record   cell_area_um2: 7742.3, recorded as 6731.3 ... (and 8 more figures)

* The mutant check ran on a testbench that was being edited in the working
  tree at the time, not on a committed one. The next run, on the committed
  testbench, passed it. The record figures were those of the two-lane run
  full4.
* The project's B0 margin script failed the hit margin (115.6 ps against
  150 ps). It read the database with the layout constraints, whose
  ``set_max_delay`` through the conflict OR takes 60 ps off for B0, so both
  margins were measured 60 ps short of the specification's definition. It now
  reads the functional constraints alone, and the same layout gives 182.1 ps
  and 175.6 ps. A trial layout with the reserve raised to 100 ps
  (``set_max_delay`` 741.7 ps) gained only 22 ps at the conflict OR and cost
  14 ps of setup slack, so the reserve stays at 60 ps.
* A review of the changed sections found the spare gates at 1.95% of the
  routed cell area (review finding R18). They are now sized to 2.2% at
  placement, and the floorplan check also runs on the final layout.

Second run
==========

The second run (``full6``) judged the layout with the larger spare set
(commit 55e4d99, the same layout as commit e8de145 and later). Every check
passed but ``record``, whose figures were still those of full4:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed    (28 of 30 caught, 20 of 20 control mutants)
   PASS  ir           drop/VDD 1.3747 % (at most 3), drop/VSS 1.2827 %
   PASS  drc          ran 258 rules, 0 violations
   FAIL  record       cell_area_um2: 7780.5, recorded as 6731.3 ... (and 7 more figures)

.. list-table::
   :header-rows: 1

   * - Figure
     - full4 (two lanes)
     - full5
     - full6
   * - setup slack, func, SS
     - +23.4 ps
     - +42.1 ps
     - +28.9 ps
   * - hold slack, FF
     - +1.9 ps
     - +2.9 ps
     - +3.1 ps
   * - placed cells
     - 43,113
     - 50,567
     - 50,989
   * - standard-cell area
     - 6,731.3 um2
     - 7,742.3 um2
     - 7,780.5 um2
   * - power, workload, TT
     - 88.7 mW
     - 92.9 mW
     - 92.7 mW
   * - IR drop, VDD
     - 1.4%
     - 1.36%
     - 1.37%
   * - spare gates, share of routed cell area
     - not measured
     - 1.95%
     - 2.12%

The routing stage's global route left 59 tracks of overflow on 59 gcell edges
(24 in full5), out of 3.7 million tracks and with no edge short of tracks. The
flow starts detailed routing with that residue, which the detailed router
clears (0 violations). Runs that end global routing with no overflow were not
tried.

Third run
=========

The third run (``full7``) judged the same layout with the testbench of commit
4740a88 (exact three-lane timing, result-cycle checks and the B0 runs), and
recorded its figures in ``runs/signoff.csv`` (``signoff run --record``):

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed    (28 of 30 caught, 20 of 20 control mutants)
   PASS  slack        36 of 36 items passed  (setup +28.9 ps at SS, hold +3.1 ps at FF)
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS tsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check does not apply to a run that records. The figures are those
of full6 but for the power (92.64 mW against 92.65 mW), whose activity comes
from the changed workload run.

``make signoff`` from a clean clone of commit 1a6475d then rebuilt the layout
(the same final DEF, byte for byte), ran the sign-off command, the own checks
and the trial B0 run, and ended with exit 0:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tsu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   b0_margin PASS two_word=187.3ps,hit=163.5ps
   LAYER_XOR PASS 12_layers_above_M1_changed
   b0-equiv: the B0 netlist is equivalent to the B0 RTL
   bench: 12 passed, 0 failed

The lock check does not apply in a clone outside the project's folder, where
the locked limits are not at hand; run full7 passed it.

Clock insertion and skew
========================

The clock report script (``make check-clock_skew``) on the final layout of
full6, with extracted wires, gives each clock's insertion delay in ps. Skew
is the spread between the earliest and the latest pin of the group.

.. list-table::
   :header-rows: 1

   * - Clock, pins
     - Late at SS: mean, min, max
     - Skew at SS
     - Early at FF: mean, min, max
     - Skew at FF
   * - clk_core, 8,399 flops
     - 278.8, 263.0, 306.4
     - 43.4
     - 146.3, 138.7, 162.3
     - 23.6
   * - clk_core, 12 SRAMs
     - 276.4, 258.9, 295.8
     - 36.9
     - 149.4, 134.9, 162.8
     - 27.9
   * - clk_axi, 586 flops
     - 284.7, 282.6, 286.3
     - 3.7
     - 144.4, 142.1, 145.9
     - 3.8

clk_axi matches clk_core within 5.7 ps at the registers that transfer between
them (30 ps allowed). The SRAMs are clocked 2.4 ps ahead of the flops on
average, not the 40 ps that the tree step aims at, and hold into them is met
with 3.1 ps to spare at FF.

Own checks on the same layout: scan shift 16 of 16 chains, four-state reset
check 0 of 9 control outputs unknown, SLVT 19.1%, clock match 5.7 ps, B0
margins 187.3 ps (two-word) and 163.5 ps (hits), floorplan check on the
placed and on the final layout, all passing.
