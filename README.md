# Calw-ME

Calw-ME is the same-parity motion estimator of a 1080i frame-rate converter. It matches
blocks of 8 samples by 4 field lines between fields n and n-2 with seven recursive
candidates, cross-checks the best vectors against the opposite-parity fields n-1 and n-3,
and sends one vector, SAD and confidence per block to the motion-compensated interpolator.
It is one flat block on IHP SG13G2 at 106 MHz, with seven 1024x64 window SRAMs, one 256x32
vector band SRAM and about 31,000 standard cells.

![Routed Calw-ME](runs/calw_me_routed.png)

The picture is the routed block of run 14 in `runs/README.rst`, whose final database the
release run 17 rebuilt byte for byte; `make picture-routed` on run 17's build gives the same
picture, pixel for pixel (ImageMagick `compare -metric AE`: 0 pixels differ). It shows the
window macros along the north and south edges, the vector band macro in the south row of column
2, and the logic in the centre band. `make picture-routed` writes it from the final stage's
image, and `make congestion-map` writes the global route's congestion map,
`runs/calw_me_congestion.png`.

## Status

Release 1.0 is signed off (below). Release 1.1, release 1.0 with ECO 1, ended in **SIGNOFF
PASS** in its release run (`signoff run signoff/calw_me_eco1.toml --release`, run 19, with the
`[frozen]` checks and the ECO's own targets), and every own check and the view check passed on
its database; see the ECO section. A clean run of `make signoff THREADS=8
SIGNOFF_FLAGS=--release` from commit `2738180` (run 20) rebuilt release 1.0's final database
byte for byte (SHA-256 `743e66f9`) and built the ECO's final database with the same bytes as run
19's (SHA-256 `71207349`). The block's release run in it ended in SIGNOFF PASS, as did the ECO's
release run, and every own check and both view checks passed. Release 1.1 is commit `2738180`,
and it is **signed off**; `signoff/pending` lists nothing.

Release 1.0 is built from commit `20c11b9`. Run 17, the release run, took a clean checkout of
that commit with an empty build folder through `make signoff THREADS=8` and `make handoff`, and
then `signoff run signoff/calw_me.toml --release`. Both `signoff run` on that build, the full
run of `make signoff` and the release run, end in **SIGNOFF PASS** (31 checks passed, both
modes at the slow, typical and fast corners, figures equal to the record in
`runs/signoff.csv`). The project's own checks and the views' check pass as well, the
manufacturability-rule report among them, so the block is **closed**: timing in both modes at
every corner, slew, capacitance and fanout, DRC, LVS, antennas, crossings, equivalence,
gate-level simulation, power, IR drop, the fault entries and the die-area goal pass, and the
clock trunks route on Metal4 and Metal5 alone. `signoff/pending` lists nothing.

Run 17's final database has the SHA-256 of run 14's (`743e66f9`, commit `fcdb9bf`, the closure
run, `runs/closure.rst`) and of run 15's (commit `20c11b9`, the record run, which wrote
`runs/signoff.csv` again byte for byte), so the figures below are the same in all three.
`runs/release-1.0.rst` is the release record.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sustained throughput | 88 cycles a vector or less | 45.2 (CROSS_VECTORS = 3) | run 17, `20c11b9`, `signoff` bench `workload` |
| Recursion loop | 6 cycles or less | 2 cycles, longest of 952 loops | run 17, `20c11b9`, `scripts/recursion.sh` |
| Standard cells | about 31,000 (62,000 ceiling) | 32,525 logic cells (32,535 with ties and buffers) | run 17, `20c11b9`, synthesis |
| Outline | die 5,186,000 to 5,188,000 um2 | 4,543.68 by 1,141.56 um, 5,186,880 um2 | run 17, `20c11b9`, `signoff` goal |
| Utilization | 50% at the floorplan | 51.12% at the floorplan, 54.17% routed | run 17, `20c11b9` |
| Core clock setup | 106 MHz, slow corner, 5% OCV | +0.834 ns, extracted | run 17, `20c11b9`, `signoff` |
| Hold, slow and fast | 0 ns or better | +0.272 ns slow, +0.063 ns fast | run 17, `20c11b9`, `signoff` |
| Scan shift mode, 25 MHz | 0 ns or better | setup +8.039 ns, hold +0.063 ns | run 17, `20c11b9`, `signoff` |
| Clock insertion delay and skew | 2.7 ns and 0.6 ns, macro pins counted | clk 2.149 ns and 0.470 ns, hclk 1.666 ns and 0.468 ns (slow) | run 17, `20c11b9`, `scripts/clock_tree_report.tcl` |
| Static IR drop | 3% per rail | 0.098% VDD, 0.081% VSS at 54.85 mW | run 17, `20c11b9`, `signoff` |
| DRC and LVS | clean | clean (SRAMs as black boxes) | run 17, `20c11b9`, `signoff` |
| Slew, capacitance, fanout | Liberty limits | none over; worst slew 0.544 ns against 0.595 ns | run 17, `20c11b9`, `signoff` |
| Manufacturability rules | zero violations routed | 0: clock trunks on Metal4 and Metal5 only, padding and reserved Metal5 bands clean | run 17, `20c11b9`, `scripts/mfg_rules_report.tcl` |
| Mutants | 85% all, 70% control | 28 of 30 and 19 of 20; the survivors 2, 23 and 102 each proved equivalent (`make formal`) | run 17, `20c11b9`, `signoff`; proof of survivor 2 from `c725bc7` |
| Coverage | 90% of lines and branches | 100% and 100%, one unreachable default excluded | run 17, `20c11b9`, `signoff`; CI |
| Scan chains | every chain shifts | 9 chains (850 and 7 of 851 flops on clk, 412 on hclk), final netlist | run 17, `20c11b9`, `scripts/scan_shift.sh` |

