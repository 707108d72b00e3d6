.. ---------------------------------------------------------------------------
.. runs.rst  Table of implementation runs
.. ---------------------------------------------------------------------------

####
Runs
####

Each run below was made from a committed state of the repository. Timing is
the worst setup slack at the slow corner (1.08 V, 125 C) with 5% derates and
the specification's uncertainty. Before the clock tree, clocks are ideal and
parasitics are estimated from placement. A dash marks a figure that the run
did not reach. Slack and TNS are in ns.

The table lists every run that decided something, with its record.

===  =======  =============  ==========  ==========  ======  ======  ========  ===  =========  ======  ==========================
run  commit   stage reached  WNS sample  WNS fabric  TNS     hold    overflow  DRC  area um2   cells   record
===  =======  =============  ==========  ==========  ======  ======  ========  ===  =========  ======  ==========================
R1   ed5a050  synthesis      --          --          --      --      --        --   1,418,051  51,340  ``r1_first_synthesis.rst``
R2   0922556  placement      +0.661      +1.147      0.000   --      --        --   1,576,289  57,723  ``r2_first_placement.rst``
R3   9502cc2  bench mutants  --          --          --      --      --        --   --         --      ``r3_mutants.rst``
R4   8df4621  sign-off       -0.513      --          -0.513  +0.028  0         0    --         60,691  ``r4_first_route.rst``
R5   14e09a2  sign-off       +0.796      --          0.000   +0.048  0         0    1,617,086  60,744  ``r5_signoff.rst``
R6   235d32f  sign-off       +0.714      +1.053      0.000   +0.112  0         0    1,626,826  61,930  ``r6_signoff.rst``
R7   235d32f  ECO sign-off   +0.568      +0.560      0.000   +0.108  0         0    1,630,740  62,125  ``r7_eco.rst``
R8   235d32f  whole DRC      --          --          --      --      --        0    --         --      ``r8_full_drc.rst``
R9   d52160e  metal change   +0.712      +0.560      0.000   +0.108  0         0    1,630,740  62,125  ``r9_revision_c.rst``
R10  f4cc4f8  own checks     +0.712      +0.560      0.000   +0.108  0         --   1,630,740  62,125  ``r11_release.rst``
R11  d52160e  release 1.1    +0.568      +0.560      0.000   +0.108  0         0    --         --      ``r11_release.rst``
R12  24d9586  D placement    +0.067      +1.095      0.000   --      --        --   1,582,665  58,105  ``r12_trial_160.rst``
R13  24d9586  D sign-off     +0.210      +1.004      0.000   +0.117  0         0    1,648,317  63,125  ``r13_revision_d.rst``
R14  fe43070  release 1.2    +0.210      +0.560      0.000   +0.108  0         0    --         --      ``r14_release.rst``
R15  8cdce06  repeatability  --          --          --      --      --        --   --         --      ``r15_repeatability.rst``
R16  c0a1f6e  power split    --          --          --      --      --        --   --         --      ``r16_power_breakdown.rst``
R17  f76740b  E placement    +0.74       +1.30       0.000   --      --        --   1,595,186  59,141  ``r17_trial_lp.rst``
R18  3528716  E sign-off     +0.409      +1.110      0.000   +0.128  0         0    1,665,901  64,698  ``r18_revision_e.rst``
R19  c54be36  release 1.3    +0.210      +0.560      0.000   +0.108  0         0    --         --      ``r19_release.rst``
R20  3194efc  bench          --          --          --      --      --        --   --         --      ``r20_open_run.rst``
R21  bf3fd3f  F placement    +0.668      +1.28       0.000   --      0         --   1,591,872  58,766  ``r21_trial_small.rst``
R22  bf3fd3f  F sign-off     +0.743      +1.035      0.000   +0.121  0         0    1,660,351  64,119  ``r22_revision_f.rst``
R23  47f0832  release 1.4    +0.210      +0.560      0.000   +0.108  0         0    --         --      ``r23_release.rst``
R24  6db57f3  release 1.4    +0.210      +0.560      0.000   +0.108  0         0    --         --      ``r23_release.rst``
R25  0fa1ac4  macros alone   --          --          --      --      --        --   --         --      ``r25_macros_alone.rst``
R26  dd728d8  G placement    +0.68       +1.43       0.000   --      0         --   1,502,225  58,510  ``r26_trial_mem.rst``
R27  dd728d8  G sign-off     +0.625      +1.348      0.000   +0.123  0         0    1,569,639  63,705  ``r27_revision_g.rst``
R28  d99cd4a  release 1.5    +0.210      +0.560      0.000   +0.108  0         0    --         --      ``r28_release.rst``
R29  079fc09  G routing      --          --          --      --      --        --   --         --      ``r29_route_passes_g.rst``
R30  287b802  H placement    +0.743      +1.40       0.000   --      0         --   1,502,538  58,584  ``r30_trial_sq.rst``
R31  287b802  H sign-off     +0.803      +1.304      0.000   +0.119  0         0    1,573,846  64,065  ``r31_revision_h.rst``
R32  9438846  release 1.6    +0.210      +0.560      0.000   +0.108  0         0    --         --      ``r32_release.rst``
R33  6d11b64  release 1.7    +0.242      +0.341      0.000   +0.117  1         0    --         --      ``r33_mend.rst``
===  =======  =============  ==========  ==========  ======  ======  ========  ===  =========  ======  ==========================

