R05: first mutant runs
======================

The first ``signoff run signoff/spmv_engine.toml --only lock,design,bench,mutants``
passed lock, design and bench, then stopped before any mutant:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 252 s
           error run: with no mutant on, run test=workload of spmv_engine_tb does not
           pass on the RTL as Yosys reads it: BENCH FAIL, after: FAIL at cycle 2008
           (1893073): vertex 00400238 does not ascend after 00400238

The bench passed on the RTL itself, so the two readings of the RTL differed.
Substituting the Yosys-read version of one module at a time into the RTL bench
narrowed it to ``slice_accumulate``. There the mask that clears a drained
segment of the next bitmap was a variable part-select write,
``segment_clear[{lowest_segment, 6'd0} +: 64] = '1``. Yosys emits it as a
part-select of a 64-bit constant at a negative offset, which Verilator reads
as zero for segments 1 to 7. The segment was then never cleared and its rows
were sent again for ever (row 71 is segment 1). Yosys's own evaluation, after
``proc`` and after ``synth``, and Icarus on the emitted Verilog gave the right
mask, so the synthesized netlist was most likely correct. The mask is now
decoded per segment with constant part-selects, and a differential run of both
readings over 40 levels with three seeds shows no mismatch.

The second run judged the mutants:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 710 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

The control-logic draw passed with 17 of 20. The seven survivors of the full
draw are listed in ``signoff/pending`` and each needs a better test. Coverage
was not run.
