# Calw-ME

Calw-ME is the same-parity motion estimator of a 1080i frame-rate converter. It matches
blocks of 8 samples by 4 field lines between fields n and n-2 with seven recursive
candidates, cross-checks the best vectors against the opposite-parity fields n-1 and n-3,
and sends one vector, SAD and confidence per block to the motion-compensated interpolator.
It is one flat block on IHP SG13G2 at 106 MHz, with seven 1024x64 window SRAMs, one 256x32
vector band SRAM and about 31,000 standard cells.

![Routed Calw-ME, run 58](runs/calw_me_routed.png)

The picture is the routed database of run 58 (commit `a7910cc`), written by `make picture-routed` from the final stage's image. It shows the window macros along
the north and south edges, the vector band macro in the south row of column 2, and the logic in
the centre band. `make congestion-map` writes the global route's congestion map,
`runs/calw_me_congestion.png` (run 14).

## Status

The main line is release 2.0: release 1.1's function, pins and outline (release 1.0 with ECO 1,
whose RTL and testbench changes are now part of `rtl/` and `tb/`), rebuilt from the RTL for
power, with the goal of at most 44.0 mW at the workload (`power_mw` in the sign-off limits), 20%
under release 1.1's 55.35 mW. Three changes took the power there (`runs/power-2.0.rst`): 27 clock
gates on register groups that keep their value in most cycles, a clock tree with small leaf
buffers in place of sg13g2_buf_16 throughout, and a tree built without the tree builder's
latency padding, whose early branches are delayed by small buffers instead. Stream pacing keeps
the five sources within three periods of each other through any run of resets, so that the
three-bit period numbers always order them (`runs/stream-pacing.rst`), and every clock net
between the root and the last buffer level, those into clock gates included, is routed and
judged as a trunk (`runs/resets-and-trunks.rst`).

Run 58 is the layout of the present RTL and flow: commit `a7910cc` built from synthesis in an
empty build folder at 8 threads by `make signoff THREADS=8 SIGNOFF_FLAGS=--record`, which wrote
the views, ran `signoff run` and the project's own checks, and renewed `runs/signoff.csv`
(`runs/restart-pipeline-and-clock-leaves.rst`). Its sign-off run ended in SIGNOFF PASS: 30
checks passed, `faults` (12 of 12) and DRC with the kit's extra rules among them, and
`signoff/pending` lists no open item. The restart pipeline proof has a fault of its own since
(`tests/faults/formal_restart_choice_order.patch`), and `signoff run --only faults` on run 58's
database passed all 13. Release 2.0 has had no release run
(`SIGNOFF_FLAGS=--release`), so it is not released yet.

No stream input reaches a register through the choice of a restart's place among the streams:
`calw_stream_order` registers each stream's compare and offered number and makes the choice from
those registers in the next cycle, with the same behaviour at the ports, which
`tests/formal/restart_pipeline` proves. The flow reads the constraints once each stage's
parasitics are in place, so that its port budgets count from the register that sign-off takes.
The tree stage keeps each clock leaf buffer within 60 um of the centre of its registers, and the
route stage gives trunk pins over the antenna ratio a diode.

The project's own checks pass on run 58's final database: clock insertion, skew and SRAM clock
lead, the manufacturability rules, utilization, four-state reset, recursion bound and scan
shift.

