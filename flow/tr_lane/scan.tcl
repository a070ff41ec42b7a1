# Scan insertion

# Find the scan twin of a flop, or none for a reset synchronizer flop
proc scan_twin {inst} {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master]} {
        return ""
    }
    if {[string match reset_synchronizer* [[$inst getModule] getName]]} {
        return ""
    }
    if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> edge drive flavour]} {
        error "no scan twin for [$inst getName] ($master)"
    }
    return [[ord::get_db] findMaster SDF${edge}x${drive}_$flavour]
}

# Swap every flop outside the reset synchronizers for its scan twin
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

        # Note the connections, then replace the cell under the same name and module.
        # A flop inside a kept module also sits on that module's port nets.
        set name [$inst getName]
        set module [$inst getModule]
        set nets {}
        foreach term {CLK D QN} {
            set iterm [$inst findITerm $term]
            dict set nets $term [list [$iterm getNet] [$iterm getModNet]]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name 0 $module]
        dict for {term pair} $nets {
            foreach net $pair {
                if {$net ne "NULL"} {
                    [$scan_flop findITerm $term] connect $net
                }
            }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "Scan swap: $swapped flops swapped, $skipped reset synchronizer flops kept"
}

# Find the second stage that belongs to a synchronizer's first stage, or none
proc second_stage {block inst} {
    set module [[$inst getModule] getName]
    if {![string match synchronizer* $module]} {
        return ""
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![regsub {/stage1(\[\d+\])?\$} $name {/stage2\1$} partner]} {
        return ""
    }
    set stage2 [$block findInst $partner]
    if {$stage2 eq "NULL"} {
        error "no second stage $partner for [$inst getName]"
    }
    return $stage2
}

# Order flops down and up an even number of bands about 5 um wide, so that the
# chain starts and ends at the north edge, where its ports are
proc snake_order {flops dbu} {
    set flops [lsort -real -index 1 $flops]
    set west [lindex $flops 0 1]
    set width [expr {max([lindex $flops end 1] - $west, 1)}]
    set band_count [expr {2 * max(1, round($width / (10.0 * $dbu)))}]
    set bands {}
    foreach flop $flops {
        set band [expr {min($band_count - 1, int(($band_count * ([lindex $flop 1] - $west)) / $width))}]
        dict lappend bands $band $flop
    }
    set order {}
    foreach band [lsort -integer [dict keys $bands]] {
        set column [lsort -real -index 2 [dict get $bands $band]]
        if {$band % 2 == 0} {
            set column [lreverse $column]
        }
        foreach flop $column {
            lappend order [lindex $flop 0]
        }
    }
    return $order
}

# Stitch each clock domain's scan flops into chains by location
proc stitch_scan_chains {chains {capture_pattern ""}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Pair each synchronizer's first stage with its second. The pair is stitched as one
    # link, so that the first stage drives nothing but the second stage's D and SI.
    set followers {}
    set seconds {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set stage2 [second_stage $block $inst]
        if {$stage2 ne ""} {
            dict set followers $inst $stage2
            dict set seconds $stage2 $inst
        }
    }

    # Sort the scan flops by the clock that reaches them in functional mode
    set members {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {[dict exists $seconds $inst]} continue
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
        set branch [[[$inst findITerm CLK] getNet] getName]
        if {$capture_pattern ne "" && [string match $capture_pattern [string map {\\ {}} [$inst getName]]]} {
            set branch capture
        }
        dict lappend members [lindex $domains 0] [list $inst $x $y $branch]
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

            # Stitch each clock branch whole, a clock gate's flops or the capture row, and
            # the branches from west to east. A chain that hops between gated branches at
            # every flop took about a thousand hold buffers, since the branches' skew is
            # not shared.
            set branches {}
            foreach flop $strip {
                dict lappend branches [lindex $flop 3] $flop
            }
            set branch_order [lsort -real -index 1 [lmap {branch group} $branches {
                list $branch [expr {[tcl::mathop::+ {*}[lmap flop $group { lindex $flop 1 }]] / double([llength $group])}]
            }]]
            set order {}
            foreach entry $branch_order {
                foreach inst [snake_order [dict get $branches [lindex $entry 0]] $dbu] {
                    lappend order $inst
                    if {[dict exists $followers $inst]} {
                        lappend order [dict get $followers $inst]
                    }
                }
            }

            # Check that each first stage is directly followed by its own second stage,
            # which also keeps a chain from ending on a first stage
            foreach inst $order next [lrange $order 1 end] {
                if {[dict exists $followers $inst] && $next ne [dict get $followers $inst]} {
                    error "scan chain $port: [$inst getName] is not followed by its second stage"
                }
            }

            # Wire scan_in, each QN to the next SI, and the last QN to scan_out
            set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
            foreach inst $order {
                [$inst findITerm SI] connect $previous
                set previous [[$inst findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                    [$inst findITerm QN] connect $previous
                }
            }
            drive_scan_output $block $port $previous
            set pairs [llength [lmap inst $order { if {![dict exists $followers $inst]} continue; set inst }]]
            puts "Scan chain $port ($clock): [llength $order] flops, $pairs synchronizer pairs"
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
