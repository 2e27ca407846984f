.. ----------------------------------------------------------------------------
.. plan.rst  Design plan, floorplan and clocking of Meerkat-WRF
.. ----------------------------------------------------------------------------

==========================
Meerkat-WRF Design Plan
==========================

1. Design
=========

Meerkat-WRF is the warped-motion reference fetch unit of an AV1 decoder. It is
built on ASAP7 at 1.1 GHz under an automotive grade with a 15-year
powered-on mission profile. Its ports, registers and arithmetic are specified
in the interface specification. This plan gives the units, their internal
interfaces, the memories, the pipeline, the floorplan and the clocking.

The data flow is west to east. The footprint unit projects each block and
bounds its source region. The tag stage looks the region up in the tile
cache and requests misses over the AXI4 port. The gather reads the cached
rows and sends one 24-sample footprint row per cycle to one of four
identical filter partitions (``wrf_filter``). The output merge returns the
filtered rows in descriptor order.

2. Levels and Units
===================

2.1 Levels
----------

The design has two levels, as listed below.

============ ============== ============================ ==================
Level        Module         Instances                    Planned cells
============ ============== ============================ ==================
Partition    wrf_filter     u_filter0 to u_filter3       29,000 each
Top          meerkat_wrf    1                            about 21,500 own
============ ============== ============================ ==================

2.2 Top units
-------------

The top contains the following units. Every module has its own file in
``rtl/``.

=============== ===================================================================
Unit            Function
=============== ===================================================================
wrf_footprint   Checks the descriptor, derives the shear terms iteratively, projects
                the block and forms the block record (section 3.1)
wrf_tags        Tags in flops, lookup, allocation, reference counts, block queue
                of eight entries, fill requests
wrf_fill        AXI4 read master in ``clk_fabric``, asynchronous request and data
                FIFOs, bank writes
wrf_gather      Bank reads, bank output registers, rotation and edge replication,
                row bus and partition credits
wrf_merge       Returns rows to ``pred_`` from the partitions in turn
wrf_regs        AXI4-Lite protocol in ``clk_lite``, register file in ``clk_core``
=============== ===================================================================

The gather holds the eight banks, so their paths are ``u_gather/u_bank0``
to ``u_gather/u_bank7``, each with its macro at ``u_ram``. The top holds
all seven reset synchronizers, among them the two that bring the core and
fabric resets into each other's domain for the fill unit.

The wrappers are ``wrf_sram_256x128`` (one ``fakeram_256x128`` bank),
``wrf_sram_64x256`` (one ``fakeram7_64x256`` window buffer),
``wrf_clock_gate`` (an ``ICGx1_ASAP7_75t_R`` with its test enable on
``scan_en``), ``wrf_sync`` (two-stage synchronizer) and ``wrf_reset_sync``
(two flops cleared asynchronously by the input and two retiming flops, so
that the output changes only at clock edges, bypassed by ``test_mode``).

2.3 Partition units
-------------------

Each partition contains the following units.

=============== ===================================================================
Unit            Function
=============== ===================================================================
wrf_window      Two 64-word window buffers of four footprint slots each, slot
                bookkeeping, row reads for the horizontal pass
wrf_hfilter     ``H_LANES`` horizontal outputs per cycle, phase stepped by alpha
                per column and beta per row
wrf_coeff       AV1's warp filter table as constant logic, one lookup
wrf_rowbuf      Intermediate rows in flops, a ring of 24 rows of eight 16-bit
                values
wrf_vfilter     One vertical output per cycle, phase stepped by gamma per column
                and delta per row
wrf_outq        Output queue of eight rows (one block)
=============== ===================================================================

The header stays in word 0 of its slot and is read into a header register
ahead of the block, so that the horizontal pass moves from one block to the
next without a gap. The row buffer's ring is three entries of eight banks.
Each block takes 16 rows, its 15 and a spare, so that row ``r`` of every
block lies in bank ``r mod 8`` and the eight rows of one vertical output come
from eight different banks. A row is reserved when the horizontal pass
issues its first column and released once the vertical pass has issued the
last output row that uses it. In the output queue seven rows wait in a ring
and the eighth in the output register, so that ``out_*`` leave from flops.
Rows of a block with the error bit are written as zeros. The window buffers
are ``u_filterN/u_window/u_window0/u_ram`` and
``u_filterN/u_window/u_window1/u_ram``.

3. Top Internal Interfaces
==========================

The internal interfaces of the top are fixed here, so that units can be
built and tested apart. All are in ``clk_core`` unless stated.

3.1 Block record, footprint to tags
-----------------------------------

