module dpe_csr_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // crossing from reg_clk
  input  logic        cross_req,
  input  logic        cross_table,
  input  logic        cross_write,
  input  logic [6:0]  cross_addr,
  input  logic [31:0] cross_wdata,
  output logic        cross_ack,
  output logic [31:0] cross_rdata,
  // configuration
  input  logic        control_tables_ready,
  output logic        tables_ready,
  output logic        hold_input,
  // status sources
  input  logic        reader_idle,
  input  logic        fft_idle,
  input  logic        output_idle,
  input  logic        input_sat,
  input  logic        output_sat,
  input  logic        marker_err,
  // table access
  output logic        tbl_req,
  output logic        tbl_write,
  output logic [6:0]  tbl_addr,
  output logic [31:0] tbl_wdata,
  input  logic        tbl_ack,
  input  logic [31:0] tbl_rdata
);

  typedef enum logic [2:0] {
    READY,
    EXECUTE,
    HOLD_FIRST,
    HOLD_SECOND,
    CHECK,
    TABLE,
    DONE
  } state_t;

  state_t      state;
  logic        request;
  logic        withdrawn;
  logic        capture;
  logic        respond;
  logic        finish;
  logic        idle;
  logic [4:1]  sticky;
  logic [4:1]  set;
  logic [4:1]  clear;
  logic        drop;
  logic        command_table;
  logic        command_write;
  logic [31:0] command_data;
  logic        register_clk;

  // synchronizers
  dpe_sync2 u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_req),
    .q     (request)
  );

  dpe_sync2 u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (control_tables_ready),
    .q     (tables_ready)
  );

  // command capture and response registers
  assign capture = (state == READY) && request && !cross_ack;
  assign respond = (state == EXECUTE && !command_table && !command_write)
                || (state == TABLE && tbl_ack && !command_write);

  dpe_clk_gate u_register_gate (
    .clk       (clk),
    .enable    (capture || respond),
    .scan_en   (scan_en),
    .gated_clk (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (capture) begin
      command_table <= cross_table;
      command_write <= cross_write;
      tbl_addr <= cross_addr;
      command_data <= cross_wdata;
    end
    if (respond) begin
      cross_rdata <= command_table ? tbl_rdata : {27'b0, sticky, idle};
    end
  end

  assign tbl_write = command_write;
  assign tbl_wdata = command_data;

  // idle of the whole core, registered once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= reader_idle && fft_idle && output_idle;
    end
  end

  // handshake and table access
  assign finish = (state == EXECUTE && !command_table)
               || (state == CHECK && !idle)
               || (state == TABLE && tbl_ack);
  assign drop = state == CHECK && !idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= READY;
      cross_ack <= 1'b0;
      tbl_req <= 1'b0;
      withdrawn <= 1'b0;
    end else begin
      tbl_req <= 1'b0;
      if (state != READY && state != DONE && !request) begin
        withdrawn <= 1'b1;
      end
      case (state)
        READY: begin
          withdrawn <= 1'b0;
          if (capture) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (command_table && command_write) begin
            state <= HOLD_FIRST;
          end else if (command_table) begin
            tbl_req <= 1'b1;
            state <= TABLE;
          end
        end
        HOLD_FIRST: begin
          state <= HOLD_SECOND;
        end
        HOLD_SECOND: begin
          state <= CHECK;
        end
        CHECK: begin
          if (idle) begin
            tbl_req <= 1'b1;
            state <= TABLE;
          end
        end
        TABLE: begin
        end
        default: begin
          if (!request) begin
            cross_ack <= 1'b0;
            state <= READY;
          end
        end
      endcase
      // a request that fell while the access ran was abandoned by a register reset, so no acknowledge is raised
      if (finish) begin
        if (withdrawn || !request) begin
          state <= READY;
        end else begin
          cross_ack <= 1'b1;
          state <= DONE;
        end
      end
    end
  end

  assign hold_input = state == HOLD_FIRST
                   || state == HOLD_SECOND
                   || (state == CHECK && idle)
                   || (state == TABLE && command_write);

  // STATUS sticky bits, a set wins over a clear
  assign set = {marker_err, drop, output_sat, input_sat};
  assign clear = (state == EXECUTE && !command_table && command_write) ? command_data[4:1] : 4'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= set | (sticky & ~clear);
    end
  end

endmodule
