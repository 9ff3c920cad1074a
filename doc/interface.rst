=====================
Valet-LSU interface
=====================

This is what the tile (``lsu_tile``) and the array (``lsu_top``) show at
their ports and ring registers. The design behind them is in the
specification (``doc/specification.rst``).

Conventions
===========

Signals are active high, except the resets, which are synchronous and active
low. In the tile, channel ``c`` of a bus is bit ``c``, or bits
``[32c+31:32c]`` of a data bus. In the top, tile ``t`` and channel ``c`` are
index ``i = 4t+c``, and bank ``b`` of a bank bus sits at ``[wb+w-1:wb]`` for a
field of width ``w``.

A valid/ready transfer happens at a rising ``core_clk`` edge at which valid and
ready are both high. A sender holds valid and its data until the transfer, and
never waits for ready before raising valid. Every ready that the design drives
is a register and does not depend on the valid in the same cycle. The one
exception to the holding rule is isolation. When a tile's isolation register
sets, its valid outputs read 0 at the top whether or not they were taken.

Edge C0 below is the first ``core_clk`` edge at which a reset is sampled high,
and R0 the same for ``ring_clk``. A ready register loads 1 at C0 at the
earliest, so the earliest transfer at a valid/ready port after a reset is at
C1. The tile's response port, which has no ready, takes a response from C0.

After a reset of at least its minimum length every top output is 0 or 1,
data outputs included, and keeps a known value from then on. The exception is
``scan_out`` in a stitched netlist (see the top ports). At the tile,
``req_addr`` and ``req_tag`` are undefined while ``req_valid`` is low, and
``out_data`` reads 0 on every channel from reset until that channel's first
value. Beyond these rules, the value of a data output while its valid is low
has no meaning.

Tile ports
==========

.. list-table::
   :header-rows: 1
   :widths: 14 5 6 14 6 40

   * - Port
     - Dir
     - Width
     - Timing
     - Reset
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - clock
     -
     - 1.25 ns, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - ``core_clk``
     -
     - reset, from the top's tile reset register
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - 0 in ``func``, 1 in ``shift``, drives the clock gates' test enables
   * - ``scan_in``
     - in
     - 4
     - ``shift``
     -
     - chain inputs, not read by the RTL
   * - ``scan_out``
     - out
     - 4
     - ``shift``
     - 0 in the RTL
     - chain outputs, 0 in the RTL
   * - ``in_valid``
     - in
     - 4
     - ``core_clk``
     -
     - a token is offered on channel ``c``
   * - ``in_ready``
     - out
     - 4
     - ``core_clk``
     - 0
     - the in skid of channel ``c`` can take a token. Low until the regions
       are loaded after each reset
   * - ``in_data``
     - in
     - 128
     - ``core_clk``
     -
     - token, the address of a 32-bit word within the channel's region
   * - ``out_valid``
     - out
     - 4
     - ``core_clk``
     - 0
     - a loaded value is offered on channel ``c``, in token order
   * - ``out_ready``
     - in
     - 4
     - ``core_clk``
     -
     - the consumer takes the value
   * - ``out_data``
     - out
     - 128
     - ``core_clk``
     - 0
     - loaded 32-bit value, 0 until the channel's first value
   * - ``req_valid``
     - out
     - 1
     - ``core_clk``
     - 0
     - a read request is offered
   * - ``req_ready``
     - in
     - 1
     - ``core_clk``
     -
     - the top takes the request
   * - ``req_addr``
     - out
     - 40
     - ``core_clk``
     - undefined
     - doubleword address ``{region[8:0], token[31:1]}``. Undefined while
       ``req_valid`` is low, and its region part unknown until the first
       region load
   * - ``req_tag``
     - out
     - 8
     - ``core_clk``
     - undefined
     - ``{phase, channel[1:0], slot[4:0]}``, undefined while ``req_valid`` is
       low
   * - ``rsp_valid``
     - in
     - 1
     - ``core_clk``
     -
     - a response is offered. The tile takes one in every cycle outside reset
       and has no ready
   * - ``rsp_data``
     - in
     - 64
     - ``core_clk``
     -
     - the doubleword, half 0 in ``[31:0]`` and half 1 in ``[63:32]``
   * - ``rsp_tag``
     - in
     - 8
     - ``core_clk``
     -
     - the request's tag, returned unchanged
   * - ``cfg_region``
     - in
     - 36
     - from ``ring_clk``
     -
     - held region values, channel ``c`` at ``[9c+8:9c]``
   * - ``cfg_load``
     - in
     - 1
     - from ``ring_clk``
     -
     - toggle, each change loads all four region copies
   * - ``cfg_req``
     - out
     - 1
     - to ``ring_clk``
     - 0
     - level, high from C0 until the first load after reset
   * - ``stat_req``
     - in
     - 1
     - from ``ring_clk``
     -
     - toggle that asks for a counter snapshot
   * - ``stat_ack``
     - out
     - 1
     - to ``ring_clk``
     - 0
     - the last ``stat_req`` level answered
   * - ``stat_issued``
     - out
     - 32
     - to ``ring_clk``
     - 0
     - snapshot of requests accepted at the request port, stable while
       ``stat_ack`` equals ``stat_req``. A request is counted one cycle after
       its transfer
   * - ``stat_merged``
     - out
     - 32
     - to ``ring_clk``
     - 0
     - snapshot of loads that joined a pending entry, each counted one cycle
       after its allocation
   * - ``stat_error``
     - out
     - 1
     - to ``ring_clk``
     - 0
     - snapshot of the sticky error flag

