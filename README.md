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

Release 1.5 adds ECO 2 to revision B as a change in the metal layers alone:
STATUS bit 1 (`waiting`) reads 1 while a tile header waits behind
CONTROL.hold or for a free bank. All figures come from `make signoff` on a
clean checkout of commit `aa4bc87` (run record [Release 1.5: metal-only ECO
2](runs/eco2.rst)), which laid out revision B of both revisions again (the
final DEFs of release 1.4, byte for byte), made ECO 2 on both, gave SIGNOFF
PASS for all four configurations and ran the project's own checks on all
four, and exited with status 0; `make release` then passed the
release bars on both ECO 2 configurations from the same build. Revision B
(`pec_engine`, `pec_engine_narrow`) is release 1.4's, with ECO 1 in the RTL
and 1,368 spare cells in 76 groups. The narrow revision is the base with the
east strip of 3% removed by an ECO on the base's routed layout, every spare
where the base put it. ECO 2 (`pec_engine_eco2`, `pec_engine_narrow_eco2`)
keeps every cell of revision B in its place, rewires seven spares and one
inverter input, and changes only the masks M1 to M5 and V1 to V4.

| target | required | ECO 2 base | ECO 2 narrow |
| --- | --- | --- | --- |
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz | setup slack +20.3 ps (worst mode and corner); the changed nets +68.9 ps (flow timing) | +20.3 ps |
| hold at FF, 8 ps uncertainty | no negative slack | +8.7 ps; the changed nets +59.6 ps (flow timing) | +8.7 ps |
| register clock, scan shift | 100 MHz | met in both modes | met in both modes |
| shot input / dose output port budgets | 450 ps / 400 ps | met, referred to the mean clock arrival | met |
| insertion delay to every flop and macro clock pin, SS | at most 350 ps | 222.5 to 269.7 ps, skew 47.2 ps (own check) | 222.5 to 269.7 ps, skew 47.2 ps |
| SLVT share of cells | at most 35% | 12.4% | 12.4% |
| utilization after placement, spares counted | 50% (49.5% to 50.5% in the floorplan check) | 50.24% (revision B's placement) | |
| utilization routed | base at most 54%, narrow at most 56% | 50.88% | 52.47% |
| outline | height 1.25 x width, die area at most 50,400 um2 | 200.448 x 250.56 um, 50,224 um2 | 194.4 x 250.56 um, 48,709 um2 |
| layers | signals M1 to M7, power M8 and M9 | met; the change uses M2 to M5 | met |
| static IR drop per rail | at most 2% | 0.89% (6.2 mV) | 0.89% (6.2 mV) |
| power on the workload run, TT, with 29.0 mW of fixed macro power | goal at most 105.2 mW | 78.8 mW | 78.8 mW |
| tile time, full tile of 4,096 shots (workload), three passes | at most 27,000 cycles | 26,499 cycles | same RTL |
| tile time, every shot across a word and a row edge | at most 27,000 cycles | 26,496 cycles (`straddled`) | same RTL |
| tile time at the edge of the class, 64 such shots in every row | at most 27,000 cycles | 26,496 cycles (`class_edge`) | same RTL |
| STATUS bit 1 (ECO 2) | 1 while a header waits behind hold or for a bank | patched bench passes on the patched RTL, fails on bit 1 on revision B's | same RTL |
| metal-only change | same cells in the same places, spare flops unclocked, M8, M9, V7 and V8 unchanged | 0 cells added, removed, resized or moved; 7 spares used; V5 to M9 unchanged shape for shape (sign-off `frozen`, GDS layer comparison) | same |
| netlist | equal to the patched RTL, and to revision B's but for the STATUS read path | proved equal to the patched synthesis; 1,445 of 31,701 of the RTL compare points rest on random cycles; 1 of 42,097 points differs from revision B (`xfer_rdata[1]`) | same |
| pins held at integration | every pin where release 1.2 put it | pin table check; `pins.csv` and LEF equal to release 1.4's | pin table check, east pins by the strip; `pins.csv` and LEF equal to release 1.4's |
| spare cells | 1% to 2% of the cell area, every cell within 25 um of a complete group | 1,368 cells (7 used, 1,361 free), 149.6 um2 (1.70%), worst distance 21.87 um; used spares as the map says, every other spare tied (spare check) | same |
| placed instances | about 54,000 (plan) | 57,991 routed (56,623 without spares), as revision B | 57,991 routed |
| DRC, LVS, routing | clean | clean (DRC on 110 of 546 windows; 19 of the 30 windows with new wires checked over four samples) | clean (DRC on 104 of 520 windows; 18 of the 31 windows with new wires checked over four samples) |
| coverage, mutants | 90% lines and branches, 26 of 30, 14 of 20 | 100% lines, 99.4% branches, 30 of 30, 20 of 20; at the release bars, which count the design's bench alone, 30 of 30 and 19 of 20 | same RTL and bench |

Revision B's figures are those of release 1.4 (run record [Release 1.4:
revision B](runs/rev_b.rst)), and this run gave SIGNOFF PASS for both of its
configurations again on the same final DEFs. Paths through the SRAM macros
rest on typical-only timing views with a 10% derate, so those figures and the
drop, which takes fixed macro powers, are estimates. The picture shows the
seven used spares and the 16 changed nets of ECO 2 on the base
([doc/eco2_base.png](doc/eco2_base.png)). The spares of each revision after
the change, the used ones marked, are listed in
[doc/spares_eco2_base.csv](doc/spares_eco2_base.csv) and
[doc/spares_eco2_narrow.csv](doc/spares_eco2_narrow.csv).

