=========================
Valet-LSU design review
=========================

Before any design work the plan was reviewed from the requirements and the
plan alone, independently of its writing. Concrete cases were worked through
the plan step by step, covering ordinary operation, limits, errors, mode
changes, area, pins and budgets, and its budgets were recomputed. A fault was
reported only when it could be shown with a failing case. The plan was then
fixed. Each row gives the failing case, its severity, the fix or the reason for
none, and the test or run that covers it. Bench runs are named by their plusargs.

First review of the plan
========================

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A channel streams with ``out_ready`` low. The select stage counts one
       free slot although the select register already holds a token for it, so
       the next token takes the oldest unreleased slot and values are lost or
       come out of order.
     - high
     - The free-slot count takes off the token in the select register.
     - tile bench ``test=window_full`` against the reference model,
       pipeline model
   * - 2
     - With one port register and a registered ``req_ready``, the top cannot
       know that the register empties in the next cycle, so a tile streaming
       alone issues every other cycle. One bank register does the same to each
       bank, so eight tiles get two requests per cycle.
     - high
     - Two-entry skids at each tile port and each bank port, each with ready
       from its own register.
     - top bench ``test=throughput``: one tile alone (at least 950 per 1,000
       cycles) and two tiles on each bank (at least 3,800)
   * - 3
     - A ready flopped on its way to the sender. ``out_ready`` falls for one
       cycle, the out skid acts on the previous cycle's high and loses a
       value, and a rise repeats one. A flopped ``req_ready`` loses a request
       and leaves its slot waiting for ever.
     - high
     - Every ready goes from the receiver's register straight to the sender's
       enables. The token channels cross the top through buffers, gates and
       clamps only.
     - top bench ``test=backpressure``, tile bench ``test=backpressure``
   * - 4
     - The tile leaves reset while still isolated. A neighbour holding
       ``in_valid`` behind a clamped ``in_ready`` has its token taken by the
       tile and then sends it again, so the token is loaded twice and the
       channel hangs.
     - high
     - ``tile_iso`` falls while ``tile_rst_n`` is low, at least 8 cycles
       before it rises. The isolation register also forces ``in_valid``,
       ``out_ready``, ``req_ready``, ``rsp_valid`` and ``stat_req`` into the
       tile to 0.
     - ``make powerdown-sim``, top bench ``test=power`` with tokens held at
       the west ports
   * - 5
     - The tile takes a token before the station has resent its regions, so
       the first request goes to region 0. After ``tile_rst_n`` alone nothing
       resends them.
     - high
     - After each reset the tile raises ``cfg_req`` and keeps ``in_ready`` low
       until a ``cfg_load`` change has loaded its regions.
     - tile bench ``test=reset_traffic``, top bench ``test=resets``, each with
       a token in the first cycle after every reset, checking the request
       address
   * - 6
     - A response from before a power cycle or a tile reset arrives after
       ``tile_iso`` falls, finds a reset slot with the same tag and phase, and
       is released as valid data.
     - high
     - A tile drains while isolated or in reset and until its outstanding
       count is 0, with its port skid flushed, its requests held and its
       responses dropped.
     - ``make powerdown-sim``, top bench ``test=power`` with a long-latency
       response pending, top bench ``test=resets`` (``tile_rst_n`` alone),
       message model
   * - 7
     - ``tile_iso`` is asynchronous and drives about 2,000 clamps directly,
       untimed in every mode. A rise near a clock edge can clamp ``out_data``
       before ``out_valid`` and pass a wrong value as valid, and stations
       that sample it directly can go metastable.
     - medium
     - ``tile_iso`` passes ``lsu_sync`` into ``core_clk`` and sets one
       isolation register per tile, which drives the clamps. The stations use
       their own ``lsu_sync`` into ``ring_clk``.
     - sign-off crossings check in every mode, top bench ``test=power``
       raising ``tile_iso`` in each phase of an out transfer
   * - 8
     - The west margin holds the token input buffers and ``in_ready`` clamps on
       ``VDD`` but has no ``VDD`` bumps or straps of its own, so its supply
       crosses the tile column or lands on the switched rail.
     - medium
     - The margin and channels are always-on rows. ``VDD`` bumps on a 50 um
       pitch along the west margin as well as the strip, with ``VDD`` straps
       over it.
     - sign-off grid and ir checks of the top with the margin's bumps as
       sources (``make top-bumps``), ``make powerdown-sim`` showing
       ``in_ready`` known while ``VDD_TILE`` is off
   * - 9
     - The ``cells`` settings (52,000 and 32,000), with the size check's factor
       of 1.5, let a synthesized tile of 78,000 cells pass, three times the
       plan.
     - medium
     - None to the limits. ``cells`` is a ceiling at twice the planned size,
       because synthesis settings alone move the count by half. The planned
       26,000 and 16,000 are held by ``WINDOW_DEPTH``, by the project's cell
       count at each synthesis and by the outline goal added at RTL freeze.
     - cell count at every synthesis (window_depth_sizing run for the
       first), outline goal
   * - 10
     - An outline sized from the first synthesis before scan replacement
       lands at 63% once SDFH flops replace DFFHQN, before taps, tree or hold
       buffers.
     - medium
     - Size the outline from the synthesized area with scan flops and taps,
       with an allowance for the tree and repair taken from the routed tiles.
       At 10% the tile routed at 62.3% and at 18% (126.36 x 63.18 um) at
       59.9% (runs/lsu_tile_outline.rst). With the scan chains stitched
       again along the clock leaves after the tree, 13% serves: the tile of
       123.66 x 61.83 um routes at 57.9% (runs/lsu_tile_restitch.rst).
     - ``scripts/check_lsu_tile_floorplan.tcl`` in ``make ci`` on the placed
       tile, with its fault ``tests/cases/misplace_tile_pin.tcl``,
       utilization of the routed tile