| Target | Requirement | Present RTL (run 58) | Release 1.1 (run 19) |
|---|---|---|---|
| Power at the workload | 44.0 mW or less | 40.14 mW | 55.35 mW |
| Sustained throughput | 88 cycles a vector or less | 45.2 | 45.2 |
| Core clock setup, slow corner, 5% OCV | 0 ns or better | +0.398 ns | +0.143 ns |
| Hold, worst of slow and fast, both modes | 0 ns or better | +0.051 ns | +0.062 ns |
| clk insertion and skew, slow, macro pins counted | 2.7 ns and 0.6 ns | 2.097 ns and 0.340 ns | 2.180 and 0.502 ns |
| SRAM clock lead, slow | 0 to 0.3 ns | 0.081 to 0.183 ns | within |
| hclk insertion and skew, slow | 2.7 ns and 0.6 ns | 1.379 ns and 0.166 ns | 1.707 and 0.501 ns |
| Static IR drop | 3% per rail | 0.12% on VDD, 0.08% on VSS | 0.098% |
| Manufacturability rules | zero violations | 0 | 0 under the earlier trunk rule |
| Antennas | no violation | 0 | 0 |
| Slew and capacitance | within Liberty's and the SDC's limits | pass; clock slew at the typical corner 93.15 ps at most | pass |
| Utilization | 50% at the floorplan | 54.79% routed | 54.37% routed |
| Standard-cell area | | 921,392 um2 | 899,799 um2 |
| DRC and LVS | clean | clean, with the kit's extra rules | clean |
| Bench | pass | sign-off's 16 bench items and 24 gate-level runs pass | pass |
| Mutants, coverage | 85% and 70%; 90% | 96.7% and 95%; lines 100%, branches 99.18% (4 of 490 uncovered) | 93.3% and 95%; 100% |

The figures of run 58 come from its sign-off run and from the project's own checks on its final
database. The integration guide's figures are run 58's.

## Releases

| Release | What it is | Built by | Status |
|---|---|---|---|
| 1.0 | the block, RTL to GDS | commit `13dce58`, `make signoff THREADS=8`, `make handoff-1.0` there | signed off (run 17, commit `20c11b9`; `runs/release-1.0.rst`) |
| 1.1 | release 1.0 with ECO 1, a metal and placement ECO on release 1.0's routed database | commit `13dce58`, `make signoff THREADS=8`, `make handoff` there | signed off (runs 19 and 20, commit `2738180`; `runs/eco1.rst`) |
| 2.0 | release 1.1's function, pins and outline, with stream pacing, rebuilt for power | the main line, `make signoff THREADS=8 SIGNOFF_FLAGS=--release`, which writes the views with `make handoff` | not released: the main line signs off (run 58, SIGNOFF PASS), and no release run has been made |

Releases 1.0 and 1.1 are built from commit `13dce58` in a checkout where `signoff lock` finds no
locked copy of the project's files to compare with: the locked testbench is now release 2.0's,
so that commit's lock check fails against it, and with no locked copy it reads N/A. Commit
`13dce58` holds ECO 1's scripts (`eco/eco1/`), its configuration `signoff/calw_me_eco1.toml` and
its make targets; the main line no longer does. Run 21 (`runs/power-2.0.rst`) rebuilt both
releases so from a clean clone of that commit in 149 minutes: both final databases had the bytes
of their release runs, both configurations ended in SIGNOFF PASS, every own check and both view
checks passed, and sign-off's DRC ran the kit's extra rules on both GDS files with no violation.

Release 1.0 and 1.1 figures, each with its run and commit, are in `runs/release-1.0.rst` and
`runs/eco1.rst`; the main ones:

| Target | Requirement | Release 1.1 (run 19, `2738180`) | Release 1.0 (run 17, `20c11b9`) |
|---|---|---|---|
| Sustained throughput | 88 cycles a vector or less | 45.2 | 45.2 |
| Core clock setup, slow corner, 5% OCV | 0 ns or better | +0.143 ns, extracted | +0.834 ns |
| Hold, slow and fast | 0 ns or better | +0.271 ns, +0.062 ns | +0.272 ns, +0.063 ns |
| Scan shift mode | 0 ns or better | setup +7.974 ns, hold +0.062 ns | +8.039 ns, +0.063 ns |
| Clock insertion and skew, slow, macro pins counted | 2.7 ns and 0.6 ns | clk 2.180 and 0.502 ns, hclk 1.707 and 0.501 ns | clk 2.149 and 0.470 ns, hclk 1.666 and 0.468 ns |
| Static IR drop, power at the workload | 3% per rail | 0.098%, 55.35 mW | 0.098%, 54.85 mW |
| Standard-cell area | | 899,799 um2 | 889,225 um2 |
| Utilization | 50% at the floorplan | 54.37% routed | 54.17% routed |
| Outline | die 5,186,000 to 5,188,000 um2 | 4,543.68 by 1,141.56 um | the same |
| Manufacturability rules | zero violations | 0 | 0 |
| Mutants, coverage | 85% and 70%; 90% | 93.3% and 95%; 100% and 98.9% | 93.3% and 95%; 100% and 100% |
| Every check of `signoff run --release` | pass | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 31 checks |

