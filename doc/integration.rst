Beaumaris-VTX integration notes
===============================

Beaumaris-VTX is delivered as a hard block with ten SRAMs inside, and as a six-layer
derivative with twelve SRAMs (section Six-layer derivative). These notes say what the
chip around it must provide. The behaviour at the ports is in *Beaumaris-VTX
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

Timing models
~~~~~~~~~~~~~

Each timing model is written in an OpenROAD session of its own with only its corner
loaded, its SPEF, and the clock tree propagated. With several corners loaded in one
session, ``write_timing_model`` gives the fast model the slow corner's clock to output
delays, which would hide hold misses at the chip level. The arcs begin at the block's pins.
Every input, the clock ports included, takes the transition that the specification's
driving cell (``sg13g2_buf_4``) gives at the port, but not the cell's delay, because
``write_timing_model`` counts a driving cell's delay into every arc and the chip's own
driver would add its delay again. Shift mode has no model. Scan timing at the chip level
uses the netlist, the SPEF and the shift constraints.

The models are nominal. ``write_timing_model`` ignores ``set_timing_derate``, so the arcs
contain none of the block's 5% on-chip variation derates, and the chip's own derates act
on the model's clock to output arcs like on any cell arc. The setup or hold value of an
input is a single number, the data delay less the clock latency to the capturing
register, and a derate can't act on its two parts in opposite directions. The block's own
slack at an input is therefore lower than the model's by up to 5% of the data delay and
the clock latencies behind it. The read-back writes this allowance for every port and
corner (``readback/allowance_slow.tsv`` and so on), and chip-level paths into the block's
inputs must keep it as slack. With the chip's derates the outputs read pessimistic
instead, by 5% of the reference pin's latency (69 to 156 ps at the slow corner, measured
on the clock tree database of route-7 with placement estimates).

The largest allowances on route-20's routed database (release 1.2.3, ``make views`` on the
release run's databases, run views-20, the same as on route-19's of release 1.2.2) are 497 ps of setup (``hit_phi[25]``) and 299 ps
of hold (``hit_phi[28]``) at the slow corner, 288 and 185 ps at the typical one and 180
and 122 ps at the fast one. On route-16's (release 1.2, run views-16) they were 587 and
313 ps at the slow corner, on route-12's (release 1.1) 588 and 315 ps, and on route-9's
(run views-9, release 1.0) 513 and 341 ps.

Port constraints at the chip level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where only the model's ports exist, a port delay moves from its reference pin to the
block's clock pin by the clock latency from that pin to the reference pin (late for
``-max``, early for ``-min``). It is added to an input delay and subtracted from an
output delay. The latency is taken as the model takes it, without the driving cell on the
clock port and without derates, so the model in a top gives the block's nominal port
slacks. The read-back writes the chip-level port constraints
this way for each corner (``readback/top_slow.sdc`` and so on).

