Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01
     - spmv_slice, LANES 4
     - placement
     - +18.3
     - 0
     - -10.4 (ideal clock)
     - not routed
     - not routed
     - 5,780
   * - r02
     - spmv_slice, LANES 3
     - placement
     - +117.7
     - 0
     - -10.3 (ideal clock)
     - not routed
     - not routed
     - 5,251
   * - r03a
     - spmv_engine, LANES 4
     - placement
     - -216
     - -3,100
     -
     - not routed
     - not routed
     -
   * - r03
     - spmv_engine, LANES 3
     - placement
     - +15.6
     - 0
     - +29.0 (ideal clock)
     - not routed
     - not routed
     - 4,859

   * - r04
     - spmv_slice, LANES 3
     - routed, GDS
     - +26.1
     - 0
     - +1.4 (FF, extracted)
     - 0
     - 0 router markers
     - 5,488

Slack is setup at SS in the functional mode, with 5% derates and 28 ps of
uncertainty. Each run has a record beside this table (``r01`` to ``r04``), and
``r05_mutants.rst`` records the first mutant runs.
