SENSE unfolding engine
======================

The SENSE engine unfolds parallel-imaging data in the portable MRI
reconstruction chip. For each image column it receives the pre-whitened
sensitivity maps and the aliased images of eight coils, solves a regularized
least-squares problem for every group of four folded pixels, and sends the
unfolded column in natural order to the image store. It is built flat as one
level, ``sense``, in IHP SG13G2, with 14 SRAM macros, at 120 MHz. The ports
and registers are given in :doc:`interface`.

Problem size
------------

A column has 256 rows. At acceleration R = 4 an aliased column has 64 rows,
at R = 2 it has 128. A group is four unfolded pixels (fold positions 0 to 3),
and a column has 64 groups.

.. list-table::
   :header-rows: 1

   * - R
     - group g reads aliased rows
     - fold position k is unfolded row
     - system
   * - 4
     - g
     - g + 64k
     - one 4x4
   * - 2
     - 2g (positions 0, 1) and 2g+1 (positions 2, 3)
     - 2g, 2g+128, 2g+1, 2g+129
     - two 2x2, solved as one block-diagonal 4x4

For each aliased row the engine forms the whitened coil vector a' = W a, where
W is the lower-triangular whitening factor of the selected coil configuration.
It then builds G = S^H S + diag(w) and b = S^H a', where column k of S holds
the sensitivities of the eight coils at the unfolded row of fold position k
and w holds the four regularization weights. The solver returns x = G^-1 b by
Cholesky factorization with forward substitution, then back substitution.
Division is never used. Each pivot d gets r = 1/sqrt(d) from a table with
linear interpolation, and every later use multiplies by r.

Fixed-point arithmetic
----------------------

Formats are written Qm.n with the sign counted in m. Every value is an integer
V that stands for V / 2^n. Inside a step the widths grow to full precision, so
sums are exact and their order is free. A cut is written R(v, n, w): drop n
bits with round half up and saturate to w bits,

    R(v, n, w) = sat_w(floor((v + 2^(n-1)) / 2^n)),

where sat_w clamps to [-2^(w-1), 2^(w-1) - 1]. For n of zero or less the value
is shifted left by -n and saturated. A complex cut applies R to each part. A
complex product u v has the real part ur vr - ui vi and the imaginary part
ur vi + ui vr, and conj(u) v has ur vr + ui vi and ur vi - ui vr.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - width
   * - sensitivity s, aliased sample a
     - Q1.15
     - 16
   * - whitening entry W(i, j)
     - Q3.13
     - 16
   * - weight w_k
     - Q0.16, unsigned
     - 16
   * - whitened sample a'
     - Q4.14
     - 18
   * - solver values (G, b, L, y, x)
     - Q6.18
     - 24
   * - reciprocal square root mantissa m_r
     - Q2.16, unsigned
     - 18
   * - solver result X
     - Q6.34
     - 40
   * - output pixel
     - Q4.12
     - 16

Lanes
~~~~~

1. Whitening, for each coil i of each aliased row: the sum over j of
   W(i, j) a_j for j from 0 to i is exact in Q8.28 (36 bits, because each part
   of a complex product needs 33 bits), and a'_i = R(sum, 14, 18).
2. Gram, for k at most l: G(k, l) is the sum over the eight coils of
   conj(s_k) s_l, exact in Q6.30 (36 bits). The diagonal adds w_k 2^14 and
   needs 37 bits. G(k, l) is then cut to R(G(k, l), 12, 24), which never
   saturates because the diagonal is at most 17. At R = 2 the entries that join the two 2x2 systems (k in 0..1
   and l in 2..3) are zero.
3. Right-hand side: b_k is the sum over the coils of conj(s_k) a'_c, with a'
   of the aliased row of position k, exact in Q9.29 (38 bits), cut to
   R(b_k, 11, 24). This cut saturates for a right-hand side of 32 or more,
   which only full-scale whitened data reaches.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

The input is the real part D of a pivot, a 24-bit Q6.18 integer. If D is zero
or negative, m_r = 0, e = 0 and the pivot is a fault. Otherwise D is shifted
left by the even count k (0 to 22) that brings it into [2^22, 2^24), giving
N. The index is i = N[23:16] (64 to 255) and the fraction f = N[15:6]. The
table holds T(i) = floor(2^16 sqrt(256 / i) + 1/2) for i from 64 to 256, so
T(64) = 131072 and T(256) = 65536. Then

    m_r = T(i) + floor(((T(i+1) - T(i)) f + 512) / 1024),  e = (k - 6) / 2,

