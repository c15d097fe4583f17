=================
Integration notes
=================

The decoder is delivered as one flat hard block, ``fec_decoder``, for sky130hd. The die
is 2,878.85 x 2,056.32 um and holds eight sky130_sram_2kbyte_1rw1r_32x512_8 macros. The
block is routed on met1 to met5 and carries its own supply grid on met4 and met5. It
has two clocks, two resets, a 32-bit line input, a 32-bit decoded output, an APB3 slave
and 16 scan chains. These notes say what the chip has to provide around it.

The current release is 1.4, a metal-only ECO of the routed release 1.3 that mends
two faults of the register handshake (section Release 1.4 below). Figures are those
of the 1.4 release run, ``make signoff`` in a clean clone of the commit that the
README's Release 1.4 section names, unless a figure names another run; the figures
of earlier releases are under History of figures. Every figure that involves the
SRAMs rests on the kit's typical-only timing view and is an estimate.

Release 1.4
===========

Release 1.4 is a metal-only ECO of the routed release 1.3, as 1.3 is of 1.2: every
cell keeps its type and place, and only wiring changes. The outline, the pins with
their edges, order and shapes, the port timing budgets and the LEF's obstructions
stay as they are, so the chip takes the new GDS, netlist, parasitics and timing
views and keeps its floorplan. What changes:

* ID reads 0x46454314 (table below).
* After both resets, whatever the order and spacing of their releases, the first line
  access either completes with PSLVERR, while the APB side still sees the line domain
  in reset, or is served through the handshake. Before 1.4, with rst_apb_n released 1
  to 2.5 clk_apb cycles before rst_line_n, it could complete with OKAY and the read
  data of the access made before the resets. An access set up in the first two clk_apb
  cycles after rst_apb_n now waits until the APB side has sampled the line reset.
* An APB reset during a CLEAR leaves every counter cleared or every one kept, and
  during a CONTROL write leaves the line copies of CONTROL together. The request
  fields that cross to the line domain have no reset, and in the layout their reset
  pins are tied high.
* The masks that change are mcon, met1, via, met2, via2, met3, via3 and met4; li1,
  via4, met5 and every front-end layer are identical to 1.3's (``runs/metal-eco-1.4.rst``).
  via3 and met4 change only where two APB reset nets leave met4.
* The timing views, SPEF and netlist are written again from the 1.4 layout. The clock
  trees are untouched, and the clock arrivals are 1.3's (see Clocks).

Release 1.3
===========

Release 1.3 is a metal-only ECO of the routed release 1.2: every cell keeps its type
and place, and only wiring changes. For the chip it keeps the outline, the pins with
their edges, order and shapes, the port timing budgets and the obstructions of the
LEF, so the chip takes the new GDS, netlist, parasitics and timing views and keeps
its floorplan. What changes:

* ID reads 0x46454313 (table below).
* STATUS bit 2 is a new UPSET flag of the line side. It is set in any cycle in which
  the three copies of the line copy of CONTROL disagree, is held until software
  writes CLEAR (COMMAND bit 0), which also clears the counters, and is cleared by
  rst_line_n. Without an upset it reads 0. A flag that sets again soon after each
  clear points at a copy that is stuck at the opposite of CONTROL's value, and the
  number of clears over time gives the upset rate of those six flip-flops. A copy
  stuck at CONTROL's value shows only once software writes the other value. An
  upset that arrives within the detector's path delay before the clock edge is
  corrected by the vote before the flag can sample it, so the count is a lower
  bound (interface description, STATUS).
* The APB side has no flag in 1.3: ERROR keeps its 1.2 layout, and bit 1 reads 0.
  The spares of the 1.2 layout could not make it within the slew limit
  (specification, Release 1.3 on the spares).
* The masks that change are mcon, met1, via, met2, via2, met3, via3, met4, via4 and
  met5; li1 and every front-end layer are identical to 1.2's (GDS comparison of the
  release run, ``runs/metal-eco-1.3.rst``). met4, via4 and met5 change on four clock
  trunk nets alone, whose via pads move off the supply straps, and via3 where two
  signal nets leave met4.
* The timing views, SPEF and netlist are written again from the 1.3 layout, with the
  same content as 1.2's apart from the new logic. The clock arrivals move by 2 ps at
  most (see Clocks).

ID
--

