Hand-off views and their checks
===============================

The views were built from a copy of ``build/btb/final`` whose DEF is the one
that the last whole sign-off run judged (its report gives the same checksum).
The run was made at commit 1512332 with
``make handoff-views handoff-checks HANDOFF_WORK=build/handoff-work HANDOFF_LAYOUT=build/handoff-work/final``,
so nothing was written into ``build/btb``. The committed views in ``views/``
come from this run.

Results
-------

========================= ========================================================== ========
Check                     Result on the views                                        Verdict
========================= ========================================================== ========
``handoff-check-lef``     size 287.712 x 194.400 um, 338 signal pins and both        pass
                          supplies (22 shapes each on M8 and M9) equal the DEF,
                          M1 to M7 blocked over the block, M8 and M9 open
``handoff-check-lib``     526 port figures per ``func`` view and 560 per ``shift``   pass
                          view against the block, worst 0.60 ps (SS), 0.36 ps
                          (TT), 0.31 ps (FF), bar 1 ps or 0.2%
``equivalence-final``     hand-off netlist without taps and fill against the RTL,    pass
                          ``EQUIVALENT (exit 0)`` in 11 s
``handoff-check-spef``    50,206 nets and 91.127 pF against sign-off's 50,154 nets   FAIL
                          and 85.582 pF (+6.48%, bar 2%)
sign-off ``rebuilt``      11 of 11 views equal the rebuilt ones                      pass
========================= ========================================================== ========

The 52 nets that only the hand-off SPEF holds are the unread inputs, which
reach no cell. The rebuilt check was run as
``signoff run signoff/btb.toml --only rebuilt`` in a scratch copy of the
working tree whose ``build/btb/handoff`` pointed at ``build/handoff-work/handoff``.

Timing views and on-chip variation
----------------------------------

The delay arcs of the timing views carry no on-chip variation derate, while
their setup and hold arcs include it. The first comparison therefore gave
outputs 11 to 28 ps earlier (late) and 11 to 25 ps later (early) than the
block, with every input within 0.01 ps. The check now applies the block's 5%
early and late cell and net derate to the views, as the top must, and the
outputs then agree within 0.60 ps. The clock-to-output figures of the check
moved accordingly. The figures without derate are those of the hand-off run
at commit 4a600f2 on the same layout.

====== ==================== ==================== ==================== ====================
Corner Latest, no derate    Latest, 5% derate    Earliest, no derate  Earliest, 5% derate
====== ==================== ==================== ==================== ====================
SS     572.7 ps             601.4 ps             387.8 ps             368.4 ps
TT     417.7 ps             438.6 ps             292.1 ps             277.5 ps
FF     331.1 ps             347.7 ps             240.0 ps             228.0 ps
====== ==================== ==================== ==================== ====================

Parasitics
----------

The SPEF of the final stage and sign-off's extraction use the same rules file
but split the capacitance differently. The flow's file holds 56.5 pF to ground
and 34.6 pF of coupling, sign-off's 38.2 pF and 47.4 pF, and the median net is
16% higher in the flow's file. The check fails at its 2% bar and stays in as a
miss. The hand-off SPEF is the one that the timing views were written from, so
the views and the SPEF agree with each other, but neither agrees with the
parasitics that sign-off times.

The cause is the extractor: the final stage's SPEF comes from the router's own
extraction, sign-off's from OpenROAD's with the platform's rules and via
resistances. Since commit 28efe76 the hand-off SPEF is extracted from the final
DEF by OpenROAD with those rules (``flow/extract.tcl``), and the timing views and
their reference sessions are timed on it. On the layout of commit 8bbfda9 the
check passes: 44,939 nets and 86.196 pF at each corner, +0.00% against sign-off's
extraction. The layout stages still time on the router's extraction, which
reads about 6% more capacitance; their slack was within 20 ps of sign-off's on
that layout (setup +108.8 ps by the flow, +112.2 ps by sign-off; hold +13.5 ps and
+12.9 ps).

Broken inputs
-------------

Each check was run once on an input broken on purpose. None of these is kept;
the one kept for sign-off's faults check is the swapped corner of the timing
views (``tests/cases/corner_swap.py``).

========================= ============================================ ==============================================
Check                     Broken input                                 Result
========================= ============================================ ==============================================
``handoff-check-lef``     ``upd_valid`` moved 0.072 um along the east  both named, ``2 misses``, exit 1
                          edge, and the M5 obstruction dropped
``handoff-check-lef``     height 194.436 um, one M9 ``VDD`` strap      both named, ``2 misses``, exit 1
                          dropped
``handoff-check-lib``     5 ps added to the rising clock-to-output     ``pred_hit late: block 459.06 ps, view
                          of ``pred_hit`` in ``btb_func_SS``           464.54 ps``, exit 1
``handoff-check-lib``     3 ps added to the setup of ``upd_valid``     ``upd_valid late: block 988.01 ps, view
                                                                       985.01 ps``, exit 1
``equivalence-final``     one AND2x2 of the netlist made an OR2x2      ``NOT-EQUIVALENT (exit 1)``, make fails
``handoff-check-spef``    sign-off's SPEF without its last 10,155 nets 10,155 nets missing and -42.82%, exit 1
``handoff-check-spef``    a layout file other than the DEF that        refused before comparing, exit 1
                          sign-off judged
========================= ============================================ ==============================================

A setup change of 3 ps on the rising table of ``upd_valid`` alone moved the
port's worst slack by only 0.99 ps, since the falling table held the worst
slack until the rising one passed it. The check holds
the worst figure of each port, so an arc that binds nowhere can be wrong by
more than the bar unseen. Sign-off's own SPEF given as the hand-off one passed
the SPEF check with 0.00%.

Not checked
-----------

* ``netlist/btb.pg.v`` is not compared with ``netlist/btb.v`` or proved.
* The GDS is judged by sign-off's ``drc`` and ``lvs`` only, not by a hand-off check.
* The resets are left out of the port comparison, since they are bounded by a
  maximum delay and not timed against a clock.
* The manifest is not compared by sign-off, because the GDS merge writes its
  date into the file and a rebuild never equals it.