Open in every release (the extra DRC rules on release 1.1's GDS, open until run 21, passed
there):

- Metal density was not checked (sign-off's DRC notes "density was not checked"), and the GDS
  holds no metal or Activ fill; its fill is the filler cells of the rows.
- The clock trunks' non-default spacing to signal wires was not checked; sign-off's routing
  check holds every wire to the technology's spacing only.
- The hold margin is small: +0.062 ns in release 1.1, +0.051 ns in run 58.
- Sign-off's mutation check draws its mutants afresh from the RTL, and mutants that the
  project's own proofs show equivalent stay survivors there.

RTL freeze: the RTL was frozen at commit `b6e342f`. Changes since: design review S3 (a three-bit
period number on every start of field), ECO 1 (held extra-beat counts in the five writers), any
change for release 2.0's power, each with its reason in `runs/power-2.0.rst`, and stream pacing
(design review S3.8 to S3.10, `calw_stream_order`), with its reason in `runs/stream-pacing.rst`.

Patches that the present layout does not use stay in the tree, outside the build and CI:
`runs/trunk-apart.patch` is an earlier change to the clock trunks' pin access windows and applies
to the flow of commit `a1217c4`.

## Hand-off

`make handoff` writes the views for chip integration into `build/handoff` from the final
database and GDS, one script a view in `flow/handoff/`, and ends with `make check-views`, which
holds the views to the database. `make signoff` writes them before its sign-off run.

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
| `tests/activity/` | trace top of the register and SRAM activity count (`scripts/register_activity.sh`) |
| `tests/formal/` | equivalence proofs of the mutants that no port can show, the stream pacing proof, and the proof that the registered restart choice of `calw_stream_order` keeps `hold` as it was (`make formal`), and the three-period bound of stream pacing, which is open (`tests/formal/pacing_spread`) |
| `tests/unit/` | unit test of one line writer over long fields, run on the RTL and on mutant 30 (`make unit`) |
| `constraints/` | SDC for the modes func and shift |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and one a hand-off view in `flow/handoff/` |
| `scripts/` | own checks (floorplan targets, four-state reset, recursion bound, scan shift, survivor proofs, LEF pins) and the power analysis (activity, clock tree levels, estimate, breakdown) |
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
them with the committed ones, runs the four-state reset check, the recursion bound, the survivor proofs (`make formal`) and the
line writer's unit test (`make unit`),
runs `signoff run signoff/calw_me.toml --only lock,design,bench,coverage,mutants`, takes the
flow through global and detailed placement with the floorplan and scan target checks, shifts
every scan chain of the placed netlist (`make scan-shift`), and runs `signoff run --early` on
the placed database.

Single stages: `make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`,
`make grt`, `make route`, `make final`, `make gds`, `make check-floorplan`,
`make congestion`. A stage depends on its sources through a content stamp in `build/stamps`,
so a fresh checkout with a kept build folder rebuilds only the stages whose sources changed.
The route stage starts with the clock trunks, which `flow/trunk_route.tcl` routes alone
on Metal4 and Metal5 in a session of its own; `flow/trunk_repair.tcl` then routes again, in
another session, any trunk left with a wire over 1 um below Metal4. The trunks are held fixed
while the other nets are routed. It ends with the ECO of `flow/eco.tcl`, which repairs slew, capacitance and fanout on
the extracted routed design in the router's own session, and buffers a macro output that the
repair leaves over its capacitance limit. `make signoff` rebuilds
every stage to GDS, writes the hand-off views (`make handoff`), starts `signoff run
signoff/calw_me.toml` with every thread (`scripts/signoff.sh`), and runs the project's own
checks on the final database beside it (clock tree, manufacturability rules, utilization,
four-state reset, recursion bound, scan shift of the final netlist). `SIGNOFF_FLAGS=--release`
makes the sign-off run a release run. It runs outside CI. `make congestion-map` and `make
picture-routed` write the pictures in `runs/`.

Calw-ME is one flat level, so flat timing across a hierarchy does not apply.
