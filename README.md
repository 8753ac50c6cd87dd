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
grades from the same RTL, 900 MHz and 1 GHz, which share the outline, the pins, the
reserved M7 groups, the supply pins and one abstract, and in a short-strip derivative of
the 900 MHz grade, 18.7% smaller (`make GRADE=compact`, specification section 12), with an
outline, pins and abstract of its own. Release 1.6 mends three defects of the streams and
of the duplicate filter in the RTL, lays all three out again from it, and meets the clock
trunk rule on every grade.

![Routed btbpf at 900 MHz, release 1.6, after the landing ECO and both redraw passes, run 038 (make picture)](doc/images/btbpf_routed.png)

![Routed btbpf at 1 GHz, release 1.6, after the landing ECO and both redraw passes, run 038 (make GRADE=1g picture)](doc/images/btbpf_1g_routed.png)

![Routed short strip, release 1.6, after the landing ECO and both redraw passes, run 038 (make GRADE=compact picture)](doc/images/btbpf_compact_routed.png)

**Release 1.6 is not signed off: the own cell-count check fails on every grade.** Its RTL
mends the three defects listed under Status, and its three released layouts meet
conformance rules 1 to 3. `make signoff SIGNOFF_FLAGS=--record` (run 041) rebuilt every
layout and hand-off view from an empty build folder at commit e2b28c0, in one piece, and
the sign-off command gave SIGNOFF PASS on all six configurations. Its nine layouts equal
run 038's by digest, and its figures equal those of runs 039 and 040. Every own check
passes on the three released layouts but the cell count, which fails on all three:
60,618, 61,323 and 60,494 standard cells, above the check's band of 40,000 to 60,000,
while the sign-off command's size check counts 49,398 logic cells. Tests added to the
testbench after run 041 (commit 7d92095) catch 29 of 30 and 19 of 20 mutants in the
sign-off mutant check (run 042). The block is supported in orientation R0 only. The
instance, its pins, power and clocks are described for chip integration in
[doc/integration.rst](doc/integration.rst), section 8 for the 1 GHz grade and section 9
for the derivative, with the figures of runs 038 to 041.

## Targets and results

Each figure names the run that measured it (see `runs/`), on release 1.6's released
layouts (each grade's redraw ECO) unless the row says otherwise. Run 038 is the first build
of release 1.6's layouts, and run 041 is `make signoff` from an empty build folder at commit
e2b28c0, whose nine layouts equal run 038's. Figures that rest on the typical-only SRAM views (slack
through a macro, macro power and IR drop) are estimates.

