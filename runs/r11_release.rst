.. ---------------------------------------------------------------------------
.. r11_release.rst  Release 1.1 from a clean checkout
.. ---------------------------------------------------------------------------

#####################################
R11 Release 1.1 from a clean checkout
#####################################

Run R11 is one ``make signoff`` from a clean clone of commit d52160e, with
an empty build folder and four threads, and ``make drc-full`` on the three
final GDS files. Each revision's whole-deck DRC started as soon as that
revision's sign-off had ended, beside the build of the next revision.
``make signoff`` took 83 minutes, from 06:07 to 07:30 on the machine's clock,
and ended with exit code 0.

1 First attempt
===============

Run R10 made the same from commit f4cc4f8. The three revisions ended
SIGNOFF PASS, and every own check passed on the base and changed revisions,
but the floorplan check of revision C failed one item.

.. code-block:: text

   SIGNOFF PASS dpp-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS dpp-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS dpp-metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   FAIL  chain_balance          clk_sample [993, 993, 993, 993, 994, 994, 995]; clk_fabric [568]
   own check final-check: FAIL

The plan had moved the spare flop off ``save_sum[2]`` into chain 1. Commit
d52160e holds the chains of a clock within one flop of each other, and the
spare now moves within chain 3 (``runs/r9_revision_c.rst``). R10's
``make signoff`` took 78 minutes. Its whole-deck DRC passed on the base and
changed revisions (3 of 3 items, 0 markers each, in 62 and 61 minutes), and
was stopped on revision C once the fault was found.

2 Sign-off
==========

The three revisions of R11 ended as follows.

.. code-block:: text

   SIGNOFF PASS dpp-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.71401 hold_slack_ns=0.11227 ... power_mw=73.777
   SIGNOFF PASS dpp-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.56034 hold_slack_ns=0.10779 ... eco_cells=195
   SIGNOFF PASS dpp-metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.56038 hold_slack_ns=0.10779 ... power_mw=73.914

The base and changed revisions were rebuilt with the final DEF files of
runs R6 and R7, and every figure of
``runs/signoff.csv`` was met within its tolerance. Revision C is run R9.
Every own check passed on each revision.

3 Whole DRC deck
================

``make drc-full`` ran the kit's main and extra rules on each final GDS.

.. code-block:: text

   base revision      PASS  drc  3 of 3 items passed, 4132 s   ran 862 KLayout rules, drc_violations=0
   changed revision   PASS  drc  3 of 3 items passed, 4116 s   ran 862 KLayout rules, drc_violations=0
   revision C         PASS  drc  3 of 3 items passed, 3659 s   ran 862 KLayout rules, drc_violations=0

Each GDS matched its database (no shape missing, no cell different), and no
marker was found. The three runs ended at 07:37, 08:03 and 08:27, and the
release run as a whole took 2 hours 20 minutes.

4 Not checked
=============

The lock check is not applicable in the clean clone, which has no lock
beside it, nor in the copies of the later revisions. ``signoff lock``
passed in the working checkout on the same limits files. Density was
checked in run R8 on the base and changed revisions, and not on revision C,
whose metal differs from the changed revision's in 14 nets.
