# Paihia-PEC

Paihia-PEC is the proximity-effect-correction dose engine of a mask-writer
data-path chip. It takes the shots of one tile (up to 128 x 64 grid samples and
4,096 shots), rasterizes their doses, filters the density with two separable
Gaussian terms, and corrects every dose over three iterations before it sends
each shot's sequence number and dose class to the shot formatter. The block is
one flat ASAP7 design with 13 SRAM macros, signed off at 1.0 GHz (the
mission's grade) and at 1.1 GHz (a faster speed grade) on the same layout,
written in SystemVerilog and laid out with a small Tcl flow driven by make.

![layout](doc/layout.png)

## Targets and results

Release 1.6 is revision C: release 1.5's design with ECO 2 (STATUS bit 1,
`waiting`) in the RTL, closed at 1.1 GHz as well as at 1.0 GHz, with the
outline, pins, pin order, layers and abstract of release 1.4. The base
(`pec_engine`) and the narrow revision (`pec_engine_narrow`, the base with
the east strip of 3% removed by an ECO on the base's routed layout) are each
signed off at both grades: `pec_engine` and `pec_engine_narrow` at 1.0 GHz,
`pec_engine_1100mhz` and `pec_engine_narrow_1100mhz` at 1.1 GHz. The figures come from `make signoff` on a clean checkout of commit `c6bfa28` (run record [Revision C at 1.1 GHz](runs/rev_c.rst)), which gave SIGNOFF PASS for all four configurations and ended with exit status 0; `make release` then ran the release bars of all four on the same build (Status below).

| target | required | base, 1.0 GHz | base, 1.1 GHz | narrow, 1.0 GHz | narrow, 1.1 GHz |
| --- | --- | --- | --- | --- | --- |
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz, and 1.1 GHz for the speed grade | setup slack +106.3 ps (worst mode and corner) | +15.3 ps | +106.3 ps | +15.3 ps |
| hold at FF, 8 ps uncertainty | no negative slack | +9.0 ps | +9.0 ps | +9.0 ps | +9.0 ps |
| register clock, scan shift | 100 MHz | met in both modes | met | met | met |
| shot input / dose output port budgets | 450 ps / 400 ps at both grades | met, referred to the mean clock arrival | met | met | met |
| register crossings in func mode | two capturing-clock periods less 150 ps | met (1,850 ps) | met (1,668 ps) | met | met |
| insertion delay to every flop and macro clock pin, SS | at most 350 ps | 239.5 to 285.2 ps, skew 45.7 ps (own check) | same layout | 239.5 to 285.2 ps, skew 45.7 ps | same layout |
| SLVT share of cells | at most 35% | 14.9% | same layout | 14.9% | same layout |
| utilization after placement, spares counted | 50% (49.5% to 50.5% in the floorplan check) | 50.45% | same layout | | |
| utilization routed | base at most 54%, narrow at most 56% | 51.16% | same layout | 52.76% | same layout |
| outline | height 1.25 x width, die area at most 50,400 um2 | 200.448 x 250.56 um, 50,224 um2 | same | 194.4 x 250.56 um, 48,709 um2 | same |
| layers | signals M1 to M7, power M8 and M9 | met | met | met | met |
| static IR drop per rail | at most 2% | 0.91% (6.4 mV) | 1.00% (7.0 mV) | 0.91% (6.4 mV) | 1.00% (7.0 mV) |
| power on the workload run, TT, with 29.0 mW of fixed macro power | goal at most 105.2 mW | 78.7 mW | 83.3 mW | 78.7 mW | 83.3 mW |
| tile time, full tile of 4,096 shots (workload), three passes | at most 27,000 cycles | 26,499 cycles | same cycles | same RTL | same RTL |
| tile time, every shot across a word and a row edge | at most 27,000 cycles | 26,496 cycles (`straddled`) | same cycles | same RTL | same RTL |
| tile time at the edge of the class, 64 such shots in every row | at most 27,000 cycles | 26,496 cycles (`class_edge`) | same cycles | same RTL | same RTL |
| STATUS bit 1 | 1 while a header waits behind hold or for a bank | the bench's `status_eco2` case passes; the STATUS edge testbench passes | same RTL | same RTL | same RTL |
| netlist | equal to the RTL | proved equal to the synthesized netlist; 1,428 of 32,658 compare points against the RTL rest on random cycles | same netlist | equal to the base's final netlist | same netlist |
| pins held at integration | every pin where release 1.2 put it | pin table check; `pins.csv` and LEF equal to release 1.4's (MD5) | same | pin table check, east pins by the strip; `pins.csv` and LEF equal to release 1.4's (MD5) | same |
| spare cells | 1% to 2% of the cell area, every cell within 25 um of a complete group | 1,332 cells in 74 groups, 145.7 um2 (1.66%), worst distance 22.01 um; every spare tied (spare check) | same layout | same spares | same layout |
| placed instances | about 54,000 (plan) | 58,825 routed (57,493 without spares) | same layout | 58,825 routed | same layout |
| DRC, LVS, routing | clean | clean (DRC on 110 of 546 windows) | same layout | clean (DRC on 104 of 520 windows) | same layout |
| coverage, mutants | 90% lines and branches, 26 of 30, 14 of 20 | 100% lines, 99.5% branches, 30 of 30, 20 of 20; at the release bars, which count the design's bench alone, 30 of 30 and 19 of 20 | same RTL and bench | same | same |

Paths through the SRAM macros rest on typical-only timing views with a 10%
derate, so those figures and the drop, which takes fixed macro powers, are
estimates. The layout picture shows the routed base.

## Status

Release 1.6 is signed off at both grades on both revisions. `make signoff` on
a clean clone of commit `c6bfa28`, with the machine to itself (2026-12-25, 21:27 to
23:14), laid out both revisions again with the final DEFs on which the
figures were recorded (MD5 `44d4a806` base, `af300f87` narrow) and gave
SIGNOFF PASS for `pec_engine` (29 passed), `pec_engine_narrow` (30),
`pec_engine_1100mhz` (29) and `pec_engine_narrow_1100mhz` (30). The project's
own checks passed on both layouts (floorplan band 50.45%, SLVT 14.9%,
insertion and skew, outline, layers and routed utilization, scan shift, the
four-state reset run, the pin table and the spare check), the narrow netlist
was proved equal to the base's, and the views of both revisions were built
with the SDC of each grade and read back. It ended with exit status 0. Each
revision's `pins.csv` and LEF equal release 1.4's (MD5).

`make release` then ran on the same build, after `make signoff` had ended
(23:21 to 01:01 the next day), and ended with exit status 0: the release bars passed for
all four configurations with nothing open, each with 30 of 30 mutants, 19 of
20 control mutants (survivor 95, as before; see the weaknesses below) and
coverage of 100% of lines and 99.5% of branches.

Two earlier attempts did not end cleanly, and neither is counted. In the
run started at 16:13, at commit `54d265e`, the disk filled while release runs
shared the machine, and the sign-off of `pec_engine_narrow_1100mhz` stopped
in its mutant check. A first clean clone of `c6bfa28`, started at 20:55, ran
`make release` beside `make signoff`: four sign-off runs starting together
took 43 GB of the machine's 47 GB, and the kernel killed the sign-off run of
`pec_engine_narrow`. Both makes were stopped and their build deleted. In
the counted run, two sign-off runs starting together peaked at 28 GB; `make
signoff` and `make release` each run at most two sign-off runs at once, and
should not be run side by side on a machine of this size.

Since that run, the interface guide and the specification have been
corrected (when a tile ends, tiles of few rows, the shot input's ready, and
the register port's timing, resets and clock), and the rasterizer unit
testbench runs in `make ci` ([run record "Rasterizer unit testbench in
CI"](runs/raster_unit_tb.rst)). Neither change touches the RTL, constraints
or layout, so the figures above stand.

The RTL of revision C is frozen from commit `c1ace09`. Release 1.5 stays
buildable from commit `aa9481b`, release 1.4 from `67c8510`, release 1.3 from
`ce92a53`, release 1.2 from `2a84fd7` and release 1.1 from `d70b886`. The
revision history is in the [integration notes](doc/integration.rst).

Open (the clustered tile as listed in the [pending list](signoff/pending)):

- A tile with all 4,096 shots in rows 0 to 31 takes 31,569 cycles in the
  steady state, over the 27,000-cycle bound. Such a tile lies outside the
  specification's class (no more than 64 shots in any row), and the record
  fetch limits it ([design review](doc/design_review.rst), rows 6 and 17).

Weaknesses that are not misses:

- The placed timing of the released layout misses 0.909 ns by 24.7 ps on 40
  endpoints (the column filter's and row filter's multiply and sum paths and
  two updater paths). The tree and repair close them, but the placed figures
  of nearly the same RTL spread by 40 ps and more between runs ([run record
  "Revision C at 1.1 GHz"](runs/rev_c.rst)).
- Synthesis works to 0.95 ns and the layout to 0.909 ns, because synthesis at
  0.909 ns left the placed base above the floorplan check's utilization band.
- The crossing budgets rest on the whole clock trees' skew, and the crossing
  testbench models a crossing delay as random values up to the budget. A
  held value that does not change opens no window, and silicon would be
  uncertain only in the bits that change.
- The column filter's clock gate held open (mutant 95) changes only clock
  activity. The extra sign-off bench, which watches the unit clocks through
  the project's clock-gate model, catches it. The design's own bench does not
  watch the unit clocks, so the release bars, which count that bench alone,
  show 19 of 20 control mutants (bar 70%).
- A macro access gate held open, or opened by another port's enable, changes
  no output of the block, so the design's bench cannot see it; the macro
  wrapper unit testbench in CI catches each such fault by counting the pulses
  at every macro clock pin ([design review](doc/design_review.rst), row 25).
- The equivalence of the final netlist with the RTL rests on random cycles
  for 1,428 of 32,658 compare points.
- A metal-only fix of more than a few gates draws on several spare groups
  ([design review](doc/design_review.rst), row 38). The net finder
  (`scripts/find_net.py`) finds a net by its function in a final netlist
  ([run record "Net finder"](runs/find_net.rst)).
- The sign-off command allows twelve bench runs, so the class-limit tiles
  follow the edge tiles in the run `edges_class`, and the STATUS case follows
  the hold case in the run `hold` (`+then=status_eco2`).
- The power figure rests on a workload run without cell delays (no glitch
  power) and on the macro views' clock-pin energy and the fixed macro powers
  of the sign-off configuration, so it is an estimate.
- The DRC deck samples windows: sign-off checked 110 of 546 of the base's windows
  and 104 of 520 on the narrow revision.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command: the macro wrapper, updater, control, filter, rasterizer and row buffer, STATUS edge and register crossing unit testbenches with their faults, sign-off of lock, design, bench, coverage and mutants, the model's tests, the flow through global placement with its checks, the floorplan check on the placed base and on two outlines it must reject, equivalence of the placed netlist with the RTL, early sign-off of the placed base and of the narrow revision's netlist, the target checks with the pin table check, the spare check and their failing inputs, and the net finder on the placed netlist |
| `make bench` | the twelve testbench runs in Verilator, each also checking that the unit clock gates stay closed once the engine is idle, closing on a passed and failed count |
| `make synth` | synthesis at the slow corner, to the 0.95 ns target |
| `make equivalence` | equivalence of the synthesized netlist with the RTL |
| `make place`, `make route`, `make gds` | the layout stages at 0.909 ns, each saved in `build/layout/<stage>/`; placement inserts the spare groups |
| `make timing-classes` | the placed base's endpoints within 45 ps of failing at 1.1 GHz, sorted by path class |
| `make narrow` | the narrow revision, as an ECO on the base's final layout, in `build/narrow/` |
| `make checks`, `make narrow-checks` | the project's own target checks on the latest base layout and on the narrow layout |
| `make spare-tables`, `make spare-picture` | the spare tables of both final layouts and the picture of the spare groups on the base, in `doc/` |
| `make views` | the hand-off views of both revisions in `build/views/<revision>/`, with the SDC of each grade, read back and compared with flat timing |
| `make signoff` | both revisions from a clean checkout to GDS, the floorplan check, the full sign-off of all four configurations, the target checks, the narrow equivalence with the base and the views |
| `make release` | `signoff run --release` on all four configurations, on what `make signoff` left in `build/`; it builds nothing |

`build/` is a link to a folder under `/var/cache` and is never committed.

The tools the project needs are the machine's `signoff` command (the
project's sign-off), the synthesis, place-and-route, simulation and
equivalence tools described in the [tools notes](tools/README.rst), OpenROAD
and Verilator, Yosys, KLayout and Python 3 with pytest. `.ci/run` installs the
Debian and Python packages it uses.

## Documents

| document | contents |
| --- | --- |
| [doc/plan.rst](doc/plan.rst) | the specification: words, arithmetic, timing and speed grades, structure, floorplan and clocking |
| [doc/interface.rst](doc/interface.rst) | ports, protocols, registers and resets |
| [doc/design_review.rst](doc/design_review.rst) | the review table |
| [doc/integration.rst](doc/integration.rst) | what a chip integration team needs: views, pins, clocks, power |
| [runs/](runs/) | the run table and a record of each run that decided something |
| [signoff/pending](signoff/pending) | every check that is not met yet, with its figure |
| [doc/spares_base.csv](doc/spares_base.csv), [doc/spares_narrow.csv](doc/spares_narrow.csv) | the spare cells of each layout: instance, master, place and group |
