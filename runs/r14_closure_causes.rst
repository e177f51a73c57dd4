R14: causes of the router's last shorts, the clock stage's hold buffers and the scan enable chain
==============================================================================================

r14 holds the trials that found the causes behind r12 and r13's open items,
and the fixes that the clean build (r15) takes. Each trial ran on r13's
databases (the engine's ``place``, ``scan``, ``clock_tree``, ``clock`` and
``repaired`` databases, and the slice's r10 ``place`` database) with the
stage scripts run directly by ``openroad`` in a folder of its own. None of
them was signed off; the clean build is.

Detailed routing
----------------

r12's routing stopped after six iterations with two markers, and r10's,
allowed to go on, was killed at 40 GB:

.. code-block:: text

   r12  iterations 0 to 6: 12,387  1,416  830  42  22  2  2 markers, peak 11.9 GB (8 threads)
        Short  net:VDD net:clknet_0_core_clk_regs  (316.944, 140.653) - (316.962, 140.687) on M3
   r10  [INFO DRT-0195] Start 6th stubborn tiles iteration.   (20 markers)
            Completing 10% with 20 violations.  elapsed time = 00:00:49, memory = 10363.70 (MB).
            Completing 50% with 20 violations.  elapsed time = 00:05:17, memory = 23307.38 (MB).
            Completing 80% with 10 violations.  elapsed time = 00:09:08, memory = 32555.24 (MB).
        [INFO DRT-0199]   Number of violations = 11.

Memory grows only in the stubborn-tile pass, which the router starts when
markers are left after its guide-tile passes. It routes each marker's tile
again with several strategies side by side in widened windows, and it held
30.7 GB after the pass ended. Up to that pass, every iteration stayed under
12 GB at 8 threads. The fix is therefore to leave no marker for that pass.

The r12 short lay on the core register tree's root net. Its global route
(``route.guide``) ran along M2 for 70 um at y = 140.79 um, one gcell row:

.. code-block:: text

   clknet_0_core_clk_regs
   282720 140790 317490 141360 M2
   246810 141360 283290 141930 M2

The clock nets were allowed on M2 to M7, and the tree's root nets carry the
double-spacing rule. A root on M2 runs between the M2 rails and meets the M3
pads of the grid's M2 to M7 stacks at every strap, and the router ended with
the root against one of them. Clock nets now start on M4
(``min_clock_routing_layer`` in ``flow/spmv_engine/setup.tcl``, used by the
route and hold-fix stages), as the platform's own flow sets for this kit.
The trial rebuilt global and detailed routing from r13's clock database, with
the iteration limit raised to 16, at 8 threads:

.. code-block:: text

   clknet_0_core_clk_regs
   282720 140790 317490 141360 M4
   [INFO DRT-0199]   Number of violations = 12117.   (0th optimization iteration)
   [INFO DRT-0199]   Number of violations = 1340.
   [INFO DRT-0199]   Number of violations = 734.
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0195] Start 4th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 routing
     - trial, clocks from M4
   * - global route overflow
     - 0
     - 0
   * - global wire
     - 470,696 um
     - 470,650 um
   * - markers after each iteration
     - 12,387, 1,416, 830, 42, 22, 2, 2
     - 12,117, 1,340, 734, 24, 0
   * - peak memory of the stage
     - 11.9 GB
     - 11.8 GB (``/usr/bin/time``)
   * - wall time of the stage (8 threads)
     - not measured
     - 44 min
   * - setup at SS / hold at FF after repair, global routes
     - -2.3 / +20.0 ps
     - +9.2 / +13.6 ps

The stage keeps its limit of six iterations, so that a future layout that
leaves markers cannot start the stubborn-tile pass. ``route_fix`` stays as a
scripted stage; with no marker in the router's report it only places the
fill, and no grid via is taken out.

Clock-stage hold buffers
------------------------

``scripts/hold_paths.tcl`` lists the hold paths under 20 ps on a stage
database and counts them by kind. On r12/r13's tree database
(``clock_tree.odb``, before repair), FF alone, clock wires at the flow's M5
estimate:

