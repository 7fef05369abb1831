First synthesis and the layer count
===================================

The RTL was synthesized by the flow's own settings (hierarchical, ``ABC_AREA = 1``,
slow-corner Liberty) at each accepted layer count, with ``LAYERS`` set through
``VERILOG_TOP_PARAMS``. Cells are counted from the synthesis statistics, with buffers
and ties left out, as sign-off's size check counts them.

======  ===========  =============  ============
LAYERS  all cells    buffers, ties  logic cells
======  ===========  =============  ============
5       35,781       2,214          33,567
6       39,684       2,483          37,201
7       43,543       2,685          40,858
======  ===========  =============  ============

Five layers come nearest the planned 31,000 cells, so the design is built with
``LAYERS = 5`` and ten SRAMs. Even then the count is 8% above the plan, so the planned
size is corrected to 33,600 logic cells. The locked ceiling of 62,000 cells is not
touched by either figure. Nothing was added or removed to move the count.

The split at five layers, from the same run:

==========================  ======  =============  =====
unit                        copies  cells without  flops
                                    buffers
==========================  ======  =============  =====
``bvtx_cluster_decision``   1       7,032          1,588
``bvtx_event_control``      1       4,800          870
``bvtx_recenter``           1       3,470          535
``bvtx_cone_engine``        5       2,083 each     106
``bvtx_seed_buffer``        1       1,577          210
``bvtx_apb_regs``           1       929            280
``bvtx_map_buffer``         5       539 each       113
``bvtx_ingest``             5       365 each       77
``bvtx_config_cdc``         1       442            147
top, wrappers, gates        1       397            358
==========================  ======  =============  =====

The plan's split (3,800 a layer, 3,000 in recentering, 2,500 in the cluster decision,
2,700 in the rest) underestimated the cluster decision, whose four-entry queue holds
eight 32-bit records an entry, and event control, which keeps two settings copies of
117 bits and the stream states. A layer costs about 3,050 cells in its own units and
about 600 more in its share of the fixed units' per-stream logic.
