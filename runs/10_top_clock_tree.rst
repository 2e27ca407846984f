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

5. Global Routing Trial
=======================

To see the top's congestion, a copy of the placed database was given the
same tree without repair and routed globally without incremental repair
(``FLOW_BUILD=build/top_g``, ``SKIP_INCREMENTAL_REPAIR=1``). The router did
not converge. After 25 rounds of its extra iterations the congestion
report held 10,944 overflowing edges with a total overflow of 321,350
tracks, and the router began to drop the clock nets' non-default rules
(``GRT-0273`` on 52 nets). It was stopped in its second series of extra
iterations. The following table splits the overflow.

=========================================== ==============
Edges whose nets include                    Overflow
=========================================== ==============
Clock nets                                  279,833 (87%)
Gather nets                                 41,085
All                                         321,350
=========================================== ==============

The worst edge lay at (64, 150) in the tag stage, with a capacity of 20
and a usage of 206, all of them clock nets of the tag line gates
(``clknet_0_u_tags/g_line[*].tag_clk``). By 50 um squares the overflow is
highest in the band's west end (tags and registers, x 0 to 100 um, 160,000) and around the
fill unit and gather (x 250 to 350 um, 91,000). The route hook gives every
clock net that drives no register the layers M6 and M7 alone, as the clock
layer rule asks above the last buffer level, and at the top that is about
2,900 nets, most of them the roots of the 370 gated branches and the gates'
own clock pins that the balancing moved to shared trunk nets. Two layers do
not hold them. The gather's overflow (capacity 6, usage 7 to 9) lies in the
banks' pin channels.

6. Unchecked
============

The top was not routed in detail, because its timing after the tree is far
from met and its global route overflows. Hold after the tree was not
judged. The tree's spread and the number of gated clock nets held to M6 and M7 are
the first things to fix in the next pass, for example by fewer, larger
clock gates at the top, each placed near its registers' centre, by
building the gated branches first, or by a trunk of the project's own.
