// ============================================================================
// seq_bank.sv : bank of 32 channels with refill and SRAM
// ============================================================================

module seq_bank #(
  parameter int BANK = 0
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        stop_n,
  input  logic        scan_en,
  input  logic [10:0] fire_tick,
  input  logic        fire_run,
  input  logic        fire_start,
  input  logic        fire_idle,
  input  logic [10:0] length,
  input  logic        grey_valid,
  input  logic [3:0]  grey_word,
  input  logic [31:0] grey_data,
  input  logic        grey_swap,
  input  logic        grey_clear,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [8:0]  access_word,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic        access_refused,
  output logic [31:0] access_rdata,
  output logic        bank_busy,
  output logic        bank_done,
  output logic        parity_event,
  output logic        dwell_event,
  output logic [95:0] rail_sel
);

  localparam logic [3:0] LOW_WORD  = 4'(2 * BANK);
  localparam logic [3:0] HIGH_WORD = 4'(2 * BANK + 1);

  // Fire control copies
  logic [10:0]       tick;
  logic              run;
  logic              start;
  logic              idle;

  // Grey broadcast
  logic              grey_low;
  logic              grey_high;
  logic [31:0]       grey_level;
  logic              grey_swap_bank;
  logic              grey_clear_bank;

  // Channels
  logic [31:0][2:0]  rail;
  logic [31:0]       request;
  logic [31:0]       done;
  logic [31:0][3:0]  step;
  logic [31:0][10:0] edge_tick;
  logic [31:0][1:0]  edge_class;
  logic [31:0][1:0]  grey_front;

  // Refill
  logic [31:0]       grant;
  logic              pick_valid;
  logic [8:0]        step_address;
  logic [8:0]        trim_address;
  logic              refill_busy;
  logic              parity_fault;
  logic              dwell_fault;
  logic [31:0]       write_select;
  logic              write_arm;
  logic [2:0]        write_next_rail;
  logic              write_switch;
  logic [10:0]       write_edge_tick;
  logic [1:0]        write_edge_class;
  logic [3:0]        write_step;
  logic              write_last;

  // Transport
  logic [2:0]        step_rail;
  logic [10:0]       step_dwell;
  logic [3:0]        step_grey_mask;
  logic [1:0]        step_edge_class;
  logic              step_last;
  logic              step_parity_error;
  logic [4:0]        trim_rise_vernier;
  logic [4:0]        trim_fall_vernier;
  logic [10:0]       trim_fire_phase;
  logic              trim_enable;
  logic              trim_parity_error;

  // ==========================================================================
  // Bank registers
  // ==========================================================================

  // Fire control copies
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      run   <= 1'b0;
      start <= 1'b0;
      idle  <= 1'b1;
    end else begin
      run   <= fire_run;
      start <= fire_start;
      idle  <= fire_idle;
    end
  end

  always_ff @(posedge clk_core) begin
    tick <= fire_tick;
  end

  // Grey broadcast
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      grey_low        <= 1'b0;
      grey_high       <= 1'b0;
      grey_swap_bank  <= 1'b0;
      grey_clear_bank <= 1'b0;
    end else begin
      grey_low        <= grey_valid & (grey_word == LOW_WORD);
      grey_high       <= grey_valid & (grey_word == HIGH_WORD);
      grey_swap_bank  <= grey_swap;
      grey_clear_bank <= grey_clear;
    end
  end

  always_ff @(posedge clk_core) begin
    grey_level <= grey_data;
  end

  // Status and fault events
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      bank_busy    <= 1'b0;
      bank_done    <= 1'b0;
      parity_event <= 1'b0;
      dwell_event  <= 1'b0;
    end else begin
      bank_busy    <= run | (|request) | refill_busy;
      bank_done    <= &done;
      parity_event <= parity_fault;
      dwell_event  <= dwell_fault;
    end
  end

  assign rail_sel = rail;

  // ==========================================================================
  // Channels
  // ==========================================================================

  for (genvar c = 0; c < 32; c++) begin : g_channel
    localparam int SLOT = c % 16;

    logic grey_load;

    if (c < 16) begin : g_low
      assign grey_load = grey_low;
    end else begin : g_high
      assign grey_load = grey_high;
    end

    seq_channel u_channel (
      .clk_core         (clk_core),
      .rst_n            (rst_n),
      .stop_n           (stop_n),
      .scan_en          (scan_en),
      .tick             (tick),
      .run              (run),
      .start            (start),
      .grant            (grant[c]),
      .write_select     (write_select[c]),
      .write_arm        (write_arm),
      .write_next_rail  (write_next_rail),
      .write_switch     (write_switch),
      .write_edge_tick  (write_edge_tick),
      .write_edge_class (write_edge_class),
      .write_step       (write_step),
      .write_last       (write_last),
      .grey_load        (grey_load),
      .grey_level       (grey_level[2*SLOT+1:2*SLOT]),
      .grey_swap        (grey_swap_bank),
      .grey_clear       (grey_clear_bank),
      .rail             (rail[c]),
      .request          (request[c]),
      .done             (done[c]),
      .step             (step[c]),
      .edge_tick        (edge_tick[c]),
      .edge_class       (edge_class[c]),
      .grey_front       (grey_front[c])
    );
  end

  // ==========================================================================
  // Refill engine
  // ==========================================================================

  seq_refill u_refill (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .run               (run),
    .length            (length),
    .request           (request),
    .step              (step),
    .edge_tick         (edge_tick),
    .edge_class        (edge_class),
    .grey_front        (grey_front),
    .grant             (grant),
    .pick_valid        (pick_valid),
    .step_address      (step_address),
    .trim_address      (trim_address),
    .step_rail         (step_rail),
    .step_dwell        (step_dwell),
    .step_grey_mask    (step_grey_mask),
    .step_edge_class   (step_edge_class),
    .step_last         (step_last),
    .step_parity_error (step_parity_error),
    .trim_rise_vernier (trim_rise_vernier),
    .trim_fall_vernier (trim_fall_vernier),
    .trim_fire_phase   (trim_fire_phase),
    .trim_enable       (trim_enable),
    .trim_parity_error (trim_parity_error),
    .busy              (refill_busy),
    .parity_fault      (parity_fault),
    .dwell_fault       (dwell_fault),
    .write_select      (write_select),
    .write_arm         (write_arm),
    .write_next_rail   (write_next_rail),
    .write_switch      (write_switch),
    .write_edge_tick   (write_edge_tick),
    .write_edge_class  (write_edge_class),
    .write_step        (write_step),
    .write_last        (write_last)
  );

  // ==========================================================================
  // Bank memory
  // ==========================================================================

  seq_bank_memory u_memory (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .idle              (idle),
    .pick_valid        (pick_valid),
    .step_address      (step_address),
    .trim_address      (trim_address),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_word       (access_word),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_refused    (access_refused),
    .access_rdata      (access_rdata),
    .step_rail         (step_rail),
    .step_dwell        (step_dwell),
    .step_grey_mask    (step_grey_mask),
    .step_edge_class   (step_edge_class),
    .step_last         (step_last),
    .step_parity_error (step_parity_error),
    .trim_rise_vernier (trim_rise_vernier),
    .trim_fall_vernier (trim_fall_vernier),
    .trim_fire_phase   (trim_fire_phase),
    .trim_enable       (trim_enable),
    .trim_parity_error (trim_parity_error)
  );

endmodule
