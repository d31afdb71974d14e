# zfeq

zfeq is the QR-based zero-forcing block equalizer of one TD-SCDMA carrier, for a base-station baseband chip in IHP
SG13G2. Per time slot it jointly detects up to eight codes at spreading factor 16 over two receive branches, by a
CORDIC Givens factorization of the banded system matrix and back substitution, and sends the soft symbols exactly
46,656 cycles of its 138.24 MHz clock after the slot's last data chip. The datapath and its 13 SRAMs form the
partition zfeq_core on a switched supply (VDD_EQ); the register port, the power-state controller, the clamps and the
output registers sit in an always-on strip at the top level zfeq.

![zfeq_core routed](doc/images/zfeq_core_routed.png)

*zfeq_core routed (run r05, `make picture-core`): SRAMs in the west, centre and east zones with their pin edges toward
the central band and its pin channels. doc/images/zfeq_routed.png (`make picture-top`) shows the top, with zfeq_core
as its block view and the strip at the east edge.*

The design is **not signed off**. Both levels are routed to GDS and have had a whole sign-off run (run r05,
runs/r05_both_levels.rst). zfeq_core ends SIGNOFF PASS. The top ends SIGNOFF OPEN: all its checks pass but
two open items listed in signoff/pending, the mutants of the all-modules draw (23 of 30 caught, the seven survivors
argued unreachable) and the port-buffer item at the 74 west ports, which the sign-off command reads against
zfeq_core's pins (a 'tool:' row, with the project's west-port check standing in). Both power-domain results hold.

## Targets and results

Figures come from run r05 (flow and sign-off on the commits named in runs/r05_both_levels.rst) unless a row names
another run. Sign-off times every mode at the slow and fast corners on extracted wires with 5% derates.

| Target | Specification | Measured (r05) | State |
|---|---|---|---|
| clk at the slow corner (1.08 V, 125 C) | 7.233 ns, setup uncertainty 0.22 ns, hold 0.05 ns, 5% derates | setup +0.508 ns (zfeq_core), +1.042 ns (zfeq); hold +0.119 ns and +0.133 ns at the fast corner | met |
| reg_clk, scan shift | 25 MHz asynchronous; 20 MHz | every mode timed at both levels; scan_shift setup +1.050 ns (zfeq_core), +2.267 ns (zfeq) | met |
| flat timing across both levels | every mode and corner | setup +0.472 ns, hold +0.042 ns (`make check-flat-timing`) | met |
| port budgets | samples 3.3 ns, estimates 2.9 ns, register port 16 ns, symbols 3.6 ns | sign-off port and skew items pass at both levels | met |
| fixed latency | exactly 46,656 cycles | 46,656 (bench, all slots; gate level too) | met |
| factorization cycles, K = 8 | at most 58,000 | 50,128 (ENGINE_CYCLES, workload run) | met |
| bench | self-checking against the model | 11 runs pass on the RTL, and at gate level on the synthesized and the final netlists from random and all-ones starts | met |
| coverage | 90% of lines and branches at freeze | zfeq 98.4% / 97.2%, zfeq_core 98.2% / 96.7% | met |
| mutants | 85% of 30, 70% of 20 in control | zfeq: 23 of 30, 17 of 20; zfeq_core: 27 of 30, 17 of 20 | open at zfeq, listed |
| size | about 31,000 instances | zfeq_core 78,482 cells at synthesis, 95,477 placed; strip 1,424 at synthesis | corrected, see runs/synthesis_cells.rst |
| outline | about 2:1, long side east-west, 52% starting utilization, scan pins south | zfeq_core 3,058 x 1,531 um at 52% (60% routed); zfeq 3,182 x 1,546 um, scan pins on the strip's south edge | met |
| layers | signals Metal1 to Metal5, grids Metal5 and TopMetal1, no TopMetal2 | routing and floorplan checks pass | met |
| scan | full scan, chains within one domain | chains 0-7 in zfeq_core, 8 (reg_clk) and 9 (clk) in the strip; all ten shift in simulation | met |
| clock gating | per unit, test enable from scan_en | 9 unit gates and 1,080 inferred, every test enable on scan_en | met |
| equivalence | netlists equal to the RTL | eqcheck on the placed and the routed zfeq_core; sign-off's equiv at both levels | met |
| static IR drop | 2% at 1.25 x full-slot power | 0.225% (zfeq_core) + 0.104% (strip) at the workload's 61.3 mW, 0.41% at 1.25 times it | met |
| DRC, LVS | clean, no waiver | 0 markers and LVS clean at both levels | met |
| power-up simulation | domain unknown, power-up, one-code burst slot bit-exact, no output or always-on flop unknown | 22 of 22 symbols bit-exact, 377 strip flops and all outputs known (`make check-power-up`) | met |
| clamp and rail script | every crossing clamped, every cell on its rail | 148 of 148 crossings clamped, every cell on its region's rails (`make check-domain-layout`) | met |
| clock figures | project's limits: clk skew 0.35 ns, memory clock lead 0.5 to 1.0 ns | skew 0.702 ns at slow across both levels, resp's lead 0.484 ns | open, listed miss |

