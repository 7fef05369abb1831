Run records
===========

Each run that decided something has a record of its own. Figures are the flow's own
reports at the slow corner in ``func`` unless a row says otherwise. Sign-off's figures
are in the records of the sign-off runs and in ``signoff.csv``.

The commit of a run is the commit whose files it was built from. The flow keeps a digest
of each stage's inputs (its hook scripts, its settings in ``flow/config.mk`` and the
database it reads) beside the results, and route-4 and route-5 were matched to commits by
recomputing those digests from ``git`` history. Runs route-1 to route-3 were built before
the clock tree and routing flow was first committed (0d907cd), and their digests have
since been overwritten, so they are given as uncommitted changes on top of the commit
that was current when they finished. A sign-off run names the commit that was current
when it started, and its own report lists the hashes of the RTL, constraints and
testbench that it read.

Hold buffers are the cells named ``hold<N>`` by the repair (all of them
``sg13g2_dlygate4sd3_1``), counted in the routed database that the run left, with their
cell area. Where that database was not kept they are marked "not counted". The flow log
of one run reports more insertions than its database holds, because later repair steps
remove or replace some of them, so the log's sums are not used here.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - hold buffers
     - record
   * - place-flat-6
     - 87194ce
     - global placement
     - -0.55
     - -10.3
     - not repaired
     - not run
     - not run
     - not kept
     - none (before the tree)
     - :doc:`place_6`
   * - place-6
     - 87194ce
     - detailed placement
     - 0 (+0.460)
     - 0
     - not repaired
     - not run
     - not run
     - not kept
     - none (before the tree)
     - :doc:`place_6`
   * - synth-layers
     - be21f5f
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 513,244 at LAYERS 5
     - none (before the tree)
     - :doc:`synth_layers`
   * - place-5
     - be21f5f
     - detailed placement
     - 0 (+0.670)
     - 0
     - -0.37 (fast, before the tree)
     - not run
     - not run
     - 536,731
     - none (before the tree)
     - :doc:`place_5`
   * - route-1
     - uncommitted changes on top of b396352 (RTL of be21f5f)
     - GDS
     - -0.049 (flow)
     - not kept
     - -0.027 (fast, flow)
     - 0
     - router 0, see signoff-1
     - see signoff-1
     - 218 (3,560 um2)
     - :doc:`route`
   * - route-2
     - uncommitted changes on top of b396352 (RTL of be21f5f)
     - GDS
     - -0.070 (flow)
     - not kept
     - -0.012 (fast, flow)
     - 0
     - router 0, sign-off not run
     - not kept
     - not counted
     - :doc:`route`
   * - route-3
     - uncommitted changes on top of dbcefd6 (RTL of be21f5f)
     - GDS
     - +0.118 (flow)
     - 0
     - +0.051 (fast, flow)
     - 0
     - router 0, sign-off not run
     - 728,837
     - 189 (3,086 um2)
     - :doc:`route`
   * - route-4
     - 0d907cd from synthesis to the clock tree (routing and final stages not proven, see
       below)
     - GDS
     - see signoff-2
     - see signoff-2
     - see signoff-2
     - 0
     - router 0, see signoff-2
     - see signoff-2
     - 244 (3,984 um2)
     - :doc:`route`
   * - route-5
     - 5fad9ff for routing and the final stage, on route-4's floorplan, placement and clock
       tree (0d907cd)
     - GDS
     - see signoff-3
     - see signoff-3
     - see signoff-3
     - 0
     - router 0, see signoff-3
     - see signoff-3
     - 244 (3,984 um2)
     - :doc:`route`
   * - signoff-1 (route-1)
     - b396352
     - sign-off
     - -0.669
     - -22.32
     - -0.015 (fast)
     - 0
     - 84
     - 728,766
     - 218 (3,560 um2)
     - :doc:`signoff_1`
   * - signoff-2 (route-4)
     - 0d907cd
     - sign-off
     - -0.287
     - -3.585
     - +0.051
     - 0
     - 72 markers and 32 off-grid pin markers
     - 735,530
     - 244 (3,984 um2)
     - :doc:`signoff_2`
   * - signoff-3 (route-5)
     - 5fad9ff
     - sign-off
     - -0.019
     - -0.034
     - +0.051 (fast, shift and func)
     - 0
     - 0
     - 735,634
     - 244 (3,984 um2)
     - :doc:`signoff_3`
   * - route-6
     - 80752ea
     - GDS
     - +0.53 (flow, extracted)
     - 0
     - +0.04 (flow)
     - 0
     - router 0
     - 1,541,108 design area
     - not counted (database lost with its machine)
     - none
   * - signoff-4 (route-6)
     - not recorded
     - stopped in its last checks when the machine was replaced
     - met
     - 0
     - met
     - 0
     - not reached
     - not reached
     - not counted
     - none
   * - route-7
     - 39bacdf, from an empty build folder
     - GDS
     - +0.53 (flow, extracted)
     - 0
     - +0.04 (flow)
     - 0
     - router 0
     - see signoff-5
     - 1,169 (19,089 um2)
     - :doc:`route_8`
   * - signoff-5 (route-7)
     - 28ad924
     - sign-off
     - +0.527
     - 0
     - +0.041 (fast)
     - 0
     - 0
     - 743,920
     - 1,169 (19,089 um2)
     - :doc:`route_8`
   * - route-8
     - ce73674 for routing and the final stage, on a tree built at 046bea3 and route-7's
       placement
     - GDS
     - +0.25 (flow, extracted)
     - 0
     - +0.03 (flow)
     - 0
     - router 0
     - see signoff-6
     - 1,035 (16,901 um2)
     - :doc:`route_8`
   * - signoff-6 (route-8)
     - 7a3982a
     - sign-off
     - +0.253
     - 0
     - +0.029 (fast)
     - 0
     - 0
     - 742,710
     - 1,035 (16,901 um2)
     - :doc:`route_8`
   * - route-9
     - fc22436, ``make signoff`` from an empty build folder
     - GDS
     - +0.25 (flow, extracted)
     - 0
     - +0.03 (flow)
     - 0
     - router 0
     - see signoff-7
     - 1,034 (16,885 um2)
     - :doc:`route_9`
   * - signoff-7 (route-9)
     - fc22436
     - sign-off, PASS
     - +0.253
     - 0
     - +0.030 (fast)
     - 0
     - 0
     - 742,690
     - 1,034 (16,885 um2)
     - :doc:`route_9`
   * - signoff-7-release (route-9)
     - fc22436
     - sign-off with the release bars, PASS
     - +0.253
     - 0
     - +0.030 (fast)
     - 0
     - 0
     - 742,690
     - 1,034 (16,885 um2)
     - :doc:`route_9`
   * - tree-10a, tree-10b, tree-11
     - 4f0ced5, 40ba5cd, 1587101
     - clock tree on route-9's placement
     - +0.36 (before repair)
     - 0
     - +0.10 (tree-11)
     - not run
     - not run
     - not kept
     - 376 (6,140 um2) at tree-11's tree stage
     - :doc:`clock_tree_1_1`
   * - route-10
     - 1587101, ``make signoff`` from an empty build folder
     - routed ECO, stopped (DRT-0206)
     - +0.19 (global route)
     - 0
     - +0.03 (global route)
     - 0
     - router 0 before the ECO
     - not kept
     - not counted
     - :doc:`clock_tree_1_1`
   * - route-11
     - 5cd93a8, ``make signoff`` from an empty build folder, resumed at 08592d5 after the
       routed ECO stopped
     - GDS
     - +0.52 (flow, extracted)
     - 0
     - +0.04 (flow)
     - 0
     - router 0
     - see signoff-8
     - 548 (8,949 um2)
     - :doc:`clock_tree_1_1`
   * - signoff-8 (route-11)
     - 08592d5
     - sign-off, FAIL (electrical, goals)
     - +0.519
     - 0
     - +0.039 (fast)
     - 0
     - 0
     - 691,742
     - 548 (8,949 um2)
     - :doc:`clock_tree_1_1`
   * - grt-13a, grt-13b
     - 6c305cb with the clock nets on Metal4 and Metal5 (grt-13a) or clock wires estimated
       at 1.0 ohm and 0.16 fF a micron (grt-13b), uncommitted, on route-11's placement
     - global route
     - +0.26, +0.16
     - 0
     - +0.09, +0.04
     - 0
     - not run
     - not kept
     - 465 (7,593 um2) at grt-13a's global route
     - :doc:`clock_tree_1_1`
   * - eco-13
     - 7240f58's routed ECO on route-11's routed database
     - routed ECO
     - +0.61 (flow, extracted)
     - 0
     - +0.02 (flow)
     - 0
     - not run
     - not kept
     - 558 (9,112 um2)
     - :doc:`clock_tree_1_1`
   * - route-12
     - 7240f58, ``make signoff`` from an empty build folder
     - GDS
     - +0.47 (flow, extracted)
     - 0
     - +0.03 (flow)
     - 0
     - router 0
     - see signoff-9
     - 527 (8,606 um2)
     - :doc:`clock_tree_1_1`
   * - signoff-9 (route-12)
     - 7240f58
     - sign-off, PASS
     - +0.465
     - 0
     - +0.030 (fast)
     - 0
     - 0
     - 691,491
     - 527 (8,606 um2)
     - :doc:`clock_tree_1_1`
   * - signoff-9-release, views-12 (route-12)
     - 7240f58, with signoff-9's ``runs/signoff.csv``
     - sign-off with the release bars, PASS (29); hand-off views read back
     - +0.465
     - 0
     - +0.030 (fast)
     - 0
     - 0
     - 691,491
     - 527 (8,606 um2)
     - :doc:`clock_tree_1_1`
   * - d6-synth
     - 6d2c37a, ``LAYERS=6``
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 566,519 without buffers
     - none (before the tree)
     - :doc:`derivative`
   * - route-13
     - 6d2c37a, 6 cores
     - GDS
     - +0.51 (flow, extracted)
     - 0
     - +0.041 (fast, flow)
     - 0
     - router 0
     - 691,441
     - 527
     - :doc:`derivative`
   * - d6-route-1
     - 6d2c37a, ``LAYERS=6``, 8 cores
     - GDS
     - -0.118 (flow, extracted)
     - -0.19
     - +0.046 (fast, flow)
     - 0
     - router 0
     - 762,621
     - 616
     - :doc:`derivative`
   * - eco-d6
     - b9d5c00's routed ECO, functional round, on a copy of d6-route-1's routed database
     - routed ECO
     - +0.13 (flow, extracted)
     - 0
     - +0.05 (flow)
     - not run
     - not run
     - not kept
     - not counted
     - :doc:`derivative`
   * - route-14, signoff-10
     - b9d5c00, ``make signoff`` from an empty build folder, both configurations
     - sign-off, PASS (28); ``--release`` PASS (29)
     - +0.453
     - 0
     - +0.038 (fast)
     - 0
     - 0
     - 691,488
     - 527 (8,606 um2)
     - :doc:`derivative`
   * - d6-route-2, d6-signoff-1
     - b9d5c00, the same ``make signoff``
     - sign-off, FAIL (slack)
     - -0.006
     - -0.006
     - +0.055 (fast)
     - 0
     - 0
     - 762,739
     - 616 (10,059 um2)
     - :doc:`derivative`
   * - eco-d6b
     - 186403e's route stage on a copy of d6-route-2's build
     - routed ECO, functional round
     - +0.08 (flow, extracted)
     - 0
     - +0.05 (flow)
     - 0
     - not run
     - not kept
     - not counted
     - :doc:`derivative`
   * - route-15, signoff-11
     - 186403e, ``make signoff`` from an empty build folder, both configurations
     - sign-off, PASS (28); ``--release`` PASS (29); views read back
     - +0.453
     - 0
     - +0.038 (fast)
     - 0
     - 0
     - 691,488
     - 527 (8,606 um2)
     - :doc:`derivative`
   * - d6-route-3, d6-signoff-2
     - 186403e, the same ``make signoff``
     - sign-off, PASS (28); ``--release`` PASS (29); views fail read-back at ``scan_in[6]``
     - +0.152
     - 0
     - +0.047 (fast)
     - 0
     - 0
     - 762,879
     - 616 (10,059 um2)
     - :doc:`derivative`
   * - scan6
     - 0d14986's place stage on a copy of d6-route-3's floorplan
     - placement; scan flush PASS, chain 6 starts on a ``clk`` flop
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not kept
     - not counted
     - :doc:`derivative`
   * - skew-repeat
     - the routed skew repair before and after 57517ad, alone, on d6-route-3's routed database
     - skew repair only; the old script's sessions diverge, the new one's repeat
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not kept
     - not counted
     - :doc:`derivative`
   * - route-16, signoff-12
     - 57517ad, ``make signoff`` from an empty build folder, both configurations
     - sign-off, PASS (28); ``--release`` PASS (29); views read back (views-16)
     - +0.510
     - 0
     - +0.040 (fast)
     - 0
     - 0
     - 691,441
     - 527 (8,606 um2)
     - :doc:`derivative`
   * - d6-route-4, d6-signoff-3
     - 57517ad, the same ``make signoff``
     - sign-off, PASS (28); ``--release`` PASS (29); views read back (d6-views-4)
     - +0.053
     - 0
     - +0.041 (fast)
     - 0
     - 0
     - 760,181
     - 514 (8,393 um2)
     - :doc:`derivative`
   * - mutants-d6-7, bench-7
     - e21071c, ``signoff run --only lock,design,bench,mutants`` at six layers and
       ``lock,design,bench`` at five
     - function checks only; 28 of 30 and 16 of 20 mutants caught, survivors 18 and 95
       proved to change no port
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not kept
     - not counted
     - :doc:`function`
   * - fence-d6, guide-d6
     - working tree after e21071c, on d6-route-4's floorplan and global placement
     - global placement only; fence-d6 stopped unconverged (GPL-1010), guide-d6's units
       went back near d6-route-4's places
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not kept
     - not counted
     - :doc:`base_1_3`
   * - scan-hold-d6, test-leg-d6
     - 615ea8d's scripts on d6-route-4's routed database
     - ``shift`` round's new steps only, not routed; 147 delay cells on ``SCD`` pins, shift
       skew 0.407 to 0.298 ns
     - not timed
     - not timed
     - +0.048 (both corners, ``shift``)
     - not run
     - not run
     - not kept
     - 148 cells added
     - :doc:`base_1_3`
   * - route-t5, route-t6
     - 615ea8d, route and final stages on copies of route-16's and d6-route-4's tree
       databases
     - ``signoff run --only slack,clocks``: PASS (42 and 13 items each); shift skew by
       the script 0.291 ns (route-t6)
     - +0.531 and +0.051
     - 0
     - +0.040 and +0.040 (fast)
     - not run
     - not run
     - not counted
     - 96 and 147 scan delay cells, 2 and 1 test-leg cells
     - :doc:`base_1_3`
   * - spares-1, spare-ci
     - 67e9c62 and 5bda4fe; spare-ci through placement from the tree of 5bda4fe
     - placement with spare cells; every placed check passed, spare report PASS (74 and 84
       clusters)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 654,202 and 720,578 placed
     - not counted
     - :doc:`base_1_3`
   * - route-17, d6-route-5, d6-clocks-5
     - 96df4fb, make signoff from a clean clone
     - stopped in the routed ECO (block) and after routing (derivative); sign-off's clocks
       check on d6-route-5 failed: skew 0.445 ns, clock slew 186 ps at the typical corner
     - +0.136 (d6-route-5 by sign-off)
     - 0
     - +0.053 (fast)
     - 0 (d6-route-5)
     - not run
     - not counted
     - not counted
     - :doc:`repairs`
   * - route-18, d6-route-6
     - 2947caf, make signoff from a clean clone (release run of release 1.2.1)
     - signoff-13 and d6-signoff-4: SIGNOFF PASS, 28 checks each
     - +0.059 and +0.050
     - 0
     - +0.016 and +0.048 (fast)
     - 0
     - 0
     - 722,429 and 799,040
     - 647 (10,348 um2) and 827 (13,327 um2)
     - :doc:`repairs`
   * - margin-t1, margin-t2, margin-t3, margin-t4
     - changes of 5bcc871 to the routed rounds, uncommitted on bca122d, run on copies of
       route-18's and d6-route-6's ``5_2_route.odb``
     - routed rounds only, figures by OpenSTA on each trial's extraction, not sign-off
     - +0.053, +0.053, +0.629 and +0.207
     - 0
     - +0.039, +0.055, +0.049 and +0.048 (fast)
     - not run
     - not run
     - not counted
     - 87, 89, 91 and 18 delay cells added
     - :doc:`margins`
   * - route-19, d6-route-7
     - 5bcc871, make signoff from a clean clone (release run of release 1.2.2)
     - signoff-14 and d6-signoff-5: SIGNOFF PASS, 28 checks each
     - +0.616 and +0.261
     - 0
     - +0.049 and +0.048 (fast)
     - 0
     - 0
     - 723,340 and 799,220
     - 624 (9,879 um2) and 749 (12,042 um2)
     - :doc:`margins`
   * - ring-t1
     - flow/pdn.tcl of 6bde154 and of 5bcc871, on empty dies of both sizes (no cells, no
       SRAM grid)
     - supply grid only, checked with the own TopMetal2 deck
     - not timed
     - not timed
     - not timed
     - not run
     - TM2.bR: 4 edge pairs with the rails 2.0 um apart, 0 at 5.0 um, in each die
     - none
     - none
     - :doc:`drc`
   * - route-20, d6-route-8
     - 6bde154, make signoff from a clean clone (release run of release 1.2.3)
     - signoff-15 and d6-signoff-6: SIGNOFF PASS, 28 checks each
     - +0.616 and +0.261
     - 0
     - +0.049 and +0.048 (fast)
     - 0
     - 0, own TopMetal2 deck 0
     - 723,340 and 799,220
     - 624 (9,879 um2) and 749 (12,042 um2)
     - :doc:`drc`

