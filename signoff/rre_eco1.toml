# =============================================================================
# rre_eco1.toml : Unzha-RRE release 1.2 sign-off configuration
# =============================================================================

# The specification's limits, and the layout kept from release 1.1, whose
# list of replaced cells scripts/eco_frozen.py writes from the ECO's reports
include = ["signoff/rre.limits.toml", "signoff/rre_eco1_frozen.toml"]
design  = "eco/design.json"

[vars]
layout = "build/eco/layout"

[files]
synth = "build/eco/synth/rre.v"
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

# make eco-views writes them from the ECO's layout; the committed copies are
# those of the signed-off run of release 1.2.
[[rebuilt]]
committed = "views/eco1/rre.lef"
built     = "build/eco/views/rre.lef"

[[rebuilt]]
committed = "views/eco1/rre_slow.lib"
built     = "build/eco/views/rre_slow.lib"

[[rebuilt]]
committed = "views/eco1/rre_fast.lib"
built     = "build/eco/views/rre_fast.lib"

# =============================================================================
# Goals of the change
# =============================================================================

# Every pass framed as pass 1 in every bench run
[[goal]]
figure = "bench_max_framing_shifts"
max    = 0

# The bounds were derived for the framing repair's change: cones of 4,028
# cells and 217 registers, the equalizer row that is rebuilt included, and
# 15 leaf buffers where every leaf of the clock, reset and scan enable
# trees is full. Repair may add about 20% to them, which gives 5,100. 1,029
# release cells fed only the changed inputs. No release cell moves or
# changes size. Rerouted are the nets of the added cells (5,100 at most)
# and of the removed ones (1,029), about 300 nets that gain or lose pins
# (the cones' input nets, 72 rewired inputs, the clock, reset and scan
# enable leaves of the new flops and the scan splice), and the neighbours
# that the router moves on the way: about 500 for release 1.2's 2,780
# cells, so about 1,200 for these, 7,600 in all. The late line fit's change
# was smaller (2,898 cone cells, 219 registers, 19 leaf buffers). The line
# through the halves, with its slope held, has cones of 5,239 cells and 235
# registers, its multiplier among them, and 27 tree buffers (new leaves,
# and copies of full parents where no parent had room): with the same 20%
# for repair the cells added come to 6,314, so 6,400 at most. Its cones
# replace the same 1,029 release cells. The same terms with the neighbours
# in proportion to the added cells (1,200 for 5,100, so 1,500 for 6,400)
# give 6,400 + 1,029 + 300 + 1,500, 9,200 in all.
[[goal]]
figure = "cells_added"
max    = 6400

[[goal]]
figure = "cells_removed"
max    = 1029

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 9200
