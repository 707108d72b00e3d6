.. ---------------------------------------------------------------------------
.. r31_revision_h.rst  Revision H, the square part, to sign-off
.. ---------------------------------------------------------------------------

############################################
R31 Revision H, the square part, to sign-off
############################################

Run R31 took revision H's trial layout C8 (run R30), built from the patch of
commit 287b802 through spares, clock trees, routing, hold repair on
extracted wires, fill, GDS and views, then ran sign-off under the release
bars and the own checks in ``build/sq-src`` at four threads. The final DEF
has the MD5 sum 199d6f55555ffe3b1ac4e7c274fb216c. The die is 1,542.24 um on
a side, in the second chip's slot of 1,545 um, with the 59 south and 155
east pins in the order of the specification's section 18.3.

1 Sign-off
==========

The first closure, of trial attempt C7, passed every check but two. The
record failed, as it does on a revision with no row in
``runs/signoff.csv``, and the DRC deck found one marker:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 705 s
           fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions
           (different net) is 1.8 um' at (1104.64, 974.07) in dpp

The marker lies on ``u_bg_ram``'s pin edge (y 973.06 um), at the middle of
the macro, where the well of its control block reaches that edge. The row
over the edge was row 253, an FS row, whose cells have their well on their
south side, 2.18 um from the macro. In every earlier revision the row over
that edge is an N row, with its well on the far side. C8 moved the macro and
its two passages one row lower, so that row 252, an N row, lies over the
edge, met the route gate again with more margin (run R30) and was built.
The row was recorded with ``--record`` on C8's layout and committed
(commit 9438846), and the run under the release bars then passed. Its last
lines are given below.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
           note: survivor 92 (control): rtl/dpp_normalize.sv:424: ...
           note: survivor 103 (control): rtl/dpp_config_transfer.sv:84: ...
           note: survivor 106 (control): rtl/dpp_event_transfer.sv:71: ...
   PASS  power        4 of 4 items passed, 471 s
   PASS  routing      6 of 6 items passed, 502 s
   PASS  ir           2 of 2 items passed, 569 s
   PASS  lvs          14 of 14 items passed, 733 s
   PASS  drc          3 of 3 items passed, 761 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=53375 die_area_um2=2.3785e+06 core_area_um2=2.2653e+06 cell_area_um2=1.0233e+06
            wire_length_um=2.7285e+06 power_mw=46.072 period_ns=6.944 setup_slack_ns=0.80292 hold_slack_ns=0.11866 ...
   SIGNOFF PASS dppsq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The goals check holds the die's width and height each to at most 1,545 um,
and the floorplan check holds it exactly square. The testbench passed all
twelve runs on the RTL and on the netlists, and coverage and the mutants
gave revision G's figures, with survivors 92, 103 and 106. Every own check
passed (section 5).

2 Area and routing
==================

The layout is compared with revision G's run R27 below.

+------------------------------------------+----------------------------+----------------------------+
| figure                                   | revision H                 | revision G                 |
+==========================================+============================+============================+
| die                                      | 1,542.24 x 1,542.24 um,    | 1,935.36 x 1,209.60 um,    |
|                                          | 2,378,504 um2              | 2,341,011 um2              |
+------------------------------------------+----------------------------+----------------------------+
| core                                     | 1,505.76 x 1,504.44 um     | 1,874.88 x 1,171.80 um     |
+------------------------------------------+----------------------------+----------------------------+
| utilization at the floorplan,            | 64.94%                     | 66.95%                     |
| synthesized cells with scan flops        |                            |                            |
+------------------------------------------+----------------------------+----------------------------+
| standard cells in the final layout       | 1,023,307 um2, 61.0% of    | 1,019,100 um2              |
|                                          | the free rows              |                            |
+------------------------------------------+----------------------------+----------------------------+
| densest region, placed and final         | band A, 60.7% and 65.0%    | FFT band, 63.2% placed     |
+------------------------------------------+----------------------------+----------------------------+
| wire length                              | 2.729 m                    | 2.716 m                    |
+------------------------------------------+----------------------------+----------------------------+
| global route overflow, tightest window   | 0 tracks, 94%              | 0 tracks, 87%              |
+------------------------------------------+----------------------------+----------------------------+
| detailed routing                         | 395 violations after the   | 366 violations after the   |
|                                          | first pass, 0 after the    | first pass, 0 after the    |
|                                          | sixth                      | sixth                      |
+------------------------------------------+----------------------------+----------------------------+
| spare groups                             | 70, 840 cells (1.31%),     | 60, 720 cells (1.13%),     |
|                                          | worst distance 186.1 um    | 189.4 um                   |
+------------------------------------------+----------------------------+----------------------------+