.. code-block:: text

   hold_paths: 5041 endpoints under 20 ps at FF
   hold_paths: 4599 flop flop SI
   hold_paths: 368 port flop D
   hold_paths: 60 flop flop D
   hold_paths: 14 port flop SI

The clock stage's count was 5,045. Nine in ten are scan links, one flop's QN
straight into its neighbour's SI pin. Their slack averaged 14.3 ps. With the
derates set to 1.0 (``NO_DERATE=1``), the capture clock pin of a link sat
11.5 ps after the launch pin on average (3.5 to 27.5 ps), so the tree's skew
between neighbours is small. The cause is the link itself: clock to QN of
about 33 ps at FF, less the 7 ps hold time and 10 ps of hold uncertainty,
leaves about 17 ps before any skew, under the 20 ps margin that the clock and
route stages repair to. Nearly every link took a delay cell.

.. code-block:: text

   links under 20 ps: 4,613    under 10 ps: 683    under 0 ps: 75
   other paths under 20 ps: 428    under 10 ps: 311    under 0 ps: 295

The margin covers the gap between estimated and extracted wires and between
the engine's views and flat timing, which a link does not cross. The slice's
whole run read its worst link (``u_fetch.queue_count[1][0]`` to
``u_fetch.queue_valid[2]``'s SI) at +15.5 ps at FF, 4.5 ps under the 20 ps that
its flow had repaired to. Scan links are now repaired to 10 ps and every other
path to 20 ps (``repair_hold`` in ``flow/lib/corners.tcl``, in the clock and
route stages), by excluding the SI pins for the first pass and restoring them
for the second. On the same scan database the clock stage gave:

.. list-table::
   :header-rows: 1

   * - Clock stage
     - r12
     - r14 trial
   * - endpoints under the margin
     - 5,045 (20 ps)
     - 433 (20 ps), then 687 links (10 ps)
   * - hold buffers
     - 2,833
     - 47 + 687 = 734
   * - setup at SS / hold at FF after repair
     - +3.0 / +18.9 ps
     - +1.8 / +8.7 ps

The route stage's repair in the first trial (the r14 scripts before the scan
enable tree) found 30 endpoints under 20 ps and then 57 links under 10 ps,
and inserted 1 and 57 buffers. Flat hold on the clean build is judged in r15.

Scan enable
-----------

