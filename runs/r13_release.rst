==============================================================
r13: release run of 1.1 and ECO 1 with the except list's check
==============================================================

A clean checkout of commit 5d8afd5 (a new worktree with an empty build/) ran
``make signoff THREADS=14 SIGNOFF_ARGS=--record``, as r11 did for befd59e (runs/r11_release.rst). Between the two
commits no input of a layout or of a sign-off item changed: the run adds make check-eco-except and its bad case to the
ECO's own checks, and the tree trial of r12 left the ECO stage as it was. It took 8,639 s and ended with make's error,
from check-scan-top alone, as r11.

Layouts
=======

Every DEF equals r11's, header lines aside: release 1.1's zfeq_core (``727bdde0...``) and zfeq (``028178d7...``), and
ECO 1's zfeq_core (``567d5a0e...``). The ECO's start checks passed on the recorded hashes, and its LEF check passed as
before (813 added shapes outside release 1.1's OBS, none within reach of the top's router).

Sign-off
========

::

    SIGNOFF PASS zfeq_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN zfeq (not signed off): 29 passed; open: mutants, electrical; not applicable: frozen, faults, record
    SIGNOFF PASS zfeq_core_eco1: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF OPEN zfeq_eco1 (not signed off): 28 passed; open: mutants, frozen, electrical, goals; not applicable:
      faults, record

Every figure that ``--record`` writes came out equal to r11's: runs/signoff.csv is unchanged.

Own checks
==========

As in r11, at both revisions: every check passes and every bad case fails as it must, but for check-scan-top's trace
on the final netlists (the listed miss scan-enable-final: 0 of 14,073 and 0 of 14,074 zfeq_core scan flops through
buffers alone; 1,774 buffers and 889 inverters, up to 22 deep; the strip's 377 pass; the shift of all ten chains
passes). Flat timing setup +0.599 ns, hold +0.061 ns (ECO 1 +0.058 ns); scan_en at most 10.892 ns (ECO 1 10.839 ns)
after the port at slow, hold slack -1.310 ns at the strip. The new check on ECO 1:

::

    signoff/zfeq_core_eco1.toml: the except list holds the 299 removed cells of build/eco1/zfeq_core/reports/eco_cells.txt
    the except list check failed a report without one removed cell, as it must