Commit `20c11b9` holds the design, constraints and flow of commit `fcdb9bf` and the
manufacturability-rule report script of commit `e0a88a8`. Later commits add the equivalence
proof of mutation survivor 2 (`tests/formal/rank_self`, run by `make formal`) and its fault in
the sign-off configuration, and change the documents and `runs/`; no design, constraint or flow
file has changed since `20c11b9`. The record of how run 14 closed the block, with the figures
before and after, is `runs/closure.rst`.

RTL freeze: the RTL was frozen at commit `b6e342f`. One change has been made since, for design
review S3: every stream's start of field carries a three-bit period number, and writers that
are behind discard whole fields until the five numbers agree, so that a core reset close to a
field boundary can no longer leave the streams one field period apart.

## Release

Release 1.0 is commit `20c11b9`, built and judged by run 17 (`runs/release-1.0.rst`); commit
`d1bd697` records it, with the design, constraints and flow files of `20c11b9`. Run 17's
`signoff run --release` ended in SIGNOFF PASS with nothing open, `make signoff` and `make
handoff` (now `make handoff-1.0`) passed every own check and the view check, and the views are
the files that `make handoff-1.0` builds from that commit. The sign-off configuration of
`d1bd697` holds one fault entry more than run 17's (the fault of the proof of survivor 2); the
release run did not run it, and the check of that entry is recorded in `runs/release-1.0.rst`.

Signed off: everything that `signoff run` checks (function, logic, timing, layout, the die-area
goal and the fault entries) and the project's own checks listed in the target table. Open, and
not signed off by any check here:

- Metal density was not checked (sign-off's DRC says so in a note), and the GDS holds no metal
  or Activ fill; its fill is the 151,599 filler cells of the rows. With `--release`, sign-off's
  DRC ran 590 of the kit's rules and left the kit's extra rules out for a design of over 10,000
  cells; the full run of `make signoff` ran 862 rules, the extra ones among them, on the same
  GDS with no violation.
- The clock trunks' non-default spacing to signal wires was not checked; sign-off's routing
  check holds every wire to the technology's spacing only.
- The fast-corner hold margin is +0.063 ns, small but met.
- In release 1.0, extra beats that a writer drops after the last line of a waiting field stay
  counted when that field is discarded later, where the reference model counts none (design
  review, S3). ECO 1 changes this rule for release 1.1, below.

## ECO 1 and release 1.1

Release 1.1 is release 1.0 with ECO 1: a beat that a writer drops after the last line of a
waiting field counts in STATUS_EXTRA (STATUS_VIN [15:8] for vin) only if that field starts, as the
specification's period alignment section and the interface's collision table give. Three slip
cases with long fields (`tests/cases/slip_long_*`) fail on release 1.0 and pass on the patched
RTL. `runs/eco1.rst` is the record.

Release 1.0's RTL, testbench, constraints and flow are unchanged, so `make final` still
rebuilds run 17's database. The ECO's changes are patches that make applies to a copy:

| Command | Result |
|---|---|
| `make eco1-src` | `build/eco1/src`: release 1.0's `rtl/` and `tb/` with `eco/eco1/rtl.patch` and `eco/eco1/tb.patch` applied |
| `make eco1-synth` | the patched copy synthesized, for equivalence and the cell count |
| `make eco1` | `eco/eco1/cones.py` finds the changed logic; `eco/eco1/eco.tcl` edits and places it on release 1.0's final database, with every released cell locked and the old counters' unloaded logic left in place; `eco/eco1/route.tcl`, `antenna.tcl`, `finish.tcl` and `fix.tcl` route the changed nets with every other net held, repair antennas, fill, extract, and take out the repair's buffer chains; `eco/eco1/size.tcl` sizes up the ECO's cells on paths that still miss setup on the extracted wires and routes their nets again |
| `make eco1-gds` | `build/eco1/calw_me.gds` |
| `make handoff` | release 1.1's views in `build/handoff_1.1`, with their check |
| `make handoff-1.0` | release 1.0's views in `build/handoff`, with their check |

`signoff/calw_me_eco1.toml` judges the ECO with the block's limits, a `[frozen]` table against
release 1.0's final database and the ECO's own targets. `make signoff` builds both releases and
runs `signoff run` on both configurations side by side.

The figures below come from run 19 (`runs/eco1.rst`): the ECO's steps with the scripts of commits
`5d95593` and `f65cb81` (the sizing step), run by hand in the order of `make eco1` at eight threads
with `ECO1_OUT` set to a try folder, on run 17's build folder (release 1.0's final database, SHA-256 `743e66f9`), then
`signoff run signoff/calw_me_eco1.toml -D eco=eco1g_base --record` with the checks that give the
main figures (commit `2738180` holds them), `make handoff` into a folder of its own and
`signoff run signoff/calw_me_eco1.toml -D eco=eco1g_base --release`, which ended in **SIGNOFF
PASS** (32 checks passed; out `build/signoff/eco1_g_release`).

