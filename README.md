<!-- ============================================================ -->
<!-- README.md : Daphne-BTBPF block overview and status           -->
<!-- ============================================================ -->

# Daphne-BTBPF

Daphne-BTBPF is a branch target buffer stream prefetcher for one server core. It records
the core's committed taken branches in a 4,096-entry history, indexes every branch that
missed in the BTB by its latest occurrence, and replays the branches that followed it into
the BTB through two fill lanes when the miss recurs. The block is one flat level, `btbpf`,
on ASAP7, with 16 history SRAMs, 4 index SRAMs, eight stream engines and about 50,000
standard cells in a 4:1 strip between the BTB and the back end. It is built in two speed
grades from the same RTL: 900 MHz (releases 1.0 and 1.1) and 1 GHz (releases 1.2 and
1.2.1), which share the outline, the pins, the reserved M7 groups, the supply pins and one
abstract. Release 1.3 is a derivative of the 900 MHz grade in a strip 18.7% smaller
(`make GRADE=compact`, specification section 12), with an outline, pins and abstract of its
own, for a chip that gives each prefetcher a shorter slot. Release 1.3.1 is a metal-only
ECO on it that closes the clock trunk rule. Release 1.4 completes the hand-off of releases
1.1, 1.2.1 and 1.3.1 with Liberty views of mode shift, the typical corner in the
integration reports and an analysis of the block's orientation, and changes no layout.

![Routed btbpf at 900 MHz after the trunk landing ECO, run 021 (make picture)](doc/images/btbpf_routed.png)

![Routed btbpf at 1 GHz after the trunk bridge ECO, release 1.2.1, run 031 (make GRADE=1g picture)](doc/images/btbpf_1g_routed.png)

![Routed short strip after the trunk redraw ECO, release 1.3.1, run 033 (make GRADE=compact picture)](doc/images/btbpf_compact_routed.png)

**Release 1.4 is signed off by the sign-off command on all six layouts, and every own
check passes.** `make signoff` rebuilds releases 1.0 to 1.3 and the short strip's trunk
redraw ECO (release 1.3.1) from an empty build folder. In run 035 (commit a3c266a) the
sign-off command gave SIGNOFF PASS on all six layouts with the record check, every own
check passed on releases 1.1, 1.2.1 and 1.3.1, conformance rules 1 to 3 included, the
hand-off wrote the views of both modes with their checks, and `make signoff` ended with no
error. The nine released DEFs equal run 034's byte for byte and the nine GDS equal run
034's in content. No item is open in `signoff/pending`. The block is supported in
orientation R0 only. The instance, its pins, power and clocks
are described for chip integration in [doc/integration.rst](doc/integration.rst), section
8 for the 1 GHz grade and section 9 for the derivative.

## Targets and results

Each figure names the run that measured it (see `runs/`), on the layouts of releases 1.1,
1.2.1 and 1.3.1 unless the row says otherwise. Run 034 is release 1.3.1's `make signoff`,
which rebuilt the layouts of releases 1.0 to 1.3 byte for byte (run 032). Run 035 is
release 1.4's, which rebuilt all nine released layouts equal to run 034's and gave the
same sign-off figures, own-check results and hand-off figures wherever run 034 measured
them. Runs 026, 031, 032 and 034 give the same figures for every row of the first two
columns that they measured, and release 1.3.1 gives release 1.3's figures in every row
but rule 2. Figures that
rest on the typical-only SRAM views (slack through a macro, macro power and IR drop) are
estimates.