![ECO 2](doc/eco2_base.png)

## Status

Release 1.5 is signed off: `make signoff` of commit `aa4bc87` gave SIGNOFF
PASS for `pec_engine`, `pec_engine_narrow`, `pec_engine_eco2` and
`pec_engine_narrow_eco2` in both modes at every corner, and exited with
status 0 after 155 minutes. The project's own checks that it runs
passed on every layout they read: the floorplan check on the placed base
(50.24%), SLVT share, insertion delay and clock slew, outline, layers and
routed utilization, scan shift through all eight chains, the four-state
reset run (the patched bench on the ECO 2 revisions), the pin table check and
the spare check on all four, the pin moves and the equivalence with the base
on the narrow revision, and on both ECO 2 revisions the equivalence with
revision B but for `xfer_rdata[1]`, the GDS layer comparison with V5 to M9
held, the ECO spare check and their failing inputs. The views of all four
configurations were built and read back. `make release` then gave SIGNOFF
PASS for both ECO 2 configurations, with nothing open, on the same build.
Revision B's release bars of `67c8510` stand, because its final DEFs are
unchanged. The commits after `aa4bc87` add the STATUS edge testbench to CI, make the control unit testbenches build again and run them in CI, add the DRC window count, and add records; none of them changes the RTL, the patches, the map or the layout flow.

The RTL of revision B is frozen from commit `dc1ff73`. ECO 2 stands as
patches in `eco/eco2`, which `make` applies to a copy, and as the spare map.
Release 1.4 stays buildable from commit `67c8510`, release 1.3 from `ce92a53`,
release 1.2 from `2a84fd7` and release 1.1 from `d70b886`. The revision
history is in the [integration notes](doc/integration.rst).

Open, as listed in the [pending list](signoff/pending):

- A tile with all 4,096 shots in rows 0 to 31 takes 31,569 cycles in the
  steady state, over the 27,000-cycle bound. Such a tile lies outside the
  specification's class (no more than 64 shots in any row), and the record
  fetch limits it ([design review](doc/design_review.rst), rows 6 and 17).

Weaknesses that are not misses:

- The crossing constraints give data from `reg_clk` one `clk` period, but
  func mode times the crossing with clock latencies. Under a one-period
  budget without them, `xfer_rdata[1]` misses by 25 ps after ECO 2 (+17 ps
  before), and `xfer_rdata[10]` and `[11]` missed already in revision B. The
  address is stable about two periods before it is used, so the function is
  not at risk ([design review](doc/design_review.rst), row 46).
- The ECO stage routes each tapped net again as a whole: the address term
  `_014210_` lost 33 ps of slack (+68.9 ps left) and went up to M5 (row 47).
