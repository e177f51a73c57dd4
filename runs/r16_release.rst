R16: release 1.0
================

Release 1.0 of Macon-SPMV is commit ``3f0c2d9``. On that commit both levels
end ``signoff run --release`` with SIGNOFF PASS and nothing pending, and every
own script passed on the same build (r15).

The build
---------

The release runs used r15's build, the fresh clone of ``make signoff`` at the
pinned 12 threads (``runs/r15_clean_build.rst``). That clone was brought from
``5700303`` to ``3f0c2d9`` with ``git pull``. Between the two commits only
``README.md``, ``doc/interface.rst`` and files in ``runs/`` changed, so no
flow input, constraint, RTL, limits file or script changed. ``make slice-final
engine-final`` at ``3f0c2d9`` then printed nothing and exited 0: every stage
stamp, which hashes the content of the stage's inputs, was unchanged, and no
stage ran. The working tree was clean (``git status`` printed nothing).

The own scripts (flat timing over both levels, insertion delay and skew,
floorplans and pin edges, the Vt mix, scan shift at both levels, the 256x64
check and the four-state reset check) passed on this build in r15, and the
scripts are the same at ``3f0c2d9``.

Commands and verdicts
---------------------

Run one after the other in the clone's root, on 2026-12-25, each in its default
folder (``build/signoff/NAME``), so that the engine's ``levels`` check read the
slice's release run:

.. code-block:: text

   signoff run signoff/spmv_slice.toml --release -j 12
   SIGNOFF PASS spmv_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   wall 1,051 s (17.5 min), peak 6.6 GB

   signoff run signoff/spmv_engine.toml --release -j 13
   SIGNOFF PASS spmv_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   wall 2,419 s (40.3 min), peak 10.2 GB

Both ``report.json`` files say ``"release": true`` and ``"not_run": []``, and
``signoff/pending`` is empty. The ``record`` check compared every recorded
figure with ``runs/signoff.csv`` (19 at the slice, 20 at the engine) and found
each one equal to r15's. The first attempt named ``--record`` too and stopped
at once with SIGNOFF ERROR (``CI and releases compare figures with the
record``); nothing ran.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``spmv_slice``
     - ``spmv_engine``
   * - setup at SS, func / shift
     - +53.4 / +2,578.2 ps
     - +27.1 / +2,270.3 ps (worst shift check: ``core_rst_n`` recovery, +797.1 ps)
   * - hold at FF
     - +14.9 ps
     - +4.8 ps
   * - clock skew, own registers
     - 31.2 ps
     - 35.8 ps
   * - die area (goal)
     - 16,724.3 um2 (at most 16,750)
     - 160,117.4 um2 (at most 160,200)
   * - DRC markers in judged rules
     - 0 (37 of 182 windows)
     - 0 (331 of 1,653 windows)
   * - static drop on VDD, power at TT
     - 0.379%, 67.7 mW
     - 0.872%, 556.5 mW
   * - mutants, all / control
     - 93.3% / 95%
     - 90% / 100%
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100%

Checks that had nothing to judge, as the runs give them: ``frozen`` (the
configuration freezes nothing), ``antenna`` (the kit has no antenna rules),
``rebuilt`` (no committed view is listed), ``faults`` (no project fault is
listed), and at the slice ``levels`` (it holds no hardened block).

Hand-off views
--------------

``make handoff`` in the same clone at ``3f0c2d9`` found both levels up to date
and collected the 25 files of ``build/handoff/macon_spmv`` in 404 s (four SDC
sessions of 96 to 102 s). The manifest gives commit ``3f0c2d9``,
``tree_clean: true`` and ``flow_current: true``, and ``sha256sum -c
SHA256SUMS`` passed for every file. Its README, at that commit, named a script
that does not exist for the Liberty views; later commits name
``flow/LEVEL/views.tcl``.

What was not run
----------------

* The DRC deck ran on a fifth of each die's windows, as the sign-off draws
  them. The further draws below reach 70% of the slice and 38% of the engine.
* The kit has no antenna rules and no LVS deck: LVS traced the GDS's metal and
  vias to every cell pin, and no device was extracted. The SRAM macros are
  black boxes with no layout.
* SRAM timing, power and IR drop rest on the kit's typical-only fakeram views
  and the 2.5 mW a macro of the specification, so those figures are estimates.
* IR drop is static with ideal supplies at each level's pins. Dynamic drop and
  current density were not analysed.
* Timing at the engine reads the slice through its Liberty views. Flat timing
  over both levels is the project's own script (r15).
* No project fault (``[[fault]]``) is listed, so the ``faults`` check planted
  nothing.

Further DRC draws
-----------------

After the release runs, the DRC check was run again on the same layout with
other draws of windows, each with its own folder:

.. code-block:: text

   signoff run signoff/spmv_slice.toml --only drc --seed N -j 6 --out build/review/slice_drc_seedN    (seeds 1 to 4, one at a time)
   signoff run signoff/spmv_slice.toml --only drc --seed N -j 7 --out build/review/slice_drc_seedN    (seeds 5 to 8, two at a time)
   signoff run signoff/spmv_engine.toml --only drc --seed N -j 9 --out build/review/engine_drc_seedN  (seed 1; seed 2 at -j 8)

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Markers in judged rules
     - Markers in stock rules, each draw
     - Windows checked, all draws with the release run's
   * - ``spmv_slice``
     - seeds 1 to 8, 316 to 446 s each
     - 0 in every draw
     - 11,851 to 12,824
     - 128 of 182
   * - ``spmv_engine``
     - seeds 1 and 2, 2,785 and 2,823 s
     - 0 in every draw
     - 544,148 and 534,237
     - 623 of 1,653

``scripts/drc_window_union.py`` places each window GDS of a draw on the die's
grid of 10 um windows and counts the union. Each draw checked 37 slice or 331
engine windows, all distinct within the draw. Draws overlap, so the union is
less than their sum. Every verdict was SIGNOFF PARTIAL, as ``--only`` gives,
with ``drc`` passed.
