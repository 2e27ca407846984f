# ----------------------------------------------------------------------------
# outline.mk  Partition and die outlines, in um
# ----------------------------------------------------------------------------

# Partition, from the outline derived at RTL freeze (design plan, section
# 11.2): 53% on the final database. The height is a whole
# number of 0.27 um rows and the width of 0.054 um sites.
FILTER_WIDTH   = 203.31
FILTER_HEIGHT  = 83.16
FILTER_MARGIN_X = 0.54
FILTER_MARGIN_Y = 1.08

# Top: two rows of partitions around the band, 12 um between columns. The
# band is 103.68 um (384 rows) from run 14: at 95.04 um global routing
# overflowed by 1 or 2 horizontal tracks an edge above and below the west
# bank group, which leaves only M6 for east-west wires across the banks
# (design plan, section 11.2).
BAND_HEIGHT    = 103.68
COLUMN_GAP     = 12.0
EDGE_MARGIN    = 1.08

calc = $(if $(1),$(shell awk 'BEGIN { printf "%.3f", $(1) }'))

DIE_WIDTH  := $(call calc,2 * $(FILTER_WIDTH) + $(COLUMN_GAP) + 2 * $(EDGE_MARGIN))
DIE_HEIGHT := $(call calc,2 * $(FILTER_HEIGHT) + $(BAND_HEIGHT) + 2 * $(EDGE_MARGIN))
