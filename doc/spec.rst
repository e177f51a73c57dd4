Macon-SPMV specification
========================

Macon-SPMV is one BFS engine of the graph accelerator. It holds one tile of the
adjacency matrix, 4,096 rows in eight slices of 512 rows, with up to 256
nonempty columns per slice. Each BFS level the host streams the sorted frontier
in, every slice expands it against its own rows, and the engine streams out the
sorted next frontier with the lowest parent of every newly visited vertex. The
block runs on ASAP7 at 1.06 GHz (943 ps) at the slow corner (SS, 0.63 V,
100 C).

The design has two levels. ``spmv_slice`` is a hardened partition placed eight
times, and ``spmv_engine`` is the top level with the spine logic. All 80 SRAM
macros are inside the slices. The ports and registers are specified in the
Macon-SPMV interface note, and this note covers the structure behind them.

Data flow
---------

* The frontier enters on ``fr_`` at the west edge and is broadcast to all eight
  slices. Slice ``s`` holds the rows whose vertex ID is ``s`` modulo 8, so local
  row ``r`` is vertex ``ROW_BASE + 8r + s`` and the top forms the ID by
  concatenation. Rows are interleaved rather than cut into blocks, so the work
  of a frontier spreads evenly and the slices drain together.
* Each slice intersects the frontier with its column table, fetches the row
  indices of every matched column, sorts them, removes rows that are already
  visited and keeps the lowest parent per row.
* After END, each slice drains its new rows in ascending order into a merge
  tree, which leaves on ``nf_`` at the east edge.
* Tile packets on ``tl_`` load one memory of one slice at a time while the
  engine is idle.

Slice
-----

The slice runs on ``core_clk`` alone. Its sizing parameter is ``LANES``, the
number of sort-merge lanes, 3 to 6. The slice takes ``LANES`` partial products a
cycle, so the engine takes ``8 x LANES``.

Every input of the slice is registered at its boundary, ``rst_n`` included.

.. list-table:: Slice ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - The only clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low.
   * - ``fr_valid``, ``fr_id``
     - in
     - 1, 32
     - One frontier entry a cycle. END is ``0xFFFF_FFFF``.
   * - ``fr_credit``
     - out
     - 1
     - A one-cycle pulse for each entry popped from the 16-entry frontier FIFO,
       so the sender starts with 16 credits.
   * - ``tl_valid``, ``tl_data``
     - in
     - 1, 256
     - One tile beat a cycle.
   * - ``tl_target``
     - in
     - 2
     - 0 column table, 1 row-index store, 2 visited bitmap.
   * - ``tl_last``
     - in
     - 1
     - Last beat of a packet.
   * - ``tl_credit``
     - out
     - 1
     - A one-cycle pulse for each tile FIFO entry popped. The sender starts
       with 4 credits.
   * - ``nf_valid``, ``nf_row``, ``nf_parent``, ``nf_end``
     - out
     - 1, 9, 32, 1
     - A next-frontier beat (local row and parent) or an END beat, sent only
       with a credit. The slice holds 8 credits after reset.
   * - ``nf_credit``
     - in
     - 1
     - A one-cycle pulse returns one credit.
   * - ``cfg_clear``
     - in
     - 1
     - A one-cycle pulse that clears both bitmaps. It acts before a frontier
       entry or tile beat that arrives in the same cycle.
   * - ``st_busy``
     - out
     - 1
     - High from within two cycles of an entry or tile beat at the inputs until
       the slice has sent the END beat of every level that it holds, written
       every tile beat and refilled its column prefetch.
   * - ``st_error``
     - out
     - 1
     - A one-cycle pulse for each matched column with a bad count.
   * - ``pm_products``
     - out
     - 3
     - The products that entered the sort network in the cycle before.
   * - ``pm_first_cycles``
     - out
     - 4
     - ``FIRST_CYCLES`` of this slice.
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - As at the engine's ports.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - Four scan chains, connected by the scan stage.

.. list-table:: Slice pipeline
   :header-rows: 1

   * - Stage
     - Cycle
     - Unit
     - Work
   * - F0
     - 0
     - input
     - the frontier entry is in the slice input register and is written to the
       16-entry frontier FIFO
   * - I1
     - 1
     - column intersect
     - FIFO head against the column-table head (2-entry prefetch buffer, one
       table read a cycle). The lower side advances. Equal IDs below END give a
       match {pointer, count, parent}. A frontier END ends the intersect.
   * - X2
     - 2
     - fetch
     - word addresses of the match go to the four row-index macros
   * - X3
     - 3
     - fetch
     - SRAM read, macro-to-slot select and rotate by ``pointer mod 4``
   * - X4
     - 4
     - fetch
     - ``LANES`` (row, parent) products formed, masked by count, adjacent
       matches packed
   * - S5
     - 5
     - sort-merge
     - the group enters the sort network

