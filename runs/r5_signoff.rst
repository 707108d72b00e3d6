.. ---------------------------------------------------------------------------
.. r5_signoff.rst  Whole sign-off run of the base revision
.. ---------------------------------------------------------------------------

##########################################
R5 Whole sign-off run of the base revision
##########################################

The layout was rebuilt from the RTL of commit ed0a135, which starts the
bus-reset crossing at a fabric flop (run R4), and the whole sign-off run
was made on commit 14e09a2 with ``--record`` (70 minutes, of which the DRC
decks took 4,185 s). It is the first run without a pending sign-off item.

A first attempt on the same layout stopped at the rtl check, because
``design.json`` stated ``rst_fabric_n`` as a synchronous reset. The bus
reset clears registers through their asynchronous pins, and only its
release is synchronous, so the entry was corrected and the run was made
again from the start:

.. code-block:: text

   fail sync/rst_fabric_n: the design's JSON says "sync": true, but
   rst_fabric_n resets registers only asynchronously

The closing lines of the run are these.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  bench        15 of 15 items passed, 26 s
   PASS  placement    3 of 3 items passed, 49 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  grid         7 of 7 items passed, 105 s
   PASS  antenna      1 of 1 items passed, 116 s
   PASS  crossings    13 of 13 items passed, 185 s
   PASS  parasitics   3 of 3 items passed, 193 s
   PASS  electrical   19 of 19 items passed, 194 s
   PASS  slack        36 of 36 items passed, 206 s
   PASS  corners      12 of 12 items passed, 206 s
   PASS  coverage     3 of 3 items passed, 209 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  macros       19 of 19 items passed, 223 s
   PASS  mutants      2 of 2 items passed, 279 s
   PASS  gatesim      22 of 22 items passed, 352 s
   PASS  constrained  19 of 19 items passed, 402 s
   PASS  exceptions   3 of 3 items passed, 402 s
   PASS  clocks       16 of 16 items passed, 402 s
   PASS  sdc          23 of 23 items passed, 403 s
   PASS  power        4 of 4 items passed, 529 s
   PASS  rtl          6 of 6 items passed, 592 s
   PASS  routing      6 of 6 items passed, 615 s
   PASS  ir           2 of 2 items passed, 686 s
   PASS  lvs          13 of 13 items passed, 1135 s
   PASS  drc          3 of 3 items passed, 4185 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpp-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main figures of the run are given below. Slack is the worst over both
clocks and both modes.

=====================================  ===============================
figure                                 value
=====================================  ===============================
setup slack, func, slow / typ / fast   +0.796 / +2.229 / +2.764 ns
setup slack, shift, slow               +1.375 ns
hold slack, func, slow / typ / fast    +0.163 / +0.155 / +0.067 ns
hold slack, shift, fast                +0.048 ns
mean clock arrival, clk_sample, slow   1.962 ns
mean clock arrival, clk_fabric, slow   1.080 ns
port skew                              0.049 ns
placed cells (no fill)                 60,744
utilization                            54.58%
power on the workload                  74.39 mW
static IR drop                         0.105% (1.26 mV)
router violations                      0
=====================================  ===============================

The project's own checks ran on the same layout through ``make
signoff``'s targets: insertion delay 2.130 ns and skew 0.381 ns on
``clk_sample`` and 1.147 ns and 0.087 ns on ``clk_fabric`` at the slow
corner, the largest leaf of 6 sinks, no shape on TopMetal2 in the GDS, and
a shift through all eight chains with no wrong bit.

Not covered: the DRC run notes that density was not checked, hold at the
fast corner leaves 48 ps into the background RAM's data inputs, and the
scan-shift simulation runs without cell delays. The hand-off views were
written but not read back into another tool.
