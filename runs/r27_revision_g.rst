.. ---------------------------------------------------------------------------
.. r27_revision_g.rst  Revision G on small delay macros to sign-off
.. ---------------------------------------------------------------------------

##################################################
R27 Revision G on small delay macros to sign-off
##################################################

Run R27 took revision G's trial layout U1 (run R26), built from the patch of
commit dd728d8, through spares, clock trees, routing, hold repair on
extracted wires, fill, GDS and views, then ran sign-off under the release
bars and the own checks in ``build/mem-src`` at four threads. The final DEF
has the MD5 sum 128844ff0386754e4e1f5d125dd20809. ``u_fft_d64`` and
``u_fft_d32`` sit on RM_IHPSG13_2P_64x32_c2, and ``u_fft_d128`` keeps its
256-word macro (run R25).

1 Sign-off
==========

The first run passed every check but the record, which fails on a revision
that has no row in ``runs/signoff.csv`` yet. The row was recorded with
``--record`` on the same layout and committed (commit d99cd4a), with
``tb/pending`` holding the row on the two-port macro's LVS alone, and the
run under the release bars was repeated. Its last lines are given below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 439 s
           note: survivor 92 (control): rtl/dpp_normalize.sv:424: ...
           note: survivor 103 (control): rtl/dpp_config_transfer.sv:84: ...
           note: survivor 106 (control): rtl/dpp_event_transfer.sv:71: ...
   PASS  power        4 of 4 items passed, 518 s
   PASS  routing      6 of 6 items passed, 554 s
   PASS  ir           2 of 2 items passed, 664 s
   PASS  lvs          14 of 14 items passed, 863 s
   PASS  drc          3 of 3 items passed, 941 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=53445 die_area_um2=2.341e+06 core_area_um2=2.197e+06 cell_area_um2=1.0191e+06
            wire_length_um=2.7157e+06 power_mw=45.774 period_ns=6.944 setup_slack_ns=0.62466 hold_slack_ns=0.12286 ...
   SIGNOFF PASS dppmem: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The testbench passed all twelve runs on the RTL and on the netlists, and
coverage and the mutants gave revision E's figures, with survivors 92, 103
and 106. Every own check passed (section 5).

2 Area and routing
==================

The die meets its goal, and the layout is compared with revision F's run
R22 below.

+------------------------------------------+----------------------------+----------------------------+
| figure                                   | revision G                 | revision F                 |
+==========================================+============================+============================+
| die                                      | 1,935.36 x 1,209.60 um,    | 1,995.84 x 1,247.40 um,    |
|                                          | 2,341,011 um2              | 2,489,611 um2              |
+------------------------------------------+----------------------------+----------------------------+
| core                                     | 1,874.88 x 1,171.80 um     | 1,935.36 x 1,209.60 um     |
+------------------------------------------+----------------------------+----------------------------+
| macros                                   | 550,539 um2                | 637,831 um2                |
+------------------------------------------+----------------------------+----------------------------+
| utilization at the floorplan,            | 66.95%                     | 66.64%                     |
| synthesized cells with scan flops        |                            |                            |
+------------------------------------------+----------------------------+----------------------------+
| standard cells in the final layout       | 1,019,100 um2              | 1,022,520 um2              |
+------------------------------------------+----------------------------+----------------------------+
| FFT band, placed density                 | 63.2% with its pockets     | 57.2%                      |
+------------------------------------------+----------------------------+----------------------------+
| lower band, placed density               | 61.3% over 437.59 um       | 59.3% over 422.47 um       |
+------------------------------------------+----------------------------+----------------------------+
| wire length                              | 2.716 m                    | 2.714 m                    |
+------------------------------------------+----------------------------+----------------------------+
| global route overflow, tightest window   | 0 tracks, 87%              | 0 tracks, 110%             |
+------------------------------------------+----------------------------+----------------------------+
| detailed routing                         | 366 violations after the   | 304 violations after the   |
|                                          | first pass, 0 after the    | first pass, 0 after the    |
|                                          | sixth                      | second                     |
+------------------------------------------+----------------------------+----------------------------+
| spare groups                             | 60, 720 cells (1.13%),     | 62, 744 cells (1.16%),     |
|                                          | worst distance 189.4 um    | 188.6 um                   |
+------------------------------------------+----------------------------+----------------------------+

The die is 6% smaller than revision F's for the same wire length, because
the two lower macros open pockets of rows beside the FFT band, where its
data turns south, and the router's tightest window falls from 110% to 87%.

3 Timing
========

