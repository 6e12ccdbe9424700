Runs
====

One row a run that decided something. Setup slack is at SS with 5% OCV and
30 ps of uncertainty, hold at FF. "flow" figures are the layout flow's own
timing with its extraction, "sign-off" figures come from the sign-off command.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - first synthesis
     - ``aa46f71``
     - synthesis
     - -104 (ideal clocks)
     - -12,900
     - n/a
     - n/a
     - n/a
     - 40,873 cells
   * - first placement, 190 um
     - ``0480647``
     - placement
     - -40.5
     - -469
     - -5.6
     - n/a
     - n/a
     - 44,291 cells, 52.3%
   * - first GDS, 190 um
     - ``0480647``
     - sign-off
     - -271
     - -24,950
     - -16 (shift)
     - 0
     - 0
     - 59,141 cells, 57.4%
   * - repaired GDS, 190 um
     - ``b4a07da``
     - flow
     - +16.9
     - 0
     - +8.8
     - 1 gcell edge
     - 0
     - 46,593 cells, 52.9%
   * - frozen outline, 196 um
     - ``11f31ea``
     - sign-off
     - +34.7
     - 0
     - +9.7
     - 0
     - 0
     - 46,228 cells, 49.7%
   * - grid and bypass fixes, 196 um
     - ``cac6363``
     - sign-off (PASS)
     - +22.1
     - 0
     - +7.1
     - 0
     - 0
     - 47,846 cells, 49.8%
   * - narrow revision, 190.08 um
     - base of ``cac6363``
     - sign-off (FAIL: rtl, record)
     - +22.2
     - 0
     - +7.1
     - 0
     - 0
     - 47,846 cells, 51.4%
   * - carry store, fenced strip, 196 um
     - ``96b0801``
     - sign-off (PASS)
     - +42.6
     - 0
     - +9.5
     - 0
     - 0
     - 56,297 cells, 52.9%
   * - narrow revision, 190.08 um
     - base of ``96b0801``
     - sign-off (PASS)
     - +42.6
     - 0
     - +9.5
     - 0
     - 0
     - 56,297 cells, 54.6%
   * - release 1.0, both revisions from a clean checkout
     - ``12d7815``
     - sign-off (PASS, both)
     - +42.6
     - 0
     - +9.5
     - 0
     - 0
     - 56,297 cells, 52.9% and 54.6%
   * - 1.1 outline, arrangement A (store centred), 200.448 um
     - scratch, ``2361b74``
     - flow, routed
     - +22.8
     - 0
     - +8.7
     - 0
     - 0
     - 57,068 cells, 50.65%
   * - 1.1 outline, arrangement C (store north-west), 200.448 um
     - ``8ebb3ca``
     - sign-off (FAIL: sdc, runs stopped)
     - +33.0 (flow)
     - 0
     - +8.9 (flow)
     - 0
     - 0
     - 57,438 cells, 50.72%
   * - 1.1 outline, scan outputs by a false path alone, 200.448 um
     - ``fce406f``
     - sign-off (FAIL: constrained, exceptions, runs stopped)
     - +11.7 (flow)
     - 0
     - +9.7 (flow)
     - 0
     - 0
     - 56,295 cells, 50.49%
   * - 1.1 outline, shot input by the store, 200.448 um
     - ``7d3064f``
     - sign-off (PASS)
     - +27.5
     - 0
     - +9.1
     - 0
     - 0
     - 57,446 cells, 50.64%
   * - narrow revision, 194.4 um
     - base of ``7d3064f``
     - sign-off (PASS)
     - +27.5
     - 0
     - +9.1
     - 0
     - 0
     - 57,446 cells, 52.23%
   * - release 1.1, both revisions from a clean checkout
     - ``d70b886``
     - sign-off (PASS, both); release bars (PASS, both, on the same build)
     - +27.5
     - 0
     - +9.1
     - 0
     - 0
     - 57,446 cells, 50.64% and 52.23%
   * - macro access gates, trial: pins still on the tree's own buffers
     - ``7810fb7`` (RTL alone)
     - layout
     - +32.2 (flow)
     - 0
     - +9.1 (flow)
     - 0
     - 0
     - 57,820 cells, 50.75%, gates bypassed
   * - macro access gates, trial: synthesized ICGx1 on the pins
     - ``7810fb7`` (tree stage without sizing)
     - clock tree
     - +3.4 (flow)
     - 0
     - +1.0 (flow)
     - n/a
     - n/a
     - 59,289 cells, 51.10%, insertion 444 ps
   * - macro access gates, ICGx4 at each pin
     - ``7810fb7``
     - layout, power check 79.8 mW
     - +30.2 (flow)
     - 0
     - +8.5 (flow)
     - 0
     - 0
     - 58,235 cells, 50.78%
   * - release 1.2, first clean make signoff
     - ``197e93a``
     - sign-off (FAIL: record, power 79.8 mW against the recorded 113.7 mW)
     - +38.4
     - 0
     - +8.6
     - 0
     - 0
     - 58,235 cells, 50.78% and 52.37%
   * - release 1.2, both revisions from a clean checkout
     - ``2a84fd7``
     - sign-off (PASS, both); release bars (PASS, both, on the same build)
     - +38.4
     - 0
     - +8.6
     - 0
     - 0
     - 58,235 cells, 50.78% and 52.37%, 79.8 mW

   * - ECO 1, first base trial (neighbours at the origin)
     - ``c41bb61``
     - flow, ECO stage
     - +72.7 changed paths, +30.5 all (flow)
     - 0
     - +16.0 changed paths (flow)
     - n/a
     - 0
     - 111 + 8 cells added, 42 removed
   * - ECO 1, trial sign-off of the narrow ECO layout
     - ``368c03f``
     - sign-off (FAIL: frozen, on the 42 swept cells under the first configuration, which excepted only the new cells; record, which had no rows yet)
     - +38.7 (narrow)
     - 0
     - +8.6
     - 0
     - 0
     - 58,304 cells, 52.38%
   * - release 1.3, four configurations from a clean checkout
     - ``ce92a53``
     - sign-off (PASS, all four); release bars (PASS, both ECO configurations, on the same build)
     - +38.4, +38.6, +38.5, +38.7
     - 0
     - +8.6
     - 0
     - 0
     - 58,304 cells (ECO), 50.79% and 52.38%, 79.8 mW
   * - release 1.4, revision B, both revisions from a clean checkout
     - ``67c8510``
     - sign-off (PASS, both); release bars (PASS, both, on the same build)
     - +20.3, +20.3
     - 0
     - +8.7
     - 0
     - 0
     - 57,991 cells with 1,368 spares, 50.88% and 52.47%, 78.8 mW
   * - release 1.5, revision B and metal-only ECO 2 on both revisions, from a clean checkout
     - ``aa4bc87``
     - sign-off (PASS, all four, make exit status 0); release bars (PASS, both ECO 2 configurations, on the same build)
     - +20.3, +20.3, +20.3, +20.3
     - 0
     - +8.7
     - 0
     - 0
     - 57,991 cells with 7 spares used, 16 nets routed again on M2 to M5, masks V5 to M9 unchanged, 78.8 mW
   * - revision C, folded RTL at 0.909 ns (c0)
     - ``728f1ba``
     - placement; sign-off timing of its routed layout
     - -59.7 placed; +16.9 sign-off
     - -1,514 placed
     - +9.3
     - 0
     - n/a
     - 56,092 placed cells, 50.52%
   * - coefficient copies (c1)
     - ``9648220``
     - placement; flow after routing
     - -12.2 placed; +13.8 flow
     - -17 placed
     - +8.9
     - 0
     - n/a
     - 56,464 placed cells, 50.78%
   * - register bank gates, synthesis at 0.909 ns (h4)
     - ``c1ace09``
     - placement
     - -63.8
     - -3,083
     - n/a
     - n/a
     - n/a
     - 50.63%
   * - synthesis at 0.95 ns (x2)
     - ``bdb38ca``
     - placement; flow after routing
     - -52.4 placed; +12.3 flow
     - -428 placed
     - +9.7
     - 0
     - n/a
     - 55,317 placed cells, 50.46%
   * - release 1.6, revision C, both revisions at 1.0 and 1.1 GHz, from a clean checkout
     - ``54d265e``
     - sign-off (PASS for three configurations; the fourth stopped by a full disk); release bars (PASS for 1 of four)
     - +106.3, +106.3, +15.3, +15.3
     - 0
     - +9.0
     - 0
     - 0
     - 58,825 cells with 1,332 spares, 50.45% placed, 51.16% and 52.76% routed, 78.7 mW at 1.0 GHz and 83.3 mW at 1.1 GHz
   * - release 1.6, revision C, both revisions at 1.0 and 1.1 GHz, from a clean checkout with the machine to itself
     - ``c6bfa28``
     - sign-off (SIGNOFF PASS for all four configurations, make signoff exit status 0); release bars (make release on the same build: PASS for all four, exit status 0, 30 of 30 and 19 of 20 mutants on each)
     - +106.3, +106.3, +15.3, +15.3
     - 0
     - +9.0
     - 0
     - 0
     - the same final DEFs as ``54d265e``'s (MD5); 78.7 mW at 1.0 GHz and 83.3 mW at 1.1 GHz, IR drop 0.91% and 1.00%

