Release 1.3: functional ECO 1 on both revisions
================================================

ECO 1 sends the dose class as the corrected dose rounded to the nearest class
and held at 255 (Paihia-PEC specification, section "Arithmetic"). It arrived
after the netlist freeze, with release 1.2 at its first top-level integration,
so it was made as an ECO on each revision's routed release 1.2 database, with
every pin held where release 1.2 put it. Release 1.2's RTL, tests and scripts
are unchanged, and ``make`` still rebuilds release 1.2. The testbench side of
the change is in the run record "ECO 1: testbench of the rounded dose class".

Pins held
---------

``flow/pin_places.csv`` holds the 197 signal pins of release 1.2's final base
DEF, written by ``scripts/pin_places.py``, and the floorplan places every pin
from it. A rebuild of both revisions from this tree gave final DEFs with the
same MD5 as release 1.2's: ``3cc33fbd23fa6240c7b3a4b54acc904c`` (base) and
``742ae6c43f6bcdfec4df6f906474c884`` (narrow), in ``build/`` folders of their
own and again in the clean ``make signoff`` below. Release 1.2's layouts are
therefore unchanged, and its release bars were not run again. The pin check
(``check-pins``) holds every revision's pins to the table, the narrow
revision's 34 east pins by exactly the 6.048 um strip, and ``check-pins-bad``
sees it reject a DEF with ``dose_out_data[0]`` moved by two tracks.

The ECO
-------

The patched RTL is synthesized as the base is. An equivalence job with paired
registers then compares the two synthesized netlists, and the points where
they differ are the changed registers: exactly ``dose_out_data[19:12]`` and
``skid_word[19:12]`` of ``u_dose_output``, 16 of 21,749 compare points.
``scripts/eco_cone.py`` takes the fan-in cone of each changed register's data
pin from the patched netlist, back to registers, named cells and ports: 111
cells and 111 nets, with 63 register outputs, the core reset and
``dose_out_ready`` as leaves. ``flow/eco1.tcl`` builds the cones in the routed
database, joins each leaf at its buffered copy nearest the changed registers,
moves the 16 data pins onto the new cones and sweeps the gates that then drive
nothing (24 ``AO32x1`` and 18 inverters and buffers). It places the new cells
with every start cell locked, repairs only the new cells with every start cell
and net held, and routes only the nets whose pins changed. The fill is taken
out and put back by the final stage.

The first run placed new cells from the mean of their neighbours, and new
neighbours that no pass had placed yet still sat at the die origin. The
changed paths read -78.7 ps at SS before repair and +72.7 ps after it, with
32 cells pulled far to the west (design review, fifth review, row 27). With
only placed neighbours counted, repair adds no cell, and the changed paths keep
+50.2 ps (base) and +37.1 ps (narrow) in the flow. The worst path runs from
``u_updater.result_head[0]`` through the result slot read, the rounding and
the output register's hold select to ``dose_out_data[19]``. It needed no new
flop.

The first sign-off of the ECO configurations failed ``frozen``, because the
42 swept cells count as placement changes and the configurations had excepted
only the new cells (row 26). The configurations now list the 42 cells, which
are the same in both revisions.

========================================== ============= =============
ECO stage (``6_eco/figures.txt``)          base          narrow
========================================== ============= =============
cells added (cones, repair)                111, 0        111, 0
cells removed                              42            42
start cells resized                        0             0
start cells moved                          0             0
nets whose pins changed, routed again      198           198
========================================== ============= =============

