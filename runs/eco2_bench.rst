ECO 2: testbench of STATUS.waiting
==================================

ECO 2 adds STATUS bit 1, ``waiting`` (Paihia-PEC interface, section "Register
port", and the Paihia-PEC specification, section "Registers"). The RTL, model
and bench changes stand as patches in ``eco/eco2``. ``make eco2-src`` applies
them to a copy of the sources in ``build/eco2/src`` with no offset or fuzz,
regenerates the twelve release cases there from the patched model, and writes
the ECO case ``status_eco2``. The regenerated release cases are identical to
the ones in the repository, and the repository's testbench and cases are not
changed (``signoff lock``: ``LOCK PASS``, 0 of 32 locked files changed).

The sign-off command allows twelve bench runs and the release has twelve. The
patched bench therefore reads a second case after the first (``+then=NAME``),
and the hold run becomes ``+test=hold +then=status_eco2``. Every held case
keeps its run and its stimulus. The second case starts with a core reset, so
it does not depend on where the hold case leaves the engine.

The ECO case
------------

A header that waits for a bank with CONTROL.hold clear can only be seen while
both tiles ahead of it stay in flight. The case stalls the output for 5,000
cycles before it sends two tiles of 24 shots and the third header. The
patched model gives bit 1 for that header only after such a stall, and only
for tiles of at least 16 words, which the result queue and the output words
cannot absorb. A header inside an open tile is at the head for a single cycle
before it is dropped, so the case sends 300 of them with hold set, and a new
bench command (``pass``) lets the STATUS read start while they stream. The
model accepts a passed read of STATUS only when no tile opens or closes in the
passed words.

Every STATUS read compares both bits. The generator checks each read against
the rule and counts the reads of each target:

=================================================== ====== =====
target                                              STATUS reads
=================================================== ====== =====
hold set, no header                                 0x1    1
header waiting on hold                              0x3    2
hold cleared, header taken                          0x0    1
tile done after the taken header                    0x1    4
header inside an open tile                          0x0    2
third header waiting for a bank                     0x2    2
third header waiting on hold and for a bank         0x2    1
hold cleared, third header still waiting for a bank 0x2    1
bank freed, third header taken                      0x0    2
header waiting across a core reset                  0x3    1
after a core reset                                  0x1    2
header waiting for a bank across a core reset       0x2    1
=================================================== ====== =====

On the release model (``--src`` at the repository root) the generator stops
with ``status_eco2: the model refused the case: STATUS read while a header
waits``, as it must. The ten new model tests, run against the release model
(with the stall size written in), give 7 failed and 3 passed. The three that
pass expect a refusal or a 0 that the release model already gave.

Runs
----

Every sign-off run used ``-j 4`` and the configuration that ``make ci-eco2``
writes (``build/eco2/ci/pec_engine_eco2.toml``), which is
``signoff/pec_engine.toml`` with the ECO design file and with the extra bench
taking its case from the copy.

==================================== ================================ ============================================
run (output folder)                  what was run                     result
==================================== ================================ ============================================
``build/ci/eco2_bench``              ``make ci-eco2``                 patched model tests 64 passed. SIGNOFF
                                                                      PARTIAL, lock, design and bench pass, 12
                                                                      of 12 runs. Updater unit bench 7 passed.
                                                                      1 min 41 s in all
``build/eco2/fresh/ci/eco2_bench``   ``make ci-eco2                   the same results, 2 min 36 s in all
                                     BUILD=build/eco2/fresh`` from
                                     an empty build folder
``build/eco2/bench_check``           patched bench on patched RTL,    SIGNOFF PARTIAL, lock, design, bench,
                                     lock, design, bench, coverage,   coverage and mutants pass. Lines 100%
                                     mutants                          (1,242), branches 99.4% (538 of 541),
                                                                      mutants 30 of 30 and 20 of 20
``build/eco2/cross_revb_bench``      patched bench on revision B's    bench fails, 11 of 12 runs pass
                                     RTL
==================================== ================================ ============================================

The twelve runs took 9.8 s of simulation together, the hold run with
``status_eco2`` 0.44 s of it. The tile figures are unchanged:
``bench_tile_cycles`` 26,499, ``bench_tile_latency_cycles`` 30,892,
``bench_clustered_cycles`` 31,569, and 26,496 for the aligned, straddled and
class-edge tiles.

Revision B's RTL
----------------

The design file for this run is the ECO one with its RTL taken from ``rtl/``
(``sed 's|build/eco2/src/rtl/|rtl/|'``), and the configuration names it::

    signoff run build/eco2/cross/pec_engine_eco2_revb.toml --only design,bench \
        --out build/eco2/cross_revb_bench -j 4

The eleven held runs pass. The hold run fails on bit 1 at the first header
that waits on hold, where bit 0 is right::

    ERROR at cycle 14107 (14106.652 ns): build/eco2/src/tests/cases/status_eco2/commands.txt line 29:
      register 01 read 00000001, expected 00000003
    ERROR at cycle 14307 (14306.652 ns): build/eco2/src/tests/cases/status_eco2/commands.txt line 31:
      register 01 read 00000001, expected 00000003
    BENCH FAIL (2 errors, first at cycle 14107)

The bench ends a run 1,000 cycles after its first error, so the later reads
were not reached.

Mutants of the new bit
----------------------

The sign-off command drew no mutant from the new lines, so bit 1 was mutated
by hand in copies of the patched sources (``build/eco2/mutants``). Each copy
ran the twelve release runs and the hold run with ``status_eco2``
(``tb/run_bench.sh`` of the copy). The twelve release runs pass on every
mutant, because no release case reads STATUS while a header waits.

=================== ================================== ===========================================
mutant              bit 1 as                           first error in ``status_eco2``
=================== ================================== ===========================================
ignores hold        head_header & ~in_tile &           line 29, read 00000001, expected 00000003
                    in_flight[1]
ignores in_tile     head_header & ~open_allowed        line 377 (the passed read), read 00000002,
                                                       expected 00000000
ignores the banks   head_header & ~in_tile & hold      line 453, read 00000000, expected 00000002
=================== ================================== ===========================================

Same-cycle outcomes
-------------------

A directed simulation of the patched RTL (``build/eco2/samecycle``, not part
of the project) read STATUS back to back while a waiting header was freed. It
released a stalled output 0 to 99 cycles after a served access, so that one
release lands on each phase of the accesses, and then cleared hold 20 times
with a header waiting. The port gave the value served at the core in all
3,480 reads.

============================================== ==========================================
event in the cycle the core serves the read    seen
============================================== ==========================================
bank freed, header waiting                     bit 1 read 1 (1 of 1), header taken in the
                                               next cycle (100 of 100 frees)
header taken                                   bit 1 read 0 (1 of 1)
hold cleared by the write before               header taken 1 cycle after the write, next
                                               read 0 (20 of 20), 100 ``clk`` cycles or
                                               more between two accesses
============================================== ==========================================

Checks of the rules
-------------------

A patch whose hunk lands 12 lines off (``Hunk #1 succeeded at 154 (offset 12
lines)``) and one with a changed context line (``Hunk #1 FAILED at 154``) both
stop ``make eco2-src``. After the runs, ``make eco2-src`` had nothing to do.

Not run, and open
-----------------

Gate-level runs, the layout and the equivalence of the spare-cell layout with
the patched RTL were not part of these runs. The control unit benches
(``tests/unit/control``, not in CI) pass on the copy for the store and the
shot path (``shot_path: 9 passed, 0 failed``), although the intake's new
output is left open there. ``tb_reg_path`` does not build in the release or
in the copy, because its file list lacks the AO22 cell model that
``reset_sync`` needs. Built by hand with that model added, it passed seeds 1
and 3 on the copy and failed seed 2 (``read 01 gave 00000003, expected
00000001``), because the register file's new input is left open in that
bench and starts at a random value. No patch for it is in ``eco/eco2``.
