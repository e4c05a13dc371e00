module harness #(
  parameter TEST_MODE = 0,
  parameter HELD = 1
) (
  input         clk,
  input         core_rst_n,
  input         in_valid,
  input         in_pass_start,
  input         in_pass_end,
  input         in_update,
  input         in_rotate,
  input         in_preset,
  input  [1:0]  in_shift,
  input  [31:0] in_a,
  input  [31:0] in_b,
  input  [31:0] in_twiddle,
  input  [1:0]  next_shift
);
  wire        rst_n;
  wire        sram_off;
  wire        valid;
  wire [31:0] out_a [2];
  wire [31:0] out_b [2];
  wire [1:0]  width_valid;
  wire [1:0]  width_update;
  wire [1:0]  width_flags [2];

  dpe_core_rst resets (.clk(clk), .core_rst_n(core_rst_n), .test_mode(TEST_MODE), .sram_off(sram_off), .rst_n(rst_n));

  // the sequencer's operand valid is held low in reset
  assign valid = in_valid && (rst_n || !HELD);

  dpe_engine gold (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .in_valid(valid), .in_pass_start(in_pass_start),
    .in_pass_end(in_pass_end), .in_update(in_update), .in_rotate(in_rotate), .in_preset(in_preset), .in_shift(in_shift),
    .in_a(in_a), .in_b(in_b), .in_twiddle(in_twiddle), .next_shift(next_shift), .out_a(out_a[0]), .out_b(out_b[0]),
    .width_valid(width_valid[0]), .width_update(width_update[0]), .width_flags(width_flags[0]));

  mutant_dpe_engine mutant (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .in_valid(valid), .in_pass_start(in_pass_start),
    .in_pass_end(in_pass_end), .in_update(in_update), .in_rotate(in_rotate), .in_preset(in_preset), .in_shift(in_shift),
    .in_a(in_a), .in_b(in_b), .in_twiddle(in_twiddle), .next_shift(next_shift), .out_a(out_a[1]), .out_b(out_b[1]),
    .width_valid(width_valid[1]), .width_update(width_update[1]), .width_flags(width_flags[1]));

  always @* begin
    assert (out_a[0] == out_a[1] && out_b[0] == out_b[1]);
    assert (width_valid[0] == width_valid[1] && width_update[0] == width_update[1] && width_flags[0] == width_flags[1]);
  end
endmodule
