.. ----------------------------------------------------------------------------
.. 14_eco_and_top_band.rst  Partition ECO, and the top with its banks moved
.. ----------------------------------------------------------------------------

===========================================================
Run 14: Partition ECO, and the Top with its Banks Moved East
===========================================================

1. What Ran
===========

Two changes came out of runs 12 and 13: a timing ECO on the routed database
of either level, and the top's banks moved from the band's middle to its
east end. The partition's routed database of run 13 got the new ECO stage
on 8 threads and a whole sign-off run. The top was synthesized, floorplanned
and placed again with the new bank placement on 6 threads, got its clock
tree with the delay chain on ``clk_lite`` (``flow/meerkat_wrf/cts_balance.tcl``)
and then two global routing trials::

    make -f flow/flow.mk wrf_filter-eco wrf_filter-final wrf_filter-views FLOW_CORES=8
    signoff run signoff/wrf_filter.toml -j 6 --record --out build/signoff/wrf_filter
    make -f flow/flow.mk meerkat_wrf-synth meerkat_wrf-floorplan meerkat_wrf-place FLOW_CORES=6
    make -f flow/flow.mk meerkat_wrf-cts FLOW_CORES=6

The databases and logs of this run were lost with its machine; the figures
below are those that were read off its logs while it ran. No layout picture
of this run was kept.

2. Partition ECO
================

The ECO stage (``flow/eco.tcl``, run by ``LEVEL-route`` after the detailed
router) extracts the routed database in a session of its own, swaps
threshold voltages at SS in the functional mode, L to SL on the setup
paths below ``WRF_ECO_SETUP_TARGET`` and on drivers whose slew is within
``WRF_ECO_SLEW_MARGIN`` of ``WRF_ECO_SLEW_LIMIT``, and then checks hold at
FF in a session of its own against ``WRF_ECO_HOLD_TARGET``. ASAP7's L, R
and SL cells have the same layout geometry, so a swap needs no new routing.

On run 13's database 15 endpoints were below 15 ps, and 78 swaps (the hold
buffers on the row inputs R to L, their input buffers L to SL) took the
flow's worst setup slack from +0.9 to +15.4 ps. The slew swaps took
``place7442`` (``BUFx4``, ``out_data[126]``) from R to SL and
``place7435`` (``BUFx3``, ``out_data[3]``) from L to SL; the latter still
drives 84.8 ps, over the stage's 82 ps target and under the 90 ps limit. The
hold check passed with the worst slack 28.1 ps at ``word_data[12]``. Run
with a target of 20 ps, the same check failed (10.3 ps at
``word_data[222]``), as it must on a bad input. The flow's slack on the row
inputs reads about 10.4 ps above sign-off's, the input delay's reference
latency.

An earlier ECO extraction and the swaps ran in one session, and OpenRCX's
extraction dropped the detailed router's patches from the database, which
broke DRC, LVS and routing in the sign-off run. The extraction now runs in
a session of its own and writes only a SPEF.

The whole sign-off run on the ECO's database passed every check but the
two open items, ``slack`` and ``electrical``, whose pending rows had listed
them as missing: setup +4.96 ps at SS, hold +0.4 ps at FF, and no slew
fault. Both rows are removed. A repeat of the run with the rows removed
was stopped before it ended, and its result is not known.

3. Top With the Banks at the Band's East End
============================================

The banks now stand 4 um from the core's east edge in two groups of four,
x 225.9 to 308.8 um and 332.8 to 415.7 um, with 24 um for the gather between
them (``flow/meerkat_wrf/macros.tcl``). Placed with ideal clocks, the top
met setup by 5.24 ps and hold by 8.96 ps at SS; the logic fills the band
west of the banks, and the rotation logic sits in the gather's gap. The
largest count of nets across a vertical cut of the band fell from 2,184 to
1,839.

The tree stage cloned 144 of the 526 clock gates and fed the partitions
within 45 ps of the top's registers. ``clk_lite`` now enters through a
chain of 23 ``BUFx12``, which puts its registers 8 ps ahead of
``clk_core``'s mean; before hold repair the worst hold slack went from -596
to -148 ps. After the tree's repair, with placement parasitics, setup was
-31.7 ps (TNS -36 ns over 542 endpoints) at SS, and hold repair stopped at
-116.9 ps after inserting 1,978 buffers, at the scan input of
``u_fill/fw_addr[0]``, whose chain comes from ``u_gather/iss_read[0]``:
their clock arrivals are 578 and 793 ps, the spread of the gated branches.

4. Global Routing Trials
========================

==================================== ============ ============
Clock nets above the last buffer     Overflow at  Overflow at
level                                iteration 5  iteration 10
==================================== ============ ============
M6 and M7 (the clock-layer rule)     421,381      429,683
M2 to M7                             18,471       not run
==================================== ============ ============

With the clock nets held to M6 and M7, nearly all of the overflow lay on
edges that the gated branches cross (the tag lines' ``tag_clk``, the
register lanes' ``lane_clk``) in the band's dense west, at about 22 tracks
of capacity against 387 used; the run was stopped at iteration 10. On M2
to M7 the overflow was 1 or 2 tracks an edge, horizontal, above and below
the west bank group (x 226 to 310 um), and the west was clear. The banks
fill 84 um of the band's 95.04 um, and across them only M6 runs east to
west, so about 130 to 250 more horizontal tracks are needed there, at about
45 tracks for each um of band.

Two follow-ups were started and stopped before they gave
a result: the same database routed with the overflow allowed, and the
whole top rebuilt with a band of 103.68 um.

5. Open
=======

- The top's clock-layer rule (M6 and M7 above the last buffer level) is not
  met by any routable trial; run 15 routes those nets on M2 to M7 and lists
  the miss.
- The band grows to 103.68 um in run 15 (design plan, section 11.2).
- Hold at the top after the tree needs the gated branches' arrivals closer,
  and the stage's hold repair leaves -116.9 ps with placement parasitics.
