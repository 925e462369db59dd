# Nets that laypnr's wiring check faults, by name, for a stage that routes them again. A fault line that
# can't be read stops the stage.

proc wiring_fault_nets {} {
    with_output_to_variable text { set count [check_wiring -verbose] }
    set nets {}
    set lines 0
    foreach line [split $text \n] {
        if {[string trim $line] eq "" || [string match {\[INFO *} $line]} continue
        if {![regexp {^(\S+) (\S+) (\S+) \(-?[0-9.]+, -?[0-9.]+\)$} $line -> kind net layer]} {
            error "wiring_fault_nets: cannot read the line '$line'"
        }
        incr lines
        lappend nets $net
    }
    if {$lines != $count} { error "wiring_fault_nets: $count faults counted, $lines listed" }
    return [lsort -unique $nets]
}
