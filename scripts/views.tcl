# ---------------------------------------------------------------------------
# views.tcl  Hand-off views of a routed database
# ---------------------------------------------------------------------------
# Runs in the flow's environment (make views). VIEW is "layout" for the LEF,
# DEF, netlist and SPEF, or a corner (slow, typ, fast) for that corner's
# Liberty. The typical corner is sign-off's corner for power and IR drop.

foreach name {ODB_FILE VIEW VIEW_DIR PAU_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "views: $name is not set"
    }
}
if {![file exists $::env(ODB_FILE)]} {
    error "views: no database $::env(ODB_FILE)"
}
file mkdir $::env(VIEW_DIR)
set stem $::env(VIEW_DIR)/pau
source $::env(SCRIPTS_DIR)/util.tcl

# One corner a session. With both loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
switch -- $::env(VIEW) {
    layout  -
    slow    { set libraries $::env(SLOW_LIB_FILES) }
    typ     { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
    fast    { set libraries $::env(FAST_LIB_FILES) }
    default { error "views: unknown view $::env(VIEW)" }
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(ODB_FILE)

# ---------------------------------------------------------------------------
# Layout views
# ---------------------------------------------------------------------------

if {$::env(VIEW) eq "layout"} {
    write_abstract_lef -bloat_occupied_layers $stem.lef
    write_def $stem.def
    write_verilog -remove_cells [find_physical_only_masters] $stem.v

    # Extraction drops the router's patches, so the DEF is written first.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $stem.spef
    if {![file exists $stem.spef] || [file size $stem.spef] == 0} {
        error "views: extraction wrote no SPEF"
    }
    puts "views: LEF, DEF, netlist and SPEF in $::env(VIEW_DIR)"
    exit
}

# ---------------------------------------------------------------------------
# Timing view of one corner
# ---------------------------------------------------------------------------

if {![file exists $stem.spef]} {
    error "views: $stem.spef is missing, write the layout views first"
}
read_spef $stem.spef

# The model must not carry the SDC's port driver or output load into its
# arcs, or a top that drives and loads the pins again counts them twice.
# write_timing_model takes each output's arrival at the set_load and adds the
# table's load on top of it. Neither set_drive 0 nor set_load 0 undid the
# SDC's line in OpenSTA, so the SDC is read from a copy without both.
set source [open $::env(PAU_SDC)]
regsub -all -line {^\s*(set_driving_cell|set_load)\M.*$} [read $source] "" constraints
close $source
set channel [file tempfile model_sdc pau_model.sdc]
puts $channel $constraints
close $channel

set ::clock_tree_built 1
read_sdc $model_sdc
file delete $model_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name pau_$::env(VIEW) $stem\_$::env(VIEW).lib
puts "views: $stem\_$::env(VIEW).lib"
