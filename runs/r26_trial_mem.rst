.. ---------------------------------------------------------------------------
.. r26_trial_mem.rst  Trial layouts of revision G
.. ---------------------------------------------------------------------------

####################################
R26 Trial layouts of revision G
####################################

Run R26 placed and globally routed revision G at 6.944 ns in the die that
the area goal allows, 1,935.36 x 1,209.60 um, at four threads, on revision
G's own netlist (53,736 cells, 7,712 registers, 933,434 um2 of standard
cells after scan insertion). Each attempt ran the flow from the floorplan
to the global route in about 90 s and was judged there, as in run R21: the
router's overflow over the adjusted capacity, its tightest area, the slack
of ``clk_sample`` at the slow corner after placement and after the global
route, and the map of route demand by layer. The bar before detailed
routing is no overflow and a placed slack above -0.35 ns (5% of the
period). The macros of every attempt were placed by revision G's rule:
north row flush with the core's top edge, so that the pockets under
``u_fft_d128`` and ``u_fft_d64`` open into the FFT band, and the middle
row's macros level along the edge that the attempt gives.

1 Attempts
==========

The attempts and what each changed are listed below. Overflow is the
router's final count after the repair on the global routes, in tracks.

+---------+------------------------------------+------------+----------+-----------+--------------------------+
| attempt | change                             | placed     | overflow | tightest  | where                    |
|         |                                    | slack      |          |           |                          |
+=========+====================================+============+==========+===========+==========================+
| T1      | revision F's 60 um channel and     | +0.50      | 305      | 106%      | Metal2 in the channel    |
|         | 100 um passage, middle row bottoms |            |          |           | between ``u_brev_ram``   |
|         | level at 593.46 um (the pocket     |            |          |           | and ``u_fft_d32``, 106   |
|         | over ``u_fft_d32`` into the FFT    |            |          |           | gcell edges              |
|         | band), lower band at revision F's  |            |          |           |                          |
|         | area                               |            |          |           |                          |
+---------+------------------------------------+------------+----------+-----------+--------------------------+
| T2      | channel 80 um                      | +0.51      | 2        | 104%      | the lower band's east    |
|         |                                    |            |          |           | (1,591, 367), the corner |
|         |                                    |            |          |           | of ``u_fft_d32``         |
+---------+------------------------------------+------------+----------+-----------+--------------------------+
| T3      | T2 with the middle row two rows    | +0.71      | 21       | 98%       | the channel again        |
|         | higher                             |            |          |           |                          |
+---------+------------------------------------+------------+----------+-----------+--------------------------+
| T4      | channel 100 um                     | -0.71      | 0        | 98%       | none, but lower-band     |
|         |                                    |            |          |           | logic in the pocket over |
|         |                                    |            |          |           | ``u_fft_d32``            |
+---------+------------------------------------+------------+----------+-----------+--------------------------+
| T5      | T4 with the middle row's tops      | +0.64      | 1        | 99%       | the passage beside       |
|         | level, the pocket into the lower   |            |          |           | ``u_fft_d32``            |
|         | band, and the row six rows lower   |            |          |           |                          |
+---------+------------------------------------+------------+----------+-----------+--------------------------+
| T6      | T5 with a 120 um passage           | +0.62      | 48       | 95%       | the lower band's Metal3  |
+---------+------------------------------------+------------+----------+-----------+--------------------------+
| T7      | T5 two rows higher, to even the    | +0.64      | 3        | 106%      | the passage beside       |
|         | bands' densities                   |            |          |           | ``u_fft_d32``            |
+---------+------------------------------------+------------+----------+-----------+--------------------------+
| T8      | T7 with a 107.2 um passage         | +0.49      | 1        | 105%      | the lower band's east    |
+---------+------------------------------------+------------+----------+-----------+--------------------------+
| T9      | T8 two rows higher                 | +0.56      | 7        | 107%      | the lower band's east    |
|         |                                    |            |          |           | and the channel          |
+---------+------------------------------------+------------+----------+-----------+--------------------------+
| T10     | T8 with routability-driven         | +0.49      | 1        | 105%      | the placement came out   |
|         | placement                          |            |          |           | unchanged                |
+---------+------------------------------------+------------+----------+-----------+--------------------------+
| T11     | T5 with a 107.2 um passage         | +0.44      | 1        | 100%      | the gcell that           |
|         |                                    |            |          |           | ``u_fft_d32``'s east     |
|         |                                    |            |          |           | edge cuts                |
+---------+------------------------------------+------------+----------+-----------+--------------------------+
| T12     | T4 with a 107.2 um passage         | +0.70      | 0        | 102%      | none                     |
+---------+------------------------------------+------------+----------+-----------+--------------------------+

T1 showed what the pockets do. The FFT band gained 117,000 um2 of rows
beside its macros, and the placer filled part of the pocket over
``u_fft_d32`` and the band's east end with lower-band logic (the result
FIFO's 749 registers and part of the wind fit), whose nets then crossed the
middle row. The channel between the middle macros took them and its Metal2
overflowed on 106 gcell edges. A wider channel removed that overflow (T2,
T4), and in T4 the route gate passed, but a placed path from the wind
fit's solver in the lower band to its record registers in the pocket missed
by 0.71 ns before repair. Moving the pocket into the lower band (T5) kept
that logic in its band and left one track at the passage. From there the
remaining one to seven tracks moved between the passage, the corners of
``u_fft_d32`` and the solver's multiplier in the lower band's east with
each change of the row's height or the passage's width, and the
routability-driven placement changed nothing. T12 kept T4's arrangement,
which the review asked for (finding G-4), and widened the passage by one
gcell. It met both bars and was taken to closure (run R27).

