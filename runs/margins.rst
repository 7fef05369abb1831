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
