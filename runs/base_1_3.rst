Tape-out base of release 1.3
============================

Release 1.3 builds both configurations as a tape-out base for metal-only changes. This
record gives the trials that decided the base's flow changes. Most ran on copies of the
release run of 57517ad's databases (route-16 and d6-route-4), outside the build folder.
No full run of the base has been made yet.

Spare cells
-----------

``flow/spare_cells.tcl`` was run on copies of the floorplans of route-16 and d6-route-4
(trial ``spares-1``), followed by global and detailed placement, and on their
``3_place.odb`` followed by ``repair_design``, ``remove_buffers``, the clock tree builder
and legalisation. Every spare kept its master, place, orientation, status and
connections, and ``check_placement`` was clean. The clock tree builder raised no error
on the dont_touch spare flop, whose clock pin is on a tie net. ``scripts/spare_report.py``
read:

==================================  =====================  =====================
figure                              block                  derivative
==================================  =====================  =====================
lattice                             15 x 8                 17 x 8
clusters                            74                     84
spare cell area                     16,515 um2             18,746 um2
share of the placed logic area      2.54% of 649,350 um2   2.63% of 713,181 um2
farthest standard cell              145.6 um               146.1 um
==================================  =====================  =====================

The reach rule sets the count, and the spares take 2.5 to 2.8% of the logic area against
the specification's 1.5 to 2%. The distance is taken from a cell to a cluster's centre.
Taken to the cluster's nearest cell, it would allow about a fifth fewer clusters, which
was not tried. The scan flush on the block's ``3_place.odb`` with spares passed, with
5,369 flops on chains and 74 spare flops counted apart.

The placed design's constraint check (``flow/check_place.tcl``) read the spare flops'
clock pins as unclocked, and ``scripts/clock_groups.py`` took every register clock pin,
so both now leave the spares out by name. The constraint check still fails on any other
unclocked pin: with the clock pin of ``u_core_reset/first_stage`` cut on the block's
placed database with spares, it read ``There are 75 unclocked register/latch pins`` and
failed on that pin alone.

The flow then called the script after the power grid (5bda4fe). Trial ``spare-ci`` ran
both configurations from synthesis through placement with their checks, as CI does:

===================================  =====================  =====================
figure                               block                  derivative
===================================  =====================  =====================
placed checks, both modes            passed, 74 spare       passed, 84 spare
                                     flops apart            flops apart
floorplan check                      0 failed               0 failed, 58.8%
                                                            utilization
spare report                         PASS, 2.52% of         PASS, 2.60% of
                                     654,202 um2            720,578 um2
farthest standard cell               145.95 um              148.71 um
early sign-off                       3 of 3 passed          3 of 3 passed
===================================  =====================  =====================

Sign-off's structure check on the block's placed database with spares passed 7 of 7 and
named no spare, so the configurations name them in a comment of their structure
sections.

Hold of scan paths
------------------

On route-16 and d6-route-4 the worst hold at the fast corner was on scan paths, +0.040 and
+0.041 ns. The worst endpoints are ``SCD`` pins of flops whose chain neighbour sits on
another branch of the tree: ``u_recenter/stage3_p[37]`` takes ``SCD`` from
``g_layer[2].u_cone/p_save[11]`` in the block, and ``u_recenter/mask[48]`` from
``g_layer[1].u_cone/capture_offset[0]`` in the derivative. The chain is stitched by
location, so ``Q`` reaches ``SCD`` over a few microns of wire and the path has almost no
delay of its own, while the recentering unit's gated branch is clocked later than the
cone engines'. The routed ECO repairs hold only up to its 0.03 ns margin, and the
margins of the tree and global-route stages are spent by the routed skew repair and the
extracted wires. So the thin figure is the routed margin itself, found on the paths with
the least delay.

Scan paths have over 14 ns of setup in ``shift``, and the ``SCD`` pin is read only in
shift, so their margin can be raised without touching a functional path. The routed
ECO's ``shift`` round now gives every ``SCD`` pin under 0.10 ns of hold a
``sg13g2_dlygate4sd1_1`` (``pad_scan_hold`` in ``flow/repair_routed.tcl``). In trial
``scan-hold-d6`` on d6-route-4's routed database and its extracted wires, in ``shift``:

===============================  ====================  ==========================
figure                           d6-route-4            after the delay cells
===============================  ====================  ==========================
``SCD`` pins under 0.10 ns       147                   0
worst hold, both corners         +0.040 ns (``SCD``)   +0.048 ns (``D``)
worst endpoint                   ``u_recenter/mask``   ``u_recenter/stage3_n[11]``
===============================  ====================  ==========================

The worst hold is then on functional ``D`` pins and input ports, which the routed margin
of 0.03 ns governs. Raising that margin would put delay into functional paths whose setup
the ``shift`` round does not see, so it was left. The trial did not route the new cells.

Clock skew in shift
-------------------

In ``shift`` the pclk registers take ``clk`` through the test clock mux, and the routed
skew repair balances only the ``func`` registers. On d6-route-4 the mux leg's registers
were the earliest, ``u_apb_regs/apb_rdata[16]`` at 2.368 ns against 2.459 ns for the
earliest ``func`` sink. The routed ECO's ``shift`` round now places delay cells ahead of
the mux's ``A1`` input, each of the size that lowers the skew most
(``balance_test_leg`` in ``flow/clock_skew_eco.tcl``). In trial ``test-leg-d6`` on
d6-route-4's database with its extracted wires, at the slow corner with the SDC's
derates, as ``scripts/clock_groups.py`` reads them:

