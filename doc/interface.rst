.. ----------------------------------------------------------------------------
.. interface.rst  Ports, registers and formats of Meerkat-WRF
.. ----------------------------------------------------------------------------

=====================================
Meerkat-WRF Interface Specification
=====================================

1. Overview
===========

Meerkat-WRF accepts one 256-bit descriptor per warped 8x8 block on the
``desc_`` port, fetches the block's source footprint from a reference frame in
memory through its tile cache and the ``axi_`` read port, and returns the
prediction as eight rows of eight 16-bit samples on the ``pred_`` port, in
descriptor order. Software configures the reference slots and reads the error
counters over the ``lite_`` port. The arithmetic is that of the block warp
process of the AV1 Bitstream and Decoding Process Specification (sections
7.11.3.5 and 7.11.3.6) for 10-bit samples and 4:2:0 subsampling.

All signals are active high unless the name ends in ``_n``. Every valid/ready
port follows the AXI rule: a transfer happens on a rising clock edge where
both are high, and a source keeps its payload stable while valid is high and
ready is low.

2. Top-Level Ports
==================

2.1 Clocks, resets and test
---------------------------

The block has three clocks, each with its own asynchronous active-low reset.
The following table lists them with the test inputs.

============== ===== ============ =================================================
Port           Dir   Width        Description
============== ===== ============ =================================================
clk_core       in    1            Core clock, 1.1 GHz
clk_lite       in    1            AXI4-Lite clock, 550 MHz, ``clk_core`` divided by
                                  two outside the block, rising edges aligned
clk_fabric     in    1            Memory fabric clock, 800 MHz, asynchronous, any
                                  ratio to ``clk_core``
rst_core_n     in    1            Core reset
rst_lite_n     in    1            AXI4-Lite protocol reset
rst_fabric_n   in    1            Fabric reset
scan_en        in    1            Scan shift enable
test_mode      in    1            Test mode, bypasses the reset synchronizers
scan_in        in    32           Scan chain inputs
scan_out       out   32           Scan chain outputs
============== ===== ============ =================================================

Each reset input is taken into its own domain and into every domain that it
talks to by a synchronizer of four flops. The first two are cleared
asynchronously by the input, and the last two retime their output, so the
reset seen by the logic of a domain changes only at edges of that domain's
clock. A reset takes effect at the second or third rising edge of the clock
after the input falls, and ends at the fourth or fifth edge after it rises
(section 9). At power-on every reset input is held low for at least six
cycles of its own clock while the clocks run. In test mode the synchronizers
are bypassed.

The scan chains are allocated as follows: chains 6N to 6N+5 belong to
partition ``u_filterN`` (N = 0 to 3), chains 24 to 29 to the top's ``clk_core``
registers, chain 30 to ``clk_lite`` and chain 31 to ``clk_fabric``. Every
chain stays in one clock domain.

2.2 Descriptor port
-------------------

The descriptor port is a valid/ready input in ``clk_core``.

============== ===== ============ =================================================
Port           Dir   Width        Description
============== ===== ============ =================================================
desc_valid     in    1            Descriptor valid
desc_ready     out   1            Descriptor accepted on this edge if valid
desc_data      in    256          Descriptor, section 4
============== ===== ============ =================================================

The unit accepts at most one descriptor every 16 cycles. ``desc_ready`` is
low during a core reset, during a cache flush and while the unit is full.

2.3 Prediction port
-------------------

The prediction port is a valid/ready output in ``clk_core``. A block leaves as
eight beats, one row each, top row first.

============== ===== ============ =================================================
Port           Dir   Width        Description
============== ===== ============ =================================================
pred_valid     out   1            Row valid
pred_ready     in    1            Row accepted on this edge if valid
pred_data      out   128          Eight 16-bit samples, column c in bits
                                  16c+15 to 16c, column 0 leftmost
pred_last      out   1            Last row (row 7) of the block
pred_tag       out   8            The descriptor's tag, on every row
pred_error     out   1            The block has an error (section 8), on every row
============== ===== ============ =================================================

2.4 AXI4 read master
--------------------

