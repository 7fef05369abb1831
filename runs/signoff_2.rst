Second whole sign-off run
=========================

Run ``signoff-2`` signed off the routed database of flow run ``route-4`` (commit
0d907cd: the cluster results registered between the recentering unit and the decision,
the SRAM grid kept inside the macros, lockup latches placed away from synchronizers, and
the clock tree built in test mode).

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    11 of 11 items passed
   PASS  clocks       13 of 13 items passed
   FAIL  electrical   slew/func/slow: g_layer[4].u_map/u_sram0/u_macro/A_MEN 0.7218 ns (at most 0.5952)
                      capacitance/func/slow: 14 pins over; worst g_layer[4].u_map/u_sram0/u_macro/A_DOUT[9]
                      100.2 fF (at most 64)
   FAIL  slack        setup/func/slow: -0.2874 ns, cluster_multiplicity_q[5] to
                      u_cluster_decision/work_multiplicity[44]; 39 of 11516 endpoints miss, by 3.585 ns in all

The structure, crossings and clocks failures of the first run are gone. The remaining
setup misses are inside the cluster decision's insertion sort, whose extracted wires are
longer than the flow's nominal extraction saw: the flow reported +0.118 ns where sign-off's
slow corner with maximum RC gives -0.287 ns. The SRAM outputs and enables of layer 4 drive
long wires to registers that placement pulled towards the cone engine.

The routed repair now runs ``repair_design`` against the SRAMs' own Liberty limits and
keeps 0.45 ns of setup margin over the nominal extraction (run ``route-5``, see
:doc:`signoff_3`).
