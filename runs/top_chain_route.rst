Run top-21: the return OR chain and useful skew routed, and ``make signoff`` on a clean checkout
===============================================================================================

Run top-21 takes the flow of runs top-20c to top-20f (the return OR as a chain along the slices, useful skew after
the tree and at global route, setup repaired on the placement with a 40 ps margin, port registers kept off the
skew) from global route to GDS, and then runs ``make signoff`` on both levels. Its stages up to the tree ran
earlier on commit ``a2ae4c0`` (*Runs*, row top-21 at the tree); the flow files are the same at ``2a2f2f3`` and
``60779d7``.

How it ran
----------

* ``make tinsnips_rob-gds THREADS=8`` on a clean clone of ``2a2f2f3``, with the build folder of the earlier
  stages: every stage up to the tree was kept, and global route, route, ECO, final and GDS ran (route and ECO on
  14 threads, as the Makefile sets for them).
* ``make signoff THREADS=8`` on a clean clone of ``60779d7`` with the same build folder, started while global
  route ran. It kept every stage of the slice, started the slice's sign-off at once (``SLICE_JOBS`` 4, beside
  the top's stages), then waited on the top's stage lock and kept each top stage once the first make had written
  it (``inputs unchanged, keeping`` on all 15, 8,605 s of waiting), and ran the top's sign-off at ``-j 8`` with
  the floorplan check and the gate-level simulations beside it, and flat timing, the target checks and the clock
  report after it.

Global route
------------

984 s on 8 threads, no overflow (2.15 M of 15.6 M tracks used, 20.9% on M2). After repair and useful skew:
setup -58.3 ps, TNS -2.31 ns; hold -7.4 ps (SS) and -16.7 ps (FF), left to the ECO; 74,392 cells. These are
run top-20f's figures at 3 threads, to the tenth of a picosecond.

The congestion map after the global route's repair (``GRT-0096``):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2961088        618618           20.89%             0 /  0 /  0
   M3             3576728        630713           17.63%             0 /  0 /  0
   M4             2810041        497144           17.69%             0 /  0 /  0
   M5             2723724        171446            6.29%             0 /  0 /  0
   M6             1925385        224127           11.64%             0 /  0 /  0
   M7             1582793          8998            0.57%             0 /  0 /  0
   Total         15579759       2151046           13.81%             0 /  0 /  0

Detailed route
--------------

3,857 s on 14 threads, seven bounded passes (run top-20 on the old flow: 3,760 s, 1,365 markers left):

.. code-block:: text

   pass        0       1       2      3     4     5     6
   markers  45,881  12,451  10,451  1,380   805   399   237
   minutes     14      17      11      8    4.3   3.3   2.7

The 237 left lie in three places: 100 at ``u_drain_out``'s output queue (x 420 to 440 um, y 20 to 60 um), 71 in
the north band over slice 1 (x 200 to 220 um, y 240 to 260 um), where the write buses' repeaters stand, and 65 at
the drain corner (x 480 to 520 um, y 60 to 80 um). Slice 2's south edge, which held 1,295 of run top-20's
markers, has none: the return OR chain cleared it, as run top-20c's global route had shown.

ECO
---

The ECO read the routed top with its own extraction and repaired slew and hold; setup is not repaired there.

.. code-block:: text

   eco: setup -59.4 ps, hold -39.7 ps, 162 slew misses
   [INFO RSZ-0034] Found 64 slew violations.
   [INFO RSZ-0038] Inserted 99 buffers in 64 nets.
   [INFO RSZ-0046] Found 586 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 51 hold buffers.
   eco: 74389 unchanged cells locked, 14946 free
   eco: 77869 nets, 1306 changed and routed again
   [ERROR DRT-1231] Pin u_drain_out/g_entry\[1\].entry\[97\]$_DFF_P_/D does not have access point

The stage's retry destroyed the wires of the five nets at that pin and routed again; its 13 passes in 3,600 s:

.. code-block:: text

   4,624  1,275  1,214  960  885  870  866  857  845  845  836  756  751

The ECO left 751 markers where the route stage had left 237 (471 shorts, 189 end-of-line keep-outs). 175 lie in
the west column at the completion input's pins (x 0 to 20 um, y 40 to 140 um), on nets such as ``net8855``
(``hold6101`` to ``hold8855``): the ECO's hold buffers went next to the earlier stages' ones, between the
``comp_data`` input buffers and their port registers, beside the pins, where the pin strip leaves no room. Another 125 lie at the output queue (x 420
to 440 um), where the route stage's own markers were. Final report on the ECO's database: setup -59.4 ps, TNS
-1.83 ns, hold +14.4 ps (SS) and 0.0 ps (FF). Final 259 s, GDS 37 s.

``tinsnips_rob_routed_markers.png`` shows the ECO's 751 markers as red squares.

