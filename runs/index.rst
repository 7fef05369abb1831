Run records
===========

Each run that decided something has a record of its own. Figures are the flow's own
reports at the slow corner in ``func`` unless a row says otherwise. Sign-off's figures
are in the records of the sign-off runs and in ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - place-flat-6
     - 87194ce
     - global placement
     - -0.55
     - -10.3
     - not repaired
     - not run
     - not run
     - not kept
     - :doc:`place_6`
   * - place-6
     - 87194ce
     - detailed placement
     - 0 (+0.460)
     - 0
     - not repaired
     - not run
     - not run
     - not kept
     - :doc:`place_6`
   * - synth-layers
     - be21f5f
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 513,244 at LAYERS 5
     - :doc:`synth_layers`
   * - place-5
     - be21f5f
     - detailed placement
     - 0 (+0.670)
     - 0
     - -0.37 (fast, before the tree)
     - not run
     - not run
     - 536,731
     - :doc:`place_5`
   * - route-3
     - be21f5f
     - GDS
     - +0.118 (flow)
     - 0
     - +0.051 (fast, flow)
     - 0
     - not run
     - 728,837
     - :doc:`route`
   * - signoff-1 (route-1)
     - be21f5f
     - sign-off
     - -0.669
     - -22.32
     - -0.015 (fast)
     - 0
     - 84
     - 728,766
     - :doc:`signoff_1`
   * - signoff-2 (route-4)
     - 0d907cd
     - sign-off
     - -0.287
     - -3.585
     - +0.051
     - 0
     - 72 markers and 32 off-grid pin markers
     - 735,530
     - :doc:`signoff_2`
   * - signoff-3 (route-5)
     - 0d907cd
     - sign-off
     - -0.019
     - -0.034
     - see record
     - 0
     - see record
     - see record
     - :doc:`signoff_3`

