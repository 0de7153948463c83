// ============================================================================
// seq_bank_memory.sv : bank SRAM, port faces and transport
// ============================================================================

module seq_bank_memory (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        idle,
  input  logic        pick_valid,
  input  logic [8:0]  step_address,
  input  logic [8:0]  trim_address,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [8:0]  access_word,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic        access_refused,
  output logic [31:0] access_rdata,
  output logic [2:0]  step_rail,
  output logic [10:0] step_dwell,
  output logic [3:0]  step_grey_mask,
  output logic [1:0]  step_edge_class,
  output logic        step_last,
  output logic        step_parity_error,
  output logic [4:0]  trim_rise_vernier,
  output logic [4:0]  trim_fall_vernier,
  output logic [10:0] trim_fire_phase,
  output logic        trim_enable,
  output logic        trim_parity_error
);

  logic        access_accept;
  logic        port0_enable;
  logic        port0_write;
  logic [8:0]  port0_address;
  logic [31:0] port0_read_data;
  logic [31:0] port1_read_data;
  logic [31:0] port0_word;
  logic        port0_parity_error;
  logic [21:0] trim_word;
  logic        port1_parity_error;
  logic        access_pending;
  logic        access_found_busy;
  logic        access_reading;
  logic        access_read_done;

  // ==========================================================================
  // Port 0 multiplexer
  // ==========================================================================

  // Register-port accesses are taken only in idle, when no pick can come, so
  // the bank copy of idle alone selects the access.
  assign access_accept = access_valid & idle;
  assign port0_enable  = pick_valid | access_accept;
  assign port0_write   = access_accept & access_write;
  assign port0_address = access_accept ? access_word : step_address;

  seq_sram u_sram (
    .clock            (clk_core),
    .port0_enable     (port0_enable),
    .port0_write      (port0_write),
    .port0_address    (port0_address),
    .port0_write_data (access_wdata),
    .port0_read_data  (port0_read_data),
    .port1_enable     (pick_valid),
    .port1_address    (trim_address),
    .port1_read_data  (port1_read_data)
  );

  // ==========================================================================
  // Port faces
  // ==========================================================================

  // Step or register word
  always_ff @(posedge clk_core) begin
    port0_word         <= port0_read_data;
    port0_parity_error <= ^port0_read_data;
  end

  // Trim word
  always_ff @(posedge clk_core) begin
    trim_word          <= port1_read_data[21:0];
    port1_parity_error <= ^port1_read_data;
  end

  // ==========================================================================
  // Transport
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    step_rail         <= port0_word[2:0];
    step_dwell        <= port0_word[13:3];
    step_grey_mask    <= port0_word[17:14];
    step_edge_class   <= port0_word[19:18];
    step_last         <= port0_word[20];
    step_parity_error <= port0_parity_error;
  end

  always_ff @(posedge clk_core) begin
    trim_rise_vernier <= trim_word[4:0];
    trim_fall_vernier <= trim_word[9:5];
    trim_fire_phase   <= trim_word[20:10];
    trim_enable       <= trim_word[21];
    trim_parity_error <= port1_parity_error;
  end

  // ==========================================================================
  // Register-port completion
  // ==========================================================================

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      access_pending    <= 1'b0;
      access_found_busy <= 1'b0;
      access_reading    <= 1'b0;
      access_done       <= 1'b0;
      access_refused    <= 1'b0;
      access_read_done  <= 1'b0;
    end else begin
      access_pending    <= access_valid;
      access_found_busy <= access_valid & ~idle;
      access_reading    <= access_accept & ~access_write;
      access_done       <= access_pending;
      access_refused    <= access_found_busy;
      access_read_done  <= access_reading;
    end
  end

  assign access_rdata = port0_word & {32{access_read_done}};

endmodule
