.. ----------------------------------------------------------------------------
.. runs.rst  Table of flow runs
.. ----------------------------------------------------------------------------

==========
Flow Runs
==========

Every run below used the committed scripts of its day, 4 to 8 threads, and the
slow corner with the grade's derates for the timing figures. Slack comes
from placement parasitics with ideal clocks until a clock tree is built, so
hold, overflow and DRC are not yet measured. Figures that rest on the
typical-only SRAM views are estimates. The following table lists the runs.

===== =========== ============ ========= ========= ========= ======== ======= ========== ====================================
Run   Level       Stage        WNS (ps)  TNS (ps)  Hold (ps) Overflow DRC     Area (um2) Record
===== =========== ============ ========= ========= ========= ======== ======= ========== ====================================
01    wrf_filter  synthesis    n/a       n/a       n/a       n/a      n/a     7,552      ``01_filter_synthesis.rst``
02    wrf_filter  placement    -0.21     -0.21     (11.7)    n/a      n/a     8,485      ``02_filter_placement.rst``
03    wrf_filter  placement    0         0         (10.4)    n/a      n/a     8,255      ``03_filter_constants.rst``
04    wrf_filter  placement    0         0         (11.6)    n/a      n/a     8,254      ``04_filter_ci_flow.rst``
08    wrf_filter  routed       -12       -57       -0.3      0        0       8,681      ``08_filter_route.rst``
11    wrf_filter  routed       +0.8      0         -0.035    0        0       8,742      ``11_filter_frozen_outline.rst``
13    wrf_filter  routed       -9.5      -13       +0.4      0        0       8,788      ``13_filter_rebuilt.rst``
14    wrf_filter  routed       +5.0      0         +0.4      0        0       n/a        ``14_eco_and_top_band.rst``
15    wrf_filter  routed       +4.6      0         +6.0      0        0       8,767      ``15_full_pass.rst``
17    wrf_filter  routed       +4.6      0         +6.0      0        0       8,767      ``17_make_signoff.rst``
18    wrf_filter  routed       +16.6     0         +6.9      0        0       8,705      ``18_top_clock_distribution.rst``
19    wrf_filter  routed       +14.9     0         +8.3      0        0       8,660      ``19_bank_arrangement.rst``
20    wrf_filter  routed       +17.1     0         +9.6      0        0       8,662      ``20_rotation_and_repairs.rst``
21    wrf_filter  routed       +17.1     0         +9.6      0        0       8,662      ``21_release.rst``
22    wrf_filter  routed       +17.1     0         +9.6      0        0       8,662      ``22_bank_feeds.rst``
23    wrf_filter  routed       +17.1     0         +9.6      0        0       8,662      ``23_tree_centres_and_router_layers.rst``
24    wrf_filter  routed       +17.1     0         +9.6      0        0       8,662      ``24_flush_and_register_mends.rst``
27    wrf_filter  routed       +16.1     0         +8.9      0        0       8,664      ``27_partition_clock_split.rst``
28    wrf_filter  routed       +16.4     0         +9.4      0        0       8,666      ``28_routed_slew_repair_and_top_clocks.rst``
05    meerkat_wrf placement    -521      -141,299  (9.6)     n/a      n/a     102,309    ``05_top_synthesis.rst``
09    meerkat_wrf placement    -29       -163      (8.0)     n/a      n/a     94,803     ``09_top_placement.rst``
10    meerkat_wrf placement    -18.6     -80       (9.0)     n/a      n/a     94,803     ``10_top_clock_tree.rst``
10    meerkat_wrf clock tree   -146      -52,764   n/a       n/a      n/a     n/a        ``10_top_clock_tree.rst``
12    meerkat_wrf placement    -68.2     -131      (n/a)     n/a      n/a     n/a        ``12_top_tree_and_congestion.rst``
12    meerkat_wrf clock tree   -72.7     -5,572    -102.6    99,389   n/a     n/a        ``12_top_tree_and_congestion.rst``
14    meerkat_wrf placement    +5.24     0         (8.96)    n/a      n/a     n/a        ``14_eco_and_top_band.rst``
14    meerkat_wrf clock tree   -31.7     -36,000   -116.9    18,471   n/a     n/a        ``14_eco_and_top_band.rst``
15    meerkat_wrf placement    +32.6     0         (8.8)     n/a      n/a     n/a        ``15_full_pass.rst``
15    meerkat_wrf clock tree   -54.5     -366      -151.3    1,208    n/a     n/a        ``15_full_pass.rst``
15    meerkat_wrf routed       -169.6    n/a       n/a       1,208    0       90,328     ``15_full_pass.rst``
16    meerkat_wrf clock tree   -60.8     -2,344    +13.5     1,033    n/a     n/a        ``16_top_hold.rst``
16    meerkat_wrf routed       -363.0    -54,080   -90.6     1,033    2       90,348     ``16_top_hold.rst``
17    meerkat_wrf clock tree   -19.7     -73       +12.9     1,339    n/a     n/a        ``17_make_signoff.rst``
17    meerkat_wrf routed       -346.5    -23,740   -256.7    1,339    1 short 90,656     ``17_make_signoff.rst``
18    meerkat_wrf clock tree   -13.6     -34       +14.0     1,490    n/a     n/a        ``18_top_clock_distribution.rst``
18    meerkat_wrf routed       -361.4    -47,386   -73.0     1,490    2       89,856     ``18_top_clock_distribution.rst``
19    meerkat_wrf clock tree   -66.6     -858      +10.6     200      n/a     n/a        ``19_bank_arrangement.rst``
19    meerkat_wrf global route -118.8    -9,151    -12.7     200      n/a     n/a        ``19_bank_arrangement.rst``
20    meerkat_wrf global route -68.5     -3,510    -27.6     258      n/a     n/a        ``20_rotation_and_repairs.rst``
20    meerkat_wrf clock tree   -16.4     -23       +14.4     302      n/a     n/a        ``20_rotation_and_repairs.rst``
20    meerkat_wrf routed       +4.1      0         -17.3     281      0       90,065     ``20_rotation_and_repairs.rst``
21    meerkat_wrf clock tree   -26.6     -39       +12.2     n/a      n/a     n/a        ``21_release.rst``
21    meerkat_wrf global route -156.0    -3,546    -40.6     332      n/a     n/a        ``21_release.rst``
21    meerkat_wrf routed       -26.0     -29       -18.4     353      0       90,051     ``21_release.rst``
t22a  meerkat_wrf global route -125.1    -8,958    -68.8     367      n/a     n/a        ``21_release.rst``
t22b  meerkat_wrf global route -129.2    -11,114   -56.6     576      n/a     n/a        ``22_bank_feeds.rst``
22    meerkat_wrf clock tree   -0.56     -0.6      +14.0     n/a      n/a     n/a        ``22_bank_feeds.rst``
22    meerkat_wrf global route -122.9    -8,105    -33.6     565      n/a     n/a        ``22_bank_feeds.rst``
22    meerkat_wrf routed       -32.0     -45       +7.6      521      0       90,027     ``22_bank_feeds.rst``
t23a  meerkat_wrf global route -160.4    -12,121   -20.4     508      n/a     n/a        ``22_bank_feeds.rst``
t23b  meerkat_wrf global route -151.9    -3,453    -24.5     1,632    n/a     n/a        ``22_bank_feeds.rst``
t25   meerkat_wrf global route -71.4     -3,500    +5.3      387      n/a     n/a        ``23_tree_centres_and_router_layers.rst``
t26   meerkat_wrf global route -140.8    -9,238    -18.5     533      n/a     n/a        ``23_tree_centres_and_router_layers.rst``
t27   meerkat_wrf global route -114.2    -7,283    -33.1     465      n/a     n/a        ``23_tree_centres_and_router_layers.rst``
t28   meerkat_wrf global route -133.7    -4,336    -14.2     453      n/a     n/a        ``23_tree_centres_and_router_layers.rst``
t29   meerkat_wrf global route -75.7     -6,699    +8.2      466      n/a     n/a        ``23_tree_centres_and_router_layers.rst``
23    meerkat_wrf clock tree   -0.56     -0.6      +7.8      n/a      n/a     n/a        ``23_tree_centres_and_router_layers.rst``
23    meerkat_wrf global route -69.0     -2,891    +2.2      389      n/a     n/a        ``23_tree_centres_and_router_layers.rst``
23    meerkat_wrf routed       +11.7     0         +7.8      417      0       89,912     ``23_tree_centres_and_router_layers.rst``
24    meerkat_wrf clock tree   -0.90     -0.9      +8.5      n/a      n/a     n/a        ``24_flush_and_register_mends.rst``
24    meerkat_wrf global route -54.5     -342      -6.7      419      n/a     n/a        ``24_flush_and_register_mends.rst``
24    meerkat_wrf routed       +9.4      0         +7.5      425      1       87,662     ``24_flush_and_register_mends.rst``
25    meerkat_wrf clock tree   -73.92    -884      +8.47     n/a      n/a     n/a        ``25_keep_out_rows_and_north_pins.rst``
25    meerkat_wrf global route -361.3    -27,008   -6.38     0        n/a     n/a        ``25_keep_out_rows_and_north_pins.rst``
25    meerkat_wrf routed       +14.2     0         +4.2      0        0       89,882     ``25_keep_out_rows_and_north_pins.rst``
26    meerkat_wrf global route -154.5    -662      -8.35     362      n/a     n/a        ``26_scan_en_tree_and_second_repair.rst``
26    meerkat_wrf routed       +12.8     0         +9.9      399      0       89,741     ``26_scan_en_tree_and_second_repair.rst``
t28a  meerkat_wrf global route -23.5     -100      +8.2      0        n/a     n/a        ``28_routed_slew_repair_and_top_clocks.rst``
28    meerkat_wrf clock tree   +6.41     0         -2.40     n/a      n/a     n/a        ``28_routed_slew_repair_and_top_clocks.rst``
28    meerkat_wrf global route -33.6     -488      +0.8      0        n/a     n/a        ``28_routed_slew_repair_and_top_clocks.rst``
28    meerkat_wrf routed       +11.1     0         -7.7      405      0       90,147     ``29_strap_gaps_and_port_balance.rst``
29    meerkat_wrf global route -72.2     -429      -21.6     0        n/a     n/a        ``29_strap_gaps_and_port_balance.rst``
29    meerkat_wrf routed       -3,246.0  n/a       n/a       1,113    0       90,176     ``29_strap_gaps_and_port_balance.rst``
===== =========== ============ ========= ========= ========= ======== ======= ========== ====================================

