.. ----------------------------------------------------------------------------
.. 07_top_area.rst  Top level brought under its cell ceiling
.. ----------------------------------------------------------------------------

============================================
Run 07: Top Level Under Its Cell Ceiling
============================================

1. Cause
========

With the reworked tag stage the top's own logic synthesized to 60,380
cells, 56,098 of them neither buffers nor ties, against the specification's
ceiling of 48,000 (1.5 times the planned 32,000). Two causes stood out in
the netlist. ABC mapped every variable part-select as a tree of 2:1
multiplexers at about two cells each, and every ASAP7 scan flop has only an
inverted output, so 8,496 inverters followed the 14,961 flops.

2. Fix
======

Selects were written as one-hot AND-OR, or kept as one-hot registers where
that proved cheaper (the gather's rotation, the FIFO read pointers, the
merge's partition). Registers that feed ports, registers or multiplexers
are stored inverted. The line map is kept as ten ways and the set of entry
0, from which every other entry's set follows. The tag stage divides by
three two bits a stage in place of a multiply by 21846. The function and
every interface of the interface specification are unchanged.

3. Results
==========

The following table gives the cells of each unit from
``make -f flow/flow.mk meerkat_wrf-synth``, before and after.

=============== ============ ============ ================================
Unit            Before       After        Without buffers, before / after
=============== ============ ============ ================================
wrf_tags        23,284       18,140       21,720 / 17,037
wrf_gather      12,576       10,005       11,661 / 8,830
wrf_footprint   9,003        6,840        8,278 / 6,260
wrf_regs        5,904        3,915        5,515 / 3,603
wrf_fill        3,857        3,038        3,611 / 2,843
wrf_async_fifo  3,680        2,388        3,435 / 2,227
wrf_merge       1,982        1,333        1,829 / 1,204
Total           60,380       45,753       56,098 / 42,053
=============== ============ ============ ================================

Flops fell from 14,935 to 13,830. The unit benches, the twelve runs of the
top-level testbench (2153 samples per 1000 cycles, unchanged) and both
levels' mutant bars pass in the CI run on a clean clone. A new surviving
mutant, bit 0 of the division's remainder, matters only for columns at or
above 16,384, which no top-level case reaches.

4. Unchecked
============

The top was not placed again, so its setup slack is still that of run 05,
on the larger netlist. An unplaced check at SS gave the tag read 257 ps and
the rotation 373 ps.
