Whole sign-off of the top
=========================

First run
---------

The first ``signoff run signoff/uvira_cse.toml --record`` started at 15:34 on
the top routed from commit ee3a305's RTL (layout of 15:14) with the slice of
08:26, on 8 cores. It was stopped after 25 minutes, during drc, once the
layouts of both levels had changed (below); it recorded nothing. The checks
that had ended:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    FAIL  structure    5 of 6 items passed, 27 s
    PASS  placement    3 of 3 items passed, 88 s
    PASS  parasitics   3 of 3 items passed, 110 s
    PASS  electrical   19 of 19 items passed, 112 s
    PASS  grid         7 of 7 items passed, 115 s
    PASS  antenna      1 of 1 items passed, 115 s
    PASS  corners      12 of 12 items passed, 117 s
    PASS  slack        45 of 45 items passed, 118 s
    PASS  bench        14 of 14 items passed, 121 s
    FAIL  crossings    1 of 3 items passed, 122 s
    PASS  equiv        6 of 6 items passed, 126 s
    PASS  clocks       16 of 16 items passed, 193 s
    PASS  constrained  19 of 19 items passed, 193 s
    PASS  exceptions   3 of 3 items passed, 194 s
    PASS  sdc          21 of 21 items passed, 194 s
    PASS  macros       11 of 11 items passed, 295 s
    PASS  coverage     3 of 3 items passed, 305 s
    PASS  power        4 of 4 items passed, 665 s
    PASS  routing      6 of 6 items passed, 669 s
    PASS  gatesim      20 of 20 items passed, 781 s
    PASS  ir           2 of 2 items passed, 794 s
    FAIL  rtl          5 of 6 items passed, 863 s
    PASS  lvs          11 of 11 items passed, 981 s
    PASS  mutants      2 of 2 items passed, 1443 s

Causes and what followed:

- structure: ``ahb_htrans[0]`` is read by nothing. AHB-Lite's IDLE and BUSY
  differ from NONSEQ and SEQ in bit 1 alone, and the slave takes a SEQ like a
  NONSEQ, so the input is now listed under [[allow]] with that reason.
- crossings: the configuration named only the reset ports, as synchronizer
  crossings. Every crossing between the clocks is now listed with its scheme:
  the two reset synchronizers (reset), the handshake's request, acknowledge
  and ready synchronizers (synchroniser), the address, write data and
  direction into the core and the read data back (qualified), and
  ``hresetn`` into the flop that notes an address phase during the reset
  release (other, with its reason; the bench makes an access in the first
  ``hclk`` cycle after ``hresetn``). ``signoff run --only crossings,structure``
  then passed both.
- rtl: 72 registers of the four dwell sequencers differed from the RTL, all
  of them the one-bit per-carrier flags held as unpacked arrays and the
  table words built from them. Held as packed vectors, the same RTL passes
  ``--only rtl`` on the rebuilt top.
