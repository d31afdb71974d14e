=========
Interface
=========

zfeq has one datapath clock (``clk``, 138.24 MHz) and one register clock (``reg_clk``, 25 MHz at most), asynchronous
to each other. Samples and estimates enter on the west edge and soft symbols leave on the east edge. The register
port, the power handshake and the clock and reset pins sit on the north edge above the always-on strip, and the scan
pins on the south edge under it. The datapath (zfeq_core) is on the switched supply VDD_EQ. Every one of its outputs
passes a clamp in the strip that holds it at 0 while the domain is off or being reset.

This document gives what can be seen at the ports. Where the specification (:doc:`plan`) leaves a case open, the
behaviour stated here is the RTL's, read from its source: release 1.1's frozen RTL, release 1.2's with ECO 1 where the
two differ (section Clearing and setting ENABLE), release 1.3's with ECO 2 on top of ECO 1 where it differs from both
(section Power), and release 1.4's with ECO 3 on top of ECO 2 where it differs from release 1.3 (sections Status and
Clearing and setting ENABLE, and the specification's section Errors). "The n-th edge after" counts rising edges and
does not include the edge named. A count that passes a synchronizer can be one edge longer when the change meets the
setup window of the synchronizer's first flop.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk
     - in
     - 1
     -
     - datapath clock
   * - rst_n
     - in
     - 1
     - async
     - datapath reset, asserted low asynchronously, released through synchronizers
   * - smp_valid
     - in
     - 1
     - clk
     - sample valid; at most one per cycle, no back-pressure
   * - smp_data
     - in
     - 48
     - clk
     - {branch 0 I, branch 0 Q, branch 1 I, branch 1 Q}, 12 bits each, most significant first
   * - est_valid
     - in
     - 1
     - clk
     - estimate valid
   * - est_data
     - in
     - 24
     - clk
     - {I, Q}, 12 bits each; order code, branch, tap (16 taps)
   * - sym_valid
     - out
     - 1
     - clk
     - soft symbol valid; 0 during reset and while the domain is off
   * - sym_data
     - out
     - 48
     - clk
     - {block 1 I, block 1 Q, block 2 I, block 2 Q}, 12 bits each; keeps the last word between slots, 0 after
       reset and while the domain is off
   * - reg_clk
     - in
     - 1
     -
     - register clock
   * - reg_rst_n
     - in
     - 1
     - async
     - register reset, asserted low asynchronously, released through a synchronizer
   * - reg_req
     - in
     - 1
     - reg_clk
     - request, held until acknowledged
   * - reg_we
     - in
     - 1
     - reg_clk
     - 1 for a write
   * - reg_addr
     - in
     - 8
     - reg_clk
     - byte address
   * - reg_wdata
     - in
     - 32
     - reg_clk
     - write data
   * - reg_ack
     - out
     - 1
     - reg_clk
     - acknowledge, one cycle per request
   * - reg_rdata
     - out
     - 32
     - reg_clk
     - read data in the acknowledge cycle of a read, 0 in every other cycle
   * - pwr_req
     - out
     - 1
     - reg_clk
     - 1 when VDD_EQ must be on
   * - pwr_ack
     - in
     - 1
     - async
     - 1 when the off-chip switch is closed and the rail has settled
   * - scan_en
     - in
     - 1
     -
     - scan shift enable
   * - test_mode
     - in
     - 1
     -
     - test mode: clamps open, pwr_req high, resets straight from the ports
   * - scan_in
     - in
     - 10
     -
     - chain inputs: 0-7 datapath (clk), 8 strip (reg_clk), 9 strip (clk)
   * - scan_out
     - out
     - 10
     -
     - chain outputs. Bits 0-7 are 0 while test_mode is 0. Bits 8 and 9 show the last flop of their chain in every
       mode (a reg_rdata and a sym_data flop in run r05). The RTL has no chains and ties bits 8 and 9 to 0.

Streams
=======

A sample or estimate is taken at the rising edge of ``clk`` at which its valid is 1. Samples may arrive on consecutive
cycles or at chip rate (one every 108 cycles); the block has no back-pressure. Every sample taken is the next data
chip, so ``smp_valid`` must be 0 in every cycle that carries none: a sample after a slot's 704th chip is chip 0 of the
next slot, whose estimate window then counts from that slot's own last chip. The symbol stream of a slot is 22K words
on consecutive cycles, unknown u = sK + k in ascending order (symbol-major, code-minor). The first is taken by the
receiver at the 46,656th rising edge after the edge that took the slot's last data chip.

