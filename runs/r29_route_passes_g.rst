.. ---------------------------------------------------------------------------
.. r29_route_passes_g.rst  Revision G's detailed-routing passes by region
.. ---------------------------------------------------------------------------

##################################################
R29 Revision G's detailed-routing passes by region
##################################################

Revision G's detailed routing needed six passes, 366 violations after the
first, against revision F's two. Run R29 records where they were. It routed
revision G's release rebuild (run R28) again from its global route with
``make route-passes``, which repeats the route stage's arguments at four
threads in a folder of its own and places every pass's markers in the
floorplan. The router writes no marker report of its first pass (pass 0),
so that pass is counted from the logs, and its places come from a check of
the routes that it left, saved by the router and checked in a second
session. The rerun repeated the stage's counts exactly, and its reports of
passes 1 to 8 were the same in every rerun. The run took 28 s.

1 Counts
========

The table gives each pass's markers in the rerun's report and in the two
logs.

====  ======  ================  ==============
pass  report  rerun log         route stage log
====  ======  ================  ==============
0     370 *   366               366
1     13      13                13
2     8       8                 8
3     3       3                 3
4     1       1                 1
5     0       0                 0
====  ======  ================  ==============

\* The check of pass 0's saved routes. It names types a little differently
from the router and finds 370 markers against 366 (Metal2 340 against 328,
Metal5 6 against 10), so its places are an estimate.

2 Pass 0
========

The router's log gives pass 0 by type and layer.

==============  ======  ====  ======  ======  ======  ===
type            Metal2  Via2  Metal3  Metal4  Metal5  all
==============  ======  ====  ======  ======  ======  ===
Metal Spacing   147     0     16      4       3       170
Short           103     0     1       0       7       111
NS Metal        78      0     0       0       0       78
Cut Spacing     0       7     0       0       0       7
all             328     7     17      4       10      366
==============  ======  ====  ======  ======  ======  ===

The check of its saved routes places the markers as follows. The open core
is split into nine cells, in thirds each way.

=====================================  =======  =====
region                                 markers  share
=====================================  =======  =====
open core, all nine cells              310      84%
largest cell, open core south-east     46       12%
SRAM pin edges                         47       13%
largest edge, ``u_fft_d128`` south     11       3%
other SRAM edges                       5        1%
pockets by the two 64-word macros      6        2%
channel ``u_acc_hi``/``u_bg_ram``      2        1%
=====================================  =======  =====

No region holds most of pass 0. Nine markers in ten are on Metal2, spread
evenly over the open core, and all but 13 clear in one pass, so pass 0 is
pin access among the standard cells and points at no congested region of
the floorplan.

3 Passes 1 to 4
===============

The later passes are given below by type, layer and region.

====  ==============================  =======================  ==========================================
pass  types                           layers                   regions
====  ==============================  =======================  ==========================================
1     Same Net 7, Short 3, Metal      Via2 5, Metal5 5,        ``u_fft_d32`` south edge 3, north edge 1,
      Spacing 2, Fixed Spacing 1      Metal2 3                 ``u_brev_ram`` south edge 1, open core 8
2     Same Net 5, Short 2, Fixed      Metal2 4, Metal5 3,      ``u_brev_ram`` south edge 1, ``u_fft_d32``
      Spacing 1                       Via2 1                   south and north edges 2, open core 5
3     Short 2, Same Net 1             Via2, Metal3, Metal5     ``u_brev_ram`` south edge 1, open core 2
4     Short 1                         Metal5 1                 ``u_brev_ram`` south edge 1
====  ==============================  =======================  ==========================================

Passes 1 to 4 are spent on a few places, most of them on Metal5 along the
middle row's south edge. The SRAMs block Metal1 to Metal3 and nearly all of
Metal4, and the SRAM grid's first Metal5 strap over the middle row runs at
y 595.26 to 597.06 um, which leaves a slot of 1.8 um (about four Metal5
tracks) above the row's south edge at y 593.46 um. The last marker is a
Metal5 short between ``u_fft.g_stage[8].u_butterfly.out_re[4]`` and
``u_bitrev.capture[11]`` in that slot under ``u_brev_ram``. It moves west
in each pass (x 300.5, 298.6, 295.2 and 291.4 um) and clears in pass 5, past
the macro's corner at x 288 um. The Metal5 markers under ``u_fft_d32`` are
of the same kind. At ``u_fft_d32``'s north edge a Metal5 wire lies against
the last VDD strap over that macro. Five further markers are via spacing on
the tie-low nets of spare groups, and one is on a clock leaf.

The extra passes therefore come from the slot between the middle row's
south edge and its first Metal5 strap, not from a crowded band. Revision G
closes in pass 5 and was not changed. A Metal5 routing blockage along the
SRAM edges, or a first strap at the edge, would keep routes out of the slot.
Neither was tried.

4 Not checked
=============

The check of pass 0's saved routes was not compared type by type with the
router's own count. No other revision was rerun in this record; revision H's
passes are in run R31.
