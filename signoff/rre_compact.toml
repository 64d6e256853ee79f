# =============================================================================
# rre_compact.toml : Unzha-RRE compact derivative sign-off configuration
# =============================================================================

include = "signoff/rre_compact.limits.toml"
design  = "eco2/design.json"

[vars]
layout = "build/compact/layout"

[files]
synth = "build/eco2/synth/rre.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# =============================================================================
# Modes
# =============================================================================

# The SDC picks its mode from SIGNOFF_MODE
[[mode]]
name = "func"
sdc  = ["constraints/rre.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rre.sdc"]

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# =============================================================================
# Crossings
# =============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request", "u_ring.acknowledge", "u_ring.core_up"]
reason = "ring request, core acknowledge and core reset state, each through a two-flop rre_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.command", "u_ring.core_read_data"]
reason = "holding registers, stable while the synchronized request or acknowledge that qualifies them is high"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously and released through rre_reset_sync"

# In scan mode the reset ports bypass the synchronizers and drive every flop.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "scan_mode selects the raw reset ports past the synchronizers, and the tester holds them during a shift"

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into chains by the layout flow"

# =============================================================================
# Hand-off views
# =============================================================================

# make compact-views writes them from the derivative's layout; the committed
# copies are those of its signed-off run.
[[rebuilt]]
committed = "views/compact/rre.lef"
built     = "build/compact/views/rre.lef"

[[rebuilt]]
committed = "views/compact/rre_slow.lib"
built     = "build/compact/views/rre_slow.lib"

[[rebuilt]]
committed = "views/compact/rre_fast.lib"
built     = "build/compact/views/rre_fast.lib"
