=====================================
Upset ECO on the routed 1.0 design
=====================================

Release 1.1 adds upset recovery (specification, Single-event upsets) as an ECO on the
1.0 ECO stage's routed database, before fill, with every 1.0 cell held in place. The
RTL change is ``eco/upset.patch`` on a copy of the frozen RTL. Commands:
``make upset-gds`` (patch, edit, repairs, fill, GDS) and ``make upset-signoff``.

What the ECO did
================

Figures of the build of commit 9aca981's scripts (``make upset-gds``), which the
ECO's sign-off run in ``runs/signoff-upset.txt`` judged.

``scripts/eco_patch.py`` compares the synthesized 1.1 netlist with the netlist of the
routed 1.0 database, cone by cone, on random values and, where a cone reads at most
18 signals, on its whole truth table. Points named in ``eco/upset_points.json``
stand for each other on purpose (a removed register and the vote of its copies, a
synchronizer's last stage and the vote of its three, each reset's root).

==========================================  =======
patch                                       count
==========================================  =======
registers added (copies, refresh)           117
registers removed (replaced by copies)      27
1.0 register and gate pins rejoined         27
new logic cells from the 1.1 netlist        158
1.0 cells left without loads, removed       79
new clock leaf buffers                      15
copies of a tap driver for the new leaves   2
buf_4 for inputs from constant ports        21
buf_8 on the far feeds of those             4
inputs moved to a nearer net of a port tree 23
==========================================  =======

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
trunk wire. The edit session routes the 8 trunk nets that it touches first. The
functional repair session's first round left 0 trunk faults; the shift session's
first round left 1 (``clk_line_tap_2_north_10``) and its second 0. So the final 0
comes from the cause in the first session and from a second round in the second.

Timing
======

Worst slack of the repair sessions on extracted wires (ns):

=========================  =========  =========  ========  ========
session                    setup ss   setup ff   hold tt   hold ff
=========================  =========  =========  ========  ========
func, after the edit       -2.251     3.370      0.142     0.067
func, kept round (1)       0.368      3.370      0.143     0.067
shift, after func          11.247     16.845     -0.029    -0.064
shift, kept round (2)      11.256     16.847     0.143     0.067
=========================  =========  =========  ========  ========

Clock trunk slew
================

Trunk nets above 0.40 ns at ss_100C_1v60, read by the ECO script on its own
extraction (which reads about 0.03 ns above the sign-off run's reading):

=====================  =========  =====================  =========  ===================
net                    before     driver                 after      fix
=====================  =========  =====================  =========  ===================
clk_line_spine_0       0.548      clkinv_16, 7 loads     0.549      none (see below)
clk_line_spine_2       0.459      clkinv_4, 8 loads      0.260      clkinv_8
clk_line_feed          0.445      clkinv_16, 5 loads     0.442      none (see below)
clk_line_spine_4       0.423      clkinv_16, 2 loads     0.422      none (see below)
clk_line_root          0.416      clkbuf_16, 1 load      0.415      none (see below)
clk_apb_tap            0.166      clkbuf_16, 5 loads     0.168      new leaves on a copy
=====================  =========  =====================  =========  ===================

The four left over are the long stretches of the spine: the root wire runs 720 um
from the west edge to the feed inverter, the feed 720 um to the spine inverters at
the middle, and spines 0 and 4 about 1,300 um back west and on east. Their slew
comes from the wire's load on the largest clock cells; buf_16 and inv_16 in place of
clkbuf_16 and clkinv_16 gave the same or worse slew on the same wires (a timing
session on the 1.0 database). One attempt split them (tried while the ECO script was
written, in no commit): every such net with two or more loads got a copy of its driver beside it
taking half its loads, the root a second driver. The new met5 stretches beside the
existing lanes left 82 trunk faults after the first repair round, and spine 0 read
0.614 and 0.573 ns on its two halves, worse than before; a repeater halfway on each
long stretch would add a stage to every branch below it and was not tried. These
four stay above 0.40 ns; the sign-off run's electrical and clocks checks pass with
them (``runs/signoff-upset.txt``).
