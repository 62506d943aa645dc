# ============================================================================
# check_eco.tcl
# Frozen layout facts of one database, as text
# ============================================================================

# Names stay as the database spells them, so the dumps of the base and the
# late layout match line for line where the layouts do.

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/netlist_trace.tcl
source [file join $flow_dir .. constraints pcs_scan_chains.tcl]

read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set out [open $::env(FLOW_OUT) w]
puts $out "design [$block getName] [$block getDefUnits]"

# ============================================================================
# Special wiring
# ============================================================================

set special_nets 0
set special_shapes 0
foreach net [$block getNets] {
    if {![llength [$net getSWires]]} continue
    incr special_nets
    set name [$net getName]
    foreach swire [$net getSWires] {
        set kind "$name [$net getSigType] [$swire getWireType]"
        foreach box [$swire getWires] {
            incr special_shapes
            set shape [$box getWireShapeType]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                puts $out "svia $kind [$via getName] [join [$box getViaXY]] $shape"
            } else {
                puts $out "swire $kind [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $shape [$box getDirection]"
            }
        }
    }
}

# ============================================================================
# Macros
# ============================================================================

set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    puts $out "macro [$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient] [$inst getPlacementStatus]"
}

# ============================================================================
# Scan chains
# ============================================================================

# Each chain is traced from its scan_out port back to scan_in, as the
# stitching made it, so that a flop's chain is known apart from its
# neighbours.
set chain_of {}
foreach {clock numbers} $scan_chain_clocks {
    foreach number $numbers {
        set port [$block findBTerm "scan_out\[$number\]"]
        set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
        set length 0
        set end open
        while {$net ne "NULL"} {
            set driver [net_driver $net]
            if {$driver eq ""} break
            if {[is_port $driver]} {
                set end port:[$driver getName]
                break
            }
            set inst [$driver getInst]
            if {[is_scan_flop $inst] && [[$driver getMTerm] getName] eq "QN"} {
                if {[dict exists $chain_of $inst]} {
                    set end loop:[$inst getName]
                    break
                }
                dict set chain_of $inst $number
                incr length
                set net [[$inst findITerm SI] getNet]
            } elseif {[is_buffer $inst]} {
                set net [[input_pin $inst] getNet]
            } else {
                set end cell:[$inst getName]/[[$driver getMTerm] getName]
                break
            }
        }
        puts $out "chain $number $clock $length $end"
    }
}

# ============================================================================
# Registers
# ============================================================================

# The driver of a net behind buffers and inverters, with the number of
# inverters on the way.
proc source_of {net} {
    set inverters 0
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} { return [list - $inverters] }
        if {[is_port $driver]} { return [list port:[$driver getName] $inverters] }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            set kind [expr {[is_scan_flop $inst] ? "flop" : "cell"}]
            return [list $kind:[$inst getName]/[[$driver getMTerm] getName] $inverters]
        }
        if {[string match *INV* [[$inst getMaster] getName]]} { incr inverters }
        set net [[input_pin $inst] getNet]
    }
    return [list open $inverters]
}

# Scan inputs and scan output ports that a net reaches through buffers and
# inverters.
proc scan_sinks {net} {
    set found {}
    set waiting [list $net]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found flop:[$inst getName]/SI
            } elseif {[is_buffer $inst] && [[output_pin $inst] getNet] ne "NULL"} {
                lappend waiting [[output_pin $inst] getNet]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found port:[$bterm getName]
            }
        }
    }
    return $found
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return - }
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "open" : $net}
}

# Clock net of a cell's CLK pin, its driver and the port at its root
proc clock_of {inst} {
    set clock_net [pin_net $inst CLK]
    if {$clock_net in {- open}} {
        return "open - -"
    }
    set driver [net_driver $clock_net]
    if {$driver eq ""} {
        set driver -
    } elseif {[is_port $driver]} {
        set driver port:[$driver getName]
    } else {
        set driver [[$driver getInst] getName]/[[$driver getMTerm] getName]
    }
    set root [net_source $clock_net 1]
    set root [expr {$root ne "" && [is_port $root] ? [$root getName] : "-"}]
    return "[$clock_net getName] $driver $root"
}

# A register is a cell with a clock input and a Q or QN output, which leaves
# out clock gates and macros. Clock gates get lines of their own, since the
# clock net that feeds a gate is a leaf of the tree too. A spare flop whose
# clock is still tied low is no register, so a spare that a revision uses
# shows as a new one.
set registers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] eq "NULL"} continue
    set clock_driver [net_driver [[$inst findITerm CLK] getNet]]
    if {$clock_driver ne "" && ![is_port $clock_driver] &&
        [string match TIELO* [[[$clock_driver getInst] getMaster] getName]]} continue
    if {[$inst findITerm GCLK] ne "NULL"} {
        puts $out "gate [$inst getName] [$master getName] [clock_of $inst]"
        continue
    }
    set output [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
    if {[$inst findITerm $output] eq "NULL"} continue
    incr registers

    set clock [clock_of $inst]

    set scan_in -
    set scan_enable -
    set scan_out -
    if {[is_scan_flop $inst]} {
        set net [pin_net $inst SI]
        set scan_in [expr {$net eq "open" ? "open" : [lindex [source_of $net] 0]}]
        set net [pin_net $inst SE]
        if {$net eq "open"} {
            set scan_enable open
        } else {
            lassign [source_of $net] scan_enable inverters
            if {$inverters % 2} { set scan_enable inverted:$scan_enable }
        }
        set net [pin_net $inst $output]
        if {$net ne "open"} {
            set sinks [scan_sinks $net]
            if {[llength $sinks]} { set scan_out [join $sinks ,] }
        }
    }
    set chain [expr {[dict exists $chain_of $inst] ? [dict get $chain_of $inst] : "-"}]
    puts $out "register [$inst getName] [$master getName] $clock $scan_in $scan_enable $scan_out $chain"
}

close $out
puts "check_eco: $special_nets special nets with $special_shapes shapes, $macros macros, $registers registers"
