# Scan insertion

# Find the scan twin of a flop, or none for a synchronizer flop
proc scan_twin {inst} {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master]} {
        return ""
    }
    if {[string match *synchronizer* [[$inst getModule] getName]]} {
        return ""
    }
    if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> edge drive flavour]} {
        error "no scan twin for [$inst getName] ($master)"
    }
    return [[ord::get_db] findMaster SDF${edge}x${drive}_$flavour]
}

# Swap every flop outside the synchronizers for its scan twin
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set scan_enable [$block findNet scan_en]
    set swapped 0
    set skipped 0

    foreach inst [$block getInsts] {
        set twin [scan_twin $inst]
        if {$twin eq ""} {
            if {[string match DFF* [[$inst getMaster] getName]]} {
                incr skipped
            }
            continue
        }

        # Note the connections, then replace the cell under the same name
        set name [$inst getName]
        set nets {}
        foreach term {CLK D QN} {
            dict set nets $term [[$inst findITerm $term] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        dict for {term net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $term] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "Scan swap: $swapped flops swapped, $skipped synchronizer flops kept"
}

# Stitch each clock domain's scan flops into chains by location
proc stitch_scan_chains {chains} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Sort the scan flops by the clock that reaches them in functional mode
    set members {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set pin [get_pins "[$inst getName]/CLK"]
        set domains [lmap clock [get_property $pin clocks] {
            set name [get_full_name $clock]
            if {![dict exists $chains $name]} continue
            set name
        }]
        if {[llength $domains] != 1} {
            error "[$inst getName] is clocked by [llength $domains] functional clocks"
        }
        lassign [$inst getLocation] x y
        dict lappend members [lindex $domains 0] [list $inst $x $y]
    }

    dict for {clock ports} $chains {
        set flops [lsort -real -index 1 [dict get $members $clock]]
        set count [llength $ports]
        set total [llength $flops]

        # Cut the domain into vertical strips, one chain each
        for {set chain 0} {$chain < $count} {incr chain} {
            set first [expr {$chain * $total / $count}]
            set last [expr {($chain + 1) * $total / $count - 1}]
            set strip [lrange $flops $first $last]
            set port [lindex $ports $chain]

            # Snake down and up an even number of bands about 5 um wide, so that
            # the chain starts and ends at the north edge, where its ports are
            set west [lindex $strip 0 1]
            set width [expr {max([lindex $strip end 1] - $west, 1)}]
            set band_count [expr {2 * max(1, round($width / (10.0 * $dbu)))}]
            set bands {}
            foreach flop $strip {
                set band [expr {min($band_count - 1, int(($band_count * ([lindex $flop 1] - $west)) / $width))}]
                dict lappend bands $band $flop
            }
            set order {}
            foreach band [lsort -integer [dict keys $bands]] {
                set column [lsort -real -index 2 [dict get $bands $band]]
                if {$band % 2 == 0} {
                    set column [lreverse $column]
                }
                lappend order {*}$column
            }

            # Wire scan_in, each QN to the next SI, and the last QN to scan_out
            set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
            foreach flop $order {
                set inst [lindex $flop 0]
                [$inst findITerm SI] connect $previous
                set previous [[$inst findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                    [$inst findITerm QN] connect $previous
                }
            }
            drive_scan_output $block $port $previous
            puts "Scan chain $port ($clock): [llength $order] flops"
        }
    }
}

# Drive a scan output from the chain's last flop in place of its tie cell
proc drive_scan_output {block index net} {
    set port "scan_out\[$index\]"
    set port_net [[$block findBTerm $port] getNet]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
            set input [$driver findITerm A]
            set tie_net [$input getNet]
            $input disconnect
            $input connect $net
            remove_unloaded_ties $tie_net
        } elseif {[string match TIE* $master]} {
            odb::dbInst_destroy $driver
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$index]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $port_net
        } else {
            error "$port is driven by $master, not by a tie cell"
        }
    }
}

proc remove_unloaded_ties {net} {
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} return
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}
