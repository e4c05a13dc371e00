(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_4 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
endmodule

(* blackbox *)
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);
endmodule

// one SRAM of each copy, cut out: the accesses that take effect must match, and a read
// returns the same unknown word to both, while an edge without a read leaves each copy
// an unknown word of its own
module sram_pair (
  input             clk,
  input      [1:0]  edge0,
  input      [1:0]  csb0,
  input      [1:0]  web0,
  input      [7:0]  wmask0,
  input      [15:0] addr0,
  input      [63:0] din0,
  output reg [63:0] dout0,
  input      [1:0]  edge1,
  input      [1:0]  csb1,
  input      [15:0] addr1,
  output reg [63:0] dout1
);
  (* anyseq *) wire [31:0] word0;
  (* anyseq *) wire [31:0] word1;
  (* anyseq *) wire [63:0] unknown0;
  (* anyseq *) wire [63:0] unknown1;
  wire [1:0] access0 = edge0 & ~csb0;
  wire [1:0] access1 = edge1 & ~csb1;

  always @* begin
    assert (access0[0] == access0[1]);
    assert (access1[0] == access1[1]);
    if (access0[0]) begin
      assert (web0[0] == web0[1] && addr0[7:0] == addr0[15:8]);
      if (!web0[0])
        assert (wmask0[3:0] == wmask0[7:4] && din0[31:0] == din0[63:32]);
    end
    if (access1[0])
      assert (addr1[7:0] == addr1[15:8]);
  end

  integer copy;
  always @(posedge clk) begin
    for (copy = 0; copy < 2; copy = copy + 1) begin
      if (access0[copy] && web0[copy])
        dout0[32*copy +: 32] <= word0;
      else if (edge0[copy])
        dout0[32*copy +: 32] <= unknown0[32*copy +: 32];
      if (access1[copy])
        dout1[32*copy +: 32] <= word1;
      else if (edge1[copy])
        dout1[32*copy +: 32] <= unknown1[32*copy +: 32];
    end
  end
endmodule
