# =============================================================================
# rre_eco2.toml : Unzha-RRE ERASED flag metal ECO sign-off configuration
# =============================================================================

include = "signoff/rre_eco2.limits.toml"
design  = "eco2/design.json"

[vars]
layout = "build/eco2/layout"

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
# Layout kept from the spare-cell base
# =============================================================================

# The change is made in metal on the base's routed and filled layout, so
# its cells and fill, pins, outline and supply straps stay.
[frozen]
start  = "build/spare/layout/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]
reason = "the ERASED flag is connected from spare cells in metal only, on the spare-cell base's final layout"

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

# The ECO's views are written from its layout; the committed copies are
# those of its signed-off run.
[[rebuilt]]
committed = "views/eco2/rre.lef"
built     = "build/eco2/views/rre.lef"

[[rebuilt]]
committed = "views/eco2/rre_slow.lib"
built     = "build/eco2/views/rre_slow.lib"

[[rebuilt]]
committed = "views/eco2/rre_fast.lib"
built     = "build/eco2/views/rre_fast.lib"

# =============================================================================
# Size of the change
# =============================================================================

# A metal-only change adds, removes, moves and resizes no cell. The
# change's net list, listed by make eco2-plan before routing, holds 25
# nets: the 8 new ones, the 10 existing nets that gain or lose a pin (three
# reliability bits, bit valid, last pass, command bit 5, the STATUS write
# and read selects, the old read data of bit 5 and the flag's scan output)
# and the 7 tie nets that lose the used inputs (four in cluster c09, two in
# c11 and one in c03). The router may move a neighbour to clear a marker,
# one at most for each of the 8 new nets.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 33