Second review of the plan
=========================

The plan as fixed was reviewed again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 11
     - The drain can end while an old request still waits in a bank skid
       behind a bank that holds ``bank_req_ready`` low. Its response then
       arrives after the drain and fills a new load's slot.
     - high
     - Count each request from its entry into the bank skid until its response
       leaves the response skid.
     - top bench ``test=review`` with bank 0 holding ``bank_req_ready`` low
       across ``tile_rst_n``
   * - 12
     - ``core_rst_n`` asserted while the tiles are off resets the isolation
       registers to open, so the clamps pass the outputs of an unpowered tile.
     - high
     - The isolation registers are closed while ``core_rst_n`` is low and
       follow the synchronized ``tile_iso`` otherwise. No reset opens them.
     - top bench ``test=review`` asserting ``core_rst_n`` with ``tile_iso``
       high, ``make powerdown-sim``
   * - 13
     - Case analysis on the isolation registers in ``func`` leaves the paths
       that close the clamps untimed, so a clamp can close a cycle apart from
       the valid beside it.
     - high
     - No case analysis on the isolation registers in ``func``. Paths from them
       through clamps, gates and drain logic are timed at 1.25 ns.
     - sign-off timing in ``func`` mode
   * - 14
     - After ``ring_rst_n`` alone, a tile whose ``cfg_load`` was 1 sees a
       change and loads regions of 0, while one whose ``cfg_load`` was 0 keeps
       its old regions, so the live regions depend on the write history.
     - medium
     - Each station changes ``cfg_load`` once after every ring reset, so
       ``ring_rst_n`` alone clears the live regions of every tile.
     - top bench ``test=review`` with tiles of odd and even write histories
   * - 15
     - A counter read cannot finish within its flit's ring cycle, and the low
       and high halves can come from different snapshots.
     - medium
     - A write to FETCH starts the fetch. The station holds one snapshot of
       both counters until the next fetch and shows a done bit.
     - top bench ``test=review`` (counter fetch)
   * - 16
     - Shifting the top's chains also shifts the isolation registers, which
       close the clamps on the tiles' scan outputs.
     - medium
     - The isolation registers and the ``tile_iso`` synchronizers are in no
       chain, and ``tile_iso`` is held low in ``shift``.
     - ``make scan-shift-sim-top``, with independent random data in all
       chains at once

Faults found later
==================

