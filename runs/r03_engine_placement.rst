R03: engine placement
=====================

The engine top was synthesized with ``spmv_slice`` as a black box and placed on
the 2:1 floorplan (``make engine-place``, 4 threads). The slices are seen
through a LEF and Liberty abstract written from the placed slice, with a clock
tree built in the abstract session only, so every figure that crosses a slice
boundary is an estimate.

The first placement, at ``LANES`` = 4, missed setup by 216 ps:

.. code-block:: text

   nf_tready -> take -> u_nf_output.vertices[*]           -216 ps  32-bit increment
   nf_tready -> take -> u_nf_output.levels_completed[*]   -124 ps
   fr_tvalid -> accept -> u_frontier.levels_accepted[15]   -24 ps

Each counter hung a wide increment straight off a port handshake that arrives
380 or 470 ps into the cycle. The counters now take a registered copy of the
handshake and count one cycle later. Nothing else in the top failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - LANES = 4, first run
     - LANES = 3, counters registered
   * - worst setup slack, func, SS
     - -216 ps
     - +15.6 ps
   * - TNS
     - -3.1 ns
     - 0
   * - worst setup slack, shift
     -
     - +802.8 ps
   * - hold (ideal clock)
     -
     - +29.0 ps
   * - cells (placed, with taps)
     -
     - 32,689 (1,270 of them taps)
   * - SLVT share
     -
     - 8.1%
   * - outline (um)
     -
     - 565.9 x 283.0

The worst path is now ``u_nf_output.main_valid_q`` through its reset gate and
about eight repeaters to the ``nf_tvalid`` pin, because the reset gate sits
beside the synchronizers at the centre while the pin is on the east edge. The
static IR estimate of the top grid (OpenROAD, TT, 85 mW per slice) first read
3.7% with M7 straps every 10.8 um over the slices, because the analysis feeds
each slice's current in at the middle of each of its M6 straps. M7 every 2.7 um
over the slices brought it to 1.06% on VDD and 0.85% on VSS, against the top's
2.0% share. The early sign-off (lock, taps, sdc, constrained, exceptions) passed.

.. image:: spmv_engine_place_spine.png

A first placement on this floorplan had channels of 12.006, 11.970 and 12.006 um,
because ``place_macro`` snaps a block's pins onto the M3 tracks and the column
pitch was not on that grid. The columns now stand on a 0.108 um grid (two sites,
three M3 tracks), which gives three channels of 11.934 um, and
``scripts/check_engine_floorplan.py`` passes: outline 565.866 x 282.960 um
(1.9998:1), spine 30.24 um, 331 pins west, 67 east and 144 south. The figures in
the table are from this placement.
