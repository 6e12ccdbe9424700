Straddled tiles: throughput model and the carry store
=====================================================

A straddled tile (64 one-sample squares a row in rows 0 to 62, each at
x = 4k + 3.5 and y = r + 0.5) takes 31,512 cycles a tile in the steady state
on the testbench, against the limit of 27,000 in the specification (Timing and
throughput). Each such shot covers two row-buffer words, so it takes two beats,
and each beat issues both lanes together. The row filter's reads take the read
port of its lane ahead of the rasterizer, one slot in every four, so a beat
that needs that lane waits. The rasterizer then finishes 96 beats of the 128 it
needs in a row period, and the row filter waits at the next row start.

``model/raster_cycles.py`` is a cycle model of the rasterizer, the row buffer
and the row filter, with the shot store's arbitration and the updater modelled
as far as they set when records can be read and when the row filter may start
an exposure row. You use it to judge a throughput change before it goes into
RTL. A full run of six patterns takes about 6 s a variant.

Model
-----

The model follows the RTL cycle by cycle in these parts:

- the record fetch (four credits and four cycles from grant to response, so
  at most four records in five cycles), the record queue and the decode,
  multiply and request stages
- the beats, the two lanes, the forwarding of a word written in the previous
  cycle, and the window rule (a shot of global row g fires only while g is at
  most the row filter's count of fully read rows, seen two cycles late, plus 2)
- the row buffer's read priority and cleared flags
- the row filter's row periods (one read every four cycles, 128 cycles a row
  at 128 columns), the wait at a row start until the rasterizer has moved past
  the row, and the wait while the exposure row is 8 ahead of the updater's
  release
- the shot store's rotating priority between the updater's write-back, the
  rasterizer's reads and the updater's reads, per macro
- the updater's gate (one cycle a shot, two for a shot whose samples straddle
  two exposure words, waiting for exposure row r + 1), the 16 cycles to its
  result queue and the write-back that makes a record readable to the next
  pass

The column filter is only a lag of 150 cycles from a row start to its exposure
row counting as written, the specification's 22 cycles after the row's last
read. The intake fills a tile at one word a cycle.

Calibration
-----------

The steady-state figure is the cycles between the last output words of the
last two of three back-to-back tiles, as on the testbench. Only the intake and
output lags (3 and 1 cycles) were fitted, to the single-tile span, and neither
moves a steady-state figure. The other constants come from the RTL. Moving the
exposure lag from 150 to 130 cycles changes the clustered figure by 42 cycles
and leaves the straddled and uniform figures unchanged.

The straddled, clustered, aligned and workload tiles are the testbench's own
(``model/gen_cases.py`` runs straddled, clustered and workload). The uniform
and random tiles were generated again with the same generator and seed 1, so
they are the same kind of tile, not the same shots.

=============================== ========== ======= ==========
tiles                           testbench  model   difference
=============================== ========== ======= ==========
one uniform tile, span          30,893     30,897  +0.01%
aligned, three tiles            26,496     26,496  0
uniform 64 a row                26,498     26,496  -0.01%
random 76 a row                 26,494     26,496  +0.01%
clustered                       31,586     31,847  +0.83%
straddled                       31,512     31,536  +0.08%
workload                        26,499     26,499  0
=============================== ========== ======= ==========

The model figures come from ``python3 model/raster_cycles.py --single``. The
workload figure on the testbench is the one in the RTL freeze record. The
tests ``test_throughput_model_matches_the_testbench`` in
``model/test_model.py`` hold the straddled and uniform figures within 1%.

The clustered tiles are limited by the record fetch, not the row buffer. At
four records in five cycles, 128 shots take 160 cycles a row, and the updater's
reads and write-backs on the same bank take more store slots. With eight
credits instead of four the model gives 30,887 cycles (``STORE_CREDITS = 8``
set in ``python3 -c "import raster_cycles ..."`` from ``model/``, not kept as
an option).

Results
-------

All figures in this section come from
``python3 model/raster_cycles.py --variant all``, in steady-state cycles a
tile. The single-tile span is 30,897 in every variant.

=========== ======== ======== ========= ======= ========= ===============
pattern     baseline prefetch prefetch, carry   carry,    carry, prefetch,
                              lanes             prefetch  lanes
=========== ======== ======== ========= ======= ========= ===============
straddled   31,536   29,988   29,793    26,496  26,496    26,496
clustered   31,847   31,872   31,870    31,892  31,870    31,870
uniform     26,496   26,496   26,496    26,496  26,496    26,496
random 76   26,496   26,496   26,496    26,496  26,496    26,496
workload    26,499   26,499   26,499    26,499  26,499    26,499
=========== ======== ======== ========= ======= ========= ===============

A. Prefetch
~~~~~~~~~~~

The row filter gets a queue of four words. It reads ahead into cycles where
its lane is idle, and takes the port ahead of the rasterizer only for a word
it needs in that cycle. The rasterizer skips the macro read of a word whose
cleared flag is set. The queue and its pointers cost about 270 flops, and the
skip puts a 64-to-1 flag select of each lane into the beat's fire and read
enable, which is a new timing path.

Almost all of the gain comes from the skip (30,024 cycles alone). The queue
alone gives 31,491 cycles and a queue of two words with the skip 30,006,
because a two-lane beat leaves the row filter's lane almost no idle slot.
Issuing the lanes independently, each from its own queue of four beats
(about 530 more flops, and the claimed row becomes the lowest row still
queued), gives 29,793. None of these meets 27,000 on straddled tiles.

B. Carry
~~~~~~~~

