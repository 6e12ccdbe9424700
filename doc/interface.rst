Paihia-PEC interface
====================

This guide gives what you see at the ports and registers of ``pec_engine``.
Word formats and arithmetic are in the Paihia-PEC specification (sections
"Words and records", "Tile rules" and "Arithmetic").

Ports
-----

================= ===== ====== ========== ==================================
port              dir   width  edge       clock and budget
================= ===== ====== ========== ==================================
clk               in    1      south      core clock, 1.0 ns
rst_n             in    1      south      core reset, active low
shot_in_valid     in    1      west       clk, 450 ps input delay
shot_in_ready     out   1      west       clk, 450 ps output delay
shot_in_data      in    64     west       clk, 450 ps input delay
dose_out_valid    out   1      east       clk, 400 ps output delay
dose_out_ready    in    1      east       clk, 400 ps input delay
dose_out_data     out   32     east       clk, 400 ps output delay
reg_clk           in    1      north      register clock, 10 ns
reg_rst_n         in    1      north      register port reset, active low
reg_req           in    1      north      reg_clk, 5.0 ns
reg_write         in    1      north      reg_clk, 5.0 ns
reg_addr          in    8      north      reg_clk, 5.0 ns
reg_wdata         in    32     north      reg_clk, 5.0 ns
reg_ack           out   1      north      reg_clk, 5.0 ns
reg_rdata         out   32     north      reg_clk, 5.0 ns
scan_en           in    1      north      shift enable, 5.0 ns in shift
scan_mode         in    1      north      test mode, 5.0 ns in shift
scan_in           in    8      north      chain inputs, 5.0 ns in shift
scan_out          out   8      north      chain outputs, 5.0 ns in shift
================= ===== ====== ========== ==================================

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives
10 fF. In functional use ``scan_en`` and ``scan_mode`` are held at 0, the chip
holds ``scan_in`` at 0, and ``scan_out`` is not read: it carries the last flop
of each chain and toggles, but it has a timing budget only in shift.

Streams
-------

Both streams transfer a word on a rising edge of ``clk`` where valid and ready
are both high. A sender keeps valid high and the word stable until the
transfer. Ready may fall and rise at any time, and does not depend on valid or
on the word. ``shot_in_ready``, ``dose_out_valid`` and ``dose_out_data`` come
straight from flops (through one gate with the reset), and the engine samples
``dose_out_ready`` and the input word into flops.

The shot input accepts a word every cycle, except during a core reset and
once a waiting header has a word behind it. A tile header waits at the head
of its two-word buffer while both banks are in use or CONTROL.hold is set,
and ``shot_in_ready`` falls once the word behind the header, an idle word
too, has arrived. The dose output gives a word every cycle while
the formatter takes them. It may hold its words back for any time, and the
engine stops behind it without losing or reordering anything.

The dose class in ``dose_out_data[19:12]`` is the shot's corrected record
dose (new) rounded to the nearest class and held at 255,
min(255, (new + 1) / 2), so new = 511 gives 255. An excluded shot carries its
input dose as its class, and the empty tile's word carries class 0. Release
1.2 and the base layouts of release 1.3 send new[8:1] instead (see the
revision history in the integration notes).

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. You raise
``reg_req`` with ``reg_write``, ``reg_addr`` and (for a write) ``reg_wdata``
stable. The engine raises ``reg_ack`` once the access is done, with
``reg_rdata`` valid for a read. You drop ``reg_req`` and the engine then drops
``reg_ack``. Inputs must stay stable from the rise of ``reg_req`` to the rise
of ``reg_ack``. ``reg_rdata`` holds its value until the next read completes.
The front end loads your inputs on the ``reg_clk`` edge that takes
``reg_req`` and passes these copies to the core, so the core never sees them
change during an access, at either speed grade.
``reg_ack`` rises on the third ``reg_clk`` edge after the edge that takes
``reg_req``, and falls on the third ``reg_clk`` edge after the edge that sees
``reg_req`` low. After a core reset, the core serves no access for 31 ``clk``
cycles.

All registers are 32 bits wide. Unused bits read as 0, writes to read-only
registers and to unlisted addresses are ignored, and unlisted addresses read
as 0. No register changes on a read.

======= ============= ==== ========= ======================================
address name          bits reset     meaning
======= ============= ==== ========= ======================================
0x00    CONTROL       0    0         hold: keep the next tile header waiting
0x01    STATUS        0    1         idle: no tile open or in flight (RO)
0x01    STATUS        1    0         waiting: a tile header is held back (RO,
                                     ECO 2)
