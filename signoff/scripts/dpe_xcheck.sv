`timescale 1ns/1ps

module dpe_xcheck;

  localparam real CORE_PERIOD = 12.5;
  localparam real REG_PERIOD = 50.0;
  localparam int BINS = 2;
  localparam int ACK_TIMEOUT = 64;
  localparam int DRAIN_CYCLES = 6000;
  localparam real WATCHDOG_NS = 1.0e6;

  logic        core_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic [63:0] cube_rd_data = '0;
  logic        cube_rd_valid = 1'b0;
  logic        cube_rd_ready;
  logic [63:0] cube_wr_data;
  logic        cube_wr_valid;
  logic        cube_wr_ready = 1'b1;
  logic [31:0] cfar_data;
  logic        cfar_bin_start;
  logic        cfar_frame_start;
  logic        cfar_valid;
  logic        cfar_ready = 1'b1;
  logic        csr_req = 1'b0;
  logic        csr_write = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  dpe dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .cube_rd_data     (cube_rd_data),
    .cube_rd_valid    (cube_rd_valid),
    .cube_rd_ready    (cube_rd_ready),
    .cube_wr_data     (cube_wr_data),
    .cube_wr_valid    (cube_wr_valid),
    .cube_wr_ready    (cube_wr_ready),
    .cfar_data        (cfar_data),
    .cfar_bin_start   (cfar_bin_start),
    .cfar_frame_start (cfar_frame_start),
    .cfar_valid       (cfar_valid),
    .cfar_ready       (cfar_ready),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // clocks, not in phase
  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #3.1;
    forever #(REG_PERIOD / 2) reg_clk = !reg_clk;
  end

  // point from which each domain's reset has acted
  // the core domain enters reset on the second edge after its two-flop synchronizer has sampled core_rst_n low
  int core_edges_in_reset = 0;
  bit core_armed = 1'b0;
  bit reg_armed = 1'b0;
  int core_cycles = 0;
  int reg_cycles = 0;
  int unknowns = 0;
  int sram_monitors = 0;

  // the first three reports of each signal
  int reports[string];

  task automatic report(input string name, input string value);
    unknowns++;
    reports[name] = reports.exists(name) ? reports[name] + 1 : 1;
    if (reports[name] <= 3) begin
      $display("XCHECK UNKNOWN %s = %s at %t", name, value, $realtime);
    end
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_edges_in_reset <= core_edges_in_reset + 1;
    end
  end

  always @(core_edges_in_reset) begin
    if (core_edges_in_reset >= 4) begin
      core_armed = 1'b1;
    end
  end

  // csr_ack must be low from the moment reg_rst_n falls
  always @(negedge reg_rst_n) begin
    #1;
    reg_armed = 1'b1;
    if ($isunknown(csr_ack)) report("csr_ack", $sformatf("%b", csr_ack));
  end

  // one sample a cycle, in the middle of the cycle
  always @(negedge core_clk) begin
    if (core_armed) begin
      core_cycles++;
      if ($isunknown(cube_rd_ready)) report("cube_rd_ready", $sformatf("%b", cube_rd_ready));
      if ($isunknown(cube_wr_valid)) report("cube_wr_valid", $sformatf("%b", cube_wr_valid));
      if ($isunknown(cfar_valid)) report("cfar_valid", $sformatf("%b", cfar_valid));
      if ($isunknown(cfar_bin_start)) report("cfar_bin_start", $sformatf("%b", cfar_bin_start));
      if ($isunknown(cfar_frame_start)) report("cfar_frame_start", $sformatf("%b", cfar_frame_start));
`ifndef SCAN_STITCHED
      if ($isunknown(scan_out)) report("scan_out", $sformatf("%b", scan_out));
