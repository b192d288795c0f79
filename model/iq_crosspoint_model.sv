`timescale 1ns/1ps

module iq_crosspoint_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   rx_valid,
  input  logic [239:0] rx_data,
  input  logic [7:0]   rx_parity,
  input  logic [7:0]   rx_bf,
  input  logic [7:0]   rx_hf,
  input  logic         tim_strobe,
  input  logic [19:0]  tim_frame,
  input  logic [7:0]   tx_valid,
  input  logic [239:0] tx_data,
  input  logic [7:0]   tx_parity,
  input  logic [7:0]   tx_bf,
  input  logic [7:0]   tx_hf,
  input  logic         stat_locked,
  input  logic         stat_alarm
);

  // SIZES AND LATENCIES
  localparam int SLOTS = 8;
  localparam int LINKS = 8;
  localparam int BF_CYCLES = 21;
  localparam int HF_BFS = 256;
  localparam int HF_CYCLES = BF_CYCLES * HF_BFS;
  localparam int WRITE_DELAY = 3;
  localparam int READ_DELAY = 3;
  localparam int GROUPS = 2;              // group of a link: bit 1 of its number
  localparam int TX_DELAY = 2 * SLOTS + 10;
  localparam int CUT_DELAY = 2;           // reads of the old timing up to T' + 2 still go ahead
  localparam int COPY_CYCLES = 67;        // swap edge to the last entry of the copy

  // The clear ends about 515 edges after the release. The bench drives no valid between these
  // two edges, and no strobe unless it sets clear_end_strobes, which counts each such strobe as
  // a re-phase that may or may not happen. The model never has to know the exact edge.
  localparam int CLEAR_FIRST = 500;
  localparam int CLEAR_LAST = 590;
  bit clear_end_strobes = 0;

  // The design may count an event, or show a status, a few edges after the model does.
  localparam int EVENT_LAG = 8;
  localparam int STATUS_LAG = 3;
  localparam int ABORT_MARGIN = 8;        // reg_rst_n to the core seeing its request fall

  // REGISTER RING
  localparam int RING_RETURN = 20;        // launch to the acknowledge of a link register
  localparam int RING_SETTLED = 30;       // reg_rst_n to the last stop of an abandoned transfer
  localparam int CONFIG_BEATS = 2;        // a LINK_CONFIG write loads once its data has come
  localparam int HI_HISTORY = 32;
  int ingress_stop [LINKS] = '{15, 16, 9, 10, 1, 2, 7, 8};
  int reader_stop [LINKS] = '{13, 14, 11, 12, 3, 4, 5, 6};

  // COUNTERS AND FLAGS
  localparam int COUNTERS = 4 * LINKS + 2;
  localparam int RX_PARITY = 0;
  localparam int RX_DROPPED = 1;
  localparam int REPHASE = 2;
  localparam int HAZARD = 3;
  localparam int RELOCKS = 4 * LINKS;
  localparam int MISMATCHES = 4 * LINKS + 1;
  localparam int FLAGS = 7;
  localparam int FLAG_RELOCK = 0;
  localparam int FLAG_MISMATCH = 1;
  localparam int FLAG_PARITY = 2;
  localparam int FLAG_DROPPED = 3;
  localparam int FLAG_REPHASE = 4;
  localparam int FLAG_HAZARD = 5;
  localparam int FLAG_BUFFER_PARITY = 6;

  // SLOT EXPECTATIONS
  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] VALID = 2'd1;
  localparam logic [1:0] EITHER = 2'd2;   // valid with its data, or empty
  localparam logic [1:0] ANY = 2'd3;      // the read met a write in the same edge

  localparam int TX_ZERO = 0;
  localparam int TX_LOCKING = 1;
  localparam int TX_CUT = 2;              // TX BF of a hub BF whose reads a relock cut: not sent
  localparam int TX_FRAME = 3;

  // CORE STATE
  longint edge_count = 0;
  bit     in_reset = 1;
  longint release_edge = 0;
  int     errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 25)
      $display("ERROR %0.1f ns, clk edge %0d: %s", $realtime, edge_count, text);
  endfunction

  // LINKS, BUFFERS AND REGISTERS
  bit          has_phase [LINKS];
  bit          known [LINKS];           // BF number known since an HF strobe
  int          cycle [LINKS];
  int          bf_count [LINKS];

  bit          pipe_write [LINKS][4];
  int          pipe_address [LINKS][4];
  bit          pipe_good [LINKS][4];
  logic [29:0] pipe_data [LINKS][4];
  longint      pipe_sample [LINKS][4];
  bit          pipe_restart [LINKS][4];  // BF 0 of a new run of 64 BFs
  bit          pipe_known [LINKS][4];

  logic [1:0]  word_kind [LINKS][512];
  logic [29:0] word_data [LINKS][512];
  longint      word_edge [LINKS][512];
  bit          word_bad_parity [LINKS][512];

  int          latest_bf [LINKS];
  int          run_length [LINKS];
  bit          aligned [LINKS];

  logic [31:0] link_config [LINKS];
  logic [6:0]  alarm_enable;
  logic [8:0]  bank [2][64];
  logic [8:0]  bank_before_swap [2][64];
  bit          active_bank;
  bit          swap_pending;
  longint      swap_edge = -1000;
  longint      swap_earliest = -1000;
  bit          swap_at_read;

  bit          locked;
  longint      lock_edge;
  longint      next_start;
  logic [19:0] frame;

  int          count_lo [COUNTERS];
  int          count_hi [COUNTERS];
  int          count_lag [COUNTERS][EVENT_LAG];
  bit          count_clearing [COUNTERS];
  int          count_since [COUNTERS];
  longint      count_last [COUNTERS];
  longint      event_total [COUNTERS];   // events since the core reset, at the edge that makes them
  longint      event_unsure [COUNTERS];  // events that the design may or may not count

  bit          flag_lo [FLAGS];
  bit          flag_hi [FLAGS];
  int          flag_lag [FLAGS][EVENT_LAG];
  bit          flag_clearing [FLAGS];
  bit          flag_since [FLAGS];
  longint      flag_last [FLAGS];

  // SCHEDULES
  // Every lock or relock starts a schedule. Reads follow the newest schedule that is more than
  // CUT_DELAY edges old, and TX BFs the newest one whose first TX BF is due, so an old schedule
  // keeps its reads up to T' + 2 and its TX BF in progress up to T' + 25. That TX BF goes out
  // only when all of its reads were made by T' + 2.
  localparam int SCHEDULES = 32;
  longint      schedule_lock [SCHEDULES];
  longint      schedule_base [SCHEDULES];  // record serial of its hub BF 0
  int          schedule_newest;
  int          schedule_count;
  longint      serial_next = 0;

  // READER AND TX RECORDS
  // Records are kept by serial, so that hub BFs of an old and a new schedule never share one.
  localparam int RING = 32;
  longint      record_bf [RING];
  int          record_h [RING];
  bit          record_two [RING][LINKS];    // LINK_CONFIG changed around the link's t0
  int          record_access [RING][LINKS];
  logic [8:0]  record_map [RING][64];
  logic [1:0]  record_kind [RING][2][LINKS][SLOTS];
  logic [29:0] record_data [RING][2][LINKS][SLOTS];
  bit          read_ok [2][LINKS];
  int          read_index [2][LINKS];

  int          tx_mode;
  longint      tx_serial;
  longint      tx_bf_number;
  int          tx_slot;
  bit [1:0]    tx_choice [LINKS];
  int          choice_access [LINKS];
  bit          choice_new_seen [LINKS];

  bit          locked_history [STATUS_LAG + 1];
  bit          alarm_lo_history [STATUS_LAG + 1];
  bit          alarm_hi_history [STATUS_LAG + 1];
  logic [31:0] bank_history [STATUS_LAG + 1];
  logic [31:0] timer_history [STATUS_LAG + 1];
  logic [7:0]  aligned_history [STATUS_LAG + 1];

  // REGISTER ACCESS STATE
  bit          access_open;
  bit          access_lost;
  bit          access_write;
  logic [11:0] access_address;
  logic [31:0] access_wdata;
  int          access_number = 0;
  longint      access_first_edge;
  bit          commit_due;
  bit          access_acknowledged;    // reg_ack seen high for the open access
  bit          read_after_reset;       // executed before a core reset that came before the end

  logic [31:0] config_before [LINKS];
  logic [31:0] config_after [LINKS];
  longint      config_first [LINKS];
  longint      config_last [LINKS];
  int          config_access [LINKS];
  logic [6:0]  enable_before;
  bit          config_unsure [LINKS];  // a write abandoned at reg_rst_n may or may not have landed
  longint      abandon_edge = -1000;
  bit          abandon_clear [COUNTERS];
  int          hi_history [COUNTERS][HI_HISTORY];

  logic [31:0] read_set_value [64];
  logic [31:0] read_set_mask [64];
  int          read_set_size;
  longint      read_begin_edge;
  bit          read_flag_lo [FLAGS];
  int          read_lo_begin [2];
  int          read_hi [2];
  bit          read_flag_hi [FLAGS];

  // Window of an access that a core reset met before its acknowledge
  bit          kept_open;
  logic [31:0] kept_set_value [64];
  logic [31:0] kept_set_mask [64];
  int          kept_set_size;
  int          kept_lo_begin [2];
  int          kept_hi [2];
  bit          kept_flag_lo [FLAGS];
  bit          kept_flag_hi [FLAGS];

  // COMMON FUNCTIONS
  function automatic bit odd_parity(input logic [29:0] data);
    return ~^data;
  endfunction

  function automatic int link_group(input int link);
    return (link >> 1) & 1;
  endfunction

  function automatic logic [19:0] next_frame(input logic [19:0] value);
    if (value[7:0] >= 8'd149)
      return {value[19:8] + 12'd1, 8'd0};
    return {value[19:8], value[7:0] + 8'd1};
  endfunction

  function automatic bit accepting();
    return !in_reset && edge_count >= release_edge + CLEAR_LAST;
  endfunction

  function automatic bit clearing();
    return !in_reset && edge_count < release_edge + CLEAR_FIRST;
  endfunction

  function automatic bit core_ready();
    return accepting();
  endfunction

  function automatic bit copy_running();
    return edge_count > swap_edge && edge_count <= swap_edge + COPY_CYCLES;
  endfunction

  // The design's copy may have started as early as swap_earliest.
  function automatic bit copy_ending();
    return edge_count > swap_earliest + COPY_CYCLES - 3 && edge_count <= swap_edge + COPY_CYCLES + 3;
  endfunction

  function automatic bit copy_recent(input longint margin);
    return edge_count <= swap_edge + COPY_CYCLES + margin;
  endfunction

  function automatic bit config_open(input int link);
    return (access_open && access_write && access_address == 12'h008 + link) || config_unsure[link];
  endfunction

  // Ring stop of a link register, 0 for the control block
  function automatic int register_stop(input logic [11:0] address);
    if (address >= 12'h008 && address <= 12'h017)
      return reader_stop[address[2:0]];
    if (address >= 12'h020 && address <= 12'h03f)
      return address[1:0] == 2'd3 ? reader_stop[address[4:2]] : ingress_stop[address[4:2]];
    return 0;
  endfunction

  function automatic int counter_of(input logic [11:0] address);
    if (address >= 12'h020 && address <= 12'h03f)
      return address - 12'h020;
    return -1;
  endfunction

  function automatic string counter_name(input int counter);
    if (counter == RELOCKS)
      return "TIMER_EVENTS.relocks";
    if (counter == MISMATCHES)
      return "TIMER_EVENTS.mismatches";
    case (counter % 4)
      RX_PARITY: return $sformatf("RX_PARITY[%0d]", counter / 4);
      RX_DROPPED: return $sformatf("RX_DROPPED[%0d]", counter / 4);
      REPHASE: return $sformatf("REPHASE[%0d]", counter / 4);
      default: return $sformatf("HAZARD[%0d]", counter / 4);
    endcase
  endfunction

  // EVENTS
  function automatic void count_event(input int counter, input bit certain);
    if (certain)
      event_total[counter]++;
    else
      event_unsure[counter]++;
    if (count_hi[counter] < 16'hffff)
      count_hi[counter]++;
    count_last[counter] = edge_count;
    if (count_clearing[counter])
      count_since[counter]++;
    else if (certain)
      count_lag[counter][edge_count % EVENT_LAG]++;
  endfunction

  function automatic void flag_event(input int flag, input bit certain);
    flag_hi[flag] = 1;
    flag_last[flag] = edge_count;
    if (flag_clearing[flag])
      flag_since[flag] = 1;
    else if (certain)
      flag_lag[flag][edge_count % EVENT_LAG]++;
  endfunction

  function automatic void advance_lags();
    int slot;
    slot = edge_count % EVENT_LAG;
    for (int c = 0; c < COUNTERS; c++) begin
      count_lo[c] = count_lo[c] + count_lag[c][slot];
      if (count_lo[c] > 16'hffff)
        count_lo[c] = 16'hffff;
      count_lag[c][slot] = 0;
    end
    for (int f = 0; f < FLAGS; f++) begin
      if (flag_lag[f][slot] != 0)
        flag_lo[f] = 1;
      flag_lag[f][slot] = 0;
    end
  endfunction

  function automatic int lag_total(input int counter);
    int total;
    total = 0;
    for (int i = 0; i < EVENT_LAG; i++)
      total += count_lag[counter][i];
    return total;
  endfunction

  function automatic int flag_lag_total(input int flag);
    int total;
    total = 0;
    for (int i = 0; i < EVENT_LAG; i++)
      total += flag_lag[flag][i];
    return total;
  endfunction

  function automatic void clear_begin(input int counter);
    count_clearing[counter] = 1;
    count_since[counter] = lag_total(counter);
    count_lo[counter] = 0;
    for (int i = 0; i < EVENT_LAG; i++)
      count_lag[counter][i] = 0;
  endfunction

  function automatic void clear_commit(input int counter);
    count_clearing[counter] = 0;
    count_lo[counter] = 0;
    count_hi[counter] = count_since[counter] > 16'hffff ? 16'hffff : count_since[counter];
  endfunction

  function automatic void flag_clear_begin(input int flag);
    flag_clearing[flag] = 1;
    flag_since[flag] = flag_lag_total(flag) != 0;
    flag_lo[flag] = 0;
    for (int i = 0; i < EVENT_LAG; i++)
      flag_lag[flag][i] = 0;
  endfunction

  function automatic void flag_clear_commit(input int flag);
    flag_clearing[flag] = 0;
    flag_lo[flag] = 0;
    flag_hi[flag] = flag_since[flag];
  endfunction

  // CORE RESET
  // Upper bounds of a read's window, from the counts and flags as they stand
  // A link counter is read at its stop, at least 20 - n edges before the acknowledge leaves the
  // core and so before the bench sees it.
  function automatic void take_read_bounds();
    int counter;
    counter = counter_of(access_address);
    if (counter >= 0)
      read_hi[0] = hi_history[counter][(edge_count - RING_RETURN + register_stop(access_address)) % HI_HISTORY];
    else if (access_address == 12'h003) begin
      read_hi[0] = count_hi[RELOCKS];
      read_hi[1] = count_hi[MISMATCHES];
    end
    for (int f = 0; f < FLAGS; f++)
      read_flag_hi[f] = flag_hi[f];
  endfunction

  function automatic void core_reset();
    // A read acknowledged before the reset has its data at the port already, so its window is
    // kept as it stood and checked at the end of the handshake.
    if (access_open && !access_write && access_acknowledged && !read_after_reset) begin
      read_after_reset = 1;
      take_read_bounds();
    end
    if (access_open && access_write && access_acknowledged)
      read_after_reset = 1;

    // The core may have executed the open access and sent its acknowledge, which can still
    // reach the port after the reset with the data of that execution. Its window is kept for
    // that case.
    kept_open = access_open && !access_acknowledged;
    if (kept_open && !access_write) begin
      take_read_bounds();
      kept_set_value = read_set_value;
      kept_set_mask = read_set_mask;
      kept_set_size = read_set_size;
      kept_lo_begin = read_lo_begin;
      kept_hi = read_hi;
      kept_flag_lo = read_flag_lo;
      kept_flag_hi = read_flag_hi;
    end

    for (int l = 0; l < LINKS; l++) begin
      has_phase[l] = 0;
      known[l] = 0;
      cycle[l] = 0;
      bf_count[l] = 0;
      for (int i = 0; i < 4; i++)
        pipe_write[l][i] = 0;
      for (int a = 0; a < 512; a++) begin
        word_kind[l][a] = EMPTY;
        word_data[l][a] = '0;
        word_edge[l][a] = -1;
        word_bad_parity[l][a] = 0;
      end
      latest_bf[l] = 0;
      run_length[l] = 0;
      aligned[l] = 0;
      link_config[l] = '0;
      config_before[l] = '0;
      config_unsure[l] = 0;
      if (!config_open(l))
        config_after[l] = '0;
    end
    alarm_enable = 7'h7f;
    enable_before = 7'h7f;
    for (int b = 0; b < 2; b++)
      for (int i = 0; i < 64; i++) begin
        bank[b][i] = '0;
        bank_before_swap[b][i] = '0;
      end
    active_bank = 0;
    swap_pending = 0;
    swap_edge = -1000;
    swap_earliest = -1000;
    swap_at_read = 0;
    locked = 0;
    schedule_count = 0;
    schedule_newest = 0;
    for (int c = 0; c < COUNTERS; c++) begin
      if (abandon_clear[c])
        count_clearing[c] = 0;
      abandon_clear[c] = 0;
      count_lo[c] = 0;
      count_hi[c] = 0;
      count_since[c] = 0;
      for (int i = 0; i < HI_HISTORY; i++)
        hi_history[c][i] = 0;
      count_last[c] = -1000;
      event_total[c] = 0;
      event_unsure[c] = 0;
      for (int i = 0; i < EVENT_LAG; i++)
        count_lag[c][i] = 0;
    end
    for (int f = 0; f < FLAGS; f++) begin
      flag_lo[f] = 0;
      flag_hi[f] = 0;
      flag_since[f] = 0;
      flag_last[f] = -1000;
      for (int i = 0; i < EVENT_LAG; i++)
        flag_lag[f][i] = 0;
    end
    for (int i = 0; i < RING; i++)
      record_bf[i] = -1;
    in_reset = 1;

    // A read in flight is executed after the core is ready, so only later values count.
    if (access_open && !access_write && !access_acknowledged) begin
      read_set_size = 0;
      read_lo_begin[0] = 0;
      read_lo_begin[1] = 0;
      for (int f = 0; f < FLAGS; f++)
        read_flag_lo[f] = 0;
    end
  endfunction

  // REGISTER READ VALUES
  function automatic logic [31:0] bank_value();
    return {26'd0, copy_running(), swap_pending, 3'd0, active_bank};
  endfunction

  function automatic logic [31:0] timer_value();
    return locked ? {1'b1, 11'd0, frame} : 32'd0;
  endfunction

  function automatic logic [7:0] aligned_value();
    logic [7:0] value;
    for (int l = 0; l < LINKS; l++)
      value[l] = aligned[l];
    return value;
  endfunction

  function automatic void read_set_add(input logic [31:0] value, input logic [31:0] mask);
    for (int i = 0; i < read_set_size; i++)
      if (read_set_value[i] == value && read_set_mask[i] == mask)
        return;
    if (read_set_size < 64) begin
      read_set_value[read_set_size] = value;
      read_set_mask[read_set_size] = mask;
      read_set_size++;
    end
  endfunction

  function automatic void read_set_collect(input logic [11:0] address, input bit with_history);
    int index;
    index = address[5:0];
    if (address == 12'h000)
      read_set_add({16'd0, 8'd8, 8'd8}, 0);
    else if (address == 12'h001) begin
      read_set_add(bank_value(), 0);
      if (edge_count > swap_earliest + COPY_CYCLES - 2 && edge_count <= swap_edge + COPY_CYCLES + 2)
        read_set_add(bank_value(), 32'h20);
      if (with_history)
        for (int i = 0; i <= STATUS_LAG; i++)
          read_set_add(bank_history[i], 0);
    end
    else if (address == 12'h002) begin
      read_set_add(timer_value(), locked ? 32'd0 : 32'hfffff);
      if (with_history)
        for (int i = 0; i <= STATUS_LAG; i++)
          read_set_add(timer_history[i], timer_history[i][31] ? 32'd0 : 32'hfffff);
    end
    else if (address == 12'h005)
      read_set_add({25'd0, alarm_enable}, 0);
    else if (address >= 12'h008 && address <= 12'h00f) begin
      read_set_add(link_config[address - 12'h008], 0);
      if (config_unsure[address - 12'h008])
        read_set_add(config_after[address - 12'h008], 0);
    end
    else if (address >= 12'h010 && address <= 12'h017) begin
      read_set_add({31'd0, aligned[address - 12'h010]}, 0);
      if (with_history)
        for (int i = 0; i <= STATUS_LAG; i++)
          read_set_add({31'd0, aligned_history[i][address - 12'h010]}, 0);
    end
    else if (address >= 12'h400 && address <= 12'h43f) begin
      read_set_add({23'd0, bank[!active_bank][index]}, 0);
      if (with_history && swap_at_read && edge_count - swap_edge <= STATUS_LAG)
        read_set_add({23'd0, bank_before_swap[active_bank][index]}, 0);
    end
    else if (address >= 12'h600 && address <= 12'h63f) begin
      read_set_add({23'd0, bank[active_bank][index]}, 0);
      if (with_history && swap_at_read && edge_count - swap_edge <= STATUS_LAG)
        read_set_add({23'd0, bank_before_swap[!active_bank][index]}, 0);
    end
    else
      read_set_add(0, 0);
  endfunction

  // REGISTER ACCESS, CALLED BY THE BENCH
  function automatic void access_begin(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    int counter;
    if (access_lost) begin
      if (write && address == access_address && wdata == access_wdata) begin
        access_lost = 0;
        return;
      end
      fail("bench: a new access began before the write lost at reg_rst_n was repeated");
      access_lost = 0;
    end
    if (access_open)
      fail("bench: access begun while another is open");
    access_open = 1;
    access_write = write;
    access_address = address;
    access_wdata = wdata;
    access_number++;
    commit_due = 0;
    access_acknowledged = 0;
    read_after_reset = 0;
    kept_open = 0;
    access_first_edge = edge_count + 1;
    counter = counter_of(address);
    if (write) begin
      if (counter >= 0)
        clear_begin(counter);
      if (address == 12'h003) begin
        clear_begin(RELOCKS);
        clear_begin(MISMATCHES);
      end
      if (address == 12'h004)
        for (int f = 0; f < FLAGS; f++)
          if (wdata[f])
            flag_clear_begin(f);
      if (address == 12'h005)
        enable_before = alarm_enable;
      if (counter >= 0)
        abandon_clear[counter] = 0;
      if (address == 12'h003) begin
        abandon_clear[RELOCKS] = 0;
        abandon_clear[MISMATCHES] = 0;
      end

      // The same LINK_CONFIG write again after it was abandoned keeps the old value as the one
      // before it.
      if (address >= 12'h008 && address <= 12'h00f && config_unsure[address - 12'h008]) begin
        if ((wdata & 32'h13f) != config_after[address - 12'h008])
          fail("bench: LINK_CONFIG written anew before the write abandoned at reg_rst_n was read back");
        config_unsure[address - 12'h008] = 0;
        config_access[address - 12'h008] = access_number;
      end
      else if (address >= 12'h008 && address <= 12'h00f) begin
        config_before[address - 12'h008] = link_config[address - 12'h008];
        config_after[address - 12'h008] = wdata & 32'h13f;
        config_first[address - 12'h008] = edge_count + 1;
        config_last[address - 12'h008] = 64'h7fffffffffffffff;
        config_access[address - 12'h008] = access_number;
      end
    end
    else begin
      read_set_size = 0;
      read_begin_edge = edge_count;
      if (counter >= 0) begin
        read_lo_begin[0] = count_lo[counter];
      end
      else if (address == 12'h003) begin
        read_lo_begin[0] = count_lo[RELOCKS];
        read_lo_begin[1] = count_lo[MISMATCHES];
      end
      else if (address == 12'h004)
        for (int f = 0; f < FLAGS; f++)
          read_flag_lo[f] = flag_lo[f];
      else
        read_set_collect(address, 1);
    end
  endfunction

  // A link-register or TIMER_EVENTS write abandoned at reg_rst_n is executed once or not at
  // all, and the bench need not repeat it. A counter keeps both outcomes open until the ring has
  // settled, and LINK_CONFIG until it is read back.
  function automatic bit may_abandon(input logic [11:0] address);
    return register_stop(address) > 0 || address == 12'h003;
  endfunction

  function automatic void abandon_write();
    int counter;
    counter = counter_of(access_address);
    abandon_edge = edge_count;
    if (counter >= 0)
      abandon_clear[counter] = 1;
    if (access_address == 12'h003) begin
      abandon_clear[RELOCKS] = 1;
      abandon_clear[MISMATCHES] = 1;
    end
    if (access_address >= 12'h008 && access_address <= 12'h00f)
      config_unsure[access_address - 12'h008] = 1;
  endfunction

  function automatic void abandon_settle();
    if (edge_count < abandon_edge + RING_SETTLED)
      return;
    for (int c = 0; c < COUNTERS; c++)
      if (abandon_clear[c]) begin
        count_clearing[c] = 0;
        abandon_clear[c] = 0;
      end
  endfunction

  function automatic void config_resolve(input int link, input logic [31:0] rdata);
    if (rdata == config_after[link])
      link_config[link] = config_after[link];
    else
      config_after[link] = link_config[link];
    config_last[link] = edge_count;
    config_unsure[link] = 0;
  endfunction

  // Called when reg_rst_n hits a request whose acknowledge was not seen. A table write that
  // waits for a copy ending well after the reset is dropped by the core, and never executed.
  function automatic void access_abort();
    bit map_write;
    if (!access_open)
      return;
    map_write = access_address >= 12'h400 && access_address <= 12'h43f;
    if (access_write && map_write && copy_running() && swap_earliest + COPY_CYCLES > edge_count + ABORT_MARGIN)
      access_open = 0;
    else if (access_write && may_abandon(access_address)) begin
      abandon_write();
      access_open = 0;
    end
    else if (access_write)
      access_lost = 1;
    else
      access_open = 0;
  endfunction

  // A write acknowledged before a core reset was executed before it, and the reset undid it.
  function automatic void write_undone();
    int counter;
    counter = counter_of(access_address);
    if (counter >= 0)
      count_clearing[counter] = 0;
    if (access_address == 12'h003) begin
      count_clearing[RELOCKS] = 0;
      count_clearing[MISMATCHES] = 0;
    end
    if (access_address == 12'h004)
      for (int f = 0; f < FLAGS; f++)
        flag_clearing[f] = 0;
    if (access_address >= 12'h008 && access_address <= 12'h00f) begin
      config_after[access_address - 12'h008] = link_config[access_address - 12'h008];
      config_last[access_address - 12'h008] = edge_count;
    end
  endfunction

  // Called at the rise of reg_ack, which ends the execution of the open access. An acknowledge
  // that rises after a core reset fell, before the core is ready again, belongs to an execution
  // before that reset.
  function automatic void acknowledge_seen(input bit after_reset);
    if (!access_open)
      return;
    access_acknowledged = 1;
    if (after_reset && kept_open) begin
      read_after_reset = 1;
      read_set_value = kept_set_value;
      read_set_mask = kept_set_mask;
      read_set_size = kept_set_size;
      read_lo_begin = kept_lo_begin;
      read_hi = kept_hi;
      read_flag_lo = kept_flag_lo;
      read_flag_hi = kept_flag_hi;
    end
  endfunction

  // Once a read has met no event, the design's count is known, and the model takes it as exact.
  function automatic bit counter_read_ok(input int counter, input int lo_begin, input int hi_end, input logic [15:0] value);
    bit quiet;
    if (value < lo_begin || value > hi_end) begin
      fail($sformatf("%s read 0x%04h, expected 0x%04h to 0x%04h", counter_name(counter), value, lo_begin, hi_end));
      return 0;
    end
    quiet = count_last[counter] < read_begin_edge - EVENT_LAG && !count_clearing[counter] && !read_after_reset;
    if (quiet) begin
      count_lo[counter] = value;
      count_hi[counter] = value;
    end
    return 1;
  endfunction

  function automatic void access_end(input logic [31:0] rdata);
    int counter;
    bit found;
    if (!access_open) begin
      fail("bench: acknowledge without an open access");
      return;
    end
    access_open = 0;
    if (access_write && read_after_reset)
      write_undone();
    else if (access_write)
      commit_due = 1;
    if (access_write)
      return;

    // Upper bounds of the window
    counter = counter_of(access_address);
    if (!read_after_reset)
      take_read_bounds();

    if (counter >= 0) begin
      if (rdata[31:16] != 0)
        fail($sformatf("read of 0x%03h: upper bits 0x%04h", access_address, rdata[31:16]));
      void'(counter_read_ok(counter, read_lo_begin[0], read_hi[0], rdata[15:0]));
    end
    else if (access_address == 12'h003) begin
      void'(counter_read_ok(RELOCKS, read_lo_begin[0], read_hi[0], rdata[15:0]));
      void'(counter_read_ok(MISMATCHES, read_lo_begin[1], read_hi[1], rdata[31:16]));
    end
    else if (access_address == 12'h004) begin
      if (rdata[31:FLAGS] != 0)
        fail($sformatf("ALARM read 0x%08h has unlisted bits set", rdata));
      for (int f = 0; f < FLAGS; f++) begin
        if (rdata[f] < read_flag_lo[f] || rdata[f] > read_flag_hi[f])
          fail($sformatf("ALARM read 0x%02h: flag %0d expected %0d to %0d", rdata, f, read_flag_lo[f], read_flag_hi[f]));
        else if (flag_last[f] < read_begin_edge - EVENT_LAG && !flag_clearing[f] && !read_after_reset) begin
          flag_lo[f] = rdata[f];
          flag_hi[f] = rdata[f];
        end
      end
    end
    else begin
      found = 0;
      for (int i = 0; i < read_set_size; i++)
        if ((rdata & ~read_set_mask[i]) == (read_set_value[i] & ~read_set_mask[i]))
          found = 1;
      if (!found && read_set_size > 1)
        fail($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h or another value of its window", access_address, rdata, read_set_value[0]));
      else if (!found)
        fail($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h", access_address, rdata, read_set_value[0]));
      if (found && access_address >= 12'h008 && access_address <= 12'h00f && config_unsure[access_address - 12'h008])
        config_resolve(access_address - 12'h008, rdata);
    end
  endfunction

  // WRITE EXECUTION
  function automatic void do_swap();
    for (int b = 0; b < 2; b++)
      for (int i = 0; i < 64; i++)
        bank_before_swap[b][i] = bank[b][i];
    active_bank = !active_bank;
    for (int i = 0; i < 64; i++)
      bank[!active_bank][i] = bank[active_bank][i];
    swap_pending = 0;
    swap_edge = edge_count;
    swap_earliest = edge_count;
    swap_at_read = locked;
  endfunction

  // A swap requested during a copy waits for its end. Unlocked, it then takes effect at once.
  function automatic void deferred_swap();
    longint earliest;
    if (!swap_pending || locked || copy_running())
      return;
    earliest = swap_earliest + COPY_CYCLES;
    do_swap();
    swap_earliest = earliest;
  endfunction

  function automatic bit bank_write_matters();
    return access_open && access_write && access_address == 12'h001 && (access_wdata[0] != active_bank || swap_pending);
  endfunction

  function automatic void commit_write();
    int counter;
    int link;
    counter = counter_of(access_address);
    if (counter >= 0)
      clear_commit(counter);
    case (access_address)
      12'h001: begin
        if (access_wdata[0] == active_bank)
          swap_pending = 0;
        else if (locked || copy_running())
          swap_pending = 1;
        else begin
          do_swap();
          swap_earliest = access_first_edge;
        end
      end
      12'h003: begin
        clear_commit(RELOCKS);
        clear_commit(MISMATCHES);
      end
      12'h004: begin
        for (int f = 0; f < FLAGS; f++)
          if (access_wdata[f])
            flag_clear_commit(f);
      end
      12'h005: alarm_enable = access_wdata[6:0];
      default: ;
    endcase
    if (access_address >= 12'h008 && access_address <= 12'h00f) begin
      link = access_address - 12'h008;
      link_config[link] = access_wdata & 32'h13f;
      config_after[link] = link_config[link];
      config_last[link] = edge_count - RING_RETURN + reader_stop[link] + CONFIG_BEATS;
    end
    if (access_address >= 12'h400 && access_address <= 12'h43f)
      bank[!active_bank][access_address[5:0]] = access_wdata[8:0] & 9'h177;
  endfunction

  // INGRESS
  // Enable of a sampled slot as {sure, value}
  function automatic logic [1:0] enable_at(input int link, input longint sample);
    if (config_first[link] <= sample + WRITE_DELAY && config_last[link] >= sample - 1)
      return {config_before[link][8] == config_after[link][8], config_after[link][8]};
    if (sample > config_last[link])
      return {1'b1, config_after[link][8]};
    return {1'b1, config_before[link][8]};
  endfunction

  function automatic void ingress_write();
    int slot;
    int address;
    logic [1:0] enable;
    slot = edge_count % 4;
    for (int l = 0; l < LINKS; l++) begin
      if (!pipe_write[l][slot])
        continue;
      pipe_write[l][slot] = 0;
      address = pipe_address[l][slot];
      enable = enable_at(l, pipe_sample[l][slot]);
      word_data[l][address] = pipe_data[l][slot];
      word_edge[l][address] = edge_count;
      word_bad_parity[l][address] = pipe_good[l][slot] && buffer_fault::armed && pipe_data[l][slot] == buffer_fault::target;
      if (!pipe_good[l][slot])
        word_kind[l][address] = EMPTY;
      else if (!enable[1])
        word_kind[l][address] = EITHER;
      else
        word_kind[l][address] = enable[0] ? VALID : EMPTY;
      if (address % 8 == 0) begin
        latest_bf[l] = address / 8;
        if (pipe_restart[l][slot])
          run_length[l] = 0;
        else if (run_length[l] < 64)
          run_length[l]++;
        aligned[l] = pipe_known[l][slot] && run_length[l] >= 64;
      end
    end
  endfunction

  function automatic void ingress_sample();
    bit strobe;
    bit hyper;
    bit at_point;
    bit rephase;
    bit restart;
    bit good;
    logic [29:0] data;
    int slot;
    for (int l = 0; l < LINKS; l++) begin
      strobe = rx_bf[l];
      hyper = rx_hf[l] && rx_bf[l];
      data = rx_data[30 * l +: 30];
      if (!accepting()) begin
        if (!clearing() && clear_end_strobes && !rx_valid[l]) begin
          if (strobe) begin
            count_event(4 * l + REPHASE, 0);
            flag_event(FLAG_REPHASE, 0);
          end
        end
        else if (!clearing() && (strobe || rx_valid[l]))
          fail($sformatf("bench: link %0d drove a strobe or valid while the clear may be ending", l));
        continue;
      end
      // The BF number is lost by a BF strobe off the point or a missing one, and only an HF
      // strobe brings it back. Its run of 64 empty BFs starts there even when the HF strobe
      // falls on the point with the count at 0, which is no re-phase.
      rephase = 0;
      restart = 0;
      if (strobe) begin
        at_point = has_phase[l] && cycle[l] == BF_CYCLES - 1;
        if (hyper) begin
          rephase = !(at_point && bf_count[l] == HF_BFS - 1);
          restart = rephase || !known[l];
          known[l] = 1;
          bf_count[l] = 0;
        end
        else begin
          rephase = !at_point;
          if (rephase)
            known[l] = 0;
          bf_count[l] = (bf_count[l] + 1) % HF_BFS;
        end
        cycle[l] = 0;
        has_phase[l] = 1;
      end
      else if (has_phase[l]) begin
        cycle[l]++;
        if (cycle[l] == BF_CYCLES) begin
          cycle[l] = 0;
          bf_count[l] = (bf_count[l] + 1) % HF_BFS;
          known[l] = 0;
        end
      end
      if (!has_phase[l])
        continue;
      if (rephase) begin
        count_event(4 * l + REPHASE, 1);
        flag_event(FLAG_REPHASE, 1);
      end
      good = 0;
      if (rx_valid[l]) begin
        if (cycle[l] >= SLOTS) begin
          count_event(4 * l + RX_DROPPED, 1);
          flag_event(FLAG_DROPPED, 1);
        end
        else if ((^data ^ rx_parity[l]) != 1'b1) begin
          count_event(4 * l + RX_PARITY, 1);
          flag_event(FLAG_PARITY, 1);
        end
        else
          good = 1;
      end
      if (cycle[l] < SLOTS) begin
        slot = (edge_count + WRITE_DELAY) % 4;
        pipe_write[l][slot] = 1;
        pipe_address[l][slot] = (bf_count[l] % 64) * 8 + cycle[l];
        pipe_good[l][slot] = good;
        pipe_data[l][slot] = data;
        pipe_sample[l][slot] = edge_count;
        pipe_restart[l][slot] = restart;
        pipe_known[l][slot] = known[l];
      end
    end
  endfunction

  // READER
  // Group 0 opens the record of a hub BF, with the swap point and the bank for its TX BF.
  function automatic void start_bf(input longint serial, input longint number);
    int ring;
    int h;
    ring = serial % RING;
    h = number % HF_BFS;
    if (h == 0 && swap_pending) begin
      if (copy_ending())
        fail("bench: h=0 read at the end of a copy with a swap pending");
      if (!copy_running()) begin
        if (access_open && access_write && access_address >= 12'h400 && access_address <= 12'h43f)
          fail("bench: MAP write open across the swap");
        do_swap();
      end
    end
    if (h == 0 && bank_write_matters())
      fail("bench: BANK write open across an h=0 read");
    record_bf[ring] = serial;
    record_h[ring] = h;
    for (int l = 0; l < LINKS; l++) begin
      record_two[ring][l] = 0;
      record_access[ring][l] = 0;
    end
    for (int i = 0; i < 64; i++)
      record_map[ring][i] = bank[active_bank][i];
    for (int p = 0; p < 2; p++)
      for (int l = 0; l < LINKS; l++)
        for (int s = 0; s < SLOTS; s++) begin
          record_kind[ring][p][l][s] = EMPTY;
          record_data[ring][p][l][s] = '0;
        end
    if (serial >= serial_next)
      serial_next = serial + 1;
  endfunction

  // Each group takes delay, enable, alignment and w at its own t0.
  function automatic void start_links(input longint serial, input longint number, input int group);
    int ring;
    int h;
    int distance;
    bit two;
    bit hazard [2];
    logic [31:0] setting [2];
    ring = serial % RING;
    h = number % HF_BFS;
    if (record_bf[ring] != serial) begin
      fail($sformatf("model: group %0d starts hub BF %0d without its record", group, number));
      return;
    end
    // The reader takes delay and enable as they were two edges back, so a write that was
    // acknowledged a moment ago may still be unseen.
    for (int l = 0; l < LINKS; l++) begin
      if (link_group(l) != group)
        continue;
      setting[0] = link_config[l];
      setting[1] = link_config[l];
      two = 0;
      if (config_open(l)) begin
        setting[1] = config_after[l];
        two = 1;
      end
      else if (edge_count <= config_last[l] + 2) begin
        setting[0] = config_before[l];
        two = 1;
      end
      if (two) begin
        record_two[ring][l] = 1;
        record_access[ring][l] = config_access[l];
      end
      for (int p = 0; p < 2; p++) begin
        read_index[p][l] = (h - setting[p][5:0]) & 63;
        distance = (latest_bf[l] - read_index[p][l]) & 63;
        hazard[p] = (distance == 0 || distance == 63) && setting[p][8] && aligned[l];
        read_ok[p][l] = setting[p][8] && aligned[l] && !hazard[p];
      end
      if (hazard[0] || hazard[1]) begin
        count_event(4 * l + HAZARD, hazard[0] && hazard[1]);
        flag_event(FLAG_HAZARD, hazard[0] && hazard[1]);
      end
    end
  endfunction

  function automatic void read_slot(input longint serial, input int slot, input int group);
    int ring;
    int address;
    ring = serial % RING;
    for (int p = 0; p < 2; p++)
      for (int l = 0; l < LINKS; l++) begin
        if (link_group(l) != group)
          continue;
        if (!read_ok[p][l]) begin
          record_kind[ring][p][l][slot] = EMPTY;
          record_data[ring][p][l][slot] = '0;
          continue;
        end
        address = read_index[p][l] * 8 + slot;
        record_kind[ring][p][l][slot] = word_edge[l][address] == edge_count ? ANY : word_kind[l][address];
        record_data[ring][p][l][slot] = word_data[l][address];

        // Word stored with bad parity
        if (word_bad_parity[l][address] && (record_kind[ring][p][l][slot] == VALID || record_kind[ring][p][l][slot] == EITHER)) begin
          flag_event(FLAG_BUFFER_PARITY, record_kind[ring][p][l][slot] == VALID && read_ok[0][l] && read_ok[1][l]);
          record_kind[ring][p][l][slot] = EMPTY;
        end
      end
  endfunction

  // Newest schedule that started at or before the given edge, or -1
  function automatic int schedule_at(input longint last_edge);
    int index;
    for (int i = 0; i < schedule_count; i++) begin
      index = (schedule_newest - i + SCHEDULES) % SCHEDULES;
      if (schedule_lock[index] <= last_edge)
        return index;
    end
    return -1;
  endfunction

  // Slot s of group g is latched at T + 3 + 21k + g SLOTS + s.
  function automatic void reader();
    int index;
    longint offset;
    longint number;
    longint serial;
    int phase;
    if (!locked)
      return;
    index = schedule_at(edge_count - CUT_DELAY - 1);
    if (index < 0)
      return;
    for (int g = 0; g < GROUPS; g++) begin
      offset = edge_count - schedule_lock[index] - READ_DELAY - g * SLOTS;
      if (offset < 0)
        continue;
      number = offset / BF_CYCLES;
      phase = offset % BF_CYCLES;
      serial = schedule_base[index] + number;
      if (phase == 0) begin
        if (g == 0)
          start_bf(serial, number);
        start_links(serial, number, g);
      end
      if (phase < SLOTS)
        read_slot(serial, phase, g);
    end
  endfunction

  // Whether the edge latches the slot-0 read of the group, for the bench's own checks
  function automatic bit first_read(input longint at_edge, input int group);
    int index;
    longint offset;
    if (in_reset || !locked)
      return 0;
    index = schedule_at(at_edge - CUT_DELAY - 1);
    if (index < 0)
      return 0;
    offset = at_edge - schedule_lock[index] - READ_DELAY - group * SLOTS;
    return offset >= 0 && offset % BF_CYCLES == 0;
  endfunction

  // TIMER
  function automatic void schedule_start(input longint base);
    schedule_newest = (schedule_newest + 1) % SCHEDULES;
    if (schedule_count < SCHEDULES)
      schedule_count++;
    schedule_lock[schedule_newest] = edge_count;
    schedule_base[schedule_newest] = base;
  endfunction

  function automatic void timer();
    bit on_time;
    longint offset;
    if (!accepting()) begin
      if (!clearing() && tim_strobe)
        fail("bench: tim_strobe while the clear may be ending");
      return;
    end
    on_time = locked && edge_count == next_start;
    if (on_time) begin
      frame = next_frame(frame);
      next_start = next_start + HF_CYCLES;
    end
    if (!tim_strobe)
      return;
    if (!locked) begin
      if (bank_write_matters())
        fail("bench: BANK write open across the lock");
      locked = 1;
      schedule_start(serial_next + RING);
    end
    else if (on_time) begin
      // A renumbered hub is counted and followed, and the schedule stays.
      if (tim_frame != frame) begin
        count_event(MISMATCHES, 1);
        flag_event(FLAG_MISMATCH, 1);
      end
      frame = tim_frame;
      return;
    end
    else begin
      count_event(RELOCKS, 1);
      flag_event(FLAG_RELOCK, 1);

      // The old timing still issues its group 0 slot-0 read if that falls by T' + 2, and the
      // bench does not aim a relock at an h=0 read with a swap to take.
      offset = edge_count + CUT_DELAY - lock_edge - READ_DELAY;
      if (offset % BF_CYCLES < CUT_DELAY && (offset / BF_CYCLES) % HF_BFS == 0 && (swap_pending || bank_write_matters()))
        fail("bench: relock next to an h=0 read with a swap pending");
      schedule_start(schedule_base[schedule_newest] + offset / BF_CYCLES + 1);
    end
    lock_edge = edge_count;
    frame = tim_frame;
    next_start = edge_count + HF_CYCLES;
  endfunction

  // TX SCHEDULE, TAKEN BEFORE THE EDGE UPDATES THE TIMER
  function automatic bit tx_cut(input int index, input longint number);
    int next;
    longint last_read;
    if (index == schedule_newest)
      return 0;
    next = (index + 1) % SCHEDULES;
    last_read = schedule_lock[index] + READ_DELAY + BF_CYCLES * number + GROUPS * SLOTS - 1;
    return last_read > schedule_lock[next] + CUT_DELAY;
  endfunction

  // A TX BF whose reads a later relock cut is not sent, and it does not end an older TX BF in
  // progress whose reads were all made, which then runs to its end.
  function automatic void tx_schedule();
    int index;
    int older;
    longint offset;
    longint number;
    if (in_reset || !locked) begin
      tx_mode = TX_ZERO;
      return;
    end
    index = schedule_at(edge_count - TX_DELAY);
    if (index < 0) begin
      tx_mode = TX_LOCKING;
      return;
    end
    older = schedule_count - (schedule_newest - index + SCHEDULES) % SCHEDULES;
    for (int i = 0; i < older; i++) begin
      offset = edge_count - schedule_lock[index] - TX_DELAY;
      number = offset / BF_CYCLES;
      if (i == 0 || !tx_cut(index, number)) begin
        tx_bf_number = number;
        tx_serial = schedule_base[index] + number;
        tx_slot = offset % BF_CYCLES;
        tx_mode = tx_cut(index, number) ? TX_CUT : TX_FRAME;
        if (tx_mode == TX_FRAME)
          return;
      end
      index = (index - 1 + SCHEDULES) % SCHEDULES;
    end
  endfunction

  // HISTORY
  function automatic void push_history();
    bit alarm_lo;
    bit alarm_hi;
    logic [6:0] enable_lo;
    logic [6:0] enable_hi;
    enable_lo = alarm_enable;
    enable_hi = alarm_enable;
    if (access_open && access_write && access_address == 12'h005) begin
      enable_lo = enable_before & access_wdata[6:0];
      enable_hi = enable_before | access_wdata[6:0];
    end
    alarm_lo = 0;
    alarm_hi = 0;
    for (int f = 0; f < FLAGS; f++) begin
      alarm_lo |= flag_lo[f] && enable_lo[f];
      alarm_hi |= flag_hi[f] && enable_hi[f];
    end
    for (int i = STATUS_LAG; i > 0; i--) begin
      locked_history[i] = locked_history[i - 1];
      alarm_lo_history[i] = alarm_lo_history[i - 1];
      alarm_hi_history[i] = alarm_hi_history[i - 1];
      bank_history[i] = bank_history[i - 1];
      timer_history[i] = timer_history[i - 1];
      aligned_history[i] = aligned_history[i - 1];
    end
    locked_history[0] = locked && !in_reset;
    alarm_lo_history[0] = alarm_lo && !in_reset;
    alarm_hi_history[0] = alarm_hi && !in_reset;
    bank_history[0] = bank_value();
    timer_history[0] = timer_value();
    aligned_history[0] = aligned_value();
  endfunction

  // EDGE
  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      if (!in_reset)
        core_reset();
      in_reset = 1;
      tx_mode = TX_ZERO;
    end
    else begin
      if (in_reset) begin
        in_reset = 0;
        release_edge = edge_count;
      end
      if (commit_due) begin
        commit_due = 0;
        commit_write();
      end
      deferred_swap();
      abandon_settle();
      advance_lags();
      tx_schedule();
      ingress_write();
      reader();
      timer();
      ingress_sample();
    end
    if (access_open && !access_write && !read_after_reset && counter_of(access_address) < 0 && access_address != 12'h003 && access_address != 12'h004)
      read_set_collect(access_address, 0);
    for (int c = 0; c < COUNTERS; c++)
      hi_history[c][edge_count % HI_HISTORY] = count_hi[c];
    push_history();
  end

  always @(negedge rst_n)
    if (!in_reset)
      core_reset();

  initial begin
    for (int c = 0; c < COUNTERS; c++)
      count_clearing[c] = 0;
    for (int f = 0; f < FLAGS; f++)
      flag_clearing[f] = 0;
    for (int l = 0; l < LINKS; l++) begin
      choice_access[l] = -1;
      choice_new_seen[l] = 0;
      config_unsure[l] = 0;
    end
    for (int c = 0; c < COUNTERS; c++)
      abandon_clear[c] = 0;
    core_reset();
    access_open = 0;
    access_lost = 0;
    commit_due = 0;
    tx_mode = TX_ZERO;
    for (int l = 0; l < LINKS; l++) begin
      config_first[l] = -100;
      config_last[l] = -100;
      config_after[l] = '0;
      config_access[l] = 0;
    end
    for (int i = 0; i <= STATUS_LAG; i++) begin
      locked_history[i] = 0;
      alarm_lo_history[i] = 0;
      alarm_hi_history[i] = 0;
      bank_history[i] = 0;
      timer_history[i] = 0;
      aligned_history[i] = 0;
    end
  end

  // OUTPUT CHECKS
  int     delivered = 0;      // valid TX containers seen
  bit     checking = 0;

  function automatic bit slot_matches(input logic [1:0] kind, input logic [29:0] data, input logic valid, input logic [29:0] seen);
    case (kind)
      EMPTY: return valid === 1'b0;
      VALID: return valid === 1'b1 && seen === data;
      EITHER: return valid === 1'b0 || (valid === 1'b1 && seen === data);
      default: return 1;
    endcase
  endfunction

  function automatic string kind_text(input logic [1:0] kind, input logic [29:0] data);
    case (kind)
      EMPTY: return "empty";
      VALID: return $sformatf("valid 0x%08h", data);
      EITHER: return $sformatf("valid 0x%08h or empty", data);
      default: return "anything";
    endcase
  endfunction

  function automatic string seen_text(input logic valid, input logic [29:0] data);
    string text;
    text = "empty";
    if (valid === 1'b1)
      text = $sformatf("valid 0x%08h", data);
    return text;
  endfunction

  function automatic string entry_text(input logic [8:0] entry);
    string text;
    text = "";
    if (!entry[8])
      text = " (disabled)";
    return text;
  endfunction

  function automatic void check_frame_slot();
    int ring;
    int h;
    logic [29:0] seen;
    logic [8:0] entry;
    logic [1:0] kind [2];
    logic [29:0] data [2];
    bit match [2];
    int source;
    ring = tx_serial % RING;
    if (record_bf[ring] != tx_serial) begin
      fail($sformatf("model: no read record for hub BF %0d", tx_bf_number));
      return;
    end
    h = record_h[ring];
    if (tx_slot == 0)
      for (int l = 0; l < LINKS; l++)
        tx_choice[l] = 2'b11;
    for (int o = 0; o < LINKS; o++) begin
      seen = tx_data[30 * o +: 30];
      if (tx_bf[o] !== (tx_slot == 0) || tx_hf[o] !== (tx_slot == 0 && h == 0))
        fail($sformatf("TX %0d, hub BF %0d (h=%0d) slot %0d: tx_bf %b tx_hf %b", o, tx_bf_number, h, tx_slot, tx_bf[o], tx_hf[o]));
      if (tx_valid[o] !== 1'b1 && seen !== 30'd0)
        fail($sformatf("TX %0d slot %0d: tx_data 0x%08h with tx_valid low", o, tx_slot, seen));
      if (tx_parity[o] !== odd_parity(seen))
        fail($sformatf("TX %0d slot %0d: tx_parity %b for tx_data 0x%08h", o, tx_slot, tx_parity[o], seen));
      if (tx_valid[o] === 1'b1)
        delivered++;
      if (tx_slot >= SLOTS) begin
        if (tx_valid[o] !== 1'b0)
          fail($sformatf("TX %0d: tx_valid in slot %0d", o, tx_slot));
        continue;
      end
      entry = record_map[ring][o * 8 + tx_slot];
      for (int p = 0; p < 2; p++) begin
        kind[p] = entry[8] ? record_kind[ring][p][entry[6:4]][entry[2:0]] : EMPTY;
        data[p] = record_data[ring][p][entry[6:4]][entry[2:0]];
        match[p] = slot_matches(kind[p], data[p], tx_valid[o], seen);
      end
      source = entry[6:4];
      if (!record_two[ring][source]) begin
        if (!match[0])
          fail($sformatf("TX %0d, hub BF %0d (h=%0d) slot %0d from link %0d slot %0d%s: expected %s, seen %s",
                         o, tx_bf_number, h, tx_slot, entry[6:4], entry[2:0], entry_text(entry),
                         kind_text(kind[0], data[0]), seen_text(tx_valid[o], seen)));
      end
      else begin
        tx_choice[source] &= {match[1], match[0]};
        if (!match[0] && !match[1])
          fail($sformatf("TX %0d, hub BF %0d slot %0d from link %0d slot %0d: expected %s with the old LINK_CONFIG or %s with the new, seen %s",
                         o, tx_bf_number, tx_slot, entry[6:4], entry[2:0], kind_text(kind[0], data[0]), kind_text(kind[1], data[1]),
                         seen_text(tx_valid[o], seen)));
        else if (tx_choice[source] == 2'b00)
          fail($sformatf("TX %0d, hub BF %0d slot %0d: the TX BF mixes the old and the new LINK_CONFIG of link %0d", o, tx_bf_number, tx_slot, source));
      end
    end
    if (tx_slot == SLOTS - 1)
      for (int l = 0; l < LINKS; l++) begin
        if (!record_two[ring][l])
          continue;
        if (choice_access[l] != record_access[ring][l]) begin
          choice_access[l] = record_access[ring][l];
          choice_new_seen[l] = 0;
        end
        if (tx_choice[l] == 2'b01 && choice_new_seen[l])
          fail($sformatf("hub BF %0d uses the old LINK_CONFIG of link %0d after an earlier BF used the new one", tx_bf_number, l));
        if (tx_choice[l] == 2'b10)
          choice_new_seen[l] = 1;
      end
  endfunction

  // TX BF of an old schedule whose reads a relock cut. None of it is sent, and every TX output
  // stays low, tx_parity included.
  function automatic void check_cut_slot();
    int ring;
    ring = tx_serial % RING;
    if (record_bf[ring] != tx_serial) begin
      fail($sformatf("model: no read record for hub BF %0d of the old timing", tx_bf_number));
      return;
    end
    for (int o = 0; o < LINKS; o++) begin
      if (tx_valid[o] !== 1'b0 || tx_data[30 * o +: 30] !== 30'd0)
        fail($sformatf("TX %0d sends slot %0d of cut hub BF %0d (h=%0d): tx_valid %b tx_data 0x%08h",
                       o, tx_slot, tx_bf_number, record_h[ring], tx_valid[o], tx_data[30 * o +: 30]));
      if (tx_bf[o] !== 1'b0 || tx_hf[o] !== 1'b0)
        fail($sformatf("TX %0d sends the strobes of cut hub BF %0d (h=%0d) in slot %0d: tx_bf %b tx_hf %b",
                       o, tx_bf_number, record_h[ring], tx_slot, tx_bf[o], tx_hf[o]));
      if (tx_parity[o] !== 1'b0)
        fail($sformatf("TX %0d in cut hub BF %0d: tx_parity %b", o, tx_bf_number, tx_parity[o]));
    end
  endfunction

  function automatic void check_outputs();
    logic [29:0] seen;
    bit any_lo;
    bit any_hi;
    bit all_lo;
    bit stat_ok;
    if (!rst_n || in_reset || tx_mode == TX_ZERO) begin
      if (tx_valid !== 0 || tx_data !== 0 || tx_parity !== 0 || tx_bf !== 0 || tx_hf !== 0)
        fail($sformatf("TX outputs not low: valid %02h bf %02h hf %02h parity %02h data %0h", tx_valid, tx_bf, tx_hf, tx_parity, tx_data));
    end
    else if (tx_mode == TX_LOCKING) begin
      if (tx_valid !== 0 || tx_data !== 0 || tx_bf !== 0 || tx_hf !== 0 || ^tx_parity === 1'bx)
        fail($sformatf("TX outputs before the first TX BF: valid %02h bf %02h hf %02h parity %02h", tx_valid, tx_bf, tx_hf, tx_parity));
    end
    else if (tx_mode == TX_CUT)
      check_cut_slot();
    else
      check_frame_slot();

    // STATUS OUTPUTS
    if (!rst_n || in_reset) begin
      if (stat_locked !== 1'b0 || stat_alarm !== 1'b0)
        fail($sformatf("stat_locked %b stat_alarm %b in reset", stat_locked, stat_alarm));
      return;
    end
    any_lo = 0;
    any_hi = 0;
    all_lo = 1;
    for (int i = 0; i <= STATUS_LAG; i++) begin
      any_lo |= !locked_history[i];
      any_hi |= locked_history[i];
    end
    stat_ok = (stat_locked === 1'b1 && any_hi) || (stat_locked === 1'b0 && any_lo);
    if (!stat_ok)
      fail($sformatf("stat_locked %b, timer locked %b", stat_locked, locked_history[0]));
    any_hi = 0;
    for (int i = 0; i <= STATUS_LAG; i++) begin
      any_hi |= alarm_hi_history[i];
      all_lo &= alarm_lo_history[i];
    end
    stat_ok = (stat_alarm === 1'b1 && any_hi) || (stat_alarm === 1'b0 && !all_lo);
    if (!stat_ok)
      fail($sformatf("stat_alarm %b, expected %b", stat_alarm, alarm_hi_history[0]));
  endfunction

  always @(negedge clk)
    if (checking)
      check_outputs();

endmodule
