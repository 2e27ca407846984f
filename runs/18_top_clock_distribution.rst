.. ----------------------------------------------------------------------------
.. 18_top_clock_distribution.rst  Top clock redesign judged at tree and route
.. ----------------------------------------------------------------------------

=====================================================================
Run 18: Top Clock Distribution, Judged at the Tree and Global Route
=====================================================================

1. What Ran
===========

Run 18 redesigns the top's clock distribution (design plan, section 9) and
judges it at the tree and global-route stages on run 17's placed top
(``3_place.odb``), with run 15's partition views. Five tree-stage trials
(t18a to t18e) ran in ``build/exp``, each a whole ``meerkat_wrf-cts`` stage
of ``flow/flow.mk`` on 4 to 8 threads; t18b and t18e were then globally
routed. Beside them the partition was rebuilt from synthesis in its own
build folder with the changes of section 6. No top was routed in detail in
this run.

2. The Estimate-to-Route Gap of Run 17
======================================

Run 17's tree stage estimated -19.7 ps of setup and +12.9 ps of hold, and
its routed top read -346.5 and -256.7 ps. Every register clock arrival was
compared between the tree stage's database with its own estimate (clock
wires on M6) and the routed database with its extraction
(``flow/clock_arrivals.tcl`` and ``scripts/compare_arrivals.py``, at SS)::

    compare_arrivals: 13890 clock pins, later minus reference: mean 10.8 ps,
    median 6.8 ps, from -13.2 to 416.2 ps
    FAIL  arrivals  1500 of 13890 clock pins differ by more than 25 ps

Nine in ten registers moved by less than 26 ps. The 1,500 that moved more
are all in the bank region, led by the banks' output registers (960, up to
416 ps) and the gather's bank-select registers (about 190 ps). The table
below follows the worst one, ``u_gather/g_bank_out[6].out_q[108]``, stage
by stage from the trunk's last shared buffer.

====================================== ========= ======== ========== =========
Net (driver)                           HPWL (um) Routed   Estimate   Routed
                                                 (um)     (ps)       (ps)
====================================== ========= ======== ========== =========
net59490 (repair buffer ``wire59501``) 66.8      173      36         113
net59489 (repair buffer ``wire59500``) 53.1      164      40         141
``clkbuf_leaf_182`` net                5.4       4        42         81
gate clone ``u_icg_clone2`` net        23.8      139      38         153
two buffers of the gate's own tree     37.0      144      32         93
Register clock arrival                                    750        1,166
====================================== ========= ======== ========== =========

The gap is routed length. The tree builder's ``-repair_clock_nets`` and the
balance script's ``repair_clock_nets`` put buffers on tree nets after the
gates had moved, and those nets, like the gate clone's, ran from registers
on one side of a bank to registers on the other. The banks block M1 to M4
and M6 over them was the most crowded layer (overflow 644), so the router
took them round the banks on M3 at 2.5 to 6 times their half-perimeter.
The estimate had laid them straight, and on M6 for the nets that clock no
register.

3. Changes
==========

The distribution of section 9 of the design plan, in these scripts:

- ``flow/meerkat_wrf/cts_trunk.tcl``: a BUFx24 at each clock port and one
  every 100 um to its sinks' centre, and a branch of the same pitch from
  ``clk_core``'s port buffer to the eastern partitions' pins. The tree is
  built for the trunks' last nets alone (``-clk_nets``), without
  ``-repair_clock_nets`` and without dummy loads, with leaf clusters of 20
  registers in 30 um and 8 gates in 25 um.
- ``flow/meerkat_wrf/cts_gates.tcl``: gate clones of at most 16 registers
  within 30 um, and never across a bank or partition; ICGx2 to ICGx5 by
  count.
- ``flow/meerkat_wrf/cts_balance.tcl``: buffers ahead of the register
  tree's root for the gates' own delay; the banks' output gates balanced to
  their bank; the partitions fed from the nearest trunk or branch net, the
  tree delayed by the latest partition and the others padded over three
  measured passes; no ``repair_clock_nets``. The banks' buffers hang two
  levels above their nearest register's leaf (``meerkat_wrf/cts.tcl``).
- ``flow/clock_leaves.tcl``: final buffers' nets that drive only gates are
  marked as signal nets, so that the router and the estimate treat them as
  the leaf nets that they are. ``WRF_CLOCK_ROUTE_LAYERS`` is now the clock
  rule itself, M6-M7.
- ``flow/cts_repair.tcl``: repair_design once more after the timing repair,
  whose buffer removal had left ``u_filter3/scan_in[0]`` on a 275 um wire.
- ``constraints/meerkat_wrf.sdc``: extra clock uncertainty at the
  partitions' clock pins for the derate on their insertion (plan section
  9.4), since the partition's views are now written without derates.

A clock-distribution review of the plan change (design review, section 3,
rows C1 to C13) came after trial t18b, and trials t18d and t18e carry its
fixes for C1, C2, C3, C6, C7 and C12.

4. Tree-Stage Trials
====================

The table below gives each trial's tree stage at the flow's slow corner.
``Before`` is the setup slack when the timing repair starts.

===== ============================================ ======== ======== ======== ========= ============
Trial Change                                       Before   WNS (ps) TNS (ps) Hold (ps) Hold buffers
===== ============================================ ======== ======== ======== ========= ============
17    run 17's tree, for comparison                n/a      -19.7    -72.5    +12.9     5,202
t18a  trunk of BUFx12 every 60 um, tree for the     -319.2  stopped  n/a      n/a       n/a
      port nets alone
t18b  partition branch, register tree delayed       -136.1  -15.95   -39.5    +5.0      3,102
      by the gates' delay, gate leaves of 20
t18d  BUFx24 trunk every 100 um, gate leaves of 8   -101.8  stopped  n/a      n/a       n/a
t18e  review fixes, gates of 16 within 30 um        -160.2  -7.73    -10.2    +14.0     2,719
===== ============================================ ======== ======== ======== ========= ============

In t18a the tree builder clustered the gates, which it treats as macros,
four at a time over up to 406 um, and every gate then climbed two levels.
In t18e the gates came 60 ps after the free registers, two buffers ahead of
the register tree took that back, and no gate had to move. Its partitions
ended 9, 2, 10 and 27 ps after the free registers' mean (465 ps at SS
before the tree's delay), and ``clk_lite`` 4 ps. Its worst path before the
repair was a gate's enable (``u_tags/u_commit_gate/u_icg_clone1/ENA``),
whose clock now comes 60 ps ahead of the registers that launch it
(review row C11).

5. Global Route
===============

GLOBAL_ROUTE_PLACEHOLDER

6. The Partition
================

PARTITION_PLACEHOLDER

7. Open
=======

OPEN_PLACEHOLDER
