# ----------------------------------------------------------------------------
# spares.tcl : spare cell groups on a regular grid
# ----------------------------------------------------------------------------

# ---- Group content ---------------------------------------------------------
# Two rows of a group, left to right, with the name of each cell. Every input
# is tied low by the group's TIELO cell, the flop's clock too, and every
# output is left open.
set spare_rows {
    {
        {tie     TIELOx1_ASAP7_75t_L}
        {nand2_0 NAND2x1_ASAP7_75t_L}
        {nand2_1 NAND2x1_ASAP7_75t_L}
        {nor2_0  NOR2x1_ASAP7_75t_L}
        {nor2_1  NOR2x1_ASAP7_75t_L}
        {inv_0   INVx2_ASAP7_75t_L}
        {inv_1   INVx2_ASAP7_75t_L}
    }
    {
        {aoi22   AOI22x1_ASAP7_75t_L}
        {oai22   OAI22x1_ASAP7_75t_L}
        {buf     BUFx4_ASAP7_75t_L}
        {flop    DFFHQNx1_ASAP7_75t_L}
    }
}

# ---- Free sites ------------------------------------------------------------
# Row segments by their lower edge, and the intervals that fixed cells
# already hold in each row.
proc spare_row_map {} {
    set block [ord::get_db_block]
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] \
            [[$row getSite] getWidth] [$box yMax]]
    }
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    list $rows $taken
}

# First x at or right of x in the row at y where a cell of the given width
# fits inside one row segment and clear of placed cells, or "" if none within
# the limit.
proc spare_fit {rows taken y x width limit} {
    if {![dict exists $rows $y]} { return "" }
    foreach segment [dict get $rows $y] {
        lassign $segment x_min x_max orient site
        if {$x < $x_min || $x >= $x_max} continue
        set x [expr {$x_min + (($x - $x_min + $site - 1) / $site) * $site}]
        set busy [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
        while {$x + $width <= $x_max && $x <= $limit} {
            set clear 1
            foreach interval $busy {
                lassign $interval start end
                if {$start < $x + $width && $x < $end} {
                    set clear 0
                    set x [expr {$x_min + (($end - $x_min + $site - 1) / $site) * $site}]
                    break
                }
            }
            if {$clear} { return [list $x $orient] }
        }
        return ""
    }
    return ""
}

# Places for every cell of a group whose first row stands at y and whose
# cells start at x, or "" if the group does not fit there
proc spare_fit_group {rows taken x y row_height} {
    set places {}
    set row_y $y
    foreach row $::spare_rows {
        set cell_x $x
        foreach cell $row {
            lassign $cell name master_name
            set width [[[ord::get_db] findMaster $master_name] getWidth]
            set fit [spare_fit $rows $taken $row_y $cell_x $width [expr {$cell_x + [dbu 2.0]}]]
            if {$fit eq ""} { return "" }
            lassign $fit cell_x orient
            lappend places [list $name $master_name $cell_x $row_y $orient]
            dict lappend taken $row_y [list $cell_x [expr {$cell_x + $width}]]
            set cell_x [expr {$cell_x + $width}]
        }
        set row_y [expr {$row_y + $row_height}]
    }
    return $places
}

# Fixes a cell at the free site nearest the given point, searched in the
# rows within the given reach above and below it
proc place_fixed_near {inst x y reach} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    lassign [spare_row_map] rows taken
    set width [[$inst getMaster] getWidth]
    set base_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    set reach_dbu [dbu $reach]
    set reach_rows [expr {$reach_dbu / $row_height}]
    set best ""
    for {set row_y [expr {$base_y - $reach_rows * $row_height}]} {$row_y <= $base_y + $reach_dbu} {incr row_y $row_height} {
        foreach start [list [expr {$x - $width}] [expr {$x - $reach_dbu}]] {
            set fit [spare_fit $rows $taken $row_y $start $width [expr {$x + $reach_dbu}]]
            if {$fit eq ""} continue
            lassign $fit fit_x orient
            set distance [expr {abs($fit_x - $x) + abs($row_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $fit_x $row_y $orient]
            }
        }
    }
    if {$best eq ""} {
        error "no free site within $reach um of [microns $x] [microns $y] for [$inst getName]"
    }
    lassign $best distance fit_x fit_y orient
    $inst setOrient $orient
    $inst setLocation $fit_x $fit_y
    $inst setPlacementStatus FIRM
}

# Creates a group at the given places. Under dont_touch, repair neither
# splits the tie net into a tie cell a load nor resizes or removes the cells,
# whose outputs are open.
proc spare_create_group {index places} {
    set block [ord::get_db_block]
    set tie_net [odb::dbNet_create $block "spare_${index}_tie_lo"]
    foreach place $places {
        lassign $place name master_name cell_x cell_y orient
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "spare_${index}_$name"]
        $inst setOrient $orient
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || ($name eq "tie" && [$iterm isOutputSignal])} {
                $iterm connect $tie_net
            }
        }
        $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
}

