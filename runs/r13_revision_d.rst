.. ---------------------------------------------------------------------------
.. r13_revision_d.rst  Revision D at 160 MHz to sign-off
.. ---------------------------------------------------------------------------

#####################################
R13 Revision D at 160 MHz to sign-off
#####################################

Run R13 built revision D from commit 24d9586 on the copy with the three
patches, from synthesis through placement (run R12, attempt T4), spares,
clock trees, routing, hold repair on extracted wires, fill, GDS and views,
and ran ``make -C build/d160-src signoff-variant VARIANT=d160
CONFIG=signoff/dpp160.toml`` at four threads. The build and sign-off took
26 minutes. The final DEF has the MD5 sum 4dadd4e7213cd378d3909603c284cda1.

1 Sign-off
==========

Every check of the release bars passed except the comparison with the
recorded figures, because ``runs/signoff.csv`` had no row for ``dpp160``
yet. ``make record`` then wrote them from the same layout, and the
release run R14 compares them.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 324 s
   PASS  lvs          13 of 13 items passed, 1237 s
   PASS  drc          3 of 3 items passed, 1306 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dpp160: run once with --record, and commit it
   figures: ... synth_cells=52499 ... power_mw=81.674 period_ns=6.25 setup_slack_ns=0.2099
            hold_slack_ns=0.11697 ... max_delays_ns=6.25 spectrum_interval_excess=0
   SIGNOFF FAIL dpp160 (not signed off): 28 passed; failed: record; not applicable: lock, frozen,
            rebuilt, levels, faults

The testbench passed all twelve runs at 6.25 ns, the ahb and reset_both
runs at 6.2496 ns to sweep the phase between the clocks. Coverage reached
99.3% of lines and 97.6% of branches, and the mutants check caught 30 of 30
mutants and 18 of 20 in control logic. The two survivors are mutants 92 and
102, the same as the base revision's (``runs/r3_mutants.rst``).

