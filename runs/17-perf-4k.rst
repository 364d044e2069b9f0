=====================================
Run 17: a full 4K frame through the RTL
=====================================

The derivative tsu_l4 filters one isotropic hit a cycle, 1,188 million
samples a second at 1.188 GHz, but one fill is outstanding at a time and
each fill stops the walker, so whether one sampler sustains a full-screen
4K120 layer (995 million samples a second) depends on the fills. This run
measures it (``make perf``, commit 660c984; the table it wrote is committed as
``runs/perf_4k.txt``, generated).

What was run
============

The revision B0 RTL (the A0 RTL with the B0 patch) was built as the
simulator's compiled two-state model at ``TSU_LANES`` 3 and 4 and driven by
a C++ harness outside the testbench. Each run streams one 3840 x 2160 frame
of isotropic level-0 samples of one texture, one per pixel at the texel
centre, with requests offered in every cycle, results always taken and the
registers at their reset values. The L1 model takes every fill request at
once and keeps ``fill_valid`` low for N = 0, 16 or 32 cycles after it; the
twelve beats then follow as ``fill_ready`` allows. Cycles count from the
first request transfer to the last result transfer.

The headline traversal order is 16 x 16 pixel tiles in rows, scan lines
inside each tile: it lines up with the texture's 16 x 16 tiles and is a
common rasteriser bin. It ran at both lane counts; scan lines and 8, 32 and
64 pixel tiles ran at four lanes. Every run checked one result per request,
in order and with its own tag, twelve beats a fill, one fill outstanding,
and the sample, probe and miss counters read over AXI4-Lite against the
counts at the ports; all runs of one order gave the same result checksum.
``make perf-selftest`` shows the harness failing on three RTL mutants (a
corrupted result tag, a lost result, the miss counter stuck) and the table
refusing a failed run, a missing result and unequal checksums. Not checked
here: result values against the reference model (the testbench does that),
other textures or levels, anisotropic samples and back-pressure.

Result
======

.. list-table::
   :header-rows: 1
   :widths: 12 8 6 14 10 12 14 10

   * - order
     - lanes
     - N
     - cycles
     - fills
     - cycles lost a fill
     - million samples/s
     - of 995 M
   * - tiled16
     - 3
     - 0
     - 12,772,364
     - 97,605
     - 17.55
     - 771.5
     - 77.5%
   * - tiled16
     - 3
     - 16
     - 14,106,301
     - 97,605
     - 31.22
     - 698.5
     - 70.2%
   * - tiled16
     - 3
     - 32
     - 15,667,981
     - 97,605
     - 47.22
     - 628.9
     - 63.2%
   * - tiled16
     - 4
     - 0
     - 10,051,033
     - 97,605
     - 18.00
     - 980.4
     - 98.5%
   * - tiled16
     - 4
     - 16
     - 11,384,970
     - 97,605
     - 31.66
     - 865.5
     - 87.0%
   * - tiled16
     - 4
     - 32
     - 12,946,650
     - 97,605
     - 47.66
     - 761.1
     - 76.5%
   * - tiled32
     - 4
     - 0 / 16 / 32
     - 9.49 / 10.37 / 11.41 M
     - 65,311
     - 18.2 / 31.8 / 47.8
     - 1038.8 / 950.4 / 863.4
     - 104.4 / 95.5 / 86.8%
   * - tiled64
     - 4
     - 0 / 16 / 32
     - 9.20 / 9.85 / 10.63 M
     - 48,923
     - 18.5 / 31.8 / 47.8
     - 1071.2 / 1000.2 / 926.6
     - 107.7 / 100.5 / 93.1%

Scan lines reach 499, 352 and 260 million and 8 x 8 tiles 924, 793 and 679
million at N = 0, 16 and 32 (four lanes). "Cycles lost a fill" charges every
cycle above the hit-only rate, conflict stalls included, to the fills.

The target is not met in the headline order. At four lanes one sampler
reaches 980 million samples a second with an L1 that answers at once (98.5%
of the layer), 87.0% at N = 16 and 76.5% at N = 32. Three lanes cannot meet
it in any order, since their hits alone are limited to 891 million. The
16 x 16 order takes 3.01 fills a texture tile, since each tile row needs the
tile rows above and below it for the chroma and the quad, and the 64-line
cache cannot hold a row of 240 tiles; each fill costs about 16 cycles plus
N. Larger screen tiles cut the fills: 32 x 32 tiles meet the layer with the
fastest L1, and 64 x 64 tiles up to N = 16.

What would close it, estimated from these figures and not built: a second
outstanding fill would give about 1,000 million (100.5%) at N = 0, 917 at
N = 16 and 836 at N = 32; a prefetch a tile ahead would hide N but still
stop the walker for each fill's beats, giving 980 to 1,017 million at any N.
Both change the function and are outside the derivative.
