Release 1.4: revision B
=======================

Revision B is the next all-layer tape-out of both layouts. It takes ECO 1
into the RTL and carries spare cells for later metal-only changes, with the
outline, pins, pin order, layers and abstract of release 1.3.

ECO 1 in the RTL
----------------

The approved patches of the updater, the model and the updater's unit
testbench are in the sources from ``dc1ff73``, and the RTL freeze moved
there. The twelve cases generated again from the model equal the held cases
byte for byte, and ``signoff lock`` passes. The class-limit tiles of release
1.3's ECO case follow the edge tiles in the run ``edges_class``, with the same
commands and expected words as that case below its first line. A model test
checks every word of ``edges_class`` against the rounded class and counts each
targeted dose (odd new doses, new doses of 0, 1, 510 and 511, DOSE_MIN above
0, excluded shots, the empty tile, classes that differ from truncation); the
same count rejects the words with the truncated class. The ECO 1 patches,
rules, layout script and configurations left main. Release 1.3 stays
buildable from ``ce92a53``.

Spare cells
-----------

Placement inserts the groups after global placement, scan stitching and
electrical repair (``flow/spares.tcl``), as the specification's section
"Spare cells" plans them. On the layout of ``67c8510``:

=================================== ==================================================
figure                              value
=================================== ==================================================
groups                              76: 36 on the lattice, 17 for dense logic, 23
                                    to close gaps
cells                               1,368, 18 a group, all RVT
area                                149.6 um2, 1.70% of release 1.3's 8,798 um2
utilization after placement         50.24% with the spares (band 49.5% to 50.5%)
worst coverage distance             21.87 um (base), 21.87 um (narrow)
group centres moved by legalization at most 1.03 um
=================================== ==================================================

Three rounds led there. The first put groups on every lattice point of the
free rows, 88 groups and 152.7 um2 (1.74%), and the picture showed 12 of them
in the south-east rows, which hold no logic. Groups now go only where their
window holds logic, and the gap groups cover the placed cells rather than
every free row. The sixth review (design review, rows 36 to 44) then found
the LVT flavour wrong for this block, whose cells are two thirds RVT, and a
plain flop that could never join a chain. The mix became RVT, with an
``SDFHx1`` whose SE and SI are tied low and an ``XNOR2x2``, which took the
area from 131.9 to 149.6 um2. The wider groups left one global-placement
cell over a line buffer out of reach, so cells over a macro are no longer
targets for the gap groups.

The placed-design check failed on the first spare layout with "There are 88
unclocked register/latch pins". Sign-off's ``constrained`` check passed on
the same layout. The placed check now takes unclocked clock pins on spare
flops only, and a copy with one spare flop renamed (``stray_flop``) was seen to
fail it. ``check-spares-bad`` sees the spare check reject six broken copies of
the placed base: a spare moved by two sites, one in another flavour, one no
longer locked, one in the east strip, one input moved to a signal net, and a
whole group removed, which also leaves ``port_scan_in_1_0`` more than 25 um
from a group.

A column of gap groups stands at x = 124.4 um along the west line-buffer
stack. The 8 um channel between the store and that stack has no place wide
enough for a group inside the keep-outs, so its cells take groups east of the
stack.

.. figure:: ../doc/spares_base.png
   :width: 100%

   The spare groups (highlighted) on the base's final layout, with the other
   standard cells and the macros. Drawn by ``make spare-picture`` from the
   final DEF of the clean ``make signoff`` of ``67c8510``.

Sign-off
--------

``make signoff`` ran on a clean checkout of ``67c8510`` with ``build/``
empty, six threads a tool, the two sign-off runs side by side, from 05:17 to
06:28. It laid out both revisions and gave SIGNOFF PASS for both::

    SIGNOFF PASS pec_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pec_engine_narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks then passed on both revisions: the SLVT share
(12.4%), the clock check in both modes at both corners, outline and layers,
the scan shift through all eight chains, the four-state reset run, the pin
table check, and the spare check (``spares: passed`` on both, worst coverage
21.87 um at ``u_row_filter.tail[2][0]``); the narrow revision's pin move
check and its equivalence with the base passed too. The floorplan check is no
part of ``make signoff``; run by hand on the same build's placement
(``scripts/check_floorplan.py``), it passed with 50.24% in the band of 49.5%
to 50.5%, every scan flop but the spares on exactly one chain. The views step then
stopped, and make ended with status 2: the readback of the base's func views
found "Warning: There are 76 unclocked register/latch pins", the spare flops.
The readback now filters that list as the placed-design check does
(``31e4581``), and ``make views`` on the same build (06:28) built and read
back the views of both revisions with status 0, without building anything
else. The spare stage change of ``02347c4``, which only matters where a cell
is out of reach, was rebuilt on another build: both final DEFs have the MD5s
of this run (``c6aaff0e98a98f61e1631b78fc78e2bb`` base,
``5f4ceca95fbfc2ff12883de89da10dd6`` narrow).

Excerpt of ``pec_engine`` (the run log interleaves the two runs; these lines
are the ones whose check, item count and time match its ``report.json``)::

    PASS  rtl          7 of 7 items passed, 1802 s
            note: not a full proof: 1446 of 31701 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed, 3069 s
    PASS  ir           2 of 2 items passed, 2777 s
            note: static, with ideal supplies: VDD over its 18 pin shapes on M9; VSS over its 19 pin shapes on M9
    PASS  drc          3 of 3 items passed, 3644 s
            note: the deck ran on 110 of the die's 546 windows; --seed draws others
            note: 78688 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  coverage     3 of 3 items passed, 2966 s
    PASS  mutants      2 of 2 items passed, 3670 s
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s

