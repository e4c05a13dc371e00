module dpe_tb;

  localparam int MAX_WORDS = 33280;
  localparam int MAX_BINS = 300;
  localparam int MAX_CASES = 16;
  localparam int MAX_LEAD = 64;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_TABLE = 16'h1000;
  localparam logic [31:0] ID_VALUE = 32'h4450_4501;

  localparam logic [31:0] IDLE = 32'h01;
  localparam logic [31:0] INPUT_SAT = 32'h02;
  localparam logic [31:0] TABLE_DROP = 32'h08;
  localparam logic [31:0] MARKER_ERR = 32'h10;
  localparam logic [31:0] STICKY = 32'h1e;

  localparam logic [15:0] NO_BIN = 16'hffff;

  typedef struct packed {
    logic [63:0] data;
    logic [15:0] bin;
    logic [7:0]  chirp;
  } word_t;

  // run options
  string test_name = "workload";
  int    seed = 1;
  real   core_period = 12.5;
  real   reg_period = 50.0;
  real   watchdog_us = 3000.0;
  logic [31:0] random_state = 32'h1234_5678;

  // ports
  logic        core_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic [63:0] cube_rd_data = '0;
  logic        cube_rd_valid = 1'b0;
  logic        cube_rd_ready;
  logic [63:0] cube_wr_data;
  logic        cube_wr_valid;
  logic        cube_wr_ready = 1'b0;
  logic [31:0] cfar_data;
  logic        cfar_bin_start;
  logic        cfar_frame_start;
  logic        cfar_valid;
  logic        cfar_ready = 1'b0;
  logic        csr_req = 1'b0;
  logic        csr_write = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  dpe dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .cube_rd_data     (cube_rd_data),
    .cube_rd_valid    (cube_rd_valid),
    .cube_rd_ready    (cube_rd_ready),
    .cube_wr_data     (cube_wr_data),
    .cube_wr_valid    (cube_wr_valid),
    .cube_wr_ready    (cube_wr_ready),
    .cfar_data        (cfar_data),
    .cfar_bin_start   (cfar_bin_start),
    .cfar_frame_start (cfar_frame_start),
    .cfar_valid       (cfar_valid),
    .cfar_ready       (cfar_ready),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  logic checks_enable = 1'b0;
  logic reset_acted = 1'b0;

  dpe_checks checks (
    .core_clk         (core_clk),
    .reg_clk          (reg_clk),
    .core_rst_n       (core_rst_n),
    .reg_rst_n        (reg_rst_n),
    .enable           (checks_enable),
    .cube_rd_valid    (cube_rd_valid),
    .cube_rd_ready    (cube_rd_ready),
    .cube_wr_data     (cube_wr_data),
    .cube_wr_valid    (cube_wr_valid),
    .cube_wr_ready    (cube_wr_ready),
    .cfar_data        (cfar_data),
    .cfar_bin_start   (cfar_bin_start),
    .cfar_frame_start (cfar_frame_start),
    .cfar_valid       (cfar_valid),
    .cfar_ready       (cfar_ready),
    .csr_req          (csr_req),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata)
  );

  // errors
  int errors = 0;

  function automatic void finish_run();
    int total;
    total = errors + checks.errors;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", total, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("%0.3f ns ERROR %s", $realtime, message);
    if (errors >= 60)
      finish_run();
  endfunction

  // random numbers, own generator so that runs repeat on every simulator
  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // clocks
  realtime core_edge_time = 0;
  realtime reg_edge_time = 0;

  task automatic run_core_clock();
    forever begin
      #(core_period * 0.5 * 1ns);
      core_clk = ~core_clk;
      core_edge_time = $realtime;
    end
  endtask

  task automatic run_reg_clock();
    real offset;
    // keep reg_clk edges well away from core_clk edges
    offset = 6.25 * random_below(8) + 0.4 + 0.001 * random_below(5400);
    #(offset * 1ns);
    forever begin
      #(reg_period * 0.5 * 1ns);
      reg_clk = ~reg_clk;
      reg_edge_time = $realtime;
    end
  endtask

  task automatic run_watchdog();
    #(watchdog_us * 1us);
    fail($sformatf("watchdog: test %s did not finish in %0.0f us", test_name, watchdog_us));
    finish_run();
  endtask

  // stored cases
  logic [64:0] file_in [MAX_WORDS];
  logic [64:0] file_cube [MAX_WORDS];
  logic [64:0] file_cfar [MAX_WORDS / 2];
  logic [32:0] file_table [128];
  logic [32:0] file_status [1];

  logic [63:0] bin_input [MAX_BINS][128];
  logic [63:0] bin_cube [MAX_BINS][128];
  logic [33:0] bin_cfar [MAX_BINS][64];
  int          stored_bins = 0;

  int          loaded_cases = 0;
  int          case_first_bin [MAX_CASES];
  int          case_bin_count [MAX_CASES];
  int          case_lead_count [MAX_CASES];
  logic [63:0] case_lead [MAX_CASES][MAX_LEAD];
  logic [31:0] case_table [MAX_CASES][128];
  logic [31:0] case_status [MAX_CASES];

  task automatic load_case(input string name, output int id);
    string folder;
    int    count_in;
    int    count_cube;
    int    count_cfar;
    int    first;
    int    bin_total;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < MAX_WORDS; i++) begin
      file_in[i] = {1'b1, 64'b0};
      file_cube[i] = {1'b1, 64'b0};
    end
    for (int i = 0; i < MAX_WORDS / 2; i++)
      file_cfar[i] = {1'b1, 64'b0};
    for (int i = 0; i < 128; i++)
      file_table[i] = {1'b1, 32'b0};
    file_status[0] = {1'b1, 32'b0};
    $readmemh({folder, "cube_in.hex"}, file_in);
    $readmemh({folder, "cube_out.hex"}, file_cube);
    $readmemh({folder, "cfar_out.hex"}, file_cfar);
    $readmemh({folder, "table.hex"}, file_table);
    $readmemh({folder, "status.hex"}, file_status);

    count_in = 0;
    while (count_in < MAX_WORDS && !file_in[count_in][64])
      count_in++;
    count_cube = 0;
    while (count_cube < MAX_WORDS && !file_cube[count_cube][64])
      count_cube++;
    count_cfar = 0;
    while (count_cfar < MAX_WORDS / 2 && !file_cfar[count_cfar][64])
      count_cfar++;
    first = 0;
    while (first < count_in && !file_in[first][61])
      first++;
    bin_total = (count_in - first) / 128;

    id = loaded_cases;
    loaded_cases++;
    if (file_table[127][32] || file_status[0][32] || bin_total == 0 || (count_in - first) % 128 != 0
        || count_cube != 128 * bin_total || count_cfar != 64 * bin_total || first > MAX_LEAD
        || stored_bins + bin_total > MAX_BINS || id >= MAX_CASES) begin
      fail($sformatf("case %s: files do not hold whole bins (%0d input, %0d cube, %0d cfar words)",
                     name, count_in, count_cube, count_cfar));
      finish_run();
    end

    case_first_bin[id] = stored_bins;
    case_bin_count[id] = bin_total;
    case_lead_count[id] = first;
    for (int i = 0; i < first; i++)
      case_lead[id][i] = file_in[i][63:0];
    for (int i = 0; i < 128; i++)
      case_table[id][i] = file_table[i][31:0];
    case_status[id] = file_status[0][31:0];
    for (int b = 0; b < bin_total; b++) begin
      for (int k = 0; k < 128; k++) begin
        bin_input[stored_bins][k] = file_in[first + 128 * b + k][63:0];
        bin_cube[stored_bins][k] = file_cube[128 * b + k][63:0];
      end
      for (int j = 0; j < 64; j++)
        bin_cfar[stored_bins][j] = file_cfar[64 * b + j][33:0];
      stored_bins++;
    end
  endtask

  // input stream
  word_t input_queue [$];
  logic  input_enable = 1'b1;
  logic  input_taken = 1'b0;
  int    input_gap_percent = 0;
  int    input_gap_max = 1;
  int    input_gap_left = 0;
  int    stream_position = 0;

  function automatic void push_word(logic [63:0] data, logic [15:0] bin, int chirp);
    word_t word;
    word.data = data;
    word.bin = bin;
    word.chirp = 8'(chirp);
    input_queue.push_back(word);
  endfunction

  function automatic void push_bin(int bin, logic frame);
    logic [63:0] data;
    for (int k = 0; k < 128; k++) begin
      data = bin_input[bin][k];
      if (k == 0)
        data[61] = frame;
      push_word(data, 16'(bin), k);
    end
  endfunction

  function automatic void push_case(int id);
    for (int i = 0; i < case_lead_count[id]; i++)
      push_word(case_lead[id][i], NO_BIN, 0);
    for (int b = 0; b < case_bin_count[id]; b++)
      push_bin(case_first_bin[id] + b, bin_input[case_first_bin[id] + b][0][61]);
  endfunction

  // bins of one case in turn, with a frame start every few bins
  function automatic void push_stream(int id, int count, int frame_every);
    for (int b = 0; b < count; b++) begin
      push_bin(case_first_bin[id] + stream_position % case_bin_count[id], stream_position % frame_every == 0);
      stream_position++;
    end
  endfunction

  function automatic void input_present_now();
    if (input_queue.size() > 0) begin
      cube_rd_valid = 1'b1;
      cube_rd_data = input_queue[0].data;
      input_taken = 1'b0;
      input_gap_left = 0;
    end
  endfunction

  always @(negedge core_clk) begin
    if (!(cube_rd_valid && !input_taken)) begin
      input_taken = 1'b0;
      cube_rd_valid = 1'b0;
      if (input_gap_left > 0) begin
        input_gap_left--;
      end else if (input_enable && input_queue.size() > 0) begin
        cube_rd_valid = 1'b1;
        cube_rd_data = input_queue[0].data;
      end
      if (!cube_rd_valid)
        cube_rd_data = {random_word(), random_word()};
    end
  end

  // output back-pressure
  int wr_ready_percent = 100;
  int cfar_ready_percent = 100;

  always @(negedge core_clk) begin
    cube_wr_ready = random_below(100) < wr_ready_percent;
    cfar_ready = random_below(100) < cfar_ready_percent;
  end

  function automatic void set_traffic(int gap_percent, int gap_max, int wr_percent, int cfar_percent);
    input_gap_percent = gap_percent;
    input_gap_max = gap_max;
    wr_ready_percent = wr_percent;
    cfar_ready_percent = cfar_percent;
  endfunction

  // reader and output model
  longint core_cycle = 0;
  int     core_low_edges = 0;
  int     core_high_edges = 0;
  logic   core_out_of_reset = 1'b0;

  logic        reader_synced = 1'b0;
  int          reader_count = 0;
  int          reader_bin = 0;
  logic        reader_frame = 1'b0;
  logic        reader_mismatch = 1'b0;
  int          bins_started = 0;
  int          bins_completed = 0;
  int          words_accepted = 0;
  int          cube_words = 0;
  int          cfar_words = 0;
  int          fill_limit = 5;
  longint      first_accept_cycle = -1;
  longint      last_saturating_cycle = -1;
  realtime     last_accept_time = 0;
  logic [63:0] expect_cube [$];
  logic [33:0] expect_cfar [$];
  int          expect_cube_bin [$];
  int          expect_cfar_bin [$];
  longint      completion_cycle [$];
  logic        coupling_reported = 1'b0;

  function automatic void flush_core();
    expect_cube.delete();
    expect_cfar.delete();
    expect_cube_bin.delete();
    expect_cfar_bin.delete();
    completion_cycle.delete();
    reader_synced = 1'b0;
    reader_count = 0;
    reader_mismatch = 1'b0;
    bins_started = 0;
    bins_completed = 0;
    cube_words = 0;
    cfar_words = 0;
    first_accept_cycle = -1;
  endfunction

  function automatic void push_expected(int bin, logic frame);
    logic [63:0] cube;
    logic [33:0] cfar;
    for (int k = 0; k < 128; k++) begin
      cube = bin_cube[bin][k];
      if (k == 0)
        cube[61] = frame;
      expect_cube.push_back(cube);
    end
    for (int j = 0; j < 64; j++) begin
      cfar = bin_cfar[bin][j];
      if (j == 0)
        cfar[33] = frame;
      expect_cfar.push_back(cfar);
    end
    expect_cube_bin.push_back(bin);
    expect_cfar_bin.push_back(bin);
  endfunction

  function automatic void accept_word(word_t word);
    words_accepted++;
    if (first_accept_cycle < 0)
      first_accept_cycle = core_cycle;
    last_accept_time = $realtime;
    if (!reader_synced && !word.data[61])
      return;
    reader_synced = 1'b1;
    if (word.data[59:56] >= 4'd10)
      last_saturating_cycle = core_cycle;
    if (reader_count == 0) begin
      reader_bin = int'(word.bin);
      reader_frame = word.data[61];
      reader_mismatch = 1'b0;
      bins_started++;
    end
    if (int'(word.bin) != reader_bin || int'(word.chirp) != reader_count)
      reader_mismatch = 1'b1;
    reader_count++;
    if (reader_count == 128) begin
      reader_count = 0;
      if (reader_mismatch || word.bin == NO_BIN)
        fail("bench: the words taken do not form a stored bin");
      else
        push_expected(reader_bin, reader_frame);
    end
  endfunction

  function automatic void take_cube(logic [63:0] data);
    if (expect_cube.size() == 0) begin
      fail($sformatf("unexpected cube write word %h", data));
    end else begin
      if (data !== expect_cube[0])
        fail($sformatf("cube write mismatch, stored bin %0d k %0d: expected %h, seen %h",
                       expect_cube_bin[0], cube_words % 128, expect_cube[0], data));
      void'(expect_cube.pop_front());
      if (cube_words % 128 == 127)
        void'(expect_cube_bin.pop_front());
    end
    cube_words++;
  endfunction

  function automatic void take_cfar(logic [33:0] data);
    if (expect_cfar.size() == 0) begin
      fail($sformatf("unexpected CFAR word %h", data));
    end else begin
      if (data !== expect_cfar[0])
        fail($sformatf("CFAR mismatch, stored bin %0d j %0d: expected %h, seen %h (frame, bin start, data)",
                       expect_cfar_bin[0], cfar_words % 64, expect_cfar[0], data));
      void'(expect_cfar.pop_front());
      if (cfar_words % 64 == 63)
        void'(expect_cfar_bin.pop_front());
    end
    cfar_words++;
  endfunction

  always @(posedge core_clk) begin
    int done;
    core_cycle++;
    if (!core_rst_n) begin
      if (core_high_edges > 0)
        core_low_edges = 0;
      core_low_edges++;
      core_high_edges = 0;
    end else if (core_high_edges < 100) begin
      core_high_edges++;
    end
    core_out_of_reset = core_rst_n && core_high_edges > 4;

    if (cube_rd_valid && cube_rd_ready) begin
      if (input_queue.size() == 0 || input_queue[0].data != cube_rd_data) begin
        fail("bench: the word taken is not the head of the input queue");
      end else begin
        input_taken = 1'b1;
        accept_word(input_queue.pop_front());
        if (random_below(100) < input_gap_percent)
          input_gap_left = random_range(1, input_gap_max);
      end
    end
    if (reset_acted && cube_wr_valid && cube_wr_ready)
      take_cube(cube_wr_data);
    if (reset_acted && cfar_valid && cfar_ready)
      take_cfar({cfar_frame_start, cfar_bin_start, cfar_data});

    done = cube_words / 128 < cfar_words / 64 ? cube_words / 128 : cfar_words / 64;
    if (done > bins_completed) begin
      bins_completed = done;
      completion_cycle.push_back(core_cycle);
    end
    if (bins_started - bins_completed > fill_limit)
      fail($sformatf("%0d bins taken and not yet returned, more than %0d", bins_started - bins_completed, fill_limit));
    if ((cube_words > 2 * cfar_words + 16 || 2 * cfar_words > cube_words + 16) && !coupling_reported) begin
      fail($sformatf("output streams drift apart: %0d cube words against %0d CFAR words", cube_words, cfar_words));
      coupling_reported = 1'b1;
    end

    // bins in the block are lost once the core domain is in reset
    if (!core_rst_n && core_low_edges == 3)
      flush_core();
  end

  function automatic int bins_in_flight();
    return bins_started - bins_completed;
  endfunction

  function automatic logic outputs_done();
    return input_queue.size() == 0 && !cube_rd_valid && reader_count == 0
           && expect_cube.size() == 0 && expect_cfar.size() == 0;
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_done(input int limit);
    int cycles;
    cycles = 0;
    while (!outputs_done()) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("time-out: %0d input words, %0d cube and %0d CFAR words outstanding after %0d cycles",
                       input_queue.size(), expect_cube.size(), expect_cfar.size(), limit));
        return;
      end
    end
  endtask

  // register port master
  int      reg_high_edges = 0;
  logic    csr_busy = 1'b0;
  logic    csr_posted = 1'b0;
  logic    posted_write = 1'b0;
  logic [15:0] posted_addr = '0;
  logic [31:0] posted_wdata = '0;
  int      posted_serial = 0;
  int      csr_serial_count = 0;
  int      csr_active_serial = 0;
  int      csr_done_serial = 0;
  int      csr_wait = 0;
  int      csr_last_wait = 0;
  logic    csr_exempt = 1'b0;
  logic    csr_aborted = 1'b0;
  logic [31:0] csr_result = '0;
  realtime csr_ack_time = 0;
  logic [31:0] table_shadow [128];

  function automatic logic reg_domain_address(logic [15:0] addr);
    return addr == ADDR_ID || addr == ADDR_CTRL;
  endfunction

  function automatic int csr_present(logic write, logic [15:0] addr, logic [31:0] wdata);
    csr_serial_count++;
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = addr;
    csr_wdata = write ? wdata : random_word();
    csr_busy = 1'b1;
    csr_active_serial = csr_serial_count;
    csr_wait = 0;
    csr_exempt = 1'b0;
    return csr_serial_count;
  endfunction

  always @(negedge reg_clk) begin
    if (!csr_busy) begin
      if (csr_posted && reg_rst_n) begin
        csr_posted = 1'b0;
        posted_serial = csr_present(posted_write, posted_addr, posted_wdata);
      end else begin
        csr_req = 1'b0;
        csr_write = random_word() % 2 == 1;
        csr_addr = 16'(random_word());
        csr_wdata = random_word();
      end
    end
  end

  always @(posedge reg_clk) begin
    int limit;
    if (!reg_rst_n)
      reg_high_edges = 0;
    else if (reg_high_edges < 100)
      reg_high_edges++;
    if (csr_busy) begin
      if (reg_high_edges > 2)
        csr_wait++;
      if (!core_out_of_reset || reg_high_edges <= 2)
        csr_exempt = 1'b1;
      if (csr_ack && reg_rst_n) begin
        limit = reg_domain_address(csr_addr) ? 4 : 16;
        if (csr_wait > limit && !(csr_exempt && !reg_domain_address(csr_addr)))
          fail($sformatf("access to %h took %0d reg_clk cycles, more than %0d", csr_addr, csr_wait, limit));
        csr_result = csr_rdata;
        csr_last_wait = csr_wait;
        csr_aborted = 1'b0;
        csr_ack_time = $realtime;
        csr_busy = 1'b0;
        csr_done_serial = csr_active_serial;
      end else if (csr_wait > 400) begin
        fail($sformatf("no acknowledge for the access to %h", csr_addr));
        csr_aborted = 1'b1;
        csr_busy = 1'b0;
        csr_done_serial = csr_active_serial;
      end
    end
  end

  always @(negedge reg_rst_n) begin
    if (csr_busy) begin
      csr_aborted = 1'b1;
      csr_busy = 1'b0;
      csr_done_serial = csr_active_serial;
    end
  end

  task automatic csr_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic completed);
    int serial;
    posted_write = write;
    posted_addr = addr;
    posted_wdata = wdata;
    csr_posted = 1'b1;
    // the driver takes a new serial when it presents the access
    wait (csr_posted == 1'b0);
    serial = posted_serial;
    wait (csr_done_serial == serial);
    rdata = csr_result;
    completed = !csr_aborted;
  endtask

  task automatic wait_serial(input int serial, output logic [31:0] rdata, output logic completed);
    wait (csr_done_serial == serial);
    rdata = csr_result;
    completed = !csr_aborted;
  endtask

  task automatic csr_write_word(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic        completed;
    csr_access(1'b1, addr, data, unused, completed);
    if (!completed)
      fail($sformatf("write of %h to %h was not acknowledged", data, addr));
  endtask

  task automatic csr_read_word(input logic [15:0] addr, output logic [31:0] data);
    logic completed;
    csr_access(1'b0, addr, 32'b0, data, completed);
    if (!completed)
      fail($sformatf("read of %h was not acknowledged", addr));
  endtask

  task automatic expect_register(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    csr_read_word(addr, data);
    if (data !== expected)
      fail($sformatf("%s: read of %h gave %h, expected %h", what, addr, data, expected));
  endtask

  task automatic write_table_word(input int index, input logic [31:0] data);
    csr_write_word(ADDR_TABLE + 16'(index), data);
    table_shadow[index] = data;
  endtask

  task automatic wait_idle(input int reads);
    logic [31:0] status;
    for (int i = 0; i < reads; i++) begin
      csr_read_word(ADDR_STATUS, status);
      if (status[0])
        return;
    end
    fail($sformatf("STATUS.IDLE still 0 after %0d reads", reads));
  endtask

  // usual sequence: stop input, wait for idle, write, start input
  task automatic write_tables(input int id);
    csr_write_word(ADDR_CTRL, 32'h0);
    wait_idle(400);
    for (int i = 0; i < 128; i++)
      write_table_word(i, case_table[id][i]);
    for (int i = 0; i < 4; i++) begin
      int index;
      index = random_below(128);
      expect_register(ADDR_TABLE + 16'(index), table_shadow[index], "table read-back");
    end
    csr_write_word(ADDR_CTRL, 32'h1);
  endtask

  task automatic check_status(input logic [31:0] expected, input string what);
    wait_idle(400);
    expect_register(ADDR_STATUS, expected, what);
  endtask

  task automatic clear_status();
    csr_write_word(ADDR_STATUS, STICKY);
    expect_register(ADDR_STATUS, IDLE, "STATUS after clearing every sticky bit");
  endtask

  // resets
  task automatic random_phase(input real period);
    #((1 + random_below(int'(period * 1000.0) - 2)) * 1ps);
  endtask

  task automatic wait_core_ready();
    while (!core_out_of_reset)
      @(negedge core_clk);
  endtask

  task automatic wait_reg_ready();
    while (!(reg_rst_n && reg_high_edges > 2))
      @(negedge reg_clk);
  endtask

  realtime core_release_time = 0;

  // resets change away from clock edges, so that the bench and the design see one value
  task automatic clear_of_edges();
    while ($realtime - core_edge_time < 0.03 || core_edge_time + 0.5 * core_period - $realtime < 0.03
           || $realtime - reg_edge_time < 0.03 || reg_edge_time + 0.5 * reg_period - $realtime < 0.03)
      #(0.05ns);
  endtask

  task automatic apply_reset(input int kind);
    clear_of_edges();
    case (kind)
      0: begin
        core_rst_n = 1'b0;
        #(4.0 * core_period * 1ns);
        core_rst_n = 1'b1;
        core_release_time = $realtime;
      end
      1: begin
        reg_rst_n = 1'b0;
        #(2.0 * reg_period * 1ns);
        reg_rst_n = 1'b1;
      end
      default: begin
        core_rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #(4.0 * core_period * 1ns);
        core_rst_n = 1'b1;
        core_release_time = $realtime;
        #((2.0 * reg_period - 4.0 * core_period) * 1ns);
        reg_rst_n = 1'b1;
      end
    endcase
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(posedge core_clk);
    random_phase(core_period);
    clear_of_edges();
    core_rst_n = 1'b0;
    #(cycles * core_period * 1ns);
    core_rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic wait_bins(input int target, input int limit);
    int cycles;
    cycles = 0;
    while (bins_completed < target) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("time-out: %0d bins returned, %0d expected", bins_completed, target));
        return;
      end
    end
  endtask

  task automatic wait_words(input int low, input int high, input int limit);
    int cycles;
    cycles = 0;
    while (!(reader_count >= low && reader_count < high)) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > limit) begin
        fail("time-out waiting for a bin to load");
        return;
      end
    end
  endtask

  task automatic wait_unload(input int position, input int limit);
    int cycles;
    cycles = 0;
    while (cube_words % 128 != position) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > limit) begin
        fail("time-out waiting for the unload");
        return;
      end
    end
  endtask

  task automatic wait_transform(input int limit);
    int cycles;
    cycles = 0;
    while (!(reader_count == 0 && bins_in_flight() > 0 && expect_cube.size() > 0 && cube_words % 128 == 0)) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > limit) begin
        fail("time-out waiting for a transform");
        return;
      end
    end
  endtask

  task automatic stop_input();
    int cycles;
    input_enable = 1'b0;
    cycles = 0;
    while (cube_rd_valid && cycles < 20000) begin
      @(negedge core_clk);
      cycles++;
    end
    if (cube_rd_valid)
      fail("time-out: the word offered was not taken");
  endtask

  // workload
  task automatic test_workload();
    int     id;
    real    bin_cycles;
    longint frame_cycles;
    load_case("workload", id);
    write_tables(id);
    set_traffic(0, 1, 100, 100);
    push_case(id);
    wait_done(400000);
    if (completion_cycle.size() != case_bin_count[id]) begin
      fail($sformatf("%0d of %0d bins returned", completion_cycle.size(), case_bin_count[id]));
    end else begin
      bin_cycles = real'(completion_cycle[$] - completion_cycle[0]) / real'(completion_cycle.size() - 1);
      frame_cycles = completion_cycle[$] - first_accept_cycle;
      $display("FIGURE bin_cycles %0.1f", bin_cycles);
      $display("FIGURE frame_cycles %0d", frame_cycles);
      if (bin_cycles > 1152.0)
        fail($sformatf("throughput: %0.1f cycles a bin, more than 1152", bin_cycles));
      if (frame_cycles >= 320000)
        fail($sformatf("throughput: frame of %0d cycles, 4 ms or more", frame_cycles));
    end
    check_status(case_status[id], "STATUS after the workload");
  endtask

  // directed cases
  task automatic test_cases();
    string names [11];
    int    id;
    names = '{"markers", "weak", "full_scale_e9", "exp_over", "clipped_tone", "rounding_carry", "tone_f1",
              "growth", "cfar_full", "bad_table", "random"};
    foreach (names[i]) begin
      load_case(names[i], id);
      // words ahead of the first frame start are dropped only after a core reset
      if (case_lead_count[id] > 0 && reader_synced) begin
        core_reset_pulse(8);
        wait_core_ready();
      end
      write_tables(id);
      set_traffic(5, 3, 95, 95);
      push_case(id);
      wait_done(60000);
      check_status(case_status[id], {"STATUS after case ", names[i]});
      if ((case_status[id] & STICKY) != 0)
        clear_status();
      if ((case_status[id] & (INPUT_SAT | MARKER_ERR)) != 0)
        sticky_by_bin(id);
    end
    $display("cases: DC bins with a pre-shift of their own on each channel");
    dc_bins();
  endtask

  // DC bins: a channel's whole spectrum lies at k = 0, so the expected words follow from its pre-shifts
  function automatic int width_of(longint value);
    int bits;
    bits = 1;
    while (value < -(64'sd1 <<< (bits - 1)) || value >= (64'sd1 <<< (bits - 1)))
      bits++;
    return bits;
  endfunction

  function automatic longint round_shift(longint value, int shift);
    if (shift <= 0)
      return value <<< -shift;
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint limit_mantissa(longint value);
    if (value < -64)
      return -64;
    if (value > 63)
      return 63;
    return value;
  endfunction

  function automatic longint windowed(int mantissa, int exponent, int coefficient);
    longint value;
    value = ((longint'(mantissa) <<< exponent) * coefficient + 16384) >>> 15;
    if (value < -32768)
      return -32768;
    if (value > 32767)
      return 32767;
    return value;
  endfunction

  function automatic int store_dc_bin(int exponent, int coefficient, int mantissa_i [4], int mantissa_q [4]);
    int          bin;
    longint      peak_i [4];
    longint      peak_q [4];
    int          block_exponent [4];
    int          largest;
    int          cube_exponent;
    int          shift;
    logic        fits;
    longint      mantissa;
    longint      larger;
    longint      smaller;
    longint      sum;
    longint      count;
    logic [63:0] word;
    logic [15:0] field;
    bin = stored_bins;
    stored_bins++;

    word = '0;
    word[59:56] = 4'(exponent);
    for (int c = 0; c < 4; c++) begin
      word[14*c+7 +: 7] = 7'(mantissa_i[c]);
      word[14*c +: 7] = 7'(mantissa_q[c]);
    end
    for (int n = 0; n < 128; n++) begin
      bin_input[bin][n] = word;
      bin_input[bin][n][60] = n == 0;
    end

    // with one window coefficient for every chirp, each pass doubles the pre-shifted value at position 0
    for (int c = 0; c < 4; c++) begin
      peak_i[c] = windowed(mantissa_i[c], exponent, coefficient);
      peak_q[c] = windowed(mantissa_q[c], exponent, coefficient);
      block_exponent[c] = 0;
      for (int pass = 0; pass < 7; pass++) begin
        shift = width_of(peak_i[c]) > width_of(peak_q[c]) ? width_of(peak_i[c]) - 14 : width_of(peak_q[c]) - 14;
        if (shift < 0)
          shift = 0;
        block_exponent[c] += shift;
        peak_i[c] = 2 * (peak_i[c] >>> shift);
        peak_q[c] = 2 * (peak_q[c] >>> shift);
      end
    end

    // cube word of k = 0, every later word zero
    cube_exponent = 15;
    for (int e = 15; e >= 0; e--) begin
      fits = 1'b1;
      for (int c = 0; c < 4; c++) begin
        mantissa = round_shift(peak_i[c], e + 2 - block_exponent[c]);
        if (limit_mantissa(mantissa) != mantissa)
          fits = 1'b0;
        mantissa = round_shift(peak_q[c], e + 2 - block_exponent[c]);
        if (limit_mantissa(mantissa) != mantissa)
          fits = 1'b0;
      end
      if (fits)
        cube_exponent = e;
    end
    word = '0;
    word[60] = 1'b1;
    word[59:56] = 4'(cube_exponent);
    for (int c = 0; c < 4; c++) begin
      word[14*c+7 +: 7] = 7'(limit_mantissa(round_shift(peak_i[c], cube_exponent + 2 - block_exponent[c])));
      word[14*c +: 7] = 7'(limit_mantissa(round_shift(peak_q[c], cube_exponent + 2 - block_exponent[c])));
    end
    bin_cube[bin][0] = word;
    for (int k = 1; k < 128; k++)
      bin_cube[bin][k] = '0;

    // aligned magnitude sum of k = 0, and a zero field for every later bin
    largest = 0;
    for (int c = 0; c < 4; c++) begin
      if (block_exponent[c] > largest)
        largest = block_exponent[c];
    end
    sum = 0;
    for (int c = 0; c < 4; c++) begin
      larger = peak_i[c] < 0 ? -peak_i[c] : peak_i[c];
      smaller = peak_q[c] < 0 ? -peak_q[c] : peak_q[c];
      if (smaller > larger) begin
        larger = smaller;
        smaller = peak_i[c] < 0 ? -peak_i[c] : peak_i[c];
      end
      sum += (larger + (smaller >>> 1)) >>> (largest - block_exponent[c]);
    end
    field = 16'hffff;
    for (int f = 15; f >= 0; f--) begin
      count = round_shift(sum, f + 2 - largest);
      if (count <= 4095)
        field = {4'(f), 12'(count)};
    end
    bin_cfar[bin][0] = {2'b01, 16'b0, field};
    for (int j = 1; j < 64; j++)
      bin_cfar[bin][j] = '0;
    return bin;
  endfunction

  // full, half and small scale side by side, so that the pre-shift of pass 0 differs between channels
  task automatic dc_bins();
    int exponent;
    int mantissa_i [4];
    int mantissa_q [4];
    int bound [4];
    int scales [5];
    int coefficient;
    scales = '{0, 1, 7, 31, 63};
    // a gain of 0.866 leaves low bits that a pre-shift too large would drop
    coefficient = 32'h6ed9;
    csr_write_word(ADDR_CTRL, 32'h0);
    wait_idle(400);
    for (int j = 0; j < 64; j++)
      write_table_word(64 + j, {coefficient[15:0], coefficient[15:0]});
    csr_write_word(ADDR_CTRL, 32'h1);
    set_traffic(5, 3, 95, 95);

    mantissa_i = '{63, 20, 1, 0};
    mantissa_q = '{-64, -7, 0, 0};
    push_bin(store_dc_bin(9, coefficient, mantissa_i, mantissa_q), 1'b1);
    mantissa_i = '{-2, 0, -64, -33};
    mantissa_q = '{3, 0, 40, 17};
    push_bin(store_dc_bin(9, coefficient, mantissa_i, mantissa_q), 1'b0);
    for (int b = 0; b < 4; b++) begin
      exponent = random_range(7, 9);
      for (int c = 0; c < 4; c++) begin
        bound[c] = scales[random_below(5)];
        mantissa_i[c] = random_range(-bound[c] - 1, bound[c]);
        mantissa_q[c] = random_range(-bound[c] - 1, bound[c]);
      end
      push_bin(store_dc_bin(exponent, coefficient, mantissa_i, mantissa_q), 1'b0);
    end
    wait_done(60000);
    check_status(IDLE, "STATUS after the DC bins");
  endtask

  // the input flags of each bin follow from its words alone
  function automatic logic [31:0] input_flags(int bin);
    logic [31:0] flags;
    flags = '0;
    for (int k = 0; k < 128; k++) begin
      if (bin_input[bin][k][59:56] >= 4'd10)
        flags = flags | INPUT_SAT;
      if (bin_input[bin][k][60] != (k == 0))
        flags = flags | MARKER_ERR;
    end
    return flags;
  endfunction

  task automatic sticky_by_bin(input int id);
    logic [31:0] data;
    logic [31:0] expected;
    if (case_lead_count[id] > 0) begin
      core_reset_pulse(8);
      wait_core_ready();
      for (int i = 0; i < case_lead_count[id]; i++)
        push_word(case_lead[id][i], NO_BIN, 0);
    end
    for (int b = 0; b < case_bin_count[id]; b++) begin
      push_bin(case_first_bin[id] + b, bin_input[case_first_bin[id] + b][0][61]);
      wait_done(20000);
      wait_idle(400);
      expected = input_flags(case_first_bin[id] + b);
      csr_read_word(ADDR_STATUS, data);
      if ((data & (INPUT_SAT | MARKER_ERR)) !== expected)
        fail($sformatf("STATUS after bin %0d of a case gave %h, expected input flags %h", b, data, expected));
      csr_write_word(ADDR_STATUS, STICKY);
    end
  endtask

  // back-pressure and starvation
  task automatic test_stalls();
    int id;
    load_case("random", id);
    write_tables(id);

    // both streams and the input at random
    set_traffic(30, 12, 60, 60);
    push_stream(id, 4, 3);
    wait_done(60000);

    // cube write stream alone
    set_traffic(0, 1, 30, 100);
    push_stream(id, 3, 3);
    wait_done(60000);

    // CFAR stream alone
    set_traffic(0, 1, 100, 30);
    push_stream(id, 3, 3);
    wait_done(60000);

    stall_until_full(id);

    // starved input, bursts of back-pressure
    set_traffic(85, 40, 80, 80);
    push_stream(id, 3, 2);
    wait_done(100000);
    check_status(case_status[id], "STATUS after the stalls");
  endtask

  task automatic stall_until_full(input int id);
    int accepted;
    set_traffic(0, 1, 100, 100);
    push_stream(id, 8, 3);
    wait_unload(8 + random_below(48), 20000);
    set_traffic(0, 1, 0, 0);
    fill_limit = 4;
    wait_core(6000);
    accepted = words_accepted;
    wait_core(2000);
    if (words_accepted != accepted)
      fail("input taken with every slot holding a bin");
    if (bins_in_flight() != 4 || reader_count != 0)
      fail($sformatf("with both outputs stalled the block holds %0d bins and %0d words of another, expected four whole bins",
                     bins_in_flight() - (reader_count != 0), reader_count));
    fill_limit = 5;
    set_traffic(0, 1, 100, 100);
    wait_done(40000);
  endtask

  // core reset alone in mid-traffic
  task automatic test_core_reset();
    int id;
    load_case("random", id);
    write_tables(id);
    set_traffic(10, 6, 85, 85);
    push_stream(id, 8, 2);
    for (int round = 0; round < 6; round++) begin
      if (input_queue.size() < 6 * 128)
        push_stream(id, 6, 2);
      case (round)
        0: wait_words(20, 100, 20000);
        1: begin
          wait_transform(20000);
          wait_core(random_below(600));
        end
        2: wait_unload(40, 20000);
        3: begin
          set_traffic(10, 6, 0, 0);
          wait_core(3000);
        end
        default: wait_core(random_range(100, 3000));
      endcase
      if (round < 4)
        core_reset_with_accesses(random_range(48, 64));
      else
        core_reset_first_cycle(random_range(4, 12));
      set_traffic(10, 6, 85, 85);
      wait_bins(1, 20000);
    end
    wait_done(60000);
    check_status(IDLE, "STATUS after the core resets");
  endtask

  task automatic core_reset_with_accesses(input int cycles);
    logic [31:0] data;
    logic        completed;
    fork
      core_reset_pulse(cycles);
      begin
        wait (!core_rst_n);
        wait_core(3);
        expect_register(ADDR_ID, ID_VALUE, "ID during a core reset");
        expect_register(ADDR_CTRL, 32'h1, "CTRL during a core reset");
        if (core_rst_n) begin
          fail("bench: the core reset ended before the STATUS read");
        end else begin
          csr_access(1'b0, ADDR_STATUS, 32'b0, data, completed);
          if (!completed || csr_ack_time < core_release_time)
            fail("STATUS read during a core reset did not complete after it");
          if ((data & ~IDLE) != 0)
            fail($sformatf("STATUS read across a core reset gave %h, expected no sticky bit", data));
        end
      end
    join
  endtask

  task automatic core_reset_first_cycle(input int cycles);
    logic [31:0] data;
    logic        completed;
    int          accepted;
    stop_input();
    @(posedge core_clk);
    random_phase(core_period);
    clear_of_edges();
    core_rst_n = 1'b0;
    #(cycles * core_period * 1ns);
    // none of these words was offered, so they can be skipped
    while (input_queue.size() > 0 && !input_queue[0].data[61])
      void'(input_queue.pop_front());
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    accepted = words_accepted;
    input_enable = 1'b1;
    input_present_now();
    csr_access(1'b0, ADDR_STATUS, 32'b0, data, completed);
    if (!completed || data != IDLE && data != 32'h0)
      fail($sformatf("STATUS read in the first cycle after a core reset gave %h", data));
    wait_core(8);
    if (words_accepted == accepted)
      fail("the word offered in the first cycle after a core reset was not taken");
  endtask

  // register reset alone in mid-traffic
  task automatic test_reg_reset();
    int id;
    load_case("random", id);
    write_tables(id);
    set_traffic(5, 4, 90, 90);
    push_stream(id, 10, 2);
    for (int round = 0; round < 4; round++) begin
      if (input_queue.size() < 6 * 128)
        push_stream(id, 6, 2);
      case (round)
        0: wait_words(30, 100, 20000);
        1: begin
          wait_transform(20000);
          wait_core(random_below(400));
        end
        2: wait_unload(50, 20000);
        default: wait_core(random_range(200, 2000));
      endcase
      reg_reset_during_traffic(random_range(2, 6));
    end
    wait_done(60000);
    check_status(IDLE, "STATUS after the register resets");
  endtask

  task automatic reg_reset_during_traffic(input int cycles);
    int          serial;
    int          accepted;
    int          waited;
    logic [31:0] data;
    logic        completed;
    @(posedge reg_clk);
    random_phase(reg_period);
    clear_of_edges();
    reg_rst_n = 1'b0;
    // an access held through the reset is never acknowledged
    @(negedge reg_clk);
    serial = csr_present(1'b0, ADDR_ID, 32'b0);
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    serial = csr_present(1'b0, ADDR_CTRL, 32'b0);
    accepted = words_accepted;
    wait_serial(serial, data, completed);
    if (!completed || data !== 32'h0)
      fail($sformatf("CTRL read in the first cycle after a register reset gave %h", data));

    // bins already loaded complete while input stays stopped
    waited = 0;
    while ((expect_cube.size() > 0 || expect_cfar.size() > 0) && waited < 12000) begin
      @(negedge core_clk);
      waited++;
    end
    if (expect_cube.size() > 0 || expect_cfar.size() > 0)
      fail("bins taken before a register reset did not complete");
    if (words_accepted != accepted)
      fail($sformatf("%0d words taken after a register reset cleared CTRL", words_accepted - accepted));
    csr_write_word(ADDR_CTRL, 32'h1);
  endtask

  // resets at their minimum length
  logic background_on = 1'b0;
  logic background_busy = 1'b0;

  task automatic background_reads();
    logic [31:0] data;
    logic        completed;
    int          index;
    background_busy = 1'b1;
    while (background_on) begin
      index = random_below(128);
      case (random_below(3))
        0: begin
          csr_access(1'b0, ADDR_ID, 32'b0, data, completed);
          if (completed && data !== ID_VALUE)
            fail($sformatf("ID read gave %h", data));
        end
        1: begin
          csr_access(1'b0, ADDR_TABLE + 16'(index), 32'b0, data, completed);
          if (completed && data !== table_shadow[index])
            fail($sformatf("table word %0d read %h, expected %h", index, data, table_shadow[index]));
        end
        default: begin
          csr_access(1'b0, ADDR_STATUS, 32'b0, data, completed);
          if (completed && data[31:5] != 0)
            fail($sformatf("STATUS read gave %h", data));
        end
      endcase
      repeat (random_below(4)) @(negedge reg_clk);
    end
    background_busy = 1'b0;
  endtask

  task automatic test_reset_min();
    int id;
    load_case("random", id);
    write_tables(id);
    for (int round = 0; round < 6; round++)
      reset_after_traffic(id, round % 3);

    // a reset in every cycle of an access that crosses
    set_traffic(0, 1, 100, 100);
    wait_done(40000);
    core_reset_pulse(8);
    wait_core_ready();
    for (int kind = 0; kind < 3; kind++) begin
      sweep_access(kind, 1'b0);
      sweep_access(kind, 1'b1);
    end
    table_read_resets(id);

    push_stream(id, 2, 1);
    wait_done(20000);
    check_status(IDLE, "STATUS after the minimum resets");
  endtask

  // a table read while a bin loads, with a core reset of minimum length in each cycle around the core's answer
  task automatic table_read_resets(input int id);
    int          serial;
    int          index;
    logic [31:0] data;
    logic        completed;
    for (int round = 0; round < 192; round++) begin
      stop_input();
      input_queue.delete();
      input_enable = 1'b1;
      push_stream(id, 2, 1);
      wait_words(4 + random_below(40), 120, 20000);
      index = random_below(128);
      @(negedge reg_clk);
      serial = csr_present(1'b0, ADDR_TABLE + 16'(index), 32'b0);
      fork
        begin
          wait_core(8 + round % 16);
          core_reset_pulse(4);
        end
        wait_serial(serial, data, completed);
      join
      if (!completed || data !== table_shadow[index])
        fail($sformatf("table word %0d read %h, expected %h, with a core reset %0d cycles after the request",
                       index, data, table_shadow[index], 8 + round % 16));
      wait_core_ready();
    end

    // the bins cut by the last reset are dropped
    stop_input();
    input_queue.delete();
    input_enable = 1'b1;
    core_reset_pulse(8);
    wait_core_ready();
  endtask

  task automatic reset_after_traffic(input int id, input int kind);
    logic [31:0] data;
    set_traffic(random_below(40), 8, random_range(50, 100), random_range(50, 100));
    if (input_queue.size() < 4 * 128)
      push_stream(id, 4, 2);
    background_on = 1'b1;
    fork
      background_reads();
    join_none
    wait_core(random_range(200, 2500));
    @(posedge core_clk);
    random_phase(core_period);
    apply_reset(kind);
    background_on = 1'b0;
    wait (!background_busy);
    wait_reg_ready();
    wait_core_ready();
    if (kind != 0)
      csr_write_word(ADDR_CTRL, 32'h1);
    if (kind != 1) begin
      csr_read_word(ADDR_STATUS, data);
      if ((data & STICKY) != 0)
        fail($sformatf("STATUS after a core reset gave %h", data));
    end
    set_traffic(0, 1, 100, 100);
    if (input_queue.size() < 3 * 128)
      push_stream(id, 3, 2);
    wait_bins(bins_completed + 1, 20000);
  endtask

  // one bin started with a saturating word and a dropped table write
  task automatic set_sticky_bits();
    logic [63:0] data;
    int          index;
    data = {random_word(), random_word()};
    data[63:56] = 8'h3f;
    push_word(data, NO_BIN, 0);
    stop_input();
    input_enable = 1'b1;
    index = random_below(128);
    csr_write_word(ADDR_TABLE + 16'(index), ~table_shadow[index]);
    expect_register(ADDR_STATUS, INPUT_SAT | TABLE_DROP, "STATUS with a bin started");
    expect_register(ADDR_TABLE + 16'(index), table_shadow[index], "table word after a dropped write");
  endtask

  task automatic sweep_access(input int kind, input logic write_access);
    logic [31:0] data;
    int          duration;
    if (write_access)
      write_table_word(5, table_shadow[5]);
    else
      csr_read_word(ADDR_STATUS, data);
    duration = csr_last_wait;
    for (int offset = 0; offset <= duration + 1; offset++)
      sweep_point(kind, write_access, offset);
  endtask

  task automatic sweep_point(input int kind, input logic write_access, input int offset);
    int          index;
    int          other;
    int          serial;
    int          follow;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] status_before;
    logic [31:0] data;
    logic [31:0] follow_data;
    logic        completed;
    logic        follow_completed;
    index = random_below(128);
    other = (index + 1 + random_below(127)) % 128;
    old_value = table_shadow[index];
    new_value = random_word();
    if (new_value == old_value)
      new_value = ~old_value;
    status_before = IDLE;
    if (!write_access) begin
      set_sticky_bits();
      status_before = INPUT_SAT | TABLE_DROP;
    end
    follow = -1;

    @(negedge reg_clk);
    serial = csr_present(write_access, write_access ? ADDR_TABLE + 16'(index) : ADDR_STATUS, new_value);
    fork
      begin
        #((offset * reg_period + 0.001 * random_range(1, int'(reg_period * 1000.0) - 1)) * 1ns);
        apply_reset(kind);
        // a fresh access in the first cycle after a register reset
        if (kind != 0) begin
          @(negedge reg_clk);
          follow = csr_present(1'b0, ADDR_TABLE + 16'(other), 32'b0);
        end
      end
      wait_serial(serial, data, completed);
    join
    if (follow >= 0) begin
      wait_serial(follow, follow_data, follow_completed);
      if (!follow_completed || follow_data !== table_shadow[other])
        fail($sformatf("read of table word %0d after a register reset gave %h, expected %h",
                       other, follow_data, table_shadow[other]));
    end
    wait_reg_ready();
    wait_core_ready();

    if (!write_access) begin
      if (kind == 0 && !completed)
        fail("STATUS read across a core reset was not acknowledged");
      if (completed && data !== status_before && !(kind == 0 && data === IDLE))
        fail($sformatf("STATUS read with a reset %0d cycles in gave %h", offset, data));
      expect_register(ADDR_STATUS, kind == 1 ? status_before : IDLE, "STATUS after the reset");
    end else begin
      if (kind == 0 && !completed)
        fail("table write across a core reset was not acknowledged");
      csr_read_word(ADDR_TABLE + 16'(index), data);
      if (completed && data !== new_value || !completed && data !== new_value && data !== old_value)
        fail($sformatf("table word %0d is %h after a write of %h (old %h) with a reset %0d cycles in",
                       index, data, new_value, old_value, offset));
      expect_register(ADDR_STATUS, IDLE, "STATUS after a table write across a reset");
      write_table_word(index, old_value);
    end

    core_reset_pulse(8);
    wait_core_ready();
    csr_write_word(ADDR_CTRL, 32'h1);
  endtask

  // register map and requests that meet
  task automatic test_csr();
    int          random_case;
    int          saturating_case;
    logic [31:0] data;
    logic [31:0] expected;
    logic [15:0] unmapped [15];
    load_case("random", random_case);
    load_case("exp_over", saturating_case);

    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CTRL, 32'h0, "CTRL after reset");
    expect_register(ADDR_STATUS, IDLE, "STATUS after reset");
    csr_write_word(ADDR_ID, 32'h1234_5678);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    csr_write_word(ADDR_CTRL, 32'hffff_ffff);
    expect_register(ADDR_CTRL, 32'h1, "CTRL after writing ones");
    csr_write_word(ADDR_CTRL, 32'hffff_fffe);
    expect_register(ADDR_CTRL, 32'h0, "CTRL after writing bit 0 low");

    for (int i = 0; i < 128; i++)
      write_table_word(i, random_word());
    for (int i = 0; i < 128; i++)
      expect_register(ADDR_TABLE + 16'(i), table_shadow[i], "table read-back");

    // unmapped addresses read 0 and ignore writes
    unmapped = '{16'h0003, 16'h0004, 16'h0010, 16'h00ff, 16'h0fff, 16'h1080, 16'h10ff, 16'h1100,
                 16'h2000, 16'h4001, 16'h8000, 16'h8002, 16'h9000, 16'hf07f, 16'hffff};
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], 32'h0, "unmapped address");
      csr_write_word(unmapped[i], 32'hffff_ffff);
    end
    expect_register(ADDR_ID, ID_VALUE, "ID after unmapped writes");
    expect_register(ADDR_CTRL, 32'h0, "CTRL after unmapped writes");
    expect_register(ADDR_STATUS, IDLE, "STATUS after unmapped writes");
    for (int i = 0; i < 128; i++)
      expect_register(ADDR_TABLE + 16'(i), table_shadow[i], "table after unmapped writes");

    // sticky bits clear one at a time, and writing 0 clears nothing
    write_tables(saturating_case);
    set_traffic(0, 1, 100, 100);
    push_case(saturating_case);
    wait_done(20000);
    check_status(case_status[saturating_case], "STATUS after saturating input");
    expected = case_status[saturating_case];
    csr_write_word(ADDR_STATUS, 32'h0);
    expect_register(ADDR_STATUS, expected, "STATUS after writing 0");
    for (int bit_index = 1; bit_index < 5; bit_index++) begin
      if (expected[bit_index]) begin
        csr_write_word(ADDR_STATUS, 32'h1 << bit_index);
        expected[bit_index] = 1'b0;
        expect_register(ADDR_STATUS, expected, "STATUS after clearing one bit");
      end
    end
    $display("csr: sticky bits against clears");
    sticky_against_clear(saturating_case);

    write_tables(random_case);
    $display("csr: table writes during bins");
    dropped_table_writes(random_case);
    $display("csr: table writes against a first word");
    first_word_race(random_case);
    $display("csr: table reads during transforms");
    table_reads_in_flight(random_case);
    check_status(IDLE, "STATUS at the end");
  endtask

  // clears while saturating words keep arriving; a word taken after the clear must set the bit again
  task automatic sticky_against_clear(input int id);
    logic [31:0] data;
    longint      cleared;
    set_traffic(0, 1, 100, 100);
    push_stream(id, 6, 6);
    for (int i = 0; i < 16 && !outputs_done(); i++) begin
      wait_core(random_below(40));
      csr_write_word(ADDR_STATUS, INPUT_SAT);
      cleared = core_cycle;
      while (last_saturating_cycle <= cleared && !outputs_done())
        @(negedge core_clk);
      if (last_saturating_cycle > cleared) begin
        csr_read_word(ADDR_STATUS, data);
        if (!data[1])
          fail("INPUT_SAT not set by a word taken after its clear");
      end
    end
    wait_done(40000);
    clear_status();
  endtask

  task automatic dropped_table_writes(input int id);
    int          index;
    logic [31:0] data;
    set_traffic(0, 1, 100, 100);
    push_stream(id, 6, 2);
    for (int phase = 0; phase < 3; phase++) begin
      case (phase)
        0: wait_words(10, 100, 20000);
        1: wait_transform(20000);
        default: wait_unload(60, 20000);
      endcase
      index = random_below(128);
      csr_write_word(ADDR_TABLE + 16'(index), ~table_shadow[index]);
      csr_read_word(ADDR_STATUS, data);
      if (!data[3])
        fail($sformatf("table write during a bin did not set TABLE_DROP (STATUS %h)", data));
      expect_register(ADDR_TABLE + 16'(index), table_shadow[index], "table word after a dropped write");
      csr_write_word(ADDR_STATUS, TABLE_DROP);
    end
    wait_done(40000);
    check_status(IDLE, "STATUS after dropped table writes");
  endtask

  // a table write against the first word of a bin, the word moved over the check
  task automatic first_word_race(input int id);
    int          index;
    int          serial;
    int          accepted;
    logic        same;
    logic        dropped;
    logic        completed;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    realtime     write_ack_time;
    set_traffic(0, 1, 100, 100);
    for (int offset = 0; offset < 48; offset++) begin
      same = offset % 16 == 5;
      wait_idle(400);
      input_enable = 1'b0;
      index = random_below(128);
      old_value = table_shadow[index];
      new_value = same ? old_value : ~old_value;
      push_stream(id, 1, 1);
      accepted = words_accepted;

      @(negedge reg_clk);
      serial = csr_present(1'b1, ADDR_TABLE + 16'(index), new_value);
      fork
        begin
          wait_core(offset);
          input_present_now();
        end
        wait_serial(serial, data, completed);
      join
      write_ack_time = csr_ack_time;
      wait_core(40);
      if (words_accepted != accepted + 1)
        fail("the first word of a bin was not taken after a table write");
      csr_read_word(ADDR_STATUS, data);
      dropped = data[3];
      csr_read_word(ADDR_TABLE + 16'(index), data);
      if (dropped && data !== old_value || !dropped && data !== new_value)
        fail($sformatf("table write against a first word: TABLE_DROP %0d, word %h, written %h, old %h",
                       dropped, data, new_value, old_value));
      if (dropped && last_accept_time > write_ack_time)
        fail("table write dropped though the first word came after its acknowledge");

      if (same) begin
        input_enable = 1'b1;
        wait_done(20000);
        csr_write_word(ADDR_STATUS, TABLE_DROP);
      end else begin
        input_queue.delete();
        input_enable = 1'b1;
        core_reset_pulse(8);
        wait_core_ready();
        write_table_word(index, old_value);
      end
      expect_register(ADDR_STATUS, IDLE, "STATUS after a table write against a first word");
    end
  endtask

  task automatic table_reads_in_flight(input int id);
    int          index;
    int          completed_before;
    int          in_flight_before;
    logic [31:0] data;
    set_traffic(0, 1, 100, 100);
    push_stream(id, 3, 3);
    while (!outputs_done()) begin
      index = random_below(128);
      expect_register(ADDR_TABLE + 16'(index), table_shadow[index], "table read during a transform");
      completed_before = bins_completed;
      in_flight_before = bins_in_flight();
      csr_read_word(ADDR_STATUS, data);
      if (in_flight_before > 0 && bins_completed == completed_before && data[0])
        fail("STATUS.IDLE set with a bin in the block");
    end
    wait_done(40000);
  endtask

  // core reset during a burst of table writes
  task automatic test_table_reset();
    int          id;
    int          burst_ns;
    logic [31:0] values [128];
    load_case("random", id);
    csr_write_word(ADDR_CTRL, 32'h0);
    for (int i = 0; i < 128; i++)
      write_table_word(i, random_word());
    burst_ns = int'(128 * (csr_last_wait + 1) * reg_period);

    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 128; i++)
        values[i] = random_word();
      fork
        for (int i = 0; i < 128; i++)
          write_table_word(i, values[i]);
        begin
          #((random_range(burst_ns / 20, burst_ns * 9 / 10) + 0.001 * random_below(1000)) * 1ns);
          if (round == 0)
            apply_reset(0);
          else
            core_reset_pulse(random_range(4, 24));
        end
      join
      wait_core_ready();
      wait_reg_ready();
      for (int i = 0; i < 128; i++)
        expect_register(ADDR_TABLE + 16'(i), values[i], "table word after a core reset during table writes");
    end
    table_burst_reg_reset(burst_ns);

    write_tables(id);
    push_stream(id, 2, 1);
    wait_done(20000);
    check_status(IDLE, "STATUS after the table resets");
  endtask

  task automatic table_burst_reg_reset(input int burst_ns);
    logic [31:0] values [128];
    logic [31:0] data;
    logic        completed;
    for (int i = 0; i < 128; i++)
      values[i] = random_word();
    fork
      for (int i = 0; i < 128; i++) begin
        csr_access(1'b1, ADDR_TABLE + 16'(i), values[i], data, completed);
        if (!completed) begin
          wait_reg_ready();
          csr_read_word(ADDR_TABLE + 16'(i), data);
          if (data !== values[i] && data !== table_shadow[i])
            fail($sformatf("table word %0d is %h after a write of %h (old %h) cut by a register reset",
                           i, data, values[i], table_shadow[i]));
          csr_write_word(ADDR_TABLE + 16'(i), values[i]);
        end
        table_shadow[i] = values[i];
      end
      begin
        #((random_range(burst_ns / 20, burst_ns * 9 / 10) + 0.001 * random_below(1000)) * 1ns);
        apply_reset(1);
      end
    join
    wait_reg_ready();
    for (int i = 0; i < 128; i++)
      expect_register(ADDR_TABLE + 16'(i), values[i], "table word after a register reset during table writes");
  endtask

  initial begin
    int value;
    real period;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", value))
      seed = value;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0101_0101);
    for (int i = 0; i < test_name.len(); i++)
      random_state = random_state ^ (32'(test_name[i]) << (8 * (i % 4)));
    if (random_state == 0)
      random_state = 32'h1;
    for (int i = 0; i < 128; i++)
      table_shadow[i] = '0;
    watchdog_us = test_name == "workload" ? 6000.0 : 3000.0;
    $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period);

    fork
      run_core_clock();
      run_reg_clock();
      run_watchdog();
    join_none

    // both resets from the start; outputs count only once the core reset has acted
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_core(8);
    reset_acted = 1'b1;
    repeat (3) @(negedge reg_clk);
    random_phase(reg_period);
    reg_rst_n = 1'b1;
    random_phase(core_period);
    core_rst_n = 1'b1;
    wait_core_ready();
    wait_reg_ready();
    checks_enable = 1'b1;

    case (test_name)
      "workload":    test_workload();
      "cases":       test_cases();
      "stalls":      test_stalls();
      "core_reset":  test_core_reset();
      "reg_reset":   test_reg_reset();
      "reset_min":   test_reset_min();
      "csr":         test_csr();
      "table_reset": test_table_reset();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
