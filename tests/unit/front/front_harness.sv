// Front end with its sample and LLR memories, as wired in the top level

module front_harness #(
  parameter int LANES = 2
) (
  input  logic                     clk,
  input  logic                     reset_in_n,
  input  logic                     scan_en,

  input  logic                     smp_valid,
  input  logic                     smp_first,
  input  logic [63:0]              smp_data,
  input  logic                     arm,

  input  logic                     llr_valid,
  input  logic [7:0]               llr_addr,
  input  logic [127:0]             llr_data,
  input  logic                     llr_ready_in,

  input  logic                     pass_start,
  input  logic [5:0]               offset_a,
  input  logic [5:0]               offset_b,
  input  logic [23:0]              tap_a,
  input  logic [23:0]              tap_b,

  output logic [1:0]               window_state,
  output logic                     beat_refused,
  output logic                     first_read,
  output logic                     llr_read_done,
  output logic                     pass_busy,
  output logic [23:0]              shadow_tap_a,
  output logic [23:0]              shadow_tap_b,

  output logic                     al_valid,
  output logic                     al_first,
  output logic                     al_last,
  output logic [8*LANES-1:0]       al_sample_a,
  output logic [8*LANES-1:0]       al_sample_b,
  output logic [8*(LANES+3)-1:0]   al_llr,
  output logic [LANES-1:0]         al_counted,

  output logic                     sample_collision,
  output logic                     llr_macro_enable,
  output logic                     llr_macro_write,
  output logic [7:0]               llr_macro_address
);

  logic         capture_write;
  logic [7:0]   capture_address;
  logic         capture_odd;
  logic [63:0]  capture_data_a;
  logic [63:0]  capture_data_b;

  logic         read_enable;
  logic [7:0]   rd_address_a_even;
  logic [7:0]   rd_address_a_odd;
  logic [7:0]   rd_address_b_even;
  logic [7:0]   rd_address_b_odd;
  logic         rd_return_valid;
  logic         mq_valid;
  logic [2:0]   mq_shift_a;
  logic         mq_swap_a;
  logic [2:0]   mq_shift_b;
  logic         mq_swap_b;
  logic         llr_read_enable;
  logic [7:0]   llr_read_address;
  logic         llr_read_step;
  logic [4:0]   mq_llr_select;

  logic         a_even_enable;
  logic         a_even_write;
  logic [7:0]   a_even_address;
  logic [63:0]  a_even_write_data;
  logic [63:0]  a_even_read_data;
  logic         a_odd_enable;
  logic         a_odd_write;
  logic [7:0]   a_odd_address;
  logic [63:0]  a_odd_write_data;
  logic [63:0]  a_odd_read_data;
  logic         b_even_enable;
  logic         b_even_write;
  logic [7:0]   b_even_address;
  logic [63:0]  b_even_write_data;
  logic [63:0]  b_even_read_data;
  logic         b_odd_enable;
  logic         b_odd_write;
  logic [7:0]   b_odd_address;
  logic [63:0]  b_odd_write_data;
  logic [63:0]  b_odd_read_data;

  logic [127:0] llr_macro_write_data;
  logic [127:0] llr_macro_read_data;

  npa_capture u_capture (
    .clk             (clk),
    .reset_in_n      (reset_in_n),
    .scan_en         (scan_en),
    .smp_valid       (smp_valid),
    .smp_first       (smp_first),
    .smp_data        (smp_data),
    .arm             (arm),
    .window_state    (window_state),
    .beat_refused    (beat_refused),
    .capture_write   (capture_write),
    .capture_address (capture_address),
    .capture_odd     (capture_odd),
    .capture_data_a  (capture_data_a),
    .capture_data_b  (capture_data_b)
  );

  npa_pass #(.LANES(LANES)) u_pass (
    .clk               (clk),
    .reset_in_n        (reset_in_n),
    .scan_en           (scan_en),
    .pass_start        (pass_start),
    .offset_a          (offset_a),
    .offset_b          (offset_b),
    .tap_a             (tap_a),
    .tap_b             (tap_b),
    .read_enable       (read_enable),
    .rd_address_a_even (rd_address_a_even),
    .rd_address_a_odd  (rd_address_a_odd),
    .rd_address_b_even (rd_address_b_even),
    .rd_address_b_odd  (rd_address_b_odd),
    .rd_return_valid   (rd_return_valid),
    .mq_valid          (mq_valid),
    .mq_shift_a        (mq_shift_a),
    .mq_swap_a         (mq_swap_a),
    .mq_shift_b        (mq_shift_b),
    .mq_swap_b         (mq_swap_b),
    .llr_read_enable   (llr_read_enable),
    .llr_read_address  (llr_read_address),
    .llr_read_step     (llr_read_step),
    .mq_llr_select     (mq_llr_select),
    .first_read        (first_read),
    .llr_read_done     (llr_read_done),
    .pass_busy         (pass_busy),
    .shadow_tap_a      (shadow_tap_a),
    .shadow_tap_b      (shadow_tap_b),
    .al_valid          (al_valid),
    .al_first          (al_first),
    .al_last           (al_last),
    .al_counted        (al_counted)
  );

  npa_align #(.LANES(LANES)) u_align_a (
    .clk               (clk),
    .scan_en           (scan_en),
    .capture_write     (capture_write),
    .capture_odd       (capture_odd),
    .capture_address   (capture_address),
    .capture_data      (capture_data_a),
    .read_enable       (read_enable),
    .read_address_even (rd_address_a_even),
    .read_address_odd  (rd_address_a_odd),
    .rd_return_valid   (rd_return_valid),
    .mq_valid          (mq_valid),
    .mq_shift          (mq_shift_a),
    .mq_swap           (mq_swap_a),
    .even_enable       (a_even_enable),
    .even_write        (a_even_write),
    .even_address      (a_even_address),
    .even_write_data   (a_even_write_data),
    .even_read_data    (a_even_read_data),
    .odd_enable        (a_odd_enable),
    .odd_write         (a_odd_write),
    .odd_address       (a_odd_address),
    .odd_write_data    (a_odd_write_data),
    .odd_read_data     (a_odd_read_data),
    .al_sample         (al_sample_a)
  );

  npa_align #(.LANES(LANES)) u_align_b (
    .clk               (clk),
    .scan_en           (scan_en),
    .capture_write     (capture_write),
    .capture_odd       (capture_odd),
    .capture_address   (capture_address),
    .capture_data      (capture_data_b),
    .read_enable       (read_enable),
    .read_address_even (rd_address_b_even),
    .read_address_odd  (rd_address_b_odd),
    .rd_return_valid   (rd_return_valid),
    .mq_valid          (mq_valid),
    .mq_shift          (mq_shift_b),
    .mq_swap           (mq_swap_b),
    .even_enable       (b_even_enable),
    .even_write        (b_even_write),
    .even_address      (b_even_address),
    .even_write_data   (b_even_write_data),
    .even_read_data    (b_even_read_data),
    .odd_enable        (b_odd_enable),
    .odd_write         (b_odd_write),
    .odd_address       (b_odd_address),
    .odd_write_data    (b_odd_write_data),
    .odd_read_data     (b_odd_read_data),
    .al_sample         (al_sample_b)
  );

  npa_llr_window #(.LANES(LANES)) u_llr_window (
    .clk              (clk),
    .reset_in_n       (reset_in_n),
    .scan_en          (scan_en),
    .llr_valid        (llr_valid),
    .llr_addr         (llr_addr),
    .llr_data         (llr_data),
    .llr_ready_in     (llr_ready_in),
    .read_enable      (llr_read_enable),
    .read_address     (llr_read_address),
    .read_step        (llr_read_step),
    .mq_valid         (mq_valid),
    .mq_select        (mq_llr_select),
    .macro_enable     (llr_macro_enable),
    .macro_write      (llr_macro_write),
    .macro_address    (llr_macro_address),
    .macro_write_data (llr_macro_write_data),
    .macro_read_data  (llr_macro_read_data),
    .al_llr           (al_llr)
  );

  // memories
  npa_sram_256x64 u_smp_a_even (
    .clk        (clk),
    .enable     (a_even_enable),
    .write      (a_even_write),
    .address    (a_even_address),
    .write_data (a_even_write_data),
    .read_data  (a_even_read_data)
  );

  npa_sram_256x64 u_smp_a_odd (
    .clk        (clk),
    .enable     (a_odd_enable),
    .write      (a_odd_write),
    .address    (a_odd_address),
    .write_data (a_odd_write_data),
    .read_data  (a_odd_read_data)
  );

  npa_sram_256x64 u_smp_b_even (
    .clk        (clk),
    .enable     (b_even_enable),
    .write      (b_even_write),
    .address    (b_even_address),
    .write_data (b_even_write_data),
    .read_data  (b_even_read_data)
  );

  npa_sram_256x64 u_smp_b_odd (
    .clk        (clk),
    .enable     (b_odd_enable),
    .write      (b_odd_write),
    .address    (b_odd_address),
    .write_data (b_odd_write_data),
    .read_data  (b_odd_read_data)
  );

  npa_sram_256x128 u_llr (
    .clk        (clk),
    .enable     (llr_macro_enable),
    .write      (llr_macro_write),
    .address    (llr_macro_address),
    .write_data (llr_macro_write_data),
    .read_data  (llr_macro_read_data)
  );

  assign sample_collision = read_enable && capture_write;

endmodule
