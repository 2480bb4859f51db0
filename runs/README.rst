Runs
====

Every run that decided something has a record beside this table. Slack is in ns at the slow corner (setup) and at the worse of the slow and fast corners (hold), with 5% derates and the specification's uncertainty. Area is standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um\ :sup:`2`)
     - record
   * - trial placement
     - a540334
     - detailed placement, ideal clocks
     - +0.104
     - 0
     - -0.685 (not repaired)
     - 0 (trial global route)
     - not run
     - 593,167 after synthesis
     - ``trial_placement.rst``
