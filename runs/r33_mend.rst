.. ---------------------------------------------------------------------------
.. r33_mend.rst  Frame limit and memory-control reset mended, release 1.7
.. ---------------------------------------------------------------------------

############################################################
R33 Frame limit and memory-control reset mended, release 1.7
############################################################

Run R33 mends two faults of the RTL that every revision carried, tests both,
and lays out and signs off the eight revisions again on the mended RTL. The
layouts, the recorded figures and the sign-off of all eight were made in
one build folder from the commits named below, at four threads; the machine
was new, so every stage ran from an empty build folder.

1 Faults
========

The frame control ended a LOS when its count equalled ``LOS_MAX_FRAMES``. A
value written below the count of the LOS in progress never met the test,
so that LOS ran on to the next mark or to 16,384 frames. With the limit
lowered from 6 to 3 in frame 4 the first LOS record read 31 frames, ended
by the mark in frame 30. The test is now "reached or passed", with 0 still
meaning 16,384 (Porirua-DPP Specification, section 3.2).

``rst_sample_n`` cleared, asynchronously, flops whose outputs reach the
address, enable and write-enable pins of ``u_win_ram`` and ``u_bg_ram``
through logic only. A reset asserted just after a clock edge therefore moved
those pins inside the macros' hold window (1.380 ns for the address and
0.907 ns for the enable in the kit's slow models), where a write can land in
an entry that nobody wrote. A trace of both macros' address, enable, write
enable and data inputs back to registers, made with the synthesis front end
on the elaborated RTL of every revision, found these flops cleared by the
reset: the sample valid flag, the window's and the normalizer's table access,
the accumulator's valid and first flags, and the normalizer's bin counter,
frame selection and refresh sequencer. The same trace of the mended RTL ends
at registers without an asynchronous reset only, in all eight revisions.
The trace is not part of the repository, and ``make sram-hold`` stands for
it (section 2).

The reset synchronizer now gives a second reset, ``rst_sync_n``, two flops
after the first and asserted and released on clock edges, and those flops
take it synchronously. They are cleared at the third edge after the
assertion, inside the minimum reset length of four edges. In revisions E to
H the window and accumulator clock gates also open while that reset is
asserted, since they clock some of those flops.

2 Tests before and after the mend
=================================

The tests were written from the documents. On the RTL before the mend
(commit 51e7079) with the new testbench, the marks run failed:

.. code-block:: text

   fail run/test=marks: BENCH FAIL, after: 168052.7 ns  error: limit 6 lowered to 3 in frame 4:
        LOS from frame 0 has 31 frames, expected 6 or 5 (record 6800000ffa8813ef)
   error: limit 12 lowered to 4 in frame 8, raised to 7 in frame 22: LOS from frame 0 has
        41 frames, expected 12 or 9 (record 6800001487beecd7)

and ``make sram-hold`` failed in the reset_sample and reset_both runs, for
example:

.. code-block:: text

   dpp_tb.dut.u_win_ram.u_sram_hold.check: en changes 0.300 ns after the clock edge at
        800278.640 ns, inside its 0.9074 ns hold
   sram-hold +test=reset_sample +period_ns=6.944: FAIL

On the mended RTL the bench passed every run on all eight revisions, and
``make sram-hold`` passed every run of the base and of each revision's
patched copy. The table read-back after each reset passed before and after
the mend, because a zero-delay model of the macro latches its inputs at the
edge; the hold checker is what sees the fault in simulation.

The mutant run of the mended base left one new survivor, 104: the
test-mode branch of ``rst_sync_n`` stuck at 0. The bench tied
``test_mode`` to 0, so the ahb run now also makes a table access and a
sample reset with ``test_mode`` high. It catches 104, and a copy of the RTL
with the mutation by hand fails that run and passes the old bench. The
survivors are 92 and 102 again (run R3).

Revision E's gate-activity test compares each gate's enable with its unit's
activity. It now models the span in which the window and accumulator gates
are open for the edge reset from its own two-flop copy of the reset, and it
starts comparing once that reset has reached the flops at power-up, three
cycles later than before. Its four faulty copies are still caught.

3 Layout
========

The mended RTL adds two synchronizer flops and a comparator, and the
layouts were built again from synthesis. Four faults of the flow were found
on the way and mended:

* The views' reset arcs. ``rst_sample_n`` now also reaches the first flop
  of the edge reset through the clear of the released flop, so two
  ``clk_sample`` registers capture it. The model holds the largest need
  less arrival of the two, and the check compared it with the arrival of
  the register with the largest need, 6 ps apart in the base. The arcs are
  now raised by the largest need less that modelled figure.