The footprint unit hands one record per accepted descriptor to the tag stage
on a valid/ready interface (``fp_valid``, ``fp_ready``). It computes the
seven products of a block on one shared multiplier, so the record is valid
13 cycles after acceptance and ``desc_ready`` returns 16 cycles after
acceptance at the earliest. The record holds
the following fields.

================ ======= =============================================================
Signal           Width   Meaning
================ ======= =============================================================
fp_x0            18      ``ix4 - 7``, signed, saturated to ``[-24, lastX + 1]``
fp_y0            18      ``iy4 - 7``, signed, saturated to ``[-15, lastY + 1]``
fp_last_x        16      Plane's last column
fp_last_y        16      Plane's last row
fp_slot          3       Reference slot
fp_plane         2       Plane
fp_base          34      Plane base address, bits 39:6
fp_pitch         10      Plane pitch, bits 15:6
fp_error         2       0 none, 1 slot error, 2 shear error
fp_header        106     Header word fields (section 5.2), error bit set for a slot or
                         shear error
================ ======= =============================================================

The saturation of ``fp_x0`` and ``fp_y0`` does not change any footprint
sample, because every column left of ``-24`` and right of ``lastX + 1``
clips to the same edge sample.

3.2 Tags and block queue
------------------------

A line index is ``{set[4:0], way[1:0]}``. For a block without error the tag
stage computes the segment range ``gx_lo = Clip3(0, lastX, x0) / 12`` to
``gx_hi = Clip3(0, lastX, x0 + 23) / 12`` and the line rows
``ly_lo = Clip3(0, lastY, y0) >> 2`` to ``ly_hi = Clip3(0, lastY, y0 + 14) >> 2``.
The block uses the line columns ``gx_lo >> 2`` to ``gx_hi >> 2`` (one or
two) and the line rows ``ly_lo`` to ``ly_hi`` (up to five), so at most ten
lines, each in a different set. The line at line row ``ly_lo + j`` and line
column ``(gx_lo >> 2) + i`` is entry ``2j + i`` of the block's line map.
Entry ``2j + i`` always lies in set ``{ly_lo[2:0] + j, lx_lo[1:0] + i}``, so
the units keep only entry 0's set and the ways. Entries not in use carry
that set with way 0. The used entries of ``rel_line`` equal those of
``q_line``.

The queue head is offered to the gather with the following fields, and the
gather pops it with ``q_take``.

================ ======= =============================================================
Signal           Width   Meaning
================ ======= =============================================================
q_valid          1       Head entry valid
q_take           1       From the gather, pops the head
q_x0, q_y0       18      As in the block record
q_last_x/y       16      As in the block record
q_gx_lo          13      First segment index
q_gx_hi          13      Last segment index
q_ly_lo          14      First line row
q_header         106     Header fields
q_error          1       Slot or shear error, no lines
q_line           70      Line map, ten 7-bit line indices, entry e in bits 7e+6 to 7e
q_line_used      10      Map entries in use
================ ======= =============================================================

The tag stage exports the state of every line as two 128-bit vectors:
``line_ready`` (filled without error) and ``line_error`` (the last fetch had an
error beat). The gather starts a block when each used line is ready or in
error. A line in error stays so until its reference count is zero, and is
then invalid. The gather copies the queue head into a pending register and
pops it about 16 cycles before it starts the block, checking one line-map
entry a cycle. A block without used lines (a slot or shear error) sends no
release. When the gather has issued the last bank read of a block, it
returns the block's line map with ``rel_valid``, ``rel_line`` and
``rel_used`` (with ``rel_ready``), and the tag stage decrements each line's
reference count.

3.3 Fill requests and bank writes
---------------------------------

The tag stage requests a line fetch with ``fr_valid``, ``fr_ready``,
``fr_line`` (7), ``fr_addr`` (34, address bits 39:6 of row 0 of the line)
and ``fr_pitch`` (10). The fill unit reads the line as four bursts, its rows
in order, and writes beat ``b`` of row ``k`` into bank ``{set[0], b[1:0]}``
at word ``{set[4:1], way[1:0], k[1:0]}``. It reports the end of each line
with ``fd_valid``, ``fd_line`` (7) and ``fd_error``.

Bank writes go to the gather, which owns the bank ports, on ``fw_valid``,
``fw_ready``, ``fw_bank`` (3), ``fw_addr`` (8) and ``fw_data`` (128). The
gather's reads go first, so ``fw_ready`` is low for a bank that the gather
reads in that cycle.

3.4 Registers
-------------

