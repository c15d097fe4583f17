Metal-only ECO of release 1.3
=============================

Release 1.3 is made by ``make signoff`` on top of release 1.2, rebuilt from its
release commit (6dff316) with its three digests checked. The figures below come from
the release run named in the README (Release 1.3); the sessions are deterministic,
and the record run and the release run gave the same final DEF, GDS and netlist.

Spares put to use
-----------------

The patch (``eco/upset_patch.sv``) was synthesized one module at a time onto the
functions of ``eco/upset_patch_cells.txt``, and ``scripts/eco_spares.py`` placed its
13 gates, its flip-flop and one buf_4 leg on these spares (``build/metal_eco/spares.txt``). The
length is the half perimeter of the gate's output net, against the reach of the spare
that drives it.

=======================================  =========================  ======================  ================
spare                                    gate of the patch          cluster, place (um)     output net
=======================================  =========================  ======================  ================
``spare_line_registers_0_nor2_1``        nor2, detector             line_registers_0        12 of 250 um
``spare_line_registers_0_nor2_0``        nor2, detector             line_registers_0        215 of 250 um
``spare_line_registers_0_nand2_1``       nand2, detector            line_registers_0        2 of 250 um
``spare_line_registers_0_nand2_0``       nand2, detector            line_registers_0        229 of 250 um
``spare_line_registers_0_inv_0``         inverter, detector         line_registers_0        6 of 250 um
``spare_line_registers_0_mux2_0``        mux2, detector             line_registers_0        17 of 250 um
``spare_line_registers_0_a21oi_0``       nor2 (A1 and A2 joined),   line_registers_0        buf_4 leg
                                         detector's output
``spare_line_registers_0_buf_0``         buf_4 leg to the flag      line_registers_0        345 of 1000 um
``spare_engine1_9_inv_0``                inverter, detector         engine1_9 (750, 280)    5 of 250 um
``spare_engine1_9_mux2_0``               mux2, detector             engine1_9 (747, 277)    235 of 250 um
``spare_line_registers_1_o21ai_0``       o21ai, flag's next state   line_registers_1        5 of 250 um
``spare_line_registers_1_inv_1``         inverter, flag             line_registers_1        10 of 250 um
``spare_line_registers_1_sdfrtp_2``      the flag, on               line_registers_1        14 of 250 um
                                         ``clk_line_tap_1_south_3``  (1110, 87)
``spare_line_registers_1_a21oi_0``       a21oi, read term           line_registers_1        10 of 250 um
``spare_line_registers_1_inv_0``         inverter, read term into   line_registers_1        50 of 250 um
                                         ``hold_data[2]``'s D
=======================================  =========================  ======================  ================

``line_registers_0`` stands at (782, 88) um, 40 um from the six copies of CONTROL,
and ``line_registers_1`` at (1111, 87) um, 35 um from ``hold_data[2]``. The binding
(``eco/upset_binding.txt``) takes the copies' own nets, the nearest of the buffered
nets of CLEAR and of the line reset that has no wire on met4, STATUS's select
(``_01475_``) and ``hold_data[2]``'s old D net (``_01493_``). The revision tie
``u_registers.u_revision_tie_0`` moves its load from LO to HI.

Sessions
--------

========  ======  ==================================================================
session   time    result
========  ======  ==================================================================
trunk     0.7 s   4 trunk nets mended: 6 via pads moved 0.15 or 0.25 um, 2 met5 ends
                  pulled back, 8 narrowed pieces given the trunk rule
edit      1.3 s   33 nets touched: 14 new, 19 existing (the copies, CLEAR, the reset,
                  STATUS's select, ``hold_data[2]``'s old D, 4 tie nets, the scan
                  output of the spare flip-flop, 2 revision nets and 2 signal nets
                  routed again below met4)
route     6.4 s   the 33 nets on met1 to met3 with 50,399 other nets held as special
                  wiring; 0 violations, no antenna left (metal bridges)
join      0.7 s   33 nets wired into the edited database, each replayed wire equal to
                  its record
========  ======  ==================================================================

The comparison of the final DEF with 1.2's (``make metal-eco-compare``)::

    NETS: 50435 nets, 50412 others the same, 33 named, 4 mended
    clk_line_spine_0: mended, 6 routing statements gone and 8 new, on met4 met5 via4
    clk_line_rib_0_north_3: mended, 6 routing statements gone and 6 new, on met4 met5
    clk_line_tap_0_north_5: mended, 5 routing statements gone and 8 new, on met4 met5 via4
    clk_line_tap_2_north_4: mended, 4 routing statements gone and 6 new, on met4 met5 via4
    compare_def: PASS (0 faults)

Components, pins, special nets, regions and groups are the same text. The two
lowered signal nets lose 3 statements each on the frozen layers and gain none. The
negative check damages five copies (another net's wire moved, a met4 wire added to a
touched net, a cell moved by one site, a trunk wire of an unmended net moved, a met4
strap moved), and each fails naming its damage.

Masks
-----

``make gds-compare`` against 1.2's GDS, layer by layer (XOR area):

=============  ============  ======
layer          XOR (um2)     shapes
=============  ============  ======
li1 (67/20)    0             0
mcon (67/44)   2.08          72
met1 (68/20)   96.30         132
via (68/44)    3.92          174
met2 (69/20)   285.45        165
via2 (69/44)   6.24          156
met3 (70/20)   577.94        72
via3 (70/44)   0.16          4
met4 (71/20)   67.23         20
via4 (71/44)   2.00          14
met5 (72/20)   53.17         10
=============  ============  ======

Every front-end and marker layer (wells, diffusion, tap, implants, poly, licon1, npc,
hvtp, area ids, boundaries) is identical. The negative check moves a poly and a licon1
shape, once in one placed cell and once in the cell itself, and each copy fails naming
only its layer.

What else was checked
---------------------

* Trunk report on the final DEF: 475 trunk nets, 0 faults, 0.0 um narrowed away
  from pins (1.2: 8 faults on two nets that its report skipped).
* Trunk spacing: 7 places, all within the pin access (1.2: 13, 6 beyond);
  ``runs/trunk-spacing-1.3.txt``.
* Floorplan check on the final DEF: 758 spares, 15 in use, the rest tied; revision
  0x13.
* Equivalence: sign-off's equiv and rtl checks pass; release 1.3 with the flag held
  and the revision at 0x12 equals release 1.2's RTL on every output; the project's own
  proof of the final netlist against the RTL gives no answer
  (``runs/equivalence-1.3.txt``).

Not run: a timed simulation of the flag across the cycle (design review, Z2).
