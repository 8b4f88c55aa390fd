fec_rx specification
====================

fec_rx is the receive decoder of one optical lane. It takes one 128-bit hard-decision row per clock
from the lane DSP, decodes a zipper code in a sliding window of 36 rows, and sends 111 corrected
payload bits per row to the host-side RS encoder. It runs on one 937.5 MHz clock (1066.667 ps) on
ASAP7 and is hardened as one flat block of about 50,000 cells and ten fakeregfile macros. Ports,
beat formats and registers are in the interface document (fec_rx interface). This document gives
the code, the decoding schedule, the units and the pipeline exactly enough for the reference model
and the RTL to agree beat for beat.

Code
----

Every row ``i`` is the real half of one component codeword of an extended BCH(256,239) code with
t = 2 over GF(2^8), primitive polynomial x^8 + x^4 + x^3 + x^2 + 1. A field element is an 8-bit
value whose bit ``n`` is the coefficient of alpha^n, so alpha^8 = 0x1d.

The virtual half of row ``i`` is eight 16-bit groups. Virtual group ``g`` of row ``i`` is real group
``g`` (bits ``16g`` to ``16g+15``) of row ``i - d_g``, with ``d_g = 4g + 1``:

===== === === === === === === === ===
group   0   1   2   3   4   5   6   7
d_g     1   5   9  13  17  21  25  29
===== === === === === === === === ===

Virtual bit ``b`` of row ``i`` is therefore real bit ``b`` of row ``i - d_g`` with ``g = b / 16``, and
every real bit lies in exactly two components: its own row's and that of row ``i + d_g``. Real bits
0 to 110 are payload and bits 111 to 127 are parity.

Each bit of a component has a position ``p``. Positions 0 to 254 are the BCH positions and 255 is
the overall parity bit.

============================ ===================
bit                          position ``p``
============================ ===================
real bit ``b``, 0 to 110     ``b + 16``
real bit ``b``, 111 to 126   ``b - 111``
real bit 127                 255
virtual bit ``b``, 0 to 127  ``b + 127``
============================ ===================

The syndrome of a component is 17 bits: S1 in bits 7:0, S3 in bits 15:8 and the overall parity P
in bit 16. A set bit at position ``p`` below 255 adds alpha^p to S1 and alpha^(3p mod 255) to S3 and
flips P. A set bit at position 255 flips P only. We write ``h_real(b)`` for the syndrome of real bit
``b`` alone in its own component and ``h_virtual(b)`` for that of the same bit in the component
``d_g`` rows later. The transmit encoder fills the 17 parity bits so that every component syndrome
is zero.

Rows before the stream start are zeros on both sides of the link.

Decoding one component
----------------------

A decode takes a 17-bit syndrome and gives either no correction, one or two corrections, or a
failure. Each correction is a component position. Let ``D = S3 + S1^3``.

========================== ======== =========================================================
S1 and S3                  P        result
========================== ======== =========================================================
S1 = 0, S3 = 0             0        no correction
S1 = 0, S3 = 0             1        position 255
S1 = 0, S3 != 0            any      failure
S1 != 0, D = 0             1        position log(S1)
S1 != 0, D = 0             0        positions log(S1) and 255
S1 != 0, D != 0            0        two positions, if Tr(c) = 0 with c = D / S1^3, else failure
S1 != 0, D != 0            1        failure
========================== ======== =========================================================

For two BCH errors the locators are ``X1 = S1 * y`` and ``X2 = X1 + S1``, where ``y`` is either root
of ``y^2 + y = c``. The trace Tr(c) is bit 5 of ``c`` in this basis. Corrections are numbered in
ascending order of position, so correction 0 has the smaller position and position 255 is always
last. A position maps back to a bit by the table above: positions 0 to 126 and 255 are real bits of
the decoded row, positions 127 to 254 are virtual bits.

A correction of real bit ``b`` of row ``k`` flips the bit in two components. We call row ``k`` its
owner and row ``k + d_g`` the other row. A virtual correction of bit ``b`` found by the decode of
row ``k`` has owner ``k - d_g`` and other row ``k``. Either way the correction XORs ``h_real(b)``
into the owner's syndrome, XORs ``h_virtual(b)`` into the other row's syndrome, and logs ``b``
against the owner.

