Release 1.2
===========

Release 1.2 recovers power on both revisions. The power check of release 1.1
gave 113.66 mW on the workload run, 29.0 mW of it fixed macro power. The run
record "Power breakdown of release 1.1" showed that 59.18 mW of the
instances' 84.66 mW was clock-pin energy in the macros: their views charge
1.345 pJ at every edge of every clock pin, and all 22 macro clock pins saw
every edge while the ports were enabled in 10.7% to 92.4% of the cycles. The
whole clock tree took 5.63 mW, less than the 8.47 mW that the goal of at most
105.2 mW asks for, so the recovery went to the macro clock pins.

Cause and fix
-------------

Each macro wrapper now clocks each macro clock pin through its own
``clock_gate``, opened by that port's enable: ``clk`` of the 2048x39 memories
by the enable, ``rclk`` and ``wclk`` of the register files by the read and the
write (commit ``7810fb7``). No flow step gates a clock, so this is an RTL
change. It was reviewed by reading (design review, fourth review, rows 22 to
25), a unit testbench of the wrappers with ten faults was added to CI, and the
RTL is frozen again at ``7810fb7``. The narrow revision was built again as the
same ECO on the new base's routed layout.

The first trial layout showed that the clock tree stage of release 1.1
bypassed the new gates: it hung every macro clock pin on a buffer of its own
from the register tree. A second trial showed the synthesized ``ICGx1`` gate
driving the 25 fF pin in 148 ps with a 310 ps slew, so the macro pins arrived
at up to 444 ps. The tree stage now takes the access gates off the clock net
before the tree is built, sizes each to ``ICGx4``, places it at its macro pin
and hangs it on the parent net of the nearest leaf. On the third layout the
power check gave 79.78 mW, and that layout is the one signed off here.

Only this one change was made, so no second or third attempt was needed. It
used none of release 1.1's +27.5 ps of setup slack: the sign-off setup slack
is +38.4 ps. The worst path of release 1.1, the row buffer's read-add-write
loop from ``rdata_out`` to ``wdata_in`` of the same macro, now launches at the
read gate and is captured at the write gate, and has +48.2 ps. The worst path
is now in the column filter (``mid_pair_hi`` to ``mid_hi_q``). The flow's own
slack moves by tens of picoseconds between layouts whose inputs differ only
slightly, so the gain is not a margin to count on. Hold at FF went from
+9.1 to +8.6 ps.

Before and after
----------------

Figures from the full sign-off runs of the clean ``make signoff`` of
``d70b886`` (release 1.1) and of ``2a84fd7`` (release 1.2), base revision
unless stated. The power split comes from ``scripts/power_breakdown.py`` on
the folders of the first of these and of the ``make signoff`` of ``197e93a``,
whose final DEFs are identical (same MD5) to those of ``2a84fd7``.

======================================== ================= =================
figure                                   release 1.1       release 1.2
======================================== ================= =================
``power_mw``, base and narrow            113.66, 113.66    79.78, 79.78
internal, switching, leakage (mW)        75.48, 7.37, 1.81 41.67, 7.29, 1.81
group macro, from the views (mW)         60.95             26.84
group macro, fixed (mW)                  29.00             29.00
group sequential (mW)                    13.38             13.30
group clock (mW)                         5.64              5.81
group combinational (mW)                 4.69              4.84
macro clock-pin energy (mW)              59.18             25.06
column filter, with its 5 macros (mW)    31.63             19.77
row buffer, with its 2 macros (mW)       14.09             6.58
shot store, with its 4 macros (mW)       12.65             5.39
exposure window, with its 2 macros (mW)  11.27             3.97
updater, row filter, rasterizer (mW)     3.72, 2.96, 1.30  3.72, 2.98, 1.33
clock tree buffers, clock gates          530, 6            591, 28
insertion at SS, skew (own check)        222.1 to 250.9    230.4 to 280.6
                                         ps, 28.7 ps       ps, 50.3 ps
setup slack at SS, TNS                   +27.5 ps, 0       +38.4 ps, 0
hold slack at FF                         +9.1 ps           +8.6 ps
static drop, worst rail                  1.17% (8.2 mV)    0.86% (6.0 mV)
SLVT share                               12.1%             13.2%
utilization placed, routed, narrow       49.88%, 50.64%,   49.99%, 50.78%,
                                         52.23%            52.37%
wire length                              336,719 um        333,684 um
synthesized cells, routed cells          49,863, 57,446    50,402, 58,235
======================================== ================= =================

The macro views still take 25.06 mW of clock-pin energy: the column-filter
lines read in 92.4% of the cycles and so keep most of theirs. The 61 extra
tree buffers come from the tree builder's clustering with the access gates
off the tree; the clock group grew by 0.17 mW. The other unit figures moved
by less than 0.1 mW, and the unit clock gates pass the same share of clock
pulses as before.

Not tried
---------