ID reads "FEC" in bits 31:8 and the revision in bits 7:0, the major number in bits
7:4 and the minor one in bits 3:0. The chip's test program can check it after reset.

=======  ==========  ==============
release  ID          revision byte
=======  ==========  ==============
1.0      0x46454301  0x01
1.1      0x46454301  0x01
1.2      0x46454312  0x12
1.3      0x46454313  0x13
1.4      0x46454314  0x14
=======  ==========  ==============

Releases 1.0 and 1.1 read the same value, so a chip that must tell them apart needs
to know it from outside the block (interface description, ID). Each revision bit
comes from a tie cell of its own, ``u_registers.u_revision_tie_0`` to ``_7``. Release
1.3 moved the load of ``u_revision_tie_0`` from its LO to its HI output, and release
1.4 moved those of ties 0 and 1 back to LO and that of tie 2 to HI.

Upsets
------

What the chip can rely on, for one flipped bit in any flip-flop or SRAM word in
functional mode (specification, Single-event upsets), from release 1.1 on:

* No reset and no register write is ever needed to recover.
* CONTROL, the register handshake, PREADY and PSLVERR and the reset synchronizers are
  triplicated, so an upset there changes nothing at the ports, except that from 1.3
  a flip of a line copy of CONTROL sets STATUS.UPSET.
* Any other upset gives wrong ``dec_*`` words, a loss of lock or one wrong APB
  answer for at most 5,000 clk_line cycles (64 us), or 6,000 if it reaches the line
  copy of CONTROL.
* A counter, ERROR.TIMEOUT or STATUS.UPSET may be off until the next CLEAR (or write
  of ERROR), and is right after it. The counters also keep the events that a
  disturbance really caused, such as a loss of lock.
* A line access may take about 12 clk_apb cycles longer when it meets the periodic
  refresh of CONTROL.

Transients on the clock and reset nets, the SRAM periphery, scan mode and upsets of
more than one bit are outside this; the copies of a triplicated bit are at least 20
um apart, outline to outline.

Clocks
======

=========  =====================  =====  ======================  ===========
clock      source                 edge   function                scan shift
=========  =====================  =====  ======================  ===========
clk_line   CDR recovered clock    west   12.8 ns (78.125 MHz)    40 ns
clk_apb    system APB clock       south  20 ns (50 MHz),         40 ns
                                         asynchronous
=========  =====================  =====  ======================  ===========

clk_line is the line rate divided by 32. The block contains both clock trees, whose
cells releases 1.3 and 1.4 leave as 1.2 placed them. clk_line arrives at its registers between
2.436 and 2.897 ns at ss_100C_1v60, a skew of 0.461 ns (1.337 to 1.581 ns and 0.244 ns
at tt_025C_1v80, 0.890 to 1.054 ns and 0.165 ns at ff_n40C_1v95), measured on wires
extracted as sign-off extracts them and without OCV, against targets of at most
3.5 ns of insertion and 0.6 ns of skew. clk_apb arrives between 2.620 and 2.652 ns at
ss, ending with clk_line, so that the paths between the two register blocks hold in
scan shift. Each corner's timing view gives the insertion delay of both clocks as
its minimum and maximum clock tree path, and the chip's clock tree should balance
the flops that talk to the block against these values.

When the optical signal is lost, the CDR may stop clk_line while rst_line_n stays
high. The line domain then holds its state, and its outputs (``rx_lock``, ``dec_*``)
keep their last values, so the chip should qualify them with its own knowledge of the
CDR state. The APB side keeps working. An access to a line register completes with
PSLVERR in the 256th clk_apb cycle after its setup phase and sets ERROR.TIMEOUT, and
every later line access completes at once with PSLVERR until the acknowledge arrives
or either reset clears the handshake. When the clock comes back, the line domain may
still perform the access that timed out, and the APB side then sends its CONTROL value
again. We recommend asserting rst_line_n once the CDR has locked again, since the
decoder will have lost frame lock in any case.

Resets
======

Both resets are active low, asserted asynchronously and released through a
synchronizer in their own domain. Each domain also synchronizes the other domain's
reset and uses it only to clear its own handshake registers.

==========  ============================  ===========================================
reset       minimum length                effect
==========  ============================  ===========================================
rst_line_n  8 clk_line cycles and 6       every line register, the input stage back
            clk_apb cycles, whichever is  to HUNT, counters to zero, outputs low; a
            longer (120 ns with nominal   line access in progress ends with PSLVERR
            clocks), both clocks running
