.. ---------------------------------------------------------------------------
.. r4_first_route.rst  First routed layout and its sign-off run
.. ---------------------------------------------------------------------------

###########################################
R4 First routed layout and its sign-off run
###########################################

The placed design of commit 8df4621 was taken through spare cells, clock
trees, post-tree repair, routing, fill and the GDS merge, and the whole
sign-off run was made on it (``make signoff``, four threads, 74 minutes, of
which the DRC decks took 66).

Every layout and deck check passed. The router left no violation, global
routing had no overflow (86% at the fullest spot), one antenna diode
cleared the only antenna violation, the kit's DRC decks found no marker and
LVS matched. Power on the workload was 73.4 mW with a static drop of 0.078%.
The run ended SIGNOFF FAIL only because 18 rows of ``signoff/pending``,
written before there was a layout, no longer had a failure under them, and
because of one setup miss:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.51287 ns (at least 0), rst_fabric_n to
   u_fabric.u_sample_link_reset.u_sync.stage_reg[0]$_DFF_PP0_/D; 1 of 15307
   endpoints miss, by 0.5129 ns in all

The bus reset enters 5.5 ns into the fabric period, as the port budget
says, and the sample-side link-reset synchronizer sat behind the port with
the 6.944 ns crossing bound measured from the same edge, so no placement
could meet it. The fix starts the crossing at a fabric flop that the bus
reset clears asynchronously (commit ed0a135). The assertion is as fast as
before, and the crossing gets the whole bound. The table compares the
slow-corner figures of the two layouts.

========================  ==================  ==================
figure                    R4 (8df4621)        R5 (ed0a135)
========================  ==================  ==================
setup, func, slow         -0.513 ns           +0.796 ns
hold, func, fast          +0.028 ns           +0.067 ns
hold, shift, fast         --                  +0.048 ns
setup, shift, slow        +1.607 ns           +1.375 ns
insertion, clk_sample     --                  2.130 ns
skew, clk_sample          --                  0.381 ns
insertion, clk_fabric     --                  1.147 ns
skew, clk_fabric          --                  0.087 ns
========================  ==================  ==================

The hold margin at the fast corner is thin: +0.048 ns in shift, on the
path from ``scan_in[6]``, and +0.067 ns in func, into ``u_acc_lo``. An
earlier version of this table gave +0.048 ns for func and placed the
thinnest path at the background RAM's data inputs; both were corrected from
the sign-off reports of R5, and run R6 records the cause and the fix. The slow and fast SPEF of the hand-off views are the
nominal extraction with the capacitance scaled by 1.12 and 0.88, because
the kit's maximum and minimum rule sets gave 2.2 to 2.75 times the
capacitance. Sign-off extracts its own parasitics and is not affected. The
views were not read back into another tool.
