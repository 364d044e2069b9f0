===================
Run 14: B0 sign-off
===================

Revision B0 was signed off under its own configuration, ``tsu_b0``, in the
run ``b0-2`` (``signoff run signoff/tsu_b0.toml -j 6 --record``, judging
commit 529daf7). The configuration includes the same locked limits as A0 and
judges the patched RTL (``design_b0.json``, whose bench runs define
``TSU_B0``), the synthesis of the patched RTL, and the B0 netlist, DEF and GDS
that ``make b0-eco b0-gds`` writes from the routed and filled A0 database.
Its ``[frozen]`` table starts from the final A0 DEF and keeps ports, pins,
pin order, outline, placement, base layers and clock tree. The verdict is
SIGNOFF PASS, and the run wrote the ``tsu_b0`` rows of ``runs/signoff.csv``.
An earlier run, ``b0-1``, on the same inputs passed every check but
``record``, which had no ``tsu_b0`` rows yet.

Frozen check
============

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 126 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  lvs          7 of 7 items passed, 228 s
   PASS  slack        36 of 36 items passed, 265 s
   PASS  gatesim      24 of 24 items passed, 1058 s
   PASS  drc          3 of 3 items passed, 1134 s
   PASS  mutants      2 of 2 items passed, 1198 s
   SIGNOFF PASS tsu_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every frozen item reports 0 changes. The one change that the exception
allows is the flag's flop, ``spare_0_flop``: in A0 its clock pin is tied low
like its other inputs, and B0 joins it to the ungated clock leaf
``clknet_leaf_78_clk_core`` beside it, so the tree gains one sink. The check
that every excepted name matches a change passed, so the exception is needed.
The frozen figures are cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 51.

A0 with the die-area goal
=========================

The locked limits gained a goal on ``die_area_um2`` (at most 31,337 um2, the
frozen outline). The run ``full8`` (``signoff run signoff/tsu.toml -j 6
--record``, commit 2655029) judged the unchanged A0 layout against them:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS tsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run's report gives the goal item as ``die_area_um2: 31337 (at most
31337)``, from a die of 31,336.65 um2. It wrote the same ``tsu`` figures to ``runs/signoff.csv`` as full7.

A0 against B0
=============

The A0 column is the sign-off run ``full7`` of the same A0 layout, the B0
column the run ``b0-2``. Both are timed on the sign-off command's own
extraction of each layout.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - A0 (full7)
     - B0 (b0-2)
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
   * - placed cells
     - 50,989
     - 50,989
   * - wire length
     - 381,622 um
     - 382,390 um
   * - cells added, removed, moved
     - (start)
     - 0, 0, 0
   * - nets rerouted
     - (start)
     - 51
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0

The worst setup and hold paths of B0 are those of A0, since the edit's paths
have more margin (the router's extraction gave +68.1 ps of setup on the
worst new path at SS and +29.0 ps of hold on the flag at FF, run record
"Run 12: trial B0 run"). The edit adds 768 um of wire and 272 vias.

Clocks
======

Insertion delay and skew at the flops and SRAMs, from the own clock check
(``make checks`` and ``make checks CHECK_STAGE=b0``, func constraints, SS,
router's extraction), in ps. The sign-off command's clock check gave the same
figures on both layouts: clk_core insertion 264.8 ps at SS, skew 43.4 ps,
port skew 29.9 ps and clock slew 25.4 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Clock
     - Group
     - A0 mean
     - A0 skew
     - B0 mean
     - B0 skew
   * - clk_core
     - flops
     - 278.8 (8,399)
     - 43.4
     - 278.9 (8,400)
     - 43.4
   * - clk_core
     - SRAMs
     - 276.4 (12)
     - 36.9
     - 276.4 (12)
     - 36.9
   * - clk_axi
     - flops
     - 284.7 (586)
     - 3.7
     - 284.7 (586)
     - 3.7

clk_axi is matched to clk_core within 5.7 ps in A0 and 5.6 ps in B0 at the
transfer registers (limit 30 ps). B0 has one more clk_core flop, the flag.

Own checks on B0
================

.. code-block:: text

   checks: results of the b0 stage
   scan_shift PASS 16/16
   scan_table PASS same_as_handoff/scan_chains_b0.txt
   xcheck PASS 0/9,0/5
   vt_mix PASS 19.1%
   clock_skew PASS 5.6ps
   spare_reach FAIL 1_types_over_20um (listed miss ...)

The four-state check now also reads STATUS and the four counters after both
resets and needs them known and at their reset values. It was seen to fail on
a netlist whose first sample counter bit loads an unknown
(``make check-xcheck-bad``: ``register 0x010 reads ...x``).

The floorplan check of the B0 layout (``make check-floorplan-b0``) applies
the chain rule of the specification, section Scan and clock gating: only
``spare_0_flop`` is on a chain (chain 7), the clk_core chains are within one
flop once it is taken out, and the longest chain, chain 15, sets the shift at
584 cycles in both revisions. Run with the B0 spare left out of the rule, it
fails (``spare flops on chains: {spare_0_flop 7} (wanted none)``).

The spare reach check measures, for each spare cell type, the farthest flop
from a free spare of that type. On A0 every gate type is within 16.7 um. On B0
the free AND2x2 gates lie up to 26.2 um from the flops at the issue cluster,
whose islands gave their AND gates to the conflict terms, against the 20 um
rule. This stays a listed miss (``tests/check_misses.txt``). Every other type
stays within 19.4 um, and a later edit there can build an AND from a NAND2 and
an inverter, both still free in the issue island.

Not run or not met
==================

* The DRC deck ran on 70 of the die's 350 windows, as the sign-off command
  draws them. The other windows were not checked by the deck.
* Mutant 23 (``advance_on_conflict`` stuck at 0 in the issue stage) survives
  on the patched RTL, as does mutant 26 (a luma reuse hit), which also
  survives on A0. Mutant 25, which survives on A0, is caught on B0.
  Mutant 23 changes no output of B0, so no test can catch it. The term is
  read only while ``conflict_any`` is 1, and in B0 a probe in its second
  issue cycle never sees ``conflict_any`` at 1: the stall cycle reads the
  lower word of every bank in conflict into a reuse register that the
  probe's other word does not occupy, and the fill raises ``reuse_clear``
  only while the pipeline is empty. ``make proof-mutant23`` proves this on
  the B0 issue stage by k-induction (depth 4) at two, three and four lanes,
  under the assumption that ``reuse_clear`` rises only with ``pipe_empty``,
  which is how the fill unit drives it. Without that assumption the bounded
  check fails at step 3, as it must. A direct comparison of the outputs of
  the issue stage and the mutant timed out after 900 s and is not part of
  the proof. The B0 testbench runs with a monitor bound in saw no second
  issue cycle with ``conflict_any`` at 1 in any of the twelve runs.
* The SRAMs have a typical Liberty only, so paths through them, power and IR
  drop are estimates.