Sign-off's ``frozen`` check counts 254 nets rerouted on the base and 250
on the narrow revision. ``scripts/def_net_diff.py`` on each revision's start
and final DEF of the clean ``make signoff`` of ``ce92a53`` splits them into
111 new nets, 42 removed, 87 kept nets whose pins changed (with the new ones,
the stage's 198) and 14 (base) or 10 (narrow) kept nets whose pins did not
change but whose wires the router changed (design review, fifth review, row
28). One of the narrow revision's ten is a clock leaf net,
``clknet_leaf_8__010776_`` of the column filter's line registers, where a few
short M2 and M3 segments near (123, 136) um were routed again. No clock cell
changed; sign-off's ``frozen`` (which keeps the clock tree) and ``clocks``
passed, and the insertion check gives 230.4 to 280.7 ps at SS on both ECO
revisions, against 230.4 to 280.6 ps before.

A picture of the 111 new cells on the base (highlighted, with the macros, on
the box around the new cells) was drawn by ``flow/picture.tcl`` with
``PICTURE_HIGHLIGHT='eco1_*'`` (the rule ``make eco1-pictures``) from the
final DEF of the clean ``make signoff`` of ``ce92a53``. It was committed as
``doc/eco1_base.png`` with its rule in ``7b6b160`` and ``d6bafc6``, and left
main with ECO 1's rules in release 1.4. Most new cells sit in two groups: west of the column filter's
lines, near the updater's result registers that the cones start from, and
east of them, near the output registers.

Before and after
----------------

Release 1.2 figures come from the clean ``make signoff`` of ``2a84fd7``, ECO
figures from the clean ``make signoff`` of ``ce92a53``. The changed paths are
those into the 16 changed registers, in the flow's own extracted timing; the
other timing figures are sign-off's, worst of both modes and all corners.

==================================== ========== ========== ========== ==========
figure                               base 1.2   base ECO   narrow 1.2 narrow ECO
==================================== ========== ========== ========== ==========
cells added / removed / moved        n/a        111/42/0   n/a        111/42/0
nets rerouted (sign-off)             n/a        254        n/a        250
changed paths, setup at SS (flow)    +210.5 ps  +50.2 ps   +205.6 ps  +37.1 ps
changed paths, hold at FF (flow)     +34.7 ps   +24.3 ps   +35.6 ps   +24.8 ps
worst setup (sign-off)               +38.4 ps   +38.5 ps   +38.6 ps   +38.7 ps
worst hold (sign-off)                +8.6 ps    +8.6 ps    +8.6 ps    +8.6 ps
TNS                                  0          0          0          0
power on the workload run            79.78 mW   79.79 mW   79.78 mW   79.79 mW
IR drop                              0.86%      0.86%      0.86%      0.86%
DRC windows checked                  110 of 546 110 of 546 104 of 520 104 of 520
==================================== ========== ========== ========== ==========

The worst setup path is still the column filter's (``mid_pair_hi`` to
``mid_hi_q``), and the worst hold paths are still scan paths, into
``u_updater.exposure_carry[26]`` at FF and ``u_sequencer.params[206]`` at SS.
None of them is touched by the ECO. TNS is 0 because no path has negative
slack in either mode at any corner.

Sign-off
--------

``make signoff`` ran on a clean checkout of ``ce92a53`` with ``build/``
empty, six threads a tool, the sign-off runs two at a time. It ended after 2
hours 2 minutes (23:46 to 01:48) with no error line from make in its log; its
exit status itself was not recorded. It rebuilt the base
and narrow layouts with release 1.2's final DEFs (same MD5 as above), made
ECO 1 on each, and gave SIGNOFF PASS for all four configurations::

    SIGNOFF PASS pec_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pec_engine_narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pec_engine_narrow_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pec_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Excerpt of ``pec_engine_eco1`` (the run log interleaves the two runs of a
pair; these lines are the ones whose check, item count and time match its
``report.json``)::

    PASS  frozen       6 of 6 items passed, 400 s
            note: placement: frozen.except allows 42 changes
    PASS  rtl          7 of 7 items passed, 1152 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 1450 of 31701 compare points rest on 20000 random cycles (u_column_filter.back_centre_hi[10], u_column_filter.back_centre_hi[11], u_column_filter.back_centre_hi[12] and 1447 more)
    PASS  ir           2 of 2 items passed, 1977 s
            note: static, with ideal supplies: VDD over its 18 pin shapes on M9; VSS over its 19 pin shapes on M9
    PASS  drc          3 of 3 items passed, 3019 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39, fakeregfile_128x64, fakeregfile_64x64
            note: the deck ran on 110 of the die's 546 windows; --seed draws others
            note: 77617 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  goals        6 of 6 items passed, 0 s
            note: the design's goal.claimed (26499) is not judged; this run gives 26499
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pec_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Excerpt of ``pec_engine_narrow_eco1``::

    PASS  frozen       6 of 6 items passed, 356 s
            note: placement: frozen.except allows 42 changes
    PASS  rtl          7 of 7 items passed, 1634 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 1450 of 31701 compare points rest on 20000 random cycles (u_column_filter.back_centre_hi[10], u_column_filter.back_centre_hi[11], u_column_filter.back_centre_hi[12] and 1447 more)
    PASS  ir           2 of 2 items passed, 2254 s
            note: static, with ideal supplies: VDD over its 18 pin shapes on M9; VSS over its 18 pin shapes on M9
    PASS  drc          3 of 3 items passed, 2908 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39, fakeregfile_128x64, fakeregfile_64x64
            note: the deck ran on 104 of the die's 520 windows; --seed draws others
            note: 73421 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  goals        8 of 8 items passed, 0 s
            note: the design's goal.claimed (26499) is not judged; this run gives 26499
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pec_engine_narrow_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals of ``pec_engine_eco1`` are the tile times (26,499 and 26,496 cycles,
at most 27,000), the die area (50,224 at most 50,400 um2), the power (79.791
at most 105.2 mW), the cells added (111 at most 150) and the unchanged cells
moved (0 at most 0); the narrow configuration adds its die area against the
outline (48,709 at most 48,717 um2) and its utilization (52.383% at most 56%).

