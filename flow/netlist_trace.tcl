# ============================================================================
# netlist_trace.tcl
# Drivers, clock domains and synchronizer stages in odb
# ============================================================================

proc is_buffer {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc is_port {object} {
    string match "*dbBTerm*" $object
}

proc is_scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}

# The instance pin or port that drives a net.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return ""
}

# The source of a net behind buffers and inverters, and behind clock gates
# when through_gates is set.
proc net_source {net through_gates} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || [is_port $driver]} { return $driver }
        set inst [$driver getInst]
        if {[is_buffer $inst]} {
            set net [[input_pin $inst] getNet]
        } elseif {$through_gates && [string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return $driver
        }
        if {$net eq "NULL"} { return "" }
    }
}

# The flop pins that a net reaches, through buffers and inverters.
proc net_loads {net pin} {
    set found {}
    set waiting [list $net]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq $pin} {
                lappend found $inst
            } elseif {[is_buffer $inst] && [[output_pin $inst] getNet] ne "NULL"} {
                lappend waiting [[output_pin $inst] getNet]
            }
        }
    }
    return $found
}

# The port whose clock reaches each scan flop, as a dict. A spare flop that
# is not in use has its clock tied low and belongs to no domain.
proc clock_domains {block} {
    set domains {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        set clock_net [[$inst findITerm CLK] getNet]
        set driver [net_driver $clock_net]
        if {$driver ne "" && ![is_port $driver] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} continue
        set source [net_source $clock_net 1]
        if {$source eq "" || ![is_port $source]} {
            error "the clock of [$inst getName] comes from no port"
        }
        dict set domains $inst [$source getName]
    }
    return $domains
}

# Each synchronizer first stage with its second stage, as a dict. A first
# stage takes its data from another domain or from an asynchronous port.
proc synchronizer_stages {domains asynchronous_ports} {
    set stages {}
    dict for {flop clock} $domains {
        set source [net_source [[$flop findITerm D] getNet] 0]
        if {$source eq ""} continue
        if {[is_port $source]} {
            if {[$source getName] ni $asynchronous_ports} continue
        } else {
            set driver [$source getInst]
            if {![dict exists $domains $driver] || [dict get $domains $driver] eq $clock} continue
        }
        set seconds [lsearch -all -inline -not -exact [net_loads [[$flop findITerm QN] getNet] D] $flop]
        if {[llength $seconds] != 1} {
            error "synchronizer stage [$flop getName] feeds [llength $seconds] flops"
        }
        dict set stages $flop [lindex $seconds 0]
    }
    return $stages
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
