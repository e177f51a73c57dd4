Design review
=============

The plan was reviewed twice before design work, each time from the
requirements and the plan alone. Every finding was worked through as a
concrete case. The first table lists the findings of the first review and the
second table the cases of the second review. The test or run named in the last
column covers the case in this repository. Bench runs are named by their
plusargs in ``design.json`` (for example ``test=review_levels``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 25 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A full column table of 256 entries has no END. A frontier {2000, END}
       with 2000 above the last column leaves an 8-bit index stuck or wrapping,
       the END is never consumed and the engine deadlocks.
     - serious
     - 9-bit table index, index 256 reads as END
     - ``test=review_levels`` (full table, frontier past the last column)
   * - R2
     - The frontier END meets the table END at every level end. Counted as a
       match, a padded all-ones entry gives count 4,095 and parent END and
       visits rows falsely.
     - serious
     - END on the frontier side ends the intersect with no match
     - every bench run checks that no beat carries parent END;
       ``test=review_levels`` pads a table with all ones
   * - R3
     - At LANES = 5, a group of rows {0, 4, 8, 12, 16} that are all new needs
       five places in bank 0, and a 4-deep FIFO never admits it.
     - serious
     - 8-deep bank FIFOs, admission by per-bank counts
     - ``test=review_levels`` (a group whose products all fall in one bank)
   * - R4
     - The lane-rate claim ignores the bank write limit. New rows {0, 4, 8,
       12} give one group every four cycles.
     - serious
     - the rate is claimed for levels whose survivors stay within the banks'
       write rate, and a second figure is kept for a level of new rows
     - ``test=workload`` prints ``lane_rate`` and ``lane_rate_new_rows``
   * - R5
     - Eight frontier credits cover only an unregistered return. The loop to a
       column-3 slice is 12 cycles, so 8 credits give a rate of 0.67.
     - serious
     - 16-entry frontier FIFO and 16 credits, return registered per column
     - ``test=workload`` checks that ``fr_tready`` stays high through the
       saturated window
   * - R6
     - ``CONTROL.CLEAR`` or a ``ROW_BASE`` write in the middle of a level lets a
       later, higher parent overwrite a row, or breaks the ascending order of
       the drain.
     - serious
     - the engine copies ``ROW_BASE`` when it goes busy, writes while busy are
       refused with SLVERR, a lite reset keeps the copy
     - ``test=review_control`` (writes during a level, lite reset during a
       drain)
   * - R7
     - A registered ready stays high until the first clock edge of a reset, so
       the DMA retires a beat that the reset then loses.
     - serious
     - ready and valid outputs gated by the asynchronously asserted reset
       synchronizer output
     - ``test=review_resets`` and ``test=resets`` (each reset with a beat
       offered on every port, and an access in the first cycle after it)
   * - R8
     - With ``ROW_BASE`` at ``0xFFFF_F000``, row 511 of slice 7 is
       ``0xFFFF_FFFF``, an END beat without ``tlast``.
     - minor
     - ``ROW_BASE`` at most ``0xFFFF_E000``, higher writes refused
     - ``test=review_control``
   * - R9
     - At LANES = 4, sixteen adjacent columns of one row each give one product
       a cycle, a rate of 0.25.
     - minor
     - the rate is claimed for matched columns of at least LANES rows
     - ``test=workload``
   * - R10
     - Slices of 117 um square give an outline of 504 x 264 um, 1.91:1.
     - serious
     - slice width is its height plus 6 um, so the engine is 2:1
     - the CI floorplan check (``scripts/check_floorplan.py``)
   * - R11
     - Macros flush with the west edge with their pins facing west have no
       access channel.
     - serious
     - every macro's pin edge faces the slice interior, the west column is
       placed MY
     - the CI floorplan check; the placed layout picture in ``runs/``
   * - R12
     - The clock divider, gate and synchronizers in a 12 um channel get no
       taps.
     - minor
     - these cells sit in the spine, channels hold no cells
     - ``signoff`` placement check (taps) at both levels
   * - R13
     - The locked cell counts are twice the estimates, so a 78,000-cell slice
       would pass the size check.
     - none
     - no change. The count is a ceiling against synthesis blow-up, and the
       size is held by the LANES rule and the 53% start.
     - first synthesis counts in ``runs/r01_first_synthesis.rst``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 25 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - The last group of a level holds row 5 in the previous-group registers.
       After a bitmap clear or a new tile, the next level's first group
       carries row 5 again and the stale copy drops it.
     - serious
     - the previous-group registers are cleared when END passes and on reset
     - ``test=review_levels`` (the last row repeated first after a clear and
       after a bitmap load)
   * - R15
     - A frontier beat accepted in the middle of a tile load starts a level on
       a half-loaded column table.
     - serious
     - ``fr_tready`` is low from a packet's first beat until its last beat is
       written and the prefetch refilled; while idle the two ports take turns
     - ``test=review_levels`` (frontier offered during a load, and both
       offered together); every run checks that the two readies are never
       high together
   * - R16
     - The top-level IR check would see the slices without their SRAM load.
     - serious
     - none needed in the design. The top's drop check counts each slice copy
       at the power of the slice's own whole run, which includes 2.5 mW per
       SRAM, and the levels check fails the top unless that run passed.
     - whole ``signoff`` run of ``spmv_engine`` (r13: ``ir`` passed, drop
       0.87% on VDD and 0.71% on VSS against 2.0%)
   * - R17
     - A merge node refuses beat B while the slice, which sees ``nf_ready`` a
       cycle late, counts B as taken, and the vertex is lost.
     - serious
     - ``nf_ready`` replaced by an ``nf_credit`` return, 8 credits, 8-entry
       first-level FIFOs
     - ``test=review_levels`` (random ``nf_tready`` stalls) and the two
       ``test=random`` runs; every vertex is checked against the model
   * - R18
     - After a core reset the ports open while the column-0 slices are still
       in reset, and the first beat is lost there.
     - serious
     - ``fr_tready`` and ``tl_tready`` stay low for 8 edges after the release,
       until the last slice has left reset, and the credits hold until then
     - ``test=review_resets`` (the first beat after each reset is processed
       by every slice)
   * - R19
     - A lite reset during two overlapping levels could change the base of
       vertices still being sent.
     - serious
     - the copy is taken when the engine goes from idle to busy and serves
       every level accepted until it is idle again
     - ``test=review_control`` (lite reset with two levels in flight)

Each serious case above was also checked against a fault planted in a scratch
copy of the RTL, and the run named in the table failed on it. Three plants
passed every run, because their effect cannot be seen at the engine's ports: a
load that ends without waiting for the slice's busy flag, a load that ends when
the last beat leaves the top, and stream ports that open three cycles early.
In each case the per-column pipeline still delivers the first frontier beat
after the table write or the slice's reset, so no port shows a difference.
