# ----------------------------------------------------------------------------
# eco_spares.tcl : rob_top metal-only ECO on the spare cells
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/checks.tcl

# The start is release 2.0's final database, which is not written to.
set start_dir $::env(ECO_START)
read_views
read_db $start_dir/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

proc eco_fail {text} {
    puts "ECO-FAIL: $text"
    exit 1
}

# ---- Places ----------------------------------------------------------------
proc iterm_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc bterm_point {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    list [expr {round($x / $count)}] [expr {round($y / $count)}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# ---- Nets of the design ----------------------------------------------------
proc find_inst {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        eco_fail "[llength $found] cells match $pattern, one expected"
    }
    lindex $found 0
}

proc inst_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { eco_fail "[$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} { eco_fail "[$inst getName]/$pin is not connected" }
    return $net
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# The port buffer's output net of an input port
proc port_buffer_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} { eco_fail "no port $port" }
    set loads [net_loads [$bterm getNet]]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
        eco_fail "port $port has no single port buffer"
    }
    set output [[[lindex $loads 0] getInst] findITerm Y]
    $output getNet
}

# Nets that carry the value of a net through buffers alone. Hold pads are
# left out, since their delay belongs to the paths they pad.
proc buffer_tree {net} {
    set tree [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach load [net_loads $current] {
            set inst [$load getInst]
            if {![is_buffer $inst] || [string match hold* [$inst getName]]} continue
            set output [$inst findITerm Y]
            set next [$output getNet]
            if {$next eq "NULL"} continue
            lappend tree $next
            lappend queue $next
        }
    }
    return $tree
}

# Pin of a tree nearest a point: the driver, or a load where the wire passes
proc tree_nearest {tree point} {
    set best ""
    set best_distance 0
    foreach net $tree {
        foreach iterm [$net getITerms] {
            set gap [distance [iterm_point $iterm] $point]
            if {$best eq "" || $gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }
    }
    return $best
}

# ---- Spare cells -----------------------------------------------------------
set spare_used [dict create]

proc spare_group {inst} {
    regsub {_[a-z0-9]+(_[0-9])?$} [$inst getName] {} group
    return $group
}

proc spare_free {inst} {
    if {[dict exists $::spare_used [$inst getName]]} { return 0 }
    set tie [$::block findNet [spare_group $inst]_tie_lo]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && $net ne ""} { return 0 }
        } elseif {$net ne $tie} {
            return 0
        }
    }
    return 1
}

# Nearest free spare of a kind (nand2, nor2, inv, aoi22, oai22, buf, flop)
proc take_spare {kind point} {
    set best ""
    set best_distance 0
    foreach inst [$::block getInsts] {
        if {![regexp "^spare_\[0-9\]+_${kind}(_\[0-9\])?\$" [$inst getName]]} continue
        if {![spare_free $inst]} continue
        set gap [distance [iterm_point [lindex [$inst getITerms] 0]] $point]
        if {$best eq "" || $gap < $best_distance} {
            set best $inst
            set best_distance $gap
        }
    }
    if {$best eq ""} { eco_fail "no free spare $kind" }
    dict set ::spare_used [$best getName] 1
    return $best
}

set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

# Spares and their tie nets are under dont_touch, which is lifted while
# they are wired and set again after.
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach other [list [$iterm getNet] $net] {
        if {$other ne "NULL" && $other ne "" && [$other isDoNotTouch]} {
            $other setDoNotTouch 0
            dict set ::kept_nets [$other getName] $other
        }
    }
    set old [$iterm getNet]
    if {$old ne "NULL" && $old ne ""} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    $inst setDoNotTouch $kept
}
set kept_nets [dict create]

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} { eco_fail "net $name exists" }
    odb::dbNet_create $::block $name
}

# ---- Signals of the design -------------------------------------------------
# Each signal is a net, or a buffer tree whose nearest net is taken for each
# new load.
proc find_register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
        if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} { lappend found $inst }
    }
    if {[llength $found] != 1} { eco_fail "[llength $found] registers named $name, one expected" }
    lindex $found 0
}

