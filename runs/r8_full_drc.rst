.. ---------------------------------------------------------------------------
.. r8_full_drc.rst  Whole DRC deck and density on release 1.0
.. ---------------------------------------------------------------------------

##########################################
R8 Whole DRC deck and density, release 1.0
##########################################

Run R8 checked the final GDS of both revisions of release 1.0, as the clean
checkout of commit 235d32f built them in runs R6 and R7, against the parts
of the kit's DRC deck that the release runs leave out. A release of over
10,000 cells runs the main rules alone, and neither release run checked
density. The hold repair after routing (R6) and the ECO (R7) had changed the
layout since the last run with the extra rules (R5).

1 Whole deck
============

The ``drc`` check ran without ``--release``, so with the extra rules, on
each revision's GDS and with an output folder of its own. The two runs went
side by side with the density runs of section 2, on 15 cores, and each took
about 72 minutes. Both ended clean.

.. code-block:: text

   base revision (R6 layout)
   PASS  drc          3 of 3 items passed, 4332 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist,
                 RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist,
                 RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules, drc_violations=0

   changed revision (R7 layout)
   PASS  drc          3 of 3 items passed, 4366 s
   deck: ran 862 KLayout rules, drc_violations=0

The GDS matched its database in both (no shape missing, no cell
different). No marker was found, so nothing in the flow needed a fix. The
slowest part was one group of the extra rules at 67 minutes, and the main
rules took 10 minutes. ``make drc-full`` now runs this check on the final
GDS of each revision, and every release runs it.

2 Density
=========

The kit's density rules ran once on the same two GDS files, from the
project's configuration ``signoff/density.toml``, which turns on
``decks.density`` and leaves the extra rules to section 1. Each run took
about 25 minutes. The main rules passed again, and every marker was of a
minimum density.

.. code-block:: text

   base revision
   FAIL  drc          3 of 16 items passed, 1496 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
           fail rule/M1Fil.h: 4 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage
                ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
           fail rule/M2Fil.h: 15 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ...'
           ...
   Activ      Density % = 33.33%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 23.12%  [Min = 15.00%]
   Metal1     Density % = 25.70%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 12.79%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 15.51%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 12.33%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 10.59%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % =  5.60%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

The markers are listed by rule, layer and window below. The windows are 800
by 800 um at a step of 400 um, 15 over the die.

=========  ==========  =====================  ===================  ===================
rule       layer       kind                   base revision        changed revision
=========  ==========  =====================  ===================  ===================
AFil.g     Activ       global minimum 35%     33.3%                33.3%
M1.j       Metal1      global minimum 35%     25.7%                25.7%
M2.j       Metal2      global minimum 35%     12.8%                12.8%
M3.j       Metal3      global minimum 35%     15.5%                15.6%
M4.j       Metal4      global minimum 35%     12.3%                12.4%
M5.j       Metal5      global minimum 35%     10.6%                10.8%
TM1.c      TopMetal1   global minimum 25%     5.6%                 5.6%
TM2.c      TopMetal2   global minimum 25%     0%                   0%
M1Fil.h    Metal1      window minimum 25%     4 windows, 22.0%     4 windows, 22.0%
                                              to 24.8%             to 24.8%
M2Fil.h    Metal2      window minimum 25%     15, 6.0% to 17.2%    15, 6.0% to 17.2%
M3Fil.h    Metal3      window minimum 25%     15, 7.4% to 20.7%    15, 7.5% to 20.9%
M4Fil.h    Metal4      window minimum 25%     15, 4.0% to 16.7%    15, 4.0% to 16.8%
M5Fil.h    Metal5      window minimum 25%     15, 3.2% to 15.8%    15, 3.3% to 16.5%
=========  ==========  =====================  ===================  ===================

No rule of maximum density and no rule that fill cannot mend failed, so
none of the markers belongs to the block, and the layout was not changed.
All of them are what the chip's metal and Activ fill must add over the
block. Porirua-DPP Integration Notes, section 3.2, names the rules and the
layers with these figures. The configuration is not used by any release,
and the limits are unchanged.

3 Not checked
=============

The SRAM macros are black boxes in both decks, as in every run. The density
figures are of the block alone, and the chip's figures depend on its own
fill and on what lies around the block.
