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
outline, pins and abstract of its own. Release 1.7 mends a defect of the duplicate
filter in the RTL and lays all three grades out again from it, with fewer buffers, so that
every final layout holds fewer than 60,000 standard cells.

![Routed btbpf at 900 MHz, release 1.7, after the landing ECO and both redraw passes, run 043 (make picture)](doc/images/btbpf_routed.png)

![Routed btbpf at 1 GHz, release 1.7, after the landing ECO and both redraw passes, run 043 (make GRADE=1g picture)](doc/images/btbpf_1g_routed.png)

![Routed short strip, release 1.7, after the landing ECO and both redraw passes, run 043 (make GRADE=compact picture)](doc/images/btbpf_compact_routed.png)

**Release 1.7 is not signed off as a whole. Conformance rule 2 fails on the 1 GHz and
short-strip layouts, so those two grades are not signed off, while the 900 MHz grade passes
every sign-off configuration and every own check.** Its RTL mends the
duplicate compare listed under Status, and the final layouts of all three grades hold
fewer than 60,000 standard cells. `make signoff SIGNOFF_FLAGS=--record` (run 044) rebuilt
every layout and hand-off view from an empty build folder at commit e858b35, in one
piece, and the sign-off command gave SIGNOFF PASS on all six configurations. Its nine
layouts equal run 043's by digest. Every own check passes on the 900 MHz released layout.
On the 1 GHz and short-strip layouts every own check passes but conformance rule 2, which
finds 2 and 6 trunk shapes below M6, so `make signoff` ended with an error (exit status
2). The block is supported in orientation R0 only. The instance, its pins, power and
clocks are described for chip integration in [doc/integration.rst](doc/integration.rst),
section 8 for the 1 GHz grade and section 9 for the derivative, with the figures of run
044.

## Targets and results

