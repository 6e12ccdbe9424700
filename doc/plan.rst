Paihia-PEC specification
========================

Paihia-PEC is one proximity-effect-correction dose engine of the mask-writer
data-path chip. It takes the shots of one tile from the tile dispatcher,
corrects their doses over three iterations, and gives each shot's sequence
number and dose class to the shot formatter. A tile is a grid of up to 128
columns by 64 rows of samples, five-sample halos included, with up to 4,096
shots. The block runs at 1.0 GHz in ASAP7 and is closed flat.

The ports, protocols and registers are in the interface guide
(Paihia-PEC interface, all sections). This page fixes the numbers behind them:
word formats, arithmetic, timing, the internal structure and the floorplan.
The reference model (``model/pec_model.py``) follows this page bit for bit.

Normal operation
----------------

You first load the coefficients, weights, dose limits and targets through the
register port. The dispatcher then sends a tile as a header word, its shot
words and a tile-end word. The engine numbers the shots in arrival order,
stores them, and runs three iterations (passes) over the tile. Each pass
rasterizes the current doses into a density grid, filters the grid with two
separable Gaussian terms (backscatter and mid-range), and computes a new dose
for each shot from the exposure at its centre. After the third pass, one
output word per shot leaves in sequence order.

Two banks of the shot store let the next tile arrive while the current one is
in its passes, and the third pass of one tile overlaps the first pass of the
next. A register write applies from the next tile header on, because each bank
copies the registers into its own shadow set when its header is accepted.

Words and records
-----------------

Input word (64 bits). Bits not listed are ignored.

========== ============ =====================================================
word type  bits         field
========== ============ =====================================================
all        [63:62]      type: 0 idle, 1 tile header, 2 shot, 3 tile end
header     [6:0]        columns minus one (1 to 128 columns)
header     [13:8]       rows minus one (1 to 64 rows)
header     [17:16]      target select (one of the four TARGET registers)
shot       [10:0]       x of the left edge, in sixteenths of a sample (7.4)
shot       [25:16]      y of the top edge, in sixteenths of a sample (6.4)
shot       [35:32]      width in sixteenths, minus one
shot       [39:36]      height in sixteenths, minus one
shot       [55:48]      starting dose, in 1/64 of the nominal dose
========== ============ =====================================================

An idle word is accepted and ignored. The grid row of a shot is y[9:4] and its
grid column is x[10:4].

Shot record (39 bits, one per shot in the store): x [10:0], y [20:11],
width minus one [24:21], height minus one [28:25], dose [37:29] and the
excluded flag [38]. The record dose is in 1/128 of the nominal dose, so a
shot's starting record dose is twice its starting dose. The dose class sent
out is the record dose rounded to the nearest class and held at 255 (section
"Arithmetic").

Output word (32 bits):

========= ==========================================================
bits      field
========= ==========================================================
[11:0]    sequence number, the shot's arrival index in its tile
[19:12]   dose class
[20]      last word of the tile
[21]      error: the shot is excluded, or (on the last word) shots were
          discarded from this tile
[22]      empty tile: the tile had no shots
[31:23]   zero
========= ==========================================================

Tile rules
----------

- The sequence number counts the shots of a tile from 0, in arrival order.
  Shots beyond the 4,096th are accepted, discarded and counted in DISCARDED,
  and the tile's last output word carries the error flag. A discarded shot
  is not checked for exclusion and does not count in EXCLUDED.
- A shot is excluded when its grid column is at or beyond the tile's columns,
  its grid row is at or beyond the tile's rows, or its grid row is lower than
  the grid row of the last shot of the same tile stored without the excluded
  flag. That row starts at 0 at each header. An excluded shot is stored with
  its excluded flag, left out of rasterization and of dose updates, and sent
  out with its starting dose (dose class equal to its input dose) and the
  error flag. EXCLUDED counts them.
- Area that falls beyond the tile's last column or row is dropped.
- A tile with no shots gives one output word: sequence number 0, dose class
  0, last and empty flags set.
- A shot or tile-end word outside a tile, and a header inside a tile, are
  accepted and dropped, and PROTOCOL counts them. A header inside a tile does
  not end it.
- Tiles leave in the order they arrived.

Arithmetic
----------

All values are unsigned integers, every division truncates, and "sat16" means
the smaller of the value and 65,535. The tile has C columns and R rows. The
filters use TAPS taps, H = (TAPS - 1) / 2 (5 at 11 taps, 4 at 9).

Rasterization. For a shot with record fields x, y, w = width + 1 and
h = height + 1, the column overlap is found from c0 = x[10:4] and
fx = x[3:0]: when fx + w is at most 16, the shot covers column c0 by w
sixteenths; otherwise it covers c0 by 16 - fx and c0 + 1 by fx + w - 16.
Rows follow in the same way from r0 = y[9:4] and fy = y[3:0]. Each covered
sample (c, r) inside the tile receives
``floor(dose * ax * ay / 64)``, where ax and ay are its overlaps. A density
sample d(r, c) is the sat16 running sum over the non-excluded shots in
sequence order (each addition saturates).

Row filter, for each term T (back, mid) with coefficients k_T[0..H]
(12-bit, in units of 1/4096)::

    f_T(r, c) = sat16( (k[0]*d(r,c) + sum_{i=1..H} k[i]*(d(r,c-i) + d(r,c+i))) / 4096 )

with d = 0 outside columns 0 to C - 1.