The worst setup paths at the slow corner in functional mode are given below
for the paths that the specification names, read from sign-off's timing of
that corner (every endpoint's slack and start), against revision F's.

+-------------------------------+----------+-------------+----------------------------------------------------+
| path                          | slack    | revision F  | start and end                                      |
+===============================+==========+=============+====================================================+
| ``clk_sample``, worst         | +0.625   | +0.743      | stage 1 ``out_im[4]`` to stage 2 ``out_re[15]``    |
+-------------------------------+----------+-------------+----------------------------------------------------+
| ``clk_fabric``, worst         | +1.348   | +1.035      | ``ahb_haddr[9]`` to the ``ahb_hrdata[2]`` register |
+-------------------------------+----------+-------------+----------------------------------------------------+
| read of ``u_win_ram``         | +1.196   | +1.152      | A_DOUT[9] to ``u_window.coefficient[9]``           |
+-------------------------------+----------+-------------+----------------------------------------------------+
| read of ``u_fft_d128``        | +0.875   | +0.854      | A_DOUT[20] to its delay stage's ``read_word[20]``  |
+-------------------------------+----------+-------------+----------------------------------------------------+
| read of ``u_fft_d64``, 64x32  | +0.934   | +0.878      | A_DOUT[29] to its delay stage's ``read_word[29]``  |
+-------------------------------+----------+-------------+----------------------------------------------------+
| read of ``u_fft_d32``, 64x32  | +0.910   | +0.858      | A_DOUT[16] to its delay stage's ``read_word[16]``  |
+-------------------------------+----------+-------------+----------------------------------------------------+
| read of ``u_brev_ram``        | +0.889   | +0.886      | A_DOUT[10] to ``u_bitrev.capture[10]``             |
+-------------------------------+----------+-------------+----------------------------------------------------+
| read of ``u_acc_lo``          | +0.942   | +0.996      | A_DOUT[1] to ``u_accum.capture_lo[1]``             |
+-------------------------------+----------+-------------+----------------------------------------------------+
| read of ``u_acc_hi``          | +1.155   | +1.126      | A_DOUT[7] to ``u_accum.capture_hi[7]``             |
+-------------------------------+----------+-------------+----------------------------------------------------+
| read of ``u_bg_ram``          | +0.813   | +0.895      | A_DOUT[47] to ``u_normalize.background[47]``       |
+-------------------------------+----------+-------------+----------------------------------------------------+
| classifier run state          | +1.040   | +0.890      | ``in_run`` to ``cand_sum[23]``                     |
+-------------------------------+----------+-------------+----------------------------------------------------+
| classifier accept term        | +1.646   | +1.311      | ``cand_sum[1]`` to the enable of ``u_best_gate``   |
+-------------------------------+----------+-------------+----------------------------------------------------+
| wind fit, LOS multiplier      | +0.813   | +0.893      | ``save_carry[1]`` to ``product[32]``               |
+-------------------------------+----------+-------------+----------------------------------------------------+
| wind fit, solver multiplier   | +0.799   | +0.850      | ``u_solver.step[0]`` to ``save_sum[19]``           |
+-------------------------------+----------+-------------+----------------------------------------------------+
| FFT twiddle multiplier        | +0.865   | +0.889      | stage 2 ``twiddle_im[20]`` to ``real_sum_q[12]``   |
+-------------------------------+----------+-------------+----------------------------------------------------+
| 16-word delay read select     | +0.865   | +0.938      | ``pointer[4]`` to the butterfly's ``out_re[14]``   |
+-------------------------------+----------+-------------+----------------------------------------------------+

The reads of the new macro keep 0.910 and 0.934 ns, more than revision F's
256-word macro in the same places, as its slightly faster clock-to-output
(5.302 against 5.34 ns) predicts. Every SRAM read keeps at least 0.813 ns
and the classifier loop 1.040 ns. The worst slack per mode and corner is
given below.

+--------+---------+--------------+--------------+
| mode   | corner  | setup (ns)   | hold (ns)    |
+========+=========+==============+==============+
| func   | slow    | +0.625       | +0.353       |
+--------+---------+--------------+--------------+
| func   | typ     | +2.316       | +0.236       |
+--------+---------+--------------+--------------+
| func   | fast    | +2.685       | +0.123       |
+--------+---------+--------------+--------------+
| shift  | slow    | +10.008      | +0.353       |
+--------+---------+--------------+--------------+
| shift  | typ     | +13.954      | +0.236       |
+--------+---------+--------------+--------------+
| shift  | fast    | +16.156      | +0.123       |
+--------+---------+--------------+--------------+

The worst hold at the fast corner is ``u_window.win_im[10]`` to the FFT's
first stage register.

4 Clock trees
=============

The clock-tree check measures every register and SRAM clock pin on the
final layout with each corner's view parasitics.

+----------------+--------+----------------+-----------+----------------+----------------+
| clock          | corner | insertion (ns) | skew (ns) | registers (ns) | SRAM pins (ns) |
+================+========+================+===========+================+================+
| ``clk_sample`` | slow   | 2.140          | 0.303     | 1.970 to 2.140 | 1.837 to 1.890 |
+----------------+--------+----------------+-----------+----------------+----------------+
| ``clk_sample`` | typ    | 1.326          | 0.189     | 1.227 to 1.326 | 1.137 to 1.172 |
+----------------+--------+----------------+-----------+----------------+----------------+
| ``clk_sample`` | fast   | 0.875          | 0.126     | 0.809 to 0.875 | 0.750 to 0.768 |
+----------------+--------+----------------+-----------+----------------+----------------+
| ``clk_fabric`` | slow   | 1.157          | 0.111     | 1.046 to 1.157 |                |
+----------------+--------+----------------+-----------+----------------+----------------+
| ``clk_fabric`` | typ    | 0.715          | 0.065     | 0.651 to 0.715 |                |
+----------------+--------+----------------+-----------+----------------+----------------+
| ``clk_fabric`` | fast   | 0.469          | 0.035     | 0.434 to 0.469 |                |
+----------------+--------+----------------+-----------+----------------+----------------+

The SRAM pins lead the earliest register by 0.133 ns at the slow corner, and
the skew of ``clk_sample`` is 0.303 ns against revision F's 0.334 ns.

5 Power and the own checks
==========================

The power on the workload run at the typical corner is 45.77 mW, against
revision F's 46.88 mW and the goal of 62.8 mW. Over the streaming window
alone (``make stream-small`` and ``make stream-mem``, 65.61 to 146.46 us of
the workload run) revision G takes 94.39 mW against revision F's 98.04 mW
and revision E's 98.13 mW (run R18). The classes on the workload
(``scripts/power_breakdown.py``) and the three long delays' macros on both
windows are given below.

+------------------------+--------------+--------------+
| class (mW)             | revision G   | revision F   |
+========================+==============+==============+
| clock network          | 7.37         | 7.50         |
+------------------------+--------------+--------------+
| registers behind gates | 14.00        | 13.98        |
+------------------------+--------------+--------------+
| free registers         | 2.06         | 2.09         |
+------------------------+--------------+--------------+
| combinational          | 7.84         | 7.77         |
+------------------------+--------------+--------------+
| macros                 | 14.50        | 15.55        |
+------------------------+--------------+--------------+
| total                  | 45.77        | 46.88        |
+------------------------+--------------+--------------+

+---------------------+------------------+------------------+------------------+------------------+
| macro (mW)          | G, workload      | F, workload      | G, streaming     | F, streaming     |
+=====================+==================+==================+==================+==================+
| ``u_fft_d128``      | 2.663            | 2.663            | 8.702            | 8.702            |
+---------------------+------------------+------------------+------------------+------------------+
| ``u_fft_d64``       | 2.141            | 2.665            | 6.906            | 8.705            |
+---------------------+------------------+------------------+------------------+------------------+
| ``u_fft_d32``       | 2.143            | 2.666            | 6.909            | 8.708            |
+---------------------+------------------+------------------+------------------+------------------+
| all eight macros    | 14.50            | 15.55            | 43.52            | 47.12            |
+---------------------+------------------+------------------+------------------+------------------+

The two new macros save 1.80 mW each while streaming, as section 17.1 of
the specification predicts from the typical Liberty, and 0.52 mW each on
the workload, which stops the sample side for 44% of its length. By unit
the FFT takes 15.11 mW, the bit-reversal SRAM 2.60 mW and the fabric 2.45
mW. The static IR drop is 0.074% (0.89 mV) on ``VDD`` and 0.058% on ``VSS``,
against revision F's 0.099%.

The own checks passed: the floorplan, chains and tree leaves on the final
layout, the clock check above, TopMetal2 empty, the views read back at a
stand-in top with both faulty copies caught, the scan shift through all
eight chains with and without the layout's delays at slow and fast with
both clocks in phase and both SRAM enables low at every ``clk_sample``
edge, the four-state runs on the RTL and the netlist, the spare check, the
pin-order check against the base (214 pins, every edge in order), the gated
FFT rows against the shift register, and the gate-activity test with its
faulty copies.

6 Not done
==========

The first plan's closure, with ``u_fft_d128`` on the single-port macro, had
reached sign-off with every check but the record (setup +0.652 ns, hold
+0.130 ns, 47.04 mW on the workload and 93.21 mW while streaming) before
run R25's verdict, and was not kept. The kit's LVS of the two-port 64-word
macro alone has no verdict (run R25), and the block's sign-off reads it as
a black box, like every kit macro.
