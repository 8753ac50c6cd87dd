.. ============================================================
.. 035_release_1_4.rst : release 1.4, hand-off views and orientation
.. ============================================================

=======================
Run 035: release 1.4
=======================

1. Run
======

``make signoff`` ran at commit a3c266a in a clean worktree with an empty build
folder, on 8 threads, in 121 minutes. It rebuilt releases 1.0 to
1.3.1, wrote the hand-off views of all three outlines, now with views of mode
``shift`` at SS and FF, reports at TT, the comparison of both modes with the
flat database and the orientation table of both abstracts, ran the sign-off
command with the record check on all six layouts, then the own checks on
releases 1.1, 1.2.1 and 1.3.1 and the short strip's floorplan check, and
compared the released layouts with run 034's digests. It ended with no error.
``make handoff-bad compare-layouts-bad`` then ran in the same build. The
sign-off command ended with::

    SIGNOFF PASS btbpf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS btbpf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS btbpf_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS btbpf_1g_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS btbpf_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS btbpf_compact_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed on releases 1.1, 1.2.1 and 1.3.1, with rule 2 reading::

    rule 2 PASS: 166 trunk nets, 0 shapes off M6 and M7
    rule 2 PASS: 182 trunk nets, 0 shapes off M6 and M7
    rule 2 PASS: 177 trunk nets, 0 shapes off M6 and M7

The figures of all six sign-off reports equal run 034's, except the run time of
the RTL simulation, and so do the own checks' reports but for their file paths.

The checks that the sign-off command reports as not applicable print these
reasons, the same on every layout where they appear:

+----------+----------------------------------+----------------------------------------------------------+
| Check    | Layouts                          | Reason printed                                           |
+==========+==================================+==========================================================+
| frozen   | ``btbpf``, ``btbpf_1g``,         | the configuration freezes nothing                        |
|          | ``btbpf_compact``                |                                                          |
+----------+----------------------------------+----------------------------------------------------------+
| antenna  | all six                          | the kit has no antenna rules                             |
+----------+----------------------------------+----------------------------------------------------------+
| rebuilt  | all six                          | no [[rebuilt]] view is listed                            |
+----------+----------------------------------+----------------------------------------------------------+
| levels   | all six                          | no macro is a hardened block with a gds and no netlist   |
+----------+----------------------------------+----------------------------------------------------------+
| faults   | all six                          | no [[fault]] is listed for this run                      |
+----------+----------------------------------+----------------------------------------------------------+

2. Layouts against run 034
==========================

The nine released DEFs and GDS were compared with run 034's digests
(``runs/034_layout_digests.txt``), the DEFs whole and the GDS without the time
stamps of their BGNLIB and BGNSTR records::

    equal: final/btbpf.def
    equal: final/btbpf.gds
    ...
    equal: compact/trunk_redraw/btbpf.def
    equal: compact/trunk_redraw/btbpf.gds
    layout_digests: PASS, 18 layouts equal to /work/rel14/runs/034_layout_digests.txt

The script counts files, two for each of the nine layouts. The GDS of run 034
and run 032 differ in 1,740 bytes of time stamps and give
equal digests, so a byte comparison of the GDS would have failed on unchanged
layouts. ``make compare-layouts-bad`` passed a copy of release 1.0's GDS with
new time stamps and failed a copy with one coordinate moved by one database
unit, a DEF with one byte changed and a missing layout.

3. Hand-off views
=================

Each grade's views come from its last database, as in run 034: release 1.1,
1.2.1 and 1.3.1. The shift views were written at SS and FF from the written
shift constraints less the driving cell and the case analysis of ``scan_en``.
They hold setup and hold arcs from ``scan_en`` on ``clk`` and ``pclk``, which
the ``func`` views lack. On every layout the flat database gave chains 0 to 14
in ``clk`` and chain 15 in ``pclk``, and ``scan_en`` reached 8,566 of 8,566
scan enables of the scan flops and 103 of 103 test enables of the clock gates.

The largest differences between the views and the flat routed database, view
less flat as a magnitude, are listed below in ps. The bar is 5 ps in both
modes.