- A metal-only fix of more than a few gates draws on several spare groups: a
  fix of ECO 1's size at the updater needs eight, the farthest about 45 um
  away (row 38). ECO 2 needed four repeaters to cross the die below M6.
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
  1,445 of 31,701 compare points on the ECO 2 revisions (1,446 on revision B).
- The sign-off command allows twelve bench runs, so the class-limit tiles of
  ECO 1 follow the edge tiles in the run `edges_class`, and ECO 2's STATUS
  case follows the hold case in the run `hold` (`+then=status_eco2`).
- The control unit testbenches did not build in release 1.4
  (cell models missing from their file lists). They build and pass again,
  and CI now runs them on revision B. Applied to ECO 2's copy, the register
  path bench leaves the register file's new input open, so it is not run
  there; the STATUS edge testbench covers that input.
- The power figure rests on a workload run without cell delays (no glitch
  power) and on the macro views' clock-pin energy and the fixed macro powers
  of the sign-off configuration, so it is an estimate.
- The DRC deck samples windows: sign-off checked 110 of 546 of the base's windows
  (104 of 520 on the narrow revision). Three more samples on each ECO 2
  revision found nothing either; of the windows that hold ECO 2's new wires,
  19 of 30 on the base and 18 of 31 on the narrow revision were checked over
  the four samples, and the others were not.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the test command: the macro wrapper, updater and control unit testbenches, the macro faults, sign-off of lock, design, bench, coverage and mutants, the model's tests, the flow through global placement with its checks, the floorplan check on the placed base and on two outlines it must reject, equivalence of the placed netlist with the RTL, early sign-off of the placed base and of the narrow revision's netlist, the target checks with the pin table check, the spare check and their failing inputs, and ECO 2's patches applied to a copy with the patched model's tests, the patched bench and the STATUS edge testbench with its faults |
| `make bench` | the twelve testbench runs in Verilator, each also checking that the unit clock gates stay closed once the engine is idle, closing on a passed and failed count |
| `make synth` | synthesis at the slow corner |
| `make equivalence` | equivalence of the synthesized netlist with the RTL |
| `make place`, `make route`, `make gds` | the layout stages, each saved in `build/layout/<stage>/`; placement inserts the spare groups |
| `make narrow` | the narrow revision, as an ECO on the base's final layout, in `build/narrow/` |
| `make eco2` | ECO 2 on both revisions' final layouts by the spare map, in `build/eco2/base/` and `build/eco2/narrow/` |
| `make eco2-checks` | the own checks on both ECO 2 layouts, the equivalence with revision B, the layer comparison, the ECO spare check and their failing inputs |
| `make checks`, `make narrow-checks` | the project's own target checks on the latest base layout and on the narrow layout |
| `make spare-tables`, `make spare-picture` | the spare tables of both final layouts and the picture of the spare groups on the base, in `doc/` |
| `make eco2-spare-tables`, `make eco2-picture` | the spare tables after ECO 2 with the used spares marked, and the picture of the change, in `doc/` |
| `make views` | the hand-off views of all four configurations in `build/views/<revision>/`, read back and compared with flat timing |
| `make signoff` | both revisions from a clean checkout to GDS and ECO 2 on both, the floorplan check, the full sign-off of all four, the target checks, the narrow equivalence with the base, the ECO 2 checks and the views |
| `make release` | `signoff run --release` on both ECO 2 configurations, on what `make signoff` left in `build/`; it builds nothing (`make release-revision-b` does the same for revision B) |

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
| [doc/spares_base.csv](doc/spares_base.csv), [doc/spares_narrow.csv](doc/spares_narrow.csv) | the spare cells of each revision B layout: instance, master, place and group |
| [doc/spares_eco2_base.csv](doc/spares_eco2_base.csv), [doc/spares_eco2_narrow.csv](doc/spares_eco2_narrow.csv) | the same after ECO 2, each spare marked used or free |
| [eco/eco2/spare_map.csv](eco/eco2/spare_map.csv) | ECO 2's spare map: instance, pin, old net, new net |
