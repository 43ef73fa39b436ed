# Tinsnips-ROB

Tinsnips-ROB is the read-completion reorder buffer of a 400G SmartNIC. The DMA engine allocates a tag and one to
four 64-byte slots before it issues a host read. PCIe completions come back out of order, are written into their
slots with SEC-DED protection, and are released to the transmit engine in request order for each of 16 tenants,
at one 512-bit beat per cycle. Each tenant keeps a reserve of slots and borrows from a shared region up to a cap.
The block runs at 900 MHz in ASAP7 and is built as a top level, `tinsnips_rob`, around four copies of a hardened
data slice, `rob_slice`, with 26 SRAMs.

![Routed data slice, cells coloured by unit, SRAMs hatched](runs/rob_slice_routed.png)

![Routed top level with the router's last markers in red, slices and SRAMs hatched](runs/tinsnips_rob_routed_markers.png)

The design is **not signed off**. The RTL is frozen at commit `01dc191`, with two later changes inside
`rob_drain_out`, each for a report: the output queue's entry gates no longer see `drain_ready`, and the OR of the
four return buses runs one slice at a time along the slices (`rob_or_join`). The data slice
`rob_slice` is routed on the second floorplan and its full sign-off run ends SIGNOFF PASS with 28 checks passed
(run slice-4, repeated by run slice-5 from an empty build folder and by `make signoff` in run top-21). The top
level `tinsnips_rob` is placed on a 580 x 290 um die with the output queue held in its south-east corner, a clock
tree of three trunks from a root buffer at the port, and useful skew after the tree and at global route.

`make signoff` ran end to end on a clean checkout of `60779d7` with the build folder of earlier runs (run top-21,
`runs/top_chain_route.rst`): it found every stage of both levels current and kept it (the top's stages from global
route to GDS had been built beside it by `make tinsnips_rob-gds` on a clean checkout of `2a2f2f3`, whose flow
files are the same), ran the slice's sign-off beside them, and then the top's; the slice's sign-off ended
SIGNOFF PASS, and the top's ended SIGNOFF OPEN with 23 checks passed, every failure on the pending list. The top
misses setup by 59.4 ps (150 endpoints, TNS -1.92 ns, inside `u_alloc`), port register skew by 34 ps at SS, the
clock slew limit on 87 pins at TT, the data slew limit on 2 pins by up to 3.7 ps, and has 12 routing markers
(7 shorts), 1 DRC marker and 4 LVS shorts, all but one at the output queue's return inputs (x 422 to 425 um,
y 40 to 42 um). Hold is met at every corner, and IR drop (1.52%), power (249.0 mW), the bench, coverage and the
mutation check pass. Each miss is a row of `signoff/pending` with its figure. Of the project's own checks, flat
timing fails with the same setup miss (-60.3 ps); the floorplan check, scan shift and reset simulations on the
routed netlists, the target checks and the clock report pass.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`), made on the commits that add them.
Sign-off figures come from `signoff run signoff/rob_slice.toml -j 4 --record` on run slice-4, repeated by run slice-5, and for the top from
`make signoff` in run top-21. Other top timing figures
are the flow's own estimates (ideal clocks up to placement, the built tree from the tree stage on, global-route
parasitics at global route), on the slice's views
and on SRAM views that exist at the typical corner only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Drain rate, steady state | 460 Gb/s | 460.8 Gb/s | testbench `test=workload` |
| Head beat to `drain_valid` | 7 cycles (13 pin to pin) | 13 cycles pin to pin | testbench `test=backpressure` |
| Setup, `rob_slice` | met at SS, 1111 ps | +38.8 ps at SS, every mode and corner | run slice-4, sign-off |
| Hold, `rob_slice` | met at SS, TT and FF | +0.9 ps | run slice-4, sign-off |
| Setup at SS, `tinsnips_rob` placed | WNS no worse than -55 ps at placement | -0.3 ps, TNS -0.6 ps, legal and stitched | run top-10 (`make tinsnips_rob-repair`) |
| Setup and hold, `tinsnips_rob` after its tree | met at SS, TT and FF | setup -43.9 ps, TNS -0.21 ns after useful skew; hold +10.7 ps (SS), +5.0 ps (FF) after 2,629 hold buffers | run top-20f (stages run by hand in a second build folder), flow estimate |
| Setup and hold, `tinsnips_rob` at global route | met at SS, TT and FF | after repair: setup -58.3 ps, TNS -2.3 ns; hold -7.4 ps (SS), -16.7 ps (FF), left to the ECO; no overflow | runs top-20f and top-21, flow estimate |
| Setup and hold, `tinsnips_rob` routed | met at SS, TT and FF | setup -59.4 ps, TNS -1.92 ns (150 of 29,220 endpoints); hold met at every corner; 2 slew misses at SS (323.7 ps at most) | run top-21, sign-off |
| Flat timing, both levels | met at SS and FF, both modes | setup -60.3 ps (func, SS, TNS -2.28 ns); hold +14.4 ps (SS), 0.0 ps (FF), both modes | run top-21, `make flat-timing` in `make signoff` |
| Clock skew at the top's port registers | 55.6 ps (sign-off's limit) | 89.6 ps at SS (11 of 1,117 registers over), 68.1 ps at TT, 55.6 ps at FF (1 over); clock slew 152.4 ps at TT against 60 ps on 87 pins | run top-21, sign-off |
| Cells, `rob_slice` | about 23,000 (synthesis may reach 69,000) | 11,963 synthesized (11,461 without buffers and ties), 19,026 routed with 2,159 taps | `make rob_slice-synth`, run slice-4 |
| Cells, `tinsnips_rob` | about 18,000 (synthesis may reach 54,000) | 60,952 synthesized (53,775 without buffers and ties), 64,377 after placement repair, 74,392 at global route | run top-21 |
| SLVT share | at most 32% of cells | 1.3% slice (212 of 16,862), 12.1% top (9,060 of 75,060) | run top-21, `make check-targets` in `make signoff` |
| Slice utilization | 52% at RTL freeze | 52.45% at the freeze (run slice-3), 51.66% on the second floorplan (cell and macro area over the 17,374 um2 core) | runs slice-3 and slice-4, sign-off |
| Outline | 2:1, channels at most 12 um | 580 x 290 um die, 100 x 180 um slices, 10 um channels | floorplan scripts, run top-10 |
| Keep-out | 30 x 30 um south-west, no cells, no M1 to M7 routing | blockages in place, no cell in it | `make check-floorplan` |
| Static IR drop | 1% slice, 2% top | 0.51% slice; top 1.52% (VDD), 1.49% (VSS) with the M7 straps at 5.4 um | run slice-4, run top-21, sign-off |
| Power | | 43.5 mW slice, 249.0 mW top | run slice-4, run top-21, sign-off |
| DRC, LVS, routing | sign-off | slice: DRC, LVS and routing pass, 0 router violations; top: the router's own count 237 after route and 751 after the ECO; sign-off's routing check 12 markers (7 shorts), DRC 1 marker, LVS 4 shorts, all but one routing marker at the output queue's return inputs | run slice-4, sign-off; run top-21, sign-off |

## What is closed and what is open

Closed:

* The RTL of every unit, with all 26 SRAMs behind wrappers, passes the eight runs of the self-checking testbench,
  with coverage of 1,054 of 1,054 lines and 291 of 293 branches at the top. The top's mutation check catches 30
  of 30 and 19 of 20 in control logic. The slice's catches 30 of 30 and 18 of 20 with its SRAM read-fault run.
  Coverage runs in CI at both levels. The RTL is frozen at `01dc191`.
* Both levels are synthesized at full size and placed on their floorplans, with scan flops and stitched chains,
  and both meet the placement bound of 55 ps.
* The slice goes through the whole flow to GDS: clock tree, hold repair at SS and FF, global and detailed route,
  a timing ECO on its own extraction, fill, and views for the top. Its full sign-off run on the second floorplan
  ends SIGNOFF PASS (run slice-4), with no slew misses left.
* The top's clock tree is designed rather than stock: large clock gates split per register cluster, a root buffer
  at the port feeding three trunks (north of the slices, west column, east column) that each get a tree inside
  their group and are brought to one arrival (from run top-19), delay chains that halve the leaves' spread, and
  the slices and SRAMs hung at the arrivals that balance them. From the tree on, the drain port's region is
  released and cells are kept off wires that would cross a slice, so the tree's legalization no longer spreads the output queue (runs top-11 and top-12,
  `runs/top_tree_legalization.rst`). Scan shift through all 12 chains passed on the top after the tree of run
  top-11, with the routed slice (`scripts/check_scan_shift tinsnips_rob`, 2,089 s), and through both chains of the
  routed slice of run slice-4 (`make gatesim-scan-slice GATESIM_SLICE_DB=build/rob_slice/final.odb`, 1,693 flops
  each).
* The top's global route finishes: 30 bounded rounds in 25 minutes leave 83 overflowing edges, at the return bus's
  taps on the south edge of slice 2 (run top-12).
* The project's own checks run and fail on their bad inputs: the floorplan and scan check (CI), scan shift through
  every chain of both placed levels (`make gatesim-scan-slice gatesim-scan`), the four-state reset simulation of
  the top (`make gatesim-reset`), flat timing and the targets that `signoff` does not judge (`mk/checks.mk`).
* The top reaches a final database and GDS, and `make signoff` runs end to end (run top-18): the slice's
  sign-off ends SIGNOFF PASS; scan shift through all 12 chains of the routed top with the routed slice, the reset
  simulation, the floorplan check and the clock report pass; the target checks pass on the routed levels (keep-out
  empty of cells and metal, pins on their edges, SLVT 8.4% at the top, IR sum 2.69% against 3%, drain latency 7
  cycles). The top's own sign-off ends SIGNOFF FAIL, and flat timing fails with the same slacks; each miss is a
  row of `signoff/pending`. The top's structure and crossings checks failed in that run for want of entries in its
  configuration, which now has them, and pass (run top-18b).
* The top on three clock trunks is detailed-routed in 63 minutes (seven passes, 1,365 markers) and repaired by the
  ECO on its own extraction: 319 slew and 33 hold buffers, 1,239 nets routed again, 13 router passes down to 102
  markers (run top-20). Its sign-off passes the logic checks (lock, size, design, structure, equiv, crossings,
  gatesim, rtl) and placement, grid, power, parasitics, corners, constrained, exceptions, sdc, macros and levels;
  its static IR drop is 1.52% against 2%. Scan shift through all 12 chains and the reset simulation pass on it.
* The return OR as a chain along the slices and useful skew (run top-21): no overflow at global route, 237 router
  markers after the route stage (run top-20: 1,365) and none left at slice 2's south edge; setup at sign-off
  -59.4 ps (run top-20: -137.5 ps), hold met at every corner, 2 slew misses (run top-20: 24).
* `make signoff` runs end to end on a clean checkout (run top-21, commit `60779d7`), with the slice's sign-off
  beside the top's stages: slice SIGNOFF PASS (28 passed), top SIGNOFF OPEN (23 passed, the rest pending), and
  the project's checks after them, all but flat timing passing.

Open:

* The top's routing at the output queue's return inputs: sign-off's routing check counts 12 markers (7 shorts), 11
  of them at x 422 to 425 um, y 40 to 42 um, where the route stage left 100 of its 237; DRC has 1 marker and LVS 4
  shorts there (run top-21).
* The ECO's hold buffers: the ECO of run top-21 put 51 hold buffers beside the completion input's pins, where the
  earlier stages' hold buffers already stood, and its router ended at 751 markers from the route stage's 237, 175
  of them in that pin strip. Sign-off's routing check counted none of its
  markers there. Hold at the completion inputs is to be mended before routing.
* The top's setup: -59.4 ps at SS (150 endpoints, TNS -1.92 ns), inside `u_alloc` from `tag_room` to `tag_room`
  (1,041 ps of logic with two buffers of fanout ten, and a launch clock that the skew step delayed by 42 ps for
  another path). The global route and ECO stages have no setup repair, because `repair_timing -max_iterations`
  bounds only the first of its phases and the second made WNS worse (runs top-13 and top-14).
* The top's clocks: port register skew 89.6 ps at SS against 55.6 ps (11 of 1,117 registers, worst the early
  `u_drain_out/read_select[6]`), and clock slew 152.4 ps at TT against 60 ps on 87 pins, worst
  `u_alloc/alloc_rsp_tag[4]` (run top-21, sign-off); run top-20 had 73.9 ps and 62.3 ps on 8 pins. The worst pin's leaf
  spans 173 um (a BUFx8 at x 120.5 um driving four port registers at the west edge) from the tree stage on; the
  tree stage's trunk split puts every sink north of the slices, the north-west corner's port registers too, on
  the north trunk. Putting those corners' sinks on the side trunks (trial top-21a, not kept) cut the leaves over 80 um from 9 to 4
  but left setup after the tree 17 ps worse; the other 86 pins have not been read.
* The top's slew: 2 pins over 320 ps at SS in `u_comp_in` (323.7 ps at most, run top-21).
* The top's figures are not yet recorded in `runs/signoff.csv` (sign-off's record check): `make signoff` runs
  without `--record`, and the top still misses routing, DRC and LVS.
* Not run: `make signoff` from an empty build folder. Runs top-18 and top-21 ran it on clean checkouts with the
  earlier runs' build folder; from an empty folder the slice takes about an hour and the top about four (run
  top-21's stages: tree 12 minutes, global route 16, route 64, ECO 60, at 8 and 14 threads).
* The top's size: 53,775 logic cells (60,952 with buffers and ties, `make tinsnips_rob-synth` on commit `a2ae4c0`, with the return OR's 1,536 two-input joins) against a ceiling of 54,000 (1.5 times the `cells` setting of 36,000). The sign-off size check passes on that netlist (`signoff run --only size`).

## Tools

The project needs, on the PATH: `signoff` (the sign-off command; only its SIGNOFF PASS signs a level off), `yosys`
with `read_slang`, `openroad`, `sta`, `verilator` 5, `klayout` (layout pictures) and GNU make. The flow reads the
ASAP7 platform in `$FLOW_HOME/platforms/asap7` where it lies. The protocol models need the Debian package `rumur`
and gcc (`make model`, outside CI).

## Test command

    make ci

`.ci/run` calls it. It runs the sign-off command's lock, design, bench and coverage checks on both levels, the
mutant check on the top (on one core: 2,233 s alone with `-j 1`, 37 minutes for all of `.ci/run`; since one CI run at six cores stopped when a bench run
failed to start with "Text file busy"), the flow through global placement of `rob_slice`, `signoff run --early` on
the placed slice and on the top's synthesized netlist, and the floorplan and scan check on the placed slice, which
must also fail on a damaged copy. It ends with a line `ci: N passed, N failed`.

## Building

| Command | Result |
|---|---|
| `make rob_slice-chains` | slice synthesized, floorplanned, grid, scan flops, placed, chains stitched (`build/rob_slice/`) |
| `make rob_slice-gds` | slice through repair, clock tree, global and detailed route, ECO, final database and GDS |
| `make rob_slice-abstract` | slice LEF and one Liberty view per corner from the routed slice, each in its own session |
| `make rob_slice-abstract-cts` | the same views from the slice after its clock tree, which the top is built against |
| `make tinsnips_rob-repair` | the top on the slice's views, placed, stitched and repaired |
| `make tinsnips_rob-gds` | the top's clock tree, routing, ECO, final database and GDS, on the routed slice's views |
| `make signoff` | both levels' full sign-off runs and the project's own checks (`OWN_CHECKS`: floorplan check, scan shift on the routed netlists, reset simulation on the synthesized ones, flat timing, target checks, clock report), the slice's sign-off beside the top's stages (`SLICE_JOBS`, 4 jobs), the first two checks beside the top's sign-off and the last three after it; a sign-off run counts as passed only on SIGNOFF PASS |
| `make clock-report` | insertion delay and skew at the port registers of each routed level, per corner, one session a corner (`clock-report-bad` for its bad inputs) |
| `make gatesim-scan gatesim-reset` | scan shift and four-state reset simulations, with `gatesim-bad` for their bad inputs |
| `make check-floorplan` | the floorplan and scan targets on both placed levels |
| `make model` | the two Murphi protocol models |

Each stage writes a database under `build/LEVEL/` and is redone only when the content of one of its inputs
changes. `THREADS` (default 8) pins the thread count.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural models of the kit SRAMs and register file |
| `tb/` | self-checking top-level testbench and reference model |
| `model/` | Murphi models of the protocol and of the pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library (`lib/`) and the settings and floorplan of each level |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `scripts/` | the floorplan and scan check, layout pictures, CI driver |
| `doc/` | plan (the specification), interface specification, design review table, integration notes |
| `runs/` | runs table, run records and layout pictures |
| `tests/cases/` | inputs written for the project's own checks |