The regions' densities in the final layout, with the clock tree, the
repair buffers and the spares, are given below against their placed
figures of run R30.

=============================================  =======  =====
region                                         placed   final
=============================================  =======  =====
window, x 0 to 733, y 0 to 200.34              49.9%    53.8%
band A, x 0 to 733, y 200.34 to 567            60.7%    65.0%
band B, x 0 to 733, y 567 up                   56.6%    59.9%
accumulator, x 733 on, y 1,096.2 up            58.5%    62.2%
normalizer, x 733 on, y 831.6 to 1,096.2       44.5%    49.1%
south-east, x 733 on, y 0 to 831.6             59.0%    64.1%
core                                           56.7%    61.0%
=============================================  =======  =====

2.1 Detailed-routing passes
---------------------------

``make route-passes`` routed the layout again from its global route at four
threads (28 s) and repeated the route stage's counts: 395, 43, 19, 6 and 5
violations after passes 0 to 4, and none after pass 5. Pass 0 has no marker
report of its own and is placed by a check of the routes that it left, which
finds 404 markers against 395.

====  =================================  ==================================  ============================================
pass  types                              layers                              regions
====  =================================  ==================================  ============================================
0     Metal Spacing 262, Short 132,      Metal2 346, Metal5 30, Metal3 20,   open core 300 (largest cell west 53, 13%),
      Notch Corner 6, Cut Spacing 4      Via2 4, Metal4 4 (check of the      SRAM edges 98 (``u_bg_ram`` pin edge 24,
      (check of the saved routes)        saved routes)                       ``u_brev_ram`` 20, ``u_fft_d128`` 16),
                                                                             channels 5
1     Metal Spacing 23, Short 10, Same   Metal5 20, Metal2 14, Via2 5,       ``u_bg_ram`` pin edge 10, ``u_acc_hi`` pin
      Net 7, Fixed Spacing 3             Metal3 3, Metal4 1                  edge 6, ``u_bg_ram`` back 4, open core 19
2     Short 10, Metal Spacing 4, Same    Metal5 11, Metal2 4, Metal4 3,      ``u_bg_ram`` pin edge 8, ``u_acc_hi`` pin
      Net 3, Fixed Spacing 2             Via4 1                              edge 3, other SRAM edges 4, open core 4
3     Short 6                            Metal5 6                            ``u_acc_hi`` pin edge 3, ``u_fft_d64`` pin
                                                                             edge 1, ``u_bg_ram`` back 1, open core 1
4     Short 5                            Metal5 5                            ``u_acc_hi`` pin edge 3, ``u_fft_d64`` pin
                                                                             edge 1, ``u_bg_ram`` back 1
====  =================================  ==================================  ============================================

No region holds most of pass 0: it is pin access among the standard cells,
spread over the core, and nine markers in ten clear in one pass. Passes 1
to 4 are spent on Metal5 along the SRAMs' edges, as in revision G (run
R29): the SRAM grid's first Metal5 strap over each macro leaves a slot of a
few tracks beside its edge. In revision H the slot lies along the pin edges
of ``u_bg_ram`` and ``u_acc_hi``, which face the normalizer and the
accumulator with many pins each, so it holds more markers than revision G's
(43 against 13 after pass 1), and it takes the same six passes. These are
places of the grid against the macros' edges, not of a crowded region, and
the floorplan was not changed for them.

3 Timing
========