Pipeline and latency
--------------------

The row pipeline moves one stage on every row advance. A row advance happens in a clock cycle in
which the ingress register holds a row (valid and not control) and the block is out of reset. Any
other cycle is a hold: every row-pipeline register, decoder stage, grant and scatter register,
window entry and memory port keeps its value, so the pipeline sees only rows and a hold changes no
result. In the rest of this section a cycle means a row cycle, that is the interval between two row
advances, and an edge means a row-advance edge.

================================ ======== ==========================================================
stage                            register what the cycle in this stage computes
================================ ======== ==========================================================
ingress                          I        row advance enable; bank and delay-line writes
syndrome 1                       P1       real-half syndrome; bank read addresses
syndrome 2                       P2       virtual-half syndrome from the bank read data
syndrome 3                       P3       fold-in of logged corrections, sum into window entry 0
window positions 0 to 35         W0..W35  decoder reads, updates, appends
log apply                        L        payload = raw row XOR log, from the delay line
output                           O        tx ports
================================ ======== ==========================================================

A row on ``rx_data`` in clock cycle ``j`` is in I in cycle ``j+1``, reaches L 40 row advances
after it leaves I, and is on ``tx_data`` one clock after L is loaded. With a row in every clock the
latency is 42 clocks. Each hold between a row and the 39 rows that follow it adds one clock. The
interface requires at most one non-row beat in any eight consecutive beats while rows flow, so at
most six holds fall in that span and the latency is at most 48 clocks.

Syndrome generator
~~~~~~~~~~~~~~~~~~

Rows are numbered from 0 at the first row after reset. The generator keeps the row number modulo
128 (the tag) and a count of rows since reset that saturates at 32.

- P1 cycle: real-half syndrome, the XOR of ``h_real(b)`` over the set bits of the row. The read
  address of bank ``g`` is the word of row ``i - d_g``.
- P2 cycle: bank ``g`` returns group ``g`` of row ``i - d_g`` with its tag. If fewer than ``d_g``
  rows have arrived since reset (``i < d_g``), the group is taken as zero and its tag is not
  checked. Otherwise a tag other than ``(i - d_g) mod 128`` is counted, and the data is used as
  read. The virtual-half syndrome is the XOR of ``h_virtual(b)`` over the set bits.
- P3 cycle: the fold-in. For every group ``g`` with ``i >= d_g``, each valid log slot of window
  position ``d_g - 1`` (row ``i - d_g`` at that time) whose bit ``b`` lies in group ``g`` adds
  ``h_virtual(b)``. Entry 0 takes real half, virtual half and fold-in, plus any update that lands on
  position 0 at the same edge.

Window
~~~~~~

The window is a shift register of 36 entries. Position 0 holds the newest row. An entry holds the
row's 17-bit syndrome, six log slots of a 7-bit real-bit number and a valid bit each, a row-valid
bit, a trusted bit and a history of the updates that landed at the last three edges. The fourth edge of
the stale rule is the grant register's own set of updates. Log slots fill from slot 0 and are
never freed while the row is in the window. At each edge every entry moves one position, entry 0
takes the row from P3, and the entry at position 35 leaves to L.

A row is trusted when all eight of its source rows arrived since reset (``i >= 29``), or when a
stream start beat was accepted after the reset. Only trusted rows are decoded. Without a stream
start we cannot know whether the transmitter restarted with the receiver, so the first 29 rows after
a reset are not decoded in their own components. Their bits are still corrected through the
components of later rows.

Decoders and schedule
~~~~~~~~~~~~~~~~~~~~~

There are E = 5 decoders. Decoder ``e`` has a window position ``q_e`` and an enable from the
configuration registers (default positions 0, 6, 12, 18, 24, all enabled). In every cycle an
enabled decoder reads the entry at ``q_e``. If that entry is a valid, trusted row, this is a decode
of that row. With the default schedule every row is decoded once by each decoder.

E was set from a trial synthesis of the RTL at the SS corner with LVT and SLVT cells, to come
nearest the planned 50,000 cells. Counted without buffers and ties, it gave 41,700 cells at E = 4,
48,700 at E = 5 and 56,600 at E = 6 (run 001). The RTL takes E from ``DECODERS`` in the code package and
builds for any E from 4 to 6.

