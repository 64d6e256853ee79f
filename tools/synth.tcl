# =============================================================================
# synth.tcl : gatesyn script for the flat rre netlist
# =============================================================================

set out_dir $::env(SYNTH_OUT)
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out_dir

# =============================================================================
# Libraries
# =============================================================================

# The slow corner goes first because it sets the units, and the SRAMs go last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Without the technology LEF the wire load model of the library roughly
# doubles the area.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

# Scan flops are swapped in by the layout flow and delay cells are left to
# hold repair. Latches, tristate cells and the kit's plain clock gate have no
# place in this design.
set_dont_use -quiet {
    sg13g2_IOPad*
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_sdf*
    sg13g2_dlygate4sd*
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_ebufn*
    sg13g2_einvn*
}

set_thread_count 8

# =============================================================================
# Sources
# =============================================================================

set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
}
# Bits of unpacked arrays are named by their place in the whole array
# (path[83]), as the RTL reader of sign-off names them.
read_rtl -top $::env(SYNTH_TOP) -arrays bits {*}$parameters {*}$::env(SYNTH_FILES)

# Kept modules name their cells with a slash, which the crossing exceptions
# of the SDC do not match, so this build serves the area report alone.
if {[info exists ::env(SYNTH_BY_MODULE)] && $::env(SYNTH_BY_MODULE)} {
    set_keep_hierarchy -all
}

# =============================================================================
# Registers
# =============================================================================

# Sign-off compares registers by name with the RTL, so none is dropped, joined
# or inverted. The RTL reader names the coefficient accumulators by the
# top-level wires that copy them, so these flops take the same names.
set register_names [open $out_dir/register_names.txt w]
for {set bit 0} {$bit < 96} {incr bit} {
    puts $register_names "cancel_coef\[$bit\]"
}
for {set bit 0} {$bit < 84} {incr bit} {
    puts $register_names "eq_coef\[$bit\]"
}
close $register_names
set_register_policy -like $out_dir/register_names.txt keep
set_keep_registers
set_design_rules -same_polarity

# =============================================================================
# Constraints
# =============================================================================

set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep every instantiated clock gate, also one whose enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# =============================================================================
# Synthesis
# =============================================================================

synthesize -stages $out_dir/stages

write_netlist $out_dir/rre.v
# The record names each bit by its declared element (window[3][5]), which
# the netlist checks read.
write_register_record -declared $out_dir/registers.tsv

# =============================================================================
# Reports
# =============================================================================

report_results                > $out_dir/results.rpt
report_cell_usage             > $out_dir/cells.rpt
report_design_area            > $out_dir/area.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20  > $out_dir/paths.rpt
report_check_types            > $out_dir/electrical.rpt
report_self_check             > $out_dir/self_check.rpt

# Cell counts without buffers and ties, as sign-off counts logic cells
set counts [dict create cells 0 buffers 0 ties 0 macros 0]
foreach cell [get_cells *] {
    dict incr counts cells
    if {[get_property $cell is_macro]} {
        dict incr counts macros
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match sg13g2_tie* [get_property $cell ref_name]]} {
        dict incr counts ties
    }
}
dict set counts logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set summary [open $out_dir/summary.rpt w]
dict for {name value} $counts {
    puts $summary [format "%-8s %8d" $name $value]
}
close $summary
