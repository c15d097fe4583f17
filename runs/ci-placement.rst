=========================================
CI: the placement of rtl/ back in the run
=========================================

From 59ec105 on, CI built and checked only the released layout (release 1.2 rebuilt
from its commit, the 1.3 metal-only ECO, final stage and GDS), because a new base
placed from the 1.3 RTL failed the floorplan check's spare reach (design review, T8).
That also took out every step that read the constraints against the current RTL: the
placement with its constraint, macro, supply and endpoint stops, the floorplan check
on the placed DEF and its negative cases, the proof of the placed netlist and the early
sign-off. None of them depends on the spare reach, so a landing that broke a constraint
or the netlist passed CI.

We put the placement of ``rtl/`` back and kept the released layout. The reach now
stands in ``signoff/pending`` with its figure, as a miss of the project's own
floorplan check (``floorplan.placed.reach.set``). The check reports the reach by reset
kind, prints a listed item as MISS with its figure, and fails when that item fails
beyond the listed figure, when it passes while the row stands, or on any unlisted
fault. ``make ci`` runs three streams side by side (README, Building).

Placement of rtl/ (af6d347)
===========================

The spare reach of the placed 1.3 RTL is 291 um for the set registers, against 250 um.
The copy spreading needed five rounds and left the closest pair 22.2 um apart.
Setup at detailed placement, before the clock tree and repair, is -1.71 ns (TNS
-469.7 ns); the 1.2 base rebuilt from its commit reads -2.20 ns at the same stage.

::

    check_constraints: the constraints read without a warning
    check_macros: 8 macros legal
    copies: round 5, 2 sets spread 60 um out, 0 still closer than 22.0 um
    PASS reach.plain  farthest register from a spare flip-flop of its clock and kind 219 um (gen_engine[0].u_engine.u_bank0.port1_read_data[14]$_DFFE_PP_), limit 250 um
    PASS reach.reset  farthest register from a spare flip-flop of its clock and kind 243 um (u_input.offset[3]$_DFF_PP0_), limit 250 um
    MISS reach.set    farthest register from a spare flip-flop of its clock and kind 291 um (gen_engine[0].u_engine.u_inner_fifo.read_pointer[0]$_DFF_PP1_), limit 250 um; listed at 291 um in signoff/pending
         gen_engine[0].u_engine.u_inner_fifo.read_pointer[0]$_DFF_PP1_ (clk_line, set) is 291 um from a spare flip-flop of its clock and kind
    PASS revision     8 named ties, one net each, revision 0x13
    check_floorplan: all checks passed but the listed reach.set
    COPIES PASS: closest pair 22.2 um
    [eqcheck] Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 8
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    PASS  placement    2 of 2 items passed
    SIGNOFF PARTIAL fec_decoder (not signed off): 5 passed

On the released layout the same check passes every item, with the set reach at 146 um
from 1.2's spares.

Placement of the 1.4 RTL
========================

The 1.4 RTL changes only the APB register block (two flip-flops and a gate more, 21
flip-flops without reset), but synthesis gives 121 cells fewer (37,606 against 37,727)
and the global placement comes out different. The input stage no longer keeps to its
band west of the first column: its 295 named cells spread from 380 to 1,497 um (median
782 um, against 144 um with the 1.3 RTL), and it sits in the middle band between
engines 0 and 1 (``runs/placed-1.4.png``). The set spare reach grows to 336 um. Both
stand in ``signoff/pending``, and the check prints them as listed misses::

    FAIL units        ... u_input 7% ...   (before the row)
    MISS units        gen_engine[0] 100%, gen_engine[1] 100%, gen_engine[2] 100%, u_delay_lines 100%, u_input 7%, u_output 98%, u_registers 100%; listed in signoff/pending
    MISS reach.set    farthest register from a spare flip-flop of its clock and kind 336 um (gen_engine[0].u_engine.u_inner_fifo.read_pointer[0]$_DFF_PP1_), limit 250 um; listed at 336 um in signoff/pending
    check_floorplan: all checks passed but the listed units, reach.set

The units row carries no figure, since the share is not a length, so any share of the
input stage passes as a listed miss until the row is removed. The copies needed five
rounds (closest pair 22.1 um), the constraints read without a warning, the eight
macros are legal, the proof of the placed netlist exits 0 and the early run passes its
five checks. No release uses this placement. The next base must hold the input stage
to its band, for example with a region as the register blocks have, which is a layout
change and not made here.

The negative cases, all run with the pending list, fail as they must: a revision tie
replaced (``FAIL revision``), a spare gone and another untied (``FAIL spares``), the
set spares gone (``FAIL reach.set ... inf um ...; beyond the 291 um listed``), a row
for the revision item, which passes (``FAIL revision ...; passes, but ... still lists
it: remove the row floorplan.placed.revision``), and the list without its placed rows
(``FAIL reach.set ... 291 um``). A row of 280 um against the measured 291 um failed
by hand (``beyond the 280 um listed``).

Time
====

Each step was first run alone, one after another, in the work tree with six threads
on six cores of a shared 15-core machine, while other jobs kept its load between 4 and
38. ``.ci/run`` then ran in a clean clone of af6d347 beside the lock, with an empty
HOME and an empty build folder, held to the same six cores (``taskset``), with the
release stream at its eight threads.

.. list-table::
   :header-rows: 1

   * - part
     - alone (s)
     - stream ends, clean clone (min)
   * - grade, synthesis
     - 7
     - 0.1
   * - model, unit benches, revision ties
     - 10
     -
   * - placement of rtl/ from the floorplan
     - 32
     -
   * - floorplan and copy checks, negative cases
     - 13
     -
   * - proof of the placed netlist
     - 8
     -
   * - early sign-off
     - 65
     -
   * - unit benches on the mutants
     - 35
     -
   * - sign-off's lock, design, bench, coverage, mutants
     - 223
     -
   * - proof against release 1.2
     - 57
     - design: 15.1
   * - upset testbench on the RTL (1,517 flips)
     - 577
     - upset: 12.6
   * - release 1.2 rebuilt, 1.3 ECO, final stage and GDS
     - 295
     -
   * - floorplan, trunk, copy, DEF comparison, trunk spacing
     - 32
     - release: 12.9
   * - whole ``make ci``
     - 1,354 one after another
     - 15.1 (exit 0)

Before this change CI ran the released layout and the design's checks without the
placement; the placement, its checks, the proof and the early run add about 2 minutes
of work, and the three streams take the total from 22.6 minutes one after another to
15.1.

Not checked
===========

* The times come from six cores of a machine that other jobs shared, not from a CI
  machine of its own.
* The flow's strict read stops on a warning of the functional constraints only; the
  shift constraints are read by the early run's checks, and no run here showed whether
  those stop on a name in them that matches nothing.
* The flow's stops were not made to fail again here; the placement trials saw each of
  them fail once (``placement-trial.rst``).

With the 1.4 RTL and ECO, ``.ci/run`` passed in a clean clone of 8531632 (empty HOME,
empty build folder, no core limit) in 10.5 minutes, while a sign-off run with twelve
jobs shared the machine. The design stream ran the reset path check and its negative
check in place of the proof against release 1.2, and the release stream built the 1.3
and 1.4 ECOs and checked the final netlist's reset paths.
