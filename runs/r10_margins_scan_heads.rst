R10: slew margins, scan heads, split V6 cuts and a longer bench
===============================================================

r10 takes the fixes that r09's whole sign-off runs called for. The slice was
routed again from its clock-tree database (``make slice-final``, 8 threads),
and the engine was rebuilt from its power grid on the new slice views
(``make engine-final``, ``ENGINE_THREADS=8``).

Slice
-----

The route stage now repairs slew and capacitance with a 20% margin on
global-route parasitics (``flow/spmv_slice/route.tcl``). In r09 the loads of
``net2782``, a BUFx10 with 89 loads, saw up to 328.8 ps at FF after a plain
repair. The margin splits such nets before detailed routing.

Routing ended with 0 markers. Extracted, one corner a session:

.. code-block:: text

   FF setup_wns_ps 196.6 setup_tns_ps 0.0 hold_wns_ps 15.5 hold_tns_ps 0.0
   SS setup_wns_ps 54.2 setup_tns_ps 0.0 hold_wns_ps 46.2 hold_tns_ps 0.0
   TT setup_wns_ps 147.6 setup_tns_ps 0.0 hold_wns_ps 28.5 hold_tns_ps 0.0

Setup at SS went from -13.3 ps to +54.2 ps before the ECO, and the ECO stage
found nothing to swap. The r09 misses started on ``test_bank`` fanout nets,
which the margin now splits.

``signoff run signoff/spmv_slice.toml -j 4 --record``, after the bench below
had landed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 237 s
   PASS  slack        36 of 36 items passed, 238 s
   PASS  mutants      2 of 2 items passed, 3103 s
   PASS  drc          3 of 3 items passed, 2866 s
   SIGNOFF PASS spmv_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The worst slew is now 294.8 ps at FF (``_46712_/A1``), against 328.8 ps in
r09. Setup is +54.2 ps at SS and hold +15.5 ps at FF. Power is 67.7 mW at TT,
the cell area 5,886 um2 (5,882 in r09), and the grid drop 0.38% of VDD. The
mutants on the slice configuration caught 28 of 30 and 19 of 20 in control
logic. A first run of r10 had failed ``design``, ``coverage`` and ``mutants``
on an unfinished state of the bench, and on the slice's electrical row in
``signoff/pending``, under which nothing failed any more. The row was removed
and the whole run repeated.

Bench
-----

Mutant 22 of the engine's draw (the first stage of the lite reset synchronizer
stuck at 1) let the register file leave reset one lite edge early. The
AXI4-Lite port has a synchronizer of its own, so no ready rose early, and no
test saw the difference. ``test=resets`` now places a TL_TARGET error event at
a range of offsets around a lite reset release and around a clear of
``ERROR``, and both sweeps must lose and keep the event at the same distance
from the register file's first working edge. On the RTL both sweeps lose the
event at -4 cycles and keep it at -2. The mutant's replay fails with "ERROR
after a lite reset release loses an event at -6, keeps one at -4, expected -4
and -2".

The same run now checks that ``awready``, ``wready``, ``bvalid``, ``arready``
and ``rvalid`` stay low through the second lite edge after both resets are
released, holds requests across a release, and runs 64 cycles of scan shift
at 200 MHz, followed by both resets and a replayed tile load and level. The
ready check was seen to fail on a scratch copy of the RTL with a one-stage port
synchronizer.

Mutant 15 (a row-index SRAM enable held on) changes only the macro's enable
pin, which no port shows. A checker bound to the macro models caught it on
replay, but sign-off's ``design`` check refuses a bench that reaches inside the
design ("bench/inside"), so the checker was taken out and mutant 15 stays a
survivor.

Engine
------

Five changes went into the engine's build:

* Each scan chain starts on the core flop nearest its ``scan_in`` port, which
  then drives the slice's ``scan_in`` pin in a whole cycle. The buffers that
  placement had put between the port and the slice pin are taken out up to the
  port's own input buffer. The ports sit at the south end of the centre
  channel, so the nearest flops are 129 to 136 um away, at the foot of the
  spine.
* ``-cut_pitch`` of ``add_pdn_connect`` acts only on parallel layers, so the
  V6 row of each M2 to M7 stack of the top grid had been built at the layer's
  34 nm spacing. The stacks now use split cuts at a 0.078 um pitch on M6
  (``-split_cuts {M6 0.078}``), a 46 nm space. A ``pdngen`` trial showed the
  V6 arrays ``via6_7_544_36_1_8_66_66`` replaced by single cuts at 78 nm.
