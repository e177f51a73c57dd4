Macon-SPMV integration notes
============================

``spmv_engine`` is delivered as a hard macro of 565.866 x 282.960 um
(160,117 um2) for the ASAP7 chip. It contains eight hardened ``spmv_slice``
partitions of 132.354 x 126.360 um in two rows of four, with the spine logic in
a 30.24 um band between the rows. One clock enters (``core_clk``, 943 ps) and
one leaves (``lite_clk_out``, the divided AXI4-Lite clock). Signals are routed
on M2 to M7, and the supply grid uses M1, M2 and M7 to M9. The figures come from
run r18, the build at commit ``196d12f``, unless a row names another run. r19,
the signed-off build at commit ``d4a7e4a``, changed only the engine's
constraints, gave the same layout, and its sign-off and flat timing figures
equal r18's. The slice's layout in r18 and r19 is that of r15, the build of
release 1.0.
Ports and registers are specified in the Macon-SPMV interface note.

Outline and pins
----------------

The LEF abstract obstructs M1 to M9 over the whole die, so the chip cannot
route across the macro. Every signal pin sits on the die edge. The slices are
placed as follows (r18, ``final.def``):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - slice columns, lower-left x
     - 0.324, 144.612, 288.900 and 433.188 um
   * - north row (slices 0, 2, 4, 6)
     - y from 156.600 um, R0, port edge south
   * - south row (slices 1, 3, 5, 7)
     - y from 0, MX, port edge north
   * - spine
     - y from 126.360 to 156.600 um
   * - channels between columns
     - 11.934 um, no cells
   * - centre channel (south pins)
     - x from 276.966 to 288.900 um

The pins are summarized by interface below. They are read from the LEF
abstract of r18 (542 signal pins, plus ``VDD`` and ``VSS``).

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
     - Layers
     - Span (um)
   * - frontier input ``fr_``
     - 66 in, 1 out
     - west
     - M4 (32 data bits), M6 (the rest)
     - y 150.144 to 154.584
   * - tile load ``tl_``
     - 263 in, 1 out
     - west
     - M4 (99), M6 (165)
     - y 129.024 to 150.048
   * - next frontier ``nf_``
     - 66 out, 1 in
     - east
     - M6
     - y 137.216 to 145.696
   * - AXI4-Lite ``axil_``
     - 65 in, 41 out
     - south
     - M5, and M3 for address bits 1:0
     - x 278.016 to 287.736
   * - clock and resets
     - ``core_clk``, ``lite_clk_out``, ``core_rst_n``, ``lite_rst_n``
     - south
     - M3 (``core_rst_n`` on M5)
     - x 279.432 to 287.832
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - M3
     - x 277.992 to 287.874

Pin shapes are 0.018 um wide and 0.037 um deep on M3, 0.024 um wide and
0.084 um deep on M4 and M5, and 0.032 um wide and 0.069 um deep on M6. The west and east pins lie within the spine's height,
and the south pins within the centre channel.

Clocks
------

The chip drives ``core_clk`` on the south edge. From that pin the tree reaches
the top flops, the eight slice clock pins (an H of four levels in the spine)
and, through a clock gate that passes every second pulse, the AXI4-Lite flops.
The table gives the least and most clock arrival over every register clock pin
of both levels, read flat on the extracted layout (r18 netlists and parasitics of both whole
sign-off runs, propagated clocks, 5% derates). The DMA and router neighbours
should balance their own trees against these figures.

.. list-table:: ``core_clk`` insertion, pin to flop (ps)
   :header-rows: 1

   * - Corner
     - Late arrival, least to most
     - Early arrival, least to most
     - SRAM clock pins, latest
     - Mean at the engine's own registers
   * - SS
     - 459.3 to 506.5
     - 399.7 to 439.2
     - 507.0
     - 452.9
   * - TT
     - 360.0 to 408.2
     - 313.8 to 354.4
     - 413.8
     - 349.5
   * - FF
     - 296.9 to 353.4
     - 260.1 to 307.9
     - 361.8
     - 290.7

