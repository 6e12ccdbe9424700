ECO 2: STATUS edge testbench
============================

The register file samples STATUS into ``xfer_rdata`` in the ``clk`` cycle in
which the core serves a read, and bit 1 (``waiting``) is
``head_header & ~in_tile & ~open_allowed`` of the shot intake in that cycle.
The ECO 2 testbench (see the run record "ECO 2: testbench of STATUS.waiting")
reads STATUS from command files, so a read lands wherever the crossing puts
it. Four outcomes that the Paihia-PEC interface guide gives in sections
"Register port" and "Where requests meet" were therefore argued from the RTL
and not simulated. ``eco/eco2/unit/status_edges_tb.sv`` places a read on each
of them and checks the value at ``reg_rdata``.

How a read is placed
--------------------

The testbench instantiates the patched ``pec_engine`` with the macro models
of ``tb/models``, in the file order of ``tb/bench.f``, and drives only its
ports. It watches internal nets to time the reads and to confirm, in the
served cycle, that the event of the case took place there. Bit 1 is rebuilt
from nets that revision B also has, so the same testbench builds on
revision B's RTL.

``reg_clk`` runs at exactly ten ``clk`` cycles, so a request raised on a
falling ``reg_clk`` edge reaches the core (``u_reg_file.access``) after a fixed
number of cycles. The testbench measures that number on the 21 writes that
program the workload coefficient set, and every later timed access must match
it. A bank is freed only when the output takes the words of the oldest tile.
The testbench therefore stalls ``dose_out_ready``, sends two tiles of 24 shots
and a third header, waits 4,000 cycles and then releases the output. A first
round measures the cycles from the release to ``tile_done``. Each case round
sends the same words and so stops in the same state, and the output is
released in the cycle that puts ``tile_done`` in the served cycle (case 2) or
one cycle before it (case 1).

=================================================== =========================
measured on the patched RTL                         clk cycles
=================================================== =========================
``reg_req`` raised to the core's access strobe      7
output released to ``tile_done``                    39
``tile_done`` to ``take_header``                    1
=================================================== =========================

The figures were the same at the three ``reg_clk`` phases that the run script
uses (0.3, 4.2 and 7.9 ns).

Cases
-----

Each case prints ``status_edges: case N ... pass`` or ``FAIL``, and the run
ends with ``STATUS EDGES PASS``, or with ``STATUS EDGES FAIL`` and ``$error``
(exit code 1).

==== =========================================== ================================ ========
case set-up                                      checked in the served cycle      STATUS
==== =========================================== ================================ ========
1    third header waits for a bank, output       ``take_header``, one cycle after 0x0
     released 40 cycles before the read          ``tile_done``
2    third header waits for a bank, output       ``tile_done``, header still      0x2
     released 39 cycles before the read          waiting, taken one cycle later
3    header waits on hold on an idle engine, a   header waiting, hold set, no     0x3
     read started and ``reg_rst_n`` held low for tile in flight, core never in
     8 ``reg_clk`` cycles while its request      reset
     crosses, then a new read
4    one tile in flight with the output          header waiting, hold set, one    0x2
     stalled, hold set, header sent              tile in flight, no freed bank
5    header waits on hold on an idle engine      header waiting, hold set, no     0x3
                                                 tile in flight
6    no header, three reads: idle, idle with     no header at the head            0x1, 0x1,
     hold set, one tile in flight                                                 0x0
==== =========================================== ================================ ========

On the patched RTL every case passed, at seeds 1, 2 and 3 with every flop
starting random. Each run simulates 22 us in about 0.15 s. The log of
seed 1 shows where the two timed reads landed::

    status_edges: output released in cycle 11332, read served in cycle 11372, bank freed in cycle 11371, header taken in cycle 11372
    status_edges: output released in cycle 16403, read served in cycle 16442, bank freed in cycle 16442, header taken in cycle 16443

