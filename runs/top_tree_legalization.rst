Runs top-11 and top-12: the tree legalized without the region, wires kept off the slices
========================================================================================

Run top-10 stopped at global route, after a tree stage whose legalization had spread the output queue's
registers (``runs/top_output_queue_corner.rst``). These two runs start from top-10's ``repair.odb`` (placement,
synthesis and RTL unchanged) and change only the stages from the tree on.

Why the legalization moved the registers
----------------------------------------

The tree stage's one detailed placement, after 6,410 hold buffers, reported:

.. code-block:: text

   Diamond Move Success:          67985 (100.00%)
   max displacement           77.3 u
   delta HPWL                   21 %

The 67,985 cells are the cells outside the region's group. The other 11,465 are legalized by the placer's group
pass, which packs a whole group from its region's corners when one of its cells finds no site near its place in
the first pass. A count over 20 um squares of ``cts.odb`` against ``repair.odb`` found the square at the region's
corner (x 480 to 500 um, y 40 to 60 um) holding 105 registers after repair and 696 after the tree, at 79% of its
area. That is the X of cells in the picture of run top-10.

A second cause lay in the channels. A script over each stage's database listed the nets with pins west and east of
one slice, both within its height, which must run round the slice since nothing at the top crosses a slice east to
west. There were none after placement except ``clk``, ``core_rst_n`` and ``scan_en``, 26 after the port buffers'
repair (``resize``) and 23 after the tree: repeaters that ``repair_design`` had put on the straight line over
slice 0 or slice 3 and that legalization had dropped into the nearest channel or column. They were the 20 nets
with 171 overflowing cells of capacity zero each in the congestion probe of run top-10.

Changes
-------

* ``flow/tinsnips_rob/legalize.tcl``, sourced by the top's tree and global route stages. The tree stage releases
  the drain port's region before it starts, so that no later legalization works on a group. Before each
  legalization, a cell whose nets would have to cross a slice moves to the north or south band above it, when that
  saves more than 20 um of wire as routed round the slices.
* ``flow/tinsnips_rob/cts.tcl``: the gate copies, repeaters, tree and delay buffers are legalized before hold
  repair, so that hold buffers go in among legal cells.
* ``flow/lib/groute.tcl`` and ``flow/tinsnips_rob/groute.tcl``: the router's rounds are bounded (30 at the top,
  50 as before in the slice, whose ``groute.odb`` came out identical) and the top allows overflow and reports it.

Run top-11: clock tree
----------------------

``make tinsnips_rob-cts THREADS=8``, 3,036 s.

.. code-block:: text

   regions: released, 9024 cells freed
   slices: 167 cells moved off wires across a slice, 36810 um of wiring saved
   delta HPWL                    0 %        (legalization before hold repair)
   [INFO RSZ-0032] Inserted 6925 hold buffers.
   max displacement           13.9 u
   delta HPWL                    1 %        (final legalization)

.. list-table::
   :header-rows: 1

   * - After the tree, placement estimates
     - top-10
     - top-11
   * - WNS (ps)
     - -120.0
     - -101.6
   * - TNS (ns)
     - -19.19
     - -17.22
   * - Hold, SS and FF (ps)
     - -66.6, -108.3
     - +5.0, +4.4
   * - Hold buffers
     - 6,410
     - 6,925
   * - Cells
     - 79,452
     - 79,967

The output queue now stands where placement put it (``tinsnips_rob_cts.png``). The worst setup path ran from
``alloc_valid`` to ``u_alloc/alloc_ready``, whose clock arrived at 497.5 ps against a mean of 592.9 ps.

Run top-11: global route
------------------------

The first global route of the top to finish: pin access in 9 minutes, then 30 rounds in 24 minutes.

.. code-block:: text

   Total         15808446       2435173           15.40%             1 /  7 / 87
   [INFO GRT-0018] Total wirelength: 1551914 um
   [INFO GRT-0303] Global routing runtime = 00:24:05

The 87 overflowing edges are all but one vertical, at the south edge of slice 2 (x 300 to 360 um, y 40 to 60 um).
On global-route parasitics, before any repair, setup read -172.7 ps (TNS -77.3 ns) and hold -135.0 ps at SS and
-112.9 ps at FF. The worst setup path, inside ``u_alloc`` from ``cap_room[19]`` to ``tag_room[156]``, had +2.6 ps
on placement estimates; its launch clock arrived at 573.5 ps there and 731.8 ps at global route, its capture clock
at 480.6 and 504.2 ps. The launch branch runs through ``clkbuf_1_1_1_clk`` in the channel west of slice 2 and
``clkbuf_1_1_2_clk`` in the channel east of it, both at y = 167 um, so the trunk net between them must go round
the slice. The same script, run over clock nets, found it the only clock net across a slice.

