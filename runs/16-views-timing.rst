==================================================
Run 16: Liberty views that time as the block
==================================================

Release 1.0 listed a miss of its own views check: the Liberty models of A0
and B0 read up to 8.4 ps more port slack than the block on the request, fill
and result outputs at SS, and up to 11.6 ps (setup) and 10.4 ps (hold) on
the scan ports, against the check's tolerance of 5 ps. This run found the
cause, mended the model, and ran ``make views views-check`` on the final A0
and B0 layouts of release 1.0 (no layout stage was run).

Cause
=====

The worst port, ``scan_out[14]`` at SS, was read side by side in the block
(timed flat on the final layout with its extracted parasitics and the
functional SDC) and in the small top that reads the model:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Setup, ps
     - block
     - model before
     - model after
   * - clock port, BUFx2 driver
     - 4.09
     - 3.95
     - 3.95
   * - clock insertion to the launching register, late (x 1.05)
     - 267.78
     - in the arc
     - in the arc
   * - launching register to the port
     - 234.59
     - arc 478.41
     - arc 502.33
   * - arrival
     - 506.46
     - 482.36
     - 506.28
   * - budget reference (early arrival of the reference register)
     - 238.02
     - 238.02
     - 238.02
   * - clock reconvergence pessimism credit
     - +12.46
     - 0
     - 0
   * - slack
     - 308.21
     - 319.85 (+11.6)
     - 295.93 (-12.3)

The model's arc, 478.41 ps, equals the timer's nominal arrival at that port
(474.77 ps less the port driver), not the derated one. Across all 135 timed
outputs the block's derated arrival is exactly 1.0500 (late) and 0.9500
(early) times the nominal one. The router's model writer puts the derates of
the SDC into the check arcs of the inputs but writes every clock-to-output
arc at nominal delay, the clock tree inside it included, so a top that does
not derate the block launched every output 5% early over its whole path
(about 268 ps of tree and 207 ps of data here). The block takes back part of
that as reconvergence credit against the register that the port budgets
count from: 12.5 ps where the two share two tree buffers, 20.8 ps on the AXI
clock, where they share six. That is why the AXI outputs seemed to agree.

A minimal case showed the same: two clock buffers, one flop and an inverter,
written with and without a 5% derate, give identical clock-to-output arcs and
different check arcs. The open timer's model writer, tried as a stand-in,
also ignores the derate and writes no early and late tables at all, so it was
not used.

Not the cause, each checked: the derates of the views SDC against the
functional one (identical), propagated against ideal clocks at the top, the
budget reference (the top's offset equals the block's reference arrival) and
the 4 fF output load.

With the outputs mended, one smaller fault showed on the inputs: hold at
``scan_in[13]`` read 5.19 ps optimistic at TT. That input reaches its first
buffer through a 12 fF, 1.55 kOhm wire, which the writer lumps into one pin
capacitance; the top's BUFx2 driver takes 21.12 ps into the lumped load and
14.99 ps into the real RC. Other scan inputs with similar wires read 3 to
4.7 ps optimistic.

Fix
===

Both in how the model is written (the views step of the layout scripts):

* The clock-to-output delay tables are scaled, port by port, by the ratio of
  that port's derated to its nominal arrival, measured in the same session:
  the late tables by the late ratio and the early ones (those with an
  ``sdf_cond``) by the early ratio. Transitions, checks and the clock-tree
  arcs are left as written. Any other kind of delay arc, or an output with no
  measured arrival, stops the step without writing a model; both stops were
  seen on a bad input.
* The low end of each data input's capacitance range is the sum of the pin
  capacitances of its cells, measured at the model's corner, without the
  wire; the high end stays the writer's total. The open timer takes the low
  end for the driver's early delay, so hold at an input can only read
  pessimistic. The clock pins keep the writer's range, since their low end
  sets the capture edge of every input setup check; their wires are 0.18 and
  0.37 fF.

Result
======

Worst excess of the view's port slack over the block's, setup / hold, in ps
(a negative figure: the view is pessimistic on every port of the group).
``make views-check``, views of the final layouts of release 1.0:

.. list-table::
   :header-rows: 1
   :widths: 10 10 16 16 16 16 16

   * - rev
     - corner
     - request
     - fill
     - results
     - AXI4-Lite
     - test
   * - A0
     - SS
     - +0.4 / -0.7
     - +0.8 / -0.9
     - -3.0 / -0.4
     - +0.5 / -1.0
     - +0.9 / -10.7
   * - A0
     - TT
     - +0.3 / -0.5
     - +0.4 / -0.5
     - -1.7 / -0.3
     - +0.3 / -0.7
     - +0.3 / -6.3
   * - A0
     - FF
     - +0.2 / -0.3
     - +0.3 / -0.3
     - -2.4 / -0.2
     - +0.2 / -0.5
     - -0.3 / -4.6

B0 agrees with A0 to 0.1 ps. Before the fix A0 read +8.4 / +6.1 (request),
+7.9 / +6.3 (results) and +11.6 / +10.4 (test) at SS. ``make
views-check-bad`` still fails each of its three checks on its bad input. The
two listed misses of the views check are removed.

What stays weak, and is written into the integration notes: hold at inputs
with a long internal wire now reads up to 44 ps pessimistic at SS
(``scan_in[3]`` to ``scan_in[6]``), so a top sees hold misses there that the
block does not have; outputs read up to about 21 ps pessimistic, the
reconvergence credit that a model cannot carry; ``scan_out[14]`` leaves the
block with a transition of 377 to 423 ps at SS, above the model's 320 ps
table.
