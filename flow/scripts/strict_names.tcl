# Unmatched names in constraints stop the run

# OpenSTA only warns when a query finds nothing, and the command then acts on an empty list.
# These are the warning numbers of its object queries.
set ::fhtx_unmatched_warnings {101 143 349 351 353 354 355 356 357 359 361 363 366}

proc ::sta::sta_warn {id msg} {
    if {$id in $::fhtx_unmatched_warnings} {
        utl::error STA $id "$msg (an SDC name that matches nothing)"
    }
    utl::warn STA $id $msg
}