The reset bounds (``set_max_delay -ignore_clock_latency`` from ``rst_n`` and ``presetn``)
ignore the clock latency at both ends, but the model's recovery arc has the capturing
register's clock latency already taken off. At the chip level each bound must therefore
be reduced by the longest clock latency of the registers behind the port. ``presetn``
reaches reset synchronizers on both the ``pclk`` and the ``clk`` tree, so its reduced
bound is pessimistic by the spread of their latencies (1.45 ns at the slow corner on
route-7's clock tree database). The block also bounds ``presetn`` into
``u_apb_core_reset`` to 4.0 ns, which the model does not carry, so the chip takes the
tightest of the port's reduced bounds for all of its registers. The read-back writes the
reduced bounds with the port constraints.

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

Port slacks are taken from the timing paths through each port. OpenSTA's slack property
of a port also reads a number where no path exists, taken from the port's arrival alone.
It did so for ``test_mode`` (held by case analysis) and ``apb_wdata[31:27]`` (unused) in
shift mode with the stand-alone constraints but not with the committed ones, which gave
the earlier mismatch of -11.18 ns, and the Liberty check then asked for arcs on ports
without a path.

Read-back
~~~~~~~~~

``scripts/views_readback.py`` reads the views in fresh sessions, checks every view and
corner, and fails if any of them does not match:

* the LEF in OpenROAD with the kit's technology LEF: a ``BLOCK`` macro, a pin with
  shapes for every port of the netlist, ``VDD`` as power and ``VSS`` as ground, and an
  obstruction on every routing layer from Metal1 to TopMetal2
* each Liberty in OpenSTA: every port as a pin, ``clk`` and ``pclk`` as clocks with
  their clock tree arcs, setup and hold arcs on every input and a clock to output arc
  on every output that has a timing path in the block's own timing, and the same arcs at
  every corner
* each stand-alone SDC on the routed database with the corner's SPEF: the port slacks of
  the committed constraints to 0.5 ps, and no ``source`` of sign-off's procedures
* each model in a small top that instantiates the block from its Liberty, with the
  chip-level port constraints: the port slacks of the block timed under the constraints
  the model was written from (input transitions in place of driving cells, no derates)

The model's arcs are written to 0.01 ps, so the model check allows 1 ps. Two things that
a model cannot hold add to that at each output, and the read-back takes both from the
block's own timing, port by port:

* An output's table gives the driver's delay at the net's whole capacitance with the wire
  folded in, where the block's delay calculation reads the driver at the wire's
  effective capacitance and adds the wire's own delay. The two differ by a share of the
  wire delay from the driver to the port, which is the allowance.
* The model holds one clock to output delay for each edge, the late one, and a hold
  check at the top reads it too. The block's early arrival at the port is earlier by the
  spread between its early and late clock latencies and paths, so the model's hold slack
  at an output may be larger than the block's by that much, which is the second
  allowance. On route-12 it was at most 1.8 ps at the slow corner (``apb_rdata[20]``), and
  0.4 ps at the fast one (route-9: 1.7 and 0.4 ps). A chip-level hold check on the model therefore reads up to
  that much optimistic at the block's outputs and should keep it as margin.

The setup slack of a reduced reset bound may read lower than the block's by the
latency spread of its registers, never higher. The clock ports are not compared, since
their slack in the block is that of the worst register path inside it.

The first read-back of route-8 allowed only the wire delay at the outputs and failed on
``apb_rdata[6]``, whose hold slack read 0.7848 ns in the top against 0.7831 ns in the
block, 1.6 ps apart where that limit was 1.4 ps. The cause was the second item above: the
block's late arrival at that port is 2.2630 ns and its early one 2.2614 ns, because the
``pclk`` tree's early latency to the register is 1.6 ps shorter than its late one, and the
model's arc (2.2630 ns at the port's load) is the late arrival. With the early arrival
allowed for, the read-back passed at every corner, on route-8's views, on route-9's (run
views-9) and again on route-12's (``make views``, run views-12): port slacks of the
stand-alone constraints to 0.0 ps in both modes at every corner, and the models in a top
to 3.9 ps (slow), 4.0 ps (typical) and 4.1 ps (fast), within the measured allowances.
The wires from the ``dec_data`` drivers to their ports take up to 189 ps at the slow
corner (``dec_data[8]``), and the early arrival came up to 1.8, 0.8 and 0.4 ps before
the late one at the slow, typical and fast corners. On route-20's views (run views-20), as
on route-19's (views-19), the models in a top read to 4.2, 4.4 and 4.0 ps, the ``dec_data`` wires up to 187 ps
(``dec_data[10]``), and the early arrival came up to 1.4, 0.6 and 0.3 ps before the late
one. On route-9 the same read-back with the fast model read as the slow one failed 599
port slacks; that bad input was not run again on route-12.

The Liberty check was seen to fail on a model with the setup arc of ``hit_valid[0]``
removed (``tests/cases/views/missing_arc.py`` writes it from a fresh model), and the model
check on a model with that arc made 2 ps longer (``tests/cases/views/shifted_arc.py``).
``make signoff`` does not depend on the views.