rst_apb_n   the same                      every APB register but the held request
                                          fields, CONTROL back to its
                                          reset value, which is sent to the line
                                          domain after the release; the line domain
                                          keeps running and counting
==========  ============================  ===========================================

The minimum length covers the other domain's synchronizers, so both clocks must run
while either reset is held. An APB transfer may start in the first clk_apb cycle after
rst_apb_n rises. The interface description gives the full behaviour of each reset.

Pins
====

Every signal pin sits on the edge planned for it. The order and spans below are those
of the 1.0 LEF (pin centres), from south to north on the west and east edges and from
west to east on the south and north edges. Release 1.2 placed the pins again in the
same order on the same edges, and releases 1.3 and 1.4 keep 1.2's pins exactly
(sign-off's frozen check), so the chip should take positions from the 1.4 LEF, which
equal 1.2's.

=====  =====  ==================  =========================================================
edge   layer  span (um)           pins in order
=====  =====  ==================  =========================================================
west   met3   y 956.4 to 1,005.4  rx_data[0] to rx_data[31], rst_line_n, rx_lock, rx_slip,
                                  clk_line
east   met3   y 960.5 to 1,005.4  dec_data[0] to dec_data[31], dec_sof, dec_valid
south  met2   x 1,339.8 to        apb_prdata[0] to [31], apb_paddr[0] to [11],
              1,415.2             apb_pwdata[0] to [31], apb_penable, apb_pready,
                                  apb_psel, apb_pslverr, apb_pwrite, clk_apb, rst_apb_n
north  met2   x 1,339.8 to        scan_out[0] to [15], scan_in[0] to [15], test_mode,
              1,370.1             scan_en
=====  =====  ==================  =========================================================

The west and east groups sit at the middle of their edges. The south and north groups
sit over the logic channel between engines 1 and 2, which is the channel nearest the
middle of the die.

Port timing
===========

Budgets count from the mean clock arrival at the block's registers, and give the part
of the period that lies outside the block.

+-----------------------+-------+-----------+--------------------------------------------------+
| interface             | edge  | clock     | budget outside the block                         |
+=======================+=======+===========+==================================================+
| rx_data               | west  | clk_line  | 8.3 ns input delay (the deserializer sits across |
|                       |       |           | the die)                                         |
+-----------------------+-------+-----------+--------------------------------------------------+
| rx_slip, rx_lock      | west  | clk_line  | 8.3 ns output delay                              |
+-----------------------+-------+-----------+--------------------------------------------------+
| dec_data, dec_valid,  | east  | clk_line  | 5.8 ns output delay                              |
| dec_sof               |       |           |                                                  |
+-----------------------+-------+-----------+--------------------------------------------------+
| APB inputs and        | south | clk_apb   | 8 ns input and output delay                      |
| outputs               |       |           |                                                  |
+-----------------------+-------+-----------+--------------------------------------------------+
| rst_line_n, rst_apb_n | west, | clk_line  | 6.4 ns input delay, bounded to 12.8 ns; no hold  |
|                       | south |           | check, since both are asynchronous               |
+-----------------------+-------+-----------+--------------------------------------------------+
| test_mode, scan_en,   | north | clk_line  | half the period in function, 20 ns in scan shift |
| scan_in, scan_out     |       | (chain 0: | (40 ns period)                                   |
|                       |       | clk_apb)  |                                                  |
+-----------------------+-------+-----------+--------------------------------------------------+

Inputs are assumed to be driven by sky130_fd_sc_hd__buf_2 (the clocks by clkbuf_8), and
outputs to see 10 fF. Minimum input and output delays are 0 ns. Every input goes to a
register near its pin and every output comes from one. Two groups of inputs have no
load inside the block: apb_paddr[1:0], since the registers are word aligned, and
apb_pwdata[31:2], since no register has more than two writable bits.

Scan test
=========

The block has full scan with 16 chains and no lockup latches. Chain 0 (scan_in[0] to
scan_out[0]) holds the clk_apb registers and chains 1 to 15 the clk_line registers.
scan_en is the shift enable and also the test enable of every clock gate, so the gates'
own enables are still exercised in capture. test_mode bypasses the reset synchronizers.

In scan test the tester drives test_mode high, holds both resets high, and runs both
clocks at 25 MHz from one source and in phase at the block's pins. The shift-mode
constraints give every scan port 20 ns of the 40 ns period outside the block. In
function test_mode and scan_en must be held at 0.

Power
=====

The block has one supply pair, VDD and VSS, which also supply the SRAMs (their vccd1
and vssd1). The grid has met4 straps running north and south (1.6 um wide, 55.2 um
pitch) and met5 straps running east and west (1.6 um wide, 54.4 um pitch), with
dedicated met5 straps over the SRAMs' supply bars. In the LEF each supply pin has its
met4 strap ends on the north and south edges (52 each for VDD and VSS) and its met5
strap ends on the west and east edges (41 VDD and 42 VSS straps), and the met5 straps
are also given at full length. The chip joins the block at these strap ends, with met4
from the north and south and met5 from the west and east, each on the strap's own
layer, because the block's obstructions leave no room for a via over a strap end. A
ring around the block with a short stub to every strap end is one way to do this.
Chip wiring must not cross the block, because the abstract obstructs met1 to met5 over
the whole die.

The workload run of the testbench gives 127.17 mW at tt_025C_1v80 (1.2: 127.18 mW). The
SRAMs' share of it rests on their typical view and is an estimate. For the IR
analysis each SRAM counts 5 mW as an estimate, and the supply is fed at every strap
end on the boundary. The worst static drop is 0.024% of the supply (0.43 mV), against
a limit of 2.5% per rail for the block and the chip together, so the block leaves
nearly all of it to the chip's grid up to the strap ends. This holds only if the chip
feeds the block at all its strap ends, as the analysis did.

Timing views and derates
========================

Each corner has a Liberty view written from the routed block in a session of its own,
in the functional mode and from constraints without the port drivers. The clock port
arcs include the block's clock tree. The views hold only ports, so the clock-to-clock
bounds inside the block (set_max_delay between clk_line and clk_apb) are not part of
them, and test_mode and scan_en have no arcs because the functional mode holds them at
0. The reset inputs have a setup arc and no hold arc. No view is delivered for scan
shift, which the chip times against the shift-mode constraints.

The long-life grade adds a 7% late derate for end of life on top of 5% OCV. At
ss_100C_1v60 every late cell delay, clock cells included, is derated by 1.1235, and by
1.05 at the other corners; early cell delays by 0.95, nets by 1.05 late and 0.95 early,
and the SRAMs by 10% as they have a typical view only. The views carry these derates
only in part. ``make derate-compare`` writes each corner's view again without them,
from the same database and parasitics, and compares the two table by table
(``runs/derate-compare.txt``, 1.0 release run). Difference, with minus without, in ns:

=========================  ===============  ===============  ===============
arcs                       ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
=========================  ===============  ===============  ===============
setup (65 tables)          +0.19 to +0.88   +0.09 to +0.23   +0.06 to +0.15
hold (63 tables)           +0.34 to +0.52   +0.09 to +0.16   +0.06 to +0.10
minimum period             +0.79 to +1.54   +0.15 to +0.34   +0.09 to +0.22
minimum pulse width        +0.41 to +0.57   +0.14 to +0.19   +0.09 to +0.13
clock to output (86)       0                0                0
clock tree path, min, max  0                0                0
=========================  ===============  ===============  ===============

So the setup, hold, period and pulse-width checks of the views already carry the
block's derates, while the clock-to-output arcs and the clock tree paths are written
without them. The chip must therefore apply the grade's cell delay derates to the
fec_decoder instance as it does to its own cells (late 1.1235 at ss_100C_1v60, 1.05 at
the other corners, early 0.95), which ages the output arcs as the block's own timing
does: on a trial database of the layout of commit c369068, clk_line to dec_data[5] at
ss_100C_1v60 came to 4.742 ns that way, against 4.739 ns in the block's session. It must
not put a cell check derate on fec_decoder, because that would derate the block's
checks a second time. The insertion delays in the views are not derated either.

The views time a port against the block's clock pin, with the block's own insertion
delay inside the arc, while the budgets above count from the mean register arrival.
A chip whose flops next to the block are balanced against the block's insertion delay
(the clock tree path of each corner) sees the budgets as they are given.

Views
=====

``make handoff`` writes the views of the released layout (for 1.4, the metal-only
ECO of 1.3) into ``build/handoff``, and ``make signoff`` writes them as part of the
whole sign-off build.

+-------------------------+-----------------------------------------------------+
| file                    | content                                             |
+=========================+=====================================================+
| fec_decoder.gds         | layout with the pins copied to the drawing layers   |
+-------------------------+-----------------------------------------------------+
| fec_decoder.lef         | abstract: pins, met4 and met5 supply pins,          |
|                         | obstructions over the whole die on met1 to met5     |
+-------------------------+-----------------------------------------------------+
| fec_decoder.v           | final netlist                                       |
+-------------------------+-----------------------------------------------------+
| fec_decoder_func.sdc,   | constraints of each mode, with the port drivers and |
| fec_decoder_shift.sdc   | without the grade's derates                         |
+-------------------------+-----------------------------------------------------+
| fec_decoder_CORNER.lib  | timing view of each corner in the functional mode   |
+-------------------------+-----------------------------------------------------+
| fec_decoder_CORNER.spef | parasitics of each corner (max, nominal and min RC  |
|                         | for ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95);   |
|                         | from 1.2 on, extracted as sign-off extracts them    |
+-------------------------+-----------------------------------------------------+

The written constraints leave out the derates because they change with the corner. The
chip takes them for each corner from the grade step (``build/grade/derates.sdc``,
sourced with SIGNOFF_CORNER set to the corner). The final netlist leaves out only fill,
tap and decap cells, which connect to no signal; it keeps the antenna diodes, which
the SPEF names, so that a timer that reads both counts their pin capacitance.

``make handoff-check`` reads the views back, each in a fresh OpenROAD or OpenSTA
session, and writes the logs and ``summary.txt`` into ``build/handoff/readback``. It
reads the LEF with each corner's Liberty into a small wrapper and compares pins, edges,
layers and arcs, runs the router's pin access on the LEF placed in a small top, reads
the netlist with each corner's SPEF and the functional constraints, and reads the
constraints of each mode on the netlist. It fails on any error or warning (other than
the router's note that it skips the PDK's LEF58 enclosure
rules), an unannotated net with loads, a port without an arc that is neither unloaded nor held by
case analysis, or a view that did not read to the end. The summary also gives the worst
slack of each corner as the open timer sees it.

Sign-off
========

The chip team can rerun the block's sign-off with the installed command::

    make grade
    signoff run signoff/fec_decoder.toml

``signoff/fec_decoder.toml`` names the files, modes, macros and crossings, and includes
``signoff/fec_decoder.limits.toml``, which holds the specification's limits (periods,
uncertainty, port budgets, transition limits, corners, IR drop and the SRAM power
estimate). The grade step ``scripts/grade.py`` reads the installed PDK and writes the
derates for each corner, the SRAMs' run-time views and the clock trunk rule into
``build/grade``. A frozen copy of a routed result can be judged with
``-D layout=FOLDER -D netlist=FILE``. ``make signoff`` instead rebuilds release 1.2
from its commit, checks it against its digests, makes the 1.3 and 1.4 ECOs on it,
writes the GDS and the views, and runs the command and the project's own checks.