* The reset synchronizers of each leaf get a BUFx4f of their own beside them
  (2 core and 4 lite clock pins in this build).
* The balance loop can delay the core register tree as well as the lite gate.
* Route repair keeps a 20% margin on slew and capacitance, as on the slice.

The placement did not come out as in r09. The power grid is an input of the
routability-driven global placement, and its second congestion pass read
1.0922 where r09's read 1.0882. The placer then took three more passes and
2.49% of inflation, and finished at iteration 988 instead of 699. The same
result came at 6 and at 8 threads. The register file's flops spread over
400 um of the spine (``u_control``, x from 35.5 to 443.4 um), and the lite
tree, which r09 built over 41 um, now spans 152 um with one more level. The
balance loop therefore delayed the core tree once and reached

.. code-block:: text

   balance 6: core 512.1 to 560.3 mean 528.7, lite 520.9 to 571.4 mean 529.5, slice pins 294.4, slice flops about 522.7

Timing on global routes, before and after the route stage's repair:

.. code-block:: text

   before  SS setup_wns_ps -78.4 setup_tns_ps -2289.7   FF hold_wns_ps -44.6
   after   SS setup_wns_ps -45.8 setup_tns_ps -288.3    FF hold_wns_ps -6.2

The worst paths end on ``u_control.axil_rdata`` from the slice counters, and
on ``u_frontier.accept_end_q`` from ``fr_tdata[1]``. A placement region for
the register file was tried at placement, but global placement ignored it (the
flops came out exactly where they were), so it was not kept.

Detailed routing ran out of memory. After six iterations 25 markers were left,
and the router's stubborn-tile pass grew to 40 GB and was killed by the
kernel. The route stage now stops after the sixth iteration
(``-droute_end_iter 6``). Detailed routing was restarted from the saved global
route with that limit and ended with 11 markers: four M3 spacing markers
between signal nets and VSS in the spine, and seven unfinished pieces
("Recheck") on two nets.

Extracted at SS before the ECO stage, setup was -19.9 ps (TNS -23.9 ps).
The stage swapped six cells from L to SL in five rounds and stopped with one
path left, on which every cell is SL:

.. code-block:: text

   before: setup_wns_ps -19.9 setup_tns_ps -23.9
   round 1: _29614_ AND2x2_ASAP7_75t_L -> AND2x2_ASAP7_75t_SL
   round 1: _39300_ INVx1_ASAP7_75t_L -> INVx1_ASAP7_75t_SL
   round 2: _29610_ AND4x1_ASAP7_75t_L -> AND4x1_ASAP7_75t_SL
   round 3: wire521 BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL
   round 4: _29609_ AND4x1_ASAP7_75t_L -> AND4x1_ASAP7_75t_SL
   round 5: input74 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
   after 6 swaps: setup_wns_ps -4.0 setup_tns_ps -4.0

   FF setup_wns_ps 131.1 setup_tns_ps 0.0 hold_wns_ps 14.8 hold_tns_ps 0.0
   SS setup_wns_ps -4.0 setup_tns_ps -4.0 hold_wns_ps 31.1 hold_tns_ps 0.0
   TT setup_wns_ps 100.4 setup_tns_ps 0.0 hold_wns_ps 24.4 hold_tns_ps 0.0

The last miss runs from ``u_nf_output.main_valid_q`` to the ``nf_tvalid``
port on the east edge, across eight repeaters. The ``scan_in`` misses of r09
are gone: no scan input path is among the worst at SS.

Engine whole sign-off
---------------------

``signoff run signoff/spmv_engine.toml -j 12 --record`` on the slice of this
run:

