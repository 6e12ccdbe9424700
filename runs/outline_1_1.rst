Release 1.1: the outline of the current RTL freeze
==================================================

Reason
------

The specification fixes the outline at 50% utilization after placement at RTL
freeze, with a height of 1.25 times the width. The RTL was frozen again at
``88ed56d`` with the row buffer's carry store, but release 1.0 kept the
outline of the first freeze, 196.0 x 244.89 um. The flow of commit
``0e0e16d`` placed the base there at 52.33% of the core
(``utilization_pct``), with ``die_width_for_target_um`` 200.4. That miss was
listed as ``own:floorplan:utilization``. The RTL, the netlist and the
testbench did not change for release 1.1.

Outline
-------

The used area at placement on the 1.0 outline was 24,617.4 um2 (8,402.5 um2
of cells, 232.6 um2 of taps, 15,982.3 um2 of macros). At 50% the core needs
49,234.8 um2, which with the 1.08 um core margin and the 1.25 aspect gives a
width of 200.4 um. Rounded to the east strip's 0.432 um grid the die is
200.448 x 250.56 um (928 rows), 50,224 um2 against the locked 50,400 um2.
The plan's floorplan section gives the derivation in full.

The settings now hold the width as the one setting of the outline: the
height, the macro origins, the channels, the east strip's fence and the pin
spans follow from it and from the macro sizes read from the macros' views.

Floorplan, judged at global route
---------------------------------

Each arrangement was laid out in a scratch checkout from the same netlist
with the same flow on six threads. The first three columns used the
interim constraints that gave the scan outputs an output budget in func mode
(commit ``2361b74``); the last is the layout that was signed off (commit
``7d3064f``), with the false path added to that budget and the shot input
pins moved up to the store.

=============================== ========== ========== ========== ==========
figure (flow)                   A          B          C          C, signed
=============================== ========== ========== ========== ==========
store                           centred    north-west north-west north-west
line buffers, share of height   55%        55%        40%        40%
utilization after placement     50.01%     49.92%     49.91%     49.88%
WNS after placement (no tree)   -83.2 ps   +16.4 ps   +0.6 ps    -22.5 ps
WNS at global route             +15.2 ps   +13.3 ps   +27.9 ps   +14.7 ps
tightest global-route tile      84%        103%       100%       91%
global-route wirelength         449,789 um 452,574 um 454,632 um 450,250 um
WNS after routing               +22.8 ps   +21.1 ps   +33.0 ps   +18.1 ps
hold after routing (FF)         +8.7 ps    +7.0 ps    +8.9 ps    +9.3 ps
utilization routed              50.65%     50.58%     50.72%     50.64%
=============================== ========== ========== ========== ==========

A is release 1.0's arrangement drawn again on the new outline: the store
centred on the west edge (the 1.0 picture shows an empty band of 41 um over
it), the line buffers at 55% of the free height. In the placement picture of
A the logic gathers east of the store and the south-west and north-west
corners stay empty. B moves the store into the north-west corner, so that
the rasterizer and the carry store gather at its channels' south mouths
around the row buffer, in the band the store leaves free. In B the south-east
corner stayed empty, and C lowers the line buffers so that the row filter
takes it. C was kept for its slack at global route. The channels around the
line buffers were widened from 20 to 24 um and the row buffer's channel from
10 to 12 um in all three, because the tightest tile of the 1.0 layout lay in
the row buffer's channel (93%).

The slack after placement moved from +0.6 ps in C to -88.8 ps in the layout
of commit ``fce406f``, whose constraints differ from C's only on the eight
scan outputs (+9.5 ps at global route, +11.7 ps routed), and to -22.5 ps in
the signed-off layout. Timing-driven placement is that sensitive here, so it
decided nothing. The worst paths of the signed-off layout at global route are
the row buffer's read-add-write loop through its macro and the column
filter's adder trees, as in release 1.0's list.
No arrangement overflowed, and detailed routing left no violation in any.

Floorplan check
---------------

``scripts/check_floorplan.py`` now holds utilization after placement between
49.5% and 50.5% of the core. ``make layout-check-outline-bad`` lays the
design out to placement on two outlines and passes only when the check fails
on utilization. In the CI run of commit ``4bd9afb`` (``.ci/run`` in a clean clone)
it failed as required::

    layout: the floorplan check must reject a die 196.0 um wide on utilization
    PASS die width: 196.000 um
    FAIL utilization: 52.29 % of 47050.8 um2 (cells, taps and macros), band 49.5 to 50.5 %
    layout: the floorplan check must reject a die 205.2 um wide on utilization
    PASS die width: 205.200 um
    FAIL utilization: 47.62 % of 51641.2 um2 (cells, taps and macros), band 49.5 to 50.5 %

