.. ---------------------------------------------------------------------------
.. r9_revision_c.rst  Revision C as a metal-only change
.. ---------------------------------------------------------------------------

##################################
R9 Revision C, a metal-only change
##################################

Run R9 is the third part of the ``make signoff`` of run R11, on a clean
checkout of commit d52160e. After the base and the changed revision were
built and signed off, make applied ``eco/dpp_eco.patch`` and then
``eco/dpp_metal.patch`` to a copy of the repository, synthesized the
revision-C RTL as the reference for equivalence, and made the change on the
changed revision's final database: the setup slack of its register outputs
(``flow/metal_slack.tcl``), the plan (``flow/metal_plan.py``) and the
rewiring and incremental routing of ``flow/metal.tcl``. GDS, views, the
whole sign-off of the ``metal`` variant under the release bars and every own
check followed. The sign-off ended as follows.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 246 s
   PASS  slack        36 of 36 items passed, 258 s
   PASS  equiv        6 of 6 items passed, 298 s
           note: compared only with scan_en = 0, test_mode = 0
   PASS  frozen       7 of 7 items passed, 511 s
   PASS  gatesim      24 of 24 items passed, 514 s
   PASS  ir           2 of 2 items passed, 936 s
   PASS  lvs          13 of 13 items passed, 1396 s
   PASS  drc          3 of 3 items passed, 1500 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... setup_slack_ns=0.56038 hold_slack_ns=0.10779 ... power_mw=73.914
   SIGNOFF PASS dpp-metal: 30 passed; not applicable: lock, rebuilt, levels, faults

1 What the change did
=====================

The plan compared the routed netlist of the changed revision with the
synthesized revision-C RTL at every register input, macro input and output
port, on 32 random batches of 2,048 vectors. Exactly two pins differed, the
D input of ``ahb_hrdata[1]`` and the memory enable of ``u_bg_ram``. For
each, the plan drew further vectors around the solver's witnesses of the
difference, searched for a form of free spare cells and existing nets that
fits every vector, and took it only once an SMT solver had proven it equal
to the new RTL's function of the pin over free register outputs and ports.

The plan log of the run, shortened, is given below. At the SRAM enable the
plan proved a patch at the pin and at the inputs of both inverters ahead of
it, and took the last, whose gate drives 200 um into an inverter rather
than 525 um into the SRAM pin. ``ID`` bit 1 takes the address decode of
``ID`` (``_001494_``, the address bits 9:2 at zero) and the register read
load (``net10686``), ORed into the old D. The spare flop of the moved link
stays in chain 3, whose other links all lie far from it, and joins the link
from ``norm_ht_level[0]`` to ``save_carry[0]``.

.. code-block:: text

   metal plan: 17146 points compared on 32 batches of 2048 vectors, 0 points
               of the new RTL not in the layout, 2 differ
   metal plan: 51 free spare cells at the start
   metal plan: u_bg_ram_a_men: patch at rebuffer7187/A, 3 levels tried
   metal plan: u_bg_ram_a_men: spare spare_u_fabric_u_registers_11 sg13g2_and2_1
               at 201.9 um from the driver of _000966_
   metal plan: u_bg_ram_a_men: and2 of _000966_ and net13417, inputs within 117.1 um
   metal plan: ahb_hrdata_1__d: or2 and2 of net10686, _001494_ proven after 0 rejected
   metal plan: ahb_hrdata_1__d: spare spare_u_fabric_u_registers_19 sg13g2_and2_1
               at 63.1 um from the driver of _026389_
   metal plan: ahb_hrdata_1__d: spare spare_u_fabric_u_registers_12 sg13g2_or2_1
               at 46.0 um from the driver of _026389_
   metal plan: relink: spare_u_classify_02 leaves u_windfit.u_los.u_multiplier.save_sum[2]
               -> u_windfit.u_los.u_multiplier.save_carry[2] on chain 3, which closes again
   metal plan: relink: spare_u_classify_02 joins u_normalize.norm_ht_level[0]
               -> u_windfit.u_los.u_multiplier.save_carry[0] on chain 3, 805.4 um of links,
               u_normalize.norm_ht_level_0 setup slack 5.327 ns, 0 of 2 on the spare's clock leaf
   metal plan: 3 spare cells used, 48 left, 11 nets touched

The plan of the working build before R11 was the same, line for line, and
so was the final DEF.

No cell was added, moved, resized or removed, and fill stayed in place. The
router rewired 8 nets, made 3 new ones and rerouted neighbours, 14 nets in
all by sign-off's count, with no antenna violation, so no diode was needed.
Every chain keeps its length.

The table compares revision C with the changed revision of run R7. Slack is
in ns.

==========================================  ================  ================
figure                                      R7 changed        R9 revision C
==========================================  ================  ================
cells added, moved, resized, removed        195, 0, 0, 0      0, 0, 0, 0
spare cells used                            9                 3 more, 1 moved
nets rerouted                               460               14
setup, func, slow, ``clk_sample``           +0.568            +0.712
setup, func, slow, ``clk_fabric``           +0.560            +0.560
setup, func, slow, gates and SRAMs          +0.955            +0.956
setup, shift, slow, ``clk_sample``          +3.478            +3.478
setup, shift, slow, ``clk_fabric``          +1.094            +1.093
hold, fast, ``clk_sample``, both modes      +0.112            +0.112
hold, fast, ``clk_fabric``, both modes      +0.141            +0.141
hold, fast, gates and SRAMs, func           +0.108            +0.108
classifier loop (best-run gate), slow       +0.955            +0.956
classifier loop (candidate sum), slow       +1.001            +1.001
wind-fit multiplier ``product[32]``, slow   +0.568            +0.712
``ahb_hrdata[1]`` D, slow                   +1.206            +0.877
``u_bg_ram`` memory enable, slow            +3.601            +3.309
insertion / skew, ``clk_sample``, slow      1.801 / 0.388 ns  1.801 / 0.388 ns
insertion / skew, ``clk_fabric``, slow      1.256 / 0.072 ns  1.256 / 0.072 ns
static IR drop, worst rail                  0.079%            0.079%
power on the workload                       73.9 mW           73.9 mW
DRC (release, whole deck), LVS              0, 0, clean       0, 0, clean
==========================================  ================  ================

