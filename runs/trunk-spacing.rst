Clock trunk spacing on release 1.2
==================================

Every clock trunk net is routed on met4 and met5 at twice the minimum width and twice
the minimum spacing. The trunk report reads the widths and layers only, so
``scripts/trunk_spacing.py`` measures the spacing. It reads the final DEF with the
technology, cell and SRAM LEFs, takes every trunk shape on met4 and met5 (wire, via
pad and patch) and finds each shape of another net or object on the same layer that
is nearer than twice the LEF spacing of the two shapes: 0.6 um on met4 (0.8 um beside
metal 3 um wide or more) and 3.2 um on met5. Both spacing tables have a single
parallel-run column of 0, so the distance is taken edge to edge and Euclidean, corners
included. A neighbour is another trunk net, a signal net, a supply strap or its via
pads, a macro's obstruction, or a macro, cell or block pin. Pairs of one trunk net and
one neighbour whose gaps touch are one place. A place is pin access when the trunk
shape's edge that faces the neighbour lies within 5 um of a cell or port that the
trunk net connects, the reach that the trunk report uses for wire below met4. Any
place beyond that fails the check, and an input that the measure does not read stops
it with exit code 2.

The trunk nets are those of the trunk report, together with any net that carries the
trunk rule. The router puts antenna diodes on trunk nets, and the trunk report took a
diode for a sink until the fix recorded below, which made 24 trunk nets leaf nets
(``clk_line_spine_0``, ``clk_line_spine_3`` and 22 ribs). The measure left diodes out
from the start, which gives the 475 nets that carry the trunk rule. Read back from the
router's database, the measure's 62,283 shapes on met4 and met5 (wires, vias, straps
and SRAM obstructions) are the router's own, box for box. A brute-force search over all
shape pairs gives the same 27 pairs.

Release 1.2
-----------

``make trunk-spacing-1.2`` on the final DEF of the release (``runs/trunk-spacing-1.2.txt``,
9 s):

===========  ==========  ======  =====  ====  ====
kind         pin access  beyond  total  met4  met5
===========  ==========  ======  =====  ====  ====
trunk        0           1       1      0     1
signal       0           0       0      0     0
supply       7           4       11     10    1
obstruction  0           1       1      1     0
pin          0           0       0      0     0
total        7           6       13     11    2
===========  ==========  ======  =====  ====  ====

So the check fails on 6 places::

    beyond met4  obstruction clk_line_tap_0_north_5   246.015 1218.120 0.490 0.60 taper via M4M5_PR ... u_bank0.u_macro
    beyond met4  supply      clk_line_spine_0         130.745 1068.520 0.450 0.60 taper via M4M5_PR via  VSS
    beyond met4  supply      clk_line_tap_0_north_5   213.545 1218.120 0.450 0.60 taper via M4M5_PR via  VDD
    beyond met4  supply      clk_line_tap_2_north_4  1455.545 1031.120 0.450 0.60 taper via M4M5_PR via  VSS
    beyond met4  supply      clk_line_tap_2_north_4  1455.545 1163.720 0.450 0.60 taper via M4M5_PR wire VSS
    beyond met5  trunk       clk_line_tap_0_north_2   281.635 1122.920 3.010 3.20 wire  wire clk_line_tap_0_north_5

No signal net comes nearer than the rule allows, so the hold's obstructions work for
signals. The detailed route before the ECO (``base/5_2_route.odb``, written as DEF)
has 18 places, the same 6 beyond the pin access.

The router's count
------------------

The router warns, in the signal route of the base, that the trunk rule's spacing is
not kept at 6,321 places beside fixed wires. We read the routed database of the base,
held the trunk as ``flow/trunk_hold.tcl`` does and ran the detailed route on it again
(nothing is left to route, 20 s). That gives 6,321 places, and the same 38,213
violations as the log. Then we changed the hold alone:

=================================================  ===============
trunk in the signal route                          places counted
=================================================  ===============
held, obstructions grown by one spacing (flow)     6,321
held, obstructions the size of the shapes          2,211
special nets, no obstructions                      2
plain nets                                         2 (reported as written at default width)
=================================================  ===============

So the router counts a held trunk shape beside an obstruction of the hold. An
obstruction belongs to no net, so a trunk wire next to its own net's via pad, or
next to another trunk wire at exactly 0.6 um (whose obstruction reaches 0.3 um
nearer), is a place. Counting the pairs of a held shape and another held shape's
obstruction nearer than the rule gives 6,918 with grown and 2,497 with plain
obstructions. This is about 10% above the router's figures, because we do not know
how the router groups its pairs. In that count, 58% of the pairs lie between
different trunk nets and 42% within one net. The ECO's sessions hold only 451 nets
and report 4,203 places.

