Six-layer derivative
====================

The derivative is the block's RTL at ``LAYERS = 6`` with twelve SRAMs, built by the same
flow with its own outline (*Beaumaris-VTX specification*, section Six-layer derivative).
This record gives its first synthesis and each run that decided something.

First synthesis
---------------

Run ``d6-synth`` synthesized commit 6d2c37a's RTL with the flow's own settings and
``BVTX_LAYERS = 6`` (``make synth LAYERS=6``). The counts are instances of
``1_synth.odb``, with the buffers that ABC inserts and the ties left out, as the
floorplan's sizing step counts them. The block's synthesis at the same commit is counted
the same way.

======================  ===========  ===========
item                    block (5)    derivative
======================  ===========  ===========
all cells               35,871       39,902
buffers                 2,202        2,442
ties                    47           54
logic cells             33,622       37,406
SRAMs                   10           12
cell area without       516,035      566,519
buffers (um2)
SRAM area (um2)         797,199      956,639
======================  ===========  ===========

The block's ``1_synth.odb`` is byte for byte the one that commit 4e5f915 gives, before
the layer count became a define (the stage log's digest ``a58d38abe3ed801cf2ed`` in both
runs), so the define changed nothing in the block.

The derivative is 21% above the statement of work's 31,000 cells, and its planned size
is corrected to 37,400 logic cells. Its outline follows from these areas.

Development run d6-route-1
--------------------------

Run ``d6-route-1`` built the derivative from synthesis to GDS with ``make final LAYERS=6
FLOW_CORES=8`` on the working tree that commit 6d2c37a holds (the flow's inputs are the
same), while the plan review was under way. Placement put the macros, pins, scan chains
and supply pins where the floorplan targets want them (``scripts/floorplan_check.py
--layers 6``: 0 failed, utilization 58.1%, 5,804 scan flops in chains of 725 and 726).

===========================================  ===================  =======================
figure                                       block (route-13)     derivative (d6-route-1)
===========================================  ===================  =======================
worst setup after placement (estimate)       +0.69 ns             +0.67 ns
``clk`` skew and mean latency, tree stage    not measured         0.337 and 2.307 ns
global route overflow                        0                    0
worst setup after global route               +0.21 ns             +0.20 ns
router violations                            0                    0
setup on the extracted wires, before the     +0.46 ns             -0.24 ns
routed ECO
skew on the extracted wires, before and      0.477 to 0.297 ns    0.581 to 0.289 ns
after the routed skew repair                 (9 buffers)          (16 buffers)
setup after the routed ECO, flow's report    +0.510 ns            -0.118 ns
hold after the routed ECO, fast corner       +0.041 ns            +0.046 ns
cell area                                    691,441 um2          762,621 um2
hold buffers and delay cells                 527                  616
===========================================  ===================  =======================

Route-13 is the block rebuilt from the same commit in the same hour at 6 cores, for
comparison and for the hold and picture scripts below. Its database differs from
route-12's (setup +0.510 against +0.465 ns by the flow), because the router's result
follows its thread count.

The derivative missed setup on the extracted wires by 0.118 ns, at
``g_layer[5].u_cone/layer_n[10]``. The path starts at layer 5's search select in the
channel of the south-east pair, and its third cell, an ``sg13g2_o21ai_1`` in the channel
(``g_layer[5].u_map/_526_``), drives 148 fF to the cone engine, 1.73 ns with a slew of
2.2 ns:

.. code-block:: text

     1    0.148    2.209    1.730    5.342 ^ g_layer[5].u_map/_526_/Y (sg13g2_o21ai_1)
     4    0.065    0.663    1.031    6.372 v g_layer[5].u_cone/_2614_/Y (sg13g2_nand2_2)
   ...
                                    -0.118   slack (VIOLATED)

The placer did not put the south row's cone engines at their channels' inner ends, as
the plan places them. The cluster decision took the band and gaps west of the middle
south pair, and it pushed the cone engines of layers 3 to 5 east: layer 3's cone engine
sits east of pair 4, and layer 5's lies in the band above its upper SRAM, so the
channel's read data leave through a mouth and return over the SRAM. The global route
read those nets far shorter than extraction did, so the tree and routing stages' repairs
did not see the path, and the routed ECO's ``repair_timing`` could not rebuffer the net
on the routed database (RSZ-0075, ``makeBufferedNet failed`` for this and two more
drivers of layer 5).

Trial eco-d6
------------

