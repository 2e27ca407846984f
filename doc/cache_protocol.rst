.. ----------------------------------------------------------------------------
.. cache_protocol.rst  Fill, replacement and replay protocol of the tile cache
.. ----------------------------------------------------------------------------

==========================================
Meerkat-WRF Tile Cache Protocol
==========================================

1. Design
=========

The tile cache is run by two units. ``wrf_tags`` in ``clk_core`` holds the
tags and the state of all 128 lines, looks up every block of the footprint
unit, counts the references of queued blocks to each line, and asks for the
lines that miss. ``wrf_fill`` takes those requests, reads each line over the
AXI4 port in ``clk_fabric``, writes the beats into the banks through the
gather, and reports the end of each line. The two clock domains meet only in
two asynchronous FIFOs inside ``wrf_fill``, one for requests and one for
read data.

A line is written only while no queued block refers to it, and a block is
offered to the gather only after all its lookups are done. The gather starts
a block once each of its lines is filled or failed, so a block reads only
lines that were filled for its own keys. The protocol was checked in two
Murphi models (section 7), first before the tag and fill RTL was written
and again after the lookup pipeline was cut for timing.

2. Normal Operation
===================

2.1 Lookup
----------

A block record is prepared in eleven stages (clip, segment range by a
division by three two bits at a time, row offset two pitch bits a stage,
and the address of its first line), one block at a time. A prepared block becomes the lookup job once the block
before it has been queued. The job walks its line map in the order of entry
``e = 2j + i`` and each line passes the following stages.

====== =============================================================================
Stage  Step
====== =============================================================================
Walk   Key ``{slot, plane, lx[10:2], ly[13:3]}`` and set ``{ly[2:0], lx[1:0]}`` formed
       and written into a buffer of two entries
1      Tags of the four ways read with the one-hot set, which is held in a register
       of its own
2      Tags compared, line state and reference counts of the set read live, hit or
       victim chosen. The lookup waits here when it misses and no way can be replaced,
       or when the fill request register would not be free.
3      Reference count incremented, and for a miss the tag written, the line made
       pending and the fill request started. The line index enters the line map, and
       the block is queued with its last line.
====== =============================================================================

Because the next job is loaded only after the block before it is queued,
and the lines of one block lie in different sets, two lookups in the
pipeline never use the same set, and no bypass or stall between them is
needed. A block of ten lines that all hit takes 14 cycles from one job to
the next.

Stage 3 applies the decision of stage 2 one cycle late. In that cycle a hit
line may only go from pending to filled or failed, and a line that was
pending keeps its references for at least three more cycles (take, release
register, release pipeline), so it cannot become invalid before the
increment.

2.2 Line states
---------------

Each line is in one of four states, kept as two bits. ``line_ready`` and
``line_error`` are decoded from them.

========= ===== ===== ===================================================================
State     done  live  Meaning
========= ===== ===== ===================================================================
invalid   0     0     No data. Can be chosen as victim.
pending   0     1     Fetch requested or in flight. Always referenced. Hits.
ready     1     1     Filled without error. Hits. Can be chosen as victim with no references.
failed    1     0     Last fetch had an error beat. Never hits. Stays failed while
                      referenced, then becomes invalid. Can be chosen as victim with no
                      references.
========= ===== ===== ===================================================================

``live`` marks the lines that can hit.

A failed line never hits, so the next block that needs its key misses and
fetches the key again into another way while the blocks that waited for the
failed fetch still hold the failed line.

2.3 Replacement
---------------

A miss takes an invalid or failed way without references first, by lowest
way number. Otherwise it takes the first unreferenced ready way at or after
a rotating pointer, which moves past each way so chosen. A pending line has
references and is never chosen. When no way of the set is free the lookup
waits in stage 2 until a release frees one. The blocks ahead of it hold the
references and do not depend on it, so the wait ends.

2.4 Block counters and references
---------------------------------

Two counters bound the blocks that can hold references, so that a
reference count of four bits never overflows.

============== ======= ==========================================================
Counter        Limit   Counts
============== ======= ==========================================================
credits        8       Blocks accepted on ``fp_`` and not yet taken with ``q_take``
held           7       Blocks with lines taken and not yet released
============== ======= ==========================================================

``fp_ready`` is low while credits is 8, and ``q_valid`` is low for a head
block with lines while held is 7. A block with a slot or shear error has no
lines and is not counted as held. The gather returns a release only for
blocks with lines. A release with ``rel_used`` of zero is accepted and
ignored. Releases are applied one line per cycle, two cycles after they are
accepted, and the lookup increment and the release decrement of one line in
one cycle cancel.

2.5 Fill requests and completion
--------------------------------

