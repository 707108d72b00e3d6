.. ---------------------------------------------------------------------------
.. r14_release.rst  Release 1.2 from a clean checkout
.. ---------------------------------------------------------------------------

#####################################
R14 Release 1.2 from a clean checkout
#####################################

Run R14 is one ``make signoff`` from a clean clone of commit fe43070, with
an empty build folder, the locked limits beside the clone and four threads.
It built and signed off the four revisions in turn. ``make signoff`` took
103 minutes, from 11:23 to 13:06 on the machine's clock, and
ended with exit code 0.

1 Sign-off
==========

The four revisions ended as follows.

.. code-block:: text

   SIGNOFF PASS dpp-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... power_mw=73.777 period_ns=6.944 setup_slack_ns=0.71401 hold_slack_ns=0.11227 ...
   SIGNOFF PASS dpp-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   figures: ... power_mw=73.914 period_ns=6.944 setup_slack_ns=0.56034 hold_slack_ns=0.10779 ... eco_cells=195
   SIGNOFF PASS dpp-metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   figures: ... power_mw=73.914 period_ns=6.944 setup_slack_ns=0.56038 hold_slack_ns=0.10779 ...
   SIGNOFF PASS dpp160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: ... power_mw=81.674 period_ns=6.25 setup_slack_ns=0.2099 hold_slack_ns=0.11697 ...

Every own check passed on each revision: the floorplan and chain checks,
the clock trees at three corners, TopMetal2, the scan shift with and without
the layout's delays, the four-state runs, the frozen grid and chain order of
the changed revision and revision C, and the spare and outline checks of
revision D. The recorded figures of all four were met within their
tolerance. The final DEF files have the MD5
sums below. Those of the base, changed and C revisions equal release 1.1's,
so the whole DRC deck of run R11 still holds for them, and revision D's
equals that of run R13.

.. code-block:: text

   8ca24d5805a68537bdc1045efffd555e  build/base/final/dpp.def
   192412b811014ad148fa281145688da5  build/eco/final/dpp.def
   79c01648794fa88fede2d873f5552c37  build/metal/final/dpp.def
   4dadd4e7213cd378d3909603c284cda1  build/d160/final/dpp.def

2 Whole DRC deck and density
============================

``make drc-full-d160`` ran the kit's main and extra rules on revision D's
final GDS, from the working build of run R13, whose final DEF is the one
above. Its GDS equals the one that R14 wrote, record for record, except for
the dates in the library and cell headers.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4050 s
           ran 862 KLayout rules, drc_violations=0

``make density-metal`` and ``make density-d160`` ran the kit's density
rules on the final GDS of revisions C and D, from the released layout of
revision C and the layout of run R13. Each found minimum-density markers
only, on the same rules as the base and changed revisions in run R8.

.. code-block:: text

   revision C   FAIL  drc  3 of 16 items passed, 1411 s
   revision D   FAIL  drc  3 of 16 items passed, 1587 s
   revision D   Activ 33.42%  GatPoly 23.01%  Metal1 25.90%  Metal2 12.69%  Metal3 15.26%
                Metal4 12.45%  Metal5 10.91%  TopMetal1 5.60%  TopMetal2 0.00%

No rule of maximum density and no rule that fill cannot mend failed on
either, so no marker belongs to the block, and the layouts were not changed.
Porirua-DPP Integration Notes, section 3.2, compares the four revisions.

3 Not checked
=============

The lock check ran on the base revision, with the lock beside the clone, and
is not applicable in the copies of the later revisions, which compare the
same limits files. The whole DRC deck was not run again on the base,
changed and C revisions, whose final DEF files equal release 1.1's. The
density rules are not part of a release run.
