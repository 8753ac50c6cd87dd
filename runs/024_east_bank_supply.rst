.. ============================================================
.. 024_east_bank_supply.rst : supply of the east history banks
.. ============================================================

========================================
Run 024: supply of the east history banks
========================================

1. Cause
========

In run 023 the static drop on VDD at SS was 13.1 mV (2.08%) at the history
bank ``u_history.gen_bank[14]``, against the grade's limit of 2.0%. The east
column of banks (``gen_bank[14]`` and ``[15]``, 378.4 to 395.1 um) lies beyond
the last VDD strap on M9 (375.2 to 376.8 um), and the M9 pins may not change.
Their current therefore runs along the M8 straps, which end at 387.4 um, and
down the two core M5 pairs over each bank. VSS has a strap on M9 over the
column and dropped 10.5 mV at worst.

Three changes below M9 were tried, each from the floorplan with a whole layout
at 8 threads, and judged by the sign-off command's power and drop checks at SS
on the routed layout and by the trunk landing ECO that followed.

2. Attempts
===========

=========================================  =========  =========  ====================
Grid of the 1 GHz grade                    VDD drop   VSS drop   ECO, shapes off M6
                                           at SS      at SS      and M7 at the end
=========================================  =========  =========  ====================
Run 023: three M5 pairs over each index    13.1 mV    10.5 mV    0
way                                        (2.08%)    (1.66%)
A: two to six M5 pairs over every SRAM     12.8 mV    7.43 mV    7 at 3 pins
(macro grid per instance)                  (2.03%)    (1.18%)
B: run 023 with M8 straps of 2.0 um        12.0 mV    9.87 mV    39 at 5 pins
(the kit's largest width)                  (1.90%)    (1.57%)
C: B and a VDD strap on M8 between each    6.51 mV    9.87 mV    0
two pairs (offset 14 um)                   (1.03%)    (1.57%)
=========================================  =========  =========  ====================

More M5 over the banks (A) moved the VDD drop by 0.3 mV, because the new straps
east of 387.4 um found no M8 to join and the current still left the bank
westward. It did help VSS, which has an M9 strap over the column.
The lateral path along M8 is the cause: widening M8 by a quarter (B) took 1.1
mV off, and doubling the VDD straps on M8 (C) halved the drop. VSS was not
changed and keeps its 9.87 mV at ``gen_bank[6]``.

The ECO's outcome changes with each layout. On layout A one pin was left without
a landing and the clock net ``_09784_`` was drawn open; the ECO now routes such
a net instead of holding it (commit 1863e0f), which left 7 shapes. On layout B
two buffer outputs found no landing, and two held nets were found open and
routed, which left 39 shapes at 5 pins. Layout C ended with none.

3. Result
=========

Grid C is kept (``flow/pdn_1g.tcl``): three M5 pairs over each index way, M8
straps of 2.0 um, and a VDD strap on M8 at 14 um from each pair. Its layout
was rebuilt in ``build/1g`` from the committed scripts.
