Paihia-PEC design review
========================

The plan was reviewed against the requirements before design work started,
and again later from the plan alone. Each row gives the failing case that was
shown, its severity, the fix now in the specification or the reason for none,
and the bench run or flow step that covers it. Bench runs are named by their
``+test`` argument. The outcome of each covering run is kept in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Tile n + 1's header arrives while tile n is in its passes. With one
       shadow set copied at each header, tile n runs on tile n + 1's
       coefficients, target and size.
     - high
     - One shadow set a bank with the tile's header fields, copied when that
       bank's header is accepted. Each unit uses the set of the bank whose
       work it holds.
     - ``sizes`` (three back-to-back tiles with different sets, register
       writes between headers and in mid-tile), ``workload``
   * - 2
     - The 4,097th shot has no record slot and its sequence number wraps. An
       out-of-order shot has no bit in the record. An empty tile gives no
       output word.
     - high
     - Shots beyond 4,096 are accepted, discarded and counted, and the last
       word carries the error flag. The record has an excluded flag. An empty
       tile gives one word with the empty and last flags.
     - ``counts``
   * - 3
     - A 128 x 3 tile: the next pass reads rows 0 to 2 before the updater has
       written them, and the last row waits for a row that never comes. With
       one or two columns a line-buffer read overtakes the previous row's
       write.
     - high
     - Sequence-pointer interlock between the updater of pass k and the
       rasterizer of pass k + 1. The last row is updated once row R - 1 is
       written, with rows clamped. A row takes at least Cmin = 16 cycles.
     - ``sizes`` (1 x 1, 128 x 1, 1 x 64, 128 x 3, 128 x 9, 128 x 10)
   * - 4
     - After reset the row-buffer macros hold power-up contents. A shot at
       x = 127.5 of width 1 writes column 128, which aliases into another
       row's word.
     - high
     - One cleared flag a row-buffer word in flops, set by reset and by the
       row filter behind itself. Area beyond the tile is dropped. Line-buffer
       slots outside the tile read as zero.
     - ``edges``, ``reset_core``, gate-level runs from random and all-ones
       start states
   * - 5
     - The updater rule "exposure rows r and r + 1" needs row r + 2 or row
       -1, depending on where samples sit.
     - medium
     - Samples belong to cell centres. The updater uses rows r - 1 to r + 1,
       clamped, and starts row r once row r + 1 is written.
     - ``edges``, ``workload``
   * - 6
     - All 4,096 shots in rows 0 to 31 stall the row filter, so the tile
       takes about 31,500 cycles.
     - high
     - The row filter only reads the row buffer (cleared flags), and hits to
       one word merge. The 27,000-cycle bound is stated for a class of tiles
       (at most 64 shots in any row since row 17). Denser tiles stall and stay
       exact. Not removed: four rows of row buffer limit how far the
       rasterizer can run ahead.
     - ``workload`` (``bench_tile_cycles``), ``clustered``
       (``clustered_cycles``)
   * - 7
     - At 13 taps a density sample becomes exposure after six rows plus 23
       cycles, over the budget of five rows plus 22.
     - medium
     - TAPS is 9 or 11.
     - Assertion in the column filter on the latency from row start to
       exposure write, active in every bench run
   * - 8
     - A location-stitched chain mixes ``reg_clk`` and ``clk`` flops. Scan
       ports left untimed in ``func`` leave check_setup unclean.
     - medium
     - Chain 7 holds only ``reg_clk`` flops. In ``func`` the scan ports are
       held by case analysis or false-pathed, each with its reason.
     - Sign-off timing and crossings in both modes, the scan shift
       simulation, the floorplan check
   * - 9
     - Sized at 50% on the pre-scan netlist, the base grows by routing and the
       narrow revision ends at 56 to 59%.
     - medium
     - Utilization at freeze is measured on the placed, scan-inserted,
       repaired design with taps. Later growth is held to 8 points.
     - The floorplan check on the placed and routed database
   * - 10
     - Two pairs with 12 um channels are 105 um wide and the fourth macro
       covers the clock entry.
     - medium
     - The store stands against the west edge from x = 2 to 104 um with
       10 um channels. The clock enters into the south band under it.
     - The floorplan check in CI, the insertion-delay script after the tree

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 11
     - Shots at rows 5, 30, 6, 7. Comparing each row with the shot just
       before lets row 7 through into the slot that now holds row 31. An
       outside shot at row 60 in a 40-row tile excludes the valid row-31 shot
       after it.
     - high
     - Each shot's row is compared with the row of the last shot stored
       without the excluded flag, starting afresh at each header.
     - ``counts``
   * - 12
     - The formatter holds ``dose_out_ready`` low for 1,200 cycles in pass 3.
       The column filter keeps writing and overwrites exposure rows that the
       stalled updater still needs.
     - high
     - Exposure rows are counted globally across passes and tiles. The row
       filter starts a row only while its exposure row is less than the
       updater's lowest needed row plus 8.
     - ``stalls``
   * - 13
     - ``rst_n`` falls while a unit's clock gate is closed, so that unit's
       synchronous resets never act.
     - high
     - Every unit clock gate is forced open while the core reset is asserted.
       The minimum reset length is 8 ``clk`` cycles.
     - ``reset_core``, ``reset_both``
   * - 14
     - A tile header accepted halfway through a coefficient reload takes a
       mixture of old and new coefficients.
     - medium
     - CONTROL.hold keeps the next header waiting while the host reloads the
       set.
     - ``hold``
   * - 15
     - Port delays referred to the ``clk`` port leave out the neighbours'
       balanced insertion delay, so a failing input path signs off.
     - high
     - Both streams' delays are referred to the mean clock arrival at the
       registers at every corner, in repair and in sign-off.
     - Sign-off timing (port budgets), ``signoff run --early`` in CI
   * - 16
     - Word-aligned shots (one sample wide at x = 4k + 3.5) need two words in
       each lane, so 64 shots a row take about 160 cycles a row and a tile
       about 32,700 cycles.
     - medium
     - Fixed by the carry store of the third review. A straddled tile takes
       26,496 cycles.
     - ``straddled`` (``straddled_tile_cycles``), ``clustered``
       (``aligned_cycles``)

