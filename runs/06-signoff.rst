=====================================
Run 06: first whole sign-off runs
=====================================

Three whole runs of the sign-off command judged the routed, filled GDS of the
full-size design in both modes at the slow, typical and fast corners. Each
run's misses led to the fixes below.

The first run (``full1``, all groups but function) failed four checks:

.. code-block:: text

   FAIL  structure  constant_output: axi_bresp[0], axi_bresp[1], axi_rresp[0], axi_rresp[1]
                    unread_input: axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1], ... and 50 more
   FAIL  crossings  reset/rst_core_n: rst_axi_n reaches u_regs_axi.g_weight_row[0].u_row_gate.u_icg.ENA,
                    which is no flip-flop ... and 1697 more
   FAIL  rtl        108 of 7695 registers' next states differ from the RTL: u_datapath.g_lane[0].u_lane.out_rgb[0] ...

* The constant responses and the unread address, data, strobe and reserved
  request bits are what the interface specifies. They are listed under
  ``[[allow]]`` with that reason.
* The reset synchronizers cleared their flops asynchronously, so the raw
  reset passed through the clear-to-output arc to every flop and clock-gate
  enable of its domain. The synchronizer now samples the port with two plain
  flops. The next run still failed, because synthesis built the scan bypass
  mux with a consensus term that the scan_mode case analysis cannot cut (an
  OA222 with rst_axi_n on two of its inputs). The bypass is now an AOI22 and an
  inverter of the kit, instantiated in the wrapper.
* The lane's product registers were an unpacked two-dimensional array, whose
  bits the RTL reader and synthesis named apart. A packed array keeps one
  name in both.

The second run (``full2``, every group) passed the above and failed three
more:

.. code-block:: text

   FAIL  slack    hold/func/FF: -0.000741 ns, u_front.u_fill.fill_wdata[200]/QN to
                  u_datapath.g_chroma[3].u_bank.u_sram.u_ram/wd_in[8]; 3 of 17547 endpoints miss
   FAIL  gatesim  synth/test=workload: fails from seed1, seed2, seed3, ones: ERROR [1] fill request for
                  line 379373b while every needed tile is cached

* The router's last hold repair on extracted wires used a 2 ps margin. It now
  uses 6 ps.
* With the plain synchronizers, a gate-level run from a random state holds
  random outputs for the first edges, before the reset has acted. The
  testbench judged the handshakes of those edges. It now judges none before
  the reset of that domain has acted.

The third run (``full3``, every group) gave SIGNOFF PASS. The synthesized
net of the synchronized core reset had then lost the name ``core_reset``,
which the floorplan check holds for the metal-only revision, because repair
removed the buffer that carried it. Each stage now names that net when it
saves its database. The fourth run (``full4``) judged the layout built with
that change, gave SIGNOFF PASS with the same figures, and is recorded in
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 167 s
   PASS  gatesim      24 of 24 items passed, 770 s
   PASS  mutants      2 of 2 items passed, 837 s
   figures: bench_throughput_pct=100 bench_hit_latency_cycles=17 synth_cells=37984 die_area_um2=29524
   core_area_um2=27707 cell_area_um2=6731.3 power_mw=88.675 setup_slack_ns=0.023393 hold_slack_ns=0.001942
   SIGNOFF PASS tsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same layout (``make checks``,
``make check-floorplan``) all pass:

.. code-block:: text

   scan_shift PASS 16/16
   xcheck PASS 0/9
   vt_mix PASS 9.8%
   clock_skew PASS 5.0ps
   b0_margin PASS two_word=196.5ps,hit=180.5ps
   check_floorplan: all checks passed

The B0 margin moved between 96 ps and 187 ps of hit margin over the layouts
of this session, as placement of the hit flops and of the advance's fan-out
changed. It is measured on every layout, and a layout that misses it fails
``make checks``.

``make signoff`` from a clean clone of commit 69651c0 rebuilt the layout from
the RTL in about two minutes, gave SIGNOFF PASS with the same figures (the
record check passed 17 of 17 items against ``runs/signoff.csv``) and passed
every own check, so the flow repeats exactly at a pinned thread count.

Not run: the trial of the B0 edit on this database, which the specification
asks for before A0 is signed off. It stands in ``signoff/pending``.
