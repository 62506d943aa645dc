# ============================================================================
# strip_scan_outputs.tcl
# Netlist copy without the scan outputs, for eqcheck
# ============================================================================

# The reference has no scan chain, so its scan_out ports are removed, and
# here they become plain wires of the netlist's top module.
lassign $argv source target

set file [open $source]
set text [read $file]
close $file

set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set header [regsub {,\s*scan_out\s*\)} $header ")"]
set header [regsub {scan_out\s*,\s*} $header ""]
set body [string range $text [expr {$header_end + 1}] end]
set count [regsub {\n\s*output\s+\[15:0\]\s+scan_out\s*;} $body "\n wire \[15:0\] scan_out;" body]
if {$count != 1 || [string match "*scan_out*" $header]} {
    error "no scan_out port found in $source"
}

set file [open $target w]
puts -nonewline $file "$header$body"
close $file
