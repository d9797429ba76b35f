# ---------------------------------------------------------------------------
# scan.tcl  Scan flip-flop swap and chain stitching
# ---------------------------------------------------------------------------

namespace eval pau::scan {

    variable chains_on_clk   15
    variable chain_on_pclk   15
    variable column_width    5.0
    variable port_buffer     BUFx2_ASAP7_75t_L

    # -----------------------------------------------------------------------
    # Netlist helpers
    # -----------------------------------------------------------------------

    proc block {} {
        return [ord::get_db_block]
    }

    proc port_net {name} {
        set bterm [[block] findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pau::scan: no port $name"
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [block] $name]
            $bterm connect $net
        }
        return $net
    }

    proc is_scan_flop {inst} {
        return [string match SDFH* [[$inst getMaster] getName]]
    }

    proc output_net {inst} {
        return [[$inst findITerm QN] getNet]
    }

    # Sinks of a net as {instance pin} pairs
    proc sinks {net} {
        set found {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend found [list [$iterm getInst] [[$iterm getMTerm] getName]]
            }
        }
        return $found
    }

    # The port that clocks a pin, traced back through buffers, inverters and
    # clock gates
    proc clock_source {iterm} {
        set net [$iterm getNet]
        for {set depth 0} {$depth < 32} {incr depth} {
            if {$net eq "NULL"} {
                error "pau::scan: unclocked pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [$bterm getName]
                }
            }
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq ""} {
                error "pau::scan: clock net [$net getName] has no driver"
            }
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                set net [[$driver findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                set net [[$driver findITerm A] getNet]
            } else {
                error "pau::scan: clock net [$net getName] is driven by $master"
            }
        }
        error "pau::scan: clock of [[$iterm getInst] getName] not found"
    }

    # -----------------------------------------------------------------------
    # Swap
    # -----------------------------------------------------------------------

    # Every DFFHQN becomes the SDFH of the same drive and threshold voltage,
    # under the same name. Its data pin keeps the function, its enable goes to
    # scan_en and its scan input stays open until the chains are stitched.
    # swapMaster refuses masters with more pins, so the instance is rebuilt.
    proc swap {} {
        set db       [ord::get_db]
        set scan_en  [port_net scan_en]
        set swapped  0
        set refused  {}
        foreach inst [[block] getInsts] {
            set name [[$inst getMaster] getName]
            if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $name -> drive flavour]} {
                set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
                if {$scan_master eq "NULL"} {
                    lappend refused "[$inst getName] ($name)"
                    continue
                }
                set inst_name [$inst getName]
                set nets {}
                foreach pin {CLK D QN} {
                    dict set nets $pin [[$inst findITerm $pin] getNet]
                }
                odb::dbInst_destroy $inst
                set scan_flop [odb::dbInst_create [block] $scan_master $inst_name]
                dict for {pin net} $nets {
                    if {$net ne "NULL"} {
                        [$scan_flop findITerm $pin] connect $net
                    }
                }
                [$scan_flop findITerm SE] connect $scan_en
                incr swapped
            } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $name]} {
                lappend refused "[$inst getName] ($name)"
            }
        }
        if {[llength $refused]} {
            error "pau::scan: [llength $refused] registers have no scan twin: [lrange $refused 0 9]"
        }
        utl::info FLW 901 "pau: $swapped flip-flops swapped to scan flip-flops"
        join_gate_test_enables $scan_en
        return $swapped
    }

    # Synthesis ties the test enable of every inferred clock gate low. Shift
    # must clock every chain whatever the functional enables are, so each of
    # those pins goes to scan_en, and ties left without loads are removed.
    proc join_gate_test_enables {scan_en} {
        set joined 0
        set ties {}
        foreach inst [[block] getInsts] {
            if {![string match ICG* [[$inst getMaster] getName]]} continue
            set se [$inst findITerm SE]
            set net [$se getNet]
            if {$net eq $scan_en} continue
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                        if {![string match TIELO* [[$driver getMaster] getName]]} {
                            error "pau::scan: test enable of [$inst getName] is driven by [$driver getName]"
                        }
                        dict set ties [$driver getName] $net
                    }
                }
                $se disconnect
            }
            $se connect $scan_en
            incr joined
        }
        dict for {name net} $ties {
            if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy [[block] findInst $name]
                odb::dbNet_destroy $net
            }
        }
        utl::info FLW 903 "pau: $joined clock-gate test enables joined to scan_en"
        return $joined
    }

    # -----------------------------------------------------------------------
    # Stitch
    # -----------------------------------------------------------------------

    # A flip-flop whose only load is the data pin of another one, as the first
    # stage of a synchronizer is, leads a unit that the chain keeps in order.
    proc successor {inst} {
        if {[output_net $inst] eq "NULL"} {
            return ""
        }
        set loads [sinks [output_net $inst]]
        if {[llength $loads] != 1} {
            return ""
        }
        lassign [lindex $loads 0] next pin
        set master [[$next getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set loads [sinks [[$next findITerm Y] getNet]]
            if {[llength $loads] != 1} {
                return ""
            }
            lassign [lindex $loads 0] next pin
        }
        if {[is_scan_flop $next] && $pin eq "D" && $next ne $inst} {
            return $next
        }
        return ""
    }

    # Units of flip-flops of one clock: a head and the stages that follow it
    proc units {flops} {
        set members {}
        foreach inst $flops {
            dict set members $inst 1
        }
        set follows {}
        set led {}
        foreach inst $flops {
            set next [successor $inst]
            if {$next ne "" && [dict exists $members $next]} {
                dict set follows $inst $next
                dict set led $next 1
            }
        }
        set result {}
        foreach inst $flops {
            if {[dict exists $led $inst]} continue
            set unit [list $inst]
            set current $inst
            while {[dict exists $follows $current]} {
                set current [dict get $follows $current]
                if {$current in $unit} break
                lappend unit $current
            }
            lappend result $unit
        }
        set placed 0
        foreach unit $result {
            incr placed [llength $unit]
        }
        if {$placed != [llength $flops]} {
            error "pau::scan: a ring of flip-flops has no head ([llength $flops] flops, $placed in units)"
        }
        return $result
    }

    proc centre {inst} {
        set box [$inst getBBox]
        return [list [pau::um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                     [pau::um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }

    # Serpentine through columns, north to south and back
    proc order_units {units} {
        variable column_width
        set keyed {}
        foreach unit $units {
            lassign [centre [lindex $unit 0]] x y
            set column [expr {int(floor($x / $column_width))}]
            set key [expr {$column % 2 ? $y : -$y}]
            lappend keyed [list $column $key $unit]
        }
        set ordered {}
        foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
            lappend ordered [lindex $item 2]
        }
        return $ordered
    }

    # Split units south to north into bands of nearly equal flip-flop counts
    proc bands {units count} {
        set total 0
        set keyed {}
        foreach unit $units {
            lassign [centre [lindex $unit 0]] x y
            lappend keyed [list $y $unit]
            incr total [llength $unit]
        }
        set result {}
        set band {}
        set filled 0
        set index 0
        foreach item [lsort -real -index 0 $keyed] {
            set unit [lindex $item 1]
            lappend band $unit
            incr filled [llength $unit]
            if {$index < $count - 1 && $filled >= round(double($total) * ($index + 1) / $count)} {
                lappend result $band
                set band {}
                incr index
            }
        }
        lappend result $band
        if {[llength $result] != $count} {
            error "pau::scan: [llength $result] bands for $count chains"
        }
        return $result
    }

    # A buffer at the port, so that no scan port meets a flip-flop directly.
    # Its name holds no bracket (scan_out_14_buffer): sign-off's parasitics
    # reader did not find an instance named scan_out\[14\]_buffer in the
    # layout, and left its nets without parasitics.
    proc port_buffer_name {port_name} {
        return "[string map {[ _ ] {}} $port_name]_buffer"
    }

    proc port_buffer {name input_net output_net} {
        variable port_buffer
        set master [[ord::get_db] findMaster $port_buffer]
        set bterm [[block] findBTerm $name]
        set box [$bterm getBBox]
        set buffer [odb::dbInst_create [block] $master [port_buffer_name $name]]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm Y] connect $output_net
        return $buffer
    }

    proc connect_chain {index units} {
        set flops [concat {*}$units]
        set port_name scan_in\[$index\]
        set previous [odb::dbNet_create [block] "scan_in_buffered_$index"]
        port_buffer $port_name [port_net $port_name] $previous
        foreach inst $flops {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                error "pau::scan: [$inst getName] is stitched twice"
            }
            $si connect $previous
            set previous [output_net $inst]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create [block] "scan_chain_${index}_[$inst getId]"]
                [$inst findITerm QN] connect $previous
            }
        }

        # The RTL ties scan_out low. Give the port its own net from the last flop.
        set bterm [[block] findBTerm scan_out\[$index\]]
        set old [$bterm getNet]
        $bterm disconnect
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                set tie [$iterm getInst]
                if {![string match TIE* [[$tie getMaster] getName]]} {
                    error "pau::scan: scan_out\[$index\] is driven by [$tie getName]"
                }
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $old
        }
        set port_net [odb::dbNet_create [block] "scan_out_$index"]
        $bterm connect $port_net
        port_buffer scan_out\[$index\] $previous $port_net
        return [llength $flops]
    }

    # -----------------------------------------------------------------------
    # Order by clock branch
    # -----------------------------------------------------------------------

    # Scan flip-flops in depth-first order of the clock tree, the loads of
    # each net taken west to east and south to north
    proc clock_order {net order_name} {
        upvar 1 $order_name order
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            lassign [centre $inst] x y
            lappend loads [list $x $y $inst]
        }
        foreach item [lsort -real -index 0 [lsort -real -index 1 $loads]] {
            set inst [lindex $item 2]
            set master [[$inst getMaster] getName]
            if {[is_scan_flop $inst]} {
                dict set order $inst [dict size $order]
                continue
            }
            if {[string match ICG* $master]} {
                set next [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                set next [[$inst findITerm Y] getNet]
            } else {
                continue
            }
            if {$next ne "NULL"} {
                clock_order $next order
            }
        }
    }

    # Flip-flops of chain index, from scan_in to scan_out
    proc chain_flops {index} {
        set net [[block] findNet "scan_in_buffered_$index"]
        if {$net eq "NULL"} {
            error "pau::scan: chain $index has no buffered scan input"
        }
        set flops {}
        for {set count 0} {$count < 100000} {incr count} {
            set next ""
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                    if {$next ne ""} {
                        error "pau::scan: net [$net getName] of chain $index feeds two scan inputs"
                    }
                    set next [$iterm getInst]
                }
            }
            if {$next eq ""} {
                return $flops
            }
            lappend flops $next
            set net [output_net $next]
        }
        error "pau::scan: chain $index does not end"
    }

    # After the tree is built, each chain keeps its flip-flops and takes
    # them in the order of the clock tree, so that neighbours in a chain
    # mostly share a leaf net. Stitched by location only, neighbours sat on
    # branches that parted near the root, and the derates on the long
    # uncommon clock paths failed hold on most shift paths.
    proc order_by_clock {} {
        variable chains_on_clk
        variable chain_on_pclk
        set order [dict create]
        foreach port {clk pclk} {
            clock_order [port_net $port] order
        }
        set moved 0
        for {set index 0} {$index <= $chain_on_pclk} {incr index} {
            set flops [chain_flops $index]
            foreach inst $flops {
                if {![dict exists $order $inst]} {
                    error "pau::scan: [$inst getName] of chain $index is not on a clock tree"
                }
            }
            set keyed {}
            foreach unit [units $flops] {
                lappend keyed [list [dict get $order [lindex $unit 0]] $unit]
            }
            set ordered [concat {*}[lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]]
            if {[llength $ordered] != [llength $flops]} {
                error "pau::scan: chain $index lost flip-flops in ordering"
            }

            set last_net [output_net [lindex $flops end]]
            set out_buffer [[block] findInst [port_buffer_name scan_out\[$index\]]]
            if {$out_buffer eq "NULL"} {
                error "pau::scan: scan_out\[$index\] has no port buffer"
            }
            foreach inst $flops {
                [$inst findITerm SI] disconnect
            }
            set previous [[block] findNet "scan_in_buffered_$index"]
            foreach inst $ordered {
                [$inst findITerm SI] connect $previous
                set previous [output_net $inst]
            }
            [$out_buffer findITerm A] disconnect
            [$out_buffer findITerm A] connect $previous
            foreach old $flops new $ordered {
                if {$old ne $new} { incr moved }
            }
        }
        utl::info FLW 904 "pau: scan chains ordered by clock branch, $moved flip-flops moved"
        return $moved
    }

    proc stitch {} {
        variable chains_on_clk
        variable chain_on_pclk
        set clk_flops {}
        set pclk_flops {}
        foreach inst [[block] getInsts] {
            if {![is_scan_flop $inst]} continue
            set source [clock_source [$inst findITerm CLK]]
            switch -- $source {
                clk  { lappend clk_flops $inst }
                pclk { lappend pclk_flops $inst }
                default { error "pau::scan: [$inst getName] is clocked by $source" }
            }
        }

        set lengths {}
        set index 0
        foreach band [bands [units $clk_flops] $chains_on_clk] {
            lappend lengths [connect_chain $index [order_units $band]]
            incr index
        }
        lappend lengths [connect_chain $chain_on_pclk [order_units [units $pclk_flops]]]
        utl::info FLW 902 "pau: scan chains stitched, lengths $lengths"
        return $lengths
    }
}
