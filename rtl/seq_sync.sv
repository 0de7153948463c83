// ============================================================================
// seq_sync.sv : two-flop synchronizer
// ============================================================================

module seq_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clock,
  input  logic reset_n,
  input  logic d,
  output logic q
);

  logic first;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first <= RESET_VALUE;
      q     <= RESET_VALUE;
    end else begin
      first <= d;
      q     <= first;
    end
  end

endmodule