Framing, the estimate windows, the K limits and the error outcomes are given in the specification (:doc:`plan`,
sections Slot timing and Errors).

Register port
=============

The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds all four until it takes
``reg_ack`` at 1. The block takes the request at the first rising edge of ``reg_clk`` at which ``reg_req`` is 1, and
``reg_ack`` is 1 for exactly the one cycle after that edge. A write takes effect at that edge. A read returns the
register as it was just before that edge, in ``reg_rdata`` during the acknowledge cycle; a write's acknowledge
carries 0. The edge that ends the acknowledge cycle takes no request, so a request held or presented in that cycle
is taken one cycle later and back-to-back requests take two cycles each.

Addresses are byte addresses of 32-bit registers. Only the eight addresses in the table hold a register. An address
that holds no register reads 0, ignores writes and is acknowledged. Unused bits read 0 and ignore writes.

Registers
=========

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - RW
     - 0
     - [0] ENABLE, [6:4] K_MINUS_1 (K = 1 to 8)
   * - 0x04
     - CODE_SEL
     - RW
     - 0
     - [4k+3:4k] OVSF index of code k, k = 0 to 7
   * - 0x08
     - SCRAMBLE
     - RW
     - 0
     - [15:0] bit q set: scramble chip q is -1
   * - 0x0C
     - COMMIT
     - W, R
     - 0
     - a write of any value commits; read [0] PENDING
   * - 0x10
     - POWER
     - RW [0], RO [6:4]
     - 0
     - [0] REQUEST, [6:4] STATE
   * - 0x14
     - STATUS
     - W1C [4:0], RO [10:8]
     - 0
     - [0] LATE, [1] OVERRUN, [2] EST_EARLY, [3] EST_LATE, [4] SUPPLY_LOST (release 1.3; 0 before), [8] BUSY,
       [9] READY, [10] CORE_ON
   * - 0x18
     - SLOT_COUNT
     - RO
     - 0
     - slots output since the datapath's last reset
   * - 0x1C
     - ENGINE_CYCLES
     - RO
     - 0
     - [23:0] factorization cycles of the last slot that finished its factorization. The count depends on K and on
       the cycles in which samples are taken during the run, the next slot's included. A slot dropped as LATE with
       its estimates complete still finishes its factorization, and ENGINE_CYCLES counts it.

Configuration
-------------

CTRL, CODE_SEL and SCRAMBLE are working registers, and the datapath uses only what COMMIT copied. A COMMIT write
copies all three into the committed configuration at the edge that takes it and sets PENDING. The committed
configuration is then sent to the datapath over a 4-phase handshake, as soon as the handshake is idle and CORE_ON is
1. PENDING clears when the datapath holds the last committed configuration. With the handshake idle and CORE_ON 1, a
COMMIT taken at ``reg_clk`` edge W starts its transfer at W+1, the datapath takes the configuration at the third
``clk`` edge after W+1, and PENDING clears, and READY is set with ENABLE 1, at W+4. After every datapath reset
(``rst_n``, a power cycle, ``reg_rst_n``) the register side sends the committed configuration again by itself, and
PENDING is not set for it.

K, CODE_SEL and SCRAMBLE apply from the next slot start, where they are copied into the slot's descriptor. ENABLE 1
acts as soon as the datapath takes it. ENABLE 0 acts then too, except that release 1.2 defers it while a slot can no
longer be dropped cleanly (section Clearing and setting ENABLE). While ENABLE 0 is in effect the datapath ignores
samples and estimates, and when ENABLE rises again, framing restarts at chip 0. The datapath takes a configuration a
few ``clk`` cycles after its transfer starts, which is up to three ``reg_clk`` cycles before READY can read 1, and
takes samples from then on. After a reset, a power-up or a COMMIT that sets ENABLE, the sender must therefore send
nothing until it has seen READY.

Clearing and setting ENABLE
---------------------------

Release 1.2 carries ECO 1, and its behaviour below is read from its RTL. Release 1.1 differs as given at the end. A
slot is in progress from its start (its first sample or estimate) until its last data chip is taken, and received
from then on.

A configuration with ENABLE 0 takes effect in the cycle after the datapath takes it, unless one of these holds then:

- the slot in progress has its responses built and its data chip 448 taken, or its factorization has started
- a received slot lacks estimate words and, from release 1.4, has not been dropped as LATE

