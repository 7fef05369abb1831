Beaumaris-VTX integration notes
===============================

Beaumaris-VTX is delivered as a hard block with ten SRAMs inside. These notes say what
the chip around it must provide. The behaviour at the ports is in *Beaumaris-VTX
interface* and the budgets in *Beaumaris-VTX specification*, section Timing budget.

Views
-----

``make views`` writes the hand-off views of the routed block into ``build/views``.

============================================  ==========================================
file                                          contents
============================================  ==========================================
``beaumaris_vtx.gds``                         layout, SRAMs included
``beaumaris_vtx.lef``                         abstract with pins and obstructions
``beaumaris_vtx_slow.lib``, ``_typ``,         timing models, each written in a session
``_fast``                                     of its own with only that corner loaded
``beaumaris_vtx.v``                           gate netlist, scan included
``beaumaris_vtx.spef``                        parasitics from the flow's extraction
                                              rules, the platform's only set
``beaumaris_vtx_func.sdc``, ``_shift.sdc``    the block's constraints by mode
============================================  ==========================================

The timing models are written with ideal drivers on the ports, so the chip's own
driving cells are not counted twice.

Clocks and resets
-----------------

``clk`` (120 MHz) and ``pclk`` (50 MHz) are asynchronous to each other, and every
crossing between them is synchronized inside the block. Both resets are asserted
asynchronously and released through the block's own synchronizers, so they may come
from any source. Both must be held asserted while ``test_mode`` changes.

After ``rst_n`` is released the block clears its SRAMs and needs the APB settings once
more, which the APB slave sends by itself. Events are taken again from the first end of
event that follows 16 quiet cycles after that (typically 530 cycles after the release),
so the trigger should expect no decision for the events in flight at the reset.

Settings
--------

Software writes the settings registers in any order and then writes 1 to ``APPLY``. The
group is used from the event after the next one to open, and stays in force until the
next ``APPLY``, across core resets. An APB reset returns the defaults.

Power
-----

Each supply net (``VDD``, ``VSS``) has five TopMetal2 pins on the north edge, to be
joined to the chip's core trunk above them. The block's grid was sized so that its own
static drop stays within the specification's share. The chip's trunk adds its own drop
on top, so the chip's budget must leave room for the block's measured figure (see the
run records).

Routing over the block
----------------------

The block uses Metal1 to Metal5 and TopMetal1 for signals, and TopMetal2 for its own
power mesh. Nothing of the chip may be routed over it.

Test
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]`` with ``scan_en`` as the shift
enable, at up to 30 MHz on ``clk``. ``test_mode`` must be 1 for both shift and capture.
It opens every clock gate, moves the APB domain onto ``clk``, bypasses the reset
synchronizers and holds the SRAMs disabled, so the SRAMs are not tested through scan.
