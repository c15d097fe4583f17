=====================================
Antequera-FEC decoder: interface
=====================================

This is what the block shows at its ports and registers. The function behind it is in
the specification. Everything here is needed to verify the block, and the testbench is
written from it.

Ports
=====

=================  =====  =====  =========  ===============================================
port               dir    width  clock      function
=================  =====  =====  =========  ===============================================
clk_line           in     1                 line clock from the CDR, 78.125 MHz
rst_line_n         in     1      async      line domain reset, active low
rx_data            in     32     clk_line   hard decisions from the deserializer
rx_slip            out    1      clk_line   one-cycle pulse: a new alignment was taken
rx_lock            out    1      clk_line   frame lock
dec_data           out    32     clk_line   decoded payload word, zero when not valid
dec_valid          out    1      clk_line   dec_data holds a payload word
dec_sof            out    1      clk_line   first payload word of a frame
clk_apb            in     1                 APB clock, 50 MHz, asynchronous to clk_line
rst_apb_n          in     1      async      APB domain reset, active low
apb_paddr          in     12     clk_apb    APB3 address (bits 1:0 are ignored)
apb_psel           in     1      clk_apb    APB3 select
apb_penable        in     1      clk_apb    APB3 enable
apb_pwrite         in     1      clk_apb    APB3 write
apb_pwdata         in     32     clk_apb    APB3 write data
apb_prdata         out    32     clk_apb    APB3 read data, zero outside a read's last cycle
apb_pready         out    1      clk_apb    APB3 ready
apb_pslverr        out    1      clk_apb    APB3 error, valid with apb_pready
test_mode          in     1      static     1 in scan test: bypasses the reset synchronizers
scan_en            in     1      static     scan shift enable, also the clock gates' test enable
scan_in            in     16     clk_*      scan chain inputs
scan_out           out    16     clk_*      scan chain outputs
=================  =====  =====  =========  ===============================================

In functional use test_mode and scan_en are 0. The RTL ties scan_out to zero, and scan
insertion connects the chains.

``rx_data`` is registered at the pins with nothing in front of the first flip-flop. The
outputs ``rx_slip``, ``rx_lock`` and ``dec_*`` come straight from flip-flops, and so do
the APB outputs.

Registers
=========

The register blocks answer APB3 transfers. Registers marked APB live in the clk_apb
domain and complete with no wait state. Registers marked line are read or written
through a handshake with the clk_line domain and complete after it (normally 4 to 8
clk_apb cycles), as described under Handshakes.

=======  ================  ======  ======  ==========  ======================================
offset   name              access  domain  reset       content
=======  ================  ======  ======  ==========  ======================================
0x000    ID                RO      APB     0x46454314  block name and revision (see ID)
0x004    CONTROL           RW      line    0x00000001  bit 0 CORRECT, bit 1 HUNT
0x008    COMMAND           WO      line    0           bit 0 CLEAR: clear every counter and
                                                       STATUS.UPSET
0x00C    STATUS            RO      line    0           bits 1:0 state (0 HUNT, 1 VERIFY,
                                                       2 LOCK), bit 2 UPSET (see Upset
                                                       flag), bits 8:4 offset of the last
                                                       alignment taken (0 after
                                                       rst_line_n)
0x010    CORRECTED_BITS    RO      line    0           counter
0x014    FAILED_CODEWORDS  RO      line    0           counter
0x018    LOCK_LOSSES       RO      line    0           counter
0x01C    MARKER_ERRORS     RO      line    0           counter
0x020    DROPPED_COMMITS0  RO      line    0           counter of engine 0; engine k at
                                                       0x020 + 4k for k below ENGINES
0x030    ERROR             RW1C    APB     0           bit 0 TIMEOUT: a line access timed out
0x034    CONFIG            RO      APB     ENGINES     bits 2:0 number of engines
=======  ================  ======  ======  ==========  ======================================

Unused bits read as zero and ignore writes. A transfer to any other offset, including
DROPPED_COMMITS of an engine that is not built, completes at once with PSLVERR, reads
zero and has no effect. A write to a read-only register completes at once with no error
and no effect, and a read of COMMAND returns zero at once, with no handshake and no
error.

ID
--

ID holds the block name "FEC" in ASCII in bits 31:8 (0x464543) and the revision in
bits 7:0, with the major release number in bits 7:4 and the minor one in bits 3:0.
Release 1.4 reads 0x46454314. Releases 1.0 and 1.1 had a constant in place of the
revision and read 0x46454301 as built.

=======  ==========  ==============
release  ID          revision byte
=======  ==========  ==============
1.0      0x46454301  0x01
1.1      0x46454301  0x01
1.2      0x46454312  0x12
1.3      0x46454313  0x13
1.4      0x46454314  0x14
=======  ==========  ==============

