Runs slice-7 and top-22: both levels rebuilt from an empty build folder, and the hand-off views
===============================================================================================

These runs rebuild both levels from an empty build folder on commit ``382401d`` and its successor, whose flow
differs from run top-21's in two places: the ECO repairs slew to 3% under the limit (run top-21 left two pins
1% over it at sign-off), and the top's shared SDC leaves out the driving cell when a timing view is written.
Both levels then get their hand-off views, and the top's sign-off runs in four parts side by side.

How it ran
----------

* ``make rob_slice-abstract-cts rob_slice-abstract rob_slice-gds THREADS=8`` and, beside it,
  ``make tinsnips_rob-gds THREADS=8``, which waited on the slice's stage lock until the slice's tree was built.
  Route and ECO ran on 14 threads, as the Makefile sets for them.
* ``make rob_slice-handoff tinsnips_rob-handoff THREADS=8`` on the final databases.
* The slice's sign-off, ``signoff run signoff/rob_slice.toml -j 4``, beside the top's stages.
* The top's sign-off in four parts, each with its own ``--out``: the function checks while the top was routed
  (``--only design,bench,coverage,mutants,size -j 3``), and on the final layout routing, drc and lvs alone (one job
  each, drc again at six) beside all the other checks (``-j 7 --record``, into ``build/signoff/tinsnips_rob``, where the project's
  checks look for it).

Slice
-----

Every figure repeats run slice-4: the ECO stage read ``setup 38.8 ps, hold 0.9 ps, 0 slew misses`` and kept the
route. Its sign-off ended in 2,402 s:

.. code-block:: text

   SIGNOFF PASS rob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top level
---------

Stage times on 8 threads (route and ECO on 14), and the flow's own figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Notes
   * - synthesis
     - 128
     -
     -
     -
     -
   * - floorplan to chains
     - 565
     -
     -
     -
     - grid 284 s, placement 135 s
   * - repair
     - 483
     - +16.7
     - 0
     -
     -
   * - cts
     - 1,018
     - -43.9
     - -0.21
     - +10.7 (SS), +5.0 (FF)
     - as run top-21
   * - groute
     - 1,098
     - -58.3
     - -2.31
     - -7.4 (SS), -16.7 (FF)
     - no overflow, 74,392 cells, as run top-21
   * - route
     - 3,537
     -
     -
     -
     - seven passes, 45,881 to 237 markers, as run top-21
   * - ECO
     - 3,256
     - -59.4
     - -1.79
     - +14.3 (SS), 0.0 (FF)
     - extracted after the ECO
   * - final, GDS
     - 296
     -
     -
     -
     -

Up to the route stage every figure repeats run top-21 to the tenth of a picosecond, so the flow is repeatable at a
fixed thread count. The ECO read the routed top as run top-21's had, and the slew margin took its repair from 64
nets to 101:

.. code-block:: text

   eco: setup -59.4 ps, hold -39.7 ps, 162 slew misses
   [INFO RSZ-0034] Found 101 slew violations.
   [INFO RSZ-0038] Inserted 152 buffers in 101 nets.
   [INFO RSZ-0032] Inserted 51 hold buffers.
   eco: 74387 unchanged cells locked, 15001 free
   eco: 77922 nets, 1398 changed and routed again

The router's retry after ``DRT-1231`` on ``u_drain_out/g_entry[1].entry[97]`` repeated, and its 13 passes ended
at 905 markers (run top-21: 751): 553 shorts and 237 end-of-line keep-outs, 122 of them at the output queue
(x 420 to 440 um, y 40 to 60 um), 180 in the completion input's pin strip (x 0 to 20 um, y 40 to 100 um) and 48
in the north band over slice 1.

Hand-off views
--------------