set signals [dict create]
proc signal_net {name net} {
    dict set ::signals $name [dict create nets [list $net] point [iterm_point [net_driver $net]]]
}
# A tree of an input port on the register port's paths draws its loads to
# its root, so that the new loads hang on short stubs there. The trees of
# reset and test_mode carry static values and draw nothing.
proc signal_tree {name net {anchored 0}} {
    dict set ::signals $name [dict create nets [buffer_tree $net] point [iterm_point [net_driver $net]] \
        anchored $anchored]
}

# Class flag after the port buffer, ahead of both of its branches
set relaxed_net [port_buffer_net host_issue_relaxed]
signal_net relaxed $relaxed_net
set relaxed_loads [net_loads $relaxed_net]
if {[llength $relaxed_loads] == 0} { eco_fail "host_issue_relaxed drives nothing" }

# Address phase registers of the register port, QN only
signal_net pending_n [inst_pin_net [find_register u_regs.pending] QN]
signal_net write_n   [inst_pin_net [find_register u_regs.pending_write] QN]
foreach bit {0 1 2 3 4 5} {
    signal_net addr${bit}_n [inst_pin_net [find_register u_regs.pending_addr\[$bit\]] QN]
}

# The top's reset register holds its complement, and one inverter drives
# the reset tree.
set reset_n_net [inst_pin_net [find_register reset] QN]
set reset_inverters {}
foreach load [net_loads $reset_n_net] {
    if {[string match INV* [[[$load getInst] getMaster] getName]]} { lappend reset_inverters [$load getInst] }
}
if {[llength $reset_inverters] != 1} { eco_fail "reset register drives [llength $reset_inverters] inverters, one expected" }
signal_tree reset [[[lindex $reset_inverters 0] findITerm Y] getNet]

signal_tree test_mode [port_buffer_net test_mode]
signal_tree hready    [port_buffer_net ahb_hready] 1
foreach bit {2 3 4 5 6 7} {
    signal_tree haddr$bit [port_buffer_net ahb_haddr\[$bit\]] 1
}

# Write data bit 24 has no load and no port buffer in release 2.0.
set hwdata_port [$block findBTerm ahb_hwdata\[24\]]
if {$hwdata_port eq "NULL"} { eco_fail "no port ahb_hwdata\[24\]" }
set hwdata_net [$hwdata_port getNet]
if {[llength [net_loads $hwdata_net]] != 0} { eco_fail "ahb_hwdata\[24\] already has a load" }
dict set signals hwdata [dict create nets [list $hwdata_net] point [bterm_point $hwdata_port]]

# Read data bit 24 reads a tie cell in release 2.0.
set read_flop [find_register u_regs.ahb_hrdata\[24\]]
set read_tie_net [inst_pin_net $read_flop D]
set read_tie [[net_driver $read_tie_net] getInst]
if {![string match TIELO* [[$read_tie getMaster] getName]] || [llength [net_loads $read_tie_net]] != 1} {
    eco_fail "read data bit 24 is not tied low on its own"
}

# ---- New logic --------------------------------------------------------------
# One row a cell: name, spare kind, inputs (pin signal), output pin. Its
# output is the signal of its name. FORCE_STRICT is the flop (fs), which
# holds the field, so QN is its complement. The paths from ahb_hwdata[24]
# and ahb_hready to the new flop and to read data bit 24 missed hold at FF
# by 18 and 6 ps in sign-off, with over 90 ps of setup left, so each takes
# two spare buffers as hold pads.
# The class gate comes first, so that it takes the spares nearest the
# class flag's port buffer. Each load of the flag gets a gate of its own,
# placed towards that load, since the branch to the allocation registers
# has far less setup slack than the padded one to issue_relaxed.
set cells {}
set takers [dict create]
set branch 0
foreach load $relaxed_loads {
    lappend cells class_n$branch nand2 {A relaxed B fs} Y class$branch inv [list A class_n$branch] Y
    dict set takers class$branch [list $load]
    incr branch
}

