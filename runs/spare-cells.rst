Spare cells in the placed 1.2 design
====================================

We ran the layout to detailed placement with the spare clusters and the revision
ties, first on the 1.0 netlist and then on the 1.2 RTL. The figures below are those of
the 1.2 RTL at commit 8ac9655 (``make synth``, then ``make layout-place layout-check
layout-check-negative layout-picture`` on 4 threads, one minute from an empty build
folder). Routing and sign-off were not run. The clock tree stage alone was run once on the placed 1.2 design, outside
``make``, to see what the trunk builder and the tree builder do with the spares.

Where the clusters landed
-------------------------

Every cluster stands within 2 um of its planned site. The band clusters sit on their
two rows inside the engines' logic, and the engines' control clusters at the west
end of each engine, beside port 0. Along the SRAM faces the channel clusters lie
among the read and write registers, which are sparse there. East of engine 2 most
clusters stand in empty rows, since the delay lines and the output stage are small.
The APB side of the register block was placed in the middle channel between about
130 and 310 um from the south edge, beside its clusters at 87, 247 and 407 um. Of the
line side's 326 registers, 276 were placed in the south half of the channel west of
engine 1's column and 50 in the middle channel; engine 1's channel clusters and the
margin cluster under that channel serve the first group. The farthest register from
spare flip-flops of its clock is 245 um away (``u_line_registers.hold_data[5]``).

Scan links pulled the register blocks
-------------------------------------

At first the spare flip-flops were stitched into the chains with the registers,
before global placement. The floorplan check then failed its units rule::

    FAIL units   ... u_registers 59%
         u_registers: 59% of its 138 named cells lie between 1319 and 1559 um

Without spares the same netlist gave 100%. The chain of ``clk_apb`` began at a spare
(``spare_registers_2_sdfrtp_2``) instead of at a register, and the chain links to the
fixed spares drew both register blocks out of the channel to the south margin, where
they spread west under engine 1's column. The spare flip-flops now join the chains
after the last global placement, each cluster as one run after the nearest register
of its clock (``flow/spare_chains.tcl``), and the placement comes out as without
spares.

=============================================  ===========  ================  ================
figure (1.2 netlist)                           no spares    spares stitched   spares joined
                                                            first             after placing
=============================================  ===========  ================  ================
register block in its channel (units rule)     100%         59%               100%
spare cells / clusters                         \-           681 / 59          745 / 65
scan flip-flops on the chains                  7,274        7,445             7,463
farthest register from spares of its clock     \-           365 um            245 um
utilization, placed, with / without spares     47.89%       48.05% / 47.90%   48.08% / 47.91%
=============================================  ===========  ================  ================

The middle column also reflects a plan without the south margin clusters, which the
1.2 register blocks showed to be needed: their counters lay up to 365 um from the
nearest spare flip-flops of ``clk_line``.

Revision ties through the tie repair
------------------------------------

With ``FOOTPRINT_TCL`` emptied on the command line, the floorplan step's tie repair
inserted 70 ties in place of 62, none of the eight named revision ties was left, and
the floorplan check failed with ``u_registers.u_revision_tie_0 is missing`` and the
seven others. With the hook all eight are in the placed DEF, each drives one net, and
they give revision 0x12.

The register blocks have no fence
---------------------------------

That run without the hook also showed how loosely the register blocks are held. Its
eight changed cells were enough for the placer to put the APB side up the middle
channel as far as 664 um, and 85 of its registers were then more than 250 um from
its spare flip-flops (353 um at worst). A plan with a fourth APB cluster 220 um
further up the channel passed that run (222 um), but in the run with the hook part
of the APB side's request fields went west, next to the line side in the channel
west of engine 1, and both the units rule (82%) and the reach (660 um) failed. That
plan was not kept. Neither rule can hold for every run while the placer alone decides
where the register blocks go; a fence for them, as the 1.1 ECO had for the APB side,
would settle both.