| Target | 900 MHz, release 1.1 | 1 GHz, release 1.2.1 | Short strip, 900 MHz, release 1.3.1 | Run |
|---|---|---|---|---|
| Commits recorded per cycle, at least 2.0 | 2.000 | 2.000 | 2.000 | sign-off bench, 031 and 034 |
| Fills issued per cycle, at least 2.0 | 2.000 | 2.000 | 2.000 | sign-off bench, 031 and 034 |
| Miss to first fill, at most 10 cycles | 9 | 9 | 9 | sign-off bench, 031 and 034 |
| Setup at SS 0.63 V 100 C, 5% OCV, slack at least 0 | +75.0 ps at 1.111 ns | +38.1 ps at 1.000 ns | +51.5 ps at 1.111 ns | sign-off slack, 031 and 034 |
| Hold at FF (and SS), slack at least 0 | +15.4 ps (FF), +29.6 ps (SS) | +10.9 ps (FF), +36.6 ps (SS) | +14.3 ps (FF), +37.2 ps (SS) | sign-off slack, 031 and 034 |
| Minimum period of the slow hand-off view, at most the period | 1,052.5 ps | 975.5 ps | 1,071.7 ps | make handoff, 031 and 034 |
| Clock skew within clk, at most 80 ps | 56.5 ps (SS), 39.5 ps (FF) | 56.3 ps (SS), 33.9 ps (FF) | 52.0 ps (SS), 28.8 ps (FF) | own check, 031 and 034 |
| SLVT share, at most 28% | 6.1% | 8.3% | 3.8% | own check, 031 and 034 |
| Static IR drop per rail at SS, at most 3% (900 MHz) or 2.0% (1 GHz, short strip) | 2.00% (12.6 mV), estimate | 1.03% VDD (6.51 mV), 1.57% VSS (9.86 mV), estimates | 0.85% VDD (5.38 mV), 1.43% VSS (9.01 mV), estimates | make power-ss-eco, 021; sign-off ir, 031 and 034 |
| Placed standard cells, about 50,000 | 51,668 | 52,062 | 52,392 | own check, 031 and 034 |
| Die area, at most 40,761 um2 (33,200 um2 for the short strip) | 40,760.7 um2 | 40,760.7 um2 | 33,153.8 um2 (goal at most 33,200 um2) | sign-off goals, 031 and 034 |
| Signal layers, M1 to M7 | M2 to M7 used | M2 to M7 used | M2 to M7 used | sign-off routing, 031 and 034 |
| DRC, LVS, router markers, none | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | sign-off drc, lvs and routing, 031 and 034 |
| Line and branch coverage, at least 90% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off coverage, 031 and 034 |
| Mutants caught, 26 of 30 and 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off mutants, 031 and 034 |
| No shape in a reserved M7 group | 0 | 0 | 0 | conformance rule 1, 031 and 034 |
| Clock trunks on M6 and M7, all trunk wire | 0 shapes off M6 and M7 on 166 trunk nets | 0 shapes off M6 and M7 on 182 trunk nets | 0 shapes off M6 and M7 on 177 trunk nets (release 1.3: 8 on 2 nets) | conformance rule 2, 031 and 034 |
| Padding of 4-input cells, every listed cell | 19,598 of 19,598 | 19,633 of 19,633 | 19,643 of 19,643 | conformance rule 3, 031 and 034 |
| Scan shift, every chain | 16 chains, 2,538 bits | 16 chains, 2,538 bits | 16 chains, 2,538 bits | own check, 031 and 034 |
| No control output unknown after reset | none, RTL and final netlist | none, final netlist | none, final netlist | own check, 031 and 034 |
| Abstract equal to the other grade's | | equal (529 pins, 566 pin shapes, 607 obstructions) | own abstract (529 pins, 594 obstructions), equal to release 1.3's | make handoff, 031 and 034 |
| Chip-level routing to every pin and reserved M7 track, no violation | 2,063 nets routed, 0 violations, 1,536 of 1,536 crossing nets on their track (shared abstract) | same abstract | 1,775 nets routed, 0 violations, 1,248 of 1,248 crossing nets on their track | make pin-access, 031 and 034 |
| Pins and reserved tracks on the chip's tracks, R0 (orientation supported: R0 only) | 2,063 of 2,063; MY, MX and R180 miss by 0.008 um (shared abstract) | same abstract | 1,775 of 1,775; MY, MX and R180 miss by 0.008 um | make orientation and make pin-access, 035 |
| Liberty views against the flat database, func and shift at SS and FF, within 5 ps | 2.7 ps at most | 2.7 ps at most | 2.8 ps at most | make handoff, 035 |
| Minimum period of the typical hand-off view | 772.6 ps | 728.4 ps | 774.1 ps | make handoff, 035 |
| Released DEFs and GDS equal to run 034's (DEF byte for byte, GDS by digest) | 2 of 2 layouts (1.0, 1.1) | 3 of 3 (1.2, its ECO, 1.2.1) | 4 of 4 (1.3, its two ECOs, 1.3.1) | make compare-layouts, 035 |
| ECO of 1.3.1: no cell added, removed, resized or moved | | | 0, 0, 0, 0; 5 nets routed again | sign-off frozen, 033 and 034 |
| ECO of 1.2.1: no cell added, removed, resized or moved | | 0, 0, 0, 0; 3 nets routed again |  | sign-off frozen, 031 |
| ECO of 1.1: no cell added, removed, resized or moved | 0, 0, 0, 0; 342 nets routed again | |  | sign-off frozen, 031 |
| Floorplan targets of each outline (aspect, utilization, middle, channels) | pass (4.00, 51.9%, 160.3 um, 16.2 um) | | pass (3.24, 63.9%, 121.8 um, 8.64 and 10.8 um) | floorplan check, CI and 034 |

