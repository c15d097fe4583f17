===============
Reference model
===============

The reference model is a Python description of the line side of ``fec_decoder``. It
takes the stimulus of a run (``rst_line_n``, the running of clk_line and ``rx_data`` in
every cycle) and predicts ``rx_lock``, ``rx_slip``, ``dec_valid``, ``dec_sof`` and
``dec_data`` in every cycle, and the line-domain registers at the end of the run. The
top-level testbench compares the design with these predictions bit for bit. The model
is written from the specification and the interface description only, and it shares no
code with the RTL. It needs Python 3.11 and NumPy.

==================  ===================================================================
file                content
==================  ===================================================================
model/gf.py         GF(2^9) on x^9 + x^4 + 1 and its minimal polynomials
model/bch.py        syndromes, the parity solvers of both codes, the decoding rule
model/encoder.py    the transmitter: braided encoder, marker, scrambler, line bit order
model/channel.py    bit errors, bursts, slips, repeated bits and cuts, and the
                    deserializer's offset
model/decoder.py    the decoder: input stage, engines with their port-0 schedule,
                    delay lines, output stage and counters
model/gen_cases.py  the runs, written to ``tests/cases/<run>/``
model/config.py     ``ENGINES``, the one setting shared with the build
==================  ===================================================================

Transmitter
===========

The encoder starts at channel row 0 with every older data row taken as zero, and works
row by row as the specification's code construction describes. Both parity words are
found by solving the 27 syndrome bits for the 27 parity bits with a precomputed inverse,
and every inner and every outer codeword is checked for S1 = S3 = S5 = 0 before it is
scrambled, so a wrong parity stops the generator at once. The payload comes from a
seeded generator, and single words can be set, which is how the lock run gets a false
marker into the line. The channel then works on the line bits, and the deserializer
cuts them into words at a chosen bit offset.

How the decoder follows the schedule
====================================

Input stage
-----------

Cycle m is the one that starts with the rising edge sampling rx(m), and it is also
line m of the vector files. The model walks the windows W(m) in order. The word aligned
from W(m) is delivered in cycle m + 4, and a state change decided by it shows on ``rx_lock`` and ``rx_slip`` in
cycle m + 5. Every HUNT match starts a new alignment, with the matching word as word 29
of frame 0. Within one alignment, position p of channel row j is delivered in cycle
t0 + 14 j + p, so the whole engine schedule of that alignment is known in advance. A row
is valid when its position 0 is delivered while the state is LOCK, and the flush is the
cycle after the fourth missed marker is delivered.

Engines
-------

With a fixed frame phase, the data an engine delivers depends only on its decodes and
on which commits it drops. So we work out the data row by row: the inner decode of every
valid channel row, then the outer decode of every data row whose 14 channel rows are
valid, on the inner results. A failed inner decode leaves the row as it came and queues
undo writes for the words that held a marked bit.

Port 0 is simulated cycle by cycle for each engine, because it decides which commits
are dropped. Each cycle the bank of the word in the inner-write stage (the word the
engine received 20 cycles earlier) is reserved, and the other bank goes first to the
oldest undo write for it, then to the next read or write of the codeword at the head of
the commit queue. The model follows the rules of the specification's Port 0 arbitration
section as written: two codewords at most, reads before writes in position order, a
write no earlier than two cycles after the last read, the deadline at the outgoing read
of the first write's word, and a drop on arrival into a full queue. It also asserts that
no port-0 write meets a port-1 read of its address, that every undo write issues by
e(j, 13) + 24, and that every write of a commit comes before the outgoing read of its
word.

As an example, a codeword with corrections at positions 0, 2 and 4 that is queued in a
cycle where bank 0 is free reads in that cycle and two and four cycles later, and writes
six, eight and ten cycles later. Its deadline is 16 cycles after it was queued, so it
commits as long as no more than four free cycles of bank 0 go to undo writes or to an
earlier codeword first.

Output
------

The output in cycle o comes from the word that the input stage delivered in cycle
o - 448 ENGINES - 4. If that word is position c of channel row J, the output is
position c of data row J - 27, taken from the last engine's result. It is delivered when
the data row is valid, c is 1 to 12 and it is not the marker, and when the cycle is not
later than the flush.

Choices the specification leaves open
=====================================

Some cycles are not fixed by the specification. The model takes the readings below,
and where a design could reasonably take another one, the generator refuses vectors
whose result would change.

* A queued undo write or correction may issue in the cycle it is queued. The undo
  writes can only finish by e(j, 13) + 24 this way.
* Within one cycle the commit unit follows the specification's order: a deadline drop
  first (which frees its place for an arrival in the same cycle), then a drop on
  arrival (a codeword whose last write issues in that cycle still counts as held), then
  the choice of operation, so the next codeword may issue in the cycle of a drop.
* The generator keeps counted events clear of a flush: it fails when any lies within 16
  cycles of one (8 for a commit), or when the row that straddles the flush would count
  anything. The lock run picks its slips and its repeat from fixed lists until this
  holds.

Runs
====

Every run starts with ``rst_line_n`` low for 10 cycles, the specification's 120 ns
rounded up to whole clk_line cycles, then 16 cycles of zero data. Every run also ends
the same way. Four frames carry ``0x1ACEFD1C`` (the marker with three bits changed) in
the marker slot, as valid codewords, so lock is lost with only clean rows in flight,
and then the data is zero. The block rests in HUNT with its counters final, whenever
the testbench reads them. So every run counts one loss of lock and four marker errors
for its ending.

