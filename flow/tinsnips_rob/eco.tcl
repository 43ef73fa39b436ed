# Top level: no setup repair in the ECO. Setup stays as global routing left
# it, since every move here would reroute nets on the routed top.
set setup_repair_args {}

# The ECO's router is bounded like the route stage's (flow/tinsnips_rob/route.tcl)
set eco_end_iterations 4