``wrf_regs`` gives the footprint unit the slot registers and SLOT_VALID as
flat vectors (``slot_valid[7:0]``, ``slot_base`` with 34 bits for entry
``3 * slot + plane``, ``slot_pitch`` with 20 bits a slot, luma pitch bits
15:6 in the low half, and ``slot_size`` with ``{height, width}`` in 32 bits
a slot), and takes one-cycle event pulses: ``ev_slot_error`` and
``ev_shear_error`` from the footprint unit, ``ev_axi_error`` from the fill
unit (in ``clk_core``), ``ev_accept`` from the footprint unit and
``ev_block_done`` from the merge. It drives ``flush_req`` to the tag stage
and takes ``flush_busy`` and ``fill_busy`` back. ``flush_req`` is a one-cycle
pulse on a write of 1 to CTRL.FLUSH, and ``flush_busy`` is high from the next
cycle until every line is invalid. STATUS.IDLE is 1 when the count of
``ev_accept`` minus ``ev_block_done`` is zero and ``fill_busy`` is low.

The register file and the AXI4-Lite protocol logic exchange requests by
toggles. Because ``clk_lite`` is ``clk_core`` divided by two with its rising
edges aligned, the toggles are timed as synchronous and need no
synchronizer. Either reset clears the request toggle. While either reset
holds the register file, its half follows the request toggle and answers
every access as an error, which the protocol logic returns as SLVERR with
zero data.

4. Partition Interface
======================

4.1 Ports
---------

The four partitions share the row bus. Each has its own ``row_valid``,
``slot_free`` and output port. The partition ports are listed below.

============== ===== ======== ================================================
Port           Dir   Width    Description
============== ===== ======== ================================================
clk_core       in    1        Core clock
rst_core_n     in    1        Synchronous reset from the top, active low
scan_en        in    1        Scan shift enable
test_mode      in    1        Test mode
scan_in        in    6        Scan chain inputs
scan_out       out   6        Scan chain outputs
row_valid      in    1        Row bus word for this partition
row_header     in    1        The word is a block header
row_addr       in    7        ``{slot[2:0], word[3:0]}``
row_data       in    240      Header fields or 24 samples of 10 bits
slot_free      out   1        One pulse for each slot released
out_valid      out   1        Filtered row valid
out_ready      in    1        Filtered row accepted
out_data       out   128      Eight 16-bit samples, as ``pred_data``
out_last       out   1        Last row of the block
out_tag        out   8        Block tag
out_error      out   1        Block error flag
============== ===== ======== ================================================

4.2 Row bus protocol
--------------------

Block ``n`` after reset goes to partition ``n mod 4``. Each partition has
eight footprint slots, used in turn from slot 0, and starts with eight
credits. The gather spends one credit for each block it sends to a partition,
and ``slot_free`` returns one. A block is sent as 16 words in order: the
header to word 0 and footprint row ``r`` to word ``r + 1``. The words of a
block may have gaps between them and are never interleaved with those of
another block.

Slot ``s`` lies in window buffer ``s[0]`` at words ``{s[2:1], word[3:0]}``,
so consecutive blocks of a partition alternate between the two buffers. The
partition starts the horizontal pass on a slot once its word 15 is written,
and pulses ``slot_free`` once the horizontal pass has read the slot's last
row.

4.3 Header word
---------------

The header word carries the block's filter setup in the low bits of
``row_data``. Bits 239 to 106 are zero.

========== ============ ================================================
Bits       Field        Description
========== ============ ================================================
15:0       alpha        Signed
31:16      beta         Signed
47:32      gamma        Signed
63:48      delta        Signed
79:64      sx4          Unsigned, bits 5 to 0 zero
95:80      sy4          Unsigned, bits 5 to 0 zero
96         compound     Vertical rounding, interface section 5.4
97         error        The block leaves as zero rows with its error flag
105:98     tag          Block tag
========== ============ ================================================

A row word carries footprint sample ``k`` in bits ``10k + 9`` to ``10k``.
For a block with its error flag set, the gather sends 15 rows of zeros and
reads no bank.

5. Partition Pipeline
=====================

5.1 Units and their contracts
-----------------------------

``wrf_coeff`` takes a phase index (8 bits, 0 to 192) and gives its eight
taps, each a signed 8-bit value, tap ``t`` in bits ``8t + 7`` to ``8t``, one
cycle later.

``wrf_hfilter`` returns its results five cycles after the issue and
``wrf_vfilter`` four. The shear terms are multiples of 64, so the filters
use only bits 15 to 6 of them and of ``sx4`` and ``sy4``.