and r = m_r 2^(e-16). The exponent e lies between -3 and 8.

Scaling by r is written S(v) = R(v m_r, 16 - e, 24) for each part of a
24-bit value v, and is zero when the pivot is a fault.

Solver
~~~~~~

The solver works on the lower triangle M(i, j), i at least j, with
M(i, i) = G(i, i) and M(i, j) = conj(G(j, i)) for i > j, and on b. Step j runs
for j = 0, 1, 2, 3:

1. d_j = Re M(j, j), and (m_r, e)_j from the reciprocal square root. A
   fault gives a one-cycle pivot pulse.
2. L(i, j) = S(M(i, j)) for i > j, and y_j = S(b_j).
3. For every i > j and m with j < m <= i,
   M(i, m) = sat_24(M(i, m) - P(L(i, j) conj(L(m, j)))), where
   P(p) = R(p, 18, 24) of the exact 49-bit product. Only the real part of a
   diagonal entry is kept.
4. For every i > j, b_i = sat_24(b_i - P(L(i, j) y_j)).

Back substitution runs for j = 3, 2, 1, 0. The sum q over i > j of
conj(L(i, j)) x_i is exact, and

    t_j = sat_24(y_j - floor((q + 2^17) / 2^18)),
    X_j = R(t_j m_r, -e, 40) (Q6.34),
    x_j = R(X_j, 16, 24),

with X_j = x_j = 0 for a faulted pivot. The solver hands X_0 to X_3 to the
output.

Output
~~~~~~

Each part X of X_j becomes a 16-bit value in Q4.12. The rounding stage
registers, for each part, the guard bit g = X[21], the kept least
significant bit l = X[22] and the sticky bit s, the OR of X[20:0].
Revision A (:doc:`interface`, Revisions) rounds half up, R(X, 22, 16), and
its round-up decision is g alone. Revision B rounds half to even,

    E(X) = sat_16(floor(X / 2^22) + (g AND (l OR s))),

so a part that lies exactly halfway between two Q4.12 values goes to the one
whose last bit is even, and every other part rounds as in revision A. Both
revisions saturate in the same way.

Accuracy
~~~~~~~~

The model in model/ computes the same steps bit for bit and a double-precision
solution beside them. The error is taken for each part, real and imaginary,
of an unfolded pixel in LSB of Q4.12. No bound is derived. In the accuracy
run at R = 4 (1,000 columns, seed 1) the largest error seen for a condition
number from 10 to 30 was 1.35 LSB, with 99.8 % of those pixels within 1 LSB,
and seeds 2 and 4 gave 1.45 and 1.46 LSB. Above that the error grows roughly
as the inverse of the smallest eigenvalue of G, to about 8.6 LSB at a
condition number of 300 in the seed 1 run. :doc:`model` gives the runs, the
input set and the derivation of each format.

Group schedule
--------------

One group is accepted every 80 core cycles, which gives 6 Mpixel/s at
120 MHz. The three stages of the group pipeline (gather and lanes, solver,
output) each have 80 cycles for a group and hand over at group boundaries.

.. list-table::
   :header-rows: 1

   * - complex MACs per group
     - R = 4
     - R = 2
   * - whitening
     - 36
     - 72
   * - Gram upper triangle
     - 80
     - 48
   * - right-hand side
     - 32
     - 32
   * - total
     - 148
     - 152
   * - slots of two lanes
     - 160
     - 160

The lanes are pipelined across groups, so multiplier latency costs no slots.
The solver has 48 cycles for four pivot steps of at most 12 cycles each, 28
for back substitution and 4 for the hand-over. Every solver multiplier is
pipelined over two stages. The lane multipliers (16 by 18 bits, complex) have
two or three stages.

Solver schedule
~~~~~~~~~~~~~~~

