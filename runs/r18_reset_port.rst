R18: core reset against the AXI4-Lite port, reset bound, placed-view filter
============================================================================

Three faults were mended together and both levels were built and signed off
once more. The RTL, the engine's constraints and a view script changed in
commit ``95eb209``. The slice RTL, its constraints and its flow did not change.

AXI4-Lite port in a core reset
------------------------------

The port gate (``lite_port_open``) came from its own synchronizer, which
``core_rst_n`` cleared asynchronously. It gates ``axil_awready``,
``axil_wready``, ``axil_bvalid``, ``axil_arready`` and ``axil_rvalid``, and
through them the capture and response registers on ``lite_clk``, which a core
reset keeps. When ``core_rst_n`` fell shortly before the extra ``lite_clk``
edge, the slave's registers saw the port closed at that edge while a master
behind a wire delay still saw it open. The master counted the handshake and
the slave did not, so a write was lost and the port hung, or a response was
lost or sent twice.

The gate now follows ``lite_reset_n`` alone, the same synchronizer output
that resets the slave, so a core reset leaves the AXI4-Lite outputs as they
are and both sides see the same values at the extra edge. The lite reset is
the AXI4-Lite interface reset, so master and slave drop a transfer together.

The bench case ``test=lite_reset_race`` has a master that samples the slave's
outputs 600 ps late (inside the 850 ps budget) and a core reset that falls
300 ps before the extra edge, for an AW and W pair, a B, an AR and an R
handshake at that edge. It stops unless the edge really is the extra one and
the master really saw the handshake. Each transfer must be answered exactly
once, and three reads of registers with different values follow it. On the
RTL before the mend:

.. code-block:: text

   FAIL ... (a) AW and W at the extra edge: write of 00005000 to 00c gets no response within 32 lite edges (AW taken 1, W taken 1)
   FAIL ... (b) B at the extra edge: a second write response (00) after the one taken
   FAIL ... (c) AR at the extra edge: read of 00c gets no data within 32 lite edges (address taken 1)
   FAIL ... (d) R at the extra edge: a second read response (53504d56) after the one taken
   BENCH FAIL

With the mend every one of the 12 bench runs passes (``tests/bench/run.sh``).
The bench's AXI4-Lite reset checks now close the port on ``lite_rst_n`` alone,
fail if the outputs change in a core reset without a lite edge, and hold a
waiting response through a core reset.

Reset assertion bound
---------------------

``set_max_delay 943 -from`` the reset ports ended at the synchronizers'
``RESETN`` pins, because OpenSTA follows a register's clear arc only with
``sta_preset_clear_arcs_enabled`` set, and nothing set it. The engine
constraints now set it. The bound then reaches every register and output that
a synchronizer's output feeds. ``fr_tready``, ``tl_tready`` and ``nf_tvalid``
count their output budget into the 943 ps. The AXI4-Lite outputs are bounded
at their output buffers without the budget, because the master is held in the
same reset. OpenSTA warns that those pins are not valid endpoints (STA-1551)
and times them as internal endpoints.

A first build also had ``set_false_path -setup`` from ``lite_rst_n`` to the
AXI4-Lite ports. An early sign-off run on its placement said that it matched no
path (the internal endpoints already end those paths), so it was removed and
the engine was built again from synthesis. Both builds gave the same routed
database.

Flat timing now reports each reset port to each output that it gates, and
fails where no path is found or the slack is negative.

Placed-slice view filter
------------------------

``flow/spmv_engine/abstract.tcl`` filtered ``set_driving_cell`` with ``\b``,
which Tcl reads as a backspace, so the line stayed and the placed views counted
the BUFx4 driver into every arc. It now uses ``\y`` and stops if the line
survives, as the routed view writers do. On the slice constraints:

.. code-block:: text

   pattern ^\s*set_driving_cell\b: error: set_driving_cell left
   pattern ^\s*set_driving_cell\y: removed

The placed views serve only the engine synthesis in CI. No signed-off figure
rests on them.

Slew on a spine net
-------------------

The engine's first whole sign-off run on ``95eb209`` failed ``electrical`` on
one pin, in both modes at SS:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst _33015_/A 0.3441 ns (at most 0.32)

``_33014_`` (``OR4x1``, SL already) at x = 261.4 um drove ``slice_tl_valid[3]``
through ``_33015_`` at x = 159.7 um, 100 um of wire with no buffer. The route
stage repairs slew with a 20% margin on estimated wires, which this net passed,
and the ECO stage mends slew only by Vt swaps. The ``hold_fix`` stage, which
already inserts cells on the routed database and routes them, now also puts a
``BUFx4f`` at the driver's output of every net over the limit on the extracted
layout, taking over all its loads (commit ``196d12f``). On that build the
choose step picked one buffer, and its estimate left no pin over the limit.
That run was stopped during DRC, and the engine was built again from
``hold_fix``.

