============================
Run 24: tsu_l4p sign-off
============================

Sign-off runs of the derivative ``tsu_l4p`` (configuration
``signoff/tsu_l4p.toml``, its own locked limits, the body shared with A0, B0
and ``tsu_l4``, and the die-area goal of its frozen outline), on the layout
of ``make l4p-finish``.

l4p-1: clk_axi late on the routed layout
========================================

The first layout (run record "Run 22: tsu_l4p, first synthesis and outline")
passed every layout and timing check of the sign-off command. The own check
clock_skew failed::

   clk_axi against clk_core at the transfer registers, late: 41.4 ps
   clock_skew FAIL 41.4ps

The clock-tree stage adds delay buffers at the clk_axi pin until clk_axi
meets clk_core at the transfer registers within 9 ps on its estimate, and
stopped at seven buffers, 2 ps apart. On the routed layout the chain at the
west pins read 29 ps slower than its estimate and the clk_core tree 15 ps
faster. The derivative now aims one buffer early (setting ``CLK_AXI_EARLY``,
25 ps): six buffers, and the routed layout reads 20.2 ps late and 1.7 ps
early, within the 30 ps limit.

l4p-2: the bench's queue bound
==============================

The full run on the layout with one clk_axi buffer less failed the bench in its backpressure run, and
coverage, mutants and gatesim with it::

   fail run/test=backpressure: BENCH FAIL: 1 errors in backpressure, after: ERROR [2074] 524 samples taken behind a held fill, expected 512 to 523
   ERROR record       0 of 1 items passed: runs/signoff.csv has no row for tsu_l4p

The specification gave the queue as 512 probes in the SRAMs and seven in its
buffers without the split, and the bench derived 523 from it. The RTL's
buffers hold two probes in the tail and five in the head, so 524 samples,
the waiting one included, are taken behind a held fill. The specification now
states that split and the count of 524, and the bench checks it exactly.
Every other check passed: setup +30.1 ps, hold +0.4 ps, IR drop 1.29%,
115.0 mW, DRC and LVS clean.

l4p-3: SIGNOFF PASS
===================

The same layout, with the bench of commit 3e8347c
(``signoff run signoff/tsu_l4p.toml --record``):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   figures: bench_throughput_pct=100 bench_hit_latency_cycles=18 bench_layer_pct=107.25 synth_cells=57609
     die_area_um2=37916 core_area_um2=35854 cell_area_um2=9925.3 power_mw=115.01 setup_slack_ns=0.030085
     hold_slack_ns=0.000416
   SIGNOFF PASS tsu_l4p: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are recorded in ``runs/signoff.csv``. The worst hold path, +0.4 ps
at FF, is a shift-order hop from a reference count into the fill staging
(``u_front.u_references.count[564]`` to ``u_front.u_fill.fill_wdata[203]``
SI). Mutants are caught 28 of 30 (23 and 27 survive) and 20 of 20, and
coverage is 100% of 1,033 lines and 356 branches.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - l4p-1
     - l4p-2 and l4p-3 (one layout)
   * - clk_axi against clk_core, late and early
     - 41.4 ps, 13.1 ps
     - 20.2 ps, 1.7 ps
   * - setup, hold at sign-off
     - +22.9 ps, +4.0 ps
     - +30.1 ps, +0.4 ps
   * - global-route overflow of the routing stage, after its repair
     - 29, 35
     - 27, 10
   * - bench runs passed
     - not run
     - 11 of 12 (l4p-2), 12 of 12 (l4p-3)

Own checks on the final layout (``make checks CHECK_STAGE=l4p``): scan shift
16 of 16 chains (682 cycles), chain table equal to the committed one,
four-state start 0 of 9 and 0 of 5 unknown, SLVT 17.6%, clock_skew 20.2 ps,
spare reach 19.0 um. ``make check-floorplan-l4p`` passed every item,
including the chain ends within 20 um of their ports and spare gates at
2.11% of the routed cell area, and ``make l4p-equiv`` proved the final
netlist equivalent to the RTL. ``make views views-check`` passed on the
derivative's views at SS, TT and FF.

Not run on this layout: the DRC deck's other windows (it ran 78 of 390, as
the command draws them), and flat timing in a chip.
