module harness #(
  parameter TEST_MODE = 0,
  parameter SRAM_OFF_LOW = 0,
  parameter HELD = 0
) (
  input         clk,
  input         core_rst_n,
  input         tables_ready,
  input         hold_input,
  input  [63:0] cube_rd_data,
  input         cube_rd_valid,
  input  [31:0] win_data,
  input         ld_ready
);
  wire        rst_n;
  wire        sram_off;
  wire [1:0]  cube_rd_ready;
  wire [1:0]  win_req;
  wire [5:0]  win_addr [2];
  wire [1:0]  ld_valid;
  wire [1:0]  ld_chan [2];
  wire [6:0]  ld_pos [2];
  wire [31:0] ld_data [2];
  wire [1:0]  ld_last;
  wire [7:0]  ld_shift [2];
  wire [1:0]  ld_frame;
  wire [1:0]  input_sat;
  wire [1:0]  marker_err;
  wire [1:0]  idle;
  wire        mutant_off = sram_off && !SRAM_OFF_LOW;
  wire        live = rst_n || !HELD;

  dpe_core_rst resets (.clk(clk), .core_rst_n(core_rst_n), .test_mode(TEST_MODE), .sram_off(sram_off), .rst_n(rst_n));

  dpe_reader gold (.clk(clk), .rst_n(rst_n), .sram_off(sram_off), .scan_en(1'b0), .tables_ready(tables_ready && live),
    .hold_input(hold_input && live), .cube_rd_data(cube_rd_data), .cube_rd_valid(cube_rd_valid),
    .cube_rd_ready(cube_rd_ready[0]), .win_req(win_req[0]), .win_addr(win_addr[0]), .win_data(win_data),
    .ld_valid(ld_valid[0]), .ld_ready(ld_ready && live), .ld_chan(ld_chan[0]), .ld_pos(ld_pos[0]), .ld_data(ld_data[0]),
    .ld_last(ld_last[0]), .ld_shift(ld_shift[0]), .ld_frame(ld_frame[0]), .input_sat(input_sat[0]),
    .marker_err(marker_err[0]), .idle(idle[0]));

  mutant_dpe_reader mutant (.clk(clk), .rst_n(rst_n), .sram_off(mutant_off), .scan_en(1'b0), .tables_ready(tables_ready && live),
    .hold_input(hold_input && live), .cube_rd_data(cube_rd_data), .cube_rd_valid(cube_rd_valid),
    .cube_rd_ready(cube_rd_ready[1]), .win_req(win_req[1]), .win_addr(win_addr[1]), .win_data(win_data),
    .ld_valid(ld_valid[1]), .ld_ready(ld_ready && live), .ld_chan(ld_chan[1]), .ld_pos(ld_pos[1]), .ld_data(ld_data[1]),
    .ld_last(ld_last[1]), .ld_shift(ld_shift[1]), .ld_frame(ld_frame[1]), .input_sat(input_sat[1]),
    .marker_err(marker_err[1]), .idle(idle[1]));

  always @* begin
    assert (cube_rd_ready[0] == cube_rd_ready[1] && win_req[0] == win_req[1] && win_addr[0] == win_addr[1]);
    assert (ld_valid[0] == ld_valid[1] && ld_chan[0] == ld_chan[1] && ld_pos[0] == ld_pos[1] && ld_data[0] == ld_data[1]);
    assert (ld_last[0] == ld_last[1] && ld_shift[0] == ld_shift[1] && ld_frame[0] == ld_frame[1]);
    assert (input_sat[0] == input_sat[1] && marker_err[0] == marker_err[1] && idle[0] == idle[1]);
  end
endmodule