The counters are 32 bits and wrap. Reset clears them and the error flag. The
undefined ``req_addr`` and ``req_tag`` do no harm because the top's port skid
loads its head only on a transfer, so the port skids, and the bank skids behind
them, hold known values and ``bank_req_addr`` and ``bank_req_tag`` stay known.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 16 5 6 14 6 40

   * - Port
     - Dir
     - Width
     - Timing
     - Reset
     - Meaning
   * - ``core_clk``, ``ring_clk``
     - in
     - 1, 1
     - clocks
     -
     - asynchronous to each other
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     -
     - resets the top's ``core_clk`` logic and the tiles. Assert together with
       the cache banks
   * - ``tile_rst_n``
     - in
     - 1
     - ``core_clk``
     -
     - resets the tiles alone
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     -
     - resets the ring
   * - ``tile_iso``
     - in
     - 1
     - asynchronous
     -
     - 1 isolates every tile, 0 in ``shift``
   * - ``in_valid``, ``in_ready``
     - in, out
     - 32, 32
     - ``core_clk``
     - ``in_ready`` 0
     - token channels from the adjacent array, bit ``i``
   * - ``in_data``
     - in
     - 1024
     - ``core_clk``
     -
     - ``[32i+31:32i]``
   * - ``out_valid``, ``out_ready``
     - out, in
     - 32, 32
     - ``core_clk``
     - ``out_valid`` 0
     - value channels to the adjacent array
   * - ``out_data``
     - out
     - 1024
     - ``core_clk``
     - 0
     - ``[32i+31:32i]``, 0 until the channel's first value
   * - ``bank_req_valid``, ``bank_req_ready``
     - out, in
     - 4, 4
     - ``core_clk``
     - valid 0
     - read request to bank ``b``
   * - ``bank_req_addr``
     - out
     - 160
     - ``core_clk``
     - 0
     - doubleword address at ``[40b+39:40b]``, whose bits [4:3] equal ``b``
   * - ``bank_req_tag``
     - out
     - 44
     - ``core_clk``
     - 0
     - ``[11b+10:11b] = {tile[2:0], tag[7:0]}``
   * - ``bank_rsp_valid``, ``bank_rsp_ready``
     - in, out
     - 4, 4
     - ``core_clk``
     - ready 0
     - response from bank ``b``
   * - ``bank_rsp_data``
     - in
     - 256
     - ``core_clk``
     -
     - ``[64b+63:64b]``
   * - ``bank_rsp_tag``
     - in
     - 44
     - ``core_clk``
     -
     - the request's bank tag, returned unchanged
   * - ``ring_in``, ``ring_out``
     - in, out
     - 32, 32
     - ``ring_clk``
     - ``ring_out`` 0
     - register ring flits
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - 0 in ``func`` and ``tiles_off``, 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 37, 37
     - ``shift``
     - 0 in the RTL
     - bit ``4t+k`` is chain ``k`` of tile ``t``, bits 32 to 35 the top's
       ``core_clk`` chains, bit 36 its ``ring_clk`` chain