The sign-off reports' last lines for run 035 read:

    SIGNOFF PASS btbpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS btbpf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS btbpf_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS btbpf_1g_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS btbpf_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS btbpf_compact_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Run 033 ran the sign-off command with `--record` on `btbpf_compact_eco` alone, which added
its rows to the record; runs 034 and 035 compared every layout with the record.

The checks that the sign-off command reports as not applicable give these reasons in
run 035's reports, on every layout where they appear:

| Check | Layouts | Reason printed |
|---|---|---|
| frozen | the three flow layouts (`btbpf`, `btbpf_1g`, `btbpf_compact`) | the configuration freezes nothing |
| antenna | all six | the kit has no antenna rules |
| rebuilt | all six | no [[rebuilt]] view is listed |
| levels | all six | no macro is a hardened block with a gds and no netlist |
| faults | all six | no [[fault]] is listed for this run |

## Status

Closed: specification and interface documents, RTL at eight engines, reference model and
testbench (eight runs), an induction proof of the engine's range and cut, constraints of
the func and shift modes, the rule script, synthesis, scan insertion (16 chains),
floorplan, power grid, placement, clock trees, routing, GDS, the trunk landing ECO, the
hand-off views with their integration timing reports and abstract check, the integration
notes, the outline goal, the whole sign-off run of release 1.0 and of its ECO, the 1 GHz
grade with its own constraints, design file, grid, pin placement, ECO and sign-off
configuration, with one abstract for both grades, and the short strip with its own
outline, pins, grid, abstract and sign-off configurations, the trunk rule included.

The clock trunk rule (conformance rule 2) is met at 900 MHz by a metal-only ECO on the
routed database of release 1.0 (`eco/trunk_landing.tcl`, `make eco`). Counted with the
router's minimum-area patches, release 1.0 had 256 shapes of trunk wire below M6 at 205
buffer and clock-gate pins. The ECO redraws each landing on the tracks over its pin, inside
the pin's access region, and routes the moved nets again, with every cell kept in place.
The frozen check finds 342 nets routed otherwise than in release 1.0 and no cell added,
removed, resized or moved (`runs/019_trunk_landing_eco.rst`, `runs/021_release_1_1.rst`).
The flow scripts of release 1.0 are unchanged, so `make final` and `make eco` still build
the DEFs of run 021 byte for byte.

The 1 GHz grade (`make GRADE=1g`) met 1.000 ns with the flow's own repair and the settings
of release 1.1 in its first run (runs 022 and 025): +38.1 ps of setup at SS in sign-off,
975.6 ps as the slow hand-off view's minimum period, 8.3% SLVT, with the plan's gap of
about 53 ps closed by the repair at the new target alone. Its grid differs below M9: three
M5 pairs over each index way, M8 straps of 2.0 um, and a VDD strap on M8 between each two
pairs, which took the drop on VDD at SS from 13.1 to 6.51 mV (runs 023 and 024). Its pins
are those of release 1.1 (`flow/pins_1g.tcl`, written by `make pin-placement`), and `make
handoff` finds the two grades' abstracts equal. Its ECO also bridges M6 wires that an old
landing joined, and holds a redrawn net only when the drawn wire joins all its pins.

Release 1.2 left 5 shapes (0.496 um) of one trunk net on M5 beside a tree buffer, whose
input landing joined its trunk through M7 on the track of the output net's trunk.
Release 1.2.1 is a metal-only ECO on release 1.2's routed database (`eco/trunk_bridge.tcl`,
`make GRADE=1g trunk-eco`, run 027) with its own sign-off configuration
(`signoff/btbpf_1g_eco.toml`) and a frozen table against release 1.2. It finds the stray
trunk wire and the buffers whose input wire cuts their output wire's track by query,
removes those wires, bridges both nets on M6 and M7 and routes the moved nets with every
trunk net held. No cell moves, and 3 nets are routed again. The 1 GHz hand-off views come
from its database.

