// Four-state check: no control output of npa is unknown once both resets have acted
`timescale 1ns/1ps

module npa_xprop_tb;

  logic         clk_core = 0;
  logic         clk_reg = 0;
  logic         rst_core_n;
  logic         rst_reg_n;
  logic         smp_valid;
  logic         smp_first;
  logic [63:0]  smp_data;
  logic         llr_valid;
  logic         llr_ready;
  logic [7:0]   llr_addr;
  logic [127:0] llr_data;
  logic         llr_iter_done;
  logic         mtx_valid;
  logic         mtx_ready;
  logic [63:0]  mtx_data;
  logic [2:0]   mtx_ctx;
  logic         mtx_word;
  logic         mtx_last;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  npa dut (.*);

  // clk_reg rises with every other clk_core edge
  always #0.44444 clk_core = ~clk_core;
  always @(posedge clk_core) clk_reg <= ~clk_reg;

  // control outputs, and the response codes that qualify them
  wire [15:0] control = {llr_ready, mtx_valid, mtx_last, mtx_word, mtx_ctx, s_axi_awready, s_axi_wready,
                         s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq, s_axi_bresp[1], s_axi_rresp[1], 1'b0};

  int unknown_cycles = 0;
  bit checking = 0;

  always @(posedge clk_core) begin
    if (checking && $isunknown(control)) begin
      unknown_cycles++;
      if (unknown_cycles <= 5) $display("unknown control output at %0t: %b", $time, control);
    end
  end

  initial begin
    rst_core_n = 0;
    rst_reg_n = 0;
    smp_valid = 0;
    smp_first = 0;
    smp_data = '0;
    llr_valid = 0;
    llr_addr = '0;
    llr_data = '0;
    llr_iter_done = 0;
    mtx_ready = 1;
    s_axi_awvalid = 0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1;
    s_axi_arvalid = 0;
    s_axi_araddr = '0;
    s_axi_rready = 1;
    scan_en = 0;
    scan_in = '0;

    // both resets for eight register cycles
    repeat (16) @(posedge clk_core);
    rst_core_n <= 1;
    @(posedge clk_reg);
    rst_reg_n <= 1;

    // the port register and the unit register each take an edge
    repeat (4) @(posedge clk_core);
    checking = 1;

    // idle, then an iteration-done on an empty window and a status read
    repeat (20) @(posedge clk_core);
    llr_iter_done <= 1;
    @(posedge clk_core);
    llr_iter_done <= 0;
    @(posedge clk_reg);
    s_axi_arvalid <= 1;
    s_axi_araddr <= 12'h008;
    do @(posedge clk_reg); while (!s_axi_arready);
    s_axi_arvalid <= 0;
    repeat (40) @(posedge clk_core);

    if (unknown_cycles == 0) $display("XPROP PASS");
    else $display("XPROP FAIL: %0d cycles with an unknown control output", unknown_cycles);
    $finish;
  end

endmodule
