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