The first-product bound is six cycles from F0 to S5, for an entry that matches
the column at the head of the prefetch buffer while the fetch unit is idle. The
pipeline above reaches S5 at cycle 5, which leaves one cycle for a timing
register.

Fetch
~~~~~

The fetch unit reads up to three consecutive row-index words a cycle.
Consecutive words lie in different macros, because word ``w`` is in macro
``w mod 4``, so any alignment of ``LANES`` indices up to 6 is served. The only
selects are the macro-to-slot select and the rotate, which sit in the SRAM read
cycle, so the rebanking adds no cycle. A second match is packed into the same
group when its pointer follows on from the first one's last row. The intersect
gives at most one match a cycle, so every lane is filled while each matched
column holds at least ``LANES`` rows, its row list follows on from the previous
match's, and the frontier FIFO holds the next entry.

Sort-merge and masked accumulate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sort network orders the group by row, compares it with the previous group
and drops every product whose row appears there, or earlier in the group with a
parent that is not higher. Frontier IDs ascend, so the first product of a row
carries its lowest parent. The previous-group registers are cleared when the
level's END passes and on reset. A row held by the last group of one level is
then not dropped from the first group of the next level after a clear or a new
tile.

The masked-accumulate unit reads ``LANES`` bits of the 512-bit visited bitmap in
one cycle and writes them in the next. The merge with the previous group removes
the only duplicates that this two-cycle test-and-set could pass. A surviving row
sets its visited bit and its bit in the 512-bit next bitmap, and its parent goes
to the 8-deep write FIFO of accumulator bank ``row mod 4``. A group is admitted
when every bank FIFO has room for its products to that bank, and otherwise the
pipeline stalls back to the frontier FIFO. Each bank writes one parent a cycle,
so survivors are limited to four a cycle whatever ``LANES`` is. The FIFOs are 8
deep, which is at least ``LANES``, so a group whose rows all fall in one bank is
always admitted once that FIFO has emptied.

Drain
~~~~~

After END has passed and the bank FIFOs are empty, the slice scans its next
bitmap upward, reads each row's parent from its bank, clears the bit and sends
(row, parent) to the top, at most one a cycle, then an END beat. The slice takes
no entry of the next level from its FIFO until its drain is done.

Tile load
~~~~~~~~~

Tile beats reach the slice's 4-entry tile FIFO. A column-table beat holds four
entries, which take four writes at the table's single address. A row-index beat
holds four words, one per macro, written in one cycle. A visited-bitmap beat
replaces half of the visited bitmap.

Memories
--------

The 256x64 macro of the original plan is withdrawn. The three memories are
rebanked onto the kit's ``fakeram7_256x32`` and ``fakeram7_128x64``, ten macros
per slice and 80 in the engine. Every macro sits behind an SRAM wrapper, and the
project's own simulation models stand for both shapes.

.. list-table:: Macro plan per slice
   :header-rows: 1

   * - Memory
     - Contents
     - Macros
     - Organisation
   * - column table
     - 256 x 64 bits
     - 2 x fakeram7_256x32
     - split by width (ID, and pointer with count), one address
   * - row-index store
     - 2,048 x 16 bits (512 words)
     - 4 x fakeram7_128x64
     - word ``w`` in macro ``w mod 4`` at address ``w/4``
   * - accumulators
     - 512 parents x 32 bits
     - 4 x fakeram7_256x32
     - bank ``row mod 4`` at address ``row/4``, address bit 7 tied low

Neither shape holds 128 x 32 for an accumulator bank. The 256x32 macro leaves
half its words unused for one tied address pin, where 128x64 would leave 32 tied
data inputs and 32 unread outputs. The visited and next bitmaps are flops. The
macro timing views are typical-only, so every figure that rests on them is an
estimate.

Top logic
---------