The solver issues at most one multiplier slot and one reciprocal square root
a step from a fixed table, which is generated by
``scripts/gen_solver_schedule.py`` into ``rtl/sense_solver_schedule.sv``. The
generator needs ortools. Step 1 is the cycle after the transfer of a group.
The two 24 by 24 bit multipliers form one complex unit with four stages:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 0
     - operand select from the register file
   * - 1
     - Booth partial products in two halves, addend and sign of the sum
   * - 2
     - final sums, read of the modified target
   * - 3
     - cut, saturation and write-back

A slot issued in step s writes in step s + 3. The slot kinds are:

.. list-table::
   :header-rows: 1

   * - kind
     - function
     - slots
     - first dependent slot
   * - SC
     - L(i, j) = S(M(i, j)) or y_j = S(b_j)
     - 1
     - s + 4
   * - UPD
     - update of M(i, m) or b_i, one part a slot
     - 2
     - s + 5
   * - UPD of a pivot
     - real part of a diagonal update
     - 1
     - s + 4
   * - BK
     - one term of q, the last term writes t_j
     - 2
     - s + 5
   * - SCX
     - x_j = R(X_j, 16, 24), for j = 3, 2, 1
     - 1
     - s + 4
   * - PIX
     - X_j into the pixel register
     - 1
     - none

The reciprocal square root of a pivot read in step s gives m_r and e to a
slot issued in step s + 4. Because the modified target is read in stage 2, a
slot that modifies an entry issues at least two steps after the previous
writer of that entry.

.. list-table::
   :header-rows: 1

   * - figure
     - cycles
   * - pivot recurrence
     - 12
   * - initiation interval (``STEP_LAST``)
     - 79
   * - transfer to ``pixel_valid``
     - 80
   * - hold step (``STEP_HOLD``)
     - 49

The step counter stops at the hold step while the previous result is still
waiting for the output. The hold step is the first slot of position 3, and
every slot that writes the pixel register comes after it.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - loader and sequencer
     - ``sense_loader``
     - input stream, frame and column accounting, bank writes, column
       double buffering, group stepping
   * - gather
     - ``sense_gather``
     - owns the ports of the 13 input memories, reads the group's operands,
       captures each SRAM output at the macro, feeds the lanes, performs the
       loader's and the whitening writes in free cycles
   * - MAC lanes
     - ``sense_mac_lane`` (``LANES`` copies)
     - whitening, Gram matrix with the weights, right-hand side
   * - solver
     - ``sense_solver``, ``sense_rsqrt``
     - Cholesky with forward substitution, back substitution
   * - output
     - ``sense_output``
     - rounding stage, reorder memory, output stream
   * - ring node and registers
     - ``sense_ring``, ``sense_regs``
     - ring node and registers on ``ring_clk``, core-side configuration,
       whitening and status crossings
   * - wrappers
     - ``sense_sram_512x32``, ``sense_sram_256x64``, ``sense_clock_mux``,
       ``sense_sync``, ``sense_reset_sync``
     - every macro, clock mux and synchronizer

The top module ``sense`` instantiates the units and the memory wrappers
(``u_sens_bank_0`` to ``u_sens_bank_7``, ``u_alias_bank_0`` to
``u_alias_bank_3``, ``u_whiten_mem``, ``u_reorder_mem``). Its parameter
``LANES`` is 2.

Synthesis makes the clock gates. Yosys (``clockgate``) gives every group of
at least four flops that share a clock and an enable, in either clock domain,
an ``sg13g2_slgcp_1`` cell, and the synthesis script ties its test enable
``SCE`` to ``scan_en``. The gated clock follows its clock while the OR of the
enable and the test enable, held by a latch that is open while the clock is
low, is high. The wrapper ``sense_clock_gate`` is not instantiated.

Memories
--------

All memories are single-port IHP macros with one access a cycle. Every read
output is captured in a register at the macro's pin edge with no logic in
between, because the read takes 6.4 to 6.6 ns of the 8.33 ns period at the
slow corner. The BIST ports are tied off and ``A_DLY`` is tied high.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - address
     - word
   * - sensitivity bank c (8)
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - {half, row[7:0]}
     - coil c at that row
   * - aliased bank p (4)
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - {half, row[6:0]}
     - coils 2p (low half) and 2p+1 at that aliased row
   * - whitening
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - {configuration[2:0], entry[5:1]}
     - entry with entry[0] = 0 in the low half, = 1 in the high half, written
       with half-word masks
   * - reorder
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - {half, row[7:0]}
     - output pixel

