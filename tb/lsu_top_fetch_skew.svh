// Counter fetch with skewed station inputs, included by lsu_top_tb with FETCH_SKEW

  // Counter fetch with skewed inputs. The 65 counter bits reach a station
  // from core_clk with no synchronizer, and a closing clamp or a tile reset
  // clears them one by one in silicon, while in RTL they all change at once.
  // The bench therefore forces the station's inputs to 0 in two steps, a few
  // ns apart, and the snapshot must still be the counts or zeros.
  logic [TILES-1:0] station_request;
  logic [TILES-1:0] station_answer;
  int               skew_step[TILES];
  logic [31:0]      skew_issued;
  logic [31:0]      skew_merged;
  logic             skew_error;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_skew
    assign station_request[tile] = dut.g_station[tile].u_station.stat_req;
    assign station_answer[tile] = dut.g_station[tile].u_station.stat_ack;

    initial begin
      skew_step[tile] = 0;
    end

    always @(skew_step[tile]) begin
      if (skew_step[tile] != 0) begin
        force dut.g_station[tile].u_station.stat_issued = skew_issued;
        force dut.g_station[tile].u_station.stat_merged = skew_merged;
        force dut.g_station[tile].u_station.stat_error = skew_error;
      end else begin
        release dut.g_station[tile].u_station.stat_issued;
        release dut.g_station[tile].u_station.stat_merged;
        release dut.g_station[tile].u_station.stat_error;
      end
    end
  end

  // Bits cleared in the first step. Every pattern must leave a 1 in each
  // step, or a mixed snapshot could not be told from the counts or zeros.
  function automatic void pick_first_bits(int pattern, logic [31:0] issued, logic [31:0] merged, bit error,
                                          output logic [31:0] issued_first, output logic [31:0] merged_first,
                                          output bit error_first);
    for (int attempt = 0; attempt < 50; attempt++) begin
      case (attempt == 0 ? pattern : 4)
        0: begin
          issued_first = 32'h5555_5555;
          merged_first = 32'h5555_5555;
          error_first = 1'b1;
        end
        1: begin
          issued_first = 32'hAAAA_AAAA;
          merged_first = 32'hAAAA_AAAA;
          error_first = 1'b0;
        end
        2: begin
          issued_first = 32'hFFFF_FFFF;
          merged_first = 32'h0;
          error_first = 1'b0;
        end
        3: begin
          issued_first = 32'h0;
          merged_first = 32'hFFFF_FFFF;
          error_first = 1'b1;
        end
        default: begin
          issued_first = random32();
          merged_first = random32();
          error_first = random32() % 2 == 1;
        end
      endcase
      if (((issued & issued_first) != 0 || (merged & merged_first) != 0 || (error && error_first)) &&
          ((issued & ~issued_first) != 0 || (merged & ~merged_first) != 0 || (error && !error_first))) begin
        return;
      end
    end
    fail($sformatf("no split of issued %08h merged %08h error %0d leaves a 1 in both steps", issued, merged, error));
  endfunction

  // A1 is the first ring edge after the station's stat_ack input follows
  // stat_req, and A3 the edge at which the snapshot may be taken first. The
  // first step falls just before edge A2 to A6 and the second 3 to 8 ns
  // later, so exactly one edge sees the bits mixed. The inputs stay forced
  // until done reads 1, and a normal fetch must then match the model.
  task automatic test_fetch_skew();
    int closed_counts;
    int closed_zero;

    // traffic, and the error flag on the odd tiles
    set_traffic(0, LANES - 1, 100, MODE_MIXED, 60);
    wait_cycles(800);
    quiesce();
    for (int tile = 1; tile < TILES; tile += 2) begin
      bank_entry_t entry;
      entry.tag = {3'(tile), 1'b0, 2'(random_range(0, 3)), 5'(random_range(0, DEFAULT_WINDOW_DEPTH - 1))};
      entry.address = 40'h0;
      entry.data = {random32(), random32()};
      entry.due = 0;
      entry.stale = 1'b0;
      entry.bogus = 1'b1;
      bogus_queue[random_range(0, BANKS - 1)].push_back(entry);
    end
    wait_cycles(40);
    check_all_counters();

    closed_counts = 0;
    closed_zero = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      for (int edge_index = 2; edge_index <= 6; edge_index++) begin
        logic [31:0] counts_issued;
        logic [31:0] counts_merged;
        bit counts_error;
        logic [31:0] issued_first;
        logic [31:0] merged_first;
        bit error_first;
        real lead_ns;
        real gap_ns;
        bit request_before;
        longint id;
        logic [31:0] flit;
        bit lost;
        logic [15:0] status;
        logic [31:0] issued;
        logic [31:0] merged;
        bit match_counts;
        bit match_zero;

        counts_issued = 32'(tile_model[tile].expected_issued());
        counts_merged = 32'(tile_model[tile].expected_merged());
        counts_error = tile_model[tile].expected_error();
        pick_first_bits((tile + edge_index) % 5, counts_issued, counts_merged, counts_error, issued_first,
                        merged_first, error_first);
        lead_ns = 0.2 + (random32() % 181) * 0.01;
        gap_ns = 3.0 + (random32() % 501) * 0.01;

        // open the fetch and find A1
        request_before = station_request[tile];
        id = ring_post(1'b1, tile + 1, 4, 16'h1);
        wait (station_request[tile] != request_before);
        wait (station_answer[tile] == station_request[tile]);
        @(posedge ring_clk);

        // two steps to 0, around the chosen edge
        repeat (edge_index - 2) @(posedge ring_clk);
        #(ring_period_ns - lead_ns);
        skew_issued = counts_issued & ~issued_first;
        skew_merged = counts_merged & ~merged_first;
        skew_error = counts_error && !error_first;
        skew_step[tile] = 1;
        #(gap_ns);
        skew_issued = 32'h0;
        skew_merged = 32'h0;
        skew_error = 1'b0;
        skew_step[tile] = 2;

        ring_collect(id, flit, lost);
        read_snapshot(tile, status, issued, merged);
        skew_step[tile] = 0;

        match_counts = issued === counts_issued && merged === counts_merged && status[2] === counts_error;
        match_zero = issued === 32'h0 && merged === 32'h0 && status[2] === 1'b0;
        if (match_counts) begin
          closed_counts++;
        end else if (match_zero) begin
          closed_zero++;
        end else begin
          fail($sformatf("tile %0d fetch with bits cleared %0.2f ns before edge A%0d and the rest %0.2f ns later gave issued %08h merged %08h error %0d, expected %08h %08h %0d or zeros",
                         tile, lead_ns, edge_index, gap_ns, issued, merged, status[2], counts_issued,
                         counts_merged, counts_error));
        end

        // every bit is 0 before A3, so no counts may survive
        if (edge_index == 2 && !match_zero) begin
          fail($sformatf("tile %0d fetch kept counts that were cleared before edge A3", tile));
        end
        fetch_and_check(tile);
      end
    end
    $display("NOTE fetch_skew: %0d fetches closed with the counts, %0d with zeros", closed_counts, closed_zero);

    // The sweep must straddle the edge at which the snapshot is taken.
    if (closed_counts == 0 || closed_zero == 0) begin
      fail("the skewed fetches did not close both with the counts and with zeros");
    end
  endtask
