module harness #(
  parameter TEST_MODE = 0
) (
  input        clk,
  input        core_rst_n,
  input        ld_valid,
  input        ld_last,
  input  [7:0] ld_shift,
  input        ld_frame,
  input  [7:0] load_banks,
  input  [7:0] load_pops,
  input        gather_first,
  input        gather_final,
  input        unload_done,
  input  [1:0] unload_done_slot
);
  wire        rst_n;
  wire        sram_off;
  wire [1:0]  ld_ready;
  wire [1:0]  load_slot [2];
  wire [1:0]  read_valid;
  wire [13:0] read_info [2];
  wire [1:0]  operand_valid;
  wire [13:0] operand_info [2];
  wire [1:0]  write_valid;
  wire [13:0] write_info [2];
  wire [1:0]  unload_ready;
  wire [1:0]  unload_slot [2];
  wire [3:0]  slot_frames [2];
  wire [1:0]  fft_idle;

  dpe_core_rst resets (.clk(clk), .core_rst_n(core_rst_n), .test_mode(TEST_MODE), .sram_off(sram_off), .rst_n(rst_n));

  dpe_seq gold (.clk(clk), .rst_n(rst_n), .ld_valid(ld_valid), .ld_ready(ld_ready[0]), .ld_last(ld_last), .ld_shift(ld_shift),
    .ld_frame(ld_frame), .load_slot(load_slot[0]), .load_banks(load_banks), .load_pops(load_pops),
    .read_valid(read_valid[0]), .read_info(read_info[0]), .operand_valid(operand_valid[0]), .operand_info(operand_info[0]),
    .write_valid(write_valid[0]), .write_info(write_info[0]), .unload_ready(unload_ready[0]), .unload_slot(unload_slot[0]),
    .gather_first(gather_first), .gather_final(gather_final), .unload_done(unload_done), .unload_done_slot(unload_done_slot),
    .slot_frames(slot_frames[0]), .fft_idle(fft_idle[0]));

  mutant_dpe_seq mutant (.clk(clk), .rst_n(rst_n), .ld_valid(ld_valid), .ld_ready(ld_ready[1]), .ld_last(ld_last), .ld_shift(ld_shift),
    .ld_frame(ld_frame), .load_slot(load_slot[1]), .load_banks(load_banks), .load_pops(load_pops),
    .read_valid(read_valid[1]), .read_info(read_info[1]), .operand_valid(operand_valid[1]), .operand_info(operand_info[1]),
    .write_valid(write_valid[1]), .write_info(write_info[1]), .unload_ready(unload_ready[1]), .unload_slot(unload_slot[1]),
    .gather_first(gather_first), .gather_final(gather_final), .unload_done(unload_done), .unload_done_slot(unload_done_slot),
    .slot_frames(slot_frames[1]), .fft_idle(fft_idle[1]));

  always @* begin
    assert (ld_ready[0] == ld_ready[1] && load_slot[0] == load_slot[1]);
    assert (read_valid[0] == read_valid[1] && operand_valid[0] == operand_valid[1] && write_valid[0] == write_valid[1]);
    if (read_valid[0])
      assert (read_info[0] == read_info[1]);
    if (operand_valid[0])
      assert (operand_info[0] == operand_info[1]);
    if (write_valid[0])
      assert (write_info[0] == write_info[1]);
    assert (unload_ready[0] == unload_ready[1] && unload_slot[0] == unload_slot[1]);
    assert (slot_frames[0] == slot_frames[1] && fft_idle[0] == fft_idle[1]);
  end
endmodule
