module dpe #(
  parameter int ENGINES = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  // cube read stream
  input  logic [63:0] cube_rd_data,
  input  logic        cube_rd_valid,
  output logic        cube_rd_ready,
  // cube write stream
  output logic [63:0] cube_wr_data,
  output logic        cube_wr_valid,
  input  logic        cube_wr_ready,
  // CFAR stream
  output logic [31:0] cfar_data,
  output logic        cfar_bin_start,
  output logic        cfar_frame_start,
  output logic        cfar_valid,
  input  logic        cfar_ready,
  // register port
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // resets
  logic rst_n;
  logic sram_off;
  logic reg_rst_sync_n;

  dpe_core_rst u_core_rst (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .sram_off   (sram_off),
    .rst_n      (rst_n)
  );

  dpe_rst_sync u_reg_rst (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n     (reg_rst_sync_n)
  );

  // register port and crossing
  logic        control_tables_ready;
  logic        cross_req;
  logic        cross_table;
  logic        cross_write;
  logic [6:0]  cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;

  dpe_csr u_csr (
    .clk          (reg_clk),
    .rst_n        (reg_rst_sync_n),
    .scan_en      (scan_en),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .tables_ready (control_tables_ready),
    .cross_req    (cross_req),
    .cross_table  (cross_table),
    .cross_write  (cross_write),
    .cross_addr   (cross_addr),
    .cross_wdata  (cross_wdata),
    .cross_ack    (cross_ack),
    .cross_rdata  (cross_rdata)
  );

  logic        tables_ready;
  logic        hold_input;
  logic        reader_idle;
  logic        fft_idle;
  logic        output_idle;
  logic        input_sat;
  logic        output_sat;
  logic        marker_err;
  logic        tbl_req;
  logic        tbl_write;
  logic [6:0]  tbl_addr;
  logic [31:0] tbl_wdata;
  logic        tbl_ack;
  logic [31:0] tbl_rdata;

  dpe_csr_core u_csr_core (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .cross_req            (cross_req),
    .cross_table          (cross_table),
    .cross_write          (cross_write),
    .cross_addr           (cross_addr),
    .cross_wdata          (cross_wdata),
    .cross_ack            (cross_ack),
    .cross_rdata          (cross_rdata),
    .control_tables_ready (control_tables_ready),
    .tables_ready         (tables_ready),
    .hold_input           (hold_input),
    .reader_idle          (reader_idle),
    .fft_idle             (fft_idle),
    .output_idle          (output_idle),
    .input_sat            (input_sat),
    .output_sat           (output_sat),
    .marker_err           (marker_err),
    .tbl_req              (tbl_req),
    .tbl_write            (tbl_write),
    .tbl_addr             (tbl_addr),
    .tbl_wdata            (tbl_wdata),
    .tbl_ack              (tbl_ack),
    .tbl_rdata            (tbl_rdata)
  );

  // cube reader
  logic        win_req;
  logic [5:0]  win_addr;
  logic [31:0] win_data;
  logic        ld_valid;
  logic        ld_ready;
  logic [1:0]  ld_chan;
  logic [6:0]  ld_pos;
  logic [31:0] ld_data;
  logic        ld_last;
  logic [7:0]  ld_shift;
  logic        ld_frame;

  dpe_reader u_reader (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .sram_off      (sram_off),
    .scan_en       (scan_en),
    .tables_ready  (tables_ready),
    .hold_input    (hold_input),
    .cube_rd_data  (cube_rd_data),
    .cube_rd_valid (cube_rd_valid),
    .cube_rd_ready (cube_rd_ready),
    .win_req       (win_req),
    .win_addr      (win_addr),
    .win_data      (win_data),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .ld_chan       (ld_chan),
    .ld_pos        (ld_pos),
    .ld_data       (ld_data),
    .ld_last       (ld_last),
    .ld_shift      (ld_shift),
    .ld_frame      (ld_frame),
    .input_sat     (input_sat),
    .marker_err    (marker_err),
    .idle          (reader_idle)
  );

  // transform core
  logic         ul_valid;
  logic         ul_ready;
  logic [127:0] ul_data;
  logic [15:0]  ul_exp;
  logic [6:0]   ul_k;
  logic         ul_frame;

  dpe_fft #(
    .ENGINES (ENGINES)
  ) u_fft (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .sram_off  (sram_off),
    .scan_en   (scan_en),
    .ld_valid  (ld_valid),
    .ld_ready  (ld_ready),
    .ld_chan   (ld_chan),
    .ld_pos    (ld_pos),
    .ld_data   (ld_data),
    .ld_last   (ld_last),
    .ld_shift  (ld_shift),
    .ld_frame  (ld_frame),
    .win_req   (win_req),
    .win_addr  (win_addr),
    .win_data  (win_data),
    .ul_valid  (ul_valid),
    .ul_ready  (ul_ready),
    .ul_data   (ul_data),
    .ul_exp    (ul_exp),
    .ul_k      (ul_k),
    .ul_frame  (ul_frame),
    .tbl_req   (tbl_req),
    .tbl_write (tbl_write),
    .tbl_addr  (tbl_addr),
    .tbl_wdata (tbl_wdata),
    .tbl_ack   (tbl_ack),
    .tbl_rdata (tbl_rdata),
    .fft_idle  (fft_idle)
  );

  // recompressor, aligner and output streams
  dpe_unload u_unload (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .sram_off         (sram_off),
    .scan_en          (scan_en),
    .ul_valid         (ul_valid),
    .ul_ready         (ul_ready),
    .ul_data          (ul_data),
    .ul_exp           (ul_exp),
    .ul_k             (ul_k),
    .ul_frame         (ul_frame),
    .cube_wr_data     (cube_wr_data),
    .cube_wr_valid    (cube_wr_valid),
    .cube_wr_ready    (cube_wr_ready),
    .cfar_data        (cfar_data),
    .cfar_bin_start   (cfar_bin_start),
    .cfar_frame_start (cfar_frame_start),
    .cfar_valid       (cfar_valid),
    .cfar_ready       (cfar_ready),
    .output_sat       (output_sat),
    .idle             (output_idle)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