Coverage on the new RTL is 100% of lines and 99.4% of branches (538 of 541),
and the mutants 30 of 30 and 20 of 20, 19 of 20 by the design's bench alone.
The narrow revision's ``frozen`` check counts 0 cells added, removed or
resized, 66 moved and 186 nets rerouted, and its DRC ran on 104 of 520
windows.

Release bars
------------

``make release`` (``signoff run --release`` on both revisions, six threads
each, side by side) then ran from 06:29 to 07:16 on the layouts, checks and
views that ``make signoff`` and ``make views`` had left in ``build/``, in the
same checkout moved on to ``31e4581`` (the commits in between change no
sign-off input that the layouts do not reproduce, as above). Both gave
SIGNOFF PASS, with nothing open::

    PASS  coverage     3 of 3 items passed, 1010 s
    PASS  mutants      2 of 2 items passed, 2626 s
            note: survivor 95 (control): rtl/pec_engine.sv:103: column_active stuck at 1 in 'column_active | core_reset', in the logic of u_column_gate.enable
    PASS  drc          3 of 3 items passed, 2632 s
    SIGNOFF PASS pec_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pec_engine_narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults

The bars count the design's bench alone: 1,242 of 1,242 lines, 538 of 541
branches, 30 of 30 mutants and 19 of 20 in control logic (bar 70%); the
survivor is the column filter's clock gate held open, as in release
1.3.

Before and after
----------------

Release 1.3 figures are those of its ECO revisions from the clean ``make
signoff`` of ``ce92a53``. Revision B figures come from the clean ``make
signoff`` of ``67c8510``. Timing figures are sign-off's, worst of both modes
and all corners.

==================================== ============ ============ ============ ============
figure                               1.3 base ECO 1.4 base     1.3 narrow   1.4 narrow
                                                               ECO
==================================== ============ ============ ============ ============
worst setup (sign-off)               +38.5 ps     +20.3 ps     +38.7 ps     +20.3 ps
worst hold (sign-off)                +8.6 ps      +8.7 ps      +8.6 ps      +8.7 ps
TNS                                  0            0            0            0
power on the workload run            79.79 mW     78.77 mW     79.79 mW     78.77 mW
IR drop, worse rail                  0.86%        0.89%        0.86%        0.89%
insertion delay at SS (own check)    230.4 to     222.5 to     230.4 to     222.5 to
                                     280.7 ps     269.7 ps     280.7 ps     269.7 ps
skew at SS (own check)               50.3 ps      47.2 ps      50.3 ps      47.2 ps
SLVT share                           13.2%        12.4%        13.2%        12.4%
utilization after placement          49.99%       50.24%       n/a          n/a
utilization routed                   50.79%       50.88%       52.38%       52.47%
instances placed (without spares)    53,918       54,892       n/a          n/a
                                                  (53,524)
instances routed (without spares)    58,304       57,991       58,304       57,991
                                                  (56,623)                  (56,623)
spares                               none         1,368 in 76  none         1,368 in 76
                                                  groups                    groups
spare area                           none         149.6 um2    none         149.6 um2
                                                  (1.70%)                   (1.70%)
worst coverage distance              n/a          21.87 um     n/a          21.87 um
DRC windows checked                  110 of 546   110 of 546   104 of 520   104 of 520
==================================== ============ ============ ============ ============

Release 1.3's placed figures are those of release 1.2's placement, which its
ECO kept. The insertion delay and skew of release 1.3 are its clock check on
the ECO revisions. The power fell by 1.0 mW, mostly in the clock tree and
the flops, and the spares add leakage only.

The worst setup path is still the column filter's carry chain, now
``mid_pair_lo[1][3]`` to ``mid_lo_q[24]`` (release 1.3: ``mid_pair_hi`` to
``mid_hi_q``), a chain of full adders and majority gates, mostly SLVT, within about
20 um at x = 170 to 176 um, where no spare group lies. Its slack fell from
+38.5 to +20.3 ps through the repair and sizing of this layout, not
through a spare. Setup at SS still holds with the 30 ps uncertainty.

Pins and abstract
-----------------

Each revision's ``pins.csv`` and ``pec_engine.lef`` from this run equal
those of release 1.3's ECO views (clean ``make signoff`` of ``ce92a53``):
``diff`` prints nothing for any of the four pairs, and the MD5s are
``d2ac31ed...`` (base) and ``43b0c1aa...`` (narrow) for ``pins.csv``,
``ba0b6290...`` and ``9d6ed436...`` for the LEF. The pin table check holds
both revisions to ``flow/pin_places.csv``, the narrow revision's 34 east pins
by exactly the 6.048 um strip. The netlist, both Liberty models, the SPEF and
the SDC are new; the integration notes give the port timing against release
1.3 (section "Revision B").

Not run or not checked
----------------------

- The DRC deck ran on 110 of 546 of the base's windows and 104 of 520 of the
  narrow revision's; other windows were not checked.
- No broken copy puts a spare in a scan chain or on a clock net (design
  review, row 40).
- The capacity of the groups for a large fix rests on the group list alone
  (row 38); no metal-only change was tried.
