# ---------------------------------------------------------------------------
# slvt_share.tcl  Share of SLVT cells in a database
# ---------------------------------------------------------------------------
# Runs in the flow's environment (make check-slvt) on ODB_FILE.

set limit 25.0

if {![info exists ::env(ODB_FILE)] || ![file exists $::env(ODB_FILE)]} {
    error "slvt_share: no database ODB_FILE"
}
read_db $::env(ODB_FILE)

set counts {L 0 R 0 SL 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavour]} {
        error "slvt_share: [$inst getName] is of unknown flavour [$master getName]"
    }
    dict incr counts $flavour
    incr total
}
if {$total == 0} {
    error "slvt_share: no cells in $::env(ODB_FILE)"
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
dict for {flavour count} $counts {
    puts [format "slvt_share: %-4s %7d cells  %5.1f %%" $flavour $count [expr {100.0 * $count / $total}]]
}
if {$share > $limit} {
    error [format "slvt_share: SLVT %.1f %% of %d cells is above %.0f %%" $share $total $limit]
}
puts [format "slvt_share: PASS, SLVT %.1f %% of %d cells" $share $total]
