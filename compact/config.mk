# =============================================================================
# config.mk : layout settings of the compact derivative
# =============================================================================

# The derivative takes the spare-cell base's settings and changes what its
# smaller outline calls for, each change with its reason below.
include $(dir $(lastword $(MAKEFILE_LIST)))../spare/config.mk

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Core width and height in um (datasheet 18.2): two records side by side and
# a south channel of 140.32 um, and 238 rows, which keep the die under
# 1.60 mm2 and under 2:1
export FROZEN_CORE_SIZE    = 1709.28 899.64

# The band holds the output record against the east edge, with the stream
# pins under it (datasheet 18.3)
export MACRO_PLACEMENT_TCL = $(LAYOUT_ROOT)/compact/floorplan.tcl

# The 188 pins of the north-east record east of the band's rows leave
# westward between it and the output record, on Metal3 and Metal5. With no
# rows there (40.68 um between the macros) they needed 146% of the tracks
# that the router leaves (review row C1). 80 um of rows, as in the base,
# give 127.6 um between the macros.
export RESULT_GAP_ROWS     = 80

# -----------------------------------------------------------------------------
# Spare clusters
# -----------------------------------------------------------------------------

# Cluster centres in um (datasheet 18.6): six columns by two rows over the
# band, with the north-east site moved into the rows above the output
# record and the site beside it moved west of the record's halo, and one
# cluster in each channel between the records
export SPARE_SITES = 152.5 342.9  437.4 342.9  722.3 342.9  1007.2 342.9  1292.1 342.9  1577.0 342.9 \
                     152.5 579.4  437.4 579.4  722.3 579.4  1007.2 579.4  1240.0 579.4  1577.0 667.0 \
                     864.7 117.0  864.7 815.3

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The rows start at 55.8% with the spares, against 33% in the base, and the
# tree and repair add about 4 points. A target of 0.68 leaves the placer
# room above that in every bin, where the base's 0.60 would pack the logic
# to within 5 points of its floor.
export PLACE_DENSITY = 0.68

# -----------------------------------------------------------------------------
# Metal fill
# -----------------------------------------------------------------------------

# The macros take 43% of the die, against 32% in the base, and the denser
# rows leave the fill less room at the base's keep-out of 0.84 um, so the
# first layout held Metal2 at 30.8% and Metal3 at 34.1% of the die, under
# the kit's 35% (run r45). The fill also takes the margin between core and
# die up to 1 um from the edge, and Metal2 fill keeps 0.45 um from other
# shapes (datasheet 18.8). Shapes narrower than 1 um break the kit's
# MxFil.a1.
export METAL_FILL_RULES = $(LAYOUT_ROOT)/compact/metal_fill.json
export METAL_FILL_EDGE  = 1.0

# Clock gate outputs buffered where over the repair's slew, then the tree
# script (compact/clock_tree.tcl)
export POST_CTS_TCL = $(LAYOUT_ROOT)/compact/clock_tree.tcl
