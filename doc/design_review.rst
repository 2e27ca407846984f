.. ----------------------------------------------------------------------------
.. design_review.rst  Plan review findings and their coverage
.. ----------------------------------------------------------------------------

=============================
Meerkat-WRF Plan Review Table
=============================

1. Findings
===========

The plan was reviewed once before design work. Each finding below gives the
failing case, its severity, the fix taken into the plan, and the test or run
that covers it. Testbench runs are named by their ``+test=`` argument in
``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 64-phase table with a moving tap window differs from AV1's warp
       filter. With beta 0.035 and an x fraction of 0.10, row -7 needs entry
       55 of the [-1, 0) section on columns ix to ix + 7, which the moving
       window shifts by one column. In the vertical pass s = 1.35 needs
       intermediate row 15 of 15.
     - serious
     - ``wrf_coeff`` holds the normative 193 x 8 table. Both passes index it
       with Round2(s, 10) + 64 over AV1's fixed windows (interface
       specification, section 5.4).
     - Case ``shear`` with phase indices below 64 and above 127 in both
       passes, asserted by the case generator; run ``shear``; the model's own
       literal check against the specification's loop.
   * - R2
     - A reset of one domain alone corrupts the asynchronous FIFOs. With both
       pointers at 5, a core reset alone makes the fabric half see 11 stale
       entries. A lite reset alone turns a toggle request into a false write.
     - serious
     - Each domain's reset is synchronized into the other side and both
       halves of each crossing clear together. The surviving half stays
       closed until the other is released. The fabric side drains its
       outstanding bursts through a core reset. A fabric reset returns queued
       and in-flight lines to miss. While either reset holds the register
       file, its half of the exchange follows the request toggle and answers
       every access as an error, so an access that it did not make is
       answered with SLVERR and zero data (interface specification, section
       9).
     - The fill crossing and tag pipeline models with one-sided resets
       (``make model``, tile cache protocol document, section 8); the fill
       unit's bench with bursts drained across core resets; runs
       ``reset_core`` (at least 8 bursts outstanding and a request waiting),
       ``reset_fabric`` (after 20 lines, with 4 in flight) and
       ``reset_lite`` in mid-traffic after the pointers have wrapped, each
       with an access in the first cycle after the reset ends. Run
       ``reset_core`` also cuts register reads and writes by core resets
       falling 0 to 4 cycles after the valid, in both toggle parities.
   * - R3
     - The top's estimate of 16,000 cells is below its own register count.
       With a reset gate on every flop it reaches about 31,000 cells, and the
       SRAM input hold time adds about 5,500 hold buffers.
     - serious
     - Reset on control state only. The top is re-estimated at about 21,500
       cells. The bank clocks are advanced against their interface registers
       by about the SRAM hold time.
     - First synthesis cell count per unit in the run records. Run 12 hung
       the banks one level up and found their trunk net's leaves 310 ps
       late, so each bank now joins its nearest register's leaf net, and
       that tree has no hold buffer in front of any of the 1,112 bank inputs.
   * - R4
     - About 197 AXI4 pins need 61 nm each and do not fit the 12 um north gap
       on M5 with the ``clk_fabric`` trunk.
     - serious
     - AXI4 pins and ``clk_fabric`` on M7 within 48 um of the north edge,
       centered on the gap, routed on M7 over ``u_filter0`` and ``u_filter1``
       on tracks at least 0.3 um from the top's M7 straps, and packed one
       track apart on the free tracks nearest the gap's centre.
     - Floorplan check items ``axi_pins`` and ``pin_access``: the latter
       failed on run 17's routed top (``axi_rdata[21]`` on M6 over
       ``u_filter1``, 0.24 um from a strap) and passes on the pins placed
       by the current script (run 18). Run 21's routed top passed LVS
       without a short and ``pin_access`` with every pin. Its global route
       still overflowed, 332 tracks, and trial t22b's (576 tracks) had its
       hot spot at the north edge by the ``axi_rdata`` and ``axi_araddr``
       pins, as did run 22's (565 tracks). There the global router models
       M7 over the northern partitions as full, so it leads every north
       net into the gap (run 22's record, trials t23a and t23b). The cause
       is the router's rule that copies a block's obstruction onto the top
       routing layer when the block's highest obstruction lies one layer
       below it (run 23's record, section 3). A spare M8 top layer without
       capacity frees M7 in its model, but made the global route worse in
       trials t27 and t28 (overflow 465 and 453, against 387 without it),
       so it is left off. Packed one track apart nearest the gap's centre
       (run 25), the 197 pins take 16.6 um of the edge, 3.4 um and 1.3 um of
       it over the partitions, and run 25's global route had no overflow,
       before or after its repairs (run 24: 419 and 425 tracks).
   * - R5
     - With a two-row output queue the in-order merge starves the vertical
       filter and the unit falls to 1.47 Gsamples/s.
     - minor
     - ``wrf_outq`` holds eight rows.
     - Run ``workload`` printing ``FIGURE samples_per_kcycle``; run
       ``pressure``, whose long back-pressure fills every slot and output
       queue.
   * - R6
     - The stated 2.2 Gsamples/s rounded the need down. Three 4K60 4:2:0
       streams need 2.24 Gsamples/s.
     - minor
     - The goal is 2036 samples per 1000 cycles.
     - Run ``workload`` against the goal ``bench_samples_per_kcycle``.
   * - R7
     - The descriptor could not select compound rounding.
     - minor
     - The descriptor and the header carry a compound flag. Compound blocks
       round by 7 without a clip, single blocks by 11 with a clip to 10
       bits.
     - Cases ``shear`` and ``mixed`` with both kinds; runs ``shear`` and
       ``stalls``.
   * - R8
     - With ``scan_en`` held at 1 in the flow's constraints, gated registers
       get no hold repair in shift mode.
     - minor
     - The flow's constraints leave ``scan_en`` free. Only the sign-off
       modes hold it by case analysis. ``test_mode``, which reaches no clock
       gate, is held at 0 in the flow as in ``func`` (run 09).
     - ``signoff run`` in mode ``shift`` at the fast corner and the scan
       shift simulation (pending, scan not yet stitched).
   * - R9
     - A line filled with an error beat stayed valid, so a later block read
       bad data without an error count.
     - minor
     - Any error beat leaves the line invalid, and blocks that waited for it
       are flagged.
     - Case and run ``errors``: an AXI4 error beat, then after a barrier a
       block that needs the same line and must come out correct; run
       ``cache``, in which the four rows of the failed line are read again;
       the tag pipeline model with error beats; the tag stage's bench.
   * - R10
     - The banks' M4 supply pins had no path from the grid.
     - minor
     - M5 straps over each bank's supply pins, stacked to M9, with a cut
       pitch on the M6 to M7 vias.
     - CI check for unconnected supplies at placement; ``signoff run`` grid
       and ir at the top. Run 17's routed top passed grid, and its worst
       VDD drop (3.17%) lay on a row rail beside banks 1 and 2 that the M5
       straps missed by 14 nm, since the banks' halo equalled the rows'.
       With the halo at 1.5 um above and below, the sign-off's ir check on
       run 17's database with the new grid read 1.64% (record of run 17's
       static drop). Run 21's routed top with that grid read 1.79% on VDD
       and 1.77% on VSS in the sign-off's ir check (limit 2.0%), and runs
       22 and 23 1.71%.
   * - R11
     - The drop along a partition's M6 straps between the top's contacts was
       in neither share of the budget, about 0.7%.
     - minor
     - M8 and M9 straps at most 20 um apart over the partitions, and the
       partition's drop analysed with sources at the top's contact points.
     - ``signoff run`` ir at both levels with those sources: the partition
       read 0.89% from 570 contacts of each net (run 17) and 0.87% on VDD
       and 0.90% on VSS in runs 21 to 23. At the top the M8 and M9 straps now
       stand on an 8 um pitch, with the bumps on them.

2. Second Review
================

A second reading of the plan raised five further cases. The table below
gives each in the same form. Case S4 was already handled by the design,
and S1, S2 and S3 were fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The tile cache keeps lines across a change of a slot's base or of a
       frame's contents, so a later block could be filtered from the old
       picture.
     - serious
     - The cache is not coherent by specification, software flushes it with
       ``CTRL.FLUSH`` after such a change, and a descriptor uses the slot
       registers as they are when it is accepted (interface specification,
       section 6). The flush waits for every block accepted before it,
       including one still in the footprint unit, until none refers to a
       line (interface specification, section 7.2).
     - Run ``cache``: a new picture in the same buffer read after a flush,
       and a base rewritten while the slot's blocks are queued, whose
       addresses and rows must stay those of the old buffer, and a slot
       rewritten and flushed while its last block is still in the footprint
       unit, whose footprint sent after the flush must read the new buffer.
       ``cache_tags_tb`` flush with a record on offer and one being built.
   * - S2
     - After a fabric reset alone an interconnect that was not reset returns
       beats of old bursts, which the single ID matched to new requests.
     - serious
     - ``axi_arid`` carries a fetch ID that advances at each fabric reset,
       and beats of any other ID are dropped (interface specification,
       sections 2.4 and 9).
     - ``cache_fill_tb`` with a memory that keeps its bursts; run
       ``reset_fabric`` with two resets and 175 old beats; run
       ``registers`` with beats of another ID; ``fill_crossing.m``.
   * - S3
     - A reset synchronizer asserted its output asynchronously into logic
       that uses it as a synchronous reset, so flops of a running domain
       could see a reset at different edges and lose a handshake.
     - serious
     - Each synchronizer retimes assertion through two more flops. The fill
       unit's FIFOs are cleared through a four-phase handshake between the
       domains, so neither half clears while the other runs (tile cache
       protocol, section 4.1).
     - ``make cache-reset-check``, which fails on the earlier RTL;
       ``cache_fill_tb`` at three clock ratios; ``fill_crossing.m`` with
       resets reaching the domains in separate steps.
   * - S4
     - A core reset while ``axi_arvalid`` waits for ``axi_arready`` could
       withdraw the address or leave its burst uncounted.
     - serious
     - None needed for the address, which was held. The burst is now also
       counted from the cycle ARVALID rises, where it had been counted at
       the handshake and kept out of a new start only by ARVALID itself.
     - ``cache_fill_tb``; run ``reset_core``, whose reset falls with an
       address waiting; an AR hold check in every run.
   * - S5
     - The top's drop analysis had no current for the partitions, so both
       levels could pass their shares while the sum exceeds 3%.
     - minor
     - None in the design. The sign-off command counts each partition copy
       at the top with the power of the partition's own run.
     - ``signoff run`` ir at the top: run 17's routed top, each partition at
       28.36 mW, read 3.17% on VDD. With the grid fix on the same database
       the worst points are the partitions' feed points, 1.64% on VDD at
       ``u_filter3`` and 1.74% on VSS at ``u_filter2`` (record of run 17's
       static drop). Run 21's routed top, each partition drawing the power
       of its own run (27.86 mW at TT), read 1.79% on VDD and 1.77% on
       VSS, run 22's 1.71%, run 23's 1.71% and run 24's 1.71%.


3. Clock Distribution Review
============================

The table below gives the findings of a review of section 9 of the design
plan, as changed for the top's clock distribution, and of the flow scripts
that implement it, with figures derived from the plan, the constraints and
the kit's NLDM views (``BUFx12_ASAP7_75t_L``, ``SDFHx1_ASAP7_75t_L``,
``ICGx2`` to ``ICGx5_ASAP7_75t_R``, ``HB4xp67_ASAP7_75t_R`` and
``fakeram_256x128``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Bank to output register. The bank's buffer hangs on the register tree,
       because its nearest register is a free one, and its output registers
       ``g_bank_out[*].out_q`` hang behind gate clones on the gate tree, so
       the two clock paths part at the trunk's last net, about 330 ps above
       the sinks at SS. Setup is safe, since 909 ps less 27.3 of uncertainty,
       248.5 of access (218 x 1.14), 24 of SDFHx1 setup and about 10 of wire
       leaves about 600 ps. Hold is not. The least clock-to-output is 196.2
       ps (218 x 0.90) at every corner, and after the 4 ps hold, 8 ps of
       uncertainty and about 45 ps of derate spread on the parted paths
       ((1.09 - 0.95) x 330), the output registers may trail the bank by at
       most about 140 ps at SS.
       Section 9.2 counts the gate's delay as extra hold margin, but a later
       capture clock takes hold margin away. The same delay is then taken
       from the next edge, out_q to ``u_gather/rrow_data``, which set run
       17's worst setup (-346.5 ps) beside its worst hold (bank 6 at 0.712
       ns, ``out_q[108]`` at 1.166 ns, -256.7 ps). The SRAM figures come from
       a typical-only view and are estimates, and a real fast-corner bank
       answers sooner than 196 ps.
     - serious
     - Section 9.2 is corrected, because on this pair the gate's delay costs
       hold and on the next stage it costs setup. Clock the bank-output
       registers from the register tree beside their bank, with the read
       enable as a data mux, or balance each ``g_bank_out`` gate clone on
       its own to its bank's arrival. Add two rows to the skew budget: output
       registers against their bank, 0 to +100 ps at SS, and output
       registers no later than the free registers' mean.
     - In the next tree-stage run, the balance's per-gate offsets of the
       ``g_bank_out`` clones and each bank clock pin's arrival against its
       out_q registers. Sign-off hold at SS and FF from
       ``u_gather/u_bank*/u_ram/rd_out`` and setup at SS into
       ``u_gather/rrow_data``.
   * - C2
     - Bank inputs (fill writes and read addresses). The bank's clock pin is
       25 fF, so its own BUFx12 (44 ps at SS and 23 ps at FF into 27 fF) is
       no faster than a leaf buffer with 20 registers and their wire (about
       41 and 23 ps). The bank is therefore clocked level with its nearest
       register's leaf, not a leaf delay ahead of it. Its 50 ps hold stands
       at every corner, while SDFHx1's clock-to-output falls to 25 to 27 ps
       at FF, so each input misses by about 35 ps at FF (50 + 8 - 24 early
       clock-to-output - 2 of wire + 3 of derate spread) and by about 14 ps
       at SS. This holds for all 1,040 timed bank inputs (eight bits of each
       bank's write data are tied), among them ``bank_wdata``, one 120-bit
       register that feeds all eight banks from a clock that parts from
       theirs several levels up. One ``HB4xp67_ASAP7_75t_R`` (53 to 60 ps at
       FF) mends each input and adds 115 to 140 ps of derated delay at SS to
       its setup path. The fix of R3, under which the bank inputs need no
       hold buffers, does not hold.
     - serious
     - Either budget the hold cells in the plan (one on each ``bank_wdata``
       bit at its register, serving all eight banks, and one on each
       address, enable and write-enable pin, 200 to 1,040 cells) and derive
       the banks' input setup at SS with them, or give each bank a measured
       advance of at least 40 ps at FF (its buffer two tree levels up,
       trimmed), checked against the limit of C1, which the advance also
       reduces. The budget row "one leaf delay early" is replaced by the
       figure that the tree stage measures.
     - In the next tree-stage run, the hold cells added on nets into
       ``u_gather/u_bank*/u_ram``, counted apart from the rest, and each
       bank clock pin's arrival at FF against its input registers. Sign-off
       hold at FF and setup at SS at the bank pins.
   * - C3
     - Partition clock feeds. The western pins (x about 134 um, the mirror of
       287 um about the die's centre line) are fed from the first branch net
       (x = 120 um), four BUFx12 from the port with the feed, and the
       eastern pins from the last branch net, seven BUFx12. The three extra
       60 um stages cost about 40 ps each at SS with the grade's 1.09, so
       ``u_filter1`` and ``u_filter3`` clock their registers about 120 ps
       after the western pair (about 65 ps at FF). The tree is delayed by
       the least lateness of the four and a partition that is late gets no
       buffer, so the eastern pair stays about 120 ps behind the top's free
       registers against a budget of 13 ps. Hold on their ``row_*`` inputs
       loses that much, and their ``out_*`` paths to the merge lose it from
       the 450 ps that the partition's output budget leaves the top.
     - serious
     - Take the trunk to the die's centre line (x about 210 um) and branch
       west and east by equal stages to x about 134 and 287 um, so that the
       four feeds have the same stage count. Otherwise delay the top by the
       greatest lateness and pad the earlier partitions. Section 9.3 is
       corrected either way.
     - In the next tree-stage run, the four lines giving each partition's
       registers against the free registers' mean, each within 13 ps. Flat
       timing for hold at FF into the row inputs of ``u_filter1`` and
       ``u_filter3`` and setup at SS from their outputs.
   * - C4
     - Derates at the partition boundary. The clock-to-output arcs are
       derated once, at the top, and the balance adds the summary's derated
       mean register arrival to the top's derated pin arrival, each part
       once, as section 9.4 intends. The setup and hold arcs carry the
       partition's clock insertion without any derate, however. In run 15's
       fast view the hold arc of ``row_data[0]`` is 114 to 122 ps over a
       clock tree path of 134 to 196 ps, and the slow view's path is 221 to
       327 ps. The late clock derate missing from those arcs is about 14 ps
       of hold at FF and 27 ps at SS, and the early one about 15 ps of setup
       at SS. The partition's own sign-off does not close the gap, since it
       bounds its inputs against its mean register arrival (600 ps and 0),
       and the top never checks arrivals at the pins against that reference.
     - serious
     - Put the missing part back at the top as clock uncertainty on
       ``u_filter*/clk_core``, with 8 ps plus 9% of the slow view's longest
       clock tree path for hold (about 38 ps) and 27.3 ps plus 5% for setup
       (about 44 ps). Otherwise write the views with the derates and hold
       the partition cells at 1.0 at the top, with a written reason. Section
       9.4 is corrected either way.
     - Flat timing at SS and FF, compared at the partitions' input registers
       with the top's sign-off at the same pins for hold and setup. The
       difference must stay inside the margin.
   * - C5
     - ``clk_lite`` against ``clk_core``. The generated clock is right
       (divided by two from the ``clk_core`` port, rising edges at 0 and
       1818 ps), so each crossing is timed as a 909 ps path. The two trees
       share no cell, though, so each crossing carries both insertions in
       full as non-common path, about 440 ps each at SS, some 375 ps of
       ``clk_lite``'s in its chain of about 15 BUFx12 at the port. The
       derate spread is then about 62 ps at SS ((1.09 - 0.95) x 440) and
       about 33 ps at FF on every toggle path of the register exchange,
       which has no synchronizer, while the budget's 13 ps covers the means
       only. Neither the interface specification nor the constraints give
       the ports' alignment tolerance, so any skew of the outside divider
       comes straight off these margins.
     - serious
     - Give the alignment tolerance of ``clk_lite`` against ``clk_core`` at
       the ports in the interface specification (section 2.1) and add it to
       the uncertainty between the two clocks (``set_clock_uncertainty
       -from`` and ``-to``). Budget the derate spread in section 9.2 and
       count the crossing endpoints and their hold cells.
     - Sign-off hold at SS and FF and setup at SS between the two clocks, in
       both directions. Run ``registers`` for function.
   * - C6
     - Clock layers. Section 9.1 says that nets above the last buffer level
       take M6 and M7 in global routing, but the top routes them on M2 to M7
       (``WRF_CLOCK_ROUTE_LAYERS``), so the clock-layer check on M6 and M7
       fails by construction, as in run 17 (9,864 shapes of 1,667 trunk
       nets). The tree stage estimates the same nets on M6 (11.9 ohm/um). A
       60 um trunk or branch stage then has about 5 ps of wire delay in the
       estimate and about 19 ps on M2 (46 ohm/um, 2.8 kohm), up to 14 ps
       more for each stage and about 100 ps over the seven stages to the
       eastern partitions, against the budget of 25 ps between tree stage
       and global route. The level table also counts the gate tree's leaves
       (a BUFx12 and up to 8 gates) as leaf nets on M2 to M7. The ICG's
       clock pin is no register clock in the kit's Liberty (its CLK to GCLK
       arcs are combinational), so router and check both hold those nets to
       M6 and M7, with a via stack within 1 um of each gate.
     - serious
     - The gates' own nets are now leaf nets, so the nets above the last
       level are only the trunk, branch, H-tree, gate-tree and delay-chain
       nets, far fewer than in run 14. Route them on M6 and M7
       (``WRF_CLOCK_ROUTE_LAYERS`` = M6-M7) and correct the table's leaf row.
       Extend the arrival budget to the routed database, where run 17 lost
       most of its setup.
     - In the next global route, the overflow on M6 and M7 and the
       comparison of clock arrivals between tree stage and global route,
       with the bank and partition clock pins added (it lists register pins
       only). The clock-layer check on the routed database.
   * - C7
     - Gate sizing. A gate is sized by its register count alone, while its
       net spans up to 40 um and gets no buffer. At TT an ICGx2 with 6
       registers over that span (about 10 fF with its wire) gives about 47
       ps at the gate, and an ICGx5 with 24 registers (about 24 fF) about 50
       ps. Up to 20 um of M2 to the farthest register adds about 6 ps of RC
       delay and 10 to 15 ps of slew, so those registers see 57 to 62 ps
       against the limit of 60. The same wire puts 5 to 7 ps between near
       and far registers, all of the 5 ps budget for one gate.
     - minor
     - Size each gate by its estimated load (pins and half-perimeter wire)
       for 45 ps at TT: ICGx2 up to 9.5 fF, ICGx3 up to 14 fF, ICGx4 up to
       18 fF and ICGx5 up to 22 fF, and clone further beyond that. The
       budget for one gate is set at 8 ps.
     - In the next tree-stage run, the slew at TT on every register clock
       pin behind a gate. Sign-off clock slew at TT.
   * - C8
     - Clock slew coverage. The requirement limits every clock net to 60 ps
       and the constraints set that limit on clock paths, but in run 17's
       sign-off slew report at SS the gate outputs are held to the 90 ps data
       limit (``g_bank_out[6].u_out_gate/u_icg_clone2/GCLK`` at 243 ps
       against 90 ps), and the clocks item counts register clock pins alone
       (13,878). The gates' clock pins, the banks' 25 fF clock pins, the
       partitions' clock pins and the trunk's inputs are checked by nothing.
     - minor
     - A short project script reports the TT slew of every pin on the clock
       network against 60 ps, at the tree stage and on the routed database,
       and the level table gives each level's slew at TT.
     - That script in ``make checks`` and at the tree stage.
   * - C9
     - Derate spread on parted clock paths. Every budget in section 9.2 is a
       nominal mean at SS. The gate tree parts from the register tree at the
       trunk's last net, so a gated and a free register share only the
       trunk, and about 330 ps of each clock path at SS lies apart. The
       grade then opens hold by about 45 ps at SS ((1.09 - 0.95) x 330) and
       about 25 ps at FF ((1.08 - 0.95) x 190), and setup by about 45 ps at
       SS, beyond any nominal skew. The means also hide single gates, since by
       the plan's own ranges (gates 60 to 100 ps, leaves 40 to 90 ps) one
       gate's registers can sit about 45 ps from the gated mean.
     - serious
     - Give the budget for each pair of groups that share data paths as a
       derated worst case with its common point. Balance each gate against
       the free registers beside it rather than the mean, and hang its
       clock pin on the register tree at the net above the nearest free
       register's leaf, as the banks are, so that about 120 ps of each path
       lies apart (about 17 ps of spread at SS).
     - In the next tree-stage run, the largest per-gate offset from the free
       registers beside it. A derated skew report at SS and FF between gated
       and free registers that share data paths.
   * - C10
     - Port registers. Sign-off holds the ``clk_core`` port registers within
       5% of the period (45.5 ps) of their mean at every corner. Run 17
       passed by 0.8 ps (44.6 ps at SS, ``u_merge/pred_last_n``) and run 16
       failed (89.9 ps). The budget has no row for them, yet the ``desc_``
       registers sit behind the descriptor gate of the footprint unit, now
       at least ten clones of up to 24 registers sized apart, the ``pred_``
       registers are free, and the advance of input-register leaves after
       the tree moves a leaf by a whole buffer level (about 40 ps at SS).
     - serious
     - Add a row for the port registers, at most 35 ps from their mean at
       SS before routing. Balance the descriptor gate's clones against the
       ``pred_`` registers one by one, and let the leaf advance skip port
       registers.
     - In the next tree-stage run, the port-register spread for each clock.
       Sign-off port skew of ``clk_core`` at SS, TT and FF.
   * - C11
     - Gate enables. The budget has no row for them, though a gate's clock
       pin leads its registers by the gate's delay (60 to 71 ps at SS for
       ICGx2 to ICGx5 at their loads, before the grade), and ICG enable setup
       is 48 to 67 ps at SS. A gate moved up a level by the balance loses a
       further 30 to 40 ps, and the clones of one gate share its enable net.
       The setup repair of runs 15 and 16 ended on enables in the tag unit
       (``u_tags/u_commit_gate``).
     - minor
     - Add a row for enable paths (the period less uncertainty, the gate's
       delay, its enable setup and any level it is moved), and move no gate
       whose enable slack is below the level's delay.
     - In the next tree-stage run, the setup slack at the gates' ``ENA``
       pins before and after the balance.
   * - C12
     - Reference mean. The free registers' mean that the gates, partitions
       and ``clk_lite`` are balanced to includes the free registers of
       ``clk_fabric``, which is asynchronous (3,387 registers in run 17, of
       which 106 are ``clk_fabric``'s). With the fabric registers' arrival
       near 201 ps against ``clk_core``'s 704 ps in run 17's top view, the
       reference came about 16 ps early, and about 7 ps with the new tree.
     - minor
     - Take the reference from ``clk_core``'s registers alone.
     - The tree stage's line giving the free registers' mean, whose count
       must equal ``clk_core``'s register-tree sinks.
   * - C13
     - Hold repair volume. The plan gives no budget, while run 16 added 6,109
       hold cells and run 17 5,218 (4,980 ``HB4xp67_ASAP7_75t_R``), each
       costing 115 to 140 ps of derated setup at SS. The cases above set the
       classes: the bank inputs (C2), the eastern partitions' row inputs
       (C3), the crossings of ``clk_lite`` (C5) and the scan links between a
       gate's registers and a free leaf. Such a link has about 13 ps of hold
       room at FF (24 ps of early clock-to-output, 2 of wire, 5 of SI hold, 8
       of uncertainty) against about 25 ps of spread, so each of the more
       than a thousand links between groups needs a hold cell.
     - minor
     - Give a hold-cell budget for each class in section 9.2, from the
       figures above, and take it into the top's cell count.
     - In the next tree-stage run, the hold repair's cells by master and by
       endpoint class.

The following were worked through and hold as planned:

- A BUFx12 in series is 23 to 27 ps at SS, as the balance's 25 ps step
  assumes, and a trunk stage into 60 um of M6 is 32 to 35 ps before the
  grade, inside the table's 25 to 60 ps.
- Bank and partition clock nets are leaf nets for the router and the check
  alike, because the SRAM's and the view's clock pins have rising-edge arcs.
- No repair adds a clock buffer after the tree, since neither
  ``repair_design`` nor the hold repair touches clock nets and the tree is
  built without ``-repair_clock_nets``.
- Cutting a gate's group at a bank or partition between its registers keeps
  its net off the lower layers round the macro (run 17's 118 um on M3).
- Scan shift is timed through the gates. The flow leaves ``scan_en`` free,
  so shift paths behind every gate get hold repair, sign-off times the gates
  with ``SE`` held at 1, each chain stays in one clock domain, and the path
  from ``scan_en`` to the gates' ``SE`` (setup 69 ps at SS) is bounded by
  the flow's 3,350 ps. The hold of the links between groups is counted in
  C13.
- The resets need no tree. Control registers take a synchronous reset timed
  as data in their domain (the partitions' ``rst_core_n`` against 450 ps),
  the reset inputs reach only the synchronizers' first stages under a
  bounded delay without hold, and the test bypass is bounded by the shift
  window in the flow.

Rows C1, C2, C3, C6, C7 and C12 were taken into the plan's section 9 and
the flow before run 18's trials t18e and t18f (run 18 record, section 3).
Row C4 is met by the clock uncertainty at the partitions' clock pins (plan
section 9.4), its flat-timing comparison still to be run on a routed top.
Rows C5, C8 to C11 and C13 are open: the ports' alignment tolerance of
``clk_lite`` is not yet in the interface specification, and in t18e the
worst path before the tree's repair was a gate's enable (C11). Run 19 took
part of C9 for the banks alone: each bank's output gates hang on the bank's
own buffer, so that the bank and its output registers share their clock
path to it. At the global route of trial t19h the worst hold slack of
``clk_core``, from bank 1 to its output registers, read -10.2 ps, against
-50.9 ps from bank 0 in t19e with the gates on their own tree. The derated
skew report that C9 asks for has not been run. Run 20 clocks the rotation
stage and its header register with the output registers' mean, through
buffer chains on the stage's own leaf nets, so that the bank-to-rotation
paths no longer span the gates' 150 to 200 ps lag (plan, section 9.2). The
launch and capture clock paths of those paths still part at the tree's
root, so C9's derate spread applies to them in full.
