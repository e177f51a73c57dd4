Macon-SPMV interface
====================

This note specifies what is seen at the ports and registers of ``spmv_engine``,
fully enough to verify the block from it. The engine expands one BFS level at a
time: the host streams a sorted frontier in on ``fr_``, the eight slices expand
it against the tile that was loaded over ``tl_``, and the engine streams the
sorted next frontier out on ``nf_``. Control and status sit behind an AXI4-Lite
slave on ``lite_clk``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 943 ps (1.06 GHz). Every stream port is synchronous to its rising edge.
   * - ``lite_clk_out``
     - out
     - ``core_clk`` divided by two inside the block (high for 471.5 ps of every
       1,886 ps). The AXI4-Lite master runs on it. It stops while the core is in
       reset. Because the divider has a synchronous reset, one more rising edge
       can come at one of the first two ``core_clk`` edges after ``core_rst_n``
       is asserted (the second only when the first has none).
   * - ``core_rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released through a
       two-stage synchronizer on ``core_clk``.
   * - ``lite_rst_n``
     - in
     - Register-file reset, active low, asserted asynchronously, released
       through a two-stage synchronizer on ``lite_clk``. It is the reset of the
       AXI4-Lite interface, so the master is held in it too.
   * - ``test_mode``, ``scan_en``
     - in
     - Both 0 in functional mode. Both 1 in scan shift.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - Sixteen scan chains. ``scan_out`` is tied to 0 in the RTL. In the netlist each
       port is driven by the last flop of its chain, so it toggles in functional
       mode and must be ignored outside shift.

Frontier input (``fr_``, AXI4-Stream, west edge)
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``fr_tvalid``, ``fr_tready``
     - 1, 1
     - Handshake. A beat transfers on a rising edge with both high.
   * - ``fr_tdata``
     - 64
     - Bits 31:0 vertex ID. Bits 63:32 are ignored, so a next frontier can be
       fed back unchanged.
   * - ``fr_tlast``
     - 1
     - High on the END beat only.

A level is a run of vertex IDs in strictly ascending order followed by exactly
one END beat (ID ``0xFFFF_FFFF``) with ``fr_tlast`` high. An empty frontier is
the END beat alone. The ID decides where a level ends: a beat with ``fr_tlast``
high and an ID below END, or an END beat with ``fr_tlast`` low, is processed by
its ID and sets ``ERROR.FR_LAST``. An ID that is not above the previous ID of the
same level sets ``ERROR.FR_ORDER``. That level then sends an ascending subset
of its next frontier with undefined parents and marks what it sends as visited,
and it still ends without a hang.

Each slice holds a 16-entry frontier FIFO. The top keeps one credit counter per
slice and forwards a beat only while all eight counters are nonzero, so
``fr_tready`` can fall when any slice is behind. At one beat a cycle, the credit
loop of the farthest slice is 12 cycles, so 16 credits keep the port at full
rate. Several levels may be in flight: beats of the next level are accepted
while the previous level drains, and wait in the slice FIFOs. A slice takes no
entry of a level until it has sent the level before, so ``fr_tready`` can stay
low until the previous level's END beat has been taken on ``nf_``. A sink must
never hold ``nf_tready`` low to wait for ``fr_tready``, and a host that feeds
the next frontier back buffers it whole.

Tile load input (``tl_``, AXI4-Stream, west edge)
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``tl_tvalid``, ``tl_tready``
     - 1, 1
     - Handshake.
   * - ``tl_tdata``
     - 256
     - Payload, formats below.
   * - ``tl_tlast``
     - 1
     - Last beat of a packet.
   * - ``tl_tdest``
     - 3
     - Target slice, 0 to 7.
   * - ``tl_tuser``
     - 2
     - Target memory: 0 column table, 1 row-index store, 2 visited bitmap,
       3 reserved.

A packet fills one memory of one slice from address 0 upward. ``tl_tdest`` and
``tl_tuser`` are taken from the packet's first beat, and later beats' values are
ignored.

