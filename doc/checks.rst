==========
Own checks
==========

The sign-off command judges each level. These checks cover what it does not: scan chains, the power domain at gate
level and in the routed layout, timing flat across both levels, and the clock figures as we define them below. Each
has a make target and a bad-input target that passes only when the check fails on its bad input for the reason it
must. CI runs the checks that need no routed layout, and ``make signoff`` runs every check. Figures are from the
release run r08 (runs/r08_release.rst) unless a row names another run.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Reads
     - r08
   * - floorplan and scan settings
     - ``check-floorplan``
     - placed zfeq_core
     - pass
   * - four-state reset, RTL and gates
     - ``check-reset-x``, ``check-reset-x-gates``
     - RTL; synthesized top with placed zfeq_core
     - pass
   * - scan shift, chains 0-7
     - ``check-scan-shift``
     - placed zfeq_core
     - pass
   * - scan shift, all ten chains
     - ``check-scan-top``
     - placed (or routed) netlists of both levels
     - pass, 10 chains (5,392 steps), scan_en through buffers alone
   * - power-domain layout
     - ``check-domain-layout``
     - routed DEFs of both levels
     - pass, 148 of 148 crossings clamped
   * - power-up simulation
     - ``check-power-up``
     - routed netlists of both levels
     - pass, seeds 1 to 3 and two routed corners
   * - west ports
     - ``check-west-ports``
     - routed DEFs of both levels
     - pass, 74 ports
   * - flat timing
     - ``check-flat-timing``
     - routed netlists and SPEFs of both levels
     - pass, setup +0.599 ns, hold +0.061 ns
   * - clock figures
     - ``check-clock-figures``
     - as flat timing, and both routed DEFs
     - pass, skew 0.281 ns, memory leads 0.602 to 0.981 ns
   * - formal proofs
     - ``check-proofs``
     - RTL
     - pass, eleven proofs
   * - bench probes
     - ``check-bench-probes``
     - RTL with tb/zfeq_probes.sv
     - pass, four runs
   * - engine cycles
     - ``check-engine-cycles``
     - tests/cases/engine_cycles.hex and the schedule model
     - pass

Scan shift through the whole top
================================

The check reads the placed netlists of both levels with the kit's slow Liberty file. It traces chains 0 to 7 from the
top's scan ports through the clamps into zfeq_core, and chains 8 and 9 in the strip, against the chain reports of both
levels. Chain 8 must be on ``reg_clk`` and the others on ``clk``. It then shifts all ten chains with random data,
``test_mode`` and ``scan_en`` high. Every step pulses ``clk`` and then ``reg_clk``, so a flop on the wrong clock
shortens its chain, and two hold phases pulse one clock alone, so a whole chain on the wrong clock moves when it must
hold. ``pwr_req`` must stay high throughout. Both parts always run.

The trace also checks two things that the shift cannot see:

- A gate on a chain other than a buffer or inverter must be a scan output clamp. Exactly one of its inputs comes from
  zfeq_core, and every other input must come from the ``test_mode`` port alone, through any combinational cells. The
  gate is judged by its Liberty function and must give ``data & test_mode``, since the scan outputs' clamps open on
  ``test_mode`` alone. A clamp enable taken from ``scan_en`` shifts correctly and fails only here.
- The scan enable of every scan flop, at both levels, must come from the ``scan_en`` port through buffers alone. A
  buffer is a one-input cell whose Liberty function is its input. Inverter pairs are not accepted.

The bad target mutates the top netlist:

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Must fail in
   * - cut
     - scan input of a chain 8 flop left open
     - trace and shift, chain 8
   * - swap
     - three neighbouring chain 9 flops reordered
     - trace, chain 9
   * - cross
     - chains 8 and 9 exchange scan inputs halfway
     - trace and shift, chains 8 and 9
   * - clock
     - a chain 9 flop on ``reg_clk``
     - trace and shift, chain 9
   * - clamp
     - clamp of ``scan_out[2]`` enabled by ``open_q`` alone
     - trace and shift, chain 2
   * - clamp_scan_en
     - clamp of ``scan_out[2]`` enabled by ``scan_en``
     - trace, chain 2 (the shift must pass)
   * - scan_en_inverters
     - two inverters added ahead of one chain 9 flop's scan enable
     - trace, naming the added inverter (the shift must pass)

``check-scan-top-small`` and ``check-scan-top-small-bad`` run the same check and cases on the hand-written netlists
and chain reports in tests/cases/scan_top, which pass as written.

