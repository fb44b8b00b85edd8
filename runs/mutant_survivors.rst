Mutant survivors of the function checks
=======================================

With the transfer tags (RTL of 6320737, bench of 0567670) the mutant check
passes with 26 of 30 mutants caught over all modules and 19 of 20 in control
logic (two more control mutants were proved equivalent), from
``signoff run signoff/sense.toml --only coverage,mutants -j 4`` on 27
December: lines 99.51%, branches 99.21%. Five mutants survive:

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - status
   * - 2, 9, 19 (all), 92 (control)
     - the survivors 2, 9, 18 and 91 of the table below, renumbered by the
       RTL change
     - as below
   * - 13 (all)
     - ``next_tag`` gives 101 instead of 100 after 010, in the whitening
       sender only (``sense_pkg.sv:46``)
     - The whitening tags run 001, 010, 101 and stay distinct and non-zero,
       and the ring side and the core only store and compare them, so the
       handshake takes the same steps after either reset. Only the one-hot
       property is lost, which matters when the bits of a changing tag are
       sampled in different cycles. A zero-delay simulation samples every
       bit on one edge, so no bench run can show it; a synchronizer model
       that skews the bits would be needed, and none was written.

Two survivors of the first run with the tags are now caught. Survivor 91 of
that run (bit 1 of ``u_ring.whiten_tag`` inverted, so the tag leaves ring
reset at 010 and the first whitening write after a ring reset takes 100
whatever the core returned last) fails ``reset_core_whiten``, whose first
cases hold a frame of the factor open across a ring reset after 1, 2 and 3
whitening writes: the write after the release ends while its factor is in
use. Survivor 97 below (``mix_valid`` of lane 1 without a reset) is caught
by the core reset sweeps.

In revision B's sign-off of the layout with the SRAM pin diodes (dfb4dee,
``signoff run signoff/sense_respin.toml``, 28 December) the check passes
with 26 of 30 and 18 of 20 (one more proved equivalent), and a sixth mutant
survives there: 98 (control), ``u_gather.g_lane[1].u_lane.mix_valid`` never
reset (``sense_mac_lane.sv:59`` of the patched copy), the mutant that the
core reset sweeps catch on the base. Why the sweeps of revision B's bench
runs miss it was not looked into, and no test was added for it.

The table below is the record of release 1.0.1's RTL (bench of 503827c).


The mutant check passes its bars with 27 of 30 mutants caught over all
modules and 18 of 20 in control logic (one more control mutant, number 104,
was proved equivalent and replaced). Five mutants survive. Each of them was
looked at for a behaviour of ``doc/interface.rst`` or ``doc/plan.rst`` that
it breaks, and none was found, so the bench is left as it is. Note that the
bench already has twelve runs, the most that sign-off allows, so a new test
would have had to go inside an existing run.

Each survivor was applied by hand to a copy of the RTL outside the
repository. Every bench run was then repeated on the copy and on the
unchanged RTL with a monitor that logs each change of the output ports
(``s_axis_tready``, ``m_axis_*``, ``ring_out_*``) at every ``clk`` and
``ring_clk`` edge. The logs of the mutated copies match those of the
unchanged RTL in all twelve runs. They also match in a random stress run of
six seeds, with frames of both configurations, partial columns, commits,
core resets, and whitening writes of changed values to configurations in
and out of use. The monitor and the stress run are not part of the bench.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - why no port shows it
   * - 2 (all)
     - ``whiten_held`` clears while the configuration is in use instead of
       once it is free (``sense_regs.sv:192``)
     - A held write is captured again every second cycle and goes to the
       gather up to one cycle later once its configuration is free. A write
       to a free configuration is repeated until the request falls. The ring
       side holds the data until the acknowledge returns, so every repeat
       writes the same word, and the acknowledge is unchanged. Only a
       configuration that is out of use for exactly one cycle would see a
       different outcome, and the interface gives no latency for a held write.
   * - 9 (all)
     - ``stage1`` of the whitening request synchronizer has no reset
       (``sense_sync.sv:14``)
     - A request that is high while the core is in reset is seen one core
       cycle earlier after ``rst_n`` rises. A request that falls in that
       cycle is captured and dropped. A request that falls one cycle later
       is written by the mutant and dropped by the unchanged RTL, but that
       race is a ring reset during a transfer, which the interface allows to
       end either way.
   * - 18 (all)
     - ``step[1]`` is set when the gather goes idle at the end of a period
       (``sense_gather.sv:329``)
     - Every group start clears ``step``, and while the gather is idle no
       bank read or lane op is issued, so the idle value is never used.
   * - 91 (control)
     - ``coil`` is not cleared at a group start (``sense_gather.sv:322``)
     - Each whitening segment ends on coil 7 and wraps to 0, so ``coil`` is
       already 0 at every group start (after both segments at R = 2).
   * - 97 (control)
     - ``mix_valid`` of lane 1 has no reset (``sense_mac_lane.sv:59``)
     - The core reset lasts whole ``clk`` cycles, and the edge after it is
       asserted loads the reset ``operand_valid`` before ``partial_valid``
       leaves reset. In ``test_mode`` a reset between two ``scan_clk`` edges
       can pass one extra accumulate, but every accumulation restarts on the
       first op of its block and the result pipeline is reset, so no sum
       that leaves the lanes is changed.

Results
-------

``signoff run signoff/sense.toml --only bench,coverage,mutants -j 6`` with
the bench of commit 503827c, which this record leaves unchanged, gives:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 110 s
   PASS  coverage     3 of 3 items passed, 112 s
   PASS  mutants      2 of 2 items passed, 361 s

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - lines, branches
     - 99.5%, 99.2%
   * - mutants caught, all
     - 27 of 30 (survivors 2, 9, 18)
   * - mutants caught, control
     - 18 of 20 (survivors 91, 97), one proved equivalent
   * - bench run time, twelve runs
     - 4.1 s

The hand-applied changes stand in for the ones that Yosys applies, and were
written to the survivor's description (a mux input bit for 18, the select of
the ``coil`` mux for 91, a flop clocked without its reset for 9 and 97).
The equivalence proofs of sign-off gave no verdict on these five within
their time limit.
