# ---------------------------------------------------------------------------
# pins.tcl  Pin order and positions
# ---------------------------------------------------------------------------

source $::env(PAU_FLOW)/setup.tcl

namespace eval pau::pins {

    variable edge_layer    M4
    variable south_layer   M5
    variable track         0.048
    variable track_offset  0.012
    variable pin_length    0.2
    variable pin_width     0.024
    variable corner_keep   4.32

    # Place a list of pins along one edge. An empty name leaves a slot free.
    # Positions run from start in steps of a whole number of tracks.
    proc place_list {names edge start step} {
        variable edge_layer
        variable south_layer
        variable track
        variable track_offset
        variable pin_length
        variable pin_width
        lassign [pau::die] die_lx die_ly die_ux die_uy
        set position $start
        foreach name $names {
            set on_track [expr {$track_offset + round(($position - $track_offset) / $track) * $track}]
            if {$name ne ""} {
                switch -- $edge {
                    west  { set placement [list -layer $edge_layer  -location [list $die_lx $on_track] -pin_size [list $pin_length $pin_width]] }
                    east  { set placement [list -layer $edge_layer  -location [list $die_ux $on_track] -pin_size [list $pin_length $pin_width]] }
                    south { set placement [list -layer $south_layer -location [list $on_track $die_ly] -pin_size [list $pin_width $pin_length]] }
                }
                if {[[pau::block] findBTerm $name] eq "NULL"} {
                    error "pau::pins: no port $name"
                }
                place_pin -pin_name $name {*}$placement -force_to_die_boundary
            }
            set position [expr {$position + $step}]
        }
    }

    # Pitch in whole tracks for a list of slots over a span
    proc pitch {slots span} {
        variable track
        set tracks [expr {int(floor($span / ($track * ([llength $slots] - 1))))}]
        if {$tracks < 2} {
            error "pau::pins: [llength $slots] slots do not fit in $span um"
        }
        return [expr {$tracks * $track}]
    }

    # Lanes north to south, each lane contiguous, two free slots between lanes
    proc lanes {edge lanes per_lane_proc} {
        variable corner_keep
        lassign [pau::core] core_lx core_ly core_ux core_uy
        set slots {}
        for {set lane 0} {$lane < $lanes} {incr lane} {
            if {$lane > 0} {
                lappend slots "" ""
            }
            lappend slots {*}[$per_lane_proc $lane]
        }
        set span [expr {$core_uy - $core_ly - 2 * $corner_keep}]
        set step [pitch $slots $span]
        set used [expr {$step * ([llength $slots] - 1)}]
        set top  [expr {($core_uy + $core_ly + $used) / 2}]
        place_list $slots $edge $top [expr {-$step}]
        return [list [llength $slots] $step]
    }

    # A group of south pins centred in an x span
    proc south_group {slots lx ux} {
        variable track
        set step [expr {min([pitch $slots [expr {$ux - $lx}]], 10 * $track)}]
        set used [expr {$step * ([llength $slots] - 1)}]
        place_list $slots south [expr {($lx + $ux - $used) / 2}] $step
        return [list [llength $slots] $step]
    }
}

# ---------------------------------------------------------------------------
# Ingress, west edge
# ---------------------------------------------------------------------------

lassign [pau::pins::lanes west 8 pau::ingress_lane] slots step
puts [format "pau: ingress %d slots at %.3f um" $slots $step]

# ---------------------------------------------------------------------------
# Egress, east edge
# ---------------------------------------------------------------------------

lassign [pau::pins::lanes east 4 pau::egress_lane] slots step
puts [format "pau: egress %d slots at %.3f um" $slots $step]

# ---------------------------------------------------------------------------
# Clocks, resets and APB in the mouth of the second south channel
# ---------------------------------------------------------------------------

set south_pins [pau::south_mouth_pins]
lassign [pau::channel_box south 1] mouth_lx mouth_ly mouth_ux
lassign [pau::pins::south_group $south_pins [expr {$mouth_lx + 1.0}] [expr {$mouth_ux - 1.0}]] slots step
puts [format "pau: clock and APB %d slots at %.3f um" $slots $step]

# ---------------------------------------------------------------------------
# Scan, south ends of the west and east strips
# ---------------------------------------------------------------------------

set scan_west [pau::scan_west_pins]
lassign [pau::west_strip_span] strip_lx strip_ux
pau::pins::south_group $scan_west [expr {$strip_lx + $pau::pins::corner_keep}] [expr {$strip_ux - 1.0}]

set scan_east [pau::scan_east_pins]
lassign [pau::east_strip_span] strip_lx strip_ux
pau::pins::south_group $scan_east [expr {$strip_lx + 1.0}] [expr {$strip_ux - $pau::pins::corner_keep}]

# ---------------------------------------------------------------------------
# Every port placed
# ---------------------------------------------------------------------------

set unplaced {}
foreach bterm [[pau::block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pau::pins: ports without a position: $unplaced"
}
