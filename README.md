# Calw-ME

Calw-ME is the same-parity motion estimator of a 1080i frame-rate converter. It matches
blocks of 8 samples by 4 field lines between fields n and n-2 with seven recursive
candidates, cross-checks the best vectors against the opposite-parity fields n-1 and n-3,
and sends one vector, SAD and confidence per block to the motion-compensated interpolator.
It is one flat block on IHP SG13G2 at 106 MHz, with seven 1024x64 window SRAMs, one 256x32
vector band SRAM and about 31,000 standard cells.

![Routed Calw-ME](runs/calw_me_routed.png)

The picture is the routed block of run 9 in `runs/README.rst`: window macros along the north
and south edges, the vector band macro in the south row of column 2, and the logic in the
centre band. `make picture-routed` writes it from the final stage's image, and
`make congestion-map` writes the global route's congestion map, `runs/calw_me_congestion.png`.

## Status

`signoff run` on the design ends in **SIGNOFF PASS** (run 9, `make signoff` from a clean
checkout of commit `f4079ee` with an empty build folder, record in `runs/clean-rebuild.rst`):
timing in both modes at every corner, slew, capacitance and fanout, DRC, LVS, antennas,
crossings, equivalence, gate-level simulation, power, IR drop and the fault entries pass, and
`runs/signoff.csv` holds its figures. The design is **not closed**: the project's own
manufacturability-rule report still fails on clock trunk wires on Metal2 and Metal3, which
the `signoff` command does not measure. That miss and the open design item below are listed
in `signoff/pending`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sustained throughput | 88 cycles a vector or less | 45.2 (CROSS_VECTORS = 3) | run 9, `signoff` bench `workload` |
| Recursion loop | 6 cycles or less | 2 cycles, longest of 952 loops | run 9, `scripts/recursion.sh` |
| Standard cells | about 31,000 (62,000 ceiling) | 31,499 logic cells (31,509 with ties and buffers) | run 9, synthesis |
| Utilization | 50% at the floorplan | 50.70% at the floorplan, 53.59% routed | runs 2 and 9 |
| Core clock setup | 106 MHz, slow corner, 5% OCV | +0.675 ns, extracted | run 9, `signoff` |
| Hold, slow and fast | 0 ns or better | +0.289 ns slow, +0.083 ns fast | run 9, `signoff` |
| Scan shift mode, 25 MHz | 0 ns or better | setup +8.154 ns, hold +0.083 ns | run 9, `signoff` |
| Clock insertion delay and skew | 2.7 ns and 0.6 ns, macro pins counted | 1.952 ns and 0.402 ns (clk, slow) | run 9, `scripts/clock_tree_report.tcl` |
| Static IR drop | 3% per rail | 0.107% VDD, 0.072% VSS at 53.23 mW | run 9, `signoff` |
| DRC and LVS | clean | clean (SRAMs as black boxes) | run 9, `signoff` |
| Slew, capacitance, fanout | Liberty limits | none over; worst slew 0.458 ns against 0.595 ns | run 9, `signoff` |
| Manufacturability rules | zero violations routed | **open**: 768 clock trunk segments on Metal2 and Metal3; padding and reserved Metal5 bands clean | run 9, `scripts/mfg_rules_report.tcl` |
| Mutants | 85% all, 70% control | 29 of 30 and 19 of 20 | run 9, `signoff` |
| Coverage | 90% of lines and branches | 100% and 100%, one unreachable default excluded | run 9, `signoff`; CI |
| Scan chains | every chain shifts | 9 chains (8 of 829 flops on clk, 372 on hclk), final netlist | run 9, `scripts/scan_shift.sh` |

Figures come from commit `f4079ee` and the build of run 9. Run 9's `make` process was stopped
by mistake while `signoff run` ran; the verdict came from that run, and the project's own
checks were run afterwards in the same clone with the commands of `make signoff` (see the run
record). Run 10 repeated `make signoff THREADS=8` on a fresh checkout of commit `29c477c` with
run 9's build folder kept: the content stamps rebuilt no stage, `signoff run` ended in SIGNOFF
PASS (31 checks passed, the record check among them) with the figures compared against
`runs/signoff.csv`, and the four-state reset check, the recursion bound, the scan shift of the
final netlist, the clock report and the utilization report passed, and the manufacturability-
rule report failed on the 768 clock trunk segments alone (make exit 2).

RTL freeze: the RTL is frozen at commit `b6e342f`. No RTL change has been made since.
From here on an RTL change needs a reason from a report, a review finding or a failing test,
named in its commit message.

Open design item: a core reset close to a field boundary can leave the streams one field
period apart, because no stream carries a field number (design review S3).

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
them with the committed ones, runs the four-state reset check and the recursion bound,
runs `signoff run signoff/calw_me.toml --only lock,design,bench,coverage,mutants`, takes the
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
every stage to GDS and runs the full `signoff` run and the project's own checks (clock tree,
manufacturability rules, utilization, four-state reset, recursion bound, scan shift of the
final netlist). From an empty build folder it takes about two hours with eight threads
(35 minutes to GDS), so it runs outside CI. `make congestion-map` and `make picture-routed`
write the pictures in `runs/`.

`make handoff` writes the views for chip integration into `build/handoff` from the final
database and GDS (GDS, LEF abstract, timing models and SPEF at three corners, layout and
simulation netlists, plain SDC of both modes and the manufacturability-rule report), and ends
with `make check-views`, which holds them to the database. `make signoff` runs it last.
`doc/integration.rst` is the chip team's guide to the block.

Calw-ME is one flat level, so flat timing across a hierarchy does not apply.