Runs 11 to 13 use the frozen outline, and runs 14 and 15 the same
partition with the top's band at 95.04 um (run 14) and 103.68 um (run 15).
Run 12's overflow is the global
router's at its fifth extra iteration with the clock nets on M2 to M7; with
them on M6 and M7 it was 368,482. Run 14's is at the fifth extra iteration
with the clock nets on M2 to M7, and run 15's is the global routing stage's
final report after ten, on the same layers, with the tree's non-default
rules taken off. The partition rows of runs 14 and 15 come from whole
sign-off runs; run 15's ended in SIGNOFF PASS. Run 16's routed top row comes from the top's first whole sign-off
run (setup at SS, hold at FF, DRC on the deck's sampled windows), on the
routed database before the ECO; its clock tree row is the tree stage's own
report with both corners loaded and placement parasitics, and its overflow
that of global routing without repair. Run 15's routed top row is
the ECO stage's extraction at SS before its swaps, its DRC count the
detailed router's, and its area the flow's design area; it has had no
sign-off run. Its hold figure is at FF with placement
parasitics. The area of runs 11 and 13 is the routed design area that the
flow reports. Run 06 (``06_mutants.rst``) is the first mutant and coverage run on the
RTL, which changed the gather. The clock tree row of run 10 is the repair
after the tree, which was stopped before it wrote a database. Run 08's
figures come from its whole sign-off run with extracted parasitics (setup
at SS, hold at FF); its DRC count covers the deck's sampled windows. Run 07 (``07_top_area.rst``) brought the
top's synthesized logic from 56,098 to 42,053 cells without buffers. Hold figures in parentheses are taken with
ideal clocks. Area is the cell
area with taps plus the macros' LEF area, at the top with the partitions'
outlines. The pictures below show, with cells colored by threshold voltage
(LVT blue, RVT green, SLVT orange), the placed partition and top at the
first outline, the top after its tree in run 12 and the
routed partition of run 13 at the frozen outline.

Run 20's partition row comes from its whole sign-off run (SIGNOFF PASS;
setup at SS, hold at the worst corner). Run 20's first top row is trial
t20b at the global route, on t19h's placement with run 18's partition
views. The other two are the full top built from synthesis: the tree
stage's own report with the overflow of its global route, and the routed
database's whole sign-off run (setup at SS, hold at FF, the routing check's
violations) with the overflow of the global route that the repairs before
detailed routing left.