A chip-level routing trial of the shared abstract (`make pin-access`, run 029) found
release 1.2's abstract faulty: the router kept wide-metal spacing from the obstructions
beside the pin windows and could not use the outer tracks of the reserved groups (3,597
violations). The abstract's obstructions now carry the layer's minimum width as their rule
width and stand back one spacing from each group, and its generation checks every opening
against the routed layout. The corrected abstract routes clean (run 031).

The short strip (release 1.3, `make GRADE=compact`) keeps the 98.28 um core height and
shortens the core to 318.816 um, so that macros and release 1.1's cells fill 65% of it
(die 323.136 by 102.600 um, 33,153.8 um2, against the goal of 33,200 um2). Its channels
are sized from the bank logic that each held in release 1.1 (8.64 um, and 10.8 um for the
index pair), which leaves a 121.8 um middle, and the floorplan check holds it to targets
of its own (specification section 12). The first build placed the middle at 0.48 density
with no real overflow (run 028). Its pins keep release 1.1's order in the new middle, its
grid places three supply pairs over each index way from the way's position, and its
hand-off views come with their own abstract, which passes the routing trial. Timing,
drop and power are met with margin, but the flow, the landing ECO and the bridge ECO left 8
shapes of clock trunk wire below M6 on 2 trunk nets in release 1.3 (run 030).

Release 1.3.1 closes the trunk rule on the short strip as an ECO on release 1.3's routed
database (`eco/trunk_redraw.tcl`, `make GRADE=compact trunk-redraw`, run 033), with its
own sign-off configuration (`signoff/btbpf_compact_eco.toml`) and a frozen table that
keeps the netlist, placement, clock tree, base layers, pins, pin order and outline of
release 1.3. Its work list is every trunk net with a shape below M6. At each faulted pin
it removes the old landing, draws a new one inside the pin's access region with its join
to the net's remaining M6 or M7 wire, confirms the net with the router's check-only pass
and holds every trunk net while the moved signal nets route. A query on release 1.3's
database found a landing for each of the three pins, so its change list
(`eco/trunk_moves_compact.txt`) names no cell and no cell moves; the ECO stops if the query
gives another list. Rule 2 passes with 0 shapes, the sign-off command counts 5 nets routed
again, and timing, skew, drop and the abstract are release 1.3's. The landing and bridge
scripts are unchanged, so release 1.3 still rebuilds.

Release 1.4 (run 035) adds to the hand-off of every grade Liberty views of mode shift at
SS and FF, written from the shift constraints without the case analysis of `scan_en` so
that its arcs to the scan flops and clock gates remain, and the typical corner in the
integration reports and the minimum period. The comparison of the views with the flat
routed database now covers `scan_en`, `scan_in` and `scan_out` of both domains in mode
shift beside 14 func ports, and fails above 5 ps. `make orientation` computes from each
abstract, the technology LEF and the kit's tracks where a mirrored instance would lie: in
MY the M5 pins and the reserved M7 tracks need origins 0.008 um apart modulo 0.016 um, MX
has the same conflict between the M4 and M6 pins, R180 both, and MY and R180 put VDD under
the chip's VSS straps. The block is therefore supported in R0 only (integration notes,
section 2.4), and the routing trial fails unless every pin and reserved track lies on a
chip track. No layout changed: `make signoff` compares the nine released DEFs with run
034's byte for byte and their GDS by a digest that leaves out the stream's time stamps.

Open:

- Hold at FF on the 1 GHz grade is +10.9 ps in sign-off, against +15.4 ps at 900 MHz. Hold
  in a flat chip run may be a few picoseconds worse than the block's own.
- One mutant survives in runs 012 to 025. It changes the guard of a cut in the cycle in
  which the running engine is granted the entry before the cut (`cut_last` in engine 2).
  That case can't occur in the block, because the new stream's check read holds the
  entry's channel in that cycle, and a SAT query on the flattened block found no state in
  which the guard is 1. The guard stays in the frozen RTL, and `make engine-proof` covers
  it with the grant left free (`runs/012_sharper_victims_and_cut.rst`).
- The block's own static drop at SS (2.00% at 900 MHz, run 021; 1.03% on VDD and 1.57% on
  VSS at 1 GHz, run 025; estimates) leaves the chip grid at least 1% of the 3% per rail.
  The chip grid's drop was not analysed (integration notes, sections 4.3 and 8.3).