A data chip taken at the edge that takes the configuration counts as taken here, so a slot whose data chip 448 or
last data chip comes at that edge is held as above. The disable is then pending. The datapath keeps ENABLE at 1 and takes samples and estimates as before until neither
holds. ENABLE falls at the second ``clk`` edge after the edge that took the last chip or estimate word it waited for,
so a sample or estimate at the first edge after that one is still taken. A slot whose last data chip is taken while
the disable is pending is received, holds ENABLE until its estimates are in and is finished.

PENDING clears and READY stays 0 as for any COMMIT that clears ENABLE, so neither shows whether a disable is pending.
After such a COMMIT the sender must therefore go on as with ENABLE 1 until the slot in progress is complete. It sends
the rest of that slot's data chips and every estimate word still owed for it and for the slots before it, each in its
usual window, and the datapath ignores the words it no longer needs. A COMMIT written after the last of them reaches
the datapath only once the disable has taken effect.

A COMMIT with ENABLE 1 that the datapath takes while a disable is pending, at or before the ``clk`` edge at which
ENABLE would fall, cancels it. Nothing is dropped and framing does not restart, so the samples that follow continue
the slot in progress. A sender that keeps to the rule above never meets this case. A further COMMIT with ENABLE 0
keeps the disable pending. The K, CODE_SEL and SCRAMBLE of a COMMIT that clears ENABLE apply from the next slot start
too, whether ENABLE then falls at once, later or not at all.

The restart is the first ``clk`` cycle with ENABLE 1 after a disable has taken effect, and samples and estimates in
that cycle are ignored. Received slots are finished whether ENABLE rises again or not. The slot in progress when
ENABLE falls, if there is one, is dropped at the restart.

- A finished slot is processed as in normal operation, with its own descriptor and estimates. Its symbols leave at
  the fixed latency unless it is dropped as LATE, and SLOT_COUNT, ENGINE_CYCLES and the flags follow it as usual.
- A dropped slot sends no symbol, is not counted in SLOT_COUNT and does not change ENGINE_CYCLES. The drop sets no
  flag, and a flag that the slot set earlier (EST_LATE, for instance) stays set. Its samples are discarded, and so
  are its estimates and responses if the response memory holds them. The slot keeps BUSY at 1 until the restart,
  where it leaves the in-flight count, and BUSY then falls once no other slot is in flight and every unit is idle.

Framing restarts at chip 0. The first sample or estimate after the restart starts the next slot, which copies the K,
CODE_SEL and SCRAMBLE then committed into its descriptor. No estimate word of a dropped slot is kept, so the sender
sends all 32K words of the restarted slot again, for the new K and in the usual window. This holds in every phase of
the table below, which gives when ENABLE falls and what becomes of the slots in flight.

.. list-table::
   :header-rows: 1

   * - The datapath takes ENABLE 0
     - Release 1.2
   * - before a slot's first sample or estimate
     - ENABLE falls at once, or once every received slot has its estimates. Received slots are finished and nothing
       is dropped.
   * - while the slot's samples and estimates arrive, before its factorization can start
     - ENABLE falls at once, or once an earlier received slot has its estimates. The slot in progress is dropped at
       the restart, and earlier slots are finished.
   * - while the engine runs
     - If the engine runs the slot in progress or can start it, ENABLE falls after that slot's last data chip and the
       slot is finished. A burst's next slot that starts at the edge after that chip is dropped. If the engine runs
       an earlier slot, the row above applies.
   * - while symbols leave
     - The slot whose symbols leave is finished, and the slot in progress is finished or dropped as in the rows
       above.
   * - during a power sequence
     - A COMMIT written while CORE_ON is 0 waits for the power-up. The domain reset of a power-down clears every
       slot in flight and a pending disable, as ``rst_n`` does, so slots whose symbols have not left are lost. After
       the power-up the datapath takes the last committed configuration. With ENABLE 1 it frames from chip 0 with
       it, and with ENABLE 0 it waits for the COMMIT that sets ENABLE, whose restart finds nothing to drop.

A slot in progress starts its factorization only while ENABLE is 1, so a slot whose responses are built after ENABLE
has fallen waits and is dropped at the restart. A drop also clears the response builder's reads of the dropped slot
that are still in its pipeline.