An allocation in stage 3 loads ``fr_valid``, ``fr_line``, ``fr_addr`` and
``fr_pitch`` two cycles later, the address being row 0 of the block plus
four pitches per line row and one for the second column. Allocations are
therefore at least three cycles apart.

``wrf_fill`` keeps every accepted request in a ring of 16 entries until the
line completes, with four pointers.

============== =================================================================
Pointer        Advanced when
============== =================================================================
tail           a request is accepted on ``fr_``
sent           a request is written into the request FIFO
recv           the 16th beat of the line is taken from the data FIFO
done           the 16th beat has been written (``fd_valid`` one cycle later)
============== =================================================================

``fr_ready`` is low while the ring is full, and ``fill_busy`` is high while
it is not empty. The fabric side issues the four bursts of a line in row
order with at most 32 bursts outstanding and registers each beat before the
data FIFO, so ``axi_rready`` is high only while two entries are free. Beat
``b`` of row ``k`` is written to bank ``{set[0], b[1:0]}`` at word
``{set[4:1], way, k}``. ``fd_valid`` rises one cycle after the last write
is accepted on ``fw_``, and lines complete in request order.

2.6 Flush
---------

``flush_req`` is a one-cycle pulse. ``flush_busy`` is high from the
following cycle until every line has been made invalid. During that time
``fp_ready`` is low. The lines are invalidated in the first cycle in which
no block is accepted and not taken, no block is held and no release is in
progress. Because every pending line is referenced, no fill is outstanding
then.

3. Errors
=========

The fill unit marks a beat as an error beat when ``axi_rresp[1]`` is set,
``axi_rid`` is not 0, or ``axi_rlast`` does not match the fourth beat of
the burst. Each error beat taken into ``clk_core`` gives one
``ev_axi_error`` pulse, and ``fd_error`` is set when any of the 16 beats of
the line was an error beat. The line then becomes failed, and every block
that referred to it when the completion arrived sees it in error when the
gather starts it. The lookup that decides a hit on a pending line in the
cycle of an error completion counts as having waited for that fetch.

Beats dropped by a reset are not counted. A fetch that is cut short by a
fabric reset is repeated from its first beat, and its line takes the error
state of the repeated fetch only, although the error beats already taken
were counted.

4. Resets
=========

4.1 Reset structure
-------------------

``wrf_fill`` takes the core and fabric resets as released by their own
domain's synchronizer, and synchronizes each into the other domain with
``wrf_reset_sync``. Each half of both FIFOs, and the synchronizers of its
pointers, are held in reset while either reset is seen in that half's
domain. Assertion is asynchronous, so both halves are cleared at the next
edge of their own clock, before a pointer changed by the reset can be seen
across the crossing. Each half is released on its own and the two halves
work from pointers of zero.

4.2 Core reset alone
--------------------

The tag stage, the ring and the core halves are cleared. The fabric side
drops the line that it is issuing but keeps its count of outstanding
bursts. An address already offered on ``axi_arvalid`` stays valid until
``axi_arready``, as AXI4 requires, and counts as outstanding. While the core
reset is seen and until the count is zero, ``axi_rready`` is high, every
beat is dropped and no burst is issued. Requests written by the core side
after its release wait in the request FIFO until the drain ends.

4.3 Fabric reset alone
----------------------

The fabric side, its outstanding count and both FIFOs are cleared, and the
memory is taken to drop its outstanding bursts with the same reset. While
the fabric reset is seen in ``clk_core``, the ring's send and receive
pointers are set to its done pointer and the beat count is cleared, so
every line not completed is requested again from its first row when the
fabric side is released. No line completes during the reset. A bank write
already offered is finished, and its line is rewritten by the repeated
fetch. The tag stage sees nothing of a fabric reset. Its pending lines stay
pending and complete later, which at the ports is the behaviour that
section 9 of the interface specification gives for a fabric reset.

5. Interface Details
====================

The following details were left open by the plan and are fixed here.

============================ ======================================================================
Item                         Choice
============================ ======================================================================
``scan_en``                  Input of ``wrf_tags`` and ``wrf_fill``, the test enable of their clock
                             gates (``wrf_clock_gate``)
``rst_core_n``,              Inputs of ``wrf_fill``: each domain's reset as released by its own
``rst_fabric_n``             ``wrf_reset_sync``
``wrf_reset_sync`` ports     ``clk``, ``rst_in_n``, ``test_mode``, ``rst_out_n``
``wrf_sync`` ports           ``clk``, ``rst_n`` (synchronous, clears both stages), ``d``, ``q``,
                             parameter ``WIDTH``
``flush_req``                One-cycle pulse
Release of an error block    None. A release with ``rel_used`` of zero is ignored.
``fd_valid``                 One cycle after the line's last ``fw_`` transfer
============================ ======================================================================