In r05 and r06 the shift passed (5,392 steps) and all ten chains matched their reports, with one clamp on each of
chains 0 to 7 opening on ``test_mode`` alone, but the trace failed on the scan enable tree: the top's placement had
buffered it with inverter pairs ahead of u_core's ``scan_en`` pin and among the strip flops, so all 14,450 scan flops
met one. Since r07 the top's placement builds the tree again from buffers, as zfeq_core's does, and the check passes
(runs/r07_scan_enable.rst).

Weaknesses:

- The chain path itself, and the clock paths, still pass buffers, inverters and clock gates that are recognized by
  cell name.
- Flops without scan are counted but never fail.
- The clamp enable is judged in test mode only. The functional enable of the scan clamps is left to the power-domain
  layout check.

Power-domain layout
===================

The check reads the routed DEFs of zfeq and zfeq_core with the kit's and zfeq_core's LEFs and the kit's slow Liberty
file. Clamps are found by connectivity and judged by their Liberty functions, never by instance or cell name. It
gives four verdicts: clamps, rails of zfeq_core, rails of zfeq and overlap.

Clamps. Every net driven by a u_core output is a crossing. Its sinks may be antenna diodes (LEF class CORE
ANTENNACELL), which are listed, and clamps, and nothing else.

- A clamp is a single-output combinational gate with the crossing on one input. Every other input is traced back
  through combinational cells to the two allowed sources, the Q or Q_N pin of u_domain_stage's clamp-enable flop
  (``open_q``) and the ``test_mode`` port. Any other source fails, as does a loop or a cone of more than 256 cells.
- The gate's truth table over (data, ``open_q``, ``test_mode``) must be ``data & (open_q | test_mode)``, and for the
  scan outputs ``data & test_mode``. A gate that is not held at 0 while its enable is closed is reported as an
  unclamped crossing. A gate that is held at 0 but opens in the wrong modes is reported as a clamp on the wrong
  enable.
- Every crossing must reach at least one clamp, and a clamp may guard only one crossing.

Rails. The region of a cell sets its rails: VDD_EQ and VSS for every cell of zfeq_core and for u_core, VDD and VSS
for every other cell of the top.

- Every supply pin must be connected to its region's net in the routed database. An explicit connection in
  SPECIALNETS or NETS takes precedence over a wildcard one, and a pin on two nets fails.
- Every standard cell's supply pins, placed by the cell's location and orientation, must overlap Metal1 special wires
  of that same net and of no other net. These wires are the followpin rails that the router drew.

Overlap. No cell of the top may overlap u_core's outline.

A file that cannot be read, a section that is cut short, a net without exactly one driver, or a pin on two supply nets
fails the check.

.. list-table:: Results on r05
   :header-rows: 1

   * - Part
     - Result
   * - clamps
     - pass, 148 of 148 u_core outputs clamped by 148 gates (all ``sg13g2_and2_1``), 148 antenna diodes
   * - clamp enable
     - 36 nets, 40 cells in the cone (36 ``buf_1``, one each of ``buf_4``, ``buf_8``, ``inv_1`` and ``nor2_1``)
   * - rails of zfeq_core
     - pass, 252,167 components on VDD_EQ and VSS, 252,154 standard cells on their rails, 13 SRAMs by connection
   * - rails of zfeq
     - pass, 11,643 components, 11,642 standard cells on the VDD and VSS rails, u_core on VDD_EQ and VSS
   * - overlap
     - pass, 11,642 cells outside u_core

The bad target builds eleven bad layouts from copies of the good DEFs. Each must fail in its own part with a FAIL
line that the good layout lacks, and every other part must keep its verdict.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Must fail in
   * - bypass
     - the sinks of the ``sym_valid`` clamp moved onto the crossing
     - clamps, unclamped crossing
   * - enable
     - that clamp enabled by ``test_mode`` alone
     - clamps, clamp on the wrong enable
   * - wrong_flop
     - that clamp enabled by u_domain_stage's ``release_q`` flop
     - clamps, enable from a wrong source
   * - rail
     - that clamp's VDD pin connected to VDD_EQ
     - rails of zfeq
   * - flip
     - that clamp mirrored in its row, its VDD pin on the VSS rail
     - rails of zfeq
   * - strip_rail
     - the VDD rail segment under that clamp moved onto VDD_EQ
     - rails of zfeq, for every cell of that row
   * - wildcard
     - VDD_EQ of the top also takes every VDD pin
     - rails of zfeq
   * - core_rail
     - one logic cell of zfeq_core connected to VSS on its VDD pin
     - rails of zfeq_core
   * - core_flip
     - one logic cell of zfeq_core mirrored in its row
     - rails of zfeq_core
   * - overlap
     - one strip cell placed over u_core
     - overlap, and rails of zfeq, since the cell also leaves the strip's rails
   * - cut
     - the top DEF ends halfway through its nets
     - every part

