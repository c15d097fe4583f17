==========================================
Metal-only ECO rehearsal on release 1.2
==========================================

Release 1.2 reads 0x46454312 from ID, and each bit of its revision byte is driven by
a tie cell of its own (``u_registers.u_revision_tie_0`` to ``_7``). The rehearsal
makes the one change that a metal-only ECO of a released base really makes: revision
0x13, by moving the net of bit 0 from the LO to the HI output of its tie. Nothing is
added, removed or moved, and only that net is routed again. The result is kept as a
record and is not a release.

The ECO is set up as the specification describes ECOs. ``eco/revision.patch`` makes
the RTL and bench of the new revision in a copy, which is synthesized on its own.
``eco/revision_edits.tcl`` is the rewire itself. ``signoff/fec_decoder_rehearsal.toml``
includes the locked limits, and its [frozen] table keeps the base layers, the clock
tree, pins, pin order, outline and every layer from via2 to met5. Its goals allow no
cell added, removed, resized or moved, and one net rerouted. The command is ``make
rehearsal-signoff``.

How the stage works
===================

The stage starts from the released, routed and filled database (``6_final.odb`` and
its DEF) and runs three sessions.

=======  ====================================  ==========================================
session  script                                what it does
=======  ====================================  ==========================================
edit     ``flow/metal_eco_edit.tcl``           applies the edits file to the database,
                                               with dont_touch lifted on the edited cells
                                               and nets and set again, and removes the
                                               wiring of every net whose pins changed
route    ``flow/metal_eco_route.tcl``          reads the edited design from its DEF,
                                               holds every other net as special wiring,
                                               routes the touched nets on met1 and met2
                                               and writes their wiring as data
join     ``flow/metal_eco_join.tcl``           replays that wiring into the edited
                                               database, checks that it decodes to the
                                               same data, and writes the fill stage of
                                               the ``rehearsal`` flow variant
=======  ====================================  ==========================================

We hold the other nets this way because the router moves neighbours and clock trunks
to make room for a changed net, and neither a FIXED wire type nor dont_touch stops
it. Special wiring is never moved. The route session also fails on any violation
that the router leaves and on any antenna violation of a touched net, since the
router's own cure may add a diode. The flow's final stage then writes the DEF, the
final netlist and the parasitics, and the GDS is merged and its pins copied as for
the release. Fill, placement and every other wire are those of the start.

``scripts/compare_def.py`` checks the claim on the two DEF files. Every section but
the nets must be the same text, every net but the touched ones must have the same
connections and wiring byte for byte, and no wiring of a touched net may change on a
frozen layer. ``make rehearsal-compare-negative`` damages three copies of the result
(a wire of another net moved by one track, a met4 wire added to the touched net, a
cell moved by one site), and the comparison must fail on each, naming the damaged
net or cell.

The rehearsal on release 1.2
============================

``make rehearsal-signoff THREADS=4 SIGNOFF_THREADS=5 REHEARSAL_SIGNOFF_FLAGS=--record`` on
the routed 1.2 design of 85cdc2e (with the clock balance corrected by the extraction
and the far rib buffer moved). On the released layout of 52a872d (the layout that
``make signoff`` builds, with the trunk's second pass) ``make rehearsal-signoff
ROUTE_THREADS=8`` with the default ``--release`` passed too: SIGNOFF PASS with 31
checks (the record among them), frozen 11 of 11, goals 8 of 8, 1 net rerouted and no
cell changed, 50,433 of 50,435 other nets byte for byte the same, the three damaged
copies failing as they must, setup +0.839 ns and hold +0.095 ns at the sign-off
corners, and sessions of 0.7, 3.3 and 0.4 s. The same
rehearsal on the second 1.2 layout (661c6e6) also passed: SIGNOFF PASS with 30 checks,
1 net rerouted, no cell changed, 50,726 of 50,728 other nets the same, setup +1.071 ns
and hold +0.093 ns. The first column is the same rehearsal on
the first 1.2 layout (0659477), after two fixes to the stage found there (630d2f4):
synthesis had left revision tie 0's unused HI on a net of its own, which the edit
now takes as open and leaves empty, and the comparison read the database's escaped
net names (``u_registers.revision\[0\]``) where the DEF has none.

=============================================  ======================  ======================
figure                                         first 1.2 layout        1.2 layout of 85cdc2e
                                               (0659477)
=============================================  ======================  ======================
edit, route and join sessions (s)              1.1, 4.3, 0.5           0.9, 5.0, 0.4
nets rewired                                   ``u_registers.revision[0]`` from tie 0's LO to its
                                               HI; HI's empty net (both runs)
nets rerouted, cells added, removed, moved     1, 0, 0, 0 (sign-off's  1, 0, 0, 0 (8 of 8)
                                               goals, 8 of 8)
frozen                                         11 of 11: base layers,  11 of 11
                                               clock tree, pins, pin
                                               order, outline, via2
                                               to met5
other nets byte for byte the same              50,584 of 50,586        50,433 of 50,435
                                               (own comparison; its    (three damaged copies
                                               three damaged copies    fail as they must)
                                               fail as they must)
sign-off verdict                               SIGNOFF PASS, 30        SIGNOFF PASS, 30
                                               checks, ``--record``    checks, ``--record``
setup at ss with aging, hold (ns)              +0.568, +0.088 (as the  +0.839, +0.095 (as the
                                               release)                release)
DRC and LVS                                    pass, pass              pass, pass
=============================================  ======================  ======================

The revision ties of the rehearsal's own netlist read 0x13, its configuration
differs from 1.2's only in design, frozen and goals (``make
rehearsal-config-check``), and its bench reads ID 0x46454313. The rewired net
stays on met1 and met2 beside the tie.

