Hold
====

Hold is met at every corner in both modes since signoff-2, with the fast corner's
+0.051 ns as the worst. Earlier runs missed it in scan shift, through the clock tree's
handling of the test clock mux, and by a few picoseconds on SRAM address pins.

The first clock tree (run ``cts-trial``) was balanced with the functional constraints,
in which the test clock mux input is cut, and put 23 delay buffers in front of the mux's
``clk`` input. The APB domain then saw ``clk`` about 6.7 ns late against 2.8 ns on the core
tree, and shift hold before repair was -3.17 ns. The tree is now built with
``test_mode`` at 1 (``flow/pre_cts.tcl``), which brought shift hold before repair to
-0.06 ns. The SRAM clock pins, which arrived 0.3 to 0.6 ns after their registers, were
taken out of the tree and tapped 1.0 ns ahead of the mean register arrival. The trial's
767 hold buffers fell to 255 (counts from the flow's report, see :doc:`route`).

.. code-block:: text

   signoff-1  fail hold/func/typ_1p20V_25C: -0.003519 ns (at least 0),
              g_layer[0].u_map/addr_q[9]$_DFFE_PP_/Q to g_layer[0].u_map/u_sram1/u_macro/A_ADDR[0];
              1 of 11435 endpoints miss, by 0.003519 ns in all
              fail hold/func/fast_1p32V_m40C: -0.014573 ns (at least 0), same path;
              5 of 11435 endpoints miss, by 0.04017 ns in all
   signoff-3  pass hold/func/fast_1p32V_m40C: 0.050567 ns (at least 0),
              u_recenter/stage3_p[62]$_DFF_P_/Q to g_layer[4].u_cone/p_carry[5]$_DFFE_PN0P_/SCD

Route-1's own repair had already left -0.027 ns at the fast corner, and sign-off found
the same SRAM address path short. Repair now runs in both modes, each in a session of its
own with its sign-off constraints, after the tree, after global routing and on the routed
database (0d907cd). The hold margins are 0.08 ns in ``func``, 0.1 ns in ``shift`` and
0.05 ns on the routed database (``flow/config.mk``).

====================  ==========  ==================  ===============  =========================
run                   commit      worst hold (ns)     endpoints        hold buffers
                                                      missing
====================  ==========  ==================  ===============  =========================
place-5               be21f5f     -0.37 (fast)        not kept         none, not repaired
cts-trial             not noted   -3.17 (shift)       not kept         767 (flow report)
route-1               see index   -0.027 (flow)       not kept         218 (3,560 um2)
signoff-1 (route-1)   b396352     -0.0146 (fast)      5                218 (3,560 um2)
route-2               see index   -0.012 (flow)       not kept         not counted
route-3               see index   +0.051 (flow)       0                189 (3,086 um2)
signoff-2 (route-4)   0d907cd     +0.051              0                244 (3,984 um2)
signoff-3 (route-5)   5fad9ff     +0.0506 (fast)      0                244 (3,984 um2)
signoff-5 (route-7)   28ad924     +0.041 (fast)       0                1,169 (19,089 um2)
signoff-6 (route-8)   7a3982a     +0.029 (fast)       0                1,035 (16,901 um2)
signoff-7 (route-9)   fc22436     +0.030 (fast)       0                1,034 (16,885 um2)
====================  ==========  ==================  ===============  =========================

The buffer counts are cells named ``hold<N>`` in the routed database that each run left,
except the trial's, whose database was not kept. From route-7 on, the flow repairs hold
on sign-off's parasitics at the tree, global-route and routed stages (run record *Timing
correlation with sign-off*). The count rose from 244 to 1,169 with that change; how much
of the rise each part of it caused was not analysed. Route-8's leaf buffers for trunk
registers took it to 1,035 (:doc:`clock_tree`). Signoff-2's hold figure is from its
console record; its per-corner hold figures were not kept.
