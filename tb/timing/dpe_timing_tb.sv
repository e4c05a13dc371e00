`timescale 1ns / 1ps

module dpe_timing_tb;

  localparam int FRAME_WORDS = 512;
  localparam int BIN_WORDS = 128;
  localparam int CFAR_BIN_WORDS = 64;
  localparam int TABLE_WORDS = 128;
  localparam int CHAINS = 9;
  localparam int MAX_SHIFT = 4096;

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CTRL_ADDRESS = 16'h0001;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0002;
  localparam logic [15:0] TABLE_ADDRESS = 16'h1000;

  localparam real CUBE_DELAY = 5.6;
  localparam real CFAR_DELAY = 4.4;
  localparam real CSR_DELAY = 20.0;
  localparam real SCAN_DELAY = 20.0;
  localparam real SCAN_PERIOD = 50.0;
  localparam real REG_PERIOD = 50.0;
  localparam real REG_SWEEP_PERIOD = 50.01;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  localparam int MISMATCH = 0;
  localparam int UNKNOWN = 1;
  localparam int WINDOW = 2;
  localparam int OTHER = 3;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // run settings
  string corner = "slow";
  string cases_dir = "tests/cases";
  string chains_file = "";
  string test_name = "";
  real core_period = 12.5;
  real core_latency = 0.0;
  real reg_latency = 0.0;
  int revision = 1;
  int unsigned seed = 1;
  logic [31:0] id_value;
  real cube_input_delay;
  real cfar_input_delay;
  real csr_input_delay;
  real scan_input_delay;

  // ports
  logic core_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 0;
  logic reg_rst_n = 0;
  logic [63:0] cube_rd_data = '0;
  logic cube_rd_valid = 0;
  wire cube_rd_ready;
  wire [63:0] cube_wr_data;
  wire cube_wr_valid;
  logic cube_wr_ready = 0;
  wire [31:0] cfar_data;
  wire cfar_bin_start;
  wire cfar_frame_start;
  wire cfar_valid;
  logic cfar_ready = 0;
  logic csr_req = 0;
  logic csr_write = 0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire csr_ack;
  wire [31:0] csr_rdata;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  dpe dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .cube_rd_data(cube_rd_data),
    .cube_rd_valid(cube_rd_valid),
    .cube_rd_ready(cube_rd_ready),
    .cube_wr_data(cube_wr_data),
    .cube_wr_valid(cube_wr_valid),
    .cube_wr_ready(cube_wr_ready),
    .cfar_data(cfar_data),
    .cfar_bin_start(cfar_bin_start),
    .cfar_frame_start(cfar_frame_start),
    .cfar_valid(cfar_valid),
    .cfar_ready(cfar_ready),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // output sampling windows
  dpe_timing_window #(.WIDTH(2)) cube_control_window (.signal({cube_rd_ready, cube_wr_valid}));
  dpe_timing_window #(.WIDTH(64)) cube_data_window (.signal(cube_wr_data));
  dpe_timing_window #(.WIDTH(3)) cfar_control_window (.signal({cfar_valid, cfar_frame_start, cfar_bin_start}));
  dpe_timing_window #(.WIDTH(32)) cfar_data_window (.signal(cfar_data));
  dpe_timing_window #(.WIDTH(1)) csr_ack_window (.signal(csr_ack));
  dpe_timing_window #(.WIDTH(32)) csr_data_window (.signal(csr_rdata));
  dpe_timing_window #(.WIDTH(8)) scan_core_window (.signal(scan_out[7:0]));
  dpe_timing_window #(.WIDTH(1)) scan_reg_window (.signal(scan_out[8]));

  // vectors
  logic [63:0] frame_input [0:FRAME_WORDS-1];
  logic [63:0] cube_expected [0:FRAME_WORDS-1];
  logic [33:0] cfar_expected [0:FRAME_WORDS/2-1];
  logic [31:0] case_table [0:TABLE_WORDS-1];
  logic [31:0] table_model [0:TABLE_WORDS-1];
  bit table_loaded = 0;

  // results
  int errors = 0;
  int mismatches = 0;
  int unknowns = 0;
  int window_faults = 0;
  int words_checked = 0;
  int reads_checked = 0;
  int scan_bits_checked = 0;
  int printed_errors = 0;
  bit port_checks = 0;

  // pseudo-random draws
  int unsigned random_state = 1;

  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic real draw_phase(real period);
    return (draw() % $rtoi(period * 1000.0)) / 1000.0;
  endfunction

  function automatic void fail(int kind, string message);
    errors++;
    case (kind)
      MISMATCH: mismatches++;
      UNKNOWN: unknowns++;
      WINDOW: window_faults++;
      default: ;
    endcase
    if (printed_errors < 200)
      $error("TSIM ERROR %s (at %.3f ns)", message, $realtime);
    else if (printed_errors == 200)
      $display("TSIM NOTE later errors are counted but not printed");
    printed_errors++;
  endfunction

  // clocks
  real core_clock_period = 12.5;
  real reg_clock_period = REG_PERIOD;
  bit core_running = 0;
  bit reg_running = 0;
  bit core_stopped = 1;
  bit reg_stopped = 1;
  real reg_start_delay = 0.0;
  real reg_stretch = 0.0;
  realtime core_rise_time = 0.0;
  longint core_edges = 0;
  longint reg_edges = 0;
  logic core_reference = 0;
  logic reg_reference = 0;

  initial begin : core_generator
    real period;
    forever begin
      core_stopped = 1;
      wait (core_running);
      core_stopped = 0;
      period = core_clock_period;
      core_edges++;
      core_rise_time = $realtime;
      core_clk = 1;
      #(period / 2.0) core_clk = 0;
      #(period / 2.0);
    end
  end

  initial begin : reg_generator
    real period;
    forever begin
      reg_stopped = 1;
      wait (reg_running);
      if (reg_start_delay > 0.0) begin
        #(reg_start_delay);
        reg_start_delay = 0.0;
      end
      reg_stopped = 0;
      period = reg_clock_period;
      reg_edges++;
      reg_clk = 1;
      #(period / 2.0) reg_clk = 0;
      #(period / 2.0);
      if (reg_stretch > 0.0) begin
        #(reg_stretch);
        reg_stretch = 0.0;
      end
    end
  end

  // each reference edge is a clock edge at the port plus the mean arrival at the registers
  always @(core_clk) core_reference <= #(core_latency) core_clk;
  always @(reg_clk) reg_reference <= #(reg_latency) reg_clk;

  task automatic start_clocks(real reg_phase);
    reg_start_delay = reg_phase;
    core_running = 1;
    reg_running = 1;
  endtask

  task automatic stop_clocks();
    core_running = 0;
    reg_running = 0;
    #(1.0);
    wait (core_stopped && reg_stopped);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // the next reg_clk edges at the port come offset ns after a core_clk edge, by one longer low phase
  task automatic set_reg_phase(real offset);
    real phase;
    real stretch;
    @(posedge reg_clk);
    #0;
    phase = $realtime - core_rise_time;
    stretch = offset - phase;
    while (stretch < 0.0) stretch += core_clock_period;
    while (stretch >= core_clock_period) stretch -= core_clock_period;
    reg_stretch = stretch;
    @(posedge reg_clk);
  endtask

  // stream source
  int source_index = 0;
  int source_offered_index = 0;
  int source_words = 0;
  longint source_from = 0;
  bit source_override = 0;
  logic [63:0] override_word;
  bit source_restart = 0;
  int source_restart_words = -1;
  int marker_word = -1;

  // stream sinks
  int sink_mode = READY_HIGH;
  bit cube_stalled = 0;
  bit cfar_stalled = 0;

  // block contents as seen at the ports
  bit reader_synced = 0;
  int bin_word = 0;
  int bins_in = 0;
  int bins_out = 0;
  int cube_words = 0;
  int cfar_words = 0;
  longint bin_done_edges [$];
  bit cube_waiting = 0;
  bit cfar_waiting = 0;
  int inputs_taken = 0;
  longint take_edge = -1;
  longint ready_edge = -1;
  logic [63:0] cube_waiting_word;
  logic [33:0] cfar_waiting_word;

  // resets as seen at the ports
  bit reg_resetting = 1;
  longint ack_quiet_until = NEVER;
  realtime reg_reset_fall = 0.0;
  realtime reg_reset_rise = 1.0e18;
  realtime core_reset_fall = 0.0;
  bit core_resetting = 1;
  bit core_release_seen = 0;
  bit output_restart = 0;
  longint quiet_from = NEVER;
  longint quiet_until = NEVER;
  longint live_edge = NEVER;

  // STATUS.IDLE and INPUT_HELD bounds
  bit busy_state = 0;
  realtime busy_change_time = -1.0e9;
  bit busy_by_reset = 0;
  bit held_possible = 0;
  bit held_sure = 0;
  int held_run = 0;

  // CTRL.TABLES_READY as seen by the stream
  bit input_allowed = 0;
  realtime input_stop_time = 0.0;

  function automatic int block_bins();
    return core_resetting ? 0 : bins_in - bins_out;
  endfunction

  function automatic void note_busy(realtime now);
    bit busy = block_bins() > 0;
    if (busy != busy_state) begin
      busy_state = busy;
      busy_change_time = now;
      busy_by_reset = 0;
    end
  endfunction

  function automatic bit busy_settled(realtime since);
    if (busy_by_reset) return busy_change_time <= since;
    return busy_change_time <= since - 4.0 * core_period;
  endfunction

  function automatic void take_input(logic [63:0] word, realtime now);
    if (source_words > 0) source_words--;
    if (source_restart && source_offered_index != 0) begin
      source_index = 0;
      source_words = source_restart_words;
    end else begin
      source_index = (source_offered_index + 1) % FRAME_WORDS;
    end
    source_restart = 0;

    if (core_resetting) return;
    // from revision 4 on, TABLES_READY at 0 holds only a bin's first word
    if (!input_allowed && now >= input_stop_time && (revision < 4 || !reader_synced || bin_word == 0))
      fail(MISMATCH, "cube word taken while CTRL.TABLES_READY is 0");
    if (!reader_synced) begin
      if (!word[61]) return;
      reader_synced = 1;
      bin_word = 0;
    end
    if (bin_word == 0) bins_in++;
    bin_word = (bin_word + 1) % BIN_WORDS;
  endfunction

  function automatic void note_bin_out(longint clock_edge);
    int done = (cube_words / BIN_WORDS < cfar_words / CFAR_BIN_WORDS) ?
               cube_words / BIN_WORDS : cfar_words / CFAR_BIN_WORDS;
    if (done > bins_out) begin
      bins_out = done;
      bin_done_edges.push_back(clock_edge);
    end
  endfunction

  function automatic void take_cube(logic [63:0] word, longint clock_edge);
    logic [63:0] expected = cube_expected[cube_words % FRAME_WORDS];
    words_checked++;
    if ($isunknown(word))
      fail(UNKNOWN, $sformatf("cube_wr_data word %0d is %h", cube_words, word));
    else if (cube_words >= bins_in * BIN_WORDS)
      fail(MISMATCH, $sformatf("cube_wr word %0d %h offered for a bin that was not taken", cube_words, word));
    else if (word !== expected)
      fail(MISMATCH, $sformatf("cube_wr word %0d (bin %0d, k %0d) is %h, expected %h",
                               cube_words, cube_words / BIN_WORDS, cube_words % BIN_WORDS, word, expected));
    cube_words++;
    note_bin_out(clock_edge);
  endfunction

  function automatic void take_cfar(logic [33:0] word, longint clock_edge);
    logic [33:0] expected = cfar_expected[cfar_words % (FRAME_WORDS / 2)];
    words_checked++;
    if ($isunknown(word))
      fail(UNKNOWN, $sformatf("cfar word %0d is %h", cfar_words, word));
    else if (cfar_words >= bins_in * CFAR_BIN_WORDS)
      fail(MISMATCH, $sformatf("cfar word %0d %h offered for a bin that was not taken", cfar_words, word));
    else if (word !== expected)
      fail(MISMATCH, $sformatf("cfar word %0d (bin %0d, j %0d) is %h, expected %h (frame start, bin start, data)",
                               cfar_words, cfar_words / CFAR_BIN_WORDS, cfar_words % CFAR_BIN_WORDS, word, expected));
    cfar_words++;
    note_bin_out(clock_edge);
  endfunction

  function automatic void track_held();
    int in_block = block_bins();
    if (!core_resetting && cube_rd_valid === 1'b1) begin
      if (in_block >= 4) held_possible = 1;
      if (in_block >= 4 && bin_word == 0 && cube_words == bins_out * BIN_WORDS &&
          cfar_words == bins_out * CFAR_BIN_WORDS)
        held_run++;
      else
        held_run = 0;
      if (held_run >= 32) held_sure = 1;
    end else begin
      held_run = 0;
    end
  endfunction

  function automatic void drive_source();
    logic [63:0] word;
    if (source_words != 0 && core_edges >= source_from) begin
      word = source_override ? override_word : frame_input[source_index];
      if (source_index == marker_word) word[60] = 1'b1;
      source_offered_index = source_index;
      cube_rd_valid <= #(cube_input_delay) 1'b1;
      cube_rd_data <= #(cube_input_delay) word;
    end else begin
      cube_rd_valid <= #(cube_input_delay) 1'b0;
    end
  endfunction

  function automatic bit next_stall(bit stalled);
    return stalled ? (draw() % 100) < 60 : (draw() % 100) < 4;
  endfunction

  function automatic void drive_sinks();
    bit cube_ready;
    bit cfar_ready_next;
    case (sink_mode)
      READY_RANDOM: begin
        cube_stalled = next_stall(cube_stalled);
        cfar_stalled = next_stall(cfar_stalled);
        cube_ready = !cube_stalled;
        cfar_ready_next = !cfar_stalled;
      end
      READY_LOW: begin
        cube_ready = 0;
        cfar_ready_next = 0;
      end
      default: begin
        cube_ready = 1;
        cfar_ready_next = 1;
      end
    endcase
    cube_wr_ready <= #(cube_input_delay) cube_ready;
    cfar_ready <= #(cfar_input_delay) cfar_ready_next;
  endfunction

  // scan shift
  bit scan_active = 0;
  int scan_length [CHAINS];
  int scan_edges_total = 0;
  int core_scan_edge = 0;
  int reg_scan_edge = 0;
  int unsigned scan_state [CHAINS];
  bit scan_sent [CHAINS][MAX_SHIFT];

  function automatic bit next_scan_bit(int chain);
    scan_state[chain] ^= scan_state[chain] << 13;
    scan_state[chain] ^= scan_state[chain] >> 17;
    scan_state[chain] ^= scan_state[chain] << 5;
    return scan_state[chain][7];
  endfunction

  function automatic void check_scan_bit(int chain, int clock_edge, logic value);
    int source_edge = clock_edge - scan_length[chain];
    if (source_edge < 0 || clock_edge > scan_edges_total) return;
    scan_bits_checked++;
    if ($isunknown(value))
      fail(UNKNOWN, $sformatf("scan_out[%0d] unknown at shift edge %0d", chain, clock_edge));
    else if (value !== scan_sent[chain][source_edge])
      fail(MISMATCH, $sformatf("scan_out[%0d] at shift edge %0d is %b, scan_in of edge %0d was %b",
                               chain, clock_edge, value, source_edge, scan_sent[chain][source_edge]));
  endfunction

  task automatic scan_core_edge(realtime now);
    logic [7:0] sample = scan_core_window.value_before(now);
    logic [7:0] bits;
    check_window(scan_core_window.changed_within(now - SCAN_DELAY, now),
                 scan_core_window.describe(now - SCAN_DELAY, now), "scan_out[7:0]");
    for (int chain = 0; chain < 8; chain++) check_scan_bit(chain, core_scan_edge, sample[chain]);
    if (core_scan_edge < scan_edges_total) begin
      for (int chain = 0; chain < 8; chain++) begin
        bits[chain] = next_scan_bit(chain);
        scan_sent[chain][core_scan_edge + 1] = bits[chain];
      end
      scan_in[7:0] <= #(scan_input_delay) bits;
    end
    core_scan_edge++;
  endtask

  task automatic scan_reg_edge(realtime now);
    logic sample = scan_reg_window.value_before(now);
    logic value;
    check_window(scan_reg_window.changed_within(now - SCAN_DELAY, now),
                 scan_reg_window.describe(now - SCAN_DELAY, now), "scan_out[8]");
    check_scan_bit(8, reg_scan_edge, sample);
    if (reg_scan_edge < scan_edges_total) begin
      value = next_scan_bit(8);
      scan_sent[8][reg_scan_edge + 1] = value;
      scan_in[8] <= #(scan_input_delay) value;
    end
    reg_scan_edge++;
  endtask

  // core_clk side of the ports
  always @(posedge core_reference) core_edge();

  task automatic core_edge();
    realtime now = $realtime;
    longint clock_edge = core_edges;
    logic rd_ready;
    logic wr_valid;
    logic [63:0] wr_data;
    logic cfar_offer;
    logic [33:0] cfar_word;
    bit input_taken;
    bit cube_taken;
    bit cfar_taken;

    if (scan_active) begin
      scan_core_edge(now);
      return;
    end

    {rd_ready, wr_valid} = cube_control_window.value_before(now);
    wr_data = cube_data_window.value_before(now);
    {cfar_offer, cfar_word[33:32]} = cfar_control_window.value_before(now);
    cfar_word[31:0] = cfar_data_window.value_before(now);

    if (port_checks) begin
      check_window(cube_control_window.changed_within(now - CUBE_DELAY, now),
                   cube_control_window.describe(now - CUBE_DELAY, now), "{cube_rd_ready, cube_wr_valid}");
      // data count only at an edge where their valid is high, since the receiver takes them only then
      if (wr_valid !== 1'b0)
        check_window(cube_data_window.changed_within(now - CUBE_DELAY, now),
                     {cube_data_window.describe(now - CUBE_DELAY, now), $sformatf(", cube_wr_valid %b", wr_valid)},
                     "cube_wr_data");
      check_window(cfar_control_window.changed_within(now - CFAR_DELAY, now),
                   cfar_control_window.describe(now - CFAR_DELAY, now), "{cfar_valid, cfar_frame_start, cfar_bin_start}");
      if (cfar_offer !== 1'b0)
        check_window(cfar_data_window.changed_within(now - CFAR_DELAY, now),
                     {cfar_data_window.describe(now - CFAR_DELAY, now), $sformatf(", cfar_valid %b", cfar_offer)},
                     "cfar_data");
      if ($isunknown({rd_ready, wr_valid, cfar_offer, cfar_word[33:32]}))
        fail(UNKNOWN, $sformatf("unknown control output: cube_rd_ready %b cube_wr_valid %b cfar_valid %b cfar_frame_start %b cfar_bin_start %b",
                                rd_ready, wr_valid, cfar_offer, cfar_word[33], cfar_word[32]));
    end

    // core reset bookkeeping
    if (output_restart && clock_edge >= quiet_from) begin
      output_restart = 0;
      cube_words = 0;
      cfar_words = 0;
      bins_in = 0;
      bins_out = 0;
      cube_waiting = 0;
      cfar_waiting = 0;
    end
    if (core_resetting && core_release_seen && clock_edge >= live_edge) core_resetting = 0;
    if (port_checks && clock_edge >= quiet_from && clock_edge <= quiet_until &&
        (rd_ready !== 1'b0 || wr_valid !== 1'b0 || cfar_offer !== 1'b0))
      fail(MISMATCH, $sformatf("core domain in reset but cube_rd_ready %b cube_wr_valid %b cfar_valid %b",
                               rd_ready, wr_valid, cfar_offer));

    input_taken = cube_rd_valid === 1'b1 && rd_ready === 1'b1;
    cube_taken = wr_valid === 1'b1 && cube_wr_ready === 1'b1;
    cfar_taken = cfar_offer === 1'b1 && cfar_ready === 1'b1;

    // the block as a source holds its offer
    if (port_checks && !core_resetting) begin
      if (cube_waiting && (wr_valid !== 1'b1 || wr_data !== cube_waiting_word))
        fail(MISMATCH, "cube_wr word withdrawn or changed before it was taken");
      if (cfar_waiting && (cfar_offer !== 1'b1 || cfar_word !== cfar_waiting_word))
        fail(MISMATCH, "cfar word withdrawn or changed before it was taken");
    end
    cube_waiting = wr_valid === 1'b1 && !cube_taken;
    cube_waiting_word = wr_data;
    cfar_waiting = cfar_offer === 1'b1 && !cfar_taken;
    cfar_waiting_word = cfar_word;

    track_held();
    if (rd_ready === 1'b1) ready_edge = clock_edge;
    if (input_taken) begin
      inputs_taken++;
      take_edge = clock_edge;
      take_input(cube_rd_data, now);
      held_run = 0;
    end
    if (cube_taken) take_cube(wr_data, clock_edge);
    if (cfar_taken) take_cfar(cfar_word, clock_edge);
    note_busy(now);

    drive_source();
    drive_sinks();
  endtask

  function automatic void check_window(bit changed, string description, string name);
    string situation = "";
    if (!scan_active && core_resetting) situation = ", core domain in reset";
    else if (!scan_active && reg_resetting) situation = ", register reset";
    if (changed) fail(WINDOW, {name, " ", description, situation});
  endfunction

  // register port master
  bit csr_queued = 0;
  bit csr_queued_write;
  logic [15:0] csr_queued_address;
  logic [31:0] csr_queued_data;
  bit csr_active = 0;
  bit csr_active_write;
  logic [15:0] csr_active_address;
  logic [31:0] csr_active_data;
  longint csr_request_edge;
  realtime csr_request_time;
  bit csr_core_reset_seen;
  int csr_done = 0;
  bit csr_aborted;
  logic [31:0] csr_result;
  realtime csr_result_request_time;
  bit held_sure_at_request;
  bit ack_before = 0;
  int register_cycles_most = 0;
  int core_cycles_most = 0;
  int core_cycles_least = 1000;

  function automatic bit register_domain(logic [15:0] address);
    return address == ID_ADDRESS || address == CTRL_ADDRESS;
  endfunction

  function automatic void csr_requested();
    if (csr_active_write && csr_active_address == CTRL_ADDRESS && csr_active_data[0])
      input_allowed = 1;
    if (csr_active_write && csr_active_address == STATUS_ADDRESS && csr_active_data[5])
      held_possible = 0;
    held_sure_at_request = held_sure;
  endfunction

  function automatic void csr_completed(realtime now);
    if (!csr_active_write) return;
    if (csr_active_address == CTRL_ADDRESS && !csr_active_data[0]) begin
      input_allowed = 0;
      input_stop_time = now + 8.0 * core_period;
    end
    if (csr_active_address == STATUS_ADDRESS && csr_active_data[5]) begin
      held_sure = 0;
      held_run = 0;
    end
  endfunction

  always @(posedge reg_reference) reg_edge();

  task automatic reg_edge();
    realtime now = $realtime;
    longint clock_edge = reg_edges;
    logic ack;
    logic [31:0] rdata;
    bit read_ack;
    int cycles;
    int limit;

    if (scan_active) begin
      scan_reg_edge(now);
      return;
    end

    ack = csr_ack_window.value_before(now);
    rdata = csr_data_window.value_before(now);
    read_ack = ack === 1'b1 && csr_active && !csr_active_write;

    if (port_checks) begin
      // the register domain acts on reg_rst_n at once, so its outputs are not timed while it is low
      if (!(reg_reset_fall < now && reg_reset_rise > now - CSR_DELAY)) begin
        check_window(csr_ack_window.changed_within(now - CSR_DELAY, now),
                     csr_ack_window.describe(now - CSR_DELAY, now), "csr_ack");
        check_window(csr_data_window.changed_within(now - CSR_DELAY, now),
                     csr_data_window.describe(now - CSR_DELAY, now), "csr_rdata");
      end
      if ($isunknown(ack))
        fail(UNKNOWN, "csr_ack unknown");
      if ((reg_resetting || clock_edge <= ack_quiet_until) && ack === 1'b1)
        fail(MISMATCH, "csr_ack high during a register reset or in the two cycles after it");
      if (ack === 1'b1 && (!csr_active || csr_req !== 1'b1))
        fail(MISMATCH, "csr_ack without a request");
      if (ack === 1'b1 && ack_before)
        fail(MISMATCH, "csr_ack in two consecutive cycles");
      if (!read_ack && rdata !== 32'h0)
        fail($isunknown(rdata) ? UNKNOWN : MISMATCH,
             $sformatf("csr_rdata is %h outside a read acknowledge", rdata));
    end
    ack_before = ack === 1'b1;
    if (core_resetting) csr_core_reset_seen = 1;

    if (csr_active && ack === 1'b1) begin
      cycles = clock_edge - csr_request_edge + 1;
      limit = register_domain(csr_active_address) ? 4 : 16;
      if (cycles > limit && !(csr_core_reset_seen && !register_domain(csr_active_address)))
        fail(MISMATCH, $sformatf("access to %h took %0d reg_clk cycles, limit %0d",
                                 csr_active_address, cycles, limit));
      if (register_domain(csr_active_address)) begin
        if (cycles > register_cycles_most) register_cycles_most = cycles;
      end else if (!csr_core_reset_seen) begin
        if (cycles > core_cycles_most) core_cycles_most = cycles;
        if (cycles < core_cycles_least) core_cycles_least = cycles;
      end
      csr_result = rdata;
      csr_result_request_time = csr_request_time;
      csr_aborted = 0;
      csr_completed(now);
      csr_active = 0;
      csr_done++;
    end else if (csr_active && !csr_core_reset_seen && clock_edge - csr_request_edge > 64) begin
      fail(OTHER, $sformatf("no acknowledge for the access to %h", csr_active_address));
      csr_aborted = 1;
      csr_active = 0;
      csr_done++;
    end

    // lets a test that was waiting for this acknowledge queue its next access for the next cycle
    #0;
    if (!csr_active && csr_queued && !reg_resetting) begin
      csr_queued = 0;
      csr_active = 1;
      csr_active_write = csr_queued_write;
      csr_active_address = csr_queued_address;
      csr_active_data = csr_queued_data;
      csr_request_edge = clock_edge + 1;
      csr_request_time = now + csr_input_delay;
      csr_core_reset_seen = core_resetting;
      csr_requested();
      csr_write <= #(csr_input_delay) csr_active_write;
      csr_addr <= #(csr_input_delay) csr_active_address;
      csr_wdata <= #(csr_input_delay) csr_active_data;
    end
    csr_req <= #(csr_input_delay) csr_active;
  endtask

  task automatic csr_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int done = csr_done;
    csr_queued_write = write;
    csr_queued_address = address;
    csr_queued_data = data;
    csr_queued = 1;
    wait (csr_done != done);
    result = csr_result;
  endtask

  task automatic csr_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] result;
    csr_access(1, address, data, result);
  endtask

  task automatic csr_expect(input logic [15:0] address, input logic [31:0] expected, input string label);
    logic [31:0] value;
    csr_access(0, address, 32'h0, value);
    if (csr_aborted) return;
    reads_checked++;
    if ($isunknown(value))
      fail(UNKNOWN, $sformatf("%s: read of %h returned %h", label, address, value));
    else if (!(value ==? expected))
      fail(MISMATCH, $sformatf("%s: read of %h returned %h, expected %h", label, address, value, expected));
  endtask

  // bits 4:1 are given by the test, IDLE and INPUT_HELD follow from the traffic at the ports
  task automatic status_check(input logic [3:0] sticky, input string label);
    logic [31:0] value;
    logic [31:0] expected;
    csr_access(0, STATUS_ADDRESS, 32'h0, value);
    if (csr_aborted) return;
    expected = {26'b0, 1'bx, sticky, 1'bx};
    if (busy_settled(csr_result_request_time)) expected[0] = !busy_state;
    if (revision == 1) expected[5] = 1'b0;
    else if (held_sure_at_request) expected[5] = 1'b1;
    else if (!held_possible) expected[5] = 1'b0;
    reads_checked++;
    if ($isunknown(value))
      fail(UNKNOWN, $sformatf("%s: STATUS read returned %h", label, value));
    else if (!(value ==? expected))
      fail(MISMATCH, $sformatf("%s: STATUS read returned %h, expected %b", label, value, expected[5:0]));
  endtask

  // a table write with the loaded word, so it does no harm if the core happens to perform it
  task automatic table_write_dropped(int index);
    csr_write_word(TABLE_ADDRESS + index, case_table[index]);
    if (!busy_state || !busy_settled(csr_result_request_time))
      fail(OTHER, "table write meant to be dropped met a block that was not surely busy");
  endtask

  task automatic write_table(input logic [31:0] words [0:TABLE_WORDS-1]);
    for (int i = 0; i < TABLE_WORDS; i++) begin
      csr_write_word(TABLE_ADDRESS + i, words[i]);
      table_model[i] = words[i];
    end
  endtask

  // resets
  task automatic core_reset_assert();
    core_rst_n = 0;
    core_reset_fall = $realtime;
    quiet_from = core_edges + 5;
    quiet_until = NEVER;
    live_edge = NEVER;
    core_resetting = 1;
    core_release_seen = 0;
    output_restart = 1;
    reader_synced = 0;
    bin_word = 0;
    held_possible = 0;
    held_sure = 0;
    held_run = 0;
    if (busy_state) begin
      busy_state = 0;
      busy_change_time = $realtime;
      busy_by_reset = 1;
    end
  endtask

  task automatic core_reset_release();
    core_rst_n = 1;
    $display("TSIM RESET core %0d %0d", longint'(core_reset_fall * 1000.0), longint'($realtime * 1000.0));
    quiet_until = core_edges + 3;
    live_edge = core_edges + 4;
    core_release_seen = 1;
  endtask

  task automatic reg_reset_assert();
    reg_rst_n = 0;
    reg_reset_fall = $realtime;
    reg_reset_rise = 1.0e18;
    reg_resetting = 1;
    ack_quiet_until = NEVER;
    input_allowed = 0;
    input_stop_time = $realtime + 8.0 * core_period;
    if (csr_active) begin
      csr_active = 0;
      csr_aborted = 1;
      csr_done++;
    end
  endtask

  // called at a reg_clk edge at the port
  task automatic reg_reset_release();
    reg_rst_n = 1;
    reg_reset_rise = $realtime;
    $display("TSIM RESET reg %0d %0d", longint'(reg_reset_fall * 1000.0), longint'(reg_reset_rise * 1000.0));
    ack_quiet_until = reg_edges + 2;
    reg_resetting = 0;
  endtask

  task automatic core_reset_pulse();
    @(posedge core_clk);
    #(draw_phase(core_clock_period));
    core_reset_assert();
    #(4.0 * core_clock_period);
    core_reset_release();
  endtask

  task automatic reg_reset_pulse();
    logic [31:0] ignored;

    // a STATUS read is crossing when the reset comes, and the master gives it up
    fork
      csr_access(0, STATUS_ADDRESS, 32'h0, ignored);
    join_none
    wait (csr_active);
    repeat (2) @(posedge reg_clk);
    reg_reset_assert();
    repeat (2) @(posedge reg_clk);
    reg_reset_release();
  endtask

  task automatic both_resets_pulse();
    @(posedge reg_clk);
    core_reset_assert();
    reg_reset_assert();
    fork
      #(4.0 * core_clock_period) core_reset_release();
    join_none
    repeat (2) @(posedge reg_clk);
    reg_reset_release();
  endtask

  task automatic bring_up(bit load_table);
    source_words = 0;
    source_restart = 0;
    marker_word = -1;
    sink_mode = READY_HIGH;
    csr_queued = 0;
    @(posedge core_clk);
    #(draw_phase(core_clock_period));
    core_reset_assert();
    reg_reset_assert();
    repeat (3) @(posedge reg_clk);
    reg_reset_release();
    #(draw_phase(core_clock_period));
    core_reset_release();
    wait (!core_resetting);
    core_cycles(2);
    port_checks = 1;
    if (load_table && !table_loaded) begin
      write_table(case_table);
      table_loaded = 1;
    end
    csr_write_word(CTRL_ADDRESS, 32'h1);
  endtask

  task automatic start_source(int words);
    source_index = 0;
    source_words = words;
  endtask

  // tests
  task automatic test_resets();
    bring_up(1);
    start_source(-1);

    // core reset alone
    wait (bins_in >= 2);
    table_write_dropped(0);
    status_check(4'b0100, "resets: TABLE_DROP before the core reset");
    wait (cube_words >= 32);

    // both outputs offer a word when the reset comes, so that their withdrawal is timed too
    sink_mode = READY_LOW;
    wait (cube_wr_valid === 1'b1 && cfar_valid === 1'b1);
    core_reset_pulse();
    sink_mode = READY_HIGH;
    status_check(4'b0000, "resets: first access after the core reset");
    source_restart_words = -1;
    source_restart = 1;

    // register reset alone
    wait (bins_in >= 2);
    table_write_dropped(0);
    status_check(4'b0100, "resets: TABLE_DROP before the register reset");
    wait (cube_words >= 32);
    reg_reset_pulse();
    csr_expect(CTRL_ADDRESS, 32'h0, "resets: first access after the register reset");
    status_check(4'b0100, "resets: STATUS after the register reset");
    csr_write_word(STATUS_ADDRESS, 32'h8);
    status_check(4'b0000, "resets: TABLE_DROP cleared");
    csr_write_word(CTRL_ADDRESS, 32'h1);

    // both resets, once a whole bin has left after the register reset
    wait (cube_words >= 2 * BIN_WORDS + 32);
    both_resets_pulse();
    status_check(4'b0000, "resets: first access after both resets");
    csr_expect(CTRL_ADDRESS, 32'h0, "resets: CTRL after both resets");
    source_restart_words = BIN_WORDS;
    source_restart = 1;
    csr_write_word(CTRL_ADDRESS, 32'h1);
    wait (bins_out >= 1 && source_words == 0);
    core_cycles(8);
    status_check(4'b0000, "resets: STATUS after the last bin");
  endtask

  task automatic test_registers();
    logic [31:0] pattern [0:TABLE_WORDS-1];
    logic [15:0] unmapped [11] = '{16'h0003, 16'h0004, 16'h00ff, 16'h0fff, 16'h1080, 16'h10ff,
                                   16'h1100, 16'h2000, 16'h8000, 16'h8001, 16'hffff};

    @(posedge reg_clk);
    reg_clock_period = REG_SWEEP_PERIOD;
    $display("TSIM NOTE registers: reg_clk period %.3f ns", reg_clock_period);
    bring_up(0);

    csr_expect(ID_ADDRESS, id_value, "registers: ID");
    csr_write_word(ID_ADDRESS, 32'hffff_ffff);
    csr_expect(ID_ADDRESS, id_value, "registers: ID after a write");

    csr_expect(CTRL_ADDRESS, 32'h1, "registers: CTRL after bring-up");
    csr_write_word(CTRL_ADDRESS, 32'h0);
    csr_expect(CTRL_ADDRESS, 32'h0, "registers: CTRL written 0");
    csr_write_word(CTRL_ADDRESS, 32'hffff_ffff);
    csr_expect(CTRL_ADDRESS, 32'h1, "registers: CTRL written all ones");
    csr_write_word(CTRL_ADDRESS, 32'hffff_fffe);
    csr_expect(CTRL_ADDRESS, 32'h0, "registers: CTRL written all ones but bit 0");

    status_check(4'b0000, "registers: STATUS after bring-up");
    csr_write_word(STATUS_ADDRESS, 32'hffff_ffff);
    status_check(4'b0000, "registers: STATUS written all ones");

    foreach (unmapped[i]) begin
      csr_write_word(unmapped[i], 32'hffff_ffff);
      csr_expect(unmapped[i], 32'h0, "registers: unmapped address");
    end
    csr_expect(ID_ADDRESS, id_value, "registers: ID after unmapped writes");
    csr_expect(CTRL_ADDRESS, 32'h0, "registers: CTRL after unmapped writes");
    status_check(4'b0000, "registers: STATUS after unmapped writes");

    // table
    foreach (pattern[i]) pattern[i] = draw();
    write_table(pattern);
    for (int i = TABLE_WORDS - 1; i >= 0; i--)
      csr_expect(TABLE_ADDRESS + i, table_model[i], $sformatf("registers: table word %0d, pattern", i));
    write_table(case_table);
    table_loaded = 1;
    for (int i = 0; i < TABLE_WORDS; i++)
      csr_expect(TABLE_ADDRESS + i, table_model[i], $sformatf("registers: table word %0d, random case", i));

    // sticky bits on one bin, with an extra bin start on word 70
    csr_write_word(CTRL_ADDRESS, 32'h1);
    sink_mode = READY_RANDOM;
    marker_word = 70;
    start_source(BIN_WORDS);
    wait (source_index >= 40);
    table_write_dropped(5);
    status_check(4'b0100, "registers: TABLE_DROP");
    wait (source_words == 0 && bin_word == 0);
    for (int i = 0; i < 8; i++) begin
      csr_expect(TABLE_ADDRESS + i, table_model[i], "registers: twiddle read during the transform");
      csr_expect(TABLE_ADDRESS + 64 + i, table_model[64 + i], "registers: window read during the transform");
    end
    wait (bins_out >= 1);
    core_cycles(8);
    status_check(4'b1100, "registers: TABLE_DROP and MARKER_ERR");
    csr_write_word(STATUS_ADDRESS, 32'h8);
    status_check(4'b1000, "registers: TABLE_DROP cleared");
    csr_write_word(STATUS_ADDRESS, 32'h10);
    status_check(4'b0000, "registers: MARKER_ERR cleared");
    marker_word = -1;

    @(posedge reg_clk);
    reg_clock_period = REG_PERIOD;
  endtask

  task automatic test_stream();
    real bin_cycles;
    longint first_word_edge;
    bring_up(1);
    sink_mode = READY_RANDOM;
    bin_done_edges.delete();
    start_source(4 * BIN_WORDS);
    wait (bins_in >= 1);
    first_word_edge = core_edges;
    wait (bins_out >= 4);
    core_cycles(8);
    status_check(4'b0000, "stream: STATUS after four bins");
    bin_cycles = (bin_done_edges[3] - bin_done_edges[0]) / 3.0;
    $display("TSIM NOTE stream: bins completed at core_clk edges %0d, %0d, %0d and %0d after the first word",
             bin_done_edges[0] - first_word_edge, bin_done_edges[1] - first_word_edge,
             bin_done_edges[2] - first_word_edge, bin_done_edges[3] - first_word_edge);
    $display("TSIM FIGURE bin_cycles %.1f", bin_cycles);
  endtask

  task automatic test_revision();
    bring_up(1);
    csr_expect(ID_ADDRESS, id_value, "revision: ID");

    // four bins held and the first word of the next frame offered
    sink_mode = READY_LOW;
    start_source(4 * BIN_WORDS + 1);
    wait (held_run >= 40);
    status_check(4'b0000, "revision: word offered with four bins held");
    csr_write_word(STATUS_ADDRESS, 32'h20);
    wait (held_run >= 40);
    status_check(4'b0000, "revision: cleared while the word still waits");
    csr_write_word(STATUS_ADDRESS, 32'h1e);
    status_check(4'b0000, "revision: after a write of the other sticky bits");

    // drain
    sink_mode = READY_HIGH;
    wait (bins_out >= 4 && source_words == 0);
    core_cycles(8);
    status_check(4'b0000, "revision: after the four bins left");
    csr_write_word(STATUS_ADDRESS, 32'h20);
    status_check(4'b0000, "revision: INPUT_HELD cleared");
  endtask

  // words and counts of the crossing tests
  localparam int READ_RESET_CYCLES = 10;
  // frame start and bin start, exponent 0
  localparam logic [63:0] FIRST_WORD = 64'h3000_0000_0000_0000;
  // frame start without bin start, exponent 15: INPUT_SAT and MARKER_ERR are set and IDLE falls
  localparam logic [63:0] LOADING_WORD = 64'h2f00_0000_0000_0000;
  localparam logic [31:0] STATUS_LOADING = 32'h0000_0012;
  localparam logic [31:0] STATUS_CLEARED = 32'h0000_0001;

  // reg_clk edges 0 to 3 ns after core_clk at the registers, which holds the phases at which revision 2's netlist
  // fails (1.73 to 2.75 ns at ss, 0.49 to 0.77 ns at ff)
  real crossing_first = 0.0;
  real crossing_last = 3.0;
  real crossing_step = 0.01;
  int crossing_tries = 0;
  int crossing_before = 0;
  int crossing_after = 0;
  int crossing_other = 0;
  int crossing_reversed = 0;
  int crossing_after_at [];
  int read_reset_completed = 0;
  int read_reset_cut = 0;

  // one cube word, offered from the given core_clk edge until it is taken
  task automatic offer_word(logic [63:0] word, longint from_edge);
    int taken = inputs_taken;
    override_word = word;
    source_override = 1;
    source_from = from_edge;
    source_index = 0;
    source_words = 1;
    wait (inputs_taken != taken);
    source_override = 0;
    source_from = 0;
  endtask

  // register reads cut short by a minimum register reset
  task automatic read_reset_try(logic [15:0] address, logic [31:0] expected, int cycle, logic [15:0] next_address,
                                logic [31:0] next_expected);
    logic [31:0] value;
    int done = csr_done;

    fork
      csr_access(0, address, 32'h0, value);
    join_none
    wait (csr_req === 1'b1);
    repeat (cycle) @(posedge reg_clk);
    #(draw_phase(REG_PERIOD));

    // a read acknowledged before the reset counts as a normal one
    if (csr_done != done && !csr_aborted) begin
      reads_checked++;
      read_reset_completed++;
      if ($isunknown(csr_result) || csr_result !== expected)
        fail($isunknown(csr_result) ? UNKNOWN : MISMATCH,
             $sformatf("read_reset: read of %h acknowledged before the reset returned %h, expected %h",
                       address, csr_result, expected));
    end else begin
      read_reset_cut++;
    end
    reg_reset_assert();
    #(2.0 * REG_PERIOD);

    // the next read is presented in the first cycle after the reset
    fork
      csr_expect(next_address, next_expected,
                 $sformatf("read_reset: read of %h after a reset %0d cycles into a read of %h", next_address, cycle,
                           address));
    join_none
    @(posedge reg_clk);
    reg_reset_release();
    wait fork;
  endtask

  task automatic test_read_reset();
    logic [15:0] first = TABLE_ADDRESS + 16'd17;
    logic [15:0] second = TABLE_ADDRESS + 16'd90;
    read_reset_completed = 0;
    read_reset_cut = 0;
    bring_up(1);
    if (table_model[17] === table_model[90])
      fail(OTHER, "read_reset: table words 17 and 90 are equal, so a stale answer would pass");

    for (int cycle = 0; cycle < READ_RESET_CYCLES; cycle++) begin
      read_reset_try(first, table_model[17], cycle, second, table_model[90]);
      read_reset_try(second, table_model[90], cycle, first, table_model[17]);
      read_reset_try(ID_ADDRESS, id_value, cycle, first, table_model[17]);
    end
    $display("TSIM NOTE read_reset: %0d reads cut short, %0d acknowledged before the reset", read_reset_cut,
             read_reset_completed);
  endtask

  // a core reset of minimum length, half a cycle after a core_clk edge
  task automatic core_reset_minimum();
    @(posedge core_clk);
    #(core_clock_period / 2.0);
    core_reset_assert();
    #(4.0 * core_clock_period);
    core_reset_release();
    wait (!core_resetting);
  endtask

  // a table write against a bin's first word offered for the pulse-th ready after the request rises
  task automatic meet_try(int alignment, int pulse, int index, logic [31:0] data, output bit dropped,
                          output longint taken);
    longint request_edge;
    longint target;
    logic [31:0] ignored;
    logic [31:0] result;
    logic [31:0] status;
    int residue;
    int done;

    // the reader's rhythm, then reg_clk moved by whole core_clk cycles against it
    core_cycles(12);
    if (core_edges - ready_edge > 4 || ready_edge < 0)
      fail(OTHER, $sformatf("table_meet: cube_rd_ready last high %0d cycles ago with the core idle",
                            core_edges - ready_edge));
    @(posedge reg_clk);
    #0;
    residue = (core_edges - ready_edge) % 4;
    reg_stretch = ((alignment - residue + 8) % 4) * core_clock_period;
    @(posedge reg_clk);

    done = csr_done;
    fork
      csr_access(1, TABLE_ADDRESS + index, data, ignored);
    join_none
    wait (csr_req === 1'b1);
    request_edge = core_edges;
    // the word is driven from the edge before its target, which must still lie ahead
    target = ready_edge + 4;
    while (target <= request_edge + 1) target += 4;
    target += 4 * pulse;
    offer_word(FIRST_WORD, target - 1);
    taken = take_edge - request_edge;
    wait (csr_done != done);
    core_cycles(8);

    // TABLE_DROP and the table word tell a dropped write from a performed one
    csr_access(0, STATUS_ADDRESS, 32'h0, status);
    csr_access(0, TABLE_ADDRESS + index, 32'h0, result);
    reads_checked += 2;
    dropped = status[3];
    if (status !== (dropped ? 32'h8 : 32'h0))
      fail(MISMATCH, $sformatf("table_meet: STATUS %h after a first word taken %0d cycles after the write's request",
                               status, taken));
    if (result !== (dropped ? table_model[index] : data))
      fail(MISMATCH, $sformatf("table_meet: table word %0d reads %h after a write of %h %s", index, result, data,
                               dropped ? "that was dropped" : "that was performed"));
    if (!dropped) table_model[index] = data;
    if (dropped != (take_edge == target))
      fail(MISMATCH, $sformatf("table_meet: word offered for edge %0d after the request, taken at %0d, write %s",
                               target - request_edge, taken, dropped ? "dropped" : "performed"));
    $display("TSIM NOTE table_meet: alignment %0d, word offered for cycle %0d, taken at %0d, write %s", alignment,
             target - request_edge, taken, dropped ? "dropped" : "performed");
    core_reset_minimum();
  endtask

  task automatic test_table_meet();
    int index = 5;
    longint last [4];
    longint latest = -1;
    longint earliest_performed = NEVER;
    longint taken;
    bit dropped;
    int tries = 0;

    bring_up(1);
    set_reg_phase(port_offset(core_period / 2.0));
    for (int alignment = 0; alignment < 4; alignment++) begin
      last[alignment] = -1;
      for (int pulse = 0; pulse < 8; pulse++) begin
        meet_try(alignment, pulse, index, case_table[index] ^ ((tries + 1) * 32'h9e37_79b9), dropped, taken);
        tries++;
        if (!dropped) begin
          if (taken < earliest_performed) earliest_performed = taken;
          break;
        end
        last[alignment] = taken;
        if (taken > latest) latest = taken;
      end
    end

    // each alignment's last dropped write meets its word one cycle apart, up to the last cycle before the hold
    for (int alignment = 0; alignment < 4; alignment++) begin
      bit found = 0;
      foreach (last[other]) if (last[other] == latest - alignment) found = 1;
      if (!found)
        fail(OTHER, $sformatf("table_meet: no write dropped for a word taken %0d cycles after the request (latest %0d)",
                              latest - alignment, latest));
    end
    if (earliest_performed <= latest)
      fail(MISMATCH, $sformatf("table_meet: a write performed with its word taken at %0d, a write dropped at %0d",
                               earliest_performed, latest));
    $display("TSIM NOTE table_meet: %0d tries, the last word that drops the write is taken %0d cycles after the request",
             tries, latest);

    csr_write_word(TABLE_ADDRESS + index, case_table[index]);
    table_model[index] = case_table[index];
    csr_expect(TABLE_ADDRESS + index, case_table[index], "table_meet: table word restored");
  endtask

  // reg_clk's offset after core_clk at the ports for a given offset at the registers
  function automatic real port_offset(real at_registers);
    real offset = at_registers + core_latency - reg_latency;
    while (offset < 0.0) offset += core_period;
    while (offset >= core_period) offset -= core_period;
    return offset;
  endfunction

  // STATUS reads across a minimum core reset in each core_clk cycle of the access
  task automatic start_status_read(output longint request_edge);
    logic [31:0] ignored;
    fork
      csr_access(0, STATUS_ADDRESS, 32'h0, ignored);
    join_none
    wait (csr_req === 1'b1);
    request_edge = core_edges;
  endtask

  task automatic crossing_try(real after_core, int cycle, inout bit before_seen, output bit stop);
    longint request_edge;
    int done = csr_done;
    bit late = 0;
    logic [31:0] value;
    stop = 0;

    offer_word(LOADING_WORD, 0);
    start_status_read(request_edge);
    while (core_edges < request_edge + 1 + cycle) @(posedge core_clk);
    #(core_clock_period / 2.0);
    core_reset_assert();
    #(4.0 * core_clock_period);
    core_reset_release();

    fork
      wait (csr_done != done);
      begin
        wait (!core_resetting);
        repeat (16) @(posedge reg_clk);
        late = 1;
      end
    join_any
    disable fork;
    if (late) begin
      fail(OTHER, $sformatf("crossing: no acknowledge within 16 reg_clk cycles of the core reset at cycle %0d, reg_clk %.2f ns after core_clk",
                            cycle, after_core));
      csr_active = 0;
      csr_aborted = 1;
      csr_done++;
      stop = 1;
      return;
    end

    value = csr_result;
    reads_checked++;
    crossing_tries++;
    if ($isunknown(value)) begin
      crossing_other++;
      fail(UNKNOWN, $sformatf("crossing: STATUS read across a core reset at cycle %0d, reg_clk %.2f ns after core_clk, returned %h",
                              cycle, after_core, value));
    end else if (value === STATUS_LOADING) begin
      crossing_before++;
      before_seen = 1;
    end else if (value === STATUS_CLEARED) begin
      crossing_after++;
      crossing_after_at[cycle]++;
      // from revision 3 on, an access that the core answered before the reset is not performed again
      if (before_seen) begin
        crossing_reversed++;
        if (revision >= 3)
          fail(MISMATCH, $sformatf("crossing: reset at cycle %0d, reg_clk %.2f ns after core_clk, gave the word after the reset, an earlier reset the word before it",
                                   cycle, after_core));
      end
    end else begin
      crossing_other++;
      fail(MISMATCH, $sformatf("crossing: STATUS read across a core reset at cycle %0d, reg_clk %.2f ns after core_clk, returned %h, expected %h or %h",
                               cycle, after_core, value, STATUS_LOADING, STATUS_CLEARED));
    end
    wait (!core_resetting);
    core_cycles(2);
  endtask

  task automatic test_crossing();
    longint request_edge;
    int done;
    int span;
    int steps = $rtoi((crossing_last - crossing_first) / crossing_step + 0.5);
    bit stop = 0;
    crossing_tries = 0;
    crossing_before = 0;
    crossing_after = 0;
    crossing_other = 0;
    crossing_reversed = 0;
    bring_up(1);

    // an undisturbed read gives the cycles from the request's rise to the acknowledge's fall
    set_reg_phase(port_offset(crossing_first));
    offer_word(LOADING_WORD, 0);
    core_cycles(4);
    done = csr_done;
    start_status_read(request_edge);
    wait (csr_done != done);
    span = core_edges - request_edge;
    reads_checked++;
    if (csr_result !== STATUS_LOADING)
      fail($isunknown(csr_result) ? UNKNOWN : MISMATCH,
           $sformatf("crossing: STATUS with a bin loading read %h, expected %h", csr_result, STATUS_LOADING));
    core_reset_minimum();
    crossing_after_at = new[span + 1];
    foreach (crossing_after_at[cycle]) crossing_after_at[cycle] = 0;

    for (int step = 0; step <= steps && !stop; step++) begin
      real after_core = crossing_first + step * crossing_step;
      bit before_seen = 0;
      set_reg_phase(port_offset(after_core));
      for (int cycle = 0; cycle <= span && !stop; cycle++) crossing_try(after_core, cycle, before_seen, stop);
    end

    foreach (crossing_after_at[cycle])
      $display("TSIM NOTE crossing: reset %0d cycles after the request, %0d of %0d reads gave the word after the reset",
               cycle, crossing_after_at[cycle], steps + 1);
    $display("TSIM CROSSING tries %0d before %0d after %0d other %0d reversed %0d cycles %0d phases %0d from %.2f to %.2f",
             crossing_tries, crossing_before, crossing_after, crossing_other, crossing_reversed, span + 1, steps + 1,
             crossing_first, crossing_last);
  endtask

  task automatic test_scan();
    int longest = 0;
    port_checks = 0;
    source_words = 0;
    sink_mode = READY_HIGH;
    core_cycles(4);
    stop_clocks();

    foreach (scan_length[chain]) if (scan_length[chain] > longest) longest = scan_length[chain];
    scan_edges_total = 2 * longest + 64;
    if (scan_edges_total >= MAX_SHIFT) fail(OTHER, "scan chains longer than the bench holds");
    foreach (scan_state[chain]) scan_state[chain] = ((seed + 1) * 32'h9e37_79b9 + chain * 32'h85eb_ca6b) | 1;
    foreach (scan_sent[chain]) scan_sent[chain][0] = 0;
    scan_in = '0;
    core_rst_n = 1;
    reg_rst_n = 1;
    #(SCAN_PERIOD);
    scan_en = 1;
    test_mode = 1;
    #(SCAN_PERIOD);

    core_scan_edge = 0;
    reg_scan_edge = 0;
    scan_active = 1;
    core_clock_period = SCAN_PERIOD;
    reg_clock_period = SCAN_PERIOD;
    start_clocks(0.0);
    wait (core_scan_edge > scan_edges_total && reg_scan_edge > scan_edges_total);
    stop_clocks();
    #(SCAN_PERIOD);
    scan_active = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    $display("TSIM NOTE scan: %0d shift cycles, %0d scan_out bits checked", scan_edges_total, scan_bits_checked);

    // the block holds scan data now, so it starts again from reset
    core_clock_period = core_period;
    reg_clock_period = REG_PERIOD;
    core_reset_assert();
    reg_reset_assert();
    start_clocks(draw_phase(REG_PERIOD));
  endtask

  // leaves the bench ready for the next test's bring-up
  task automatic recover();
    source_words = 0;
    source_override = 0;
    source_from = 0;
    sink_mode = READY_HIGH;
    csr_queued = 0;
    if (scan_active || core_stopped || reg_stopped) begin
      stop_clocks();
      scan_active = 0;
      scan_en = 0;
      test_mode = 0;
      scan_in = '0;
      port_checks = 0;
      core_clock_period = core_period;
      reg_clock_period = REG_PERIOD;
      start_clocks(draw_phase(REG_PERIOD));
    end
    reg_clock_period = REG_PERIOD;
  endtask

  task automatic run_test(string name, real limit_cycles);
    longint first_edge = core_edges;
    int first_errors = errors;
    bit watchdog = 0;
    $display("TSIM NOTE test %s starts at %.3f ns", name, $realtime);
    fork
      begin
        case (name)
          "resets": test_resets();
          "registers": test_registers();
          "stream": test_stream();
          "revision": test_revision();
          "read_reset": test_read_reset();
          "table_meet": test_table_meet();
          "crossing": test_crossing();
          "scan": test_scan();
          default: fail(OTHER, $sformatf("unknown test %s", name));
        endcase
      end
      begin
        #(limit_cycles * core_period);
        watchdog = 1;
      end
    join_any
    disable fork;
    if (watchdog) begin
      fail(OTHER, $sformatf("test %s did not end within %0.0f core_clk cycles (source %0d words left, bins in %0d out %0d, cube words %0d, cfar words %0d, access pending %b)",
                            name, limit_cycles, source_words, bins_in, bins_out, cube_words, cfar_words, csr_active || csr_queued));
      recover();
    end
    $display("TSIM TEST %s %s cycles %0d", name, (errors == first_errors) ? "PASS" : "FAIL",
             core_edges - first_edge);
  endtask

  // run
  string tests [$] = '{"resets", "registers", "stream", "revision", "read_reset", "table_meet", "scan"};
  real limits [string] = '{"resets": 20000.0, "registers": 40000.0, "stream": 14000.0, "revision": 14000.0,
                           "read_reset": 10000.0, "table_meet": 12000.0, "crossing": 600000.0, "scan": 12000.0};

  initial begin
    int file;
    int length;

    void'($value$plusargs("corner=%s", corner));
    void'($value$plusargs("core_period_ns=%f", core_period));
    void'($value$plusargs("core_latency_ns=%f", core_latency));
    void'($value$plusargs("reg_latency_ns=%f", reg_latency));
    void'($value$plusargs("revision=%d", revision));
    void'($value$plusargs("cases_dir=%s", cases_dir));
    void'($value$plusargs("chains_file=%s", chains_file));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 32'h9e37_79b9 + 32'h6a09_e667;
    if (random_state == 0) random_state = 1;
    void'($value$plusargs("crossing_first_ns=%f", crossing_first));
    void'($value$plusargs("crossing_last_ns=%f", crossing_last));
    void'($value$plusargs("crossing_step_ns=%f", crossing_step));
    id_value = 32'h4450_4500 + revision;

    if (corner == "fast") begin
      cube_input_delay = 0.0;
      cfar_input_delay = 0.0;
      csr_input_delay = 0.0;
      scan_input_delay = 0.0;
    end else begin
      cube_input_delay = CUBE_DELAY;
      cfar_input_delay = CFAR_DELAY;
      csr_input_delay = CSR_DELAY;
      scan_input_delay = SCAN_DELAY;
    end

    $readmemh({cases_dir, "/random/cube_in.hex"}, frame_input);
    $readmemh({cases_dir, "/random/cube_out.hex"}, cube_expected);
    $readmemh({cases_dir, "/random/cfar_out.hex"}, cfar_expected);
    $readmemh({cases_dir, "/random/table.hex"}, case_table);
    foreach (table_model[i]) table_model[i] = 'x;

    foreach (scan_length[chain]) scan_length[chain] = 0;
    file = $fopen(chains_file, "r");
    if (file == 0) fail(OTHER, $sformatf("cannot open chains file '%s'", chains_file));
    else begin
      for (int chain = 0; chain < CHAINS; chain++)
        if ($fscanf(file, "%d", length) == 1) scan_length[chain] = length;
      $fclose(file);
    end

    $display("TSIM NOTE corner %s, core_clk %.3f ns, latency core %.4f reg %.4f ns, revision %0d, seed %0d",
             corner, core_period, core_latency, reg_latency, revision, seed);

    core_clock_period = core_period;
    reg_clock_period = REG_PERIOD;
    #(10.0);
    start_clocks(draw_phase(REG_PERIOD));

    // revision 3 keeps a crossing access's acknowledge through a core reset; a named test runs on any netlist
    if (revision >= 3) tests.insert(tests.size() - 1, "crossing");
    if (test_name == "") begin
      foreach (tests[i]) run_test(tests[i], limits[tests[i]]);
    end else if (limits.exists(test_name)) begin
      run_test(test_name, limits[test_name]);
    end else begin
      fail(OTHER, $sformatf("unknown test %s", test_name));
    end

    $display("TSIM NOTE access cycles: register domain at most %0d, core domain %0d to %0d",
             register_cycles_most, core_cycles_least, core_cycles_most);
    $display("TSIM SUMMARY core_cycles %0d reg_cycles %0d words %0d reads %0d mismatches %0d unknowns %0d window %0d",
             core_edges, reg_edges, words_checked, reads_checked, mismatches, unknowns, window_faults);
    if (errors == 0) $display("TSIM PASS");
    else $display("TSIM FAIL");
    $finish;
  end

endmodule
