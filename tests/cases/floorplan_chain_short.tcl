# ----------------------------------------------------------------------------
# floorplan_chain_short.tcl : two flops taken out of one scan chain
# ----------------------------------------------------------------------------
# check_floorplan must fail on scan-chains with this case: the chain is
# shorter than the others by more than one flop, and two flops are on none.

proc next_on_chain {inst} {
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
    }
    return ""
}

# A flop fed straight by another flop, with two flops after it
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set driver [[[$inst findITerm SI] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} continue
    set second [next_on_chain $inst]
    if {$second eq "" || [set third [next_on_chain $second]] eq ""} continue
    break
}
set head_net [[$inst findITerm SI] getNet]
[$inst findITerm SI] disconnect
[$third findITerm SI] disconnect
[$third findITerm SI] connect $head_net
puts "case: [$inst getName] and [$second getName] bypassed"
