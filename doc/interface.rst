=========
Interface
=========

zfeq has one datapath clock (``clk``, 138.24 MHz) and one register clock (``reg_clk``, 25 MHz at most), asynchronous
to each other. Samples and estimates enter on the west edge and soft symbols leave on the east edge. The register
port, the power handshake and the clock and reset pins sit on the north edge above the always-on strip, and the scan
pins on the south edge under it. The datapath (zfeq_core) is on the switched supply VDD_EQ. Every one of its outputs
passes a clamp in the strip that holds it at 0 while the domain is off or being reset.

This document gives what can be seen at the ports. Where the specification (:doc:`plan`) leaves a case open, the
behaviour stated here is the frozen RTL's, read from its source. "The n-th edge after" counts rising edges and does
not include the edge named. A count that passes a synchronizer can be one edge longer when the change meets the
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

Addresses are byte addresses of 32-bit registers. An address that holds no register reads 0, ignores writes and is
acknowledged. Unused bits read 0 and ignore writes.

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
     - W1C [3:0], RO [10:8]
     - 0
     - [0] LATE, [1] OVERRUN, [2] EST_EARLY, [3] EST_LATE, [8] BUSY, [9] READY, [10] CORE_ON
   * - 0x18
     - SLOT_COUNT
     - RO
     - 0
     - slots output since the datapath's last reset
   * - 0x1C
     - ENGINE_CYCLES
     - RO
     - 0
     - [23:0] factorization cycles of the last slot that finished its factorization

Configuration
-------------

CTRL, CODE_SEL and SCRAMBLE are working registers, and the datapath uses only what COMMIT copied. A COMMIT write
copies all three into the committed configuration at the edge that takes it and sets PENDING. The committed
configuration is then sent to the datapath over a 4-phase handshake, as soon as the handshake is idle and CORE_ON is 1.
PENDING clears when the datapath holds the last committed configuration. After every datapath reset (``rst_n``, a
power cycle, ``reg_rst_n``) the register side sends the committed configuration again by itself, and PENDING is not
set for it.

K, CODE_SEL and SCRAMBLE apply from the next slot start, where they are copied into the slot's descriptor. ENABLE
acts as soon as the datapath takes it. With ENABLE 0 the datapath ignores samples and estimates, and when ENABLE
rises, framing restarts at chip 0. The datapath takes a configuration a few ``clk`` cycles after its transfer starts,
which is up to three ``reg_clk`` cycles before READY can read 1, and takes samples from then on. After a reset, a
power-up or a COMMIT that sets ENABLE, the sender must therefore send nothing until it has seen READY.

Status
------

STATUS[3:0] are sticky event flags, each set by one or more events and cleared by writing 1. BUSY is 1 from a slot's
first sample or estimate until its symbols have left or it was dropped, and while any unit of the datapath is busy.
CORE_ON is 1 in power state ON once the register side has seen the datapath leave reset. READY is 1 when CORE_ON is 1
and the datapath holds the last committed configuration with ENABLE 1. READY is therefore 0 while PENDING is 1, and
also while the configuration is sent again after a datapath reset, although PENDING then reads 0.

SLOT_COUNT, ENGINE_CYCLES, BUSY and the flags come from a snapshot of the datapath's counters, which the register side
requests over a second 4-phase handshake whenever CORE_ON is 1. It captures a new snapshot every 7 ``reg_clk``
cycles (up to 9 when its synchronizers take an extra cycle), taken in the datapath 2 to 3 cycles before the capture.
A counter therefore shows an event within 12 ``reg_clk`` cycles, and its flag is set one cycle after the capture.
While CORE_ON is 0 no snapshot is taken. A datapath reset clears SLOT_COUNT, ENGINE_CYCLES and BUSY, and leaves the
flags as they are.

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
     - after 64 ``reg_clk`` cycles, to RELEASE
   * - 3
     - RELEASE
     - 1
     - closed
     - released
     - after 16 ``reg_clk`` cycles, to ON
   * - 4
     - ON
     - 1
     - open
     - released
     - REQUEST = 0, to CLOSE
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
third ``reg_clk`` edge after the change. REQUEST = 0 in WAIT_ON, SETTLE or RELEASE goes to CLOSE. ``pwr_ack`` is
looked at only in OFF and WAIT_ON, and a fall of ``pwr_ack`` in any later state is ignored. STATE code 7 never
occurs. In test mode the clamps are open and ``pwr_req`` is 1 whatever the state.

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
   * - CLOSE entered, CORE_ON and READY read 0 from here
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
ON follows 80 ``reg_clk`` cycles later (3.2 us). The configuration is sent at once, and READY reads 1 about four
``reg_clk`` cycles after ON when the committed ENABLE is 1.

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
     - the slot keeps its descriptor; K, CODE_SEL and SCRAMBLE apply from the next slot start. A new ENABLE acts at
       once (see the next row).
   * - COMMIT with ENABLE 0 during a slot, later a COMMIT with ENABLE 1
     - the slot stops taking samples and estimates and BUSY stays 1. When ENABLE rises, its chips are written again
       from chip 0, but the restarted slot keeps the descriptor of its first start, not the new configuration. If its
       estimates were complete, they are kept and new estimate words count as EST_EARLY. This departs from the
       specification (section Configuration per slot) and is an open fault of the RTL. A ``rst_n`` pulse after the
       ENABLE 0 commit avoids it.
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
     - no effect; POWER.REQUEST always reads the last value written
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
     - undefined: the reset clears the fields asynchronously, so the read may return any mix of old bits and 0
   * - write of 1 to a STATUS flag at the edge at which an event sets it
     - the flag stays set
   * - event in the last snapshot interval before a power-down or a datapath reset
     - may be lost: it is neither counted nor flagged
   * - samples or estimates during a reset, with the domain off, or with ENABLE 0
     - ignored; framing restarts at chip 0
   * - samples at chip rate while the next slot's estimates arrive
     - independent; order free
   * - ``pwr_ack`` falls while the domain is on
     - ignored; the controller stays in its state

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
at the fifth and the datapath's own reset and the clamps at the seventh. The register side sees the datapath out of
reset two ``reg_clk`` edges after the domain reset releases and then sends the configuration. Samples are ignored
until the datapath holds it, about four ``reg_clk`` cycles after ``rst_n`` rises, and READY reads 1 two to three
cycles later.

Test mode
=========

With ``test_mode`` at 1 the clamps are open (those of scan_out[7:0] included), ``pwr_req`` is 1, and ``rst_n`` and
``reg_rst_n`` reach every flop directly, past their synchronizers and the domain stage. ``scan_en`` shifts all ten
chains from ``scan_in[n]`` to ``scan_out[n]``. ``test_mode`` and ``scan_en`` must be 0 in normal operation.