The routed ECO gained rounds that buffer such drivers: while setup misses on the new
routes, each logic cell of drive 1 or 2 that drives over 80 fF on a failing path gets an
``sg13g2_buf_8`` beside it, which takes over the net's loads, and the changed nets are
routed again (``flow/repair_routed.tcl``, up to two rounds). Trial ``eco-d6`` ran the
functional round again on a copy of d6-route-1's routed database with the new rounds.
Its first round again left setup negative (-0.23 ns), and the new round buffered three
drivers (``g_layer[5].u_cone/_2830_`` at 96 fF, ``g_layer[5].u_map/_540_`` at 154 fF and
``_526_`` at 148 fF), after which setup was +0.13 ns and hold +0.05 ns. A first version,
which followed only the worst path of each endpoint, buffered two of them and left
-0.03 ns. The block's setup is positive after the second round, so the new rounds do not
run there.

The placement of the south row's cone engines is not guided, and the plan's place for
them is not held (open item).

Release run of b9d5c00
----------------------

``make signoff`` from a clean clone of commit b9d5c00 with an empty build folder built
both configurations side by side at ``JOBS=14 FLOW_CORES=14`` (seven cores each), in 2 h
04 min (23:59 to 02:04). The block's flow run is ``route-14`` and its sign-off run
``signoff-10``; the derivative's are ``d6-route-2`` and ``d6-signoff-1``.

======================================  ===========================  ===========================
figure                                  block (signoff-10)           derivative (d6-signoff-1)
======================================  ===========================  ===========================
verdict                                 ``SIGNOFF PASS``, 28 passed  ``SIGNOFF FAIL``, 27 passed,
                                                                     slack failed
setup, ``func``, slow corner            +0.453 ns                    -0.006 ns (one endpoint)
hold, fast corner                       +0.038 ns (``shift``)        +0.055 ns (``func``)
setup, ``shift``                        +15.218 ns                   +13.773 ns
``clk`` skew by sign-off                0.291 ns                     0.274 ns
skew and mean latency by the script     0.290 and 2.586 ns           0.258 and 2.689 ns
power, peak workload, typical corner    54.56 mW                     63.09 mW
clock tree power                        10.26 mW                     11.17 mW
SRAM power (typical Liberty)            24.68 mW                     29.58 mW
static drop, worst rail                 0.272% (3.27 mV)             0.360% (4.32 mV)
current density at 1.25 times, worst    32.0% of the allowed 70%     36.8% (Metal1)
                                        (Metal1)
cell area                               691,488 um2                  762,739 um2
hold buffers and delay cells            527 (8,606 um2)              616 (10,059 um2)
DRC, LVS, router                        0, clean, 0                  0, clean, 0
own checks                              8 passed, latency target     all 8 passed
                                        failed (listed miss)
======================================  ===========================  ===========================

The block's ``signoff run --release`` on the same database (``signoff-10-release``)
read ``SIGNOFF PASS`` with 29 checks, the record matched, and ``make views LAYERS=5``
(``views-14``) read back every view.

The derivative's one miss was ``cluster_multiplicity_q[0]`` to
``u_cluster_decision/work_phi[8]``, the path that had +0.030 ns in d6-route-1. Its launch
register is clocked 0.37 ns after its capture register, and its wires include a
``sg13g2_buf_1`` over 134 fF and two ``sg13g2_nand2_1`` over 63 and 73 fF, all under the
80 fF of the routed ECO's driver rule, which buffers only logic cells:

.. code-block:: text

     4    0.134    0.845    0.821    4.126 ^ place17022/X (sg13g2_buf_1)
     1    0.073    0.470    0.394    5.106 ^ u_cluster_decision/_10119_/Y (sg13g2_nand2_1)
     1    0.063    0.641    0.757    5.864 v u_cluster_decision/_10121_/Y (sg13g2_nand2_1)
   ...
                                    -0.006   slack (VIOLATED)

The routed ECO's third round had buffered five drivers of layer 5 (146, 149, 96, 141 and
139 fF) and taken setup from -0.15 to -0.01 ns, and the fourth found no driver over its
threshold. Sign-off read the same 6 ps.

Trial eco-d6b and the fix
~~~~~~~~~~~~~~~~~~~~~~~~~

