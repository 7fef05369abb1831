Clocks
======

The clock check limits clock slew to 150 ps at the typical corner and port skew to
0.5 ns for ``clk``. Only signoff-1 failed it, on one register at the end of a long trunk
net.

.. code-block:: text

   signoff-1  fail slew/func/typ_1p20V_25C: 153.48 ps (at most 150),
              g_layer[4].u_map/u_sram1/read_data[24]$_DFF_P_/CLK; 1 of 5339 pins over
   signoff-3  pass slew/func/typ_1p20V_25C: 113.24 ps (at most 150),
              g_layer[2].u_cone/capture_row[2]$_DFF_P_/CLK; 0 of 5371 pins over

Registers left on long trunk nets now get a leaf buffer each (0d907cd). The same commit
builds the tree in test mode and taps the SRAM clocks ahead of the tree (see :doc:`hold`).

==================================  ==========  ==========  ==========
figure (func)                       signoff-1   signoff-2   signoff-3
==================================  ==========  ==========  ==========
worst clock slew, typical (ps)      153.48      not kept    113.24
mean clk arrival, slow (ns)         2.543       not kept    2.592
clk port skew, slow (ns)            0.186       not kept    0.163
==================================  ==========  ==========  ==========

Signoff-2 passed all 13 items, and its figures were overwritten by signoff-3.
