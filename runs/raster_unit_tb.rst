Rasterizer unit testbench in CI
===============================

The design review names the rasterizer unit testbench (``tests/unit/raster``)
as coverage for rows 18 (a carry entry read and cleared with its word's read)
and 20 (a part beyond column C or row R dropped before the carry), beside
top-level runs. The testbench ran in no make target, and its lint step had
been failing since the 64 x 64 wrapper's clock pins got access gates.

Cause
-----

The script linted ``row_buffer`` with the row buffer, the 64 x 64 wrapper and
the wrapper's macro model only. The wrapper instantiates ``clock_gate`` for
each access gate, so Verilator stopped at the missing module. The
testbench's own file list already held the clock gate and its cell model, so
its build, nine functional runs and five planted faults were unaffected.

With the script added to ``make ci-macros`` and nothing else changed
(commit ``9320432`` plus that one Makefile line), ``build/unit_raster/logs/lint_row_buffer.log``
gave::

    %Error-MODMISSING: rtl/sram_2p_64x64.sv:19:3: Cannot find file containing module: 'clock_gate'

and the target ended::

    raster: lint FAILED, see /work/main/build/unit_raster/logs
    14 passed, 1 failed
    make: *** [Makefile:118: ci-macros] Error 1

Fix
---

The lint of ``row_buffer`` now reads ``rtl/clock_gate.sv`` and the clock-gate
cell model ``tb/models/icg_cell.sv``. The cell model is bench code whose
activity counter draws Verilator's style warnings under ``-Wall``, so a
configuration file beside the script (``lint_models.vlt``) turns lint off for
that file alone. The wrapper, the row buffer and the 64 x 64 macro model are
still linted with every warning on, as before. The script takes its build
folder from ``OUT`` like the other unit testbenches, and ``make ci`` runs it
in ``ci-macros`` after the crossing testbench.

============================== ======================= =====================
run                            lint of ``row_buffer``  script result
============================== ======================= =====================
before, in ``make ci-macros``  failed (MODMISSING)     14 passed, 1 failed,
                                                       exit status 1
after, script alone            passed                  15 passed, 0 failed,
                                                       exit status 0
============================== ======================= =====================

The functional runs and faults gave the same results in both runs. The rate
scenario's first passes after the fix::

    raster:   cycle 4722: job 0 (tile 0 pass 1, 64 x 64) done, 4096 shots in 4705 cycles, 0.871 shots a cycle
    raster:   cycle 22096: job 3 (tile 1 pass 1, 128 x 64) done, 4096 shots in 7973 cycles, 0.514 shots a cycle

The script takes about a minute. No RTL, testbench source, constraint or
layout changed, so no layout or sign-off run followed. The lint of the
clock-gate cell model itself stays off, as in the filter unit testbenches.
