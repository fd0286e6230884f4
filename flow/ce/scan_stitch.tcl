# ------------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains of the top stitched by location
# ------------------------------------------------------------------------------

set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}

# Clock port of a net, traced back through clock buffers and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A} && [$input getNet] ne "NULL"} {
                    set next [$input getNet]
                }
            }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

# Net of a port, made if the netlist left the port open
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Driver of a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Whether a net is held constant by a tie cell, through buffers and inverters
proc tied_off {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return 0 }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_tie* $master]} { return 1 }
        if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

# Removes a cell whose output drives nothing, and then the cells behind it
# that drove only that cell
proc remove_dead {inst} {
    while {$inst ne "NULL"} {
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
        }
        foreach net $outputs {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} return
        }
        set behind NULL
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { set behind [net_driver [$input getNet]] }
        odb::dbInst_destroy $inst
        foreach net $outputs { odb::dbNet_destroy $net }
        set inst [expr {$behind eq "NULL" ? "NULL" : [$behind getInst]}]
    }
}

# A scan output port was held at 0 by synthesis. Its driver and the dead
# cells behind it give way to a buffer from the chain's last net.
proc drive_port {block name source near} {
    set target [port_net $block $name]
    set driver [net_driver $target]
    if {$driver ne "NULL"} {
        if {![tied_off $target]} {
            error "scan: $name is driven by [[$driver getInst] getName], which is no constant"
        }
        set inst [$driver getInst]
        $driver disconnect
        remove_dead $inst
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_[regsub -all {\D} $name {}]"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $target
    $buffer setLocation {*}[$near getLocation]
    $buffer setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Flops and their clocks
# ------------------------------------------------------------------------------

set flops_file $results/scan_flops.txt
set handle [open $flops_file w]
set total 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} { error "scan: no clock port found for [$inst getName]" }
    lassign [$inst getLocation] x y
    set first [regexp {_sync\.meta(\$|\[|$)} [$inst getName]]
    puts $handle "[$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $clock $first"
    incr total
}
close $handle
puts "scan: $total flops written to $flops_file"

# Scan output of each lane's chain that takes top flops behind it. Its scan
# input stays on the top's port, as in the RTL, and only the top's scan
# output port is rewired.
set lanes_file $results/scan_lanes.txt
set handle [open $lanes_file w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "echidna_lane"} continue
    if {![regexp {u_lane(\d)$} [$inst getName] -> lane]} { error "scan: lane [$inst getName] has no number" }
    lassign [[$inst findITerm "scan_out\[$plan_lane_suffix_chain\]"] getAvgXY] found x y
    if {!$found} { error "scan: no place for scan_out\[$plan_lane_suffix_chain\] of [$inst getName]" }
    puts $handle "$lane [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
}
close $handle

exec python3 $::env(CE_FLOW)/scan_chains.py --settings $::env(CE_SETTINGS) --flops $flops_file \
    --lanes $lanes_file --tcl $results/scan_chains.tcl >@ stdout
source $results/scan_chains.tcl

# ------------------------------------------------------------------------------
# Top chains
# ------------------------------------------------------------------------------

# Flops chained from a net, each scan input on the last one's output. The
# net after the last flop is returned.
proc chain_flops {block source names} {
    foreach name $names {
        set inst [$block findInst $name]
        [$inst findITerm SCD] connect $source
        set source [[$inst findITerm Q] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "${name}_scan"]
            [$inst findITerm Q] connect $source
        }
    }
    return $source
}

foreach chain $scan_chains {
    lassign $chain bit names
    set last [chain_flops $block [port_net $block "scan_in\[$bit\]"] $names]
    drive_port $block "scan_out\[$bit\]" $last [$block findInst [lindex $names end]]
}

# ------------------------------------------------------------------------------
# Lane chains
# ------------------------------------------------------------------------------

set suffixes [dict create]
foreach entry $lane_suffixes {
    dict set suffixes [lindex $entry 0] [lindex $entry 1]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "echidna_lane"} continue
    if {![regexp {u_lane(\d)$} [$inst getName] -> lane]} { error "scan: lane [$inst getName] has no number" }
    for {set chain 0} {$chain < $plan_lane_chains} {incr chain} {
        set bit [expr {$plan_lane_chains * $lane + $chain}]
        set input [$inst findITerm "scan_in\[$chain\]"]
        set source [port_net $block "scan_in\[$bit\]"]
        if {[$input getNet] ne $source} {
            if {[$input getNet] ne "NULL"} { $input disconnect }
            $input connect $source
        }
        set output [$inst findITerm "scan_out\[$chain\]"]
        set target [port_net $block "scan_out\[$bit\]"]
        if {[dict exists $suffixes $bit]} {
            if {[$output getNet] eq $target || [$output getNet] eq "NULL"} {
                if {[$output getNet] ne "NULL"} { $output disconnect }
                $output connect [odb::dbNet_create $block "[$inst getName]_scan_out_$chain"]
            }
            set names [dict get $suffixes $bit]
            set last [chain_flops $block [$output getNet] $names]
            drive_port $block "scan_out\[$bit\]" $last [$block findInst [lindex $names end]]
            continue
        }
        if {[$output getNet] eq $target} continue
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_out_$chain"]
        }
        drive_port $block "scan_out\[$bit\]" [$output getNet] $inst
    }
}
puts "scan: lane chains pass through to scan_in and scan_out 0 to 23, [dict size $suffixes] with top flops behind"
