Revision C at 1.1 GHz
=====================

Revision C is release 1.5's design with ECO 2 folded into the RTL, closed at
a second speed grade of 1.1 GHz (``clk`` at 0.909 ns) on the same outline,
pins and layers. Every other target is the 1.0 GHz grade's, and sign-off
judges the same layouts at both grades.

Where 1.1 GHz failed
--------------------

The folded RTL (``728f1ba``, byte for byte release 1.5's patched RTL) was
synthesized and placed at 0.909 ns with scan, clock gates, OCV and
uncertainty in (placement run c0, ``make timing-classes`` on its placed
base). Ninety-one endpoints failed at SS. All but one began at the
sequencer's shadow sets or at the column filter's bank select and ended at
the filters' coefficient multiplies. The folded RTL still closed after the
tree and repair (flow +11.5 ps, and sign-off ``slack`` passed with +16.9 ps on
c0's routed layout), but the placed timing lay 6.6% outside the period.

Changes
-------

Each change names its path class (specification, section "Speed grades").

- Quasi-static coefficient registers to the filters (``9648220``). Each
  filter keeps a local copy of the coefficient halves of the token's bank
  (and the column filter its term weights), loaded one stage ahead. No
  stage is added. The copies are 320 flops. Assertions compare every copy
  with the shadow set for every valid token, and three planted faults fail
  them in the filter unit testbench.
- Utilization band (``c1ace09``). The copies put the placed base at 50.78%
  (run c1), above the floorplan check's band. Clock gates on the divider's
  nine stages and the two shadow sets replace about 1,200 hold multiplexers
  (50.63%, run h4).
- Synthesis target (``bdb38ca``). Synthesis at 0.909 ns left 87 um2 more
  cells after placement than synthesis at 0.95 ns on the same RTL (runs h4
  and x2), so synthesis now works to 0.95 ns and the layout to 0.909 ns.
- Spare lattice (``b1aa4ef``). A 22 um lattice instead of 20 um, with the
  same 22 um reach. On the released netlist it gives 74 groups (1,332
  cells, 145.7 um2, 1.66%), two groups fewer than a 20 um lattice, because
  more groups close gaps.
- Crossing margin (``e5398fb``). The crossing budgets' margin rose from 100
  to 150 ps (design review, row 56). The synthesized netlist stayed the
  same, and the layout changed with the constraints.

The RTL of revision C is frozen at ``c1ace09``.

Trials
------

Placement at SS and 0.909 ns; "final" is the flow's own timing after routing.

===== ============================== =========== ========= ========== ==========
run   RTL and flow                   placed      placed    placed     final
                                     utilization WNS (ps)  TNS (ps)   WNS (ps)
===== ============================== =========== ========= ========== ==========
c0    folded RTL, synthesis 0.909 ns 50.52%      -59.7     -1,514     +11.5
c1    coefficient copies             50.78%      -12.2     -17        +13.8
e3    c1, spare lattice 22/24 um     50.72%      -18.1     -24
e5    c1, spare lattice 24/25 um     50.71%      -17.8     -22
e8    c1, spare lattice 22/22 um     50.74%      -17.6     -23
e1    c1, synthesis effort high      50.92%      -7.7      -8
e2    c1, synthesis goal area        50.77%      -28.8     -80
h4    c1, register bank gates        50.63%      -63.8     -3,083
x1    h4, synthesis 1.0 ns           50.35%      -56.1     -6,611     +13.3
x2    h4, synthesis 0.95 ns          50.46%      -52.4     -428       +12.3
c16   x2, crossing margin 150 ps     50.45%      -24.7     -313       +11.1
===== ============================== =========== ========= ========== ==========

The placed figures of nearly the same RTL spread by 40 ps and more between
runs, since any change of the text or of a constraint draws the synthesized
cells anew. Every trial that went on to route closed 0.909 ns in the flow.

Failing endpoints after placement by class, at 0.909 ns:

================================================== ================= =================
class                                              c0 (folded RTL)   c16 (released)
================================================== ================= =================
quasi-static coefficient registers to the filters  90, -59.7 ps,     0
                                                   TNS -1,512 ps
column filter carry chain                          1, -2.2 ps        29, -24.7 ps,
                                                                     TNS -229 ps
row filter                                         0                 9, -17.8 ps,
                                                                     TNS -57 ps
other (updater)                                    0                 2, -13.6 ps
macro access, ports, clock gate enables, crossings 0                 0
all                                                91, TNS -1,514 ps 40, TNS -313 ps
================================================== ================= =================

What was not done
-----------------

- The column filter carry chain and the row filter sums are the worst
  placed classes of the released layout. They close after the tree and
  repair and got no RTL change.
- No equivalence run compares revision C's RTL with release 1.5's. The
  folded RTL is byte for byte release 1.5's patched RTL (``diff``), and the
  later changes are checked by the benches, the unit testbenches and their
  assertions.

Sign-off
--------

``make signoff`` on a clean clone of ``c6bfa28``, alone on the machine from 21:27 to 23:14 on 2026-12-25, laid out both revisions with the final DEFs of the recorded layouts (MD5 ``44d4a806`` base, ``af300f87`` narrow), gave SIGNOFF PASS for all four configurations, passed the project's own checks on both layouts and the narrow revision's equivalence with the base, built and read back the views of both revisions with the SDC of each grade, and ended with exit status 0. ``make release`` then ran on the same build from 23:21 to 01:01 (2026-12-26) and ended with exit status 0: the release bars passed for all four configurations with nothing open, each with 30 of 30 mutants, 19 of 20 control mutants (survivor 95, the column filter's clock gate held open) and coverage of 100% of lines and 99.5% of branches.

Two earlier attempts are not counted. ``make signoff`` on a clean clone of ``54d265e`` (started at 16:13 the same day) gave SIGNOFF PASS for three configurations before a full disk stopped the fourth in its mutant check. A first clean clone of ``c6bfa28``, started at 20:55, ran ``make release`` beside ``make signoff``; four sign-off runs starting together took 43 GB of 47 GB (one-minute samples), the kernel killed the sign-off run of ``pec_engine_narrow``, and both makes were stopped and their build deleted.

Excerpt of the counted run's log:

.. code-block:: text

   SIGNOFF PASS pec_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pec_engine_narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pec_engine_1100mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pec_engine_narrow_1100mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   clock: clk reaches 10308 sinks (22 macro pins), insertion 239.5 to 285.2 ps, skew 45.7 ps
   vt: pass, SLVT share 14.9% is within 35.0%
   make signoff exit status: 0
   make release exit status: 0

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless noted)
     - release 1.5, 1.0 GHz (base)
     - revision C, 1.0 GHz, base and narrow
     - revision C, 1.1 GHz, base
     - revision C, 1.1 GHz, narrow
   * - worst setup, SS
     - +20.3 ps
     - +106.3 ps
     - +15.3 ps
     - +15.3 ps
   * - worst hold, FF
     - +8.7 ps
     - +9.0 ps
     - +9.0 ps
     - +9.0 ps
   * - failing endpoints after placement at 0.909 ns
     - n/a
     - n/a
     - 91, TNS -1,514 ps (folded RTL); 40, TNS -313 ps (released)
     - the base's placement
   * - latency, tile cycles
     - 22 cycles, 26,499 (workload)
     - the same
     - the same
     - the same
   * - cells placed / routed
     - 54,892 / 57,991
     - 55,306 / 58,825
     - the same layout
     - the same cells
   * - cell area, utilization
     - 50.24% placed
     - 8,978.6 um2 routed, 50.45% placed, 51.16% routed (narrow 52.76%)
     - the same layout
     - the same layout
   * - SLVT share
     - 12.4%
     - 14.9%
     - the same layout
     - the same layout
   * - power, workload, TT
     - 78.8 mW
     - 78.7 mW
     - 83.3 mW
     - 83.3 mW
   * - IR drop, worse rail
     - 0.89%
     - 0.91%
     - 1.00%
     - 1.00%
   * - insertion delay, SS (own check)
     - 222.5 to 269.7 ps, skew 47.2 ps
     - 239.5 to 285.2 ps, skew 45.7 ps
     - the same tree
     - the same tree
   * - spares
     - 1,368 in 76 groups
     - 1,332 in 74 groups, 1.66%, worst 22.01 um
     - the same
     - the same
   * - equivalence points on random cycles (rtl)
     - 1,445 of 31,701
     - 1,428 of 32,658
     - the same netlist
     - the same netlist
   * - DRC windows checked
     - 110 of 546
     - 110 of 546, narrow 104 of 520
     - 110 of 546
     - 104 of 520

The worst setup path is the same at both grades, the row buffer's macro read
into the rasterizer, and its slack differs by the 91 ps of the period. Its
figures rest on the macros' typical-only timing views with a 10% derate.

Worst paths from the sign-off reports (``slack`` items, base):

.. code-block:: text

   1.0 GHz  setup/func/SS  0.10634 ns (at least 0), u_row_buffer.g_lane[1].u_macro.u_macro/rdata_out[32]
                           to u_rasterizer.last_sum[104]$_DFF_P_/D
   1.0 GHz  hold/func/FF   0.008959 ns (at least 0), u_row_filter.back_pair_hi[2][7]$_DFF_P_/QN
                           to u_row_filter.back_hi_q[8]$_DFF_P_/SI
   1.1 GHz  setup/func/SS  0.015341 ns (at least 0), u_row_buffer.g_lane[1].u_macro.u_macro/rdata_out[32]
                           to u_rasterizer.last_sum[104]$_DFF_P_/D
   1.1 GHz  hold/func/FF   0.008959 ns (at least 0), u_row_filter.back_pair_hi[2][7]$_DFF_P_/QN
                           to u_row_filter.back_hi_q[8]$_DFF_P_/SI
   both     setup/shift/SS 4.603 ns (at least 0), reg_req to u_reg_port.xfer_wdata[11]$_DFFE_PP_/D