lappend cells {*}{
    clear_n     nor2   {A reset B test_mode}                  Y
    clear       inv    {A clear_n}                            Y
    pending_wr  nor2   {A pending_n B write_n}                Y
    addr_32     nor2   {A addr3_n B addr2_n}                  Y
    addr_54_n   nand2  {A addr5_n B addr4_n}                  Y
    addr0       inv    {A addr0_n}                            Y
    addr_10     nor2   {A addr1_n B addr0}                    Y
    addr_3210_n nand2  {A addr_32 B addr_10}                  Y
    held_order  nor2   {A addr_54_n B addr_3210_n}            Y
    load_n      aoi22  {A1 pending_wr A2 held_order B1 clear B2 clear} Y
    load        inv    {A load_n}                             Y
    hwdata_buf  buf    {A hwdata}                             Y
    hwdata_pad0 buf    {A hwdata_buf}                         Y
    hwdata_pad1 buf    {A hwdata_pad0}                        Y
    value_n     nand2  {A hwdata_pad1 B clear_n}              Y
    fs_next     aoi22  {A1 load A2 value_n B1 load_n B2 fs}   Y
    fs          flop   {D fs_next}                            QN
    fs_next_n   inv    {A fs_next}                            Y
    haddr3_n    inv    {A haddr3}                             Y
    bus_76      nor2   {A haddr7 B haddr6}                    Y
    bus_54_n    nand2  {A haddr5 B haddr4}                    Y
    bus_32      nor2   {A haddr2 B haddr3_n}                  Y
    bus_7632_n  nand2  {A bus_76 B bus_32}                    Y
    bus_order   nor2   {A bus_54_n B bus_7632_n}              Y
    hready_pad0 buf    {A hready}                             Y
    hready_pad1 buf    {A hready_pad0}                        Y
    hready_n    inv    {A hready_pad1}                        Y
    select_n    aoi22  {A1 hready_pad1 A2 bus_order B1 hready_n B2 held_order} Y
    read_24     nor2   {A select_n B fs_next_n}               Y
}

# Loads of the design that new signals take over
dict set takers read_24 [list [$read_flop findITerm D]]

# ---- Spare choice -----------------------------------------------------------
# Each cell takes the nearest free spare of its kind to the drivers of its
# inputs, to the loads that it takes over and to the new cells around it,
# as far as they are placed. A buffer tree counts only where its nearest net
# is taken, after the cell is placed, since its root can lie far away (the
# tree of test_mode starts at the right edge). Cells with nothing placed
# around them wait for a later pass.
set cell_inputs [dict create]
set consumers [dict create]
foreach {name kind inputs output} $cells {
    dict set cell_inputs $name $inputs
    foreach {pin signal} $inputs {
        dict lappend consumers $signal $name
    }
}

proc known_point {signal} {
    if {[dict exists $::chosen $signal]} {
        return [dict get $::signals $signal point]
    }
    if {![dict exists $::signals $signal]} { return "" }
    set entry [dict get $::signals $signal]
    if {[llength [dict get $entry nets]] == 1 || ([dict exists $entry anchored] && [dict get $entry anchored])} {
        return [dict get $entry point]
    }
    return ""
}

set chosen [dict create]
set waiting [dict keys $cell_inputs]
while {[llength $waiting]} {
    set still {}
    foreach name $waiting {
        set points {}
        foreach {pin signal} [dict get $cell_inputs $name] {
            set point [known_point $signal]
            if {$point ne ""} { lappend points $point }
        }
        if {[dict exists $takers $name]} {
            foreach iterm [dict get $takers $name] { lappend points [iterm_point $iterm] }
        }
        if {[dict exists $consumers $name]} {
            foreach consumer [dict get $consumers $name] {
                if {[dict exists $chosen $consumer]} { lappend points [dict get $signals $consumer point] }
            }
        }
        if {[llength $points] == 0} {
            lappend still $name
            continue
        }
        set kind [lindex $cells [expr {[lsearch -exact $cells $name] + 1}]]
        set spare [take_spare $kind [centroid $points]]
        dict set chosen $name $spare
        dict set signals $name [dict create nets [list [new_net eco_$name]] \
            point [iterm_point [lindex [$spare getITerms] 0]]]
    }
    if {[llength $still] == [llength $waiting]} { eco_fail "no place found for $still" }
    set waiting $still
}

