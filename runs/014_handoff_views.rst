.. ============================================================
.. 014_handoff_views.rst : integration reports and checked hand-off views
.. ============================================================

===============================================
Run 014: hand-off views for core integration
===============================================

1. Reports
==========

``make handoff`` ran from an empty hand-off folder on the layout of run 013
(commit eedb468), on 4 threads, in under a minute. Besides the GDS, abstract,
netlist, SDC, SPEF and Liberty views, it now writes timing reports for
integration from the final routed database and the hand-off parasitics, and
checks the abstract at the end. Each mode and corner is timed in a session of
its own, with its constraints sourced as in sign-off, so that port delays count
from the mean register clock arrival. The files are listed below.

=====================================  ==================================================
File in ``build/handoff``              Contents
=====================================  ==================================================
``btbpf_timing_<mode>_<corner>.rpt``   Worst slack, TNS and failing endpoints of each
                                       path group, the ten worst endpoints and the worst
                                       path of each group, setup and hold
``btbpf_ports_<mode>_<corner>.rpt``    Each port's worst path to or from its register,
                                       against its budget
``btbpf_clock_latency_<corner>.rpt``   Insertion latency from ``clk`` and ``pclk`` to
                                       the registers and SRAM clock pins
``btbpf_views_<corner>.rpt``           Liberty view against the flat database
``check_abstract.log``                 Abstract check
=====================================  ==================================================

The modes are ``func`` and ``shift``, and the corners ``slow`` (SS) and
``fast`` (FF).

2. Abstract check
=================

``scripts/check_abstract.tcl`` reads the abstract and the generated rules. It
fails on an OBS or pin shape in a reserved M7 group, on a signal port whose
shape is not on the layer and edge that the pin table of the specification
(section 5.4) gives it, on a pin count that differs from that table, on a VDD
or VSS pin without M9 shapes, and on any line of the abstract that it does not
read. The hand-off abstract passed, and the check printed::

    reserved groups on M7: 48 groups of 32 tracks at 0.064 um
      first group tracks 82 to 113, x 5.264 to 7.280 um
      metal width 2.016 um, pitch 8.192 um, last group ends at x 392.304 um
      OBS shapes on M7: 2944, of 32660 OBS shapes
    supply pins:
      VDD  10 straps on M9, 1.600 um wide, x 6.560 to 376.800 um, pitch 40.960 um, y 2.151 to 100.449 um
      VSS  10 straps on M9, 1.600 um wide, x 3.360 to 373.600 um, pitch 40.960 um, y 2.151 to 100.449 um
    check_abstract: PASS

The groups stay open because ``flow/handoff_layout.tcl`` removes the block's
routing obstructions before it writes the abstract. An abstract written from
the same database without that step failed the check with 1,348 faults, all of
them M7 obstructions in the groups, so the script was left as it was.

``make check-abstract-bad`` derives seven bad abstracts from the hand-off
abstract with ``tests/cases/abstract_bad.tcl``, and expects each to fail with
the line listed below.

==========================  ==============================  ==============================================
Case                        Fault                           Line of the check
==========================  ==============================  ==============================================
``abstract_absent``         No file                         ``check_abstract: FAIL, cannot read ...``
``abstract_unparsed``       POLYGON in the OBS section      ``... line 4265 not understood: POLYGON ...``
``abstract_reserved_obs``   M7 OBS in the first group       ``fault: OBS on M7 at (6.256 10.000) ...
                                                            lies in reserved group 1 ...``
``abstract_reserved_pin``   M7 shape of VDD in the second   ``fault: pin VDD on M7 at (13.456 30.000) ...
                            group                           lies in reserved group 2 ...``
``abstract_port_edge``      ``miss_valid`` 2 um inside the  ``fault: port miss_valid on M5 at ...
                            north edge                      is not on the north edge``
``abstract_port_layer``     ``cmt0_valid`` on M4            ``fault: port cmt0_valid on M4 at ...,
                                                            the plan gives M5 on the south edge``
``abstract_no_supply``      No VDD pin                      ``fault: no supply pin VDD``
==========================  ==============================  ==============================================

3. Timing for integration
=========================

