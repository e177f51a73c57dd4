R17: frontier IDs with bit 30 set
=================================

The slice configuration's mutant draw has left three survivors since r10, and
the release runs (r16) listed them again:

.. code-block:: text

   survivor 4 (all): rtl/slice/slice_frontier_fifo.sv:54: u_frontier.head_id[30] stuck at 0
   survivor 10 (all): rtl/common/sram_128x64.sv:17: u_fetch.gen_bank[2].u_row_index.wdata[60] inverted at pin wd_in
   survivor 107 (control): rtl/common/sram_256x32.sv:15: '~test_mode' stuck at 1, in the logic of u_accumulate.g_bank[3].u_bank.macro_enable

Mutant 4
--------

No case sent a level whose frontier IDs and the tile's column IDs both had bit
30 set, so a slice that lost that bit of its frontier head still matched every
column of the cases. Column and frontier IDs are full 32-bit values in the
interface note, so ``review_levels`` now ends with one more tile and two
levels. Each slice's table holds seven IDs with bit 30 set (three of them with
bit 31 set too, below END) and, for each, a twin with bit 30 clear. The first
level sends the seven IDs, and after a ``CLEAR`` the second sends their twins.
A slice that drops bit 30 matches the twin and sends the wrong rows and
parents. The model (``model/gen_cases.py``) gives the expected results, and
``tests/cases/review_levels`` is regenerated from it. The RTL is unchanged.

.. code-block:: text

   signoff run signoff/spmv_slice.toml --only lock,design,bench,coverage,mutants -j 6
   mutants: all 29 of 30 (96.7%), control 19 of 20 (95%)
   4,all,caught,test=review_levels,...u_frontier.head_id[30] stuck at 0
   FAIL at cycle 15851 ...: level 21 beat 0: got 3fffffff0123404d, expected 7fffffff01234034

   signoff run signoff/spmv_engine.toml --only lock,design,bench,coverage -j 6
   PASS on every group

The runs were made in a separate clone with this change, 6 min 26 s and
3 min 23 s. Every bench run passed, coverage stayed at 543 of 543 lines and 228
of 228 branches, and the recorded figures (``bench_cycles`` 9,339 and the
rates) did not move, because the workload case is unchanged. ``review_levels``
now takes 16,871 cycles instead of 15,581. A copy of the RTL with
``head_id[30]`` forced to 0 failed the new case at the same beat and passed the
old one. The engine's mutant draw, gate-level simulation and the other checks
were not run for this change.

Mutants 10 and 107
------------------

Neither can be seen at the ports of a design that is used as the interface note
specifies.

* Mutant 10 flips bit 60 of a row-index write, which is bit 12 of field 3. Bits
  15:9 of every field must be zero, and the fetch reads only bits 8:0 of each
  field, so the flipped bit is stored and never read.
* Mutant 107 removes ``test_mode`` from an accumulator SRAM enable. In
  functional mode ``test_mode`` is 0, so the enable is unchanged. During scan
  shift the enable can follow the shifted state and clock the array, but its
  read data reaches only functional D inputs, which shift does not capture, and
  the memories must be reloaded after the reset that follows a shift. The
  bench's shift starts from an idle slice, where the enable is low. Only
  ``test_mode`` rising while a level drains would show the mutant, and the
  interface note gives no result for that. The
  property (scan shift never clocks an array) belongs to a gate-level shift
  check that watches the SRAM enables, which the project does not have.

Release 1.0 (``3f0c2d9``) predates this test. Its design and layout are
unchanged by it.