``wrf_hfilter`` is a free-running pipeline of fixed latency without stall.
Each issue gives it the 15 window samples of a footprint row (150 bits), the
row index ``r``, the first column ``c`` of the issue, and the block's
``sx4``, ``alpha`` and ``beta``. After its latency it gives ``H_LANES``
intermediate values ``h(r, c + lane)`` with ``r`` and ``c`` passed through.

``wrf_vfilter`` is a free-running pipeline of fixed latency without stall.
Each issue gives it eight intermediate values ``h(r + t, c)`` for ``t`` = 0
to 7 (128 bits), the output position ``r`` and ``c``, the block's ``sy4``,
``gamma``, ``delta`` and the compound flag. After its latency it gives
``pred(r, c)`` with ``r`` and ``c`` passed through.

The window, row buffer and output queue issue work only when its result has
a place to go, so the filter pipelines never stall.

5.2 Sizing
----------

A block has 15 footprint rows and 8 x 15 horizontal outputs. At ``H_LANES``
= 2 a partition needs 60 cycles for the horizontal pass and 64 for the
vertical, so four partitions deliver a block every 16 cycles. At 1 the
horizontal pass takes 120 cycles and the unit delivers a block every 30
cycles.

The first synthesis of the partition (run 01) gave 29,595 cells at
``H_LANES`` = 2 and 25,725 at 1. ``H_LANES`` is set to 2, which comes
nearest the planned 29,000 cells and keeps twice the required throughput.
At 1 the unit would deliver 2133 samples per 1000 cycles with every line in
the cache, only 5% above the requirement, and misses would take it below.

6. Bank-to-Window Pipeline
==========================

A row is written into the window buffer five cycles after its bank read,
against the limit of six. Each step in the following table is one clock edge.

===== =====================================================================
Edge  Step
===== =====================================================================
0     Bank address and enable captured by the SRAM, which is clocked from
      the leaf net of its nearest register
1     Bank output captured in a register beside the bank
2     Rotated 24-sample row captured at the gather
3     Row captured in a repeater register in the band, near the partitions
4     Row captured in the partition's input register at its pins
5     Row written into the window buffer
===== =====================================================================

7. Cache Organization
=====================

The protocol between the tag stage, the fill unit and the gather, and the
models that check it, are given in the tile cache protocol document.

The 128 lines are 32 sets of four ways. A line is four segments wide (48
samples, one 64-byte burst) and four rows tall. Its set is its line column
modulo 4 with its line row modulo 8, so the up to ten lines of one footprint
fall in different sets. Segment column ``gx`` lies in bank ``gx mod 8``, so
any three adjacent segments of one row lie in three different banks, and the
word of a segment is the line's index within its half of the banks (6 bits)
with its row in the line (2 bits). A line's tag holds its slot, plane and the
bits of its line column and row above those of the set.

8. Floorplan
============

8.1 Partition
-------------

The partition's outline is derived from its first synthesis (run 01) at
``H_LANES`` = 2, as the following table shows. The growth of 15% for the
clock tree and for hold and timing repair is an allowance, since no tree has
been built yet.

======================================== ==============
Item                                     Area (um2)
======================================== ==============
Standard cells after synthesis           4,517
Scan flops, 6,333 at 0.073 um2 more      462
Tap and end cells                        66
Clock tree and repair, 15%               757
Window buffers                           3,112
Total on the final database              8,914
Core at 53%                              16,819
======================================== ==============

The partition is 210.222 x 87.21 um, a core of 17,788 um2 inside margins of
0.54 and 1.08 um, which is 6% above the 53% core. The height is a whole
number of 0.27 um rows and the width of 0.054 um sites. The window buffers
stand flush with the north core edge, the western one MY and the eastern one
R0, with their pins facing a 16.2 um channel between them. The functional
pins take the eastern 90 um of the south edge on M5, the scan pins the whole
south edge, and the supply pins are on M6.

8.2 Top
-------

The partitions form two rows. ``u_filter0`` (R0) and ``u_filter1`` (MY) lie
along the north edge, and ``u_filter2`` (MX) and ``u_filter3`` (R180) along
the south edge, 1.08 um from the die edges. Every partition faces the band
with its pin edge, so the four pin groups sit near the vertical center line,
close to the gather. The die size follows from the partition as the
following table shows.

======================================== ==============
Item                                     Size (um)
======================================== ==============
Partition width                          210.222
Gap between the partition columns        12.0
Die edge margin, each side               1.08
Die width                                434.6
Partition height                         87.21
Band height                              95.04
Die height                               271.6
======================================== ==============

