=========================================
How releases 1.0 to 1.2 were reached
=========================================

The README of release 1.2 (commit 5f0e77b) gave the state of the design as below. It is kept here as written then,
with release 1.3's figures in the README and runs/index.rst.

Release 1.2
===========

Release 1.2 is declared at commit befd59e, run r11: release 1.1 with functional ECO 1. The design is not signed
off. ECO 1 corrects release 1.1's re-enable fault (doc/design_review.rst, finding 15): a COMMIT that clears ENABLE
in mid-slot and one that sets it now drop the cut slot and restart with the new configuration. The frozen RTL and flow
are unchanged and still build release 1.1; the change is a patch (eco/rtl.patch) that a scripted stage puts into
release 1.1's routed zfeq_core (eco/README.rst), and the top keeps its routed database. The release run r11 ran
`make signoff` on a clean checkout of befd59e (runs/r11_release.rst): release 1.1 rebuilt with its layouts exactly as
recorded (DEF hashes), then ECO 1, then the sign-off of all four configurations and every own check. Its layouts and
every recorded sign-off figure equal those of r09 on e65493d, where release 1.2 was first declared (runs/
r09_release.rst); befd59e adds the scan check on the final netlists and the scan enable measurement, records and
documents. zfeq_core_eco1 ends SIGNOFF PASS (31 passed), with the re-enable cases in its framing run on the patched
RTL and both netlists, and its faults, frozen item and ECO-size goals passing. zfeq_eco1 ends SIGNOFF OPEN (28
passed) on release 1.1's two rows (mutants, 24 of 30 in the ECO's draw; the port-buffer 'tool:' row) and on the frozen
item, which cannot compare the top's kept layout with itself, and the two goals that item measures ('tool:' rows in
signoff/pending; `make check-eco-top-kept` stands in). Release 1.1 gives its r08 verdicts again: zfeq_core PASS (29),
zfeq OPEN on its two rows. At both revisions every own check passes (netlist proof, LEF and kept-top checks on the
ECO, power-up seeds 1 to 3 and routed delays, domain layout, flat timing with setup +0.599 ns and hold +0.061 ns, or
+0.058 ns on the ECO, clock figures, west ports, the proofs) but the scan check's trace on the final netlists, the
listed miss below: zfeq_core's scan enable tree passes inverter pairs that release 1.1's clock tree stage added
(design review, finding 19; runs/r10_scan_enable.rst). Its shift of all ten chains passes, and `scan_en` settles
within 10.9 ns. That miss makes `make signoff` end with an error.

Closed and open at release 1.2
==============================

Tried in r12 and dropped: the scan enable tree built again in ECO 1's stage (it fixes the scan check's trace, but
changes zfeq_core's LEF at the `scan_en` pin). Found and traced in r10, confirmed by r11: the cause of the scan
check's miss (design review, finding 19, open), the scan enable delay and the tester's rule for it
(doc/integration.rst, section Test), and the cause of ECO 1's setup loss. Closed in r09: the re-enable fault (design
review, finding 15) by ECO 1, with its two review findings (17, 18) fixed and tested (tests/unit/eco1); READY's bound
after `rst_n` and after a power-up stated exactly and checked by the bench from both ends; every `pwr_ack` that does
not follow `pwr_req` stated and tested in the power run; every interface rule numbered with its check, or its reason
for none (doc/checks.rst). Closed in r08: zfeq_core's flops of four single-bit arrays in the Givens control are named
as the sign-off's RTL reading names them, so its rtl check pairs every register and the [[retimed]] entry is gone
(runs/r08_register_names.rst); survivors 10 and 19 of the all-modules draw are proved equivalent (tests/proofs).
Closed in r07 and r06: see runs/index.rst.

Open, each with its row in signoff/pending:

