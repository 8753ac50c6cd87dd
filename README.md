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
outline, pins and abstract of its own. Release 1.5 mends six defects of the streams and of
the APB crossing in the RTL and lays all three out again from it.

![Routed btbpf at 900 MHz, release 1.5, after the landing and redraw ECOs, run 036 (make picture)](doc/images/btbpf_routed.png)

![Routed btbpf at 1 GHz, release 1.5, after the landing and redraw ECOs, run 036 (make GRADE=1g picture)](doc/images/btbpf_1g_routed.png)

![Routed short strip, release 1.5, after the landing and redraw ECOs, run 036 (make GRADE=compact picture)](doc/images/btbpf_compact_routed.png)

**Release 1.5 is signed off by the sign-off command on all six layouts; conformance rule 2
(clock trunks on M6 and M7) is met on the short strip and not met at 900 MHz (10 shapes) and 1 GHz (4 shapes), so those two grades are not fully closed.** `make signoff` builds, for each grade, the
flow layout, the landing ECO and the redraw ECO, which is the released layout, from an
empty build folder. In run 037 (started at commit e931480, with the sign-off phase at
a0b4214, which changes only the testbench) the sign-off command gave SIGNOFF PASS with
`--record` on five layouts; `btbpf_compact` failed because its configuration still named
the bridge ECO, which is no longer built, and passed when run again (also with `--record`)
at commit 19d3d36, which names the landing ECO. The hand-off wrote the views of both modes
with every check, and the nine layouts equal run 036's. `make signoff` therefore ended
with an error, from rule 2 and from that configuration. Every other own check passed on the three released layouts: rules 1 and 3, clock skew, the SLVT share, the cell count, scan shift, the four-state runs, the engine proof and the short strip's floorplan check. No item is open in `signoff/pending`
or `tb/pending`. The block is supported in orientation R0 only. The instance, its pins,
power and clocks are described for chip integration in
[doc/integration.rst](doc/integration.rst), section 8 for the 1 GHz grade and section 9
for the derivative; their figures are those of releases 1.1, 1.2.1 and 1.3.1.

## Targets and results