A decode that reads in cycle ``c`` runs three decoder stages, registered at edges ``c+1``, ``c+2``
and ``c+3``, is granted at edge ``c+4``, and its updates and appends are taken by the window at edge
``c+5``. So L = 5, and a read in cycle ``c+5`` or later sees the correction. The decoder finds its
failure in the third stage, and the failure counter counts it at edge ``c+4``.

At landing, row ``k`` read at position ``q`` is at position ``q + 5``. A real correction's owner is
at ``q + 5`` and a virtual one's at ``q + 5 + d_g``. The other row is at the owner's position minus
``d_g``.

Grant
~~~~~

The grant stage takes the decodes of one read cycle in decoder order, and each decode's corrections
in order 0 then 1.

1. A decode with at least one correction is stale when any update lands on the row it read at an
   edge after its read and before its own landing (edges ``c+1`` to ``c+4``). A stale decode is
   dropped whole and counted once as stale. A later decoder then reads the updated syndrome.
2. Otherwise each correction is dropped, and counted as dropped, when its owner position is above
   35 or is not a valid row, when two appends to the same owner were already granted in this cycle,
   or when the owner's log would exceed six entries, counting valid slots, appends granted in the
   previous cycle that have not landed yet and appends granted earlier in this cycle.
3. Otherwise the correction is granted and counted as corrected.

A dropped correction changes no syndrome.

Update and landing
~~~~~~~~~~~~~~~~~~

At edge ``c+5`` every granted correction XORs ``h_real(b)`` into the owner's entry, appends ``b`` to
the owner's log in its next free slot, and XORs ``h_virtual(b)`` into the other row's entry when the
other row's position is 0 or more. When it is negative, the other row has not entered the window yet
and picks the correction up at its fold-in, since the append lands at least one edge before that
row's P3 cycle. The syndrome generator and the window therefore take exactly one of the two paths
for every correction. An append that lands at the edge where a row enters position 0 is not seen by
that row's fold-in, but that row is then at position 0 and takes the update from the window path.

The stale rule and the schedule rule below keep two decodes from correcting one bit from stale
syndromes. Decoder positions are even and every ``d_g`` is odd, so two rows read in one cycle are an
even number of rows apart and share no bit, and no correction found in one cycle lands on a row read
in the same cycle.

A schedule is legal when, over the enabled decoders in index order, every position is even, each
rises by at least L = 5 over the one before, the first is at most 35 - 29 - 5 = 1 (so 0) and the
last is at most 30. A configuration write that breaks the rule is refused. With all five decoders
enabled several schedules are legal, for example 0, 6, 12, 18, 30 and 0, 8, 14, 22, 28 besides the
default. No schedule of seven decoders fits the rule.
Schedule and enable writes act on the read stage only. Decodes already in flight finish and land
as they would have.

The window builds read ports and update targets only for the positions that a legal schedule can
give: decoder 0 at position 0, and every other decoder at 0 or at an even position from 6 to 30. A
correction then updates the row it read at an odd position and the row of its other component at an
even one, which halves the scatter. An enabled decoder at any other position would read nothing,
and the control unit never lets one get there.

Log apply and output
~~~~~~~~~~~~~~~~~~~~

The delay line returns the raw row as its entry leaves position 35. L takes the raw bits 110:0,
each XORed with the parity of the number of log slots that hold that bit number. O drives the
ports one clock after L is loaded.

Counters
~~~~~~~~

Every counter adds a count from a pipeline register at a row advance, so a control beat, which is a
hold, never meets a counter event.

============= ================================================== ===============
counter       counts                                             edge
============= ================================================== ===============
rows          rows taken in                                      leaving I
tag           bank reads whose tag mismatched                    P3 to W0
failed        decodes that found a failure                       ``c+4``
stale         decodes dropped by the stale rule                  ``c+5``
dropped       corrections dropped by the grant                   ``c+5``
corrected     corrections granted                                ``c+5``
============= ================================================== ===============

