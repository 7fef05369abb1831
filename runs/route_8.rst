Closure runs route-7 and route-8
================================

Route-7 was built by ``make final`` from an empty build folder at commit 39bacdf, with
the flow timed on sign-off's parasitics (see :doc:`correlation`) and the routed ECO in
two rounds. Signoff-5 read its database. Route-8 was built from route-7's placement
(whose inputs are unchanged since) with two changes that answer signoff-5 and the clock
tree record: every register left on a trunk net gets a leaf buffer of its own (046bea3),
and the routed ECO buffers each SRAM pin that extraction leaves over its Liberty limit
(ce73674). Its tree stage ran at 046bea3 and its routing and final stages at ce73674,
whose tree inputs are the same. Every figure below is at the slow corner in ``func``
unless a row says otherwise.

Signoff-5 on route-7
--------------------

Signoff-5 passed 27 checks, DRC and LVS among them. Setup met with +0.527 ns, so the
pending setup row no longer matched and failed as a stale row. The only real miss was
the capacitance of four of layer 4's SRAM outputs:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst
        g_layer[4].u_map/u_sram0/u_macro/A_DOUT[20] 80.24 fF (at most 64),
        g_layer[4].u_map/u_sram1/u_macro/A_DOUT[13] 75.29 fF (at most 64)
   pass setup/func/slow_1p08V_125C: 0.5267 ns (at least 0), cluster_multiplicity_q[3]$_DFFE_PP_/Q
        to u_cluster_decision/work_multiplicity[17]$_DFFE_PP_/D
   pass hold/func/fast_1p32V_m40C: 0.040592 ns (at least 0), u_recenter/stage3_e[30]$_DFF_P_/Q
        to g_layer[2].u_map/u_sram1/read_data[23]$_DFF_P_/SCD

The read registers of these outputs sit 220 to 280 um east of their pins, beyond the
east end of the macro pair. Why placement put them there was not analysed. The ECO's
``repair_design`` sizes its buffers on the router's estimate of a net, which reads these
wires shorter than extraction does, so it left them in both rounds. Route-8's ECO puts a
``sg13g2_buf_4`` 12 um off the macro's pin edge for every SRAM pin that the extracted
wires leave over its capacitance or slew limit, and lets the buffer take the rest of the
net (``flow/repair_routed.tcl``). Before the whole run, the same ECO was tried on a copy
of route-7's routed database (run ``eco-test``): it buffered the four pins, rerouted 39
nets, and left no slew or capacitance violation and the same slacks (+0.53 ns setup,
+0.04 ns hold). A first version stopped with RSZ-0074 in ``repair_design`` after the
buffers' edits, on a net of layer 3's cone engine whose global route it could not
follow, so ``repair_design`` now runs in that round only for violations that the
buffers leave.

Results
-------

Signoff-6 read route-8's database and reads ``SIGNOFF OPEN``. 28 checks passed, among them
setup, hold, DRC (0 markers), LVS, the clocks and the SRAM pin loads, and electrical
is open on the slew of one test net (see below).

============================================  ==============  ==============
figure                                        route-7         route-8
============================================  ==============  ==============
sign-off run                                  signoff-5       signoff-6
setup, ``func``, slow (ns)                    +0.527          +0.253
hold, worst corner (ns)                       +0.041          +0.029
SRAM pins over a limit                        4               0
other pins over a limit                       0               26 (slew)
clock skew over every register, slow (ns)     0.806           0.676
hold buffers                                  1,169           1,035
cell area (um2)                               743,924         742,710
wire length (um)                              2,397,771       2,394,665
power over the workload's window (mW)         65.91           66.00
static drop, worst rail                       0.357%          0.359%
DRC markers                                   0               0
============================================  ==============  ==============

The clock skew rows are the flow's measurement (:doc:`clock_tree`), the others sign-off's.

