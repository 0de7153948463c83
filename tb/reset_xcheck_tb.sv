// =============================================================================
// reset_xcheck_tb.sv : unknown outputs after reset from an unknown state
// =============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam realtime CORE_PERIOD = 12.5;
  localparam realtime DATA_PERIOD = 16.0;
  localparam realtime REG_PERIOD  = 40.0;

  // Minimum reset lengths, released 1 ns off the clock edges
  localparam realtime CORE_RESET  = 401.0;
  localparam realtime DATA_RESET  = 201.0;
  localparam realtime REG_RESET   = 401.0;

  // A port opens within 10 cycles of its own clock after its resets are released.
  localparam realtime SETTLE      = 10 * REG_PERIOD;
  localparam int      CYCLES      = 800;
  localparam int      LISTED      = 8;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic          clk_core;
  logic          clk_data;
  logic          clk_reg;
  logic          rst_core_n;
  logic          rst_data_n;
  logic          rst_reg_n;
  wire  [767:0]  rail_sel;
  wire           fault_parity;
  wire           fault_dwell;
  wire           pd_ready;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;
  wire  [15:0]   scan_out;
  wire  [819:0]  outputs;

  carport_seq dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_data     (clk_data),
    .rst_data_n   (rst_data_n),
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .rail_sel     (rail_sel),
    .fire_trig    (1'b0),
    .fault_parity (fault_parity),
    .fault_dwell  (fault_dwell),
    .pd_valid     (1'b0),
    .pd_last      (1'b0),
    .pd_data      (32'b0),
    .pd_ready     (pd_ready),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (16'b0),
    .reg_wdata    (32'b0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (16'b0),
    .scan_out     (scan_out)
  );

  assign outputs = {rail_sel, fault_parity, fault_dwell, pd_ready, reg_ack, reg_rdata, scan_out};

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_data = 1'b0;
    forever #(DATA_PERIOD / 2) clk_data = ~clk_data;
  end

  initial begin
    clk_reg = 1'b0;
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  initial begin
    rst_core_n = 1'b0;
    #CORE_RESET rst_core_n = 1'b1;
  end

  initial begin
    rst_data_n = 1'b0;
    #DATA_RESET rst_data_n = 1'b1;
  end

  initial begin
    rst_reg_n = 1'b0;
    #REG_RESET rst_reg_n = 1'b1;
  end

  // ===========================================================================
  // Output check
  // ===========================================================================

  int failing_cycles = 0;

  task automatic list_unknown(input string port, input logic [767:0] value, input int width);
    int count;
    string names;
    count = 0;
    names = "";
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        if (count < LISTED) begin
          names = {names, $sformatf(" %s[%0d]=%b", port, bit_index, value[bit_index])};
        end
        count++;
      end
    end
    if (count > 0) begin
      $display("  %s: %0d of %0d bits unknown:%s%s", port, count, width, names,
               count > LISTED ? " ..." : "");
    end
  endtask

  // Outputs are sampled 1 ns after each clk_core edge, where no other clock
  // has an edge.
  realtime last_unknown = -1.0;

  always @(posedge clk_core) begin
    #1.0;
    if ($isunknown(outputs)) begin
      last_unknown = $realtime;
    end
  end

  initial begin
    realtime first;

    #(CORE_RESET > REG_RESET ? CORE_RESET + SETTLE : REG_RESET + SETTLE);
    @(posedge clk_core);
    first = $realtime + 1.0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1.0;
      if ($isunknown(outputs)) begin
        if (failing_cycles == 0) begin
          $display("unknown outputs at %0.2f ns (clk_core cycle %0d of the check)", $realtime, cycle);
          list_unknown("rail_sel", rail_sel, 768);
          list_unknown("fault_parity", 768'(fault_parity), 1);
          list_unknown("fault_dwell", 768'(fault_dwell), 1);
          list_unknown("pd_ready", 768'(pd_ready), 1);
          list_unknown("reg_ack", 768'(reg_ack), 1);
          list_unknown("reg_rdata", 768'(reg_rdata), 32);
          list_unknown("scan_out", 768'(scan_out), 16);
        end
        failing_cycles++;
      end
      @(posedge clk_core);
    end

    $display("checked %0d clk_core cycles from %0.2f ns, %0d with unknown outputs",
             CYCLES, first, failing_cycles);
    $display("outputs last unknown at %0.2f ns", last_unknown);
    if (failing_cycles == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL");
    end
    $finish;
  end

endmodule