In the RTL the tiles' chains pass through the top, ``scan_out`` through
clamps, and the top's own bits are tied to 0 or unread until scan insertion.
After stitching, each chain starts at its ``scan_in`` bit and ends at its
``scan_out`` bit. The kit's scan flop (SDFHx1) has only an inverting output,
so the value inverts at every flop of a chain. Outside ``shift`` a
``scan_out`` bit shows the last flop of its chain, which may be a data
register without reset, so it can be unknown after reset until the chain is
shifted.

Token channels
==============

A token accepted at edge 0 on ``in_*`` produces a request at the bank port at
edge 4 and, when its value is at the head of its window, a value on
``out_*`` no earlier than 4 edges after the response is accepted. Values leave
each channel in the order its tokens arrived. The order between channels is
free. The top adds no register on these channels. ``in_valid`` and
``out_ready`` pass an input gate, ``in_data`` buffers only, and ``in_ready``,
``out_valid`` and ``out_data`` a clamp. While a tile is isolated its
``in_ready`` and ``out_valid`` read 0 at the top.

Request, response and bank ports
================================

The tile's request port is a valid/ready port. Its response port has no ready,
and the top offers at most one response per tile per cycle.

At the top, a request for doubleword address ``a`` leaves on bank
``a[4:3]``. The bank may hold ``bank_req_ready`` low in any cycle and may
answer in any order. It must return the bank tag unchanged, and it must answer
every request it took exactly once. ``bank_rsp_ready`` is the response skid's
ready register. It is low only while the skid holds two responses, or in
reset.

A response for a tile that is draining is taken and dropped. A response that
reaches a tile is accepted only when its slot is below ``WINDOW_DEPTH``, is
waiting, and has the tag's phase. Otherwise it is dropped and sets the tile's
sticky error flag.

Region handshake
================

The station holds the regions and presents them on ``cfg_region``. It toggles
``cfg_load`` after every region write, after every rising edge of
``cfg_req``, and once at R0 after a ring reset, at most once per ``ring_clk``
cycle. The tile loads all four copies on every change of ``cfg_load`` that it
sees outside reset. Changes that reach its synchronizer output during reset
are absorbed. A change that reaches it at the last reset edge loads the copies
at C0, and ``cfg_req`` then stays low.

.. list-table:: Region load after a tile reset
   :header-rows: 1
   :widths: 8 8 60

   * - Edge
     - Clock
     - Event
   * - C0
     - core
     - the tile leaves reset and ``cfg_req`` rises
   * - S1
     - ring
     - the station's first synchronizer stage samples ``cfg_req`` high, one
       ``ring_clk`` period after C0 at most, or one more if it resolves late
   * - S2
     - ring
     - second stage high
   * - S3
     - ring
     - the edge detector loads 1 and ``cfg_load`` changes
   * - C1
     - core
     - the tile's first stage samples the new ``cfg_load``
   * - C2
     - core
     - second stage
   * - C3
     - core
     - all four region copies load from ``cfg_region`` and ``cfg_req`` falls
   * - C4
     - core
     - ``in_ready`` rises on every channel
   * - C5
     - core
     - the first token can be accepted

.. list-table:: Region write
   :header-rows: 1
   :widths: 8 8 60

   * - Edge
     - Clock
     - Event
   * - S0
     - ring
     - the write flit enters the tile's station. ``REGIONn`` and
       ``cfg_region`` take the new value, and ``cfg_load`` changes
   * - C1, C2
     - core
     - the tile's synchronizer stages
   * - C3
     - core
     - all four region copies load
   * - C4
     - core
     - the first select register that forms its address from the new value

Tokens that are in the select register or beyond at C3 keep the old region.
The region data change no later than the toggle, and their path is bounded to
1.25 ns, so the tile always loads settled values.

