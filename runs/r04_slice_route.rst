R04: slice routed to GDS
========================

The slice went from its placement through scan stitching, the clock tree,
global and detailed routing, fill and GDS (``make slice-route slice-gds``, 8
threads). Two detailed routes failed before the one recorded here, and both
causes were in the floorplan.

The first stopped with ``DRT-0255`` on 21 SRAM pins. The fakeram pins are 24 nm
M4 squares, and the 0.27 um row steps of the outline had put every one of the
992 macro signal pins half an M4 pitch off the M4 tracks. The floorplan now
moves each macro down onto a position where its pins lie on the tracks (0 of
992 off after), by at most one M4 pitch, so the macros still count as flush.

The second converged to three M4 spacing markers, each at ``rd_out[0]`` of a
row-index macro. That pin lies 48 nm above the macro's lower edge, too close
to the obstruction of a macro abutting below it, so the stacked row-index
macros now stand 0.96 um apart. A third run stopped at fill, which had only
LVT fill cells, so the route stage now saves its database before fill.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells (no fill or taps)
     - 38,802
   * - utilization (cells, taps and SRAMs over the core)
     - 54.6%
   * - global route overflow
     - 0
   * - detailed route markers
     - 0 (13,623 after the first iteration)
   * - hold buffers
     - 1,918 after the tree, 640 more after global route
   * - insertion at SS, port to flop
     - 183 to 249 ps (budget 250 ps)
   * - skew at SS / TT / FF
     - 66 / 59 / 55 ps

Extracted timing, one corner a session, functional mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold WNS
   * - SS
     - +26.1 ps
     - +27.1 ps
   * - TT
     - +143.3 ps
     - +14.0 ps
   * - FF
     - +193.6 ps
     - +1.4 ps

Hold at FF has only 1.4 ps of margin, and flat timing at the engine can read a
few picoseconds worse, so the slice's hold margin is to be raised before the
engine is closed. The RTL of this layout predates the fix of the drain's
segment-clear mask, so the slice is to be rebuilt before its sign-off run. The
insertion figure includes about 45 ps of the modelled port
driver. A whole ``signoff run`` of this database was started but did not finish, so
no sign-off figure is quoted here.

.. image:: spmv_slice_final.png
