Jararaca-BTB releases
=====================

Release 1.0
-----------

Release 1.0 is the layout of commit 8bbfda9, built from the RTL frozen at commit
6e3fb34. The README gives its targets and results, the integration guide how the
top uses it.

Views
~~~~~

The small views are committed under ``views/`` and written by ``make
handoff-views``. Sign-off's ``rebuilt`` check compares a rebuild with them. The
large views stay build products of ``make handoff``, and ``views/MANIFEST`` names
them with their md5 sums and the md5 of the final DEF that they come from.

================================== ==================================
View                               md5
================================== ==================================
``views/lef/btb.lef``              9fdbb86d1de47cb485a969699342d501
``views/lib/btb_func_SS.lib``      9c801c812e36a4ae31ee7c80bab5593c
``views/lib/btb_func_TT.lib``      5eedb8433ce81b625dc814e45610a88b
``views/lib/btb_func_FF.lib``      994c52566d05231fbe6d531f8c684ce1
``views/lib/btb_shift_SS.lib``     5fdf762d43105f2b6b32b7cbe1478021
``views/lib/btb_shift_TT.lib``     93cb3eae3c552ea7a7d5799761cef0ca
``views/lib/btb_shift_FF.lib``     b0bf1da9d51629e4c479dfbfe26eb6bc
``views/sdc/btb_func.sdc``         c535cb51b8a958b629a0b46958384b0e
``views/sdc/btb_shift.sdc``        6b955f8987e3172b94732d2d0152d489
``views/sdc/btb_common.sdc``       2873f91b452ae3f848a25c1c4f6ff1af
``views/sdc/btb_scan.sdc``         190400df9da2a8a824ccaf15c77710f7
``final/btb.def`` (build)          2c6008c702cebe428e164222960c28b5
``gds/btb.gds`` (build)            eb979cb7b433b0567e78b2013692e7db
``netlist/btb.v`` (build)          4bf34936e0ddba3a2a293d6eabd67dda
``netlist/btb.pg.v`` (build)       c6cfd55412905938d42727795bacf05d
``spef/btb.spef`` (build)          39d34145051012c313352edd0d0816f4
================================== ==================================

The GDS merge writes its date into the file, so a rebuilt GDS has another md5
than the one above while its content is the same. Sign-off's ``drc`` check holds
the GDS to the database wire by wire.

What was run
~~~~~~~~~~~~

On the layout of commit 8bbfda9, in the working tree:

- ``signoff run signoff/btb.toml --record``: SIGNOFF PASS, 30 checks passed,
  recorded at commit c4e299e.
- ``make clock-report``, ``make hold-report``, ``make scan-shift``, ``make
  vt-share``, ``make check-floorplan-final``, ``make check-eco`` and ``make
  handoff-checks``: all pass.

From clean clones of the release commit, the runs in `Release runs`_ below.

What was not run
~~~~~~~~~~~~~~~~

- Sign-off's DRC deck ran on 116 of the die's 580 windows, drawn by its seed. The
  other windows were not checked by the deck.
- ASAP7 has no LVS deck. LVS traced every pin through the GDS's metal and vias, and
  no device was extracted. The memories are black boxes taken as their LEF pins.
- No flat timing with a top. The block's views were checked against its own timing.
- Timing and power of the memories come from typical-only views, derated by 10%.
- The power figure is a simulated workload without cell delays, so glitch power is
  left out.

Known weaknesses
~~~~~~~~~~~~~~~~

The README lists them under Open and known weaknesses, and the integration guide
gives those that reach integration (memory views, IR fed at the block's pins, DRC
sample, limits of the views).

Release runs
~~~~~~~~~~~~

The release was checked from clean clones of commit cb31274, with an empty
``build/``. Later commits change only documents.

======================================================= ==============================================
Run                                                     Result
======================================================= ==============================================
``make signoff``                                        SIGNOFF PASS, 30 passed (lock not applicable,
                                                        as that clone had no locked copy beside it),
                                                        and all ten own checks pass; 47 minutes
