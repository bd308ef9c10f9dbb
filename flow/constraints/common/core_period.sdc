# CORE PERIOD
# The core clock's period comes only from the variable CORE_PERIOD_NS. Each
# sign-off configuration sets it in every mode, to its grade's period, and
# the flow sets it to the period that the layout is built at. There is no
# default: with the variable unset the constraints stop, so that no mode can
# be timed at a period that its grade did not give.
if {![info exists ::env(CORE_PERIOD_NS)] || ![string is double -strict $::env(CORE_PERIOD_NS)]} {
    error "CORE_PERIOD_NS is unset or not a number: the core clock's period has no default"
}
set core_period_ns $::env(CORE_PERIOD_NS)
