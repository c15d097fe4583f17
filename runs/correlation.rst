=======================================
Parasitic correlation with sign-off
=======================================

Sign-off times the block on its own extraction of the final layout, with the kit's
RC rules of each corner. The flow decides its repairs and ECOs on readings of its
own, and in release 1.1 these read differently: the ECO sessions read
``clk_line_feed`` at 0.472 ns where sign-off read 0.380 ns. This record shows where
the readings part, what the flow now sets so that they agree at ss, and how the
agreement is checked.

The flow's readings
===================

===========================  ==============================  ==================================
reading                      used by                         RC in release 1.1
===========================  ==============================  ==================================
estimate from placement      placement, resize, post-tree    platform ``setRC.tcl``
                             repair                          (``set_wire_rc``)
estimate from global route   clock balance, global route     platform ``setRC.tcl``
                             repair                          (``set_layer_rc``), met4 and met5
                                                             raised in the clock balance
extraction                   ECO repair sessions, upset      kit's ``rules.openrcx.sky130A``
                             edit, hand-off views            min, nom and max rules
extraction, final report     ``6_final.spef``                platform ``rcx_patterns.rules``
===========================  ==============================  ==================================

Causes
======

We fitted sign-off's ss SPEF of the 1.1 layout (``build/signoff/fec_decoder_upset``
of the clean ``make signoff`` of eb717ce) to the routed length of each net on each
layer and its via count, and did the same for the router's extraction of the same
DEF. Four differences came out.

* **Trunk rule width.** The clock trunk is routed with a rule of twice the width and
  spacing (met4 0.6 um, met5 3.2 um). Sign-off reads these wires at the layer's
  minimum width: its resistance per length on trunk met5 is 0.024 ohm/um, the max
  rules' value at 1.6 um. The router's extraction reads the drawn width, with half
  the resistance and more capacitance. On ``clk_line_root`` (711 um of met5) that is
  0.223 pF against sign-off's 0.159 pF, and over the long met5 stretches 29 to 52%
  more. This is the "40% more capacitance on met5" of the 1.1 record.
* **Via resistance.** The technology LEF has no cut resistance, and the router's
  extraction guesses it from the cut size. Sign-off's SPEF fits 9.4, 4.8, 3.6, 3.4
  and 0.41 ohm a cut for mcon to via4, which are the kit's values (Magic technology
  file: 9.3, 4.5, 3.41, 3.41, 0.38). ``setRC.tcl`` has 0.38 and 0.006 ohm for via3
  and via4.
* **Capacitance of the two extractors.** With the same rules and the two fixes
  above, the router's extraction still reads met1 18% and met2 3% high and met4 10%
  low against sign-off, about 7% more on all signal nets.
* **Global route lengths.** The global route runs 5% longer than the detailed
  route on met1, 17% on met2, 33% on met3 and 19% on met4. It reads nets under 20 um
  about 20% high and nets over 200 um about 8% low.

Correlated settings
===================

``flow/layer_rc.tcl`` holds the estimates' RC, the kit's via resistance (also put on
the via layers, so that the extraction stops guessing) and a wrapper that runs
``extract_parasitics`` and ``estimate_parasitics`` with the trunk rule's met5 width
set to the minimum. met4 keeps its drawn width, because at minimum width short met4
jogs of the 1.0 trunk no longer meet and the extraction refused
``clk_line_rib_2_north_3``. ``make rc-rules`` writes the kit's min, nom and max rules
with capacitance scaled by ``RC_RULES_SCALE`` (met1 0.80, met2 0.96, met4 1.10) into
``build/rc``.

=====  =================  =================  ================================
layer  R (kohm/um)        C (pF/um)          stock ``setRC.tcl`` R, C
=====  =================  =================  ================================
li1    9.098e-02          1.499e-04          7.176e-02, 1.499e-04
met1   1.665e-03          2.00e-04           8.929e-04, 1.724e-04
met2   1.665e-03          1.47e-04           8.929e-04, 1.362e-04
met3   2.322e-04          1.56e-04           1.567e-04, 2.150e-04
met4   2.322e-04          1.54e-04           1.567e-04, 1.481e-04
met5   2.416e-05          2.40e-04           1.781e-05, 1.541e-04
=====  =================  =================  ================================

Resistance is the max rules' at minimum width. Capacitance is per length of global
route: sign-off's fit per routed length, scaled by routed over global route length
and raised 6% for the long nets. met5 is priced for the trunk, which holds nearly all
of it. Placement estimates use ``set_wire_rc``: signal 2.28e-03 kohm/um and 1.85e-04
pF/um, clock 0.76e-03 and 2.04e-04 (the trunk nets' averages over routed length,
vias included).

The check
=========

