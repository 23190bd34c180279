// Model-checking top of npa, both clocks real: every input free, scan held off

module npa_formal_reg_top (
  input logic         rst_core_n,
  input logic         rst_reg_n,
  input logic         smp_valid,
  input logic         smp_first,
  input logic [63:0]  smp_data,
  input logic         llr_valid,
  input logic [7:0]   llr_addr,
  input logic [127:0] llr_data,
  input logic         llr_iter_done,
  input logic         mtx_ready,
  input logic         s_axi_awvalid,
  input logic [11:0]  s_axi_awaddr,
  input logic         s_axi_wvalid,
  input logic [31:0]  s_axi_wdata,
  input logic [3:0]   s_axi_wstrb,
  input logic         s_axi_bready,
  input logic         s_axi_arvalid,
  input logic [11:0]  s_axi_araddr,
  input logic         s_axi_rready,
  input logic [7:0]   scan_in
);

  // clk_core toggles at every step of the checker's own clock, and clk_reg
  // at every rising clk_core, so clk_reg rises with every other clk_core
  // edge as in the testbench.
  (* gclk *) logic global_clock;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  always @(posedge global_clock) begin
    clk_core <= !clk_core;
    if (!clk_core)
      clk_reg <= !clk_reg;
  end

  npa dut (
    .clk_core      (clk_core),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_reg_n     (rst_reg_n),
    .smp_valid     (smp_valid),
    .smp_first     (smp_first),
    .smp_data      (smp_data),
    .llr_valid     (llr_valid),
    .llr_ready     (),
    .llr_addr      (llr_addr),
    .llr_data      (llr_data),
    .llr_iter_done (llr_iter_done),
    .mtx_valid     (),
    .mtx_ready     (mtx_ready),
    .mtx_data      (),
    .mtx_ctx       (),
    .mtx_word      (),
    .mtx_last      (),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .irq           (),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      ()
  );

endmodule