One more case must pass. The ``sym_valid`` clamp is renamed and swapped for the stronger AND gate, and every part must
keep its verdict, with the new gate counted among the clamps.

Weaknesses:

- The clamp-enable flop is recognized by its instance name, and its own input logic is not checked. The test_mode
  source is recognized by its port name.
- A clamp must be one gate that holds 0. A clamp rebuilt as a NAND and an inverter fails, although it isolates.
- The truth tables are static, so a glitch on the enable cone and the order of clamp closing and supply switching are
  not seen here. The power-up simulation covers part of that.
- The rails are checked for standard cells only. The SRAMs and u_core are checked by their connections, not by their
  pin shapes. A rail is not followed through its via stacks to the supply pins, so a rail segment that is cut off from
  its grid passes.
- The overlap test uses u_core's rectangle without halos.
- Only the slow Liberty file is read, and the cells' functions are taken to be the same at every corner.

Power-up simulation
===================

We simulate zfeq at gate level, the top's routed netlist with zfeq_core's, on the kit's cell and SRAM models. The
bench acts as the supply switch (``pwr_ack`` follows ``pwr_req`` after 700 ns on and 300 ns off). VDD_EQ counts as
off from the fall of ``pwr_req`` (or of ``pwr_ack``) until the power state has taken ``pwr_ack`` through its
synchronizer, and from time zero until the first power-up. For that whole time the bench holds the switched domain
unknown:

- the state net inside every zfeq_core flop and clock gate latch is forced to X,
- every SRAM word is written to X and every SRAM read register is forced to X,
- every zfeq_core output is forced to X, so only the clamps stand between the X and the strip.

The cell models keep computing under the forced nets, so at power-up each cell's primitive is set to X through its
notifier before its net is released, and the SRAM words are written to X again. Nothing in the domain leaves the off
period known. A flop with an asserted reset takes it again at once, and every other flop and memory word stays X
until the domain logic writes it. The flop, latch, memory, clamp and strip flop lists are read from the two netlists,
the kit's Liberty and the kit's simulation models, and nothing is listed by hand.

Sequence
--------

1. Both port resets, each released at a random point up to 40% past its minimum length.
2. Power-up through POWER.REQUEST. POWER.STATE must pass SETTLE and RELEASE and reach ON, then CORE_ON must read 1.
3. One code committed (``tests/cases/power_0.hex``) and one burst slot (samples on consecutive cycles, and
   ``smp_valid`` low from the cycle after the last chip).
4. A second slot is started, and a power-down is requested at a random cycle between its first chip and 400 cycles
   before its symbols would leave. STATUS is read just before the request. None of the slot's symbols may leave.
5. With the domain off, the code of ``tests/cases/power_1.hex`` is committed. PENDING must stay 1, and the domain
   stays off for 100 ``reg_clk`` cycles.
6. Power-up. The commit must go over by itself (PENDING clears, READY sets). The flags are read and cleared, then
   that slot runs.
7. Power-down, and 100 ``reg_clk`` cycles off.

The clock phases, reset lengths, estimate delays (1 to 65 cycles after the last chip) and the power-down cycle are
drawn from the seed.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - When
   * - no top output and no strip flop is X or Z
     - 1 ps after every edge of ``clk`` and ``reg_clk`` from the release of both port resets
   * - every zfeq_core flop and latch state, SRAM word and SRAM read register is X
     - 1 ps after every edge of either clock while the domain is off, from time zero
   * - every clamp input is X and every clamp output 0, the symbol outputs are 0
     - every checked edge while the domain is off
   * - the 22 soft symbols of each slot match the reference model bit for bit
     - at 46,656 cycles after the slot's last chip
   * - no ``sym_valid`` outside a slot's window, none from the slot cut by the power-down
     - every ``clk`` cycle
   * - STATUS flags 0 and SLOT_COUNT 1
     - after each slot
   * - STATUS flags 0
     - just before the power-down of step 4, and after the power-up of step 6

