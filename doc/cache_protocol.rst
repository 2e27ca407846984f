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
order with at most 32 bursts outstanding. Its count of outstanding bursts
goes up in the cycle in which an address is loaded onto ``axi_arvalid``, not
at the handshake, and down when the fourth beat of a burst of the current
fetch ID is taken. Each beat is registered before the data FIFO, so
``axi_rready`` is high only while two entries are free. Beat
``b`` of row ``k`` is written to bank ``{set[0], b[1:0]}`` at word
``{set[4:1], way, k}``. ``fd_valid`` rises one cycle after the last write
is accepted on ``fw_``, and lines complete in request order.

2.6 Flush
---------

``flush_req`` is a one-cycle pulse. ``flush_busy`` is high from the
following cycle until every line has been made invalid. The lines are
invalidated in the first cycle in which the footprint unit holds no block
(``fp_occupied``, its ``busy`` or ``record_valid``, is low), no block is
accepted on ``fp_`` and not taken, no block is held and no release is in
progress. ``fp_ready`` does not depend on the flush, so a block still in the
footprint unit is taken and waited for. Because every pending line is
referenced, no fill is outstanding then.

3. Errors
=========

Every request carries the fetch ID, a 4-bit count in ``clk_fabric`` that is
cleared while both resets are seen there and advances at the first cycle of
each other fabric reset. A beat whose ``axi_rid`` differs from it belongs to
a burst issued before a fabric reset. It is taken under the usual
``axi_rready`` rule and dropped before the beat register, so it changes no
beat count, outstanding count or error.

The fill unit marks a beat of the current ID as an error beat when
``axi_rresp[1]`` is set or ``axi_rlast`` does not match the fourth beat of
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

``wrf_fill`` takes four resets from the top, each the output of a
``wrf_reset_sync`` fed from a reset port: the core reset in ``clk_core`` and
in ``clk_fabric``, and the fabric reset in ``clk_fabric`` and in
``clk_core``. A synchronizer clears its first two flops asynchronously and
retimes their output through two more, so each reset changes only at edges
of its own clock. Assertion therefore reaches the two domains, and the two
halves of each FIFO, at unrelated times, and neither half may clear its
pointers while the other half can still read them.

The FIFO pointers and their synchronizers are cleared by a four-phase
handshake on ``core_open`` in ``clk_core`` and ``fabric_open`` in
``clk_fabric``, with a stale mark on each side (``core_request`` and
``fabric_stale``). ``fabric_open`` and ``fabric_stale`` are seen in
``clk_core``, and ``core_open`` in ``clk_fabric``, each through a
``wrf_sync``. The steps are listed below.

==== ===================================================================================
Step Action
==== ===================================================================================
1    The core reset sets ``core_request`` and stops the core halves. Either reset
     seen in ``clk_fabric`` sets ``fabric_stale`` and stops the fabric halves.
2    ``core_open`` falls when ``core_request`` or ``fabric_stale`` (as seen) is set,
     and only once ``fabric_open`` is seen high, that is once the fabric side has
     answered the last rise.
3    ``fabric_open`` follows ``core_open`` as seen in ``clk_fabric``. While it is
     low, the fabric pointers and pointer synchronizers are cleared, and the fabric
     side drains (section 4.2). ``fabric_stale`` is removed in a cycle in which
     ``core_open`` is seen low and no reset is seen in ``clk_fabric``, which is
     also a cycle in which ``fabric_open`` is loaded low.
4    While ``fabric_open`` is seen low in ``clk_core``, the core pointers and pointer
     synchronizers are cleared, and the ring is wound back (section 4.3).
     ``core_open`` rises, and ``core_request`` is removed, when ``fabric_open`` and
     ``fabric_stale`` are both seen low and the core reset has ended.
5    ``fabric_open`` rises once ``core_open`` is seen high. The fabric halves run
     while ``fabric_open`` is high, ``fabric_stale`` is low and no reset is seen.
6    The core halves run while ``core_open`` is high, ``fabric_open`` is seen high,
     ``core_request`` is low and the core reset has ended.
==== ===================================================================================

