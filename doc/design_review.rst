Design review
=============

Each finding below gives a failing case, its severity, the fix in the design,
and the test or run that covers it, with that test's or run's result. Rows R1
to R9 are the findings of the plan's design review, rows C1 to C6 come from a
second reading of the plan against the requirements, and rows D1 to D5 from the
review of the plan for release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by, and its result
   * - R1
     - Round half up reads only the guard bit, so synthesis removes the bits
       below it, and round half to even would need about 18 new gates a part.
     - high
     - The rounding stage registers the guard, the kept LSB and a sticky bit
       (OR of X[20:0]) for each part, and the sticky registers are kept by
       attribute. The decision is the guard register's net alone.
     - bench runs ``ties`` (exact ties of both signs on both parts) and
       ``fullscale``, passed in the full sign-off run of commit 5a13b4f;
       ``make check-floorplan`` on the placed design of commit 7937f06
       counts 8 of 8 guard and 8 of 8 sticky registers
   * - R2
     - The reserved status bits have constant inputs, so synthesis removes
       them, and the respin would need four new flops in two domains. An
       unqualified pivot test would fire on idle cycles.
     - high
     - The solver registers a strobed ``pivot_fault`` pulse, kept by
       attribute. The core hold bit, the ring mirror bit and the clear-mask
       bit of ``STATUS[1]`` are kept flops that read as zero.
     - bench run ``pivot_fault`` (zero pixels, reserved bit reads 0 and
       ignores a write of 1), passed at 5a13b4f; ``make check-floorplan``
       counts the pulse, hold, mirror and clear-mask registers (one each)
       at 7937f06
   * - R3
     - In shift mode a 0 shifted into a reset synchronizer's last stage
       resets its whole domain, and the chains lose their data.
     - high
     - Each reset synchronizer passes its pin straight through in
       ``test_mode``.
     - ``make check-scan``, the scan shift simulation through all eight
       chains with random data, passed on the final database of commit
       5a13b4f (8 chains, 1,067 shift cycles) once the trace passed the scan
       output gates (commit 66b2c03)
   * - R4
     - A change of acceleration or coil configuration applied at one cycle
       corrupts groups of a neighbouring column in flight.
     - high
     - Each column carries a tag latched at its first beat, and every unit
       uses only the tag. Whitening writes to a configuration in use are
       held back.
     - bench runs ``frame_change`` and ``whiten_in_use``, passed at 5a13b4f
   * - R5
     - A core reset alone leaves the core on default settings while the ring
       side keeps the programmed ones, and a reset during a whitening write
       can move a macro input inside its setup window.
     - medium
     - The core fetches the committed set after its reset. SRAM-driving flops
       take the reset synchronously.
     - bench runs ``resets_core`` and ``resets_sweep``, passed at 5a13b4f
   * - R6
     - A 16 by 16 complex product needs 33 bits, so a Gram diagonal of eight
       coils at -1-j plus the weight overflows the planned width.
     - low
     - Every complex product part carries one extra bit, and the diagonal one
       more for the weight.
     - bench run ``fullscale``, passed at 5a13b4f
   * - R7
     - The north row with halos and the pin gap needs about 2,743 um against
       a 2,620 um core.
     - high
     - No side halos between macros in a row, aspect 1.9 to 2.2, and the
       whitening macro moves to the west island if the row does not fit.
     - ``make check-floorplan``: the row fits at a core width of 2819 um with
       the whitening macro at its east end
   * - R8
     - With the island in the center, the lanes, solver and output fall in a
       region at 78% utilization after scan and repair.
     - medium
     - The island moves west against the loader, and the arithmetic spreads
       over the east halves of both bands.
     - global route: no overflow at 5a13b4f, after the island became one
       column (two pairs side by side made a 1,574 um wall that nets and
       clock buffers routed round, ``runs/runs.rst``); sign-off setup in
       ``func`` +0.084 ns at the slow corner
   * - R9
     - Placement adds about 3,500 cells (hold buffers on SRAM inputs,
       fanout-8 trees, spare cells) that the estimate left out.
     - medium
     - The estimate becomes about 34,000 placed cells, and the SRAM clock
       pins are taken higher in the tree.
     - 67,106 cells after routing at 5a13b4f (``runs/first_full_pass.rst``),
       twice the estimate; 12 of the 14 SRAM clock pins arrive 0.31 to
       0.51 ns ahead of the register mean, bank 0 0.07 ns after it and
       bank 4 0.98 ns ahead
   * - C1
     - An asynchronous assertion of ``rst_n`` just before a clock edge
       reaches the address and enable flops of the whitening memory at
       different times, so a write in progress can land at a wrong address.
     - high
     - The core reset synchronizer samples the assertion as well, so the
       whole core enters reset on a clock edge, and the SRAM-driving flops
       take it synchronously.
     - bench run ``resets_sweep`` (core reset at each cycle of a whitening
       write, then a frame that uses the factor), passed at 5a13b4f
   * - C2
     - Settings latched at each column's first beat let a ring write change
       the acceleration in mid-frame, and the loader then miscounts beats.
     - high
     - The ring holds a shadow set, and a commit sends the whole set, which
       the core applies at the next frame start.
     - bench run ``frame_change``, passed at 5a13b4f
   * - C3
     - A ring reset alone returns the ring registers to their defaults while
       the core keeps the old settings, and can clear held handshake data
       while the core still captures it.
     - high
     - The ring side sends its reset values to the core after a ring reset,
       and held handshake data registers have no reset.
     - bench run ``resets_ring``, passed at 5a13b4f
   * - C4
     - After a core reset in mid-column, the loader takes the rest of the
       column as a new one and stays misaligned.
     - medium
     - After a core reset the loader discards beats until one with
       ``s_axis_tuser``.
     - bench run ``resets_core``, passed at 5a13b4f
   * - C5
     - A whitening write held back for a configuration in use blocks the
       select write that would free it.
     - high
     - Whitening writes have their own holding register and handshake.
     - bench run ``whiten_in_use``, passed at 5a13b4f
   * - C6
     - A status read a few ring cycles after a clear returns the stale sticky
       bit from a snapshot taken before the clear.
     - medium
     - Each configuration transfer carries a tag that returns with the
       snapshots, and a status read waits until a word that arrived after
       the transfer started carries its tag.
     - bench run ``malformed`` (read right after the clear), passed at
       5a13b4f; core and ring resets swept over transfers and a clear
       (``reset_core_transfer`` and ``reset_ring_clear`` in the runs
       ``resets_core`` and ``resets_ring``), passed at 0567670 in both
       revisions
   * - D1
     - A trim buffer put in front of a leaf buffer in the routed ECO moves
       that buffer's input pin onto a new net, so the trunk net above it is
       routed again and the wire delays that the balance was computed from
       change.
     - high
     - The ECO puts each trim below the leaf buffer, which then drives only
       the trim, and the trim drives the registers. Only the leaf net is
       routed again; removing trims is left to the tree stage.
     - ECO round 1 of trial A (``runs/release_1_1.rst``): 2,266 trims below
       1,099 leaves took the extracted ``clk`` register arrivals from 0.595
       to 0.351 ns, the change the balance predicted
   * - D2
     - The committed views are compared by ``rebuilt`` with the release run's
       build, and every clock arrival moves with the new tree, so 1.0's
       views fail; committing the views after the release run would make the
       release commit one that never ran.
     - high
     - A closing run of the final flow comes first, its views are committed
       with ``make views``, and the release run on that commit must repeat
       the closing run figure for figure.
     - the release order in the README; not run yet for release 1.1
   * - D3
     - The ECO's sizing on sign-off's parasitics took only violators, so pins
       at 99.6% of their capacitance limit and 98.3% of their slew limit
       passed into the release, where a metal ECO or the chip's coupling
       would take them over.
     - medium
     - The ECO sizes up, or buffers where it cannot size (an SRAM output),
       every driver of a pin above 90% of its limit on sign-off's
       parasitics, and its round trigger and final count use 90%
       (``flow/electrical.tcl``).
     - ``make check-margin`` (fails above 90%; ``BAD=1`` fails): release 1.0
       rebuilt has 15 pins above 90%; ECO round 1 of trial A left none
   * - D4
     - Global route's estimate misplaces single registers' clock arrivals by
       up to 0.49 ns, so a tree chosen at global route can route far from its
       estimate.
     - medium
     - Tree candidates are judged from release 1.0's placement through
       detailed route and sign-off's extraction, and then the ECO's balance.
     - trials A and B (``runs/release_1_1.rst``): 0.323 and 0.320 ns at the
       tree stage, 0.595 and 0.551 ns extracted after detailed route
   * - D5
     - One hand-off SDC served every corner and sourced this machine's
       sign-off helper to pick the reference pin at run time, which chip
       integration does not have, and each corner picks its own pin.
     - high
     - ``make handoff`` writes one stand-alone SDC per mode and corner, with
       the pin that this build picked at that corner named in
       ``-reference_pin`` and a header naming the build.
     - ``make check-handoff-sdc``: on an earlier routed database, all six
       files load in a fresh OpenSTA session without a warning and their 24
       worst port slacks agree with sign-off's within 1 ps (tolerance 50 ps);
       ``BAD=1`` fails on a file that sources a missing helper
       (``runs/handoff_sdc.rst``)
