module harness #(
  parameter TEST_MODE = 0,
  parameter SRAM_OFF_LOW = 0,
  parameter HELD = 0
) (
  input         clk,
  input         core_rst_n,
  input         read_valid,
  input  [7:0]  read_address,
  input         write_valid,
  input  [7:0]  write_address,
  input  [31:0] write_data,
  input         load_valid,
  input  [1:0]  load_target,
  input  [1:0]  load_channel,
  input  [6:0]  load_position,
  input  [31:0] load_data,
  input         gather_valid,
  input  [1:0]  gather_slot,
  input  [6:0]  gather_position,
  input  [1:0]  gather_tag
);
  wire        rst_n;
  wire        sram_off;
  wire [31:0] read_data [2];
  wire [1:0]  load_pop;
  wire [1:0]  return_valid;
  wire [1:0]  return_tag [2];
  wire [31:0] return_data [2];

  wire        mutant_off = sram_off && !SRAM_OFF_LOW;
  wire        live = rst_n || !HELD;

  dpe_core_rst resets (.clk(clk), .core_rst_n(core_rst_n), .test_mode(TEST_MODE), .sram_off(sram_off), .rst_n(rst_n));

  dpe_bank gold (.clk(clk), .rst_n(rst_n), .sram_off(sram_off), .scan_en(1'b0), .read_valid(read_valid && live),
    .read_address(read_address), .read_data(read_data[0]), .write_valid(write_valid && live), .write_address(write_address),
    .write_data(write_data), .load_valid(load_valid && live), .load_target(load_target), .load_channel(load_channel),
    .load_position(load_position), .load_data(load_data), .load_pop(load_pop[0]), .gather_valid(gather_valid && live),
    .gather_slot(gather_slot), .gather_position(gather_position), .gather_tag(gather_tag), .return_valid(return_valid[0]),
    .return_tag(return_tag[0]), .return_data(return_data[0]));

  mutant_dpe_bank mutant (.clk(clk), .rst_n(rst_n), .sram_off(mutant_off), .scan_en(1'b0), .read_valid(read_valid && live),
    .read_address(read_address), .read_data(read_data[1]), .write_valid(write_valid && live), .write_address(write_address),
    .write_data(write_data), .load_valid(load_valid && live), .load_target(load_target), .load_channel(load_channel),
    .load_position(load_position), .load_data(load_data), .load_pop(load_pop[1]), .gather_valid(gather_valid && live),
    .gather_slot(gather_slot), .gather_position(gather_position), .gather_tag(gather_tag), .return_valid(return_valid[1]),
    .return_tag(return_tag[1]), .return_data(return_data[1]));

  always @* begin
    assert (read_data[0] == read_data[1]);
    assert (load_pop[0] == load_pop[1] && return_valid[0] == return_valid[1]);
    assert (return_tag[0] == return_tag[1] && return_data[0] == return_data[1]);
  end
endmodule
