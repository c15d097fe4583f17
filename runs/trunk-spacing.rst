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
exactly. The mend of release 1.3 follows.

Mended in release 1.3
---------------------

Release 1.3 is a metal-only ECO of the routed 1.2, so its trunk is 1.2's and has the
same 13 places and 6 beyond the pin access. The trunk report had a fault of its own.
Once a diode no longer counts as a sink (in ``scripts/trunk_report.py`` and in
``flow/clock_nets.tcl``), it reads 475 trunk nets instead of 451, and 2 of the 24
nets that it used to skip fail. On the final DEF of 1.2, and on that of 1.3 before
the mend, it gives the same lines::

    clk_line_rib_0_north_3  clock_trunk  394.1  161.2  met4:0.3/0.6 met5:1.6/3.2  30.6  12.0  0.0  FAIL
    clk_line_spine_0        clock_trunk  666.9  468.0  met4:0.3/0.6 met5:1.6/3.2  10.7   5.9  0.0  FAIL
    475 trunk nets and 622 leaf nets from clk_line clk_apb
    8 faults

These are 8 pieces of met4 and met5, 41.3 um together, that the router drew at
minimum width more than 5 um from any pin, where it could not keep the rule. The
other 22 nets pass. The report before the fix passed both files with 0 faults on
451 nets.

The ECO now starts with a session of its own, ``flow/metal_eco_trunk.tcl``, that edits
the named nets of ``eco/trunk_nets.txt`` on the base's database. The edits are
in ``eco/trunk_mend.tcl``, and only the mended database goes on to the rewire.
A via that sits beside a strap or the SRAM moves off the wire's track. The met4
wire stays where it is, and a stub of trunk wire inside the pad joins the two.
A met5 wire that ends on the via follows it. A narrowed piece takes the trunk rule
again. Each net must change, stay Manhattan and remain one piece of wire, or the
session stops, and the comparison of the DEFs checks that it keeps its pins. We saw
each of these checks fail once on a bad input (a via dropped from a record gives
1 piece before and 2 after, and a diode's pin taken off ``clk_line_spine_0`` fails
the comparison).

The moves that the places called for were not all possible. In a first trial each
wire moved one met4 track (0.92 um) with its vias. That brought five signal nets and
one other trunk net nearer than the rule, four of the signals onto the moved wire
itself, and only named trunk nets may change on met4. So the via moves only as far
as the rule needs:

=============================  ==================  ==================  =============
net                            place               edit                gap (um)
=============================  ==================  ==================  =============
``clk_line_tap_2_north_4``     1456.36 1031.12     via 0.15 um east    0.45 to 0.60
``clk_line_tap_2_north_4``     1456.36 1163.72     via 0.15 um east    0.45 to 0.60
``clk_line_tap_0_north_5``     245.18 1218.12      via 0.15 um west    0.49 to 0.64
``clk_line_tap_0_north_5``     278.53 1122.92      via and met5 end    3.01 to 3.26
                                                   0.25 um west
``clk_line_spine_0``           121.21 1095.72      met5 and met4       3.01 to 3.26
                                                   widened, via and    (new place
                                                   met5 end 0.25 um    avoided)
                                                   west
``clk_line_rib_0_north_3``     6 pieces            widened             no place
=============================  ==================  ==================  =============

Widening the met5 piece of ``clk_line_spine_0`` alone would have left its end 3.01 um
from ``clk_line_rib_0_north_3`` on the same track. That is why the router narrowed it,
so its end is pulled back with the widening.

