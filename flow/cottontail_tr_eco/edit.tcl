# Top ECO edit

source [file dirname [info script]]/eco_stage.tcl
set stage_start [clock milliseconds]
open_base
set block [ord::get_db_block]
set db [ord::get_db]
set top_module [$block getTopModule]
set reports $build_dir/eco
file mkdir $reports

# Classify cells by their views: registers, buffers and inverters, other gates, and the rest
set cell_kinds {}

proc cell_kind {master} {
    global cell_kinds
    set name [$master getName]
    if {![dict exists $cell_kinds $name]} {
        set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
        if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
            set kind other
        } elseif {[$master isSequential]} {
            set kind register
        } elseif {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
            set kind buffer
        } else {
            set kind gate
        }
        dict set cell_kinds $name $kind
    }
    dict get $cell_kinds $name
}

proc outputs_of {inst} {
    lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
    }
}

proc inputs_of {inst} {
    lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {OUTPUT INOUT}} {
            incr count
        }
    }
    return $count
}

proc has_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            return 1
        }
    }
    return 0
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Name the top-level gates whose outputs drive nothing
proc unloaded_gates {} {
    global block top_module
    set found {}
    foreach inst [$block getInsts] {
        if {[cell_kind [$inst getMaster]] ni {gate buffer} || [$inst getModule] ne $top_module} continue
        set outputs [outputs_of $inst]
        if {![llength $outputs]} continue
        set loaded 0
        foreach iterm $outputs {
            set net [$iterm getNet]
            if {$net ne "NULL" && [load_count $net]} {
                set loaded 1
            }
        }
        if {!$loaded} {
            lappend found [$inst getName]
        }
    }
    return $found
}

# Name the cell inputs that have no net or a net without a driver
proc floating_inputs {cells} {
    set found {}
    foreach inst $cells {
        foreach iterm [inputs_of $inst] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![has_driver $net]} {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}

# Time the released layout on its extracted wires
read_spef $base_dir/final/$design.spef
set before [slack_table]
step_done "open and time the released top"

# Remove the fill, and note the start cells and the pins of every net
remove_fillers
set start_names {}
foreach inst [$block getInsts] {
    dict set start_names [$inst getName] 1
}
set start_pins [net_pins]
set start_unloaded [unloaded_gates]
set start_floating [llength [floating_inputs [$block getInsts]]]
puts "Start: [dict size $start_names] cells, [dict size $start_pins] signal nets, [llength $start_unloaded] unloaded gates, $start_floating floating inputs"

# Read the cones
source $reports/cones.tcl
puts "Cones: [llength $cone_gates] gates, [llength $cone_nets] nets, [llength $cone_inputs] inputs, [llength $cone_registers] registers"

# Find the database net of each cone input
proc tie_net {value} {
    global block db
    set name eco_constant_$value
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        return $net
    }
    set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
    set tie [odb::dbInst_create $block $master eco_tie_$value]
    set net [odb::dbNet_create $block $name]
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            [$tie findITerm [$mterm getName]] connect $net
        }
    }
    return $net
}

proc cone_input_net {item} {
    global block
    set kind [dict get $item kind]
    if {$kind eq "constant"} {
        return [tie_net [dict get $item value]]
    }
    if {$kind eq "port"} {
        set bterm [$block findBTerm [dict get $item port]]
        if {$bterm eq "NULL"} {
            error "no port [dict get $item port] in the database"
        }
        set net [$bterm getNet]

        # Take the net behind the port's buffer, so that the port keeps its single load
        set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        if {[llength $loads] == 1} {
            set buffer [[lindex $loads 0] getInst]
            set outputs [outputs_of $buffer]
            if {[cell_kind [$buffer getMaster]] eq "buffer" && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
                set net [[lindex $outputs 0] getNet]
            }
        }
        return $net
    }
    set inst [$block findInst [dict get $item inst]]
    if {$inst eq "NULL"} {
        error "cone input [dict get $item net]: no cell [dict get $item inst] in the database"
    }
    set iterm [$inst findITerm [dict get $item pin]]
    if {$iterm eq "NULL"} {
        error "cone input [dict get $item net]: [dict get $item inst] has no pin [dict get $item pin]"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [dict get $item net]]
        $iterm connect $net
        puts "Cone input [dict get $item inst]/[dict get $item pin] was open and gets net [dict get $item net]"
    }
    return $net
}