These came up while the ports, encodings and handshakes were fixed in detail
after the second review, and, from row 23 on, in the first layout runs of both
levels.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 17
     - A ``core_rst_n`` or ``tile_rst_n`` shorter than three ``ring_clk``
       cycles can leave a ``cfg_req`` that was high before the reset looking
       unbroken to the station. No ``cfg_load`` change follows, and the tile
       keeps ``in_ready`` low for ever.
     - high
     - Both resets last at least 32 ``core_clk`` cycles: 24 for the station's
       synchronizer and edge detector, one each for the top reset register and
       ``cfg_req``, rounded up.
     - top bench ``test=reset_sweep`` at the minimum length, tile bench
       ``test=reset_min``
   * - 18
     - If the free-entry search counted an entry freed in the same cycle as
       free, a load could take it at the edge where the broadcast clears its
       valid bit, and the entry would be lost with the load waiting on it.
     - high
     - The search uses the registered valid bits, so the freed entry is free
       only from the next cycle. The match masks it.
     - tile bench ``test=freed_entry``, pipeline model (``make -C model``)
   * - 19
     - The station sees ``tile_iso`` fall up to three ``ring_clk`` cycles late,
       while the tile may leave reset 8 ``core_clk`` cycles after the fall. A
       station that ignored ``cfg_req`` while it saw the tile as off would miss
       the rise and leave the tile waiting.
     - high
     - The station changes ``cfg_load`` on every rising edge of ``cfg_req``,
       whatever it sees of ``tile_iso``. Only the fetch is bypassed.
     - top bench ``test=power`` with ``tile_rst_n`` rising 8 cycles after
       ``tile_iso`` falls
   * - 20
     - The slot field has 5 bits so that a depth of 24 fits, so a response can
       name a slot at or above ``WINDOW_DEPTH``. Without a check it indexes
       past the window and fills a wrong slot.
     - medium
     - Such a response is dropped and sets the error flag.
     - tile bench ``test=bad_response``
   * - 21
     - ``core_rst_n`` low during ``shift`` closes the isolation registers,
       which are outside the chains, and the clamps again block the tiles'
       scan outputs.
     - medium
     - ``core_rst_n`` is held high in ``shift``, beside ``tile_iso`` low.
     - ``make scan-shift-sim-top``
   * - 22
     - Data registers without reset that drive the tile's ports (the out skid
       heads and the request port register) are unknown after the rail
       returns, so ``out_data`` at the top goes unknown once the clamps open.
     - medium
     - The out skid heads reset to 0. The request port register keeps no
       reset, because the port skid in the top loads its head only on a
       transfer, so ``bank_req_*`` stay known.
     - ``make reset-x-sim``, ``make powerdown-sim``
   * - 23
     - The plan's 20 um strip carries about 1,090 wires past its middle on
       M3, M5 and M7, and the channels' rows let the placer put strip logic
       far west over the tile column, whose nets then cross the tiles. The
       first global route overflowed by 49,448.
     - high
     - A 34 um strip, and rows in the channels and end margins only beside
       the tiles' north pins.
     - top global route with no overflow (runs/lsu_top_routing.rst)
   * - 24
     - The tile's views put its registers' mean arrival at 194 ps at SS
       where its extracted SPEF gives 269 ps, because the views were timed
       without the clock port net's parasitics. The top's tree, balanced on
       them, clocked the tiles about 110 ps after its own registers, and
       flat timing failed hold at the crossings.
     - high
     - The abstract step reads back its written SPEF, and the top balances on
       the middle of the views' clock tree paths.
     - ``make clock-report`` and ``make flat-timing`` on the final netlists

Findings on the implementation
==============================

