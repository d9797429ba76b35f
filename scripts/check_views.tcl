# ---------------------------------------------------------------------------
# check_views.tcl  Read-back checks of the hand-off views
# ---------------------------------------------------------------------------
# Runs in the flow's environment (make check-views). CHECK is "layout" (LEF
# against DEF), "sdc" (the shift SDC), or "netlist" or "liberty" for one
# VIEW_CORNER (slow, typ, fast). The liberty check reads the netlist check's port
# times.

foreach name {CHECK VIEW_DIR CHECK_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "check_views: $name is not set"
    }
}
set check $::env(CHECK)
set stem  $::env(VIEW_DIR)/pau
file mkdir $::env(CHECK_DIR)

# Largest difference in ps between a port arc of the Liberty view and the
# block's own timing. Both sides see ideal slews at the pins, and with the
# derates taken off both sides the setup and hold arcs agreed within 0.1 ps,
# so the rest covers table interpolation and the five decimals of the file.
set tolerance 5.0

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "check_views: FAIL $message"
}

proc finish {what} {
    global failures
    if {$failures} {
        error "check_views: $failures failures in the $what check"
    }
    puts "check_views: PASS $what"
}

proc need {path} {
    if {![file exists $path] || [file size $path] == 0} {
        error "check_views: $path is missing or empty"
    }
}

proc read_kit_lefs {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
}

