# Bump list for the static drop

# Find the M9 straps of a net
proc m9_straps {net_name} {
    global block dbu
    set straps {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    return $straps
}

# Take points every 4 um along each strap of the bump's net under its pad
# Sign-off makes each point a source as wide as the strap, so a row of points stands for the pad.
set points {VDD {} VSS {}}
set straps [dict create VDD [m9_straps VDD] VSS [m9_straps VSS]]
set half [expr {$bump_pad / 2}]
foreach bump $bumps {
    lassign $bump net x y
    set found 0
    foreach strap [dict get $straps $net] {
        lassign $strap left bottom right top
        set centre [expr {($left + $right) / 2}]
        if {abs($centre - $x) > $half || $y - $half < $bottom || $y + $half > $top} continue
        foreach step {-6.0 -2.0 2.0 6.0} {
            dict lappend points $net [list $centre [expr {$y + $step}]]
        }
        incr found
    }
    if {$found == 0} {
        error "bump $net at ($x, $y) lies over no M9 strap of its net"
    }
}

# Write the sources for sign-off and for the grid analysis
set stream [open $build_dir/floorplan/bumps.toml w]
puts $stream "# Bumps of cottontail_tr: $bump_pad um pads on a $bump_pitch um pitch for each rail"
puts $stream {[power]}
dict for {net list} $points {
    set entries [lmap point $list { format {["M9", %.3f, %.3f]} {*}$point }]
    puts $stream "sources.$net = \[\n    [join $entries ",\n    "]\n\]"
}
close $stream
dict for {net list} $points {
    set stream [open $build_dir/floorplan/bumps_$net.vsrc w]
    set volts [expr {$net eq "VDD" ? 0.7 : 0.0}]
    foreach point $list {
        puts $stream [format "%.3f, %.3f, %.3f, %.2f" {*}$point $strap_width $volts]
    }
    close $stream
}
puts "Bumps: [llength $bumps] bumps, [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS source points"
