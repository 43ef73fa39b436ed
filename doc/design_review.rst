Tinsnips-ROB design review
==========================

Before design work, the plan was reviewed against the requirements alone by reviewers who had no part in it. They
worked concrete cases through it and reported the faults they could show, R1 to R11 in *Design review of the
architecture plan*. A second review of the plan then worked four further cases, S1 to S4. The plan was fixed for
every finding, and each fix is part of the specification.

Each row names what covers the finding. The testbench prints a named check with its result (``check R1``,
``check S1`` and so on) in the run given, and checks the drained beats against its reference model in every
run. R5, R10 and R11 are covered by flow runs and by the floorplan check ``scripts/check_floorplan``. A
row is closed when its check passes in a recorded run. No bench or flow run is recorded yet.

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
     - ``check R1``, ``test=apb``
   * - R2
     - Five 4-beat grants in five cycles make 20 link writes and 5 head fetches against 20 port cycles and
       one-entry buffers, so a write is lost and a tenant's order list is cut.
     - serious
     - ``alloc_ready`` is low for n-1 cycles after an n-beat request, and each link memory has a write queue that
       fetches read forward from. A full queue's oldest write goes ahead of the fetch. The depth is now 16 (S2).
     - ``check R2``, ``test=workload``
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
     - ``check R4``, ``test=backpressure``, and placement of the top with the return bus
   * - R5
     - Over a 42 um link memory in the 45 um north band only M6 is left, about 460 tracks, and the completion bus
       that passes to the slices further east has at least 533 wires.
     - serious
     - The link memories, pointers and arbiter go in the north-east corner, east of slice 3's write pins, and
       every slice takes its write pins on the west half of its north edge.
     - ``scripts/check_floorplan``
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
     - ``check R8``, ``test=backpressure``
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
     - First synthesis cell counts
   * - R11
     - Any M7 strap pitch under 30 um puts a strap over the 30 x 30 um keep-out, and the west column's followpins
       reach it.
     - minor
     - The keep-out gets placement and M1 to M7 routing blockages before the power grid is built.
     - Keep-out blockages before the power grid, checked by ``scripts/check_floorplan``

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
     - Received flags are kept per tag and beat (256 x 4) and cleared when the tag is granted again.
     - ``check S1``, ``test=errors``
   * - S2
     - When 16 tenants walk the slices in step, link-memory write conflicts with four-entry write queues cut the
       drain to about 263 Gb/s.
     - serious
     - Each link memory has a 16-entry write queue, and the free lists are per-slice bitmaps in flops, so the link
       memories carry only link writes and head fetches.
     - ``check S2``, ``test=ordering``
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
     - ``check S4``, ``test=resets``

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
   * - Our register count of the top comes to about 14,500 flops, 5,000 more than the count in R10, from the
       fixes of S1, S2 and S3.
     - The plan's top estimate is raised to 25,000 to 35,000 cells.
     - Open until the first synthesis.
   * - Hold across the slice edge at the fast corner and clock skew between the top's tree and the slices' trees
       were not part of the plan review. Sign-off times the top against the slice's Liberty, not flat.
     - Our flat timing script covers them.
     - Not yet run.
   * - The output queue depth was not reviewed in detail. The plan derives 8 from the ``drain_ready`` loop, which
       holds only if the arbiter spends a returned credit in the cycle it arrives.
     - ``rob_drain_arb`` counts a returned credit as available in that cycle. ``test=backpressure`` and the drain
       rate of ``test=workload`` cover the depth.
     - Not yet run.
   * - The ECC injection path was not reviewed.
     - ``test=errors`` covers it.
     - Not yet run.
