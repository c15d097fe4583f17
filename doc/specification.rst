=====================================
Antequera-FEC decoder: specification
=====================================

The decoder sits between the deserializer of the 2.5 Gb/s optical feeder link and the
modem's framer. Every cycle of the 78.125 MHz line clock (12.8 ns) it takes one 32-bit
word of hard decisions on ``rx_data``, finds the frame, removes the scrambling, decodes a
braided pair of shortened BCH codes with a chain of ``ENGINES`` identical iteration
engines, and delivers one corrected word per cycle on ``dec_data``. It never stalls.
This document is the plan that the RTL, the reference model and the testbench are built
from. The ports and registers are specified in the interface description.

Code construction
=================

Field and component codes
-------------------------

Both component codes are the binary BCH(511,484) code with t = 3 over GF(2^9), shortened
to n = 448 bits. The field is built on the primitive polynomial
p(x) = x^9 + x^4 + 1, and alpha is a root of p(x). Field elements are 9-bit vectors in the
polynomial basis (bit i is the coefficient of alpha^i). The generator polynomial is
g(x) = m1(x) m3(x) m5(x), the product of the minimal polynomials of alpha, alpha^3 and
alpha^5, of degree 27.

A codeword is 14 words of 32 bits. Word ``w`` (0 to 13, in the order they are sent) and
bit ``b`` (0 is the least significant bit) hold the coefficient of x^d with

    d = 32 (13 - w) + b

so word 0 carries the highest degrees (416 to 447) and word 13 the lowest (0 to 31). The
same mapping is used for both codes, so one syndrome unit and one Chien search design
serve every decoder.

Channel rows and data rows
--------------------------

The 14 words of the line stream that arrive together are a channel row, and their slots
are positions 0 to 13. Channel row k carries, at position c, word c of data row k - 2c.
The inner codeword is the channel row and the outer codeword is the data row, so
position c of a data row is sent 2c rows (28c cycles) after its position 0. Every bit
lies in exactly one inner and one outer codeword.

========  ==========================================  ===================================
position  in a data row                               in a channel row
========  ==========================================  ===================================
0         inner parity of channel row r (bits 0-26)   inner parity word of this row
1 to 12   payload, in data order                      payload words of older data rows
13        outer parity of data row r (bits 0-26)      outer parity of data row k - 26
========  ==========================================  ===================================

Bits 27 to 31 of both parity words are zero when sent. They are ordinary codeword bits,
so a decoder may correct them.

The inner parity of channel row r covers positions 1 to 13 of that row, which all belong
to older data rows, and the outer parity of data row r covers its positions 0 to 12. An
encoder therefore works row by row: it forms the inner parity of channel row r from the
words already known, places it in position 0 of data row r, fills positions 1 to 12 with
payload, and then computes the outer parity. Both parities are found by solving the
codeword condition c(alpha) = c(alpha^3) = c(alpha^5) = 0 for the 27 parity bits, which
for the outer code is ordinary systematic encoding (parity in degrees 0 to 26) and for
the inner code puts the parity in degrees 416 to 442.

Decoding rule
-------------

Every decoder (inner, outer and the output check) computes the syndromes
S1 = r(alpha), S3 = r(alpha^3) and S5 = r(alpha^5) of its 448 received bits. The
decision is then fixed as follows, so that every implementation corrects exactly the
same bits.

1. S1 = S3 = S5 = 0: no error, nothing is changed.
2. D = S1^3 + S3 is not zero: the error locator is
   Lambda(x) = D + S1 D x + N x^2 + (D^2 + S1 N) x^3 with N = S1^2 S3 + S5
   (the Peterson solution multiplied through by D, which avoids a division).
3. D = 0 and S1 is not zero: if S5 = S1^5 the locator is Lambda(x) = 1 + S1 x, otherwise
   the syndrome is inconsistent and the decoder fails.
4. D = 0 and S1 = 0 (so S3 = 0) with S5 not zero: the decoder fails.

The degree of Lambda is the index of its highest non-zero coefficient. The Chien search
tests every degree d from 0 to 447 and marks bit d as an error when
Lambda(alpha^(-d)) = 0. The decoder succeeds when the number of marked bits equals the
degree of Lambda. On success every marked bit is flipped. On failure nothing is
changed. The number of flipped bits of a successful decode is its correction count.

Frame
=====

Frame structure
---------------

A frame is 16 channel rows (224 words). Channel row 16f is the first row of frame f,
and data row 16f is the first data row of frame f. The marker is the 32-bit value
0x1ACFFC1D. It is the payload of data row 16f at position 1, so it is sent in channel
row 16f + 2 at position 1, which is word 29 of the frame. The marker is encoded like any
payload word, so it is protected by both codes. This leaves 16 x 12 - 1 = 191 payload
words per frame, and 191 of every 224 cycles deliver a word.

Scrambler
---------

Every word except the marker is scrambled after encoding with an additive PRBS that
restarts at the marker. The sequence is a(n) = a(n - 14) XOR a(n - 15) with
a(0) = ... = a(14) = 1 (the polynomial x^15 + x^14 + 1). Word k after the marker in line
order (k = 1 to 223; k = 0 is the marker itself, which is sent as it is) is XORed with
a(32(k - 1)) to a(32(k - 1) + 31) on bits 0 to 31. The same 223 words of sequence are
used in every frame. The descrambler removes them before any decoding.

Line bit order
--------------

Line bit 32k + i is bit i of transmitted word k. The deserializer delivers words at an
unknown offset: ``rx_data`` holds line bits 32m + o to 32m + o + 31 for some o. The
input stage forms a 64-bit window W(m) = {rx(m), rx(m - 1)} from the newest two words,
with rx(m - 1) in bits 0 to 31, and takes the aligned word at offset s as bits s to
s + 31 of that window.

Frame search and lock
---------------------

The input stage has three states.

========  =======================================================================
state     behaviour
========  =======================================================================
HUNT      Every cycle all 32 offsets of the window are compared with the marker.
          The lowest offset with an exact match is taken: the alignment changes to
          that offset, the matching word becomes word 29 of a frame, ``rx_slip``
          pulses for one cycle and the state moves to VERIFY. After VERIFY or LOCK
          ends, the search starts with the next window.
VERIFY    Word 29 of each frame is compared with the marker. A word that differs in
          at most 2 bits is a hit. Two hits in a row move the state to LOCK. A miss
          returns the state to HUNT. The HUNT match does not count, so hits at the
          markers of the next two frames move the state to LOCK.
LOCK      Word 29 of each frame is compared. A hit clears the miss count, a miss
          (3 or more bits differ) increments it, and the fourth miss in a row is a
          loss of lock: the state returns to HUNT and the pipeline is flushed.
========  =======================================================================

The marker search runs on registered data, never between the ``rx_data`` pins and the
first flip-flop. In LOCK every checked marker word that differs from the marker in at
least one bit counts as a marker error. Each loss of lock counts once. While the HUNT
bit of the CONTROL register is set the state is held in HUNT and no search is made; if
the state was LOCK this counts as a loss of lock and flushes the pipeline. HUNT takes
effect before the marker check of the same window, which is then neither made nor
counted.

``rx_lock`` is high while the state is LOCK. ``rx_slip`` is high for one cycle after
each new alignment taken in HUNT, and tells the deserializer that the block has moved
its word and frame alignment. Both change in the cycle after the input stage delivers
the marker word that decided the change.

Stream, tags and flush
======================

From the input stage onwards the data moves as a stream of one word per cycle, each
word carrying its position (0 to 13), its channel row number modulo 64, and a valid tag.
Every unit takes its schedule from the position and row carried with the stream, never
from free-running counters of its own, so a new frame alignment reaches each unit with
the words it applies to.

The input stage counts words of the frame (0 to 223) and frames modulo 4. When HUNT
takes a new alignment, the marker word is given word 29 of frame 0, which is channel row
2 at position 1. Channel row numbers are therefore 16 (frame mod 4) + (word / 14).

A channel row is valid when the state is LOCK in the cycle the input stage delivers its
position 0. Only valid rows are ever written to or read from a memory, and a unit
delivers zero for a word of an invalid row. An engine decodes an inner codeword only if
its channel row is valid and an outer codeword only if all 14 channel rows that carry
it are valid. The other codewords pass unchanged.

