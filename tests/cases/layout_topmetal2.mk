# =============================================================================
# layout_topmetal2.mk : layout settings with signals on TopMetal2
# =============================================================================

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
