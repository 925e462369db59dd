# Clock arrival at every register and SRAM clock pin, written for scripts/clock_report.py

proc write_clock_latency {file clocks} {
    set macros {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] { if {[$master isBlock]} { lappend macros [$master getName] } }
    }
    set out [open $file w]
    puts $out "# clock corner kind pin latency_ps (late arrival of the rising edge at the clock pin)"
    foreach clock $clocks {
        set head "($clock ^) r "
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            set kind [expr {[get_property [$pin instance] ref_name] in $macros ? "sram" : "register"}]
            set name [get_full_name $pin]
            foreach corner {slow fast} {
                with_output_to_variable text { report_arrival -scene $corner -digits 2 $pin }
                set at [string first $head $text]
                if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
                    error "write_clock_latency: no $clock arrival at $name in corner $corner"
                }
                puts $out "$clock $corner $kind $name $late"
            }
        }
    }
    close $out
}