A flush happens in the first cycle in which ``rx_lock`` is low after a loss of lock. In
that cycle every valid tag in every engine and in the delay lines is cleared, all
running decodes (every codeword whose position 0 arrived at a decoder in or before that
cycle), undo writes and queued corrections are dropped without being counted,
and from the next cycle on ``dec_valid``, ``dec_sof`` and ``dec_data`` are zero until
valid data rows arrive again. Because valid rows are contiguous between flushes, a data
row is delivered as valid exactly when all 14 of its channel rows arrived in lock and no
flush has happened since.

Pipeline and schedule
=====================

Units
-----

===================  ==================================================================
unit                 function
===================  ==================================================================
input stage          pin register, 64-bit window, 32-offset marker search, alignment,
                     lock state, descrambler, word, row and frame counters, row tags
engine (x ENGINES)   one iteration: inner decode of each channel row, then outer decode
                     of each data row, working on a window held in two SRAMs
delay lines          restore data order: position c is delayed by (13 - c) x 28 + 14
                     cycles, in two SRAMs
output stage         strips parity and marker slots, checks the outer syndrome of every
                     delivered data row, drives dec_data, dec_valid and dec_sof
register blocks      APB slave on clk_apb, counters and control on clk_line, toggle
                     handshakes between them
===================  ==================================================================

Latency
-------

All times are counted in clk_line cycles. Let t(j, p) be the cycle in which the input
stage delivers position p of channel row j. Then:

* the input stage delivers the aligned word taken from window W(m) in the fifth cycle
  after the rising edge that samples rx(m) into the pin register (5 register stages);
* engine k (1 to ENGINES) receives the word in cycle t(j, p) + 448 (k - 1) and delivers
  it exactly 448 cycles (32 rows) later;
* the delay lines deliver position c of data row r in cycle t(r + 27, c) + 448 ENGINES + 3;
* the output stage drives it on the ``dec_*`` pins one cycle later.

So position c of data row r, which was sent in channel row r + 2c, leaves the block
448 ENGINES + 14 (27 - 2c) + 4 cycles after the input stage delivered it. With two
engines a word at position 1 leaves 1,250 cycles (16.0 us) after it was delivered, and
one at position 12 leaves 942 cycles after.

Engine schedule
---------------

In this section times are relative to the engine's own input: e(j, p) is the cycle in
which the engine receives position p of channel row j. The window is a ring of 64
channel rows. Bank 0 (one SRAM) holds even positions and bank 1 odd ones, at address
{row[5:0], position[3:1]}. Each SRAM has port 0 (read/write) and port 1 (read). An
access issued in cycle t is sampled by the SRAM at the end of cycle t, its read data is
captured by a flip-flop beside the macro at the end of cycle t + 1, and a write issued
in cycle t is seen by reads issued from cycle t + 1 on.

=====================================  ===================================================
event                                  cycle, port, bank
=====================================  ===================================================
inner write of word (j, p)             e(j, p) + 20, port 0, bank p mod 2
undo writes of a failed inner row j    queued at e(j, 13) + 21, port 0, free cycles
outer read of data row r, position c   e(r + 28, c), port 1, bank c mod 2
outer corrections of data row r        queued at e(r + 28, 13) + 24, port 0, free cycles
outgoing read of word (j, p)           e(j + 32, p) - 3, port 1, bank p mod 2
word (j, p) delivered                  e(j + 32, p)
=====================================  ===================================================

The inner path keeps each word in a FIFO of 20 entries while the syndromes, the solver
and the Chien search run, and writes the word, XORed with its error mask, into the
window exactly once. If the search ends in failure the at most two words that were
already changed are rewritten from the undo register. Undo writes finish by
e(j, 13) + 24, before the outer decoder reads the row's last word in cycle e(j, 13) + 28.

Port 1 is busy every cycle: the outer read uses the bank of the current input position
and the outgoing read, three positions ahead, always uses the other bank.

Port 0 arbitration
------------------

In every cycle port 0 of the bank with the parity of the position in the inner-write
stage is reserved for the inner write. Port 0 of the other bank is free and is given,
in this order of priority:

1. to the oldest queued undo write for that bank;
2. to the next operation of the correction commit, if it is for that bank and ready.

A correction is one word of an outer codeword with at least one flipped bit. Only an
outer codeword with at least one correction enters the commit unit; any other takes no
place and is never dropped or counted there. The commit unit holds at most two codewords
and serves them in order. For the codeword at its head it issues the reads of all its
corrections, in position order, then the writes in position order. A write may issue no
earlier than two cycles after the last read of that codeword, and it writes the word
read on port 0 XORed with the error mask. The next codeword's first read may issue in
the cycle after the last write.

Corrections are committed all or none. Let d be the cycle of the outgoing read of the
word of the first write. If that write has not issued before cycle d, the codeword is
dropped in cycle d (its remaining operations are discarded) and the engine's dropped
commit counter is incremented. A codeword that arrives when two are already held is
dropped on arrival and counted the same way. The words of later writes of the same
codeword leave at least 29 cycles after the first, so once the first write has issued
the others always complete. Dropped codewords pass uncorrected.

Within one cycle a deadline drop is decided first, then a drop on arrival, then the
choice of operation, so the next codeword's first read may issue in the cycle of a drop.
The dropped-commit count is taken in that cycle. CONTROL.CORRECT is sampled with each
codeword's decision (in e(j, 0) for inner codeword j, and in e(r + 28, 0) - 1, with its
14 tags, for the outer codeword of data row r), and corrections already queued are still
committed after it falls.

No SRAM address is written on port 0 in a cycle in which it is read on port 1.

Delay lines
-----------

With d(j, p) the cycle in which the delay lines receive word (j, p), word (j, p) of a
valid row is written in cycle d(j, p) + 1 to bank p mod 2 at address
{row[5:0], position[3:1]}, and position c of data row r is read on port 1 in cycle
d(r + 27, c). Position 13 is therefore read 14 cycles after it arrives (13 after its
write), and 28 rows are live.

Output stage
------------

The output stage receives data row r in position order. A word is delivered with
``dec_valid`` high when its data row is valid, its position is 1 to 12, and it is not
the marker (position 1 of a data row with row number 0 modulo 16). ``dec_sof`` is high
with the first delivered word of each frame, position 2 of data row 16f. ``dec_data`` is
zero whenever ``dec_valid`` is low.

The output stage also computes the outer syndromes of every valid data row as it passes
(all 14 words). A valid data row whose syndromes are not all zero counts as one failed
codeword, provided its 14 words reached the output stage before the flush cycle. This is
the only failure count.

Counters
========

All counters are 32 bits wide and wrap. They count only events on valid rows and are
cleared together by the CLEAR command.

=================  ===================================================================
counter            counts
=================  ===================================================================
CORRECTED_BITS     bit flips committed by every decoder of every engine: the
                   correction count of each successful inner decode, and of each outer
                   codeword whose writes were all issued; undone and dropped flips are
                   not counted
FAILED_CODEWORDS   delivered valid data rows whose outer syndromes are not all zero
LOCK_LOSSES        moves from LOCK to HUNT
MARKER_ERRORS      marker words checked in LOCK that differ from the marker
DROPPED_COMMITS k  outer codewords of engine k dropped by the commit deadline or a full
                   queue
=================  ===================================================================

A flush in cycle f drops the count of an inner decode whose e(j, 13) + 21 (e as in the
engine schedule) is later than f and of an outer codeword whose last write issues later
than f.

A counted event and a CLEAR in the same cycle leave the counter holding that event's
increment. When CONTROL.CORRECT is 0 the engines neither correct nor count, and the
data passes through unchanged; the output check still runs.

Floorplan and clocking
======================

Sizes
-----

The block holds ENGINES x 2 + 2 = 8 SRAMs of 683.1 x 416.54 um, 2.276 mm2 in all.
The synthesized netlist with its flip-flops counted as scan flip-flops adds 0.414 mm2
of standard cells (build of commit 606412f). At 46% utilization of cells and SRAMs
over the core, the core needs (2.276 + 0.414) / 0.46 = 5.85 mm2, which as a 1.4:1
rectangle is about 2,860 x 2,040 um. On the site and row grid this gives a die of
2,878.85 x 2,056.32 um, 5,919,837 um2 (5.92 mm2), with a core of 2,867.64 x 2,040 um.
This outline was fixed at RTL freeze and no longer follows the netlist.

Macros
------