The RTL behaves as the interface guide says in all six cases, so no case is
kept as a known miss.

Running it
----------

``make ci-eco2`` runs ``eco/eco2/unit/run.sh`` on the patched copy as its
last step, with its output in ``build/eco2/unit``. With that step added,
``make ci-eco2`` passed in 1 min 35 s, the copy rebuilt included, and the
new step closed with ``unit status edges tests: 3 passed, 0 failed``. You can
also run the testbench by hand, after ``make eco2-src``::

    SRC=build/eco2/src eco/eco2/unit/run.sh
    SRC=build/eco2/src eco/eco2/unit/run.sh faults

The first builds the testbench with four threads and runs the three seeds.
It closes with ``unit status edges tests: 3 passed, 0 failed`` after about
16 s, nearly all of it in the build. ``RUNS`` sets other pairs of seed and
phase (``"1:0.3 2:4.2"``), and ``JOBS`` the threads.

The ``faults`` mode copies the RTL of ``SRC``, puts in each fault of
``eco/eco2/unit/faults.txt`` and runs seed 1. It passes a fault only when
exactly the listed cases fail. The line whose file is ``-`` takes revision B's
RTL from ``rtl/`` unchanged. The eight builds run four at a time on one thread
each and take about 1 min 30 s, so this mode is not part of ``make ci-eco2``.
The mode was seen to fail on a fault listed with the wrong case and on a fault
that changes nothing (``cases 2 failed, expected 1`` and ``missed``).

Fault runs
----------

========================== ========================================= ============ =====================
fault                      change                                    cases failed STATUS read, expected
========================== ========================================= ============ =====================
``banks-ignored``          bit 1 is ``header_waiting & hold``, so    2            0x0, 0x2
                           a bank wait never shows
``read-late``              ``xfer_rdata`` takes the read value of    1            0x2, 0x0
                           the cycle before the served one
``revision-b``             revision B's RTL, bit 1 always 0          2, 3, 4, 5   0x0, 0x2 (case 2)
``freed-bank-early``       bit 1 drops in the cycle of ``tile_done`` 2            0x0, 0x2
``hold-hides``             bit 1 is 0 while hold is set              3, 4, 5      0x1, 0x3 (case 3)
``hold-only-idle``         hold counts only on an idle engine        4            0x0, 0x2
``port-reset-clears-hold`` the register file is also reset by        3            0x0, 0x3
                           ``reg_rst_n``
``head-ignored``           bit 1 leaves out ``head_header``          6            0x3, 0x1
========================== ========================================= ============ =====================

The first three are the runs that the review asked for. Every case fails under
at least one fault. Case 1 fails only when the value is taken from the wrong
cycle, and case 2 only when the bank condition is lost or is judged a cycle
early. On revision B, cases 1 and 6 pass because they expect bit 1 at 0, and
the other four fail on bit 1 alone::

    status_edges: ERROR at cycle 16530: bank freed: STATUS read 00000000, expected 00000002
    status_edges: ERROR at cycle 17720: after the port reset: STATUS read 00000001, expected 00000003
    status_edges: ERROR at cycle 18690: hold, one tile in flight: STATUS read 00000000, expected 00000002
    status_edges: ERROR at cycle 19810: hold, engine idle: STATUS read 00000001, expected 00000003
    STATUS EDGES FAIL: 4 errors, failing cases: 2 3 4 5

With ``port-reset-clears-hold`` the check in the served cycle fails before
the value does (``the header did not wait on hold through the port reset``),
because the header had been taken. The ``read-late`` run still placed its
read in the cycle of ``take_header`` and read the 0x2 of the cycle before.

Not covered
-----------

A header inside an open tile and a core reset while a header waits are left
to the ECO 2 testbench. A read cannot meet the write that clears hold, because
the port serves one access at a time, so that outcome has no case. The
testbench runs two-state with a random start and was not run in the
four-state simulator or on a netlist. It checks the number of output words of
each tile but not their values.
