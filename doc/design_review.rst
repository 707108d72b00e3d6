.. ---------------------------------------------------------------------------
.. design_review.rst  Faults found in the plan and their fixes
.. ---------------------------------------------------------------------------

#########################
Porirua-DPP Design Review
#########################

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it, and each fault below was shown with a failing case. Rows DR-1 to DR-12
come from that review and rows S-1 to S-6 from a second reading of the plan.
Every fault is fixed in Porirua-DPP Specification, whose sections the fix
column cites unless it names Porirua-DPP Interface. A test marked passes ran
and passed on the committed RTL, and one marked planned has not run yet.

+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| id    | failing case                             | severity | fix                                  | test or run        |
+=======+==========================================+==========+======================================+====================+
| DR-1  | With two alternating bitrev orders bin 0 | serious  | Frame f uses the order P^f with P(n) | bins (passes)      |
|       | comes first. A calm-air return on bins   |          | = rev(n) XOR 1, four orders in turn  |                    |
|       | -2 to +2 splits into runs {0,1,2} and    |          | with bin -N/2 first (2.4).           |                    |
|       | {254,255}, both narrower than a minimum  |          |                                      |                    |
|       | width of 4, and the LOS finds nothing.   |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| DR-2  | Coefficients of 0x7FFF with the ADC      | serious  | The window output keeps a guard bit, | bins (passes)      |
|       | clipped to (±2047, ±2047) at samples 32, |          | with full scale 16,384 (2.2).        |                    |
|       | 96, 160 and 224 give A(1+j), A = 32,752, |          |                                      |                    |
|       | after two stages, and the twiddle e^(-j  |          |                                      |                    |
|       | pi/4) makes the real part 46,317, which  |          |                                      |                    |
|       | wraps.                                   |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| DR-3  | A frame-count register of 4 and marks in | serious  | Marks alone set the boundaries, the  | marks (passes)     |
|       | frames 3 and 9 set boundaries that       |          | final-frame flag travels with the    |                    |
|       | disagree, so a frame is lost or a LOS    |          | frame, a second mark replaces the    |                    |
|       | has no azimuth.                          |          | first and is counted, and a LOS ends |                    |
|       |                                          |          | at the frame limit (3.2).            |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| DR-4  | A fabric reset clears a table-write      | serious  | A link reset in each domain clears   | reset_sample,      |
|       | request before its acknowledge, and the  |          | both ends of every crossing (6.3).   | reset_fabric       |
|       | sample side takes the toggle as a write  |          |                                      | (passes)           |
|       | of zero to word 0 of the window memory.  |          |                                      |                    |
|       | The same reset counts false events, and  |          |                                      |                    |
|       | a sample reset can make a stale FIFO     |          |                                      |                    |
|       | entry look valid.                        |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| DR-5  | With the bus reset through a two-flop    | serious  | ``rst_fabric_n`` is released         | ahb, reset_fabric  |
|       | synchronizer, a NONSEQ write in the      |          | synchronously by the system and used | (passes)           |
|       | first cycle after release is missed and  |          | directly (6.3).                      |                    |
|       | answered OKAY.                           |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| DR-6  | A sample reset while a record is offered | serious  | A fabric output register holds the   | reset_sample,      |
|       | with ``res_ready`` low drops             |          | offered record, and a sample reset   | stall (passes)     |
|       | ``res_valid`` and withdraws the record   |          | drops only the entries behind it     |                    |
|       | before its handshake.                    |          | (Interface 5.1).                     |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| DR-7  | LOS 1 accepts a run with sum 5,000 and   | serious  | The best-run registers are cleared   | classify (passes)  |
|       | the only run of LOS 2 has sum 3,000, so  |          | through the same gate when windfit   |                    |
|       | LOS 2 reports the centroid of LOS 1.     |          | takes each result (2.8).             |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| DR-8  | A fabric reset alone leaves run and the  | serious  | The sample link reset clears the     | reset_fabric       |
|       | old configuration in the sample shadows, |          | shadows, the configuration is sent   | (passes)           |
|       | so the pipeline runs while run reads 0   |          | again, and table accesses are        |                    |
|       | and a table write meets the window       |          | refused unless stopped (6.4).        |                    |
|       | memory in use.                           |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| DR-9  | One-frame LOS with ``mark_revolution``   | serious  | n < 3 or D < 65536 gives a no-fit    | revolutions        |
|       | on consecutive strobes give revolutions  |          | record that never reaches the        | (passes)           |
|       | of one or two LOS, or three at one       |          | divider (2.9).                       |                    |
|       | azimuth, and the solve divides by zero.  |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| DR-10 | An ECO flop that joins a clock leaf      | serious  | Leaves carry at most 6 sinks (9).    | floorplan and scan |
|       | already driving 8 sinks breaks the       |          |                                      | check in CI        |
|       | fanout limit, and the frozen tree allows |          |                                      | (passes)           |
|       | no new buffer.                           |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| DR-11 | The SRAM budgets left out 0.27 ns of     | minor    | Budgets restated with derate and     | routed timing of   |
|       | clock derate, used the address hold at   |          | early macro clocks, about 390 delay  | SRAM paths at slow |
|       | the lowest slew (0.85 ns) where data     |          | cells in the area (10.1, 10.2).      | and fast, in runs/ |
|       | hold is 1.0 to 1.25 ns, and gave no hold |          |                                      | (passes)           |
|       | cells.                                   |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| DR-12 | A 2,000 x 1,250 um core with uniform     | minor    | The die is set at 1.6 first, and the | floorplan check in |
|       | margins gives a die ratio of 1.58 to     |          | span and the classifier reasoning    | CI (passes)        |
|       | 1.59, the accumulator span was given as  |          | are corrected (8.1, 10.4, 2.8).      |                    |
|       | 1,123 um instead of 1,163 um, and two    |          |                                      |                    |
|       | run ends one bin apart were overlooked.  |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| S-1   | The link reset asserted asynchronously   | serious  | The surviving domain asserts its     | reset_sample,      |
|       | from the other domain clears crossing    |          | link reset synchronously through two | reset_fabric,      |
|       | flops in mid-cycle while their own       |          | flops, and incoming toggles and      | reset_both         |
|       | domain keeps running, which makes false  |          | pointers pass three flops (6.3).     | (passes)           |
|       | events and torn records there.           |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| S-2   | A revolution of one or two LOS that ends | serious  | No copy below three LOS, and the     | revolutions        |
|       | while the previous solve runs copies its |          | no-fit record queues behind the      | (passes)           |
|       | sums over the solver's.                  |          | running solve (2.9, 4.3).            |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| S-3   | The first LOS after a start enters the   | serious  | It is flagged no_azimuth and left    | revolutions, marks |
|       | fit with an azimuth that was never       |          | out of the sums (3.2).               | (passes)           |
|       | supplied.                                |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| S-4   | Leaving background mode during a refresh | serious  | The mode is taken per LOS at its     | background         |
|       | lets a normal LOS overwrite the sums     |          | first sample and OR'd with refresh   | (passes)           |
|       | that the refresh reads, or loses its     |          | busy at the accumulator, and         |                    |
|       | frames unseen.                           |          | ``STATUS.bg_busy`` shows the refresh |                    |
|       |                                          |          | (3.4).                               |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| S-5   | A table access just after a start is     | serious  | Accepted only with run 0, no         | ahb (passes)       |
|       | accepted on a stopped status reported    |          | configuration pending, and stopped   |                    |
|       | before the start.                        |          | reported since the last change of    |                    |
|       |                                          |          | run was acknowledged (Interface 4).  |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| S-6   | With LOS work taking the shared          | minor    | LOS centroid and velocity use a      | revolutions        |
|       | multiplier and divider first, the solve  |          | divider and multiplier of their own, | (passes)           |
|       | length depends on how many LOS end       |          | and only the solve and the refresh   |                    |
|       | during it, so the wind record has no     |          | share (2.9).                         |                    |
|       | fixed time.                              |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+

