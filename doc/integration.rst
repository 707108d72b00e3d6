.. ---------------------------------------------------------------------------
.. integration.rst  Porirua-DPP notes for chip integration
.. ---------------------------------------------------------------------------

#############################
Porirua-DPP Integration Notes
#############################

1 Design
========

Porirua-DPP (top ``dpp``) is a flat hard block in IHP SG13G2, 2,237.76 x
1,398.60 um (1,995.84 x 1,247.40 um in revision F, 1,935.36 x 1,209.60 um
in revision G and 1,542.24 x 1,542.24 um in revision H), with eight SRAM
macros. It runs on two asynchronous clocks.
``clk_sample`` (144 MHz, or 160 MHz in revision D) carries the ADC samples,
the scanner marks and the whole datapath, and ``clk_fabric`` (100 MHz)
carries the AHB-Lite slave, the result stream and the interrupt. The function, the registers and the record
formats are given in Porirua-DPP Specification and Porirua-DPP Interface.

The block is delivered in eight revisions. The base revision is built from
its RTL by the flow. The changed revision adds the hard-target level
``HT_LEVEL`` (Porirua-DPP Specification, section 12) as an ECO on the routed
base database, which keeps the outline, the pins, the power grid, the SRAM
placement and the clock trees, and revision C corrects it in metal only.
Revision D is the 160 MHz speed grade, for a part whose ADC runs at 160 MSPS:
revision C's function built again on every layer with ``clk_sample`` at
6.25 ns (Porirua-DPP Specification, section 14). Revision E is the 144 MHz
part with less power: revision D's function at 144 MHz, built again on every
layer with clock gates on its idle units and its short FFT delays as gated
rows, which take 47.0 mW on the workload against revision C's 73.9 mW (the
same, section 15). Revisions D and E keep the base's die, core, macro rows
and pin positions, so they fit the same slot of the chip as the base, and
only the files listed in section 8 differ. Revision F is the compact part:
revision E's RTL and function, built again on every layer in a die of
2,489,611 um2, 80% of the base's outline goal less 0.6% (the same, section
16). Its pins keep the base's edges and their order along each edge, at
new positions, so it needs a slot and a pin map of its own. Revision G is
revision F's function with its 64- and 32-word FFT delays on the kit's
64-word two-port macro, in a die of 2,341,011 um2, 75% of the base's outline
goal less 0.2% (the same, section 17). It too needs its own slot and pin
map, and its ``ID`` reads 0x4450_0807. Revision H is revision G's function,
RTL and macros in an exactly square die of 1,542.24 um for a second chip's
slot of 1,545 x 1,545 um, with its pins on the south and east edges only
and its ``ID`` at 0x4450_0808 (the same, section 18). Section 10 gives
what that chip needs.

2 Ports
=======

2.1 Pin placement
-----------------

Signal pins are on the west, south and east edges, each group facing the
logic that it serves. The north edge has no signal pin. The table gives each
edge's layer and pitch, the order of its pins and the span of their
positions in die coordinates, measured on the final layout of run R6. The
revisions up to E keep every pin where it is, revision D included (run R13).
Revision F keeps each pin's edge and its place in the order along the edge,
and its spans follow the table.

+-------+--------------+---------------------------------------------------+---------------------+
| edge  | layer, pitch | order (south to north, or west to east)           | span (um)           |
+=======+==============+===================================================+=====================+
| west  | Metal3,      | ``adc_i[0]`` to ``adc_i[11]``, ``rst_sample_n``,  | y 1,004.64 to       |
|       | 1.68 um      | ``clk_sample``, ``adc_q[0]`` to ``adc_q[11]``,    | 1,048.32            |
|       |              | ``adc_valid``                                     |                     |
+-------+--------------+---------------------------------------------------+---------------------+
| south | Metal2,      | ``mark_valid``, ``mark_revolution``,              | x 2,004.48 to       |
|       | 1.92 um      | ``mark_azimuth[0]`` to ``mark_azimuth[11]``,      | 2,064.00            |
|       |              | ``test_mode``, ``scan_en``, then ``scan_in[k]``   |                     |
|       |              | and ``scan_out[k]`` in pairs for k = 0 to 7       |                     |
+-------+--------------+---------------------------------------------------+---------------------+
| east  | Metal3,      | ``res_ready``, ``res_valid``, ``res_data[0]`` to  | y 213.36 to 472.08  |
|       | 1.68 um      | ``res_data[63]``, ``irq``, ``rst_fabric_n``,      |                     |
|       |              | ``clk_fabric``, ``ahb_hreadyout``, ``ahb_hresp``, |                     |
|       |              | ``ahb_hrdata[0]`` to ``ahb_hrdata[31]``,          |                     |
|       |              | ``ahb_hsel``, ``ahb_htrans[1:0]``,                |                     |
|       |              | ``ahb_hwrite``, ``ahb_hsize[2:0]``,               |                     |
|       |              | ``ahb_hready``, ``ahb_haddr[11:0]``,              |                     |
|       |              | ``ahb_hwdata[0]`` to ``ahb_hwdata[31]``           |                     |
+-------+--------------+---------------------------------------------------+---------------------+

The pins of revisions F and G lie at the same pitches within their shorter
edges, as given below for their final layouts (runs R22 and R27). The
project's pin-order check holds each pin to the base's edge and order.
Revision H has a pin map of its own on the south and east edges, given in
section 10.

+-------+---------------------------+---------------------------+-----------------------------+
| edge  | span in revision F (um)   | span in revision G (um)   | span in the base (um)       |
+=======+===========================+===========================+=============================+
| west  | y 875.28 to 918.96        | y 833.28 to 876.96        | y 1,004.64 to 1,048.32      |
+-------+---------------------------+---------------------------+-----------------------------+
| south | x 1,883.52 to 1,943.04    | x 1,854.72 to 1,914.24    | x 2,004.48 to 2,064.00      |
+-------+---------------------------+---------------------------+-----------------------------+
| east  | y 161.28 to 420.00        | y 168.00 to 426.72        | y 213.36 to 472.08          |
+-------+---------------------------+---------------------------+-----------------------------+

The west group stands in the upper band beside the window unit, between the
north and south macro rows. The south group lies east of ``u_bg_ram``, and
the east group beside the result FIFO and the AHB slave. Each clock pin sits
inside the bus that it times.

2.2 Budgets and environment
---------------------------

The budget of every port is given in Porirua-DPP Interface, section 1. The
budgets apply in the functional mode and count from the mean clock arrival
at the block's registers. The block was timed and signed off with the
further conditions below.

+-----------------------------------+--------------------------------------------------+
| item                              | condition                                        |
+===================================+==================================================+
| driver of every input             | ``sg13g2_buf_2``                                 |
+-----------------------------------+--------------------------------------------------+
| load on every output              | 20 fF                                            |
+-----------------------------------+--------------------------------------------------+
| ``rst_fabric_n``                  | released on ``clk_fabric`` with the AHB input    |
|                                   | budget of 5.5 ns, recovery and removal timed     |
+-----------------------------------+--------------------------------------------------+
| ``rst_sample_n``                  | at most 6.944 ns (6.25 ns in revision D) from    |
|                                   | the pin to the reset synchronizer, no hold check |
+-----------------------------------+--------------------------------------------------+
| ``scan_in``, ``scan_out`` (shift) | 10 ns input and output delay in the 40 ns shift  |
|                                   | period                                           |
+-----------------------------------+--------------------------------------------------+
| ``scan_en``, ``test_mode``        | held at 0 in the functional mode                 |
+-----------------------------------+--------------------------------------------------+
| ``scan_en`` (shift, revision D)   | 0 to 10 ns input delay against both shift        |
|                                   | clocks, which run in phase                       |
+-----------------------------------+--------------------------------------------------+

The Liberty models of the hand-off views are built without the driving
cell, so that the chip's own drivers are timed against them.

3 Supplies
==========

3.1 Supply pins
---------------

The grid has Metal1 rails, Metal5 straps over the SRAMs only, and TopMetal1
straps over the whole core. The TopMetal1 straps are the block's supply
pins ``VDD`` and ``VSS``. They run north to south over the core height
(y = 18.7 to 1,379.9 um), 2.2 um wide at a pitch of 75.6 um for each net.
The first ``VSS`` strap is 18.9 um inside the west core edge (x = 49.14 um),
and every ``VDD`` strap lies 37.8 um east of a ``VSS`` strap. The final
layout of run R6 has 29 full-height straps of each net and a few short
TopMetal1 pieces over the SRAMs, which belong to the same pins.

The block draws no shape on TopMetal2, and the final GDS of each revision is
checked for this. The chip connects the block from TopMetal2, with straps
that cross the TopMetal1 straps and vias at the crossings. The abstract LEF
blocks Metal1 to TopMetal1 over the whole outline and leaves TopMetal2
free. Signal routing inside the block uses Metal2 to Metal5.

3.2 Metal fill and density
--------------------------

The block contains filler cells only (``sg13g2_fill_1`` to
``sg13g2_fill_8``). It has no metal fill on any layer and no decap cells,
because the kit's decap cells break Metal1 spacing (M1.b). Metal fill is
left to the chip, which must run the kit's density rules on the merged GDS
with the block in place.