Clocks and resets
-----------------

``clk`` (120 MHz) and ``pclk`` (50 MHz) are asynchronous to each other, and every
crossing between them is synchronized inside the block. Both resets are asserted
asynchronously and released through the block's own synchronizers, so they may come
from any source. Both must be held asserted while ``test_mode`` changes.

After ``rst_n`` is released the block clears its SRAMs and needs the APB settings once
more, which the APB slave sends by itself. The first end of event that follows 16 quiet
cycles after that (528 cycles after the release at the earliest) ends resync and opens no
event, and the first complete event after it is the first processed. The trigger should
expect no decision for the events in flight at the reset, nor for the event that ends
resync.

Clock latency and skew
~~~~~~~~~~~~~~~~~~~~~~

The clock latencies below are late arrivals from the block's clock pins to the register
clock pins, on the routed database of route-16 (release 1.2) with each corner's extracted
parasitics and the SDC's derates (``scripts/clock_groups.py``). The chip must balance its
own clock to the block's mean port register latency, against which the port budgets of
*Beaumaris-VTX specification*, section Timing budget, are counted.

=====  =====  ======  =========  =========  =========  =========  ===========
mode   clock  corner  registers  mean (ns)  min (ns)   max (ns)   skew (ns)
=====  =====  ======  =========  =========  =========  =========  ===========
func   clk    slow    5,088      2.596      2.451      2.741      0.290
func   clk    typ     5,088      1.655      1.532      1.757      0.225
func   clk    fast    5,088      1.117      1.025      1.195      0.170
func   pclk   slow    283        1.646      1.534      1.760      0.226
func   pclk   typ     283        1.040      0.965      1.110      0.145
func   pclk   fast    283        0.684      0.641      0.727      0.086
shift  clk    slow    5,371      2.591      2.388      2.741      0.353
shift  clk    typ     5,371      1.653      1.532      1.757      0.225
shift  clk    fast    5,371      1.116      1.025      1.195      0.170
=====  =====  ======  =========  =========  =========  =========  ===========

Release 1.1's block (route-12) had a mean of 2.593 ns and a skew of 0.287 ns on ``clk``
at the slow corner in ``func``. Release 1.0's tree (route-9) had a mean of 2.937, 1.868
and 1.280 ns and a skew of 0.676, 0.442 and 0.328 ns on ``clk`` at the slow, typical and
fast corners in ``func``.

In ``shift`` the APB registers are clocked from ``clk`` through the test clock mux, so
``clk`` reaches every register. The registers at the ports (227 on ``clk``, 153 on
``pclk`` in ``func``) have a mean of 2.597, 1.640 and 1.101 ns on ``clk`` and 1.582,
1.000 and 0.659 ns on ``pclk`` at the slow, typical and fast corners.

Port timing
~~~~~~~~~~~

