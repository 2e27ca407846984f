.. ----------------------------------------------------------------------------
.. 09_top_placement.rst  Top placed again after the area rework
.. ----------------------------------------------------------------------------

==============================================
Run 09: Top Placed Again After the Area Rework
==============================================

1. What Ran
===========

The top was synthesized from the RTL of run 07 and taken through floorplan
and placement on 6 threads, reading the partition's abstract of run 04::

    make -f flow/flow.mk meerkat_wrf-synth meerkat_wrf-floorplan meerkat_wrf-place \
        FLOW_BUILD=build/top_a FLOW_CORES=6 GLOBAL_PLACEMENT_ARGS='-bin_grid_count 256'
    make -f flow/flow.mk meerkat_wrf-timing FLOW_BUILD=build/top_a

2. Global Placement
===================

The first attempt stopped in the placement without pins::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
    resulting in an invalid step length (Inf or NaN).

Overflow had fallen to 0.22 at iteration 390, and in the next ten iterations
the wire length grew by 147% and overflow rose again until the step length
overflowed. The placer had chosen 512 x 512 bins of 0.85 x 0.53 um for a core
of which 78% is fixed partitions and banks, so almost every bin outside the
band is full of fixed area. With 256 x 256 bins (1.7 x 1.05 um, about five
average cells each) the same step converged in 56 seconds, and the timing
driven step after it converged too. Synthesis took 3 minutes, floorplan and
placement 21 minutes.

3. The Test Bypass in the Flow
==============================

Timed with the SDC of the day, the worst path was -372 ps::

    u_reset_core/stage2 -> u_fill/u_core_reset_fabric (bypass) -> ... -> axi_rready

Every path below -15 ps ran from one domain's reset synchronizer through the
test bypass of the synchronizer that brings that reset into another domain.
The bypass is selected only while ``test_mode`` is 1, and in shift mode the
first synchronizer is bypassed as well, so these paths exist in neither
sign-off mode. The flow now holds ``test_mode`` at 0 as ``func`` does, while
``scan_en`` stays free for the clock gates (review finding R8).

4. Results
==========

The following table gives the placed top at SS with ideal clocks, placement
parasitics and the partition's abstract.

=========================== ===================== =====================
Figure                      Run 05                Run 09
=========================== ===================== =====================
Standard cells (no taps)    130,899               59,042
SLVT share                  17.0%                 9.7%
Utilization of the core     n/a                   81.4% (macros counted)
WNS (ps)                    -521                  -29
TNS (ps)                    -141,299              -163
Worst hold slack (ps)       9.6 (ideal)           8.0 (ideal)
Slew violations             128                   139
=========================== ===================== =====================

The worst paths left are these::

    u_fill/u_data_fifo/u_rd_gray_sync/stage2[3] -> axi_rready          -29.32
    u_reset_core/stage2 -> u_fill/u_data_fifo/rd_bin[0]                -14.64
    u_reset_core/stage2 -> u_tags/stage1_count[0]                      -13.23
    axi_arready -> u_fill/burst_addr[21]                                -5.72

``axi_rready`` is decoded from the data FIFO's synchronized pointer in the
output cycle and should leave a register. The core reset's fanout reaches
about 3,300 registers from one synchronizer. The floorplan check passed
(chains, pins, partitions, keep-out, banks, layers).

5. Unchecked
============

The slew violations lie on nets that cross the partitions, where no buffer
can stand (the AXI4 outputs and the partitions' scan outputs). They are left
to the repair after the clock tree, which has not yet been judged. Hold, the
clock tree and routing were not run in this record.
