.. ============================================================
.. 008_signoff_pass.rst : sign-off pass and the trunk rule
.. ============================================================

==============================================
Run 008: sign-off pass and the open trunk rule
==============================================

1. Sign-off
===========

The whole sign-off command ran on the layout of run 007 (the same build) from a checkout
of commit 6b7b093, which carries the sharper testbench of b1ea4b6, with
``signoff run signoff/btbpf.toml --record -j 12``. It took 26 minutes and ended with::

    SIGNOFF PASS btbpf: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

The mutant check caught 30 of 30 in the draw over all modules and 20 of 20 in the control
draw, against bars of 26 and 14. Every other figure equals run 007, and
``runs/signoff.csv`` holds this run's figures.

2. Clock trunk rule
===================

The project's conformance report on the same layout still fails rule 2 on 130 pieces
(3.4 um) of 53 trunk nets. A routing ECO on the routed database was tried as the third
attempt, after the per-net layer hold of run 003 and the cell moves of run 007. The table
below gives what each variant left, judged by the unchanged report.

==============================================================  ==========================  ==========
Variant                                                         Rule 2 after                Router DRC
==============================================================  ==========================  ==========
None (run 007)                                                  130 pieces, 3.44 um         0
Reroute the 53 nets with vias kept inside the pins              125 pieces, 3.35 um         0
Blockage ring on M2 to M5 around each failing pin               61 nets fail                162
Blockages across each layer's direction only                    42 nets fail                143
Short bands on the crossed side, three rounds                   159 pieces, 29.6 um         8 shorts
Vertical-layer bands only                                       130 pieces, 4.40 um         0
As above, with the clock nets over the pins rerouted first      140 pieces, 4.85 um         0
==============================================================  ==========================  ==========

None of them was kept. Three causes remain, each seen on the layout:

- The M5 landing pad lands above or below the pin. For ``clkbuf_2_3__f_pclk/A`` (pin at
  y 4.923 to 5.067 um) the M6 tracks that keep the pad inside the access region are 4.944,
  5.008 and 5.072. The cell's own output net runs on 5.008, and the trunk nets' rule of
  double M6 spacing rules out the other two, so the input net drops from 4.816.
- A leaf buffer's output pin and the clock-gate pin it drives in the next row are 101 nm
  apart, and the router links them directly on M2 or M3.
- Via pads reach 5 to 11 nm past the side of a pin.

The first two need placement that keeps a trunk cell's input pin off its own output
track and a leaf buffer a row away from the gate it drives. That was not done. The
hand-off views and this record come from the layout of run 007.
