ECO 1: testbench of the rounded dose class
==========================================

ECO 1 sends the dose class as the new dose rounded to the nearest class and
held at 255 (Paihia-PEC specification, section "Arithmetic"), where release
1.2 truncates it. The RTL and model changes stand as patches in ``eco/eco1``.
``make eco1-src`` applies them to a copy of the release sources in
``build/eco1/src``, regenerates the twelve release cases there from the
patched model, and writes the ECO case ``edges_eco1``. Release 1.2's RTL,
testbench and cases are not changed.

The sign-off command allows twelve bench runs, and release 1.2 already has
twelve. A thirteenth run fails the design check (``fail bench/runs: 13 runs
(at most 12)``, run ``build/eco1/design_13_runs``). The ECO tiles therefore
follow the tiles of the edges run in the case ``edges_eco1``, which stands in
for ``edges`` in ``eco/eco1/design.json``. The edges tiles are generated from
their own seed and are the same as in the regenerated ``edges`` case.

ECO tiles
---------

The ECO tiles set the new dose through the registers. With both weights and
FORWARD at 0 the exposure is 0, so every shot gets DOSE_MAX. DOSE_MAX then
steps through 0, every 2^k - 1 up to 511 (the rounding carries into each bit
of the class), 510 - 2^(k + 1) for k = 0 to 7 (each clears one bit of the
all-ones test that holds the class at 255), 170, 341, 509 and 510. With
target 0 every shot is held at DOSE_MIN, which steps through 1, 2, 129, 255,
256, 509, 510 and 511. A core reset and a tile on the reset values give 511
from DOSE_MAX at its reset value. Each DOSE_MAX tile also has one shot out of
row order and one outside the columns. An empty tile and two 32 x 8 tiles on
the workload coefficients (DOSE_MIN 33, once at the median exposure as target
and once at twice that) follow.

The generator checks every word of ``expected.txt`` against the rule and
counts each target. On the patched model it printed::

    edges_eco1  tiles  46  words    727  commands   1071  about   41203 cycles   0.25 s  ok
      odd new                            272
      new 0                               43
      new 1                                7
      new 510                              7
      new 511                            104
      new at DOSE_MIN above 0            108
      excluded shot                       47
      empty tile                           1
      class changed from release 1.2     168
    edges_eco1: 0 words against the ECO 1 rule, 0 targets missing, passed

On the release model (``--src`` at the repository root) it failed with exit
code 1, as it must: ``edges_eco1: 168 words against the ECO 1 rule, 1 targets
missing, failed``.

Runs
----

Every sign-off run below used ``-j 4`` and a configuration that is
``signoff/pec_engine.toml`` with the ECO design file, its extra bench taking
``edges_eco1`` from the copy.

==================================== ================================ ============================================
run (output folder)                  what was run                     result
==================================== ================================ ============================================
``build/eco1/bench_check``           patched bench on patched RTL,    SIGNOFF PARTIAL, lock, design, bench,
                                     lock, design, bench, coverage,   coverage and mutants pass. Lines 100%
                                     mutants                          (1,242), branches 99.4% (538 of 541),
                                                                      mutants 30 of 30 and 20 of 20.
                                                                      Simulation 9.6 s, ``edges_eco1`` 0.54 s
``/tmp/eco1ci/ci/eco1_bench``        ``make ci-eco1                   patched model tests 52 passed. SIGNOFF
                                     BUILD=/tmp/eco1ci THREADS=4``    PARTIAL with the same figures, simulation
                                     from an empty build folder       9.5 s, 9 min 39 s in all
``build/eco1/cross_eco1_bench_``     patched bench on release 1.2's   bench fails, 0 of 12 runs pass
``release_rtl``                      RTL
``build/eco1/cross_release_bench_``  release 1.2's bench on the       bench fails, 0 of 12 runs pass
``eco1_rtl``                         patched RTL
``build/eco1/design_13_runs``        the twelve release runs plus     design fails on ``bench/runs``
                                     ``edges_eco1``
==================================== ================================ ============================================

In both cross runs every first error is on the class field alone. The
sequence number, flags and upper bits agree, and each class is off by one::

    cross_eco1_bench_release_rtl, edges_eco1:
    ERROR at cycle 5566 (5565.600 ns): output word 0 (expected.txt line 2) mismatch: expected 000b2000
      (seq 0, class b2, last 0, error 0, empty 0, upper 000), got 000b1000 (seq 0, class b1, ...)
    cross_release_bench_eco1_rtl, workload:
    ERROR at cycle 25089 (25088.600 ns): output word 1 (expected.txt line 3) mismatch: expected 000a0001
      (seq 1, class a0, last 0, error 0, empty 0, upper 000), got 000a1001 (seq 1, class a1, ...)

The tile figures are unchanged by the ECO: ``bench_tile_cycles`` 26,499,
``bench_straddled_tile_cycles`` and ``bench_class_edge_tile_cycles`` 26,496
(run ``build/eco1/bench_check``).

Mutants of the new logic
------------------------

The sign-off command drew no mutant from the new ``shot_class`` line in either
run, so the line was mutated by hand in a scratch copy
(``build/eco1/mutants``), one mutant a run, selected at run time. Each was run
on ``edges_eco1`` and on the ECO tiles alone. All 15 were caught by both, and
the unmutated copy passed both.

=== ================================================ ====================
#   mutant                                           caught by ECO tiles
=== ================================================ ====================
1   saturation test inverted                         yes
2   saturation test stuck at 0                       yes
3   saturation test stuck at 1                       yes
4   held value bit 0 inverted                        yes
5   held value bit 7 inverted                        yes
6   rounding bit stuck at 0 (release 1.2 rule)       yes
7   rounding bit stuck at 1                          yes
8   rounding bit inverted                            yes
9   class bit 0 inverted                             yes
10  class bit 7 stuck at 0                           yes
11  class bit 4 stuck at 1                           yes
12  carry stopped at bit 3                           yes
13  saturation test without new[1]                   yes
14  saturation test with new[6] stuck at 1           yes
15  rounding bit taken from new[1]                   yes
=== ================================================ ====================

Checks of the rules
-------------------

A patch whose hunks land 12 lines off (``Hunk #1 succeeded at 842 (offset 12
lines)``) and one with a changed context line (``Hunk #1 FAILED at 842``) both
stop ``make eco1-src``. After ``touch`` on the patches and the generator,
``make eco1-src`` had nothing to do. The release model tests in the
repository still pass (52 passed), and ``tests/cases`` is unchanged.

Not run
-------

Gate-level runs and every layout check of the ECO were not part of these
runs. The dose updater unit testbench (``tests/unit/updater``) still builds
its expected words with the release rule, so in the patched copy it fails
(``handoff word 0001c000, expected 0001b000``). No make target runs it, and no
patch for it is in ``eco/eco1``.