| Target | 900 MHz | 1 GHz | Short strip, 900 MHz | Run |
|---|---|---|---|---|
| Commits recorded per cycle, at least 2.0 | 2.000 | 2.000 | 2.000 | sign-off bench, 041 |
| Fills issued per cycle, at least 2.0 | 2.000 | 2.000 | 2.000 | sign-off bench, 041 |
| Fills per cycle with one record in sixteen a duplicate | 2.000 | 2.000 | 2.000 | sign-off bench (`duplicate_rate`), 041 |
| Miss to first fill, at most 10 cycles | 9 | 9 | 9 | sign-off bench, 041 |
| Setup at SS 0.63 V 100 C, 5% OCV, slack at least 0 | +44.2 ps at 1.111 ns | +26.3 ps at 1.000 ns | +27.7 ps at 1.111 ns | sign-off slack, 041 |
| Hold at FF (and SS), slack at least 0 | +8.0 ps (FF), +37.9 ps (SS) | +14.2 ps (FF), +40.6 ps (SS) | +14.5 ps (FF), +18.8 ps (SS) | sign-off slack, 041 |
| Minimum period of the slow hand-off view, at most the period | 1,078.0 ps | 983.2 ps | 1,092.2 ps | make handoff, 041 |
| Minimum period of the typical hand-off view | 776.5 ps | 708.7 ps | 775.2 ps | make handoff, 041 |
| Clock skew within clk, at most 80 ps | 59.7 ps (SS), 37.1 ps (FF) | 61.7 ps (SS), 48.1 ps (FF) | 43.0 ps (SS), 31.7 ps (FF) | own check, 041 |
| SLVT share, at most 28% | 10.5% | 5.8% | 6.1% | own check, 041 |
| Static IR drop at the sign-off power corner (TT at 900 MHz, SS for the others), at most 3% (900 MHz) or 2.0% (1 GHz, short strip) | 1.62% (11.33 mV), estimate | 1.57% (9.87 mV), estimate | 1.43% (9.01 mV, VSS at SS), estimate | sign-off ir, 041 |
| Placed standard cells, about 50,000 (own check band 40,000 to 60,000) | 60,618 (FAIL) | 61,323 (FAIL) | 60,494 (FAIL) | own check, 041 |
| Logic cells counted by the sign-off size check | 49,398 | 49,398 | 49,398 | sign-off size, 041 |
| Die area, at most 40,761 um2 (33,200 um2 for the short strip) | 40,760.7 um2 | 40,760.7 um2 | 33,153.8 um2 | sign-off goals, 041 |
| DRC, LVS, router markers, none | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | sign-off drc, lvs and routing, 041 |
| Line and branch coverage, at least 90% | 98.9%, 99.2% | 98.9%, 99.2% | 98.9%, 99.2% | sign-off coverage, 041 |
| Mutants caught, 26 of 30 and 14 of 20 | 29 of 30, 19 of 20 (run 042, testbench of 7d92095); 27 of 30, 17 of 20 in run 041 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | sign-off mutants, 041 and 042 |
| No shape in a reserved M7 group | 0 | 0 | 0 | conformance rule 1, 041 |
| Clock trunks on M6 and M7, all trunk wire | 0 shapes off M6 and M7 on 196 trunk nets | 0 shapes off M6 and M7 on 187 trunk nets | 0 shapes off M6 and M7 on 154 trunk nets | conformance rule 2, 041 |
| Padding of 4-input cells, every listed cell | 22085 listed instances, 0 sides short of padding | 22106 listed instances, 0 sides short of padding | 22083 listed instances, 0 sides short of padding | conformance rule 3, 041 |
| Abstract equal to the other grade's | | equal to the 900 MHz grade's (529 pins, 566 pin shapes, 607 obstructions) | own abstract (529 pins, 559 pin shapes, 594 obstructions), equal to its landing ECO's | make handoff, 041 |
| Chip-level routing to every pin and reserved M7 track, no violation | 2,063 nets routed, 0 violations, 1,536 of 1,536 crossing nets on their track (shared abstract) | same abstract | 1,775 nets routed, 0 violations, 1,248 of 1,248 crossing nets on their track | make pin-access, 041 |
| Pins and reserved tracks on the chip's tracks, R0 (orientation supported: R0 only) | 2,063 of 2,063 (shared abstract) | same abstract | 1,775 of 1,775 | make orientation, 041 |
| Liberty views against the flat database, func and shift at SS and FF, within 5 ps | 3.2 ps at most | 2.9 ps at most | 2.0 ps at most | make handoff, 041 |
| DEFs and GDS equal to run 038's (DEF byte for byte, GDS by digest) | 3 of 3 layouts (flow, landing ECO, redraw ECO) | 3 of 3 layouts | 3 of 3 layouts | make compare-layouts, 041 |
| Released layout against the flow layout: cells added, removed, resized, moved; nets routed again | 0, 0, 0, 0; 498 nets routed again | 0, 0, 0, 2; 551 nets routed again | 0, 0, 0, 0; 451 nets routed again | sign-off frozen, 041 |

The sign-off reports' last lines for run 041 read:

    SIGNOFF PASS btbpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btbpf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btbpf_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btbpf_1g_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btbpf_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btbpf_compact_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

