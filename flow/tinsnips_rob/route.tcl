# Top level: detailed routing in a bounded number of passes.
#
# Run top-16's router left 69,410 violations after its first pass and 23,333
# after its second, each pass taking 21 to 28 minutes on 14 threads, and was
# stopped in the third. The passes from the fourth on reroute only where
# violations are. The stage stops after the sixth pass and saves what is left;
# route_drc.rpt lists it, with a report after each pass, and sign-off's drc
# check counts it.
set route_end_iterations 6
set route_args {-drc_report_iter_step 1}
