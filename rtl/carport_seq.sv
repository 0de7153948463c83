// ============================================================================
// carport_seq.sv : stepped-rail drive sequencer, top level
// ============================================================================

module carport_seq #(
  parameter int NUM_BANKS = 8
) (
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic                      clk_data,
  input  logic                      rst_data_n,
  input  logic                      clk_reg,
  input  logic                      rst_reg_n,
  output logic [3*32*NUM_BANKS-1:0] rail_sel,
  input  logic                      fire_trig,
  output logic                      fault_parity,
  output logic                      fault_dwell,
  input  logic                      pd_valid,
  input  logic                      pd_last,
  input  logic [31:0]               pd_data,
  output logic                      pd_ready,
  input  logic                      reg_req,
  input  logic                      reg_write,
  input  logic [15:0]               reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic [31:0]               reg_rdata,
  input  logic                      scan_en,
  input  logic                      scan_mode,
  input  logic [15:0]               scan_in,
  output logic [15:0]               scan_out
);

  // Resets
  logic                    core_reset_n;
  logic                    core_stop_n;
  logic                    core_hold;
  logic                    core_data_clear_n;
  logic                    core_reg_clear_n;
  logic                    core_data_hold;
  logic                    data_reset_n;
  logic                    data_clear_n;
  logic                    data_port_n;
  logic                    data_core_closing;
  logic                    data_core_hold;
  logic                    reg_clear_n;
  logic                    reg_port_n;
  logic                    reg_output_n;
  logic                    reg_core_closing;

  // Fire control to banks
  logic [10:0]             fire_tick;
  logic                    fire_run;
  logic                    fire_start;
  logic                    fire_idle;
  logic [1:0]              fire_state;

  // Grey broadcast
  logic                    grey_valid;
  logic [3:0]              grey_word;
  logic [31:0]             grey_data;
  logic                    grey_swap;
  logic                    grey_clear;

  // Register access
  logic [10:0]             length;
  logic [7:2]              clear;
  logic [NUM_BANKS-1:0]    access_valid;
  logic                    access_write;
  logic [8:0]              access_word;
  logic [31:0]             access_wdata;
  logic [NUM_BANKS-1:0]    access_done;
  logic [NUM_BANKS-1:0]    access_refused;
  logic [32*NUM_BANKS-1:0] access_rdata;

  // Bank state and events
  logic [NUM_BANKS-1:0]    bank_busy;
  logic [NUM_BANKS-1:0]    bank_done;
  logic [NUM_BANKS-1:0]    parity_event;
  logic [NUM_BANKS-1:0]    dwell_event;

  // Status bits
  logic                    parity_flag;
  logic                    dwell_flag;
  logic                    overrun_flag;
  logic                    underrun_flag;
  logic                    frame_error_flag;

  // ==========================================================================
  // Reset control
  // ==========================================================================

  seq_reset_control u_reset_control (
    .clk_core          (clk_core),
    .clk_data          (clk_data),
    .clk_reg           (clk_reg),
    .rst_core_n        (rst_core_n),
    .rst_data_n        (rst_data_n),
    .rst_reg_n         (rst_reg_n),
    .scan_mode         (scan_mode),
    .core_reset_n      (core_reset_n),
    .core_stop_n       (core_stop_n),
    .core_hold         (core_hold),
    .core_data_clear_n (core_data_clear_n),
    .core_reg_clear_n  (core_reg_clear_n),
    .core_data_hold    (core_data_hold),
    .data_reset_n      (data_reset_n),
    .data_clear_n      (data_clear_n),
    .data_port_n       (data_port_n),
    .data_core_closing (data_core_closing),
    .data_core_hold    (data_core_hold),
    .reg_clear_n       (reg_clear_n),
    .reg_port_n        (reg_port_n),
    .reg_output_n      (reg_output_n),
    .reg_core_closing  (reg_core_closing)
  );

  // ==========================================================================
  // Fire control
  // ==========================================================================

  seq_fire_control #(
    .NUM_BANKS (NUM_BANKS)
  ) u_fire_control (
    .clk_core     (clk_core),
    .rst_n        (core_reset_n),
    .stop_n       (core_stop_n),
    .fire_trig    (fire_trig),
    .length       (length),
    .bank_busy    (bank_busy),
    .bank_done    (bank_done),
    .parity_event (parity_event),
    .dwell_event  (dwell_event),
    .clear        (clear[4:2]),
    .fire_tick    (fire_tick),
    .fire_run     (fire_run),
    .fire_start   (fire_start),
    .fire_idle    (fire_idle),
    .state        (fire_state),
    .parity_flag  (parity_flag),
    .dwell_flag   (dwell_flag),
    .overrun_flag (overrun_flag),
    .fault_parity (fault_parity),
    .fault_dwell  (fault_dwell)
  );

  // ==========================================================================
  // Print-data receiver
  // ==========================================================================

  // The swap rides with the start, as a token in the word stream.
  seq_print_rx #(
    .FRAME_WORDS (2 * NUM_BANKS)
  ) u_print_rx (
    .clk_data         (clk_data),
    .data_reset_n     (data_reset_n),
    .data_clear_n     (data_clear_n),
    .data_port_n      (data_port_n),
    .core_closing     (data_core_closing),
    .core_hold        (data_core_hold),
    .pd_valid         (pd_valid),
    .pd_last          (pd_last),
    .pd_data          (pd_data),
    .pd_ready         (pd_ready),
    .clk_core         (clk_core),
    .core_reset_n     (core_reset_n),
    .core_clear_n     (core_data_clear_n),
    .data_hold        (core_data_hold),
    .swap             (fire_start),
    .clear            (clear[6:5]),
    .underrun_flag    (underrun_flag),
    .frame_error_flag (frame_error_flag),
    .grey_valid       (grey_valid),
    .grey_word        (grey_word),
    .grey_data        (grey_data),
    .grey_swap        (grey_swap),
    .grey_clear       (grey_clear)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  seq_reg_port #(
    .NUM_BANKS (NUM_BANKS)
  ) u_reg_port (
    .clk_reg        (clk_reg),
    .reg_clear_n    (reg_clear_n),
    .reg_port_n     (reg_port_n),
    .reg_output_n   (reg_output_n),
    .core_closing   (reg_core_closing),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk_core       (clk_core),
    .core_reset_n   (core_reset_n),
    .core_clear_n   (core_reg_clear_n),
    .core_hold      (core_hold),
    .status         ({frame_error_flag, underrun_flag, overrun_flag, dwell_flag, parity_flag, fire_state}),
    .length         (length),
    .clear          (clear),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_word    (access_word),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_refused (access_refused),
    .access_rdata   (access_rdata)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    seq_bank #(
      .BANK (b)
    ) u_bank (
      .clk_core       (clk_core),
      .rst_n          (core_reset_n),
      .stop_n         (core_stop_n),
      .scan_en        (scan_en),
      .fire_tick      (fire_tick),
      .fire_run       (fire_run),
      .fire_start     (fire_start),
      .fire_idle      (fire_idle),
      .length         (length),
      .grey_valid     (grey_valid),
      .grey_word      (grey_word),
      .grey_data      (grey_data),
      .grey_swap      (grey_swap),
      .grey_clear     (grey_clear),
      .access_valid   (access_valid[b]),
      .access_write   (access_write),
      .access_word    (access_word),
      .access_wdata   (access_wdata),
      .access_done    (access_done[b]),
      .access_refused (access_refused[b]),
      .access_rdata   (access_rdata[32*b +: 32]),
      .bank_busy      (bank_busy[b]),
      .bank_done      (bank_done[b]),
      .parity_event   (parity_event[b]),
      .dwell_event    (dwell_event[b]),
      .rail_sel       (rail_sel[96*b +: 96])
    );
  end

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The flow inserts the chains and connects scan_in and scan_out.
  assign scan_out = '0;

endmodule
