=====================================
Upset ECO on the routed 1.0 design
=====================================

Release 1.1 adds upset recovery (specification, Single-event upsets) as an ECO on the
1.0 ECO stage's routed database, before fill, with every 1.0 cell held in place. The
RTL change is ``eco/upset.patch`` on a copy of the frozen RTL. Commands:
``make upset-gds`` (patch, edit, repairs, fill, GDS) and ``make upset-signoff``.

What the ECO did
================

Figures of the build of commit eb717ce's scripts (``make upset-gds``), which the
ECO's sign-off run in ``runs/signoff-upset.txt`` judged. The patch's figures are those
of the first 1.1 run (scripts of 9aca981); eb717ce adds the two repeaters on the
clock spine of channel 0 (Clock trunk slew, below).

``scripts/eco_patch.py`` compares the synthesized 1.1 netlist with the netlist of the
routed 1.0 database, cone by cone, on random values and, where a cone reads at most
18 signals, on its whole truth table. Points named in ``eco/upset_points.json``
stand for each other on purpose (a removed register and the vote of its copies, a
synchronizer's last stage and the vote of its three, each reset's root).

===========================================  =======
patch                                        count
===========================================  =======
registers added (copies, refresh)            117
registers removed (replaced by copies)       27
1.0 register and gate pins rejoined          27
new logic cells from the 1.1 netlist         158
1.0 cells left without loads, removed        79
new clock leaf buffers                       15
copies of a tap driver for the new leaves    2
buf_4 for inputs from constant ports         21
buf_8 on the far feeds of those              4
clkinv_16 repeaters on clk_line spine 0      2
inputs moved to a nearer net of a port tree  23
===========================================  =======

Placement, in order:

1. Each new cell starts at the middle of what it connects to; the register block's
   flops are held inside its region, the middle channel (1319 to 1559 um).
2. The copies of each triplicated bit start on a triangle of twice the spacing.
3. New flops get clock leaf buffers of their own (at most 8 within 60 um, on
   ``clk_apb`` 16 within 100 um). A feed net that would take more than two new
   leaves keeps its 1.0 loads and wires, and the new leaves hang on a copy of its
   driver beside it (``clk_apb_tap_upset``, ``clk_line_tap_2_south_8_upset``).
4. New inputs from ``scan_en`` and ``test_mode``, which both modes hold constant,
   get buf_4 fanout buffers; other inputs from a port take the nearest net of that
   port's buffer tree (``build/upset/work/port_loads.txt``).
5. The register block's new flops are legalized alone inside an inclusive region
   over the channel, every other cell locked; then the other new cells.
6. Copy sets closer than 20 um are spread in rounds: one flop of the closest pair
   moves further out and is legalized alone (4 rounds, 5 flops moved).
