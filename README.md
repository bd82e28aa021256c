# Calw-ME

Calw-ME is the same-parity motion estimator of a 1080i frame-rate converter. It matches
blocks of 8 samples by 4 field lines between fields n and n-2 with seven recursive
candidates, cross-checks the best vectors against the opposite-parity fields n-1 and n-3,
and sends one vector, SAD and confidence per block to the motion-compensated interpolator.
It is one flat block on IHP SG13G2 at 106 MHz, with seven 1024x64 window SRAMs, one 256x32
vector band SRAM and about 31,000 standard cells.

![Placed Calw-ME](runs/calw_me_placed.png)

The picture is the placed block of run 2 in `runs/README.rst`: window macros
along the north and south edges, the vector band macro in the south row of column 2, and
the logic in the centre band.

## Status

The design is **not signed off**. The RTL, the testbench and the flow through placement
are in place and pass their checks. Clock tree, routing, GDS and the full `signoff` run are
the next work, and every open item is listed in `signoff/pending`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Sustained throughput | 88 cycles a vector or less | 45.2 (CROSS_VECTORS = 3) | bench `workload` |
| Recursion loop | 6 cycles or less | 2 cycles, longest of 952 loops | `scripts/recursion.sh` |
| Standard cells | about 31,000 (62,000 ceiling) | 31,499 logic cells | `runs/cell-count.rst` |
| Utilization at floorplan | 50% | 50.70% (51.44% placed) | `runs/README.rst`, run 2 |
| Core clock setup | 106 MHz, slow corner, 5% OCV | +0.671 ns WNS placed, ideal clocks | `runs/README.rst`, run 2 |
| Hold, slow and fast | 0 ns or better | open: -0.522 and -0.217 ns before the tree and hold repair | `runs/README.rst`, run 2 |
| Clock insertion delay and skew | 2.7 ns and 0.6 ns | open: no clock tree yet | |
| Static IR drop | 3% per rail | open: not analyzed | |
| Manufacturability rules | zero violations routed | open: not routed | |
| Mutants | 85% all, 70% control | 96.7% and 95% (CROSS_VECTORS = 3), 2 survivors that change no output | CI `signoff` run |
| Coverage | 90% of lines and branches | 100% and 100%, one unreachable case default excluded | CI `signoff` run |
| Scan shift | every chain shifts in its length | 9 chains of 829 and 372 flops, placed netlist | `scripts/scan_shift.sh` |

Figures come from commit `b6e342f` unless the run record says otherwise.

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

Single stages: `make synth`, `make floorplan`, `make pdn`, `make place`,
`make check-floorplan`, `make congestion`.

Calw-ME is one flat level, so flat timing across a hierarchy does not apply.