Column filter, with the same coefficients::

    g_T(r, c) = sat16( (k[0]*f_T(r,c) + sum_{i=1..H} k[i]*(f_T(r-i,c) + f_T(r+i,c))) / 4096 )

with f = 0 outside rows 0 to R - 1.

Exposure, with the 16-bit term weights in units of 1/4096::

    e(r, c) = sat16( (BACK_WEIGHT * g_back(r,c) + MID_WEIGHT * g_mid(r,c)) / 4096 )

Update. Samples belong to the centres of their cells. For a non-excluded shot
the centre in 1/32 of a sample is cx = 2x + w and cy = 2y + h. With
u = cx - 16 and v = cy - 16 (signed), i0 = floor(u / 32), fx = u mod 32,
j0 = floor(v / 32) and fy = v mod 32. The four samples are columns i0 and
i0 + 1 and rows j0 and j0 + 1, each index clamped to the tile (0 to C - 1,
0 to R - 1)::

    E_i = ( (32-fy)*((32-fx)*e00 + fx*e10) + fy*((32-fx)*e01 + fx*e11) ) / 1024
    E   = E_i + (FORWARD * dose) / 16
    q   = (dose * target) / E                 (E = 0 gives DOSE_MAX)
    new = min(DOSE_MAX, max(DOSE_MIN, q))

where e00 is e(j0, i0), e10 is e(j0, i0 + 1), e01 is e(j0 + 1, i0) and e11
is e(j0 + 1, i0 + 1), dose is the record dose and target is the selected
TARGET register. The new dose replaces the record dose after the first and
second passes. After the third pass it is sent out as a dose class and not
written back. Each pass rasterizes the doses that the previous pass left, so
pass 1 uses the starting doses.

The new dose is rounded to the nearest class and held at 255::

    class = min(255, (new + 1) / 2)

A new dose of 511 (DOSE_MAX at its reset value) therefore gives class 255,
not 256 or 0. The record dose of an excluded shot is even, so it keeps its
input dose as its class, and the empty tile's word keeps class 0. The rule is
ECO 1, which was approved for revision B and is now part of the RTL. Releases
up to 1.3's base layouts truncated (class = new[8:1]), as the revision
history of the integration notes says. Because of ECO 1 the RTL freeze moved
to the commit that folds it into the sources, and no port, register, tile
rule, throughput or latency changed with it.

Registers
---------

The register map, reset values and access rules are in the interface guide.
The shadow set of a bank holds the coefficients, both weights, FORWARD,
DOSE_MIN, DOSE_MAX, the target chosen by the header's target select, and the
header's columns and rows, all copied when that bank's header is accepted, and
the tile's shot count and discard flag, set at its tile end.

STATUS has one bit in revision B, idle (bit 0), which is 1 when no tile is
open or in flight. A tile is in flight from the acceptance of its header until
the updater has handed its last word to the output and the column filter has
written the last exposure row of its third pass, whichever is later, and two
tiles in flight fill both banks. ECO 2 (release 1.5) adds bit 1, waiting, and
changes nothing else. It is 1 when the word at the head of the intake's input
buffer is a tile header, no tile is open, and the sequencer does not let a
tile open because CONTROL.hold is set or two tiles are in flight. A header
inside an open tile is a protocol error and gives 0. The bit has no state of
its own, so it is 0 in a core reset, which empties the input buffer, and it
falls in the cycle in which the header is accepted. A read returns the bit of
the cycle in which the core serves it, as it does for the counters.

Timing and throughput
---------------------

The filters take one sample a cycle. A pass streams R + H row periods: rows 0
to R - 1 and then H zero rows that drain the column filter. A row period is
P = max(C, Cmin) cycles, with Cmin = 16, which covers the line buffers'
write-to-read distance. The column filter writes exposure row r while the row
filter reads density row r + H. The latency from the row filter's first read
of a row to the exposure write of row r - H at the same column is at most 22
cycles, shared as follows.

=========================== ======
stage                       cycles
=========================== ======
row-buffer read and carry   3
row window                  5
row multiply and sum        4
column multiply and sum     5
term sum                    2
window write                2
spare                       1
=========================== ======

A pass therefore takes (R + H) * P + 22 cycles: 8,854 for 128 x 64 at 11
taps and 8,726 at 9 taps. Passes and tiles follow back to back, so a stream of
full tiles takes 3 * (R + H) * P = 26,496 cycles a tile in the steady state,
against the limit of 27,000. A tile of few rows takes longer, because the
first shots of each pass wait for the last updates of the pass before.

The rasterizer takes one cycle for each shot that is not excluded, because a
shot updates one word in each row it covers. A shot waits while the row
filter reads the macro that it needs, and the row filter reads one word in
every four cycles of its row, so the rasterizer has at least 96 cycles of
every row period of a full-width tile. The units behind it have their own
rates, in shots of one row a row period of 128 cycles:

=============================================================== ==========
unit and rate                                                   shots
=============================================================== ==========
updater, one cycle a shot, two for a shot whose four samples     64 to 128
lie in two exposure words
shot store, three macro accesses a shot                          85
rasterizer, with the row filter's reads                          96
record fetch, four records in five cycles                        102
=============================================================== ==========