7. The new logic and buffers move to the middle of what they connect to, now that
   the flops stand, and are legalized again; the fanout buffers then take their feed,
   through two buf_8 in a row where the nearest strong net of the tree lies over
   150 um away (``test_mode``'s tree runs from the north edge).

New flops are scan flops of drive size 2; each joins a chain in front of the nearest
1.0 flop of its clock, and the one chain that ended on a removed register now ends
on a new flop of its clock that is no synchronizer stage.

Closest copies, outline to outline: 24.5 um (``u_registers.u_transfer_state``, bit 7),
against 20 um (``make upset-checks``, copies). The floorplan check's units rule counts
100% of ``u_registers``' cells in its region.

What went wrong on the way and is fixed in the script:

* Matching cones against the synthesized 1.0 netlist gave a netlist that the
  sign-off equivalence check rejected (18 registers, all reading ``apb_paddr``). The
  layout's repairs had rebuffered ``_01252_`` through an inverter, so the name
  carried the complement of its synthesized function. The old side is now the routed
  database's own netlist.
* A scan chain whose last register was removed ended on a synchronizer's first
  stage, which the crossings check fails.
* New flops hung on the nearest 1.0 leaf nets gave clock pin slews of 409 ps at tt
  (limit 150 ps). They now get leaf buffers of their own.
* New loads on the buffered ``test_mode`` net, 1.2 mm from its driver on met1 to
  met3, broke the 0.9 ns data transition (8 pins, 0.929 ns). The repairs time each
  mode with that port constant and saw no transition there. Moving every such input
  to the nearest net of the tree then overloaded weak leaves of the ``scan_en`` tree
  (58 pins, up to 1.29 ns); buffers of their own fed from strong nets fixed it.
* The legalizer packed the APB copies together (15 of 35 sets under 20 um) and
  pushed the register block's flops just west of the channel (75% inside). The
  inclusive region fixed the second only once every other cell was locked during its
  legalization: with the other new cells free it pushed them out of the channel, up
  to 600 um, and the repair session's route no longer closed.
* With the new ``clk_apb`` leaves on ``clk_apb_tap`` (up to 21 loads), its slew rose
  to 0.59 ns and its reroute through the crowded channel left 2 to 3 trunk faults in
  every round. On a copy of its driver, ``clk_apb_tap`` keeps its 1.0 wires.

Trunk wiring
============

Every rerouted signal net of the ECO is held to met1 to met3 by the router's per-net
layer range (``tools/hooks/upset_layers.tcl``), so that it takes no track beside a
trunk wire. The edit session gives the nets of spine 0's repeaters (below) a global
route of their own before the patch's nets, then routes the 11 trunk nets that it
touches first in the detailed route. The edit still left 19 trunk faults on 9 nets,
all in channel 1 and the middle, where the new spine wires pass or end: trunk nets
there (``clk_line_feed``, ``clk_line_spine_1`` and ``_2``, three taps of channel 1
and two nets below the taps) were routed again round the new wires, partly on met3 or at
minimum width, and spine 0 itself has one narrow stretch at its first repeater. The repair rounds route the faulted
trunk nets first: the functional session went 19, 6, 0 and kept its second round;
the shift session 0, 2, 1, 0 and kept its third. So the final 0 comes from repair
rounds in both sessions, not from the cause. Without the repeaters (the previous 1.1
layout, commits 0348876 and 8779cd7) the edit left none and the functional session's first round
none; the shift session reached 0 in its second round.

Timing
======

Worst slack of the repair sessions on extracted wires (ns):

=========================  =========  =========  ========  ========
session                    setup ss   setup ff   hold tt   hold ff
=========================  =========  =========  ========  ========
func, after the edit       -1.766     3.340      0.144     0.062
func, kept round (2)       0.187      3.325      0.121     0.056
shift, after func          11.260     16.832     -0.011    -0.047
shift, kept round (3)      10.768     16.693     0.137     0.064
=========================  =========  =========  ========  ========

Sign-off's own slack check on the same layout (``runs/signoff-upset.txt``) gives setup
+0.509 ns at ss with aging and hold +0.103 ns at ff (+0.694 and +0.103 ns in the previous
1.1 layout); the repair sessions read setup lower.

Clock trunk slew
================

Two readings at ss_100C_1v60 with the same extraction rules (the kit's max RC
rules): sign-off's own extraction, which its timing checks use (``make
trunk-slews`` reads the worst slew at each trunk net's loads from a sign-off run's
DEF and slow SPEF with the functional constraints; ``runs/trunk-slews-1.1.txt``),
and the ECO script's extraction in the router's session, which reads more wire
capacitance on the long met5 stretches (``clk_line_spine_0`` of 1.0: 0.454 pF against
0.323 pF in sign-off's SPEF of the same wires). "Before" is the 1.0 layout (1.0
sign-off run of the clean ``make signoff`` of 0348876; the ECO's reading of the 1.0
routed database); "after" on sign-off's reading is the ECO's final layout (its
sign-off run with ``--record``), on the ECO's reading the layout after the edit's
route, before the repair rounds (``build/upset/work/trunk_slew_after.txt``). Every
trunk net above 0.40 ns on either reading:

=====================  ===================  ===================  ===================  ====================
net                    driver, loads        sign-off's reading   ECO's reading        fix
                                            before / after (ns)  before / after (ns)
=====================  ===================  ===================  ===================  ====================
clk_line_spine_0       clkinv_16, 7         0.448 / 0.156,       0.548 / 0.198,       two clkinv_16 in a
                                            0.159, 0.211         0.219, 0.250         row (below)
clk_line_spine_2       clkinv_4, 8          0.423 / 0.244        0.459 / 0.284        clkinv_8
clk_line_feed          clkinv_16, 5         0.368 / 0.380        0.445 / 0.472        none
clk_line_spine_1       clkinv_16, 11        0.302 / 0.306        0.369 / 0.428        none
clk_line_spine_4       clkinv_16, 2         0.301 / 0.301        0.423 / 0.424        none
clk_line_root          clkbuf_16, 1         0.324 / 0.317        0.416 / 0.416        none
=====================  ===================  ===================  ===================  ====================

Spine 0's three figures after are its three stages: ``clk_line_spine_0``,
``clk_line_spine_0_far_1`` and ``clk_line_spine_0_far_2``. On sign-off's reading no
trunk net of 1.1 is above 0.40 ns; the highest is the feed at 0.380 ns. On the ECO's
reading four stay above 0.40 ns: the feed, spine 1 (routed again round the new spine
wires in the edit, 0.369 to 0.428 ns), spine 4 and the root; the feed is over the
0.45 ns clock limit on that reading (0.472 ns, 0.445 in 1.0), under it on
sign-off's, whose electrical check passes (``runs/signoff-upset.txt``).

These are the long stretches of the spine: the root wire runs 720 um from the west
edge to the feed inverter, the feed 720 um to the spine inverters at the middle, and
spines 0 and 4 about 1,300 um back west and on east. Their slew comes from the
wire's load on the largest clock cells; buf_16 and inv_16 in place of clkbuf_16 and
clkinv_16 gave the same or worse slew on the same wires (a timing session on the 1.0
database). The root and the feed lead to every register, so a stage added there
would add to the whole tree's insertion delay, 3.2 ns at ss against the 3.5 ns
limit. Spine 0 drives its 7 rib buffers, all within 50 um of each other at the west
edge, from the middle of the block; it was tried five ways, each a whole ECO run to
the final layout (settings in ``Makefile.eco.mk``):