The order holds for any ratio of the two clocks, because every step waits
for the one before it through a synchronizer. The fabric halves clear only
while ``fabric_open`` is low, which follows a fall of ``core_open``, and the
core halves stay stopped from that fall until they see ``fabric_open`` rise
again. The core halves clear only while they see ``fabric_open`` low, and
the fabric halves stay stopped and cleared until they see ``core_open``
rise, which happens at the same edge as the last clearing of the core
pointers. So each half clears its pointers only while the other half is
stopped, no half runs on a pointer copy taken before the other half
cleared, and both start from zero.

Each stop is followed by a clearing of both halves before the stopped half
runs again. A core reset is kept in ``core_request`` until ``core_open``
has fallen and risen, and because ``core_open`` changes only once
``fabric_open`` has answered its last change, a late answer to an earlier
handshake is never taken for the answer to the new one. A reset seen in
``clk_fabric`` is kept in ``fabric_stale``, which holds ``core_open`` low
until the fabric side has seen it low after the reset, so the fabric halves
are cleared after they stopped and never take a request or push a beat that
the clearing discards. Bursts issued before a clearing are drained after
it, so no beat of them is taken for a line that was requested again.

The handshake flops and their synchronizers are not reset by either reset
alone. While the core and fabric resets are both seen in ``clk_core``,
``core_open`` is cleared, which gives power-on a known state. The rest
follows from it within a few cycles of each clock.

4.2 Core reset alone
--------------------

The tag stage and the ring are cleared, and the FIFOs are cleared by the
handshake. The fabric side drops the line that it is issuing but keeps its
count of outstanding bursts and the fetch ID. An address already offered on
``axi_arvalid`` stays valid until ``axi_arready``, as AXI4 requires. It was
counted as outstanding when it was offered, so the drain cannot end while it
waits. From the first cycle in which the core reset is seen in
``clk_fabric`` until the count is zero, ``axi_rready`` is high, every beat
is dropped and no burst is issued. The same drain follows every clearing of
the crossing, and ends only once ``fabric_open`` is high again. Requests
written by the core side after its release wait in the request FIFO until
the drain ends.

4.3 Fabric reset alone
----------------------

The fabric side and its outstanding count are cleared and the fetch ID
advances. The FIFOs are cleared by the handshake. The memory may still
return the dropped bursts, with the old ID, at any time, and their beats are
taken and dropped. While the core halves are stopped, the ring's send and
receive pointers are set to its done pointer and the beat count is cleared,
so every line not completed is requested again from its first row when the
crossing runs again. No line completes while the core halves are stopped. A
bank write already offered is finished, and its line is rewritten by the
repeated fetch. The tag stage sees nothing of a fabric reset. Its pending
lines stay pending and complete later, which at the ports is the behaviour
that section 9 of the interface specification gives for a fabric reset.

5. Interface Details
====================

The following details were left open by the plan and are fixed here.

============================ ======================================================================
Item                         Choice
============================ ======================================================================
``scan_en``                  Input of ``wrf_tags`` and ``wrf_fill``, the test enable of their clock
                             gates (``wrf_clock_gate``)
``rst_core_n``,              Inputs of ``wrf_fill``: each domain's reset from its own
``rst_fabric_n``             ``wrf_reset_sync``
``rst_core_in_fabric_n``,    Inputs of ``wrf_fill``: the other domain's reset port through a
``rst_fabric_in_core_n``     ``wrf_reset_sync`` in this domain. ``rst_fabric_in_core_n`` only
                             clears ``core_open`` together with the core reset.
``wrf_reset_sync`` ports     ``clk``, ``rst_in_n``, ``test_mode``, ``rst_out_n``. Two flops cleared
                             by ``rst_in_n``, two retiming flops without reset, and the bypass in
                             test mode.
``wrf_sync`` ports           ``clk``, ``rst_n`` (synchronous, clears both stages), ``d``, ``q``,
                             parameter ``WIDTH``
``flush_req``                One-cycle pulse
Release of an error block    None. A release with ``rel_used`` of zero is ignored.
``fd_valid``                 One cycle after the line's last ``fw_`` transfer
============================ ======================================================================

