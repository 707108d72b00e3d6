.. ---------------------------------------------------------------------------
.. r6_signoff.rst  Base revision rebuilt and signed off from a clean checkout
.. ---------------------------------------------------------------------------

##########################################################
R6 Base revision signed off from a clean checkout
##########################################################

Run R6 is ``make signoff`` on a fresh clone of commit 235d32f, with build/
linked to an empty folder and four threads. It rebuilt the base revision
from the RTL to GDS and the hand-off views, ran the whole sign-off of the
base under the release bars, and ran every own check on the same layout. The
same call then built and signed off the changed revision, which run R7
records. A first ``make signoff`` of commit 1e4030c, which differs only in
the record of the changed revision, gave the same base result. The base
layouts of both calls, and one built before in the working tree with the
same scripts, are byte-identical, so the flow repeats exactly at four
threads.

The sign-off of the base ended as follows.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 170 s
   PASS  clocks       16 of 16 items passed, 324 s
   PASS  power        4 of 4 items passed, 472 s
   PASS  ir           2 of 2 items passed, 635 s
   PASS  lvs          13 of 13 items passed, 1091 s
   PASS  drc          3 of 3 items passed, 1177 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dpp-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

1 Hold into the SRAMs and from the scan ports
=============================================

R5 ended with +0.048 ns of hold at the fast corner in shift and +0.067 ns in
func, below the flow's own margin of 0.1 ns. Its reports place the worst
shift path at the port ``scan_in[6]``, into the scan input of a result FIFO
flop, and the worst func path at ``u_acc_lo``. The data inputs of
``u_bg_ram`` had +0.080 ns in both modes. Two causes were found.

* The layout stages read only the functional constraints, whose case
  analysis holds ``scan_en`` at 0. Every shift path, from the scan ports and
  between the flops of a chain, was therefore invisible to the repair.
* Hold was last repaired on global-route estimates, on which every SRAM
  input met the margin at +0.100 ns exactly. Sign-off's extraction read 0.02
  to 0.03 ns less on the same paths. The SRAM views and the corner were the
  same in both, so the difference lies in the parasitics.

The layout stages now read a constraint file of their own, the functional
constraints with ``scan_en`` left free and the scan ports' shift budgets.
The placed checks keep the functional constraints. After detailed routing,
hold is repaired again on extracted parasitics with the same margin, and the
changed nets are routed again. The table compares the fast-corner hold of
R5 and R6.

==========================================  ==========  ==========
hold at the fast corner                     R5          R6
==========================================  ==========  ==========
worst, func                                 +0.067 ns   +0.112 ns
worst, shift                                +0.048 ns   +0.112 ns
worst SRAM input, both modes                +0.067 ns   +0.124 ns
``u_bg_ram`` data inputs, both modes        +0.080 ns   +0.165 ns
from a ``scan_in`` port, shift              +0.048 ns   +0.130 ns
setup at the slow corner, func              +0.796 ns   +0.714 ns
placed cells                                60,744      61,930
==========================================  ==========  ==========

The repair after routing added about 700 hold buffers, mostly on chain
links, and cost 0.08 ns of setup, which stays far from the limit.

2 Timing by clock and mode
==========================

Slack is given per clock in ns, with 5% derates and the specification's
uncertainty, as the sign-off reports it. No endpoint fails, so every TNS is
0. Clock-gate enables and SRAM pins are listed under the clock of the gate
or SRAM.

=============================  ==============  ==============  ==============
setup, slow corner             ``clk_sample``  ``clk_fabric``  gates, SRAMs
=============================  ==============  ==============  ==============
func WNS                       +0.714          +1.053          +1.650
func TNS                       0.000           0.000           0.000
shift WNS                      +3.480          +1.495          +4.502
shift TNS                      0.000           0.000           0.000
=============================  ==============  ==============  ==============

The hold slack per mode and corner is listed below.

=============================  ==============  ==============  ==============
hold                           slow            typ             fast
=============================  ==============  ==============  ==============
func, ``clk_sample``           +0.407          +0.233          +0.112
func, ``clk_fabric``           +0.417          +0.243          +0.142
func, gates and SRAMs          +0.319          +0.229          +0.125
shift, ``clk_sample``          +0.407          +0.233          +0.112
shift, ``clk_fabric``          +0.417          +0.243          +0.142
shift, gates and SRAMs         +0.319          +0.229          +0.124
=============================  ==============  ==============  ==============

