=============================
Kemnay-TSU integration notes
=============================

Kemnay-TSU is one flat hard block, a 4:1 strip that sits between the address
and L1 cluster to the north and the shader return path to the south. You
connect it to two clocks, two resets, four valid/ready links, an AXI4-Lite
port, the scan ports and the supply. The ports and their protocols are given
in "Kemnay-TSU interface".

Clocks
======

The block takes clk_core at 1.188 GHz (841.7 ps) and clk_axi at 594 MHz
(1683.4 ps). clk_axi must be clk_core divided by two, generated outside the
block, with every rising edge of clk_axi aligned to a rising edge of clk_core
at the block's pins. The two clocks are synchronous and every path between
them is timed with the edges aligned at the pins, so any skew between the two
clock pins adds directly to those paths. Route both clocks from the divider
with matched delay. Inside the block the clk_axi insertion delay is matched to
that of clk_core within 30 ps over the register region.

In scan shift both clocks run at 200 MHz (5 ns). Each scan chain holds flops
of one clock domain only, so the two shift clocks need not be aligned.

Resets
======

rst_core_n and rst_axi_n are active low and can be asserted asynchronously.
Each is sampled by its own two-flop synchronizer, so the domain enters and
leaves reset two of its clock edges after the port changes. Hold each reset low for at least the following time, with its
clock running:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - rst_core_n
     - 4 rising edges of clk_core
   * - rst_axi_n
     - 4 rising edges of clk_axi (8 of clk_core)

The derivation is in "Kemnay-TSU specification", section Resets. The two
resets can be asserted and released in any order.

Connect the L1 side of the fill link to the same reset as rst_core_n. A core
reset drops a fill in progress, and the block never takes the remaining beats
of that line. A core reset also loses every accepted request whose result has
not left the block, so the address stage and the result receiver must either
share the core reset or discard their outstanding tags. The AXI master should
share rst_axi_n, because an AXI reset drops a transaction in progress without
a response.

Request convention
==================

The block treats integer request coordinates as texel centres. The address
stage must subtract one half texel before it sends u and v, so u = 10.0
samples texel 10 alone. This convention is to be confirmed at chip
integration.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 15 65 20

   * - Edge
     - Ports
     - Count
   * - north
     - req_*, fill_req_*, fill_valid, fill_ready, fill_data
     - 416
   * - south
     - res_*
     - 54
   * - west
     - axi_*, clk_core, clk_axi, rst_core_n, rst_axi_n, scan_mode, scan_en,
       scan_in, scan_out
     - 144

The request and fill pins sit over the control gap at mid-length, and the
result pins sit at mid-length on the south edge. No signal pin is on the east
edge. Signal pins are on M7 or below, and the supply pins are the M9 straps.

Port timing
===========

The block meets the budgets below. An input budget is the latest arrival at
the pin after the launching edge, and an output budget is the time that the
receiver needs after the pin. Minimum delays are 0. Every input is driven by
BUFx2_ASAP7_75t_L and every output drives 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Ports
     - Clock
     - Input
     - Output
   * - req_*
     - clk_core
     - 340 ps
     - 420 ps
   * - fill_* (fill_req_* included)
     - clk_core
     - 380 ps
     - 420 ps
   * - res_*
     - clk_core
     - 420 ps (res_ready)
     - 340 ps
   * - axi_*
     - clk_axi
     - 840 ps
     - 840 ps
   * - scan_mode, scan_en, scan_in, scan_out
     - both
     - 30% of the period
     - 30% of the period

In scan shift every port is held to 30% of the 5 ns period (1.5 ns). Every
input except res_ready goes straight into a flop next to its pin. res_ready
feeds only the read side of the result FIFO, so the block has the remaining
421.7 ps of the cycle, less the clock uncertainty, for that path.

Scan
====

The block is full scan with 16 chains, from scan_in[i] to scan_out[i]. The
chains exist only in the stitched netlist. Each holds flops of one clock
domain, and the split between the domains is set at stitching from their flop
counts.

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - Clocks
   * - functional
     - 0
     - 0
     - 1.188 GHz and 594 MHz
   * - scan shift
     - 1
     - 1
     - both 200 MHz

Tie scan_mode and scan_en to 0 in functional use. With scan_mode at 1 the
reset ports drive the internal resets directly, bypassing the synchronizers,
so the tester controls them. scan_en is the test enable of every clock gate,
so every gate is open in shift.

Power
=====

The M9 straps of the block's power mesh are its supply pins (VDD and VSS).
Connect the chip grid to every strap. Signals use M1 to M7, and M8 and M9
carry power only.

The block keeps its static IR drop within 3% on each rail. This is the block's
own share. In the chip the drop of the chip grid adds to it, so the chip's
budget must leave room for both. The power analysis assumes 3 mW in each of
the twelve SRAMs and takes its activity from the workload run of the
testbench. The SRAM Liberty has a typical corner only, so the block's power
and IR drop figures are estimates.

Hand-off views
==============

The release hands over the following views, for A0 and for B0. Today the
Makefile builds the GDS, the netlist of each revision and the layer XOR from
a clean checkout (``make finish`` and ``make checks`` for A0, ``make b0-trial``
for B0). The LEF, Liberty, SPEF, SDC and spare-cell map targets come with the
release and are not built yet.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - full layout, SRAMs merged
   * - LEF
     - abstract with outline, pins and obstructions
   * - Liberty
     - timing model of the block
   * - netlist
     - stitched gate-level netlist
   * - SPEF
     - extracted parasitics
   * - SDC
     - constraints for the functional and the scan shift mode
   * - spare-cell map
     - location and type of every spare cell
   * - layer XOR
     - B0 against A0, layer by layer

Revision B0
===========

B0 is a metal-only respin of A0. It adds a reuse-aware conflict stall and the
sticky STATUS.CONFLICT_SEEN bit by rewiring spare cells that A0 already
placed. No cell is added or moved, and every layer up to and including M1 is
identical to A0, which the layer XOR shows. The outline, pins and cell
placement are the same in both revisions, so B0 can replace A0 without any
change to the chip floorplan or to the connections at its pins.