These came from reading the landed flow, its reports and the flat timing of
both levels, and each is shown by the failing case given.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 25
     - ``write_timing_model`` sets the tile's derates aside and writes one
       scalar setup and hold value per input at zero input slew, and the top
       derates delay arcs only. The path from ``u_isolation_0.iso_q`` into
       tile 0's ``req_addr`` registers read +37.5 ps on the views and -5.0 ps
       flat at SS: 36 ps from the missing derates inside the tile and 19 ps
       from the 95 ps slew at the tile's ``req_ready`` pin, less 10 ps from
       the clock pin's slew.
     - high
     - The abstract step times every setup and hold arc again with the
       tile's derates at input slews of 10 to 320 ps and writes them as
       tables, after checking that its timing without derates at zero slew
       gives the model's own values. The clock pin gets the slew of the
       top's tree. The remaining 8 ps at SS is added to the flow's setup
       uncertainty at the tiles' clock pins.
     - abstract logs (``view checks``), ``make flat-timing``
   * - 26
     - Flat timing counted the top's port budgets from the mean over the
       registers of both levels (671.5 ps at SS) where the top's sign-off
       counts from the top's own (660.0 ps), so ``bank_req_ready[0]`` into
       ``bank_req_addr[35]`` read +13.6 ps in sign-off and -1.5 ps flat.
     - medium
     - The top's constraints take the reference from the top's own
       registers when a flat session names the tile instances.
     - ``make flat-timing`` (tiles_off at SS)
   * - 27
     - The clamp-enable net of each isolation register (267 loads) was left
       to repair, which built a BUFx6f with 104 loads and a BUFx2 with 51 at
       201 ps of slew, 331 ps from the register to the gates.
     - high
     - The placement stage builds a two-level tree: 16 BUFx4f leaves of at
       most 24 loads each, cut by halving their box, and a BUFx12f root
       beside the register.
     - ``reports/3_top_place_iso_enable.txt``, ``make flat-timing``
   * - 28
     - The isolation registers, which only start paths, were clocked about
       24 ps after the top's mean at SS, 127 ps after the tile registers
       that they reach.
     - medium
     - Moving them one stage up the tree (run lsu_top_closure_b) put them on
       trunk nets, 110 ps of clock slew at TT against 60 ps. With the
       clamp-enable trees their paths kept 207 to 375 ps of setup slack, so
       they stay on their own leaves near the mean, and the tree stage
       reports their arrivals.
     - ``reports/4_top_cts_isolation_clock.txt``, top sign-off clock slew and
       port skew, ``make flat-timing``
   * - 29
     - ``make ci`` printed a fixed "7 passed, 0 failed" line that counted
       nothing.
     - low
     - Each CI step records PASS or FAIL and the last line counts the
       records.
     - ``make ci-count CI_OUT=tests/cases/ci_one_failed`` gives 8 passed,
       1 failed
   * - 30
     - The project's own fault inputs sat in ``tests/faults`` where the
       requirements keep them in ``tests/cases``.
     - low
     - Moved, with every reference.
     - ``make flat-timing-fault check-targets-fault``
   * - 31
     - The top placed 27,433 cells against a plan of 16,000, and the plan
       did not say why.
     - low
     - The specification gives the breakdown by kind and the corrected
       size (see The top, Size).
     - ``make top-cell-breakdown``
   * - 32
     - ``scan_en`` is constant in every sign-off mode and free in the flow,
       so its tree was never timed against the shift period.
     - medium
     - A check times it from the port to every scan-enable pin at SS, with
       its slew.
     - ``make scan-enable-timing``, ``make scan-enable-timing-fault``
   * - 33
     - An input port's buffer could stay where timing pulled it, far from
       its port, and the tile's views carried no slew limit on their inputs,
       so the slew at a tile pin (up to 305 ps at SS) was judged by nothing.
     - medium
     - Input port buffers more than 50 um from their port move beside it at
       placement, and the views give every data input the 320 ps limit that
       ends their tables.
     - ``reports/3_top_place_port_buffers.txt``, top sign-off slew check
   * - 34
     - Every top stage read its constraints before any parasitics, so the
       port budgets counted from a register chosen on wireless clock
       arrivals, and input holds at FF read 6 to 10 ps better in the flow
       than in sign-off (release run at d7343a0: -3.4 ps in sign-off on
       ``tile_rst_n``).
     - high
     - The top's stages read the constraints after their estimate or
       extraction; the ECO reports the reference's offset from the mean each
       round. The tile's stages are unchanged (listed in the README).
     - top sign-off and ``make flat-timing`` of run lsu_top_closure_d and of
       the release run at 69b41bb (flow and flat hold inside the top within
       1.4 ps)
   * - 35
     - The top's global route, once it read the constraints after routing,
       found no clock net and routed the trees as signals; two routes of one
       commit put tiles 6 and 7 25 ps apart, and one of them 38.9 ps before
       the top's mean at SS.
     - high
     - The stage reads the constraints before the route again, on the
       placement's estimate.
     - ``GRT-0019`` in the global-route log (355 clock nets); ``make
       clock-report``. Not yet shown by a release run
   * - 36
     - ``make signoff`` with its steps side by side ran two makes in the top's
       build folder at once, and one lost a stage stamp.
     - medium
     - Steps that run make follow one another; only the two runs of the
       signoff command run beside them.
     - ``make signoff`` with every step replaced by a sleep (order kept);
       not yet shown by a release run
   * - 37
     - The threshold-flavor ECO, shared by both levels, still read its
       constraints before any parasitics. In the release run at 84b4109 it
       put the top's setup at -6.7 ps on the database that the routed ECO
       had judged at +12.1 ps, and stopped the flow.
     - high
     - The stage reads the constraints after the extraction and the
       parasitics again after them (commit 0dbccc7).
     - the same database read +14.2 / +5.6 ps, and the tile's +20.7 /
       +13.8 ps with its one swap unchanged; release run at 0dbccc7
   * - 38
     - ``make signoff`` on a build whose tile was already up to date started
       both sign-off runs together. The top's run judged its levels while
       the tile's folder was still empty, failed them, and counted no tile
       power (10.4 mW against 79.0 in its record).
     - medium
     - The top's run follows the tile's.
     - ``make signoff`` at 0dbccc7 on the build of the release run at
       84b4109 (the fault); the release run at 0dbccc7, whose top run
       followed the tile's
   * - 39
     - The top balanced every tile on one insertion delay, measured from an
       ideal 60 ps ramp at the tile's clock port (289.0 ps at SS). The top
       times the pin as the view's lumped 13.1 fF, which puts the balance
       buffer 5.7 ps later than flat timing, and the ramp reaches the
       tile's first cells with a slower edge (4.4 ps, less 2.6 ps of wire
       delay). On the release build the top counted every tile 7.1 to
       7.6 ps later than flat timing, which put them at -27.0 to -3.5 ps.
     - medium
     - The abstract writes the insertion as a table against the pin's slew,
       measured with the pin driven by buffers as the top times it, and the
       top's clock stage interpolates it at each pin's slew. The views'
       arcs and ``VIEW_CLOCK_SLEW`` stay as they are.
     - run lsu_tile_insertion (the top's count within 0.24 ps of ``make
       clock-report`` at SS on the release build), ``make
       tile-insertion-fault``; on a rebuilt top's clock stage, within
       0.9 ps of ``make clock-report`` (development build, not a release)
   * - 40
     - The top's placement took the isolation registers in the order of
       their database handles, whose text is an address. At 8 and 12
       threads the tiles came in another order, the clamp-enable buffers
       took other names, and from there the tree, the global route and the
       detailed route differed, on the same netlist and tile views (release
       runs at 84b4109 and 0dbccc7). A rebuild of 6af1e3c on another machine
       put tile 4 at -30.2 ps from the top's mean at SS, against 30.
     - high
     - The registers are taken in order of name (commit 8b34040).
     - two top builds of commit 30a2cdd from one tile in clean folders
       (``make repeat-compare``): every stage the same to the byte through
       the global route
   * - 41
     - The mirroring pass after the top's tree flipped two ring-clock
       buffers one way in one build and the other way in a second build of
       the same placement at the same thread count.
     - medium
     - The top's placement and tree stages run no mirroring pass (commit
       30a2cdd).
     - the same pair of builds: the same tree to the byte
   * - 42
     - Extraction drops the detailed router's patches from the wires in the
       session's memory, so a route of changed nets around the others rose
       to 490,585 and 501,514 violations in its first iteration. The routed
       ECO had therefore taken up every signal wire each round, the clock
       trees included, and setup moved by up to 27 ps in a round that
       repaired 50 nets.
     - medium
     - Stages that route after timing extract in a session of their own and
       read the SPEF. Only the nets of new, resized or moved cells are
       routed again, so the clock trees keep their route.
     - the post-route clock stage on the release build's route: 10 nets
       routed again, no violation left
   * - 43
     - The tile's ``scan_en`` port drives six status flops without a
       buffer. Timed alone with ``scan_en`` changing at the tile's mean
       clock edge, hold at their SE pins failed by 32.6 ps at SS and
       24.8 ps at FF.
     - low
     - The tile's minimum input delay on ``scan_en`` is 60 ps, which the
       top's tree gives with room (no tile pin before 152.3 ps at FF); the
       flat top is timed from its own port.
     - ``make scan-enable-timing`` on the release build: tile +27.4 / +35.2
       ps, flat top +74.0 / +61.6 ps
   * - 44
     - The tiles were balanced at the tree stage on placement's estimate of
       the clock wires. The route then brought every tile's clock pin 15 to
       27 ps earlier, and a rebuild of 6af1e3c put tile 4 at -30.2 ps from
       the top's mean at SS, against 30.
     - high
     - A stage after the detailed route (``5_3_top_clock``) puts a buffer
       at each tile pin early by more than 10 ps and sizes each pin's
       driver, each step timed on the extracted wires, so that every tile
       lies within the 15 ps design target.
     - ``make clock-report`` on the final development top of the new flow
       (run lsu_top_repeat_c3): -11.4 to +2.3 ps at SS. A release run has
       not yet measured it
   * - 45
     - With the clock rule (double spacing on M4 to M7) on every clock net
       of the tile, 902 nets with the leaves, the tile's route came out at
       -1.1 ps on a path into a clock gate, against +20.7 ps without the
       rule.
     - medium
     - In the tile the rule stays on the 251 trunk nets, which feed no
       register or clock gate (commit ad2d14b); the top keeps it on all 353
       of its clock nets.
     - runs lsu_tile_rule_all and lsu_tile_rule_trunks; the first release
       run at 3be9028 rebuilt the tile equal to the second (+22.9 ps)
   * - 46
     - On the tile of commit 3be9028 the top's global route, keeping 0.3
       of M2 to M6 for the detailed router, ended one track short in 16
       gcells at the mouth of the channel between tiles 1 and 2, and the
       release run stopped there.
     - high
     - The top's routes keep a quarter of those tracks (commits 24e70cc,
       2b356bf).
     - the second release run, begun at 2b356bf: no overflow after two
       extra iterations, and a detailed route with no violation left
   * - 47
     - An incremental detailed route on the routed top stopped on one tile
       pin without an access point after another (DRT-1231), on nets that
       the stage had not changed. Routing the one net again cost a start of
       the router, five minutes, each time; the clock stage of the second
       top build stopped on five pins of tile 0 in 28 minutes.
     - medium
     - The nets of every pin within 5 um of the stopping pin, on every
       tile, are routed again together (commit bf4fcc0).
     - the clock stage of the second top build of 2b356bf at bf4fcc0: one
       stop, 344 nets routed again, no violation left
   * - 48
     - The tile meets hold at SS by +2.2 ps on ``scan_in[2]``, whose flop
       its tree clocks 53 ps after the tile's mean, against its port
       budget. The tile has no timing repair after its route.
     - low
     - None yet. The top drives the tile's scan inputs from its own chain
       and the flat top times them; the margin is listed in the README.
     - the tile's sign-off in the release runs at 3be9028 and 2b356bf
   * - 49
     - Each call of the detailed router on the routed top takes 45 to 60
       minutes at 8 threads, whatever the number of nets that it routes
       again: its first two iterations pass over the whole die, about 20
       minutes each, most of it in three of the ten progress steps that it
       prints. The top calls it four to six times after its detailed route,
       so ``make signoff`` outlasts a working session and no release run of
       1.1 has reached a final top.
     - high
     - Probes on the detailed route of be3ebf3 showed that the time is
       neither the nets taken up after a stop (43 in place of 344) nor the
       clock rule on the changed clock nets. The clock stage's sizing step
       now runs in the ECO's first round and shares its route, and the
       top's layout stages run at 12 threads (commit 6ad8587).
     - the third release run at be3ebf3: the clock stage's first step, 55
       minutes, and the two probes on its detailed-route database
   * - 50
     - Every later call of the router on the routed top stops at once on
       ``u_tile_0/rsp_data[10]`` without an access point (DRT-1231), even
       when no net has been taken up; taking up that net alone, it stops
       next on ``rsp_data[12]``.
     - medium
     - The stage's takeup of the nets near the pin (row 47) lets the route
       go on after one stop. Why the first detailed route leaves the pin so
       was not traced.
     - a probe of the router on the detailed route of be3ebf3 with no net
       taken up, and one taking up the stopping net alone
   * - 51
     - A counter fetch copies the 65 counter bits from ``core_clk`` at the
       first ``ring_clk`` edge after the synchronized ``stat_ack`` shows the
       toggle. A ``core_rst_n`` or ``tile_iso`` that sets the isolation
       register, or a ``tile_rst_n`` that clears the tile's snapshot, just
       before that edge changes the bits one after another, so the
       snapshot can mix counts and zeros, or go metastable. The top's
       crossing entries had called the bits held and the isolation
       register changed only in the power-down sequence.
     - high
     - The station samples the bits, registers whether they still match
       one cycle later, and copies the sample only then, else samples
       again (commit c34d226). The crossing entries give that reason.
     - ``make fetch-skew``: the top bench's ``test=fetch_skew`` clears the
       station's inputs in two groups 3 to 8 ns apart around the copy
       edges, and fails on the station before the change; top bench
       ``test=reset_sweep`` with resets up to the new close
   * - 52
     - The tile's LEF abstract gives its pins' M4 shapes shorter than the
       tile's GDS draws them: at ``out_data[114]`` of tile 0 a patch ends
       26 nm beyond the abstract's shape, and the top's router put a via of
       ``tile_out_ready[3]`` 24 nm from it, under the 40 nm of rule M4.S.2.
     - high
     - The abstract step read the tile's wires after extraction, which drops
       the router's patches. It now reads the patches from a DEF written
       before extraction and shows those in the pin bands (commit 96e47ed):
       47,514 patches read, 70 more shapes in the bands, the patch of
       ``out_data[114]`` among them.
     - the top's sign-off of run lsu_top_fetch_sample_b: drc failed with two
       markers at that spot in the 191 windows that the deck ran; the
       abstract of 96e47ed shows the patch to 123.229 um in the tile;
       ``make pin-bands-fault`` shows the patch reader stopping on a patch
       that it does not read
   * - 53
     - The counter sample (65 bits) and its match flag of each ring station
       had no reset. They are loaded before they are read, but the
       specification clears every ring register in one cycle, and the
       four-state reset and power-down simulations of the hand-off
       netlists found 528 ring register bits unknown after the reset.
     - medium
     - Both reset with ``ring_rst_n`` (commit a65489f), laid out in run
       lsu_top_sample_reset_c.
     - ``make reset-x-sim`` and ``make powerdown-sim`` in ``make signoff``
       on the build of a75db60 (failing) and on run
       lsu_top_sample_reset_c (passing); the top bench and ``make
       fetch-skew`` on the RTL of a65489f (passing)
   * - 54
     - KLayout wrote each DEF pin of a level on the metal's pin datatype
       (251) alone, so the drawn metal of a tile's pin stopped where the
       tile's route met it, while the LEF shows the whole pin as metal and
       the top's router lands anywhere on it. A probe of the build of
       a75db60 found six top vias on M4 pins 25 nm past the end of the
       tile's drawn wire, with no drawn metal between them.
     - high
     - After the GDS is written, ``flow/scripts/draw_pins.py`` copies each
       of the level's own pin shapes onto the metal's drawing datatype
       (commit 96e47ed).
     - the tile's GDS of 96e47ed (535 pin shapes drawn); ``signoff run
       signoff/lsu_tile.toml`` on it; ``make pin-bands-fault`` shows the
       step stopping on a GDS without pins
   * - 55
     - The east end of every channel between tiles carries all the nets of
       the tile's 116 north pins to the strip, and placement filled the
       channel's rows there with the strip's own cells (78 to 108 east of
       x = 120 um). The first top build with the stations' sample reset
       stopped at its global route with 97 overflows at the east end of the
       channel between tiles 2 and 3.
     - high
     - The global placement stage cuts the rows of the channels and end
       margins from 10 um west of the tiles' east edge to 1 um east of it,
       after the grid has connected their rails, with the taps there
       (commit f57f0d3). Cut in the floorplan, the rows left the grid
       generator rails that it could not connect (PDN-0179); a placement
       blockage made global placement diverge (GPL-0304).
     - run lsu_top_sample_reset_a (the stop) and run lsu_top_sample_reset_b
       (global route with no overflow, detailed route with none left)
   * - 56
     - The routed ECO's first round on the top of f57f0d3 inserted 27
       buffers in 25 nets, and its route of the changed nets stood at 416
       violations from its second iteration to its 64th: shorts of the new
       buffers' nets against older nets along long vertical M5 and M7
       wires in the strip. Thirteen pins were over the 320 ps slew limit
       after extraction, by up to 56 ps, on strip nets of 106 to 161 um
       that the global route's estimate had put at 157 to 280 ps
       (coupling beside the strip's M7 buses doubled one net's
       capacitance).
     - high
     - The top's repairs at placement, tree and global route buffer every
       net over 120 um (``flow/scripts/lsu_top_wire.tcl``), and the routed
       ECO's repair_design keeps 3% of a limit in hand, its own trigger,
       in place of a tenth (commit 0d24b98).
     - run lsu_top_sample_reset_b (the stop, and its trace on that
       build's databases) and run lsu_top_sample_reset_c (5 pins over the
       limit by at most 20 ps after the route, 2 buffers, the ECO's route
       clean after two iterations and its second round within every
       margin)

