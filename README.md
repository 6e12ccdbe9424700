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

Release 1.3. All figures come from `make signoff` on a clean checkout of
commit `ce92a53` (run record [Release 1.3: functional ECO 1 on both
revisions](runs/eco1.rst)), which laid out both revisions and ECO 1 on each,
gave SIGNOFF PASS for all four configurations, and ran the project's own
checks on all four; `signoff run --release` then passed on both ECO
configurations from the same build. The narrow revision (`pec_engine_narrow`)
is the base with the east strip of 3% removed by an ECO on the base's routed
layout. ECO 1 (`pec_engine_eco1`, `pec_engine_narrow_eco1`) rounds the dose
class to the nearest class and is made on each revision's routed release 1.2
database, with every pin where release 1.2 put it. The base and narrow
layouts are release 1.2's: their final DEFs have the same MD5 as those of
release 1.2's `make signoff` of `2a84fd7`. Release 1.2 clocks each macro clock
pin only in the cycles that access it, which took the power from 113.7 mW to
79.8 mW (run record [Power breakdown of release 1.1](runs/power_breakdown_1_1.rst)).

| target | required | base | narrow | base ECO 1 | narrow ECO 1 |
| --- | --- | --- | --- | --- | --- |
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz | setup slack +38.4 ps (worst mode and corner) | +38.6 ps | +38.5 ps | +38.7 ps |
| hold at FF, 8 ps uncertainty | no negative slack | +8.6 ps | +8.6 ps | +8.6 ps | +8.6 ps |
| register clock, scan shift | 100 MHz | met in both modes | met in both modes | met | met |
| shot input / dose output port budgets | 450 ps / 400 ps | met, referred to the mean clock arrival | met | met | met |
| insertion delay to every flop and macro clock pin, SS | at most 350 ps | 280.6 ps (own check), skew 50.3 ps | 280.6 ps, skew 50.3 ps | 280.7 ps, skew 50.3 ps | 280.7 ps, skew 50.3 ps |
| SLVT share of cells | at most 35% | 13.2% | 13.2% | 13.2% | 13.2% |
| utilization after placement at RTL freeze | 50% (49.5% to 50.5% in the floorplan check) | 49.99% | | | |
| utilization routed | base at most 54%, narrow at most 56% | 50.78% | 52.37% | 50.79% | 52.38% |
| outline | height 1.25 x width, die area at most 50,400 um2 | 200.448 x 250.56 um, 50,224 um2 | 194.4 x 250.56 um, 48,709 um2 | as base | as narrow |
| layers | signals M1 to M7, power M8 and M9 | met | met | met | met |
| static IR drop per rail | at most 2% | 0.86% (6.0 mV) | 0.86% (6.0 mV) | 0.86% | 0.86% |
| power on the workload run, TT, with 29.0 mW of fixed macro power | goal at most 105.2 mW (release 1.1's 113.66 mW less 10% of its 84.7 mW of instances) | 79.8 mW | 79.8 mW | 79.8 mW | 79.8 mW |
| tile time, full tile of 4,096 shots (workload), three passes | at most 27,000 cycles | 26,499 cycles | same RTL | 26,499 cycles | same RTL |
| tile time, every shot across a word and a row edge | at most 27,000 cycles | 26,496 cycles (`straddled`) | same RTL | 26,496 cycles | same RTL |
| tile time at the edge of the class, 64 such shots in every row | at most 27,000 cycles | 26,496 cycles (`class_edge`) | same RTL | 26,496 cycles | same RTL |
| netlist and pins of the narrow revision | netlist frozen but for buffering and sizing, east pins moved with the edge | | equal to the base's (equivalence and frozen netlist), 34 east pins moved by 6.048 um, 68 cells moved | | as narrow |
| pins held at integration | every pin where release 1.2 put it | pin table check | pin table check, east pins by the strip | pin table check | pin table check |
| ECO 1 | only the class of `dose_out_data[19:12]` changes; ECO goals: at most 150 cells added, none moved | | | 111 added, 42 removed, 0 moved, 198 nets routed again by the ECO (254 rerouted by sign-off's count); equal to release 1.2 but for the 16 changed registers | same, 250 rerouted by sign-off's count |
| placed instances | about 54,000 (plan, corrected from 50,000) | 53,918 placed, 58,235 routed | 58,235 | 58,304 routed | 58,304 |
| DRC, LVS, routing | clean | clean (DRC on 110 of 546 windows) | clean (DRC on 104 of 520 windows) | clean (110 of 546) | clean (104 of 520) |
| coverage, mutants | 90% lines and branches, 26 of 30, 14 of 20 | 100%, 99.4%, 30 of 30, 20 of 20; at the release bars, which count the design's bench alone, 30 of 30 and 19 of 20 | same RTL and bench | ECO bench: 100%, 99.4%, 30 of 30, 20 of 20; at the release bars 30 of 30 and 19 of 20 | same |

Paths through the SRAM macros rest on typical-only timing views with a 10%
derate, so those figures and the drop, which takes fixed macro powers, are
estimates. Where ECO 1's 111 new cells lie on the base is drawn in
[doc/eco1_base.png](doc/eco1_base.png) (run record [Release 1.3](runs/eco1.rst)).


## Status

Release 1.3 is signed off: the full sign-off runs of commit `ce92a53` gave
SIGNOFF PASS for `pec_engine`, `pec_engine_narrow`, `pec_engine_eco1` and
`pec_engine_narrow_eco1` in both modes at every corner, and the project's own
checks (SLVT share, insertion delay and clock slew, outline and layers, scan
shift through all eight chains, four-state reset run and the pin table check
on every revision, utilization after placement within 49.5% to 50.5% on the
base, the pin moves and the equivalence with the base on the narrow revision,
and on both ECO revisions the equivalence with release 1.2 everywhere but the
16 changed registers) pass on all four layouts. The hand-off views of all four
are built and read back. `signoff run --release` (`make release-eco1`) then
gave SIGNOFF PASS for both ECO configurations, with nothing open. Release
1.2's layouts are unchanged (same MD5 of the final DEFs), so its release bars
of `2a84fd7` stand and were not run again. The commits after `ce92a53` add the
records, the ECO picture and its rule, and a net comparison script; none of
them is an input of a layout, a check or sign-off.

The RTL is frozen from commit `7810fb7`, which gave each macro clock pin an
access gate of its own ([design review](doc/design_review.rst), fourth
review). ECO 1 changes it only through the patches in `eco/eco1/`, which make
applies to a copy in `build/eco1/src` ([design review](doc/design_review.rst),
fifth review). Release 1.2 stays buildable from commit `2a84fd7`, and release
1.1 from `d70b886`. The revision history is in the
[integration notes](doc/integration.rst).

Open, as listed in the [pending list](signoff/pending):

- A tile with all 4,096 shots in rows 0 to 31 takes 31,569 cycles in the
  steady state, over the 27,000-cycle bound. Such a tile lies outside the
  specification's class (no more than 64 shots in any row), and the record
  fetch limits it ([design review](doc/design_review.rst), rows 6 and 17).

Weaknesses that are not misses:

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
  1,449 of 31,701 compare points (1,450 on the ECO revisions).
- The sign-off command allows twelve bench runs, so the ECO's class-limit
  tiles run in the case `edges_eco1` after the edge tiles, in place of
  `edges` (run record [ECO 1: testbench of the rounded dose
  class](runs/eco1_bench.rst)).
- Nothing checks where the ECO's new cells lie; the changed paths' slack is
  read from the ECO stage's reports ([design review](doc/design_review.rst),
  row 27). The router also rewired kept nets whose pins did not change, 14 on
  the base and 10 on the narrow revision, which sign-off counts in its 254 and
  250 nets rerouted (row 28). One of the narrow revision's ten is a clock leaf
  net of the column filter, with a few short segments routed again; no clock
  cell changed and the insertion delay is 280.7 ps against 280.6 ps before
  (run record [Release 1.3](runs/eco1.rst)).
- The equivalence checker twice stopped at the first differences of the ECO's
  difference job on a loaded machine, leaving the other points undecided; the
  rules run such a job up to three times until it lists every difference.
- The placed design holds 53,918 instances (58,235 routed, 58,304 with ECO 1),
  8% more than the 50,000 first planned; the plan now gives about 54,000, the
  difference being mostly the carry store's 1,984 flops and their selects and
  the placement's buffers.
- The power figure rests on a workload run without cell delays (no glitch
  power) and on the macro views' clock-pin energy and the fixed macro powers
  of the sign-off configuration, so it is an estimate. The macro clock pins
  still take 25.1 mW, mostly in the column-filter lines, which read in 92.4%
  of the cycles.
- The flow's own setup slack varies by tens of picoseconds between layouts
  whose inputs differ only slightly (run record [Release 1.1: the outline of
  the current RTL freeze](runs/outline_1_1.rst)); the signed-off
  margin is +38.4 ps.
- The DRC deck ran on 110 of the base's 546 windows (104 of 520 on the narrow
  revisions); other windows were not checked.


## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command: the macro wrapper testbench and its faults, sign-off of lock, design, bench, coverage and mutants, the model's tests, the flow through global placement with its checks, the floorplan check on the placed base and on two outlines it must reject, equivalence of the placed netlist with the RTL, early sign-off of the placed base and of the narrow revision's netlist, the target checks with the pin table check, and ECO 1's patches applied to a copy with the patched bench and the updater's unit testbench on the patched RTL |
| `make bench` | the twelve testbench runs in Verilator, each also checking that the unit clock gates stay closed once the engine is idle, closing on a passed and failed count |
| `make synth` | synthesis at the slow corner |
| `make equivalence` | equivalence of the synthesized netlist with the RTL |
| `make place`, `make route`, `make gds` | the layout stages, each saved in `build/layout/<stage>/` |
| `make narrow` | the narrow revision, as an ECO on the base's final layout, in `build/narrow/` |
| `make eco1` | ECO 1 on both revisions' final layouts, in `build/eco1/<revision>/`, from the patched copy of the sources in `build/eco1/src` |
| `make checks`, `make narrow-checks`, `make eco1-checks` | the project's own target checks on the latest base layout, on the narrow layout and on both ECO layouts |
| `make views` | the hand-off views of all four revisions in `build/views/<revision>/`, read back and compared with flat timing |
| `make signoff` | both revisions and ECO 1 on each from a clean checkout to GDS, the full sign-off of all four, the target checks, the narrow equivalence with the base, the ECO checks and the views |
| `make release`, `make release-eco1` | `signoff run --release` on both revisions or on both ECO configurations, on what `make signoff` left in `build/`; it builds nothing |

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
| [eco/eco1/](eco/eco1/) | ECO 1: the RTL, model and test patches, the generator of its cases and the rules that apply them to a copy |
