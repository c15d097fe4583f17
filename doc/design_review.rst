==============
Design review
==============

The plan, and later the job of each release, was given with the statement of work to
reviewers who had no part in it. They worked concrete cases through it and reported
only faults they could show. Each release has its own section and table below, which
also holds the findings that came up while the work was done. Each row gives the
failing case, how serious it is, what the design now does about it, and the test or
run that covers it. The status is that of the run that the section names.

Release 1.0: the plan
=====================

The plan was reviewed before design work by reviewers who were given only the
statement of work and the plan. A second reading of the plan added the cases R14 to
R16. The status column gives the state at the fourth whole sign-off run (RTL of
3fac225, layout scripts of cc049dd).

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 21 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - With a delay of (13 - c) x 28 cycles, position 13 of a data row is read from
       the delay-line SRAM in the same cycle it is written (for example data row 14,
       channel row 40, cycle 573). The read returns undefined data and the output
       check uses it on every row.
     - serious
     - Delay (13 - c) x 28 + 14 cycles: data row r is read in slot r + 27, so
       position 13 is read 13 cycles after its write, with 28 live rows.
     - An assertion in the SRAM wrapper, active in every simulation run, that no
       address is written on port 0 in a cycle it is read on port 1.
     - closed: holds in all eleven runs
   * - R2
     - A reset of one domain alone leaves a toggle handshake out of step. After one
       APB write an APB-only reset returns the request to 0, the running line domain
       sees a new request and applies the reset value. After two writes nothing
       happens, so the outcome depends on history.
     - serious
     - Either reset clears both ends of every handshake, the minimum reset length
       covers the other domain's synchronizers, the CONTROL value is sent again after
       any reset, and a transfer caught by a reset ends with PSLVERR and no effect.
     - Testbench runs reset_apb, reset_line and reset_both: each reset alone and both,
       in mid-traffic and in each cycle of a handshake, after an odd and an even
       number of writes, with an access in the first cycle after the reset.
     - closed: reset_apb, reset_line and reset_both pass
   * - R3
     - Turned so that port 0 faces west, each SRAM's met4 supply bars run east-west,
       parallel to the met5 straps, and a regular strap pitch lands a via on a bar only
       by chance.
     - serious
     - A macro grid lays met5 straps exactly over the bars of each SRAM row and joins
       them to the core grid in the channels.
     - The flow's unconnected-supply check and the early sign-off run in CI; the grid
       and macro checks of the first full sign-off run.
     - closed: grid and macros pass in every whole run since the second
   * - R4
     - SRAM address and write-mask pins have a 0.04 ns transition limit in the kit's
       view that only a large inverter close to the pin meets at ss, while turning puts
       some of these pins 68 to 349 um from the channels that drive them.
     - serious
     - A tapered chain of four inverters (inv_4, clkinv_8, clkinv_16, clkinv_16)
       for each driven pin, fixed in small fenced regions beside each pin group. A
       single large inverter was tried first and gave 0.10 to 0.13 ns. A pin that
       still misses is listed with its measured reason.
     - Slew at every SRAM input pin reported from the placed design (0.038 ns worst of
       144, commit 606412f); the electrical check of the first full sign-off run.
     - closed: electrical passes, worst pin 0.037 ns at ss
   * - R5
     - Only the met5 spine and met4 ribs were under the trunk rule, so the nets from
       the ribs to the tree buffers and clock gates, and all of clk_apb's upper levels,
       would be routed at default width on met1 to met3.
     - serious
     - A trunk net is every clock net of both clocks above the leaf nets. The tree
       builder adds only the last level below the taps, clock gates drive buffers
       placed beside them, and every trunk net is routed on met4 and met5 at twice
       minimum width and spacing, with the ECO routing any faulted trunk net again.
     - The trunk report on the routed design, with pin access defined as within 5 um
       of the connected cell (``make route-checks``, ``make signoff``).
     - closed: 0 faults on 399 trunk nets, no wire at minimum width and none below
       met4 away from pin access (fourth whole run)
   * - R6
     - Three outer corrections (six port-0 operations) and two undo writes in one bank
       in one row slot need 8 free cycles against 7.
     - minor
     - The correction queue holds two codewords and commits carry over. A codeword
       whose first write misses its deadline is dropped whole and counted per engine.
     - Testbench run port0, which repeats the pattern row after row and compares the
       dropped commits with the model.
     - closed: port0 and port0_deadline match the model
   * - R7
     - A codeword dropped by engine 1 and corrected by engine 2 would count as failed
       under one rule and not under the other.
     - minor
     - Failed codewords are counted only by the output syndrome check. Dropped commits
       are a separate statistic of each engine.
     - Counter values predicted by the model in every line-side run.
     - closed
   * - R8
     - Corrected bits are not channel errors: a four-error row miscorrected by the
       inner decoder and repaired by the outer decoders counts ten flips.
     - minor
     - The corrected-bits counter is defined as the bit flips committed on valid rows.
     - Counter values predicted by the model (runs workload and heavy).
     - closed
   * - R9
     - Judging "arrived since lock" at each engine's own input lets engine 2 decode
       engine 1's stale rows for about 32 rows after lock.
     - minor
     - The input stage tags rows and the tag travels with each row through every
       engine.
     - Runs lock and reset_line, and an assertion that no count is made before a
       valid row has been delivered.
     - closed
   * - R10
     - test_mode on every clock gate's test input forces every gate on in capture, so
       no enable logic is tested.
     - minor
     - scan_en drives the clock gates' test inputs.
     - Structure of the netlist (scan shift simulation, first full pass).
     - closed: the scan shift simulation passes on all 16 chains
   * - R11
     - The plan's wording of the code: the inner parity is sent before the positions it
       covers, and words of one data row are 29 cycles apart, not 28.
     - minor
     - Corrected in the specification. The model encodes row by row and checks both
       syndromes of every codeword it emits.
     - The model's self-checks.
     - closed
   * - R12
     - With 2 or 4 engines the middle of the north and south edges falls on an SRAM
       column.
     - minor
     - The APB and test pins and the register block go to the channel nearest the
       middle, found by query.
     - The floorplan check in CI (pin sides and positions).
     - closed: the floorplan check passes
   * - R13
     - Four GF(2^9) multipliers in series (10 ns) leave 1 ns of 11 ns for the additions
       between them.
     - minor
     - At most three multipliers with their additions per stage, and the solver is
       written without a division.
     - Placed timing at ss with every derate.
     - closed: setup slack +0.978 ns at ss with the aging on every late cell (fourth
       whole run)
   * - R14
     - A reset of one domain clears the other domain's handshake flip-flops
       asynchronously, and their outputs feed flip-flops of the live domain
       (APB state, pready, pslverr) inside their setup window, so pready can rise
       without pslverr and stale data is accepted.
     - serious
     - Each domain synchronizes the other's reset, assertion and release both, and uses
       it only as a synchronous clear of its own handshake registers, with priority
       over a request. Handshake bits cross through three stages and the reset through
       two, so a bit changed by the other side's reset is always overtaken by the
       reset itself. The minimum reset length includes these synchronizers.
     - Runs reset_apb, reset_line and reset_both, and the crossings check.
     - closed: the reset runs and the crossings check pass
   * - R15
     - After a re-lock with a new frame phase, old window rows still tagged valid are
       decoded together with new ones (for example rows 60 to 63 after the row counter
       restarts at 0).
     - serious
     - A loss of lock flushes the pipeline: every valid tag is cleared, running decodes
       and queued corrections are dropped, and dec_valid falls. Row and position
       numbers travel with the stream, so each unit changes phase with the words it
       applies to.
     - Run lock, which re-locks with a new frame phase and at another bit offset.
     - closed: the lock run passes
   * - R16
     - If clk_line stops while rst_line_n stays high, a line register access waits
       forever and the APB bus hangs.
     - serious
     - A line access that waits 256 clk_apb cycles completes with PSLVERR and sets
       ERROR.TIMEOUT. The handshake stays busy, and further line accesses fail at once,
       until the late acknowledge or a reset.
     - Run clock_stop.
     - closed: clock_stop passes