Diagnosis for the next pass: the hold misses at the completion inputs have to be mended before routing (at the
tree or global route, where the pin strip's cells may still move), or by sizing the input buffers in the ECO, not
by new cells beside the pins; and the route stage's markers at the output queue and in the north band are the
next congestion to read.

Sign-off
--------

``make signoff``: the slice's run (``signoff run signoff/rob_slice.toml -j 4``) ended SIGNOFF PASS with 28 passed
in 2,165 s, with setup +38.8 ps and hold +0.9 ps as in run slice-4. The top's run (``signoff run
signoff/tinsnips_rob.toml -j 8``), against run top-20:

.. list-table::
   :header-rows: 1

   * - Check
     - Run top-20
     - Run top-21
   * - lock, size, design, structure, bench, equiv, coverage, gatesim, mutants, rtl
     - pass (bench, coverage and mutants left to CI)
     - pass
   * - placement, grid, power, parasitics, corners, ir, crossings, macros
     - pass (power 250.3 mW, IR 1.52%)
     - pass
   * - slack
     - setup -137.5 ps (875 endpoints, -34.71 ns); hold -0.9 ps (FF)
     - setup -59.4 ps (150 of 29,220 endpoints, -1.92 ns), ``u_alloc/tag_room[12]`` to ``tag_room[131]``; hold met
   * - electrical
     - 24 slew misses at SS, worst 364.8 ps
     - 2 at SS (``u_comp_in/_09895_/A`` 323.7 ps, ``slice_wr_data[311]`` 322.0 ps), in both modes
   * - drc
     - 10 markers in four rules
     - 1 marker, V5.S.1-2-3 at (423.01, 40.72), at the output queue (the deck ran on 337 of 1,682 windows)
   * - lvs
     - 14 shorts
     - 4 shorts, all among ``u_drain_out``'s nets and the return bus (``ret_data``)
   * - routing
     - 104 markers (30 shorts), all at slice 2's south edge
     - 12 markers in 8 rules (7 shorts); 11 at x 422 to 425 um, y 40 to 42 um (the output queue's return inputs),
       one M3 spacing between VSS and ``u_drain_arb/_01647_`` at (331.7, 248.9) um
   * - clocks
     - port skew 73.9 ps at SS (189 of 1,115), clock slew 62.3 ps at TT on 8 pins
     - port skew 89.6 ps at SS (11 of 1,117 over; worst the early ``u_drain_out/read_select[6]``, 346.4 ps
       against a mean of 436.0 ps), 68.1 ps at TT, 55.6 ps at FF (1 over); clock slew 152.4 ps at TT on 87 pins,
       worst ``u_alloc/alloc_rsp_tag[4]``
   * - levels, goals (460.8 Gb/s)
     - pass
     - pass
   * - record
     - no row for the top
     - no row for the top (``make signoff`` runs without ``--record``)
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF OPEN, 23 passed; open: routing, drc, lvs, slack, clocks, electrical, record, each a row of
       ``signoff/pending``

The top's run took 8,263 s; its routing check ended last, 8,231 s after the start, and drc at 4,371 s. Sign-off's routing check
counts far fewer markers than the ECO's router reported (12 against 751), and none in the completion input's pin
strip, where the router had placed 175; the two counts were not compared marker by marker.

Power 249.0 mW; IR drop 1.52% (VDD) and 1.49% (VSS), both at ``u_tag_table``'s first SRAM; coverage 1,054 of 1,054
lines and 291 of 293 branches; mutants 30 of 30 and 19 of 20 in control logic (survivor 98, *Mutation check*,
survivor of the draw after the output queue change).

The project's own checks in the same ``make signoff``:

.. code-block:: text

   == check-floorplan: pass (11 s)     check_floorplan: all checks passed
   == gatesim: pass (2569 s)           check_scan_shift: PASS tinsnips_rob, 12 chains (4,439 shift cycles)
                                       RESET PASS 12 control outputs known from 50 ns to 767 ns
   == flat-timing: FAIL (160 s)        func slow: setup WNS -60.3 ps, TNS -2280.6 ps
                                       hold +14.4 ps (SS), 0.0 ps (FF), both modes
   == check-targets: pass (98 s)       10 passed: utilization 51.66%, SLVT 12.1% at the top, IR sum 2.03%,
                                       drain latency 7 cycles, outline, channels, keep-out, pins
   == clock-report: pass (487 s)       clock_report: rob_slice pass, tinsnips_rob pass

The run's tally line was ``signoff: 7 passed, 1 failed`` (flat timing). It counted the top's sign-off as passed,
since SIGNOFF OPEN exits 0; ``scripts/signoff.sh`` now tallies a sign-off run as passed only on SIGNOFF PASS and
as ``open`` otherwise, which counts as a failure (tried with stand-in ``signoff`` and ``make`` commands: a stand-in
verdict of SIGNOFF OPEN on the top gave ``signoff: 3 passed, 1 failed`` and exit 1). By that rule this run has 6
passed and 2 failed: the top's sign-off and flat timing.

Clock report at SS (rising arrival at the clock pins, ps): top port registers 346.4 to 494.8 (mean 417.7), all
13,121 registers 346.4 to 576.9 (mean 436.0), the slices' clock pins 219.0 to 240.2 plus their own insertion of
197.1 to 281.5, the top's SRAMs 433.8 to 473.8.

Trial top-21a: the north-west corner on the west trunk
--------------------------------------------------------

``trunk_side`` in ``flow/tinsnips_rob/cts.tcl`` changed so that a sink north of the slice band but west (east) of
it goes to the west (east) trunk; the tree stage run by hand on run top-21's repaired placement (8 threads, a
second build folder). Not kept: the change is not committed.

