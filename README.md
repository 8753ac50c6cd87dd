<!-- ============================================================ -->
<!-- README.md : Daphne-BTBPF block overview and status           -->
<!-- ============================================================ -->

# Daphne-BTBPF

Daphne-BTBPF is a branch target buffer stream prefetcher for one server core. It records
the core's committed taken branches in a 4,096-entry history, indexes every branch that
missed in the BTB by its latest occurrence, and replays the branches that followed it into
the BTB through two fill lanes when the miss recurs. The block is one flat level, `btbpf`,
on ASAP7 at 900 MHz, with 16 history SRAMs, 4 index SRAMs and about 50,000 standard cells
in a 4:1 strip between the BTB and the back end.

![Placed btbpf, run 001](doc/images/btbpf_placed.png)

## Targets and results

Each figure names the run that measured it (see `runs/`). Figures that rest on the
typical-only SRAM views are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Commits recorded per cycle | 2.0 | 2.000 | bench `test=workload`, 8b077ce |
| Fills issued per cycle | 2.0 | 2.000 | bench `test=workload`, 8b077ce |
| Miss to first fill | at most 10 cycles | 9 | bench `test=latency`, 8b077ce |
| Placed standard cells | about 50,000 | 45,519 before the clock tree | 001, 907e9a9 |
| Starting utilization | 48% | 47.8% from the synthesized area, 51.4% placed | 001, 907e9a9 |
| Setup at 1.111 ns, slow corner | slack at least 0 | +62.6 ps, ideal clocks (estimate) | 001, 907e9a9 |
| SLVT share | at most 28% | 8.2% | 001, 907e9a9 |
| Line and branch coverage | at least 90% | met | sign-off `coverage`, d4edadc |
| Mutants caught | 26 of 30, 14 of 20 | 25 of 30, 14 of 20 | sign-off `mutants`, d4edadc |

## Status

Closed: specification and interface documents, full RTL at eight engines, reference model
and testbench (eight runs, all passing in both simulators and in the sign-off bench check),
constraints for the func and shift modes, the manufacturability rule script, synthesis,
floorplan, scan insertion and placement.

Open: one more mutant must be caught in the draw over all modules. The clock tree,
routing, GDS, the conformance report and the whole sign-off run are not yet recorded. The
block is not signed off.

## Use

The test command, which continuous integration runs, is:

    make ci

It runs the placement flow with its checks, the equivalence check of the placed netlist,
the early sign-off run on the placed DEF and the sign-off command's lock, design, bench and
mutant checks. `make place`, `make route`, `make final` and `make signoff` build the later
stages. `build/` should be a link to a folder outside the work tree.

The project needs the sign-off command `signoff` on the path, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Verilator and the tools listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `model/`, `tb/` | reference model and top-level testbench |
| `constraints/` | timing constraints of both modes |
| `flow/` | flow settings, rule generation and layout hooks |
| `scan/`, `verify/` | scan insertion and the scan and four-state benches |
| `scripts/` | own checks on the placed and routed design |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface and design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names a particular tool |
