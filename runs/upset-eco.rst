=====================================
Upset ECO on the routed 1.0 design
=====================================

Release 1.1 adds upset recovery (specification, Single-event upsets) as an ECO on the
1.0 ECO stage's routed database, before fill, with every 1.0 cell held in place. The
RTL change is ``eco/upset.patch`` on a copy of the frozen RTL. Commands:
``make upset-gds`` (patch, edit, repairs, fill, GDS) and ``make upset-signoff``.

What the ECO did
================

``scripts/eco_patch.py`` compares the synthesized 1.1 netlist with the netlist of the
routed 1.0 database, cone by cone, on random values and, where a cone reads at most
18 signals, on its whole truth table. Points named in ``eco/upset_points.json``
stand for each other on purpose (a removed register and the vote of its copies, a
synchronizer's last stage and the vote of its three, each reset's root).

=====================================  =======
patch                                  count
=====================================  =======
registers added (copies, refresh)      117
registers removed (replaced by copies) 27
1.0 register and gate pins rejoined    27
new logic cells from the 1.1 netlist   158
1.0 cells left without loads, removed  79
new clock leaf buffers                 23
=====================================  =======

New flops are scan flops; each joins a chain in front of the nearest 1.0 flop of
its clock, and the one chain that ended on a removed register now ends on
``u_registers.refresh_count[0]``. The copies of each triplicated bit start on a
triangle of twice the spacing and are legalized with the 1.0 cells locked.

Three things went wrong on the way and are fixed in the script:

* Matching cones against the synthesized 1.0 netlist gave a netlist that the
  sign-off equivalence check rejected (18 registers, all reading ``apb_paddr``). The
  layout's repairs had rebuffered ``_01252_`` through an inverter, so the name
  carried the complement of its synthesized function. The old side is now the routed
  database's own netlist.
* A scan chain whose last register was removed ended on a synchronizer's first
  stage, which the crossings check fails.
* New flops hung on the nearest 1.0 leaf nets gave clock pin slews of 409 ps at tt
  (limit 150 ps). They now get leaf buffers of their own.

Trunk wiring
============

Every rerouted signal net of the ECO is held to met1 to met3 by the router's per-net
layer range (``tools/hooks/upset_layers.tcl``), so that it takes no track beside a
trunk wire. With the first, smaller patch this gave 0 trunk faults in the first round
of both repair sessions. With the final patch (about 500 rerouted nets in the channel
round the register blocks) the edit left 7 faulted trunk nets, the functional
session's first round 12 faults and its second 0, the shift session's first round 5
and its second 0. So the final 0 comes from a second round in each session, not from
the cause alone, and this is listed as open.

Timing
======

Worst slack of the repair sessions on extracted wires (ns):

=========================  =========  =========  ========  ========
session                    setup ss   setup ff   hold tt   hold ff
=========================  =========  =========  ========  ========
func, after the edit       -3.874     3.366      0.138     0.055
func, kept round           0.297      3.366      0.105     0.035
shift, after func          10.076     16.512     0.075     -0.004
shift, kept round          9.542      16.273     0.158     0.066
=========================  =========  =========  ========  ========

Clock trunk slew
================

Trunk nets above 0.40 ns at ss_100C_1v60, read by the ECO script on its own
extraction (which reads about 0.03 ns above the release run's reading):

=====================  =========  =====================  =========  ==========
net                    before     driver                 after      fix
=====================  =========  =====================  =========  ==========
clk_line_spine_0       0.548      clkinv_16, 7 loads     0.531      none: largest size
clk_line_spine_2       0.459      clkinv_4, 8 loads      below 0.39 clkinv_8
clk_line_feed          0.445      clkinv_16, 5 loads     0.444      none: largest size
clk_line_spine_4       0.423      clkinv_16, 2 loads     0.420      none: largest size
clk_line_root          0.416      clkbuf_16, 1 load      0.416      none: largest size
clk_apb_tap            below 0.39 clkbuf_16              0.592      none: new leaves
=====================  =========  =====================  =========  ==========

Only the spine inverter of channel 2 had a larger size. The others need their spine
split, which moves the trunk and was not done in this ECO; ``clk_apb_tap`` got worse
from the 1.1 leaf buffers on it.
