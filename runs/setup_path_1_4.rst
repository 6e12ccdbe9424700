Release 1.4: the worst setup path against release 1.3
=====================================================

Release 1.4 (revision B, clean ``make signoff`` of ``67c8510``) signs off at
+20.3 ps worst setup, where release 1.3's base layout (clean ``make signoff``
of ``ce92a53``) signed off at +38.4 ps (+38.5 ps on its ECO 1 base
revision, the figure the README compares). The worst path in sign-off is the
column filter's carry chain in both, ``mid_pair_lo[1][3]`` to
``mid_lo_q[24]`` in revision B and ``mid_pair_hi[1][1]`` to ``mid_hi_q[23]``
in release 1.3. The drop is confined to revision B's pair. It comes first from
the new synthesis, which gave that bit of the chain slower gates before any
repair, and then from the repair after the clock tree, which left LVT cells on
it. It is neither a random spread of the repair nor a result of the spares.

Layouts and timing
------------------

Both layouts were timed as the flow's final stage times them: the functional
SDC, propagated clocks, the slow corner and each layout's own final SPEF, with
OpenSTA in the place-and-route tool on 4 threads. Release 1.3 used its own
flow and constraints from ``ce92a53``. Its base layout (no ECO 1, no spares)
was used, the one its sign-off report lists (DEF SHA-256 ``2b36a1a7...``),
not the ECO 1 views. Revision B's final DEF is the one in the sign-off
report of ``67c8510`` (``44267fd6...``). This timing reproduces each flow's
own ``setup_slow.rpt`` to the hundredth (worst +12.55 ps in revision B,
+30.19 ps in release 1.3). Reading the layout's written SDC on top changes no
figure. The placed stage was timed the same way with ideal clocks and
estimated wires, as the placement stage reports it.

Note that the flow's timing and sign-off's differ by 5 to 7 ps on these paths,
and that the flow's worst path in revision B is the sequencer's
``params[219]`` to the row filter's ``back_pair_hi[3][21]`` (+12.55 ps), which
sign-off does not put first. The figures below are the flow's timing unless
marked as sign-off's.

============================  ===========  ==========  =========
pair, stage (flow timing)     release 1.3  revision B  change
============================  ===========  ==========  =========
revision B's pair, placed     +53.19 ps    +19.26 ps   -33.93 ps
revision B's pair, final      +58.99 ps    +13.84 ps   -45.15 ps
release 1.3's pair, placed    +73.92 ps    +56.49 ps   -17.43 ps
release 1.3's pair, final     +33.00 ps    +34.58 ps   +1.58 ps
release 1.3's pair, sign-off  +38.4 ps     not worst
revision B's pair, sign-off   not worst    +20.3 ps
============================  ===========  ==========  =========

Release 1.3's worst pair is no worse in revision B's layout. Revision B's pair
would have had 59 ps of slack in release 1.3's layout.

Where the 45 ps go
------------------

The final slack of revision B's pair splits as follows (release 1.3's layout
first).

=======================  ==============  =====================  =========
term                     release 1.3     revision B             change
=======================  ==============  =====================  =========
launch clock at CLK      259.43 ps       266.58 ps              +7.15 ps
data path                880.58 ps       906.65 ps              +26.07 ps
of it in cells           877.66 ps       903.32 ps              +25.66 ps
of it in wires           2.93 ps         3.33 ps                +0.40 ps
capture clock            222.35 ps       220.96 ps              -1.39 ps
reconvergence pessimism  30.88 ps        29.70 ps               -1.18 ps
library setup            24.23 ps        33.59 ps               +9.36 ps
slack                    +58.99 ps       +13.84 ps              -45.15 ps
stages after the flop    29              27
Vt, endpoint included   29 SLVT, 1 RVT  22 SLVT, 5 LVT, 1 RVT
routed wire on the path  21.1 um         26.1 um
=======================  ==============  =====================  =========

The setup time is larger because the endpoint (``SDFHx3``, RVT in both) sees a
rising D in revision B and a falling D in release 1.3.

At placement, before the clock tree and any setup repair, the pair is already
33.9 ps worse, and 34.7 ps of it is cell delay against 0.4 ps of wire delay,
with the same Vt mix (two LVT cells, the rest SLVT). The difference lies in
the netlist. Revision B was synthesized anew after ECO 1 went into the RTL
(``dc1ff73``), which changed only the dose updater, yet the netlist changed
throughout (49,828 cells against 50,402) and its instance names do not
correspond to release 1.3's. In revision B this bit of the chain has an OR2,
AO222 and AOI22 where release 1.3 has an AO22, AO332 and a full adder, and
several of its full adders are entered on other pins. Release 1.3's pair lost
17.4 ps at placement and ended 1.6 ps better, with a data path of 896.06 ps in
revision B against 900.87 ps and three LVT stages against six.