Spare cells and metal-only ECOs
===============================

The block carries 758 spare cells in 65 clusters, about 2% of its cells, spread over
every unit with more at the register blocks and the engines' control. By its kind,
a cluster holds scan flip-flops with reset and without (and with set in the control
and register clusters), a clock gate in the control clusters, small logic gates
(nand2, nor2, inverter, mux2, and in most clusters a21oi, o21ai and xor2), a buf_4
for long legs, and always one conb_1 tie cell. Every spare is named ``spare_``
followed by its unit, cluster number, kind and index (for example
``spare_engine1_0_sdlclkp_0``, or ``spare_registers_2_tie`` for a cluster's tie), so
it is found by name in the netlist and the layout. Release 1.3 puts 15 of them to
use, in ``line_registers_0``, ``line_registers_1`` and ``engine1_9``, and release 1.4
four more and the tie of ``registers_0``, whose high output now also holds the reset
pins of the request field flip-flops.

An unused spare's inputs are tied by its own cluster's tie cell and its output is
unloaded, except that a spare flip-flop's output may feed the next scan input. Spare
flip-flops sit on the clock tree's leaves of their clock and on the scan chains, so
the tester checks them and the tree's loads already include them. Spare clock gates
hang on the clock trunk's ribs with their enable tied low and their output open. For
the chip the spares are ordinary cells of the netlist: they add no port, no arc and
no load on a port. The plan is in the specification, section Spare cells and
metal-only ECOs.

A metal-only ECO starts from the released routed database of its base, rebuilt from
the base's release commit and checked against its recorded digests. The edits
rewire spares and tie cells by name, the rewired nets alone are routed again on met1
to met3 while every other net is held, and fill stays. No cell is added, removed,
moved or resized, and the base layers, the clock tree's cells, the pins and their
order and the outline stay frozen, as do met4, met5 and their vias except on nets
that the ECO names. The ECO writes the GDS and every view again, and the whole
sign-off command judges it on its own configuration (``Makefile.metal_eco.mk``).

Die edge
========

Every wire of the block, except the wire that reaches a pin, keeps at least one
spacing of its layer inside the die's boundary. The router counts metal nearer the
edge as a violation in every detailed route of the flow, those of its ECO stage
included, and the flow keeps a thin obstruction along every edge on every routing
layer, broken only over the pins. The chip therefore needs to leave no halo around
the block beyond its usual abutment rules. The supply straps end at the edge, where
the chip joins them (see Power).

History of figures
==================

Each release's views carry its own figures, and a chip built on an older release
balances against that release's views. Releases 1.0, 1.1 and 1.2 are rebuilt from
their release commits by ``make rebuild-1.0``, ``make rebuild-1.1`` and ``make
rebuild-1.2``. Each checks its commit out in a work tree under ``build/``, runs the
commit's own flow to the final layout and compares the final DEF, GDS and netlist
with the digests recorded for the release run; the commit's own handoff target in
that work tree writes the other views as at the release.

Release 1.0 (fc4b617, ``runs/signoff-release.txt``): clk_line insertion 3.253 ns and
skew 0.449 ns at ss_100C_1v60 (1.808 and 0.287 ns at tt_025C_1v80, 1.210 and
0.203 ns at ff_n40C_1v95) on the views' own extraction; clk_apb delayed to end with
clk_line (2.879 ns at ss); 123.7 mW on the workload at tt; IR drop 0.029% on VDD
(0.53 mV) and 0.028% on VSS.

Release 1.1 (eb717ce, ``runs/signoff-upset.txt``), the 1.0 layout with upset
recovery added as an ECO: every 1.0 cell keeps its place, except the removed cells
that its sign-off configuration lists, one clock spine inverter made larger and three
cells that its repairs resize; the clock spine of channel 0 gains two inverters.
clk_line insertion 3.240 ns and skew 0.558 ns at ss (1.768 and 0.312 ns at tt, 1.189
and 0.215 ns at ff); clk_apb between 3.080 and 3.378 ns at ss, since its new
registers hang on a tap of their own. The 1.1 views lie in
``build/release-1.1/build/upset/handoff`` after ``make upset-handoff`` in its work
tree.

Release 1.2 (layout of 52a872d, release run of 6dff316, ``runs/signoff-1.2.txt``), a
new layout from its own RTL with the 1.1 hardening in the source, the revision
field, the spare cells and a new clock trunk: clk_line between 2.436 and 2.895 ns at
ss, 1.337 and 1.580 ns at tt and 0.890 and 1.054 ns at ff (skew 0.460, 0.243 and
0.164 ns), clk_apb between 2.620 and 2.651 ns at ss, on wires extracted as sign-off
extracts them; 127.18 mW; IR drop 0.024%. The first 1.2 layout (0659477) arrived up to
3.164 ns at ss as its views read it, on the router's own extraction, which read the
clock about 0.2 ns later than sign-off's; from the second 1.2 layout on, the views'
parasitics come from the open extractor that sign-off runs. The pin placer set the
positions again in 1.2, in the same order on the same edges. In the 1.2 sign-off run
(f68ae12) the router counted 0 violations at the die's edge. The release 1.2
rehearsal of a metal-only ECO (revision 0x13 by one tie's load, met3 and via2 frozen
as well) is kept as a record in ``runs/rehearsal-eco.rst``.

Release 1.3 (0d575fd, ``runs/signoff-1.3.txt``), the metal-only ECO of 1.2: clk_line
between 2.436 and 2.897 ns at ss (skew 0.461 ns; 0.244 ns at tt and 0.165 ns at ff),
clk_apb between 2.620 and 2.651 ns at ss, 127.17 mW and an IR drop of 0.024%.