Route-4's first four stages carry the digests of 0d907cd. Its routing and final stages
were redone for route-5 in the same work area, which replaced their digests, so those two
stages cannot be matched to a commit. Route-4 finished 13 minutes after 0d907cd was
committed, and its final stage predates ``flow/supply_eco.tcl``. The final stage that
route-5 ran reads ``flow/supply_eco.tcl``, which first appears in 5fad9ff, and 5fad9ff
also changed ``flow/supply_pins.tcl``, which the floorplan reads. A clean build of 5fad9ff
would therefore redo the floorplan and need not give route-5's database exactly.

Run route-1's flow figures for setup and hold are the flow's own, which use its nominal
extraction. The hold buffers of route-3 were counted on its kept copy of the routed
database, those of route-1, route-4 and route-5 on the databases that signoff-1, signoff-2
and signoff-3 read.

Violations by class
-------------------

Each class of violation that a sign-off run or the flow has reported so far has a record
of its cause, fix and figures.

===========================  ======================  =====================================
class                        record                  state at signoff-7
===========================  ======================  =====================================
setup                        :doc:`setup`            met, +0.253 ns
hold                         :doc:`hold`             met, +0.030 ns
electrical (SRAM pin loads)  :doc:`electrical`       met since route-8
electrical (other slews)     :doc:`electrical`       met since route-9
clocks                       :doc:`clocks`           met
scan latches and crossings   :doc:`structure`        met
DRC                          :doc:`drc`              0 markers since signoff-3; TM2.bR
                                                     on the supply ring, which the kit's
                                                     deck does not report, met from
                                                     signoff-15 (own deck)
antenna                      no record yet           met, never failed at sign-off
LVS                          no record yet           clean, never failed
IR drop                      :doc:`power_peak`       met, never failed
===========================  ======================  =====================================

Other records: :doc:`clock_tree` (latency, skew and hold buffers by group),
:doc:`clock_tree_1_1` (the clock tree of release 1.1, its tries and its runs),
:doc:`correlation` (the flow's timing against sign-off's on route-9),
:doc:`placement_guides` (attempts to place the cluster decision in a box of its own),
:doc:`base_1_3` (trials for the tape-out base of release 1.3: spares, scan hold, shift
skew and the derivative's unit placement), :doc:`repairs` (the RTL repairs after release
1.2, their bench runs and the release run of 2947caf), :doc:`margins` (the causes of
release 1.2.1's thin setup and hold, the routed ECO's changes and their trials),
:doc:`drc` (also the supply ring's TopMetal2 spacing and the release run of 6bde154) and
:doc:`route_8` (the closure runs route-7 and route-8), :doc:`route_9` (the signed-off
run route-9, built from an empty build folder) and :doc:`derivative` (the six-layer
derivative's synthesis, runs and release run).