The stage was stopped 16 minutes into its first incremental reroute, which the flow called without a bound on its
rounds and without allowing overflow, so that the 87 edges left could have stopped the stage with an error after
50 more rounds. Both incremental calls now take the stage's bound and options.

Scan shift on run top-11's tree
-------------------------------

``scripts/check_scan_shift tinsnips_rob`` with ``SLICE_DB=build/rob_slice/final.odb`` and ``TOP_DB`` set to
top-11's ``cts.odb`` (the same chains as run top-10, with 6,925 hold buffers on their paths) shifted through all
12 chains in 2,089 s:

.. code-block:: text

   PASS chain 8: 4373 flops, 67 bits out as shifted in, inverted
   PASS chain 11: 137 flops, 4303 bits out as shifted in, inverted
   check_scan_shift: PASS tinsnips_rob, 12 chains

Run top-12: clock tree
----------------------

Top-11 plus one change: the cells off wires across slices are also moved once the tree is built, before its
leaves are balanced, with clock nets counted as well (``after_clock_tree`` in ``flow/tinsnips_rob/cts.tcl``).
``make tinsnips_rob-groute THREADS=8``, tree stage 2,719 s.

.. code-block:: text

   slices: 176 cells moved off wires across a slice, 36517 um of wiring saved
   cts: 336 leaf nets from 347.0 to 680.6 ps, target 543.2 ps, 244 padded with 1082 buffers
   [INFO RSZ-0032] Inserted 6713 hold buffers.

.. list-table::
   :header-rows: 1

   * - After the tree, placement estimates
     - top-11
     - top-12
   * - WNS (ps)
     - -101.6
     - -97.2
   * - TNS (ns)
     - -17.22
     - -21.68
   * - Hold, SS and FF (ps)
     - +5.0, +4.4
     - +9.5, -8.3
   * - Hold buffers
     - 6,925
     - 6,713
   * - Cells
     - 79,967
     - 79,754

Run top-12: global route
------------------------

Pin access took 9 minutes and 30 rounds 25 minutes (``Global routing runtime = 00:24:49``), leaving 83
overflowing edges, 80 of them vertical at the south edge of slice 2 (y = 43 to 47 um), on the return bus's taps
and nets (``ret_data[1458]``, ``bus_tap_u_slice2_ret_data_206_net`` and their neighbours).

.. list-table::
   :header-rows: 1

   * - At global route, before repair
     - top-11
     - top-12
   * - Overflow
     - 87
     - 83
   * - WNS (ps)
     - -172.7
     - -120.5
   * - TNS (ns)
     - -77.33
     - -35.43
   * - Hold, SS and FF (ps)
     - -135.0, -112.9
     - -43.1, -64.9

With the trunk kept off slice 2, the worst path is no longer a clock branch. It runs inside ``u_comp_in`` from
``table_read_tag[2]`` through five BUFx2 in series, each driving ten loads with slews of 105 to 228 ps, which is
the electrical repair's work in the same stage. The next paths run from the link queue's entries to
``u_drain_arb/lookup_group`` (-112.2 ps).

The stage's electrical repair then fixed 225 slew misses with 389 buffers, and its incremental reroute ended with
89 overflowing edges. Setup repair took the worst quarter of the 876 failing endpoints (219) and logged:

.. code-block:: text

      Iter   |   WNS    |   StTNS    |   EnTNS    | Viol Endpts
          0* | -120.446 |   -42172.9 |   -35425.4 |    876
        400* |  -50.922 |   -27945.0 |   -19002.5 |    876
        800* |  -59.560 |   -28695.0 |   -18270.9 |    876

After about 50 minutes and 800 moves its endpoint TNS had stopped falling and WNS swung between -47.6 and -59.6 ps,
the worst endpoints taking turns between ``u_drain_arb/lookup_group``, ``u_alloc`` and the APB counters. The stage
was stopped there, before hold repair, to land this record, so run top-12 has no ``groute.odb``.

Not done
--------

* Hold repair, the final reroute and ``groute.odb`` of run top-12, then detailed route, ECO, GDS and the top's
  ``signoff run``. Bounding setup repair at global route (fewer endpoints, or a move limit) is the next change to
  the stage, so that it reaches hold repair in a known time.
* The 83 to 89 edges over the return bus's taps at slice 2's south edge were read, not fixed.
* The tree's leaves still spread from 528 to 681 ps after padding, and the links' entries into ``u_drain_arb``
  lead the setup misses; neither was worked on in these runs.
