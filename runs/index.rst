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