.. code-block:: text

   run top-21:  cts: trunk west at (8.6, 106.4) um with 620 sinks      north 5309 sinks
   trial 21a:   cts: trunk west at (8.5, 107.7) um with 626 sinks      north 5303 sinks

Clock nets with register loads whose pins span more than 80 um (x plus y, ``read_db`` on the tree stage's
database): 9 of 347 in run top-21 (worst ``clknet_leaf_264``, 181.3 um), 4 of 356 in the trial (worst 113.5 um,
``clknet_leaf_265``, 3 registers). Setup after the tree -60.7 ps, TNS -0.36 ns (run top-21: -43.9 ps, -0.21 ns),
hold +4.6 ps (FF). The trial moved six sinks and shortened the longest leaves, but its setup after the tree was
17 ps worse; whether that comes from the change or from the tree builder's new clustering was not read, and the
trial was not taken to global route, so its clock slew at sign-off is unknown.

Not done
--------

* The ECO's hold buffers at the completion input's pins and the route stage's markers at the output queue and in
  the north band: not addressed in this run.
* The clock slew at TT rose from 8 pins (run top-20) to 87. Only the worst pin's leaf was read (``read_db`` on
  the tree, global route, route and final databases): ``clknet_leaf_264_clktrunk_north_net``, driven by a BUFx8
  at (120.5, 236.8) um, has 20 loads from x 1.2 to 174.7 um, four of them port registers at the west edge
  (``u_alloc/alloc_rsp_tag[4]``, ``[5]``, ``u_comp_in/port_beat[1]``, ``table_read_tag[5]``). The leaf has that
  span already in the tree stage's database. Read in ``flow/tinsnips_rob/cts.tcl``: the trunk split sends every
  sink north of the slice band to the north trunk, the north-west corner's port registers too (``trunk_side``),
  and the tree builder then hung these four on a leaf whose other loads lie at x 59.7 to 174.7 um. That this
  is the cause of the other 86 pins was not checked, and no change was tried.
* ``make signoff`` was not run from an empty build folder.

Sign-off's worst setup path (``timing/func/SS/setup.rpt``), data part:

.. code-block:: text

   0.5062 ^ u_alloc/tag_room[12]$_SDFFE_PN0P_/CLK
   0.5954 ^ u_alloc/tag_room[12]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
   0.6440 ^ rebuffer2954/Y (BUFx2_ASAP7_75t_L)
     ...   eight AND, AO, OA gates of u_alloc
   0.9657 ^ u_alloc/_13107_/Y (BUFx6f_ASAP7_75t_SL)        fanout 10
   0.9972 ^ u_alloc/_14597_/Y (OR2x6_ASAP7_75t_SL)
   1.0457 ^ u_alloc/_14598_/Y (BUFx2_ASAP7_75t_SL)         fanout 10, slew 0.0816
   1.1124 ^ u_alloc/_14599_/Y (BUFx2_ASAP7_75t_SL)         fanout 10, slew 0.1066
   1.2011 v u_alloc/_18615_/Y (NOR2x1_ASAP7_75t_R)         fanout 10
   1.3050 ^ u_alloc/_18629_/Y (NOR2x1_ASAP7_75t_R)         fanout 10, slew 0.1599
   1.4182 ^ u_alloc/_18630_/Y (BUFx2_ASAP7_75t_R)          fanout 10
   1.5469 ^ u_alloc/tag_room[131]$_SDFFE_PN0P_/D           data arrival
   1.5022 ^ u_alloc/tag_room[131]$_SDFFE_PN0P_/CLK         capture clock
  -0.0330 uncertainty, +0.0410 reconvergence pessimism, -0.0228 setup: required 1.4874
  -0.0594 slack (VIOLATED)

The worst setup path runs inside ``u_alloc`` from one ``tag_room`` register to another: 1,041 ps of logic, two
BUFx2 stages each driving ten loads at 82 to 107 ps of slew, and a launch clock 42 ps late from the buffer that the tree stage's skew step put on
its leaf (``..._cts_skew15386``) for the paths into that leaf's registers.
