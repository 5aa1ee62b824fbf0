Runs
====

Each row is one run of the flow at the commit named. Slacks are the worst over
the functional mode at the slow corner (setup) and the fast corner (hold), in ps.
Synthesis rows give synthesis's own estimate with ideal clocks. Area is the
standard-cell area of the run's last stage, taps and fill aside. The records
beside this file give the paths, the diagnosis and the fix of each run that
decided something.

========== ================ =========== ========== ========= ========= ================ ======== ============= ===========================
Commit     Stage reached    Cells       WNS        TNS       Hold      Overflow         DRC      Area (um2)    Record
========== ================ =========== ========== ========= ========= ================ ======== ============= ===========================
52f0b2a    synthesis        30,996      -338       -15,600   n/a       n/a              n/a      4,676         `First synthesis`_
cf63936    synthesis        34,294      -389       -6,483    n/a       n/a              n/a      5,205         `First synthesis`_
cf63936    detailed place   38,202      -8.3       -16.6     n/a       n/a              n/a      n/a           `First placement`_
199b6ad    synthesis        34,523      +78        0         n/a       n/a              n/a      n/a           `First synthesis`_
8795cc6    detailed route   45,004      +128.9     0         +4.8      86 edges, 1 trk  7        7,012         `First route`_
7a4db22    sign-off (fail)  44,506      +110.8     0         +6.9      71 edges, 1 trk  0        6,819         `First sign-off`_
6e3fb34    sign-off (pass)  44,506      +110.8     0         +6.9      71 edges, 1 trk  0        6,819         `First sign-off`_
cf074ed    make signoff     44,506      +110.8     0         +6.9      71 edges, 1 trk  0        6,819         `First sign-off`_
4a600f2    sign-off (pass)  46,818      +93.0      0         +11.2     78 edges, 1 trk  0        6,960         `Hold margin`_
7dea0ec    make signoff     46,818      +93.0      0         +11.2     78 edges, 1 trk  0        6,960         `Hold margin`_
91daf63    layout checks    41,604      +131.8     0         +12.9     39 edges, 1 trk  0        6,642         `Hold at its cause`_
8bbfda9    sign-off (pass)  42,097      +112.2     0         +12.9     32 edges, 1 trk  0        6,700         `Hold at its cause`_
9511dc2    ECO 1 layout     42,128      +112.2     0         +12.9     32 edges, 1 trk  0        6,704         `ECO 1`_
4f05e7f    1.1 at 1.0 GHz   42,128      +1.2       0         +12.9     32 edges, 1 trk  0        6,704         `Speed grade`_
189d471    timing ECO       42,128      +56.6      0         +12.9     32 edges, 1 trk  0        6,704         `Speed grade`_
7d33ad0    ECO 2 layout     42,130      +56.7      0         +12.9     32 edges, 1 trk  0        6,704         `ECO 2`_
29932d3    ECO 2 layout     42,129      +56.7      0         +12.9     32 edges, 1 trk  0        6,704         `ECO 2`_
f610711    spare layout     42,957      +56.6      0         +12.9     32 edges, 1 trk  0        6,805         `Spare cells`_
a000f7d    ECO 3 layout     42,957      +56.5      0         +12.9     32 edges, 1 trk  0        6,805         `ECO 3`_
========== ================ =========== ========== ========= ========= ================ ======== ============= ===========================

Overflow counts gcell edges over the capacity that the global router keeps for
detailed routing, with none over the physical track count. The ECO 1 row keeps
1.0's global route, since its incremental route stored no new congestion
marker, and its slacks are sign-off's. The two speed-grade rows time release
1.1's layout with the 1.0 GHz constraints, before and after the timing ECO,
which changed 144 cells in place and kept the global route. The ECO 2 rows are
sign-off's figures at 1.0 GHz; the first kept a needless hold cell. The spare
row keeps 1.3's global route, since only the tie nets were routed, and its
cells count the 828 spares and tie cells. The ECO 3 row moved one pin and
routed two nets again, and keeps 1.4's global route and cells.

.. _First synthesis: 01_first_synthesis.rst
.. _First placement: 02_first_placement.rst
.. _First route: 03_first_route.rst
.. _First sign-off: 04_first_signoff.rst
.. _Hold margin: 06_hold_margin.rst
.. _Hold at its cause: 08_hold_at_cause.rst
.. _ECO 1: 11_eco1_disable.rst
.. _Speed grade: 12_speed_grade.rst
.. _ECO 2: 13_eco2_stall_counter.rst
.. _Spare cells: 15_spare_cells.rst
.. _ECO 3: 16_eco3_reclaim_walk.rst

Other records: the clock measurement (`07_clock_measurement.rst`_), the worst
paths and the congestion reading (`09_worst_paths.rst`_), the hand-off view
checks (`10_handoff_checks.rst`_) and the clock edges that each simulator sees in
the bench (`14_simulator_edges.rst`_), which ran no flow. The 91daf63 row ran every layout check and
passed them, but its clock skew of 108.8 ps at SS, held words included, was over
the specification's 80 ps; the 8bbfda9 layout bounds it.

.. _07_clock_measurement.rst: 07_clock_measurement.rst
.. _09_worst_paths.rst: 09_worst_paths.rst
.. _10_handoff_checks.rst: 10_handoff_checks.rst
.. _14_simulator_edges.rst: 14_simulator_edges.rst
