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

![Routed btbpf after the trunk landing ECO, run 021 (make picture)](doc/images/btbpf_routed.png)

**The block is signed off at release 1.1.** `make signoff` rebuilds release 1.0 and its
trunk landing ECO from an empty build folder. Its sign-off runs give SIGNOFF PASS on both
layouts, and every own check passes on the ECO's layout, which is the one handed off
(run 021, commit 8aacff0). The instance, its pins, power and clocks are described for
chip integration in [doc/integration.rst](doc/integration.rst).

## Targets and results

Each figure names the run that measured it (see `runs/`), on the ECO's layout unless the
row says otherwise. Figures that rest on the typical-only SRAM views (slack through a
macro, macro power and IR drop) are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Commits recorded per cycle | 2.0 | 2.000 | sign-off bench, 021, 8aacff0 |
| Fills issued per cycle | 2.0 | 2.000 | sign-off bench, 021, 8aacff0 |
| Miss to first fill | at most 10 cycles | 9 | sign-off bench, 021, 8aacff0 |
| Setup at 1.111 ns, SS 0.63 V 100 C, 5% OCV | slack at least 0 | +75.0 ps | sign-off slack, 021, 8aacff0 |
| Hold at FF (and SS) | slack at least 0 | +15.4 ps (FF), +29.6 ps (SS) | sign-off slack, 021, 8aacff0 |
| Clock skew within clk | at most 80 ps | 56.5 ps (SS), 39.5 ps (FF) | own check, 021, 8aacff0 |
| SLVT share | at most 28% | 6.1% | own check, 021, 8aacff0 |
| Static IR drop per rail | at most 3% | 1.62% at TT (11.3 mV), 2.00% at SS (12.6 mV), estimates | sign-off ir and make power-ss-eco, 021, 8aacff0 |
| Placed standard cells | about 50,000 | 51,668 | sign-off placement, 021, 8aacff0 |
| Die area (frozen outline) | at most 40,761 um2 | 40,760.7 um2 | sign-off goals, 021, 8aacff0 |
| Starting utilization | 48% | 47.8% from the synthesized area | 001, 907e9a9 |
| Signal layers | M1 to M7 | M2 to M7 used | sign-off routing, 021, 8aacff0 |
| DRC, LVS, router markers | none | 0, pass, 0 | sign-off, 021, 8aacff0 |
| Line and branch coverage | at least 90% | 100%, 100% | sign-off coverage, 021, 8aacff0 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | sign-off mutants, 021, 8aacff0 |
| No shape in a reserved M7 group | none | 0 | conformance rule 1, 021, 8aacff0 |
| Clock trunks on M6 and M7 | all trunk wire | all; 0 shapes off M6 and M7 on 166 trunk nets | conformance rule 2, 021, 8aacff0 |
| Padding of 4-input cells | every listed cell | 19,598 of 19,598 | conformance rule 3, 021, 8aacff0 |
| Scan shift, every chain | all chains | 16 chains, 2,538 bits | own check, 021, 8aacff0 |
| No control output unknown after reset | none | none, RTL and final netlist | own check, 021, 8aacff0 |
| ECO: no cell added, removed, resized or moved | none | 0, 0, 0, 0; 342 nets routed again | sign-off frozen, 021, 8aacff0 |

The sign-off reports' last lines for run 021 read:

    SIGNOFF PASS btbpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS btbpf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

## Status

Closed: specification and interface documents, RTL at eight engines, reference model and
testbench (eight runs), an induction proof of the engine's range and cut, constraints of
the func and shift modes, the rule script, synthesis, scan insertion (16 chains),
floorplan, power grid, placement, clock trees, routing, GDS, the trunk landing ECO, the
hand-off views with their integration timing reports and abstract check, the integration
notes, the outline goal and the whole sign-off run of release 1.0 and of the ECO.

The clock trunk rule (conformance rule 2) is met by a metal-only ECO on the routed
database of release 1.0 (`eco/trunk_landing.tcl`, `make eco`). Counted with the router's
minimum-area patches, which the report missed before run 019, release 1.0 had 256 shapes
of trunk wire below M6 at 205 buffer and clock-gate pins. The ECO redraws each landing on
the tracks over its pin, inside the pin's access region, and routes the moved nets again,
with every cell kept in place. The frozen check finds 342 nets routed otherwise than in
release 1.0 and no cell added, removed, resized or moved (`runs/019_trunk_landing_eco.rst`,
`runs/021_release_1_1.rst`). The flow scripts
of release 1.0 are unchanged, so `make final` still builds the 1.0 database.

Open:

- One mutant survives in runs 012 to 021. It changes the guard of a cut in the cycle in
  which the running engine is granted the entry before the cut (`cut_last` in engine 2).
  That case can't occur in the block, because the new stream's check read holds the
  entry's channel in that cycle, and a SAT query on the flattened block found no state in
  which the guard is 1. The guard stays in the frozen RTL, and `make engine-proof` covers
  it with the grant left free (`runs/012_sharper_victims_and_cut.rst`).
- The block's own static drop, 2.00% at SS and 1.62% at TT (estimates, run 021), leaves
  the chip grid about 1% of the 3% per rail at SS. The chip grid's drop was not analysed
  (section 4 of the integration notes).
