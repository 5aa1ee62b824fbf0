Jararaca-BTB releases
=====================

No release is signed off. Counted over every sink of ``clk``, the 17 memory
clock pins included, the skew misses the statement of work's 80 ps in every
release: 110.7 ps at SS and 86.5 ps at TT in 1.0, and 111.1 or 111.0 ps and
86.8 ps in 1.1 to 1.5. The memories' clock pins lead the register mean by 32 to
72 ps at SS by design (implementation plan, Clock tree). Each level's own clock
report passes only on its row of ``signoff/pending``, under the name of its
make target (``clock-report``, ``eco1-clock-report`` and so on). The verdicts
below are those of the sign-off command's own runs: SIGNOFF PASS for every
release but 1.2, whose run stays SIGNOFF OPEN. A clock report that is said
below to pass was judged over the registers alone, as the report did before
release 1.5.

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

Release 1.3
-----------

Release 1.3 serves both parts. It is release 1.2's routed layout with a
functional ECO: the stall event of ``LOOKUP_STALLS`` is gated by the ring
clear's request and the running clear, so that no stall is counted from a
clear's first cycle at the ports until it ends (interface specification,
sections Bank sharing and Clear). ``make eco2`` applies ``eco2/rtl.patch``
after release 1.1's patch to a copy and runs ``eco2/edit.tcl`` on a copy of the
routed 1.2 database, which builds the layout of commit 29932d3: one ``AND3x1``
added in a free site, four nets routed again, no other cell added, removed,
resized or moved. Its ports, pins, outline, placement of every 1.2 cell and
clock tree are 1.2's (sign-off's frozen check). Its sign-off run clocks it at
1.0 GHz with the constraints of ``constraints/1ghz``, and it is timed at
900 MHz with release 1.1's. Its views are committed under ``views/eco2/``, written by
``make eco2-handoff-views``, with ``views/eco2/MANIFEST`` for the build
products. The abstract and the constraints are 1.2's.

===================================== ==================================
View                                  md5
===================================== ==================================
``views/eco2/lef/btb.lef``            9fdbb86d1de47cb485a969699342d501
``views/eco2/lib/btb_func_SS.lib``    cbea2caeafb430989bb708d72327b29c
``views/eco2/lib/btb_func_TT.lib``    574bae8a0a796d163bbbbeca6243b90c
``views/eco2/lib/btb_func_FF.lib``    09e8b845e277d1c1c261f3f6fa43ce1a
``views/eco2/lib/btb_shift_SS.lib``   b2ce68abd8e028ea8451fea676dace18
``views/eco2/lib/btb_shift_TT.lib``   34946179fadbcb55d77ec3bd0f399dc9
``views/eco2/lib/btb_shift_FF.lib``   904950ea4076e0aedc1531664c593e09
``views/eco2/sdc/btb_func.sdc``       65611a9a3bbb3a06f7b4f2201721882a
``views/eco2/sdc/btb_shift.sdc``      8ace6b11c62b0b8865dcdd42882eee1c
``views/eco2/sdc/btb_common.sdc``     8b038eed7b588b99aedb88a15d3041ed
``views/eco2/sdc/btb_scan.sdc``       518d3593f1a87bbc03440c3da23a6acb
``final/btb.def`` (build)             4020f3826414846221db36bb1dddec20
``gds/btb.gds`` (build)               2e5341097ee9fe32d0eaaceb2501be09
``netlist/btb.v`` (build)             4a4191d6c818439d11ee87df751ca3c5
``netlist/btb.pg.v`` (build)          e65794618cc93cf095e960291988649a
``spef/btb.spef`` (build)             80ce1a4436bde98d7bda46cf2c4a7062
===================================== ==================================

GDS layers
~~~~~~~~~~

``make eco2-changes`` compares the 1.2 and 1.3 GDS files layer by layer, by
the XOR of each merged layer. The geometry differs in the layers of the new
cell and its wiring: GCut, Active, LIG, LISD, V0 and SDT (the cell and the
fillers placed around it), M1 to M7 and V1 to V6. Well, fin, gate, select and
boundary layers have other shape counts from the fillers but the same
geometry, and V7, M8, M9 and the threshold-voltage layers (LVT, SLVT) are the
same. A mask set for 1.3 therefore needs new base and middle-of-line masks
for these layers, since the block has no spare cells.

What was run
~~~~~~~~~~~~

On the layout of commit 29932d3, in the working tree:

- ``signoff run signoff/btb_eco2.toml --record``: SIGNOFF PASS, 31 checks
  passed (antenna, levels and record not applicable), rows recorded at commit
  4186761. Its frozen check held the layout to the 1.2 final DEF, its goals
  the ECO's bounds, and its faults check caught both planted events. The
  committed configuration takes the design description through a variable
  whose default is the file that the run read.
- ``make eco2-timing-900`` (``signoff run signoff/btb_eco1.toml --only timing
  -D layout=build/eco2``): every timing check of release 1.1's 900 MHz
  constraints passed, setup +167.7 ps at SS and hold +12.9 ps at FF.
- ``make eco2-bench-900`` (sign-off's bench and gatesim with the design
  description at 1.111 ns): bench 16 of 16 and gatesim
  24 of 24.
- ``make eco2-clear-bench``: the three clear-stall runs pass at 1.111 ns and
  1.0 ns in the white-box and port builds; with
  ``CLEAR_BENCH_DESIGN=grade/design.json`` the ``clear_stall`` runs fail on
  release 1.2's RTL at both periods.
- ``make eco2-scan-shift``, ``eco2-clock-report``, ``eco2-vt-share``,
  ``eco2-check-floorplan-final``, ``eco2-check-eco``, ``eco2-handoff-checks``,
  ``eco2-xprop`` and ``eco2-bench-configs``: all pass.