2 Functional change
===================

The hard-target level of Porirua-DPP Specification, section 12, and its RTL
patch were reviewed before the ECO script was written. Cases were worked at
the ends of the level's range, at run ends in bins N-2 and N-1, for writes in
mid-LOS, during a spectrum and during a configuration transfer, and for a
reset of either domain while the word crosses. A short directed run of the
changed classifier against the model's accept rule matched in all 15 spectra,
with levels 0, 0x40 and 255, peaks one byte on either side of the level, and
a new level on back-to-back final frames. The crossing check already matches
every bit of the held configuration word to its qualified entry, so the new
bits need no entry of their own. The faults found are listed in the table
below, and none of them needs a change of the RTL.

+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| id    | failing case                             | severity | fix                                  | test or run        |
+=======+==========================================+==========+======================================+====================+
| F-1   | The patch changes the RTL alone. The ahb | serious  | The patch in eco/ also sets the read | every run of make  |
|       | run writes 0xFFFF_FFFF to CLASSIFY and   |          | mask of CLASSIFY to 0xFFFF, and make | eco-bench, 16 of   |
|       | expects 0x0000_00FF back, where the      |          | writes the cases of the changed      | 16 items passed    |
|       | changed revision returns 0x0000_FFFF.    |          | revision with the rule of section    | (runs R7 and CI)   |
|       | Every case writes CLASSIFY as 0x4003,    |          | 12.1.                                |                    |
|       | and under the new rule the expected      |          |                                      |                    |
|       | records of the ahb, classify, stall,     |          |                                      |                    |
|       | reset_fabric and reset_both cases        |          |                                      |                    |
|       | change, so these runs fail on the        |          |                                      |                    |
|       | changed revision.                        |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| F-2   | No case holds a narrow run whose peak    | serious  | Directed cases with narrow peaks in  | hard_target_rule,  |
|       | byte lies within 9 of the level 0x40,    |          | bytes L-1, L and L+1, levels 0 and   | hard_target_zero   |
|       | and the level is never 0 or 255. In the  |          | 255 with saturated peaks, and run    | and                |
|       | model, <= in place of <, the level plus  |          | ends at bins N-2 and N-1 (12.1).     | hard_target_full;  |
|       | or minus 1, or bit 0 of the level stuck  |          |                                      | compare faults     |
|       | at 0 leaves every expected record of the |          |                                      | planted by hand    |
|       | 11 cases unchanged.                      |          |                                      | (<=, >, signed)    |
|       |                                          |          |                                      | each fail them     |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| F-3   | A level written in mid-LOS has no        | serious  | The model takes writes at a stream   | hard_target_update |
|       | expected result. The model refuses every |          | cycle for the registers read at a    |                    |
|       | register write after the start except    |          | final frame, with either value       |                    |
|       | CTRL (register 0x01c written after the   |          | allowed until the word has reached   |                    |
|       | start), and the bench writes the         |          | the shadows (Interface 8.1), and the |                    |
|       | registers only before the start.         |          | bench makes them at that cycle.      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| F-4   | CLASSIFY is written 300 cycles after the | minor    | Section 12.2 gives the rule at the   | hard_target_update |
|       | first sample of final frame F, once its  |          | normalizer, as 2.7 and Interface 8.1 |                    |
|       | last sample has entered. The word        |          | do. A final frame whose first bin    |                    |
|       | reaches the shadows within 48 cycles,    |          | reaches the accumulator after the    |                    |
|       | and F's first bin reaches the            |          | word has arrived uses the new level, |                    |
|       | accumulator 536 cycles after its first   |          | even when its samples entered before |                    |
|       | sample, so F is judged by the new level. |          | the write.                           |                    |
|       | Section 12.2 applies the level only from |          |                                      |                    |
|       | the first final frame that starts after  |          |                                      |                    |
|       | cfg_pending has cleared.                 |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| F-5   | Section 12.4 ends with "listed below"    | minor    | Section 12.4 lists the provisions as | run R7 record,     |
|       | and lists nothing. The base layout holds |          | built and the plan: the 8 classifier | with the added     |
|       | 20 spare flops (12 on clk_sample leaves  |          | copies take spare flops near the     | cells, leaf sinks  |
|       | at the classifier, 8 on clk_fabric       |          | classifier, which stay on their      | and chain lengths  |
|       | leaves at the register file), added      |          | leaves with an enable multiplexer,   |                    |
|       | after stitching with D, SCD, SCE and     |          | rewired to a tie-high reset and into |                    |
|       | RESET_B tied low, and 40 spare gates     |          | a chain of clk_sample; the other 40  |                    |
|       | without a MUX2. The change needs 48      |          | flops are new.                       |                    |
|       | flops and 24 multiplexers. The two       |          |                                      |                    |
|       | leaves of the CLASSIFY clock gate carry  |          |                                      |                    |
|       | 4 sinks each, so the 8 new register      |          |                                      |                    |
|       | flops fill them to the limit of 8.       |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| F-6   | The scan shift simulation reads its      | minor    | The ECO writes the chain lengths in  | scan-sim and scan- |
|       | chain lengths from the base stitch log   |          | the form of the stitch log, and the  | sim-sdf on the     |
|       | (chain 7 on clk_fabric, 552 flops) and   |          | scan shift runs of the changed       | changed netlist    |
|       | compares at that length. The change adds |          | revision read them.                  | (run R7)           |
|       | 16 flops to chain 7 and 32 to chains 0   |          |                                      |                    |
|       | to 6, so the run on the changed netlist  |          |                                      |                    |
|       | fails.                                   |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| F-7   | Section 6.2 lists HT_LEVEL in the        | minor    | Section 6.2 gives 120 bits in the    | crossing check of  |
|       | configuration word, but the base word    |          | base revision and 128 after the      | the eco variant    |
|       | has 120 bits and no HT_LEVEL field. The  |          | change, with HT_LEVEL in bits        | (run R7)           |
|       | changed revision adds bits 127:120 of    |          | 127:120.                             |                    |
|       | hold and cfg_word_out.                   |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+

