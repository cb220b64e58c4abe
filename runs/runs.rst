Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - :doc:`01 <01_trial_placement>`
     - 9ec5be3
     - detailed placement
     - -9.3
     - -9.3
     - not run
     - 4.55% of tiles (estimate)
     - not run
     - 19,743 die
