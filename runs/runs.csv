run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
001,907e9a9,detailed placement,+62.6,0,n/a,0.099,n/a,19854,45519,first synthesis and placement at eight engines; ideal clocks at the slow corner
002,before 9c40774,final (r0: flow as first written),+26.0,0,+18.5,41,0,20350,n/a,trunk wire off M6 and M7 487 um of 10237
003,before 9c40774,final (r1: per-net trunk layers),+31.1,0,+16.0,24,0,20352,n/a,trunk wire off M6 and M7 46 um of 10335
004,before 9c40774,final (r2: clock range M6 from the floorplan on),+26.2,0,+17.5,66,0,20412,50147,trunk wire off M6 and M7 46 um of 10952; IR drop 2.21%
005,95c9d8f,final (r3),+31.3,0,+15.3,48,0,20331,50164,sign-off slack SS setup +47.4 ps and FF hold +12.9 ps; conformance rule 2 open on 462 pin-entry jogs
006,95c9d8f,sign-off (whole run on 005),+47.4,0,+12.9,48,121,20179,50164,SIGNOFF FAIL: drc M6.W.2 121 grid pads; mutants 25 of 30 open
007,1e499c1,sign-off (whole run on r4),+34.1,0,+15.5,30,0,20189,50295,SIGNOFF OPEN: mutants only (bench of 1e499c1); IR drop 2.72%; conformance rule 2 130 pieces
008,6b7b093,sign-off (whole run on r4 with the sharper bench),+34.1,0,+15.5,30,0,20189,50295,SIGNOFF PASS; conformance rule 2 open at 130 pieces after a routing ECO left 125 to 159
009,9455c29,make signoff from an empty build,+34.1,0,+15.5,30,0,20189,50295,SIGNOFF PASS with record; own checks pass but conformance rule 2 (130 pieces)
010,c7e6794,sign-off (make signoff from an empty build),+27.9,0,+16.0,21,0,20354,51867,cut of a running stream by a hit ahead; SIGNOFF FAIL on record only (figures moved); conformance rule 2 131 pieces
011,309877e,sign-off (whole run with --record on the flow rerun from CTS),+28.8,0,+16.0,27,0,20351,51669,trunk cells mirrored and wired pins kept apart; SIGNOFF PASS; conformance rule 2 76 pieces (1.11 um); mutants 29 of 30 and 19 of 20
012,29ea28b,sign-off (whole run on the layout of 011 with the sharper bench),+28.8,0,+16.0,27,0,20351,51669,SIGNOFF PASS with record; mutants 29 of 30 (cut_last guard unreachable) and 20 of 20; conformance rule 2 76 pieces
013,be82293,make signoff from an empty build,+28.8,0,+16.0,27,0,20351,51669,SIGNOFF PASS with record; figures equal to 011 and 012; own checks pass but conformance rule 2 (76 pieces)
014,eedb468,hand-off views and integration reports on the layout of 013,+28.8,0,+16.0,27,0,20351,51669,abstract check passes; every port within budget; Liberty views within 4.1 ps of flat timing
015,8accde6,final (fifth trunk attempt; variants from CTS and global route),+74.9,0,+15.8,27,0,20369,51668,tall-pin tree buffers and root spacing on M6 and M7 only; conformance rule 2 53 pieces (0.587 um) from 76; sign-off slack run only
016,8f8cffa,make signoff from an empty build with --record,+74.9,0,+15.8,27,0,20369,51668,SIGNOFF PASS (record written); own checks pass but conformance rule 2 (53 pieces)
017,3ab420e,make signoff from an empty build and make power-ss,+75.1,0,+15.8,27,0,20369,51668,M9 straps at 20.48 um: drop 1.62% at TT and 2.00% at SS (was 2.72% and 3.35%); closed abstract; SIGNOFF PASS with record; own checks pass but conformance rule 2 (53 pieces)
018,74cc36c,make signoff from an empty build and make power-ss (release 1.0),+75.1,0,+15.8,27,0,20369,51668,SIGNOFF PASS with record; figures and DEF equal to 017; own checks pass but conformance rule 2 (53 pieces); release 1.0 is commit 74cc36c and no tag is held in the repository
019,9aa3f53,trunk landing ECO on the 1.0 database (make eco) and sign-off of frozen; routing; timing; drc; lvs,+75.0,0,+15.4,n/a,0,20369,51668,rule 2 counting patches: 256 shapes at 205 pins on 1.0 and 0 after five rounds; 590 nets with removed or drawn wire; no cell changed
020,91edab1,make signoff from an empty build with --record,+75.0,0,+15.4,n/a,0,20369,51668,SIGNOFF PASS on btbpf (28) and btbpf_eco (29) with the record written; every own check passes on the ECO's layout; conformance rule 2 clean
021,8aacff0,make signoff from an empty build and make power-ss-eco (release 1.1),+75.0,0,+15.4,n/a,0,20369,51668,SIGNOFF PASS on btbpf (29) and btbpf_eco (30) with the record check; every own check passes on the ECO's layout; layouts equal to 020
022,92b1499,1 GHz grade with the 1.1 settings: place to route and ECO (flow figures),+36.0,0,n/a,19,n/a,n/a,52022,placement -30.7 ps (flow); routed key paths all above +50 ps; SLVT 9.4%; ECO left 20 shapes at 3 pins and clock net _09786_ open; drop not measured
023,7d63f4f,index way straps and ECO bridges; whole sign-off run of btbpf_1g,+37.0,0,+8.5,n/a,0,20404,n/a,SIGNOFF FAIL on ir (VDD 2.08% at gen_bank[14]) and record (no row yet); ECO and conformance rules 1 to 3 clean; minimum period of the slow view 972.6 ps
024,aed1d0d,three grids for the east history banks (power and ir at SS only),n/a,n/a,n/a,n/a,n/a,n/a,n/a,VDD drop 12.8 mV (M5 over every SRAM); 12.0 mV (M8 2.0 um); 6.51 mV (M8 2.0 um and a VDD strap between pairs; kept)
025,1345c42,pins of release 1.1 and a shared abstract; signoff run --record on btbpf_1g,+38.1,0,+10.9,n/a,0,20372,52062,SIGNOFF PASS btbpf_1g 28 (record written); abstracts equal; minimum period 975.6 ps; drop 6.51/9.86 mV at SS; conformance rule 2 fails on 5 shapes (0.496 um)
026,8140865,make signoff from an empty build (release 1.2),+38.1,0,+10.9,n/a,0,20372,52062,SIGNOFF PASS on btbpf (29) btbpf_eco (30) and btbpf_1g (29) with the record check; every own check passes on the 1.1 layout and on the 1 GHz layout all but conformance rule 2 (5 shapes); 900 MHz DEFs equal to 021 and 1 GHz DEF equal to 025; abstracts equal; figures are the 1 GHz grade's
027,41f1efb,trunk bridge ECO on the 1.2 database (make GRADE=1g trunk-eco) and sign-off of frozen; timing; layout; decks,+38.1,0,+10.9,n/a,0,20372,52062,release 1.2.1: rule 2 from 5 shapes (0.496 um) to 0 by an M7 bridge; no cell changed; 3 nets routed again; every own check and make handoff pass; DEFs of 1.1 and 1.2 unchanged
028,6a1c11b,short strip: placement; global route; detailed route; both ECOs; sign-off timing; power and ir,+38.5,0,+11.6,0,7,n/a,n/a,die 33153.8 um2; utilization 63.9% placed; middle density 0.48; flow worst slack +14.0 ps at global route; drop 0.85%/1.43% at SS; minimum period 1093.4 ps; rule 2 fails (23 paths after both ECOs)
029,e30e660,chip-level routing trial of the abstract; rule widths and M7 setback; openings check,n/a,n/a,n/a,n/a,0,n/a,n/a,release 1.2 abstract fails the trial (3597 violations; 993 of 1536 crossing nets on track); corrected abstracts of both grades and the short strip pass (0 violations; every net routed; every crossing net on its track)
030,dae7ae7,short strip: trunk cells to nearby rows; stacked sibling buffers apart; faulted trunk nets routed anew in the bridge ECO; sign-off routing; drc; lvs; timing,+51.5,0,+14.3,0,0,n/a,n/a,rule 2 from 23 paths with 7 faults (028) to 8 shapes on 2 nets with no fault; minimum period 1071.7 ps; routing trial passes on the derivative's abstract
031,36cf881,make signoff --record from an empty build (release 1.2.1),+38.1,0,+10.9,0,0,20372,52062,SIGNOFF PASS on btbpf (28) btbpf_eco (29) btbpf_1g (28) and btbpf_1g_eco (29); record renewed with the three old rows unchanged; every own check passes on releases 1.1 and 1.2.1; DEFs of 1.0 to 1.2 equal to 026; routing trial passes; figures are the 1 GHz grade's
032,70f90ff,make signoff from an empty build (release 1.3),+51.5,0,+14.3,0,0,20448,52392,SIGNOFF PASS on btbpf (29) btbpf_eco (30) btbpf_1g (29) btbpf_1g_eco (30) and btbpf_compact (29) with the record check; every own check passes on 1.1 and 1.2.1 and all but rule 2 (8 shapes) on the short strip; DEFs of 1.0 to 1.2.1 equal to 031; figures are the short strip's
033,5c0abf6,short strip: trunk redraw ECO on release 1.3 (release 1.3.1); sign-off with --record on btbpf_compact_eco,+51.5,0,+14.3,0,0,20448,52392,rule 2 from 8 shapes on 2 nets to 0 with both nets held; 0 cells moved; 5 nets routed again; SIGNOFF PASS btbpf_compact_eco (29) and its rows recorded; abstract equal to release 1.3's; minimum period 1071.7 ps; routing trial passes
034,4b4b372,make signoff from an empty build (release 1.3.1),+51.5,0,+14.3,0,0,20448,52392,SIGNOFF PASS on btbpf (29) btbpf_eco (30) btbpf_1g (29) btbpf_1g_eco (30) btbpf_compact (29) and btbpf_compact_eco (30) with the record check; every own check passes on 1.1 and 1.2.1 and 1.3.1 with rules 1 to 3; DEFs of 1.0 to 1.3 equal to 032; short strip abstract equal to release 1.3's; figures are the short strip's
035,a3c266a,make signoff from an empty build (release 1.4),+51.5,0,+14.3,0,0,20448,52392,SIGNOFF PASS on btbpf (29) btbpf_eco (30) btbpf_1g (29) btbpf_1g_eco (30) btbpf_compact (29) and btbpf_compact_eco (30) with the record check; every own check passes on 1.1 and 1.2.1 and 1.3.1; nine DEFs and GDS equal to 034 by digest; shift views at SS and FF and TT reports for every grade; views within 5 ps of flat (2.8 ps at most); orientation R0 only; figures are the short strip's
036,e931480,first layouts of release 1.5: flow then landing and redraw ECOs on every grade; pins of release 1.1 at 900 MHz,,,,,,,,rule 2 after the redraw ECO: 10 shapes (900 MHz) 4 (1 GHz) 0 (short strip); landing ECO routes again unheld where held routing faults; redraw looks up to 12 um and leaves unlanded nets as drawn; abstracts equal; function checks 25 of 30 mutants before two more checks
037,19d3d36,make signoff --record from an empty build (release 1.5; started at e931480; sign-off phase at a0b4214; btbpf_compact run again at 19d3d36),+30.3,0,+15.9,0,0,,58383,SIGNOFF PASS on btbpf (28) btbpf_eco (29) btbpf_1g (28) btbpf_1g_eco (29) btbpf_compact (rerun) and btbpf_compact_eco (29) with --record; rule 2 fails at 900 MHz (10 shapes) and 1 GHz (4) and passes on the short strip; 27 of 30 and 16 of 20 mutants; figures are the short strip's
038,b5cb953,first layouts of release 1.6: flow then landing ECO and redraw ECO in two passes on every grade,+33.0,0,+9.3,,,,,rule 2 after the redraw ECO: 0 shapes on every grade (1 GHz: 16 after the first pass and 0 after the second); 1 GHz first pass mirrors two cells in place; workload fill rate 2.000 with the start register; figures are the 900 MHz flow reports of the released layout
039,d2a89b6,make signoff --record from an empty build (release 1.6; layouts and hand-off at 0e884b9; sign-off phase run again at d2a89b6),+44.1,0,+8.7,,0,,60618,SIGNOFF PASS btbpf (28) btbpf_eco (29) btbpf_1g (28) btbpf_1g_eco (29) btbpf_compact (28) when last recorded; btbpf_compact_eco running; own checks pass on the three released layouts but the final cell count (60618 61323 60494 against 40000 to 60000); nine layouts equal to 038; figures are the 900 MHz flow layout's
040,7e8310b,short strip laid out again from an empty build and signoff run btbpf_compact_eco --record (release 1.6),+27.7,0,+14.5,,0,,60494,SIGNOFF PASS btbpf_compact_eco (29); three short-strip layouts equal to 038; own checks pass but the final cell count (60494 against 40000 to 60000); figures are the short strip released layout's
041,e2b28c0,make signoff --record whole from an empty build (release 1.6); make power-ss-eco; make power-tt-1g; make power-tt-compact,+44.1,0,+8.7,,0,,60618,SIGNOFF PASS btbpf (28) btbpf_eco (29) btbpf_1g (28) btbpf_1g_eco (29) btbpf_compact (28) btbpf_compact_eco (29); nine layouts equal to 038; own checks pass but the final cell count (60618 61323 60494 against 40000 to 60000); 900 MHz SS 108.42 mW and 2.00% VDD drop; figures are the 900 MHz flow layout's
042,7d92095,signoff run btbpf --only lock design bench coverage mutants (testbench with hold-pair and region-log tests),,,,,,,,mutants 29 of 30 and 19 of 20 caught; survivors 22 and 91 change only fill timing
043,6f96073,first layouts of release 1.7: flow with no placement buffers kept and delay cells for hold then landing ECO and redraw ECO in two passes on every grade,+18.6,0,,,,,58289,final cells 58289 59995 58794 and placed 52473 52572 51996 (band 40000 to 60000); rule 2 PASS at 900 MHz and FAIL at 1 GHz (2 shapes on 1 net) and on the short strip (6 shapes on 1 net); figures are the 900 MHz flow reports of the released layout
044,e858b35,make signoff --record whole from an empty build (release 1.7); make power-ss-eco; make power-tt-1g; make power-tt-compact,+29.6,0,+10.7,,0,,58289,SIGNOFF PASS btbpf (28) btbpf_eco (29) btbpf_1g (28) btbpf_1g_eco (29) btbpf_compact (28) btbpf_compact_eco (29); nine layouts equal to 043; own checks pass at 900 MHz; conformance rule 2 fails at 1 GHz (2 shapes) and on the short strip (6 shapes); final cells 58289 59995 58794 in the band; 900 MHz SS 107.75 mW and 2.00% VDD drop; figures are the 900 MHz flow layout's
