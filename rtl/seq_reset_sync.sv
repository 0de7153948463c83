// ============================================================================
// seq_reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================

module seq_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic first;
  logic second;

  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= 1'b1;
      second <= first;
    end
  end

  // The tester drives the reset pin directly in scan mode.
  assign reset_out_n = scan_mode ? reset_in_n : second;

endmodule