6. Unit Tests
=============

``make cache-unit`` (``tests/unit/cache.mk``) lints both units with
Verilator and reads them with Yosys, then runs three benches. Each prints a
PASS line or stops with an error. Both checking benches were seen to fail
on a wrong expected value and on each of the RTL faults of section 8.

=================== ============================================================================
Bench               Checks
=================== ============================================================================
cache_tags_tb       Lookup against a reference of the line map and addresses, line contents at
                    take and release, one fetch per key, error flags against completion times,
                    flush, reference counts of 15, throughput, core reset and a descriptor in
                    the first cycle after it
cache_fill_tb       Bank contents and error flag of every line, completion order, error events,
                    AXI4 address rules, 32 bursts outstanding, core and fabric resets alone in
                    mid-traffic, fabric reset on a held last beat
cache_sync_tb       Two-stage latency, asynchronous assertion and test bypass of the reset
                    synchronizer
=================== ============================================================================

The results of the last run are given below.

=================== ============================================================================
Bench               Result
=================== ============================================================================
cache_tags_tb       1,817 blocks taken, 1,146 of them in random traffic, 64 blocks of ten hits in
                    879 cycles, 50 take-and-release collisions on one line
cache_fill_tb       422 lines of 470 requested, 40 error beats and 40 events, 32 bursts
                    outstanding at most, 89 bursts drained after core resets
cache_sync_tb       PASS
=================== ============================================================================

A quick mapping to the ASAP7 RVT cells with Yosys and ABC at the slow
corner gave 20,082 cells for ``wrf_tags`` and 5,269 for ``wrf_fill``. The
storage is written through one clock gate per entry, which saved about
17,000 enable multiplexers.

7. Model Checking
=================

7.1 Models
----------

Two Murphi models in ``model/protocol/`` are checked by ``make model``
(``model/protocol/protocol.mk``) with Rumur on four threads. Each must
finish within five minutes.

======================= =======================================================================
Model                   Content
======================= =======================================================================
``fill_crossing.m``     Messages between the tag side, the ring, both FIFOs with separate
                        pointer copies on each side, the fabric issuer with its count and drain,
                        and the memory. Two lines of two bursts of two beats, FIFOs and ring of
                        two entries, two bursts outstanding. Error beats, and each reset alone
                        with its two releases in either order.
``tag_pipeline.m``      The tag stage cycle by cycle with tags, line states, reference counts,
                        the three lookup stages, block queue, gather, release, fill request
                        register and fill queue. Two sets (two ways and one way) and four keys,
                        three credits, one held block, one fill waiting. Error completions,
                        flush and the core reset.
======================= =======================================================================

Both models check the following properties.

=========== ====================================================================================
Property    Check
=========== ====================================================================================
Ownership   A line is never made pending while a block refers to it, and reference counts
            equal the number of blocks that refer to the line
Data        The gather starts a block only on lines that hold its keys. A beat written into
            the banks belongs to the line at the head of the ring, at its place, and never to
            a burst issued before a reset. No FIFO entry is read before it is written.
Order       Blocks are taken in acceptance order, fills complete in request order, and a
            completion names a pending line
Errors      A block is flagged exactly when one of its lines failed while it referred to it
Progress    From every state, with no further reset and no new work, all blocks leave and
            all fills complete (a liveness property in ``fill_crossing.m``, a bounded drain
            of 40 cycles checked as a deadlock in ``tag_pipeline.m``)
=========== ====================================================================================

The last run gave the following figures.

======================= ============== ========== ==========
Model                   States         Time       Result
======================= ============== ========== ==========
``fill_crossing.m``     977,340        18 s       no error
``tag_pipeline.m``      6,679,024      163 s      no error
======================= ============== ========== ==========

The whole of ``make model``, compilation included, took 3 minutes 18
seconds.

7.2 What the models leave out
-----------------------------

The models are cut to the sizes above. A pointer copy across the crossing
is modelled as a delayed copy of the whole pointer, so Gray coding is taken
as correct, and the assertion of a reset is one step in both domains. The
ring's receive pointer, which lets the first beat of a line be taken while
the last write of the line before is pending, is not modelled, nor is the
bank write port beyond one register. The tag model starts each block at
the lookup job, without the preparation stages, holds one entry between the
walk and stage 2 instead of two, and completes fills as one event, because
the fill model shows that a fabric reset only delays completions. Sequence
numbers are kept modulo 2, so the order check compares neighbouring blocks.

8. Counterexamples and Tests
============================

Each design choice of sections 2 to 4 was checked by changing it back in a
copy of the model. The changed models gave the counterexamples below, and
each became a test.

