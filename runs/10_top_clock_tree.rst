.. ----------------------------------------------------------------------------
.. 10_top_clock_tree.rst  First clock trees of the top
.. ----------------------------------------------------------------------------

=================================
Run 10: First Clock Trees of Top
=================================

1. What Ran
===========

The top was synthesized from the RTL of commit ``2dd10df``, placed, and
given its clock tree on 4 to 6 threads, reading the partition's views
written from its clock tree database (``4_cts``)::

    make -f flow/flow.mk meerkat_wrf-synth meerkat_wrf-floorplan meerkat_wrf-place
    make -f flow/flow.mk meerkat_wrf-cts meerkat_wrf-grt

Trial trees were also built on run 09's placed database by short scripts,
without repair, to read the clock arrivals. All figures are at SS with
placement parasitics and the grade's derates.

2. Placement
============

The placed top of the frozen RTL gave a worst setup slack of -18.6 ps and
a TNS of -80 ps with ideal clocks. The worst paths run from the core
reset's synchronizer to about 3,300 registers. The floorplan check passed.

3. The Tree
===========

The partitions' views carry a clock insertion delay (268 to 352 ps at SS,
mean register arrival 316 ps), and the stock tree builder balanced the top
against it. The following table gives what the trial trees showed.

================================================= ============ ============
Tree                                              Registers    Worst skew
                                                  (ps, SS)     (ps)
================================================= ============ ============
Partitions' views from placement (1.2 pF clock    up to 3,340  1,898
pin, 467 ps insertion)
Partitions' views from the tree, stock builder    up to 1,060  576
Partitions and banks off the tree, no insertion   292 to 938   646
delay
The same with insertion delay balancing           361 to 899   538
Gates moved up and partitions fed from the        403 to 1,081 679
clock's input path (``cts_balance.tcl``)
================================================= ============ ============

The clock port is about 200 um from the tree's root, and repair buffers
that path with twelve small buffers (about 280 ps at SS), which every
register shares. The spread itself comes from the tree builder's handling
of the about 370 clock gates at the top: each gate hangs on a leaf net and
adds its own tree and the wire buffers of its branch, up to 540 ps. The
builder's latency balancing added 73 to 953 delay buffers and did not close
the spread. Moving each gate up its branch by the measured excess of its
registers moved 52 to 70 gates by one level and left the spread as it was,
because the latest registers are behind free leaf nets that the bank clock
pins had loaded.

The partitions' feeds put their registers within 20 ps of the free
registers' mean in the trial on run 09's database. On the frozen netlist
the chain from the port ended 86 to 147 ps too early, so the script now adds
buffers in series ahead of a feed that is still early.

4. Repair
=========

After the tree the worst setup slack was -152 ps with a TNS of -50.7 ns on
547 endpoints, the worst being clock gate enables in the fill unit's ring
(``u_fill/g_ring[7].u_entry_gate``), whose gates are clocked up to 600 ps
before the registers that launch their enables. Repair over every failing
endpoint ran 670 passes in 25 minutes without passing -146 ps and was
stopped. Repair over the worst tenth (``TNS_END_PERCENT`` 10), on a tree
built again with the same scripts, stood at -146 ps after 530 passes and 28
minutes (TNS -52.8 ns on 556 endpoints) and was stopped too, so no clock
tree database of the top was written.

5. Unchecked
============

The top was not routed in this run, because its timing after the tree is
far from met. Hold after the tree, congestion and the tree's layers were
not judged. The tree's spread is the first thing to fix in the next pass,
for example by building the gated branches first and placing each gate
near its registers' centre, or by a trunk of the project's own.
