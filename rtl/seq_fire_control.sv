// ============================================================================
// seq_fire_control.sv : trigger, tick counter, run and drain, faults
// ============================================================================

module seq_fire_control #(
  parameter int NUM_BANKS = 8
) (
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 stop_n,
  input  logic                 fire_trig,
  input  logic [10:0]          length,
  input  logic [NUM_BANKS-1:0] bank_busy,
  input  logic [NUM_BANKS-1:0] bank_done,
  input  logic [NUM_BANKS-1:0] parity_event,
  input  logic [NUM_BANKS-1:0] dwell_event,
  input  logic [4:2]           clear,
  output logic [10:0]          fire_tick,
  output logic                 fire_run,
  output logic                 fire_start,
  output logic                 fire_idle,
  output logic [1:0]           state,
  output logic                 parity_flag,
  output logic                 dwell_flag,
  output logic                 overrun_flag,
  output logic                 fault_parity,
  output logic                 fault_dwell
);

  // First tick at which bank_done is trusted
  localparam logic [10:0] DONE_TICK = 11'd40;

  logic        trigger_sample;
  logic        trigger_previous;
  logic        trigger;
  logic        accept;
  logic        drain;
  logic        start_delayed;
  logic        all_done;
  logic [11:0] tick_next;
  logic        run_end;
  logic        any_busy;

  // ==========================================================================
  // Trigger
  // ==========================================================================

  // Both samples reset to 1, so a level held through reset is no trigger.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      trigger_sample   <= 1'b1;
      trigger_previous <= 1'b1;
    end else begin
      trigger_sample   <= fire_trig;
      trigger_previous <= trigger_sample;
    end
  end

  assign trigger = trigger_sample & ~trigger_previous;
  assign accept  = trigger & fire_idle;

  // ==========================================================================
  // Run and drain
  // ==========================================================================

  // The banks see fire_run one cycle late, so it falls after tick L-1. The
  // preload ends with tick 36, and bank_done is registered in the bank and
  // again here, so from tick 40 on every channel done also ends the run.
  assign tick_next = {1'b0, fire_tick} + 12'd1;
  assign run_end   = (tick_next >= {1'b0, length}) | (all_done & (fire_tick >= DONE_TICK));
  assign any_busy  = |bank_busy;

  // In the second cycle after the start bank_busy still shows the banks
  // before the trigger, so a run of one tick waits a cycle to drain.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      fire_idle     <= 1'b1;
      fire_run      <= 1'b0;
      fire_start    <= 1'b0;
      fire_tick     <= '0;
      drain         <= 1'b0;
      start_delayed <= 1'b0;
      all_done      <= 1'b0;
    end else begin
      fire_start    <= accept;
      start_delayed <= fire_start;
      all_done      <= &bank_done;

      if (accept) begin
        fire_idle <= 1'b0;
        fire_run  <= 1'b1;
        fire_tick <= '0;
      end else if (fire_run) begin
        fire_tick <= tick_next[10:0];
        if (run_end) begin
          fire_run <= 1'b0;
          drain    <= 1'b1;
        end
      end else if (drain & ~any_busy & ~start_delayed) begin
        drain     <= 1'b0;
        fire_idle <= 1'b1;
      end
    end
  end

  assign state = {drain, fire_run};

  // ==========================================================================
  // Status and fault outputs
  // ==========================================================================

  // An event in the cycle of its clear keeps the bit set.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      parity_flag  <= 1'b0;
      dwell_flag   <= 1'b0;
      overrun_flag <= 1'b0;
    end else begin
      parity_flag  <= (|parity_event) | (parity_flag & ~clear[2]);
      dwell_flag   <= (|dwell_event) | (dwell_flag & ~clear[3]);
      overrun_flag <= (trigger & ~fire_idle) | (overrun_flag & ~clear[4]);
    end
  end

  // Fault pins
  always_ff @(posedge clk_core or negedge stop_n) begin
    if (!stop_n) begin
      fault_parity <= 1'b0;
      fault_dwell  <= 1'b0;
    end else begin
      fault_parity <= parity_flag;
      fault_dwell  <= dwell_flag;
    end
  end

endmodule
