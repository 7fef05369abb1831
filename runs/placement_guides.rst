Placement guides for the cluster decision
=========================================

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
was stopped. The guide stage was taken out of the flow.

Placement of the decision alone
-------------------------------

Runs place-alone-1 and place-alone-2 placed the decision in a session of its own before
the flow's global placement, and then held it fixed while the flow placed the rest
around it by its own timing-driven global placement. The session removes every other
instance and blockage, ends each net that leaves the unit at a pin where its other cells
had been placed, and keeps rows only inside the box. After global placement the unit is
released again for resizing and legalization. A region could still not serve, because
the placer of this OpenROAD build counts every fixed instance and blockage against a
region's free area, wherever they stand. Incremental global placement could not place
the rest around held cells either (GPL-0156 when every cell is already placed), so the
earlier run's second step had probably never run.

Both runs were made from hook scripts on top of 39bacdf that were not kept, with the
placed design of route-7 as the reference, and were judged at detailed placement with
placement estimates (``flow/stage.py report --mode func --db 3_place.odb``).

=========================================  ==============  ================  ================
figure (func, slow corner, placed)         route-7         place-alone-1     place-alone-2
=========================================  ==============  ================  ================
box (um)                                   none            1,797 to 2,256 x  916 to 1,370 x
                                                           30 to 648         30 to 648
decision wire length (half perimeters)     434,651 um      457,450 um        393,999 um
longest decision net                       1,350 um        1,640 um          963 um
decision worst setup                       +1.208 ns       -0.040 ns         +0.800 ns
design worst setup, TNS                    +0.429, 0       -0.040, -0.138    +0.396, 0
design wire length                         1,919,309 um    1,964,497 um      1,961,528 um
placement congestion                       1.0825          1.0954            1.1043
=========================================  ==============  ================  ================

The east box of the first run failed. About 600 of the decision's nets go to the event
control, the recentering unit, layers 3 and 4 and layer 4's cone engine, so its own
wire fell by only 4% while its nets to other units grew by half. Its new worst path runs
from ``cluster_multiplicity_q[2]`` through a ``sg13g2_buf_1`` that drives 157 fF to layer
4's cone engine, 560 um away.

The second run placed the decision in the gap between the two south SRAM pairs, where its
control logic already lay. Its own wire fell by 18% and its longest net by 29%, but the
rest of the design gained 2.2% of wire and more congestion, and the design's worst
setup at placement moved from +0.429 to +0.396 ns. Neither run improved the design's
timing at placement, so neither was taken into the flow. The setup miss that the guide
was meant to cure was closed in route-7 by timing at sign-off's parasitics and the
routed ECO (run record *Setup*). The clock tree, global routing and routed timing of
place-alone-2 were not run.
