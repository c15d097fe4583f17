Clock trunk rule and insertion
==============================

The third whole run left 144 faults in the trunk report (207 um of trunk wire at
minimum width, 706 um below met4 away from pins) and clk_line insertion at ss 10 ps
over its 3.5 ns target. Each trial below ran from the same placement through the
clock tree, routing and the final DEF, with the trunk report and the clock report on
wires extracted at each corner (about 2 minutes a trial, layout scripts as named).

The latest branch
-----------------

The latest register (3.510 ns at ss) sat under the clock gate of engine 0's inner
FIFO entry 5. Stage by stage from the pin: root buffer and feed inverter 0.55 ns, spine
inverter and rib buffer to 2.20 ns (channel 0 has the longest spine stretch), one
balancing delay cell of 0.24 ns, then 0.61 ns through the sdlclkp_4 gate into 83 fF,
and 0.45 ns through the tree builder's clkbuf_16 to the registers. The gate's net to
its two tree buffers was 334 um of met4 and met5 for 62 um between its pins: at
twice the width the router detoured round the crowded FIFO, which also made the
gate slow. Its registers' clock pins saw 0.46 ns of slew on that net. The same kind
of gate net carried all three met3 hops (122, 135 and 51 um).

Changes
-------

1. Each clock gate drives clkbuf_16 buffers placed beside it, one for every group of
   its registers, and these drive the registers. The tree builder works below the
   taps and clk_apb only, so a gate's trunk net is a few microns long.
2. A met5 blockage over each track next to the straps over the SRAM supply bars
   (8 tracks), where a trunk wire at twice the width breaks twice the spacing.
3. One buffer for 38 registers gave 0.25 ns of slew at tt against sign-off's 150 ps
   (1,112 register clock pins over, ``--only clocks`` on the first trial), so a
   buffer takes at most 16, later 20, registers; and gates move to the middle of
   their registers, since the placer, which does not weigh clock nets, had left some
   up to 470 um away.
4. The rib buffers of a half channel stood stacked on the channel axis between the
   spine lanes; they now stand in a row across the axis just outside the lanes.
5. The ECO stage routes faulted trunk nets again (``eco.rst``).

===============================  =======  ======  ======  =========  ===========
trial                            trunk    narrow  below   insertion  skew at ss,
                                 faults   (um)    met4    at ss      slew at tt
                                                  (um)    (ns)       (ns)
===============================  =======  ======  ======  =========  ===========
third whole run (c369068)        144      207     706     3.510      0.575, 0.13
1 and 2                          23       54      34      3.193      0.376, 0.25
3, at most 16 registers a buf.   30       .       122     3.215      0.373, 0.20
3, gates to their registers      27       .       114     3.225      0.462, 0.13
4, rib row (commit ae965c9)      6        2       33      3.246      0.441, 0.13
3 at 20 registers                13       .       .       3.253      0.451, 0.14
after the ECO (8526c4c)          0        0       0       3.253      0.451, 0.14
===============================  =======  ======  ======  =========  ===========

The last rows are the layout of the fourth whole run and of the release run, which
came out the same. Insertion now has 0.25 ns of margin and skew 0.15 ns. The earliest
clock pins at ss and tt are SRAM clock pins of engine 2. The latest register at every
corner is ``gen_engine[1].u_engine.out_word[1]`` at (1374, 1121) um, in the channel
between the SRAM columns of engines 1 and 2, read stage by stage at ss on the release
run's extracted wires without OCV (capture clock of its setup check)::

    clk_line (in)                              0.033  12.833
    clk_line_root_buffer/X  clkbuf_16          0.490  13.323
    clk_line_feed_buffer/Y  clkinv_16          0.522  13.844
    clk_line_spine_2_buffer/Y  clkinv_4        0.536  14.381   8 loads, slew 0.431
    clk_line_rib_2_north_0_buffer/X  clkbuf_16 0.431  14.811
    clk_balance_141_buffer/X  clkdlybuf4s50_1  0.877  15.689
    clk_line_tap_2_north_2_buffer/X  clkbuf_16 0.360  16.048   26 loads
    out_word[1]/CLK                            0.004  16.053   (3.253 ns after the edge)

So the latest branch is one that came out early on the first global route and got
a balancing delay cell of 0.88 ns, which made it the latest once extracted: the
balancing cell, not the spine's depth, sets the latest branch. The spine inverter of
channel 2 is a clkinv_4 with 8 loads and 0.43 ns of slew, a second place to gain.