.. list-table::
   :header-rows: 1

   * - ``tl_tuser``
     - Memory
     - Beats in a whole packet
     - Beat format
   * - 0
     - column table, 256 entries of 64 bits
     - 64
     - entry ``4b+k`` in bits ``64k+63:64k`` of beat ``b``
   * - 1
     - row-index store, 512 words of 64 bits
     - 128
     - word ``4b+m`` in bits ``64m+63:64m`` of beat ``b``
   * - 2
     - visited bitmap, 512 bits
     - 2
     - beat 0 holds rows 0 to 255 (row ``r`` in bit ``r``), beat 1 rows 256
       to 511

Column-table entry: column ID in bits 31:0 (ascending, END after the last valid
entry), row-index pointer in bits 42:32, count in bits 54:43 (1 to 2,048), zero
above. A table of 256 valid columns needs no END entry. Row-index word: four
16-bit local rows, row index ``i`` in word ``i/4``, field ``i mod 4`` (bits
``16f+15:16f``). Bits 15:9 of each field must be zero.

The column table and row-index store are loaded whole, or padded by the host. A
shorter packet writes only the beats that it carries and leaves the rest of the
memory as it was. Beats past the size of the memory are dropped and set
``ERROR.TL_LENGTH``. A packet with ``tl_tuser`` 3 is accepted and dropped whole,
and sets ``ERROR.TL_TARGET``. A visited-bitmap packet replaces the halves of
the visited bitmap that it carries and leaves its next bitmap as it was.

A matched column whose count is 0, or whose pointer plus count exceeds 2,048,
produces no product and sets ``ERROR.SLICE``.

Next-frontier output (``nf_``, AXI4-Stream, east edge)
------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``nf_tvalid``, ``nf_tready``
     - 1, 1
     - Handshake. ``nf_tvalid`` stays high until the beat is taken.
   * - ``nf_tdata``
     - 64
     - Bits 31:0 vertex ID, bits 63:32 parent. On the END beat, bits 31:0 are
       ``0xFFFF_FFFF`` and bits 63:32 are 0.
   * - ``nf_tlast``
     - 1
     - High on the END beat only.

For each level the engine sends every vertex of the tile that has an edge from
a frontier vertex and was not visited before the level, exactly once, in
strictly ascending ID order, then one END beat. The parent is the lowest
frontier vertex of the level with an edge to it. Local row ``r`` of slice ``s``
is vertex ``ROW_BASE + 8r + s``, where ``ROW_BASE`` is the engine's copy
described under the register map. Every vertex sent is marked visited, so a
later level never sends it again until the bitmaps are cleared or reloaded.

Next-frontier rate
~~~~~~~~~~~~~~~~~~

The merge tree passes one beat per cycle. Once the first beat of a level has
been offered, ``nf_tvalid`` stays high until the level's END beat has been
taken, so a sink that holds ``nf_tready`` high takes the rest of the level at
one beat per cycle. How long the first beat of a level takes depends on the
work in the slices, and no bound is given for it.

When bits 15:8 of ``STATUS`` read 0 in a read issued 12 or more ``core_clk``
cycles after the last frontier beat was accepted, every slice has passed all of
its beats, END beats included, to the merge tree. The 12 cycles cover the way
of a beat to the farthest slice and of its busy flag back to ``STATUS``. Those
beats then leave without a gap, also across the boundaries between levels.
After a stall, a beat is taken at the first rising edge of ``core_clk`` with
``nf_tready`` high, and at every edge after it while ``nf_tready`` stays high,
until the last of those END beats has been taken.

Port rules across interfaces
----------------------------

* While a level is in progress, ``tl_tready`` is low. A level is in progress
  from the acceptance of its first frontier beat until its END beat has left
  ``nf_``.
* While a tile packet is in progress, ``fr_tready`` is low. A packet is in
  progress from the acceptance of its first beat until its last beat has been
  written in the target slice and that slice's column prefetch is refilled. Then
  both ports may accept again.
* While the engine is idle, at most one of ``fr_tready`` and ``tl_tready`` is
  high in any cycle, and the two take turns each cycle whether or not the other
  port has a beat, so a frontier beat and the first beat of a tile packet never
  transfer together. The port that transfers first wins and holds the other off
  as stated above. A packet with ``tl_tuser`` 3 counts as a packet in progress.
  The turns start within three cycles after a level or packet ends.