Every figure in the first three columns comes from
``scripts/integration_clocks.py`` (``make integration-clocks
CHECK_STAGE=final`` after a whole sign-off run), which runs the flat timing session of
``scripts/flat_timing.py`` (functional mode, one corner a session) on the r18
netlists and parasitics and then reads the early and late arrival at every
register and SRAM clock pin in the same session. Its late arrivals equal those
of the flat timing check that r18's own scripts ran. The last column is
the mean arrival, midway between early and late, that the engine's whole
sign-off run of r18 measured over the top's own registers, and the port budgets
count from the register pin nearest it. The flat skew of the late arrivals is
47.2 ps at SS, 48.2 ps at TT and 56.5 ps at FF, against 100 ps. The SRAM clock
pin figures depend on the pin loads of the kit's typical-only SRAM views, so
they are estimates.

The engine's Liberty views carry ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``core_clk``. ``flow/spmv_engine/views.tcl``
sets both to the least and most latency that ``report_clock_latency
-include_internal_latency`` gives in the view's own one-corner session, which
counts each slice's tree and leaves out derates, because the model is written
without them. In r18 they are, rising edge, 391.7 and 452.8 ps at SS, 314.1 and
376.1 ps at TT, and 262.9 and 332.5 ps at FF. A chip session that times the
engine by its Liberty view balances against these arcs. The flat figures above
include the 5% derates and are the ones to use for the margin of a hold check
across the boundary.

``lite_clk_out``
~~~~~~~~~~~~~~~~

``lite_clk_out`` is ``core_clk`` divided by two inside the block, high for
471.5 ps of every 1,886 ps. Its rising edges coincide with alternate rising
edges of ``core_clk``. The AXI4-Lite master must run on this clock, because the
``axil_`` budgets count from it at its pin. It stops while the core is in
reset, and one more rising edge can come at one of the first two ``core_clk``
edges after ``core_rst_n`` is asserted.

.. list-table:: ``lite_clk`` at the AXI4-Lite flops and at the ``lite_clk_out`` pin (ps, from the ``core_clk`` pin)
   :header-rows: 1

   * - Corner
     - Lite flops, late arrival
     - ``lite_clk_out`` rising edge, early to late
   * - SS
     - 469.0 to 473.8
     - 470.2 to 540.1
   * - TT
     - 350.4 to 355.2
     - 357.0 to 407.7
   * - FF
     - 282.8 to 288.0
     - 294.5 to 334.8

Both columns are from the ``scripts/integration_clocks.py`` sessions above
(r18), the ``lite_clk_out`` edge with the 5 fF load that the block constraints
put on every output. The falling edge of ``lite_clk_out`` arrives 482.2 ps
(SS), 484.5 ps (TT) and 484.2 ps (FF) after its rising edge, late arrival.

Port timing
-----------

The budgets are the part of the clock period that the outside may use. An input
budget of 380 ps means that the neighbour's data may reach the pin up to 380 ps
after the reference edge and must not change before it. An output budget of
470 ps leaves the neighbour 470 ps from the pin to its register. Inputs are
driven by a ``BUFx4_ASAP7_75t_L`` and every output carries 5 fF in the block
constraints. Setup uncertainty is 28 ps and hold uncertainty 10 ps.

.. list-table:: Functional mode budgets (``constraints/spmv_engine.sdc``)
   :header-rows: 1

   * - Interface
     - Input, max / min (ps)
     - Output, max / min (ps)
     - Reference
   * - ``fr_``
     - 380 / 0
     - 380 / 0
     - ``core_clk`` at the engine's mean register arrival
   * - ``tl_``
     - 380 / 0
     - 380 / 0
     - ``core_clk`` at the engine's mean register arrival
   * - ``nf_``
     - 470 / 0
     - 470 / 0
     - ``core_clk`` at the engine's mean register arrival
   * - ``axil_``
     - 850 / 0
     - 850 / 0
     - ``lite_clk_out`` at its pin
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 380 / 0
     - 470 / 0
     - ``core_clk`` at the engine's mean register arrival
   * - ``core_rst_n``, ``lite_rst_n``
     - at most 943, no hold check
     -
     - asynchronous assertion