.. list-table:: Spine paths
   :header-rows: 1

   * - Path
     - Structure
   * - frontier
     - ``fr_`` registered at the west edge, then one register per slice column
       eastward. Each column's stage feeds its north and south slice. One credit
       counter per slice (16, the FIFO depth). A beat leaves when all eight
       counters are nonzero. Credit pulses return through one register per
       column, so the loop to a column-3 slice is about 12 cycles and 16 credits
       keep one beat a cycle.
   * - tile load
     - ``tl_`` registered at the west edge, then a shared 256-bit bus east with
       a valid for the slice that the packet names. Four credits per slice (the
       tile FIFO depth).
   * - next frontier
     - Seven two-input merge nodes sorting on (local row, slice). Four at the
       slice columns, two between columns 0 and 1 and between columns 2 and 3,
       and the last at the east end ahead of the ``nf_`` output register. Each
       slice sends a beat only with a credit (8 per slice), and its first-level
       node returns one per beat that it pops. A node sends END once both inputs
       have sent it.
   * - control
     - AXI4-Lite slave on ``lite_clk`` in the spine beside the centre channel.

The slice's next-frontier port uses credits rather than a ready, because every
slice input is registered at the boundary. A ready seen one cycle late would let
the slice count a beat as taken in the cycle in which the node refused it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Insertion cap
   * - ``core_clk``
     - input pin
     - 943 ps
     - 595 ps
   * - ``lite_clk``
     - clock gate in the ``core_clk`` root, enabled every second cycle
     - 1,886 ps
     - 714 ps
   * - ``lite_clk_out``
     - ``lite_clk`` forwarded to an output pin
     - 1,886 ps
     -

``lite_clk`` is a generated clock with edges 1, 2 and 5 of ``core_clk``, high
for 471.5 ps. Its rising edges coincide with alternate ``core_clk`` rising
edges, so the two clocks are synchronous and every path between them is timed,
with no synchronizer. The divider register is reset by the core reset, so
``lite_clk`` stops while the core is in reset and the lite state is kept.

The insertion budget on ``core_clk`` is 300 ps from the pin to the slice clock
pins and 250 ps inside a slice, 550 ps in all, which leaves 45 ps of the 595 ps
cap. Skew is at most 100 ps per domain over every flop of both levels. Both are
measured flat on the routed design by the project's own scripts.

The engine's tree has three branches from the ``core_clk`` pin:

- the top flops, on a tree that the tree builder makes;
- the lite flops, behind the clock gate on a branch of their own;
- the eight slice clock pins, on an H of four levels of BUFx12f in the spine,
  with one buffer per column that drives the north and the south slice.

The slice pins are reached later than a slice's own tree could absorb, so the
branches are balanced at the slow corner on their mean arrivals. The slice
flops count as the pin arrival plus the mean internal latency that the slice
view gives, and buffers are put ahead of the gate, or ahead of whichever of the
slice branch and the whole top tree is early, until all three means lie within
10 ps. The top flops then sit about 500 ps behind the pin, inside the cap.

Resets
------

``core_rst_n`` and ``lite_rst_n`` are asserted asynchronously and released
through two-stage synchronizers on their own clocks. All other flops have a
synchronous reset, because the kit's scan flops have none. The core reset
reaches the slices through a registered pipeline that follows the frontier path,
and each slice registers it again at its boundary.

Every port's ready and valid outputs are gated with the reset synchronizer
output of their domain, which is asserted asynchronously. A registered ready
would otherwise stay high until the first clock edge of the reset and accept a
beat that the reset then loses. The AXI4-Lite port closes on the lite reset
alone, because the lite state behind it is kept through a core reset. A gate
that the core reset cleared asynchronously could end a handshake on one side
only at the extra ``lite_clk`` edge. After release, ``fr_tready`` and ``tl_tready``
stay low until the last slice has left reset, and the credit counters hold
their reset values until every credit pulse sent before the reset has arrived.

The minimum lengths in the interface note follow from this. The core reset must
reach every flop through the synchronizer and the reset pipeline while
``core_clk`` runs. Eight cycles cover the synchronizer's two stages, the reset
pipeline and the slice boundary register, with margin. A lite reset needs two
``lite_clk`` edges, that is four ``core_clk`` cycles. If it overlaps a core reset,
its synchronizer holds the lite state in reset until two ``lite_clk`` edges after
the core restarts, so the two may be released in any order.

Modes and test
--------------

The modes are ``func`` and ``shift``. In shift, ``test_mode`` and ``scan_en``
are 1, ``core_clk`` runs at 200 MHz, the lite clock gate passes every edge, the
reset synchronizers are bypassed to inactive and the SRAM enables are held off.
Each slice has four scan chains. The engine has sixteen. Chain ``k`` runs from
a head flop near its ``scan_in`` pin through two chains of slice ``k/2`` and
then a segment of top flops. The top flops are cut into sixteen strips of equal
count from west to east, so that each segment lies near the column of its
slice. The lite flops end one chain, behind a lockup latch on ``core_clk``.
Clock gates, synchronizers and SRAMs are instantiated only through wrappers.

