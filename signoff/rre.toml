# =============================================================================
# rre.toml : Unzha-RRE sign-off configuration
# =============================================================================

include = "signoff/rre.limits.toml"
design  = "design.json"

# -D layout=FOLDER judges another build of the layout
[vars]
layout = "build/layout"

[files]
synth = "build/synth/rre.v"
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

# make views writes them from the final layout; the committed copies are those
# of the signed-off run.
[[rebuilt]]
committed = "views/rre.lef"
built     = "build/views/rre.lef"

[[rebuilt]]
committed = "views/rre_slow.lib"
built     = "build/views/rre_slow.lib"

[[rebuilt]]
committed = "views/rre_fast.lib"
built     = "build/views/rre_fast.lib"
