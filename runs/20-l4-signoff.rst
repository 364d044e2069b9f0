============================
Run 20: tsu_l4 sign-off
============================

Two sign-off runs of the derivative ``tsu_l4`` (configuration
``signoff/tsu_l4.toml``, its own locked limits and the body shared with A0
and B0).

l4-1: hold at one input port
============================

The first full layout (tag store and fill staging in a region below the gap,
run record "Run 19: the derivative's outline", trial E5) failed two checks:

.. code-block:: text

   fail hold/func/FF: -0.000578 ns (at least 0), req_data[40] to u_front.u_request.spare_data[40]$_DFFE_PP_/D; 1 of 19259 endpoints miss, by 0.000578 ns in all
   SIGNOFF FAIL tsu_l4 (not signed off): 27 passed; failed: slack, record

The record check only asked for a first run with ``--record``. The hold miss
is on a register fed straight from an input port, which the placement stage
leaves without a port buffer. The router had repaired hold to +6.1 ps on its
own extraction, so sign-off read this path 6.7 ps tighter. Both take the
port's input delay from the mean clock arrival of a reference register that
each timer picks for itself, and a different pick is the likely cause; it was
not traced further. The fix is a
scripted hold ECO stage on the routed database (``flow/eco_hold.tcl``, stage
``eco`` between routing and fill): every register fed from an input port with
less than 15 ps of hold slack at the fast corner gets a hold buffer before its
data pin, the new cells are legalized with every other cell locked, and only
the nets that they cut are routed again. On the final layout it padded 82
registers and rerouted 166 nets, with no router violation.

The same layout missed the spare rule (542 flops more than 20 um from an
island, in the floorplan check): the islands that the grid put inside the
region were pushed out of it by legalization. Islands inside a region now
join its group.

l4-2: SIGNOFF PASS
==================

The layout of trial E16 with the hold ECO (``make l4-finish``), ``signoff run
signoff/tsu_l4.toml --record``:

.. code-block:: text

   SIGNOFF PASS tsu_l4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_throughput_pct=100 bench_hit_latency_cycles=16 synth_cells=46273 die_area_um2=31970
   core_area_um2=30067 cell_area_um2=8054.8 power_mw=92.842 setup_slack_ns=0.019252 hold_slack_ns=0.005265

The run wrote the derivative's rows into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - tsu_l4
     - A0 (release 1.0.1)
   * - setup, clk_core at SS
     - +19.3 ps
     - +28.9 ps
   * - hold at FF
     - +5.3 ps
     - +3.1 ps
   * - scan shift setup at SS
     - +2.874 ns
     - +2.822 ns
   * - placed cells
     - 52,352
     - 50,989
   * - cell area, utilization
     - 8,054.8 um2, 55.2%
     - 7,780.5 um2, 55.4%
   * - die
     - 354.51 x 90.18 um, 31,969.7 um2
     - 347.49 x 90.18 um, 31,336.6 um2
   * - power, workload at TT
     - 92.84 mW
     - 92.64 mW
   * - static IR drop
     - 1.56% (VDD), 1.14% (VSS)
     - 1.37%
   * - mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - router and deck violations
     - 0, 0
     - 0, 0

The own checks on the final layout (``make checks CHECK_STAGE=l4``,
``make check-floorplan-l4``): scan shift 16 of 16 chains with the committed
chain table, four-state start 0 of 9 outputs and 0 of 5 registers unknown,
SLVT 20.8% of cells, clk_axi within 9.0 ps of clk_core (limit 30), every
spare gate type within 17.0 um of every flop, spare gates 2.13% of the routed
cell area, every floorplan and chain rule. ``make l4-equiv`` proves the final
netlist equal to the RTL at four lanes.

Mutants: the two survivors of 30 are mutant 21, ``advance_on_conflict`` stuck
at 0 in the issue stage (B0's mutant 23, which ``make proof-mutant23`` proves
changes no output at two, three and four lanes), and mutant 24, a luma bank's
hit stuck at 0, which only repeats a bank read of a word already held (as
B0's mutant 26, run record "Run 13: surviving mutants"). The testbench is
locked for this release, so neither gets a new test here; the test that
would catch mutant 24 counts bank reads against the reuse registers' hits
over a directed run of repeated quads.
