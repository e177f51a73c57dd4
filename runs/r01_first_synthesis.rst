R01: first slice synthesis and the choice of LANES
===================================================

The first full-size slice was synthesized at the planned ``LANES`` = 4 with the
project flow (``make slice-synth``: LVT first, SLVT allowed, DFFHQx4 barred and
flops swapped for scan flops), then floorplanned at 53% and placed. A second
synthesis of the same RTL with ``LANES`` = 3 was run in a scratch build folder
for the count alone. Counts are from ``build/spmv_slice/reports/synth_cells.txt``.

.. list-table::
   :header-rows: 1

   * - LANES
     - flops
     - logic
     - buffers
     - all cells
     - cell area (um2)
   * - 4
     - 6,443
     - 27,383
     - 7,646
     - 41,473
     - 5,780
   * - 3
     - 6,123
     - 24,637
     - 6,743
     - 37,504
     - 5,243

Both counts are above the 26,000-cell estimate, so the sizing rule of the
specification picks ``LANES`` = 3, the value nearest to it. The engine then
takes 24 partial products a cycle instead of 32. The biggest contributors
are the masked-accumulate unit (bank write FIFOs that take a product from any
lane, and the two 512-bit bitmaps), the 4 x 256-bit tile FIFO and the 16-entry
frontier FIFO.

The ``LANES`` = 4 slice placed at 53% on a 135.9 x 129.9 um outline with a worst
setup slack of +18.3 ps at SS (ideal clocks, 5% derates, 28 ps uncertainty). Its
worst path runs from the ``test_mode`` port into a row-index macro's enable,
which is a static mode pin. No internal path was within 18 ps of the period.
