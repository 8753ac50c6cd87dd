.. ============================================================
.. 022_first_1g_run.rst : 1 GHz grade with the 1.1 settings
.. ============================================================

==========================================
Run 022: the 1 GHz grade with 1.1 settings
==========================================

1. Run
======

The 1 GHz grade was built at commit 92b1499 with every setting of release 1.1:
the netlist synthesized for 1.111 ns, the same floorplan, grid, placement,
clock tree and routing settings, and the ECO of release 1.1. Only the
constraints changed, to ``clk`` at 1.000 ns (``constraints/btbpf_1g.sdc`` read
ahead of the shared file), with the port budgets and uncertainties of release
1.1 and 222 ps on the scan ports in ``func``. The grade builds in
``build/1g`` with flow variant ``1g`` (``make GRADE=1g final eco``), on 8
threads. The layout was rebuilt from a worktree at the same commit into a
separate folder for the own checks, and its placed DEF equals the first build's
(same SHA-256).

The plan set the gap at about 53 ps, from the hand-off views of release 1.1
(minimum period 1,052.5 ps at SS).

2. Placement
============

After the placement repair at 1.000 ns the flow reported a worst slack of
-30.68 ps, on a scan input into ``u_apb.count_snapshot``, which the flow mode
times with ``scan_en`` free. The own key-path report on the placed DEF
(``make GRADE=1g key-paths-placed``, placement parasitics, ideal clocks, SS)
gave the groups below, beside release 1.1's placed layout at 1.111 ns.

=====================  ==============  ==============  =====================================================
Group                  1.1 at 1.111    Run 022 at      Worst path in run 022
                       ns              1.000 ns
=====================  ==============  ==============  =====================================================
Duplicate compare      +52.8 ps        -17.3 ps        ``u_fill_arb.gen_filter[1].entry_q[23]`` to
                                                       ``gen_engine[5].u_engine.slot_valid_q[3]``
Start decision         +86.9 ps        +17.7 ps        ``u_index.lookup_ptr[1]`` to
                                                       ``gen_engine[4].u_engine.remaining_q[11]``
Commit ready out       +97.8 ps        +39.0 ps        ``u_apb.core_open`` to ``cmt1_ready``
Pointer advance        +116.7 ps       +69.9 ps        ``gen_engine[3].u_engine.ptr_q[0]`` to
                                                       ``gen_engine[6].u_engine.ptr_q[10]``
Bank decision, west    +144.4 ps       +81.8 ps        ``u_index.lookup_ptr[0]`` to
                                                       ``u_history.gen_bank[0].address_q[6]``
Bank decision, east    +153.3 ps       +85.6 ps        ``u_index.lookup_ptr[1]`` to
                                                       ``u_history.gen_bank[14].address_q[0]``
BTB ports out          +195.0 ps       +99.4 ps        ``u_apb.u_core_reset_sync.stage2_q`` to
                                                       ``fill0_valid``
Insertion grant        +243.1 ps       +124.3 ps       ``gen_engine[6].u_engine.slot_valid_q[0]`` to
                                                       ``u_fill_arb.u_lane1.issue_data_q[61]``
BTB ports in           +205.2 ps       +163.2 ps       ``fill1_ready`` to
                                                       ``u_fill_arb.u_lane1.out_data_q[53]``
Commit ports in        +352.5 ps       +237.1 ps       ``cmt1_valid`` to ``u_recorder.lane1_accept_q``
=====================  ==============  ==============  =====================================================

The placement repair at 1.000 ns already used more SLVT cells than release
1.1: 7,086 of 47,515 placed cells (14.9%), with 9,964 LVT and 30,465 RVT.

3. Tree and routing
===================

After the clock tree and its repair, global routing reported a worst slack of
+28.56 ps (the flow's estimate at SS). Global routing ended with 19 gcell edges
over their adjusted capacity by one track each, all of them with free tracks,
and the tightest area at (66.1, 0.0) to (68.4, 2.3) um, at the south core edge
by the west history field, at 99%. Layer use was M2 13.7%, M3 19.5%, M4 28.1%,
M5 12.1%, M6 35.5% and M7 13.6%. M6 carries the clock trunks and most of the
horizontal signal wire.

The routed layout before the ECO gave the following at SS on the own extraction
(``make GRADE=1g key-paths``): start decision +50.2 ps, pointer advance +61.9
ps, bank decisions +80.5 and +83.8 ps, duplicate compare +92.2 ps, insertion
grant +109.7 ps and every port group above +100 ps. The flow's final report
gave +35.95 ps. Skew within ``clk`` was 54.1 ps at SS, and the SLVT share after
the power recovery 9.4% (4,876 of 52,022 cells).

4. ECO
======

The router left 339 shapes of trunk wire below M6 at 243 pins. The trunk
landing ECO of release 1.1 took them to 57, 32, 24 and 24 in its rounds, and
after its last round 20 shapes at 3 pins were left, one pin
(``u_fill_arb.gen_filter[8].u_entry_gate.u_icg/CLK``) found no landing, and the
clock net ``_09786_`` was open, so the final report stopped (RCX-0577). The
old landing of the clock gate output ``u_fill_arb.gen_filter[16].u_entry_gate``
had joined two M6 wires of the net, on the tracks at 80.720 and 80.848 um. The
new landing joined only the second, the router joined the first again through
M5 in each round, and the last round held the net as drawn. Run 023 adds the
bridge.

5. Result
=========

Timing at 1.000 ns was met by the flow's own repair with the 1.1 settings. The
layout failed on the ECO, and the static drop was not measured on it.