Release 1.1 has neither the hold nor the drop, and ENABLE 0 takes effect as soon as the datapath takes it, in every
phase. Slots with all their samples and estimates in are finished as above. The slot in progress is not dropped. When
ENABLE rises, its chips are written again from chip 0, but it keeps the descriptor of its first start and is solved
with the old K, CODE_SEL and SCRAMBLE. Its estimates are kept if they were complete, and every new word then counts
as EST_EARLY. Otherwise they are discarded, and the words after the restart are taken under the old descriptor. A
slot whose factorization had started goes on with the restarted slot's samples where its rows stopped. A received
slot that still lacked estimate words is completed with the first words after the restart, so its symbols are
undefined or it is dropped as LATE. The workaround is a ``rst_n`` pulse after the COMMIT that clears ENABLE and before
the one that sets it. The reset clears every slot in flight, received ones included, and the status counters
(section Resets), and the COMMIT that sets ENABLE then restarts framing from chip 0 with the new configuration.

Status
------

STATUS[3:0] are sticky event flags, each set by one or more events and cleared by writing 1. STATUS[4] (SUPPLY_LOST,
release 1.3) is a sticky flag of the same kind, set when the power controller ends a power-up or the ON state because
``pwr_ack`` was seen at 0 (section Power). BUSY is 1 from a slot's
first sample or estimate until its symbols have left or it was dropped (as LATE, or in release 1.2 at a restart),
and while any unit of the datapath is busy.
CORE_ON is 1 in power state ON once the register side has seen the datapath leave reset. READY is 1 when CORE_ON is 1
and the datapath holds the last committed configuration with ENABLE 1. READY is therefore 0 while PENDING is 1, and
also while the configuration is sent again after a datapath reset, although PENDING then reads 0. The edges at which
READY is set after a power-up and after ``rst_n`` are given in sections Power and Resets.

SLOT_COUNT, ENGINE_CYCLES, BUSY and the flags come from a snapshot of the datapath's counters, which the register side
requests over a second 4-phase handshake whenever CORE_ON is 1. It captures a new snapshot every 7 ``reg_clk`` cycles
(up to 9 when its synchronizers take an extra cycle), taken in the datapath 2 to 3 cycles before the capture. A
counter therefore shows an event within 12 ``reg_clk`` cycles, and its flag is set one cycle after the capture. A flag
is set when a captured count differs from the previous capture. From release 1.4 a count stops one short of its value in
the last snapshot, so one or more events between two snapshots always set the flag. Releases 1.1 to 1.3 count modulo
256, so a multiple of 256 events between two snapshots sets nothing. Per-sample and per-word events can do that with
``reg_clk`` below about 4.9 MHz. While CORE_ON is 0 no snapshot is taken. A datapath reset clears SLOT_COUNT,
ENGINE_CYCLES and BUSY, and leaves the flags as they are.

Power
-----

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - pwr_req
     - Clamps
     - Domain reset
     - Leaves when
   * - 0
     - OFF
     - 0
     - closed
     - asserted
     - REQUEST = 1 and ``pwr_ack`` seen at 0, to WAIT_ON
   * - 1
     - WAIT_ON
     - 1
     - closed
     - asserted
     - ``pwr_ack`` seen at 1, to SETTLE
   * - 2
     - SETTLE
     - 1
     - closed
     - asserted
     - after 64 ``reg_clk`` cycles, to RELEASE. Release 1.3: ``pwr_ack`` seen at 0, to CLOSE
   * - 3
     - RELEASE
     - 1
     - closed
     - released
     - after 16 ``reg_clk`` cycles, to ON. Release 1.3: ``pwr_ack`` seen at 0, to CLOSE
   * - 4
     - ON
     - 1
     - open
     - released
     - REQUEST = 0, to CLOSE. Release 1.3: also ``pwr_ack`` seen at 0
   * - 5
     - CLOSE
     - 1
     - closed
     - asserted
     - after 8 ``reg_clk`` cycles, to DROP
   * - 6
     - DROP
     - 0
     - closed
     - asserted
     - after 1 cycle, to OFF

The controller runs on ``reg_clk`` and takes ``pwr_ack`` through a two-flop synchronizer, so "seen" means at the
third ``reg_clk`` edge after the change. REQUEST = 0 in WAIT_ON, SETTLE or RELEASE goes to CLOSE. Releases 1.1 and
1.2 look at ``pwr_ack`` only in OFF and WAIT_ON and ignore a change of it in any later state. Release 1.3 also looks
at it in SETTLE, RELEASE and ON, where ``pwr_ack`` seen at 0 is a supply loss (section Supply loss). STATE code 7
never occurs. In test mode the clamps are open and ``pwr_req`` is 1
whatever the state.