Counter fetch
=============

A write to a tile station's FETCH register opens a fetch and clears the done
bit. The handshake is idle when ``stat_req`` equals the station's synchronized
``stat_ack``.

.. list-table:: Counter fetch
   :header-rows: 1
   :widths: 8 8 60

   * - Edge
     - Clock
     - Event
   * - F0
     - ring
     - the write flit enters the station, the fetch opens and done reads 0
   * - F1
     - ring
     - ``stat_req`` changes if the handshake is idle, or else at the first
       edge after it becomes idle
   * - C1, C2
     - core
     - the tile's synchronizer stages see the new ``stat_req``
   * - C3
     - core
     - ``stat_issued``, ``stat_merged`` and ``stat_error`` take the values that
       the counters and the flag held before C3, and ``stat_ack`` takes the new
       level. Because the counters count one cycle late, they hold the
       requests and joins up to two edges before C3
   * - A1, A2
     - ring
     - the station's synchronizer stages see the new ``stat_ack``
   * - A3
     - ring
     - the station samples ``stat_issued``, ``stat_merged`` and ``stat_error``
   * - A4
     - ring
     - the station registers whether the 65 bits still equal the sample
   * - A5
     - ring
     - if they did, the station copies the sample into its snapshot and done
       reads 1. If not, it samples again and decides two edges later

The snapshot holds until the next fetch closes, so the two halves of a counter
always come from one snapshot. A fetch takes about 8 ``ring_clk`` cycles.
The 65 bits cross without a synchronizer. Between A2 and A3 a tile reset can
clear them, or the output clamp can close on them, one bit after another. The
second look at A4 catches such a change, so the snapshot holds either one set
of the tile's counts or zeros, with the error flag from the same set.
Outside reset the tile answers whenever its synchronized ``stat_req`` differs
from ``stat_ack``. In reset ``stat_ack`` and the ``stat_*`` outputs are 0.

While the station sees ``tile_iso`` high (its own synchronizer), a fetch closes
at F1, or at once if it was already waiting, with a zero snapshot, and
``stat_req`` does not change. A handshake left open by this is finished by the
tile after it returns and leaves reset.

Register ring
=============

.. list-table:: Flit
   :header-rows: 1
   :widths: 10 12 60

   * - Bits
     - Field
     - Meaning
   * - 31
     - valid
     - a flit is present
   * - 30
     - write
     - 1 write, 0 read
   * - 29
     - done
     - set by the station that handled the flit
   * - 28:25
     - station
     - 0 the top, ``t+1`` tile ``t``
   * - 24:16
     - register
     - register number within the station
   * - 15:0
     - data
     - write data, or the read value on the way out

``ring_in`` is sampled at every ``ring_clk`` edge, and there is no
back-pressure. A flit sampled at edge E enters station 0's register at E,
station ``k``'s at E+k, and shows on ``ring_out`` after E+8, so a host samples
it at E+9. A station handles a flit that is valid, not done and names it, at
the edge at which the flit enters its register. A read places the register's
value from before that edge in the data field, and a write takes effect at that
edge with the data field unchanged. Both set done. A register that does not
exist reads 0 and ignores writes, and a write to a read-only register is
ignored, both with done set. Every other flit passes unchanged, so a flit for
stations 9 to 15 leaves with done clear. Flits keep their order.

.. list-table:: Top station (station 0)
   :header-rows: 1
   :widths: 6 12 8 10 50

   * - Reg
     - Name
     - Access
     - Reset
     - Content
   * - 0
     - ID
     - ro
     - ``16'h4C53``
     - identifier
   * - 1
     - STATUS
     - ro
     - live
     - bit 0 is ``tile_iso`` synchronized into ``ring_clk``, other bits 0
   * - 2
     - SCRATCH
     - rw
     - 0
     - 16 bits with no effect

