====
Runs
====

Every run that decided something has a short record in this folder. Up to the
placement trials the commit is that of the RTL, and those trials ran the layout
scripts as committed in 5057e97; from the first full pass on, the RTL is that of
3fac225 and the commit is that of the layout scripts. Figures rest on
the SRAM's typical-only Liberty and are estimates. WNS and TNS are setup figures at
ss_100C_1v60 with the aging derate, in the functional view unless the record says
otherwise. Area is the die.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm2)
     - record
   * - first synthesis, 2 engines
     - 89f04d1
     - synthesis
     - -3.48
     - -210.9
     - not run
     - not run
     - not run
     - not placed
     - ENGINES choice in ``synthesis.rst``
   * - placement trial, 2 engines
     - 89f04d1
     - detailed placement
     - 1.762
     - 0
     - not run
     - not run
     - not run
     - 4.376
     - ``placement-trial.rst``
   * - placement trial, 3 engines
     - 451ea42
     - detailed placement
     - 1.797
     - 0
     - not run
     - not run
     - not run
     - 5.873
     - ``placement-trial.rst``
   * - 3 engines after the RTL timing fixes
     - 606412f
     - detailed placement
     - 2.263
     - 0
     - not run
     - not run
     - not run
     - 5.920
     - ``placement-trial.rst``
   * - first full pass
     - 3fac225
     - GDS, whole sign-off
     - 1.586
     - 0
     - 0.064
     - 0
     - 0
     - 5.920
     - ``first-full-pass.rst``
   * - second full pass, recorded
     - 3fac225
     - GDS, whole sign-off
     - 1.724
     - 0
     - 0.073
     - 0
     - 0
     - 5.920
     - ``first-full-pass.rst``, ``signoff.csv``
   * - clean build with make signoff
     - 2d9ddb2
     - GDS, whole sign-off, own checks
     - 1.724
     - 0
     - 0.073
     - 0
     - 0
     - 5.920
     - ``clean-build.rst``
   * - third full pass, trunks routed first, recorded
     - c369068
     - GDS, whole sign-off (SIGNOFF PASS), own checks
     - 1.680
     - 0
     - 0.040
     - 0
     - 0
     - 5.920
     - ``trunk-rule.rst``, ``signoff-third-pass.txt``
   * - aging derate on the launch clock, third layout timed again
     - 7ceb5f6 (layout of c369068)
     - slack check only
     - 1.481
     - 0
     - 0.053
     - not run
     - not run
     - 5.920
     - ``aging-derate.rst``
   * - trunk and insertion trials
     - ae965c9 to 8526c4c
     - final DEF, own checks
     - not run
     - not run
     - not run
     - 0
     - not run
     - 5.920
     - ``trunk-closure.rst``
   * - fourth full pass with the ECO, recorded
     - cc049dd
     - GDS, whole sign-off (SIGNOFF PASS), own checks
     - 0.978
     - 0
     - 0.103
     - 0
     - 0
     - 5.920
     - ``signoff-fourth-pass.txt``, ``eco.rst``, ``trunk-report-excerpt.txt``, ``signoff.csv``
   * - release run, make signoff in a clean clone
     - fc4b617 (layout scripts of cc049dd)
     - GDS, whole sign-off (SIGNOFF PASS), own checks, views read back
     - 0.978
     - 0
     - 0.103
     - 0
     - 0
     - 5.920
     - ``signoff-release.txt``, ``handoff-readback.txt``, ``derate-compare.txt``
   * - CI's placement of the 1.3 RTL, a new base that no release uses
     - af6d347
     - detailed placement, floorplan check (spare reach of set registers listed), proof,
       early sign-off
     - -1.71
     - -469.7
     - not run
     - not run
     - not run
     - 5.920
     - ``ci-placement.rst``
   * - release 1.4, metal-only ECO of 1.3, sign-off with ``--record``
     - 7d7d4bb
     - GDS, whole sign-off (SIGNOFF PASS), own checks
     - 0.839
     - 0
     - 0.095
     - 0
     - 0
     - 5.920
     - ``signoff-1.4.txt``, ``metal-eco-1.4.rst``, ``reset-paths.txt``
   * - CI's placement of the 1.4 RTL, a new base that no release uses
     - 8531632
     - detailed placement, floorplan check (spare reach of set registers and the input
       stage's band listed), proof, early sign-off
     - not read
     - not read
     - not run
     - not run
     - not run
     - 5.920
     - ``ci-placement.rst``, ``placed-1.4.png``

Release 1.1 (the upset ECO on the routed 1.0 design) has its own records:
``upset-eco.rst`` (the ECO run), ``upset-bench-1.0.txt`` (the upset testbench on the
1.0 RTL, which fails), ``upset-bench-1.1.txt`` and ``upset-bench-gates-1.1.txt`` (on
the 1.1 RTL and the ECO's netlist), ``signoff-upset.txt`` (the ECO's sign-off run with ``--record``, and the release
run of both configurations in a clean clone of eb717ce), ``trunk-slews-1.1.txt`` (clock
trunk slew and spine arrivals at ss on sign-off's extraction of both releases) and
``routed-1.1.png``, drawn like ``routed.png`` from the ECO's final DEF of eb717ce. The
attempts on the clock trunk's slew in ``upset-eco.rst`` ran from the working tree of
the commit that added their settings, before it was committed, with the settings
given there; they were not run again from the commit.

``routed.png`` and ``placed.png`` are drawn from the release run's final and placed DEF
by ``scripts/layout_picture.py`` (``--def``, ``--lef`` with the technology, cell and
SRAM LEFs, ``--png``, ``--title``); ``make layout`` draws the placed picture the same
way into the build folder.

Release 1.2 (laid out anew) has these records: ``signoff-1.2.txt`` (the sign-off run
with ``--record`` on a build of 52a872d, the own checks and the trunk report's
readings during the layout), ``signoff-1.2-85cdc2e.txt`` and
``trunk-slews-1.2-85cdc2e.txt`` (the same for the third 1.2 layout, with its release
run; the figures of the two earlier 1.2 layouts, 0659477 and 661c6e6, are in the
README's Release 1.2 table), ``trunk-closure.rst`` (the trunk trials A to H, the skew
analysis of the first layout, the six layouts of the corrected balance and the trunk
closed on the first detailed route), ``trunk-slews-1.2.txt``, ``rehearsal-eco.rst`` (the metal-only
ECO rehearsal on both 1.2 layouts), ``spare-cells.rst``, ``revision-ties.txt``,
``rtl-equivalence-1.2.txt``, ``survivor-10.rst``, ``upset-bench-1.2.txt``,
``release-digests.txt`` and ``release-rebuilds.txt``. ``routed-1.2.png`` is drawn like
``routed.png`` from the final DEF of 52a872d.

Release 1.3 (the metal-only ECO of 1.2) has these records: ``signoff-1.3.txt`` (the
sign-off run with ``--record`` and the release run in a clean clone, with the own
checks), ``metal-eco-1.3.rst`` (the spares used, the sessions, the DEF and mask
comparisons), ``trunk-spacing.rst`` with ``trunk-spacing-1.2.txt`` and
``trunk-spacing-1.3.txt`` (the spacing measure, its reconciliation with the router's
count, the mend and its cause), ``trunk-slews-1.3.txt`` and ``trunk-slews-1.2-diodes.txt``
(the trunk's slew at ss on sign-off's extraction of both releases, diode nets read as
trunk nets), ``upset-bench-1.3.txt``, ``equivalence-1.3.txt`` (the proof that 1.3 with
its UPSET flag held at 0 and revision 0x12 equals 1.2 on every output, its negative
runs, and the proof of the final netlist against the RTL, which gave no answer), and
the 1.3 lines of ``release-digests.txt`` and ``release-rebuilds.txt``.
``routed-1.3.png`` is drawn like ``routed.png`` from the release run's final DEF with
``--mark`` on the spares that the ECO put to use.

``ci-placement.rst`` records the placement of ``rtl/`` that CI runs again since af6d347,
with the spare reach that stands in ``signoff/pending``, and the time of ``.ci/run`` in
a clean clone.

Release 1.4 (the metal-only ECO of 1.3) has these records: ``signoff-1.4.txt`` (the
sign-off run with ``--record`` and the release run in a clean clone, with the own
checks), ``metal-eco-1.4.rst`` (the spares used, the fixed edits, the sessions, the DEF
and mask comparisons), ``reset-paths.txt`` (the reset path check on the netlists of
1.3 and 1.4), the 1.4 section of ``ci-placement.rst`` with ``placed-1.4.png``, and the
1.4 lines of ``release-digests.txt``. ``routed-1.4.png`` is drawn like
``routed-1.3.png`` from the final DEF of 1.4 with ``--mark`` on the spares that both
ECOs put to use.