Run R33 ran those rules on the block alone, on the final GDS of all eight
revisions (``make density``).
Every marker is of a minimum density, which fill can raise, and no
rule of maximum density or of any other kind failed. The chip's fill over
the block must therefore meet the rules below. The block's own densities
are given for the base revision, and those of the other revisions follow
the table.

+--------------------+------------------------------------------+----------------+-----------------------------+
| rule               | requirement                              | block alone    | markers                     |
+====================+==========================================+================+=============================+
| AFil.g             | Activ, global, at least 35%              | 33.3%          | whole die                   |
+--------------------+------------------------------------------+----------------+-----------------------------+
| M1.j               | Metal1, global, at least 35%             | 25.7%          | whole die                   |
+--------------------+------------------------------------------+----------------+-----------------------------+
| M2.j to M5.j       | Metal2 to Metal5, global, at least 35%   | 12.8%, 15.5%,  | whole die, each layer       |
|                    |                                          | 12.3%, 10.7%   |                             |
+--------------------+------------------------------------------+----------------+-----------------------------+
| M1Fil.h            | Metal1 with fill, at least 25% in every  | 22.0% to 24.8% | 4 of 15 windows, the three  |
|                    | window of 800 x 800 um                   | in those       | western ones and the        |
|                    |                                          | windows        | north-eastern one           |
+--------------------+------------------------------------------+----------------+-----------------------------+
| M2Fil.h to M5Fil.h | Metal2 to Metal5 with fill, at least 25% | lowest 6.0%,   | all 15 windows, each layer  |
|                    | in every window of 800 x 800 um          | 7.3%, 4.1%,    |                             |
|                    |                                          | 3.1%           |                             |
+--------------------+------------------------------------------+----------------+-----------------------------+
| TM1.c, TM2.c       | TopMetal1 and TopMetal2, global, at      | 5.6% and 0%    | whole die, each layer       |
|                    | least 25%                                |                |                             |
+--------------------+------------------------------------------+----------------+-----------------------------+

The densities of the eight revisions are compared below. Revision C
differs from the changed revision in 14 nets, and revisions D and E were
built again in the same outline, so their figures differ from the base by
less than one point. Revision F holds revision E's layout in 80% of the
area, so every figure rises, and its Activ lies 0.1 point under the global
minimum. Revision G holds nearly the same cells in 75% of the area, less of
it under macros, and revision H holds revision G's layout in a die 1.6%
larger. Both meet the global Activ minimum, so the rules report no figure
for it. Runs R27 and R32 measured their margins on the earlier layouts as
0.01 and 0.17 point.

+-------------------+---------------+---------------+---------------+---------------+---------------+---------------+---------------+---------------+
| figure            | base, R33     | changed, R33  | C, R33        | D, R33        | E, R33        | F, R33        | G, R33        | H, R33        |
+===================+===============+===============+===============+===============+===============+===============+===============+===============+
| Activ, global     | 33.3%         | 33.3%         | 33.3%         | 33.4%         | 33.5%         | 34.9%         | 35% or more   | 35% or more   |
+-------------------+---------------+---------------+---------------+---------------+---------------+---------------+---------------+---------------+
| Metal1, global    | 25.7%         | 25.7%         | 25.7%         | 25.9%         | 26.1%         | 29.8%         | 30.1%         | 29.9%         |
+-------------------+---------------+---------------+---------------+---------------+---------------+---------------+---------------+---------------+
| Metal2 to Metal5, | 12.8%, 15.5%, | 12.8%, 15.5%, | 12.8%, 15.5%, | 12.7%, 15.3%, | 12.9%, 15.6%, | 16.0%, 19.2%, | 15.5%, 18.9%, | 15.2%, 18.5%, |
| global            | 12.3%, 10.7%  | 12.4%, 10.9%  | 12.4%, 10.9%  | 12.4%, 10.8%  | 12.7%, 11.2%  | 16.1%, 13.4%  | 15.5%, 13.2%  | 15.6%, 12.0%  |
+-------------------+---------------+---------------+---------------+---------------+---------------+---------------+---------------+---------------+
| TopMetal1, global | 5.6%          | 5.6%          | 5.6%          | 5.6%          | 5.6%          | 5.5%          | 5.6%          | 5.6%          |
+-------------------+---------------+---------------+---------------+---------------+---------------+---------------+---------------+---------------+
| Metal1 windows    | 4, lowest     | 4, lowest     | 4, lowest     | 4, lowest     | 3, lowest     | none of 12    | none of 12    | none of 9     |
| under 25%         | 22.0%         | 22.0%         | 22.0%         | 21.5%         | 22.7%         |               |               |               |
+-------------------+---------------+---------------+---------------+---------------+---------------+---------------+---------------+---------------+
| Metal2 to Metal5, | 6.0%, 7.3%,   | 6.0%, 7.4%,   | 6.0%, 7.4%,   | 5.5%, 6.7%,   | 6.2%, 7.5%,   | 14.8%, 17.4%, | 12.7%, 16.4%, | 8.4%, 11.3%,  |
| lowest window     | 4.1%, 3.1%    | 4.2%, 3.2%    | 4.2%, 3.2%    | 4.0%, 3.1%    | 4.7%, 3.6%    | 14.1%, 10.9%  | 12.5%, 11.6%  | 9.1%, 6.3%    |
+-------------------+---------------+---------------+---------------+---------------+---------------+---------------+---------------+---------------+

The windows step by 400 um from the die's lower left corner, the last of
each row and column ending at the die's edge, so the base's die holds 15
of them, revisions F and G 12 and revision H 9. GatPoly meets its rule of
at least 15% in every revision (23.1% in the base and 20.2% in revision H
in runs R8 and R32). TopMetal2 is empty because it
is left to the chip's grid (section 3.1). The Activ figure is global over
the chip, and Activ fill cannot enter the standard-cell rows, so the chip
must reach it with fill outside the block or in the channels beside the
SRAMs. Each maximum (Activ 55%, Metal1 to Metal5 60%, TopMetal1 and
TopMetal2 70%) must be kept by the fill.

3.3 Static IR drop and power
----------------------------

The limit on static IR drop is 2% of the supply on each rail, for the chip
as a whole. The drop inside the block adds to the drop of the chip grid that
feeds its straps, so the block's figure is its share of that limit. The chip
grid must keep its own drop at the block's TopMetal1 straps within 2% less
the block's figure. The block's figure is measured by sign-off with the
TopMetal1 pins as ideal sources, at the power of the workload run on the
final netlist with extracted parasitics at the typical corner. The figures
are given below.

+------------------------+----------+-----------------------------+------------------------+
| revision               | run      | static IR drop, worst rail  | power on the workload  |
+========================+==========+=============================+========================+
| base                   | R33      | 0.098% (1.17 mV)            | 73.5 mW                |
+------------------------+----------+-----------------------------+------------------------+
| changed                | R33      | 0.096% (1.16 mV)            | 73.6 mW                |
+------------------------+----------+-----------------------------+------------------------+
| C                      | R33      | 0.096% (1.16 mV)            | 73.6 mW                |
+------------------------+----------+-----------------------------+------------------------+
| D, at 160 MHz          | R33      | 0.090% (1.08 mV)            | 82.4 mW                |
+------------------------+----------+-----------------------------+------------------------+
| E, low power           | R33      | 0.082% (0.98 mV)            | 47.2 mW                |
+------------------------+----------+-----------------------------+------------------------+
| F, compact             | R33      | 0.095% (1.14 mV)            | 47.1 mW                |
+------------------------+----------+-----------------------------+------------------------+
| G, small delay macros  | R33      | 0.074% (0.89 mV)            | 46.2 mW                |
+------------------------+----------+-----------------------------+------------------------+
| H, square part         | R33      | 0.078% (0.93 mV)            | 45.8 mW                |
+------------------------+----------+-----------------------------+------------------------+

The workload loads the window and background tables with the sample side
stopped for its first 65.6 us, and streams for the remaining 80.9 us.
Revision E stops most of its sample-domain clock tree while stopped, so its
figure depends on that share. Over the streaming part alone, revision C
takes 115.6 mW, revision E 98.5 mW, revision F 98.6 mW, revision G
95.1 mW and revision H 94.4 mW (run R33). The chip's budget for a scanning
lidar should use the streaming figure, and revision E's drop at that power
scales from the figure above. The SRAM macros took 47.1 mW of the streaming
figure with the 256-word delays (run R18) and 43.5 mW with the 64-word ones
of revisions G and H (runs R27 and R31); run R33 did not split them again.

4 Clocks
========

Each domain has its own tree, with at most 2.7 ns of insertion delay and
0.6 ns of skew over every register and SRAM clock pin (Porirua-DPP
Specification, section 9). Clock gates are nodes of the tree and not sinks.
The ECO adds no clock cell. Its new flops join existing leaves, with at most
eight sinks on a leaf afterwards.

