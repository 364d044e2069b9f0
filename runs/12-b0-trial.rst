==========================
Run 12: trial B0 run
==========================

The B0 edit was tried on the routed and filled three-lane A0 database of run
full7 (``make finish``, then ``make b0-rtl b0-eco b0-gds b0-xor b0-scan
b0-equiv bench-b0``), before A0 is called signed off. B0 fits: the edit uses
placed spare cells only, every layer up to and including M1 is unchanged, the
B0 netlist is proved equal to the patched RTL, and timing holds. B0's own
sign-off configuration and its sign-off run are not part of this trial.

Edit
====

``flow/eco_b0.tcl`` found every net by its kept name or its driver and every
spare by its distance, and rewired 66 pins of 20 spare gates and the issue
island's spare scan flop (``build/tsu/reports/b0_edits.rpt``):

.. code-block:: text

   eco_b0: flag flop spare_0_flop, 9.1 um from the conflict OR _060844_
   eco_b0: clock leaf clknet_leaf_78_clk_core, 14 flops, nearest 1.7 um
   eco_b0: spliced into the chain from scan_in[7], ahead of u_front.u_issue.issue_y0\[1\]$_DFFE_PP_ (position 199), 1.7 um away
   eco_b0: bank 3 hit NOR       spare_0_NOR2x1_1_2          11.9 um from _050539_, _050540_, _060844_
   eco_b0: bank 3 conflict AND  spare_66_AND2x2_0_6         12.2 um from _060841_, _060844_
   eco_b0: read off OR          spare_37_OR2x2_0_7          13.9 um from u_axi_reset_sync.u_reset_select, u_regs_axi.axi_rdata\[2\]$_SDFFE_PP0P_
   eco: 129480 cells unchanged in master and place after routing
   eco: 51 nets unrouted ...
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 slew, 0 capacitance and 0 fanout violations

Every spare gate lies within 18.2 um of the logic it joins. Two taps run far,
the STATUS write strobe from the register block (about 180 um) and the flag to
the AXI read logic (about 190 um). Each is repeated by two spare buffers.
Without them the flag's output slew was 384 ps against a limit of 320 ps.

Checks
======

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - layer XOR against A0 (``make b0-xor``)
     - PASS. All 19 base layers up to and including M1 (well, fin, gate,
       active, implants, LIG, LISD, V0, M1, threshold and boundary layers)
       are identical. M2 to M7 and V1 to V6 changed, the most on M6
       (14.8 um2).
   * - equivalence of the B0 netlist with the B0 RTL (``make b0-equiv``)
     - EQUIVALENT, exit 0, proof certificate accepted, in about 30 s
   * - scan shift through every chain of the B0 netlist (``make b0-scan``)
     - PASS 16 of 16, chain 7 now 561 flops long
   * - B0 testbench runs (``make bench-b0``)
     - 12 of 12 pass; workload throughput 100.04%, hit latency 17 cycles
   * - router DRC after the ECO
     - 0 violations

Timing
======

The ECO stage timed the B0 database with the router's extraction at SS and FF,
under the functional constraints (the layout constraints' 60 ps reserve
through the conflict OR dropped). The sign-off command did not run on B0.

.. list-table::
   :header-rows: 1

   * - Path
     - Setup at SS
     - Hold at FF
   * - worst of the design
     - +20.3 ps (as A0)
     - +6.2 ps (as A0)
   * - bank 0 conflict term into the advance
     - +102.0 ps
     - +93.9 ps
   * - bank 1
     - +109.3 ps
     - +96.5 ps
   * - bank 2
     - +89.0 ps
     - +93.4 ps
   * - bank 3 (worst)
     - +68.1 ps
     - +94.9 ps
   * - flag D
     - +429.0 ps
     - +29.0 ps
   * - axi_rdata[2] D
     - +434.0 ps
     - +50.9 ps

On bank 3 the A0 hit margin was 163.5 ps (B0 margin script), and B0 leaves
68.1 ps, so the two spare gates and their wires took 95.4 ps, within the 50 to
100 ps that review finding R6 allowed for.

What the trial found
====================

* The first patch ORed the flag into the read data register's D input, after
  the register's synchronous reset. A STATUS read that fired in the edge at
  which the AXI reset acts then left axi_rdata[2] at 1 while axi_rvalid was 0,
  which the interface forbids. The B0 testbench runs caught it (``axi_rdata
  00000004 while axi_rvalid is low``). The edit now masks the flag with the
  synchronized AXI reset through one more spare OR2, and the patch puts the
  flag into the read multiplexer. The specification, section Revision B0,
  gives the mask.
* With the synthesis stages of either the A0 or the B0 RTL as hints, the
  equivalence checker ended undecided after 514 to 1,663 s. Hints built from
  both, up to the first stage that they do not share, gave the proof.

Not run: the sign-off command on B0 (its configuration ``tsu_b0`` comes with
the B0 release), a four-state simulation of the B0 netlist, and the floorplan
check on B0, whose chain-length rule (lengths within one flop) the spliced
flop breaks by design (561 against 559).
