Clock tree of release 1.1
=========================

Release 1.0's tree (route-9, signoff-7) spent 21.5 mW of the block's 66.0 mW at the peak
workload. Its 1,447 buffers were all ``sg13g2_buf_16``: the tree builder picks the
strongest buffer of the kit when it is given no list, and ``CTS_BUF_DISTANCE`` of 100 put
a repeater on about every 190 um of trunk. By sign-off's instance power (signoff-7,
``power/instances.tsv``) the ``sg13g2_buf_16`` cells took 13.16 mW of internal power and
6.98 mW of switching power, the clock gates, the test clock mux and the dummy loads under
1 mW together. The release 1.1 tree is planned in the specification's *Clock tree*
section.

Tries at the tree stage
-----------------------

Each try built the tree on route-9's placed database (commit 40bd0ef) with the stage's
hooks as they stood and the listed builder arguments given on the command line, without
the timing repair that follows the tree. The figures are placement estimates at the slow
corner (latency and skew over the 5,088 ``clk`` registers, worst setup and hold slack
before repair). Tree power is the estimate of the tree's cells over the peak workload at
the typical corner, with sign-off's activity of signoff-7 and its power script's
reading of it on the estimated parasitics; the same estimate of release 1.0's tree (try
T0) read 21.35 mW for the tree and 65.8 mW for the block, against sign-off's 21.49 and
66.0 mW on the routed block.

====  ===================================================  ======  =====  ======  ======  =====  ======
try   change                                               skew    mean   setup   hold    tree   block
                                                           (ns)    (ns)   (ns)    (ns)    (mW)   (mW)
====  ===================================================  ======  =====  ======  ======  =====  ======
T0    release 1.0: no list, distance 100                   0.696   3.191  +0.24   -0.27   21.35  65.8
T1    buf_16 root, list buf_4 to buf_16, buf_4 leaves,     0.439   2.522  +0.40   -0.17   12.47  56.7
      distance 400, clock wires as Metal4 and Metal5
T2    T1 with the gates moved to their registers' centre   0.436   2.526  +0.43   -0.24   12.50  56.7
T3    T2 with buf_8 between root and leaves, no dummy      0.526   2.518  +0.38   -0.37   10.90  55.1
      loads
T4    T3 with buf_2 leaves and balanced levels             0.562   2.532  +0.34   -0.37    9.95  54.0
T5    T3 without a forced repeater distance               0.389   2.466  +0.40   -0.44   10.29  54.5
T6    T5 with a buf_8 root                                 0.661   2.473  +0.38   -0.41    8.78  53.0
T7    T6 with buf_2 leaves                                 0.618   2.512  +0.40   -0.46    7.80  51.9
T8    T5 with buf_2 leaves                                 0.414   2.481  +0.38   -0.46    9.34  53.4
T9    T5 without the gate moves, SRAM pairs on branch      0.412   2.490  +0.36   -0.08   10.06  54.3
      buffers of their own, own leaves as buf_4
====  ===================================================  ======  =====  ======  ======  =====  ======

What the tries showed:

* The buffer list by level took the tree from 21.4 to about 10 mW (T1 to T5). Most of the
  rest is the leaves' switching power into the register clock pins, which no tree
  changes.
* The root buffer also serves the H-tree's branch points. With ``sg13g2_buf_16`` out of the
  list, T3 came out figure for figure the same. A ``sg13g2_buf_8`` there saved
  1.5 mW but raised the skew to 0.66 ns (T6, T7), so the trunk keeps ``sg13g2_buf_16``.
* Leaves of ``sg13g2_buf_2`` saved 0.95 mW and cost 0.025 ns of skew (T8 against T5).
  The plan keeps ``sg13g2_buf_4`` for the skew target.
* Moving the clock gates to their registers' centre ahead of the tree changed little
  (T2, T5 against T9): the builder places each gate itself, and the gates stood at the
  same places with and without the move, which is therefore not in the flow.
* Without a forced repeater distance the builder repeated fewer wires and the skew fell
  to 0.39 ns (T5).
* The SRAM branch buffers took the worst hold before repair from -0.44 to -0.08 ns (T9),
  since the SRAM pins had hung on late taps and had lost their lead.