3 Revision C
============

The plan of revision C (Porirua-DPP Specification, section 12.5) was
reviewed against the requirements, the specification, the interface and the
routed changed revision before its scripts were written. Cases were worked
for ``ID`` reads during and right after each reset, the reset and scan state
of the spare flops, the moved scan link's hold at the fast corner, and
``scan_en`` on a functional path at both of its edges. The faults found are
listed below. Run R9 is the build of revision C that
``runs/r9_revision_c.rst`` records.

+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| id    | failing case                             | severity | fix                                  | test or run        |
+=======+==========================================+==========+======================================+====================+
| C-1   | Both modes hold ``scan_en`` by case      | serious  | The metal stage times the path from  | metal stage report |
|       | analysis, so the new path from           |          | ``scan_en`` to the SRAM enable from  | (R9); scan-sim-sdf |
|       | ``scan_en`` to the enable of             |          | the port, and the integration notes  | with               |
|       | ``u_bg_ram`` is timed in neither, and    |          | give the settling time. The timed    | +enable_edges=8 at |
|       | the scan bench never moves ``scan_en``.  |          | shift toggles ``scan_en`` around     | slow and fast (R9) |
|       |                                          |          | eight captures of ``clk_sample``     |                    |
|       |                                          |          | alone.                               |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| C-2   | Equivalence holds ``scan_en`` at 0, so a | serious  | The plan proves every patch over a   | +bg_ram_off fails  |
|       | gate input tied low or joined to a net   |          | free ``scan_en``, and both shifts    | on the changed     |
|       | that is only 0 in functional mode would  |          | check the SRAM enable low at every   | revision (1,145 of |
|       | still pass.                              |          | ``clk_sample`` edge in shift.        | 2,243 edges high); |
|       |                                          |          |                                      | scan-sim (R9)      |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| C-3   | A partial address decode for ``ID`` bit  | serious  | The term goes to the D pin of        | the plan's proof;  |
|       | 1 aliases (0x080 to 0x380 would read 2), |          | ``ahb_hrdata[1]`` and is proven      | equiv (R9);        |
|       | and a term without the load condition    |          | equal to the new RTL's function.     | id_read checks of  |
|       | sets bit 1 in idle cycles. A first plan  |          | The first plan was caught by the     | the ahb run        |
|       | checked by random vectors alone took     |          | gate-level workload run (the first   |                    |
|       | such a term, true with the address at    |          | read of ``VEL_SCALE`` returned bit 1 |                    |
|       | 0x400 in idle cycles.                    |          | set).                                |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| C-4   | Nets named by the tools change on a      | moderate | The plan finds every net by its      | the plan of the    |
|       | rebuild, so names taken from one build   |          | function, by simulation and proof,   | clean-checkout run |
|       | can point elsewhere in the next.         |          | and the stage stops if none fits.    | (R11)              |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| C-5   | The bench fails any ``ID`` whose low     | moderate | The revision-C patch sets the        | metal-bench, every |
|       | byte is not 0x01.                        |          | expected code to 0x03, and the base  | run passes; a copy |
|       |                                          |          | and changed revisions keep 0x01.     | with code 0x01     |
|       |                                          |          |                                      | fails every run    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| C-6   | No link of chain 3 lies within 274 um of | moderate | The link is judged by the slack of   | plan log (R9):     |
|       | the spare, and its output also feeds the |          | its driving net, and must keep the   | 5.3 ns of slack;   |
|       | classifier loop. A first plan moved the  |          | chains of a clock within one flop of | final-check chain  |
|       | spare to chain 1, 34 um away, and the    |          | each other. The spare joins chain 3  | balance passes;    |
|       | release run's floorplan check then       |          | from ``norm_ht_level[0]`` to         | loop and           |
|       | failed chain balance (993 against 995).  |          | ``save_carry[0]``, 805 um of links,  | multiplier paths   |
|       |                                          |          | and its output reaches as far as     | in the R9 record   |
|       |                                          |          | before.                              |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| C-7   | No cell may be added, so a hold miss on  | moderate | Sign-off times every link in shift,  | hold at fast in    |
|       | a moved link can only be mended by       |          | and the plan would have to take      | both modes (R9):   |
|       | another route or another link.           |          | another link. The three moved links  | +0.187, +0.252 and |
|       |                                          |          | meet hold with room.                 | +0.270 ns          |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| C-8   | The shift simulation compares lengths    | moderate | The plan writes each chain's order,  | chain-order fails  |
|       | only, so a wrong order or chain log      |          | and the chain-order check traces the | on the changed     |
|       | passes.                                  |          | final netlist against it.            | revision's netlist |
|       |                                          |          |                                      | (chain 3); passes  |
|       |                                          |          |                                      | in R9              |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| C-9   | ``u_win_ram`` takes its write port from  | moderate | No spare lies within reach of it, so | scan-sim-sdf in    |
|       | ``clk_fabric`` registers too and stays   |          | it stays ungated. The in-phase timed | phase at slow and  |
|       | ungated.                                 |          | shift shows whether it meets hold.   | fast (R9)          |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| C-10  | A spare AND2 driving the SRAM pin drives | moderate | The plan also tries the input of     | electrical, 19 of  |
|       | about 550 um of wire. An OR2 ahead of    |          | each inverter or buffer that alone   | 19 items passed    |
|       | the existing inverter would keep the     |          | drives the pin, and takes the proven | (R9); A_MEN setup  |
|       | strong driver. A first plan took the     |          | patch with the least extra wire. The | +3.31 ns           |
|       | AND2 at the pin, and sign-off failed its |          | AND2 now feeds the first inverter of |                    |
|       | slew (0.725 ns against 0.595 ns).        |          | the chain, 202 um from its driver.   |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| C-11  | The meaning of ``ID`` bits 7:0 is not    | minor    | A revision code compared for         | document           |
|       | defined, and bit 1 cannot mean "has      |          | equality, with a table of values per |                    |
|       | ``HT_LEVEL``".                           |          | revision (Interface section 3).      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| C-12  | No ``ID`` read during a fabric reset or  | minor    | The id_read checks read during       | ahb run with       |
|       | in the first cycle after each reset.     |          | ``rst_fabric_n`` low and in the      | +id_read (passes)  |
|       |                                          |          | first cycle after each release.      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| C-13  | Capture cycles can still write           | minor    | The integration notes ask for both   | document           |
|       | ``u_bg_ram``, and its unknown words      |          | tables to be loaded again after a    |                    |
|       | reach the registers that capture its     |          | scan test.                           |                    |
|       | output.                                  |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| C-14  | The crossing check may see ``scan_en``   | minor    | None needed if the check applies the | crossings (R9)     |
|       | reach an SRAM pin of ``clk_sample``.     |          | functional case analysis.            |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+

