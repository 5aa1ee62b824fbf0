The project's own checks on broken inputs
=========================================

Each check that the project writes was run once on an input broken on purpose,
to see it fail. The broken inputs of this first round were not kept. A bad
input for each own check now stands in ``tests/cases/``, and sign-off's faults
check plants each in a copy of the project and sees the check fail (entries
``[[fault]]`` of ``signoff/btb.toml``, two of them only at a release).

=========================== ========================================= ===============================================
Check                       Broken input                              Result
=========================== ========================================= ===============================================
Four-state run              copy of the RTL at commit 52f0b2a whose   ``unknown 251``, ``XPROP FAIL``, exit 1
(``make xprop``)            update path lost the reset value of
                            ``clear_active``
Floorplan and scan targets  placed DEF with bank 2's low macro turned ``bank 2: low macro N, high macro N``, exit 1
(``make check-floorplan``)  from MY to R0
Scan shift                  copy of the final netlist with one scan   chain 10: 133 of 257 bits wrong, first at edge
(``make scan-shift``)       input moved to another net                568, exit 1; the other 15 chains clean
Scan chain trace            DEF copy with one scan input removed      ``chain 10: FAIL SI of u_target.pred_position[3]
                                                                      comes from None``, exit 1
Vt share                    the final DEF with a limit of 1%, and a   1.27% and 47.47% reported, FAIL, exit 1
(``make vt-share``)         DEF copy with common cells renamed to
                            SLVT
Clock measurement           flow settings with the skew limit         ``over: skew`` at every corner of ``clk``,
(``make clock-report``)     lowered to 30 ps                          exit 1
Placement checks            constraints with an endpoint left         the unconstrained endpoint and the unmatched
(``make ci-place``)         unconstrained, and with a name that       name reported, exit 1
                            matches nothing
Hand-off views              the SS and FF timing views swapped        exit 1
(``make handoff-check``)
=========================== ========================================= ===============================================

The four-state check, the floorplan check and the clock measurement were run at
commits 52f0b2a, 34186ff and daef4f4. The others were run on the working tree
while their scripts were written, before their first commit.