.. list-table:: Tile station (station ``t+1``)
   :header-rows: 1
   :widths: 6 14 8 8 50

   * - Reg
     - Name
     - Access
     - Reset
     - Content
   * - 0 to 3
     - REGION0 to REGION3
     - rw
     - 0
     - bits [8:0] hold the region of channel 0 to 3, bits [15:9] read 0
   * - 4
     - FETCH / STATUS
     - wo / ro
     - done 1, error 0
     - a write opens a fetch and its data are ignored. A read gives bit 0
       done (no fetch open), bit 1 off (``tile_iso`` synchronized into
       ``ring_clk``, live), bit 2 error (from the snapshot), other bits 0
   * - 5, 6
     - ISSUED_LO, ISSUED_HI
     - ro
     - 0
     - snapshot of ``stat_issued`` bits [15:0] and [31:16]
   * - 7, 8
     - MERGED_LO, MERGED_HI
     - ro
     - 0
     - snapshot of ``stat_merged`` bits [15:0] and [31:16]

Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 12 40 40

   * - Reset
     - While asserted
     - After it ends
   * - ``rst_n`` of a tile
     - ``in_ready``, ``out_valid``, ``req_valid``, ``cfg_req``, ``stat_ack``
       and ``stat_*`` are 0 from the first edge that samples it low. A
       transfer at that edge is lost with the reset. ``rsp_valid`` and
       ``stat_req`` are not acted on, and ``cfg_load`` changes are absorbed.
     - ``cfg_req`` rises at C0. ``in_ready`` rises after the region handshake.
       ``stat_req`` is answered from C0 if it differs from ``stat_ack``.
   * - ``core_rst_n``
     - the tiles as above. Every isolation register is closed, so the tiles'
       outputs read 0 at the top. ``bank_req_valid`` and ``bank_rsp_ready``
       are 0.
     - ``bank_rsp_ready`` rises at C0, so a response can be taken at C1. The
       isolation registers follow ``tile_iso`` from its synchronizer.
   * - ``tile_rst_n``
     - the tiles as above, through each tile's reset register, so ``in_ready``
       at the top falls one edge after the first edge that samples
       ``tile_rst_n`` low, and tokens taken at these two edges are lost. The
       crossbar drains every tile.
     - the drain ends when each tile's count is 0, or one cycle later, and
       ``req_ready`` rises at the edge after that. A tile's requests wait at
       its request port until then.
   * - ``ring_rst_n``
     - ``ring_out`` is 0 and ``ring_in`` is not sampled. Every station register
       takes its reset value, and ``stat_req`` and ``cfg_load`` are 0.
     - ``ring_in`` is sampled from R0. ``cfg_load`` changes at R0, so every
       tile loads regions of 0.

