Routed margins of release 1.2.2
===============================

Release 1.2.1 signed off with +0.059 ns of setup and +0.016 ns of hold in the block and
+0.050 ns of setup in the derivative (route-18 / signoff-13, d6-route-6 / d6-signoff-4).
This record gives the causes read from those databases, the two changes to the routed ECO
that follow from them (5bcc871), the trials that judged the changes before a release run,
and the release run.

Causes
------

Paths were read with OpenSTA in OpenROAD on the final databases of route-18 and
d6-route-6, with the extracted parasitics that the project's hold report had written for
them and each mode's SDC, at the slow corner for setup and the fast corner for hold. The
block's worst setup path read +0.059 ns, as sign-off reads it.

**Block setup.** The worst path, ``u_recenter/search_index`` to
``g_layer[4].u_map/addr_q[11]``, crosses from the band to layer 4's channel through six
buffers that placement's repair had put on the long net, ``sg13g2_buf_1`` and ``_2``,
each driving 105 to 261 fF of wire in 0.67 to 0.96 ns, and then an ``sg13g2_nand2_1`` in
the map that drives 195 fF in 1.42 ns with a slew of 1.8 ns. The routed ECO's
``repair_timing`` works only on paths under its 0.03 ns margin, and its weak-driver step
(``buffer_setup_drivers`` in ``flow/repair_routed.tcl``) ran only after a setup miss, so
nothing sized these cells. Within 0.30 ns of setup the block had 9 paths with 13 such
drivers, the derivative 65 paths with 11, among them the derivative's worst path, where an
``sg13g2_inv_2`` drove 98 fF.

**Block hold.** In ``shift`` every port counts from the register nearest the mean
``clk`` arrival (``u_cluster_decision/g_bank[0].record_q[213]``, 0.975 ns at the fast
corner), while the ``pclk`` registers take ``clk`` behind the test clock mux and their
gates: ``u_apb_regs/working_q[64]`` at 1.154 ns. ``apb_wdata[1]`` reaches its ``D`` pin
through the input buffer and one ``sg13g2_o21ai_1`` (0.147 ns), which left +0.016 ns. All
29 endpoints under 0.05 ns were of this kind: 27 ``working_q`` and ``busy_q`` ``D`` pins
fed from APB ports and the two ``RESET_B`` pins of ``u_apb_reset`` fed from ``presetn``
(+0.038 ns). The flow log shows why the repair left them: the ``shift`` round after global
routing stopped at +0.037 ns on an ``SCD`` pin that it could not repair (RSZ-0064), the
routed ``shift`` round began at +0.03 ns, equal to its margin, and found nothing to
repair, and after the wires it routed again the flow read +0.01 ns. In the derivative the
``pclk`` registers sit elsewhere, and no APB endpoint was under 0.06 ns.

Changes
-------

5bcc871 changes the routed ECO (*Beaumaris-VTX specification*, section Timing budget):

* The functional round runs ``buffer_setup_drivers`` on every path within
  ``BVTX_ROUTED_SETUP_WINDOW`` (0.30 ns) before ``repair_timing``: a buffer or inverter
  of drive 1 or 2 on over 60 fF is sized to drive 4, another logic cell of drive 1 or 2 on
  over 60 fF gets an ``sg13g2_buf_8`` that takes its loads. The later rounds after a miss
  are unchanged.
* The ``shift`` round gives a delay cell (``sg13g2_dlygate4sd1_1``) to each ``D`` or
  ``RESET_B`` pin whose thinnest hold path starts at a port and reads under 0.10 ns
  (``BVTX_SCAN_HOLD_MARGIN``), as it did to ``SCD`` pins, unless a register path into the
  pin has less than 26 ns of ``shift`` setup, one ``func`` period plus 1 ns. The ports'
  own paths had at least 2.1 ns of ``func`` setup at the slow corner on route-18 (hit
  ports), and the resets over 1.5 ns.

Trials
------

Each trial ran the changed routed rounds (the flow's ``run`` target with the changed
``flow/repair_routed.tcl``) on a copy of a release 1.2.1 routed database, ``5_2_route.odb``
of route-18 or d6-route-6, which had already been through the routed rounds of 2947caf.
The test leg balance was left out in the trials, since the database already held its
delay cells, so the trials show the new steps and not a whole route stage. The figures
are OpenSTA's on the trial's own extraction, read as under Causes; they are not sign-off
runs. The skew step of the functional round resized one tree buffer in margin-t3, where
the routed tree was already balanced.

============================  ==============  ==============  ==============  ==============
figure                        margin-t1       margin-t2       margin-t3       margin-t4
============================  ==============  ==============  ==============  ==============
database                      route-18        route-18        route-18        d6-route-6
rounds run                    ``shift``,      ``shift``       ``func``, then  ``func``, then
                              ``D`` pins                      ``shift``       ``shift``
                              only
drivers sized, buffered       not run         not run         12, 2           10, 1
delay cells: scan, port       6, 81           6, 83           7, 84           7, 11
nets routed again             506             518             70, 527         33, 85
setup, ``func``, slow         +0.053 ns       +0.053 ns       +0.629 ns       +0.207 ns
hold, fast, worst mode        +0.039 ns       +0.055 ns       +0.049 ns       +0.048 ns
                              (``presetn``    (``shift``)     (``shift``)     (both modes)
                              removal)