The worst setup paths at the slow corner in functional mode are given below
for the paths that the specification names, read from sign-off's timing of
that corner (every endpoint's worst slack and start), against revision G's
release rebuild (run R28).

+-------------------------------+----------+-------------+----------------------------------------------------+
| path                          | slack    | revision G  | start and end                                      |
+===============================+==========+=============+====================================================+
| ``clk_sample``, worst         | +0.803   | +0.625      | solver multiplier ``save_carry[0]`` to             |
|                               |          |             | ``product[41]``                                    |
+-------------------------------+----------+-------------+----------------------------------------------------+
| ``clk_fabric``, worst         | +1.304   | +1.348      | ``ahb_haddr[10]`` to the ``ahb_hrdata[8]`` register|
+-------------------------------+----------+-------------+----------------------------------------------------+
| read of ``u_win_ram``         | +1.269   | +1.196      | A_DOUT[14] to ``u_window.coefficient[14]``         |
+-------------------------------+----------+-------------+----------------------------------------------------+
| read of ``u_fft_d128``        | +0.818   | +0.875      | A_DOUT[0] to its delay stage's ``read_word[0]``    |
+-------------------------------+----------+-------------+----------------------------------------------------+
| read of ``u_fft_d64``         | +0.875   | +0.934      | A_DOUT[0] to its delay stage's ``read_word[0]``    |
+-------------------------------+----------+-------------+----------------------------------------------------+
| read of ``u_fft_d32``         | +0.940   | +0.910      | A_DOUT[24] to its delay stage's ``read_word[24]``  |
+-------------------------------+----------+-------------+----------------------------------------------------+
| read of ``u_brev_ram``        | +0.944   | +0.889      | A_DOUT[23] to ``u_bitrev.capture[23]``             |
+-------------------------------+----------+-------------+----------------------------------------------------+
| read of ``u_acc_lo``          | +0.889   | +0.942      | A_DOUT[0] to ``u_accum.capture_lo[0]``             |
+-------------------------------+----------+-------------+----------------------------------------------------+
| read of ``u_acc_hi``          | +1.043   | +1.155      | A_DOUT[15] to ``u_accum.capture_hi[15]``           |
+-------------------------------+----------+-------------+----------------------------------------------------+
| read of ``u_bg_ram``          | +0.868   | +0.813      | A_DOUT[0] to ``u_normalize.background[0]``         |
+-------------------------------+----------+-------------+----------------------------------------------------+
| classifier run state          | +1.035   | +1.040      | ``in_run`` to ``cand_sum[23]``                     |
+-------------------------------+----------+-------------+----------------------------------------------------+
| classifier accept term        | +1.288   | +1.646      | ``cand_sum[1]`` to the enable of ``u_best_gate``   |
+-------------------------------+----------+-------------+----------------------------------------------------+
| wind fit, LOS multiplier      | +1.022   | +0.813      | ``save_carry[1]`` to ``product[32]``               |
+-------------------------------+----------+-------------+----------------------------------------------------+
| wind fit, solver multiplier   | +0.803   | +0.799      | ``save_carry[0]`` to ``product[41]``               |
+-------------------------------+----------+-------------+----------------------------------------------------+
| FFT twiddle multiplier        | +0.890   | +0.865      | stage 2 ``twiddle_im[13]`` to ``real_sum_q[12]``   |
+-------------------------------+----------+-------------+----------------------------------------------------+
| 16-word delay read select     | +1.039   | +0.865      | stage 5 ``pointer[3]`` to a row's ``row[30]``      |
+-------------------------------+----------+-------------+----------------------------------------------------+

Every SRAM read keeps at least 0.818 ns and the classifier loop 1.035 ns.
The worst path of ``clk_sample`` is the wind fit's solver multiplier, which
has nearly revision G's slack; revision G's worst, the stage 1 to stage 2
hop, has +0.824 ns here.

The named hops are given below on the final layout with the views' slow
parasitics (``make hop-slack`` with ``HOP_SPEF``), with the Manhattan
distance between the worst path's two registers, against revision G's
final layout timed the same way. These parasitics carry 12% more
capacitance than sign-off's extraction at the slow corner, so the hops read
about 0.07 ns below sign-off's figures (the stage 1 to stage 2 hop: +0.753
against +0.824 ns in revision H, +0.551 against +0.625 ns in revision G).

