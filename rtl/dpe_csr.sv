module dpe_csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // register port
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  // configuration
  output logic        tables_ready,
  // crossing into core_clk
  output logic        cross_req,
  output logic        cross_table,
  output logic        cross_write,
  output logic [6:0]  cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata
);

  localparam logic [31:0] IDENTITY = 32'h4450_4501;

  typedef enum logic [1:0] {
    READY,
    LAUNCH,
    WAIT
  } state_t;

  state_t state;
  logic   ack_seen;
  logic   start;
  logic   load;
  logic   cross_clk;

  // decode
  logic is_identity;
  logic is_control;
  logic is_status;
  logic is_table;
  logic is_core;

  assign is_identity = csr_addr == 16'h0000;
  assign is_control = csr_addr == 16'h0001;
  assign is_status = csr_addr == 16'h0002;
  assign is_table = csr_addr[15:7] == 9'b0001_0000_0;
  assign is_core = is_status || is_table;

  // a new access is never taken in the acknowledge cycle of the last one
  assign start = (state == READY) && csr_req && !csr_ack;

  // the synchronizer stays out of reset so that it reports the core's acknowledge right after a register reset
  dpe_sync2 u_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cross_ack),
    .q     (ack_seen)
  );

  // crossing registers, loaded a cycle before the request rises and held until the acknowledge falls
  assign load = start && is_core && !ack_seen;

  dpe_clk_gate u_cross_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    cross_table <= is_table;
    cross_write <= csr_write;
    cross_addr <= csr_addr[6:0];
    cross_wdata <= csr_wdata;
  end

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= READY;
      cross_req <= 1'b0;
    end else begin
      case (state)
        READY: begin
          if (load) begin
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          cross_req <= 1'b1;
          state <= WAIT;
        end
        default: begin
          if (ack_seen) begin
            cross_req <= 1'b0;
            state <= READY;
          end
        end
      endcase
    end
  end

  // CTRL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tables_ready <= 1'b0;
    end else if (start && is_control && csr_write) begin
      tables_ready <= csr_wdata[0];
    end
  end

  // acknowledge and read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csr_ack <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_ack <= 1'b0;
      csr_rdata <= '0;
      if (start && !is_core) begin
        csr_ack <= 1'b1;
        if (!csr_write && is_identity) begin
          csr_rdata <= IDENTITY;
        end
        if (!csr_write && is_control) begin
          csr_rdata <= {31'b0, tables_ready};
        end
      end
      if (state == WAIT && ack_seen) begin
        csr_ack <= 1'b1;
        if (!cross_write) begin
          csr_rdata <= cross_rdata;
        end
      end
    end
  end

endmodule