``make rob_slice-handoff tinsnips_rob-handoff THREADS=8`` wrote each level's LEF, pin order, three Liberty views and
six SDCs. The top's took 27 s (LEF), 9 s (pins), 110 to 128 s a Liberty view and 167 to 197 s an SDC with its
check. The top's LEF is 580 x 290 um with 1,188 signal pins (557 on the west edge and 520 on the east on M4, 111
on the north on M5) and VDD and VSS on the M7 straps. Its Liberty arcs count from the clock pins, so at SS a
completion input needs 46.5 ps of setup and 167.2 ps of hold at the pin (``comp_valid``, rising).

Each SDC takes its budgets from the reference register that sign-off's helper picks at that corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` reference, func mode
     - Early, late arrival (ps)
     - Mean of all registers (ps)
   * - SS
     - ``u_comp_in/received[79][2]``
     - 404.5, 470.5
     - 437.5
   * - TT
     - ``u_drain_arb/slot_ready[516]``
     - 308.9, 356.4
     - 332.6
   * - FF
     - ``u_drain_arb/slice_rd_index[3]``
     - 254.4, 292.0
     - 273.2

The check read every SDC back in a session of its own, and all 12 (six a level) gave the level's own worst setup
and hold slacks from the inputs and to the outputs within 0.1 ps. At SS in func mode on the top:

.. code-block:: text

   handoff: setup from inputs     -38.4 ps in the level's SDC,    -38.4 ps in the hand-off SDC: agrees
   handoff: setup to outputs      132.3 ps in the level's SDC,    132.3 ps in the hand-off SDC: agrees
   handoff: hold from inputs       45.4 ps in the level's SDC,     45.5 ps in the hand-off SDC: agrees
   handoff: hold to outputs        65.6 ps in the level's SDC,     65.6 ps in the hand-off SDC: agrees

The check was seen to fail once on a bad input. With the sign of the output delays flipped in a copy of the
generator, on the slice at SS:

.. code-block:: text

   handoff: setup to outputs      195.6 ps in the level's SDC,   -460.2 ps in the hand-off SDC: DIFFERS
   handoff: hold to outputs        81.0 ps in the level's SDC,    625.9 ps in the hand-off SDC: DIFFERS
   Error: handoff_bad.tcl, 230 handoff: 2 port slacks of build/rob_slice/handoff/rob_slice_func_slow.sdc
   differ from the level's SDC by more than 0.5 ps

The check found two faults in the generator's first versions. The SDC picks the reference register when it is
read, so the SPEF has to be loaded first, as sign-off does. Read after the SDC, the register was chosen on unloaded
wires, and the slice's setup slacks from the inputs were 14.3 ps off. And the timer applies the register's late
arrival to maximum delays and its early arrival to minimum ones on outputs as well as inputs. With early and late
swapped on the outputs, the slice's setup and hold slacks to the outputs were 55.4 ps off.

Sign-off
--------

The function checks (``--only design,bench,coverage,mutants,size -j 3``, while the top was routed) passed, 5 of 5:
460.8 Gb/s, lines 100% and branches 291 of 293, mutants 30 of 30 and 19 of 20 in control logic, 60,952 cells
synthesized.

The main part (every check but those and routing, drc and lvs, ``-j 7 --record``) against run top-21's sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Run top-21
     - Run top-22
   * - lock, bench, gatesim, equiv, rtl, structure, crossings, placement, grid, corners, parasitics, sdc,
       constrained, exceptions, macros, power
     - pass
     - pass
   * - slack
     - setup -59.4 ps, 150 endpoints, -1.92 ns
     - setup -59.4 ps (``u_alloc/tag_room[12]`` to ``tag_room[131]``), 149 of 29,220 endpoints, -1.89 ns; hold met
   * - electrical
     - 2 pins at SS, worst 323.7 ps
     - 3 pins at SS, worst ``u_comp_in/_09962_/A`` 332.1 ps, then ``slice_wr_data[202]``'s SI 324.9 ps
   * - clocks
     - port skew 89.6 ps at SS (11 over), 68.1 ps TT, 55.6 ps FF; clock slew 152.4 ps on 87 pins
     - port skew 91.6 ps at SS (21 over), 69.9 ps TT (9), 57.2 ps FF (1), worst ``u_drain_out/read_select[6]``;
       clock slew 153.4 ps on 87 pins, worst ``u_alloc/alloc_rsp_tag[4]``
   * - ir, levels, goals
     - pass (IR 1.52%)
     - pass (IR 1.52%, power 249.1 mW)
   * - record
     - no row for the top
     - 16 figures written to ``runs/signoff.csv``; the check failed only on the pending row ``tinsnips_rob:record``,
       which had nothing left under it and is removed
   * - verdict of this part
     - 
     - SIGNOFF FAIL, 19 passed; failed: record; open: slack, clocks, electrical