+----------------------------+---------------+---------------+---------------+---------------+
| Grade                      | ``func``, SS  | ``func``, FF  | ``shift``, SS | ``shift``, FF |
+============================+===============+===============+===============+===============+
| 900 MHz, release 1.1       | 2.4           | 1.8           | 2.7           | 2.1           |
+----------------------------+---------------+---------------+---------------+---------------+
| 1 GHz, release 1.2.1       | 2.7           | 2.1           | 1.9           | 1.9           |
+----------------------------+---------------+---------------+---------------+---------------+
| Short strip, release 1.3.1 | 2.8           | 2.7           | 2.6           | 2.5           |
+----------------------------+---------------+---------------+---------------+---------------+

The comparison of release 1.1's shift view at SS read::

    Port           Clock Check            Flat      View Difference
    scan_en        clk   setup           238.1     236.8      -1.3
    scan_en        clk   hold            219.4     220.7       1.2
    scan_en        pclk  setup           171.2     169.3      -1.9
    scan_en        pclk  hold             40.3      43.0       2.7
    scan_in[0]     clk   setup           -58.5     -58.8      -0.4
    scan_in[0]     clk   hold            160.5     161.0       0.5
    scan_out[0]    clk   output max      490.3     490.8       0.5
    scan_out[0]    clk   output min      419.7     420.0       0.3
    scan_in[15]    pclk  setup            16.5      15.3      -1.2
    scan_in[15]    pclk  hold             43.2      44.9       1.7
    scan_out[15]   pclk  output max      462.1     464.0       1.8
    scan_out[15]   pclk  output min      390.0     391.3       1.3
    scan_en reaches 8566 of 8566 SE pins of scan flops in the flat database
    scan_en reaches 103 of 103 SE pins of clock gates in the flat database

    Largest difference 2.7 ps (scan_en hold on pclk), tolerance 5 ps

The figures of the typical corner, from the TT views and reports, are listed
below in ps. The minimum periods at SS equal run 034's.

+--------------------------------------+--------------------+--------------------+--------------------+
| Figure                               | 900 MHz, 1.1       | 1 GHz, 1.2.1       | Short strip, 1.3.1 |
+======================================+====================+====================+====================+
| Minimum period of ``clk``, TT view   | 772.6              | 728.4              | 774.1              |
+--------------------------------------+--------------------+--------------------+--------------------+
| Minimum period of ``clk``, SS view   | 1,052.5            | 975.5              | 1,071.7            |
+--------------------------------------+--------------------+--------------------+--------------------+
| Worst setup of ``clk``, TT           | +228.4             | +148.8             | +205.7             |
+--------------------------------------+--------------------+--------------------+--------------------+
| Worst hold of ``clk``, TT            | +25.5              | +25.8              | +26.1              |
+--------------------------------------+--------------------+--------------------+--------------------+
| Worst hold of ``pclk``, TT           | +27.2              | +32.1              | +32.9              |
+--------------------------------------+--------------------+--------------------+--------------------+
| Worst port hold, TT                  | +27.2 (``apb_*``)  | +31.6 (``miss_*``) | +32.9 (``apb_*``)  |
+--------------------------------------+--------------------+--------------------+--------------------+
| Mean ``clk`` register arrival, TT    | 221.1              | 235.7              | 242.3              |
+--------------------------------------+--------------------+--------------------+--------------------+

4. Orientation
==============

``make orientation`` gave the table below for the shared abstract, with
origins modulo 0.192 um::

    orient    origin x y   on track      off track by (um)                               whole reserved tracks  M9 straps against R0
    R0        0.048 0.000  2063 of 2063  none                                            32 per group, 1536     match R0
    MY        0.082 0.000  1661 of 2063  M5 pins 402 by 0.008                            32 per group, 1536     VDD on the chip's VSS at every pair
    MY pins   0.090 0.000  527 of 2063   M7 reserved 1536 by 0.008                       31 per group, 1488     VDD on the chip's VSS at every pair
    MX        0.048 0.096  2018 of 2063  M6 pins 45 by 0.008                             32 per group, 1536     match R0
    R180      0.082 0.096  1616 of 2063  M5 pins 402 by 0.008, M6 pins 45 by 0.008       32 per group, 1536     VDD on the chip's VSS at every pair
    R180 pins 0.090 0.096  482 of 2063   M6 pins 45 by 0.008, M7 reserved 1536 by 0.008  31 per group, 1488     VDD on the chip's VSS at every pair

