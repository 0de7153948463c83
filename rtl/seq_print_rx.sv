// ============================================================================
// seq_print_rx.sv : print-data stream, FIFO, frames and grey broadcast
// ============================================================================

module seq_print_rx #(
  parameter int FRAME_WORDS = 16
) (
  // clk_data
  input  logic        clk_data,
  input  logic        data_reset_n,
  input  logic        data_clear_n,
  input  logic        data_port_n,
  input  logic        core_closing,
  input  logic        core_hold,
  input  logic        pd_valid,
  input  logic        pd_last,
  input  logic [31:0] pd_data,
  output logic        pd_ready,

  // clk_core
  input  logic        clk_core,
  input  logic        core_reset_n,
  input  logic        core_clear_n,
  input  logic        data_hold,
  input  logic        swap,
  input  logic [6:5]  clear,
  output logic        underrun_flag,
  output logic        frame_error_flag,
  output logic        grey_valid,
  output logic [3:0]  grey_word,
  output logic [31:0] grey_data,
  output logic        grey_swap,
  output logic        grey_clear
);

  localparam int         DEPTH     = 8;
  localparam logic [3:0] LAST_WORD = 4'(FRAME_WORDS - 1);

  typedef enum logic [1:0] {
    FRAME_EMPTY    = 2'd0,
    FRAME_PARTIAL  = 2'd1,
    FRAME_COMPLETE = 2'd2,
    FRAME_DISCARD  = 2'd3
  } frame_state_t;

  // FIFO entries, {last, data}
  logic [32:0]  fifo [DEPTH];

  // Write half
  logic [3:0]   write_binary;
  logic [3:0]   write_gray;
  logic         stage_valid;
  logic [2:0]   stage_index;
  logic [32:0]  stage_word;
  logic [3:0]   write_count;
  logic         frame_sent;
  logic [3:0]   read_gray_sync;
  logic         frame_release_sync;
  logic         in_frame;
  logic         discard;
  logic         accept;
  logic         store;
  logic         write_frame_end;
  logic [3:0]   write_binary_next;
  logic [3:0]   write_gray_next;
  logic         full_next;
  logic         held_next;
  logic         discard_next;

  // Read half
  logic [3:0]   read_binary;
  logic [3:0]   read_gray;
  logic [3:0]   write_gray_sync;
  logic         word_valid;
  logic         word_last;
  logic [31:0]  word_data;
  frame_state_t frame_state;
  logic [3:0]   read_count;
  logic         frame_release;
  logic         empty;
  logic         take;
  logic         pop;
  logic [3:0]   read_binary_next;
  logic         read_frame_end;

  // ==========================================================================
  // Write half (clk_data)
  // ==========================================================================

  // Accept and store
  assign accept            = pd_valid & pd_ready;
  assign store             = accept & ~discard;
  assign write_frame_end   = store & (pd_last | (write_count == LAST_WORD));
  assign write_binary_next = write_binary + {3'b0, store};
  assign write_gray_next   = write_binary_next ^ (write_binary_next >> 1);

  // A word is staged for one cycle before it is written, which keeps the
  // stream inputs off the entry enables. The write pointer seen by clk_core
  // follows the written entry.
  always_ff @(posedge clk_data or negedge data_clear_n) begin
    if (!data_clear_n) begin
      write_binary <= '0;
      write_gray   <= '0;
      write_count  <= '0;
      frame_sent   <= 1'b0;
      stage_valid  <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary ^ (write_binary >> 1);
      frame_sent   <= frame_sent ^ write_frame_end;
      stage_valid  <= store;
      if (write_frame_end) begin
        write_count <= '0;
      end else if (store) begin
        write_count <= write_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk_data) begin
    stage_index <= write_binary[2:0];
    stage_word  <= {pd_last, pd_data};
    if (stage_valid) begin
      fifo[stage_index] <= stage_word;
    end
  end

  // Frame position and discard. A core reset in mid-frame, or a last word
  // without pd_last, drops the words up to pd_last.
  always_comb begin
    if (core_hold) begin
      discard_next = discard | in_frame;
    end else if (accept & discard & pd_last) begin
      discard_next = 1'b0;
    end else if (store & (write_count == LAST_WORD) & ~pd_last) begin
      discard_next = 1'b1;
    end else begin
      discard_next = discard;
    end
  end

  always_ff @(posedge clk_data or negedge data_reset_n) begin
    if (!data_reset_n) begin
      in_frame <= 1'b0;
      discard  <= 1'b0;
    end else begin
      discard <= discard_next;
      if (accept) begin
        in_frame <= ~pd_last;
      end
    end
  end

  // Ready. A completed frame holds the stream until the core releases it.
  assign full_next = write_gray_next == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign held_next = frame_sent ^ write_frame_end ^ frame_release_sync;

  always_ff @(posedge clk_data or negedge data_port_n) begin
    if (!data_port_n) begin
      pd_ready <= 1'b0;
    end else begin
      pd_ready <= ~core_closing & ~full_next & (discard_next | ~held_next);
    end
  end

  // Read pointer and frame release
  for (genvar i = 0; i < 4; i++) begin : g_read_gray_sync
    seq_sync u_sync (
      .clock   (clk_data),
      .reset_n (data_clear_n),
      .d       (read_gray[i]),
      .q       (read_gray_sync[i])
    );
  end

  seq_sync u_frame_release_sync (
    .clock   (clk_data),
    .reset_n (data_clear_n),
    .d       (frame_release),
    .q       (frame_release_sync)
  );

  // ==========================================================================
  // Read half (clk_core)
  // ==========================================================================

  // Write pointer
  for (genvar i = 0; i < 4; i++) begin : g_write_gray_sync
    seq_sync u_sync (
      .clock   (clk_core),
      .reset_n (core_clear_n),
      .d       (write_gray[i]),
      .q       (write_gray_sync[i])
    );
  end

  // Word stage. A complete frame stalls the stream until its swap, and the
  // swap takes the broadcast slot of its cycle.
  assign empty            = read_gray == write_gray_sync;
  assign take             = word_valid & ~swap & (frame_state != FRAME_COMPLETE);
  assign pop              = ~empty & (~word_valid | take);
  assign read_binary_next = read_binary + {3'b0, pop};

  always_ff @(posedge clk_core or negedge core_clear_n) begin
    if (!core_clear_n) begin
      read_binary <= '0;
      read_gray   <= '0;
      word_valid  <= 1'b0;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
      word_valid  <= pop | (word_valid & ~take);
    end
  end

  // FIFO entries are read under the synchronized write pointer.
  always_ff @(posedge clk_core) begin
    if (pop) begin
      word_last <= fifo[read_binary[2:0]][32];
      word_data <= fifo[read_binary[2:0]][31:0];
    end
  end

  // Frame state
  assign read_frame_end = word_last | (read_count == LAST_WORD);

  always_ff @(posedge clk_core or negedge core_clear_n) begin
    if (!core_clear_n) begin
      frame_state   <= FRAME_EMPTY;
      read_count    <= '0;
      frame_release <= 1'b0;
    end else if (swap) begin
      if (frame_state == FRAME_COMPLETE) begin
        frame_state   <= FRAME_EMPTY;
        frame_release <= ~frame_release;
      end else if (frame_state == FRAME_PARTIAL) begin
        frame_state <= FRAME_DISCARD;
      end
    end else if (take) begin
      if (read_frame_end) begin
        read_count <= '0;
        if (frame_state == FRAME_DISCARD) begin
          frame_state   <= FRAME_EMPTY;
          frame_release <= ~frame_release;
        end else begin
          frame_state <= FRAME_COMPLETE;
        end
      end else begin
        read_count <= read_count + 4'd1;
        if (frame_state == FRAME_EMPTY) begin
          frame_state <= FRAME_PARTIAL;
        end
      end
    end
  end

  // ==========================================================================
  // Grey broadcast (clk_core)
  // ==========================================================================

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      grey_valid <= 1'b0;
      grey_swap  <= 1'b0;
    end else begin
      grey_valid <= take & (frame_state != FRAME_DISCARD);
      grey_swap  <= swap;
    end
  end

  // The clear leaves a register ahead of the swap, because the frame state
  // is cleared at the edge that raises the hold. A swap sampled at the next
  // edge then finds the frame gone and the back levels cleared first.
  assign grey_clear = data_hold;

  always_ff @(posedge clk_core) begin
    if (take) begin
      grey_word <= read_count;
      grey_data <= word_data;
    end
  end

  // ==========================================================================
  // Status (clk_core)
  // ==========================================================================

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      underrun_flag    <= 1'b0;
      frame_error_flag <= 1'b0;
    end else begin
      underrun_flag    <= (swap & (frame_state != FRAME_COMPLETE)) | (underrun_flag & ~clear[5]);
      frame_error_flag <= (take & (word_last != (read_count == LAST_WORD))) | (frame_error_flag & ~clear[6]);
    end
  end

endmodule