The placed netlist also failed setup in revision B (-16.95 ps, sequencer
parameters into the row filter) where release 1.3 met it (+20.38 ps), so the
setup repair after the clock tree started from -51.95 ps with 49 failing
endpoints, against +2.53 ps and none in release 1.3. In revision B that repair
resized 45,606 cells, 41,966 of them by a Vt swap, and rebuilt 393 cones of
logic. In release 1.3 it resized 17. On this path it left four former SLVT
cells as LVT, rebuilt the OR2 and AO222 into an LVT AND2 and an AO221, and
took ``_091395_`` from INVx2 to INVx1. Swapping those six cells back to the
SLVT and size they had at placement, with the same places and SPEF, gives
+42.59 ps (+28.75 ps) and leaves the worst slack at +12.55 ps. The two shares
do not add up to 45 ps because release 1.3's own repair also gained 5.8 ps
on this pair between placement and the final layout.

Stages of revision B's pair
---------------------------

Stages are matched by position along the path only, because the gates differ.
Places are cell origins in um, wire is the routed length of the stage's output
net in um, and ps is the stage's wire and cell delay. The last column compares
revision B's final layout with its own placed layout. The table is written
from the stage tables that ``scripts/path_compare.py`` prints.

==  ============  ============  ====  ====  ============  ============  ====  ====  =======================
#   1.3 cell      1.3 x, y      wire  ps    B cell        B x, y        wire  ps    B after placement
==  ============  ============  ====  ====  ============  ============  ====  ====  =======================
0   SDFHx1 LVT    172.1, 101.2  2.89  76.0  SDFHx1 SLVT   175.3, 136.1  1.03  61.7  Vt, was SDFHx1 LVT
1   FAx1 SLVT     173.5, 102.6  0.58  54.8  FAx1 SLVT     174.9, 136.6  0.91  51.6  Vt, was FAx1 LVT
2   INVx1 SLVT    174.3, 102.6  0.32  18.2  INVx1 SLVT    175.7, 136.6  1.04  20.7  no
3   FAx1 SLVT     174.5, 102.6  0.22  54.8  FAx1 SLVT     175.4, 137.7  0.21  54.9  no
4   FAx1 SLVT     174.5, 102.9  1.72  50.5  FAx1 SLVT     175.7, 138.0  0.96  53.4  no
5   AO22x1 SLVT   175.0, 103.4  0.31  32.5  AND2x2 LVT    175.9, 138.5  0.55  33.5  new (repair)
6   AO332x1 SLVT  175.1, 103.7  0.49  44.5  AO221x1 SLVT  175.6, 138.2  1.48  32.5  new (repair)
7   FAx1 SLVT     175.1, 104.2  0.25  28.2  AOI22x1 LVT   174.4, 138.2  1.26  24.7  Vt, was AOI22x1 SLVT
8   INVx2 SLVT    175.9, 104.2  0.29  9.7   FAx1 LVT      174.2, 139.6  0.27  32.7  Vt, was FAx1 SLVT
9   FAx1 SLVT     176.1, 104.2  0.68  33.3  FAx1 SLVT     174.0, 139.9  0.42  38.6  no
10  FAx1 SLVT     176.4, 104.8  0.43  28.1  FAx1 SLVT     173.4, 140.1  0.43  27.9  no
11  FAx1 SLVT     176.8, 104.2  0.20  34.9  FAx1 SLVT     173.3, 140.7  0.43  38.7  no
12  FAx1 SLVT     177.0, 104.0  0.35  29.7  FAx1 SLVT     173.0, 141.2  0.50  25.4  no
13  FAx1 SLVT     177.7, 104.0  0.17  34.0  FAx1 LVT      172.6, 141.8  0.29  33.9  Vt, was FAx1 SLVT
14  INVx2 SLVT    178.5, 104.0  0.61  9.7   INVx1 SLVT    172.9, 141.5  3.38  17.6  0.56 um, was INVx2
15  MAJx2 SLVT    178.8, 104.2  0.92  29.6  MAJx2 SLVT    172.0, 144.4  1.60  32.6  no
16  FAx1 SLVT     179.8, 104.5  0.14  27.0  MAJx2 SLVT    171.6, 146.1  0.76  28.9  no
17  INVx2 SLVT    180.1, 104.8  0.25  10.1  FAx1 LVT      171.2, 146.9  0.90  34.7  Vt, was FAx1 SLVT
18  FAx1 SLVT     179.9, 105.0  0.50  30.2  AOI21x1 SLVT  171.3, 147.4  1.08  19.3  no
19  OAI21x1 SLVT  180.2, 105.3  1.62  18.2  FAx1 SLVT     170.5, 148.2  0.78  37.4  no
20  OAI21x1 SLVT  180.9, 106.1  0.63  18.7  AOI21x1 SLVT  170.6, 148.8  1.19  16.1  no
21  MAJx2 SLVT    181.1, 106.7  1.21  27.2  MAJx2 SLVT    170.6, 149.8  1.12  32.5  no
22  AO21x2 SLVT   181.7, 107.7  0.85  22.9  MAJx2 SLVT    170.6, 150.9  0.97  28.6  no
23  AOI21x1 SLVT  181.8, 108.0  0.99  12.8  MAJx2 SLVT    169.9, 151.7  0.79  28.6  no
24  MAJx2 SLVT    182.1, 108.5  0.85  31.6  MAJx2 SLVT    169.9, 152.6  0.72  28.7  no
25  MAJx2 SLVT    182.5, 109.3  0.79  28.6  MAJx2 SLVT    170.0, 153.1  1.82  31.3  no
26  MAJx2 SLVT    182.8, 110.2  0.95  28.4  MAJx2 SLVT    170.1, 153.6  0.65  28.3  no
27  MAJx2 SLVT    183.0, 111.0  0.63  29.8  AOI21x1 SLVT  170.2, 154.2  0.52  11.7  no
28  NOR2x1 SLVT   183.2, 111.2  0.59  16.1  SDFHx3 RVT    169.8, 154.7  0.00  0.1   0.11 um, was SDFHx1 LVT
29  AOI21x1 SLVT  183.1, 111.5  0.68  10.5
30  SDFHx3 RVT    182.8, 112.0  0.00  0.1
==  ============  ============  ====  ====  ============  ============  ====  ====  =======================