Records: ``synth_first.rst`` (threshold-voltage mix and worst paths),
``signoff_first.rst`` (the first full sign-off, failures by class),
``rtl_freeze.rst`` (taps and outline), ``signoff_frozen.rst`` (sign-off of
the frozen outline), ``narrow_eco.rst`` (the narrow revision as an ECO on
the base layout), ``throughput_model.rst`` (the attempts on straddled tiles
and the carry store), ``rtl_refreeze.rst`` (the RTL frozen again with the
carry store, and its sign-off), ``release.rst`` (release 1.0),
``outline_1_1.rst`` (the outline of the current RTL freeze and its floorplan)
``release_1_1.rst`` (release 1.1), ``power_breakdown_1_1.rst`` (the
power of release 1.1 split by group, unit, clock tree part and macro, before
release 1.2's recovery), ``release_1_2.rst`` (release 1.2, the macro access
gates), ``eco1_bench.rst`` (the testbench of ECO 1), ``eco1.rst``
(release 1.3, ECO 1 on both revisions with the pins held), ``rev_b.rst``
(release 1.4, revision B with ECO 1 in the RTL and spare cells),
``setup_path_1_4.rst`` (the worst setup path of release 1.4 against release
1.3), ``eco2_bench.rst`` and ``eco2_status_edges.rst`` (the testbenches of
ECO 2), ``eco2.rst`` (release 1.5, the metal-only ECO 2 on both
revisions), ``find_net.rst`` (the net finder on release 1.5's and revision
C's netlists), ``rev_c.rst`` (release 1.6, revision C at 1.1 GHz) and
``raster_unit_tb.rst`` (the rasterizer unit testbench's lint list, and the
testbench in CI).