Build and sign-off
------------------

``build/`` started empty (a new machine). The targets that ``make signoff``
chains ran one at a time at the pinned 12 threads, on 2026-12-26:

.. code-block:: text

   make slice-final                         slice from RTL to views, 37 min
   make engine-final                        engine on 95eb209 (the false path still in)
   make engine-final                        engine again from synthesis, without it
   make slice-signoff SIGNOFF_JOBS=3        SIGNOFF PASS spmv_slice: 28 passed, 1,778 s, 6.6 GB
   make engine-signoff SIGNOFF_JOBS=13      SIGNOFF FAIL (electrical, the slew above), stopped during DRC
   make engine-final                        engine again from hold_fix, on 196d12f
   make engine-signoff SIGNOFF_JOBS=11      SIGNOFF PASS spmv_engine: 29 passed, 1,711 s, 10.1 GB
   make signoff-scripts CHECK_STAGE=final CHECK_JOBS=2    signoff-scripts: PASS

Both runs are whole runs with ``--record``, ``signoff/pending`` is empty, and
the checks with nothing to judge were ``frozen``, ``antenna``, ``rebuilt``,
``faults`` and ``record`` (written, not compared), and ``levels`` at the slice.
The slice's stages gave the same layout as r15, and its run wrote the same
figures to ``runs/signoff.csv``. The engine's figures move as below.

.. list-table::
   :header-rows: 1

   * - Engine figure
     - r15
     - r18
   * - setup at SS, func
     - +27.1 ps
     - +8.0 ps (``nf_tready`` to the skid buffer)
   * - setup at SS, shift
     - +2,270.3 ps
     - +549.9 ps (``core_rst_n`` through the synchronizer)
   * - hold at FF
     - +4.8 ps
     - +4.5 ps (a spine scan link)
   * - cells after synthesis
     - 30,006
     - 29,959
   * - hold-fix cells
     - 11
     - 32 and one slew buffer
   * - exceptions, excepted endpoints
     - 4, 24
     - 5, 597
   * - mutants, all / control
     - 90% / 100%
     - 90% / 100% (survivors 0, 7, 15 as before)
   * - power at TT, static drop on VDD
     - 556.5 mW, 0.872%
     - 556.5 mW, 0.872%

Flat timing over both levels (``scripts/flat_timing.py``) gives setup +12.5 /
+124.7 / +184.9 ps and hold +25.1 / +11.8 / +4.5 ps at SS / TT / FF, and the
reset paths at SS:

.. code-block:: text

   func   SS     core_rst_n to fr_tready: arrival 464.3 ps, slack 98.7 ps
   func   SS     core_rst_n to nf_tvalid: arrival 454.2 ps, slack 18.8 ps
   func   SS     core_rst_n to tl_tready: arrival 464.9 ps, slack 98.1 ps
   func   SS     lite_rst_n to axil_arready: arrival 402.8 ps, slack 540.2 ps
   func   SS     lite_rst_n to axil_awready: arrival 361.6 ps, slack 581.4 ps
   func   SS     lite_rst_n to axil_bvalid: arrival 411.5 ps, slack 531.5 ps
   func   SS     lite_rst_n to axil_rvalid: arrival 363.1 ps, slack 579.9 ps
   func   SS     lite_rst_n to axil_wready: arrival 323.4 ps, slack 619.6 ps

The same script on the same netlists with the constraints of ``95eb209^``
(func, SS) fails as it should:

.. code-block:: text

   FAIL func SS: no timed path from core_rst_n to fr_tready
   ...
   FAIL func SS: no timed path from lite_rst_n to axil_rvalid
   flat_timing: 1 sessions, FAIL (8 findings)

The AXI4-Lite outputs arrive 323 to 412 ps after ``lite_rst_n`` at SS. Against
their 850 ps output budget within the 943 ps that bound would have been missed
by about 300 ps, which is why it stops at the drivers.

What was not run
----------------

* No ``signoff run --release`` and no ``make handoff`` on this build. Release
  1.0 (r16) stays on r15's build.
* The bench's wire-delay model of the master is the only check of the
  one-sided handshake. A zero-delay simulation of the old RTL without it passes.
* The extra ``lite_clk`` edge can also come at the second ``core_clk`` edge
  after ``core_rst_n`` falls, when the divider register samples the falling
  synchronizer output at the first. The interface note and the integration
  notes now say so. RTL simulation cannot show it, and the bench still fails
  any lite edge more than one period after the reset.
* DRC ran on the sign-off draw of windows (37 of 182 at the slice, 331 of 1,653
  at the engine). No further draw was made on this layout.
* SRAM timing, power and IR drop rest on the typical-only fakeram views and
  are estimates, as before.