The top balances the clocks of the ADC receiver, the scanner controller and
the fabric to the block's insertion delay in the matching domain at each
corner. The figures below, from run R33, give the insertion delay, which is the latest
clock arrival at a register or SRAM clock pin, and the skew after it, as
``make clock-check`` reports it from ``scripts/check_clock_tree.tcl`` on the
final layout and each corner's view parasitics. The same check holds the
skew of each domain to 0.6 ns. The slow corner is 1.08 V and 125 C, the
typical 1.20 V and 25 C, and the fast 1.32 V with the cells at -40 C and the
SRAMs at -55 C, as the kit provides them.

+----------------+--------+---------------+---------------+---------------+---------------+---------------+
| clock          | corner | base (ns)     | changed (ns)  | D (ns)        | E (ns)        | F (ns)        |
+================+========+===============+===============+===============+===============+===============+
| ``clk_sample`` | slow   | 1.767 / 0.399 | 1.767 / 0.400 | 1.784 / 0.468 | 2.082 / 0.475 | 2.144 / 0.357 |
+----------------+--------+---------------+---------------+---------------+---------------+---------------+
| ``clk_sample`` | typ    | 1.097 / 0.235 | 1.097 / 0.235 | 1.119 / 0.293 | 1.287 / 0.285 | 1.316 / 0.209 |
+----------------+--------+---------------+---------------+---------------+---------------+---------------+
| ``clk_sample`` | fast   | 0.722 / 0.143 | 0.722 / 0.143 | 0.744 / 0.191 | 0.840 / 0.181 | 0.847 / 0.130 |
+----------------+--------+---------------+---------------+---------------+---------------+---------------+
| ``clk_fabric`` | slow   | 1.231 / 0.087 | 1.282 / 0.136 | 1.190 / 0.066 | 1.211 / 0.143 | 1.122 / 0.058 |
+----------------+--------+---------------+---------------+---------------+---------------+---------------+
| ``clk_fabric`` | typ    | 0.774 / 0.054 | 0.807 / 0.086 | 0.745 / 0.045 | 0.755 / 0.090 | 0.702 / 0.042 |
+----------------+--------+---------------+---------------+---------------+---------------+---------------+
| ``clk_fabric`` | fast   | 0.519 / 0.038 | 0.542 / 0.061 | 0.490 / 0.027 | 0.495 / 0.055 | 0.463 / 0.032 |
+----------------+--------+---------------+---------------+---------------+---------------+---------------+

The figures of revisions G and H are given below (run R33). In
revision H ``clk_sample`` enters at the south edge and ``clk_fabric`` at
the east edge (section 10).

+----------------+--------+---------------+---------------+
| clock          | corner | G (ns)        | H (ns)        |
+================+========+===============+===============+
| ``clk_sample`` | slow   | 2.130 / 0.335 | 2.095 / 0.282 |
+----------------+--------+---------------+---------------+
| ``clk_sample`` | typ    | 1.329 / 0.216 | 1.294 / 0.178 |
+----------------+--------+---------------+---------------+
| ``clk_sample`` | fast   | 0.878 / 0.143 | 0.845 / 0.120 |
+----------------+--------+---------------+---------------+
| ``clk_fabric`` | slow   | 1.247 / 0.040 | 1.161 / 0.073 |
+----------------+--------+---------------+---------------+
| ``clk_fabric`` | typ    | 0.776 / 0.034 | 0.729 / 0.054 |
+----------------+--------+---------------+---------------+
| ``clk_fabric`` | fast   | 0.513 / 0.026 | 0.486 / 0.038 |
+----------------+--------+---------------+---------------+

Revision C has the changed revision's figures at every corner, within
1 ps, since it keeps that clock tree. Revisions D to F have trees of their own,
built to the same targets. Revision F has revision E's 79 gates, and its
tree builder keeps the registers within 0.25 ns of each other, so its skew
at the slow corner is 0.357 ns, with the SRAM clock pins 0.144 ns ahead of
the earliest register.

Revision E has 79 clock gates, the 32 of the other revisions and 47 more
on ``clk_sample`` (Porirua-DPP Specification, section 15): 30 row gates
in the FFT's short delays, nine gates on the pipeline units and the sample
side of the fabric, and eight on the post-processing units. Every gate is a
``sg13g2_slgcp_1`` inside the block, enabled from the block's own registers
and opened by ``scan_en``. The 7,211 registers behind gates are sinks of
the figures above, and a gated branch passes one or two gates on its way
from the port. The gates raise the insertion delay of ``clk_sample`` at the
slow corner to 2.082 ns, and its skew to 0.475 ns, most of it the SRAM
clock pins, which stay near the root and arrive up to 0.239 ns before the
earliest register. ``clk_fabric`` has no new gate. The chip drives both
clocks free-running as for the other revisions, and needs no gate of its
own for the block's power figure.

Note that the port budgets count from the mean arrival, which lies below
the insertion delay by at most the skew. The constraints in the views
replace that mean by the register clock pin whose arrival lies nearest to
it.

5 Resets
========

Both resets are active low. ``rst_sample_n`` is asserted asynchronously and
released through a synchronizer inside the block, at any time.
``rst_fabric_n`` is asserted asynchronously and must be released
synchronously to ``clk_fabric``, because the fabric domain uses it directly
and its AHB slave takes a transfer in the first cycle after release. Both
clocks must run while either reset is asserted, and each reset must last at
least 30 ns (Porirua-DPP Specification, section 6.5). That length holds at
least three rising edges of the other domain's clock, which the link reset
there needs to assert.

The resets need no order. At power-up both are asserted together for at
least 30 ns. Later either one can be asserted alone at any time, also in
mid-traffic, while the other clock keeps running. The effect of each
reset alone is summarized below from Porirua-DPP Specification, section 6.4,
and the behaviour at each port group is given in Porirua-DPP Interface,
section 7.

+------------------+-------------------------------------------------------------------------+
| reset            | effect when asserted alone                                              |
+==================+=========================================================================+
| ``rst_sample_n`` | The pipeline, the LOS and revolution state, a solve or refresh in       |
|                  | progress and pending events are cleared, and FIFO entries behind the    |
|                  | output register are dropped. A record already offered on ``res_data``   |
|                  | stays until it is taken. The registers keep working, table accesses get |
|                  | ERROR until the sample side reports stopped, and the configuration is   |
|                  | sent again after release. The pipeline restarts if ``CTRL.run`` is 1.   |
+------------------+-------------------------------------------------------------------------+
| ``rst_fabric_n`` | The registers, counters and the result output register return to their  |
|                  | reset values. The sample side's link reset clears its configuration     |
|                  | shadows, so the pipeline stops as if run had fallen. The configuration  |
|                  | is sent again after release, and the next start begins a new LOS.       |
+------------------+-------------------------------------------------------------------------+

Window and background table contents are kept through both resets, which
may assert in the middle of a table access or a refresh. The flops that
drive those two memories take ``rst_sample_n`` on clock edges (Porirua-DPP
Specification, section 6.3), so an assertion at any time moves no memory pin
inside its hold window.

6 Scan
======

The block has full scan with clock gating in eight chains from
``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 hold the ``clk_sample``
flops and chain 7 the ``clk_fabric`` flops. A chain never mixes the clocks,
so it needs no lockup latch.

In shift, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 40 ns
(25 MHz). ``scan_en`` opens every clock gate through its test enable, and
``test_mode`` bypasses the reset synchronizers so that both resets are
controlled from their pins. The tester must hold both resets inactive (high)
for the whole shift, as the shift constraints assume. In test mode a reset
does not reach the other domain through its link reset, so after test mode
both resets must be asserted once with ``test_mode`` at 0 before the block
is used. An AND gate with
``scan_en`` stands at each end of every chain, so ``scan_out`` reads 0 and
``scan_in`` is ignored while ``scan_en`` is 0.

The chain lengths of the eight revisions are given below, from the stitch
logs of the layouts of run R33 and the change logs of its changed revision
and revision C.

+-------+----------------+-------+---------+------------+------------+------------+------------+------------+------------+
| chain | clock          | base  | changed | revision C | revision D | revision E | revision F | revision G | revision H |
+=======+================+=======+=========+============+============+============+============+============+============+
| 0     | ``clk_sample`` | 989   | 994     | 994        | 993        | 998        | 998        | 997        | 997        |
+-------+----------------+-------+---------+------------+------------+------------+------------+------------+------------+
| 1     | ``clk_sample`` | 989   | 994     | 994        | 994        | 999        | 999        | 998        | 998        |
+-------+----------------+-------+---------+------------+------------+------------+------------+------------+------------+
| 2     | ``clk_sample`` | 989   | 994     | 994        | 994        | 999        | 999        | 997        | 997        |
+-------+----------------+-------+---------+------------+------------+------------+------------+------------+------------+
| 3     | ``clk_sample`` | 990   | 994     | 994        | 994        | 998        | 998        | 998        | 998        |
+-------+----------------+-------+---------+------------+------------+------------+------------+------------+------------+
| 4     | ``clk_sample`` | 989   | 994     | 994        | 994        | 999        | 999        | 997        | 997        |
+-------+----------------+-------+---------+------------+------------+------------+------------+------------+------------+
| 5     | ``clk_sample`` | 989   | 994     | 994        | 994        | 999        | 999        | 998        | 998        |
+-------+----------------+-------+---------+------------+------------+------------+------------+------------+------------+
| 6     | ``clk_sample`` | 990   | 993     | 993        | 994        | 999        | 999        | 998        | 998        |
+-------+----------------+-------+---------+------------+------------+------------+------------+------------+------------+
| 7     | ``clk_fabric`` | 552   | 568     | 568        | 568        | 568        | 568        | 568        | 568        |
+-------+----------------+-------+---------+------------+------------+------------+------------+------------+------------+
| total |                | 7,477 | 7,525   | 7,525      | 7,525      | 7,559      | 7,559      | 7,551      | 7,551      |
+-------+----------------+-------+---------+------------+------------+------------+------------+------------+------------+