Tried and not kept
------------------

* A placement density of 0.45 in place of 0.55 left only 2 trunk faults, but the
  spread registers made the tree builder put three levels below some taps: clk_line
  skew at ss rose to 1.11 ns and insertion to 3.56 ns.
* Widths and spacings for met1 to met3 in the trunk rule, to make those layers dear
  for trunk nets, made the router narrow far more met4 and met5 wire: 51 faults.
* Routing again, in the ECO, every signal net with a pin within 15 um of a fault
  as well as the faulted trunk nets: each round moved the faults elsewhere and
  left more of them (9, 13, 14 in one pass; 26, 21, 21 in the next), against 4 and
  then 0 when only the faulted nets are routed again, all trunk nets first.

What limits further margin: the dense area of engine 1's inner FIFO in channel 1,
where the router still narrows or drops a few trunk wires on the first detailed
route, and the balancing step's delay cells, which are coarse against the 0.25 ns
of insertion margin and set the latest branch.

Release 1.2
===========

Release 1.2 is laid out anew with spare cells, and the trunk has to close on the
first detailed route, with the ECO's trunk repair left as a guard that finds nothing.
The trunk report below is read after the first detailed route, before the ECO's first
round. Each trial ran from placement through the clock tree, the first detailed route
and the ECO at 8 threads (about 4 minutes); trials A to E ran on the spare plan of
c3e5b0e, F to H on the integrated plan with the register blocks' regions.

=====  ===============================================  ==========  ================
trial  change                                           faults      ECO rounds to 0
                                                        (nets)      (func, shift)
=====  ===============================================  ==========  ================
 .     merged flow with spares (c3e5b0e)                14 (11)     3, never
A      trunk's own route keeps to met4 and met5;        19 (6)      1, 0
       spine load counts its wire to the rib rows;
       spare gates balanced at median depth
B      A with sizing at 12 fF a unit of drive, edge     37 (12)     never (clk_line)
       keep-out open on the pin's layer only, edge
       metal counted
C      B with the keep-out opened on every layer again  59 (17)     2, 1
       (5a94e31)
D      C with the rib's shared delay at the rib buffer  3 (1)       2, 3
       (e87c182; 286 delay cells to 127)
E      D with three free sites beside clock gates and   0           nothing to mend
       their leaf buffers (07e9945)
F      E on the integrated plan (ac3b2aa)               14 (4)      stopped
G      F with rib buffers 20 um apart                   11 (5)      4, 0
H      G with no tap between the rib rows (09c7c7e)     1 (1)       4, 0
=====  ===============================================  ==========  ================

The faults of the merged flow had three causes. Short trunk nets between
neighbouring clock cells (a FIFO entry's gate and its leaf buffers, a chain of
balancing cells) ran on met1 to met3 between their pins, since nothing but the
guides kept them up; the trunk's own route now has met4 as its lowest layer, and no
trial since has had wire below met4 away from pins. The inner FIFOs' 18 clock gates an
engine stood packed at the middle of their registers, each with two clkbuf_16 beside
it and one or two balancing cells in front, so a few rows held some 70 trunk nets at
twice the width and spacing; the shared delay at the rib buffer (D) and the padding
(E) cleared that. In the integrated plan the register blocks' regions and the extra
spares moved the engines' logic, and the faults moved to the rib rows (spine drops
beside the next rib buffer's net at 14 um) and to channel 2's north taps, which stood
among the east hub's lanes (G, H).

Trial H is the layout of the 1.2 sign-off run. Its one fault is
``clk_line_rib_0_north_3``, 25.5 um of met5 at 1.6 um between a VDD strap at
y 1,183.3 um, a VSS strap at 1,195.9 um and the blocked track above it, where the
macro grid's straps over the SRAM supply bars meet the regular straps at the face of
engine 0's north bank. The rib net crosses there to the FIFO gates' copies at the
die's west edge. The ECO's guard took four rounds to mend it, with every trunk net
free to move; a round with no fault to mend holds the trunk as the first route did.

Tried and not kept in 1.2
-------------------------

* The edge keep-out open on the pin's own layer only (B): ``clk_line`` then rose to
  met5 at minimum width 2.4 um from the edge, a fault that no ECO round mended. With
  the keep-out open on every layer and edge metal counted, the router keeps every
  wire at least its layer's spacing from the edge.
