Release 1.0
===========

A clean checkout of commit ``12d7815``, with ``build/`` linked to an empty
folder, was given to ``make signoff``. It synthesized and laid out the base,
built the narrow revision as an ECO on the base's final layout, ran the full
sign-off of both side by side, then the project's own checks on both, the
equivalence of the narrow netlist with the base's and the hand-off views of
both revisions. The run ended with exit status 0 in about 35 minutes, on six
threads a tool.

Sign-off
--------

Both verdicts were SIGNOFF PASS, with every figure within the recorded ones::

    PASS  slack        42 of 42 items passed, 350 s
    PASS  frozen       7 of 7 items passed, 176 s
    PASS  rtl          7 of 7 items passed, 1068 s
    PASS  ir           2 of 2 items passed, 1309 s
    PASS  drc          3 of 3 items passed, 1671 s
    PASS  mutants      2 of 2 items passed, 1704 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pec_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS pec_engine_narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults

====================================== ================= =================
figure                                 pec_engine        pec_engine_narrow
====================================== ================= =================
die                                    196.0 x 244.89 um 190.08 x 244.89 um
die area (goal at most 48,000 um2)     47,998 um2        46,549 um2
utilization routed                     52.9%             54.6%
setup slack, worst mode and corner     +42.6 ps          +42.6 ps
hold slack, worst mode and corner      +9.5 ps           +9.5 ps
static drop, worst rail                1.22% (8.5 mV)    1.22% (8.5 mV)
power                                  113.9 mW          113.9 mW
placed cells                           56,297            56,297
cells moved, nets routed again         not judged        67, 191
lines and branches covered             100%, 99.4%       100%, 99.4%
mutants caught                         30 of 30, 20 of   30 of 30, 20 of
                                       20                20
``tile_cycles``                        26,499            26,499
``straddled_tile_cycles``              26,496            26,496
``class_edge_tile_cycles``             26,496            26,496
``clustered_cycles``                   31,569            31,569
====================================== ================= =================

The narrow revision keeps the base's ports, netlist, logic, clock tree, pins
(apart from the 34 east pins) and pin order, which ``frozen`` compares with
the base's final DEF. Its bench figures are those of the same RTL.

Own checks
----------

Both layouts passed every own check: SLVT share 13.8% (limit 35%), insertion
delay 219.2 to 250.6 ps at SS with a skew of 31.4 ps and 142.0 to 160.6 ps at
FF (limit 350 ps) in both modes, the outline and layer check (52.90% of the
core against 54%, and 54.55% against 56% at 190.08 um), the scan shift
through all eight chains of the final netlist, and the four-state reset run.
The narrow pin check found all 34 east pins moved by exactly 5.92 um, with
their order, heights and layer kept, and the other 163 signal pins unchanged.
The equivalence job proved the narrow netlist equal to the base's, register
by register with the scan chains included.

Views
-----

``make views`` wrote the GDS, database, DEF, abstract LEF, slow and fast
Liberty models, netlist, SPEF, the SDC of each mode and the pin table of each
revision, and read every view back in a fresh session for each mode. The
models agreed with flat timing of the routed block within 2.8 ps at every port
group of the base and within 1.7 ps on the narrow revision
(``build/views/<revision>/compare.txt``).

Release bars
------------

``signoff run --release`` was then run on both configurations in the same
checkout, each with its own output folder. Both gave SIGNOFF PASS with the same
figures::

    PASS  mutants      2 of 2 items passed, 1643 s
            note: survivor 95 (control): rtl/pec_engine.sv:103: column_active stuck at 1 in 'column_active | core_reset', in the logic of u_column_gate.enable
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pec_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       7 of 7 items passed, 190 s
            note: pins: frozen.except allows 34 changes
    SIGNOFF PASS pec_engine_narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars count the design's bench alone for mutants, so the column
filter's clock gate held open survives there: 19 of 20 control mutants (95%,
bar 70%) and 30 of 30 others.

What failed or went unchecked
-----------------------------

Nothing failed. Two items stay open in the pending list, both the project's
own keys: utilization after placement is 52.3% against the 50% of the first
freeze, and the clustered tile (all shots in rows 0 to 31) takes 31,569
cycles. The DRC deck ran on 100 of the die's 500 windows. The equivalence of
the final netlist with the RTL rests on random cycles for 1,452 of 31,679
compare points. Every figure on a path through an SRAM macro rests on
typical-only timing views, and the drop on fixed macro powers, so both are
estimates. The column filter's clock gate held open is caught only by the
extra bench.
