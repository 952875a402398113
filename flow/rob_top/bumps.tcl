# ----------------------------------------------------------------------------
# bumps.tcl : package bump array over the L outline
# ----------------------------------------------------------------------------

set bump_pitch 50.0
set bump_pad   16.0

# Origin of the bump array, which the top straps are aligned to. The columns
# are centred on the die. The rows start so that one row clears the notch by
# 1 um, which gives the arm above the notch a row of each net's bumps; with
# the rows centred, the row there fell into the notch and the top-left corner
# was 53 um from its nearest VDD bump (2.15% of static drop on VDD).
proc bump_origin {die_w die_h notch_h} {
    global bump_pitch bump_pad
    set half    [expr {$bump_pad / 2}]
    set columns [expr {int(floor(($die_w - $bump_pad) / $bump_pitch)) + 1}]
    set x0      [expr {($die_w - ($columns - 1) * $bump_pitch) / 2}]
    set y0      [expr {fmod($notch_h + $half + 1.0, $bump_pitch)}]
    if {$y0 < $half} {
        set y0 [expr {$y0 + $bump_pitch}]
    }
    list $x0 $y0
}

# Bumps on a 50 um array, VDD and VSS alternating in both directions. A bump
# whose pad would overhang the notch or the die edge is left out. Returns a
# list of {net x y}.
proc bump_sites {die_w die_h notch_w notch_h} {
    global bump_pitch bump_pad
    lassign [bump_origin $die_w $die_h $notch_h] x0 y0
    set half    [expr {$bump_pad / 2}]
    set columns [expr {int(floor(($die_w - $half - $x0) / $bump_pitch)) + 1}]
    set rows    [expr {int(floor(($die_h - $half - $y0) / $bump_pitch)) + 1}]
    set sites {}
    for {set j 0} {$j < $rows} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set x [expr {$x0 + $i * $bump_pitch}]
            set y [expr {$y0 + $j * $bump_pitch}]
            if {$x - $half < $notch_w && $y - $half < $notch_h} continue
            set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
            lappend sites [list $net $x $y]
        }
    }
    return $sites
}

# ---- Sources for sign-off --------------------------------------------------
# Writes the [power] sources of signoff/rob_top.toml: points on each M9 strap
# of the bump's own net, every 3 um where the strap runs under the pad.
proc write_bump_sources {file die_w die_h notch_w notch_h} {
    global bump_pad
    set block [ord::get_db_block]
    set half  [expr {$bump_pad / 2}]
    set out   [open $file w]
    foreach net {VDD VSS} {
        set straps {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
                lappend straps [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
            }
        }
        puts $out "sources.$net = \["
        set count 0
        foreach site [bump_sites $die_w $die_h $notch_w $notch_h] {
            lassign $site site_net x y
            if {$site_net ne $net} continue
            set landed 0
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                set centre [expr {($x0 + $x1) / 2}]
                if {$centre < $x - $half || $centre > $x + $half} continue
                for {set dy -6} {$dy <= 6} {incr dy 3} {
                    set py [expr {$y + $dy}]
                    if {$py < $y0 || $py > $y1} continue
                    puts $out [format {  ["M9", %.3f, %.3f],} $centre $py]
                    incr landed
                }
            }
            if {!$landed} {
                error "bumps: the $net bump at $x $y lands on no strap of its net"
            }
            incr count
        }
        puts $out "\]"
        puts "bumps: $count $net bumps"
    }
    close $out
}
