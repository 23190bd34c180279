// Sample bank of two fakeram7_256x32 slices, whole-word writes. The slices
// share address and controls and see a clock edge only in a cycle with an
// access, because the macro charges every edge whatever its enable. During
// scan shift the gate follows the enable as in function, as the slices hold
// nothing that a test reads back.

module npa_sram_256x64 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data
);

  logic slice_clk;

  npa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (1'b0),
    .gated_clk   (slice_clk)
  );

  fakeram7_256x32 u_slice0 (
    .rd_out  (read_data[31:0]),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data[31:0]),
    .clk     (slice_clk),
    .ce_in   (enable)
  );

  fakeram7_256x32 u_slice1 (
    .rd_out  (read_data[63:32]),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data[63:32]),
    .clk     (slice_clk),
    .ce_in   (enable)
  );

endmodule
