Configuration request crossing
==============================

The ring side starts a configuration transfer on the level of the core's
request, so that a request and an acknowledge that change on one core edge
can pass their synchronizers a ring cycle apart without losing the set. The
bench ``tests/crossing/config_request_tb.sv`` checks this on ``sense_regs``
and ``sense_ring``, connected as in ``rtl/sense.sv``. ``cfg_ack`` and
``fetch_request`` each reach the ring side through a transport delay that
the bench sets, so that either synchronizer can take one ring cycle more than
the other. ``rst_n`` and ``ring_rst_n`` are driven as synchronized resets and
released on an edge of their own clock. The whitening memory is always ready,
no configuration is in use and no status event is raised.

Each case goes through these steps:

1. Both resets are applied, the ring clock is started again at the case's
   phase after a ``clk`` edge, and the reset values must reach the core.
2. ``CONFIG``, ``WEIGHT01``, ``WEIGHT23`` and ``COMMIT`` are written over
   the ring with values that differ from case to case, and the core must
   hold them with the handshake idle.
3. ``rst_n`` is held low for 40 ``clk`` cycles, and ``cfg_req`` must be
   high at the end of it (a transfer waits for the core).
4. After release the bench finds the capture edge, on which ``cfg_ack``
   must rise and ``fetch_request`` must fall.
5. ``rst_n`` falls again k ``clk`` edges later, for 20 cycles.
6. Within 5 us of the second release the core must hold the committed set
   (``cfg_valid`` high, ``cfg_accel``, ``cfg_coil_config`` and
   ``cfg_weight`` equal to the writes) with ``cfg_req``, ``cfg_ack`` and
   ``fetch_request`` low on both sides of the delays. It must keep that
   state for a further 1 us.
7. From the first reset to the end of the case ``cfg_req`` must rise once
   or twice. Once is right when the ring side never saw the acknowledge
   pulse and the waiting transfer is completed by the second capture, and
   twice when it saw the pulse and sends the set again.

The bound of 5 us covers the two transfers that can be needed after the
second release, each four crossings of up to three cycles of the receiving
clock plus a ring cycle of skew and a register stage (under 0.6 us). The
slowest case settled 304 ns after the release.

.. list-table::
   :header-rows: 1

   * - swept quantity
     - values
   * - k, ``clk`` edges from the capture edge to the second reset
     - 1 to 12 (8.3 to 100 ns, two ring cycles)
   * - path skew, on ``cfg_ack`` or on ``fetch_request``
     - 0 to 50 ns in steps of 6.25 ns on either path (17 values)
   * - ring clock phase after a ``clk`` edge
     - 0.3 to 46.8 ns in steps of 3.1 ns (16 values), no gap over 0.97 ns
       against the ``clk`` edges

The sweep has 3,264 cases. ``ring_clk`` runs at 50 ns and ``clk`` at
8.333 ns, so the phase drifts by 2 ps a ring cycle within a case.

BAD=1 applies ``tests/cases/ring_request_edge.patch`` to a copy of
``rtl/sense_ring.sv``. The patch gives back the earlier sender, which
remembers a rising edge of the synchronized request and starts a transfer
for it.

Results
-------

Both runs used Icarus Verilog 13.0 on the RTL of commit a3bc360, with the fragment
included after the top-level ``Makefile``.

::

    make check-crossing
    make check-crossing BAD=1

.. list-table::
   :header-rows: 1

   * - ring side
     - cases
     - failing
     - single transfer
     - simulated
     - run time
   * - current RTL
     - 3,264
     - 0
     - 496
     - 9.81 ms
     - 10 to 12 s
   * - BAD=1
     - 3,264
     - 472
     - 356
     - 11.12 ms
     - 11 to 14 s

On the current RTL the bench ends with::

    crossing: 3264 cases, 0 failing, 496 with a single transfer, slowest settling 304 ns after the second reset, 9.81 ms simulated
    CROSSING PASS

With BAD=1 two kinds of failure appear. In 332 cases the set is lost
(120 with ``cfg_ack`` late, 212 with ``fetch_request`` late), and in 140 the
set arrives but a further transfer starts after it (120 and 20)::

    FAIL k 2, fetch_request late 43.75 ns, phase  3.4 ns: no set 5000 ns after the second reset: cfg_valid 0 accel 0 coil 0 weight 0000000000000000, cfg_req 0 cfg_ack 0 fetch_request 1
    FAIL k 1, cfg_ack late  6.25 ns, phase  0.3 ns: set or handshake changed after settling: cfg_valid 1 accel 1 coil 6 weight 3c91c391a0915091, cfg_req 1 cfg_ack 0 fetch_request 0
    crossing: 3264 cases, 472 failing, 356 with a single transfer, slowest settling 304 ns after the second reset, 11.12 ms simulated
    CROSSING FAIL

Every failing case has k from 1 to 5 and a skew strictly between 0 and
50 ns. Skews of 0 and 50 ns never fail, because a whole ring period moves
both pulses to the same sampling pattern one cycle later. A skew of
6.25 ns, within the one ``clk`` period that the constraints allow, already
fails 72 cases.

The rule was also seen to fail with ``iverilog`` missing from the path
(``CROSSING FAIL: iverilog stopped``) and with the simulation time limit cut
to 2 s (``CROSSING FAIL: time-out``).

Not covered
-----------

The reset synchronizers and clock multiplexers of ``rtl/sense.sv`` are left
out, and ``s_axis_tready`` is judged by ``cfg_valid``. Metastability is
modelled only as a fixed delay on the two core-to-ring paths, and ``cfg_req``
reaches the core without one. The
clock ratio is fixed at 6 to 1. A ring reset, a ``STATUS`` write or a second
commit during the sequence is not tried, and the status and whitening
crossings are connected but not checked. The transfer count accepts one or
two starts in every case, because the bench cannot see whether the ring
side caught the acknowledge pulse. A needless second transfer that ends
before the core settles would therefore pass, while one that starts after
it fails the 1 us hold.