The ECO places each new flop in the shortest chain of its clock, ahead of a
nearby scan flop, so the order of the chains differs between the
revisions. Test patterns must be generated from the netlist of the revision
under test.

In the base and changed revisions the write data of ``u_bg_ram`` change in
shift at the edges of ``clk_fabric``, inside the SRAM's hold window when
both clocks are in phase. The tester must then run ``clk_fabric`` half a
shift period after ``clk_sample``, as the timed shift of runs R6 and R7
does, and the SRAM holds unknown words after shift. Revision C holds the
SRAM's memory enable low while ``scan_en`` is 1, so both clocks may shift in
phase. In revision C ``scan_en`` reaches that enable through the scan
enable's buffer tree, 4.04 ns after the port at the slow corner (run
R9). A tester must change ``scan_en`` at least that long before the next
rising edge of ``clk_sample``, and the usual practice of changing it at the
falling edge of a 40 ns shift clock meets this.

Revision D disables both ``u_bg_ram`` and ``u_win_ram`` while ``scan_en``
is 1, so both clocks shift in phase, and its shift constraints time the two
clocks together with ``scan_en`` as an input. The tester may change
``scan_en`` from 0 to 10 ns after the mean clock arrival of a shift edge,
against either clock (Porirua-DPP Specification, section 14.2). Sign-off
times the tree to every scan-enable pin, clock-gate test enable and SRAM
enable for setup and hold at the three corners (run R13), and the timed
shift toggles ``scan_en`` around eight captures, as in revision C.
Revision E keeps these rules of revision D. Each of its 47 new clock gates
takes ``scan_en`` on its test enable, so every gate is open in shift. In a
capture cycle (``scan_en`` 0) each gate follows its functional enable, as
the 32 gates of the other revisions do, so a pattern generator must model
the gate cells and their enable logic from the netlist. With the block
stopped before the test, most of the sample-domain gates are then closed
and their registers hold in capture. The timed shift of run R18 passed all
eight chains at slow and fast with both clocks in phase.

Capture cycles load the registers from the block's logic, and can write
both tables in every revision. The window and background tables must
therefore be loaded again after a scan test, before the block is started.

7 Revisions
===========

The eight revisions have the same ports and register map. The changed
revision adds the hard-target rule of the classifier and the field that
sets it, revision C makes two corrections in metal on the changed
revision, revision D builds revision C's function again at 160 MHz, and
revision E builds it again at 144 MHz with less power, revision F
builds revision E again in a smaller die, and revision G builds revision F
again with two of its FFT delays on smaller macros in a smaller die still.
They are listed below. Revision H equals revision G in every row of the
table except four: its ``ID`` reads 0x4450_0808, it is built again on every
layer in a square die with 840 spare cells, its sign-off configuration is
``dppsq``, and it takes 46.1 mW on the workload.

+--------------------------------+------------------+--------------------+--------------------+--------------------+--------------------+--------------------+--------------------+
| item                           | base revision    | changed revision   | revision C         | revision D         | revision E         | revision F         | revision G         |
+================================+==================+====================+====================+====================+====================+====================+====================+
| ``ID`` at N = 256              | 0x4450_0801      | 0x4450_0801        | 0x4450_0803        | 0x4450_0804        | 0x4450_0805        | 0x4450_0806        | 0x4450_0807        |
+--------------------------------+------------------+--------------------+--------------------+--------------------+--------------------+--------------------+--------------------+
| ``clk_sample``                 | 6.944 ns         | 6.944 ns           | 6.944 ns           | 6.25 ns            | 6.944 ns           | 6.944 ns           | 6.944 ns           |
+--------------------------------+------------------+--------------------+--------------------+--------------------+--------------------+--------------------+--------------------+
| ``CLASSIFY`` bits 15:8         | read 0, writes   | ``HT_LEVEL``,      | as the changed     | as the changed     | as the changed     | as the changed     | as the changed     |
| (``HT_LEVEL``)                 | ignored          | read-write, reset  | revision           | revision           | revision           | revision           | revision           |
|                                |                  | 0                  |                    |                    |                    |                    |                    |
+--------------------------------+------------------+--------------------+--------------------+--------------------+--------------------+--------------------+--------------------+
| narrow run (width below        | always rejected  | rejected only when | as the changed     | as the changed     | as the changed     | as the changed     | as the changed     |
| ``MIN_WIDTH``)                 |                  | its peak byte      | revision           | revision           | revision           | revision           | revision           |
|                                |                  | reaches            |                    |                    |                    |                    |                    |
|                                |                  | ``HT_LEVEL``       |                    |                    |                    |                    |                    |
+--------------------------------+------------------+--------------------+--------------------+--------------------+--------------------+--------------------+--------------------+
| configuration word             | 120 bits         | 128 bits,          | as the changed     | as the changed     | as the changed     | as the changed     | as the changed     |
|                                |                  | ``HT_LEVEL`` in    | revision           | revision           | revision           | revision           | revision           |
|                                |                  | 127:120            |                    |                    |                    |                    |                    |
+--------------------------------+------------------+--------------------+--------------------+--------------------+--------------------+--------------------+--------------------+
| ``u_bg_ram`` in scan shift     | enabled by its   | enabled by its     | held disabled      | held disabled      | held disabled      | held disabled      | held disabled      |
|                                | logic            | logic              |                    |                    |                    |                    |                    |
+--------------------------------+------------------+--------------------+--------------------+--------------------+--------------------+--------------------+--------------------+
| ``u_win_ram`` in scan shift    | enabled by its   | enabled by its     | enabled by its     | held disabled      | held disabled      | held disabled      | held disabled      |
|                                | logic            | logic              | logic              |                    |                    |                    |                    |
+--------------------------------+------------------+--------------------+--------------------+--------------------+--------------------+--------------------+--------------------+
| ``scan_en`` in the shift       | held at 1        | held at 1          | held at 1          | timed, 0 to 10 ns  | timed, 0 to 10 ns  | timed, 0 to 10 ns  | timed, 0 to 10 ns  |
| constraints                    |                  |                    |                    |                    |                    |                    |                    |
+--------------------------------+------------------+--------------------+--------------------+--------------------+--------------------+--------------------+--------------------+
| timed shift                    | ``clk_fabric``   | ``clk_fabric`` 20  | clocks in phase    | clocks in phase    | clocks in phase    | clocks in phase    | clocks in phase    |
|                                | 20 ns late       | ns late            |                    |                    |                    |                    |                    |
+--------------------------------+------------------+--------------------+--------------------+--------------------+--------------------+--------------------+--------------------+
| cells against the base         |                  | 212 added          | 212 added, 3 more  | built again on     | built again on     | built again on     | built again on     |
|                                |                  |                    | spares wired, same | every layer, 1,008 | every layer, 47    | every layer in a   | every layer in a   |
|                                |                  |                    | places             | spare cells        | clock gates added, | smaller die, 47    | smaller die, 47    |
|                                |                  |                    |                    |                    | 1,032 spare cells  | clock gates added, | clock gates added, |
|                                |                  |                    |                    |                    |                    | 744 spare cells    | 720 spare cells    |
+--------------------------------+------------------+--------------------+--------------------+--------------------+--------------------+--------------------+--------------------+
| sign-off configuration         | ``dpp-base``     | ``dpp-eco``        | ``dpp-metal``      | ``dpp160``         | ``dpplp``          | ``dppsmall``       | ``dppmem``         |
+--------------------------------+------------------+--------------------+--------------------+--------------------+--------------------+--------------------+--------------------+
| power on the workload, typical | 73.8 mW          | 73.9 mW            | 73.9 mW            | 81.7 mW            | 47.0 mW            | 46.9 mW            | 45.8 mW            |
| corner                         |                  |                    |                    |                    |                    |                    |                    |
+--------------------------------+------------------+--------------------+--------------------+--------------------+--------------------+--------------------+--------------------+

