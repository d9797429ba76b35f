# ---------------------------------------------------------------------------
# compare_pins.tcl  Pin positions of two revisions compared
# ---------------------------------------------------------------------------
# Run: BASE_ODB=... FINAL_ODB=... openroad -no_init -threads 2 -exit scripts/compare_pins.tcl
# PIN_LIST_DIR, when set, receives the listing of each database.

proc stop {message} {
    puts "compare_pins: FAIL $message"
    exit 1
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

set revisions {base BASE_ODB final FINAL_ODB}
foreach {revision variable} $revisions {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        stop "$variable is not set"
    }
    set file $::env($variable)
    if {![file isfile $file] || ![file readable $file]} {
        stop "$variable $file is missing or unreadable"
    }
}
if {[file normalize $::env(BASE_ODB)] eq [file normalize $::env(FINAL_ODB)]} {
    stop "BASE_ODB and FINAL_ODB are the same file"
}

# ---------------------------------------------------------------------------
# Listing of one database
# ---------------------------------------------------------------------------

# One database is held at a time. Each terminal is listed as direction,
# signal type and its boxes (layer and corners in um), sorted so that the
# order of pins and boxes in the database does not matter. Coordinates carry
# enough decimals to show a single database unit.
proc list_pins {file} {
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $file} message]} {
        stop "cannot read $file: $message"
    }
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        stop "$file holds no block"
    }
    set block [$chip getBlock]
    set dbu   [$block getDbUnitsPerMicron]
    set digits [expr {int(ceil(log10($dbu)))}]
    set corners "%.${digits}f %.${digits}f %.${digits}f %.${digits}f"

    set die [$block getDieArea]
    set listing [dict create]
    dict set listing "die area" [format $corners \
        [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
        [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

    foreach bterm [$block getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set layer_name [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
                lappend boxes [format "%s $corners" $layer_name \
                    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
            }
        }
        set text "[$bterm getIoType] [$bterm getSigType]"
        if {[llength $boxes] == 0} {
            append text " unplaced"
        }
        foreach box [lsort $boxes] {
            append text " ($box)"
        }
        dict set listing "pin [$bterm getName]" $text
    }

    odb::dbDatabase_destroy $db
    return $listing
}

foreach {revision variable} $revisions {
    set listing($revision) [list_pins $::env($variable)]
    set pins [expr {[dict size $listing($revision)] - 1}]
    set unplaced [llength [lsearch -all [dict values $listing($revision)] "* unplaced*"]]
    puts [format "compare_pins: %-5s %4d pins, %d without a shape, die %s, %s" $revision $pins \
        $unplaced [dict get $listing($revision) "die area"] $::env($variable)]
    if {$pins == 0} {
        stop "$revision database $::env($variable) has no pins"
    }
    if {$unplaced != 0} {
        stop "$revision database has $unplaced pins without a shape"
    }
}

if {[info exists ::env(PIN_LIST_DIR)] && $::env(PIN_LIST_DIR) ne ""} {
    file mkdir $::env(PIN_LIST_DIR)
    foreach revision {base final} {
        set channel [open [file join $::env(PIN_LIST_DIR) $revision.pins] w]
        foreach key [lsort [dict keys $listing($revision)]] {
            puts $channel "$key: [dict get $listing($revision) $key]"
        }
        close $channel
    }
}

# ---------------------------------------------------------------------------
# Differences
# ---------------------------------------------------------------------------

set differences 0
set keys [lsort -unique [concat [dict keys $listing(base)] [dict keys $listing(final)]]]
foreach key $keys {
    set in_base  [dict exists $listing(base) $key]
    set in_final [dict exists $listing(final) $key]
    if {!$in_final} {
        puts "compare_pins: DIFF $key only in base: [dict get $listing(base) $key]"
    } elseif {!$in_base} {
        puts "compare_pins: DIFF $key only in final: [dict get $listing(final) $key]"
    } elseif {[dict get $listing(base) $key] ne [dict get $listing(final) $key]} {
        puts "compare_pins: DIFF $key"
        puts "    base:  [dict get $listing(base) $key]"
        puts "    final: [dict get $listing(final) $key]"
    } else {
        continue
    }
    incr differences
}

if {$differences != 0} {
    stop "$differences differences between base and final"
}
puts "compare_pins: PASS [llength $keys] entries identical (pins and die area)"
