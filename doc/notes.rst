Macon-SPMV notes
================

RTL freeze
----------

The RTL is frozen at commit ``fd526e0``, the ``FIRST_CYCLES`` fix for
overlapping levels (2026-12-24), with one later change that a failing test
called for. The AXI4-Lite port closes on the lite reset alone, because a core
reset asserted just before the extra ``lite_clk`` edge could end a handshake on
one side only (``test=lite_reset_race``, r18). The slice RTL is unchanged since
the freeze. An RTL change needs a reason from a report, a review or a failing
test, and ``make ci`` measures coverage at both levels (``signoff run --only
...,coverage``) on every run.

Reading the results
-------------------

Flat figures use the late arrival at every register clock pin. They are read
by ``scripts/flat_timing.py`` on the netlists and parasitics of both whole
sign-off runs, with the engine's constraints and the SRAM views derated by 10%
as in the slice's constraints.

Figures that rest on the SRAM views are estimates, because the kit's fakeram
Liberty is characterized at one typical point. This covers timing through the
SRAMs, both levels' Liberty views there, the SRAM power (its Liberty figure
plus the 2.5 mW a macro that the limits add) and the static IR drop.

The cell counts in the results table are the synthesized netlists' counts
(``synth_cells`` in ``runs/signoff.csv``). The ``size`` check of sign-off counts
the cells without buffers and ties, 33,540 in the slice (r10) and 27,999 in the
top (r13), and allows at most 1.5 times the locked ``cells`` limits of 52,000
and 32,000. The first estimates were 26,000 cells a slice and 16,000 in the
top. After the first synthesis (37,504 cells a slice at ``LANES`` = 3, r01) the
corrected plan is about 37,500 a slice and about 30,000 in the top.