* No port accepts a transfer while the logic behind it is in reset. ``fr_tready``,
  ``tl_tready`` and ``nf_tvalid`` fall as soon as ``core_rst_n`` is asserted,
  without waiting for a clock edge, and stay low after its release until every
  slice has left reset, which is 8 ``core_clk`` edges after the release. The
  AXI4-Lite ready and valid outputs fall as soon as ``lite_rst_n`` is asserted,
  and stay low until the second ``lite_clk_out`` edge after its release. A core
  reset alone leaves them as they are. Both sides then see the same outputs at
  the extra ``lite_clk_out`` edge, and no other edge comes until the core
  restarts.

AXI4-Lite slave (``axil_``, south edge, on ``lite_clk_out``)
------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Channel
     - Ports
   * - write address
     - ``axil_awvalid``, ``axil_awready``, ``axil_awaddr[11:0]``
   * - write data
     - ``axil_wvalid``, ``axil_wready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``
   * - write response
     - ``axil_bvalid``, ``axil_bready``, ``axil_bresp[1:0]``
   * - read address
     - ``axil_arvalid``, ``axil_arready``, ``axil_araddr[11:0]``
   * - read data
     - ``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]``, ``axil_rresp[1:0]``

The slave takes one write and one read at a time. AW and W may arrive in either
order or together, and the response follows once both have arrived. A read and a
write may be in progress together. A read whose AR is taken at or before the
edge at which the later of a write's AW and W is taken returns the value from
before that write, and a later read the value after it. Address bits 1:0 are
ignored. A write with any ``axil_wstrb`` bit low is refused with SLVERR and
changes nothing. Reads of unmapped addresses return 0 with SLVERR, and writes to
unmapped or read-only addresses are refused with SLVERR.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Description
   * - 0x000
     - ``ID``
     - RO
     - ``0x5350_4D56``
   * - 0x004
     - ``CONFIG``
     - RO
     - Bits 3:0 ``LANES`` (sort-merge lanes per slice), bits 7:4 the number of
       slices (8).
   * - 0x008
     - ``CONTROL``
     - WO
     - Bit 0 ``CLEAR``: writing 1 clears the visited and next bitmaps of every
       slice. Bits 31:1 are ignored. Reads return 0.
   * - 0x00C
     - ``ROW_BASE``
     - RW
     - Bits 31:12 of the vertex ID of local row 0 of slice 0. Bits 11:0 read as 0
       and must be written as 0. At most ``0xFFFF_E000``.
   * - 0x010
     - ``STATUS``
     - RO
     - Bit 0 ``BUSY`` (a level in progress), bit 1 ``LOADING`` (a tile packet in
       progress), bits 15:8 the busy flag of each slice. Bit ``8 + s`` is set
       while slice ``s`` holds a frontier entry, a level whose END beat it has
       not yet sent to the merge tree, or a tile beat not yet written.
   * - 0x014
     - ``ERROR``
     - RW1C
     - Sticky flags: bit 0 ``FR_ORDER``, bit 1 ``FR_LAST``, bit 2 ``TL_TARGET``,
       bit 3 ``TL_LENGTH``, bit 4 ``SLICE``. Writing 1 clears a flag. A flag set
       by an event in the same cycle as its clear stays set.
   * - 0x018
     - ``LEVELS``
     - RO
     - Bits 15:0 levels accepted (END beats taken on ``fr_``), bits 31:16 levels
       completed (END beats sent on ``nf_``). Both wrap.
   * - 0x01C
     - ``VERTICES``
     - RO
     - Next-frontier vertices sent, END beats not counted. Wraps.
   * - 0x020
     - ``FIRST_CYCLES``
     - RO
     - Bits ``4s+3:4s``: for slice ``s``, the cycles from the first frontier
       entry of the latest level in the slice input register (cycle 0) to the
       cycle in which that level's first group entered the sort network, 15 at
       most. 0 until the level's first group has entered.
   * - 0x100 + 0x10s
     - ``PRODUCTS[s]``
     - RO
     - Partial products that have entered the sort network of slice ``s``.
       Wraps.
   * - 0x104 + 0x10s
     - ``SPAN[s]``
     - RO
     - Sum over levels of the cycles from the first to the last cycle in which
       a group entered the sort network of slice ``s``, both included. Wraps.

