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

# The band holds the output record at its top against the east edge, with
# the stream pins under it (datasheet 18.3)
export MACRO_PLACEMENT_TCL = $(LAYOUT_ROOT)/compact/floorplan.tcl

# -----------------------------------------------------------------------------
# Spare clusters
# -----------------------------------------------------------------------------

# Cluster centres in um (datasheet 18.5): six columns by two rows over the
# band, with the north-east site left out under the output record and the
# column beside it moved west of the record's halo, and one cluster in each
# channel between the records
export SPARE_SITES = 152.5 342.9  437.4 342.9  722.3 342.9  1007.2 342.9  1292.1 342.9  1577.0 342.9 \
                     152.5 579.4  437.4 579.4  722.3 579.4  1007.2 579.4  1240.0 579.4 \
                     864.7 117.0  864.7 815.3
