===================================
Run 03: first route and hold repair
===================================

The first pass through the clock tree, routing, fill and GDS routed with no
router violations and read +14.8 ps of setup and -0.36 ps of hold after
extraction. It placed 51,069 cells at 58% utilization, because hold repair
inserted 9,622 buffers (8,542 after the tree and 1,080 after global routing)
against about 3,500 planned.

The worst hold paths before repair, at FF, fell into four groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints
     - Cause
   * - clk_axi to clk_core
     - 511
     - clk_axi arrived about 120 ps before clk_core, since its small tree had
       no matching delay
   * - SRAM inputs
     - 385
     - the SRAM clock pins hung on register leaves with 25 fF each and up to
       40 um of wire, so the SRAMs were clocked late (266 ps against 160 ps)
   * - register to register and scan-in pins
     - 745
     - the same loaded leaves arrived up to 60 ps late, and chains stitched by
       location crossed leaves
   * - input ports
     - about 440
     - the minimum input delay of 0 against a clock insertion of 280 ps

Hold repair also padded endpoints that already met their margin.

The fix, all in the clock tree stage: the SRAM clock pins are disconnected
before the tree and each SRAM gets its own buffer from the tree net whose
arrival is nearest 40 ps ahead of the registers, clk_axi gets a delay chain at
its pin until it is within 9 ps of clk_core at the registers that transfer
between the two clocks, the scan chains are stitched again along the clock
leaves, the HB delay cells are allowed, and repair fixes only the endpoints
that miss hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04 (after the fix)
   * - Hold cells (tree + route)
     - 8,542 + 1,080
     - 813 + 496
   * - Setup / hold after extraction
     - +14.8 / -0.36 ps
     - +12.3 / +2.7 ps
   * - clk_axi minus clk_core insertion at the transfer registers
     - about -120 ps
     - +2 ps
   * - Placed cells, area, utilization
     - 51,069, 15,909 um2, 58%
     - 42,966, 15,250 um2, 55%

A sign-off run of slack, clocks and electrical on the run 04 layout passed
slack in both modes at both corners (setup +20.8 ps, hold +1.2 ps) and the
clock rules, and failed the port buffer rule on four ports. A BUFx4 is now
placed on every input port that meets logic, and a buffer before every
scan_out, after which electrical passed.

The SRAM clocks now land 10 to 32 ps ahead of the registers' mean rather than
the 40 ps aimed for, because the tree levels near the SRAMs offer only coarse
choices. About 440 input-port endpoints still take hold cells.