A read returns the registers at the ``lite_clk_out`` edge after its AR
handshake. Counters and flags follow their events within 8 ``core_clk`` cycles:
``LEVELS`` and ``VERTICES`` the handshake on ``fr_`` or ``nf_``, ``TL_TARGET``
and ``TL_LENGTH`` the tile beat, ``FR_ORDER`` and ``FR_LAST`` the beat's passing
from the ingress register to the slices, which can wait for frontier credits,
and ``SLICE`` the slice's match. ``FR_ORDER``, ``FR_LAST`` and ``SLICE`` are set
before the level's END beat has left ``nf_``.

The lane rate of slice ``s`` over a level is the change in ``PRODUCTS[s]``
divided by ``LANES`` times the change in ``SPAN[s]``.

Writes while busy
~~~~~~~~~~~~~~~~~

A ``CONTROL`` or ``ROW_BASE`` write is decided at the ``lite_clk_out`` edge
after both its AW and W have been taken, the edge at which ``axil_bvalid``
rises. It is refused with SLVERR and changes nothing if a level or packet is in
progress at that edge (a level whose END beat leaves ``nf_`` at that edge still
counts), and takes effect before every beat accepted at a later ``core_clk``
edge. A ``ROW_BASE`` write of a value
above ``0xFFFF_E000``, or with any of bits 11:0 set, is refused with SLVERR,
because a row ID could otherwise equal END.

The engine takes its own copy of ``ROW_BASE`` when it goes from idle to busy,
that is, when the first frontier beat is accepted while no level is in
progress. It uses that copy for every level accepted before it is idle again,
so levels that overlap share one base. A first beat accepted at the edge at
which the last END beat of a busy period leaves ``nf_`` joins that period and
its copy. A ``ROW_BASE`` write that is decided at the ``core_clk`` edge at which
that first beat is accepted is accepted with OKAY, and the level uses the value
from before the write. A ``CLEAR`` that is decided at the ``core_clk`` edge at
which a level's first beat is accepted takes effect before that level. A
``CLEAR`` that is decided at the ``core_clk`` edge at which the first beat of a
tile packet is accepted takes effect before the packet, so a visited bitmap
loaded by that packet is kept.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Minimum length
   * - ``core_rst_n`` alone
     - Every slice (frontier and tile FIFOs, pipelines, bitmaps, drain), the
       spine, the merge tree, the credits, the engine's copy of ``ROW_BASE``,
       ``STATUS``, ``LEVELS``, ``VERTICES``, ``FIRST_CYCLES``, ``PRODUCTS`` and
       ``SPAN``. Any level or tile packet in progress is lost.
     - ``ROW_BASE``, ``ERROR`` and any AXI4-Lite transfer in progress, which
       continues once ``lite_clk_out`` runs again. Memory contents are kept but
       must be reloaded before use.
     - 8 cycles of ``core_clk``
   * - ``lite_rst_n`` alone
     - ``ROW_BASE`` (to 0), ``ERROR`` and the AXI4-Lite slave state.
     - Everything in the core, including the copy of ``ROW_BASE`` that the
       levels in progress use.
     - 4 cycles of ``core_clk`` (2 of ``lite_clk_out``)
   * - Both
     - All of the above.
     -
     - 8 cycles of ``core_clk``, in any order of release

After ``core_rst_n`` is released, the core synchronizer holds reset for two
more ``core_clk`` edges, and the top's reset pipeline takes it to the slices.
The stream ports stay closed until the last slice has left reset. ``lite_clk_out``
stops while the core is in reset, so a lite reset that overlaps a core reset
takes effect on the first two ``lite_clk_out`` edges after the core restarts,
and the AXI4-Lite ports stay closed until then.