## What is closed and what is open

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst), the reference
model, the RTL of both levels (frozen), the testbench, constraints for every mode, the UPF, both levels' layouts
through GDS with their LEF and one Liberty per corner, zfeq_core's whole sign-off (PASS), the top's whole sign-off
apart from its two listed items, and the own checks in doc/checks.rst, among them both power-domain results.

Open:

- zfeq: seven mutants of the all-modules draw survive (23 of 30 against 85%). Each is argued unreachable in
  signoff/pending, by reading and probes, not by proof.
- zfeq: the sign-off command's port-buffer item at the 74 west ports (a 'tool:' row); the west-port check stands in.
- The clock figures miss the project's own limits (`make check-clock-figures`, a listed miss that CI runs outside its
  tally). zfeq_core's registers spread by 0.656 ns at the slow corner behind its clock gates, the strip is balanced
  against the block's latest registers, and resp's memory clock leads its flops by 0.484 ns.
- zfeq_core's global route left 10 tracks of overflow on 8 gcells, which the detailed router cleared; the flow lets up
  to 16 through (flow/zfeq_core/settings.tcl).
- zfeq_core's own bench list (designs/zfeq_core.json) does not yet run the top's new timing run.
- The size: about 2.5 times the requirement's estimate (runs/synthesis_cells.rst).
- Memory test (BIST) is outside the block (doc/integration.rst).

## RTL freeze

The RTL is frozen at commit 0a97d7b, the last commit that changed rtl/ (the scan outputs' clamps and the
configuration bus reset, both called for by the power-up simulation). Coverage is 98.4% of lines and 97.2% of
branches (sign-off, r04 and r05) and runs in CI from this freeze on. A later RTL change needs a reason from a report,
a review or a failing test, and a new whole sign-off of both levels.

## Building and testing

The test command is `.ci/run` (or `make ci`): the bench with coverage and mutants, the unit tests, both levels from RTL
to GDS and views, the equivalence proofs of the placed and the routed zfeq_core, the early sign-off checks, the slack
and electrical items of both levels, and every own check with its bad cases (doc/checks.rst), ending with a line
`N passed, N failed` and the listed misses that it does not count. It took about 25 minutes with 8 threads
(34 passed, 0 failed, on commit 0872217 from a clean checkout with an empty HOME).

`make signoff` rebuilds every level from a clean checkout to GDS and views, runs `signoff run` on zfeq_core and then on
zfeq, and runs every own check. A whole sign-off of zfeq_core takes about 66 minutes, of zfeq about 15 (r05, 8
cores). Run zfeq_core's first: the top's LVS and levels items rest on its passing run.

Other targets: `make gds-core`, `make abstract-core`, `make gds-top`, `make abstract-top`, `make picture-core`,
`make picture-top`, `make eqcheck-core`, `make eqcheck-final`, and the own checks `make check-floorplan`,
`check-reset-x`, `check-reset-x-gates`, `check-scan-shift`, `check-scan-top`, `check-domain-layout`,
`check-power-up`, `check-west-ports`, `check-flat-timing`, `check-clock-figures`, each with a `-bad` target.
Unit tests: `make -C tests/unit/givens`, `tests/unit/backsub`, `tests/unit/core`, and `tests/unit/top/run.sh`.
Cases for the bench come from `python3 tests/cases/gen_cases.py`.

Required tools: the machine's `signoff` command (sign-off; only SIGNOFF PASS is signed off), the synthesis, place and
route, simulation and equivalence tools described in [tools/README.rst](tools/README.rst), OpenROAD for pictures,
KLayout's Python module for the GDS merge, Verilator, Python 3 and the IHP SG13G2 kit at `$PDK_ROOT`. build/ is created
by the Makefile; nothing in it is committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, integration notes, own checks |
| model/ | bit-exact reference model |
| rtl/ | RTL, one module per file; `rtl/files.f` lists them |
| tb/, tests/ | top-level testbench, unit tests, own checks, generated cases with their generators |
| constraints/, upf/ | SDC by level and mode, power intent |
| flow/, tools/ | layout stages and settings of both levels; the tool layer |
| signoff/ | sign-off configurations, locked limits, open items |
| runs/ | run table and records |
| ci/, .ci/ | CI checks |