Floorplan
---------

The engine is a 2:1 rectangle, wider than tall. The slices stand in two rows of
four with a horizontal spine between the rows that holds the top logic. Slice
``s`` stands in column ``s/2``, even slices in the north row and odd slices in
the south row. North slices are placed R0 with their port edge facing south, and
south slices are placed MX, so that their port edge faces north.

.. list-table:: Outline (first estimate, before the first synthesis)
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - slice macros
     - 6 x 351.1 + 4 x 361.2 um2
     - 3,551 um2
   * - slice cells
     - 26,000 x 0.14 um2
     - about 3,640 um2
   * - slice area at 53%
     - (3,551 + 3,640) / 0.53
     - about 13,600 um2
   * - spine width
     - about 650 horizontal nets at its busiest (tile bus, frontier, merge
       links, credits), about 1,080 tracks on M4 and M6 over 30 um
     - 30 um
   * - slice outline
     - 2:1 needs 4W + 36 = 2(2H + 30), so the width is the height plus 6 um
     - 120 x 114 um
   * - engine outline
     - 4 x 120 + 3 x 12 by 2 x 114 + 30
     - 516 x 258 um

The first synthesis fixed these numbers (see Planned size). Channels between
slice columns are plain and at most 12 um wide, and hold no cells, because their
rows would get no taps. The centre channel carries the clock, the resets and the
AXI4-Lite signals from the south edge up to the spine. The clock divider, the
lite clock gate and both reset synchronizers sit in the spine at the top of the
centre channel.

Frontier and tile-load pins are on the west edge at the spine's height,
next-frontier pins on the east edge at the spine's height, and the AXI4-Lite,
clock, reset and test pins on the south edge.

Inside a slice the macros stand against the edges away from the port edge,
flush with them, since rows narrower than 14 um beside a macro get no taps.
Every macro's pin edge faces the slice interior. The four row-index macros stand
in a column against the west edge, placed MY so that their pins face east toward
the fetch logic. The six 256x32 macros stand in a row along the north edge,
column table at the west end and accumulators at the east end, each with a
routing-only pin channel of about 4 um on its pin side. The intersect and fetch
logic sit below the west group, and the masked-accumulate unit and the bitmaps
below the accumulators.

Slices route signals and power on M1 to M6, with their VDD and VSS pins as M6
straps. The top routes signals up to M7 and puts power on M7, M8 and M9. The M7
straps land on the slices' M6 pins.

Planned size
------------

The first estimate, made before any synthesis, was 26,000 cells a slice and
16,000 at the top, and the outline table above rests on it. ``LANES`` is set
within 3 to 6 to bring the first synthesized slice nearest that estimate. The
first slice synthesis (r01) gave 41,473 cells at ``LANES`` = 4 and 37,504 at
``LANES`` = 3, so ``LANES`` is 3 and we plan on about 37,500 cells a slice and
about 30,000 at the top. The function was neither cut nor padded to meet the
first estimate.

.. list-table:: Standard cells
   :header-rows: 1

   * - Level
     - First estimate
     - Plan
     - Synthesized (r10)
   * - slice
     - 26,000
     - 37,500
     - 37,549
   * - top, slices excluded
     - 16,000
     - 30,000
     - 30,006
   * - engine, eight slices and the top
     - 224,000
     - 330,000
     - 330,398

The synthesized counts are the flow's own (``make slice-synth`` and
``make engine-synth``), as written to ``reports/synth_cells.txt`` in each
level's build folder. At 53% they gave a slice outline of 132.354 x 126.360 um,
and with it an engine of 565.866 x 282.960 um, where the first estimate had
120 x 114 um and 516 x 258 um.

Cells by unit
~~~~~~~~~~~~~

The flow flattens each level in synthesis, so the counts by unit come from a
second synthesis of the same RTL with the hierarchy kept
(``scripts/unit_cells.sh``). It reads the flow's file lists and maps to the same
LVT and SLVT cells with the flow's Liberty, dont-use list, ABC script and clock
period, then counts the cells under every module instance.

