<!-- ============================================================ -->
<!-- README.md : Daphne-BTBPF block overview and status           -->
<!-- ============================================================ -->

# Daphne-BTBPF

Daphne-BTBPF is a branch target buffer stream prefetcher for one server core. It records
the core's committed taken branches in a 4,096-entry history, indexes every branch that
missed in the BTB by its latest occurrence, and replays the branches that followed it into
the BTB through two fill lanes when the miss recurs. The block is one flat level, `btbpf`,
on ASAP7 at 900 MHz, with 16 history SRAMs, 4 index SRAMs, eight stream engines and about
50,000 standard cells in a 4:1 strip between the BTB and the back end.

![Routed btbpf, run 007](doc/images/btbpf_routed.png)

**The block is not signed off.** `make signoff` rebuilds the block from an empty build
folder and its sign-off run gives SIGNOFF PASS (runs 008 and 009), and every own check
passes but one: the conformance report still fails its clock trunk rule on 130 short pin
entries (see Status).

## Targets and results

Each figure names the run that measured it (see `runs/`). Figures that rest on the
typical-only SRAM views (slack through a macro, macro power and IR drop) are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Commits recorded per cycle | 2.0 | 2.000 | sign-off bench, 008, 6b7b093 |
| Fills issued per cycle | 2.0 | 2.000 | sign-off bench, 008, 6b7b093 |
| Miss to first fill | at most 10 cycles | 9 | sign-off bench, 008, 6b7b093 |
| Setup at 1.111 ns, SS 0.63 V 100 C, 5% OCV | slack at least 0 | +34.1 ps | sign-off slack, 008, 6b7b093 |
| Hold at FF (and SS) | slack at least 0 | +15.5 ps (FF), +37.2 ps (SS) | sign-off slack, 008, 6b7b093 |
| Clock skew within clk | at most 80 ps | 48.6 ps (SS), 32.9 ps (FF) | own check, 009, 9455c29 |
| SLVT share | at most 28% | 3.0% | own check, 009, 9455c29 |
| Static IR drop per rail | at most 3% | 2.72% (19.0 mV, estimate) | sign-off ir, 008, 6b7b093 |
| Placed standard cells | about 50,000 | 50,295 | sign-off placement, 008, 6b7b093 |
| Starting utilization | 48% | 47.8% from the synthesized area | 001, 907e9a9 |
| Signal layers | M1 to M7 | M2 to M7 used | sign-off routing, 008, 6b7b093 |
| DRC, LVS, router markers | none | 0, pass, 0 | sign-off, 008, 6b7b093 |
| Line and branch coverage | at least 90% | 100%, 100% | sign-off coverage, 008, 6b7b093 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off mutants, 008, 6b7b093 |
| No shape in a reserved M7 group | none | 0 | conformance rule 1, 009, 9455c29 |
| Clock trunks on M6 and M7 | all trunk wire | 130 pin-entry pieces (3.4 um of 10,043 um) off | conformance rule 2, 009, 9455c29 |
| Padding of 4-input cells | every listed cell | 19,444 of 19,444 | conformance rule 3, 009, 9455c29 |
| Scan shift, every chain | all chains | 16 chains, 2,530 bits | own check, 009, 9455c29 |
| No control output unknown after reset | none | none, RTL and final netlist | own check, 009, 9455c29 |

The sign-off report's last line for run 008 reads:

    SIGNOFF PASS btbpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

## Status

Closed: specification and interface documents, RTL at eight engines, reference model and
testbench (eight runs), constraints of the func and shift modes, the rule script, synthesis,
scan insertion (16 chains), floorplan, power grid, placement, clock trees, routing, GDS,
the hand-off views and the whole sign-off run.

Open:

- Conformance rule 2: 130 pieces of trunk wire (3.4 um of 10,043 um) lie on M2 to M5 just
  outside a buffer or clock-gate pin's access region. Three attempts (a per-net layer
  hold, moving trunk cells clear of the M5 straps, and a routing ECO) took it from 487 um
  to 3.4 um, and the cause of the rest is in `runs/008_signoff_pass.rst`. It stands in
  `signoff/pending`, and the hand-off views come from this routed database.

**RTL freeze.** The RTL is frozen at commit 8875f39, the last commit that changed `rtl/`.
From here an RTL change needs a reason from a report, a review finding or a failing test.
The frozen outline is a die of 397.278 by 102.600 um (40,760.7 um2) with a core of
392.958 by 98.280 um (38,619.9 um2).

Known weaknesses, as found by the testbench and by reading the RTL:

- A lookup hit in flight when `ENABLE` falls is counted in INDEX_HITS but starts nothing,
  so INDEX_HITS equals STREAMS_STARTED plus HITS_IN_STREAM only while `ENABLE` holds.
- A record dropped as a duplicate of a copy that is discarded in the same cycle (its start
  check fails or its engine is replaced) is never filled. The prefetch is lost and counted
  in DUPLICATES.
- A stale index pointer that equals the write pointer ends as END_HEAD, not END_CHECK, so
  END_CHECK under-counts stale triggers. No stale entry is ever filled.
- A trigger missed more than about 4,080 entries behind the write pointer may end by the
  start check or the overwrite rule although its entry is still intact.
- One index update is in flight at a time, so a burst of triggers drops updates.
- The APB side's control request flop is not reset by `presetn`, so both resets must be
  asserted together at power-up.
- The testbench checks the counter crossing also with the core clock at 6 and 17 ns, which
  is slower than the specified 900 MHz. It does not check `scan_out` (the scan shift bench
  does) or the exact UPDATES_DROPPED count of a burst.

## Use

The test command, which continuous integration runs, is:

    make ci

It runs synthesis and placement with their checks, the equivalence check of the placed
netlist, the four-state run, the early sign-off run on the placed DEF and the sign-off
command's lock, design, bench, coverage and mutant checks. `make final` builds the GDS,
`make handoff` the hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlist,
SDC for each mode) in `build/handoff/`, and `make signoff` rebuilds everything from the
RTL and runs the sign-off command and the own checks. `build/` should be a link to a
folder outside the work tree.

The project needs the sign-off command `signoff` on the path, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, KLayout, Verilator and the tools listed in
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
| `tests/cases/` | bad layouts that the own checks must reject |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface and design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names a particular tool |
