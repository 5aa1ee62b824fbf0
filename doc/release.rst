Jararaca-BTB release 1.0
========================

Release 1.0 is the layout of commit 8bbfda9, built from the RTL frozen at commit
6e3fb34. The README gives its targets and results, the integration guide how the
top uses it.

Views
-----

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
------------

On the layout of commit 8bbfda9, in the working tree:

- ``signoff run signoff/btb.toml --record``: SIGNOFF PASS, 30 checks passed,
  recorded at commit c4e299e.
- ``make clock-report``, ``make hold-report``, ``make scan-shift``, ``make
  vt-share``, ``make check-floorplan-final``, ``make check-eco`` and ``make
  handoff-checks``: all pass.

From clean clones of the release commit, the runs in `Release runs`_ below.

What was not run
----------------

- Sign-off's DRC deck ran on 116 of the die's 580 windows, drawn by its seed. The
  other windows were not checked by the deck.
- ASAP7 has no LVS deck. LVS traced every pin through the GDS's metal and vias, and
  no device was extracted. The memories are black boxes taken as their LEF pins.
- No flat timing with a top. The block's views were checked against its own timing.
- Timing and power of the memories come from typical-only views, derated by 10%.
- The power figure is a simulated workload without cell delays, so glitch power is
  left out.

Known weaknesses
----------------

The README lists them under Open and known weaknesses, and the integration guide
gives those that reach integration (memory views, IR fed at the block's pins, DRC
sample, limits of the views).

Release runs
------------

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