1. Split by driver copies (tried while the ECO script was written, in no commit):
   every such net with two or more loads got a copy of its driver beside it taking
   half its loads, the root a second driver. The new met5 stretches beside the
   existing lanes left 82 trunk faults after the first repair round, and spine 0 read
   0.614 and 0.573 ns on its two halves (ECO's reading), worse than before.
2. A repeater: a clkbuf_16 at 0.55 of the way from the spine inverter to the middle of
   its loads, on spines 0 and 4 (``UPSET_TRUNK_REPEATERS='clk_line_spine_0:0.55
   clk_line_spine_4:0.55'``, then sign-off's electrical, clocks, slack and frozen
   checks, and ``flow/trunk_slews.tcl`` on that run). On sign-off's reading every
   trunk net came under 0.38 ns (spine 0's far half 0.362 ns), but the added stage
   made channel 0's registers 0.41 ns later (latest 3.067 to 3.474 ns, derated
   reading) and channel 4's 0.33 ns later, so that channel 0 became the latest of the
   tree and the spread of clk_line arrivals rose from 0.52 to 0.74 ns against the
   0.6 ns skew limit; the clk_line port registers' skew rose from 0.174 to 0.352 ns
   and setup at ss fell from +0.694 to +0.547 ns. On the ECO's reading the far half
   read 0.451 ns: a clkbuf_16 drives the same wire more slowly than a clkinv_16. The
   trunk report reached 0 in the third functional round (7, 1, 0 faults). Not kept.
3. Moving spine 0's inverter toward its loads, so that its wire no longer runs back
   west beside the feed (``UPSET_TRUNK_MOVES``): at 0.55 of the way it stood beside
   the feed buffer at (719.7, 995.3) um, and spine 0 read 0.313 ns (ECO's reading);
   at 0.35, at (982.9, 992.4) um, 0.419 ns. Either way the feed net, whose load moved,
   is routed again through the middle channel: the feed read 0.470 and 0.464 ns, and
   the trunk report kept 3 and 10 faults after five rounds in each session (0.55:
   33, 7, 5, 4, 3 in the functional session; 0.35: 24, 13, 9, 9, 10). Not kept.
4. Two clkinv_16 in a row at 0.43 and 0.86 of the way, legalized and routed with the
   patch's cells and nets: the three stages read 0.253, 0.240 and 0.184 ns (ECO's
   reading), every trunk net under 0.36 ns on sign-off's, channel 0's registers
   0.19 ns later, electrical, slack and clocks passing, setup at ss +0.518 ns. But the
   first inverter stood among channel 1's rib buffers (877.6 um), the repeaters took
   sites that the patch's cells then missed, and the global route of all the touched
   nets together sent the ECO's new ``clk_apb_tap_upset`` another way through the
   register block: 5 trunk nets faulted after the edit, and ``clk_apb_tap_upset`` kept
   two met3 jogs through five rounds in each session (12, 5, 4, 2, 2 in the functional
   session; 2 in every shift round). Not kept.
5. Released: two clkinv_16 in a row at 0.30 and 0.64 of the way, at (1048.7, 991.7)
   and (601.2, 996.6) um, outside channel 1's rib buffers, each stage about 440 um of
   the wire (``UPSET_TRUNK_REPEATERS =
   clk_line_spine_0:0.30,0.64:sky130_fd_sc_hd__clkinv_16``, the default). The
   repeaters are legalized alone, before the patch's cells, and their three nets take
   a global route of their own while every other net keeps its 1.0 route; the
   patch's cells and nets follow as without them. The polarity holds (two
   inversions). Results above; channel 0's registers are 0.18 ns later (latest
   3.067 to 3.249 ns, derated reading, against 3.258 on spine 1), the spread of
   clk_line arrivals 0.51 ns (``runs/trunk-slews-1.1.txt``). The price is the trunk
   rounds (Trunk wiring, above).

Alongside attempt 5, three variants of it were run and not kept: the inverters at
0.34 and 0.67, to the final layout (every trunk net under 0.38 ns on
sign-off's reading, trunk rounds 13, 8, 0 and 0, 0, but three data pins over the
0.9 ns transition limit after the repairs, worst 0.907 ns, so sign-off's electrical
check failed); the trunk rule put on the new spine nets before their global route
rather than after it, as every other trunk net has it, to the final layout (13, 9, 1,
10, 2, 0 functional rounds, 0, 4, 0 shift rounds); and a detailed route of the spine
nets alone before the patch (17, 24, 4, 7, 7, 7 functional rounds, then stopped).
Each ran from the working tree of eb717ce before it was committed; the last two were
edits of the script that were not kept.

In attempts 2, 4 and 5 sign-off's frozen check first failed only on its list of
moved 1.0 cells: the repairs resize and move a few different 1.0 cells in each run
(two in the previous 1.1 layout, three in this one, listed under ``except``).
The move settings and the other repeater settings stay in the ECO script, off.
