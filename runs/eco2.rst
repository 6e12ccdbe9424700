Release 1.5: metal-only ECO 2
=============================

ECO 2 adds STATUS bit 1 (``waiting``) to both revisions after revision B's
tape-out, in the metal layers alone. Every cell keeps its master, place and
orientation. Seven spare cells and the input of one inverter are rewired by
the spare map ``eco/eco2/spare_map.csv``, the 16 nets that the map names are
routed again on M2 to M5, and every other net keeps its wiring exactly. The
specification's section "Metal-only changes" gives the tapped nets and the
reasons for each spare. All figures below come from ``make signoff`` on a
clean checkout of ``aa4bc87``, unless a row names another run.

Findings of the release 1.4 review
----------------------------------

- ``make signoff`` now runs the floorplan check on the placed base. Its
  exit status is part of the run's status, and this release's clean run
  ended with status 0.
- The worst setup path of release 1.4 was compared stage by stage with
  release 1.3's (run record "Release 1.4: the worst setup path against
  release 1.3"). The drop from +38.5 to +20.3 ps came from the new synthesis
  (34 ps slower gates on the carry chain before any repair) and from the
  repair after the clock tree (LVT cells worth 29 ps). It was not repair
  variation and not the spares, and the README now says so.
- The spare check gained broken copies with a spare flop stitched into a
  chain and one clocked from a clock net, and rejects both (design review,
  row 40). A clock-tree trial on revision B's placement with the spare flops
  set dont_touch built the same tree, and the specification now says so
  (row 45).

The change
----------

The patched RTL sets bit 1 of the STATUS read value to ``header_waiting =
head_header & ~in_tile & ~open_allowed`` of the intake (run record "ECO 2:
testbench of STATUS.waiting"). In revision B's netlist a simulation of every
net over the registers that feed it (a scratch script over the cells'
Liberty functions, not committed) found ``_014747_`` equal to NOT
``header_waiting``, and ``_014210_`` AND NOT ``_014214_`` equal to the STATUS
address. Sign-off's ``equiv`` and ``rtl`` checks against the patched
synthesis and RTL, and the review's own cone simulation (design review, row
50), confirm the result. The map builds NOT(``_033309_`` AND NOT(A AND B AND waiting)) in
front of the inverter ``_075410_``, which drives read value bit 1 into the
read data register's hold mux:

==================== ========================================= ===============
spare                function                                  group
==================== ========================================= ===============
BUFx4 (4)            repeaters of NOT waiting, 62, 79, 66 and  g22, g08, g11,
                     41 um apart (Manhattan)                   g25
NOR2x1               waiting AND B                             g43
NAND2x1              NOT(A AND B AND waiting)                  g43
AND2x2               new read value bit 1, inverted            g43
==================== ========================================= ===============

The positive ``header_waiting`` (``_014746_``) and the inverter's output
``_033310_`` both run on M6, so the map taps their complements, whose wiring
stays on M1 to M4. Below M6 no wire crosses a macro, so the term leaves the
store's channel to the south, runs east below the line buffers and north
east of the second line-buffer stack, 260 um in all.

The stage
---------

``flow/eco2.tcl`` reads the start DEF, rewires the 18 pins of the map, turns
every other net's wiring into special wiring (61,573 nets, 1.1 million
shapes), which the router keeps as it finds it, and routes the 16 changed
nets on M2 to M5. ``scripts/def_splice.py`` then puts the routing of the
changed nets into the start DEF and refuses a scratch layout whose vias,
components or pins differ. ``flow/eco2_final.tcl`` reads the spliced DEF,
writes the database, netlist and SPEF, and times every changed net. Both
revisions route in about 10 s with 8 threads.

================================= ==================== ====================
figure                            base                 narrow
================================= ==================== ====================
router violations                 0                    0
wire of the changed nets          358 um (M2 44, M3    358 um
                                  31, M4 139, M5 142)
nets new                          7                    7
nets removed                      0                    0
nets kept, pins changed           9 (4 tapped, 5 tie   9
                                  nets)
nets kept, wires changed only     0                    0
antenna violations                0                    0
================================= ==================== ====================

``scripts/gds_layer_diff.py`` compares the GDS of revision B and of ECO 2
layer by layer (the top cell's wiring with its vias, and every cell
placement):

======================== ================================================
layers                   result, both revisions
======================== ================================================
cells and places         same (177,668 instances)
M1, V1, M2, V2, M3, V3,  changed (M1: 72 shapes, 0.03 um2 of XOR, from the
M4, V4, M5               pin access of the rewired pins)
V5, M6, V6, M7, V7, M8,  same
V8, M9
======================== ================================================