``signoff run signoff/btb.toml --release``, same build  SIGNOFF PASS, 31 passed, faults 9 of 9 and
                                                        record 19 of 19 within 2% of
                                                        ``runs/signoff.csv``; 37 minutes
``.ci/run`` with an empty ``HOME``                      9 passed, 0 failed; 24 minutes
======================================================= ==============================================

The rebuilt final DEF had the md5 of the manifest, and its sign-off figures
equalled those of the recorded run. Sign-off refuses ``--record`` with
``--release``, so ``runs/signoff.csv`` holds the figures of the whole run on the
same layout at commit c4e299e, which the release run's ``record`` check matched.

Release 1.1
-----------

Release 1.1 is release 1.0 with the ring register ``DISABLE`` added as a
functional ECO: the patches and the edit script in ``eco/`` on the routed 1.0
database, built by ``make eco1`` into the layout of commit 9511dc2. Its ports,
pins, outline, placement of every 1.0 cell and clock tree are those of 1.0, so
the abstract and the constraints are unchanged, and the timing views differ
from 1.0's only in the block's area and in a few table values, by hundredths of
a picosecond in the lines compared. The 1.0 views under ``views/`` stay as they were;
the 1.1 views are committed under ``views/eco1/`` and written by ``make
eco1-handoff-views``, and ``views/eco1/MANIFEST`` gives the md5 sums of the 1.1
build products as ``views/MANIFEST`` does for 1.0.

===================================== ==================================
View                                  md5
===================================== ==================================
``views/eco1/lef/btb.lef``            9fdbb86d1de47cb485a969699342d501
``views/eco1/lib/btb_func_SS.lib``    bf010cbc6bb49a3b3bd1c6889212157b
``views/eco1/lib/btb_func_TT.lib``    0ec3bfb905a89e9358a1148daf13f2ee
``views/eco1/lib/btb_func_FF.lib``    0ccf495d00baaa2323652cd71c5c09f0
``views/eco1/lib/btb_shift_SS.lib``   8bd922d2e6bce879eb0f8e9e7bdedfcf
``views/eco1/lib/btb_shift_TT.lib``   78caf697e09dff16538e95a475a7fa3a
``views/eco1/lib/btb_shift_FF.lib``   b7e00526bcaa81a53f939162c29d1bdb
``views/eco1/sdc/btb_func.sdc``       c535cb51b8a958b629a0b46958384b0e
``views/eco1/sdc/btb_shift.sdc``      6b955f8987e3172b94732d2d0152d489
``views/eco1/sdc/btb_common.sdc``     2873f91b452ae3f848a25c1c4f6ff1af
``views/eco1/sdc/btb_scan.sdc``       190400df9da2a8a824ccaf15c77710f7
``final/btb.def`` (build)             f5f7b6713c0f402e35849b7db06af0c5
``gds/btb.gds`` (build)               ce11a172ab3d76da11d571e82c69c6ef
``netlist/btb.v`` (build)             4555ec4b5e1c985a37ec3c27ee80b4ea
``netlist/btb.pg.v`` (build)          7fe3f8e64ca2424d236c23b0f8c77079
``spef/btb.spef`` (build)             3b267957871366b0c31bf7ef439d5879
===================================== ==================================

What was run on the ECO layout, in the working tree:

- ``signoff run signoff/btb_eco1.toml --record``: SIGNOFF PASS, 31 checks
  passed, recorded at commit c5c07f6. Its ``frozen`` check held the layout to the
  1.0 final DEF and its ``goals`` check the ECO's targets.
- ``make eco1-scan-shift``, ``eco1-xprop``, ``eco1-clock-report``,
  ``eco1-vt-share``, ``eco1-check-floorplan-final``, ``eco1-check-eco`` and
  ``eco1-bench-configs``: all pass.

What was not run for 1.1 beyond the limits listed for 1.0: no gate-level run
with delays, and no check of the hand edits other than the equivalence proofs
and the bench on the final netlist.

