.. ---------------------------------------------------------------------------
.. r6_four_state.rst  Four-state run after reset, RTL and final netlist
.. ---------------------------------------------------------------------------

##########################
Four-state run after reset
##########################

The sign-off bench runs in two states, so an output that a missing reset
leaves unknown cannot be seen there. The bench in ``tests/xprop`` runs the
block in the simulator's four-state mode with every register, latch and
SRAM word unknown at time zero and nothing initialized inside the design.
Both resets are asserted together for 30 ns, the minimum length of
Porirua-DPP Specification section 6.5, and released one nanosecond after a
rising edge of ``clk_fabric``. Twenty idle cycles follow. The bench then
writes ``LOS_MAX_FRAMES`` and reads it back, loads both tables (768 table
writes), starts the block and drives five frames of one tone each. Marks
close a revolution of three LOS, so the records include one fit record.
``res_ready`` stays low until the start and is then low for two cycles in
every five.

At every falling edge of ``clk_fabric`` after the release, ``ahb_hreadyout``,
``ahb_hresp``, ``res_valid`` and ``irq`` must be known, and ``res_data``
must be known while ``res_valid`` is 1. ``ahb_hrdata`` must be known as each
read completes. The run fails unless five LOS records, one no-fit and one
fit record are taken and ``irq`` is seen high while a record is offered.

The runs below were made before run R6, on the RTL of commit 7a2bd5f and on
the final routed netlist built from it (its synthesis stamp matches that RTL), with the
kit's cell and SRAM models and no specify blocks. The netlist run was
started with make's ``-o build/base/final/dpp.def``, so that no layout
stage could run. The fault run copies the RTL into the build folder and
removes the asynchronous reset of the ``res_valid`` register in the
result FIFO's output stage. It passes only if the bench fails on the
unknown ``res_valid``. The results are listed below, with the wall time of
each make call, compilation included, for 78.2 us of simulated time.

=======================  ==========================  ================================  =======  ======
command                  design                      result                            records  time
=======================  ==========================  ================================  =======  ======
``make xprop``           RTL                         PASS, no unknown cycle            7        1.1 s
``make xprop-netlist``   ``build/base/final/dpp.v``  PASS, no unknown cycle            7        4.0 s
``make xprop-fault``     RTL, ``res_valid`` without  bench FAIL, fault detected        7        0.9 s
                         its reset
=======================  ==========================  ================================  =======  ======

The RTL and netlist runs gave the same lines, and the same seven records.

.. code-block:: text

   xprop: record 0 68000000c6000300
   xprop: record 1 c000000000000000
   xprop: record 6 8003ff2401800601
   xprop: 7 records taken, 7816 cycles checked to 78.2 us
   xprop: unknown cycles: ahb_hreadyout 0, ahb_hresp 0, res_valid 0, irq 0, res_data 0
   xprop netlist: PASS

The netlist holds 7,495 scan flops, 32 clock gates and the eight macros.
No unknown value reached a checked output, so no gate-level pessimism had
to be traced, at the clock gates or elsewhere.

The fault is the change below, applied to a copy of the RTL.

.. code-block:: text

   -  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
   -    if (!rst_fabric_n) begin
   -      res_valid <= 1'b0;
   -    end else if (load) begin
   +  always_ff @(posedge clk_fabric) begin
   +    if (load) begin

The bench reports it at the first checked edge, 4 ns after the release.
``res_valid`` then stays unknown for 6,464 cycles, until ``res_ready``
first rises, and ``irq`` and the ``STATUS`` reads turn unknown as well
once ``IRQ_ENABLE`` is written.

.. code-block:: text

   xprop: 42.7 ns: res_valid unknown after reset
   xprop: unknown cycles: ahb_hreadyout 0, ahb_hresp 0, res_valid 6464, irq 11, res_data 0
   xprop: FAIL
   xprop fault res_valid: detected, PASS

``res_ready`` is held low until the start because a cycle with
``res_ready`` high and the FIFO empty loads 0 into ``res_valid``, which
would hide the missing reset from the bench.

The runs are zero-delay, so unknown values that only timing violations or
glitches would make are not covered. Only the power-up sequence with both
resets together runs in four states. Each reset alone and resets in
mid-traffic are covered by the two-state sign-off bench only. ``scan_en``
and ``test_mode`` stay at 0, and the shift mode is covered by the scan
shift run.

Run R6 ran both four-state checks again among the own checks of ``make
signoff``, on the rebuilt base netlist, and run R7 on the changed revision's
RTL and netlist. Every one of them passed with no unknown cycle.