.. code-block:: text

   [INFO FLW-0962] test leg: 284 of 5808 registers, skew 0.407 ns, earliest 2.487, latest 2.894
   [INFO FLW-0963] test leg: test_leg_delay_0 sg13g2_dlygate4sd1_1, skew 0.298 ns, earliest 2.596, latest 2.894

One delay cell took the ``shift`` skew from 0.407 to 0.298 ns, inside the 0.30 ns target
of the routed repair. ``A1`` is not selected in ``func``, so ``func`` timing is unchanged.
The trial did not route the new cell.

Routed trial of the new shift round
-----------------------------------

Trials ``route-t5`` and ``route-t6`` ran the route and final stages of 615ea8d's flow on
copies of route-16's and d6-route-4's clock tree databases (no spare cells), 7 cores
each, 55 minutes for the route stage. The ``func`` rounds repeated the release run's steps
exactly. The ``shift`` rounds then added:

.. code-block:: text

   route-t5  test leg: 283 of 5371 registers, skew 0.353 ns, earliest 2.388, latest 2.741
             test_leg_delay_0 sg13g2_buf_2, skew 0.310 ns; test_leg_delay_1 sg13g2_buf_1, skew 0.298 ns
             96 scan inputs under 0.10 ns of hold got a delay cell
   route-t6  test leg: 284 of 5808 registers, skew 0.407 ns, earliest 2.487, latest 2.894
             test_leg_delay_0 sg13g2_dlygate4sd1_1, skew 0.299 ns
             147 scan inputs under 0.10 ns of hold got a delay cell

Sign-off's slack and clocks checks (``signoff run --only slack,clocks`` on the trials'
final databases) and ``scripts/clock_groups.py`` in ``shift`` read:

======================================  ==============  ==============  ==============  ==============
figure                                  route-16        route-t5        d6-route-4      route-t6
======================================  ==============  ==============  ==============  ==============
setup, ``func``, slow                   +0.510 ns       +0.531 ns       +0.053 ns       +0.051 ns
hold, fast, worst                       +0.040 ns       +0.040 ns       +0.041 ns       +0.040 ns
                                        (``SCD``)       (``D``)         (``SCD``)       (``D``)
clk skew by sign-off, both modes        0.337 ns        0.308 ns        0.389 ns        0.294 ns
clk skew by the script, ``shift``       0.353 ns        not run         0.407 ns        0.291 ns
======================================  ==============  ==============  ==============  ==============

The ``shift`` skew now meets the 0.40 ns goal in both configurations by sign-off, and in
the derivative by the script. No scan path is the worst hold any more. The worst is
+0.040 ns on functional ``D`` pins, an input port's register in the block
(``hit_bcid[11]`` to ``hit_bcid_port[11]``) and ``u_recenter/stage3_n[11]`` from layer
1's cone engine in the derivative, which the routed repair holds to its 0.03 ns margin.
So the base's overall hold figure is unchanged, and its margin on scan paths is at
least 0.10 ns less the reroute's change. The derivative's setup is the placement's
and is unchanged. The trials carried no spare cells and are not sign-off runs.

Placement of the derivative's cone engines
------------------------------------------

The plan puts each cone engine where its channel opens into the gap nearest the core's
centre, and the cluster decision in the strip east of the south row. In d6-route-4 the
south row's engines sit east of their pairs and the decision spreads over the south half,
and the routed ECO buffered the long read-data nets that this leaves. Two ways of holding
the units to the plan were tried on the derivative's floorplan of d6-route-4.

Trial ``fence-d6`` fenced each cone engine to a box of 138 x 505 um at its channel's
inner end, reaching to the band's middle, and the decision to the strip and the band
above the south-east pair, as exclusive regions through both global placements. The
placer did not converge, and the decision's group never moved:

.. code-block:: text

     4990 |   0.5157 |  3.328316e+07 |   +0.78% |  2.09e-07 |
     4990 |   0.5741 |  3.328316e+07 |   +0.78% |  3.03e+03 |  (cone_0)
     4990 |   1.5570 |  3.328316e+07 |   +0.78% |  2.63e+04 |  (decision)
   [WARNING GPL-1010] GPL reached the maximum number of iterations for nesterov 5000.

Trial ``guide-d6`` took d6-route-4's global placement, mapped each unit's cells into its
box in their order, and ran the timing- and routability-driven global placement again
from there. The units went back close to where they had been (x and y of the median cell,
in um):

=====================  ===============  ===============
unit                   d6-route-4       ``guide-d6``
=====================  ===============  ===============
layer 3's cone engine  1,574 and 439    1,580 and 553
layer 4's cone engine  1,764 and 575    1,631 and 466
layer 5's cone engine  2,166 and 581    2,236 and 543
cluster decision       848 and 281      871 and 298
=====================  ===============  ===============

The cause is the cone engines' wiring. Counted on d6-route-4's placed database, the
engines of layers 3 and 5 share 32 and 34 nets with their own map buffers, the read data,
but 162 and 227 with the recentering unit and 81 to 115 with each other engine. Of the
nets that reach both layer 3's and layer 4's engines, 77 are driven by ``u_recenter``'s
registers (the search mask, ``mask[*]``, among them), 22 by top-level buffers and 16 are
scan links between the engines. The placer therefore pulls every engine to the recentering unit and the other
engines, whatever its start or box, and the plan's placement costs wire on the mask
bus. The cluster decision shares 383 nets with top-level registers, 174 with event
control and 73 to 77 with the map buffers of layers 3 and 4, most of these scan links
stitched from the first placement, so it settles between them. Neither trial reached
detailed placement, and the goal of +0.25 ns of ``func`` setup from placement is not
met. A third attempt would give each cone engine its own copy of the mask register, a
clone that equivalence accepts, so that the mask bus no longer binds the engines
together.
