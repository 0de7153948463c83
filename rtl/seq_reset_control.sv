// ============================================================================
// seq_reset_control.sv : two-step resets of the three clock domains
// ============================================================================

module seq_reset_control (
  input  logic clk_core,
  input  logic clk_data,
  input  logic clk_reg,
  input  logic rst_core_n,
  input  logic rst_data_n,
  input  logic rst_reg_n,
  input  logic scan_mode,

  // clk_core
  output logic core_reset_n,
  output logic core_stop_n,
  output logic core_hold,
  output logic core_data_clear_n,
  output logic core_reg_clear_n,
  output logic core_data_hold,

  // clk_data
  output logic data_reset_n,
  output logic data_clear_n,
  output logic data_port_n,
  output logic data_core_closing,
  output logic data_core_hold,

  // clk_reg
  output logic reg_clear_n,
  output logic reg_port_n,
  output logic reg_output_n,
  output logic reg_core_closing
);

  // Core reset
  logic core_pin_n;
  logic core_stop_pin_n;
  logic core_ack_data;
  logic core_ack_reg;
  logic core_enter_n;

  // Data reset
  logic data_pin_n;
  logic data_ack_core;
  logic data_enter_n;
  logic data_hold;

  // Register reset
  logic reg_pin_n;
  logic reg_ack_core;
  logic reg_enter_n;
  logic reg_hold;
  logic reg_reset_n;

  // Seen in the other domains
  logic data_core_pin_n;
  logic reg_core_pin_n;
  logic reg_core_hold;
  logic reg_core_clear;
  logic core_reg_hold;

  // Each domain raises its hold when its pin falls. The other domains close
  // their ports and clear their crossing halves on the synchronized hold, and
  // send it back as the acknowledge on which the internal reset asserts. The
  // hold falls a cycle after the internal reset is released. The handshake
  // synchronizers have no reset, since they must run while their own domain
  // is in reset.

  // ==========================================================================
  // clk_core
  // ==========================================================================

  seq_sync u_core_pin (
    .clock   (clk_core),
    .reset_n (1'b1),
    .d       (rst_core_n),
    .q       (core_pin_n)
  );

  // Acknowledges
  seq_sync u_core_ack_data (
    .clock   (clk_core),
    .reset_n (1'b1),
    .d       (data_core_hold),
    .q       (core_ack_data)
  );

  seq_sync u_core_ack_reg (
    .clock   (clk_core),
    .reset_n (1'b1),
    .d       (reg_core_hold),
    .q       (core_ack_reg)
  );

  // Internal reset and hold
  always_ff @(posedge clk_core) begin
    core_enter_n <= core_pin_n | ~(core_ack_data & core_ack_reg);
    core_hold    <= ~core_pin_n | ~core_enter_n;
  end

  assign core_reset_n = scan_mode ? rst_core_n : core_enter_n;

  // The rail and fault-pin registers drive only output ports, so they clear
  // as soon as the pin falls rather than after the acknowledges, and are
  // released with the internal reset. Logic that other registers read stays
  // on the internal reset, because an asynchronous clear there would reach
  // its readers at any phase of clk_core.
  seq_reset_sync u_core_stop (
    .clock       (clk_core),
    .reset_in_n  (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_stop_pin_n)
  );

  assign core_stop_n = core_reset_n & core_stop_pin_n;

  // Data and register resets seen here
  seq_sync u_data_hold_core (
    .clock   (clk_core),
    .reset_n (1'b1),
    .d       (data_hold),
    .q       (core_data_hold)
  );

  seq_sync u_reg_hold_core (
    .clock   (clk_core),
    .reset_n (1'b1),
    .d       (reg_hold),
    .q       (core_reg_hold)
  );

  assign core_data_clear_n = core_reset_n & (scan_mode | ~core_data_hold);
  assign core_reg_clear_n  = core_reset_n & (scan_mode | ~core_reg_hold);

  // ==========================================================================
  // clk_data
  // ==========================================================================

  // The pin closes pd_ready at once.
  seq_reset_sync u_data_pin (
    .clock       (clk_data),
    .reset_in_n  (rst_data_n),
    .scan_mode   (scan_mode),
    .reset_out_n (data_pin_n)
  );

  seq_sync u_data_ack_core (
    .clock   (clk_data),
    .reset_n (1'b1),
    .d       (core_data_hold),
    .q       (data_ack_core)
  );

  // Internal reset and hold. data_pin_n falls asynchronously, but it only
  // counts here once the acknowledge is high, several cycles later.
  always_ff @(posedge clk_data) begin
    data_enter_n <= data_pin_n | ~data_ack_core;
  end

  always_ff @(posedge clk_data or negedge data_pin_n) begin
    if (!data_pin_n) begin
      data_hold <= 1'b1;
    end else begin
      data_hold <= ~data_enter_n;
    end
  end

  assign data_reset_n = scan_mode ? rst_data_n : data_enter_n;

  // Core reset seen here. The port closes on the synchronized pin, within
  // three edges, so that a transfer in flight ends with a normal handshake.
  seq_sync u_core_pin_data (
    .clock   (clk_data),
    .reset_n (1'b1),
    .d       (rst_core_n),
    .q       (data_core_pin_n)
  );

  seq_sync u_core_hold_data (
    .clock   (clk_data),
    .reset_n (1'b1),
    .d       (core_hold),
    .q       (data_core_hold)
  );

  assign data_core_closing = ~data_core_pin_n;
  assign data_clear_n      = data_reset_n & (scan_mode | ~data_core_hold);
  assign data_port_n       = data_clear_n & data_pin_n;

  // ==========================================================================
  // clk_reg
  // ==========================================================================

  // The pin closes reg_ack and clears reg_rdata at once.
  seq_reset_sync u_reg_pin (
    .clock       (clk_reg),
    .reset_in_n  (rst_reg_n),
    .scan_mode   (scan_mode),
    .reset_out_n (reg_pin_n)
  );

  seq_sync u_reg_ack_core (
    .clock   (clk_reg),
    .reset_n (1'b1),
    .d       (core_reg_hold),
    .q       (reg_ack_core)
  );

  // Internal reset and hold
  always_ff @(posedge clk_reg) begin
    reg_enter_n <= reg_pin_n | ~reg_ack_core;
  end

  always_ff @(posedge clk_reg or negedge reg_pin_n) begin
    if (!reg_pin_n) begin
      reg_hold <= 1'b1;
    end else begin
      reg_hold <= ~reg_enter_n;
    end
  end

  assign reg_reset_n = scan_mode ? rst_reg_n : reg_enter_n;

  // Core reset seen here
  seq_sync u_core_pin_reg (
    .clock   (clk_reg),
    .reset_n (1'b1),
    .d       (rst_core_n),
    .q       (reg_core_pin_n)
  );

  seq_sync u_core_hold_reg (
    .clock   (clk_reg),
    .reset_n (1'b1),
    .d       (core_hold),
    .q       (reg_core_hold)
  );

  // Either synchronizer closes the port, and the clear follows the hold one
  // edge later, so a completion is never loaded at the edge at which the
  // clear acts. The port stays closed while the clear is on, at both ends.
  always_ff @(posedge clk_reg) begin
    reg_core_clear <= reg_core_hold;
  end

  assign reg_core_closing = ~reg_core_pin_n | reg_core_hold | reg_core_clear;
  assign reg_clear_n      = reg_reset_n & (scan_mode | ~reg_core_clear);
  assign reg_port_n       = reg_clear_n & reg_pin_n;
  assign reg_output_n     = reg_reset_n & reg_pin_n;

endmodule