A full-width tile therefore meets the 27,000-cycle bound in the steady state
whenever no row holds more than 64 shots, whatever the shots' positions,
sizes and alignment. A shot belongs to the row of its y[9:4]. The edge of
this class is 64 shots in every row, each centred on an exposure-word edge
and on a row edge (x = 4k + 3.5 and y = r + 0.5), which keeps the updater
busy in every cycle. Denser rows are outside the class. The queues between
the units absorb some of them, so many such tiles still meet the bound, but
one row of more than 224 shots always stalls the row filter (192 when the
shots cross a row edge), because the rasterizer may start a row only two row
periods ahead of it. A stalled row
filter waits at the start of a row until the rasterizer has finished it. The
results stay exact, and the tile takes longer: 4,096 shots at random positions
in rows 0 to 31 take about 31,600 cycles a tile, limited by the record fetch.
At the worst alignment the same rows take about 37,000 cycles in the cycle
model of the rasterizer and row buffer, limited by the updater and the
exposure window. These rates hold at 11 taps.

The updater starts the shots of row r once exposure row r + 1 is written
(row R - 1 once it is written), so the last rows of a pass are updated during
the first rows of the next.
In the last pass, with the output ready, the shots that wait for the same
exposure row leave at least four words in every five cycles when each shot's
four samples lie in one exposure word (the pace of the updater's four store
reads in flight), and one word in two cycles when they straddle two words.

Speed grades
------------

The block has two speed grades on the same layout. The 1.0 GHz grade is the
mission's. At the 1.1 GHz grade ``clk`` runs at 0.909 ns, and every other
figure stays as it is, the port budgets in absolute time (450 ps at the west
edge, 400 ps at the east edge and 5.0 ns at the north edge) included. The
latency table above and the tile times hold in cycles at both grades.
Synthesis and the layout work to the 1.1 GHz constraints, and sign-off judges
each layout at both grades.

The folded RTL of revision C, before any change for speed, was placed at
0.909 ns with scan, clock gates, OCV and uncertainty in (run record "Revision
C at 1.1 GHz", placement run c0). At the slow corner, 91 endpoints failed,
with a TNS of -1,514 ps. They fall into these path classes:

==================================================== ========= ======== ========= ====================
path class                                           failing   worst    TNS (ps)  within 45 ps
                                                               (ps)               of failing
==================================================== ========= ======== ========= ====================
quasi-static coefficient registers to the filters    90        -59.7    -1,512    235
column filter carry chain                            1         -2.2     -2        85
row filter                                           0         +4.2     0         17
macro access, ports, clock gate enables, crossings   0         none     0         0
other (rasterizer, updater)                          0         +7.1     0         26
==================================================== ========= ======== ========= ====================

The failing paths start at the sequencer's shadow sets (``params``), cross
the die to the filters, pass the bank multiplexer and feed the partial
products of the coefficient multiplies. Three of them start at the column
filter's bank select (``token_bank``) of the same multiplexer and are counted
with the class. The plan for each class is as follows.

- Quasi-static coefficients. Each filter holds the coefficient halves (and
  the column filter its term weights) of the bank that the multiply will
  use in a local register, selected one stage ahead from the token's bank
  (``tap_back_coef`` and ``tap_mid_coef`` from ``token_bank[2]`` in the
  column filter and from the centre token as it moves into ``tail[0]`` in
  the row filter, ``weight_back`` and ``weight_mid`` from
  ``token_bank[5]``). The multiplies then read a register beside them, and
  the bank multiplexer and the wire from the sequencer leave the cycle. No
  stage is added, so the latency table does not change. The copies are 320
  flops at 11 taps, without reset, on their filter's clock. They are exact
  because a shadow set is written only when a tile opens into its bank,
  which ``open_allowed`` allows only after ``tile_done`` has released the
  bank's previous tile, after its last exposure row was written, so no
  valid token of that bank is in the filters then. The products of an
  invalid token reach no output. Assertions in both filters compare each
  copy with the shadow set of the token's bank for every valid token.
- Column filter carry chain and row filter. The sums of the partial products
  (``*_pair_*`` to ``*_lo_q`` and ``*_hi_q``) are within 3 ps of the period
  after placement and close after the tree and repair. They get no RTL
  change unless the routed layout misses.
- Macro access, ports, clock gate enables and crossings have no failing or
  near-failing endpoint at 0.909 ns, so they are not changed. The crossing
  budgets count in clock periods (section Clocks and test).
- The rasterizer and updater paths keep 7 ps or more and are left to repair.

After the coefficient copies and the register bank clock gates (section
"Clocks and test"), with synthesis working to 0.95 ns, the released base
fails 0.909 ns after placement on 40 endpoints by at most 24.7 ps (TNS -313
ps): 29 in the column filter's multiply and sum paths, 9 in the row filter's
and 2 in the updater. None is left in the coefficient class. Synthesis at
0.909 ns would leave the placed base 0.17 points above the utilization band,
so it works to 0.95 ns and the layout closes 0.909 ns with placement, the tree
and repair. After routing, the worst setup path at both grades is the row
buffer's macro read into the rasterizer (``rdata_out`` to
``last_sum``), with +106.3 ps at 1.0 GHz and +15.3 ps at 1.1 GHz at sign-off.


Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register port's front end.
Each is asserted asynchronously and released through its own two-flop
synchronizer. ``rst_n`` must stay low for at least 8 cycles of ``clk``, and
``reg_rst_n`` for at least 8 cycles of ``reg_clk``. With both asserted, each
meets its own minimum. While the core is in reset every unit clock gate is
open, so every flop sees the reset. What each reset does at the ports is in the
interface guide.

Internal structure
------------------

