Run top-20: the top routed on three trunks, and the return OR and useful skew for the next pass
=================================================================================================

Run top-20 takes run top-19g's global route (three clock trunks, delay cells for hold) through detailed routing,
the ECO, the final database, GDS and the top's sign-off. Trials top-20a to top-20d then change the flow for the
next pass: the return OR as a chain along the slices, and useful skew after the tree and at global route.

Detailed route
--------------

``make tinsnips_rob-route`` on commit ``02b24be`` (14 threads) took 3,760 s, against 9,953 s for run top-17. The
router's seven bounded passes:

.. code-block:: text

   pass        0       1       2      3      4      5      6
   markers  48,947  15,768  14,106  3,629  2,301  1,577  1,365
   minutes     14      17      10     7.8    4.1    2.7    2.8

1,295 of the 1,365 markers lie in x 300 to 360 um, y 40 to 60 um, slice 2's south edge, where global route had
overflowed. The west edge and the drain corner, which held most of run top-17's markers, have 40 and none.

ECO
---

The ECO read the routed top with its own extraction, ``eco: setup -136.9 ps, hold -54.8 ps, 379 slew misses``,
then added 319 slew buffers on 280 nets and 33 hold buffers (``RSZ-0064``: hold at the slices' scan inputs came to
-1.4 ps against the 5 ps margin), locked 75,225 cells and routed 1,239 nets again. The passes after the route
stage's last ones still took under three minutes and kept lowering the count, so the ECO's router bound was raised
from 4 to 12 (``flow/tinsnips_rob/eco.tcl``). Its 13 passes in 3,377 s:

.. code-block:: text

   12,454  2,297  2,062  1,375  1,185  1,007  911  797  688  554  299  149  102

All 102 left lie at slice 2's south edge (75 in x 320 to 340 um). The final report (``final.txt``) reads setup
-137.5 ps, TNS -34.9 ns, hold +12.5 ps (SS) and +0.4 ps (FF). Final 254 s, GDS 38 s.
``tinsnips_rob_routed_markers.png`` showed the markers then; it now shows run top-21's.

Sign-off
--------

The top's sign-off ran in three parts on the final database, each with its own folder (``--only`` the logic
checks at ``-j 3``, the layout checks at ``-j 4``, and drc with lvs at ``-j 5``), beside the project's own checks.
Bench, coverage and mutants were left to CI, so the goals check, which reads the bench's drain rate, could not
judge its figure in this run (``this run measured no figure bench_drain_gbps``), and the drain-latency target reads
no bench log either.

.. list-table::
   :header-rows: 1

   * - Check
     - Run top-18
     - Run top-20
   * - lock, size, design, structure, equiv, crossings, gatesim, rtl
     - pass (structure and crossings after run top-18b)
     - pass
   * - placement, grid, power, parasitics, corners, constrained, exceptions, sdc, macros, levels
     - pass
     - pass (power 250.3 mW)
   * - ir
     - 2.17% (VDD), 2.18% (VSS)
     - 1.52% (VDD), 1.49% (VSS); fails only on its stale pending row, now removed
   * - slack
     - setup -200.1 ps, hold -98.9 ps (FF)
     - setup -137.5 ps (875 endpoints, -34.71 ns); hold -0.9 ps (FF, ``scan_in[0]`` into slice 0)
   * - electrical
     - 407 slew misses at SS
     - 24 at SS, 1 at TT and FF (worst ``clkslice_pair0/A``, 364.8 ps)
   * - clocks
     - port skew 90.9 ps at SS, clock slew 103.4 ps
     - port skew 73.9 ps at SS (189 of 1,115), clock slew 62.3 ps at TT on 8 pins
   * - routing
     - 537 shorts and more in three places
     - 104 markers (30 shorts), all at slice 2's south edge
   * - drc
     - 8 rules
     - 4 rules, 10 markers, same place (337 of 1,682 windows)
   * - lvs
     - 262 shorts
     - 14 shorts, same place

The project's own checks on the same database: scan shift through all 12 chains with the routed slice passed
(1,909 s), as did the four-state reset simulation; flat timing gave setup -137.5 ps (func, SS, TNS -35.43 ns) and
hold +12.5 ps (SS) and +0.4 ps (FF) in both modes; the clock report put the top's port registers at 399.3 to
543.1 ps at SS against a register mean of 469.2 ps; the target checks passed (SLVT 8.9% at the top, IR sum
2.03% against 3%) but for the drain latency, which found no bench log in the layout part's folder. The layout
part took 6,846 s, its routing check most of it; drc took 3,961 s.

Trials for the next pass
------------------------

Run top-20a: useful skew after the tree. On run top-19g's repaired placement (1 thread, outside make), each
register whose setup was missed after the tree had its clock delayed by its miss plus 15 ps, as far as the paths
from it allowed with the same 15 ps, through a chain of BUFx4 per leaf net (``flow/tinsnips_rob/skew.tcl``). 425
registers on 66 leaf nets took 92 buffers, 41.0 ps on average:

.. code-block:: text

   worst slack -129.7 ps, total negative slack -11,411.9 ps    (after the tree)
   worst slack  -72.2 ps, total negative slack  -3,512.0 ps    (after the skew)

The next misses were SRAM address pins, which the trial left alone; SRAMs with one clock pin now count as
registers. The trial was stopped in hold repair.