Mechanics on the 1.1 layout
===========================

Before 1.2 was laid out, the stage ran on the routed 1.1 result (a copy of its
database, read only), which has no revision ties but has tie cells from the flow.
The tie ``gen_engine[0].u_engine.u_port0_arbiter.outer_corrected_increment[2]$_DFF_PP0__18``
drives ``net18`` (two flop D pins) from LO; the rehearsal moved it to HI. The
scripts were those of a557149, and 1f45619 gave the same final DEF again (SHA-256
``079009f9...``), also with the tie and its net marked dont_touch as 1.2's are.

========================================  =====================================
step                                      result
========================================  =====================================
edit session                              1.2 s
nets held as special wiring               47,970 nets, 809,850 shapes, 0.3 to
                                          0.6 s
route session                             4.7 to 6.5 s, 0 violations, 0
                                          antenna violations
join session                              0.4 s
flow's final stage, GDS merge             8.7 to 11.1 s, 12.9 to 13.8 s
``compare_def.py``                        47,970 other nets the same, ``net18``
                                          changed on li1 to met2, PASS
negative check                            fails on each of the three damages
sign-off frozen (scratch configuration)   11 of 11 items pass in 109 s,
                                          nets_rerouted 1, cells 0 added,
                                          removed, resized and moved
sign-off antenna, routing, LVS, DRC       pass in 86, 317, 802 and 1,452 s
========================================  =====================================

The whole difference between the released and the rewired DEF is the entry of
``net18``:

.. code-block:: text

   <     - net18 ( ...$_DFF_PP0__18 LO ) ( ...$_DFF_PP0_ D ) ( ...$_DFF_PP0_ D ) + USE SIGNAL
   <       + ROUTED met2 ( 505770 952510 ) ( * 957950 )
   ---
   >     - net18 ( ...$_DFF_PP0_ D ) ( ...$_DFF_PP0_ D ) ( ...$_DFF_PP0__18 HI ) + USE SIGNAL
   >       + ROUTED met2 ( 505770 954210 ) ( * 957950 )

A second case used a new net: the tie's open HI output took one of ``net18``'s two
loads on a net of its own (the way a spare's output is wired in). Both nets routed
on met1 and met2 in 4.1 s, and the comparison found only those two changed. That case
was compared only, not judged by sign-off.

The 1.2 RTL and bench of the rehearsal ran before the layout. On the patched copy,
sign-off's design and bench checks passed (16 of 16 items, 32 s). The 1.2 bench on the
same RTL failed in all 12 runs (``read 46454313, expected 46454312``), so the bench
sees the new value. The rehearsal's synthesis took 12 s, and ``scripts/check_revision_ties.py``
read revision 0x13 from its netlist, bit 0 from HI.

Not checked
===========

On the 1.1 layout the rewire changes the function, and no 1.1 copy of the RTL was
patched to match, so gate simulation, equivalence, the RTL check and timing were not
run there. They are the 1.2 run's to show. The comparison reads DEF only, and sign-off's
DRC check holds the GDS to the database. The rehearsal's configuration follows 1.1's
settings until 1.2's own configuration is final, and ``make rehearsal-config-check``
fails while the two differ (it does against 1.0's configuration).