- The shared abstract closes M1 to M6 except a window at each signal pin and M7 except
  the reserved groups, each opening one minimum spacing wider than the pin or group, and
  gives those obstructions the layer's minimum width as their rule width. The chip-level
  routing trial (`make pin-access`) reaches every pin and reserved track of the corrected
  abstract with no router violation. It covers neither the chip's timing nor its
  congestion. No mirrored instance is supported or tried, because its pins or reserved
  tracks miss the chip's tracks by 0.008 um. The detailed router ignores an obstruction that
  touches a pin without overlapping it, so a window closed that way would pass the trial.
- The trunk redraw ECO of release 1.3.1 has no step to move a cell. It stops if its query
  lists one, so a layout whose faulted pin has no landing within its access region is not
  handled. The fallback of a clock stage that keeps clock pins 0.54 um apart was not
  built, and the short strip still has 26 pairs of trunk clock pins closer than that
  (run 033).
- The bridge ECO (`eco/trunk_bridge.tcl`) counts each unjoined shape of a pin as a wire
  part of its own, so it never holds a trunk net into a clock gate whose CLK pin has
  several shapes, and the router then routes that net anew with its own landings. This
  caused 3 of release 1.3's 8 shapes. The script stays as it is, because releases 1.2.1
  and 1.3 must rebuild, and the redraw ECO counts a pin's shapes as one.
- The short strip draws about the same power as release 1.1 on 18.7% less area (3.23
  W/mm2 at SS against 2.63), and its far-bank, BTB-output and commit paths lost slack to
  the denser middle; both are within their limits (integration notes, section 9).
- The 1 GHz power at TT comes from a power-only configuration
  (`signoff/btbpf_1g_tt.toml`), because the grade's locked limits fix the power corner at
  SS. It signs nothing off.
- The ECO's last round holds its redrawn trunk nets fixed while the moved nets route,
  because the router would otherwise route them anew. The router does not re-check those
  landings, so their rules rest on the sign-off command's routing, DRC and LVS checks,
  which pass. The ECO script also holds more procedures than the drawing at each pin
  (wire decoding and rewriting, the rule's pin search, the track and conflict queries,
  bridges and the connectivity check of held nets).

**RTL freeze.** The RTL is frozen at commit aa9787d, the last commit that changed `rtl/`,
which added the cut of a running stream by a hit ahead of it (review finding R16). From
here an RTL change needs a reason from a report, a review finding or a failing test. The
frozen outline is a die of 397.278 by 102.600 um (40,760.7 um2) with a core of 392.958 by
98.280 um (38,619.9 um2).

Two counter cases are defined behaviour, not errata. A lookup hit in flight when `ENABLE`
falls is counted in INDEX_HITS and starts nothing, as the interface specification defines
in section 3.3 and in its table of requests that meet (section 5), so INDEX_HITS equals STREAMS_STARTED plus HITS_IN_STREAM
only when the block is idle and `ENABLE` has held since the last core reset. A record
dropped in the cycle its own engine is started again is counted in DUPLICATES, because it
was dropped as it entered a window. Neither case is exercised by the testbench.

Known weaknesses, as found by the testbench and by reading the RTL:

- A record dropped as a duplicate, and counted in DUPLICATES, is never filled if its copy
  is discarded before that copy enters a lane. The copy is discarded when its engine is
  taken for a new stream, which can happen in the cycle of the drop but happens more often
  at a later edge while the copy waits in the window. A failed start check loses a record
  only through the same-cycle compare with a lower read channel, because it never discards
  a window that holds records (specification, section 2.5). A fix needs a flag per window
  slot or a compare at the grant, and the RTL is frozen. No test covers a loss after the
  drop, because the testbench is held unchanged while the 1 GHz grade is closed, and the
  reference model accepts a skipped entry whose address is held in another window, so the
  bench as it stands would not see such a loss.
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
  is slower than either grade's core clock. It does not check `scan_out` (the scan shift bench
  does) or the exact UPDATES_DROPPED count of a burst.

## Releases

Each release is a commit at which `make signoff` ran from an empty build folder, with the
record check. The releases are listed below with what was signed off and what stayed open.

