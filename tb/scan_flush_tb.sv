// =============================================================================
// scan_flush_tb.sv : scan chain flush of the carport_seq netlist
// =============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  // ===========================================================================
  // Chains
  // ===========================================================================

  // CHAINS, MAX_LENGTH, chain_length and flop_q come from the chains file. Bit
  // MAX_LENGTH * c + p of flop_q is the Q pin of flop p of chain c.
  `include "scan_flush_chains.svh"

  localparam realtime PERIOD   = 50.0;
  localparam int      SHIFTS   = 2 * MAX_LENGTH;
  localparam int      REPORTED = 8;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic          tester_clock;
  logic          scan_en;
  logic          scan_mode;
  logic [15:0]   scan_in;
  wire  [15:0]   scan_out;
  wire  [767:0]  rail_sel;
  wire           fault_parity;
  wire           fault_dwell;
  wire           pd_ready;
  wire           reg_ack;
  wire  [31:0]   reg_rdata;

  carport_seq dut (
    .clk_core     (tester_clock),
    .rst_core_n   (1'b1),
    .clk_data     (tester_clock),
    .rst_data_n   (1'b1),
    .clk_reg      (tester_clock),
    .rst_reg_n    (1'b1),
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
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Patterns
  // ===========================================================================

  logic [SHIFTS:0] pattern [CHAINS];

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 * (chain + 1);
      for (int shift = 0; shift <= SHIFTS; shift++) begin
        state = xorshift(state);
        pattern[chain][shift] = state[16];
      end
    end
  end

  // ===========================================================================
  // Shift and compare
  // ===========================================================================

  int flop_errors   [CHAINS];
  int stream_errors [CHAINS];
  int stream_bits   [CHAINS];

  // After s shifts, flop p holds bit s-1-p and scan_out shows bit s-length.
  task automatic compare(input int shifts);
    logic got;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (shifts == chain_length(chain)) begin
        for (int position = 0; position < chain_length(chain); position++) begin
          got      = flop_q[MAX_LENGTH * chain + position];
          expected = pattern[chain][shifts - 1 - position];
          if (got !== expected) begin
            if (flop_errors[chain] < REPORTED) begin
              $display("mismatch chain %0d flop %0d got %b expected %b", chain, position, got, expected);
            end
            flop_errors[chain]++;
          end
        end
      end
      if (shifts >= chain_length(chain)) begin
        got      = scan_out[chain];
        expected = pattern[chain][shifts - chain_length(chain)];
        if (got !== expected) begin
          if (stream_errors[chain] < REPORTED) begin
            $display("mismatch chain %0d scan_out bit %0d got %b expected %b",
                     chain, shifts - chain_length(chain), got, expected);
          end
          stream_errors[chain]++;
        end
        stream_bits[chain]++;
      end
    end
  endtask

  // One tester cycle: scan_in at 10 ns, compare at 20 ns, clocks rise at 25 ns.
  initial begin
    tester_clock = 1'b0;
    scan_en      = 1'b1;
    scan_mode    = 1'b1;
    scan_in      = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flop_errors[chain]   = 0;
      stream_errors[chain] = 0;
      stream_bits[chain]   = 0;
    end

    for (int shifts = 0; shifts <= SHIFTS; shifts++) begin
      #(PERIOD / 5);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][shifts];
      end
      #(PERIOD / 5);
      compare(shifts);
      #(PERIOD / 10) tester_clock = 1'b1;
      #(PERIOD / 2)  tester_clock = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d flops %0d wrong %0d stream %0d wrong %0d",
               chain, chain_length(chain), flop_errors[chain], stream_bits[chain], stream_errors[chain]);
    end
    $display("scan flush done after %0d shifts", SHIFTS);
    $finish;
  end

endmodule