Each figure names the run that measured it (see `runs/`), on release 1.5's released
layouts (each grade's redraw ECO) unless the row says otherwise. Run 037 is release 1.5's
`make signoff` from an empty build folder; its nine layouts equal those of run 036, the
first build of the same sources. Figures that rest on the typical-only SRAM views (slack
through a macro, macro power and IR drop) are estimates.

| Target | 900 MHz | 1 GHz | Short strip, 900 MHz | Run |
|---|---|---|---|---|
| Commits recorded per cycle, at least 2.0 | 2.000 | 2.000 | 2.000 | sign-off bench, 037 |
| Fills issued per cycle, at least 2.0 | 2.000 | 2.000 | 2.000 | sign-off bench, 037 |
| Miss to first fill, at most 10 cycles | 9 | 9 | 9 | sign-off bench, 037 |
| Setup at SS 0.63 V 100 C, 5% OCV, slack at least 0 | +35.7 ps at 1.111 ns | +43.1 ps at 1.000 ns | +30.3 ps at 1.111 ns | sign-off slack, 037 |
| Hold at FF (and SS), slack at least 0 | +11.3 ps (FF), +43.7 ps (SS) | +16.2 ps (FF), +35.4 ps (SS) | +15.9 ps (FF), +34.5 ps (SS) | sign-off slack, 037 |
| Minimum period of the slow hand-off view, at most the period | 1,084.2 ps | 965.3 ps | 1,089.3 ps | make handoff, 037 |
| Minimum period of the typical hand-off view | 773.7 ps | 705.2 ps | 771.9 ps | make handoff, 037 |
| Clock skew within clk, at most 80 ps | 43.2 ps (SS), 26.3 ps (FF) | 41.1 ps (SS), 25.6 ps (FF) | 47.5 ps (SS), 29.9 ps (FF) | own check, 037 |
| SLVT share, at most 28% | 5.7% | 5.6% | 3.3% | own check, 037 |
| Static IR drop at SS, at most 3% (900 MHz) or 2.0% (1 GHz, short strip) | 1.62% (11.32 mV), estimate | 1.57% (9.87 mV), estimate | 1.43% (9.02 mV), estimate | sign-off ir, 037 |
| Placed standard cells, about 50,000 | 57,559 | 57,384 | 58,383 | own check, 037 |
| Die area, at most 40,761 um2 (33,200 um2 for the short strip) | 40,760.7 um2 | 40,760.7 um2 | 33,153.8 um2 | sign-off goals, 037 |
| Signal layers, M1 to M7 | M2 to M7 used | M2 to M7 used | M2 to M7 used | sign-off routing, 037 |
| DRC, LVS, router markers, none | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | sign-off drc, lvs and routing, 037 |
| Line and branch coverage, at least 90% | 98.9%, 99.2% | 98.9%, 99.2% | 98.9%, 99.2% | sign-off coverage, 037 |
| Mutants caught, 26 of 30 and 14 of 20 | 27 of 30, 16 of 20 | 27 of 30, 16 of 20 | 27 of 30, 16 of 20 | sign-off mutants, 037 |
| No shape in a reserved M7 group | 0 | 0 | 0 | conformance rule 1, 037 |
| Clock trunks on M6 and M7, all trunk wire | 10 shapes off M6 and M7 on 172 trunk nets (FAIL) | 4 shapes off M6 and M7 on 165 trunk nets (FAIL) | 0 shapes off M6 and M7 on 177 trunk nets | conformance rule 2, 037 |
| Padding of 4-input cells, every listed cell | 21085 listed instances, 0 sides short of padding | 21270 listed instances, 0 sides short of padding | 21178 listed instances, 0 sides short of padding | conformance rule 3, 037 |
| Scan shift, every chain | PASS, 16 chains, 2572 bits compared | PASS, 16 chains, 2572 bits compared | PASS, 16 chains, 2572 bits compared | own check, 037 |
| No control output unknown after reset | none, RTL and final netlist | none, final netlist | none, final netlist | own check, 037 |
| Abstract equal to the other grade's | | equal to the 900 MHz grade's (529 pins, 566 pin shapes, 607 obstructions) | own abstract (529 pins, 559 pin shapes, 594 obstructions), equal to its landing ECO's | make handoff, 037 |
| Chip-level routing to every pin and reserved M7 track, no violation | 2,063 nets routed, 0 violations, 1,536 of 1,536 crossing nets on their track (shared abstract) | same abstract | 1,775 nets routed, 0 violations, 1,248 of 1,248 crossing nets on their track | make pin-access, 037 |
| Pins and reserved tracks on the chip's tracks, R0 (orientation supported: R0 only) | 2,063 of 2,063 (shared abstract) | same abstract | 1,775 of 1,775 | make orientation, 037 |
| Liberty views against the flat database, func and shift at SS and FF, within 5 ps | 4.7 ps at most | 1.9 ps at most | 4.2 ps at most | make handoff, 037 |
| DEFs and GDS equal to run 036's (DEF byte for byte, GDS by digest) | 3 of 3 layouts (flow, landing ECO, redraw ECO) | 3 of 3 layouts (flow, landing ECO, redraw ECO) | 3 of 3 layouts (flow, landing ECO, redraw ECO) | make compare-layouts, 037 |
| Released layout against the flow layout: cells added, removed, resized, moved; nets routed again | 0, 0, 0, 0; 409 nets routed again | 0, 0, 0, 0; 407 nets routed again | 0, 0, 0, 0; 476 nets routed again | sign-off frozen, 037 |
| Floorplan targets of each outline (aspect, utilization, middle, channels) | pass (4.00, 53.4%, 160.3 um, 16.2 um) | pass (4.00, 53.5%) | pass (3.24, 65.8%, 121.8 um, 8.64 and 10.8 um) | floorplan check, CI at a0b4214 |

The sign-off reports' last lines for run 037 read:

    SIGNOFF PASS btbpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btbpf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btbpf_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btbpf_1g_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL btbpf_compact (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals; not applicable: frozen, rebuilt, levels, faults, record   (run 037, configuration faulty)
    SIGNOFF PASS btbpf_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record   (rerun after commit 19d3d36)
    SIGNOFF PASS btbpf_compact_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The checks that the sign-off command reports as not applicable give these reasons in
run 037's reports, on every layout where they appear:

| Check | Layouts | Reason printed |
|---|---|---|
| frozen | `btbpf`, `btbpf_1g`, `btbpf_compact` | the configuration freezes nothing |
| antenna | all six | the kit has no antenna rules |
| rebuilt | all six | no [[rebuilt]] view is listed |
| levels | all six | no macro is a hardened block with a gds and no netlist |
| faults | all six | no [[fault]] is listed for this run |
| record | all six | `--record` renewed the record |

## Status

Closed: specification and interface documents, RTL at eight engines with the mends of
release 1.5, reference model and testbench (ten runs), an induction proof of the engine's
range, hold and cut, constraints of the func and shift modes, the rule script, synthesis,
scan insertion (16 chains), floorplan, power grid, placement, clock trees, routing, GDS,
the landing and redraw ECOs on the clock trunks, the hand-off views with their
integration timing reports, abstract checks, routing trial and orientation table, the
integration notes, the outline goals, and the sign-off configurations of the three
layouts: 900 MHz, 1 GHz with its own constraints, design file and grid, and the short
strip with its own outline, pins, grid and abstract.

**Release 1.5.** The RTL of release 1.4 had six defects, each now mended and each with a
test at the ports that fails on release 1.4's RTL:

- A control transfer in flight at a core reset was taken again at the first edge after
  it, so the ports opened on a copy from before the reset and appended commits written
  off during the sweep. The acknowledges now follow their requests and have no reset,
  and the core takes control only while it is neither in reset nor sweeping
  (`+test=crossings`).
- STATUS could read CORE_RESET 1 with CTRL_BUSY 0. CTRL_BUSY now includes the core reset.
- A core reset cleared the counter snapshot while the APB side could be sampling it. The
  snapshot now has no reset and loads only on a new request; an assertion in `btbpf_apb`
  checks that its clock stays shut while the acknowledge is out, under core resets at 24
  phases of counter reads.
- A stale index hit ahead in a running stream cut that stream at once, and when its own
  start check failed the running stream's tail was never filled. The running engine now
  holds at the hit while the new stream's check is outstanding, and only a passed check
  cuts it (`+test=hazards`).
- A record dropped as a duplicate of a copy in another window was never filled when that
  copy's engine was replaced. A record is now dropped only against copies that will
  certainly be sent (the filter and the lanes), and a second copy in a window is dropped
  as it leaves its lane's issue register, so no dropped record is lost. The reference
  model no longer accepts a skipped entry.
- The start check of a record compared bits 41:2 only, so a stale pointer whose slot held
  a record of another 4 TB region with the same bits passed and its stream filled
  addresses of no committed branch. A new unit, `btbpf_region_log`, keeps the last eight
  region changes, and the check compares the record's region wherever the log knows it.

`make engine-proof` proves, by induction, that a held engine never passes or is granted
the hold point and that its range invariants hold under cuts at held points. The
specification (sections 2.1 to 2.5, 3.1 and 4), the interface specification, the
integration notes and the review table (R47 to R52) describe the mended behaviour.

Each grade was laid out again from the new RTL (run 036). The trunk ECOs, which had been
fitted to the earlier layouts one by one, met new faults, and now run as one chain on
every grade: the flow, the landing ECO (which routes once more with nothing held where its
held routing leaves faults) and the redraw ECO (which looks farther for the net's wire
and leaves a net as drawn where a pin has no landing, since it has no step to move a
cell). The bridge ECO is no longer part of the chain. The 900 MHz grade now places its
pins from release 1.1's pin file, as the 1 GHz grade does, so the two abstracts stay equal
to each other and to release 1.1's.

In run 037 the sign-off command passed all six layouts: setup at SS +35.7 ps at 900 MHz, +43.1 ps at 1 GHz and +30.3 ps on the short strip, hold at
FF +11.3, +16.2 and +15.9 ps, no router, DRC or LVS fault, coverage of 98.9% of lines and 99.2% of
branches, 27 of 30 and 16 of 20 mutants caught. The released layouts differ from the flow
layouts in wires only: no cell is added, removed, resized or moved, and 409, 407 and 476 nets are
routed again. Conformance rule 2 passes on the short strip (0 shapes on 177 trunk nets) and fails at 900 MHz (10 shapes on 172 trunk nets, 7 of them on the net that the redraw ECO leaves as drawn) and at 1 GHz (4 shapes, all on `clknet_0_pclk`); every other own check passes.

Earlier releases (table below) are rebuilt from their own commits; `make signoff` at the
present sources builds release 1.5 only. Release 1.0 to 1.4 each added one step: the trunk
landing ECO (1.1, run 021), the 1 GHz grade (1.2, runs 022 to 026) and its bridge ECO
(1.2.1, runs 027 and 031), the corrected abstract and routing trial (run 031), the short
strip (1.3, runs 028 to 032) and its redraw ECO (1.3.1, runs 033 and 034), and the shift
views, typical corner and orientation table of the hand-off (1.4, run 035).

Open:

- Conformance rule 2 is not met on every released layout: 900 MHz: 10 shapes on 172 trunk nets; 1 GHz: 4 shapes on 165 trunk nets; short strip: 0 shapes. The landing ECO
  leaves a few pins whose trunk wire runs below M6, and the redraw ECO, which takes them
  up, finds no landing clear of the router's check for some of them within the attempts
  it makes, or none at all for one pin at 900 MHz (`clkbuf_leaf_14_clk`, whose net
  `clknet_3_8__f_clk` it leaves as drawn, since it has no step to move a cell). A second
  redraw pass took an earlier 900 MHz build from 11 to 8 shapes and was not adopted
  (run 036). Closing the rule needs a cell-move step in the redraw ECO or a clock stage
  that keeps trunk pins clear of each other, neither of which was built.
- Three of the 30 mutants over all modules survive, all in the new logic: bit 1 of the
  cut point of engine 6's row stuck at 0, engine 3's hold compare after a grant stuck at
  1, and bit 5 of the region pushed out of a full region log stuck at 0. Four of the 20
  control mutants survive: the clear condition of the hold matrix stuck at 0 and inverted,
  the exemption of the check read from the hold, and the withdrawal of a request by a cut
  in the cycle of its grant. By reading the RTL, the second and the last change only when
  an engine requests, not what it requests, so they show at no port of the bench as it
  stands; no test was written for the others (a passed cut of engine 6 at a pointer with
  bit 1 set, more than eight region changes before a check on the base region, and a
  hold that is never or always cleared while its check is outstanding).
- Hold at FF is +11.3 ps at 900 MHz, +16.2 ps at 1 GHz and +15.9 on the short strip ps in sign-off. Hold in a flat chip run may be a few
  picoseconds worse than the block's own.
- The 900 MHz views differ from the flat database by up to 4.7 ps, against the 5 ps bar.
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
- The bridge ECO (`eco/trunk_bridge.tcl`, not used by release 1.5) counts each unjoined
  shape of a pin as a wire part of its own, so it never holds a trunk net into a clock
  gate whose CLK pin has several shapes.
- The landing ECO's last round holds its redrawn trunk nets while the moved nets route,
  and routes once more with nothing held where that leaves router faults. The router
  does not re-check held landings, so their rules rest on the sign-off command's routing,
  DRC and LVS checks, which pass.
- The 1 GHz and short-strip power at TT comes from power-only configurations
  (`signoff/btbpf_1g_tt.toml`, `signoff/btbpf_compact_tt.toml`), because the locked
  limits fix the power corner at SS. They sign nothing off, and were not run for release
  1.5.
- The integration notes' figures (timing per port, power, drop, skew, view comparisons)
  come from releases 1.1, 1.2.1 and 1.3.1 and were not measured again for release 1.5;
  the table above and `make handoff` give release 1.5's.

**RTL changes.** The RTL changed for release 1.5 at commits 0293596 (the six mends) and
401ad89 (the region log's update as fixed multiplexers, after the RTL as Yosys reads it
lost region changes in the mutant runs). From here an RTL change needs a reason from a
report, a review finding or a failing test. The outline is a die of 397.278 by 102.600 um
(40,760.7 um2) with a core of 392.958 by 98.280 um (38,619.9 um2); the short strip's is
323.136 by 102.600 um (33,153.8 um2).

Two counter cases are defined behaviour, not errata. A lookup hit in flight when `ENABLE`
falls is counted in INDEX_HITS and starts nothing, as the interface specification defines
in section 3.3 and in its table of requests that meet (section 5), so INDEX_HITS equals
STREAMS_STARTED plus HITS_IN_STREAM only when the block is idle and `ENABLE` has held
since the last core reset. A record dropped in the cycle its own engine is started again
is counted in DUPLICATES, because it was dropped as it entered a window. Neither case is
exercised by the testbench.

Known weaknesses, as found by the testbench and by reading the RTL:

- A stale pointer whose check slot holds a record of another region with the same address
  bits 41:2 still passes when more than eight region changes have been appended after
  that record, because the region log no longer knows its region; failing such records
  instead would end most streams of code that calls between regions (specification,
  section 2.3). No test covers this case.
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
  cycle. A copy of an address that reaches a lane while another is still being sent costs
  that lane one slot; no test measures either effect on the fill rate beyond the workload
  run.
- The testbench checks the counter crossing also with the core clock at 6 and 17 ns, which
  is slower than either grade's core clock. It does not check `scan_out` (the scan shift
  bench does) or the exact UPDATES_DROPPED count of a burst. The counter snapshot's
  stability across a core reset cannot show at the ports of a zero-delay run, so its test
  is the assertion; the STATUS case shows in two of the four reset phases that the test
  drives; the release of a hold when the new stream's engine is replaced before its check
  returns is not tested; the random runs check fills against stream ranges only, and the
  exact order of fills only in the directed tests.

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

No tag is held in the repository. The figures of the Targets table come from run 037
(`runs/037_release_1_5.rst`), and the layouts' first build is run 036
(`runs/036_mended_rtl_layouts.rst`). Releases 1.0 to 1.4 are rebuilt from their own
commits.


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
`make signoff` took 204 minutes on 8 threads in run 037, with CI sharing the cores for its first 45 minutes. CI took 45 minutes in a clean clone with an empty environment at commit a0b4214 while the release run shared the cores.

`make final` builds the 900 MHz grade's flow layout (`build/final/`), `make eco` its
landing ECO (`build/eco/`) and `make trunk-redraw` its redraw ECO, the released layout
(`build/trunk_redraw/`); `GRADE=1g` and `GRADE=compact` build the 1 GHz grade and the short
strip the same way in `build/1g/` and `build/compact/`. `make trunk-moves` writes the
redraw ECO's change list of the grade from its query on the landing ECO's database, and
`trunk-moves-bad` shows the ECO stopping on change lists that the query does not give.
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
run 036's digests in `runs/036_layout_digests.txt` (`make compare-layouts`, and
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
