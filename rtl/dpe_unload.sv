module dpe_unload (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sram_off,
  input  logic         scan_en,
  // gather from the transform core
  input  logic         ul_valid,
  output logic         ul_ready,
  input  logic [127:0] ul_data,
  input  logic [15:0]  ul_exp,
  input  logic [6:0]   ul_k,
  input  logic         ul_frame,
  // cube write stream
  output logic [63:0]  cube_wr_data,
  output logic         cube_wr_valid,
  input  logic         cube_wr_ready,
  // CFAR stream
  output logic [31:0]  cfar_data,
  output logic         cfar_bin_start,
  output logic         cfar_frame_start,
  output logic         cfar_valid,
  input  logic         cfar_ready,
  // status
  output logic         output_sat,
  output logic         idle
);

  logic         advance;
  logic         gather_clk;
  logic         gather_valid;
  logic [127:0] gather_data;
  logic [15:0]  gather_exp;
  logic [6:0]   gather_k;
  logic         gather_frame;
  logic         cube_ready;
  logic         cfar_space;
  logic         cube_push;
  logic [63:0]  cube_word;
  logic         cube_sat;
  logic         cube_busy;
  logic         cfar_push;
  logic [33:0]  cfar_word;
  logic         cfar_sat;
  logic         cfar_busy;
  logic         spare_cube;
  logic         spare_cfar;

  // both pipelines move together, and only while both streams have room for what they hold
  assign advance = cube_ready && cfar_space && !sram_off;
  assign ul_ready = advance;

  // gather register
  dpe_clk_gate u_gather_gate (
    .clk       (clk),
    .enable    (ul_valid && advance),
    .scan_en   (scan_en),
    .gated_clk (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_data <= ul_data;
    gather_exp <= ul_exp;
    gather_k <= ul_k;
    gather_frame <= ul_frame;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else if (advance) begin
      gather_valid <= ul_valid;
    end
  end

  // recompressor
  dpe_recomp u_recomp (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .advance   (advance),
    .in_valid  (gather_valid),
    .in_data   (gather_data),
    .in_exp    (gather_exp),
    .in_first  (gather_k == 7'd0),
    .in_frame  (gather_frame),
    .out_valid (cube_push),
    .out_word  (cube_word),
    .out_sat   (cube_sat),
    .busy      (cube_busy)
  );

  // channel aligner
  dpe_aligner u_aligner (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .advance   (advance),
    .in_valid  (gather_valid),
    .in_data   (gather_data),
    .in_exp    (gather_exp),
    .in_k      (gather_k),
    .in_frame  (gather_frame),
    .out_valid (cfar_push),
    .out_word  (cfar_word),
    .out_sat   (cfar_sat),
    .busy      (cfar_busy)
  );

  // output registers with a spare word each, so that the stream ready inputs stop at the first register
  dpe_skid #(
    .WIDTH (64)
  ) u_cube_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (sram_off),
    .in_valid  (cube_push && advance),
    .in_ready  (cube_ready),
    .in_data   (cube_word),
    .out_valid (cube_wr_valid),
    .out_ready (cube_wr_ready),
    .out_data  (cube_wr_data)
  );

  dpe_skid #(
    .WIDTH (34)
  ) u_cfar_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (sram_off),
    .in_valid  (cfar_push && advance),
    .in_ready  (cfar_space),
    .in_data   (cfar_word),
    .out_valid (cfar_valid),
    .out_ready (cfar_ready),
    .out_data  ({cfar_frame_start, cfar_bin_start, cfar_data})
  );

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_sat <= 1'b0;
    end else begin
      output_sat <= advance && (cube_sat || cfar_sat);
    end
  end

  assign spare_cube = !cube_ready;
  assign spare_cfar = !cfar_space;
  assign idle = !gather_valid && !cube_busy && !cfar_busy
             && !cube_wr_valid && !cfar_valid && !spare_cube && !spare_cfar;

endmodule