Release runs of 1.1
~~~~~~~~~~~~~~~~~~~

The release was checked from clean clones of commit 5ca41fe, each with an
empty ``build/``, and the landing test from a clean clone of commit 22a2398,
which changed only ``.ci/run``. Later commits change documents and the
hand-off SPEF check. The runs
shared the machine, so their times are longer than alone.

======================================================= ==============================================
Run                                                     Result
======================================================= ==============================================
``make signoff``                                        SIGNOFF PASS for ``btb`` (31 passed) and for
                                                        ``btb_eco1`` (32 passed, fault caught, record
                                                        19 of 19); 17 of the 18 own checks passed on
                                                        both layouts in 121 minutes. The SPEF check of
                                                        ``eco1-handoff-checks`` failed (see below)
``--release`` run of ``signoff/btb_eco1.toml``          SIGNOFF PASS, 32 passed (antenna and levels
                                                        not applicable), fault caught, record 19 of 19
                                                        within 2% of ``runs/signoff.csv``; 58 minutes
                                                        with the build (``make final eco1
                                                        eco1-handoff``)
``.ci/run`` with an empty ``HOME``                      10 passed, 0 failed; 30 minutes
======================================================= ==============================================

Both clones rebuilt the 1.0 final DEF to 2c6008c702cebe428e164222960c28b5, the
md5 of ``views/MANIFEST``, and the ECO's final DEF to
f5f7b6713c0f402e35849b7db06af0c5, that of ``views/eco1/MANIFEST``.

The failed own check was the hand-off SPEF check of 1.1. It took every DEF that
sign-off's run had read as the run's layout, and an ECO's run also reads the 1.0
DEF as the start of its frozen check. Commit 4459913 makes the check take the
layout that the run's configuration names. In the same clone, brought to that
commit with its build kept, ``make eco1-handoff-checks`` and ``make
handoff-check-spef`` then passed, and the check failed when given the 1.0 DEF
against the ECO's run. ``make signoff`` was not run again from a clean clone
after the fix.

Release 1.2
-----------

Release 1.2 is the 1.0 GHz speed grade for the server part: release 1.1's
routed layout after the timing ECO of ``grade/timing_eco.tcl``, built by ``make
1ghz`` into the layout of commit 189d471. Its ports, pins, outline, supplies,
placement, clock tree and logic are 1.1's (sign-off's frozen check, 0 changes
each); 144 cells changed to faster threshold-voltage flavours of the same
footprint. Its constraints are ``constraints/1ghz`` (``clk`` at 1.000 ns), and its
views are committed under ``views/1ghz/``, written by ``make 1ghz-handoff-views``,
with ``views/1ghz/MANIFEST`` for the build products.

===================================== ==================================
View                                  md5
===================================== ==================================
``views/1ghz/lef/btb.lef``            9fdbb86d1de47cb485a969699342d501
``views/1ghz/lib/btb_func_SS.lib``    e3e571c881c78bdf223500769bce0219
``views/1ghz/lib/btb_func_TT.lib``    46e1eb8eb6421da62c6203a41db7f430
``views/1ghz/lib/btb_func_FF.lib``    0ed2948f9a80866722adafe9f0305347
``views/1ghz/lib/btb_shift_SS.lib``   85080b1569a4f9419afdd5eb71304921
``views/1ghz/lib/btb_shift_TT.lib``   9e43e83ea969475b5f25d70b83139a2e
``views/1ghz/lib/btb_shift_FF.lib``   bab0dd9274596f3243d9f03783146cfd
``views/1ghz/sdc/btb_func.sdc``       65611a9a3bbb3a06f7b4f2201721882a
``views/1ghz/sdc/btb_shift.sdc``      8ace6b11c62b0b8865dcdd42882eee1c
``views/1ghz/sdc/btb_common.sdc``     8b038eed7b588b99aedb88a15d3041ed
``views/1ghz/sdc/btb_scan.sdc``       518d3593f1a87bbc03440c3da23a6acb
``final/btb.def`` (build)             4df42c1f4767175587297026ec337c7f
``gds/btb.gds`` (build)               b2c75bfc341ee6b319e778d704fe9be0
``netlist/btb.v`` (build)             fa2985f71038bebdbb7a71adef8f1ae0
``netlist/btb.pg.v`` (build)          f9638f961a8943284ae2c699f13e2a96
``spef/btb.spef`` (build)             2f002fae49979b5af2f3fd2d6c19b883
===================================== ==================================

