Runs
====

Each row is one run of the project's flow that decided something. Timing is setup at the SS corner with 33 ps of
uncertainty and 5% derates, read by the flow's own report after the stage named: placement parasitics and ideal
clocks up to ``repair``, the built tree from ``cts`` on, and extracted parasitics after routing. Figures of the
top rest on the slice's views and on SRAM views that exist at the typical corner only, so they are estimates.
Sign-off figures are marked as such and come from ``signoff run``.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - slice-1
     - ``rob_slice``
     - chains (placed, stitched)
     - +32.3
     - 0
     - +12.0
     - not routed
     - not run
     - 11,963 synthesized, 13,581 placed
     - `First synthesis and slice placement <first_synthesis.rst>`__
   * - top-1
     - ``tinsnips_rob``
     - chains, no setup repair
     - -708.0
     - -489,159
     - +12.2
     - not routed
     - not run
     - 59,953 synthesized, 64,630 placed
     - `First synthesis and slice placement <first_synthesis.rst>`__
   * - top-base
     - ``tinsnips_rob``
     - setup repair after resize
     - -132.8
     - -101,371
     - +11.1
     - not routed
     - not run
     - 52,589 logic, 65,134 placed
     - `Top level placed timing <top_placed_timing.rst>`__
   * - top-v3
     - ``tinsnips_rob``
     - setup repair after resize
     - -38.5
     - -10,519
     - +11.1
     - not routed
     - not run
     - 52,725 logic, 64,001 placed
     - `Top level placed timing <top_placed_timing.rst>`__
   * - top-v5
     - ``tinsnips_rob``
     - setup repair after resize
     - -27.0
     - -8,435
     - +11.0
     - not routed
     - not run
     - 52,709 logic, 64,904 placed
     - `Top level placed timing <top_placed_timing.rst>`__
   * - top-2
     - ``tinsnips_rob``
     - chains, with the flow's repair stage
     - -148.6
     - -19,304
     - +12.2
     - not routed
     - not run
     - 52,709 logic, 64,907 placed
     - `Top level placed timing <top_placed_timing.rst>`__
   * - slice-2
     - ``rob_slice``
     - GDS, full sign-off run (FAIL)
     - +37.4 (sign-off)
     - 0
     - -18.5 (sign-off)
     - 0 after the pin move
     - 0 router violations
     - 15,397 placed
     - `Slice routed and signed off, first pass <slice_routed.rst>`__
   * - top-3
     - ``tinsnips_rob``
     - repair, on the routed slice's views
     - -17.5
     - -860
     - +12.0
     - not routed
     - not run
     - 65,816 placed
     - `Top level placed timing <top_placed_timing.rst>`__
   * - top-4
     - ``tinsnips_rob``
     - repair; clock tree tried and stopped
     - -30.7
     - -8,959
     - +12.0
     - not routed
     - not run
     - 65,280 placed
     - `Top level clock tree <top_clock_tree.rst>`__
   * - top-5, top-6
     - ``tinsnips_rob``
     - clock tree, stopped in setup repair
     - -193.6, -181.3 after the tree
     - -90,663, -86,353
     - -140.3, -125.1
     - not routed
     - not run
     - 66,173 after the tree
     - `Top level clock tree <top_clock_tree.rst>`__
   * - top-7
     - ``tinsnips_rob``
     - clock tree with hold repair, no setup repair; global route unfinished
     - -186.7
     - -87,594
     - -32.8 (FF)
     - 287,418 before repair (probe)
     - not run
     - 74,560 after the tree
     - `Top level clock tree <top_clock_tree.rst>`__
   * - slice-3

     - ``rob_slice``
     - GDS, full sign-off run (OPEN)
     - +19.7 (sign-off)
     - 0
     - +4.3 (sign-off)
     - no congestion report
     - 0
     - 17,994 placed
     - `Slice routed and signed off, first pass <slice_routed.rst>`__
   * - slice-3, second sign-off
     - ``rob_slice``
     - full sign-off run (OPEN) with the SRAM read-fault bench run
     - +19.7 (sign-off)
     - 0
     - +4.3 (sign-off)
     - no congestion report
     - 0
     - 17,994 placed
     - `Slice routed and signed off, first pass <slice_routed.rst>`__
   * - slice-4
     - ``rob_slice``
     - GDS, full sign-off run (PASS) on the second floorplan
     - +38.8 (sign-off)
     - 0
     - +0.9 (sign-off)
     - no congestion report
     - 0
     - 19,026 routed
     - `Second floorplan <top_second_floorplan.rst>`__
   * - top-8
     - ``tinsnips_rob``
     - clock tree with bus taps and leaf delay chains; global route stopped after two hours
     - -213.0 after the tree
     - -65,606 after the tree
     - -49.2 (FF) after the tree
     - 41,684 before repair (probe after the tree)
     - not run
     - 65,876 placed, 80,110 after the tree
     - `Second floorplan <top_second_floorplan.rst>`__
   * - top-9
     - ``tinsnips_rob``
     - output queue's registers and gates held south-east, channels blocked; global route stopped after two hours
     - -243.1 after the tree
     - -63,310 after the tree
     - -119.7 (FF) after the tree
     - 3,549 (probe, placement); 7,081 (probe, tree)
     - not run
     - 65,611 placed, 81,167 after the tree
     - `Output queue in one corner <top_output_queue_corner.rst>`__
   * - top-10
     - ``tinsnips_rob``
     - all of ``rob_drain_out`` but the return OR held south-east, added cells join the region's group; clock tree
     - -120.0 after the tree (-0.3 placed)
     - -19,188 after the tree
     - -108.3 (FF) after the tree
     - 4,306 (probe, placement)
     - not run
     - 65,338 placed, 79,452 after the tree
     - `Output queue in one corner <top_output_queue_corner.rst>`__
   * - top-11
     - ``tinsnips_rob``
     - top-10's placement; region released at the tree, cells kept off wires over slices; global route finished,
       stopped in its first incremental reroute
     - -101.6 after the tree, -172.7 at global route before repair
     - -17,220 after the tree, -77,328 at global route
     - +4.4 (FF) after the tree, -135.0 (SS) at global route
     - 87 after 30 rounds
     - not run
     - 79,967 after the tree
     - `Tree legalized without the region <top_tree_legalization.rst>`__
   * - top-12
     - ``tinsnips_rob``
     - top-11 with the trunk kept off the slices; global route finished, setup repair at global route stopped
       after 800 moves
     - -97.2 after the tree, -120.5 at global route before repair, -59.6 when stopped
     - -21,680 after the tree, -35,425 at global route, -18,271 when stopped
     - -8.3 (FF) after the tree, -64.9 (FF) at global route before repair
     - 83 after 30 rounds, 89 after the first repair
     - not run
     - 79,754 after the tree
     - `Tree legalized without the region <top_tree_legalization.rst>`__
   * - slice-5
     - ``rob_slice``
     - slice-4 rebuilt from an empty build folder; GDS, full sign-off run (PASS)
     - +38.8 (sign-off)
     - 0
     - +0.9 (sign-off)
     - no congestion report
     - 0
     - 16,862 placed, taps aside (sign-off figure)
     - `Both levels rebuilt, first top detailed route <top_first_route.rst>`__
   * - top-13
     - ``tinsnips_rob``
     - top-12 rebuilt; setup repair at global route bounded to 250 moves, stopped in its second phase
     - -120.5 at global route before repair, -58.8 at move 250, -98.7 at move 463
     - -35,425 at global route, -20,778 at move 250
     - not reached
     - 83 after 30 rounds, 89 after the first repair
     - not run
     - 60,160 synthesized
     - `Both levels rebuilt, first top detailed route <top_first_route.rst>`__
   * - top-14
     - ``tinsnips_rob``
     - top-13 with ``-skip_last_gasp``, the same moves, stopped
     - as top-13
     - as top-13
     - not reached
     - as top-13
     - not run
     - as top-13
     - `Both levels rebuilt, first top detailed route <top_first_route.rst>`__
   * - top-15
     - ``tinsnips_rob``
     - no setup repair at global route; hold repair on global-route parasitics stopped after 25 minutes
     - -120.5 at global route
     - -35,425
     - -64.9 (FF) before hold repair
     - 89 after the first repair
     - not run
     - as top-13
     - `Both levels rebuilt, first top detailed route <top_first_route.rst>`__
   * - top-16
     - ``tinsnips_rob``
     - hold repair on placement parasitics; global route saved; detailed route stopped in its third pass
     - -120.4 at global route after repair
     - -36,260
     - -15.9 (SS), -59.7 (FF) at global route after repair
     - 89
     - 69,410 router violations after the first pass, 23,333 after the second
     - 81,340 at global route
     - `Both levels rebuilt, first top detailed route <top_first_route.rst>`__
   * - slice-6
     - ``rob_slice``
     - slice-5's route, ECO and views run again on the changed route and ECO stages
     - as slice-5
     - as slice-5
     - as slice-5
     - as slice-5
     - 0
     - as slice-5
     - `Top routed in bounded passes <top_routed.rst>`__
   * - top-17
     - ``tinsnips_rob``
     - top-16's global route; detailed route in seven passes, saved; two ECO runs stopped in their incremental
       global route, a third with locked cells at 44,744 router violations after its first pass, still routing
     - -200.1 on extraction of the routed top
     - -58,104
     - -74.1 (SS), -98.9 (FF) on extraction
     - 89 at global route
     - 2,443 router markers after the last pass
     - 81,340 routed, fillers aside
     - `Top routed in bounded passes <top_routed.rst>`__
   * - top-18
     - ``tinsnips_rob``
     - top-17's route; ECO held back, final database, GDS; ``make signoff`` end to end, both levels' full sign-off
       (slice SIGNOFF PASS, top SIGNOFF FAIL, 20 passed) and the project's checks; top-18b: structure and crossings
       again after their entries
     - -200.1 (sign-off)
     - -59,070 (sign-off)
     - -74.1 (SS), -89.8 (TT), -98.9 (FF), sign-off
     - 89 at global route
     - 537 shorts (routing), 8 DRC rules, 262 LVS shorts
     - 81,340 routed, fillers aside
     - `Top's first full sign-off <top_first_signoff.rst>`__
   * - top-19a, top-19b
     - ``tinsnips_rob``
     - probes on top-17's routed top: the router's first pass with the clock nets' non-default rules taken off;
       the ECO with them taken off, stopped in its router's third pass
     - -200.1 (ECO's extraction)
     - not read
     - -98.9 (FF), before the ECO's repair
     - not read
     - 2,325 after the first pass of an unchanged top (20,178 with the rules); ECO 20,467, then 7,311
     - not read
     - `ECO mended, top placed and clocked again <top_trunks.rst>`__
   * - top-19c to top-19f
     - ``tinsnips_rob``
     - trunks, delay cells, M7 at 5.4 um; routability-driven placement (19c to 19e); stopped in the tree or global
       route
     - -676.7 at global route before repair (19e), -161.5 after the tree (19f)
     - not read
     - not read
     - 16 (19e)
     - not routed
     - not read
     - `ECO mended, top placed and clocked again <top_trunks.rst>`__
   * - top-19g
     - ``tinsnips_rob``
     - groute (three trunks, delay cells for hold repair alone, M7 at 5.4 um)
     - -129.7 after the tree, -138.9 at global route
     - -11,453 after the tree, -33,571 at global route
     - +15.2 (SS), +4.7 (FF) after the tree; +7.4 (SS), -8.0 (FF) at global route
     - 190, all at slice 2's south edge
     - not routed
     - 75,232 at global route
     - `ECO mended, top placed and clocked again <top_trunks.rst>`__
   * - top-19h
     - ``tinsnips_rob``
     - cts, trial: clock gates moved up the tree; not kept
     - -142.2
     - -10,428
     - +5.0 (FF)
     - not routed
     - not routed
     - not read
     - `ECO mended, top placed and clocked again <top_trunks.rst>`__
   * - top-19i
     - ``tinsnips_rob``
     - cts, trial: gated leaves' own registers delayed; not kept
     - -88.6
     - -20,370
     - +0.3 (FF)
     - not routed
     - not routed
     - not read
     - `ECO mended, top placed and clocked again <top_trunks.rst>`__
   * - top-20
     - ``tinsnips_rob``
     - route, ECO, final, GDS, sign-off (SIGNOFF FAIL)
     - -137.5 (sign-off)
     - -34,710 (sign-off)
     - -0.9 (FF, sign-off)
     - 0 at route (run top-19g's global route)
     - 1,365 after route, 102 after the ECO; sign-off 104 routing markers, DRC 10, LVS 14 shorts
     - 75,865 without fillers and taps
     - `Top routed on three trunks <top_route.rst>`__
   * - top-20a
     - ``tinsnips_rob``
     - cts, trial: useful skew after the tree (stopped in hold repair)
     - -72.2
     - -3,512
     - not read
     - not routed
     - not routed
     - not read
     - `Top routed on three trunks <top_route.rst>`__
   * - top-20b
     - ``tinsnips_rob``
     - synth to cts, trial: return OR with kept wires; stopped
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - `Top routed on three trunks <top_route.rst>`__
   * - top-20c
     - ``tinsnips_rob``
     - groute, trial: return OR chain and useful skew after the tree
     - -69.9
     - -14,152
     - -29.9 (FF)
     - 0
     - not routed
     - 74,245 at global route
     - `Top routed on three trunks <top_route.rst>`__
   * - top-20d
     - ``tinsnips_rob``
     - groute, trial: useful skew at global route too
     - -69.5
     - -8,352
     - -29.9 (FF)
     - 0
     - not routed
     - 74,487 at global route
     - `Top routed on three trunks <top_route.rst>`__
   * - top-20e
     - ``tinsnips_rob``
     - repair to groute, trial: setup repair with a 40 ps margin
     - -38.8
     - -2,147
     - -16.7 (FF)
     - 0
     - not routed
     - not read
     - `Top routed on three trunks <top_route.rst>`__
   * - top-20f
     - ``tinsnips_rob``
     - cts and groute, trial: port registers kept off the skew
     - -58.3
     - -2,310
     - -16.7 (FF)
     - 0
     - not routed
     - not read
     - `Top routed on three trunks <top_route.rst>`__
   * - top-21
     - ``tinsnips_rob``
     - cts (``make tinsnips_rob-cts`` on commit ``a2ae4c0``, 8 threads, 738 s for the tree stage); the same figures as runs top-20e (repair) and top-20f (tree) at 3 threads
     - -43.9
     - -213
     - +5.0 (FF)
     - not routed
     - not routed
     - 60,952 synthesized, 64,377 after repair, 2,629 hold buffers in the tree stage
     - `Top routed on three trunks <top_route.rst>`__
   * - top-21
     - ``tinsnips_rob``
     - groute, route, ECO, final, GDS (``make tinsnips_rob-gds`` on a clean clone of ``2a2f2f3``), then ``make signoff`` on a clean clone of ``60779d7`` (top SIGNOFF FAIL)
     - -59.4 (sign-off)
     - -1,919 (sign-off)
     - met (sign-off); -16.7 (FF) at global route
     - 0 at global route
     - 237 after route, 751 after the ECO; sign-off 12 routing markers (7 shorts), DRC 1, LVS 4 shorts
     - 74,392 at global route
     - `Return OR chain routed, make signoff <top_chain_route.rst>`__
   * - top-21a
     - ``tinsnips_rob``
     - cts, trial: north-west and north-east corners' sinks on the side trunks; not kept
     - -60.7
     - -364
     - +4.6 (FF)
     - not routed
     - not routed
     - not read
     - `Return OR chain routed, make signoff <top_chain_route.rst>`__
   * - slice-7
     - ``rob_slice``
     - synthesis to GDS and views from an empty build folder (``make rob_slice-gds`` on commit ``382401d``),
       sign-off ``-j 4``: SIGNOFF PASS, 28 passed
     - +38.8 (sign-off)
     - 0
     - +0.9 (sign-off)
     - 0
     - 0 (sign-off: routing, DRC, LVS pass)
     - 16,862 placed
     - `Both levels rebuilt, hand-off views <top_rebuild.rst>`__
   * - top-22
     - ``tinsnips_rob``
     - synthesis to GDS from an empty build folder (``make tinsnips_rob-gds``), the ECO's slew margin of 3%,
       hand-off views; sign-off in four parts
     - -59.4 (sign-off)
     - -1,891 (sign-off)
     - met (sign-off); -16.7 (FF) at global route
     - 0 at global route
     - 237 after route, 905 after the ECO; sign-off 18 routing markers (5 shorts), DRC 2, LVS 4 shorts, all but two at the drain corner
     - 74,392 at global route
     - `Both levels rebuilt, hand-off views <top_rebuild.rst>`__
   * - top-23a
     - ``tinsnips_rob``
     - ECO on run top-22's route, trial: clock slew and port skew edits (21 gates copied), SLVT swaps, slew
       margin 8%; stopped in the router's second pass
     - +9.1 (ECO, before routing)
     - not read
     - -53.6 before hold repair, 42 hold buffers
     - 2,273 nets routed again
     - router 29,666 after its first pass (run top-22: 5,532)
     - not read
     - `Pin order, ECO tries, sign-off again <top_pin_order_eco_tries.rst>`__
   * - top-23b
     - ``tinsnips_rob``
     - as top-23a with the clock gates left as they are; stopped in the router's first pass
     - +9.1 (ECO, before routing)
     - not read
     - 38 hold buffers
     - 2,043 nets routed again
     - router 15,525 at 40% of its first pass (run top-22: 2,878)
     - not read
     - `Pin order, ECO tries, sign-off again <top_pin_order_eco_tries.rst>`__
   * - top-23
     - ``tinsnips_rob``
     - run top-22's layout, kept by ``make``; hand-off views written again with the pin order mended; sign-off of
       both levels again, in parts
     - -59.4 (sign-off)
     - -1,891 (sign-off)
     - met (sign-off)
     - 0 at global route
     - sign-off 18 routing markers (5 shorts), DRC 2, LVS 4 shorts, as run top-22
     - 74,392 at global route
     - `Pin order, ECO tries, sign-off again <top_pin_order_eco_tries.rst>`__
   * - slice-8
     - ``rob_slice``
     - synthesis to GDS from an empty build folder, as run slice-7; metal spacing check on its GDS
     - +38.8 (ECO's extraction, as slice-7)
     - 0
     - +0.9 (FF, ECO's extraction)
     - 0
     - router 0; no metal gap under 18 nm on M1 to M3
     - as slice-7
     - `Metal gaps, repair stage <top_spacing_repair.rst>`__
   * - top-24
     - ``tinsnips_rob``
     - synthesis to ECO from an empty build folder, as run top-22; metal spacing check on the ECO's layout; a first
       run of the repair stage, stopped in its router's second pass
     - -59.4 (ECO's extraction)
     - as top-22
     - +14.3 (SS), 0.0 (FF) (ECO's extraction)
     - 0 at global route
     - 5 metal gaps under 18 nm (M1 to M3); the router's checker 9 markers away from its tile edges, 1,123 at them;
       the repair's router 2,676 after its first pass over 370 nets
     - 74,392 at global route
     - `Metal gaps, repair stage <top_spacing_repair.rst>`__
   * - top-25
     - ``tinsnips_rob``
     - repair stage after the ECO (one round, 456 nets), final, GDS (``make tinsnips_rob-gds`` at ``236b23e``); metal
       spacing check; sign-off's routing, drc (default draw and ``--seed 1``) and lvs
     - -59.4 (final extraction, as the ECO's)
     - -1,789.1
     - +14.3 (SS), 0.0 (FF) (final extraction)
     - 0 at global route
     - the router's checker 0 markers away from its tile edges; no metal gap under 18 nm; sign-off routing, drc
       (default draw and ``--seed 1``) and lvs pass
     - 74,392 at global route
     - `Metal gaps, repair stage <top_spacing_repair.rst>`__

Pictures: ``rob_slice_placed.png`` is the slice of run slice-1, ``rob_slice_routed.png`` the slice of run
slice-4 after routing, ``tinsnips_rob_placed.png`` the top of run top-10 after its stitched placement,
``tinsnips_rob_cts.png`` the top of run top-11 after its clock tree, ``tinsnips_rob_routed.png`` the top of run
top-22 after its ECO, ``tinsnips_rob_groute.png`` the top of run top-19g at global route, and
``tinsnips_rob_routed_markers.png`` the top of run top-22 with the ECO router's 905 markers
of its last pass as red squares. Macros are hatched, the keep-out and blockages grey, and standard cells are coloured by unit. Each is drawn
by ``scripts/dump_boxes.tcl`` and ``scripts/layout_picture.py`` from the database of the stage named.
