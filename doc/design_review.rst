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

Release 1.2: the next base
==========================

Release 1.2 is the base of the next tape-out, laid out anew from its own RTL. It
changes the RTL after the freeze, and the reasons are rows F1 to F3, which came up when
release 1.1 was read as the base of a new tape-out. The RTL change is limited to them
and is proved to change nothing else (W6). The job of release 1.2 was read once before
work started, in the review of the release 1.2 job (rows W1 to W6). Rows S1 to S7, C1
to C5 and E1 to E5 were found while the spare cells, the correlation of the flow's
parasitics with sign-off's extraction and the metal-only ECO stage were built. Rows
X1 to X8 come from a review of the spare-cell and clock-trunk plans by an engineer
who had no part in them and worked concrete cases; X9 and X10 were found while
fixing X8 and X2. Each
status is that of the record the row names.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 21 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - F1
     - ID reads 0x46454301 in release 1.1, as in 1.0. Software and the chip's test
       program cannot tell the two apart, although a line access of 1.1 may wait for
       one CONTROL refresh (about 12 APB cycles) and upsets recover differently.
     - serious
     - ID keeps "FEC" in bits 31:8 and gives the revision in bits 7:0 (major in 7:4,
       minor in 3:0), so 1.2 reads 0x46454312. Each revision bit comes from a tie cell
       of its own (``u_registers.u_revision_tie_0`` to ``_7``), kept through
       synthesis with its net, so that a metal-only ECO can set a new value by
       rewiring alone. The interface description tabulates ID for 1.0, 1.1 (both
       0x46454301) and 1.2.
     - Sign-off bench, where every ID read expects 0x46454312 and a copy reading 0x01
       fails; the registers unit testbench; ``make revision-ties`` on the synthesized
       netlist (``runs/bench-1.2.txt``, ``runs/revision-ties.txt``).
     - closed for the RTL and synthesis; the ties in the layout under W2
   * - F2
     - The block has no spare cells, so once the base layers of a tape-out are made,
       any functional fix needs a full mask set.
     - serious
     - 745 spare cells in 65 clusters, planned by the floorplan script and placed by
       the flow from the start (specification, Spare cells and metal-only ECOs), the
       revision ties of F1, and a scripted metal-only ECO stage rehearsed on 1.2.
     - The floorplan check's spares rule (``make layout-check``, ``make
       layout-check-negative``, ``runs/spare-cells.rst``); rows S1 to S7, W3 and W4.
     - placed and final design pass: 758 spares in 65 clusters on the final DEF of
       f68ae12, reach by kind 220, 237 and 146 um
   * - F3
     - The 1.1 RTL exists only as ``eco/upset.patch`` applied to a copy, so the RTL
       that chip integration receives is not the source of the released block.
     - serious
     - The 1.1 hardening is written into ``rtl/``, ``tb/`` and ``design.json``
       (``fec_voted_register.sv`` is a source file). The model, sign-off bench,
       coverage, mutants, unit benches and the upset bench all run on ``rtl/``, and
       the sign-off configuration carries the 1.1 crossings and [[mutants.keep]]
       reasoning. Release 1.1 stays rebuildable from eb717ce (W1).
     - ``make bench`` (16 of 16, coverage 99.8% of lines and 99.7% of branches,
       mutants 27 of 30 and 20 of 20 in control logic), ``make upset-bench`` on
       ``rtl/`` (1,510 flips pass), ``make units`` and ``make unit-mutants``
       (``runs/bench-1.2.txt``, ``runs/upset-bench-1.2.txt``,
       ``runs/unit-mutants.txt``).
     - closed
   * - F4
     - Survivor 10 of the mutant draw (bit 0 of the wait count inverted in the branch
       that clears ``line_wait``) was unobservable by reasoning only.
     - minor
     - ``make mutant-proof`` proves the register block with the mutant equal to the
       unchanged one from reset, with every input free and all 58 output bits
       compared. An edit of the same branch that the outputs show (10v) fails it.
     - ``runs/survivor-10.rst``
     - closed by proof; sign-off still counts it as a survivor (27 of 30)
   * - W1
     - An older release rebuilt in a work tree under build/ finds no lock beside the
       project's root, and a limits file that changed after the release no longer
       equals the lock, so a sign-off run of the rebuild cannot pass the lock check
       as it did at the release.
     - serious
     - A release counts as reproduced when its final DEF, GDS and netlist come out
       byte for byte as recorded for its release run. ``make rebuild-1.0`` and ``make
       rebuild-1.1`` check out the release commit under build/, run that commit's own
       flow to the final layout and compare SHA-256 digests (a GDS with its write
       dates zeroed). No sign-off run of a rebuild is made, and one made by hand must
       state which lock it was judged against.
     - ``make rebuild-1.0`` and ``make rebuild-1.1`` (``Makefile.releases.mk``,
       ``runs/release-digests.txt``).
     - 1.1 rebuilds as recorded from its release run. The 1.0 release run's files
       were not kept, so 1.0's digests come from ``make rebuild-1.0`` and equal the
       1.0 layout that the clean runs of 8779cd7 and eb717ce built
       (``runs/release-rebuilds.txt``).
   * - W2
     - The named revision ties do not survive the floorplan step. Its tie repair
       replaces every tie cell that is not dont_touch in the database by new ties
       named after their loads, and a dont_touch from synthesis does not reach the
       database. With the hook emptied (``make layout-place FOOTPRINT_TCL=``) the
       repair put 70 ties in place of 62, and none of ``u_registers.u_revision_tie_0``
       to ``_7`` was left.
     - serious
     - ``flow/revision_ties.tcl``, run as ``FOOTPRINT_TCL``, marks the eight ties
       dont_touch before the repair (b8f65bd). Their nets stay free, because the scan
       swap remakes every flip-flop that they drive. The floorplan check confirms that
       each named tie is in the DEF, drives exactly one net, and gives the stated
       revision (``--revision``).
     - ``make revision-ties`` on the synthesized netlist; the floorplan check of the
       placed design (``make layout-check``) and of the final DEF (``make signoff``,
       ``--final``); ``make layout-check-negative``, where a tie renamed as the repair
       would replace it must fail.
     - placed design: PASS revision, 8 ties, 0x12 (8ac9655), and the negative run
       fails with ``u_registers.u_revision_tie_3 is missing``; final DEF of 0659477:
       PASS revision, 8 ties, 0x12 (``runs/signoff-1.2.txt``)
   * - W3
     - A rehearsal judged with 1.2's RTL and bench fails gate simulation, rtl and
       equiv, since ID reads differently after the rewire. Judged on frozen and goals
       alone, nothing shows that the new value is read or that timing, DRC and LVS
       hold.
     - serious
     - The rehearsal has its own patch (``eco/revision.patch``: tie 0 on HI in an RTL
       copy, and the bench expecting 0x46454313), its own design file and synthesized
       netlist (``make rehearsal-rtl``, ``make rehearsal-synth``) and its own
       configuration (``signoff/fec_decoder_rehearsal.toml``, which includes the
       locked limits), and it is judged by the whole command.
     - ``make rehearsal-bench`` on the patched copy, with 1.2's bench on that copy as
       the failing case; ``make rehearsal-ties`` on the rehearsal's netlist; ``make
       rehearsal-signoff`` on 1.2 (``Makefile.rehearsal.mk``,
       ``runs/rehearsal-eco.rst``).
     - design and bench pass (16 of 16); 1.2's bench fails all 12 runs with ``read
       46454313, expected 46454312``; the ties read 0x13; on 0659477 the whole
       command passes (SIGNOFF PASS, 30 checks, ``runs/rehearsal-eco.rst``)
   * - W4
     - Holding ``base_layers`` alone does not hold the metal that a metal-only fix
       must leave alone: an incremental route can move neighbours and trunk nets on
       met4 and met5 and still pass with 0 cells added.
     - serious
     - The rehearsal's [frozen] table keeps ``base_layers``, ``clock_tree``,
       ``pins``, ``pin_order`` and ``outline``, and the layers via2, met3, via3, met4,
       via4 and met5. Its goals allow 0 cells added, removed, resized and moved and 1
       net rerouted. The stage routes the touched nets in a scratch session with every
       other net held as special wiring, which the router never moves.
     - ``make rehearsal-config-check``; sign-off's frozen and goal checks in ``make
       rehearsal-signoff``; ``make rehearsal-compare`` (every other net byte for
       byte) and ``make rehearsal-compare-negative``.
     - on the 1.1 layout: frozen 11 of 11 items, 1 net rerouted, no cell changed,
       47,970 other nets the same, and the negative check fails on all three damages;
       on 1.2 (0659477) frozen 11 of 11, 1 net rerouted, no cell changed, and the
       negative check fails on all three damages
   * - W5
     - Matching stages on every spine stretch pushes insertion to its bound: 1.1's
       two repeaters made spine 0's registers 0.14 to 0.18 ns later, and as many
       stages on the short stretches would move the latest branch from 3.253 ns to
       about 3.4 ns at ss before any balancing cell. Routing the trunk first is what
       1.0 and 1.1 already did, and it left 13 and 19 trunk faults after the first
       detailed route.
     - serious
     - The trunk splits at a west hub between channels 0 and 1: a short feed drives
       the western spine inverters there, and a long feed reaches an east hub on the
       middle channel. Every path keeps the same stages (root, feed, spine, rib, tap
       or gate), and each inverter is sized to its load, counting the stretch and the
       wire to the rib rows, at 12 fF per unit of drive, so that the balance only
       trims (``flow/clock_trunk.tcl``). The delay that all branches of a rib lack
       goes once at the rib buffer (``flow/clock_balance.tcl``). The trunk is routed
       alone with met4 as its lowest layer and then held as special wiring, with its
       met4 and met5 shapes blocked one spacing wider for other nets, while every
       other net routes (``flow/detail_route.tcl``, ``flow/trunk_hold.tcl``). Clock
       gates and their buffers keep three sites free on each side, rib buffers stand
       20 um apart, and no tap stands between the rib rows (X2).
     - The trunk report after the first detailed route (the ECO stage's reading
       before its first round), which must show 0 faults; ``make trunk-slews``
       (every trunk net under 0.40 ns at ss); the own clock report (clk_line
       insertion within 3.4 ns and skew within 0.5 ns at ss).
     - open: on 0659477 the trunk report has 1 fault after the first detailed route
       (X2), every trunk net is under 0.40 ns at ss (worst 0.394 ns), insertion is
       3.164 ns at ss and skew 0.627 ns, over the 0.6 ns target (X10). On 85cdc2e
       insertion is 2.892 ns and skew 0.464 ns at ss on sign-off's extraction
       (closed, X10), every trunk net is under 0.40 ns (worst 0.381 ns, X3), and
       the first route leaves 6 faults on 3 nets (X2). Closed on 52a872d: the
       trunk report has 0 faults after the first detailed route and the ECO's
       guard finds nothing to mend (X2), insertion is 2.895 ns and skew 0.460 ns at
       ss, every trunk net is under 0.40 ns (worst 0.381 ns)
   * - W6
     - Comparing 1.2 with 1.1 with ID's read data left out leaves every register
       read out, since ID reaches the pins only through the 32 read-data registers.
     - minor
     - ``make rtl-equivalence-1.1`` sets the revision ties of a copy of the 1.2 RTL
       to 1.1's value (0x01) and proves one netlist of that copy against the 1.1 RTL
       (eb717ce with its patch) and against the copy's own RTL, on all 86 output bits
       with no input held.
     - ``runs/rtl-equivalence-1.2.txt``
     - closed: both proofs pass; with the copy left at 0x12 the proof against 1.1
       fails on ``apb_prdata[0]``
   * - S1
     - Spare flip-flops stitched into the scan chains before global placement pull
       whole units towards their fixed sites through the chain links. The register
       blocks left the middle channel for the south margin (units rule 59% on the 1.2
       netlist, against 100% without spares).
     - serious
     - Spares join the chains only after the last global placement, each cluster as
       one run after the nearest register of its clock (``flow/spare_chains.tcl``,
       21e5d6e).
     - ``make layout-check``: chains pass with 7,463 scan flip-flops, units 100%
       (``runs/spare-cells.rst``).
     - closed
   * - S2
     - A spare that cannot be reached. The reach rule (spare flip-flops of the
       register's clock within 250 um) depends on where the placer puts the unfenced
       register blocks. A run that differed only in eight tie cells put the APB side
       up the middle channel to 664 um (85 registers beyond 250 um, 353 um at worst).
       A plan with one more APB cluster passed that run, but in the real flow part of
       the APB request fields went west next to the line side (units 82%, reach
       660 um).
     - serious
     - Fence the register blocks (the APB side in the middle channel, as the 1.1 ECO
       did, and the line side where the plan wants it), so that the spare sites lie
       inside the fences. Until then the floorplan check measures every run and fails
       it beyond 250 um.
     - The floorplan check's spares rule (``runs/spare-cells.rst``), on the final
       DEF of every 1.2 and 1.3 run.
     - closed by X9: the register blocks stand in regions in the south margin, and
       the floorplan check on the final 1.2 and 1.3 layouts finds every register
       within 250 um of a spare flip-flop of its clock and kind
   * - S3
     - A fix that the spares cannot make: a new 32-bit register or counter, a term on
       every bit of a 32-bit read path, or more than two bits of new control state
       that the upset rules require triplicated with synchronizers of their own (nine
       flip-flops and a vote per bit in the receiving domain, where the APB side has
       15 spare flip-flops and the line side of the register block 20).
     - minor
     - Accepted and stated in the specification (Spare cells and metal-only ECOs, The
       mix): such a change needs a new base.
     - None; a limit of the mix.
     - written down
   * - S4
     - The weakest spares cannot drive the full reach: xor2_1 drives about 130 um of
       met1 to met3 within the 0.9 ns slew limit at ss, and nor2_2, a21oi_2 and
       o21ai_2 about 250 um.
     - minor
     - Every logic, control and register cluster has a buf_4 (about 1 mm), and the
       specification says which spares need it.
     - The ECO's own sign-off (electrical check).
     - written down
   * - S5
     - The north margin (above the north banks, 170 um) has no cluster, so a register
       placed at its edge would be about 300 um from the nearest face cluster. None
       was placed there in the runs.
     - minor
     - None yet: the reach rule catches it on the run where it happens.
     - The floorplan check's spares rule.
     - open
   * - S6
     - A fix that moves spare flip-flops onto a spare clock gate changes the clock
       tree's sinks, and the gate drives them without the leaf buffer that a built
       gate has, so they are clocked earlier than their neighbours.
     - minor
     - The ECO lists the sinks under ``clock_tree``'s exception with its reason and
       checks hold and skew of the moved registers, as the specification's ECO
       procedure states.
     - The ECO's sign-off.
     - written down
   * - S7
     - That sign-off's structure, equiv and gatesim checks need no entry for spares
       (outputs without a net or feeding only a scan input, tie nets loaded only by
       their own cluster, spare registers reaching no output) rests on the tools'
       documentation. No whole run has judged a layout with spares yet.
     - minor
     - None until the first routed run.
     - The first whole ``make signoff`` of 1.2.
     - closed: the sign-off run of f68ae12 passes structure, equiv and gatesim with
       the spares in, no entry needed
   * - C1
     - The ECO and repair sessions extracted the trunk rule's 3.2 um met5 wires at
       their drawn width, where sign-off reads them at the 1.6 um minimum: 29 to 52%
       more capacitance on the long stretches. ``clk_line_feed`` read 0.448 ns
       against sign-off's 0.380 ns, ``clk_line_spine_4`` 0.412 against 0.301, and the
       worst of the 100 worst setup paths had 0.169 ns of slack against 0.508 (1.1
       layout).
     - serious
     - ``flow/layer_rc.tcl`` runs every extraction and estimate with the rule's met5
       width set to the minimum and restores it after.
     - ``make correlation`` on the 1.1 layout: every trunk net within 10% or
       0.04 ns of sign-off (10 outside before), worst-path slack 0.618 ns
       (``runs/correlation.rst``).
     - closed at ss on the 1.1 layout; ``make correlation`` was not run on 1.2
   * - C2
     - The technology LEF has no cut resistance, and the router's extraction guesses
       it. The platform's RC settings give via3 and via4 0.38 and 0.006 ohm against
       the kit's 3.41 and 0.38 ohm.
     - minor
     - The kit's cut resistance (from its Magic technology file) on the via layers
       and in the via resistance of the layer settings.
     - Fit of the router's extraction to sign-off's SPEF: via resistance within
       0.1 ohm of sign-off's on every cut layer (``runs/correlation.rst``, Causes).
     - closed
   * - C3
     - Shrinking the trunk rule's met4 to its minimum width, as sign-off reads it,
       opens the short met4 jogs of the 1.0 trunk, and the router's extraction
       refuses the layout (``clk_line_rib_2_north_3``, metal that reaches no pin).
     - serious
     - Only met5 is shrunk. The trunk's met4 is read at its drawn width (11% more
       capacitance and half the resistance of sign-off's reading).
     - ``make correlation`` on the 1.0 layout: the extraction runs and passes.
     - closed
   * - C4
     - The estimate from a global route cannot hold every trunk net within 10%. The
       long met5 stretches read high (``clk_line_spine_4`` +0.089 ns) and the
       met4-heavy taps low, and one 1.0 path (``scan_out[12]``, 2.05 ns) reads 17%
       long.
     - minor
     - None in the RC. The estimate is judged on its average over the long trunk
       nets and on every path, and trunk decisions taken on the estimate (the clock
       balance) are to be checked on the extraction.
     - ``make correlation``: 1.1 passes (long trunk nets 1.004 on average, paths
       0.942 to 1.028); 1.0 fails on the one path.
     - open, a listed miss
   * - C5
     - On the correlated extraction the worst setup path reads 0.11 ns (1.1) and
       0.16 ns (1.0) more slack than on sign-off's, mostly from a later capture clock.
     - minor
     - The repair sessions keep a setup margin of 0.15 ns (``ECO_SETUP_MARGIN``,
       0.10 ns before).
     - ``make correlation`` tables (slack change column).
     - margin set; not read again on 1.2
   * - E1
     - The revision ties are dont_touch in the database, which refuses any change to
       the connections of a dont_touch cell, so the rewire stops.
     - serious
     - The edit session lifts dont_touch on each edited cell and net for the edit,
       and sets it again after all edits.
     - The stage on the 1.1 layout with the tie and its net marked.
     - closed: rewire done, both marks set again, the same final DEF as unmarked
   * - E2
     - The router's own antenna cure may insert a diode, which is a cell added by a
       metal-only ECO.
     - minor
     - The touched nets route without the router's cure
       (``tools/hooks/metal_eco_route.tcl``), and the route session fails on any
       antenna violation of a touched net.
     - The route session's check; sign-off's antenna check and the
       ``cells_added`` goal.
     - 0 violations, and antenna passes on the 1.1 layout
   * - E3
     - The rehearsal's configuration is a second file beside 1.2's. A setting
       changed in one (a crossing, an allowance, a mutant reason) and not in the other
       makes the rehearsal judge something other than the release.
     - minor
     - ``make rehearsal-config-check`` (``scripts/check_config_pair.py``) fails on
       any top-level key that differs, except design, vars, frozen and goal.
     - ``make rehearsal-config-check``, run against 1.2's configuration and, as the
       failing case, against 1.0's.
     - passes against 1.2's configuration (0 keys differ, c3e5b0e); fails against
       1.0's on crossing and mutants
   * - E4
     - The rewire is held to met1 and met2 beside the tie. A 1.2 tie placed far from
       its load could need met3, and the frozen layers would then have to give up
       met3 and via2.
     - minor
     - The route session fails on a net that it cannot route or that leaves a
       violation, and the comparison fails on any change on a frozen layer, so the
       case shows at once. ``REHEARSAL_LAYERS`` and ``REHEARSAL_FROZEN_LAYERS``
       change together with the configuration's layers.
     - ``make rehearsal-eco`` and ``make rehearsal-compare`` on 1.2.
     - closed on 1.2: the rewire routed on met1 and met2
   * - E5
     - A spare gate is wired in through a net that does not exist in the released
       design (its output to the moved loads).
     - minor
     - The edits file can create nets (``new_net``) besides moving and connecting
       pins, and the comparison allows a named new net.
     - On the 1.1 layout, a tie's open HI took one of its LO net's two loads on a
       new net.
     - both nets routed on met1 and met2 and only those two changed; not judged by
       sign-off
   * - X1
     - A spare clock gate drives no register, so the clock balance priced its branch
       at 0 ns and topped it up to the target: each of the 11 spare gates stood
       behind five delay cells (about 3.25 ns, 55 cells in all). Registers that a
       fix hangs on a spare gate would have been clocked about 3.25 ns after their
       neighbours, and a metal-only ECO cannot take the cells out.
     - serious
     - A spare gate is balanced as a gated branch of median depth from its input
       (``flow/clock_balance.tcl``), so it gets the delay a real gate there gets.
     - The balance's line in the layout log (spare gates and their median depth)
       and the delay cells in front of each spare gate on the final DEF.
     - closed: the 12 spare gates are priced at a median depth of 0.755 ns (layout of 09c7c7e)
   * - X2
     - The trunk did not close on the first detailed route. With spares in, the
       merged flow left 14 faults on 11 nets before the ECO's first round (for
       example ``_00549_`` 8.28 um on met1 between a FIFO clock gate and its leaf
       buffer, ``clk_line_spine_2`` 11.04 um of met5 at minimum width), and the
       shift session kept one fault through five rounds.
     - serious
     - Found by cause in trials on that layout: the trunk's own route keeps to met4
       and met5 between pins (no wire below met4 since); the delay that every branch
       of a rib lacks goes once at the rib buffer (286 delay cells to 127, and few
       trunk nets left among the inner FIFOs' gates); clock gates and their leaf
       buffers keep three sites free on each side; rib buffers stand 20 um apart,
       and no tap stands between the rib rows (the east hub's taps were among the
       lanes). The faults left on 85cdc2e were all drawn by the trunk's own route,
       before any signal net, on three tap nets whose tap or leaf buffer stands
       across a met4 strap beside other trunk cells. The trunk report now reads
       the trunk alone, and each net that it faults loses its wire and is routed
       again ahead of the rest of the trunk, before it is held (up to three passes,
       ``flow/detail_route.tcl``). Moving every trunk cell clear of the straps was
       tried and not kept. See ``runs/trunk-closure.rst``.
     - The trunk report after the first detailed route (the ECO's reading before
       its first round); the passes of the trunk's own route
       (``5_route_trunk_passes.txt`` in the route reports, ``runs/signoff-1.2.txt``).
     - closed on 52a872d: 0 faults after the first detailed route in both ECO
       sessions, and the final report 0. The trunk's own first pass still narrows
       the same 3 tap nets (6 faults), which its second pass mends before any
       signal routes, so the narrowing itself is not removed by cause. A probe with
       the balance uncorrected needed all three passes (11, 6, 10 and 0 faults), so
       another layout may leave faults to the guard. Earlier: 1 fault on 1 net after the first detailed route of 09c7c7e (``clk_line_rib_0_north_3``, 25.5 um of met5 at 1.6 um where the macro grid's straps meet channel 0); the ECO's guard mended it in its fourth round. The corrected balance of 661c6e6 put 57 more delay cells among engine 2's inner-FIFO registers and channel 2's taps: 38 faults on 12 nets, three guard rounds. On 85cdc2e, with the far rib buffer moved (X3), 6 faults on 3 nets (short met4 and met5 at minimum width beside two clock gates and a tap), mended in one guard round; three free sites beside each delay cell gave 24 faults and a guard that did not converge; every trunk cell moved clear of the met4 straps and of each other gave 51 faults on 13 nets
   * - X3
     - ``clk_line_spine_2`` had 0.424 ns of slew at ss on sign-off's extraction of
       the last layout without spares, over the 0.40 ns aim. Its stretch is 0 um
       long, so the sizing counted only its nine rib buffers' pins (66 fF) and chose
       a clkinv_4, leaving out the wire from the lanes to the rib rows.
     - serious
     - The spine's load counts its wire to the rib rows and along them, and every
       inverter is sized at 12 fF per unit of drive (spine 2 now a clkinv_8, the
       others clkinv_16).
     - ``make trunk-slews`` on the 1.2 sign-off run.
     - closed: on 52a872d, as on 85cdc2e, every trunk net is under 0.40 ns at ss on sign-off's extraction, the worst ``clk_line_spine_1`` at 0.381 ns (``runs/trunk-slews-1.2.txt``, ``runs/trunk-slews-1.2-85cdc2e.txt``). On 661c6e6 the rib to the south margin's register blocks (1,280 um) had 0.407 ns; its buffer now stands half way to its loads (0.305 ns)
   * - X4
     - The router warns that the trunk rule's double spacing is not kept at several
       thousand places beside fixed wires (DRT-9933: 3,103 without spares, 3,711
       with). Neither the trunk report nor sign-off's DRC, which checks minimum
       spacing, looks at the rule's spacing.
     - minor
     - The hold now grows its obstructions over the trunk's via pads on met4 and
       met5 as over its wire. The count did not fall (5,613 places on the first 1.2
       layout, 6,356 on that of 85cdc2e, 6,321 on that of 52a872d), so the places are not those. They were not located one by one.
     - The count in the route log; release 1.3's spacing measure
       (``runs/trunk-spacing.rst``).
     - closed in 1.3: 2 of the 6,321 places are real, the rest the router's count of
       the hold's own obstructions; 13 places in 1.2, 7 in 1.3, all at the pin access
   * - X5
     - The check after the held route printed no number, since ``detailed_route
       -check_only`` returns nothing, so it could never fail. While the trunk is
       held the router also reports every obstruction over a trunk shape as a
       short (about 29,000 "violations" and "this layout does not close").
     - minor
     - The check reads its count from the router's report and fails when there is
       no report (``tools/hooks/trunk_check.tcl``); the held route's count is
       explained in ``flow/trunk_hold.tcl``. A count above zero is left to the
       ECO's routes and to sign-off's routing and DRC checks.
     - The route log's line "violations with the trunk held and released".
     - closed: "0 violations with the trunk held and released" on 09c7c7e
   * - X6
     - ``clk_line`` had met5 0.35 um from the west edge on a layout without spares,
       and that is not its pin's own wire (the pin is on met3). The router had
       stopped counting edge metal, and the integration notes stated no halo.
     - minor
     - Every detailed route of the flow, its ECO and the metal-only ECO counts
       metal nearer the die's edge than the router's edge spacing as a violation
       again. Opening the keep-out on the pin's own layer only was tried and put
       back: ``clk_line`` then rose to met5 at minimum width beside the edge, a
       trunk fault that no repair round mended.
     - The route logs (no edge warning, 0 violations after the trunk's release) and
       the die-edge section of the integration notes.
     - closed: no edge warning in any route of 09c7c7e, 0 violations after the release
   * - X7
     - A 4-bit register with an enable in the output stage needs 4 flip-flops and a
       clock gate or 4 mux2. The clusters within 250 um of the output registers had
       8 flip-flops and 3 mux2, and the nearest spare clock gate was 1,351 um away.
     - minor
     - The output stage's cluster takes a clock gate, and the specification gives a
       gate a reach of 400 um and lists the registers beyond it as a change the
       spares cannot make.
     - Floorplan check (gate reach reported, not enforced).
     - closed in the plan: a spare gate about 210 um from the output registers' centre; 615 of 7,138 gated registers lie beyond 400 um of a spare gate (09c7c7e)
   * - X8
     - The reach rule counted any spare flip-flop of the clock. The set flip-flops
       of ``u_line_registers.u_apb_reset_sync`` were 478 to 537 um from the nearest
       clk_line set-type spare while the check reported 237 um.
     - minor
     - The check measures reach by reset kind (plain, reset, set) from the spares
       found in the DEF, and set-type spares were added to the face clusters that
       needed them.
     - ``make layout-check`` and its new negative case (every set-type spare
       removed fails).
     - closed: farthest register from a spare of its kind plain 220, reset 237, set 146 um on the placed and final DEF of 09c7c7e
   * - X9
     - The register blocks' reach depended on placement: a change of a few spares
       elsewhere let the placer move both blocks up their channels, 113 registers
       beyond 250 um of a spare of their kind.
     - serious
     - Inclusive regions hold both register blocks in the south margin by their
       clusters (the specification's register blocks subsection).
     - ``make layout-check`` on the placed DEF, and the floorplan check on the
       final DEF in ``route-checks``.
     - closed for the reach; the regions raised clk_line skew at ss to 0.627 ns (X10)
   * - X10
     - The register blocks' regions (X9) moved the line side's gated branches to the
       south margin, and clk_line skew at ss rose to 0.627 ns, over the
       specification's 0.6 ns (0.484 ns with the same scripts and no regions). The
       balance prices branches on the global route's estimate, which against the
       extraction reads taps 0.14 ns and gates 0.23 ns early on average, scattered
       by 0.09 ns, and channels 0 to 2 about 0.23 ns earlier than channels 3 and 4.
     - serious
     - Pricing gates later, a trim on the extraction in the ECO and a trim after the
       trunk's own route were tried and not kept (``runs/trunk-closure.rst``, Clock
       skew of the 1.2 layout). The cause is the estimate's error branch by branch
       against sign-off's extraction (sd 0.12 ns: coupling to the signal wiring that
       is not there yet, the extractors' difference and the estimate's own): the
       balance now adds to each branch's estimate its correction, the
       extracted arrival less the estimate on an earlier layout of the same
       placement, prices the branches a second time once its cells are placed, and
       swaps delay cells within one footprint (Skew closed on sign-off's extraction).
     - The own clock report in ``route-checks``, on the open extractor that sign-off
       runs (X11).
     - closed: 0.460 ns at ss, insertion 2.895 ns (tt 0.243, ff 0.164 ns of skew;
       52a872d; 85cdc2e, with the same placement and balance, 0.464 ns); 661c6e6 had 0.381 ns, and the corrections move by 0.06 ns a
       branch (sd) from one layout to the next, so the skew is known only once a
       layout is extracted
   * - X11
     - The own clock report and the hand-off views read the router's own extraction,
       not sign-off's. On the 1.2 layout it read each clock branch 0.09 to 0.32 ns
       later than the open extractor that sign-off runs: the report gave 0.627 ns of
       skew where sign-off's extraction gives 0.710 ns, and the chip would have
       balanced against insertion delays 0.2 ns too late.
     - serious
     - The final layout's parasitics come from OpenROAD's extractor with the kit's
       rules of each corner (``scripts/clock_branches.tcl``); the hand-off SPEF, the
       timing views and the clock report take them.
     - The branch arrivals on that SPEF against those on sign-off's SPEF of the 1.2
       sign-off run.
     - closed: equal within 1 ps on every one of the 260 branches


Release 1.3: upset telemetry as a metal-only ECO
================================================

Release 1.3 is a metal-only ECO of the routed 1.2. Rows R1 to R4 came up when release
1.2 was read as a block owner reads it before a metal-only tape-out; R1 is the reason
for the RTL change after the freeze. The job was read once before work started (rows
Y1 to Y5). Rows T1 to T8 were found while the work was done, and rows Z1 to Z13 come
from a review of the change's map onto the spares and of the trunk spacing check by an
engineer who had no part in them and worked concrete cases. Each status is that of the
release 1.3 run that the README names, unless the row names another.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 21 10

   * - id
     - failing case
     - severity
     - what the design does now
     - test or run
     - status
   * - R1
     - The vote hides every upset of a triplicated register, and a copy stuck at one
       value too: the register keeps its right value, protection is lost with no sign,
       and a second upset then holds. Nothing gives software the upset rate.
     - serious
     - STATUS.UPSET over the copies of the line copy of CONTROL, set while they
       disagree and held until CLEAR; ID 0x46454313. The APB side's flag could not be
       made (T1).
     - Sign-off bench (both bits read 0 in every run); unit bench and upset bench
       (every copy flipped sets the flag, a stuck copy sets it after every clear)
     - closed for the line side; the APB flag waits for the next base
   * - R2
     - The trunk report measured width and layers only, and the README called a rule
       met of which the spacing was never measured (the router's 6,321 places, X4).
     - serious
     - ``scripts/trunk_spacing.py`` measures every trunk shape on met4 and met5 against
       every shape of its layer; 1.3 mends the 6 places beyond the pin access in metal.
     - ``make trunk-spacing`` and its negative check (``runs/trunk-spacing.rst``)
     - closed: 7 places, all at the pin access
   * - R3
     - The README opened with 1.0's table and named e1cadca for 1.2; the integration
       notes gave 1.0's clock figures first.
     - minor
     - Both open with the current release, and older figures follow under their
       releases.
     - Reading
     - closed
   * - R4
     - Row S2 read open while X9 says that the regions hold the register blocks.
     - minor
     - S2 closed on X9.
     - The final floorplan check
     - closed
   * - Y1
     - With 1.3 in ``rtl/``, the checkout's own flow cannot give the 1.2 base; its
       netlist can never match 1.2's digest.
     - serious
     - ``make base`` checks out 6dff316 in a work tree, runs its own flow and stops
       unless the final DEF, GDS and netlist equal 1.2's digests; the ECO runs on that.
     - ``make base`` in the release run (3 digests PASS)
     - closed
   * - Y2
     - The spares beside the line copies of CONTROL may not make the detector, the
       flag and its read term, and the conflict would show only after the RTL froze.
     - serious
     - The change was mapped onto the 1.2 spares before the RTL was written
       (specification, Release 1.3 on the spares): 9 detector gates over
       ``line_registers_0`` and ``engine1_9``, the flag in ``line_registers_1`` over a
       buf_4 leg; the APB side could not be made (T1).
     - ``scripts/eco_spares.py`` record; sign-off's electrical check
     - closed
   * - Y3
     - The metal-only route holds other nets as bare shapes, so it cannot mend places
       beside straps, and once met4 leaves the frozen layers nothing guards the trunk's
       wire.
     - serious
     - A session of its own mends named trunk nets on the base; the DEF comparison
       lets only those nets change on met4 and met5, and two signal nets leave met4
       only by losing wire there; sign-off's frozen check keeps via3 to met5 with those
       six nets excepted; the trunk and clock reports run again.
     - ``make metal-eco-compare`` with its negative check (five damaged copies);
       sign-off frozen
     - closed
   * - Y4
     - A measure of trunk wires against nets and supplies would miss via pads and the
       SRAMs' obstructions, which belong to no net, so the count could not be
       reconciled with the router's.
     - serious
     - The measure reads vias with their pads, macro obstructions and pins; the router's
       count is reproduced (6,321) and explained: 2 real places, the rest its count of
       the hold's own obstructions.
     - ``make trunk-spacing-negative`` (a signal wire, a strap beside a pad, a trunk
       wire beside an SRAM edge, an unread shape)
     - closed
   * - Y5
     - The mask comparison named li1 and contacts as base layers, which a correct ECO
       changes.
     - minor
     - li1 and mcon go with the metal stack; every front-end layer must be identical.
     - ``make gds-compare`` and its negative check (a poly and a licon1 shape moved)
     - closed
   * - T1
     - The APB flag's clear needs PWRITE, whose input buffer (drive 1, eight loads)
       stands near the 0.9 ns slew limit at ss, and no spare lies within 40 um of it.
     - serious
     - Tried, with sign-off's electrical check on each: PWRITE loaded directly
       (0.924 ns), through the cluster's buf_4 taking three of its loads (1.227 ns), its
       complement under the ERROR decode (1.467 ns), the port itself (refused by the
       port buffer check); a first map through ``registers_1`` broke five nets (up to
       1.68 ns). The APB flag is left out of 1.3.
     - Quick sign-off runs of each map (electrical, equiv, frozen)
     - open: waits for the next base
   * - T2
     - A rewired net that carried wire on met4 is routed again on met1 to met3 and
       loses its M3M4 via, which the frozen check fails (a reset net of the APB map).
     - minor
     - The mapper does not load a net with wire on met4 or met5, and takes an equal net
       instead.
     - Sign-off frozen
     - closed
   * - T3
     - The metal-only route with ``-skip_antennas`` left antenna violations on the
       longest new nets, and a diode would be a new cell.
     - minor
     - The router cures them with metal bridges alone (tools notes).
     - The route session's own antenna check; sign-off antenna
     - closed
   * - T4
     - The trunk report took 24 trunk nets that carry antenna diodes for leaf nets, so
       it never read them: the 1.2 layout has 8 pieces at minimum width on two of them
       (41.3 um), and 1.2's worst trunk slew was that of a net it skipped.
     - serious
     - A diode is no sink in ``scripts/trunk_report.py`` and ``flow/clock_nets.tcl``; 1.3
       mends the 8 pieces.
     - Trunk report on 1.2 (8 faults) and 1.3 (0 on 475 nets)
     - closed for 1.3; 1.2 stays as released
   * - T5
     - The own checks of the first whole 1.3 run failed on their own faults: the
       four-state simulation expected ID 0x12, and the final floorplan check did not
       run, since a variable of the ECO's makefile came later than its rule.
     - minor
     - Both mended.
     - The release run's own checks
     - closed
   * - T6
     - Sign-off's gate simulation of the final netlist failed the run with test_mode:
       the bench's scan test shifts the chains through the read data registers, and the
       bench judged PRDATA while they shifted.
     - minor
     - The APB output checks rest while the chains shift.
     - Sign-off gatesim, 24 of 24
     - closed
   * - T7
     - The project's own equivalence of the final netlist with the RTL (beside
       sign-off's) gives no answer: 2,584 reference registers find no partner, among
       them the layout's clock gate copies and the 758 spares.
     - minor
     - Sign-off's equiv and rtl checks pass on the final netlist; the proof that 1.3
       equals 1.2 with the flag held and the revision at 0x12 passes.
     - ``make equivalence-1.3`` (exit 2), ``make rtl-equivalence-1.2`` (exit 0, and
       exit 1 with the revision left at 0x13) (``runs/equivalence-1.3.txt``)
     - open
   * - T8
     - A new base laid out from the 1.3 RTL by this checkout's flow (CI's placement)
       left two copy sets under 22 um after the four rounds of spreading, and with a
       fifth round it fails the floorplan check's reach: a set register of engine 0's
       inner FIFO stands 291 um from a set spare (limit 250 um).
     - minor
     - Up to eight rounds of copy spreading. The reach stands in ``signoff/pending``
       with its figure (``floorplan.placed.reach.set``), and CI's floorplan check on the
       placement of ``rtl/`` prints it as a listed miss and fails on any other fault.
       The released layout keeps 1.2's spares (set reach 146 um). With the 1.4 RTL the
       reach is 336 um, and the input stage leaves its band (H4).
     - ``make layout-check`` on a new base (MISS reach.set, 291 um with the 1.3 RTL,
       336 um with 1.4's), ``make layout-check-negative`` (``runs/ci-placement.rst``)
     - open for the next base
   * - Z1
     - The upset bench could not run on the 1.3 RTL (a register in no group, the old
       ID) and had no check of the flag.
     - serious
     - The bench has a flag group, reads STATUS bit 2 back after every flip of a line
       copy and holds each copy stuck.
     - ``make upset-bench`` (RTL) and ``make upset-bench-gates`` on the final netlist
       with its negative checks
     - closed
   * - Z2
     - A copy flipped later in the cycle than the detector's path delay is corrected
       before the flag samples it: by static timing about 3.2 ns at ss and 1.0 ns at ff
       for bit 0's copies, whose detector runs through ``engine1_9``.
     - minor
     - The count is stated as a lower bound (interface description, integration notes);
       the RTL comment says so.
     - None: no timed simulation sweeps the flip across the cycle
     - open
   * - Z3
     - A reset, a CONTROL write, the periodic refresh or scan mode could make the
       copies differ for a cycle and set the flag falsely.
     - minor
     - The copies share one D net and one reset tree; the flag's own reset holds it
       through the assertion skew; a reset follows scan test.
     - Sign-off bench: STATUS bit 2 read after every reset, write, refresh and after
       scan test followed by a reset
     - closed
   * - Z4
     - An APB reset inside the setup window of a CONTROL write on the line side may
       leave the copies apart for a cycle and set the flag with no upset.
     - minor
     - The request fields have no reset from release 1.4, so an APB reset cannot change
       what the line copies load (H2).
     - ``make reset-paths`` and its negative check
     - closed in 1.4
   * - Z5
     - The interface description had no UPSET bit and the old ID.
     - serious
     - STATUS bit 2, its clear, its use and ID 0x46454313 are described.
     - Reading; the sign-off bench checks against that text
     - closed
   * - Z6
     - The mapper judges a loaded net by its driver's strength alone, not by its present
       load, its route or the sum of its legs.
     - minor
     - Kept as an estimate; sign-off's electrical check judges every new leg.
     - Sign-off electrical
     - open as a weakness
   * - Z7
     - A hold path on the new nets (copies to flag, flag to ``hold_data[2]``) with no
       cell to add delay.
     - minor
     - Checked: the tightest is 0.237 ns at ff (flag to ``hold_data[2]``).
     - Sign-off slack
     - closed
   * - Z8
     - 1.3 would have kept 1.2's six spacing places beyond the pin access, unlisted.
     - serious
     - Mended in metal (R2).
     - ``make trunk-spacing``
     - closed
   * - Z9
     - The measure excused places on met4 and met5 within 5 um of a pin, skipped shapes
       of special nets outside a routing statement and did not read fill.
     - minor
     - The pin access stands as the grade's exception; shapes it does not read and fill
       on met4 or met5 now stop it (exit 2).
     - A copy with a met4 shape in VDD before its routing (exit 2)
     - closed; 7 places excused at the pin access
   * - Z10
     - Only a quick sign-off had been run, with no 1.3 records.
     - serious
     - The release run: the whole command and every own check.
     - README, Release 1.3
     - closed
   * - Z11
     - The frozen layers, the masks and the nets that the binding names.
     - minor
     - Checked by the reviewer's own comparison and by the equivalence checks.
     - Sign-off frozen, ``make gds-compare``, sign-off equiv
     - closed
   * - Z12
     - Mutants of the flag in ``fec_line_registers`` survive sign-off's bench, which
       never makes the copies differ.
     - minor
     - The unit bench catches every mutant of the detector and the flag (18 of them)
       on mutated copies; sign-off's draw takes none of them.
     - ``make unit-mutants``; sign-off mutants
     - closed
   * - Z13
     - A copy stuck at CONTROL's value is invisible until software writes the other
       value; telling stuck from transient takes a CLEAR, which zeroes the counters.
     - minor
     - Stated in the interface description.
     - Unit bench: both stuck cases
     - closed as documented


Release 1.4: handshake defects
==============================

Release 1.4 is a metal-only ECO of the routed 1.3. Rows H1 to H3 are defects of the RTL
found by checking the block against the interface description and the specification,
and H1 and H2 are the reasons for the RTL change after the freeze. H4 is CI's check of
the current RTL, which the 1.3 work had taken out. Each status is that of the release
1.4 run that the README names.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 28 21 10

   * - id
     - failing case
     - severity
     - what the design does now
     - test or run
     - status
   * - H1
     - Both resets past the minimum, rst_apb_n released 1 to 2.5 clk_apb cycles
       before rst_line_n: for two cycles the APB side takes the line domain as running
       (its synchronizer's reset value) and toggles the request, then takes it back.
       The line domain serves the pulse twice, and the next line access completes
       with OKAY in its third or fourth cycle, a read with the data of the read before
       the resets.
     - serious
     - The APB side counts the handshake as busy until its view of the line reset
       comes from its own samples (``line_view``, two clk_apb edges), so no request
       goes out or is taken back on the reset value and an access waits. The line
       side's request synchronizer has one stage more than its APB reset
       synchronizer, so it starts no access on that one's reset value.
     - Unit bench: releases 1 to 2.5 cycles apart in both orders and 5 cycles apart,
       CONTROL read and write 1 to 4 cycles after (67 failures before the mend, 0
       after); bench run ``reset_both``: sixteen pairs of resets, each followed by a
       CONTROL read (5 errors before, 0 after)
     - closed in 1.4
   * - H2
     - rst_apb_n falls in the line side's access cycle of a CLEAR: the three copies
       of the request fields reset at once, and the line side, which votes them
       without a register, decodes CLEAR in some of the 265 counter flip-flops and
       seven clock gate enables and not in others. Counters are left partly cleared
       until the next CLEAR, and the line copies of CONTROL can part (Z4).
     - serious
     - The request fields have no reset, so they hold from before the request toggles
       until the acknowledge is seen whatever either reset does. In the layout each
       field flip-flop keeps its cell, and its reset pin is tied high.
     - ``make reset-paths``: no flip-flop cleared by the APB reset reaches a line
       flip-flop, clock gate enable or SRAM input but through a synchronizer (1.3's
       netlist: 5,409 faults from the 21 field flip-flops; 1.4's: none), on the
       synthesized and the final netlist, with its negative check; unit bench: the
       fields that the line side takes equal those launched (378 faults before, 0
       after in 4,627 launches), and rst_apb_n in each cycle of a CLEAR and a CONTROL
       write leaves every counter cleared or every one kept
     - closed in 1.4
   * - H3
     - One word delivered twice in LOCK: the fourth missed marker ends LOCK, HUNT
       takes the marker in the next window, and in the flush cycle the inner-mask
       position check fires on a mask that the flush drops. Outputs stay right.
     - minor
     - The inner-mask check, the outer-result check and the port 0 row-boundary check
       leave out the flush cycle. The synthesized netlist is unchanged.
     - Bench run ``lock``, with a word repeated after the second relock (the
       assertion fires before the mend, with ENGINES 3 and 2)
     - closed in 1.4
   * - H4
     - CI built only the released layout, so no CI step read the constraints against
       the current RTL, placed it or proved a netlist of it equal to it.
     - major
     - CI runs the placement of ``rtl/`` again with its stops, the floorplan check and
       its negative cases, the proof of the placed netlist and the early sign-off,
       beside the released layout and its checks. The placement of the 1.4 RTL misses
       two floorplan items, listed in ``signoff/pending``: the set spare reach (336 um,
       T8) and the input stage's band (7% of its cells west of 662 um, against 90%),
       since the global placement of the 1.4 netlist spreads the input stage east.
     - ``make ci`` (``runs/ci-placement.rst``)
     - open for the next base

Considered and not adopted
==========================

Keeping three engines whatever the count was not adopted. The statement of work sets
the number of engines between 2 and 4 once trial synthesis gives the area, so the first
synthesis decides, nearest 38,000 cells.