============== ================= ===========================================
unit           module            memories
============== ================= ===========================================
intake         shot_intake       none
shot store     shot_store        4 x fakeram7_2048x39 (bank b uses macros
                                 2b and 2b + 1, record s in macro s[0] at
                                 address s[11:1])
rasterizer     rasterizer        none
row buffer     row_buffer        2 x fakeregfile_64x64, carry store in
                                 flops
row filter     row_filter        none
column filter  column_filter     H x fakeregfile_128x64 (line buffers)
exposure       exposure_window   2 x fakeregfile_128x64
updater        dose_updater      none
output         dose_output       none
registers      reg_port,         none
               reg_file
sequencer      pec_sequencer     none
============== ================= ===========================================

Each unit works through the same sequence of jobs, one job a pass:
tile 0 passes 1 to 3, then tile 1, and so on. Tile t lies in bank t mod 2.
A unit starts a tile only once that tile's end word has been taken, and uses
the shadow set of the bank whose work it holds. The units are coupled only by
the counters below, so that no unit needs to know how far another has got.

- Density rows are numbered globally across jobs (a job's row 0 follows the
  previous job's last row). The row buffer holds global row g in macro g[0],
  slot g[1], word address {g[1], c[6:2]}, four 16-bit samples a word with
  column c mod 4 in bits 16(c mod 4) + 15 to 16(c mod 4).
- The rasterizer may add a shot whose global row is g (it writes rows g and
  g + 1) only while g is at most the row filter's count of fully read rows plus
  2. The row filter may start density row g only once the rasterizer has
  finished every shot that touches it.
- A flag for each row-buffer word (128 flags in flops) marks it cleared. Reset
  sets every flag, the row filter sets a flag once it has read the word, and a
  rasterizer write clears it. A cleared word reads as zero to both readers, so
  the power-up contents of the macros are never used.
- A shot that covers columns c and c + 1 with c mod 4 = 3 crosses a word
  edge. Its part in column c + 1 goes into a carry entry for that word and
  row instead of a second word update, so every shot takes one word update in
  each row it covers. The carry store holds one 16-bit entry for each word
  except word 0 of each of the four rows in the row buffer (124 entries in
  flops), at the word's own address. A part in a column at or beyond C, or in
  a row at or beyond R, is dropped before both the word update and the carry.
  The row filter reads and clears the entry in the cycle that it issues the
  word's read, as it sets the word's cleared flag, and the entry's value
  follows the word down the read pipeline and is added into sample 0 of the
  word. Reset clears every entry. Each addition saturates, so a sample is
  still the sat16 sum of its shots' contributions, whatever their order.
- Exposure rows are numbered globally in the same way. The exposure window
  holds global row g in macro g[0] at word address {g[2:1], c[6:2]}. The row
  filter starts the row whose exposure row is g only while g is less than the
  updater's lowest still-needed exposure row plus 8, so a stalled updater never
  has its rows overwritten.
- The rasterizer reads shot s of a pass after the first only once the updater
  of the previous pass has written shot s back. Both walk the bank in
  sequence order, so one pointer comparison is the whole store interlock.
- A bank is released, and may take the next header, once the updater has
  handed the last word of its tile to the output and the column filter has
  written the last exposure row of that tile's third pass, whichever is
  later.
- The line buffers hold row-filtered rows t - 2H to t - 1 of the current job
  while row t arrives, two rows of both terms a word (row slot t mod 2H,
  macro slot / 2, half slot mod 2, back term in the low 16 bits of the half),
  addressed by column. Rows outside the tile read as zero whatever a slot
  holds.

Every macro output is registered before any arithmetic, except in the
rasterizer's read-add-write loop, which stays one cycle so that consecutive
shots on the same word are forwarded. The carry is added to the row filter's
word in a stage of its own after the output register.

Clocks and test
---------------

``clk`` drives everything except the register port's front end, which runs on
``reg_clk``. The two are asynchronous. A register access crosses as a
four-phase request and acknowledge, each through a two-flop synchronizer, with
address, direction and data held stable while the request is high and the read
data held while the acknowledge is high.

The front end loads the held address, write flag and write data
(``xfer_addr``, ``xfer_write``, ``xfer_wdata``) only on the ``reg_clk`` edge
that raises ``xfer_req``. The core takes them (into ``xfer_rdata`` or the
registers) on the second ``clk`` edge after the edge that first catches the
request in its synchronizer, so they have two ``clk`` periods from their
launch, and the request's own delay only adds to that. They change next no
earlier than the eighth ``reg_clk`` edge after the core has taken them. The
core loads ``xfer_rdata`` only on the ``clk`` edge that raises ``xfer_ack``,
and the front end takes it into ``reg_rdata`` on the second ``reg_clk`` edge
after the edge that first catches the acknowledge. The crossing budgets are
therefore two periods of the capturing clock less 150 ps. The margin covers
what a budget without clock latency leaves out: the skew of the whole ``clk``
tree (84.2 ps at SS with the late derate on revision C's layout), that of the
``reg_clk`` tree (11.5 ps) and the 30 ps uncertainty, which the timer does not
apply to such a budget, 125.7 ps in all:

==================== ================ ================ ===================
direction            1.0 GHz grade    1.1 GHz grade    rests on
==================== ================ ================ ===================
``reg_clk`` to       1,850 ps         1,668 ps         request synchronizer
``clk``
``clk`` to           19,850 ps        19,850 ps        acknowledge
``reg_clk``                                            synchronizer
==================== ================ ================ ===================

Both modes time the crossings with these budgets, and neither checks hold
between the clocks. The crossing unit testbench (``tests/unit/crossings``)
measures at every capture, on either side and at both grades with random
clock phases, how long the captured values have been stable, and fails below
the budget. It also fails if a held value changes while the core holds the
request, or if the read data change after ``xfer_ack`` has risen. Six planted
faults each make it fail.

The intake, rasterizer, row filter, column filter, updater and output each
have an ``ICGx1`` clock gate with its test enable on ``scan_en``. Each macro
clock pin has an access gate of its own, opened by that port's enable (``clk``
of the 2048x39 memories by the enable, ``rclk`` and ``wclk`` of the register
files by the read and the write), because the macro views charge 1.345 pJ at
every edge of a clock pin whether the port is enabled or not. The access gates
have their test enable tied low, since no macro is on a scan chain. In test,
``scan_mode`` bypasses both reset synchronizers.

Revision C adds eleven ``ICGx1`` gates in front of register banks that load
rarely, in place of the hold multiplexer in front of each flop. That saves
standard-cell area for the floorplan check's utilization band and clock power
while a bank holds. Each has its test enable on ``scan_en``, so shift clocks
every flop behind it.

============================ =========== =====================================
gate                         clock       enable
============================ =========== =====================================
divider stage 0              updater     ``advance & in_valid``
divider stage k (1 to 8)     updater     ``advance & stage_valid[k-1]``
shadow set b (0 and 1)       ``clk``     ``(open_tile && fill_bank == b) | reset``
============================ =========== =====================================

A divider stage gate clocks that stage's data fields, which have no reset, and
``stage_valid`` stays on the updater clock. A shadow set gate clocks every
field of its bank except ``shot_count`` and ``discarded``, which are also
written at ``close_tile`` and stay on ``clk``. The shadow set gates open during
the core reset, because those fields reset synchronously to 0. Assertions
check that each divider stage changes only in a cycle that loads it and that
the shadow sets are 0 after reset (stage 0 is left to the updater unit
testbench's output checks, which catch a stage 0 gate without ``advance``).
Every flop except synchronizer stages is on a scan chain. Chains 0 to 6 hold
the ``clk`` flops, balanced and stitched by location, and chain 7 holds the
``reg_clk`` flops.

=========== ========== ========== ==========================================
mode        scan_en    scan_mode  clocks
=========== ========== ========== ==========================================
func        0          0          clk 1.0 ns or 0.909 ns, reg_clk 10 ns
shift       1          1          clk 10 ns, reg_clk 10 ns
=========== ========== ========== ==========================================

Floorplan
---------

Outline. The outline is sized from the placed, scan-inserted design with its
taps at 50% utilization after placement, with a height of 1.25 times the
width. Release 1.1 sizes it from the design of the RTL freeze at ``88ed56d``,
placed on release 1.0's outline (196.0 x 244.89 um) by the flow of commit
``0e0e16d``: 8,402.5 um2 of standard cells, 232.6 um2 of taps and 15,982.3
um2 of macros (four 20.33 x 166.6 um, seven 8.36 x 33.6 um and two
8.36 x 28.0 um), 24,617.4 um2 in all, which filled 52.33% of that core. At
50% the core needs 49,234.8 um2. With a core margin of 1.08 um on each side
and a core of (W - 2.16) x (1.25 W - 2.16) um, that gives W = 200.4 um
(``die_width_for_target_um`` of the placement). The width is rounded to the
east strip's 0.432 um grid (the least common multiple of the 0.054 um site and
the 0.048 um M5 pin pitch), 200.448 um, and the height, 1.25 times that, is
250.56 um, exactly 928 rows of 0.27 um. The die is 50,224 um2 and the core
198.288 x 248.4 um (49,254.7 um2). Placed on it by the flow of commit
``7d3064f``, the design fills 49.88% of the core after placement
(8,348.2 um2 of cells, 237.5 um2 of taps) and 50.64% when routed.

The floorplan check holds utilization after placement between 49.5% and
50.5%, so that the outline can neither fall behind the design nor be padded,
and a routed base at or below 54%. Release 1.0's outline sized the design
before the carry store (6,800 um2 of cells) and filled 52.3% once the carry
store was in.

Size. The plan first gave about 50,000 placed instances. At the RTL freeze of
``88ed56d``, synthesis gives 50,311 cells, of which the carry store's 1,984
flops with their selects and adders are the largest addition since the first
freeze (40,919 cells). In the flow of commit ``7d3064f``, placement adds
3,169: 211 port buffers and scan-input delay cells, a scan-enable tree of 436
buffers, 262 tie cells and the placer's electrical repair buffers, for 53,480
placed instances. The clock tree (530 buffers), timing repair and about 2,800
hold buffers bring the routed base to 57,446. The planned size is therefore
about 54,000 placed and 56,000 to 57,500 routed instances, since repair
varies from layout to layout. Nothing in the function was added or taken out to reach it.

``flow/settings.tcl`` holds the width as the one setting of the outline. The
height, the macro origins, the channels, the east strip and the pin spans
follow from it and from the macro sizes, which the settings read from the
macros' views, so a new outline is one setting. The macros follow the data
flow:

- The four shot-store macros stand upright in the north-west corner, 0.92 um
  inside the core's west and north edges, as two face-to-face pairs with a
  10 um channel each, one pair a bank, the two inner macros back to back.
  They are flipped so that their clock pins lie at their south ends. The
  south-west band that the store leaves free (81.8 um high) takes the
  rasterizer and the row buffer's carry store at the channels' south mouths,
  around the row-buffer macros. On release 1.0's outline the store stood
  nearly centred on the west edge and left an empty band of 41 um over it.
- The two row-buffer macros face each other across a 12 um channel, centred
  under the store's east channel and 2.92 um above the core's south edge,
  with the rasterizer's read-add-write loop between them.
- The five line buffers stand in two facing stacks around the column filter's
  adder trees, 8 um east of the store, with a 24 um channel between them (20
  um in release 1.0). The west stack of three sits at 40% of the core's free
  height, so that the row filter takes the south-east beside the lower line
  buffers, and the east stack of two is centred opposite. Every pin lies within 54 um of the
  trees.
- The two exposure-window macros face each other in the north-east, 12 um
  inside the core's north edge and 12 um west of the east strip, next to the
  updater.
- The east strip holds no macro, and only the dose output is fenced into it,
  so that the narrow revision only moves the east pins and the output unit.
  The fence starts where the narrow revision's rows end (x = 193.212 um, the
  narrow core edge less an endcap) and is filled once the scan swap has
  rebuilt the output unit's flops.

