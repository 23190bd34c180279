// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module npa_scan_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 300;

  logic         clk_core = 0;
  logic         clk_reg = 0;
  logic         rst_core_n = 1;
  logic         rst_reg_n = 1;
  logic         smp_valid = 0;
  logic         smp_first = 0;
  logic [63:0]  smp_data = '0;
  logic         llr_valid = 0;
  logic         llr_ready;
  logic [7:0]   llr_addr = '0;
  logic [127:0] llr_data = '0;
  logic         llr_iter_done = 0;
  logic         mtx_valid;
  logic         mtx_ready = 0;
  logic [63:0]  mtx_data;
  logic [2:0]   mtx_ctx;
  logic         mtx_word;
  logic         mtx_last;
  logic         s_axi_awvalid = 0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic         scan_en = 1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  npa dut (.*);

  // both clock ports carry the 100 MHz shift clock, edges aligned
  always begin
    #5;
    clk_core = 1;
    clk_reg = 1;
    #5;
    clk_core = 0;
    clk_reg = 0;
  end

  // The pattern: alternating, a walking one, a walking zero, then a 16-bit
  // LFSR. Chain i starts 37 * i bits into it, so that two chains of one
  // length that were swapped still differ.
  logic stream [];

  function automatic void make_stream(input int size);
    logic [15:0] lfsr;
    lfsr = 16'hACE1;
    stream = new[size];
    for (int k = 0; k < size; k++) begin
      if (k < 64) stream[k] = k[0];
      else if (k < 128) stream[k] = (k == 96);
      else if (k < 192) stream[k] = (k != 160);
      else begin
        stream[k] = lfsr[0];
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      end
    end
  endfunction

  function automatic logic pattern(input int chain, input int j);
    return stream[j + 37 * chain];
  endfunction

  initial begin
    #200us;
    $error("watchdog");
    $display("SCAN FAIL: watchdog");
    $finish;
  end

  int length [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  int cycles = 0;
  int errors = 0;

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", i), length[i]) || length[i] < 1) begin
        $display("SCAN FAIL: no length for chain %0d", i);
        $error("chain %0d has no length", i);
        $finish;
      end
      if (length[i] + MARGIN > cycles) cycles = length[i] + MARGIN;
      checked[i] = 0;
      wrong[i] = 0;
    end
    make_stream(cycles + 37 * CHAINS);

    // Inputs change at falling edges. After rising edge j the last flop of a
    // chain of length L holds bit j - L + 1, inverted once by each flop.
    for (int j = 0; j < cycles; j++) begin
      for (int i = 0; i < CHAINS; i++) scan_in[i] = pattern(i, j);
      @(posedge clk_core);
      @(negedge clk_core);
      for (int i = 0; i < CHAINS; i++) begin
        if (j >= length[i] - 1) begin
          logic want;
          want = pattern(i, j - length[i] + 1) ^ length[i][0];
          checked[i]++;
          if (scan_out[i] !== want) begin
            wrong[i]++;
            if (wrong[i] <= 3)
              $display("chain %0d: scan_out is %b after edge %0d, expected %b (bit %0d of the pattern)",
                       i, scan_out[i], j, want, j - length[i] + 1);
          end
        end
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d: %0d flops, %s, %0d bits checked, %0d wrong", i, length[i],
               length[i][0] ? "inverting" : "not inverting", checked[i], wrong[i]);
      if (wrong[i] != 0 || checked[i] < MARGIN) errors++;
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("%0d chains failed", errors);
      $display("SCAN FAIL: %0d chains", errors);
    end
    $finish;
  end

endmodule
