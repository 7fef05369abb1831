Clock tree by group
===================

``scripts/clock_groups.py`` measured the ``clk`` and ``pclk`` trees of route-5's routed
database (the database of signoff-3) in ``func`` at the slow corner, on the parasitics
that ``flow/extract.tcl`` writes for that corner. Latencies are late arrivals from the
clock port.

.. code-block:: text

   python3 scripts/clock_groups.py build/snap3/6_final.odb --mode func --corner slow \
       --extract build/clock_b --threads 2

Structure
---------

The ``clk`` tree has 1,280 tree buffers, all ``sg13g2_buf_16``, 32 delay buffers, 14 clock
gates and the test clock mux, in 19 levels to 5,371 registers and the 10 SRAM clock pins.
The depth, not the wire, sets the 2.72 ns mean latency: levels 1 to 11 carry one or two
loads each on nets up to 631 um long, so most of them only repeat the trunk.

Latency and skew
----------------

===================================  =====  ========  ========  ========  =========
group (clk, slow corner)             pins   min (ns)  mean      max       skew (ns)
===================================  =====  ========  ========  ========  =========
every register                       5,088  2.357     2.721     2.973     0.616
port registers                       227    2.648     2.733     2.892     0.244
SRAM clock pins                      10     1.675     1.983     2.227     0.552
ungated registers                    2,232  2.538     2.754     2.973     0.435
behind ``u_recenter_gate``           530    2.357     2.588     2.773     0.415
behind ``u_decision_gate``           516    2.562     2.700     2.762     0.201
behind one cone engine's gate        106    2.672     2.706     2.757     0.014-0.085
behind one decision bank's gate      268    2.511     2.672     2.735     0.069-0.209
registers on trunk nets              14     2.357     2.542     2.665     0.308
===================================  =====  ========  ========  ========  =========

Most of the skew lies inside the ungated branch (0.435 ns) and the recentering unit's gated
branch (0.415 ns), whose earliest registers sit on trunk nets. The gated branches of the
cone engines and the decision banks are balanced within 0.1 ns, except bank 2 (0.209 ns).
The SRAM clock pins lead the registers by 0.74 ns on average, as the flow places them one
nominal nanosecond ahead (``BVTX_SRAM_CLOCK_LEAD``) for their 0.82 to 0.96 ns of hold.

Hold buffers
------------

The routed database holds 1,056 hold buffers (``sg13g2_dlygate4sd3_1``, named ``hold<N>``
by the repair) with 17,244 um2 of cell area, and 5,308 other buffers outside the clock
tree. How many of route-3's 5,094 repair buffers were hold buffers was not counted: its
database was not kept.

Changes tried
-------------

The tree of route-7 (commit 39bacdf) was traced at placement. Three causes add to the
skew:

* ``CTS_BUF_DISTANCE`` of 100 puts a ``sg13g2_buf_16`` about every 190 um of trunk. Each
  costs about 0.12 ns where 200 um of clock wire costs about 0.01 ns, and the branches
  differ in depth by one or two of them.
* The lowest taps of the tree around layer 1's and layer 4's SRAMs stand on the macro
  edges and drive leaf buffers up to 920 um away on one net (0.52 ns of slew). Layer 4's
  map and ingest registers behind them are the latest of the tree.
* Registers that the builder leaves on trunk nets skip the leaf stage and are the
  earliest of their branch (by 0.13 ns in the recentering unit). The flow gave only those
  over 150 um from their tap a leaf buffer.

Each change was judged on the tree stage's database with placement estimates, by
``scripts/clock_groups.py`` at the slow corner (skew over the registers) and by the
flow's report in ``func`` (setup at the slow corner, hold at the fast one). The tries ran
from hook copies and settings outside the repository, on route-7's placement.

=========================  ======  =====  ======  =======  =========  ===========
run                        skew    mean   setup   hold     hold       tree
                           (ns)    (ns)   (ns)    (ns)     buffers    buffers
=========================  ======  =====  ======  =======  =========  ===========
route-7 tree               0.809   3.105  +0.239  +0.057   932        1,347
distance 200, own leaves   0.631   2.818  +0.226  +0.051   865        1,215
distance 200 by flags,     0.531   2.944  +0.118  +0.079   895        1,388
taps moved, own leaves
distance 200 by flags,     0.618   2.947  +0.113  +0.079   935        1,388
own leaves
own leaves only            0.679   3.106  +0.239  +0.057   901        1,347
own leaves, repeaters      0.635   3.110  +0.171  +0.055   872        1,390
on nets over 400 um
=========================  ======  =====  ======  =======  =========  ===========

A distance of 200 um left one net with 32 loads (``clknet_0_u_apb_regs/working_clk``),
over the fanout limit of 8. The same distance given as ``CTS_ARGS`` flags kept the limit
but cost 0.12 ns of setup, because the launch register of the worst path
(``u_recenter/search_index``) moved later against its capture register. Repeaters on the
long tap nets cost 0.07 ns of setup for the same reason, since that register's own leaf
buffer then sat behind one. A leaf buffer for every register on a trunk net (42 in
place of 21) took the skew from 0.809 to 0.679 ns and left setup, hold and clock slew as
they were, so it is the only change taken into the flow (``flow/post_cts.tcl``, commit
046bea3).

Routed, before and after
------------------------

Route-7 (commit 39bacdf) has the tree as it was, and route-8 adds the leaf buffers
(046bea3). Both were measured on their routed databases with parasitics extracted for
the corner (``scripts/clock_groups.py DB --mode func --corner slow typ fast --extract
FOLDER``), at the slow corner:

=================================  ======  ========  ========  ========  ========
group (clk, slow corner)           pins    skew,     skew,     mean,     mean,
                                           route-7   route-8   route-7   route-8
=================================  ======  ========  ========  ========  ========
every register                     5,088   0.806     0.676     2.933     2.937
port registers                     227     0.519     0.537     3.013     3.013
SRAM clock pins                    10      0.748     0.741     2.214     2.214
ungated registers                  2,232   0.463     0.335     3.055     3.058
behind ``u_recenter_gate``         530     0.449     0.372     2.693     2.715
behind ``u_decision_gate``         516     0.172     0.108     2.849     2.852
=================================  ======  ========  ========  ========  ========

The skew over every register fell by 0.13 ns and in the ungated branch by the same,
while the mean latency stayed at 2.94 ns. The routed database holds 1,035 hold buffers
(16,901 um2) against route-7's 1,169 (19,089 um2). The latest registers are still those
of layer 4's map and ingest behind the long tap nets, and the SRAM clock pins spread by
0.74 ns, since they hang on the tree at the nearest free buffer. Neither was changed.
Sign-off's own clock check on route-8 (signoff-6) passed. Route-9 was built from an empty build folder with the same
tree inputs; its clock tree database is byte for byte route-8's, and the routed figures
above came out the same on it (0.676 ns over every register, 0.537 ns at the port
registers, mean 2.937 ns), with 1,034 hold buffers (16,885 um2). Sign-off's clock check
on route-9 (signoff-7) passed, with 0.644 ns of skew over every register and 0.318 ns at
the ``clk`` port registers by its own measure.