* ``-balance_levels``, ``-apply_ndr half`` and a macro cluster of four gates built the
  same tree as T9, figure for figure.

The latency stays near 2.5 ns in every try. On T9's tree the latest register of a
decision bank was reached after 2.53 ns: 0.27 ns through the pin's driver into 880 um of
wire to the root, 0.25 ns in the root, 0.17 ns in a trunk buffer, 0.49 ns in
``u_decision_gate`` (0.41 ns of slew), two buffers of 0.35 ns to the bank gates, 0.20 ns
in the bank gate and four levels of 0.77 ns under it. Moving the roots beside the pin
(``flow/post_cts.tcl``) took the mean to 2.34 ns and the skew to 0.44 ns on T9's tree.

The tree in the flow
--------------------

The flow builds the plan with ``CTS_ARGS`` in ``flow/config.mk`` and edits the builder's
tree in ``flow/post_cts.tcl``, in this order:

* Registers that the builder leaves on a trunk net get a ``sg13g2_buf_4`` leaf of their
  own (42 of them, as in release 1.0, which gave them a ``sg13g2_buf_16``).
* The root of the gates' tree moves beside the ``clk`` pin.
* The builder's buffers between ``u_decision_gate`` and the four bank gates are removed
  (three ``sg13g2_buf_16``), so that the decision gate drives the bank gates.
* The builder's delay chains (runs of ``delaybuf_*`` cells) lose buffers from their head
  while the registers behind a chain stay later, on average, than those behind no chain.
  The chains are taken deepest first, one pass at a time, with the arrivals estimated
  again after each pass.
* A gate behind no chain whose registers are early on average against those behind no
  chain gets a ``sg13g2_buf_4`` ahead of it, one a pass while it is early by more than
  0.06 ns.
* Each SRAM pair gets its branch buffer (``clkbuf_sram_*``), and the builder's
  root-level nets get the ``clock_trunk`` rule of twice the width and spacing.

Three versions of these edits ran at the tree stage of the flow, each as ``stage.py cts``
on route-9's placed database, which the release run's placement reproduced byte for
byte. They are measured by ``scripts/clock_groups.py`` with the placement estimate of the
wires (clock wires as ``Metal4`` and ``Metal5``) after the stage's timing repair, at the
slow corner.

==============  =======  =========================================  ======  =====
run             commit   edits                                      skew    mean
                                                                    (ns)    (ns)
==============  =======  =========================================  ======  =====
tree-10a        4f0ced5  without the delay buffers ahead of gates   0.424   2.166
tree-10b        40ba5cd  delay buffers counted from one estimate    0.568   2.257
tree-11         1587101  delay buffers one a pass                   0.287   2.198
==============  =======  =========================================  ======  =====

In tree-10a the latest registers were the recentering unit's (2.376 ns), whose gate is
behind no chain, and the earliest bank 3's (1.951 ns), so the chain trim could not close
the gap. Tree-10b put three and four buffers ahead of banks 1 to 3 from one estimate,
and they became the latest (2.640 ns). Tree-11 put one ahead of each bank gate.

Tree-11 against release 1.0's tree stage (route-9), both measured the same way:

=========================  =====  ==========  ==========  ==========  ==========
group (``clk``, slow)      pins   mean,       mean,       skew,       skew,
                                  route-9     tree-11     route-9     tree-11
=========================  =====  ==========  ==========  ==========  ==========
every register             5,088  2.834       2.198       0.578       0.287
port registers             227    2.931       2.142       0.531       0.197
SRAM clock pins            10     2.174       0.996       0.666       0.320
ungated registers          2,232  2.970       2.153       0.230       0.157
=========================  =====  ==========  ==========  ==========  ==========

The SRAM clock pins lead the mean register by 1.07 to 1.39 ns at the slow corner and
0.45 to 0.59 ns at the fast one. The stage inserted 376 hold buffers (6,140 um2) against
route-9's 901 (14,713 um2) at the same stage. The estimated tree power at the peak
workload is 9.94 mW and the block's 54.3 mW, against 21.35 and 65.8 mW for release 1.0's
tree stage by the same estimate.

Routing
-------