proc read_corner_libraries {corner} {
    switch -- $corner {
        slow    { set libraries $::env(SLOW_LIB_FILES) }
        typ     { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
        fast    { set libraries $::env(FAST_LIB_FILES) }
        default { error "check_views: unknown corner $corner" }
    }
    foreach library $libraries {
        read_liberty $library
    }
}

# Reads an SDC and fails on every object query that finds nothing
proc read_checked_sdc {path} {
    need $path
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::check_views_$query
        proc ::$query {args} [format {
            set found [::check_views_%1$s {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                fail "SDC [file tail $::sdc_path]: %1$s $args matches nothing"
            }
            return $found
        } $query]
    }
    set ::sdc_path $path
    set status [catch {read_sdc $path} message]
    foreach query $queries {
        rename ::$query {}
        rename ::check_views_$query ::$query
    }
    if {$status} {
        fail "SDC [file tail $path] does not read: $message"
    }
}

# The views are written without the SDC's port driver, so the block is timed
# from the same SDC without it, with an ideal slew at every pin.
proc model_sdc {} {
    set path $::env(VIEW_DIR)/pau_func.sdc
    need $path
    set source [open $path]
    set count [regsub -all -line {^\s*set_driving_cell\M.*$} [read $source] "" constraints]
    close $source
    set copy $::env(CHECK_DIR)/pau_func_no_driver_$::corner.sdc
    set file [open $copy w]
    puts $file $constraints
    close $file
    puts "check_views: $count set_driving_cell lines left out of [file tail $path]"
    return $copy
}

# Every connected port's figures in ps, keyed "port kind clock edge". Inputs give the
# required time of the latest (setup) and earliest (hold) data change at the
# pin, outputs the latest (late) and earliest (early) arrival, all counted
# from the clock edge at the clock pin's driver.
proc port_times {} {
    sta::worst_slack_cmd max
    sta::find_requireds
    set times {}
    foreach port [get_ports *] {
        set name  [get_full_name $port]
        set input [expr {[get_property $port direction] eq "input"}]
        set net [[[ord::get_db_block] findBTerm $name] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
        foreach vertex [[sta::get_port_pin $port] vertices] {
            foreach edge {rise fall} {
                foreach side {min max} {
                    set paths [$vertex path_iterator $edge $side]
                    while {[$paths has_next]} {
                        set path [$paths next]
                        set tag  [$path tag]
                        if {[string match "*(clock *" $tag]} continue
                        set clock [lindex $tag 3]
                        if {$input} {
                            set kind  [expr {$side eq "max" ? "setup" : "hold"}]
                            set value [$path required]
                            set worse [expr {$side eq "max" ? "min" : "max"}]
                        } else {
                            set kind  [expr {$side eq "max" ? "late" : "early"}]
                            set value [$path arrival]
                            set worse $side
                        }
                        if {abs($value) > 1e-3} continue
                        set value [expr {$value * 1e12}]
                        set key [list $name $kind $clock $edge]
                        if {[dict exists $times $key]} {
                            set value [tcl::mathfunc::$worse $value [dict get $times $key]]
                        }
                        dict set times $key $value
                    }
                    $paths finish
                }
            }
        }
    }
    return $times
}

proc port_group {port} {
    regsub {\[[0-9]+\]$} $port "" base
    foreach {group members} {
        ingress {req_valid req_vertex req_parent req_ready}
        egress  {out_valid out_vertex out_parent out_ready}
        apb     {psel penable pwrite paddr pwdata prdata pready pslverr}
        reset   {rst_n presetn}
        scan    {scan_in scan_out scan_en test_mode}
    } {
        if {$base in $members} {
            return $group
        }
    }
    return other
}

# ---------------------------------------------------------------------------
# LEF abstract against the routed DEF
# ---------------------------------------------------------------------------

proc pin_shapes {boxes dx dy} {
    set shapes {}
    foreach box $boxes {
        lappend shapes [list [[$box getTechLayer] getName] \
            [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
            [expr {[$box xMax] - $dx}] [expr {[$box yMax] - $dy}]]
    }
    return [lsort $shapes]
}

if {$check eq "layout"} {
    need $stem.lef
    need $stem.def
    read_kit_lefs
    read_def $stem.def
    read_lef -library $stem.lef

    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster pau]
    if {$master eq "NULL"} {
        error "check_views: $stem.lef holds no macro pau"
    }
    set units [$block getDbUnitsPerMicron]

    # Outline
    set die [$block getDieArea]
    set lef_size [format "%.3f x %.3f" [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
    set def_size [format "%.3f x %.3f" [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}]]
    puts "check_views: LEF SIZE $lef_size um, DEF DIEAREA $def_size um"
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        fail "LEF SIZE $lef_size is not the DEF DIEAREA $def_size"
    }

    # Pins
    set abstract {}
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
        dict set abstract [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [pin_shapes $boxes 0 0]]
    }
    set layout {}
    foreach bterm [$block getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        dict set layout [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [pin_shapes $boxes [$die xMin] [$die yMin]]]
    }
    foreach name [lsort [dict keys $layout]] {
        if {![dict exists $abstract $name]} {
            fail "pin $name is in the DEF but not in the LEF"
            continue
        }
        lassign [dict get $layout $name]   def_direction def_use def_shapes
        lassign [dict get $abstract $name] lef_direction lef_use lef_shapes
        if {$def_direction ne $lef_direction || $def_use ne $lef_use} {
            fail "pin $name is $lef_direction $lef_use in the LEF, $def_direction $def_use in the DEF"
        }
        if {$def_shapes ne $lef_shapes} {
            fail "pin $name shapes differ\n    LEF: [lrange $lef_shapes 0 3]\n    DEF: [lrange $def_shapes 0 3]"
        }
    }
    foreach name [lsort [dict keys $abstract]] {
        if {![dict exists $layout $name]} {
            fail "pin $name is in the LEF but not in the DEF"
        }
    }
    puts "check_views: [dict size $abstract] LEF pins, [dict size $layout] DEF pins"
    finish layout
    exit
}

# ---------------------------------------------------------------------------
# Shift mode SDC
# ---------------------------------------------------------------------------

# The func SDC is read in every netlist and liberty check.
if {$check eq "sdc"} {
    foreach mode {func shift} {
        need $::env(VIEW_DIR)/pau_$mode.sdc
        set source [file join [file dirname $::env(PAU_SDC)] pau_$mode.sdc]
        if {[exec cat $source] ne [exec cat $::env(VIEW_DIR)/pau_$mode.sdc]} {
            fail "pau_$mode.sdc differs from the project's constraints"
        }
    }
    read_kit_lefs
    read_corner_libraries slow
    need $stem.v
    read_verilog $stem.v
    link_design pau
    set ::clock_tree_built 1
    read_checked_sdc $::env(VIEW_DIR)/pau_shift.sdc
    foreach clock {clk pclk} {
        set found [get_clocks -quiet $clock]
        if {[llength $found] != 1 || [get_property $found period] != 10000} {
            fail "shift mode: clock $clock is missing or not 10 ns"
        }
    }
    finish sdc
    exit
}

# ---------------------------------------------------------------------------
# Netlist, SPEF and the block's own port timing of one corner
# ---------------------------------------------------------------------------

if {![info exists ::env(VIEW_CORNER)]} {
    error "check_views: VIEW_CORNER is not set"
}
set corner $::env(VIEW_CORNER)
set times_file $::env(CHECK_DIR)/port_times_$corner.txt

if {$check eq "netlist"} {
    file delete $times_file
    need $stem.v
    need $stem.spef
    read_kit_lefs
    read_corner_libraries $corner
    read_verilog $stem.v
    link_design pau

    # Parasitics
    sta::redirect_string_begin
    read_spef $stem.spef
    set spef_messages [sta::redirect_string_end]
    foreach line [split $spef_messages "\n"] {
        if {[regexp -nocase {warning|error} $line]} {
            fail "SPEF: $line"
        }
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "check_views: report_parasitic_annotation gave no counts:\n$annotation"
    }
    puts "check_views: SPEF $corner: $unannotated unannotated, $partial partially unannotated drivers"
    if {$partial} {
        fail "SPEF annotates $partial drivers only in part"
    }

    # A driver without a net or a load (an unused input port, a clock tree's
    # dummy load) has no wire, so extraction writes nothing for it.
    set block [ord::get_db_block]
    set listed 0
    set unconnected 0
    set unloaded 0
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        incr listed
        set term [$block findBTerm $name]
        if {$term eq "NULL"} {
            set term [$block findITerm $name]
        }
        if {$term eq "NULL"} {
            fail "SPEF: unannotated driver $name is not in the netlist"
            continue
        }
        set net [$term getNet]
        if {$net eq "NULL"} {
            incr unconnected
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr loads
            }
        }
        if {$loads == 0} {
            incr unloaded
        } else {
            fail "SPEF: net [$net getName] of $name has $loads loads and no parasitics"
        }
    }
    if {$listed != $unannotated} {
        error "check_views: $unannotated unannotated drivers counted, $listed listed"
    }
    puts "check_views: SPEF $corner: $unconnected unannotated drivers without a net, $unloaded without a load"

    # Port timing, func mode. write_timing_model leaves the SDC's derates out
    # of its arcs, and the top derates the model as one instance, so the block
    # is timed here without them too.
    set ::clock_tree_built 1
    read_checked_sdc [model_sdc]
    unset_timing_derate
    set_propagated_clock [all_clocks]
    set times [port_times]
    set file [open $times_file w]
    foreach port [get_ports *] {
        puts $file [list port [get_full_name $port] [get_property $port direction]]
    }
    dict for {key value} $times {
        puts $file [list time {*}$key $value]
    }
    close $file
    puts "check_views: [dict size $times] port times of the netlist in $times_file"
    finish "netlist $corner"
    exit
}