Third review
------------

A tile of 64 shots a row, each at x = 4k + 3.5 and y = r + 0.5, took 31,512
cycles in the testbench, because each shot took two beats in both row-buffer
macros. The row buffer gained a carry store, and the specification's class of
tiles for the 27,000-cycle bound was restated. The changed specification was
reviewed from the requirements and the specification alone.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - The class "at most 64 M + 250 shots in every run of M rows" admits
       tiles that miss 27,000 cycles: 314 shots in rows 10 and 15, none in
       rows 11 to 14 and 59 elsewhere take at least 27,228 cycles, and 314 in
       every fifth row at least 30,006. The rasterizer may start a row only
       two row periods ahead of the row filter, and a background near 64 a
       row leaves the updater no time to catch up.
     - high
     - The class is restated as no more than 64 shots in any row, whatever
       the alignment. The cycle model gives 28,164 and 37,645 cycles for the
       two cases, and 26,496 at the edge of the new class.
     - ``class_edge`` (``class_edge_tile_cycles``), ``straddled``, the
       throughput model's class cases
   * - 18
     - A carry entry is reused by row g + 3 once row g - 1 is read. If the
       row filter cleared the entry two cycles after the read of word 31, a
       shot of row g + 2 admitted in between would have its part in row g + 3
       cleared, or added to row g - 1.
     - medium
     - The entry is read and cleared in the cycle that the read is issued,
       with the cleared flag, and its value follows the word down the read
       pipeline. The rasterizer sees the count of read rows a cycle later.
       An assertion in the row buffer forbids a carry update and a read of
       the same entry in one cycle.
     - Rasterizer unit testbench (random and rate scenarios, paced row
       filter), ``straddled``, ``class_edge``
   * - 19
     - The floorplan figures leave out the carry store: 124 16-bit entries in
       flops add about 1,200 to 1,400 um2, so utilization after placement
       rises above the 50% at which the outline was frozen.
     - medium
     - Fixed in release 1.1. Release 1.0 kept the outline at 196.0 x 244.9
       um (52.3% after placement, 52.9% routed). Release 1.1 sizes the outline
       from the placed design of the new freeze at 50%: 200.448 x 250.56 um,
       49.88% after placement and 50.64% routed; the narrow revision is
       194.4 um wide at 52.23%.
     - Floorplan check in CI (utilization after placement within 49.5% to
       50.5%, with two failing outlines), run record "Release 1.1: the
       outline of the current RTL freeze"
   * - 20
     - A word-edge shot at x = 99.5 in a 100-column tile would carry into
       word 25, which the row filter never reads, and a later full-width tile
       on the same slots would read the stale part at column 100. The same
       holds for x = 127.5 and for row 64 of a 64-row tile.
     - low
     - The specification states that a part at or beyond column C or row R
       is dropped before both the word update and the carry.
     - Rasterizer unit testbench ``edges`` (a 100 x 4 tile followed by a
       full-width tile), ``edges``
   * - 21
     - The dense example (4,096 shots in rows 0 to 31, about 31,600 cycles,
       limited by the record fetch) holds only for shots at random
       positions. At the worst alignment the updater and the exposure window
       need at least 36,864 cycles.
     - low
     - The specification gives the alignment of each figure and the unit
       that limits it (about 37,000 cycles in the cycle model at the worst
       alignment).
     - ``clustered`` (``clustered_cycles``), the throughput model's class
       cases

