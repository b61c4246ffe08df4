# Only the changed nets are regular in the scratch session, so check_wiring counts their
# opens, dead ends and rings alone.
proc wiring_faults {} {
    check_wiring -verbose
}