set nets {}
foreach item $cone_inputs {
    dict set nets [dict get $item net] [cone_input_net $item]
}

# Create the new nets
foreach name $cone_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "net $name is already in the database"
    }
    dict set nets $name [odb::dbNet_create $block $name]
}

proc connect_pins {inst pins} {
    global nets
    dict for {pin symbol} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
        }
        $iterm connect [dict get $nets $symbol]
    }
}

# Create the new flops as scan flops
set new_cells {}
set new_flops {}
foreach register $cone_registers {
    if {![dict get $register new]} continue
    set name [dict get $register name]
    set cell [dict get $register cell]
    if {![regsub {^DFF([HL])QNx([0-9])_} $cell {SDF\1x\2_} twin] || [set master [$db findMaster $twin]] eq "NULL"} {
        error "no scan twin for $name ($cell)"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "new register $name is already in the database"
    }
    set flop [odb::dbInst_create $block $master $name]
    connect_pins $flop [dict get $register outputs]
    lappend new_cells $flop
    lappend new_flops $flop
}

# Create the cone gates
foreach gate $cone_gates {
    set master [$db findMaster [dict get $gate cell]]
    if {$master eq "NULL"} {
        error "no master [dict get $gate cell] for [dict get $gate name]"
    }
    if {[$block findInst [dict get $gate name]] ne "NULL"} {
        error "cell [dict get $gate name] is already in the database"
    }
    set inst [odb::dbInst_create $block $master [dict get $gate name]]
    connect_pins $inst [dict get $gate pins]
    lappend new_cells $inst
}
foreach value {0 1} {
    set tie [$block findInst eco_tie_$value]
    if {$tie ne "NULL"} {
        lappend new_cells $tie
    }
}

# Move each changed register's D pin to its new cone
set old_d_nets {}
set moved 0
foreach register $cone_registers {
    set inst [$block findInst [dict get $register name]]
    set iterm [$inst findITerm D]
    set old [$iterm getNet]
    set net [dict get $nets [dict get $register d]]
    if {$old eq $net} continue
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend old_d_nets [$old getName]
    }
    $iterm connect $net
    incr moved
}
puts "Moved the D pins of $moved registers, [llength $new_flops] of them new"
step_done "add the cones"

# Delete the gates left without a load, repeatedly, and their dead nets. Registers, macros,
# lanes, taps, cells inside the kept modules and cells marked dont_touch stay.
set removed {}
set kept_unloaded {}
set pending $old_d_nets
while {[llength $pending]} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [load_count $net]} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set loaded 0
        foreach output [outputs_of $inst] {
            set other [$output getNet]
            if {$other ne "NULL" && [load_count $other]} {
                set loaded 1
            }
        }
        if {$loaded} continue
        if {[cell_kind [$inst getMaster]] ni {gate buffer} || [$inst getModule] ne $top_module || [$inst isDoNotTouch]} {
            lappend kept_unloaded [$inst getName]
            continue
        }
        set inputs {}
        foreach input [inputs_of $inst] {
            if {[$input getNet] ne "NULL"} {
                lappend inputs [[$input getNet] getName]
            }
        }
        set outputs [lmap output [outputs_of $inst] { if {[$output getNet] eq "NULL"} continue; [$output getNet] getName }]
        lappend removed [$inst getName] [[$inst getMaster] getName]
        odb::dbInst_destroy $inst
        lappend pending {*}$inputs
        foreach output $outputs {
            set dead [$block findNet $output]
            if {$dead ne "NULL" && ![llength [$dead getITerms]] && ![llength [$dead getBTerms]]} {
                odb::dbNet_destroy $dead
            }
        }
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
set removed_count [expr {[llength $removed] / 2}]
set families {}
foreach {name master} $removed {
    dict incr families [regsub {x[0-9p]+(f)?_ASAP7.*$} $master {}]
}
puts "Removed $removed_count gates left without a load: [lsort -stride 2 -index 1 -integer -decreasing $families]"
foreach name [lsort -unique $kept_unloaded] {
    puts "WARNING: kept [plain_name $name], which drives nothing now"
}
step_done "remove the dead gates"

# Place each new cell at the centroid of the pins it connects to. Cells that connect only
# to other new cells follow them over a few rounds.
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