before (release 1.2.1)        +0.059,         +0.059,         +0.059,         +0.050,
setup, hold                   +0.016 ns       +0.016 ns       +0.016 ns       +0.048 ns
============================  ==============  ==============  ==============  ==============

margin-t1 left ``presetn``'s removal at ``u_apb_reset`` as the worst hold, so the rule
took ``RESET_B`` pins too (margin-t2). Of the 6 ps of setup that margin-t1 lost, 4.7 ps
came from the capture clock of ``addr_q[11]``, earlier once the wires around the new
cells were routed again. In margin-t3 the block's worst setup path moved to the layer
maps' ``search_select_q`` into the cone engines (+0.629 ns), and its worst hold is on
``u_apb_regs/apb_rdata[15]`` from the status word in ``shift`` (+0.049 ns). The
derivative's worst setup in margin-t4 is from ``cluster_multiplicity_q[0]`` into the
cluster decision's ``work_eta[42]`` (+0.207 ns); its worst hold, +0.048 ns on
``u_recenter/stage3_n[18]`` from layer 1's cone engine, is a register path in both modes
that the change does not touch.

Release run of 5bcc871
----------------------

``make signoff`` of 5bcc871 from a clean clone with an empty build folder and an empty
HOME built both configurations side by side at 14 jobs in 2 h 16 min (10:01 to 12:17):
block ``route-19`` with sign-off run ``signoff-14``, derivative ``d6-route-7`` with
``d6-signoff-5``. Both read ``SIGNOFF PASS`` with 28 checks, with ``--record``. The own
checks passed, the APB reset leg check included, except the block's latency target (a
listed miss). ``signoff run --release`` on the same databases, each with its own
output folder, read ``SIGNOFF PASS`` with 29 checks for each. The tree stage's databases (``4_cts.odb``) are byte for byte those of the
release run of 2947caf, so the two runs differ only from routing on.

The routed ECO's functional round sized 11 drivers and buffered 2 in the block, and sized
14 and buffered 1 in the derivative. Its ``shift`` round gave a delay cell to 118 scan
inputs and 53 port-fed pins in the block, and to 103 and 1 in the derivative (flow logs
``repair_routed_5_2_route_func.log`` and ``repair_routed_5_2_route_shift.log``).

=========================================  ======================  ======================
figure                                     route-19 / signoff-14   d6-route-7 / d6-signoff-5
=========================================  ======================  ======================
setup after global route and repair        +0.13 ns                +0.04 ns
setup on the extracted wires before the    -0.12 ns                +0.15 ns
routed ECO
setup after the routed functional round    +0.62 ns                +0.23 ns
(the flow's reading)
setup, ``func``, slow corner (sign-off)    +0.616 ns               +0.261 ns
setup, ``shift``, slow corner              +15.446 ns              +15.087 ns
hold, worst mode and corner                +0.049 ns (``shift``,   +0.048 ns (fast, both
                                           fast)                   modes)
``clk`` skew by sign-off's clock goal      0.294 ns                0.301 ns
worst register clock slew, typical         87.8 ps                 83.8 ps
skew and mean latency by the script        0.309, 2.495 ns         0.316, 2.689 ns
power, peak workload, typical corner       55.68 mW                64.04 mW
clock tree power                           10.61 mW                11.48 mW
static drop, worst rail                    0.322%                  0.301%
current density at 1.25 times              41.4% of the allowed    64.4% of the allowed
                                           70% (Metal1)            70% (Metal1)
APB reset leg margin (fast corner)         +8.321 ns               +8.073 ns
hold buffers and delay cells, spare        624 (9,879 um2)         749 (12,042 um2)
delay cells apart
cell area                                  723,340 um2             799,220 um2
scan flops, spare flops apart              5,486, 74               5,921, 84
DRC, LVS                                   0, clean                0, clean
=========================================  ======================  ======================

The hold buffers and delay cells are ``scripts/clock_groups.py`` of 628c9a5 on the final
databases, which counts the spare kit's delay cells apart; the release run's own log,
with the script of 5bcc871, read 698 (11,088 um2) and 833 (13,414 um2) with them. The same
script on route-18 and d6-route-6 reads 573 (9,139 um2) and 743 (11,955 um2), where
release 1.2.1's records gave 647 and 827. The pictures in ``doc/images`` are the release
run's, with the block pictures' legend drawn again by ``scripts/layout_picture.py`` of
628c9a5 from the run's geometry.

Sign-off's worst setup path in the block runs from ``g_layer[2].u_map/search_select_q`` to
``g_layer[2].u_cone/layer_n[10]``; the recentering unit's wire to layer 4's map address,
the worst of route-18, is no longer among the first. The block's worst hold is
``u_apb_regs/apb_rdata[15]`` from ``u_config_cdc/status_data[15]`` in ``shift`` at the fast
corner, a register path, and in ``func`` +0.060 ns into ``u_recenter/mask[58]``. In the
derivative the worst setup path runs from ``cluster_multiplicity_q[1]`` to
``u_cluster_decision/work_eta[42]``.

Not checked
-----------

* The trials ran the changed rounds on databases that had already been through the old
  ones, with the test leg balance left out; only the release run shows the changed route
  stage as the flow runs it.
* The ports' delay cells lengthen the paths from the chip into the block. ``make views``
  on route-19 and d6-route-7 (views-19, d6-views-7) read back every view with them, and
  the integration notes' port tables are from those views. The notes' clock latency and
  supply current tables are still those of release 1.2.