The data flow runs west to east, so the SRAMs stand in 1 + ENGINES = 4 columns:
engines 0 to 2, then the delay lines. Each column holds bank 0 to the north and bank
1 to the south, turned (R270) so that port 0 faces west and port 1 faces east, which
makes each SRAM 416.54 um wide and 683.1 um tall. The four columns take 1,666 um of
the core's width and leave five vertical channels of (2,867.6 - 1,666.2) / 5 =
240.3 um. The two banks of a column take 1,366 um of the core's height. What is left
is a middle band of 345 um between the banks, where the clock spine runs and most of
the engines' logic sits, and margins of about 160 um at the north and south edges.
Each SRAM keeps a halo of 6 um at its sides and 4 um at its ends free of cells, and
its top edge lies 0.8 um above a multiple of 6.9 um, which keeps its pins on the
routing grid.

Every SRAM address pin has a 0.04 ns transition limit in the kit's view. A single
large inverter misses it (0.10 to 0.13 ns), so each driven pin gets a tapered chain
of four inverters (inv_4, clkinv_8, clkinv_16, clkinv_16) in a small fenced region
beside its pin group, with the last stage within 17 um of the pin. The write masks are
tied and need no driver.

Pins
----

The deserializer bus, rx_slip, rx_lock, clk_line and rst_line_n sit at the middle of
the west edge and the decoded output at the middle of the east edge. The APB pins,
clk_apb and rst_apb_n sit on the south edge over the channel nearest its middle, and
the test pins on the north edge over the channel nearest its middle (with three
engines both fall on the channel between engines 1 and 2, from 1,319 to 1,559 um).

Register blocks
---------------

The register blocks are held in the south margin by inclusive regions, which the
floorplan step creates before the first placement. Each register of a block needs a
spare flip-flop of its clock and reset kind within 250 um, and the blocks' spares
stand in the south margin by the APB pins. Without regions the placer decided where
the blocks went, and a change of a few spare cells elsewhere on the die moved them
up to 700 um up their channels, out of reach of their spares. The regions make their
place part of the floorplan.

==============  ===========================  =======================  ===========  =========
region          place                        boxes (x, y in um)       named cells  area
==============  ===========================  =======================  ===========  =========
registers       under the middle channel,    1,325.3 to 1,553.0,      4,116 um2    8,671 um2
(APB side)      inside its halos             68.0 to 106.1
line_registers  on either side, from the     782.5 to 1,110.9 and     10,210 um2   21,441 um2
(line side)     next channel's axis to the   1,767.8 to 2,096.2,
                middle of the column         70.7 to 103.4
                between
==============  ===========================  =======================  ===========  =========

The floorplan script sizes each region for the block's named cells (its registers
and ties, counted as scan flip-flops) at half density. Only named cells join a group.
The block's own logic and the clock and repair buffers join none, and an inclusive
region lets them sit beside the registers. The boxes are 14 rows (APB side) and 12
rows (line side) tall about the row of the margin clusters, and every point of a box
lies within 200 um of a cluster of its block, which leaves 50 um for the spread of a
cluster. The script stops if a box reaches farther.

Power
-----

The grid has met1 rails, met4 straps running north-south (1.6 um wide, 55.2 um
pitch) and met5 straps running east-west (1.6 um wide, 54.4 um pitch). Turned, each
SRAM has four met4 supply bars running east-west, 1.74 um tall, at 1.36 and 4.76 um
from one face (ground, then power) and at 676.6 and 680.0 um (power, then ground). A
macro grid lays a dedicated met5 strap exactly over every bar, 32 in all, and the
regular met5 straps keep 4 um clear of them. The feed points for IR analysis are the
strap ends at the block boundary, with 5 mW counted for each SRAM.

Clocks
------

clk_line enters at the middle of the west edge. Its trunk is a spine on met5 along
the middle band, with ribs on met4 up and down each channel, and every cell of it is
placed by script before the tree builder runs. Every trunk net, meaning every clock
net above the leaf nets of both clocks, is routed on met4 and met5 at twice the
minimum width and spacing. The targets are an insertion delay of at most 3.5 ns and a
skew within 0.6 ns at every corner, and we aim for 0.1 ns of margin on both, since
every later change moves them. Every trunk net should also stay under 0.40 ns of slew
at ss on sign-off's extraction. clk_apb gets a small local tree over the register
block, delayed to end with clk_line's so that the paths between the two register
blocks hold in scan shift.

Trunk structure
~~~~~~~~~~~~~~~

The root buffer, a clkbuf_16, stands 15 um inside the core's west edge, level with
the pin, so that the wire from the pin can rise to the trunk's layers and width clear
of the keep-out at the die's edge. The root net runs along the band to the west hub,
halfway between channels 0 and 1, where it drives two feed inverters. The short west
feed drives the spine inverters of channels 0 and 1, which stand at the hub as well.
The long east feed carries the clock to the east hub on the middle channel, where
the spine inverters of channels 2 to 4 stand. Each spine inverter drives one met5
stretch to its channel. From the channel pitch of 656.8 um, the root net is about
430 um long, the east feed about 985 um, and the stretches about 330 um to channels
0 and 1, none to channel 2, 660 um to channel 3 and 1,310 um to channel 4.

Releases 1.0 and 1.1 had one feed to spine inverters at the middle, so the 1,300 um
stretch to channel 0 hung on a single inverter (0.448 ns of slew at ss in 1.0). Release
1.1 cut it in three with two clkinv_16, which made spine 0's registers 0.14 to
0.18 ns later than the rest. Adding as many stages to the short stretches would have
moved the latest branch to about 3.4 ns before any balancing cell (the design review,
section Release 1.2: the next base, row W5). The west hub instead takes channels 0
and 1 off the longest reach, and every branch passes the same stages.

The spine uses one met5 lane for the east feed and one for each stretch, centred on
the band and 16 um apart. At the end of a stretch, rib buffers (clkbuf_16) stand in
a row across the channel axis, two lanes outside the outermost lane to the north and
to the south, one for every eight taps and clock gates of that half channel. A rib
buffer whose loads lie on average more than 400 um from its row stands half way
towards them on the axis instead, so that the spine drives the first half of the way
(the last rib of channel 1's south half, to the register blocks on the south margin,
ran 1,280 um and had 0.407 ns of slew at ss from the row). A tap is
a clkbuf_16 on the axis for a group of at most 96 registers within 300 um, and the
tree builder adds the last level below it. A clock gate sits in the middle of its
registers, and drives one clkbuf_16 beside it for every group of at most 20 of them,
which drives the registers. A gate whose registers spread wider gets a copy for every
compact group. The tree builder adds nothing below a gate.

Every feed and spine inverter is a clkinv_2, _4, _8 or _16, whichever brings its load
nearest to 12 fF per unit of drive. The load counts met5 wire at 0.185 fF/um, the
capacitance that sign-off's extraction gives a trunk wire, and for a spine inverter
the wire from its lane to both rib rows and along them as well as its stretch, and
the input pins that the inverter drives. Equal load per unit of drive gives equal
delay and slew, about 0.25 ns at ss, and 12 fF leaves the slowest stretch a margin
under the 0.40 ns slew aim that 16 fF did not. By the geometry above, a clkinv_16,
the largest size, still sees well over 12 fF per unit of drive on the east feed and
on the stretch to channel 4, so these two stages are expected to be the slowest of
their kind. The trunk builder chose these in the layout of f68ae12:

=============  ===========  =============  ========  ===========
stage          stretch, um  to ribs, um    load, fF  inverter
=============  ===========  =============  ========  ===========
west feed      32           (hub)          83        clkinv_8
east feed      985          (hub)          279       clkinv_16
spine 0        328          304            212       clkinv_16
spine 1        328          284            199       clkinv_16
spine 2        0            244            112       clkinv_8
spine 3        657          164            180       clkinv_16
spine 4        1,314        144            289       clkinv_16
=============  ===========  =============  ========  ===========


Insertion budget
~~~~~~~~~~~~~~~~

Every register's clock passes six stages, and the aim of 3.4 ns at ss is shared among
them so that the branches come out alike before any delay cell:

* root: the root buffer and its net to the west hub, common to every branch;
* feed: the west or the east feed inverter and its net, which is where the eastern
  channels' branches take longer than the western ones;
* spine: the spine inverter and its stretch, sized to its load so that a long
  stretch costs about as much as a short one;
* rib: the rib buffer and its met4 wire up or down the channel, which differ with
  the place of the tap or gate in the half channel;