After the clock tree
--------------------

After the trunk builder and the tree builder, and after filler placement in a scratch
session, the check still found all 745 spares with their planned cells, tied, and
with their clocks: the spare flip-flops on tap nets or the tree builder's leaf nets
like the registers near them (``clk_line_tap_1_south_15``,
``clknet_leaf_3_clk_apb_tap``), the spare clock gates on the ribs
(``clk_line_rib_1_south_1``), and utilization before fill unchanged by the fill.
Equivalence of the placed netlist with the RTL (``make equivalence``) and the early
sign-off run (``make early``, 5 checks) passed with the spares in.

Reach by reset kind
-------------------

The first reach rule counted any spare flip-flop of the register's clock. A fix to
a register with an asynchronous set needs a set-type spare, and on the placed design
of commit 22ef170 (``make synth layout-place layout-check``, 4 threads) the six set
flip-flops of ``u_line_registers.u_apb_reset_sync`` were 478 to 537 um from the
nearest ``sdfstp_1`` of ``clk_line`` while the check reported 237 um. With the rule
kept by kind the same DEF fails (commit cd12753)::

    FAIL spares       745 of 745 planned in 65 clusters ... farthest register from a spare
         flip-flop of its clock and kind: plain 237 um (...), reset 214 um (...),
         set 537 um (u_line_registers.u_apb_reset_sync.stage[0]$_DFF_PP1_); from a
         spare clock gate 1351 um (u_output.dec_data[6]$_DFF_PP0_), 1074 of 7138
         registers of gated clocks beyond 400 um
         gen_engine[2].u_engine.u_inner_fifo.read_pointer[0]$_DFF_PP1_ (clk_line, set)
         is 349 um from a spare flip-flop of its clock and kind

Ten set registers failed: the reset synchronizer, the three control copies of the
line-side block (302 to 362 um) and engine 2's read pointer (349 um). Commit b31865d
gives an ``sdfstp_1`` to the lowest face cluster of each engine channel's north bank
and of the register block's two channels, and the control kit to the output
stage's cluster, which had no spare clock gate within 1,351 um.

============================================  ==================  ==================
figure                                        22ef170             b31865d
============================================  ==================  ==================
spare cells, share of the 37,987 cells        745, 1.96%          753, 1.98%
spare area, utilization planned with spares   9,488 um2, 46.21%   9,744 um2, 46.21%
placed utilization, with / without spares     48.19% / 48.03%     48.13% / 47.96%
farthest plain / reset / set register         237 / 214 / 537 um  283 / 395 / 336 um
line-side registers beyond 400 um of a gate   1,074 of 7,138      649 of 7,138
farthest line-side register from a gate       1,351 um            743 um
floorplan check, spares                       FAIL (10 set)       FAIL (113)
============================================  ==================  ==================

The second column is the placed run of b31865d (same command). It fails, but not on
the new sites: the placer moved both register blocks. The APB side now lies 566 to
702 um from the south edge instead of 141 to 340 um, and the line side 653 to 854 um
instead of 155 to 539 um, far from the register and line-register clusters in the
south margin. Measured against the registers of the 22ef170 placement, the new sites
give 236 um (plain), 214 um (reset) and 199 um (set), and 743 um to the farthest
gate.

We checked that the move is the placer's and not the plan's. The same flow on the
old plan gives the 22ef170 placement again, so placement is repeatable. The face
clusters with a set flip-flop alone moved the APB side into the channel west of
engine 1 (units rule 0%, reset reach 758 um), and the output stage's control kit
alone moved it to 82 to 245 um but left a third of it outside the middle channel
(units rule 66%). A change of a few spare cells anywhere on the die moves the
register blocks, so their reach cannot be settled by the spare sites alone. A fence
for the two register blocks in the middle channel and the south margin would settle
it, together with the units rule.

