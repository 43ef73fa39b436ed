Tinsnips-ROB design review
==========================

Before design work, the plan was reviewed against the requirements alone by reviewers who had no part in it. They
worked concrete cases through it and reported the faults they could show, R1 to R11 in *Design review of the
architecture plan*. A second review of the plan then worked four further cases, S1 to S4. The plan was fixed for
every finding, and each fix is part of the specification.

Each row names what covers the finding. The testbench prints a named check with its result (``check R1``,
``check S1`` and so on) in the run given, and checks the drained beats against its reference model in every
run. R5, R10 and R11 are covered by flow runs and by the floorplan check ``scripts/check_floorplan``. A
row is closed when its check passes in a recorded run.

Every named check below passes in ``signoff run signoff/tinsnips_rob.toml --only design,bench``, in which all
eight runs (``test=workload``, ``test=random`` with seeds 1 and 2, ``test=errors``, ``test=resets``,
``test=apb``, ``test=backpressure`` and ``test=ordering``) printed ``BENCH PASS``. That run has no record in
``runs/`` yet. R5 is not a function of the ports, and ``test=ordering`` says so in its log. No run of the
floorplan check, of sign-off's size check or of the routed top is recorded yet, so R5, R10, R11 and the routing
part of R4 stay open.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With reserves A = 4 and B = 0, B takes the other 255 tags while A holds one 4-beat request, and once A's
       beats drain its second one-beat request within the reserve finds no tag.
     - serious
     - The unused reserve is counted as reserve minus tags held, and the free tags are kept at least equal to its
       sum. A write that raises a reserve is refused unless the free tags cover the rise.
     - ``check R1 case 1`` and ``check R1 case 2``, ``test=apb``
   * - R2
     - Five 4-beat grants in five cycles make 20 link writes and 5 head fetches against 20 port cycles and
       one-entry buffers, so a write is lost and a tenant's order list is cut.
     - serious
     - ``alloc_ready`` is low for n-1 cycles after an n-beat request, and each link memory has a write queue that
       fetches read forward from. A full queue's oldest write goes ahead of the fetch. The depth is now 16 (S2).
     - ``check R2``, ``test=ordering``
   * - R3
     - A slot appended in the cycle its predecessor's entry is fetched as the next head is never read again, so
       the tenant's list ends there and its later slots are never released.
     - serious
     - An appended slot that lands at position 0, 1 or 2 of its list is loaded straight into the head registers,
       and the load wins over the fetch result.
     - ``check R3``, ``test=ordering``
   * - R4
     - Four 515-wire return buses need 2,060 tracks at the east end of slice 3, against about 1,319 usable tracks
       in a 30 um band.
     - serious
     - A slice drives ``ret_data`` to zero when idle, and the top ORs the buses into one 515-wire bus along the
       south band.
     - ``check R4``, ``test=backpressure``. Routing of the top with the return bus is not yet run.
   * - R5
     - Over a 42 um link memory in the 45 um north band only M6 is left, about 460 tracks, and the completion bus
       that passes to the slices further east has at least 533 wires.
     - serious
     - The link memories go in the north-east corner, east of slice 3, with the pointers and arbiter next to
       them. The first floorplan kept them in the north band, east of slice 3's write pins, and so put every
       slice's write pins on the west half of its north edge. The floorplan after run top-7 moves the memories
       into the east column, and the write pins spread over the slice's central column (see the row on global
       routing below).
     - ``scripts/check_floorplan`` (``make check-floorplan``), not yet run on the top
   * - R6
     - After a reset of ``pclk`` alone an APB-side copy of the reserves returns to defaults while the core keeps
       128 for A and B, and a write of 128 for C passes the APB-side sum and breaks the core's.
     - serious
     - Reserves, caps and counters live only in ``clk`` and are reached through the handshake. A core reset returns
       them to defaults, and an APB reset touches only the APB interface.
     - ``check R6``, ``test=apb``
   * - R7
     - After a core reset, tag 5 is granted to tenant B while A's host read for tag 5 is outstanding, and A's late
       beat is accepted as B's data.
     - serious
     - After a core reset the allocator grants no tag and every completion is dropped for a quiet period. Its
       length is in ``QUIET_LENGTH`` in the APB domain, and ``CONTROL.QUIET_END`` ends it early.
     - ``check R7``, ``test=resets``
   * - R8
     - With slice 0's staging queue full, a write that goes to slice 1 still blocks a read of slice 0 under a rule
       that yields on a full queue.
     - minor
     - A read is held back only when the queue is full and a write reaches the same slice in the same cycle. The
       completion path from slot resolution is one register longer than the read path, so the arbiter sees that
       write in a register.
     - ``check R8``, ``check R8 at a staging depth of 3`` and ``check R8 yield``, ``test=backpressure``
   * - R9
     - Tenant T is 4 slots below its cap with ``alloc_room[T]`` high, the DMA engine sends two requests in a row on
       that value, and the second is refused.
     - minor
     - ``alloc_room`` counts every request already taken and is specified as advisory, with this case stated.
     - ``check R9``, ``test=ordering``
   * - R10
     - A count of about 9,600 flops puts the top at 20,000 to 24,000 cells against an estimate of 18,000, and the
       ``cells`` setting was read as 1.5 times the estimate.
     - minor
     - The plan states that the setting is twice the estimate and that sign-off lets synthesis reach 1.5 times the
       setting. The planned sizes are corrected from the first synthesis.
     - ``make tinsnips_rob-synth`` (52,709 cells, 13,260 flops). Sign-off's size check is not yet run.
   * - R11
     - Any M7 strap pitch under 30 um puts a strap over the 30 x 30 um keep-out, and the west column's followpins
       reach it.
     - minor
     - The keep-out gets placement and M1 to M7 routing blockages before the power grid is built.
     - Keep-out blockages before the power grid, checked by ``scripts/check_floorplan``, not yet run on the top

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A duplicate of a beat that has already drained, for a tag that is still live, is written into the beat's
       old slot, which may already belong to another tenant.
     - serious
     - Received flags are kept per tag and beat (256 x 4) and cleared when the tag is granted again. Since the
       slot index became the tag, a drained slot stays unused until its tag is granted again, so the duplicate
       can no longer reach another tenant's slot. The flags still drop it, because it would otherwise mark the
       drained slot ready ahead of the tag's next request.
     - ``check S1``, ``check drop duplicate`` and ``check late duplicate of a freed tag``, ``test=errors``
   * - S2
     - When 16 tenants walk the slices in step, link-memory write conflicts with four-entry write queues cut the
       drain to about 263 Gb/s.
     - serious
     - Each link memory has a 16-entry write queue, and the free lists moved out of the link memories, first into
       per-slice bitmaps in flops and then away altogether when the slot index became the tag. The link memories
       carry only link writes and head fetches.
     - ``check S2``, ``test=ordering``, which requires at least 0.95 beats per cycle and measured 1.000
   * - S3
     - With one-ahead links, the next fetch address comes straight from the SRAM output of the last fetch, so a
       single tenant drains at half rate.
     - serious
     - A link entry names the slot two ahead, and each tenant has three head registers, so each fetch has two
       cycles.
     - ``check S3``, ``test=ordering``
   * - S4
     - If an APB reset returned ``QUIET_LENGTH`` to a short value, the next core reset would end its quiet period
       while late completions for reissued tags can still arrive, and nothing would show it.
     - serious
     - ``presetn`` sets ``QUIET_LENGTH`` to its maximum, which must cover the host's completion timeout, and
       software writes it again after an APB reset.
     - ``check S4``, ``check quiet length rewritten`` and ``check quiet restart on APB reset``, ``test=resets``

