// ============================================================================
// seq_channel.sv : nozzle state, tick compare and rail register
// ============================================================================

module seq_channel (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        stop_n,
  input  logic        scan_en,
  input  logic [10:0] tick,
  input  logic        run,
  input  logic        start,
  input  logic        grant,
  input  logic        write_select,
  input  logic        write_arm,
  input  logic [2:0]  write_next_rail,
  input  logic        write_switch,
  input  logic [10:0] write_edge_tick,
  input  logic [1:0]  write_edge_class,
  input  logic [3:0]  write_step,
  input  logic        write_last,
  input  logic        grey_load,
  input  logic [1:0]  grey_level,
  input  logic        grey_swap,
  input  logic        grey_clear,
  output logic [2:0]  rail,
  output logic        request,
  output logic        done,
  output logic [3:0]  step,
  output logic [10:0] edge_tick,
  output logic [1:0]  edge_class,
  output logic [1:0]  grey_front
);

  logic [2:0] next_rail;
  logic       rail_switch;
  logic       last;
  logic       armed;
  logic [1:0] grey_back;
  logic       match;
  logic       armed_next;
  logic       done_next;
  logic       request_next;
  logic       refill_enable;
  logic       refill_clock;
  logic       state_enable;
  logic       state_clock;
  logic       grey_enable;
  logic       grey_clock;

  // ==========================================================================
  // Tick compare
  // ==========================================================================

  assign match = run & armed & (edge_tick == tick);

  // ==========================================================================
  // State clock gates
  // ==========================================================================

  // Outside these terms rail, armed, done and request hold: nothing can match
  // unless the channel is armed in a run, and a request falls only while set.
  assign state_enable = start | write_select | request | (run & armed);

  seq_clock_gate u_state_gate (
    .clock       (clk_core),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clock (state_clock)
  );

  // The grey levels have a gate of their own, so that the placer does not
  // pull them to the rail registers along a shared clock net.
  assign grey_enable = grey_load | grey_swap | grey_clear;

  seq_clock_gate u_grey_gate (
    .clock       (clk_core),
    .enable      (grey_enable),
    .test_enable (scan_en),
    .gated_clock (grey_clock)
  );

  // ==========================================================================
  // Rail register
  // ==========================================================================

  always_ff @(posedge state_clock or negedge stop_n) begin
    if (!stop_n) begin
      rail <= '0;
    end else if (match & rail_switch) begin
      rail <= next_rail;
    end
  end

  // ==========================================================================
  // Refill state
  // ==========================================================================

  // The start pulse opens every gate of the bank while the write-back bus
  // carries step 0, so the preload then reads step 1.
  assign refill_enable = write_select | start;

  seq_clock_gate u_refill_gate (
    .clock       (clk_core),
    .enable      (refill_enable),
    .test_enable (scan_en),
    .gated_clock (refill_clock)
  );

  always_ff @(posedge refill_clock) begin
    next_rail   <= write_next_rail;
    rail_switch <= write_switch;
    edge_tick   <= write_edge_tick;
    edge_class  <= write_edge_class;
    step        <= write_step;
    last        <= write_last;
  end

  // ==========================================================================
  // Armed, done and request
  // ==========================================================================

  assign armed_next   = ~start & ~match & (armed | (write_select & write_arm));
  assign done_next    = ~start & (done | (match & last) | (write_select & ~write_arm));
  assign request_next = run & (start | (match & ~last) | (request & ~grant));

  always_ff @(posedge state_clock or negedge rst_n) begin
    if (!rst_n) begin
      armed   <= 1'b0;
      done    <= 1'b0;
      request <= 1'b0;
    end else begin
      armed   <= armed_next;
      done    <= done_next;
      request <= request_next;
    end
  end

  // ==========================================================================
  // Grey levels
  // ==========================================================================

  // A word broadcast with a swap or clear is taken after it, into the new
  // back level.
  always_ff @(posedge grey_clock or negedge rst_n) begin
    if (!rst_n) begin
      grey_front <= '0;
      grey_back  <= '0;
    end else begin
      if (grey_swap) begin
        grey_front <= grey_back;
      end
      if (grey_load) begin
        grey_back <= grey_level;
      end else if (grey_swap | grey_clear) begin
        grey_back <= '0;
      end
    end
  end

endmodule
