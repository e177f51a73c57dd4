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

   * - r06
     - spmv_engine bench
     - mutants, coverage
     - 
     - 
     - 
     - 
     - 
     - 
   * - r07
     - spmv_slice, rebuilt
     - routed, GDS, signoff PASS
     - +5.1
     - 0
     - +13.3 (FF, extracted)
     - 0
     - 0 router markers
     - 5,888
   * - r08
     - spmv_engine
     - routed, GDS, signoff
     - +5.4
     - 0
     - +12.9 (FF, extracted)
     - 0
     - 3 router markers
     - 5,537 (after the tree)
   * - r09
     - spmv_slice, FIRST_CYCLES fix
     - routed, ECO, GDS, signoff
     - +5.3 (-13.3 before the ECO)
     - 0
     - +15.4 (FF, extracted)
     - 0
     - 0 router markers
     - 5,882
   * - r09
     - spmv_engine
     - routed, GDS, signoff
     - -24.3
     - -44.5
     - +14.8 (FF, extracted)
     - 0
     - 0 router markers
     - 5,568 (top cells)
   * - r10
     - spmv_slice, 20% slew margin at route
     - routed, GDS, signoff PASS
     - +54.2
     - 0
     - +15.5 (FF, extracted)
     - 0
     - 0 router markers
     - 5,886
   * - r10
     - spmv_engine, scan heads, split V6 cuts
     - routed, ECO, GDS, signoff
     - -4.0 (-19.9 before the ECO)
     - -4.0
     - +14.8 (FF, extracted)
     - 0
     - 11 router markers
     - 5,612 (top cells)
   * - r11
     - spmv_engine, grid cut pitch, flop arrays, M3-free channel, hold by clock
     - routed, ECO, GDS, signoff
     - +7.4 (+0.3 before the ECO); flat -50.9
     - 0; flat -128.2
     - +16.3 (FF, extracted)
     - 0
     - 10 router markers (7 M3 shorts)
     - not read (run without drc verdict)
   * - r12
     - spmv_engine, two-cut grid stacks, reset pipeline by column, scan tails by port, route fix
     - routed, route fix, ECO, GDS, signoff
     - +17.7 (after the ECO); flat +17.7, flat hold -0.6
     - 0; flat 0
     - +11.3 (FF, extracted)
     - 0
     - 2 router markers, 0 after the route fix
     - 5,442 (top cells)
   * - r13
     - spmv_engine, r12 with hold cells on the input ports' paths (hold_fix stage)
     - hold fix, ECO, GDS, signoff
     - +17.6 (after the ECO); flat +17.6, flat hold +12.5
     - 0; flat 0
     - +12.5 (FF, extracted)
     - 0
     - 0 after the hold fix's routing
     - 5,443 (top cells)
   * - r14
     - spmv_engine trials on r13's databases: clock nets from M4, scan links repaired to 10 ps, scan enable tree
     - detailed routing (trial), clock stage, scan stage
     - +9.2 (global routes, after repair)
     - 0
     - +13.6 (FF, global routes)
     - 0
     - 0 router markers in the fifth iteration
     -
   * - r15
     - both levels, make signoff from a fresh clone at 12 threads
     - GDS, views, whole sign-off at both levels
     - slice +53.4, engine +27.1
     - 0
     - slice +14.9, engine +4.8 (FF, extracted)
     - 0
     - 0 router markers at both levels' route stage, 1 after the engine's hold fix; DRC clean
     - slice 5,873.4, engine top 5,109.4
   * - r16
     - both levels, release 1.0 at ``3f0c2d9`` on r15's build
     - ``signoff run --release`` at both levels, ``make handoff``
     - slice +53.4, engine +27.1
     - 0
     - slice +14.9, engine +4.8 (FF, extracted)
     - 0
     - DRC clean (sampled windows)
     - slice 5,873.4, engine top 5,109.4
   * - r17
     - bench: frontier and column IDs with bit 30 set in ``review_levels``
     - slice configuration's bench, coverage and mutants
     -
     -
     -
     -
     -
     -
   * - r18
     - both levels, AXI4-Lite port in a core reset, reset bound, slew buffer in ``hold_fix``
     - whole sign-off runs with ``--record``, own scripts
     - slice +53.4, engine +8.0
     - 0
     - slice +14.9, engine +4.5 (FF, extracted)
     - 0
     - 0 router markers at both levels, also after the engine's hold fix; DRC clean (sampled windows)
     - slice 5,873.4, engine top 5,082.9
   * - r19
     - engine again from synthesis, constraints only: clocked paths to the AXI4-Lite ready and valid outputs timed
     - whole sign-off runs with ``--record``, own scripts
     - slice +53.4, engine +8.0
     - 0
     - slice +14.9, engine +4.5 (FF, extracted)
     - 0
     - DRC clean (sampled windows); layout equal to r18's
     - slice 5,873.4, engine top 5,082.9

Slack is setup at SS in the functional mode, with 5% derates and 28 ps of
uncertainty. Each run has a record beside this table (``r01`` to ``r19``).
``r05_mutants.rst`` and ``r06_mutants_coverage.rst`` record the mutant and
coverage runs, and ``signoff.csv`` holds the figures of the last whole
``signoff run --record`` of each level.
