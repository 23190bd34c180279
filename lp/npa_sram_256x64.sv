// Sample bank: the fakeram_256x64 macro with its clock gated by the access
// enable, since the macro charges every clock edge whatever its enable.
// ce_in keeps the enable, so the macro behaves as in release 1.5 when a
// gated edge does arrive. During scan shift the gate follows the enable as
// in function; the macro holds nothing that a test reads back.

module npa_sram_256x64 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data
);

  logic macro_clk;

  npa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (enable)
  );

endmodule