Minimum lengths are 32 ``core_clk`` cycles for ``core_rst_n`` and
``tile_rst_n`` and 4 ``ring_clk`` cycles for ``ring_rst_n``. ``tile_rst_n``
rises at least 8 cycles after ``tile_iso`` fell, and ``tile_iso`` only falls
while ``tile_rst_n`` is low, after every rise, whether or not the rail was
cut.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 60

   * - Case
     - Outcome
   * - Two loads to one doubleword (either half) arrive on two channels in the
       same cycle
     - The select stage takes one per cycle by its round robin, so the channel
       that comes first after the last one picked goes first. The first
       allocates an entry and sends one request. The second reaches
       allocation in the next cycle, matches the entry and joins it, and the
       merged counter counts one. Both values come from the one response.
   * - Two loads to one doubleword reach allocation in consecutive cycles
     - The second matches the entry that the first wrote and joins it.
   * - A load matches an entry that a response frees in the same cycle
     - The entry is masked. The load takes the lowest other free entry and
       sends its own request. With no other free entry it stalls one cycle and
       then takes the lowest free entry, which may be the freed one, and sends
       its own request.
   * - A load joins an entry whose response is in the tile's response
       register
     - The slot is waiting before the broadcast edge, so the broadcast fills
       it.
   * - A load joins an entry whose request left before another agent wrote
       the doubleword
     - The load gets the value that the bank read for the entry's request,
       which may be older than the load's own arrival. Loads are not ordered
       against writes by other agents.
   * - A slot is allocated at the edge at which the broadcast fills the
       entry's slots
     - The broadcast writes only slots that were waiting at the start of the
       cycle. The new slot is never on that entry, because the match masks it
       and the free-entry search does not offer it in that cycle.
   * - The miss table is full
     - A load that matches joins. A load that does not match stalls until a
       response frees an entry, and every later token waits behind it.
   * - The request queue is full
     - As for a full miss table: joins go on, new requests stall. The full flag
       is the queue's state at the start of the cycle, so a pop in the same
       cycle does not let that cycle's request in.
   * - A request is allocated while the queue holds requests and the port
       register is taken
     - The port register loads the queue's oldest request and the new one
       joins the queue. The bypass is used only with the queue empty, so
       requests leave in allocation order.
   * - A channel's window is full
     - The select stage skips that channel. Its in skid fills and
       ``in_ready`` falls. The other channels go on. A slot released at an
       edge can be selected from the next cycle.
   * - Two banks answer one tile in one cycle
     - Both responses enter their response skids. The tile's return arbiter
       loads one per cycle, the lowest-numbered bank above the last one
       granted first, and the other waits at the head of its skid, holding
       back that bank's later responses.
   * - Two tiles send to one bank
     - The bank's arbiter takes one port skid head per cycle, the
       lowest-numbered tile above the last one granted first, and the other
       waits in its port skid.
   * - A response arrives for a tile that is draining
     - It passes the tile's return arbiter like any response, one a cycle,
       moving its last grant, and is dropped at the return register. The
       tile's count goes down.
   * - A tile starts to drain with a request at the head of its port skid
     - The skid is flushed. If the bank arbiter takes the head in that same
       cycle, the request still enters the bank skid and is counted, and its
       response is dropped.
   * - ``tile_iso`` rises and falls again without a tile reset
     - Not allowed. Responses dropped meanwhile leave their slots waiting, and
       the channels stop.
   * - A response whose slot is at or above ``WINDOW_DEPTH``, is not waiting,
       or has a stale phase
     - Dropped in the tile. No slot or entry changes and the error flag sets.
   * - A bank answers one request twice
     - It is dropped with the error flag while the slot is no longer waiting
       or waits with the other phase. A repeat that comes when the slot waits
       again with the same phase, an even number of passes later, is taken as
       that slot's response, and the real one is then dropped with the error
       flag.
   * - A late response after ``core_rst_n``
     - Not allowed. The banks are reset with ``core_rst_n``, because the drain
       counts restart at 0.
   * - ``tile_iso`` rises during a token, request or response transfer
     - The transfer happens at an edge only if the isolation register was clear
       before that edge, and then on both sides. Otherwise neither side sees
       it.
   * - A ring write changes a region while ``cfg_req`` rises
     - Events in one ``ring_clk`` cycle share one ``cfg_load`` change, and
       events in different cycles each make one. Every change loads all four
       copies, so the tile ends with the station's values either way. Whether
       it loads once or twice is free.
   * - A region write while the tile is in reset, or off
     - The station stores it. Its ``cfg_load`` change is absorbed in reset or
       lost while the tile is off, and the change that answers ``cfg_req``
       after the reset loads the new value.
   * - A region write while tokens of that channel are in flight
     - Tokens selected at C4 or later use the new region, earlier ones the old.
   * - A status read while the tile is isolated
     - The region registers read as written. STATUS reads off = 1. The counter
       registers return the snapshot held from the last fetch, which is zero if
       that fetch closed while the tile was off.
   * - ``tile_iso`` rises while a fetch is open
     - The fetch closes with either the tile's counts or a zero snapshot,
       depending on whether the answer passed the clamp first. The off bit
       tells which state the tile is in now.
   * - A fetch is written while a handshake is still open
     - It waits for that handshake to close, then changes ``stat_req``. Its
       snapshot comes from its own handshake.
   * - A fetch is written while a fetch is open
     - It restarts the open fetch. The station lets a handshake already in
       progress finish, starts a new one, and one snapshot results, taken
       after the later write.
   * - A read follows a write to the same register in the next flit
     - The read returns the written value. Flits are handled in ring order.
   * - ``ring_rst_n`` while a fetch is open
     - The fetch is lost, done reads 1 and the snapshot is 0. The tile answers
       the change of ``stat_req`` to 0 if its ``stat_ack`` was 1, which has no
       other effect.