Each counter is 32 bits wide and saturates. A count that would carry past 2^32 - 1 leaves the
counter at 2^32 - 1, where it stays until a read and clear or a reset, and the read and clear
returns 2^32 - 1. Reset, read and clear and the hold of a control beat keep their priority over the
count. Release 1.0 wrapped instead: at one row per clock the rows counter wrapped every 4.58 s
(2^32 / 937.5 MHz), and the corrected and dropped counters, which can gain 10 at one row advance
(five decoders with two corrections each), in 0.46 s. A monitor that reads and clears once a second
could then take a wrapped count for a small one. The largest count at one advance is 1 for rows, 5
for failed and stale, 8 for tag and 10 for corrected and dropped.

Memories
--------

The virtual buffer has eight fakeregfile_32x46 banks, one per group. A word holds two rows, even row
in bits 22:0 and odd row in bits 45:23, each as 16 data bits and then a 7-bit tag. The word address
of row ``r`` is ``r[5:1]``. Rows ``2j`` and ``2j+1`` are written together at the edge where row
``2j+1`` leaves I (row ``2j`` is then in P1). The read for row ``i`` is presented in its P1 cycle,
after that write, so ``d_0 = 1`` needs no bypass and no word is read and written at one edge.

The delay line is two fakeregfile_64x64 macros with one address, bits 63:0 in the first. Row ``r``
is written at address ``r mod 64`` as it leaves I and read in the cycle before its entry reaches
position 35.

The kit's simulation models of these macros have the wrong ports (64x64) and OR each write into the
old word, so we use our own models with the LEF's pins, masked overwrite, unknown contents at power
up, and a read output that holds while the read enable is low. Their Liberty is typical-only, so
SRAM-bound timing carries a 10% derate and is an estimate.

Reset
-----

``rst_n`` is synchronous and active low. The block samples it into an internal reset register. A
beat on ``rx`` is accepted only in a cycle in which ``rst_n`` is high, so the first beat of the
cycle in which ``rst_n`` is high again is accepted. From the edge that samples ``rst_n`` low,
``tx_valid`` and ``tx_ctrl`` are low, and one clock later every row in flight, every decode, the
configuration, the counters and the stream start flag are cleared. Every clock gate's enable
includes the internal reset, so the reset acts with no rows flowing. Data registers behind a valid
bit are not reset.

Clocks and modes
----------------

There is one clock, ``clk``, and no asynchronous input. The two signed-off modes are func
(937.5 MHz, ``scan_en`` = 0) and shift (100 MHz, ``scan_en`` = 1). Clock gates are fec_clock_gate
instances with the test enable on ``scan_en``: one on the row advance for the row pipeline and the
window, and finer ones on the decoders and counters. Every flop becomes a scan flop after synthesis
and is stitched by location into 16 chains from west to east. Once the clock tree is built, each
chain is stitched again in leaf order, so that most neighbours in a chain share a leaf buffer (818
of the 4,154 hops join different leaves in run 008). fec_rx is
one flat level, so flat timing across a hierarchy does not apply.

Floorplan
---------

Data flows from west to east, and the floorplan follows it. The outline is a rectangle about 1.4
wide to 1 high, sized at RTL freeze so that the synthesized cells and the macros fill 50% of the
core outside the keep-out. The keep-out is the north-east corner, a quarter of the width by a third of the height. It
holds the lane's process and temperature monitor, which belongs to another owner, so it has no rows,
no cells, no signal wires and no supply metal of this block on any layer. The block's LEF abstract
leaves it out: its OVERLAP outline is the die less the keep-out, an L, and no obstruction or pin of
the block lies in the keep-out on any layer, so that the chip top can place the monitor there and
route to it.

============================ ==============================================================
zone                         contents
============================ ==============================================================
west edge                    rx pins in bit order, clk, rst_n, scan_en and scan_in; the
                             ingress and P1 row registers in bit-slice columns lined up with
                             the rx pins
west third                   the eight banks in two columns of four, the west column with its
                             pins to the east and the east column with its pins to the west,
                             so that both face the syndrome generator between them
centre                       the window, one column of 17 syndrome registers per position,
                             position 0 at the west; grant, scatter and decoders around it