The AXI4 read master runs in ``clk_fabric`` and fetches cache lines. It has
no write channels.

============== ===== ============ =================================================
Port           Dir   Width        Description
============== ===== ============ =================================================
axi_arid       out   4            Fetch ID
axi_araddr     out   40           Byte address, 64-byte aligned
axi_arlen      out   8            Always 3 (four beats)
axi_arsize     out   3            Always 4 (16 bytes)
axi_arburst    out   2            Always 1 (INCR)
axi_arvalid    out   1            Request valid
axi_arready    in    1            Request accepted
axi_rid        in    4            Response ID
axi_rdata      in    128          Read data, one row segment
axi_rresp      in    2            Response, bit 1 set for SLVERR and DECERR
axi_rlast      in    1            Last beat of the burst
axi_rvalid     in    1            Read data valid
axi_rready     out   1            Read data accepted
============== ===== ============ =================================================

Each burst reads one row of one cache line, that is four adjacent 16-byte
segments. A line is requested as four bursts, its rows in order. At most 32
bursts are outstanding. A burst counts as outstanding from the cycle in which
its address is offered on ``axi_arvalid`` until its fourth beat is taken.
Every request carries the current fetch ID, so responses return in order.

The fetch ID tells the bursts issued since the last fabric reset from those
issued before it, because the memory and the interconnect need not be reset
with ``rst_fabric_n``. The ID is cleared while the core and fabric resets are
both in effect in ``clk_fabric``, so it is 0 after power-on. Any other fabric
reset advances it by one, modulo 16, and a core reset alone leaves it
unchanged. A reset is in effect in a domain for the times given in section
9, so a fabric reset that starts less than three cycles of ``clk_fabric``
after a core reset ends can still overlap it in this sense.

A beat whose ``axi_rid`` differs from the current fetch ID belongs to a burst
issued before a fabric reset. It is accepted under the same ``axi_rready``
rule as any other beat and discarded. It is never written into the cache,
counted or flagged. Of the beats of the current ID, the master expects
``axi_rlast`` on every fourth beat and takes a beat that breaks this rule as
an error beat. A burst dropped by a fabric reset must return before 15
further fabric resets, or its beats are taken for those of a new burst. For
the same reason, a reset of both domains together is taken to reset the
memory and the interconnect as well, as at power-on.

2.5 AXI4-Lite slave
-------------------

The AXI4-Lite slave runs in ``clk_lite`` and gives access to the registers of
section 7. The protection signals are not implemented.

============== ===== ============ =================================================
Port           Dir   Width        Description
============== ===== ============ =================================================
lite_awaddr    in    12           Write address
lite_awvalid   in    1            Write address valid
lite_awready   out   1            Write address ready
lite_wdata     in    32           Write data
lite_wstrb     in    4            Write byte strobes
lite_wvalid    in    1            Write data valid
lite_wready    out   1            Write data ready
lite_bresp     out   2            Write response, OKAY or SLVERR
lite_bvalid    out   1            Write response valid
lite_bready    in    1            Write response ready
lite_araddr    in    12           Read address
lite_arvalid   in    1            Read address valid
lite_arready   out   1            Read address ready
lite_rdata     out   32           Read data
lite_rresp     out   2            Read response, OKAY or SLVERR
lite_rvalid    out   1            Read data valid
lite_rready    in    1            Read data ready
lite_irq       out   1            Interrupt, level, in ``clk_lite``
============== ===== ============ =================================================

The slave handles one access at a time. A write is accepted when both
``lite_awvalid`` and ``lite_wvalid`` are high, and ``lite_awready`` and
``lite_wready`` rise together. When a read and a write are both waiting in
the same cycle, the write is taken first. Addresses are byte addresses of
32-bit registers. Bits 1 to 0 of the address are ignored.

3. Memory Layout of a Reference Frame
=====================================

A reference plane is stored as rows of 16-byte segments. Segment ``g`` of row
``y`` holds samples ``12g`` to ``12g + 11`` of that row and lies at byte
address ``BASE + y * PITCH + 16g``. Sample ``12g + k`` is in bits ``10k + 9``
to ``10k`` of the segment, and bits 127 to 120 are not used.

