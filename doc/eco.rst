Metal-only changes
==================

A change after the masks are made is done in metal and via layers only, on spare cells
that the tape-out base carries. The base of both configurations is built by the normal
flow with spare cells (release 1.3). Revision B of the six-layer derivative is the first
change made this way (release 1.3.1).

Tape-out base
-------------

Spare cells
~~~~~~~~~~~

The flow places spare cells in clusters of one kit at the end of the floorplan stage,
after the power grid and before global placement (``flow/spare_cells.tcl``). The kit,
its count, the placement rule and the reasons are given in the *Beaumaris-VTX
specification*, section Spare cells. Each cluster is placed as a fixed block on free row sites, clear of the
SRAMs and their keep-outs, so that global and detailed placement, the clock tree builder
and every repair place around it. Every spare, tie and tie net is marked dont_touch, so
repair_design, repair_timing, the hold repair and the routed ECO can neither use, size
nor remove a spare.

Every spare input is held by a tie cell in its own cluster, and no tie drives more than
eight pins, the library's fanout limit. Spare outputs are left open. The spare flop
(``sg13g2_dfrbp_1``) has its clock, data and reset pins held, with the reset asserted,
so it is no clock sink and its output is constant. It is not a scan flop, so the scan
stitching never takes it, and the scan check counts it apart by name.

``scripts/spare_report.py`` reads a placed or routed database and lists the clusters,
their kits, the spare area and its share of the standard-cell area, and the largest
Manhattan distance from a standard cell to the nearest cluster. It fails on a missing
kit cell, an input not held by a tie of its own cluster, a tie with more than eight
loads, a connected spare output or a distance over 150 um.

Clock skew in shift
~~~~~~~~~~~~~~~~~~~

In ``shift`` the pclk registers take ``clk`` through the test clock mux. The routed skew
repair balances the ``func`` registers, and in ``shift`` the registers behind the mux
were the earliest. In the routed ECO's ``shift`` round, delay cells are placed ahead of
the mux's ``A1`` input, one to three, each the size that lowers the skew over every
``clk`` register most (``balance_test_leg`` in ``flow/clock_skew_eco.tcl``). ``A1`` is
not selected in ``func``, so ``func`` timing does not change.

Hold of scan paths and port inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The thinnest hold at the fast corner was on scan paths: a flop's ``Q`` straight into the
``SCD`` pin of its chain neighbour on a later branch of the tree, where the routed
repair stops at its 0.03 ns margin. In the routed ECO's ``shift`` round every ``SCD``
pin with less than 0.10 ns of hold (``BVTX_SCAN_HOLD_MARGIN``) gets a delay cell ahead of
it. Only the scan path is lengthened, and shift setup has over 14 ns of slack. The same
round gives a delay cell to a ``D`` or ``RESET_B`` pin that a port feeds with less than
0.10 ns of hold in ``shift`` (*Beaumaris-VTX specification*, section Timing budget).

Revision B
----------

Configuration
~~~~~~~~~~~~~

Revision B is a sign-off configuration of its own, ``beaumaris_vtx6_eco``:

* ``designs/beaumaris_vtx6_eco.json`` sets the define ``BVTX_REVISION_B`` and runs the
  bench on ``tests/cases/revb``.
* ``signoff/beaumaris_vtx6_eco.toml`` includes the derivative's limits unchanged.
  ``files.synth`` is revision B's synthesized netlist (``make synth LAYERS=6
  REVISION=B``), so that equivalence proves the changed layout against revision B and
  the RTL check compares it with revision B's RTL.
* Its ``[frozen]`` start is the base's ``6_final.odb`` from the same build, with the keep
  list ports, pins, pin order, outline, placement, base layers and clock tree, and the
  layers that the change needs.

Change stage
~~~~~~~~~~~~

The change is a scripted stage on the base's routed database:

#. Revision B's netlist is compared with revision A's, register by register, by
   equivalence: the registers whose next state differs are found, and their new next
   state is expressed over nets of the base that are proved equal to nets of revision
   B. Synthesis restructures more than the change (revision B's netlist differs from
   revision A's in ``u_recenter`` too, whose RTL did not change, and its ``dec_data[16]``
   cone is built of gates outside the kit), so gates are never matched by structure.
   The patch is the new function of the changed register inputs, mapped onto the kit.
#. Each patch gate is mapped onto the nearest free spare of its function, with the
   kit's inverters where a polarity differs.
#. The spares' inputs are released from their ties and connected, and the changed
   register input is moved to the patch output.
#. The touched nets lose their wires and are routed again incrementally. An antenna on a
   new wire is fixed by a layer jump, since a diode would add a cell.
#. Fill, GDS and reports are written as a flow variant of their own.

The base and revision B are built from the same checkout, since the synthesized
netlists carry the checkout's path in their source attributes. The ``[frozen]`` start is
the base's ``6_final.odb`` of that build.

Objects are found by query (the register by name, the nets by their connections), never
by names taken from one layout. Timing is read at both corners in both modes on the
extracted wires. No buffer can be added, so hold on a reconnected path rests on the
base's margins and the spare's own delay.

Accept gate
~~~~~~~~~~~

Only the decision word's ``accept`` changes. The gate sits on the decision-word leg of
``dec_data[16]``'s input in the output register's load, after the queue head is
selected. The record leg of the same register input (multiplicity bit 4) and the queue
of four waiting decisions are untouched, and the ``missing`` and ``mismatch`` bits are
already selected from the queue head there. In revision A's netlist that leg is one
two-input NAND, so the change takes one spare NOR2 or its equivalent and one two-input
gate.