Software reads ID once after reset and checks bits 31:8 for the block. A revision byte
of 0x12 or above names the release exactly. A byte of 0x01 means release 1.0 or 1.1,
which no register tells apart, so software that must know takes it from outside the
block. The two differ only under upsets and in the wait for a CONTROL refresh (see
Handshakes).

Each revision bit is driven by a tie cell of its own (``u_registers.u_revision_tie_0``
to ``_7``), whose high or low output carries the bit to the read logic. A later release
made by a metal-only change moves a bit's net to the cell's other output, so its ID
reads its own revision with no new cells.

CONTROL
-------

CORRECT (reset 1) lets the engines correct. With CORRECT at 0 the data passes unchanged
and the engines count nothing. HUNT (reset 0) holds the input stage in HUNT while it is
1. The register block keeps the value last accepted by the line domain and returns it
on a read, which also goes through the handshake, so that a read never returns a value
the line domain is not using.

Upset flag
----------

From release 1.3 the line domain has a sticky flag, UPSET in STATUS bit 2, over the
three copies of the line copy of CONTROL (see Handshakes for the copies). It is set in
any cycle in which the copies do not all agree, in either bit, which without an upset
never happens, because the copies always load together. It stays set until software
clears it, so one upset of a copy, which the vote corrects at the next edge, still
shows.

===========  ==============================================================
event        effect on STATUS.UPSET
===========  ==============================================================
copies part  set, and read as 1 at most two clk_line cycles later
CLEAR        cleared (COMMAND bit 0, which also clears the counters)
rst_line_n   cleared
rst_apb_n    none
===========  ==============================================================

A set in the cycle of CLEAR wins, so the flag stays set and no upset is lost. Reads
never clear it, and neither does a write to ERROR.

Software reads STATUS from time to time and, when it finds UPSET set, reads the
counters, writes CLEAR and counts the clears (CLEAR zeroes the counters too). Over a long time the count of clears per hour is the upset rate of
the line copy of CONTROL, since each upset sets the flag once. A flag that is set again
soon after each clear points at a copy that is stuck, not at upsets. A stuck copy shows
only while it differs from the register, though. With CONTROL at 0x1, a copy whose
CORRECT bit is stuck at 1 agrees with the others and the flag stays clear, until
software writes CONTROL with CORRECT at 0.

The APB side's copy of CONTROL has no flag in release 1.3. ERROR keeps the layout of
release 1.2: bit 1 is reserved, reads 0 and ignores writes, whatever the APB copy's
copies do. A flag over the APB copy needs a clear that the spare cells of the 1.2
layout cannot drive within the slew limit, so it waits for a release laid out anew.

Counters
--------

A read of a counter returns the value that the line domain held in the cycle it took
the snapshot for that read. Events counted in that cycle are included. CLEAR sets every
counter to zero in the cycle the line domain accepts the command, except that an event
counted in that same cycle is kept as the new value. Counters wrap at 2^32.

Handshakes
==========

Every access to a line register is one request and acknowledge exchange. The APB side
holds the offset, the write flag and the write data in registers, then toggles its
request bit. The line side sees the request through a synchronizer, performs the access
in one clk_line cycle (a write updates the line copy of CONTROL or issues CLEAR, a read
copies the selected value into a hold register), and toggles its acknowledge bit. The
APB side sees the acknowledge through a synchronizer and completes the transfer, with
the hold register as ``apb_prdata`` for a read. The held values are stable from before
the request toggles until after the acknowledge is seen, so they cross as qualified
data. They have no reset, so neither reset can change them while the line side may be
taking them. A pending request is recognized by comparing the synchronized request with the
acknowledge (level compare), never by an edge, so a request that is made while the
other side is held in reset is served once that side leaves reset.

The request and acknowledge bits cross through three-stage synchronizers. The reset
of the other domain crosses through a two-stage synchronizer and clears the
handshake's registers synchronously, with priority over a request. So a handshake bit
that changes because the other side was reset is always overtaken by the reset itself.

Only one access to the line domain is in progress at a time. The APB side also sends
the CONTROL value by itself after any reset (see Resets); an APB access to a line
register waits while that transfer is in progress.

From release 1.1 the APB side also sends its CONTROL value every 256 clk_apb cycles,
never while a line access is in flight or its answer is on the bus, so that an upset
of the line copy is mended (specification, Single-event upsets). A line access that
meets such a transfer waits for it, about 12 clk_apb cycles more. From release 1.1 the
request, its fields and the acknowledge cross as three copies, each through its own
synchronizer and voted on the receiving side; the other domain's reset crosses the
same way. None of this changes what is seen at the ports.

Timeout
-------