| Release | Commit | Run | Signed off | Open |
|---|---|---|---|---|
| 1.0 | 74cc36c | 018, `make signoff` and `make power-ss` | SIGNOFF PASS, 29 checks with the record check; the outline goal; own checks but conformance rule 2; `make handoff` and its abstract check | conformance rule 2, reported then as 53 pieces (0.587 um); counted with patches, 256 shapes (9.210 um) at 205 pins; one surviving mutant of 30 |
| 1.1 | 8aacff0 | 021, `make signoff` and `make power-ss-eco` | SIGNOFF PASS on release 1.0 and on its trunk landing ECO (frozen and goals among the ECO's checks); every own check on the ECO's layout, conformance rules 1 to 3 included; `make handoff` from the ECO's database and its abstract check | one surviving mutant of 30 |
| 1.2 | 8140865 | 026, `make signoff`; 025, `make power-tt-1g` | SIGNOFF PASS on release 1.0, on its ECO (release 1.1, unchanged) and on the 1 GHz grade, each with the record check; every own check on release 1.1's layout; on the 1 GHz layout every own check but conformance rule 2; `make handoff` for both grades with each abstract check, each grade's minimum period and the comparison of the abstracts, which are equal | conformance rule 2 on the 1 GHz layout, 5 shapes (0.496 um) on one trunk net; one surviving mutant of 30 on both grades |
| 1.2.1 | 36cf881 | 031, `make signoff` with `--record` | SIGNOFF PASS on releases 1.0, 1.1, 1.2 (unchanged, byte for byte) and on the trunk bridge ECO of the 1 GHz grade; the record check renewed the file, with the earlier rows unchanged; every own check on releases 1.1 and 1.2.1, conformance rule 2 included; `make handoff` with the corrected abstract, the openings check and the chip-level routing trial | one surviving mutant of 30 on both grades |
| 1.3 | 70f90ff | 032, `make signoff`; `make power-tt-compact` | SIGNOFF PASS on releases 1.0 to 1.2.1 (unchanged, byte for byte) and on the short strip, each with the record check; every own check on releases 1.1 and 1.2.1; on the short strip every own check but conformance rule 2, and its floorplan check; `make handoff` with the short strip's own abstract, its openings, abstract and minimum-period checks and the routing trial | conformance rule 2 on the short strip, 8 shapes on 2 trunk nets; one surviving mutant of 30 on every layout |
| 1.3.1 | 4b4b372 | 033, the ECO and `signoff run --record` on `btbpf_compact_eco`; 034, `make signoff` | SIGNOFF PASS on releases 1.0 to 1.3 (unchanged, byte for byte) and on the short strip's trunk redraw ECO, each with the record check; every own check on releases 1.1, 1.2.1 and 1.3.1, conformance rules 1 to 3 included; `make handoff` with the short strip's abstract equal to release 1.3's, its minimum period at 1.111 ns and the routing trial | one surviving mutant of 30 on every layout |
| 1.4 | a3c266a | 035, `make signoff`, then `make handoff-bad compare-layouts-bad` | SIGNOFF PASS on the six layouts of releases 1.0 to 1.3.1, each with the record check; the nine DEFs equal run 034's byte for byte and the nine GDS by digest; every own check on releases 1.1, 1.2.1 and 1.3.1; `make handoff` with views of mode shift at SS and FF, the comparison of both modes within 5 ps, TT reports, the orientation table of both abstracts and the routing trial's on-track item; every new check fails on its bad inputs | one surviving mutant of 30 on every layout; orientation R0 only |

No tag is held in the repository. The figures of the Targets table come from runs 034
and 035 (`runs/034_release_1_3_1.rst`, `runs/035_release_1_4.rst`), as each row names.

## Use

The test command, which continuous integration runs, is:

    make ci

It runs, for the 900 MHz grade (releases 1.0 and 1.1), synthesis and placement with their
checks, the equivalence check of the placed netlist, the four-state run, the early sign-off
run on the placed DEF and the sign-off command's lock, design, bench, coverage and mutant
checks. For the 1 GHz grade (releases 1.2 and 1.2.1) it runs synthesis, placement with the
floorplan check, the early sign-off run and the equivalence check, and the sign-off
command's lock, design and bench checks at 1.0 ns. For the short strip (releases 1.3 and 1.3.1) it
runs synthesis, placement, the floorplan check against the derivative's own targets, the
early sign-off run and the equivalence check. Routing, the ECOs, the hand-off views and
the sign-off of the layouts are left to `make signoff`, which took 121 minutes on 8
threads in run 035. CI took 18 minutes in a clean clone with an empty environment at
commit e3b7124 with the cores to itself, and 18 minutes at a3c266a while the release run
of release 1.4 shared them.

`make final` builds the GDS of release 1.0, and `make eco` its trunk landing ECO
(`build/eco/`), which is release 1.1. `make GRADE=1g final eco trunk-eco` builds the 1 GHz
grade (release 1.2) and the trunk bridge ECO on it (release 1.2.1) in `build/1g/`, and
`make GRADE=compact final eco trunk-eco` the short strip (release 1.3) in
`build/compact/`, with the landing ECO and the bridge ECO, and `make GRADE=compact
trunk-redraw` its trunk redraw ECO (release 1.3.1). `make GRADE=compact trunk-moves`
writes the redraw ECO's change list from its query, and `trunk-moves-bad` shows the ECO
stopping on change lists that the query does not give. `make handoff` writes the
hand-off views of every grade from its last database (GDS, LEF, Liberty of mode func and
SPEF for each corner, Liberty of mode shift at SS and FF, netlist, SDC for each mode) with
the integration timing reports at SS, TT and FF, compares the views of both modes with the
flat database (failing above 5 ps), checks each abstract and each grade's minimum period
at SS (and gives it at TT), writes each abstract's orientation table (`make
orientation`), compares the two long-strip abstracts,
which must be equal, compares the short strip's abstract with one written from release
1.3's database (`make GRADE=compact compare-start-abstract`), which must be equal too, and
runs the chip-level routing trial (`make pin-access`) on the shared abstract and on the
short strip's own. `make handoff-bad` shows every one of those checks failing on bad
inputs (`check-abstract-bad`, `check-min-period-bad`, `check-compare-bad`,
`check-views-bad`, `pin-access-bad` and `orientation-bad`). The abstract generation also checks that no metal of the routed block lies
in the abstract's openings (`make check-openings`, and `check-openings-bad` on bad
inputs). `make signoff` rebuilds everything from the RTL, runs the sign-off command on
release 1.0 (`signoff/btbpf.toml`), on its ECO (`signoff/btbpf_eco.toml`), on the 1 GHz
grade (`signoff/btbpf_1g.toml`), on its trunk bridge ECO (`signoff/btbpf_1g_eco.toml`), on
the short strip (`signoff/btbpf_compact.toml`) and on its trunk redraw ECO
(`signoff/btbpf_compact_eco.toml`), and runs the own checks on releases 1.1, 1.2.1 and
1.3.1, which include `make engine-proof` (the engine's range and cut, by
induction) on release 1.1, and ends by comparing the nine released DEFs and GDS with
run 034's digests in `runs/034_layout_digests.txt` (`make compare-layouts`, and
`compare-layouts-bad` on altered copies); `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`. `make
power-ss-eco` (`make power-ss` for release 1.0) repeats the 900 MHz sign-off's power and
static drop checks at SS, and `make power-tt-1g` and `make GRADE=compact power-tt-compact`
repeat the 1 GHz grade's and the short strip's at TT. `make pin-placement` writes the 1 GHz
grade's pin placement (`flow/pins_1g.tcl`) and `make GRADE=compact pin-placement-compact`
the short strip's (`flow/pins_compact.tcl`), both from the 900 MHz placed DEF. `make
GRADE=compact region-density` reports cell density and router overflow by channel, middle
and band. `make picture`, `make GRADE=1g picture` and `make GRADE=compact picture` redraw
the layout pictures from each grade's last DEF. `build/` should be a link to a folder
outside the work tree.

The project needs the sign-off command `signoff` on the path, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, KLayout, Verilator, SymbiYosys with Yices
and the tools listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file |
| `model/`, `tb/` | reference model and top-level testbench |
| `constraints/` | timing constraints of both modes, and the 1 GHz period |
| `flow/` | flow settings of both grades and the short strip, rule generation and layout hooks |
| `eco/` | metal-only ECOs of the clock trunk landings, bridges and redrawn landings, and the redraw ECO's change list |
| `scan/`, `verify/` | scan insertion, the scan and four-state benches and the engine proof |
| `scripts/` | own checks on the placed and routed design |
| `tests/cases/` | bad layouts and abstracts that the own checks must reject |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names a particular tool |
