// =============================================================================
// gate_duty.sv : enabled-cycle count of each clock gate
// =============================================================================

module gate_duty (
  input logic clock,
  input logic enable
);

  longint unsigned cycles;
  longint unsigned enabled;

  initial begin
    cycles  = 0;
    enabled = 0;
  end

  always @(posedge clock) begin
    cycles <= cycles + 1;
    if (enable) begin
      enabled <= enabled + 1;
    end
  end

  final begin
    $display("DUTY %m %0d %0d", enabled, cycles);
  end

endmodule

bind seq_clock_gate gate_duty u_duty (.clock(clock), .enable(enable));
