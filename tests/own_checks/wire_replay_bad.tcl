# ---------------------------------------------------------------------------
# wire_replay_bad.tcl  Bad wire texts for the held-route ECO's replay
# ---------------------------------------------------------------------------
# Usage: ECO_ODB=<routed database> ECO_NET=<routed net> \
#            openroad -exit -no_init PAU_FLOW/../tests/own_checks/wire_replay_bad.tcl
# Replays the net's own wire text (must pass), then texts with one fault each
# (must fail): a point that carries an extension, an unknown layer, a RECT
# with three offsets, an unknown via.

source [file dirname [info script]]/../../flow/eco_route.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set net [$block findNet $::env(ECO_NET)]
set good [pau_eco_wire_text [$net getWire]]
odb::dbWire_destroy [$net getWire]
pau_eco_wire_replay $block $net $good
puts "wire_replay_bad: own text replayed, [llength $good] steps"

proc pau_bad {block net good index line label} {
    odb::dbWire_destroy [$net getWire]
    set bad [lreplace $good $index $index $line]
    if {[catch {pau_eco_wire_replay $block $net $bad} message]} {
        puts "wire_replay_bad: $label: fails: $message"
    } else {
        puts "wire_replay_bad: $label: PASSED, the check missed it"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    pau_eco_wire_replay $block $net $good
}
set point [lsearch -glob $good {POINT *}]
set path [lsearch -glob $good {PATH *}]
set rect [lsearch -glob $good {RECT *}]
set via [lsearch -glob $good {TECH_VIA *}]
pau_bad $block $net $good $point "[lindex $good $point] 5" "point with an extension"
pau_bad $block $net $good $path "PATH M12 ROUTED" "unknown layer"
if {$rect >= 0} {
    pau_bad $block $net $good $rect [lrange [lindex $good $rect] 0 3] "RECT with three offsets"
}
pau_bad $block $net $good $via "TECH_VIA VIA99" "unknown via"
