.. ---------------------------------------------------------------------------
.. interface.rst  Porirua-DPP ports, registers and records
.. ---------------------------------------------------------------------------

#####################
Porirua-DPP Interface
#####################

1 Ports
=======

The block ``dpp`` has a sample-domain input side, from the ADC receiver and
the scanner controller, and a fabric-domain side with an AHB-Lite slave, a
64-bit result stream and an interrupt. The ports are listed below. Budgets
apply in the functional mode and count from the mean clock arrival at the
registers.

+---------------------+-------+--------+------------+--------+--------------------+
| port                | dir   | width  | clock      | edge   | budget             |
+=====================+=======+========+============+========+====================+
| ``clk_sample``      | in    | 1      |            | west   | 6.944 ns period    |
+---------------------+-------+--------+------------+--------+--------------------+
| ``rst_sample_n``    | in    | 1      |            | west   |                    |
+---------------------+-------+--------+------------+--------+--------------------+
| ``adc_i``,          | in    | 12     | sample     | west   | input 2.8 ns       |
| ``adc_q``           |       |        |            |        |                    |
+---------------------+-------+--------+------------+--------+--------------------+
| ``adc_valid``       | in    | 1      | sample     | west   | input 2.8 ns       |
+---------------------+-------+--------+------------+--------+--------------------+
| ``mark_valid``      | in    | 1      | sample     | south  | input 3.5 ns       |
+---------------------+-------+--------+------------+--------+--------------------+
| ``mark_azimuth``    | in    | 12     | sample     | south  | input 3.5 ns       |
+---------------------+-------+--------+------------+--------+--------------------+
| ``mark_revolution`` | in    | 1      | sample     | south  | input 3.5 ns       |
+---------------------+-------+--------+------------+--------+--------------------+
| ``clk_fabric``      | in    | 1      |            | east   | 10 ns period       |
+---------------------+-------+--------+------------+--------+--------------------+
| ``rst_fabric_n``    | in    | 1      |            | east   |                    |
+---------------------+-------+--------+------------+--------+--------------------+
| ``ahb_hsel``        | in    | 1      | fabric     | east   | input 5.5 ns       |
+---------------------+-------+--------+------------+--------+--------------------+
| ``ahb_haddr``       | in    | 12     | fabric     | east   | input 5.5 ns       |
+---------------------+-------+--------+------------+--------+--------------------+
| ``ahb_htrans``      | in    | 2      | fabric     | east   | input 5.5 ns       |
+---------------------+-------+--------+------------+--------+--------------------+
| ``ahb_hwrite``      | in    | 1      | fabric     | east   | input 5.5 ns       |
+---------------------+-------+--------+------------+--------+--------------------+
| ``ahb_hsize``       | in    | 3      | fabric     | east   | input 5.5 ns       |
+---------------------+-------+--------+------------+--------+--------------------+
| ``ahb_hwdata``      | in    | 32     | fabric     | east   | input 5.5 ns       |
+---------------------+-------+--------+------------+--------+--------------------+
| ``ahb_hready``      | in    | 1      | fabric     | east   | input 5.5 ns       |
+---------------------+-------+--------+------------+--------+--------------------+
| ``ahb_hreadyout``   | out   | 1      | fabric     | east   | output 5.0 ns      |
+---------------------+-------+--------+------------+--------+--------------------+
| ``ahb_hrdata``      | out   | 32     | fabric     | east   | output 5.0 ns      |
+---------------------+-------+--------+------------+--------+--------------------+
| ``ahb_hresp``       | out   | 1      | fabric     | east   | output 5.0 ns      |
+---------------------+-------+--------+------------+--------+--------------------+
| ``res_valid``       | out   | 1      | fabric     | east   | output 4.5 ns      |
+---------------------+-------+--------+------------+--------+--------------------+
| ``res_data``        | out   | 64     | fabric     | east   | output 4.5 ns      |
+---------------------+-------+--------+------------+--------+--------------------+
| ``res_ready``       | in    | 1      | fabric     | east   | input 4.0 ns       |
+---------------------+-------+--------+------------+--------+--------------------+
| ``irq``             | out   | 1      | fabric     | east   | output 4.5 ns      |
+---------------------+-------+--------+------------+--------+--------------------+
| ``scan_en``,        | in    | 1      | both       | south  | shift mode only    |
| ``test_mode``       |       |        |            |        |                    |
+---------------------+-------+--------+------------+--------+--------------------+
| ``scan_in``         | in    | 8      | both       | south  | shift mode only    |
+---------------------+-------+--------+------------+--------+--------------------+
| ``scan_out``        | out   | 8      | both       | south  | shift mode only    |
+---------------------+-------+--------+------------+--------+--------------------+