Three arrangements were laid out on the new outline and judged at global
route (run record "Release 1.1: the outline of the current RTL freeze"). With
the store centred on the west edge as in release 1.0, the worst setup slack
at global route was +15.2 ps; with the store in the north-west corner, +13.3
ps with the line buffers at 55% of the free height and +27.9 ps at 40%, which
was kept. Slack after placement, before the clock tree, swung between -89 and
+16 ps between runs that differed only slightly, so it did not decide. The
signed-off layout then moved the shot input pins up to the store.

Pins sit by interface: the shot input on the west edge just south of the
store, where its channels open to the intake (y = 47.8 to 79.8 um, 2 um
below the store), and, with spans as shares of their edge, the dose output on
the east
edge (49% to 94% of the height), the register port on the north edge (51% to
87% of the width), scan controls and chain 7 at 46% to 50% of the north edge,
each clk chain's pair over its own seventh of the north edge, and ``clk`` and
``rst_n`` in the middle of the south edge. Horizontal pins use M4 and vertical
pins M5.

These spans are where the pin places came from. From release 1.3 on, the pins
are frozen for top-level integration: the floorplan places every pin from a
table of release 1.2's places (``flow/pin_places.csv``, written from release
1.2's final base DEF), and a check holds every revision's pins to it, the
narrow revision's east pins by the strip. A study outline of another width
still places its pins from the spans.