The clamp-open and domain-release requests leave the controller from flops and reach the strip's ``clk`` stage
through two-flop synchronizers. The clamps close at the third ``clk`` edge after the ``reg_clk`` edge that leaves
ON, and the domain reset asserts exactly two ``clk`` edges after the clamps close, so the strip never registers an
output of a datapath that is being reset. On the way up, the domain reset releases at the third ``clk`` edge after the
``reg_clk`` edge that enters RELEASE, and the datapath's own reset synchronizer two ``clk`` edges later. The clamps
open at the third ``clk`` edge after the edge that enters ON, and never less than two ``clk`` edges after the domain
reset released.

A power-down written at ``reg_clk`` edge W runs as follows:

.. list-table::
   :header-rows: 1

   * - Event
     - When
   * - POWER write with REQUEST = 0 taken
     - ``reg_clk`` edge W
   * - CLOSE entered; CORE_ON and READY read 0 from the next edge on, a read at this edge returns the old value
     - ``reg_clk`` edge W+1
   * - clamps closed
     - third ``clk`` edge after W+1
   * - ``sym_valid`` and ``sym_data`` 0
     - the ``clk`` edge after the clamps close
   * - domain reset asserted, SLOT_COUNT, ENGINE_CYCLES and BUSY cleared
     - two ``clk`` edges after the clamps close
   * - DROP entered, ``pwr_req`` falls
     - ``reg_clk`` edge W+9
   * - OFF entered
     - ``reg_clk`` edge W+10

A power-up written at edge W raises ``pwr_req`` at W+1. SETTLE starts at the third edge after ``pwr_ack`` rises, and
ON follows 80 ``reg_clk`` cycles later (3.2 us). With the committed ENABLE at 1, READY is set at exactly the fourth
``reg_clk`` edge after the edge that enters ON, the 87th after ``pwr_ack`` rises. A STATUS read taken at that edge
still returns 0, and one taken at the next returns 1. The count runs as follows:

- CORE_ON is set at the edge that enters ON, and the configuration transfer starts at the next edge (ON+1).
- The request passes the datapath's two-flop synchronizer, and the datapath takes the configuration and raises its
  acknowledge at the third ``clk`` edge after ON+1. Three ``clk`` cycles, or four when the request meets the setup
  window, end at least 11 ns before edge ON+2. The clamps opened at the third ``clk`` edge after ON.
- The acknowledge passes the register side's two-flop synchronizer at edges ON+2 and ON+3, and READY is set at ON+4.

Since the acknowledge never comes near a ``reg_clk`` edge, no synchronizer can lengthen this count. It takes a
``reg_clk`` period of more than four ``clk`` periods (28.9 ns), which the 25 MHz limit gives.