Bits 7:0 of ``ID`` hold a revision code (Porirua-DPP Interface, section 3).
Revision H reads 0x08, revision G 0x07, revision F 0x06, revision E 0x05, revision D 0x04 and revision C 0x03, and the base
and changed revisions both read 0x01. Software tells the 160 MHz part by
this code, and sets ``VEL_SCALE`` for its 625 kHz bins (Porirua-DPP
Specification, section 14.1). Revision E has revision D's function at
144 MHz, cycle for cycle, and revisions F to H have revision E's, so
software needs no change for any of them.
With ``HT_LEVEL`` at its reset value of 0 the changed revision behaves as
the base revision, so software that never writes the field sees the base
rule in all eight. Software that finds code 0x01 tells the base and changed
revisions apart by writing a nonzero level to ``CLASSIFY`` while the block is
stopped (``CTRL.run`` 0 and ``STATUS.stopped`` 1) and reading it back. Bits
15:8 return the level in the changed revision and 0 in the base revision.
The field should then be written back to the level the application wants.
The rule is given in full in Porirua-DPP Specification, section 12.

7.1 Spare cells after revision C
--------------------------------

A later change in metal only can use the spare cells that remain after
revision C. They stand in two groups, each on a 12 um grid, with every input
tied to a tie cell of its own. The spare flops are scan flops with reset,
clocked on a leaf of their group's clock, and on no chain.

+-------------------------+----------------------------+---------------------------------------------+
| group                   | place (um)                 | spares left                                 |
+=========================+============================+=============================================+
| classifier              | x 576 to 647, y 540 to 601 | 4 flops on ``clk_sample``, and 3 each of    |
|                         |                            | NAND2, NOR2, INV, AND2, OR2, XNOR2, A21OI   |
|                         |                            | and O21AI                                   |
+-------------------------+----------------------------+---------------------------------------------+
| register file           | x 1075 to 1144,            | 8 flops on ``clk_fabric``, 2 each of NAND2, |
|                         | y 374 to 435               | NOR2, XNOR2, A21OI and O21AI, 1 INV, 1 OR2  |
+-------------------------+----------------------------+---------------------------------------------+

Such a change can reach the classifier's accept logic and the register
file, the AHB read data and the register fields, within about 300 um of
these groups. Revision C's gate on the enable of ``u_bg_ram`` already lies
226 um from the logic it serves (run R33). A single spare
cell drives such distances only into a small load, such as the input of an
existing inverter, or it breaks the slew limit. The FFT, the accumulator,
the normalizer, the wind fit and the SRAM inputs have no spare cells near
them, so a fix there would need a change of the base layers. This is listed
in section 9.

7.2 Spare cells of revision D
-----------------------------

Revision D places 84 spare groups over the whole standard-cell area, 44 in
the lower band, 39 in the upper band and one beside the middle row, on
places between x = 40 and 2,205 um and y = 21 and 1,378 um (run R13). A
group holds one spare flop and one each of NAND2, NOR2, INV, AND2, OR2,
XNOR2, A21OI and O21AI, with every input tied low by the group's three tie
cells. Each spare flop is clocked on a leaf of the nearest register's clock,
80 on ``clk_sample`` and 4 on ``clk_fabric``, and is on no chain. The 1,008
spare cells are 1.59% of the standard cells in run R33. Every placed cell, fill
included, lies within 187.4 um (Manhattan, centre to centre) of a free spare
flop and of a free spare of each gate type (Porirua-DPP Specification,
section 14.4), so a later metal-only change of revision D can reach any
part of the design. Its names are ``spare_gNNN_0`` (the flop) to
``spare_gNNN_8``, with ties ``spare_gNNN_tie0`` to ``tie2``.

7.3 Spare cells of revision E
-----------------------------

Revision E places 86 spare groups by the same rule as revision D, on its own
rows. The 1,032 spare cells are 1.60% of the standard cells, and
every placed cell lies within 189.1 um (run R33) of a free spare flop and of a free
spare of each gate type. Of the spare flops, 75 are clocked on
``clk_sample`` and 11 on ``clk_fabric``, each on a leaf that no clock gate
drives, so a later change can use any of them. They are clocked in every
cycle and take about 0.5 mW of the workload's power with a further 0.65 mW
of their share of the tree (run R17). The names follow revision D's.

7.4 Spare cells of revision F
-----------------------------

Revision F places 62 spare groups by the same rule on its own rows (run
R33). The 744 spare cells are 1.15% of the standard cells, and every placed
cell lies within 192.1 um of a free spare flop and of a free spare of each
gate type. Of the spare flops, 49 are clocked on ``clk_sample`` and 13 on
``clk_fabric``, each on a leaf that no clock gate drives. The smaller core
needs fewer groups for the same reach, and the names follow revision D's.

7.5 Spare cells of revision G
-----------------------------

Revision G places 60 spare groups by the same rule on its own rows (run
R33). The 720 spare cells are 1.14% of the standard cells, and every placed
cell lies within 190.0 um of a free spare flop and of a free spare of each
gate type. The names follow revision D's.

7.6 Spare cells of revision H
-----------------------------

Revision H places 70 spare groups by the same rule on its own rows (run
R33). The 840 spare cells are 1.32% of the standard cells, and every placed
cell lies within 188.0 um of a free spare flop and of a free spare of each
gate type, measured in a straight line. A spare across a macro from the
logic that it would serve is counted as within reach although its wire
must go round the macro (section 9). The names follow revision D's.

8 Hand-off views
================

``make gds views`` writes the final GDS and the views of the base revision
to ``build/base/``. The changed revision is built from a patched copy of
the sources with ``make eco-src`` followed by
``make -C build/eco-src gds views VARIANT=eco``, which writes to
``build/eco/``. Revision C is built in ``build/metal-src`` with
``VARIANT=metal`` and revision D in ``build/d160-src`` with
``VARIANT=d160 CONFIG=signoff/dpp160.toml``, and revision E in
``build/lp-src`` with ``VARIANT=lp CONFIG=signoff/dpplp.toml``, and revision F
in ``build/small-src`` with ``VARIANT=small CONFIG=signoff/dppsmall.toml``,
after ``make metal-src``, ``make d160-src``, ``make lp-src`` and ``make
small-src``, and revisions G and H in ``build/mem-src`` and ``build/sq-src``
with ``VARIANT=mem CONFIG=signoff/dppmem.toml`` and ``VARIANT=sq
CONFIG=signoff/dppsq.toml`` after ``make mem-src`` and ``make sq-src``.
``make signoff`` builds all eight revisions to GDS and views and signs them
off. The files of each revision are listed below, with ``<revision>``
standing for ``base``, ``eco``, ``metal``, ``d160``, ``lp``, ``small``,
``mem`` or ``sq``. The abstracts of revisions F to H give their own
outlines and pins, and revision H's gives the square outline with the pins
on the south and east edges.

+---------------------------------------------+----------------------------------------------------------+
| file                                        | content                                                  |
+=============================================+==========================================================+
| ``build/<revision>/final/dpp.gds``          | final layout, cells and SRAMs merged                     |
+---------------------------------------------+----------------------------------------------------------+
| ``build/<revision>/views/dpp.lef``          | abstract with pins, supply straps and obstructions       |
+---------------------------------------------+----------------------------------------------------------+
| ``build/<revision>/views/dpp.v``            | final netlist, without filler cells                      |
+---------------------------------------------+----------------------------------------------------------+
| ``build/<revision>/views/dpp_slow.lib``,    | timing model of each corner, each written in a session   |
| ``dpp_typ.lib``, ``dpp_fast.lib``           | that loads that corner's libraries alone                 |
+---------------------------------------------+----------------------------------------------------------+
| ``build/<revision>/views/dpp_slow.spef``,   | parasitics of each corner, written in the same session   |
| ``dpp_typ.spef``, ``dpp_fast.spef``         | as its timing model                                      |
+---------------------------------------------+----------------------------------------------------------+
| ``build/<revision>/views/dpp_func.sdc``     | functional constraints, with the port budgets' reference |
|                                             | registers resolved                                       |
+---------------------------------------------+----------------------------------------------------------+
| ``build/<revision>/views/dpp_shift.sdc``    | scan shift constraints, resolved in the same way         |
+---------------------------------------------+----------------------------------------------------------+

Each timing model comes from a session of its own because a session with
several corners loaded would give every model the slow corner's clock to
output, which hides hold misses at the top. The written constraints hold
the resolved reference pins, so they read without the sign-off command's own
procedures for the mean clock arrival. Each corner session also writes its
worst setup and hold paths beside the model (``dpp_<corner>.setup.rpt`` and
``dpp_<corner>.hold.rpt``) and its figures at every port
(``dpp_<corner>.ports.rpt``). These are the worst setup and hold slack of
each input, the latest and earliest clock-to-output of each output, and each
slack also without the credit for clock reconvergence pessimism.

``make views-check``, one of each revision's own checks in ``make signoff``,
reads the views back as the chip would. A stand-in top holds one ``dpp``
with every pin tied to a top port. The layout tool reads the technology and
cell LEF, the abstract and one corner's timing model a session, links the
top and places the block as a macro 100.8 um inside a larger die. The checks
are listed below, and any missing file, unread line or missing figure fails.

