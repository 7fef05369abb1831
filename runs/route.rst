Clock tree and routing
======================

The first clock tree (run ``cts-trial``, RTL be21f5f) met the functional constraints
(setup +0.105 ns, hold +0.03 ns after 767 hold buffers) but missed scan-shift hold by
3.17 ns. The tree builder had balanced the tree behind the test clock mux with the
functional constraints, in which that input is cut, and reported no timing path for its
registers:

.. code-block:: text

   [WARNING CTS-0179] No paths found for pin u_apb_regs/... (282 warnings)

It then put 23 delay buffers in front of the mux's ``clk`` input, so the APB domain's
registers saw ``clk`` about 6.7 ns late against 2.8 ns on the core tree. The tree is now
built with ``test_mode`` at 1 and the mux input enabled (``flow/pre_cts.tcl``), and the
functional constraints are read back afterwards. Delay buffers fell from 104 to 35 and
shift hold before repair from -3.17 to -0.06 ns. The APB domain's flops form one segment
of a chain with a lockup latch at each change of clock tree.

The SRAM clock pins arrived 0.3 to 0.6 ns after their registers, which turned the SRAM
inputs' slow-corner hold (0.82 to 0.96 ns) into 767 hold buffers. They are now taken out
of the tree and tapped 1.0 ns ahead of the mean register arrival, which left 255 hold
buffers. Registers left on long trunk nets had 153 ps of clock slew at the typical corner
and now get a leaf buffer each.

Repair runs in both modes, each in a session of its own with its sign-off constraints,
after the tree and after global routing, and again on the routed database against
extracted parasitics, because extracted wires in the cluster decision were up to 2.5
times the global-route estimate.

==============  ===========  ==================  ==================  =========  ==========
run             RTL          setup func slow     hold func fast      overflow   DRT
                             (ns, flow)          (ns, flow)                     violations
==============  ===========  ==================  ==================  =========  ==========
route-1         be21f5f      -0.049              -0.027              0          0
route-2         be21f5f      -0.070              -0.012              0          0
route-3         be21f5f      +0.118              +0.051              0          0
route-4         0d907cd      see signoff-2       see signoff-2       0          0
route-5         current      see signoff-3       see signoff-3       0          0
==============  ===========  ==================  ==================  =========  ==========

Run route-3 took 287 s to place, 151 s for the tree, 1,545 s to route (1,215 s of it
detailed routing with antenna rounds) and 181 s to finish, at 8 threads. It holds 44,742
instances with 5,094 repair buffers, 1,421 clock buffers and 87 antenna diodes. Signoff-1
was run on route-1's database and signoff-2 on route-4's.

The flow figures use the flow's nominal extraction and one parasitics file for both
corners. Sign-off extracts the slow corner with maximum RC, which took 0.4 ns more from
the cluster decision's insertion paths (see :doc:`signoff_2`).
