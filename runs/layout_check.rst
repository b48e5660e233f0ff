Layout check: TopMetal2 and the IR split
========================================

``make layout-check`` runs ``scripts/layout_check`` on both levels. It covers two
targets that sign-off does not measure. TopMetal2 is the chip's, so no level may
draw on it, and the specification's 3% static drop per rail is shared between the
levels, whose drops add.

TopMetal2
---------

Layer numbers are read at run time from the kit's layer table, and the flow's
``sg13g2.map`` must stream TopMetal1 and TopMetal2 to the same numbers. We count,
flat through the hierarchy, every shape (box, polygon, path and text) on every
datatype of layer 134 (TopMetal2: drawing, label, pin, net, boundary, mask,
filler, nofill, slit, text and the rest) and of layer 133 (TopVia2). Any such
shape fails the level. TopMetal1 is counted as well, and a level without it fails,
since its layers were then not read.

The wide-line spacing rule TM2.bR is measured in any case. Its values (5 um space
where a line is wider than 5 um and the run is over 50 um) come from the kit's
rule table. Drawing, pin and fill are merged, every space under 5 um with a
common run over 50 um is found, and those where a wide line makes that run are
reported with their place.

IR split
--------

Each level gives two readings per rail from its last whole sign-off run. One is
the item ``drop/NET`` of the ir check in ``build/signoff/LEVEL/report.json``
(worst cell, which sign-off judges against its 1.5%). The other is the solver's IR
report in ``build/signoff/LEVEL/ir/NET.log`` (worst node of the grid). The worse
of the two is the level's figure, and the sum over the levels per rail must stay
within 3%. A missing report, an unread line or a report of another GDS than the
one in the build fails.

Self test
---------

``make layout-check-selftest`` passed. Its bad inputs failed with these lines:

::

    TOPMETAL2 FAIL topmetal2_bad draws 12 shapes on TopMetal2 and TopVia2, which belong to the chip
    TM2.bR topmetal2_bad violation space 3.000 um run 80.000 um at (10.000, 0.000) to (13.000, 80.000)
    TM2.bR topmetal2_bad violation space 3.000 um run 80.000 um at (110.000, 0.000) to (113.000, 80.000)
    TM2.bR FAIL topmetal2_bad has 2 violations
    IR_SPLIT FAIL VDD 1.4 + 1.7 = 3.1 % (at most 3)
    IR_SPLIT PASS VSS 0.9 + 1.05 = 1.95 % (at most 3)
    IR FAIL absent: no sign-off report at tests/cases/layout_check_ir/absent/report.json
    IR FAIL cse_slice VDD: unread figures nan V and -nan % in tests/cases/layout_check_ir_unread/cse_slice/ir/VDD.log

The generated layout (``tests/cases/topmetal2_bad.py``) places a pair of 10 um
lines 3 um apart over 80 um twice through a cell. Three further pairs keep the
rule (wide lines 6 um apart, 4 um lines 3 um apart, wide lines 3 um apart over
40 um) and were not reported. The IR cases are fabricated reports in sign-off's
format under ``tests/cases/layout_check_ir`` and ``layout_check_ir_unread``.

Run on the design
-----------------

The check was run at commit 9fada91 on these layouts:

=========  ==================================  ================  ============
Level      GDS                                 Written (UTC)     sha256
=========  ==================================  ================  ============
cse_slice  ``build/flow/cse_slice/final.gds``  2026-12-24 08:27  295800d28e26
uvira_cse  ``build/flow/uvira_cse/final.gds``  2026-12-24 15:14  61bb9021ad50
=========  ==================================  ================  ============

Neither level draws on TopMetal2 or TopVia2 (0 shapes each), with 4,285
TopMetal1 shapes in the slice and 44,531 in the top, whose count includes its four
slices. TM2.bR found nothing to measure.

The slice's whole sign-off run of 15:25 (verdict FAIL, on gatesim) is of the same
GDS, and its ir check passed. Its figures:

=====  ==============================  ======================  ========
Rail   Worst cell (sign-off)           Worst node (IR report)  Level
=====  ==============================  ======================  ========
VDD    0.2858% (3.43 mV, input5953)    0.29% (3.43 mV)         0.29%
VSS    0.05417% (0.65 mV, input5953)   0.05% (0.65 mV)         0.05417%
=====  ==============================  ======================  ========

The top has no whole sign-off run yet, so the check failed, as it must:

::

    IR FAIL uvira_cse: no sign-off report at build/signoff/uvira_cse/report.json
    IR_SPLIT FAIL not every level has its figures, so no sum is made
    LAYOUT_CHECK FAIL 2 failures

The sum per rail is therefore not yet made. With the slice at 0.29% on VDD, the
top may take up to 2.71% before the split fails, and its own limit of 1.5% is
judged by sign-off. ``make signoff`` runs this check after both sign-off runs.
Its shape was checked with ``make -n signoff`` only.

Run on the layouts of commit 90ba97d
------------------------------------

``make layout-check`` at 19:11, after the slice's whole sign-off run of 17:58
and the top's of 18:24 (both SIGNOFF PASS), on the GDS of each level built at
commit 90ba97d (the slice's is the same as at 11bfafb). It passed:

::

    TOPMETAL2 cse_slice PASS no shape on TopMetal2 or TopVia2
    TM2.bR cse_slice space 5 um where a line is wider than 5 um over a run above 50 um: 0 merged shapes, 0 wide, 0 long runs closer than 5 um, 0 violations
    TOPMETAL2 uvira_cse PASS no shape on TopMetal2 or TopVia2
    TM2.bR uvira_cse space 5 um where a line is wider than 5 um over a run above 50 um: 0 merged shapes, 0 wide, 0 long runs closer than 5 um, 0 violations
    IR cse_slice VDD worst 0.29 %
    IR cse_slice VSS worst 0.05417 %
    IR uvira_cse VDD worst 0.8536 %
    IR uvira_cse VSS worst 0.8511 %
    IR_SPLIT PASS VDD 0.29 + 0.8536 = 1.144 % (at most 3)
    IR_SPLIT PASS VSS 0.05417 + 0.8511 = 0.9052 % (at most 3)
    LAYOUT_CHECK PASS

The top's analysis feeds its grid at the TopMetal1 straps (sign-off's ideal
supplies), as the slice's does; both levels' drops stay within their 1.5%
shares, and the sums within the 3% per rail.
