Metal-only ECO of release 1.4
=============================

Release 1.4 is made by ``make signoff`` on top of release 1.3, which is itself made
on release 1.2 rebuilt from its release commit (6dff316) with its digests checked.
The start of the ECO is 1.3's final DEF, whose digest equals the recorded 1.3 one
(``runs/release-digests.txt``). The sessions are deterministic.

Two faults of the register handshake are mended (design review, H1 and H2). The APB
side must not launch a request for two clk_apb edges after rst_apb_n, while its view
of the line reset is still its synchronizer's reset value, and the request fields
must not have a reset. The first needs new logic, which goes onto spares. The second
needs none, since a flip-flop whose reset pin is tied high is a flip-flop without
reset, so each field flip-flop keeps its cell and only its reset pin is rewired.

Spares put to use
-----------------

The patch (``eco/handshake_patch.sv``) was synthesized onto the functions of
``eco/handshake_patch_cells.txt``, and ``scripts/eco_spares.py`` placed it in the
cluster ``registers_0``, which stands among the APB side's handshake registers
(``build/metal_eco14/spares.txt``):

=================================  =================================  ===============
spare                              gate of the patch                  output net
=================================  =================================  ===============
``spare_registers_0_sdfrtp_0``     ``line_view[0]``, D on the high    5 of 250 um
                                   tie
``spare_registers_0_sdfrtp_2``     ``line_view[1]``                   20 of 250 um
``spare_registers_0_inv_0``        inverter of the handshake's busy   9 of 250 um
                                   term
``spare_registers_0_nand2_1``      busy term with the hold, into the  63 of 250 um
                                   buffer that drove its five loads
=================================  =================================  ===============

The two flip-flops keep their clocks (``clknet_leaf_1_clk_apb_tap`` and
``clknet_leaf_2_clk_apb_tap``), scan inputs and places in their chain, and their
reset pins move to the nearest APB reset net without met4 wire. In the first map the
nand2 was ``spare_registers_0_nand2_0``, and the router stopped: no access point for
its output among the neighbours' wiring (DRT-0073). The binding leaves that spare
out, and the map takes ``spare_registers_0_nand2_1``.

The fixed edits (``eco/handshake_edits.tcl``) move the reset pins of the 21 field
flip-flops from the eight APB reset nets to ``spare_registers_0_high``, the cluster
tie's high output, and move revision ties 0 and 1 from HI to LO and tie 2 from LO to
HI, so that ID reads 0x46454314. The floorplan check counts the tie as in use.

Sessions
--------

The edit, route and join sessions of the 1.3 ECO run again with a work folder of
their own (``build/metal_eco14/work``), on 1.3's final database: edit 0.7 s, route
4.1 s and join 0.3 s. The edits touch 20 nets: the two new nets of the patch, the
busy term's old net, the cluster's low and high ties, the two scan outputs that the
patch loads, the three revision nets and their old tie nets, and the eight APB reset
nets. All are routed on met1 to met3 with every other net held. The router left no
violation and no antenna. Two reset nets, ``net5325`` and ``net11339``, had a met4
wire in 1.3 and route below it now (``eco/lowered_nets_1.4.txt``), which sign-off's
frozen table names.

Comparisons
-----------

``make metal-eco-compare`` (DEF against 1.3's): components, pins, special nets,
regions and groups the same; 50,431 other nets the same, 20 named; no wiring gained
on via3, met4, via4 or met5, and the two lowered nets lose 3 and 6 statements there.
``make gds-compare`` (masks against 1.3's GDS): li1 and every front-end layer
identical; mcon, met1, via, met2, via2, met3, via3 and met4 change, via4 and met5 do
not. Both negative checks fail as they must, as does the trunk spacing's, and the
spacing stays at 7 places, none beyond the pin access.

Checks on the result
--------------------

Sign-off's layout checks on this build before the release run (``--only`` the
layout, timing and deck groups): placement, macros, grid, routing, antenna, DRC, LVS,
corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
structure and size pass; power and IR stopped because the bench still expected ID
0x46454313, which the next commit mended. frozen, equiv, rtl and crossings pass. Own
checks: revision ties 0x14, floorplan with 20 spares in use, trunk report 0 faults on
475 nets, clock report (clk_line 2.897 ns of insertion and 0.461 ns of skew at ss, as
in 1.3), copies, scan shift, four-state, read-back of the views, and the reset path
check on the synthesized and the final netlist, with its negative check.
