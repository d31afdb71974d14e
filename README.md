# zfeq

zfeq is the QR-based zero-forcing block equalizer of one TD-SCDMA carrier, for a base-station baseband chip in IHP
SG13G2. Per time slot it jointly detects up to eight codes at spreading factor 16 over two receive branches, by a
CORDIC Givens factorization of the banded system matrix and back substitution, and sends the soft symbols exactly
46,656 cycles of its 138.24 MHz clock after the slot's last data chip. The datapath and its 13 SRAMs form the
partition zfeq_core on a switched supply (VDD_EQ); the register port, the power-state controller, the clamps and the
output registers sit in an always-on strip at the top level zfeq.

![zfeq_core routed](doc/images/zfeq_core_routed.png)

*zfeq_core routed (release run r08, `make picture-core`): SRAMs in the west, centre and east zones with their pin
edges toward the central band and its pin channels. doc/images/zfeq_routed.png (`make picture-top`) shows the top,
with zfeq_core as its block view and the strip at the east edge.*

**Release 1.1 is declared at commit 89de85f. The design is not signed off.** The release run r08 rebuilt both levels
from a clean checkout of that commit and ran `make signoff` (runs/r08_release.rst). zfeq_core ends SIGNOFF PASS (29
passed), with its rtl check pairing every register by name and no exception. The top ends SIGNOFF OPEN (29 passed;
open: mutants, electrical), both on rows of signoff/pending: the all-modules mutants (23 of 30 caught, 85% needed;
three survivors proved equivalent, which makes 23 of 27) and the sign-off command's port-buffer item at the 74 west
ports, which it reads against zfeq_core's pins (a 'tool:' row; the west-port check stands in). Every own check
passes. The one later commit that touches the flow (b9f6158) sets the global-route gate to zero overflow, which r08's
route (0 tracks) meets; records and documents follow it.

## Targets and results

Figures come from the release run r08 (`make signoff` on a clean checkout of 89de85f, runs/r08_release.rst) unless a
row names another run. Sign-off times every mode at the slow and fast corners on extracted wires with 5% derates.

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
| scan | full scan, chains within one domain | chains 0-7 in zfeq_core, 8 (reg_clk) and 9 (clk) in the strip; all ten shift in simulation (5,392 steps), scan_en through buffers alone (`make check-scan-top`) | met |
| clock gating | per unit, test enable from scan_en | 9 unit gates and 1,080 inferred, every test enable on scan_en | met |
| equivalence | netlists equal to the RTL | equivalence proofs of the placed and routed zfeq_core from reset; sign-off's equiv and rtl at both levels, every register paired by name (zfeq_core: 13,877 of 14,074 next states proved, 197 arithmetic points on random runs) | met |
| static IR drop | 2% at 1.25 x full-slot power | 0.229% (zfeq_core) + 0.088% (the top's own wires) at the workload's 61.0 mW, 0.40% at 1.25 times it | met |
| DRC, LVS | clean, no waiver | 0 markers and LVS clean at both levels | met |
| power-up simulation | domain unknown, power-up, one-code burst slot bit-exact, no output or always-on flop unknown | the whole domain held unknown while off; 2 slots of 22 symbols bit-exact with a power-down in between and no STATUS flag, seeds 1 to 3; routed delays at slow and fast (`make check-power-up`) | met |
| clamp and rail script | every crossing clamped, every cell on its rail | 148 of 148 crossings clamped by connectivity and function; every standard cell on its region's Metal1 rails (`make check-domain-layout`) | met |
| clock figures | project's limits: clk skew 0.35 ns, memory clock lead 0.5 to 1.0 ns | skew 0.281 ns at slow across both levels; leads 0.602 (resp) to 0.981 ns | met |
| global route | no overflow before detailed routing | 0 in zfeq_core (1 track on 1 gcell in r06 and r07, 10 on 8 in r05) and 0 in zfeq; the gate now stops on any | met in r08, not by a fix at its cause |

## What is closed and what is open

Closed in r08: zfeq_core's flops of four single-bit arrays in the Givens control are named as the sign-off's RTL
reading names them, so its rtl check pairs every register and the [[retimed]] entry is gone
(runs/r08_register_names.rst); survivors 10 and 19 of the all-modules draw are proved equivalent (tests/proofs); the
power-up check's bench drops samples after a slot's last chip (holding them had set EST_LATE) and fails on any STATUS
flag. Closed in r07: the top's scan enable tree is built from buffers after placement (runs/r07_scan_enable.rst), and
resp's memory clock hangs from a buffer beside its clock gate, so every memory clock leads within 0.5 to 1.0 ns
(runs/r07_clock_tree.rst). Closed in r06 (runs/r06_*.rst): the clock skew of both levels, the strip's balance, the
tool layer in tools/, the hand-off views, the power-up simulation with the whole domain unknown, the clamp and rail
check by connectivity, and the engine's schedule stated and modelled.

Open, each with its row in signoff/pending:

- zfeq, mutants: 23 of 30 of the all-modules draw (85% needed). Survivors 0, 10 and 19 are proved equivalent, which
  makes 23 of 27 (85.2%); 10's two proofs are joined by argument. 5 and 13 are proved in part, and 8 and 12 have
  logged evidence but no proof.
- zfeq, port buffers: the sign-off command reads zfeq_core's pins as logic at the 74 west ports (a 'tool:' row, tried
  again with signoff 1.6d in r07 and r08); `make check-west-ports` stands in and fails on a missing buffer, a longer
  wire and a second load.