| Target | Requirement | Release 1.1 (run 19) | Release 1.0 (run 17) |
|---|---|---|---|
| STATUS_EXTRA and STATUS_VIN after a short field and a slip | as the model | `core_reset` passes with the three `slip_long` cases | fails with 8 errors |
| Core clock setup, slow corner, 5% OCV | 0 ns or better | +0.143 ns, extracted | +0.834 ns |
| Hold, slow and fast | 0 ns or better | +0.271 ns slow, +0.062 ns fast | +0.272 ns, +0.063 ns |
| Scan shift mode | 0 ns or better | setup +7.974 ns, hold +0.062 ns | +8.039 ns, +0.063 ns |
| Frozen outline, pins, pin order, placement, clock tree | unchanged but the listed cells | `frozen` passes: 0 cells moved or removed, 40 flops added to the tree | |
| ECO targets | 0 moved, at most 1,400 added, 80 removed, 1,720 nets rerouted | 0 moved, 909 added, 0 removed, 1,333 nets rerouted | |
| Standard-cell area, cells | | 899,799 um2, 33,227 logic cells synthesized | 889,225 um2, 32,525 |
| Static IR drop, power | 3% per rail | 0.098%, 55.35 mW | 0.098%, 54.85 mW |
| Mutants, coverage | 85% and 70%; 90% | 93.3% and 95%; lines 100%, branches 98.9% | 93.3% and 95%; 100% and 100% |
| Equivalence with the patched RTL | proved | `equiv` passes | |
| Scan chains | every chain shifts | 9 chains, chains 4 and 5 now 875 and 867 flops, `scripts/scan_shift.sh` with the ECO's chain order | 850, 851, 412 |
| Clock insertion and skew, slow | 2.7 ns and 0.6 ns | clk 2.180 ns and 0.502 ns, hclk 1.707 ns and 0.501 ns | clk 2.149 and 0.470 ns |
| Manufacturability rules | zero violations | 0 | 0 |
| Utilization | | 54.37% | 54.17% |
| DRC and LVS | clean | clean (590 rules of the release run; SRAMs as black boxes) | clean |
| Every check of `signoff run --release` | pass | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 31 checks |
| Four-state reset check, recursion bound | pass | pass on the patched copy (run 18) | pass |

![Routed Calw-ME after ECO 1](runs/calw_me_eco1.png)

The picture is the ECO's routed database of run 20, written by `make picture-eco1` from the image
that the ECO's last step saves.

Run 20 (`runs/eco1.rst`), the clean run of `make signoff THREADS=8 SIGNOFF_FLAGS=--release` from
commit `2738180` with an empty build folder, built the ECO database that run 19 judged, byte for
byte, and the same release 1.1 views but for time stamps and path headers. Its two release runs,
the block's on release 1.0's database and the ECO's after `make handoff`, each ended in SIGNOFF
PASS (31 and 32 checks), every own check passed on both databases, and `make signoff` ended with
`signoff: every check passed` after 166 minutes.

Open for release 1.1:

