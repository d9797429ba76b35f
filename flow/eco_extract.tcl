# ---------------------------------------------------------------------------
# eco_extract.tcl  Parasitics of the routed database for the ECO
# ---------------------------------------------------------------------------
# Started by hooks/pre_final_report.tcl in a session of its own, because
# extract_parasitics drops the router's patches from the database it runs on.

foreach name {ECO_ODB ECO_SPEF RCX_RULES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_extract: $name is not set"
    }
}
read_db $::env(ECO_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
if {![file exists $::env(ECO_SPEF)] || [file size $::env(ECO_SPEF)] == 0} {
    error "eco_extract: no parasitics written"
}