What was not run beyond the limits listed for the earlier releases: power at
900 MHz at the release commit (measured later with ``make eco2-power-900``,
sign-off's power and ir checks of 1.1's configuration on the 1.3 layout:
70.894 mW against 1.1's 70.893 mW, drop 0.573%), the ``ring`` run with a ring
clock of 10.05 ns in sign-off (it fails in Verilator, sign-off's simulator, and
passes in the project's), and a gate-level run with delays.

After the release commit, the cause of that failure was found in Verilator
5.046: where a process woken by a delay then waits on ``clk``, no process that
waits on ``clk`` sees that edge (testbench document, The bench in two
simulators). Sign-off's runs of ``reclaim`` and ``reset_transfer`` at 1.111 ns,
and of 1.3's 10.05 ns runs at 1.0 ns, pass with 1 to 12 edges of ``clk``
missing. ``make bench-sim`` runs every bench run of 1.0, 1.1 and 1.3, and the
``ring`` run at 10.05 ns, in the project's simulator, which misses none: 112 of
112 pass (commit c31f65c, run record Simulator edges). No verdict changes.


Figures of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

These were the README's figures while 1.3 was the current release. They are
from the whole sign-off run ``signoff run signoff/btb_eco2.toml --record``
(recorded at commit 4186761) and from the own checks on the layout of commit
29932d3, unless a row names another run. Figures that involve the memories rest
on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - 1.0 GHz (server part)
     - 900 MHz (release 1.1's constraints)
     - Source
   * - Core clock, setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty
     - 1.000 ns; 1.111 ns
     - +56.7 ps (func), +662.1 ps (shift)
     - +167.7 ps
     - sign-off ``slack``; ``make eco2-timing-900``
   * - Setup at TT and FF (func)
     - as above
     - +133.9 ps, +173.7 ps
     -  
     - sign-off ``slack``
   * - Hold at FF, 10 ps uncertainty, both modes
     - 0 ns
     - +12.9 ps
     - +12.9 ps
     - sign-off ``slack``; ``make eco2-timing-900``
   * - Insertion delay of ``clk``
     - 350 ps
     - 310.7 ps (SS), 244.1 (TT), 210.2 (FF)
     - the same tree
     - ``make eco2-clock-report``
   * - Clock skew of ``clk``, held words included
     - 80 ps
     - 65.7 ps (SS); sign-off 64.1 ps
     - the same tree
     - own clock report, sign-off ``clocks``
   * - Port registers from the mean clock arrival
     - 45 ps (plan), 55 ps (sign-off)
     - 24.5 ps (own, SS); sign-off 25.8 ps
     - the same tree
     - own clock report, sign-off ``clocks``
   * - Port budgets: fetch in 500 ps, prediction out 555 ps, update 610 ps, ring 4 ns
     - as stated
     - met
     - met
     - sign-off ``sdc``, ``slack``
   * - Crossings and resets bounded
     - one core period
     - 1.0 ns
     - 1.111 ns
     - sign-off ``exceptions``
   * - SLVT share of cells
     - 32%
     - 1.63% (685 of 42,129)
     -  
     - ``make eco2-vt-share``
   * - Outline, pins, placement, clock tree
     - 1.5:1 at 54%, die 55,931.2 um2; pin sides as specified
     - release 1.2's, unchanged
     -  
     - sign-off ``frozen``, ``make eco2-check-floorplan-final``
   * - Signal layers
     - M1 to M7, M8 and M9 power
     - met
     -  
     - sign-off ``routing``
   * - Static IR drop per rail
     - 3%
     - 0.64% (4.46 mV), fed at the block's M9 pins
     - 0.57% (4.01 mV)
     - sign-off ``ir``; ``make eco2-power-900``
   * - Power
     - none
     - 78.7 mW with every 256x128 macro charged 4.44 mW
     - 70.9 mW with each charged 4 mW (workload at 1.112 ns)
     - sign-off ``power``; ``make eco2-power-900``
   * - Lookup latency, capacity, throughput
     - 5 cycles, 16,384, 1 a cycle
     - 5, 16,384, 1,000 per 1,000 cycles
     - the same at 1.111 ns
     - testbench figures
   * - Bench: released runs, clear-stall runs
     - every run passes
     - 12 of 12 on RTL and both netlists; 3 of 3
     - 12 of 12 on RTL and both netlists; 3 of 3
     - sign-off ``bench``, ``gatesim``; ``make eco2-bench-900``, ``eco2-clear-bench``
   * - Mutants, coverage
     - sign-off bars
     - 28 of 30 and 20 of 20 caught (the two survivors of every release); 100% of lines and branches
     -  
     - sign-off ``mutants``, ``coverage``
   * - ECO goals
     - cells added 1, removed, resized and moved 0, nets rerouted at most 4
     - 1, 0, 0, 0, 4
     -  
     - sign-off ``goals``
   * - Scan
     - full scan, 16 chains
     - 8,635 flip-flops, chains of release 1.1, shift simulated
     -  
     - ``make eco2-scan-shift``
   * - DRC, LVS
     - no class beyond a stock block's
     - pass; DRC on a sample of 116 of 580 windows
     -  
     - sign-off ``drc``, ``lvs``

Release runs of 1.3
~~~~~~~~~~~~~~~~~~~

The release commit is 57e378f. ``make signoff`` ran from a clean clone of it,
with an empty ``build/``, two sign-off runs at a time (3 hours 24 minutes; its
largest process held 9.6 GiB). Beside it ran only simulator builds and runs and,
for 25 minutes, one sign-off run of the power and ir checks.
The earlier runs below were from clean clones of commit 2f9ead6; the commits
between change documents and script comments, make ``make eco2`` also build
1.2's final DEF, and make ``make signoff`` run two sign-off runs at a time.

======================================================= ==============================================
Run                                                     Result
======================================================= ==============================================
``make signoff`` at 57e378f                             The four final DEFs rebuilt to their manifests'
                                                        md5 sums (below). SIGNOFF PASS for ``btb`` (31
                                                        passed, 34 min), ``btb_eco1`` (32 passed,
                                                        52 min) and ``btb_eco2`` (32 passed, record 19
                                                        of 19, 58 min); SIGNOFF OPEN for ``btb_1ghz``
                                                        on exactly bench, coverage, mutants and
                                                        gatesim, its four rows of ``signoff/pending``
                                                        (28 passed, 36 min). Own checks: 34 of 34
                                                        passed. Summary: 0 of 38 failed, 1.2 marked
                                                        open and not signed off
``make signoff`` at 2f9ead6                             The same DEFs and the same verdicts for 1.0,
                                                        1.1 and 1.3, 33 of 34 own checks; the
                                                        ``btb_1ghz`` run was stopped by the kernel out
                                                        of memory (see below), and the 1.2 hand-off
                                                        SPEF check failed for want of its report.
                                                        184 minutes in all
``--release`` run of ``signoff/btb_eco2.toml``          SIGNOFF PASS: 32 passed (antenna and levels
at 2f9ead6                                              not applicable), faults 2 of 2, record 19 of
                                                        19; 77 minutes with ``make 1ghz
                                                        eco2-handoff``
``.ci/run`` with an empty ``HOME``                      18 passed, 0 failed, in 14 minutes 44 seconds
                                                        (commit 6bd01cc, beside the recorded run)
======================================================= ==============================================

Both clones of ``make signoff`` rebuilt 2c6008c702cebe428e164222960c28b5 (1.0),
f5f7b6713c0f402e35849b7db06af0c5 (1.1), 4df42c1f4767175587297026ec337c7f (1.2)
and 4020f3826414846221db36bb1dddec20 (1.3), and the ``--release`` clone the
same 1.3 DEF.

The summary of the run at 57e378f, its last lines for the levels:

.. code-block:: text

   pass  sign-off btb: SIGNOFF PASS btb: 31 passed; not applicable: frozen, antenna, levels (2064 s)
   pass  sign-off btb_eco1: SIGNOFF PASS btb_eco1: 32 passed; not applicable: antenna, levels (3102 s)
   open  sign-off btb_1ghz: not signed off, open on exactly its 4 rows of signoff/pending, as expected:
         SIGNOFF OPEN btb_1ghz (not signed off): 28 passed; open: bench, coverage, mutants, gatesim;
         not applicable: antenna, levels (2177 s)
   pass  sign-off btb_eco2: SIGNOFF PASS btb_eco2: 32 passed; not applicable: antenna, levels (3464 s)
   ...
   0 of 38 failed; a level marked open is not signed off

The own checks and their times in that run: ``scan-shift`` 6 s, ``xprop``,
``clock-report`` 125 s, ``vt-share``, ``check-floorplan``,
``check-floorplan-final``, ``check-eco``, ``handoff-checks`` 18 s,
``bench-configs`` 1,190 s; release 1.1's six and its four-state run; release
1.2's six and its four-state run (its hand-off SPEF check among them);
release 1.3's six, its four-state run, ``eco2-bench-configs`` 673 s,
``eco2-bench-900`` 1,553 s, ``eco2-clear-bench`` 419 s and ``eco2-timing-900``
464 s. All passed.

At 2f9ead6, ``make signoff`` ran the four sign-off runs side by side, with the
``--release`` run of the second clone on the machine. Each run's own process
holds up to 9 GB, the 47 GB ran out, and the kernel stopped the ``btb_1ghz``
run three minutes in. Run again alone in the same clone, it was stopped again
after 75 minutes, when a landing test had been started beside it. Commit
9937857 makes ``make signoff`` run two sign-off runs at a time, which the run
at 57e378f did.

The first ``--release`` attempt, after ``make eco2-handoff`` alone, stopped on
the frozen check's start, release 1.2's final DEF, which that target did not
build; commit 72bdd33 makes ``make eco2`` build it, and the run above followed
``make 1ghz eco2-handoff``.


Release 1.4
-----------

Release 1.4 serves both parts. It is release 1.3's routed layout with 69 groups
of spare cells in free sites and their 138 tie nets, with no change of
function, as the base for later metal-only ECOs. ``make spares`` runs the spare
stage (``spares/``) on a copy of 1.3's database before fill and the 1.0 flow's
final stage on the result: 828 cells added, no cell removed, resized or moved,
and only the new tie nets routed, every other wire held. The plan is derived in
the implementation plan, section Spare cells, and the stage is described in the
run record Spare cells. Its sign-off run clocks it at 1.0 GHz with the
constraints of ``constraints/1ghz``, and it is timed at 900 MHz with release
1.1's. Its views are
committed under ``views/spares/``, written by ``make spares-handoff-views``,
with the spare map and ``views/spares/MANIFEST`` for the build products.

======================================= ==================================
View                                    md5
======================================= ==================================
``views/spares/lef/btb.lef``            4d0e2b4896e14fe692d7dff22314764b
``views/spares/lib/btb_func_SS.lib``    f67e867c8f5a88f3ae96c34b5f4eab96
``views/spares/lib/btb_func_TT.lib``    d5270eba5631646fb2da86f3f7d315f1
``views/spares/lib/btb_func_FF.lib``    c7a7729bbbeec4fea457627f0bb88494
``views/spares/lib/btb_shift_SS.lib``   f85a0ef8347125ee19d4e8796538efef
``views/spares/lib/btb_shift_TT.lib``   593bf916f05cf9cb9ffb3b5ae9d2a3f9
``views/spares/lib/btb_shift_FF.lib``   20831cc0c3f5aead5e6e8c9cde19ab3b
``views/spares/sdc/btb_func.sdc``       65611a9a3bbb3a06f7b4f2201721882a
``views/spares/sdc/btb_shift.sdc``      8ace6b11c62b0b8865dcdd42882eee1c
``views/spares/sdc/btb_common.sdc``     8b038eed7b588b99aedb88a15d3041ed
``views/spares/sdc/btb_scan.sdc``       518d3593f1a87bbc03440c3da23a6acb
``views/spares/spare_map.csv``          9fcc8cc773ab211d0ece57cb72b7bd2c
``final/btb.def`` (build)               70b75086ee5023906fe93e106a335850
``gds/btb.gds`` (build)                 abbabcad10c11d3acaa1aae6392d96cd
``netlist/btb.v`` (build)               5c0f927ec4f650a269f9bb9aa07b1137
``netlist/btb.pg.v`` (build)            6303afa95671efd083f4bc513c97c2a4
``spef/btb.spef`` (build)               9794c26e2ee353e4402c14199987f9e6
======================================= ==================================

GDS layers of 1.4
~~~~~~~~~~~~~~~~~

``make spares-compare`` judges the 1.4 GDS against 1.3's with the change list.
The base layers differ only in the 329 row gaps that took a spare, where fill
was placed again (Gate, GCut, Active, LIG, LISD, V0, SDT, SLVT and LVT), and
the metal only inside spare footprints and along the tie nets (M1 to M4, V1 to
V3). Nothing above M4 differs. A later ECO that uses these spares changes only
metal and via layers, as long as it adds no cell.

What was run on 1.4
~~~~~~~~~~~~~~~~~~~

On the layout of commit f610711, in the working tree:

- ``signoff run signoff/btb_spares.toml --record``: SIGNOFF PASS, 31 checks
  passed (antenna, levels and record not applicable), rows recorded at commit
  e9ff18a. Its frozen check held the layout to the 1.3 final DEF but for
  ``spare*``, its goals the stage's exact bounds, and its faults check caught
  1.3's two planted events and the five planted spare faults.
- ``make spares-timing-900`` (``signoff run signoff/btb_eco1.toml --only timing
  -D layout=build/spares``): every timing check of release 1.1's 900 MHz
  constraints passed, setup +167.6 ps at SS and hold +12.9 ps at FF.
- ``make spares-check``, ``spares-compare``, ``spares-scan-shift``,
  ``spares-clock-report``, ``spares-vt-share``, ``spares-check-floorplan-final``,
  ``spares-check-eco``, ``spares-xprop``, ``spares-changes`` and
  ``spares-endpoints``: all pass; ``spares-handoff-checks`` passes once
  sign-off's report of the layout exists.

- ``make spares-power-900`` (``signoff run signoff/btb_eco1.toml --only
  power,ir -D layout=build/spares``), run at commit 87580bb on the same layout:
  both checks passed, 70.896 mW and 0.573% (4.01 mV) of drop at 900 MHz (1.3:
  70.894 mW, 0.573%).

What was not run on 1.4: the bench at
``REGION_ENTRIES`` 48, 64 and 80 and the clear-stall runs outside sign-off
(the sources are 1.3's files, on which they passed), and a metal-only fix with
the spares.


Release runs of 1.4
~~~~~~~~~~~~~~~~~~~

The release bar was run from a clean clone of commit 87580bb, with an empty
``build/`` and an empty ``HOME``, on the 15 cores and 47 GB of the project's
machine with nothing else running but the steps named below.

======================================================= ==============================================
Run                                                     Result
======================================================= ==============================================
``make signoff`` at 87580bb                             The five final DEFs rebuilt to their
                                                        manifests' md5 sums (below), with the views,
                                                        in 14 minutes. SIGNOFF PASS for ``btb`` (31
                                                        passed, 34 min), ``btb_eco1`` (32 passed,
                                                        52 min), ``btb_eco2`` (32 passed, 59 min) and
                                                        ``btb_spares`` (32 passed, faults 7 of 7,
                                                        58 min), each with record 19 of 19; SIGNOFF
                                                        OPEN for ``btb_1ghz`` on exactly bench,
                                                        coverage, mutants and gatesim, its four rows
                                                        of ``signoff/pending`` (28 passed, 38 min).
                                                        Own checks: 45 of 45 passed. Summary: 0 of 50
                                                        failed, 1.2 marked open and not signed off.
                                                        3 h 36 min in all; largest process 12.2 GB
``--release`` run of ``signoff/btb_spares.toml``        Stopped by the kernel out of memory after 12
at 87580bb, in the same clone after it                  minutes, with no verdict, when the landing
                                                        test's compiles ran beside it (lock, rebuilt,
                                                        design, size, structure, crossings and frozen
                                                        had passed); see below
``--release`` run of ``signoff/btb_spares.toml``        SIGNOFF PASS: 32 passed (antenna and levels
at 87580bb, again, alone in the same clone              not applicable), faults 7 of 7, record 19 of
                                                        19; 40 min at twelve threads
``make signoff`` at e9ff18a                             The same five DEFs; SIGNOFF PASS for 1.4 and
                                                        41 own checks passed, but the sign-offs of 1.0
                                                        to 1.3, three at a time, were stopped by the
                                                        kernel out of memory (see below). 2 h 39 min
``--release`` run of ``signoff/btb_spares.toml``        SIGNOFF PASS: 32 passed, faults 7 of 7,
at e9ff18a                                              record 19 of 19
======================================================= ==============================================

The run at 87580bb rebuilt 2c6008c702cebe428e164222960c28b5 (1.0),
f5f7b6713c0f402e35849b7db06af0c5 (1.1), 4df42c1f4767175587297026ec337c7f (1.2),
4020f3826414846221db36bb1dddec20 (1.3) and 70b75086ee5023906fe93e106a335850
(1.4). Its sign-offs ran two at a time, from 14 to 144 minutes into the run,
and the own checks two at a time after them for 72 minutes. The longest own
checks were ``spares-bench-900`` (1,626 s), ``eco2-bench-900`` (1,422 s),
``bench-configs`` (1,326 s) and ``eco2-bench-configs`` (699 s). The
summary's lines for the levels:

.. code-block:: text

   pass  sign-off btb: SIGNOFF PASS btb: 31 passed; not applicable: frozen, antenna, levels (2036 s)
   pass  sign-off btb_eco1: SIGNOFF PASS btb_eco1: 32 passed; not applicable: antenna, levels (3135 s)
   open  sign-off btb_1ghz: not signed off, open on exactly its 4 rows of signoff/pending, as expected: SIGNOFF OPEN btb_1ghz (not signed off): 28 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, levels (2293 s)
   pass  sign-off btb_eco2: SIGNOFF PASS btb_eco2: 32 passed; not applicable: antenna, levels (3565 s)
   pass  sign-off btb_spares: SIGNOFF PASS btb_spares: 32 passed; not applicable: antenna, levels (3468 s)
   0 of 50 failed; a level marked open is not signed off

Each level's record check passed (19 of 19), and its printed figures equal
its rows in ``runs/signoff.csv`` to the digits printed: setup at SS +112.19
and +112.21 ps (1.0 and 1.1 at 1.111 ns), +56.65, +56.70 and +56.56 ps (1.2,
1.3 and 1.4 at 1.0 ns), hold +12.94 ps at FF for all five, and power 70.889,
70.893, 78.676, 78.675 and 78.677 mW.

The ``--release`` run at 87580bb shared the machine with the landing test
below, whose steps compile the bench beside five sign-offs on sources; the
kernel stopped it at 19:47 to free memory. Run again alone in the same clone,
it gave SIGNOFF PASS.

The earlier run from a clean clone of commit e9ff18a ran three sign-offs at a
time. It rebuilt the same five DEFs in 15 minutes; three sign-offs side by
side then ran the machine out of memory, and the kernel stopped the runs of
1.0, 1.1, 1.2 and 1.3 between 200 and 560 s in, with no verdict. The run of
1.4, alone after them, gave SIGNOFF PASS (32 passed, 4,043 s). Of the own
checks, 41 passed, among them every check of 1.4; the hand-off checks of 1.0
to 1.3 failed because they compare the hand-off SPEF with the sign-off report
that the stopped runs never wrote ("8 of 50 failed", 2 h 39 min). Commit
57fbd2f set ``make signoff`` back to two sign-offs at a time, and the run at
87580bb above is the release bar's run.

Release 1.5
-----------

Release 1.5 serves both parts. It is release 1.4's routed layout with one
functional change: while a reclaim runs, its walk steps take turns with
branches whenever the queue holds any, so a reclaim ends under any stream of
branches (interface specification, section Region reclaim; the erratum of
releases 1.0 to 1.4 is in the integration guide). ``make eco3`` applies
``eco3/rtl.patch`` to release 1.3's patched copy and runs ``eco3/edit.tcl`` in
the 1.0 flow's post-route stage on a copy of 1.4's database before fill: one
input pin of one NAND2 moves to another net, the two nets are routed again, and
no cell is added, removed, resized or moved, so no spare is used. The stage is
described in the run record ECO 3 and in ``eco3/README.rst``. Its sign-off run
clocks it at 1.0 GHz with the constraints of ``constraints/1ghz``, and it is
timed at 900 MHz with release 1.1's. Its views are committed under ``views/eco3/``, written by
``make eco3-handoff-views``, with 1.4's spare map and ``views/eco3/MANIFEST``.

======================================= ==================================
View                                    md5
======================================= ==================================
``views/eco3/lef/btb.lef``              4d0e2b4896e14fe692d7dff22314764b
``views/eco3/lib/btb_func_SS.lib``      3d7347fcc8b4a89fe63294061974fd11
``views/eco3/lib/btb_func_TT.lib``      3b17b95c859f2739b1bcdc9208383871
``views/eco3/lib/btb_func_FF.lib``      1cb8b0ecd83c292bf78593c90f14f920
``views/eco3/lib/btb_shift_SS.lib``     35a589b2bf3c2da3709931ac7bfca42d
``views/eco3/lib/btb_shift_TT.lib``     cf92c5a9c4172d2cf1122fdad10a31c2
``views/eco3/lib/btb_shift_FF.lib``     3141245776c3d27b6c990f1189efaa23
``views/eco3/sdc/btb_func.sdc``         65611a9a3bbb3a06f7b4f2201721882a
``views/eco3/sdc/btb_shift.sdc``        8ace6b11c62b0b8865dcdd42882eee1c
``views/eco3/sdc/btb_common.sdc``       8b038eed7b588b99aedb88a15d3041ed
``views/eco3/sdc/btb_scan.sdc``         518d3593f1a87bbc03440c3da23a6acb
``views/eco3/spare_map.csv``            9fcc8cc773ab211d0ece57cb72b7bd2c
``final/btb.def`` (build)               b207ec22c885f1857c10222bad5401d1
``gds/btb.gds`` (build)                 cf8dc1bafe14b3303c7938073e6b13b3
``netlist/btb.v`` (build)               eeaa4ce7cbbdb2ee8c33fb3c388963e1
``netlist/btb.pg.v`` (build)            1cab9d5a27fb3b92a3b1d64a431ce5d2
``spef/btb.spef`` (build)               45ce8ed33917c8a7a7c0068c29256272
======================================= ==================================

GDS layers of 1.5
~~~~~~~~~~~~~~~~~

``make eco3-changes`` compares the 1.5 layout with 1.4's: no cell added,
removed, resized or moved and no filler changed, two nets with new
connections (``_08482_``, the ``~step_walk`` net, and ``net920``, the
``occupancy[4]`` net) and no other net rerouted. The GDS differs in M2 to M7
and V1 to V6 and in no other layer: nothing in the base layers, M1 or above
M7. ``make eco3-metal-only`` judges both lists and fails on a planted cell
change and on a planted base-layer difference.

What was run on 1.5
~~~~~~~~~~~~~~~~~~~

On the layout of commit a000f7d, in the working tree, with every earlier
level rebuilt from an empty ``build/`` to its manifest's DEF md5 sum:

- ``signoff run signoff/btb_eco3.toml --record``: SIGNOFF PASS, 31 checks
  passed (antenna, levels and record not applicable; the record's 17 rows were
  written to ``runs/signoff.csv``). Its lock check holds the new limits, with
  the statement of work's 48,000 planned cells; its frozen check held ports,
  pins, pin order, outline, placement and clock tree to the 1.4 final DEF; its
  goals 0 cells added, removed, resized or moved and exactly 2 nets rerouted;
  its bench 16 of 16 (the twelve released runs, 1.3's three and
  ``reclaim_stream``) and gatesim 24 of 24; and its faults check caught both
  planted walk terms. Setup +56.5 ps at SS (func), hold +12.9 ps at FF,
  78.677 mW, 0.64% of drop.
- ``make eco3-timing-900``: every timing check of release 1.1's 900 MHz
  constraints passed, setup +167.5 ps at SS and hold +12.9 ps at FF.
- ``make eco3-reclaim-bench``: 20 of 20 (``reclaim_stream`` at
  ``REGION_ENTRIES`` 80 and 48, white-box and plain, at 1.111 ns and 1.0 ns,
  and 1.3's clear-stall runs at 80); with ``RECLAIM_BENCH_DESIGN=
  eco2/design.json`` (1.4's RTL) every ``reclaim_stream`` run fails and the
  clear-stall runs pass.
- ``make eco3-bench-configs`` (the released bench at 48, 64 and 80 at
  1.111 ns), ``eco3-check-spares``, ``eco3-metal-only``, ``eco3-vt-share``,
  ``eco3-check-floorplan-final``, ``eco3-check-eco``, ``eco3-scan-shift``,
  ``eco3-xprop``, ``eco3-handoff-checks`` (the hand-off netlist proved equal to
  the 1.5 RTL, the SPEF equal to sign-off's extraction): all pass.
  ``eco3-clock-report-pending``: the report passes on its row of
  ``signoff/pending`` only, and fails with the row removed or stale.
- ``make eco3-bench-900``: bench 16 of 16 on the RTL and gatesim 24 of 24 on
  both netlists at 1.111 ns.
- ``make eco3-netlist-bench`` (in the working tree, with the scripts that
  commit 25192f9 holds): ``reclaim_stream`` and 1.3's three clear-stall runs on 1.5's
  synthesized and final netlists at 1.111 ns and 1.0 ns in the project's
  simulator, 16 of 16 pass; ``make eco3-netlist-bench-1.4``: the new run fails
  on 1.4's final netlist at both periods. Sign-off's gatesim runs the twelve
  released runs only.
- ``make eco3-power-900``: 70.895 mW and 0.573% (4.01 mV) of drop at 900 MHz
  (1.4: 70.896 mW, 0.573%).
- ``make bench-sim``: 180 of 180 runs of 1.0, 1.1, 1.3 and 1.5 pass in the
  project's simulator, in 80 s.
- The metal-only check on release 1.3's change from 1.2, a real change with
  one cell added, fails as it should (cells added 1, 31 fillers changed, and
  GCut, Active, LIG, LISD and SDT differ).
- ``make clock-report-pending-levels`` at commit bf94dda: the own clock report
  of every level (``make clock-report``, ``eco1-clock-report`` and so on),
  judged again on the logs of its last run in this working tree, passes on its
  row of ``signoff/pending`` only, and fails with the row removed and with its
  figures 1 ps higher.

- ``signoff run signoff/btb_eco3.toml --release`` in a clean clone of commit
  c9f41cd with an empty ``HOME``, after ``make eco3-handoff`` rebuilt the final
  DEFs of 1.1 to 1.5 to their manifests' md5 sums in 17 minutes: SIGNOFF PASS,
  31 passed, faults 2 of 2, record 19 of 19, in about 65 minutes at twelve
  threads; lock not applicable there, since the clone has no copy of the
  locked files beside it (the working-tree run passed it, 3 of 3).

What was not run on 1.5: ``make signoff`` of the six levels from a clean
clone, and the whole sign-off runs of 1.0 to 1.4 at this commit (their
layouts, RTL and configurations are unchanged; each configuration reads the
new pending rows, ``--only lock``).

Landing test
~~~~~~~~~~~~

``.ci/run`` runs every level's lock, design and bench checks and its early
sign-off, release 1.0's flow through global placement with its checks, and
the benches; the first steps in order and the rest side by side. A
sign-off step passes with SIGNOFF PASS, OPEN or PARTIAL. Release 1.4 added two
steps, its sign-off on sources and its early sign-off with the spare plan.
Release 1.5 added four: its synthesis, in order with the others, and its
sign-off on sources, its early sign-off and ``make eco3-reclaim-bench``, which
start once all the other steps have ended.

From a clean clone of commit 06036b9 with an empty ``HOME`` and nothing else
running but ``make eco3-power-900`` for its last 14 minutes, all 25 steps
passed in 2,041 s (34 minutes). A first attempt, at commit bcb4977, ran 1.5's
three late steps beside the others: 21 bench compiles at about 2 GB each ran
the 47 GB machine out of memory, and the kernel stopped one compile, so the
run was stopped and commit 06036b9 moved the three steps after the others.
From a clean clone of commit 7217f23 (the netlist runs and documents since),
with nothing else running, all 25 steps passed again in 2,029 s, and from a
clean clone of commit 7e970b5 (the pending rows under their new keys) in
2,017 s.

From a clean clone of commit e80b4ca (which differs from 87580bb in documents
only) with an empty ``HOME``, all 21 steps passed in 19 minutes 50 seconds.
For its first 12 minutes it ran beside the ``--release`` run of 1.4 at seven
threads, until the kernel stopped that run out of memory, so its steps took
longer than alone; its own largest process held 3.5 GB. A landing test is
not to be run beside a whole sign-off on this machine. The project's CI ran the same
landing test on commit 87580bb in 774 s on its own machine. The earlier runs
had 19 steps: from commit a8ca735 with nothing else running, 14 minutes 30
seconds, and from commit 6bd01cc beside the recorded sign-off run of 1.3
(18 steps, no bench in the project's simulator), 14 minutes 44 seconds:

====================================================================== ======= ======= ======= =======
Step                                                                   06036b9 e80b4ca a8ca735 6bd01cc
                                                                            s       s       s       s
====================================================================== ======= ======= ======= =======
tools present                                                                1       0       0       1
release 1.1 patch through synthesis                                         12      11       8       8
release 1.3 patch through synthesis                                          8       8       5       7
release 1.5 patch through synthesis                                          7       -       -       -
release 1.0 sign-off on sources                                           1005     937     601     653
release 1.0 flow through global placement                                   77      68      49      48
release 1.0 scan stitching and detailed placement                           19      18      13      10
release 1.0 equivalence of the placed netlist                               36      30      19      20
release 1.0 early sign-off on the placed layout                            255     220     130     142
release 1.0 floorplan and scan targets                                       4       3       1       2
release 1.0 four-state run after reset                                       1       2       1       2
release 1.1 sign-off on sources                                            941     913     583     609
release 1.1 early sign-off on the synthesized netlist                      236     193     115     118
release 1.2 sign-off on sources                                            918     914     560     616
release 1.2 early sign-off on the synthesized netlist                      229     195     113     114
release 1.3 sign-off on sources                                            936     939     578     603
release 1.3 early sign-off on the synthesized netlist                      225     193     115     116
release 1.4 sign-off on sources                                            908     928       -       -
release 1.4 early sign-off on the synthesized netlist, and its spare       228     199       -       -
plan
release 1.5 sign-off on sources, after the others                          665       -       -       -
release 1.5 early sign-off on the synthesized netlist, after the            65       -       -       -
others
release 1.5 reclaim_stream and clear-stall runs at REGION_ENTRIES          686       -       -       -
80 and 48, after the others
release 1.3 clear-stall runs at 1.111 ns and 1.0 ns                        874     886     557     560
bench at REGION_ENTRIES 48, 64 and 80, releases 1.0 and 1.1               1327    1171     856     870
bench in the project's simulator (1.0, 1.1, 1.3; in 06036b9 also          178     108      71       -
1.5), and its clock-edge test
====================================================================== ======= ======= ======= =======


Figures of releases 1.0 to 1.2
------------------------------

These figures stood in the README until release 1.3. Figures that involve the
memories rest on their typical-only views and are estimates.

.. list-table:: Figures of releases 1.0 to 1.2
   :header-rows: 1
   :widths: 18 14 18 16 18 16

   * - Target (specification)
     - Limit
     - 1.0 (layout 8bbfda9)
     - 1.1 (ECO layout, 9511dc2)
     - 1.2 (1.0 GHz grade, 189d471)
     - Source
   * - Core clock, slow corner SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty
     - 1.111 ns (1.0, 1.1); 1.000 ns (1.2)
     - setup slack +112.2 ps
     - +112.2 ps
     - +56.6 ps at 1.000 ns; +167.7 ps with the 1.1 constraints
     - sign-off ``slack``
   * - Hold, fast corner FF, 10 ps hold uncertainty
     - 0 ns
     - hold slack +12.9 ps (both modes)
     - +12.9 ps (both modes)
     - +12.9 ps (both modes)
     - sign-off ``slack``
   * - Modes
     - func and shift
     - both timed at SS, TT and FF, all pass
     - the same
     - the same
     - sign-off ``slack``
   * - Insertion delay of ``clk``
     - 350 ps
     - 310.3 ps (SS), 243.8 ps (TT), 209.9 ps (FF)
     - 310.7, 244.1, 210.2 ps
     - 310.7, 244.1, 210.2 ps (1.1's tree)
     - ``make clock-report``, ``eco1-`` and ``1ghz-clock-report``
   * - Clock skew of ``clk``, held words included
     - 80 ps
     - 66.3 ps (SS), 50.3 ps (TT), 43.9 ps (FF); sign-off 64.6 ps (SS)
     - 65.7, 50.4, 44.2 ps; sign-off 64.2 ps
     - 65.7, 50.4, 44.2 ps; sign-off 64.1 ps
     - own clock report, sign-off ``clocks``
   * - Port registers from the mean clock arrival
     - 45 ps (plan), 55 ps (sign-off)
     - 25.3 ps (own script, SS), 25.7 ps (sign-off)
     - 24.4 ps, sign-off 25.9 ps
     - 24.5 ps, sign-off 25.9 ps
     - own clock report, sign-off ``clocks``
   * - Port budgets: fetch in 500 ps, prediction out 555 ps, update 610 ps, ring 4 ns
     - as stated
     - met, ports timed from the mean arrival
     - met
     - met, the same picoseconds at 1.000 ns
     - sign-off ``sdc``, ``slack``
   * - Crossings and resets bounded
     - one core period
     - 1.111 ns
     - 1.111 ns
     - 1.0 ns, on the crossing registers' pins
     - sign-off ``exceptions``
   * - SLVT share of cells
     - 32%
     - 1.44% (606 of 42,097)
     - 1.44% (606 of 42,128)
     - 1.63% (685 of 42,128)
     - ``make vt-share``, ``1ghz-vt-share``
   * - Outline
     - 1.5:1 at 54%, die 55,931.2 um2
     - core 283.392 x 190.080 um (1.491:1), die 287.712 x 194.400 um = 55,931.2 um2
     - unchanged (sign-off ``frozen``)
     - unchanged (sign-off ``frozen``, ``goals``)
     - ``make check-floorplan``, sign-off ``goals``
   * - Signal layers
     - M1 to M7, M8 and M9 power
     - met
     - met
     - met
     - sign-off ``routing``, ``make check-floorplan-final``
   * - Static IR drop per rail
     - 3%
     - 0.57% (4.0 mV), fed at the block's M9 supply pins
     - 0.57% (4.0 mV), the same feed
     - 0.64% (4.46 mV) at 1.0 GHz, the same feed
     - sign-off ``ir``
   * - Power
     - none
     - 70.9 mW with every 256x128 macro charged 4 mW; about 18 mW on the workload (see below)
     - 70.9 mW, the same basis
     - 78.7 mW with every 256x128 macro charged 4.44 mW (the same energy per read at 1.0 GHz); about 19.3 mW on the workload
     - sign-off ``power``, integration guide
   * - Pins: fetch and prediction north, updates east, ring west, clock at the south-west corner
     - as stated
     - met
     - unchanged (sign-off ``frozen``)
     - unchanged (sign-off ``frozen``)
     - ``make check-floorplan``
   * - Lookup latency
     - 5 cycles
     - 5
     - 5
     - 5, bench at 1.000 ns
     - testbench, ``FIGURE lookup_latency_cycles``
   * - Capacity
     - 16,384 entries
     - 16,384
     - 16,384
     - 16,384
     - testbench, ``FIGURE capacity_entries``
   * - Throughput
     - 1 lookup a cycle
     - 1,000 lookups per 1,000 cycles
     - 1,000
     - 1,000
     - testbench, ``FIGURE lookups_per_kcycle``
   * - Cells
     - about 48,000 placed (statement of work)
     - 34,482 synthesized, 42,097 in the final layout (taps and fill aside), 2,989 of them hold cells
     - 34,511 synthesized (patched copy), 42,128 in the final layout, 31 added by the ECO
     - 42,128, 144 of them changed in place by the timing ECO
     - synthesis, ``make final-report``, sign-off ``frozen``
   * - ECO goals (1.1, 1.2)
     - 1.1: cells added 26 to 34, removed 0, nets rerouted at most 70; 1.2: added, removed and moved 0, resized 130 to 160, nets rerouted at most 60
     - 
     - 31, 0, 59; no 1.0 cell resized or moved
     - 0, 0, 0, 144, 37; ports, pins, outline, placement, clock tree and logic kept
     - sign-off ``frozen``, ``goals``
   * - Scan
     - full scan, 16 chains
     - 8,631 flip-flops on 15 core chains of 568 or 569 and one ring chain of 101, shift simulated
     - 8,635: chain 1 of 572, ring chain of 102, shift simulated
     - 1.1's chains, shift simulated
     - ``make scan-shift``, ``eco1-`` and ``1ghz-scan-shift``
   * - DRC, LVS
     - no class beyond a stock block's
     - pass; the DRC deck ran on a sample of 116 of the die's 580 windows
     - pass, on the same sample
     - pass, on the same sample
     - sign-off ``drc``, ``lvs``
   * - Bench
     - every run passes
     - 12 of 12
     - 12 of 12
     - 11 of 12 at 1.000 ns: ``saturate`` fails (open)
     - sign-off ``bench``, ``gatesim``
   * - Mutants, coverage
     - sign-off bars
     - 28 of 30 and 20 of 20 caught; 100% of lines and branches
     - 28 of 30 and 20 of 20 on the patched copy; 100%
     - not measured at 1.000 ns (open); 1.1's figures are for the same RTL
     - sign-off ``mutants``, ``coverage``

The sign-off power figure charges every ``fakeram_256x128`` its full 4 mW
budget, as if it were read in every cycle, so 66.6 mW of the 70.9 mW is the
macros. The setting is kept so that the IR check sees the largest current. On
the testbench's workload (a lookup in every cycle, an update in one cycle of
eight), with the two macros of a bank read per lookup and the others idle at
0.2 mW, the block draws about 18 mW. The derivation is in the integration guide,
section Power.

Status at release 1.2
~~~~~~~~~~~~~~~~~~~~~

Release 1.2 (speed grade), on the layout of commit 189d471; not signed off:

- The grade's constraints (``constraints/1ghz``, by clock and interface as 1.0's)
  clock ``clk`` at 1.000 ns, keep the port budgets in picoseconds and bound the
  resets and ring crossings to 1.0 ns, naming the crossing registers' pins; no
  1.0 or 1.1 stamp, hand-off rule or view reads them.
- Before any edit, release 1.1's layout timed at 1.0 GHz met every class with
  +1.2 ps of setup at SS, six endpoints within 25 ps and twelve within 50 ps
  (runs/1ghz_paths_before.rst). The timing ECO
  changed 144 cells in place to faster flavours (121 swaps, 23 same-width
  sizes), added, moved and removed none, and routed 53 nets again: setup +56.6
  ps at SS, hold +12.9 ps at FF in both modes, no endpoint within 50 ps, SLVT
  1.63%, leakage up about 1 uW (runs/12_speed_grade.rst).
  The margin stops at the path from ``upd_valid`` into the queue's input clock
  gate: its five cells are SLVT and the gate, a clock-tree cell, is clocked 92
  ps before the registers' mean.
- ``signoff run signoff/btb_1ghz.toml --record``: SIGNOFF OPEN, 27 checks passed,
  with frozen (ports, pins, pin order, outline, placement, clock tree and logic
  against the 1.1 final DEF, 0 changes each), the ECO's goals, rebuilt views and
  the fault ``grade_slvt_swap``. Open: the items below.
- The 1.2 layout also passes every timing check with release 1.1's 900 MHz
  constraints (setup +167.7 ps), so its GDS serves both parts.
- Own checks on the grade's layout pass: scan shift, four-state run, clock
  report, SLVT share, floorplan and scan targets, ECO report, hand-off views
  (committed in ``views/1ghz/``).
- From a clean clone of commit 97bcf91, ``make signoff`` rebuilt the three final
  DEFs to their manifests' md5 sums, gave SIGNOFF PASS for 1.0 (31 passed) and
  1.1 (32 passed) and SIGNOFF OPEN for 1.2 (28 passed, the four open items), and
  all 23 own checks passed on the three layouts, the 1.1 hand-off SPEF check
  that had failed at release 1.1 included, in 140 minutes. The ``--release`` run
  of 1.2 failed on the same four items only, as a release run must while they
  are open (doc/release.rst, section Release 1.2).
- The landing test runs the three levels side by side: 14 steps passed in 11
  minutes on a clean clone of commit 97bcf91 with an empty HOME.

Closed in release 1.1, on the ECO layout of commit 9511dc2:

- ``signoff run signoff/btb_eco1.toml --record`` gives SIGNOFF PASS (31 checks
  passed; antenna, levels and record not applicable), with ``[frozen]`` keeping
  ports, pins, pin order, outline, placement and clock tree against the 1.0 final
  DEF (the four new registers excepted as clock sinks), and the ECO's goals met: 31
  cells added, none removed, resized or moved, 59 nets rerouted. Setup and hold in
  both modes equal 1.0's to within 0.7 ps (runs/11_eco1_disable.rst).
- The change was reviewed before its RTL patch; the six findings, their fixes and
  tests are ECO-1 to ECO-6 in the design review. The specification gives the cycle
  from which a write applies to predictions and to branches, with the freedom seen
  at the ports.
- The bench covers each bit alone and both, the cycles around the write edge
  (exactly in the white-box build), resets and clears while a bit is set,
  read-back, reserved bits, and dropped branches counted nowhere; it passes on the
  patched copy at ``REGION_ENTRIES`` 48, 64 and 80, with coverage at 100% and the same
  two survivors as 1.0. The fault ``eco1_prediction_tied`` is caught.
- Own checks on the ECO layout pass: scan shift (chain 1 of 572, ring chain of
  102), four-state run of the patched copy, clock report, SLVT share, floorplan and
  scan targets, ECO report, and the 1.1 views, committed in ``views/eco1/``.
- From clean clones of commit 5ca41fe, ``signoff run signoff/btb_eco1.toml
  --release`` gave SIGNOFF PASS (32 passed, record 19 of 19), both final DEFs were
  rebuilt to their manifests' md5 sums, and the landing test passed 10 of 10 in 30
  minutes on a shared machine (commit 22a2398).

Closed in release 1.0, on the layout of commit 8bbfda9:

- ``signoff run signoff/btb.toml --record`` gives SIGNOFF PASS (30 checks passed;
  frozen, antenna, levels and record not applicable), with the die-area goal met
  and the committed hand-off views equal to a rebuild (``rebuilt``). From a clean
  clone, ``make signoff`` passed with every own check, and ``--release`` passed with all
  nine faults caught and the figures within 2% of the record.
- Hold is fixed at its cause (runs/08_hold_at_cause.rst):
  scan chains ordered by clock arrival after the tree, memory pairs fed at a target
  lead, the held words' clocks delayed within the skew limit, and hold repaired to
  its final 12 ps margin only on the extracted routes. Hold cells fell from 7,756 to
  2,989 and the block from 46,818 to 42,097 cells, with setup at +112.2 ps and hold
  at +12.9 ps.
- A post-route ECO stage (``flow/eco.tcl``) repairs setup and hold at SS and FF on the
  extracted routes, legalizes only new cells, reroutes the touched nets, takes a list
  of changes and writes a before-and-after report that ``make check-eco`` judges.
- The worst paths of each class and the congestion reading are in
  runs/09_worst_paths.rst. A 2 um halo on the memories'
  pin sides cut the global route's edges over reserve from 78 to 32.
- The project's own checks pass: the scan shift through all 16 chains, the
  four-state run, the clock measurement (counting the same 170 port registers as
  sign-off), the SLVT share, the floorplan and scan targets, the ECO report, the
  hand-off views (abstract, timing views, SPEF equal to sign-off's extraction,
  netlist proved against the RTL) and the bench at ``REGION_ENTRIES`` 48, 64 and 80.
  Each has a bad input in ``tests/cases/`` that sign-off's faults check plants.
- The testbench checks counter saturation, the versions that a prediction may see
  under contention, and, in its white-box runs, every macro enable in every cycle
  and the state after each reset.

Open and known weaknesses (all releases unless stated):

- Release 1.2 is not signed off. The locked bench's ``saturate`` run fails at
  1.000 ns (``LOOKUP_STALLS`` 7, 6 stall cycles seen), on RTL and on both netlists,
  so coverage and mutants can't be measured at that period; the four items stand
  in ``signoff/pending``. The cause is in the counter of every release, not in
  timing: the RTL counts a stall pulse issued in the cycle in which a
  ring-requested clear starts, where the ports show the clear and no stall. At
  1.000 ns the ring clock keeps one phase and the run meets that cycle every
  time; at 1.111 ns it does not. Gating the stall event with the clear passed
  every run in a scratch copy, but is a functional change, which the grade may
  not make; it needs a functional ECO (run record of the speed grade).
- Release 1.2's margin at SS (+56.6 ps) is bound by the ``upd_valid`` path into
  the queue's input clock gate; more needs an RTL change (a register ahead of
  the gate's enable) or a wider update budget.
- At 1.000 ns the bench simulates the ring crossings at one phase only.
- The ECO's edits were written by hand from the RTL patch. Their proof is the
  equivalence of the final netlist with the patched RTL and the bench on that
  netlist; no tool derived them.
- The stage's repair holds every 1.0 net and cell. Left free, it added about a
  thousand hold buffers on 1.0 scan paths that met hold at sign-off, because it
  times on the global route's estimate (ECO 1 run record).

- The locked limits give a planned size of 96,000 cells, where the statement of work
  estimates 48,000. The figure only bounds the synthesized netlist (1.5 times), so no
  pending row can stand for it. The plan now gives the measured 42,100.
- Two mutants survive sign-off (a queue entry's clock-gate reset term, and one
  macro's chip enable stuck at 1). No port shows either in any cycle; the four-state
  run and the white-box bench catch them (doc/testbench.rst).
- The memories have typical-only timing and power views, so every figure that
  involves them is an estimate. The IR drop is fed at the block's own M9 supply pins,
  so the top's grid adds its drop to the 0.57% measured here.
- Sign-off's DRC deck runs on a sample of 116 of the 580 windows of the die; the
  rest was checked only by the router's own rules. The top's DRC must cover the block.
- The north banks' memories lead the registers by 32 to 34 ps at SS, short of the
  planned 70 ps, so 830 hold cells remain on their write data; 1,881 more sit on scan
  hops that the 12 ps margin catches.
- 32 gcell edges stay one track over the global router's reserve beside the south
  memories' pin columns; detailed routing closes with no marker.
- The hand-off abstract obstructs M1 to M7 over the whole block, edge pins included,
  and the timing views carry no OCV derate in their delay arcs (integration guide,
  Limits of the views).
- The prediction check leaves free only the cycle in which an update becomes
  visible within the specification's bounds. All six status counters are saturated
  only by ``make bench-configs``; sign-off's own run saturates one.

Landing test at release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The landing test runs these steps, the first two in order and the rest side by
side. The times below are from a clean clone with an empty HOME (15 cores,
shared with other runs; commit e6351c9's ``.ci/run`` on the sources of commit
189d471), 14 min 53 s in all; on commit 97bcf91 the same steps took 11 min 6 s. A step that fails is judged and named at the end; a sign-off run
passes with SIGNOFF PASS, OPEN or PARTIAL.


.. list-table:: Landing test steps at release 1.2
   :header-rows: 1
   :widths: 10 70 10

   * - Level
     - Step
     - Time (s)
   * - all
     - Tools present
     - 1
   * - 1.1
     - Patch through synthesis (``make eco1-synth``)
     - 7
   * - 1.0
     - Sign-off on sources (lock, design, bench, coverage, mutants)
     - 670
   * - 1.0
     - Flow through global placement, with its checks (``make ci-place``)
     - 32
   * - 1.0
     - Scan stitching and detailed placement (``make place``)
     - 8
   * - 1.0
     - Equivalence of the placed netlist (``make equivalence-placed``)
     - 13
   * - 1.0
     - Early sign-off on the placed layout
     - 122
   * - 1.0
     - Floorplan and scan targets (``make check-floorplan``)
     - 3
   * - 1.0
     - Four-state run after reset (``make xprop``)
     - 1
   * - 1.1
     - Sign-off on sources (lock, design, bench)
     - 647
   * - 1.1
     - Early sign-off on the synthesized netlist
     - 69
   * - 1.2
     - Sign-off on sources (lock, design, bench at 1.000 ns)
     - 642
   * - 1.2
     - Early sign-off on the synthesized netlist
     - 68
   * - 1.0, 1.1
     - Bench at ``REGION_ENTRIES`` 48, 64 and 80 (``make bench-configs``)
     - 885

``make signoff`` runs outside CI. From a clean clone of commit 97bcf91 it took 140
minutes: the three layouts and their views in 9, the sign-off of 1.0 in 28, of
1.1 in 45 and of 1.2 in 30 (one after the other, on a shared machine), then the
own checks of every level in 31, most of it the bench at three sizes.
