# ============================================================
# router_check.tcl : router check-only pass for the ECOs
# ============================================================

# Counts the violations of the layout as it stands, routes nothing, and writes them in the
# router's report format. Wire of special nets is taken as fixed and its faults go uncounted.
proc router_check {report_file} {
    file delete $report_file
    detailed_route -check_only -output_drc $report_file -verbose 0
    if {![file exists $report_file]} {
        error "router check: no report written to $report_file"
    }
}
