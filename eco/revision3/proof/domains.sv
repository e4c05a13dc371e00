module crossing_domains (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  // register port
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  // status sources
  input  logic        reader_idle,
  input  logic        fft_idle,
  input  logic        output_idle,
  input  logic        input_sat,
  input  logic        output_sat,
  input  logic        marker_err,
  input  logic        cube_valid,
  input  logic        load_open,
  // table
  output logic        tbl_req,
  output logic        tbl_write,
  output logic [6:0]  tbl_addr,
  output logic [31:0] tbl_wdata,
  input  logic        tbl_ack,
  input  logic [31:0] tbl_rdata,
  // observed
  output logic        rst_n,
  output logic        reg_rst_sync_n,
  output logic        cross_req,
  output logic        cross_write,
  output logic        cross_ack,
  output logic [31:0] cross_rdata,
  output logic [2:0]  core_state
);

  logic        sram_off;
  logic        control_tables_ready;
  logic        cross_table;
  logic [6:0]  cross_addr;
  logic [31:0] cross_wdata;
  logic        tables_ready;
  logic        hold_input;

  // resets
  dpe_core_rst u_core_rst (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (1'b0),
    .sram_off   (sram_off),
    .rst_n      (rst_n)
  );

  dpe_rst_sync u_reg_rst (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (1'b0),
    .rst_n     (reg_rst_sync_n)
  );

  // register port and crossing
  dpe_csr u_csr (
    .clk          (reg_clk),
    .rst_n        (reg_rst_sync_n),
    .scan_en      (1'b0),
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

  dpe_csr_core u_csr_core (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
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
    .cube_valid           (cube_valid),
    .load_open            (load_open),
    .tbl_req              (tbl_req),
    .tbl_write            (tbl_write),
    .tbl_addr             (tbl_addr),
    .tbl_wdata            (tbl_wdata),
    .tbl_ack              (tbl_ack),
    .tbl_rdata            (tbl_rdata)
  );

  // core side state for the harness
  assign core_state = u_csr_core.state;

endmodule