## Status

Closed: specification and interface documents, RTL at eight engines with the mends of
release 1.6, reference model and testbench (eleven runs), an induction proof of the engine's
range, hold and cut, constraints of the func and shift modes, the rule script, synthesis,
scan insertion (16 chains), floorplan, power grid, placement, clock trees, routing, GDS,
the landing and redraw ECOs on the clock trunks, the hand-off views with their
integration timing reports, abstract checks, routing trial and orientation table, the
integration notes, the outline goals, and the sign-off configurations of the three
layouts: 900 MHz, 1 GHz with its own constraints, design file and grid, and the short
strip with its own outline, pins, grid and abstract.

**Release 1.6.** The RTL of release 1.5 had three defects in the streams and the duplicate
filter, each now mended and each with a test at the ports that fails on release 1.5's RTL:

- A stale index hit that found no engine free took the oldest engine in its start cycle,
  discarding that stream's window and reads in flight, and then failed its start check.
  Such a hit now waits in a start register with its check read and touches no engine. A
  passed check replays it in the next cycle on a free engine or the oldest one, whose
  window is kept and filled ahead of the new stream (`+test=stale_replace`, run within
  `+test=hazards`).
- A record of another region passed the start check once more than eight region changes
  followed it, and its stream filled addresses of no committed branch. A record whose
  region the region log no longer knows now fails its check (`+test=region_unknown`, run
  within `+test=hazards`).
- A second copy of an address in another window was dropped as it left its lane's issue
  register, which cost the lane a slot: 1.875 fills a cycle with one record in sixteen a
  duplicate. Records are again compared on entry with every window and the lower read
  channels, and no window is discarded while it holds records, so a duplicate takes no
  slot and no dropped record is lost (`+test=duplicate_rate`, 2.000 fills a cycle).

The specification (sections 2.3 to 2.5), the interface specification (sections 2.4, 3 and
5), the integration notes and the review table (R53 to R56) describe the mended behaviour.
The interface specification also gives the extra wait state of a counter read held by an
APB reset of one `pclk` cycle.

Each grade was laid out again from the new RTL (run 038): the flow, the landing ECO and the
redraw ECO, which now runs twice. The redraw ECO keeps a faulted landing's shapes out of
the next choice for that pin, takes up the pins that a removal cuts off, looks up to 24 um
for the net's wire, and mirrors or moves a cell whose trunk pin has no landing, as its
change list names. At 1 GHz it mirrors two cells in place, which the grade's ECO sign-off
configuration lists as frozen exceptions. Rule 2 (clock trunks on M6 and M7) is met on all
three released layouts in runs 038 and 041 (0 shapes on 196, 187 and 154 trunk nets).

In run 041 the sign-off command's figures on the 900 MHz released layout (`btbpf_eco`)
are setup +44.2 ps at SS, hold +8.0 ps at FF, static drop 1.62% of VDD at TT (estimate),
coverage of 98.9% of lines and 99.2% of branches, and 27 of 30 and 17 of 20 mutants
caught; its layout differs from the flow layout in wires only (498 nets routed again).
`make power-ss-eco` gives 108.42 mW and a drop of 2.00% of VDD at SS on the same layout
(run 041). After run 041 the `hazards` run of the testbench gained rounds of holds and
cuts between pairs of engines and a start check on a record whose region change was just
pushed out of the region log (commits 545c2b3 and 7d92095). With them the sign-off mutant
check catches 29 of 30 and 19 of 20 mutants (run 042, `signoff run --only
lock,design,bench,coverage,mutants` on the 900 MHz configuration). They change only the
testbench, and the six sign-off configurations were not run again with them.