The first release run, route-10, was ``make signoff`` from a clean clone of commit
1587101 with an empty build folder (14 threads). Its placed and tree databases were byte
for byte those of the tree-stage runs. Global routing had no overflow, and its repair
left setup at +0.19 ns and hold at +0.03 ns. Detailed routing ended clean. The routed
ECO's ``shift`` round buffered six SRAM pins and passed, but the incremental detailed
route of the ``func`` round stopped with DRT-0206 ("checkConnectivity error"). Every
net that it could not connect carried the ``clock_trunk`` rule of twice the width and
spacing (``clknet_0_clk``, the root nets of the cone engines, the banks, the recentering
unit, the seed buffer and the APB registers), each with pins "not visited". The full
router had connected the same nets. The rule was taken out, together with the
builder's own rule of twice the spacing (``-apply_ndr none``), so that the tree's nets
route as release 1.0's ECO did (commit 5cd93a8). Route-11, the release run, is
``make signoff`` from a clean clone of 5cd93a8 with an empty build folder.

Route-11 passed the ECO's ``shift`` rounds and the first ``func`` round (setup +0.52 ns,
hold +0.04 ns on the extracted wires after it), and then stopped in the second ``func``
round, 77 minutes into the run: one capacitance miss at an SRAM pin was left, and the
buffer that the ECO creates for such a pin took the name ``sram_buffer_0``, which the
``shift`` round had already given (``invalid command name "NULL"``). Release 1.0 had
never buffered an SRAM pin in that round. Commit 08592d5 gives each such buffer the first
free name. It changes nothing that an earlier step does, so route-11 was resumed in the
same build folder at 08592d5 from the database that the first ``func`` round had written:
the ``func`` ECO step again, the rest of the routing stage, the final stage and the
sign-off with the own checks (``scripts/signoff_all.sh``), in that order. Route-11 is
therefore not a clean run of one commit, and the release bar of a ``make signoff`` from
a clean checkout of the release commit is not met by it.

Routed, before and after
------------------------

Route-9 (release 1.0) and route-11 measured alike on their routed databases by
``scripts/clock_groups.py DB --corner slow typ fast --extract FOLDER``, in ``func``, with
the tree's cells counted by ``scripts/clock_tree_picture.tcl``:

=====================================  ====================  ====================
figure (``clk``)                       route-9               route-11
=====================================  ====================  ====================
skew over every register, slow         0.676 ns              0.492 ns
mean latency, slow                     2.937 ns              2.486 ns
skew, typical and fast                 0.442 and 0.328 ns    0.342 and 0.223 ns
port registers' skew, slow             0.537 ns              0.403 ns
SRAM clock pins' lead, slow            0.37 to 1.11 ns       1.23 to 1.52 ns
SRAM clock pins' lead, fast            0.16 to 0.49 ns       0.50 to 0.61 ns
worst clock pin slew, slow and typical 0.129 and 0.102 ns    0.167 and 0.105 ns
tree cells, ``clk`` branch             1,385 buf_16, 59      229 buf_16, 112
                                       buf_8, 293 inverters  buf_8, 771 buf_4
                                       (dummy loads)
tree wire, ``clk``                     216,803 um            204,357 um
hold buffers                           1,034 (16,885 um2)    548 (8,949 um2)
=====================================  ====================  ====================

Routing took the latency up by 0.29 ns and the skew by 0.21 ns from the tree stage's
estimate (2.198 and 0.287 ns). The clock wires were estimated as ``Metal4`` and
``Metal5``, but without a rule of their own the router kept many tree nets on the lower
layers. The latest registers are the cluster decision's banks (up to 2.768 ns, behind two
gates), the earliest the ungated read registers of layer 3's SRAM pair (2.276 ns), so the
skew target of 0.40 ns is missed, and the latency target of 2.0 ns as well.