+-------------------+------------------------------------------------------------+
| item              | held to                                                    |
+===================+============================================================+
| pins              | names and directions of the abstract and of each model     |
|                   | equal to the netlist's, each pin on its own top port       |
+-------------------+------------------------------------------------------------+
| outline           | ``SIZE`` equal to the final DEF's die, and the GDS top     |
|                   | cell's outline equal to ``SIZE``                           |
+-------------------+------------------------------------------------------------+
| pin shapes        | layer and shape of each pin equal to the final DEF's, and  |
|                   | each pin on the base's edge in the base's order (section   |
|                   | 2.1), or in revision H on its own final layout's           |
+-------------------+------------------------------------------------------------+
| GDS pins          | each pin's label on its layer inside the pin's shape, and  |
|                   | each signal pin's shape on the pin datatype                |
+-------------------+------------------------------------------------------------+
| timing            | at each corner and port, setup and hold slack of each      |
|                   | input and clock-to-output of each output through the model |
|                   | against the block's figures, within 20 ps                  |
+-------------------+------------------------------------------------------------+

The top takes the clocks, uncertainty, derating, loads and budgets of
``dpp_func.sdc``. Each budget counts from the block's mean clock arrival,
to which the chip balances its own registers (section 4), so the top adds
the late arrival of the budget's reference pin to every input's budget for
setup and the early one for hold, and takes the early and late arrival off
each output's budget. A figure through the model then differs from the
block's only where the model cannot follow the block. The credit for clock
reconvergence pessimism between the reference pin and the register, up to
0.10 ns, is left out of the block's figures, because the top
cannot see that pin. What remains was at most 14.5 ps over the six
revisions and three corners, always with less slack through the model, on
the AHB inputs of revisions E and F, and was not traced further. The
tolerance of 20 ps keeps a view error within 40% of the 50 ps hold
uncertainty, the smallest margin in the constraints. A lost arc leaves a
figure out, and a wrong budget or clock, or lost derating (5% of an
insertion delay of 0.5 ns or more), moves a figure by more. A copy of the
abstract with ``adc_valid`` on the north edge and a copy of the slow model
without the setup arc of ``mark_valid`` must each fail for that reason.

The model counts every setup arc from the clock pin, so an arc takes off the
capturing register's clock arrival. That is wrong for ``rst_sample_n``,
which the block bounds with ``set_max_delay -ignore_clock_latency`` (section
2.2). The reset reaches several registers of each clock, and the model's
arc holds the largest delay and setup time less arrival among them. Each
corner session therefore adds, to every value of the setup arcs of
``rst_sample_n`` to ``clk_fabric`` and ``clk_sample``, the difference
between the largest delay and setup time on the block's paths to that clock
and that largest figure less arrival, as the same session reports them
(``flow/reset_arcs.py``). With one register the difference is its arrival.
The script fails unless the pin has exactly these two arcs, both
``setup_rising``, and unless each arc at zero slews equals the largest
figure less arrival, within 1 ps. The arcs then hold the block's own bound
and must be read with the same ``set_max_delay -ignore_clock_latency``. A
top that times this reset against a clock with its latency instead is
pessimistic by the arrival. The block
has no hold check from ``rst_sample_n`` (a false path), so the model has no
hold or removal arc from it, and the script fails if one appears. Only
these values change. The other lines of each model and every other view
are byte-identical to those written before, and the layout, DEF and
netlist are unchanged.

The arrivals added range from 0.40 ns (``clk_fabric``, fast, revision F)
to 1.84 ns (``clk_sample``, slow, revision E). The setup slack of
``rst_sample_n`` in ns, as the block has it and as the stand-in top read it
through the models before the change, is listed below. With the changed
models, every figure at the top is within 0.1 ps of the block's.

+------------+----------+----------+----------+----------+----------+----------+
| revision   | slow     | slow     | typ      | typ      | fast     | fast     |
|            | block    | before   | block    | before   | block    | before   |
+============+==========+==========+==========+==========+==========+==========+
| base       | 4.774    | 5.791    | 5.619    | 6.264    | 6.084    | 6.518    |
+------------+----------+----------+----------+----------+----------+----------+
| changed    | 4.770    | 5.789    | 5.617    | 6.263    | 6.083    | 6.518    |
+------------+----------+----------+----------+----------+----------+----------+
| C          | 4.770    | 5.789    | 5.617    | 6.263    | 6.083    | 6.518    |
+------------+----------+----------+----------+----------+----------+----------+
| D          | 4.814    | 5.782    | 5.378    | 5.986    | 5.674    | 6.085    |
+------------+----------+----------+----------+----------+----------+----------+
| E          | 4.958    | 5.982    | 5.753    | 6.391    | 6.176    | 6.603    |
+------------+----------+----------+----------+----------+----------+----------+
| F          | 4.604    | 5.652    | 5.510    | 6.160    | 6.000    | 6.426    |
+------------+----------+----------+----------+----------+----------+----------+

Revision G's models were written with the change from the start. Every
revision passes the check at every corner, and both broken copies fail for
their own reason (run R27 for revision G, run R28 for all seven, and run
R31 for revision H, whose pins are held to its own final layout).

9 Known weaknesses
==================

The weaknesses below are known from the run records and are left open.