The worst slack of each path group is given below in ps. No endpoint fails in
either mode or corner.

======  ======  ==========  ===========  ============  =========  ==========
Mode    Corner  Setup clk   Setup pclk   Max delay     Hold clk   Hold pclk
======  ======  ==========  ===========  ============  =========  ==========
func    SS      +14.7       +4,895.3     +237.8        +41.4      +48.0
func    FF      +261.4      +5,201.5     +625.9        +17.3      +19.3
shift   SS      +7,538.1    +4,895.3     +7,508.8      +41.4      +48.0
shift   FF      +7,734.9    +5,201.5     +7,736.9      +17.3      +19.3
======  ======  ==========  ===========  ============  =========  ==========

The setup slack at SS is 14.1 ps below the sign-off figure of run 013 (+28.8
ps), on the same endpoint (``gen_engine[1].u_engine.requested_q[12]``) of the
same DEF. The hand-off parasitics come from the layout tool's extraction, and
the sign-off command extracts its own with OpenROAD. Read into the layout
tool's timer, the sign-off parasitics of SS give +22.3 ps, so 7.6 ps of the
difference comes from the extraction, whose net capacitances on that path are 2
to 4% higher, and 6.5 ps from the two timers. The hand-off reports are the more
pessimistic side. Hold at FF is +17.3 ps here and +16.0 ps in sign-off.

Every port with a path meets its budget in both modes and at both corners. The
port report of mode ``func`` is summarized below, with the budget left in the
block, the most of it that a port uses at SS and the worst slacks.

=========  ======  =========  ==========  ===========  ===========
Ports      Count   Budget     Most used   Setup, SS    Hold, FF
=========  ======  =========  ==========  ===========  ===========
miss       50      633.0      459.5       +173.5       +20.3
fill       148     633.0      485.4       +147.6       +20.5
cmt        204     468.0      390.9       +77.1        +18.9
apb        88      5,467.0    571.7       +4,895.3     +19.3
scan       33      856.0      491.2       +397.8       +17.7
reset      2       1,111.0    410.2       +700.8       none
=========  ======  =========  ==========  ===========  ===========

The ports that use the most are the ready and valid outputs (``fill0_valid``,
``miss_ready``, ``cmt1_ready``), which leave a reset synchronizer or
``core_open`` through one gate. The scan budget of 856 ps is that against
``clk``, and 889 ps applies under the bound from ``pclk`` to ``clk``. Forty
ports have no path: the constant and unread ports listed in
``signoff/btbpf.toml``, and ``scan_en``, which mode ``func`` holds at 0.

The clock insertion latency is given below in ps, without derates. The port
budgets count from the mean with the derates, 301.8 ps for ``clk`` and 118.2 ps
for ``pclk`` at SS, and 171.0 and 63.1 ps at FF.

======  ================  =====  =========================  =========================
Clock   Sinks             Count  SS min, mean, max          FF min, mean, max
======  ================  =====  =========================  =========================
clk     registers         8,508  268.2, 301.2, 333.0        149.5, 170.6, 189.3
clk     SRAM clock pins   20     278.2, 299.8, 320.9        156.8, 170.4, 182.7
pclk    registers         78     109.1, 117.9, 126.6        57.6, 63.0, 68.8
======  ================  =====  =========================  =========================

4. Liberty views against flat timing
====================================

``flow/handoff_compare.tcl`` times 14 ports of the four interfaces twice at
each corner, in the flat routed database and through the Liberty view of that
corner in a wrapper of one instance. Both sides take the constraints of mode
``func`` with their driving cell, load and derates, but with ideal clocks at the
clock ports, because the view holds no register for the mean arrival. Setup and
hold are the times before and after the clock edge at the clock pin, and the
outputs give the arrival at the port after that edge. The results are listed
below in ps, with the view less the flat figure.