A store in flops holds one 16-bit entry for each word edge of each of the four
rows in the row buffer. The part of a shot that crosses into word k + 1 is
added, saturating, into that word's entry instead of taking a second beat, and
the row filter adds the entry into sample 0 of word k + 1 when it reads the
word, and clears it. Every shot then takes exactly one beat in each lane it
uses. Saturating sums of non-negative values do not depend on their order, so
the density stays exact.

The store is 4 x 31 x 16 = 1,984 flops, with two saturating adders on the
rasterizer side and one on the row filter's. At about 0.29 um2 a flop that is
roughly 600 um2 of flops and 900 um2 with the select and adders, about 13% of
the placed standard cells. Straddled tiles run at the floor of 26,496 cycles.

C. Carry and prefetch
~~~~~~~~~~~~~~~~~~~~~

Both changes together cost about 2,250 flops. On these tiles the figures are
those of B. The prefetch only helps short dense runs (see below).

Tiles that meet 27,000
----------------------

With the carry, a worst-aligned shot (x = 4k + 3.5, y = r + 0.5) needs one
slot of each lane, and one of them is the lane the row filter reads. For a row
period of 128 cycles at full width the limits are:

================================================== ==============
limit                                              shots a period
================================================== ==============
rasterizer, lane read by the row filter (128 - 32) 96
record fetch, four records in five cycles          102
store macros of the bank, three accesses a shot    85
updater gate, two cycles a straddling shot         64
================================================== ==============

The updater binds first, because a shot centred on a word edge always reads
two exposure words. A first search for the densest run of each length, with
one shot in every other row, suggested a rule of 64 + 250 / M shots a row over
any run of M rows (``--runs 4 8 16 24 32 40``). The review of the change
showed that this rule admits tiles that miss 27,000, because a background near
64 a row leaves the updater no time to catch up, and because the rasterizer
may start a row only two row periods ahead of the row filter. The model
confirms both (``python3 model/raster_cycles.py --variant carry
--class-cases``, steady-state cycles a tile):

========================================================= ===== ======
tile                                                      shots cycles
========================================================= ===== ======
64 a row, worst alignment                                 4,096 26,496
65 and 63 alternating, worst alignment                    4,096 26,496
85 and 43 alternating, one word                           4,096 26,496
96 and 32 alternating, one word                           4,096 26,496
85 in rows 0 to 31, 43 after, one word                    4,096 26,992
one row of 192 among 61, worst alignment                  4,035 26,803
two rows of 144 among 59, worst alignment                 3,946 26,960
five rows of 114 among 59, worst alignment                4,051 27,185
16 rows of 79 among 60, worst alignment                   4,084 27,270
314 in rows 10 and 15, none in 11 to 14, 59 elsewhere     4,050 28,164
314 in every fifth row, worst alignment                   4,082 37,645
192 in every third row, worst alignment                   4,032 31,861
128 in rows 0 to 31, worst alignment                      4,096 37,053
========================================================= ===== ======

The last six tiles satisfy the first rule and miss 27,000. The specification
therefore states the class as no more than 64 shots in any row, whatever the
alignment: every unit then keeps pace with the row filter row by row, and the
updater, the only unit that can be fully busy, is busy in every cycle only at
the edge of the class. Denser rows may still meet the bound, as the first rows
of the table show, but they are outside the class. The testbench's
``class_edge`` run holds three tiles at that edge (64 a row in all 64 rows,
worst alignment).

The change taken
----------------

Attempt B went into the RTL (commit ``88ed56d``). The row filter adds the
carry in a stage of its own after the row buffer's output register, because
adding it ahead of that register left 44 ps of slack on the macro's read path
in a trial layout, so the row-buffer read takes three cycles instead of two.
The latency from a row's first read to its exposure write stays within 22
cycles (20 in the filters' unit testbench). Figures before come from the RTL of
``6d99f9c`` and the layout of ``cac6363``, figures after from the RTL of
``88ed56d`` and the layout of ``09ce0a0``.

================================== ================ ================
figure                             before           after
================================== ================ ================
``straddled_tile_cycles``          31,536           26,496
``class_edge_tile_cycles``         not run          26,496
``tile_cycles`` (workload)         26,499           26,499
``clustered_cycles``, steady state 31,605           31,569
``aligned_cycles``, steady state   26,496           26,496
synthesized cells                  40,873           50,324
synthesized area, macros included  21,900.2 um2     23,174.2 um2
cells after placement, utilization 43,942, 49.0%    53,795, 52.2%
routed cells, utilization          47,846, 49.8%    56,441, 52.9%
flow setup and hold slack          +15.1, +8.1 ps   +15.3, +8.5 ps
================================== ================ ================

The bench figures come from ``make bench`` (testbench runs on each RTL), the
synthesis and layout figures from ``make synth`` and ``make gds`` and their
``figures.txt``. The carry store costs about 1,400 um2 of cells after routing,
more than the estimate above, and 8,600 cells, most of them the selects of the
entries. The sign-off figures of the new freeze are in the freeze record.

What was not checked
--------------------

Only attempt B was written in RTL and run on the testbench. The column filter
and the updater are abstractions in the model, and the updater's arithmetic
pipeline is taken as never stalled. In the lane-queue variant the row filter's
start condition uses the lowest row still queued in either lane, which an RTL
version would have to provide. The costs of attempts A and C are estimates,
not synthesis results. The clustered figure is 0.8% high in the model, and
every variant leaves the clustered tiles near 31,870 cycles there (31,569 on
the testbench with the carry store).
