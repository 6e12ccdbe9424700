Paihia-PEC integration notes
============================

Paihia-PEC is delivered as one flat ASAP7 block. Eight copies sit on the
data-path chip, each between the tile dispatcher (west) and the shot formatter
(east), with the register bus on its north edge. The block comes in two
revisions with the same netlist, pins and timing intent, each signed off at
two speed grades on the same layout:

========================= ===================== =================================
revision and grade        outline (w x h)       status
========================= ===================== =================================
pec_engine                200.448 x 250.56 um   signed off at 1.0 GHz, release
                                                1.6 (revision C)
pec_engine_1100mhz        the same layout       signed off at 1.1 GHz, release
                                                1.6
pec_engine_narrow         194.4 x 250.56 um     signed off at 1.0 GHz, release
                                                1.6, the base with the east strip
                                                of 6.048 um removed by an ECO
pec_engine_narrow_1100mhz the same layout       signed off at 1.1 GHz, release
                                                1.6
========================= ===================== =================================

Both revisions keep the module, LEF macro and Liberty cell name
``pec_engine``. A chip that uses both must rename one of them in every view.

Unless a figure names another run, the figures below come from ``make
signoff`` on a clean checkout of release 1.6 (run record "Revision C at 1.1
GHz"), which lays out both revisions, signs both off at both grades and runs
the project's own checks on both. Release 1.6 takes ECO 2 into the RTL and
adds the 1.1 GHz grade (section "Revision C"), and keeps the outline, pins,
pin order, layers and abstract of release 1.4 (see "Revision history" at the
end).

Outline and pins
----------------

The block is a rectangle whose height is 1.25 times the base width (928 rows
of 0.27 um). The width is set in ``flow/settings.tcl`` (``DIE_WIDTH``), and
the layout scripts derive every other size from it, the narrow revision's
width too: the base width less 3%, rounded down to 0.432 um. The narrow
revision moves only the east pins, by exactly 6.048 um, and they keep their
order, heights and layer on the new east edge. Pins sit on the edge of their
interface:

============== ======== ====== ================================== =====
interface      edge     layer  span on the edge (base)            pins
============== ======== ====== ================================== =====
shot input     west     M4     y = 47.868 to 79.740 um            66
dose output    east     M4     y = 123.036 to 126.300 um          34
register port  north    M5     x = 102.204 to 174.396 um          77
scan           north    M5     chain pairs at x = 13.836 to       18
                               186.636 um, controls and chain 7
                               at x = 94.908 to 100.188 um
clk, rst_n     south    M5     x = 99.228 and 101.244 um          2
============== ======== ====== ================================== =====

The register port includes ``reg_clk`` and ``reg_rst_n``. The full table (name,
direction, edge, layer, pin centre in um) is generated from each routed DEF by
``scripts/pin_table.py`` into ``build/views/<revision>/pins.csv``. You can
regenerate it with ``make views``, or for one DEF with
``python3 scripts/pin_table.py DEF -o pins.csv``.

Signals use M1 to M7. M8 and M9 carry the power grid, and the block's supply
pins (``VDD``, ``VSS``) are its M9 straps, 1.6 um wide at a 10.8 um pitch,
18 ``VDD`` and 19 ``VSS`` in the base and 18 of each in the narrow revision,
whose east-most ``VSS`` strap would cross its core edge. The abstract blocks
every layer from M1 to M9 over the whole die, so
the top level must not route across the block. It reaches the supplies on the
M9 pin shapes.

Clocks and timing
-----------------

``clk`` enters at the middle of the south edge. The tree is balanced to at most
350 ps of insertion delay at the slow corner, to every flop and macro clock
pin, so that the dispatcher and formatter can balance to it. ``reg_clk`` is
asynchronous to ``clk``. A register access crosses between them as a request
and an acknowledge, each through a two-flop synchronizer. Every input is
assumed to be driven by ``BUFx4_ASAP7_75t_L`` and every output to drive 10 fF.

============================== ============== ============== ===============
figure (func mode)             clk, SS        clk, FF        reg_clk, SS / FF
============================== ============== ============== ===============
insertion delay, own check     239.5 to       152.5 to       67.2 to 68.4 /
                               285.2 ps       182.9 ps       42.8 to 44.2 ps
skew, own check                45.7 ps        30.4 ps        1.2 / 1.5 ps
mean arrival, sign-off         251.8 ps       160.6 ps       68.9 / 43.9 ps
============================== ============== ============== ===============

The tree is the same at both speed grades, because they share the layout.
The narrow revision gives the same figures at both corners: the ECO moved no
clock buffer and no access gate. The clock check reaches 10,308 sinks of
``clk`` (22 of them macro clock pins) and 63 of ``reg_clk``, and leaves out
the 74 spare flops, whose clock pins are tied low. The latest sinks are the
macro clock pins of the column filter's fourth line, behind its access gates;
with the late derate they reach 304.7 ps at SS.

The two grades differ only in the core clock's period in functional mode:

====================== ================ ================ ================
figure, sign-off       1.0 GHz grade    1.1 GHz grade    both revisions
====================== ================ ================ ================
``clk`` period         1.0 ns           0.909 ns         the same
worst setup, SS        +106.3 ps        +15.3 ps
worst hold, FF         +9.0 ps          +9.0 ps
``reg_clk`` to ``clk`` 1,850 ps         1,668 ps
crossing budget
====================== ================ ================ ================

The stream ports are budgeted against the mean clock arrival at the block's
registers, at every corner. An input delay of 450 ps (west) means that the
word reaches the pin at most 450 ps after the clock edge has reached the
block's registers on average. An output delay of 400 ps (east) means that the
formatter needs the word 400 ps before the next such edge. Measured from the
edge at the ``clk`` pin, the west input may therefore arrive 450 ps plus the
mean arrival after the edge (702 ps at SS), and your top-level budget must
include that arrival. The register port has 5.0 ns each way against
``reg_clk`` in the same way.

Because an SDC cannot hold a mean, the hand-off SDC names a reference register
with ``-reference_pin``, the one that the final layout stage found nearest the
mean at both corners. Timers differ in which arrival of that register they take
for an output's setup check. OpenSTA, which sign-off runs, takes the late one.
The layout flow's timer takes the early one, and its output slack at SS reads
up to 30 ps below sign-off's (``compare.txt``).

Power
-----

The static IR-drop analysis takes these macro powers, which the sign-off
configuration also uses:

==================== ====== =========
macro                count  power
==================== ====== =========
fakeram7_2048x39     4      3.0 mW
fakeregfile_128x64   7      2.0 mW
fakeregfile_64x64    2      1.5 mW
==================== ====== =========

The macros thus add 29.0 mW. The sign-off power figure of the whole block is
78.7 mW at 1.0 GHz and 83.3 mW at 1.1 GHz in both revisions, at TT on the
workload run (a full tile, 114.7 us at 1.0 GHz), against 78.8 mW in release
1.5 and 113.7 mW in release 1.1. Release 1.2 clocks each macro
clock pin through an access gate of its own, opened by that port's enable,
because the macro views charge every clock edge whether the port is enabled
or not.

==================================== ========= ============================
share, 1.0 GHz                       power     note
==================================== ========= ============================
macro views                          26.8 mW   mostly clock-pin energy of
                                               the column-filter lines,
                                               which read in 92% of the
                                               cycles
fixed macro power                    29.0 mW   the table above
flops (group sequential)             12.5 mW   10,349 flops, and 74 spare
                                               flops that never switch
clock tree and gates (group clock)   5.7 mW
combinational logic                  4.7 mW
leakage, included above              1.8 mW    the spares' share included
==================================== ========= ============================

Release 1.2's breakdown by unit, with its macros, gave the column filter
19.8 mW, the row buffer 6.6 mW, the shot store 5.4 mW, the exposure window
4.0 mW, the updater 3.7 mW and the row filter 3.0 mW (run record "Release
1.2"); it was not run again. The unit clock gates of
the raster, row, column and updater units pass 92% of the clock pulses on the
workload, the intake's 54% and the output's 19%. The activity comes from a
run without cell delays, so glitch power is left out, and the macro figures
rest on the macro views and the fixed powers, so the figure is an estimate.

The block is held to 2% static drop on each rail, measured from its own M9 pin
shapes, each held ideal. The base measured 0.91% (6.4 mV) on the worse rail
at 1.0 GHz and 1.00% (7.0 mV) at 1.1 GHz, and the narrow revision the same, with 18 ``VSS`` straps instead of 19
because the east-most one would cross its core edge. At the
chip the top level's drop to those shapes comes on top of the block's, so the
two levels must share the chip's budget. Size the top-level grid so that its
own drop at the block's M9 pins stays within the chip's budget less 1.00% at
1.1 GHz (0.91% at 1.0 GHz). Where the chip holds the whole path to 2%, that
leaves 1.00% (7.0 mV) to the top level at 1.1 GHz. Feed every strap, because the block's figure assumes that
all of them are supplied.

Views
-----

``make views`` builds the views of both revisions, and ``make
views-base`` or ``make views-narrow`` builds one. Each revision's views land
in ``build/views/<revision>/``:

=========================== =================================================
file                        contents
=========================== =================================================
``pec_engine.gds``          layout, copied from the final layout stage
``pec_engine.odb``,         routed database and DEF, copied
``pec_engine.def``
``pec_engine.lef``          abstract, every used layer blocked over the die
``pec_engine_slow.lib``     timing model at SS (0.63 V, 100 C), func mode
``pec_engine_fast.lib``     timing model at FF (0.77 V, 0 C), func mode
``pec_engine.v``            final netlist, without taps and fill
``pec_engine.spef``         parasitics of the final extraction, for both
                            corners
``pec_engine_func.sdc``,    constraints of each mode and grade, generated
``pec_engine_func_1100mhz`` (func at 1.0 GHz, func at 1.1 GHz, shift)
``.sdc``,
``pec_engine_shift.sdc``
``pins.csv``                pin table
``compare.txt``             the models' port timing against flat timing
=========================== =================================================

The base views come from ``build/layout/final`` and the narrow ones from
``build/narrow/final``. Both grades share the layout, the netlist, the SPEF
and the timing models, and differ only in the functional SDC. They follow the content of the routed layout, so a
layout that is rebuilt unchanged leaves them as they are. The ``.odb`` is the
layout tool's own database, so read the DEF in OpenROAD.

ASAP7 has one set of extraction rules, which serves the slow and the fast
corner alike, so one SPEF stands for both. Sign-off's own extraction shows the
same (49.27 pF of wire at SS and at FF).

The SDC of each mode is written by ``scripts/handoff_sdc.py`` from the
constraints in ``constraints/``, with each sourced file inlined, the variables
replaced by their values and the mean-arrival budgets resolved to the reference
register of that revision's layout. It reads alone in a fresh session.

Each timing model is written in a session of its own, with only that corner's
libraries and the SPEF loaded, because a session that holds both corners gives
the fast model the slow clock-to-output and hides hold misses at the top. The
models come from the func constraints without ``set_driving_cell``, so that no
driver on ``clk`` is counted into every arc. Shift timing at the top needs the
netlist, SPEF and shift SDC. Note these points when you use the models:

- The delay arcs (clock to output and the clock tree paths) carry no on-chip
  variation derate. Apply the block's 5% (0.95 early, 1.05 late) to the
  instance at the top.
- The setup and hold arcs already include the derates but no clock
  uncertainty, which the top level adds (30 ps setup, 8 ps hold).
- The model writer leaves out the crossing exceptions, which name clocks with
  ``-to``. No port path crosses between the clocks, so the port arcs are not
  affected.

``make views`` reads every view back, one fresh session for each mode: the
LEF, both models, the netlist, the mode's SDC and the SPEF. It fails on a read
error, a constraint gap or a pin that the netlist, the abstract and the models
do not agree on. It then compares each model's port arcs with flat timing of
the routed block at the same corner. Every port group agreed within 2.4 ps on
the base and within 0.9 ps on the narrow revision (``compare.txt``).

SRAM timing
-----------

The three macro types have typical timing views only. The flow and sign-off
use them at every corner with a 10% derate, so every figure on a path through
a macro is an estimate. This covers the block's internal setup and hold
slack, the minimum period in the models and the fixed macro powers of the
drop analysis. The port arcs do not pass through a macro, because every stream
port is registered next to the pin (interface guide, section "Streams") and so
is the register port.

ECO 1
-----

Release 1.3 makes the functional ECO 1 on both revisions. From ECO 1 on, the
dose class in ``dose_out_data[19:12]`` is the corrected dose rounded to the
nearest class and held at 255, min(255, (new + 1) / 2), where release 1.2
sends new[8:1] (interface guide, section "Streams"). Every other bit and port
keeps its function, and throughput and latency are those of release 1.2.

The ECO was made on each revision's routed release 1.2 database, and every
cell of release 1.2 that it kept stayed where it was. The pins and the
abstract are therefore release 1.2's. The pin tables and LEF abstracts of the
ECO views are the same files as release 1.2's, byte for byte: ``diff`` of
each ECO view's ``pins.csv`` and ``pec_engine.lef`` against its revision's, in
the views of the clean ``make signoff`` of ``ce92a53``, prints nothing, and
their MD5s are:

========================= ====================================== ======================================
view                      base and ``pec_engine_eco1``           narrow and ``pec_engine_narrow_eco1``
========================= ====================================== ======================================
``pins.csv`` (MD5)        ``d2ac31ed6f1e8b588d86acaf27bf2e05``   ``43b0c1aa56395f9d9b6409d7614c55a1``
``pec_engine.lef`` (MD5)  ``ba0b62907421bae989479ef7b72c69a5``   ``9d6ed4363f20974e40a8c9a28ffe89cb``
========================= ====================================== ======================================

The timing at the dose output port changes a little, so take the Liberty
models of release 1.3. The flat port timing of the ECO views against release
1.2's (``scripts/port_timing_diff.py`` on the views' ``ports_<corner>.tsv``
of the clean ``make signoff`` of ``ce92a53``, base revision) changed as
follows:

=============================== ===================== =====================
port and arc                    SS                    FF
=============================== ===================== =====================
``dose_out_data[19:12]``,       +7.8 to +19.7 ps      +3.8 to +9.4 ps
clock to output
other ``dose_out_data`` bits,   -0.04 to +1.4 ps      0.0 to +0.7 ps
clock to output
``dose_out_valid``, clock to    +6.3 ps               +3.6 ps
output
``dose_out_ready``, setup       +67.6 ps              +26.8 ps
``dose_out_ready``, hold        -1.5 ps               +1.3 ps
every other port                within 0.02 ps        within 0.02 ps
=============================== ===================== =====================

On the narrow revision the same arcs changed by +5.7 to +15.4 ps at SS
(+3.0 to +7.3 ps at FF) for ``dose_out_data[19:12]``, +59.5 ps (+23.1 ps) for
the setup of ``dose_out_ready`` and -2.6 ps (0.0 ps) for its hold; every
other port but the dose output's moved by at most 0.02 ps.

The flops of ``dose_out_data[19:12]`` now also feed the ECO's new logic
(the output register's hold select), and ``dose_out_ready`` also feeds its new load enables, so
these arcs carry more load or logic. The port budgets of the specification
still hold with margin (section "Clocks and timing").

Revision B
----------

Release 1.4 lays both revisions out again from the RTL with ECO 1 in it (the
RTL freeze of ``dc1ff73``). The function is that of release 1.3's ECO
revisions, with the dose class rounded to the nearest class (interface guide,
section "Streams"). Take the netlist, both Liberty models, the SPEF and the
SDC of release 1.4. Nothing physical changes at the boundary: the outline,
the pins, their order and layers and the LEF abstract are release 1.3's.
``diff`` of each revision's ``pins.csv`` and ``pec_engine.lef`` against those
of release 1.3's ECO views (clean ``make signoff`` of ``ce92a53``) prints
nothing, and their MD5s are:

========================= ====================================== ======================================
view                      base (1.3 ECO view and 1.4)            narrow (1.3 ECO view and 1.4)
========================= ====================================== ======================================
``pins.csv`` (MD5)        ``d2ac31ed6f1e8b588d86acaf27bf2e05``   ``43b0c1aa56395f9d9b6409d7614c55a1``
``pec_engine.lef`` (MD5)  ``ba0b62907421bae989479ef7b72c69a5``   ``9d6ed4363f20974e40a8c9a28ffe89cb``
========================= ====================================== ======================================

The port timing moved with the new layout, so take the Liberty models of
release 1.4. The flat port timing of the base's views against release 1.3's
ECO views (``scripts/port_timing_diff.py`` on the views' ``ports_<corner>.tsv``
of the two clean ``make signoff`` runs) changed as follows:

=============================== ===================== =====================
port and arc                    SS                    FF
=============================== ===================== =====================
``dose_out_data``, clock to     +9.9 to +45.5 ps      -0.5 to +14.9 ps
output
``dose_out_valid``, clock to    +38.7 ps              +8.3 ps
output
``dose_out_ready``, setup       -30.2 ps              -17.3 ps
``dose_out_ready``, hold        -0.9 ps               -2.4 ps
``shot_in_ready``, clock to     -58.4 ps              -28.8 ps
output
``shot_in_*`` inputs, setup     -1.0 to +73.6 ps      -3.1 to +34.2 ps
``shot_in_*`` inputs, hold      -37.1 to +3.0 ps      -16.2 to -0.4 ps
``reg_rdata``, clock to output  -65.6 to +81.5 ps     -36.4 to +26.4 ps
``reg_*`` inputs, setup         +23.1 to +61.8 ps     +11.7 to +33.0 ps
``reg_*`` inputs, hold          -47.2 to -16.8 ps     -30.7 to -9.9 ps
=============================== ===================== =====================

A positive change in a clock-to-output delay or an input's setup or hold
value means that the block needs more of the cycle. The narrow revision's
arcs moved within the same ranges. Sign-off holds every port budget of the
specification on both revisions (``slack`` and ``clocks`` in both modes).

The block now carries 1,368 spare cells in 76 groups, for metal-only changes
(specification, section "Spare cells"). They serve no function: every input
is tied low through its group's tie cell and every output is open. They add
only leakage, which the power figure includes. ``doc/spares_base.csv`` and
``doc/spares_narrow.csv`` list each spare (instance, master, lower-left
corner in um, orientation, group), written from each revision's final DEF by
``scripts/spare_table.py``. Both revisions have every spare in the same
place. A metal-only change at the top that touches the block must take its
cells from these groups and keep the block's pins and abstract.

ECO 2
-----

This section describes release 1.5, which you can build from ``aa9481b``.
Revision C (release 1.6) has ECO 2 in its RTL, and the spare map and the
spare tables named below belong to release 1.5 only.

Release 1.5 makes ECO 2 on both revisions as a change in the metal layers
alone, after revision B's tape-out. From ECO 2 on, STATUS bit 1 (``waiting``)
reads 1 while a tile header waits at the head of the shot input because
CONTROL.hold is set or both banks are in use (interface guide, section
"Registers"). Every other register, bit and port keeps its function, and
throughput and latency are those of release 1.4.

Every cell of revision B keeps its master, place and orientation. Seven
spare cells of five groups (four BUFx4 repeaters, a NOR2, a NAND2 and an
AND2) and the input of one inverter of the register file are rewired by the
spare map ``eco/eco2/spare_map.csv``, and only the 16 nets that the map
names were routed again, on M2 to M5 (specification, section "Metal-only
changes"). For integration this means:

- Take the netlist, the SPEF and both Liberty models of release 1.5, because
  the netlist and the parasitics of the changed nets are new. The SDC is
  unchanged. The flat port timing moved by at most 1.1 ps against revision
  B's (``shot_in_ready``, minimum clock to output at SS), and every other
  arc by at most 0.1 ps.
- Nothing changes at the boundary. ``diff`` of each ECO 2 revision's
  ``pins.csv`` and ``pec_engine.lef`` against revision B's (release 1.4)
  prints nothing, and their MD5s are those of the table in section
  "Revision B".
- The masks M1 to M5 and the cuts V1 to V4 are made again. V5 and all above
  it (M6 to M9, the power straps and their cuts V6 to V8) are unchanged, shape
  for shape, as are the cell layers.

=============================== =======================================================
file                            contents
=============================== =======================================================
``doc/spares_eco2_base.csv``    every spare of the base after ECO 2, with a state column
                                (``used by ECO 2`` or ``free``)
``doc/spares_eco2_narrow.csv``  the same for the narrow revision
=============================== =======================================================

Both revisions use the same seven spares, and 1,361 spares stay free for a
later change.

Revision C
----------

Release 1.6 is revision C. ECO 2 is now in the RTL, so STATUS bit 1
(``waiting``) comes from the synthesized logic rather than from spare cells,
with the same function as in release 1.5 (interface guide, section
"Registers"). The block is laid out at 1.1 GHz and signed off at 1.1 GHz and
at 1.0 GHz on the same layouts. Throughput and latency in cycles are those of
release 1.5 at both grades, so a tile takes 10% less time at 1.1 GHz. For
integration this means:

- Take the netlist, the SPEF and both Liberty models of release 1.6, because
  the block was synthesized and laid out again. Take the SDC of the grade
  that your chip runs (``pec_engine_func.sdc`` at 1.0 GHz,
  ``pec_engine_func_1100mhz.sdc`` at 1.1 GHz, ``pec_engine_shift.sdc`` for
  scan shift at either). Both functional SDCs now carry the register
  crossing budgets, which release 1.5 gave in shift mode only.
- Nothing changes at the boundary. The outline, the pins, their order and
  layers and the LEF abstract are release 1.4's. The MD5s of each
  revision's ``pins.csv`` and ``pec_engine.lef`` are those of the table in
  section "Revision B".
- The spare cells were placed again for the new netlist (1,332 cells in 74
  groups), so the spare tables of release 1.6 replace the earlier ones.
  ECO 2's spare map does not apply to revision C.

Revision history
----------------

=========== ======================= ==========================================
release     outline (w x h)         change
=========== ======================= ==========================================
1.0         base 196.0 x 244.89 um, first hand-off (make signoff on a clean
            narrow 190.08 x         checkout of ``12d7815``)
            244.89 um
1.1         base 200.448 x 250.56   both outlines sized again for the RTL
            um, narrow 194.4 x      freeze of ``88ed56d`` (the row buffer's
            250.56 um               carry store), at 50% utilization after
                                    placement; the floorplan was drawn again
                                    for the new outline (make signoff on a
                                    clean checkout of ``d70b886``, release
                                    bars passed on the same build)
1.2         as 1.1                  power recovery: each macro clock pin
                                    clocked through an access gate of its
                                    own, 79.8 mW instead of 113.7 mW; RTL
                                    frozen again at ``7810fb7`` (make signoff
                                    on a clean checkout of ``2a84fd7``,
                                    release bars passed on the same build)
1.3         as 1.1                  functional ECO 1 on both revisions: the
                                    dose class rounded to the nearest class
                                    instead of truncated (new[8:1]); pins
                                    frozen at release 1.2's places (make
                                    signoff on a clean checkout of
                                    ``ce92a53``, release bars of both ECO
                                    configurations passed on the same build)
1.4         as 1.1                  revision B: ECO 1 in the RTL, 1,368 spare
                                    cells for metal-only changes, both
                                    revisions laid out again with the pins,
                                    order, layers and abstract of release
                                    1.3 (make signoff on a clean checkout of
                                    ``67c8510``, release bars passed on the
                                    same build)
1.5         as 1.1                  metal-only ECO 2 on both revisions:
                                    STATUS bit 1 (waiting) from seven spare
                                    cells, masks M1 to M5 and V1 to V4 made
                                    again (make signoff on a clean checkout
                                    of ``aa4bc87``, release bars of both
                                    ECO 2 configurations passed on the same
                                    build)
1.6         as 1.1                  revision C: ECO 2 in the RTL, laid out at
                                    1.1 GHz and signed off at 1.1 and 1.0 GHz
                                    on the same layouts, crossing budgets in
                                    functional mode (make signoff on a clean
                                    checkout of ``c6bfa28``: SIGNOFF PASS for
                                    all four configurations, exit status 0;
                                    release bars of all four passed on the
                                    same build)
=========== ======================= ==========================================

Release 1.5 stays buildable from commit ``aa9481b``, release 1.4 from
``67c8510``, release 1.3 from
``ce92a53``, release 1.2 from
``2a84fd7`` and release 1.1 from ``d70b886``. From release 1.3 on, the
floorplan places every pin from the pin table. Release 1.3's base and narrow
layouts are release 1.2's, byte for byte; release 1.4's are new.

From release 1.0 to 1.1 the base grew by 4.448 um in width and 5.67 um in
height (47,998 to 50,224 um2 of die), and the narrow revision by 4.32 um in
width and 5.67 um in height (46,549 to 48,709 um2), with an east strip of
6.048 um instead of 5.92 um. The netlist's function, ports, pin edges and pin
layers are the same. Every pin moved with its edge: the east pins by the
width, the north pins by the height. Along their edges, the shot input pins
moved 45.792 um north with the store, in the same order, ``clk`` and
``rst_n`` moved 2.2 and 2.3 um east, and the dose output (1.4 to 4.2 um),
scan (0.2 to 10.0 um) and register port pins (0.7 to 72.9 um) took new places
in a new order within the new spans, which the pin placer chose for the new
floorplan. Take every place from
``pins.csv`` of release 1.1; none from release 1.0 carries over. The figures
compare the pin tables of the two releases' base layouts.
The scan chain outputs now carry an output budget in func mode instead of a
constant (section "Clocks and timing").

From release 1.1 to 1.2 the outlines, pin edges, pin layers and the ports'
function are the same. The pin placer, which runs on the new netlist, put 94
of the 198 pins in a new order along their own spans, on both revisions alike:
33 of the 34 dose output pins on the east edge (``dose_out_data``, ``dose_out_valid``
and ``dose_out_ready``, by 0.1 to 2.8 um), 58 register port pins on the north
edge (``reg_addr``, ``reg_wdata``, ``reg_rdata``, ``reg_req``,
``reg_ack``, ``reg_write`` and ``reg_rst_n``, by 0.1 to 5.3 um), and
``scan_en``, ``scan_in[7]`` and ``scan_out[7]`` on the north edge (2.5, 0.9
and 5.0 um). The other 104 pins, the shot input, ``clk``, ``rst_n``,
``reg_clk`` and the other scan pins among them, kept their places. Take every
place from ``pins.csv`` of release 1.2. The figures compare the pin tables of
the two releases' layouts.

From release 1.2 to 1.3 no pin, outline or abstract changed (section "ECO
1"), and the pin order of release 1.2 is now frozen. From release 1.3 to 1.4
none changed either (section "Revision B"), nor from release 1.4 to 1.5
(section "ECO 2"), nor from release 1.5 to 1.6 (section "Revision C"), whose
netlist, SPEF, Liberty models and SDC of each grade are new.
