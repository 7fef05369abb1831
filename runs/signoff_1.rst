First whole sign-off run
========================

The first routed database (flow run ``route-1``, RTL of commit be21f5f, flow of the
routing work in progress) was copied aside and signed off whole, in both modes at the
slow, typical and fast corners (run ``signoff-1``, ``signoff run`` with ``-D
results=build/snap1``). 23 checks passed. Seven failed:

.. code-block:: text

   FAIL  structure    fail latch: 3 latches not listed: scan_lockup_3_0, scan_lockup_3_1, scan_lockup_4_0
   FAIL  crossings    u_config_cdc.u_status_request_sync.first_stage must feed one flip-flop
                      of its own clock and nothing else, and feeds scan_lockup_3_0
   FAIL  drc          rule/TV1.a: 21 markers, rule/TV1.b: 63 markers (TopVia1 width and space)
   FAIL  slack        setup/func/slow: -0.6693 ns, u_recenter/cluster_multiplicity[8] to
                      u_cluster_decision/work_multiplicity[57]; 79 of 11449 endpoints miss, by 22.32 ns in all
                      hold/func/typ: -0.0035 ns, hold/func/fast: -0.0146 ns,
                      g_layer[0].u_map/addr_q[9] to u_sram1/u_macro/A_ADDR[0]
   FAIL  clocks       slew/func/typ: 153.48 ps (at most 150) at one read register
   FAIL  electrical   slew at SRAM inputs of layer 4 (A_REN 0.6217 ns, at most 0.5952),
                      A_DOUT[14] of g_layer[4].u_map.u_sram0 at 95.28 fF (at most 64)
   ERROR record       runs/signoff.csv has no row yet

Everything else passed: lock, design, bench, coverage, mutants, gatesim on the
synthesized and the routed netlist, size, equiv, rtl, placement, macros, grid, routing
(no router violation), antenna, power, ir, lvs, corners, parasitics, sdc, constrained,
exceptions and goals. Shift mode met setup and hold at every corner (worst hold +0.039
ns at the fast corner).

==============================  ===============================
figure                          value
==============================  ===============================
power at the workload           57.40 mW (19.75 mW in the SRAMs)
static drop                     0.313% (3.757 mV), limit 1.6%
current density (own check)     worst 0.620 of the allowed 70%,
                                Metal1 at a cell pin
DRC markers                     84
router violations               0
cell area                       728,766 um2, utilization 61.5%
die                             2,284.80 x 1,175.58 um, 2.686 mm2
clock latency and skew          2.546 ns, 0.627 ns
==============================  ===============================

Diagnosis and fixes taken into the next run:

* The setup misses all run from the recentering unit's cluster result registers in
  the middle of the band to the cluster decision's insertion sort at its east end. The
  result flop drives 176 fF at 1.1 ns of slew before six levels of compare logic. The
  results now cross on a register of their own at the top level, one edge later, which
  the decision's merge start already allows (the last cluster may come one edge after
  ``search_done``).
* The lockup latches were put after a synchronizer's first stage. Chains are now
  stitched so that a lockup latch never follows a first stage, and the lockup latches
  are listed for the structure check.
* The TopVia1 arrays between the SRAMs' Metal5 straps and TopMetal1 were drawn with
  cuts off the kit's only allowed size and spacing.
* The hold misses of a few picoseconds on SRAM address pins and the slew and
  capacitance at layer 4's SRAM pins are repaired in the flow with margins.

The drc check took 2,611 s of the run's 44 minutes.