# ---- Clock of the field ------------------------------------------------------
# An ungated leaf of the top's tree: its drivers back to the clock port are
# buffers and inverters only.
proc ungated_clock_net {net} {
    set clock_port [[$::block findBTerm clk] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq $clock_port} { return 1 }
        set driver [net_driver $net]
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]} { return 0 }
        set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
    }
    return 0
}

set flop_point [dict get $signals fs point]
set clock_net ""
set clock_distance 0
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    if {![ungated_clock_net $net]} continue
    foreach iterm [net_loads $net] {
        set gap [distance [iterm_point $iterm] $flop_point]
        if {$clock_net eq "" || $gap < $clock_distance} {
            set clock_net $net
            set clock_distance $gap
        }
    }
}
if {$clock_net eq ""} { eco_fail "no ungated clock leaf" }

# ---- Rewiring ---------------------------------------------------------------
global_route -start_incremental

foreach {name kind inputs output} $cells {
    set spare [dict get $chosen $name]
    set here [iterm_point [lindex [$spare getITerms] 0]]
    foreach {pin signal} $inputs {
        if {![dict exists $signals $signal]} { eco_fail "signal $signal of $name unknown" }
        set nets [dict get $signals $signal nets]
        set net [expr {[llength $nets] > 1 ? [tree_nearest $nets $here] : [lindex $nets 0]}]
        rewire $spare $pin $net
        puts [format "eco: %-12s %-22s %-4s <- %s" $name [$spare getName] $pin [$net getName]]
    }
    set net [lindex [dict get $signals $name nets] 0]
    rewire $spare $output $net
    puts [format "eco: %-12s %-22s %-4s -> %s" $name [$spare getName] $output [$net getName]]
}

set flop [dict get $chosen fs]
rewire $flop CLK $clock_net
puts [format "eco: %-12s %-22s %-4s <- %s (%.1f um)" fs [$flop getName] CLK [$clock_net getName] [microns $clock_distance]]

# Former loads of the class flag and of the read data tie
dict for {name iterms} $takers {
    set net [lindex [dict get $signals $name nets] 0]
    foreach iterm $iterms {
        set old [$iterm getNet]
        rewire [$iterm getInst] [[$iterm getMTerm] getName] $net
        puts [format "eco: %-12s %s/%s moved from %s" $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$old getName]]
    }
}

# The read data tie cell stays where it is, on its own net with no load.
# With its output open, sign-off's frozen check counted it as removed.
puts "eco: [$read_tie getName] left in place, [$read_tie_net getName] has no load"

dict for {name net} $kept_nets {
    $net setDoNotTouch 1
}

# ---- Route -------------------------------------------------------------------
# Only the changed nets lose their wires. The power-only layers are above
# the routing layers, so they are not touched.
set rerouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets to route, [dict size $chosen] spares used"

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
global_route -end_incremental
detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
    -bridge_antennas -output_drc $build_dir/eco_drc.rpt

save_stage final

# ---- Reports -----------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
read_sdc $flow_sdc
report_checks -path_delay max -through [get_pins [[dict get $chosen read_24] getName]/Y] -format full_clock_expanded
report_checks -path_delay max -to [get_pins [[dict get $chosen fs] getName]/D]
report_checks -path_delay min -to [get_pins [[dict get $chosen fs] getName]/D]
for {set index 0} {$index < $branch} {incr index} {
    report_checks -path_delay max -through [get_pins [[dict get $chosen class$index] getName]/Y]
    report_checks -path_delay min -through [get_pins [[dict get $chosen class$index] getName]/Y]
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_path_classes
