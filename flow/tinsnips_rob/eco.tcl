# Top level: no setup repair in the ECO, for the reason given in cts.tcl
set setup_repair_args {}
