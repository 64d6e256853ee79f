# =============================================================================
# config.mk : layout settings of the metal-only ECO
# =============================================================================

# The ECO runs on the base's database with the base's settings
include $(dir $(lastword $(MAKEFILE_LIST)))../spare/config.mk

# -----------------------------------------------------------------------------
# Metal fill
# -----------------------------------------------------------------------------

# Fill on Metal1 to Metal5 is cleared this far around the guides of the
# rerouted nets: the fill's keep-out of 0.84 um and half a wire at the
# guide's edge.
export ECO_FILL_CLEARANCE = 1.0
