Runs top-24 and top-25: metal gaps under 18 nm, and the repair of the router's last markers after the ECO
=========================================================================================================

Sign-off's drc on the top reads a sample of the die's windows, and its deck misses some gaps at short edges. A
report on run top-22's layout named five gaps under the kit's 18 nm on M1 to M3: M1 at (500.535, 69.020) um, M2 at
(499.059, 67.851) um, and M3 at (499.077, 68.064), (331.733, 248.940) and (423.719, 39.150) um. The first three
lie at the drain corner, where sign-off's routing check counted 16 of its 18 markers, and the last two at the
places of its other two (M3 spacing to VSS and to VDD). This record covers the check that measures such gaps over
a whole GDS, the flow stage that repairs the router's markers after the ECO, and the top's layout with it.

How it ran
----------

* Run top-24: the build folder of earlier sessions was gone, so both levels were built again from an empty one
  (runs slice-8 and top-24), on the flow of commit ``3fd85aa`` up to the ECO, which the later commits leave as it
  was: ``make THREADS=8 rob_slice-abstract-cts rob_slice-abstract rob_slice-gds`` and, beside it, the top through
  its repair (``make -o rob_slice-abstract-cts tinsnips_rob-repair``) and then ``make tinsnips_rob-eco``, route
  and ECO on 14 threads. The ECO's database as it is went through the final stage and the GDS in a scratch folder
  (``TOP_FINAL_SOURCE=eco`` gives the same in the build folder): run top-22's layout, on which the gaps were
  reported. A first run of the repair stage was stopped in its router's second pass and saved nothing.
* Run top-25: ``make THREADS=8 tinsnips_rob-gds`` at commit ``236b23e``, which kept every stage up to the ECO
  (their inputs hash as in run top-24) and ran the repair stage ``clean``, the final stage and the GDS. Then
  ``make check-spacing`` and sign-off's routing, drc and lvs parts on its layout, each with its own ``--out``.

Every figure up to the ECO repeats run top-22: global route -58.3 ps with hold -7.4 ps (SS) and -16.7 ps (FF); the
router's passes from 45,881 to 237 markers; the ECO's ``setup -59.4 ps, hold -39.7 ps, 162 slew misses``, 1,398
nets routed again, and after it setup -59.4 ps with hold +14.3 ps (SS) and 0.0 ps (FF) on its own extraction. The
stages took, on this machine: global route 1,642 s (a scratch test shared the cores), route 5,781 s, ECO 5,228 s.
The slice's router ended with no violation, and its ECO read run slice-7's figures (``setup 38.8 ps, hold 0.9 ps,
0 slew misses``, nothing to repair).

Metal spacing check
-------------------

``scripts/check_spacing`` runs ``scripts/check_spacing.drc`` in KLayout, flat and in tiles of 30 um, and measures
every gap under 18 nm on M1, M2 and M3 between any two edges or corners, notches inside a shape included, over the
whole GDS, slices included. It measures only the 18 nm floor: the kit's larger spacings where one or both edges
are short (25 to 31 nm) are not measured. ``make check-spacing-bad`` (in CI) writes a layout with one gap at a
short edge on each layer beside legal gaps of exactly 18 nm, and requires each gap at its place, and a missing
layout, to fail.

On the ECO's layout (run top-24) the check found the five gaps of the report, and no other, in about 9 minutes on
4 threads:

.. code-block:: text

   FAIL tinsnips_rob M1: 1 gaps under 18 nm, at (500.536, 69.020) um
   FAIL tinsnips_rob M2: 1 gaps under 18 nm, at (499.059, 67.851) um
   FAIL tinsnips_rob M3: 3 gaps under 18 nm, at (331.733, 248.940); (423.719, 39.150); (499.077, 68.064) um
   check_spacing: FAIL tinsnips_rob, 5 gaps, markers in .../tinsnips_rob_spacing.lyrdb