The tile cache fetches whole lines of four rows and four segments (48
samples), so a frame buffer must satisfy the following rules. Memory beyond
the plane that they cover is read but never used.

* ``BASE`` is a multiple of 64 bytes.
* ``PITCH`` is a multiple of 64 bytes and at least ``64 * ceil(W / 48)``
  for a plane ``W`` samples wide.
* The buffer holds ``4 * ceil(H / 4)`` rows for a plane ``H`` rows high.

Plane 0 (Y) is ``WIDTH`` by ``HEIGHT`` samples. Planes 1 (Cb) and 2 (Cr) are
``(WIDTH + 1) >> 1`` by ``(HEIGHT + 1) >> 1`` samples.

4. Descriptor
=============

4.1 Layout
----------

The descriptor fields are given in the following table. Signed fields are
two's complement. The affine parameters are ``mat[0]`` to ``mat[5]`` of AV1's
warped motion model, with 16 fractional bits.

========== ============ ================================================
Bits       Field        Description
========== ============ ================================================
15:0       pos_x        Column of the block's top-left sample in the plane,
                        unsigned, at most the plane's last column
31:16      pos_y        Row of the block's top-left sample in the plane,
                        unsigned, at most the plane's last row
33:32      plane        0 Y, 1 Cb, 2 Cr, 3 invalid (slot error)
36:34      slot         Reference slot, 0 to 7
37         compound     1 for a compound block (section 5.4)
39:38      reserved     Ignored
47:40      tag          Returned on ``pred_tag``
63:48      reserved     Ignored
95:64      mat0         Horizontal translation, signed
127:96     mat1         Vertical translation, signed
159:128    mat2         Signed
191:160    mat3         Signed
223:192    mat4         Signed
255:224    mat5         Signed
========== ============ ================================================

4.2 Supported range
-------------------

The supported parameter range is that of AV1's local and global warp models.
A descriptor outside it is a shear error (section 8).

========================= =========================================
Parameter                 Supported range
========================= =========================================
mat2, mat5                57345 to 73727 (1.0 +- 0.125, exclusive)
mat3, mat4                -8191 to 8191
mat0, mat1                -8388608 to 8388607
========================= =========================================

Within this range the shear is valid when the setup of section 5.1 gives
``4 * |alpha| + 7 * |beta| < 65536`` and ``4 * |gamma| + 4 * |delta| <
65536``. Any other descriptor is a shear error.

5. Arithmetic
=============

5.1 Shear setup
---------------

The shear terms are those of the setup shear process (AV1 specification,
section 7.11.3.6), with the ``Div_Lut`` table of 257 entries of the resolve
divisor process (section 7.11.3.7, ``DIV_LUT_BITS`` = 8,
``DIV_LUT_PREC_BITS`` = 14). ``Round2(x, n)`` is
``(x + 2^(n-1)) >> n`` with an arithmetic shift, and ``Round2Signed(x, n)``
is ``Round2(x, n)`` for ``x >= 0`` and ``-Round2(-x, n)`` otherwise.

::

    alpha0 = Clip3(-32768, 32767, mat2 - 65536)
    beta0  = Clip3(-32768, 32767, mat3)
    (divShift, divFactor) = resolve_divisor(mat2)
    gamma0 = Clip3(-32768, 32767, Round2Signed((mat4 << 16) * divFactor, divShift))
    delta0 = Clip3(-32768, 32767,
                   mat5 - Round2Signed(mat3 * mat4 * divFactor, divShift) - 65536)
    alpha  = Round2Signed(alpha0, 6) << 6     (beta, gamma, delta alike)

In the supported range ``mat2`` lies between 2^15 and 2^17, so ``divShift``
is 29 or 30.

5.2 Projection
--------------

The block is projected at its center. ``subX`` and ``subY`` are 0 for plane
0 and 1 for planes 1 and 2.

