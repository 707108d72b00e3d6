.. ---------------------------------------------------------------------------
.. r30_trial_sq.rst  Trial layouts of revision H
.. ---------------------------------------------------------------------------

###############################
R30 Trial layouts of revision H
###############################

Run R30 placed and globally routed revision H at 6.944 ns in the square die
of 1,542.24 um, with a core of 1,505.76 x 1,504.44 um, at four threads. Both
arrangements of the plan were tried: two macro columns (a U) and a band
arrangement with one full-width FFT band. Each attempt ran the flow from
the macros to the global route in two to four minutes and was judged
there: the router's overflow over the adjusted capacity, its tightest area,
the slack of ``clk_sample`` at the slow corner after placement and after
the global route, the density of each region and the map of route demand
by layer. The bar before detailed routing is no overflow and a placed slack
above -0.35 ns (5% of the period). Every attempt started from the same
synthesized netlist (920,416 um2 of standard cells with scan flops, 550,539
um2 of macros, 64.9% of the core) and the review's proposed places
(Porirua-DPP Design Review, section 8), and each changed one thing that the
previous attempt's congestion report or paths pointed at.

1 Attempts
==========

The attempts are listed below. Overflow is the route gate's count after
the repair on the global routes, in tracks, and the places are on the die.

+---------+------------------------------------------+--------+---------+----------+----------------------------------+
| attempt | change                                   | placed | global  | overflow | tightest area                    |
|         |                                          | (ns)   | route   | (tracks) |                                  |
|         |                                          |        | (ns)    |          |                                  |
+=========+==========================================+========+=========+==========+==================================+
| C1      | columns at the review's places,          | +0.757 | +0.902  | 104      | 100%, Metal2 along the die's     |
|         | ``u_acc_lo``, ``u_acc_hi`` and           |        |         |          | east margin beside ``u_bg_ram``  |
|         | ``u_bg_ram`` flush east                  |        |         |          | and at the west ends of the east |
|         |                                          |        |         |          | macros                           |
+---------+------------------------------------------+--------+---------+----------+----------------------------------+
| C2      | ``u_bg_ram`` in the middle of the east   | +0.763 | +0.233  | 5        | 103% at (1454, 850), east of     |
|         | column, open on both sides               |        |         |          | ``u_bg_ram``                     |
+---------+------------------------------------------+--------+---------+----------+----------------------------------+
| C3      | ``u_bg_ram`` 28.8 um further west,       | +0.708 | +0.740  | 3        | 103% at (1440, 878), east of     |
|         | widening the east side                   |        |         |          | ``u_bg_ram``                     |
+---------+------------------------------------------+--------+---------+----------+----------------------------------+
| C4      | passage east of ``u_bg_ram`` kept free   | +0.654 | +0.140  | 1        | 107% at (763, 576), east end of  |
|         | of cells                                 |        |         |          | ``u_fft_d64``                    |
+---------+------------------------------------------+--------+---------+----------+----------------------------------+
| C5      | also east of the ``u_fft_d64`` and       | +0.700 | +0.785  | 1        | 96%, one Metal4 edge at (806,    |
|         | ``u_fft_d32`` pair and of ``u_fft_d128`` |        |         |          | 850), ``u_bg_ram``'s south-west  |
|         |                                          |        |         |          | corner                           |
+---------+------------------------------------------+--------+---------+----------+----------------------------------+
| C6      | C5 with every macro's west edge on the   | +0.749 | +0.760  | 2        | 95%, (792 to 806, 850), the same |
|         | global router's 7.2 um grid (run R26's   |        |         |          | corner                           |
|         | rule)                                    |        |         |          |                                  |
+---------+------------------------------------------+--------+---------+----------+----------------------------------+
| C6b     | C5 with only ``u_bg_ram``'s west edge on | +0.686 | +0.189  | 1        | 100%, (763, 850), west of the    |
|         | that grid                                |        |         |          | same corner                      |
+---------+------------------------------------------+--------+---------+----------+----------------------------------+
| C7      | C6b and a passage west of ``u_bg_ram``,  | +0.730 | +0.158  | 0        | 97%                              |
|         | where the normalizer's outputs pass to   |        |         |          |                                  |
|         | the classifier                           |        |         |          |                                  |
+---------+------------------------------------------+--------+---------+----------+----------------------------------+
| C7b     | C7 with every west edge on the grid      | +0.757 | +0.206  | 3        | 100%, (29 to 43, 346), west of   |
|         |                                          |        |         |          | ``u_fft_d128``                   |
+---------+------------------------------------------+--------+---------+----------+----------------------------------+
| C8      | C7 with ``u_bg_ram`` and its passages    | +0.743 | +0.796  | 0        | 94%                              |
|         | one row lower, after C7's closure failed |        |         |          |                                  |
|         | the DRC deck (run R31)                   |        |         |          |                                  |
+---------+------------------------------------------+--------+---------+----------+----------------------------------+
| B1      | bands at the review's places, the window | +0.650 | +0.777  | 2        | 102% at (763, 965), north of the |
|         | strip 158.76 um high                     |        |         |          | passage and west of ``u_bg_ram`` |
+---------+------------------------------------------+--------+---------+----------+----------------------------------+
| B2      | ``u_bg_ram`` moved from the north band's | see    | -1.680  | 2,974    | 134% at (1498, 216), east end of |
|         | east end into the pocket over            | below  |         |          | ``u_fft_d32``                    |
|         | ``u_fft_d64``                            |        |         |          |                                  |
+---------+------------------------------------------+--------+---------+----------+----------------------------------+

