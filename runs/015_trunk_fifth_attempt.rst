.. ============================================================
.. 015_trunk_fifth_attempt.rst : fifth attempt at the trunk rule
.. ============================================================

=================================================
Run 015: tree buffers and the root spacing rule
=================================================

1. Cause
========

The layout of run 013 left 76 pieces (1.110 um) of trunk wire on M2 to M5 at
36 buffer and clock-gate pins. Each piece was listed with its nearest pin of
the same net and sorted by the direction in which it leaves the pin box grown
by one pitch, the box that the conformance report allows for a pin-access stub:

- An M5 landing that runs past the end of the pin to an M6 track above or below
  it (37 pieces at 20 pins). A via pad on an M6 track stays inside the grown box
  only if the track lies within 21 nm of the pin's end, so a pin of 144 nm
  (BUFx2 to BUFx5) reaches two or three M6 tracks, and one of 216 nm reaches
  four. Where the cell's own output or a signal net held those tracks, the
  landing went one track further.
- The three root nets with the tree builder's double-spacing rule (15 pieces,
  0.354 um). The rule holds on every layer, so their landings kept twice the
  spacing on M2 to M5 and jogged away from the pin.
- A via stack one M5 track beside the pin (15 pieces at 10 pins, up to 17 nm
  past the grown box), where the M5 track over the pin carried a signal net.
  Pins of 42 nm (BUFx16f) or 66 nm with a thin stem (BUFx6f) have one M5
  track over them at most.
- Pads a few nm past the end of a pin (9 pieces, 0.039 um).

2. Fixes
========

Each of the four ways named for this attempt was tried once on the layout of
run 013, from the stage it changes, and judged by the conformance report after
detailed routing. The flow rebuilds in about two minutes, so every variant ran
to the final DEF.

- The root nets keep a rule of their own, with double spacing on M6 and M7
  only (``flow/global_route_pre.tcl``). Kept.
- The tree is built from BUFx4f, BUFx8, BUFx10, BUFx12 and BUFx24 only, whose
  input pins span the cell height (216 nm) and reach 80 nm into the cell
  (``CTS_BUFFERS`` in ``flow/config.mk``). Kept.
- A global-routing region adjustment of 0.6 on M5 and M6 over each of the 918
  trunk pins. Not kept: it left more pieces than the spacing rule alone.
- The router's option that routes given nets first and moves them last, with
  the 151 trunk nets. It is supported, but the routed DEF was identical to the
  one without it, byte for byte, because the router already routes clock nets
  first. With timing left out of that routing call it gave 60 pieces and 6 ps
  less slack, and was not kept. Fixing the trunk wires before the signal nets
  are routed was not tried, since fixed wires are known to stall the router.

Two variants outside the list were also measured: vias kept inside the pins
(identical DEF) and wires allowed off the tracks (67 pieces). Neither was kept.

3. Results
==========

The table below gives the report's count for each variant, the setup slack of
the flow's final report (an estimate before sign-off extraction) and the clock
skew of the own check. Every variant routed with no router violation.

==============================================  ==========  ========  ===========  ============
Variant                                         Pieces      Length    Flow setup   Skew SS, FF
==============================================  ==========  ========  ===========  ============
Run 013 layout                                  76          1.110 um  +14.7 ps     62.4, 35.8
Trunk nets routed first                         76          1.110 um  +14.7 ps     not run
Root spacing on M6 and M7 only                  61          0.988 um  +34.6 ps     63.7, 35.9
Above, with the region adjustment               71          0.830 um  +23.7 ps     not run
Above, with routing off the tracks              67          0.896 um  +35.1 ps     not run
Root spacing and tall-pin tree buffers          53          0.587 um  +58.7 ps     56.5, 39.6
Above, trunk first without timing               60          0.577 um  +52.6 ps     not run
Above, vias inside the pins                     53          0.587 um  +58.7 ps     not run
==============================================  ==========  ========  ===========  ============

The kept layout was built by the committed flow at commit 8accde6 and gave the
same DEF as its variant. Against run 013 it has 606 tree buffers in the core
domain in place of 657, 51,668 final cells in place of 51,669, 6.1% SLVT cells
in place of 2.1%, and a sign-off slack run (``--only slack,electrical,clocks,
routing,ir``) that passed with setup +74.9 ps at SS and hold +15.8 ps at FF.
IR drop stayed at 2.72%.

The remaining pieces, by cause, are listed below.

=====================================  ==================  ==================
Cause                                  Run 013 layout      This layout
=====================================  ==================  ==================
M6 landing beyond the pin              37 at 20 pins       19 at 11 pins
Root net with double spacing           15 at 3 pins        5 at 4 pins
Via stack beside the pin               15 at 10 pins       28 at 11 pins
Pad past the end of a pin              9 at 8 pins         1 at 1 pin
Total                                  76, 1.110 um        53, 0.587 um
=====================================  ==================  ==================

4. Open
=======

Rule 2 still fails, on 53 pieces at 26 pins. The M6 landings now go one track
beyond a pin where the tracks over it are taken or where the router prefers
the next one, and the stacks beside a pin stand on the next M5 track when a
signal net runs over the pin on M5. The stacks beside a pin reach at most
23 nm past the grown box. Both are choices the router makes at a pin, which no
setting tried here controls. The region adjustment, trunk-first routing and the
skew of the variants marked "not run" were judged by the piece count alone.
