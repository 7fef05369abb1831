Placement at five layers
========================

Commit be21f5f sets ``LAYERS = 5`` (see :doc:`synth_layers`) and was placed with the
floorplan derived from its synthesized area. The flow's report at the slow corner, with
scan flops, clock gates, 5% OCV and the setup uncertainty in, and ideal clocks:

.. code-block:: text

   func slow setup  WNS 0.000  TNS 0.000  worst +0.670
   worst paths: u_event_control age_q[52] -> search_settings, event_settings, event_word
   func fast hold   -0.37 (before the clock tree, no hold repair yet)
   shift slow setup +17.1   hold +0.10

The placed database holds 41,999 instances (4,604 tie cells, 975 repair buffers), 5,336
scan flops in eight chains of 667, and reaches 58% utilization. ``make flow-ci`` took
about 7 minutes at 8 threads, and ``signoff run --early`` on the placed database passed
lock, constrained (19 items), exceptions (3) and sdc (21).

The middle band came out at 130.5 um, lower than the plan's 250 um, because the channel
holds the whole ingest and map buffer (109.6 um). Placement met timing and the band's
density is judged again at global routing. A scan-shift hold problem was seen only after
a trial clock tree and is recorded with the routed run.

The placement picture is ``doc/images/place.png``.