Each figure names the run that measured it (see `runs/`), on release 1.7's released
layouts (each grade's redraw ECO) unless the row says otherwise. Run 043 is the first build
of release 1.7's layouts, and run 044 is `make signoff` from an empty build folder at commit
e858b35, whose nine layouts equal run 043's. Figures that rest on the typical-only SRAM views
(slack through a macro, macro power and IR drop) are estimates.

| Target | 900 MHz | 1 GHz | Short strip, 900 MHz | Run |
|---|---|---|---|---|
| Commits recorded per cycle, at least 2.0 | 2.000 | 2.000 | 2.000 | sign-off bench, 044 |
| Fills issued per cycle, at least 2.0 | 2.000 | 2.000 | 2.000 | sign-off bench, 044 |
| Fills per cycle with one record in sixteen a duplicate | 2.000 | 2.000 | 2.000 | sign-off bench (`duplicate_rate`), 044 |
| Miss to first fill, at most 10 cycles | 9 | 9 | 9 | sign-off bench, 044 |
| Setup at SS 0.63 V 100 C, 5% OCV, slack at least 0 | +30.3 ps at 1.111 ns | +35.1 ps at 1.000 ns | +38.5 ps at 1.111 ns | sign-off slack, 044 |
| Hold at FF (and SS), slack at least 0 | +11.5 ps (FF), +11.1 ps (SS) | +16.7 ps (FF), +38.3 ps (SS) | +12.2 ps (FF), +40.0 ps (SS) | sign-off slack, 044 |
| Minimum period of the slow hand-off view, at most the period | 1,092.4 ps | 978.4 ps | 1,087.9 ps | make handoff, 044 |
| Minimum period of the typical hand-off view | 770.0 ps | 707.6 ps | 779.1 ps | make handoff, 044 |
| Clock skew within clk, at most 80 ps | 54.0 ps (SS), 31.1 ps (FF) | 48.2 ps (SS), 30.6 ps (FF) | 63.5 ps (SS), 37.5 ps (FF) | own check, 044 |
| SLVT share, at most 28% | 5.7% | 12.1% | 7.7% | own check, 044 |
| Static IR drop at the sign-off power corner (TT at 900 MHz, SS for the others), at most 3% (900 MHz) or 2.0% (1 GHz, short strip) | 1.62% (11.33 mV), estimate | 1.57% (9.87 mV), estimate | 1.43% (9.01 mV, VSS at SS), estimate | sign-off ir, 044 |
| Placed standard cells, about 50,000 (own check band 40,000 to 60,000) | 52,473 | 52,572 | 51,996 | own check, 044 |
| Final standard cells (own check band 40,000 to 60,000) | 58,289 | 59,995 | 58,794 | own check, 044 |
| Logic cells counted by the sign-off size check | 49,401 | 49,401 | 49,401 | sign-off size, 044 |
| Die area, at most 40,761 um2 (33,200 um2 for the short strip) | 40,760.7 um2 | 40,760.7 um2 | 33,153.8 um2 | sign-off goals, 044 |
| DRC, LVS, router markers, none | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | sign-off drc, lvs and routing, 044 |
| Line and branch coverage, at least 90% | 98.9%, 99.2% | 98.9%, 99.2% | 98.9%, 99.2% | sign-off coverage, 044 |
| Mutants caught, 26 of 30 and 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off mutants, 044 |
| No shape in a reserved M7 group | 0 | 0 | 0 | conformance rule 1, 044 |
| Clock trunks on M6 and M7, all trunk wire | 0 shapes off M6 and M7 on 183 trunk nets | 2 shapes off M6 and M7 on 1 of 295 trunk nets (FAIL) | 6 shapes off M6 and M7 on 1 of 186 trunk nets (FAIL) | conformance rule 2, 044 |
| Padding of 4-input cells, every listed cell | 22045 listed instances, 0 sides short of padding | 21994 listed instances, 0 sides short of padding | 22041 listed instances, 0 sides short of padding | conformance rule 3, 044 |
| Abstract equal to the other grade's | | equal to the 900 MHz grade's (529 pins, 566 pin shapes, 607 obstructions) | own abstract (529 pins, 559 pin shapes, 594 obstructions), equal to its landing ECO's | make handoff, 044 |
| Chip-level routing to every pin and reserved M7 track, no violation | 2,063 nets routed, 0 violations, 1,536 of 1,536 crossing nets on their track (shared abstract) | same abstract | 1,775 nets routed, 0 violations, 1,248 of 1,248 crossing nets on their track | make pin-access, 044 |
| Pins and reserved tracks on the chip's tracks, R0 (orientation supported: R0 only) | 2,063 of 2,063 (shared abstract) | same abstract | 1,775 of 1,775 | make orientation, 044 |
| Liberty views against the flat database, func and shift at SS and FF, within 5 ps | 1.8 ps at most | 4.2 ps at most | 2.9 ps at most | make handoff, 044 |
| DEFs and GDS equal to run 043's (DEF byte for byte, GDS by digest) | 3 of 3 layouts (flow, landing ECO, redraw ECO) | 3 of 3 layouts | 3 of 3 layouts | make compare-layouts, 044 |
| Released layout against the flow layout: cells added, removed, resized, moved; nets routed again | 0, 0, 0, 0; 541 nets routed again | 0, 0, 0, 0; 724 nets routed again | 0, 0, 0, 0; 498 nets routed again | sign-off frozen, 044 |

The sign-off reports' last lines for run 044 read:

    SIGNOFF PASS btbpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btbpf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btbpf_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btbpf_1g_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btbpf_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btbpf_compact_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

## Status

Closed: specification and interface documents, RTL at eight engines with the mends of
release 1.7, reference model and testbench (eleven runs), an induction proof of the engine's
range, hold and cut, constraints of the func and shift modes, the rule script, synthesis,
scan insertion (16 chains), floorplan, power grid, placement, clock trees, routing, GDS,
the landing and redraw ECOs on the clock trunks (rule 2 still missed at 1 GHz and on
the short strip), the hand-off views with their
integration timing reports, abstract checks, routing trial and orientation table, the
integration notes, the outline goals, and the sign-off configurations of the three
layouts: 900 MHz, 1 GHz with its own constraints, design file and grid, and the short
strip with its own outline, pins, grid and abstract.

**Release 1.7.** In release 1.6 a record on a lower read channel counted as entering
even when its engine's start check failed in the same cycle, so a copy of the same address
on a higher channel was dropped against a record that its engine then discarded, and that
address was never filled. Such a record no longer counts as entering (commit 2ca0683). The
case `hazard_failed_check_copy`, within `+test=hazards`, starts a stale stream whose check
and first record return together with another stream's copy of that record, 12 to 18
cycles after the other stream's miss. It fails on release 1.6's RTL at 15 cycles and
passes on release 1.7's. The specification (sections 2.3, 2.5 and 10), the interface
specification (section 5), the integration notes and the review table (R57 and R58)
describe the mended behaviour.

Release 1.6's final layouts held 60,494 to 61,323 standard cells, above the own check's
band of 40,000 to 60,000. The timing-driven placement now keeps none of its buffering,
which had added about 6,600 buffers, and the hold repair after the tree may use the HB
delay cells, which the platform's dont-use list bars; at 1 GHz the hold repair after
global routing may use them too. Each grade was laid out again (run 043): the flow, the
landing ECO and the redraw ECO in two passes. The final layouts hold 58,289, 59,995 and
58,794 standard cells. Conformance rule 2 (clock trunks on M6 and M7) is met at 900 MHz
but missed at 1 GHz and on the short strip (run 043, cause under Open).

Earlier releases (table below) are rebuilt from their own commits; `make signoff` at the
present sources builds release 1.7 only. Release 1.0 to 1.6 each added one step: the trunk
landing ECO (1.1, run 021), the 1 GHz grade (1.2, runs 022 to 026) and its bridge ECO
(1.2.1, runs 027 and 031), the corrected abstract and routing trial (run 031), the short
strip (1.3, runs 028 to 032) and its redraw ECO (1.3.1, runs 033 and 034), the shift
views, typical corner and orientation table of the hand-off (1.4, run 035), six mends
of the streams and the APB crossing (1.5, runs 036 and 037), and three mends of the streams
and the duplicate filter with rule 2 met on every grade (1.6, runs 038 to 042).

Open:

- Conformance rule 2 fails on the 1 GHz and short-strip released layouts (run 043): 2
  shapes on M5 on 1 of 295 trunk nets at 1 GHz and 6 shapes on M4 and M5 on 1 of 186 trunk
  nets on the short strip. At 1 GHz the input pin of the clock gate
  `u_index.gen_plru_group[13].u_gate` has no clean landing stack, because its own output
  net takes a third of the stacks; the redraw ECO's first pass mirrors the gate, the second
  mirrors it back, and its search found no spot in fill within 40 sites and 2 rows. On the
  short strip the four loads of `clknet_2_2__f_clk` stand in a patch where the router
  reports more nets than tracks, and the redrawn net is faulted and routed again by the
  router. Those two grades are therefore not signed off in release 1.7.
- The 1 GHz final layout holds 59,995 standard cells, 5 under the top of the own check's
  band. Most hold buffers serve scan inputs: 3,085 of the 4,173 hold buffers of the 1 GHz
  layout drive an SI pin, because the chains are stitched by location and often step
  between registers of different clock branches.
- One of the 30 mutants over all modules and one of the 20 control mutants survive the
  testbench in every configuration of run 044: engine 3's hold compare after a grant stuck at 1,
  and the exemption of the check read from engine 6's hold. Each keeps an engine held for
  longer, so it changes when fills come out but not which, and the specification gives no
  cycle timing for a held stream. No test was written for them.
- Hold is +11.5 ps at FF and +11.1 ps at SS on the 900 MHz released layout in sign-off
  (run 044). Hold in a flat chip run may be a few picoseconds worse than the block's own.
- The 1 GHz views differ from the flat database by up to 4.2 ps, against the 5 ps bar
  (run 044).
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
  the cell leaves, has not run on any layout; only the mirror in place has. The bridge ECO
  (`eco/trunk_bridge.tcl`) is not used since release 1.5 and is kept outside the build of
  the release; it runs as release 1.2.1 used it at commit 36cf881. It counts each
  unjoined shape of a pin as a wire part of its own. Release 1.6's redraw change lists
  are those of commit e2b28c0, at which its layouts rebuild.
- The landing ECO's last round and each redraw pass hold their redrawn trunk nets while
  the moved nets route. The router does not re-check held landings, so their rules rest
  on the sign-off command's routing, DRC and LVS checks.

**RTL changes.** The RTL changed for release 1.7 at commit 2ca0683 (the duplicate compare). From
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
  directed tests. The case of a copy dropped against a record whose check fails meets
  the defect at one offset of the second miss (15 cycles), and sweeps 12 to 18 cycles
  around it. It cannot see whether the two returns meet in one cycle, so a pipeline
  change that moved that cycle by more than three would leave it passing on faulty RTL.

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
| 1.7 | e858b35 | 043, first build; 044, `make signoff --record` whole from an empty build, power-only runs | SIGNOFF PASS on all six configurations; the mend of the duplicate compare with its test; every own check on the 900 MHz released layout; the cell counts of all three; the nine layouts equal run 043's; `make handoff` with equal abstracts, views within 5 ps and the routing trial | conformance rule 2 on the 1 GHz and short-strip layouts, which are therefore not signed off; 1 surviving mutant of 30 and 1 of 20 |

No tag is held in the repository. The figures of the Targets table come from runs 043
and 044 (`runs/043_release_1_7_layouts.rst`, `runs/044_release_1_7_signoff.rst`). Releases 1.0 to 1.6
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
In run 044 the build of every layout and the hand-off took about 60 minutes on 8 threads,
and each sign-off configuration about 27 minutes, with other runs sharing the cores. CI
took about 35 minutes in a clean clone with an empty environment at commit e858b35, while
run 044 shared the cores; its mutant check left the same two survivors as run 044, and the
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
run 043's digests in `runs/043_layout_digests.txt` (`make compare-layouts`, and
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