A switch that does not follow ``pwr_req`` has the outcomes below. Neither revision has a time-out, so a late or
missing acknowledge leaves the domain off and safe, and software sees it in POWER.STATE. In releases 1.1 and 1.2 no
STATUS flag reports any of these cases.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - ``pwr_ack``
     - Releases 1.1 and 1.2
     - Release 1.3
   * - rises late
     - WAIT_ON holds for as long as it takes, with ``pwr_req`` 1, the clamps closed, the domain reset asserted and
       CORE_ON 0. SETTLE starts at the third edge after the rise, and the sequence goes on as usual.
     - as releases 1.1 and 1.2
   * - never rises
     - WAIT_ON holds until REQUEST = 0 is written. CLOSE, DROP and OFF then follow as from ON.
     - as releases 1.1 and 1.2
   * - still 1 in OFF (the switch has not opened after DROP, or closed while the state was OFF)
     - OFF holds with ``pwr_req`` 0 whatever REQUEST. With REQUEST = 1, WAIT_ON follows at the third edge after
       ``pwr_ack`` falls.
     - as releases 1.1 and 1.2
   * - rises before ``pwr_req``, fewer than two edges ahead of the edge that enters WAIT_ON
     - taken as the acknowledge. ``pwr_req`` rises with ``pwr_ack`` already 1, and SETTLE starts at the third edge
       after the rise, one or two edges after WAIT_ON. For a REQUEST = 1 taken at edge W in OFF, WAIT_ON is entered
       at W+1, so a rise after edge W-1 counts.
     - as releases 1.1 and 1.2. The sequence then goes on only while ``pwr_ack`` stays at 1.
   * - pulses high in WAIT_ON, high at a rising ``reg_clk`` edge
     - taken as the acknowledge. SETTLE starts at the third edge after its rise, and RELEASE and ON follow on time
       with ``pwr_ack`` back at 0.
     - SETTLE starts at the third edge after the rise, and the fall seen in SETTLE is a supply loss. The domain reset
       stays asserted and the clamps closed throughout.
   * - pulses high in WAIT_ON between two edges
     - not seen, and WAIT_ON holds. A pulse that meets a setup window may or may not be seen.
     - as releases 1.1 and 1.2, and a pulse that is seen has the outcome of the row above
   * - falls in SETTLE
     - ignored. RELEASE and ON follow on time, so the domain reset is released and the clamps open with ``pwr_ack``
       at 0, and CORE_ON and READY are set as after any power-up.
     - supply loss. The domain reset stays asserted and the clamps closed.
   * - falls in RELEASE
     - ignored, as a fall in SETTLE
     - supply loss. The domain reset, released in RELEASE, asserts again, and the clamps stay closed.
   * - falls in ON
     - ignored. ON holds with the clamps open and the domain reset released, and CORE_ON and READY stay 1.
     - supply loss. The clamps close and the domain reset asserts.
   * - falls in CLOSE or DROP
     - ignored, and the power-down ends on time. A REQUEST = 1 written in CLOSE or DROP then enters WAIT_ON at the
       edge after OFF (W+11 for a REQUEST = 0 taken at W) when ``pwr_ack`` is seen at 0 by then, and otherwise at
       the edge at which it is seen at 0 (the third after a fall in DROP).
     - as releases 1.1 and 1.2. The clamps have closed and the domain reset is asserted by the time the fall is
       seen, so it is not a supply loss and sets no flag. A fall seen at or before edge W+1, the edge that enters
       CLOSE, is seen in ON and is a supply loss.
   * - rises or falls again after a fall
     - ignored from SETTLE to DROP
     - ignored from CLOSE to DROP. OFF then waits for REQUEST = 1 and ``pwr_ack`` seen at 0.

In four of these cases releases 1.1 and 1.2 open the clamps, or release the domain reset, without a supply that has
acknowledged ``pwr_req``: a pulse in WAIT_ON and a fall in SETTLE (domain reset released in RELEASE and clamps
opened in ON), a fall in RELEASE (clamps opened in ON) and a fall in ON (clamps kept open). They have no protection
against them (design review, finding 16), so the switch must hold ``pwr_ack`` at 1 from its rise until ``pwr_req``
falls.

Supply loss
-----------

Release 1.3 releases the domain reset only when ``pwr_ack`` has been seen at 1 at each of the 65 ``reg_clk`` edges
up to and including the edge that enters RELEASE, and opens the clamps only when it has been seen at 1 at each of the
81 edges up to and including the edge that enters ON. ``pwr_ack`` seen at 0 in SETTLE, RELEASE or ON is a supply
loss. It takes precedence over REQUEST and over the end of a count. Counted from edge L, the edge at which the fall is
seen (the third ``reg_clk`` edge after it, or the fourth when it meets a setup window):

.. list-table::
   :header-rows: 1

   * - Event
     - When
   * - CLOSE entered, the last acknowledge of either handshake taken; CORE_ON and READY read 0 from the next edge
       on, a read at this edge returns the old value
     - ``reg_clk`` edge L
   * - clamps closed
     - third ``clk`` edge after L
   * - ``sym_valid`` and ``sym_data`` 0
     - the ``clk`` edge after the clamps close
   * - domain reset asserted, SLOT_COUNT, ENGINE_CYCLES and BUSY cleared
     - two ``clk`` edges after the clamps close for a loss in ON, the third ``clk`` edge after L for a loss in
       RELEASE, whose clamps never opened, and already asserted for a loss in SETTLE
   * - SUPPLY_LOST set, REQUEST cleared
     - ``reg_clk`` edge L+1
   * - DROP entered, ``pwr_req`` falls
     - ``reg_clk`` edge L+8
   * - OFF entered
     - ``reg_clk`` edge L+9

The domain therefore sees its reset at most four ``reg_clk`` periods and six ``clk`` periods after ``pwr_ack`` falls
(204 ns with ``reg_clk`` at 25 MHz). The switch must keep VDD_EQ in its operating range for that long after
``pwr_ack`` falls, as it must for 50 ns after ``pwr_req`` falls. OFF then holds, since REQUEST reads 0, until
REQUEST = 1 is written. The next power-up runs as any other. A POWER write taken at edge L+1 does not change REQUEST,
so a REQUEST = 1 written at L-1, L or L+1 reads 0 from L+1 on and must be written again, and a STATUS read taken at
L+1 still returns SUPPLY_LOST at 0.