Unit interfaces
---------------

Every handshake below is valid and ready, and a transfer happens in a cycle
with both high. A ready never depends combinationally on its valid.

Column tag
~~~~~~~~~~

The loader latches a tag on the first beat of each column: ``accel`` (0 for
R = 4, 1 for R = 2), ``coil_config`` (3 bits), ``weight`` (4 x 16 bits) and
``frame_start`` (the column begins a frame). The tag travels with every group
of the column, and each unit uses only the tag.

Loader to gather
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``load_valid``, ``load_ready``
     - 1, 1
     - one beat to write. ``load_ready`` is low in any cycle in which the
       gather reads a sensitivity or aliased bank.
   * - ``load_aliased``
     - 1
     - 0 for a sensitivity beat, 1 for an aliased beat
   * - ``load_half``, ``load_row``, ``load_pair``
     - 1, 8, 2
     - column buffer, row (aliased rows use bits 6:0) and coil pair p
   * - ``load_data``
     - 64
     - the beat. A sensitivity beat goes to banks 2p and 2p+1, an aliased
       beat to aliased bank p.
   * - ``group_valid``, ``group_ready``
     - 1, 1
     - a group is ready to be gathered
   * - ``group_half``, ``group_index``, ``group_last``, ``group_tag``
     - 1, 6, 1, tag
     - the group's buffer, its number g, last group of the column, the tag
   * - ``release_valid``, ``release_half``
     - 1, 1
     - the gather has made its last read of that buffer

Whitening write, registers to gather
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``whiten_valid``, ``whiten_ready``, ``whiten_config`` (3), ``whiten_entry``
(6) and ``whiten_data`` (32). The gather writes the entry in a cycle in which
it does not read the whitening memory. The registers block present a write
only once its configuration is out of use (``configs_in_use`` from the
loader, 8 bits).

Lanes to solver
~~~~~~~~~~~~~~~

