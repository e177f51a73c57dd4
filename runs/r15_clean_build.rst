R15: make signoff from a fresh clone at 12 threads
=================================================

r15 is the first build of both levels from a fresh clone with ``build/``
empty, at the pinned thread count, with every fix of r14. It was started as
``make signoff`` at 17:54 UTC at commit ``2b347c4``. The commits up to
``5700303`` were merged into the clone while the slice was routing. They
changed no input of any flow stage, only documents, the bench and the
sign-off runs' ``--record`` option, so the flow ran on the same inputs that a
clone of ``5700303`` holds, and both sign-off runs ran at ``5700303``.

Stages
------

Wall time and peak memory of each stage, from ``build/stage_times.txt``
(``scripts/timed.sh``):

.. code-block:: text

   spmv_slice   yosys              1.8 min    0.4 GB
   spmv_slice   global_place       7.3 min    0.9 GB
   spmv_slice   clock              4.2 min    1.2 GB
   spmv_slice   route             35.5 min   16.5 GB
   spmv_slice   eco, gds, views    6.0 min    1.1 GB
   spmv_slice   other stages       1.8 min
   spmv_slice   signoff           67.2 min    6.3 GB   (3 jobs, beside the engine's flow)
   spmv_engine  yosys to place     7.5 min    1.9 GB
   spmv_engine  scan, clock        4.8 min    1.0 GB
   spmv_engine  route             45.5 min   12.4 GB
   spmv_engine  route_fix          0.4 min    1.1 GB
   spmv_engine  hold_fix_choose    6.4 min    2.0 GB
   spmv_engine  hold_fix_apply    17.8 min   12.7 GB
   spmv_engine  eco, gds, views    5.5 min    1.1 GB
   spmv_engine  signoff           45.7 min    9.6 GB   (13 jobs)

From the empty folder to the engine's verdict took 3 hours 12 minutes
(17:54 to 21:06 UTC). The slice took 59 minutes from the empty folder to its views. Detailed
routing peaked at 16.5 GB for the slice and 12.4 GB for the engine, each at 12
threads.

Slice
-----

The slice's clock stage still repairs every path to 20 ps: 5,150 endpoints
and 5,562 hold buffers. The route stage's repair then found 166 endpoints
(170 buffers), and detailed routing ended with 0 markers in its sixth
iteration (13,372, 1,798, 1,237, 25, 1, 0). The ECO made no swap (SS setup
+53.4 ps). The stage was run a second time from the same clock database, with
byte-identical results (r14).

.. code-block:: text

   signoff run signoff/spmv_slice.toml -j 3 --record
   SIGNOFF PASS spmv_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r15
   * - setup at SS, func / shift
     - +54.2 / +1,311.3 ps (shift judged in r14 on r10's layout)
     - +53.4 / +2,578.2 ps
   * - hold at FF
     - +15.5 ps
     - +14.9 ps
   * - scan_en to the last SE pin, shift at SS
     - chain of repeaters and two hold cells
     - tree (256, then 16 BUFx12f)
   * - die area (goal at most 16,750 um2)
     - 16,724.3 um2
     - 16,724.3 um2
   * - router markers, DRC markers in judged rules
     - 0, 0
     - 0, 0
   * - static drop, power at TT
     - 0.38%, 67.7 mW
     - 0.38%, 67.7 mW
   * - mutants, all / control
     - 93.3% / 95%
     - 93.3% / 95%

Engine
------

The engine's clock stage inserted 62 hold buffers for 429 endpoints under
20 ps and 679 for 679 scan links under 10 ps, 741 in all (r12: 2,833). The
route stage's repair added 10 and 65. Detailed routing ended with 0 markers in
its fifth iteration (12,006, 1,249, 796, 10, 0), so the route fix only placed
the fill and took out no grid via. The hold fix found no ``nf_tready`` path
under its 25 ps margin on this routing, and chose 11 cells (10 BUFx2 and one
HB1) for ``scan_in[4]``, ``fr_`` and ``tl_tdata`` paths, with none left short.

The hold fix's detailed routing, limited to three iterations, ended with one
marker (45, 19, 18, 1), an M2 spacing between ``core_clk`` and VSS at
(282.70, 142.57) um, near the clock root. The sign-off's routing, DRC and LVS
checks pass on that layout. A rerun of the stage's apply step with six
iterations, on the same database at 8 threads, reached 0 markers
(45, 19, 18, 1, 1, 0); the stage's limit is not changed in this build.

.. code-block:: text

   signoff run signoff/spmv_engine.toml -j 13 --record
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 2735 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS spmv_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r13
     - r15
   * - setup at SS, func
     - +17.6 ps
     - +27.1 ps (``tl_tuser[0]`` to ``u_tile_load.ready_q``)
   * - setup at SS, shift
     - not timed (``scan_en`` held)
     - +2,270.3 ps, with ``scan_en`` free
   * - hold at FF
     - +12.5 ps
     - +4.8 ps, a scan link in a first-level FIFO
   * - clock-stage hold buffers
     - 2,833
     - 741
   * - top cell area
     - 5,443 um2
     - 5,109.4 um2
   * - die area (goal at most 160,200 um2)
     - 160,117.4 um2
     - 160,117.4 um2
   * - router markers, route stage / after the hold fix
     - 2 / 0
     - 0 / 1 (router's own rule; sign-off clean)
   * - signal wire
     - 402,213 um
     - 402,745 um
   * - static drop on VDD, power at TT
     - 0.872%, 556.7 mW
     - 0.872%, 556.5 mW
   * - mutants, all / control
     - 86.7% / 100%
     - 90% / 100%
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100%

The worst hold is the scan-link margin of r14 at work: the link was repaired
to 10 ps on estimated wires and kept 4.8 ps extracted, as the slice's links
had kept 15.5 ps of 20.

Flat timing and own scripts
---------------------------

``make signoff-scripts CHECK_STAGE=final CHECK_JOBS=4``, run by ``make
signoff`` on both runs' netlists and parasitics:

.. code-block:: text

   mode   corner   setup WNS ps   setup TNS ps    hold WNS ps    hold TNS ps
   func   SS               12.6            0.0           23.0            0.0
   shift  SS              797.1            0.0           23.0            0.0
   func   FF              179.8            0.0            4.8            0.0
   shift  FF              844.1            0.0            4.8            0.0
   func   TT              125.6            0.0           12.1            0.0
   shift  TT              827.0            0.0           12.1            0.0

   func   SS     core_clk    55297         524.0        472.7       51.3        524.5
   func   SS     lite_clk      122         477.4        472.7        4.7            -
   func   FF     core_clk    55297         370.3        297.5       72.8        378.7

   shift  SS     scan_en to 55413 SE pins: setup 2074.3 ps, hold 193.4 ps, slew 61.8 ps
   flat_timing: 6 sessions, PASS (0 findings)

   check_engine_floorplan: PASS, check_floorplan (slice): PASS, slice utilization 56.9%
   check_vt_mix: PASS, SLVT 4.4% slice, 7.6% top, 4.7% engine with slices

Flat setup at SS is 12.6 ps on the engine's own worst path (``tl_tuser[0]``
to ``u_tile_load.ready_q``, +27.1 ps at the engine level): an input port's
budget counts from the mean clock arrival, which flat timing takes over every
flop of both levels and the engine over its own (r13). ``scan_en`` reaches every SE
pin of both levels 2.07 ns inside the shift period, where r13's chain missed
by 1.07 ns. The flat core skew fell from 73.4 to 51.3 ps at SS.

The scan shift simulation passed on all 4 slice chains and all 16 engine
chains (55,413 scan flops, 0 mismatches), ``check_no_256x64`` found nothing in
59 files, and the four-state reset check passed. No SDC sets a clock-path slew
limit, so ``check-clock-slew`` had none to judge. ``make signoff`` ended with
``signoff: every level signed off and every script passed`` after 3 hours 33
minutes (``/usr/bin/time``: exit status 0).

Not done
--------

No ``signoff run --release`` was run, so release 1.0 is not made. The
integration notes still carry r13's figures.
