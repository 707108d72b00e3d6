.. ---------------------------------------------------------------------------
.. r2_first_placement.rst  First placement of the full design
.. ---------------------------------------------------------------------------

#########################################
R2 First placement of the full design
#########################################

The full design at ``FFT_POINTS`` = 256 was taken through floorplan, macro
rows, pins, power grid, scan flop swap, global placement, chain stitching,
repair and detailed placement (``make place``, commit 0922556, four
threads, 95 s in all).

Timing after placement at the slow corner, with scan flops, 32 clock
gates, 5% derates and the setup uncertainty, is given below by path group.
Clocks are still ideal.

=================  ==================  ==================  ======================================
path group         after global place  after repair        worst endpoint
=================  ==================  ==================  ======================================
clk_sample         +0.496 ns           +0.661 ns           ``u_bitrev.capture[21]`` (SRAM read)
clk_fabric         +0.908 ns           +1.147 ns           ``u_fabric.u_ahb_slave.ahb_hrdata[6]``
crossings          +1.013 ns           +0.941 ns           link-reset synchronizer
recovery, removal  +1.813 ns           +1.547 ns           link-reset synchronizer
=================  ==================  ==================  ======================================

Both clocks are met with margin, so the placed design is well inside the
5% of the period that routing needs. The worst sample-domain path is an
SRAM read into its capture flop, as the specification's timing plan
expects: 5.74 ns of arrival against 6.40 ns required.

The die is 2237.76 x 1398.60 um (ratio 1.6000) and the floorplan
utilization is 52.13%, 53.2% after placement. The eight chains hold 7,474
flops: seven of 989 on ``clk_sample`` and one of 551 on ``clk_fabric``.

The placed-design checks (``make placed-checks``) failed on their first run.
The 16 AND gates that the stitch stage puts at the chain ends had no supply
connections (32 pins), because they were created after the grid's global
connection. The stitch stage now runs ``global_connect`` after adding them,
and the checks pass. The same run listed one unconstrained endpoint, the D
pin of the fabric link-reset synchronizer, which is bounded only by the
``set_max_delay`` from ``rst_sample_n``. The check now accepts an endpoint
with a finite slack on a path and names it.

Not run on this layout: clock tree, hold, the fast corner, routing and
IR drop.
