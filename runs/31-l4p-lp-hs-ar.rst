===========================================================
Run 31: tsu_l4p_lp_hs_ar, the speed grade in a smaller slot
===========================================================

``tsu_l4p_lp_hs_ar`` is ``tsu_l4p_lp_hs``'s RTL, its files unchanged, in a
core of 326 rows by 6,753 sites (364.662 x 88.020 um) and a die of
368.982 x 92.340 um (34,071.8 um2, width over height 4.00), against the
speed grade's 37,916.2 um2. Clocks, port budgets and the power goal are the
speed grade's. Every figure below names the layout or run that gave it.
Trial layouts ran the whole flow at eight threads unless the text says
otherwise. Failing endpoints by class come from
``scripts/endpoint_classes.tcl`` on the clock tree stage's database (wires
estimated from the placement), overflow by place from
``scripts/overflow_places.py`` on the routing stage's congestion report after
repair, and power from the sign-off command's power check in the workload run
on the routing stage's DEF.

Arrangements of the SRAM row
============================

The speed grade's 8 tracks of overflow lay over the probe queue's second SRAM,
where the fill's write data cross the SRAM row on M6. In the new core the
control gap falls from 87.7 to 74.0 um, so the open channel beside the queue
pair falls from 39.2 to 25.6 um, and the south band from 52.8 to 46.0 um.
Three arrangements were placed and routed in the new outline, each from the
same netlist with the speed grade's settings:

``ar-tA``
   The speed grade's arrangement: three bank pairs flush with each end, the
   queue pair against the west side of the control gap.
``ar-tC1``
   The queue pair against the east side of the gap, beside the bank pairs
   C2 C3, with the open channel to its west.
``ar-tB``
   A band of 16 standard-cell rows (4.32 um) between the SRAM row and the
   north edge, as a lengthwise channel for the request and fill buses. The
   row and the west pins move down by that much (pin table with its top at
   42.744 um).