Every own check passed: the floorplan and chain checks on the final
layout, the kept outline (die, 543 rows, eight SRAM places and 214 pins as
the base's), the clock trees at three corners, TopMetal2 empty, the scan
shift through every chain with and without the layout's delays, both
clocks in phase and both gated SRAMs checked at every ``clk_sample`` edge
of the shift, the four-state runs and the spare check.

.. code-block:: text

   PASS  outline                die 2237.76 x 1398.60 um, reference 2237.76 x 1398.60 um
   PASS  macros                 8 SRAM macros, 0 placed otherwise []
   PASS  pins                   214 signal pins, 0 moved or missing [], 0 extra
   spares: worst distance 186.7 um to a free sg13g2_nor2_1 (cell FILLER_359_3611 at 1765.4, 1377.8)
   PASS  spares/share           1.60% of standard cells, limit 2%
   scan: u_win_ram A_MEN checked at 2275 clk_sample edges in shift, 0 high
   scan: u_bg_ram A_MEN checked at 2275 clk_sample edges in shift, 0 high
   scan-sim-sdf fast: 154948 of 154992 wires applied, 91 zero wires into ports
   scan-sim-sdf fast: PASS

The spare check and the outline check were each seen to fail on another
layout first. On revision C's final layout the spare check fails with a
worst distance of 2,358.1 um, and on the base's it fails with 2,061.7 um,
because their spares stand near the classifier and the register file
alone. The outline check fails on the base's floorplan stage, before its
macros and pins are placed, and on attempt T1 of run R12.

2 Timing
========

The worst setup paths at the slow corner in functional mode are given
below for each clock and for the paths that the specification names.

+-------------------------------+----------+------------------------------------------------------------+
| path                          | slack    | start and end                                              |
+===============================+==========+============================================================+
| ``clk_sample``, worst         | +0.210   | ``u_bg_ram`` A_DOUT[8] to ``u_normalize.background[8]``    |
+-------------------------------+----------+------------------------------------------------------------+
| ``clk_fabric``, worst         | +1.004   | ``ahb_haddr[9]`` to ``ahb_hrdata[23]`` register            |
+-------------------------------+----------+------------------------------------------------------------+
| read of ``u_win_ram``         | +0.573   | A_DOUT[5] to ``u_window.coefficient[5]``                   |
+-------------------------------+----------+------------------------------------------------------------+
| read of ``u_fft_d128``        | +0.291   | A_DOUT[1] to its delay stage's ``read_word[1]``            |
+-------------------------------+----------+------------------------------------------------------------+
| read of ``u_fft_d64``         | +0.233   | A_DOUT[1] to its delay stage's ``read_word[1]``            |
+-------------------------------+----------+------------------------------------------------------------+
| read of ``u_fft_d32``         | +0.323   | A_DOUT[4] to its delay stage's ``read_word[4]``            |
+-------------------------------+----------+------------------------------------------------------------+
| read of ``u_brev_ram``        | +0.301   | A_DOUT[21] to ``u_bitrev.capture[21]``                     |
+-------------------------------+----------+------------------------------------------------------------+
| ``u_bitrev`` capture to power | +0.459   | ``capture[23]`` to ``u_power.reduce_sum[21]``              |
+-------------------------------+----------+------------------------------------------------------------+
| read of ``u_acc_lo``          | +0.302   | A_DOUT[8] to ``u_accum.capture_lo[8]``                     |
+-------------------------------+----------+------------------------------------------------------------+
| read of ``u_acc_hi``          | +0.461   | A_DOUT[5] to ``u_accum.capture_hi[5]``                     |
+-------------------------------+----------+------------------------------------------------------------+
| read of ``u_bg_ram``          | +0.210   | A_DOUT[8] to ``u_normalize.background[8]``                 |
+-------------------------------+----------+------------------------------------------------------------+
| classifier run state          | +0.358   | ``in_run`` to ``cand_sum[23]``                             |
+-------------------------------+----------+------------------------------------------------------------+
| classifier accept term        | +1.236   | ``cls_sum[1]`` to the enable of ``u_best_gate``            |
+-------------------------------+----------+------------------------------------------------------------+
| wind fit, LOS multiplier      | +0.498   | ``u_los.step[3]`` to ``u_multiplier.save_sum[20]``         |
+-------------------------------+----------+------------------------------------------------------------+
| wind fit, solver multiplier   | +0.320   | ``u_solver.step[0]`` to ``u_multiplier.save_carry[23]``    |
+-------------------------------+----------+------------------------------------------------------------+
| FFT twiddle multiplier        | +0.253   | stage 6 ``imag_carry_q[3]`` to ``out_im[15]``              |
+-------------------------------+----------+------------------------------------------------------------+

The SRAM reads are the worst ``clk_sample`` paths, as the specification
expects (Porirua-DPP Specification, section 14.3). Every capture flop
stands at its macro, and the ``u_brev_ram`` capture and the power stage
after it both keep more than 0.3 ns, which answers review finding D-2.
The worst slack per mode and corner is given below. The shift mode times
both clocks together, with ``scan_en`` as an input.

+-------+--------+--------------+--------------+
| mode  | corner | setup (ns)   | hold (ns)    |
+=======+========+==============+==============+
| func  | slow   | +0.210       | +0.343       |
+-------+--------+--------------+--------------+
| func  | typ    | +1.712       | +0.232       |
+-------+--------+--------------+--------------+
| func  | fast   | +2.039       | +0.117       |
+-------+--------+--------------+--------------+
| shift | slow   | +16.041      | +0.343       |
+-------+--------+--------------+--------------+
| shift | typ    | +17.807      | +0.232       |
+-------+--------+--------------+--------------+
| shift | fast   | +18.479      | +0.117       |
+-------+--------+--------------+--------------+

3 Against revision C
====================

The table compares revision D at 160 MHz with revision C at 144 MHz, whose
figures come from its sign-off in run R11. Slack is in ns.

+-----------------------------------+---------------------+---------------------+
| figure                            | revision C, 144 MHz | revision D, 160 MHz |
+===================================+=====================+=====================+
| ``clk_sample`` period             | 6.944               | 6.25                |
+-----------------------------------+---------------------+---------------------+
| ``clk_sample`` setup, worst       | +0.712 (wind fit)   | +0.210 (read of     |
|                                   |                     | ``u_bg_ram``)       |
+-----------------------------------+---------------------+---------------------+
| ``clk_fabric`` setup, worst       | +0.560              | +1.004              |
+-----------------------------------+---------------------+---------------------+
| worst SRAM read                   | +0.716              | +0.210              |
|                                   | (``u_brev_ram``)    | (``u_bg_ram``)      |
+-----------------------------------+---------------------+---------------------+
| classifier accept term            | +0.956              | +1.236              |
+-----------------------------------+---------------------+---------------------+
| classifier run state              | +1.001              | +0.358              |
+-----------------------------------+---------------------+---------------------+
| wind fit's LOS multiplier         | +0.712              | +0.498              |
+-----------------------------------+---------------------+---------------------+
| hold, worst (fast corner)         | +0.108              | +0.117              |
+-----------------------------------+---------------------+---------------------+
| shift setup, slow                 | +1.093              | +16.041             |
+-----------------------------------+---------------------+---------------------+
| insertion delay, ``clk_sample``,  | 1.801 / 0.388       | 1.851 / 0.371       |
| slow, and skew                    |                     |                     |
+-----------------------------------+---------------------+---------------------+
| insertion delay, ``clk_fabric``,  | 1.256 / 0.072       | 1.189 / 0.067       |
| slow, and skew                    |                     |                     |
+-----------------------------------+---------------------+---------------------+
| synthesized cells                 | 52,543              | 52,499              |
+-----------------------------------+---------------------+---------------------+
| placed cells (fill aside)         | 62,125              | 63,125              |
+-----------------------------------+---------------------+---------------------+
| spare cells                       | 120, in two places  | 1,008 in 84 groups  |
+-----------------------------------+---------------------+---------------------+
| power on the workload             | 73.9 mW             | 81.7 mW             |
+-----------------------------------+---------------------+---------------------+
| static IR drop, worst rail        | 0.079% (0.95 mV)    | 0.087% (1.04 mV)    |
+-----------------------------------+---------------------+---------------------+
| wire length                       | 2.70 m              | 2.66 m              |
+-----------------------------------+---------------------+---------------------+

Power rises by 10.5%, against 11.1% for the clock ratio, because the
macros and the fabric domain do not scale. Revision C's shift setup is
bounded by the crossing bound that its shift constraints keep; revision D
times the shift clocks together and has none there. Revision D's classifier
run state lost 0.64 ns against the 0.69 ns shorter period, and its accept
term gained, since the layout was built again around the new period.

4 Not checked
=============

The lock check is not applicable in the patched copy. The comparison with
the recorded figures failed for want of a row and is made in run R14. The
kit's whole DRC deck with its extra rules ran apart (``make drc-full``,
run R14). Density is in run R14 too.