* tap: the tap on the axis, or the clock gate beside its registers;
* leaf: the tree builder's level below a tap, or the buffer beside a gate, which
  drives the registers' clock pins.

The balance then adds delay cells at the input of the early branches only, as a trim
within the cap below. On the extraction of the 1.2 sign-off run (f68ae12), at ss
without the derates, the latest and the earliest register took these stages (delay
of each stage, arrival after it), with the inverters' outputs counted from the
falling edge that they pass on:

===========  =======================================  =======================================
stage        latest: engine 0's FIFO gate, channel 0  earliest: tap 3 south 4, channel 3
===========  =======================================  =======================================
root         0.471, 0.471                             0.471, 0.471
feed         west 0.195, 0.666                        east 0.355, 0.826
spine        spine 0 0.348, 1.014                     spine 3 0.526, 1.352
delay cells  clkdlybuf4s50_1 0.939, 1.953             clkbuf_2 0.310, 1.662
rib          0.402, 2.355                             0.281, 1.943
tap or gate  gate 0.464, 2.819                        tap 0.313, 2.256
leaf         0.344, 3.163                             0.281, 2.537
===========  =======================================  =======================================

The stages before the delay cells came out alike within 0.34 ns, the east feed and
spine slower as expected. The balance, priced on the global route's estimate, then
gave the western branch 0.63 ns more delay than the eastern one, more than the two
needed, and left clk_line skew at 0.627 ns at ss on the router's extraction, 0.710 ns
on sign-off's, over the 0.6 ns target (see the record of the trunk's closure). The
balance below now corrects its estimate branch by branch from the extraction, and
the layout of 52a872d has clk_line between 2.436 and 2.895 ns at ss on sign-off's
extraction, a skew of 0.460 ns.

Balance
~~~~~~~

After the tree builder, a first global route prices the trunk on the flow's
correlated parasitics (below). Every tap and every clock gate on a rib ends a branch.
Against sign-off's extraction this estimate reads single branches up to 0.3 ns early
or late (coupling to the signal wiring that is not there yet, the extractors'
difference and the estimate's own), so each
branch's latest arrival is raised by its correction: its extracted arrival less the
estimate on an earlier layout of the same placement (``flow/balance_corrections.txt``,
written by ``make balance-corrections``; from one layout to the next a correction
moved by 0.04 to 0.06 ns, sd, and one gate's by 0.34 ns, so the skew is known only
once the layout is extracted). The target is the latest corrected arrival over all branches, but at
most 3.35 ns, the aim of 3.4 ns less 0.05 ns. A branch that arrives earlier gets
delay cells at its input (clkdlybuf4s50_1, clkdlybuf4s15_1 and clkbuf_2, of about
0.93, 0.47 and 0.29 ns at ss) until it lies within 0.12 ns of the target; the delay
that every branch of a rib lacks goes once in front of the rib buffer. Once the cells
are placed, the branches are priced again on a new global route: a branch that still
lacks 0.12 ns gets cells of its own, and delay cells are swapped among
clkdlybuf4s15, s18, s25 and s50, which share a footprint (0.46, 0.48, 0.60 and 0.93
ns), where that narrows the spread of the corrected arrivals. A spare clock gate
drives no register, and is balanced as if it drove a gated branch of median depth
from the gate's input to its registers, so that registers that an ECO puts on it
arrive near the target without a new delay cell. Counted as arriving at 0 ns, a
spare gate would get delay cells for nearly the whole insertion delay. The clk_apb root gets delay cells in the same
way, to end with the same target.

Trunk routing
~~~~~~~~~~~~~

The met5 tracks are every second track, in step with the straps, so that a trunk wire
at twice the width keeps twice the spacing from a strap. The straps over the SRAM
supply bars lie off that pitch, so the track just beside each pair is blocked for
every net. In the global route each trunk net has a layer range of its own, met4 and
met5, because the router takes a rib net that feeds clock gates for a leaf net, and
trunk wires keep to the tracks.

In the detailed route the trunk is routed first and alone, with met4 as its lowest
routing layer, while every other net waits. Where the router cannot keep the trunk
rule it draws the wire at the minimum width, so the trunk report then reads the
trunk alone: each net that it faults loses its wire and is routed again ahead of the
rest of the trunk, up to three passes. On the 1.2 layout the first pass narrows three
tap nets whose buffers stand across a met4 strap among other trunk cells, and the
second pass leaves none. Routing the trunk first was not enough in
releases 1.0 and 1.1, where signal nets then pushed trunk wire off its tracks and
down to met3 (13 and 19 faults after the first detailed route). So the trunk's wiring
is held while every other net routes: the trunk nets become special nets, which the
router leaves alone, and an obstruction covers each of their shapes, grown by one
spacing on met4 and met5, so that no other net comes nearer than the trunk's own
double spacing. Once every net is routed, the obstructions are removed, the trunk nets
become plain nets again, and the router's check counts the violations of the whole
design. The trunk report must find no fault on this first detailed route. The ECO
stage's trunk repair stays as a guard and should have nothing to do.

A trunk segment below met4 counts as pin access when it lies within 5 um of the cell
whose pin it reaches: that is how far the router may have to move a via stack from
the pin to the next free met4 track, past a 1.6 um strap and one more trunk wire, each
with the trunk's spacing.

Every wire except a pin's own keeps at least one spacing of its layer inside the
die's boundary, so that the block can abut others. The global route puts a thin
obstruction along every edge on every routing layer, broken over each pin with a
trunk wire's width and spacing left free on either side, so that the wire from a pin
can rise to the trunk's layers at full width. The router counts metal nearer the edge as a violation in every
detailed route of the flow, the ECO stage's included. The supply straps are not
routed and end at the edge, where the chip joins them.

Parasitics
~~~~~~~~~~

The flow's estimates and its own extraction use layer resistance and capacitance
correlated with sign-off's extraction at ss: resistance from the kit's max rules at
each layer's minimum width, capacitance fitted to sign-off's SPEF of the 1.1 layout,
the kit's via resistance, and trunk met5 priced at the layer's minimum width, as
sign-off reads it. On the 1.1 layout the correlated reading holds every trunk net's
slew and every one of the 100 worst setup paths within about 10% of sign-off's (the
run record Parasitic correlation with sign-off, in ``runs/``). The trunk's sizes, the
balance and the repairs of release 1.2 are decided on this reading, the balance with
its corrections from the extraction. The parasitics that leave the flow (the hand-off
SPEF of each corner, and so the timing views and the own clock report) come from the
open extractor that sign-off runs, with the kit's rules of each corner, since on the
1.2 layout the router's own extraction read the clock branches 0.09 to 0.32 ns later
than sign-off's.

Timing budgets
--------------

All budgets are at ss_100C_1v60 with the aging derate, 0.4 ns of setup uncertainty
and the SRAMs' typical-only timing, so the SRAM figures are estimates. The derate puts
5% of on-chip variation on every cell and net delay (late x 1.05, early x 0.95), and
at ss_100C_1v60 the 7% end-of-life aging on every late cell delay as well, clock
cells included: late cells x 1.05 x 1.07 = 1.1235. A setup check there thus sees an
aged launch clock and aged data against an unaged early capture clock. The same late
clock is the capture clock of a hold check at that corner, which makes hold at ss
more pessimistic and never kinder; hold launches on early delays, which are never
aged, and hold at tt and ff is unaged. The SRAMs, with a typical view only, take 10%
in place of 5% (late x 1.10, aged 1.177 at ss) on their delays, and 10% on their
setup checks.

==============================  ==============================================
path                            budget
==============================  ==============================================
rx_data pin to pin register     12.8 - 8.3 - 0.4 = 4.1 ns, no logic
register to dec_* pin           12.8 - 5.8 - 0.4 = 6.6 ns, straight from flops
SRAM read data to its register  half a cycle (6.4 ns) less the access time
APB in, APB out                 20 - 8 - 0.4 = 11.6 ns
one solver stage                at most three GF(2^9) multipliers in series
==============================  ==============================================

RTL freeze
==========

The RTL was frozen at commit 3fac225, after the first full sign-off pass: the
reports and the review table called for no further RTL change, and the runs reach
99.8% of the lines and 99.4% of the branches. From then on an RTL change needs a
reason from a report, a review or a failing test, and says which in its commit.

