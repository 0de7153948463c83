// =============================================================================
// stream_monitor.sv : pd_ready rules of the print-data stream
// =============================================================================

module stream_monitor (
  input  logic clk_data,
  input  logic rst_data_n,
  input  logic rst_core_n,
  input  logic enable,
  input  logic hold,
  input  logic pd_valid,
  input  logic pd_ready,
  output int   errors
);

  localparam int CLOSE_EDGES = 3;
  localparam int OPEN_CYCLES = 10;
  localparam int STALL_CYCLES = 16;

  int closed_edges = 0;
  int release_cycles = 0;
  int stall_cycles = 0;
  bit was_enabled = 1'b0;

  initial errors = 0;

  function automatic void complain(string text);
    errors++;
    $display("ERROR %0.3f ns: stream: %s", $realtime, text);
  endfunction

  // pd_ready is sampled before the edge, as the block uses it to accept a word
  always @(posedge clk_data) begin
    logic ready;
    bit closing;
    ready = pd_ready;
    closing = !rst_data_n || !rst_core_n;
    if (closing) begin
      closed_edges++;
      release_cycles = 0;
    end else begin
      closed_edges = 0;
      release_cycles++;
    end
    if (!was_enabled && enable)
      release_cycles = 1;

    if (enable) begin
      if (closed_edges > CLOSE_EDGES && ready)
        complain("pd_ready is 1 while a reset holds the port closed");
      if (!closing && release_cycles == OPEN_CYCLES + 1 && !hold && !ready)
        complain($sformatf("pd_ready still 0 %0d cycles after the reset ended", OPEN_CYCLES));
      if (hold && ready)
        complain("pd_ready is 1 while a complete frame waits for its swap");

      // a word on offer must not wait for long outside those windows
      if (pd_valid && !ready && !hold && !closing && release_cycles > OPEN_CYCLES)
        stall_cycles++;
      else
        stall_cycles = 0;
      if (stall_cycles > STALL_CYCLES)
        complain($sformatf("a word waited %0d cycles for pd_ready", STALL_CYCLES));
    end
    was_enabled = enable;
  end

endmodule