Worst port slacks of route-20 (release 1.2.3; route-19's of release 1.2.2 were the same)
under the committed constraints, with each corner's extracted parasitics and propagated
clocks (``make views``, run views-20, from
the port tables it writes for the stand-alone constraints, printed by
``scripts/port_slack_table.py``). Setup is given at the slow corner and hold at the fast
one, where each is worst.

==========================  ===================  ===================  ===================  ===================
ports                       setup, func (ns)     hold, func (ns)      setup, shift (ns)    hold, shift (ns)
==========================  ===================  ===================  ===================  ===================
``hit_*``, ``seed_*``       2.096                0.097                20.391               0.099
``dec_*``                   2.011                0.205                21.216               0.202
``apb_*``, ``presetn``      1.554                0.143                18.833               0.055
``scan_in``, ``scan_en``    2.544                0.102                16.819               0.105
``scan_out``                2.304                0.165                21.509               0.162
``rst_n``                   5.054                0.183                18.462               0.186
==========================  ===================  ===================  ===================  ===================

The setup slack of ``presetn`` in ``func`` is that of its 4.0 ns bound into
``u_apb_core_reset``. Since release 1.2.2 an input register or reset synchronizer that a
port feeds with under 0.10 ns of hold in ``shift`` has a delay cell ahead of it, which
raised the worst input hold from 0.041 ns (route-16) to 0.097 ns in ``func`` and from
0.016 ns (route-18, release 1.2.1) to 0.055 ns in ``shift``.

Settings
--------

Software writes the settings registers in any order and then writes 1 to ``APPLY``. The
group is used from the event after the next one to open, and stays in force until the
next ``APPLY``, across core resets. An APB reset returns the defaults.

Power
-----

Each supply net (``VDD``, ``VSS``) has five TopMetal2 pins of 20 x 10 um on the north
side of the block's core ring, to be joined to the chip's core trunk above them. The VDD
pins span y = 1,162.34 to 1,172.34 um and the VSS pins y = 1,147.34 to 1,157.34 um, below
the north die edge at 1,175.58 um. The pins of both nets are centred at the same x.

The currents below are static currents at the peak workload (typical corner, 1.20 V,
54.53 mW), from sign-off run ``signoff-12`` on the routed database of ``route-16``, the
signed-off database of release 1.2 (``scripts/power_tables.py``). Release 1.1's
(route-12, 54.56 mW) were within 0.03 mA of these at every pin. Release 1.0 drew 55.0 mA
per net at 66.00 mW. They rest on the SRAM Liberty's power, which is an estimate (run
record *Power at the peak workload*, section SRAM power).

===  ========  ===========  ===========  ===========  ===========
pin  x (um)    VDD (mA)     VDD x1.25    VSS (mA)     VSS x1.25
===  ========  ===========  ===========  ===========  ===========
1    228.67    9.46         11.82        9.45         11.81
2    686.01    9.49         11.86        9.35         11.68
3    1143.36   8.93         11.16        9.92         12.40
4    1600.70   9.45         11.81        8.31         10.39
5    2058.04   8.13         10.16        8.42         10.53
all            45.44        56.81        45.45        56.81
===  ========  ===========  ===========  ===========  ===========

The specification limits the static drop to 2% per rail at 1.25 times the peak
workload's power, and the chip's trunk adds its own drop to the block's. The block's
grid takes 0.340% (4.08 mV) of VDD and 0.309% (3.70 mV) of VSS at that power, with the
five pins of each net held at one voltage. The chip's trunk therefore may drop at most
1.66% (19.9 mV) on VDD and 1.69% (20.3 mV) on VSS up to the pins at 56.8 mA per net. A
trunk that holds the five pins of a net at different voltages shifts current between
them, and that case was not analysed.

Pins and keep-outs
------------------

The signal pins sit on the die edge, on Metal3 (0.2 x 0.72 um) on the west and east
sides and on Metal2 (0.2 x 0.72 um) on the south side. The north side has only the supply
pins on TopMetal2.

==========================================  =====  ==================================
ports                                       side   span along the edge (um)
==========================================  =====  ==================================
``hit_*``, ``seed_*``                       west   y = 191.0 to 1,003.3
``clk``, ``rst_n``                          west   y = 652.2 and 522.8, between the
                                                   SRAM rows
``dec_*``                                   east   y = 212.8 to 416.1
``apb_*``, ``pclk``, ``presetn``            south  x = 30.1 to 493.8, west of the
                                                   south SRAM row
``scan_*``, ``test_mode``                   south  x = 1,792.7 to 2,017.3, east of
                                                   the south SRAM row
``VDD``, ``VSS``                            north  five pins each, see Power
==========================================  =====  ==================================

