Electrical limits
=================

The SRAM macros' Liberty limits a pin's load to 64 fF and its input slew to 0.5952 ns at
the slow corner. Layer 4's SRAMs have missed these limits in every sign-off run. Their read
registers are placed away from the macros, towards the cone engine, so the SRAM outputs
and enables drive long wires.

.. code-block:: text

   signoff-1  fail slew/func/slow_1p08V_125C: 3 pins over; worst
              g_layer[4].u_map/u_sram0/u_macro/A_REN 0.6217 ns (at most 0.5952)
              fail capacitance/func/slow_1p08V_125C: 4 pins over; worst _07_/Y 332.6 fF
              (at most 300), g_layer[4].u_map/u_sram0/u_macro/A_DOUT[14] 95.28 fF (at most 64)
   signoff-2  fail capacitance/func/slow_1p08V_125C: 14 pins over; worst
              g_layer[4].u_map/u_sram0/u_macro/A_DOUT[9] 100.2 fF (at most 64)
   signoff-3  fail slew/func/slow_1p08V_125C: 1 pins over; worst
              g_layer[4].u_map/u_sram0/u_macro/A_MEN 0.7106 ns (at most 0.5952)
              fail capacitance/func/slow_1p08V_125C: 7 pins over; worst
              g_layer[4].u_map/u_sram0/u_macro/A_DOUT[14] 81.49 fF (at most 64)

The same pins fail in ``shift``. Signoff-1's capacitance list holds three SRAM outputs
(``A_DOUT[14]``, ``A_DOUT[12]`` and ``A_DOUT[8]``) and one standard cell output
(``_07_/Y``), and its slew list ``A_REN``, ``A_DIN[30]`` and ``A_DIN[26]``. The flow's
repair with margins (0d907cd) cleared the inputs but left 14 outputs over in signoff-2.
Commit 73dc4ca runs ``repair_design`` on the routed database against the SRAMs' own
limits, which halved the outputs over and shortened the worst by 19 fF. The repair cannot
buffer the first wire segment of an SRAM output net, so it cannot finish the job.

Signoff-5 (route-7) still found four of layer 4's outputs over the limit, at up to
80.24 fF. Their read registers sit 220 to 280 um east of the pins, and the ECO's
``repair_design`` sizes its buffers on the router's estimate of the net, which reads it
shorter than extraction does. Commit ce73674 puts a ``sg13g2_buf_4`` 12 um off the
macro's pin edge for every SRAM pin that the extracted wires leave over its capacitance
or slew limit. In route-8 it buffered nine outputs and ``A_MEN`` of layer 4's second
SRAM, and signoff-6 found every SRAM pin within its limits.

=============================  =========  =========  =========  =========  =========  =========
figure at the slow corner      signoff-1  signoff-2  signoff-3  signoff-5  signoff-6  signoff-7
=============================  =========  =========  =========  =========  =========  =========
SRAM outputs over 64 fF        3          14         7          4          0          0
other pins over capacitance    1          0          0          0          0          0
worst SRAM output (fF)         95.28      100.2      81.49      80.24      62.5       62.53
SRAM inputs over slew          3          1          1          0          0          0
worst SRAM input slew (ns)     0.6217     0.7218     0.7106     0.552      0.550      0.5619
other pins over slew           0          0          0          0          26         0
=============================  =========  =========  =========  =========  =========  =========

The worst loads of signoff-5 and signoff-6 for the SRAM rows come from the flow's report
of the same databases (run record *Closure runs route-7 and route-8*), since sign-off
lists only the pins over a limit. Signoff-2's full pin lists were overwritten by
signoff-3, so only its console lines are kept.

Route-8's ECO brought a new miss. The ``test_mode`` net to the clock gates' ``SCE`` pins
reads up to 2.626 ns of slew against 2.507 ns in both modes:

.. code-block:: text

   signoff-6  fail slew/func/slow_1p08V_125C: 26 pins over; worst ANTENNA_43/A 2.626 ns
              (at most 2.507), g_layer[4].u_cone_gate/u_cell/SCE 2.626 ns (at most 2.507)

The net of ``fanout15169``, an ``sg13g2_buf_1``, runs about 700 um to the six clock gates
and carries three antenna diodes at each gate's pin, 18 in all. The ECO's
``repair_design`` works there with wire-load estimates (EST-0027), which read the net
lighter than extraction does, so it never sized the driver. Commit fc22436 sizes, in each
round of the routed ECO and on the extracted parasitics, every buffer or inverter that
drives a pin over its slew limit, one step at a time until the net is clear. On
route-8's final database that took ``fanout15169`` to ``sg13g2_buf_2`` and its pins to
1.37 ns. In route-9, built from an empty build folder, the ``shift`` round did the same
on its first extraction, and signoff-7 found no pin over a limit:

.. code-block:: text

   signoff-7  pass slew/func/slow_1p08V_125C: 0 pins over; worst
              g_layer[4].u_map/u_sram1/u_macro/A_ADDR[0] 0.5619 ns (at most 0.5952)
              pass capacitance/func/slow_1p08V_125C: 0 pins over; worst
              g_layer[4].u_map/u_sram0/u_macro/A_DOUT[21] 62.53 fF (at most 64)

The sizing covers slew only. In route-9 the ``shift`` round's ``repair_design`` left one
of its own buffers at 0.31 pF against 0.30, which the ``func`` round then buffered; a
capacitance miss left by the last round would reach sign-off. The details are in the run
record *Closure run route-9 and sign-off runs signoff-7 and signoff-7-release*.