==== ================================================ =========================================== ==============================
#    Change                                           Counterexample                              Test
==== ================================================ =========================================== ==============================
C1   Core reset does not clear the fabric halves      Request written over a live FIFO entry      cache_fill_tb core resets, T5
C2   No drain after a core reset                      Beat of an old burst written into the banks cache_fill_tb core resets, T5
C3   Bursts issued during the drain                   Beat of a new burst dropped                 cache_fill_tb core resets, T5
C4   No replay after a fabric reset                   Deadlock, the line stays pending            cache_fill_tb fabric resets, T6
C5   Pointer copies not cleared by the reset          FIFO entry read before it was written       cache_fill_tb fabric resets, T6
C6   Last-beat flag kept through a fabric reset       Completed line fetched again into the next  cache_fill_tb held last beat
                                                      line's place
C7   Next block starts while the last one is in the   Key fetched into two ways                   cache_tags_tb same lines, T1
     pipeline, without a stall on one set
C8   Failed lines can hit                             Hit applied to a line that became invalid   cache_tags_tb failed fetch, T2
C9   Victim chosen without the reference count        Line replaced under a queued block          cache_tags_tb traffic, T3
C10  Release wins over a lookup on one line           Reference count one too low                 cache_tags_tb same lines
C11  Flush without waiting for references             Lines invalidated under queued blocks       cache_tags_tb flush, T4
C12  Allocation without a free request register       Fill request overwritten                    cache_tags_tb traffic, T3
==== ================================================ =========================================== ==============================

The unit benches were also run against the RTL with each of these faults
put back, and failed in every case. The RTL faults that a model cannot show
were tried the same way: an address dropped from ``axi_arvalid`` at a core
reset, an ID check missing, an outstanding limit of 33, an error line left
failed, no limit on held blocks, and wrong segment, row and address
arithmetic.

The top-level testbench runs the following scenarios, which exercise the
same cases at the ports: T1 to T4 in run ``cache``, T5 in ``reset_core`` and
T6 in ``reset_fabric``. Lines and sets are those of section 6 of the
interface specification.

**T1, two blocks on the same ten lines.** After reset and an empty cache,
send two luma descriptors back to back whose footprints are equal, with
``ix4 - 7 = 40`` and ``iy4 - 7 = 3`` in a plane at least 96 samples wide
and 20 rows high, so that each footprint covers two line columns and five
line rows. Exactly 40 bursts must appear on ``axi_ar`` and both blocks must
be correct.

**T2, refetch after an error.** Let the first read of one row address of a
line return SLVERR. Send block A, which uses the line, in its own barrier
group, then block B with the same footprint. A leaves with ``pred_error``
and ERR_AXI is 1. The four row addresses of the line are read again for B,
which leaves correct and without ``pred_error``.

**T3, a full set.** Hold ``axi_arready`` low and send five luma
descriptors with ``iy4 - 7 = 0`` and ``ix4 - 7`` of 0, 192, 384, 576 and
768 in a plane at least 800 samples wide. Their lines fall in the same four
sets with five keys each. The first four blocks hold all four ways of each
set while their fetches wait, so the fifth block waits in the tag stage.
After ``axi_arready`` has been low for 200 cycles and rises, all five
blocks must be correct, and no row address may be read twice.

**T4, flush with blocks queued.** With at least three blocks accepted whose
lines are still being fetched, write 1 to CTRL.FLUSH. STATUS.FLUSH_BUSY
must read 1 and ``desc_ready`` must stay low at least until every burst
for these blocks has returned. All of them must be correct, and a
descriptor for the same lines sent after the flush must read them again on
``axi_ar``.

**T5, core reset with bursts outstanding.** Give the memory a latency of at
least 100 ``clk_fabric`` cycles and hold ``axi_arready`` low for 30 cycles
before asserting ``rst_core_n`` alone, with at least eight bursts
outstanding. ``axi_arvalid`` must stay high with the same address until
``axi_arready``. No burst may be issued until every burst issued before the
reset has returned its four beats, and ``axi_rready`` must stay high while
they return. A descriptor sent in the first cycle in which ``desc_ready``
is high after the release must be correct.

**T6, fabric reset with lines in flight.** After at least 20 lines have
been fetched, so that the FIFO pointers are nonzero and have wrapped,
assert ``rst_fabric_n`` alone while at least four lines are in flight and
two requests wait. ``axi_arvalid`` and ``axi_rready`` must be low during
the reset. Every block accepted before the reset must leave correct and
without ``pred_error``, with its missing lines read again after the
release.

The held last beat of C6 cannot be arranged from the ports, because the
gather alone decides when a bank write waits. It is covered by
``cache_fill_tb`` only.