The figures are for ENGINES = 3 (commit of this page) and describe the last line
reset's segment. Corrections and drops are totals over the engines, with drops listed
by engine.

==============  ======  ========================================================  =========  ======  =======
run             cycles  content                                                   corrected  failed  dropped
==============  ======  ========================================================  =========  ======  =======
workload        8,066   bit error rate 1e-3, 23 frames of output after lock       165        0       0, 0, 0
heavy           4,552   1e-2 and 5e-3 with bursts, beyond the codes' power,       246        38      0, 0, 0
                        and five errors that fail every decoder
lock            14,358  false marker, marker errors of 1 to 5 bits, a 6-bit       191        0       0, 0, 0
                        slip, a phase jump of 100 words, a repeated word,
                        four losses of lock
nocorrect       4,178   CONTROL.CORRECT = 0, bit error rate 1e-3, test_mode 1     0          24      0, 0, 0
port0           4,512   directed port-0 overload, queue full, described below     288        0       7, 0, 0
port0_deadline  4,064   directed port-0 overload with first corrections at low    270        0       2, 0, 0
                        positions, so that codewords miss their deadline
port0_engines   6,976   the deadline overload in every engine, in stages that     879        73      7, 6, 5
                        only the engines after the first can correct
reset_line      11,620  twelve line resets at the minimum length in traffic       30         0       0, 0, 0
reset_both      11,844  as reset_line, for resets of both domains                 29         0       0, 0, 0
reset_apb       9,918   locked traffic at 1e-3 for APB resets                     192        0       0, 0, 0
apb_meet        7,678   locked traffic at 1e-3 for register access tests          154        0       0, 0, 0
clock_stop      7,382   locked traffic with clk_line stopped for 600 cycles       105        0       0, 0, 0
==============  ======  ========================================================  =========  ======  =======

In the lock run the marker checks in LOCK see 1, 2 and 3 differing bits, one hit, then
3, 4 and 5 bits (three misses in a row) and 2 bits, which keeps lock. Markers are kept
free of random errors there so that these counts hold. Then a few line bits are lost,
so lock goes after four misses and is taken again at the new offset,
and later 100 words are lost, so lock is taken again with a new frame phase while the
old rows are still in the windows. Last, one word and up to three more bits are
delivered twice, so every marker comes one window late. Lock goes after four misses,
and the window right after the one that ended LOCK holds the marker, so HUNT takes the
new alignment at once. The input stage then delivers the marker (row 2, position 1) in
the flush cycle, where the first engine still holds decoder results of the old
alignment that the flush drops.

The port0 run repeats a pattern with a period of 32 channel rows. Every row fails its
inner decode, except rows 0 to 3 and 16 to 19 of the period, with four errors at
positions 2, 4, 6 and 8. The inner decoder marks two bits in two even words before it
gives up, so two undo writes go to bank 0 in that row slot, and every data row collects
three of the errors, which its outer decode corrects with three read-modify-writes in
bank 0. That is eight operations against seven free cycles of the bank in each row
slot. All data rows have their first correction at position 2 or later, so the
deadlines are long and the backlog grows until codewords arrive at a full queue.

The port0_deadline run keeps the same period but puts the errors at positions 0, 2, 4
and 6, with one more at position 3 in every fourth row, so that the first correction
of a data row lies early and its deadline is short. Two codewords of engine 0 reach
their deadline with the first write not yet issued and are dropped there, which
exercises the deadline countdown of the arbiter.

In port0_deadline only engine 0 sees the overload, because it already corrects nearly
every data row. The port0_engines run carries a pattern of errors that repeats every 32
data rows and comes clean in stages. An engine can correct a data row only after the
engines before it have removed enough of its errors, so each engine in turn gets six
data rows in a row with corrections at three even positions from position 0 on, in row
slots where a failed inner row also queues two undo writes to bank 0. Every engine then
drops codewords at the deadline, engines 1 and 2 from both entries of the commit queue.
The channel rows of a stage keep failing in the later engines, so a dropped codeword
does not change the later stages. The pattern was found by a search on the decoding rule
in which no failed decode may miscorrect, and the data rows that no engine corrects are
counted as failed codewords.

Regenerating the vectors
========================

The vectors are generated files. They are written by::

    python3 model/gen_cases.py --out tests/cases

which takes a few seconds, and must reproduce the committed files byte for byte.
``--engines N`` (2 to 4) overrides ``ENGINES`` from ``model/config.py``, and ``--run``
writes single runs. The seeds are fixed, and the random draws use integer thresholds
only, so the files do not depend on the machine's floating point.

``python3 model/test_model.py`` (or ``python3 -m pytest model``) runs the self-checks:
field arithmetic, both encoders against the generator polynomial, decoding of up to
three errors in both codes, each failure case of the decoding rule, the commit
schedule on small cases, clean and noisy streams, lock timing, and a check that the
vectors in ``tests/cases`` regenerate exactly. ``--cases DIR`` runs only that last check
on another folder.

What the model leaves out
=========================

* The APB side, the handshakes and their timeout. The testbench checks these against
  the interface description, and only the line data comes from the model.
* CONTROL.HUNT and changes of CONTROL.CORRECT in traffic. The runs keep CORRECT at the
  value that ``config.hex`` gives.
* The depth of the reset synchronizers. The model restarts at the release of
  ``rst_line_n``, which is exact because ``rx_data`` is zero for the first cycles after
  it.
* SRAM contents of rows that are not valid, which no unit reads, and unknown values in
  general. The four-state simulation covers those.
* Scan and ``test_mode``.
