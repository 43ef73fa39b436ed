Run top-24: metal gaps under 18 nm measured, and the router's last markers repaired after the ECO
================================================================================================

Sign-off's drc on the top reads a sample of the die's windows, and its deck misses some gaps at short edges. A
report on run top-22's layout named five gaps under the kit's 18 nm on M1 to M3: M1 at (500.535, 69.020) um, M2 at
(499.059, 67.851) um, and M3 at (499.077, 68.064), (331.733, 248.940) and (423.719, 39.150) um. The first three
lie at the drain corner, where sign-off's routing check counted 16 of its 18 markers, and the last two at the
places of its other two (M3 spacing to VSS and to VDD). This record covers the check that measures such gaps over
a whole GDS, the flow stage that repairs the router's markers after the ECO, and the top's layout with it.

How it ran
----------

The build folder of earlier sessions was gone, so both levels were built again from an empty one (runs slice-8 and
top-24), on the flow of commit ``3fd85aa`` up to the ECO, which the later commits leave as it was:

* ``make THREADS=8 rob_slice-abstract-cts rob_slice-abstract rob_slice-gds`` and, beside it, the top through its
  repair (``make -o rob_slice-abstract-cts tinsnips_rob-repair``, so that it did not wait for the slice's route)
  and then ``make tinsnips_rob-eco``, route and ECO on 14 threads.
* The ECO's database as it is, through the final stage and the GDS in a scratch folder
  (``TOP_FINAL_SOURCE=eco`` gives the same in the build folder): run top-22's layout, on which the gaps were
  reported.
* ``make tinsnips_rob-gds``: the new stage ``clean`` on the ECO's database, then the final stage and GDS.

Every figure up to the ECO repeats run top-22: global route -58.3 ps with hold -7.4 ps (SS) and -16.7 ps (FF); the
router's passes from 45,881 to 237 markers; the ECO's ``setup -59.4 ps, hold -39.7 ps, 162 slew misses``, 1,398
nets routed again, and after it setup -59.4 ps with hold +14.3 ps (SS) and 0.0 ps (FF) on its own extraction. The
stages took longer than in run top-22 on this machine: global route 1,642 s (a scratch test shared the cores),
route 5,781 s, ECO 5,228 s. The slice's router ended with no violation, and its ECO read run slice-7's figures
(``setup 38.8 ps, hold 0.9 ps, 0 slew misses``, nothing to repair).

Metal spacing check
-------------------

``scripts/check_spacing`` runs ``scripts/check_spacing.drc`` in KLayout, flat and in tiles of 30 um, and measures
every gap under 18 nm on M1, M2 and M3 between any two edges or corners, notches inside a shape included, over the
whole GDS, slices included. It measures only the 18 nm floor: the kit's larger spacings where one or both edges
are short (25 to 31 nm) are not measured. ``make check-spacing-bad`` (in CI) writes a layout with one gap at a
short edge on each layer beside legal gaps of exactly 18 nm, and requires each gap at its place, and a missing
layout, to fail.

On the ECO's layout (run top-22's layout, final stage and GDS in a scratch folder) the check found the five gaps of
the report, and no other, in about 9 minutes on 4 threads beside the repair stage:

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
checker (``drt::check_drc``) runs over the whole die in a session of its own. It works in tiles of 7 by 7
global-routing cells and reports false markers along their edges: on the routed slice of this session, whose
sign-off routing check passed in runs slice-4 and slice-7 and whose GDS has no gap under 18 nm, it reported 193
markers, every one within 40 nm of such an edge (with 30 nm, 9 fell outside). The stage counts markers within 50 nm
of a tile edge apart and does not repair them. Each other marker's signal nets, and the signal nets of the cells
within 1 um of it (clock nets only where a marker names them), lose their wires; an incremental global route gives
them guides and the detailed router routes them between the other nets' wires. A round repeats while markers are
left, up to three.

On the routed slice with three cells mirrored in place (a scratch test on 4 threads), the checker found 8 markers
away from tile edges (1 M1 spacing, 7 M1 minimum area); one round routed 227 nets again (7 named in markers) and
the router ended with none, after four passes and about 25 minutes; the checker then found no marker away from a
tile edge. The mirrored cells then failed the placement check, as they must, so that test saved no database.

On the ECO's database (run top-24) the checker ran in 50 boxes in two sessions of 7 threads, about 16 GB each, and
took about 13 minutes. It reported 1,132 markers, 1,123 of them at tile edges, and these 9 elsewhere:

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
a tile edge (y 67.830 um), so the stage counted its marker, if the checker gave one, with the tile-edge markers; it
lies within 1 um of the M2 short at (499.135, 67.950), whose nearby nets the stage routes again.

The first run of the stage looked the nets up by their names with the escapes taken away, and read the VDD marker
at (423.7, 39.1) as having no signal net: the checker prints ``u_drain_out/return_join_012\[194\]``, the database
holds that name with its escapes, and reading the sources line as a Tcl list took them away. Commits ``79cd6da``
and ``051e423`` mend both; the mended lookup finds ``u_drain_out/return_join_012\[194\]`` and
``u_drain_arb/_01647_`` in a session on the ECO's database. The run went on with the other eight markers:
370 nets routed again, 11 named in markers and 359 near them.

The router's first pass over those nets ended with 2,676 violations of its own count after 16.7 minutes at a peak
of 30.2 GB (the ECO's first pass on 1,398 nets ended with 5,532), and its second pass stood at 2,159 violations
after 30% of it when the run was stopped, to leave the cores to the landing checks before the session's landing
time. It saved no database, and whether the router clears the drain corner is not known. The ECO's router
went from 5,532 to 1,034 violations in its first twelve passes over about 50 minutes, so a round of this stage is
likely to take as long.

Not run
-------

* The committed stage (commit ``051e423``) has not run on the top, so no GDS of the top with it exists yet, and the
  metal spacing check, sign-off's routing, drc (with the default draw or ``--seed 1``) and lvs, and the main part of
  sign-off have not judged one. The make target ``tinsnips_rob-gds`` reruns the stage, since its script changed.
* No sign-off run was made in this session. The README's sign-off figures of the top stay those of runs top-22 and
  top-23, whose layout the ECO here repeats.
* The hand-off views were not written again.
* The stage's tile-edge rule can hide a real marker that lies within 50 nm of a tile edge, as the M2 gap may; the
  stage has no other way to tell the checker's false markers from real ones, so the GDS check judges its result.
* CI (``.ci/run`` on a clean clone, empty HOME) passed on commit ``985c964``, 9 of 9 with the metal spacing check's
  bad inputs; the two later commits change only ``flow/lib/clean.tcl``, which CI does not run.