Release 1.2 is not signed off. ``signoff run signoff/btb_1ghz.toml --record``
on the layout of commit 189d471 gave SIGNOFF OPEN: 27 checks passed, with every
timing, layout, deck and logic check, frozen, goals, rebuilt and the fault
``grade_slvt_swap``; open are the locked bench's ``saturate`` run at 1.0 ns (bench
and gatesim) and coverage and mutants, which that run prevents. The cause is a
counter of release 1.1's function, which the grade keeps, not the timing: the
testbench document (section Release 1.2) and the run record of the speed grade
give it, and ``signoff/pending`` lists the four items. A ``--release`` run fails
on them by rule.

What was run on the grade's layout, in the working tree:

- ``signoff run signoff/btb_1ghz.toml --record``: SIGNOFF OPEN as above; setup
  +56.6 ps at SS, hold +12.9 ps at FF in both modes, power 78.68 mW, IR 0.64%.
- ``signoff run signoff/btb_eco1.toml --only timing -D layout=build/1ghz``: the
  1.2 layout with release 1.1's 900 MHz constraints, every timing check passed
  (setup +167.7 ps at SS, hold +12.9 ps at FF).
- ``make 1ghz-scan-shift``, ``1ghz-xprop``, ``1ghz-clock-report``,
  ``1ghz-vt-share``, ``1ghz-check-floorplan-final``, ``1ghz-check-eco`` and
  ``1ghz-handoff-checks``: all pass.

What was not run beyond the limits listed for 1.0 and 1.1: coverage and
mutants at 1.0 ns, and the ring crossings at more than one phase at 1.0 ns.

Release runs of 1.2
~~~~~~~~~~~~~~~~~~~

From clean clones of commit 97bcf91, each with an empty ``build/``; later
commits change documents and the timing printout of ``make signoff``. The runs
shared the machine, so their times are longer than alone. ``make signoff``
built the three layouts and their views in 9 minutes, then ran the sign-off of
``btb`` in 28 minutes, ``btb_eco1`` in 45 (beside the ``--release`` run) and
``btb_1ghz`` in 30, and the own checks in 31, of which the bench at three sizes
took most. Its summary counts the OPEN verdict of ``btb_1ghz`` as its one
failure, since only SIGNOFF PASS is signed off.

======================================================= ==============================================
Run                                                     Result
======================================================= ==============================================
``make signoff``                                        SIGNOFF PASS for ``btb`` (31 passed) and for
                                                        ``btb_eco1`` (32 passed); SIGNOFF OPEN for
                                                        ``btb_1ghz`` (28 passed, record 19 of 19; open
                                                        the four pending items); all 23 own checks
                                                        passed on the three layouts; 140 minutes
``--release`` run of ``signoff/btb_1ghz.toml``          SIGNOFF FAIL: 28 passed (rebuilt, frozen,
                                                        goals, the fault, record 19 of 19), failed
                                                        bench, coverage, mutants and gatesim, the
                                                        four open items, which a release run fails by
                                                        rule; 33 minutes with ``make 1ghz
                                                        1ghz-handoff``
``.ci/run`` with an empty ``HOME``                      14 passed, 0 failed (the 1.2 source sign-off
                                                        OPEN); 11 minutes
======================================================= ==============================================

The clone of ``make signoff`` rebuilt the three final DEFs to the md5 sums of
their manifests: 2c6008c702cebe428e164222960c28b5 (1.0),
f5f7b6713c0f402e35849b7db06af0c5 (1.1) and 4df42c1f4767175587297026ec337c7f
(1.2).
