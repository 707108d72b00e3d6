.. ---------------------------------------------------------------------------
.. r32_release.rst  Release 1.6 from a clean checkout
.. ---------------------------------------------------------------------------

#####################################
R32 Release 1.6 from a clean checkout
#####################################

Run R32 is one ``make signoff`` from a clean clone of commit 9438846, with
an empty build folder, the locked limits beside the clone and four threads.
It built the eight layouts in four chains side by side, revision H after
revision F, then signed off one revision at a time, each revision's own
checks running beside the next one's sign-off. ``make signoff`` took
121 minutes, from 11:12 to 13:13 on the machine's clock, and ended
with exit code 0. The machine also ran the whole DRC deck and the
density rules on revision H and two clean CI runs for part of the time.

1 Sign-off
==========

The eight revisions ended as follows. The base revision's lock check
passed against the locked limits, with the tool row of ``tb/pending``.

.. code-block:: text

   SIGNOFF PASS dpp-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... power_mw=73.777 period_ns=6.944 setup_slack_ns=0.71401 hold_slack_ns=0.11227 ...
   SIGNOFF PASS dpp-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   figures: ... power_mw=73.914 period_ns=6.944 setup_slack_ns=0.56034 hold_slack_ns=0.10779 ...
   SIGNOFF PASS dpp-metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   figures: ... power_mw=73.914 period_ns=6.944 setup_slack_ns=0.56038 hold_slack_ns=0.10779 ...
   SIGNOFF PASS dpp160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: ... power_mw=81.674 period_ns=6.25 setup_slack_ns=0.2099 hold_slack_ns=0.11697 ...
   SIGNOFF PASS dpplp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: ... power_mw=47.03 period_ns=6.944 setup_slack_ns=0.40884 hold_slack_ns=0.12783 ...
   SIGNOFF PASS dppsmall: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: ... die_area_um2=2.4896e+06 power_mw=46.884 period_ns=6.944 setup_slack_ns=0.74259 hold_slack_ns=0.12063 ...
   SIGNOFF PASS dppmem: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: ... die_area_um2=2.341e+06 power_mw=45.774 period_ns=6.944 setup_slack_ns=0.62466 hold_slack_ns=0.12286 ...
   SIGNOFF PASS dppsq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: ... die_area_um2=2.3785e+06 power_mw=46.072 period_ns=6.944 setup_slack_ns=0.80292 hold_slack_ns=0.11866 ...

Every own check passed on each revision (``own checks of base: PASS`` and
the same for eco, metal, d160, lp, small, mem and sq). The read-back of
the hand-off views passed on all eight, against the base's pins in
revisions A to G and against its own in revision H, and its two broken
copies were caught on each.

The final DEF files have the MD5 sums below. The seven earlier revisions'
equal release 1.5's, and revision H's equals run R31's.

.. code-block:: text

   8ca24d5805a68537bdc1045efffd555e  build/base/final/dpp.def
   192412b811014ad148fa281145688da5  build/eco/final/dpp.def
   79c01648794fa88fede2d873f5552c37  build/metal/final/dpp.def
   4dadd4e7213cd378d3909603c284cda1  build/d160/final/dpp.def
   d969a9d69ed0491e8e86e83b49cff837  build/lp/final/dpp.def
   1bdfd3fb78baa5050d0d695190a29d8f  build/small/final/dpp.def
   128844ff0386754e4e1f5d125dd20809  build/mem/final/dpp.def
   199d6f55555ffe3b1ac4e7c274fb216c  build/sq/final/dpp.def

2 Whole DRC deck and density
============================

The whole DRC deck and the density rules ran on revision H's final GDS of
run R31, whose DEF this run rebuilt unchanged, with ``make drc-full-sq`` and
``make density-sq`` in the working tree beside the release run.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2134 s
           deck       ran 862 KLayout rules
   figures: drc_violations=0

The density rules found minimum-density markers only: the global Metal1 to
Metal5, TopMetal1 and TopMetal2 rules and all nine windows of Metal2 to
Metal5. Activ (35.17%) and GatPoly (20.18%) meet theirs, and no Metal1
window is under 25%. Porirua-DPP Integration Notes, sections 3.2 and 10.4,
compare the eight revisions and give the fill that the second chip must
add.

3 Continuous integration
========================

``.ci/run`` passed on clean clones of commit bb52d69 in 31 minutes and of
commit 2f9a9cc in 26 minutes, under an emptied environment and on a machine
loaded by this run, and of commit c70b0f5 in 19 minutes after it. Between the two, revision D's placement left CI, which
now runs revision H's testbench, coverage, mutants and placement with its
floorplan, pin-order and fault checks, equivalence and early sign-off.

4 Not checked
=============

The kit's LVS deck gives no verdict on the kit's SRAM macros alone (run
R25, ``tb/pending``). The sign-off's DRC reads every kit macro as a black
box, so the off-grid pin shapes inside the single-port macros are not seen
by this run.
