module dpe_core_rst (
  input  logic clk,
  input  logic core_rst_n,
  input  logic test_mode,
  output logic sram_off,
  output logic rst_n
);

  logic       sampled_n;
  logic [1:0] delayed_n;

  // both edges of core_rst_n are taken on clock edges, so the sampling flops have no reset
  dpe_sync2 u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (sampled_n)
  );

  // logic reset two cycles after the SRAMs are deselected
  always_ff @(posedge clk) begin
    delayed_n <= {delayed_n[0], sampled_n};
  end

  assign sram_off = test_mode ? !core_rst_n : !sampled_n;
  assign rst_n = test_mode ? core_rst_n : delayed_n[1];

endmodule