``make correlation LAYOUT=DEF SIGNOFF_SPEF=SPEF`` reads one routed layout four times
at ss with the functional constraints and the grade's derates (aging on): on
sign-off's SPEF, on the flow's extraction, and on its estimates from a fresh global
route and from the placement, each in a session of its own. It takes the worst slew
at the loads of each of the 400 trunk nets and the 100 worst setup paths of sign-off's
reading (one per endpoint), times the same paths on the other readings and compares
the path delay from startpoint to endpoint. ``scripts/correlation_table.py`` writes
the table and judges:

* the extraction, which reads the same wires as sign-off, must hold every trunk net
  within 10% or 0.04 ns (a tenth of the 0.40 ns trunk target) and every path delay
  within 10%, and the path delays within 5% on average;
* the estimate from the global route must hold every path delay within 10%, and the
  trunk nets at or above 0.20 ns and the path delays within 5% on average;
* a reading that is missing, a session that failed or a path not found fails.

The placement estimate is shown, not judged. A run takes about 17 s with 4 threads.

Results
=======

All figures come from ``make correlation`` on the two sign-off run folders of the
clean ``make signoff`` of eb717ce, with the scripts of 2b72e40
(``runs/correlation-tables.txt`` holds the full tables). "Before" is the flow as it
stood (``LAYER_RC=$FLOW_HOME/platforms/sky130hd/setRC.tcl`` and the kit's max rules,
the setting of the ECO sessions), "after" the defaults.

