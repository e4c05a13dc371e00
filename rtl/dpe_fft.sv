module dpe_fft #(
  parameter int ENGINES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sram_off,
  input  logic         scan_en,
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [1:0]   ld_chan,
  input  logic [6:0]   ld_pos,
  input  logic [31:0]  ld_data,
  input  logic         ld_last,
  input  logic [7:0]   ld_shift,
  input  logic         ld_frame,
  input  logic         win_req,
  input  logic [5:0]   win_addr,
  output logic [31:0]  win_data,
  output logic         ul_valid,
  input  logic         ul_ready,
  output logic [127:0] ul_data,
  output logic [15:0]  ul_exp,
  output logic [6:0]   ul_k,
  output logic         ul_frame,
  input  logic         tbl_req,
  input  logic         tbl_write,
  input  logic [6:0]   tbl_addr,
  input  logic [31:0]  tbl_wdata,
  output logic         tbl_ack,
  output logic [31:0]  tbl_rdata,
  output logic         fft_idle
);

  // bank mapping, twiddle sharing and issue order hold for two engines only
  if (ENGINES != 2) begin : unsupported_engines
    localparam bit SUPPORTED [2:2] = '{1'b1};
    localparam bit ENGINE_CHECK = SUPPORTED[ENGINES];
    $fatal(1, "dpe_fft supports ENGINES = 2 only");
  end

  // load
  logic       load_accept;
  logic [1:0] load_slot;
  logic       load_valid;
  logic [1:0] load_target;
  logic [1:0] load_channel;
  logic [6:0] load_position;
  logic [31:0] load_data;
  logic [7:0] load_banks;
  logic [7:0] load_pops;

  assign load_accept = ld_valid & ld_ready;

  // transform
  logic        read_valid;
  logic [13:0] read_info;
  logic        operand_valid;
  logic [13:0] operand_info;
  logic        write_valid;
  logic [13:0] write_info;
  logic [31:0] twiddle;
  logic [1:0]  next_shift;

  logic [1:0][31:0] operand_a;
  logic [1:0][31:0] operand_b;
  logic [1:0][31:0] result_a;
  logic [1:0][31:0] result_b;
  logic [1:0]       width_valid;
  logic [1:0]       width_update;
  logic [1:0][1:0]  width_flags;
  logic [3:0][15:0] exponents;

  // banks
  logic [7:0]       bank_read_valid;
  logic [7:0][7:0]  bank_read_address;
  logic [7:0][31:0] bank_read_data;
  logic [7:0]       bank_write_valid;
  logic [7:0][7:0]  bank_write_address;
  logic [7:0][31:0] bank_write_data;
  logic [7:0]       return_valid;
  logic [7:0][1:0]  return_tag;
  logic [7:0][31:0] return_data;

  // unload
  logic       unload_ready;
  logic [1:0] unload_slot;
  logic       gather_first;
  logic       gather_final;
  logic       unload_done;
  logic [1:0] unload_done_slot;
  logic [3:0] slot_frames;
  logic       gather_valid;
  logic [1:0] gather_slot;
  logic [6:0] gather_position;
  logic [1:0] gather_tag;

  dpe_seq u_seq (
    .clk              (clk),
    .rst_n            (rst_n),
    .ld_valid         (ld_valid),
    .ld_ready         (ld_ready),
    .ld_last          (ld_last),
    .ld_shift         (ld_shift),
    .ld_frame         (ld_frame),
    .load_slot        (load_slot),
    .load_banks       (load_banks),
    .load_pops        (load_pops),
    .read_valid       (read_valid),
    .read_info        (read_info),
    .operand_valid    (operand_valid),
    .operand_info     (operand_info),
    .write_valid      (write_valid),
    .write_info       (write_info),
    .unload_ready     (unload_ready),
    .unload_slot      (unload_slot),
    .gather_first     (gather_first),
    .gather_final     (gather_final),
    .unload_done      (unload_done),
    .unload_done_slot (unload_done_slot),
    .slot_frames      (slot_frames),
    .fft_idle         (fft_idle)
  );

  dpe_xbar u_xbar (
    .clk                (clk),
    .rst_n              (rst_n),
    .load_accept        (load_accept),
    .load_slot          (load_slot),
    .ld_chan            (ld_chan),
    .ld_pos             (ld_pos),
    .ld_data            (ld_data),
    .load_valid         (load_valid),
    .load_target        (load_target),
    .load_channel       (load_channel),
    .load_position      (load_position),
    .load_data          (load_data),
    .load_banks         (load_banks),
    .read_valid         (read_valid),
    .read_info          (read_info),
    .bank_read_valid    (bank_read_valid),
    .bank_read_address  (bank_read_address),
    .bank_read_data     (bank_read_data),
    .operand_info       (operand_info),
    .operand_a          (operand_a),
    .operand_b          (operand_b),
    .write_valid        (write_valid),
    .write_info         (write_info),
    .result_a           (result_a),
    .result_b           (result_b),
    .bank_write_valid   (bank_write_valid),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data)
  );

  dpe_table u_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .sram_off      (sram_off),
    .win_req       (win_req),
    .win_addr      (win_addr),
    .win_data      (win_data),
    .tbl_req       (tbl_req),
    .tbl_write     (tbl_write),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_ack       (tbl_ack),
    .tbl_rdata     (tbl_rdata),
    .twiddle_valid (read_valid),
    .twiddle_info  (read_info),
    .twiddle       (twiddle)
  );

  // engine 0 takes butterfly q and engine 1 butterfly q + 32
  for (genvar engine = 0; engine < 2; engine++) begin : engines
    dpe_engine u_engine (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .in_valid      (operand_valid),
      .in_pass_start (operand_info[6:2] == 5'd0),
      .in_pass_end   (operand_info[6:2] == 5'd31),
      .in_update     (operand_info[9:7] != 3'd6),
      .in_rotate     (engine == 1 && operand_info[9:7] == 3'd0),
      .in_preset     (operand_info[9:7] == 3'd0),
      .in_shift      (operand_info[1:0]),
      .in_a          (operand_a[engine]),
      .in_b          (operand_b[engine]),
      .in_twiddle    (twiddle),
      .next_shift    (next_shift),
      .out_a         (result_a[engine]),
      .out_b         (result_b[engine]),
      .width_valid   (width_valid[engine]),
      .width_update  (width_update[engine]),
      .width_flags   (width_flags[engine])
    );
  end

  dpe_bexp u_bexp (
    .clk           (clk),
    .rst_n         (rst_n),
    .width_valid   (width_valid[0]),
    .width_update  (width_update[0]),
    .width_flags   (width_flags),
    .channel_start (read_valid && read_info[9:7] == 3'd0 && read_info[6:2] == 5'd0),
    .channel_slot  (read_info[13:12]),
    .channel_index (read_info[11:10]),
    .channel_shift (read_info[1:0]),
    .next_shift    (next_shift),
    .exponents     (exponents)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : banks
    dpe_bank #(
      .BANK (3'(bank))
    ) u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .sram_off        (sram_off),
      .scan_en         (scan_en),
      .read_valid      (bank_read_valid[bank]),
      .read_address    (bank_read_address[bank]),
      .read_data       (bank_read_data[bank]),
      .write_valid     (bank_write_valid[bank]),
      .write_address   (bank_write_address[bank]),
      .write_data      (bank_write_data[bank]),
      .load_valid      (load_valid),
      .load_target     (load_target),
      .load_channel    (load_channel),
      .load_position   (load_position),
      .load_data       (load_data),
      .load_pop        (load_pops[bank]),
      .gather_valid    (gather_valid),
      .gather_slot     (gather_slot),
      .gather_position (gather_position),
      .gather_tag      (gather_tag),
      .return_valid    (return_valid[bank]),
      .return_tag      (return_tag[bank]),
      .return_data     (return_data[bank])
    );
  end

  dpe_gather u_gather (
    .clk              (clk),
    .rst_n            (rst_n),
    .unload_ready     (unload_ready),
    .unload_slot      (unload_slot),
    .gather_first     (gather_first),
    .gather_final     (gather_final),
    .unload_done      (unload_done),
    .unload_done_slot (unload_done_slot),
    .gather_valid     (gather_valid),
    .gather_slot      (gather_slot),
    .gather_position  (gather_position),
    .gather_tag       (gather_tag),
    .return_valid     (return_valid),
    .return_tag       (return_tag),
    .return_data      (return_data),
    .exponents        (exponents),
    .slot_frames      (slot_frames),
    .ul_valid         (ul_valid),
    .ul_ready         (ul_ready),
    .ul_data          (ul_data),
    .ul_exp           (ul_exp),
    .ul_k             (ul_k),
    .ul_frame         (ul_frame)
  );

endmodule