* The long upper trunk (root, feeds, spines, ribs) as the router's first nets in the
  trunk's own route: the same result as without.
* In the ECO, holding every trunk net that keeps its wire while the faulted ones
  route: a faulted rib net among engine 0's FIFO gates kept its faults through five
  rounds. Rerouting as well the trunk nets within 30 um of a fault took one fault
  to 26 on 11 nets in the first round.

Clock skew of the 1.2 layout
----------------------------

The own clock report of trial H fails at ss: clk_line arrives between 2.537 and
3.164 ns, a skew of 0.627 ns against the specification's 0.6 ns (tt 0.384 ns and ff
0.263 ns pass). Inside a branch the registers lie within 0.03 ns of each other, so
the skew is between branches: the east channels' branches come out early and engine
0's inner-FIFO gates late. Against the extraction of the routed layout, the global
route's estimate on which the balance prices the branches reads each branch's latest
register too early by 0.14 ns on average for taps and 0.23 ns for gates, scattered by
0.09 ns, and by about 0.23 ns more in channels 0 to 2 than in channels 3 and 4 (both
read with the derates). The balance trims to 0.12 ns on that reading, so the scatter
and the channel bias reach the layout.

The register blocks' regions of the integrated plan set this off. The same scripts
with the regions taken out gave 0.484 ns at ss (insertion 2.934 ns), but the
placement then failed the units rule and the spares' reach, which is why the
regions are there. Three attempts within the flow did not close it and were not
kept:

* Gate branches priced 0.085 ns later in the balance (the mean difference above):
  0.634 ns.
* Every branch more than 0.3 ns early delayed again in the ECO's functional session
  on its extraction: delay cells on 161 of 260 branches (the latest branch is 0.3 ns
  past most), rib nets rerouted, 19 to 37 trunk faults left after five rounds.
* The same trim right after the trunk's own route, on its extraction, before any
  signal is routed: delay cells on 156 branches; locked neighbours pushed them up to
  18 um from their branch onto short trunk nets at minimum width (13 faults the ECO
  did not mend), and with only trunk cells locked the signal route did not converge.

A balance on the extraction needs the delay cells placed before the trunk is routed,
so the next step is a second placement of the balance cells from the trunk's
extraction, or a trunk whose branches reach the margin's register blocks through a
rib of their own.

Skew closed on sign-off's extraction
------------------------------------

The own clock report of the 1.2 sign-off run read the hand-off parasitics, which the
router wrote with its own extraction and the kit's rules. The open extractor that
sign-off runs (OpenROAD's, with the same rules) reads the same layout differently:
on it, clk_line arrives between 2.281 and 2.991 ns at ss, a skew of 0.710 ns, not
0.627 ns. Branch by branch the router's extraction read 0.09 to 0.32 ns later than
sign-off's, the least at the engines' gates and the most in channel 4, so no single
scale closes the gap. ``scripts/clock_branches.tcl`` runs the open extractor on a
DEF in 23 s a corner; the SPEF it writes equals sign-off's (every branch's latest
arrival within 1 ps on the 1.2 layout).

Against that reading, the balance's estimate (global route, correlated layer RC)
read each branch early or late by -0.33 to +0.29 ns (sd 0.12 ns): channel 4's taps
late by about 0.3 ns, the engines' inner-FIFO gates early by about 0.2 ns. Part of
that is coupling to the signal wiring, which does not exist when the balance runs:
the trunk alone, routed and extracted before the signals, read a mean 0.14 ns early
against the finished layout, with sd 0.05 ns between branches. Part is the
extractors' own difference (the router's extraction of the finished layout against
sign-off's: sd 0.04 ns between branches), and the rest is the estimate's. None of
these is known before the layout exists, so the balance now takes a correction for
each branch, measured on an earlier
layout of the same placement, and prices the branch at its estimate plus its
correction. The difference between the corrections of two successive layouts, with
their different delay cells, was 0.04 to 0.05 ns (sd) a branch, well under the 0.12
ns spread that they remove.

The balance also looks twice: once its delay cells are placed, it prices every
branch again on a new global route, adds cells where a branch still lacks 0.12 ns,
and swaps delay cells among clkdlybuf4s15, s18, s25 and s50, which share a
footprint (0.46, 0.48, 0.60 and 0.93 ns at ss), where that narrows the spread. The
nominal delays are now those the cells take at ss in place (0.93, 0.47 and 0.29 ns
for clkdlybuf4s50_1, clkdlybuf4s15_1 and clkbuf_2, against 0.85, 0.45 and 0.25).