6. Unit Tests
=============

``make cache-unit`` (``tests/unit/cache.mk``) lints both units with
Verilator and reads them with Yosys, runs the structural reset check, then
runs three benches. Each prints a PASS line or stops with an error. The fill
bench runs three times: at the design's clocks, with a core clock of 4 ns
and with a fabric clock of 6 ns. The checking benches were seen to fail on
a wrong expected value and on the RTL faults of section 8.

=================== ============================================================================
Check               Checks
=================== ============================================================================
cache-reset-check   ``scripts/check_reset_retime.ys`` on the whole design in functional mode:
                    no flop input, clock gate enable or macro input is reached through logic
                    from a reset port, from a flop with an asynchronous reset, or from a
                    retimed reset of another clock
cache_tags_tb       Lookup against a reference of the line map and addresses, line contents at
                    take and release, one fetch per key, error flags against completion times,
                    flush, also with a record on offer and one being built, reference counts
                    of 15, throughput, core reset and a descriptor in the first cycle after it
cache_fill_tb       Bank contents and error flag of every line, completion order, error events,
                    AXI4 address rules and fetch ID, 32 bursts outstanding, core and fabric
                    resets alone in mid-traffic, an address held on ``axi_arvalid`` through a
                    core reset, bursts of earlier IDs returned after fabric resets and
                    interleaved with new ones, 18 fabric resets in a row, resets in pairs at
                    every spacing, a reset while the crossing opens again, fabric reset on a
                    held last beat, both resets together
cache_sync_tb       Release on the fourth edge, retimed assertion, a pulse shorter than a
                    cycle, test bypass of the reset synchronizer
=================== ============================================================================

In the fill bench the memory is not reset with the fabric side. Every beat
that the fill unit must drop (a beat of an earlier ID, or of a burst issued
before a core reset) carries a marker in bits 127 to 120 that no memory word
has, and a bank write with that marker fails the bench. Bursts count as
outstanding from the cycle in which ``axi_arvalid`` rises, and the drain
after a core reset must last until every burst issued before it is back.

The results of the last run are given below.

=================== ============================================================================
Check or run        Result
=================== ============================================================================
cache-reset-check   PASS. 12 asynchronous stages and 13 retiming flops found. The same script
                    fails on the RTL before this revision, in which 1,071 flop, clock gate
                    and macro inputs take a synchronizer output that is asserted
                    asynchronously, and on a copy in which the register unit takes the core
                    reset of ``clk_core`` in ``clk_lite``.
cache_tags_tb       1,775 blocks taken, 1,092 of them in random traffic, 64 blocks of ten hits in
                    881 cycles, 251 take-and-release collisions on one line
cache_fill_tb       517 lines of 1,213 requested, 39 error beats and 39 events, 32 bursts
                    outstanding at most, 87 bursts drained after core resets, 2 addresses held
                    through a core reset and their 8 beats drained, 2,515 beats of earlier IDs
                    dropped
cache_fill_tb, slow 948 lines of 1,595 requested, 94 bursts drained
core clock
cache_fill_tb, slow 249 lines of 964 requested, 82 bursts drained
fabric clock
cache_sync_tb       PASS
=================== ============================================================================

A quick mapping to the ASAP7 RVT cells with Yosys and ABC at the slow
corner gave 20,082 cells for ``wrf_tags``. The storage is written through
one clock gate per entry, which saved about 17,000 enable multiplexers.
The same kind of mapping (``synth``, ``dfflibmap`` and ``abc`` on the RVT
libraries of the SS corner) gave 4,572 cells for ``wrf_fill`` against
4,521 before the fetch ID and the crossing handshake were added. The reset
synchronizers of the top grow by 18 flops.

7. Model Checking
=================

7.1 Models
----------

Two Murphi models in ``model/protocol/`` are checked by ``make model``
(``model/protocol/protocol.mk``) with Rumur on four threads
(``MODEL_THREADS``). Each must finish within five minutes.