``adc_i`` and ``adc_q`` are two's complement. Every ``adc_*`` and ``mark_*``
input is registered at the port in the same cycle, and every output leaves
from a flop. ``scan_out`` is driven by the chains stitched into the netlist
and is zero in the RTL. The ADC and mark ports have no handshake. A sample
with ``adc_valid`` low enters as zero and flags its LOS as missing, and each
cycle with ``mark_valid`` high is one strobe. Their rules are given in
Porirua-DPP Specification, section 3.

2 AHB-Lite slave
================

2.1 Transfers
-------------

A transfer starts when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are
high in a cycle. IDLE and BUSY get a zero-wait OKAY response, and SEQ is
treated as NONSEQ. Only word transfers (``ahb_hsize`` = 2) are accepted, and
``ahb_haddr[1:0]`` is ignored. The response of each kind of transfer is
given below.

+--------------------------------------+------------------+------------------------------------+
| transfer                             | wait states      | response                           |
+======================================+==================+====================================+
| register read or write               | 0                | OKAY                               |
+--------------------------------------+------------------+------------------------------------+
| background R word write (holding     | 0                | OKAY                               |
| register)                            |                  |                                    |
+--------------------------------------+------------------+------------------------------------+
| table access, accepted               | until            | OKAY, at most 16 ``clk_fabric``    |
|                                      | acknowledged     | cycles in all                      |
+--------------------------------------+------------------+------------------------------------+
| table access, refused                | 1                | ERROR                              |
+--------------------------------------+------------------+------------------------------------+
| ``ahb_hsize`` other than 2           | 1                | ERROR                              |
+--------------------------------------+------------------+------------------------------------+
| table access cut by a sample reset   | until the cut    | ERROR                              |
+--------------------------------------+------------------+------------------------------------+

An ERROR response takes two cycles, ``ahb_hresp`` high with
``ahb_hreadyout`` low and then with ``ahb_hreadyout`` high. A refused write
has no effect and a refused read returns zero. Read data is valid in the last
cycle of the data phase.

Outside the data phase of a read, ``ahb_hrdata`` holds its value. It is zero
during an ERROR response and may change in the cycle in which a table write
completes.

A register write takes effect at the end of its data phase. A read whose
data phase follows it returns the new value.

2.2 Reset
---------

While ``rst_fabric_n`` is low, ``ahb_hreadyout`` is 1, ``ahb_hresp`` is OKAY
and ``ahb_hrdata`` is zero, and no transfer is taken. The transfer whose
address phase falls in the first cycle after release is taken normally. A
register write there takes effect, and a table access there is refused
because the configuration is still pending.

3 Registers
===========

The register map is given below. Addresses are byte addresses of 32-bit
words. Unused bits read 0, and writes to them and to read-only registers are
ignored. Other addresses below 0x400 read 0 and ignore writes, with OKAY.

