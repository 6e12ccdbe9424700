Release 1.1
===========

A clean checkout of commit ``d70b886``, with ``build/`` linked to an empty
folder and an empty HOME, was given to ``make signoff``. It synthesized and
laid out the base on the 1.1 outline, built the narrow revision as an ECO on
the base's final layout, ran the full sign-off of both side by side, then the
project's own checks on both, the equivalence of the narrow netlist with the
base's and the hand-off views of both revisions. The run ended with exit
status 0 after 64 minutes (10:33 to 11:37), on six threads a tool, while a CI
run shared the machine. Its final DEFs are identical (same MD5) to those of
the record runs of commit ``7d3064f`` (run record "Release 1.1: the outline of
the current RTL freeze").

Sign-off
--------

Both verdicts were SIGNOFF PASS, with every figure within the recorded ones::

    SIGNOFF PASS pec_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pec_engine_narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults

====================================== ================== ==================
figure                                 pec_engine         pec_engine_narrow
====================================== ================== ==================
die                                    200.448 x 250.56   194.4 x 250.56 um
                                       um
die area (goal at most 50,400 um2;     50,224 um2         48,709 um2
narrow at most 48,716.7 um2)
utilization after placement            49.88%             (ECO on the base)
utilization routed                     50.64%             52.23%
setup slack, worst mode and corner     +27.5 ps           +27.5 ps
hold slack, worst mode and corner      +9.1 ps            +9.1 ps
static drop, worst rail                1.17% (8.2 mV)     1.17% (8.2 mV)
power                                  113.7 mW           113.7 mW
placed cells, routed                   57,446             57,446
cells moved, nets routed again         not judged         68, 191
lines and branches covered             100%, 99.4%        100%, 99.4%
``tile_cycles``                        26,499             26,499
``straddled_tile_cycles``              26,496             26,496
``class_edge_tile_cycles``             26,496             26,496
``clustered_cycles``                   31,569             31,569
====================================== ================== ==================

Own checks, equivalence and views
---------------------------------

Both layouts passed every own check in that run: SLVT share 12.1%, insertion
delay 222.1 to 250.9 ps at SS with 28.7 ps of skew, the outline and layer
check (50.64% against 54%, 52.23% against 56% at 194.4 um), the scan shift
through all eight chains and the four-state reset run. The 34 east pins moved
by exactly 6.048 um and the equivalence job proved the narrow netlist equal to
the base's. ``make views`` built and read back the views of both revisions;
the models agreed with flat timing within 3.0 ps on the base and 0.9 ps on
the narrow revision (``compare.txt``).

Release bars
------------

``signoff run --release`` was then run on both configurations, each with its
own output folder and seven threads, side by side, in the same checkout (moved
to commit ``5f72519``, whose changes after ``d70b886`` touch only documents,
the picture and the narrow early sign-off of CI) and on the layouts, checks
and views that the clean ``make signoff`` of ``d70b886`` had left in
``build/``. ``make release`` now holds the same two commands. Both gave
SIGNOFF PASS, with no item open, in 47 and 50 minutes::

    PASS  drc          3 of 3 items passed, 2780 s
            note: the deck ran on 110 of the die's 546 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2825 s
            note: survivor 95 (control): rtl/pec_engine.sv:103: column_active stuck at 1 in 'column_active | core_reset', in the logic of u_column_gate.enable
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pec_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed, 450 s
            note: pins: frozen.except allows 34 changes
    PASS  drc          3 of 3 items passed, 3002 s
            note: the deck ran on 104 of the die's 520 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 3019 s
            note: survivor 95 (control): rtl/pec_engine.sv:103: column_active stuck at 1 in 'column_active | core_reset', in the logic of u_column_gate.enable
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pec_engine_narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults

Their figures are those of the ``make signoff`` run above (setup
+0.027455 ns, hold +0.009136 ns, 113.66 mW). The release bars count the
design's bench alone for mutants, without the extra bench that watches the
unit clocks, so the column filter's clock gate held open (mutant 95) survives
there: 19 of 20 control mutants (95%, bar 70%) and 30 of 30 others, with
lines at 100% and branches at 99.4%, on both configurations.

What failed or went unchecked
-----------------------------

- Nothing failed. Mutant 95 survives the design's bench, which does not watch
  the unit clocks; only the extra bench catches it.
- The clustered tile (all shots in rows 0 to 31) takes 31,569 cycles and stays
  listed in the pending list.
- The DRC deck ran on 110 of the base's 546 windows and 104 of the narrow
  revision's 520. The equivalence of the final netlist with the RTL rests on
  random cycles for 1,459 of 31,679 compare points. Figures on paths through
  an SRAM macro rest on typical-only timing views, and the drop on fixed macro
  powers, so both are estimates.