``gram_valid``, ``gram_ready``, ``gram`` (the ten entries G(0,0), M(1,0),
M(2,0), M(3,0), G(1,1), M(2,1), M(3,1), G(2,2), M(3,2), G(3,3), each 48
bits with the real part in bits 23:0, where M(l, k) = conj(G(k, l)) is the
solver's lower triangle), ``rhs`` (b_0 to b_3, 48 bits each),
and ``group_index``, ``group_last`` and the tag's ``accel`` and
``frame_start``.

Solver to output
~~~~~~~~~~~~~~~~

``pixel_valid``, ``pixel_ready``, ``pixel`` (X_0 to X_3, 80 bits each with
the real part in bits 39:0), and the same group fields. The solver also
drives ``pivot_fault``, a registered one-cycle pulse for each faulted pivot
of a group.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 8.333 ns
     - core
   * - ``ring_clk``
     - 50 ns
     - ring node and registers
   * - ``scan_clk``
     - 40 ns
     - every scan flop in shift mode

The three clocks are asynchronous. A clock mux at the root of the core tree
and one at the root of the ring tree select ``scan_clk`` when ``test_mode``
is high. The crossings hold for a ``ring_clk`` period of at least four
``clk`` periods and below 32/3 of them, that is 11.25 MHz to 30 MHz with
``clk`` at 120 MHz (see Crossings). ``test_mode`` runs both domains on ``scan_clk`` at a ratio of one,
which is outside this range, so in that mode a ``STATUS`` read soon after a
core reset can return a word from before it.

The core reset is synchronized on both edges. The synchronizer's output
drives the asynchronous reset pins of the core's flops, and those that drive
SRAM enables, addresses and data take it as a synchronous reset, so every
SRAM input changes only on a clock edge. The ring reset is asserted
asynchronously and released through a synchronizer. In ``test_mode`` each
synchronizer passes its pin straight through, so that shifting through its
own scan flops cannot reset the chains.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks timed
   * - ``func``
     - 0
     - 0
     - ``clk``, ``ring_clk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``

Crossings
---------

Three handshakes cross between ``ring_clk`` and ``clk``, each with
two-flop synchronizers on its request and acknowledge:

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - held data
   * - configuration
     - ring to core
     - committed set, status clear mask, transfer tag
   * - whitening write
     - ring to core
     - configuration, entry, data, transfer tag
   * - status snapshot
     - core to ring
     - status word, tag of the last configuration transfer taken
   * - tags taken
     - core to ring
     - none, the tags of the last configuration transfer and whitening
       write that the core took, one synchronizer on each bit
   * - configuration request
     - core to ring
     - level, high from core reset until a configuration arrives
   * - ring reset seen
     - ring to core
     - none, the ring side starts a configuration transfer itself

The ring side acts on the level of the configuration request, never on an
edge: it starts a transfer whenever the synchronized request is high, no
transfer is in flight and the synchronized acknowledge is low. The core drops
the request and raises the acknowledge on one edge, and a core reset does the
reverse, so the two may pass their synchronizers a ring cycle apart in either
order; acting on the level, the ring side neither loses a request nor starts
a second transfer for one.

Each handshake is four-phase. The sender loads its data register only while
request and acknowledge are both low and holds it until the acknowledge
returns. The held data registers have no reset, so a reset of the sender in
mid-transfer never changes data that the receiver may be capturing. A sender
that leaves reset waits for the acknowledge to fall before it raises a new
request.

A configuration transfer or whitening write ends when the core returns its
tag, not on the acknowledge. The acknowledge only tells the ring side when it
may start the next transfer. A core reset clears the core's acknowledge and
tags, so while the request is still high the core takes the same transfer
again after the release and acknowledges it a second time. That acknowledge
carries the old tag and never ends the next transfer, and where the ring side
missed a short first acknowledge, the second one ends the transfer.

The tags are one-hot and follow 001, 010 and 100. The core resets its tags
to 000, which is never sent. A tag that changes from one value to another
and is sampled bit by bit reads as the old value, the new one, 000 or a value
with two bits set, so a match always means that the core took the transfer.
After a ring reset the first transfer takes the tag that follows the core's
last one. That tag has passed its synchronizer by then, because the sender
first waits for the acknowledge's synchronizer, which restarts high.

Each status snapshot carries the core's configuration tag. A status read is
answered only when a word that arrived after the last configuration transfer
started carries that transfer's tag, so the read never returns a word
captured before the last clear. Each start of a configuration transfer
empties the mirror, so a word held over three transfers, as after a core
reset, never meets its tag again. After a ring reset the mirror's acknowledge
and the request's synchronizer restart high, so a word whose request crosses
the reset is dropped, and no read is answered before the reset values'
transfer has started.

After a core reset the snapshot sender waits 32 ``clk`` cycles before it
loads a new word, because the ring side can still take a snapshot that the
core requested before the reset for up to three ``ring_clk`` cycles, and the
hold register must not change meanwhile. This sets the upper end of the
clock range. The lower end keeps each ``ring_clk`` cycle at least four
``clk`` cycles long, so the core sees every low phase of a request, which
lasts at least one ``ring_clk`` cycle, through its synchronizer.

Floorplan
---------

The outline follows from the trial synthesis at 52% starting utilization and
an aspect of 2.0. The macros take 9 x 79,720 + 5 x 93,181 = 1,183,385 um2
(the 512x32 macro is 416.64 by 191.34 um, the 256x64 macro 784.48 by
118.78 um). The standard cells after scan replacement take 850,861 um2 and
the spare clusters 33,000 um2, so the core is 2,067,246 / 0.52 =
3,975,500 um2.

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (mm2)
   * - core
     - 2819.04
     - 1409.94
     - 3.975
   * - die
     - 2838.24
     - 1432.62
     - 4.066

Macros stand in rows along the north and south edges with their pin edges
facing the standard cells, because Metal1 to Metal4 are blocked over them and
no signal can cross a row from north to south. The north row holds
sensitivity banks 0 to 3 from the west (R0) and the whitening macro at the
east end, with the ring and clock pins in the gap between them. The south row
holds banks 4 to 7 (MX) and the reorder macro at the east end, next to the
output pins, with the scan pins in the gap. Macros in a row are 4.8 um apart,
which leaves room for the strap vias. The four aliased banks stand in one
column 240 um east of the west edge, so that the loader band at the input pins
lies west of them: bank 0 (MX, pins north) back to back over bank 2 (R0, pins
south), a 140 um channel, then bank 1 (MX, pins north) back to back over
bank 3 (R0, pins south). The first layout runs set the two pairs side by
side, a wall 1,574 um wide across the middle band that no signal can cross
north to south, since Metal1 to Metal4 are blocked over a macro and Metal5
runs east and west only. Global route then took nets and the clock tree's
balancing buffers round the wall (setup -5.8 ns and hold -0.78 ns at global
route). In one column the wall is 784 um wide. The channel holds the capture
registers of banks 2 and 1, and all their signals leave it at its two ends on
Metal3 and Metal5: at 100 um its mouths overflowed global route by 6, at
140 um nothing overflows (``runs/runs.rst``).

The power grid has Metal1 rails on the rows and TopMetal1 straps (2.4 um
every 50.4 um) running north and south, which carry the block's supply pins.
Metal5 straps (1.6 um every 12 um) run east and west over the macros only and
join their Metal4 supply pins. Over the rows Metal5 would block the rails'
via stacks to TopMetal1. TopMetal2 belongs to the chip and carries nothing in
the block. The TopMetal1 pitch sets the static drop, which grows as the
square of the pitch: 41 mV at 100.8 um and 21 mV at 50.4 um in a placed
estimate with a uniform activity.

RTL freeze
----------

The RTL is frozen at commit db86bde, the last change to ``rtl/`` (the
conjugation of the Gram matrix's off-diagonal parts moved into the gather's
rounding adder, for placed timing). The first full pass (``make signoff`` on
commit 5a13b4f, ``runs/first_full_pass.rst``) ran on it unchanged, and freeze
is declared with that pass. A later RTL change needs a reason from a report,
a review finding or a failing test, named in its commit.

The outline that the frozen RTL gives at 52% starting utilization and an
aspect of about 2:1, measured by ``make check-layout`` on the final database
of that pass:

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (mm2)
   * - core
     - 2819.04
     - 1409.94
     - 3.975
   * - die
     - 2838.24
     - 1432.62
     - 4.066

The core's aspect is 1.999 and its starting utilization 51.8% (standard cells
843,959 um2, spare clusters 30,286 um2, macros 1,183,382 um2), against 52.0%
when the outline was sized.

