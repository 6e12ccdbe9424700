Narrow revision on the base layout
==================================

The narrow revision was built as an ECO on a copy of the base's final layout
(``make narrow NARROW_BASE_DIR=build/narrow_base``). That layout holds 47,846
placed cells and gives the same sign-off figures as commit ``cac6363``, but it
predates the row buffer's carry store (``88ed56d``). The narrow layout was then
given to the project's own checks and to the full sign-off run in both modes
and at every corner.

The ECO
-------

The die lost 5.92 um on its east side, to 190.08 x 244.89 um. All 34 east pins
moved west by exactly that, and the pin check found the other 163 signal pins
unchanged. No north or south pin lies in the strip. 899 rows were cut at the
new core edge and got an endcap each, after 955 taps and endcaps past it were
removed. The rebuilt grid matched the base's in all 121,808 supply shapes west
of x = 178.2 um. It has one M9 VDD strap fewer, since the base's east-most one
(x = 188.48 to 190.08 um) would cross the new core edge.

The base's fence of the east strip was empty. Its group held no instance from
the floorplan on, and the strip held only taps and fill. The cells that moved
lay west of the old fence but past the new row ends (x = 188.89 to 190.12 um):
179 of them, 8 of the output unit. Legalization moved 13 of them across more
than 12 rows, the farthest by 6.7 um. The 378 nets of moved cells and pins were
routed again with no router violation. Timing needed no repair.

========== =========================== ============== ============
stage      parasitics                  setup, SS      hold, FF
========== =========================== ============== ============
1_outline  placement estimate          +10.6 ps       +9.6 ps
5_route    global routes               +12.4 ps       +10.0 ps
6_eco      extracted                   +15.4 ps       +8.1 ps
final      extracted                   +15.2 ps       +8.1 ps
sign-off   extracted, 5% OCV           +22.2 ps       +7.1 ps
========== =========================== ============== ============

The repair branch of ``6_eco`` did not run in the build. In a trial with a
setup margin of 25 ps it sized 21 cells and added 2 buffers, and the 90 nets
it touched routed clean (setup +25.6 ps).

Sign-off
--------

The verdict was SIGNOFF FAIL, with 28 checks passed and two failed::

    FAIL  rtl          4 of 6 items passed, 930 s
            fail registers: 1590 of 7900 registers' next states differ from the RTL: u_row_filter.pair_q[5][0], ...
            fail macros: 12 of 1522 macro inputs differ from the RTL: u_row_buffer.g_lane[1].u_macro.u_macro/raddr_in[0], ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pec_engine_narrow: run once with --record, and commit it

Both come from the base, not from the ECO. The base layout is older than the
RTL, whose row buffer, row filter and rasterizer have changed since, so
``rtl`` compares the netlist with RTL that it was not built from. ``record`` fails until a run with
``--record`` writes the narrow rows. The narrow netlist was proved equal to the
base's final netlist, by ``equiv`` in functional mode and by the project's own
equivalence job with the scan chains included (register by register, 13 macros
compared at their pins). ``frozen`` passed all seven items, the 34 east pins
being the only changes. The base configuration's ``[[extra_bench]]`` was added
to the narrow one after this run, and a run of ``bench`` alone then passed 16
of 16 items.

=============================== ================ ================
figure                          base             narrow
=============================== ================ ================
die                             196.0 x 244.9 um 190.08 x 244.89 um
core area                       47,042 um2       45,614 um2
utilization                     49.8%            51.4% (limit 56%)
setup slack, worst mode         +22.1 ps         +22.2 ps
hold slack, worst mode          +7.1 ps          +7.1 ps
static drop                     1.40% (9.8 mV)   1.40% (9.8 mV)
insertion delay to clk sinks    223 to 254 ps    223 to 254 ps
clk skew, own check             31 ps            31 ps
SLVT share                      13.4%            13.4%
wire length                     279,019 um       279,042 um
=============================== ================ ================

The own checks passed on the narrow layout: SLVT share, insertion delay and
clock slew in both modes at both corners, outline and layers (at 190.08 um and
56%), scan shift through all eight chains, the four-state reset run and the pin
check. Each new check was seen to fail on its bad case.

Not checked: DRC ran on 100 of the die's 500 windows, the SRAM paths rest on
typical-only views, and the narrow figures are not yet in
``runs/signoff.csv``. The layout must be built again from the re-frozen base.
