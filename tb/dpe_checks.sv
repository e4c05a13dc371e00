module dpe_checks (
  input logic        core_clk,
  input logic        reg_clk,
  input logic        core_rst_n,
  input logic        reg_rst_n,
  input logic        enable,
  input logic        cube_rd_valid,
  input logic        cube_rd_ready,
  input logic [63:0] cube_wr_data,
  input logic        cube_wr_valid,
  input logic        cube_wr_ready,
  input logic [31:0] cfar_data,
  input logic        cfar_bin_start,
  input logic        cfar_frame_start,
  input logic        cfar_valid,
  input logic        cfar_ready,
  input logic        csr_req,
  input logic        csr_ack,
  input logic [31:0] csr_rdata
);

  int errors = 0;

  function automatic void complain(string message);
    errors++;
    if (errors <= 20)
      $display("%0.3f ns ERROR %s", $realtime, message);
    if (errors >= 60) begin
      $display("BENCH FAIL: %0d interface errors", errors);
      $finish;
    end
  endfunction

  // core reset window, counted in core_clk edges
  int core_low_edges = 0;
  int core_high_edges = 0;
  logic core_quiet = 1'b1;
  logic core_held = 1'b0;
  logic        wr_waiting = 1'b0;
  logic [63:0] wr_held_data = '0;
  logic        cfar_waiting = 1'b0;
  logic [33:0] cfar_held_data = '0;
  logic [2:0]  ready_history = '0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (core_high_edges > 0)
        core_low_edges = 0;
      core_low_edges++;
      core_high_edges = 0;
    end else if (core_high_edges < 100) begin
      core_high_edges++;
    end
    core_quiet = !core_rst_n || core_high_edges <= 4;
    core_held = (!core_rst_n && core_low_edges >= 4) || (core_rst_n && core_high_edges <= 4);

    // outputs low while the core domain is in reset, counted from the second edge after the one that
    // first samples core_rst_n low, so a transfer on that second edge is still allowed
    if (enable && core_held) begin
      if (cube_rd_ready)
        complain("cube_rd_ready high while the core domain is in reset");
      if (cube_wr_valid)
        complain("cube_wr_valid high while the core domain is in reset");
      if (cfar_valid)
        complain("cfar_valid high while the core domain is in reset");
    end

    // stream stability under back-pressure
    if (enable && !core_quiet) begin
      if (wr_waiting && !cube_wr_valid)
        complain("cube_wr_valid dropped before the transfer");
      if (wr_waiting && cube_wr_valid && cube_wr_data != wr_held_data)
        complain($sformatf("cube_wr_data changed under back-pressure: %h to %h", wr_held_data, cube_wr_data));
      if (cfar_waiting && !cfar_valid)
        complain("cfar_valid dropped before the transfer");
      if (cfar_waiting && cfar_valid && {cfar_frame_start, cfar_bin_start, cfar_data} != cfar_held_data)
        complain($sformatf("cfar word changed under back-pressure: %h to %h", cfar_held_data,
                           {cfar_frame_start, cfar_bin_start, cfar_data}));
      if (cube_rd_ready && ready_history != 3'b000)
        complain("cube_rd_ready high twice within four cycles");
    end
    wr_waiting = cube_wr_valid && !cube_wr_ready;
    wr_held_data = cube_wr_data;
    cfar_waiting = cfar_valid && !cfar_ready;
    cfar_held_data = {cfar_frame_start, cfar_bin_start, cfar_data};
    ready_history = {ready_history[1:0], cube_rd_ready};

    // no unknown outputs once out of reset
    if (enable && !core_quiet) begin
      if ($isunknown({cube_rd_ready, cube_wr_valid, cfar_valid}))
        complain("unknown stream control output");
      if (cube_wr_valid && $isunknown(cube_wr_data))
        complain("unknown cube_wr_data");
      if (cfar_valid && $isunknown({cfar_data, cfar_bin_start, cfar_frame_start}))
        complain("unknown cfar word");
    end
  end

  // register port rules
  int   reg_high_edges = 0;
  logic reg_fell = 1'b0;
  logic ack_before = 1'b0;

  always @(negedge reg_rst_n) begin
    reg_fell = 1'b1;
    #(1ns);
    if (enable && csr_ack)
      complain("csr_ack high after reg_rst_n fell");
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n)
      reg_high_edges = 0;
    else if (reg_high_edges < 100)
      reg_high_edges++;
    if (enable) begin
      if (csr_ack && ack_before)
        complain("csr_ack high on two consecutive cycles");
      if (csr_ack && !csr_req)
        complain("csr_ack high without csr_req");
      if (!csr_ack && csr_rdata != 32'b0)
        complain($sformatf("csr_rdata is %h outside an acknowledge", csr_rdata));
      if (csr_ack && (reg_fell || reg_high_edges <= 2))
        complain("csr_ack high during the register reset");
      if ($isunknown({csr_ack, csr_rdata}))
        complain("unknown register port output");
    end
    reg_fell = !reg_rst_n;
    ack_before = csr_ack;
  end

endmodule
