.. ----------------------------------------------------------------------------
.. release_1.0.rst  Release note of Meerkat-WRF 1.0
.. ----------------------------------------------------------------------------

=========================
Meerkat-WRF 1.0 Release
=========================

1. What 1.0 Is
==============

Meerkat-WRF 1.0 is the hard block ``meerkat_wrf`` (420.78 x 272.16 um on
ASAP7, 1.1 GHz) with its four copies of the hardened filter partition
``wrf_filter`` (203.31 x 83.16 um), built from the frozen RTL. It was built
and signed off by run 21 (``runs/21_release.rst``) from a clean clone of
commit 1692c6a: one ``make signoff``, both levels rebuilt from synthesis,
then ``signoff run --release`` on each level and ``make release``.

2. Contents
===========

``make release`` builds, for each level, into ``build/release/LEVEL/``:

- the GDS (the top's merged with its four partitions and the banks' views);
- the LVS netlist, with supply pins and physical cells;
- the final netlist, the SPEF of each extraction corner, and the SDC of the
  ``func`` and ``shift`` modes;
- the LEF abstract (pins, obstructions up to the level's top routing layer,
  supply pins), loaded and placed in a fresh OpenROAD session by the
  release's own check;
- Liberty timing models at the aged SS corner, at FF with the clock-cell
  aging derate and at TT, each with the grade's derates applied once, and
  ``LEVEL_models.txt``, which sets each model's port timing against the
  database's own;
- the grade's derate script and the layer rules for the chip's session;
- ``MANIFEST``, which lists every file with its size, SHA-256, the stage or
  database that made it and the commit.

The integration notes (``doc/integration.rst``) describe each file, the
pins, clocks, resets, budgets, scan, the monitor keep-out, power, the
derates and the layer rules. The closure record (``doc/closure.rst``)
gives every sign-off figure of both levels from run 21.

3. What Is Signed Off
=====================

``wrf_filter`` is signed off. Its whole ``signoff run`` on run 21's build
ended in SIGNOFF PASS wrf_filter (29 checks), and ``signoff run
--release`` on it in SIGNOFF PASS: setup +17.1 ps at SS with the 5% OCV
and 4% aging derates, hold +9.6 ps at FF with the clock aging derate,
data slew at most 87.0 ps, clock slew 47.2 ps, static IR drop 0.90% from
the top's contact points, DRC, LVS and routing clean, 52.9% utilization
in the frozen outline.

``meerkat_wrf`` is **not signed off**. Its whole sign-off run on run 21's
database, with run 21's pending rows and figures recorded, ended in
SIGNOFF OPEN meerkat_wrf, with slack, clocks and electrical open (section
4; the run of ``make signoff`` itself ended in SIGNOFF FAIL on its record
of run 20's figures, ``runs/21_release.rst``, section 5), and
``signoff run --release`` on it ended in SIGNOFF FAIL, as it must while
items are open. The release goes out from this routed database, the best
that the project has built, with its misses in ``signoff/pending``.
Routing, LVS, DRC on the deck's sampled windows, static IR drop (1.79% on
VDD, 1.77% on VSS), register setup at every corner (+5.7 ps at SS), the
bench, coverage, mutants, equivalence, crossings and the floorplan check
pass on it.

Every timing, slew, power and IR-drop figure of both levels rests on the
typical-only views of the SRAMs and is therefore an estimate; the top's
figures also rest on the partition's abstract and timing models.

4. What Is Open
===============

At the top (run 21):

- the output budget of ``scan_out[20]`` misses by 26.0 ps at SS in the
  functional mode, on a scan path from ``u_filter3`` across the band to the
  west edge; the same crossing gives flat timing's setup miss of 53.8 ps
  from ``scan_in[8]`` into ``u_filter1``. Both concern scan paths timed at
  the functional clock; in the shift mode both pass;
- hold misses by 18.4 ps at FF on 50 endpoints inside the gather;
- clock slew is 77.9 ps at TT on 6 register clock pins (limit 60 ps), and
  the port skew of ``clk_core`` 54.2 ps at SS on 9 prediction-port
  registers (limit 45.45 ps);
- 609 pins exceed the 90 ps data-slew limit at SS, up to 359 ps;
- the project's clock-layer rule misses on both levels (partition: 85
  shapes of 54 trunk nets on M4 beside the pins; top: 177 shapes of 84
  nets);
- the abstract offers no route into the monitor keep-out.

The integration notes (section 10) give each item with its figure, and
``runs/21_release.rst`` its cause and the work that follows.

5. Rebuilding
=============

From a clean checkout of commit 1692c6a, ``make signoff`` rebuilds both
levels from synthesis and signs them off, and ``make release`` (or
``make``) writes the hand-off sets. Run 21 took 3 hours 24 minutes to the
end of ``make signoff`` on 12 threads, and ``make release`` 30 minutes on 4.
Results repeat at a fixed thread count: run 21's figures up to the top's
ECO equal those of its first start on another machine.