Trunk stretches on the 1.1 layout, worst slew at ss in ns (ratio to sign-off's):

=========================  ========  ==============  ==============  ==============  ==============
net                        sign-off  extraction      extraction      estimate        estimate
                                     before          after           before          after
=========================  ========  ==============  ==============  ==============  ==============
clk_line_feed              0.380     0.448 (1.18)    0.389 (1.02)    0.344 (0.91)    0.394 (1.03)
clk_line_rib_1_south_8     0.344     0.386 (1.12)    0.373 (1.08)    0.334 (0.97)    0.359 (1.04)
clk_line_root              0.317     0.408 (1.29)    0.327 (1.03)    0.320 (1.01)    0.388 (1.23)
clk_line_spine_1           0.306     0.366 (1.20)    0.309 (1.01)    0.276 (0.90)    0.315 (1.03)
clk_line_spine_4           0.301     0.412 (1.37)    0.330 (1.10)    0.311 (1.03)    0.390 (1.30)
clk_line_tap_1_south_14    0.264     0.285 (1.08)    0.268 (1.01)    0.214 (0.81)    0.224 (0.85)
clk_line_spine_2           0.244     0.258 (1.06)    0.240 (0.98)    0.208 (0.85)    0.210 (0.86)
clk_line_spine_0_far_2     0.211     0.248 (1.17)    0.212 (1.00)    0.214 (1.01)    0.247 (1.17)
clk_line_spine_3           0.208     0.273 (1.32)    0.220 (1.06)    0.204 (0.98)    0.249 (1.20)
=========================  ========  ==============  ==============  ==============  ==============

Summary, 1.1 layout (sign-off's worst slack of the 100 paths 0.508 ns):

==============================  ==============  ==============  ==============  ==============
figure                          extraction      extraction      estimate        estimate
                                before          after           before          after
==============================  ==============  ==============  ==============  ==============
trunk nets outside the bound    10              0               4               8
mean slew ratio, nets >= 0.2    1.133           1.003           0.908           1.004
path delay ratio, mean          1.020           1.000           1.017           1.003
path delay ratio, range         0.993 - 1.035   0.990 - 1.011   0.945 - 1.055   0.942 - 1.028
paths outside 10%               0               0               0               0
slack change, mean (ns)         -0.227          -0.013          -0.155          -0.132
slack change, range (ns)        -0.421, +0.009  -0.103, +0.109  -0.406, +0.493  -0.274, +0.455
worst slack of the paths (ns)   0.169           0.618           0.102           0.455
verdict                         FAIL            PASS            FAIL            PASS
==============================  ==============  ==============  ==============  ==============

The 1.0 layout (``build/signoff/fec_decoder``, worst slack 0.978 ns) was not used for
the fit. Its extraction passes after (0 trunk nets outside, was 18; path delays 0.941
to 1.013, slack change -0.085 to +0.162 ns). Its estimate fails after as before on one
path: ``scan_out[12]`` from a read-data register of engine 0, 2.05 ns on sign-off's
reading and 2.39 ns on the global route's (2.34 ns before), a long output wire that the
global route takes another way. So ``make correlation`` on 1.0 exits 1.

With the platform's stock RC, ``make correlation`` exits 1 on both layouts (the
check's failing run on a bad input). With a missing SPEF
(``SIGNOFF_SPEF=.../no_such.spef``) every session fails and the table reports the
missing reading and exits 1.

The final report's extraction with the platform's pattern rules (same stock RC) also
passes the extraction bound on 1.1, with slack changes of -0.066 to +0.061 ns. It
reads 0.5 to 0.6 of sign-off's wire resistance and still times close, because these
nets are driver-limited. Its rules have one corner only, so the repair sessions
cannot use them at tt and ff.

What still disagrees
====================

* The global-route estimate prices each net by its layers, while sign-off's
  capacitance per length on the trunk nets ranges from 0.12 (met4 ribs with few
  neighbours) to 0.28 fF/um (taps with many vias and pins). The long met5 stretches
  read high (``clk_line_spine_4`` +0.089 ns, ``clk_line_root`` +0.071 ns) and the
  met4-heavy taps low (``clk_line_tap_1_south_14`` -0.040 ns). Trunk decisions taken
  on the estimate (the clock balance) should be checked on the extraction.
* The worst path of each layout reads 0.11 ns (1.1) and 0.16 ns (1.0) more slack on
  the correlated extraction than on sign-off's, most of it a later capture clock
  (+0.087 and +0.093 ns). The leaf clock nets read 5% more capacitance and the
  trunk's met4, kept at its drawn width, 11% more with half the resistance. A setup
  margin of at least 0.15 ns in the repair sessions covers this (the ECO's is 0.10).
* On the extraction 47 trunk nets are off by more than 10%, none by more than
  0.028 ns, so they pass on the 0.04 ns floor. The largest are
  ``clk_line_rib_0_north_1`` (+0.028 ns, 11%) and short taps and delay-cell nets
  (``clk_line_tap_3_south_5`` -0.025 ns, 17%).
* The router's extraction keeps less coupling and more ground capacitance than
  sign-off (trunk coupling 0.46 of sign-off's). Timing counts both as ground, so
  the readings agree, but a crosstalk analysis would not.
* The placement estimate reads ``clk_line_spine_4`` at 1.45 times sign-off's slew
  and 13 trunk nets outside the bound (8 before); path delays are 0.924 to 1.085.

Not checked
===========

* Only ss was correlated by timing. At ff and tt the scaled rules give signal
  capacitance 0.973 and 0.980 of sign-off's and trunk capacitance 0.974 and 0.992
  (totals of the 1.1 SPEFs); hold was not compared.
* The values were fitted on the 1.1 layout and checked on it and on 1.0, which shares
  most of its wiring. The 1.2 layout must be run again (``make correlation`` after
  its sign-off run).
* Repairs re-estimate the nets they change inside their own commands, outside the
  wrapper, so a trunk net changed by a repair is priced at its drawn met5 width until
  the next estimate.
* Sign-off's reading of the trunk's met5 at minimum width is taken as given. The
  drawn width carries more capacitance: the router's drawn-width reading put the
  long stretches 18 to 37% above sign-off's (``clk_line_feed`` 0.448 ns), and silicon
  may lie nearer that.
* The flow itself was not run with these settings.

On the 1.2 layout
=================

``make correlation`` on the final DEF of 661c6e6, against the SPEF that the open
extractor of sign-off writes for it (``runs/correlation-1.2.txt``; sign-off's own
SPEF of that run was no longer in its folder, and on the first 1.2 layout the two
gave every clock branch within 1 ps). The flow's extraction keeps every trunk net
within 10% or 0.04 ns of sign-off's slew (worst ``clk_line_spine_4``, 0.038 ns
over the bound) and the 100 worst setup paths within 5% (mean ratio 0.994). The
global route's estimate keeps the paths within 1.07 (mean 1.015) but leaves 21 trunk
nets outside on slew: rib, balance and clock-gate nets that it reads up to 35% fast,
and ``clk_line_feed`` and ``clk_line_spine_4`` that it reads 31 and 44% slow. The trunk's sizes are decided on the estimate; its
error at the branches is why the clock balance now takes corrections from the extraction
(``runs/trunk-closure.rst``, Skew closed on sign-off's extraction). Figures of the
first 1.2 layout were not taken.


On the released 1.2 layout (52a872d), against sign-off's own SPEF of its run with
``--record`` (``runs/correlation-1.2-52a872d.txt``), the flow's extraction leaves one
trunk net outside the bound, so the target fails: ``clk_line_spine_4`` reads 0.318 ns
against sign-off's 0.274 ns (1.16, 0.043 ns over the bound), on the slow side. Every
other trunk net is within the bound (mean ratio 1.024 for nets of 0.20 ns and more),
and the 100 worst setup paths are within 0.966 to 1.014 (mean 0.996). The global
route's estimate leaves 26 trunk nets outside, 7.5% fast on average, with paths
within 0.934 to 1.079. The miss was not mended: spine 4 is the longest stretch
(1,314 um of met5), where the flow prices the met5 wire above sign-off's reading.
