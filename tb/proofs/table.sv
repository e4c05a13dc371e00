module harness #(
  parameter TEST_MODE = 0,
  parameter SRAM_OFF_LOW = 0,
  parameter HELD = 0
) (
  input         clk,
  input         core_rst_n,
  input         win_req,
  input  [5:0]  win_addr,
  input         tbl_req,
  input         tbl_write,
  input  [6:0]  tbl_addr,
  input  [31:0] tbl_wdata,
  input         twiddle_valid,
  input  [13:0] twiddle_info
);
  wire        rst_n;
  wire        sram_off;
  wire [31:0] win_data [2];
  wire [1:0]  tbl_ack;
  wire [31:0] tbl_rdata [2];
  wire [31:0] twiddle [2];
  wire        mutant_off = sram_off && !SRAM_OFF_LOW;
  wire        live = rst_n || !HELD;

  dpe_core_rst resets (.clk(clk), .core_rst_n(core_rst_n), .test_mode(TEST_MODE), .sram_off(sram_off), .rst_n(rst_n));

  dpe_table gold (.clk(clk), .rst_n(rst_n), .sram_off(sram_off), .win_req(win_req && live), .win_addr(win_addr),
    .win_data(win_data[0]), .tbl_req(tbl_req && live), .tbl_write(tbl_write), .tbl_addr(tbl_addr), .tbl_wdata(tbl_wdata),
    .tbl_ack(tbl_ack[0]), .tbl_rdata(tbl_rdata[0]), .twiddle_valid(twiddle_valid && live), .twiddle_info(twiddle_info),
    .twiddle(twiddle[0]));

  mutant_dpe_table mutant (.clk(clk), .rst_n(rst_n), .sram_off(mutant_off), .win_req(win_req && live), .win_addr(win_addr),
    .win_data(win_data[1]), .tbl_req(tbl_req && live), .tbl_write(tbl_write), .tbl_addr(tbl_addr), .tbl_wdata(tbl_wdata),
    .tbl_ack(tbl_ack[1]), .tbl_rdata(tbl_rdata[1]), .twiddle_valid(twiddle_valid && live), .twiddle_info(twiddle_info),
    .twiddle(twiddle[1]));

  always @* begin
    assert (win_data[0] == win_data[1] && tbl_ack[0] == tbl_ack[1] && tbl_rdata[0] == tbl_rdata[1]);
    assert (twiddle[0] == twiddle[1]);
  end
endmodule