On the signed-off layout the check passes at 49.88%, so
``own:floorplan:utilization`` was taken off the pending list (the check fails
on an item that is listed but passes).

Scan outputs in func mode
-------------------------

Release 1.0 held ``scan_out`` at 0 by case analysis in func mode. Commit
``2361b74`` gave those ports half a period of output budget instead. The full
sign-off runs of that layout failed ``sdc`` on it, because the specification
gives the scan ports a budget only in shift mode::

    FAIL  sdc          20 of 21 items passed, 1430 s
            fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 4 more: no [[timing.port]] gives output_ns ...

Those runs were stopped. The first base run of that layout had also ended
drc and lvs in error, because a rebuild of the base stages had removed the
GDS (``there is no file build/layout/final/pec_engine.gds``); it was started
again after the GDS merge, and then stopped on the ``sdc`` failure. Commit ``fce406f`` replaced the budget by a false path to the eight ports
alone. The sign-off runs of that layout failed two other checks, because a
port without an output delay has no path for the exception to name::

    FAIL  exceptions   2 of 3 items passed, 1378 s
            fail paths: 1 of 14 exceptions match no path in any mode: set_false_path at constraints/pec_engine_func.sdc:22
    FAIL  constrained  18 of 19 items passed, 1380 s
            fail output_delay/func: 8 outputs have no set_output_delay: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more

Commit ``7d3064f`` keeps the north edge's output delay on the chain outputs
and adds the false path, with its reason in the SDC: the chain outputs toggle,
but the chip reads them only in shift mode, which times them. The path ends
at a port that functional use does not read, not at a register of the same
clock. A CI run of commit ``d70b886`` then failed the narrow revision's early
sign-off, which read the synthesized netlist: its scan outputs are tied low
until layout stitches the chains, so the false path matched no path
(``fail paths: 1 of 14 exceptions match no path in any mode``). That early run
now reads the base's placed netlist, which the narrow revision keeps and which
has the chains; it passes there. The base's early run already read the placed
design and passed.

The same commit moved the shot input pins from y = 2 to 34 um up to
y = 47.8 to 79.8 um, just below the store, where its channels open to the
intake, because the store now starts at y = 81.8 um.

Sign-off
--------

``signoff run --record`` on the layouts of commit ``7d3064f`` (the base in
the project's checkout, the narrow revision in a second checkout of the same
commit, each with ``-j 6``) gave SIGNOFF PASS for both::

    SIGNOFF PASS pec_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pec_engine_narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures went into ``runs/signoff.csv`` (commit ``d70b886``). The
project's own checks passed on both layouts (``make checks layout-check
narrow-checks narrow-equivalence``), and the narrow netlist was proved equal
to the base's. Release 1.1 then signed both off from a clean checkout (run
record "Release 1.1").

Before and after
----------------

Release 1.0's figures come from its record ("Release 1.0", clean checkout of
``12d7815``) and, for placement and global route, from the flow of commit
``0e0e16d``. Release 1.1's come from the record runs of commit ``7d3064f`` above
(sign-off) and the flow and own checks of the same layouts.

================================ ================= ================= =================
figure                           1.0 base          1.1 base          1.1 narrow
================================ ================= ================= =================
die                              196.0 x 244.89 um 200.448 x 250.56  194.4 x 250.56 um
                                                   um
die area                         47,998 um2        50,224 um2        48,709 um2
utilization after placement      52.33%            49.88%            (ECO on the base)
utilization routed               52.90%            50.64%            52.23%
setup slack (WNS), sign-off      +42.6 ps          +27.5 ps          +27.5 ps
TNS, sign-off                    0                 0                 0
hold slack, sign-off             +9.5 ps           +9.1 ps           +9.1 ps
static drop, worst rail          1.22% (8.5 mV)    1.17% (8.2 mV)    1.17% (8.2 mV)
clk insertion at SS, own check   219.2 to 250.6 ps 222.1 to 250.9 ps 222.1 to 250.9 ps
clk skew at SS, own check        31.4 ps           28.7 ps           28.7 ps
global-route overflow            0 (tightest 93%)  0 (tightest 91%)  not run (ECO)
DRC, sign-off                    0 (100 of 500     0 (110 of 546     0
                                 windows)          windows)
wirelength, sign-off             338,290 um        336,719 um        336,688 um
power, sign-off                  113.9 mW          113.7 mW          113.7 mW
placed cells, routed             56,297            57,446            57,446
================================ ================= ================= =================

The setup margin fell from +42.6 to +27.5 ps. The worst paths are inside the
row buffer's read-add-write loop and the column filter's adder trees, which
the outline does not shorten; the flow's own slack of these layouts ranged
from +11.7 to +33.0 ps with small changes of its inputs, so the margin is
what the flow gave on this run, not a property of the new floorplan.
