# zfeq

zfeq is the QR-based zero-forcing block equalizer of one TD-SCDMA carrier, for a base-station baseband chip in IHP
SG13G2. Per time slot it jointly detects up to eight codes at spreading factor 16 over two receive branches, by a
CORDIC Givens factorization of the banded system matrix and back substitution, and sends the soft symbols exactly
46,656 cycles of its 138.24 MHz clock after the slot's last data chip. The datapath and its 13 SRAMs form the
partition zfeq_core on a switched supply (VDD_EQ); the register port, the power-state controller, the clamps and the
output registers sit in an always-on strip at the top level zfeq.

![zfeq_core routed](doc/images/zfeq_core_routed.png)

*zfeq_core routed (release run r08, `make picture-core`; release 1.2's ECO layout looks the same at this scale):
SRAMs in the west, centre and east zones with their pin edges toward the central band and its pin channels.
doc/images/zfeq_routed.png (`make picture-top`) shows the top, with zfeq_core as its block view and the strip at the
east edge, and doc/images/zfeq_core_eco1_cells.png (`make picture-eco`) the cells that ECO 1 added.*

**Release 1.2 is declared at commit befd59e, run r11: release 1.1 with functional ECO 1. The design is not signed
off.** ECO 1 corrects release 1.1's re-enable fault (doc/design_review.rst, finding 15): a COMMIT that clears ENABLE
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

## Release 1.2 beside release 1.1

Sign-off figures of release run r11 (runs/r11_release.rst), equal to r09's. Release 1.1's equal r08's.

| Figure | zfeq_core 1.1 | zfeq_core 1.2 (ECO 1) | zfeq 1.1 | zfeq 1.2 (ECO 1) |
|---|---|---|---|---|
| verdict | PASS | PASS | OPEN (mutants, port buffers) | OPEN (the same, and frozen with its goals, 'tool:') |
| setup, func slow | +0.603 ns | +0.515 ns | +0.946 ns | +0.964 ns |
| setup, scan_shift slow | +1.157 ns | +1.141 ns | +3.031 ns | +3.016 ns |
| hold, fast | +0.130 ns | +0.130 ns | +0.108 ns | +0.108 ns |
| DRC, LVS | 0, clean | 0, clean | 0, clean | 0, clean |
| power, IR drop | 59.95 mW, 0.229% | 59.98 mW, 0.229% | 61.04 mW, 0.088% | 61.08 mW, 0.088% |
| coverage, lines / branches | 98.3% / 97.1% | 98.5% / 97.3% | 98.5% / 97.5% | 98.7% / 97.7% |
| mutants, all / control | 27 of 30 / 17 of 20 | 27 of 30 / 17 of 20 | 23 of 30 / 17 of 20 | 24 of 30 / 17 of 20 |
| ECO size | | 528 cells added (goal 580), 299 removed, 0 moved or resized; 1,170 nets rerouted (goal 1,290) | | top database kept |

The ECO's cells (doc/images/zfeq_core_eco1_cells.png, `make picture-eco`) sit in the central band toward the east
memories, near the registers whose cones they replace. Release 1.2's hand-off views come
from `make eco-views`; the LEFs of both levels are release 1.1's (doc/integration.rst).

## Targets and results

Figures are release 1.1's, from the release run r08 (`make signoff` on a clean checkout of 89de85f,
runs/r08_release.rst), which r09 and r11 repeated, unless a row names another run; release 1.2's are in the table above. Sign-off times every mode at the slow and fast corners on extracted wires with 5% derates.

