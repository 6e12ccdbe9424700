# Paihia-PEC

Paihia-PEC is the proximity-effect-correction dose engine of a mask-writer
data-path chip. It takes the shots of one tile (up to 128 x 64 grid samples and
4,096 shots), rasterizes their doses, filters the density with two separable
Gaussian terms, and corrects every dose over three iterations before it sends
each shot's sequence number and dose class to the shot formatter. The block is
one flat ASAP7 design at 1.0 GHz with 13 SRAM macros, written in
SystemVerilog and laid out with a small Tcl flow driven by make.

![layout](doc/layout.png)

## Targets and results

Release 1.4, revision B. All figures come from `make signoff` on a clean
checkout of commit `67c8510` (run record [Release 1.4: revision
B](runs/rev_b.rst)), which laid out both revisions, gave SIGNOFF PASS for
both and ran the project's own checks on both; `make release` then passed
the release bars on both from the same build. Revision B takes ECO 1 (the
dose class rounded to the nearest class) into the RTL and adds 1,368 spare
cells in 76 groups for later metal-only changes. The narrow revision
(`pec_engine_narrow`) is the base with the east strip of 3% removed by an ECO
on the base's routed layout, every spare where the base put it. Every pin
sits where release 1.2 put it, and the outline, pin order, layers and
abstract are release 1.3's.

| target | required | base | narrow |
| --- | --- | --- | --- |
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz | setup slack +20.3 ps (worst mode and corner) | +20.3 ps |
| hold at FF, 8 ps uncertainty | no negative slack | +8.7 ps | +8.7 ps |
| register clock, scan shift | 100 MHz | met in both modes | met in both modes |
| shot input / dose output port budgets | 450 ps / 400 ps | met, referred to the mean clock arrival | met |
| insertion delay to every flop and macro clock pin, SS | at most 350 ps | 222.5 to 269.7 ps, skew 47.2 ps (own check) | 222.5 to 269.7 ps, skew 47.2 ps |
| SLVT share of cells | at most 35% | 12.4% | 12.4% |
| utilization after placement, spares counted | 50% (49.5% to 50.5% in the floorplan check) | 50.24% | |
| utilization routed | base at most 54%, narrow at most 56% | 50.88% | 52.47% |
| outline | height 1.25 x width, die area at most 50,400 um2 | 200.448 x 250.56 um, 50,224 um2 | 194.4 x 250.56 um, 48,709 um2 |
| layers | signals M1 to M7, power M8 and M9 | met | met |
| static IR drop per rail | at most 2% | 0.89% (6.2 mV) | 0.89% (6.2 mV) |
| power on the workload run, TT, with 29.0 mW of fixed macro power | goal at most 105.2 mW | 78.8 mW | 78.8 mW |
| tile time, full tile of 4,096 shots (workload), three passes | at most 27,000 cycles | 26,499 cycles | same RTL |
| tile time, every shot across a word and a row edge | at most 27,000 cycles | 26,496 cycles (`straddled`) | same RTL |
| tile time at the edge of the class, 64 such shots in every row | at most 27,000 cycles | 26,496 cycles (`class_edge`) | same RTL |
| dose class | rounded to the nearest class, held at 255 (ECO 1) | in the RTL; the twelve held cases pass | same RTL |
| spare cells | 1% to 2% of the cell area (release 1.3: 8,798 um2), every cell within 25 um of a complete group | 76 groups, 1,368 cells, 149.6 um2 (1.70%), worst distance 21.87 um (spare check) | same spares and places, worst 21.87 um |
| pins held at integration | every pin where release 1.2 put it | pin table check; `pins.csv` and LEF equal to release 1.3's | pin table check, east pins by the strip; `pins.csv` and LEF equal to release 1.3's |
| netlist and pins of the narrow revision | netlist frozen but for buffering and sizing, east pins moved with the edge | | equal to the base's (equivalence and frozen netlist), 34 east pins moved by 6.048 um, 66 cells moved |
| placed instances | about 54,000 (plan) | 54,892 placed (53,524 without spares), 57,991 routed (56,623 without spares) | 57,991 routed |
| DRC, LVS, routing | clean | clean (DRC on 110 of 546 windows) | clean (DRC on 104 of 520 windows) |
| coverage, mutants | 90% lines and branches, 26 of 30, 14 of 20 | 100% lines, 99.4% branches, 30 of 30, 20 of 20; at the release bars, which count the design's bench alone, 30 of 30 and 19 of 20 | same RTL and bench |

Paths through the SRAM macros rest on typical-only timing views with a 10%
derate, so those figures and the drop, which takes fixed macro powers, are
estimates. The spares serve later metal-only changes, not the function: no
spare drives anything, and their places are drawn in
[doc/spares_base.png](doc/spares_base.png) and listed in
[doc/spares_base.csv](doc/spares_base.csv) and
[doc/spares_narrow.csv](doc/spares_narrow.csv).

![spare groups](doc/spares_base.png)

## Status

Release 1.4 is signed off: `make signoff` of commit `67c8510` gave SIGNOFF
PASS for `pec_engine` and `pec_engine_narrow` in both modes at every corner,
and the project's own checks that it runs (SLVT share, insertion delay and
clock slew, outline, layers and routed utilization, scan shift through all
eight chains, four-state reset run, the pin table check and the spare check
on both revisions, the pin moves and the equivalence with the base on the
narrow revision) passed on both layouts. The floorplan check, which holds the
utilization after placement to 49.5% to 50.5%, is not part of `make signoff`;
it passed on the same build's placement (50.24%) and in CI. The make run
ended with status 2 in its last step: the readback of the base's views
stopped on the 76 spare flops' unclocked clock pins. Commit `31e4581` makes
the readback accept those pins on spare flops only, and `make views` on the
same build then built and read back the views of both revisions. `make
release` then gave SIGNOFF PASS for both, with nothing open, on the same build. Commit `02347c4` lets
the spare stage go past a cell that no group can reach, which CI's outline
test needs; rebuilt, it gives final DEFs with the MD5s of this run. The other
commits after `67c8510` add records.