0x02    EXCLUDED      15:0 0         excluded shots since reset (RO, wraps)
0x03    DISCARDED     15:0 0         shots discarded beyond 4,096 (RO, wraps)
0x04    PROTOCOL      15:0 0         words dropped outside a tile (RO, wraps)
0x05    TILES         15:0 0         tiles finished (RO, wraps)
0x08-0d BACK_COEF0-5  11:0 0         backscatter coefficients k[0..5]
0x10-15 MID_COEF0-5   11:0 0         mid-range coefficients k[0..5]
0x18    BACK_WEIGHT   15:0 0         backscatter weight
0x19    MID_WEIGHT    15:0 0         mid-range weight
0x1a    FORWARD       7:0  0         forward weight
0x1b    DOSE_MIN      8:0  0         lowest new dose
0x1c    DOSE_MAX      8:0  511       highest new dose
0x20-23 TARGET0-3     15:0 0         exposure targets
======= ============= ==== ========= ======================================

At 9 taps, BACK_COEF5 and MID_COEF5 exist but are not used. TILES counts a
tile once the updater has handed its last word to the output and the column
filter has written the last exposure row of its third pass, whichever is
later.

STATUS.waiting comes with ECO 2. It is 1 while a tile header is at the head of
the shot input and is not taken, because CONTROL.hold is set or both banks are
in use, and 0 otherwise. The bit rises once the header has been transferred
and stands first in the input. ``shot_in_ready`` stays high until one more
word arrives behind it, so you may see the bit set with the input still
ready. A header that arrives while a tile is open is a protocol error, as
before, and never reads as waiting. The bit is 0 during a core reset and after
it until a header waits again, because the reset drops a header that the
engine holds. Without ECO 2, bit 1 reads 0 like any other unused bit.
STATUS.idle keeps its meaning, so with both banks in use a waiting header
reads as 0x2, and a header held by hold on an idle engine as 0x3.

Where requests meet
-------------------

- A register write during a tile changes only the live registers. Tiles whose
  headers were accepted before the write keep their shadow sets, so the write
  applies from the next accepted header. A write and a header that meet in the
  same cycle: the header takes the old value.
- To change a whole coefficient set between tiles, set CONTROL.hold, wait for
  the write to complete, write the set, then clear hold. No header is accepted
  while hold is set, so no tile gets a mix of old and new values. Hold does not
  stop a tile that is already open.
- Writes to the bank being filled cannot happen: the intake fills only a free
  bank, and a bank is free once the updater has handed the last word of the
  previous tile in it to the output and the column filter has written the
  last exposure row of that tile's third pass, whichever is later.
- Back-to-back tiles: the next tile's words are taken as soon as a bank is
  free. A third tile waits, with ``shot_in_ready`` low at its header, until
  the updater has handed the first tile's last word to the output and the
  column filter has written the last exposure row of its third pass,
  whichever is later.
- Output held off: with ``dose_out_ready`` low the engine keeps every result,
  stops its passes where they need room, and goes on exactly where it stopped.
- The counters and STATUS read their value at the moment the access reaches
  the core, that is, in the ``clk`` cycle in which the core serves it.
- A read served in the cycle in which a waiting header is taken gives 0 in
  STATUS.waiting.
- A read served in the cycle in which a bank is freed still gives 1 in
  STATUS.waiting, with STATUS.idle at 0, because the header is taken one
  cycle later.
- A read never meets the write that clears CONTROL.hold, because the port
  serves one access at a time. The header is taken in the cycle after the write
  is served, long before the next access reaches the core, so a read after the
  clear gives 0 in STATUS.waiting unless both banks are in use.

Resets
------

======================= ====================================================
condition               what you see
======================= ====================================================
rst_n low               ``shot_in_ready`` and ``dose_out_valid`` low at once.
                        Tiles in flight, stored shots and output words are
                        lost. Registers return to reset values. A register
                        access waits, and completes after the core leaves
                        reset. An access that the core served just before
                        ``rst_n`` fell can still be acknowledged during the
                        reset. If ``reg_req`` is still high when the core
                        leaves reset, the core serves the access again, so
                        a write takes effect after the reset.
rst_n released          ``shot_in_ready`` rises on the second rising ``clk``
                        edge after the release, so a waiting word is taken on
                        the third. A release that falls within the recovery
                        time before an edge can take one edge more.
reg_rst_n low           ``reg_ack`` low at once. The front end forgets the
                        access it holds. The core drops the crossing when it
                        sees the request fall. A write whose request had
                        reached the core may have taken effect. The core keeps
                        running.
reg_rst_n released      Within four ``reg_clk`` edges a new access is taken.
                        A request that is still high is then taken as a new
                        access.
both low                Both of the above. Each reset must meet its own
                        minimum length.
======================= ====================================================

The minimum lengths are 8 cycles of ``clk`` for ``rst_n`` and 8 cycles of
``reg_clk`` for ``reg_rst_n``. ``reg_clk`` may stop between accesses, but
must run while ``reg_rst_n`` is low. At power-up, keep ``rst_n`` low until
``reg_rst_n`` has been low for its minimum length. No port accepts a transfer while the logic
behind it is in reset. Because no register clears on read, an access that a
reset makes you repeat does no harm.
