Beaumaris-VTX integration notes
===============================

Beaumaris-VTX is delivered as a hard block with ten SRAMs inside. These notes say what
the chip around it must provide. The behaviour at the ports is in *Beaumaris-VTX
interface* and the budgets in *Beaumaris-VTX specification*, section Timing budget.

Views
-----

``make views`` writes the hand-off views of the routed block into ``build/views`` and
then reads every view back. A mismatch in the read-back fails the target.

==============================================  ==========================================
file                                            contents
==============================================  ==========================================
``beaumaris_vtx.gds``                           layout, SRAMs included
``beaumaris_vtx.lef``                           abstract with the signal and supply pins,
                                                and an obstruction over the whole block
                                                on every layer it uses, Metal1 to
                                                TopMetal2
``beaumaris_vtx_slow.lib``, ``_typ``,           timing models in ``func``, one for each
``_fast``                                       corner
``beaumaris_vtx_slow.spef``, ``_typ``,          parasitics of each corner
``_fast``
``beaumaris_vtx.v``                             gate netlist with scan, without supply
                                                pins and without fill and decoupling
                                                cells
``beaumaris_vtx_pg.v``                          gate netlist with ``VDD`` and ``VSS`` on
                                                every cell, fill and decoupling cells
                                                included
``beaumaris_vtx_func_slow.sdc`` and the other   stand-alone constraints, one for each
five of mode and corner                         mode and corner
==============================================  ==========================================

The parasitics are extracted with the flow's extraction rules and the via resistances of
the technology LEF. The rules are nominal, so the slow corner takes 1.12 times their
capacitance and the fast corner 0.88 times, as in sign-off. The timing libraries are
those the flow reads (the platform's standard cells and the kit's SRAM).

Each timing model is written in an OpenROAD session of its own with only its corner
loaded, its SPEF, and the clock tree propagated. The clock ports are ideal when the model
is written, so the chip's own clock driver is counted once. The data ports keep the
specification's driving cell, because the model's setup and hold values are single
numbers and take the slew that the driver gives at the port. The models contain the
block's 5% on-chip variation derates, so the chip must not derate the block's arcs again.
Shift mode has no model; scan timing at the chip level uses the netlist, the SPEF and
the shift constraints.

Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The committed constraints (``constraints/beaumaris_vtx_func.sdc`` and
``_shift.sdc``) take the port delays from sign-off's mean clock arrival, so they can only
be read where sign-off is installed. The stand-alone files are written by ``write_sdc``
in a session that read the committed constraints with the clock tree built and the
corner's SPEF loaded. They contain the same clocks, uncertainties, case analysis,
exceptions, derates, loads and driving cells. Each port delay carries the register clock
pin that sign-off's mean arrival resolved to as its ``-reference_pin``. That pin can
differ between corners, so there is one file for each mode and corner. Reading a
stand-alone file on the netlist with the same SPEF gives the committed constraints'
port slacks to 0.5 ps. After a change to the committed constraints the stand-alone files
must be written again, and they are never edited by hand.

At the chip level, where only the model's ports exist, a port delay moves from its
reference pin to the block's clock pin by that pin's clock arrival (late for ``-max``,
early for ``-min``). It is added to an input delay and subtracted from an output delay.
The read-back writes the chip-level port constraints this way for each corner.

Read-back
~~~~~~~~~

``scripts/views_readback.py`` reads the views in fresh sessions and fails on the first
view that does not match:

* the LEF in OpenROAD with the kit's technology LEF: a ``BLOCK`` macro, a pin with
  shapes for every port of the netlist, ``VDD`` as power and ``VSS`` as ground, and an
  obstruction on every routing layer from Metal1 to TopMetal2
* each Liberty in OpenSTA: every port as a pin, ``clk`` and ``pclk`` as clocks with
  their clock tree arcs, setup and hold arcs on every input and a clock to output arc
  on every output that the block's own timing constrains, and the same arcs at every
  corner
* each stand-alone SDC on the routed database with the corner's SPEF: the port slacks of
  the committed constraints to 0.5 ps, and no ``source`` of sign-off's procedures
* each model in a small top that instantiates the block from its Liberty, with the same
  clocks, loads, driving cells and port delays moved to the clock pin: the port slacks
  of the block's own timing to 50 ps

The Liberty check was seen to fail on a model with the setup arc of ``hit_valid[0]``
removed (``tests/cases/views/missing_arc.py`` writes it from a fresh model).

The last check fails, so ``make views`` fails, and the timing models are not fit for
hand-off yet. On the route-5 database, 550 to 590 of 608 port slacks per corner differ
from the block's own timing by 56 ps to 0.3 ns. ``presetn`` setup reads 1.58 ns too
optimistic at the slow corner, because a model can't carry the reset's
``set_max_delay -ignore_clock_latency``, and hold reads 0.2 to 0.3 ns too optimistic at
many ports. The models' single-number arcs leave out the clock slew, which is a likely
cause, not yet confirmed. The models also have no arcs on ``apb_wdata[31:27]`` and
``apb_rdata[31:27]``, which the registers don't use. In shift mode, ``test_mode`` and
``apb_wdata[31:27]`` read -11.18 ns with the stand-alone constraints against no slack
with the committed ones, not yet explained. ``make signoff`` does not depend on the views.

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

Each supply net (``VDD``, ``VSS``) has five TopMetal2 pins of 20 x 10 um on the north
side of the block's core ring, to be joined to the chip's core trunk above them. The VDD
pins span y = 1,159.34 to 1,169.34 um and the VSS pins y = 1,147.34 to 1,157.34 um, below
the north die edge at 1,175.58 um. The pins of both nets are centred at the same x.

The currents below are static currents at the peak workload (typical corner, 1.20 V,
66.1 mW), from run ``peak-window`` on the routed database of ``route-5`` (RTL of commit
0d907cd). They rest on the SRAM Liberty's power, which is an estimate (run record
*Power at the peak workload*, section SRAM power).

===  ========  ===========  ===========  ===========  ===========
pin  x (um)    VDD (mA)     VDD x1.25    VSS (mA)     VSS x1.25
===  ========  ===========  ===========  ===========  ===========
1    228.67    11.5         14.4         11.5         14.4
2    686.01    11.5         14.4         11.3         14.1
3    1143.36   10.8         13.5         12.0         15.0
4    1600.70   11.4         14.3         10.1         12.6
5    2058.04   9.9          12.3         10.2         12.7
all            55.1         68.9         55.1         68.8
===  ========  ===========  ===========  ===========  ===========

The specification limits the static drop to 2% per rail at 1.25 times the peak
workload's power, and the chip's trunk adds its own drop to the block's. The block's
grid takes 0.46% (5.5 mV) of VDD and 0.38% (4.6 mV) of VSS at that power, with the five
pins of each net held at one voltage. The chip's trunk therefore may drop at most 1.54% (18.5 mV) on VDD and
1.62% (19.4 mV) on VSS up to the pins at 68.9 mA per net. A trunk that holds the five
pins of a net at different voltages shifts current between them, and that case was not
analysed.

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
