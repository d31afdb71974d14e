=========
Interface
=========

zfeq has one datapath clock (``clk``, 138.24 MHz) and one register clock (``reg_clk``, 25 MHz), asynchronous to each
other. Samples and estimates enter on the west edge, soft symbols leave on the east edge, and the register port, the
power handshake and the clock and reset pins sit on the north edge above the always-on strip. Scan pins are on the
south edge under the strip.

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
     - clk
     - datapath reset, asserted low asynchronously, released through a synchronizer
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
     - soft symbol valid
   * - sym_data
     - out
     - 48
     - clk
     - {block 1 I, block 1 Q, block 2 I, block 2 Q}, 12 bits each
   * - reg_clk
     - in
     - 1
     -
     - register clock
   * - reg_rst_n
     - in
     - 1
     - reg_clk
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
     - read data, valid with reg_ack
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
     - test mode: clamps open, pwr_req high, resets from the ports
   * - scan_in
     - in
     - 10
     -
     - chain inputs: 0-7 datapath (clk), 8 strip (reg_clk), 9 strip (clk)
   * - scan_out
     - out
     - 10
     -
     - chain outputs; 0 while test_mode is 0

Streams
=======

A sample or estimate is taken at the rising edge of ``clk`` where its valid is 1. Samples may arrive on consecutive
cycles or at chip rate (one every 108 cycles); the block has no back-pressure. The symbol stream of a slot is 22K words
on consecutive cycles, unknown u = sK + k in ascending order (symbol-major, code-minor).

The first symbol of a slot is taken by the receiver at the 46,656th rising edge after the edge that took the slot's
last data chip. Framing, the estimate windows, the K limits and the error outcomes are given in the specification
(:doc:`plan`, sections Slot timing and Errors).

Register port
=============

The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds all four until it takes
``reg_ack`` at 1. The block answers each request with exactly one ``reg_ack`` cycle, at most two ``reg_clk`` cycles
after it first sees the request, with ``reg_rdata`` valid in that cycle. In the cycle after the acknowledge the
requester either drops ``reg_req`` or presents the next request; the block ignores ``reg_req`` in that cycle, so
back-to-back requests take two cycles each. Addresses are byte addresses of 32-bit registers; an address that holds
no register reads 0 and ignores writes, and is still acknowledged. Unused bits read 0.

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
     - [23:0] factorization cycles of the last slot

CTRL, CODE_SEL and SCRAMBLE are working registers; the datapath uses only what COMMIT copied. A COMMIT write copies
all three into the committed configuration in its acknowledge cycle and sets PENDING. The committed configuration is
then sent to the datapath over a 4-phase handshake, as soon as the handshake is idle and the datapath is on and out
of reset; PENDING clears when the datapath has taken it. The datapath applies it at the next slot start.

STATUS[3:0] are sticky event flags, cleared by writing 1. BUSY is 1 while any slot is in progress in the datapath.
READY is 1 when the datapath is on and out of reset, no commit is pending and the committed ENABLE is 1. CORE_ON is 1
in power state ON with the datapath out of reset. SLOT_COUNT, ENGINE_CYCLES, BUSY and the flags come from a status
snapshot that the block refreshes continuously over a second 4-phase handshake (a few ``reg_clk`` cycles old at
most).

Power states (POWER.STATE):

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
     - REQUEST = 1 and pwr_ack = 0, to WAIT_ON
   * - 1
     - WAIT_ON
     - 1
     - closed
     - asserted
     - pwr_ack = 1, to SETTLE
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
     - next cycle, to OFF

REQUEST = 0 in WAIT_ON, SETTLE or RELEASE goes to CLOSE. The ``pwr_ack`` condition in OFF means that a quick
off-then-on waits for the switch to report open before it closes it again. The clamps close on a ``clk`` edge, and
the domain reset asserts at least two ``clk`` cycles after them; at power-up the domain reset releases first and the
clamps open at least two ``clk`` cycles later. In test mode the clamps are open and ``pwr_req`` is 1 whatever the
state.

Collisions
==========

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - COMMIT while a slot runs
     - the slot keeps its own configuration; the new one applies from the next slot start
   * - COMMIT while an earlier commit is still pending
     - the committed configuration is replaced; the datapath ends with the last one; PENDING stays 1 until then
   * - write to CTRL, CODE_SEL or SCRAMBLE while a commit is pending
     - does not change what was committed; it needs a COMMIT of its own
   * - COMMIT while the datapath is off or in reset
     - acknowledged at once; the transfer waits until the datapath is on and out of reset
   * - STATUS read while the snapshot updates
     - returns the older snapshot
   * - write of 1 to a STATUS flag in the cycle an event sets it
     - the flag stays set
   * - REQUEST change during a power transition
     - as the state table; a power-down always completes before the next power-up
   * - samples or estimates during a reset, with the domain off, or with ENABLE 0
     - ignored; framing restarts at chip 0
   * - samples at chip rate while the next slot's estimates arrive
     - independent; order free

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Alone, it leaves
   * - rst_n
     - 4 ``clk`` cycles
     - the datapath (every slot in progress), the strip's ``clk`` stages (clamps close, domain reset asserted), the symbol output registers
     - registers and power state as they were; the datapath gets the committed configuration again by itself, framing restarts at chip 0, the status counters restart at 0
   * - reg_rst_n
     - 4 ``reg_clk`` cycles
     - registers (reset values), the power controller (OFF: clamps close, domain reset, ``pwr_req`` falls), both handshakes
     - the datapath powered down, as in OFF
   * - domain reset (power controller)
     - held for a whole power-down
     - the datapath
     - as rst_n for the datapath alone

Both resets are asserted asynchronously and released through two-flop synchronizers of their own clock. A reset of
any length is seen by the other domain, because the register side's view of the datapath reset is a reset
synchronizer driven by the datapath's combined reset. The configuration bus to the datapath is cleared through a
synchronizer of the datapath's combined reset alone, so that ``reg_rst_n`` by itself cannot change it while the
datapath samples it. No port accepts a transfer while the logic behind it is in
reset: the register port acknowledges a request from the third ``reg_clk`` edge after ``reg_rst_n`` rises (a request
presented earlier is held and served then), and samples and estimates are ignored until the datapath has left reset
and READY has been seen. After ``rst_n`` rises the datapath takes samples from the third ``clk`` edge on.
