  // COMMON STEPS
  longint lock_edge = 0;

  task automatic program_identity_map();
    for (int o = 0; o < LINKS; o++)
      for (int j = 0; j < SLOTS; j++)
        reg_write_word(map_at(o, j), entry(o, j));
  endtask

  task automatic program_delays(input longint lock, input int first_distance, input int step);
    for (int l = 0; l < LINKS; l++) begin
      link_delay[l] = delay_for(l, lock, first_distance + step * l);
      reg_write_word(12'h008 + l, 32'h100 | link_delay[l]);
    end
  endtask

  // Full maps for the TX checks. Map 0 sends every input slot to the same output slot. Maps 1
  // to 3 differ from it and from each other in every entry, and take slots 0 and 1 of output 0
  // from slot 7 of group 1, the last capture of a BF.
  function automatic logic [8:0] map_item(input int map, input int output_link, input int slot);
    if (map == 0)
      return entry(output_link, slot);
    if (output_link == 0 && slot < 2)
      return entry(group_link(1, (map + slot) % 4), 7);
    return entry((output_link + slot + 3 * map) % 8, (output_link + 2 * slot + 5 * map) % 8);
  endfunction

  task automatic program_map(input int map);
    for (int o = 0; o < LINKS; o++)
      for (int j = 0; j < SLOTS; j++)
        reg_write_word(map_at(o, j), map_item(map, o, j));
  endtask

  // Framer BF that link l gives in hub BF "number" of the timing locked at "lock", with the
  // distance of the read
  function automatic longint read_frame(input int link, input longint lock, input longint number, output int distance);
    longint latest;
    latest = link_frames(link, lock + BF_CYCLES * number + group_lead(link));
    distance = ((latest - link_origin[link]) - (number % 256 - link_delay[link])) & 63;
    return latest - distance;
  endfunction

  // Checks slots 0 to SLOTS-1 of every output in the TX BF built from hub BF "number" against
  // the map, with the links in "live" enabled and aligned at their reads.
  task automatic check_tx_bf(input longint lock, input longint number, input int map, input logic [7:0] live, input string label);
    longint first;
    logic [8:0] item;
    int source;
    int distance;
    bit expect_valid;
    logic [29:0] expected;
    logic [29:0] seen;
    first = lock + TX_LATENCY + BF_CYCLES * number;
    if (now() >= first)
      bench_fail($sformatf("%s: the check of hub BF %0d began after its TX BF", label, number));
    for (int j = 0; j < SLOTS; j++) begin
      wait_edge(first + j);
      for (int o = 0; o < LINKS; o++) begin
        item = map_item(map, o, j);
        source = item[6:4];
        expected = container(source, int'(read_frame(source, lock, number, distance)), item[2:0]);
        expect_valid = live[source] && distance >= 1 && distance <= 62;
        seen = tx_data[30 * o +: 30];
        if (tx_bf[o] !== (j == 0))
          error($sformatf("%s: TX %0d, hub BF %0d slot %0d: tx_bf %b", label, o, number, j, tx_bf[o]));
        if (expect_valid && (tx_valid[o] !== 1'b1 || seen !== expected))
          error($sformatf("%s: TX %0d, hub BF %0d slot %0d from link %0d slot %0d (map %0d): expected 0x%08h, seen valid %b 0x%08h",
                          label, o, number, j, source, item[2:0], map, expected, tx_valid[o], seen));
        else if (!expect_valid && tx_valid[o] !== 1'b0)
          error($sformatf("%s: TX %0d, hub BF %0d slot %0d from link %0d slot %0d: expected empty, seen 0x%08h",
                          label, o, number, j, source, item[2:0], seen));
      end
    end
  endtask

  function automatic longint later(input longint earliest, input int margin);
    return earliest > now() + margin ? earliest : now() + margin;
  endfunction

  task automatic hf_at_bf_128(input int link);
    while (link_bf[link] != 127)
      wait_edges(BF_CYCLES);
    link_hf_next[link] = 1;
  endtask

  task automatic wait_link_cycle(input int link, input int cycle);
    do
      wait_edges(1);
    while (link_cycle[link] != cycle);
  endtask

  // The window is printed too, so that power can be taken over the steady traffic alone.
  task automatic measure_throughput();
    measured_frames = 0;
    measured_containers = 0;
    measuring = 1;
    while (measured_frames == 0)
      wait_edges(1);
    $display("FIGURE steady_from_ns %0.1f", $realtime);
    while (measured_frames <= 32)
      wait_edges(1);
    measuring = 0;
    $display("FIGURE steady_to_ns %0.1f", $realtime);
    if (measured_containers % 32 == 0)
      $display("FIGURE containers_per_frame %0d", measured_containers / 32);
    else
      $display("FIGURE containers_per_frame %0.3f", measured_containers / 32.0);
    if (measured_containers != 32 * 64)
      error($sformatf("%0d containers in 32 TX BFs, expected %0d", measured_containers, 32 * 64));
  endtask

  // WORKLOAD
  // Every link full, every output slot mapped once (slot j of output o from link o+j,
  // slot o+2j), each link read at its own distance.
  task automatic test_workload();
    longint released;
    power_on();
    released = model.release_edge;
    links_full(released + START, 5);
    lock_edge = released + 3200;
    program_delays(lock_edge, 8, 7);
    for (int o = 0; o < LINKS; o++)
      for (int j = 0; j < SLOTS; j++)
        reg_write_word(map_at(o, j), entry((o + j) % 8, (o + 2 * j) % 8));
    reg_write_word(12'h001, 1);
    reg_expect(12'h000, 32'h0808);
    reg_expect(12'h001, 32'h1, 32'h11);
    if (now() > lock_edge - 40)
      bench_fail("set-up ran past the lock");
    hub_lock(lock_edge, {12'd100, 8'd7});
    wait_edge(lock_edge + 5);
    reg_expect(12'h002, {1'b1, 11'd0, 12'd100, 8'd7});

    wait_aligned();
    wait_edges(2 * BF_CYCLES);
    measure_throughput();

    for (int l = 0; l < LINKS; l++) begin
      reg_expect(12'h020 + 4 * l, 0);
      reg_expect(12'h021 + 4 * l, 0);
      reg_expect(12'h022 + 4 * l, 1);
    end
    reg_expect(12'h003, 0);
    reg_expect(active_at(7, 7), entry(6, 5));
  endtask

  // BROADCAST, SWAPS AND A HITLESS REMAP
  task automatic test_remap();
    longint released;
    longint boundary;
    power_on();
    released = model.release_edge;
    links_full(released + START, 3);

    // Link 2 slot 5 goes to slot 3 of every output and to every slot of output 0.
    for (int o = 0; o < LINKS; o++)
      reg_write_word(map_at(o, 3), entry(2, 5));
    for (int j = 0; j < SLOTS; j++)
      if (j != 3)
        reg_write_word(map_at(0, j), entry(2, 5));
    for (int o = 1; o < LINKS; o++) begin
      reg_write_word(map_at(o, 0), entry((3 * o) % 8, o));
      reg_write_word(map_at(o, 6), entry((o + 4) % 8, (o + 6) % 8));
    end

    // Swap before lock: at once. The next write waits for the copy and must survive it.
    reg_write_word(12'h001, 1);
    reg_write_word(map_at(6, 7), entry(7, 7));
    reg_expect(active_at(0, 4), entry(2, 5));
    reg_expect(map_at(6, 7), entry(7, 7));
    reg_expect(map_at(0, 4), entry(2, 5));
    reg_expect(active_at(6, 7), 0);
    reg_expect(12'h001, 32'h1, 32'h11);
    reg_write_word(12'h001, 1);
    reg_expect(12'h001, 32'h1, 32'h11);

    lock_edge = later(released + START + 20, 40);
    hub_lock(lock_edge, {12'd4095, 8'd149});
    program_delays(lock_edge, 20, 5);
    wait_edge(lock_edge + 5);
    reg_expect(12'h002, {1'b1, 11'd0, 12'd4095, 8'd149});
    wait_aligned();
    wait_edges(10 * BF_CYCLES);

    // Pending swap, cancelled, requested again, with the one-entry remap written meanwhile.
    boundary = lock_edge + HF_CYCLES;
    reg_write_word(12'h001, 0);
    reg_expect(12'h001, 32'h11, 32'h11);
    reg_write_word(map_at(6, 7), 0);
    reg_write_word(12'h001, 1);
    reg_expect(12'h001, 32'h01, 32'h11);
    reg_write_word(12'h001, 0);
    reg_write_word(map_at(5, 3), entry(4, 1));
    reg_expect(map_at(5, 3), entry(4, 1));
    reg_expect(active_at(5, 3), entry(2, 5));
    reg_expect(12'h001, 32'h11, 32'h31);
    if (now() > boundary - 150)
      bench_fail("remap requests ran into the swap point");

    wait_edge(boundary - 60);
    reg_expect(12'h002, {1'b1, 11'd0, 12'd4095, 8'd149});
    // BANK is answered during the copy, so the copy may still show after the write.
    wait_edge(boundary + 6);
    reg_expect(12'h001, 32'h20, 32'h31);
    reg_write_word(12'h001, 0);
    reg_expect(12'h001, 32'h00, 32'h11);
    reg_expect(active_at(5, 3), entry(4, 1));
    wait_edge(boundary + 4 * BF_CYCLES);

    // Request and cancel once more, then read the result of the swap
    reg_write_word(12'h001, 1);
    reg_write_word(12'h001, 0);
    reg_expect(12'h001, 32'h00, 32'h31);
    reg_expect(active_at(5, 3), entry(4, 1));
    reg_expect(map_at(5, 3), entry(4, 1));
    reg_expect(active_at(6, 3), entry(2, 5));
    reg_expect(map_at(6, 7), 0);
    reg_expect(12'h002, {1'b1, 11'd0, 12'd0, 8'd0});
    reg_expect(12'h003, 0);
    wait_edges(6 * BF_CYCLES);
  endtask

  // DELAYS AND DISTANCES
  // Link l starts "ahead" BFs and "phase" cycles before the t0 of its group, so links 0 and 4
  // write slot 0 exactly at their own t0 and links 1 and 6 one edge after it. Links 4 and 5 sit
  // at distances 0 and 63 and read empty, the others at 1 and 62 and pass.
  task automatic test_delays();
    longint released;
    longint relock;
    int ahead [LINKS] = '{65, 61, 67, 63, 64, 64, 64, 64};
    int phase [LINKS] = '{0, 20, 7, 13, 0, 5, 20, 11};
    int delay [LINKS] = '{0, 1, 62, 63, 0, 63, 62, 1};
    logic [31:0] value;
    power_on();
    released = model.release_edge;
    lock_edge = released + 3200;
    for (int l = 0; l < LINKS; l++) begin
      link_start[l] = lock_edge + group_lead(l) - BF_CYCLES * ahead[l] - phase[l];
      link_start_hf[l] = 1;
      link_fill[l] = 100;
    end
    for (int l = 0; l < LINKS; l++)
      reg_write_word(12'h008 + l, 32'h100 | delay[l]);
    program_identity_map();
    reg_write_word(map_at(0, 7), entry(3, 0));
    reg_write_word(12'h001, 1);
    if (now() > lock_edge - 40)
      bench_fail("set-up ran past the lock");
    hub_lock(lock_edge, {12'd5, 8'd3});
    wait_aligned();
    wait_edges(4 * BF_CYCLES);
    for (int l = 0; l < LINKS; l++) begin
      reg_expect(12'h008 + l, 32'h100 | delay[l]);
      if (l != 4 && l != 5)
        reg_expect(12'h023 + 4 * l, 0);
    end

    // Delay changes in mid-BF, one into a hazard and back
    reg_write_word(12'h00e, 32'h100 | 20);
    wait_edges(3 * BF_CYCLES + 5);
    reg_write_word(12'h00a, 32'h100 | 30);
    wait_edges(2 * BF_CYCLES + 11);
    reg_write_word(12'h008, 32'h100 | 63);
    wait_edges(3 * BF_CYCLES);
    reg_write_word(12'h008, 32'h100);
    wait_edges(2 * BF_CYCLES);

    // Delay changes that land at every phase of the BF
    for (int i = 0; i < 12; i++) begin
      reg_write_word(12'h00e, 32'h100 | (i % 2 == 0 ? 24 : 20));
      wait_edges(BF_CYCLES + 2 * i);
    end

    // Link 7 at distance 0 while its write index runs through more than 16 values
    reg_write_word(12'h03f, 0);
    reg_write_word(12'h00f, 32'h100 | delay_for(7, lock_edge, 0));
    wait_edges(20 * BF_CYCLES);
    reg_write_word(12'h00f, 32'h101);
    reg_read_word(12'h03f, value);
    if (value < 18)
      error($sformatf("HAZARD[7] counted %0d BFs read at distance 0, expected at least 18", value));
    wait_edges(2 * BF_CYCLES);

    // Enable off and on again in mid-BF
    reg_write_word(12'h00f, 32'h001);
    wait_edges(3 * BF_CYCLES + 7);
    reg_write_word(12'h00f, 32'h101);
    wait_edges(4 * BF_CYCLES);
    for (int l = 0; l < LINKS; l++)
      reg_read_word(12'h023 + 4 * l, value);

    // Disabled links count no hazard
    reg_write_word(12'h00c, 32'h000);
    wait_edges(2 * BF_CYCLES);
    reg_read_word(12'h033, value);
    if (value == 0)
      error("HAZARD[4] did not count the BFs read at distance 0");
    wait_edges(5 * BF_CYCLES);
    reg_expect(12'h033, value);
    reg_write_word(12'h00d, 32'h03f);
    reg_write_word(12'h037, 32'h0);
    reg_write_word(12'h004, 32'h20);
    wait_edges(5 * BF_CYCLES);
    reg_expect(12'h037, 0);
    reg_expect(12'h004, 32'h00, 32'h20);
    reg_write_word(12'h00c, 32'h100);
    reg_write_word(12'h00d, 32'h13f);

    // Early strobe: the timer relocks and the TX BFs follow it. The new T is one edge later in
    // the BF, so links 1 and 6 then write slot 0 exactly at their own t0, and both are set to
    // distance 1, which must pass.
    relock = now() + 300;
    relock += ((lock_edge + 1 - relock) % BF_CYCLES + BF_CYCLES) % BF_CYCLES;
    if ((relock - lock_edge) % BF_CYCLES != 1)
      bench_fail("relock edge not one past the BF phase of the lock");
    reg_write_word(12'h009, 32'h100 | delay_for(1, relock, 1));
    reg_write_word(12'h00e, 32'h100 | delay_for(6, relock, 1));
    if (now() > relock - 40)
      bench_fail("delay writes ran past the relock");
    hub_lock(relock, {12'd77, 8'd100});
    wait_edge(relock + 40);
    reg_expect(12'h002, {1'b1, 11'd0, 12'd77, 8'd100});
    reg_expect(12'h003, 32'h0000_0001);
    reg_write_word(12'h027, 0);
    reg_write_word(12'h03b, 0);
    wait_edges(8 * BF_CYCLES);
    reg_expect(12'h027, 0);
    reg_expect(12'h03b, 0);
    for (int l = 0; l < LINKS; l++)
      reg_read_word(12'h023 + 4 * l, value);
    reg_read_word(12'h004, value);
  endtask

  // STROBE FAULTS AND TIMER EVENTS
  task automatic test_strobes();
    longint released;
    longint boundary;
    logic [31:0] value;
    power_on();
    released = model.release_edge;
    links_full(released + START, 4);
    link_start_hf[6] = 0;

    // HF strobes at the BF that would be BF 128, on links whose count follows the framer,
    // links 4 to 6 in the middle of the cases below and links 2 and 3 after their own HF strobes
    fork
      hf_at_bf_128(4);
      hf_at_bf_128(5);
      hf_at_bf_128(6);
    join_none

    program_identity_map();
    reg_write_word(12'h001, 1);
    lock_edge = later(released + START + 100, 40);
    hub_lock(lock_edge, {12'd17, 8'd149});
    program_delays(lock_edge, 30, 1);

    // Link 6 has no BF number until its HF strobe
    wait_aligned(8'hbf);
    wait_edges(3 * BF_CYCLES);

    // Early BF strobe at cycle 5
    wait_link_cycle(0, 2);
    link_length[0] = 5;
    wait_edges(2 * BF_CYCLES);

    // Late BF strobe, 3 cycles after the 21-cycle point
    wait_link_cycle(1, 10);
    link_length[1] = BF_CYCLES + 3;
    wait_edges(2 * BF_CYCLES);

    // HF strobe at the 21-cycle point of a BF that is not BF 0
    wait_link_cycle(2, 4);
    link_hf_next[2] = 1;
    wait_edges(2 * BF_CYCLES);

    // HF strobe in mid-BF
    wait_link_cycle(3, 3);
    link_length[3] = 12;
    link_hf_next[3] = 1;
    wait_edges(2 * BF_CYCLES);

    // Missing BF strobe: no re-phase, but the BF number is lost
    wait_link_cycle(4, 6);
    link_skip[4] = 1;
    wait_edges(2 * BF_CYCLES);

    // A strobe in every cycle for 30 cycles
    wait_link_cycle(7, 20);
    for (int i = 0; i < 30; i++) begin
      link_length[7] = 1;
      wait_edges(1);
    end
    wait_edges(2 * BF_CYCLES);

    reg_expect(12'h022, 2);
    reg_expect(12'h026, 2);
    reg_expect(12'h02a, 2);
    reg_expect(12'h02e, 2);
    fork
      hf_at_bf_128(2);
      hf_at_bf_128(3);
    join_none
    reg_read_word(12'h032, value);
    reg_read_word(12'h036, value);
    reg_read_word(12'h03a, value);
    reg_expect(12'h03e, 30);
    reg_expect(12'h010, 0);
    reg_read_word(12'h014, value);

    // Links 0, 1 and 7 lost their BF numbers. An HF strobe at the next BF brings them back.
    link_hf_next[0] = 1;
    link_hf_next[1] = 1;
    link_hf_next[7] = 1;

    // The re-phased links come back 64 BFs later
    for (int l = 0; l < LINKS; l++)
      reg_read_word(12'h023 + 4 * l, value);
    wait_edges(66 * BF_CYCLES);
    for (int l = 0; l < LINKS; l++)
      reg_read_word(12'h023 + 4 * l, value);
    reg_expect(12'h010, 1);
    reg_expect(12'h017, 1);

    // On-time strobe with another frame number: counted, and TIMER takes the number
    boundary = lock_edge + HF_CYCLES;
    if (now() > boundary - 100)
      bench_fail("strobe cases ran into the HF boundary");
    hub_wrong = 1;
    hub_wrong_frame = {12'd17, 8'd149};
    wait_edge(boundary + 40);
    reg_expect(12'h002, {1'b1, 11'd0, 12'd17, 8'd149});
    reg_expect(12'h003, 32'h0001_0000);

    // Late strobe: relock
    hub_lock(boundary + 400, {12'd300, 8'd20});
    wait_edge(boundary + 440);
    reg_expect(12'h002, {1'b1, 11'd0, 12'd300, 8'd20});
    reg_expect(12'h003, 32'h0001_0001);
    reg_expect(12'h004, 32'h13, 32'h13);
    wait_edges(6 * BF_CYCLES);
    for (int l = 0; l < LINKS; l++) begin
      reg_read_word(12'h022 + 4 * l, value);
      reg_read_word(12'h023 + 4 * l, value);
    end
  endtask

  // RESETS
  task automatic bring_up(input longint released, input int distance);
    links_full(released + START, 6);
    program_identity_map();
    reg_write_word(12'h001, 1);
    lock_edge = later(released + START + 30, 40);
    hub_lock(lock_edge, {12'd40, 8'd0});
    program_delays(lock_edge, distance, 2);
  endtask

  // Stop the links and the hub before the clear ends, and start them after it.
  task automatic restart_traffic(input longint released);
    wait_edge(released + 400);
    links_off();
    hub_on = 0;
    for (int l = 0; l < LINKS; l++)
      link_start[l] = released + START + 6 * l;
  endtask

  task automatic test_resets();
    longint released;
    logic [31:0] value;
    bit done;
    power_on();
    released = model.release_edge;
    bring_up(released, 12);
    wait_aligned();
    wait_edges(4 * BF_CYCLES);

    // reg_rst_n in mid-write, then the same write in the first reg_clk cycle after it
    fork
      reg_access(1, 12'h00b, 32'h100 | delay_for(3, lock_edge, 40), value, done);
      begin
        wait (reg_req === 1'b1);
        #50;
        reg_rst_n = 0;
        #(3 * REG_PERIOD);
        @(posedge reg_clk);
        #3;
        reg_rst_n = 1;
      end
    join
    if (done)
      bench_fail("the write finished before reg_rst_n");
    reg_write_word(12'h00b, 32'h100 | delay_for(3, lock_edge, 40));
    reg_expect(12'h00b, 32'h100 | delay_for(3, lock_edge, 40));

    // reg_rst_n in mid-read; a stale acknowledge must not answer the next read
    fork
      reg_access(0, 12'h002, 0, value, done);
      begin
        wait (reg_req === 1'b1);
        #90;
        reg_rst_n = 0;
        #(2 * REG_PERIOD);
        @(posedge reg_clk);
        #11;
        reg_rst_n = 1;
      end
    join
    reg_expect(12'h000, 32'h0808);

    // reg_rst_n with reg_req held high: a new request once the reset ends
    job_hold = 1;
    fork
      reg_access(1, 12'h00c, 32'h100 | delay_for(4, lock_edge, 50), value, done);
      begin
        wait (reg_req === 1'b1);
        #70;
        reg_rst_n = 0;
        #(2 * REG_PERIOD);
        reg_rst_n = 1;
      end
    join
    job_hold = 0;
    if (!done)
      bench_fail("the write held through reg_rst_n was not acknowledged");
    reg_expect(12'h00c, 32'h100 | delay_for(4, lock_edge, 50));

    // reg_rst_n with no request
    @(posedge reg_clk);
    #13;
    reg_rst_n = 0;
    #(2 * REG_PERIOD);
    reg_rst_n = 1;
    reg_expect(12'h00b, 32'h100 | delay_for(3, lock_edge, 40));
    wait_edges(4 * BF_CYCLES);

    // rst_n in mid-traffic and mid-write: the write is executed once the core is ready
    reg_write_word(12'h009, 32'h105);
    fork
      reg_write_word(map_at(2, 2), entry(5, 5));
      begin
        wait (reg_req === 1'b1);
        repeat (2) @(posedge clk);
        core_reset(10);
        restart_traffic(model.release_edge);
      end
    join
    released = model.release_edge;
    reg_expect(map_at(2, 2), entry(5, 5));
    reg_expect(active_at(2, 2), 0);
    reg_expect(12'h009, 0);
    reg_expect(12'h002, 0, 32'h8000_0000);
    reg_expect(12'h001, 0);
    reg_expect(12'h005, 32'h7f);
    reg_read_word(12'h004, value);
    reg_expect(12'h003, 0);
    for (int c = 0; c < 32; c++)
      reg_read_word(12'h020 + c, value);

    // rst_n in mid-read: the read answers from the reset state
    reg_write_word(12'h009, 32'h105);
    fork
      reg_expect(12'h009, 0);
      begin
        wait (reg_req === 1'b1);
        @(posedge clk);
        core_reset(6);
        restart_traffic(model.release_edge);
      end
    join

    // An access in the first cycle after rst_n rises, and from here on the resets taken
    // straight from the pins
    scan_mode = 1;
    fork
      begin
        core_reset(8);
        restart_traffic(model.release_edge);
      end
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        reg_write_word(12'h00a, 32'h10a);
      end
    join
    released = model.release_edge;
    reg_expect(12'h00a, 32'h10a);

    // Traffic again after the reset
    bring_up(released, 20);
    wait_aligned();
    wait_edges(4 * BF_CYCLES);
  endtask

  // END OF THE BUFFER CLEAR
  // Every link strobes in every cycle from well inside the clear until after it. The eight
  // ingresses leave the same core reset together, and each writes all 512 addresses before it
  // takes a strobe, so all of them take their first strobe at the same edge and count the same
  // number of re-phases. A link whose clear skipped some words would start early.
  task automatic test_clear_end();
    longint released;
    logic [31:0] first;
    logic [31:0] value;
    power_on();
    released = model.release_edge;
    model.clear_end_strobes = 1;
    for (int l = 0; l < LINKS; l++) begin
      link_start[l] = released + 300;
      link_start_hf[l] = 1;
      link_every_cycle[l] = 1;
    end

    // Past the first HF strobe after the clear, so the model's count follows the design's
    wait_edge(released + 900);
    links_off();
    model.clear_end_strobes = 0;
    wait_edges(2 * BF_CYCLES);
    reg_read_word(12'h022, first);
    for (int l = 1; l < LINKS; l++) begin
      reg_read_word(12'h022 + 4 * l, value);
      if (value != first)
        error($sformatf("REPHASE[%0d] counted %0d strobes from the end of the clear and REPHASE[0] %0d", l, value, first));
    end
    $display("REPHASE[0] counted %0d strobes from the end of the clear", first);
  endtask

  // ERRORS, COUNTERS AND ALARMS
  task automatic test_errors();
    longint released;
    longint frames;
    logic [31:0] value;
    int fill [LINKS] = '{90, 50, 0, 100, 100, 100, 80, 70};
    power_on();
    released = model.release_edge;
    links_full(released + START, 6);
    for (int l = 0; l < LINKS; l++)
      link_fill[l] = fill[l];
    link_start[2] = released + START + 30 * BF_CYCLES;
    fork
      begin
        wait_edge(released + START);
        link_early_valid[2] = 1;
      end
    join_none
    program_identity_map();
    reg_write_word(map_at(2, 4), entry(6, 4));
    reg_write_word(12'h001, 1);
    lock_edge = later(released + START + 50, 40);
    hub_lock(lock_edge, {12'd1, 8'd1});
    program_delays(lock_edge, 40, 1);
    wait_aligned();
    wait_edges(2 * BF_CYCLES);

    // Flags and counters from the start-up, then cleared
    reg_expect(12'h004, 32'h10, 32'h1f);
    reg_write_word(12'h004, 32'h7f);
    for (int l = 0; l < LINKS; l++) begin
      reg_expect(12'h022 + 4 * l, 1);
      reg_write_word(12'h022 + 4 * l, 32'hffff_ffff);
      reg_expect(12'h022 + 4 * l, 0);
    end
    reg_expect(12'h004, 0);

    // Parity errors and dropped valids
    link_bad_parity[3] = 5;
    link_late_valid[4] = 4;
    wait_edges(8 * BF_CYCLES);
    if (link_late_valid[4] != 0)
      bench_fail("late valids not sent");
    reg_expect(12'h02c, 5);
    reg_expect(12'h031, 4);
    reg_expect(12'h02d, 0);
    reg_expect(12'h030, 0);
    reg_expect(12'h028, 0);
    reg_expect(12'h029, 0);

    // The same on every link
    for (int l = 0; l < LINKS; l++) begin
      link_bad_parity[l] = 2 + l % 3;
      link_late_valid[l] = 1 + l % 2;
    end
    wait_edges(8 * BF_CYCLES);
    for (int c = 0; c < 32; c++)
      if (c % 4 < 2)
        reg_read_word(12'h020 + c, value);
    reg_expect(12'h004, 32'h0c);
    for (int c = 0; c < 32; c++)
      if (c % 4 < 2) begin
        reg_write_word(12'h020 + c, 0);
        reg_expect(12'h020 + c, 0);
      end

    // Alarm enable and write-one-to-clear
    reg_write_word(12'h005, 32'h73);
    reg_expect(12'h005, 32'h73);
    wait_edges(BF_CYCLES);
    reg_write_word(12'h004, 32'h04);
    reg_expect(12'h004, 32'h08);
    reg_write_word(12'h005, 32'hffff_ff80);
    reg_expect(12'h005, 0);
    reg_write_word(12'h005, 32'h7f);
    reg_write_word(12'h004, 32'h08);
    reg_expect(12'h004, 0);

    // Clears in the middle of a stream of parity errors
    link_bad_parity[5] = 8 * 40;
    wait_edges(6 * BF_CYCLES);
    reg_write_word(12'h034, 0);
    reg_read_word(12'h034, value);
    reg_write_word(12'h004, 32'h04);
    wait_edges(2 * BF_CYCLES);
    reg_expect(12'h004, 32'h04);
    while (link_bad_parity[5] != 0)
      wait_edges(BF_CYCLES);
    wait_edges(2 * BF_CYCLES);
    reg_read_word(12'h034, value);
    if (value == 0 || value > 8 * 40)
      error($sformatf("RX_PARITY[5] read %0d after the stream", value));
    reg_write_word(12'h034, 0);
    reg_expect(12'h034, 0);
    reg_write_word(12'h004, 32'h04);
    reg_expect(12'h004, 0);

    // Read-only and unlisted addresses
    reg_write_word(12'h000, 32'hffff_ffff);
    reg_write_word(12'h002, 32'hffff_ffff);
    reg_write_word(12'h010, 32'h0);
    reg_write_word(active_at(1, 1), 32'h0);
    reg_write_word(12'h006, 32'hffff_ffff);
    reg_write_word(12'h018, 32'hffff_ffff);
    reg_write_word(12'h0ff, 32'hffff_ffff);
    reg_write_word(12'h440, 32'hffff_ffff);
    reg_write_word(12'h7ff, 32'hffff_ffff);
    reg_write_word(12'hfff, 32'hffff_ffff);
    reg_expect(12'h000, 32'h0808);
    reg_expect(12'h002, {1'b1, 11'd0, 12'd1, 8'd0}, 32'hffff_ff00);
    reg_expect(12'h010, 1);
    reg_expect(active_at(1, 1), entry(1, 1));
    reg_expect(12'h006, 0);
    reg_expect(12'h007, 0);
    reg_expect(12'h018, 0);
    reg_expect(12'h040, 0);
    reg_expect(12'h0ff, 0);
    reg_expect(12'h440, 0);
    reg_expect(12'h5ff, 0);
    reg_expect(12'h640, 0);
    reg_expect(12'h7ff, 0);
    reg_expect(12'hfff, 0);

    // Bits that registers do not list
    reg_write_word(12'h00a, 32'hffff_ffff);
    reg_expect(12'h00a, 32'h13f);
    reg_write_word(12'h00a, 32'h100 | delay_for(2, lock_edge, 42));
    reg_write_word(map_at(7, 7), 32'hffff_ffff);
    reg_expect(map_at(7, 7), 32'h177);
    reg_write_word(map_at(7, 7), entry(7, 7));
    reg_write_word(12'h003, 32'hffff_ffff);
    reg_expect(12'h003, 0);
    reg_expect(12'h001, 32'h1, 32'h11);

    // Missing timing strobe at the next HF: the timer runs on
    frames = (now() + 100 - lock_edge) / HF_CYCLES + 1;
    hub_skip = 1;
    wait_edge(lock_edge + HF_CYCLES * frames + 5 * BF_CYCLES);
    reg_expect(12'h002, {1'b1, 11'd0, 12'd1, 8'(1 + frames)});
    reg_expect(12'h003, 0);
    reg_expect(12'h004, 0, 32'h5f);
    wait_edges(2 * BF_CYCLES);
  endtask

  // COUNTER SATURATION
  // Strobes in every cycle on every link and on the timing input, each with a container of bad
  // parity: every strobe re-phases its link or relocks the timer, so RX_PARITY, REPHASE and
  // TIMER_EVENTS.relocks pass 0xFFFF by 65 events.
  task automatic test_saturate();
    longint released;
    logic [31:0] value;
    power_on();
    released = model.release_edge;
    for (int l = 0; l < LINKS; l++) begin
      link_start[l] = released + START;
      link_start_hf[l] = 1;
      link_fill[l] = 100;
      link_bad_parity[l] = 100000;
      link_every_cycle[l] = 1;
      link_length[l] = 1;
    end
    reg_write_word(12'h008, 32'h100);
    hub_lock(released + START, {12'd9, 8'd9});
    hub_every_cycle = 1;
    wait_edge(released + START + 30000);
    reg_write_word(12'h026, 0);
    reg_expect(12'h004, 32'h15, 32'h17);
    wait_edge(released + START + 65600);
    for (int l = 0; l < LINKS; l++) begin
      reg_expect(12'h020 + 4 * l, 32'hffff);
      reg_expect(12'h021 + 4 * l, 0);
      reg_expect(12'h022 + 4 * l, l == 1 ? 0 : 32'hffff, l == 1 ? 32'h0 : 32'hffffffff);
      reg_expect(12'h023 + 4 * l, 0);
    end
    reg_expect(12'h003, 32'h0000_ffff);

    // Clear under a stream of events, then stop the events
    reg_write_word(12'h003, 0);
    reg_read_word(12'h003, value);
    if (value[15:0] == 0 || value[15:0] > 100)
      error($sformatf("TIMER_EVENTS read 0x%08h just after its clear", value));
    reg_write_word(12'h020, 0);
    reg_read_word(12'h020, value);
    if (value == 0 || value > 100)
      error($sformatf("RX_PARITY[0] read 0x%08h just after its clear", value));
    hub_every_cycle = 0;
    hub_on = 0;
    for (int l = 0; l < LINKS; l++) begin
      link_every_cycle[l] = 0;
      link_bad_parity[l] = 0;
    end
    wait_edges(4 * BF_CYCLES);
    reg_read_word(12'h003, value);
    reg_write_word(12'h022, 0);
    reg_expect(12'h022, 0);
  endtask

  // Valid in every cycle from SLOTS to 20 on every link: 13 dropped containers per BF, so
  // RX_DROPPED passes 0xFFFF after 5,042 BFs.
  task automatic test_saturate_dropped();
    longint released;
    logic [31:0] value;
    power_on();
    released = model.release_edge;
    links_full(released + START, 0);
    for (int l = 0; l < LINKS; l++) begin
      link_fill[l] = 0;
      link_late_full[l] = 1;
    end
    wait_edge(released + START + 5060 * BF_CYCLES);
    for (int l = 0; l < LINKS; l++) begin
      reg_expect(12'h020 + 4 * l, 0);
      reg_expect(12'h021 + 4 * l, 32'hffff);
      reg_expect(12'h022 + 4 * l, 1);
      reg_expect(12'h023 + 4 * l, 0);
    end
    reg_expect(12'h003, 0);
    reg_expect(12'h004, 32'h18, 32'h7f);

    reg_write_word(12'h03d, 0);
    reg_read_word(12'h03d, value);
    if (value == 0 || value > 13 * 3)
      error($sformatf("RX_DROPPED[7] read 0x%08h just after its clear", value));
  endtask

  // HAZARD counts once per BF, so it takes 65,536 BFs (about 100 s of simulation) to pass 0xFFFF.
  // This test is therefore left out of the regular runs.
  task automatic test_saturate_hazard();
    longint released;
    power_on();
    released = model.release_edge;
    links_full(released + START, 5);
    for (int l = 0; l < LINKS; l++)
      link_fill[l] = 0;
    lock_edge = released + 2600;
    for (int l = 0; l < LINKS; l++)
      reg_write_word(12'h008 + l, 32'h100 | delay_for(l, lock_edge, 63));
    if (now() > lock_edge - 40)
      bench_fail("set-up ran past the lock");
    hub_lock(lock_edge, {12'd6, 8'd0});
    wait_aligned();
    wait_edges(65540 * BF_CYCLES);
    for (int l = 0; l < LINKS; l++) begin
      reg_expect(12'h020 + 4 * l, 0);
      reg_expect(12'h021 + 4 * l, 0);
      reg_expect(12'h022 + 4 * l, 1);
      reg_expect(12'h023 + 4 * l, 32'hffff);
    end
    reg_expect(12'h003, 0);
  endtask

  // COUNTER CYCLES
  // Counter c is RX_PARITY, RX_DROPPED, REPHASE or HAZARD (kind c % 4) of link c / 4 for c below
  // 32, and TIMER_EVENTS.relocks for c = 32. Every access is raised at the phase-locked slots,
  // so it is executed a fixed number of edges after its raise. Reads with one event at several
  // distances from the raise find the first distance whose event a read no longer returns, and
  // a clear must then lose an event one edge before that distance and keep one at it. A link
  // counter is reached at its ring stop n, A + n, so within a kind that distance less n is the
  // same on every link.
  localparam int CYCLE_COUNTERS = 33;
  localparam int NO_DELTA = 1000;
  localparam int DELTA_LEAST = -10;
  localparam int DELTA_MOST = 40;
  localparam int DONE = 5;

  int     cycle_step [CYCLE_COUNTERS];
  int     cycle_seen [CYCLE_COUNTERS];      // largest distance whose event a read returned
  int     cycle_missed [CYCLE_COUNTERS];    // smallest distance whose event a read did not return
  int     cycle_boundary [CYCLE_COUNTERS];
  longint cycle_base [CYCLE_COUNTERS];      // model events up to the boundary of the last clear
  int     kind_guess [5] = '{4, 4, 4, 4, 4};     // distance less the ring stop

  function automatic logic [11:0] counter_at(input int counter);
    return counter == 32 ? 12'h003 : 12'h020 + counter;
  endfunction

  function automatic int counter_kind(input int counter);
    return counter == 32 ? 4 : counter % 4;
  endfunction

  function automatic int counter_stop(input int counter);
    return model.register_stop(counter_at(counter));
  endfunction

  function automatic int trial_delta(input int counter);
    if (cycle_step[counter] == 1)
      return cycle_boundary[counter] - 1;
    if (cycle_step[counter] == 3)
      return cycle_boundary[counter];
    if (cycle_seen[counter] == NO_DELTA && cycle_missed[counter] == NO_DELTA)
      return kind_guess[counter_kind(counter)] + counter_stop(counter);
    if (cycle_missed[counter] == NO_DELTA || cycle_seen[counter] != NO_DELTA)
      return cycle_seen[counter] + 1;
    return cycle_missed[counter] - 1;
  endfunction

  // Whether an event of the counter can be made at the edge
  function automatic bit event_possible(input int counter, input longint at_edge);
    int link;
    link = counter / 4;
    case (counter_kind(counter))
      3: return ((at_edge - lock_edge - 3 - group_lead(link)) % BF_CYCLES) == 0;
      4: return at_edge != model.next_start;
      default: return at_edge - 31 > now() + 2;
    endcase
  endfunction

  task automatic make_event(input int counter, input longint at_edge);
    int link;
    link = counter / 4;
    case (counter_kind(counter))
      0: begin
        pulse_setup[link] = at_edge - 3;
        pulse_valid[link] = at_edge;
        pulse_bad[link] = 1;
      end
      1: begin
        pulse_setup[link] = at_edge - 10;
        pulse_valid[link] = at_edge;
        pulse_bad[link] = 0;
      end
      2: begin
        // A strobe on the 21-cycle point of the last one would be no re-phase.
        if (link_last_strobe[link] >= 0 && (at_edge - link_last_strobe[link]) % BF_CYCLES == 0)
          pulse_setup[link] = at_edge - 30;
        pulse_strobe[link] = at_edge;
      end
      4: hub_lock(at_edge, {12'd1, 8'd0});
      default: ;
    endcase
  endtask

  // The event made for a trial must be the only one of its counter within a BF.
  task automatic check_trial_event(input int counter, input longint at_edge);
    wait_edge(at_edge + BF_CYCLES - 1);
    if (events_by(counter, at_edge) - events_by(counter, at_edge - 1) != 1)
      bench_fail($sformatf("%s: no event at edge %0d", model.counter_name(counter), at_edge));
    if (events_by(counter, at_edge + BF_CYCLES - 1) - events_by(counter, at_edge - BF_CYCLES) != 1)
      bench_fail($sformatf("%s: other events near edge %0d", model.counter_name(counter), at_edge));
    if (model.event_unsure[counter] != 0)
      bench_fail($sformatf("%s: the model is unsure of an event", model.counter_name(counter)));
  endtask

  task automatic cycle_action(input int counter, input longint slot);
    longint raise;
    longint at_edge;
    longint expected;
    int delta;
    logic [31:0] value;
    string name;
    raise = slot_raise_edge(slot);
    delta = trial_delta(counter);
    at_edge = raise + delta;
    name = model.counter_name(counter);

    // Search: one event at the trial distance
    if (cycle_step[counter] == 0) begin
      make_event(counter, at_edge);
      slot_access(slot, 0, counter_at(counter), 0, value);
      check_trial_event(counter, at_edge);
      expected = events_by(counter, at_edge - 1) - cycle_base[counter];
      if (value[31:16] != 0)
        error($sformatf("%s: read 0x%08h has upper bits set", name, value));
      if (value[15:0] == expected + 1) begin
        if (delta >= cycle_missed[counter] && cycle_missed[counter] != NO_DELTA)
          error($sformatf("%s: a read raised at edge %0d returned the event at edge %0d, but a read missed one %0d edges after its raise",
                          name, raise, at_edge, cycle_missed[counter]));
        if (cycle_seen[counter] == NO_DELTA || delta > cycle_seen[counter])
          cycle_seen[counter] = delta;
      end
      else if (value[15:0] == expected) begin
        if (delta <= cycle_seen[counter] && cycle_seen[counter] != NO_DELTA)
          error($sformatf("%s: a read raised at edge %0d missed the event at edge %0d, but a read returned one %0d edges after its raise",
                          name, raise, at_edge, cycle_seen[counter]));
        if (cycle_missed[counter] == NO_DELTA || delta < cycle_missed[counter])
          cycle_missed[counter] = delta;
      end
      else begin
        error($sformatf("%s: a read raised at edge %0d returned %0d, expected %0d or %0d with the event at edge %0d",
                        name, raise, value[15:0], expected, expected + 1, at_edge));
        cycle_step[counter] = DONE;
        return;
      end
      if (cycle_seen[counter] != NO_DELTA && cycle_missed[counter] == cycle_seen[counter] + 1) begin
        cycle_boundary[counter] = cycle_missed[counter];
        kind_guess[counter_kind(counter)] = cycle_boundary[counter] - 1 - counter_stop(counter);
        cycle_step[counter] = 1;
      end
      else if (trial_delta(counter) < DELTA_LEAST || trial_delta(counter) > DELTA_MOST) begin
        error($sformatf("%s: no distance from %0d to %0d edges separates the events that reads return", name, DELTA_LEAST, DELTA_MOST));
        cycle_step[counter] = DONE;
      end
      return;
    end

    // Clear with one event one edge before the boundary, then at it
    if (cycle_step[counter] == 1 || cycle_step[counter] == 3) begin
      make_event(counter, at_edge);
      slot_access(slot, 1, counter_at(counter), 0, value);
      check_trial_event(counter, at_edge);
      cycle_base[counter] = events_by(counter, raise + cycle_boundary[counter] - 1);
      cycle_step[counter]++;
      return;
    end

    // Read after the clear
    slot_access(slot, 0, counter_at(counter), 0, value);
    wait_edge(raise + cycle_boundary[counter]);
    expected = events_by(counter, raise + cycle_boundary[counter] - 1) - cycle_base[counter];
    if (value !== expected[31:0])
      error($sformatf("%s: read %0d after a clear with an event %0d edges after its raise, expected %0d, because reads return the events up to %0d edges after their raise",
                      name, value, cycle_boundary[counter] - (cycle_step[counter] == 2), expected, cycle_boundary[counter] - 1));
    if (cycle_step[counter] == 4)
      $display("%s: reads return and clears drop the events up to %0d edges after the raise", name, cycle_boundary[counter] - 1);
    cycle_step[counter]++;
  endtask

  // Serves the counters in turn, each at the first slot where its next event can be made
  task automatic run_cycles(input int counters [$], input int most_slots);
    longint slot;
    int turn;
    int chosen;
    int used;
    int counter;
    foreach (counters[i]) begin
      cycle_step[counters[i]] = 0;
      cycle_seen[counters[i]] = NO_DELTA;
      cycle_missed[counters[i]] = NO_DELTA;
      cycle_boundary[counters[i]] = NO_DELTA;
    end
    turn = 0;
    used = 0;
    forever begin
      chosen = -1;
      slot = next_slot(45);
      for (int i = 0; i < counters.size() && chosen < 0; i++) begin
        counter = counters[(turn + i) % counters.size()];
        if (cycle_step[counter] == DONE)
          continue;
        if (cycle_step[counter] % 2 == 0 && cycle_step[counter] != 0)
          chosen = counter;
        else if (event_possible(counter, slot_raise_edge(slot) + trial_delta(counter)))
          chosen = counter;
        if (chosen >= 0)
          turn = (turn + i + 1) % counters.size();
      end
      if (chosen < 0) begin
        chosen = 0;
        foreach (counters[i])
          if (cycle_step[counters[i]] != DONE)
            chosen = 1;
        if (!chosen)
          break;
        wait_edge(slot_raise_edge(slot) + 1);
        continue;
      end
      cycle_action(chosen, slot);
      used++;
      if (used > most_slots)
        bench_fail($sformatf("the counter cycle checks took more than %0d accesses", most_slots));
    end
    check_stop_offsets(counters);
  endtask

  // Within one kind, each counter's distance less its stop must match that of the first one.
  task automatic check_stop_offsets(input int counters [$]);
    int first [5] = '{NO_DELTA, NO_DELTA, NO_DELTA, NO_DELTA, NO_DELTA};
    int kind;
    int offset;
    foreach (counters[i]) begin
      if (cycle_step[counters[i]] != DONE || cycle_boundary[counters[i]] == NO_DELTA)
        continue;
      kind = counter_kind(counters[i]);
      offset = cycle_boundary[counters[i]] - counter_stop(counters[i]);
      if (first[kind] == NO_DELTA)
        first[kind] = offset;
      else if (offset != first[kind])
        error($sformatf("%s at ring stop %0d returns events up to %0d edges after the raise, %0d edges from the stop, where other counters of its kind stop at %0d",
                        model.counter_name(counters[i]), counter_stop(counters[i]), cycle_boundary[counters[i]] - 1, offset, first[kind]));
    end
  endtask

  task automatic test_counter_cycles();
    longint released;
    longint slot;
    longint raise;
    longint expected;
    int counters [$];
    int counter;
    logic [31:0] value;
    bit done;
    power_on();
    released = model.release_edge;
    foreach (cycle_base[c])
      cycle_base[c] = 0;

    // Hazards: every link aligned, enabled and read at distance 63, so each counts at every t0.
    // Distance 0 would do as well, but meets the SRAM model's warning on every read.
    links_full(released + START, 5);
    for (int l = 0; l < LINKS; l++)
      link_fill[l] = 0;
    lock_edge = released + 2600;
    for (int l = 0; l < LINKS; l++)
      reg_write_word(12'h008 + l, 32'h100 | delay_for(l, lock_edge, 63));
    if (now() > lock_edge - 40)
      bench_fail("set-up ran past the lock");
    hub_lock(lock_edge, {12'd6, 8'd0});
    wait_aligned();
    slots_start();
    for (int l = 0; l < LINKS; l++)
      counters.push_back(4 * l + 3);
    run_cycles(counters, 200);

    // Lone RX events, strobes and relocks on quiet links
    links_off();
    wait_edges(4 * BF_CYCLES);
    counters.delete();
    for (int c = 0; c < 32; c++)
      if (c % 4 != 3)
        counters.push_back(c);
    counters.push_back(32);
    run_cycles(counters, 400);

    // reg_rst_n from before the execution of a counter read until after its acknowledge, which
    // comes back over the ring about 35 edges after the raise. The read after it must get its
    // own data.
    for (int k = 1; k <= 40; k++) begin
      counter = 4 * (k % LINKS) + 2;
      slot = next_slot(45);
      raise = slot_raise_edge(slot);
      fork
        begin
          #(slot_time + slot * SLOT_TIME - REG_PERIOD + 1.0 - $realtime);
          reg_access(0, counter_at(counter), 0, value, done);
        end
        begin
          wait_edge(raise + k);
          #3;
          reg_rst_n = 0;
          #(2 * REG_PERIOD);
          @(posedge reg_clk);
          #3;
          reg_rst_n = 1;
        end
      join
      expected = model.event_total[counter] - cycle_base[counter];
      if (done && value !== expected[31:0])
        error($sformatf("%s read %0d across reg_rst_n, expected %0d", model.counter_name(counter), value, expected));
      reg_expect(12'h000, 32'h0808);
      reg_expect(counter_at(counter), expected[31:0]);
    end

    // A core reset between two clk edges, taken straight from the pin, while every link and the
    // timer make events in every cycle. No count may survive it.
    scan_mode = 1;
    while (!model.core_ready())
      wait_edges(BF_CYCLES);
    for (int l = 0; l < LINKS; l++) begin
      link_start[l] = now() + 10;
      link_start_hf[l] = 1;
      link_fill[l] = 100;
      link_bad_parity[l] = 1000;
      link_every_cycle[l] = 1;
    end
    hub_lock(now() + 10, {12'd2, 8'd0});
    hub_every_cycle = 1;
    wait_edges(100);
    @(posedge clk);
    #2;
    rst_n = 0;
    links_off();
    hub_on = 0;
    hub_every_cycle = 0;
    #5;
    rst_n = 1;
    wait_edges(1);
    while (!model.core_ready())
      wait_edges(BF_CYCLES);
    for (int c = 0; c < 32; c++)
      reg_expect(counter_at(c), 0);
    reg_expect(12'h003, 0);
    scan_mode = 0;
  endtask

  // CORE RESET ACROSS A READ
  // rst_n at every edge from the raise of a counter read until after its acknowledge. A read
  // that the core executed before rst_n fell returns the count before the reset, whether its
  // acknowledge reached the port before the fall or in the two reg_clk edges after it. Any
  // other read is still in flight, so it is executed once the core is ready and returns the
  // count of the new core, which is 0 with the links quiet. That includes a read whose transfer
  // was on the ring, which the reset loses.
  task automatic test_read_core_reset();
    longint slot;
    longint raise;
    longint count_before;
    longint expected;
    int counter;
    int completed;
    int first_completed;
    int late;
    bit acknowledged;
    logic [31:0] value;
    bit done;
    power_on();
    slots_start();
    completed = 0;
    first_completed = 0;
    late = 0;
    for (int k = 0; k < 40; k++) begin
      counter = 4 * (k % LINKS) + 2;
      while (!model.core_ready())
        wait_edges(BF_CYCLES);
      pulse_setup[counter / 4] = now() + 5;
      pulse_strobe[counter / 4] = now() + 35;
      wait_edges(50);
      if (model.event_total[counter] == 0)
        bench_fail("no re-phase before the core reset");
      slot = next_slot(45);
      raise = slot_raise_edge(slot);
      fork
        begin
          #(slot_time + slot * SLOT_TIME - REG_PERIOD + 1.0 - $realtime);
          reg_access(0, counter_at(counter), 0, value, done);
        end
        begin
          wait_edge(raise + k);
          count_before = model.event_total[counter];
          core_reset(2);
        end
      join
      if (!done)
        bench_fail("the read across rst_n was not acknowledged");
      if (events_by(counter, raise) != count_before)
        bench_fail("re-phase between the raise of the read and the core reset");

      // Executed before the reset, or still in flight
      acknowledged = executed_before_reset();
      expected = acknowledged ? count_before : model.event_total[counter];
      if (acknowledged && ack_late)
        late++;
      else if (acknowledged) begin
        if (completed == 0)
          first_completed = k + 1;
        completed++;
      end
      if (value !== expected[31:0] && acknowledged)
        error($sformatf("%s read %0d, acknowledged %s a core reset %0d edges after the request, expected %0d from before the reset",
                        model.counter_name(counter), value, ack_late ? "just after" : "before", k + 1, expected));
      else if (value !== expected[31:0])
        error($sformatf("%s read %0d across a core reset %0d edges after the request, expected %0d",
                        model.counter_name(counter), value, k + 1, expected));
    end

    // The sweep must reach past the acknowledge.
    if (completed == 0)
      bench_fail("every read was still in flight at its core reset");
    $display("%0d of 40 reads acknowledged before their core reset, from %0d edges after the request, and %0d just after it",
             completed, first_completed, late);
  endtask

  // MAPPINGS
  // Full mappings put on air one after another by relocking the timer, which brings the next
  // h=0 read at once. Rounds 1 to 4 broadcast one input slot to every output with all entry
  // bits set and then clear, and read both banks back. Rounds 5 to 11 move every output slot
  // through all source links and slots.
  function automatic logic [31:0] mapping(input int output_link, input int slot, input int round);
    if (round == 1 || round == 2)
      return 32'h177;
    if (round == 3 || round == 4)
      return 32'h100;
    return entry((output_link + slot + round) % 8, (output_link + 2 * slot + 3 * round) % 8);
  endfunction

  task automatic test_mappings();
    longint released;
    longint relock;
    power_on();
    released = model.release_edge;
    links_full(released + START, 5);
    link_fill[3] = 90;
    lock_edge = released + 2600;
    program_delays(lock_edge, 10, 6);
    for (int o = 0; o < LINKS; o++)
      for (int j = 0; j < SLOTS; j++)
        reg_write_word(map_at(o, j), mapping(o, j, 0));
    reg_write_word(12'h001, 1);
    if (now() > lock_edge - 40)
      bench_fail("set-up ran past the lock");
    hub_lock(lock_edge, {12'd50, 8'd50});
    wait_aligned();

    for (int round = 1; round < 12; round++) begin
      for (int o = 0; o < LINKS; o++)
        for (int j = 0; j < SLOTS; j++) begin
          reg_write_word(map_at(o, j), mapping(o, j, round));
          if (round < 5)
            reg_expect(map_at(o, j), mapping(o, j, round));
          if (round == 1)
            reg_expect(active_at(o, j), mapping(o, j, 0));
        end
      reg_write_word(12'h001, (round + 1) % 2);
      relock = now() + 40;
      hub_lock(relock, {12'd50, 8'd50});
      wait_edge(relock + TX_LATENCY + 3 * BF_CYCLES);
      reg_expect(12'h001, (round + 1) % 2, 32'h31);
    end
    reg_expect(12'h003, 11);
  endtask

  // RE-PHASE AFTER THE SLOT-0 READ
  // Links 5 and 2 start their BFs 9 edges before the slot-0 read of their own group. In hub BF
  // "aimed" each is read at r = 0 and sends an HF strobe in cycle 10, sampled at t0 + 1, so the
  // new run writes BF index 0 while it is read. Every slot of that TX BF must carry the old BF.
  task automatic test_rephase();
    longint released;
    longint aimed;
    longint read_edge;
    longint frame_edge;
    int links [2] = '{5, 2};              // group 0 first
    int written [2];
    int old_sequence [2];
    int link;
    logic [29:0] seen;
    power_on();
    released = model.release_edge;
    lock_edge = released + 2600;
    links_full(released + START, 3);
    foreach (links[i])
      link_start[links[i]] = lock_edge + 3 + group_lead(links[i]) - 9 - 80 * BF_CYCLES;
    program_delays(lock_edge, 20, 5);
    program_identity_map();
    reg_write_word(12'h001, 1);
    if (now() > lock_edge - 40)
      bench_fail("set-up ran past the lock");
    hub_lock(lock_edge, {12'd300, 8'd0});
    wait_aligned();

    // Aim at a hub BF whose write index is in range, and read index 0 there
    aimed = (now() - lock_edge) / BF_CYCLES + 10;
    while ((aimed + 80) % 64 == 0 || (aimed + 80) % 64 == 63)
      aimed++;
    foreach (links[i])
      reg_write_word(12'h008 + links[i], 32'h100 | (aimed % 64));
    read_edge = lock_edge + 3 + BF_CYCLES * aimed;
    if (now() > read_edge - 3 * BF_CYCLES)
      bench_fail("delay writes ran past the aimed BF");

    foreach (links[i]) begin
      link = links[i];
      wait_edge(read_edge + group_lead(link) - 9);
      if (link_cycle[link] != 1)
        bench_fail($sformatf("link %0d not in cycle 1 of its BF", link));
      written[i] = link_bf[link] % 64;
      old_sequence[i] = link_sequence[link] - written[i];
      if (written[i] < 1 || written[i] > 62)
        bench_fail($sformatf("link %0d read at distance %0d", link, written[i]));
      link_length[link] = 10;
      link_hf_next[link] = 1;
    end

    // All SLOTS slots from the BF before the re-phase
    frame_edge = lock_edge + TX_LATENCY + BF_CYCLES * aimed;
    for (int j = 0; j < SLOTS; j++) begin
      wait_edge(frame_edge + j);
      foreach (links[i]) begin
        link = links[i];
        seen = tx_data[30 * link +: 30];
        if (tx_valid[link] !== 1'b1 || seen !== container(link, old_sequence[i], j))
          error($sformatf("TX %0d slot %0d after the re-phase at t0 + 1: valid %b data 0x%08h, expected 0x%08h",
                          link, j, tx_valid[link], seen, container(link, old_sequence[i], j)));
      end
    end
    $display("re-phase at t0 + 1 on links 5 and 2, hub BF %0d, distances %0d and %0d", aimed, written[0], written[1]);

    wait_edges(3 * BF_CYCLES);
    foreach (links[i]) begin
      reg_expect(12'h022 + 4 * links[i], 2);
      reg_expect(12'h010 + links[i], 0);
      reg_expect(12'h023 + 4 * links[i], 0);
    end
    reg_expect(12'h004, 32'h10, 32'h3f);
  endtask

  // RELOCKS CUTTING THE READS
  // Each relock is placed "offset" edges after the old group 0 slot-0 read of hub BF "cut", so
  // T' + 3 falls there. Output o takes slot (j + o) mod 8 of link o, so every case has reads on
  // both sides of T' + 2 among the slots of the cut TX BF. The cut BF is a multiple of 64 BFs
  // after the lock, so the relock keeps every read distance within one BF.
  task automatic test_relocks();
    longint released;
    longint relock;
    longint cut;
    int offsets [3] = '{4, 5, 9};
    logic [11:0] number;
    int sent;
    int wrong;
    int strobes;
    power_on();
    released = model.release_edge;
    links_full(released + START, 4);
    for (int o = 0; o < LINKS; o++)
      for (int j = 0; j < SLOTS; j++)
        reg_write_word(map_at(o, j), entry(o, (j + o) % SLOTS));
    reg_write_word(12'h001, 1);
    lock_edge = later(released + START + 40, 40);
    hub_lock(lock_edge, {12'd8, 8'd140});
    program_delays(lock_edge, 25, 3);
    wait_aligned();
    wait_edges(2 * BF_CYCLES);

    foreach (offsets[i]) begin
      cut = ((now() + 60 - lock_edge) / BF_CYCLES / 64 + 1) * 64;
      relock = lock_edge + BF_CYCLES * cut + offsets[i];
      number = 12'd8 + 12'(i);
      hub_lock(relock, {number, 8'd20});

      // Count what the cut TX BF sends from reads before and after T' + 2. None of it may go
      // out, strobes included.
      sent = 0;
      wrong = 0;
      strobes = 0;
      for (longint e = lock_edge + TX_LATENCY + BF_CYCLES * cut; e <= relock + TX_LATENCY - 1; e++) begin
        wait_edge(e);
        for (int o = 0; o < LINKS; o++) begin
          if (tx_bf[o] !== 1'b0 || tx_hf[o] !== 1'b0)
            strobes++;
          if (tx_valid[o] !== 1'b1)
            continue;
          if (group_lead(o) + (e - lock_edge - TX_LATENCY - BF_CYCLES * cut + o) % SLOTS <= offsets[i] - 1)
            sent++;
          else
            wrong++;
        end
      end
      if (wrong != 0)
        error($sformatf("relock at offset %0d: %0d containers of dropped reads sent", offsets[i], wrong));
      if (sent != 0 || strobes != 0)
        error($sformatf("relock at offset %0d: the cut TX BF went out with %0d containers and %0d strobes", offsets[i], sent, strobes));
      $display("relock at offset %0d: %0d containers of the cut hub BF sent", offsets[i], sent);
      lock_edge = relock;
      wait_edge(relock + TX_LATENCY + 2 * BF_CYCLES);
      reg_expect(12'h002, {1'b1, 11'd0, number, 8'd20});
      reg_expect(12'h003, i + 1);
    end
    for (int l = 0; l < LINKS; l++)
      reg_expect(12'h023 + 4 * l, 0);
    wait_edges(4 * BF_CYCLES);
  endtask

  // HUB RENUMBERING
  // The hub sends {100, 5} and {100, 6} on the predicted starts and then renumbers its
  // hyperframes to {2000, 0}, {2000, 1} and {2000, 2} at the same phase. TIMER follows each
  // strobe, the first new number is the only mismatch, and the read schedule stays, so the TX
  // BFs on both sides of every boundary go out as before.
  task automatic test_hub_renumber();
    longint released;
    longint boundary;
    logic [19:0] sent [5] = '{{12'd100, 8'd5}, {12'd100, 8'd6}, {12'd2000, 8'd0}, {12'd2000, 8'd1}, {12'd2000, 8'd2}};
    logic [31:0] value;
    logic [15:0] mismatches;
    power_on();
    released = model.release_edge;
    links_full(released + START, 5);
    program_map(1);
    reg_write_word(12'h001, 1);
    lock_edge = later(released + START + 100, 40);
    hub_lock(lock_edge, {12'd100, 8'd4});
    program_delays(lock_edge, 20, 3);
    wait_aligned();
    reg_expect(12'h002, {1'b1, 11'd0, 12'd100, 8'd4});

    foreach (sent[i]) begin
      boundary = lock_edge + (i + 1) * HF_CYCLES;
      if (now() > boundary - 60)
        bench_fail("hub renumbering: the checks ran into the HF boundary");
      wait_edge(boundary - 60);
      if (i == 2)
        hub_frame = sent[i];
      check_tx_bf(lock_edge, 256 * (i + 1) - 1, 1, 8'hff, "hub renumbering, before the strobe");
      check_tx_bf(lock_edge, 256 * (i + 1), 1, 8'hff, "hub renumbering, after the strobe");
      check_tx_bf(lock_edge, 256 * (i + 1) + 1, 1, 8'hff, "hub renumbering, after the strobe");

      // Counts and flags
      mismatches = i >= 2;
      reg_read_word(12'h002, value);
      if (value !== {1'b1, 11'd0, sent[i]})
        error($sformatf("hub renumbering: TIMER read 0x%08h after the strobe with {%0d, %0d}, expected 0x%08h",
                        value, sent[i][19:8], sent[i][7:0], {1'b1, 11'd0, sent[i]}));
      reg_read_word(12'h003, value);
      if (value !== {mismatches, 16'd0})
        error($sformatf("hub renumbering: TIMER_EVENTS read 0x%08h after the strobe with {%0d, %0d}, expected 0x%08h",
                        value, sent[i][19:8], sent[i][7:0], {mismatches, 16'd0}));
      reg_read_word(12'h004, value);
      if (value[1:0] !== {i == 2, 1'b0})
        error($sformatf("hub renumbering: ALARM read 0x%02h after the strobe with {%0d, %0d}, expected mismatch %0d and no relock",
                        value, sent[i][19:8], sent[i][7:0], i == 2));
      if (i == 2) begin
        reg_write_word(12'h004, 32'h2);
        reg_expect(12'h004, 0, 32'h3);
      end
    end
  endtask

  // UNKNOWN BF NUMBER
  // Link 0 starts with an HF strobe and keeps every strobe on time. Link 6 is plugged in with
  // its first BF strobe in framer BF 100, so its HF strobe comes 156 BFs later. Links 1, 2 and 4
  // send one BF strobe early and links 3 and 5 one late, and link 7 skips three BF strobes and
  // comes back on the old 21-cycle point. Links 1 to 5 and 7 then wait for their next HF strobe.
  // A late strobe follows a missing one, so only the early ones lose the BF number by the strobe.
  // The late ones lose it at the 21-cycle point, link_shift edges before the strobe.
  localparam int PLUGGED_BF = 100;

  function automatic bit unknown_bf_live(input int link, input longint t0);
    longint lost;
    longint known_from;
    known_from = link_start[link] + BF_CYCLES * link_origin[link];
    lost = link_missed[link];
    if (link_moved[link] >= 0)
      lost = link_moved[link] - (link_shift[link] > 0 ? link_shift[link] : 0);
    if (lost >= 0 && t0 >= lost + 3)
      known_from = link_start[link] + link_shift[link] + BF_CYCLES * 256;
    return t0 >= known_from + 64 * BF_CYCLES + 3;
  endfunction

  task automatic test_unknown_bf();
    longint released;
    longint first_bf;
    longint last_bf;
    longint known_edge [LINKS];
    longint first_known;
    longint last_known;
    longint last_fault;
    logic [7:0] live;
    int lengths [LINKS] = '{0, 20, 5, BF_CYCLES + 3, 13, BF_CYCLES + 9, 0, 0};
    int rephases [LINKS] = '{1, 2, 2, 3, 2, 3, 2, 1};
    int lost [6] = '{1, 2, 3, 4, 5, 7};
    power_on();
    released = model.release_edge;
    links_full(released + START, 5);
    link_start_hf[6] = 0;
    link_first_bf[6] = PLUGGED_BF;
    link_origin[6] = 256 - PLUGGED_BF;
    lock_edge = released + 2600;
    program_delays(lock_edge, 12, 5);
    program_map(0);
    reg_write_word(12'h001, 1);
    if (now() > lock_edge - 40)
      bench_fail("set-up ran past the lock");
    hub_lock(lock_edge, {12'd3, 8'd0});
    known_edge[6] = link_start[6] + BF_CYCLES * link_origin[6];

    // Every TX BF until the last link has been back for four BFs
    first_bf = 0;
    last_bf = (link_start[7] + 326 * BF_CYCLES - lock_edge) / BF_CYCLES;
    fork
      for (longint k = first_bf; k <= last_bf; k++) begin
        for (int l = 0; l < LINKS; l++)
          live[l] = unknown_bf_live(l, lock_edge + 3 + BF_CYCLES * k + group_lead(l));
        check_tx_bf(lock_edge, k, 0, live, "unknown BF number");
      end
      begin
        wait_aligned(8'hbf);
        reg_expect(12'h016, 0);
        reg_expect(12'h03a, 1);

        // Strobes off the point and missing
        wait_edge(link_start[7] + 72 * BF_CYCLES);
        for (int l = 1; l < 6; l++) begin
          wait_link_cycle(l, 2);
          link_length[l] = lengths[l];
        end
        for (int i = 0; i < 3; i++) begin
          wait_link_cycle(7, 1);
          link_skip[7] = 1;
        end
        wait_edges(3 * BF_CYCLES);
        foreach (lost[i])
          reg_expect(12'h010 + lost[i], 0);
        reg_expect(12'h022, 1);
        for (int l = 1; l < 6; l++)
          reg_expect(12'h022 + 4 * l, 2);
        reg_expect(12'h03e, 1);
        first_known = -1;
        last_known = 0;
        foreach (lost[i]) begin
          known_edge[lost[i]] = link_start[lost[i]] + link_shift[lost[i]] + BF_CYCLES * 256;
          if (first_known < 0 || known_edge[lost[i]] < first_known)
            first_known = known_edge[lost[i]];
          if (known_edge[lost[i]] > last_known)
            last_known = known_edge[lost[i]];
        end

        // Link 6 after its HF strobe, which re-phases. The link is aligned from edge
        // known + 64 BFs + 3. Each check waits for a fixed edge, and a read raised 3 BFs (63
        // clk cycles) before that edge is executed in time, because its acknowledge comes
        // within 18 reg_clk cycles (59 clk cycles).
        if (now() > known_edge[6] + 61 * BF_CYCLES)
          bench_fail("the strobe fault checks ran past the check of link 6");
        wait_edge(known_edge[6] + 61 * BF_CYCLES);
        reg_expect(12'h016, 0);
        wait_edge(known_edge[6] + 66 * BF_CYCLES);
        reg_expect(12'h016, 1);
        reg_expect(12'h03a, 2);

        // Still without BF numbers 66 BFs after the last fault
        last_fault = link_missed[7];
        for (int l = 1; l < 6; l++)
          if (link_moved[l] > last_fault)
            last_fault = link_moved[l];
        wait_edge(last_fault + 66 * BF_CYCLES);
        foreach (lost[i])
          reg_expect(12'h010 + lost[i], 0);

        // The others after their HF strobes, on the point
        wait_edge(first_known + 40 * BF_CYCLES);
        foreach (lost[i]) begin
          if (now() > known_edge[lost[i]] + 61 * BF_CYCLES)
            bench_fail($sformatf("the status reads ran past the alignment of link %0d", lost[i]));
          reg_expect(12'h010 + lost[i], 0);
        end
        wait_edge(last_known + 66 * BF_CYCLES);
        foreach (lost[i])
          reg_expect(12'h010 + lost[i], 1);
      end
    join
    $display("links 1 to 5 moved their strobes at edges %0d, %0d, %0d, %0d and %0d, link 7 skipped its strobe at edge %0d",
             link_moved[1], link_moved[2], link_moved[3], link_moved[4], link_moved[5], link_missed[7]);
    if (link_missed[7] < 0 || link_moved[1] < 0 || link_moved[5] < 0)
      bench_fail("a strobe fault was not sent");

    for (int l = 0; l < LINKS; l++) begin
      reg_expect(12'h010 + l, 1);
      reg_expect(12'h022 + 4 * l, rephases[l]);
      reg_expect(12'h023 + 4 * l, 0);
    end
  endtask

  // REGISTER-PORT RESET DURING A COPY
  // Each swap before lock takes effect at once and starts the copy. The table write behind it
  // waits, and reg_rst_n ends that write three reg_clk cycles after its request, or late enough
  // that the copy ends between the release and the next request.
  task automatic reset_waiting_write(input int bank, input bit late, input logic [11:0] address, input logic [31:0] wdata, output bit done);
    logic [31:0] value;
    reg_write_word(12'h001, bank);
    fork
      reg_access(1, address, wdata, value, done);
      begin
        wait (reg_req === 1'b1);
        repeat (3) @(posedge reg_clk);
        #5;
        if (late)
          wait_edge(model.swap_earliest + COPY_CYCLES - 14);
        if (!model.copy_running() || model.swap_earliest + COPY_CYCLES < now() + 12)
          bench_fail("the copy ends too soon for reg_rst_n to meet the waiting write");
        $display("reg_rst_n at edge %0d, %0d edges after the earliest start of the copy", now(), now() - model.swap_earliest);
        reg_rst_n = 0;
        repeat (2) @(posedge reg_clk);
        #5;
        reg_rst_n = 1;
      end
    join
  endtask

  // The waiting write must never land, and the next request, a table write at another address,
  // must land exactly as written.
  task automatic reset_round(input int bank, input bit late, input int gap_ns, input int waiting, input int next);
    bit done;
    reset_waiting_write(bank, late, map_at(waiting / 8, waiting % 8), entry(next % 8, waiting % 8), done);
    if (done)
      bench_fail("the waiting table write was acknowledged");
    #(gap_ns);
    $display("next request %0d ns after the release, at edge %0d, %0d edges after the earliest start of the copy", gap_ns, now(), now() - model.swap_earliest);
    reg_write_word(map_at(next / 8, next % 8), entry(waiting % 8, next % 8));
    reg_expect(map_at(next / 8, next % 8), entry(waiting % 8, next % 8));
    reg_expect(map_at(waiting / 8, waiting % 8), map_item(1, waiting / 8, waiting % 8));
    reg_expect(12'h001, bank, 32'h31);
  endtask

  task automatic test_port_reset_wait();
    longint released;
    bit done;
    power_on();
    released = model.release_edge;
    links_full(released + START, 5);
    program_map(1);

    reset_round(1, 0, 200, 27, 36);
    reset_round(0, 1, 200, 18, 54);
    reset_round(1, 0, 0, 45, 9);

    // After a late reset a register write, which does not wait for the copy
    reset_waiting_write(0, 1, map_at(2, 2), entry(1, 1), done);
    if (done)
      bench_fail("the waiting table write was acknowledged");
    #200;
    reg_write_word(12'h005, 32'h2a);
    reg_expect(12'h005, 32'h2a);
    reg_expect(map_at(2, 2), map_item(1, 2, 2));
    reg_expect(active_at(4, 4), entry(3, 4));
    reg_expect(12'h001, 32'h0, 32'h31);
    reg_write_word(12'h005, 32'h7f);

    // reg_req held through the reset: a new request, executed once
    job_hold = 1;
    reset_waiting_write(1, 0, map_at(1, 1), entry(7, 7), done);
    job_hold = 0;
    if (!done)
      bench_fail("the table write held through reg_rst_n was not acknowledged");
    reg_expect(map_at(1, 1), entry(7, 7));
    reg_expect(active_at(1, 1), entry(5, 1));
    reg_expect(12'h001, 32'h1, 32'h31);
  endtask

  // SWAP DURING A COPY
  // Bank 1 takes a full map and goes on air at once, and bank 0 is requested while the copy
  // runs. That swap waits for the end of the copy, which leaves the full map in both banks.
  task automatic test_swap_during_copy();
    longint released;
    longint first_bf;
    power_on();
    released = model.release_edge;
    links_full(released + START, 5);
    lock_edge = released + 7200;
    program_delays(lock_edge, 30, 2);
    program_map(1);
    reg_expect(12'h001, 32'h0, 32'h31);
    reg_write_word(12'h001, 1);
    reg_write_word(12'h001, 0);
    wait_edges(3 * 64);
    reg_expect(12'h001, 32'h0, 32'h31);
    for (int o = 0; o < LINKS; o++)
      for (int j = 0; j < SLOTS; j++) begin
        reg_expect(active_at(o, j), map_item(1, o, j));
        reg_expect(map_at(o, j), map_item(1, o, j));
      end

    // Every output slot carries its container after lock
    if (now() > lock_edge - 40)
      bench_fail("set-up ran past the lock");
    hub_lock(lock_edge, {12'd9, 8'd9});
    wait_aligned();
    first_bf = (now() - lock_edge) / BF_CYCLES + 2;
    for (longint k = first_bf; k < first_bf + 4; k++)
      check_tx_bf(lock_edge, k, 1, 8'hff, "after the swap during the copy");
  endtask

  // SWAP REQUESTS WHILE LOCKED
  // The last bank number written before the h=0 read decides.
  task automatic test_swap_cancel();
    longint released;
    longint boundary;
    power_on();
    released = model.release_edge;
    links_full(released + START, 5);
    lock_edge = released + 6000;
    program_delays(lock_edge, 15, 4);
    program_map(1);
    reg_write_word(12'h001, 1);
    wait_edges(100);
    program_map(2);
    if (now() > lock_edge - 40)
      bench_fail("set-up ran past the lock");
    hub_lock(lock_edge, {12'd200, 8'd100});
    wait_edge(lock_edge + 5);
    wait_aligned();

    // The pending bank written twice: the swap stays pending and takes effect at h=0
    boundary = HF_CYCLES / BF_CYCLES;
    reg_write_word(12'h001, 0);
    reg_write_word(12'h001, 0);
    reg_expect(12'h001, 32'h11, 32'h31);
    if (now() > lock_edge + BF_CYCLES * (boundary - 1))
      bench_fail("swap requests ran into the HF boundary");
    check_tx_bf(lock_edge, boundary - 1, 1, 8'hff, "before the swap");
    check_tx_bf(lock_edge, boundary, 2, 8'hff, "at the swap");
    check_tx_bf(lock_edge, boundary + 1, 2, 8'hff, "after the swap");
    wait_edges(4 * BF_CYCLES);
    reg_expect(12'h001, 32'h00, 32'h31);
    reg_expect(active_at(0, 0), map_item(2, 0, 0));
    reg_expect(map_at(7, 7), map_item(2, 7, 7));

    // A swap requested and cancelled by the active bank's number: nothing changes at h=0
    program_map(3);
    reg_write_word(12'h001, 1);
    reg_expect(12'h001, 32'h10, 32'h31);
    reg_write_word(12'h001, 0);
    reg_expect(12'h001, 32'h00, 32'h31);
    boundary = 2 * HF_CYCLES / BF_CYCLES;
    if (now() > lock_edge + BF_CYCLES * (boundary - 1))
      bench_fail("swap requests ran into the HF boundary");
    check_tx_bf(lock_edge, boundary - 1, 2, 8'hff, "before the cancelled swap");
    check_tx_bf(lock_edge, boundary, 2, 8'hff, "at the cancelled swap");
    check_tx_bf(lock_edge, boundary + 1, 2, 8'hff, "after the cancelled swap");
    wait_edges(4 * BF_CYCLES);
    reg_expect(12'h001, 32'h00, 32'h31);
    reg_expect(active_at(0, 0), map_item(2, 0, 0));
    reg_expect(map_at(0, 0), map_item(3, 0, 0));
    reg_expect(map_at(7, 7), map_item(3, 7, 7));
  endtask

  // RELOCK AT A SWAP
  // A swap is pending, and the relock puts the first read of its hub BF 0 exactly 2 SLOTS and
  // then 2 SLOTS + 1 edges after the first read of old hub BF "previous", whose reads are then
  // all made. That BF goes out whole with the old map and the new BF with the new one, and the
  // copy leaves the new map in both banks. The previous BF is a multiple of 64 BFs after the
  // lock, so the relock keeps every read distance within one BF.
  task automatic test_relock_copy();
    longint released;
    longint current;
    longint previous;
    longint relock;
    int offsets [2] = '{2 * SLOTS, 2 * SLOTS + 1};
    int active;
    power_on();
    released = model.release_edge;
    links_full(released + START, 5);
    lock_edge = released + 6000;
    program_delays(lock_edge, 20, 3);
    program_map(1);
    reg_write_word(12'h001, 1);
    wait_edges(100);
    program_map(2);
    active = 1;
    if (now() > lock_edge - 40)
      bench_fail("set-up ran past the lock");
    hub_lock(lock_edge, {12'd60, 8'd0});
    wait_edge(lock_edge + 5);
    wait_aligned();

    foreach (offsets[i]) begin
      // No h=0 read may fall between the request and the relock
      current = (now() - lock_edge) / BF_CYCLES;
      previous = (current + 15) / 64 * 64 + 64;
      if (previous / 256 != current / 256) begin
        current = (current / 256 + 1) * 256 + 1;
        wait_edge(lock_edge + BF_CYCLES * current);
        previous = current / 64 * 64 + 64;
      end
      reg_write_word(12'h001, 1 - active);
      reg_expect(12'h001, 32'h10 | active, 32'h31);
      relock = lock_edge + BF_CYCLES * previous + offsets[i];
      if (now() > relock - 40)
        bench_fail("the swap request ran past the relock");
      hub_lock(relock, {12'd61 + 12'(i), 8'd0});
      check_tx_bf(lock_edge, previous - 1, i + 1, 8'hff, "before the relock");
      check_tx_bf(lock_edge, previous, i + 1, 8'hff, "last BF of the old timing");
      check_tx_bf(relock, 0, i + 2, 8'hff, "first BF of the new timing");
      check_tx_bf(relock, 1, i + 2, 8'hff, "second BF of the new timing");
      $display("relock %0d edges after the first read of hub BF %0d", offsets[i], previous);
      lock_edge = relock;
      active = 1 - active;

      // Both banks after the copy
      wait_edges(4 * BF_CYCLES);
      reg_expect(12'h001, active, 32'h31);
      for (int o = 0; o < LINKS; o++)
        for (int j = 0; j < SLOTS; j++) begin
          reg_expect(active_at(o, j), map_item(i + 2, o, j));
          reg_expect(map_at(o, j), map_item(i + 2, o, j));
        end
      if (i == 0)
        program_map(3);
    end

    // A relock that swaps to map 1, a request back to the other bank during the copy, and a
    // second relock whose h=0 read falls in the copy. That swap waits for the next h=0 read.
    program_map(1);
    reg_write_word(12'h001, 1 - active);
    relock = now() + 60;
    while ((relock - lock_edge) % HF_CYCLES < 40 || (relock - lock_edge) % HF_CYCLES > HF_CYCLES - 40)
      relock += 100;
    hub_lock(relock, {12'd70, 8'd0});
    active = 1 - active;
    fork
      begin
        wait_edge(relock + 5);
        hub_lock(relock + 45, {12'd71, 8'd0});
        reg_write_word(12'h001, 1 - active);
        if (now() > relock + 40)
          bench_fail("the request ran past the second relock");
      end
      check_tx_bf(relock, 0, 1, 8'hff, "first BF of the relock that swaps");
    join
    lock_edge = relock + 45;
    check_tx_bf(lock_edge, 0, 1, 8'hff, "relock during the copy");
    reg_expect(12'h001, 32'h10 | active, 32'h31);
    program_map(2);
    check_tx_bf(lock_edge, 255, 1, 8'hff, "before the swap held for the copy");
    check_tx_bf(lock_edge, 256, 2, 8'hff, "swap held for the copy");
    wait_edges(4 * BF_CYCLES);
    reg_expect(12'h001, 1 - active, 32'h31);
    reg_expect(12'h003, 4);
  endtask

  // WRITE ORDER IN THE TABLES
  // Bank 1 and then bank 0 are written in falling and then in rising address order, each pass
  // with 64 distinct entries, and read back after each pass. A write that also lands in another
  // entry is then seen whichever of the two is written first.
  function automatic logic [31:0] order_entry(input int pass, input int index);
    logic [6:0] value;
    value = 7'(5 * index + 37 * pass);
    return {23'd0, value[6], 1'b0, value[5:3], 1'b0, value[2:0]};
  endfunction

  task automatic test_map_order();
    int index;
    power_on();
    for (int pass = 0; pass < 4; pass++) begin
      if (pass == 2) begin
        reg_write_word(12'h001, 1);
        for (int i = 0; i < 64; i++) begin
          reg_expect(12'h600 + i, order_entry(1, i));
          reg_expect(12'h400 + i, order_entry(1, i));
        end
      end
      for (int i = 0; i < 64; i++) begin
        index = pass % 2 == 0 ? 63 - i : i;
        reg_write_word(12'h400 + index, order_entry(pass, index));
      end
      for (int i = 0; i < 64; i++)
        reg_expect(12'h400 + i, order_entry(pass, i));
    end

    // Bank 0 on air
    reg_write_word(12'h001, 0);
    for (int i = 0; i < 64; i++) begin
      reg_expect(12'h600 + i, order_entry(3, i));
      reg_expect(12'h400 + i, order_entry(3, i));
    end
    reg_expect(12'h001, 32'h0, 32'h31);
  endtask

  // BUFFER PARITY
  // The SRAM model stores one chosen container of each link in turn with its parity bit
  // inverted. The container must not reach any TX port, and ALARM.buffer_parity must be set.
  bit          spoil_watch = 0;
  logic [29:0] spoil_data = 0;

  always @(negedge clk)
    if (spoil_watch)
      for (int o = 0; o < LINKS; o++)
        if (tx_valid[o] === 1'b1 && tx_data[30 * o +: 30] === spoil_data)
          error($sformatf("TX %0d sent the container 0x%08h that was stored with bad parity", o, spoil_data));

  task automatic test_buffer_parity();
    longint released;
    int planted;
    int slot;
    power_on();
    released = model.release_edge;
    links_full(released + START, 5);
    lock_edge = released + 2600;
    program_delays(lock_edge, 2, 0);
    program_identity_map();
    reg_write_word(12'h001, 1);
    if (now() > lock_edge - 40)
      bench_fail("set-up ran past the lock");
    hub_lock(lock_edge, {12'd40, 8'd0});
    wait_aligned();
    wait_edges(2 * BF_CYCLES);
    reg_write_word(12'h004, 32'h7f);
    reg_expect(12'h004, 0);

    for (int l = 0; l < LINKS; l++) begin
      slot = 3 * l % SLOTS;
      planted = buffer_fault::planted;
      spoil_data = container(l, link_sequence[l] + 2, slot);
      spoil_watch = 1;
      buffer_fault::target = spoil_data;
      buffer_fault::armed = 1;
      for (int i = 0; i < 4 * BF_CYCLES && buffer_fault::planted == planted; i++)
        wait_edges(1);
      buffer_fault::armed = 0;
      if (buffer_fault::planted != planted + 1)
        bench_fail($sformatf("link %0d: %0d words stored with bad parity, expected 1", l, buffer_fault::planted - planted));

      // Read two BFs after its write, then on air
      wait_edges(6 * BF_CYCLES);
      spoil_watch = 0;
      reg_expect(12'h004, 32'h40, 32'h7f);
      if (stat_alarm !== 1'b1)
        error($sformatf("link %0d: stat_alarm %b after a buffer parity error", l, stat_alarm));
      reg_write_word(12'h004, 32'h40);
      reg_expect(12'h004, 0);
    end
    reg_expect(12'h010, 1);
  endtask

  // REGISTER RING
  localparam logic [11:0] CONFIG_4 = 12'h00c;        // LINK_CONFIG[4], reader 4 at stop 3
  localparam logic [11:0] REPHASE_1 = 12'h026;       // REPHASE[1], ingress 1 at stop 16
  localparam int RING_RETURN = 20;                   // launch to the acknowledge to the port

  // Lone BF strobes 30 edges apart on a quiet link, so its REPHASE count rises
  task automatic make_rephase(input int link);
    pulse_setup[link] = now() + 5;
    pulse_strobe[link] = now() + 35;
    wait_edges(50);
  endtask

  // A relock of the running timer, so TIMER_EVENTS.relocks rises
  task automatic make_relock();
    hub_lock(now() + 10, {12'd200, 8'd0});
    wait_edges(20);
  endtask

  // Timer locked, links quiet
  task automatic ring_start();
    power_on();
    while (!model.core_ready())
      wait_edges(BF_CYCLES);
    hub_lock(now() + 20, {12'd100, 8'd0});
    wait_edges(40);
  endtask

  // An access raised at a phase-locked slot, with reg_rst_n falling just after edge raise + k
  // and rising at a reg_clk edge two cycles later
  task automatic slot_access_reset(input longint slot, input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                   input int k, output logic [31:0] rdata, output bit done);
    longint raise;
    raise = slot_raise_edge(slot);
    fork
      begin
        #(slot_time + slot * SLOT_TIME - REG_PERIOD + 1.0 - $realtime);
        reg_access(write, address, wdata, rdata, done);
        if (job_raise_edge != raise)
          bench_fail("the clocks lost their phase; the ring tests need clk at 12.4 ns");
      end
      begin
        wait_edge(raise + k);
        #3;
        reg_rst_n = 0;
        #(2 * REG_PERIOD);
        @(posedge reg_clk);
        #3;
        reg_rst_n = 1;
      end
    join
  endtask

  // Whether each try landed, for k from 1, must switch once from no to yes.
  function automatic int landing_threshold(input bit landed [$], input string label);
    int threshold;
    threshold = -1;
    foreach (landed[i]) begin
      if (landed[i] && threshold < 0)
        threshold = i + 1;
      if (!landed[i] && threshold >= 0) begin
        error($sformatf("%s: a reg_rst_n %0d edges after the raise stopped the access, but one %0d edges after it did not",
                        label, i + 1, threshold));
        return -1;
      end
    end
    return threshold;
  endfunction

  // RING TRANSFERS ACROSS REG_RST_N
  // Each write is raised at a phase-locked slot and reg_rst_n falls k edges after its raise, for
  // k from before the port takes the request until after the acknowledge. The request in the
  // first reg_clk cycle after the reset must get its own data, and the write must have landed
  // once or not at all: not for any k below one threshold and from it on always. A link
  // register is executed when it is launched, so the threshold is the same at stop 3, at stop
  // 16 and for TIMER_EVENTS in the control block. Reads abandoned the same way must never
  // answer the requests after them.
  localparam int RESET_SPAN = 45;

  task automatic test_ring_port_reset();
    logic [31:0] value;
    logic [31:0] prior;
    logic [31:0] written;
    logic [11:0] address [3] = '{CONFIG_4, REPHASE_1, 12'h003};
    string name [3] = '{"LINK_CONFIG[4]", "REPHASE[1]", "TIMER_EVENTS"};
    bit landed [$];
    bit done;
    int threshold [3];
    int first_done;
    longint slot;
    ring_start();
    reg_write_word(12'h00b, 32'h10b);
    reg_write_word(12'h00e, 32'h116);
    slots_start();

    for (int target = 0; target < 3; target++) begin
      landed.delete();
      first_done = -1;
      for (int k = 1; k <= RESET_SPAN; k++) begin
        case (target)
          0: reg_write_word(CONFIG_4, 32'h105);
          1: make_rephase(1);
          default: make_relock();
        endcase
        reg_read_word(address[target], prior);
        if (prior == 0)
          bench_fail($sformatf("%s is 0 before its clear", name[target]));
        written = target == 0 ? 32'h12a : 0;
        slot = next_slot(45);
        slot_access_reset(slot, 1, address[target], written, k, value, done);
        reg_expect(12'h002, 32'h8000_0000, 32'h8000_0000);
        reg_read_word(address[target], value);
        if (value != prior && value != written)
          error($sformatf("%s read 0x%08h after a write abandoned %0d edges after its raise, expected 0x%08h or 0x%08h",
                          name[target], value, k, prior, written));
        landed.push_back(value == written);
        if (done && first_done < 0)
          first_done = k;
        if (done && value != written)
          error($sformatf("%s: the write acknowledged before a reg_rst_n %0d edges after its raise did not land", name[target], k));
      end
      threshold[target] = landing_threshold(landed, name[target]);
      if (threshold[target] <= 1)
        error($sformatf("%s: no reg_rst_n from 1 to %0d edges after the raise both stopped one write and let another land",
                        name[target], RESET_SPAN));
      if (first_done < 0)
        error($sformatf("%s: every write of the sweep was ended by reg_rst_n before its acknowledge", name[target]));
      $display("%s: writes land from a reg_rst_n %0d edges after the raise, and are acknowledged from %0d", name[target], threshold[target], first_done);
    end
    if (threshold[1] != threshold[0] || threshold[2] != threshold[0])
      error($sformatf("a reg_rst_n stops writes up to %0d, %0d and %0d edges after the raise at stop 3, stop 16 and in the control block",
                      threshold[0] - 1, threshold[1] - 1, threshold[2] - 1));

    // Abandoned reads, then a control-block read and a link-register read
    for (int k = 1; k <= RESET_SPAN; k += 2) begin
      slot = next_slot(45);
      slot_access_reset(slot, 0, 12'h00b, 0, k, value, done);
      if (done && value != 32'h10b)
        error($sformatf("LINK_CONFIG[3] read 0x%08h across a reg_rst_n %0d edges after its raise", value, k));
      reg_expect(12'h002, 32'h8000_0000, 32'h8000_0000);
      reg_expect(12'h00e, 32'h116);
      slot = next_slot(45);
      slot_access_reset(slot, 0, REPHASE_1, 0, k, value, done);
      reg_expect(12'h00e, 32'h116);
      reg_expect(12'h000, 32'h0808);
    end
  endtask

  // RESET PHASE TABLE FOR LINK REGISTERS
  // One write of LINK_CONFIG[4] at stop 3 and one clear of REPHASE[1] at stop 16 for each row
  // of the table that a link register can meet. The edges of a row are placed from the
  // acknowledge of the same access at the same phase, which comes 20 clk cycles after the
  // launch and at least one reg_clk cycle more.
  task automatic phase_try(input string row, input logic [11:0] address, input realtime reset_after, input bit at_ack, input bit lands);
    logic [31:0] prior;
    logic [31:0] written;
    logic [31:0] value;
    longint slot;
    bit done;
    if (address == CONFIG_4)
      reg_write_word(CONFIG_4, 32'h105);
    else
      make_rephase(1);
    reg_read_word(address, prior);
    written = address == CONFIG_4 ? 32'h13c : 0;
    slot = next_slot(45);
    fork
      begin
        #(slot_time + slot * SLOT_TIME - REG_PERIOD + 1.0 - $realtime);
        reg_access(1, address, written, value, done);
      end
      begin
        if (at_ack)
          wait (reg_ack === 1'b1);
        else
          #(slot_time + slot * SLOT_TIME + reset_after - $realtime);
        #1;
        reg_rst_n = 0;
        #1;
        if (reg_ack !== 1'b0)
          error($sformatf("%s: reg_ack %b just after reg_rst_n fell", row, reg_ack));
        #(2 * REG_PERIOD);
        @(posedge reg_clk);
        #3;
        reg_rst_n = 1;
      end
    join
    if (done)
      error($sformatf("%s: the write to 0x%03h was acknowledged across reg_rst_n", row, address));
    reg_expect(12'h000, 32'h0808);
    reg_read_word(address, value);
    if (lands && value != written)
      error($sformatf("%s: 0x%03h read 0x%08h, the write of 0x%08h did not land", row, address, value, written));
    if (!lands && value != prior)
      error($sformatf("%s: 0x%03h read 0x%08h, the write of 0x%08h landed", row, address, value, written));
  endtask

  task automatic test_ring_phase_table();
    logic [11:0] address [2] = '{CONFIG_4, REPHASE_1};
    logic [31:0] value;
    realtime ack_delay;
    longint slot;
    bit done;
    ring_start();
    slots_start();

    foreach (address[i]) begin
      slot = next_slot(45);
      slot_access(slot, 1, address[i], address[i] == CONFIG_4 ? 32'h105 : 0, value);
      ack_delay = ack_rise_time - job_raise_time;
      $display("0x%03h acknowledged %0.1f ns after the raise", address[i], ack_delay);
      phase_try("request not yet taken by the port", address[i], 1.0, 0, 0);
      phase_try("after the launch, before the return", address[i], ack_delay - RING_RETURN * clk_period, 0, 1);
      phase_try("after the return, before reg_ack", address[i], ack_delay - 2 * clk_period, 0, 1);
      phase_try("reg_ack high", address[i], 0, 1, 1);
    end

    // Waiting for core ready: never executed, and the next request gets its own data
    reg_write_word(CONFIG_4, 32'h105);
    fork
      core_reset(4);
      begin
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        wait_edges(100);
        fork
          reg_access(1, CONFIG_4, 32'h13c, value, done);
          begin
            wait (reg_req === 1'b1);
            repeat (4) @(posedge reg_clk);
            #5;
            if (!model.clearing())
              bench_fail("the core was ready before reg_rst_n");
            reg_rst_n = 0;
            repeat (2) @(posedge reg_clk);
            #3;
            reg_rst_n = 1;
          end
        join
        if (done)
          error("a write waiting for core ready was acknowledged across reg_rst_n");
        reg_read_word(12'h010, value);
        reg_expect(12'h000, 32'h0808);
      end
    join
    reg_expect(CONFIG_4, 0);
  endtask

  // SECOND RESET BEHIND AN ABANDONED TRANSFER
  // A write of LINK_CONFIG[4] is raised at a phase-locked slot and a short reg_rst_n falls k
  // edges after its raise. A write of LINK_CONFIG[3] follows in the first reg_clk cycle after
  // that reset, and a second reg_rst_n falls j edges after its raise. Each j is tried with k one
  // edge too early to launch the first write and with k just late enough, so the edges from
  // which the second write lands show how long it waited behind the abandoned transfer. A reset
  // in that wait must leave the write unexecuted and unacknowledged, and the access in the first
  // reg_clk cycle after it must get its own data within the usual bound, because the waiting
  // write was never launched.
  localparam logic [11:0] CONFIG_3 = 12'h00b;        // LINK_CONFIG[3], reader 3 at stop 12
  localparam int RING_BACK = 17;                     // launch to the return at the control block
  localparam int WAIT_FIRST = 4;
  localparam int WAIT_LAST = 28;

  // The first reset is released as if it had fallen release_k edges after the raise, so every
  // try of a sweep raises the second write at the same edge. No second reset for j below 0.
  task automatic second_reset_try(input int k, input int release_k, input int j, output bit landed_first,
                                  output bit landed_second, output longint lead);
    logic [31:0] value;
    logic [31:0] after_value;
    logic [11:0] after_address;
    realtime waited;
    longint slot;
    longint raise;
    longint second_raise;
    bit done_first;
    bit done_second;
    bit done;
    reg_write_word(CONFIG_4, 32'h105);
    reg_write_word(CONFIG_3, 32'h103);
    after_address = j % 2 ? 12'h000 : CONFIG_3;
    slot = next_slot(45);
    raise = slot_raise_edge(slot);
    done = 1;
    fork
      begin
        #(slot_time + slot * SLOT_TIME - REG_PERIOD + 1.0 - $realtime);
        reg_access(1, CONFIG_4, 32'h12a, value, done_first);
        if (job_raise_edge != raise)
          bench_fail("the clocks lost their phase; the ring tests need clk at 12.4 ns");
        wait (reg_rst_n === 1'b1);
        reg_access(1, CONFIG_3, 32'h11c, value, done_second);
        second_raise = job_raise_edge;
        if (j >= 0) begin
          wait (reg_rst_n === 1'b1);
          reg_access(0, after_address, 0, after_value, done);
          waited = ack_rise_time - job_raise_time;
        end
      end
      begin
        wait_edge(raise + k);
        #3;
        reg_rst_n = 0;
        if (release_k > k) begin
          wait_edge(raise + release_k);
          #2;
        end

        // The first reset is kept short. It ends just before the rise of reg_clk after the fall
        // where the master sees it, so that the next request reaches the core before the
        // abandoned transfer is back.
        @(negedge reg_clk);
        #(REG_PERIOD / 2 - 3.0);
        reg_rst_n = 1;

        if (j >= 0) begin
          wait (reg_req === 1'b1);
          #1;
          wait_edge(job_raise_edge + j);
          #3;
          reg_rst_n = 0;
          #(2 * REG_PERIOD);
          @(posedge reg_clk);
          #3;
          reg_rst_n = 1;
        end
      end
    join
    lead = second_raise - raise;
    if (done_first)
      error($sformatf("the write of LINK_CONFIG[4] was acknowledged across a reg_rst_n %0d edges after its raise", k));
    if (j < 0 && !done_second)
      error("the write in the first reg_clk cycle after reg_rst_n was not acknowledged");
    if (j >= 0 && done_second)
      error($sformatf("the write of LINK_CONFIG[3] was acknowledged across a reg_rst_n %0d edges after its raise", j));
    if (!done)
      bench_fail("the access after the second reg_rst_n was ended by a reset");

    reg_read_word(CONFIG_4, value);
    if (value != 32'h12a && value != 32'h105)
      error($sformatf("LINK_CONFIG[4] read 0x%08h after its abandoned write, expected 0x00000105 or 0x0000012a", value));
    landed_first = value == 32'h12a;
    reg_read_word(CONFIG_3, value);
    if (value != 32'h11c && value != 32'h103)
      error($sformatf("LINK_CONFIG[3] read 0x%08h after its abandoned write, expected 0x00000103 or 0x0000011c", value));
    landed_second = value == 32'h11c;
    if (j < 0)
      return;

    // Access after the second reset
    if (after_address == 12'h000 && after_value != 32'h0808)
      error($sformatf("INFO read 0x%08h in the first reg_clk cycle after the second reg_rst_n", after_value));
    if (after_address == CONFIG_3 && after_value != value)
      error($sformatf("LINK_CONFIG[3] read 0x%08h in the first reg_clk cycle after the second reg_rst_n and 0x%08h next",
                      after_value, value));
    if (!landed_second && waited > (after_address == CONFIG_3 ? LINK_ACK_CYCLES : ACK_CYCLES) * REG_PERIOD + 1.0)
      error($sformatf("0x%03h acknowledged %0.1f reg_clk cycles after its raise in the first cycle after the second reg_rst_n, with nothing on the ring",
                      after_address, waited / REG_PERIOD));
  endtask

  task automatic test_ring_reset_wait();
    bit landed [$];
    bit landed_first;
    bit landed_second;
    longint lead;
    longint first_lead;
    int launch;
    int threshold [2];
    int streak;
    ring_start();
    slots_start();

    // Earliest first reset that still launches the write
    launch = -1;
    for (int k = 1; k <= 12 && launch < 0; k++) begin
      second_reset_try(k, k, -1, landed_first, landed_second, lead);
      if (landed_first)
        launch = k;
    end
    if (launch < 0)
      bench_fail("the write of LINK_CONFIG[4] did not launch with a reg_rst_n up to 12 edges after its raise");
    if (launch == 1)
      bench_fail("the write of LINK_CONFIG[4] launched with a reg_rst_n 1 edge after its raise, so no earlier reset leaves the ring empty");

    // Second write alone, then behind the abandoned transfer
    first_lead = -1;
    for (int behind = 0; behind < 2; behind++) begin
      landed.delete();
      streak = 0;
      for (int j = WAIT_FIRST; j <= WAIT_LAST && streak < 3; j++) begin
        second_reset_try(launch - 1 + behind, launch, j, landed_first, landed_second, lead);
        if (landed_first != behind)
          error($sformatf("a reg_rst_n %0d edges after the raise %s the write of LINK_CONFIG[4]",
                          launch - 1 + behind, behind ? "stopped" : "did not stop"));
        if (first_lead < 0)
          first_lead = lead;
        else if (lead != first_lead)
          bench_fail($sformatf("the second write was raised %0d edges after the first, and %0d in an earlier try", lead, first_lead));
        landed.push_back(landed_second);
        streak = behind || !landed_second ? 0 : streak + 1;
      end
      threshold[behind] = landing_threshold(landed, behind ? "LINK_CONFIG[3] behind the transfer" : "LINK_CONFIG[3] alone");
      if (threshold[behind] <= 1) begin
        error($sformatf("no second reg_rst_n from %0d to %0d edges after the raise both stopped the write of LINK_CONFIG[3] and let another land",
                        WAIT_FIRST, WAIT_LAST));
        return;
      end
      threshold[behind] += WAIT_FIRST - 1;
    end

    $display("LINK_CONFIG[4] launches from a reg_rst_n %0d edges after its raise; LINK_CONFIG[3], raised %0d edges later, lands from a reg_rst_n %0d edges after its raise alone and %0d behind the transfer",
             launch, first_lead, threshold[0], threshold[1]);

    // Launch order
    // Both resets fall 3 ns after a clk edge, so the core sees each fall the same number of
    // edges later, and that number cancels when the second write's launch is set against the
    // first one's return at A + 17.
    if (first_lead + threshold[1] < launch + RING_BACK)
      error($sformatf("the write behind the abandoned transfer was launched %0d edges after it, before the return at %0d",
                      first_lead + threshold[1] - launch, RING_BACK));
    if (threshold[1] <= threshold[0])
      bench_fail("the second write never waited for the abandoned transfer, so no second reg_rst_n met it waiting");
  endtask

  // CORE RESET DURING A RING TRANSFER
  // rst_n falls k edges after the raise of a LINK_CONFIG write to link 7 (stop 6) and of a read
  // of LINK_CONFIG[1] (stop 14), for k from before the launch until after the acknowledge. An
  // access in flight at the reset is executed once after the core is ready and answered with
  // that execution, so the write stays and the read returns the reset value. One executed
  // before it, and acknowledged before the fall or in the two reg_clk edges after it, is undone
  // by the reset, and a read returns the value written before.
  task automatic test_ring_core_reset();
    logic [31:0] value;
    logic [31:0] expected;
    longint slot;
    longint raise;
    bit done;
    bit acknowledged;
    int completed [2] = '{0, 0};
    int late [2] = '{0, 0};
    power_on();
    slots_start();
    for (int k = 0; k < 44; k += 3)
      for (int read = 0; read < 2; read++) begin
        while (!model.core_ready())
          wait_edges(BF_CYCLES);
        if (read)
          reg_write_word(12'h009, 32'h120 | k);
        slot = next_slot(45);
        raise = slot_raise_edge(slot);
        fork
          begin
            #(slot_time + slot * SLOT_TIME - REG_PERIOD + 1.0 - $realtime);
            reg_access(!read, read ? 12'h009 : 12'h00f, 32'h100 | k, value, done);
          end
          begin
            wait_edge(raise + k);
            core_reset(2);
          end
        join
        if (!done)
          bench_fail("an access across rst_n was not acknowledged");
        acknowledged = executed_before_reset();
        completed[read] += acknowledged && !ack_late;
        late[read] += acknowledged && ack_late;
        if (read) begin
          expected = acknowledged ? 32'h120 | k : 0;
          if (value != expected)
            error($sformatf("LINK_CONFIG[1] read 0x%08h across a core reset %0d edges after the raise%s, expected 0x%08h",
                            value, k, acknowledged ? " and after its execution" : "", expected));
        end
        else begin
          expected = acknowledged ? 0 : 32'h100 | k;
          reg_expect(12'h00f, expected);
        end
        reg_expect(12'h00e, 0);
      end
    if (completed[0] == 0 || completed[1] == 0)
      error("the sweep did not reach the acknowledge of a write and of a read");
    $display("%0d writes and %0d reads acknowledged before their core reset, %0d and %0d just after it",
             completed[0], completed[1], late[0], late[1]);
  endtask

  // BACK-TO-BACK LINK REGISTERS
  // Accesses to different links and registers, each raised as soon as the last one ends, with
  // traffic running. Then the acknowledge at the phase-locked slots: every link register comes
  // back at A + 20 whatever its stop, 19 clk cycles after a control-block register raised at the
  // same phase, so 5 or 6 reg_clk cycles later.
  task automatic test_ring_back_to_back();
    longint released;
    logic [31:0] value;
    logic [11:0] address [6] = '{12'h000, 12'h008, 12'h013, 12'h03e, 12'h031, 12'h027};
    realtime delay [6];
    longint slot;
    int stop;
    power_on();
    released = model.release_edge;
    links_full(released + START, 5);
    lock_edge = released + 2600;
    program_delays(lock_edge, 20, 4);
    program_identity_map();
    reg_write_word(12'h001, 1);
    if (now() > lock_edge - 40)
      bench_fail("set-up ran past the lock");
    hub_lock(lock_edge, {12'd30, 8'd0});
    wait_aligned();
    wait_edges(2 * BF_CYCLES);

    reg_write_word(12'h00b, 32'h100 | delay_for(3, lock_edge, 30));
    reg_expect(12'h03b, 0);
    reg_write_word(12'h020, 0);
    reg_expect(12'h017, 1);
    reg_expect(12'h026, 1);
    reg_expect(12'h00b, 32'h100 | delay_for(3, lock_edge, 30));
    reg_expect(12'h031, 0);
    reg_write_word(12'h00d, 32'h100 | delay_for(5, lock_edge, 9));
    reg_expect(12'h00d, 32'h100 | delay_for(5, lock_edge, 9));
    reg_expect(12'h000, 32'h0808);
    reg_write_word(12'h00e, 32'h000 | delay_for(6, lock_edge, 50));
    reg_expect(12'h010, 1);
    reg_write_word(map_at(3, 3), entry(6, 2));
    reg_expect(12'h02a, 1);
    reg_expect(map_at(3, 3), entry(6, 2));
    reg_write_word(12'h00e, 32'h100 | delay_for(6, lock_edge, 50));
    reg_expect(12'h002, 32'h8000_0000, 32'h8000_0000);
    wait_edges(4 * BF_CYCLES);

    // Every link in ring order and back, each register of its two stops
    for (int pass = 0; pass < 2; pass++)
      for (int n = 1; n <= 16; n++) begin
        stop = pass == 0 ? n : 17 - n;
        for (int l = 0; l < LINKS; l++) begin
          if (model.reader_stop[l] == stop) begin
            reg_expect(12'h010 + l, 1);
            reg_read_word(12'h008 + l, value);
            reg_write_word(12'h008 + l, value);
            reg_expect(12'h023 + 4 * l, 0);
          end
          if (model.ingress_stop[l] == stop) begin
            reg_expect(12'h020 + 4 * l, 0);
            reg_expect(12'h021 + 4 * l, 0);
            reg_expect(12'h022 + 4 * l, pass == 0);
            reg_write_word(12'h022 + 4 * l, 0);
            reg_expect(12'h022 + 4 * l, 0);
          end
        end
      end

    // Acknowledge at the same phase
    slots_start();
    foreach (address[i]) begin
      slot = next_slot(45);
      slot_access(slot, 0, address[i], 0, value);
      delay[i] = ack_rise_time - job_raise_time;
      if (i > 1 && delay[i] != delay[1])
        error($sformatf("0x%03h at stop %0d acknowledged %0.1f ns after the raise, 0x%03h at stop %0d %0.1f ns",
                        address[i], model.register_stop(address[i]), delay[i], address[1], model.register_stop(address[1]), delay[1]));
    end
    if (delay[1] - delay[0] < 5 * REG_PERIOD - 1.0 || delay[1] - delay[0] > 6 * REG_PERIOD + 1.0)
      error($sformatf("a link register acknowledged %0.1f ns after a control-block register raised at the same phase, expected 5 or 6 reg_clk cycles",
                      delay[1] - delay[0]));
    $display("acknowledge %0.1f ns after the raise for INFO and %0.1f ns for a link register", delay[0], delay[1]);
    wait_edges(2 * BF_CYCLES);
  endtask

  // WRITE INDEX COPY THROUGH STROBE FAULTS
  // The copy check runs in every test. Here the links meet each case that moves the write
  // index: a BF strobe early, an HF strobe in mid-BF at link BF 100, a missing strobe, then a
  // relock, a link disabled and enabled again, and a core reset with the links started late.
  task automatic test_bf_copy();
    longint released;
    int checks;
    power_on();
    released = model.release_edge;
    links_full(released + START, 5);
    link_start_hf[6] = 0;
    link_first_bf[6] = 90;
    link_origin[6] = 256 - 90;
    lock_edge = released + 2600;
    program_delays(lock_edge, 12, 6);
    program_identity_map();
    reg_write_word(12'h001, 1);
    if (now() > lock_edge - 40)
      bench_fail("set-up ran past the lock");
    hub_lock(lock_edge, {12'd5, 8'd0});
    wait_aligned(8'hbf);
    checks = copy_checks;

    // Strobe faults
    wait_link_cycle(0, 3);
    link_length[0] = 6;
    while (link_bf[6] != 100)
      wait_edges(BF_CYCLES);
    wait_link_cycle(6, 4);
    link_length[6] = 9;
    link_hf_next[6] = 1;
    wait_link_cycle(5, 2);
    link_length[5] = 14;
    wait_link_cycle(4, 6);
    link_skip[4] = 1;
    wait_link_cycle(3, 7);
    link_length[3] = BF_CYCLES + 4;
    link_hf_next[3] = 1;
    wait_edges(4 * BF_CYCLES);

    // Relock, then link 2 off and on in mid-BF
    hub_lock(now() + 300, {12'd9, 8'd9});
    wait_edges(300 + 4 * BF_CYCLES);
    reg_write_word(12'h00a, link_delay[2]);
    wait_edges(3 * BF_CYCLES + 7);
    reg_write_word(12'h00a, 32'h100 | link_delay[2]);
    wait_edges(3 * BF_CYCLES);
    if (copy_checks - checks < 8 * 20)
      error($sformatf("only %0d slot-0 reads checked against the write index through the strobe faults", copy_checks - checks));

    // Core reset, timer locked before the links start
    core_reset(3);
    released = model.release_edge;
    links_off();
    hub_on = 0;
    for (int l = 0; l < LINKS; l++)
      link_start[l] = released + START + 40 * BF_CYCLES + 7 * l;
    wait_edge(released + START);
    hub_lock(now() + 10, {12'd20, 8'd0});
    checks = copy_checks;
    wait_edge(released + START + 50 * BF_CYCLES);
    if (copy_checks - checks < 8 * 40)
      error($sformatf("only %0d slot-0 reads checked against the write index after the core reset", copy_checks - checks));
    $display("%0d slot-0 reads checked against the write index", copy_checks);
  endtask