- zfeq and zfeq_eco1, mutants: 23 of 30 (release 1.1) and 24 of 30 (ECO 1's draw) of the all-modules draw, 85%
  needed. Survivors 0 and 19 are proved equivalent on both RTLs, and 10 on release 1.1's, which makes 23 of 27 and 24 of
  28; 5 (6 in the ECO's draw) and 13 are proved in part, 8 and 12 have no proof.
- zfeq and zfeq_eco1, port buffers: the sign-off command reads zfeq_core's pins as logic at the 74 west ports (a
  'tool:' row); `make check-west-ports` stands in.
- zfeq_eco1, frozen and its two goals: the item refuses a start equal to the final layout, which a kept top database
  gives ('tool:' rows); `make check-eco-top-kept` stands in.
- The scan check on the final netlists of both revisions (scan-enable-final): its trace meets 889 inverters in
  zfeq_core's scan enable tree, put there by release 1.1's clock tree stage, whose setup repair runs without the guard
  that the route stage has (design review, finding 19; runs/r10_scan_enable.rst). The pairs keep the polarity, the
  shift of all ten chains passes, and `scan_en` settles within 10.9 ns; doc/integration.rst gives the tester's timing
  for it. Release 1.1's flow is frozen. A trial of ECO 1's stage that built the tree again on the routed database
  (run r12, runs/r12_eco_scan_enable.rst) made the trace pass, but changed the `scan_en` pin's antenna figures in
  zfeq_core's LEF, which ECO 1 must keep for the kept top, and no tree of buffers alone can keep them; so release
  1.2 keeps the tree, and the fix waits for a revision that may change that LEF.
- Release 1.1 keeps its re-enable fault (reenable-run, release 1.1's configurations only) and the `rst_n` workaround.
- `pwr_ack` is looked at only in OFF and WAIT_ON (design review, finding 16): the fix is in the top's strip, which ECO 1
  leaves as it is, so the chip's switch must hold `pwr_ack` as doc/interface.rst states.
- The hand-off SPEF at slow and fast is the nominal extraction with scaled units, not the kit's minimum and maximum rule
  sets, which read 2.2 to 2.8 times the nominal capacitance that the sign-off uses (runs/r09_eco1.rst).

ECO 1 costs 0.088 ns of zfeq_core's setup slack: a register that got the drop's hold multiplexer drives one more
load (runs/r10_eco_setup.rst); the path meets with +0.515 ns.

Also open: the global route's overflow went to zero in r08 with the placement that the new flop names gave, not by a
fix at its cause; the four variants tried on the r07 layout each moved the last track to another memory corner
(runs/r07_global_route.rst). The size is about 2.5 times the requirement's estimate (runs/synthesis_cells.rst).
Memory test (BIST) is left to the chip (doc/integration.rst).

Releases 1.0 to 1.2
===================

Release 1.2 is commit befd59e, run r11 (first declared at e65493d, run r09, whose layouts r11 rebuilt byte for byte;
the release run r13 on 5d8afd5 rebuilt them again, with every recorded figure equal, runs/r13_release.rst):
release 1.1 with ECO 1. Release 1.1 is commit 89de85f, run r08 (release 1.0
was e687b8f, run r06), and `make` still builds it. What goes to the chip top owner is built by `make eco-views` for
release 1.2 (build/eco1/views) and `make views` for release 1.1 (build/views): GDS, LEF, Liberty at the slow, typical
and fast corners, the final netlist and one with supply pins, SPEF per corner, SDC per mode and the UPF, for zfeq and
zfeq_core. The top's LEF and Liberty are also committed, release 1.1's in views/ and release 1.2's in views/eco1. The
integration notes are in doc/integration.rst and the port and register specification in doc/interface.rst. The
release comes from the best routed database that this flow builds, with the open items above; it is not signed off.
Commits after befd59e hold records (among them the dropped ECO trial r12), documents, a unit test of ENGINE_CYCLES
(tests/unit/cycles) with its CI steps, and the generator and check of the [frozen] except list of zfeq_core_eco1
(eco/frozen_except.py, `make check-eco-except`, which passes in the release run r13 on 5d8afd5, its bad case
failing). None changes the RTL, the flow, the ECO stage, the constraints or a sign-off item.

The RTL has been frozen since commit 0a97d7b, and rtl/ is release 1.1's; release 1.2's RTL is rtl/ with eco/rtl.patch.
The testbench changed after the freeze (interface checks, the extremes and re-enable runs, engine-cycle expectations
from the schedule model, the READY bound and `pwr_ack` cases); release 1.2's bench is tb/ with eco/bench.patch.
