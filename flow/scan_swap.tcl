# ============================================================================
# scan_swap.tcl
# Replace every flop by its scan twin
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $::env(FLOW_IN)
source [file join [file dirname [info script]] read_libraries.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]

# odb refuses to swap masters whose pins differ, so each flop is made again
# under its own name with its D, CLK and QN nets. SDFH stores the same value
# as DFFHQN while SE is low. SE and SI stay open until stitching.
set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set twin ""
    foreach {plain scan} $scan_twins {
        if {[regexp "^${plain}_(ASAP7_75t_.*)$" [$master getName] -> suffix]} {
            set twin [$db findMaster ${scan}_$suffix]
        }
    }
    if {$twin eq ""} {
        if {![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
            lappend unswapped "[$inst getName] ([$master getName])"
        }
        continue
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    incr swapped
}

if {[llength $unswapped]} {
    error "flops without a scan twin: [lrange $unswapped 0 9]"
}
puts "scan swap: $swapped flops"

global_connect
write_db $::env(FLOW_OUT)