The masks to make again are M1 to M5 and V1 to V4, nine in all. The same
comparison rejects a copy of the ECO GDS with one M8 strap moved by 76 nm
(``eco2-check-layers-bad``). Sign-off's ``frozen`` check keeps the base
layers, ports, pins, pin order, outline, clock tree and every shape of V5 to
M9 on both revisions, with 0 cells added, removed, resized or moved and 16
nets rerouted.

Timing of the changed nets
--------------------------

The final stage's timing (flow extraction, SS with 30 ps uncertainty and FF
with 8 ps), the same on both revisions:

======================== ============ ============ ===========================
net                      setup, SS    hold, FF     revision B
======================== ============ ============ ===========================
``eco2_waiting_n_1``     +102.9 ps    +294.4 ps    new
to ``_4``, NOR2 output
``eco2_read_value_1_n``  +93.4 ps     +59.6 ps     new
``_014210_`` (tapped)    +68.9 ps     +59.6 ps     +101.7 ps at SS
``_014214_`` (tapped)    +136.5 ps    +121.5 ps    +161.7 ps at SS
======================== ============ ============ ===========================

The worst path through a changed net starts at the register port's address
(``xfer_addr[3]``) and ends at ``xfer_rdata[1]``. The waiting term arrives
at 1,068 ps of 1,171 ps at SS. No timing exception was added.

Before and after
----------------

====================================== ==================== ==================== ==================== ====================
figure                                 revision B base      ECO 2 base           revision B narrow    ECO 2 narrow
====================================== ==================== ==================== ==================== ====================
spares used / free                     0 / 1,368            7 / 1,361            0 / 1,368            7 / 1,361
nets changed (new, kept with new pins) n/a                  16 (7, 9)            n/a                  16 (7, 9)
masks changed                          n/a                  9 (M1 to M5, V1 to   n/a                  9 (M1 to M5, V1 to
                                                            V4)                                       V4)
worst setup, sign-off (SS, OCV)        +20.3 ps             +20.3 ps             +20.3 ps             +20.3 ps
worst hold, sign-off (FF)              +8.7 ps              +8.7 ps              +8.7 ps              +8.7 ps
worst setup / hold on the changed      n/a                  +68.9 / +59.6 ps     n/a                  +68.9 / +59.6 ps
nets, flow timing
TNS, sign-off                          0                    0                    0                    0
power, workload run                    78.774 mW            78.774 mW            78.774 mW            78.775 mW
IR drop, worst rail                    0.89% (6.23 mV)      0.89% (6.23 mV)      0.89% (6.24 mV)      0.89% (6.24 mV)
insertion delay (SS), skew             222.5 to 269.7 ps,   222.5 to 269.7 ps,   222.5 to 269.7 ps,   222.5 to 269.7 ps,
                                       47.2 ps              47.2 ps              47.2 ps              47.2 ps
wire length, sign-off                  335,818 um           336,116 um           335,806 um           336,104 um
RTL compare points on random cycles    1,446 of 31,701      1,445 of 31,701      1,446 of 31,701      1,445 of 31,701
DRC windows checked (sign-off)         110 of 546           110 of 546           104 of 520           104 of 520
DRC windows with new wires checked     n/a                  7 of 30 (19 of 30    n/a                  7 of 31 (18 of 31
                                                            over four samples)                        over four samples)
====================================== ==================== ==================== ==================== ====================

The revision B columns come from the same clean run, whose revision B final
DEFs have the MD5s of release 1.4 (``c6aaff0e`` base, ``5f4ceca9`` narrow).
The ECO 2 final DEFs are ``e78111e5`` (base) and ``c410d572`` (narrow).
Revision B's own changed-net column is empty, and the two ``_0142xx_`` taps
had +101.7 and +161.7 ps there.

Checks
------

On both ECO 2 revisions, in the same run:

============================================ =========================================
check                                        result, base and narrow
============================================ =========================================
final netlist against the patched synthesis  sign-off ``equiv``: PASS
final netlist against the patched RTL        sign-off ``rtl``: PASS, 1,445 of 31,701 points rest on random cycles
final netlist against revision B's           1 of 42,097 compare points differs
                                             (``u_reg_file.xfer_rdata[1]``), as
                                             the two syntheses differ; a NAND
                                             turned into an AND is rejected
scan chains                                  same flops and order; the shift run
                                             passes through all eight chains
four-state reset run (patched bench)         BENCH PASS
insertion delay, skew, clock slew            222.5 to 269.7 ps, 47.2 ps, 73.1 ps
                                             (SS), as revision B