.. list-table::
   :header-rows: 1
   :widths: 12 22 18 14 14 12

   * - Layout
     - Failing at the clock tree, worst (ps)
     - Overflow after repair (tracks)
     - Router's setup after routing (ps)
     - Router's hold (ps)
     - power_mw
   * - ``ar-tA``
     - 36, -34.0 (filter 28, lanes 5, gate enables 3)
     - 11 (9 over the queue's second SRAM)
     - +27.4
     - +6.3
     - 80.549
   * - ``ar-tC1``
     - 5, -14.9 (filter 3, gate enables 2)
     - 20 (11 over chroma bank C1, 7 at the gap's north mouth)
     - +18.1
     - +6.1
     - 80.822
   * - ``ar-tB``
     - 191, -69.1 (lanes 100, filter 77, gate enables 7)
     - 8 (4 over the queue's second SRAM)
     - +16.5
     - +6.1
     - 80.806

The north band took 4.32 um from a south band that had already lost 6.8 um,
and the lanes and the filter, which sit there, lost 35 ps to it. Moving the
queue pair east put the fill's write data over C1 and the gap's mouth instead
of over the queue, with more overflow. ``ar-tA`` kept the least power, the
best slack after routing and a place for its overflow that one layer decides,
so the outline was fixed with the speed grade's arrangement.

.. image:: ../doc/images/tsu_l4p_lp_hs_ar_floorplan.png
   :alt: tsu_l4p_lp_hs_ar's final layout by unit, the SRAM row with the probe queue pair against the west side of the control gap
   :width: 90%

The signed-off layout by unit (``make images``), with the queue pair Q0 Q1
against the west side of the gap and the open channel between Q1 and C2.

Global-route reserves
=====================

The overflow of ``ar-tA`` is horizontal and lies over an SRAM, where only M6
runs lengthwise. Of the 94 nets through the overflowing edges, 33 are the
fill's write data, each driving ``wd_in`` of three banks across the row (for
example bit 31 to L5, L1 and C1), and 9 join the queue SRAMs' pins.
The routing stage was run again on ``ar-tA``'s clock tree database:

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 14 14

   * - Reserves (share of tracks kept from the global route)
     - Overflow after repair
     - Router's setup (ps)
     - Router's hold (ps)
     - Detailed-route violations
   * - 0.25, M6 0.15 (the speed grade's)
     - 11
     - +27.4
     - +6.3
     - 0
   * - 0.25, M6 0.10
     - 3
     - +21.0
     - +6.1
     - 0
   * - 0.25, M6 0.05
     - 3 (the same route: M6 keeps 8 tracks a gcell either way)
     - +21.0
     - +6.1
     - 0
   * - 0.20, M6 0.10
     - 1
     - +21.9
     - +6.0
     - 0

M6 at 0.10 took the queue SRAM's overflow away and left two edges at the
gap's north mouth and one beside L0's pins, one track over each. Every other
layer at 0.20 took those and left one track over the queue's second SRAM at
its east edge. The revision keeps 0.20 with M6 at 0.10.

Clock structure
===============

The planned structure was built once on ``ar-tA``'s placed database
(trial ``ar-cts-trunk``, ``flow/cts_trunk.tcl`` with the setting
``CTS_STRUCTURE`` at ``trunk``) and compared with the tree builder's own tree
on the same placement (``ar-tA``). The trunk runs from the west clk_core pin
along y = 42.1 um, 6 um under the SRAM row, to a root at the middle of the
strip (x = 184.6 um), then a binary tree in x to eight taps 45.6 um apart,
six BUFx12 stages from the pin. The 929 registers and 140 register clock gates
on clk_core went to the tap of their region, and the builder made the local
trees with only the gate outputs and then the tap nets listed. The taps
arrived within 1.0 ps of each other at SS, but the local trees then differed
by 70 ps, because each is as slow as its slowest gated tree (the walker's two
gates have 219 and 254 ps below them). Nine delay buffers under the faster taps
brought the taps' register means within 5.2 ps and the tap arrivals within
1.6 ps. clk_axi kept the builder's tree.

Both trees after the routing stage, setup at SS and hold at FF with extracted
wires; path rows give skew (capture less launch clock, no derates) / OCV charge
/ slack in ps:

.. list-table::
   :header-rows: 1
   :widths: 44 22 22

   * - Figure
     - Builder's tree (``ar-tA``)
     - Planned trunk (``ar-cts-trunk``)
   * - worst setup path
     - -28.2 / 15.2 / +27.0
     - -36.1 / 27.4 / +11.5
   * - worst hold path
     - +7.0 / port path / +6.3
     - +7.4 / 10.5 / +6.1
   * - crossbar run, east luma side to the crossbar, setup
     - -1.2 / 15.6 / +231.9
     - -14.1 / 9.1 / +229.2
   * - L0 bank to the luma side, setup
     - -26.0 / 15.7 / +147.0
     - -22.6 / 27.0 / +148.8
   * - L7 bank to the luma side, setup
     - -12.0 / 15.2 / +106.0
     - -33.4 / 21.7 / +109.3
   * - L0 SRAM gate enable, setup
     - -117.7 / 11.3 / +196.1
     - -86.1 / 24.0 / +223.0
   * - L7 SRAM gate enable, setup
     - -106.2 / 11.8 / +311.2
     - -90.9 / 17.9 / +286.9
   * - crossbar run, hold
     - +12.2 / 8.9 / +52.6
     - +7.1 / 6.8 / +53.8
   * - L0 / L7 bank to the luma side, hold slack
     - +27.5 / +85.4
     - +68.7 / +63.2
   * - L0 / L7 SRAM gate enable, hold slack
     - +146.4 / +123.2
     - +127.8 / +105.3
   * - clock buffers, clk_core and clk_axi
     - 1,141 and 109 (174 um2)
     - 1,557 and 78 (385 um2)
   * - hold cells after the tree stage
     - 1,583
     - 1,839
   * - clock power / power_mw
     - 5.19 / 80.55
     - 9.02 / 84.21
   * - clk_core registers late at SS, mean / spread
     - 325.1 / 51.3
     - 466.2 / 35.5
   * - clk_axi against clk_core at the transfer registers
     - 24.1 (limit 30)
     - 37.9 (fails)
   * - worst hold at the SRAM inputs at FF
     - +6.4
     - +6.5

The trunk spreads the registers less, but not on the paths that decide.
Below its root about 310 ps of tree is shared by neither end of a path,
against about 170 ps beyond the builder's common points, so the OCV charge
grows on four of the five setup paths and on the worst one, whose slack falls
by 15.5 ps. Hold is equal within 0.2 ps. The trunk also takes 3.83 mW more
clock power, which puts the block over its 83.4 mW goal, and 141 ps more
insertion, for which clk_axi's delay chain at its pin needs 13 buffers and
then misses the 30 ps match at the transfer registers. The builder's tree is
kept. The named crossbar and far-bank paths keep over 100 ps of setup slack
and 27 ps of hold slack under either tree, so they do not limit this
revision. Neither trial layout was filled or signed off, and the trunk was
not tuned after its one build.

SRAM clock leads on the registers' mean (ps, late at SS / early at FF) and
the worst hold at each SRAM's inputs at FF on the same two routing-stage
databases (``scripts/sram_clock_table.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 20 20 14 20 14

   * - SRAM
     - Builder lead
     - Builder hold
     - Trunk lead
     - Trunk hold
   * - C0
     - 34.4 / 15.3
     - 11.8
     - 21.3 / 14.0
     - 8.9
   * - C1
     - 15.7 / 8.4
     - 18.2
     - 22.2 / 14.6
     - 7.7
   * - C2
     - 38.6 / 13.4
     - 11.6
     - 32.8 / 23.3
     - 8.7
   * - C3
     - 29.4 / 8.3
     - 13.9
     - 44.3 / 29.5
     - 30.1
   * - L0
     - 45.2 / 16.4
     - 12.5
     - 20.1 / 15.0
     - 8.2
   * - L1
     - 45.9 / 17.0
     - 15.6
     - 20.9 / 15.6
     - 7.2
   * - L2
     - 25.3 / 12.3
     - 7.3
     - 29.3 / 18.1
     - 6.7
   * - L3
     - 32.3 / 13.5
     - 13.6
     - 29.6 / 18.3
     - 12.6
   * - L4
     - 31.4 / 10.0
     - 14.7
     - 37.6 / 24.0
     - 15.9
   * - L5
     - 31.6 / 10.1
     - 12.0
     - 37.8 / 24.0
     - 15.9
   * - L6
     - 28.0 / 7.3
     - 18.7
     - 25.2 / 16.3
     - 6.5
   * - L7
     - 27.9 / 7.2
     - 22.2
     - 25.4 / 16.5
     - 7.0
   * - probe queue, high
     - 16.4 / 13.6
     - 7.5
     - 22.3 / 18.6
     - 9.4
   * - probe queue, low
     - 16.5 / 13.8
     - 6.4
     - 16.4 / 12.5
     - 8.7

Hold at the SRAM inputs
=======================

``ar-t1``, the full flow with the chosen arrangement and reserves, signed off
its slack with the worst hold at FF at an SRAM input (+2.6 ps,
``u_datapath.g_luma[7].u_bank.u_sram.u_ram/addr_in[2]`` from the issue's bank
address), although the router read +6.1 ps after routing. The hold ECO stage
now also pads every SRAM input whose hold the router reads under a margin
that the revision sets. At 10 ps it padded 39 inputs on ``ar-t1``'s routed
database (``ar-t1-sram``):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16

   * - Sign-off figure (slack, electrical and power checks)
     - ``ar-t1``
     - ``ar-t1-sram``
   * - setup at SS (ps)
     - +14.0
     - +14.0
   * - hold at FF, worst (ps)
     - +2.6 (SRAM input)
     - +3.0 (a register's scan input)
   * - hold at FF at the SRAM inputs (ps)
     - +2.6
     - +6.9
   * - power_mw
     - 80.529
     - 80.530

The revision keeps the margin. ``make l4p-lp-hs-ar-finish`` rebuilt
``ar-t1-sram``'s final DEF byte for byte, and that layout is the one signed off.

Sign-off
========

``signoff run signoff/tsu_l4p_lp_hs_ar.toml -j 10 --record`` on that layout
(run ``l4p-lp-hs-ar-2``, after ``l4p-lp-hs-ar-1`` on the same layout, which
passed every check but the record, since ``runs/signoff.csv`` had no row for
the revision yet)::

   SIGNOFF PASS tsu_l4p_lp_hs_ar: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_throughput_pct=100 bench_hit_latency_cycles=18 bench_layer_pct=107.25 synth_cells=63387 die_area_um2=34072 core_area_um2=32098 cell_area_um2=10840 wire_length_um=5.6452e+05 power_mw=80.53 period_ns=0.7692 setup_slack_ns=0.013953 hold_slack_ns=0.003005 timed_endpoints=47998 exceptions=12 excepted_endpoints=5242 max_delays_ns=5.8076

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - ``tsu_l4p_lp_hs`` (``l4p-lp-hs-1``)
     - ``tsu_l4p_lp_hs_ar`` (``l4p-lp-hs-ar-2``)
   * - die, um2
     - 37,916.2
     - 34,071.8
   * - core, um2
     - 35,853.8
     - 32,097.5
   * - utilization routed, cells and SRAMs
     - 58.2%
     - 64.8%
   * - placed cells
     - 73,134
     - 72,501
   * - standard-cell area, um2
     - 10,907
     - 10,840
   * - wire length, um
     - 563,033
     - 564,522
   * - setup at SS, ps
     - +28.1
     - +14.0 (``u_front.u_fill.fill_claim[1]``)
   * - hold at FF, ps
     - +0.5 (SRAM input)
     - +3.0 (a register's scan input), SRAM inputs +6.9
   * - power_mw
     - 80.64
     - 80.53
   * - clock power, mW
     - 5.28
     - 5.24
   * - IR drop
     - 1.17%
     - 1.65%
   * - global-route overflow after repair, tracks
     - 8
     - 1
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20 (the same survivor 8)

The setup path that binds is the fill's claim register from ``fill_valid``
and the probe queue's state, in the smaller gap. The IR drop rises with the
denser core on the same grid, and stays under half the 3% limit.

Own checks
==========

All on the final layout, from ``make checks CHECK_STAGE=l4p-lp-hs-ar`` and
the revision's other targets::

   scan_shift PASS 16/16
   scan_table PASS same_as_handoff/scan_chains_tsu_l4p_lp_hs_ar.txt
   xcheck PASS 0/9,0/5
   vt_mix PASS 11.0%
   clock_skew PASS 8.7ps
   spare_reach PASS 17.2um
   check_floorplan: ok    floorplan utilization 61.8% (61.7 +- 1)
   check_floorplan: ok    die 368.982 x 92.340 um, 34071.8 um2, ratio 3.996 (3.8 to 4.2)
   check_floorplan: ok    each chain starts and ends within 20.0 um of its scan ports
   check_floorplan: ok    spare gates 225.8 um2, 2.13% of 10604.9 um2 of cells
   check_floorplan: ok    0 flops farther than 20 um from an island, farthest 17.2 um
   PIN_ORDER PASS 614_pins_on_6_edge_layers
   compare_abstracts: PASS, size 368.982 x 92.340 um and 614 pins with 614 shapes equal
   same_rtl: PASS, design_l4p_lp_hs_ar.json names the 25 files of design_l4p_lp_hs.json
   equiv: the final netlist is equivalent to the RTL

The bad copies fail as they must: the pin-order check names req_data[64] and
req_data[50] swapped on north M5, the abstract check the moved req_valid,
and the port comparison's changed copy differs in 12 of 12 runs, while the
comparison itself finds every output equal to ``tsu_l4p``'s in all twelve.
The floorplan check's island beside the issue cluster first failed here,
because the cluster's centre falls on bank C2 (231.1, 64.0 um) and the
island was legalized beside it at 239.4 um. The check now takes such a centre
at the SRAM's nearer side, and reads the released revisions as before.

The views pass ``views-check`` (gds_lef, spef and timing, setup +2.3 ps and
hold -0.3 ps of the top against the block within the 5 ps tolerance).

SRAM clocks, from ``scripts/sram_clock_table.tcl`` on the final layout (the
router's extraction, ps): clk_core reaches the registers at a mean of
337.3 ps late at SS and 169.3 ps early at FF. The SRAM clock pins lead by
11.3 to 30.2 ps at SS and 6.2 to 14.7 ps at FF, and the worst hold at an
SRAM's inputs is 10.1 ps at FF (6.9 ps at sign-off).

Cell area by class
==================

``make cell-area-l4p-lp-hs-ar`` (``scripts/cell_area_classes.py``) on both
final layouts, um2:

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 14

   * - Class
     - ``tsu_l4p_lp_hs``
     - ``tsu_l4p_lp_hs_ar``
     - Difference
   * - registers
     - 4,212.99
     - 4,212.99
     - 0
   * - clock gates
     - 43.86
     - 43.86
     - 0
   * - logic from synthesis, with 500 tie cells
     - 5,569.79
     - 5,542.21
     - -27.58
   * - net repair, buffers at placement
     - 314.07
     - 270.31
     - -43.75
   * - setup repair, buffers, remapped and resized cells
     - 174.94
     - 192.95
     - +18.01
   * - hold buffers, clock tree stage and routing
     - 138.20
     - 126.06
     - -12.14
   * - hold buffers of the ECO stage (port-hold margin, and SRAM inputs in
       ``tsu_l4p_lp_hs_ar``)
     - 28.52 (489 cells)
     - 21.17 (324 and 39 cells)
     - -7.35
   * - clock tree, with clk_axi's delay chain
     - 172.71
     - 178.82
     - +6.11
   * - port and scan-out buffers
     - 16.53
     - 16.53
     - 0
   * - spares
     - 235.36
     - 235.36
     - 0
   * - standard cells (the sign-off cell area)
     - 10,906.99
     - 10,840.26
     - -66.73
   * - taps and endcaps, not in the cell area
     - 130.32
     - 118.62
     - -11.69

Net repair at placement took 44 um2 fewer buffers, and setup repair 18 um2
more, in the smaller gap. The total wire length stayed within 0.3% of the
speed grade's. Area was looked for in
the places that the table shows. The ECO stage's port-hold margin (25 ps)
pads 324 registers here; the hold slack of input ports at sign-off reads
21.3 ps at the least, but ``tsu_l4p_lp_hs`` missed by 0.3 ps with a 15 ps
margin, so the margin stays. Of the registers, 425 scan flops hold a
constant in every lane (about 155 um2 with their ties, in the speed grade's
RTL too), which only an RTL change could remove; the RTL is the speed grade's
and stays. Sizing off the critical paths cannot be told from the layout
alone, and was not examined further.

Power
=====

From the power document, section What the smaller outline changed, on the
runs ``release_tsu_l4p_lp_hs`` of release 1.4 and ``l4p-lp-hs-ar-1`` (the
same layout as ``l4p-lp-hs-ar-2``), mW:

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 14

   * - Part
     - ``tsu_l4p_lp_hs``
     - ``tsu_l4p_lp_hs_ar``
     - Difference
   * - data path
     - 14.195
     - 14.078
     - -0.117
   * - clock tree
     - 4.781
     - 4.714
     - -0.066
   * - hold buffers
     - 0.060
     - 0.058
     - -0.002
   * - front end
     - 15.867
     - 15.942
     - +0.075
   * - all other parts
     - 45.738
     - 45.738
     - 0
   * - power_mw
     - 80.640
     - 80.530
     - -0.110

The bench's run time
====================

The speed grade's bench, which is this revision's bench too, spends about
158 s in its twelve runs in the sign-off command, against 7.6 s for
``tsu_l4p_lp`` (runs ``l4p-lp-hs-1`` and ``l4p-lp-1``). The simulator's
warnings and profile show one cause. ``tree`` in ``rtl/l4p_lp_hs/tsu_lane.sv``
is one unpacked array of 12,348 bits a lane, written a bit at a time, whose
every adder level reads the level below. The simulator reports it as
UNOPTFLAT once a lane (the sign-off command builds with that warning off),
makes it a trigger of its active region, and so compares and copies the whole
array on every trigger evaluation: 338,368 array compares in the directed
run, 76 to 81% of its time under gprof and 86% of perf's samples. The
scheduler's pass counts stay near ``tsu_l4p_lp``'s (21,349 against 21,350
evaluations).

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Bench build (twelve runs, one thread each, side by side)
     - Run time
   * - ``tsu_l4p_lp``
     - 6.3 s
   * - ``tsu_l4p_lp_hs`` as released
     - 121.0 s
   * - scratch copy, ``tree`` marked for the simulator to split
     - 12.7 s
   * - scratch copy, one variable an adder level
     - 17.0 s

Both scratch copies changed ``tsu_lane.sv`` only, lost the warning and passed
all twelve runs. They were never synthesized, compared or signed off, and the
released RTL is unchanged, so the bench keeps its run time.

Open
====

- Global-route overflow after repair is 1 track, over the probe queue's
  second SRAM at its east edge, against none. Three arrangements of the row
  and two changes of the reserves were tried, and the fill's write data
  still cross the queue pair on M6, which keeps 8 tracks a gcell at any
  reserve from 0.10 down. The detailed router is clean.
- Setup at SS is +14.0 ps, half the speed grade's +28.1 ps.
- The planned clock trunk was built once and not tuned after the comparison.
- The power and SRAM hold figures rest on the typical-only SRAM Liberty.
- The bench runs about eight times slower than ``tsu_l4p_lp``'s for the
  reason above, which only an RTL change could remove.
- Everything that release 1.4 left open stays open.