Fourth review
-------------

Release 1.2 clocks each macro clock pin through an access gate of its own,
opened by that port's enable, because the macro views charge every clock edge
(run record "Power breakdown of release 1.1"). The change to the three macro
wrappers and the clock tree stage was reviewed by reading the RTL, the macro
models, the specification and the layout of a trial run, before the RTL was
frozen again. No cycle was found in which a gated macro behaves differently
from an ungated one: every enable comes from a register on ``clk`` or on an
open unit clock, read data is used only in the cycle after an enabled read,
and no port reads and writes the same word in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 22
     - The synthesized ``ICGx1`` access gate drives the 25 fF macro clock pin
       in 150 ps with a 310 ps slew, beyond the macro view's 227 ps table. The
       macro pins arrive at 405 to 442 ps against 249 to 290 ps at the
       flops, and hold repair doubles its buffers.
     - high
     - The clock tree stage sizes every access gate to ``ICGx4``, places it
       at its macro pin and hangs it on the parent net of the nearest leaf,
       in the place of a leaf buffer.
     - The project's clock check (insertion at most 350 ps to every macro
       pin, clock slew), sign-off ``clocks`` and ``slack``
   * - 23
     - The clock tree stage of release 1.1 hangs every macro clock pin on a
       buffer of its own from the register tree, so with the new RTL alone it
       bypasses each access gate and leaves it unloaded. The equivalence
       checks of the synthesized and placed netlists run before that stage.
     - high
     - The tree stage takes the access gates, not the pins, off the clock net
       and stops when a macro clock pin has no gate of its own. It is changed
       in the same commit as the RTL.
     - Sign-off ``equiv`` and ``rtl`` on the final netlist, ``power`` (the
       goal on ``power_mw``)
   * - 24
     - The row buffer's read-add-write loop (``rclk`` to ``rdata_out`` to
       ``wdata_in``) now launches at the read gate and is captured at the
       write gate, whose clocks part at the leaf's parent net.
     - medium
     - Both gates of a macro hang on the same parent net. The loop is signed
       off with the rest.
     - Sign-off ``slack`` at SS
   * - 25
     - An access gate held open, opened by another port's enable, or with its
       test enable high changes no output of the block, so the design's bench
       cannot see it. The bench's idle window sees only a gate held open.
     - medium
     - A unit testbench of the three wrappers compares read data with an
       ungated copy of each macro model and counts the pulses at every macro
       clock pin against the port's enable, cycle by cycle.
     - Macro wrapper unit testbench (``tests/unit/macros``, ten faults), run
       in CI

Fifth review
------------