- Metal density was not checked, and the GDS holds no metal or Activ fill, as in release 1.0.
- The release runs' DRC ran the kit's 590 rules and left its extra rules out, as sign-off does
  for a release of over 10,000 cells. A run of sign-off's DRC alone with every rule, the extra ones too, on try G's
  GDS (the ECO's database of runs 19 and 20) was stopped unfinished after two and a half hours,
  for want of time; on try C's GDS those rules passed.
- The clock trunks' non-default spacing to signal wires was not checked, as in release 1.0.
- The fast-corner hold margin is +0.062 ns, release 1.0's path (+0.063 ns there).
- The 88 gates that formed release 1.0's extra-beat next state stay in the layout, unloaded
  (882 um2). The sweep that took them out (run 18) removed 88 start cells against the ECO's goal
  of at most 80.
- The mutation check of the patched copy names survivors 2, 24 and 103, release 1.0's survivors
  2, 23 and 102 under new numbers, and counts them as proved equivalent; the project's own proofs
  in `tests/formal` name release 1.0's RTL.

## Hand-off

`make handoff-1.0` writes release 1.0's views for chip integration into `build/handoff` from the
final database and GDS, one script a view in `flow/handoff/`, and ends with `make check-views`,
which holds the views to the database. `make handoff` writes release 1.1's views from the ECO
database in `build/eco1` into `build/handoff_1.1` and checks them with `make check-views-1.1`.
`make signoff` writes each release's views before that release's sign-off run.

| View | File in `build/handoff` |
|---|---|
| GDS, as sign-off reads it | `calw_me.gds` |
| LEF abstract (pins, TopMetal1 supply pins, obstructions on Metal1 to Metal5 with the reserved Metal5 bands open) | `calw_me.lef` |
| Timing models at the slow, typical and fast corners, one session a corner | `calw_me_slow.lib`, `calw_me_typical.lib`, `calw_me_fast.lib` |
| Layout netlist and simulation netlist without physical-only cells | `calw_me.v`, `calw_me_sim.v` |
| SPEF at each corner | `calw_me_slow.spef`, `calw_me_typical.spef`, `calw_me_fast.spef` |
| Plain SDC of each mode | `calw_me_func.sdc`, `calw_me_shift.sdc` |
| Manufacturability-rule report | `calw_me.mfg.rpt`, `calw_me.mfg.log` |

`doc/integration.rst` is the chip team's guide to the block, and `runs/mfg-rules.rst` keeps an
excerpt of the release run's manufacturability-rule report.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `calw_me` |
| `tb/` | self-checking top-level testbench and its run list |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/cases/` | generated test inputs and expected outputs |
| `tests/xcheck/`, `tests/recursion/`, `tests/scan/`, `tests/faults/` | own checks and the faults that show them failing |
| `tests/formal/` | equivalence proofs of the mutants that no port can show (`make formal`) |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and one a hand-off view in `flow/handoff/` |
| `scripts/` | own checks: floorplan targets, four-state reset, recursion bound, scan shift, survivor proofs |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration guide |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the installed `signoff` command, which is the project's sign-off, and
Yosys (with `read_slang`), SymbiYosys with Yices, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy,
ImageMagick and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci THREADS=8

It checks the file lists, runs the model's self-checks, regenerates the cases and compares
them with the committed ones, runs the four-state reset check, the recursion bound and the survivor proofs (`make formal`),
runs `signoff run signoff/calw_me.toml --only lock,design,bench,coverage,mutants` and, on ECO
1's patched copy, `signoff run signoff/calw_me_eco1.toml --only lock,design,bench`, takes the
flow through global and detailed placement with the floorplan and scan target checks, shifts
every scan chain of the placed netlist (`make scan-shift`), and runs `signoff run --early` on
the placed database.

Single stages: `make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`,
`make grt`, `make route`, `make final`, `make gds`, `make check-floorplan`,
`make congestion`. A stage depends on its sources through a content stamp in `build/stamps`,
so a fresh checkout with a kept build folder rebuilds only the stages whose sources changed.
The route stage starts with the clock trunks, which `flow/trunk_route.tcl` routes alone
on Metal4 and Metal5 in a session of its own, and holds them fixed while the other nets are
routed. It ends with the ECO of `flow/eco.tcl`, which repairs slew, capacitance and fanout on
the extracted routed design in the router's own session. `make signoff` rebuilds
every stage to GDS, writes release 1.0's views (`make handoff-1.0`) and starts `signoff run
signoff/calw_me.toml` at half the threads; it then builds ECO 1 on the final database with every
thread, writes release 1.1's views (`make handoff`) and starts `signoff run
signoff/calw_me_eco1.toml` beside the first at half the threads (`scripts/signoff.sh`), and runs
the project's own checks on both databases (clock tree, manufacturability rules, utilization,
four-state reset, recursion bound, scan shift of the final netlist with each release's chain
order). `SIGNOFF_FLAGS=--release` makes both sign-off runs release runs; `ECO_SIGNOFF_FLAGS`, if
set, goes to the ECO's run alone. Run 20, from an empty build folder with eight threads and
`SIGNOFF_FLAGS=--release`, took 166 minutes: 68 to release 1.0's GDS, 31 for the ECO, and the two
release runs side by side (release 1.0's part alone took 140 minutes in run 15 and 231 in run 17,
without `--release` and its shorter DRC). It runs outside CI. `make picture-eco1`
writes the ECO's layout picture, and `make congestion-map` and `make picture-routed`
write the pictures in `runs/`.

Calw-ME is one flat level, so flat timing across a hierarchy does not apply.
