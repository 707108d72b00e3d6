.. ---------------------------------------------------------------------------
.. r3_mutants.rst  Mutant survivors and the tests added for them
.. ---------------------------------------------------------------------------

#############################################
R3 Mutant survivors and the tests they gained
#############################################

The sign-off mutant run draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 26 and 14. The first run on the
committed bench caught 27 and 17 and left these survivors. Each gained a
test at the ports where one can show it.

=====  ========================================  =================================================
id     mutant                                    answer
=====  ========================================  =================================================
19     HRDATA bit 23 inverted when an R-word     protocol checker: HRDATA holds outside a read's
       write is taken                            data phase (caught)
20     bitrev ``primed`` stuck at 1              background run stops and restarts during a
                                                 refresh and compares the table (caught)
24     mark-error pending count saturates at     ahb run stops ``clk_fabric`` while 32 marks
       27                                        arrive and expects 31 (caught)
90     peak update compare inverted              classify case gains a run whose peak passes the
                                                 cloud level after its first bin (caught)
95     ``run`` ignored in the pending solve      already caught by the stop during a solve in the
                                                 revolutions run
92     background RAM enabled in every state     survives, listed below
102    configuration shadows load in every       survives, listed below
       cycle
=====  ========================================  =================================================

The second run caught 30 of 30 and 18 of 20. Two survivors remain and are
kept as known weaknesses of the bench, because no behaviour at the ports
changes. Mutant 92 only adds reads of the background RAM at the address
already in use or in cycles where nothing takes its output, so
normalization, the refresh fold and table reads all see the same data.
Mutant 102 loads the configuration word into the shadows continuously. The
held word changes only after the previous one was acknowledged, so the
mutant moves the cycle in which a new word takes effect by a few sample
cycles, inside the window that Porirua-DPP Interface section 8.1 leaves
free. The fault it stands for, sampling the word while it changes across
the clocks, cannot be seen in a zero-delay simulation.
