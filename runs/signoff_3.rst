Third whole sign-off run
========================

Run ``signoff-3`` signed off the routed database of flow run ``route-5`` (RTL of commit
0d907cd, with the routed repair holding the SRAM pins to their Liberty limits and keeping
0.45 ns of setup margin, and the final stage's supply fixes), in both modes at the slow,
typical and fast corners, with ``--record``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2441 s
   PASS  lvs          10 of 10 items passed
   FAIL  electrical   slew/func/slow: g_layer[4].u_map/u_sram0/u_macro/A_MEN 0.7106 ns (at most 0.5952)
                      capacitance/func/slow: 7 pins over; worst g_layer[4].u_map/u_sram0/u_macro/A_DOUT[14]
                      81.49 fF (at most 64)
   FAIL  slack        setup/func/slow_1p08V_125C: -0.019288 ns, cluster_multiplicity_q[5] to
                      u_cluster_decision/work_record_q[187]; 2 of 11516 endpoints miss, by 0.03423 ns in all
   SIGNOFF FAIL beaumaris_vtx (not signed off): 27 passed; failed: slack, electrical

==================================  ==================  ==================  ==================
figure                              signoff-1           signoff-2           signoff-3
==================================  ==================  ==================  ==================
setup WNS, func slow (ns)           -0.669              -0.287              -0.019
setup TNS, func slow (ns)           -22.32              -3.585              -0.034
hold WNS, worst corner (ns)         -0.015              +0.051              +0.051
SRAM pins over capacitance (slow)   4                   14                  7
DRC markers                         84                  104                 0
static drop, VDD (%)                0.313               not kept            0.335
power (mW)                          57.40               58.32               58.32
cell area (um2)                     728,766             735,530             735,634
==================================  ==================  ==================  ==================

Other figures of signoff-3: shift mode met setup and hold at every corner (worst hold
+0.051 ns, fast), clock latency 2.592 ns, skew 0.587 ns, port skew 0.344 ns, clock slew
113 ps; 45,071 placed cells at 61.7% utilization in a core of 2,226.24 x 1,115.10 um
(die 2,286.72 x 1,175.58 um); 2.39 m of signal wire and 303,819 vias; static drop 0.335%
(4.02 mV) on VDD and 0.27% on VSS against the limit of 1.6%. The project's current
density check read the run's per-segment currents at 1.25 times and found the worst
segment at 45.8% of the allowed 70% of the LEF limit (Metal1, at a cell pin). The scan
flush passed through all eight chains of the same database (5,369 flops), and the
floorplan check passed.

The two remaining misses have one cause each:

* The setup miss is in the cluster decision's insertion sort, which compares the
  incoming multiplicity with all eight entries of its work list and shifts the list in
  one cycle. Three different attempts cut it from -0.669 to -0.019 ns: a register for
  the cluster results between the units (RTL), and a routed repair with 0.45 ns of
  margin over the nominal extraction. It stays pending with its figure. The next fix is
  a placement group for the decision's work list and its input register.
* Layer 4's read registers are placed away from its SRAMs, towards the cone engine, and
  the routed repair cannot buffer the first segment of the SRAM output nets. The next fix
  is a placement group that keeps each layer's read registers in its channel.

The run took 44 minutes at 14 threads, 41 of them in DRC.

With the two rows in ``signoff/pending``, the same database read ``OPEN`` on slack and
electrical (run ``open-check``, ``--only lock,slack,electrical``), so a whole run on it
ends in ``SIGNOFF OPEN``, not in ``SIGNOFF PASS``.
