# ---------------------------------------------------------------------------
# eco_held_route.tcl  Routing of changed nets among held wires
# ---------------------------------------------------------------------------
# Started by eco_slew.tcl (PAU_SLEW_ROUTE=held) in a scratch session of its
# own. The router of this OpenROAD build routes every regular net again,
# and an ECO that left the other wires in place stopped on DRT-1231 at pins
# of untouched nets (runs/closure.rst, section 13). Here every routed signal
# net that is not to be routed is made special, with its shapes as special
# wires, so that the router keeps it as a fixed shape; global route and
# detailed routing then draw the changed nets only. Their wires are written
# as text (eco_route.tcl, pau_eco_wire_text) for the ECO's session to replay
# onto its own database. The layout is read from DEF: the way of holding
# nets that this follows was seen to crash when started from the database.
#
# ECO_DEF    the patched layout, the changed nets without wires
# ECO_NETS   the names of the nets to route, one a line
# ECO_WIRES  written: block vias used (VIADEF), then each net's wire
# ECO_DRC    the router's violation report

foreach name {ECO_DEF ECO_NETS ECO_WIRES ECO_DRC TECH_LEF SC_LEF PLATFORM_DIR PAU_FLOW} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_held_route: $name is not set"
    }
}
source $::env(PAU_FLOW)/eco_route.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
if {[info exists ::env(ADDITIONAL_LEFS)]} {
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

set route [dict create]
set handle [open $::env(ECO_NETS) r]
foreach name [split [string trim [read $handle]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_held_route: no net $name"
    }
    if {[$net getWire] ne "NULL" || [$net isSpecial]} {
        error "eco_held_route: $name, to be routed, has a wire or is special"
    }
    dict set route $name 1
}
close $handle
if {[dict size $route] == 0} {
    error "eco_held_route: no net to route in $::env(ECO_NETS)"
}

# Global route of the whole design, ahead of holding: guides for the
# changed nets that share each tile's tracks with every other net. Global
# route sees no special wiring of signal nets, so with the held nets made
# special first its guides crossed bands whose tracks they fill, and the
# router left 87 shorts against held wires on three long nets (seen on the
# base revision).
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PAU_FLOW)/hooks/pre_global_route.tcl
global_route -verbose

# Every other routed net is held: its wire becomes special wiring of the
# same shapes.
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $route [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [pau_eco_wire_shapes $wire] {
        if {[lindex $shape 0] eq "segment"} {
            odb::dbSBox_create $swire {*}[lrange $shape 1 5] NONE
        } else {
            odb::dbSBox_create $swire {*}[lrange $shape 1 3] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco_held_route: $held nets held as special wiring ($shapes shapes), [dict size $route] nets to route"

detailed_route -output_drc $::env(ECO_DRC) -verbose 1 {*}[expr {[info exists ::env(ECO_DRT_ARGS)] ? $::env(ECO_DRT_ARGS) : ""}]
set violations [detailed_route_num_drvs]
if {$violations > 0} {
    error "eco_held_route: detailed routing left $violations violations ($::env(ECO_DRC))"
}

set vias [dict create]
set text {}
dict for {name unused} $route {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        error "eco_held_route: $name was not routed"
    }
    set lines [pau_eco_wire_text $wire]
    foreach line $lines {
        if {[lindex $line 0] eq "VIA"} {
            dict set vias [lindex $line 1] 1
        }
    }
    lappend text [list NET $name] {*}$lines END
}
set handle [open $::env(ECO_WIRES) w]
foreach name [dict keys $vias] {
    puts $handle [pau_eco_via_text [$block findVia $name]]
}
puts $handle [join $text \n]
close $handle
puts "eco_held_route: [dict size $route] wires written, [dict size $vias] block vias"