Read from its marker database, the gaps are 17 nm on M1 (between two 7 nm edges), 8 nm on M2 (two 18 nm line ends),
14 nm on M3 at the drain corner (a 40.5 nm edge against an 18 nm one), 15 nm on M3 at (331.7, 248.9) (edges of 48
and 28 nm) and 3 nm on M3 at (423.7, 39.2) (edges of 63.5 and 28 nm). On the routed slice (slice-8) it passed with
no gap, in 25 s on 4 threads.

Repair stage
------------

``flow/lib/clean.tcl`` runs after the ECO, at the top only (``TOP_FINAL_SOURCE``, default ``clean``). The router's
checker (``drt::check_drc``) runs over the whole die in 50 boxes, dealt to two sessions of their own. It works in
tiles of 7 by 7 global-routing cells and reports false markers along their edges: on the routed slice, whose
sign-off routing check passed in runs slice-4 and slice-7 and whose GDS has no gap under 18 nm, it reported 193
markers, every one within 40 nm of such an edge (with 30 nm, 9 fell outside). The stage counts markers within 50 nm
of a tile edge apart and does not repair them. Each other marker's signal nets, and the signal nets of the cells
within 1 um of it (clock nets only where a marker names them), lose their wires in a router session of its own
that reads the previous round's database; an incremental global route gives them guides and the detailed router
routes them between the other nets' wires. A round repeats while markers are left, up to three. The checker and
the router each run in their own sessions because neither gives its memory back: the stage's own session keeps
only the ECO's database, for the names and places of nets and cells.

On the routed slice with three cells mirrored in place (a scratch test), the checker found 8 markers away from
tile edges (1 M1 spacing, 7 M1 minimum area); one round routed 227 nets again and the router ended with none. The
mirrored cells then failed the placement check (DPL-0033), as they must, so that test saved no database.

Run top-25, on the ECO's database. Round 0, the checker (two sessions of 7 threads, about 16 GB each, 12 minutes):
1,132 markers, 1,123 of them at tile edges, and these 9 elsewhere:

.. code-block:: text

   Lef58EolKeepOut M6  (153.195, 263.392)  u_alloc/_07253_
   Metal Spacing   M3  (331.725, 248.923)  u_drain_arb/_01647_, VSS
   Metal Spacing   M3  (423.717, 39.133)   u_drain_out/return_join_012[194], VDD
   Metal Spacing   M1  (500.527, 69.020)   u_drain_out/_04645_, _04760_
   Metal Spacing   M3  (499.068, 68.057)   u_drain_out/_02674_, VSS
   Short           M2  (499.207, 67.608)   u_drain_out/_05168_, _05513_
   Short           M3  (499.227, 67.213)   u_drain_out/_05168_, VDD
   Short           M3  (499.680, 67.333)   u_drain_out/_05333_, _05620_
   Short           M2  (499.135, 67.950)   u_drain_out/_01047_, _05895_

Four of the report's five gaps are among them. The fifth, the 8 nm M2 gap at (499.059, 67.851) um, lies 21 nm from
a tile edge (y 67.830 um) and has no marker of its own away from it; it lies within 1 um of the M2 short at
(499.135, 67.950), whose nearby nets the round routes again.

Round 1 (``build/tinsnips_rob/logs/clean_route_1.log``): 456 nets routed again, 12 named in markers and 444 near
them, every marker with a signal net. The router's passes on 14 threads:

.. code-block:: text

   3190  660  537  414  255  156  152  138  137  89  53  22  22  2  2  2  0

in 59 minutes at a peak of 29.6 GB. The checker then found no marker away from a tile edge (1,106 at them), so
the stage ended after one round, in 5,420 s in all. The final stage's own timing on its extraction is that of the
ECO: setup -59.4 ps (TNS -1,789.1 ps) at SS, hold +14.3 ps (SS) and 0.0 ps (FF).

Results on run top-25's layout
------------------------------

