SENSE model
===========

The arithmetic of the engine is modelled bit for bit in
``model/sense_model.py``. Every value is held as the integer code of its
format (:doc:`plan`, section Fixed-point arithmetic), a complex value as a
pair (real, imaginary) of codes, and every cut R(v, n, w) is a floor division
followed by a clamp. Widths grow to full precision inside a step and are cut
once at its end, with the rounding and the saturation written out, which is
the practice of the ``resize`` function in "Fixed- and floating-point
packages for VHDL 2005" (section Fixed-point package) and of the
double-width intermediates in the paper on a fixed-point RTL model of a VCM
driver (Appendix A.2.2, Multiplication). A whitening factor is handled as
its 36 entries in the order of the ``WHITEN`` addresses.

The RTL unit tests import the functions below. Python 3.11 with numpy is
needed, and nothing else.

.. list-table::
   :header-rows: 1

   * - function
     - arguments
     - result
   * - ``rsqrt(d)``
     - pivot code, Q6.18
     - ``(m_r, e, fault)``
   * - ``whiten(W, a)``
     - 36 entries (Q3.13), eight samples (Q1.15)
     - eight samples a' (Q4.14)
   * - ``lanes(S, A, W, weights, accel)``
     - ``S[k][c]`` sensitivity of coil c at fold position k, ``A`` the
       aliased rows of the group (row g at R = 4, rows 2g and 2g+1 at
       R = 2), four weight codes, the tag's ``accel``
     - the ten Gram entries in the order of the ``gram`` bus, and b_0 to
       b_3, all Q6.18
   * - ``solve(G, b, trace=None)``
     - the output of ``lanes``
     - X_0 to X_3 (Q6.34) and the four pivot faults. A dict passed as
       ``trace`` receives the pivots, L, y, t and x.
   * - ``round_output(X, half_even=False)``
     - one X_j
     - the two Q4.12 parts. ``half_even`` gives the respin's decision.
   * - ``column(sens, aliased, W, weights, accel, revision="A", trace=None)``
     - ``sens[row][coil]`` for 256 rows, ``aliased[row][coil]`` for 64 or
       128 rows, the revision (``"A"`` or ``"B"``)
     - 256 pixels in row order, rounded as the revision states. A dict
       passed as ``trace`` receives the number of faulted pivots.
   * - ``stream(beats, frames, revision="A", faults=None)``
     - input beats ``(tdata, tlast, tuser)``, one ``Settings`` for each beat
       with ``tuser``, the revision
     - the expected output beats ``(tdata, tlast, tuser)``. A list passed as
       ``faults`` receives the number of faulted pivots of each column that
       is sent.
   * - ``reference_column(sens, aliased, W, weights, accel)``
     - as ``column``
     - the float64 solution of (S^H S + diag(w)) x = S^H W a, 256 complex
       pixels

``stream`` applies the loader's rules of :doc:`interface` (sections Input
stream and Malformed input). ``Settings`` holds a frame's acceleration, its
weights and the whitening factor of its configuration as it stands while the
frame is solved, so the caller decides which whitening writes a frame sees.
A beat with ``tuser`` that arrives while beats are being discarded after a
missing ``tlast`` is taken as the start of a new frame. The interface does
not cover that case, and no test case depends on it.

Test vectors
------------

``python3 model/gen_cases.py`` writes the testbench's vectors into
``tests/cases`` from the fixed seed 6113 (``--seed`` and ``--out`` override
it). It runs in about two seconds. Every file starts with one ``//`` line,
then holds the number N of entries in the width of an entry, then N entries,
one per line, in hexadecimal.