.. code-block:: text

   0.25262 ns (at least 0), g_layer[2].u_map/search_select_q$_DFF_P_/Q to g_layer[2].u_cone/layer_n[10]$_DFFE_PN0P_/D
   26 pins over; worst ANTENNA_43/A 2.626 ns (at most 2.507), g_layer[4].u_cone_gate/u_cell/SCE 2.626 ns (at most 2.507)


The SRAM pins
-------------

Worst output load and input slew of each macro, on the flow's extraction of the routed
database (``flow/stage.py report --mode func --db 6_final.odb``). The limits are 64 fF
and 0.5952 ns.

========================================  =========  =========  =========  =========
macro                                     load (fF)  load (fF)  slew (ns)  slew (ns)
                                          route-7    route-8    route-7    route-8
========================================  =========  =========  =========  =========
``g_layer[0].u_map/u_sram0/u_macro``      15.2       15.0       0.489      0.491
``g_layer[0].u_map/u_sram1/u_macro``      14.2       13.8       0.453      0.447
``g_layer[1].u_map/u_sram0/u_macro``      22.4       22.9       0.421      0.419
``g_layer[1].u_map/u_sram1/u_macro``      39.2       43.9       0.433      0.460
``g_layer[2].u_map/u_sram0/u_macro``      22.7       22.6       0.538      0.545
``g_layer[2].u_map/u_sram1/u_macro``      18.7       16.2       0.551      0.522
``g_layer[3].u_map/u_sram0/u_macro``      21.9       18.5       0.361      0.354
``g_layer[3].u_map/u_sram1/u_macro``      16.4       17.3       0.423      0.418
``g_layer[4].u_map/u_sram0/u_macro``      80.2       62.5       0.473      0.494
``g_layer[4].u_map/u_sram1/u_macro``      75.3       55.4       0.552      0.550
========================================  =========  =========  =========  =========

Route-8's ECO buffered nine outputs and one enable of layer 4 (in ``shift``, the first mode
repaired), so every macro is now under both limits. Layer 4's outputs remain the most
loaded, at 62.5 fF.

Clock tree
----------

The leaf buffers for registers on trunk nets took the skew over every register from
0.806 to 0.676 ns at the slow corner, with the mean latency at 2.94 ns in both runs, and
the hold buffers from 1,169 (19,089 um2) to 1,035 (16,901 um2). The table by group and
the changes that were tried and not kept are in :doc:`clock_tree`.

The cluster decision
--------------------

The decision's unit table from the same reports, as the half perimeters of its nets and
its worst setup endpoint:

========================  ==========================  ==========================
figure                    route-7                     route-8
========================  ==========================  ==========================
cells                     9,961                       9,965
extent (um)               465.1 to 2,254.6 x          465.1 to 2,254.6 x
                          45.4 to 548.1               45.4 to 548.1
half perimeters           451,159 um                  451,206 um
longest net               1,350 um                    1,350 um
worst setup endpoint      +0.527 ns                   +0.800 ns
========================  ==========================  ==========================

The decision was placed as before in both runs. Its worst path met with the timing on
sign-off's parasitics and the routed ECO, so the placement of the unit in a box of its
own (:doc:`placement_guides`) was not taken into the flow. Its extent still spans the
south half of the core, because resizer buffers of its hierarchy sit on nets that leave
the unit.

Not run or not checked
----------------------

The slew of the ``test_mode`` net to the clock gates came from route-8's own ECO and is
open. The ECO's ``repair_design`` works with wire-load estimates on the rerouted
database (EST-0027) and does not buffer that net. The fix is to split or upsize its
driver in the ECO from the extracted slew, as is done for the SRAM pins. It was not
tried, because no time was left for another routing run.

The power tables, the drop pictures and the currents per supply pin were not made again
on route-8. They stand in :doc:`power_peak` as measured on route-5, and sign-off's own
power and drop figures for route-8 are in ``signoff.csv``. No ``make signoff`` from an
empty build folder was run at the release commit.
