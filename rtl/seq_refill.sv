// ============================================================================
// seq_refill.sv : bank refill engine, pick to write-back
// ============================================================================

module seq_refill (
  input  logic              clk_core,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              run,
  input  logic [10:0]       length,
  input  logic [31:0]       request,
  input  logic [31:0][3:0]  step,
  input  logic [31:0][10:0] edge_tick,
  input  logic [31:0][1:0]  edge_class,
  input  logic [31:0][1:0]  grey_front,
  output logic [31:0]       grant,
  output logic              pick_valid,
  output logic [8:0]        step_address,
  output logic [8:0]        trim_address,
  input  logic [2:0]        step_rail,
  input  logic [10:0]       step_dwell,
  input  logic [3:0]        step_grey_mask,
  input  logic [1:0]        step_edge_class,
  input  logic              step_last,
  input  logic              step_parity_error,
  input  logic [4:0]        trim_rise_vernier,
  input  logic [4:0]        trim_fall_vernier,
  input  logic [10:0]       trim_fire_phase,
  input  logic              trim_enable,
  input  logic              trim_parity_error,
  output logic              busy,
  output logic              parity_fault,
  output logic              dwell_fault,
  output logic [31:0]       write_select,
  output logic              write_arm,
  output logic [2:0]        write_next_rail,
  output logic              write_switch,
  output logic [10:0]       write_edge_tick,
  output logic [1:0]        write_edge_class,
  output logic [3:0]        write_step,
  output logic              write_last
);

  localparam logic [13:0] MINUS_MIN_DWELL = -14'd40;

  // Carry word of a carry-save step, without its low bit
  function automatic logic [12:0] majority(
    input logic [13:0] a,
    input logic [13:0] b,
    input logic [13:0] c
  );
    return (a[12:0] & b[12:0]) | (a[12:0] & c[12:0]) | (b[12:0] & c[12:0]);
  endfunction

  // Two-word add with a Kogge-Stone carry
  function automatic logic [13:0] prefix_add(
    input logic [13:0] a,
    input logic [13:0] b
  );
    logic [13:0] carry;
    logic [13:0] propagate;
    carry     = a & b;
    propagate = a ^ b;
    for (int level = 0; level < 4; level++) begin
      carry     = carry | (propagate & (carry << (1 << level)));
      propagate = propagate & (propagate << (1 << level));
    end
    return a ^ b ^ {carry[12:0], 1'b0};
  endfunction

  // Pick stage
  logic               pick_clock;
  logic [31:0]        above_last;
  logic [31:0]        above_next;
  logic [31:0]        pending;
  logic [63:0]        candidates;
  logic [63:0]        prefix;
  logic [63:0]        lower;
  logic [63:0]        first;
  logic [4:0]         pick_channel;
  logic [3:0]         pick_step;
  logic [3:0]         pick_next_step;
  logic               pick_preload;

  // Read stage
  logic               read_valid;
  logic [4:0]         read_channel;
  logic [3:0]         read_step;
  logic               read_preload;

  // Transport stage
  logic               transport_valid;
  logic [4:0]         transport_channel;
  logic [3:0]         transport_step;
  logic               transport_preload;
  logic [10:0]        transport_edge_tick;
  logic [1:0]         transport_edge_class;

  // Compute stage
  logic               compute_valid;
  logic [4:0]         compute_channel;
  logic [3:0]         compute_step;
  logic               compute_preload;
  logic [10:0]        compute_edge_tick;
  logic [1:0]         compute_edge_class;
  logic [1:0]         compute_grey;
  logic [13:0]        rise_vernier;
  logic [13:0]        fall_vernier;
  logic [13:0]        next_vernier;
  logic [13:0]        pending_vernier;
  logic [13:0]        dwell_term;
  logic [13:0]        base_tick;
  logic [13:0]        phase_term;
  logic [13:0]        delta_sum;
  logic [13:0]        delta_carry;
  logic [13:0]        tick_sum;
  logic [13:0]        tick_carry;
  logic [13:0]        length_sum;
  logic [13:0]        length_carry;
  logic [13:0]        phase_sum;
  logic [13:0]        phase_carry;
  logic [13:0]        dwell_sum;
  logic [13:0]        dwell_carry;
  logic [13:0]        next_tick;
  logic [13:0]        length_margin;
  logic [13:0]        dwell_margin;
  logic               parity_error;
  logic               disabled;
  logic               beyond_length;
  logic               short_dwell;
  logic               finish;

  // Write stage
  logic               write_valid;
  logic [4:0]         write_channel;

  // ==========================================================================
  // Pick
  // ==========================================================================

  // Round robin over a doubled vector. The requests above the last pick sit
  // in the low half, so they win over the full set in the high half.
  assign pending    = request & {32{run}};
  assign candidates = {pending, pending & above_last};

  always_comb begin
    prefix = candidates;
    for (int level = 0; level < 6; level++) begin
      prefix = prefix | (prefix << (1 << level));
    end
  end

  assign lower      = {prefix[62:0], 1'b0};
  assign first      = candidates & ~lower;
  assign grant      = first[31:0] | first[63:32];
  assign pick_valid = prefix[63];

  // Channels above this pick
  assign above_next = lower[32] ? lower[31:0] : lower[63:32];

  seq_clock_gate u_pick_gate (
    .clock       (clk_core),
    .enable      (pick_valid),
    .test_enable (scan_en),
    .gated_clock (pick_clock)
  );

  always_ff @(posedge pick_clock or negedge rst_n) begin
    if (!rst_n) begin
      above_last <= '1;
    end else begin
      above_last <= above_next;
    end
  end

  // Picked channel and step
  always_comb begin
    pick_channel = '0;
    pick_step    = '0;
    for (int c = 0; c < 32; c++) begin
      pick_channel = pick_channel | ({5{grant[c]}} & 5'(c));
      pick_step    = pick_step | ({4{grant[c]}} & step[c]);
    end
  end

  // SRAM addresses
  assign pick_next_step = pick_step + 4'd1;
  assign pick_preload   = (pick_step == 4'd0);
  assign step_address   = {pick_channel, pick_next_step};
  assign trim_address   = {pick_channel, 4'd0};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    read_channel <= pick_channel;
    read_step    <= pick_next_step;
    read_preload <= pick_preload;
  end

  // ==========================================================================
  // State multiplexers
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      transport_valid <= 1'b0;
      compute_valid   <= 1'b0;
    end else begin
      transport_valid <= read_valid;
      compute_valid   <= transport_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    transport_channel    <= read_channel;
    transport_step       <= read_step;
    transport_preload    <= read_preload;
    transport_edge_tick  <= edge_tick[read_channel];
    transport_edge_class <= edge_class[read_channel];
  end

  always_ff @(posedge clk_core) begin
    compute_channel    <= transport_channel;
    compute_step       <= transport_step;
    compute_preload    <= transport_preload;
    compute_edge_tick  <= transport_edge_tick;
    compute_edge_class <= transport_edge_class;
  end

  // The grey level is taken a cycle later than the rest, which gives the swap
  // at the trigger a cycle of margin before the first preload reads it.
  always_ff @(posedge clk_core) begin
    compute_grey <= grey_front[transport_channel];
  end

  // ==========================================================================
  // Compute
  // ==========================================================================

  // Verniers
  assign rise_vernier = {{9{trim_rise_vernier[4]}}, trim_rise_vernier};
  assign fall_vernier = {{9{trim_fall_vernier[4]}}, trim_fall_vernier};

  always_comb begin
    case (step_edge_class)
      2'd1:    next_vernier = rise_vernier;
      2'd2:    next_vernier = fall_vernier;
      default: next_vernier = '0;
    endcase
  end

  always_comb begin
    case ({compute_preload, compute_edge_class})
      3'b001:  pending_vernier = rise_vernier;
      3'b010:  pending_vernier = fall_vernier;
      default: pending_vernier = '0;
    endcase
  end

  // Operands, 14 bits two's complement
  assign dwell_term = {3'd0, step_dwell};
  assign base_tick  = compute_preload ? {3'd0, trim_fire_phase} : {3'd0, compute_edge_tick};
  assign phase_term = compute_preload ? {3'd0, trim_fire_phase} : 14'd0;

  // The sums stay in carry-save form until one prefix adder each, because a
  // ripple carry over 14 bits does not fit the cycle at the slow corner.
  // Each subtraction puts its +1 into the free low bit of a carry word.

  // dwell + next vernier - pending vernier
  assign delta_sum   = dwell_term ^ next_vernier ^ ~pending_vernier;
  assign delta_carry = {majority(dwell_term, next_vernier, ~pending_vernier), 1'b1};

  // Next edge tick
  assign tick_sum   = delta_sum ^ delta_carry ^ base_tick;
  assign tick_carry = {majority(delta_sum, delta_carry, base_tick), 1'b0};
  assign next_tick  = prefix_add(tick_sum, tick_carry);

  // Next edge tick - length
  assign length_sum    = tick_sum ^ tick_carry ^ ~{3'd0, length};
  assign length_carry  = {majority(tick_sum, tick_carry, ~{3'd0, length}), 1'b1};
  assign length_margin = prefix_add(length_sum, length_carry);

  // Next edge tick - base - 40, base 0 in the preload
  assign phase_sum    = delta_sum ^ delta_carry ^ phase_term;
  assign phase_carry  = {majority(delta_sum, delta_carry, phase_term), 1'b0};
  assign dwell_sum    = phase_sum ^ phase_carry ^ MINUS_MIN_DWELL;
  assign dwell_carry  = {majority(phase_sum, phase_carry, MINUS_MIN_DWELL), 1'b0};
  assign dwell_margin = prefix_add(dwell_sum, dwell_carry);

  // Write-back rules, first match wins
  assign parity_error  = trim_parity_error | (step_parity_error & trim_enable);
  assign disabled      = compute_preload & ~trim_enable;
  assign beyond_length = ~length_margin[13];
  assign short_dwell   = dwell_margin[13];
  assign finish        = parity_error | disabled | beyond_length | short_dwell;

  assign parity_fault = compute_valid & parity_error;
  assign dwell_fault  = compute_valid & ~parity_error & ~disabled & ~beyond_length & short_dwell;

  // ==========================================================================
  // Write-back
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= compute_valid;
    end
  end

  // The step is forced to 0 while no write-back is valid, so the start pulse
  // loads step 0 into every channel.
  always_ff @(posedge clk_core) begin
    write_channel    <= compute_channel;
    write_arm        <= ~finish;
    write_next_rail  <= step_rail;
    write_switch     <= step_grey_mask[compute_grey];
    write_edge_tick  <= next_tick[10:0];
    write_edge_class <= step_edge_class;
    write_step       <= compute_step & {4{compute_valid}};
    write_last       <= step_last | (compute_step == 4'd15);
  end

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      write_select[c] = write_valid & (write_channel == 5'(c));
    end
  end

  assign busy = read_valid | transport_valid | compute_valid;

endmodule