Release 1.2 changes the RTL after the freeze for findings F1 to F3 of the design
review (section Release 1.2: the next base): the revision field of ID with its tie
cells, and the 1.1 hardening written into the source in place of a patch. With its
revision ties set to 1.1's value, the 1.2 RTL is proved equal to the 1.1 RTL on every
output.

Release 1.3 changes the RTL for finding R1 of the design review: a triplicated
register hides its upsets and a stuck copy from software. The line side gets an
UPSET flag over the copies of CONTROL, ``fec_voted_register`` gets the copy
detector, and the revision reads 0x13. The change is as small as the 1.2 layout's spares make it
(section Release 1.3 on the spares).

Release 1.4 changes the RTL for findings H1 and H2 of the design review: after both
resets the APB side could launch a request on its synchronizer's reset value and
complete the next line read with stale data, and rst_apb_n could change the request
fields in the line side's access cycle, so that a CLEAR cleared part of the
counters. The APB side now holds its launches until its view of the line reset
comes from samples (``line_view``), the request fields have no reset
(``fec_voted_register`` takes ``RESETTABLE``), and the revision reads 0x14
(section Release 1.4 on the spares).

Single-event upsets
===================

The block flies for 15 years in geostationary orbit, where heavy ions and protons
flip stored bits now and then (the reference document on satellite network
resilience against high-energy disruptions, sections "Single Event Effects" and "SEE
Prevention and Mitigation Strategies"). Release 1.0 left this open. Release 1.1 states
what one upset may do and hardens every register that would otherwise stop the
decoder until software or a reset steps in. No upset rate is assumed: the
requirement is behavioural and holds for any single upset at any time.

Upsets considered
-----------------

* One flipped bit in any flip-flop in functional mode, at any cycle and in the middle
  of traffic. The reset synchronizers and the clock-crossing synchronizers are
  included.
* One flipped bit in one word of any SRAM (the delay-line banks and each engine's
  window banks).

Out of scope, with the reason:

* Transients on clock and reset nets. They hit every register of a branch at once and
  belong to the chip's clock and reset distribution, which we do not own.
* The SRAM periphery (decoders, sense amplifiers, write drivers). The macro is a kit
  block, and its behaviour under a hit inside its control logic is not described.
* Scan mode. The tester holds the block and reloads every register on each pattern.
* Upsets of two or more bits. The copies of a triplicated register are placed far
  enough apart that one particle cannot reach two of them (see below); any other
  multi-bit upset is outside the requirement.
* Clock-gate latches. They hold the enable for half a cycle; an upset there adds or
  drops one clock edge of the gated registers, which is class (a) below, but the
  latches are not flipped by the upset testbench.

Classes
-------

One upset falls into one of four classes:

====  =======================================================================
\(a)  transient: wrong output words, codewords, counts or one bus answer for a
      bounded time, then correct operation by itself
\(b)  a counter or a sticky status bit is off until it is read and cleared: the
      value differs from the fault-free one by the flipped bit's weight (or in the
      one status bit) until CLEAR or the bit's own clear, and is right after it
\(c)  persistent until software writes a register
\(d)  persistent until a reset
====  =======================================================================

A flipped segment flag of a counter (``full_below``) passes or holds one carry into
the segment above it, so the counter then differs by a multiple of that segment's
least significant bit, and is right after CLEAR.

Bounds
------

Every line-domain register outside the register block carries state that the
stream renews. A flipped word, tag, row number or decoder state reaches the output
within the pipeline's depth: 27 rows in the delay lines and up to 13 more of read
offset, and 32 rows in each of the three engines, where a row that one engine
mis-corrects can be handed to the next for up to 26 rows more. This gives (27 + 13 +
3 x 58) x 14 = 2,996 cycles at the worst. An upset that breaks the frame count or the
lock state costs a loss of lock: at most four missed markers (4 frames of 224
cycles), a search of one frame and two verifying frames, then the pipeline again,
7 x 224 + 2,996 = 4,564 cycles. We take one bound, B_line = 5,000 line cycles (64 us).

A register-block upset that leaves the line copy of CONTROL different from the APB
copy is repaired by the periodic refresh below within one refresh period (256 APB
cycles), one user transfer that may be in flight (at most 256 APB cycles to its
timeout) and one handshake (about 12 APB cycles), 524 APB cycles or 10.5 us (819 line
cycles). The output is then right after B_line, so B_control = 5,819, which we count
as 6,000 line cycles. An APB answer is wrong for at most the one transfer in flight.

A class (a) disturbance can change the counts of real events (corrected bits,
failed codewords, a loss of lock), which the counters keep until CLEAR. They are
compared after a CLEAR, where they must equal the fault-free ones.

Register groups
---------------

Flip-flop counts are those of the synthesized 1.0 netlist, for three engines (per
engine figures times three). The class is the one the 1.0 RTL shows, and the one it
shows in 1.1 after the changes below.

+-------------------------------------------------+-------+------+-----------------------+
| group                                           | flops | 1.0  | 1.1                   |
+=================================================+=======+======+=======================+
| input pins, window, alignment and marker search | 203   | \(a) | (a), B_line           |
+-------------------------------------------------+-------+------+-----------------------+
| lock state machine and visible state            | 24    | \(a) | (a), B_line           |
+-------------------------------------------------+-------+------+-----------------------+
| frame position and row count                    | 10    | \(a) | (a), B_line           |
+-------------------------------------------------+-------+------+-----------------------+
| descrambler                                     | 15    | \(a) | (a), B_line           |
+-------------------------------------------------+-------+------+-----------------------+
| input stage stream registers                    | 43    | \(a) | (a), B_line           |
+-------------------------------------------------+-------+------+-----------------------+
| engines: decoders, delays, arbiter, row tags,   | 4,299 | \(a) | (a), B_line           |
| stream and port registers                       |       |      |                       |
+-------------------------------------------------+-------+------+-----------------------+
| engines: inner FIFO entries                     | 1,920 | \(a) | (a), B_line           |
+-------------------------------------------------+-------+------+-----------------------+
| engines: inner FIFO pointers                    | 30    | \(d) | (a), B_line           |
+-------------------------------------------------+-------+------+-----------------------+
| delay-line control and read pipe                | 196   | \(a) | (a), B_line           |
+-------------------------------------------------+-------+------+-----------------------+
| output stage and output syndrome                | 66    | \(a) | (a), B_line           |
+-------------------------------------------------+-------+------+-----------------------+
| counters and segment flags                      | 265   | \(b) | \(b)                  |
+-------------------------------------------------+-------+------+-----------------------+
| counter increment sum                           | 5     | \(b) | \(b)                  |
+-------------------------------------------------+-------+------+-----------------------+
| line copy of CONTROL                            | 2     | \(c) | triplicated, 6 flops  |
+-------------------------------------------------+-------+------+-----------------------+
| APB copy of CONTROL                             | 2     | \(c) | triplicated, 6 flops  |
+-------------------------------------------------+-------+------+-----------------------+
| request toggle and held request                 | 8     | \(c) | triplicated, 24 flops |
+-------------------------------------------------+-------+------+-----------------------+
| line acknowledge                                | 1     | \(c) | triplicated, 3 flops  |
+-------------------------------------------------+-------+------+-----------------------+
| request synchronizer (line side)                | 3     | \(a) | triplicated, 9 flops  |
+-------------------------------------------------+-------+------+-----------------------+
| APB handshake state and timeout count           | 12    | \(c) | triplicated, 36 flops |
+-------------------------------------------------+-------+------+-----------------------+
| acknowledge synchronizer (APB side)             | 3     | \(a) | triplicated, 9 flops  |
+-------------------------------------------------+-------+------+-----------------------+
| other domain's reset, synchronized, both sides  | 4     | \(a) | triplicated, 12 flops |
+-------------------------------------------------+-------+------+-----------------------+
| PREADY and PSLVERR                              | 2     | \(c) | triplicated, 6 flops  |
+-------------------------------------------------+-------+------+-----------------------+
| read data, hold register, setup records         | 66    | \(a) | (a), one transfer     |
+-------------------------------------------------+-------+------+-----------------------+
| ERROR.timeout                                   | 1     | \(b) | \(b)                  |
+-------------------------------------------------+-------+------+-----------------------+
| reset synchronizers, two per domain             | 4     | \(d) | triplicated, 12 flops |
+-------------------------------------------------+-------+------+-----------------------+
| CONTROL refresh count (new in 1.1)              | \-    | \-   | (a), no effect        |
+-------------------------------------------------+-------+------+-----------------------+
| line UPSET flag (new in 1.3)                    | \-    | \-   | (b), one false upset  |
|                                                 |       |      | until CLEAR           |
+-------------------------------------------------+-------+------+-----------------------+