::

    srcX = (pos_x + 4) << subX
    srcY = (pos_y + 4) << subY
    dstX = mat2 * srcX + mat3 * srcY + mat0
    dstY = mat4 * srcX + mat5 * srcY + mat1
    x4 = dstX >> subX          ix4 = x4 >> 16          sx4 = x4 & 0xFFFF
    y4 = dstY >> subY          iy4 = y4 >> 16          sy4 = y4 & 0xFFFF

5.3 Footprint
-------------

The footprint is 15 rows of 24 samples. With ``lastX`` and ``lastY`` the
plane's last column and row, footprint row ``r`` (0 to 14) is plane row
``Clip3(0, lastY, iy4 - 7 + r)``, and its sample ``k`` (0 to 23) is at column
``Clip3(0, lastX, ix4 - 7 + k)``. This repeats the edge samples of the plane
as AV1 does. The filters read samples 0 to 14 of each row, which are AV1's
fixed window of columns ``ix4 - 7`` to ``ix4 + 7``.

5.4 Filters
-----------

Both passes index AV1's normative warp filter table ``Warped_Filters`` (193
phases of eight taps; AV1 specification, section 7.11.3.5) with
``Round2(s, 10) + 64``, which lies between 0 and 192 in the supported range.
``F(o, t)`` is tap ``t`` of phase ``o``, and ``win(r, k)`` is sample ``k`` of
footprint row ``r``.

The horizontal pass makes 15 rows of eight intermediate values, for
``r`` = 0 to 14 and ``c`` = 0 to 7:

::

    sx = sx4 + alpha * (c - 4) + beta * (r - 7)
    o  = Round2(sx, 10) + 64
    h(r, c) = Round2(sum over t = 0..7 of F(o, t) * win(r, c + t), 3)

Every ``h(r, c)`` fits in 16 bits, signed. The vertical pass makes the eight
rows of the block, for ``r`` = 0 to 7 and ``c`` = 0 to 7:

::

    sy = sy4 + gamma * (c - 4) + delta * (r - 4)
    o  = Round2(sy, 10) + 64
    v  = sum over t = 0..7 of F(o, t) * h(r + t, c)
    pred(r, c) = Round2(v, 7) + 24576                  compound block
    pred(r, c) = Clip3(0, 1023, Round2(v, 11))         single-reference block

A compound block's samples are left unclipped for the blend. Round2(v, 7)
lies between -16434 and 32802 for 10-bit input, so it carries an offset of
24576 (2^14 + 2^13), which keeps every value in 16 bits unsigned (8142 to
57378). The blend removes the offset. A single-reference block's samples are
10-bit values in the low bits, with bits 15 to 10 zero.

6. Tile Cache and Ordering
==========================

The tile cache holds 128 lines of four rows by 48 samples in eight banks,
organized as 32 sets of four ways. A line is identified by its slot, plane,
line column ``lx = floor(x / 48)`` and line row ``ly = floor(y / 4)``. Its set
is ``{ly[2:0], lx[1:0]}``. The organization is described in the design
plan. At the ports it shows only in the AXI4 traffic and in throughput, with
the following rules.

* A descriptor is checked and looked up in the order of arrival, and blocks
  leave in that order.
* A block fetches every line under its 15 footprint rows and 24 footprint
  columns (``ix4 - 7`` to ``ix4 + 16``), each clipped to the plane.
* A line that a queued block refers to is not replaced. A line is fetched at
  most once while it is valid or being fetched, so blocks that share a line
  share its fetch.
* The choice of victim way is free within a set and is not specified.
* A line any of whose beats is an error beat is left invalid. Every block
  that waited for that fetch is flagged (section 8), and the next block that
  needs the line fetches it again. The time from a descriptor's accept to its
  lookup is not fixed, so a block accepted while the fetch is in flight is
  either flagged or fetches the line again.
* The cache is not coherent with memory. After software changes a frame
  that a slot refers to, or a slot's registers, it must flush the cache
  (``CTRL.FLUSH``) before it sends descriptors that use the slot.
* A descriptor uses the slot registers as they are when it is accepted. A
  register write whose AXI4-Lite write handshake completes on an earlier
  ``clk_core`` edge than the accept affects it, and one that completes on the
  same edge or later does not.

Requests can meet on one resource in the following places. Each has a fixed
outcome.

