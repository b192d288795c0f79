`timescale 1ns/1ps

module iq_crosspoint_tb;

  localparam int SLOTS = 8;
  localparam int LINKS = 8;
  localparam int BF_CYCLES = 21;
  localparam int HF_CYCLES = 5376;
  localparam real REG_PERIOD = 40.0;
  localparam int ACK_CYCLES = 12;         // control block and mapping entries
  localparam int LINK_ACK_CYCLES = 18;    // link registers, over the register ring
  localparam int RING_WAIT = 20;          // clk cycles for an abandoned ring transfer
  localparam int COPY_CYCLES = 67;       // swap edge to the last entry of the copy
  localparam int START = 600;            // first stimulus after a release, in edges
  localparam int TX_LATENCY = 2 * SLOTS + 10; // lock edge to the first TX BF

  // CLOCKS
  real  clk_period = 12.4;
  logic clk = 0;
  logic reg_clk = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 12.4;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The register clock starts 7.3 ns late, so its edges never meet those of clk.
  initial begin
    #7.3;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // DESIGN AND MODEL
  logic         rst_n = 0;
  logic         reg_rst_n = 0;
  logic [7:0]   rx_valid = 0;
  logic [239:0] rx_data = 0;
  logic [7:0]   rx_parity = 0;
  logic [7:0]   rx_bf = 0;
  logic [7:0]   rx_hf = 0;
  logic         tim_strobe = 0;
  logic [19:0]  tim_frame = 0;
  logic         reg_req = 0;
  logic         reg_write = 0;
  logic [11:0]  reg_addr = 0;
  logic [31:0]  reg_wdata = 0;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [7:0]   scan_in = 0;
  wire  [7:0]   tx_valid;
  wire  [239:0] tx_data;
  wire  [7:0]   tx_parity;
  wire  [7:0]   tx_bf;
  wire  [7:0]   tx_hf;
  wire          stat_locked;
  wire          stat_alarm;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [7:0]   scan_out;

  iq_crosspoint dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rx_valid    (rx_valid),
    .rx_data     (rx_data),
    .rx_parity   (rx_parity),
    .rx_bf       (rx_bf),
    .rx_hf       (rx_hf),
    .tx_valid    (tx_valid),
    .tx_data     (tx_data),
    .tx_parity   (tx_parity),
    .tx_bf       (tx_bf),
    .tx_hf       (tx_hf),
    .tim_strobe  (tim_strobe),
    .tim_frame   (tim_frame),
    .stat_locked (stat_locked),
    .stat_alarm  (stat_alarm),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  iq_crosspoint_model model (
    .clk         (clk),
    .rst_n       (rst_n),
    .rx_valid    (rx_valid),
    .rx_data     (rx_data),
    .rx_parity   (rx_parity),
    .rx_bf       (rx_bf),
    .rx_hf       (rx_hf),
    .tim_strobe  (tim_strobe),
    .tim_frame   (tim_frame),
    .tx_valid    (tx_valid),
    .tx_data     (tx_data),
    .tx_parity   (tx_parity),
    .tx_bf       (tx_bf),
    .tx_hf       (tx_hf),
    .stat_locked (stat_locked),
    .stat_alarm  (stat_alarm)
  );

  // REGISTER JOBS
  // One process runs every access, so that the many calls in the tests stay small.
  bit          job_write = 0;
  logic [11:0] job_address = 0;
  logic [31:0] job_wdata = 0;
  bit          job_check = 0;
  logic [31:0] job_expected = 0;
  logic [31:0] job_mask = 0;
  logic [31:0] job_rdata = 0;
  bit          job_done = 0;
  bit          job_hold = 0;            // keep reg_req high through reg_rst_n
  int          jobs_posted = 0;
  int          jobs_finished = 0;
  int          ack_wait_most = 0;       // reg_clk cycles, outside resets
  int          link_ack_wait_most = 0;
  bit          ring_abandoned = 0;      // reg_rst_n hit a link-register access
  bit          ring_wait = 0;           // the open request may wait for that transfer
  realtime     last_job_end = -1.0;
  realtime     job_raise_time = 0;
  longint      job_raise_edge = 0;
  bit          ready_at_raise = 0;

  // VERDICT
  int errors = 0;

  task automatic bench_fail(input string text);
    $display("ERROR %0.1f ns: %s", $realtime, text);
    $display("BENCH FAIL %s", text);
    $finish;
  endtask

  function automatic void error(input string text);
    errors++;
    if (errors <= 25)
      $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  always @(posedge clk)
    if (errors + model.errors >= 25)
      bench_fail("too many errors");

  task automatic finish_test();
    repeat (30) @(posedge clk);
    $display("%0d register accesses, longest wait for reg_ack %0d reg_clk cycles, %0d for a link register",
             jobs_finished, ack_wait_most, link_ack_wait_most);
    if (errors + model.errors != 0)
      bench_fail($sformatf("%0d errors", errors + model.errors));
    else begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // PSEUDO-RANDOM STIMULUS
  logic [31:0] random_state = 32'h1f2e3d4c;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [29:0] container(input int link, input int frame_count, input int slot);
    logic [31:0] mixed;
    mixed = link * 32'h9e3779b1 ^ frame_count * 32'h85ebca6b ^ slot * 32'hc2b2ae35;
    mixed ^= mixed >> 15;
    mixed *= 32'h2c1b3c6d;
    mixed ^= mixed >> 12;
    mixed *= 32'h297a2d39;
    mixed ^= mixed >> 15;
    return mixed[29:0];
  endfunction

  function automatic logic [19:0] next_frame(input logic [19:0] value);
    if (value[7:0] >= 8'd149)
      return {value[19:8] + 12'd1, 8'd0};
    return {value[19:8], value[7:0] + 8'd1};
  endfunction

  // LINK FRAMERS
  bit     link_on [LINKS];
  longint link_start [LINKS];   // edge that samples the first strobe
  bit     link_start_hf [LINKS];
  int     link_first_bf [LINKS]; // framer BF of a first strobe without rx_hf
  int     link_cycle [LINKS];
  int     link_length [LINKS];
  int     link_bf [LINKS];
  int     link_sequence [LINKS];
  int     link_fill [LINKS];    // percent of slots 0 to SLOTS-1 with a container
  int     link_origin [LINKS];  // framer BF that the block counts as BF 0 after its HF strobe
  int     link_delay [LINKS];   // LINK_CONFIG.delay as programmed
  bit     link_skip [LINKS];
  bit     link_hf_next [LINKS];
  int     link_bad_parity [LINKS];
  int     link_late_valid [LINKS];
  bit     link_early_valid [LINKS]; // valid with random parity before the first strobe
  bit     link_every_cycle [LINKS]; // a BF strobe in every cycle
  longint link_missed [LINKS];  // edge that sampled the first skipped strobe
  longint link_moved [LINKS];   // edge that sampled the first strobe off the 21-cycle point
  int     link_shift [LINKS];   // edges that BFs of other lengths moved the later BF starts by
  bit     link_late_full [LINKS]; // valid in every cycle from SLOTS to 20
  longint link_last_strobe [LINKS];
  longint pulse_setup [LINKS];  // edges that sample a lone BF strobe, a second one and a lone valid
  longint pulse_strobe [LINKS];
  longint pulse_valid [LINKS];
  bit     pulse_bad [LINKS];    // that valid with bad parity
  bit     noise = 1;            // junk on inputs that the design must ignore

  always @(negedge clk) begin
    longint next_edge;
    bit strobe;
    bit valid;
    logic [29:0] data;
    next_edge = model.edge_count + 1;
    for (int l = 0; l < LINKS; l++) begin
      if (!link_on[l] && link_start[l] == next_edge) begin
        link_on[l] = 1;
        link_cycle[l] = 0;
        link_length[l] = BF_CYCLES;
        link_bf[l] = link_start_hf[l] ? 0 : link_first_bf[l];
        link_skip[l] = 0;
        link_hf_next[l] = 0;
      end
      valid = 0;
      strobe = 0;
      data = noise ? random32() : 0;
      if (!link_on[l] && link_early_valid[l])
        valid = 1;
      if (link_on[l]) begin
        strobe = link_cycle[l] == 0 && !link_skip[l];
        if (link_cycle[l] == 0) begin
          if (link_skip[l] && link_missed[l] < 0)
            link_missed[l] = next_edge;
          link_skip[l] = 0;
          if (link_hf_next[l] && strobe) begin
            link_bf[l] = 0;
            link_hf_next[l] = 0;
          end
        end
        if (link_cycle[l] < SLOTS)
          valid = (random32() % 100) < link_fill[l];
        else if (link_late_full[l])
          valid = 1;
        else if (link_late_valid[l] > 0 && random32() % 3 == 0) begin
          valid = 1;
          link_late_valid[l]--;
        end
        if (valid)
          data = container(l, link_sequence[l], link_cycle[l]);
      end
      rx_bf[l] = strobe;
      rx_hf[l] = strobe ? link_bf[l] == 0 : noise && random32() % 5 == 0;
      rx_valid[l] = valid;
      rx_data[30 * l +: 30] = data;
      if (!link_on[l])
        rx_parity[l] = random32() % 2;
      else if (valid && link_cycle[l] < SLOTS && link_bad_parity[l] > 0) begin
        rx_parity[l] = ^data;
        link_bad_parity[l]--;
      end
      else if (valid)
        rx_parity[l] = ~^data;
      else
        rx_parity[l] = noise ? random32() % 2 : 0;

      // Lone events of the counter test
      if (next_edge == pulse_setup[l] || next_edge == pulse_strobe[l]) begin
        rx_bf[l] = 1;
        rx_hf[l] = 0;
      end
      if (next_edge == pulse_valid[l]) begin
        rx_valid[l] = 1;
        rx_data[30 * l +: 30] = container(l, int'(next_edge), 1);
        rx_parity[l] = pulse_bad[l] ^ ~^rx_data[30 * l +: 30];
      end
      if (rx_bf[l])
        link_last_strobe[l] = next_edge;

      if (link_on[l]) begin
        link_cycle[l]++;
        if (link_cycle[l] >= link_length[l]) begin
          if (link_length[l] != BF_CYCLES && link_moved[l] < 0)
            link_moved[l] = next_edge + 1;
          link_shift[l] += link_length[l] - BF_CYCLES;
          link_cycle[l] = 0;
          link_length[l] = link_every_cycle[l] ? 1 : BF_CYCLES;
          link_bf[l] = (link_bf[l] + 1) % 256;
          link_sequence[l]++;
        end
      end
    end
  end

  // HUB TIMING
  bit          hub_on = 0;
  longint      hub_next = 0;        // edge that samples the next strobe
  logic [19:0] hub_frame = 0;
  bit          hub_skip = 0;
  bit          hub_wrong = 0;
  logic [19:0] hub_wrong_frame = 0;
  bit          hub_every_cycle = 0;

  always @(negedge clk) begin
    bit strobe;
    strobe = hub_on && (hub_next == model.edge_count + 1 || hub_every_cycle && hub_next <= model.edge_count);
    tim_strobe = strobe && !hub_skip;
    tim_frame = strobe && !hub_skip ? (hub_wrong ? hub_wrong_frame : hub_frame) : (noise ? random32() : 0);
    if (strobe && !hub_every_cycle) begin
      hub_next += HF_CYCLES;
      hub_frame = next_frame(hub_frame);
      hub_skip = 0;
      hub_wrong = 0;
    end
  end

  task automatic hub_lock(input longint at_edge, input logic [19:0] frame);
    hub_on = 1;
    hub_next = at_edge;
    hub_frame = frame;
    hub_skip = 0;
    hub_wrong = 0;
  endtask

  // TIME
  task automatic wait_edge(input longint target);
    while (model.edge_count < target) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic wait_edges(input int count);
    wait_edge(model.edge_count + count);
  endtask

  function automatic longint now();
    return model.edge_count;
  endfunction

  // REGISTER PORT MASTER
  int          reg_phase = 0;           // 0 idle, 1 request, 2 request dropped after the acknowledge
  bit          reg_reading = 0;
  bit          reg_captured = 0;
  logic [31:0] reg_captured_value = 0;
  bit          core_down = 1;           // core in reset or clearing at the last reg_clk edge
  realtime     ack_rise_time = -1;
  realtime     reset_fall_time = -1;
  realtime     ready_time = 0;
  bit          ready_seen = 0;
  int          request_number = 0;      // every raise, and a request held through reg_rst_n
  realtime     request_time = 0;
  int          acknowledged_number = 0; // request of the latest acknowledge

  // LATE ACKNOWLEDGE
  // A request that the core executed before rst_n fell may be acknowledged at the first or
  // second reg_clk rise after the fall. A request reaches the core no sooner than the next
  // reg_clk rise and two clk edges after its raise, so one raised less than that before the
  // fall cannot have been executed, and no request can if the core was down at the last
  // reg_clk rise.
  int          rises_after_reset = 3;   // reg_clk rises since rst_n fell, up to 3
  int          late_request = 0;        // request that may still be acknowledged
  bit          ack_late = 0;            // the latest acknowledge rose after rst_n fell

  always @(posedge clk) begin
    #1;
    if (!rst_n || model.in_reset)
      ready_seen = 0;
    else if (!ready_seen && model.core_ready()) begin
      ready_seen = 1;
      ready_time = $realtime;
    end
  end

  // A core reset between two clk edges is seen by no edge.
  always @(negedge rst_n) begin
    ready_seen = 0;
    ready_at_raise = 0;
    reset_fall_time = $realtime;
    rises_after_reset = 0;
    late_request = 0;
    if (reg_phase == 1 && acknowledged_number != request_number && !core_down
        && $realtime - request_time >= REG_PERIOD / 2.0 + 2 * clk_period)
      late_request = request_number;
  end

  always @(posedge reg_clk) begin
    core_down = !rst_n || model.in_reset || model.clearing();
    if (rises_after_reset < 3)
      rises_after_reset++;
  end

  function automatic bit waits_for_copy(input logic [11:0] address);
    return (address >= 12'h400 && address < 12'h440) || (address >= 12'h600 && address < 12'h640);
  endfunction

  task automatic post_job(input bit write, input logic [11:0] address, input logic [31:0] wdata, input bit check,
                          input logic [31:0] expected, input logic [31:0] mask);
    job_write = write;
    job_address = address;
    job_wdata = wdata;
    job_check = check;
    job_expected = expected;
    job_mask = mask;
    jobs_posted++;
    wait (jobs_finished == jobs_posted);
  endtask

  function automatic bit link_register(input logic [11:0] address);
    return model.register_stop(address) > 0;
  endfunction

  // The first request after a reg_rst_n that hit a link-register access may find its transfer
  // still on the ring.
  function automatic realtime ack_bound(input logic [11:0] address);
    realtime bound;
    bound = (link_register(address) ? LINK_ACK_CYCLES : ACK_CYCLES) * REG_PERIOD;
    if (ring_wait)
      bound += RING_WAIT * clk_period;
    return bound;
  endfunction

  // Returns job_done 0 when reg_rst_n ended the access before its acknowledge.
  initial forever begin
    realtime raised;
    realtime start;
    realtime extra;
    realtime waited;
    int count;
    wait (jobs_posted != jobs_finished);
    job_done = 0;
    job_rdata = 0;
    if ($realtime != last_job_end)
      @(negedge reg_clk);
    if (reg_rst_n) begin
      reg_req = 1;
      reg_write = job_write;
      reg_addr = job_address;
      reg_wdata = job_write ? job_wdata : random32();
      reg_phase = 1;
      reg_reading = !job_write;
      reg_captured = 0;
      model.access_begin(job_write, job_address, job_wdata);
      raised = $realtime;
      request_number++;
      request_time = raised;
      job_raise_time = raised;
      job_raise_edge = model.edge_count;
      ready_at_raise = ready_seen;
      ring_wait = ring_abandoned;
      ring_abandoned = 0;
      extra = 0;
      forever begin
        @(negedge reg_clk);
        if (!rst_n)
          ready_at_raise = 0;
        if (!reg_rst_n) begin
          model.access_abort();
          if (link_register(job_address))
            ring_abandoned = 1;
          if (!job_hold) begin
            reg_req = 0;
            reg_phase = 0;
            break;
          end
          wait (reg_rst_n === 1'b1);
          model.access_begin(job_write, job_address, job_wdata);
          raised = $realtime;
          request_number++;
          request_time = raised;
          ring_wait = ring_abandoned;
          ring_abandoned = 0;
          reg_captured = 0;
          continue;
        end
        if (reg_ack === 1'b1) begin
          job_done = 1;
          waited = $realtime - raised;
          if (ready_at_raise && !link_register(job_address) && waited > ack_wait_most * REG_PERIOD)
            ack_wait_most = int'(waited / REG_PERIOD);
          if (ready_at_raise && link_register(job_address) && waited > link_ack_wait_most * REG_PERIOD)
            link_ack_wait_most = int'(waited / REG_PERIOD);
          if ($test$plusargs("trace_access"))
            $display("%0.1f ns access to 0x%03h (write %b) waited %0.1f reg_clk cycles", $realtime, job_address, job_write, waited / REG_PERIOD);
          break;
        end
        if (waits_for_copy(job_address) && model.copy_recent(40))
          extra = COPY_CYCLES * clk_period + REG_PERIOD;
        start = raised > ready_time ? raised : ready_time;
        if (ready_seen && $realtime > start + ack_bound(job_address) + extra + 1.0)
          bench_fail($sformatf("no acknowledge of the access to 0x%03h within %0d reg_clk cycles%s%s",
                               job_address, link_register(job_address) ? LINK_ACK_CYCLES : ACK_CYCLES,
                               extra > 0 ? $sformatf(" and %0d clk cycles for the copy", COPY_CYCLES) : "",
                               ring_wait ? $sformatf(" and %0d clk cycles for an abandoned ring transfer", RING_WAIT) : ""));
      end
    end
    if (job_done) begin
      job_rdata = reg_rdata;
      model.access_end(job_rdata);
      reg_req = 0;
      reg_phase = 2;
      reg_write = random32() % 2;
      reg_addr = random32();
      reg_wdata = random32();
      count = 0;
      while (reg_ack !== 1'b0 && reg_rst_n) begin
        @(negedge reg_clk);
        count++;
        if (count > ACK_CYCLES)
          bench_fail($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", ACK_CYCLES));
      end
      reg_phase = 0;
      if (job_check && (job_rdata & job_mask) !== (job_expected & job_mask))
        error($sformatf("register 0x%03h read 0x%08h, expected 0x%08h (mask 0x%08h)", job_address, job_rdata, job_expected, job_mask));
    end
    last_job_end = $realtime;
    jobs_finished++;
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    post_job(write, address, wdata, 0, 0, 0);
    rdata = job_rdata;
    done = job_done;
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] wdata);
    post_job(1, address, wdata, 0, 0, 0);
    if (!job_done)
      bench_fail("write ended by reg_rst_n");
  endtask

  task automatic reg_read_word(input logic [11:0] address, output logic [31:0] rdata);
    post_job(0, address, 0, 0, 0, 0);
    rdata = job_rdata;
    if (!job_done)
      bench_fail("read ended by reg_rst_n");
  endtask

  // A read checked by the model, and here against a value known from the specification.
  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hffffffff);
    post_job(0, address, 0, 1, expected, mask);
    if (!job_done)
      bench_fail("read ended by reg_rst_n");
  endtask

  // PHASE-LOCKED REQUESTS
  // Both clocks return to the same phase every 31 reg_clk cycles (100 clk cycles). A request
  // raised at a reg_clk fall of one such phase is executed the same number of clk edges after
  // its raise every time, so the counter test can place events against the execution cycle.
  localparam int SLOT_EDGES = 100;
  localparam realtime SLOT_TIME = 31 * REG_PERIOD;
  realtime slot_time = -1;              // raise of slot 0
  longint  slot_edge = -1;              // clk edge count at that raise

  task automatic slots_start();
    logic [31:0] value;
    @(negedge reg_clk);
    #1;
    slot_time = $realtime - 1.0 + 2 * REG_PERIOD;
    slot_edge = -1;
    slot_access(0, 0, 12'h000, 0, value);
  endtask

  function automatic longint slot_raise_edge(input longint slot);
    return slot_edge + SLOT_EDGES * slot;
  endfunction

  // First slot whose raise is at least "margin" clk edges ahead
  function automatic longint next_slot(input int margin);
    longint slot;
    slot = longint'(($realtime - slot_time) / SLOT_TIME);
    while (slot_time + slot * SLOT_TIME - REG_PERIOD < $realtime + margin * clk_period)
      slot++;
    return slot;
  endfunction

  task automatic slot_access(input longint slot, input bit write, input logic [11:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata);
    realtime raise;
    raise = slot_time + slot * SLOT_TIME;
    if ($realtime > raise - REG_PERIOD + 0.5)
      bench_fail($sformatf("slot %0d of the phase-locked requests missed", slot));
    #(raise - REG_PERIOD + 1.0 - $realtime);
    post_job(write, address, wdata, 0, 0, 0);
    rdata = job_rdata;
    if (!job_done)
      bench_fail("phase-locked access ended by reg_rst_n");
    if (job_raise_time < raise - 0.01 || job_raise_time > raise + 0.01)
      bench_fail($sformatf("phase-locked request raised at %0.3f ns, not at %0.3f ns", job_raise_time, raise));
    if (slot_edge < 0)
      slot_edge = job_raise_edge - SLOT_EDGES * slot;
    else if (job_raise_edge != slot_raise_edge(slot))
      bench_fail("the clocks lost their phase; the counter test needs clk at 12.4 ns");
  endtask

  // EVENT HISTORY
  // The model's certain events of each counter, totalled at every edge, for the exact checks
  localparam int HISTORY = 1024;
  longint total_history [34][HISTORY];

  always @(posedge clk) begin
    #1;
    for (int c = 0; c < 34; c++)
      total_history[c][model.edge_count % HISTORY] = model.event_total[c];
  end

  function automatic longint events_by(input int counter, input longint edge_number);
    if (edge_number > now() || edge_number <= now() - HISTORY + 8) begin
      $display("BENCH FAIL event history asked for edge %0d at edge %0d", edge_number, now());
      $finish;
    end
    return total_history[counter][edge_number % HISTORY];
  endfunction

  // REGISTER PORT CHECKS
  bit reg_checking = 0;

  always @(negedge reg_clk) begin
    #1;
    if (reg_checking) begin
      if (!reg_rst_n) begin
        if (reg_ack !== 1'b0 || reg_rdata !== 32'd0)
          error($sformatf("reg_ack %b reg_rdata 0x%08h in reg_rst_n", reg_ack, reg_rdata));
      end
      else begin
        if (reg_ack !== 1'b1 && reg_rdata !== 32'd0)
          error($sformatf("reg_rdata 0x%08h while reg_ack is %b", reg_rdata, reg_ack));
        if (reg_ack === 1'b1) begin
          if (reg_phase == 0)
            error("reg_ack high without a request");
          else if (!reg_reading && reg_rdata !== 32'd0)
            error($sformatf("reg_rdata 0x%08h after a write", reg_rdata));
          else if (reg_reading && !reg_captured) begin
            reg_captured = 1;
            reg_captured_value = reg_rdata;
          end
          else if (reg_reading && reg_rdata !== reg_captured_value)
            error("reg_rdata changed while reg_ack was high");
        end
      end
    end
  end

  // The master lowers its request at the fall of reg_clk that shows reg_ack, before the check
  // above runs, so the rise is judged here.
  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    ack_late = reg_rst_n && (core_down || !rst_n);
    model.acknowledge_seen(ack_late);
    if (reg_checking && ack_late && rises_after_reset > 2)
      error("reg_ack rose while the core was in reset or clearing its buffers");
    else if (reg_checking && ack_late && (reg_phase != 1 || request_number != late_request))
      error($sformatf("reg_ack rose at reg_clk edge %0d after rst_n fell, for a request that the core cannot have executed before the fall",
                      rises_after_reset));
    if (ack_late)
      late_request = 0;
    acknowledged_number = request_number;
  end

  // Whether the access just ended was executed before the latest core reset
  function automatic bit executed_before_reset();
    return ack_rise_time > job_raise_time && (ack_rise_time < reset_fall_time || ack_late);
  endfunction

  // SLOT-0 READS
  // The reader asserts at each slot-0 read that its copy of the write BF index equals the
  // ingress's own. The bench counts the reads, so that a run shows it reached them.
  int copy_checks = 0;

  for (genvar l = 0; l < LINKS; l++) begin : gen_copy_count
    always @(negedge clk)
      if (model.checking && rst_n && model.first_read(model.edge_count + 1, (l >> 1) & 1))
        copy_checks++;
  end

  // LINK AND HUB DEFAULTS
  task automatic links_idle();
    for (int l = 0; l < LINKS; l++) begin
      link_on[l] = 0;
      link_start[l] = -1;
      link_start_hf[l] = 1;
      link_first_bf[l] = 1;
      link_cycle[l] = 0;
      link_length[l] = BF_CYCLES;
      link_bf[l] = 0;
      link_sequence[l] = 0;
      link_fill[l] = 0;
      link_skip[l] = 0;
      link_hf_next[l] = 0;
      link_bad_parity[l] = 0;
      link_late_valid[l] = 0;
      link_early_valid[l] = 0;
      link_every_cycle[l] = 0;
      link_missed[l] = -1;
      link_moved[l] = -1;
      link_shift[l] = 0;
      link_origin[l] = 0;
      link_delay[l] = 0;
      link_late_full[l] = 0;
      link_last_strobe[l] = -1;
      pulse_setup[l] = -1;
      pulse_strobe[l] = -1;
      pulse_valid[l] = -1;
      pulse_bad[l] = 0;
    end
    hub_on = 0;
    hub_skip = 0;
    hub_wrong = 0;
    hub_every_cycle = 0;
  endtask

  // RESETS
  // Both resets fall after time 0, so that flip-flops with an asynchronous reset see an edge.
  // A later test of the same run starts from both resets asserted in mid-cycle.
  bit powered = 0;

  task automatic power_on();
    if (powered) begin
      @(posedge clk);
      #3.1;
      rst_n = 0;
      reg_rst_n = 0;
      links_idle();
      scan_mode = 0;
      repeat (4) @(posedge clk);
      @(negedge reg_clk);
      reg_rst_n = 1;
      @(negedge clk);
      rst_n = 1;
      @(posedge clk);
      #1;
      return;
    end
    powered = 1;
    rst_n = 1;
    reg_rst_n = 1;
    #1;
    rst_n = 0;
    reg_rst_n = 0;
    repeat (4) @(posedge clk);
    reg_checking = 1;
    model.checking = 1;
    @(negedge reg_clk);
    reg_rst_n = 1;
    @(negedge clk);
    rst_n = 1;
    @(posedge clk);
    #1;
  endtask

  // Asserted in the middle of a clk cycle, released on a falling edge.
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #3.1;
    rst_n = 0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    @(posedge clk);
    #1;
  endtask

  task automatic links_off();
    for (int l = 0; l < LINKS; l++) begin
      link_on[l] = 0;
      link_start[l] = -1;
    end
  endtask

  // MAPPING
  function automatic logic [31:0] entry(input int link, input int slot);
    return 32'h100 | (link << 4) | slot;
  endfunction

  function automatic logic [11:0] map_at(input int output_link, input int slot);
    return 12'h400 + 8 * output_link + slot;
  endfunction

  function automatic logic [11:0] active_at(input int output_link, input int slot);
    return 12'h600 + 8 * output_link + slot;
  endfunction

  // Edges from the slot-0 read of group 0 to that of the link's own group, which is bit 1 of
  // the link number
  function automatic int group_lead(input int link);
    return ((link >> 1) & 1) * SLOTS;
  endfunction

  // Link "index" (0 to 3) of a group, in link order
  function automatic int group_link(input int group, input int index);
    return ((index & 2) << 1) | (group << 1) | (index & 1);
  endfunction

  // Framer BFs from the first strobe, rounded down, for an edge after any BF of another length
  function automatic longint link_frames(input int link, input longint edge_number);
    longint lead;
    lead = edge_number - link_start[link] - link_shift[link];
    return lead >= 0 ? lead / BF_CYCLES : -((BF_CYCLES - 1 - lead) / BF_CYCLES);
  endfunction

  // Delay that puts the read of link l at the given distance behind its latest write. The
  // links of group 1 take w SLOTS edges after those of group 0. The link counts BF 0 at framer
  // BF link_origin since its HF strobe.
  function automatic int delay_for(input int link, input longint lock, input int distance);
    return (distance - (link_frames(link, lock + group_lead(link)) - link_origin[link])) & 63;
  endfunction

  task automatic links_full(input longint first, input int spacing);
    for (int l = 0; l < LINKS; l++) begin
      link_start[l] = first + spacing * l;
      link_start_hf[l] = 1;
      link_fill[l] = 100;
    end
  endtask

  task automatic wait_aligned(input logic [7:0] links = 8'hff);
    logic [31:0] value;
    for (int l = 0; l < LINKS; l++) begin
      if (!links[l])
        continue;
      value = 0;
      while (value[0] !== 1'b1) begin
        wait_edges(BF_CYCLES * 4);
        reg_read_word(12'h010 + l, value);
      end
    end
  endtask

  // THROUGHPUT
  bit measuring = 0;
  int measured_frames = 0;
  int measured_containers = 0;

  always @(negedge clk)
    if (measuring && rst_n) begin
      if (tx_bf[0] === 1'b1)
        measured_frames++;
      if (measured_frames > 0 && measured_frames <= 32)
        for (int o = 0; o < LINKS; o++)
          measured_containers += tx_valid[o] === 1'b1;
    end

  // TESTS
  `include "iq_crosspoint_tests.svh"

  // A run names one test, or several separated by commas, each starting from both resets.
  string test_list = "workload";
  string test_names [$];
  int    watchdog_us = 0;

  // Each test's own limit, about one and a half times its length
  function automatic int test_limit_us(input string name);
    case (name)
      "workload": return 100;
      "remap": return 150;
      "delays": return 150;
      "strobes": return 200;
      "resets": return 200;
      "clear_end": return 40;
      "errors": return 170;
      "saturate": return 1300;
      "saturate_dropped": return 2000;
      "saturate_hazard": return 26000;
      "counter_cycles": return 1000;
      "read_core_reset": return 500;
      "mappings": return 600;
      "rephase": return 80;
      "relocks": return 150;
      "hub_renumber": return 520;
      "unknown_bf": return 160;
      "port_reset_wait": return 60;
      "swap_during_copy": return 150;
      "swap_cancel": return 300;
      "relock_copy": return 440;
      "map_order": return 420;
      "buffer_parity": return 100;
      "ring_port_reset": return 800;
      "ring_phase_table": return 100;
      "ring_reset_wait": return 300;
      "ring_core_reset": return 500;
      "ring_back_to_back": return 200;
      "bf_copy": return 200;
      default: return 0;
    endcase
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "remap": test_remap();
      "delays": test_delays();
      "strobes": test_strobes();
      "resets": test_resets();
      "clear_end": test_clear_end();
      "errors": test_errors();
      "saturate": test_saturate();
      "saturate_dropped": test_saturate_dropped();
      "saturate_hazard": test_saturate_hazard();
      "counter_cycles": test_counter_cycles();
      "read_core_reset": test_read_core_reset();
      "mappings": test_mappings();
      "rephase": test_rephase();
      "relocks": test_relocks();
      "hub_renumber": test_hub_renumber();
      "unknown_bf": test_unknown_bf();
      "port_reset_wait": test_port_reset_wait();
      "swap_during_copy": test_swap_during_copy();
      "swap_cancel": test_swap_cancel();
      "relock_copy": test_relock_copy();
      "map_order": test_map_order();
      "buffer_parity": test_buffer_parity();
      "ring_port_reset": test_ring_port_reset();
      "ring_phase_table": test_ring_phase_table();
      "ring_reset_wait": test_ring_reset_wait();
      "ring_core_reset": test_ring_core_reset();
      "ring_back_to_back": test_ring_back_to_back();
      "bf_copy": test_bf_copy();
      default: bench_fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int first;
    links_idle();
    void'($value$plusargs("test=%s", test_list));
    first = 0;
    for (int i = 0; i <= test_list.len(); i++)
      if (i == test_list.len() || test_list[i] == ",") begin
        test_names.push_back(test_list.substr(first, i - 1));
        first = i + 1;
      end
    foreach (test_names[i]) begin
      if (test_limit_us(test_names[i]) == 0)
        bench_fail($sformatf("unknown test %s", test_names[i]));
      watchdog_us += test_limit_us(test_names[i]);
    end
    foreach (test_names[i]) begin
      $display("test %s", test_names[i]);
      run_test(test_names[i]);
    end
    finish_test();
  end

  // WATCHDOG
  initial begin
    wait (watchdog_us != 0);
    #(watchdog_us * 1000);
    bench_fail($sformatf("watchdog: the run did not finish in %0d us", watchdog_us));
  end

endmodule