4 Revision D
============

The plan of revision D, the 160 MHz speed grade (Porirua-DPP Specification,
section 14), was reviewed against the requirements and the specification
before its scripts were written. Cases were worked on the released revision C
layout, timed again with ``clk_sample`` at 6.25 ns and its extracted wiring:
the SRAM reads, the capture flops and their skew, the classifier loop and
the wind fit's multipliers, every crossing at a clock ratio of 1.6, the
result FIFO and the table and configuration transfers, the minimum reset
lengths, ``scan_en`` timed in shift, and the testbench at 6.25 ns. The
faults found are listed below. Run R12 is the trial placement of revision D
and run R13 its closure and sign-off (``runs/r12_trial_160.rst`` and
``runs/r13_revision_d.rst``).

+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| id    | failing case                             | severity | fix                                  | test or run        |
+=======+==========================================+==========+======================================+====================+
| D-1   | The SRAM read budget of section 10.1,    | serious  | Section 14.3 restates the budget     | SRAM reads per     |
|       | redone at 6.25 ns, leaves -0.16 ns       |          | with the terms that close it: the    | macro at sign-off, |
|       | (typical) and -0.40 ns (table maximum)   |          | macro clock slew, the unbuffered     | R12 and R13        |
|       | for the output wire. With 0.3 ns of      |          | output net and the clock pessimism   |                    |
|       | early macro clock the maximum case is    |          | that the common path returns. The    |                    |
|       | still -0.10 ns, and the tree of revision |          | routed reads are given per macro.    |                    |
|       | C already spends 0.388 ns of the 0.6 ns  |          |                                      |                    |
|       | skew limit.                              |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| D-2   | In revision C two ``u_bitrev`` capture   | serious  | Revision D is placed again, and the  | R12 and R13: read  |
|       | flops stand 640 um from their pins. At   |          | read and the stage after it are      | of ``u_brev_ram``  |
|       | 6.25 ns the read and the next stage into |          | recorded for every macro. A register |                    |
|       | ``u_power`` share 0.204 ns, and moving   |          | stage is ruled out, because it would |                    |
|       | the flops alone takes the power path to  |          | change the latencies that the        |                    |
|       | about -0.02 ns.                          |          | reference model fixes.               |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| D-3   | ``scan_en`` timed against both clocks    | serious  | Both clocks shift in phase, so the   | slack, constrained |
|       | meets the 6.25 ns crossing bound that    |          | shift constraints of revision D time |                    |
|       | the shift mode keeps between             |          | them as one clock and keep no        | and crossings in   |
|       | asynchronous clocks. Shift at slow fails |          | crossing bound. ``scan_en`` has 0 to |                    |
|       | by 10.23 ns at the enable of             |          | 10 ns against both. The layout       | shift (R13); first |
|       | ``u_bg_ram`` and 24.12 ns at             |          | constraints give it only its         | attempt in R12     |
|       | ``scan_out[1]``, and the layout          |          | earliest change, for hold repair.    |                    |
|       | constraints with 2.8 ns fail 14,488      |          |                                      |                    |
|       | path ends, every one through             |          |                                      |                    |
|       | ``scan_en``.                             |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| D-4   | With both clocks in phase in shift, 167  | serious  | The layout constraints of revision D | hold in shift at   |
|       | paths from ``clk_fabric`` to             |          | keep hold between the clocks, so     | slow, typical and  |
|       | ``clk_sample`` miss hold at the fast     |          | repair meets it, and sign-off times  | fast (R13);        |
|       | corner, the worst -0.215 ns at           |          | it in the shift mode.                | scan-sim-sdf in    |
|       | ``u_bg_ram`` A_DIN[18] from              |          |                                      | phase (R13)        |
|       | ``tbl_wdata[18]``. The layout            |          |                                      |                    |
|       | constraints cut that hold, so no repair  |          |                                      |                    |
|       | sees it.                                 |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| D-5   | At 6.25 ns the testbench's clocks take   | minor    | The ahb and reset_both runs of       | bench, 12 runs     |
|       | only 8 phase offsets against each other, |          | revision D use ``+period_ns=6.2496`` | (R13)              |
|       | at least 0.415 ns apart, against 625 at  |          | (within the 1% that the bench check  |                    |
|       | 6.944 ns.                                |          | allows), which restores a slow sweep |                    |
|       |                                          |          | of the phase.                        |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+

The cases below were worked and hold at 6.25 ns on the revision C layout.
The routed figures of revision D replace them in run R13.

+--------------------------------------------+---------------------------------------------------------+
| case                                       | figure                                                  |
+============================================+=========================================================+
| classifier loop                            | +0.259 ns (best-run gate), +0.307 ns (candidate sum)    |
+--------------------------------------------+---------------------------------------------------------+
| wind fit's multiplier                      | +0.018 ns, the worst ``clk_sample`` path                |
+--------------------------------------------+---------------------------------------------------------+
| crossing bound of 6.25 ns                  | +0.370 ns sample to fabric, +2.784 ns fabric to sample  |
+--------------------------------------------+---------------------------------------------------------+
| port budgets                               | +1.075 ns (``mark_revolution``)                         |
+--------------------------------------------+---------------------------------------------------------+
| SRAM inputs                                | setup +1.815 ns, hold at fast +0.108 ns                 |
+--------------------------------------------+---------------------------------------------------------+
| synchronizers and event handover           | three flops for toggles and pointers, two for levels;   |
|                                            | a handover takes 8 to 11 sample cycles of the 31 that a |
|                                            | pending count allows                                    |
+--------------------------------------------+---------------------------------------------------------+
| result FIFO                                | records at least N sample cycles apart, drained at one  |
|                                            | per 10 ns                                               |
+--------------------------------------------+---------------------------------------------------------+
| minimum reset of 30 ns                     | at least 4 ``clk_sample`` edges and 3 ``clk_fabric``    |
|                                            | edges                                                   |
+--------------------------------------------+---------------------------------------------------------+
| static IR drop                             | about 0.09% at 160 MHz, against 2%                      |
+--------------------------------------------+---------------------------------------------------------+
| ``VEL_SCALE`` at 625 kHz bins              | 1.111 times the 144 MHz value, which fits 16 bits while |
|                                            | that value is at most 58,982                            |
+--------------------------------------------+---------------------------------------------------------+