================  ==========  =======  =======  =====  =======  =======  =====
Port              Check       SS flat  SS view  Diff   FF flat  FF view  Diff
================  ==========  =======  =======  =====  =======  =======  =====
miss_valid        setup         -99.0    -99.6   -0.6    -69.5    -70.0   -0.5
miss_valid        hold          195.6    196.5    0.9    125.5    126.1    0.6
miss_pc[30]       setup         -95.4    -95.8   -0.5    -70.8    -71.3   -0.4
miss_pc[30]       hold          197.5    198.3    0.8    123.6    124.1    0.5
miss_ready        output max    755.2    756.7    1.5    406.5    407.4    0.9
miss_ready        output min    630.3    630.4    0.1    339.9    340.3    0.4
fill0_ready       setup         130.7    130.4   -0.3     52.2     51.9   -0.4
fill0_ready       hold          193.8    194.4    0.6    118.1    118.5    0.5
fill1_ready       setup          93.5     93.1   -0.3     44.4     44.0   -0.4
fill1_ready       hold          226.0    226.6    0.6    129.6    130.0    0.5
fill0_valid       output max    781.1    782.7    1.6    422.8    423.7    1.0
fill0_valid       output min    542.3    542.6    0.2    273.4    273.8    0.4
fill1_data[40]    output max    598.9    600.2    1.3    302.5    303.3    0.8
fill1_data[40]    output min    490.4    491.0    0.5    254.0    254.5    0.5
cmt0_valid        setup         -81.5    -82.1   -0.5    -63.1    -63.5   -0.5
cmt0_valid        hold          184.1    185.0    0.8    121.9    122.5    0.6
cmt1_data[70]     setup         -56.3    -56.8   -0.5    -56.2    -56.6   -0.4
cmt1_data[70]     hold          161.5    162.3    0.8    113.5    114.1    0.6
cmt0_ready        output max    684.1    685.5    1.4    371.4    372.3    0.9
cmt0_ready        output min    566.9    567.2    0.3    309.3    309.7    0.4
apb_psel          setup         198.7    196.2   -2.6     93.2     90.5   -2.7
apb_psel          hold           31.0     34.5    3.5     18.5     21.9    3.4
apb_pwdata[5]     setup          18.2     15.7   -2.4      2.0     -0.5   -2.5
apb_pwdata[5]     hold           50.0     53.3    3.3     32.4     35.5    3.1
apb_prdata[7]     output max    307.9    311.5    3.6    151.8    155.1    3.4
apb_prdata[7]     output min    256.4    259.0    2.5    128.8    131.4    2.6
apb_pready        output max    429.7    433.8    4.1    202.6    206.2    3.6
apb_pready        output min    264.4    267.1    2.7    130.3    133.1    2.8
================  ==========  =======  =======  =====  =======  =======  =====

The views agree with the flat timing within 1.6 ps on the ports of ``clk`` and
within 4.1 ps on the APB ports. The fast view agrees as closely as the slow
one, so it carries no clock-to-output of another corner. Most of the APB
difference lies at the clock pin. The driving cell of the constraints sees the
view's ``pclk`` pin as a lumped 11.8 fF, and the routed net in the flat
database, so the edge reaches the view 3.1 ps later at SS (23.7 against 20.6
ps) and 3.2 ps later at FF. At ``clk`` the offset is 0.6 and 0.8 ps.

The views' setup and hold arcs already hold the 5% derates of the constraints
that they were written with, and their delay arcs do not. In a side run at SS
with the derates removed on both sides, the view's setup and hold on the inputs
above lay 7 to 30 ps above the flat figures, while its outputs still agreed
within 1.5 ps on ``clk`` and 3.9 ps on ``pclk``. A chip run without the
block's derates therefore sees the view as the more pessimistic side.

5. Not checked
==============

- The Liberty views are written from mode ``func`` alone, and only that mode
  was compared. Mode ``shift`` is covered by the timing reports.
- The typical corner has no timing report and was not compared.
- The abstract's 10 M9 obstructions each cover one VSS and VDD strap pair (4.8
  um wide). Whether the chip grid's ties reach pins under them was not tried.
- The abstract also carries 18,780 obstructions on the implant layers of the
  three threshold voltages.
- The check holds each signal pin to its edge and layer, not to its position
  along the edge.
- The difference between the hand-off and sign-off parasitics stands as
  measured in section 3. The sign-off command was not run on these views.