A loss meets the datapath as a power-down does:

- The register port stays in service and acknowledges every request. Registers keep their values, except REQUEST.
- A configuration transfer whose acknowledge has not been taken by edge L is abandoned: its acknowledge is no longer
  taken after L, and PENDING keeps its value. A transfer whose acknowledge was taken at L or before cleared PENDING as
  usual. Either way the datapath loses the
  configuration in its reset, and the register side sends the committed configuration again after the next power-up,
  without setting PENDING.
- A snapshot that has not been captured by edge L is not captured. Snapshots captured at L or before are valid, since
  the supply was still up.
  SLOT_COUNT, ENGINE_CYCLES and BUSY read 0 once the domain reset asserts, and the flags keep their values. An event
  in the last snapshot interval before L may be lost.
- A slot in flight is lost. Its symbols up to the clamps' closing leave as usual, and no word follows, so the
  receiver sees the slot cut short. Samples and estimates are ignored from the domain reset on. After the next
  power-up the datapath takes the committed configuration and frames from chip 0.

Meeting points
==============

Where two requests meet on one register or resource, the outcome is as follows. Every pair not listed is independent
and its order is free: the phase of ``clk`` against ``reg_clk``, the order in which the two resets are released, the
order of writes to CTRL, CODE_SEL and SCRAMBLE ahead of a COMMIT, and a COMMIT before or after a power-up.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - COMMIT while a slot runs
     - the slot keeps its descriptor; K, CODE_SEL and SCRAMBLE apply from the next slot start. ENABLE 1 acts at
       once, and ENABLE 0 as in the next row.
   * - COMMIT with ENABLE 0 during a slot, later a COMMIT with ENABLE 1
     - in release 1.2 the slot is finished or dropped by phase, and framing restarts at chip 0 with the new
       configuration. Release 1.1 restarts the slot with the descriptor of its first start unless ``rst_n`` is
       pulsed in between. Section Clearing and setting ENABLE gives both.
   * - COMMIT with ENABLE 1 while a disable is pending (release 1.2)
     - the disable is cancelled and framing goes on (section Clearing and setting ENABLE)
   * - COMMIT while an earlier commit is pending
     - the committed configuration is replaced. If the earlier transfer had already started, the datapath takes the
       earlier configuration first and the last one after it. PENDING stays 1 and READY 0 until the datapath holds
       the last one.
   * - COMMIT at the edge at which the datapath's acknowledge of an earlier transfer is taken
     - PENDING stays 1 and a further transfer sends the new configuration
   * - write to CTRL, CODE_SEL or SCRAMBLE while a commit is pending
     - no effect on what was committed; it needs a COMMIT of its own
   * - COMMIT while the datapath is off or in reset
     - acknowledged at once; the transfer waits until CORE_ON is 1
   * - REQUEST = 0 written in WAIT_ON, SETTLE or RELEASE
     - CLOSE, DROP and OFF follow as from ON
   * - REQUEST = 1 written in CLOSE or DROP
     - the power-down completes; OFF then waits until ``pwr_ack`` is seen at 0 and powers up again
   * - REQUEST = 1 written in OFF while ``pwr_ack`` is still 1
     - WAIT_ON follows once ``pwr_ack`` is seen at 0
   * - POWER write that does not change REQUEST, or writes STATE
     - no effect; POWER.REQUEST reads the last value written, except that in release 1.3 a supply loss clears it at
       edge L+1, over the writes taken up to and including that edge (section Supply loss)
   * - POWER write while ``rst_n`` is asserted
     - the controller runs its sequence; the clamps stay closed and the domain reset asserted until ``rst_n`` has been
       released, then they follow the state
   * - register access while ``reg_rst_n`` is asserted
     - not taken; a request still held is taken at the third ``reg_clk`` edge after ``reg_rst_n`` rises
   * - register access while ``rst_n`` or the domain reset is asserted
     - served normally. STATUS reads CORE_ON, READY and BUSY as 0, SLOT_COUNT and ENGINE_CYCLES read 0, the flags
       keep their values, and a COMMIT stays pending until the datapath is out of reset.
   * - read of any register at the edge at which it changes
     - returns the value before that edge
   * - read of STATUS, SLOT_COUNT or ENGINE_CYCLES in the ``reg_clk`` cycle in which a datapath reset asserts
     - SLOT_COUNT, ENGINE_CYCLES and BUSY are undefined: the reset clears them asynchronously, so the read may return
       any mix of old bits and 0. So are CORE_ON and READY when the reset comes from ``rst_n``. After a power-down or
       a supply loss they read 0 from the edge after the one that enters CLOSE (a read at that edge returns the old
       value), and the flags are not touched by any datapath reset.
   * - write of 1 to a STATUS flag at the edge at which an event sets it
     - the flag stays set
   * - event in the last snapshot interval before a power-down or a datapath reset
     - may be lost: it is neither counted nor flagged
   * - samples or estimates during a reset, with the domain off, or while ENABLE 0 is in effect
     - ignored; framing restarts at chip 0
   * - samples at chip rate while the next slot's estimates arrive
     - independent; order free
   * - ``pwr_ack`` falls while the domain is on
     - releases 1.1 and 1.2: ignored; the controller stays in its state. Release 1.3: a supply loss (section Supply
       loss)
   * - POWER write taken at the edge after a supply loss is seen (release 1.3)
     - REQUEST stays cleared; a later write sets it

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves
   * - ``rst_n``
     - 4 ``clk`` cycles
     - the datapath (every slot in progress), the strip's ``clk`` stages (clamps close, domain reset asserted at
       once), the symbol output registers, the register side's view of the datapath (handshakes, snapshot)
     - registers, PENDING, flags and power state as they were. The datapath gets the committed configuration again by
       itself, framing restarts at chip 0, and the status counters restart at 0.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - registers (reset values, so the committed ENABLE is 0), PENDING, flags, the power controller (OFF, ``pwr_req``
       falls at once), the register side's view of the datapath
     - the datapath powered down as in OFF. The clamps close within 4 ``clk`` cycles and the domain reset asserts
       within 6, through the strip's ``clk`` stage.
   * - domain reset
     - held for the whole power-down
     - the datapath, the register side's view of it
     - as ``rst_n`` for the datapath alone