A line access whose acknowledge has not been seen completes with PSLVERR in the 256th
clk_apb cycle after its setup phase (``apb_pready`` is high in cycle setup + 256) and
sets ERROR.TIMEOUT. A write that timed out has no effect on
the APB side's copy of CONTROL. The handshake then stays busy until the late
acknowledge arrives or either reset clears it, and every line access in the meantime
completes at once with PSLVERR. The line domain may still perform the timed-out access
when its clock returns, so after a late acknowledge the APB side sends its CONTROL value
again and the line domain ends with the value that the APB side holds. This covers a stopped clk_line (the CDR loses the
signal and the clock stops while rst_line_n stays high).

Order of requests on one resource
=================================

==========================================  =============================================
meeting                                     outcome
==========================================  =============================================
counter event and snapshot, same cycle      the event is included in the value read
counter event and CLEAR, same cycle         the counter holds that event's increment
CONTROL write and a line read               the APB side serves them one at a time in
                                            the order of the APB bus
two decoders counting in one cycle          both increments are added
SRAM write on port 0, read on port 1        never on one address in one cycle; the
                                            schedule rules it out
undo write and outer read-modify-write      undo first; the queue waits for the next
                                            free cycle of that bank
inner write and anything else on port 0     the inner write always has the cycle
transfer caught by a reset                  completes with PSLVERR, no effect
==========================================  =============================================

Resets
======

Both resets are asserted asynchronously and released synchronously, each through a
reset synchronizer in its own domain. test_mode bypasses the synchronizers. Each domain
also synchronizes the other domain's reset, assertion and release both, and uses it
only as a synchronous clear of its own handshake registers. No flip-flop is ever cleared
asynchronously by the other domain's reset.

rst_line_n alone
  Every line flip-flop is cleared: the input stage returns to HUNT, all valid tags are
  cleared, counters are zero, and the line copy of CONTROL takes its reset value. The
  SRAM contents are kept but are never read, since no row is valid. ``rx_lock``,
  ``rx_slip`` and the ``dec_*`` outputs are low. The line domain stays in reset for the
  two clk_line edges after rst_line_n rises, so the pin register takes its first word
  at the third. On the APB side, a line access in progress completes with PSLVERR and
  no effect, and a line access made while the line domain is in reset as the APB side
  sees it completes at once with PSLVERR. The APB
  side sees the line reset through its two-stage synchronizer, from up to three clk_apb
  cycles after rst_line_n falls until up to three after it rises. APB registers keep
  their values. After the release, the APB side sends its CONTROL value
  again, so the line domain runs with the value software last wrote.

rst_apb_n alone
  Every APB flip-flop but the held request fields is cleared: CONTROL's APB copy takes
  its reset value, ERROR is cleared and ``apb_pready`` and ``apb_pslverr`` are low. The line domain keeps running
  and its counters keep their values, but its handshake registers are cleared, and
  after the release the APB side sends CONTROL's reset value to the line domain. While
  the slave is held in reset (while rst_apb_n is low and for the two clk_apb edges
  after it rises) it accepts no transfer. A transfer whose setup phase came before the
  reset and whose access phase is held through it (one caught by the reset) completes
  with PSLVERR and no effect. A transfer whose setup phase the slave sampled while it
  was held is served once it is released, up to two cycles late, so a transfer may
  start in the first clk_apb cycle after rst_apb_n rises. For two clk_apb edges after
  rst_apb_n rises the APB side's view of the line reset is still its synchronizer's
  reset value, so no request goes out before the third edge and a line access waits.

Both together
  Both domains are cleared as above, and CONTROL is sent again after both are
  released. Whatever the order and spacing of the two releases, a line access completes
  at once with PSLVERR while the APB side sees the line domain in reset, and is
  otherwise served through the handshake after the CONTROL value has been sent again,
  so a read returns what the line domain holds then (CONTROL reads 0x1). An access set
  up in the first two clk_apb cycles after rst_apb_n rises waits until the APB side
  has sampled the line reset, and ends with PSLVERR after one or two wait states if
  the line domain is still in reset.

Minimum length
  Each reset must be held low for at least 8 clk_line cycles and 6 clk_apb cycles
  (120 ns with the nominal clocks), whichever is longer, with both clocks running. That
  covers the other domain's synchronizers (up to three edges to see the reset, one to
  clear) and the three-stage handshake synchronizers, which must be flushed of any
  value from before the reset. A transfer may start in the first clk_apb cycle after
  rst_apb_n is released. After rst_line_n is released and the APB side has seen the
  release, line accesses wait (within the timeout) until the CONTROL value has been
  sent again.

A write that the line domain had already performed when a reset caught its transfer
keeps its line-side effect only where it cannot be taken back: a CLEAR has cleared the
counters, while a CONTROL value is replaced by the value sent again after the reset.
The outcome of any reset does not depend on how many transfers came before it.
