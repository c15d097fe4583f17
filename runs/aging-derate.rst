Aging derate on the launch clock
================================

The grade script put the 7% end-of-life aging derate on late data cell delays only
(``set_timing_derate -late -data``), so at ss_100C_1v60 the launch clock of every setup
check was derated by the 5% OCV alone, where the long-life grade asks for
1.05 x 1.07 = 1.1235 on every late cell delay. Every setup slack at ss was therefore
overstated by 7% of the launch clock's cell delay beyond the point it shares with
the capture clock. The reason given at the time, that an aged late clock also ages
the capture clock of the hold check, does not allow a kinder setup check.

The derates now put the aging on every late cell delay at ss, clock cells included
(commit 7ceb5f6). Hold at ss becomes more pessimistic, since its capture clock is the
aged late clock; its launch runs on early delays, which are never aged, and hold at
tt and ff stays exactly unaged. The SRAMs keep their own 10% and aged 1.177.

We timed the third whole run's layout (commit c369068, frozen copy) with both
derates, through the sign-off command's slack check, so that only the constraint
differs (``build/signoff/full3`` before, ``--only slack`` after):

=========================  ============  ===========
worst slack (ns)           data aged     all late
                           only          cells aged
=========================  ============  ===========
setup, func, ss_100C_1v60  1.680         1.481
hold, func, ss_100C_1v60   0.351         0.230
setup, func, tt_025C_1v80  3.001         3.001
hold, func, tt_025C_1v80   0.120         0.120
setup, func, ff_n40C_1v95  3.396         3.396
hold, func, ff_n40C_1v95   0.053         0.053
setup, shift, ss           12.031        11.824
hold, shift, ss            0.351         0.230
hold, shift, ff            0.040         0.040
=========================  ============  ===========

The aged launch clock costs 0.20 ns of setup at ss and 0.12 ns of hold there; tt and
ff are unchanged, as they must be. All slacks stay positive. The layout of the
fourth whole run was closed with the new derate from the start; its figures are in
``signoff-fourth-pass.txt``.