+---------------+----------------------+-------------+---------------+--------------------------------------+
| address       | name                 | access      | reset         | fields                               |
+===============+======================+=============+===============+======================================+
| 0x000         | ``ID``               | RO          | 0x4450_0801   | 31:16 0x4450, 15:8 log2 N, 7:0       |
|               |                      |             |               | revision code                        |
+---------------+----------------------+-------------+---------------+--------------------------------------+
| 0x004         | ``CTRL``             | RW          | 0             | 0 run, 1 bg_mode                     |
+---------------+----------------------+-------------+---------------+--------------------------------------+
| 0x008         | ``STATUS``           | RO          | 0x0000_0008   | 0 stopped, 1 bg_busy, 2 link_up, 3   |
|               |                      |             |               | cfg_pending, 4 res_valid             |
+---------------+----------------------+-------------+---------------+--------------------------------------+
| 0x00C         | ``IRQ_STATUS``       | RO, W1C     | 0             | 0 record offered (RO), 1 overflow, 2 |
|               |                      |             |               | bg_done, 3 mark_error                |
+---------------+----------------------+-------------+---------------+--------------------------------------+
| 0x010         | ``IRQ_ENABLE``       | RW          | 0             | 3:0, one per ``IRQ_STATUS`` bit      |
+---------------+----------------------+-------------+---------------+--------------------------------------+
| 0x014         | ``THRESHOLD``        | RW          | 0             | 15:0                                 |
+---------------+----------------------+-------------+---------------+--------------------------------------+
| 0x018         | ``CLOUD_LEVEL``      | RW          | 0             | 15:0                                 |
+---------------+----------------------+-------------+---------------+--------------------------------------+
| 0x01C         | ``CLASSIFY``         | RW          | 0             | 7:0 MIN_WIDTH, 15:8 HT_LEVEL         |
|               |                      |             |               | (reserved)                           |
+---------------+----------------------+-------------+---------------+--------------------------------------+
| 0x020         | ``NORM_SHIFT``       | RW          | 0             | 5:0                                  |
+---------------+----------------------+-------------+---------------+--------------------------------------+
| 0x024         | ``VEL_SCALE``        | RW          | 0             | 15:0, unsigned                       |
+---------------+----------------------+-------------+---------------+--------------------------------------+
| 0x028         | ``GAIN``             | RW          | 0x1000_1000   | 15:0 GAIN_H, 31:16 GAIN_V, unsigned  |
|               |                      |             |               | Q4.12                                |
+---------------+----------------------+-------------+---------------+--------------------------------------+
| 0x02C         | ``BG_CONFIG``        | RW          | 0             | 5:0 BG_SHIFT, 11:8 BG_ALPHA          |
+---------------+----------------------+-------------+---------------+--------------------------------------+
| 0x030         | ``LOS_MAX_FRAMES``   | RW          | 0             | 13:0, 0 means 16,384                 |
+---------------+----------------------+-------------+---------------+--------------------------------------+
| 0x040         | ``OVERFLOW_COUNT``   | RO, write   | 0             | 15:0                                 |
|               |                      | clears      |               |                                      |
+---------------+----------------------+-------------+---------------+--------------------------------------+
| 0x044         | ``MARK_ERROR_COUNT`` | RO, write   | 0             | 15:0                                 |
|               |                      | clears      |               |                                      |
+---------------+----------------------+-------------+---------------+--------------------------------------+
| 0x048         | ``DROPPED_FRAMES``   | RO, write   | 0             | 15:0                                 |
|               |                      | clears      |               |                                      |
+---------------+----------------------+-------------+---------------+--------------------------------------+
| 0x04C         | ``SPECTRUM_MAX``     | RO          | 0             | 15:0                                 |
+---------------+----------------------+-------------+---------------+--------------------------------------+
| 0x400 to      | window table         | RW when     | none          | entry n at 0x400 + 4n, 15:0          |
| 0x7FC         |                      | stopped     |               |                                      |
+---------------+----------------------+-------------+---------------+--------------------------------------+
| 0x800 to      | background table     | RW when     | none          | entry n at 0x800 + 8n (B, 31:0) and  |
| 0xFFC         |                      | stopped     |               | 0x804 + 8n (R, 15:0)                 |
+---------------+----------------------+-------------+---------------+--------------------------------------+

Bits 7:0 of ``ID`` hold a revision code, which software compares for
equality. The table below gives the code and the value at N = 256 of each
revision. A value at N = 128 has 0x07 in bits 15:8. The reset column of the
register map gives the base revision.

+-------------------------------+---------------+----------------+-------------------------+
| revision                      | code (7:0)    | ``ID``         | ``HT_LEVEL``            |
+===============================+===============+================+=========================+
| base                          | 0x01          | 0x4450_0801    | reads 0, writes ignored |
+-------------------------------+---------------+----------------+-------------------------+
| changed (hard-target level)   | 0x01          | 0x4450_0801    | read-write              |
+-------------------------------+---------------+----------------+-------------------------+
| C (metal-only change)         | 0x03          | 0x4450_0803    | read-write              |
+-------------------------------+---------------+----------------+-------------------------+
| D (160 MHz speed grade)       | 0x04          | 0x4450_0804    | read-write              |
+-------------------------------+---------------+----------------+-------------------------+
| E (144 MHz, low power)        | 0x05          | 0x4450_0805    | read-write              |
+-------------------------------+---------------+----------------+-------------------------+
| F (compact)                   | 0x06          | 0x4450_0806    | read-write              |
+-------------------------------+---------------+----------------+-------------------------+
| G (compact, small delay       | 0x07          | 0x4450_0807    | read-write              |
| macros)                       |               |                |                         |
+-------------------------------+---------------+----------------+-------------------------+