The area includes the eight SRAM macros (637,831 um2). The cell count of R1
is the synthesized netlist. The count of R2 is every placed instance except
the macros, including the repair buffers and the scan-enable tree; from R4
on it also counts the clock tree and spare cells, and leaves out fill.
From R4 on, WNS is the sign-off run's worst setup slack over both clocks,
hold the worst hold slack over both modes and corners, and DRC the count of
the kit's decks. R8 ran the whole deck with the extra rules on the GDS of
R6 and R7, and R11 on the three GDS files of release 1.1. R12 and R13 are
revision D at 6.25 ns, whose WNS sample is at that period. The rows of
revision C in ``runs/signoff.csv`` were first written on the layout of an
earlier plan (commit acc0ab0). They were renewed by ``make record`` on the
released layout of revision C (final DEF 79c01648794fa88fede2d873f5552c37)
with no change to the design, and moved by less than 1 ps of slack and
0.01 mW. R10 was the first
release run of revision C, which failed an own check. R11 gives the worst of
its three revisions, and R14 of its four, with revision D's sample clock at
6.25 ns. R15 rebuilt revision D's released layout from an empty build
folder and audited the scripts that feed a layout. R16 split the power of
the layouts of R14 and has no timing of its own. R17 and R18 are revision
E at 6.944 ns; their power on the workload (47.03 mW) is in the records.
R19 gives the worst of its five revisions. R20 ran only the testbench, on
all five revisions and on copies with a classifier fault. R21 and R22 are
revision F in its smaller die. R21's row is its chosen attempt A6 at
placement, with the overflow of its global route, and the record lists the
other attempts. R23 and R24 give the worst of their six revisions, R24
on the release commit. R25 ran the kit's decks on the SRAM macros alone
and has no layout of the block. R26 and R27 are revision G in its smaller
die. R26's row is its attempt U1 at placement, with the overflow of its
global route, and the record lists the first plan's attempts T1 to T12. The
area of R26 and R27 includes revision G's macros (550,539 um2). R28 gives
the worst of its seven revisions. R29 routed revision G's released layout
again to place each routing pass's violations. R30 and R31 are revision H
in its square die, with revision G's macros. R30's row is its attempt C8 at
placement, with the overflow of its global route, and the record lists the
other attempts of both arrangements. R32 gives the worst of its eight
revisions. R33 gives the worst of the eight revisions laid out again on the
mended RTL; its overflow is the largest excess over the global router's
adjusted capacity, one track in revisions E, F and G.