``make check-spacing`` (4 threads, 11:46 to 11:55, both levels' GDS): none of the five gaps is left, and no other.

.. code-block:: text

   check_spacing: PASS rob_slice, 0 gaps, markers in .../checks/spacing/rob_slice_spacing.lyrdb
   PASS tinsnips_rob M1: no gap under 18 nm
   PASS tinsnips_rob M2: no gap under 18 nm
   PASS tinsnips_rob M3: no gap under 18 nm
   check_spacing: PASS tinsnips_rob, 0 gaps, markers in .../checks/spacing/tinsnips_rob_spacing.lyrdb

Sign-off, each part with its own ``--out`` (routing at one job, drc with the default draw at four jobs and with
``--seed 1``, whose windows cover the drain corner, at five, lvs at one once the spacing check had ended):

* routing (``build/signoff/top-routing``, 4,159 s): every rule item passes; the part's one failing item is the
  pending row of the ECO's routing markers, which nothing fails under any more (``nothing fails under the pending
  row tinsnips_rob:routing: remove the row``), so the row is removed.
* lvs (``build/signoff/top-lvs``, 904 s; a first try beside the other parts was killed for memory and run again
  once the routing part had ended): every item passes but the pending row of the ECO's 4 shorts, which nothing
  fails under any more, so that row is removed as well. As the tool notes, ASAP7 has no LVS deck here: the GDS's
  metal and vias are traced to the cells' pins, and the slices are traced to their pins, not inside.
* drc with ``--seed 1`` (``build/signoff/top-drc-seed1``, 5,336 s): ``PASS drc 3 of 3 items passed``; the deck ran
  on 337 of the die's 1,682 windows, and 125,123 markers in the 15 rules that stock blocks break too are not
  judged, as the tool notes.
* drc with the default draw (``build/signoff/top-drc``, 6,374 s): every rule item passes; the part's one failing
  item is the pending row of the ECO's 2 M4 spacing markers, which nothing fails under any more, so the row is
  removed. The deck ran on 337 of the 1,682 windows; 128,163 markers in the 16 rules that stock blocks break too
  are not judged, as the tool notes.

The drain corner's markers and gaps, and the two M3 spacing markers elsewhere, are gone from every check that
judged them before.

Sign-off's timing checks on the same layout (``--only parasitics,slack,electrical,clocks,corners -j 4``, into
``build/signoff/top-timing``, started once lvs had ended), each as on the ECO's layout (run top-22):

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 2124 s
           fail slew/func/SS: 3 pins over; worst u_comp_in/_09962_/A 0.3321 ns (at most 0.32), ...
           fail slew/shift/SS: 3 pins over; worst u_comp_in/_09962_/A 0.3321 ns (at most 0.32), ...
   PASS  parasitics   3 of 3 items passed, 2128 s
   OPEN  slack        41 of 42 items passed, 2129 s
           fail setup/func/SS: -0.059438 ns (at least 0), u_alloc/tag_room[12]$_SDFFE_PN0P_/QN to
           u_alloc/tag_room[131]$_SDFFE_PN0P_/D; 149 of 29220 endpoints miss, by 1.885 ns in all
   PASS  corners      11 of 11 items passed, 2129 s

The clocks check had not ended after 49 minutes (its audit at func SS had run 13 of them) and was stopped to land
the results, so it has not judged this layout.

Not run
-------

* Of the main part of sign-off only parasitics, slack, electrical and corners ran on run top-25's layout (clocks
  was stopped, as above); every other check's figures in the README and ``signoff/pending`` are those of run top-22's
  layout (the ECO's), with which the repair stage's layout shares every cell and every net's wires but those of
  456 nets.
* The hand-off views and the project's other checks (flat timing, targets, clock report) were not written or run
  again on this layout.
* The stage's tile-edge rule can hide a real marker that lies within 50 nm of a tile edge; the stage has no other
  way to tell the checker's false markers from real ones, so the GDS check and sign-off judge its result.