Both resets are asserted asynchronously and released through two-flop synchronizers of their own clock. The register
side's view of the datapath reset is a reset synchronizer on ``reg_clk`` driven by the datapath's combined reset, so a
reset of any length is seen there. The configuration bus to the datapath is cleared by the datapath's combined reset
alone, so that ``reg_rst_n`` by itself cannot change it while the datapath samples it.

After ``reg_rst_n`` rises, the register port takes requests from the third ``reg_clk`` edge on. After ``rst_n`` rises
with the power state ON, the strip's ``clk`` stage leaves reset at the second ``clk`` edge, the domain reset releases
at the fifth and the datapath's own reset and the clamps at the seventh. With the committed ENABLE at 1, READY is then
set at the sixth or the seventh ``reg_clk`` edge after ``rst_n`` rises. It is the seventh when a ``reg_clk`` edge
falls between ``rst_n`` rising and the domain release, which the free phase of the two clocks decides. A STATUS read
taken at that edge still returns 0, and one taken at the next returns 1. Counted from R, the first ``reg_clk`` edge
after the domain release:

- The register side's reset synchronizer lets go at R+1, and CORE_ON is set there.
- The configuration transfer starts at R+2. The datapath takes the configuration at the third ``clk`` edge after
  R+2, before R+3, and ignores samples until then.
- The acknowledge passes the register side's two-flop synchronizer at R+3 and R+4, and READY is set at R+5, the
  sixth edge after the domain release.

The domain release comes four to five ``clk`` cycles after ``rst_n`` rises (at most 36.2 ns), so at most one
``reg_clk`` edge falls in between as long as the ``reg_clk`` period is at least five ``clk`` periods, which the 25 MHz
limit gives. Two crossings can add an edge each when a change meets a setup window: the ``rst_n`` release at the
strip's reset synchronizer, which moves the domain release one ``clk`` cycle later, and the domain release at the
register side's reset synchronizer. READY is therefore set at the ninth edge at the latest. The acknowledge never
comes near a ``reg_clk`` edge.

Test mode
=========

With ``test_mode`` at 1 the clamps are open (those of scan_out[7:0] included), ``pwr_req`` is 1, and ``rst_n`` and
``reg_rst_n`` reach every flop directly, past their synchronizers and the domain stage. ``scan_en`` shifts all ten
chains from ``scan_in[n]`` to ``scan_out[n]``. ``test_mode`` and ``scan_en`` must be 0 in normal operation.