Two places could not be mended that way. The M4M5 pads of ``clk_line_spine_0`` at
(131.56 1068.52) and of ``clk_line_tap_0_north_5`` at (214.36 1218.12) are 0.45 um
from a strap on one side and 0.64 um from a long signal wire on met4 on the other
(``_19711_`` at x 132.94, 93 um long, and ``net7554`` at x 215.74, 109 um long). A
1.18 um pad needs 2.38 um between the two and has 2.27 um, and a via moved 0.15 um to
clear the strap came 0.49 um from the signal. Rerouting the trunk branch around the
signal found no room on met4 or met5. So the two signal nets are routed again below
met4 with the rewired nets (``reroute_net`` in ``eco/spacing_edits.tcl``), and both
pads move 0.15 um east, off the strap. The two nets lose their met4 wire and their
M3M4 vias and gain none on met4 (the DEF comparison's ``--lowered``), and sign-off's
frozen check excepts them with the four trunk nets.

Run
~~~

``make metal-eco release-gds`` with the base from ``make base``, then the checks on
the result (the first mend without the two signal nets, then the release's):

======================================  ==============  ==============  ==============
check                                   1.3 before      first mend      1.3 mended
                                        the mend
======================================  ==============  ==============  ==============
``make trunk-spacing``, places          13              9               7
places beyond the pin access            6               2               0
trunk report (fixed), faults            8               0               0
trunk report, narrowed away from pins   41.3 um         0.0 um          0.0 um
``make metal-eco-compare``              not run         PASS            PASS
sign-off frozen                         not run         PASS            PASS
======================================  ==============  ==============  ==============

The measure's report after the mend ends::

    PASS: 7 places nearer than twice the minimum spacing, 0 of them beyond the pin access

The 7 places that remain are within 5 um of a pin of their trunk net, where the
router tapers the trunk to reach the pin; 6 are via pads at 0.415 to 0.45 um from a
strap and one a met5 taper 1.8 um from VDD (``runs/trunk-spacing-1.3.txt``).

The comparison of the DEFs finds the 33 nets that the edits touch and the 4 mended
nets changed, and every other net and special net the same text. The mended nets
changed on met4, via4 and met5 alone (3 to 6 routing statements each). Its negative
check now also moves a met4 wire of a trunk net that is not mended (``_00513_``) and
a met4 strap (VDD) by one track, and fails on each as on the other three. Sign-off's
frozen check holds via3 to met5 with the four mended nets and the two lowered signal
nets excepted. ``signoff run signoff/fec_decoder.toml --only drc,frozen,routing,antenna``
on the mended result passed all four (DRC 3 of 3 items in 1,305 s, 22 minutes in
all with 6 jobs). The mask comparison (``make gds-compare``) now lets via3, met4, via4
and met5 change, which only the DEF comparison can tie to the named nets. It passes,
with li1 and every front-end layer identical, and its negative check and
``make trunk-spacing-negative`` still fail as they must. A second
``make metal-eco release-gds`` gave the same final DEF, and the rewired nets' route
was the same as without the mend.

On the open extractor at ss (the hand-off's rules and via resistance, read by
``scripts/clock_branches.tcl`` and ``flow/trunk_slews.tcl`` on the DEFs before and
after) the mend moves no branch of clk_line by more than 2.7 ps.
``clk_line_spine_0`` goes from 0.273 to 0.274 ns of slew, the other three mended nets
keep theirs (0.240, 0.260 and 0.267 ns), and the latest arrival below spine 0 goes
from 3.247 to 3.248 ns. Since the slew report now reads the 24 nets with diodes as
well, ``clk_line_rib_2_south_2`` at 0.403 ns is the worst trunk net there, before
the mend and after it. The 1.2 records (worst 0.381 ns) left it out. It is under
the 0.45 ns clock limit, and the mend does not touch it.

The whole sign-off of the release run covers the mended result (``runs/signoff-1.3.txt``).

Cause and the next base
~~~~~~~~~~~~~~~~~~~~~~~

The places come from the trunk's own route, which sees the straps, their vias and
the SRAMs' obstructions only at the layer's spacing and so lays a trunk wire two
pitches from a strap, where its via pad is too near. The signal route then comes as
near to the held trunk as the rule allows, so in two places a signal wire stands on
the far side of such a pad, and no change to the trunk alone could clear both. The 8
narrowed pieces are where the trunk's own route could not keep the rule (next to
another trunk wire's end, for the piece of ``clk_line_spine_0``), and the trunk
report never saw them because it took their nets for leaf nets.

The next base's flow should change in three places. While the trunk routes alone,
an obstruction over every strap, strap via and macro met4 obstruction, grown by one
spacing, keeps every trunk shape, via pads included, at twice the spacing, and the
wire then lies three pitches from a strap. ``scripts/trunk_spacing.py`` should run
after the trunk's own route, beside the trunk report, so that a place fails the pass
there as a narrowed piece does, and again in the route checks. ``flow/clock_nets.tcl``
already takes a diode for neither sink nor clock cell, so the hold, the balance and
the ECO guard of the next base see all 475 trunk nets.