The die is 434.6 x 271.6 um, 1.60:1. The band holds the top units in data
flow order. The descriptor input, footprint unit, tags and registers are at
the west end. The keep-out for the process and aging monitor (24 x 24 um,
centered a third of the way in from the west edge at mid-height) has no
rows, no cells and no M1 to M4 shapes, and the rows around it stop 2 um
short of it (the macros' row halo), so that no cell stands beside its
routing blockages. The banks stand at the band's east
end, 4 um from the core edge, three west of the gather and five east of it,
with 30 um for the gather. The two banks beside the gather face it with
their pins, and the other six form pairs that face an 8 um pin channel.
Over a bank only M6 runs east to west, because the bank's view blocks M1 to
M4 and M8 carries power, which leaves about 880 tracks across a bank. Every
bank's read data runs to the gather, and the row bus, the write data and
the prediction port cross the western group as well, so the worst cut
through a bank lies in that group. The following table gives the nets
across it.

======================================== ============ ============
Nets across the worst western cut        Four banks   Three banks
======================================== ============ ============
Read data of the banks                   512          256
Row bus                                  240          240
Write data and bank control              about 150    about 150
Prediction port                          140          140
Total                                    about 1,040  about 790
======================================== ============ ============

With four banks in each group (runs 14 to 18) global routing overflowed by
about 1,200 tracks, nearly all of it horizontal over the western group. With
three (run 19) the overflow was 195 tracks. With the banks just east of the
keep-out (6 um), as the builds up to run 12 had them, they covered the
band's middle, where the partitions' pins, the fabric interface below the
north gap, the row bus and the partitions' outputs meet, and all of these
crossed the banks on M6; global routing overflowed there (run 12). From run
14 the band's middle is free of banks. The AXI4 pins and ``clk_fabric`` are on M7
within 48 um of the north edge, centered on the gap between ``u_filter0``
and ``u_filter1`` (review finding R4), on tracks at least 0.3 um from the
top's M7 straps, so that a pin over a partition runs down M7 to the band.
The pin placer's order is kept and the pins are packed one track apart on
the free tracks nearest the gap's centre (``meerkat_wrf/pins_post.tcl``),
which puts most of them over the gap: the global router models M7 over a
partition as full and leads a pin that stands there along the north edge
to the gap.
The ``pred_`` pins are on the east edge, the ``desc_``, ``lite_`` and test
pins on the west edge, each within the band's stretch of its edge. After
release 1.0 the scan ports of chains 6 to 11 and 18 to 23, which run
through the eastern partitions ``u_filter1`` and ``u_filter3``, move to the
east edge, so that no scan path crosses the band (run 21: ``scan_out[20]``
missed its output budget by 26.0 ps across it).

The top grid reaches each bank's M4 supply pins with M5 straps stacked to M9
(R10). Over the partitions the M8 and M9 straps are at most 20 um apart
(R11). The outline is fixed at RTL freeze from the measured areas, and the
builds from run 11 on use the outline of section 11.2.

9. Clocks and Resets
====================

The three clocks and their resets are given in the interface specification.
``clk_lite`` is timed as synchronous to ``clk_core``, and the two trees are
balanced to each other. ``clk_fabric`` crosses only through the asynchronous
FIFOs of the fill unit and the reset synchronizers. Control state uses a
synchronous reset from the domain's synchronizer, and datapath registers
have no reset.

9.1 Top Clock Distribution
--------------------------

``clk_core`` enters the top at the band's mid-height on the west edge, and
its sinks' centre lies near (134, 137) um, so the distribution is a trunk
along the band with a tree below it. The levels are given in the following
table.

============== ======================================= ========== ==========
Level          Cells and reach                         Layers     Delay, SS
============== ======================================= ========== ==========
Trunk          BUFx24 at the port, then one every      M6, M7     about 35
               100 um along the band's mid-height                 ps a stage
Branch         BUFx24 every 100 um from the port's     M6, M7     as trunk
               buffer to the eastern partitions' pins
Tree           H-tree of BUFx12 from the trunk's last  M6, M7     30 to 40
               net, one for registers, one for gates              ps a level
Leaf           BUFx12 driving at most 20 registers     M2 to M7   40 to 90
               within 30 um, or 8 gates within 25 um              ps
Gate           LVT ICGx4 to ICGx8DC among at most 16   M2 to M7   30 to 55
               registers in 30 um, no macro between               ps
============== ======================================= ========== ==========

A net above the final buffer level, one that drives a buffer and no
register, bank or partition, is held to M6 and M7 in global routing, and
its wire is estimated on M6 before routing. Every other clock net is a leaf
net and takes any layer: the final buffers' nets, whether they clock
registers or gates, and the gates' own nets. The router holds to the clock
layers every clock net that clocks no register, and a gate's clock pin is
no register's, so the final buffers' nets that drive only gates are marked
as signal nets before the tree is balanced and before routing. The global
router still lays pieces of some such nets below the range (in the
partition up to 43 um on M4, run 19), so before detailed routing each
guide of a net above the final buffer level that runs along more than one
gcell below the range is moved to the range's layer of its direction; the
pins' single-gcell access stacks stay. The partition does this; what
remains below its range are the detailed router's short pieces beside the
pins, up to 8 um in run 19. At the top the global route kept the trunk nets on M6 and M7,
and trial t18f, routed so, left 177 shapes below the range, the clock
ports' own pins on M4 and pin-access stubs (run 18).

The tree is built for the clock ports' nets alone. A gate's own net gets no
tree, so each gate drives its registers directly. Before the tree, each
gate is cloned until no group has more than 16 registers, spans more than
30 um or lies on both sides of a bank or partition, and then placed at the
centre of its registers and sized for their number, at LVT and large
enough to meet the 60 ps clock-path limit at SS into its registers. A group
split by a bank would send the gate's net round the bank on the lower
layers, as run 17 did for the banks' output registers. A clock buffer that
stands more than 150 um from the buffer that drives it gets BUFx24
repeaters, one every 100 um, before the tree is balanced.

No repair adds a buffer to a clock net after the tree. On the global
routes, before the repairs there, each clock net whose slowest load reads
over 52 ps at SS is split as in the partition (section 9.3), in up to three
rounds, and each register on a port path more than 30 ps from its clock's
mean arrival is brought toward it: an early one behind a buffer of its own
leaf net, a late one, or the gate ahead of it, one buffer level up. The
tree's placement estimate times the trunk's wires far slower than their
routes on M6 and M7, so neither is judged on it.

9.2 Skew Budget
---------------

The tree builder gives the gates their own tree, which reaches the gates
when the register tree reaches the registers, so gated registers come one
gate delay later. Buffers ahead of the register tree's root take that delay
back, one buffer of about 25 ps at SS for each step, and a gate that is
still late is moved up its branch. The budget that the tree stage must meet
at SS, before routing, is given in the following table.

================================================ =====================
Pair                                             Budget at SS
================================================ =====================
Registers of one leaf or one gate                7 ps
Gated against free registers, mean               13 ps (half a buffer)
Bank against its input registers                 one buffer level early
Bank output registers against their bank         gate and its net, below
                                                 the bank's clock-to-output
Rotation stage against output registers, mean    13 ps
Partition registers against free registers, mean 13 ps
clk_lite registers against clk_core's, mean      13 ps
Any register, tree stage against global route    25 ps
================================================ =====================

A bank is clocked by a buffer of its own, driven from four buffer levels
above its nearest register's leaf, so it is clocked ahead of the registers
that feed it. Its 50 ps input hold time then needs fewer hold buffers. The
bank buffers that share a parent net are fed through a feed buffer for each
group of at most four banks, at the group's centre, since the eight bank
buffers on one parent net (150 um wide) took 291 ps of slew at SS in run
21 and clocked their sibling leaf 94 ps late. The bank's buffer drives the
bank's clock pin through a buffer beside the pin, and the bank's output
gates through buffers of their own, each at the centre of a cluster of at
most six gates within 30 um, so that no clock net runs the 50 to 90 um from
the bank's pin to the gates by the gather (280 to 359 ps of slew at SS in
run 21). The bank and its output registers so share their clock path to
the bank's buffer, and the registers follow the bank by one buffer, the
gate's delay and their nets. That lag must stay below the bank's
clock-to-output (218 ps in its view) less the registers' hold time. In
trial t22b (run 22's record) the output registers came 49 ps after the free
registers' mean at the tree stage, against 102 ps in run 21.

After the tree, a leaf net whose pins span more than 45 um (half-perimeter)
is split: its loads are halved along the longer side until each part fits,
the leaf's buffer moves to the centre of the first part, and each other
part gets a buffer of the same cell at its centre, driven from the leaf
buffer's input net, so that every register keeps its number of buffer
levels. Run 21 had nine leaf nets over 50 um, whose far
registers set its clock slew at TT (77.9 ps on a 57 um leaf).

Then each tree buffer whose loads are all buffers is meant to move to the
mean of its loads' positions where that lies more than 20 um away, level
by level from the leaves up, the designed trunk excepted. On run 22's tree
one level-4 buffer stood 98 um from the middle of its 18 loads, and the
bank buffers 45 to 84 um from their pin and gate buffers. As run in run
23, the pattern that excepts the trunk (names containing ``_trunk_``) also
excepted the tree builder's buffers and the feed buffers, which carry the
trunk net's name, so only the eight bank buffers moved. With every tree
buffer moved (trial t29) the global route read worse (setup -75.7 ps and
100 clock pins more than 25 ps from the tree, against -69.0 ps and 19),
so the flow keeps the exception as run 23 ran it. The clock nets above the last
buffer level are routed on M6 and M7, whose global-route capacity is
adjusted by 0.1 rather than the platform's 0.25. With both,
19 of 13,890 register clock pins came more than 25 ps from the tree's
estimate at run 23's global route, the worst 31.1 ps (run 22: 1,803, the
worst 78.2 ps); the mean difference is +13.9 ps.

