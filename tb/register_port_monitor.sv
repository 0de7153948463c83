// =============================================================================
// register_port_monitor.sv : handshake rules of the register port
// =============================================================================

module register_port_monitor (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        rst_core_n,
  input  logic        enable,
  input  logic        reg_req,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  output int          errors
);

  localparam int TRANSFER_CYCLES = 8;
  localparam int OPEN_CYCLES = 10;
  localparam int CLOSE_EDGES = 3;
  localparam int FIRST_ACK_EDGE = 8;

  logic        last_req = 1'b0;
  logic        last_ack = 1'b0;
  logic [31:0] last_rdata = '0;
  int          wait_cycles = 0;
  int          allowed_cycles = TRANSFER_CYCLES;
  int          release_cycles = 0;
  int          lower_cycles = 0;
  int          closed_edges = 0;
  int          opened_edges = FIRST_ACK_EDGE + 1;
  bit          register_reset = 1'b0;
  bit          was_enabled = 1'b0;
  bit          reset_event = 1'b0;

  initial errors = 0;

  function automatic void complain(string text);
    errors++;
    $display("ERROR %0.3f ns: register port: %s", $realtime, text);
  endfunction

  // An acknowledge that rst_reg_n clears within its cycle is never sampled. A core reset
  // closes the port at a clk_reg edge and excuses no change of reg_rdata.
  always @(negedge rst_reg_n)
    reset_event = 1'b1;

  // Inputs and outputs are sampled before the edge, so each value is the one the block saw
  always @(posedge clk_reg) begin
    logic req;
    logic ack;
    logic [31:0] rdata;
    bit closing;
    bit register_released;
    req = reg_req;
    ack = reg_ack;
    rdata = reg_rdata;

    // reset windows
    closing = !rst_reg_n || !rst_core_n;
    if (closing) begin
      closed_edges++;
      release_cycles = 0;
    end else begin
      closed_edges = 0;
      release_cycles++;
    end
    register_released = register_reset && rst_reg_n;
    if (!rst_reg_n) begin
      register_reset = 1'b1;
      opened_edges = 0;
    end else if (opened_edges <= FIRST_ACK_EDGE)
      opened_edges++;

    if (enable && was_enabled) begin

      // closed port
      if (closed_edges > CLOSE_EDGES && ack)
        complain("reg_ack is 1 while a reset holds the port closed");

      // first acknowledge after rst_reg_n, where edge n shows what edge n-1 set
      if (rst_reg_n && opened_edges <= FIRST_ACK_EDGE && ack)
        complain($sformatf("reg_ack rose at edge %0d after rst_reg_n, before edge %0d", opened_edges - 1,
                           FIRST_ACK_EDGE));

      // four-phase order
      if (ack && !last_ack && !last_req)
        complain("reg_ack rose without reg_req");
      if (!ack && last_ack && last_req && closed_edges == 0)
        complain("reg_ack fell while reg_req was still 1");

      // read data holds between acknowledges, and rst_reg_n leaves it at 0
      if (register_released && rdata != 0)
        complain($sformatf("reg_rdata is %08x after rst_reg_n", rdata));
      if (rdata != last_rdata && !(ack && !last_ack) && !reset_event && !register_reset)
        complain($sformatf("reg_rdata changed from %08x to %08x without an acknowledge", last_rdata, rdata));
      if (ack && last_ack && rdata != last_rdata)
        complain("reg_rdata changed while reg_ack was 1");

      // latency, counted from the request or from the port opening after a reset
      if (req && !ack) begin
        if (!last_req || closing) begin
          wait_cycles = 0;
          allowed_cycles = TRANSFER_CYCLES + (closing ? OPEN_CYCLES : OPEN_CYCLES - release_cycles);
          if (allowed_cycles < TRANSFER_CYCLES)
            allowed_cycles = TRANSFER_CYCLES;
        end
        if (!closing) begin
          wait_cycles++;
          if (wait_cycles > allowed_cycles)
            complain($sformatf("no reg_ack %0d cycles after reg_req", allowed_cycles));
        end
      end
      if (ack && !req) begin
        lower_cycles++;
        if (lower_cycles > TRANSFER_CYCLES)
          complain("reg_ack stays 1 after reg_req fell");
      end else
        lower_cycles = 0;
    end else
      release_cycles = 0;

    if (register_released)
      register_reset = 1'b0;
    was_enabled = enable;
    reset_event = 1'b0;
    last_req = req;
    last_ack = ack;
    last_rdata = rdata;
  end

endmodule
