Runs
====

One row per run that reached a stage. Slack is in ns at the slow corner in
``func`` (setup) and the fast corner (hold), area is the standard cell area.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area (mm2)
     - record
   * - R01
     - b7a7192
     - synthesis
     - -1.58 (ideal clocks, unbuffered)
     - 
     - 
     - 
     - 
     - 0.79
     - ``r01_first_synthesis.rst``
