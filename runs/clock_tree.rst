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

Not done
--------

The tree was not rebuilt. The likely fixes are a larger ``CTS_BUF_DISTANCE`` or a built
trunk, to remove the repeater levels, and leaf buffers for the registers that the
recentering unit's branch leaves on trunk nets. Neither has been tried, so no figure
after a change exists.
