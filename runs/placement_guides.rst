Placement guides for the cluster decision (failed)
==================================================

Run place-guides on 6cad8e1 tried to hold the cluster decision to the south-east corner
(459.2 x 617.8 um, 59% filled) and each layer's map buffer and ingest to its SRAM channel
(416.6 x 94.5 um, 53% filled), to shorten the decision's wires that signoff-3 timed at
-0.019 ns and the layer 4 SRAM output nets.

A region in the database could not serve. OpenROAD's global placer counts every fixed
instance of the core against a region's free area, so each region started at a negative
utilization and the decision's overflow diverged::

  [INFO GPL-0017] Fixed instances area:       890289.792 um^2
  [INFO GPL-0018] Movable instances area:     167287.816 um^2
  [INFO GPL-0019] Utilization:                   -27.577 %
  [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.

The run then spread each unit's cells over its box in the order that global placement
had given them, in x and y separately, held them, and placed the rest around them by
incremental global placement. That stretched the decision's tight control logic apart,
and its own paths failed by far more than before. The reset's recovery paths to the
decision also lengthened, since the reset synchronizer stays at the west edge.

========================================  ==================  =====================
figure (func, slow corner)                route-5, routed     place-guides, placed
========================================  ==================  =====================
worst setup slack                         -0.019 ns           -2.916 ns
worst path                                cluster_multipli-   send_q[1] to
                                          city_q[5] to        waiting_q[1], inside
                                          work_record_q[187]  the decision
worst setup after the tree and repair     not comparable      -1.35 ns
========================================  ==================  =====================

Global routing of that run did not converge (extra iterations past 20 of 30) and the run
was stopped. The guide stage was taken out of the flow. A guide that keeps the
placer's own arrangement (a shift of the whole unit, followed by placement of the unit
alone with the rest fixed) was not tried.
