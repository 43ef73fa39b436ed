Mutants of the first passing testbench
======================================

Once all eight testbench runs passed on the RTL, we ran the sign-off command's mutation check on the top
(``signoff run signoff/tinsnips_rob.toml --only mutants -j 6``, 774 s). It drew 30 mutants over all modules and
20 more in control logic, and the check passed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 774 s

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Hung (counts as caught)
     - Survived
     - Bar
   * - all modules
     - 28
     - 0
     - 2
     - 26 of 30
   * - control logic
     - 15
     - 2
     - 3
     - 14 of 20

A survivor still gets a better test. Reading each one in the mutated netlist showed that three were narrower than
their one-line description:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Test now
   * - 9, ``rob_slice.sv`` line 209
     - A single error in word 0 of a beat in slice 3 is corrected but not flagged in ``ret_corrected``.
     - ``check ecc every slice`` (``test=errors``) injects single and double errors into beats of every slice.
       Fails on the mutant: ``ECC_CORRECTED`` reads 4 instead of 5 after the fourth single error.
   * - 28, ``rob_decoder.sv`` line 22
     - Tag 58 counts as live for completions one cycle early, so a beat that arrives with the answer that grants
       the tag is accepted.
     - ``check every tag in the grant cycle`` (``test=errors``) sends a stray beat in the answer cycle of every
       tag value. Fails on the mutant: the stray beat for tag 58 is drained as data.
   * - 93, ``rob_alloc.sv`` line 559
     - ``CAP[9]`` does not store a write, while admission still uses the written value.
     - ``check cap write and read back`` (``test=apb``) writes and reads back every cap and sends requests at and
       one beat over it. Fails on the mutant: ``CAP[9]`` reads 0x400.
   * - 91, ``rob_comp_in.sv`` line 111
     - The received flags reset to ones instead of zeros.
     - None possible. A grant clears a tag's flags before the tag can be live, and a beat for a free tag is
       dropped before the duplicate test, so the reset value never reaches an output.
   * - 99, ``rob_link.sv`` line 142
     - The OR carried into tenant 11's step of the append select loop is stuck at 0.
     - None possible. That value is used only when tenant 11 is selected, and the select has at most one bit set,
       so it is always 0 there. ``check four-beat append`` (``test=ordering``) was added for the append cases
       around it, and fails on a planted change that drops a link write.

Each new check was seen to fail on its mutant, built from the mutation run's netlist with ``+signoff_mutant=N``,
and to pass on the clean RTL. With the new checks the eight runs took 21.5 to 29.1 s together, depending on the
machine's load. The mutation check now runs in CI with the bench; its first CI run (before the new checks landed)
took 874 s on 6 cores and passed with the same survivors.

Not run: a second draw of mutants (``--seed``), and coverage, which joins CI at RTL freeze.

Survivor of the draw after the output queue change
--------------------------------------------------

The mutation check on the RTL with the output queue written on every return (CI, ``signoff run
signoff/tinsnips_rob.toml --only mutants``) caught 30 of 30 and 19 of 20 in control logic. Its one survivor was
read in the mutated netlist:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Test now
   * - 98, ``rob_link.sv`` line 140
     - The OR carried into tenant 11's step of the select loop for ``append_long`` is stuck at 0, so with tenant 11
       selected ``append_long`` is taken from ``long_list[11]`` alone.
     - None possible. The value differs only when ``append_select`` has bit 11 and a lower bit set together, but
       reset clears it and it is loaded only with zero or ``request_select``, which is zero or
       ``1 << alloc_tenant``, so at most one bit is ever set (the RTL assertion ``append_select_matches``). The
       mutant passed all eight runs again when they were repeated on the mutation bench with ``+test=NAME
       +signoff_mutant=98``.

Before the first reset ``append_long`` reaches only the link write queue, whose valid bits reset, and the link
memories behind it. That no link memory word written before reset is read afterwards rests on reading the design;
no check of it was run. The tool's own equivalence proof for this mutant ended undecided, so it stays a survivor
in any draw that picks it.