Attempts T5 to T11 differ by one to seven tracks, close to the router's
own noise, and were judged on the overflow's place as much as on its count.
T4, T11 and T12 ran in scratch variants with the settings given on the
command line; T12's result was then repeated exactly from the committed
patch.

2 Densities and demand
======================

The following table gives the standard-cell density of each level of T12
after placement (``scripts/band_density.py``), over the free row area. The
placer's lowest feasible density was 0.591, against the target of 0.65.
The FFT band's line counts every row above the middle row and the pocket
over ``u_fft_d32``.

+--------------------+--------------------+--------------+-------------+----------+------------+
| level              | y (um)             | free row     | cells (um2) | density  | revision F |
|                    |                    | area (um2)   |             |          | placed     |
+====================+====================+==============+=============+==========+============+
| north row level    | 1,069.74 to        | 85,034       | 41,831      | 49.2%    | 25.1%      |
|                    | 1,190.70           |              |             |          |            |
+--------------------+--------------------+--------------+-------------+----------+------------+
| upper band         | 730.43 to 1,069.74 | 629,844      | 379,010     | 60.2%    | 59.2%      |
+--------------------+--------------------+--------------+-------------+----------+------------+
| middle row level   | 593.46 to 730.43   | 107,104      | 45,153      | 42.2%    | 39.0%      |
+--------------------+--------------------+--------------+-------------+----------+------------+
| lower band         | 155.87 to 593.46   | 809,661      | 489,293     | 60.4%    | 59.3%      |
+--------------------+--------------------+--------------+-------------+----------+------------+
| south row level    | 18.90 to 155.87    | 31,498       | 7,122       | 22.6%    | 39.3%      |
+--------------------+--------------------+--------------+-------------+----------+------------+
| core               |                    | 1,663,141    | 962,409     | 57.9%    | 57.0%      |
+--------------------+--------------------+--------------+-------------+----------+------------+
| FFT band with its  | 593.46 to 1,190.70 | 714,877      | 443,526     | 62.0%    | 57.2%      |
| pockets            |                    |              |             |          |            |
+--------------------+--------------------+--------------+-------------+----------+------------+

The route demand of T12's global route by layer is given below against
revision F's (run R21, A6), as the nets crossing a gcell over the layer's
adjusted tracks (``scripts/congestion_map.py`` on the router's guides).

+----------+----------+--------------------+----------+--------------------+
| layer    | G mean   | G gcells over 0.95 | F mean   | F gcells over 0.95 |
+==========+==========+====================+==========+====================+
| Metal2   | 0.52     | 6,197 of 36,171    | 0.50     | 6,082 of 36,810    |
+----------+----------+--------------------+----------+--------------------+
| Metal3   | 0.49     | 2,335              | 0.48     | 2,123              |
+----------+----------+--------------------+----------+--------------------+
| Metal4   | 0.26     | 60                 | 0.25     | 93                 |
+----------+----------+--------------------+----------+--------------------+
| Metal5   | 0.20     | 7                  | 0.19     | 13                 |
+----------+----------+--------------------+----------+--------------------+

The map (``runs/congestion_mem.png``: Metal2 and Metal3 above, Metal4 and
Metal5 below, macros grey) shows the Metal2 and Metal4 demand at the three
openings of the middle row, and the Metal3 demand in the lower band's east
around the wind fit's solver, where the router's tightest window lies
(102%). The FFT band's turn east of ``u_fft_d64``, revision F's tightest
window (110%), now stays below 100%. The router's total wire length was
3.84 m (revision F 3.79 m).

3 Worst paths at placement
==========================

The worst setup paths of T12 after placement at the slow corner are given
below, with ideal clocks.

+--------------+--------------------------------------------------------------+------------+
| clock        | path                                                         | slack (ns) |
+==============+==============================================================+============+
| clk_sample   | ``u_normalize.reduce_sum`` to ``coarse_over``                | +0.70      |
+--------------+--------------------------------------------------------------+------------+
| clk_sample   | ``u_fft.g_stage[4]`` gated-row pointer to the butterfly      | +0.75      |
|              | output                                                       |            |
+--------------+--------------------------------------------------------------+------------+
| clk_sample   | ``u_bg_ram`` read to ``u_normalize.background``              | +0.76      |
+--------------+--------------------------------------------------------------+------------+
| clk_fabric   | ``ahb_haddr`` to ``ahb_hrdata`` through the register read    | +1.41      |
+--------------+--------------------------------------------------------------+------------+

After the tree and its repair ``clk_sample`` kept +0.75 ns and after the
global route +0.59 ns, with hold at +0.17 ns at the fast corner. The power
of T12's routed layout is the sign-off figure of run R27, because routing
costs about as long as placement here.

4 Not done
==========

No attempt changed the macro orientations, the order within a row or the
router's layer shares. The overflow of T5 to T11 was not traced net by net.
