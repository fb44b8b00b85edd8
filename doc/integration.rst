SENSE block integration
=======================

The ``sense`` block is a flat IHP SG13G2 hard macro with 14 SRAMs inside. It
is delivered in two revisions from one layout, and both have the same
outline, pins and supply grid. The chip sees the block through the views
that ``make handoff`` writes (see Hand-off views). The figures below come
from the layout whose views are committed: the closing run of the layout
with an antenna diode beside each SRAM pin (28 December, flow of 629bc95,
``runs/closure.rst``, Layout with the SRAM pin diodes), whose base views are
in 5ce07ea and revision B's in dfb4dee. This layout has not been released;
release 1.0.1 (commit 8480016) is the last release, and its views differ
(see Open items).

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die (LEF ``SIZE``), origin at the lower left corner
     - 2838.24 x 1432.62 um
   * - core
     - (9.60, 11.34) to (2828.64, 1421.28) um
   * - signal routing
     - Metal2 to Metal5
   * - supply grid
     - Metal1 rails, Metal5 over the SRAMs, TopMetal1 straps with the pins
   * - TopMetal2
     - nothing drawn, left to the chip

The LEF obstructs Metal1 to TopMetal1 over the whole die, so the chip can
route over the block on TopMetal2 only. No chip net other than ``VDD`` and
``VSS`` may reach the block on TopMetal1 or below.

Pins
----

Every signal pin is 0.20 um wide and reaches 0.72 um into the die from its
edge. Pins are on Metal2 on the north and south edges and on Metal3 on the
west and east edges. The spans below are measured from the die's lower left
corner along the edge.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - span (um)
   * - north, between sensitivity bank 3 and the whitening SRAM
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_clk``,
       ``ring_in_*``, ``ring_out_*`` (107 pins)
     - Metal2
     - x = 1932.00 to 2033.76
   * - south, between sensitivity bank 7 and the reorder SRAM
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
       (18 pins)
     - Metal2
     - x = 1700.64 to 2401.44
   * - west
     - ``s_axis_*`` (68 pins)
     - Metal3
     - y = 498.54 to 776.58
   * - east
     - ``m_axis_*`` (36 pins)
     - Metal3
     - y = 212.94 to 259.14

Within each edge the pin placer orders the pins by the cells that they
drive or that drive them, not by name or bit, so the order and the west and
east spans change with the netlist (the spans above are the pin centres in
the committed LEF). The LEF gives every pin's
position, and the chip's routes must be taken from it. The respin changes
no pin.

Supply
------

.. list-table::
   :header-rows: 1

   * - pin
     - layer
     - shape
   * - ``VDD``
     - TopMetal1
     - 56 north-south straps, 2.4 um wide and the full height of the die,
       centred at x = 47.4 um + k * 50.4 um (k = 0 to 55)
   * - ``VSS``
     - TopMetal1
     - 56 north-south straps, 2.4 um wide and the full height of the die,
       centred at x = 22.2 um + k * 50.4 um (k = 0 to 55)

Both nets serve the standard cells and the SRAMs, whose array supply is tied
to ``VDD`` inside the block. The chip feeds the block from east-west
TopMetal2 straps that cross the TopMetal1 straps and join them by TopVia2 at
every crossing of the same net. The block's IR analysis takes one strap of
each net every 100 um, ``VDD`` at y = 25 um + k * 100 um and ``VSS`` at
y = 75 um + k * 100 um, and treats the 840 ``VDD`` and 784 ``VSS``
crossings as ideal sources (``signoff/sense_feeds.toml``, written by
``make feeds``). For another pitch, ``make feeds FEED_PITCH=...`` writes the
points again and the IR check must be run again.