- The re-enable fault of the frozen RTL (doc/design_review.rst, finding 15): the bench's reenable run fails and stays
  out of the sign-off run lists; doc/interface.rst gives the rst_n workaround.

Also open: the global route's overflow went to zero in r08 with the placement that the new flop names gave, not by a
fix at its cause; the four variants tried on the r07 layout each moved the last track to another memory corner
(runs/r07_global_route.rst). The size is about 2.5 times the requirement's estimate (runs/synthesis_cells.rst).
Memory test (BIST) is left to the chip (doc/integration.rst).

## Release

Release 1.1 is commit 89de85f, run r08 (release 1.0 was e687b8f, run r06). What goes to the chip top owner is built by `make views` (build/views: GDS, LEF,
Liberty at the slow, typical and fast corners, the final netlist and one with supply pins, SPEF per corner, SDC per
mode and the UPF, for zfeq and zfeq_core); the top's LEF and Liberty are also committed in views/. The integration
notes are in doc/integration.rst and the port and register specification in doc/interface.rst. The release comes from
the best routed database that this flow builds, with the open items above; it is not signed off.

The RTL has been frozen since commit 0a97d7b. The testbench changed after the freeze (interface checks, the extremes
and re-enable runs, engine-cycle expectations from the schedule model); the RTL did not.

## Building and testing

The test command is `.ci/run` (or `make ci`): lock, design, bench, coverage and mutants of both levels, the unit
tests, the flow of zfeq_core to global placement with its gates, the equivalence proof of that netlist, the early
sign-off of both levels, the floorplan and scan check, the formal proofs, the engine-cycle expectation, the bench's
bound checks and the own checks that need no routed layout, each with its bad cases. It ends with a line
`N passed, N failed`. From a clean checkout with an empty HOME and 15 threads it gave 23 passed, 0 failed in 660 s on
ff8e0ef, which differs from the release commit 89de85f in the global-route gate, the records and the documents.

`make signoff` rebuilds every level from a clean checkout to GDS and the hand-off views, runs `signoff run` on
zfeq_core and then on zfeq, and runs every own check (doc/checks.rst) beside them, among them the routed-layout checks
that CI leaves out. zfeq_core's sign-off comes first: the top's LVS and levels items rest on its passing run.

Other targets: `make gds-core`, `make abstract-core`, `make gds-top`, `make abstract-top`, `make views`,
`make update-views` (refreshes the committed top views), `make picture-core`, `make picture-top`, `make equiv-core`,
`make equiv-final`, and the own checks `make check-floorplan`, `check-reset-x`, `check-reset-x-gates`,
`check-scan-shift`, `check-scan-top`, `check-domain-layout`, `check-power-up`, `check-west-ports`,
`check-flat-timing`, `check-clock-figures`, `check-proofs`, `check-engine-cycles` and `check-bench-probes`, most with a
`-bad` target. Unit tests: `make -C tests/unit/givens`, `tests/unit/backsub`, `tests/unit/core` and
`tests/unit/top`. Cases for the bench come from `python3 tests/cases/gen_cases.py`, and the engine's expected cycle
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
| rtl/ | RTL, one module per file; `rtl/files.f` lists them |
| tb/, tests/ | top-level testbench and its bound probes, unit tests, own checks, formal proofs, generated cases with their generators |
| constraints/, upf/ | SDC by level and mode, power intent |
| flow/, tools/ | layout stages and settings of both levels; the tool layer |
| views/ | the top's LEF and Liberty, generated by `make update-views` |
| signoff/ | sign-off configurations, locked limits, open items |
| runs/ | run table and records |
| ci/, .ci/ | CI checks |