east, below the keep-out     the two delay-line macros stacked, pins to the east; the egress
                             registers in bit-slice columns lined up with the tx pins; tx pins
                             and scan_out
============================ ==============================================================

The placement script fixes the row-pipeline registers (I, P1, L and O) and the window syndrome
registers at computed sites, and each must stay within 1 um of its site after routing. Signals route
on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps, sparse M7 straps that join M6 to M8
(both run east to west), and an M8 and M9 mesh that is the block's supply pin. Macro grids on M5
join the macros' M4 supply pins. Static drop must stay within 2% per rail at SS with 1.0 mW per bank
and 1.5 mW per delay-line macro.

Sizes and margins
-----------------

At E = 5 the frozen RTL synthesizes to 55,412 cells (49,643 without buffers, run 006). The
floorplan stage counts 8,204 um2 to place: the synthesized cells with their flops as scan flops, and
1,285 um2 of macros (eight banks of 6.08 by 16.8 um and two delay-line macros of 8.36 by 28.0 um). At 50% that
needs about 16,400 um2 of core outside the keep-out, so the core is 12/11 of that, about 17,900 um2.
With the width 1.4 times the height and a 1.08 um margin the die comes out at 160.758 by 115.020 um
(run 006), and this outline was fixed at RTL freeze. The plan's 150 by 107 um assumed 50,000 cells.

The setup budget of one cycle is 1066.7 ps less 30 ps of uncertainty, less about 5% of each path's
cell and wire delay for on-chip variation, which leaves about 975 ps of path delay. The loop from the
decoder read to the landing has five such cycles, and the requirement allows six, so one hold inside
a correction's flight is absorbed. A register-file read costs 218 ps at the typical corner, taken as
240 ps with the 10% derate of a typical-only view, so the P2 cycle has about 700 ps for the 16-input
XOR trees of the virtual half.

Port budgets count from the mean clock arrival at the registers. An input arrives 425 ps after that
edge and must reach the ingress register, which leaves about 540 ps. An output must leave the O
register 530 ps before the next edge, which leaves about 440 ps. Both registers sit on the edge
beside their pins, and the clock tree holds the port registers within 5% of the period of the mean.

fec_rx_wide: the outline for a second chip
------------------------------------------

fec_rx_wide is release 1.1's function (the release 1.0 RTL with the saturating counters), built for
a four-lane 400G cable chip whose lane blocks stack at a pitch that leaves about 96 um of height per
lane. The function, the latencies, the ports, the clock, the modes and every target of requirement 6
are fec_rx's. Its outline and keep-out take the place of fec_rx's, and are these:

============================ ==============================================================
item                         fec_rx_wide
============================ ==============================================================
outline                      192.348 by 96.120 um, 2 wide to 1 high: 348 rows of 0.270 um
                             inside a 1.08 um margin, 18,488.5 um2 (at most 18,491 um2)
keep-out                     40.230 by 38.340 um in the north-east corner, from (152.118,
                             57.780) to the die's corner: the same monitor as fec_rx's, so
                             the same box. No rows, cells, signal wires or supply metal of
                             the block, and the abstract leaves it out as fec_rx's does
pins                         rx_data, rx_valid, rx_ctrl, clk, rst_n, scan_en and scan_in on
                             the west edge; tx_data, tx_valid, tx_ctrl and scan_out on the
                             east edge below the keep-out; each bus in fec_rx's bit order
                             from the south, on M4. The row just below the keep-out is cut
                             at its west edge, so the tx pins spread over the 209 whole
                             rows below it
macros                       the ten of fec_rx: the eight banks in two columns of four in
                             the west, pins facing the syndrome generator between them;
                             the two delay-line macros staggered below the keep-out, the
                             low half on the core's south edge, the high half's top one
                             halo below the keep-out and further west, both pins to the east
bit slices                   the same registers and the same rule as fec_rx: each within
                             1 um of its scripted site after routing, the egress slices on
                             the rows of their tx pins
spare cells                  as in fec_rx_1000b, so that the part can take a metal-only fix
supply                       static drop at most 1.0% per rail at SS, the share that the
                             chip top leaves the block
============================ ==============================================================

Starting utilization stays in the project's 50% band: the free core outside the keep-out is within
0.2% of fec_rx's.