The rotation stage (``rrow_data``) captures from the output registers, and
its paths onward to the repeater had 477 ps of setup slack at the global
route, so it is clocked with the output registers' mean instead of the free
registers'. Each leaf net that clocks some of its registers drives them
through a chain of BUFx12 of its own, about 25 ps a buffer at SS, placed at
their centroid; the chain's length is set in two passes from the measured
arrivals. The header register ``act_header``, whose only load is the rotation
stage, is clocked the same way, because its one-gate path into the stage
otherwise drew a delay cell onto the stage's data pins from the hold
repair, where the output registers' paths pass too. The fill unit's writes
reach the banks from registers of the same tree.

9.3 Partitions and clk_lite
---------------------------

Each partition's clock pin gets a buffer beside it, fed from the trunk or
branch net whose buffer stands nearest the pin. The partition's registers
are clocked the mean arrival of its slow view after the pin. Buffers ahead
of the tree's root delay the whole top by the largest lateness of the four
partitions, and the others get buffers ahead of their feeds. ``clk_lite``
reaches its port with ``clk_core``'s edges aligned, so its tree of 96
registers gets buffers in series from the port until its registers' mean is
within 13 ps of ``clk_core``'s. The two trees share no cell, so paths
between them carry the derate spread of both whole trees. The partition's
own tree is driven by a buffer at its clock port.