Three ``clk`` tree nets of route-11 carry 16 loads (``clknet_0_g_layer[1].cone_clk``,
``clknet_0_g_layer[3].cone_clk`` and ``clknet_0_u_apb_regs/applied_clk``), over the
kit's fanout limit of 8. The builder left them so: the tree try T5, the first without a
forced repeater distance, already had them, and release 1.0's tree had none. Commit
7fbdb0c splits each tree net over 8 loads into two halves on a ``sg13g2_buf_8`` each, at
the head of ``flow/post_cts.tcl``, so that the balancing after it sees the split. Its
tree stage (run tree-12, on route-9's placement) has no clock net over 8 loads, 0.288 ns
of skew and a mean of 2.212 ns at the slow corner. Tree-12 was not routed. Commit
c7fc569 before it also keeps the chain trim from joining nets past 8 loads, which had
not happened.

Sign-off with the release bars was started beside signoff-8 on route-11's database as
``signoff run --record --release`` and refused at once ("CI and releases compare figures
with the record; write it in a run of your own"). A run with ``--release`` alone needs
``runs/signoff.csv`` from signoff-8 first, and there was no time left for it.

Sign-off run signoff-8
----------------------

Signoff-8 ran in route-11's ``make signoff`` (``scripts/signoff_all.sh``, 14 jobs) on
the database of the resumed run and reads ``SIGNOFF FAIL``, 26 checks passed and two
failed:

* electrical: ``clkbuf_0_g_layer[1].cone_clk``, ``clkbuf_0_g_layer[3].cone_clk`` and
  ``clkbuf_0_u_apb_regs/applied_clk`` drive 16 loads against 8 at every corner and in
  both modes, and ``g_layer[4].u_map/u_sram1/u_macro/A_DOUT[16]`` drives 64.93 fF against
  64 fF at the slow corner.
* goals: ``clock_skew_ns`` 0.469 against 0.40. The power goals passed: 54.54 mW against
  56.0 and 10.27 mW in the clock tree against 12.0.

Setup is +0.519 ns and hold +0.039 ns (fast), DRC 0, LVS clean, static drop 0.274% of
the supply at the workload (0.342% at 1.25 times), cell area 691,742 um2 against
742,690. The project's own checks in the same run: four-state, scan flush, current
density, clock figures and floorplan passed; the clock tree targets failed (0.492 and
2.486 ns). ``runs/signoff.csv`` was written by the run in its own checkout and is not
committed, since it would replace release 1.0's signed-off figures.

Estimates against routing
-------------------------

The tree is balanced at the tree stage on placement estimates, so the routed skew depends
on how far the routed wires stray from them, branch by branch. Three readings of route-11
by ``scripts/clock_groups.py`` at the slow corner show where the skew came from:

==================================================  =======  =====
reading of route-11                                 skew     mean
==================================================  =======  =====
tree stage, placement estimates (as tree-11)        0.287    2.198
global route, its routes' estimate (5_1_grt.odb)    0.397    2.402
routed, extracted (6_final.odb)                     0.492    2.486
==================================================  =======  =====

Until commit 7240f58, ``clock_groups.py`` timed an estimate with the capacitance of the
typical corner at every corner (1.0 in place of the slow corner's 1.12), because its
session did not name its corner to ``flow/layer_rc.tcl``. The figures of tree-10a to
tree-12 above were taken so, and read the tree 10 to 20 ps faster than it is; the flow's
own sessions name their corners and were not affected. Since 7240f58 the script names the
corner, and on a globally routed database it times the global routes. The global-route
reading above is the corrected one (the uncorrected one was 0.352 and 2.327 ns).

Timed on route-11's routed database with placement estimates of the clock wires, and set
against the extracted arrivals of the 5,088 registers, the estimate of the tree stage
(0.66 ohm and 0.126 fF a micron) reads every register early by 0.224 ns on average, with
a spread of 0.088 ns (one standard deviation) and a worst departure of 0.167 ns from the
mean error. The error is largest behind the cluster decision's gates (0.33 to 0.36 ns
early, against 0.13 to 0.23 ns elsewhere): there a ``sg13g2_slgcp_1``, the kit's only
clock gate, drives 240 um of wire, and the routed wire is 1.5 times as heavy as the
estimate, so the gate's delay grows from 0.48 to 0.61 ns. The routed clock wires average
0.16 fF and, on the 142 nets longer than 300 um, 1.33 ohm a micron (extracted, typical
scale), against the estimate's 0.126 fF and 0.66 ohm. Of twenty pairs of values tried,
1.0 ohm and 0.16 fF fit best (mean error -0.008 ns, spread 0.061 ns), but the error by
unit still ranged from 0.078 ns early (cluster decision) to 0.099 ns late (recentering),
so no single estimate predicts the routed skew to within the 0.1 ns that the target
leaves.

Two changes to the tree stage were built on route-11's placement (commit 6c305cb with
one uncommitted change each, 7 threads) and judged at global route, by the global
routes' estimate after the stage's timing repair:

========  ===========================================  =====  =====  =============  =====  =====
run       change                                       skew   mean   SRAM pins      setup  hold
========  ===========================================  =====  =====  =============  =====  =====
route-11  none (its own global route)                  0.397  2.402  0.891 - 1.227  +0.30  +0.07
grt-13a   clock nets routed on Metal4 and Metal5 only  0.336  2.319  0.857 - 1.181  +0.26  +0.09
grt-13b   clock wires estimated at 1.0 ohm, 0.16 fF    0.312  2.499  0.879 - 1.543  +0.16  +0.04
========  ===========================================  =====  =====  =============  =====  =====

Neither was routed, and neither went into the flow: grt-13a still left 0.34 ns before
detailed routing adds its part, and its layer rule had not been through the routed ECO's
incremental routing, which stopped route-10 on a rule of the same kind; grt-13b spread
the SRAM pins' lead to 0.66 ns, past the plan, and halved the setup margin at global
route.

Skew repair on the routed wires
-------------------------------

Since the routed wires are what sign-off reads, commit 7240f58 repairs the skew on them:
the routed ECO's functional round, which now runs before the ``shift`` round, first sizes
the tree's buffers on the extracted wires (``flow/clock_skew_eco.tcl``). Each step tries
one size up for each buffer ahead of the five latest registers and one size down for each
buffer ahead of the five earliest, keeps the one that lowers the skew most (with the
registers near either end as a tie-break), and stops at 0.30 ns
(``BVTX_ROUTED_SKEW_TARGET``) or when no step helps. Buffers ahead of an SRAM clock pin
keep their size, and a size that brings a pin over a slew or capacitance limit is taken
back and not tried again. A first version, which sized every leaf buffer whose
registers were all early or late, stalled at 0.460 ns: the leaves were already at
``sg13g2_buf_1`` and ``sg13g2_buf_16``, and the spread lies above them. A second, which
sized every buffer whose branch was all early or late at once, drove the skew up to
0.751 ns, since a resized branch buffer changes the load of its siblings' net.

Run eco-13 tried the repair on route-11's routed database (``5_2_route.odb`` after
route-11's own ECO) with the ECO of 7240f58, ``func`` and then ``shift``, 14 threads, 22
minutes. The repair took seven steps on six buffers (``clkbuf_1_0_0_clk_regs`` down to
``sg13g2_buf_4``, ``clkbuf_0_clk_regs`` down to ``sg13g2_buf_8``, three buffers of the
ungated registers' delay chain down by one or two sizes, and a leaf of bank 2 up to
``sg13g2_buf_8``) and read 0.287 ns before the nets were routed again. The second round
buffered ``g_layer[4].u_map/u_sram1/u_macro/A_DOUT[16]`` as an SRAM output near its
limit. Measured afterwards by ``clock_groups.py`` on fresh extraction:

==========================================  =============  =============
figure (``clk``)                            route-11       eco-13
==========================================  =============  =============
skew over every register, slow              0.492 ns       0.287 ns
mean latency, slow                          2.486 ns       2.601 ns
skew, fast                                  0.223 ns       0.194 ns
port registers' skew, slow                  0.403 ns       0.186 ns
SRAM clock pins' lead, slow                 1.23 - 1.52    1.34 - 1.64
SRAM clock pins' lead, fast                 0.50 - 0.61    0.53 - 0.65
flow's setup and hold after the ECO         +0.52, +0.04   +0.61, +0.02
hold buffers                                548 (8,949)    558 (9,112)
==========================================  =============  =============

The repair meets the skew by delaying the early registers, so the mean latency rose by
0.115 ns, further from its target. Run route-12 is the release run with it.

Release run route-12 and sign-off run signoff-9
-----------------------------------------------

Route-12 is ``make signoff`` from a clean clone of commit 7240f58 with an empty build
folder, 14 jobs (``JOBS=14 FLOW_CORES=14``), started 17:22 and ended 20:29, 3 h 07 min
in all: synthesis to placement 14 minutes, the tree stage 6, routing 67 (the routed ECO
24 of them), the final stage 9, and the sign-off with the project's own checks 92. Its
placed database is byte for byte route-9's and route-11's. Global routing had no
overflow, and its repair left setup at +0.21 ns and hold at +0.07 ns.

The routed ECO's functional round found 0.477 ns of skew on the extracted wires and sized
six tree buffers, to 0.286 ns. Its second round buffered eight SRAM outputs of layer 4
(``A_DOUT``) that were within 5% of their limit. The ``shift`` round changed no net. After
the ECO the flow read setup +0.47 ns and hold +0.03 ns.

Signoff-9 (``scripts/signoff_all.sh``, 14 jobs, on route-12's database) reads
``SIGNOFF PASS``, 28 checks passed; lock, frozen, rebuilt, levels, faults and record were
not applicable (no lock beside the clone, nothing frozen or rebuilt, no hardened blocks or
listed faults, and the record written, not compared). Its figures:

* setup +0.465 ns (``func``, slow), hold +0.030 ns (``shift``, fast; +0.031 ns in
  ``func``), ``shift`` setup +15.229 ns;
* no pin over a slew, capacitance or fanout limit; the nearest is an SRAM output
  (``g_layer[4].u_map/u_sram0/u_macro/A_DOUT[15]``) at 60.33 fF of 64;
* clock skew 0.306 ns against the goal of 0.40, clock latency 2.470 ns by sign-off, port
  skew 0.141 ns (``clk``) and 0.100 ns (``pclk``), worst clock pin slew 107 ps at the
  typical corner;
* power 54.56 mW against the goal of 56.0, of it 10.26 mW in the clock tree against 12.0
  and 24.68 mW in the SRAMs;
* static drop 0.272% on VDD and 0.247% on VSS; DRC 0, LVS clean, antenna clean, 0 router
  violations; cell area 691,491 um2, wire 2,353,718 um.

The project's own checks on the same database: four-state, scan flush (eight chains, 5,369
flops), current density at 1.25 times, clock tree figures, clock tree skew target
(0.287 ns) and floorplan passed; the clock tree latency target failed (2.593 ns against
2.0), as ``signoff/pending`` lists it. ``runs/signoff.csv`` is the one that signoff-9
wrote in its clone.

``scripts/clock_groups.py`` on route-12's database (slow corner, extracted):

=====================================  ====================  ====================
figure (``clk``)                       route-11              route-12
=====================================  ====================  ====================
skew over every register, slow         0.492 ns              0.287 ns
mean latency, slow                     2.486 ns              2.593 ns
skew, typical and fast                 0.342 and 0.223 ns    0.195 and 0.159 ns
port registers' skew, slow             0.403 ns              0.229 ns
SRAM clock pins' lead, slow            1.23 to 1.52 ns       1.32 to 1.65 ns
SRAM clock pins' lead, fast            0.50 to 0.61 ns       0.53 to 0.65 ns
hold buffers                           548 (8,949 um2)       527 (8,606 um2)
=====================================  ====================  ====================

The tree's cells in route-12 by ``scripts/clock_tree_picture.tcl``: 312 ``sg13g2_buf_16``,
142 ``sg13g2_buf_8`` and 773 ``sg13g2_buf_4``, against 313, 136 and 771 in route-11 by the
same count, with 14 clock gates and the test clock mux. ``doc/images/clock_tree.png`` and
the block pictures are route-12's (``make flow-pictures``).

``signoff run --release`` on route-12's database ran in the same clone after signoff-9
had written ``runs/signoff.csv`` (run signoff-9-release, 12 jobs, 21 minutes, beside
``make views``) and reads ``SIGNOFF PASS``, 29 checks passed, the record's 19 figures
among them. ``make views`` on the same database (run views-12) read back every view:
port slacks of the stand-alone constraints to 0.0 ps in both modes at every corner, and
the models in a top to 3.9, 4.0 and 4.1 ps at the slow, typical and fast corners.
