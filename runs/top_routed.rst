Run top-17: the top routed in bounded passes, and its ECO
=========================================================

Run top-17 starts from run top-16's ``groute.odb`` (synthesis, placement, tree and global route unchanged, their
inputs hashing as before) and takes the top through detailed routing, the timing ECO, the final database and GDS
for the first time.

Change: the router's passes bounded
-----------------------------------

Run top-16's router took 21 to 28 minutes a pass and was stopped in its third. The route stage now reads a level's
``flow/LEVEL/route.tcl``; the top's bounds the router with ``-droute_end_iter 6`` and writes a marker report after
each pass (``-drc_report_iter_step 1``). The ECO stage's router is bounded the same way at 4 (``eco_end_iterations``
in ``flow/tinsnips_rob/eco.tcl``). The slice keeps 64. Since ``flow/lib/route.tcl`` is an input of the slice's
route stage too, the slice's route, ECO and views were run again (run slice-6): ``route.odb``, ``eco.odb``,
``final.odb``, ``final.gds`` and the four views came out byte for byte as in run slice-5, so its sign-off run stands.

Detailed route
--------------

``make tinsnips_rob-route THREADS=8`` (router on 14 threads) took 9,953 s. Its passes, the first 20 minutes of
which shared the machine with run slice-6:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Minutes
   * - 0
     - 69,410
     - 29.7
   * - 1
     - 23,333
     - 31.0
   * - 2
     - 21,739
     - 24.0
   * - 3
     - 6,664
     - 25.8
   * - 4
     - 3,719
     - 18.3
   * - 5
     - 2,847
     - 16.7
   * - 6
     - 2,443
     - 15.5

The router runs passes 0 to 6 for a bound of 6. The last pass's markers by kind and layer:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Corner Spacing       0      0      0      0      0      1      0      0      0      0      0
   CutSpcTbl            0      0      0      0    105      0     58      0      6      0      2
   EOL                  0     65      0     86      0     51      0     27      0      3      0
   Metal Spacing        1    105      0    217      0     46      0     24      0      4      0
   Recheck              0      2      0      1      0      0      0      0      0      0      0
   Short                0    201     24    217      5    117      4     42      2     10      0
   eolKeepOut           0    270      0    280      0    323      0    123      0     21      0

Where the markers are
---------------------

A count of the marker centres of ``route_drc.rpt`` puts 2,395 of the 2,443 markers in three rectangles (um):

.. list-table::
   :header-rows: 1

   * - Place
     - Rectangle
     - Markers
     - What stands there
   * - West edge
     - x 0 to 20, y 40 to 100
     - 1,024
     - ``u_comp_in``'s cells packed against the completion pins; 10 um bins at x 0 to 10 hold 73 to 82% cell
       area and 31 to 34 pins per um2 in ``groute.odb``, the densest pins of the die
   * - South edge of slice 2
     - x 300 to 360, y 40 to 60
     - 809
     - the return bus's taps, where global routing left its 89 overflowing edges
   * - Drain corner
     - x 480 to 540, y 60 to 100
     - 562
     - the output queue in its south-east corner; 10 um bins at x 490 hold 97 to 102% cell area

After the second pass the same three rectangles held 11,414 of 23,333 markers and the band north of the slices
(y 220 to 290 um) 9,786; that band held 42 after the last pass. The picture ``tinsnips_rob_routed_markers.png``
drew each marker of the last pass as a red square over the routed cells; it now shows run top-21.

Each place is a placement matter: the first and third have more cell and pin area per um2 than the router can
reach on M2 and M3, and the second more nets than its edges carry. They are left for the next placement of the top
(cell padding or a lower density in those squares, and the return bus's taps spread along the slice's edge).

Timing on the routed top
------------------------

The ECO stage extracted the routed top and read:

.. code-block:: text

   eco: setup -200.1 ps, hold -98.9 ps, 418 slew misses