* The global route of revisions F and G ended with one Metal4 edge one
  track over the adjusted capacity, where the router reports free tracks,
  and the route gate of 0 stopped both. Routability-driven placement left
  the placement unchanged, and a Metal4 reservation of 20% left the same
  edge. Revisions F and G now start detailed routing with at most one track
  over, and revision H, which has none, keeps the gate at 0.
* The ECO plan found chain 0 empty, because the repair on the global routes
  had rebuilt its scan-in gate as a NAND and an inverter. It now follows
  the gated net that the stitch names. The floorplan check's chain trace
  failed on the same gate in the own checks of the base, the changed
  revision and revision C. It now passes a gate whose other inputs come from
  the scan enable's tree, and a copy of the base's final DEF with the NAND's
  other input moved onto the chain's net fails it (7 of 8 chains). Those
  three revisions' own checks were run again after the fix.
* Revision C's metal plan stopped because no spare flop of the new ECO takes
  scan data from ``u_windfit.u_los.u_multiplier.save_sum[2]``. The changed
  revision has +0.689 ns on ``clk_sample``, so no link moves and
  ``METAL_RELINK`` is empty. The relink ran last at commit 9438846.

4 Sign-off
==========

``make signoff`` at commit 6d11b64 re-used the layouts above and signed
off one revision at a time under the release bars, each revision's own
checks running beside the next one's sign-off. It took 111 minutes on a
machine that also ran the whole DRC deck and one CI run. The eight ended as
follows, the base with its lock check.

.. code-block:: text

   SIGNOFF PASS dpp-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS dpp-eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS dpp-metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS dpp160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS dpplp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS dppsmall: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS dppmem: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS dppsq: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The mutant runs caught 30 of 30 mutants and 18 of 20 control mutants in
revisions A to D (survivors 92 and 102) and 17 of 20 in revisions E to H
(survivors 92, 103 and 106, as before the mend).

Two own checks failed in that run, both for faults of the checks:

* The final check of the base, the changed revision and revision C found
  chain 0 broken (section 3). After the mend of the chain trace these
  three revisions' final checks pass.
* Revision F's timed scan shift failed 29 setup checks at the slow corner
  and 27 at the fast one, all on rows of the FFT's 16- and 32-word delays
  in the last capture on ``clk_sample`` alone. The chains shifted without
  error. The kit's SRAM models return unknown data until a word is
  written, the captures load it into the chains, and the shifts between
  captures carried it into the run shadow that enables ``u_fft_gate``,
  whose clock then went unknown in the simulation. Where the unknown lands
  depends on the chain order, so the earlier layouts of revision F passed.
  The scan bench now clears every word and read register of the SRAM
  models first (commit 0353a00), and the same run reports no violation.

``make own-checks-X`` for all eight at commit 0353a00 then passed, each
revision's views read back against the base's pins in revisions A to G and
against its own in revision H, with both broken copies caught:

.. code-block:: text

   own checks of base: PASS
   own checks of eco: PASS
   own checks of metal: PASS
   own checks of d160: PASS
   own checks of lp: PASS
   own checks of small: PASS
   own checks of mem: PASS
   own checks of sq: PASS

Four of them first ran side by side, and the gate-activity runs of
revisions E and F, which share one folder, removed each other's files;
revisions E and F were then run again one after the other and passed.

The final DEF files have the MD5 sums below.

.. code-block:: text

   a4c390fa7b061bbd65c803dfd01242ba  build/base/final/dpp.def
   20a1eb3353cd4debe2b1bd6816b64dc9  build/eco/final/dpp.def
   791a7297ef224e4896535fb54350bd68  build/metal/final/dpp.def
   4b25afcf9043d63882fb15fafb58fd07  build/d160/final/dpp.def
   6ecfc38148e0dafb42376639926e9772  build/lp/final/dpp.def
   5490818d9ba48a45b61dd055d0d2ca8d  build/small/final/dpp.def
   e9220d88760504368fc3dda720e060f5  build/mem/final/dpp.def
   3280846c0baced59c35eb641d6f2edb2  build/sq/final/dpp.def

The figures against release 1.6 (run R32) are given below. Setup slack is
the worst of both clocks at the slow corner, hold the worst of both modes
and corners, power the workload's at the typical corner, and the global
route's excess the tracks over the router's adjusted capacity.