Respin readiness
----------------

Both respin changes are designed into the base, because synthesis removes
every register and gate that drives nothing, and no cell may be added later.

.. list-table::
   :header-rows: 1

   * - change
     - in the base
     - respin
   * - round half to even
     - guard, LSB and sticky registers for each part, the sticky register
       kept by attribute, and the round-up decision taken from the guard
       register's net alone
     - two spare gates a part form guard AND (LSB OR sticky)
   * - sticky pivot-fault bit
     - the solver's registered ``pivot_fault`` pulse, and the core hold bit,
       the ring mirror bit and the clear-mask bit of ``STATUS[1]``, kept by
       attribute and read as zero
     - a spare scan flop on an existing clock leaf and chain holds the bit,
       set by the pulse and cleared by the mask

Revision B (:doc:`interface`, Revisions) is this respin. Its RTL is the base
with ``eco/revision_b.patch`` applied, and ``flow/respin.tcl`` makes its
layout from the base's final database with spare cells and metal only. Each
change takes the spare clusters nearest the logic that it joins.

.. list-table::
   :header-rows: 1

   * - change
     - spare cells
     - connection
   * - round half to even
     - 8 NOR, 8 mux
     - for each part, the NOR of LSB and sticky selects the tied-low input
       of the mux over the guard bit, and every functional sink of the guard
       net moves to the mux
   * - sticky pivot-fault bit
     - 1 scan flop, 2 mux
     - a mux forms pulse OR (held bit AND NOT clear) for the flop and for the
       kept hold register, which thus becomes a copy of the flop. The flop
       drives the status word. A mux in the ring puts the mirror bit on the
       read data of ``STATUS``, and the clear bit loses its gating by the
       mirror bit.

The flop takes the free slot of the core clock leaf nearest its cluster and
the nearest leaf nets of the core reset and ``scan_en`` trees, and joins the
scan chain between the two adjacent core registers nearest to it, so that
chain becomes one register longer. Buffers that hold repair put on a scan
path stay on the guard and hold nets, so every chain keeps its order. The
respin is signed off by ``signoff/sense_respin.toml`` to the same limits,
with the base's final database as the frozen start.