+------------------------------+-------------------+-------------------+
| hop                          | revision H        | revision G        |
+==============================+===================+===================+
| window to the FFT input      | +5.35, 197 um     | +5.59, 332 um     |
+------------------------------+-------------------+-------------------+
| FFT input to stage 1         | +1.26, 312 um     | +1.26, 579 um     |
+------------------------------+-------------------+-------------------+
| stage 1 to stage 2           | +0.75, 366 um     | +0.55, 942 um     |
+------------------------------+-------------------+-------------------+
| stage 2 to stage 3, round    | +1.04, 660 um     | +1.30, 134 um     |
| ``u_fft_d64`` and            |                   |                   |
| ``u_fft_d32``                |                   |                   |
+------------------------------+-------------------+-------------------+
| stage 3 to stage 4           | +1.42, 477 um     | +0.88, 581 um     |
+------------------------------+-------------------+-------------------+
| stage 4 to stage 5           | +1.56, 238 um     | +1.26, 323 um     |
+------------------------------+-------------------+-------------------+
| FFT to bit reversal          | +3.00, 619 um     | +2.56, 202 um     |
+------------------------------+-------------------+-------------------+
| bit reversal to power        | +0.86, 212 um     | +0.79, 675 um     |
+------------------------------+-------------------+-------------------+
| power to accumulator, the    | +3.18, 400 um     | +3.10, 601 um     |
| crossing to the east column  |                   |                   |
+------------------------------+-------------------+-------------------+
| accumulator to normalizer,   | +1.40, 420 um     | +2.23, 978 um     |
| past ``u_acc_hi``            |                   |                   |
+------------------------------+-------------------+-------------------+
| normalizer to classifier,    | +1.90, 366 um     | +1.97, 175 um     |
| past ``u_bg_ram``            |                   |                   |
+------------------------------+-------------------+-------------------+
| classifier loop              | +0.88, 146 um     | +0.90, 237 um     |
+------------------------------+-------------------+-------------------+
| classifier to wind fit       | +2.17, 252 um     | +1.12, 273 um     |
+------------------------------+-------------------+-------------------+
| wind fit to result FIFO      | +2.25, 479 um     | +1.49, 681 um     |
+------------------------------+-------------------+-------------------+

Stage 1 to stage 2, revision G's worst, gains 0.2 ns, because ``u_fft_d128``
and ``u_fft_d64`` face one band at the same x. The hop that passes the two
64-word macros' ends runs 660 um and keeps +1.04 ns, on the segment from the
stage 2 twiddle multiplier's output. The crossing to the east column
carries the power unit's output, with +3.18 ns. The worst slack per mode and
corner is given below.

+--------+---------+--------------+--------------+
| mode   | corner  | setup (ns)   | hold (ns)    |
+========+=========+==============+==============+
| func   | slow    | +0.803       | +0.333       |
+--------+---------+--------------+--------------+
| func   | typ     | +2.370       | +0.227       |
+--------+---------+--------------+--------------+
| func   | fast    | +2.679       | +0.119       |
+--------+---------+--------------+--------------+
| shift  | slow    | +14.431      | +0.333       |
+--------+---------+--------------+--------------+
| shift  | typ     | +16.922      | +0.227       |
+--------+---------+--------------+--------------+
| shift  | fast    | +17.918      | +0.119       |
+--------+---------+--------------+--------------+

The worst hold at the fast corner is ``adc_i_q[8]`` to the scan input of
``u_frame.smp_i[1]``. Hold at the clock-gate and SRAM pins keeps +0.135 ns,
``clk_fabric``'s registers +0.130 ns, and setup at the clock-gate and SRAM
pins +1.024 ns.

4 Clock trees
=============