.. list-table::
   :header-rows: 1

   * - file
     - entry
     - content
   * - ``NAME.ring.hex``
     - 48 bits, {addr[15:0], data[31:0]}
     - ring writes made before the stream, ending with the ``COMMIT`` write
   * - ``NAME.ring2.hex``
     - 48 bits
     - ring writes started once the beat given by the first word of
       ``NAME.split.hex`` has been accepted
   * - ``NAME.split.hex``
     - 32 bits
     - N = 2, the trigger beat, and the first beat of the next frame, which
       is held back until the ``COMMIT`` of ``NAME.ring2.hex`` is complete
   * - ``NAME.in.hex``
     - 68 bits, {2'b00, tuser, tlast, tdata[63:0]}
     - input beats in order
   * - ``NAME.out.hex``
     - 36 bits, {2'b00, tuser, tlast, tdata[31:0]}
     - expected output beats in order, compared exactly

Every stream starts with a beat with ``tuser``. The realistic columns are
drawn as in Accuracy results, each case with its own whitening factors and
weights.

.. list-table::
   :header-rows: 1

   * - case
     - frames (columns, R, configuration)
     - beats in
     - beats out
     - ring, ring2 writes
   * - ``workload_r4``
     - 6 at R = 4, configuration 3
     - 7680
     - 1536
     - 40, none
   * - ``workload_r2``
     - 6 at R = 2, configuration 5
     - 9216
     - 1536
     - 40, none
   * - ``frame_change``
     - 3 at R = 4, configuration 1, then 3 at R = 2, configuration 2
     - 8448
     - 1536
     - 76, 4
   * - ``whiten_in_use``
     - 3 at R = 4, configuration 0, then 2 at R = 4, configuration 6
     - 6400
     - 1280
     - 76, 7
   * - ``fullscale``
     - 2 at R = 4, configuration 0, then 2 at R = 2, configuration 7
     - 5632
     - 1024
     - 76, 4
   * - ``ties``
     - 2 at R = 4, configuration 0
     - 2560
     - 512
     - 40, none
   * - ``pivot_fault``
     - 4 at R = 4, configuration 4
     - 5120
     - 1024
     - 40, none
   * - ``malformed``
     - 6 good columns at R = 4 in three frames, configuration 2
     - 10897
     - 1536
     - 40, none

In ``frame_change`` the second set is committed from beat 1920, in the middle
of the first frame's second column. In ``whiten_in_use`` ring2 starts after
beat 0 and writes new diagonal entries for coils 0 to 2 of configuration 0,
then commits configuration 6 (written before the stream) with other weights.
Each of those entries changes every pixel of the first frame, and the
expected output holds the old configuration 0 for the first frame and
configuration 6 for the second, so the new entries appear nowhere. Only the
first of the three whitening writes is accepted at once. The second is
refused until the first reaches memory, which happens only after the first
frame has left the solver, that is, after the held beat has been let through.

``fullscale`` uses the samples -1-j and 0x7FFF+j0x7FFF only, with every
sample -1-j in the first column, sensitivities -1-j with aliased samples at
the positive maximum in the third, and a random mix in the second and
fourth. The first frame has the identity factor and weights 0xFFFF. The
second has every entry at -4-4j or 4-4j (0x8000 or 0x7FFF parts) and weights
0x0001, 0x0100, 0x1000 and 0xFFFF, so that a' saturates.

In ``ties`` each fold position sees one coil at 0.5 (0.5j in the second
column) and has the weight 0.75 (0xC000), so every pivot is exactly 1.0,
r = 1 and X = b 2^16. For an even aliased sample a of that coil b is 4a
(rotated by -j in the second column), so X = a 2^18 and a = 8 (mod 16) gives
X[21] = 1 and X[20:0] = 0. The first column is ties throughout, in both
signs and both parts, including 0x7FF8 and 0x8008. The second column mixes
ties with other values. Every tie rounds toward plus infinity, the
``nearest`` scheme of the RoundingFunctions proposal for VHDL-200x (section
1.1, Summary), whereas the respin's decision is its ``convergent`` scheme.

``pivot_fault`` has weight 0 on every position. Its first column has no
sensitivity at positions 1 and 3. In the second, position 0 is empty and
positions 1 and 2 share one sensitivity vector, drawn again until pivot 2
rounds to a negative value (even groups) or to zero (odd groups). The third
column repeats that construction with small positive pivots. The fourth has
weak sensitivities (down to 2^-11), so that X, x and the output saturate.

``malformed`` holds, in its first frame, a good column, a column with
``tlast`` on beat 699, a good column, a column without ``tlast`` on beat 1279
followed by 37 extra beats up to a ``tlast``, a good column, and a column cut
at beat 900 by a beat with ``tuser``. That beat starts a second frame of two
good columns. A third frame starts with a column that ends with ``tlast`` on
beat 299 and goes on with a good column, so ``tuser`` marks the second column
of that frame in the output.

Revision B vectors
~~~~~~~~~~~~~~~~~~

``python3 model/gen_cases.py --revision B`` writes the vectors of revision B
(:doc:`interface`, section Revisions) into the same folder. Every file name
starts with ``revb_``, and the first line names the option. The eight cases
above are written again from the same draws, so their input and ring files
match those of revision A line for line, and only the rounding of the
expected pixels differs. Of the eight, only ``ties`` changes, in 353 of its
512 pixels. Revision A's files are not touched.

Revision B adds one file to every case and two cases of its own, drawn after
the others so that the draws of the eight are unchanged.

.. list-table::
   :header-rows: 1

   * - file
     - entry
     - content
   * - ``revb_NAME.fault.hex``
     - 12 bits
     - the number of faulted pivots in each column that is sent, in output
       order (N = the number of output columns)

.. list-table::
   :header-rows: 1

   * - case
     - frames (columns, R, configuration)
     - beats in
     - beats out
     - ring, ring2 writes
   * - ``ties_limit``
     - 2 at R = 4, configuration 1
     - 2560
     - 512
     - 40, none
   * - ``fault_status``
     - 4 at R = 4, configuration 3
     - 5120
     - 1024
     - 40, none

In ``ties_limit`` fold position k sees coil 2k+1 at 0.5 (0.5j in the second
column) with weight 0, so every pivot is 0.25, r = 2 and X = a' 2^21 for the
whitened sample a' of that coil. An odd a' is therefore an exact tie at a'/2
output LSB. The factor has W(i, i) = 2 and W(i, i-1) = 2.5 for every odd
coil i, which gives a'_i = a_i + R(1.25 a_(i-1)) and lets a' span
-73728 to 73726, past both output limits. The first column holds, in both
parts and both signs, the ties at 32766.5, 32767.5, 32768.5 and 32769.5 LSB,
the values just inside and beyond the limits, and small ties, then odd a'
drawn over the range. The second column draws a' over the whole range. Half
up and half to even differ in 249 of the 512 pixels. At and beyond the
limits both saturate to the same value, so of the ties near the limits only
32766.5 and -32767.5 round differently.

``fault_status`` has weight 0 on every position and realistic sensitivities.
Columns 0 and 2 have no faulted pivot. Column 1 has one zero pivot (group 17,
position 3, with no sensitivity), and column 3 has one negative pivot (group
40, where positions 1 and 2 share a sensitivity vector drawn again until
pivot 2 rounds below zero). The generator checks each count.

Accuracy results
----------------

The figures below come from

::

    python3 model/accuracy.py --columns 1000 --sweep

which runs in about a minute (seed 1). Each column has its own inputs:

* eight smooth coil maps (Gaussian envelopes from coils on a ring, a linear
  phase and a low-order ripple), normalized so that the sum of squared
  magnitudes over the coils runs smoothly between 0.25 and 1,
* pixels of uniform magnitude from 0 to 1 and uniform phase,
* a whitening factor with a real diagonal from 0.5 to 2 and off-diagonal
  parts within ±0.08,
* weights drawn log-uniformly from 0.001 to 0.1,
* aliased data a = W^-1 (S x + n), with complex noise n of 0.001 standard
  deviation per part, quantized to Q1.15.

The bit-exact output is compared with the float64 solution of the same

.. list-table::
   :header-rows: 1

   * - figure
     - R = 4
     - R = 2
   * - pixels
     - 256000
     - 256000
   * - largest error
     - 15.8 LSB
     - 1.12 LSB
   * - RMS error
     - 0.477 LSB
     - 0.311 LSB
   * - pixels within 1 LSB
     - 93.9 %
     - 99.997 %
   * - condition number of G, median (99th percentile)
     - 59 (272)
     - 3.0 (7.1)
   * - smallest eigenvalue of G, median (1st percentile)
     - 0.029 (0.0066)
     - 0.30 (0.13)
   * - RMS error over the noise standard deviation of the pixel, median
       (largest)
     - 0.037 (0.35)
     - 0.050 (0.16)
   * - aliased samples clipped at the input
     - 0.78 %
     - 0.15 %

The error follows the condition number of the group's system (of each 2x2
block at R = 2):

.. list-table::
   :header-rows: 1

   * - R
     - condition number
     - pixels
     - largest error
     - RMS error
     - within 1 LSB
   * - 2
     - 1 to 10
     - 255834
     - 1.12
     - 0.311
     - 99.998 %
   * - 2
     - 10 to 30
     - 166
     - 1.02
     - 0.374
     - 99.4 %
   * - 4
     - 10 to 30
     - 26096
     - 1.35
     - 0.335
     - 99.8 %
   * - 4
     - 30 to 100
     - 176908
     - 3.73
     - 0.411
     - 96.8 %
   * - 4
     - 100 to 300
     - 51128
     - 8.59
     - 0.632
     - 82.7 %
   * - 4
     - 300 and more
     - 1868
     - 15.8
     - 1.64
     - 47.2 %

The error is taken for each part, real and imaginary, of a pixel, and a
pixel is within 1 LSB when both parts are. The figures are the largest errors
seen in the runs, not a bound, and none is derived. For systems with a
condition number below 30, as found at R = 2 with eight coils and for about
a tenth of the pixels at R = 4, the largest error of the seed 1 run was 1.35 LSB of Q4.12,
and 99.8 % of those pixels were within 1 LSB of the double-precision
solution. The same run with ``--seed 2`` and ``--seed 4`` gave 1.450 and
1.455 LSB in that band at R = 4 (1.235 and 1.141 LSB at R = 2). Above that the
error grows roughly as 1/λ_min, to 8.6 LSB at a condition number of 300 in
the seed 1 run. It stays below 0.35 of the pixel's noise standard deviation
in every pixel of that run (0.65 with seed 2). Note that this comparison depends on the assumed input noise of
0.001.

The reciprocal square root was checked on every positive Q6.18 pivot (1 to
2^23 - 1). Its relative error r sqrt(d) - 1 lies between -1.41e-5 and
+3.45e-5, with an RMS of 1.06e-5. The error is largest just above the
mantissa 1/4, where the chord of the convex u^-1/2 lies highest above the
curve.

``accuracy.py`` also carries a vectorized emulation of the same arithmetic,
with the fraction widths and the table size as parameters. With the
specified formats it reproduces the bit-exact model on every pixel of the run
(the run asserts it), and it gives the sweep below (pixels within 1 LSB).

.. list-table::
   :header-rows: 1

   * - variant
     - R = 4
     - R = 2
   * - as specified (a' Q4.14, solver Q6.18, 193 entries)
     - 93.9 %
     - 99.997 %
   * - a' Q4.12, Q4.13, Q4.15, Q4.16
     - 63.2, 86.9, 95.4, 95.8 %
     - 90.0, 99.5, 100.0, 100.0 %
   * - solver Q8.16 (the first plan), Q8.18
     - 66.4, 93.9 %
     - 99.96, 99.997 %
   * - solver Q6.16, Q6.17, Q6.20
     - 66.4, 85.4, 97.1 %
     - 99.96, 99.996, 99.998 %
   * - table of 49, 97, 385 entries
     - 48.2, 82.9, 95.0 %
     - 89.0, 99.6, 100.0 %
   * - 193 entries, each lowered by half its chord error
     - 94.9 %
     - 99.999 %
   * - m_r rounded from the exact value
     - 95.3 %
     - 100.0 %

The first plan had solver values in Q8.16 and a table of 97 entries. That
gave 61.6 % of the pixels within 1 LSB at R = 4 (largest error 42.9 LSB) and
99.50 % at R = 2, so the formats were changed to those above.

Formats
-------

The output LSB is 2^-12. The formats put every internal rounding at least
three bits below it before the system amplifies it.

Whitened sample a'
~~~~~~~~~~~~~~~~~~

a'_i is a sum of up to eight products W(i, j) a_j. With the realistic factors
(diagonal up to 2, small off-diagonal terms) and samples below 1 in magnitude a
part stays below 4, and the run peaks at 19 % of the range, so four integer
bits (±8) leave a factor of two of margin. At 14 fraction bits the rounding of
a' is below the solver terms. One bit less costs 7 % of the pixels at R = 4,
and two more bits gain 1.9 %. The 18 bits also match the 16 by 18 bit lane
multipliers.

Solver values
~~~~~~~~~~~~~

The integer part is set by range. G reaches 16 + w at full-scale sensitivities
(eight coils, each with a squared magnitude of 2), so Q6 (±32) holds every
Gram entry. b reaches 123 only for full-scale whitened data and saturates
above 32, which realistic data never approaches (the run peaks at 7 % of the
range). The 18 fraction bits put the rounding of G, b, L and y at 2^-19. That
rounding reaches x through G^-1, so the error grows as 1/λ_min, and it is the
largest term at R = 4, where realistic values use less than 7 % of the range.
Two more fraction bits would gain 3 % at R = 4 for 26-bit multipliers.

Reciprocal square root table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pivot is normalized to a mantissa u = N / 2^24 in [1/4, 1), which the 193
entries T(64) to T(256) cover in steps of h = 1/256. The linear interpolation
of u^-1/2 errs by at most h^2/8 f''(u) / f(u) = 12 h^2/8 = 2.3e-5 at u = 1/4,
and dropping N[5:0] and the two roundings bring the measured figure to
3.4e-5. Because x_j = t_j r_j and t_j already carries y_j = b_j r_j, the
pixel sees about twice the table error, 0.28 LSB for a pixel of magnitude 1.
97 entries give 0.9 LSB, which was the largest single term at R = 2.

Saturation
~~~~~~~~~~

The largest part seen in the accuracy run is given as a fraction of the
stage's saturation limit.

.. list-table::
   :header-rows: 1

   * - cut
     - limit
     - largest part, R = 4
     - saturates when
   * - a'
     - ±8
     - 0.19
     - the sum over j of abs(W(i, j)) abs(a_j) reaches 8. ``fullscale``
       saturates it.
   * - G
     - ±32
     - 0.034
     - never, G is at most 16 + w
   * - b
     - ±32
     - 0.067
     - whitened data near full scale on most coils (``fullscale``)
   * - L, M and b updates
     - ±32
     - 0.053
     - not seen. In exact arithmetic abs(L(i, j)) is at most sqrt(G(i, i)).
   * - y, t, x
     - ±32
     - 0.066
     - a part of x reaches 32, since y = L^H x and t_j = sqrt(d_j) x_j
   * - X
     - ±32
     - 0.071
     - a part of x reaches 32. ``pivot_fault`` reaches it with weak
       sensitivities and weight 0.
   * - output
     - ±8
     - 0.28
     - a part of x reaches 8. Unfolded pixels within ±8 avoid it.

The aliased input itself is clipped upstream when W^-1 S x leaves Q1.15.
With the drawn factors (diagonal down to 0.5) and pixels up to 1 that
happened to 0.78 % of the samples at R = 4, so the coil FFT block should
keep every part of W^-1 S x below 1. A pivot faults only when its weight
is zero and the sensitivities are zero, linearly dependent or so weak that
the Gram entry rounds to zero. With weights of 0.001 or more no pivot faulted
in the run.
