Closure run route-9 and sign-off runs signoff-7 and signoff-7-release
=====================================================================

Route-9 was built by ``make signoff`` from a clean clone of commit fc22436 with an empty
build folder, at the flow's fixed 8 threads (``FLOW_CORES=8``). The one change against
route-8 is in the routed ECO (``flow/repair_routed.tcl``): each buffer or inverter whose
net the extracted wires leave with a pin over its slew limit is sized up one step at a
time, on the same parasitics, before ``repair_design`` runs. Sign-off ran in the same
``make signoff`` as run ``signoff-7``, with ``--record``, and the project's own checks
after it. Run ``signoff-7-release`` is ``signoff run signoff/beaumaris_vtx.toml --release``
on the same database, started by hand in the same clone beside it. Every figure below is
at the slow corner in ``func`` unless a row says otherwise.

The cause
---------

Signoff-6 on route-8 was open on one item, the slew of the ``test_mode`` branch to the
clock gates' ``SCE`` pins: 26 pins at up to 2.626 ns against 2.507 ns. The branch is the
net of ``fanout15169``, an ``sg13g2_buf_1`` at (356.6, 121.0) um that drives the six clock
gates between x = 402 and 746 um and y = 293 and 427 um, about 700 um of wire, with three
antenna diodes at each gate's pin (18 in all) and ``fanout15168``. The ECO's
``repair_design`` works with wire-load estimates on the routed database (EST-0027), which
read that net lighter than extraction does, so it never sized the driver. The extracted
slew is what sign-off reads, so the ECO now sizes on it.

Before the whole run, the new step was tried on route-8's final database with its
sign-off parasitics read (a session of the ECO's procedures alone): it sized
``fanout15169`` from ``sg13g2_buf_1`` to ``sg13g2_buf_2`` and cleared all 26 misses, with
the worst pin at 1.37 ns against 2.51 ns and the setup and hold slack unchanged (+0.25 and
+0.03 ns).

What the ECO did in route-9
---------------------------

The router's own antenna repair had already put the diodes on the net, so the ``shift``
round, the first, met 27 slew misses on its first extraction (the 26 pins and the driver):

.. code-block:: text

   shift round 1   [INFO FLW-0945] fanout15169 sized to sg13g2_buf_2 for slew
                   [INFO FLW-0946] 1 slew drivers sized, 26 of 27 slew misses cleared
                   repair_design: 8 buffers in 21 nets; 76 nets routed again
                   [INFO FLW-0942] 10 slew and capacitance violations after round 1
   shift round 2   9 SRAM pins of layer 4 buffered (A_MEN and eight A_DOUT)
                   repair_design: 2 buffers in 16 nets; 117 nets routed again
   shift end       fanout17201/X 0.31 pF against 0.30 (max capacitance)
   func round 1    repair_design: 1 buffer in 5 nets; 9 nets routed again
                   [INFO FLW-0942] 0 slew and capacitance violations after round 1
   func end        worst slack max 0.25, min 0.03, no violation

The ``shift`` round's ``repair_design`` placed a buffer (``fanout17201``) whose extracted
load came out at 0.31 pF against the 0.30 pF of an ``sg13g2_buf_1``. The ``func`` round,
which follows, found it on its own extraction and buffered it, so the database was clean
after the ECO. The sizing step covers slew only; that a capacitance miss left by the last
round would reach sign-off is a weakness of the ECO. A version that sizes for both was
written and tried on route-8's final database (same result there, slack unchanged), and
is kept off the release on branch ``eco-capacitance``, since it would change the route
stage of the signed-off run.

Results
-------

Signoff-7 reads ``SIGNOFF PASS`` (28 checks passed; lock, frozen, rebuilt, levels, faults
and record not applicable, see below), and so does signoff-7-release under the release
bars (29 passed, record among them).
The project's own checks in the same ``make signoff`` passed on the same database:
four-state simulation, the scan flush through all eight chains, current density at 1.25
times, the clock figures and the floorplan check.

============================================  ==============  ==============
figure                                        route-8         route-9
============================================  ==============  ==============
sign-off run                                  signoff-6       signoff-7
verdict                                       OPEN            PASS
setup, ``func``, slow (ns)                    +0.253          +0.253
hold, worst corner (ns)                       +0.029          +0.030 (fast)
pins over a slew or capacitance limit         26              0
worst SRAM output load (fF)                   62.52           62.53
worst SRAM input slew (ns)                    0.550           0.562
clock skew over every register, slow (ns)     0.676           0.676
hold buffers                                  1,035           1,034
cell area (um2)                               742,710         742,690
wire length (um)                              2,394,665       2,394,531
power over the workload's window (mW)         66.00           66.00
static drop, worst rail                       0.359%          0.359%
DRC markers                                   0               0
============================================  ==============  ==============

The clock skew and hold buffer rows are the flow's measurement (:doc:`clock_tree`,
``scripts/clock_groups.py``), the others sign-off's. Route-9's placed and clock tree
databases (``3_place.odb``, ``4_cts.odb``) are byte for byte those of route-8, so the
clean rebuild reproduced route-8 up to routing.