Run 19's partition row comes from the whole sign-off run of its second
build (setup at SS, hold at FF), which failed on slew alone (8 pins up to
92.1 ps). Run 19's top rows are trial t19h, on a placement of its own with run 18's
partition views: the tree stage's report (setup and TNS at SS with
placement parasitics, hold after the repair) and the global route's, with
its parasitics (setup, TNS and hold at SS), both with the overflow of the
global route.

Run 18's partition row comes from its whole sign-off run (setup at SS,
hold at FF) and its area is the routed design area that the flow reports.
Its top rows are trial t18f on run 17's placement: the tree stage with the
overflow of its global route, and the routed database before any ECO with
the flow's extraction (setup and hold at SS, the router's last violations);
the top was not signed off in run 18.

Run 17 is one ``make signoff``: the top rebuilt from synthesis on the
routed partition's views, the partition's stages kept from run 15 and its
sign-off run again (SIGNOFF PASS). The top's routed row comes from its
whole sign-off run on the ECO's database: setup and its TNS at SS, hold at
SS (-256.7 ps; -163.0 ps at FF), the DRC column the routing check's one
short (the deck's sampled windows found none). Its clock tree row is the
tree stage's own report, as for run 16.

Run 21 is the release build of 1.0: one ``make signoff`` from a clean clone
of commit 1692c6a with both levels rebuilt from synthesis on 12 threads.
Its routed rows come from the whole sign-off runs: the top's WNS is the
output budget of ``scan_out[20]`` at SS (registers +5.7 ps), its TNS the
sum over the two missing outputs, its hold that at FF, and its overflow
that of the global route after its repairs. Trial t22a rebuilt the top from
the floorplan to the global route on run 21's synthesis with the eastern
partitions' scan ports on the east edge.

Run 22 is one ``make signoff`` from a clean build folder of commit
431ce84 on 12 threads, with the bank clock feeds, the split of wide leaf
nets and the repair stage on the routed top. Its top's routed row comes
from its first whole sign-off run: setup and TNS at SS, hold at its worst
corner, the overflow after the repairs on the global routes and the
routed area less fill cells. Trial t22b built the tree and global route
on t22a's placement before it; trials t23a and t23b rebuilt the top from
run 22's synthesis to the global route with the north gap free of cells,
and t23b also with the strip north of the northern partitions blocked on
M2 to M6 (run 22's record, section 7).

Run 23 is a ``make signoff`` on 12 threads on run 22's build folder, the
partition's stages and the top's synthesis, floorplan and placement kept
from run 22 after their stamps were renewed by hand (its record, section
2), the top redone from its tree with the bank buffers moved to their
loads' middle and the global router's own layer adjustments. Trials t25
(adjustments), t26 (buffers moved) and t27 (adjustments and a spare M8
layer) built the global route on run 22's tree or placement before it,
and t28 (all three, with the north gap free of cells) on run 22's
synthesis; t29 (every tree buffer moved) followed on run 23's placement. Run 23's top routed row comes from its whole sign-off run with
``--record``, as run 22's does.

Run 24 rebuilt both levels from synthesis in an empty build folder on 12
threads after the RTL mends of commit 7a95b7b; its partition is run 23's
bit for bit. Its top routed row comes from its whole sign-off run with
``--record``; its DRC column is the one Metal Spacing marker that the
detailed router and the ECO's reroute left.

Run 25 rebuilt the top from its floorplan on run 24's synthesis, with run
24's partition. Its clock tree row is the tree stage's own report, whose
worst setup lies in the flow's own bound on ``scan_en`` (the worst
``clk_core`` path read -85.2 ps); its global route row is the global route
stage's report, with the same bound's -361.3 ps (``clk_core``: -42.2 ps).
Its routed row comes from its whole sign-off run with ``--record``, with
the overflow of the global route after its repairs and the design area
that the routed database reports. Run 24's routed row gives 87,662 um2,
which is the design area that run 25's floorplan stage reported on the same
synthesis, so it is likely run 24's floorplan figure and not its routed
one; run 24's stage logs were not kept.

Run 27 rebuilt the partition from synthesis in an empty build folder on 12
threads with its slow clock nets split after the tree and on the global
routes; its row comes from its whole sign-off run with ``--record``
(SIGNOFF FAIL on one data pin, 90.01 ps at SS) and the design area of its
final report. The top was not rebuilt on it.

Run 28 rebuilt the partition from its ECO on run 27's routing, with a slew
repair on the extracted routed database, on 10 threads; its row comes from
its whole sign-off run with ``--record`` (SIGNOFF PASS) and the design area
of its final report. Its top rows are the tree stage's own report, after
its hold repair, and the global route stage's report; trial t28a's row is
the global route of the top on run 27's partition with run 26's clock
scripts.

Run 28's routed top row comes from its whole sign-off run with
``--record`` (setup at SS, hold at FF), which ran in the session of run
29; its overflow is that of the global route after the detailed-route
stage's first repairs, and its area the design area that the detailed
route reported, before the ECO. Run 29 rebuilt the top from its global
route on run 28's tree and partition; its global route row is the global
route stage's report (setup and hold on the global routes' estimate, at
SS), and its routed row the ECO's own extraction at SS after its swaps,
the overflow of the global route after the first repairs and the design
area that the detailed route reported. It was stopped there and not signed
off.

.. image:: img/wrf_filter_placed.png

.. image:: img/meerkat_wrf_placed.png

.. image:: img/meerkat_wrf_cts.png

.. image:: img/wrf_filter_routed.png