proc place_at_centroids {cells} {
    global block
    set core [$block getCoreArea]
    set placed {}
    foreach inst $cells {
        dict set placed $inst 0
    }
    for {set round 0} {$round < 6} {incr round} {
        foreach inst $cells {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![is_signal_net $net]} continue
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell eq $inst} continue
                    if {[dict exists $placed $cell] && ![dict get $placed $cell]} continue
                    lassign [pin_point $other] x y
                    lappend xs $x
                    lappend ys $y
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
            if {![llength $xs]} continue
            set master [$inst getMaster]
            set x [expr {round(([tcl::mathop::+ {*}$xs] / double([llength $xs])) - [$master getWidth] / 2.0)}]
            set y [expr {round(([tcl::mathop::+ {*}$ys] / double([llength $ys])) - [$master getHeight] / 2.0)}]
            set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
            set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set placed $inst 1
        }
    }
    foreach inst $cells {
        if {![dict get $placed $inst]} {
            error "[$inst getName] connects to no placed pin"
        }
    }
}

place_at_centroids $new_cells
legalize_new_cells [new_names]
step_done "place the new cells"

# Find the flops whose clock leaf traces back to the core_clk port through no clock gate
set clock_port core_clk
set ungated {}

proc ungated_clock_net {net depth} {
    global ungated
    set name [$net getName]
    if {[dict exists $ungated $name]} {
        return [dict get $ungated $name]
    }
    dict set ungated $name 0
    set result 0
    if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $::clock_port] >= 0} {
        set result 1
    } elseif {$depth < 64 && [set driver [driver_of $net]] ne ""} {
        set inst [$driver getInst]
        if {![[$inst getMaster] isSequential]} {
            foreach input [inputs_of $inst] {
                set next [$input getNet]
                if {$next ne "NULL" && [ungated_clock_net $next [expr {$depth + 1}]]} {
                    set result 1
                    break
                }
            }
        }
    }
    dict set ungated $name $result
    return $result
}

proc is_scan_flop {inst} {
    expr {[string match SDF* [[$inst getMaster] getName]] && [$inst findITerm SI] ne "NULL"}
}

set new_set [new_names]
set core_flops {}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[dict exists $new_set [$inst getName]] || [$inst getModule] ne $top_module || ![is_scan_flop $inst]} continue
    lappend scan_flops $inst
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [ungated_clock_net $clock 0]} {
        lappend core_flops $inst
    }
}
puts "[llength $core_flops] of [llength $scan_flops] top-level scan flops sit on ungated core_clk leaves"

proc nearest {inst cells} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach cell $cells {
        lassign [$cell getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $cell
            set best_distance $distance
        }
    }
    return $best
}

# Hang each new flop on the nearest ungated core_clk leaf, and give it the scan enable of the
# nearest scan flop
foreach flop $new_flops {
    set leaf [[[nearest $flop $core_flops] findITerm CLK] getNet]
    [$flop findITerm CLK] connect $leaf
    set enable [[[nearest $flop $scan_flops] findITerm SE] getNet]
    [$flop findITerm SE] connect $enable
    puts "[plain_name [$flop getName]]: clock [$leaf getName], scan enable [$enable getName]"
}

# Trace a scan link back through buffers and inverters to the flop or port that drives it
proc scan_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return {none ""}
        }
        set inst [$driver getInst]
        if {[is_scan_flop $inst]} {
            return [list flop $inst]
        }
        if {[cell_kind [$inst getMaster]] ne "buffer"} {
            return [list other $inst]
        }
        set net [[lindex [inputs_of $inst] 0] getNet]
    }
}

# Follow a chain from a net to its next scan input or scan output, through buffers and inverters.
# Functional loads of the same net, output ports among them, are passed by.
proc scan_next {net} {
    set stops {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*\]} [$bterm getName]]} {
                lappend stops [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend stops [list flop $inst]
            } elseif {[cell_kind [$inst getMaster]] eq "buffer"} {
                set output [[lindex [outputs_of $inst] 0] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return $stops
}

# Give the scan_in index of the chain that passes a flop, and the chain's flops in order
proc chain_of {flop} {
    global block
    set net [[$flop findITerm SI] getNet]
    while {1} {
        lassign [scan_source $net] kind item
        if {$kind eq "port"} break
        if {$kind ne "flop"} {
            error "the scan chain through [$flop getName] is driven by $kind $item"
        }
        set net [[$item findITerm SI] getNet]
    }
    if {![regexp {^scan_in\[(\d+)\]$} $item -> index]} {
        error "the scan chain through [$flop getName] starts at $item"
    }
    set flops {}
    set net [[$block findBTerm $item] getNet]
    while {1} {
        set stops [scan_next $net]
        if {[llength $stops] != 1} {
            error "scan chain $index forks or ends after [llength $flops] flops: $stops"
        }
        lassign [lindex $stops 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$index\]"} {
                error "scan chain $index ends at $item"
            }
            break
        }
        lappend flops $item
        set net [[$item findITerm QN] getNet]
    }
    return [list $index $flops]
}

