// Access counter for each memory wrapper, bound in by the access-rate run:
// core clock edges, edges with the enable high, and writes among them.

module npa_access_count (
  input logic clk,
  input logic enable,
  input logic write
);

  longint unsigned edges = 0;
  longint unsigned enabled = 0;
  longint unsigned writes = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (enable === 1'b1) enabled <= enabled + 1;
    if (enable === 1'b1 && write === 1'b1) writes <= writes + 1;
  end

  final $display("ACCESS %m edges %0d enabled %0d writes %0d", edges, enabled, writes);

endmodule

bind npa_sram_256x64  npa_access_count u_access_count (.clk(clk), .enable(enable), .write(write));
bind npa_sram_256x128 npa_access_count u_access_count (.clk(clk), .enable(enable), .write(write));
bind npa_sram_128x64  npa_access_count u_access_count (.clk(clk), .enable(enable), .write(write));
