# Calw-ME

Calw-ME is the same-parity motion estimator of a 1080i frame-rate converter. It matches
blocks of 8 samples by 4 field lines between fields n and n-2 with seven recursive
candidates, cross-checks the best vectors against the opposite-parity fields n-1 and n-3,
and sends one vector, SAD and confidence per block to the motion-compensated interpolator.
It is one flat block on IHP SG13G2 at 106 MHz, with seven 1024x64 window SRAMs, one 256x32
vector band SRAM and about 31,000 standard cells.

![Routed Calw-ME](runs/calw_me_routed.png)

The picture is the routed block of run 7 in `runs/README.rst`: window macros along the north
and south edges, the vector band macro in the south row of column 2, and the logic in the
centre band. `make picture-routed` writes it from the final stage's image.

## Status

The design is **not signed off**. The last full run of `signoff` (run 7, `make signoff`)
ended in SIGNOFF FAIL: slew on five SRAM inputs, two fault entries that could not be judged,
the figures not yet recorded, and a `design.json` flag that has been corrected since. Layout,
DRC, LVS, timing in both modes at every corner, crossings, equivalence, power and IR drop
passed. Every open item is listed in `signoff/pending`, and the project's own
manufacturability-rule report still fails on clock trunk wires.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sustained throughput | 88 cycles a vector or less | 45.2 (CROSS_VECTORS = 3) | bench `workload` |
| Recursion loop | 6 cycles or less | 2 cycles, longest of 952 loops | `scripts/recursion.sh` |
| Standard cells | about 31,000 (62,000 ceiling) | 31,499 logic cells | `runs/cell-count.rst` |
| Utilization | 50% at the floorplan | 50.70% at the floorplan, 53.46% routed | runs 2 and 7 |
| Core clock setup | 106 MHz, slow corner, 5% OCV | +0.408 ns, extracted | run 7, `signoff` |
| Hold, slow and fast | 0 ns or better | +0.266 ns slow, +0.053 ns fast | run 7, `signoff` |
| Scan shift mode, 25 MHz | 0 ns or better | setup +7.79 ns, hold +0.053 ns | run 7, `signoff` |
| Clock insertion delay and skew | 2.7 ns and 0.6 ns, macro pins counted | 2.040 ns and 0.434 ns (clk) | run 7, `scripts/clock_tree_report.tcl` |
| Static IR drop | 3% per rail | 0.078% VDD, 0.098% VSS at 52.95 mW | run 7, `signoff` |
| DRC and LVS | clean | clean (SRAMs as black boxes) | run 7, `signoff` |
| Slew, capacitance, fanout | Liberty limits | **open**: 5 SRAM inputs over the slew limit, worst 0.699 ns against 0.595 ns | run 7, `signoff` |
| Manufacturability rules | zero violations routed | **open**: 795 clock trunk segments on Metal2 and Metal3; padding and reserved Metal5 bands clean | run 7, `scripts/mfg_rules_report.tcl` |
| Mutants | 85% all, 70% control | 29 of 30 and 19 of 20 | CI `signoff` run |
| Coverage | 90% of lines and branches | 100% and 100%, one unreachable default excluded | CI `signoff` run |
| Scan chains | every chain shifts | 9 chains (8 of 829 flops on clk, 372 on hclk) | `scripts/scan_shift.sh` |

Figures come from commit `a37a882` and the build of run 7 unless the run record says
otherwise.

RTL freeze: the RTL is frozen at commit `b6e342f`. The full pass called for no RTL change.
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
| `constraints/` | SDC for the modes func and shift |
| `flow/` | Yosys and OpenROAD scripts, one a stage |
| `scripts/` | own checks: floorplan targets, four-state reset, recursion bound, scan shift |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the installed `signoff` command, which is the project's sign-off, and
Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy,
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
`make congestion`. `make signoff` rebuilds every stage to GDS and runs the full `signoff`
run and the project's own checks (clock tree, manufacturability rules, utilization,
four-state reset, recursion bound, scan shift). It takes about two hours with eight threads,
so it runs outside CI.

Calw-ME is one flat level, so flat timing across a hierarchy does not apply.
