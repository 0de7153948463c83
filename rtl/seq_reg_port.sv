// ============================================================================
// seq_reg_port.sv : register handshake, bridge, control registers, SRAM access
// ============================================================================

module seq_reg_port #(
  parameter int NUM_BANKS = 8
) (
  // clk_reg
  input  logic                    clk_reg,
  input  logic                    reg_clear_n,
  input  logic                    reg_port_n,
  input  logic                    reg_output_n,
  input  logic                    core_closing,
  input  logic                    reg_req,
  input  logic                    reg_write,
  input  logic [15:0]             reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,

  // clk_core
  input  logic                    clk_core,
  input  logic                    core_reset_n,
  input  logic                    core_clear_n,
  input  logic                    core_hold,
  input  logic [6:0]              status,
  output logic [10:0]             length,
  output logic [7:2]              clear,
  output logic [NUM_BANKS-1:0]    access_valid,
  output logic                    access_write,
  output logic [8:0]              access_word,
  output logic [31:0]             access_wdata,
  input  logic [NUM_BANKS-1:0]    access_done,
  input  logic [NUM_BANKS-1:0]    access_refused,
  input  logic [32*NUM_BANKS-1:0] access_rdata
);

  localparam logic [31:0] ID = 32'hCA5E_0000 + 32'(NUM_BANKS);

  // Register addresses
  localparam logic [1:0] ADDRESS_ID     = 2'd0;
  localparam logic [1:0] ADDRESS_LENGTH = 2'd1;
  localparam logic [1:0] ADDRESS_STATUS = 2'd2;
  localparam logic [1:0] ADDRESS_CLEAR  = 2'd3;

  // clk_reg
  logic        request_toggle;
  logic        waiting;
  logic        acknowledged;
  logic        acknowledged_next;
  logic        launch;
  logic        complete;
  logic        complete_sync;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;

  // clk_core bridge half
  logic        request_sync;
  logic        request_seen;
  logic        pending;
  logic        complete_toggle;
  logic [31:0] read_hold;

  // clk_core access
  logic        take;
  logic        busy;
  logic        issued;
  logic        copy_write;
  logic [15:0] copy_addr;
  logic [31:0] copy_wdata;
  logic [2:0]  bank;
  logic        control;
  logic        sram;
  logic        decode;
  logic        finish;
  logic        bank_done;
  logic        bank_refused;
  logic [31:0] bank_rdata;
  logic [31:0] register_rdata;
  logic [31:0] finish_rdata;
  logic        refused_flag;

  // ==========================================================================
  // Handshake (clk_reg)
  // ==========================================================================

  // A core reset closes the port on its synchronized pin. The bridge half
  // here is cleared later, on the core hold.
  assign launch            = reg_req & ~waiting & ~acknowledged & ~core_closing;
  assign complete          = waiting & (complete_sync == request_toggle) & ~core_closing;
  assign acknowledged_next = complete | (acknowledged & reg_req);

  always_ff @(posedge clk_reg or negedge reg_clear_n) begin
    if (!reg_clear_n) begin
      request_toggle <= 1'b0;
      waiting        <= 1'b0;
      acknowledged   <= 1'b0;
    end else begin
      request_toggle <= request_toggle ^ launch;
      waiting        <= launch | (waiting & ~complete);
      acknowledged   <= acknowledged_next;
    end
  end

  // Held for clk_core until the next launch
  always_ff @(posedge clk_reg or negedge reg_clear_n) begin
    if (!reg_clear_n) begin
      hold_write <= 1'b0;
      hold_addr  <= '0;
      hold_wdata <= '0;
    end else if (launch) begin
      hold_write <= reg_write;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  seq_sync u_complete_sync (
    .clock   (clk_reg),
    .reset_n (reg_clear_n),
    .d       (complete_toggle),
    .q       (complete_sync)
  );

  // Port outputs. The handshake state above is never reset by the pin
  // directly, so only the outputs change at once when rst_reg_n falls.
  always_ff @(posedge clk_reg or negedge reg_port_n) begin
    if (!reg_port_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= acknowledged_next & ~core_closing;
    end
  end

  always_ff @(posedge clk_reg or negedge reg_output_n) begin
    if (!reg_output_n) begin
      reg_rdata <= '0;
    end else if (complete) begin
      reg_rdata <= read_hold;
    end
  end

  // ==========================================================================
  // Bridge (clk_core)
  // ==========================================================================

  seq_sync u_request_sync (
    .clock   (clk_core),
    .reset_n (core_clear_n),
    .d       (request_toggle),
    .q       (request_sync)
  );

  // Once the core reset has started, the clk_reg half is cleared under the
  // bridge, so a request still waiting is left for after the reset.
  assign take = (request_sync ^ request_seen) & ~busy & ~core_hold;

  // A transfer taken before a register reset still completes, but its
  // completion is not returned, since pending was cleared with this half.
  always_ff @(posedge clk_core or negedge core_clear_n) begin
    if (!core_clear_n) begin
      request_seen    <= 1'b0;
      pending         <= 1'b0;
      complete_toggle <= 1'b0;
      read_hold       <= '0;
    end else begin
      pending <= take | (pending & ~finish);
      if (take) begin
        request_seen <= request_sync;
      end
      if (finish & pending) begin
        complete_toggle <= ~complete_toggle;
        read_hold       <= finish_rdata;
      end
    end
  end

  // Copies of the held request
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      copy_write <= 1'b0;
      copy_addr  <= '0;
      copy_wdata <= '0;
    end else if (take) begin
      copy_write <= hold_write;
      copy_addr  <= hold_addr;
      copy_wdata <= hold_wdata;
    end
  end

  // ==========================================================================
  // Access (clk_core)
  // ==========================================================================

  // Decode
  assign bank    = copy_addr[11:9];
  assign control = copy_addr[15:2] == '0;
  assign sram    = (copy_addr[15:12] == 4'h1) & (32'(bank) < NUM_BANKS);
  assign decode  = busy & ~issued;

  // Selected bank
  assign bank_done    = access_done[bank];
  assign bank_refused = access_refused[bank];
  assign bank_rdata   = access_rdata[32*bank +: 32];

  // Register read
  always_comb begin
    register_rdata = '0;
    if (control & ~copy_write) begin
      case (copy_addr[1:0])
        ADDRESS_ID:     register_rdata = ID;
        ADDRESS_LENGTH: register_rdata = {21'b0, length};
        ADDRESS_STATUS: register_rdata = {24'b0, refused_flag, status};
        default:        register_rdata = '0;
      endcase
    end
  end

  // A bank returns 0 for a write or a refusal.
  assign finish       = (decode & ~sram) | (issued & bank_done);
  assign finish_rdata = issued ? bank_rdata : register_rdata;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      busy         <= 1'b0;
      issued       <= 1'b0;
      access_valid <= '0;
    end else begin
      busy         <= take | (busy & ~finish);
      issued       <= (decode & sram) | (issued & ~bank_done);
      access_valid <= '0;
      if (decode & sram) begin
        access_valid[bank] <= 1'b1;
      end
    end
  end

  assign access_write = copy_write;
  assign access_word  = copy_addr[8:0];
  assign access_wdata = copy_wdata;

  // ==========================================================================
  // Control registers (clk_core)
  // ==========================================================================

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      length       <= 11'd2047;
      clear        <= '0;
      refused_flag <= 1'b0;
    end else begin
      clear        <= '0;
      refused_flag <= (issued & bank_done & bank_refused) | (refused_flag & ~clear[7]);
      if (decode & control & copy_write) begin
        if (copy_addr[1:0] == ADDRESS_LENGTH) begin
          length <= copy_wdata[10:0];
        end
        if (copy_addr[1:0] == ADDRESS_CLEAR) begin
          clear <= copy_wdata[7:2];
        end
      end
    end
  end

endmodule
