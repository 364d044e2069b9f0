==========================
Run 10: lane count, again
==========================

Run 01 set ``LANES = 2`` while hold repair still added about 8,600 buffers,
which the clock tree of later runs no longer needs. The two-lane sign-off run
full4 then placed 43,113 cells against about 50,000. Both counts were laid out
again to set the lane count from routed figures.

Two trial layouts (l3 and l4) were made side by side from commit 2a11db0, the
frozen RTL with ``LANES`` set to 3 or 4 and no frozen outline, so that each
floorplan derived its own core at 53% (the specification, section Floorplan).
The flow and its settings were those of run full4. Both ran to a filled GDS with
``make finish`` on seven threads each. The placed-cell figure is the sign-off
placement check's (``signoff run --only placement``), which counts standard
cells without taps, fill and SRAMs, as the README's figure does.

Synthesis by unit
=================

Cells, flops and area come from the synthesis that keeps module boundaries
(``unit_counts.txt``). SRAM area is the Liberty's.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, L = 3
     - Flops, L = 3
     - Cells, L = 4
     - Flops, L = 4
   * - Request, setup, walker (u_request, u_walker)
     - 1,669
     - 399
     - 1,682
     - 399
   * - Tags and issue (u_tags, u_issue, front glue)
     - 9,544
     - 1,949
     - 9,484
     - 1,947
   * - Fill (u_fill)
     - 558
     - 342
     - 553
     - 342
   * - Bank slices (8 luma, 4 chroma)
     - 1,268
     - 1,096
     - 1,268
     - 1,096
   * - Crossbar, lane feed, gather and data path glue
     - 5,538
     - 943
     - 4,857
     - 753
   * - Conversion lanes
     - 14,017
     - 1,497
     - 17,272
     - 1,968
   * - Bilinear filter and accumulator
     - 5,517
     - 472
     - 4,638
     - 364
   * - Result FIFO
     - 1,879
     - 1,056
     - 1,878
     - 1,056
   * - Registers (both domains)
     - 3,773
     - 1,227
     - 3,749
     - 1,227
   * - Top level and reset synchronizers
     - 729
     - 4
     - 702
     - 4
   * - Total
     - 44,492
     - 8,985
     - 46,083
     - 9,156

Four lanes cost only 1,591 cells more than three. At four lanes the lane feed
passes each quad straight through, the bilinear stage takes the quad from the
lanes without collecting it over two cycles, and the probe fields beside the
lanes need one stage less. That saves about 1,500 cells in the data path glue
and the bilinear stage against the fourth lane's 3,300.

Layout
======

.. list-table::
   :header-rows: 1

   * - Figure
     - L = 3 (l3)
     - L = 4 (l4)
   * - synthesized cells
     - 44,492
     - 46,083
   * - standard-cell area after synthesis
     - 6,414.6 um2
     - 6,682.8 um2
   * - same, flops at their scan twins' area
     - 7,069.6 um2
     - 7,350.3 um2
   * - derived core at 53%
     - 343.17 x 85.86 um
     - 346.09 x 86.67 um
   * - routed placed cells (sign-off placement)
     - 50,567
     - 52,688
   * - routed standard-cell area (sign-off placement)
     - 7,742.3 um2
     - 8,059.9 um2
   * - utilization after routing (sign-off placement)
     - 55.2%
     - 55.3%
   * - setup and hold slack at the end of routing (flow's estimate)
     - +34.3 ps, +6.0 ps
     - +21.8 ps, +6.1 ps
   * - router DRC, antennas
     - 0, 0
     - 0, 0

Decision
========

Three lanes place 50,567 cells, 567 from 50,000, and four lanes 52,688, so
``LANES = 3``. Neither layout was padded or cut. The outline is frozen anew from
the three-lane synthesis: core 343.17 x 85.86 um, die 347.49 x 90.18 um
(31,337 um2). At 1.188 GHz three lanes filter 891 million isotropic samples a
second, which is 89.5% of a full-screen 4K120 layer (995 million pixels a
second). Only four lanes would cover the layer with one sampler.

Only the layout and the placement check ran on the trial layouts. The whole
sign-off ran on the three-lane layout of the frozen outline, in the run records
that follow.