The 2 places that are left are two of ours, on met5: ``clk_line_tap_0_north_2``
against ``clk_line_tap_0_north_5`` (3.01 um, end to end) and
``clk_line_rib_0_north_3`` against ``clk_line_tap_0_north_5`` (2.32 um, pin access).
With either net's wire removed the router counts 1, and with both removed it counts
none. The other 16 of our 18 places in that route lie on trunk shapes that the router
wrote as TAPER. Such a shape takes the default rule and so keeps only the layer's own
spacing (0.45 um against 0.3 um). The router's count therefore holds 2 real places
and 6,319 obstructions of the hold, while 16 real places are missing from it. It
cannot stand for this measure.

Cause
-----

Nine of the 10 met4 places beside straps, and the one beside the SRAM, are via pads of
M4M5_PR. Its met4 pad is 1.18 um square against the trunk's 0.6 um wire. The router
lays the trunk wire two met4 pitches (1.84 um) from the strap's centre. The wire then
keeps 0.74 um, but its pad comes 0.29 um nearer, to 0.45 um. The pad needs three
pitches (2.76 um), or a centre at least 1.99 um away. The router writes these vias as
TAPER, and nothing else looks at them. The trunk report reads only wire paths, the
router's own check takes a TAPER via at the default rule, and the hold's grown
obstructions keep signals away but not straps or macros. Those are there before the
trunk's own route. The SRAM place is the same with the macro's met4 obstruction at
its west face, where the pad keeps 0.49 um and the wire 0.78 um. TAPER is no sign of
pin access here. Of the 468 TAPER shapes of the trunk on met4 and met5, 196 lie more
than 5 um from any pin, and some lie 237 um away (``clk_line_spine_3``). The met5 place is two
trunk wires of channel 0 north that end 3.01 um apart on one track. The router's own
trunk route left it, and the hold kept it.

Each place can be mended in metal only, and only trunk nets change:

* via pad beside a strap or the SRAM edge (5 beyond, 6 in pin access): move the trunk's
  met4 wire with its via one met4 track (0.92 um) further from the strap, which
  leaves the pad 1.37 um away. This is routed with the hold's obstructions in place,
  so that no signal neighbour closes in;
* met5 end to end: pull one wire's end back by at least 0.19 um, or move its via.

Met4 and met5 then leave the frozen layers, so the comparison of the DEFs must show
every other trunk and strap shape unchanged, and the trunk report and this measure
must judge the result.

For the next base the trunk's own route should keep its distance from straps and
macros as the hold keeps signals away from the trunk. While the trunk routes alone,
an obstruction over each strap, strap via and macro met4 obstruction, grown by one
spacing, makes every trunk shape keep twice the spacing, via pads included. This
measure should then run after the trunk's own route and in the route checks, with
no place beyond the pin access. The trunk report and ``flow/clock_nets.tcl`` should
not take an antenna diode for a sink. The ECO finds its trunk nets again with the
latter, so it held only 451 nets, and 23 of the 24 nets that carry diodes changed
between the base route and the final DEF, mostly in their TAPER marks and in four
nets near pins. The trunk report saw none of them.

Negative check
--------------

``make trunk-spacing-negative`` (72 s) damages three copies of the final DEF. In the
first, the 4 um met4 wire of a signal net is moved to the track beside a trunk wire
(0.47 um). In the second, a met4 VDD strap is added 0.40 um from a trunk via pad. In
the third, a trunk met4 wire is added 0.40 um from an SRAM's met4 obstruction. Each
place is beyond the pin access. Since the release already fails, the target requires
exit code 1 and the damaged place, with its neighbour, among the places beyond::

    found: beyond met4 signal      _00524_        1457.355 1233.470 0.470 0.60 wire        wire        _00034_
    found: beyond met4 supply      _00513__copy1  1830.210   75.720 0.400 0.60 via M4M5_PR wire        VDD
    found: beyond met4 obstruction _00513_         246.060 1327.120 0.400 0.60 wire        obstruction gen_engine\[0\].u_engine.u_bank0.u_macro

A fourth copy with a polygon in VDD's wiring stops the measure with exit code 2. The
place check itself fails on the release's own report, which lacks the damaged place.

Not checked
-----------

Only met4 and met5 are measured. Trunk wire below met4 lies within the pin access
by the trunk report. Spacing rules other than the two tables (end of line,
minimum step, cut spacing of via4) are left to sign-off's DRC, and merged shapes are
treated as separate rectangles, so the width used for a spacing-table row is that of
the rectangle. The router's grouping of pairs into places is not known, so the
figures for grown and plain obstructions are matched to within about 10%, not
exactly. No mend was tried.