and for the short strip's abstract::

    orient    origin x y   on track      off track by (um)                               whole reserved tracks  M9 straps against R0
    R0        0.048 0.000  1775 of 1775  none                                            32 per group, 1248     match R0
    MY        0.112 0.000  1373 of 1775  M5 pins 402 by 0.008                            32 per group, 1248     VDD on the chip's VSS at every pair
    MY pins   0.120 0.000  527 of 1775   M7 reserved 1248 by 0.008                       31 per group, 1209     VDD on the chip's VSS at every pair
    MX        0.048 0.096  1730 of 1775  M6 pins 45 by 0.008                             32 per group, 1248     match R0
    R180      0.112 0.096  1328 of 1775  M5 pins 402 by 0.008, M6 pins 45 by 0.008       32 per group, 1248     VDD on the chip's VSS at every pair
    R180 pins 0.120 0.096  482 of 1775   M6 pins 45 by 0.008, M7 reserved 1248 by 0.008  31 per group, 1209     VDD on the chip's VSS at every pair

The routing trial found every pin centre and reserved track on the chip's
tracks in R0 (2,063 of 2,063 on the shared abstract, 1,775 of 1,775 on the
short strip's) and routed as in run 034, with 0 router violations. No
mirrored routing trial was run.

5. Bad inputs
=============

``make handoff-bad compare-layouts-bad`` ran after ``make signoff`` in the same
build and ended with no error. Every earlier case of the abstract, minimum
period and abstract comparison checks failed as expected again. The new cases
of the views, the routing trial and the orientation table failed as expected on
both outlines, with the lines given below for the long strip, and the layout
cases ran once, on release 1.0's layout::

    views_func_moved: fails as expected: handoff_compare: FAIL, apb_pready output max on pclk differs by -7.6 ps (flat 443.7, view 436.1), beyond 5 ps
    views_shift_moved: fails as expected: handoff_compare: FAIL, scan_en setup on clk differs by -11.3 ps (flat 248.1, view 236.8), beyond 5 ps
    views_absent: fails as expected: handoff_compare: FAIL, cannot read the flat times build/own_checks/bad/views/absent.txt
    views_func_as_shift: fails as expected: handoff_compare: FAIL, the view btbpf_slow.lib gives no setup path at scan_en on clk
    pin_access_origin: fails as expected: fault: 1938 of 2063 block pins and reserved tracks lie off the chip's tracks: 402 M5 pins 0.008 um off, 1536 M7 reserved tracks 0.008 um off
    orientation_absent: fails as expected: orientation: FAIL, cannot read build/own_checks/bad/orientation/absent.lef
    orientation_unparsed: fails as expected: orientation: FAIL, build/own_checks/bad/orientation/abstract_unparsed.lef line 730 not understood: POLYGON  0 0 0.024 0 0.024 0.084 ;
    orientation_offset: fails as expected: orientation: FAIL, R0 puts 1661 of 2063 pins and reserved tracks on the chip's tracks, R0 keeps 1488 of 1536 reserved tracks whole, 48 of 48 groups short
    restamped copy: layout_digests: PASS, 2 layouts equal to build/own_checks/bad/layouts/digests.txt
    layouts_shape_moved: fails as expected: difference: final/btbpf.gds digest eac8ead09a93acfd against 5e8e4400a6f01c28 in build/own_checks/bad/layouts/digests.txt
    layouts_def_changed: fails as expected: difference: final/btbpf.def digest 8dc5164dbc140391 against 10a6ed8830581c98 in build/own_checks/bad/layouts/digests.txt
    layouts_absent: fails as expected: layout_digests: FAIL, cannot read build/own_checks/bad/layouts/absent/final/btbpf.def: No such file or directory

6. Not run or not checked
=========================

The typical views were not compared with the flat database, and no view of
mode ``shift`` was written at TT. No mirrored routing trial was run, and the
chip's strap pattern, grid and drop were not analysed. Dynamic drop,
electromigration and DRC outside the windows that the sign-off command samples
were not run. Figures through the SRAMs remain estimates.
