module crossing #(
  parameter CHECK = 1,
  parameter CORE_PER_REG = 1,
  parameter ROUNDS = 18
) (
  input         core_clk,
  input         reg_clk,
  input         core_rst_n,
  input         reg_rst_n,
  input         csr_req,
  input         csr_write,
  input  [15:0] csr_addr,
  input  [31:0] csr_wdata,
  input         reader_idle,
  input         fft_idle,
  input         output_idle,
  input         input_sat,
  input         output_sat,
  input         marker_err,
  input         cube_valid,
  input         load_open,
  input         tbl_ack,
  input  [31:0] tbl_rdata
);
  localparam HOLD = 1;
  localparam ONCE = 2;
  localparam STATUS = 3;
  localparam TABLE = 4;
  localparam LOST = 5;
  localparam REPEAT = 6;
  localparam COVER = 7;
  localparam EXECUTE = 3'd1;

  wire        csr_ack;
  wire [31:0] csr_rdata;
  wire        tbl_req;
  wire        tbl_write;
  wire [6:0]  tbl_addr;
  wire [31:0] tbl_wdata;
  wire        rst_n;
  wire        reg_rst_sync_n;
  wire        cross_req;
  wire        cross_write;
  wire        cross_ack;
  wire [31:0] cross_rdata;
  wire [2:0]  core_state;

  crossing_domains dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .csr_req        (csr_req),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .reader_idle    (reader_idle),
    .fft_idle       (fft_idle),
    .output_idle    (output_idle),
    .input_sat      (input_sat),
    .output_sat     (output_sat),
    .marker_err     (marker_err),
    .cube_valid     (cube_valid),
    .load_open      (load_open),
    .tbl_req        (tbl_req),
    .tbl_write      (tbl_write),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_ack        (tbl_ack),
    .tbl_rdata      (tbl_rdata),
    .rst_n          (rst_n),
    .reg_rst_sync_n (reg_rst_sync_n),
    .cross_req      (cross_req),
    .cross_write    (cross_write),
    .cross_ack      (cross_ack),
    .cross_rdata    (cross_rdata),
    .core_state     (core_state)
  );

  // values at the previous global step
  reg        power_up = 1'b1;
  reg        core_clk_last = 1'b1;
  reg        reg_clk_last = 1'b1;
  reg        core_rst_n_last = 1'b0;
  reg        reg_rst_n_last = 1'b0;
  reg        csr_req_last;
  reg        csr_write_last;
  reg [15:0] csr_addr_last;
  reg [31:0] csr_wdata_last;
  reg        csr_ack_last = 1'b0;
  reg        tbl_req_last = 1'b0;
  reg        tbl_ack_last = 1'b0;
  reg        cross_req_last = 1'b1;
  reg        cross_ack_last = 1'b1;
  reg [2:0]  core_state_last = EXECUTE;

  always @($global_clock) begin
    power_up <= 1'b0;
    core_clk_last <= core_clk;
    reg_clk_last <= reg_clk;
    core_rst_n_last <= core_rst_n;
    reg_rst_n_last <= reg_rst_n;
    csr_req_last <= csr_req;
    csr_write_last <= csr_write;
    csr_addr_last <= csr_addr;
    csr_wdata_last <= csr_wdata;
    csr_ack_last <= csr_ack;
    tbl_req_last <= tbl_req;
    tbl_ack_last <= tbl_ack;
    cross_req_last <= cross_req;
    cross_ack_last <= cross_ack;
    core_state_last <= core_state;
  end

  wire core_edge = core_clk && !core_clk_last;
  wire reg_edge = reg_clk && !reg_clk_last;

  // clocks, with at least CORE_PER_REG core_clk edges from one reg_clk edge to the next
  reg  [2:0] core_count_reg = 3'd7;
  wire [2:0] core_count = core_count_reg + (core_edge && core_count_reg != 3'd7);

  always @($global_clock)
    core_count_reg <= reg_edge ? 3'd0 : core_count;

  always @*
    if (reg_edge)
      assume (core_count >= CORE_PER_REG);

  // resets, low at power-up and released after their minimum count of edges that sample them low
  reg  [2:0] core_low_reg = 3'd0;
  reg  [2:0] reg_low_reg = 3'd0;
  wire [2:0] core_low = core_rst_n_last ? 3'd0 : core_low_reg + (core_edge && core_low_reg != 3'd7);
  wire [2:0] reg_low = reg_rst_n_last ? 3'd0 : reg_low_reg + (reg_edge && reg_low_reg != 3'd7);

  always @($global_clock) begin
    core_low_reg <= core_low;
    reg_low_reg <= reg_low;
  end

  always @* begin
    if (power_up)
      assume (!core_rst_n && !reg_rst_n);
    if (core_rst_n && !core_rst_n_last)
      assume (core_low >= 3'd4);
    if (reg_rst_n && !reg_rst_n_last)
      assume (reg_low >= 3'd2);
  end

  // register port master
  wire master_holds = csr_req_last && !csr_ack_last && reg_rst_n && reg_rst_n_last;

  always @*
    if (!reg_edge || master_holds)
      assume (csr_req == csr_req_last && csr_write == csr_write_last && csr_addr == csr_addr_last
              && csr_wdata == csr_wdata_last);

  // table, one acknowledge for each request taken and none in reset
  reg  outstanding_reg = 1'b0;
  wire taken = core_edge && tbl_req_last;
  wire answered = core_edge && tbl_ack_last;
  wire outstanding = rst_n && (taken || outstanding_reg && !answered);

  always @($global_clock)
    outstanding_reg <= outstanding;

  always @*
    assume (!tbl_ack || outstanding);

  // launches, each from a rise of cross_req to the next
  wire core_access = csr_addr == 16'h0002 || csr_addr[15:7] == 9'b0001_0000_0;
  wire launch = cross_req && !cross_req_last;
  wire ack_rise = cross_ack && !cross_ack_last;
  wire started = core_state == EXECUTE && core_state_last != EXECUTE;

  reg         acked_reg = 1'b0;
  reg  [31:0] launch_rdata_reg;
  reg         started_reg = 1'b0;
  reg         reset_since_start = 1'b0;
  reg         cut_reg = 1'b0;
  reg         outlived_reg = 1'b0;
  wire        acked_before = !launch && acked_reg;
  wire        acked = acked_before || cross_req && ack_rise;
  wire [31:0] launch_rdata = acked_before ? launch_rdata_reg : cross_rdata;
  wire        started_before = !launch && started_reg;
  wire        cut = !launch && cut_reg || acked && cross_req && !rst_n;
  wire        outlived = !launch && outlived_reg || cut && cross_req && rst_n;

  always @($global_clock) begin
    acked_reg <= acked;
    launch_rdata_reg <= launch_rdata;
    started_reg <= started_before || started;
    reset_since_start <= started ? !rst_n : reset_since_start || !rst_n;
    cut_reg <= cut;
    outlived_reg <= outlived;
  end

  // acknowledge and read data held until the request falls
  always @*
    if (CHECK == HOLD && acked && cross_req)
      assert (cross_ack && cross_rdata == launch_rdata);

  // one acknowledge on each side for each access
  always @*
    if (CHECK == ONCE) begin
      assert (!(cross_req && ack_rise && acked_before));
      assert (!csr_ack || csr_req);
      assert (!(reg_edge && csr_ack && csr_ack_last));
      if (csr_ack && core_access)
        assert (acked);
    end

  // read data as they stood at the acknowledge
  always @*
    if (CHECK == STATUS) begin
      if (csr_ack && csr_addr == 16'h0002 && !csr_write && acked)
        assert (csr_rdata == launch_rdata);
      if (!csr_ack)
        assert (csr_rdata == 32'd0);
    end

  always @*
    if (CHECK == TABLE && csr_ack && csr_addr[15:7] == 9'b0001_0000_0 && !csr_write && acked)
      assert (csr_rdata == launch_rdata);

  // no access lost, counted in rounds that hold an edge of each clock
  reg  [4:0] rounds = 5'd0;
  reg        core_part = 1'b0;
  reg        reg_part = 1'b0;
  wire       counting = csr_req && !csr_ack && reg_rst_n && reg_rst_sync_n && core_rst_n && rst_n;
  wire       round = (core_part || core_edge) && (reg_part || reg_edge);

  // the count stops while the table holds a request, since window reads can delay the table for any time
  always @($global_clock)
    if (!counting) begin
      rounds <= 5'd0;
      core_part <= 1'b0;
      reg_part <= 1'b0;
    end else if (!outstanding) begin
      rounds <= rounds + (round && rounds != 5'd31);
      core_part <= !round && (core_part || core_edge);
      reg_part <= !round && (reg_part || reg_edge);
    end

  always @*
    if (CHECK == LOST && counting)
      assert (rounds < ROUNDS);

  // performed before the acknowledge, again only after a core reset and never after the acknowledge
  always @*
    if (CHECK == REPEAT) begin
      if (started)
        assert (!acked && (!started_before || reset_since_start));
      if (csr_ack && core_access)
        assert (started_before || started);
    end

  // a whole core reset while the acknowledge of a STATUS read stands
  always @*
    if (CHECK == COVER)
      cover (csr_ack && csr_addr == 16'h0002 && !csr_write && outlived);
endmodule