Every TNS is 0. The wind-fit multiplier's path now starts at
``save_sum[0]``, which a new flop of the ECO still loads, at +0.712 ns
against +0.897 ns in the base. The read of ``ID`` bit 1 from the address
port lost 0.33 ns to the AND2 and OR2. The spare's output drives about as
much wire as before, and the classifier loop keeps its margin within
0.001 ns. The moved links have +0.187 ns (``save_sum[2]`` to
``save_carry[2]``, as in the base), +0.252 ns (``norm_ht_level[0]`` to the
spare) and +0.270 ns (the spare to ``save_carry[0]``) of hold at the fast
corner in both modes.

2 The SRAM in scan shift
========================

The timed shift of the base and changed revisions ran with ``clk_fabric``
half a period late. The SRAM model checks setup and hold on its address,
data and mask pins only while the memory enable and the write or read
enable are high, and a violation marks the stored words and the read data
unknown. In shift every register toggles, so the write data from
``clk_fabric`` registers moved at the same edge as the SRAM clock, and the
enable from ``clk_sample`` logic was high in about half the cycles. The
unknown words reach only the registers that capture the SRAM's read data,
which shift does not load. They did not reach a chain, but the violations
failed the run.

Revision C holds the enable low while ``scan_en`` is 1. Its path in
functional mode keeps +3.309 ns of setup at the SRAM pin, so the margin of
the SRAM pins as a group (+0.956 ns, at the best-run clock gate) is
unchanged. The timed shift then ran with both clocks in phase at the slow
and fast corners without a violation, ``u_bg_ram``'s enable low at every
``clk_sample`` edge in shift, and eight captures of ``clk_sample`` alone
with ``scan_en`` falling and rising around each. ``u_win_ram`` showed no
violation either. The same enable check fails on the changed revision's
netlist, where the enable is high or unknown at 1,145 of 2,243 edges.

The shift SDC holds ``scan_en`` at 1, so the SDF gives its buffer tree no
delay, and no sign-off mode times ``scan_en`` to the enable. The metal
stage times it from the port with no external delay: 4.04 ns at the slow
corner, with 3.15 ns to spare against the next ``clk_sample`` edge, and
1.44 ns at the fast corner.

3 Own checks
============

The own checks passed on revision C: floorplan and scan targets with every
chain from ``scan_in`` to ``scan_out`` and the chains balanced, the chain
order traced against the plan's, the clock trees at every corner (the
figures of R7 at each corner), TopMetal2 empty, the supply wiring of every
layer as in the changed revision (58,840 lines of special wiring), the scan
shift through all 8 chains untimed and with the slow and fast SDF with both
clocks in phase, each with the enable check of ``u_bg_ram`` and the timed
ones with eight captures, and the four-state run on the revision-C RTL and
netlist. The bench of revision C passed all 16 items, with the identity
checks of the ahb run. The chain-order check, run on the changed revision's
netlist against revision C's plan, fails at the moved spare in chain 3.
The metal stage's own guard, which stops before anything is written if a
cell has changed master, place or orientation, stopped on a copy of the
plan that moves one spare flop by 3.8 um (``metal:
spare_u_fabric_u_registers_00 changed``).

4 Misses on the way
===================

The first plan took an OR term for ``ID`` bit 1 that fitted 65,000 random
vectors. The gate-level workload run of sign-off's power check failed its
first register read (``VEL_SCALE`` returned bit 1 set), because the term was
also true in idle cycles with the address at 0x400. The proof by the SMT
solver was added, with vectors drawn around its witnesses, and the search
then found the exact term at once. A second plan put the enable gate at the
SRAM pin, 525 um from its driver, and sign-off failed the slew there
(0.725 ns against 0.595 ns at the slow corner). The plan now also tries the
input of each inverter or buffer that alone drives the pin, and takes the
patch with the least extra wire. A third plan moved the spare flop to a
link of chain 1, 34 um away, and the first release run (R10, commit
f4cc4f8) signed off all three revisions but failed the floorplan check of
revision C, whose chain balance then read 993 against 995 flops. The plan
now takes only a link that keeps the chains of a clock within one flop of
each other.

5 Not checked
=============

The rows of revision C in ``runs/signoff.csv`` were written by
``make record`` on the layout of an earlier plan (commit acc0ab0), before the
enable gate and the scan link were moved. R9 met every recorded figure
within its tolerance (setup 0.56038 against 0.55984 ns, power 73.914 mW
against 73.915 mW), and the record was not renewed.

The lock check of revision C is not applicable, because its copy has no lock
to compare with. The limits file of the copy is the base's, and the base run
compared that file with the lock. The release run leaves out the extra DRC
rules, which ``make drc-full`` ran on the same GDS (run R11, 862 rules, no
marker). Density was
not checked on revision C. The capture cycles of the scan simulation load
registers from the block's logic, but their values are not compared.