Earlier releases (table below) are rebuilt from their own commits; `make signoff` at the
present sources builds release 1.6 only. Release 1.0 to 1.5 each added one step: the trunk
landing ECO (1.1, run 021), the 1 GHz grade (1.2, runs 022 to 026) and its bridge ECO
(1.2.1, runs 027 and 031), the corrected abstract and routing trial (run 031), the short
strip (1.3, runs 028 to 032) and its redraw ECO (1.3.1, runs 033 and 034), the shift
views, typical corner and orientation table of the hand-off (1.4, run 035), and six mends
of the streams and the APB crossing (1.5, runs 036 and 037).

Open:

- The own check of the cell count fails on every released layout (60,618, 61,323 and
  60,494 standard cells, band 40,000 to 60,000, run 041), while the placed layouts pass
  (56,201, 55,780 and 55,959). The synthesized netlist holds 49,539 cells (49,398 logic
  cells in the sign-off size check, which passes). In the 900 MHz final DEF, counted by
  instance name, the flow adds 6,100 cells of setup repair
  by rebuffering, 3,922 hold buffers, 737 clock tree buffers, 454 port buffers and 79
  slew buffers. The locked list of open items allows no row for the cell count, so it is
  listed here and not in `signoff/pending`.
- One of the 30 mutants over all modules and one of the 20 control mutants survive the
  testbench of commit 7d92095 (run 042): engine 3's hold compare after a grant stuck at 1,
  and the exemption of the check read from engine 6's hold. Each keeps an engine held for
  longer, so it changes when fills come out but not which, and the specification gives no
  cycle timing for a held stream. No test was written for them.
- Hold at FF is +8.0 ps on the 900 MHz released layout in sign-off (run 041). Hold in a
  flat chip run may be a few picoseconds worse than the block's own.
- The 900 MHz views differ from the flat database by up to 3.2 ps, against the 5 ps bar
  (run 038).
- The block's own static drop at SS leaves the chip grid at least 1% of the 3% per rail at
  900 MHz; the chip grid's drop, dynamic drop and EM were not analysed (integration notes,
  sections 4.3 and 8.3).
- The shared abstract closes M1 to M6 except a window at each signal pin and M7 except
  the reserved groups, each opening one minimum spacing wider than the pin or group, and
  gives those obstructions the layer's minimum width as their rule width. The chip-level
  routing trial (`make pin-access`) reaches every pin and reserved track with no router
  violation. It covers neither the chip's timing nor its congestion. No mirrored instance
  is supported or tried, because its pins or reserved tracks miss the chip's tracks by
  0.008 um. The detailed router ignores an obstruction that touches a pin without
  overlapping it, so a window closed that way would pass the trial.
- The redraw ECO's move of a cell into a spot of fill, with the fill moved into the place
  the cell leaves, was not needed on these layouts and has not run on any; only the
  mirror in place has. The bridge ECO (`eco/trunk_bridge.tcl`, not used since release
  1.5) counts each unjoined shape of a pin as a wire part of its own.
- The landing ECO's last round and each redraw pass hold their redrawn trunk nets while
  the moved nets route. The router does not re-check held landings, so their rules rest
  on the sign-off command's routing, DRC and LVS checks.

**RTL changes.** The RTL changed for release 1.6 at commit 7915e68 (the three mends). From
here an RTL change needs a reason from a report, a review finding or a failing test. The
outline is a die of 397.278 by 102.600 um (40,760.7 um2) with a core of 392.958 by 98.280
um (38,619.9 um2); the short strip's is 323.136 by 102.600 um (33,153.8 um2).

Two counter cases are defined behaviour, not errata. A lookup hit in flight when `ENABLE`
falls is counted in INDEX_HITS and starts nothing, as the interface specification defines
in section 3.3 and in its table of requests that meet (section 5), so INDEX_HITS equals
STREAMS_STARTED plus HITS_IN_STREAM only when the block is idle and `ENABLE` has held
since the last core reset. A record dropped in the cycle its own engine is started again
is counted in DUPLICATES, because it was dropped as it entered a window. Neither case is
exercised by the testbench.

Known weaknesses, as found by the testbench and by reading the RTL:

