.. ----------------------------------------------------------------------------
.. 01_filter_synthesis.rst  First synthesis of the filter partition
.. ----------------------------------------------------------------------------

==========================================
Run 01: First Synthesis of the Partition
==========================================

1. What Ran
===========

``wrf_filter`` was synthesized with the flow's settings (``CORNER = WC``,
``ASAP7_USE_VT = LVT RVT SLVT``, ``SYNTH_ARGS = -noabc``, an empty
``ADDER_MAP_FILE``, ``SYNTH_HIERARCHICAL = 1`` with a keep size of 0, and
``DFFHQx4`` barred) at ``H_LANES`` = 2 and 1. The RTL was the partition as
first landed. The counts are Yosys's local counts, in which a kept
submodule counts as one cell.

The first attempt stopped in the memory guard of the flow::

    Memories found in the design:
     Rows | Width |   Bits | Module
      256 |    64 |  49152 | wrf_coeff
    Error: Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS

``wrf_coeff``'s table is a constant ROM, which becomes logic, so the guard
was raised to 16,384 bits for the partition.

2. Cells per Unit
=================

The following table gives the cells of each unit. ``wrf_coeff`` is
instanced once for each horizontal lane and once in the vertical filter.

=============== ============== ============== ==============
Unit            H_LANES = 2,   H_LANES = 2    H_LANES = 1
                first run
=============== ============== ============== ==============
wrf_filter      504            504            504
wrf_window      1,593          1,539          1,548
wrf_sram_64x256 1 each, 2      108 each, 2    108 each, 2
wrf_hfilter     8,673          8,456          5,305
wrf_coeff       894 each, 3    895 each, 3    895 each, 2
wrf_rowbuf      10,183         7,357          7,451
wrf_vfilter     5,155          5,199          5,176
wrf_outq        3,456          3,481          3,481
Total           32,406         29,595         25,725
Cell area       7,552 um2      7,358 um2      6,911 um2
Flops           6,333          6,390          6,237
=============== ============== ============== ==============

The first column is the first run. The other two add
``SYNTH_OPT_HIER = 1``, which carries constants across the kept module
boundaries (run 02 gives the reason), so the tie cells of the unused write
data bits now sit in the SRAM wrappers. The totals include the two
``fakeram7_64x256`` window buffers (3,035 um2 by their Liberty area) and the
three clock gates. At ``H_LANES`` = 2 the partition lands 2% above the plan's
29,000 cells and far below the limit of 58,000. ``H_LANES`` = 1 saves 3,900
cells (13%), because the row buffer, vertical filter and output queue do not
scale with the lanes.

3. Commands
===========

::

    make -f flow/flow.mk wrf_filter-synth
    make -f flow/flow.mk wrf_filter-synth H_LANES=1

The counts are in ``reports/asap7/wrf_filter/base/synth_stat.txt`` of each
run's build folder.