- The ECO's last round holds its five redrawn trunk nets fixed while the moved nets route,
  because the router would otherwise route them anew. The router does not re-check those
  landings, so their rules rest on the sign-off command's routing, DRC and LVS checks,
  which pass. The ECO script also holds more procedures than the drawing at each pin
  (wire decoding and rewriting, the rule's pin search and the track and conflict queries).

**RTL freeze.** The RTL is frozen at commit aa9787d, the last commit that changed `rtl/`,
which added the cut of a running stream by a hit ahead of it (review finding R16). From
here an RTL change needs a reason from a report, a review finding or a failing test. The
frozen outline is a die of 397.278 by 102.600 um (40,760.7 um2) with a core of 392.958 by
98.280 um (38,619.9 um2).

Known weaknesses, as found by the testbench and by reading the RTL:

- A lookup hit in flight when `ENABLE` falls is counted in INDEX_HITS but starts nothing,
  so INDEX_HITS equals STREAMS_STARTED plus HITS_IN_STREAM only while `ENABLE` holds.
- A record dropped as a duplicate, and counted in DUPLICATES, is never filled if its copy
  is discarded before that copy enters a lane. The copy is discarded when its engine is
  taken for a new stream, which can happen in the cycle of the drop but happens more often
  at a later edge while the copy waits in the window. A failed start check loses a record
  only through the same-cycle compare with a lower read channel, because it never discards
  a window that holds records (specification, section 2.5). A fix needs a flag per window
  slot or a compare at the grant, and the RTL is frozen. No test covers a loss after the
  drop, because the testbench is held unchanged while the 1 GHz grade is closed.
- A stale index pointer that equals the write pointer ends as END_HEAD, not END_CHECK, so
  END_CHECK under-counts stale triggers. No stale entry is ever filled.
- A trigger missed more than about 4,080 entries behind the write pointer may end by the
  start check or the overwrite rule although its entry is still intact.
- One index update is in flight at a time, so a burst of triggers drops updates.
- The APB side's control request flop is not reset by `presetn`, so both resets must be
  asserted together at power-up.
- A hit covered by one engine but ahead in the range of another starts nothing and cuts
  neither, so the second engine later fills those entries again, more than 32 fills after
  the first.
- A stream cut by a later one is counted in END_MAX_LEN, which therefore also counts
  streams shorter than MAX_LEN.
- The testbench checks the counter crossing also with the core clock at 6 and 17 ns, which
  is slower than the specified 900 MHz. It does not check `scan_out` (the scan shift bench
  does) or the exact UPDATES_DROPPED count of a burst.

## Releases

Each release is a commit at which `make signoff` ran from an empty build folder, with the
record check. The releases are listed below with what was signed off and what stayed open.

| Release | Commit | Run | Signed off | Open |
|---|---|---|---|---|
| 1.0 | 74cc36c | 018, `make signoff` and `make power-ss` | SIGNOFF PASS, 29 checks with the record check; the outline goal; own checks but conformance rule 2; `make handoff` and its abstract check | conformance rule 2, reported then as 53 pieces (0.587 um); counted with patches, 256 shapes (9.210 um) at 205 pins; one surviving mutant of 30 |
| 1.1 | 8aacff0 | 021, `make signoff` and `make power-ss-eco` | SIGNOFF PASS on release 1.0 and on its trunk landing ECO (frozen and goals among the ECO's checks); every own check on the ECO's layout, conformance rules 1 to 3 included; `make handoff` from the ECO's database and its abstract check | one surviving mutant of 30 |

The figures of the Targets table come from run 021 (`runs/021_release_1_1.rst`). The
commits after 8aacff0 add only that record, these documents and the layout picture.

## Use

The test command, which continuous integration runs, is:

    make ci

It runs synthesis and placement with their checks, the equivalence check of the placed
netlist, the four-state run, the early sign-off run on the placed DEF and the sign-off
command's lock, design, bench, coverage and mutant checks. `make final` builds the GDS of
release 1.0, and `make eco` its trunk landing ECO (`build/eco/`). `make handoff` writes
the hand-off views of the ECO's layout (GDS, LEF, Liberty and SPEF for each corner,
netlist, SDC for each mode) and the integration timing reports in `build/handoff/`, and
checks the abstract (`make check-abstract-bad` shows that check failing on bad
abstracts). `make signoff` rebuilds everything from the RTL, runs the sign-off command on
release 1.0 (`signoff/btbpf.toml`) and on the ECO (`signoff/btbpf_eco.toml`), and runs the
own checks on the ECO's layout, which include `make engine-proof` (the engine's range and
cut, by induction); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `make
power-ss-eco` (`make power-ss` for release 1.0) repeats the sign-off command's power and
static drop checks at the slow corner. `make picture` redraws the layout picture above
from the ECO's DEF. `build/` should be a link to a folder outside the work
tree.

The project needs the sign-off command `signoff` on the path, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, KLayout, Verilator, SymbiYosys with Yices
and the tools listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `model/`, `tb/` | reference model and top-level testbench |
| `constraints/` | timing constraints of both modes |
| `flow/` | flow settings, rule generation and layout hooks |
| `eco/` | metal-only ECO of the clock trunk landings |
| `scan/`, `verify/` | scan insertion, the scan and four-state benches and the engine proof |
| `scripts/` | own checks on the placed and routed design |
| `tests/cases/` | bad layouts and abstracts that the own checks must reject |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names a particular tool |
