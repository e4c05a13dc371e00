module harness #(
  parameter TEST_MODE = 0,
  parameter LARGEST_EXPONENT = 15,
  parameter SRAM_OFF_LOW = 0,
  parameter HELD = 0
) (
  input          clk,
  input          core_rst_n,
  input          ul_valid,
  input  [127:0] ul_data,
  input  [15:0]  ul_exp,
  input  [6:0]   ul_k,
  input          ul_frame,
  input          cube_wr_ready,
  input          cfar_ready
);
  wire        rst_n;
  wire        sram_off;
  wire [15:0] exponents;
  wire [1:0]  ul_ready;
  wire [63:0] cube_wr_data [2];
  wire [1:0]  cube_wr_valid;
  wire [31:0] cfar_data [2];
  wire [1:0]  cfar_bin_start;
  wire [1:0]  cfar_frame_start;
  wire [1:0]  cfar_valid;
  wire [1:0]  output_sat;
  wire [1:0]  idle;

  wire        mutant_off = sram_off && !SRAM_OFF_LOW;
  wire        live = rst_n || !HELD;

  dpe_core_rst resets (.clk(clk), .core_rst_n(core_rst_n), .test_mode(TEST_MODE), .sram_off(sram_off), .rst_n(rst_n));

  // block exponents up to the limit
  genvar c;
  generate
    for (c = 0; c < 4; c = c + 1) begin : limit
      assign exponents[4*c +: 4] = ul_exp[4*c +: 4] > LARGEST_EXPONENT ? LARGEST_EXPONENT : ul_exp[4*c +: 4];
    end
  endgenerate

  dpe_unload gold (.clk(clk), .rst_n(rst_n), .sram_off(sram_off), .scan_en(1'b0), .ul_valid(ul_valid && live),
    .ul_ready(ul_ready[0]), .ul_data(ul_data), .ul_exp(exponents), .ul_k(ul_k), .ul_frame(ul_frame),
    .cube_wr_data(cube_wr_data[0]), .cube_wr_valid(cube_wr_valid[0]), .cube_wr_ready(cube_wr_ready),
    .cfar_data(cfar_data[0]), .cfar_bin_start(cfar_bin_start[0]), .cfar_frame_start(cfar_frame_start[0]),
    .cfar_valid(cfar_valid[0]), .cfar_ready(cfar_ready), .output_sat(output_sat[0]), .idle(idle[0]));

  mutant_dpe_unload mutant (.clk(clk), .rst_n(rst_n), .sram_off(mutant_off), .scan_en(1'b0), .ul_valid(ul_valid && live),
    .ul_ready(ul_ready[1]), .ul_data(ul_data), .ul_exp(exponents), .ul_k(ul_k), .ul_frame(ul_frame),
    .cube_wr_data(cube_wr_data[1]), .cube_wr_valid(cube_wr_valid[1]), .cube_wr_ready(cube_wr_ready),
    .cfar_data(cfar_data[1]), .cfar_bin_start(cfar_bin_start[1]), .cfar_frame_start(cfar_frame_start[1]),
    .cfar_valid(cfar_valid[1]), .cfar_ready(cfar_ready), .output_sat(output_sat[1]), .idle(idle[1]));

  // in reset the gather takes no word and the register port does not read idle
  always @* begin
    if (live)
      assert (ul_ready[0] == ul_ready[1] && idle[0] == idle[1]);
    assert (cube_wr_data[0] == cube_wr_data[1] && cube_wr_valid[0] == cube_wr_valid[1]);
    assert (cfar_data[0] == cfar_data[1] && cfar_bin_start[0] == cfar_bin_start[1]
            && cfar_frame_start[0] == cfar_frame_start[1] && cfar_valid[0] == cfar_valid[1]);
    assert (output_sat[0] == output_sat[1]);
  end
endmodule