# Stitch the new flops into the chain link nearest them, between two ungated core_clk flops
set chain_index ""
set chain_length 0
if {[llength $new_flops]} {
    set core_set {}
    foreach inst $core_flops {
        dict set core_set $inst 1
    }
    set targets {}
    foreach inst $core_flops {
        set link [[$inst findITerm SI] getNet]
        if {$link eq "NULL"} continue
        lassign [scan_source $link] kind source
        if {$kind eq "flop" && [dict exists $core_set $source]} {
            lappend targets $inst
        }
    }
    set xs [lmap flop $new_flops { lindex [$flop getLocation] 0 }]
    set ys [lmap flop $new_flops { lindex [$flop getLocation] 1 }]
    set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set ranked [lsort -integer -index 1 [lmap inst $targets {
        lassign [$inst getLocation] x y
        list $inst [expr {round(abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
    }]]
    set target ""
    foreach entry $ranked {
        set inst [lindex $entry 0]
        if {[catch {chain_of $inst} chain]} {
            puts "Scan: passing over [plain_name [$inst getName]], $chain"
            continue
        }
        set target $inst
        lassign $chain chain_index old_chain
        break
    }
    if {$target eq ""} {
        error "no scan link between two ungated core_clk flops on a top-level chain"
    }
    set target_si [$target findITerm SI]
    set link [$target_si getNet]
    lassign [scan_source $link] kind source
    puts "Scan: chain $chain_index ([llength $old_chain] flops), link from [plain_name [$source getName]] into [plain_name [$target getName]]"

    # Order the new flops from the link's source, each to the nearest left
    set order {}
    set left $new_flops
    set from $source
    while {[llength $left]} {
        set next [nearest $from $left]
        lappend order $next
        set left [lsearch -all -inline -not -exact $left $next]
        set from $next
    }

    # Wire the link's net to the first new flop, each QN to the next SI, and the last to the target
    $target_si disconnect
    set previous $link
    set count 0
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block eco_scan_[incr count]]
            [$flop findITerm QN] connect $previous
        }
    }
    $target_si connect $previous
    lassign [chain_of $target] chain_index new_chain
    set chain_length [llength $new_chain]
    puts "Scan: chain $chain_index now holds $chain_length flops, [llength $new_flops] of them new"
}
step_done "connect clock, scan enable and scan chain"

# Check the connectivity: no floating input, every new cell loaded, no unloaded gate left
proc connectivity_faults {cells} {
    global start_unloaded start_floating block
    set faults {}
    foreach pin [floating_inputs $cells] {
        lappend faults "floating input [plain_name $pin]"
    }
    foreach inst $cells {
        set loaded 0
        foreach iterm [outputs_of $inst] {
            if {[$iterm getNet] ne "NULL" && [load_count [$iterm getNet]]} {
                set loaded 1
            }
        }
        if {!$loaded} {
            lappend faults "new cell [plain_name [$inst getName]] drives nothing"
        }
    }
    foreach name [unloaded_gates] {
        if {$name ni $start_unloaded} {
            lappend faults "gate [plain_name $name] drives nothing"
        }
    }
    set floating [llength [floating_inputs [$block getInsts]]]
    if {$floating > $start_floating} {
        lappend faults "$floating floating inputs in the design, $start_floating at the start"
    }
    return $faults
}

set faults [connectivity_faults $new_cells]
stop_on_faults $faults "the edited top"
puts "Connectivity: no floating input, every new cell loaded, no new unloaded gate"

# Find the nets whose pins changed
set touched [changed_nets $start_pins]