The grid has M1 and M2 rails, straps on M5, M6 and M7, and M8 and M9 straps of
1.6 um at a 10.8 um pitch, with the block supply pins on M9. The straps are
laid over the core from fixed offsets, so their number follows the outline.
Each macro gets M5 straps of its own at a 1.08 um pitch over its M4 supply
pins, because a register file is only 8.36 um wide. The cut pitch between M6
and M7 is 0.078 um and between M8 and M9 0.114 um, to keep the via arrays
within the deck's spacing.

Narrow revision
---------------

The narrow revision (``pec_engine_narrow``) gives the east 3% of the width to
the shot formatter and keeps the base's netlist, height and timing targets.
Its die is 194.4 um wide: 200.448 um less 3% is 194.43 um, rounded down to a
multiple of 0.432 um, the least common multiple of the 0.054 um site and the
0.048 um M5 pin pitch. The strip is therefore 6.048 um. With the 1.08 um core
margin the core is 192.24 x 248.4 um (47,752 um2), and the base's routed
cells, taps and macros fill 52.23% of it (flow of commit ``7d3064f``),
against a limit of 56%.

The revision is an ECO on the base's routed layout, and only buffers and cell
sizes may differ from the base's netlist:

- The east pins move west by exactly the strip and keep their order, height
  and layer. Every other pin keeps its place and layer. No north or south pin
  may lie in the strip, since moving one would change the chip's floorplan.
- Rows end at the new core edge (x = 193.32 um) with an endcap. Cells that
  reach past x = 193.212 um, where the endcaps begin, are legalized inside it
  with every other cell locked. These are the output unit's fenced flops.
- The grid is the base's, built again on the narrow core, so that straps that
  would cross the new core edge are left out. Away from the edge every strap
  and via must come out as in the base, or the ECO stops.
- Nets of moved cells and pins, and nets with wire beyond the new core edge,
  are routed again. Timing is repaired only by sizing and buffering.

``flow/settings.tcl`` derives the width from the base's, and the tools guide
gives the make targets.

Clock tree
----------

``clk`` enters at the middle of the south edge into the south band. The tree
is built with the clock wires estimated on M5 and a bound on skew. The access
gates of the macro clock pins are taken off the clock net before the tree is
built, because the tree builder otherwise puts every macro on one macro tree
that arrives far from the flops. Each gate is then placed at its macro pin,
sized to ``ICGx4`` (the synthesized ``ICGx1`` took 150 ps and a 310 ps slew to
drive the 25 fF pin) and hung on the parent net of the leaf nearest to it, so
that the gate takes the place of a leaf buffer.
Insertion delay is at most 350 ps at the slow corner to every flop and macro
clock pin. On release 1.2's base (commit ``2a84fd7``, the project's clock
check) the range is 230.4 to 280.6 ps at SS, with 50.3 ps of skew; the latest
sinks are macro clock pins behind their access gates.