ECO 1 rounds the dose class in ``dose_out_data[19:12]`` to the nearest class
and holds it at 255 (Paihia-PEC specification, section "Arithmetic"). The
change was reviewed from the requirements, the specification and the change
itself: the RTL and model patches, the ECO's bench case, the ECO script with
its cone script, and the reports and final layout of a trial run on release
1.2's base. The rounding holds at every limit that was worked through, and the
faults are in the ECO flow. Release 1.4 took ECO 1 into the sources and retired
its configurations, rules and scripts, so the rows below name them as they
stand at ``ce92a53``; the class-limit tiles of ``edges_eco1`` now run in
``edges_class``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 26
     - The ECO sign-off configurations keep ``placement`` and except only
       ``eco1_*``, but the sweep removes 42 cells of the start (the 24
       ``AO32x1`` data gates of the old cones and 18 inverters, such as
       ``_087878_`` and ``rebuffer2918``). On the trial layout sign-off
       ``frozen`` reports "fail placement: 42 changes: _057694_ (removed)
       ... and 37 more" and "fail listed: 1 frozen.except names that match
       no change: eco1_*", because an added cell counts as no change. In
       the narrow netlist the same 16 ``AO32x1`` gates drive only the changed
       D pins, so the narrow ECO sweeps them and fails in the same way.
     - high
     - Done. Both ECO configurations list the 42 swept cells, which are the
       same in both revisions, under ``except``, and ``eco1_*`` is dropped.
       The base ECO's ``frozen`` check then passed in a trial sign-off.
     - Sign-off ``frozen`` of both ECO configurations in ``make signoff``
       (not in CI)
   * - 27
     - The ECO script starts each new cell at the mean of the cells that it
       connects to. From the second pass on, that mean takes in new cells
       that no pass has placed yet, which still lie at the die origin. A cell
       of the incrementer whose neighbours are all new, such as
       ``eco1_079559_``, ends at (50.4, 61.8) um, and 32 of the 111 cone
       cells lie west of x = 100 um. The worst changed path
       (``result_head[0]`` to ``dose_out_data[16]``) runs about 385 um between
       its cells for registers 101 um apart. A replay of the loop on the
       trial netlist gives the placed positions within 2.0 um on average.
     - low
     - Done. The ECO stage averages only over placed cells. A rerun of the
       trial with that change left 2 cells west of x = 100 um (the reset
       taps beside ``rebuffer2492``, because leaves follow only buffers) and
       routed 2,644 um less wire (335,392 against 338,036 um). In the ECO
       stage as committed, repair then adds no cell and the changed paths
       keep +50.2 ps (base) and +37.1 ps (narrow) at SS in the flow, against
       +72.7 ps on the base before, because repair sized fewer cells. The
       fix saves wire, not slack.
     - Not covered. ``setup_changed.rpt`` gives the slack, but nothing checks
       where the new cells lie.
   * - 28
     - The ECO script reports 206 nets routed again, those whose pins
       changed, but the router also rewired 9 kept nets whose pins did not
       change (``net1412``, ``net2566``, ``_007085_`` and six more). The DEFs
       of release 1.2 and the trial differ in 96 kept nets, 119 new and 42
       removed, which is the 257 that sign-off ``frozen`` gives as
       ``nets_rerouted``. No clock net is among them.
     - low
     - Count rerouted nets by comparing the wires of the two DEFs, and quote
       that figure in the run record.
     - Sign-off ``frozen`` (figure ``nets_rerouted``), ``slack`` for the
       moved wires
   * - 29
     - Without the all-ones test, ``new[8:1] + new[0]`` wraps in 8 bits and
       a new dose of 511 (DOSE_MAX at reset) would give class 0. The patch
       gives 0, 1, 255, 255 and 255 for new = 0, 1, 509, 510 and 511, and
       equals min(255, (new + 1) / 2) for all 512 values. An excluded shot
       of starting dose 0xFF (record dose 510) takes the all-ones branch and
       keeps class 255, and the empty tile's word keeps class 0.
     - none
     - None needed.
     - ``edges_eco1`` from ``eco/eco1/gen_cases_eco1.py`` (22 DOSE_MAX
       values from 0 to 511 with no exposure, 8 DOSE_MIN values from 1 to
       511 with target 0, seven excluded doses, an empty tile), passed on the
       patched RTL with 727 words, 104 of them at new = 511
   * - 30
     - Rounding the write-back of passes 1 and 2 as well would move every
       later density (a shot with new = 141 after pass 1 would be rasterized
       as 142). The patch changes only the output word, and the write-back
       keeps the 9-bit new dose. Of the 21,749 compare points of the two
       synthesized netlists, 1,522 of them macro pins, only the D inputs of
       ``dose_out_data[19:12]`` and ``skid_word[19:12]`` differ.
     - none
     - None needed.
     - The ECO's equivalence job of the two synthesized netlists, the
       unchanged check of each ECO layout (16 of 41,793 points differ on the
       trial), the model test of the pass doses
   * - 31
     - A cone leaf mapped onto a wrong or inverting copy of its net would
       still pass the unchanged check, which only compares which points
       differ. The trial's final netlist was proved equal to the patched
       synthesis register by register with ``scan_en`` at 0 (21,741 points,
       scan outputs left out). Apart from the 42 removed cells, the only
       connections that changed on kept cells are the D pins of the 16
       registers.
     - none
     - None needed.
     - Sign-off ``equiv`` of both ECO configurations
   * - 32
     - New logic between the scan mux and the flop, or a rebuilt flop, would
       break a chain. The 16 flops stay ``SDFHx1`` with CLK, SE and SI on
       their nets, and only D moved. The scan mux inside each flop therefore
       still follows the new logic. A scan shift of the trial's final netlist
       passes all eight chains (1,423, 1,424 and 59 flops, no bit wrong).
     - none
     - None needed.
     - The project's scan shift check on each ECO layout
   * - 33
     - The trial adds no cell to a clock net, and the 595 clock nets are
       routed exactly as in release 1.2. Insertion delay at SS still moves
       from 310.4 to 311.3 ps (a line buffer's ``rclk``) by coupling to the
       new wires, within the 350 ps limit.
     - none
     - None needed.
     - Sign-off ``frozen`` (``clock_tree``, 0 changes on the trial), the
       project's clock check on each ECO layout
   * - 34
     - The incrementer and the copied read mux lengthen the path from the
       result slots to the output registers. On the trial's extracted
       layout the worst changed path keeps 71.9 ps at SS (210.5 ps in
       release 1.2), the skid register 105.7 ps and the output ports
       395.0 ps of slack. Hold at FF falls to 16.1 ps from ``dose_out_ready`` to
       ``dose_out_data[19]`` (25.7 ps before), the skid register keeps
       61.4 ps, and shift mode gives the same hold.
     - none
     - None needed.
     - ``setup_changed.rpt`` and ``hold_changed.rpt`` of the ECO run (72.7
       and 16.0 ps), sign-off ``slack`` in both modes

Sixth review
------------

Revision B takes ECO 1 into the RTL and adds spare cells for later
metal-only changes. The rows below come from reading the requirements, the
specification and the change.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 35
     - ECO 1 lives only as patches applied to a copy of the sources, so the
       frozen RTL, the model, the cases and the held testbench disagree on
       the dose class. An all-layer tape-out of that RTL would ship the
       truncated class, and ``signoff lock`` fails on the held cases.
     - high
     - Done. ECO 1 was approved, so its RTL, model and unit testbench
       patches are now in the sources and the RTL freeze moved to the commit
       that folds them in. The twelve cases are generated again from the
       model and equal the held ones byte for byte. The class-limit tiles of
       the ECO case follow the edge tiles in the run ``edges_class``, with
       the same stimulus and expected words.
     - Sign-off ``lock`` and ``bench``, the model test of the class-limit
       targets and its failing input (words with the truncated class)
   * - 36
     - The plan's spares were LVT with the claim that LVT is most of the
       logic. The final base holds 38,230 RVT, 12,093 LVT and 7,279 SLVT
       cells, and 99 of ECO 1's 111 cells in release 1.3's layout are RVT.
     - low
     - Done. The spares are RVT, and the plan gives the flavour with these
       counts.
     - The project's SLVT check on both revisions
   * - 37
     - The spare flop was a plain ``DFFHQNx1``. A pipeline stage made from it
       later could never join a scan chain. The clock, floorplan and placed
       checks leave spare flops out by name, so a spare put to use under its
       old name would drop out of them.
     - medium
     - Done. The spare flop is an ``SDFHx1`` with SE and SI tied low with its
       other inputs. The plan says that a change renames every spare that it
       uses and takes it out of the spare table. A spare that keeps its name
       while connected to anything but its tie net fails the spare check.
     - ``check-spares`` on both revisions, and its broken copy
       ``rewired.def`` in ``check-spares-bad``
   * - 38
     - A metal-only fix of more than a few gates finds few spares nearby.
       With one OR2, one AND2 and one XOR2 a group, the second-nearest group
       is over 25 um away for 7% of the cells, and a fix of ECO 1's size at
       the updater (eight each of XOR2, AND2 and OR2) needs eight groups.
     - medium
     - Partly done. An XNOR2 joined the mix, and the plan states the capacity
       (eight groups, the farthest about 45 um from the updater's centre).
       More cells a group would take the spares past 2% of the cell area.
     - Not covered by a check. The figure comes from the group list of the
       release 1.4 layout (run record "Release 1.4: revision B").
   * - 39
     - ``narrow-signoff`` ran the narrow checks, the spare check among them,
       only after a passing sign-off, so a failing sign-off hid them. The
       narrow spare check also read the plan of whatever base the build held,
       not the one the narrow revision was made from.
     - low
     - Done. The narrow checks run whatever the sign-off verdict, and the
       narrow start copies the base's plan with its scan chain list.
     - ``make signoff``
   * - 40
     - The spare check's broken copies covered only a missing, a moved and a
       rewired spare and a lost group. A resized, an unlocked or an east-strip
       spare was never shown to fail, the amount of 1% to 2% was not checked,
       the east limit was the narrow core edge rather than its endcaps
       (193.32 against 193.212 um), and a 100th group would have stopped the
       check.
     - low
     - Done. Three more broken copies, checks of the lock and of the amount,
       the endcap limit and group numbers of any width. Two more copies
       stitch a spare flop into a chain (SI on a chain net, QN on the next
       flop's SI) and clock it from a neighbouring flop's clock net. The
       check had passed both on its scan and clock rule, which found no clock
       net before the tree, so it now finds clock nets by their clock pins
       and chains by their scan links. ECO 2's spare map is checked in a mode
       of its own, with copies where a used input stays tied, a used input is
       left open, an unused spare is touched and a spare flop is used.
     - ``check-spares-bad`` in CI (``stitched.def``, ``clocked.def``),
       ``eco2-check-spares-bad`` (``half_tied.def``, ``floating.def``,
       ``unused_touched.def``, ``flop_used.def``)
   * - 41
     - The updater's unit testbench covers the ECO 1 rounding at its limits,
       but ran neither in CI nor in ``make signoff``.
     - low
     - Done. CI runs it.
     - ``ci-macros``
   * - 42
     - The spare tables and README named nothing of revision B, and the plan
       cited a run record that did not exist yet.
     - low
     - Done with the records of release 1.4.
     - Reading only
   * - 43
     - The 25 um bound held with 2.7 um to spare, at a hold buffer that the
       flow added after the groups were placed. Legalization moved a group's
       centre by up to 1.012 um, against "at most 1.0 um" in the plan (1.033
       um with the final mix).
     - none
     - None needed. The plan gives the measured figures, and the spare check
       fails a layout where a cell has no group within 25 um.
     - ``check-spares`` on both revisions
   * - 44
     - Spare flops are unclocked and their outputs float. The equivalence of
       the placed netlist with the RTL, the narrow equivalence, LVS and the
       sign-off ``equiv``, ``rtl``, ``constrained`` and ``clocks`` checks
       passed with them in a trial layout. The placed-design check failed on
       "There are 88 unclocked register/latch pins".
     - low
     - Done. The placed-design check accepts unclocked clock pins on spare
       flops only, and a copy with one spare flop renamed was seen to fail it.
     - ``ci-placed``, sign-off of both revisions
   * - 45
     - The plan kept the spare flops free of dont_touch because a dont_touch
       flop would stop the tree builder, and no run had shown that.
     - none
     - Done. A clock-tree trial on revision B's placement with the spare
       flops set dont_touch built the same tree (9,967 sinks on ``clk``, 63 on
       ``reg_clk``) and finished the stage with the same figures. The plan
       now says so, and the flops stay free of dont_touch.
     - Not covered by a check. The trial is not part of the flow.

Seventh review
--------------

ECO 2 adds STATUS bit 1 (``waiting``) as a metal-only change on revision B's
spare cells. The rows below come from reading the requirements, the
specification, the interface guide, the patches, the spare map and the ECO
stage, and from timing and cone simulations on the ECO 2 layouts.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 46
     - The crossing constraints state that data from ``reg_clk`` settles
       within one ``clk`` period, but only the shift constraints source them.
       Func mode times the crossing as a 1 ns path with clock latencies. With
       a one-period budget and no latencies, ``xfer_rdata[1]`` goes from
       +17.2 ps (revision B) to -25.0 ps (ECO 2) at SS, and ``xfer_rdata[10]``
       and ``[11]`` already missed it in revision B.
     - low
     - None in this release. The address is loaded on the ``reg_clk`` edge
       that raises the request, and the two-flop synchronizer gives it about
       two ``clk`` periods, so the read value is stable when it is taken.
       The crossings file should state two periods and func mode should
       check them. The change needs no timing exception.
     - Review timing run with the func constraints and the crossing budget;
       sign-off ``slack``, ``crossings`` and ``constrained`` pass
   * - 47
     - The ECO stage routes every net that the map names again as a whole,
       the tapped ones too, and the final stage reported only the new nets.
       The address term ``_014210_`` went from M1 to M3 to M1 to M5, and the
       worst path through it from +101.7 to +68.9 ps at SS.
     - low
     - Done. The final stage times every changed net at SS and FF
       (``eco_nets.rpt``), and its worst figure is the stage's
       ``eco_wns_slow_ps``. The worst slack of the block does not change.
     - ECO 2 final stage on both revisions
   * - 48
     - The ECO 2 bench does not hit a read in the cycle in which a header is
       taken or a bank is freed, a register-port reset while a header waits,
       or a header held by hold with one tile in flight (0x2). The
       interface guide argues these from the RTL.
     - medium
     - Done. A directed testbench on the patched RTL lands a read in the
       cycle in which a header is taken (0x0) and in which a bank is freed
       (0x2), pulses ``reg_rst_n`` while a header waits (0x3 after it), and
       holds a header with one tile in flight (0x2). All six cases pass on
       three seeds. Eight faults each fail exactly their listed cases, and
       revision B's RTL fails cases 2 to 5.
     - ``eco/eco2/unit`` in ``ci-eco2`` (run record "ECO 2: STATUS edge
       testbench")
   * - 49
     - The spare check in ECO mode did not require each new net to have one
       driver and each used spare output to have a load, so a map with an
       open output or two outputs on one net would have passed.
     - low
     - Done. Two more checks, and two more broken copies
       (``two_drivers.def``, ``output_unloaded.def``).
     - ``eco2-check-spares-bad`` in ``make signoff``
   * - 50
     - Nothing in the ECO rules proves the new function equal to the patched
       RTL at the changed register. The unchanged check shows only that
       ``xfer_rdata[1]`` differs from revision B.
     - low
     - Sign-off's ``equiv`` and ``rtl`` checks of each ECO 2 configuration
       compare the final netlist with the patched synthesis and the patched
       RTL, and pass. A cone simulation of 262,144 vectors over revision B's
       and the ECO netlist also found no mismatch against "STATUS read ?
       header_waiting : revision B's value".
     - Sign-off ``equiv`` and ``rtl`` of both ECO 2 configurations
   * - 51
     - The interface guide said that the shot input holds ready low with a
       header waiting, while STATUS.waiting rises as soon as the header is at
       the head of the buffer, with ready still high.
     - low
     - Done. The shot input paragraph now says when ready falls.
     - Reading only
   * - 52
     - A header in the buffer's second slot, or at the port, reads 0 for one
       cycle at most, because the word ahead of it always leaves the next
       cycle.
     - none
     - None needed. The interface guide says the bit rises once the header
       stands first in the input.
     - Reading only
   * - 53
     - Capture patterns of the old netlist would differ at ``xfer_rdata[1]``
       and see the used spares.
     - none
     - None needed. The project has no ATPG patterns. Chains and their order
       are unchanged, and the scan shift run passes on both ECO 2 netlists.
     - ``check-scan`` on both ECO 2 revisions
   * - 54
     - Only the GDS layer comparison and sign-off's ``frozen`` check protect
       V5 and above, because the stage routes every changed net again as a
       whole and a tapped net with wires on M6 would lose them.
     - none
     - None needed. The map taps only nets whose wiring lies on M1 to M5,
       and both checks pass with no shape changed from V5 up. The stage runs
       no antenna repair and no fill, and reports no antenna violation.
     - ``eco2-check-layers-bad``, sign-off ``frozen``

Eighth review
-------------

Revision C adds the 1.1 GHz grade on the same layout, local coefficient copies
in both filters, clock gates on the divider stages and the shadow sets, and
crossing budgets in functional mode. The rows below come from reading the
requirements, the specification, the RTL changes, the constraints of both
grades and the crossing testbench, and from bench, unit testbench, timing and
early sign-off runs on the revision C layout.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 55
     - The crossing testbench judged stability only at the edges where
       ``u_reg_file.access`` is high and at loads of ``reg_rdata``, in zero
       delay. A register that samples the held address on every ``clk``
       edge, one edge before the budget allows, with the decode taken from
       it, passed at both grades.
     - medium
     - Done. The bench now forces random values onto the receiving side of
       every held value from each change until the change plus the budget,
       on every capturing edge in that window, so an early sample reads
       garbage and the register model fails it. The planted register fails
       with 258 errors (1.0 GHz) and 275 (1.1 GHz), and a front-end
       counterpart fails too; the correct RTL passes six runs.
     - ``tests/unit/crossings`` faults ``core-every-edge`` and
       ``front-every-edge``, in CI
   * - 56
     - The 100 ps margin of the crossing budgets was argued from release
       1.2's tree skew (50.3 ps). On revision C the whole ``clk`` tree spans
       84.2 ps and the ``reg_clk`` tree 11.5 ps at SS with the late derate,
       and the timer applies no uncertainty to a budget without clock
       latency, so 125.7 ps must be covered.
     - medium
     - Done. The margin is 150 ps at both grades (1,850 ps and 1,668 ps to
       ``clk``, 19,850 ps back), argued from the whole trees. Synthesis of the
       changed constraints gave the same netlist, and the layouts were made
       again with them before sign-off.
     - Sign-off ``exceptions`` and ``slack`` of all four configurations
   * - 57
     - The crossing testbench's README said that the accesses sweep the
       phase on both sides. Back to ``reg_clk`` the shortest stable time
       stayed at 2.70 periods, because the core always answers 2 to 3
       ``clk`` periods after a ``reg_clk`` edge, so only the planted faults
       show that check working.
     - low
     - The README says so. The delay window of row 55 covers the read data
       as well.
     - ``tests/unit/crossings``
   * - 58
     - The hold exception back to ``reg_clk`` said that the read data hold
       at least five ``reg_clk`` periods. After a core reset that cuts an
       acknowledge short, the next load of ``xfer_rdata`` can come about
       38 ns after the capture's window opens, about 1.7 periods later.
     - low
     - Done. The reason names that case. Hold is still met by far.
     - Reading only
   * - 59
     - The divider's stage check starts at stage 1, while the specification
       said that every stage is checked.
     - low
     - The specification now says that stage 0 is left to the updater unit
       testbench, which fails 4 of 5 runs with a stage 0 gate that ignores
       ``advance``.
     - ``tests/unit/updater``, in CI
   * - 60
     - The power goal of the 1.1 GHz configurations carried the 1.0 GHz
       reason, and the sign-off power check needs the workload at the
       grade's period.
     - low
     - Done. Both 1.1 GHz configurations run the workload at 0.909 ns and
       keep the 105.2 mW goal, as the grade asks, with the reason reworded.
     - Sign-off ``power`` of both 1.1 GHz configurations
   * - 61
     - A comment in the column filter (older than revision C) gives the
       exposure write request one cycle early (H + 14 for H + 15). At 13
       taps the latency table would have no spare cycle left.
     - none
     - Not changed in revision C, so that the frozen RTL stays as laid
       out. The design runs at 11 and 9 taps only.
     - Reading only
