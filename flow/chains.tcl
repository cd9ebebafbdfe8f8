# stitches the scan flops into chains by location, each chain within one clock domain
set block [ord::get_db_block]
set db [ord::get_db]

# input pin through which a buffer, an inverter or a clock gate passes its signal
proc through_pin {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    foreach iterm $inputs {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            return $iterm
        }
    }
    if {[llength $inputs] == 1} {
        return [lindex $inputs 0]
    }
    return ""
}

# what drives a net once buffers, inverters and clock gates are passed: {port NAME}, {cell MASTER} or {}
proc source_of {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set pass [through_pin [$driver getInst]]
        if {$pass eq ""} {
            return [list cell [[[$driver getInst] getMaster] getName]]
        }
        set net [$pass getNet]
    }
    return {}
}

proc source_port {net} {
    lassign [source_of $net] kind name
    expr {$kind eq "port" ? $name : ""}
}

proc is_tie {net} {
    lassign [source_of $net] kind name
    expr {$kind eq "cell" && [string match *tie* $name]}
}

# scan flops by clock port, spares left out
set scan_masters [dict values $scan_twins]
set domains {}
set flop_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters || [string match $spare_prefix* [$inst getName]]} continue
    set clock [source_port [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        error "no clock port found for [$inst getName]"
    }
    dict lappend domains $clock $inst
    incr flop_count
}

# A synchronizer's first stage (data from an asynchronous input, or data tied and reset from one) is chained
# straight into its second stage, so that its output feeds nothing else and no chain ends on it.
proc from_asynchronous {iterm} {
    global asynchronous_inputs
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    expr {[source_port [$iterm getNet]] in $asynchronous_inputs}
}
set follower {}
set followed {}
dict for {clock flops} $domains {
    foreach inst $flops {
        set data [$inst findITerm D]
        set first_stage [from_asynchronous $data]
        if {!$first_stage && [$data getNet] ne "NULL" && [is_tie [$data getNet]]} {
            set first_stage [from_asynchronous [$inst findITerm RESET_B]]
        }
        if {!$first_stage} continue
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] getName] in $scan_masters} {
                dict set follower $inst [$iterm getInst]
                dict set followed [$iterm getInst] 1
            }
        }
    }
}

# chains shared out over the domains by flop count, at least one each
set shares {}
set given 0
dict for {clock flops} $domains {
    set share [expr {max(1, int(round(double($scan_chains) * [llength $flops] / $flop_count)))}]
    dict set shares $clock $share
    incr given $share
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
dict incr shares $largest [expr {$scan_chains - $given}]

# each domain is cut into upright stripes of equal length, each stripe walked in bands from south to north
set chains {}
dict for {clock flops} $domains {
    set units {}
    foreach inst $flops {
        if {[dict exists $followed $inst]} continue
        set unit [list $inst]
        while {[dict exists $follower [lindex $unit end]]} {
            lappend unit [dict get $follower [lindex $unit end]]
        }
        lassign [[lindex $unit 0] getLocation] x y
        lappend units [list $x $y $unit]
    }
    set units [lsort -integer -index 0 $units]
    set stripes [dict get $shares $clock]
    set length [llength $flops]
    set band [ord::microns_to_dbu $scan_band_height]
    set index 0
    set count 0
    set current {}
    set parts {}
    foreach entry $units {
        lappend current $entry
        incr count [llength [lindex $entry 2]]
        if {$index < $stripes - 1 && $count * $stripes >= ($index + 1) * $length} {
            lappend parts $current
            set current {}
            incr index
        }
    }
    lappend parts $current
    foreach part $parts {
        set keyed {}
        foreach entry $part {
            lassign $entry x y unit
            set row [expr {$y / $band}]
            lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
        }
        set order {}
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend order {*}[lindex $entry 2]
        }
        lappend chains [list $clock $order]
    }
}

# removes a cell whose outputs drive nothing, and then the cells that only fed it
proc remove_unloaded {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
        } else {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$net getBTerms]] == 0 && $driver ne ""} {
            remove_unloaded $driver
        }
    }
}

# scan_in, the flops in order, then a buffer that drives scan_out in place of the tie-off
set buffer_master [$db findMaster $scan_out_buffer]
set index 0
foreach chain $chains {
    lassign $chain clock order
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "no scan ports for chain $index"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous [$output getNet]
    }

    set port_net [$scan_out getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            remove_unloaded $driver
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    puts "scan chain $index: $clock, [llength $order] flops"
    incr index
}