The groups add up to the 7,184 flip-flops of 1.0. Release 1.1 has 7,274: 27
registers are replaced by 81 copies, 28 synchronizer copies and the 8 refresh count
bits are added.

The 1.0 cases behind the (c) and (d) entries:

* An upset of the line copy of CONTROL turns correction off (bit 0) or holds the input
  stage in HUNT (bit 1) until software writes CONTROL again.
* The APB side launches a CONTROL write and an upset returns ``request`` to its old
  value before the line side samples it. The transfer ends with PREADY, the APB copy
  takes the new value and the line copy never does. Upsets of the held request fields
  or of ``user_in_flight`` end the same way.
* An upset of the handshake state loses or repeats a CLEAR that software was told is
  done, or answers a transfer that the line side never served: ``user_in_flight`` or
  ``line_wait`` set while the bus is idle, ``request`` flipped back before it is
  sampled, or PREADY set while a read waits. The counters are then wrong until the
  next CLEAR, which no refresh can mend.
* An upset of a reset synchronizer stage resets its whole domain for one cycle. In the
  line domain CONTROL returns to its reset value, and the APB side, sampling that
  pulse through its own synchronizer, most often misses it and never sends CONTROL
  again. In the APB domain the APB copy of CONTROL is lost.
* The inner FIFO of each engine has a read pointer and a write pointer that count on
  their own. An upset of either changes the FIFO's delay for good, so every inner
  write lands on the wrong word until the next reset. This breaks the rule of the
  stream section that no unit keeps a free-running count of its own.

Hardening in release 1.1
------------------------

Five changes remove every (c) and (d) entry:

* Every register whose upset the 1.0 table marks (c), and PREADY and PSLVERR, is
  triplicated in ``fec_voted_register``: three flip-flops, a bitwise vote, and every
  copy reloads from the voted state in every cycle. One flipped copy is outvoted at
  once and corrected at the next edge. These are both copies of CONTROL, the request
  toggle and its fields, the line-side acknowledge, the APB handshake state with the
  timeout count, and PREADY and PSLVERR.
* Every crossing of the handshake goes as three copies. Each copy of the request
  toggle and of the acknowledge has its own synchronizer in ``fec_sync_3ff``, voted
  after the last stage in the receiving domain, and the line side votes the three
  copies of the request fields, which stay qualified by the toggle. No vote sits in
  front of a first stage or between stages.
* Each ``fec_reset_sync`` holds three synchronizers and votes their last stages. A
  flipped stage shifts out by itself within two cycles, and the voted reset does not
  move. The other domain takes the three synchronizer outputs one by one, each through
  a synchronizer of its own in ``fec_sync_2ff``, and votes after them.
* The APB copy of CONTROL takes the value of a CONTROL write in the cycle that the bus
  completes it with OKAY, which is what software was told. The APB side sends its copy
  to the line side again every 256 APB cycles, as it already did after a reset or a
  late acknowledge, never while a user transfer is in flight or its answer is on the
  bus. This mends a line copy that an unseen line reset or a double upset has left
  behind, within B_control. A user line access may wait for one refresh, about 12 APB
  cycles.
* The inner FIFO's read pointer is loaded from the write pointer's next value in every
  cycle, so an upset of either pointer disturbs at most the 20 words in the FIFO.

The refresh alone was the first plan for the handshake. An independent review of it
showed single upsets that lose or repeat a CLEAR, which no refresh can mend, so the
handshake is triplicated as well (the design review table, rows V1 to V4).

Copies in the layout
--------------------

The three copies of every triplicated bit are placed at least 20 um apart, outline to
outline. We assume that one particle can upset cells within a few micrometres of its
track, and 20 um puts at least one full flip-flop width and several rows between any
two copies. The copy check of the layout (``check_copies.py``) measures the closest
pair on the final placement and fails below 20 um.

Spare cells and metal-only ECOs
===============================

Release 1.2 is the base of the next tape-outs. Once its base layers are made, a
functional fix that needs new cells would cost a full mask set, so the block carries
spare cells that a fix can wire up in metal only. The spares are part of the
floorplan: the floorplan script plans them, the flow creates them after the well taps
and fixes them at their sites before any placement, and the placer fills the rest of
the rows around them.

The mix
-------

We worked the mix from the fixes that this block could need after tape-out. Each row
below gives the spares that the fix takes and how far they may stand from the logic
that it changes.

+----------------------------------+-------------------------------------------+----------------+
| fix                              | spares                                    | from           |
+==================================+===========================================+================+
| new sticky status bit, readable  | 1 reset flip-flop, 2 nor2 for set and     | line-side      |
| over the line-side read path     | clear, 1 a21oi and 1 inverter as a new    | register       |
| (an engine event held until      | term of the read data bit; the event      | clusters,      |
| CLEAR)                           | crosses the die on the engine cluster's   | 250 um; event  |
|                                  | buf_4                                     | up to 1.3 mm   |
+----------------------------------+-------------------------------------------+----------------+
| enable, or a new term, in a read | 1 mux2 per bit, or a nand2 pair per bit   | APB or line    |
| path (APB read data, SRAM read   | (an AND-OR as NAND-NAND)                  | cluster, or    |
| data capture)                    |                                           | face cluster,  |
|                                  |                                           | 250 um         |
+----------------------------------+-------------------------------------------+----------------+
| new clear condition of a counter | 1 nor2 and 1 inverter into the counter's  | line-side      |
|                                  | existing clear, or 1 o21ai where it is    | register       |
|                                  | active low                                | clusters       |
+----------------------------------+-------------------------------------------+----------------+
| changed threshold (lock loss on  | 1 to 3 gates (xor2, nand2, inverter) on   | input stage    |
| the third miss, a marker hit at  | the compare, constants from the cluster's | clusters       |
| 1 bit); a wider count takes 1    | tie                                       |                |
| reset flip-flop, 1 xor2 and 1    |                                           |                |
| nand2 more                       |                                           |                |
+----------------------------------+-------------------------------------------+----------------+
| synchronizer for a new crossing  | 2 or 3 reset flip-flops of the receiving  | one control or |
|                                  | clock, all from one cluster               | register       |
|                                  |                                           | cluster        |
+----------------------------------+-------------------------------------------+----------------+
| new register with an enable      | a control cluster's clock gate and a      | gate 400 um,   |
| (line domain)                    | flip-flop per bit, or a mux2 and a        | flip-flops and |
|                                  | flip-flop per bit                         | mux2 250 um    |
+----------------------------------+-------------------------------------------+----------------+

The spares cannot make a wide or deep change: a new 32-bit register or counter, a
new term on every bit of a 32-bit read path, or a new control value that the upset
rules require triplicated with synchronizers of its own, which takes nine flip-flops
and a vote in the receiving domain and three in the sending one for each bit, so that
the register block's clusters hold two such bits at most. Such a change needs a new
base.

An enabled register is limited by where the gates are. A 4-bit register with an
enable in the output stage (a held status nibble, say) takes four reset flip-flops and
either one clock gate or four mux2. While the output stage had a logic cluster, the
clusters within 250 um of its registers held 8 flip-flops and only 3 mux2, and the
nearest spare clock gate was 1,351 um away at engine 2's west end (placed run of
commit 22ef170), so that fix could not be made. The output cluster now has the
control kit. Elsewhere, a line-side register more than 400 um from a control
cluster (649 of the 7,138 in the placed run of commit b31865d) can take an enable
only from the mux2 of the clusters within 250 um, which is one to three bits.

The netlist's flip-flops are ``dfxtp`` (4,954 in the 1.2 netlist), ``dfrtp``
(2,281) and ``dfstp`` (39), all swapped for their scan twins, so the spare
flip-flops are ``sdfrtp_1``, ``sdfxtp_1`` and, where set registers live, ``sdfstp_1``.
The set registers are the input stage's descrambler state, each inner FIFO's read
pointer (by port 0, just above the band), and the register blocks' reset
synchronizers and control copies. A fix to a register with an asynchronous set or
reset must use a spare of the same kind, so the reach rule below is kept for each
kind. A reset flip-flop with inverters on D and Q would also serve, but the plan
does not count on it, and the check does not count a reset spare as a set one. The logic gates are at drive 2 where
that costs little area, so that a spare drives 250 um of met1 to met3 wire (about
50 fF) within the 0.9 ns data slew limit at ss. The nor2, a21oi and o21ai reach
about that far, the xor2_1 about half of it, and a longer leg takes the cluster's
``buf_4`` (about 200 fF, or 1 mm). Every cluster has one ``conb_1`` that ties its
inputs and gives a fix its constants.

