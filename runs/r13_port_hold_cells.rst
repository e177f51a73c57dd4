R13: hold cells on the input ports' paths
=========================================

r13 starts from r12's routing and adds one stage, ``hold_fix``, between the
route fix and the ECO, for the one miss that r12 left: flat hold at SS,
-0.6 ps, on ``scan_in[4]``. Nothing before the route fix changed, and the
slice (r10) was not built again. The engine was taken on with ``make
engine-final ENGINE_THREADS=14``; then ``signoff run
signoff/spmv_engine.toml -j 13 --record`` and ``make signoff-scripts
CHECK_STAGE=final CHECK_JOBS=2``.

Cause
-----

The engine's SDC counts the input ports' budgets from the register clock pin
nearest the mean clock arrival (``at_mean_arrival``). At the engine level
that mean is taken over the top's own registers, the slice macros left out;
flat timing takes it over every flop of both levels. In r12 the engine's
reference pin stood at 455.2 ps at SS and the flat one at 444.8 ps, so each
port's hold path read about 10 ps worse flat. The shortest one,
``scan_in[4]`` through its input buffer ``input110`` straight into the SI pin
of chain 4's head flop ``u_nf_output.vertices[0]``, had 9.9 ps at the engine
level and -0.6 ps flat. The route stage repairs hold with a 20 ps margin on
estimated wires; the extracted layout kept 9.9 ps of it on that path.

The stage
---------

``flow/spmv_engine/hold_fix.tcl`` keeps 25 ps of hold slack at the engine
level on every path from an input port clocked by ``core_clk``, at SS, TT and
FF, on the extracted layout. It runs in two sessions, as the ECO does:

- ``choose`` extracts ``repaired.odb`` and lists the short paths. A path gets
  an HB delay cell in front of its second cell input, the first after the
  cell that the port drives, so that only that port's paths are delayed. The
  cell is the smallest HB that brings every port path through that pin to
  25 ps while setup at SS through it keeps 10 ps; the nets that a trial cell
  splits are estimated from placement, every other net keeps its extraction.
- ``apply`` takes the fill out, inserts the cells at their pins, legalizes
  them with every other cell locked, destroys the changed nets' wires, runs
  incremental global routing and then detailed routing on the routed
  database, places the fill again and writes ``hold_fixed.*``, from which the
  ECO starts.

Two first versions did not serve and were changed before the run:

- Cells in front of the endpoint pin: an HB1 on ``nf_tdata[27]``'s D pin left
  2.7 ps of setup at SS, because its register-to-register paths pass there too.
- Slacks read with the extracted parasitics after an insertion: the net that
  the cell split lost its extraction, and the hold slack through
  ``input110/A`` read 32 ps lower after an HB1 than before. Estimating the
  whole design from placement for each trial took one to two minutes a
  trial; estimating only the two nets of the cell took about 17 s.

Choice (``reports/hold_fix_choice.txt``): 38 paths under 25 ps at 25 pins
(SS: ``scan_in[4]`` 12.2 ps; TT: ``scan_in[4]`` 17.0 ps; FF: ``scan_in[4]``,
21 ``tl_tdata`` bits from 14.7 ps, ``fr_tdata[2]`` and 13 ``nf_tready``
paths). 24 pins got an ``HB1xp67_ASAP7_75t_L``, which brought each to 27.7
to 38.3 ps at a cost of 15.0 to 38.6 ps of setup at SS (``scan_in[4]``: 12.2 to
31.3 ps). One pin was left: ``_42657_/A1`` on ``nf_tready``'s path to 23
``nf_tdata`` and ``nf_tlast`` registers, where an HB1 took setup at SS from
14.8 to -7.8 ps. Those 23 paths stay between 20.9 and 24.7 ps at FF at the
engine level.

Apply: 24 cells legalized (7.6 um of movement in all, at most 0.8 um),
48 nets routed again. Detailed routing, three iterations and the guides-tiles
pass: 69, 12, 12, then 0 markers; 15 minutes at 14 threads. The stage took
11 minutes to choose and 17 to apply. The ECO then made three SL swaps, two
of them for slew on ``u_spine.column_data`` registers: SS setup +17.6 ps.

Results
-------

Flat timing over both levels (``make signoff-scripts``), before (r12) and
after:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup r12 (ps)
     - Setup r13 (ps)
     - Hold r12 (ps)
     - Hold r13 (ps)
   * - func SS
     - +17.7
     - +17.6
     - **-0.6**
     - +27.3
   * - func TT
     - +127.7
     - +129.6
     - +19.0
     - +22.9
   * - func FF
     - +167.6
     - +169.2
     - +12.5
     - +12.5

Shift mode reads the same hold. Skew and insertion did not move: core 73.4
ps at SS (70.8 at FF), 478.2 to 551.6 ps; lite 7.2 ps. The FF hold figure,
+12.5 ps, is a register path inside the top
(``u_control.error_pending_q[3]`` to ``u_frontier.level_count_q[2]``), as in
r12.

The engine's own whole run: worst hold at the engine level +35.7 ps at SS,
+22.9 at TT and +12.5 at FF, each on that same register path; the port paths
are no longer the worst. The whole run's result is below.

Whole run
---------

``signoff run signoff/spmv_engine.toml -j 13 --record``, 44 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 121 s
   PASS  routing      6 of 6 items passed, 724 s
   PASS  ir           2 of 2 items passed, 756 s
   PASS  lvs          7 of 7 items passed, 902 s
   PASS  mutants      2 of 2 items passed, 1048 s
   PASS  drc          3 of 3 items passed, 2620 s
   SIGNOFF PASS spmv_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures (``runs/signoff.csv``): setup +17.6 ps, hold +12.5 ps, cell area
5,443.5 um2 (top cells), wire 402,230 um, drop 0.872% on VDD and 0.714% on
VSS against 2.0%, mutants 26 of 30 (survivors 0, 7, 13 and 15, as in r12),
coverage 888 of 888 lines and 391 of 391 branches. The ``drc`` deck ran on
331 of the die's 1,653 windows, as in r12.

The own scripts (``make signoff-scripts CHECK_STAGE=final``) all pass:
flat timing above, outline and channels, slice utilization 57.0%, Vt mix
(SLVT 4.4% slice, 6.8% top, 4.6% with the slices), scan shift through the
slice's 4 chains and the engine's 16 (55,413 scan flops, the new cell on
chain 4's input included), no 256x64 instance and the four-state reset.

The layout picture ``spmv_engine_final.png`` is now rendered from the final
database by ``make pictures`` (r12's was the route stage's, before the route
fix).