Spare cells
-----------

Revision B carries spare cells, so that a later change can be made in the
metal layers alone. The spares serve such changes, not the function: no
spare drives anything, and every input of a spare is held low.

Mix. Each group holds the 18 cells below, all RVT. RVT is the flavour of two
thirds of the block's cells and of 99 of the 111 cells that ECO 1 added in
release 1.3's layout, and the spares take no SLVT cell, so the SLVT share can
only fall. The gates are the kinds that ECO 1's cone was built from (33
inverters, OR2, AND2, OA22, AO and OA gates of two and three inputs, one
XOR2) and those that a metal-only fix usually needs. The flop is a scan flop,
so that a pipeline stage added later can join a chain by metal.

=========== ===== ===== ===========================================================
cell        count sites use
=========== ===== ===== ===========================================================
TIELOx1     1     3     drives the group's tie-low net, which holds every spare input
TIEHIx1     1     3     a constant one for a fix that needs it, output open
INVx1       2     3     inversion, the commonest cell of ECO 1's cone
INVx2       1     4     inversion of a heavier load
BUFx2       1     5     hold or slew repair
BUFx4       1     7     a long or heavily loaded net (the port buffers' drive)
NAND2x1     1     6     gating
NOR2x1      1     6     gating
AND2x2      1     6     an enable (ECO 1 used seven)
OR2x2       1     6     a select term (ECO 1 used 15)
AOI21x1     1     8     an and-or term, inverted
OAI21x1     1     8     an or-and term, inverted
AOI22x1     1     10    a 2:1 select, inverted (ECO 1's hold select used OA22)
OAI22x1     1     10    a 2:1 select, inverted
XOR2x2      1     11    an incrementer or parity bit (ECO 1 used one)
XNOR2x2     1     11    a compare bit
SDFHx1      1     25    one pipeline stage, scan flop with SE and SI tied low
=========== ===== ===== ===========================================================

A group is 135 sites (7.29 um of row) and 1.968 um2. It serves a fix of a
few gates. A larger one draws on the neighbouring groups too: at the
updater, a fix of ECO 1's size (about eight each of XOR2, AND2 and OR2)
would take the gates of eight groups, the farthest about 45 um away.

Places. Groups lie on a staggered lattice of 22 um pitch, at the points
(i, j) x 22 um from the core's corner with i + j even, wherever the 22 x 22
um window around a point holds logic (standard cells on at least 5% of its
free rows). Every cell in open rows is then at most 22 um (Manhattan) from a
lattice point. The pitch follows the data flow. Shot records leave the store
down its two 10 um channels, the rasterizer and the carry store work in the
south-west band around the row buffer's 12 um channel, the column filter's
adder trees fill the 24 um channel between the line-buffer stacks, and the
row filter, the updater and the output lie east of them. A unit's pipeline
registers thus lie across bands and channels 10 to 25 um wide, and a 22 um
pitch puts a group in or beside each of them, so that a fix in one stage
takes a spare without crossing a macro. Revision B used a 20 um pitch (76
groups, 1.70% of the cell area). Revision C widens it to 22 um with the same
22 um reach, to leave room in the floorplan check's utilization band for the
1.1 GHz grade. On revision C's netlist that gives 74 groups (30 on the
lattice, 17 for dense logic and 27 that close gaps; 1,332 cells, 145.7 um2,
1.66%), two groups fewer than the 20 um lattice, because the reach rule adds
groups where the lattice leaves gaps (run record "Revision C at 1.1 GHz"). Rows that hold no logic (much of the
south-east, which the 50% utilization leaves free) get no group.

The other lattice points (i + j odd) take a group where the placed standard
cells fill at least 40% of the window's free rows, against about a quarter
on average. These fall over the row buffer's carry store and the
rasterizer in the south-west band, the column and row filters, the
sequencer and the register file, the updater, the exposure window and the
store's read logic. The dose output has none, because it lies in the east
strip, and the groups along the strip's edge serve it. A point that falls into a keep-out moves to the nearest free place
within half a pitch, and is dropped if there is none. Last, wherever a
standard cell of the global placement (one over a macro aside, which
legalization moves out) is still more than 22 um from a group,
a group is put at the free place nearest to it, mostly beside the macros and
along the edges. The 3 um between this reach and the 25 um bound is left for
the cells' sampling on a 1 um grid, for legalization, which moved no group's
centre by more than 1.03 um in the release 1.4 layout (run record "Release
1.4: revision B"), and for the buffers that the tree and repair add later.

Keep-outs are the macro halos (1 um) with 0.5 um more, 4 um along the core
edges, which keeps the pin access and the port buffers clear, and
everything east of the narrow revision's core edge (193.32 um) less the same
4 um, so that the narrow revision keeps every group where the base put it.

Ties. The groups are inserted after global placement, scan stitching and
electrical repair. Every input of a spare is
on its group's tie-low net (``spare_gNN_lo``), the flop's D, SI, SE and CLK
included, and every output is open. The
gates, the tie cells and the tie nets are dont_touch. The flops are not,
and nothing sizes them because no timing path reaches them. A clock-tree
trial on revision B's placement with the spare flops set dont_touch built the
same tree (9,967 sinks on ``clk``) and finished the stage with the same
figures, so dont_touch on them would not stop the tree builder. They are never clocked
and are in no scan chain, since the chains are stitched before the spares
exist. Once legalized, every spare is locked, so that the tree, repair, the
ECO stage and the narrow ECO neither size, move nor remove one.

Names. A spare is named ``spare_gNN_CELL_K`` (group NN, cell type without its
flavour suffix, K counting from 0), for example ``spare_g07_NAND2x1_0``. The
groups are numbered from the south-west, row by row. The tables of each
revision's spares (instance, master, place, group) are written from the final
DEF, in ``doc/spares_base.csv`` and ``doc/spares_narrow.csv``.

Amount. The spares must take 1% to 2% of the standard-cell area (release
1.3: 8,798 um2), and the utilization after placement, spares counted, must
stay within the floorplan check's band of 49.5% to 50.5%. Revision B's 76
groups take 149.6 um2 (1.70%) and placement reaches 50.24%, so the spares did
not have to shrink.

To use a spare, take its input pins off the tie-low net and connect them to
the nets of the fix, keep the other inputs of the group on the tie net, and
route only the changed nets. A used spare keeps its name and place. The
change's spare map lists it, and the hand-off table after the change marks
it as used.

The spare check holds each revision to the plan that placement writes: every
planned spare present, locked, unmoved and unresized, every input on its own
group's tie net and every output open, none in a chain, on a clock net or
past the narrow revision's endcaps (x = 193.212 um), every standard cell
within 25 um (Manhattan, centre to centre) of a complete group, and the
spares' area within 1% to 2% of release 1.3's standard-cell area. A clock
net is any net that reaches the clock pin of a register, a clock gate or a
macro, so a placed layout is checked before its tree exists. A spare is in a
chain where it is listed in the chains, where its output reaches a chained
flop's SI or SE, or where its own SI or SE is on a chained flop's net. The clock
check leaves the spare flops out of its sinks, the floorplan check leaves
them out of the chains, and the placed-design check allows unclocked clock
pins on spare flops only.

A layout after a metal-only change is checked against the change's spare map
(``make eco2-check-spares``, which passes ``--map``). Every pin that the map
names must then be on its new net alone, no mapped input may stay on its tie
net or be left open, and the map must use no spare flop. Every other spare
pin is held as before, and so are the tie nets, the places and the locks.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change after tape-out (ECO 2 is the first) may touch the metal layers
only: every cell keeps its master, place and orientation, the spare flops
stay unclocked because a new flop would join the clock tree, and the change
is written as a spare map (``eco/eco2/spare_map.csv``), one row for each pin
whose net changes. The ECO stage rewires the pins by the map on revision B's
final layout, holds every other net's wiring where it lies, and routes the
changed nets on M2 to M5 alone. Their wiring is then spliced into the final
DEF, so every net that the map does not name keeps its wiring exactly. V5
and everything above it (M6 to M9 with the straps and their cuts) keep every
shape, and the masks that change are M1 to M5 and the cuts V1 to V4.

ECO 2 (STATUS bit 1, ``waiting``) needs the term ``header_waiting`` of the
intake, ANDed with the STATUS address, into bit 1 of the read value ahead of
the read data register. The netlist already holds both halves:

================= ============================ ======================================
net               function                     where it runs
================= ============================ ======================================
``_014747_``      NOT header_waiting           intake, in the 10 um channel between
                                               the first two store macros (28, 93 um)
``_014210_``      address term A (0x01, 0x05,  register file decode (160, 151 um)
                  0x09 or 0x0D)
``_014214_``      NOT address term B, whose    register file decode (161, 127 um)
                  product with A is 0x01 alone
``_033309_``      NOT read value bit 1, ahead  register file read mux (160, 132 um)
                  of its inverter ``_075410_``
================= ============================ ======================================

These nets were found by simulating every net of revision B's netlist over
the registers that feed it (``head_valid``, the head word's kind, ``in_tile``,
``hold`` and ``in_flight``; the eight address bits). The positive
``header_waiting`` (``_014746_``) also exists, but its wiring runs on M6 and
M7, which a reroute would change, so the map taps its complement, whose
wiring stays on M1 to M3. The read value is taken between the AND5 and the
inverter that drives the hold mux's input, because the inverter's output
net also runs on M6. The new read value is then NOT(``_033309_`` AND
NOT(A AND B AND waiting)).

============================ ============================================== ===================
spare                        use                                            group place (um)
============================ ============================================== ===================
``spare_g22_BUFx4_0``        repeater at the intake, in the store channel   (25, 88)
``spare_g08_BUFx4_0``        repeater south of the store                    (50, 51)
``spare_g11_BUFx4_0``        repeater south of the line buffers             (130, 51)
``spare_g25_BUFx4_0``        repeater east of the second line-buffer stack  (156, 91)
``spare_g43_NOR2x1_0``       waiting AND B, from their complements          (156, 131)
``spare_g43_NAND2x1_0``      NOT(A AND B AND waiting)                       (156, 131)
``spare_g43_AND2x2_0``       new read value bit 1, inverted, into           (156, 131)
                             ``_075410_``
============================ ============================================== ===================

Below M6 no wire crosses a macro, so the term runs south from the intake
out of the store channel, east below the line buffers (which stand from
60 um up) and north again east of the second line-buffer stack, about
260 um in all. Four BUFx4 repeaters, one a group along that way, keep each
stretch to 81 um or less. Group 43 lies within 10 um of all four register file
nets and holds the three gates. No spare flop and no TIEHI is used, and
every unused input of the five groups stays on its tie net.