The extra rounds now take drivers over 60 fF on every path within the routed setup
margin (0.03 ns), size buffers and inverters of drive 1 or 2 to drive 4 and buffer logic
cells, leave clock nets to the skew repair, and run ``repair_timing`` on the new wires
after the edits (commit 186403e). Trial ``eco-d6b`` ran the route stage again on a copy
of d6-route-2's build at seven cores with the new rounds. Its first round left -0.17 ns
(d6-route-2: -0.15 ns), the third round buffered eight drivers, and setup was +0.08 ns with hold at
+0.05 ns. The trial's skew repair ended at 0.294 ns where d6-route-2's had ended at
0.269 ns (and d6-route-1's at 0.289 ns), all from the same 0.581 ns on the extracted
wires, so the routed ECO does not repeat exactly between runs. The trial was stopped
before its ``shift`` round.

Release run of 186403e
----------------------

``make signoff`` from a clean clone of commit 186403e with an empty build folder built
both configurations side by side at ``JOBS=14 FLOW_CORES=14`` in 2 h 25 min (02:15 to
04:40). The block's flow run is ``route-15`` and its sign-off run ``signoff-11``; the
derivative's are ``d6-route-3`` and ``d6-signoff-2``. Both read ``SIGNOFF PASS`` with 28
checks. ``signoff run --release`` on the block's database (``signoff-11-release``) read
``SIGNOFF PASS`` with 29 checks, the record matched, and ``make views LAYERS=5``
(``views-15``) read back every view. The derivative's ``--release`` run (``d6-signoff-2-release``) read ``SIGNOFF PASS``
with 29 checks. Its views (``views-d6``) failed the read-back with three mismatches, one
for each corner's timing model in a top:

.. code-block:: text

   FAIL slow model in a top: scan_in[6] setup slack 2.6317 against 1.1571, limit 1.0 ps
   FAIL typ model in a top: scan_in[6] setup slack 3.5566 against 2.6180, limit 1.0 ps
   FAIL fast model in a top: scan_in[6] setup slack 4.0575 against 3.4351, limit 1.0 ps

Chain 6 of the derivative starts at ``u_apb_regs/applied_settings[57]``, a ``pclk``
register, and its path from ``scan_in[6]`` (timed on ``clk``) is bounded by the
``set_max_delay`` of the clock crossings, which the models written by
``write_timing_model`` do not carry. The block's chains start on ``clk`` registers, and
its views read back clean. The stand-alone constraints of the derivative matched to
0.0 ps in every mode and corner.

======================================  ===========================  ===========================
figure                                  block (signoff-11)           derivative (d6-signoff-2)
======================================  ===========================  ===========================
setup, ``func``, slow corner            +0.453 ns                    +0.152 ns
hold, fast corner                       +0.038 ns (``shift``)        +0.047 ns (``func``)
setup, ``shift``                        +15.218 ns                   +13.755 ns
``clk`` skew by sign-off                0.291 ns                     0.294 ns
skew and mean latency by the script     0.290 and 2.586 ns           0.288 and 2.645 ns
power, peak workload, typical corner    54.56 mW                     63.10 mW
clock tree power                        10.26 mW                     11.17 mW
static drop, worst rail                 0.272% (3.27 mV)             0.362% (4.34 mV)
current density at 1.25 times, worst    32.0% of the allowed 70%     37.1% (Metal1)
                                        (Metal1)
cell area                               691,488 um2                  762,879 um2
hold buffers and delay cells            527 (8,606 um2)              616 (10,059 um2)
DRC, LVS, router                        0, clean, 0                  0, clean, 0
own checks                              8 passed, latency target     all 9 passed
                                        failed (listed miss)
======================================  ===========================  ===========================

The block's flow and sign-off figures are those of route-14 and signoff-10 to the
picoseconds, since the new rounds do not run on it. The derivative's routed ECO repaired
the skew from 0.581 to 0.289 ns, its second round left setup at -0.12 ns, and the third
round buffered ten drivers (eight of layer 5's search path and two of the cluster
decision) and sized three buffers (``place17022`` at 134 fF among them), which took setup
to +0.15 ns. No fourth round was needed. The worst hold by class is the SRAM inputs'
(+0.047 ns at ``g_layer[5].u_map/u_sram1`` ``A_ADDR[3]``, fast corner), then register to
register (+0.063 ns) and scan paths (+0.064 ns).

Scan chain heads (commit 0d14986)
---------------------------------

The stitch now moves the first flop of a chain that is clocked straight from ``clk`` to
the chain's head, where a ``pclk`` flop stood there, so that every ``scan_in`` is timed in
the core domain in ``func`` (``flow/scan_stitch.tcl``). The place stage was run again on
copies of the release run of 186403e's floorplans, at seven cores. The block's
``3_place.odb`` is byte for byte route-15's, since none of its chains started on a
``pclk`` flop. The derivative's chain 6 now starts on ``u_event_control/copy_q[76]``,
moved ahead of 17 APB flops, with two lockup latches where it had one, and the scan
flush (``tests/scan/scan_flush.py``) on that placed database shifted a pattern through
all eight chains (5,804 flops).

Repeatability of the routed skew repair (commit 57517ad)
--------------------------------------------------------

The skew repair takes the candidate steps in the order of the tree buffers, and keeps
the first of several steps of equal cost. That order was the order of a Tcl array's keys,
which are the buffers' object handles, and these follow memory addresses, so it changed
from session to session. The buffers are now taken in name order
(``flow/clock_skew_eco.tcl``). Trial ``skew-repeat`` ran the repair alone in separate
sessions on the derivative's routed database of the release run of 186403e
(``5_2_route.odb`` with its ``func`` parasitics, target 0.12 ns, up to 25 steps), at two
threads:

=================  ===========================================================
script             steps
=================  ===========================================================
before the fix     two sessions: the same three steps, then at equal cost one
                   took ``clkbuf_regs_1_clk`` and the other
                   ``clkbuf_4_1__f_decision_clk_regs``; they ended at 0.249 ns
                   after six and seven steps, with five and six buffers resized
after the fix      four sessions: the same seven steps and the same six buffers,
                   0.288 to 0.249 ns
=================  ===========================================================

This accounts for the repair ending at 0.289, 0.269 and 0.294 ns in three runs that
began from the same 0.581 ns: their step 1 was a tie taken two ways.

Release run of 57517ad
----------------------

``make signoff`` from a clean clone of commit 57517ad with an empty build folder built
both configurations side by side at ``JOBS=14 FLOW_CORES=14`` in 2 h 19 min (05:43 to
08:02; the block's half ended at 07:45). The block's flow run is ``route-16`` and its
sign-off run ``signoff-12``; the derivative's are ``d6-route-4`` and ``d6-signoff-3``.
Both read ``SIGNOFF PASS`` with 28 checks, with ``--record``. As each half ended,
``signoff run --release`` ran on its database with its own output folder
(``signoff-12-release`` and ``d6-signoff-3-release``), and both read ``SIGNOFF PASS``
with 29 checks and a matching record. ``make views LAYERS=5`` (``views-16``) and ``make
views LAYERS=6`` (``d6-views-4``) read back every view:

=====================================  ==============================  ==============================
read-back                              block (views-16)                derivative (d6-views-4)
=====================================  ==============================  ==============================
stand-alone constraints, every mode    0.0 ps                          0.0 ps
and corner
models in a top (slow, typ, fast)      4.0, 4.0, 4.1 ps                2.6, 2.8, 3.5 ps
input allowance at the slow corner     setup 587 ps (``hit_eta[27]``)  setup 564 ps (``scan_in[2]``)
                                       hold 313 ps (``scan_in[4]``)    hold 305 ps (``seed_eta[3]``)
=====================================  ==============================  ==============================

The block's placed and clock tree databases are byte for byte route-15's. Its routed skew
repair, now in name order, took ten steps (nine buffers) from 0.477 to 0.299 ns, where route-15's had
taken others to 0.289 ns, and setup on the extracted wires rose to +0.51 ns. The
derivative's placement is that of run ``scan6``, byte for byte. Its skew repair took
0.604 to 0.287 ns in twelve steps, and the second round left setup at +0.05 ns, so the extra rounds did
not run.

======================================  ===========================  ===========================
figure                                  block (signoff-12)           derivative (d6-signoff-3)
======================================  ===========================  ===========================
setup, ``func``, slow corner            +0.510 ns                    +0.053 ns
hold, fast corner                       +0.040 ns (both modes)       +0.041 ns (both modes)
setup, ``shift``                        +15.218 ns                   +14.892 ns
``clk`` skew by sign-off, both modes    0.337 ns (0.276 in           0.389 ns (0.297 in
                                        ``func``)                    ``func``)
skew and mean latency by the script     0.290 and 2.596 ns           0.298 and 2.718 ns
(``func``)
skew by the script in ``shift``         0.353 ns                     0.407 ns
power, peak workload, typical corner    54.53 mW                     62.84 mW
clock tree power                        10.24 mW                     10.94 mW
static drop, worst rail                 0.272% (3.26 mV)             0.283% (3.39 mV)
current density at 1.25 times, worst    32.0% of the allowed 70%     32.2% (Metal1)
                                        (Metal1)
cell area                               691,441 um2                  760,181 um2
hold buffers and delay cells            527 (8,606 um2)              514 (8,393 um2)
DRC, LVS, router                        0, clean, 0                  0, clean, 0
own checks                              8 passed, latency target     all 9 passed
                                        failed (listed miss)
======================================  ===========================  ===========================

Sign-off's skew is taken over the register clock pins of both modes without derates. In
``shift`` the APB registers are clocked from ``clk`` through the test clock mux, and are
the earliest: ``u_apb_regs/apb_rdata[16]`` at 2.368 ns in the derivative, against 2.459 ns
for the earliest ``func`` sink, a lockup latch. The script applies the SDC's 5% late
derate to the same arrivals, which gives 0.407 ns in ``shift``. The routed skew repair
balances only the ``func`` registers, so this spread is left as the tree stage built it.
The worst hold by class is the scan paths' in both configurations (+0.040 and +0.041 ns,
``u_recenter`` SCD pins), then register to register (+0.041 and +0.048 ns); the SRAM
inputs are at +0.184 and +0.081 ns.
