Macon-SPMV macro plan
=====================

Each slice holds its three memories in ten SRAM macros of two kit shapes, six
``fakeram7_256x32`` and four ``fakeram7_128x64``, so the engine holds 80. The
withdrawn 256x64 shape is used nowhere. Every macro sits behind a wrapper
(``sram_256x32`` or ``sram_128x64``) that holds its enable off in test mode.

Memories
--------

.. list-table:: Macros per slice
   :header-rows: 1

   * - Memory
     - Macros
     - Organisation
     - Bits needed
     - Bits provided
   * - column table
     - 2 x fakeram7_256x32
     - split by width at one shared address, the 32-bit column ID in
       ``u_column_id`` and the pointer and count in ``u_column_info``
     - 16,384 (256 x 64)
     - 16,384
   * - row-index store
     - 4 x fakeram7_128x64
     - word ``w`` in macro ``w mod 4`` at address ``w/4``, four 16-bit row
       fields a word
     - 32,768 (2,048 x 16)
     - 32,768
   * - accumulators
     - 4 x fakeram7_256x32
     - bank ``row mod 4`` at address ``row/4``, address bit 7 tied low
     - 16,384 (512 x 32)
     - 32,768
   * - slice
     - 10
     -
     - 65,536
     - 81,920
   * - engine
     - 80
     -
     - 524,288
     - 655,360

Fewer bits carry information than the formats hold. A column-table entry uses
55 of its 64 bits (ID 32, pointer 11, count 12), and a row field uses 9 of its
16. Each accumulator bank needs 128 x 32, which neither shape offers. The 256x32
macro leaves half its words unused behind one tied address pin, where 128x64
would leave 32 data inputs tied and 32 outputs unread.

Bank select in the read cycle
-----------------------------

In X2 the fetch unit forms each row-index macro's address from the match
pointer (the word's base address, plus one for a macro below the word's phase)
and enables only the macros that hold words of the window. The macros take the
address at the X3 edge. In X3 the read data pass the macro-to-slot select (by
word phase), the rotate (by ``pointer mod 4``) and the lane mask, and are
captured in the X4 registers. The select therefore shares X3 with the macro
access, no cycle is added, and the first product reaches the sort network at
cycle 5 (bench ``test=probe``, 5 in all 48 probes).

The column-table macros are read together at one address and need no select.
An accumulator bank is written from its own FIFO. In the drain a parent is read
from bank ``row mod 4``, and a 4:1 select on the four banks' outputs feeds the
``nf_parent`` register in the cycle after the read is issued.

Worst setup paths through each memory were read with OpenSTA on the routed slice
of r10 at SS, func mode, on the parasitics extracted by its ECO stage. The macro
clock-to-output there is 239.8 ps, the kit view's 218 ps with the 10% derate
that the SDC puts on a typical-only view. These slacks rest on that view and
are estimates.

.. list-table::
   :header-rows: 1

   * - Path
     - Logic after the macro
     - Slack
   * - row-index read to ``u_fetch.x4_row``
     - 259.5 ps
     - +366.0 ps
   * - X2 address to a row-index macro
     -
     - +158.3 ps
   * - column-table read to the prefetch buffer
     - 399.4 ps
     - +211.6 ps
   * - accumulator read to ``u_accumulate.nf_parent``
     - 147.5 ps
     - +478.7 ps

Placement
---------

The slice outline is 132.354 x 126.360 um with its ports on the south edge, and
the macros stand against the north and west edges, flush with them. The six
256x32 macros form a row along the north edge, packed against the east edge
with the column table at the west end. Each is placed R0 with its pins on its
west side, facing a routing-only channel of 4.0 um. The four row-index macros
stand in a column against the west edge from the north-west corner down, 0.96 um
apart, and are placed MY so that their pins face east across the same 4.0 um
channel toward the fetch logic. The tops of all ten macros lie 24 nm below the
north edge, where their M4 pins meet the M4 tracks.

.. list-table:: Macro positions (lower-left corner, routed slice of r10)
   :header-rows: 1

   * - Instance
     - Shape
     - x, y (um)
     - Orientation
   * - ``u_fetch.gen_bank[0..3].u_row_index``
     - 128x64
     - 0, then y 104.736, 82.176, 59.616, 37.056
     - MY (FN in the DEF)
   * - ``u_intersect.u_column_id``
     - 256x32
     - 62.194, 84.336
     - R0 (N)
   * - ``u_intersect.u_column_info``
     - 256x32
     - 74.554, 84.336
     - R0 (N)
   * - ``u_accumulate.g_bank[0..3].u_bank``
     - 256x32
     - 86.914, 99.274, 111.634, 123.994, all at y 84.336
     - R0 (N)

Positions are set by ``flow/spmv_slice/floorplan.tcl`` and read from the routed
slice's DEF. The 128x64 macro is 16.72 x 21.60 um and the 256x32 macro
8.36 x 42.00 um.

Power
-----

The power grid is judged with every SRAM macro at 2.5 mW more than its own view
gives. The setting is ``macro_mw`` under ``[power]`` in
``signoff/spmv_slice.limits.toml``, and sign-off adds it to each macro's
Liberty power. In the slice's whole run (r10) each macro came to 2.98 mW from
its view at TT on the workload, so the ten counted 54.8 mW of the slice's
67.7 mW, and the static drop was 0.38% against the slice's 1.0%. The engine's
run takes each slice at that 67.7 mW, and its drop was 0.87% on VDD and 0.71% on
VSS against 2.0% (r13). The flow's own grid trial at the engine
(``make engine-ir``, ``flow/spmv_engine/ir.tcl``) adds 10 x 2.5 mW to the
power that the placed slice's abstract session reports, and the slice grid
pitch (``flow/spmv_slice/pdn.tcl``) was chosen with every SRAM at 2.5 mW. The
macro power comes from the typical-only view, so every figure in this section
is an estimate.