.. list-table:: Slice, by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Share
   * - bank write FIFOs, four (``u_accumulate.g_bank[*].u_fifo``)
     - 9,698
     - 24.3%
   * - masked accumulate, bitmaps and drain (rest of ``u_accumulate``)
     - 11,752
     - 29.5%
   * - tile FIFO, 4 x 256 bits (``u_tile_load.u_fifo``)
     - 5,372
     - 13.5%
   * - tile-load control (rest of ``u_tile_load``)
     - 438
     - 1.1%
   * - fetch (``u_fetch``)
     - 5,167
     - 13.0%
   * - frontier FIFO (``u_frontier``)
     - 2,949
     - 7.4%
   * - sort-merge (``u_sort_merge``)
     - 2,736
     - 6.9%
   * - column intersect (``u_intersect``)
     - 1,007
     - 2.5%
   * - boundary registers, status and probes
     - 755
     - 1.9%
   * - total
     - 39,874
     - 100%

.. list-table:: Top, by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Share
   * - merge tree, four first-level nodes (``u_merge_tree.g_first[*]``)
     - 15,798
     - 50.2%
   * - merge tree, second level, root and tree logic
     - 3,416
     - 10.9%
   * - slice counters, eight (``g_slice[*].u_counters``)
     - 5,040
     - 16.0%
   * - spine column stages and return chains (``u_spine``)
     - 2,343
     - 7.4%
   * - AXI4-Lite registers (``u_control``)
     - 1,682
     - 5.3%
   * - tile-load ingress (``u_tile_load``)
     - 1,281
     - 4.1%
   * - next-frontier output (``u_nf_output``)
     - 927
     - 2.9%
   * - frontier ingress (``u_frontier``)
     - 922
     - 2.9%
   * - clocking, reset synchronizers and top glue
     - 42
     - 0.1%
   * - total
     - 31,451
     - 100%

The eight credit FIFOs of the first-level nodes hold 14,856 of the top's cells.
The shares are the figures to use, because the hierarchical totals lie above the
flat ones, by 6.2% at the slice (39,874 against 37,549) and by 4.8% at the top
(31,451 against 30,006). Both slice runs have 6,133 flops. At the top the flat
run has 30 fewer, because with the modules merged it removes the slice-number
bits that are constant in the second-level and root FIFOs (22 flops) and the
first-level FIFOs' write-ready flops, whose outputs are not used (8). The rest
is logic and buffers. With the hierarchy kept, nothing is shared or simplified
across a module boundary, and ABC maps each module alone with its outputs taken
as loaded ports, so 298 buffers in the slice and 2,441 in the top drive an
output port of their own module (the spine has 1,129 buffers for its 1,124
flops).

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
     - Derivation
   * - frontier and tile-load inputs
     - 380 ps
     - outside the block, at the mean clock arrival
   * - next-frontier output
     - 470 ps
     - outside the block
   * - AXI4-Lite
     - 850 ps
     - against the forwarded ``lite_clk_out`` at its pin
   * - slice ports
     - 566 ps outside, 377 ps inside
     - 60% and 40% of 943 ps. Every slice input is registered at the boundary
       and every output comes from a flop.
   * - static IR drop
     - 1.0% in a slice, 2.0% in the top grid
     - 3% in all, since the drops of the two levels add. Every SRAM macro is
       taken at 2.5 mW above the power of its own view.
   * - Vt
     - SLVT at most 35% of cells
     - LVT is the base library
   * - cells
     - about 37,500 per slice and 30,000 at the top
     - first synthesis at ``LANES`` = 3 (see Planned size)

Credit and FIFO depths
----------------------

.. list-table::
   :header-rows: 1

   * - Queue
     - Depth
     - Reason
   * - frontier FIFO and credits
     - 16
     - the credit loop to a column-3 slice is about 12 cycles, so 16 credits
       keep one beat a cycle
   * - tile FIFO and credits
     - 4
     - tile-load speed is not a target, and a column-table beat takes four
       cycles to write anyway
   * - bank write FIFOs
     - 8
     - at least ``LANES``, so a group whose products all fall in one bank can
       always be admitted
   * - next-frontier credits and first-level node FIFOs
     - 8
     - covers the credit loop between a slice and its first-level node

Tile-load time
~~~~~~~~~~~~~~

A column-table beat takes four writes at the table's single address, so a
column-table packet of 64 beats takes at least 256 cycles. Row-index beats are
written in one cycle each, and four credits over a credit loop of about 12
cycles to a column-3 slice limit them to about one beat in three cycles, about
384 cycles for 128 beats. A visited-bitmap packet takes a few cycles, and each
packet ends with a wait for the last credit, about 12 cycles. A whole tile for
eight slices therefore takes about 5,500 cycles (5.2 us at 1.06 GHz). This is an
estimate from the credit loop, not a measured figure.
