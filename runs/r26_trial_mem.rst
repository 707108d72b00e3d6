.. ---------------------------------------------------------------------------
.. r26_trial_mem.rst  Trial layouts of revision G
.. ---------------------------------------------------------------------------

####################################
R26 Trial layouts of revision G
####################################

Run R26 placed and globally routed revision G at 6.944 ns in the die that
the area goal allows, 1,935.36 x 1,209.60 um, at four threads. Each attempt
ran the flow from the floorplan to the global route in about 90 s and was
judged there, as in run R21: the router's overflow over the adjusted
capacity, its tightest area, the slack of ``clk_sample`` at the slow corner
after placement and after the global route, and the map of route demand by
layer. The bar before detailed routing is no overflow and a placed slack
above -0.35 ns (5% of the period).

Attempts T1 to T12 ran on the first plan, with ``u_fft_d128`` on the
single-port 64-word macro (53,736 cells, 933,434 um2 of standard cells),
while run R25 was still checking the new macros alone. R25 then found the
single-port macro failing the kit's deck, so ``u_fft_d128`` went back to
its 256-word macro, and attempt U1 ran on that netlist (920,311 um2). U1
kept T12's rows, channel and passage, met both bars and was taken to
closure (run R27). T12's own closure had reached sign-off with every check
passing except the record, which it had not yet been given, and was
dropped with the macro.

The macros of every attempt were placed by revision G's rule: north row
flush with the core's top edge, so that the pockets under the lower north
macros open into the FFT band, and the middle row's macros level along the
edge that the attempt gives.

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
| U1      | T12 with ``u_fft_d128`` on its     | +0.68      | 0        | 87%       | none                     |
|         | 256-word macro                     |            |          |           |                          |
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
gcell. It met both bars. U1 took the same settings with ``u_fft_d128`` on
its taller 256-word macro, which closes the pocket under it, and met both
bars with more room: its tightest window asked for 87%, because the pair
delay's registers were gone and the pocket under ``u_fft_d64`` lies where
the data turns south.

Attempts T5 to T11 differ by one to seven tracks, close to the router's
own noise, and were judged on the overflow's place as much as on its count.
T4, T11 and T12 ran in scratch variants with the settings given on the
command line; T12's result was then repeated exactly from the committed
patch.

2 Densities and demand
======================

The following table gives the standard-cell density of each level of U1
after placement (``scripts/band_density.py``), over the free row area. The
placer's lowest feasible density was 0.601, against the target of 0.65.
The FFT band's line counts every row above the middle row and the pocket
over ``u_fft_d32``. T12 placed its FFT band at 62.0% and its lower band at
60.4%.

+--------------------+--------------------+--------------+-------------+----------+------------+
| level              | y (um)             | free row     | cells (um2) | density  | revision F |
|                    |                    | area (um2)   |             |          | placed     |
+====================+====================+==============+=============+==========+============+
| north row level    | 1,050.84 to        | 77,286       | 35,359      | 45.8%    | 25.1%      |
|                    | 1,190.70           |              |             |          |            |
+--------------------+--------------------+--------------+-------------+----------+------------+
| upper band         | 730.43 to 1,050.84 | 592,637      | 364,613     | 61.5%    | 59.2%      |
+--------------------+--------------------+--------------+-------------+----------+------------+
| middle row level   | 593.46 to 730.43   | 107,104      | 46,167      | 43.1%    | 39.0%      |
+--------------------+--------------------+--------------+-------------+----------+------------+
| lower band         | 155.87 to 593.46   | 809,661      | 496,358     | 61.3%    | 59.3%      |
+--------------------+--------------------+--------------+-------------+----------+------------+
| south row level    | 18.90 to 155.87    | 31,498       | 9,188       | 29.2%    | 39.3%      |
+--------------------+--------------------+--------------+-------------+----------+------------+
| core               |                    | 1,618,187    | 951,685     | 58.8%    | 57.0%      |
+--------------------+--------------------+--------------+-------------+----------+------------+
| FFT band with its  | 593.46 to 1,190.70 | 669,924      | 423,124     | 63.2%    | 57.2%      |
| pockets            |                    |              |             |          |            |
+--------------------+--------------------+--------------+-------------+----------+------------+

The route demand of U1's global route by layer is given below against
revision F's (run R21, A6), as the nets crossing a gcell over the layer's
adjusted tracks (``scripts/congestion_map.py`` on the router's guides).

+----------+----------+--------------------+----------+--------------------+
| layer    | G mean   | G gcells over 0.95 | F mean   | F gcells over 0.95 |
+==========+==========+====================+==========+====================+
| Metal2   | 0.53     | 6,331 of 35,279    | 0.50     | 6,082 of 36,810    |
+----------+----------+--------------------+----------+--------------------+
| Metal3   | 0.50     | 2,337              | 0.48     | 2,123              |
+----------+----------+--------------------+----------+--------------------+
| Metal4   | 0.27     | 39                 | 0.25     | 93                 |
+----------+----------+--------------------+----------+--------------------+
| Metal5   | 0.20     | 9                  | 0.19     | 13                 |
+----------+----------+--------------------+----------+--------------------+

The map (``runs/congestion_mem.png``: Metal2 and Metal3 above, Metal4 and
Metal5 below, macros grey) shows the Metal2 and Metal4 demand at the three
openings of the middle row and the Metal3 demand in the lower band's east
around the wind fit's solver, where the router's tightest window lies
(87%). The FFT band's turn east of ``u_fft_d64``, revision F's tightest
window (110%), now lies beside the pocket under that macro. The router's
total wire length was 3.81 m (revision F 3.79 m). T12's map is not kept.

3 Worst paths at placement
==========================

The worst setup paths of U1 after placement at the slow corner are given
below, with ideal clocks.

+--------------+--------------------------------------------------------------+------------+
| clock        | path                                                         | slack (ns) |
+==============+==============================================================+============+
| clk_sample   | ``u_bg_ram`` read to ``u_normalize.background``              | +0.68      |
+--------------+--------------------------------------------------------------+------------+
| clk_sample   | ``u_windfit.u_los.u_cordic`` ``y`` to ``x``                  | +0.70      |
+--------------+--------------------------------------------------------------+------------+
| clk_sample   | ``u_accum`` low capture to the low sum                       | +0.73      |
+--------------+--------------------------------------------------------------+------------+
| clk_fabric   | ``ahb_haddr`` to ``ahb_hrdata`` through the register read    | +1.43      |
+--------------+--------------------------------------------------------------+------------+

After the tree and its repair ``clk_sample`` kept +0.70 ns and after the
global route +0.81 ns, with hold at +0.23 ns at the fast corner. The power
of U1's routed layout is the sign-off figure of run R27, because routing
costs about as long as placement here.

4 Not done
==========

No attempt changed the macro orientations, the order within a row or the
router's layer shares. The overflow of T5 to T11 was not traced net by net.
The first plan's trial started before run R25 had ended, against the order
in which the plan puts the two.
