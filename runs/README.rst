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
========== ================ =========== ========== ========= ========= ================ ======== ============= ===========================

Overflow counts gcell edges over the capacity that the global router keeps for
detailed routing, with none over the physical track count.

.. _First synthesis: 01_first_synthesis.rst
.. _First placement: 02_first_placement.rst
.. _First route: 03_first_route.rst
.. _First sign-off: 04_first_signoff.rst
.. _Hold margin: 06_hold_margin.rst