The spans are those of the placed database of run route-7, whose placement route-8, route-9 and route-12 share (the placed databases of route-9, route-11 and route-12 are byte for byte route-8's). The pin placer may move a
pin along its span in a later run, but never to another side, because the floorplan
check fails a pin on the wrong side. The chip needs no keep-out beyond the block's
outline, since the supply ring lies at least 3.24 um and the SRAMs 30.24 um inside the
die edge, and the block's LEF obstructs every layer over the whole outline.

Routing over the block
----------------------

The block uses Metal1 to Metal5 and TopMetal1 for signals, and TopMetal2 for its own
power mesh. Nothing of the chip may be routed over it, on any layer.

Test
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]`` with ``scan_en`` as the shift
enable, at up to 30 MHz on ``clk``. ``test_mode`` must be 1 for both shift and capture.
It opens every clock gate, moves the APB domain onto ``clk``, bypasses the reset
synchronizers and holds the SRAMs disabled, so the SRAMs are not tested through scan.

Six-layer derivative
--------------------

The derivative is integrated as the block is. Its views are built by ``make views
LAYERS=6`` into ``build/vtx6/views`` with the same file names, and everything above holds
for it except the figures of this section. Its figures are those of flow run
d6-route-4 (release run of 57517ad, release 1.2), its sign-off run d6-signoff-3 and its
views run d6-views-4, except those of section Views, which are of d6-route-8 (release run
of 6bde154, release 1.2.3) and its views run d6-views-8. The pin spans are the same in
d6-route-3 and d6-route-4.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 2,458.08 x 1,262.52 um (3.103 mm2), the core (30.24, 30.24) to (2,427.84,
1,232.28) um. The port widths at six layers are in *Beaumaris-VTX interface*, section
Ports.

==========================================  =====  ==================================
ports                                       side   span along the edge (um)
==========================================  =====  ==================================
``hit_*``, ``seed_*`` (206)                 west   y = 188.6 to 1,058.0
``clk``, ``rst_n``                          west   y = 739.6 and 522.9, between the
                                                   SRAM rows
``dec_*``                                   east   y = 387.7 to 641.3
``apb_*``, ``pclk``, ``presetn``            south  x = 30.2 to 316.3, west of the
                                                   south SRAM row
``scan_*``, ``test_mode``                   south  x = 2,141.3 to 2,157.6, east of
                                                   the south SRAM row
``VDD``, ``VSS``                            north  five pins each at x = 245.8, 737.4,
                                                   1,229.0, 1,720.7 and 2,212.3
==========================================  =====  ==================================

Clock latency and skew
~~~~~~~~~~~~~~~~~~~~~~

Late arrivals from the clock pins to the register clock pins, with each corner's
extracted parasitics and the SDC's derates (``scripts/clock_groups.py``):

=====  =====  ======  =========  =========  =========  =========  =========  ==============
mode   clock  corner  registers  mean (ns)  min (ns)   max (ns)   skew (ns)  port registers
                                                                             mean (ns)
=====  =====  ======  =========  =========  =========  =========  =========  ==============
func   clk    slow    5,524      2.718      2.596      2.894      0.298      2.670
func   pclk   slow    284        1.624      1.519      1.674      0.155      1.604
func   clk    typ     5,524      1.727      1.620      1.865      0.245      1.684
func   pclk   typ     284        1.028      0.964      1.059      0.095      1.016
func   clk    fast    5,524      1.162      1.079      1.267      0.188      1.132
func   pclk   fast    284        0.679      0.648      0.695      0.047      0.673
shift  clk    slow    5,808      2.712      2.487      2.894      0.407      2.634
shift  clk    typ     5,808      1.723      1.588      1.865      0.278      1.668
shift  clk    fast    5,808      1.160      1.079      1.267      0.188      1.123
=====  =====  ======  =========  =========  =========  =========  =========  ==============

In ``shift`` the APB registers, clocked from ``clk`` through the test clock mux, are the
earliest, and the spread at the slow corner is 0.407 ns with the derate (0.389 ns by
sign-off, without it). Shift runs at 30 MHz, and its hold paths are signed off.

