R10: slew margins, scan heads, split V6 cuts and a longer bench
=================================================================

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

ENGINE