The 943 ps on the reset ports bounds their assertion, through the
synchronizers' clear arcs, to every register that a synchronizer's output
reaches and to ``fr_tready``, ``tl_tready`` and ``nf_tvalid`` with their output
budgets counted in. The AXI4-Lite master is held in the same lite reset, so
``lite_rst_n`` need only reach the pins of the AXI4-Lite ready and valid
outputs within the period, without their 850 ps budget. Counted against the
budget, the bound would leave 93 ps, and the specification allows no
``set_max_delay`` over one period, so the block constraints and the hand-off SDC set these five reset
paths false for setup, and the project's flat timing script times their
arrival at the pins against 943 ps. The clocked paths to the same ports keep
their 850 ps budget and their hold check. OpenSTA follows a clear arc only
with ``sta_preset_clear_arcs_enabled`` set, which the block constraints and
the hand-off SDC do.

In shift mode ``core_clk`` runs at 5,000 ps and every port has 2,000 ps in
and out. The block constraints take the reference edge from the
``at_mean_arrival`` procedure of the sign-off installation. The hand-off SDC
has it resolved to a register clock pin, so a chip session needs no part of
that installation.

How each port meets its first register is given below, from the RTL and the
final netlist of r15, and the AXI4-Lite gate from the RTL of r18.

.. list-table::
   :header-rows: 1

   * - Ports
     - At the boundary
   * - ``fr_tdata[31:0]``, ``fr_tlast``
     - captured in the ingress register. The ID also feeds the END compare
       ahead of the level flags.
   * - ``fr_tdata[63:32]``
     - not read
   * - ``fr_tvalid``, ``tl_tvalid``
     - handshake gate into the ingress valid and level or packet registers
   * - ``tl_tdata``
     - captured in the ingress register
   * - ``tl_tlast``, ``tl_tdest``, ``tl_tuser``
     - packet header and length logic, then registers
   * - ``fr_tready``, ``tl_tready``, ``nf_tvalid``
     - a register, gated with the core reset synchronizer's output
   * - ``nf_tdata``, ``nf_tlast``
     - output register
   * - ``nf_tready``
     - not registered. It enables the output register and its skid buffer in
       the same cycle.
   * - ``axil_`` inputs
     - handshake logic and capture registers on ``lite_clk``
   * - ``axil_`` ready and valid outputs
     - registers, gated with the lite reset synchronizer's output
   * - ``axil_rdata``, ``axil_bresp``, ``axil_rresp``
     - registers (bit 0 of each response is tied low)
   * - ``scan_in[k]``
     - scan input of chain k's head flop, through an input buffer
   * - ``scan_out[k]``
     - the last flop of chain k, a functional top flop, through an output
       buffer, so the port toggles in functional mode
   * - ``test_mode``, ``scan_en``
     - static, 0 in functional mode
   * - ``core_rst_n``, ``lite_rst_n``
     - asynchronous assertion into the reset synchronizers and the ready and
       valid gates

The ``hold_fix`` stage keeps 25 ps of hold at the engine level on the input
ports' paths. In r18 it inserted 32 cells (31 ``BUFx2`` and one ``HB2``) on
the port paths that had less, the shortest of which had 7.3 ps at FF
(``tl_tuser[1]``), and its estimate before routing the new cells left one path
short, ``tl_tuser[0]`` to the packet's target-error flag at 13.8 ps at FF. The
same stage put one buffer on a spine net that was over the slew limit. The
engine's whole sign-off run reads +4.5 ps of hold at FF over all its paths (a
scan link, not a port). No path from ``nf_tready`` was short of 25 ps in r18. ``nf_tready`` is not registered, so the router block on the east
edge must keep the 0 ps minimum of its budget.

Resets
------

