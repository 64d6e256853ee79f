# =============================================================================
# config.mk : layout settings of the 133 MHz grade
# =============================================================================

# The grade takes release 1.1's settings and changes only what its paths
# call for, each change with its reason below.
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

# Functional core_clk period, which the SDC reads
export CORE_PERIOD = 7.5