# Time the touched nets on estimates of their new wires, and the others on their extracted ones.
# The SPEF of the released top loses the touched and the removed nets for that.
set gone [lmap name [dict keys $start_pins] { if {[$block findNet $name] ne "NULL"} continue; set name }]
set dropped [spef_without $base_dir/final/$design.spef $reports/untouched.spef [concat $touched $gone]]
puts "Timing: $dropped touched or removed nets estimated, the others extracted"
time_touched placement
set edited [slack_table]
set masters {}
foreach inst $new_cells {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair the touched nets
repair_touched $touched [new_names]
global_connect
step_done "repair the touched nets"

# Count what the ECO added, removed and resized
set added {}
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_names $name]} continue
    lappend added $name
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set repair_cells [expr {[llength $added] - [dict size $masters]}]
set faults [connectivity_faults [lmap name $added { $block findInst $name }]]
stop_on_faults $faults "the repaired top"

# Time the result
set touched [changed_nets $start_pins]
time_touched placement
set after [slack_table]
step_done "time the edited top"

# Write the nets that the route stage routes again, and the cells that it may move
write_lines $reports/touched_nets.txt [lsort $touched]
write_lines $reports/new_cells.txt [lsort $added]

# Write the frozen table for sign-off: removed gates and new clock sinks may differ
set except [lsort [dict keys $removed]]
foreach flop $new_flops {
    lappend except [$flop getName]
}
set file [open $reports/frozen.toml w]
puts $file "# Written by flow/cottontail_tr_eco/edit.tcl, and committed as signoff/cottontail_tr_eco.frozen.toml"
puts $file "\[frozen\]"
puts $file "start = \"$base_dir/final/$design.def\""
puts $file {keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]}
puts $file {layers = ["M8", "M9"]}
puts $file "except = \["
foreach name $except {
    puts $file "    '$name',"
}
puts $file "\]"
puts $file "reason = \"The ECO removes the gates of the replaced cones, which leave the placement, and hangs its new flops on the core_clk tree as new sinks\""
close $file

# Save the edited top
save_corners eco
step_done "save"

# Summarize the edit, also for the route stage
set stage_seconds [expr {([clock milliseconds] - $stage_start) / 1000.0}]
write_lines $reports/counts.tcl [list [list set edit_counts [list cells_added [llength $added] \
    cells_removed $removed_count cells_resized $resized nets_touched [llength $touched] \
    new_flops [llength $new_flops] scan_chain $chain_index scan_chain_length $chain_length \
    stage_seconds $stage_seconds]]]
set lines [list \
    "cells added: [llength $added] ([dict size $masters] from the cones and new flops, $repair_cells by repair)" \
    "cells removed: $removed_count" \
    "cells resized: $resized" \
    "nets touched: [llength $touched]" \
    "new flops: [llength $new_flops]"]
if {$chain_index ne ""} {
    lappend lines "scan chain: scan_in\[$chain_index\] to scan_out\[$chain_index\], $chain_length flops"
}
lappend lines {*}[slack_lines "before" $before] {*}[slack_lines "edited" $edited] {*}[slack_lines "after" $after]
foreach {step seconds} $step_times {
    lappend lines [format "time of %s: %.1f s" $step $seconds]
}
lappend lines [format "stage time: %.1f s" $stage_seconds]
write_summary $lines $reports/summary.txt

set slack_fields {}
foreach {label table} [list before $before edited $edited after $after] {
    foreach side {setup hold} {
        foreach scene $timing_scenes {
            lappend slack_fields ${label}_${side}_$scene [dict get $table $side $scene]
        }
    }
    lappend slack_fields ${label}_limit_violations [dict get $table limits]
}
write_json $reports/summary.json [list \
    cells_added [list value [llength $added]] \
    cells_from_cones [list value [dict size $masters]] \
    cells_from_repair [list value $repair_cells] \
    cells_removed [list value $removed_count] \
    cells_resized [list value $resized] \
    nets_touched [list value [llength $touched]] \
    new_flops [list list [lmap flop $new_flops { plain_name [$flop getName] }]] \
    removed [list list [lmap {name master} $removed { plain_name $name }]] \
    scan_chain [list value $chain_index] \
    scan_chain_length [list value $chain_length] \
    slack_ps [list object $slack_fields] \
    step_seconds [list object $step_times] \
    stage_seconds [list value $stage_seconds]]