Release bars
------------

``make release-eco1`` (``signoff run --release`` on both ECO configurations,
six threads each, side by side) then ran in the same checkout of ``ce92a53``
on the layouts, checks and views that its ``make signoff`` had left in
``build/``. Both gave SIGNOFF PASS, with no item open, in 54 minutes (01:49
to 02:43). The release bars of ``pec_engine`` and ``pec_engine_narrow`` were
not run again, because their final DEFs are release 1.2's, whose bars passed
on ``2a84fd7``. Excerpt of ``pec_engine_eco1``::

    PASS  coverage     3 of 3 items passed, 830 s
            note: 2 points in constant functions, or in code that constants switch off, are not counted
    PASS  mutants      2 of 2 items passed, 3257 s
            note: survivor 95 (control): ../../var/cache/paihia-rel13/eco1/src/rtl/pec_engine.sv:103: column_active stuck at 1 in 'column_active | core_reset', in the logic of u_column_gate.enable
    PASS  drc          3 of 3 items passed, 3235 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39, fakeregfile_128x64, fakeregfile_64x64
            note: the deck ran on 110 of the die's 546 windows; --seed draws others
            note: 77617 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  goals        6 of 6 items passed, 0 s
            note: the design's goal.claimed (26499) is not judged; this run gives 26499
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pec_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Excerpt of ``pec_engine_narrow_eco1``::

    PASS  coverage     3 of 3 items passed, 587 s
            note: 2 points in constant functions, or in code that constants switch off, are not counted
    PASS  mutants      2 of 2 items passed, 3158 s
            note: survivor 95 (control): ../../var/cache/paihia-rel13/eco1/src/rtl/pec_engine.sv:103: column_active stuck at 1 in 'column_active | core_reset', in the logic of u_column_gate.enable
    PASS  drc          3 of 3 items passed, 3078 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39, fakeregfile_128x64, fakeregfile_64x64
            note: the deck ran on 104 of the die's 520 windows; --seed draws others
            note: 73421 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  goals        8 of 8 items passed, 0 s
            note: the design's goal.claimed (26499) is not judged; this run gives 26499
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pec_engine_narrow_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release bars, which count the ECO bench alone, the mutants were 30 of
30 and 19 of 20 in control logic (bar 70%), with lines at 100% and branches
at 99.4%, on both configurations, as in release 1.2. The survivor is the same
as release 1.2's (mutant 95, ``column_active`` stuck at 1 in the column
clock gate's enable).

Checks
------

Besides sign-off, ``make signoff`` ran on both ECO layouts:

- the unchanged check: an equivalence job of the ECO netlist against its
  start, with registers paired, found exactly the 16 differing points of the
  synthesized netlists out of 41,793, so the ECO netlist equals release 1.2's
  everywhere but ``dose_out_data[19:12]`` and the skid register behind it
- the scan shift through all eight chains with the start's chain list, so the
  chains keep their flops and order: every chain passed, with 0 wrong bits
- the four-state reset run on the patched RTL (``BENCH PASS``), the clock
  insertion and slew check (230.4 to 280.7 ps at SS, skew 50.3 ps, worst
  slew 74.9 ps), the SLVT share (13.2%), outline and layers (50.79% and
  52.38% routed, every signal net on M1 to M7, 197 pins on their layers), and
  the pin table check (197 pins, 0 differ; the narrow revision's 34 east pins
  by 6.048 um)

Sign-off's ``rtl`` check proves each ECO netlist equal to the patched RTL
except 1,450 of 31,701 compare points, which rest on 20,000 random cycles
(both ECO revisions, clean ``make signoff`` of ``ce92a53``; 1,449 on release
1.2's layouts). The equivalence job of the two synthesized netlists
twice stopped at the first 16 differences on a loaded machine and left the
rest undecided; the rules now run it until the list is complete.

Not run: gate-level simulation outside sign-off, and the DRC deck on the
windows that sign-off does not draw.