+-------------------------------------------+------------------------------------------------------------+
| weakness                                  | effect and cover                                           |
+===========================================+============================================================+
| Mutants 92 and 102 survive the testbench  | Neither changes behaviour at the ports. Mutant 92 adds     |
| (run R3).                                 | background RAM reads whose data is never used. Mutant 102  |
|                                           | loads the configuration shadows in every cycle, which      |
|                                           | moves the cycle in which a new word takes effect inside    |
|                                           | the window that Porirua-DPP Interface, section 8.1 leaves  |
|                                           | free. The fault it stands for, sampling a word while it    |
|                                           | changes across the clocks, cannot be seen in a zero-delay  |
|                                           | simulation.                                                |
+-------------------------------------------+------------------------------------------------------------+
| The slow and fast SPEF of the views are   | The kit's maximum and minimum rule sets gave 2.2 to 2.75   |
| the nominal extraction with every         | times the capacitance, so they were not used. The slow and |
| capacitance scaled by 1.12 and 0.88.      | fast insertion delays of section 4 rest on these files.    |
|                                           | Sign-off extracts its own parasitics and is not affected.  |
+-------------------------------------------+------------------------------------------------------------+
| The block has no metal fill and fails the | Every marker is a minimum density that the chip's fill     |
| kit's minimum density rules alone (runs   | must meet over the block (section 3.2). The release runs   |
| R8 and R14).                              | do not check density.                                      |
+-------------------------------------------+------------------------------------------------------------+
| In the base and changed revisions, data   | The shift constraints leave this crossing untimed, and the |
| of ``clk_fabric`` reaches the write port  | timed scan shift of these revisions runs with              |
| of ``u_bg_ram`` inside its hold window in | ``clk_fabric`` half a shift period late. In phase, the     |
| shift with both clocks in phase (runs R6  | SRAM holds unknown words after shift. Revision C disables  |
| and R7).                                  | the SRAM in shift and shifts in phase (section 6).         |
+-------------------------------------------+------------------------------------------------------------+
| The release runs leave out the kit's      | ``make drc-full`` runs the whole deck on each revision's   |
| extra DRC rules above 10,000 cells.       | GDS (runs R8, R11, R14, R19 and R23), and every release    |
|                                           | runs it.                                                   |
+-------------------------------------------+------------------------------------------------------------+
| The changed revision's ECO picks a chain  | On the base of run R33 its flops take scan data from the   |
| link by distance and chain length, not by | classifier's moment multiplier (``save_sum[22]``,          |
| slack.                                    | ``save_carry[18]``) and the solver's multiplier            |
|                                           | (``product[26]``). ``clk_sample`` keeps +0.689 ns in the   |
|                                           | changed revision, so revision C moves no link. A later     |
|                                           | ECO on a tighter base may have to.                         |
+-------------------------------------------+------------------------------------------------------------+
| ``scan_en`` reaches the enable of         | The shift SDC of revisions A to C holds ``scan_en`` at 1,  |
| ``u_bg_ram`` in revision C, and no        | so the timed shift's SDF gives its buffer tree no delay.   |
| sign-off mode of revisions A to C times   | The metal stage times the path from the port (4.04 ns at   |
| that path.                                | slow), and section 6 gives the tester's rule. Revision D   |
|                                           | times ``scan_en`` in shift (run R13).                      |
+-------------------------------------------+------------------------------------------------------------+
| Spare cells of revisions A to C stand     | A metal-only fix elsewhere, in the FFT, the accumulator,   |
| only near the classifier and the register | the normalizer, the wind fit or at the SRAM inputs, would  |
| file (section 7.1).                       | need a change of the base layers. Revision D has spares    |
|                                           | over the whole core (section 7.2).                         |
+-------------------------------------------+------------------------------------------------------------+
| ``u_win_ram`` is not disabled in shift in | Its write port is also driven from ``clk_fabric``. The     |
| revisions A to C.                         | in-phase timed shift of revision C found no violation at   |
|                                           | it, but only its long wires keep it out of the hold        |
|                                           | window, and no report gives that margin. Revision D        |
|                                           | disables it and times that hold in shift.                  |
+-------------------------------------------+------------------------------------------------------------+
| The equivalence check holds ``scan_en``   | The shift paths are checked by the scan shift simulation   |
| at 0 and does not judge glitches or       | only, and the crossings by the crossing check.             |
| crossings.                                |                                                            |
+-------------------------------------------+------------------------------------------------------------+
| The verdict of the timed shift lets as    | The simulator leaves such wires out of its count of        |
| many SDF rows go unapplied as the file    | applied rows, and its log does not name the rows it left   |
| has wires into ports with delays under    | out. In revision D 44 of 154,992 rows were left out, with  |
| 0.5 ps (revision D).                      | 89 such wires in the file (run R13), and 35 of them were   |
|                                           | traced to the AHB and interrupt outputs. A row left out    |
|                                           | elsewhere would pass only while the count stays within.    |
+-------------------------------------------+------------------------------------------------------------+
| Revision D's SRAM reads close only        | No check of the project bounds those terms before routing. |
| through the macros' low clock slew, the   | Sign-off times every read on the routed layout, and the    |
| clock pessimism of the common path and    | worst has +0.210 ns (run R13), so a change that loads an   |
| their unbuffered output nets              | SRAM output or slows a macro's clock shows only there.     |
| (Porirua-DPP Specification, section       |                                                            |
| 14.3).                                    |                                                            |
+-------------------------------------------+------------------------------------------------------------+
| The spare check of revision D measures    | A spare used by a later change is no longer free, and the  |
| from cell centres and counts a spare free | check then measures to the next one. The reach of a spare  |
| by its tied inputs and unloaded output.   | gate to a real pin also depends on the wire it must drive, |
|                                           | as revision C showed (section 7.1).                        |
+-------------------------------------------+------------------------------------------------------------+
| The four-state simulation covers only the | Each reset alone and resets in mid-traffic are covered by  |
| power-up with both resets together.       | the two-state testbench only, and the shift mode by the    |
|                                           | scan shift simulation.                                     |
+-------------------------------------------+------------------------------------------------------------+
| In revision E the skew of ``clk_sample``  | The SRAM clock pins arrive up to 0.297 ns before the gated |
| at the slow corner is 0.535 ns of the 0.6 | registers. A later change of revision E's tree or a new    |
| ns limit (run R18).                       | gate has 0.065 ns left before the limit.                   |
+-------------------------------------------+------------------------------------------------------------+
| Revision E's figure on the workload owes  | While streaming, revision E takes 98.1 mW against revision |
| 7.3 mW to gates that close while the      | C's 115.9 mW, 15.3% less, and the SRAM macros take 47.1 mW |
| sample side is stopped, for the first 44% | of it in both. The goal binds the whole workload run,      |
| of the run (runs R17 and R18).            | which the bench fixes.                                     |
+-------------------------------------------+------------------------------------------------------------+
| The workload has no background refresh,   | The refresh gate and the solver's division path never open |
| no stall on the result stream and no      | in the power figure. Their enables are checked in the      |
| cycle with ``adc_valid`` low.             | background and revolutions runs by the gate-activity test  |
|                                           | and by the RTL's assertions, but their power is not        |
|                                           | measured.                                                  |
+-------------------------------------------+------------------------------------------------------------+
| Nine of the 47 enable checks of the       | The specification names only internal signals for the      |
| gate-activity test follow the unit's own  | count, pointer, hold, solver and multiply gates. A fault   |
| signals, as the RTL's enable does, and    | in those signals themselves is left to the testbench. The  |
| its counts are compared with the model's  | other runs get the per-cycle checks without counts.        |
| schedule on the workload run only.        |                                                            |
+-------------------------------------------+------------------------------------------------------------+
| No formal proof shows revision E's        | The gate-activity test and the twelve testbench runs stand |
| sequence equal to revision D's. Its gated | in. Registers behind a closed gate hold their values where |
| rows are proven equal to the shift        | revision D's would follow their inputs, so a               |
| register with ``scan_en`` low only        | register-matched equivalence does not apply. Scan shift    |
| (``make fft-delay-proof``).               | through the rows is left to the side-by-side simulation    |
|                                           | (``make fft-delay``).                                      |
+-------------------------------------------+------------------------------------------------------------+
| A classifier run still open at the last   | The classify run holds the case at frames 12 and 15 and    |
| bin of a final frame that is followed by  | passes in all six revisions (runs R20 and R22). A copy     |
| a frame that is not final is held by two  | whose run flag stays set across the last bin passes every  |
| directed LOS of the classify run alone.   | base run with the earlier classify vectors and fails the   |
|                                           | classify run with these. A final frame right behind with   |
|                                           | bin 0 unflagged hides such a fault, because the carried    |
|                                           | run's accept meets the best-run clear. The bins run ends a |
|                                           | final frame with a one-bin run at bin N-1 before a frame   |
|                                           | that is not final, so revision E's stage B load was        |
|                                           | already reached there, and a copy whose gate enable leaves |
|                                           | out ``valid_b`` fails the bins run on the RTL assertion.   |
+-------------------------------------------+------------------------------------------------------------+
| Mutant 106 of revision E's draw inverts   | It only keeps that gate open. The gate-activity test fails |
| the overflow term of the event count      | on a copy with that change, as on one with mutant 92's     |
| gate's enable and survives the testbench. | always-enabled ``u_bg_ram``.                               |
+-------------------------------------------+------------------------------------------------------------+
| Revision F's global route reaches 110% of | In run R33 its tightest window is at 100%, one Metal4 edge |
| what detailed routing fills with ease in  | ends one track over the router's adjusted capacity, and    |
| one window of the FFT band east of        | detailed routing ends without violations. A later change   |
| ``u_fft_d64`` (run R21).                  | that adds logic there, or a metal-only change that         |
|                                           | reroutes through it, has little room.                      |
+-------------------------------------------+------------------------------------------------------------+
| Revisions A to E have no route gate: they | In run R33 the global routes of revisions A and D end      |
| go on to detailed routing whatever        | without overflow (revisions B and C keep A's routes), and  |
| overflow their global route leaves.       | revision E's with one horizontal edge one track over the   |
|                                           | router's adjusted capacity. Their layouts pass every       |
|                                           | check. Detailed routing starts only when the global route  |
|                                           | ends at most one track over that capacity in revisions F   |
|                                           | and G, and with none over in revision H. Otherwise the     |
|                                           | flow stops (Porirua-DPP Specification, section 16.6).      |
+-------------------------------------------+------------------------------------------------------------+
| The kit's single-port macros in the block | Their bit-line driver cell has a Metal1 pin shape whose    |
| since the base (``u_win_ram``,            | corners lie off the 5 nm grid, 256 and 768 markers of the  |
| ``u_bg_ram``) break the kit's off-grid    | kit's DRC deck run on each macro alone (run R25). The      |
| rule, in every revision.                  | block's sign-off reads the kit's macros as black boxes and |
|                                           | does not see them. A chip-level deck that looks inside the |
|                                           | macros will report them.                                   |
+-------------------------------------------+------------------------------------------------------------+
| The kit's LVS deck gives no verdict on    | Every leaf cell matches but one driver, and a whole macro  |
| any of the kit's SRAM macros alone, the   | either mismatches on subcircuits that the layout has no    |
| two-port 64-word macro of revision G      | cell for or does not end its comparison (run R25). The     |
| included (``tb/pending``, row             | block's sign-off takes the kit's macros as right and       |
| ``macro-decks-lvs``).                     | compares their pins only.                                  |
+-------------------------------------------+------------------------------------------------------------+
| Revision G's FFT band with its pockets    | Its global route's tightest window asks for 87% (run R26), |
| places at 63.2%, the densest band of any  | and detailed routing was clean after six passes (run R27). |
| revision.                                 | A later change that adds logic there has less room than in |
|                                           | revision F.                                                |
+-------------------------------------------+------------------------------------------------------------+
| In revision H the spare check measures    | A wire from such a spare must go round the macro, up to    |
| the straight distance from each cell to a | about 800 um in the worst place. A later metal-only change |
| free spare (188.0 um at most), which      | next to a macro should take a spare on its own side        |
| counts a spare across a macro as within   | (design review, finding H-9).                              |
| reach.                                    |                                                            |
+-------------------------------------------+------------------------------------------------------------+
| In revision H the well of ``u_bg_ram``'s  | A floorplan that moves ``u_bg_ram`` by an odd number of    |
| control block reaches its pin edge, and   | rows breaks the kit's NW.b1 rule there. No check of the    |
| the row over that edge must be an N row   | project holds the row's orientation; the sign-off's DRC    |
| (run R31).                                | finds it after routing.                                    |
+-------------------------------------------+------------------------------------------------------------+
| Revision H's detailed routing spends its  | Routing ended clean after six passes, as in revision G. A  |
| later passes in the Metal5 slot between   | change that adds nets at the pin edges of ``u_bg_ram`` or  |
| the SRAMs' pin edges and their first grid | ``u_acc_hi`` has little room there.                        |
| strap, 43 markers after the first pass    |                                                            |
| against revision G's 13 (runs R29 and     |                                                            |
| R31).                                     |                                                            |
+-------------------------------------------+------------------------------------------------------------+

10 Square part for a second chip
================================