5 Revision E
============

The plan of revision E, the 144 MHz part with less power (Porirua-DPP
Specification, section 15), was reviewed against the requirements, the
specification and the RTL of revision D before its scripts were written,
looking for faults at mode changes, at limits and against the budgets.
Figures were taken from the base's power report and clock-tree checks and
from the kit's timing of the clock gate cell. The faults found are listed
below. Run R17 is the trial placement of revision E and run R18 its
closure and sign-off.

+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| id    | failing case                             | severity | fix                                  | test or run        |
+=======+==========================================+==========+======================================+====================+
| E-1   | The power window is the whole workload   | serious  | Revision E gates the stopped         | power, R18 (both   |
|       | run, and the sample side is stopped in   |          | pipeline (section 15.3) and also     | windows)           |
|       | 9,642 of its 21,305 cycles while the     |          | cuts the streaming power with the    |                    |
|       | tables are loaded. Gates that close      |          | short delays, the unit gates and     |                    |
|       | while stopped could meet the goal alone  |          | isolation. Power is reported on the  |                    |
|       | and save nothing while the lidar scans.  |          | whole run, which the goal binds, and |                    |
|       |                                          |          | on the streaming window.             |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| E-2   | The best-run registers have no reset and | serious  | The best-run registers keep their    | reset_sample and   |
|       | are cleared only through ``u_best_gate`` |          | own gate, whose enable still holds   | reset_both runs,   |
|       | on ``!run``. A unit gate that also       |          | the clear. The classifier's unit     | xprop on RTL and   |
|       | covered them would carry a stale best    |          | gate holds only stages A and B, the  | netlist            |
|       | run past a reset in mid-frame.           |          | run state and the candidate.         |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| E-3   | The normalizer loads its held limits,    | serious  | The normalizer's enable holds        | RTL assertions in  |
|       | bin 0 and its ``u_bg_ram`` read in the   |          | ``acc_first``, the selected frame,   | every run, bins    |
|       | first bin's cycle through the            |          | every stage valid and                | and classify runs, |
|       | combinational ``acc_first`` term, and    |          | ``norm_valid``. The classifier's     | gate-activity test |
|       | needs its clock through the drain of its |          | holds ``norm_valid`` and stages A    |                    |
|       | four stages. The classifier needs its    |          | and B. RTL assertions check that     |                    |
|       | clock to cycle L+2.                      |          | nothing behind either gate loads     |                    |
|       |                                          |          | while it is closed.                  |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| E-4   | A refresh divides on the solver's        | serious  | The solver's enable holds a refresh  | background and     |
|       | divider and reads through the            |          | division request, the divider busy   | revolutions runs,  |
|       | accumulator's capture registers, and a   |          | and done. The accumulator stays      | assertions on the  |
|       | stop forces the solver idle while the    |          | clocked while ``refresh_busy`` is 1, | refresh read       |
|       | divider runs on.                         |          | and the normalizer's refresh gate    |                    |
|       |                                          |          | follows ``refresh_busy``.            |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| E-5   | ``run_delayed``, ``clear`` and           | serious  | The frame control's sample counter,  | ahb run (table     |
|       | ``stopped`` must see every edge while    |          | run and stop state stay on the free  | access after a     |
|       | stopped, the first sample needs an edge, |          | clock. Its gate opens on ``run``     | stop), marks run   |
|       | and ``adc_valid`` low is no sign of      |          | before the stream starts, on a mark  |                    |
|       | idleness.                                |          | and on the last cycle of a frame. No |                    |
|       |                                          |          | enable uses ``adc_valid``.           |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| E-6   | Gates near the root and gates behind     | serious  | The tree is built over the gated     | own clock-tree     |
|       | gates add 0.36 to 0.70 ns at the slow    |          | branches as before and measured over | check at slow,     |
|       | corner to some branches, against the 2.7 |          | every register and macro pin, gated  | typical and fast,  |
|       | ns insertion cap and the 0.6 ns skew     |          | ones included.                       | R17 and R18        |
|       | limit, of which the base already uses    |          |                                      |                    |
|       | 0.386 ns.                                |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| E-7   | A gate's clock pin leads its leaves, so  | minor    | Every enable is a flop or an OR of a | placed and routed  |
|       | each new enable has less than a period.  |          | few flops. The accept term keeps its | setup at the gate  |
|       | The accept term into ``u_best_gate`` is  |          | gate at its leaves.                  | pins, R17 and R18  |
|       | the tightest.                            |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| E-8   | A circular buffer equals the shift       | serious  | Rows read and write under the same   | fft-delay side by  |
|       | register only with the read and write on |          | one-hot pointer, which resets to row | side with the      |
|       | the same row, a reset pointer and no     |          | 0. The delay of one word stays a     | shift register,    |
|       | registered read, and no register maps    |          | register.                            | with its faulty    |
|       | one to one for equivalence.              |          |                                      | copy, bins run,    |
|       |                                          |          |                                      | fft-delay-proof    |
|       |                                          |          |                                      | with scan_en low   |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| E-9   | The read select sits in the loop from a  | minor    | The select is a one-hot AND-OR       | placed setup       |
|       | row through the butterfly adders back to |          | without a register.                  | through the        |
|       | the rows, and hold repair on gated rows  |          |                                      | 16-word delay,     |
|       | can add delay cells in that path.        |          |                                      | hold at fast, R17  |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| E-10  | An enable stuck open changes no output,  | serious  | The gate-activity test compares each | gate-activity in   |
|       | so the bench and the mutant check cannot |          | enable with the unit's activity in   | continuous         |
|       | see it.                                  |          | every cycle and its open cycles with | integration        |
|       |                                          |          | the model's schedule, and fails on a |                    |
|       |                                          |          | copy with an enable held high.       |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| E-11  | Synchronizers, Gray pointers, toggles    | minor    | The synchronizers stay on the free   | crossings at       |
|       | and pending counts must not lose a       |          | clocks. The gated FIFO write pointer | sign-off, stall    |
|       | clock, and the workload never stalls the |          | and event counts load only on a      | run                |
|       | result stream.                           |          | write or an event, which open their  |                    |
|       |                                          |          | gates.                               |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| E-12  | Every new gate needs ``scan_en`` on its  | minor    | ``scan_en`` reaches every unit with  | netlist query of   |
|       | test enable, which several units did not |          | a gate, and every gate is a          | every clock gate's |
|       | have.                                    |          | ``dpp_clock_gate``.                  | test enable,       |
|       |                                          |          |                                      | scan-sim, R18      |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| E-13  | Spare flops placed among gated registers | minor    | A spare flop takes the clock of the  | spare check,       |
|       | end on long leaves, and one behind a     |          | nearest register that the clock port | breakdown of the   |
|       | gate would be useless to a later         |          | drives directly, so never a gated    | spare flops'       |
|       | metal-only change.                       |          | one.                                 | clocks, R18        |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| E-14  | The plan's 5.65 mW for stage 4 includes  | minor    | The breakdown gives each register    | R16                |
|       | its twiddle multiplier and table, and    |          | group separately, and the            |                    |
|       | 224 of the solver's flops were already   |          | predictions use it.                  |                    |
|       | gated.                                   |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+

