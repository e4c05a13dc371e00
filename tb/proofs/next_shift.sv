module harness #(
  parameter TEST_MODE = 0,
  parameter ODD = 1
) (
  input         clk,
  input         core_rst_n,
  input         ld_valid,
  input  [1:0]  ld_chan,
  input  [6:0]  ld_pos,
  input  [31:0] ld_data,
  input         ld_last,
  input  [7:0]  ld_shift,
  input         ld_frame,
  input         win_req,
  input  [5:0]  win_addr,
  input         ul_ready,
  input         tbl_req,
  input         tbl_write,
  input  [6:0]  tbl_addr,
  input  [31:0] tbl_wdata
);
  wire         rst_n;
  wire         sram_off;
  wire         ld_ready;
  wire [31:0]  win_data;
  wire         ul_valid;
  wire [127:0] ul_data;
  wire [15:0]  ul_exp;
  wire [6:0]   ul_k;
  wire         ul_frame;
  wire         tbl_ack;
  wire [31:0]  tbl_rdata;
  wire         fft_idle;
  wire         merged_valid;
  wire         channel_start;
  wire         valid_first;
  wire         start_first;
  wire         preset_first;
  wire         valid_second;
  wire         start_second;
  wire         preset_second;
  reg          loaded;
  reg          odd;

  dpe_core_rst resets (.clk(clk), .core_rst_n(core_rst_n), .test_mode(TEST_MODE), .sram_off(sram_off), .rst_n(rst_n));

  dpe_fft gold (.clk(clk), .rst_n(rst_n), .sram_off(sram_off), .scan_en(1'b0), .ld_valid(ld_valid), .ld_ready(ld_ready),
    .ld_chan(ld_chan), .ld_pos(ld_pos), .ld_data(ld_data), .ld_last(ld_last), .ld_shift(ld_shift), .ld_frame(ld_frame),
    .win_req(win_req), .win_addr(win_addr), .win_data(win_data), .ul_valid(ul_valid), .ul_ready(ul_ready),
    .ul_data(ul_data), .ul_exp(ul_exp), .ul_k(ul_k), .ul_frame(ul_frame), .tbl_req(tbl_req),
    .tbl_write(tbl_write), .tbl_addr(tbl_addr), .tbl_wdata(tbl_wdata), .tbl_ack(tbl_ack), .tbl_rdata(tbl_rdata),
    .fft_idle(fft_idle));

  // cycles since the last load, counted as odd or even
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      loaded <= 1'b0;
      odd <= 1'b0;
    end else if (merged_valid && !channel_start) begin
      loaded <= 1'b1;
      odd <= 1'b0;
    end else begin
      odd <= !odd;
    end

  // the mutant's register toggles unless loaded and reads inverted, so an engine that takes it an
  // odd number of cycles after a load gets the loaded value
  always @*
    if (valid_first && start_first && !preset_first || valid_second && start_second && !preset_second)
      assert (loaded && odd == ODD);
endmodule