Revision H serves a second chip that places the block in a square slot of
1,545 x 1,545 um at one of its corners, with the ADC receiver, the scanner
controller and the test controller south of the slot and the fabric east of
it. Its function, registers, records, budgets, clocks, resets and scan are
those of revision G, and only what differs is given here (Porirua-DPP
Specification, section 18).

10.1 Outline and macros
-----------------------

The die is exactly square, 1,542.24 x 1,542.24 um, within the slot by 2.76
um on each side that the chip chooses. The core runs from (18.24, 18.90) to
(1,524.00, 1,523.34) um. The abstract's ``SIZE`` is the die, and it blocks
Metal1 to TopMetal1 over the whole outline. The macros stand in two columns
at the places below, as lower-left corners on the die, and ``ID`` reads
0x4450_0808.

+-----------------+-----------------------------------+-------------+---------------------+
| macro           | master                            | orientation | place (um)          |
+=================+===================================+=============+=====================+
| ``u_win_ram``   | RM_IHPSG13_1P_256x16_c2_bm_bist   | MX          | 18.24, 18.90        |
+-----------------+-----------------------------------+-------------+---------------------+
| ``u_fft_d128``  | RM_IHPSG13_2P_256x32_c2_bm_bist   | MX          | 48.48, 219.24       |
+-----------------+-----------------------------------+-------------+---------------------+
| ``u_fft_d64``   | RM_IHPSG13_2P_64x32_c2            | R0          | 48.48, 585.90       |
+-----------------+-----------------------------------+-------------+---------------------+
| ``u_fft_d32``   | RM_IHPSG13_2P_64x32_c2            | MX          | 48.48, 669.06       |
+-----------------+-----------------------------------+-------------+---------------------+
| ``u_brev_ram``  | RM_IHPSG13_2P_256x32_c2_bm_bist   | R0          | 48.48, 1,383.48     |
+-----------------+-----------------------------------+-------------+---------------------+
| ``u_acc_lo``    | RM_IHPSG13_2P_256x32_c2_bm_bist   | R0          | 820.80, 1,383.48    |
+-----------------+-----------------------------------+-------------+---------------------+
| ``u_acc_hi``    | RM_IHPSG13_2P_256x16_c2_bm_bist   | R180        | 1,104.00, 1,115.10  |
+-----------------+-----------------------------------+-------------+---------------------+
| ``u_bg_ram``    | RM_IHPSG13_1P_256x48_c2_bm_bist   | MX          | 806.40, 850.50      |
+-----------------+-----------------------------------+-------------+---------------------+

10.2 Pins
---------

Every signal pin is on the south or the east edge, none on the north or the
west. The south pins are Metal2 shapes at a pitch of 1.92 um and the east
pins Metal3 shapes at 1.68 um, each bus in its bit order from bit 0, and
``scan_in[k]`` and ``scan_out[k]`` alternate for k = 0 to 7. The groups
along each edge, with their spans in die coordinates, are given below.

+-------+----------------------------------------------+-------+----------------------+
| edge  | group                                        | pins  | span (um)            |
+=======+==============================================+=======+======================+
| south | ``adc_i[0]`` to ``adc_i[11]``                | 12    | x 259.20 to 280.32   |
|       +----------------------------------------------+-------+----------------------+
|       | ``adc_q[0]`` to ``adc_q[11]``                | 12    | x 282.24 to 303.36   |
|       +----------------------------------------------+-------+----------------------+
|       | ``adc_valid``                                | 1     | x 305.28             |
|       +----------------------------------------------+-------+----------------------+
|       | ``clk_sample``                               | 1     | x 307.20             |
|       +----------------------------------------------+-------+----------------------+
|       | ``rst_sample_n``                             | 1     | x 309.12             |
|       +----------------------------------------------+-------+----------------------+
|       | ``mark_valid``, ``mark_revolution``          | 2     | x 311.04 to 312.96   |
|       +----------------------------------------------+-------+----------------------+
|       | ``mark_azimuth[0]`` to ``mark_azimuth[11]``  | 12    | x 314.88 to 336.00   |
|       +----------------------------------------------+-------+----------------------+
|       | ``test_mode``, ``scan_en``                   | 2     | x 337.92 to 339.84   |
|       +----------------------------------------------+-------+----------------------+
|       | ``scan_in[k]``, ``scan_out[k]``              | 16    | x 341.76 to 370.56   |
+-------+----------------------------------------------+-------+----------------------+
| east  | ``res_ready``, ``res_valid``                 | 2     | y 119.28 to 120.96   |
|       +----------------------------------------------+-------+----------------------+
|       | ``res_data[0]`` to ``res_data[63]``          | 64    | y 122.64 to 228.48   |
|       +----------------------------------------------+-------+----------------------+
|       | ``irq``, ``rst_fabric_n``, ``clk_fabric``    | 3     | y 230.16 to 233.52   |
|       +----------------------------------------------+-------+----------------------+
|       | ``ahb_hreadyout``, ``ahb_hresp``             | 2     | y 235.20 to 236.88   |
|       +----------------------------------------------+-------+----------------------+
|       | ``ahb_hrdata[0]`` to ``ahb_hrdata[31]``      | 32    | y 238.56 to 290.64   |
|       +----------------------------------------------+-------+----------------------+
|       | ``ahb_hsel``, ``ahb_htrans[1:0]``,           | 8     | y 292.32 to 304.08   |
|       | ``ahb_hwrite``, ``ahb_hsize[2:0]``,          |       |                      |
|       | ``ahb_hready``                               |       |                      |
|       +----------------------------------------------+-------+----------------------+
|       | ``ahb_haddr[0]`` to ``ahb_haddr[11]``        | 12    | y 305.76 to 324.24   |
|       +----------------------------------------------+-------+----------------------+
|       | ``ahb_hwdata[0]`` to ``ahb_hwdata[31]``      | 32    | y 325.92 to 378.00   |
+-------+----------------------------------------------+-------+----------------------+

The south group stands just east of ``u_win_ram``, by the window, and the
east group in the south-east, by the result FIFO and the AHB slave.

10.3 Clocks, resets and supplies
--------------------------------

``clk_sample`` enters at the south edge at (307.20, 0) um beside
``rst_sample_n`` at (309.12, 0) um, and ``clk_fabric`` at the east edge at
(1,542.24, 233.52) um beside ``rst_fabric_n`` at (1,542.24, 231.84) um. The
insertion delay and skew of each domain are given in section 4 (run R31).
The chip balances its ADC receiver, scanner controller and fabric to them as
for the other revisions. The supply pins are 20 full-height TopMetal1 straps
of each net over the core height, at the pitch and offsets of section 3.1
from the new core's west edge, and three short ``VDD`` pieces over the
SRAMs. The chip joins them from TopMetal2, which the block leaves empty.

10.4 Power, IR drop and fill
----------------------------

Revision H takes 45.8 mW on the workload and 94.4 mW while streaming,
against revision G's 46.2 and 95.1 mW, and its static IR drop is 0.078%
(0.93 mV) of the supply on the worse rail (section 3.3, run R33). The block
ships without fill, and the second chip's fill must meet the kit's density
rules over it. The kit's density rules on revision H's final GDS alone
(``make density``, run R33) give the figures below, with the area that the
fill must add over the block's 2,378,504 um2 to reach each global minimum.

+-----------------------+-----------------+-----------------+--------------------------------+
| layer                 | block alone     | minimum         | area to add (um2)              |
+=======================+=================+=================+================================+
| Activ                 | 35% or more     | 35%             | none                           |
+-----------------------+-----------------+-----------------+--------------------------------+
| GatPoly               | 15% or more     | 15%             | none                           |
+-----------------------+-----------------+-----------------+--------------------------------+
| Metal1                | 29.85%          | 35%             | 122,412                        |
+-----------------------+-----------------+-----------------+--------------------------------+
| Metal2                | 15.16%          | 35%             | 471,918                        |
+-----------------------+-----------------+-----------------+--------------------------------+
| Metal3                | 18.49%          | 35%             | 392,743                        |
+-----------------------+-----------------+-----------------+--------------------------------+
| Metal4                | 15.63%          | 35%             | 460,821                        |
+-----------------------+-----------------+-----------------+--------------------------------+
| Metal5                | 11.99%          | 35%             | 547,400                        |
+-----------------------+-----------------+-----------------+--------------------------------+
| TopMetal1             | 5.61%           | 25%             | 461,149                        |
+-----------------------+-----------------+-----------------+--------------------------------+
| TopMetal2             | 0%              | 25%             | 594,626, on the chip's grid    |
+-----------------------+-----------------+-----------------+--------------------------------+

Every Metal1 window of 800 x 800 um meets 25%, and all nine windows of
Metal2 to Metal5 fall under it, the lowest at 8.4%, 11.3%, 9.1% and 6.3%.
The plan expected the block's Activ under 35% in the larger die (design
review, finding H-15). The final layout meets the global Activ minimum, so
the chip's fill need add no Activ over the block for that rule. The rules
give no figure for a rule that is met; run R32 measured the earlier layout's
margin as 0.17 point, about 4,000 um2, and the layout of run R33 holds
about as many cells.