# The row map's taken intervals with a group's cells added
proc spare_take {taken places} {
    foreach place $places {
        lassign $place name master_name cell_x cell_y
        set width [[[ord::get_db] findMaster $master_name] getWidth]
        dict lappend taken $cell_y [list $cell_x [expr {$cell_x + $width}]]
    }
    return $taken
}

# Mean origin of a group's cells
proc spare_centre {places} {
    set sum_x 0
    set sum_y 0
    foreach place $places {
        lassign $place name master_name cell_x cell_y
        incr sum_x $cell_x
        incr sum_y $cell_y
    }
    list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]
}

proc spare_nearest {centres x y} {
    set best inf
    foreach centre $centres {
        lassign $centre centre_x centre_y
        set distance [expr {hypot($centre_x - $x, $centre_y - $y)}]
        if {$distance < $best} {
            set best $distance
        }
    }
    return $best
}

# Places of a group near a site, searched left of it first and then in the
# rows above and below, or "" if none within 4 um and 4 rows
proc spare_fit_near {rows taken x y row_height} {
    foreach rows_away {0 1 -1 2 -2 3 -3 4 -4} {
        foreach offset {-3.0 -4.0 -2.0 -1.0 -5.0 0.0 -6.0 1.0 2.0 3.0 4.0} {
            set places [spare_fit_group $rows $taken [expr {$x + [dbu $offset]}] \
                            [expr {$y + $rows_away * $row_height}] $row_height]
            if {$places ne ""} { return $places }
        }
    }
    return ""
}

# ---- Grid ------------------------------------------------------------------
# One group at each point of a grid of the given pitch over the core, at the
# nearest place within reach where the group fits, searched along the row
# first and then across the rows. A point whose place lies within half a
# pitch of a group already placed is dropped.
proc place_spare_groups {pitch reach {hole_reach 0}} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    lassign [spare_row_map] rows taken
    set pitch_dbu [dbu $pitch]
    set reach_dbu [dbu $reach]
    set step [dbu 1.0]

    set groups  {}
    set centres {}
    set index   0
    for {set grid_y [expr {[$core yMin] + $pitch_dbu / 2}]} {$grid_y < [$core yMax]} {incr grid_y $pitch_dbu} {
        for {set grid_x [expr {[$core xMin] + $pitch_dbu / 2}]} {$grid_x < [$core xMax]} {incr grid_x $pitch_dbu} {
            set places ""
            set offsets {0}
            for {set distance $step} {$distance <= $reach_dbu} {incr distance $step} {
                lappend offsets $distance -$distance
            }
            foreach axis {x y} {
                foreach offset $offsets {
                    set x [expr {$axis eq "x" ? $grid_x + $offset : $grid_x}]
                    set y [expr {$axis eq "y" ? $grid_y + $offset : $grid_y}]
                    set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
                    set places [spare_fit_group $rows $taken $x $row_y $row_height]
                    if {$places ne ""} break
                }
                if {$places ne ""} break
            }
            if {$places eq ""} continue
            lassign [lindex $places 0] name master x y
            set crowded 0
            foreach group $groups {
                lassign $group other_x other_y
                if {abs($other_x - $x) < $pitch_dbu / 2 && abs($other_y - $y) < $pitch_dbu / 2} {
                    set crowded 1
                }
            }
            if {$crowded} continue

            spare_create_group $index $places
            set taken [spare_take $taken $places]
            lappend groups [list $x $y]
            lappend centres [spare_centre $places]
            incr index
        }
    }

    # ---- Holes --------------------------------------------------------------
    # Beside partitions and the notch the grid can leave a row further from
    # every group than from the corner of a grid square. Row sites are
    # sampled, and a site beyond hole_reach from every group's centre gets a
    # group at the nearest place where one fits.
    if {$hole_reach > 0} {
        set hole_dbu [dbu $hole_reach]
        set sample   [dbu 0.5]
        set holes    0
        dict for {row_y segments} $rows {
            foreach segment $segments {
                lassign $segment x_min x_max
                for {set x $x_min} {$x < $x_max} {incr x $sample} {
                    if {[spare_nearest $centres $x $row_y] <= $hole_dbu} continue
                    set places [spare_fit_near $rows $taken $x $row_y $row_height]
                    if {$places eq ""} continue
                    spare_create_group $index $places
                    set taken [spare_take $taken $places]
                    lappend centres [spare_centre $places]
                    incr index
                    incr holes
                }
            }
        }
        puts "spares: $holes groups added where a row lay beyond [format %.1f $hole_reach] um of every group"
    }
    puts "spares: $index groups of [llength [concat {*}$::spare_rows]] cells on a [format %.0f $pitch] um grid"
    return $index
}