C1's overflow came from the east column's wall. ``u_acc_hi`` and
``u_bg_ram`` stood flush with the core's east edge, so every net between
the normalizer over ``u_bg_ram`` and the fabric in the south-east (the
table path, the configuration words, the normalizer's refresh values) went
round the macros' west ends or through the 18 um die margin at the east,
where the router reported 4 tracks over on each gcell. C2 and C3 gave those
nets both sides of ``u_bg_ram``, and C4 to C7 kept cells out of the strips
where the remaining overflow sat, each named by the router's congestion
report. The last one, at ``u_bg_ram``'s south-west corner, carried the
normalizer's outputs (``norm_z``, ``fine_shift``, ``stage_first``) to the
classifier, and C7's passage there cleared it. Putting the macros' west
edges on the global router's grid, which served in run R26, did not help
here (C6, C7b), because the overflow lay beside the macros' corners, not
in a gcell cut by an edge.

B1 met the placement bar and ended 2 tracks over at the global route, in
the north band just north of the row-2 passage, where the stream from the
passage meets the normalizer's pins. B2 moved ``u_bg_ram`` west to take the
normalizer out of that area and failed badly: stage 6's twiddle multiplier
lost 1.68 ns and the route overflowed at the east end of the lower row. B2's
placed database was overwritten by a later run before it was read, so its
placed slack and region densities are not given.

C7 met both bars and was taken to closure, whose final layout equalled the
trial's byte for byte (DEF md5 88e62b00...). Its sign-off then failed one
DRC rule at ``u_bg_ram``'s pin edge (run R31, section 1), and C8 moved the
macro one row lower. C8 met both bars with more margin than C7 and was
built.

2 Regions
=========

The placed density of each region of C8 and B1 is given below. Regions run
from the core's corner and count free row area only. The placer's lowest
feasible density was 0.579 in C8 and 0.577 in B1, against the target of
0.65.

+----------+--------------------------------------+-------------+-------------+---------+
| attempt  | region                               | free (um2)  | cells (um2) | density |
+==========+======================================+=============+=============+=========+
| C8       | window, x 0 to 733, y 0 to 200.34    | 115,269     | 57,515      | 49.9%   |
|          +--------------------------------------+-------------+-------------+---------+
|          | band A, x 0 to 733, y 200.34 to 567  | 167,473     | 101,650     | 60.7%   |
|          +--------------------------------------+-------------+-------------+---------+
|          | band B, x 0 to 733, y 567 up         | 471,238     | 266,851     | 56.6%   |
|          +--------------------------------------+-------------+-------------+---------+
|          | accumulator, x 733 on, y 1,096.2 up  | 154,703     | 90,459      | 58.5%   |
|          +--------------------------------------+-------------+-------------+---------+
|          | normalizer, x 733 on, y 831.6 to     | 130,184     | 57,890      | 44.5%   |
|          | 1,096.2                              |             |             |         |
|          +--------------------------------------+-------------+-------------+---------+
|          | south-east, x 733 on, y 0 to 831.6   | 639,624     | 377,635     | 59.0%   |
|          +--------------------------------------+-------------+-------------+---------+
|          | core                                 | 1,678,491   | 951,999     | 56.7%   |
+----------+--------------------------------------+-------------+-------------+---------+
| B1       | south strip, y 0 to 158.76           | 204,808     | 114,844     | 56.1%   |
|          +--------------------------------------+-------------+-------------+---------+
|          | FFT band with its rows, y 158.76 to  | 579,969     | 317,816     | 54.8%   |
|          | 650.16                               |             |             |         |
|          +--------------------------------------+-------------+-------------+---------+
|          | north band with its rows, y 650.16   | 894,657     | 518,251     | 57.9%   |
|          | up                                   |             |             |         |
|          +--------------------------------------+-------------+-------------+---------+
|          | core                                 | 1,679,434   | 950,911     | 56.6%   |
+----------+--------------------------------------+-------------+-------------+---------+

No region of either arrangement placed above 61%, against revision G's FFT
band at 63.2%. B1's south strip drew far more than the window, about
115,000 um2 of the post-processing, which then crosses both rows.

3 Route demand
==============

The route demand of each global route by layer is given below, as the nets
crossing a gcell over the layer's adjusted tracks (``scripts/congestion_map.py``
on the router's guides), over the open gcells.

+----------+-------------+----------------------+-------------+----------------------+
| layer    | C8 mean     | C8 gcells over 0.95  | B1 mean     | B1 gcells over 0.95  |
+==========+=============+======================+=============+======================+
| Metal2   | 0.53        | 6,563 of 36,376      | 0.52        | 6,333 of 36,179      |
+----------+-------------+----------------------+-------------+----------------------+
| Metal3   | 0.49        | 2,298                | 0.49        | 2,441                |
+----------+-------------+----------------------+-------------+----------------------+
| Metal4   | 0.28        | 104                  | 0.26        | 44                   |
+----------+-------------+----------------------+-------------+----------------------+
| Metal5   | 0.18        | 3 of 46,225          | 0.20        | 15 of 46,225         |
+----------+-------------+----------------------+-------------+----------------------+

The demand through each passage, as the mean and the highest gcell on its
busiest vertical layers, is given below (``--window`` of the same script,
places on the die).

+---------+---------------------------------------------+---------------+---------------+
| attempt | passage                                     | Metal2 mean,  | Metal4 mean,  |
|         |                                             | highest       | highest       |
+=========+=============================================+===============+===============+
| C8      | west of the west macros, x 18 to 48         | 0.41, 1.52    | 0.27, 1.10    |
+---------+---------------------------------------------+---------------+---------------+
| C8      | east of ``u_fft_d128``, x 750 to 792        | 0.70, 1.14    | 0.59, 0.94    |
+---------+---------------------------------------------+---------------+---------------+
| C8      | east of ``u_fft_d64`` and ``u_fft_d32``     | 0.89, 1.33    | 0.66, 0.94    |
+---------+---------------------------------------------+---------------+---------------+
| C8      | west of ``u_bg_ram``, x 760 to 806          | 0.93, 1.52    | 0.78, 1.10    |
+---------+---------------------------------------------+---------------+---------------+
| C8      | east of ``u_bg_ram``, x 1,410 to 1,524      | 0.41, 1.33    | 0.36, 1.10    |
+---------+---------------------------------------------+---------------+---------------+
| C8      | crossing at the north, x 746 to 821, y      | 0.49, 1.33    | 0.29, 0.94    |
|         | 1,250 up                                    |               |               |
+---------+---------------------------------------------+---------------+---------------+
| B1      | row-1 passage, x 731 to 809                 | 0.86, 1.33    | 0.68, 1.10    |
+---------+---------------------------------------------+---------------+---------------+
| B1      | row-2 passage, x 731 to 809                 | 0.80, 1.33    | 0.70, 1.02    |
+---------+---------------------------------------------+---------------+---------------+

The passages of C8 west of ``u_bg_ram`` and by the FFT's middle pair carry
the most, about 0.9 of Metal2 on average, which is why they are kept free
of cells. B1's two row passages carry 0.80 to 0.86 on
the same measure, with no other way through their rows.

4 Paths
=======

The worst path of each clock after placement and after the global route is
given below.

+---------+------------+-----------------------------------------------------------+---------+
| attempt | clock      | path                                                      | slack   |
|         |            |                                                           | (ns)    |
+=========+============+===========================================================+=========+
| C8      | clk_sample | placed: ``u_bg_ram`` read to ``u_normalize.background``   | +0.74   |
|         |            +-----------------------------------------------------------+---------+
|         |            | global route: ``u_fft_d128`` read to its read word        | +0.80   |
|         +------------+-----------------------------------------------------------+---------+
|         | clk_fabric | ``ahb_hsel`` and ``ahb_haddr`` to ``ahb_hrdata``          | +1.40,  |
|         |            |                                                           | +1.30   |
+---------+------------+-----------------------------------------------------------+---------+
| B1      | clk_sample | placed: ``u_power.reduce_carry`` to ``pwr_data``          | +0.65   |
|         |            +-----------------------------------------------------------+---------+
|         |            | global route: ``u_fft_d128`` read to its read word        | +0.78   |
|         +------------+-----------------------------------------------------------+---------+
|         | clk_fabric | ``ahb_hwdata`` and ``ahb_haddr`` to ``ahb_hrdata``        | +1.32,  |
|         |            |                                                           | +1.26   |
+---------+------------+-----------------------------------------------------------+---------+

C7's worst path at the global route (+0.16 ns) ran from the last flop of
scan chain 1 to its ``scan_out`` pin in functional mode. In C8 that path is
not among the worst.

The named hops of the data path are given below at the global route
(``make hop-slack``), with the Manhattan distance between the worst path's
two registers. Revision G's figures are its sign-off slack (the review's
table).

