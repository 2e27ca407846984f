.. ----------------------------------------------------------------------------
.. 05_top_synthesis.rst  First synthesis and placement of the top
.. ----------------------------------------------------------------------------

=============================================
Run 05: First Synthesis and Placement of Top
=============================================

1. What Ran
===========

The top was synthesized with the partition's settings, reading
``wrf_filter`` as the abstract of run 04, then taken through floorplan and
placement::

    make -f flow/flow.mk meerkat_wrf-synth meerkat_wrf-floorplan meerkat_wrf-place

2. Cells per Unit
=================

The following table gives Yosys's local counts, in which a kept submodule
counts as one cell.

===================== ======================== ============ ============
Unit                  Instances                Cells        Area (um2)
===================== ======================== ============ ============
wrf_tags              1                        60,566       7,430
wrf_gather            1 (eight bank wrappers)  12,576       1,650
wrf_footprint         1                        9,003        1,120
wrf_regs              1                        5,904        796
wrf_fill              1                        3,857        569
wrf_async_fifo        2                        3,096, 584   471, 89
wrf_merge             1                        1,982        229
wrf_sync              2                        24, 18       3, 3
wrf_reset_sync        7                        7 each       1 each
meerkat_wrf           1                        39           3
Total                                          98,201
===================== ======================== ============ ============

The total includes the four partitions and eight banks as one cell each. The
top's own logic is about 98,190 cells and 12,400 um2, with 14,957 flops, of
which 14 are the reset synchronizers' flops with an asynchronous reset. This
is three times the locked ceiling of 32,000 cells for the top, and
``wrf_tags`` alone holds 62% of it.

3. Placement
============

Floorplan and placement took 52 minutes on 8 threads, 28 of them in
timing-driven global placement. The check held the database to its
targets::

    PASS  pins                   every signal pin on its edge and layer
    PASS  partitions             four partitions in place, gaps at most 12 um
    PASS  axi_pins               north pins within 19.9 um of the gap center
    PASS  keepout                24 x 24 um at (132.87, 123.81) clear of rows, cells and M1-M4
    PASS  banks                  eight banks east of the keep-out
    PASS  scan                   14943 of 14957 flops on 8 chains, each in one clock domain, 14 reset synchronizer flops off

The following table gives the placed figures at SS, with ideal clocks,
placement parasitics and the partitions by their abstract. The first
column is the SDC the run was placed with, the second the same database
timed with the committed SDC, which gives ``scan_en``, ``test_mode`` and the
reset inputs no clock in the flow (section 4).

=========================== ================== ==================
Figure                      SDC of the run     Committed SDC
=========================== ================== ==================
Top cells after placement   130,899            130,899
SLVT share of those cells   17.0%              17.0%
WNS (ps)                    -699               -521
TNS (ps)                    -2,541,850         -141,299
Worst hold slack (ps)       9.6 (ideal)        9.6 (ideal)
Slew violations             128                128
=========================== ================== ==================

The worst paths left are these::

    u_tags/stage1_read       -> u_tags/stage2_tag[1][2]                -521.23
    u_fill/ring_sent[0]      -> u_fill/u_request_fifo/g_entry[1].word  -521.06
    u_fill/axi_araddr[23]    -> axi_araddr[23]                         -296.84
    u_reset_core/stage2      -> axi_rready                             -265.61

The first two are logic depth in the tag stage and the fill unit's request
path. The AXI4 outputs leave registers in the band for the north pins 88 um
away, over ``u_filter0`` and ``u_filter1``, and need their registers at the
pins or more of the 625 ps budget. The last passes the reset synchronizer
bypass, which exists only while ``test_mode`` is 1.

4. Diagnosis of the First SDC
=============================

With the first SDC the flow gave ``scan_en`` and ``test_mode`` 300 ps on
``clk_core``. ``test_mode`` then reached the ``clk_lite`` and ``clk_fabric``
outputs through the reset bypass with a window smaller than the output
budget (-699 ps on ``lite_arready``), and ``scan_en``'s 15,000 loads were
held to one core period through a chain of 25 buffers (-566 ps). Neither
input is timed in any sign-off mode, since both are held there, so the flow
now bounds both by the 3,350 ps shift window and cuts their paths to
outputs.

5. Unchecked
============

The top was not placed again with the committed SDC. Hold, the clock tree,
routing and the power grid's drop were not run. All figures rest on the
partition's abstract from placement and on typical-only SRAM views, so they
are estimates.
