// Self-checking top-level testbench of the pyramid patch cache. Every accepted
// request is checked against the reference model when it returns, the AXI
// port is checked against the protocol and the line address formula, and each
// run (+test=NAME) drives one group of directed or random cases.
`timescale 1ns/1ps
module ppc_tb;
  import ppc_model::*;
  import ppc_bench_pkg::*;

  localparam int LANES = 6;

`ifdef PPC_REVISION_B
  localparam bit REVISION_B = 1'b1;
`else
  localparam bit REVISION_B = 1'b0;
`endif

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_COMMAND     = 12'h008;
  localparam logic [11:0] ADDR_AXI_ERR_LO  = 12'h00C;
  localparam logic [11:0] ADDR_AXI_ERR_HI  = 12'h010;
  localparam int FIELD_BASE_LO = 0;
  localparam int FIELD_BASE_HI = 1;
  localparam int FIELD_SIZE    = 2;
  localparam int FIELD_STRIDE  = 3;

  localparam logic [31:0] STATUS_IDLE      = 32'h1;
  localparam logic [31:0] STATUS_RANGE_ERR = 32'h2;
  localparam logic [31:0] STATUS_BUSY_ERR  = 32'h4;
  localparam logic [31:0] STATUS_AXI_ERR   = 32'h8;

  localparam int HIT_LATENCY      = 13;
  localparam int RST_N_CYCLES     = 8;
  localparam int RST_CFG_N_CYCLES = 3;
  // Time-out of the steps of the last directed cases. Each drains in under
  // 1000 cycles, so a lost miss fails the run in seconds, not at the watchdog.
  localparam int QUICK_DRAIN      = 4000;
  localparam real CFG_PERIOD_NS   = 10.0;

  // Run options
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.833;

  // Clocks
  logic clk = 1'b0;
  logic clk_cfg = 1'b0;

  initial begin
    string text;
    real high_ns;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  always #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;

  // Design ports
  logic                 rst_n = 1'b0;
  logic                 rst_cfg_n = 1'b0;

  logic [LANES-1:0]     trk_req_valid = '0;
  logic [LANES-1:0]     trk_req_ready;
  logic [8*LANES-1:0]   trk_req_track = '0;
  logic [2*LANES-1:0]   trk_req_image = '0;
  logic [3*LANES-1:0]   trk_req_level = '0;
  logic [20*LANES-1:0]  trk_req_x = '0;
  logic [20*LANES-1:0]  trk_req_y = '0;
  logic [LANES-1:0]     trk_rsp_valid;
  logic [LANES-1:0]     trk_rsp_ready = '0;
  logic [8*LANES-1:0]   trk_rsp_track;
  logic [16*LANES-1:0]  trk_rsp_sample;
  logic [LANES-1:0]     trk_rsp_outside;

  logic                 axi_arvalid;
  logic                 axi_arready;
  logic [39:0]          axi_araddr;
  logic [7:0]           axi_arlen;
  logic [2:0]           axi_arsize;
  logic [1:0]           axi_arburst;
  logic [3:0]           axi_arcache;
  logic [2:0]           axi_arprot;
  logic                 axi_rvalid;
  logic                 axi_rready;
  logic [255:0]         axi_rdata;
  logic [1:0]           axi_rresp;
  logic                 axi_rlast;

  logic                 cfg_req = 1'b0;
  logic                 cfg_ack;
  logic                 cfg_write = 1'b0;
  logic [11:0]          cfg_addr = '0;
  logic [31:0]          cfg_wdata = '0;
  logic [31:0]          cfg_rdata;

  logic                 scan_en = 1'b0;
  logic [15:0]          scan_in = '0;
  logic [15:0]          scan_out;
  logic                 scan_cfg_in = 1'b0;
  logic                 scan_cfg_out;

  ppc_top dut (
    .clk             (clk),
    .clk_cfg         (clk_cfg),
    .rst_n           (rst_n),
    .rst_cfg_n       (rst_cfg_n),
    .trk_req_valid   (trk_req_valid),
    .trk_req_ready   (trk_req_ready),
    .trk_req_track   (trk_req_track),
    .trk_req_image   (trk_req_image),
    .trk_req_level   (trk_req_level),
    .trk_req_x       (trk_req_x),
    .trk_req_y       (trk_req_y),
    .trk_rsp_valid   (trk_rsp_valid),
    .trk_rsp_ready   (trk_rsp_ready),
    .trk_rsp_track   (trk_rsp_track),
    .trk_rsp_sample  (trk_rsp_sample),
    .trk_rsp_outside (trk_rsp_outside),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arcache     (axi_arcache),
    .axi_arprot      (axi_arprot),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .cfg_req         (cfg_req),
    .cfg_ack         (cfg_ack),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_cfg_in     (scan_cfg_in),
    .scan_cfg_out    (scan_cfg_out)
  );

  // External memory, reset with rst_n
  int          memory_latency_min = 8;
  int          memory_latency_max = 30;
  int          memory_arready_percent = 100;
  int          memory_rvalid_percent = 100;
  logic [39:0] memory_error_address = '1;
  logic [1:0]  memory_error_beats = 2'b00;

  ppc_axi_memory memory (
    .clk             (clk),
    .rst_n           (rst_n),
    .arvalid         (axi_arvalid),
    .arready         (axi_arready),
    .araddr          (axi_araddr),
    .rvalid          (axi_rvalid),
    .rready          (axi_rready),
    .rdata           (axi_rdata),
    .rresp           (axi_rresp),
    .rlast           (axi_rlast),
    .latency_min     (memory_latency_min),
    .latency_max     (memory_latency_max),
    .arready_percent (memory_arready_percent),
    .rvalid_percent  (memory_rvalid_percent),
    .error_address   (memory_error_address),
    .error_beats     (memory_error_beats),
    .seed            (seed)
  );

  // ------------------------------------------------------------------
  // Bench state

  int           errors = 0;
  longint       cycle = 0;
  longint       serial = 0;

  level_entry_t level_table[32];
  request_fifo  request_queue[LANES];
  request_t     presented[LANES];
  expected_fifo expected[LANES];
  longint       returned[LANES];
  longint       returned_total = 0;
  longint       accepted_total = 0;

  // Return side control
  int           rsp_ready_percent[LANES];
  longint       rsp_hold_until[LANES];
  bit           rsp_ready_before[LANES];

  // trk_rsp_ready alternating every cycle, odd lanes opposite to even ones.
  // It takes precedence over the random draws and draws nothing itself.
  bit           rsp_ready_toggle = 1'b0;

  // Latency of the requests taken while latency_probe is set
  bit           latency_probe = 0;
  int           probe_latency_worst = 0;
  int           probe_latency_best = 1 << 30;
  int           latency_worst = 0;

  // Edge at which each lane's current return was first offered. A probe's
  // offered latency ends there, and equals its latency when ready is high.
  longint       offered_at[LANES];
  int           probe_offer_worst = 0;
  int           probe_offer_best = 1 << 30;
  int           probe_taken_at_offer[LANES];
  int           probe_held[LANES];

  // Throughput window, counted edge by edge in the clk process
  int           window_left = 0;
  int           window_edges = 0;
  int           window_ready[LANES];
  int           window_taken[LANES];
  int           window_idle[LANES];
  int           window_idle_after_low[LANES];

  // Lanes in lockstep take the same traffic and one trk_rsp_ready pattern,
  // so their handshakes must agree cycle for cycle
  bit           lockstep = 1'b0;
  bit           shared_rsp_ready = 1'b0;
  int           shared_rsp_percent = 100;
  bit           shared_ready_draw;

  // Reset control of the clk domain
  int           rst_pulse_request = 0;
  int           rst_low_left = 0;
  bit           bench_reset = 1'b0;
  bit           checks_on = 1'b0;
  int           reset_low_edges = 0;
  int           reset_high_edges = 0;
  realtime      rst_n_fall_time = -1.0;

  // AXI bookkeeping
  bit           allowed_line[logic [39:0]];
  int           line_reads[logic [39:0]];
  int           axi_reads_total = 0;
  int           outstanding_reads = 0;
  int           outstanding_worst = 0;
  int           outstanding_peak = 0;
  bit           ar_was_stalled = 1'b0;
  logic [39:0]  ar_stalled_address;

  // Return stability
  bit           rsp_was_stalled[LANES];
  logic [7:0]   stalled_track[LANES];
  logic [15:0]  stalled_sample[LANES];
  logic         stalled_outside[LANES];

  // ------------------------------------------------------------------
  // Helpers

  string        failure_context = "";

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%0.3f ns, cycle %0d] %s%s", $realtime, cycle,
             failure_context.len() != 0 ? {failure_context, ": "} : "", message);
  endfunction

  function automatic int entry_index(int image, int level);
    return image * 8 + level;
  endfunction

  function automatic logic [39:0] tile_line(int entry, int tile_x, int tile_y);
    return line_address(level_table[entry], tile_x, tile_y);
  endfunction

  function automatic bit lanes_quiet();
    for (int lane = 0; lane < LANES; lane++)
      if (request_queue[lane].items.size() != 0 || trk_req_valid[lane] || expected[lane].items.size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic int pending_total();
    int total = 0;
    for (int lane = 0; lane < LANES; lane++) total += expected[lane].items.size();
    return total;
  endfunction

  task automatic send(int lane, request_t request);
    request_queue[lane].push(request);
  endtask

  task automatic warm_region(int lane, int entry, int origin_tile_x, int origin_tile_y,
                             int first_track);
    for (int k = 0; k < 16; k++)
      send(lane, stimulus::tile(first_track + k, entry, origin_tile_x + k % 4,
                                origin_tile_y + k / 4));
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic void report_stuck(string what, int limit);
    fail($sformatf("%s: %0d requests still pending after %0d cycles", what, pending_total(), limit));
    for (int lane = 0; lane < LANES; lane++) begin
      if (expected[lane].items.size() != 0)
        $display("  lane %0d: oldest pending track %0d taken at cycle %0d", lane,
                 expected[lane].items[0].track, expected[lane].items[0].taken);
      expected[lane].clear();
      request_queue[lane].clear();
    end
  endfunction

  task automatic wait_quiet(string what, int limit = 20000);
    int waited = 0;
    while ((!lanes_quiet() || outstanding_reads != 0) && waited <= limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited > limit) report_stuck(what, limit);
    wait_clk(2);
  endtask

  task automatic set_rsp_ready(int percent);
    for (int lane = 0; lane < LANES; lane++) rsp_ready_percent[lane] = percent;
  endtask

  task automatic set_memory(int latency_min, int latency_max, int arready_percent,
                            int rvalid_percent);
    memory_latency_min = latency_min;
    memory_latency_max = latency_max;
    memory_arready_percent = arready_percent;
    memory_rvalid_percent = rvalid_percent;
  endtask

  task automatic clear_read_counts();
    line_reads.delete();
  endtask

  function automatic int reads_of(logic [39:0] address);
    return line_reads.exists(address) ? line_reads[address] : 0;
  endfunction

  task automatic expect_reads(string what, logic [39:0] address, int count);
    if (reads_of(address) != count)
      fail($sformatf("%s: line 0x%010h read %0d times, expected %0d", what, address,
                     reads_of(address), count));
  endtask

  task automatic subtest(string name);
    $display("SUBTEST %s (cycle %0d)", name, cycle);
  endtask

  // ------------------------------------------------------------------
  // Scoreboard

  function automatic void take_request(int lane, request_t request);
    expected_t item;
    result_t result;
    level_entry_t entry;
    logic [39:0] lines[4];
    int count;

    entry = level_table[{request.image, request.level}];
    result = sample(entry, request.x, request.y, REVISION_B);
    count = corner_lines(entry, request.x, request.y, REVISION_B, lines);
    for (int k = 0; k < count; k++) allowed_line[lines[k]] = 1'b1;

    item.track = request.track;
    item.sample = result.sample;
    item.outside = result.outside;
    item.taken = cycle;
    item.serial = serial++;
    item.latency = request.latency;
    expected[lane].push(item);
    accepted_total++;
  endfunction

  function automatic void check_return(int lane);
    logic [7:0] track;
    logic [15:0] value;
    logic outside;
    int index;
    int latency;

    track = trk_rsp_track[8*lane +: 8];
    value = trk_rsp_sample[16*lane +: 16];
    outside = trk_rsp_outside[lane];

    index = -1;
    for (int k = 0; k < expected[lane].items.size(); k++)
      if (index < 0 && expected[lane].items[k].track == track) index = k;
    if (index < 0) begin
      fail($sformatf("lane %0d returned track %0d (sample 0x%04h) with no request pending",
                     lane, track, value));
      return;
    end

    if (value !== expected[lane].items[index].sample || outside !== expected[lane].items[index].outside) begin
      string note = "";
      for (int k = index + 1; k < expected[lane].items.size(); k++)
        if (k > index && expected[lane].items[k].track == track &&
            expected[lane].items[k].sample == value && expected[lane].items[k].outside == outside)
          note = " (matches a younger request of the track: order broken)";
      fail($sformatf("lane %0d track %0d taken at cycle %0d: sample 0x%04h outside %0b, expected 0x%04h outside %0b%s",
                     lane, track, expected[lane].items[index].taken, value, outside,
                     expected[lane].items[index].sample, expected[lane].items[index].outside, note));
    end

    latency = int'(cycle - expected[lane].items[index].taken);
    if (latency > latency_worst) latency_worst = latency;
    if (expected[lane].items[index].latency != 0 && latency != expected[lane].items[index].latency)
      fail($sformatf("lane %0d track %0d taken at cycle %0d returned after %0d cycles, expected %0d", lane,
                     track, expected[lane].items[index].taken, latency, expected[lane].items[index].latency));
    if (latency_probe) begin
      int offered;
      offered = int'(offered_at[lane] - expected[lane].items[index].taken);
      if (latency > probe_latency_worst) probe_latency_worst = latency;
      if (latency < probe_latency_best) probe_latency_best = latency;
      if (offered > probe_offer_worst) probe_offer_worst = offered;
      if (offered < probe_offer_best) probe_offer_best = offered;
      if (offered_at[lane] == cycle) probe_taken_at_offer[lane]++;
      else probe_held[lane]++;
    end
    expected[lane].remove(index);
    returned[lane]++;
    returned_total++;
  endfunction

  function automatic void check_lockstep();
    for (int lane = 1; lane < LANES; lane++)
      if (trk_req_valid[lane] !== trk_req_valid[0] || trk_req_ready[lane] !== trk_req_ready[0] ||
          trk_rsp_valid[lane] !== trk_rsp_valid[0] ||
          (trk_rsp_valid[0] === 1'b1 && trk_rsp_track[8*lane +: 8] !== trk_rsp_track[7:0])) begin
        fail($sformatf("lane %0d left lockstep with lane 0: req valid %b ready %b, rsp valid %b, tracks %0d and %0d",
                       lane, trk_req_valid, trk_req_ready, trk_rsp_valid,
                       trk_rsp_track[8*lane +: 8], trk_rsp_track[7:0]));
        lockstep = 1'b0;
        return;
      end
  endfunction

  // ------------------------------------------------------------------
  // Tracker lanes, rst_n and the AXI monitor, all on clk

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      request_queue[lane] = new;
      expected[lane] = new;
      rsp_ready_percent[lane] = 100;
      rsp_hold_until[lane] = 0;
      returned[lane] = 0;
      rsp_was_stalled[lane] = 1'b0;
      rsp_ready_before[lane] = 1'b0;
      offered_at[lane] = 0;
    end
  end

  always @(posedge clk) begin
    cycle++;

    // Reset state as sampled at this edge
    if (rst_n === 1'b0) begin
      reset_low_edges++;
      reset_high_edges = 0;
    end else begin
      reset_low_edges = 0;
      reset_high_edges++;
    end

    // Outputs after the synchronized reset has acted
    if (reset_low_edges >= 6) begin
      checks_on = 1'b1;
      if (trk_req_ready !== '0) fail($sformatf("trk_req_ready 0x%0h in reset", trk_req_ready));
      if (trk_rsp_valid !== '0) fail($sformatf("trk_rsp_valid 0x%0h in reset", trk_rsp_valid));
      if (axi_arvalid !== 1'b0) fail("axi_arvalid high in reset");
      if (axi_rready !== 1'b0) fail("axi_rready high in reset");
    end
    if (checks_on && reset_high_edges > 5) begin
      if (axi_rready !== 1'b1) fail("axi_rready low out of reset");
      if ($isunknown(trk_req_ready) || $isunknown(trk_rsp_valid) || $isunknown(axi_arvalid))
        fail("unknown value on a handshake output");
    end

    // rst_n pulses
    if (rst_pulse_request > 0) begin
      rst_n <= 1'b0;
      rst_n_fall_time = $realtime;
      rst_low_left = rst_pulse_request;
      rst_pulse_request = 0;
      bench_reset = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        expected[lane].clear();
        rsp_was_stalled[lane] = 1'b0;
      end
      for (int table_entry = 0; table_entry < 32; table_entry++) level_table[table_entry] = '0;
      outstanding_reads = 0;
      ar_was_stalled = 1'b0;
      trk_req_valid <= '0;
      trk_rsp_ready <= '0;
    end else if (bench_reset) begin
      rst_low_left--;
      if (rst_low_left == 0) begin
        rst_n <= 1'b1;
        bench_reset = 1'b0;
      end
    end

    if (!bench_reset) begin
      // Returns
      for (int lane = 0; lane < LANES; lane++) begin
        if (checks_on && rsp_was_stalled[lane]) begin
          if (trk_rsp_valid[lane] !== 1'b1)
            fail($sformatf("lane %0d: trk_rsp_valid fell while trk_rsp_ready was low", lane));
          else if (trk_rsp_track[8*lane +: 8] !== stalled_track[lane] ||
                   trk_rsp_sample[16*lane +: 16] !== stalled_sample[lane] ||
                   trk_rsp_outside[lane] !== stalled_outside[lane])
            fail($sformatf("lane %0d: return fields changed while trk_rsp_ready was low", lane));
        end
        if (trk_rsp_valid[lane] === 1'b1 && !rsp_was_stalled[lane]) offered_at[lane] = cycle;
        rsp_was_stalled[lane] = checks_on && trk_rsp_valid[lane] === 1'b1 && !trk_rsp_ready[lane];
        stalled_track[lane] = trk_rsp_track[8*lane +: 8];
        stalled_sample[lane] = trk_rsp_sample[16*lane +: 16];
        stalled_outside[lane] = trk_rsp_outside[lane];
        if (checks_on && trk_rsp_valid[lane] === 1'b1 && trk_rsp_ready[lane]) check_return(lane);

        // Throughput window
        if (window_left > 0) begin
          if (rsp_ready_toggle && trk_rsp_ready[lane] == rsp_ready_before[lane])
            fail($sformatf("lane %0d: trk_rsp_ready stayed %0b for two cycles while toggling", lane,
                           trk_rsp_ready[lane]));
          if (trk_rsp_ready[lane]) begin
            window_ready[lane]++;
            if (trk_rsp_valid[lane] === 1'b1) begin
              window_taken[lane]++;
            end else begin
              window_idle[lane]++;
              if (!rsp_ready_before[lane]) window_idle_after_low[lane]++;
            end
          end
        end
        rsp_ready_before[lane] = trk_rsp_ready[lane];
      end
      if (window_left > 0) begin
        window_edges++;
        window_left--;
      end

      if (lockstep && checks_on) check_lockstep();

      // Requests
      shared_ready_draw = 1'b0;
      if (shared_rsp_ready) begin
        shared_ready_draw = stimulus::chance(shared_rsp_percent);
        if (cycle < rsp_hold_until[0]) shared_ready_draw = 1'b0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (trk_req_valid[lane] && trk_req_ready[lane] === 1'b1) begin
          take_request(lane, presented[lane]);
          trk_req_valid[lane] <= 1'b0;
        end
        if (!trk_req_valid[lane] || trk_req_ready[lane] === 1'b1) begin
          if (request_queue[lane].hold_gap()) begin
            trk_req_valid[lane] <= 1'b0;
          end else if (request_queue[lane].items.size() != 0) begin
            presented[lane] = request_queue[lane].pop();
            trk_req_valid[lane] <= 1'b1;
            trk_req_track[8*lane +: 8] <= presented[lane].track;
            trk_req_image[2*lane +: 2] <= presented[lane].image;
            trk_req_level[3*lane +: 3] <= presented[lane].level;
            trk_req_x[20*lane +: 20] <= presented[lane].x;
            trk_req_y[20*lane +: 20] <= presented[lane].y;
          end else begin
            trk_req_valid[lane] <= 1'b0;
          end
        end
        if (rsp_ready_toggle) trk_rsp_ready[lane] <= cycle[0] ^ lane[0];
        else if (shared_rsp_ready) trk_rsp_ready[lane] <= shared_ready_draw;
        else trk_rsp_ready[lane] <= (cycle >= rsp_hold_until[lane]) && stimulus::chance(rsp_ready_percent[lane]);
      end
    end

    // AXI read address and data
    if (rst_n !== 1'b1) begin
      outstanding_reads = 0;
      ar_was_stalled = 1'b0;
    end else if (checks_on) begin
      if (ar_was_stalled && (axi_arvalid !== 1'b1 || axi_araddr !== ar_stalled_address))
        fail("axi_arvalid fell or axi_araddr changed before axi_arready");
      if (axi_arvalid === 1'b1) begin
        if (axi_arlen !== 8'd1 || axi_arsize !== 3'd5 || axi_arburst !== 2'd1 ||
            axi_arcache !== 4'b0011 || axi_arprot !== 3'b000)
          fail($sformatf("AR constants: len %0d size %0d burst %0d cache %b prot %b", axi_arlen,
                         axi_arsize, axi_arburst, axi_arcache, axi_arprot));
        if (axi_araddr[5:0] !== 6'd0)
          fail($sformatf("AR address 0x%010h not 64-byte aligned", axi_araddr));
      end
      ar_was_stalled = axi_arvalid === 1'b1 && axi_arready !== 1'b1;
      ar_stalled_address = axi_araddr;
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
        if (!allowed_line.exists(axi_araddr))
          fail($sformatf("AR address 0x%010h is no corner line of any request", axi_araddr));
        line_reads[axi_araddr] = reads_of(axi_araddr) + 1;
        axi_reads_total++;
        outstanding_reads++;
        if (outstanding_reads > outstanding_worst) outstanding_worst = outstanding_reads;
        if (outstanding_reads > outstanding_peak) outstanding_peak = outstanding_reads;
        if (outstanding_reads > 32)
          fail($sformatf("%0d AXI reads outstanding", outstanding_reads));
      end
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1 && axi_rlast === 1'b1) outstanding_reads--;
    end
  end

  // ------------------------------------------------------------------
  // Register port host and monitor, on clk_cfg

  longint  cfg_cycle = 0;
  bit      cfg_ack_before = 1'b0;
  bit      cfg_req_before = 1'b0;
  int      cfg_reset_age = 100;
  bit      cfg_request_raised = 1'b0;
  bit      cfg_checks_on = 1'b0;

  always @(posedge clk_cfg) begin
    cfg_cycle++;
    if (rst_cfg_n === 1'b0 && cfg_reset_age > 3) cfg_reset_age = 0;
    cfg_reset_age++;
    if (cfg_checks_on) begin
      if ((cfg_reset_age == 4 || cfg_reset_age == 5) && cfg_ack !== 1'b0)
        fail("cfg_ack still high after rst_cfg_n");

      // The host drops cfg_req as soon as it sees rst_cfg_n low, while the
      // block's synchronizer lets an acknowledge through for two more edges.
      if (cfg_ack === 1'b1 && !cfg_ack_before) begin
        if (!cfg_req_before && cfg_reset_age > 4) fail("cfg_ack rose with no cfg_req");
        if (rst_n === 1'b0 &&
            cfg_edge_index($realtime - CFG_PERIOD_NS) - cfg_edge_index(rst_n_fall_time) > 3)
          fail("cfg_ack rose while rst_n was low, after the exception window");
      end
    end
    cfg_ack_before = cfg_ack === 1'b1;
    cfg_req_before = cfg_req;
  end

  // Four-phase transfers run in one process, so the simulator builds the
  // handshake once rather than at every call.
  bit          transfer_start = 1'b0;
  bit          transfer_done = 1'b0;
  bit          transfer_write;
  bit          transfer_now_at_edge;
  logic [11:0] transfer_address;
  logic [31:0] transfer_wdata;
  logic [31:0] transfer_rdata;
  bit          transfer_acknowledged;
  realtime     transfer_ack_time;
  realtime     transfer_end_time = -1.0;

  // A transfer starts at the next clk_cfg edge unless now_at_edge is set, and
  // it is abandoned when rst_cfg_n falls.
  initial forever begin
    int waited;
    wait (transfer_start);
    transfer_start = 1'b0;
    transfer_acknowledged = 0;
    transfer_rdata = 'x;
    transfer_ack_time = -1.0;
    // Back to back, the next request rises at the edge that saw cfg_ack low
    if (!transfer_now_at_edge && $realtime != transfer_end_time) @(posedge clk_cfg);
    cfg_req <= 1'b1;
    cfg_write <= transfer_write;
    cfg_addr <= transfer_address;
    cfg_wdata <= transfer_wdata;
    cfg_request_raised = 1'b1;

    waited = 0;
    while (!transfer_acknowledged && waited >= 0) begin
      @(posedge clk_cfg);
      if (rst_cfg_n !== 1'b1) begin
        waited = -1;
      end else if (cfg_ack === 1'b1) begin
        transfer_acknowledged = 1;
        transfer_rdata = cfg_rdata;
        transfer_ack_time = $realtime;
      end else if (++waited > 400) begin
        fail($sformatf("no cfg_ack for address 0x%03h", transfer_address));
        waited = -1;
      end
    end
    cfg_req <= 1'b0;
    cfg_request_raised = 1'b0;

    // Phase 4
    if (transfer_acknowledged) begin
      waited = 0;
      do begin
        @(posedge clk_cfg);
        if (rst_cfg_n !== 1'b1) waited = -1;
        else if (++waited > 400) begin
          fail($sformatf("cfg_ack stays high after address 0x%03h", transfer_address));
          waited = -1;
        end
      end while (cfg_ack !== 1'b0 && waited >= 0);
    end
    transfer_end_time = $realtime;
    transfer_done = 1'b1;
  end

  task automatic cfg_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] wdata, output logic [31:0] rdata,
                              output bit acknowledged, output realtime ack_time,
                              input bit now_at_edge = 0);
    transfer_write = write;
    transfer_address = address;
    transfer_wdata = wdata;
    transfer_now_at_edge = now_at_edge;
    transfer_done = 1'b0;
    transfer_start = 1'b1;
    wait (transfer_done);
    rdata = transfer_rdata;
    acknowledged = transfer_acknowledged;
    ack_time = transfer_ack_time;
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    bit acknowledged;
    realtime ack_time;
    cfg_transfer(1'b0, address, '0, data, acknowledged, ack_time);
  endtask

  // Writes assume the block is idle; the shadow table follows the range rules
  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acknowledged;
    realtime ack_time;
    cfg_transfer(1'b1, address, data, unused, acknowledged, ack_time);
    shadow_write(address, data);
  endtask

  function automatic logic [11:0] level_address(int entry, int field);
    return 12'h100 + 12'(16 * entry + 4 * field);
  endfunction

  function automatic bit size_in_range(logic [31:0] data);
    return data[12:0] >= 1 && data[12:0] <= 4080 && data[28:16] >= 1 && data[28:16] <= 4092;
  endfunction

  function automatic bit stride_in_range(logic [31:0] data);
    return data[8:0] >= 1 && data[8:0] <= 256;
  endfunction

  function automatic void shadow_write(logic [11:0] address, logic [31:0] data);
    int entry, field;
    if (address < 12'h100 || address >= 12'h300) return;
    entry = (address - 12'h100) >> 4;
    field = address[3:2];
    case (field)
      FIELD_BASE_LO: level_table[entry].base[31:6] = data[31:6];
      FIELD_BASE_HI: level_table[entry].base[39:32] = data[7:0];
      FIELD_SIZE:
        if (size_in_range(data)) begin
          level_table[entry].width = data[12:0];
          level_table[entry].height = data[28:16];
        end
      default:
        if (stride_in_range(data)) level_table[entry].stride = data[8:0];
    endcase
  endfunction

  function automatic logic [31:0] shadow_value(int entry, int field);
    case (field)
      FIELD_BASE_LO: return {level_table[entry].base[31:6], 6'b0};
      FIELD_BASE_HI: return {24'b0, level_table[entry].base[39:32]};
      FIELD_SIZE:    return {3'b0, level_table[entry].height, 3'b0, level_table[entry].width};
      default:       return {23'b0, level_table[entry].stride};
    endcase
  endfunction

  task automatic expect_register(string what, logic [11:0] address, logic [31:0] value,
                                 logic [31:0] mask = '1);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what,
                     address, data, value, mask));
  endtask

  task automatic program_level(int entry, logic [39:0] base, int width, int height, int stride);
    register_write(level_address(entry, FIELD_BASE_LO), base[31:0]);
    register_write(level_address(entry, FIELD_BASE_HI), {24'b0, base[39:32]});
    register_write(level_address(entry, FIELD_SIZE), {3'b0, 13'(height), 3'b0, 13'(width)});
    register_write(level_address(entry, FIELD_STRIDE), 32'(stride));
  endtask

  // ------------------------------------------------------------------
  // Resets

  task automatic pulse_rst_n(int cycles = RST_N_CYCLES);
    rst_pulse_request = cycles;
    wait (bench_reset == 1'b1);
    for (int lane = 0; lane < LANES; lane++) request_queue[lane].clear();
  endtask

  task automatic wait_rst_n_released();
    while (bench_reset || rst_pulse_request > 0) @(posedge clk);
  endtask

  // Drives rst_cfg_n from a clk_cfg edge and returns at the releasing edge
  task automatic pulse_rst_cfg_n(int cycles = RST_CFG_N_CYCLES);
    @(posedge clk_cfg);
    rst_cfg_n <= 1'b0;
    repeat (cycles) @(posedge clk_cfg);
    rst_cfg_n <= 1'b1;
  endtask

  task automatic initial_reset();
    // Both resets start low at their minimum lengths. rst_n is driven by the
    // clk process, so its pulse is requested before the first clk edge.
    rst_pulse_request = RST_N_CYCLES;
    rst_cfg_n = 1'b0;
    repeat (RST_CFG_N_CYCLES) @(posedge clk_cfg);
    rst_cfg_n <= 1'b1;
    wait_rst_n_released();
    wait_clk(8);
    repeat (3) @(posedge clk_cfg);
    cfg_checks_on = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Common stimulus

  task automatic measure_hit_latency(int entry, int probes);
    latency_probe = 1;
    probe_latency_worst = 0;
    probe_latency_best = 1 << 30;
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < probes; k++)
        send(lane, stimulus::region_hit(200 + k, entry, 4 * lane, 0, 24));
    wait_quiet("latency probes");
    latency_probe = 0;
  endtask

  // Lone hits, one a lane, each with the lanes otherwise empty. Every other
  // round starts a cycle later, so each lane meets both phases of a toggling
  // trk_rsp_ready.
  task automatic probe_lone_hits(string what, int rounds);
    latency_probe = 1;
    probe_latency_worst = 0;
    probe_latency_best = 1 << 30;
    probe_offer_worst = 0;
    probe_offer_best = 1 << 30;
    for (int lane = 0; lane < LANES; lane++) begin
      probe_taken_at_offer[lane] = 0;
      probe_held[lane] = 0;
    end
    for (int round = 0; round < rounds; round++) begin
      for (int lane = 0; lane < LANES; lane++)
        send(lane, stimulus::region_hit(210 + round, lane < 3 ? entry_index(0, 0) : entry_index(2, 3),
                                        4 * lane, 0));
      wait_quiet(what);
      wait_clk(round % 2);
    end
    latency_probe = 0;
  endtask

  task automatic count_window(int edges);
    window_edges = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      window_ready[lane] = 0;
      window_taken[lane] = 0;
      window_idle[lane] = 0;
      window_idle_after_low[lane] = 0;
    end
    window_left = edges;
    while (window_left != 0) @(posedge clk);
  endtask

  // Hits on six lanes under the current trk_rsp_ready pattern. Once the
  // return FIFOs have filled, every edge with a lane's ready high must take
  // a return there. Each lane gets the requests that its ready can drain
  // before the window closes, plus a margin that keeps it from running dry.
  task automatic six_lane_ready_throughput(string what, output real quads_per_ready_cycle);
    localparam int FILL = 200;
    localparam int WINDOW = 1000;
    string counts = "";

    for (int lane = 0; lane < LANES; lane++) begin
      int requests;
      requests = (FILL + WINDOW) * (rsp_ready_toggle ? 50 : rsp_ready_percent[lane]) / 100 + 200;
      for (int k = 0; k < requests; k++)
        send(lane, stimulus::region_hit(stimulus::random_range(0, 255), lane < 3 ? entry_index(0, 0) :
                                        entry_index(2, 3), 4 * lane, 0));
    end
    wait_clk(FILL);
    count_window(WINDOW);

    quads_per_ready_cycle = 0.0;
    for (int lane = 0; lane < LANES; lane++) begin
      counts = {counts, $sformatf(" %0d/%0d", window_taken[lane], window_ready[lane])};
      if (request_queue[lane].items.size() == 0)
        fail($sformatf("%s: lane %0d ran out of requests inside the window", what, lane));
      if (window_ready[lane] == 0) begin
        fail($sformatf("%s: lane %0d had trk_rsp_ready low for the whole window", what, lane));
        continue;
      end
      quads_per_ready_cycle += real'(window_taken[lane]) / real'(window_ready[lane]);
      if (window_idle[lane] != 0)
        fail($sformatf("%s: lane %0d took no return at %0d of its %0d ready-high edges (%0d right after a low one)",
                       what, lane, window_idle[lane], window_ready[lane], window_idle_after_low[lane]));
      if (rsp_ready_toggle && (2 * window_ready[lane] < window_edges - 1 || 2 * window_ready[lane] > window_edges + 1))
        fail($sformatf("%s: lane %0d had ready high at %0d of %0d edges while toggling", what, lane,
                       window_ready[lane], window_edges));
    end
    $display("BENCH %s: returns/ready-high edges per lane over %0d edges:%s", what, window_edges, counts);
    if (window_edges < WINDOW)
      fail($sformatf("%s: window closed after %0d edges", what, window_edges));
    if (quads_per_ready_cycle < 5.99)
      fail($sformatf("%s: six-lane hit throughput %0.3f per ready-high cycle, expected 6.000", what,
                     quads_per_ready_cycle));
    wait_quiet(what);
  endtask

  // Offered latency of the last probes against the expected one. A toggling
  // ready must have met every lane's returns in both phases.
  function automatic void check_ready_latency(string what);
    int probes = 0, held = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      probes += probe_taken_at_offer[lane] + probe_held[lane];
      held += probe_held[lane];
    end
    if (probe_offer_worst > 16 || probe_offer_best != HIT_LATENCY || probe_offer_worst != HIT_LATENCY)
      fail($sformatf("%s: hit latency %0d to %0d cycles to the offered return, expected %0d", what,
                     probe_offer_best, probe_offer_worst, HIT_LATENCY));
    for (int lane = 0; lane < LANES; lane++)
      if (rsp_ready_toggle && (probe_taken_at_offer[lane] == 0 || probe_held[lane] == 0))
        fail($sformatf("%s: lane %0d probes met only one ready phase (%0d taken when offered, %0d held)",
                       what, lane, probe_taken_at_offer[lane], probe_held[lane]));
    $display("BENCH %s: offered after %0d to %0d edges, taken after %0d to %0d, %0d of %0d probes held by ready",
             what, probe_offer_best, probe_offer_worst, probe_latency_best, probe_latency_worst, held, probes);
  endfunction

  // ------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    real quads_per_cycle, slice_quads_per_cycle, quads_per_ready_cycle;
    longint start_count, start_cycle;
    int window;

    program_level(entry_index(0, 0), 40'h12_3456_0000, 1024, 256, 65);
    program_level(entry_index(2, 3), 40'h0F_0000_4000, 640, 128, 41);
    set_memory(40, 90, 90, 95);
    set_rsp_ready(100);

    subtest("warm_up");
    for (int lane = 0; lane < LANES; lane++)
      warm_region(lane, lane < 3 ? entry_index(0, 0) : entry_index(2, 3), 4 * lane, 0, 16 * lane);
    wait_quiet("warm-up");

    subtest("hit_latency");
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 4; k++)
        send(lane, stimulus::region_hit(200 + k, lane < 3 ? entry_index(0, 0) : entry_index(2, 3), 4 * lane,
                              0, 24));
    latency_probe = 1;
    wait_quiet("latency probes");
    latency_probe = 0;
    $display("FIGURE hit_latency_cycles %0d", probe_latency_worst);
    if (probe_latency_worst > 16 || probe_latency_best != HIT_LATENCY || probe_latency_worst != HIT_LATENCY)
      fail($sformatf("hit latency %0d to %0d cycles, expected %0d", probe_latency_best,
                     probe_latency_worst, HIT_LATENCY));

    subtest("six_lanes");
    window = 1000;
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < window + 400; k++)
        send(lane, stimulus::region_hit(stimulus::random_range(0, 255), lane < 3 ? entry_index(0, 0) :
                              entry_index(2, 3), 4 * lane, 0));
    wait_clk(150);
    start_count = returned_total;
    start_cycle = cycle;
    wait_clk(window);
    quads_per_cycle = real'(returned_total - start_count) / real'(cycle - start_cycle);
    $display("FIGURE quads_per_cycle %0.3f", quads_per_cycle);
    if (quads_per_cycle < 5.9) fail($sformatf("six-lane hit throughput %0.3f", quads_per_cycle));
    wait_quiet("six lanes");

    subtest("one_lane");
    for (int k = 0; k < window + 300; k++)
      send(0, stimulus::region_hit(stimulus::random_range(0, 255), entry_index(0, 0), 0, 0));
    wait_clk(150);
    start_count = returned[0];
    start_cycle = cycle;
    wait_clk(window);
    slice_quads_per_cycle = real'(returned[0] - start_count) / real'(cycle - start_cycle);
    $display("FIGURE slice_quads_per_cycle %0.3f", slice_quads_per_cycle);
    if (slice_quads_per_cycle < 0.99)
      fail($sformatf("lane 0 hit throughput %0.3f", slice_quads_per_cycle));
    wait_quiet("one lane");

    // Toggling trk_rsp_ready
    rsp_ready_toggle = 1'b1;
    subtest("ready_toggle_latency");
    probe_lone_hits("toggle probes", 8);
    check_ready_latency("ready_toggle_latency");
    $display("FIGURE hit_latency_cycles_ready_toggle %0d", probe_offer_worst);

    subtest("ready_toggle_six_lanes");
    six_lane_ready_throughput("ready_toggle_six_lanes", quads_per_ready_cycle);
    $display("FIGURE quads_per_ready_cycle_toggle %0.3f", quads_per_ready_cycle);
    rsp_ready_toggle = 1'b0;

    // Random trk_rsp_ready, one probability a lane
    for (int lane = 0; lane < LANES; lane++) rsp_ready_percent[lane] = stimulus::random_range(30, 90);
    subtest("ready_random_latency");
    $display("BENCH trk_rsp_ready percent per lane %0d %0d %0d %0d %0d %0d", rsp_ready_percent[0],
             rsp_ready_percent[1], rsp_ready_percent[2], rsp_ready_percent[3], rsp_ready_percent[4],
             rsp_ready_percent[5]);
    probe_lone_hits("random probes", 8);
    check_ready_latency("ready_random_latency");
    $display("FIGURE hit_latency_cycles_ready_random %0d", probe_offer_worst);

    subtest("ready_random_six_lanes");
    six_lane_ready_throughput("ready_random_six_lanes", quads_per_ready_cycle);
    $display("FIGURE quads_per_ready_cycle_random %0.3f", quads_per_ready_cycle);
    set_rsp_ready(100);
  endtask

  // Random traffic with misses, shared lines, backpressure and AXI stalls
  task automatic run_random();
    int entries[3];
    int hot_x[3][8], hot_y[3][8];

    entries[0] = entry_index(0, 0);
    entries[1] = entry_index(1, 2);
    entries[2] = entry_index(3, 7);
    for (int k = 0; k < 3; k++) begin
      int width, height;
      width = stimulus::random_range(60, 400);
      height = stimulus::random_range(12, 80);
      program_level(entries[k], {stimulus::random_range(0, 255), 32'(stimulus::next_random()) & 32'hFFFF_FFC0}
                    , width, height, (width >> 4) + 1 + stimulus::random_range(0, 4));
      for (int spot = 0; spot < 8; spot++) begin
        hot_x[k][spot] = stimulus::random_range(0, width - 1);
        hot_y[k][spot] = stimulus::random_range(0, height - 1);
      end
    end

    for (int phase = 0; phase < 4; phase++) begin
      subtest($sformatf("random_phase_%0d", phase));
      set_memory(stimulus::random_range(4, 20), stimulus::random_range(20, 120), stimulus::random_range(40, 100),
                 stimulus::random_range(40, 100));
      for (int lane = 0; lane < LANES; lane++) begin
        case (stimulus::random_range(0, 3))
          0: rsp_ready_percent[lane] = 100;
          1: rsp_ready_percent[lane] = 70;
          2: rsp_ready_percent[lane] = 30;
          default: rsp_ready_percent[lane] = 8;
        endcase
        for (int k = 0; k < 120; k++) begin
          int which, x0, y0, gap;
          level_entry_t entry;
          which = stimulus::random_range(0, 2);
          entry = level_table[entries[which]];
          if (stimulus::chance(65)) begin
            int spot = stimulus::random_range(0, 7);
            x0 = hot_x[which][spot] + stimulus::random_range(-20, 20);
            y0 = hot_y[which][spot] + stimulus::random_range(-6, 6);
          end else begin
            x0 = stimulus::random_range(0, entry.width + 1);
            y0 = stimulus::random_range(0, entry.height + 1);
          end
          if (x0 < 0) x0 = 0;
          if (y0 < 0) y0 = 0;
          if (x0 > entry.width + 1) x0 = entry.width + 1;
          if (y0 > entry.height + 1) y0 = entry.height + 1;
          gap = stimulus::chance(70) ? 0 : stimulus::random_range(1, 6);
          send(lane, stimulus::quad_request(stimulus::random_range(0, 11), entries[which], x0, y0,
                                  stimulus::chance(10) ? 0 : stimulus::random_range(0, 255),
                                  stimulus::chance(10) ? 0 : stimulus::random_range(0, 255), gap));
        end
      end
      for (int lane = 0; lane < LANES; lane++)
        while (request_queue[lane].items.size() != 0) wait_clk(16);
    end
    set_rsp_ready(100);
    wait_quiet("random traffic", 40000);
  endtask

  // A hit behind an older miss of its track waits; of another track it may pass
  task automatic case_track_order(int entry);
    longint miss_serial[LANES], other_serial[LANES];
    int passed = 0;
    subtest("track_order");
    set_memory(150, 150, 100, 100);
    for (int lane = 0; lane < LANES; lane++) warm_region(lane, entry, 4 * lane, 0, 0);
    wait_quiet("track_order warm-up");
    for (int lane = 0; lane < LANES; lane++) begin
      send(lane, stimulus::tile(5, entry, 4 * lane + 1, 8));
      send(lane, stimulus::region_hit(5, entry, 4 * lane, 0));
      send(lane, stimulus::region_hit(6, entry, 4 * lane, 0));
      send(lane, stimulus::region_hit(5, entry, 4 * lane, 0, 3));
    end
    wait_clk(60);
    for (int lane = 0; lane < LANES; lane++)
      if (expected[lane].items.size() == 3 && expected[lane].items[0].track == 5) passed++;
    wait_quiet("track_order");
    $display("  hits of another track passed the older miss in %0d of %0d lanes", passed, LANES);
  endtask

  // A lookup held behind a full return FIFO while its line's fill completes
  task automatic case_held_fill(int entry);
    subtest("held_fill");
    set_memory(30, 30, 100, 100);
    set_rsp_ready(100);
    for (int lane = 0; lane < LANES; lane++) warm_region(lane, entry, 4 * lane, 0, 0);
    wait_quiet("held_fill warm-up");
    for (int round = 0; round < 10; round++) begin
      logic [39:0] miss_line[LANES];
      clear_read_counts();
      for (int lane = 0; lane < LANES; lane++) begin
        int tile_x, tile_y;
        tile_x = stimulus::spread_tile_x(round, 4 * lane);
        tile_y = stimulus::spread_tile_y(round, 4);
        miss_line[lane] = tile_line(entry, tile_x, tile_y);
        rsp_hold_until[lane] = cycle + 4 + 6 * round + lane;
        send(lane, stimulus::tile(1, entry, tile_x, tile_y));
        for (int k = 0; k < 14; k++) send(lane, stimulus::region_hit(10 + k, entry, 4 * lane, 0));
        send(lane, stimulus::tile(2, entry, tile_x, tile_y));
        send(lane, stimulus::tile(3, entry, tile_x, tile_y, 2));
        send(lane, stimulus::tile(1, entry, tile_x, tile_y));
      end
      wait_quiet("held_fill");
      for (int lane = 0; lane < LANES; lane++)
        expect_reads($sformatf("held_fill round %0d lane %0d", round, lane), miss_line[lane], 1);
    end
  endtask

  // Back-to-back misses and misses of several slices on one line
  task automatic case_same_line_misses(int entry);
    logic [39:0] line;
    subtest("same_line_misses");
    set_memory(150, 150, 100, 100);
    set_rsp_ready(100);
    clear_read_counts();

    line = tile_line(entry, 40, 10);
    send(2, stimulus::tile(1, entry, 40, 10));
    send(2, stimulus::tile(2, entry, 40, 10));
    send(2, stimulus::tile(1, entry, 40, 10));
    send(2, stimulus::tile(3, entry, 40, 10));
    wait_quiet("back-to-back misses");
    expect_reads("back-to-back misses in one slice", line, 1);

    line = tile_line(entry, 41, 10);
    send(0, stimulus::tile(4, entry, 41, 10));
    send(3, stimulus::tile(4, entry, 41, 10));
    wait_quiet("two lanes in one cycle");
    expect_reads("two slices miss in one cycle", line, 1);

    line = tile_line(entry, 42, 10);
    for (int lane = 0; lane < LANES; lane++) send(lane, stimulus::tile(5, entry, 42, 10, 3 * lane));
    wait_quiet("six lanes staggered");
    expect_reads("six slices miss while outstanding", line, 1);

    // A quad over four new lines, twice, in every lane
    clear_read_counts();
    for (int lane = 0; lane < LANES; lane++) begin
      send(lane, stimulus::quad_request(6, entry, 16 * 44 + 15, 4 * 12 + 3, 100, 100));
      send(lane, stimulus::quad_request(7, entry, 16 * 44 + 15, 4 * 12 + 3, 30, 200));
    end
    wait_quiet("four-line quads");
    for (int corner = 0; corner < 4; corner++)
      expect_reads("four-line quad in six slices", tile_line(entry, 44 + corner % 2, 12 + corner / 2), 1);
  endtask

  // Requests wait on one line until the PFB is full; the fill lands while the
  // next request is held in front of it
  task automatic case_pfb_full_fill(int entry);
    logic [39:0] line[LANES];
    subtest("pfb_full_fill");
    set_rsp_ready(100);
    for (int round = 0; round < 3; round++) begin
      set_memory(20 + 40 * round, 20 + 40 * round, 100, 100);
      clear_read_counts();
      for (int lane = 0; lane < LANES; lane++) begin
        int tile_x, tile_y;
        tile_x = 48 + lane;
        tile_y = 16 + 4 * round;
        line[lane] = tile_line(entry, tile_x, tile_y);
        for (int k = 0; k < 44; k++)
          send(lane, stimulus::tile(round == 1 ? 9 : k, entry, tile_x, tile_y));
      end
      wait_quiet("pfb_full_fill");
      for (int lane = 0; lane < LANES; lane++)
        expect_reads($sformatf("pfb_full_fill round %0d lane %0d", round, lane), line[lane], 1);
    end
  endtask

  // With return credits used up, a miss that takes a victim in a set and hits
  // on the other lines of that set, back to back
  task automatic case_credits_out_same_set(int entry);
    subtest("credits_out_same_set");
    set_memory(25, 60, 100, 100);
    set_rsp_ready(100);
    for (int order = 0; order < 2; order++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        // Four lines of one set, and a spare line of another set
        for (int way = 0; way < 4; way++)
          send(lane, stimulus::tile(way, entry, 4 * lane + 4 * way + 1, 40 + 2 * order));
        send(lane, stimulus::tile(4, entry, 4 * lane, 41 + 2 * order));
      end
      wait_quiet("credits_out_same_set warm-up");
      for (int lane = 0; lane < LANES; lane++) begin
        rsp_hold_until[lane] = cycle + 80;
        for (int k = 0; k < 13; k++) send(lane, stimulus::tile(20 + k, entry, 4 * lane, 41 + 2 * order));
        if (order == 0) send(lane, stimulus::tile(40, entry, 4 * lane + 17, 40));
        for (int way = 0; way < 4; way++)
          send(lane, stimulus::tile(41 + way, entry, 4 * lane + 4 * way + 1, 40 + 2 * order));
        if (order == 1) send(lane, stimulus::tile(40, entry, 4 * lane + 17, 42));
      end
      wait_quiet("credits_out_same_set");
    end
  endtask

  // A hit held back by trk_rsp_ready while misses take every way of its set
  task automatic case_rsp_stall_then_miss(int entry);
    subtest("rsp_stall_then_miss");
    set_memory(20, 40, 100, 100);
    set_rsp_ready(100);
    for (int lane = 0; lane < LANES; lane++)
      for (int way = 0; way < 4; way++)
        send(lane, stimulus::tile(way, entry, 4 * lane + 4 * way + 2, 48));
    wait_quiet("rsp_stall_then_miss warm-up");
    for (int lane = 0; lane < LANES; lane++) begin
      rsp_hold_until[lane] = cycle + 300;
      send(lane, stimulus::tile(1, entry, 4 * lane + 2, 48));
      for (int way = 0; way < 6; way++)
        send(lane, stimulus::tile(2 + way, entry, 4 * lane + 4 * way + 2, 52, 2));
      send(lane, stimulus::tile(9, entry, 4 * lane + 2, 48));
    end
    wait_quiet("rsp_stall_then_miss");
  endtask

  // Long return stalls while fills wake waiting requests
  task automatic case_rsp_stall_wakeups(int entry);
    subtest("rsp_stall_wakeups");
    set_memory(30, 60, 80, 80);
    for (int round = 0; round < 3; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        rsp_ready_percent[lane] = 100;
        rsp_hold_until[lane] = cycle + 120 + 40 * lane;
        for (int k = 0; k < 40; k++)
          send(lane, stimulus::tile(k % 3, entry, stimulus::spread_tile_x(k % 10, 4 * lane), 56 + 8 * round +
                                  (k % 10) / 4, stimulus::chance(70) ? 0 : 1));
      end
      wait_clk(200);
      for (int lane = 0; lane < LANES; lane++) begin
        rsp_ready_percent[lane] = 20;
        rsp_hold_until[lane] = cycle + 100;
      end
      wait_clk(150);
      set_rsp_ready(100);
      wait_quiet("rsp_stall_wakeups");
    end
  endtask

  // Full rate on every lane with misses and random trk_rsp_ready, then hits
  task automatic case_full_rate(int entry);
    longint start_count[LANES];
    longint start_cycle;
    subtest("full_rate");
    set_memory(10, 70, 70, 80);
    for (int lane = 0; lane < LANES; lane++) begin
      rsp_ready_percent[lane] = stimulus::random_range(40, 100);
      for (int k = 0; k < 300; k++)
        send(lane, stimulus::quad_request(stimulus::random_range(0, 7), entry, stimulus::random_range(0, 16 * 20),
                                stimulus::random_range(64 * 4, 64 * 4 + 40), stimulus::random_range(0, 255),
                                stimulus::random_range(0, 255)));
    end
    wait_quiet("full_rate misses");

    set_rsp_ready(100);
    for (int lane = 0; lane < LANES; lane++) warm_region(lane, entry, 4 * lane, 0, 0);
    wait_quiet("full_rate warm-up");
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 600; k++) send(lane, stimulus::region_hit(stimulus::random_range(0, 255), entry, 4 * lane, 0));
    wait_clk(100);
    start_cycle = cycle;
    for (int lane = 0; lane < LANES; lane++) start_count[lane] = returned[lane];
    wait_clk(400);
    for (int lane = 0; lane < LANES; lane++) begin
      real rate = real'(returned[lane] - start_count[lane]) / real'(cycle - start_cycle);
      if (rate < 0.99) fail($sformatf("lane %0d hit throughput %0.3f", lane, rate));
    end
    wait_quiet("full_rate hits");
  endtask

  task automatic run_directed();
    int entry;
    entry = entry_index(1, 1);
    program_level(entry, 40'h3C_0000_0000, 2048, 512, 130);
    set_rsp_ready(100);

    case_track_order(entry);
    case_held_fill(entry);
    case_same_line_misses(entry);
    case_pfb_full_fill(entry);
    case_credits_out_same_set(entry);
    case_rsp_stall_then_miss(entry);

    subtest("hit_latency");
    for (int lane = 0; lane < LANES; lane++) warm_region(lane, entry, 4 * lane, 0, 0);
    wait_quiet("hit_latency warm-up");
    measure_hit_latency(entry, 3);
    for (int lane = 0; lane < LANES; lane++)
      send(lane, stimulus::quad_request(250, entry, 2048 + lane, 5, 0, 0, 20));
    latency_probe = 1;
    wait_quiet("outside latency");
    latency_probe = 0;
    $display("  uncontended hit and outside latency %0d to %0d cycles", probe_latency_best,
             probe_latency_worst);
    if (probe_latency_best != HIT_LATENCY || probe_latency_worst != HIT_LATENCY)
      fail($sformatf("uncontended latency %0d to %0d cycles, expected %0d", probe_latency_best,
                     probe_latency_worst, HIT_LATENCY));

    case_victim_corners(entry);
    case_victim_into_lookup(entry);
    case_tag_sets(entry);
    case_tag_stale_mshr(entry);
    case_link_order(entry);
    case_wait_masks(entry);
    case_coalescer_entries(entry);
    case_miss_fifo_full(entry);
    case_hit_behind_misses();
    case_stale_fill_forward(entry);
  endtask

  task automatic run_backpressure();
    int entry;
    entry = entry_index(2, 6);
    program_level(entry, 40'h01_2345_6740, 1600, 400, 101);
    case_rsp_stall_wakeups(entry);
    case_full_rate(entry);
  endtask

  // Edge quads, the largest level and the border rule
  task automatic run_edges();
    int largest, narrow, other;
    level_entry_t entry;
    result_t got, wrapped;

    largest = entry_index(0, 5);
    narrow = entry_index(2, 1);
    other = entry_index(3, 3);
    program_level(largest, 40'h40_0000_0000, 4080, 4092, 256);
    program_level(narrow, 40'h05_5555_5540, 37, 10, 3);
    program_level(other, 40'h22_0000_0000, 300, 100, 20);
    set_rsp_ready(100);

    subtest("largest_level");
    set_memory(20, 40, 100, 100);
    entry = level_table[largest];
    send(0, stimulus::quad_request(1, largest, 0, 0, 77, 33));
    send(0, stimulus::quad_request(1, largest, 15, 3, 200, 100));
    for (int k = 0; k < 4; k++) begin
      int y0, fx, fy;
      y0 = 97 + 4 * k;
      fx = 64 + 40 * k;
      fy = 13 + 50 * k;
      // The edge quads must differ from a wrap of the tile column to tile 0
      got = sample(entry, {12'd4079, 8'(fx)}, {12'(y0), 8'(fy)}, 1'b0);
      wrapped.sample = bilinear(pixel(entry, 4079, y0), pixel(entry, 0, y0),
                                pixel(entry, 4079, y0 + 1), pixel(entry, 0, y0 + 1), fx, fy);
      if (got.sample == wrapped.sample) $display("  note: quad at y0 %0d cannot tell a wrap", y0);
      send(1, stimulus::quad_request(2, largest, 4079, y0, fx, fy));
      send(2, stimulus::quad_request(3, largest, 1000 + 16 * k, 4091, fx, fy));
      send(3, stimulus::quad_request(4, largest, 4079, 4091, fx, fy));
      send(3, stimulus::quad_request(5, largest, 4064 + k, 4088 + k, fy, fx));
    end
    send(4, stimulus::quad_request(6, largest, 4079, 4091, 0, 0));
    send(4, stimulus::quad_request(6, largest, 4079, 0, 255, 255));
    send(5, stimulus::quad_request(7, largest, 0, 4091, 255, 255));
    wait_quiet("largest level");

    subtest("outside_in_order");
    set_memory(120, 120, 100, 100);
    for (int lane = 0; lane < LANES; lane++) begin
      send(lane, stimulus::quad_request(8, largest, 2000 + 32 * lane, 2000, 10, 20));
      send(lane, stimulus::quad_request(8, largest, 4080, 0, 10, 20));
      send(lane, stimulus::quad_request(8, largest, 0, 4092, 10, 20));
      send(lane, stimulus::quad_request(8, largest, 4080, 4092, 10, 20));
      send(lane, stimulus::quad_request(9, largest, 4095, 4095, 255, 255));
      send(lane, stimulus::quad_request(8, largest, 4095, 100, 0, 0));
      send(lane, stimulus::quad_request(8, narrow, 37, 0, 1, 1));
      send(lane, stimulus::quad_request(8, narrow, 0, 10, 1, 1));
      send(lane, stimulus::quad_request(8, largest, 2000 + 32 * lane, 2000, 20, 10));
    end
    wait_quiet("outside quads");

    subtest("narrow_level_border");
    set_memory(20, 40, 100, 100);
    send(0, stimulus::quad_request(1, narrow, 36, 0, 128, 0));
    send(0, stimulus::quad_request(1, narrow, 36, 9, 128, 128));
    send(1, stimulus::quad_request(2, narrow, 0, 9, 0, 200));
    send(1, stimulus::quad_request(2, narrow, 31, 9, 255, 255));
    send(2, stimulus::quad_request(3, narrow, 36, 4, 255, 0));
    send(2, stimulus::quad_request(3, narrow, 35, 8, 255, 255));
    wait_quiet("narrow level border");

    subtest("revision_b_waiting");
    // An older miss of the track holds each border quad in the PFB, and the
    // border quad's own in-image corner misses too
    set_memory(150, 150, 100, 100);
    for (int lane = 0; lane < LANES; lane++) begin
      int level_index = lane < 3 ? largest : other;
      int width = lane < 3 ? 4080 : 300;
      int height = lane < 3 ? 4092 : 100;
      send(lane, stimulus::quad_request(11, level_index, 64 * lane + 10, 40, 50, 60));
      send(lane, stimulus::quad_request(11, level_index, width - 1, 20 + 8 * lane, 90, 40));
      send(lane, stimulus::quad_request(11, level_index, 100 + 16 * lane, height - 1, 70, 140));
      send(lane, stimulus::quad_request(11, level_index, width - 1, height - 1, 180, 250));
      send(lane, stimulus::quad_request(12, level_index, width - 1, height - 1, 1, 1));
    end
    wait_quiet("revision B waiting");

    subtest("range_errors");
    check_range_errors(entry_index(3, 6));
  endtask

  task automatic check_range_errors(int entry);
    logic [31:0] bad_size[4];
    logic [31:0] bad_stride[3];
    logic [31:0] data;

    program_level(entry, 40'h00_0000_1000, 100, 50, 8);
    expect_register("status before range checks", ADDR_STATUS, STATUS_IDLE);
    bad_size = '{{3'b0, 13'd5, 3'b0, 13'd0}, {3'b0, 13'd5, 3'b0, 13'd4081},
                 {3'b0, 13'd4093, 3'b0, 13'd5}, {3'b0, 13'd0, 3'b0, 13'd5}};
    bad_stride = '{32'd0, 32'd257, 32'd511};
    foreach (bad_size[k]) begin
      register_write(level_address(entry, FIELD_SIZE), bad_size[k]);
      expect_register($sformatf("RANGE_ERR after size 0x%08h", bad_size[k]), ADDR_STATUS,
                      STATUS_RANGE_ERR | STATUS_IDLE);
      register_write(ADDR_STATUS, STATUS_RANGE_ERR);
    end
    foreach (bad_stride[k]) begin
      register_write(level_address(entry, FIELD_STRIDE), bad_stride[k]);
      expect_register($sformatf("RANGE_ERR after stride %0d", bad_stride[k]), ADDR_STATUS,
                      STATUS_RANGE_ERR | STATUS_IDLE);
      register_write(ADDR_STATUS, STATUS_RANGE_ERR);
    end
    expect_register("refused size kept the old value", level_address(entry, FIELD_SIZE),
                    shadow_value(entry, FIELD_SIZE));
    expect_register("refused stride kept the old value", level_address(entry, FIELD_STRIDE),
                    shadow_value(entry, FIELD_STRIDE));

    // The limits themselves are taken
    register_write(level_address(entry, FIELD_SIZE), {3'b0, 13'd4092, 3'b0, 13'd4080});
    register_write(level_address(entry, FIELD_STRIDE), 32'd256);
    expect_register("largest size and stride", ADDR_STATUS, STATUS_IDLE);
    expect_register("largest size", level_address(entry, FIELD_SIZE), shadow_value(entry, FIELD_SIZE));
    register_write(level_address(entry, FIELD_SIZE), {3'b0, 13'd1, 3'b0, 13'd1});
    register_write(level_address(entry, FIELD_STRIDE), 32'd1);
    expect_register("smallest size and stride", ADDR_STATUS, STATUS_IDLE);
    expect_register("smallest stride", level_address(entry, FIELD_STRIDE),
                    shadow_value(entry, FIELD_STRIDE));
    register_read(level_address(entry, FIELD_SIZE), data);
    if (data !== 32'h0001_0001) fail($sformatf("smallest size reads 0x%08h", data));
  endtask

  // AXI error responses on either beat
  task automatic run_axi_error();
    int entry;
    logic [39:0] first, second, third;
    entry = entry_index(1, 4);
    program_level(entry, 40'hA5_C000_0000, 256, 64, 17);
    set_memory(15, 30, 80, 80);
    set_rsp_ready(100);

    subtest("error_on_beat_0");
    expect_register("no AXI_ERR at start", ADDR_STATUS, STATUS_IDLE);
    first = tile_line(entry, 3, 2);
    memory_error_address = first;
    memory_error_beats = 2'b01;
    send(0, stimulus::tile(1, entry, 3, 2));
    send(1, stimulus::tile(1, entry, 3, 2, 2));
    send(1, stimulus::quad_request(1, entry, 16 * 3 + 15, 4 * 2 + 3, 99, 99));
    wait_quiet("error on beat 0");
    expect_register("AXI_ERR set", ADDR_STATUS, STATUS_AXI_ERR | STATUS_IDLE);
    expect_register("AXI_ERR_ADDR_LO", ADDR_AXI_ERR_LO, first[31:0]);
    expect_register("AXI_ERR_ADDR_HI", ADDR_AXI_ERR_HI, {24'b0, first[39:32]});

    subtest("error_on_beat_1_kept_first");
    second = tile_line(entry, 5, 1);
    memory_error_address = second;
    memory_error_beats = 2'b10;
    send(4, stimulus::tile(2, entry, 5, 1));
    send(5, stimulus::tile(3, entry, 5, 1));
    wait_quiet("error on beat 1");
    expect_register("AXI_ERR still set", ADDR_STATUS, STATUS_AXI_ERR | STATUS_IDLE);
    expect_register("first address kept (LO)", ADDR_AXI_ERR_LO, first[31:0]);
    expect_register("first address kept (HI)", ADDR_AXI_ERR_HI, {24'b0, first[39:32]});

    subtest("clear_and_record_again");
    register_write(ADDR_STATUS, STATUS_AXI_ERR | STATUS_IDLE);
    expect_register("AXI_ERR cleared", ADDR_STATUS, STATUS_IDLE);
    third = tile_line(entry, 7, 3);
    memory_error_address = third;
    memory_error_beats = 2'b10;
    send(2, stimulus::tile(4, entry, 7, 3));
    wait_quiet("error after clear");
    expect_register("AXI_ERR set again", ADDR_STATUS, STATUS_AXI_ERR | STATUS_IDLE);
    expect_register("new address (LO)", ADDR_AXI_ERR_LO, third[31:0]);
    expect_register("new address (HI)", ADDR_AXI_ERR_HI, {24'b0, third[39:32]});

    subtest("error_on_both_beats");
    register_write(ADDR_STATUS, STATUS_AXI_ERR);
    memory_error_address = tile_line(entry, 9, 5);
    memory_error_beats = 2'b11;
    send(3, stimulus::tile(5, entry, 9, 5));
    wait_quiet("error on both beats");
    expect_register("AXI_ERR on both beats", ADDR_STATUS, STATUS_AXI_ERR | STATUS_IDLE);
    expect_register("both beats address", ADDR_AXI_ERR_LO, memory_error_address[31:0]);
    memory_error_beats = 2'b00;

    // Lines of an error response are cached like others
    clear_read_counts();
    send(0, stimulus::tile(6, entry, 3, 2));
    wait_quiet("hit on an errored line");
    expect_reads("hit on a line filled with an error", first, 0);
  endtask

  // Registers, reset values, BUSY_ERR and INVALIDATE
  task automatic run_registers();
    int entries[6];
    int entry;
    logic [31:0] value;
    logic [39:0] lines[8];

    subtest("reset_values");
    expect_register("ID", ADDR_ID, 32'h5050_4331);
    expect_register("STATUS", ADDR_STATUS, STATUS_IDLE);
    expect_register("AXI_ERR_ADDR_LO", ADDR_AXI_ERR_LO, 0);
    expect_register("AXI_ERR_ADDR_HI", ADDR_AXI_ERR_HI, 0);
    expect_register("unlisted 0x014", 12'h014, 0);
    expect_register("unlisted 0x0FC", 12'h0FC, 0);
    expect_register("unlisted 0x300", 12'h300, 0);
    entries = '{0, 7, 12, 19, 26, 31};
    foreach (entries[k])
      for (int field = 0; field < 4; field++)
        expect_register($sformatf("entry %0d field %0d reset", entries[k], field),
                        level_address(entries[k], field), 0);

    subtest("write_read_back");
    foreach (entries[k]) begin
      entry = entries[k];
      register_write(level_address(entry, FIELD_BASE_LO), stimulus::next_random());
      register_write(level_address(entry, FIELD_BASE_HI), {24'b0, 8'(stimulus::next_random())});
      register_write(level_address(entry, FIELD_SIZE),
                     {3'b0, 13'(stimulus::random_range(1, 4092)), 3'b0, 13'(stimulus::random_range(1, 4080))});
      register_write(level_address(entry, FIELD_STRIDE), stimulus::random_range(1, 256));
      for (int field = 0; field < 4; field++)
        expect_register($sformatf("entry %0d field %0d", entry, field), level_address(entry, field),
                        shadow_value(entry, field));
    end
    register_write(ADDR_ID, 32'hFFFF_FFFF);
    register_write(12'h014, 32'hFFFF_FFFF);
    expect_register("ID is read-only", ADDR_ID, 32'h5050_4331);
    expect_register("unlisted ignores writes", 12'h014, 0);
    register_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_register("STATUS after writing ones", ADDR_STATUS, STATUS_IDLE);

    // Working level for the traffic below
    entry = entry_index(1, 0);
    program_level(entry, 40'h07_7770_0000, 512, 128, 33);
    set_rsp_ready(100);

    subtest("busy_error");
    set_memory(400, 400, 100, 100);
    send(0, stimulus::tile(1, entry, 20, 20));
    wait_clk(40);
    value = shadow_value(entry, FIELD_SIZE);
    cfg_write_raw(level_address(entry, FIELD_SIZE), {3'b0, 13'd10, 3'b0, 13'd10});
    expect_register("BUSY_ERR set and IDLE low", ADDR_STATUS, STATUS_BUSY_ERR);
    wait_quiet("busy traffic");
    expect_register("table unchanged after busy write", level_address(entry, FIELD_SIZE), value);
    expect_register("IDLE back", ADDR_STATUS, STATUS_BUSY_ERR | STATUS_IDLE);
    register_write(ADDR_STATUS, STATUS_BUSY_ERR);
    expect_register("BUSY_ERR cleared", ADDR_STATUS, STATUS_IDLE);

    subtest("invalidate_idle");
    set_memory(10, 20, 100, 100);
    for (int k = 0; k < 8; k++) lines[k] = tile_line(entry, stimulus::spread_tile_x(k, 0), stimulus::spread_tile_y(k, 0));
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 8; k++) send(lane, stimulus::tile(k, entry, stimulus::spread_tile_x(k, 0), stimulus::spread_tile_y(k, 0)));
    wait_quiet("invalidate load");
    clear_read_counts();
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 8; k++) send(lane, stimulus::tile(k, entry, stimulus::spread_tile_x(k, 0), stimulus::spread_tile_y(k, 0)));
    wait_quiet("before invalidate");
    for (int k = 0; k < 8; k++) expect_reads("hits before INVALIDATE", lines[k], 0);
    register_write(ADDR_COMMAND, 32'h1);
    expect_register("no error from INVALIDATE while idle", ADDR_STATUS, STATUS_IDLE);
    clear_read_counts();
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 8; k++) send(lane, stimulus::tile(k, entry, stimulus::spread_tile_x(k, 0), stimulus::spread_tile_y(k, 0), 4 * lane));
    wait_quiet("after invalidate");
    for (int k = 0; k < 8; k++)
      if (reads_of(lines[k]) < 1 || reads_of(lines[k]) > LANES)
        fail($sformatf("line 0x%010h read %0d times after INVALIDATE", lines[k], reads_of(lines[k])));

    subtest("invalidate_busy");
    set_memory(400, 400, 100, 100);
    send(3, stimulus::tile(20, entry, 24, 24));
    wait_clk(40);
    cfg_write_raw(ADDR_COMMAND, 32'h1);
    expect_register("BUSY_ERR from INVALIDATE", ADDR_STATUS, STATUS_BUSY_ERR, STATUS_BUSY_ERR);
    wait_quiet("busy invalidate traffic");
    register_write(ADDR_STATUS, STATUS_BUSY_ERR);
    set_memory(10, 20, 100, 100);
    clear_read_counts();
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 8; k++) send(lane, stimulus::tile(k, entry, stimulus::spread_tile_x(k, 0), stimulus::spread_tile_y(k, 0)));
    wait_quiet("after refused invalidate");
    for (int k = 0; k < 8; k++) expect_reads("lines kept after refused INVALIDATE", lines[k], 0);

    case_invalidate_race();
    case_idle_held_returns();
  endtask

  // INVALIDATE written after the block has been idle for at least 14 cycles,
  // and a hit on the one held line taken in lane 0 at clk edge 8, 9, ... 26
  // after cfg_req rises, one trial each. IDLE lags the block, so around the
  // edge at which the write is performed the lookup meets the clearing of the
  // valid bits. The request may hit or read the line again, so we count the
  // reads over it and one later request: exactly one when the write was
  // performed, none when it was refused with BUSY_ERR.
  task automatic case_invalidate_race();
    int entry;
    logic [39:0] line;
    string outcomes = "";
    entry = entry_index(2, 5);
    program_level(entry, 40'h0C_4440_0000, 512, 64, 33);
    line = tile_line(entry, 2, 1);
    set_memory(10, 20, 100, 100);
    set_rsp_ready(100);
    subtest("invalidate_race");

    for (int offset = 8; offset <= 26; offset++) begin
      longint raised;
      logic [31:0] status;
      int race_reads;
      failure_context = $sformatf("invalidate_race, request at clk %0d after cfg_req", offset);

      send(0, stimulus::quad_request(1, entry, 35, 5, 90, 160));
      wait_quiet("invalidate race load");
      wait_clk(12);
      clear_read_counts();

      // The request is sent between edges, so that it is presented at the
      // next edge and taken at the one after
      fork
        cfg_write_raw(ADDR_COMMAND, 32'h1);
        begin
          wait (cfg_request_raised);
          raised = cycle;
          repeat (offset - 2) @(posedge clk);
          @(negedge clk);
          send(0, stimulus::quad_request(2, entry, 35, 5, 200, 30));
          repeat (2) @(posedge clk);
          @(negedge clk);
          if (expected[0].items.size() != 1 || expected[0].items[0].taken != raised + offset)
            fail($sformatf("request not taken at clk %0d after cfg_req (%0d pending)", offset,
                           expected[0].items.size()));
        end
      join
      wait_quiet("invalidate race");
      race_reads = reads_of(line);

      register_read(ADDR_STATUS, status);
      if ((status & ~STATUS_BUSY_ERR) !== STATUS_IDLE)
        fail($sformatf("STATUS reads 0x%08h after the race", status));
      if (status & STATUS_BUSY_ERR) register_write(ADDR_STATUS, STATUS_BUSY_ERR);

      send(0, stimulus::quad_request(3, entry, 35, 5, 17, 240));
      wait_quiet("invalidate race, later request");
      if (status & STATUS_BUSY_ERR) begin
        expect_reads("refused INVALIDATE", line, 0);
        outcomes = {outcomes, "B"};
      end else begin
        expect_reads("performed INVALIDATE", line, 1);
        outcomes = {outcomes, race_reads == 0 ? "H" : "M"};
      end
    end
    failure_context = "";
    $display("  request at clk 8 to 26 after cfg_req: %s (B refused, H hit, M read again)", outcomes);

    // The sweep must straddle the edge at which the write is performed
    if (outcomes[0] != "B" || outcomes[outcomes.len() - 1] == "B")
      fail($sformatf("invalidate_race: outcomes %s do not run from refused to performed", outcomes));
  endtask

  task automatic cfg_write_raw(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit acknowledged;
    realtime ack_time;
    cfg_transfer(1'b1, address, data, unused, acknowledged, ack_time);
  endtask

  // One lane's hits held with trk_rsp_ready low, first one sample and then
  // four, while every slice and the east strip are quiet. The held samples
  // alone must keep IDLE low, so a table write and INVALIDATE are refused.
  task automatic case_idle_held_returns();
    int entry;
    int spare;
    int counts[2];
    logic [39:0] lines[4];
    logic [31:0] kept;
    entry = entry_index(2, 7);
    spare = entry_index(0, 3);
    counts = '{1, 4};
    program_level(entry, 40'h0E_5550_0000, 512, 64, 33);
    set_memory(10, 20, 100, 100);
    set_rsp_ready(100);

    // Warm lines
    for (int k = 0; k < 4; k++) lines[k] = tile_line(entry, 8 + k, 4);
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 4; k++) send(lane, stimulus::tile(k, entry, 8 + k, 4));
    wait_quiet("held returns load");

    for (int lane = 0; lane < LANES; lane++)
      foreach (counts[pass]) begin
        int held;
        int waited;
        held = counts[pass];
        subtest($sformatf("idle_held_returns_lane_%0d_count_%0d", lane, held));
        failure_context = $sformatf("idle_held_returns, lane %0d, %0d held", lane, held);
        clear_read_counts();

        // Hits with the lane's returns held
        rsp_ready_percent[lane] = 0;
        wait_clk(2);
        for (int k = 0; k < held; k++) send(lane, stimulus::tile(20 + k, entry, 8 + k, 4));
        waited = 0;
        while (expected[lane].items.size() < held && waited < 100) begin
          @(posedge clk);
          waited++;
        end
        wait_clk(80);
        if (expected[lane].items.size() != held || trk_rsp_valid[lane] !== 1'b1)
          fail($sformatf("%0d of %0d samples pending, trk_rsp_valid %b", expected[lane].items.size(),
                         held, trk_rsp_valid[lane]));

        // Writes refused
        expect_register("IDLE low", ADDR_STATUS, 0);
        kept = shadow_value(spare, FIELD_SIZE);
        cfg_write_raw(level_address(spare, FIELD_SIZE),
                      {3'b0, 13'(40 + 8 * lane + held), 3'b0, 13'(80 + 8 * lane + held)});
        expect_register("BUSY_ERR from LEVEL_SIZE", ADDR_STATUS, STATUS_BUSY_ERR);
        expect_register("spare entry kept", level_address(spare, FIELD_SIZE), kept);
        register_write(ADDR_STATUS, STATUS_BUSY_ERR);
        expect_register("BUSY_ERR cleared, IDLE still low", ADDR_STATUS, 0);
        cfg_write_raw(ADDR_COMMAND, 32'h1);
        expect_register("BUSY_ERR from INVALIDATE", ADDR_STATUS, STATUS_BUSY_ERR);
        if (expected[lane].items.size() != held)
          fail($sformatf("%0d of %0d held samples taken with trk_rsp_ready low",
                         held - expected[lane].items.size(), held));

        // Release and drain
        rsp_ready_percent[lane] = 100;
        wait_quiet("held returns");
        expect_register("IDLE back", ADDR_STATUS, STATUS_IDLE | STATUS_BUSY_ERR);
        register_write(ADDR_STATUS, STATUS_BUSY_ERR);
        expect_register("IDLE alone", ADDR_STATUS, STATUS_IDLE);

        // Lines kept
        for (int k = 0; k < 4; k++) send(lane, stimulus::tile(30 + k, entry, 8 + k, 4));
        wait_quiet("held returns, lines again");
        for (int k = 0; k < 4; k++) expect_reads("line kept after refused INVALIDATE", lines[k], 0);
      end
    failure_context = "";
  endtask

  // Random traffic on every lane, from tracks first_track and up
  task automatic random_traffic(int entry, int per_lane, int first_track);
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < per_lane; k++)
        send(lane, stimulus::quad_request(first_track + stimulus::random_range(0, 9), entry, stimulus::random_range(0, 300),
                                stimulus::random_range(0, 60), stimulus::random_range(0, 255), stimulus::random_range(0, 255),
                                stimulus::chance(80) ? 0 : 2));
  endtask

  // Offers a request on every lane in the first cycle after rst_n ends
  task automatic offer_after_rst_n(int entry, int track);
    for (int lane = 0; lane < LANES; lane++)
      send(lane, stimulus::quad_request(track, entry, 5 * lane, 3, 100, 100));
  endtask

  task automatic run_resets();
    int entry;
    logic [31:0] data;
    bit acknowledged;
    realtime ack_time;
    entry = entry_index(0, 2);

    subtest("rst_n_mid_traffic");
    program_level(entry, 40'h11_0000_0000, 320, 64, 21);
    set_memory(10, 60, 80, 80);
    set_rsp_ready(70);
    random_traffic(entry, 200, 0);
    wait_clk(300);
    pulse_rst_n();
    offer_after_rst_n(entry, 100);
    wait_rst_n_released();
    cfg_transfer(1'b0, level_address(entry, FIELD_SIZE), '0, data, acknowledged, ack_time);
    if (data !== 32'h0) fail($sformatf("table entry after rst_n reads 0x%08h", data));
    wait_quiet("requests after rst_n");
    program_level(entry, 40'h11_0000_0000, 320, 64, 21);
    random_traffic(entry, 60, 110);
    wait_quiet("traffic after rst_n");

    subtest("rst_cfg_n_mid_traffic");
    random_traffic(entry, 150, 120);
    wait_clk(200);
    pulse_rst_cfg_n();
    cfg_transfer(1'b0, level_address(entry, FIELD_SIZE), '0, data, acknowledged, ack_time, 1'b1);
    if (data !== shadow_value(entry, FIELD_SIZE))
      fail($sformatf("table entry after rst_cfg_n reads 0x%08h", data));
    wait_quiet("traffic across rst_cfg_n");

    subtest("both_resets_mid_traffic");
    random_traffic(entry, 150, 140);
    wait_clk(250);
    fork
      begin
        pulse_rst_cfg_n();
        cfg_transfer(1'b0, ADDR_ID, '0, data, acknowledged, ack_time, 1'b1);
        if (data !== 32'h5050_4331) fail($sformatf("ID after both resets reads 0x%08h", data));
      end
      begin
        @(negedge clk_cfg);
        pulse_rst_n();
        offer_after_rst_n(entry, 160);
        wait_rst_n_released();
      end
    join
    expect_register("table entry after both resets", level_address(entry, FIELD_SIZE), 0);
    wait_quiet("requests after both resets");

    subtest("traffic_after_resets");
    program_level(entry, 40'h11_0000_0000, 320, 64, 21);
    set_rsp_ready(100);
    random_traffic(entry, 80, 170);
    wait_quiet("traffic after resets");
  endtask

  // Edges of clk_cfg counted from time zero
  function automatic int cfg_edge_index(realtime when);
    return int'($floor((when - CFG_PERIOD_NS / 2.0) / CFG_PERIOD_NS + 1.0e-6));
  endfunction

  // rst_n pulse offset clk cycles after the request rises, during a read or a write
  task automatic reset_during_transfer(bit write, int offset, int entry, logic [31:0] old_value,
                                       logic [31:0] new_value, string what);
    logic [31:0] data, readback;
    bit acknowledged;
    realtime ack_time, fall_time;
    int after_fall;

    fork
      cfg_transfer(write, level_address(entry, FIELD_BASE_LO), new_value, data, acknowledged,
                   ack_time, 1'b0);
      begin
        wait (cfg_request_raised);
        repeat (offset) @(posedge clk);
        pulse_rst_n();
        wait_rst_n_released();
      end
    join
    // The host sees cfg_ack one edge after the block raised it
    fall_time = rst_n_fall_time;
    ack_time -= CFG_PERIOD_NS;
    after_fall = cfg_edge_index(ack_time) - cfg_edge_index(fall_time);
    if (!acknowledged) begin
      fail($sformatf("%s: no acknowledge", what));
      return;
    end

    if (!write) begin
      // Before the fall: the old value. In the window: old or reset value.
      if (ack_time < fall_time) begin
        if (data !== old_value) fail($sformatf("%s: read 0x%08h before the reset", what, data));
      end else if (after_fall <= 3) begin
        if (data !== old_value && data !== 0)
          fail($sformatf("%s: read 0x%08h acknowledged %0d clk_cfg edges after rst_n fell", what,
                         data, after_fall));
      end else if (data !== 0) begin
        fail($sformatf("%s: read 0x%08h acknowledged after the window", what, data));
      end
    end else begin
      register_read(level_address(entry, FIELD_BASE_LO), readback);
      if (ack_time < fall_time) begin
        if (readback !== 0) fail($sformatf("%s: 0x%08h survived the reset", what, readback));
      end else if (after_fall <= 3) begin
        if (readback !== 0 && readback !== new_value)
          fail($sformatf("%s: reads back 0x%08h", what, readback));
      end else if (readback !== new_value) begin
        fail($sformatf("%s: reads back 0x%08h, the write was pending at the reset", what,
                       readback));
      end
    end
  endtask

  task automatic run_reset_sweep();
    int entry;
    logic [31:0] data, value;
    bit acknowledged;
    realtime start_time, ack_time;
    int ack_cycles;
    entry = entry_index(2, 2);

    // Acknowledge time of an undisturbed access, in clk cycles
    register_write(level_address(entry, FIELD_BASE_LO), 32'hCAFE_0040);
    @(posedge clk_cfg);
    start_time = $realtime;
    cfg_transfer(1'b0, level_address(entry, FIELD_BASE_LO), '0, data, acknowledged, ack_time, 1'b1);
    ack_cycles = int'((ack_time - start_time) / period_ns);
    $display("  undisturbed read acknowledged after %0.1f ns (%0d clk cycles)",
             ack_time - start_time, ack_cycles);

    // rst_n at every clk cycle from the earliest point at which the clk side
    // can have performed the access to past its acknowledge
    subtest("rst_n_sweep_read");
    for (int offset = ack_cycles - 40; offset <= ack_cycles + 8; offset++) begin
      if (offset < 0) continue;
      value = {stimulus::next_random() | 32'h40, 6'b0} & 32'hFFFF_FFC0;
      register_write(level_address(entry, FIELD_BASE_LO), value);
      reset_during_transfer(1'b0, offset, entry, value, 0, $sformatf("read, rst_n at clk %0d", offset));
    end

    subtest("rst_n_sweep_write");
    for (int offset = ack_cycles - 40; offset <= ack_cycles + 8; offset++) begin
      if (offset < 0) continue;
      value = {stimulus::next_random() | 32'h40, 6'b0} & 32'hFFFF_FFC0;
      reset_during_transfer(1'b1, offset, entry, 0, value, $sformatf("write, rst_n at clk %0d", offset));
    end

    subtest("rst_n_each_cfg_cycle");
    for (int step = 0; step < 10; step++) begin
      if (12 * step >= ack_cycles - 40 && 12 * step + 6 <= ack_cycles + 8) continue;
      value = 32'h0BAD_0000 | (step << 6);
      register_write(level_address(entry, FIELD_BASE_LO), value);
      reset_during_transfer(1'b0, 12 * step, entry, value, 0, $sformatf("read, rst_n in cfg cycle %0d", step));
      reset_during_transfer(1'b1, 12 * step + 6, entry, 0, value,
                            $sformatf("write, rst_n in cfg cycle %0d", step));
    end

    subtest("long_rst_n_during_read");
    register_write(level_address(entry, FIELD_BASE_LO), 32'h1234_5640);
    fork
      cfg_transfer(1'b0, level_address(entry, FIELD_BASE_LO), '0, data, acknowledged, ack_time, 1'b0);
      begin
        wait (cfg_request_raised);
        pulse_rst_n(200);
        wait_rst_n_released();
      end
    join
    if (data !== 32'h0 && data !== 32'h1234_5640) fail($sformatf("read across a long rst_n: 0x%08h", data));

    subtest("rst_cfg_n_each_cfg_cycle");
    for (int step = 0; step < 10; step++) begin
      logic [31:0] old_value, new_value;
      old_value = 32'h0A00_0000 | (step << 6);
      new_value = 32'h0B00_0000 | (step << 6);
      register_write(level_address(entry, FIELD_BASE_LO), old_value);
      for (int write = 0; write < 2; write++) begin
        failure_context = $sformatf("rst_cfg_n in cfg cycle %0d of a %0s", step,
                                    write ? "write" : "read");
        fork
          cfg_transfer(write[0], level_address(entry, FIELD_BASE_LO), new_value, data, acknowledged,
                       ack_time, 1'b0);
          begin
            wait (cfg_request_raised);
            repeat (step) @(posedge clk_cfg);
            rst_cfg_n <= 1'b0;
            repeat (RST_CFG_N_CYCLES) @(posedge clk_cfg);
            rst_cfg_n <= 1'b1;
          end
        join
        // A transfer that ended before the reset started, or a fresh one
        wait (rst_cfg_n === 1'b1);
        cfg_transfer(1'b0, level_address(entry, FIELD_BASE_LO), '0, data, acknowledged, ack_time, 1'b0);
        if (data !== old_value && data !== new_value)
          fail($sformatf("rst_cfg_n in cfg cycle %0d (%s): reads 0x%08h", step,
                         write ? "write" : "read", data));
        if (!write && data !== old_value)
          fail($sformatf("rst_cfg_n in cfg cycle %0d: a read changed the entry", step));
        if (write) begin
          register_write(level_address(entry, FIELD_BASE_LO), old_value);
        end
      end
    end

    failure_context = "";
    subtest("tracker_after_sweep");
    program_level(entry, 40'h33_0000_0000, 200, 40, 14);
    set_rsp_ready(100);
    random_traffic(entry, 30, 0);
    wait_quiet("traffic after sweep");
  endtask

  // ------------------------------------------------------------------
  // Scenarios run in all six slices. Lane i works in the tile columns from
  // 16 * i up, so the reads of each slice can be counted apart.

  function automatic int lane_column(int lane);
    return 16 * lane;
  endfunction

  // Quad over a 2 x 2 block of tiles. The weights are never 0 because
  // revision B skips the lines of a zero weight.
  function automatic request_t block_quad(int track, int entry, int tile_x, int tile_y, int gap = 0);
    return stimulus::quad_request(track, entry, 16 * tile_x + 15, 4 * tile_y + 3,
                                  stimulus::random_range(1, 255), stimulus::random_range(1, 255), gap);
  endfunction

  // The same request in every lane's own columns
  task automatic send_all_lanes(request_t request);
    for (int lane = 0; lane < LANES; lane++) begin
      request_t moved;
      moved = request;
      moved.x = request.x + 20'(4096 * lane_column(lane));
      send(lane, moved);
    end
  endtask

  // The same request in lanes first_lane, first_lane + 2 and first_lane + 4,
  // one slice of each row
  task automatic send_alternate_lanes(int first_lane, request_t request);
    for (int lane = first_lane; lane < LANES; lane += 2) begin
      request_t moved;
      moved = request;
      moved.x = request.x + 20'(4096 * lane_column(lane));
      send(lane, moved);
    end
  endtask

  task automatic invalidate_all();
    register_write(ADDR_COMMAND, 32'h1);
  endtask

  task automatic expect_tile_reads(string what, int entry, int tile_x, int tile_y, int count);
    expect_reads(what, tile_line(entry, tile_x, tile_y), count);
  endtask

  // Every entry written with its own values, then the outside rule at both
  // edges of every entry, once with the sizes and once with their complements
  task automatic case_level_entries();
    subtest("level_entries_written");
    for (int entry = 0; entry < 32; entry++) begin
      logic [39:0] base;
      base[39:32] = 8'(stimulus::next_random());
      base[31:0] = (stimulus::next_random() & 32'hFFFF_F000) | (32'(entry) << 6);
      program_level(entry, base, stimulus::random_range(15, 4080), stimulus::random_range(3, 4092),
                    8 * entry + stimulus::random_range(1, 8));
    end
    for (int entry = 0; entry < 32; entry++)
      for (int field = 0; field < 4; field++)
        expect_register($sformatf("entry %0d field %0d", entry, field), level_address(entry, field),
                        shadow_value(entry, field));

    subtest("outside_rule_all_entries");
    outside_rule_traffic();

    // 4095 - size flips bits 0 to 11 and stays in range
    subtest("outside_rule_complemented_sizes");
    for (int entry = 0; entry < 32; entry++)
      register_write(level_address(entry, FIELD_SIZE),
                     {3'b0, 13'(4095 - level_table[entry].height), 3'b0,
                      13'(4095 - level_table[entry].width)});
    outside_rule_traffic();
  endtask

  task automatic outside_rule_traffic();
    set_memory(10, 30, 100, 100);
    set_rsp_ready(100);
    for (int entry = 0; entry < 32; entry++) begin
      int width, height, x_inside, y_inside;
      request_t quads[6];
      width = level_table[entry].width;
      height = level_table[entry].height;
      x_inside = stimulus::random_range(0, width - 1);
      y_inside = stimulus::random_range(0, height - 1);
      quads[0] = stimulus::quad_request(entry, entry, width - 1, y_inside, stimulus::random_range(0, 255),
                                        stimulus::random_range(0, 255));
      quads[1] = stimulus::quad_request(entry, entry, width, y_inside, 9, 9);
      quads[2] = stimulus::quad_request(entry, entry, x_inside, height - 1, stimulus::random_range(0, 255),
                                        stimulus::random_range(0, 255));
      quads[3] = stimulus::quad_request(entry, entry, x_inside, height, 9, 9);
      quads[4] = stimulus::quad_request(entry, entry, width - 1, height - 1, stimulus::random_range(0, 255),
                                        stimulus::random_range(0, 255));
      quads[5] = stimulus::quad_request(entry, entry, stimulus::random_range(width, 4095),
                                        stimulus::random_range(0, 4095), 9, 9);
      for (int lane = 0; lane < LANES; lane++)
        for (int k = 0; k < 6; k++) send(lane, quads[k]);
    end
    wait_quiet("outside rule");
  endtask

  // 64 lines fill the 16 sets in way order, stay resident, and a 65th line
  // of each set replaces way 0
  task automatic case_residency(int entry);
    int reads_before;
    subtest("residency_load");
    set_memory(20, 40, 100, 100);
    set_rsp_ready(100);
    invalidate_all();
    clear_read_counts();
    for (int k = 0; k < 64; k++)
      send_all_lanes(stimulus::tile(k % 8, entry, stimulus::spread_tile_x(k, 0), stimulus::spread_tile_y(k, 0)));
    wait_quiet("residency load");
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < 64; k++)
        expect_tile_reads($sformatf("lane %0d load, tile %0d", lane, k), entry,
                          stimulus::spread_tile_x(k, lane_column(lane)), stimulus::spread_tile_y(k, 0), 1);

    subtest("residency_hits");
    reads_before = axi_reads_total;
    lockstep = 1'b1;
    for (int n = 0; n < 64; n++) begin
      int k = (37 * n) % 64;
      send_all_lanes(stimulus::tile(n % 8, entry, stimulus::spread_tile_x(k, 0), stimulus::spread_tile_y(k, 0)));
    end
    for (int n = 0; n < 64; n++) begin
      int tile_x, tile_y, x0, y0;
      tile_x = stimulus::random_range(0, 14);
      tile_y = stimulus::random_range(0, 2);
      x0 = 16 * tile_x + (stimulus::chance(60) ? 15 : stimulus::random_range(0, 14));
      y0 = 4 * tile_y + (stimulus::chance(60) ? 3 : stimulus::random_range(0, 2));
      send_all_lanes(stimulus::quad_request(8 + n % 8, entry, x0, y0, stimulus::random_range(1, 255),
                                            stimulus::random_range(1, 255),
                                            stimulus::chance(20) ? stimulus::random_range(1, 3) : 0));
    end
    wait_quiet("residency hits");
    lockstep = 1'b0;
    if (axi_reads_total != reads_before)
      fail($sformatf("%0d AXI reads for lines that were resident", axi_reads_total - reads_before));

    subtest("residency_evict");
    clear_read_counts();
    for (int set = 0; set < 16; set++)
      send_all_lanes(stimulus::tile(set % 8, entry, set % 4, 4 + set / 4));
    wait_quiet("residency evict");
    for (int n = 0; n < 64; n++)
      send_all_lanes(stimulus::tile(n % 8, entry, stimulus::spread_tile_x((n + 16) % 64, 0),
                                    stimulus::spread_tile_y((n + 16) % 64, 0)));
    wait_quiet("residency after evict");
    for (int lane = 0; lane < LANES; lane++) begin
      for (int set = 0; set < 16; set++)
        expect_tile_reads($sformatf("lane %0d, 65th line of set %0d", lane, set), entry,
                          lane_column(lane) + set % 4, 4 + set / 4, 1);
      for (int k = 0; k < 64; k++)
        expect_tile_reads($sformatf("lane %0d, tile %0d after the evictions", lane, k), entry,
                          stimulus::spread_tile_x(k, lane_column(lane)), stimulus::spread_tile_y(k, 0),
                          k < 16 ? 1 : 0);
    end
  endtask

  // Misses in a full set while a hit in that set waits behind an older miss
  // of its track. We use up the return credits first, so the waiting hit
  // cannot replay before the new lines land.
  task automatic case_pinned_ways(int entry);
    for (int round = 0; round < 4; round++) begin
      int set_x, set_y, corner, block_x, block_y;
      subtest($sformatf("pinned_way_%0d", round));
      set_x = 1 + round % 2;
      set_y = 1 + round / 2;
      corner = (3 * round) % 4;
      // The waiting quad has the line of way `round` at this corner
      block_x = set_x + 4 * round - corner % 2;
      block_y = 8 + set_y - corner / 2;

      set_memory(10, 20, 100, 100);
      set_rsp_ready(100);
      invalidate_all();
      for (int way = 0; way < 4; way++)
        send_all_lanes(stimulus::tile(way, entry, set_x + 4 * way, 8 + set_y));
      for (int c = 0; c < 4; c++)
        if (c != corner) send_all_lanes(stimulus::tile(4 + c, entry, block_x + c % 2, block_y + c / 2));
      wait_quiet("pinned way load");

      clear_read_counts();
      set_memory(150, 150, 100, 100);
      for (int lane = 0; lane < LANES; lane++) rsp_hold_until[lane] = cycle + 260;
      for (int k = 0; k < 12; k++) begin
        int c = (corner + 1 + k % 3) % 4;
        send_all_lanes(stimulus::tile(20 + k, entry, block_x + c % 2, block_y + c / 2));
      end
      for (int k = 0; k <= round; k++) send_all_lanes(stimulus::tile(1, entry, 3 + 4 * round, 16));
      send_all_lanes(block_quad(1, entry, block_x, block_y));
      for (int way = 0; way < 4; way++)
        send_all_lanes(stimulus::tile(2 + way, entry, set_x + 4 * way, 12 + set_y));
      wait_quiet("pinned way");

      for (int lane = 0; lane < LANES; lane++) begin
        int column = lane_column(lane);
        expect_tile_reads($sformatf("lane %0d older miss", lane), entry, column + 3 + 4 * round, 16, 1);
        for (int way = 0; way < 4; way++) begin
          expect_tile_reads($sformatf("lane %0d line of way %0d", lane, way), entry,
                            column + set_x + 4 * way, 8 + set_y, 0);
          expect_tile_reads($sformatf("lane %0d new line %0d", lane, way), entry,
                            column + set_x + 4 * way, 12 + set_y, 1);
        end
      end
    end
  endtask

  // A request waits in stage D while the fill of its line lands, with that
  // line at corner `corner` of its quad
  task automatic case_held_fill_corners(int entry);
    for (int corner = 0; corner < 4; corner++) begin
      int fill_corner, missing_corner;
      int border_x[12], border_y[12];
      subtest($sformatf("held_fill_corner_%0d", corner));
      missing_corner = corner ^ 3;
      for (int k = 0; k < 4; k++) begin
        border_x[k] = k;
        border_y[k] = 20;
        border_x[4 + k] = k;
        border_y[4 + k] = 23;
      end
      for (int k = 0; k < 2; k++) begin
        border_x[8 + k] = 0;
        border_y[8 + k] = 21 + k;
        border_x[10 + k] = 3;
        border_y[10 + k] = 21 + k;
      end

      // Blocks at tile columns 1, 5, 9 and 13 of rows 21 and 22
      set_memory(10, 20, 100, 100);
      set_rsp_ready(100);
      invalidate_all();
      for (int c = 0; c < 4; c++) begin
        if (c != corner && c != missing_corner) send_all_lanes(stimulus::tile(c, entry, 1 + c % 2, 21 + c / 2));
        if (c != corner)
          for (int block = 1; block < 4; block++)
            send_all_lanes(stimulus::tile(c, entry, 1 + 4 * block + c % 2, 21 + c / 2));
      end
      wait_quiet("held fill load");

      // With every MSHR busy the quad holds in D, and the first MSHR to be
      // freed is that of its own line
      clear_read_counts();
      set_memory(100, 100, 100, 100);
      send_all_lanes(stimulus::tile(0, entry, 1 + corner % 2, 21 + corner / 2));
      for (int k = 0; k < 7; k++) send_all_lanes(stimulus::tile(1 + k, entry, border_x[k], border_y[k]));
      send_all_lanes(block_quad(8, entry, 1, 21));
      send_all_lanes(block_quad(9, entry, 1, 21));
      send_all_lanes(block_quad(8, entry, 1, 21));
      wait_quiet("held fill, MSHRs busy");
      for (int lane = 0; lane < LANES; lane++) begin
        int column = lane_column(lane);
        for (int c = 0; c < 4; c++)
          expect_tile_reads($sformatf("lane %0d MSHRs busy, corner %0d", lane, c), entry,
                            column + 1 + c % 2, 21 + c / 2, (c == corner || c == missing_corner) ? 1 : 0);
        for (int k = 0; k < 7; k++)
          expect_tile_reads($sformatf("lane %0d MSHRs busy, other line %0d", lane, k), entry,
                            column + border_x[k], border_y[k], 1);
      end

      // PFB full of requests for the line
      clear_read_counts();
      set_memory(60, 60, 100, 100);
      for (int k = 0; k < 44; k++) send_all_lanes(block_quad(corner % 2 ? 9 : k, entry, 5, 21));
      wait_quiet("held fill, PFB full");
      for (int lane = 0; lane < LANES; lane++)
        expect_tile_reads($sformatf("lane %0d PFB full", lane), entry,
                          lane_column(lane) + 5 + corner % 2, 21 + corner / 2, 1);

      // Returns held so that the lookup and stage D wait while the fill lands
      set_memory(30, 30, 100, 100);
      for (int round = 0; round < 2; round++) begin
        int block_x = 9 + 4 * round;
        clear_read_counts();
        for (int lane = 0; lane < LANES; lane++)
          rsp_hold_until[lane] = cycle + 4 + 6 * (2 * corner + round) + lane;
        send_all_lanes(block_quad(1, entry, block_x, 21));
        for (int k = 0; k < 14; k++) begin
          int c = (corner + 1 + k % 3) % 4;
          send_all_lanes(stimulus::tile(10 + k, entry, block_x + c % 2, 21 + c / 2));
        end
        send_all_lanes(block_quad(2, entry, block_x, 21));
        send_all_lanes(block_quad(3, entry, block_x, 21, 2));
        send_all_lanes(block_quad(1, entry, block_x, 21));
        wait_quiet("held fill, returns held");
        for (int lane = 0; lane < LANES; lane++)
          expect_tile_reads($sformatf("lane %0d returns held, round %0d", lane, round), entry,
                            lane_column(lane) + block_x + corner % 2, 21 + corner / 2, 1);
      end
    end
  endtask

  // Many lines outstanding at once, with lanes that miss on the same lines
  // in the same or neighbouring cycles
  task automatic case_many_outstanding(int entry);
    int group[LANES], rotate[LANES], delay[LANES];
    bit used[LANES];
    set_memory(150, 300, 100, 100);
    set_rsp_ready(100);
    for (int round = 0; round < 5; round++) begin
      subtest($sformatf("many_outstanding_%0d", round));
      for (int lane = 0; lane < LANES; lane++) begin
        rotate[lane] = 0;
        delay[lane] = 0;
        used[lane] = 0;
      end
      case (round)
        0: group = '{0, 0, 1, 1, 2, 2};
        1: begin
          group = '{0, 1, 2, 0, 1, 2};
          rotate = '{0, 0, 0, 1, 1, 1};
          delay = '{0, 0, 0, 1, 1, 1};
        end
        2: group = '{0, 1, 2, 2, 3, 3};
        3: group = '{0, 1, 2, 3, 4, 4};
        default: begin
          group = '{0, 0, 0, 0, 0, 0};
          delay = '{0, 1, 2, 3, 4, 5};
        end
      endcase
      clear_read_counts();
      outstanding_peak = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        used[group[lane]] = 1;
        for (int pass = 0; pass < 2; pass++)
          for (int k = 0; k < 8; k++) begin
            int line = (k + rotate[lane]) % 8;
            send(lane, stimulus::tile(8 * pass + k, entry, 16 * group[lane] + line % 4, 40 + 4 * round + line / 4,
                                      pass == 0 && k == 0 ? delay[lane] : 0));
          end
      end
      wait_quiet("many outstanding");
      $display("  at most %0d reads outstanding", outstanding_peak);
      if (round < 4 && outstanding_peak <= 16)
        fail($sformatf("only %0d reads outstanding at once, more than 16 intended", outstanding_peak));
      for (int g = 0; g < LANES; g++)
        if (used[g])
          for (int line = 0; line < 8; line++)
            expect_tile_reads($sformatf("group %0d line %0d", g, line), entry, 16 * g + line % 4,
                              40 + 4 * round + line / 4, 1);
    end
  endtask

  // Long stretches of trk_rsp_ready low while requests keep coming
  task automatic case_credit_stalls(int entry);
    int hold[8], pass[8];
    longint accepted_before;

    subtest("credit_stalls_lockstep");
    set_memory(10, 20, 100, 100);
    set_rsp_ready(100);
    for (int k = 0; k < 16; k++) send_all_lanes(stimulus::tile(k, entry, k % 4, 60 + k / 4));
    wait_quiet("credit stalls load");
    lockstep = 1'b1;
    shared_rsp_ready = 1'b1;
    shared_rsp_percent = 100;
    for (int n = 0; n < 800; n++)
      send_all_lanes(stimulus::quad_request(stimulus::random_range(0, 15), entry, stimulus::random_range(0, 62),
                                            240 + stimulus::random_range(0, 14), stimulus::random_range(0, 255),
                                            stimulus::random_range(0, 255),
                                            stimulus::chance(10) ? stimulus::random_range(1, 4) : 0));
    hold = '{150, 100, 200, 120, 3, 180, 110, 130};
    pass = '{1, 2, 25, 1, 1, 60, 2, 0};
    for (int phase = 0; phase < 8; phase++) begin
      accepted_before = accepted_total;
      rsp_hold_until[0] = cycle + hold[phase];
      wait_clk(hold[phase]);
      if (phase == 0)
        $display("  %0d requests a lane taken while the returns were held", (accepted_total - accepted_before) / LANES);
      wait_clk(pass[phase]);
      if (phase == 5) begin
        shared_rsp_percent = 40;
        wait_clk(150);
        shared_rsp_percent = 100;
      end
    end
    wait_quiet("credit stalls, hits");
    lockstep = 1'b0;
    shared_rsp_ready = 1'b0;

    subtest("credit_stalls_misses");
    set_memory(20, 80, 100, 100);
    for (int lane = 0; lane < LANES; lane++)
      for (int n = 0; n < 200; n++) begin
        int gap = stimulus::chance(80) ? 0 : stimulus::random_range(1, 3);
        if (stimulus::chance(75))
          send(lane, stimulus::quad_request(stimulus::random_range(0, 5), entry,
                                            16 * lane_column(lane) + stimulus::random_range(0, 62),
                                            240 + stimulus::random_range(0, 14), stimulus::random_range(0, 255),
                                            stimulus::random_range(0, 255), gap));
        else
          send(lane, stimulus::tile(stimulus::random_range(0, 5), entry,
                                    lane_column(lane) + stimulus::random_range(0, 15),
                                    64 + stimulus::random_range(0, 30), gap));
      end
    for (int phase = 0; phase < 4; phase++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        rsp_hold_until[lane] = cycle + stimulus::random_range(100, 250);
        rsp_ready_percent[lane] = stimulus::chance(50) ? 100 : stimulus::random_range(20, 90);
      end
      wait_clk(stimulus::random_range(200, 300));
    end
    set_rsp_ready(100);
    wait_quiet("credit stalls, misses");
  endtask

  // One lane alone busy with hits while table writes are refused. A hit
  // every 5 cycles keeps the lane busy. Back-to-back writes are performed 72
  // or 84 clk cycles apart, so five of them meet every phase of the stream.
  task automatic case_busy_each_lane(int entry);
    int target;
    bit feeding;
    target = entry_index(3, 7);
    set_memory(10, 20, 100, 100);
    set_rsp_ready(100);
    for (int k = 0; k < 16; k++) send_all_lanes(stimulus::tile(k, entry, k % 4, 60 + k / 4));
    wait_quiet("busy lanes load");
    for (int lane = 0; lane < LANES; lane++) begin
      subtest($sformatf("busy_lane_%0d", lane));
      feeding = 1'b1;
      fork
        while (feeding) begin
          if (request_queue[lane].items.size() < 2)
            send(lane, stimulus::quad_request(stimulus::random_range(0, 15), entry,
                                              16 * lane_column(lane) + stimulus::random_range(0, 62),
                                              240 + stimulus::random_range(0, 14), stimulus::random_range(0, 255),
                                              stimulus::random_range(0, 255), 4));
          @(posedge clk);
        end
        begin
          wait_clk(20);
          for (int write = 0; write < 5; write++)
            cfg_write_raw(level_address(target, FIELD_SIZE),
                          {3'b0, 13'(100 + 8 * lane + write), 3'b0, 13'(200 + 8 * lane + write)});
          expect_register($sformatf("lane %0d busy: BUSY_ERR set, IDLE low", lane), ADDR_STATUS,
                          STATUS_BUSY_ERR, STATUS_BUSY_ERR | STATUS_IDLE);
          feeding = 1'b0;
        end
      join
      wait_quiet("busy lane");

      // A write that was taken shows its lane and number in the value
      expect_register($sformatf("lane %0d busy: table entry kept", lane), level_address(target, FIELD_SIZE),
                      shadow_value(target, FIELD_SIZE));
      register_write(ADDR_STATUS, STATUS_BUSY_ERR);
    end
    expect_register("status after the busy lanes", ADDR_STATUS, STATUS_IDLE);
  endtask

  // Victim choice made by each corner of a quad in turn. The quad covers a
  // 2 x 2 block of tiles whose other three lines are resident, so the corner
  // under test is the one that allocates, in a set holding the lines at rows
  // 4, 8, 12 and 16 below it.
  task automatic case_victim_corners(int entry);
    for (int corner = 0; corner < 4; corner++) begin
      int block_x, block_y, set_x, set_y;
      if (errors != 0) break;
      block_x = 2;
      block_y = 60;
      set_x = block_x + corner % 2;
      set_y = block_y + corner / 2;
      set_rsp_ready(100);

      // Every way valid and open: way 0 is replaced
      subtest($sformatf("victim_corner_%0d_full_set", corner));
      load_victim_set(entry, corner, block_x, block_y, 4);
      clear_read_counts();
      send_all_lanes(block_quad(8, entry, block_x, block_y));
      wait_quiet("victim from a full set", QUICK_DRAIN);
      for (int way = 1; way < 4; way++)
        send_all_lanes(stimulus::tile(9, entry, set_x, set_y + 4 * (way + 1)));
      send_all_lanes(stimulus::tile(10, entry, set_x, set_y + 4));
      wait_quiet("lines of the full set", QUICK_DRAIN);
      for (int lane = 0; lane < LANES; lane++)
        for (int way = 0; way < 4; way++)
          expect_tile_reads($sformatf("corner %0d full set, lane %0d, line of way %0d", corner, lane, way),
                            entry, lane_column(lane) + set_x, set_y + 4 * (way + 1), way == 0 ? 1 : 0);

      // Only way 0 valid: way 1 is taken and way 0 stays
      subtest($sformatf("victim_corner_%0d_one_valid", corner));
      load_victim_set(entry, corner, block_x, block_y, 1);
      send_all_lanes(block_quad(8, entry, block_x, block_y));
      wait_quiet("victim beside one valid way", QUICK_DRAIN);
      clear_read_counts();
      send_all_lanes(stimulus::tile(9, entry, set_x, set_y + 4));
      wait_quiet("line of way 0", QUICK_DRAIN);
      for (int lane = 0; lane < LANES; lane++)
        expect_tile_reads($sformatf("corner %0d one valid way, lane %0d", corner, lane), entry,
                          lane_column(lane) + set_x, set_y + 4, 0);

      // Every way pinned: three by new lines whose requests wait for return
      // credits, and way 3 by a hit waiting behind an older miss of its
      // track. The quad must wait; a victim taken now would overwrite the
      // line that the waiting hit reads once the credits are back.
      subtest($sformatf("victim_corner_%0d_all_pinned", corner));
      load_victim_set(entry, corner, block_x, block_y, 4);
      set_memory(150, 150, 100, 100);
      for (int lane = 0; lane < LANES; lane++) rsp_hold_until[lane] = cycle + 320;
      for (int k = 0; k < 12; k++) begin
        int c = (corner + 1 + k % 3) % 4;
        send_all_lanes(stimulus::tile(20 + k, entry, block_x + c % 2, block_y + c / 2));
      end
      send_all_lanes(stimulus::tile(1, entry, set_x + 1, set_y + 40));
      send_all_lanes(stimulus::tile(1, entry, set_x, set_y + 16));
      for (int k = 0; k < 3; k++) send_all_lanes(stimulus::tile(2 + k, entry, set_x, set_y + 20 + 4 * k));
      send_all_lanes(block_quad(5, entry, block_x, block_y));
      wait_quiet("victim with every way pinned", QUICK_DRAIN);
    end
  endtask

  // Invalidates, then loads `ways` lines into the set of the corner's tile
  // and the lines of the other three corners
  task automatic load_victim_set(int entry, int corner, int block_x, int block_y, int ways);
    set_memory(10, 20, 100, 100);
    invalidate_all();
    for (int way = 0; way < ways; way++)
      send_all_lanes(stimulus::tile(way, entry, block_x + corner % 2, block_y + corner / 2 + 4 * (way + 1)));
    for (int c = 0; c < 4; c++)
      if (c != corner) send_all_lanes(stimulus::tile(4 + c, entry, block_x + c % 2, block_y + c / 2));
    wait_quiet("victim set load", QUICK_DRAIN);
  endtask

  // A victim cleared in D while the next request moves from T into D. Way 0
  // of a full set S holds L0. A misses on L1 of that set at its corner
  // `victim` and takes way 0, and B, taken in the next cycle, has L0 at
  // corner `corner` and three new lines at the others. A's other corners lie
  // on as few new lines in other sets as its shape allows, so that A and B
  // together need at most the eight MSHRs. B's lookup saw L0 resident, so
  // the move into D must turn that corner into a miss that reads L0 again.
  // A hit kept there would replay after L1 has landed in way 0, because B's
  // own lines are read after A's and return in order, and it would read L1.
  task automatic case_victim_into_lookup(int entry);
    for (int variant = 0; variant < 16; variant++) begin
      int victim, corner;
      int line_x = 9, line_y = 93;
      int first_x, first_y;
      longint first_serial;
      int waited;
      request_t miss, lookup;
      victim = variant / 4;
      corner = variant % 4;
      subtest($sformatf("victim_into_lookup_v%0d_c%0d", victim, corner));
      failure_context = $sformatf("victim_into_lookup, A's corner %0d, B's corner %0d", victim, corner);
      set_rsp_ready(100);
      set_memory(10, 20, 100, 100);

      // L0 first into the empty set, so it sits in way 0
      invalidate_all();
      for (int way = 0; way < 4; way++)
        send_all_lanes(stimulus::tile(10 + way, entry, line_x, line_y + 4 * way));
      wait_quiet("victim_into_lookup load", QUICK_DRAIN);
      clear_read_counts();

      // A covers one tile, two or four, with L1 at its corner `victim`
      first_x = line_x - victim % 2;
      first_y = line_y + 16 - victim / 2;
      miss = stimulus::quad_request(1, entry, victim % 2 ? 16 * first_x + 15 : 16 * first_x + 7,
                                    victim / 2 ? 4 * first_y + 3 : 4 * first_y + 1, 128, 128);

      // A and B back to back
      first_serial = serial;
      send_all_lanes(miss);
      lookup = stimulus::quad_request(2, entry, 16 * (line_x - corner % 2) + 15,
                                      4 * (line_y - corner / 2) + 3, 128, 128);
      send_all_lanes(lookup);
      waited = 0;
      while (serial < first_serial + 2 * LANES && waited < 40) begin
        @(posedge clk);
        waited++;
      end
      @(negedge clk);
      if (serial != first_serial + 2 * LANES)
        fail($sformatf("%0d of %0d requests taken", serial - first_serial, 2 * LANES));
      for (int lane = 0; lane < LANES; lane++) begin
        longint taken[2];
        taken = '{-1, -1};
        for (int k = 0; k < expected[lane].items.size(); k++)
          if (expected[lane].items[k].serial >= first_serial)
            taken[expected[lane].items[k].track - 1] = expected[lane].items[k].taken;
        if (taken[0] < 0 || taken[1] != taken[0] + 1)
          fail($sformatf("lane %0d: A taken at cycle %0d and B at %0d, not back to back", lane,
                         taken[0], taken[1]));
      end
      wait_quiet("victim_into_lookup", QUICK_DRAIN);

      // L0 read again, every line of A and the other lines of B once
      for (int lane = 0; lane < LANES; lane++) begin
        int column = lane_column(lane) + line_x;
        expect_tile_reads($sformatf("lane %0d, L0 replaced", lane), entry, column, line_y, 1);
        for (int dy = 0; dy <= victim / 2; dy++)
          for (int dx = 0; dx <= victim % 2; dx++)
            expect_tile_reads($sformatf("lane %0d, line of A at tile offset (%0d, %0d)", lane, dx, dy),
                              entry, column - victim % 2 + dx, first_y + dy, 1);
        for (int c = 0; c < 4; c++)
          if (c != corner)
            expect_tile_reads($sformatf("lane %0d, line of B's corner %0d", lane, c), entry,
                              column - corner % 2 + c % 2, line_y - corner / 2 + c / 2, 1);
      end
    end
    failure_context = "";
  endtask

  // Way w of set s holds the tile at x block w and y block s, so no two
  // lines share a tag. Every line must still hit after the last fill has
  // gone to set 15, and again after one has gone to set 0.
  task automatic case_tag_sets(int entry);
    int reads_before;
    subtest("tag_sets");
    set_memory(10, 20, 100, 100);
    set_rsp_ready(100);
    invalidate_all();
    for (int way = 0; way < 4; way++)
      for (int set = 0; set < 16; set++)
        send_all_lanes(stimulus::tile(set % 8, entry, 4 * way + set % 4, 4 * set + set / 4));
    wait_quiet("tag sets load", QUICK_DRAIN);

    for (int pass = 0; pass < 2; pass++) begin
      reads_before = axi_reads_total;
      for (int way = 0; way < 4; way++)
        for (int set = 0; set < 16; set++)
          if (pass == 0 || way != 0 || set != 0)
            send_all_lanes(stimulus::tile(8 + set % 8, entry, 4 * way + set % 4, 4 * set + set / 4));
      wait_quiet("tag sets hits", QUICK_DRAIN);
      if (axi_reads_total != reads_before)
        fail($sformatf("tag sets pass %0d: %0d AXI reads for resident lines", pass,
                       axi_reads_total - reads_before));
      if (pass == 0) begin
        send_all_lanes(stimulus::tile(1, entry, 0, 64));
        wait_quiet("tag sets, a new line in set 0", QUICK_DRAIN);
      end
    end
  endtask

  // A slice registers the MSHR number of every fill of its row of slices,
  // its own or not, and that number selects the line offered to the tag
  // array. Lines Y1 to Y7 are fetched through MSHRs 1 to 7 and coalescer
  // entries 1 to 7 by every lane, then after INVALIDATE their sets take
  // lines Z1 to Z7 in way 0, one at a time through MSHR 0. Misses of the
  // other slice of each row then pass entries 1 to 7 by with the stale MSHR
  // numbers of those entries, and every Z line must still hit. The fill
  // register of a row loads only when a slice of that row takes a fill.
  task automatic case_tag_stale_mshr(int entry);
    int sets[3][7] = '{'{0, 1, 2, 3, 4, 5, 6}, '{7, 8, 9, 10, 11, 12, 13}, '{14, 15, 0, 1, 2, 3, 4}};
    int spare_set[3] = '{15, 0, 8};
    set_rsp_ready(100);
    for (int round = 0; round < 6; round++) begin
      int group = round % 3;
      int partner = round / 3;
      if (errors != 0) break;
      subtest($sformatf("tag_stale_mshr_%0d", round));
      set_memory(200, 200, 100, 100);
      invalidate_all();
      for (int lane = 0; lane < LANES; lane++) begin
        send(lane, stimulus::tile(0, entry, 100 + spare_set[group] % 4, 112 + spare_set[group] / 4));
        for (int k = 0; k < 7; k++)
          send(lane, stimulus::tile(1 + k, entry, 100 + sets[group][k] % 4, 104 + sets[group][k] / 4));
      end
      wait_quiet("stale MSHR, lines Y", QUICK_DRAIN);

      set_memory(10, 20, 100, 100);
      invalidate_all();
      for (int k = 0; k < 7; k++) begin
        for (int lane = 0; lane < LANES; lane++)
          send(lane, stimulus::tile(1 + k, entry, 100 + sets[group][k] % 4, 108 + sets[group][k] / 4));
        wait_quiet("stale MSHR, lines Z", QUICK_DRAIN);
      end

      // One lane at a time, so that its misses take entries 0 to 7
      for (int lane = partner; lane < LANES; lane += 2) begin
        for (int k = 0; k < 8; k++) send(lane, stimulus::tile(k, entry, lane_column(lane) + k, 120));
        wait_quiet("stale MSHR, the other slice of the row", QUICK_DRAIN);
      end

      clear_read_counts();
      for (int lane = 0; lane < LANES; lane++)
        for (int k = 0; k < 7; k++)
          send(lane, stimulus::tile(9 + k, entry, 100 + sets[group][k] % 4, 108 + sets[group][k] / 4));
      wait_quiet("stale MSHR, hits", QUICK_DRAIN);
      for (int k = 0; k < 7; k++)
        expect_tile_reads($sformatf("round %0d line Z%0d", round, k + 1), entry, 100 + sets[group][k] % 4,
                          108 + sets[group][k] / 4, 0);
    end
  endtask

  // A track's hits wait behind its older miss in every PFB entry but two,
  // above and below that miss. Another track's entry replays while they
  // wait, and none of them may return before the miss. The first `holders`
  // entries wait on a line that lands before the hits arrive, so the hits
  // take those entries again.
  task automatic case_link_order(int entry);
    set_rsp_ready(100);
    for (int round = 0; round < 2; round++) begin
      int holders = 2 + 2 * round;
      if (errors != 0) break;
      subtest($sformatf("link_order_%0d", round));
      set_memory(10, 20, 100, 100);
      invalidate_all();
      send_all_lanes(stimulus::tile(0, entry, 5, 70));
      wait_quiet("link order load", QUICK_DRAIN);

      set_memory(150, 150, 100, 100);
      for (int k = 0; k < holders; k++) send_all_lanes(stimulus::tile(10 + k, entry, 6, 70));
      send_all_lanes(stimulus::tile(20, entry, 7, 70, 100));
      send_all_lanes(stimulus::tile(1, entry, 8, 70, 60));
      for (int k = 0; k < 38; k++) send_all_lanes(stimulus::tile(1, entry, 5, 70, k == 0 ? 30 : 0));
      wait_quiet("link order", QUICK_DRAIN);
    end
  endtask

  // Each PFB entry waits on each MSHR alone, and must not replay before
  // that MSHR's line has landed. Two four-line quads take MSHRs 0 to 7 and
  // entries 0 and 1, and tiles of those lines fill entries 2 to 39 with
  // the MSHR rotated by the round. Entries 0 and 1 are then taken again
  // after a line that two holders wait on has landed.
  task automatic case_wait_masks(int entry);
    set_rsp_ready(100);
    for (int round = 0; round < 8; round++) begin
      int row = 104 + 2 * round;
      if (errors != 0) break;
      subtest($sformatf("wait_masks_%0d", round));
      set_memory(60, 60, 100, 100);
      invalidate_all();
      send_all_lanes(block_quad(0, entry, 0, row));
      send_all_lanes(block_quad(1, entry, 2, row));
      for (int index = 2; index < 40; index++) begin
        int mshr = (index + round) % 8;
        send_all_lanes(stimulus::tile(index, entry, 2 * (mshr / 4) + mshr % 2, row + (mshr % 4) / 2));
      end
      wait_quiet("wait masks", QUICK_DRAIN);
    end

    for (int mshr = 0; mshr < 8; mshr++) begin
      int row = 104 + 2 * (mshr % 4);
      if (errors != 0) break;
      subtest($sformatf("wait_masks_low_entries_%0d", mshr));
      set_memory(100, 100, 100, 100);
      invalidate_all();
      send_all_lanes(stimulus::tile(50, entry, 8, row));
      send_all_lanes(stimulus::tile(51, entry, 8, row));
      send_all_lanes(block_quad(0, entry, 0, row, 40));
      for (int k = 0; k < 3; k++) send_all_lanes(stimulus::tile(1 + k, entry, 2 + k, row));
      // MSHRs 1 to 4 hold the quad's corners and 5 to 7 the three tiles, and
      // a new line takes MSHR 0 again
      for (int k = 0; k < 2; k++) begin
        int tile_x, tile_y;
        tile_x = mshr == 0 ? 6 : mshr < 5 ? (mshr - 1) % 2 : mshr - 3;
        tile_y = mshr == 0 ? row : mshr < 5 ? row + (mshr - 1) / 2 : row;
        send_all_lanes(stimulus::tile(10 + k, entry, tile_x, tile_y, k == 0 ? 90 : 0));
      end
      wait_quiet("wait masks, low entries", QUICK_DRAIN);
    end
  endtask

  // Forward joins into the coalescer entries. Lanes 0 to 3 keep `background`
  // lines outstanding, then lanes 4 and 5 miss on lines of their own and on
  // shared lines in the same cycles, so that each shared line is joined in
  // the cycle after it takes an entry. Entry 47 can take no join: all 48
  // MSHRs would be needed below it.
  task automatic case_coalescer_entries(int entry);
    int background[8] = '{0, 8, 16, 24, 32, 32, 32, 32};
    int own[8] = '{0, 0, 0, 0, 0, 4, 6, 7};
    set_rsp_ready(100);
    for (int round = 0; round < 8; round++) begin
      int row = 80 + round;
      if (errors != 0) break;
      subtest($sformatf("coalescer_entries_%0d", round));
      set_memory(200, 200, 100, 100);
      invalidate_all();
      clear_read_counts();
      for (int lane = 0; lane < 4; lane++)
        for (int k = 0; k < background[round] / 4; k++)
          send(lane, stimulus::tile(k, entry, lane_column(lane) + k, row));
      for (int lane = 4; lane < LANES; lane++) begin
        for (int k = 0; k < own[round]; k++)
          send(lane, stimulus::tile(k, entry, lane_column(lane) + k, row, k == 0 ? 60 : 0));
        for (int k = 0; k < 8 - own[round]; k++)
          send(lane, stimulus::tile(8 + k, entry, lane_column(4) + 8 + k, row,
                                    k == 0 && own[round] == 0 ? 60 : 0));
      end
      wait_quiet("coalescer entries", QUICK_DRAIN);
      for (int k = 0; k < 8 - own[round]; k++)
        expect_tile_reads($sformatf("round %0d shared line %0d", round, k), entry, lane_column(4) + 8 + k, row, 1);
    end
  endtask

  // A miss FIFO of the east strip is full only while its slice waits for
  // the round robin. After a lone miss of lane `last`, all six lanes miss on
  // four new lines at once, and the slices granted fifth and sixth, last + 5
  // and last, wait with four misses queued. Each lane misses on five lines a
  // round, so its FIFO pointers step on by one, and each pair of slices is
  // caught at all four pointer values over the twelve rounds.
  task automatic case_miss_fifo_full(int entry);
    set_rsp_ready(100);
    set_memory(20, 20, 100, 100);
    for (int round = 0; round < 12; round++) begin
      int last = (2 * round + 1) % 6;
      if (errors != 0) break;
      subtest($sformatf("miss_fifo_full_%0d", round));
      invalidate_all();
      for (int lane = 0; lane < LANES; lane++)
        if (lane != last) send(lane, stimulus::tile(0, entry, lane_column(lane), 100));
      wait_quiet("miss FIFO pointers", QUICK_DRAIN);
      send(last, stimulus::tile(0, entry, lane_column(last), 100));
      wait_quiet("miss FIFO round robin", QUICK_DRAIN);
      send_all_lanes(block_quad(1, entry, 8, 100));
      wait_quiet("miss FIFOs full", QUICK_DRAIN);
    end
  endtask

  // Hits and outside quads of other tracks right behind misses on new lines
  // in lane 0. The memory takes every read but returns no data until the
  // end of a trial, so no fill or replay comes near them, and each must
  // return after exactly HIT_LATENCY cycles. No two miss quads share a line,
  // and none touches tile (1, 0), which holds the line of the hit.
  task automatic case_hit_behind_misses();
    int entry;
    int miss_x[6] = '{806, 655, 335, 495, 196, 146};
    int miss_y[6] = '{188, 169, 83, 123, 203, 133};
    int miss_lines[6] = '{1, 2, 4, 4, 2, 1};
    int patterns[6][3] = '{'{0, -1, -1}, '{1, -1, -1}, '{2, -1, -1}, '{2, 3, -1}, '{5, 4, 2},
                           '{2, 1, 0}};
    entry = entry_index(0, 4);
    program_level(entry, 40'h1E_0000_0000, 1024, 256, 65);
    set_rsp_ready(100);
    subtest("hit_behind_misses");

    for (int pattern = 0; pattern < 6; pattern++)
      for (int order = 0; order < 2; order++) begin
        request_t hit, outside;
        longint first_serial, first_taken;
        int count, waited;
        string lines = "";
        string first = "hit";

        for (int k = 0; k < 3; k++)
          if (patterns[pattern][k] >= 0) begin
            if (lines.len() != 0) lines = {lines, "+"};
            lines = {lines, $sformatf("%0d", miss_lines[patterns[pattern][k]])};
          end
        if (order != 0) first = "outside";
        failure_context = $sformatf("hit_behind_misses, %s lines, %s first", lines, first);

        // Only the line of the hit is held
        set_memory(10, 20, 100, 100);
        invalidate_all();
        send(0, stimulus::quad_request(1, entry, 18, 1, 40, 200));
        wait_quiet("hit_behind_misses load", QUICK_DRAIN);
        clear_read_counts();

        // Reads are taken from here on, and their data held back (rvalid 0%)
        set_memory(10, 20, 100, 0);
        first_serial = serial;
        count = 0;
        for (int k = 0; k < 3; k++)
          if (patterns[pattern][k] >= 0) begin
            int m = patterns[pattern][k];
            send(0, stimulus::quad_request(2 + 3 * k, entry, miss_x[m], miss_y[m], 9, 9));
            count++;
          end
        hit = stimulus::quad_request(3, entry, 20, 1, 7, 7);
        hit.latency = HIT_LATENCY;
        outside = stimulus::quad_request(4, entry, 1030, 5, 7, 7);
        outside.latency = HIT_LATENCY;
        if (order == 0) begin
          send(0, hit);
          send(0, outside);
        end else begin
          send(0, outside);
          send(0, hit);
        end
        count += 2;

        // Taken back to back, or the misses are not right in front
        waited = 0;
        while (serial < first_serial + count && waited < 40) begin
          @(posedge clk);
          waited++;
        end
        @(negedge clk);
        first_taken = -1;
        for (int k = 0; k < expected[0].items.size(); k++)
          if (expected[0].items[k].serial == first_serial) first_taken = expected[0].items[k].taken;
        for (int k = 0; k < expected[0].items.size(); k++)
          if (expected[0].items[k].serial >= first_serial &&
              expected[0].items[k].taken != first_taken + (expected[0].items[k].serial - first_serial))
            fail($sformatf("request %0d of the trial taken at cycle %0d, the first at %0d: not back to back",
                           expected[0].items[k].serial - first_serial, expected[0].items[k].taken, first_taken));
        if (serial != first_serial + count)
          fail($sformatf("%0d of %0d requests taken", serial - first_serial, count));

        wait_clk(30);
        set_memory(10, 20, 100, 100);
        wait_quiet("hit_behind_misses", QUICK_DRAIN);
        expect_tile_reads("line of the hit", entry, 1, 0, 0);
        for (int k = 0; k < 3; k++)
          if (patterns[pattern][k] >= 0) begin
            int m = patterns[pattern][k];
            int tiles = 0;
            for (int tile_y = miss_y[m] >> 2; tile_y <= (miss_y[m] + 1) >> 2; tile_y++)
              for (int tile_x = miss_x[m] >> 4; tile_x <= (miss_x[m] + 1) >> 4; tile_x++) begin
                expect_tile_reads($sformatf("miss %0d", k), entry, tile_x, tile_y, 1);
                tiles++;
              end
            if (tiles != miss_lines[m]) fail($sformatf("miss %0d covers %0d lines", k, tiles));
          end
      end
    failure_context = "";
  endtask

  // A fill's tag write is forwarded to a lookup only in the fill's first
  // stage A cycle. Way 0 of set S holds L, which replaced the oldest of four
  // lines there, and L's fill through MSHR 1, behind X in MSHR 0, is the
  // last of the slice's row. With the read data held back, E misses in S,
  // takes MSHR 0 and replaces L, and R of another track, taken a few cycles
  // later, has L at corner `corner` and three new lines at the others. No
  // fill reaches the row before R's lookup, so R must miss on L and read it
  // again. A lookup corrected by the last fill without one would hit on way
  // 0 and read E's line once it has landed there.
  //
  // One slice of each row takes part at a time. A slice registers the MSHR
  // number of every fill of its row, and a fill of the other slice would
  // leave it a stale number instead of L's.
  task automatic case_stale_fill_forward(int entry);
    int line_x = 9, line_y = 97;
    set_rsp_ready(100);
    for (int corner = 0; corner < 4; corner++) begin
      subtest($sformatf("stale_fill_forward_corner_%0d", corner));
      for (int first_lane = 0; first_lane < 2; first_lane++) begin
        longint first_serial;
        int waited;
        int requests = 2 * ((LANES - first_lane + 1) / 2);
        request_t lookup;
        failure_context = $sformatf("stale_fill_forward, corner %0d, lanes from %0d", corner, first_lane);
        set_memory(10, 20, 100, 100);

        // Four lines of S, then X and L
        invalidate_all();
        for (int k = 1; k <= 4; k++)
          send_alternate_lanes(first_lane, stimulus::tile(10 + k, entry, line_x, line_y + 4 * k));
        wait_quiet("stale_fill_forward load", QUICK_DRAIN);
        send_alternate_lanes(first_lane, stimulus::tile(1, entry, line_x + 2, line_y));
        send_alternate_lanes(first_lane, stimulus::tile(2, entry, line_x, line_y));
        wait_quiet("stale_fill_forward, X and L", QUICK_DRAIN);
        clear_read_counts();

        // E, and R four idle cycles behind it, with the read data held
        set_memory(10, 20, 100, 0);
        first_serial = serial;
        send_alternate_lanes(first_lane, stimulus::tile(3, entry, line_x, line_y + 20));
        lookup = stimulus::quad_request(4, entry, 16 * (line_x - corner % 2) + 15,
                                        4 * (line_y - corner / 2) + 3, 128, 128, 4);
        send_alternate_lanes(first_lane, lookup);
        waited = 0;
        while (serial < first_serial + requests && waited < 40) begin
          @(posedge clk);
          waited++;
        end
        @(negedge clk);
        if (serial != first_serial + requests)
          fail($sformatf("%0d of %0d requests taken", serial - first_serial, requests));
        for (int lane = first_lane; lane < LANES; lane += 2) begin
          longint taken[2];
          taken = '{-1, -1};
          for (int k = 0; k < expected[lane].items.size(); k++)
            if (expected[lane].items[k].serial >= first_serial)
              taken[expected[lane].items[k].track - 3] = expected[lane].items[k].taken;
          if (taken[0] < 0 || taken[1] < taken[0] + 3)
            fail($sformatf("lane %0d: E taken at cycle %0d and R at %0d, expected 3 or more cycles apart",
                           lane, taken[0], taken[1]));
        end
        wait_clk(40);
        set_memory(10, 20, 100, 100);
        wait_quiet("stale_fill_forward", QUICK_DRAIN);

        // L read again, E and the other lines of R once
        for (int lane = first_lane; lane < LANES; lane += 2) begin
          int column = lane_column(lane) + line_x;
          expect_tile_reads($sformatf("lane %0d, L replaced", lane), entry, column, line_y, 1);
          expect_tile_reads($sformatf("lane %0d, E", lane), entry, column, line_y + 20, 1);
          for (int c = 0; c < 4; c++)
            if (c != corner)
              expect_tile_reads($sformatf("lane %0d, line of R's corner %0d", lane, c), entry,
                                column - corner % 2 + c % 2, line_y - corner / 2 + c / 2, 1);
        end
      end
    end
    failure_context = "";
  endtask

  task automatic run_lanes();
    int entry;
    case_level_entries();
    entry = entry_index(1, 5);
    program_level(entry, 40'h2A_0000_0000, 4000, 4000, 251);
    case_residency(entry);
    case_pinned_ways(entry);
    case_held_fill_corners(entry);
    case_many_outstanding(entry);
    case_credit_stalls(entry);
    case_busy_each_lane(entry);
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
    string text;
    if ($value$plusargs("test=%s", text)) test_name = text;
    if ($value$plusargs("seed=%d", seed)) ;
    stimulus::seed(seed);
    $display("BENCH test %s, seed %0d, revision %s, clk period %0.3f ns", test_name, seed,
             REVISION_B ? "B" : "A", period_ns);

    initial_reset();
    case (test_name)
      "workload":     run_workload();
      "random":       run_random();
      "directed":     run_directed();
      "backpressure": run_backpressure();
      "edges":        run_edges();
      "axi_error":    run_axi_error();
      "registers":    run_registers();
      "resets":       run_resets();
      "reset_sweep":  run_reset_sweep();
      "lanes":        run_lanes();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet("final drain");
    finish_run();
  end

  task automatic finish_run();
    $display("BENCH %0d requests, %0d AXI reads, at most %0d outstanding, worst latency %0d cycles, %0d cycles",
             accepted_total, axi_reads_total, outstanding_worst, latency_worst, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Watchdog and error limit
  initial begin
    longint limit_ns;
    limit_ns = 400_000;
    fork
      #(limit_ns * 1ns) begin
        fail("watchdog expired");
        finish_run();
      end
      begin
        wait (errors >= 30);
        $display("BENCH stopping after %0d errors", errors);
        finish_run();
      end
    join_any
  end

endmodule