The ECO's slew margin did not do what it was for. It took the repair from 64 nets to 101, and sign-off still reads
three pins over the limit, all in ``u_comp_in`` and worse than before. The worst, ``u_comp_in/_09962_/A``, is on
``u_comp_in/_02479_``, which the ECO did not touch: an ``SDFHx1``'s output at (25.7, 223.4) um driving a
neighbouring flop's scan input and an ``INVx4`` 83 um away at (108.3, 233.1) um. The ECO read that net on its own
extraction under the 310 ps it repairs to, and sign-off reads 332.1 ps, so the two readings of a long net behind a
weak driver differ by more than the margin. The net needs a buffer before routing, where repair reads it on
global-route parasitics.

The routing, drc and lvs parts ran alone beside the main part, the CI run and the project's own checks, on 47 GB:

* routing: the first run's rule item ended after 1,884 s with ``openroad exited with -9`` (the kernel's
  out-of-memory kill of a 12.7 GB tile), and its shorts item found 4 shorts. Run again with less beside it, the
  check finished in 4,612 s: 18 markers in 9 rules (5 shorts on M2 and M3, end-of-line keep-out and spacing on M1
  to M4). 16 lie among ``u_drain_out``'s nets at the drain corner (x 498.7 to 500.5 um, y 67.2 to 69.4 um, one
  short to VDD), where run top-21 had none; one is M3 spacing
  between VDD and ``u_drain_out/return_join_012[194]`` at (423.7, 39.2) um at the output queue's return inputs,
  where run top-21 had 11; and one is run top-21's M3 spacing between VSS and ``u_drain_arb/_01647_`` at
  (331.7, 248.9) um.
* lvs: killed for memory (19 GB) about ten minutes in. Run again alone at the end, it finished in 761 s with 4
  shorts, all among ``u_drain_out``'s nets at the drain corner, the same pairs as the routing check's shorts.
* drc: at one job the deck took about a minute a window, so the part was started again at six jobs, and finished
  in 3,893 s with 2 markers of M4.S.2 (M4 spacing) at (498.70, 69.42) and (498.74, 69.42) um, at the routing
  check's M4 end-of-line markers. The deck ran on 337 of the die's 1,682 windows.

Every check of the top has run on run top-22's layout. Its misses are slack, electrical, clocks, routing, drc and
lvs, and the last three share one cause: the ECO's route at the drain corner.

Project's checks on run top-22:

.. code-block:: text

   check_floorplan: all checks passed
   check_scan_shift: PASS tinsnips_rob, 12 chains      (4,439 shift cycles in 2,314 s)
   RESET PASS 12 control outputs known from 50 ns to 767 ns
   FAIL func slow: setup WNS -59.4 ps, TNS -2211.2 ps      (flat timing; hold +14.3 ps SS, 0.0 ps FF)
   check_targets: 10 passed, 0 failed                      (SLVT 12.1% at the top, IR sum 2.03%, drain latency 7)

The hand-off views' check printed ``agrees`` for all 24 slacks of the top's six SDCs (see Hand-off views).


Not done
--------

* The slew misses other than the worst were not read.
* The hold buffers in the completion input's pin strip and the markers at the output queue were not addressed.
* The change order revision was not built.
