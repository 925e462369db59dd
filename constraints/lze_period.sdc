# core_clk's period, the one setting of the speed grades
#
# LZE_CORE_PERIOD_NS gives the period in ns, as make and the sign-off configurations set it; without it the
# period is release 1.0's 0.952 ns. core_period (in ps) feeds core_clk's create_clock, the reset bound and the
# two crossing bounds, which all equal one core period.
if {[info exists ::env(LZE_CORE_PERIOD_NS)] && $::env(LZE_CORE_PERIOD_NS) ne ""} {
    set core_period_ns $::env(LZE_CORE_PERIOD_NS)
} else {
    set core_period_ns 0.952
}
if {![string is double -strict $core_period_ns] || $core_period_ns < 0.5 || $core_period_ns > 2.0} {
    error "lze_period.sdc: core_clk period $core_period_ns ns is not a number from 0.5 to 2.0"
}
set core_period [expr {round(1000.0 * $core_period_ns)}]