+------------------------------+---------------+---------------+---------------+
| hop                          | C8 slack,     | B1 slack,     | revision G    |
|                              | length        | length        | slack         |
+==============================+===============+===============+===============+
| window to the FFT input      | +5.33, 197 um | +5.73, 18 um  | +5.61         |
+------------------------------+---------------+---------------+---------------+
| FFT input to stage 1         | +1.44, 317 um | +1.53, 244 um | +1.34         |
+------------------------------+---------------+---------------+---------------+
| stage 1 to stage 2           | +1.04, 366 um | +1.04, 368 um | +0.625        |
+------------------------------+---------------+---------------+---------------+
| stage 2 to stage 3           | +1.31, 660 um | +1.34, 860 um | +1.94         |
+------------------------------+---------------+---------------+---------------+
| stage 3 to stage 4           | +1.49, 477 um | +1.08, 888 um | +0.894        |
+------------------------------+---------------+---------------+---------------+
| stage 4 to stage 5           | +1.56, 259 um | +1.61, 323 um |               |
+------------------------------+---------------+---------------+---------------+
| bit reversal to power        | +0.84, 212 um | +0.93, 1,240  | +0.848        |
|                              |               | um            |               |
+------------------------------+---------------+---------------+---------------+
| power to accumulator         | +3.45, 424 um | +2.58, 566 um | +3.13         |
+------------------------------+---------------+---------------+---------------+
| accumulator to normalizer    | +2.01, 420 um | +2.19, 766 um |               |
+------------------------------+---------------+---------------+---------------+
| classifier loop              | +0.86, 146 um | +0.81, 152 um |               |
+------------------------------+---------------+---------------+---------------+
| wind fit to result FIFO      | +2.27, 461 um | +2.00, 945 um |               |
+------------------------------+---------------+---------------+---------------+

