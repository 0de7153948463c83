// ============================================================================
// seq_sram.sv : wrapper of the 512 x 32 dual-port bank SRAM
// ============================================================================

module seq_sram (
  input  logic        clock,
  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [8:0]  port0_address,
  input  logic [31:0] port0_write_data,
  output logic [31:0] port0_read_data,
  input  logic        port1_enable,
  input  logic [8:0]  port1_address,
  output logic [31:0] port1_read_data
);

  logic port0_select_n;
  logic port0_write_n;
  logic port1_select_n;

  assign port0_select_n = ~port0_enable;
  assign port0_write_n  = ~port0_write;
  assign port1_select_n = ~port1_enable;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clock),
    .csb0   (port0_select_n),
    .web0   (port0_write_n),
    .wmask0 (4'b1111),
    .addr0  (port0_address),
    .din0   (port0_write_data),
    .dout0  (port0_read_data),
    .clk1   (clock),
    .csb1   (port1_select_n),
    .addr1  (port1_address),
    .dout1  (port1_read_data)
  );

endmodule