With every ``sdfstp`` spare removed from the placed DEF, the check reports
``set inf um (gen_engine[0].u_engine.u_inner_fifo.read_pointer[0]$_DFF_PP1_)``
and fails, which is the new negative case of ``make layout-check-negative``.
That target still stops at its first step on b31865d, since the placed DEF itself
fails the spares check.

Regions for the register blocks
-------------------------------

Commit ebfdda6 holds each register block in the south margin by an inclusive region,
created with the SRAM driver fences before the first placement. The APB side's box
lies under the middle channel and the line side's two boxes run from the axis of the
channels either side to the middle of the columns between, each sized for the
block's named cells at half density. With the regions the units rule passed, but two
set registers of the input stage's descrambler, which now stood at 707 to 760 um up
the west channel, were 261 and 262 um from the nearest set-type spare::

    FAIL spares       753 of 753 planned in 65 clusters ... set 262 um
         (u_input.u_descrambler.sequence_state[6]$_DFF_PP1_)

Commit df71ae1 gives every face cluster of the west channel an ``sdfstp_1``. Its
placed run (``make synth layout-place layout-check layout-check-negative THREADS=4
LAYOUT_THREADS=4``, about 90 seconds with the netlist already built) passes::

    PASS units        gen_engine[0] 100%, gen_engine[1] 100%, gen_engine[2] 100%,
                      u_delay_lines 100%, u_input 96%, u_output 98%, u_registers 100%
    PASS spares       758 of 758 planned in 65 clusters ... farthest register from a
                      spare flip-flop of its clock and kind: plain 220 um, reset 237 um
                      (u_line_reset.stage_1[1]$_DFF_PN0_), set 146 um; from a spare
                      clock gate 755 um, 615 of 7138 registers of gated clocks beyond 400 um

The APB side's registers now lie 68 to 103 um above the south edge (5 to 95% of them)
between 1,345 and 1,525 um, and the line side's 71 to 101 um between 833 and 2,048 um.
The three negative cases of ``make layout-check-negative`` fail as they must, the
last with ``set inf um (gen_engine[0].u_engine.u_inner_fifo.read_pointer[0]$_DFF_PP1_)``.

============================================  ==============  ==============  ==============
figure                                        b31865d         ebfdda6         df71ae1
============================================  ==============  ==============  ==============
spare cells, share of the 37,987 cells        753, 1.98%      753, 1.98%      758, 2.00%
APB side's registers above the south edge     566 to 702 um   68 to 103 um    68 to 103 um
line side's registers above the south edge    653 to 854 um   71 to 101 um    71 to 101 um
farthest plain / reset / set register         283 / 395 /     221 / 190 /     220 / 237 /
                                              336 um          262 um          146 um
units rule, u_registers                       100%            100%            100%
placed utilization, with / without spares     48.13% /        48.18% /        48.25% /
                                              47.96%          48.02%          48.08%
worst setup slack, timing-driven placement    +0.804 ns       +0.638 ns       +0.830 ns
floorplan check, spares                       FAIL (113)      FAIL (2 set)    PASS
============================================  ==============  ==============  ==============

The slack is the global placer's own (``GPL-0106 Timing-driven: worst slack``) before
the clock tree, with estimated wires, and not sign-off's. The 22ef170 placement had
+1.061 ns on the same reading.
The farthest reset register is no longer in a register block but the line reset
synchronizer at the top level, 13 um inside the reach, and it is held by nothing but
its connections.

Not checked
-----------

Routing, the repairs after it and the final DEF were not run here; the floorplan
check runs on the final DEF in ``route-checks``, so the regions' effect on the clock
tree and on the repair buffers is not yet seen. The reach of a spare clock gate is
reported, not checked, and a gate put to use still has the clock balance's delay
cells ahead of it, which no run here has looked at. That sign-off's structure, equiv and
gatesim checks need no entry for the spares rests on the tool notes, not on a run.