======================================== ==========================================
Requests                                 Outcome
======================================== ==========================================
Fill write and gather read at one bank   The gather read goes first, and the fill
                                         write waits a cycle. A read never hits a
                                         line that is being filled.
Window buffer write and read             The write goes first, and the horizontal
                                         filter reads on the next free cycle.
Register write and read in one cycle     The write goes first.
Register access and flush                A flush does not block register access.
Two blocks missing on one line           One fetch, both blocks wait for it.
======================================== ==========================================

7. Registers
============

7.1 Register map
----------------

The registers are 32 bits wide. Unused bits read as 0 and are ignored on
write. An address not in the map reads as 0, ignores writes and answers
OKAY. Byte strobes are honoured on every writable register.

========= ================ ====== =========== =========================================
Offset    Name             Access Reset       Description
========= ================ ====== =========== =========================================
0x000     ID               RO     0x57524631  Identification
0x004     CTRL             RW     0           Bit 0 FLUSH, section 7.2
0x008     STATUS           RO     1           Bit 0 IDLE, bit 1 FLUSH_BUSY
0x00C     IRQ_STATUS       W1C    0           Bit 0 SLOT_ERR, bit 1 SHEAR_ERR,
                                              bit 2 AXI_ERR
0x010     IRQ_ENABLE       RW     0           Bits 2:0, as IRQ_STATUS
0x014     ERR_SLOT         RC     0           Slot errors, bits 15:0
0x018     ERR_SHEAR        RC     0           Shear errors, bits 15:0
0x01C     ERR_AXI          RC     0           AXI4 error beats, bits 15:0
0x020     SLOT_VALID       RW     0           Bit s set when slot s is configured
0x024     BLOCK_COUNT      RO     0           Blocks returned on ``pred_``, counted
                                              when a block's last row is
                                              transferred, wraps
0x100+32s BASE_Y_LO        RW     0           Slot s, plane 0 address, bits 31:6
                                              in 31:6, bits 5:0 ignored
0x104+32s BASE_Y_HI        RW     0           Slot s, plane 0 address, bits 39:32 in 7:0
0x108+32s BASE_CB_LO       RW     0           Slot s, plane 1 address, bits 31:6
0x10C+32s BASE_CB_HI       RW     0           Slot s, plane 1 address, bits 39:32 in 7:0
0x110+32s BASE_CR_LO       RW     0           Slot s, plane 2 address, bits 31:6
0x114+32s BASE_CR_HI       RW     0           Slot s, plane 2 address, bits 39:32 in 7:0
0x118+32s PITCH            RW     0           Bits 15:6 luma pitch, bits 31:22 chroma
                                              pitch, in bytes
0x11C+32s SIZE             RW     0           Bits 15:0 luma width, bits 31:16 luma
                                              height, in samples
========= ================ ====== =========== =========================================

The error counters saturate at 0xFFFF. A read does not clear a counter. A
write clears the bytes that it strobes (RC above), and an error in the same
cycle counts after the clear. IRQ_STATUS bits are set by each error of their
kind and cleared by writing 1, and an error in the same cycle as the write
leaves its bit set. CTRL.FLUSH is requested only by a write with
``lite_wstrb[0]`` and bit 0 set. ``lite_irq`` is high while any bit of IRQ_STATUS is set with
its IRQ_ENABLE bit, and follows them within four cycles of ``clk_lite``.
STATUS.IDLE is 1 when every accepted descriptor has left
on ``pred_`` and no fill is outstanding. Bursts that a core reset leaves to
be drained are not fills.

7.2 Cache flush
---------------

Writing 1 to CTRL.FLUSH requests a flush. ``desc_ready`` is low from the
second ``clk_core`` edge after the write's handshake until the flush is done.
The flush waits until every descriptor accepted before it has been looked
up, no queued block refers to a line and no fill is outstanding, then
invalidates every line, and CTRL.FLUSH and STATUS.FLUSH_BUSY read as 1 until
then.

8. Errors
=========

Three kinds of error are detected. Each is counted in its register and sets
its IRQ_STATUS bit. A slot or shear error is counted after its descriptor is
accepted and before its block's first row leaves.