`endif
    end
  end

  always @(negedge reg_clk) begin
    if (reg_armed) begin
      reg_cycles++;
      if ($isunknown(csr_ack)) report("csr_ack", $sformatf("%b", csr_ack));
    end
  end

  // register access
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(posedge reg_clk);
    csr_req <= 1'b1;
    csr_write <= write;
    csr_addr <= address;
    csr_wdata <= data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (csr_ack !== 1'b1 && waited < ACK_TIMEOUT);
    csr_req <= 1'b0;
    csr_write <= 1'b0;
    if (waited >= ACK_TIMEOUT) begin
      $display("XCHECK HANG access to 0x%h not acknowledged", address);
      unknowns++;
    end
  endtask

  // output back-pressure
  always @(posedge core_clk) begin
    cube_wr_ready <= $urandom_range(3) != 0;
    cfar_ready <= $urandom_range(3) != 0;
  end

  // stimulus
  int taken = 0;
  int cube_words = 0;
  int cfar_words = 0;

  always @(posedge core_clk) begin
    if (core_armed && cube_wr_valid === 1'b1 && cube_wr_ready) cube_words++;
    if (core_armed && cfar_valid === 1'b1 && cfar_ready) cfar_words++;
  end

  initial begin
    #(WATCHDOG_NS);
    $display("XCHECK HANG at %t, %0d words taken", $realtime, taken);
    $display("XCHECK DONE unknowns %0d", unknowns + 1);
    $finish;
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $urandom(1);

    // both resets held with both clocks running
    #2;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(12 * CORE_PERIOD);
    #(3 * REG_PERIOD);
    core_rst_n = 1'b1;
    #7;
    reg_rst_n = 1'b1;

    // identity, status, tables, then input
    repeat (4) @(posedge reg_clk);
    access(1'b0, 16'h0000, '0);
    access(1'b0, 16'h0002, '0);
    for (int word = 0; word < 128; word++) begin
      access(1'b1, 16'h1000 + 16'(word), $urandom);
    end
    access(1'b1, 16'h0001, 32'h1);

    for (int word = 0; word < BINS * 128; word++) begin
      @(posedge core_clk);
      cube_rd_valid <= 1'b1;
      cube_rd_data <= {2'b00, word == 0, word % 128 == 0, 4'($urandom_range(9)), 56'($urandom) << 24 | 56'($urandom)};
      do @(posedge core_clk); while (cube_rd_ready !== 1'b1);
      cube_rd_valid <= 1'b0;
      taken++;
    end

    repeat (DRAIN_CYCLES) @(posedge core_clk);
    access(1'b0, 16'h0002, '0);

    $display("XCHECK cycles core %0d reg %0d words in %0d cube %0d cfar %0d sram %0d", core_cycles, reg_cycles, taken, cube_words,
             cfar_words, sram_monitors);
    if (unknowns == 0 && core_cycles > 0 && reg_cycles > 0) begin
      $display("XCHECK DONE clean");
    end else begin
      $display("XCHECK DONE unknowns %0d", unknowns);
    end
    $finish;
  end

endmodule

// SRAM pins that decide a read or a write, at each clock edge of the macro once the core reset has acted
// the macro's model skips a write on an unknown select, enable or mask, so an unknown there is reported here
module dpe_xcheck_sram (
  input logic       clk0,
  input logic       csb0,
  input logic       web0,
  input logic [3:0] wmask0,
  input logic [7:0] addr0,
  input logic       clk1,
  input logic       csb1,
  input logic [7:0] addr1
);

  // inputs are taken mid-cycle, where they have settled for the next rising edge
  logic       held_csb0;
  logic       held_web0;
  logic [3:0] held_wmask0;
  logic [7:0] held_addr0;
  logic       held_csb1;
  logic [7:0] held_addr1;

  initial dpe_xcheck.sram_monitors++;

  always @(negedge clk0) begin
    held_csb0 = csb0;
    held_web0 = web0;
    held_wmask0 = wmask0;
    held_addr0 = addr0;
  end

  always @(negedge clk1) begin
    held_csb1 = csb1;
    held_addr1 = addr1;
  end

  always @(posedge clk0) begin
    if (dpe_xcheck.core_armed) begin
      if (clk0 !== 1'b1) begin
        dpe_xcheck.report($sformatf("%m clk0"), $sformatf("%b", clk0));
      end else if ($isunknown(held_csb0)) begin
        dpe_xcheck.report($sformatf("%m csb0"), $sformatf("%b", held_csb0));
      end else if (!held_csb0 && $isunknown(held_web0)) begin
        dpe_xcheck.report($sformatf("%m web0"), $sformatf("%b", held_web0));
      end else if (!held_csb0 && $isunknown(held_addr0)) begin
        dpe_xcheck.report($sformatf("%m addr0"), $sformatf("%b", held_addr0));
      end else if (!held_csb0 && !held_web0 && $isunknown(held_wmask0)) begin
        dpe_xcheck.report($sformatf("%m wmask0"), $sformatf("%b", held_wmask0));
      end
    end
  end

  always @(posedge clk1) begin
    if (dpe_xcheck.core_armed) begin
      if (clk1 !== 1'b1) begin
        dpe_xcheck.report($sformatf("%m clk1"), $sformatf("%b", clk1));
      end else if ($isunknown(held_csb1)) begin
        dpe_xcheck.report($sformatf("%m csb1"), $sformatf("%b", held_csb1));
      end else if (!held_csb1 && $isunknown(held_addr1)) begin
        dpe_xcheck.report($sformatf("%m addr1"), $sformatf("%b", held_addr1));
      end
    end
  end

endmodule

bind sky130_sram_1kbyte_1rw1r_32x256_8 dpe_xcheck_sram u_xcheck (.*);
