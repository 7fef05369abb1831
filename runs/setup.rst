Setup
=====

The setup misses of the first three sign-off runs were on the path from the recentering
unit's cluster results into the cluster decision's insertion sort. The sort compares the incoming
multiplicity with all eight entries of its work list and shifts the list in one cycle, and
the decision sits at the east end of the band, far from the recentering unit. Every other
path met setup at every corner in both modes.

.. code-block:: text

   signoff-1  fail setup/func/slow_1p08V_125C: -0.6693 ns (at least 0),
              u_recenter/cluster_multiplicity[8]$_DFFE_PP_/Q to
              u_cluster_decision/work_multiplicity[57]$_DFFE_PP_/D; 79 of 11449 endpoints miss,
              by 22.32 ns in all
   signoff-2  fail setup/func/slow_1p08V_125C: -0.2874 ns (at least 0),
              cluster_multiplicity_q[5]$_DFFE_PP_/Q to
              u_cluster_decision/work_multiplicity[44]$_DFFE_PP_/D; 39 of 11516 endpoints miss,
              by 3.585 ns in all
   signoff-3  fail setup/func/slow_1p08V_125C: -0.019288 ns (at least 0),
              cluster_multiplicity_q[5]$_DFFE_PP_/Q to
              u_cluster_decision/work_record_q[187]$_DFFE_PP_/D; 2 of 11516 endpoints miss,
              by 0.03423 ns in all

In signoff-1 the result flop drove 176 fF at 1.1 ns of slew before six levels of compare
logic. Commit 0d907cd registers the cluster results at the top level
(``cluster_multiplicity_q`` and its neighbours) one edge later, which the decision's merge
start already allows. The flow's nominal extraction then reported +0.118 ns (route-3) where
sign-off's slow corner with maximum RC read -0.287 ns (signoff-2), because the extracted
wires in the decision were up to 2.5 times the global-route estimate. Commit 73dc4ca keeps
0.45 ns of setup margin in the routed repair, which left two endpoints 19 ps and 15 ps
short in signoff-3.

====================  ==========  ==========  =============  ===========  ==============
run                   commit      WNS (ns)    TNS (ns)       endpoints    extraction
                                                             missing
====================  ==========  ==========  =============  ===========  ==============
place-5               be21f5f     0 (+0.670)  0              0            placement
route-1               see index   -0.049      not kept       not kept     flow, nominal
signoff-1 (route-1)   b396352     -0.669      -22.32         79           slow, max RC
route-2               see index   -0.070      not kept       not kept     flow, nominal
route-3               see index   +0.118      0              0            flow, nominal
signoff-2 (route-4)   0d907cd     -0.287      -3.585         39           slow, max RC
signoff-3 (route-5)   5fad9ff     -0.019      -0.034         2            slow, max RC
====================  ==========  ==========  =============  ===========  ==============

Signoff-1's report also lists a second group of misses from ``scan_in[4]`` to
``u_apb_regs/working_q[93]`` at -0.029 ns in ``func``, included in its 79 endpoints. They
are absent from signoff-3's report. Signoff-2's path reports were overwritten by
signoff-3.

Commit 6cad8e1 times each corner in the flow on the parasitics that sign-off uses for it
and drops the blanket margin (run record *Timing correlation with sign-off*). Route-7,
built from an empty build folder at 39bacdf, then met setup at sign-off with +0.527 ns
(signoff-5), and route-8 with its tree and SRAM changes with the figure in the table
below. No RTL change was needed, and the decision's placement was not changed
(:doc:`placement_guides`).

.. code-block:: text

   signoff-5  pass setup/func/slow_1p08V_125C: 0.5267 ns (at least 0),
              cluster_multiplicity_q[3]$_DFFE_PP_/Q to
              u_cluster_decision/work_multiplicity[17]$_DFFE_PP_/D
   signoff-6  pass setup/func/slow_1p08V_125C: 0.25262 ns (at least 0),
              g_layer[2].u_map/search_select_q$_DFF_P_/Q to g_layer[2].u_cone/layer_n[10]$_DFFE_PN0P_/D
   signoff-7  pass setup/func/slow_1p08V_125C: 0.25272 ns (at least 0),
              g_layer[2].u_map/search_select_q$_DFF_P_/Q to g_layer[2].u_cone/layer_n[10]$_DFFE_PN0P_/D

====================  ==========  ==========  =============  ===========  ==============
run                   commit      WNS (ns)    TNS (ns)       endpoints    extraction
                                                             missing
====================  ==========  ==========  =============  ===========  ==============
signoff-5 (route-7)   28ad924     +0.527      0              0            slow, max RC
signoff-6 (route-8)   7a3982a     +0.253      0              0            slow, max RC
signoff-7 (route-9)   fc22436     +0.253      0              0            slow, max RC
====================  ==========  ==========  =============  ===========  ==============

No sign-off run has been made on route-3's database, so its +0.118 ns was never read with
maximum RC.
