# ---------------------------------------------------------------------------
# unit_sizes.tcl  Cells, area, flip-flops and clock gates by unit
# ---------------------------------------------------------------------------

# Runs in Yosys in the flow's environment (make unit-sizes) on UNIT_NETLIST,
# the flow's synthesis with every module kept, and writes UNIT_STAT.
yosys -import
package require json

foreach name {UNIT_NETLIST UNIT_STAT LIB_FILES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "unit_sizes: $name is not set"
    }
}
if {![file exists $::env(UNIT_NETLIST)]} {
    error "unit_sizes: $::env(UNIT_NETLIST) is missing"
}

# Netlist with the library as blackboxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)
read_verilog $::env(UNIT_NETLIST)
hierarchy -check -top pau

# Wrappers folded into their units
setattr -mod -unset keep_hierarchy *pau_clock_gate* *pau_sync* *pau_sram*
flatten -noscopeinfo
hierarchy -top pau

set lib_args {}
foreach lib $::env(LIB_FILES) {
    lappend lib_args -liberty $lib
}
tee -q -o [file rootname $::env(UNIT_STAT)]_stat.json stat -json -top pau {*}$lib_args

# ---------------------------------------------------------------------------
# Units
# ---------------------------------------------------------------------------

proc unit_of {module} {
    foreach {pattern unit} {
        *pau_ingress*    ingress
        *pau_crossbar*   crossbar
        *pau_bank*       bank
        *pau_compact*    compaction
        *pau_egress*     egress
        *pau_sweeper*    sweeper
        *pau_regs*       registers
        *pau_apb_bridge* apb_bridge
        *pau_reset_sync* reset_sync
    } {
        if {[string match $pattern $module]} { return $unit }
    }
    if {$module eq "pau"} { return top }
    error "unit_sizes: module $module belongs to no unit"
}

proc is_library_cell {type} {
    return [rtlil::has_attr -mod "\\$type" liberty_cell]
}

proc cell_area {type} {
    if {![rtlil::has_attr -mod "\\$type" area]} {
        error "unit_sizes: cell $type has no area in LIB_FILES"
    }
    return [rtlil::get_attr -mod -string "\\$type" area]
}

# The Liberty reader's messages come ahead of the report in the file.
set channel [open [file rootname $::env(UNIT_STAT)]_stat.json]
set text [read $channel]
close $channel
set stat [json::json2dict [string range $text [string first "\n\{" $text] end]]

# Cell types are listed as Yosys prints names, without the escape of a
# public name unless it begins with a dollar sign.
proc type_name {name} {
    regexp {^\\([^$].*)$} $name -> name
    return $name
}

# One row a module: instances, then per instance cells, area, flip-flops,
# clock gates, macros, macro area and the area added by the scan swap
set rows {}
set top_types [dict get $stat modules {\pau} num_cells_by_type]
set module_names [lmap key [dict keys [dict get $stat modules]] {type_name $key}]
dict for {key module_stat} [dict get $stat modules] {
    set module [type_name $key]
    set unit   [unit_of $module]
    set count  1
    if {$unit ne "top"} {
        if {![dict exists $top_types $module]} {
            error "unit_sizes: $module is not instantiated in pau"
        }
        set count [dict get $top_types $module]
    }
    set cells 0
    set area  0.0
    set flops 0
    set gates 0
    set macros 0
    set macro_area 0.0
    set scan_area 0.0
    dict for {type number} [dict get $module_stat num_cells_by_type] {
        if {$unit eq "top" && $type in $module_names} continue
        if {![is_library_cell $type]} {
            error "unit_sizes: $module holds $type, neither a unit nor a library cell"
        }
        set size [cell_area $type]
        if {[string match fakeram* $type]} {
            incr macros $number
            set macro_area [expr {$macro_area + $number * $size}]
            continue
        }
        incr cells $number
        set area [expr {$area + $number * $size}]
        # Scan area takes each DFFHQN as the SDFH that the scan swap puts in
        if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $type -> drive flavour]} {
            set scan_type SDFHx${drive}_ASAP7_75t_$flavour
            set scan_area [expr {$scan_area + $number * ([cell_area $scan_type] - $size)}]
        }
        if {[regexp {^(DFF|SDF|ASYNC_DFF)} $type]} {
            incr flops $number
        }
        if {[string match ICG* $type]} {
            incr gates $number
        }
    }

    # Library area against the stat report, whose top holds the whole design
    set reported [dict get $module_stat area]
    if {$unit ne "top" && abs($reported - $area - $macro_area) > 0.01} {
        error "unit_sizes: $module area $reported against $area + $macro_area"
    }
    dict set rows $module [list $unit $count $cells $area $flops $gates $macros $macro_area $scan_area]
}