=====  ========================================  ======  ============  ===========  ============
run    change                                    delay   branches at   own clock    trunk faults
                                                 cells   ss, derated   report skew  after the
                                                                       at ss        first route
=====  ========================================  ======  ============  ===========  ============
 .     1.2 sign-off layout (0659477)             148     not read      0.710 ns     1 (1 net)
1      second look, no corrections               257     0.795 ns      not run      not read
2      corrections from run 1                    215     0.430 ns      not run      not read
3      corrections from run 2 (661c6e6)          205     0.418 ns      0.381 ns     38 (12 nets)
4      far rib buffers half way to their loads,  224     not read      0.459 ns     5 (3 nets)
       corrections of run 2
5      corrections from run 4 (85cdc2e)          211     0.513 ns      0.464 ns     6 (3 nets)
6      corrections from run 5                    214     not read      0.554 ns     19
=====  ========================================  ======  ============  ===========  ============

The branch column is the spread of the branches' latest arrivals with the derates on
sign-off's extraction (``make balance-corrections``), the clock report's the spread
over all 7,340 clock pins without them. In run 3 clk_line arrives between 2.335 and
2.716 ns at ss (tt 0.227 ns, ff 0.152 ns of skew); insertion fell by 0.28 ns
against the 1.2 layout on the same reading, since the target is no longer raised by
branches whose estimate read early. Setup at ss with aging rose from +0.568 to
+1.071 ns: the worst path of 0659477 ran from a late launch in channel 0 to an early
capture in the east, and both ends moved in.
The corrections in ``flow/balance_corrections.txt`` are
those of run 2; ``make balance-corrections`` writes the next ones into the build
folder, and they are copied by hand. Built from scratch, the flow needs them to
reproduce run 3; without the file, the balance runs uncorrected (run 1). The
generator fails on an arrivals file that lacks a branch of the balance or has a
line it cannot read (both tried), and the balance fails on a corrections line that
it cannot read.

The first detailed route of run 3 left 38 trunk faults on 12 nets, against 1 on 1
net in the 1.2 layout: short stretches of met4 and met5 at minimum width beside trunk
cells among engine 2's inner-FIFO registers and channel 2's taps. The balance places
57 more delay cells, each with its trunk net, into those clusters. The ECO's guard
mended them in three rounds of the functional session and one of the shift session,
and the final trunk report has no fault. Three free sites beside each delay cell, as
beside the gates, were tried on the same scripts: 24 faults after the first route,
and the guard did not converge in five rounds, so it was not kept. The same run
without the second look's added cells (its swaps kept) placed 130 delay cells and
left 10 faults after the first route, which the guard mended in one round, but
clk_line skew at ss came out at 0.531 ns on sign-off's extraction (tt 0.292, ff
0.210 ns), over the 0.5 ns aim; the skew decided for the added cells.

Runs 4 to 6 move a rib buffer whose loads lie on average more than 400 um from its
rib row half way towards them on the channel's axis (``rib_reach`` in
``flow/clock_trunk.tcl``). Only the last rib of channel 1's south half moves: it ran
1,280 um to the register blocks on the south margin and had 0.407 ns of slew at ss,
over the 0.40 ns aim. In run 5 it has 0.305 ns and the worst trunk net is
``clk_line_spine_1`` at 0.381 ns, which now drives the first half. The first detailed
route left 5 and 6 faults on 3 nets (short met4 and met5 at minimum width beside a
FIFO gate of engine 2, a tap of channel 2 and a gate of engine 0), which the guard
mended in one round.

Run 5 is the layout of 85cdc2e, with the corrections measured on run 4. Run 6, with
the corrections of run 5, came out worse (0.554 ns): from one layout to the next the
corrections moved by 0.06 ns (sd) a branch and one gate's by 0.34 ns, as its
route changed. So the corrections do not converge by repetition; a layout's skew is
known only once it is extracted, and a change to the placement or the trunk needs a
new measurement. Run 5 was kept over run 3 for its trunk: every trunk net under
0.40 ns and 6 faults after the first route against 38, at 0.464 ns of skew, within the
0.5 ns aim.


Trunk closed on the first detailed route
----------------------------------------

The 6 faults of 85cdc2e were all there before any signal net was routed. The trunk's
own route (the trunk alone, every other net waiting) ended with 86.8 um of wire on
10 nets written at the minimum width, where the router could not keep the trunk
rule, and the hold then kept that wire through the signal route. Three of those
nets had narrow wire more than 5 um from their pins:

===========================  =============================================  ==========================
net                          narrow wire                                    what stands there
===========================  =============================================  ==========================
``clk_line_tap_0_north_5``   24.2 um of met4 and 5.7 um of met5 at x 131    taps 4, 5 and 6 of channel
                             um, next to the tap's buffer                   0 north and a delay cell
                                                                            within 14 um, the tap
                                                                            across the VSS strap at
                                                                            x 128.9 um
``clk_line_tap_0_south_9``   met4 and met5 beside its first leaf buffer     the leaf buffer's input
                                                                            under the VDD strap at
                                                                            x 156.5 um
``clk_line_tap_2_south_12``  met4 and met5 over tap 16's buffer             taps 12, 13 and 16 and a
                                                                            delay cell abutting, tap 12
                                                                            across the VSS strap at
                                                                            x 1453.7 um
===========================  =============================================  ==========================

In each a tap or leaf buffer stands across a met4 strap next to other trunk cells,
so the via stacks of several trunk pins compete for the few met4 tracks left at the
trunk's width and spacing.

Moving the trunk cells was tried first (from the placement of 85cdc2e, the same
balance and corrections). Every cell on a trunk net moved along its row to the
nearest site that keeps 1.2 um (the trunk's met4 width and spacing) to each strap
and to the next trunk cell, and the other cells were legalized around them: 623 of
1,107 cells moved, 3.7 um on average. The trunk's own route then narrowed 474 um on
14 nets, and the first detailed route had 51 faults on 13 nets, among the rib and tap
nets of channels 1 and 2 that had been clean. Like runs 3 to 6 above (38, 5, 6 and 19
faults from small changes of the trunk cells), the narrow places move with the cells,
and a placement rule did not remove them. It was not kept.

What was kept is a second look at the trunk alone (``flow/detail_route.tcl``). After
the trunk's own route the trunk report reads the design, in which only the trunk is
routed. Each net that it faults loses its wire and is routed again ahead of the rest
of the trunk, which keeps its wire, up to three passes, and only then is the trunk
held while the signal nets route. On the placement of 85cdc2e:

==========================================  ==================================
reading                                     trunk report
==========================================  ==================================
trunk's own route, pass 1                   6 faults on 3 nets (the same three)
trunk's own route, pass 2                   0 faults
after the first detailed route (ECO, func)  0 faults
after the first detailed route (ECO, shift) 0 faults
final DEF                                   0 faults
==========================================  ==================================

The ECO's rounds in that run routed only the nets of its hold repairs (23 in the
functional session); the guard found no trunk fault. The stage stops with an error
when the report writes nothing (tried with a report command that fails). The trunk's
own first pass still narrows those three nets, so the cause is worked round by a
second pass of the trunk route, not removed; the record of the passes is
``5_route_trunk_passes.txt`` in the route reports.

This layout is that of 52a872d: the placement, the balance and its corrections are
those of 85cdc2e, and only the three tap nets and the signal wiring around them
changed. clk_line arrives between 2.436 and 2.895 ns at ss on sign-off's extraction
(skew 0.460 ns; tt 0.243, ff 0.164 ns), every trunk net is under 0.40 ns (worst
``clk_line_spine_1``, 0.381 ns), setup at ss with aging is +0.839 ns and hold
+0.095 ns (``runs/signoff-1.2.txt``).

The second pass was probed once more on a layout with other delay cells: the same
scripts (001c61a) with the balance left uncorrected (``make eco ROUTE_THREADS=4
BALANCE_CORRECTIONS=``, a build of its own). The passes did not fall steadily, since
routing the faulted nets first pushed other trunk nets aside:

==============================  =============================================
reading                         trunk report
==============================  =============================================
trunk's own route, pass 1       11 faults on 6 nets (taps and a rib of
                                channel 2 north, two gate nets)
pass 2                          6 faults on 3 nets (other nets)
pass 3                          10 faults on 4 nets (gate nets of engine 1)
pass 4                          0 faults
after the first detailed route  0 faults (functional and shift sessions)
==============================  =============================================

It closed on the last pass that ``TRUNK_PASSES = 3`` allows. A layout on which the
passes do not close goes on with the faults left, the trunk report after the first
detailed route shows them, and the ECO's guard routes them again as before; the
passes give no bound on that.