=========== ============================================================== =============
Error       Condition                                                      Counter
=========== ============================================================== =============
Slot        ``plane`` is 3, the slot's SLOT_VALID bit is 0, or its width   ERR_SLOT
            or height is 0. Checked first.
Shear       A parameter outside the range of section 4.2, or the setup     ERR_SHEAR
            of section 5.1 gives an invalid shear
AXI4        A beat of the current fetch ID (section 2.4) with              ERR_AXI,
            ``axi_rresp[1]`` set or a misplaced ``axi_rlast``              per beat
=========== ============================================================== =============

A block with a slot or shear error fetches nothing. A block that waited for
a fetch with an AXI4 error beat is flagged with that error. Every block with
an error still leaves as eight rows, in its place in the order, with
``pred_error`` high and every sample 0.

9. Resets
=========

No port accepts a transfer while the logic behind it is in reset. A reset is
in effect in a domain from the second or third rising edge of the domain's
clock after the reset input falls, and the domain's ports work as before
until then. On ``pred_`` a row can still be transferred on the next edge. The
following table gives the effect of each reset asserted alone.

============== ================================================================
Reset          Effect
============== ================================================================
rst_core_n     Footprint, tags, gather, merge, registers and partitions return
               to reset, and the blocks in flight are lost. ``desc_ready``,
               ``lite_awready``, ``lite_arready`` and ``pred_valid`` are low.
               A register access that was accepted and not yet answered is
               answered with SLVERR, and so is one that the AXI4-Lite port
               accepts after the reset is in effect in ``clk_core`` and before
               it is in effect in ``clk_lite``. Both halves of each core/fabric FIFO are
               cleared. The fabric side keeps its count of outstanding bursts
               and the fetch ID, accepts and discards the read data of those
               bursts, and issues no request until the count is zero and the
               core side is out of reset. An address already offered on
               ``axi_arvalid`` stays valid, with the same address, until
               ``axi_arready``, and is one of the bursts drained.
rst_lite_n     Only the AXI4-Lite protocol logic resets. The core half of the
               register handshake makes no access while the reset holds it and
               answers each access that reaches it with SLVERR, so no access
               is made twice or falsely. An access taken before the reset
               takes effect and not yet answered is made once or not at all,
               and gets no response. Registers and traffic are kept. All
               ``lite_`` outputs are low during the reset.
rst_fabric_n   The fabric side drops its outstanding bursts and advances the
               fetch ID, and both halves of each core/fabric FIFO are cleared.
               Beats of the dropped bursts that return during or after the
               reset are accepted and discarded (section 2.4). The core side
               keeps the fabric port closed until the fabric side is released,
               returns every line that is queued for a fetch or in flight to
               miss, and requests it again, so every block completes with
               correct data. ``axi_arvalid`` and ``axi_rready`` are low during
               the reset.
============== ================================================================

The reset input passes through the four flops of its synchronizer, so the
logic of a domain leaves reset at the fourth or fifth rising edge of its
clock after the input rises. It is the fourth whenever no flop of the
synchronizer goes metastable, as in a simulation. The ports then accept
transfers on the following edges, counted from the input's rise.

============== ===================== ========================
Port           First transfer, edge  In simulation
============== ===================== ========================
``desc_``      5 or 6                5
``lite_``      6 or 7                6
============== ===================== ========================

The AXI4-Lite slave takes one edge more, because it loads its state from
the waiting address first. A source may hold its valid high through the
reset and its release. The first fill request after ``rst_fabric_n`` is
released follows within 256 cycles of ``clk_fabric``. The memory and the
interconnect need not be reset with ``rst_fabric_n``, and may return the
dropped bursts at any time.

10. Throughput
==============

With every line of a footprint in the cache, the unit delivers one block
every 16 cycles of ``clk_core`` (4.4 Gsamples/s at 1.1 GHz). The required
rate is 2036 samples per 1000 cycles, the rate of three 3840 x 2160 4:2:0
streams at 60 frames/s. The sustained workload that measures it is defined in
the design plan, section 10.