.. code-block:: text

   pass setup/func/slow_1p08V_125C 0.25272 ns (at least 0), g_layer[2].u_map/search_select_q$_DFF_P_/Q
        to g_layer[2].u_cone/layer_n[10]$_DFFE_PN0P_/D
   pass hold/func/fast_1p32V_m40C 0.029878 ns (at least 0), g_layer[4].u_cone/layer_n[3]$_DFFE_PN0P_/Q
        to cluster_layers_q[0]$_DFFE_PP_/SCD
   pass slew/func/slow_1p08V_125C 0 pins over; worst g_layer[4].u_map/u_sram1/u_macro/A_ADDR[0]
        0.5619 ns (at most 0.5952)
   pass capacitance/func/slow_1p08V_125C 0 pins over; worst g_layer[4].u_map/u_sram0/u_macro/A_DOUT[21]
        62.53 fF (at most 64)
   pass drc deck ran 590 KLayout rules
   pass lvs top/beaumaris_vtx compared 291459 instances, 45822 nets and 316 ports

The timing of the flow's routed repair and sign-off's agree to 0.4 ps at every setup
endpoint and 1.8 ps at every hold endpoint of route-9 (:doc:`correlation`).

The SRAM pins
-------------

Worst output load and input slew of each macro on the flow's extraction of route-9's
final database (``flow/stage.py report --mode func --db 6_final.odb``). The limits are 64
fF and 0.5952 ns. Route-9 is route-8 to within 0.1 fF and 0.012 ns on every macro.

========================================  =========  =========
macro                                     load (fF)  slew (ns)
========================================  =========  =========
``g_layer[0].u_map/u_sram0/u_macro``      15.0       0.491
``g_layer[0].u_map/u_sram1/u_macro``      13.8       0.447
``g_layer[1].u_map/u_sram0/u_macro``      22.9       0.419
``g_layer[1].u_map/u_sram1/u_macro``      43.9       0.460
``g_layer[2].u_map/u_sram0/u_macro``      22.6       0.546
``g_layer[2].u_map/u_sram1/u_macro``      16.2       0.522
``g_layer[3].u_map/u_sram0/u_macro``      18.5       0.354
``g_layer[3].u_map/u_sram1/u_macro``      17.2       0.418
``g_layer[4].u_map/u_sram0/u_macro``      62.5       0.493
``g_layer[4].u_map/u_sram1/u_macro``      55.4       0.562
========================================  =========  =========

Checks not applicable
---------------------

Sign-off gave these as not applicable, with its reasons: ``lock`` (the clean clone has no
locked limits beside it to compare with; the working tree's run of ``signoff run --only
lock`` compared the two locked files and passed), ``frozen`` (the configuration freezes
nothing), ``rebuilt`` (no rebuilt view is listed), ``levels`` (no macro is a hardened
block), ``faults`` (no fault is listed) and, in signoff-7 only, ``record`` (17 figures were
written to ``runs/signoff.csv`` by ``--record``, not compared). The drc check took 4,599 s
of signoff-7 and 1,436 s of signoff-7-release, which ran beside it.

Times
-----

On this machine, with other runs beside it for part of the time: synthesis 58 s,
floorplan 28 s, placement 535 s, clock tree 259 s, routing with the ECO about 2 hours,
the final stage 496 s; ``make final`` from the empty folder took 2 h 24 min, and the whole
``make signoff``, sign-off and the project's checks included, 3 h 46 min.
