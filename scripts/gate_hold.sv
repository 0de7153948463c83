// =============================================================================
// gate_hold.sv : channel registers hold while their gate is closed
// =============================================================================

// Next-state logic alone: the gate passes every edge, so a register whose
// gate is closed must reload its own value.
module seq_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);
  assign gated_clock = clock;
endmodule

module gate_hold_check (
  input logic        clock,
  input logic        scan_en,
  input logic [10:0] tick,
  input logic        run,
  input logic        start,
  input logic        grant,
  input logic        write_select,
  input logic        write_arm,
  input logic [2:0]  write_next_rail,
  input logic        write_switch,
  input logic [10:0] write_edge_tick,
  input logic [1:0]  write_edge_class,
  input logic [3:0]  write_step,
  input logic        write_last,
  input logic        grey_load,
  input logic [1:0]  grey_level,
  input logic        grey_swap,
  input logic        grey_clear
);
  logic [2:0] rail;
  logic       request, done, armed, state_enable, grey_enable;
  logic [1:0] grey_front, grey_back;
  logic [5:0] state_before;
  logic [3:0] grey_before;
  logic       state_idle, grey_idle;

  seq_channel dut (
    .clk_core (clock), .rst_n (1'b1), .stop_n (1'b1), .scan_en, .tick, .run, .start, .grant,
    .write_select, .write_arm, .write_next_rail, .write_switch, .write_edge_tick,
    .write_edge_class, .write_step, .write_last, .grey_load, .grey_level,
    .grey_swap, .grey_clear, .rail, .request, .done, .step (), .edge_tick (),
    .edge_class (), .grey_front, .armed, .grey_back, .state_enable, .grey_enable
  );

  always_ff @(posedge clock) begin
    state_before <= {rail, armed, done, request};
    state_idle   <= ~state_enable;
    grey_before  <= {grey_front, grey_back};
    grey_idle    <= ~grey_enable;
  end

  always_comb begin
    if (state_idle) assert ({rail, armed, done, request} == state_before);
    if (grey_idle)  assert ({grey_front, grey_back} == grey_before);
  end
endmodule
