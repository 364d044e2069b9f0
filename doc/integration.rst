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
(1683.4 ps), except the speed grade ``tsu_l4p_lp_hs``, which runs faster
(section Speed grade tsu_l4p_lp_hs). clk_axi must be clk_core divided by two,
generated outside the block, with every rising edge of clk_axi aligned to a
rising edge of clk_core at the block's pins. The two clocks are synchronous
and every path between them is timed with the edges aligned at the pins, so
any skew between the two clock pins adds directly to those paths. Route both
clocks from the divider with matched delay. Inside the block the clk_axi
insertion delay is matched to that of clk_core within 30 ps over the register
region.

In scan shift both clocks run at 200 MHz (5 ns). Each scan chain holds flops
of one clock domain only, so the two shift clocks need not be aligned.

Inside the block the clock tree gives the figures below (present layouts, SS,
router's extraction, ps, from ``make checks`` on A0). B0's differ from them by
0.3 ps at the most. At the registers that transfer between the clocks,
clk_axi arrives within 3.4 ps of clk_core in A0 and 3.5 ps in B0, on average
and both at the latest (SS) and at the earliest (FF).

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Mean insertion
     - Range
   * - clk_core
     - flops
     - 290.7
     - 281.8 to 318.3
   * - clk_core
     - SRAMs
     - 283.9
     - 240.5 to 299.7
   * - clk_axi
     - flops
     - 297.8
     - 294.6 to 300.0

Resets
======

rst_core_n and rst_axi_n are active low and can be asserted asynchronously.
Each is sampled by its own two-flop synchronizer, whose output closes the
domain's ports at the next edge. The core domain enters and leaves reset four
clk_core edges after the port changes, and the AXI domain three clk_axi edges
after it ("Kemnay-TSU specification", section Resets). Hold each reset low for
at least the following time, with its clock running:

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

The tester shifts all 16 chains together for 584 cycles a pattern, the length
of the clk_axi chain, in both revisions. B0 adds the flag's flop to chain 7 at
position 543 from scan_in[7], which makes chain 7 one flop longer and inverts
its output, and moves every later chain-7 flop one place. Patterns written for
A0 therefore do not fit chain 7 of B0. The chain tables of both revisions
(length, output polarity, first and last flop and the spare flops used) are
the hand-off files ``handoff/scan_chains_a0.txt`` and
``handoff/scan_chains_b0.txt``, and ``make checks`` writes the full order of
every chain (``scan_order.txt`` in the checks folder of each revision).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - A0 flops
     - B0 flops
   * - 0, 5, 10
     - clk_core
     - 559, output inverted
     - 559, output inverted
   * - 8
     - clk_core
     - 560, output true
     - 561, output inverted
   * - 1 to 4, 6, 7, 9, 11 to 14
     - clk_core
     - 560, output true
     - 560, output true
   * - 15
     - clk_axi
     - 584, output true
     - 584, output true

Tie scan_mode and scan_en to 0 in functional use. With scan_mode at 1 the
reset ports drive the internal resets directly, bypassing the synchronizers,
so the tester controls them. scan_en is the test enable of every clock gate,
so every gate is open in shift.

The registers hold scan data after a session. To return to functional mode,
set scan_en to 0, pull both resets low while scan_mode is still 1, so that
they act at the next edge, give each clock at least four edges, set scan_mode
to 0 and hold the resets for their minimum lengths before you release them.
``make scan-session`` runs this sequence after 600 shift cycles, with the RTL's
assertions on, on every revision.

scan_en is timed in the shift mode only, where it is an input with 30% of the
5 ns period as its budget, setup and hold at SS and FF, to the SE pin of every
scan flop and to the test enable of every clock gate in both clock domains. In
functional mode it is held at 0 and not timed, and the hand-off views carry no
arc from it.

Power
=====

The M9 straps of the block's power mesh are its supply pins (VDD and VSS).
Connect the chip grid to every strap. Signals use M1 to M7, and M8 and M9
carry power only.

The block keeps its static IR drop within 3% on each rail. This is the block's
own share. The final layouts of A0 and B0 drop 1.37% (9.6 mV) on the worst
rail, so the block takes 46% of its share. That figure assumes ideal supplies
at the 17 M9 pin shapes of each rail. In the chip the drop of the chip grid up
to those straps adds to it, so the chip's budget must leave room for both.

The power analysis takes its activity from the workload run of the testbench.
Each SRAM counts with what its Liberty charges, 1.345 pJ at every clock edge
whether or not the SRAM is enabled (about 3.2 mW at 1.188 GHz) and 0.13 mW of
leakage, and with 3 mW more that the sign-off limits add to every SRAM on top
of that. The IR-drop figure rests on the same power. In the release 1.2
sign-off runs (run record "Run 25: release 1.2") the SRAMs take 76.0 mW of
A0's 92.6 mW, 36.0 mW of it the limits' addition, and the standard cells
16.6 mW. Of tsu_l4p's 115.0 mW the SRAMs take 88.7 mW, 42.0 mW of it added,
and the standard cells 26.3 mW. Note that the addition is a margin set by the
sign-off limits, not a figure of the SRAM model. "Kemnay-TSU power figures"
gives the power of every revision by part, and that of tsu_l4p by unit and by
cell class. The SRAM Liberty has a typical corner only, so the block's power
and IR drop figures are estimates.

Hand-off views
==============

``make views`` builds the views of A0 and B0 into ``build/views/a0/`` and
``build/views/b0/``, and those of each later revision into a folder named
for it (given in its section), from their final layouts.
``make views-check`` reads each one with the tool that uses it.
``make signoff`` builds and checks them too. The hand-off reports in
``handoff/`` are committed.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Path
     - Revision
     - Corner
     - Use
   * - ``build/views/REV/tsu.gds``
     - A0, B0
     - all
     - full layout with the standard-cell layouts merged. The SRAM cells
       are empty and take the memory's own layout at the chip merge.
   * - ``build/views/REV/tsu.lef``
     - A0, B0
     - all
     - abstract for the chip floorplan, pins as drawn, obstructions by layer
   * - ``build/views/REV/tsu_SS.lib``, ``tsu_TT.lib``, ``tsu_FF.lib``
     - A0, B0
     - SS, TT, FF
     - timing model for the chip's timing, each written with only its corner
       loaded and without the driving cell of the block's constraints
   * - ``build/views/REV/tsu.v``
     - A0, B0
     - all
     - final netlist with every cell, for LVS and flat timing
   * - ``build/views/REV/tsu_sim.v``
     - A0, B0
     - all
     - netlist without fill, decap and taps, for gate-level simulation
   * - ``build/views/REV/tsu.spef``
     - A0, B0
     - all
     - parasitics of the final layout. One set of RC rules serves every
       corner of the kit, so one SPEF serves all three.
   * - ``build/views/REV/tsu_func.sdc``, ``tsu_shift.sdc``
     - A0, B0
     - all
     - the constraints of each mode as applied to the final layout
   * - ``handoff/spare_map_a0.txt``, ``spare_map_b0.txt``
     - A0, B0
     - none
     - every spare cell with its place, island and state
   * - ``handoff/layer_xor_b0.txt``
     - B0
     - none
     - shape counts of A0 and B0 and the XOR of every GDS layer
   * - ``handoff/scan_chains_a0.txt``, ``scan_chains_b0.txt``
     - A0, B0
     - none
     - the scan chain tables for the tester

The checks of the views gave these results (``make views-check``, on the
A0 layout of run record "Run 34: B0 signed off, multipliers synthesized
apart" and the B0 layout of run record "Run 36: B0 keeps its spare
reach"):

* The GDS has the LEF's outline (347.49 x 90.18 um), and every one of the 648
  pin shapes of the 616 LEF pins is covered by a GDS pin shape of that name
  on its layer, in both revisions.
* The netlist and SPEF read in OpenSTA annotate 53,212 nets in A0 and 53,234
  in B0. The nets left out (1,685 and 1,663) have no wires. With the SPEF the
  block times at +16.38 ps of setup at SS and +3.34 ps of hold at FF in A0,
  and +16.17 and +3.25 ps in B0.
* The LEF and Liberty read in OpenROAD as a macro of a small top, with the
  block's port budgets on the top's ports, give port slacks that are never
  more than 1.8 ps above the block's own for setup, and never above them for
  hold, at SS, TT and FF in both revisions (tolerance 5 ps). The outputs read
  up to 3 ps less setup slack than the block, and the scan inputs up to
  10.7 ps less hold slack (run record "Run 16: Liberty views that time as the
  block").

What the timing models contain:

* One cell, ``tsu``, in each of ``tsu_SS.lib``, ``tsu_TT.lib`` and
  ``tsu_FF.lib``, each written from the final layout and its extracted
  parasitics in a session with only that corner loaded, with the kit's LVT
  and SLVT NLDM libraries and the SRAM's typical view at every corner.
* The clock insertion inside the block is in the arcs. Time ``clk_core`` and
  ``clk_axi`` as propagated clocks up to the block's pins and add no latency
  for the inside. The min and max clock-tree-path arcs give the nominal
  insertion to the earliest and the latest register, for balancing the chip's
  tree.
* The block's derates are in the model: 0.95 early and 1.05 late on cells
  and wires, 0.90 and 1.10 on the SRAM, in the setup and hold checks of the
  inputs and in the clock-to-output arcs. Do not derate the instance again.
  The model writer leaves the derates out of the clock-to-output arcs, so the
  views step scales each output's arcs by the ratio of its derated to its
  nominal arrival, measured on the block. Each clock-to-output arc has two
  groups; the one with ``sdf_cond "1'b1"`` holds the early times.
* The model takes no credit for clock path that the block shares with the
  chip's capture registers, so outputs read up to about 21 ps less slack than
  the block's own budgets give.
* Each data input's capacitance range runs from the pins of its cells alone
  (early) to the total with its internal wire (late); the clock pins keep
  their total. A driver is therefore timed fast into a long internal wire for
  hold, and hold at such an input reads pessimistic: by up to 44 ps at SS on
  ``scan_in[3]`` to ``scan_in[6]``, which in a top show hold misses that the
  block does not have. Time those ports flat from the netlist and SPEF before
  padding them.
* The tables cover input transitions from 0 to 320 ps and the total
  capacitance on each output, starting at the pin's own capacitance (its
  internal wire, 55.6 fF on ``scan_out[14]``), so the chip's timer must add
  the output pin's capacitance to the load, as OpenSTA does. The block was
  signed off with ``BUFx2_ASAP7_75t_L`` driving its inputs and 4 fF on its
  outputs; no driving cell is built into the models.

The SRAMs (``fakeram_256x64``) have a typical Liberty only, which every corner
of the views takes, so paths into and out of the SRAMs, the power and the IR
drop are estimates.

Latency
=======

The 18-cycle hit latency is that of a sample that waits behind no earlier
sample, as "Kemnay-TSU interface", section Latency and throughput, defines it.
Isolated hits return after 17 cycles. At three lanes, isotropic hits offered
in every cycle queue for the walker and most of them return after 18 or 19
cycles. The address stage should size its tag and credit budget for the
loaded figure.

Revision B0
===========

B0 is a metal-only respin of A0. It adds a reuse-aware conflict stall and the
sticky STATUS.CONFLICT_SEEN bit by rewiring spare cells that A0 already
placed. No cell is added or moved, and every layer up to and including M1 is
identical to A0, which the layer XOR shows. The outline, pins and cell
placement are the same in both revisions, so B0 can replace A0 without any
change to the chip floorplan or to the connections at its pins. Only scan
chain 7 changes (section Scan), so the tester needs the B0 patterns.

Derivative tsu_l4
=================

``tsu_l4`` is the function of revision B0 at four lanes in a longer strip of
the same height: die 354.51 x 90.18 um (core 350.19 x 85.86 um), against
347.49 x 90.18 um for A0 and B0. Its pins keep A0's edges, sides and layers,
placed by the same rule over the longer edges, so the chip floorplan takes a
new slot for it; it is not a drop-in replacement for A0 or B0. Its clocks, resets,
modes, port budgets and registers are those of B0, and its scan chains
follow the same rule: chains 0 to 14 hold 571 or 572 clk_core flops, chain 15
the 584 clk_axi flops, so a pattern shifts for 584 cycles. Its own chain
table is ``handoff/scan_chains_tsu_l4.txt`` and its spare map
``handoff/spare_map_tsu_l4.txt``.

``make views`` writes its views into ``build/views/tsu_l4/`` under its own
name, so that they cannot be taken for those of A0 or B0: ``tsu_l4.gds``,
``tsu_l4.lef``, ``tsu_l4_SS.lib``, ``tsu_l4_TT.lib``, ``tsu_l4_FF.lib``,
``tsu_l4.v``, ``tsu_l4_sim.v``, ``tsu_l4.spef``, ``tsu_l4_func.sdc`` and
``tsu_l4_shift.sdc``. The cell inside is ``tsu`` in every revision, so a chip
that holds more than one revision renames it. The models contain what those of
A0 and B0 contain (section Hand-off views). ``make views-check`` passed on
them at SS, TT and FF: setup within +1.1 ps of the block's port slack, hold
never above it, and hold at the scan inputs up to 12.1 ps pessimistic at SS.

Clock insertion at the registers of the present layout (``make checks
CHECK_STAGE=l4``) is about 290 ps (late, SS) and 152 ps (early, FF) on
clk_core and 276 and 144 ps on clk_axi, with the SRAMs clocked 17.9 ps ahead of
the registers on average.

Latency at four lanes: an isotropic hit with nothing ahead returns after
16 cycles, and isotropic hits offered in every cycle do not queue. A sample
behind a multi-probe sample waits one cycle for each probe that the walker
still has to take; an isotropic hit behind an 8-probe sample returns after
23 cycles ("Kemnay-TSU interface", section Latency and throughput).

Throughput: four lanes filter one isotropic hit a cycle, 1,188 million
samples a second, but one sampler does not sustain a full-screen 4K120 layer
(995 million) in 16 x 16 pixel tiles: 980 million with an L1 that answers at
once, 866 million with 16 cycles of L1 latency and 761 million with 32 (run
record "Run 17: a full 4K frame through the RTL"). Larger screen tiles help:
32 x 32 tiles meet the layer with the fastest L1 and 64 x 64 tiles up to 16
cycles of L1 latency. The chip should plan for that rate or for a traversal
in larger tiles.

Derivative tsu_l4p
==================

``tsu_l4p`` is ``tsu_l4`` with a front end that looks tiles up ahead of the
walker. Its outline is a 4:1 strip of its own: die 382.644 x 99.090 um (core
378.324 x 94.770 um), taller than A0, B0 and ``tsu_l4``, so the chip
floorplan takes a new slot for it. Its pins keep A0's edges, sides and
layers over the new edge lengths. Its clocks, resets, modes, port budgets
and registers are those of B0. What differs at the ports (early fill
requests, the fill request sequence and COUNT_MISSES, fill_ready held low for
at most 4 cycles with fill_valid high, the INVALIDATE outcome, lower conflict
counts and the latency) is given in "Kemnay-TSU interface", section Fills
ahead (tsu_l4p). The L1 side sees the same link contract: one fill
outstanding, 12 beats in order.

Its scan chains follow the same rule, with every chain starting and ending
at a flop within 20 um of its scan ports: chains 0 to 14 hold 681 or 682
clk_core flops and chain 15 the 584 clk_axi flops, so a pattern shifts for
682 cycles. Its chain table is ``handoff/scan_chains_tsu_l4p.txt`` and its
spare map ``handoff/spare_map_tsu_l4p.txt``.

``make views`` writes its views into ``build/views/tsu_l4p/`` under its own
name: ``tsu_l4p.gds``, ``tsu_l4p.lef``, ``tsu_l4p_SS.lib``,
``tsu_l4p_TT.lib``, ``tsu_l4p_FF.lib``, ``tsu_l4p.v``, ``tsu_l4p_sim.v``,
``tsu_l4p.spef``, ``tsu_l4p_func.sdc`` and ``tsu_l4p_shift.sdc``, each with
the cell ``tsu``. ``make views-check`` passed on them at SS, TT and FF:
setup within +2.2 ps of the block's port slack and hold never above it. Because
the chains end beside their ports, hold at the scan inputs reads at most
0.7 ps pessimistic at SS. Hold at the AXI4-Lite inputs reads up to 17.5 ps
pessimistic (run record "Run 34: B0 signed off, multipliers synthesized
apart").

Clock insertion at the registers of the present layout (``make checks
CHECK_STAGE=l4p``) is about 323 ps (late, SS) and 165 ps (early, FF) on
clk_core and 344 and 173 ps on clk_axi, which meets clk_core at the transfer
registers within 17.4 ps late and 5.0 ps early, with the SRAMs clocked about
15 ps ahead of the registers.

Throughput: in a full 4K frame of 16 x 16 pixel tiles one sampler filters
1,070 million samples a second, 107.5% of a full-screen 4K120 layer, with an
L1 latency of up to 32 cycles, and 966 million (97.0%) at 64 (run record
"Run 23: a full 4K frame with fills ahead (tsu_l4p)"). An isotropic hit with
nothing ahead returns after 18 cycles.

Derivative tsu_l4p_lp
=====================

``tsu_l4p_lp`` is ``tsu_l4p`` at lower power, and replaces it in the chip
without a change to the chip's floorplan, wiring or test program. Its ports
carry the same values as ``tsu_l4p``'s at every clk_core edge (the port
comparison of the specification, section Derivative tsu_l4p_lp), its outline,
pins, layers and pin shapes are ``tsu_l4p``'s, and its abstract differs from
``tsu_l4p``'s only in its name (``make abstract-check-l4p-lp``). Its clocks,
resets, modes, port budgets, registers and scan ports are those of
``tsu_l4p``. Each SRAM is clocked through a gate of its own and 47 more
register gates sit in the front end, all opened by scan_en in shift, so a
pattern shifts as in ``tsu_l4p``: chains 0 to 14 hold 681 or 682 clk_core
flops and chain 15 the 584 clk_axi flops (chain table
``handoff/scan_chains_tsu_l4p_lp.txt``, spare map
``handoff/spare_map_tsu_l4p_lp.txt``).

In the workload run of the testbench it takes 77.0 mW against 115.0 mW: the
SRAMs 53.4 mW, 42.0 mW of it the limits' addition, and the standard cells
23.6 mW (run record "Run 27: tsu_l4p_lp, power recovery"). Most of the saving
is at the SRAM clock pins, which the SRAM Liberty charges at every edge; an
SRAM model that stops its own clock while disabled would show part of it
without the gates. The chip's power grid budget for this slot can be taken
from these figures, which are estimates since the SRAM Liberty is typical
only.

``make views`` writes its views into ``build/views/tsu_l4p_lp/`` under its
own name (``tsu_l4p_lp.gds``, ``tsu_l4p_lp.lef``, ``tsu_l4p_lp_SS.lib`` and so
on, as for ``tsu_l4p``), each with the cell ``tsu``.

Speed grade tsu_l4p_lp_hs
=========================

``tsu_l4p_lp_hs`` is ``tsu_l4p_lp`` closed at the clock of the GPU's faster
speed grade. Its ports carry the same values as ``tsu_l4p``'s at every
clk_core edge (``make compare-l4p-lp-hs`` compares every output at every edge
of the twelve bench runs), and its outline, pins and macro positions are
``tsu_l4p``'s, so it takes the slot of ``tsu_l4p_lp`` in the chip floorplan.
For integration only its clocks differ. clk_core runs at 1.30 GHz
(769.2 ps) and clk_axi at 650 MHz (1538.4 ps) in functional mode, clk_axi
still divided from clk_core outside the block with the rising edges aligned
at the pins (section Clocks). Scan shift stays at 200 MHz (5 ns).

The port budgets of section Port timing hold unchanged. They stand for the
neighbours' logic and wire, which a faster clock does not shorten, so the
neighbours keep their 340, 380, 420 and 840 ps, and the block's own share
of every port path shrinks by the 72.5 ps that the period loses (145 ps on
clk_axi). At res_ready the block has 349.2 ps of the cycle, less the clock
uncertainty. The test ports stay at 30% of their clock's period.

Resets, modes, registers, protocols, scan ports, power pins and the abstract
(``make abstract-check-l4p-lp-hs``) are those of ``tsu_l4p_lp``. The clock
reaches the registers of the present layout at a mean of 355.9 ps late at SS
and 179.4 ps early at FF, about 17 ps later than in ``tsu_l4p_lp``, so balance the chip's tree to
the revision's own Liberty. Its lanes hold more flops, so the tester's chains
are longer: the longest takes 731 shift cycles a pattern, and the chain table
is ``handoff/scan_chains_tsu_l4p_lp_hs.txt`` with the spare map beside it.
It takes 80.64 mW in the workload run. ``make views`` writes its views into ``build/views/tsu_l4p_lp_hs/``
under its own name (``tsu_l4p_lp_hs.gds``, ``tsu_l4p_lp_hs.lef``,
``tsu_l4p_lp_hs_SS.lib`` and so on, as for ``tsu_l4p``), each with the cell
``tsu``. Time the chip with its own Liberty and constraints, which carry the
new clocks.

Throughput: a frame takes the cycles of ``tsu_l4p`` at the faster clock, so
in 16 x 16 pixel tiles one sampler filters 1,171 million samples a second
(117.7% of a full-screen 4K120 layer) with an L1 latency of up to 32 cycles
(the cycles of the runs in ``runs/perf_4k.txt`` at 1.30 GHz, which
``make perf`` now also states in a section of its own).

Derivative tsu_l4p_lp_hs_ar
===========================

``tsu_l4p_lp_hs_ar`` is ``tsu_l4p_lp_hs`` in a smaller outline, 10% below
the die of ``tsu_l4p``. Its die is 368.982 x 92.340 um (34,071.8 um2) and its
core 364.662 x 88.020 um, with the same margin of 2.16 um. It fits the
smaller sampler slot of the chip and is not a drop-in replacement for
``tsu_l4p`` or its other derivatives.

Every port keeps the edge and layer that it has in ``tsu_l4p``, and on each
edge and layer the pins keep ``tsu_l4p``'s order. Their positions move with
the shorter edges, so the abstract differs from that of ``tsu_l4p``
(``make abstract-check-l4p-lp-hs-ar``). North and south spans run along x
from the die's west edge, and west spans along y from its south edge, in um.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 31 31

   * - Edge
     - Layer
     - Pins
     - Span
     - Span in ``tsu_l4p``
   * - north
     - M5
     - 250
     - 99.072 to 269.976
     - 99.072 to 283.608
   * - north
     - M7
     - 166
     - 99.072 to 269.920
     - 99.072 to 283.552
   * - south
     - M5
     - 31
     - 154.560 to 157.464
     - 161.376 to 164.280
   * - south
     - M7
     - 23
     - 154.560 to 157.408
     - 161.408 to 164.256
   * - west
     - M4
     - 85
     - 2.208 to 46.872
     - 2.208 to 53.496
   * - west
     - M6
     - 59
     - 2.176 to 46.944
     - 2.176 to 53.792

The request and fill pins still lie over the chroma pairs and the control
gap, and the result pins at mid-length. The west pins stay below the SRAM
row, whose lower edge is now at 48.14 um.

Nothing else differs from ``tsu_l4p_lp_hs``. The clocks (clk_core 769.2 ps,
clk_axi 1538.4 ps, scan shift 5 ns), the port budgets, resets, modes,
registers, protocols, scan ports and power pins are the same, and the ports
carry the same values as those of ``tsu_l4p`` at every clk_core edge. The
hand-off views are named for the revision (``tsu_l4p_lp_hs_ar.gds``,
``tsu_l4p_lp_hs_ar.lef``, ``tsu_l4p_lp_hs_ar_SS.lib`` and so on, as for
``tsu_l4p``), each with the cell ``tsu``. Time the chip with the revision's
own Liberty and constraints, since its clock insertion follows its own
layout. Measured on the signed-off layout (``make checks
CHECK_STAGE=l4p-lp-hs-ar``, run ``rec_tsu_l4p_lp_hs_ar``), clk_core reaches
the registers at a mean of 391.4 ps late at SS and 200.9 ps early at FF,
35.5 ps later at SS than in ``tsu_l4p_lp_hs``, with a spread of 38.2 ps.
clk_axi matches it within 20.5 ps at the transfer registers. The longest scan chain
keeps 731 flops, and the power in the workload run is 80.53 mW.
