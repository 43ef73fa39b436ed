# Top level: no setup repair at global route, for the reason given in cts.tcl
set setup_repair_args {}