- A trigger with more than eight region changes appended after its record starts no
  stream, because its check fails, although its entry may be intact (specification,
  section 2.3). Code in one region never meets this; code that changes region often
  loses those streams. The random runs met it on release 1.5's RTL, where their streams
  from such records filled addresses of no committed branch.
- A hit that finds no engine free waits in the start register until its check returns,
  and a hit that finds the register taken starts nothing (HITS_IN_STREAM). The replayed
  stream makes no read in its start cycle, so under contention its first fill comes later
  than that of a stream started at once. The workload (a miss every four cycles with every
  engine active) starts every hit and fills 2.000 a cycle; misses that come closer
  together while every engine is active lose starts.
- A stale index pointer that equals the write pointer ends as END_HEAD, not END_CHECK, so
  END_CHECK under-counts stale triggers. No stale entry is ever filled.
- A trigger missed more than about 4,080 entries behind the write pointer may end by the
  start check or the overwrite rule although its entry is still intact.
- One index update is in flight at a time, so a burst of triggers drops updates.
- The APB side's control request flop is not reset by `presetn`, so both resets must be
  asserted together at power-up.
- A hit covered by one engine but ahead in the range of another starts nothing and holds
  neither, so the second engine later fills those entries again, more than 32 fills after
  the first.
- A stream cut by a later one is counted in END_MAX_LEN, which therefore also counts
  streams shorter than MAX_LEN.
- A running engine held by a hit ahead waits at the hit until the new stream's check
  returns, three cycles after the start or later, and one passed check cuts one engine a
  cycle.
- The testbench checks the counter crossing also with the core clock at 6 and 17 ns, which
  is slower than either grade's core clock. It does not check `scan_out` (the scan shift
  bench does), the exact UPDATES_DROPPED count of a burst, or that DUPLICATES rises by at
  most three in a cycle. The counter snapshot's stability across a core reset cannot show
  at the ports of a zero-delay run, so its test is the assertion; the STATUS case shows in
  two of the four reset phases that the test drives; the release of a hold when the new
  stream's engine is replaced before its check returns is not tested; the random runs
  check fills against stream ranges only, and the exact order of fills only in the
  directed tests.

## Releases

Each release is a commit at which `make signoff` ran from an empty build folder, with the
record check or `--record`. The releases are listed below with what was signed off and what stayed open.

