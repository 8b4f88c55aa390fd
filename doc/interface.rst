fec_rx interface
================

fec_rx sits between the lane DSP on its west edge and the host-side RS encoder on its east edge, on
the lane clock ``clk``. Every port is synchronous to the rising edge of ``clk``. This document gives
what is seen at the ports and registers, in enough detail to verify the block from.

Ports
-----

============== ===== ====== ==================================================================
port           width dir    function
============== ===== ====== ==================================================================
clk            1     in     lane clock, 937.5 MHz
rst_n          1     in     synchronous reset, active low
rx_data        128   in     row or control beat
rx_valid       1     in     a beat is on rx_data
rx_ctrl        1     in     the beat is a control beat, not a row
tx_data        111   out    payload or reply; zero when tx_valid and tx_ctrl are both low
tx_valid       1     out    a payload beat is on tx_data
tx_ctrl        1     out    a reply beat is on tx_data
scan_en        1     in     scan shift enable, 0 in functional operation
scan_in        16    in     scan chain inputs
scan_out       16    out    scan chain outputs
============== ===== ====== ==================================================================

``tx_valid`` and ``tx_ctrl`` are never high together.

Rows
----

A row is a beat with ``rx_valid`` high and ``rx_ctrl`` low. ``rx_data[b]`` is real bit ``b`` of the
row, bits 110:0 payload and 127:111 parity, as the specification's code section defines them.

The payload of a row leaves on ``tx_data[110:0]`` with ``tx_valid`` high, corrected, in the order
the rows arrived. A row on ``rx`` in clock ``j`` leaves in clock ``j + 42`` plus one clock for every
non-row beat (a control beat, or a cycle with ``rx_valid`` low) among the beats that carry the next
39 rows. A row leaves only after 39 more rows have arrived, so when the DSP stops sending rows, the
last 39 rows wait inside until the next rows come or a reset discards them.

Traffic rule. While rows flow, the DSP sends at most one non-row beat in any eight consecutive beats.
A row then leaves at most 48 clocks after it arrives, and a correction lands within six clocks of
the read that found it. More non-row beats, in any pattern, change no result and only add to the
latency as given above.

Control beats and replies
-------------------------

A control beat has ``rx_valid`` and ``rx_ctrl`` high. It holds the row pipeline for one clock, and
its reply appears on ``tx_data`` with ``tx_ctrl`` high exactly three clocks after the beat was on
``rx``, in the output slot that its own hold leaves free. Every accepted control beat gets exactly
one reply.

============ ========== =========================================================================
bits         field      meaning
============ ========== =========================================================================
3:0          op         0 read, 1 write, 2 read and clear, 3 stream start; others are refused
11:8         address    register address
127:64       data       write data (op 1)
other        -          ignored
============ ========== =========================================================================

============ ========== =========================================================================
reply bits   field      meaning
============ ========== =========================================================================
15:0         echo       ``rx_data[15:0]`` of the control beat
16           refused    the access was refused and changed nothing
95:32        data       the register's value before the access; zero when refused
110:96       -          zero
31:17        -          zero
============ ========== =========================================================================

A stream start (op 3) tells the block that the transmitter restarted with it, so the rows before the
first row are zeros. It is accepted only before the first row after a reset, and sets the stream
start flag until the next reset. Its reply carries the addressed register's value like a read, so
its address field must be 8 or less.

These accesses are refused: a write to any register other than schedule and enable, a read and clear of a register that is
not a counter, any access to an address above 8 other than a read of register 9 in
fec_rx_1000b-eco2, a stream start after the first row or at an address above 8, an undefined op,
and a schedule or enable write that makes the schedule illegal.

Registers
---------

============ =========== ====== ==================================================================
address      name        access contents
============ =========== ====== ==================================================================
0            schedule    rw     position ``q_e`` of decoder ``e`` (0 to 4) in bits ``6e+5:6e``
1            enable      rw     decoder enables in bits 4:0
2            corrected   rc     corrections granted
3            failed      rc     decodes that found a failure
4            stale       rc     decodes dropped by the stale rule
5            dropped     rc     corrections dropped by the grant
6            tag         rc     bank reads with a tag mismatch
7            rows        rc     rows taken in
8            status      ro     bits 3:0 E (5), bit 8 stream start flag
9            revision    ro     bits 15:8 base revision 0x0B, bits 7:0 metal revision 0x01
                                (fec_rx_1000b-eco2 only)
============ =========== ====== ==================================================================

Register 9 exists from the metal revision fec_rx_1000b-eco2 on, where a read returns 0x0B01. Every
earlier release, fec_rx_1000b included, refuses address 9, so firmware tells the parts apart by
reading it. A write, a read and clear and a stream start at address 9 are refused in every release.

Bits above those listed read as zero and are ignored on a write. The legality rule looks only at
enabled decoders, so a disabled decoder may hold any position from 0 to 63, and it reads nothing.
An enable of 0 is legal: no decoder reads, and rows leave uncorrected. The counters are 32 bits wide and
saturate at 2^32 - 1 from release 1.1 on (release 1.0 wrapped, see the specification's counter
table). After reset the schedule is 0, 6, 12, 18, 24, all decoders are enabled, the counters are
zero and the stream start flag is clear. The specification's counter table says at which row edge
each counter counts. After a schedule or enable write, the reads registered at the first row advance
after the beat, and all later ones, use the new setting. A read and clear returns the count and
then clears it.

Where requests meet
-------------------

====================================================== ============================================
requests                                               outcome
====================================================== ============================================
a counter event and a read or clear of that counter    never in one cycle: a control beat is a
                                                       hold, and counters count only at row
                                                       advances. The read returns every event up
                                                       to the last row advance before the beat.
a schedule or enable write and decodes in flight       decodes in flight finish and land; the
                                                       reads registered at the first row advance
                                                       after the beat, and all later ones, use the
                                                       new setting
a schedule write and an enable write in the same       cannot meet: one access per beat. Each write
cycle                                                  is checked against the other register's value
                                                       at that time
two or more appends to one row's log in one cycle      granted in decoder order, correction 0
                                                       before 1, at most two; a later one is
                                                       dropped and counted
an append and a full log                               dropped and counted, with none of its
                                                       syndrome updates
an update and a read of one syndrome in one cycle      the read sees the value before the update;
                                                       the update is seen from the next cycle
an update landing on a row at the edge it enters       taken by the window path; the row's fold-in
position 0                                             does not see that append
two decoders correcting one bit in one cycle           cannot happen: rows read in one cycle are an
                                                       even distance apart and share no bit
a bank read and write of one word                      never at one edge
a payload and a reply on tx                            never in one clock
two bits of one row corrected twice                    each log slot flips its bit, so two slots with
                                                       one bit number cancel
====================================================== ============================================

Reset
-----

A beat is accepted only in a clock in which ``rst_n`` is high. From the first clock edge that
samples ``rst_n`` low, ``tx_valid`` and ``tx_ctrl`` are low, and the rows, replies and decodes in
flight are discarded with no output. A control beat in either of the two clocks before the first
clock with ``rst_n`` low gets no reply, and the reset undoes its write. The first beat in the clock in which ``rst_n`` is high again is accepted,
and the first row after a reset is row 0. Without a stream start beat the first 29 rows after a reset
are decoded only through the components of later rows.
