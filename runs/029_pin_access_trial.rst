.. ============================================================
.. 029_pin_access_trial.rst : chip-level routing of the abstract
.. ============================================================

====================================================
Run 029: chip-level routing trial and abstract fixes
====================================================

1. Run
======

The chip-level routing trial (``make pin-access``, ``scripts/pin_access.tcl``,
4 threads) was run on release 1.2's hand-off abstract and, after the fixes
below, on abstracts written by ``flow/handoff_layout.tcl`` from release 1.2's
databases of both grades (commit e30e660) and from the short strip's first
routed database (run 028). The trial places the abstract in R0 in a die 4 um
larger on each side, routes one chip net from beyond the outline to each signal
pin and one chip net across the block on every reserved M7 track, all on M1 to
M7, and passes when every net routes with no router violation, no wire over an
obstruction and every crossing net on its own track.

2. Release 1.2's abstract
=========================

The trial failed on the abstract as handed off::

    block signal pins: 527 (north M5 198, south M5 204, west M4 80, west M6 45); crossing nets on M7: 1536 in 48 groups
    nets: 2063, routed 2063, unrouted 0, with wire over an obstruction of the block 60
    router violations: 3597
    crossing nets on their own track: 993 of 1536, groups with a net off its track: 48 of 48
    pin_access: FAIL, 129 faults

Two faults of the abstract caused it. The router took each obstruction beside a
window for wide metal and kept 0.072 um from it, while a chip wire on a pin is
one minimum spacing away, which gave 284 spacing violations at the windows of
230 pins. The M7 obstruction ended on the metal edge of each group's outer
tracks, so the router could not use those tracks, and the nets pushed off them
jogged in the margins. The integration notes also gave an instance origin at
which the groups' tracks lie 0.016 um off the kit's M7 tracks.

3. Fix
======

The obstructions of M4 to M7 now carry the layer's minimum width as their rule
width, the M7 obstruction stands back one spacing (0.032 um) from each group,
and both margins come from the tech LEF by query. The abstract generation
checks every opening against the routed database (``scripts/check_openings.tcl``)
and fails if block metal lies in an opening or a wide shape stands closer to
one than its spacing allows. The integration notes give the origin as 0.048 um
past a multiple of 0.192 um in x.

==============================================  ==========  ================  =======
Abstract                                        Violations  Crossing nets on  Verdict
                                                            their own track
==============================================  ==========  ================  =======
Release 1.2 as handed off                       3,597       993 of 1,536      FAIL
Rule widths alone                               2,263       1,148 of 1,536    FAIL
Corrected, 900 MHz databases                    0           1,536 of 1,536    PASS
Corrected, 1 GHz databases                      0           1,536 of 1,536    PASS
Corrected, short strip (run 028)                0           1,248 of 1,248    PASS
==============================================  ==========  ================  =======

Each passing trial took 1.1 to 1.4 s, of which the detailed route took 0.4 to
0.5 s. The two grades' corrected abstracts compare equal (607 obstruction
shapes) and pass the abstract check. ``make pin-access-bad`` fails as expected
on a missing and a cut abstract, on a window closed over ``miss_valid`` and on
a closed group, and ``make check-openings-bad`` on five damaged abstracts.

4. Not met or not checked
=========================

The short strip's first grid failed the openings check: five VSS via stacks
over an index way had M7 pads 0.188 um wide 0.046 um from a group's outer
track, where 0.072 um is needed. The derivative's index straps now keep 0.2 um
from the groups (commit 2232512). The detailed router ignores an obstruction
that overlaps or touches a pin, so the trial checks for chip wire over an
obstruction itself; a window closed by obstructions that touch the pin without
overlapping it would still pass. The open router was not run as a second
opinion. The trial shows neither the chip's timing nor its congestion, nor a
mirrored instance.