The SDC holds every pin of a clock path to 60 ps of slew at every corner,
the inputs of the tree's own buffers among them. The tree builder stops its
H-tree at 15 leaf buffers a net, and the routed wire of such a net reaches
them all from the tap where its buffer stands. After the tree, each clock
net whose slowest load pin reads more than 38 ps on the tree's wire
estimate at SS is split once: its loads are parted into two clusters, the
driver keeps the one nearer to it, and a buffer of the driver's cell drives
the other from its centroid, fed from the driver's input net, so that every
register keeps its number of buffer levels (``flow/clock_split.tcl``). A
net driven by a clock gate, or whose driver hangs on a gate's net, is left,
since a copy there would load the gate. The global route detours some
clock nets between the window banks, so after it each clock net whose
slowest load reads over 52 ps on the global routes is split the same way,
and hold is repaired again (``flow/wrf_filter/grt_post.tcl``).

9.4 Derates Between the Levels
------------------------------

The partition's timing views are written without the grade's derates. At
the top, the constraints derate the partition's clock-to-output and clock
tree path arcs as they derate the top's own cells, so those arcs carry the
aging and OCV derates once. A setup or hold arc takes no derate, and the
partition's arcs hold its own clock insertion, so the top's constraints add
the derate on that insertion as clock uncertainty at each partition's clock
pin. The following table gives the extra uncertainty, from the largest
insertion of the partition's views and 30 ps of input logic.

====== ============= =========== ===========
Corner Insertion     Setup extra Hold extra
====== ============= =========== ===========
SS     330 ps        19 ps       31 ps
TT     245 ps        14 ps       14 ps
FF     200 ps        11 ps       17 ps
====== ============= =========== ===========

10. Verification
================

10.1 Reference model and test cases
----------------------------------

The reference model in ``model/`` computes the unit's output bit-exactly from
the interface specification and writes the test cases into ``tests/cases/``.
Each case is a folder with the files below, read by the testbench with
``$readmemh``.

=============== ===================================================================
File            Content
=============== ===================================================================
count.hex       Four 32-bit words: register writes, descriptors, expected rows,
                AXI4 error addresses
config.hex      One register write a line: ``{addr[11:0], data[31:0]}``
memory.hex      Memory image, 128-bit words at word address ``byte address >> 4``,
                with ``@`` address lines; the image covers byte addresses below
                2^20