Power
~~~~~

The derivative draws 62.84 mW at the peak workload (typical corner, 1.20 V), of
which 29.58 mW in the SRAMs by their typical Liberty, an estimate. The supply pins are
20 x 10 um on TopMetal2, VDD at y = 1,249.28 to 1,259.28 um and VSS at y = 1,234.28 to
1,244.28 um.

===  ========  ===========  ===========  ===========  ===========
pin  x (um)    VDD (mA)     VDD x1.25    VSS (mA)     VSS x1.25
===  ========  ===========  ===========  ===========  ===========
1    245.80    10.91        13.63        11.75        14.68
2    737.42    10.77        13.46        10.82        13.53
3    1229.04   10.80        13.50        10.61        13.26
4    1720.65   9.77         12.21        9.97         12.46
5    2212.27   10.13        12.66        9.22         11.53
all            52.37        65.46        52.37        65.46
===  ========  ===========  ===========  ===========  ===========

The grid takes 0.316% (3.79 mV) of VDD and 0.353% (4.24 mV) of VSS at 1.25 times the
workload's power, with the five pins of each net held at one voltage, so the chip's
trunk may drop at most 1.68% (20.2 mV) on VDD and 1.65% (19.8 mV) on VSS at 65.5 mA per
net up to the pins. In d6-route-3 (release run of 186403e) the grid took 0.452% of VDD
at the same scale, with the cells placed otherwise.

Views
~~~~~

``make views LAYERS=6`` on d6-route-8 (release 1.2.3, run d6-views-8) read back every
view, with the same figures as on d6-route-7 (release 1.2.2, run d6-views-7): port slacks of the stand-alone constraints to 0.0 ps in both modes at every corner,
and the models in a top to 4.4 ps (slow), 4.5 ps (typical) and 6.0 ps (fast), within the
measured allowances. The largest input allowances at the slow corner are 582 ps of setup
(``hit_eta[27]``) and 313 ps of hold (``hit_eta[31]``); the wires from the drivers to the
ports take up to 166.2 ps (``dec_data[12]``), and the early arrival at an output comes up
to 0.9 ps before the late one (``apb_rdata[9]``). On d6-route-4 (run d6-views-4) the
models read to 2.6, 2.8 and 3.5 ps. The views of d6-route-3 had failed this read-back at
``scan_in[6]``, whose chain then started on a ``pclk`` register behind the clock
crossing's ``set_max_delay``; every chain now starts on a ``clk`` flop.

Worst port slacks of d6-route-8 under the committed constraints (run d6-views-8, printed
by ``scripts/port_slack_table.py``), setup at the slow corner and hold at the fast one.
They are d6-route-7's but for the scan inputs' setup in ``func``, 1 ps less:

==========================  ===================  ===================  ===================  ===================
ports                       setup, func (ns)     hold, func (ns)      setup, shift (ns)    hold, shift (ns)
==========================  ===================  ===================  ===================  ===================
``hit_*``, ``seed_*``       1.923                0.132                20.218               0.134
``dec_*``                   1.192                0.280                20.397               0.278
``apb_*``, ``presetn``      1.289                0.158                18.223               0.083
``scan_in``, ``scan_en``    2.452                0.166                17.096               0.169
``scan_out``                1.543                0.178                20.747               0.176
``rst_n``                   4.251                0.336                17.765               0.339
==========================  ===================  ===================  ===================  ===================

Revision B
~~~~~~~~~~

Revision B of the derivative changes one bit at the ports. A decision word with
``missing`` or ``mismatch`` set has ``accept`` at 0, where revision A sets it when a
cluster is kept. A receiver that triggers on ``accept`` alone no longer takes such events,
and one that already checked the two flags sees no change. The count field and the
records still follow, so a receiver that reads the records of every event with a
nonzero count gets the same words as before. The outline, pins, supply, clocks and port
budgets are those of the derivative, since revision B is a metal-only change of its
routed layout.