The RTL is frozen from commit `dc1ff73`, which folded the approved ECO 1 into
the sources ([design review](doc/design_review.rst), sixth review). Release
1.3 stays buildable from commit `ce92a53`, release 1.2 from `2a84fd7` and
release 1.1 from `d70b886`. The revision history is in the
[integration notes](doc/integration.rst).

Open, as listed in the [pending list](signoff/pending):

- A tile with all 4,096 shots in rows 0 to 31 takes 31,569 cycles in the
  steady state, over the 27,000-cycle bound. Such a tile lies outside the
  specification's class (no more than 64 shots in any row), and the record
  fetch limits it ([design review](doc/design_review.rst), rows 6 and 17).

Weaknesses that are not misses:

- A metal-only fix of more than a few gates draws on several spare groups: a
  fix of ECO 1's size at the updater needs eight, the farthest about 45 um
  away ([design review](doc/design_review.rst), row 38).
- The spare check has no broken copy with a spare in a scan chain or on a
  clock net; the chains are stitched before the spares exist, and such a
  spare also fails the tie rule (row 40).
- Setup slack fell from +38.5 ps (release 1.3) to +20.3 ps because the new
  synthesis gave the column filter's carry chain (`mid_pair_lo[1][3]` to
  `mid_lo_q[24]`) gates 34 ps slower before any repair, and the repair after
  the clock tree then left five LVT cells and a smaller inverter on it, worth
  29 ps, while its wire delay differs by 0.4 ps (run record [Release 1.4: the
  worst setup path against release 1.3](runs/setup_path_1_4.rst)).
- The column filter's clock gate held open (mutant 95) changes only clock
  activity. The extra sign-off bench, which watches the unit clocks through
  the project's clock-gate model, catches it. The design's own bench does not
  watch the unit clocks, so the release bars, which count that bench alone,
  show 19 of 20 control mutants (bar 70%).
- A macro access gate held open, or opened by another port's enable, changes
  no output of the block, so the design's bench cannot see it; the macro
  wrapper unit testbench in CI catches each such fault by counting the pulses
  at every macro clock pin ([design review](doc/design_review.rst), row 25).
- The equivalence of the final netlist with the RTL rests on random cycles for
  1,446 of 31,701 compare points.
- The sign-off command allows twelve bench runs, so the class-limit tiles of
  ECO 1 follow the edge tiles in the run `edges_class`, which takes the place
  of `edges` (held case `edges` still passes in the project's four-state
  reset run).
- The power figure rests on a workload run without cell delays (no glitch
  power) and on the macro views' clock-pin energy and the fixed macro powers
  of the sign-off configuration, so it is an estimate.
- The DRC deck ran on 110 of 546 of the base's windows (104 of 520 on the narrow
  revision); other windows were not checked.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command: the macro wrapper and updater unit testbenches, the macro faults, sign-off of lock, design, bench, coverage and mutants, the model's tests, the flow through global placement with its checks, the floorplan check on the placed base and on two outlines it must reject, equivalence of the placed netlist with the RTL, early sign-off of the placed base and of the narrow revision's netlist, and the target checks with the pin table check, the spare check and their failing inputs |
| `make bench` | the twelve testbench runs in Verilator, each also checking that the unit clock gates stay closed once the engine is idle, closing on a passed and failed count |
| `make synth` | synthesis at the slow corner |
| `make equivalence` | equivalence of the synthesized netlist with the RTL |
| `make place`, `make route`, `make gds` | the layout stages, each saved in `build/layout/<stage>/`; placement inserts the spare groups |
| `make narrow` | the narrow revision, as an ECO on the base's final layout, in `build/narrow/` |
| `make checks`, `make narrow-checks` | the project's own target checks on the latest base layout and on the narrow layout |
| `make spare-tables`, `make spare-picture` | the spare tables of both final layouts and the picture of the spare groups on the base, in `doc/` |
| `make views` | the hand-off views of both revisions in `build/views/<revision>/`, read back and compared with flat timing |
| `make signoff` | both revisions from a clean checkout to GDS, the full sign-off of both, the target checks, the narrow equivalence with the base and the views |
| `make release` | `signoff run --release` on both revisions, on what `make signoff` left in `build/`; it builds nothing |

`build/` is a link to a folder under `/var/cache` and is never committed.

The tools the project needs are the machine's `signoff` command (the
project's sign-off), the synthesis, place-and-route, simulation and
equivalence tools described in the [tools notes](tools/README.rst), OpenROAD
and Verilator, Yosys, KLayout and Python 3 with pytest. `.ci/run` installs the
Debian and Python packages it uses.

## Documents

| document | contents |
| --- | --- |
| [doc/plan.rst](doc/plan.rst) | the specification: words, arithmetic, timing, structure, floorplan and clocking |
| [doc/interface.rst](doc/interface.rst) | ports, protocols, registers and resets |
| [doc/design_review.rst](doc/design_review.rst) | the review table |
| [doc/integration.rst](doc/integration.rst) | what a chip integration team needs: views, pins, clocks, power |
| [runs/](runs/) | the run table and a record of each run that decided something |
| [signoff/pending](signoff/pending) | every check that is not met yet, with its figure |
| [doc/spares_base.csv](doc/spares_base.csv), [doc/spares_narrow.csv](doc/spares_narrow.csv) | the spare cells of each revision: instance, master, place and group |