desc.hex        One descriptor a line: ``{3'b0, barrier, desc[255:0]}``
expect.hex      One row a line: ``{2'b0, error, last, tag[7:0], data[127:0]}``
axi_error.hex   Word addresses whose first read returns SLVERR
errors.hex      Expected final ERR_SLOT, ERR_SHEAR and ERR_AXI
=============== ===================================================================

Every file begins with one ``//`` comment line. The hex digit widths are 8,
11, 32, 65, 35, 8 and 8 for the files in the order of the table, and
``config.hex`` writes the slot registers, then SLOT_VALID. A descriptor with
``barrier`` set is sent only after every row before it has left on
``pred_``. Each word listed in ``axi_error.hex`` answers SLVERR on its first
read only, so the final ERR_AXI equals the number of listed words. A case that injects an AXI4 error lets only one block in
a barrier group use the line with the error, so the flagged blocks do not
depend on timing.

10.2 Sustained workload
----------------------

The sustained workload is two adjacent 64 x 64 luma superblocks, at luma
(64, 64) and (128, 64), and their 4:2:0 chroma, inside a 320 x 160 frame in
slot 0, under one global warp with a zoom of 1.02 and a rotation of 0.5
degrees about (160, 80), that is ``mat`` = (-162640, -197920, 66844, -583,
583, 66844). Every block is single-reference, and its tag is its index. Within each superblock the 16 x
16 luma areas are taken in raster order, each giving its four luma blocks in
raster order, then one Cb and one Cr block, for 192 blocks in all. The
memory holds ``axi_arready`` high and gives each burst's beats one per
cycle, in request order, from 40 ``clk_fabric`` cycles after its address
handshake, and ``pred_ready`` is held high. The figure ``samples_per_kcycle`` is
64 samples per block times the number of blocks, times 1000, over the
``clk_core`` cycles from the first descriptor accepted to the last row
returned. The requirement is at least 2036.

11. RTL Freeze and Outline
==========================

11.1 Freeze
-----------

The RTL is frozen at commit ``2dd10df``, the first whose RTL holds every
change that the first full pass called for (the second review's cases and
the registered ``axi_rready``). After freeze an RTL change needs a reason
from a report, a review or a failing test, named in its commit.

11.2 Outline from the measured areas
------------------------------------

The partition's area is measured on its globally routed database of the
first full pass, whose cells are those of the final database, since
detailed routing and fill add none that count. The following table derives
the outline from it at the 53% utilization of the final database.

======================================== ==============
Item                                     Value
======================================== ==============
Standard cells, taps aside               5,502.5 um2 (36,097 cells)
Window buffers                           3,112.2 um2
Tap cells                                66 um2
Total on the final database              8,680.7 um2
Core at 53%                              16,379 um2
======================================== ==============

The die was first kept near 1.6:1 with the band of 95.04 um, which the
banks' height of 84 um sets, and the channels of 12 um between the
partitions. For
a partition core of width ``w`` and height ``h``, the die is
``2(w + 1.08) + 14.16`` wide and ``2(h + 2.16) + 97.2`` high, so a ratio of
1.6 gives ``w = 1.6 h + 73.06``. With ``w h`` = 16,379 um2 the core height
is 80.9 um, rounded up to 300 rows. The following table gives the outline.

======================================== ==============
Item                                     Size (um)
======================================== ==============
Partition core                           202.23 x 81.00
Partition, with margins of 0.54 and 1.08 203.31 x 83.16
Gap between the partition columns        12.0
Band height                              95.04
Die                                      420.78 x 263.52
Die area                                 110,884 um2
Aspect ratio                             1.597
======================================== ==============

That band left 5.5 um of rows above and below the banks, where only M2, M4
and M6 run east to west (over a bank only M6), and at the frozen outline
the top's global routing overflowed by 1 or 2 horizontal tracks an edge
above and below the west bank group (run 14). From run 14 the band is
103.68 um (384 rows, 9.8 um above and below the banks), which changes the
die and leaves the partition as it is:

======================================== ==============
Item                                     Size (um)
======================================== ==============
Band height, from run 14                 103.68
Die, from run 14                         420.78 x 272.16
Die area, from run 14                    114,519 um2
Aspect ratio, from run 14                1.546
======================================== ==============

The window buffers (33.25 x 46.8 um) and the banks (16.72 x 84 um) fit this
outline as they fit the first one. The builds of the first full pass used
the outline of section 8 (die 434.6 x 271.6 um), derived from the first
synthesis. The builds from run 11 on use this outline, with the taller
band from run 14, which then joins the limits as the goal on
``die_area_um2``.