Both resets are active low, asserted asynchronously and released through
two-stage synchronizers on their own clocks. ``core_clk`` must run during a
reset, because every flop behind the synchronizers is reset synchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Release path
     - Ports meanwhile
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - synchronizer, one register per slice column, the slice boundary
       register
     - ``fr_tready``, ``tl_tready`` and ``nf_tvalid`` fall at once and stay
       low until 8 ``core_clk`` edges after release. ``lite_clk_out`` stops,
       and the AXI4-Lite outputs keep their values.
   * - ``lite_rst_n``
     - 4 ``core_clk`` cycles (2 of ``lite_clk_out``)
     - synchronizer on ``lite_clk``
     - AXI4-Lite ready and valid outputs fall at once and stay low until the
       second ``lite_clk_out`` edge after release
   * - both
     - 8 ``core_clk`` cycles, released in any order
     -
     - as above

A lite reset that overlaps a core reset takes effect on the first two
``lite_clk_out`` edges after the core restarts. In shift mode ``test_mode``
bypasses both synchronizers to inactive.

Power
-----

The supply pins are 52 M9 straps for each net, 1.6 um wide and the full height
of the die, at a 10.8 um pitch (``VDD`` from x = 7.8 um, ``VSS`` from
x = 4.6 um). The straps overhang the die by 9 nm at the north and south edges.
The LEF also gives each net's M8 straps across the die's width (52 for
``VDD`` and 53 for ``VSS``, 1.6 um wide at 5.4 um pitch), so that a chip grid on
M9 sees where the block's M8 lies, and lists the ends of the M1, M2 and M7 rails
and straps at the die edge as pin shapes. Sign-off feeds each net over its M9
straps only, and the chip grid should land on every M9 strap.

.. list-table:: Supply grid
   :header-rows: 1

   * - Level
     - Layer
     - Use
   * - engine
     - M1, M2
     - rails in the spine rows, 0.018 um at 0.54 um
   * - engine
     - M7
     - 0.544 um straps, 10.8 um pitch in the spine and 2.7 um over the slices,
       landing on the slice M6 straps
   * - engine
     - M8
     - 1.6 um straps at 5.4 um
   * - engine
     - M9
     - 1.6 um straps at 10.8 um, the block pins
   * - slice
     - M1, M2
     - rails, 0.018 um at 0.54 um
   * - slice
     - M5
     - 0.12 um straps at 5.4 um, and at 2.0 um over the SRAM macros
   * - slice
     - M6
     - 0.288 um straps at 5.4 um across the whole slice, the slice pins (23
       ``VDD``, 24 ``VSS``)

The static IR limit of 3% a rail is shared as 1.0% inside a slice and 2.0% in
the top grid, because the drops of the two levels add. Each level was analysed
by its whole sign-off run at TT (0.7 V) with the workload's power and ideal
supplies at its own pins. The top's analysis takes each slice at the power of
its own run (67.7 mW). The figures below are those of r18, equal to r15's.

.. list-table:: Static drop
   :header-rows: 1

   * - Level
     - Fed over
     - Share
     - ``VDD``
     - ``VSS``
     - Run
   * - ``spmv_slice``
     - its M6 straps
     - 1.0%
     - 0.379% (2.65 mV)
     - 0.309% (2.16 mV)
     - r18
   * - ``spmv_engine`` top grid
     - its 52 M9 straps per net
     - 2.0%
     - 0.872% (6.10 mV, at slice 6)
     - 0.714% (4.99 mV, at slice 5)
     - r18
   * - both levels
     -
     - 3.0%
     - at most 1.25%
     - at most 1.02%
     - sum of the above

The largest segment current in the top grid was 2.97 mA on ``VDD`` and 2.90 mA
on ``VSS``. Current density was not judged. Every SRAM macro is taken at its
Liberty power plus 2.5 mW, so the drops are estimates.

