.. ---------------------------------------------------------------------------
.. r7_eco.rst  Changed revision as an ECO on the base of R6
.. ---------------------------------------------------------------------------

##########################################
R7 Changed revision as an ECO on the base
##########################################

Run R7 is the second half of the ``make signoff`` of run R6, on the same
clean checkout of commit 235d32f. After the base was signed off, make
applied ``eco/dpp_eco.patch`` to a copy of the repository, synthesized the
patched RTL as the reference for equivalence, and ran the ECO on the routed
base database: the logic of ``eco/dpp_eco_delta.sv`` synthesized alone, the
plan of ``flow/eco_plan.py`` and the edits, legalization, repair and
incremental routing of ``flow/eco.tcl``. GDS, views, the whole sign-off of
the ``eco`` variant under the release bars and every own check followed.

A first ``make signoff`` of commit 1e4030c ended with the base at SIGNOFF
PASS and the changed revision failing its record check alone, because the
figure ``eco_cells`` was missing from ``runs/signoff.csv``. Commit 235d32f
adds that figure and changes nothing else, and the layouts of both runs are
byte-identical. The sign-off of the changed revision ended as follows.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 249 s
           note: compared only with scan_en = 0, test_mode = 0
   PASS  frozen       8 of 8 items passed, 401 s
           note: clock_tree: frozen.except allows 40 changes
   PASS  gatesim      24 of 24 items passed, 432 s
   PASS  ir           2 of 2 items passed, 746 s
   PASS  lvs          13 of 13 items passed, 1125 s
   PASS  drc          3 of 3 items passed, 1223 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... setup_slack_ns=0.56034 hold_slack_ns=0.10779 ... eco_cells=195
   SIGNOFF PASS dpp-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

1 What the ECO did
==================

The plan placed 40 new flops on clock leaves of their stage's clock, 8 of
them on each of the two leaves of the ``CLASSIFY`` gate, which now carry 8
sinks, and used the 8 spare flops nearest the classifier for the
classifier's copies of the level. Each new flop entered the shortest chain
of its clock within reach, which leaves the sample chains at 994 and 993
flops and the fabric chain at 568. The added logic came to 115 cells: 114 of
the 115 cells of the delta's synthesis, one more of them placed on a spare
inverter, and one inverter for a width-compare input that the minimum
width's own enable gate also reads. The repair of
the new cells alone, with every base cell held, added 40 buffers and sized
new cells only.

The table compares the base of R6 with the changed revision of R7.

==========================================  ================  ================
figure                                      R6 base           R7 changed
==========================================  ================  ================
cells added, moved, resized                 --                195, 0, 0
cells removed                               --                0
nets rerouted                               --                460
placed cells                                61,930            62,125
setup, func, slow, ``clk_sample``           +0.714 ns         +0.568 ns
setup, func, slow, ``clk_fabric``           +1.053 ns         +0.560 ns
setup, func, slow, gates and SRAMs          +1.650 ns         +0.955 ns
setup, shift, slow, ``clk_sample``          +3.480 ns         +3.478 ns
setup, shift, slow, ``clk_fabric``          +1.495 ns         +1.094 ns
hold, fast, ``clk_sample``, both modes      +0.112 ns         +0.112 ns
hold, fast, ``clk_fabric``, both modes      +0.142 ns         +0.141 ns
hold, fast, gates and SRAMs, func           +0.125 ns         +0.108 ns
classifier loop, slow                       +1.002 ns         +0.955 ns
insertion / skew, ``clk_sample``, slow      1.799 / 0.390 ns  1.801 / 0.388 ns
insertion / skew, ``clk_fabric``, slow      1.249 / 0.068 ns  1.256 / 0.072 ns
static IR drop, worst rail                  0.079%            0.079%
power on the workload                       73.8 mW           73.9 mW
DRC, LVS                                    0, clean          0, clean
==========================================  ================  ================

Every TNS is 0 in both runs. The changed revision's insertion delay and skew
at the other corners are 1.123 / 0.239 ns (typ) and 0.742 / 0.154 ns (fast)
on ``clk_sample``, and 0.784 / 0.046 ns and 0.517 / 0.031 ns on
``clk_fabric``.

2 Where slack went
==================

The classifier loop's worst path is now the enable of the best-run clock
gate, at +0.955 ns against +1.980 ns in the base. It starts at the
classifier's copy of the level (a spare flop), passes the level compare and
the cleared minimum width into the width compare, and ends at
``u_classify.u_best_gate``. Into the running and candidate sums the loop
keeps +1.001 ns, as in the base.

The fabric clock's worst path is the read of ``CLASSIFY`` bits 15:8 from the
address port, through the added read decode, at +0.560 ns.

The sample clock's worst path moved to the wind fit's multiplier
(``u_windfit.u_los.u_multiplier.save_sum[2]`` to ``product[32]``), from
+0.897 ns to +0.568 ns. No logic of that path changed. A spare flop near the
classifier entered a chain behind ``save_sum[2]``, so the scan input of the
spare became a new load on that net, with its wire. The plan picks a chain
link by distance and chain length, not by the slack of the net it loads,
and this one cost 0.33 ns on a path that keeps +0.568 ns.

3 Own checks
============

The own checks passed on the changed revision: floorplan and scan targets
with at most 8 sinks on a leaf and every chain from ``scan_in`` to
``scan_out``, the clock trees at every corner, TopMetal2 empty, the supply
wiring of every layer as in the base (58,840 lines of special wiring), the
scan shift through all 8 chains at their new lengths, untimed and with the
slow and fast SDF, and the four-state run on the patched RTL and on the
changed netlist. The bench of the changed revision passed all 16 items,
including the directed ``hard_target`` run.

4 Not checked
=============

The lock check of the changed revision is not applicable, because its copy
has no lock to compare with. The limits file of the copy is the base's, and
R6 compared that file with the lock. As in R6, density and the kit's extra
DRC rules were not checked.
