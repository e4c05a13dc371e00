module harness #(
  parameter TEST_MODE = 0,
  parameter LATE = 0
) (
  input         clk,
  input         reg_clk,
  input         reg_tick,
  input         core_rst_n,
  input         reg_rst_n,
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
  wire        reading;
  wire        window_arrive;
  wire        window_stale;
  wire        respond;
  wire        command_table;
  reg         was_reading;
  reg         earlier;

  dpe gold (.core_clk(clk), .core_rst_n(core_rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
    .cube_rd_data(cube_rd_data), .cube_rd_valid(cube_rd_valid), .cube_rd_ready(cube_rd_ready),
    .cube_wr_data(cube_wr_data), .cube_wr_valid(cube_wr_valid), .cube_wr_ready(cube_wr_ready),
    .cfar_data(cfar_data), .cfar_bin_start(cfar_bin_start), .cfar_frame_start(cfar_frame_start),
    .cfar_valid(cfar_valid), .cfar_ready(cfar_ready), .csr_req(csr_req), .csr_write(csr_write),
    .csr_addr(csr_addr), .csr_wdata(csr_wdata), .csr_ack(csr_ack), .csr_rdata(csr_rdata),
    .scan_en(1'b0), .test_mode(TEST_MODE[0]), .scan_in(9'd0), .scan_out(scan_out));

  always @(posedge clk) begin
    was_reading <= reading;
    earlier <= was_reading;
  end

  // both users take the read data in the cycle after it is loaded, so a register loaded in every
  // cycle hands them the same words
  always @*
    if (window_arrive && !window_stale || respond && command_table)
      assert (LATE ? earlier : was_reading);
endmodule