6 Revision F
============

The plan of revision F, the 144 MHz part in an outline of at most
2,504,000 um2 (Porirua-DPP Specification, section 16), was reviewed against
the requirements, the specification and revision E's built layout before
its scripts were written, looking for faults against the budgets and at
limits. The flow's own rules were applied to the largest die that meets
the goal, and revision E's placed, routed and final layouts gave the areas,
crossings and clock arrivals. The faults found are listed below. Run R21 is
the trial of revision F and run R22 its closure and sign-off.

+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| id    | failing case                             | severity | fix                                  | test or run        |
+=======+==========================================+==========+======================================+====================+
| F-1   | The plan takes 0.92 mm2 of cells from    | serious  | The outline is sized from the        | floorplan check,   |
|       | synthesis, which gives 66% utilization.  |          | synthesized area with a 70% ceiling, | R21 (band          |
|       | Revision E's final layout holds 1.028    |          | and the specification gives the      | densities and      |
|       | mm2, with trees, repair buffers, 917     |          | placed and final areas and the       | minimum feasible   |
|       | delay cells against the 390 of section   |          | delay-cell count. The placement      | density), R22      |
|       | 10.2, and spares. In the new core that   |          | density target is 0.65.              |                    |
|       | is 71.2% utilization, and the lowest     |          |                                      |                    |
|       | feasible placement density, 0.577, lies  |          |                                      |                    |
|       | within 0.03 of the target of 0.60.       |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| F-2   | Nets that cross the middle row east of   | serious  | A passage of 103.6 um at the middle  | global route gate, |
|       | the gap pass its 40 um channel and the   |          | row's east end and a 60.4 um         | R21 (attempts A0   |
|       | die margin beside ``u_fft_d32``.         |          | channel, both soft blockages, with   | to A6), floorplan  |
|       | Revision E's global route overflowed at  |          | the macros' west edges on the global | check row/middle   |
|       | both, 49 Metal2 wires for 29 tracks in   |          | router's grid.                       |                    |
|       | the channel, and revision F would keep   |          |                                      |                    |
|       | both openings.                           |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| F-3   | The tree builder may spend 0.35 ns of    | serious  | The builder's bound is 0.25 ns in    | own clock check at |
|       | spread among the registers, and the SRAM |          | revision F.                          | slow, typical and  |
|       | clock pins arrive about 0.3 ns early,    |          |                                      | fast with every    |
|       | 0.65 ns against the 0.6 ns skew limit.   |          |                                      | SRAM and gated     |
|       | Revision E passed only because its       |          |                                      | register, R22      |
|       | registers spread 0.24 ns.                |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| F-4   | A patch on revision E inherits revision  | serious  | Revision F has its own settings: no  | floorplan faults   |
|       | D's settings: the base's core, the       |          | kept core, a die-area bound, its own | (middle row        |
|       | middle row at 684.18 um and the outline  |          | middle row, and the pin-order check  | without the        |
|       | check against the base. Kept, they give  |          | in place of the outline check.       | passage, two pins  |
|       | a die of 3,129,731 um2, or with a new    |          |                                      | swapped, a smaller |
|       | core an upper band of 267 um at 74%      |          |                                      | goal) in           |
|       | placement density, which the macro       |          |                                      | continuous         |
|       | script accepts.                          |          |                                      | integration        |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| F-5   | Only one die of exactly 1.6:1 on the     | minor    | The flow sizes the largest die       | floorplan faults,  |
|       | grid fits the goal, 66 steps of 30.24 x  |          | within the goal and fails above the  | sign-off die area  |
|       | 18.90 um. The plan's example sizes lie   |          | ceiling, and the floorplan check     | goal               |
|       | off the grid, and the sizing by          |          | fails a die over the goal or one     |                    |
|       | utilization picks that core only between |          | step short of the largest.           |                    |
|       | 65.6% and 67.7%.                         |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| F-6   | The flow says that global routing stops  | minor    | Revisions F to H read the router's   | global route gate, |
|       | on overflow, but revision E went on to   |          | final overflow. Detailed routing     | seen to fail on    |
|       | detailed routing with 590 tracks over    |          | starts only when the global route    | revision D and E's |
|       | the adjusted capacity, and revision D    |          | ends at most one track over the      | global routes      |
|       | with 2.                                  |          | adjusted capacity in revisions F and |                    |
|       |                                          |          | G, and with none over in revision H. |                    |
|       |                                          |          | Otherwise the flow stops. Revisions  |                    |
|       |                                          |          | A to E stay as released.             |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+

The review found no fault in the pins, which fit every edge with room to
spare, in the rows' lengths, in the accumulator pair, whose places are
unchanged, in the spare groups' reach or in the static IR drop, which it
estimated at about 0.17%. It did not settle insertion delay, hold at the
fast corner or the classifier loop, which run R22 measures.

7 Revision G
============

The plan of revision G, revision F's function with its three long FFT
delays on the kit's 64-word macros in an outline of at most 2,345,000 um2
(Porirua-DPP Specification, section 17), was reviewed against the
requirements, the specification and revision F's built layout before its
scripts were written, looking for faults against the budgets and at limits.
The kit's views of the two new macros, revision F's final netlist with its
slow parasitics and a cycle model of the single-port delay gave the
figures. The faults of that review (G-1 to G-4) and those found in the
plan's own review (G-5 to G-8) are listed below. Run R25 then checked each
new macro alone: the single-port macro failed the kit's DRC deck, so
``u_fft_d128`` keeps its 256-word macro and the findings on the
single-port delay (G-1, G-2, G-3) no longer apply to the built revision.
Run R26 is the trial of revision G and run R27 its closure and sign-off.