# ---------------------------------------------------------------------------
# Table by unit
# ---------------------------------------------------------------------------

# Sums over instances. The banks differ only by their BANK parameter, so one
# bank is given as the mean of the sixteen.
set units {ingress crossbar bank compaction egress sweeper registers apb_bridge reset_sync top}
set sums {}
foreach unit $units {
    dict set sums $unit {0 0 0.0 0.0 0 0 0 0.0 0 0}
}
set bank_cells {}
dict for {module row} $rows {
    lassign $row unit count cells area flops gates macros macro_area scan_area
    lassign [dict get $sums $unit] instances sum_cells sum_area sum_scan sum_flops sum_gates sum_macros sum_macro_area
    dict set sums $unit [list \
        [expr {$instances + $count}] \
        [expr {$sum_cells + $count * $cells}] \
        [expr {$sum_area + $count * $area}] \
        [expr {$sum_scan + $count * ($area + $scan_area)}] \
        [expr {$sum_flops + $count * $flops}] \
        [expr {$sum_gates + $count * $gates}] \
        [expr {$sum_macros + $count * $macros}] \
        [expr {$sum_macro_area + $count * $macro_area}]]
    if {$unit eq "bank"} {
        lappend bank_cells $cells
    }
}
set design_area [dict get $stat modules {\pau} area]
set summed_area 0.0
foreach row [dict values $rows] {
    lassign $row unit count cells area flops gates macros macro_area
    set summed_area [expr {$summed_area + $count * ($area + $macro_area)}]
}
if {abs($design_area - $summed_area) > 0.1} {
    error "unit_sizes: units sum to $summed_area um2 against $design_area for pau"
}
if {[lindex [dict get $sums bank] 0] != 16} {
    error "unit_sizes: [lindex [dict get $sums bank] 0] banks found, 16 expected"
}

set channel [open $::env(UNIT_STAT) w]
proc line {channel text} {
    puts $channel $text
    puts "unit_sizes: $text"
}
set row_format "%-22s %4s %8s %10s %10s %7s %6s"
line $channel [format $row_format unit inst cells "area um2" "scan um2" flops gates]

set total {0 0.0 0.0 0 0}
foreach unit $units {
    lassign [dict get $sums $unit] instances cells area scan flops gates
    line $channel [format "%-22s %4d %8d %10.1f %10.1f %7d %6d" $unit $instances $cells $area $scan $flops $gates]
    if {$unit eq "bank"} {
        line $channel [format "%-22s %4s %8.1f %10.1f %10.1f %7.1f %6.1f" "  one bank (mean)" "" \
            [expr {$cells / 16.0}] [expr {$area / 16}] [expr {$scan / 16}] \
            [expr {$flops / 16.0}] [expr {$gates / 16.0}]]
    }
    set index 0
    foreach value [list $cells $area $scan $flops $gates] {
        lset total $index [expr {[lindex $total $index] + $value}]
        incr index
    }
}
lassign $total cells area scan flops gates
line $channel [format "%-22s %4s %8d %10.1f %10.1f %7d %6d" "total cells" "" $cells $area $scan $flops $gates]

lassign [dict get $sums bank] instances bank_total bank_area bank_scan
set macros     [lindex [dict get $sums bank] 6]
set macro_area [lindex [dict get $sums bank] 7]
line $channel [format "%-22s %4s %8d %10.1f" "macros" "" $macros $macro_area]
line $channel [format "%-22s %4s %8d %10.1f" "total with macros" "" \
    [expr {$cells + $macros}] [expr {$area + $macro_area}]]
line $channel [format "bank cells %d to %d, banks %.1f %% of cells and %.1f %% of scan area" \
    [tcl::mathfunc::min {*}$bank_cells] [tcl::mathfunc::max {*}$bank_cells] \
    [expr {100.0 * $bank_total / $cells}] [expr {100.0 * $bank_scan / $scan}]]
close $channel