The clock-tree check measures every register and SRAM clock pin on the
final layout with each corner's view parasitics. ``clk_sample`` enters at
the south edge beside the window and ``clk_fabric`` at the east edge beside
the fabric.

+----------------+--------+----------------+-----------+----------------+----------------+
| clock          | corner | insertion (ns) | skew (ns) | registers (ns) | SRAM pins (ns) |
+================+========+================+===========+================+================+
| ``clk_sample`` | slow   | 2.242          | 0.355     | 2.015 to 2.242 | 1.887 to 1.997 |
+----------------+--------+----------------+-----------+----------------+----------------+
| ``clk_sample`` | typ    | 1.378          | 0.204     | 1.244 to 1.378 | 1.174 to 1.222 |
+----------------+--------+----------------+-----------+----------------+----------------+
| ``clk_sample`` | fast   | 0.892          | 0.143     | 0.809 to 0.892 | 0.749 to 0.788 |
+----------------+--------+----------------+-----------+----------------+----------------+
| ``clk_fabric`` | slow   | 1.158          | 0.069     | 1.089 to 1.158 |                |
+----------------+--------+----------------+-----------+----------------+----------------+
| ``clk_fabric`` | typ    | 0.725          | 0.045     | 0.679 to 0.725 |                |
+----------------+--------+----------------+-----------+----------------+----------------+
| ``clk_fabric`` | fast   | 0.475          | 0.023     | 0.452 to 0.475 |                |
+----------------+--------+----------------+-----------+----------------+----------------+

``clk_sample``'s insertion delay rises from revision G's 2.140 ns to 2.242
ns, because its pin is at the south edge and its latest registers, the
normalizer's capture registers at ``u_bg_ram``'s pins, lie about 1,960 um
(Manhattan) from it. Its skew is 0.355 ns (revision G
0.303 ns), with the SRAM pins 0.128 ns ahead of the earliest register.

5 Power and the own checks
==========================

The power on the workload run at the typical corner is 46.07 mW, against
revision G's 45.77 mW and the goal of 62.8 mW. Over the streaming window
alone (``make stream-sq`` and ``make stream-mem``) revision H takes 94.80
mW against revision G's 94.39 mW. The classes on the workload
(``scripts/power_breakdown.py``) are given below.

+------------------------+--------------+--------------+
| class (mW)             | revision H   | revision G   |
+========================+==============+==============+
| clock network          | 7.57         | 7.37         |
+------------------------+--------------+--------------+
| registers behind gates | 13.92        | 14.00        |
+------------------------+--------------+--------------+
| free registers         | 2.13         | 2.06         |
+------------------------+--------------+--------------+
| combinational          | 7.95         | 7.84         |
+------------------------+--------------+--------------+
| macros                 | 14.51        | 14.50        |
+------------------------+--------------+--------------+
| total                  | 46.07        | 45.77        |
+------------------------+--------------+--------------+

By unit the FFT takes 15.18 mW, the bit-reversal SRAM 2.61 mW and the
fabric 2.20 mW. The macros take 14.51 mW on the workload and 43.53 mW while
streaming, as in revision G. Of the 0.30 mW more than revision G, the clock
network takes 0.20 mW. The static IR drop is
0.071% (0.86 mV) on the worse rail, against revision G's 0.074%.

The own checks passed: the floorplan (square die, margins, every macro at
its planned place and orientation, passages, pins on the south and east
edges), chains and tree leaves on the final layout, the clock check above,
TopMetal2 empty, the views read back at a stand-in top against revision H's
own pins with both faulty copies caught, the scan shift through all eight
chains with and without the layout's delays at slow and fast with both
clocks in phase and both SRAM enables low at every ``clk_sample`` edge, the
four-state runs on the RTL and the netlist, the spare check, the pin-order
check against the pin map (59 south and 155 east pins in order), the gated
FFT rows against the shift register, and the gate-activity test with its
faulty copies.

6 Not done
==========

The first closure's trial attempt C7 was not kept after its DRC marker. The
spare check measures straight distance, so a spare across a macro counts as
reached (design review, finding H-9). The kit's macros are black boxes to
the block's sign-off, as in every revision.
