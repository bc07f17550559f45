.. ============================================================================
.. bench_first.rst: first bench, coverage and mutant runs on the full RTL
.. ============================================================================

=====================================================
Run Record: Bench, Coverage and Mutants on the RTL
=====================================================

1 Runs
======

The twelve bench runs of design.json were run on the full-size RTL (M = 6)
by ``signoff run signoff/tdmr_det.toml --only design,bench`` and then
``--only coverage,mutants``. Every LLR beat is compared with the reference
model by its lane and tag.

2 Results
=========

The figures of the last runs are listed below.

===============================  ===================  =======================
Figure                           Value                Bar
===============================  ===================  =======================
Bench runs passing               12 of 12 (29 s)      all, under 40 s
bench_pairs_per_kcycle           1,750                at least 1,750
Lines covered                    99.4%                90%
Branches covered                 99.4%                90%
Mutants caught, all modules      28 of 30 (93.3%)     85%
Mutants caught, control logic    19 of 20 (95%)       70%
===============================  ===================  =======================

The first mutant run, before the bench gained noisy sectors over random
zones and long output drops in its gap runs, caught 25 of 30 and missed the
bar. Its survivors were a saturation bit of the error magnitude, a carry of
the metric adder, a parent bit of ECS slot 4, a history margin bit of slot 5,
the table's chip enable, the traceback's pending-free count and the
splitter's drain counter.

3 Survivors
===========

Three mutants still survive in the default draw. Each was given a further
test, and none of the tests told the mutant from the design:

- The history row bit 100 (the top bit of survivor 5's track-b margin)
  stuck at 1 on its way into a lane 0 history macro. Traceback starts each
  job at slot 0 or at the trace field of slot 0, both group bests. A
  survivor in slot 4 or 5 always has a group best with the same last pair
  and a lower slot number, whose extensions beat its own at every later
  step, so no traced path passes through slots 4 and 5 and their record
  fields are never read. An instrumented copy of the model confirmed this
  over 118,720 traced reads. The bit is not visible at the ports.
- The predictor table's chip enable stuck at 1. It adds reads and changes no
  stored row, and every table read is registered beside the macro in the
  cycle after it, with commands serialized by busy. Port traces of all
  twelve runs, and of a scratch sweep of resets across 100 commands and 40
  zone loads, were equal to the design's.
- The traceback's count of pending chunk frees (lane 0, thread 0). Output
  drops of 2,500 to 3,000 cycles at peak input did not tell it from the
  design, because it touches only the count's reset. The mutation forces the
  enable of the count's update to 1, so the update also runs while det_rst
  is high and replaces the reset value.

Traceback pops a job only from a valid read candidate, and that register is
cleared in the first reset cycle. From the second reset cycle on nothing adds
to the 3-bit count, so it falls by one per cycle from at most 7 and stands
at 0 after eight reset cycles, from any start state. The specification's
minimum det_rst_n low time of 8 det_clk cycles therefore hides the mutant at
every port. chunk_free and idle are reset beside the count and show nothing
while the reset lasts. In traffic the count never exceeded 2 in the twelve
runs.

A scratch copy of the bench was built on the mutant netlist of the first
whole sign-off run. It hashed every output in every det_clk cycle and traced
the count through each reset. Its results are listed below.

=================================================  ==================  ==========================
Stimulus                                           Without the mutant  With the mutant
=================================================  ==================  ==========================
Twelve bench runs (resets of 8 cycles or more)     12 pass             12 pass, port hashes equal
det_rst_n low 1 cycle, just before a chunk free    pass                pass
det_rst_n low 1 cycle, on a chunk free             pass                hang, 448 beats missing
det_rst_n low 1 cycle, just after a chunk free     pass                pass
det_rst_n low 2, 3, 4, 5 or 8 cycles, 15 offsets   not run             75 pass
=================================================  ==================  ==========================

The one-cycle reset on the cycle of a free left the count at 1. The spurious
free wrapped the sequencer's lag count of context 0 to 7, and the context's
next block never started. That stimulus is shorter than the specification
allows, so no bench run uses it, and the mutant is taken as equivalent at
the ports under the stated reset length.

4 Not Run
=========

Gate-level simulation of the final netlist and the bench on routed
parasitics were not run here. ``signoff --only size,equiv,rtl,gatesim`` on
the placed database passed: 74,958 synthesized cells, equivalence in 6 of 6
items (scan compared with scan_en = 0), the comparison with the RTL in 7 of
7 items (346 of 32,116 compare points, all in the predictor products, rest
on 20,000 random cycles instead of a proof), and all 24 gate-level runs.
