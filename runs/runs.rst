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
did not reach.

The table lists every run that decided something, with its record.

=====  ========  ==============  =========  =========  =====  ====  ========  ====  ==========  ========  ==============================
run    commit    stage reached   WNS        WNS        TNS    hold  overflow  DRC   area        cells     record
                                 sample ns  fabric ns  ns     ns                    um2
=====  ========  ==============  =========  =========  =====  ====  ========  ====  ==========  ========  ==============================
R1     ed5a050   synthesis       --         --         --     --    --        --    1,418,051   51,340    ``r1_first_synthesis.rst``
R2     0922556   placement       +0.661     +1.147     0.000  --    --        --    1,576,289   57,723    ``r2_first_placement.rst``
R3     9502cc2   bench mutants   --         --         --     --    --        --    --          --        ``r3_mutants.rst``
=====  ========  ==============  =========  =========  =====  ====  ========  ====  ==========  ========  ==============================

The area includes the eight SRAM macros (637,831 um2). The cell count of R1
is the synthesized netlist. The count of R2 is every placed instance except
the macros, including the repair buffers and the scan-enable tree.