# ---------------------------------------------------------------------------
# Liberty view of one corner against the block's own timing
# ---------------------------------------------------------------------------

if {$check ne "liberty"} {
    error "check_views: unknown check $check"
}
set library $stem\_$corner.lib
need $library
need $times_file

set netlist_ports {}
set netlist_times {}
set file [open $times_file]
while {[gets $file line] >= 0} {
    switch -- [lindex $line 0] {
        port    { dict set netlist_ports [lindex $line 1] [lindex $line 2] }
        time    { dict set netlist_times [lrange $line 1 4] [lindex $line 5] }
        default { error "check_views: unparsed line in $times_file: $line" }
    }
}
close $file

# A top that holds the model as one instance, with the netlist's ports
set buses {}
foreach {name direction} $netlist_ports {
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
        dict lappend buses $base $index
        dict set bus_direction $base $direction
    } else {
        dict set buses $name {}
        dict set bus_direction $name $direction
    }
}
set top_file $::env(CHECK_DIR)/model_top_$corner.v
set file [open $top_file w]
puts $file "// Generated by check_views.tcl: the $corner Liberty view as one instance"
puts $file "module pau_model_top ([join [dict keys $buses] {, }]);"
dict for {base indices} $buses {
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    puts $file "  [dict get $bus_direction $base] $range$base;"
}
set connections {}
foreach base [dict keys $buses] {
    lappend connections ".$base\($base\)"
}
puts $file "  pau block ([join $connections {, }]);"
puts $file "endmodule"
close $file

