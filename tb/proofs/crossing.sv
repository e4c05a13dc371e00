module harness #(
  parameter SHORTEST = 3,
  parameter LONGEST = 5,
  parameter RESET_TICKS = 2,
  parameter CORE_RESET_CYCLES = 4
) (
  input         clk,
  input         reg_clk,
  input         tick_early,
  input         reg_reset,
  input         reg_release,
  input         core_reset,
  input         core_release,
  input  [63:0] cube_rd_data,
  input         cube_rd_valid,
  input         cube_wr_ready,
  input         cfar_ready,
  input         csr_req,
  input         csr_write,
  input  [15:0] csr_addr,
  input  [31:0] csr_wdata
);
  wire        cube_rd_ready;
  wire [63:0] cube_wr_data;
  wire        cube_wr_valid;
  wire [31:0] cfar_data;
  wire        cfar_bin_start;
  wire        cfar_frame_start;
  wire        cfar_valid;
  wire        csr_ack;
  wire [31:0] csr_rdata;
  wire [8:0]  scan_out;
  wire        finish;
  wire        withdrawn;
  wire        request;
  reg  [2:0]  since;
  reg         reg_tick;
  reg         reg_rst_n;
  reg  [2:0]  reset_ticks;
  reg         core_rst_n;
  reg  [2:0]  core_low;

  // reg_clk ticks every SHORTEST to LONGEST core cycles
  always @* reg_tick = since + 3'd1 >= LONGEST || since + 3'd1 >= SHORTEST && tick_early;
  always @(posedge clk) since <= reg_tick ? 3'd0 : since + 3'd1;

  // the register reset is asserted at any cycle and lasts RESET_TICKS ticks or more
  always @(posedge clk)
    if (reg_reset) begin
      reg_rst_n <= 1'b0;
      reset_ticks <= 3'd0;
    end else if (!reg_rst_n) begin
      if (reg_tick && reset_ticks < 3'd7)
        reset_ticks <= reset_ticks + 3'd1;
      if (reg_release && reset_ticks >= RESET_TICKS)
        reg_rst_n <= 1'b1;
    end

  // the core reset lasts CORE_RESET_CYCLES cycles or more
  always @(posedge clk)
    if (core_reset) begin
      core_rst_n <= 1'b0;
      core_low <= 3'd1;
    end else if (!core_rst_n) begin
      if (core_low < 3'd7)
        core_low <= core_low + 3'd1;
      if (core_release && core_low >= CORE_RESET_CYCLES)
        core_rst_n <= 1'b1;
    end

  dpe gold (.core_clk(clk), .core_rst_n(core_rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
    .cube_rd_data(cube_rd_data), .cube_rd_valid(cube_rd_valid), .cube_rd_ready(cube_rd_ready),
    .cube_wr_data(cube_wr_data), .cube_wr_valid(cube_wr_valid), .cube_wr_ready(cube_wr_ready),
    .cfar_data(cfar_data), .cfar_bin_start(cfar_bin_start), .cfar_frame_start(cfar_frame_start),
    .cfar_valid(cfar_valid), .cfar_ready(cfar_ready), .csr_req(csr_req), .csr_write(csr_write),
    .csr_addr(csr_addr), .csr_wdata(csr_wdata), .csr_ack(csr_ack), .csr_rdata(csr_rdata),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(9'd0), .scan_out(scan_out));

  // a request that fell while the core served it is still low when the core finishes
  always @*
    if (finish && withdrawn)
      assert (!request);
endmodule
