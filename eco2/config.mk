# =============================================================================
# config.mk : layout settings of the metal-only ECO
# =============================================================================

# The ECO runs on the base's database with the base's settings
include $(dir $(lastword $(MAKEFILE_LIST)))../spare/config.mk

# -----------------------------------------------------------------------------
# Spare choice
# -----------------------------------------------------------------------------

# A used spare must lie within the base's reach of the design pins that it
# connects, or the stage stops
export ECO_SPARE_REACH = $(SPARE_REACH)

# Text that lets a run use a spare beyond that reach, and goes into the
# report. Left empty, so that a far spare stops the stage.
export ECO_FAR_SPARE_REASON =

# -----------------------------------------------------------------------------
# Metal fill
# -----------------------------------------------------------------------------

# Fill on Metal1 to Metal5 is cleared this far around the guides of the
# rerouted nets: the fill's keep-out of 0.84 um and half a wire at the
# guide's edge.
export ECO_FILL_CLEARANCE = 1.0