Setup is 80 ps worse than at global route (-120.4 ps), and every one of the 20 worst paths runs from
``u_alloc/tag_room[97]`` to ``u_alloc/reserve_room[*]`` with its launch clock at 622.3 ps and its capture clock at
426 to 448 ps. The whole clock path of the worst one (``report_checks -format full_clock_expanded`` on
``route.odb`` with the ECO's SPEF):

.. code-block:: text

   launch:   ... 30.7  326.4 ^ clkbuf_5_14_0_clk/Y (BUFx12f_ASAP7_75t_L)
                 19.3  345.6 ^ wire6768/Y (BUFx12f_ASAP7_75t_SL)
                191.8  537.5 ^ wire6767/Y (BUFx16f_ASAP7_75t_SL)
                 84.3  621.8 ^ clkbuf_leaf_97_clk/Y (BUFx8_ASAP7_75t_L)
   capture:  ... 22.3 1383.3 ^ clkbuf_5_12_0_clk/Y (BUFx12f_ASAP7_75t_L)
                 91.4 1474.8 ^ wire6765/Y (BUFx16f_ASAP7_75t_SL)
                 67.3 1542.0 ^ clkbuf_leaf_165_clk/Y (BUFx8_ASAP7_75t_L)

The two leaves part at the tree's fourth level. The launch side passes ``wire6767``, a repeater that the tree
stage's repair of long clock wires put on the branch, whose stage takes 191.8 ps on the extracted wire; the capture
side's own repeater takes 91.4. The path's logic is 1,101 ps of the 1,111 ps period. Closing it lies in that
branch of the tree (the repeater's load and wire) rather than in the logic.

ECO
---

The ECO stage's first run read the routed top's extraction as above, then repaired it on those parasitics:

.. code-block:: text

   [INFO RSZ-0034] Found 292 slew violations.
   [INFO RSZ-0038] Inserted 336 buffers in 292 nets.
   [INFO RSZ-0046] Found 961 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% | -98.862 | -10161.195 | u_alloc/next_slice[18]$_SDFFE_PN0P_/SI
   final |       0 |    1039 |            0 |    +0.1% |   5.002 |   0.000 | u_drain_out/g_entry[3].entry[326]$_DFF_P_/SI
   eco: 86112 nets, 8662 changed and routed again

Its incremental global route then ran 40 minutes without a line; a stack sample showed FastRoute's maze routing
under ``GlobalRouter::endIncremental``. The ECO called ``global_route -end_incremental`` with the command's own
defaults, where the top's global route stage bounds its rounds at 30 and allows the overflow that they leave
(unbounded, runs top-8 to top-10 had not ended after 82 to 129 minutes). The run was stopped 68 minutes in. The ECO
now takes a level's arguments for that call (``eco_global_route_args``), and the top's are those of its global route
stage. The slice's ECO, changed only in that it passes no arguments, was run again and kept its database byte for
byte.

The second run, on the same ``route.odb`` with the bounded incremental global route, made the same repair and
changed the same 8,662 nets, and its incremental global route logged ``rerouting 7042 nets`` and then nothing for
29 minutes (a stack sample again in ``FastRouteCore::mazeRouteMSMD``). It was stopped. The repair's buffers are
1,375, but its legalization had moved cells by 3,454 um in all, each move changing the nets of a cell that the
repair never touched. The ECO now locks every cell that keeps its master around the legalization, so that only
new and resized cells move, as the ECO of an unchanged routed block should.

The third run repeated the repair and then logged:

.. code-block:: text

   eco: 81329 unchanged cells locked, 16257 free
   total displacement       2113.0 u
   max displacement           39.7 u
   eco: 86112 nets, 3423 changed and routed again
   [INFO GRT-0009] rerouting 3326 nets.

Its incremental global route and the router's pin access took about 13 minutes together, and global routing left
657 overflowing edges among the rerouted nets:

.. code-block:: text

   Total         13083727        120894            0.92%             5 /  9 / 657
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Its detailed route (four passes at most) started 31 minutes into the stage. Its first pass took 22 minutes and
ended far above the route stage's 2,443:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 44744.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    636      0    600      0    108      0    112      0
   EOL                  0    434      0    366      0    339      0    147      0     93      0     20
   Metal Spacing    17250   3509      0    827      0    299      0    143      0    103      0     23
   Recheck              0    223      0    442      0    829      0    496      0    158      0     47
   Short                0   3165     92   2493     35   2277     83   1266     17    716     28    171
   eolKeepOut           0   2241      0   1535      0   1932      0    912      0    493      0     84

17,250 of them are M1 spacing, where the route stage's last pass had one. M1 holds only the cells' own shapes and
rails, so these come from the ECO's placement rather than from its wires; which pairs of cells they lie between
was not read, since the ECO writes its marker report only at its end. The run was still in its second pass when
the session ended, so the ECO's result, the final database, the GDS and the top's sign-off run are not in this
record.

Not done
--------

* The cause of the ECO's 17,250 M1 spacing markers: the marker report of a pass (``-drc_report_iter_step``) would
  place them, and the cells beside each tell whether the new buffers or the locked cells' neighbours break the rule.
* The ECO's result, the final database, GDS, the top's full ``signoff run``, flat timing, the target checks, the
  clock report and the scan and reset simulations on the routed top.
* The placement fixes for the three crowded places and the tree fix for ``u_alloc``'s branch, which need the top to
  be placed, clocked and routed again.