The check runs three seeds without delays (the models' specify blocks off), and then one seed at the slow and at
the fast corner with the routed delays. For these the router's timer writes an SDF of both levels from the routed
netlists and SPEFs in the func mode. The slow run takes its maximum values and the fast run its minimum. Timing checks
are written to a report of their own and do not turn a flop to X, so the routed runs judge function only. With delays
the symbols are sampled at the rising edge of ``clk`` instead of the falling one. A simulation may take 30 minutes,
and the whole sequence with delays took longer, so the routed runs leave out step 3 and cut the slot of step 4 during
its samples or estimates (within 800 cycles of its first chip).

The bad target must fail on each of these:

- the clamp of ``cfg_ack`` bypassed (a strip synchronizer goes X),
- the clamp of ``sym_valid`` bypassed (``sym_valid`` goes X),
- one expected symbol bit flipped,
- zfeq_core's first reset synchronizer flop left out of the forcing (it is cleared while the domain is off),
- the symbol reorder memory left out of the forcing (it keeps the first slot's words after the power-down),
- ``smp_valid`` held high after each slot's last chip (``+hold_samples``), so that the block takes the extra samples
  as the next slot's first chips and that slot's estimates come late (EST_LATE).

Each bad case stops 100 ``reg_clk`` cycles after its first failure.

Results
-------

The figures below come from ``make check-power-up`` and ``make check-power-up-bad`` in the release run r08, beside the
sign-off. The generator found 377 strip flops (none waived), 148 clamps, and in zfeq_core 14,073 flops, 1,089 clock
gate latches and 13 SRAMs of 3,328 words.

.. list-table:: check-power-up, r08
   :header-rows: 1

   * - Run
     - Result
     - Symbols bit-exact
     - Power-down in the cut slot
     - Time
   * - seed 1, no delays
     - pass
     - 44 of 44
     - cycle 18,053
     - 762 s
   * - seed 2, no delays
     - pass
     - 44 of 44
     - cycle 22,596
     - 797 s
   * - seed 3, no delays
     - pass
     - 44 of 44
     - cycle 21,308
     - 993 s
   * - seed 1, slow corner, routed
     - pass
     - 22 of 22 (second slot)
     - cycle 645
     - 570 s
   * - seed 1, fast corner, routed
     - pass
     - 22 of 22 (second slot)
     - cycle 645
     - 578 s

Seed 2 stalled at the time limit on the r05 netlists and passed from r06 on; the stall was not traced. Seed 3 of the
bench of 7504dc5 took 3,334 s once on r07's netlists while CI and a sign-off ran beside it, and 781 s when run again
alone, so the simulations may take 90 minutes. A run of the whole sequence with routed delays stopped at the time
limit in r05, after both corners had matched the first slot bit for bit, so the routed runs leave the first slot out.

.. list-table:: check-power-up-bad, r08
   :header-rows: 1

   * - Bad case
     - First failure
     - Time
   * - cfg_ack clamp bypassed
     - clamp data X and output X with the domain off, then ``u_regs.u_cfg_ack_sync.stage1_q`` X
     - 11 s
   * - sym_valid clamp bypassed
     - output ``sym_valid`` X
     - 11 s
   * - symbol bit flipped
     - first slot, unknown 7, bit 30
     - 229 s
   * - reset synchronizer flop not held
     - ``u_reset_sync.stage1_q`` known with VDD_EQ off, at 1.6 ns
     - 12 s
   * - reorder memory not held
     - 23 words of ``u_output_scheduler.u_reorder.u_macro`` known after the power-down in the cut slot
     - 369 s
   * - samples held valid after each slot's last chip
     - STATUS flags read 8 (EST_LATE) just before the power-down
     - 375 s

In r08 the routed runs' timing-check reports hold 1,240 violations at the slow corner and 122 at the fast one, not
sorted into windows. The breakdown below is from r05.

On the r05 netlists the simulator annotated all 95,455 cells of each SDF (13 of them SRAMs), every path delay and
timing check, and 244,950 of its 245,043 interconnect delays, none of them unresolved, and the timing-check reports
of the routed runs held these violations:

.. list-table:: Timing-check violations of the routed runs, r05
   :header-rows: 1

   * - Window
     - Slow
     - Fast
   * - before the first power-up, while the resets and X settle
     - 948
     - 3
   * - with the domain off (held at X)
     - 570
     - 0
   * - in operation, all at ``u_slot_control.u_sts_req_sync.stage1_q`` (a synchronizer's first flop)
     - 32
     - 13
   * - while the domain reset asserts in the last power-down
     - 70
     - 0

Holding the domain at X makes the check far slower than before (about 17 minutes a seed against 10 seconds). The
flops without a reset stay X after a power-up until the datapath writes them (in a probe run 40 µs after the first
power-up, 6,657 of the 15,162 flop and latch states were known), and the simulator runs slowly while so much of the
design is X.

Weaknesses
----------

- Values are sampled 1 ps after each edge, so glitches between edges are not seen.
- The routed runs leave timing checks to static timing. Their violations are reported and not judged.
- Only K = 1 slots in a burst are run, with one power-down point per seed.
- The UPF is not read. The bench stands in for the power switch and knows which instances are in the domain from the
  netlist hierarchy (u_core).
- The check reads the state nets of the cell models, not a supply. A cell whose model keeps state outside a
  sequential primitive with a notifier would fail the generator, not pass silently.
- Up to r06 the bench held ``smp_valid`` high after a slot's last chip until its estimates were through, against
  the specification (Slot timing, Framing: every accepted sample is the next data chip). The block counted those
  samples as the next slot's first chips, so that slot's estimates came late by its own count and EST_LATE was set
  (STATUS 0x708 before the power-down on seeds 1 and 3). An RTL run with the same delays gave the same flag, and one
  with ``smp_valid`` dropped after the last chip gave none, so the RTL follows the specification. The bench now drops
  ``smp_valid`` and fails on any flag at both reads, and the old stimulus is a bad case.
- One run of seed 3 took four times as long as a run alone (see Results); why the simulator slows so much beside
  other jobs is not traced.
- The routed runs cover one bit-exact slot and a power-down during a slot's samples, not the whole sequence.

Formal proofs
=============

tests/proofs holds bounded and inductive proofs (SymbiYosys, smtbmc with z3 or abc pdr) that surviving mutants of the
sign-off's all-modules draw change no output under the inputs the specification allows. Each proof makes its mutated
or widened copy from rtl/ by script into its build folder, and each has a bad case that must fail.
``make check-proofs`` runs them all (tests/proofs/run_all.sh, about 6 minutes).

.. list-table::
   :header-rows: 1

   * - Proof
     - Shows
     - Rests on
   * - backsub_idle_decode
     - survivor 0: pending is never 1 in ROW_INIT, where the mutated decode differs (k-induction, depth 8)
     - fin_guard
   * - fin_guard
     - an engine run ends only while fin_held is 0, on the slot control, Givens control and back substitution
     - scan_en at 0, start in reset
   * - builder_reset_clock
     - survivor 10: the original and mutated response builders give equal outputs and equal read data from the
       first memory read after reset (k-induction, 12 steps)
     - builder_read_after_ready (the two are joined by argument)
   * - builder_read_after_ready
     - the row generator issues response reads and takes response data only once the response builder has been
       READY since the last core reset, on the RTL slot control, response builder and row generator (k-induction,
       depth 4)
     - scan_en at 0, start in reset
   * - domain_reset_window
     - survivor 5, in part: the clamps match and stay closed while the two designs' domain resets differ (pdr)
     - a supply switch whose pwr_ack follows pwr_req, which the specification does not promise
   * - row_order
     - on the row generator with the slot control and sample ring: no new row after a slot's last row until the next
       engine start, and rows start below column 176 (k-induction, depth 4)
     - scan_en at 0, start in reset
   * - diag_queue_rows
     - on the Givens control with the RTL vectoring unit, rotation lanes and retire buffers: the engine state and
       in-order rows, the slot's last row the youngest (k-induction, depth 2)
     - fin_guard, row_order
   * - diag_queue_tokens
     - on the same model, for any one row: one token at a time, at most one retiring pair, row-done timing
       (k-induction, depth 2)
     - diag_queue_rows
   * - diag_queue_lanes
     - survivor 19: the diagonal retire queue (depth 4) never holds four entries, so the mutated empty flag, which
       reads only the low two count bits, never differs (k-induction, depth 2)
     - diag_queue_rows, diag_queue_tokens
   * - fin_read_address
     - survivor 13, in part: read data is taken only where the original and mutated read registers agree, and every
       solve and retire address lies in the five fin memories (k-induction, depth 6)
     - fin_guard and diag_queue_lanes; the back substitution's own retire-stream assertions (pivot range and order,
       index inside the row, engine_done after the top pivot), not proved on the Givens control
   * - stubs_free
     - the free stubs that the other proofs use are free in every output
     - none

The model of the diag_queue proofs widens the Givens control where that only adds behaviour: admission skips the
R-row and row-ahead checks, a lane may issue any ready stream or none, and any issue may end a stream. The pending
banks and window memories are free.

Weaknesses: the step from survivor 5's proof to equal ports, and the join of survivor 10's two proofs, are argued;
survivor 13's proof assumes the retire-stream rules named above. domain_reset_order (both strips compared whole),
diag_queue_depth (survivor 19 with free lanes, which can reach four entries) and backsub_fin_read (an earlier model
of 13) did not decide or fail and stay out of the run. Survivors 8 and 12 have no proof (signoff/pending).

West ports
==========

The sign-off's port-buffer item reads zfeq_core's pins as logic, so this check stands in for it at the 74 west ports
(signoff/pending). Each port's top-level net must reach only zfeq_core's pin of the same name, with at most 20 um of
wire, and inside zfeq_core that pin must feed exactly one buffer (or the delay buffer that hold repair made of it). The
bad cases turn one port buffer into an inverter, add a second load, and stretch one wire to 60 um.

Flat timing
===========

We time zfeq flat across both levels, zfeq_core through its own routed gates and extracted wires rather than its
timing model. Each session loads one corner, links zfeq from both routed netlists, reads the top's SPEF and
zfeq_core's SPEF under u_core, reads the mode's constraints with the flow's 5% early and late derates, and propagates
the clocks. The three modes run at the slow, typical and fast corners, nine sessions in all (about 30 s with 3
threads).

The mode files end two crossing bounds at pins of u_core: the reset pin, and the configuration bus with its requests.
In the flat netlist these are hierarchical pins, where no path ends, so the timer drops both.
constraints/zfeq_flat_boundary.sdc gives them again through the same pins with the same 7.0 ns bound and is read after
each mode file. Every path through the bus pins starts at a ``reg_clk`` register, so its hold false path stays a
crossing.

The check fails when an input is missing or changed while the sessions ran, a session did not run or its report lacks
a section or holds an unread line, the timer warned of anything but those two dropped bounds, a driver lacks
parasitics, an input other than ``rst_n`` and ``reg_rst_n`` has no input delay, or any setup or hold WNS or TNS (also
the worst slack through u_core's pins) is negative. Bad cases: a tightened clock, a missing SPEF, a constraint that
matches nothing, a lost input delay, a cut report and an unread line.

Clock figures
=============

The figures come from the func mode at each corner. A clock arrival is the late rise arrival from the clock port with
the derates applied, flat across both levels.

- Insertion delay is the least, mean and greatest arrival over the register and memory clock pins of a clock.
- Skew is the greatest less the least arrival over the flops of one clock at both levels. The memory clock pins are
  reported apart.
- The lead of a memory clock pin is the mean arrival at its capture flops (those that its read data reach within four
  cells) less the pin's own arrival.
- Utilization is the standard-cell area (fill left out) over the core area of the rows less the macro area inside
  it, and also with the macros counted in.

The limits are a ``clk`` skew of at most 0.35 ns at every corner, and a lead of 0.5 to 1.0 ns for every memory clock
pin at the slow corner, where the read path and the hold that the lead serves are set (Implementation plan, SRAM
timing). At the faster corners the lead is reported only.

.. list-table:: Figures at the slow corner, r08
   :header-rows: 1

   * - Figure
     - Value
   * - clk arrivals, flops of both levels
     - 2.297 / 2.373 / 2.579 ns (least / mean / greatest)
   * - clk skew, flops of both levels
     - 0.281 ns: zfeq_core 2.297 to 2.579 ns, strip 2.556 to 2.576 ns
   * - reg_clk insertion and skew
     - 0.680 / 0.719 / 0.750 ns, 0.071 ns
   * - memory lead
     - 0.602 ns (resp) to 0.981 ns

In r06 the check failed on resp's lead (0.250 ns): its clock pin and the flops that capture its read data hang from
the response builder's clock gate, whose registers span the core's width, and every tap of that gate's tree came too
late. Since r07 a buffer beside the gate drives resp's pin directly (runs/r07_clock_tree.rst). resp's lead is the
nearest to the window's lower edge, 0.10 ns inside it in r08 (0.05 ns in r07). In r05 the check failed on the skew as well (0.702 ns), which a
memory repeater hung on that gate's output had caused.