======================= =======================================================================
Model                   Content
======================= =======================================================================
``fill_crossing.m``     Messages between the tag side, the ring, both FIFOs with separate
                        pointer copies on each side, the crossing handshake with each flop and
                        its copy in the other domain, the fabric issuer with its count, drain
                        and fetch ID, and a memory that keeps its bursts through a fabric reset
                        and interleaves the beats of different IDs. Two lines of two bursts of
                        one beat, FIFOs and ring of two entries, two bursts outstanding, a
                        memory of two bursts, IDs modulo 2. Each reset input reaches the two
                        domains in separate steps and is released in separate steps, up to two
                        resets, the second only while the first is still being handled.
``tag_pipeline.m``      The tag stage cycle by cycle with tags, line states, reference counts,
                        the three lookup stages, block queue, gather, release, fill request
                        register and fill queue, and a block held in the footprint unit at a
                        flush request. Two sets (two ways and one way) and four keys, three
                        credits, one held block, one fill waiting. Error completions, flush and
                        the core reset.
======================= =======================================================================

The models check the following properties.

=========== ====================================================================================
Property    Check
=========== ====================================================================================
Ownership   A line is never made pending while a block refers to it, and reference counts
            equal the number of blocks that refer to the line
Data        The gather starts a block only on lines that hold its keys. A beat written into
            the banks belongs to the line at the head of the ring, at its place, and never to
            a burst issued before a core reset or a clearing of the crossing. A beat of the
            current ID is dropped only if it is of such a burst. No FIFO entry is read before
            it is written, and the fabric halves are cleared only while the core halves are
            stopped.
Order       Blocks are taken in acceptance order, fills complete in request order, and a
            completion names a pending line. The outstanding count equals the bursts of the
            current ID in the memory and on ``axi_arvalid``.
Errors      A block is flagged exactly when one of its lines failed while it referred to it
            (``tag_pipeline.m`` only)
Flush       Every block accepted before a flush request is done with its lines before the
            flush invalidates them, and no block accepted after it hits a line filled before
            it (``tag_pipeline.m`` only)
Progress    No state is reached from which nothing can move (in ``fill_crossing.m`` the tag
            side works only while the crossing runs, so a handshake that never completes
            ends in such a state), and in ``tag_pipeline.m`` a bounded drain of 40 cycles
=========== ====================================================================================

The last run gave the following figures.

======================= ============== ========== ==========
Model                   States         Time       Result
======================= ============== ========== ==========
``fill_crossing.m``     9,384,216      51 s       no error
``tag_pipeline.m``      10,918,494     277 s      no error
======================= ============== ========== ==========

Each model was run on three threads (``make model MODEL_THREADS=3``).

7.2 What the models leave out
-----------------------------

The models are cut to the sizes above. A pointer copy across the crossing
is modelled as a delayed copy of the whole pointer, so Gray coding is taken
as correct. A reset reaches each domain in one step, in which every flop of
that domain sees it, because the synchronizers retime assertion as well as
release (the structural check of section 6 holds the RTL to this). The fill
model leaves out error beats, which it had in its first version and which
the tag model and ``cache_fill_tb`` cover, and it allows two resets, the
second only while the handshake is away from rest or old bursts are still
out, because with error beats or three resets it ran past five minutes.
Progress is checked as freedom from deadlock rather than as a liveness
property for the same reason. Resets of both domains together are not
modelled (the start state is the state after power-on), and a fabric reset
is not asserted while a burst with the ID that it would take is still in
the memory, which is the limit of section 2.4 of the interface
specification at modulo 2. The ring's receive pointer, which lets the first
beat of a line be taken while the last write of the line before is pending,
is not modelled, nor is the bank write port beyond one register. The tag
model starts each block at the lookup job, without the preparation stages,
holds one entry between the walk and stage 2 instead of two, and completes
fills as one event, because the fill model shows that a fabric reset only
delays completions. A block waits in the footprint unit only when a flush
request finds it there: outside a flush nothing reads a waiting block, so
it cannot be told from one offered later, and with a wait at every accept
the model ran past five minutes. Sequence numbers are kept modulo 2, so the order check
compares neighbouring blocks.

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
C13  Fabric halves cleared when they see a reset,     Beat read from an empty FIFO entry          cache_fill_tb core and fabric
     not through the handshake                                                                    resets, T5, T6
