.. ----------------------------------------------------------------------------
.. 04_filter_ci_flow.rst  CI flow and placed partition
.. ----------------------------------------------------------------------------

==========================================
Run 04: CI Flow and the Placed Partition
==========================================

1. What Ran
===========

The CI target synthesized the partition afresh and took it through
global placement, then the rest of placement was run from that database::

    make -f flow/flow.mk ci-flow
    make -f flow/flow.mk wrf_filter-place          (3_4 and 3_5 only)
    make -f flow/flow.mk wrf_filter-timing check-floorplan wrf_filter-abstract

Scan chains now run from the south edge into the partition and back in six
strips, and the scan pins may take the whole south edge (run 03).

2. CI Flow
==========

``ci-flow`` passed in 17.1 minutes on 8 threads, of which 6.5 went to
timing-driven global placement::

    ci_check: 3_3_place_gp passed (2 macros, supplies VDD and VSS)
    PASS  utilization            46.4% of 17788 um2, target 53.0% on the final database
    PASS  scan                   6456 of 6456 flops on 6 chains, each in one clock domain, 0 reset synchronizer flops off
    check_floorplan: wrf_filter passed

Both checks were seen to fail on bad inputs kept in ``tests/cases``. The
flow check, given an SDC with a port that does not exist
(``make -f flow/flow.mk ci-check-bad``)::

    ci_check: constraint: [WARNING STA-0366] port 'row_parity' not found.
    ci_check: FAILED, 1 faults in 3_3_place_gp

and the floorplan check, given a configuration that routes on M7
(``make -f flow/flow.mk check-floorplan-bad``)::

    FAIL  layers                 MAX_ROUTING_LAYER is M7, the plan gives M6
    check_floorplan: wrf_filter FAILED (1)

During development the flow check also failed on window buffers that stood
12 nm above the core, and on unconnected supply pins before the stored
connection rules were applied.

3. Placed Partition
===================

The following table compares the placement with run 03.

=========================== =========== ===========
Figure                      Run 03      Run 04
=========================== =========== ===========
Instances after placement   34,848      34,830
Utilization                 46.4%       46.4%
Worst setup slack (ps)      91.5        91.3
TNS (ps)                    0           0
Worst hold slack (ps)       10.4        11.6
Slew violations             12          9
Worst slew (ps)             114         114
SLVT share of cells                     22.1%
=========================== =========== ===========

The ``scan_out`` pins now sit beside their chain ends and break no limit.
The nine slew violations left are long wires from an inverter or a window
buffer output to a repair buffer, at up to 24 ps over the limit, which
repair after the clock tree must take::

    place12393/A                           90.00  113.87  -23.87 (VIOLATED)
    u_window/_1736_/Y                      90.00  105.93  -15.93 (VIOLATED)

The abstract for the top (``wrf_filter.lef`` and a Liberty view at each of
the slow, fast and typical corners, each with its own corner's derates) was
written from this database. Its timing rests on placement parasitics and
ideal clocks, so the top's figures that use it are estimates.

4. Unchecked
============

No clock tree, routing or hold repair was run, and the flow's final
utilization is still an estimate (run 02).
