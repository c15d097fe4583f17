First full pass
===============

The placed three-engine design (RTL of commit 606412f, layout scripts as committed
with the clock and routing stages that follow) went through the designed clock tree,
global and detailed routing, antenna repair, fill and GDS, and then through the whole
sign-off run, in both modes at all three corners. Sign-off read a frozen copy of the
routed result (``-D layout=build/snap1``). The run took 25 minutes on 6 cores.

What passed
-----------

Twenty checks passed, among them DRC with the kit's deck (0 violations), LVS,
routing (0 router violations, no opens or shorts), antenna, the grid (every SRAM
supply pin on its net), macros, placement, electrical (every SRAM address pin under
its 0.04 ns limit, worst 0.037 ns), the clock tree, and setup and hold in the
functional mode:

=================================================  ===============================  ==============
figure                                             value                            target
=================================================  ===============================  ==============
setup slack, func, ss                              +1.586 ns                        0 or more
hold slack, func, ff / tt / ss                     +0.064 / +0.144 / +0.373 ns      0 or more
clock arrival, clk_line, ss                        3.09 ns                          at most 3.5 ns
clock skew                                         0.49 ns                          within 0.6 ns
clock pin slew, typical                            125 ps                           at most 150 ps
DRC, router violations                             0, 0
utilization (cells, taps and SRAMs over the core)  48.3%
wire length                                        2.22 m, of which 0.05 m on met5
=================================================  ===============================  ==============

What failed, and why
--------------------

Seven checks could not run at all: gatesim, equiv, rtl, structure, crossings, power
and ir all stopped when the netlist reader met the final netlist::

    layout/final.v:158222: ERROR: Failed to detect width for identifier
    \gen_engine[0].u_engine.u_bank0.u_macro_addr0_0_drive4

The script that inserts the SRAM pin driver chains gave each inverter instance the
name of its output net, so instance and wire clashed in the written netlist. The
chains now have distinct plain names (``sram_drive_..._inverterN`` driving
``..._netN``). The same names left four driver nets without full parasitics in the
extraction, which failed the parasitics check.

Slack failed only in the shift mode, on the removal check of the APB reset
synchronizer's first stage from rst_apb_n (-0.275 ns at ss, -0.088 ns at ff). In
scan shift the tester holds both resets inactive and test_mode takes them past the
synchronizers, so the shift constraints now waive the hold (removal) check from the
reset ports, with that reason, as the functional ones already did.

The record check failed because ``runs/signoff.csv`` did not exist yet. The second
run was made with ``--record``.

Second run
----------

With the driver chains renamed, the layout rerouted (the clock and routing stages
take about 2.5 minutes) and the whole run repeated with ``--record``
(``-D layout=build/snap2``, 26 minutes on 8 cores). Twenty-seven checks passed,
among them every check that could not run the first time: gate simulation of the
synthesized and final netlists from random and all-ones starts, equivalence, the RTL
check, crossings, power and IR drop. Slack passed in both modes at all corners.

==============================  ======================
figure                          value
==============================  ======================
setup slack (worst mode, ss)    +1.724 ns
hold slack (worst, ff)          +0.073 ns
power, workload, typical        124.0 mW
synthesized cells               37,543
cell area                       0.489 mm2
die                             5,919,837 um2
wire length                     2.22 m
DRC, LVS                        0 violations, clean
==============================  ======================

Two checks failed, both on constraints and configuration rather than the layout:

* structure: 32 unread inputs, the APB address bits 1:0 and write data bits 31:2,
  which the register map ignores. They are now listed under ``[[allow]]`` with that
  reason.
* constrained: in shift mode the reset ports were timed against a clock for setup
  with their hold cut. They now get the same one-period ``set_max_delay`` as in the
  functional mode.

The figures are in ``signoff.csv`` and the report's lines in
``signoff-second-pass.txt``. The picture of the routed block is ``routed.png``.

The layout's own checks were run on the same result. The scan shift simulation
passed on all 16 chains (7,124 flip-flops), and the four-state run showed no unknown
control output after reset. Clock insertion at ss is 3.488 ns against 3.5 ns and skew
0.571 ns against 0.6 ns, measured on extracted wires without the OCV derates. The
trunk report fails: 2,297 um of met5 and 1,916 um of met4 trunk wire are drawn at
minimum width, where the router narrows the rule's wide wire to keep spacing, and
117 um lies below met4 more than 5 um from a pin. Moving the met5 clock tracks to
every second track halved the narrowed length (10,450 to 5,263 um). This stands in
``signoff/pending``.