read_kit_lefs
read_lef -library $stem.lef
read_corner_libraries $corner
read_liberty $library
read_verilog $top_file
link_design pau_model_top

# Port list
# Port list, from the Liberty cell itself. The instance's pins come from the
# LEF abstract in this session. write_timing_model gives the supply pins as
# plain inputs, which the netlist does not have.
set model_ports {}
set supplies {}
foreach port [get_lib_pins pau_$corner/pau/*] {
    set name [get_name $port]
    if {[$port is_bus]} continue
    if {$name in {VDD VSS} && ![dict exists $netlist_ports $name]} {
        lappend supplies $name
        continue
    }
    dict set model_ports $name [get_property $port direction]
}
foreach name [lsort [dict keys $netlist_ports]] {
    if {![dict exists $model_ports $name]} {
        fail "port $name of the netlist is not in [file tail $library]"
    } elseif {[dict get $model_ports $name] ne [dict get $netlist_ports $name]} {
        fail "port $name is [dict get $model_ports $name] in [file tail $library], [dict get $netlist_ports $name] in the netlist"
    }
}
foreach name [lsort [dict keys $model_ports]] {
    if {![dict exists $netlist_ports $name]} {
        fail "port $name of [file tail $library] is not in the netlist"
    }
}
puts "check_views: [dict size $model_ports] ports in [file tail $library] and supplies [join $supplies], [dict size $netlist_ports] ports in the netlist"
if {$failures} {
    finish "liberty $corner"
}

# Port timing through the model, without derates, as in the netlist check
set ::clock_tree_built 1
read_sdc [model_sdc]
unset_timing_derate
set_propagated_clock [all_clocks]
set model_times [port_times]

# Differences by port group. The model has one clock-to-output table for
# early and late, so early outputs are listed but not judged. The resets'
# set_max_delay -ignore_clock_latency is lost in the model, which counts the
# clock latency into their setup arcs, so they are listed but not judged.
set largest {}
set count {}
dict for {key value} $netlist_times {
    lassign $key port kind clock edge
    if {![dict exists $model_times $key]} {
        fail "$port: $kind to $clock ($edge) in the netlist, none through the model"
        continue
    }
    set difference [expr {[dict get $model_times $key] - $value}]
    set row [list [port_group $port] $kind $clock]
    dict incr count $row
    if {![dict exists $largest $row] || abs($difference) > abs([lindex [dict get $largest $row] 0])} {
        dict set largest $row [list $difference $port $edge $value]
    }
}
dict for {key value} $model_times {
    if {![dict exists $netlist_times $key]} {
        fail "[lindex $key 0]: [lindex $key 1] to [lindex $key 2] ([lindex $key 3]) through the model, none in the netlist"
    }
}

puts "check_views: Liberty $corner against the netlist, model minus netlist in ps"
puts [format "    %-8s %-6s %-5s %6s %10s %10s  %s" group kind clock arcs block difference port]
foreach row [lsort [dict keys $largest]] {
    lassign $row group kind clock
    lassign [dict get $largest $row] difference port edge value
    set verdict ""
    if {$kind eq "early"} {
        set verdict "not judged, one table"
    } elseif {$group eq "reset"} {
        set verdict "not judged, exception"
    } elseif {abs($difference) > $tolerance} {
        set verdict "over $tolerance"
        fail "$group $kind $clock: $port ($edge) differs by [format %.1f $difference] ps"
    }
    puts [format "    %-8s %-6s %-5s %6d %10.1f %10.1f  %s %s  %s" $group $kind $clock \
        [dict get $count $row] $value $difference $port $edge $verdict]
}
finish "liberty $corner"