A spare clock gate reaches farther than a flip-flop, because one gate drives a group
of flip-flops over a single GCLK wire, where each flip-flop needs its own D and Q
wires to the logic. The ``sdlclkp_4`` holds the 0.45 ns clock slew limit at ss up to
about 95 fF of load (0.413 ns at 86 fF in the ss library), which is four flip-flops
and about 400 um of clock wire at the flow's 0.204 fF/um. A gate therefore serves
registers within 400 um, and a flip-flop or a logic gate within 250 um.

=============  ===========================  =====  =======  ========  ====  ========
kind           cell                         logic  control  register  face  face_set
=============  ===========================  =====  =======  ========  ====  ========
sdfrtp         sky130_fd_sc_hd__sdfrtp_1    2      3        3         1     1
sdfxtp         sky130_fd_sc_hd__sdfxtp_1    1      1        1         1     1
sdfstp         sky130_fd_sc_hd__sdfstp_1    \-     1        1         \-    1
sdlclkp        sky130_fd_sc_hd__sdlclkp_4   \-     1        \-        \-    \-
nand2          sky130_fd_sc_hd__nand2_2     2      2        2         1     1
nor2           sky130_fd_sc_hd__nor2_2      2      2        2         1     1
inv            sky130_fd_sc_hd__inv_2       2      2        2         1     1
mux2           sky130_fd_sc_hd__mux2_2      1      1        2         1     1
a21oi          sky130_fd_sc_hd__a21oi_2     1      1        1         \-    \-
o21ai          sky130_fd_sc_hd__o21ai_2     1      1        1         \-    \-
xor2           sky130_fd_sc_hd__xor2_1      1      1        1         \-    \-
buf            sky130_fd_sc_hd__buf_4       1      1        1         \-    \-
tie            sky130_fd_sc_hd__conb_1      1      1        1         1     1
cells                                       15     18       18        7     8
=============  ===========================  =====  =======  ========  ====  ========

The register cluster is the APB side's (``clk_apb``). That side has no clock gate,
so a new APB register takes a mux on its D, and the cluster has a second mux for read
data terms.

Count and sites
---------------

The block has 758 spare cells in 65 clusters, 2.00% of the 37,987 cells of the
synthesized 1.2 netlist, and 9,913 um2, which raises the utilization of the frozen
core from 46.04% to 46.21%. The sites come from the macro columns, the channels and
the band between the banks, so they follow the floorplan as it is found by query:

+-----------------------------------------+--------------------------+----------+----------+
| place                                   | unit                     | kit      | clusters |
+=========================================+==========================+==========+==========+
| band, west channel                      | input stage              | control, | 2        |
|                                         |                          | logic    |          |
+-----------------------------------------+--------------------------+----------+----------+
| band, from the middle of the channel    | each engine              | control  | 2 x 3    |
| west of the engine's column, beside     |                          |          |          |
| port 0, eastwards                       |                          |          |          |
+-----------------------------------------+--------------------------+----------+----------+
| band, further east, on two rows         | each engine              | logic    | 4 x 3    |
| staggered about 100 um apart            |                          |          |          |
+-----------------------------------------+--------------------------+----------+----------+
| band, channel and column of the delay   | delay lines              | logic    | 3        |
| lines                                   |                          |          |          |
+-----------------------------------------+--------------------------+----------+----------+
| band, east channel                      | output stage             | control  | 1        |
+-----------------------------------------+--------------------------+----------+----------+
| each half channel, 1/6, 1/2 and 5/6 up  | the column whose port 0  | face     | 20       |
| the SRAM faces, 30 um either side of    | faces the channel        |          |          |
| the axis                                |                          |          |          |
+-----------------------------------------+--------------------------+----------+----------+
| 1/6 up the north bank in the engines'   | the column whose port 0  | face_set | 10       |
| channels, 1/6 up the south bank in the  | faces the channel        |          |          |
| register block's two channels, and      |                          |          |          |
| every place in the west channel         |                          |          |          |
+-----------------------------------------+--------------------------+----------+----------+
| south margin, under the middle channel, | register block, APB side | register | 3        |
| and twice 160 um up it                  |                          |          |          |
+-----------------------------------------+--------------------------+----------+----------+
| south margin, under the columns and     | register block, line     | control  | 4        |
| channels either side of the middle one  | side                     |          |          |
+-----------------------------------------+--------------------------+----------+----------+
| south margin, under the other columns   | the column above         | face     | 4        |
| and channels                            |                          |          |          |
+-----------------------------------------+--------------------------+----------+----------+

The two rows of the band stand a quarter of its height inside it, clear of the clock
spine's lanes and rib buffers along its middle, and the channel clusters stand off
the axis, where the clock taps are. A cluster is named after its unit and number,
and each cell after its cluster, kind and number, for example
``spare_engine1_0_sdlclkp_0`` or ``spare_registers_2_tie``. The floorplan script
writes the full list with each cluster's site and clock, and the flow reports where
each cluster was placed.

Every register of the block has a spare flip-flop of its own clock and its own reset
kind (plain, asynchronous reset or asynchronous set) within 250 um, Manhattan, centre
to cluster centre. The floorplan check measures this on the placed design and fails
beyond it. It also reports the nearest spare clock gate of each line-side register
against the 400 um reach of a gate, but does not fail on it, since the plan gives
gates only to the control clusters. For the register blocks the rule rests on their
regions in the south margin (see Register blocks under Floorplan and clocking). The
other units are held only by their macros, and the west channel has a set flip-flop
in every cluster because the input stage's descrambler, with 15 set registers, can
be placed anywhere up that channel.

Clocking, scan and protection
-----------------------------

A spare flip-flop is connected to its clock's port net when it is created, so the
trunk builder groups it with the registers near it under a tap, and the tree builder
puts it on a leaf. Its D is tied low and its reset or set tied inactive. The tree's
loads are then those that a fix will have, and a fix that uses the flip-flop adds no
clock sink. The spare clock gates hang on the clock trunk's ribs like every other
gate, with GATE tied low and GCLK open, because joining a trunk net after tape-out
would change met4 and met5, which a metal-only fix keeps.

Spare flip-flops and gates take ``scan_en`` on their test input like every other,
and the flip-flops are on the scan chains, so the tester checks them and a spare that
a fix puts to use stays scanned. They join the chains only after the last global
placement, each cluster as one run after the nearest register of its clock. Stitched
with the registers before it, their links to fixed sites pulled whole units along:
the register blocks left their channel (59% of their named cells within it, against
100% without spares).

