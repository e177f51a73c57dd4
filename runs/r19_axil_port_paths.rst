R19: clocked paths to the AXI4-Lite ready and valid outputs
============================================================

r18 bounded the assertion of ``lite_rst_n`` with ``set_max_delay 943 -to`` the
output pins of the drivers of ``axil_awready``, ``axil_wready``,
``axil_bvalid``, ``axil_arready`` and ``axil_rvalid``. OpenSTA made those pins
internal endpoints, and an internal endpoint ends every path through it,
whatever its startpoint. The five ports were then the endpoint of no path, so
neither their 850 ps output budget against ``lite_clk_out`` nor their hold was
timed, in r18's sign-off or in its flat timing. r18's ``constrained`` check
noted them as outputs left untimed at the port.

The check
---------

``scripts/flat_timing`` now lists every output that is not a clock source
and fails where no clock launches a timed setup path, or a timed hold path,
to it. Outputs that a tie cell drives through buffers only are listed apart
(``axil_bresp[0]`` and ``axil_rresp[0]``, tied low). On r18's signed-off
netlists and parasitics with r18's constraints, all three corners and both
modes:

.. code-block:: text

   func   SS     axil_*                 39  5 untimed  5 untimed
   ...
   FAIL func SS: no timed setup path from a clock to the output axil_arready
   FAIL func SS: no timed hold path from a clock to the output axil_arready
   ...
   FAIL func TT: no timed path from lite_rst_n to axil_rvalid
   flat_timing: 6 sessions, FAIL (75 findings)

The 75 findings are the five ports without a setup and a hold path in each of
the six sessions, and the five reset paths to the ports in each func session.

First mend, rejected by the sign-off
------------------------------------

The first mend bounded ``lite_rst_n`` at the ports with the budget added back,
``set_max_delay 1793`` in func (943 + 850) and 2943 in shift (commit
``4b4b147``). Flat timing passed with it. The engine was built again from
synthesis and gave the same routed database as r18. Its whole sign-off run
failed:

.. code-block:: text

   FAIL  sdc          20 of 22 items passed
           fail limits/func: set_max_delay: 1.793 (at most 0.943)
           fail limits/shift: set_max_delay: 2.943 (at most 0.943)

The specification's limit allows no ``set_max_delay`` over one period. Counted
against the 850 ps budget, a 943 ps bound at the ports leaves 93 ps, and the
reset arrives at these pins 395 to 473 ps after the port at SS.

That run also failed ``levels`` and recorded an engine power of 15.0 mW,
because it ran while the slice's own sign-off run was rewriting
``build/signoff/spmv_slice``. Its figures were not kept.

The mend
--------

The AXI4-Lite master is held in the same lite reset and samples nothing until
it ends, so these five reset paths need only reach the pins within the period.
The engine constraints now set them false for setup, with that reason above
the line (commit ``d4a7e4a``):

.. code-block:: tcl

   set lite_closed {axil_awready axil_wready axil_bvalid axil_arready axil_rvalid}
   set_false_path -setup -from [get_ports lite_rst_n] -to [get_ports $lite_closed]

The clocked paths to the same ports keep their budget and hold. At the end of
its func session, ``scripts/flat_timing`` takes this exception away and judges
each arrival of ``lite_rst_n`` at the five pins against 943 ps; ``core_rst_n``
keeps its slack against the bound with the stream budgets counted in. The
arrival judgement was seen to fail on a made-up figure of 950 ps.

Build and sign-off
------------------

The slice's stages did not run again. On 2026-12-26, at the pinned 12 threads:

.. code-block:: text

   make engine-final                        on 4b4b147, from synthesis
   make slice-signoff SIGNOFF_JOBS=3        SIGNOFF PASS spmv_slice: 28 passed, 1,946 s, 6.6 GB
   make engine-signoff SIGNOFF_JOBS=12      SIGNOFF FAIL (sdc, above; levels)
   make engine-final                        on d4a7e4a, from synthesis
   make engine-signoff SIGNOFF_JOBS=13      SIGNOFF PASS spmv_engine: 29 passed, 1,366 s, 10.0 GB
   make signoff-scripts CHECK_STAGE=final CHECK_JOBS=4    signoff-scripts: PASS

Both engine builds gave a routed database equal to r18's (``final.def`` and
``final.v`` have the same checksum, dates aside). The slice's figures in
``runs/signoff.csv`` did not change.

Both passing runs are whole runs with ``--record``, and ``signoff/pending`` is
empty. Every figure that the engine's run wrote to ``runs/signoff.csv`` equals
r18's but one: ``timed_endpoints`` is 36,810, five more than r18's 36,805,
which are the five ports. ``exceptions`` (5) and ``excepted_endpoints`` (597)
are unchanged. The ``constrained`` check no longer notes outputs left untimed,
and no timing session of the run logs STA-1551. Setup at SS is +8.0 ps and hold
at FF +4.5 ps, as in r18.

Flat timing on r19's netlists and parasitics (``make signoff-scripts``) gives
the same setup, hold, insertion and skew figures as r18, and for the five
ports (clocked paths, func mode):

.. code-block:: text

   corner  port           setup ps   hold ps
   SS      axil_arready      713.1     131.4
   SS      axil_awready      782.8      75.5
   SS      axil_bvalid       727.4     112.4
   SS      axil_rvalid       748.8     126.8
   SS      axil_wready       782.4     106.6
   FF      axil_arready      847.8      71.0
   FF      axil_awready      893.0      32.9
   FF      axil_bvalid       863.0      54.9
   FF      axil_rvalid       860.6      71.8
   FF      axil_wready       886.6      58.7

   func   SS     lite_rst_n to axil_arready: arrival 472.7 ps, limit 943 ps at the pin
   func   SS     lite_rst_n to axil_awready: arrival 404.7 ps, limit 943 ps at the pin
   func   SS     lite_rst_n to axil_bvalid: arrival 463.3 ps, limit 943 ps at the pin
   func   SS     lite_rst_n to axil_rvalid: arrival 453.8 ps, limit 943 ps at the pin
   func   SS     lite_rst_n to axil_wready: arrival 394.6 ps, limit 943 ps at the pin
   flat_timing: 6 sessions, PASS (0 findings)

Of the engine's 126 outputs, 123 end clocked setup and hold paths in all six
sessions; ``lite_clk_out`` is a clock source, and ``axil_bresp[0]`` and
``axil_rresp[0]`` are tied low.

Hand-off SDC
------------

``scripts/handoff_sdc.tcl`` was run on r19's engine for both modes (outside
``make handoff``). Each file holds the setup false path from ``lite_rst_n`` to
the five ports and no bound to a driver pin. ``write_sdc`` itself also writes
``set sta_preset_clear_arcs_enabled 1``, at the end of the file, so the
script's comment that it left the setting out was corrected; the script
still sets it at the top.

What was not run
----------------

* No ``signoff run --release`` and no ``make handoff`` on this build.
* DRC ran on the sign-off draw of windows only, as in r18.
* The arrival of ``lite_rst_n`` at the five pins is judged by the project's
  flat timing script, not by the sign-off's timing, which sets those paths
  false for setup.