Every hop kept at least +0.84 ns in C8. The crossing to the east column
carries the power unit's output, which the placer kept by ``u_brev_ram``'s
pins (212 um from the bit reversal's capture), so the tight capture-to-power
path does not cross. In B1 that path ran 1,240 um to a power unit north of
the passage.

5 Power and pictures
====================

A vectorless power figure of each placed arrangement (``make
power-estimate``, every input toggling in one cycle of ten, slow corner,
placement parasitics) compares the two floorplans. It is no workload's
power, which is the sign-off figure of run R31 for C8.

+----------+--------------+----------------+-----------------+-----------------+
| attempt  | total (mW)   | internal (mW)  | switching (mW)  | wire length at  |
|          |              |                |                 | global route    |
+==========+==============+================+=================+=================+
| C8       | 96.60        | 62.00          | 34.60           | 3.84 m          |
+----------+--------------+----------------+-----------------+-----------------+
| B1       | 104.00       | 66.60          | 37.30           | 3.86 m          |
+----------+--------------+----------------+-----------------+-----------------+

B1 takes 7.7% more, in internal and switching power alike, with a global
route 0.5% longer. The difference was not traced further. ``runs/placed_sq.png`` shows the placed layouts of C8 (left)
and B1 (right), and ``runs/congestion_sq.png`` C8's route demand on Metal2
to Metal5 (left to right, top to bottom).

6 Not done
==========

The bands arrangement was not routed in detail, so it has no sign-off power.
B2's placed figures were lost, as section 1 says. No
attempt changed a macro's orientation, the pin map or the router's layer
shares, and the C8 arrangement was not tried with other east-column
heights.