The ties, their nets and the combinational spares are dont_touch in the database, so
that repair, buffer removal and the tie repair leave them alone. The flip-flops and
clock gates stay free, because the tree builder moves their clock pins and stops on a
dont_touch cell. Nothing else changes a flip-flop whose D is tied and whose output
only feeds a scan input. The floorplan check finds every planned spare in the placed
and in the final DEF, with its planned cell, its inputs tied by its own cluster's tie,
its output unloaded (a flip-flop's may feed the next scan input), its clock and its
scan enable.

The spares need no entry in sign-off's structure check. Their outputs drive no net,
or only a scan input, and their tie nets load only their own cluster, so the block's
outputs, inputs and nets are as they were. The spare flip-flops are registers that
reach no output, which the equivalence checks do not pair.

Revision ties
-------------

The revision byte of ID comes from eight tie cells,
``u_registers.u_revision_tie_0`` to ``_7``, so that a metal-only ECO can change the
revision by moving each tie's load between its HI and LO pins. The floorplan step
replaces every tie cell that is not dont_touch in the database by new ties beside
its loads, and a dont_touch from synthesis does not reach the database, so the flow
marks these eight dont_touch before that step. The floorplan check confirms that
each of them is in the placed and the final DEF, drives exactly one net, and gives
the revision that the release states.

Metal-only ECO
--------------

A metal-only ECO runs on the routed database of the released base, which is
rebuilt from the base's release commit and must equal its recorded digests. The
RTL in ``rtl/`` holds the change, the patch and its binding stand in ``eco/``,
and the sign-off configuration includes the locked limits. The steps are:

1. Map the change onto spares by name: for each new gate or register, the nearest
   cluster with the kind and clock it needs, within the reach given above. A new
   revision value needs no spare, only the revision ties' loads moved.
2. In the database, clear dont_touch on the spares and tie nets used, disconnect
   their inputs from the tie nets and connect them, and their outputs, to the
   functional nets. No cell is added, removed, moved or resized, and taps and fill
   stay. A spare flip-flop keeps its place in its scan chain, and a new crossing's
   first stage must not end a chain.
3. Route incrementally only the nets whose pins changed, on met1 to met3: their old
   wires are destroyed, every other net is held as it is (the trunk nets
   above all), and met4, met5 and their vias stay untouched. Antenna faults are
   mended by metal bridges alone, since a diode is a new cell.
4. Write the DEF, GDS, netlist and the hand-off views.
5. Sign off the ECO on its own configuration, with a [frozen] table that keeps
   ``base_layers``, ``clock_tree``, ``pins``, ``pin_order``, ``outline`` and the
   layers ``met4``, ``met5``, ``via3`` and ``via4``, and goals of 0 cells added,
   removed and moved and no more nets rerouted than the fix rewires. The floorplan
   check runs on the final DEF with the list of spares put to use and the new
   revision. A fix that moves spare flip-flops onto a spare clock gate changes the
   tree's sinks, which ``clock_tree`` must then list as an exception with its
   reason.

Release 1.3 on the spares
=========================

Release 1.3 adds an UPSET flag to the line side (STATUS bit 2, register map in the
interface description) as a metal-only ECO of the routed 1.2 layout. Before the
RTL was written we mapped the change onto the spares of that layout, and the RTL
holds what the spares in reach make. The change is synthesized as a patch of small
modules (``eco/upset_patch.sv``): a detector that the copies of a register all
agree, and the flag with its clear and read term. The patch's inputs are nets that
the 1.2 netlist already has (``eco/upset_binding.txt``). Each patch module is
synthesized onto the functions of the spares beside its loads only, and
``scripts/eco_spares.py`` places every gate on a spare of its function, moving
gates between spares to shorten the wires, and writes the edits.

A gate may take a spare of another function whose remaining inputs make it the
gate's own: an a21oi with B1 on its cluster's low tie or an o21ai with A1 and A2
joined is a nand2, an o21ai with B1 on the high tie or an a21oi with A1 and A2
joined is a nor2, a mux2 with A0 on the low tie is an and2, and a nand2 or nor2
with joined inputs, or an xor2 with B on the high tie, is an inverter. The reach
of a spare's output is that of the section above (250 um of wire, an xor2 125 um,
a buf_4 1 mm). A net of the 1.2 design that a patch gate loads may take only a
short new leg, by the strength of its driver: 80 um for a drive of 1, 160 um for a
drive of 2 and 230 um for a flip-flop's Q. A patch net longer than its driver's
reach gets the nearest free buf_4 as its driver. A net with wire on met4 or met5
is not loaded, since a rewired net is routed again on met1 to met3 and would lose
it.

===============================  ====================================================
watched                          both bits of the line copy of CONTROL (6 copies)
detector                         9 gates: 3 nor2 (one an a21oi), 2 nand2, 2 mux2, 2
                                 inverters, in ``line_registers_0`` (40 um from the
                                 copies) and ``engine1_9`` (up to 235 um)
flag, clear and read term        4 gates (an o21ai, an a21oi, 2 inverters) and the
                                 flip-flop ``spare_line_registers_1_sdfrtp_2`` on
                                 ``clk_line_tap_1_south_3``, in ``line_registers_1``,
                                 35 um from ``hold_data[2]`` and beside CLEAR
leg between the clusters         ``spare_line_registers_0_buf_0``, 345 um
spares used                      15 of the 758
===============================  ====================================================

Each spare used, with its cluster, place and the length of its output net, is in
the run record of the ECO. The flip-flop keeps its clock pin, its scan input and
its place in its scan chain; its D, reset and Q are rewired, and the scan shift
check runs again on the final netlist. The read term takes over the D pin of
``hold_data[2]`` and ORs STATUS's select and the flag into the 1.2 logic of that
bit.

The APB side has no flag in 1.3. We mapped one for bit 0 of the APB copy of
CONTROL (11 gates and a flip-flop in ``registers_0`` and ``registers_1``), and
sign-off's equivalence check passed on it, but its clear by a write to ERROR needs
PWRITE, whose input buffer is a drive of 1 with eight loads at the south edge of
the middle channel, already near the 0.9 ns slew limit at ss. No spare lies within
40 um of it. Loaded directly it reached 0.924 ns, through the cluster's buf_4
(which also took three of its loads) 1.227 ns, and the net that is PWRITE's
complement under the ERROR decode reached 1.467 ns. The port itself may not be
loaded, since sign-off wants a buffer between a port and logic. The other decode
nets of that corner (the ERROR address, the local read and the access decode) are
drives of 0 and 1 as well, and a first map that took all of them to
``registers_1`` broke the slew limit on five nets (up to 1.68 ns). The APB flag,
11 gates and a flip-flop with a buffer beside PWRITE's input buffer, waits for the
next base, and ERROR keeps its 1.2 layout.

Every triplicated register of the block:

=====================================================  =====  ==================================================
register (``fec_voted_register``)                      bits   watched
=====================================================  =====  ==================================================
line copy of CONTROL (``u_line_registers.u_control``)  2      both bits, by the flag
line acknowledge (``u_line_registers.u_acknowledge``)  1      no: ``line_registers_1``, 160 um away, has
                                                              the gates of a detector for it (two nor2, a
                                                              mux2, two nand2 as inverters) but none left
                                                              to join its result into the flag
APB copy of CONTROL (``u_registers.u_control_copy``)   2      no: the APB side has no flag (above)
request toggle (``u_registers.u_request_toggle``)      1      no: APB side
request fields (``u_registers.u_request_fields``)      7      no: APB side
transfer state (``u_registers.u_transfer_state``)      12     no: APB side
PREADY and PSLVERR (``u_registers.u_answer``)          2      no: APB side
=====================================================  =====  ==================================================

The reset synchronizers (``fec_reset_sync``) and the synchronizers of the
handshake and of the other domain's reset (``fec_sync_3ff``, ``fec_sync_2ff``) are
triplicated too, and none is watched: their stages differ for a cycle whenever one
synchronizer resolves on another edge than its neighbours, which is normal
operation.

The flag counts as a class (b) register in the upset section: a flipped flag reads
1 until CLEAR and 0 after it, so software sees one false upset.

Release 1.4 on the spares
=========================

Release 1.4 mends two faults of the register handshake (interface description,
Resets) as a metal-only ECO of the routed 1.3 layout, in the same way as 1.3. The
request fields lose their reset, so that rst_apb_n can no longer change them while
the line side takes them in its access cycle. Each of the 21 field flip-flops keeps
its cell, and its reset pin moves from the APB domain's reset net to the high tie of
the spare cluster ``registers_0``, which stands among them. The APB side also holds
both of its launches for the first two clk_apb edges after rst_apb_n, while its view
of the line reset is still the synchronizer's reset value (``line_view`` in
``fec_apb_registers``). That hold is the patch ``eco/handshake_patch.sv``, bound to
the 1.3 netlist by ``eco/handshake_binding.txt``: two flip-flops that shift in a one
and an OR of their output into the handshake's busy term.

===============================  ====================================================
launch hold                      two flip-flops (``spare_registers_0_sdfrtp_0`` and
                                 ``_2`` on the APB clock), an inverter and a nand2
                                 in ``registers_0``, 5 to 63 um of new wire each
busy term                        the nand2 takes over the input of the buffer that
                                 drove the busy term's five loads in 1.3
request fields                   21 reset pins on ``spare_registers_0_high``
revision                         ties 0 and 1 from HI to LO, tie 2 from LO to HI
spares used                      4 more, 19 of the 758 in all
===============================  ====================================================

The spare ``spare_registers_0_nand2_0`` is left out of the map because the router
finds no access to its output among its neighbours' wiring. The 20 nets that the
edits touch are routed again on met1 to met3. Two of them, APB reset nets that lose
field flip-flops (``net5325`` and ``net11339``), had a met4 wire in 1.3 and lose it.