+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| id    | failing case                             | severity | fix                                  | test or run        |
+=======+==========================================+==========+======================================+====================+
| G-1   | A single-port delay that reads each      | serious  | The single-port delay was designed   | R25 (the macro     |
|       | address one cycle before it is written   |          | to keep a pair 123 cycles in the     | fails alone), the  |
|       | again keeps a pair 127 cycles in the     |          | array, reading it five cycles before | delay's proof at   |
|       | array, and the write register, the read  |          | its address is written again, and    | 6, 8 and 16 words  |
|       | access and the capture add three more.   |          | was proven equal to the shift        | before R25 (not    |
|       | Both words leave after 130 cycles, not   |          | register. It is not built, because   | kept)              |
|       | 128.                                     |          | its macro failed the deck alone.     |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| G-2   | The flow takes an SRAM's views from the  | minor    | None needed in the built revision,   | R25                |
|       | layout platform where it has them. The   |          | whose new macro has only the kit's   |                    |
|       | platform's Liberty of the single-port    |          | views.                               |                    |
|       | 64-word macro limits its outputs to      |          |                                      |                    |
|       | 6.4e-14 pF, and its GDS has no outline   |          |                                      |                    |
|       | shape.                                   |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| G-3   | With the first word of a pair in bits    | minor    | None needed in the built revision.   | R25                |
|       | 63 to 32 and the second in 31 to 0, the  |          |                                      |                    |
|       | two pins of each output select of the    |          |                                      |                    |
|       | single-port macro lie 414.5 um apart.    |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| G-4   | The bands lose 18.9 um of height, not    | minor    | The FFT band takes the pockets and   | R26 (attempts T1   |
|       | 37.8, because ``u_win_ram`` becomes the  |          | the lower band keeps revision F's    | to T12 and U1,     |
|       | north row's tallest macro. The pocket    |          | area. The channel and passage were   | band densities,    |
|       | under ``u_fft_d64`` misses revision F's  |          | set at the global route (17.4).      | route gate), R27   |
|       | Metal3 hot spot 25 um east of it, and a  |          |                                      |                    |
|       | band at revision F's height overflowed   |          |                                      |                    |
|       | there in run R21.                        |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| G-5   | The plan's band density of about 60%     | serious  | The plan gives each band's density;  | R26 band           |
|       | between the rows was set against         |          | revision G's were measured at        | densities          |
|       | revision F's whole-core 57.0%. Revision  |          | placement before routing.            |                    |
|       | F's bands placed at 59.2% and 59.3%.     |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| G-6   | 504,763 um2 of macros and 921,875 um2 of | minor    | None. The outline follows the area   | floorplan check,   |
|       | cells at the requirements' starting      |          | goal, and the utilization is         | README             |
|       | utilization of 52% need a die of about   |          | recorded against the 52%.            |                    |
|       | 2,900,000 um2.                           |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| G-7   | The plan's energy per access used the    | serious  | The energies are given by enable     | R27 power by unit  |
|       | write-through figures of one port and    |          | condition (17.1). The single-port    | and over the       |
|       | rejected the single-port macro, which at |          | macro was then chosen for            | streaming window   |
|       | 44.78 pJ a cycle saves power and 45,800  |          | ``u_fft_d128``, and dropped after    |                    |
|       | um2 as well.                             |          | R25.                                 |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+
| G-8   | Offsets written as the macro's length    | minor    | The offset is 64 - (DELAY - 3), 3    | bench on RTL and   |
|       | less the delay less the register stages  |          | and 35 (17.2).                       | netlists (passes)  |
|       | read as 61 and 29, which give delays of  |          |                                      |                    |
|       | 5 and 37 cycles.                         |          |                                      |                    |
+-------+------------------------------------------+----------+--------------------------------------+--------------------+

The review found no fault in the new macros' pins and supplies, which
match the wrappers and the grid's global connections, in the two-port
offsets, whose pointers and enables reset together on ``run`` low, in the
SRAM read budget (clock to output 5.302 ns for the two-port 64-word macro
at the table point, against 5.34 ns for the 256-word one), in the inputs'
setup and hold tables, which lie within 0.05 ns of the 256-word macro's, in
the pins per edge, in the spare groups' reach or in the IR drop.
Placement, routing and IR drop were not run in the review.


8 Revision H
============

The plan of revision H, revision G's function, RTL and macros in a square
die of at most 1,545 um on a side with its pins on the south and east edges
(Porirua-DPP Specification, section 18), was reviewed against the
requirements, the specification and revision G's built layout before its
scripts were written, looking for faults against the budgets and at limits.
Revision G's routed database, its sign-off timing and the kit's macro views
gave the figures; every length for revision H in the review was an estimate
from macro places. The faults of that review (H-1 to H-11) and those of the
plan's own review (H-12 to H-16) are listed below. Run R30 is the trial of
revision H's two arrangements and run R31 its closure and sign-off.

+----------------+--------------------------------------------+------------+----------------------------------------+----------------------+
| id             | failing case                               | severity   | fix                                    | test or run          |
+================+============================================+============+========================================+======================+
| H-1            | In the bands arrangement the plan's FFT    | serious    | The trial placed both arrangements and | R30 region densities |
|                | band of 445 um, sized on revision G's band |            | measured each region on the placed     |                      |
|                | area (which also held the window and the   |            | DEF. The bands arrangement gave the    |                      |
|                | frame control), leaves the post-processing |            | FFT band 354 um between its rows and   |                      |
|                | a north band that places near 66%.         |            | let the south strip hold more than the |                      |
|                |                                            |            | window. It placed at 56.1% (south),    |                      |
|                |                                            |            | 54.8% (FFT) and 57.9% (north), and was |                      |
|                |                                            |            | not built.                             |                      |
+----------------+--------------------------------------------+------------+----------------------------------------+----------------------+
| H-2            | A full-width row of two 702.83 um macros   | serious    | Both rows of the bands arrangement     | R30 attempts B1 and  |
|                | leaves one passage of about 99 um, about   |            | have one aligned passage in the        | B2, route demand by  |
|                | 248 vertical tracks, for every net between |            | middle, kept free of cells. Its first  | window               |
|                | the FFT band and the north band. Revision  |            | global route ended 2 tracks over       |                      |
|                | G sent 288 nets through 465 um of          |            | capacity north of the passage, and     |                      |
|                | openings.                                  |            | moving ``u_bg_ram`` west (B2) made it  |                      |
|                |                                            |            | far worse. The columns arrangement,    |                      |
|                |                                            |            | which has no full-width wall, met the  |                      |
|                |                                            |            | route gate and was built.              |                      |
+----------------+--------------------------------------------+------------+----------------------------------------+----------------------+
| H-3            | The columns' crossing to the east carries  | serious    | The placer kept the power unit by      | R30 and R31 hop      |
|                | the bit reversal's output into the power   |            | ``u_brev_ram``'s pins, so the crossing | slack                |
|                | unit's squarer, a path with +0.848 ns in   |            | carries the power output (+3.13 ns in  | (bitrev_to_power,    |
|                | revision G, which the crossing lengthens.  |            | revision G). The capture-to-power hop  | power_to_accum)      |
|                |                                            |            | is named in the hop table.             |                      |
+----------------+--------------------------------------------+------------+----------------------------------------+----------------------+
| H-4            | Revision G's worst path is an unbuffered   | serious    | The columns arrangement keeps          | make hop-slack, R30  |
|                | 0.78 mm stage 1 to stage 2 net. A hop that |            | ``u_fft_d128`` and ``u_fft_d64``       | and R31              |
|                | passes a macro holds only if its long wire |            | facing one band at the same x, so      |                      |
|                | falls on the register segment with slack.  |            | stage 1 to stage 2 does not pass a     |                      |
|                |                                            |            | macro. Every hop between units and FFT |                      |
|                |                                            |            | stages is named with its slack and     |                      |
|                |                                            |            | length at placement, global route and  |                      |
|                |                                            |            | sign-off.                              |                      |
+----------------+--------------------------------------------+------------+----------------------------------------+----------------------+
| H-5            | DR-H3's rule (MY or R180) is wrong for     | minor      | The place table gives each             | floorplan check,     |
|                | macros side by side, where R0 puts         |            | arrangement's orientation: R180 in the | fault with a turned  |
|                | ``u_acc_hi``'s bit 0 beside ``u_acc_lo``'s |            | columns, R0 in the bands. The          | macro                |
|                | bit 31.                                    |            | floorplan check holds the built one.   |                      |
+----------------+--------------------------------------------+------------+----------------------------------------+----------------------+
| H-6            | The pin spans fit (59 pins in 111.4 um,    | minor      | The east pins stand in the south-east  | pin-order check and  |
|                | 155 in 258.7 um), but macros flush with    |            | below ``u_bg_ram``, by the fabric, and | its faults           |
|                | the east edge cover up to 393 um of it.    |            | the south pins just east of            |                      |
|                |                                            |            | ``u_win_ram``.                         |                      |
+----------------+--------------------------------------------+------------+----------------------------------------+----------------------+
| H-7            | clk_sample enters at the south and must    | minor      | clk_sample enters beside the window.   | clock check per      |
|                | reach the north-east corner. Insertion     |            | Insertion is 2.242 ns and skew 0.355   | corner (R31)         |
|                | delay rises with the distance from the     |            | ns at the slow corner, against         |                      |
|                | pin.                                       |            | revision G's 2.140 and 0.303 ns.       |                      |
+----------------+--------------------------------------------+------------+----------------------------------------+----------------------+
| H-8            | A 64-word macro's VDDARRAY band is 21.46   | minor      | None. Static IR drop stays far under   | sign-off ir check    |
|                | um high and may get one Metal5 strap on a  |            | its limit.                             |                      |
|                | core-referred phase.                       |            |                                        |                      |
+----------------+--------------------------------------------+------------+----------------------------------------+----------------------+
| H-9            | The spare check measures straight          | minor      | None. Listed as a weakness.            | spare check          |
|                | distance, which counts reach across a      |            |                                        |                      |
|                | macro that a wire must go round.           |            |                                        |                      |
+----------------+--------------------------------------------+------------+----------------------------------------+----------------------+
| H-10           | A die of up to 1,530 um would keep Activ   | minor      | None. The slot's die is kept, and its  | make density (R32)   |
|                | at 35.0%, at the cost of narrower          |            | Activ measured 35.17%.                 |                      |
|                | passages.                                  |            |                                        |                      |
+----------------+--------------------------------------------+------------+----------------------------------------+----------------------+
| H-11           | Configuration and reset paths to a distant | minor      | The columns arrangement was built. The | R31 slack            |
|                | strip lose slack in the bands arrangement. |            | reset recovery and configuration paths |                      |
|                |                                            |            | are in the sign-off's slack check.     |                      |
+----------------+--------------------------------------------+------------+----------------------------------------+----------------------+
| H-12 (DR-H1)   | With the three FFT delays stacked in one   | serious    | ``u_fft_d64`` and ``u_fft_d32`` stand  | R30 and R31 hop      |
|                | column, at least one stage hop crosses two |            | back to back 30.24 um off the west     | slack (s2_to_s3)     |
|                | macro backs and runs round their east      |            | edge, so the hop passes round either   |                      |
|                | ends, about 1.6 mm for bit 0.              |            | end. It measured 615 um at the global  |                      |
|                |                                            |            | route.                                 |                      |
+----------------+--------------------------------------------+------------+----------------------------------------+----------------------+
| H-13 (DR-H2)   | The plan first set the east column's cells | minor      | The trial measured each region on the  | R30 region densities |
|                | on the final rather than the placed basis. |            | placed DEF.                            |                      |
+----------------+--------------------------------------------+------------+----------------------------------------+----------------------+
| H-14 (DR-H3)   | With both accumulator macros flush east in | minor      | ``u_acc_hi`` is R180 under             | floorplan check,     |
|                | R0 and MX, ``u_acc_hi``'s bit 0 lies 381.7 |            | ``u_acc_lo``, its bit 0 0.6 um from    | accumulator slack    |
|                | um from ``u_acc_lo``'s bit 31.             |            | ``u_acc_lo``'s bit 31.                 |                      |
+----------------+--------------------------------------------+------------+----------------------------------------+----------------------+
| H-15 (DR-H4)   | The block's Activ density falls under the  | minor      | None to the slot. The final GDS has    | make density (R32)   |
|                | kit's 35% global minimum in the larger     |            | 35.17% Activ, 0.17 point above the     |                      |
|                | die.                                       |            | minimum, and the integration notes     |                      |
|                |                                            |            | give the area that the chip's fill     |                      |
|                |                                            |            | must add on every layer.               |                      |
+----------------+--------------------------------------------+------------+----------------------------------------+----------------------+
| H-16 (DR-H5)   | The plan named the crossing as the 32-bit  | minor      | The trial measured the route demand    | R30 route demand by  |
|                | bin power; it is the bit reversal's        |            | through the crossing.                  | window               |
|                | output, about 34 nets.                     |            |                                        |                      |
+----------------+--------------------------------------------+------------+----------------------------------------+----------------------+

The review found no fault in the pins' fit on the two edges, in the grid's
IR drop at the far corner (0.074% in revision G against 2%), or in the
sample and fabric clocks' entry points, whose insertion delay it estimated
under 2.7 ns from either edge. Placement and routing were not run in the
review.
