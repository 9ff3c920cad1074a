// Ring station of one tile, on ring_clk. It holds the tile's four region
// registers and sends them with a cfg_load toggle, and it fetches the tile's
// counters into a snapshot with the stat_req and stat_ack toggles. Once the
// handshake closes we sample the 65 counter bits and copy them only when the
// next cycle's bits agree with the sample. While the tiles are off, a fetch
// closes at once with a zero snapshot.
module lsu_ring_station #(
  parameter logic [3:0] STATION = 4'd1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tiles_off,

  input  logic [31:0] flit_in,
  output logic [31:0] flit_out,

  output logic [35:0] cfg_region,
  output logic        cfg_load,
  input  logic        cfg_req,
  output logic        stat_req,
  input  logic        stat_ack,
  input  logic [31:0] stat_issued,
  input  logic [31:0] stat_merged,
  input  logic        stat_error
);

  logic [31:0]     flit_q;
  logic [3:0][8:0] region_q;
  logic            cfg_load_q;
  logic            boot_q;
  logic            cfg_req_seen_q;
  logic            fetch_open_q;
  logic            requested_q;
  logic            stat_req_q;
  logic [31:0]     issued_q;
  logic [31:0]     merged_q;
  logic            error_q;
  logic [64:0]     sample_q;
  logic            agree_q;
  logic [1:0]      check_q;

  logic            cfg_req_sync;
  logic            stat_ack_sync;
  logic            hit;
  logic            write_hit;
  logic [8:0]      register_index;
  logic [8:0]      region_data;
  logic            region_write;
  logic            fetch_write;
  logic            idle;
  logic            answered;
  logic [64:0]     counts;
  logic            take_sample;
  logic [15:0]     read_data;

  // flit fields
  assign register_index = flit_in[24:16];
  assign region_data = flit_in[8:0];
  assign hit = flit_in[31] && !flit_in[29] && (flit_in[28:25] == STATION);
  assign write_hit = hit && flit_in[30];
  assign region_write = write_hit && (register_index < 9'd4);
  assign fetch_write = write_hit && (register_index == 9'd4);

  // crossings from the tile
  lsu_sync u_cfg_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  lsu_sync u_stat_ack_sync (
    .clk (clk),
    .d   (stat_ack),
    .q   (stat_ack_sync)
  );

  // region registers
  for (genvar region = 0; region < 4; region++) begin : g_region
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        region_q[region] <= '0;
      end else if (region_write && (register_index[1:0] == region)) begin
        region_q[region] <= region_data;
      end
    end
  end

  // cfg_load toggles after a region write, a rise of cfg_req and a ring reset.
  // A region and its toggle change on the same edge. The tile copies the
  // regions only once its synchronizer has passed the toggle, at least two
  // core_clk cycles later, so they are stable by then.
  always_ff @(posedge clk) begin
    boot_q <= !rst_n;
    cfg_req_seen_q <= cfg_req_sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_load_q <= 1'b0;
    end else if (region_write || (cfg_req_sync && !cfg_req_seen_q) || boot_q) begin
      cfg_load_q <= !cfg_load_q;
    end
  end

  // counter fetch
  localparam logic [1:0] CHECK_NONE = 2'd0;
  localparam logic [1:0] CHECK_COMPARE = 2'd1;
  localparam logic [1:0] CHECK_DECIDE = 2'd2;

  assign idle = (stat_req_q == stat_ack_sync);
  assign answered = idle && requested_q;
  assign counts = {stat_error, stat_merged, stat_issued};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_open_q <= 1'b0;
      requested_q <= 1'b0;
      stat_req_q <= 1'b0;
      check_q <= CHECK_NONE;
    end else if (fetch_write) begin
      fetch_open_q <= 1'b1;
      requested_q <= 1'b0;
      check_q <= CHECK_NONE;
    end else if (fetch_open_q) begin
      if (tiles_off) begin
        fetch_open_q <= 1'b0;
        check_q <= CHECK_NONE;
      end else begin
        case (check_q)
          CHECK_NONE: begin
            if (answered) begin
              check_q <= CHECK_COMPARE;
            end else if (idle) begin
              stat_req_q <= !stat_req_q;
              requested_q <= 1'b1;
            end
          end
          CHECK_COMPARE: begin
            check_q <= CHECK_DECIDE;
          end
          default: begin
            if (agree_q) begin
              fetch_open_q <= 1'b0;
              check_q <= CHECK_NONE;
            end else begin
              check_q <= CHECK_COMPARE;
            end
          end
        endcase
      end
    end
  end

  // The counter bits cross from core_clk unsynchronized. A reset of the tile
  // or a closing clamp can change them one by one between the handshake and
  // the copy, so we keep a sample only when the bits one cycle later still
  // match it, and sample again otherwise. The match is registered before it
  // enables the copy.
  assign take_sample = fetch_open_q && !fetch_write && !tiles_off &&
                       (((check_q == CHECK_NONE) && answered) || ((check_q == CHECK_DECIDE) && !agree_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_q <= '0;
      agree_q <= 1'b0;
    end else begin
      if (take_sample) begin
        sample_q <= counts;
      end
      if (check_q == CHECK_COMPARE) begin
        agree_q <= (counts == sample_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_q <= '0;
      merged_q <= '0;
      error_q <= 1'b0;
    end else if (fetch_open_q && !fetch_write) begin
      if (tiles_off) begin
        issued_q <= '0;
        merged_q <= '0;
        error_q <= 1'b0;
      end else if ((check_q == CHECK_DECIDE) && agree_q) begin
        {error_q, merged_q, issued_q} <= sample_q;
      end
    end
  end

  // register read
  always_comb begin
    case (register_index)
      9'd0: read_data = {7'd0, region_q[0]};
      9'd1: read_data = {7'd0, region_q[1]};
      9'd2: read_data = {7'd0, region_q[2]};
      9'd3: read_data = {7'd0, region_q[3]};
      9'd4: read_data = {13'd0, error_q, tiles_off, !fetch_open_q};
      9'd5: read_data = issued_q[15:0];
      9'd6: read_data = issued_q[31:16];
      9'd7: read_data = merged_q[15:0];
      9'd8: read_data = merged_q[31:16];
      default: read_data = '0;
    endcase
  end

  // ring register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_q <= '0;
    end else if (hit && !flit_in[30]) begin
      flit_q <= {flit_in[31:30], 1'b1, flit_in[28:16], read_data};
    end else if (hit) begin
      flit_q <= {flit_in[31:30], 1'b1, flit_in[28:0]};
    end else begin
      flit_q <= flit_in;
    end
  end

  assign flit_out = flit_q;
  assign cfg_region = region_q;
  assign cfg_load = cfg_load_q;
  assign stat_req = stat_req_q;

endmodule