The base and changed revisions share code 0x01, so software tells them apart
by writing a nonzero ``HT_LEVEL`` while the block is stopped and reading it
back. ``ID`` reads its value from the first access after ``rst_fabric_n`` is
released, whatever the state of the sample domain.
``CTRL`` and the registers from ``THRESHOLD`` to ``LOS_MAX_FRAMES`` are
configuration registers, and their meaning is given in Porirua-DPP
Specification, section 2. A write to a counter clears it whatever the data.
Counters saturate at 0xFFFF. ``SPECTRUM_MAX`` holds the figure of the last
run and is valid while ``STATUS.stopped`` is 1. It is valid only after a run
in which at least two spectra reached the accumulator.

The ``STATUS`` bits are defined as follows.

+-------+---------------+--------------------------------------------------------------------+
| bit   | name          | reads 1 when                                                       |
+=======+===============+====================================================================+
| 0     | stopped       | the sample side has reported stopped since the last change of run  |
|       |               | was acknowledged                                                   |
+-------+---------------+--------------------------------------------------------------------+
| 1     | bg_busy       | a background refresh is running                                    |
+-------+---------------+--------------------------------------------------------------------+
| 2     | link_up       | both link resets are released                                      |
+-------+---------------+--------------------------------------------------------------------+
| 3     | cfg_pending   | a configuration write, or the resend after a reset, is not yet     |
|       |               | acknowledged by the sample side                                    |
+-------+---------------+--------------------------------------------------------------------+
| 4     | res_valid     | a record is offered on ``res_data``                                |
+-------+---------------+--------------------------------------------------------------------+

``STATUS.stopped`` stays 0 from a write that changes run until the sample
side, after acknowledging that change, reports stopped. A stopped report
made before the change is never taken for one made after it.

4 Tables
========

The window table holds the 16-bit coefficients, entry n for sample n of the
frame. The background table holds B(n) and R(n). All 256 entries of each
table can be accessed, and the pipeline uses entries 0 to N-1.

A table access is accepted only when ``CTRL.run`` is 0, ``STATUS.cfg_pending``
is 0 and ``STATUS.stopped`` is 1, and is otherwise refused with ERROR. It is
also refused while an access cut off by ``rst_fabric_n`` is still finishing on
the sample side, which takes a few sample cycles. A write of an R word follows
the same rule. To load a table, software writes run to 0 and polls ``STATUS`` until stopped is 1
and cfg_pending is 0.

A write of the R word of a background entry only stores the value in a
holding register. A write of the B word then writes B with the held R to the
entry, so R is written first. Reads of either word read the memory. The
holding register is cleared by ``rst_fabric_n``. Window and background memory
contents are kept through both resets.

5 Result stream
===============

5.1 Handshake
-------------

A record is transferred on a rising edge of ``clk_fabric`` at which
``res_valid`` and ``res_ready`` are both high. Once ``res_valid`` is high, it
stays high and ``res_data`` stays unchanged until that transfer, whatever
reset of the sample side happens. Only ``rst_fabric_n`` withdraws an offered
record. With ``res_ready`` high and records waiting, one record is
transferred per cycle.

Records are written into a 16-entry FIFO in the sample domain and offered
from an output register in the fabric domain, so 17 records can wait. When
the FIFO and the output register are empty, ``res_valid`` rises between 3 and
6 rising edges of ``clk_fabric`` after the ``clk_sample`` edge that writes
the record. A record written while the FIFO holds 16 entries is dropped and
raises an overflow event (section 6).

5.2 Record formats
------------------

A LOS record has the layout below.