Between its placed and final layouts, release 1.3's path moved 12 cells by up
to 0.59 um and changed 5 masters, so its repair also touched the chain, but
towards faster cells (one full adder from LVT to SLVT, three INVx1 to INVx2).
Both layouts end with an SDFHx3 RVT endpoint where placement had an SDFHx1
LVT.

Spares and legalization
-----------------------

The chain is not clear of the spares. Group ``g49`` (placed for dense logic,
x = 168.9 to 172.4 um, y = 150.9 to 152.0 um) abuts stages 21 to 24, and
every stage of the chain lies within 0.3 to 10 um of a spare cell. The
positions before legalization are not written by the flow, so the cells'
displacement by the spare insertion could not be measured. It is bounded by
what the path shows: at placement its wire delay is 2.65 ps in all (release
1.3: 2.23 ps), and in the final layout 3.33 ps (2.93 ps). Legalization moved
cells by 0.2 um on average and 17.1 um at most in revision B, against 0.2 um
and 14.4 um in release 1.3 without spares. The 5 um of extra routed wire on
the path adds some load to the cell delays too, but a few picoseconds at most,
not the 34 ps seen at placement.

Report lines
------------

Revision B, final, revision B's pair::

       2    1.18   52.45   53.33  508.82 v _077234_/SN (FAx1_ASAP7_75t_SL)
       1    0.62   11.71   33.40  542.30 v remap4752/Y (AND2x2_ASAP7_75t_L)
       1    1.53   21.82   32.50  574.84 v remap4753/Y (AO221x1_ASAP7_75t_SL)
       1    1.95   41.49   24.59  599.58 ^ _081962_/Y (AOI22x1_ASAP7_75t_L)
       1    1.92   59.26   32.55  632.32 v _081963_/CON (FAx1_ASAP7_75t_L)
                          -33.59 1187.07   library setup time
                                   13.84   slack (MET)

Release 1.3, final, the same pair::

       2    0.98   49.10   17.15  513.58 v _067431_/SN (FAx1_ASAP7_75t_SL)
       2    1.05   17.67   32.43  546.07 v _074840_/Y (AO22x1_ASAP7_75t_SL)
       1    1.60   25.36   44.44  590.58 v _074842_/Y (AO332x1_ASAP7_75t_SL)
                          -24.23 1199.00   library setup time
                                   58.99   slack (MET)

Not run or not checked
----------------------

- No layout was rebuilt. Global placement was not run again without spares,
  so the chain's places without the spare groups are not known.
- The share of the new synthesis and the share of the repair were measured
  separately (at placement, and by the swap back in the final layout) and do
  not add exactly.
- Why sign-off's extraction puts the row filter's sequencer paths above the
  column filter's chain, where the flow's timing does not, was not examined.
- The fast corner, hold and the narrow revision were not compared. Sign-off
  reports +20.3 ps on both of revision B's revisions.
