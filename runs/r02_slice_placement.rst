R02: slice placement at LANES = 3
==================================

The slice was resynthesized at ``LANES`` = 3, floorplanned at 53% and placed
(``make slice-place``, 8 threads). Timing is read at SS in the functional mode
with ideal clocks, 5% derates (10% on the SRAM views) and the locked 28 ps setup
uncertainty. Figures are from ``build/spmv_slice/reports``.

.. list-table::
   :header-rows: 1

   * - Figure
     - LANES = 4 (first run)
     - LANES = 3
   * - synthesized cells
     - 41,473
     - 37,630
   * - outline (um)
     - 135.9 x 129.9
     - 132.4 x 126.4
   * - utilization
     - 53%
     - 53%
   * - worst setup slack
     - +18.3 ps
     - +117.7 ps
   * - TNS
     - 0
     - 0
   * - SLVT share after placement
     - 5.8%
     - 6.0%

The first run's worst path went from the ``test_mode`` port into a row-index
macro's enable. ``test_mode`` and ``scan_en`` are static mode pins, so the flow
now reads them with a five-cycle multicycle when it runs without a sign-off
mode, and sign-off holds them by case analysis. The worst paths at ``LANES`` = 3:

.. code-block:: text

   u_accumulate.test_bank[0] -> write_bank_count[9]     +117.7 ps  bank admission count
   u_accumulate.test_bank[0] -> write_mask[0]           +131.5 ps  admission into the write mask
   tile FIFO read pointer -> u_column_id wd_in[20]      +147.9 ps  head mux and entry select
   u_fetch.started -> u_fetch.queue_parent[1][16]       +161.0 ps  fetch queue load enable
   u_intersect.head_id[27] -> frontier FIFO storage     +163.3 ps  intersect compare

The rows start 0.54 um above the south edge. On the first floorplan pdngen
removed the via stacks of the bottom VSS rail where the M3 port pins sit, which
left row 0 without ground. ``make ci-slice`` and the early sign-off (lock,
placement taps, sdc, constrained, exceptions) passed on this database. No clock
tree was built yet, so hold (-10.3 ps, ideal) is not judged here.
