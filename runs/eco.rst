ECO on the routed design
========================

``make eco`` runs ``flow/eco.tcl`` on the detailed route, in two sessions: one with the
functional constraints and one with scan shift, since the functional constraints leave
hold between the two clocks to the synchronizers and shift times it. Each session
extracts the wires at the three corners with the sign-off rules, repairs slew and load
(5% in hand), then hold misses and setup below 0.1 ns, places the changed cells with
every other cell locked, and routes again the nets it touched together with every
trunk net that the trunk report faults, all trunk nets first. A round that leaves
trunk faults routes the faulted nets again, up to five rounds, and the round with the
fewest faults is kept. Each session writes its own database (``5_2_eco_func.odb``, then
``5_2_route.odb`` of the ``eco`` variant), a log, and the slack and trunk report of every
round under ``build/route/results/sky130hd/fec_decoder/eco/eco``. Fill, the final netlist,
DEF and GDS run on its result.

Run of the fourth whole sign-off layout (layout scripts of cc049dd)
--------------------------------------------------------------------

Changes made:

* functional session: the slew repair resized 2 cells and inserted 2 buffers. The
  first whole run of this layout, before the ECO had a slew repair, had found four
  pins over the 0.9 ns limit at ss (worst 1.232 ns at ``rebuffer3674/A``, on a net
  that the clock gates' move to their registers had lengthened). No hold miss and no
  setup below the margin. Round 1 routed 21 nets again, 13 of them faulted trunk nets;
* shift session: no slew, hold or setup repair needed; the 2 trunk nets still faulted
  routed again.

=====================  ======  ===============  =====  =====  ========  ========
state                  trunk   below met4       setup  hold   hold tt   hold ff
                       faults  away from pins   ss     ss     (ns)      (ns)
                               (um)             (ns)   (ns)
=====================  ======  ===============  =====  =====  ========  ========
detailed route         20      152.7            0.724  0.331  0.135     0.060
functional, round 1    4       12.4             0.729  0.336  0.137     0.065
functional, round 2    12      0.0 (71 narrow)  0.713  0.336  0.137     0.064
functional, round 3    16      7.4 (58 narrow)  0.697  0.332  0.137     0.064
functional, round 4    9       60.2             0.685  0.406  0.148     0.066
functional, round 5    7       43.2             0.684  0.396  0.155     0.071
kept: round 1          4       12.4             0.729  0.336  0.137     0.065
shift, round 1, kept   0       0.0              0.729  0.336  0.137     0.065
=====================  ======  ===============  =====  =====  ========  ========

Slacks are the ECO session's functional figures, timed with every corner in one
session and the aging derate on every corner's late cells, which is more pessimistic
than sign-off (0.978 ns of setup at ss in the whole run). The rounds show that a
route of a few faulted nets in the crowded middle of channel 1 can move the fault to
a neighbouring trunk net; keeping the best round, and the second session's own round,
brought the faults to zero here. Two runs of the ECO from the same routed database gave
the same DEF.

Earlier trials of the stage (the same layout before the slew repair was added, and
layouts of earlier trunk trials) inserted one hold buffer in the shift session on a
path between the register blocks, and took the trunk faults from 27 to 10 and from 24
to 5 in one round.
