// LLR store port and LLR window.
// Port writes go straight from the port registers to the single-port LLR
// macro, and pass reads take the macro when the sequencer asks. The word
// read last sits in the mq register and the last six LLRs of the word
// before it in a tail register, which together hold bits k-2 .. k+LANES of
// every group; al picks them by the group's select.

module npa_llr_window #(
  parameter int LANES = 2
) (
  input  logic                     clk,
  input  logic                     reset_in_n,
  input  logic                     scan_en,

  input  logic                     llr_valid,
  input  logic [7:0]               llr_addr,
  input  logic [127:0]             llr_data,
  input  logic                     llr_ready_in,

  input  logic                     read_enable,
  input  logic [7:0]               read_address,
  input  logic                     read_step,
  input  logic                     mq_valid,
  input  logic [4:0]               mq_select,

  output logic                     macro_enable,
  output logic                     macro_write,
  output logic [7:0]               macro_address,
  output logic [127:0]             macro_write_data,
  input  logic [127:0]             macro_read_data,

  output logic [8*(LANES+3)-1:0]   al_llr
);

  logic                    reset_n;
  logic                    port_valid;
  logic                    port_ready;
  logic [7:0]              port_address;
  logic [127:0]            port_data;
  logic                    port_write;
  logic                    rd_return_read;
  logic                    rd_return_step;
  logic                    clk_mq;
  logic                    clk_tail;
  logic                    clk_al;
  logic [127:0]            mq_llr;
  logic [47:0]             mq_tail;
  logic [7:0]              window [32];
  logic [8*(LANES+3)-1:0]  al_llr_next;

  npa_reset_reg u_reset (
    .clk        (clk),
    .reset_in_n (reset_in_n),
    .reset_n    (reset_n)
  );

  // port registers
  // No reset here: a write that transfers at the edge entering reset must
  // still reach the macro.
  always_ff @(posedge clk) begin
    port_valid <= llr_valid;
    port_ready <= llr_ready_in;
    port_address <= llr_addr;
    port_data <= llr_data;
  end

  assign port_write = port_valid && port_ready;

  // macro pins
  // The ready rule keeps port writes out of the pass read period, and a
  // write that transfers at the iteration-done edge or the one after lands
  // before the first read, so the read only needs priority for safety.
  assign macro_enable = read_enable || port_write;
  assign macro_write = port_write && !read_enable;
  assign macro_address = read_enable ? read_address : port_address;
  assign macro_write_data = port_data;

  // The check starts at the first reset. The port registers have no reset,
  // so from an unknown or random start they can hold a write before it.
  // synthesis translate_off
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_n && reset_seen) begin
      assert (!(read_enable && port_write));
    end
  end
  // synthesis translate_on

  // rd_return: the macro returns the word in this cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_return_read <= 1'b0;
      rd_return_step <= 1'b0;
    end else begin
      rd_return_read <= read_enable;
      rd_return_step <= read_step;
    end
  end

  // mq word and tail
  npa_clock_gate u_gate_mq (
    .clk         (clk),
    .enable      (rd_return_read),
    .test_enable (scan_en),
    .gated_clk   (clk_mq)
  );

  npa_clock_gate u_gate_tail (
    .clk         (clk),
    .enable      (rd_return_step),
    .test_enable (scan_en),
    .gated_clk   (clk_tail)
  );

  always_ff @(posedge clk_mq) begin
    mq_llr <= macro_read_data;
  end

  always_ff @(posedge clk_tail) begin
    mq_tail <= mq_llr[127:80];
  end

  // al select
  // The select runs from 4-LANES to 19-LANES, so the window never reaches
  // its zero-filled top entries.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (i < 6)
        window[i] = mq_tail[8*i +: 8];
      else if (i < 22)
        window[i] = mq_llr[8*(i-6) +: 8];
      else
        window[i] = 8'd0;
    end
  end

  always_comb begin
    for (int j = 0; j < LANES + 3; j++) begin
      al_llr_next[8*j +: 8] = window[5'(mq_select + 5'(j))];
    end
  end

  npa_clock_gate u_gate_al (
    .clk         (clk),
    .enable      (mq_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_al)
  );

  always_ff @(posedge clk_al) begin
    al_llr <= al_llr_next;
  end

endmodule
