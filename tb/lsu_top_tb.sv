// Self-checking testbench of lsu_top
`timescale 1ns/1ps

module lsu_top_tb;

  import lsu_ref_pkg::*;

  localparam int TILES = 8;
  localparam int LANES = 32;
  localparam int BANKS = 4;
  localparam int STATIONS = 9;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int TILE_RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CLAMP_EDGES = 4;
  localparam int RING_LATENCY = 9;
  localparam int REQUEST_LATENCY_LIMIT = 5;
  localparam int RESPONSE_LATENCY_LIMIT = 6;
  localparam int TILE_RATE_LIMIT = 950;
  localparam int BANK_RATE_LIMIT = 3800;

  // A bank response skid head waits for at most three grants of its tile's
  // round-robin return arbiter, and the skid's ready register adds a cycle.
  localparam int RESPONSE_WAIT_LIMIT = 6;

  // Round robin over four busy channels gives each a quarter of the tokens
  // taken, so a fifth is the least a channel may get.
  localparam int CHANNEL_SHARE_PERCENT = 20;
  localparam logic [15:0] TOP_ID = 16'h4C53;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // Responses can wait in the top's response skid and return arbiter before
  // the tile registers them, so a response counts as able to fill loads taken
  // up to this many edges after the bank handed it over.
  localparam int RESPONSE_SLACK = 12;

  // Ring writes and ring resets reach a tile's region copies through the
  // station and a synchronizer, so tokens taken within this many core cycles
  // of one may use the old or the new region.
  localparam int REGION_SETTLE_CYCLES = 160;

  localparam int MODE_MISS = 0;
  localparam int MODE_MIXED = 1;
  localparam int MODE_GROUP = 2;

  // A group is eight tokens in a row on each of a tile's channels, all to one
  // doubleword. With one region on every channel and a bank slower than the
  // 32 cycles the group takes to allocate, its first load issues and the
  // other 31 join.
  localparam int GROUP_TOKENS = 8;
  localparam int GROUP_BANK_DELAY = 48;

  // clocks and plusargs
  real core_period_ns = 1.25;
  real ring_period_ns = 9.9931;
  string test_name = "workload";
  int unsigned seed = 1;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    #(0.3183);
    forever begin
      #(core_period_ns / 2.0);
      core_clk = !core_clk;
    end
  end

  initial begin
    #(1.4142);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = !ring_clk;
    end
  end

  // design under test
  logic            core_rst_n;
  logic            ring_rst_n;
  logic            tile_rst_n;
  logic            tile_iso;
  logic [31:0]     in_valid;
  logic [31:0]     in_ready;
  logic [1023:0]   in_data;
  logic [31:0]     out_valid;
  logic [31:0]     out_ready;
  logic [1023:0]   out_data;
  logic [3:0]      bank_req_valid;
  logic [3:0]      bank_req_ready;
  logic [159:0]    bank_req_addr;
  logic [43:0]     bank_req_tag;
  logic [3:0]      bank_rsp_valid;
  logic [3:0]      bank_rsp_ready;
  logic [255:0]    bank_rsp_data;
  logic [43:0]     bank_rsp_tag;
  logic [31:0]     ring_in;
  logic [31:0]     ring_out;
  logic            scan_en;
  logic [36:0]     scan_in;
  logic [36:0]     scan_out;

  lsu_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .tile_rst_n     (tile_rst_n),
    .tile_iso       (tile_iso),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .bank_req_valid (bank_req_valid),
    .bank_req_ready (bank_req_ready),
    .bank_req_addr  (bank_req_addr),
    .bank_req_tag   (bank_req_tag),
    .bank_rsp_valid (bank_rsp_valid),
    .bank_rsp_ready (bank_rsp_ready),
    .bank_rsp_data  (bank_rsp_data),
    .bank_rsp_tag   (bank_rsp_tag),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // random numbers (xorshift, so that every run repeats from its seed)
  longint unsigned random_state;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // error reporting
  int     bench_errors = 0;
  longint cycle = 0;
  longint ring_cycle = 0;

  function automatic void fail(string message);
    bench_errors++;
    if (bench_errors <= 40) begin
      $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    end
  endfunction

  // reference models, one per tile
  lsu_tile_model tile_model[TILES];

  // regions in force per channel, with the previous value while a change settles
  logic [8:0] region_live[TILES][4];
  logic [8:0] region_alt[TILES][4];
  longint     alt_until[TILES][4];
  logic [8:0] region_station[TILES][4];
  doubleword_t alt_address[TILES][longint];

  // traffic settings
  int lane_rate[LANES];
  int lane_mode[LANES];
  int lane_bank[LANES];
  int lane_budget[LANES];
  int out_ready_rate[LANES];
  int merge_percent = 30;
  int pool_size = 6;
  logic [22:0] pool_salt[TILES];

  int bank_ready_rate[BANKS];
  bit bank_hold[BANKS];
  bit response_hold = 1'b0;
  int response_wait[BANKS];
  int response_wait_worst = 0;
  int bank_delay_min = 2;
  int bank_delay_max = 6;
  int tile_bank_delay[TILES];
  int long_delay_remaining = 0;
  int long_delay_cycles = 0;

  // lane state
  bit          lane_valid[LANES];
  logic [31:0] lane_token[LANES];
  int unsigned lane_count[LANES];
  logic [3:0]  tile_epoch[TILES];
  longint      lane_accepts[LANES];

  // bank models
  typedef struct {
    logic [10:0] tag;
    logic [39:0] address;
    logic [63:0] data;
    longint      due;
    bit          stale;
    bit          bogus;
  } bank_entry_t;

  bank_entry_t bank_pending[BANKS][$];
  bank_entry_t bank_current[BANKS];
  bit          bank_current_valid[BANKS];
  bank_entry_t bogus_queue[BANKS][$];

  // scripted tokens, and responses held back by tile and address
  logic [31:0] lane_script[LANES][$];
  bit          held_response[logic [42:0]];

  // requests of a tile that were lost at its reset
  int stale_pending[TILES];
  bit lost_address[TILES][logic [39:0]];
  int stale_answered = 0;

  // measurements
  longint bank_accepted[BANKS];
  longint tile_requests[TILES];
  longint total_requests = 0;
  int     probe_lane = -1;
  longint probe_accept = -1;
  longint probe_response = -1;
  int     probe_request_latency = -1;
  int     probe_response_latency = -1;

  // channel order of each tile's requests while all its channels are busy
  bit     rotation_on = 1'b0;
  int     rotation_last[TILES];
  longint rotation_checked = 0;

  // history for the reset, isolation and stability checks
  logic [3:0] core_low_history = '0;
  logic [3:0] pair_low_history = '0;
  int         iso_edges = 0;
  int         stability_exempt = 0;
  logic [31:0] out_held;
  logic [1023:0] out_held_data;
  logic [3:0] bank_held;
  logic [159:0] bank_held_addr;
  logic [43:0] bank_held_tag;

  // lanes that have offered no value since the tiles' reset acted
  logic [31:0] out_fresh = '0;

  // edges at which the tiles' reset ended and in_ready rose after it
  longint tiles_released_cycle = 0;
  longint in_ready_rise_cycle = 0;
  bit     in_ready_low = 1'b1;

  // token making
  function automatic logic [31:0] make_token(int lane);
    int tile;
    int channel;
    logic [30:0] doubleword;
    logic [23:0] low;
    int unsigned count;
    tile = lane / 4;
    channel = lane % 4;
    if (lane_mode[lane] == MODE_MIXED && chance(merge_percent)) begin
      doubleword = {tile_epoch[tile], 1'b1, 26'(random_range(0, pool_size - 1) * 8) ^ {pool_salt[tile], 3'b000}};
    end else if (lane_mode[lane] == MODE_GROUP) begin
      count = lane_count[lane] / GROUP_TOKENS;
      lane_count[lane]++;
      low = 24'(((count >> 3) << 5) | (lane_bank[lane] << 3) | (count & 7));
      doubleword = {tile_epoch[tile], 1'b0, 2'b00, low};
    end else begin
      count = lane_count[lane];
      lane_count[lane] = count + 1;
      if (lane_bank[lane] >= 0) begin
        low = 24'(((count >> 3) << 5) | (lane_bank[lane] << 3) | (count & 7));
      end else begin
        low = 24'(count);
      end
      doubleword = {tile_epoch[tile], 1'b0, channel[1:0], low};
    end
    return {doubleword, random32() % 2 == 1};
  endfunction

  // a region change that tokens of this channel may or may not see yet
  function automatic void open_region_window(int tile, int channel, logic [8:0] value, longint settle_end);
    // The tile forms the address when it selects a token, so tokens still
    // waiting in the in skid may take the new region too.
    for (int position = 0; position < tile_model[tile].loads[channel].size(); position++) begin
      longint number;
      number = tile_model[tile].loads[channel][position].number;
      if (!tile_model[tile].loads[channel][position].requested && !alt_address[tile].exists(number)) begin
        alt_address[tile][number] = doubleword_address(value, tile_model[tile].loads[channel][position].token);
      end
    end
    region_alt[tile][channel] = region_live[tile][channel];
    region_live[tile][channel] = value;
    alt_until[tile][channel] = settle_end;
    tile_model[tile].set_region(channel, value);
  endfunction

  // west port
  function automatic void take_west();
    for (int lane = 0; lane < LANES; lane++) begin
      if (in_valid[lane] && in_ready[lane]) begin
        int tile;
        int channel;
        tile = lane / 4;
        channel = lane % 4;
        tile_model[tile].accept_token(channel, lane_token[lane], cycle);
        if (cycle <= alt_until[tile][channel] && region_alt[tile][channel] != region_live[tile][channel]) begin
          alt_address[tile][tile_model[tile].next_number - 1] =
            doubleword_address(region_alt[tile][channel], lane_token[lane]);
        end
        if (lane == probe_lane && probe_accept < 0) begin
          probe_accept = cycle;
        end
        lane_valid[lane] = 1'b0;
        lane_accepts[lane]++;
      end
    end
  endfunction

  // east port
  function automatic void take_east();
    for (int lane = 0; lane < LANES; lane++) begin
      if (out_valid[lane] && out_ready[lane]) begin
        int tile;
        int channel;
        logic [31:0] value;
        tile = lane / 4;
        channel = lane % 4;
        value = out_data[32 * lane +: 32];
        if (tile_model[tile].loads[channel].size() > 0) begin
          longint number;
          number = tile_model[tile].loads[channel][0].number;
          if (alt_address[tile].exists(number)) begin
            if (value == memory_word(alt_address[tile][number], tile_model[tile].loads[channel][0].half)) begin
              tile_model[tile].loads[channel][0].address = alt_address[tile][number];
            end
            alt_address[tile].delete(number);
          end
        end
        tile_model[tile].release_value(channel, value, cycle);
      end
    end
    if (probe_lane >= 0 && probe_response >= 0 && probe_response_latency < 0 && out_valid[probe_lane]) begin
      probe_response_latency = int'(cycle - 1 - probe_response);
    end
  endfunction

  // a request of tile that the model does not hold, lost at a reset
  function automatic bit is_current(int tile, logic [7:0] tag, logic [39:0] address);
    int channel;
    int slot;
    int index;
    longint number;
    channel = tag_channel(tag);
    slot = tag_slot(tag);
    if (slot >= tile_model[tile].window_depth) begin
      return 1'b0;
    end
    index = tile_model[tile].find_load(channel, slot, tag_phase(tag));
    if (index < 0) begin
      return 1'b0;
    end
    number = tile_model[tile].loads[channel][index].number;
    if (tile_model[tile].loads[channel][index].address == address) begin
      return 1'b1;
    end
    return alt_address[tile].exists(number) && alt_address[tile][number] == address;
  endfunction

  function automatic bit is_stale(int tile, logic [7:0] tag, logic [39:0] address);
    return !is_current(tile, tag, address) && lost_address[tile].exists(address);
  endfunction

  // With a token waiting on every channel, the select stage takes the
  // channels in the order 0, 1, 2, 3, 0, so each request of a tile names the
  // channel after that of its previous request. A tile's requests reach the
  // bank ports in its own order while the banks are always ready.
  function automatic void check_rotation(int tile, int channel);
    if (rotation_last[tile] >= 0 && channel != (rotation_last[tile] + 1) % 4) begin
      fail($sformatf("tile %0d request from channel %0d after one from channel %0d, expected channel %0d",
                     tile, channel, rotation_last[tile], (rotation_last[tile] + 1) % 4));
    end
    rotation_last[tile] = channel;
    rotation_checked++;
  endfunction

  // bank request ports
  function automatic void take_bank_requests();
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_req_valid[bank] && bank_req_ready[bank]) begin
        bank_entry_t entry;
        int tile;
        logic [7:0] tag;
        logic [39:0] address;
        address = bank_req_addr[40 * bank +: 40];
        entry.tag = bank_req_tag[11 * bank +: 11];
        entry.address = address;
        entry.data = memory_doubleword(address);
        entry.stale = 1'b0;
        entry.bogus = 1'b0;
        tile = int'(entry.tag[10:8]);
        tag = entry.tag[7:0];
        if (long_delay_remaining > 0) begin
          long_delay_remaining--;
          entry.due = cycle + long_delay_cycles - 1;
        end else if (tile_bank_delay[tile] > 0) begin
          entry.due = cycle + tile_bank_delay[tile] - 1;
        end else begin
          entry.due = cycle + random_range(bank_delay_min, bank_delay_max) - 1;
        end
        if (int'(address[4:3]) != bank) begin
          fail($sformatf("bank %0d got address %010h of bank %0d", bank, address, address[4:3]));
        end
        if (is_stale(tile, tag, address)) begin
          entry.stale = 1'b1;
          stale_pending[tile]++;
        end else begin
          if (stale_pending[tile] > 0) begin
            fail($sformatf("tile %0d request %010h tag %02h left while %0d requests from before its reset are unanswered",
                           tile, address, tag, stale_pending[tile]));
          end
          for (int other = 0; other < BANKS; other++) begin
            if (other != bank && bank_req_valid[other] && int'(bank_req_tag[11 * other + 8 +: 3]) == tile &&
                is_stale(tile, bank_req_tag[11 * other +: 8], bank_req_addr[40 * other +: 40])) begin
              fail($sformatf("tile %0d request %010h left while bank %0d still holds its request from before the reset",
                             tile, address, other));
            end
          end
          if (is_current(tile, tag, address) && tile_model[tile].find_load(tag_channel(tag), tag_slot(tag), tag_phase(tag)) >= 0) begin
            int index;
            index = tile_model[tile].find_load(tag_channel(tag), tag_slot(tag), tag_phase(tag));
            tile_model[tile].loads[tag_channel(tag)][index].address = address;
          end
          tile_model[tile].request(address, tag, cycle);
          tile_requests[tile]++;
          if (rotation_on) begin
            check_rotation(tile, tag_channel(tag));
          end
        end
        bank_accepted[bank]++;
        total_requests++;
        bank_pending[bank].push_back(entry);
      end
    end
  endfunction

  // bank response ports
  function automatic void take_bank_responses();
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_current_valid[bank] && bank_rsp_ready[bank]) begin
        bank_entry_t entry;
        int tile;
        entry = bank_current[bank];
        tile = int'(entry.tag[10:8]);
        bank_current_valid[bank] = 1'b0;
        if (entry.stale) begin
          stale_pending[tile]--;
          stale_answered++;
        end else begin
          for (int channel = 0; channel < 4; channel++) begin
            for (int position = 0; position < tile_model[tile].loads[channel].size(); position++) begin
              longint number;
              number = tile_model[tile].loads[channel][position].number;
              if (alt_address[tile].exists(number) && alt_address[tile][number] == entry.address &&
                  tile_model[tile].loads[channel][position].accept_cycle + JOIN_MIN_EDGES <= cycle + 2 + RESPONSE_SLACK) begin
                tile_model[tile].loads[channel][position].covered = 1'b1;
              end
            end
          end
          tile_model[tile].response(entry.tag[7:0], entry.data, cycle + 2 + RESPONSE_SLACK);
        end
        if (probe_lane >= 0 && tile == probe_lane / 4 && probe_response < 0) begin
          probe_response = cycle;
        end
      end
    end
  endfunction

  // requests outstanding at the banks from before the tile reset are stale
  function automatic void lose_tile_state(int tile, bit first_edge);
    for (int channel = 0; channel < 4; channel++) begin
      for (int position = 0; position < tile_model[tile].loads[channel].size(); position++) begin
        lost_address[tile][tile_model[tile].loads[channel][position].address] = 1'b1;
      end
    end
    foreach (alt_address[tile][number]) begin
      lost_address[tile][alt_address[tile][number]] = 1'b1;
    end
    foreach (tile_model[tile].outstanding_by_tag[tag]) begin
      lost_address[tile][tile_model[tile].outstanding_by_tag[tag].address] = 1'b1;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < bank_pending[bank].size(); index++) begin
        if (int'(bank_pending[bank][index].tag[10:8]) == tile && !bank_pending[bank][index].stale &&
            !bank_pending[bank][index].bogus) begin
          bank_pending[bank][index].stale = 1'b1;
          stale_pending[tile]++;
        end
      end
      if (bank_current_valid[bank] && int'(bank_current[bank].tag[10:8]) == tile && !bank_current[bank].stale &&
          !bank_current[bank].bogus) begin
        bank_current[bank].stale = 1'b1;
        stale_pending[tile]++;
      end
    end
    tile_model[tile].reset();
    alt_address[tile].delete();
    if (first_edge) begin
      tile_epoch[tile] = tile_epoch[tile] + 1;
      pool_salt[tile] = 23'(random32());
    end
  endfunction

  // checks of outputs held by reset or by the clamps
  function automatic void check_held_outputs();
    if (pair_low_history[2]) begin
      if (in_ready !== '0) begin
        fail($sformatf("in_ready %08h while the tiles are in reset", in_ready));
      end
      if (out_valid !== '0) begin
        fail($sformatf("out_valid %08h while the tiles are in reset", out_valid));
      end
    end
    if (core_low_history[1] && core_low_history[2]) begin
      if (bank_rsp_ready !== '0) begin
        fail($sformatf("bank_rsp_ready %h while core_rst_n is asserted", bank_rsp_ready));
      end
      if (bank_req_valid !== '0) begin
        fail($sformatf("bank_req_valid %h while core_rst_n is asserted", bank_req_valid));
      end
      if (out_data !== '0 || in_ready !== '0 || out_valid !== '0) begin
        fail("tile outputs not clamped while core_rst_n is asserted");
      end
    end
    if (iso_edges > CLAMP_EDGES) begin
      if (in_ready !== '0 || out_valid !== '0 || out_data !== '0) begin
        fail($sformatf("tile outputs not clamped %0d edges after tile_iso rose (in_ready %08h out_valid %08h)",
                       iso_edges, in_ready, out_valid));
      end
    end
  endfunction

  // The out skid's head resets to zero, so out_data reads 0 on every lane
  // from the tiles' reset until that lane offers its first value.
  function automatic void check_fresh_outputs();
    if (pair_low_history[2]) begin
      out_fresh = '1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (out_valid[lane] === 1'b1) begin
        out_fresh[lane] = 1'b0;
      end else if (out_fresh[lane] && out_data[32 * lane +: 32] !== 32'h0) begin
        fail($sformatf("lane %0d out_data %08h before its first value after reset, expected 0", lane,
                       out_data[32 * lane +: 32]));
      end
    end
  endfunction

  // valid and data hold until taken
  function automatic void check_stability();
    if (stability_exempt == 0) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (out_held[lane] && (!out_valid[lane] || out_data[32 * lane +: 32] !== out_held_data[32 * lane +: 32])) begin
          fail($sformatf("lane %0d dropped or changed its value %08h before out_ready", lane,
                         out_held_data[32 * lane +: 32]));
        end
      end
    end
    if (!core_low_history[0] && !core_low_history[1]) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_held[bank] && (!bank_req_valid[bank] || bank_req_addr[40 * bank +: 40] !== bank_held_addr[40 * bank +: 40] ||
                                bank_req_tag[11 * bank +: 11] !== bank_held_tag[11 * bank +: 11])) begin
          fail($sformatf("bank %0d request dropped or changed before bank_req_ready", bank));
        end
      end
    end
    out_held = out_valid & ~out_ready;
    out_held_data = out_data;
    bank_held = bank_req_valid & ~bank_req_ready;
    bank_held_addr = bank_req_addr;
    bank_held_tag = bank_req_tag;
  endfunction

  // a presented response waits only for its tile's round robin
  function automatic void check_response_waits();
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_rsp_valid[bank] && !bank_rsp_ready[bank] && !core_low_history[0]) begin
        response_wait[bank]++;
        if (response_wait[bank] > response_wait_worst) begin
          response_wait_worst = response_wait[bank];
        end
        if (response_wait[bank] == RESPONSE_WAIT_LIMIT + 1) begin
          fail($sformatf("bank %0d response tag %03h waited over %0d cycles for bank_rsp_ready", bank,
                         bank_rsp_tag[11 * bank +: 11], RESPONSE_WAIT_LIMIT));
        end
      end else begin
        response_wait[bank] = 0;
      end
    end
  endfunction

  // core clock edge: sample, check, then drive the next cycle
  logic [31:0]   next_in_valid;
  logic [1023:0] next_in_data;
  logic [31:0]   next_out_ready;
  logic [3:0]    next_bank_req_ready;
  logic [3:0]    next_rsp_valid;
  logic [255:0]  next_rsp_data;
  logic [43:0]   next_rsp_tag;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    core_low_history = {core_low_history[2:0], !core_rst_n};
    pair_low_history = {pair_low_history[2:0], !(core_rst_n && tile_rst_n)};
    if (tile_iso) begin
      iso_edges++;
    end else begin
      iso_edges = 0;
    end
    if (tile_iso || |pair_low_history || |core_low_history) begin
      stability_exempt = 8;
    end else if (stability_exempt > 0) begin
      stability_exempt--;
    end

    if (pair_low_history[1:0] == 2'b10) begin
      tiles_released_cycle = cycle;
    end
    if (in_ready !== '0 && in_ready_low && in_ready_rise_cycle <= tiles_released_cycle) begin
      in_ready_rise_cycle = cycle;
    end
    in_ready_low = (in_ready === '0);

    check_held_outputs();
    check_fresh_outputs();
    check_stability();
    check_response_waits();
    if (probe_lane >= 0 && probe_accept >= 0 && probe_request_latency == -1 && (bank_req_valid != 0)) begin
      probe_request_latency = int'(cycle - 1 - probe_accept);
    end

    take_west();
    take_east();
    take_bank_requests();
    take_bank_responses();

    // the tiles reset at this edge
    if (pair_low_history[1]) begin
      for (int tile = 0; tile < TILES; tile++) begin
        lose_tile_state(tile, !pair_low_history[2]);
      end
    end

    // the banks reset with core_rst_n
    if (core_low_history[0] || core_low_history[1]) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_pending[bank].delete();
        bank_current_valid[bank] = 1'b0;
        bogus_queue[bank].delete();
      end
      for (int tile = 0; tile < TILES; tile++) begin
        stale_pending[tile] = 0;
        lost_address[tile].delete();
      end
    end

    // west tokens
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_valid[lane] && lane_script[lane].size() > 0) begin
        lane_token[lane] = lane_script[lane].pop_front();
        lane_valid[lane] = 1'b1;
      end else if (!lane_valid[lane] && lane_budget[lane] != 0 && chance(lane_rate[lane])) begin
        lane_token[lane] = make_token(lane);
        lane_valid[lane] = 1'b1;
        if (lane_budget[lane] > 0) begin
          lane_budget[lane]--;
        end
      end
      next_in_valid[lane] = lane_valid[lane];
      next_in_data[32 * lane +: 32] = lane_valid[lane] ? lane_token[lane] : random32();
      next_out_ready[lane] = chance(out_ready_rate[lane]);
    end

    // bank ports
    for (int bank = 0; bank < BANKS; bank++) begin
      next_bank_req_ready[bank] = !core_low_history[0] && !bank_hold[bank] && chance(bank_ready_rate[bank]);
      if (!bank_current_valid[bank] && !core_low_history[0] && !response_hold) begin
        if (bogus_queue[bank].size() > 0) begin
          bank_current[bank] = bogus_queue[bank].pop_front();
          bank_current_valid[bank] = 1'b1;
        end else begin
          int due[$];
          due.delete();
          for (int index = 0; index < bank_pending[bank].size(); index++) begin
            if (bank_pending[bank][index].due <= cycle &&
                !held_response.exists({bank_pending[bank][index].tag[10:8], bank_pending[bank][index].address})) begin
              due.push_back(index);
            end
          end
          if (due.size() > 0) begin
            int pick;
            pick = due[random_range(0, due.size() - 1)];
            bank_current[bank] = bank_pending[bank][pick];
            bank_current_valid[bank] = 1'b1;
            bank_pending[bank].delete(pick);
          end
        end
      end
      next_rsp_valid[bank] = bank_current_valid[bank];
      next_rsp_data[64 * bank +: 64] = bank_current_valid[bank] ? bank_current[bank].data : {random32(), random32()};
      next_rsp_tag[11 * bank +: 11] = bank_current_valid[bank] ? bank_current[bank].tag : 11'(random32());
    end

    in_valid <= next_in_valid;
    in_data <= next_in_data;
    out_ready <= next_out_ready;
    bank_req_ready <= next_bank_req_ready;
    bank_rsp_valid <= next_rsp_valid;
    bank_rsp_data <= next_rsp_data;
    bank_rsp_tag <= next_rsp_tag;
  end

  // ring driver and monitor
  typedef struct {
    logic [31:0] flit;
    longint      id;
    longint      not_before;
  } ring_send_t;

  typedef struct {
    logic [31:0] flit;
    longint      id;
    longint      due;
  } ring_expect_t;

  ring_send_t   ring_send_queue[$];
  ring_expect_t ring_expect_queue[$];
  logic [31:0]  ring_results[longint];
  bit           ring_lost[longint];
  longint       ring_next_id = 0;
  logic [3:0]   ring_iso_history = '0;
  logic [31:0]  next_ring_in;
  int           ring_reset_request = 0;
  bit           strict_region_writes = 1'b0;
  int           ring_reset_left = 0;
  longint       ring_access_id = -1;
  bit           ring_release;
  bit           ring_reset_acted = 1'b0;
  longint       ring_sent_cycle[longint];
  event         ring_tick;

  function automatic void check_ring_flit(logic [31:0] sent, logic [31:0] got);
    int station;
    station = int'(sent[28:25]);
    if (sent[29] || station >= STATIONS) begin
      if (got !== sent) begin
        fail($sformatf("ring flit %08h came back as %08h, a flit for no station passes unchanged", sent, got));
      end
    end else begin
      if (got[31] !== 1'b1 || got[30] !== sent[30] || got[29] !== 1'b1 || got[28:16] !== sent[28:16]) begin
        fail($sformatf("ring flit %08h came back as %08h", sent, got));
      end
      if (sent[30] && got[15:0] !== sent[15:0]) begin
        fail($sformatf("ring write %08h came back with data %04h", sent, got[15:0]));
      end
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (ring_expect_queue.size() > 0 && ring_expect_queue[0].due == ring_cycle) begin
      check_ring_flit(ring_expect_queue[0].flit, ring_out);
      ring_results[ring_expect_queue[0].id] = ring_out;
      void'(ring_expect_queue.pop_front());
    end else if (ring_reset_acted && ring_out !== 32'h0) begin
      fail($sformatf("ring_out %08h with no flit due", ring_out));
    end

    // flits in the ring are lost at a ring reset, and ring_out is judged
    // only from the edge after the first one
    if (!ring_rst_n) begin
      ring_reset_acted = 1'b1;
      foreach (ring_expect_queue[index]) begin
        ring_lost[ring_expect_queue[index].id] = 1'b1;
      end
      ring_expect_queue.delete();
    end
    ring_iso_history = {ring_iso_history[2:0], tile_iso};

    // ring reset, with a read of the ID in its first cycle after
    next_ring_in = 32'h0;
    ring_release = 1'b0;
    if (ring_reset_request != 0) begin
      ring_reset_left = ring_reset_request;
      ring_reset_request = 0;
    end
    if (ring_reset_left > 0) begin
      ring_reset_left--;
      ring_rst_n <= 1'b0;
    end else if (!ring_rst_n) begin
      ring_rst_n <= 1'b1;
      ring_release = 1'b1;
    end

    if (ring_release && ring_access_id >= 0) begin
      next_ring_in = {1'b1, 1'b0, 1'b0, 4'd0, 9'd0, 16'h0};
      ring_expect_queue.push_back('{flit: next_ring_in, id: ring_access_id, due: ring_cycle + RING_LATENCY + 1});
      ring_access_id = -1;
    end else if (ring_send_queue.size() > 0 && ring_send_queue[0].not_before <= ring_cycle) begin
      ring_send_t item;
      item = ring_send_queue.pop_front();
      next_ring_in = item.flit;
      ring_sent_cycle[item.id] = ring_cycle;
      ring_expect_queue.push_back('{flit: item.flit, id: item.id, due: ring_cycle + RING_LATENCY + 1});
      if (item.flit[30] && item.flit[28:25] >= 1 && item.flit[28:25] <= 8 && item.flit[24:16] < 4 && !strict_region_writes) begin
        int tile;
        int channel;
        tile = int'(item.flit[28:25]) - 1;
        channel = int'(item.flit[24:16]);
        alt_until[tile][channel] = cycle + REGION_SETTLE_CYCLES;
      end
    end
    ring_in <= next_ring_in;
    -> ring_tick;
  end

  // ring accesses for the tests
  function automatic longint ring_post(bit write, int station, int register, logic [15:0] data, longint not_before = 0);
    ring_send_t item;
    item.flit = {1'b1, write, 1'b0, 4'(station), 9'(register), data};
    item.id = ring_next_id;
    item.not_before = not_before;
    ring_next_id++;
    ring_send_queue.push_back(item);
    return item.id;
  endfunction

  function automatic longint ring_post_raw(logic [31:0] flit);
    ring_send_t item;
    item.flit = flit;
    item.id = ring_next_id;
    item.not_before = 0;
    ring_next_id++;
    ring_send_queue.push_back(item);
    return item.id;
  endfunction

  task automatic ring_collect(longint id, output logic [31:0] flit, output bit lost);
    int waited;
    waited = 0;
    while (!ring_results.exists(id) && !ring_lost.exists(id)) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("ring flit %0d never came back", id));
        flit = '0;
        lost = 1'b1;
        return;
      end
    end
    lost = ring_lost.exists(id);
    flit = lost ? 32'h0 : ring_results[id];
    ring_results.delete(id);
    ring_lost.delete(id);
    ring_sent_cycle.delete(id);
  endtask

  task automatic ring_read(int station, int register, output logic [15:0] data);
    logic [31:0] flit;
    bit lost;
    longint id;
    id = ring_post(1'b0, station, register, 16'h0);
    ring_collect(id, flit, lost);
    if (lost) begin
      fail($sformatf("ring read of station %0d register %0d was lost", station, register));
    end
    data = flit[15:0];
  endtask

  task automatic ring_write(int station, int register, logic [15:0] data);
    logic [31:0] flit;
    bit lost;
    longint id;
    id = ring_post(1'b1, station, register, data);
    ring_collect(id, flit, lost);
    if (lost) begin
      fail($sformatf("ring write of station %0d register %0d was lost", station, register));
    end
  endtask

  task automatic ring_idle();
    while (ring_send_queue.size() > 0 || ring_expect_queue.size() > 0) begin
      @(posedge ring_clk);
    end
  endtask

  // region writes, a batch through the ring
  task automatic write_regions(bit random_values);
    longint ids[$];
    logic [31:0] flit;
    bit lost;
    for (int tile = 0; tile < TILES; tile++) begin
      for (int channel = 0; channel < 4; channel++) begin
        logic [8:0] value;
        value = random_values ? 9'(random_range(1, 511)) : 9'h0;
        open_region_window(tile, channel, value, NEVER);
        region_station[tile][channel] = value;
        ids.push_back(ring_post(1'b1, tile + 1, channel, 16'(value)));
      end
    end
    foreach (ids[index]) begin
      ring_collect(ids[index], flit, lost);
      if (lost) begin
        fail("a region write was lost in the ring");
      end
    end
  endtask

  // Region writes that land while the tiles are held in reset. The tiles
  // must load them before their first token, so no old value is allowed.
  task automatic write_regions_in_reset();
    longint ids[$];
    logic [31:0] flit;
    bit lost;
    strict_region_writes = 1'b1;
    for (int tile = 0; tile < TILES; tile++) begin
      int channel;
      logic [8:0] value;
      channel = random_range(0, 3);
      value = 9'(random_range(1, 511));
      open_region_window(tile, channel, value, 0);
      region_station[tile][channel] = value;
      ids.push_back(ring_post(1'b1, tile + 1, channel, 16'(value)));
    end
    foreach (ids[index]) begin
      ring_collect(ids[index], flit, lost);
      if (lost) begin
        fail("a region write was lost in the ring");
      end
    end
    strict_region_writes = 1'b0;
  endtask

  task automatic check_regions();
    longint ids[$];
    logic [31:0] flit;
    bit lost;
    for (int tile = 0; tile < TILES; tile++) begin
      for (int channel = 0; channel < 4; channel++) begin
        ids.push_back(ring_post(1'b0, tile + 1, channel, 16'h0));
      end
    end
    for (int tile = 0; tile < TILES; tile++) begin
      for (int channel = 0; channel < 4; channel++) begin
        ring_collect(ids[4 * tile + channel], flit, lost);
        if (!lost && flit[15:0] !== {7'h0, region_station[tile][channel]}) begin
          fail($sformatf("tile %0d REGION%0d reads %04h, expected %03h", tile, channel, flit[15:0],
                         region_station[tile][channel]));
        end
      end
    end
  endtask

  // counter fetch of one tile through its station
  task automatic fetch_counters(int tile, output logic [31:0] issued, output logic [31:0] merged,
                                output logic [15:0] status);
    logic [15:0] part[4];
    int polls;
    ring_write(tile + 1, 4, 16'h0);
    polls = 0;
    do begin
      ring_read(tile + 1, 4, status);
      polls++;
    end while (!status[0] && polls < 40);
    if (!status[0]) begin
      fail($sformatf("tile %0d counter fetch never closed", tile));
    end
    for (int index = 0; index < 4; index++) begin
      ring_read(tile + 1, 5 + index, part[index]);
    end
    issued = {part[1], part[0]};
    merged = {part[3], part[2]};
  endtask

  // counters of every tile against the models, all fetches side by side
  task automatic check_all_counters();
    longint ids[$];
    logic [31:0] flit;
    bit lost;
    bit open[TILES];
    logic [15:0] status[TILES];
    logic [15:0] part[TILES][4];
    int polls;
    for (int tile = 0; tile < TILES; tile++) begin
      ids.push_back(ring_post(1'b1, tile + 1, 4, 16'h1));
    end
    foreach (ids[index]) begin
      ring_collect(ids[index], flit, lost);
    end
    for (int tile = 0; tile < TILES; tile++) begin
      open[tile] = 1'b1;
    end
    polls = 0;
    while (polls < 40) begin
      bit any;
      any = 1'b0;
      ids.delete();
      for (int tile = 0; tile < TILES; tile++) begin
        ids.push_back(open[tile] ? ring_post(1'b0, tile + 1, 4, 16'h0) : -1);
      end
      for (int tile = 0; tile < TILES; tile++) begin
        if (ids[tile] >= 0) begin
          ring_collect(ids[tile], flit, lost);
          status[tile] = flit[15:0];
          open[tile] = !flit[0];
          any = any || open[tile];
        end
      end
      polls++;
      if (!any) begin
        break;
      end
    end
    ids.delete();
    for (int tile = 0; tile < TILES; tile++) begin
      if (open[tile]) begin
        fail($sformatf("tile %0d counter fetch never closed", tile));
      end
      for (int index = 0; index < 4; index++) begin
        ids.push_back(ring_post(1'b0, tile + 1, 5 + index, 16'h0));
      end
    end
    for (int tile = 0; tile < TILES; tile++) begin
      for (int index = 0; index < 4; index++) begin
        ring_collect(ids[4 * tile + index], flit, lost);
        part[tile][index] = flit[15:0];
      end
      if (status[tile][1] !== 1'b0) begin
        fail($sformatf("tile %0d reads off while powered", tile));
      end
      if (status[tile][2] !== tile_model[tile].expected_error()) begin
        fail($sformatf("tile %0d STATUS error bit %0d, expected %0d", tile, status[tile][2],
                       tile_model[tile].expected_error()));
      end
      tile_model[tile].check_counters({part[tile][1], part[tile][0]}, {part[tile][3], part[tile][2]},
                                      status[tile][2], cycle);
    end
  endtask

  // traffic control
  task automatic set_traffic(int first_lane, int last_lane, int rate, int mode, int ready_rate);
    for (int lane = first_lane; lane <= last_lane; lane++) begin
      lane_rate[lane] = rate;
      lane_mode[lane] = mode;
      lane_budget[lane] = -1;
      lane_bank[lane] = -1;
      out_ready_rate[lane] = ready_rate;
    end
  endtask

  task automatic stop_traffic();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rate[lane] = 0;
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic bit all_quiet();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid[lane] || lane_script[lane].size() > 0) begin
        return 1'b0;
      end
    end
    for (int tile = 0; tile < TILES; tile++) begin
      if (!tile_model[tile].quiescent() || stale_pending[tile] != 0) begin
        return 1'b0;
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_pending[bank].size() > 0 || bank_current_valid[bank] || bogus_queue[bank].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // every token taken and answered, with the ports open
  task automatic quiesce(int limit = 3000);
    int waited;
    stop_traffic();
    for (int lane = 0; lane < LANES; lane++) begin
      out_ready_rate[lane] = 100;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_ready_rate[bank] = 100;
      bank_hold[bank] = 1'b0;
    end
    waited = 0;
    while (!all_quiet() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!all_quiet()) begin
      for (int tile = 0; tile < TILES; tile++) begin
        for (int channel = 0; channel < 4; channel++) begin
          if (lane_valid[4 * tile + channel] || tile_model[tile].loads[channel].size() > 0) begin
            fail($sformatf("tile %0d channel %0d hangs: token held %0d, %0d loads in flight, in_ready %0d",
                           tile, channel, lane_valid[4 * tile + channel], tile_model[tile].loads[channel].size(),
                           in_ready[4 * tile + channel]));
          end
        end
        if (stale_pending[tile] != 0) begin
          fail($sformatf("tile %0d has %0d stale requests unanswered", tile, stale_pending[tile]));
        end
      end
      $display("BENCH FAIL");
      $finish;
    end
    wait_cycles(4);
  endtask

  // resets at their minimum length
  // Tasks drive the core resets on the falling edge after the edge they
  // wait for. Verilator runs a non-blocking assignment in a task as a
  // blocking one, which would race the design's registers at the rising edge.
  task automatic pulse_tile_reset(int length = TILE_RESET_CYCLES);
    @(posedge core_clk);
    @(negedge core_clk);
    tile_rst_n = 1'b0;
    repeat (length) @(posedge core_clk);
    @(negedge core_clk);
    tile_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(int length = CORE_RESET_CYCLES);
    @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (length) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // The ring reset clears every region, and the station then loads the
  // zeros into its tile, so the tokens taken meanwhile may see either value.
  task automatic pulse_ring_reset(int length = RING_RESET_CYCLES, bit access_after = 1'b1);
    logic [31:0] flit;
    bit lost;
    longint access;
    for (int tile = 0; tile < TILES; tile++) begin
      for (int channel = 0; channel < 4; channel++) begin
        open_region_window(tile, channel, 9'h0, NEVER);
        region_station[tile][channel] = 9'h0;
      end
    end
    access = -1;
    if (access_after) begin
      access = ring_next_id;
      ring_next_id++;
    end
    ring_access_id = access;
    ring_reset_request = length;
    while (ring_reset_request != 0 || ring_reset_left != 0 || !ring_rst_n) begin
      @(posedge ring_clk);
    end
    for (int tile = 0; tile < TILES; tile++) begin
      for (int channel = 0; channel < 4; channel++) begin
        alt_until[tile][channel] = cycle + REGION_SETTLE_CYCLES;
      end
    end
    if (access_after) begin
      ring_collect(access, flit, lost);
      if (lost || flit[15:0] !== TOP_ID) begin
        fail($sformatf("ID read in the first ring cycle after reset gave %08h (lost %0d)", flit, lost));
      end
    end
  endtask

  // wait until the tiles take tokens again after a reset
  task automatic wait_tiles_open(int limit = 800);
    longint accepts_at_start[LANES];
    bit held[LANES];
    int waited;
    for (int lane = 0; lane < LANES; lane++) begin
      accepts_at_start[lane] = lane_accepts[lane];
      held[lane] = lane_valid[lane];
    end
    waited = 0;
    while (waited < limit) begin
      bit open;
      open = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (held[lane] && lane_accepts[lane] == accepts_at_start[lane]) begin
          open = 1'b0;
        end
      end
      if (open) begin
        return;
      end
      @(posedge core_clk);
      waited++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (held[lane] && lane_accepts[lane] == accepts_at_start[lane]) begin
        fail($sformatf("lane %0d: the token held at the west port was not taken within %0d cycles after the reset", lane, limit));
      end
    end
  endtask

  // the power-down sequence, tile_iso rising offset_ns after a core edge
  task automatic power_cycle(real rise_ns, real fall_ns, int off_cycles, bit station_checks);
    @(posedge core_clk);
    #(rise_ns);
    tile_iso = 1'b1;
    repeat (off_cycles) @(posedge core_clk);

    if (station_checks) begin
      logic [15:0] value;
      logic [31:0] flit;
      bit lost;
      longint ids[$];
      repeat (4) @(posedge ring_clk);
      ring_read(0, 1, value);
      if (value[0] !== 1'b1) begin
        fail($sformatf("top STATUS %04h while isolated", value));
      end
      for (int tile = 0; tile < TILES; tile++) begin
        ids.delete();
        ids.push_back(ring_post(1'b1, tile + 1, 4, 16'h1));
        ids.push_back(ring_post(1'b0, tile + 1, 15, 16'h0));
        ids.push_back(ring_post(1'b0, tile + 1, 15, 16'h0));
        ids.push_back(ring_post(1'b0, tile + 1, 4, 16'h0));
        for (int index = 5; index <= 8; index++) begin
          ids.push_back(ring_post(1'b0, tile + 1, index, 16'h0));
        end
        for (int index = 0; index < 8; index++) begin
          ring_collect(ids[index], flit, lost);
          if (index == 3 && (flit[2:0] !== 3'b011 || flit[15:3] !== '0)) begin
            fail($sformatf("tile %0d STATUS %04h after a fetch while isolated, expected done and off", tile, flit[15:0]));
          end
          if (index >= 4 && flit[15:0] !== 16'h0) begin
            fail($sformatf("tile %0d counter register %0d reads %04h while isolated", tile, index + 1, flit[15:0]));
          end
        end
      end

      // a region written while the tiles are off reaches them after the reset
      begin
        int tile;
        int channel;
        logic [8:0] region;
        tile = random_range(0, TILES - 1);
        channel = random_range(0, 3);
        region = 9'(random_range(1, 511));
        region_station[tile][channel] = region;
        open_region_window(tile, channel, region, 0);
        ring_write(tile + 1, channel, 16'(region));
      end
    end

    begin
      int low_cycles;
      @(posedge core_clk);
      @(negedge core_clk);
      tile_rst_n = 1'b0;
      low_cycles = random_range(2, 20);
      repeat (low_cycles) @(posedge core_clk);
      #(fall_ns);
      tile_iso = 1'b0;
      repeat (9) @(posedge core_clk);
      low_cycles += 9;
      if (low_cycles < TILE_RESET_CYCLES) begin
        repeat (TILE_RESET_CYCLES - low_cycles) @(posedge core_clk);
      end
      @(negedge core_clk);
      tile_rst_n = 1'b1;
    end
  endtask

  // startup: every reset, then the regions
  task automatic start_up();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rate[lane] = 0;
      lane_mode[lane] = MODE_MISS;
      lane_bank[lane] = -1;
      lane_budget[lane] = -1;
      out_ready_rate[lane] = 100;
      lane_valid[lane] = 1'b0;
      lane_accepts[lane] = 0;
      lane_count[lane] = random32() & 32'h00FF_FFF0;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_ready_rate[bank] = 100;
      bank_hold[bank] = 1'b0;
      bank_current_valid[bank] = 1'b0;
      bank_accepted[bank] = 0;
      response_wait[bank] = 0;
    end
    for (int tile = 0; tile < TILES; tile++) begin
      tile_model[tile] = new($sformatf("tile%0d", tile), DEFAULT_WINDOW_DEPTH);
      tile_epoch[tile] = 4'(random32());
      pool_salt[tile] = 23'(random32());
      stale_pending[tile] = 0;
      tile_requests[tile] = 0;
      tile_bank_delay[tile] = 0;
      for (int channel = 0; channel < 4; channel++) begin
        region_live[tile][channel] = 9'h0;
        region_alt[tile][channel] = 9'h0;
        region_station[tile][channel] = 9'h0;
        alt_until[tile][channel] = 0;
      end
    end
    core_rst_n = 1'b0;
    tile_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    tile_iso = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = '0;
    in_data = '0;
    out_ready = '0;
    bank_req_ready = '0;
    bank_rsp_valid = '0;
    bank_rsp_data = '0;
    bank_rsp_tag = '0;
    ring_in = '0;
    out_held = '0;
    bank_held = '0;
    ring_reset_request = 6;
    repeat (CORE_RESET_CYCLES + 8) @(posedge core_clk);
    while (ring_reset_request != 0 || ring_reset_left != 0 || !ring_rst_n) begin
      @(posedge ring_clk);
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    tile_rst_n = 1'b1;
    write_regions(1'b1);
    wait_cycles(REGION_SETTLE_CYCLES);
    check_regions();
  endtask

  // tests
  task automatic test_workload();
    longint start_requests;
    longint start_cycle;
    set_traffic(0, LANES - 1, 100, MODE_MISS, 100);
    wait_cycles(300);
    start_requests = total_requests;
    start_cycle = cycle;
    wait_cycles(4000);
    $display("FIGURE array_requests_per_kcycle %0d", (total_requests - start_requests) * 1000 / (cycle - start_cycle));
    quiesce();
    check_all_counters();
  endtask

  task automatic measure_one(int lane);
    probe_lane = lane;
    probe_accept = -1;
    probe_response = -1;
    probe_request_latency = -1;
    probe_response_latency = -1;
    lane_mode[lane] = MODE_MISS;
    lane_budget[lane] = 1;
    lane_rate[lane] = 100;
    wait_cycles(60);
    lane_rate[lane] = 0;
    quiesce();
    if (probe_request_latency < 0 || probe_response_latency < 0) begin
      fail($sformatf("latency of lane %0d not measured (%0d, %0d)", lane, probe_request_latency, probe_response_latency));
    end
    probe_lane = -1;
  endtask

  task automatic test_latency();
    int worst_request;
    int worst_response;
    worst_request = 0;
    worst_response = 0;
    bank_delay_min = 2;
    bank_delay_max = 2;
    for (int index = 0; index < 8; index++) begin
      int lane;
      lane = random_range(0, LANES - 1);
      measure_one(lane);
      $display("NOTE lane %0d request latency %0d response latency %0d", lane, probe_request_latency, probe_response_latency);
      if (probe_request_latency > worst_request) begin
        worst_request = probe_request_latency;
      end
      if (probe_response_latency > worst_response) begin
        worst_response = probe_response_latency;
      end
    end
    $display("FIGURE request_latency %0d", worst_request);
    $display("FIGURE response_latency %0d", worst_response);
    if (worst_request > REQUEST_LATENCY_LIMIT) begin
      fail($sformatf("request latency %0d over the limit %0d", worst_request, REQUEST_LATENCY_LIMIT));
    end
    if (worst_response > RESPONSE_LATENCY_LIMIT) begin
      fail($sformatf("response latency %0d over the limit %0d", worst_response, RESPONSE_LATENCY_LIMIT));
    end
    check_all_counters();
  endtask

  // every busy channel of a tile gets its round-robin share of the tokens
  function automatic void check_channel_shares(int tile, longint start_accepts[LANES]);
    longint total;
    total = 0;
    for (int lane = 4 * tile; lane < 4 * tile + 4; lane++) begin
      total += lane_accepts[lane] - start_accepts[lane];
    end
    for (int lane = 4 * tile; lane < 4 * tile + 4; lane++) begin
      if ((lane_accepts[lane] - start_accepts[lane]) * 100 < total * CHANNEL_SHARE_PERCENT) begin
        fail($sformatf("lane %0d got %0d of the %0d tokens that tile %0d took with every channel busy", lane,
                       lane_accepts[lane] - start_accepts[lane], total, tile));
      end
    end
  endfunction

  // rotation checks, for a window in which every busy lane keeps a token waiting
  task automatic start_rotation();
    for (int tile = 0; tile < TILES; tile++) begin
      rotation_last[tile] = -1;
    end
    rotation_checked = 0;
    rotation_on = 1'b1;
  endtask

  task automatic stop_rotation();
    rotation_on = 1'b0;
    if (rotation_checked == 0) begin
      fail("no request was seen for the round-robin order check");
    end
  endtask

  // regions of every tile set to given values through the ring
  task automatic write_region_values(logic [8:0] values[TILES][4]);
    longint ids[$];
    logic [31:0] flit;
    bit lost;
    for (int tile = 0; tile < TILES; tile++) begin
      for (int channel = 0; channel < 4; channel++) begin
        if (values[tile][channel] != region_station[tile][channel]) begin
          open_region_window(tile, channel, values[tile][channel], NEVER);
          region_station[tile][channel] = values[tile][channel];
          ids.push_back(ring_post(1'b1, tile + 1, channel, 16'(values[tile][channel])));
        end
      end
    end
    foreach (ids[index]) begin
      ring_collect(ids[index], flit, lost);
      if (lost) begin
        fail("a region write was lost in the ring");
      end
    end
    wait_cycles(REGION_SETTLE_CYCLES);
  endtask

  // fewer than three bits apart in token[31:1], the doubleword within one region
  function automatic bit tokens_close(logic [31:0] first, logic [31:0] second);
    return $countones((first ^ second) >> 1) < 3;
  endfunction

  function automatic logic [31:0] distant_token(logic [31:0] others[$]);
    logic [31:0] token;
    bit close;
    do begin
      token = random32();
      close = 1'b0;
      foreach (others[index]) begin
        close = close || tokens_close(token, others[index]);
      end
    end while (close);
    return token;
  endfunction

  function automatic bit all_tiles_outstanding(int count);
    for (int tile = 0; tile < TILES; tile++) begin
      if (tile_model[tile].outstanding_requests() != count) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // One pass of the walk on every tile at once. Channel 0 loads eight held
  // doublewords into entries 0 to 7 (or 8 to 15, behind eight fillers), and
  // channels 1 to 3 then offer loads one bit away from each of them. None of
  // these may join. Channel 3 has channel 0's region and walks the token
  // bits, channels 1 and 2 have regions one bit away from it.
  task automatic walk_pass(bit upper, bit token_bits, logic [8:0] region[TILES],
                           logic [31:0] held[TILES][8]);
    longint requests_before[TILES];
    int     probes[TILES];
    int     waited;
    bit     done;
    quiesce();
    response_hold = 1'b1;
    for (int tile = 0; tile < TILES; tile++) begin
      logic [31:0] used[$];
      logic [31:0] filler[8];
      for (int index = 0; index < 8; index++) begin
        used.push_back(held[tile][index]);
      end
      for (int index = 0; index < 8; index++) begin
        filler[index] = distant_token(used);
        used.push_back(filler[index]);
      end
      for (int index = 0; index < 16; index++) begin
        lane_script[4 * tile].push_back((index < 8) == upper ? filler[index % 8] : held[tile][index % 8]);
      end
    end
    waited = 0;
    while (!all_tiles_outstanding(MISS_ENTRIES) && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    if (!all_tiles_outstanding(MISS_ENTRIES)) begin
      fail("miss table walk: the tiles did not fill their miss tables");
    end

    // with the table full, every neighbour must wait for a free entry
    for (int tile = 0; tile < TILES; tile++) begin
      requests_before[tile] = tile_requests[tile];
      probes[tile] = 0;
      for (int index = 0; index < 8; index++) begin
        if (token_bits) begin
          for (int position = 1; position < 32; position++) begin
            lane_script[4 * tile + 3].push_back(held[tile][index] ^ (32'h1 << position));
            probes[tile]++;
          end
        end
        lane_script[4 * tile + 1].push_back(held[tile][index]);
        lane_script[4 * tile + 2].push_back(held[tile][index]);
        probes[tile] += 2;
      end
    end
    wait_cycles(24);
    for (int tile = 0; tile < TILES; tile++) begin
      if (tile_requests[tile] != requests_before[tile]) begin
        fail($sformatf("miss table walk: tile %0d sent %0d requests with its miss table full", tile,
                       tile_requests[tile] - requests_before[tile]));
      end
    end

    // free the fillers' entries, then every neighbour sends its own request
    for (int tile = 0; tile < TILES; tile++) begin
      for (int index = 0; index < 8; index++) begin
        held_response[{3'(tile), doubleword_address(region[tile], held[tile][index])}] = 1'b1;
      end
    end
    response_hold = 1'b0;
    waited = 0;
    do begin
      wait_cycles(1);
      waited++;
      done = 1'b1;
      for (int tile = 0; tile < TILES; tile++) begin
        done = done && tile_requests[tile] - requests_before[tile] >= probes[tile];
      end
    end while (!done && waited < 3000);
    wait_cycles(8);
    for (int tile = 0; tile < TILES; tile++) begin
      if (tile_requests[tile] - requests_before[tile] != probes[tile]) begin
        fail($sformatf("miss table walk: tile %0d sent %0d requests for %0d loads one bit away from held ones",
                       tile, tile_requests[tile] - requests_before[tile], probes[tile]));
      end
    end

    // the held doublewords themselves, other half, still join
    for (int tile = 0; tile < TILES; tile++) begin
      requests_before[tile] = tile_requests[tile];
      for (int index = 0; index < 8; index++) begin
        lane_script[4 * tile + 3].push_back(held[tile][index] ^ 32'h1);
      end
    end
    wait_cycles(40);
    for (int tile = 0; tile < TILES; tile++) begin
      if (tile_requests[tile] != requests_before[tile]) begin
        fail($sformatf("miss table walk: tile %0d sent %0d requests for loads of held doublewords", tile,
                       tile_requests[tile] - requests_before[tile]));
      end
    end
    held_response.delete();
    quiesce();
  endtask

  // Every address bit of every entry, holding 0 and holding 1. The token
  // bits are walked in the first region set, two region bits in each.
  task automatic walk_miss_table();
    logic [8:0]  base[TILES];
    logic [8:0]  region[TILES];
    logic [8:0]  values[TILES][4];
    logic [31:0] pattern[TILES][8];
    logic [31:0] held[TILES][8];
    for (int set = 0; set < 5; set++) begin
      for (int tile = 0; tile < TILES; tile++) begin
        logic [31:0] used[$];
        base[tile] = 9'(random_range(1, 510));
        for (int index = 0; index < 8; index++) begin
          pattern[tile][index] = distant_token(used);
          used.push_back(pattern[tile][index]);
        end
      end
      for (int inverted = 0; inverted < 2; inverted++) begin
        for (int tile = 0; tile < TILES; tile++) begin
          region[tile] = inverted ? ~base[tile] : base[tile];
          for (int index = 0; index < 8; index++) begin
            held[tile][index] = inverted ? ~pattern[tile][index] : pattern[tile][index];
          end
          values[tile][0] = region[tile];
          values[tile][1] = region[tile] ^ (9'h1 << (2 * set));
          values[tile][2] = region[tile] ^ (9'h1 << ((2 * set + 1) % 9));
          values[tile][3] = region[tile];
        end
        write_region_values(values);
        for (int upper = 0; upper < 2; upper++) begin
          walk_pass(upper, set == 0, region, held);
        end
      end
    end
  endtask

  task automatic test_throughput();
    longint start_count;
    longint start_cycle;
    longint start_accepts[LANES];
    longint rate;
    int tile;

    // one tile alone
    tile = random_range(0, TILES - 1);
    set_traffic(4 * tile, 4 * tile + 3, 100, MODE_MISS, 100);
    wait_cycles(200);
    start_count = tile_requests[tile];
    start_cycle = cycle;
    start_accepts = lane_accepts;
    start_rotation();
    wait_cycles(1500);
    stop_rotation();
    check_channel_shares(tile, start_accepts);
    rate = (tile_requests[tile] - start_count) * 1000 / (cycle - start_cycle);
    $display("FIGURE tile_requests_per_kcycle %0d", rate);
    if (rate < TILE_RATE_LIMIT) begin
      fail($sformatf("tile %0d alone issues %0d requests per kcycle, under %0d", tile, rate, TILE_RATE_LIMIT));
    end
    quiesce();

    // two tiles on each bank
    set_traffic(0, LANES - 1, 100, MODE_MISS, 100);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_bank[lane] = lane / 8;
    end
    wait_cycles(200);
    start_count = total_requests;
    start_cycle = cycle;
    start_accepts = lane_accepts;
    start_rotation();
    wait_cycles(1500);
    stop_rotation();
    for (int index = 0; index < TILES; index++) begin
      check_channel_shares(index, start_accepts);
    end
    rate = (total_requests - start_count) * 1000 / (cycle - start_cycle);
    $display("FIGURE bank_requests_per_kcycle %0d", rate);
    if (rate < BANK_RATE_LIMIT) begin
      fail($sformatf("two tiles on each bank give %0d requests per kcycle, under %0d", rate, BANK_RATE_LIMIT));
    end
    quiesce();

    // Four tiles at a time at full rate, each on a bank of its own, so that
    // every tile selects in back-to-back cycles as well as after stalls.
    for (int group = 0; group < 2; group++) begin
      set_traffic(16 * group, 16 * group + 15, 100, MODE_MISS, 100);
      for (int lane = 16 * group; lane < 16 * group + 16; lane++) begin
        lane_bank[lane] = (lane / 4) % 4;
      end
      wait_cycles(100);
      start_rotation();
      wait_cycles(400);
      stop_rotation();
      quiesce();
    end

    // Each tile in turn fills its miss table across all four banks while
    // the banks hold their responses, which then meet at its return arbiter.
    for (int index = 0; index < TILES; index++) begin
      set_traffic(4 * index, 4 * index + 3, 100, MODE_MISS, 100);
      for (int channel = 0; channel < 4; channel++) begin
        lane_bank[4 * index + channel] = channel;
      end
      response_hold = 1'b1;
      wait_cycles(40);
      response_hold = 1'b0;
      wait_cycles(120);
      quiesce();
    end
    $display("NOTE longest wait for bank_rsp_ready %0d cycles", response_wait_worst);
    check_all_counters();
    walk_miss_table();
    check_all_counters();
  endtask

  task automatic test_backpressure();
    for (int phase = 0; phase < 8; phase++) begin
      int ready;
      ready = (phase % 4 == 1) ? 0 : random_range(10, 90);
      set_traffic(0, LANES - 1, random_range(40, 100), MODE_MIXED, ready);
      for (int lane = 0; lane < LANES; lane++) begin
        out_ready_rate[lane] = chance(20) ? 0 : random_range(5, 100);
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_ready_rate[bank] = random_range(20, 95);
      end
      merge_percent = random_range(0, 60);
      bank_delay_min = 2;
      bank_delay_max = (phase % 2 == 0) ? 6 : 30;
      if (phase == 3 || phase == 6) begin
        write_regions(1'b1);
      end
      wait_cycles(random_range(400, 700));
    end
    bank_delay_max = 6;
    quiesce();
    check_regions();
    check_all_counters();
  endtask

  task automatic test_power();
    // held tokens and a long response across a power-down
    set_traffic(0, LANES - 1, 100, MODE_MIXED, 80);
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_ready_rate[bank] = 85;
    end
    wait_cycles(300);
    long_delay_cycles = 2500;
    long_delay_remaining = 6;
    while (long_delay_remaining > 0) begin
      @(posedge core_clk);
    end
    wait_cycles(20);
    power_cycle(0.1 + (random32() % 100) * 0.01, 0.05 + (random32() % 100) * 0.011, 12, 1'b1);
    wait_tiles_open(3000);
    begin
      int waited;
      int pending;
      waited = 0;
      do begin
        pending = 0;
        for (int tile = 0; tile < TILES; tile++) begin
          pending += stale_pending[tile];
        end
        wait_cycles(1);
        waited++;
      end while (pending > 0 && waited < 4000);
    end
    if (stale_answered == 0) begin
      fail("no response from before the power-down came back after it");
    end
    quiesce();
    check_all_counters();

    // tile_iso rising in every phase of an out transfer
    for (int step = 0; step < 24; step++) begin
      set_traffic(0, LANES - 1, 100, MODE_MIXED, random_range(30, 90));
      wait_cycles(random_range(40, 80));
      power_cycle(core_period_ns * (step % 8) / 8.0 + 0.013, core_period_ns * (step % 5) / 5.0 + 0.021,
                  random_range(8, 14), 1'b0);
      wait_tiles_open();
    end
    quiesce();
    check_regions();
    check_all_counters();
  endtask

  task automatic test_resets();
    for (int round = 0; round < 2; round++) begin
      // tile_rst_n alone, with regions written while it is asserted
      set_traffic(0, LANES - 1, 100, MODE_MIXED, 70);
      wait_cycles(random_range(100, 300));
      fork
        pulse_tile_reset(round == 0 ? TILE_RESET_CYCLES : 260);
        if (round != 0) begin
          wait_cycles(8);
          write_regions_in_reset();
        end
      join
      wait_tiles_open();
      wait_cycles(200);

      // core_rst_n alone, likewise
      wait_cycles(random_range(50, 200));
      fork
        pulse_core_reset(round == 0 ? CORE_RESET_CYCLES : 260);
        if (round != 0) begin
          wait_cycles(8);
          write_regions_in_reset();
        end
      join
      wait_tiles_open();
      wait_cycles(200);

      // ring_rst_n alone, with flits in the ring
      wait_cycles(random_range(50, 200));
      for (int index = 0; index < 12; index++) begin
        void'(ring_post(1'b0, random_range(0, 8), random_range(0, 8), 16'h0));
      end
      repeat (random_range(2, 8)) @(posedge ring_clk);
      pulse_ring_reset();
      wait_cycles(REGION_SETTLE_CYCLES + 100);
      quiesce();
      check_regions();
      check_all_counters();
      write_regions(1'b1);
      wait_cycles(REGION_SETTLE_CYCLES);
    end
    quiesce();
    check_all_counters();
  endtask

  // resets at their minimum length, alone and together, from random starts
  // and in every cycle of a region fetch and a counter fetch
  localparam int RESET_CORE = 0;
  localparam int RESET_TILE = 1;
  localparam int RESET_RING = 2;

  task automatic pulse_reset(int kind);
    case (kind)
      RESET_CORE: pulse_core_reset();
      RESET_TILE: pulse_tile_reset();
      default: pulse_ring_reset(RING_RESET_CYCLES, 1'b0);
    endcase
  endtask

  task automatic wait_ring_cycle(longint target);
    while (ring_cycle < target) begin
      @(ring_tick);
    end
  endtask

  // ring edge at which a tile's station takes a flit sent on ring_in (F0)
  task automatic station_edge(longint id, int tile, output longint fetch_edge);
    while (!ring_sent_cycle.exists(id)) begin
      @(ring_tick);
    end
    fetch_edge = ring_sent_cycle[id] + 2 + tile;
  endtask

  // STATUS and the four counter registers of one station, read in one pass
  // of the ring and again until done reads 1
  task automatic read_snapshot(int tile, output logic [15:0] status, output logic [31:0] issued,
                               output logic [31:0] merged);
    logic [15:0] part[5];
    int polls;
    polls = 0;
    do begin
      longint ids[$];
      logic [31:0] flit;
      bit lost;
      ids.delete();
      for (int index = 0; index < 5; index++) begin
        ids.push_back(ring_post(1'b0, tile + 1, 4 + index, 16'h0));
      end
      foreach (ids[index]) begin
        ring_collect(ids[index], flit, lost);
        if (lost) begin
          fail($sformatf("tile %0d register %0d read lost after a reset", tile, 4 + index));
        end
        part[index] = flit[15:0];
      end
      polls++;
    end while (!part[0][0] && polls < 20);
    status = part[0];
    issued = {part[2], part[1]};
    merged = {part[4], part[3]};
    if (!status[0]) begin
      fail($sformatf("tile %0d counter fetch never closed after a reset", tile));
    end
  endtask

  // a new fetch of one tile against its model
  task automatic fetch_and_check(int tile);
    logic [15:0] status;
    logic [31:0] issued;
    logic [31:0] merged;
    ring_write(tile + 1, 4, 16'h1);
    read_snapshot(tile, status, issued, merged);
    if (status[1] !== 1'b0) begin
      fail($sformatf("tile %0d reads off while powered", tile));
    end
    tile_model[tile].check_counters(issued, merged, status[2], cycle);
  endtask

  // two tokens on every lane, then every token answered
  task automatic burst();
    int waited;
    set_traffic(0, LANES - 1, 100, MODE_MIXED, 100);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_budget[lane] = 2;
    end
    waited = 0;
    while (waited < 400) begin
      bit spent;
      spent = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        spent = spent && lane_budget[lane] == 0;
      end
      if (spent) begin
        break;
      end
      @(posedge core_clk);
      waited++;
    end
    quiesce();
  endtask

  task automatic test_reset_sweep();
    int start_offset[3][3];
    int region_fetch_cycles;
    int counter_fetch_edges;
    int counter_fetch_cycles;

    // Every set of the three resets from random traffic. A set of two or
    // three runs once with all starting together and twice staggered, once
    // in each order, as core, tile and ring cycles after the round's start.
    start_offset = '{'{0, 0, 0}, '{0, 12, 24}, '{24, 12, 0}};
    for (int kinds = 1; kinds < 8; kinds++) begin
      int patterns;
      patterns = (kinds == 1 || kinds == 2 || kinds == 4) ? 1 : 3;
      for (int pattern = 0; pattern < patterns; pattern++) begin
        set_traffic(0, LANES - 1, random_range(30, 100), MODE_MIXED, random_range(20, 100));
        for (int bank = 0; bank < BANKS; bank++) begin
          bank_ready_rate[bank] = random_range(30, 100);
        end
        for (int index = 0; index < 6; index++) begin
          void'(ring_post(1'b0, random_range(1, 8), random_range(0, 8), 16'h0));
        end
        wait_cycles(random_range(60, 200));
        $display("NOTE reset set core %0d tile %0d ring %0d, starts %0d %0d %0d, cycle %0d", kinds[RESET_CORE],
                 kinds[RESET_TILE], kinds[RESET_RING], start_offset[pattern][RESET_CORE],
                 start_offset[pattern][RESET_TILE], start_offset[pattern][RESET_RING], cycle);
        fork
          if (kinds[RESET_CORE]) begin
            wait_cycles(start_offset[pattern][RESET_CORE]);
            pulse_core_reset();
          end
          if (kinds[RESET_TILE]) begin
            wait_cycles(start_offset[pattern][RESET_TILE]);
            pulse_tile_reset();
          end
          if (kinds[RESET_RING]) begin
            wait_cycles(start_offset[pattern][RESET_RING]);
            pulse_ring_reset(RING_RESET_CYCLES, 1'b0);
          end
        join
        ring_idle();
        wait_tiles_open();
        wait_cycles(kinds[RESET_RING] ? REGION_SETTLE_CYCLES : 60);
        quiesce();
        if (kinds[RESET_RING]) begin
          check_regions();
        end
        check_all_counters();
        if (kinds[RESET_RING]) begin
          write_regions(1'b1);
        end
      end
    end

    // Region fetch after a tile reset. Its length, from the first edge out
    // of reset to the edge at which the bench sees in_ready, is measured
    // once. Every start is aligned to a ring_clk edge, so the fetch has the
    // same ring phase in every pass.
    burst();
    set_traffic(0, LANES - 1, 100, MODE_MISS, 100);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_budget[lane] = 2;
    end
    @(posedge ring_clk);
    pulse_tile_reset();
    wait_cycles(200);
    region_fetch_cycles = int'(in_ready_rise_cycle - tiles_released_cycle);
    $display("NOTE region fetch takes %0d core cycles", region_fetch_cycles);
    if (region_fetch_cycles < 4 || region_fetch_cycles > 48) begin
      fail($sformatf("region fetch took %0d core cycles after a tile reset", region_fetch_cycles));
    end
    quiesce();

    // a second reset starting in each core cycle of that fetch, and one past it
    for (int kind = RESET_CORE; kind <= RESET_TILE; kind++) begin
      for (int offset = 0; offset <= region_fetch_cycles + 1; offset++) begin
        set_traffic(0, LANES - 1, 100, MODE_MISS, 100);
        for (int lane = 0; lane < LANES; lane++) begin
          lane_budget[lane] = 2;
        end
        @(posedge ring_clk);
        pulse_tile_reset();
        wait_cycles(offset);
        if (offset == region_fetch_cycles + 1) begin
          @(negedge core_clk);
          if (in_ready_rise_cycle <= tiles_released_cycle) begin
            fail($sformatf("region fetch still open %0d cycles after a tile reset", offset));
          end
        end
        pulse_reset(kind);
        wait_tiles_open();
        quiesce();
      end
    end

    // ring_rst_n in each ring cycle of that fetch
    for (int offset = 0; offset < 64; offset += 5) begin
      set_traffic(0, LANES - 1, 100, MODE_MISS, 100);
      for (int lane = 0; lane < LANES; lane++) begin
        lane_budget[lane] = 2;
      end
      pulse_tile_reset();
      wait_cycles(offset);
      pulse_ring_reset(RING_RESET_CYCLES, 1'b0);
      wait_tiles_open();
      quiesce();
    end
    check_regions();
    write_regions(1'b1);
    wait_cycles(REGION_SETTLE_CYCLES);

    // Counter fetch. F0 is the ring edge at which the station takes the
    // FETCH write. stat_req changes at F1 and the tile answers within three
    // core edges, so A1 is F2 and the station copies its checked sample at
    // A5, F0 + 6 ring edges. A core reset starts in each core cycle from F0
    // to past that close, and a ring reset in each ring cycle from F0 - 1 to
    // F0 + 7.
    counter_fetch_edges = 6;
    counter_fetch_cycles = int'($ceil(counter_fetch_edges * ring_period_ns / core_period_ns));
    for (int kind = RESET_CORE; kind <= RESET_RING; kind++) begin
      int last;
      last = (kind == RESET_RING) ? counter_fetch_edges + 2 : counter_fetch_cycles + 2;
      for (int offset = 0; offset <= last; offset++) begin
        int tile;
        longint id;
        longint fetch_edge;
        logic [31:0] before_issued;
        logic [31:0] before_merged;
        bit before_error;
        logic [15:0] status;
        logic [31:0] issued;
        logic [31:0] merged;
        bit match_before;
        bit match_zero;

        tile = (kind == RESET_RING) ? 1 + offset % 7 : offset % TILES;
        burst();
        before_issued = 32'(tile_model[tile].expected_issued());
        before_merged = 32'(tile_model[tile].expected_merged());
        before_error = tile_model[tile].expected_error();
        id = ring_post(1'b1, tile + 1, 4, 16'h1);
        station_edge(id, tile, fetch_edge);
        if (kind == RESET_RING) begin
          wait_ring_cycle(fetch_edge + offset - 3);
        end else begin
          wait_ring_cycle(fetch_edge);
          repeat (offset) @(posedge core_clk);
        end
        pulse_reset(kind);
        ring_idle();

        // the fetch closes with the counts from before the reset or with zeros
        read_snapshot(tile, status, issued, merged);
        match_before = issued === before_issued && merged === before_merged && status[2] === before_error;
        match_zero = issued === 32'h0 && merged === 32'h0 && status[2] === 1'b0;
        if (kind == RESET_RING ? !match_zero : !(match_before || match_zero)) begin
          fail($sformatf("tile %0d fetch across a reset of kind %0d at offset %0d gave issued %0d merged %0d error %0d, before %0d %0d %0d",
                         tile, kind, offset, issued, merged, status[2], before_issued, before_merged,
                         before_error));
        end

        // A reset that starts before stat_req changes must cancel the
        // snapshot, and one that starts after the close must leave it.
        if (kind != RESET_RING && offset == 0 && !match_zero) begin
          fail($sformatf("tile %0d fetch kept its counts across a reset that started at F0", tile));
        end
        if (kind != RESET_RING && offset == last && !match_before) begin
          fail($sformatf("tile %0d fetch lost its counts to a reset after it closed", tile));
        end
        fetch_and_check(tile);
      end
      if (kind == RESET_RING) begin
        write_regions(1'b1);
        wait_cycles(REGION_SETTLE_CYCLES);
      end
    end
    quiesce();
    check_regions();
    check_all_counters();
  endtask

  task automatic test_review();
    logic [15:0] value;
    logic [31:0] issued;
    logic [31:0] merged;
    logic [15:0] status;
    logic [31:0] flit;
    bit lost;
    longint ids[$];
    int tile;

    // 1: a request waits in bank 0's skid across a tile reset
    for (int round = 0; round < 2; round++) begin
      bank_hold[0] = 1'b1;
      set_traffic(0, 0, 100, MODE_MISS, 100);
      lane_bank[0] = 0;
      lane_budget[0] = 1;
      wait_cycles(40);
      if (!bank_req_valid[0]) begin
        fail("the request for bank 0 did not reach the bank port");
      end
      pulse_tile_reset();
      set_traffic(0, 1, 100, MODE_MISS, 100);
      lane_bank[0] = 0;
      lane_bank[1] = round == 0 ? 1 : 0;
      lane_budget[0] = 1;
      lane_budget[1] = 1;
      bank_hold[0] = 1'b1;
      wait_cycles(200);
      bank_hold[0] = 1'b0;
      quiesce();
      if (stale_answered == 0) begin
        fail("the request held in the bank skid never came out after the tile reset");
      end
    end

    // 2: core_rst_n while the tiles are isolated
    set_traffic(0, LANES - 1, 100, MODE_MIXED, 0);
    wait_cycles(150);
    @(posedge core_clk);
    #(0.4);
    tile_iso = 1'b1;
    wait_cycles(12);
    pulse_core_reset();
    wait_cycles(40);
    @(posedge core_clk);
    @(negedge core_clk);
    tile_rst_n = 1'b0;
    wait_cycles(10);
    #(0.3);
    tile_iso = 1'b0;
    wait_cycles(TILE_RESET_CYCLES);
    @(negedge core_clk);
    tile_rst_n = 1'b1;
    set_traffic(0, LANES - 1, 100, MODE_MIXED, 100);
    wait_tiles_open();
    wait_cycles(100);
    quiesce();

    // 4: a ring reset clears the live regions whatever the write history
    for (int index = 0; index < TILES; index++) begin
      for (int write = 0; write < index; write++) begin
        int channel;
        logic [8:0] region;
        channel = random_range(0, 3);
        region = 9'(random_range(1, 511));
        region_station[index][channel] = region;
        open_region_window(index, channel, region, NEVER);
        ring_write(index + 1, channel, 16'(region));
      end
    end
    wait_cycles(REGION_SETTLE_CYCLES);
    set_traffic(0, LANES - 1, 100, MODE_MISS, 100);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_budget[lane] = 4;
    end
    quiesce();
    pulse_ring_reset();
    wait_cycles(REGION_SETTLE_CYCLES);
    set_traffic(0, LANES - 1, 100, MODE_MISS, 100);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_budget[lane] = 4;
    end
    quiesce();
    check_regions();
    write_regions(1'b1);
    wait_cycles(REGION_SETTLE_CYCLES);

    // 5: a counter fetch gives one snapshot of both counters
    tile = random_range(0, TILES - 1);
    set_traffic(4 * tile, 4 * tile + 3, 100, MODE_MIXED, 100);
    wait_cycles(300);
    quiesce();
    ids.push_back(ring_post(1'b1, tile + 1, 4, 16'h1));
    ids.push_back(ring_post(1'b0, tile + 1, 4, 16'h0));
    ring_collect(ids[0], flit, lost);
    ring_collect(ids[1], flit, lost);
    if (flit[0] !== 1'b0) begin
      fail($sformatf("tile %0d STATUS %04h right after a fetch was opened, expected done 0", tile, flit[15:0]));
    end
    fetch_counters(tile, issued, merged, status);
    tile_model[tile].check_counters(issued, merged, status[2], cycle);
    set_traffic(4 * tile, 4 * tile + 3, 100, MODE_MIXED, 100);
    wait_cycles(200);
    ids.delete();
    for (int index = 5; index <= 8; index++) begin
      ids.push_back(ring_post(1'b0, tile + 1, index, 16'h0));
    end
    for (int index = 0; index < 4; index++) begin
      ring_collect(ids[index], flit, lost);
      if (flit[15:0] !== (index == 0 ? issued[15:0] : index == 1 ? issued[31:16] : index == 2 ? merged[15:0] : merged[31:16])) begin
        fail($sformatf("tile %0d counter register %0d moved to %04h without a fetch", tile, index + 5, flit[15:0]));
      end
    end
    quiesce();

    // two fetches back to back
    ids.delete();
    ids.push_back(ring_post(1'b1, tile + 1, 4, 16'h1));
    ids.push_back(ring_post(1'b1, tile + 1, 4, 16'h1));
    ring_collect(ids[0], flit, lost);
    ring_collect(ids[1], flit, lost);
    fetch_counters(tile, issued, merged, status);
    tile_model[tile].check_counters(issued, merged, status[2], cycle);
    check_all_counters();
  endtask

  // Reads around the close of a counter fetch, on every tile. The FETCH write
  // and nine reads go out back to back, so the station handles the read sent
  // k flits after the write at F0 + k. With settled counts A1 is F2 and the
  // copy is at A5 (F0 + 6). A read handled at that edge still returns the
  // previous snapshot with done 0, and reads from F0 + 7 on return the new
  // counts with done 1. Each round reads STATUS, ISSUED_LO or MERGED_LO at
  // F0 + 6, after new requests and joins on every tile.
  localparam int CLOSE_EDGE = 6;
  localparam int CLOSE_READS = 9;

  function automatic logic [15:0] expected_register(int tile, int register, bit done);
    logic [31:0] issued;
    logic [31:0] merged;
    issued = 32'(tile_model[tile].expected_issued());
    merged = 32'(tile_model[tile].expected_merged());
    case (register)
      4: return {13'h0, tile_model[tile].expected_error(), 1'b0, done};
      5: return issued[15:0];
      6: return issued[31:16];
      7: return merged[15:0];
      default: return merged[31:16];
    endcase
  endfunction

  task automatic check_close_reads();
    int registers[3][CLOSE_READS];
    string names[5];
    int saved_merge_percent;
    int saved_pool_size;
    registers = '{'{4, 5, 6, 7, 8, 4, 4, 5, 7}, '{4, 6, 7, 8, 4, 5, 4, 7, 5}, '{4, 8, 5, 6, 4, 7, 4, 5, 7}};
    names = '{"STATUS", "ISSUED_LO", "ISSUED_HI", "MERGED_LO", "MERGED_HI"};

    // Both tokens of a lane go to one doubleword and the bank answers late,
    // so the second joins the first on every lane.
    saved_merge_percent = merge_percent;
    saved_pool_size = pool_size;
    merge_percent = 100;
    pool_size = 1;
    for (int tile = 0; tile < TILES; tile++) begin
      tile_bank_delay[tile] = GROUP_BANK_DELAY;
    end
    for (int round = 0; round < 3; round++) begin
      logic [15:0] held[TILES][4:8];
      logic [15:0] fresh[TILES][4:8];
      longint ids[TILES][CLOSE_READS + 1];
      longint edge_of[TILES][CLOSE_READS + 1];
      bit changed;

      // previous snapshot, then new requests and joins on every tile
      for (int tile = 0; tile < TILES; tile++) begin
        for (int register = 4; register <= 8; register++) begin
          held[tile][register] = expected_register(tile, register, 1'b0);
        end
      end
      burst();
      changed = 1'b1;
      for (int tile = 0; tile < TILES; tile++) begin
        for (int register = 4; register <= 8; register++) begin
          fresh[tile][register] = expected_register(tile, register, 1'b1);
        end
        changed = changed && fresh[tile][5] != held[tile][5] && fresh[tile][7] != held[tile][7];
      end
      if (!changed) begin
        fail("a burst left the request or join count of a tile unchanged");
      end

      // one fetch and its reads per tile
      ring_idle();
      for (int tile = 0; tile < TILES; tile++) begin
        ids[tile][0] = ring_post(1'b1, tile + 1, 4, 16'h1);
        for (int index = 1; index <= CLOSE_READS; index++) begin
          ids[tile][index] = ring_post(1'b0, tile + 1, registers[round][index - 1], 16'h0);
        end
      end
      while (!ring_sent_cycle.exists(ids[TILES - 1][CLOSE_READS])) begin
        @(ring_tick);
      end
      for (int tile = 0; tile < TILES; tile++) begin
        for (int index = 1; index <= CLOSE_READS; index++) begin
          edge_of[tile][index] = ring_sent_cycle[ids[tile][index]] - ring_sent_cycle[ids[tile][0]];
        end
      end

      for (int tile = 0; tile < TILES; tile++) begin
        logic [31:0] flit;
        bit lost;
        ring_collect(ids[tile][0], flit, lost);
        for (int index = 1; index <= CLOSE_READS; index++) begin
          int register;
          logic [15:0] expected;
          register = registers[round][index - 1];
          expected = edge_of[tile][index] <= CLOSE_EDGE ? held[tile][register] : fresh[tile][register];
          ring_collect(ids[tile][index], flit, lost);
          if (flit[15:0] !== expected) begin
            fail($sformatf("tile %0d %s read at F0 + %0d gave %04h, expected %04h %s the close at F0 + %0d", tile,
                           names[register - 4], edge_of[tile][index], flit[15:0], expected,
                           edge_of[tile][index] <= CLOSE_EDGE ? "up to" : "after", CLOSE_EDGE));
          end
        end
      end
    end
    merge_percent = saved_merge_percent;
    pool_size = saved_pool_size;
    for (int tile = 0; tile < TILES; tile++) begin
      tile_bank_delay[tile] = 0;
    end
  endtask

  task automatic test_ring();
    logic [15:0] value;
    logic [31:0] flit;
    bit lost;
    longint id;
    int tile;
    logic [31:0] issued;
    logic [31:0] merged;
    logic [15:0] status;

    // top station
    ring_read(0, 0, value);
    if (value !== TOP_ID) begin
      fail($sformatf("ID reads %04h", value));
    end
    ring_write(0, 0, 16'h1234);
    ring_read(0, 0, value);
    if (value !== TOP_ID) begin
      fail($sformatf("ID reads %04h after a write", value));
    end
    for (int index = 0; index < 4; index++) begin
      logic [15:0] pattern;
      pattern = 16'(random32());
      ring_write(0, 2, pattern);
      ring_read(0, 2, value);
      if (value !== pattern) begin
        fail($sformatf("SCRATCH reads %04h after writing %04h", value, pattern));
      end

      // writes to the other registers leave SCRATCH alone
      ring_write(0, index == 3 ? 3 + random_range(0, 500) : index % 2, ~pattern);
      ring_read(0, 2, value);
      if (value !== pattern) begin
        fail($sformatf("SCRATCH reads %04h after a write to another top register, expected %04h", value, pattern));
      end
    end
    ring_read(0, 1, value);
    if (value !== 16'h0) begin
      fail($sformatf("top STATUS %04h while powered", value));
    end
    ring_read(0, 37, value);
    if (value !== 16'h0) begin
      fail($sformatf("unknown top register reads %04h", value));
    end

    // tile stations: unknown registers, read-only counters, region width
    for (int station = 1; station <= 8; station++) begin
      ring_read(station, 9 + random_range(0, 500), value);
      if (value !== 16'h0) begin
        fail($sformatf("unknown register of station %0d reads %04h", station, value));
      end
      ring_write(station, 5, 16'hFFFF);
      ring_write(station, 6 + random_range(0, 2), 16'hFFFF);
    end
    tile = random_range(0, TILES - 1);
    begin
      logic [8:0] region;
      region = 9'(random_range(1, 511));
      region_station[tile][1] = region;
      open_region_window(tile, 1, region, NEVER);
      ring_write(tile + 1, 1, {7'h7F, region});
      ring_read(tile + 1, 1, value);
      if (value !== {7'h0, region}) begin
        fail($sformatf("REGION1 of tile %0d reads %04h after writing %03h", tile, value, region));
      end
    end

    // flits for no station and flits already done pass unchanged
    for (int index = 0; index < 6; index++) begin
      id = ring_post_raw({1'b1, random32() % 2 == 1, 1'b0, 4'(random_range(9, 15)), 9'(random32()), 16'(random32())});
      ring_collect(id, flit, lost);
      id = ring_post_raw({1'b1, random32() % 2 == 1, 1'b1, 4'(random_range(0, 8)), 9'(random_range(0, 8)), 16'(random32())});
      ring_collect(id, flit, lost);
    end

    // back-to-back flits through every station
    begin
      longint ids[$];
      for (int index = 0; index < 30; index++) begin
        ids.push_back(ring_post(1'b0, random_range(0, 8), 0, 16'h0));
      end
      foreach (ids[index]) begin
        ring_collect(ids[index], flit, lost);
      end
    end
    check_regions();

    // traffic, then the counters
    set_traffic(0, LANES - 1, 100, MODE_MIXED, 60);
    wait_cycles(600);
    quiesce();
    check_all_counters();

    // a response for a slot that waits for nothing sets the error flag
    for (int index = 0; index < 3; index++) begin
      bank_entry_t entry;
      int bank;
      bank = random_range(0, BANKS - 1);
      entry.tag = {3'(tile), 1'b0, 2'(index), 5'(random_range(0, DEFAULT_WINDOW_DEPTH - 1))};
      entry.address = 40'h0;
      entry.data = {random32(), random32()};
      entry.due = 0;
      entry.stale = 1'b0;
      entry.bogus = 1'b1;
      bogus_queue[bank].push_back(entry);
      wait_cycles(20);
    end
    wait_cycles(20);
    fetch_counters(tile, issued, merged, status);
    if (status[2] !== 1'b1) begin
      fail($sformatf("tile %0d error bit %0d after responses that name no waiting slot", tile, status[2]));
    end
    tile_model[tile].check_counters(issued, merged, status[2], cycle);
    set_traffic(0, LANES - 1, 100, MODE_MIXED, 60);
    wait_cycles(400);
    quiesce();
    check_all_counters();

    // the error flag clears with a tile reset
    pulse_tile_reset();
    wait_cycles(200);
    check_all_counters();
    check_close_reads();
  endtask

  // Counters past bit 19. The issuing tiles stream misses, each on a bank of
  // its own that answers in one cycle, and the joining tiles stream groups,
  // until each has counted target requests or joins. Every tile's counters
  // are then fetched through the ring and compared with the model.
  function automatic longint counted(int tile, bit issuing);
    return issuing ? tile_model[tile].expected_issued() : tile_model[tile].expected_merged();
  endfunction

  task automatic count_up_to(longint target, logic [TILES-1:0] issuing, logic [TILES-1:0] joining);
    logic [8:0] values[TILES][4];
    logic [TILES-1:0] running;

    // one region for every channel of a joining tile, so the channels join
    for (int tile = 0; tile < TILES; tile++) begin
      for (int channel = 0; channel < 4; channel++) begin
        values[tile][channel] = joining[tile] ? region_station[tile][0] : region_station[tile][channel];
      end
    end
    write_region_values(values);

    for (int tile = 0; tile < TILES; tile++) begin
      int unsigned start;
      start = 0;
      for (int lane = 4 * tile; lane < 4 * tile + 4; lane++) begin
        start = lane_count[lane] > start ? lane_count[lane] : start;
      end
      start = (start / GROUP_TOKENS + 1) * GROUP_TOKENS;
      for (int lane = 4 * tile; lane < 4 * tile + 4; lane++) begin
        lane_rate[lane] = (issuing[tile] || joining[tile]) ? 100 : 0;
        lane_mode[lane] = joining[tile] ? MODE_GROUP : MODE_MISS;
        lane_bank[lane] = tile % BANKS;
        lane_budget[lane] = -1;
        out_ready_rate[lane] = 100;
        lane_count[lane] = start;
      end
      tile_bank_delay[tile] = joining[tile] ? GROUP_BANK_DELAY : 1;
    end

    running = issuing | joining;
    while (running != '0) begin
      wait_cycles(64);
      for (int tile = 0; tile < TILES; tile++) begin
        if (running[tile] && counted(tile, issuing[tile]) >= target) begin
          for (int lane = 4 * tile; lane < 4 * tile + 4; lane++) begin
            lane_rate[lane] = 0;
          end
          running[tile] = 1'b0;
        end
      end
    end
    quiesce();
    for (int tile = 0; tile < TILES; tile++) begin
      tile_bank_delay[tile] = 0;
      if (issuing[tile] || joining[tile]) begin
        $display("NOTE tile %0d issued %0d merged %0d at cycle %0d", tile, tile_model[tile].expected_issued(),
                 tile_model[tile].expected_merged(), cycle);
      end
    end
    check_all_counters();
  endtask

  // Tiles 0 to 3 pass 2^19 requests and tiles 4 to 7 2^19 joins, which takes
  // about 2^19 cycles because the four banks take one request each per cycle.
  // The first fetch sees bits 12 to 18 set and bit 19 clear, the second the
  // reverse, with every other bit checked as well.
  task automatic test_counters();
    logic [TILES-1:0] issuing;
    logic [TILES-1:0] joining;
    issuing = 8'h0F;
    joining = 8'hF0;
    for (int stage = 0; stage < 2; stage++) begin
      logic [7:0] expected_top;
      expected_top = stage == 0 ? 8'h7F : 8'h80;
      count_up_to({expected_top, 12'h100}, issuing, joining);
      for (int tile = 0; tile < TILES; tile++) begin
        longint count;
        count = counted(tile, issuing[tile]);
        if (count >> 12 != longint'(expected_top)) begin
          fail($sformatf("tile %0d counted %0d, outside the range this stage must test", tile, count));
        end
      end
    end
  endtask

  // The fetch_skew test forces the stations' counter inputs by hierarchical
  // name, which the sign-off bench must not do. make fetch-skew builds it
  // with FETCH_SKEW defined.
`ifdef FETCH_SKEW
`include "lsu_top_fetch_skew.svh"
`endif

  // watchdog
  initial begin
    #(2_000_000.0);
    $display("ERROR watchdog: test %s did not finish", test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // sequence
  initial begin
    int model_errors;
    #(0.001);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h1000_0000_01B3);
    void'(random32());
    $display("NOTE test %s seed %0d core period %0.3f ns", test_name, seed, core_period_ns);
    start_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "throughput": test_throughput();
      "backpressure": test_backpressure();
      "power": test_power();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "review": test_review();
      "ring": test_ring();
      "counters": test_counters();
`ifdef FETCH_SKEW
      "fetch_skew": test_fetch_skew();
`endif
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    quiesce();
    model_errors = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      tile_model[tile].final_check(cycle);
      model_errors += tile_model[tile].errors;
    end
    $display("NOTE %0d core cycles, %0d requests, %0d stale responses dropped, %0d bench errors, %0d model errors",
             cycle, total_requests, stale_answered, bench_errors, model_errors);
    $display("FIGURE cycles %0d", cycle);
    if (bench_errors == 0 && model_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