| Release | Commit | Run | Signed off | Open |
|---|---|---|---|---|
| 1.0 | 74cc36c | 018, `make signoff` and `make power-ss` | SIGNOFF PASS, 29 checks with the record check; the outline goal; own checks but conformance rule 2; `make handoff` and its abstract check | conformance rule 2, reported then as 53 pieces (0.587 um); counted with patches, 256 shapes (9.210 um) at 205 pins; one surviving mutant of 30 |
| 1.1 | 8aacff0 | 021, `make signoff` and `make power-ss-eco` | SIGNOFF PASS on release 1.0 and on its trunk landing ECO (frozen and goals among the ECO's checks); every own check on the ECO's layout, conformance rules 1 to 3 included; `make handoff` from the ECO's database and its abstract check | one surviving mutant of 30 |
| 1.2 | 8140865 | 026, `make signoff`; 025, `make power-tt-1g` | SIGNOFF PASS on release 1.0, on its ECO (release 1.1, unchanged) and on the 1 GHz grade, each with the record check; every own check on release 1.1's layout; on the 1 GHz layout every own check but conformance rule 2; `make handoff` for both grades with each abstract check, each grade's minimum period and the comparison of the abstracts, which are equal | conformance rule 2 on the 1 GHz layout, 5 shapes (0.496 um) on one trunk net; one surviving mutant of 30 on both grades |
| 1.2.1 | 36cf881 | 031, `make signoff` with `--record` | SIGNOFF PASS on releases 1.0, 1.1, 1.2 (unchanged, byte for byte) and on the trunk bridge ECO of the 1 GHz grade; the record check renewed the file, with the earlier rows unchanged; every own check on releases 1.1 and 1.2.1, conformance rule 2 included; `make handoff` with the corrected abstract, the openings check and the chip-level routing trial | one surviving mutant of 30 on both grades |
| 1.3 | 70f90ff | 032, `make signoff`; `make power-tt-compact` | SIGNOFF PASS on releases 1.0 to 1.2.1 (unchanged, byte for byte) and on the short strip, each with the record check; every own check on releases 1.1 and 1.2.1; on the short strip every own check but conformance rule 2, and its floorplan check; `make handoff` with the short strip's own abstract, its openings, abstract and minimum-period checks and the routing trial | conformance rule 2 on the short strip, 8 shapes on 2 trunk nets; one surviving mutant of 30 on every layout |
| 1.3.1 | 4b4b372 | 033, the ECO and `signoff run --record` on `btbpf_compact_eco`; 034, `make signoff` | SIGNOFF PASS on releases 1.0 to 1.3 (unchanged, byte for byte) and on the short strip's trunk redraw ECO, each with the record check; every own check on releases 1.1, 1.2.1 and 1.3.1, conformance rules 1 to 3 included; `make handoff` with the short strip's abstract equal to release 1.3's, its minimum period at 1.111 ns and the routing trial | one surviving mutant of 30 on every layout |
| 1.4 | a3c266a | 035, `make signoff`, then `make handoff-bad compare-layouts-bad` | SIGNOFF PASS on the six layouts of releases 1.0 to 1.3.1, each with the record check; the nine DEFs equal run 034's byte for byte and the nine GDS by digest; every own check on releases 1.1, 1.2.1 and 1.3.1; `make handoff` with views of mode shift at SS and FF, the comparison of both modes within 5 ps, TT reports, the orientation table of both abstracts and the routing trial's on-track item; every new check fails on its bad inputs | one surviving mutant of 30 on every layout; orientation R0 only |
| 1.5 | 19d3d36 | 036, first build; 037, `make signoff --record` from an empty build, `btbpf_compact` run again | SIGNOFF PASS on all six layouts (btbpf_compact in a rerun after its configuration named a layout no longer built); the six mends with their tests; every own check on the three released layouts but rule 2 at 900 MHz and 1 GHz; the nine layouts equal run 036's; `make handoff` with equal abstracts, views within 5 ps and the routing trial | conformance rule 2 at 900 MHz (10 shapes) and 1 GHz (4 shapes); 3 surviving mutants of 30 and 4 of 20; the region check's residual with more than eight region changes |
| 1.6 | e2b28c0 | 038, first build; 039 and 040, `make signoff --record` in two parts; 041, `make signoff --record` whole from an empty build, power-only runs; 042, mutant check of the testbench of 7d92095 | SIGNOFF PASS on all six configurations; the three mends with their tests; rules 1 to 3 on all three released layouts; the nine layouts equal run 038's; `make handoff` with equal abstracts, views within 5 ps and the routing trial | the own cell-count check on all three layouts; 1 surviving mutant of 30 and 1 of 20 (run 042) |

No tag is held in the repository. The figures of the Targets table come from runs 038,
041 and 042 (`runs/038_release_1_6_layouts.rst`, `runs/041_release_1_6_signoff.rst`,
`runs/042_mutant_tests.rst`). Releases 1.0 to 1.5
are rebuilt from their own commits.


## Use

The test command, which continuous integration runs, is:

    make ci

It runs, for the 900 MHz grade, synthesis and placement with their checks, the
equivalence check of the placed netlist, the four-state run, the early sign-off run on the
placed DEF and the sign-off command's lock, design, bench, coverage and mutant checks. For
the 1 GHz grade it runs synthesis, placement with the floorplan check, the early sign-off
run and the equivalence check, and the sign-off command's lock, design and bench checks at
1.0 ns. For the short strip it runs synthesis, placement, the floorplan check against the
derivative's own targets, the early sign-off run and the equivalence check. Routing, the
ECOs, the hand-off views and the sign-off of the layouts are left to `make signoff`.
In run 041 the build of every layout and the hand-off took about 60 minutes on 8 threads,
and each sign-off configuration about 27 minutes, with other runs sharing the cores. CI
took 36 minutes in a clean clone with an empty environment at commit c84c53d, with the
testbench of run 042; its mutant check left the same two survivors as run 042, and the
bench passed at 1.0 ns as well.

`make final` builds the 900 MHz grade's flow layout (`build/final/`), `make eco` its
landing ECO (`build/eco/`) and `make trunk-redraw` its redraw ECO in two passes, the
released layout (`build/trunk_redraw/`); `GRADE=1g` and `GRADE=compact` build the 1 GHz
grade and the short strip the same way in `build/1g/` and `build/compact/`. `make
trunk-moves` writes the redraw ECO's change list of the grade from its query on the landing
ECO's database, `make trunk-moves-again` the second pass's from the first pass's database,
and `trunk-moves-bad` shows the ECO stopping on change lists that the query does not give.
`make trunk-eco` still builds the bridge ECO on the landing ECO, which release 1.5 does not
use. `make handoff` writes the hand-off views of every grade from its released layout
(GDS, LEF, Liberty of mode func and SPEF for each corner, Liberty of mode shift at SS and
FF, netlist, SDC for each mode) with the integration timing reports at SS, TT and FF,
compares the views of both modes with the flat database (failing above 5 ps), checks each
abstract and each grade's minimum period at SS (and gives it at TT), writes each
abstract's orientation table (`make orientation`), compares the two long-strip abstracts,
which must be equal, compares the short strip's abstract with one written from its landing
ECO's database (`make GRADE=compact compare-start-abstract`), which must be equal too, and
runs the chip-level routing trial (`make pin-access`) on the shared abstract and on the
short strip's own. `make handoff-bad` shows every one of those checks failing on bad
inputs (`check-abstract-bad`, `check-min-period-bad`, `check-compare-bad`,
`check-views-bad`, `pin-access-bad` and `orientation-bad`). The abstract generation also
checks that no metal of the routed block lies in the abstract's openings (`make
check-openings`, and `check-openings-bad` on bad inputs). `make signoff` rebuilds
everything from the RTL, runs the sign-off command on the 900 MHz flow layout
(`signoff/btbpf.toml`), on the landing ECOs of the 1 GHz grade and the short strip
(`signoff/btbpf_1g.toml`, `signoff/btbpf_compact.toml`) and on each grade's released
layout against its flow layout (`signoff/btbpf_eco.toml`,
`signoff/btbpf_1g_eco.toml`, `signoff/btbpf_compact_eco.toml`), runs the own checks on the
three released layouts, which include `make engine-proof` (the engine's range, hold and
cut, by induction) on the 900 MHz grade, and ends by comparing the nine DEFs and GDS with
run 038's digests in `runs/038_layout_digests.txt` (`make compare-layouts`, and
`compare-layouts-bad` on altered copies); `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`. `make power-ss-eco` (`make power-ss` for the flow layout) repeats the
900 MHz sign-off's power and static drop checks at SS, and `make power-tt-1g` and `make
GRADE=compact power-tt-compact` repeat the 1 GHz grade's and the short strip's at TT on
their released layouts. `make pin-placement` writes the long strip's pin placement
(`flow/pins_1g.tcl`) and `make GRADE=compact pin-placement-compact` the short strip's
(`flow/pins_compact.tcl`), both from the 900 MHz placed DEF. `make GRADE=compact
region-density` reports cell density and router overflow by channel, middle and band.
`make picture`, `make GRADE=1g picture` and `make GRADE=compact picture` redraw the layout
pictures from each grade's released DEF. `build/` should be a link to a folder outside the
work tree.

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