Power at TT on the workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Power is read on the final netlist with extracted parasitics and the activity of
the bench's ``test=workload`` run (8,806 ns at 943 ps). The groups are from r15's
whole sign-off runs. r18 reads the same slice total and an engine total of
556.5 mW, as r15, and its groups were not tabulated. The activity comes from
a simulation without cell delays, so glitch power is not counted.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - ``spmv_slice`` (r15)
     - ``spmv_engine`` (r15)
   * - clock
     - 4.44
     - 5.22
   * - sequential
     - 8.00
     - 8.40
   * - combinational
     - 0.43
     - 1.41
   * - macros
     - 54.82 (ten SRAMs)
     - 541.51 (eight slices at 67.7)
   * - total
     - 67.7
     - 556.5
   * - of which leakage
     - 1.36
     - 0.08 (top cells)
   * - energy of the workload
     - 596 nJ
     - 4,901 nJ

At 0.7 V the engine draws about 795 mA. The SRAM power is the kit's Liberty
figure plus the assumed 2.5 mW a macro, so the slice and engine totals are
estimates.

Hand-off views
--------------

``make handoff`` collects the views of both levels into ``build/handoff``,
with a manifest that gives each file's size, checksum and the commit it was
built from. The views are made by the last stages of each level's flow
(``flow/spmv_slice/views.tcl``, ``flow/spmv_engine/views.tcl`` and the GDS
rules of the Makefile).

.. list-table::
   :header-rows: 1

   * - View
     - How it is made
   * - routed GDS
     - KLayout streams ``final.def`` with the kit's cell layouts. The engine's
       GDS takes the slices from the slice's own GDS. The SRAM macros have no
       layout in the kit and stay empty.
   * - LEF abstract
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
   * - Liberty at SS, TT and FF
     - ``write_timing_model`` in a session with one corner loaded, in
       functional mode, from the block constraints without
       ``set_driving_cell``, then the kit's ``default_max_transition`` is
       added so that a parent level repairs slew on nets to the block pins
   * - final netlist
     - ``write_verilog`` of the final database
   * - SPEF at SS, TT and FF
     - ``extract_parasitics`` with the kit's rules. ASAP7 has one rule set, so
       the three files carry the same parasitics.
   * - SDC of each mode
     - the block constraints read on the final layout with the three corners
       loaded, then written out with ``write_sdc`` for ``func`` and for
       ``shift``, with the port delays' reference pin resolved

A view written with a driving cell on ``core_clk`` would count that cell's
delay (about 25 ps) into every arc, and a session with several corners loaded
gives every view the slow clock-to-output. That is why each view is written
alone, from constraints without a driving cell. Both Liberty views are
estimates wherever they rest on SRAM arcs, which are characterized at one
typical point. The block constraints give the slice views twice the cell
derate (10%) for that reason.

What was not run
----------------

* DRC: each whole sign-off run checks a fifth of the die's windows, 331 of
  the engine's 1,653 and 37 of the slice's 182 (r15, r16 and r18, with no
  marker in a judged rule). Further draws on r15's layout (r16) found no
  marker in a judged rule either, and none was made on r18's engine. With eight
  more draws the slice's checked windows reach 128 of 182, and with two more
  the engine's reach 623 of 1,653 (``scripts/drc_window_union.py``). The other
  windows were not checked. Markers in the rules that stock blocks break too
  (556,838 at the engine and 11,988 at the slice in the release runs) are not
  judged.
* The SRAM macros are typical-only abstracts with no layout. Timing through
  them, both levels' Liberty views there, SRAM power and the IR drop are
  estimates.
* The kit has no antenna rules and no LVS deck. No antenna check was made, and
  LVS traced the GDS's metal and vias to every cell pin without extracting
  devices.
* The IR analysis is static. Dynamic drop and current density were not
  analysed.
* No check compares either level's Liberty view with its layout. Flat timing
  over both levels, the project's own script, stands in for the slice views
  at the engine level, and no check reads the engine's views.
* Release 1.0 (r16) judged the build of r15 at commit ``3f0c2d9``. No release
  run and no ``make handoff`` were made on the build of r18 or r19, whose
  engine differs from r15's in the AXI4-Lite reset gate, the reset
  constraints and the hold-fix stage.
