# ---------------------------------------------------------------------------
# setup.tcl  Floorplan geometry and bank map
# ---------------------------------------------------------------------------

namespace eval pau {

    # -----------------------------------------------------------------------
    # Plan dimensions in um
    # -----------------------------------------------------------------------

    variable macro_master  fakeram_256x64
    variable west_strip    20.0
    variable channel       24.0
    variable banks         16
    variable groups        4

    # Keep-outs around each SRAM, on the pin side and the band side
    variable halo_pins     2.0
    variable halo_band     1.08

    # Layout grids
    variable site_width    0.054
    variable row_height    0.27
    variable m4_pitch      0.048

    # -----------------------------------------------------------------------
    # Database access
    # -----------------------------------------------------------------------

    proc block {} {
        return [ord::get_db_block]
    }

    proc um {dbu} {
        return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
    }

    proc dbu {microns} {
        return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
    }

    # Core box in um: lx ly ux uy
    proc core {} {
        set box [[block] getCoreArea]
        return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }

    proc die {} {
        set box [[block] getDieArea]
        return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }

    # Snap a length in um down to a grid, measured from an origin.
    proc snap {value grid {origin 0.0}} {
        return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
    }

    # -----------------------------------------------------------------------
    # SRAM of each bank, found by master and by the bank index in its name
    # -----------------------------------------------------------------------

    proc bank_macros {} {
        variable macro_master
        variable banks
        set found {}
        foreach inst [[block] getInsts] {
            set master [$inst getMaster]
            if {![$master isBlock]} continue
            if {[$master getName] ne $macro_master} {
                error "pau: unexpected macro [$inst getName] of [$master getName]"
            }
            if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
                error "pau: no bank index in [$inst getName]"
            }
            if {[dict exists $found $bank]} {
                error "pau: bank $bank has two SRAMs"
            }
            dict set found $bank $inst
        }
        if {[dict size $found] != $banks} {
            error "pau: found [dict size $found] SRAMs, expected $banks"
        }
        return $found
    }

    # -----------------------------------------------------------------------
    # Bank map
    # -----------------------------------------------------------------------

    # Egress lane b mod 4 carries the winners of bank b, and lanes 0 and 1
    # leave in the north half of the east edge. Banks of lanes 0 and 1 sit in
    # the north row, lanes 2 and 3 in the south row. Channel c holds banks
    # 4c to 4c+3, the even bank on the mirrored macro west of the channel.
    proc bank_slot {bank} {
        set lane [expr {$bank % 4}]
        set row  [expr {$lane < 2 ? "north" : "south"}]
        set side [expr {$bank % 2 == 0 ? "west" : "east"}]
        return [list $row [expr {$bank / 4}] $side]
    }

    # -----------------------------------------------------------------------
    # Macro and channel boxes
    # -----------------------------------------------------------------------

    proc macro_size {} {
        variable macro_master
        set master [[ord::get_db] findMaster $macro_master]
        return [list [um [$master getWidth]] [um [$master getHeight]]]
    }

    proc group_width {} {
        variable channel
        lassign [macro_size] width height
        return [expr {2 * $width + $channel}]
    }

    # Lower left corner and orientation of the SRAM in a slot
    proc slot_origin {row group side} {
        variable west_strip
        variable channel
        variable site_width
        variable m4_pitch
        lassign [core] core_lx core_ly core_ux core_uy
        lassign [macro_size] width height

        # Only the first group sits on the site grid, so that the backs of
        # neighbouring groups abut exactly.
        set first_x [snap [expr {$core_lx + $west_strip}] $site_width $core_lx]
        set group_x [expr {$first_x + $group * [group_width]}]
        if {$side eq "west"} {
            set x $group_x
            set orient MY
        } else {
            set x [expr {$group_x + $width + $channel}]
            set orient R0
        }
        set x [expr {round($x * 1000.0) / 1000.0}]

        # The SRAM pins lie on the M4 grid, so the north row sits up to one
        # pitch below the core edge.
        if {$row eq "south"} {
            set y $core_ly
        } else {
            set y [snap [expr {$core_uy - $height}] $m4_pitch]
        }
        return [list $x $y $orient]
    }

    # Channel of a group in a row: lx ly ux uy in um
    proc channel_box {row group} {
        lassign [macro_size] width height
        lassign [slot_origin $row $group west] west_x y
        lassign [slot_origin $row $group east] east_x
        return [list [expr {$west_x + $width}] $y $east_x [expr {$y + $height}]]
    }

    # West strip and east strip: lx ux in um
    proc west_strip_span {} {
        lassign [core] core_lx
        lassign [slot_origin south 0 west] x
        return [list $core_lx $x]
    }

    proc east_strip_span {} {
        lassign [core] core_lx core_ly core_ux
        lassign [macro_size] width
        lassign [slot_origin south 3 east] x
        return [list [expr {$x + $width}] $core_ux]
    }

    # -----------------------------------------------------------------------
    # Port groups, in pin order
    # -----------------------------------------------------------------------

    proc bus {name first last} {
        set bits {}
        for {set bit $first} {$bit <= $last} {incr bit} {
            lappend bits "$name\[$bit\]"
        }
        return $bits
    }

    proc ingress_lane {lane} {
        set low  [expr {32 * $lane}]
        set high [expr {$low + 31}]
        return [concat [list "req_valid\[$lane\]" "req_ready\[$lane\]"] \
            [bus req_vertex $low $high] [bus req_parent $low $high]]
    }

    proc egress_lane {lane} {
        set low  [expr {32 * $lane}]
        set high [expr {$low + 31}]
        return [concat [list "out_valid\[$lane\]" "out_ready\[$lane\]"] \
            [bus out_vertex $low $high] [bus out_parent $low $high]]
    }

    # Clocks, resets and APB, west to east. Empty names are free slots that
    # keep a track pair clear beside each clock.
    proc south_mouth_pins {} {
        return [concat \
            [list rst_n "" clk "" "" pclk "" presetn psel penable pwrite] \
            [bus paddr 0 11] [bus pwdata 0 31] [bus prdata 0 31] [list pready pslverr]]
    }

    proc scan_west_pins {} {
        return [concat [list scan_en test_mode] [bus scan_in 0 15]]
    }

    proc scan_east_pins {} {
        return [bus scan_out 0 15]
    }
}
