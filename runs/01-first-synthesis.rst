===================================
Run 01: first synthesis and LANES
===================================

The first synthesis of the full RTL (``make synth``, LANES = 2, slow corner
with LVT and SLVT cells, flat netlist) gave 37,531 cells, 8,267 registers and
13,777 um2, of which 8,427 um2 are the twelve SRAMs. A second synthesis that
keeps module boundaries gives the counts per unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Planned cells
   * - Request, setup, walker (u_request, u_walker)
     - 1,819
     - 399
     - 3,300
   * - Tags and issue (u_tags, u_issue, front glue)
     - 8,603
     - 1,920
     - 5,200
   * - Fill (u_fill)
     - 548
     - 342
     - 1,900
   * - Bank slices (8 luma, 4 chroma)
     - 1,268
     - 1,096
     - 5,600
   * - Crossbar, lane feed, gather and data path glue
     - 4,902
     - 799
     - 2,100
   * - Conversion lanes (two)
     - 9,243
     - 988
     - 12,000
   * - Bilinear filter and accumulator
     - 4,662
     - 436
     - 6,700
   * - Result FIFO
     - 1,790
     - 1,056
     - 1,700
   * - Registers (both domains)
     - 3,785
     - 1,227
     - 2,500

The front's glue (3,535 cells) holds the address arithmetic of issue after
flattening, so it is counted with tags and issue. The registers exceed their
plan, because the shadow and active sets (two times 505 bits) and the
counters alone hold about 1,140 flops.

LANES decision
==============

Placement added 3,592 taps and endcaps, 1,303 spare cells and the repair
buffers, for 41,235 placed cells before the clock tree. The first routed run
added about 8,600 hold buffers and 560 tree and repair buffers, so two lanes
land near 51,000 placed cells. Each further lane adds about 4,600 synthesized
cells (measured in this run) and its share of hold and repair buffers, so
three lanes would place about 56,000 and four about 61,000. LANES stays at 2,
the value nearest 50,000.

Standard cells take 5,350 um2 here against 7,000 um2 planned. At 53%
starting utilization the floorplan script derives a core of 332.7 x 83.2 um,
which holds the 331 um SRAM row with a control gap of 42 um.