Release 1.1: upset recovery
===========================

The job of release 1.1 was itself read once before work started (rows U1 to U5).
The hardening plan, the specification's section on single-event upsets with its
first RTL change, was then given with the statement of work to a reviewer who had
no part in it, who worked the cases in a simulation of the register blocks (rows V1
to V9). The status is that of the release 1.1 run.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 21 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - U1
     - A bench that compares outputs only cannot see a copy that is never corrected
       or a vote fed twice from one copy: the output stays right after one flip and
       the next flip breaks it.
     - serious
     - The upset bench reads all three copies after each flip and fails unless they
       agree within one cycle (synchronizer copies: within their stages); it flips
       every copy, then a second copy, and fails on a missing copy.
     - Upset bench on the 1.1 RTL and on the final netlist.
     - see runs/upset-bench-1.1.txt
   * - U2
     - A vote in front of a synchronizer, or a synchronizer stage left single, breaks
       the crossing or resets a domain for one cycle.
     - serious
     - Every crossing copy has its own synchronizer and the vote comes after the last
       stage; the reset synchronizers are triplicated and voted in their domain.
     - Sign-off's crossings check with every copy named; upset bench flips of every
       stage.
     - crossings passes
   * - U3
     - Triplicating the counters would cost more than an ECO; the requirement must
       say what a counter upset may do.
     - minor
     - Counters and sticky status stay in class (b) with a stated pass rule.
     - Upset bench counter groups, judged after CLEAR.
     - see the run record
   * - U4
     - The ECO needs its own sign-off configuration that still passes the lock.
     - minor
     - ``signoff/fec_decoder_upset.toml`` includes the locked limits, with a [frozen]
       table and the ECO's goals.
     - Sign-off lock check of that configuration.
     - passes
   * - U5
     - Redundant copies change no port value, so sign-off's mutant draw can lose its
       margin of one.
     - minor
     - ``fec_voted_register``, ``fec_reset_sync``, ``fec_sync_2ff`` and
       ``fec_sync_3ff`` are under [[mutants.keep]] with their reason; a new bench run
       (port0_engines) catches the survivors that the new draw brought.
     - Sign-off mutants of the 1.1 configuration.
     - 27 of 30
   * - V1
     - With the refresh alone, ``user_in_flight`` set while idle, ``request`` flipped
       back before the line samples it, or PREADY set while a read waits each lose a
       CLEAR that software saw completed; the counters stay wrong until the next
       CLEAR.
     - serious
     - The request toggle and fields, the APB handshake state, the acknowledge and
       PREADY and PSLVERR are triplicated, each crossing copy with its own
       synchronizer.
     - Upset bench CLEAR and back-to-back runs.
     - see runs/upset-bench-1.1.txt
   * - V2
     - A flip of ``line_wait`` while the bus is idle launches the idle bus as a
       request and can clear the counters at any later time.
     - serious
     - ``line_wait`` is triplicated with the handshake state.
     - Upset bench flips of every copy of the handshake state.
     - see runs/upset-bench-1.1.txt
   * - V3
     - ``line_wait`` lost during a CONTROL write leaves ``user_in_flight`` set, which
       blocks the refresh: correction stays off.
     - serious
     - As V2.
     - As V2.
     - see runs/upset-bench-1.1.txt
   * - V4
     - Taking the APB copy of CONTROL from the bus at the handshake's end lets a
       PREADY upset undo a write that got OKAY (a regression from 1.0).
     - serious
     - PREADY is triplicated, and the APB copy takes the value when the bus completes
       the CONTROL write with OKAY; no refresh starts while that answer is on the bus.
     - Upset bench CONTROL-write runs.
     - see runs/upset-bench-1.1.txt
   * - V5
     - An acknowledge upset soon after a CLEAR repeats it, which is not class (b).
     - minor
     - The acknowledge is triplicated.
     - As V1.
     - see runs/upset-bench-1.1.txt
   * - V6
     - The stated weight of a segment-flag upset is wrong when the segment above is
       all ones (off by 15 x 256, not 256).
     - minor
     - The specification states a multiple of the segment's least significant bit.
     - Upset bench counter_flags group.
     - rule corrected
   * - V7
     - Class (a) upsets leave counts of real events in the counters until CLEAR,
       which the plan did not say.
     - minor
     - Written in the specification's Bounds; counters are judged after CLEAR.
     - Upset bench.
     - written down
   * - V8
     - The interface description did not mention the periodic refresh, which can
       lengthen a line access by about 12 APB cycles.
     - minor
     - Written in the interface description.
     - Sign-off bench runs, whose line-access limit the refresh stays within.
     - written down
   * - V9
     - The group table and the list of changes left out the triplicated synchronizers
       of the other domain's reset.
     - minor
     - Added.
     - None needed.
     - written down
   * - V10
     - (not confirmed by the reviewer) B_line of 4,000 cycles may be short when a row
       is mis-corrected in every engine; the worst loss of lock reads 4,386 cycles.
     - minor
     - B_line is now 5,000 and B_control 6,000 line cycles, derived in the
       specification.
     - Upset bench bounds.
     - taken

Considered and not adopted
==========================

Keeping three engines whatever the count was not adopted. The statement of work sets
the number of engines between 2 and 4 once trial synthesis gives the area, so the first
synthesis decides, nearest 38,000 cells.