C14  ``core_open`` falls before ``fabric_open`` has   Fabric halves cleared while the core halves reset while opening (model
     answered its last rise                           run                                         only, see below)
C15  No drain after a clearing of the crossing        Beat of a burst issued before the clearing  model only
                                                      written into the banks
C16  ``fabric_stale`` removed apart from              Request taken between the two, its beat     model only
     ``fabric_open``, and no drain as in C15          written into the banks
C17  Beats taken whatever their ID                    Beat of a live burst dropped, or an old     cache_fill_tb fabric resets, T7
                                                      beat written
C18  Burst counted from the handshake on ``axi_ar``   Drain ends while an address waits, its      cache_fill_tb held address, T5
                                                      beat written into the banks
C19  Core reset not kept while the last rise of       Beat of a burst issued before the core      reset while opening (model
     ``core_open`` is unanswered                      reset written into the banks                only, see below)
C20  Flush without waiting for a block in the         Block accepted before the flush takes its   cache_tags_tb flush, run
     footprint unit, ``fp_ready`` closed by the flush lines after the invalidation                ``cache``
==== ================================================ =========================================== ==============================

C1 to C12 were found with the earlier versions of the models, and C13 to
C19 with this version of ``fill_crossing.m``, in which each change was made
alone. Two further changes gave no counterexample, because another choice
covers them: ``fabric_stale`` removed apart from ``fabric_open`` while the
drain of C15 is kept, and ``fabric_stale`` not set by a core reset, which
``core_request`` covers.

C20 was checked with this version of ``tag_pipeline.m``: its flush check
fails after 30 states. With the footprint unit in the flush condition but
``fp_ready`` still closed by the flush, the drain makes no progress, so the
mend needs both parts.

The unit benches were run against the RTL with each of C1 to C12 put back
when those were found, and failed in every case. In this revision the RTL
versions of C13, C17 and C18 made ``cache_fill_tb`` fail at all three clock
ratios of section 6, and so did a fetch ID that is not advanced at a fabric
reset. The RTL versions of C14, C15, C16 and C19 passed ``cache_fill_tb`` at
all three ratios, so these four rest on the model alone. In the RTL a
domain sees a reset at most three edges after the input falls, earlier than
the other domain can answer a step of the handshake, and that closes the
windows that the model, which allows any delay, finds. Earlier revisions
also tried RTL faults that a model cannot show: an address dropped from
``axi_arvalid`` at a core reset, an outstanding limit of 33, an error line
left failed, no limit on held blocks, and wrong segment, row and address
arithmetic.

The top-level testbench runs the following scenarios, which exercise the
same cases at the ports: T1 to T4 in run ``cache``, T5 in ``reset_core`` and
T6 and T7 in ``reset_fabric``. Lines and sets are those of section 6 of the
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
they return. ``axi_arready`` stays low for ten ``clk_fabric`` cycles after
the reset falls, and the waiting address is the next one taken. A
descriptor sent in the first cycle in which ``desc_ready`` is high after the
release must be correct.

**T6, fabric reset with lines in flight.** After at least 20 lines have
been fetched, so that the FIFO pointers are nonzero and have wrapped,
assert ``rst_fabric_n`` alone while at least four lines are in flight and
two requests wait. ``axi_arvalid`` and ``axi_rready`` must be low during
the reset. Every block accepted before the reset must leave correct and
without ``pred_error``, with its missing lines read again after the
release.

**T7, old bursts after a fabric reset.** In T6 let the memory keep every
burst that is outstanding at the reset and return it after the release,
with its old ID, interleaved beat by beat with the bursts issued after the
release. The first burst after the release carries the ID of the bursts
before it plus one. Every block must leave correct, ERR_AXI must not change,
and a second fabric reset while old beats are still held must give the same
result.

The held last beat of C6 cannot be arranged from the ports, because the
gather alone decides when a bank write waits. It is covered by
``cache_fill_tb`` only.