+----------+-------------------+---------------------------------------------------------+
| bits     | field             | content                                                 |
+==========+===================+=========================================================+
| 63:62    | type              | 01                                                      |
+----------+-------------------+---------------------------------------------------------+
| 61       | revolution_start  | first LOS of a revolution                               |
+----------+-------------------+---------------------------------------------------------+
| 60       | azimuth_reused    | azimuth kept after a frame-limit end                    |
+----------+-------------------+---------------------------------------------------------+
| 59       | no_azimuth        | LOS began without a mark                                |
+----------+-------------------+---------------------------------------------------------+
| 58       | missing           | a sample of the LOS had ``adc_valid`` low               |
+----------+-------------------+---------------------------------------------------------+
| 57       | no_target         | no run accepted, centroid and velocity are zero         |
+----------+-------------------+---------------------------------------------------------+
| 56:45    | azimuth           | from the mark, 0 when no_azimuth                        |
+----------+-------------------+---------------------------------------------------------+
| 44:31    | frames            | frames in the LOS, 0 means 16,384                       |
+----------+-------------------+---------------------------------------------------------+
| 30:16    | centroid          | unsigned Q8.7 in steps, bin -N/2 at step 0              |
+----------+-------------------+---------------------------------------------------------+
| 15:0     | velocity          | signed                                                  |
+----------+-------------------+---------------------------------------------------------+

A wind record has the layout below.

+----------+-------------------+---------------------------------------------------------+
| bits     | field             | content                                                 |
+==========+===================+=========================================================+
| 63:62    | type              | 10 fit, 11 no fit                                       |
+----------+-------------------+---------------------------------------------------------+
| 61:60    |                   | 0                                                       |
+----------+-------------------+---------------------------------------------------------+
| 59:48    | n                 | LOS in the revolution's sums, in a no-fit record too    |
+----------+-------------------+---------------------------------------------------------+
| 47:32    | u                 | signed, 0 when no fit                                   |
+----------+-------------------+---------------------------------------------------------+
| 31:16    | v                 | signed, 0 when no fit                                   |
+----------+-------------------+---------------------------------------------------------+
| 15:0     | w                 | signed, 0 when no fit                                   |
+----------+-------------------+---------------------------------------------------------+

The timing and order of records are given in Porirua-DPP Specification,
section 4.

6 Interrupt
===========

``irq`` is high when some ``IRQ_STATUS`` bit and its ``IRQ_ENABLE`` bit are
both 1. It is registered, so it follows a change of either one ``clk_fabric``
cycle later. Bit 0 of
``IRQ_STATUS`` follows ``res_valid``. Bits 1 to 3 are set by their events and
cleared by writing 1.

7 Resets seen at the ports
==========================

No port accepts a transfer while the logic behind it is in reset. The
following table gives what each port group does during each reset alone and
after it. The minimum length of either reset is 30 ns with both clocks
running (Porirua-DPP Specification, section 6.5).

+----------------+----------------------------------+----------------------------------+
| ports          | ``rst_sample_n`` low             | ``rst_fabric_n`` low             |
+================+==================================+==================================+
| ``adc_*``,     | ignored                          | ignored, the pipeline is stopped |
| ``mark_*``     |                                  |                                  |
+----------------+----------------------------------+----------------------------------+
| AHB            | registers work, table accesses   | ``ahb_hreadyout`` 1, nothing     |
|                | refused, ``STATUS.link_up`` 0    | taken                            |
+----------------+----------------------------------+----------------------------------+
| ``res_*``      | an offered record stays until    | ``res_valid`` 0, records lost    |
|                | taken, then ``res_valid`` 0      |                                  |
+----------------+----------------------------------+----------------------------------+
| ``irq``        | unchanged                        | 0                                |
+----------------+----------------------------------+----------------------------------+

After ``rst_sample_n`` is released, the configuration is sent again and the
sample side reports stopped, or starts if ``CTRL.run`` is 1, once the
configuration has arrived. After ``rst_fabric_n`` is released, every register
holds its reset value and the AHB slave takes a transfer in the first cycle.

8 Requests that meet
====================

8.1 Configuration in mid-frame
------------------------------

A configuration write reaches the sample side as part of a configuration
word, so the exact cycle at which it takes effect is free within bounds.
``STATUS.cfg_pending`` reads 1 from the end of the write's data phase until
the word holding it has been acknowledged, at most 24 ``clk_fabric`` cycles
after the last configuration write. Writes made while a word is in flight go
in the next word, so the sample side sees only the value in the last word
when several writes fall between two words. Each unit takes a parameter at
the point given below. A point reached after ``cfg_pending`` has been read as
0 uses the new value, a point reached before the write's data phase uses the
old one, and a point in between may use either.