| Target | Specification | Measured (r08) | State |
|---|---|---|---|
| clk at the slow corner (1.08 V, 125 C) | 7.233 ns, setup uncertainty 0.22 ns, hold 0.05 ns, 5% derates | setup +0.603 ns (zfeq_core), +0.946 ns (zfeq); hold +0.130 ns and +0.108 ns at the fast corner | met |
| reg_clk, scan shift | 25 MHz asynchronous; 20 MHz | every mode timed at both levels; scan_shift setup +1.157 ns (zfeq_core), +3.031 ns (zfeq) | met |
| flat timing across both levels | every mode and corner | setup +0.599 ns, hold +0.061 ns (`make check-flat-timing`) | met |
| port budgets | samples 3.3 ns, estimates 2.9 ns, register port 16 ns, symbols 3.6 ns | sign-off port and skew items pass at both levels | met |
| fixed latency | exactly 46,656 cycles | 46,656 (bench, all slots; gate level too) | met |
| factorization cycles, K = 8 | at most 58,000 | 50,128, equal to the schedule model of doc/plan.rst | met |
| bench | self-checking against the model | 12 runs pass on the RTL, and at gate level on the synthesized and final netlists from random and all-ones starts; the bound checks pass in `make check-bench-probes` | met |
| coverage | 90% of lines and branches at freeze | zfeq 98.5% / 97.5%, zfeq_core 98.3% / 97.1% | met |
| mutants | 85% of 30, 70% of 20 in control | zfeq: 23 of 30, with 0, 10 and 19 proved equivalent 23 of 27 (85.2%); 5 and 13 proved in part; 17 of 20; zfeq_core: 27 of 30, 17 of 20 | open at zfeq, listed |
| size | about 31,000 instances | zfeq_core 78,482 cells at synthesis, 95,139 placed; strip 1,424 at synthesis | corrected, see runs/synthesis_cells.rst |
| outline | about 2:1, long side east-west, 52% starting utilization, scan pins south; locked die areas | zfeq_core 3,058 x 1,531 um (4,681,615 um2, limit 4,690,000) at 52% (60.4% routed); zfeq 3,182 x 1,546 um (4,920,054 um2 by sign-off, limit 4,930,000) | met |
| layers | signals Metal1 to Metal5, grids Metal5 and TopMetal1, no TopMetal2 | routing and floorplan checks pass | met |
| scan | full scan, chains within one domain | chains 0-7 in zfeq_core, 8 (reg_clk) and 9 (clk) in the strip; all ten shift in simulation on the final netlists (5,392 steps, r10); zfeq_core's scan_en tree passes inverter pairs from the clock tree stage's repair, which the trace of `make check-scan-top` refuses (r10, finding 19); scan_en reaches every scan flop within 10.9 ns at slow (`make measure-scan-enable`, r10) | chains met; scan_en tree open, listed |
| clock gating | per unit, test enable from scan_en | 9 unit gates and 1,080 inferred, every test enable on scan_en | met |
| equivalence | netlists equal to the RTL | equivalence proofs of the placed and routed zfeq_core from reset; sign-off's equiv and rtl at both levels, every register paired by name (zfeq_core: 13,877 of 14,074 next states proved, 197 arithmetic points on random runs) | met |
| static IR drop | 2% at 1.25 x full-slot power | 0.229% (zfeq_core) + 0.088% (the top's own wires) at the workload's 61.0 mW, 0.40% at 1.25 times it | met |
| DRC, LVS | clean, no waiver | 0 markers and LVS clean at both levels | met |
| power-up simulation | domain unknown, power-up, one-code burst slot bit-exact, no output or always-on flop unknown | the whole domain held unknown while off; 2 slots of 22 symbols bit-exact with a power-down in between and no STATUS flag, seeds 1 to 3; routed delays at slow and fast (`make check-power-up`) | met |
| clamp and rail script | every crossing clamped, every cell on its rail | 148 of 148 crossings clamped by connectivity and function; every standard cell on its region's Metal1 rails (`make check-domain-layout`) | met |
| clock figures | project's limits: clk skew 0.35 ns, memory clock lead 0.5 to 1.0 ns | skew 0.281 ns at slow across both levels; leads 0.602 (resp) to 0.981 ns | met |
| global route | no overflow before detailed routing | 0 in zfeq_core (1 track on 1 gcell in r06 and r07, 10 on 8 in r05) and 0 in zfeq; the gate now stops on any | met in r08, not by a fix at its cause |

## What is closed and what is open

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

## Release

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

## Building and testing

The test command is `.ci/run` (or `make ci`): lock, design, bench, coverage and mutants of both levels, the unit
tests, the flow of zfeq_core to global placement with its gates, the equivalence proof of that netlist, the early
sign-off of both levels, the floorplan and scan check, the formal proofs, the engine-cycle expectation, the bench's
bound checks and the own checks that need no routed layout, each with its bad cases. It ends with a line
`N passed, N failed`. It also runs ECO 1's configurations (lock, design, bench, coverage, mutants) and unit test.
From a clean checkout of 6997df6 with an empty HOME and 15 threads (`.ci/run`) it gave 30 passed, 0 failed in
1,069 s (befd59e, before the ENGINE_CYCLES unit test: 28 passed, 0 failed, 1,004 s).

`make signoff THREADS=14` rebuilds release 1.1 from a clean checkout to GDS and the hand-off views, applies ECO 1
(eco/README.rst) and builds release 1.2's views, runs `signoff run` on zfeq_core, zfeq, zfeq_core_eco1 and zfeq_eco1
one after the other, and runs every own check (doc/checks.rst) beside them, release 1.1's and then those on the ECO's
layout (`make eco-checks`), among them the routed-layout checks that CI leaves out. zfeq_core's sign-off comes before
the top's, whose LVS and levels items rest on it. The ECO stops unless release 1.1's layouts come out exactly as
recorded (eco/release_def.sha256); fourteen threads is the count they were recorded at.

Other targets: `make gds-core`, `make abstract-core`, `make gds-top`, `make abstract-top`, `make views`,
`make update-views` (refreshes the committed top views), `make eco-rtl`, `eco-synth`, `eco-core`, `eco-top-gds`,
`eco-views`, `update-eco-views`, `eco-checks`, `picture-eco` (the ECO's targets, eco/README.rst),
`make picture-core`, `make picture-top`, `make equiv-core`,
`make equiv-final`, and the own checks `make check-floorplan`, `check-reset-x`, `check-reset-x-gates`,
`check-scan-shift`, `check-scan-top`, `measure-scan-enable` (a measurement), `check-domain-layout`, `check-power-up`, `check-west-ports`,
`check-flat-timing`, `check-clock-figures`, `check-proofs`, `check-engine-cycles` and `check-bench-probes`, most with a
`-bad` target. Unit tests: `make -C tests/unit/givens`, `tests/unit/backsub`, `tests/unit/core`,
`tests/unit/top`, `tests/unit/eco1` (ECO 1's ENABLE cases, with `frozen-fails` and `review-fails`) and
`tests/unit/cycles` (ENGINE_CYCLES against the schedule model when the next slot's samples meet a run, with `bad`).
Cases for the bench come from `python3 tests/cases/gen_cases.py`, and the engine's expected cycle
counts from `python3 tests/cases/gen_engine_cycles.py`.

Required tools: the machine's `signoff` command (sign-off; only SIGNOFF PASS is signed off), the synthesis, place and
route, simulation and equivalence tools described in [tools/README.rst](tools/README.rst), Yosys with slang (the
register names) and SymbiYosys with z3 (the formal proofs), OpenROAD for pictures, KLayout's Python module for the GDS
merge, Verilator, Python 3 and the IHP SG13G2 kit at `$PDK_ROOT`. build/ is created by the Makefile; nothing in it is
committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, integration notes, own checks |
| model/ | bit-exact reference model and the engine's schedule model |
| rtl/ | RTL, one module per file; `rtl/files.f` lists them; frozen at release 1.1 |
| eco/ | ECO 1: RTL and bench patches, the layout stage, its checks and estimate |
| tb/, tests/ | top-level testbench and its bound probes, unit tests, own checks, formal proofs, generated cases with their generators |
| constraints/, upf/ | SDC by level and mode, power intent |
| flow/, tools/ | layout stages and settings of both levels; the tool layer |
| views/ | the top's LEF and Liberty, generated by `make update-views`; release 1.2's in views/eco1 (`make update-eco-views`) |
| signoff/ | sign-off configurations, locked limits, open items |
| runs/ | run table and records |
| ci/, .ci/ | CI checks |
