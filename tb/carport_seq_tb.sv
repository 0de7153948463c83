// =============================================================================
// carport_seq_tb.sv : self-checking testbench of carport_seq
// =============================================================================

`timescale 1ns/1ps

module carport_seq_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int          CHANNELS      = 256;
  localparam int          RAIL_BITS     = 3 * CHANNELS;
  localparam int          PROGRAM_WORDS = 1 << 17;
  localparam int          HEADER_WORDS  = 5;
  localparam int          MAX_ERRORS    = 10;
  localparam logic [31:0] MAGIC         = 32'hCA5E7B01;
  localparam longint      NEVER         = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam realtime     DATA_PERIOD   = 16.0;
  localparam realtime     REG_PERIOD    = 40.0;
  localparam int          CLOSE_EDGES   = 3;

  // register map
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_CLEAR  = 16'h0003;
  localparam logic [31:0] OVERRUN     = 32'h10;
  localparam logic [31:0] UNDERRUN    = 32'h20;
  localparam logic [31:0] REFUSED     = 32'h80;

  // program opcodes
  localparam logic [7:0] OP_END           = 8'h00;
  localparam logic [7:0] OP_WRITE         = 8'h01;
  localparam logic [7:0] OP_READ          = 8'h02;
  localparam logic [7:0] OP_READ_EITHER   = 8'h03;
  localparam logic [7:0] OP_START_WRITE   = 8'h04;
  localparam logic [7:0] OP_START_READ    = 8'h05;
  localparam logic [7:0] OP_REGISTER_WAIT = 8'h06;
  localparam logic [7:0] OP_FRAME         = 8'h07;
  localparam logic [7:0] OP_STREAM_WAIT   = 8'h08;
  localparam logic [7:0] OP_WAIT_WORDS    = 8'h09;
  localparam logic [7:0] OP_FIRE          = 8'h0A;
  localparam logic [7:0] OP_WAIT_END      = 8'h0B;
  localparam logic [7:0] OP_WAIT_CORE     = 8'h0C;
  localparam logic [7:0] OP_WAIT_TRIGGER  = 8'h0D;
  localparam logic [7:0] OP_RESET         = 8'h0E;
  localparam logic [7:0] OP_CHECK_WRITE   = 8'h10;
  localparam logic [7:0] OP_CHECK_READ    = 8'h11;
  localparam logic [7:0] OP_TRIGGER_LEVEL = 8'h12;
  localparam logic [7:0] OP_LAST_READ     = 8'h13;
  localparam logic [7:0] OP_PINS          = 8'h14;
  localparam logic [7:0] OP_NOTE          = 8'h16;
  localparam logic [7:0] OP_START_HELD    = 8'h17;
  localparam logic [7:0] OP_REG_PERIOD    = 8'h18;

  // fire modes and flags
  localparam int ACCEPT      = 0;
  localparam int EITHER      = 1;
  localparam int IGNORE      = 2;
  localparam int FIRE_OFFSET = 'h10;
  localparam int FIRE_COUNT  = 'h20;
  localparam int FIRE_HOLD   = 'h40;
  localparam int FIRE_DATA_RESET = 'h80;
  localparam int FRAME_EITHER    = 3;

  // reset domains and anchors
  localparam int DOMAIN_CORE    = 1;
  localparam int DOMAIN_DATA    = 2;
  localparam int DOMAIN_REG     = 4;
  localparam int ANCHOR_REQUEST = 1;
  localparam int ANCHOR_WORD    = 2;
  localparam int ANCHOR_EDGE    = 3;

  // stream word control
  localparam int WORD_LAST        = 1;
  localparam int WORD_HOLD        = 2;
  localparam int WORD_AFTER_RESET = 4;

  // ===========================================================================
  // Clocks, resets and ports
  // ===========================================================================

  realtime core_period = 12.5;
  realtime data_phase  = 0.0;
  realtime reg_phase   = 0.0;
  realtime reg_period  = REG_PERIOD;

  logic clk_core   = 1'b0;
  logic clk_data   = 1'b0;
  logic clk_reg    = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_data_n = 1'b1;
  logic rst_reg_n  = 1'b1;

  logic        fire_trig = 1'b0;
  logic        pd_valid  = 1'b0;
  logic        pd_last   = 1'b0;
  logic [31:0] pd_data   = '0;
  logic        reg_req   = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        scan_en   = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in   = '0;

  wire [RAIL_BITS-1:0] rail_sel;
  wire                 fault_parity;
  wire                 fault_dwell;
  wire                 pd_ready;
  wire                 reg_ack;
  wire [31:0]          reg_rdata;
  wire [15:0]          scan_out;

  carport_seq dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_data     (clk_data),
    .rst_data_n   (rst_data_n),
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .rail_sel     (rail_sel),
    .fire_trig    (fire_trig),
    .fault_parity (fault_parity),
    .fault_dwell  (fault_dwell),
    .pd_valid     (pd_valid),
    .pd_last      (pd_last),
    .pd_data      (pd_data),
    .pd_ready     (pd_ready),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Program and verdict
  // ===========================================================================

  logic [31:0] program_words [PROGRAM_WORDS];
  int          program_length  = 0;
  int          pc              = 0;
  bit          loaded          = 1'b0;
  string       run_name        = "";
  string       folder          = "tb/vectors";
  bit          verbose         = 1'b0;
  bit          tracing         = 1'b0;
  int          note            = 0;
  longint      core_cycle      = 0;
  int          least_edges     = -1;
  realtime     counted_from    = 0.0;
  realtime     counted_to      = 0.0;
  int          errors          = 0;
  int          register_errors;
  int          stream_errors;
  bit          monitors_on     = 1'b0;
  logic        hold_frame      = 1'b0;

  register_port_monitor register_monitor (
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .rst_core_n (rst_core_n),
    .enable     (monitors_on),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .errors     (register_errors)
  );

  stream_monitor data_monitor (
    .clk_data   (clk_data),
    .rst_data_n (rst_data_n),
    .rst_core_n (rst_core_n),
    .enable     (monitors_on),
    .hold       (hold_frame),
    .pd_valid   (pd_valid),
    .pd_ready   (pd_ready),
    .errors     (stream_errors)
  );

  function automatic logic [31:0] next_word();
    next_word = program_words[pc];
    pc++;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %0.3f ns (part %0d): %s", $realtime, note, text);
  endfunction

  function automatic void finish_run();
    int total;
    total = errors + register_errors + stream_errors;
    if (total == 0) begin
      if (least_edges >= 0) begin
        $display("FIGURE edges_per_fire %0d", least_edges);
        $display("FIGURE fire_start_ns %0.1f", counted_from);
        $display("FIGURE fire_end_ns %0.1f", counted_to);
      end
      $display("FIGURE cycles %0d", core_cycle);
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in run %s", total, run_name);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  always @(errors or register_errors or stream_errors)
    if (errors + register_errors + stream_errors >= MAX_ERRORS)
      finish_run();

  // ===========================================================================
  // Start and watchdog
  // ===========================================================================

  initial begin : start
    string name;
    int seed;
    real period;
    for (int index = 0; index < PROGRAM_WORDS; index++)
      program_words[index] = '0;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    verbose = $test$plusargs("verbose");
    tracing = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    run_name = name;
    if ($value$plusargs("seed=%d", seed))
      run_name = $sformatf("%s_%0d", name, seed);
    void'($value$plusargs("vectors=%s", folder));
    $readmemh({folder, "/", run_name, ".hex"}, program_words);
    if (program_words[0] != MAGIC) begin
      fail($sformatf("%s/%s.hex is missing or not a bench program", folder, run_name));
      finish_run();
    end
    program_length = program_words[1];
    data_phase = program_words[3] / 1000.0;
    reg_phase = program_words[4] / 1000.0;
    loaded = 1'b1;

    // clocks
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(data_phase);
        forever #(DATA_PERIOD / 2.0) clk_data = ~clk_data;
      end
      begin
        #(reg_phase);
        forever #(reg_period / 2.0) clk_reg = ~clk_reg;
      end
    join_none
  end

  initial begin : watchdog
    wait (loaded);
    #(program_words[2] * 1000.0);
    fail($sformatf("watchdog: no end after %0d us", program_words[2]));
    finish_run();
  end

  // Falling edge N of clk_core is at N periods. A long wait is one delay, because waking
  // a process in every cycle costs as much simulation time as a large part of the block.
  task automatic wait_core_cycle(longint cycle);
    realtime due;
    due = cycle * core_period - core_period / 4.0;
    if (due > $realtime) begin
      #(due - $realtime);
      @(negedge clk_core);
    end
    while (core_cycle < cycle)
      @(negedge clk_core);
  endtask

  // ===========================================================================
  // Rail and fault checker
  // ===========================================================================

  logic [RAIL_BITS-1:0] expected         = '0;
  logic [RAIL_BITS-1:0] expected_ignored = '0;
  logic [RAIL_BITS-1:0] last_rails       = '0;
  bit                   checking         = 1'b0;
  bit                   core_window      = 1'b0;
  realtime              core_reset_at    = 0.0;
  int                   core_reset_edges = 0;

  // fire cycle in flight
  int     event_next      = 0;
  int     event_end       = 0;
  int     other_next      = 0;
  int     other_end       = 0;
  longint case_base       = 0;
  longint case_end        = 0;
  int     case_visible    = -1;
  int     case_seen       = 0;
  bit     case_counted    = 1'b0;
  bit     either_open     = 1'b0;
  bit     either_frame    = 1'b0;
  bit     either_accepted = 1'b0;
  bit     match_accepted  = 1'b1;
  bit     match_ignored   = 1'b1;

  // fault pins: level 0, 1 or 2 for either, then free from one cycle and 1 from another
  int     pin_level [2]  = '{0, 0};
  longint pin_free [2]   = '{NEVER, NEVER};
  longint pin_high [2]   = '{NEVER, NEVER};
  logic   last_pin [2]   = '{1'b0, 1'b0};
  bit     pin_may_fall   = 1'b0;

  function automatic int pin_expect(int pin);
    if (core_cycle >= pin_high[pin])
      return 1;
    if (core_cycle >= pin_free[pin])
      return 2;
    return pin_level[pin];
  endfunction

  function automatic string pin_name(int pin);
    return pin ? "fault_dwell" : "fault_parity";
  endfunction

  function automatic void check_pins();
    logic pins [2];
    pins[0] = fault_parity;
    pins[1] = fault_dwell;
    for (int pin = 0; pin < 2; pin++) begin
      int level;
      level = pin_expect(pin);
      if (core_window) begin
        if (pins[pin] && core_reset_edges > CLOSE_EDGES)
          fail($sformatf("%s is 1 after clk_core edge %0d of a core reset", pin_name(pin), core_reset_edges - 1));
        else if (pins[pin] && level == 0)
          fail($sformatf("%s is 1 in a core reset", pin_name(pin)));
      end else begin
        if (level != 2 && pins[pin] != level[0])
          fail($sformatf("%s is %0d, expected %0d (tick %0d)", pin_name(pin), pins[pin], level,
                         core_cycle - case_base - 3));
        if (last_pin[pin] && !pins[pin] && !pin_may_fall)
          fail($sformatf("%s fell without a CLEAR", pin_name(pin)));
      end
      last_pin[pin] = pins[pin];
    end
  endfunction

  function automatic void report_rails(logic [RAIL_BITS-1:0] want);
    int shown;
    shown = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (rail_sel[3 * channel +: 3] != want[3 * channel +: 3] && shown < 3) begin
        fail($sformatf("channel %0d drives rail %0d, expected %0d (tick %0d)", channel,
                       rail_sel[3 * channel +: 3], want[3 * channel +: 3], core_cycle - case_base - 3));
        shown++;
      end
  endfunction

  function automatic void report_closed_rails(string moment);
    int shown;
    shown = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (rail_sel[3 * channel +: 3] !== 0 && shown < 3) begin
        fail($sformatf("channel %0d drives rail %0d %s", channel, rail_sel[3 * channel +: 3], moment));
        shown++;
      end
  endfunction

  // The rails and fault pins must clear on the fall of rst_core_n, not at a clk_core edge. They
  // are sampled 1 ns after the fall, or halfway to the next rising edge when that is nearer.
  always @(negedge rst_core_n) begin : closed_at_assertion
    realtime gap;
    realtime delay;
    string   moment;
    gap = ($floor($realtime / core_period - 0.5) + 1.5) * core_period - $realtime;
    delay = gap > 1.0 ? 1.0 : gap / 2.0;
    if (verbose)
      $display("%0.3f ns: rst_core_n fell %0.3f ns before a clk_core edge", $realtime, gap);
    #(delay);
    moment = $sformatf("%0.3f ns after rst_core_n fell", delay);
    if (rail_sel !== '0)
      report_closed_rails(moment);
    if (fault_parity !== 1'b0)
      fail($sformatf("%s has not cleared %s", pin_name(0), moment));
    if (fault_dwell !== 1'b0)
      fail($sformatf("%s has not cleared %s", pin_name(1), moment));
  end

  // Outputs are sampled before the edge, so each value is the one of the cycle that ends.
  // An edge at the very instant the reset asserts is not counted.
  always @(posedge clk_core) begin
    if (core_window && $realtime > core_reset_at)
      core_reset_edges++;
    if (checking) begin

      // edges due in this cycle
      while (event_next < event_end &&
             case_base + 3 + longint'(program_words[event_next][26:16]) <= core_cycle) begin
        logic [31:0] item;
        int channel;
        item = program_words[event_next];
        channel = int'(item[10:3]);
        expected[3 * channel +: 3] = item[2:0];
        if (rail_sel[3 * channel +: 3] == item[2:0] && last_rails[3 * channel +: 3] != item[2:0])
          case_seen++;
        event_next++;
      end
      while (other_next < other_end &&
             case_base + 3 + longint'(program_words[other_next][26:16]) <= core_cycle) begin
        logic [31:0] item;
        item = program_words[other_next];
        expected_ignored[3 * int'(item[10:3]) +: 3] = item[2:0];
        other_next++;
      end

      // rails
      if (core_window && core_reset_edges > CLOSE_EDGES) begin
        if (rail_sel != 0)
          report_closed_rails($sformatf("after clk_core edge %0d of a core reset", core_reset_edges - 1));
      end else if (core_window) begin
        for (int channel = 0; channel < CHANNELS; channel++)
          if (rail_sel[3 * channel +: 3] != expected[3 * channel +: 3] && rail_sel[3 * channel +: 3] != 0)
            fail($sformatf("channel %0d drives rail %0d in a core reset", channel, rail_sel[3 * channel +: 3]));
      end else if (either_open) begin
        match_accepted &= rail_sel == expected;
        match_ignored &= rail_sel == expected_ignored;
        if (!match_accepted && !match_ignored) begin
          fail("the rails follow neither an accepted nor an ignored trigger");
          report_rails(expected);
          either_open = 1'b0;
        end
      end else if (rail_sel != expected)
        report_rails(expected);

      check_pins();
    end
    last_rails = rail_sel;
    core_cycle++;
  end

  // ===========================================================================
  // Register port requester
  // ===========================================================================

  typedef enum {REQUEST_IDLE, REQUEST_ACK, REQUEST_HELD, REQUEST_LOW} request_state_t;

  // Requests wait in a queue, so that a write costs the interpreter no turn and the
  // next request rises in the cycle in which reg_ack is seen low.
  request_state_t request_state     = REQUEST_IDLE;
  bit             queue_write [$];
  logic [15:0]    queue_addr [$];
  logic [31:0]    queue_data [$];
  int             queue_ticket [$];
  bit             queue_held [$];
  int             queued_requests   = 0;
  int             issued            = 0;
  int             finished          = 0;
  int             last_posted       = -1;
  int             raised_ticket     = -1;
  int             background_ticket = 0;
  logic [31:0]    answer            = '0;
  bit             answer_dropped    = 1'b0;
  bit             holding           = 1'b0;
  bit             held_reset        = 1'b0;
  bit             must_be_new [int];
  int             latest_write [int];

  function automatic void raise_request();
    reg_req = 1'b1;
    reg_write = queue_write.pop_front();
    reg_addr = queue_addr.pop_front();
    reg_wdata = queue_data.pop_front();
    raised_ticket = queue_ticket.pop_front();
    holding = queue_held.pop_front();
    held_reset = 1'b0;
    queued_requests--;
    answer_dropped = 1'b0;
    request_state = REQUEST_ACK;
  endfunction

  always @(negedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin

      // A held request stays high through the reset and must be performed again once the
      // port opens. Otherwise the requester shares rst_reg_n and gives up its transfer.
      if (holding && request_state != REQUEST_IDLE) begin
        held_reset = 1'b1;
        request_state = REQUEST_ACK;
      end else begin
        if (request_state == REQUEST_ACK)
          answer_dropped = 1'b1;
        if (request_state != REQUEST_IDLE)
          finished++;
        reg_req = 1'b0;
        request_state = REQUEST_IDLE;
      end
      finished += queued_requests;
      queued_requests = 0;
      queue_write.delete();
      queue_addr.delete();
      queue_data.delete();
      queue_ticket.delete();
      queue_held.delete();
    end else begin
      case (request_state)
        REQUEST_IDLE:
          if (queued_requests > 0 && !reg_ack)
            raise_request();
        REQUEST_ACK:
          if (reg_ack) begin
            answer = reg_rdata;
            if (reg_write && latest_write.exists(int'(reg_addr)) && latest_write[int'(reg_addr)] == raised_ticket)
              must_be_new[int'(reg_addr)] = 1'b1;
            if (reg_write && reg_rdata != 0)
              fail($sformatf("a write to %04x returned reg_rdata %08x", reg_addr, reg_rdata));
            if (holding && !held_reset)
              request_state = REQUEST_HELD;
            else begin
              reg_req = 1'b0;
              holding = 1'b0;
              request_state = REQUEST_LOW;
            end
          end
        REQUEST_HELD:
          ;
        REQUEST_LOW:
          if (!reg_ack) begin
            finished++;
            request_state = REQUEST_IDLE;
            if (queued_requests > 0)
              raise_request();
          end
      endcase
    end
  end

  // A core reset drops the open transfer, and a held request is then performed again. An
  // acknowledge that the closing port still gives is taken instead.
  always @(negedge rst_core_n)
    if (holding && request_state != REQUEST_IDLE) begin
      held_reset = 1'b1;
      request_state = REQUEST_ACK;
    end

  // the port must use nothing outside a request
  always @(negedge reg_req) begin
    reg_write = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
  end

  function automatic int register_post(bit write, logic [15:0] addr, logic [31:0] data, bit held = 1'b0);
    queue_held.push_back(held);
    queue_write.push_back(write);
    queue_addr.push_back(addr);
    queue_data.push_back(data);
    queue_ticket.push_back(issued);
    queued_requests++;
    if (write) begin
      must_be_new.delete(int'(addr));
      latest_write[int'(addr)] = issued;
    end
    issued++;
    return issued - 1;
  endfunction

  task automatic register_access(bit write, logic [15:0] addr, logic [31:0] data, output logic [31:0] value);
    int ticket;
    ticket = register_post(write, addr, data);
    wait (finished > ticket);
    if (answer_dropped)
      fail($sformatf("the access to %04x was dropped", addr));
    value = answer;
  endtask

  task automatic register_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, addr, data, ignored);
  endtask

  task automatic register_read(logic [15:0] addr, output logic [31:0] value);
    register_access(1'b0, addr, '0, value);
  endtask

  task automatic register_drain();
    wait (finished > last_posted);
  endtask

  // ===========================================================================
  // Print-data producer
  // ===========================================================================

  int          word_control [$];
  logic [31:0] word_data [$];
  int          queued_words       = 0;
  int          accepted_words     = 0;
  longint      accept_core_cycle  = -1000;
  int          gap_left           = -1;
  bit          taken              = 1'b0;
  bit          taken_hold         = 1'b0;
  bit          producer_mid_frame = 1'b0;

  // acceptance is judged on the values before the edge
  always @(posedge clk_data)
    if (pd_valid && pd_ready && rst_data_n) begin
      taken = 1'b1;
      taken_hold = (word_control[0] & WORD_HOLD) != 0;
      producer_mid_frame = (word_control[0] & WORD_LAST) == 0;
      void'(word_control.pop_front());
      void'(word_data.pop_front());
      queued_words--;
      accepted_words++;
      accept_core_cycle = core_cycle;
    end

  always @(negedge clk_data or negedge rst_data_n) begin
    if (!rst_data_n) begin
      pd_valid = 1'b0;
      taken = 1'b0;
      gap_left = -1;
    end else begin
      if (taken) begin
        pd_valid = 1'b0;
        taken = 1'b0;
        gap_left = -1;
        if (taken_hold)
          hold_frame = 1'b1;
      end
      if (!pd_valid && queued_words > 0 && (word_control[0] & WORD_AFTER_RESET) == 0) begin
        if (gap_left < 0)
          gap_left = (word_control[0] >> 8) & 'hFF;
        if (gap_left == 0) begin
          pd_valid = 1'b1;
          pd_data = word_data[0];
          pd_last = (word_control[0] & WORD_LAST) != 0;
        end else
          gap_left--;
      end
    end
  end

  // the stream must use nothing outside a valid word
  always @(negedge pd_valid) begin
    pd_data = $urandom;
    pd_last = 1'($urandom);
  end

  // the producer shares rst_data_n, so a frame in progress is given up
  function automatic void abandon_frame();
    if (producer_mid_frame) begin
      while (queued_words > 0) begin
        int control;
        control = word_control.pop_front();
        void'(word_data.pop_front());
        queued_words--;
        if (control & WORD_LAST)
          break;
      end
    end
    producer_mid_frame = 1'b0;
  endfunction

  function automatic void release_waiting_words();
    for (int index = 0; index < queued_words; index++)
      word_control[index] = word_control[index] & ~WORD_AFTER_RESET;
  endfunction

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic release_core(realtime at);
    #(at - $realtime);
    rst_core_n = 1'b1;
    core_window = 1'b0;
    expected = '0;
    event_next = event_end;
    other_next = other_end;
    case_visible = -1;
    case_counted = 1'b0;
    either_open = 1'b0;
    pin_level = '{0, 0};
    pin_free = '{NEVER, NEVER};
    pin_high = '{NEVER, NEVER};
    pin_may_fall = 1'b0;
    hold_frame = 1'b0;
  endtask

  task automatic release_data(realtime at);
    #(at - $realtime);
    rst_data_n = 1'b1;
  endtask

  task automatic data_reset_at(realtime at, realtime length);
    #(at - $realtime);
    rst_data_n = 1'b0;
    abandon_frame();
    hold_frame = 1'b0;
    #(length);
    rst_data_n = 1'b1;
    release_waiting_words();
  endtask

  task automatic release_register(realtime at);
    #(at - $realtime);
    rst_reg_n = 1'b1;
  endtask

  // The resets assert together and each is released after its own length
  task automatic apply_reset(int domains, int anchor, int cycles, int fraction_ps, int core_ps, int data_ps,
                             int register_ps);
    realtime start;

    // anchor
    if (anchor == ANCHOR_REQUEST) begin
      wait (raised_ticket >= background_ticket);
      @(posedge clk_core);
    end else if (anchor == ANCHOR_WORD)
      @(posedge clk_core);
    else if (anchor == ANCHOR_EDGE) begin
      wait (raised_ticket >= background_ticket);
      @(posedge clk_reg);
      if (verbose)
        $display("%0.3f ns: request sampled, clk_reg edge %0.3f ns after clk_core", $realtime,
                 $realtime - ($floor($realtime / core_period - 0.5) + 0.5) * core_period);
    end else
      register_drain();
    #(cycles * core_period + fraction_ps / 1000.0);

    // assert
    start = $realtime;
    if (domains & DOMAIN_CORE) begin
      rst_core_n = 1'b0;
      core_window = 1'b1;
      core_reset_at = start;
      core_reset_edges = 0;
      pin_may_fall = 1'b1;
      hold_frame = 1'b0;
    end
    if (domains & DOMAIN_DATA) begin
      rst_data_n = 1'b0;
      abandon_frame();
      hold_frame = 1'b0;
    end
    if (domains & DOMAIN_REG)
      rst_reg_n = 1'b0;

    // release
    fork
      if (domains & DOMAIN_CORE) release_core(start + core_ps / 1000.0);
      if (domains & DOMAIN_DATA) release_data(start + data_ps / 1000.0);
      if (domains & DOMAIN_REG) release_register(start + register_ps / 1000.0);
    join
    release_waiting_words();
  endtask

  // ===========================================================================
  // Fire cycles
  // ===========================================================================

  longint last_trigger = 0;
  longint either_from  = 0;
  int     reset_offset = 0;

  function automatic void close_case();
    if (event_next != event_end)
      fail($sformatf("%0d edges of the fire cycle were never due", event_end - event_next));
    if (case_visible >= 0 && case_seen != case_visible)
      fail($sformatf("%0d rail edges seen at their tick, expected %0d", case_seen, case_visible));
    if (case_counted && case_visible >= 0) begin
      if (least_edges < 0 || case_seen < least_edges)
        least_edges = case_seen;
      counted_to = $realtime;
    end
    case_visible = -1;
    case_counted = 1'b0;
  endfunction

  // the rails tell whether a trigger of free order was taken, and OVERRUN must agree
  task automatic resolve_either();
    logic [31:0] status;
    if (!either_open)
      return;
    if (match_accepted && !match_ignored)
      either_accepted = 1'b1;
    else if (match_ignored && !match_accepted) begin
      either_accepted = 1'b0;
      expected = expected_ignored;
    end else
      fail("the rails do not tell whether the trigger was taken");
    either_open = 1'b0;
    if (either_frame) begin
      register_read(ADDR_STATUS, status);
      if (verbose)
        $display("%0.3f ns: rst_data_n %0.3f ns after E, frame %s, UNDERRUN %0d", $realtime, reset_offset / 1000.0,
                 either_accepted ? "used" : "lost", (status & UNDERRUN) != 0);
      if (((status & UNDERRUN) != 0) == either_accepted)
        fail($sformatf("rst_data_n %0.3f ns after E: frame %s but UNDERRUN is %0d", reset_offset / 1000.0,
                       either_accepted ? "used" : "lost", (status & UNDERRUN) != 0));
      return;
    end
    if (verbose)
      $display("%0.3f ns: trigger at E+%0d %s", $realtime, case_base - either_from,
               either_accepted ? "accepted" : "ignored");
    register_read(ADDR_STATUS, status);
    if (((status & OVERRUN) != 0) == either_accepted)
      fail($sformatf("trigger %s but OVERRUN is %0d", either_accepted ? "accepted" : "ignored",
                     (status & OVERRUN) != 0));
  endtask

  task automatic fire(int flags);
    int mode;
    longint offset;
    longint target;
    int length;
    logic [31:0] window [2];
    int visible;
    int count;
    int first_event;
    int reset_length;
    mode = flags & 3;
    offset = longint'(next_word());
    length = next_word();
    window[0] = next_word();
    window[1] = next_word();
    visible = next_word();
    count = next_word();
    if (flags & FIRE_DATA_RESET) begin
      reset_offset = int'(next_word());
      reset_length = int'(next_word());
    end
    first_event = pc;
    pc += count;

    // the trigger is raised at a falling edge and sampled at the next rising edge
    register_drain();
    if (flags & FIRE_OFFSET) begin
      target = last_trigger + offset;
      if (core_cycle > target - 1)
        fail($sformatf("the trigger at E+%0d is already past", offset));
      wait_core_cycle(target - 1);
    end else if (flags & FIRE_DATA_RESET) begin

      // Rising edge N of clk_core is at N - 0.5 periods. The reset may lead E by up to
      // four cycles, so E is placed six cycles ahead and the reset scheduled from it.
      @(negedge clk_core);
      target = core_cycle + 6;
      fork
        data_reset_at((target - 0.5) * core_period + reset_offset / 1000.0, reset_length / 1000.0);
      join_none
      wait_core_cycle(target - 1);
    end else begin
      @(negedge clk_core);
      target = core_cycle + 1;
    end
    if (mode != IGNORE && target - accept_core_cycle < 13)
      fail("a stream word was accepted within 12 cycles of the trigger");
    fire_trig = 1'b1;

    // expected edges and fault windows
    if (mode != IGNORE) begin
      hold_frame = 1'b0;
      close_case();
      if (mode == EITHER || mode == FRAME_EITHER) begin
        either_from = last_trigger;
        either_frame = mode == FRAME_EITHER;
        expected_ignored = expected;
        match_accepted = 1'b1;
        match_ignored = 1'b1;
        either_open = 1'b1;
      end
      case_base = target;
      case_end = target + length + 16;
      event_next = first_event;
      event_end = first_event + count;
      other_next = pc;
      other_end = pc;
      if (mode == FRAME_EITHER) begin
        count = next_word();
        other_next = pc;
        other_end = pc + count;
        pc += count;
      end
      case_visible = visible == 32'hFFFF_FFFF ? -1 : visible;
      case_seen = 0;
      case_counted = (flags & FIRE_COUNT) != 0;
      if (case_counted && least_edges < 0 && counted_from == 0.0)
        counted_from = $realtime;
      last_trigger = target;
      for (int pin = 0; pin < 2; pin++)
        if (window[pin] != 32'hFFFF_FFFF) begin
          pin_level[pin] = pin_expect(pin);
          pin_free[pin] = target + window[pin][15:0];
          pin_high[pin] = window[pin][31:16] == 16'hFFFF ? NEVER : target + window[pin][31:16];
        end
    end

    @(negedge clk_core);
    if (!(flags & FIRE_HOLD))
      fire_trig = 1'b0;
  endtask

  // ===========================================================================
  // Interpreter
  // ===========================================================================

  // a write of free order was performed exactly when REFUSED stayed clear
  task automatic check_write_outcome(logic [15:0] addr, logic [31:0] old, logic [31:0] new_value);
    logic [31:0] value;
    logic [31:0] status;
    register_read(addr, value);
    register_read(ADDR_STATUS, status);
    if (verbose)
      $display("%0.3f ns: write to %04x %s", $realtime, addr, (status & REFUSED) ? "refused" : "performed");
    if (value == new_value && !(status & REFUSED))
      register_write(addr, old);
    else if (value == old && (status & REFUSED))
      register_write(ADDR_CLEAR, REFUSED);
    else
      fail($sformatf("write to %04x left %08x with REFUSED %0d (old %08x, new %08x)", addr, value,
                     (status & REFUSED) != 0, old, new_value));
  endtask

  task automatic check_read_outcome(logic [31:0] value);
    logic [31:0] status;
    logic [31:0] read_value;
    read_value = answer;
    register_read(ADDR_STATUS, status);
    if (verbose)
      $display("%0.3f ns: read %s", $realtime, (status & REFUSED) ? "refused" : "performed");
    if (read_value == 0 && (status & REFUSED))
      register_write(ADDR_CLEAR, REFUSED);
    else if (read_value != value || (status & REFUSED))
      fail($sformatf("read returned %08x with REFUSED %0d (word %08x)", read_value, (status & REFUSED) != 0,
                     value));
  endtask

  initial begin : interpreter
    logic [31:0] word;
    logic [7:0]  code;
    int          argument;
    logic [31:0] addr;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] value;
    int          arguments [5];
    bit          running;

    wait (loaded);
    pc = HEADER_WORDS;
    running = 1'b1;
    while (running) begin
      word = next_word();
      code = word[31:24];
      argument = int'(word[23:0]);
      if (tracing)
        $display("%0.3f ns: word %0d op %02x %0d", $realtime, pc - 1, code, argument);
      case (code)
        OP_END:
          running = 1'b0;

        // register port
        OP_WRITE: begin
          addr = next_word();
          first = next_word();
          if (addr[15:0] == ADDR_CLEAR) begin
            register_drain();
            pin_may_fall = 1'b1;
            register_write(addr[15:0], first);
            pin_may_fall = 1'b0;
          end else
            last_posted = register_post(1'b1, addr[15:0], first);
        end
        OP_READ: begin
          addr = next_word();
          first = next_word();
          second = next_word();
          register_read(addr[15:0], value);
          if ((value & second) != (first & second))
            fail($sformatf("read %04x returned %08x, expected %08x under mask %08x", addr[15:0], value, first,
                           second));
        end
        OP_READ_EITHER: begin
          addr = next_word();
          first = next_word();
          second = next_word();
          register_read(addr[15:0], value);
          if (must_be_new.exists(int'(addr)) && value != second)
            fail($sformatf("read %04x returned %08x, expected the acknowledged %08x", addr[15:0], value, second));
          else if (value != first && value != second)
            fail($sformatf("read %04x returned %08x, expected %08x or %08x", addr[15:0], value, first, second));
        end
        OP_START_WRITE: begin
          addr = next_word();
          first = next_word();
          background_ticket = register_post(1'b1, addr[15:0], first);
        end
        OP_START_READ: begin
          addr = next_word();
          background_ticket = register_post(1'b0, addr[15:0], '0);
        end
        OP_START_HELD: begin
          addr = next_word();
          first = argument[0] ? next_word() : '0;
          background_ticket = register_post(argument[0], addr[15:0], first, 1'b1);
        end
        OP_REGISTER_WAIT:
          wait (finished == issued);
        OP_LAST_READ: begin
          first = next_word();
          second = argument[0] ? next_word() : first;
          if (verbose)
            $display("%0.3f ns: last access returned %08x", $realtime, answer);
          if (answer != first && answer != second)
            fail(argument[0] ? $sformatf("read returned %08x, expected %08x or %08x", answer, first, second)
                             : $sformatf("read returned %08x, expected %08x", answer, first));
        end
        OP_CHECK_WRITE: begin
          addr = next_word();
          first = next_word();
          second = next_word();
          check_write_outcome(addr[15:0], first, second);
        end
        OP_CHECK_READ:
          check_read_outcome(next_word());

        // print data
        OP_FRAME:
          for (int index = 0; index < argument; index++) begin
            word_control.push_back(int'(next_word()));
            word_data.push_back(next_word());
            queued_words++;
          end
        OP_STREAM_WAIT: begin
          wait (queued_words == 0);
          wait (!pd_valid);
        end
        OP_WAIT_WORDS:
          wait (accepted_words >= argument);

        // fire cycles
        OP_FIRE:
          fire(argument);
        OP_WAIT_END: begin
          wait_core_cycle(case_end);
          close_case();
          resolve_either();
        end
        OP_TRIGGER_LEVEL: begin
          @(negedge clk_core);
          fire_trig = argument[0];
        end
        OP_PINS: begin
          wait (finished == issued);
          pin_level[0] = argument & 3;
          pin_level[1] = (argument >> 2) & 3;
          pin_free = '{NEVER, NEVER};
          pin_high = '{NEVER, NEVER};
        end

        // time
        OP_WAIT_CORE: begin
          @(negedge clk_core);
          wait_core_cycle(core_cycle + argument - 1);
        end
        OP_WAIT_TRIGGER:
          wait_core_cycle(last_trigger + argument);
        OP_REG_PERIOD:
          reg_period = argument / 1000.0;
        OP_RESET: begin
          for (int index = 0; index < 5; index++)
            arguments[index] = int'(next_word());
          apply_reset(argument & 7, (argument >> 4) & 3, arguments[0], arguments[1], arguments[2], arguments[3],
                      arguments[4]);

          // outputs are judged once the first reset has acted
          checking = 1'b1;
          monitors_on = 1'b1;
        end
        OP_NOTE: begin
          note = argument;
          if (verbose)
            $display("%0.3f ns: part %0d", $realtime, note);
        end

        default: begin
          fail($sformatf("unknown opcode %02x at word %0d", code, pc - 1));
          running = 1'b0;
        end
      endcase
    end
    wait (finished == issued);
    if (pc > program_length)
      fail("the program ran past its end");
    finish_run();
  end

endmodule