The five worst setup paths of each clock in func at the slow corner are
listed below. The sample clock's paths are SRAM reads into their capture
flops, the first critical path that the specification expects (section 11).
The fabric clock's paths are AHB register reads from the address port, whose
input budget leaves 4.5 ns.

.. code-block:: text

   clk_sample  +0.714  u_brev_ram.u_macro/A_DOUT[10] -> u_bitrev.capture[10]
               +0.725  u_brev_ram.u_macro/A_DOUT[11] -> u_bitrev.capture[11]
               +0.817  u_bg_ram.u_macro/A_DOUT[11]   -> u_normalize.background[11]
               +0.817  u_bg_ram.u_macro/A_DOUT[14]   -> u_normalize.background[14]
               +0.819  u_bg_ram.u_macro/A_DOUT[9]    -> u_normalize.background[9]
   clk_fabric  +1.053  ahb_haddr[8] -> u_fabric.u_ahb_slave.ahb_hrdata[9]
               +1.089  ahb_haddr[8] -> u_fabric.u_ahb_slave.ahb_hrdata[8]
               +1.104  ahb_haddr[8] -> u_fabric.u_ahb_slave.ahb_hrdata[3]
               +1.120  ahb_haddr[8] -> u_fabric.u_ahb_slave.ahb_hrdata[10]
               +1.137  ahb_haddr[8] -> u_fabric.u_ahb_slave.ahb_hrdata[0]

The worst hold paths at the fast corner are chain links into a scan input
and the SRAM address inputs.

.. code-block:: text

   clk_sample  +0.112  u_fabric.u_table_transfer.table_rdata[42] -> u_normalize.refresh_quotient[14] (scan input)
               +0.115  u_fabric.u_table_transfer.table_rdata[38] -> u_normalize.refresh_quotient[11] (scan input)
   clk_fabric  +0.142  u_fabric.u_ahb_slave.ahb_hreadyout -> u_fabric.u_config_transfer.hold[64] (scan input)
   SRAMs       +0.125  u_accum.low_bin[6] -> u_acc_lo.u_macro/B_ADDR[6]
               +0.131  u_accum.low_bin[1] -> u_acc_lo.u_macro/B_ADDR[1]

The classifier loop's worst path at the slow corner runs from the bin
register ``z_b`` into the candidate sum ``cand_sum[23]``, with +1.002 ns.
Into the running sum ``run_sum[23]`` it has +1.121 ns, and the enable of the
best-run clock gate ``u_best_gate`` has +1.980 ns.

3 Clock trees
=============

The insertion delay and skew of each domain, over every register and SRAM
clock pin, come from the own clock check on the views' parasitics. Skew is
the spread of arrivals from the earliest pin to the latest.

=============  ========  ==============  ==============
domain         corner    insertion (ns)  skew (ns)
=============  ========  ==============  ==============
clk_sample     slow      1.799           0.390
clk_sample     typ       1.118           0.237
clk_sample     fast      0.741           0.154
clk_fabric     slow      1.249           0.068
clk_fabric     typ       0.780           0.042
clk_fabric     fast      0.517           0.029
=============  ========  ==============  ==============

4 Other figures and own checks
==============================

Static IR drop is 0.079% (0.95 mV) on the worst rail, power on the
workload 73.8 mW at the typical corner, DRC 0 and LVS clean. Coverage is
99.3% of lines and 97.6% of branches, and the bench caught 100% of the
mutants and 90% of the control mutants. The own checks of R6 passed: the
floorplan and scan targets, the clock trees at every corner, TopMetal2
empty, the scan shift through all 8 chains untimed and with the slow and
fast SDF, and the four-state run on the RTL and on the final netlist. The
whole ``make signoff`` of both revisions took 55 minutes.

Compared with R5, the setup slack moved by 1.2% of the period and hold by
0.9%, and the placed cells grew by 2%, all by the hold repair of section 1.
The record was renewed before R6 (``runs/signoff.csv``), and R6's record
check compared all 19 figures with it.

5 Not checked
=============

The release run leaves out the kit's extra DRC rules above 10,000 cells,
and density was not checked. The scan shift with delays runs with
``clk_fabric`` half a shift period after ``clk_sample``: in phase, the
table data from ``clk_fabric`` reaches the write port of ``u_bg_ram`` inside
its hold window, a crossing that the shift constraints leave untimed, and
the SRAM then holds unknown words after shift. No chain passes through an
SRAM.