Findings of our own work
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Finding
     - Action
     - Status
   * - The kit's behavioural SRAM models OR the write data into the stored word instead of replacing it, and the
       kit's ``fakeregfile_128x64`` model has the ports of a single-port RAM. Found by reading the models.
     - Simulations use models of our own in ``models/``, which replace the word on a write and have the LEF's
       ports.
     - Done.
   * - The SRAM Liberty views are typical only (0.70 V, 25 C), so timing through the SRAMs at the slow and fast
       corners is an estimate.
     - The constraints derate the SRAM arcs by 10% instead of 5%.
     - Open. No slow or fast view exists.
   * - The first synthesis of the top (``make tinsnips_rob-synth``) gives 52,709 cells with buffers and ties aside
       (59,953 in all) and 13,260 flops. The plan's estimate was 18,000, later raised to 25,000 to 35,000, and the
       ceiling is 54,000 (1.5 times the ``cells`` setting of 36,000). The estimate left out the second-review fixes
       and the ordering core's per-tenant state, and ``rob_link``, ``rob_alloc`` and ``rob_drain_arb`` alone hold
       32,491 cells.
     - The plan's sizes are corrected from the synthesis. The setting is the specification's and is not raised,
       so the ordering core has about 1,300 cells of room.
     - Open. Sign-off's size check is not yet run, and the margin is small.
   * - After the second review the slot index was made equal to the tag in every slice. A tag holds at most one
       slot per slice, so no two live requests meet on a slot. This removed the free-slot bitmaps, shortened the
       link entries to {tag, last} and changed the failing case of S1.
     - The plan gives the argument, and S1 and S2 above are updated.
     - Open. This change of the architecture has not had a review of its own.
   * - The output queue depth of 8 holds only if the arbiter spends a returned credit in the cycle it arrives.
       ``credit_return`` is registered in ``rob_drain_out`` on the take, and one more register anywhere in the loop
       gives 8 beats in 9 cycles (410 Gb/s).
     - ``rob_drain_arb`` counts ``credit_return`` as an available credit in that same cycle, as a gate on the
       round-robin result.
     - Closed. ``check workload rate`` (460.8 Gb/s, 1.0000 beats per cycle) in ``test=workload``, and ``check long
       stalls`` and ``check drain_ready patterns`` (0 gaps) in ``test=backpressure``.
   * - The allocator's register port answered in one ``clk`` cycle: address decode, the addressed tenant's counts,
       the reserve check against the counts after that cycle's release and grant, and the count update. This was
       the deepest logic path of the top.
     - ``rob_alloc`` now works an access out over two cycles and registers its answer, and ``rob_apb_core_regs``
       waits two more ``clk`` cycles for it before the acknowledge. The first cycle compares the write against
       every step that the release and grant can still make, and the second only picks a result. An assertion in
       ``rob_alloc`` compares the pick with a one-cycle reference in every simulation. The APB port sees a longer
       wait, which the interface specification allows.
     - Changed in the RTL. The timing of the new path after placement is not yet recorded.
   * - ``ECC_INJECT`` reaches only data bits 0 and 1 of word 0. A single error is injected only at bit 0 and a
       double error only at bits 0 and 1, so the decoder's correction of every other position of the 576-bit stored
       word (check bits included) and every other double error are reached by no test through the ports.
     - None in the RTL, because the injection is the specification's register. ``check ecc single`` and ``check ecc
       double`` in ``test=errors`` cover the path from the register to ``drain_data``, ``drain_poison`` and the
       counters. The slice's SRAM models have a read fault map, off unless ``+fakeram_read_faults`` is given, which
       the slice bench's ``test=sram_faults`` run turns on (see the mutation row below).
     - Closed for single errors. All 576 bit positions get a single error in ``test=sram_faults``. Double errors
       are reached at about 15 of the roughly 2,556 pairs of each word, and never as two data bits alone in one
       word, because every data macro inverts the same bits.
   * - Hold across the slice edge at the fast corner and clock skew between the top's tree and the slices' trees
       were not part of the plan review. Sign-off times the top against the slice's Liberty, not flat.
     - Our flat timing script covers them.
     - Not yet run.
   * - The protocol models pick the lowest free slot instead of the tag's index, and the pipeline model is cut to
       at most two tenants with queues of one or two entries. It also makes one link write that ``rob_link`` skips
       (an appended slot at position 2 with no release), whose entry is never read.
     - The plan lists what each model leaves out, in Protocol models.
     - Open for what the models leave out. ``make model`` and ``make model-faults`` pass (*Tinsnips-ROB plan*,
       Protocol models).
   * - The pipeline protocol model found a duplicate beat one cycle behind the first accepted. With the received
       flag set in the resolve stage, the second copy read the flag before the first had set it, and both were
       written, the second possibly into a slot that had already drained.
     - The resolve stage also compares each beat with the one that set a flag in the cycle before
       (``rob_comp_in``). The interface specification states that a copy in the next cycle is dropped.
     - Closed. ``check drop duplicate`` (``test=errors``) sends two duplicates one cycle behind their first copies
       and expects both counted in ``DROP_DUPLICATE`` and the first copies' data drained. It fails on a copy of
       ``rob_comp_in`` without the compare (the duplicates' data drains, and ``DROP_DUPLICATE`` reads 2 instead of
       4). A copy two cycles behind finds the flag set, as the later duplicates of the same check do.
   * - The message protocol model found that a tag returned to the counts after its request's last slot lets a
       reserve increase through with no tag free. In between, the tenant seems to hold a tag and no slot, so
       raising its reserve by one seems to add no unused reserve, and a later request within the new reserve
       finds no tag.
     - The last slot of a request and its tag return to the counts in the same cycle, as the interface
       specification states. The RTL keeps this. A release is one drain grant register with its tenant, last flag
       and tag, and ``rob_alloc`` registers it once and updates slots, tags and free tags from that register on
       the same edge.
     - Closed. ``check tag leaves with its last slot`` (``test=apb``) reads ``USAGE[5]`` at 24 offsets from the
       completion of a one-beat request, and every ``USAGE`` read of the bench must give G <= S <= 4G. On a copy
       of ``rob_alloc`` that returns the slot a cycle after the tag, the check fails with ``USAGE[5]`` at 1 slot
       and 0 tags. A copy that returns the tag a cycle after the slot stops the run earlier, in ``check R1 case
       1``, at the assertion ``tags_within_slots`` of ``rob_alloc``. With assertions switched off
       (``+verilator+noassert``) that copy reaches the check, which fails with 0 slots and 1 tag.
   * - The link write queue's full state was reached by no test. It needs sixteen pushes into one link memory
       while fetches hold its port.
     - ``check link write queue full`` (``test=ordering``) has 16 tenants with 15-slot lists append in the cycle
       they are released, so for a whole rotation every link write and every head fetch fall in one memory. With
       the appends in step the queue fills to 16 entries, and with each append a cycle late the last push of a
       rotation meets the first pop of the next.
     - Closed for the full state, which sign-off's coverage check reaches. On a copy of ``rob_link`` with 8-entry
       queues and no fetch mask the run stops in this check at the assertion ``fetch_only_when_queue_open``. With
       assertions switched off the check fails, because a lost link write drains a beat of tenant 7 with another
       beat's data and 23 beats are never drained. Open for the fetch mask: a copy with 16-entry queues and no
       fetch mask passes the check and the rest of ``test=ordering``, so no test yet needs a fetch held back from
       a full queue.
   * - A copy of ``rob_apb_regs`` without its ``ACCESS_WAIT_IDLE`` state passes every check of the bench,
       back-to-back transfers included, and fails only at its own assertion ``request_waits_for_idle`` in ``check
       back-to-back transfers``. With assertions switched off all of ``test=apb`` passes on it. At 900 MHz the core
       drops its acknowledge within a few ``clk`` cycles of the request falling, so the synchronized acknowledge
       is low again by the ``pclk`` edge after a chained request starts, and the wait for it never takes a stale
       one.
     - None in the RTL, since the state costs nothing and guards a slower ``clk``. ``check back-to-back
       transfers`` (``test=apb``) drives the state's exit. On a copy that leaves the state only when the
       acknowledge is seen high, the chained transfers get no ``apb_pready`` within 300 ``pclk`` cycles and the
       check fails.
     - Open. The state's hold branch is one of the two branches that coverage does not reach.
   * - The ``scan_mode`` arm of ``rob_reset_sync`` is reached by no run of the bench, because ``scan_mode`` is held
       low in functional mode.
     - None in the bench. The scan shift simulation is where ``scan_mode`` is driven.
     - Open. With it and the hold branch above, sign-off's coverage check gives the top 100% of 1,054 lines and
       99.3% of 293 branches (291), and the slice 100% of 68 lines and 22 branches, in ``signoff run
       signoff/tinsnips_rob.toml --only lock,design,bench,coverage,mutants -j 4`` and the same for
       ``signoff/rob_slice.toml``.
   * - Two mutants of the top's control-logic draw survived the testbench (18 of 20 caught). Mutant 91 inverts the
       reset condition of the received flags of tag 176 in ``rob_comp_in``, so out of reset they are cleared in
       every cycle and a flag holds for one cycle only. A duplicate of a tag 176 beat sent three or more cycles
       after its first copy is then written again, and no check sent one to that tag. Mutant 99 (98 since the drain
       port's control fields were given a reset) zeroes, in the one-hot pick of tenant 11, the part of ``append_long`` built up from tenants 0 to 10 in ``rob_link``.
     - ``check duplicate on every tag`` (``test=errors``) takes 256 4-beat requests, sends beats 0 to 2 of every
       tag, then a duplicate of each with other data while beat 3 is held, and expects 768 more in
       ``DROP_DUPLICATE`` and the first copies drained. Mutant 99 gets no test. ``append_select`` is a register,
       reset to zero and loaded with the registered one-hot tenant select or zero, so the part it drops is zero in
       every reachable state and no input can show it.
     - Mutant 91 is caught. The new check fails on it because tag 176 drains the duplicates' data and
       ``DROP_DUPLICATE`` is 3 short. In ``signoff run signoff/tinsnips_rob.toml --only
       lock,design,bench,coverage,mutants -j 4`` the control draw now gives 19 of 20 and the full draw 30 of 30,
       and the eight runs take 31.8 s. Mutant 98 stays a survivor, because the proof that would replace it does
       not finish on the top.
   * - The slice's mutation check fails. ``signoff run signoff/rob_slice.toml --only
       lock,design,bench,coverage,mutants -j 4`` catches 24 of 30 in the draw over all modules (26 needed) and 18
       of 20 in control logic. Six survivors are in ``rob_secded_decode``: two column codes of word 0 changed to
       codes of even weight, bit 4 of word 3's syndrome inverted in its column compares, the one-bit test of word
       3's check error stuck at 1, and the error flags of data bit 10 of word 5 and bit 43 of word 6 stuck at 0.
       Each changes an output only for a syndrome other than 0x07 (``ECC_INJECT`` 1, data bit 0 of word 0) and
       0x0C (``ECC_INJECT`` 2, bits 0 and 1). The two control survivors are mutant 99, which makes every read
       cycle also a write (``sram_write`` stuck high), and mutant 104, which takes ``write_valid`` and
       ``read_valid`` out of reset.
     - None, and no test through the ports of the slice or of the top can catch them. ``wr_flip``, which carries
       ``ECC_INJECT``, is the only way an error reaches a stored word, so the other syndromes never occur.
       Mutant 99 overwrites a slot right after its only read, and the slot is written again before its tag's
       next read. Mutant 104 lets a write or read that was in flight act in the first cycle of a core reset. The
       read returns nothing, because the read pipeline is held in reset, and the slot that was written is written
       again before it is next read.
     - Closed for the draw over all modules. ``check sram faults`` (``test=sram_faults``, a run of the slice's
       bench with ``+fakeram_read_faults``) turns on a read fault map in the ``fakeram_256x128`` and
       ``fakeram_256x64`` models, which inverts a fixed set of stored bits chosen by the slot index, and drains one
       4-beat request on each of the 256 tags. ``ECC_CORRECTED`` and ``ECC_UNCORRECTABLE`` are checked at 288 and
       736. In ``signoff run signoff/rob_slice.toml --only lock,design,bench,coverage,mutants -j 4`` the new run
       catches all six decoder survivors: 30 of 30 over all modules (24 before), 18 of 20 in control logic
       (mutants 99 and 104 survive, for the reasons given), and the eight runs take 31.1 s. A deliberately wrong
       expectation in the new test (a lone double error expected corrected) failed the bench. The bench keeps its
       own copy of the fault map, so a disagreement with the models fails the run, but the same wrong change to
       both would not. The top's bench runs do not include the new run.
   * - The slice of run slice-2 missed hold by 18.5 ps at sign-off, in both modes and at every corner. The flow
       repaired hold at SS only, with 10 ps of margin that routing used up, and nothing looked at FF.
     - The stages from the clock tree on load FF beside SS, so hold is repaired at both. A timing ECO stage after
       routing reads its own extraction at both corners and repairs what is missed.
     - Closed for the slice. In run slice-3 sign-off's slack check passed, hold +4.3 ps before the ECO.
   * - Sign-off found corner spacing, end-of-line and via enclosure errors all over the routed slice, though the
       router had ended clean. The ECO stage extracted parasitics and then saved the database, and extraction
       drops the router's patches.
     - The ECO extracts in an OpenROAD session of its own and reads only the SPEF, and the database is saved before
       any extraction.
     - Closed by the sign-off run of slice-3 (``routing``, ``drc``, ``lvs``).
   * - Repairing the routed slice's hold from +4.5 ps to its 10 ps margin changed 611 nets, and the incremental
       route then kept 196 violations in the write pins' corner of the north edge.
     - The ECO inserts hold buffers only where hold is missed. An ECO for slew alone (18 nets) still left 105
       violations there, so the slice keeps its clean route (``flow/rob_slice/eco.tcl``).
     - Open. The slice's 29 to 44 slew misses stand in ``signoff/pending``.
   * - Sign-off's gate-level check failed every run on the slice's netlists. The testbench held both resets low
       from time zero, so the reset synchronizers, which the slice's gate runs simulate as RTL in the top, never
       saw a falling edge, and with random start values the core came out of reset at once.
     - Both resets start high in the testbench and fall at time zero.
     - Closed by the sign-off run of slice-3 (``gatesim``).
   * - The four-state reset simulation found ``drain_tenant``, ``drain_last`` and ``drain_poison`` unknown after
       reset, since the drain port register had no reset and waits for its first beat.
     - The three control fields of the drain port register are reset. The data stays on the gated clock.
     - Closed. ``make gatesim-reset`` passes on the synthesized top, and ``make gatesim-reset-bad`` fails on a copy
       whose ``drain_valid`` register loses its reset.
   * - The top's clock tree put the four slices and all 77 clock gates on one macro tree, balanced the registers to
       the slices' insertion delay, and left the clock gates about 600 ps ahead of the registers behind them
       (run top-4, setup -403 ps after the tree).
     - The 12 gates of more than 20 registers are split into 300 copies, one per register cluster, and the tree is
       built over registers and gates alone with the slices' insertion delay ignored. The buffers that the tree
       builder puts behind each gate are then removed, so that each gate drives its cluster like a leaf buffer.
       The slices get a tree of their own from the clock port, padded to the mean register arrival less their
       insertion delay, and each SRAM a buffer fed from the tree net nearest the mean register arrival
       (``flow/tinsnips_rob/cts.tcl``).
     - Open. In run top-7 the slices' pins arrived within 23 ps of their target and the SRAMs within 30 ps, and
       hold was repaired at SS and FF (8,385 buffers). Setup after the tree is -186.7 ps, TNS -87.6 ns, led by
       ``drain_ready`` into the entry gates' enables, and the top's setup repair is left out, since its timer
       updates did not finish a report interval in 55 minutes (``runs/top_clock_tree.rst``).
   * - Global routing of the top in run top-7 did not finish in 110 minutes. A probe without repair rounds found
       287,418 overflowing tracks, 5,382 of the 15,147 congested cells at the slices' north edges, where the 522
       shared write wires turn down into pins packed at one per 1.3 M5 tracks in 32 um of each edge, and about
       6,700 in the 30 um south band, where the return buses and the output queue's 3,626 entry registers meet.
       The netlist ORs the four return buses in one gate per bit, so the placer decides how far each runs alone.
     - The slice's write pins stand two M5 tracks apart over its whole central column (27 to 78 um), with the
       link memories moved from the north band into a new east column, so no pin needs to stay in the edge's
       west half. The die grows to 580 x 290 um: a 50 um south band, which holds four separate return buses, a
       60 um north band, a 55 um west column and a 95 um east column for the output queue, the drain port and
       the link memories. The floorplan check now refuses a slice pin above a data SRAM instead of one east of
       the edge's middle.
     - Open. On the stitched placement the router's first pattern overflowed by 303,732 tracks on the new die
       alone, and by 41,684 after the tree with a buffer beside every slice bus pin. Global routing of run top-8
       still did not finish in two hours (``runs/top_second_floorplan.rst``).
   * - After the top's tree the registers' arrivals spread over about 270 ps, late in the drain port's corner
       and early near the clock port, and a path from ``credit_return`` (602 ps) to ``u_link`` (392 ps) missed
       setup by 185 ps in run top-7.
     - A chain of delay buffers between each early leaf net and its registers brings them to the arrival that
       nine leaves in ten reach (``balance_leaves`` in ``flow/tinsnips_rob/cts.tcl``).
     - Open. In run top-8 the leaves' spread fell from 234 to 122 ps with 1,568 buffers and TNS after the tree
       from -86.4 to -63.0 ns, but the worst path, from ``drain_ready`` into the entry gates' enables, got worse
       (-214.2 ps), and the top is not yet routed (``runs/top_second_floorplan.rst``).
   * - In run top-8 the worst path after the tree (-214.2 ps) ran from ``drain_ready``, 500 ps into the cycle,
       through 214 ps of wire into the enables of the output queue's entry gates, which are clocked about 100 ps
       before the registers. The queue's entries had been placed partly in the channel west of slice 3, and the
       router's first pattern ran 11,709 overflowing tracks straight over the slices, where no horizontal layer is
       free.
     - The entries take every returned beat under the write pointer, so their gates no longer see
       ``drain_ready`` (an RTL change after the freeze, for this report). All of ``rob_drain_out`` except the OR
       of the return buses is held to the south-east region; the channels get soft placement blockages; and a
       cell that a stage adds inside a region joins the region's group before legalization, since the detailed
       placer had pushed every tree, gate-copy and hold buffer of the region to its edge in run top-9.
     - Open. The bench, coverage and mutant checks pass on the change. Runs top-9 and top-10 are recorded in
       ``runs/top_output_queue_corner.rst``.
   * - The return OR. Synthesis made the OR of the four return buses 512 four-input gates, and placement put them
       together south of slice 2 (x 300 to 360 um), where each bit's four inputs met. Every overflowing edge of
       run top-19g's global route (190 in all) and 1,295 of the 1,365 router markers of run top-20 lay there, and
       after run top-20's ECO all 102 left did.
     - The buses are ORed one slice at a time from west to east, each join a kept module (``rob_or_join``), so
       that each bit runs once along the band under the slices (an RTL change after the freeze, for these
       reports). Kept wires alone did not hold the chain, since ABC drove the second join from three slices' bits.
     - Open. The bench passes on the change, and the top's global route after it has no overflow (run top-20c,
       ``runs/top_route.rst``). The top is not yet routed on it.
