.. ----------------------------------------------------------------------------
.. 08_filter_route.rst  Partition routed and signed off once
.. ----------------------------------------------------------------------------

=============================================
Run 08: Partition Routed and Signed Off Once
=============================================

1. What Ran
===========

The partition was taken from its placed database through the clock tree,
global and detailed routing, finishing and its views on 6 threads, then
signed off once with every check::

    make -f flow/flow.mk wrf_filter-cts wrf_filter-grt wrf_filter-route wrf_filter-final wrf_filter-views
    signoff run signoff/wrf_filter.toml -j 6 --out build/signoff/wrf_filter.full

The tree is built from BUFx12 with the clock wire estimated on M5, and its
nets above the last buffer level are routed on M5 and M6. The machine ran
three other flows beside it, so the times below are long.

2. Clock Tree and Hold
======================

The first tree needed 5,157 hold buffers. Three quarters of them sat on
scan links, because chains stitched by placement crossed leaf nets on
5,055 of 6,450 links. The chains are now reordered by leaf net after the
tree (``flow/scan_reorder.tcl``), which left 985 crossing links and 1,757
hold buffers. Leaf nets that clock mostly input-port registers are
advanced by one level, and the hold margin was lowered from 15 to 6 ps.

=============================== ============ ============
Figure                          First tree   Final tree
=============================== ============ ============
Hold buffers after the tree     5,157        1,757
Setup WNS after the tree (ps)   -59.6        +3.3
Setup WNS after global route    -13.7        -1.1
Global route overflow           0            0
=============================== ============ ============

3. Routing
==========

Detailed routing ran for 3 hours 3 minutes. Its violations by iteration
were 13,220, 1,912, 1,415, 39, 4, 4 and 0. The routed partition is shown
below.

.. image:: img/wrf_filter_routed.png

The views written from the routed database give the clock insertion that
the top balances to.

======== ========================== ======================
Corner   Clock tree path (ps)       Mean register arrival
======== ========================== ======================
SS       238.4 to 303.8             280.1
TT       180.7 to 227.4             207.4
FF       147.3 to 187.0             171.1
======== ========================== ======================

4. Sign-off
===========

The run ended in SIGNOFF FAIL. The following checks passed: lock, design,
bench, coverage, mutants, size (27,334 cells), equiv, rtl, crossings,
placement (48.8%), macros, grid, power (28.2 mW at TT, 16.2 mW of it in the
window buffers), ir (0.95% on VSS and 0.42% on VDD against 1.0%, fed at
the top's 320 contacts of each rail), drc (0 markers in the 40 of 198
windows that the deck ran, beside 16,115 in rules that stock blocks break
too), lvs, corners, parasitics, clocks, sdc, constrained and exceptions.
The following lines give the failures::

    slack      setup/func/SS -0.012 ns, row_data[156] to word_data[156]; 11 of 13565 endpoints miss
               hold/func/FF -0.3 ps
    electrical slew/func/SS 40 pins over; worst clkbuf_0_clk_core/A 0.1155 ns (at most 0.09)
    gatesim    synth/test=workload fails from ones: row 0 of the stream not expected
               (phase power-on reset, 1364 ps)
    structure  unread_input: row_header, test_mode

The setup miss is an input path: the row bus budget of 640 ps, three hold
buffers on the wire, and an input register whose leaf net was advanced for
hold. The slew miss is the clock root behind the BUFx2 that sign-off puts
on the clock port. From all-ones flops the netlist shows a row before the
retimed reset has taken effect, which the interface specification allows
until the third edge and the bench does not yet. The two unread inputs are
now listed with their reasons. The project's clock-layer check, in a
revision not yet committed, fails on the routed database with 118 shapes
of 58 trunk nets outside M5 and M6, stubs down to M4 near their pins.

5. Unchecked
============

The repair on the routed wires that should close the setup and slew misses
(``flow/route_repair.tcl``) was being tried when this record was written and
is not part of this run. ``runs/signoff.csv`` was not recorded, so the
record check is open. DRC ran on a sample of windows only.