Both SDCs held ``scan_en`` by case analysis in shift mode, so its tree was
never timed. It is now free in shift (``constraints/*.sdc``) and held at 0 in
func. ``signoff run --only timing`` on r13's layouts with the new SDCs passed
at both levels:

.. code-block:: text

   spmv_slice   setup/shift/SS 1.3113 ns, scan_en to u_tile_load.beat[1]$_SDFFE_PP0P_/SE
                slew/shift/SS 0 pins over; worst _46712_/A1 0.2877 ns (at most 0.32)
   spmv_engine  setup/shift/SS 0.40191 ns, scan_en to u_nf_output.take_last_q$_SDFF_PN0_/SE
                slew/shift/SS 0 pins over; worst _28574_/A 0.312 ns (at most 0.32)

Each level's run times the tree only from its own port, and a slice's view
carries no arc from ``scan_en``. Flat timing now reports the port to every
SE pin of both levels in shift (``scripts/flat_timing.tcl``), and on r13 it
failed:

.. code-block:: text

   shift  SS  scan_en to 55413 SE pins: setup -1067.9 ps, hold 42.7 ps, slew 235.6 ps
   shift  FF  scan_en to 55413 SE pins: setup -51.3 ps, hold 68.5 ps, slew 252.2 ps
      2000.0 2512.4 v input external delay
        82.9 2656.1 v input99/Y (BUFx8_ASAP7_75t_L)
        62.5 2718.6 v load_slew2294/Y (BUFx24_ASAP7_75t_L)
        ...  27 repeaters in the top, then in g_slice[7]:
       152.2 4920.5 v g_slice[7].u_slice/hold9077/Y (HB4xp67_ASAP7_75t_L)
        81.7 5002.2 v g_slice[7].u_slice/hold5423/Y (HB4xp67_ASAP7_75t_L)
        ...  24 repeaters, then u_tile_load.beat[1]$_SDFFE_PP0P_/SE at 6407.8

``repair_design`` had buffered each level's net of about six thousand SE
pins as a chain of load-splitting repeaters, so the last pin was 3.9 ns from
the port where the shift clock leaves about 2.9 ns after the port's 2.0 ns
budget. The two hold cells sat on the slice's ``scan_en`` input, where the
first pins of the chain were short. The scan stage of each level now takes
those repeaters out and builds a tree of location clusters of at most 24
pins with BUFx12f cells (``flow/lib/enable_tree.tcl``) before its own
``repair_design``. At the scan stage, SS, ideal clocks, ``scan_en`` in shift:

.. code-block:: text

   spmv_slice   enable tree: scan_en has 6133 loads, 191 buffers taken out (256, then 16 BUFx12f)
                port to the last SE pin 338 ps, worst SE slew 44.3 ps
   spmv_engine  enable tree: scan_en has 6357 loads, 128 buffers taken out (469, 32, then 2 BUFx12f)
                port to the last SE pin 482 ps, worst SE slew 74.7 ps

Flat timing of the tree on extracted layouts is judged in r15.

Port hold on nf_tready
----------------------

r13's ``hold_fix`` left ``_42657_/A1`` short: its 23 paths from ``nf_tready``
kept 20.9 to 24.7 ps at FF against the stage's 25 ps, because an HB1 there
took setup at SS to -7.8 ps. The stage now tries a BUFx2 before the HB cells,
and a pin that takes no cell gets one in front of each short endpoint instead,
each kept only while setup at SS through it keeps 10 ps. A trial of the
choice on r13's ``repaired.odb`` with HB1 alone at the endpoints fixed most of
the ``nf_tdata`` registers but left those with 23 to 28 ps of setup, since an
HB1 there cost about 22 ps:

.. code-block:: text

   u_nf_output.nf_tdata[25]$_DFFE_PP_/D with HB1xp67_ASAP7_75t_L: hold 34.4 ps (was 23.9), SS setup 97.8 ps (was 120.6)
   u_nf_output.nf_tdata[27]$_DFFE_PP_/D with HB1xp67_ASAP7_75t_L: hold 34.2 ps (was 23.7), SS setup 0.8 ps (was 23.8)
   u_nf_output.nf_tdata[27]$_DFFE_PP_/D: no hold cell keeps 10.0 ps of setup at SS, left short

With the BUFx2 first, the same choice gave the ``tl_tdata`` and ``scan_in``
pins BUFx2 cells in place of HB1 (for example ``input237/A``: hold 14.7 to
29.4 ps, setup at SS 275.6 to 243.7 ps), and ``_42657_/A1`` again took no cell.
Its endpoints then took cells where their setup allowed, and four were left,
since a BUFx2 there also costs about 20 ps of setup at SS:

.. code-block:: text

   _42657_/A1 with BUFx2_ASAP7_75t_L: hold 31.9 ps (was 23.0), SS setup -5.6 ps (was 14.8)
   u_nf_output.nf_tdata[15]$_DFFE_PP_/D with BUFx2_ASAP7_75t_L: hold 32.5 ps (was 22.9), SS setup 95.2 ps (was 115.0)
   u_nf_output.nf_tdata[20]$_DFFE_PP_/D with BUFx2_ASAP7_75t_L: hold 33.4 ps (was 23.8), SS setup 1.2 ps (was 20.8)
   u_nf_output.nf_tdata[24]$_DFFE_PP_/D with BUFx2_ASAP7_75t_L: hold 33.7 ps (was 24.3), SS setup 4.1 ps (was 23.1)
   u_nf_output.nf_tdata[27]$_DFFE_PP_/D with BUFx2_ASAP7_75t_L: hold 33.5 ps (was 23.7), SS setup 3.8 ps (was 23.8)
   u_nf_output.nf_tdata[3]$_DFFE_PP_/D with BUFx2_ASAP7_75t_L: hold 33.6 ps (was 24.0), SS setup 8.1 ps (was 27.5)

The four registers keep 23.7 to 24.3 ps at FF at the engine level, 0.7 to
1.3 ps under the stage's margin. The margin is 25 ps because the port's
reference pin sat 10.4 ps later at the engine level than in flat timing at SS
in r13. With the same difference at FF these paths keep about 13 ps flat,
where the check asks for 0; flat timing gives the figure. They
share the registers' setup paths from the merge tree, which no delay cell can
leave alone. The clean build gives their figures on its own routing.

Next-frontier rate and mutant 13
--------------------------------

Mutant 13 (first-level merge node 1 advances only on ``out_ready``) holds a
beat one cycle longer when the node's output register is empty and the next
FIFO is full. A trace of all eleven bench runs showed that this state arises
only at a level boundary behind a held sink, and that it changed no port
stream. The interface note now gives the path's rate (one beat per cycle from
a level's first beat until its END, and from the first ``core_clk`` edge with
``nf_tready`` high after a stall, once ``STATUS`` bits 15:8 read 0). The bench
checks the first part in every run, and the workload run adds a stall behind
twelve queued levels and prints ``FIGURE nf_rate``.
``signoff run signoff/spmv_engine.toml --only lock,design,bench,mutants -j 4``:

.. code-block:: text

   workload   next frontier: 2881 beats in 2881 cycles
              queued levels: 12 beats in 12 cycles after nf_tready rose
              FIGURE nf_rate 1.000
   mutant 13  FAIL at cycle 9169 (8645896): queued levels: no next-frontier beat 8 cycles after nf_tready rose, 8 of 12 levels sent
              FIGURE nf_rate 0.923
   mutants    27 of 30 caught (90%), survivors 0, 7 and 15; control logic 20 of 20

Before the mutant run, the check was seen to fail on three planted faults in
scratch copies of the RTL: mutant 13 written by hand, a next-frontier output
stage that takes a beat only every second cycle (``nf_rate 0.500``), and
slice busy flags held high behind the sink (``STATUS stays 0000ff01``).
``bench_cycles`` rises from 9,131 to 9,339 with the added phase.

Hand-off views
--------------

A review of the views for ``make handoff`` found that the views stage never
took ``set_driving_cell`` out of the view constraints: the filter's ``\b`` is
a backspace in Tcl, not a word boundary. Every slice and engine view of r07
to r13 therefore carried the BUFx4's delay in its arcs. Without it the slice's
SS view moves by -19.6 ps in clock to output, +14.4 to +15.4 ps in setup and
-15.3 to -16.2 ps in hold (mean over the arcs), so the old views gave the
slices about 15 ps too little setup time, 15 ps too much hold time and 20 ps
too much clock to output at SS. The engine's
``clock_tree_path`` arcs also left out the slices' own trees (SS 263.7 to
304.4 ps), and now give the whole insertion (SS 427.7 to 511.3 ps rise on
r13). The engine LEF's supply pins now carry the M8 straps as well as the M9
ones. The slice's SS latency window for the engine's balance moves from a mean
of 228.3 to 207.8 ps.

Thread count
------------

Every stage of both levels runs at 12 threads, pinned in the Makefile
(``override``) and written into every stage's stamp, so that a build at
another count starts again from synthesis. ``scripts/timed.sh`` appends each
stage's wall time and peak memory to ``build/stage_times.txt``. ``make
signoff`` runs the slice's sign-off beside the engine's flow, at 3 jobs, and
the engine's at 13.

The slice's route stage was run twice at 12 threads from the same clock
database, once by the clean build (r15) and once again in a folder of its own
with the same scripts and kit:

.. code-block:: text

   markers after each iteration, both runs: 13,372  1,798  1,237  25  1  0
   sha256 of routed.def, both runs:          2bd7f3be1fdc276db552...
   routed.def, routed.v and route.guide:     byte for byte the same (cmp)
   wall time 35.5 and 43.5 min, peak 17.3 and 17.2 GB (the second beside the engine's routing)

Not done
--------

No trial was signed off, and none of the trials ran the whole chain from the
scan stage to the ECO with every fix; the clean build (r15) is the first.