+------------+------------------+------------------+-----------------+-----------------+---------------+
| revision   | setup (ns)       | hold (ns)        | power (mW)      | cells, synth    | route excess  |
|            | R32 / R33        | R32 / R33        | R32 / R33       | R32 / R33       | R33 (tracks)  |
+============+==================+==================+=================+=================+===============+
| base       | +0.714 / +0.697  | +0.112 / +0.123  | 73.8 / 73.5     | 52,404 / 52,571 | 0             |
+------------+------------------+------------------+-----------------+-----------------+---------------+
| changed    | +0.560 / +0.341  | +0.108 / +0.124  | 73.9 / 73.6     | 52,459 / 52,531 | (ECO)         |
+------------+------------------+------------------+-----------------+-----------------+---------------+
| C          | +0.560 / +0.341  | +0.108 / +0.124  | 73.9 / 73.6     | 52,543 / 52,523 | (metal)       |
+------------+------------------+------------------+-----------------+-----------------+---------------+
| D          | +0.210 / +0.242  | +0.117 / +0.117  | 81.7 / 82.4     | 52,499 / 52,727 | 0             |
+------------+------------------+------------------+-----------------+-----------------+---------------+
| E          | +0.409 / +0.466  | +0.128 / +0.126  | 47.0 / 47.2     | 53,476 / 53,389 | 1             |
+------------+------------------+------------------+-----------------+-----------------+---------------+
| F          | +0.743 / +0.645  | +0.121 / +0.128  | 46.9 / 47.1     | 53,406 / 53,391 | 1             |
+------------+------------------+------------------+-----------------+-----------------+---------------+
| G          | +0.625 / +0.534  | +0.123 / +0.126  | 45.8 / 46.2     | 53,445 / 53,255 | 1             |
+------------+------------------+------------------+-----------------+-----------------+---------------+
| H          | +0.803 / +0.778  | +0.119 / +0.129  | 46.1 / 45.8     | 53,375 / 53,387 | 0             |
+------------+------------------+------------------+-----------------+-----------------+---------------+

The changed revision's worst path is now of ``clk_fabric``, from
``ahb_haddr[8]`` to ``ahb_hrdata[9]`` through the ``CLASSIFY`` read that the
ECO adds (+0.341 ns); its ``clk_sample`` keeps +0.689 ns. The ECO adds 212
cells (154 planned and 58 of repair) and moves or resizes none. Revision C
uses three spare cells. The streaming power, run with ``make stream-*`` on
the same layouts, is 115.6 mW for revision C, 98.5 mW for E, 98.6 mW for
F, 95.1 mW for G and 94.4 mW for H.

5 Whole DRC deck and density
============================

``make drc-full``'s command ran the kit's whole DRC deck, extra rules
included, on each final GDS, two side by side beside the sign-off.

Every revision passed with no marker on the deck's 862 rules:

.. code-block:: text

   base   PASS  drc  3 of 3 items passed, 1980 s   drc_violations=0
   eco    PASS  drc  3 of 3 items passed, 1987 s   drc_violations=0
   metal  PASS  drc  3 of 3 items passed, 2434 s   drc_violations=0
   d160   PASS  drc  3 of 3 items passed, 2530 s   drc_violations=0
   lp     PASS  drc  3 of 3 items passed, 2317 s   drc_violations=0
   small  PASS  drc  3 of 3 items passed, 1864 s   drc_violations=0
   mem    PASS  drc  3 of 3 items passed, 1948 s   drc_violations=0
   sq     PASS  drc  3 of 3 items passed, 1610 s   drc_violations=0

``make density``'s command then ran the kit's density rules on each final
GDS. Every marker is of a minimum density, which the chip's fill must
raise, and their figures are in Porirua-DPP Integration Notes, section
3.2. Revisions G and H have no Activ marker, and revision F's Activ lies at
34.9%, 0.1 point under the global minimum, as before the mend.

6 Continuous integration
========================

``.ci/run`` passed on a clean clone of commit 09428c0 in 28 minutes, under
an emptied environment and on a machine loaded by this run, and on a clean
clone of commit 85b79ee, which holds the scan bench's mend, in 19 minutes. Its placed DEF
files of revisions A, G and H equal those of this run's build. It ran the
SRAM hold check on the base and on revisions E and H (35 runs).

7 Not checked
=============

The kit's LVS deck gives no verdict on the kit's SRAM macros alone. This
run ran the 64-word macro's deep LVS again with the same deck and got the
same four circuits unmatched, so the row of ``tb/pending`` stands. ``make
sram-hold`` runs without delays and checks the single-port macros'
address, enable and write enable, not their data; a trial with the same
checker on the two-port wrappers showed their pins moving at an
asynchronous reset too, which the documents allow because no two-port
macro's contents are kept across a reset. The trace of section 1 is not in
the repository. The layouts were not rebuilt from a clean clone in this
run; CI rebuilt the placements of revisions A, G and H.
