# Top level: no setup repair in the ECO. Setup stays as global routing left
# it, since every move here would reroute nets on the routed top.
set setup_repair_args {}

# The ECO's router is bounded like the route stage's (flow/tinsnips_rob/route.tcl)
set eco_end_iterations 4

# The incremental global route takes the global route stage's bounds
# (flow/tinsnips_rob/groute.tcl): unbounded, run top-17's ECO spent 40 minutes
# in FastRoute's rounds against overflow on 8,662 changed nets and was stopped,
# and without -allow_congestion the overflow that it leaves would stop it.
set eco_global_route_args {-congestion_iterations 30 -allow_congestion -verbose}

# The top keeps its routed database for now. Run top-17's third ECO run
# (1,375 slew and hold buffers, 3,423 nets routed again) read 44,744 router
# violations after its first pass, 17,250 of them M1 spacing against the routed
# database's one, before the cause was found; the first full sign-off run of
# the top reads the routed database, and its hold and slew misses stand in
# sign-off's pending list.
set eco_repair 0