The breakdown also named the clock tree (SLVT buffers, 5.6 mW in all) and
the flops' internal power (12.5 mW, clock and data together). With the goal
met by 25.4 mW after the first change, neither the tree's buffer sizes and
threshold, nor a sizing and threshold recovery stage on paths with slack, was
tried, because each would spend setup margin for a fraction of a milliwatt to
a few milliwatts.

Sign-off
--------

A clean checkout of ``197e93a``, with ``build/`` linked to an empty folder and
an empty HOME, was given to ``make signoff`` (six threads a tool). Every check
passed on both revisions but ``record``, which compared the new power with
release 1.1's figures::

    FAIL  record       20 of 21 items passed, 0 s
            fail power_mw: 79.778, recorded as 113.66 (within 2.27)

``signoff run --record`` on the checks that give recorded figures (size,
placement, routing, power, slack, constrained, exceptions) wrote the new
figures of both revisions into ``runs/signoff.csv`` (commit ``2a84fd7``).
``make signoff`` was then run again on a clean checkout of ``2a84fd7`` in the
same way. It ended with exit status 0 after 58 minutes (18:59 to 19:57), laid
out the same DEFs, and gave::

    PASS  power        4 of 4 items passed, 1578 s
    PASS  ir           2 of 2 items passed, 2557 s
            note: static, with ideal supplies: VDD over its 18 pin shapes on M9; VSS over its 18 pin shapes on M9
    PASS  drc          3 of 3 items passed, 2912 s
            note: the deck ran on 110 of the die's 546 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2936 s
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pec_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed, 431 s
            note: pins: frozen.except allows 34 changes
    PASS  drc          3 of 3 items passed, 3077 s
            note: the deck ran on 104 of the die's 520 windows; --seed draws others
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pec_engine_narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals include ``power_mw`` at most 105.2 mW on both. The static drop is
0.86% (6.0 mV) on ``VDD`` and 0.81% on ``VSS``, at ``clkbuf_1_0__f_clk``.

Own checks, equivalence and views
---------------------------------

In the same run both layouts passed every own check: SLVT share 13.2%,
insertion delay 230.4 to 280.6 ps at SS with 50.3 ps of skew (148.8 to 176.6
ps at FF), the outline and layer check (50.78% against 54%, 52.37% against
56% at 194.4 um), the scan shift through all eight chains and the four-state
reset run. The 34 east pins of the narrow revision moved by exactly 6.048 um,
and the equivalence job proved the narrow netlist equal to the base's.
``make views`` built and read back the views of both revisions; the models
agreed with flat timing within 2.3 ps on the base and 0.7 ps on the narrow
revision (``compare.txt``). The pin placer gave 94 of the 198 pins new places
along their own spans (integration notes, revision history), so the
``pins.csv`` of release 1.2 replaces that of 1.1. Before the sign-off, the
macro wrapper testbench passed (6 of 6) with all ten faults caught, and the
equivalence of the placed netlist with the RTL passed.

Release bars
------------

``make release`` (``signoff run --release`` on both configurations, seven
threads each, side by side) then ran in the same checkout of ``2a84fd7`` on
the layouts, checks and views that its ``make signoff`` had left in
``build/``. Both gave SIGNOFF PASS, with no item open, in 52 minutes
(20:00 to 20:53)::

    PASS  drc          3 of 3 items passed, 2906 s
            note: the deck ran on 110 of the die's 546 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2948 s
            note: survivor 95 (control): rtl/pec_engine.sv:103: column_active stuck at 1 in 'column_active | core_reset', in the logic of u_column_gate.enable
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pec_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  mutants      2 of 2 items passed, 3114 s
            note: survivor 95 (control): rtl/pec_engine.sv:103: column_active stuck at 1 in 'column_active | core_reset', in the logic of u_column_gate.enable
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pec_engine_narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release bars, which count the design's bench alone, the mutants were
30 of 30 and 19 of 20 in control logic (bar 70%), with lines at 100% and
branches at 99.4%, on both configurations, as in release 1.1.

What failed or went unchecked
-----------------------------

- The first ``make signoff`` failed only its ``record`` check, as above.
- At the release bars, the column filter's unit clock gate held open
  (mutant 95) still survives the design's bench, which does not watch the
  unit clocks. The macro access gates add faults of the same kind, which the
  design's bench cannot see either; the macro wrapper testbench catches them,
  but the sign-off mutants do not count it.
- The clustered tile (all shots in rows 0 to 31) takes 31,569 cycles and stays
  listed in the pending list.
- The DRC deck ran on 110 of the base's 546 windows and 104 of the narrow
  revision's 520. The equivalence of the final netlist with the RTL rests on
  random cycles for 1,449 of 31,701 compare points. Figures on paths through
  an SRAM macro rest on typical-only timing views. The power and the drop rest
  on a workload run without cell delays and on the macro views and fixed
  macro powers, so they are estimates.
