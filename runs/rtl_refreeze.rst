RTL freeze with the carry store
===============================

Reason
------

The locked goal ``bench_straddled_tile_cycles`` holds a tile of 64 shots a row
that cross both a word edge and a row edge to 27,000 cycles in the steady
state. On the RTL frozen at ``e2be401`` (measured on ``6d99f9c``) the
straddled run took 31,536 cycles, because each such shot took two beats in
both row-buffer macros. The row buffer gained a carry store (commit
``88ed56d``, record "Straddled tiles: throughput model and the carry store"),
and the changed specification was reviewed (design review, third review).

The RTL is frozen again from commit ``88ed56d``. Later commits changed only
tests, documents and layout scripts. The tap count stays at 11, which keeps
the 13 macros of the plan and the filter as specified.

Layout
------

The outline stays at 196.0 x 244.9 um (47,998 um2 of die), which the locked
goal ``die_area_um2`` now holds to at most 48,000 um2. The carry store adds
about 1,400 um2 of cells, so utilization is over the 50% at which the outline
was first frozen. That miss is listed as open (``own:floorplan:utilization``).

While the narrow revision was built on the earlier base, the east strip's
fence turned out to be empty, because the scan swap rebuilt the output unit's
flops outside its group, and it started 1.2 um east of the narrow revision's
row ends. The floorplan now fences the output unit after the swap, from the
narrow row ends (x = 188.892 um), commit ``96b0801``. The 66 output flops then
sit near their east pins, which also raised setup slack after routing from
+15.3 to +34.4 ps.

Sign-off
--------

The layout of commit ``96b0801`` was given to the full sign-off run in both
modes and at every corner, with ``--record``
(``signoff run signoff/pec_engine.toml -j 6 --record``). The verdict was
SIGNOFF PASS, 28 checks passed and none failed::

    PASS  slack        42 of 42 items passed, 297 s
    PASS  bench        16 of 16 items passed, 712 s
    PASS  rtl          7 of 7 items passed, 1031 s
            note: not a full proof: 1452 of 31679 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed, 1364 s
    PASS  ir           2 of 2 items passed, 1411 s
    PASS  drc          3 of 3 items passed, 1615 s
    PASS  mutants      2 of 2 items passed, 1661 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS pec_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================ ================ ================
figure                           frozen at        frozen at
                                 ``e2be401``      ``88ed56d``
================================ ================ ================
synthesized cells, sign-off      40,919           50,311
cells after placement            43,942           54,085
utilization after placement      49.0%            52.3%
routed cells                     47,846           56,297
utilization routed (limit 54%)   49.8%            52.9%
setup slack, worst mode          +22.1 ps         +42.6 ps
hold slack, worst mode           +7.1 ps          +9.5 ps
static drop                      1.40% (9.8 mV)   1.22% (8.5 mV)
power                            109.8 mW         113.9 mW
``straddled_tile_cycles``        31,536           26,496
``tile_cycles``                  26,499           26,499
control mutants caught           19 of 20         20 of 20
================================ ================ ================

The figures before come from the sign-off record of ``cac6363`` and the
testbench on ``6d99f9c``. The column filter's clock gate held open (mutant 95)
is now caught by the extra bench, which watches the unit clocks while the
engine is idle. The design's own bench still cannot see it, because it only
changes clock activity.

Not run
-------

The project's own checks and the hand-off views were run afterwards on the
same layout. They are recorded with release 1.0, whose clean checkout gave the
same layout and figures.