SLVT share                                   12.4%
outline, layers, routed utilization          pass, signals on M1 to M7, 50.88%
                                             and 52.47%
pin table                                    every pin in place
spare check with the map                     18 pins on their new nets, every
                                             other spare tied, tie nets driven,
                                             no spare flop used; 6 broken copies
                                             rejected
GDS layer comparison                         V5 to M9 unchanged; a moved M8
                                             strap is rejected
============================================ =========================================

Sign-off of the ECO 2 configurations (excerpt, base)::

    PASS  frozen       14 of 14 items passed, 508 s
            layer/V7: 0 changes
            layer/M8: 0 changes
    PASS  equiv        6 of 6 items passed, 562 s
    PASS  rtl          7 of 7 items passed, 2057 s
            note: not a full proof: 1445 of 31701 compare points rest on 20000 random cycles (u_column_filter.back_cen
    PASS  slack        42 of 42 items passed, 1004 s
            setup/func/SS: 0.020343 ns (at least 0), u_column_filter.mid_pair_lo[1][3]$_DFF_P_/QN to u_column_filter.mid_lo_q[2
            hold/func/FF: 0.008654 ns (at least 0), u_row_filter.pair_q[3][8]$_DFF_P_/QN to u_row_filter.window[8][15]$_DFF_P_
    PASS  power        4 of 4 items passed, 2305 s
    PASS  ir           2 of 2 items passed, 2860 s
    PASS  drc          3 of 3 items passed, 4076 s
            note: the deck ran on 110 of the die's 546 windows; --seed draws others
    PASS  goals        8 of 8 items passed, 0 s
            cells_added: 0 (at most 0)
            cells_moved: 0 (at most 0)
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pec_engine_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The patched bench and the STATUS edge testbench are described in their own
run records ("ECO 2: testbench of STATUS.waiting", "ECO 2: STATUS edge
testbench"). The patched bench fails on revision B's RTL at the first STATUS
read with a header waiting (``register 01 read 00000001, expected
00000003``).

Sign-off and release
--------------------

``make signoff`` ran on a clean checkout of ``aa4bc87`` from 09:59 to 12:33
and ended with status 0. It laid out revision B of both revisions again
(final DEFs equal to release 1.4's), made ECO 2 on both, ran the floorplan
check on the placed base (50.24%, band 49.5% to 50.5%), and gave::

    SIGNOFF PASS pec_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pec_engine_narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pec_engine_narrow_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pec_engine_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks of all four layouts, the narrow equivalence and the ECO 2
checks passed in the same run, and the views of all four configurations were
built and read back. ``diff`` of ``pins.csv`` and ``pec_engine.lef`` of each
ECO 2 revision against its revision B views prints nothing. The flat port
timing of the ECO 2 views moved by at most 1.1 ps against revision B's
(``shot_in_ready``, minimum clock to output at SS; every other arc within
0.1 ps), from ``scripts/port_timing_diff.py`` on the views'
``ports_<corner>.tsv``.

``make release`` then ran on the same build from 12:35 to 13:41 and ended
with status 0::

    SIGNOFF PASS pec_engine_narrow_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS pec_engine_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release bars, which count the design's bench alone, both show lines
100%, branches 99.4%, mutants 30 of 30 and control mutants 19 of 20 (the
column filter's clock gate held open, as in every release since 1.1).
Revision B's release bars of ``67c8510`` stand, because its final DEFs are
unchanged.

What was not run or stays open
------------------------------

- The crossing budget of one ``clk`` period is not checked in func mode.
  Under it, ``xfer_rdata[1]`` would miss by 25 ps after ECO 2 (design
  review, row 46). The function is not at risk, because the address is
  stable about two periods before the core reads it.
- Each tapped net was routed again as a whole, so ``_014210_`` lost 33 ps of
  slack and now uses M4 and M5 (row 47).
- DRC ran on sampled windows only: sign-off checked 110 of 546 windows on the base and
  104 of 520 on the narrow revision, 7 of them with new wires on each. Three
  more samples (``--seed 1`` to ``3``, side by side) found nothing either.
  Of the windows that hold new wires, 19 of 30 (base) and 18 of 31 (narrow)
  were checked over the four samples. The others, along the run south of the
  store and below the line buffers, were not.
- The ECO stage runs no antenna repair and no fill, because either could
  touch a base layer. ``check_antennas`` found no violation on either
  revision, and ASAP7 has no fill rules in the flow.
- The rule ``eco2-drc-seeds`` ran on the ECO 2 layouts of the working build
  (final DEFs with the MD5s of the clean run), not on the clean build, before
  the clean run finished.