Run top-20b: the return OR written with kept wires. The four return buses were ORed into one register by 512
OR4x1, which placement put together south of slice 2; every overflowing edge of run top-19g's global route and
1,295 of run top-20's router markers lie there. Splitting the OR with ``(* keep *)`` wires did not hold: ABC kept
the wires but drove the second join by an OR3 of three slices' bits and left the first join's 512 OR2 unread. The
run was stopped in the tree stage.

Run top-20c: the return OR as a chain of modules, with useful skew after the tree. ``rob_drain_out`` now ORs the
buses one slice at a time from west to east, each join a kept module (``rob_or_join``), so that each bit runs once
along the band under the slices. The bench passes (12 of 12, ``signoff run --only lock,design,bench``). From
synthesis (3 threads, exp build):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run top-19g
     - Run top-20c
   * - Cells after repair
     - 65,338
     - 64,143
   * - Setup after the tree
     - -129.7 ps, TNS -11.4 ns
     - -83.2 ps, TNS -11.2 ns; after skew -36.2 ps, TNS -2.1 ns
   * - Hold buffers in the tree stage
     - 2,401
     - 2,714
   * - Global route, before repair
     - -138.9 ps, TNS -33.7 ns
     - -93.0 ps, TNS -16.0 ns
   * - Global route, after repair
     - -138.9 ps, TNS -33.6 ns; hold +7.4 (SS), -8.0 (FF)
     - -69.9 ps, TNS -14.2 ns; hold -7.8 (SS), -29.9 (FF)
   * - Global route overflow
     - 190
     - 0 (demand 2.15 M against 2.39 M)

Before its repairs, the worst global-route paths ran from the core reset synchronizer to ``u_drain_out``, whose
registers were clocked 100 ps before it on global-route wires. After them the worst are inside ``u_alloc``
(``request_select`` to ``tag_room``, -69.9 ps), logic whose own outputs have no room for skew.

Run top-20d: useful skew at global route as well. The same step runs again in the global route stage on its
routed parasitics, ahead of hold repair, with the chains measured on placement estimates and legalized and routed
in the hold repair's incremental round (``flow/tinsnips_rob/groute.tcl``). On run top-20c's tree (3 threads):
``skew: groute, 368 registers of 118 leaf nets delayed by 33.9 ps on average, 145 buffers``. The worst path stayed
(-69.5 ps, ``u_alloc``), and the total went from -14.2 to -8.4 ns.

Run top-20e: setup repaired on the placement with a 40 ps margin. The ``u_alloc`` paths of 1,091 ps met timing
on the placement and lost their margin to the tree and the routes, and their registers' outputs leave no room for
skew. ``repair_timing -setup`` now gets ``-setup_margin 40`` at the top (``flow/tinsnips_rob/setup.tcl``; only the
repair stage repairs setup there). From run top-20c's stitched placement (3 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run top-20d
     - Run top-20e
   * - Repair (ideal clocks)
     - +0.1 ps, 64,143 cells, SLVT 12.4%
     - +16.7 ps (``RSZ-0062``: not every path reached 40 ps), 64,377 cells, SLVT 14.0%
   * - After the tree
     - -83.2 ps, TNS -11.2 ns (546 endpoints)
     - -60.8 ps, TNS -1.2 ns (60 endpoints)
   * - After skew and hold repair
     - -36.2 ps, TNS -2.0 ns
     - -29.4 ps, TNS -0.13 ns
   * - Global route, after repair
     - -69.5 ps, TNS -8.4 ns; hold -7.8 ps (SS), -29.9 ps (FF)
     - -38.8 ps, TNS -2.1 ns; hold -7.4 ps (SS), -16.7 ps (FF)
   * - Overflow
     - 0
     - 0

The worst paths at global route are still ``u_alloc/request_select[11]`` to ``tag_room``. Hold at global route
is left to the ECO, which on run top-20 took -54.8 ps to -1.4 ps with 33 buffers.

Run top-20f: registers on port paths keep their clocks. Sign-off holds every register on a port path within
55.6 ps of the mean arrival, and run top-20 missed that by 18.3 ps. The skew step now leaves those registers
(1,285 by the flow's own paths from inputs and to outputs) as the tree left them. On run top-20e's repaired placement (3 threads):

.. code-block:: text

   skew: 1285 registers on port paths keep their clocks
   skew: cts, 51 registers of 22 leaf nets delayed by 43.3 ps on average, 30 buffers
   skew: groute, 403 registers of 78 leaf nets delayed by 35.8 ps on average, 90 buffers

After the tree -43.9 ps and TNS -0.21 ns (run top-20e: -29.4 ps, -0.13 ns), with 2,629 hold buffers; at global
route after repair -58.3 ps and TNS -2.3 ns (run top-20e: -38.8 ps, -2.1 ns), hold -7.4 ps (SS) and -16.7 ps (FF),
no overflow. The worst path is again ``u_alloc/request_select[11]`` to ``tag_room[7]``, 20.7 ps below the next,
and among the next are port registers that the skew no longer moves (``alloc_valid`` to ``u_alloc/gap[0]``,
-34.5 ps). This is the flow as committed.

Not done
--------

* The top is not routed on the flow of runs top-20c to top-20f; its next pass starts from synthesis, since the RTL
  changed.
* The port register skew of run top-20 (early registers near the clock port, late gated link queue registers) is
  not yet addressed beyond keeping the skew step off those registers.
* The route stage keeps its bound of six passes; the ECO's thirteen carried the count from 1,365 to 102.