+----------------------------------+--------------+--------------------------------------------+
| parameter                        | taken by     | when                                       |
+==================================+==============+============================================+
| run                              | frame        | rising, start at the next port cycle with  |
|                                  | control      | ``adc_valid`` high, falling, clear at once |
+----------------------------------+--------------+--------------------------------------------+
| bg_mode                          | frame        | first sample of each LOS                   |
|                                  | control      |                                            |
+----------------------------------+--------------+--------------------------------------------+
| ``THRESHOLD``, ``CLOUD_LEVEL``,  | normalizer   | first bin of each final frame, held for    |
| ``MIN_WIDTH``, ``HT_LEVEL``,     |              | its spectrum                               |
| ``NORM_SHIFT``                   |              |                                            |
+----------------------------------+--------------+--------------------------------------------+
| ``VEL_SCALE``                    | windfit      | when the LOS result is taken from the      |
|                                  |              | classifier                                 |
+----------------------------------+--------------+--------------------------------------------+
| ``GAIN_H``, ``GAIN_V``           | windfit      | start of each solve                        |
+----------------------------------+--------------+--------------------------------------------+
| ``BG_SHIFT``, ``BG_ALPHA``       | normalizer   | start of each refresh                      |
+----------------------------------+--------------+--------------------------------------------+
| ``LOS_MAX_FRAMES``               | frame        | every LOS that begins after the word       |
|                                  | control      | arrives, either value for the LOS in       |
|                                  |              | progress                                   |
+----------------------------------+--------------+--------------------------------------------+

8.2 Other cases
---------------

The outcome of every other case in which requests meet on one register,
memory or resource is given below.

+------------------------------------+------------------------------------------------------+
| case                               | outcome                                              |
+====================================+======================================================+
| table access while running or      | ERROR, no memory access, the pipeline is not         |
| refreshing                         | disturbed                                            |
+------------------------------------+------------------------------------------------------+
| table access right after run is    | ERROR until cfg_pending is 0 and stopped is 1        |
| written to 0                       |                                                      |
+------------------------------------+------------------------------------------------------+
| table access right after run is    | ERROR                                                |
| written to 1                       |                                                      |
+------------------------------------+------------------------------------------------------+
| write and then read of one         | the read returns the written value                   |
| register                           |                                                      |
+------------------------------------+------------------------------------------------------+
| ``IRQ_STATUS`` bit written with 1  | the bit stays set                                    |
| in the cycle its event arrives     |                                                      |
+------------------------------------+------------------------------------------------------+
| counter cleared in the cycle an    | the counter holds that count after the clear         |
| event count arrives                |                                                      |
+------------------------------------+------------------------------------------------------+
| mark in the last cycle of a frame  | that frame is final, the next frame starts the new   |
|                                    | LOS                                                  |
+------------------------------------+------------------------------------------------------+
| mark in the first cycle of a frame | that frame is final                                  |
+------------------------------------+------------------------------------------------------+
| two or more marks in one frame     | the last sets azimuth and revolution, each after the |
|                                    | first counts one mark_error                          |
+------------------------------------+------------------------------------------------------+
| mark in the frame that reaches     | the LOS ends once, the next LOS takes the mark's     |
| ``LOS_MAX_FRAMES``                 | azimuth without azimuth_reused                       |
+------------------------------------+------------------------------------------------------+
| mark while stopped or before       | ignored and not counted                              |
| stream cycle 0                     |                                                      |
+------------------------------------+------------------------------------------------------+
| ``res_ready`` held low             | 17 records wait, each later one is dropped and       |
|                                    | counted in ``OVERFLOW_COUNT``, the kept records      |
|                                    | leave in order once ``res_ready`` rises              |
+------------------------------------+------------------------------------------------------+
| LOS record and wind record ready   | LOS record first, wind record in the next cycle      |
| in one cycle                       |                                                      |
+------------------------------------+------------------------------------------------------+
| shared divider wanted by a solve   | the solve has it, the refresh waits, the solve       |
| and a refresh                      | length stays fixed                                   |
+------------------------------------+------------------------------------------------------+
| run written to 0 during a refresh  | the refresh completes, then stopped is reported      |
+------------------------------------+------------------------------------------------------+
| table access waiting when          | ERROR, a write may or may not have reached the       |
| ``rst_sample_n`` asserts           | memory                                               |
+------------------------------------+------------------------------------------------------+
| reset in the middle of a record,   | no record is torn or repeated, no event counted that |
| event or table transfer between    | did not happen, no memory write that was not         |
| the clocks                         | requested                                            |
+------------------------------------+------------------------------------------------------+