The block's drop therefore counts only from the crossings into the block.
In the sign-off of the base at 5ce07ea it was 0.077% of
the supply on ``VSS`` (0.92 mV) and 0.080% on ``VDD`` (0.96 mV) at 79.7 mW
on the sustained workload, against the specification's 3% for each rail.
The drop of the chip's grid up to the crossings adds to it, so if the chip
holds the same 3% at the cells, its share up to the crossings is 3% less the
block's own drop. At 79.7 mW each rail carries about 66 mA at the typical
1.2 V, or 1.2 mA a strap. Along a TopMetal1 strap (8.8 mohm/um) feeds 100 um
apart add under 0.1 mV, so a chip grid at any pitch up to about 200 um
leaves the block's drop unchanged.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - mode
     - tree root
   * - ``clk``
     - 8.333 ns
     - ``func``
     - core clock mux
   * - ``ring_clk``
     - 50 ns
     - ``func``
     - ring clock mux
   * - ``scan_clk``
     - 40 ns
     - ``shift``
     - both muxes

The three clocks are asynchronous to one another. ``test_mode`` selects
``scan_clk`` at both muxes, which have no glitch protection, so
``test_mode`` may change only while no clock runs.

Insertion is the clock arrival at the block's registers, SRAMs left out,
with extracted parasitics and no source latency. The Liberty views carry it
in every arc, and the chip's tree must drive each clock pin early by the
mean below to balance the block against its own registers. The figures were
measured by ``make handoff`` on the base in the closing run of
28 December, in the build that wrote the views of 5ce07ea
(``handoff/base/*.log``).

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - registers
     - corner
     - least (ns)
     - mean (ns)
     - most (ns)
   * - ``clk``
     - ``func``
     - 6,171
     - slow
     - 2.341
     - 2.484
     - 3.030
   * - ``clk``
     - ``func``
     - 6,171
     - typ
     - 1.514
     - 1.599
     - 2.010
   * - ``clk``
     - ``func``
     - 6,171
     - fast
     - 1.037
     - 1.100
     - 1.424
   * - ``ring_clk``
     - ``func``
     - 346
     - slow
     - 1.136
     - 1.213
     - 1.273
   * - ``ring_clk``
     - ``func``
     - 346
     - typ
     - 0.729
     - 0.782
     - 0.828
   * - ``ring_clk``
     - ``func``
     - 346
     - fast
     - 0.492
     - 0.535
     - 0.567
   * - ``scan_clk``
     - ``shift``
     - 6,517
     - slow
     - 3.294
     - 3.454
     - 3.983
   * - ``scan_clk``
     - ``shift``
     - 6,517
     - typ
     - 2.058
     - 2.151
     - 2.554
   * - ``scan_clk``
     - ``shift``
     - 6,517
     - fast
     - 1.354
     - 1.422
     - 1.741

The ring tree is delayed in ``shift`` only (a buffer chain on the ring
mux's ``scan_clk`` input), so that there its registers are clocked with the
core's; in ``func`` the ring tree is the short one above.

Resets
------

Both resets are active low. ``ring_rst_n`` is asserted asynchronously and
released through a synchronizer on ``ring_clk``. ``rst_n`` passes a
synchronizer on ``clk`` in both directions, so a stream beat can still pass
each way at the first two rising ``clk`` edges after ``rst_n`` falls,
``s_axis_tready`` and ``m_axis_tvalid`` are low from then on, and at power-up
the neighbours must neither offer nor take beats until ``clk`` has made two
rising edges with ``rst_n`` low. In ``test_mode`` each synchronizer passes its
pin straight through.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum low time
   * - ``rst_n``
     - core, ``clk``
     - 4 ``clk`` cycles, with ``clk`` running
   * - ``ring_rst_n``
     - ring node and registers, ``ring_clk``
     - 4 ``ring_clk`` cycles, with ``ring_clk`` running

The resets are independent, and SRAM contents survive either.
``doc/interface.rst`` gives what each reset does.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, so the
chip sees each budget at the block pin as if the clock arrived with no
latency. Inputs are timed from an ``sg13g2_buf_4`` driver, and outputs into
10 fF (20 fF on ``m_axis_*``).

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - input delay
     - output delay
     - clock
   * - ``func``
     - ``s_axis_*``
     - 3.75 ns
     - 3.75 ns (``s_axis_tready``)
     - ``clk``
   * - ``func``
     - ``m_axis_*``
     - 5.4 ns (``m_axis_tready``)
     - 5.4 ns
     - ``clk``
   * - ``func``
     - ``ring_in_*``, ``ring_out_*``
     - 25 ns
     - 25 ns
     - ``ring_clk``
   * - ``func``
     - ``scan_in*``, ``scan_out*``
     - 3.33 ns (40% of the period)
     - 3.33 ns
     - ``clk``
   * - ``shift``
     - every port
     - 16 ns (40% of the period)
     - 16 ns
     - ``scan_clk``

Every minimum delay is 0 ns. In ``func`` the resets have no budget of their
own, and only their paths to the synchronizers are bounded, by one core
period.

Scan
----

Every functional flop is a scan flop in one of eight chains, from
``scan_in[k]`` to ``scan_out[k]``, all shifted by ``scan_clk``. Each chain
keeps the core and ring registers in separate segments, with a lockup latch
between them.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clock at every register
   * - functional
     - 0
     - 0
     - ``clk`` or ``ring_clk``
   * - shift
     - 1
     - 1
     - ``scan_clk``
   * - capture
     - 1
     - 0
     - ``scan_clk``

``scan_en`` is also the test enable of every clock gate. With ``test_mode``
low every ``scan_out`` reads low.

.. list-table::
   :header-rows: 1

   * - chain
     - registers in revision A
   * - 0 to 2 (``scan_in[2:0]`` to ``scan_out[2:0]``)
     - 815 each
   * - 3 to 7 (``scan_in[7:3]`` to ``scan_out[7:3]``)
     - 814 each

In revision B the pivot-fault flop, a spare scan flop, joins the chain link
between two core registers that passes nearest to it. In the respin of the
same build that was chain 2, which then has 816 registers. The lengths come
from the build that gave the insertion above.

Revisions
---------

Revision A is the base. Revision B is a metal-only respin of its final
layout, which changes the output rounding to round half to even and makes
``STATUS[1]`` a sticky pivot-fault bit (``doc/interface.rst``, Revisions).
It reconnects spare cells by wires and vias on the metal stack below
TopMetal1, and adds, moves or removes no cell.

.. list-table::
   :header-rows: 1

   * - item
     - revisions A and B
   * - outline, pins, supply straps, LEF
     - identical
   * - every layer through Cont, and every other layer outside the metal
       stack
     - identical, shown by the layer XOR (``xor.txt``)
   * - Metal1 to Metal5, Via1 to Via4
     - differ where spare cells are connected
   * - netlists, parasitics, timing views
     - written for each revision, insertion within 1 ps

``scripts/xor_layers.py`` takes the layer names from the kit's layer
properties and the metal stack from its stream map, XORs the two GDS files
on every layer, and prints the shapes of the difference for each. It fails
on any difference outside the metal stack. With ``make check-xor BAD=1`` it
compares against a copy of the respin with one logic cell moved by a site,
and fails. On revision B made at 5ce07ea (closing run of 28 December) it
passed, with differences only on the layers below (``handoff/xor.txt``,
``runs/respin.rst``).

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - area (um2)
   * - Metal1
     - 116
     - 1.5
   * - Via1
     - 232
     - 8.1
   * - Metal2
     - 535
     - 613.9
   * - Via2
     - 553
     - 19.9
   * - Metal3
     - 273
     - 1051.2
   * - Via3
     - 60
     - 2.2
   * - Metal4
     - 40
     - 299.1
   * - Via4
     - 17
     - 0.6
   * - Metal5
     - 8
     - 256.2

Hand-off views
--------------

``make handoff`` (``flow/handoff.mk``) reads the final database and GDS of
each revision, as ``make final`` and ``make respin`` leave them, and writes
into ``handoff/base`` and ``handoff/respin`` under the build folder:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``sense.gds``
     - the layout, the SRAMs and standard cells included
   * - ``sense.lef``
     - abstract with the pins, the supply straps and the obstructions
   * - ``sense_MODE_CORNER.lib``
     - timing view for ``func`` and ``shift`` at ``slow``, ``typ`` and
       ``fast``, each written in an OpenROAD session that loaded only that
       corner's libraries and parasitics
   * - ``sense.v``, ``sense_pg.v``
     - netlist without and with supply pins (the second with fill and tap
       cells)
   * - ``sense_CORNER.spef``
     - parasitics from OpenRCX with the kit's rules (the file that sign-off
       reads) and the technology LEF's via cut resistances, capacitance at
       1.12 times nominal for ``slow`` and 0.88 times for ``fast``, as
       sign-off scales it
   * - ``sense_MODE_CORNER.sdc``
     - stand-alone constraints for ``func`` and ``shift`` at each corner
       (see Hand-off constraints)
   * - ``xor.txt`` (in ``handoff``)
     - the layer XOR of the respin against the base

The timing views carry no on-chip variation, because OpenSTA writes them
with the derates set aside, so the chip's analysis must apply its own. They
are written without the SDC's input driver, and every arc starts from an
ideal edge at the pin. ``make views`` copies the LEF and the timing views
into ``views/`` for committing, where sign-off would compare them with the
ones just built (``[[rebuilt]]``). The committed views come from the base
and revision B of the closing run of 28 December (committed in 5ce07ea and
dfb4dee), whose sign-off compared them with the same build
(``views/README.rst``).

Hand-off constraints
--------------------

Each ``sense_MODE_CORNER.sdc`` holds everything that the block's committed
constraints set for that mode (clocks, propagated, with their uncertainty,
case analysis, derates, driving cell, loads, maximum fanout, maximum delays
and false paths) and sources no other file. Every input and output delay is
given against one register clock pin per clock (``-clock C -reference_pin
PIN``). The pin is the register nearest the mean clock arrival at that
corner, chosen by the build in a session with only that corner's Liberty and
SPEF, so the budgets of Port budgets count from the block's mean clock
arrival. The pins differ by corner, so each file must be used with the
Liberty and SPEF of its own corner. A header of comment lines names the
commit, the database and its sha256, the mode and corner, and the reference
pin of each clock. Units are ns and pF.

``make check-handoff-sdc`` reads each file in a fresh OpenSTA session with the
kit's and the SRAMs' Liberty of that corner, the hand-off netlist and SPEF,
and nothing of sign-off. It fails on any warning while loading, and it
compares the worst setup and hold slack from input ports and to output ports
with sign-off's run of the same database, with a tolerance of 0.05 ns, because
the two extractions differ by a few percent while a wrong reference pin moves
a port slack by 0.2 ns or more. On an earlier routed database of this flow
(``runs/handoff_sdc.rst``) the reference pins were those that sign-off chose
at every corner, and all 24 port slacks agreed with sign-off's within 1 ps.
``make signoff`` runs the check for both revisions after their sign-off. Only
OpenSTA has read the files; whether another timer takes the flat pin names
with brackets and ``$`` unescaped is not known.

Open items
----------

- The layout with the SRAM pin diodes, which these notes describe, has not
  been released. Release 1.0.1 (commit 8480016) is the last release. Its
  insertion, drop and pins are those of its own views, and its ring node
  has the two status faults that the current layout mends. Its layout has
  no SRAM pin diodes, and its GDS has not been checked for antennas with
  the SRAMs' own metal. Release 1.0.1 replaced release 1.0 (commit
  374ec16), which also has the configuration request fault. Its layout has
  no SRAM pin diodes, and its GDS has not been checked for antennas with
  the SRAMs' own metal.