.. code-block:: text

   OPEN  electrical   9 of 13 items passed, 196 s
           fail slew/func/SS: 8 pins over; worst input59/A 0.3487 ns (at most 0.32), _44898_/A 0.3404 ns (at most 0.32)
   FAIL  slack        35 of 37 items passed, 199 s
           fail output_setup/func/SS: -0.004027 ns (at least 0), u_nf_output.main_valid_q$_SDFFE_PN0P_/QN to nf_tvalid; 1 of 123 endpoints miss
   FAIL  equiv        5 of 6 items passed, 704 s
           fail macros: 16 of 2440 macro inputs differ from the synthesised netlist: g_slice[7].u_slice/scan_in[0], ...
   OPEN  clocks       14 of 16 items passed, 713 s
           fail slew/func/TT: 123.88 ps (at most 60), u_control.w_data_q[8]$_DFFE_PP_/CLK; 22 of 6356 pins over
   FAIL  rtl          4 of 6 items passed, 1218 s
           fail registers: 207 of 6350 registers' next states differ from the RTL: u_frontier.credit_q[1][0], ...
   FAIL  mutants      2 of 3 items passed, 1416 s
           fail pending/all: nothing fails under the pending row spmv_engine:mutants:all: remove the row
   FAIL  routing      5 of 6 items passed, 1571 s
           fail rules/Metal_Spacing/M3: 4 in .../routing/violations.txt: VSS and net1830 at 67.653 142.584 um, ...
   FAIL  drc          3 of 5 items passed, 3501 s
           fail rule/M6.S.2: 40168 of 'Min. horizontal spacing between M6 : 40nm' at (272.54, 132.84) in spmv_engine, ...
           fail rule/V6.S.1-2-3: 107436 of 'Min. spacing between V6 : 45nm' at (302.90, 124.52) in spmv_engine, ...
   SIGNOFF FAIL spmv_engine (not signed off): 20 passed; failed: mutants, equiv, rtl, routing, drc, slack, levels; open: clocks, electrical

The mutants now catch 26 of 30 and all 20 in control logic, so their row is
removed. The scan input setup misses of r09 are gone, and so is the clock slew
of the reset synchronizers. ``input59`` is the input buffer of
``axil_wstrb[2]``, at the foot of the spine, 128 um above its port, with only
the wire of the cell-free centre channel between them.

``equiv`` and ``rtl`` failed on the slices' ``scan_in`` pins. The slices are
black boxes to both checks, so a pin driven by a head flop instead of a port
counts as a changed macro input, and ``rtl`` then also counts the 207 registers
that the slices' outputs feed. In functional mode the slice reads ``scan_in``
only in a shift, so the ``[[inserted]]`` block now holds
``spmv_slice/scan_in*`` at 0 as it holds ``scan_en``. A run of ``--only
equiv,rtl`` with it passed (6 of 6 items each, 69 s and 123 s).

Flat timing and own scripts
---------------------------

``make signoff-scripts CHECK_STAGE=final`` on the netlists and parasitics of
both whole runs:

.. code-block:: text

   mode   corner   setup WNS ps   setup TNS ps    hold WNS ps    hold TNS ps
   func   SS               -9.1           -9.1           28.7            0.0
   func   FF              133.5            0.0           14.8            0.0
   func   TT               93.1            0.0           26.9            0.0
   mode   corner clock       flops  insertion ps  earliest ps    skew ps  SRAM clk ps
   func   SS     core_clk    55297         573.9        522.2       51.7        562.2
   func   SS     lite_clk      122         556.9        511.0       45.9            -
   func   FF     core_clk    55297         407.0        333.0       74.0        415.3

The one flat miss is the ``nf_tvalid`` path of the engine's own run. The four
scan input misses of r09 (-67.5 ps) are gone, and the core skew fell from
86.1 ps to 51.7 ps at SS. Scan shift passed on all 4 slice chains and all 16
engine chains (55,413 scan flops), the four-state reset check passed, the
floorplan and outline checks passed, the SLVT share is 4.4% (slice), 6.6%
(top) and 4.6% (engine with slices), and no 256x64 instance exists. No SDC
sets a clock-path slew limit, so ``check-clock-slew`` has none to judge.

The grid's DRC got worse. The V6 markers now lie mostly over the slices
(first at 302.90, 124.52 um), where r10 had also taken ``-cut_pitch 0.078``
off the M6 to M7 connection, on the reading that the option acts only on
parallel layers. That change was not in the ``pdngen`` trial, and r09's arrays
there were clean, so the option goes back. The split cuts of the M2 to M7
stacks gave each V6 cut an M6 pad of its own, and the pads stand closer than
the 40 nm M6 spacing (40,168 markers, first at 272.54, 132.84 um, in the
spine). The stacks need another way to space their V6 cuts, and it should be
judged by a DRC run on the power grid alone before the engine is placed again.
Levels failed only on its pending row, since the slice now passes, and that
row is removed.

Other figures of the run: power 557.1 mW (TT), top cell area 5,612 um2,
30,006 synthesized top cells, 487,640 um of wire, and lvs, bench, gatesim,
coverage, ir and power passed.

Not done
--------

The grid's via arrays, the register file's placement, the ``nf_tvalid``
path, the port wire slew and the router's memory limit are open, and the engine
was not built again after this run. The equiv and rtl fix was checked with
``--only equiv,rtl`` and not with a whole run. Mutant 15 still survives.
