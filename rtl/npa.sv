// Patina-NPA noise-predictor re-adaptation engine, top level

module npa #(
  parameter int LANES = 4
) (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  // Sample port
  input  logic         smp_valid,
  input  logic         smp_first,
  input  logic [63:0]  smp_data,

  // LLR port
  input  logic         llr_valid,
  output logic         llr_ready,
  input  logic [7:0]   llr_addr,
  input  logic [127:0] llr_data,
  input  logic         llr_iter_done,

  // Matrix output port
  output logic         mtx_valid,
  input  logic         mtx_ready,
  output logic [63:0]  mtx_data,
  output logic [2:0]   mtx_ctx,
  output logic         mtx_word,
  output logic         mtx_last,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // The chains are stitched after placement.
  assign scan_out = 8'd0;

  // Port resets
  logic core_reset_port_n;
  logic reg_reset_port_n;

  npa_reset_reg u_core_reset_port (
    .clk        (clk_core),
    .reset_in_n (rst_core_n),
    .reset_n    (core_reset_port_n)
  );

  npa_reset_reg u_reg_reset_port (
    .clk        (clk_reg),
    .reset_in_n (rst_reg_n),
    .reset_n    (reg_reset_port_n)
  );

  // Register file
  logic        register_reset_n;
  logic [3:0]  command_toggle;
  logic [5:0]  offset_a;
  logic [5:0]  offset_b;
  logic [23:0] tap_a;
  logic [23:0] tap_b;
  logic [12:0] min_count;
  logic        access_toggle;
  logic [6:0]  access_address;
  logic        access_half;
  logic        access_write;
  logic [63:0] access_write_data;
  logic        access_done_toggle;
  logic [31:0] access_read_data;

  logic        core_in_reset;
  logic [1:0]  window_state;
  logic [2:0]  engine_state;
  logic        done_held;
  logic        command_held;
  logic [1:0]  current_region;
  logic [1:0]  previous_region;
  logic        previous_valid;
  logic [7:0]  fail_mask_last;
  logic [2:0]  irq_status;
  logic [7:0]  latency;
  logic [15:0] turnaround;
  logic [15:0] beat_refused_count;
  logic [15:0] arm_refused_count;
  logic [15:0] done_dropped_count;
  logic [15:0] command_refused_count;
  logic [15:0] saturation_total;
  logic [15:0] set_count;

  npa_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                   (clk_reg),
    .reset_in_n            (reg_reset_port_n),
    .scan_en               (scan_en),
    .s_axi_awvalid         (s_axi_awvalid),
    .s_axi_awready         (s_axi_awready),
    .s_axi_awaddr          (s_axi_awaddr),
    .s_axi_wvalid          (s_axi_wvalid),
    .s_axi_wready          (s_axi_wready),
    .s_axi_wdata           (s_axi_wdata),
    .s_axi_wstrb           (s_axi_wstrb),
    .s_axi_bvalid          (s_axi_bvalid),
    .s_axi_bready          (s_axi_bready),
    .s_axi_bresp           (s_axi_bresp),
    .s_axi_arvalid         (s_axi_arvalid),
    .s_axi_arready         (s_axi_arready),
    .s_axi_araddr          (s_axi_araddr),
    .s_axi_rvalid          (s_axi_rvalid),
    .s_axi_rready          (s_axi_rready),
    .s_axi_rdata           (s_axi_rdata),
    .s_axi_rresp           (s_axi_rresp),
    .irq                   (irq),
    .register_reset_n      (register_reset_n),
    .command_toggle        (command_toggle),
    .offset_a              (offset_a),
    .offset_b              (offset_b),
    .tap_a                 (tap_a),
    .tap_b                 (tap_b),
    .min_count             (min_count),
    .access_toggle         (access_toggle),
    .access_address        (access_address),
    .access_half           (access_half),
    .access_write          (access_write),
    .access_write_data     (access_write_data),
    .access_done_toggle    (access_done_toggle),
    .access_read_data      (access_read_data),
    .core_in_reset         (core_in_reset),
    .window_state          (window_state),
    .engine_state          (engine_state),
    .done_held             (done_held),
    .command_held          (command_held),
    .current_region        (current_region),
    .previous_region       (previous_region),
    .previous_valid        (previous_valid),
    .fail_mask             (fail_mask_last),
    .irq_status            (irq_status),
    .latency               (latency),
    .turnaround            (turnaround),
    .beat_refused_count    (beat_refused_count),
    .arm_refused_count     (arm_refused_count),
    .done_dropped_count    (done_dropped_count),
    .command_refused_count (command_refused_count),
    .saturation_total      (saturation_total),
    .set_count             (set_count)
  );

  // Engine control
  logic        toggle_quiet;
  logic        beat_refused;
  logic        arm;
  logic        pass_start;
  logic        first_read;
  logic        llr_read_done;
  logic        acc_first_update;
  logic        acc_last_update;
  logic        solve_start;
  logic [12:0] shadow_min_count;
  logic        solve_done;
  logic [7:0]  fail_mask;
  logic [6:0]  saturation_count;
  logic        output_start;
  logic        rollback_apply;
  logic        restore_apply;
  logic        set_sent;

  npa_ctrl u_ctrl (
    .clk                   (clk_core),
    .reset_in_n            (core_reset_port_n),
    .llr_iter_done         (llr_iter_done),
    .llr_ready             (llr_ready),
    .register_reset_n      (register_reset_n),
    .command_toggle        (command_toggle),
    .min_count             (min_count),
    .core_in_reset         (core_in_reset),
    .toggle_quiet          (toggle_quiet),
    .window_state          (window_state),
    .beat_refused          (beat_refused),
    .arm                   (arm),
    .pass_start            (pass_start),
    .first_read            (first_read),
    .llr_read_done         (llr_read_done),
    .acc_first_update      (acc_first_update),
    .acc_last_update       (acc_last_update),
    .solve_start           (solve_start),
    .shadow_min_count      (shadow_min_count),
    .solve_done            (solve_done),
    .fail_mask             (fail_mask),
    .saturation_count      (saturation_count),
    .engine_state          (engine_state),
    .output_start          (output_start),
    .rollback_apply        (rollback_apply),
    .restore_apply         (restore_apply),
    .set_sent              (set_sent),
    .previous_valid        (previous_valid),
    .done_held             (done_held),
    .command_held          (command_held),
    .fail_mask_last        (fail_mask_last),
    .irq_status            (irq_status),
    .latency               (latency),
    .turnaround            (turnaround),
    .beat_refused_count    (beat_refused_count),
    .arm_refused_count     (arm_refused_count),
    .done_dropped_count    (done_dropped_count),
    .command_refused_count (command_refused_count),
    .saturation_total      (saturation_total),
    .set_count             (set_count)
  );

  // Capture
  logic        capture_write;
  logic [7:0]  capture_address;
  logic        capture_odd;
  logic [63:0] capture_data_a;
  logic [63:0] capture_data_b;

  npa_capture u_capture (
    .clk             (clk_core),
    .reset_in_n      (core_reset_port_n),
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

  // Pass sequencer
  logic               read_enable;
  logic [7:0]         rd_address_a_even;
  logic [7:0]         rd_address_a_odd;
  logic [7:0]         rd_address_b_even;
  logic [7:0]         rd_address_b_odd;
  logic               rd_return_valid;
  logic               mq_valid;
  logic [2:0]         mq_shift_a;
  logic               mq_swap_a;
  logic [2:0]         mq_shift_b;
  logic               mq_swap_b;
  logic               llr_read_enable;
  logic [7:0]         llr_read_address;
  logic               llr_read_step;
  logic [4:0]         mq_llr_select;
  logic               pass_busy;
  logic [23:0]        shadow_tap_a;
  logic [23:0]        shadow_tap_b;
  logic               al_valid;
  logic               al_first;
  logic               al_last;
  logic [LANES-1:0]   al_counted;

  npa_pass #(
    .LANES (LANES)
  ) u_pass (
    .clk               (clk_core),
    .reset_in_n        (core_reset_port_n),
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

  // Sample banks and aligners
  logic               smp_a_even_enable;
  logic               smp_a_even_write;
  logic [7:0]         smp_a_even_address;
  logic [63:0]        smp_a_even_write_data;
  logic [63:0]        smp_a_even_read_data;
  logic               smp_a_odd_enable;
  logic               smp_a_odd_write;
  logic [7:0]         smp_a_odd_address;
  logic [63:0]        smp_a_odd_write_data;
  logic [63:0]        smp_a_odd_read_data;
  logic               smp_b_even_enable;
  logic               smp_b_even_write;
  logic [7:0]         smp_b_even_address;
  logic [63:0]        smp_b_even_write_data;
  logic [63:0]        smp_b_even_read_data;
  logic               smp_b_odd_enable;
  logic               smp_b_odd_write;
  logic [7:0]         smp_b_odd_address;
  logic [63:0]        smp_b_odd_write_data;
  logic [63:0]        smp_b_odd_read_data;
  logic [8*LANES-1:0] al_sample_a;
  logic [8*LANES-1:0] al_sample_b;

  npa_align #(
    .LANES (LANES)
  ) u_align_a (
    .clk               (clk_core),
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
    .even_enable       (smp_a_even_enable),
    .even_write        (smp_a_even_write),
    .even_address      (smp_a_even_address),
    .even_write_data   (smp_a_even_write_data),
    .even_read_data    (smp_a_even_read_data),
    .odd_enable        (smp_a_odd_enable),
    .odd_write         (smp_a_odd_write),
    .odd_address       (smp_a_odd_address),
    .odd_write_data    (smp_a_odd_write_data),
    .odd_read_data     (smp_a_odd_read_data),
    .al_sample         (al_sample_a)
  );

  npa_align #(
    .LANES (LANES)
  ) u_align_b (
    .clk               (clk_core),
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
    .even_enable       (smp_b_even_enable),
    .even_write        (smp_b_even_write),
    .even_address      (smp_b_even_address),
    .even_write_data   (smp_b_even_write_data),
    .even_read_data    (smp_b_even_read_data),
    .odd_enable        (smp_b_odd_enable),
    .odd_write         (smp_b_odd_write),
    .odd_address       (smp_b_odd_address),
    .odd_write_data    (smp_b_odd_write_data),
    .odd_read_data     (smp_b_odd_read_data),
    .al_sample         (al_sample_b)
  );

  npa_sram_256x64 u_smp_a_even (
    .clk        (clk_core),
    .enable     (smp_a_even_enable),
    .write      (smp_a_even_write),
    .address    (smp_a_even_address),
    .write_data (smp_a_even_write_data),
    .read_data  (smp_a_even_read_data)
  );

  npa_sram_256x64 u_smp_a_odd (
    .clk        (clk_core),
    .enable     (smp_a_odd_enable),
    .write      (smp_a_odd_write),
    .address    (smp_a_odd_address),
    .write_data (smp_a_odd_write_data),
    .read_data  (smp_a_odd_read_data)
  );

  npa_sram_256x64 u_smp_b_even (
    .clk        (clk_core),
    .enable     (smp_b_even_enable),
    .write      (smp_b_even_write),
    .address    (smp_b_even_address),
    .write_data (smp_b_even_write_data),
    .read_data  (smp_b_even_read_data)
  );

  npa_sram_256x64 u_smp_b_odd (
    .clk        (clk_core),
    .enable     (smp_b_odd_enable),
    .write      (smp_b_odd_write),
    .address    (smp_b_odd_address),
    .write_data (smp_b_odd_write_data),
    .read_data  (smp_b_odd_read_data)
  );

  // LLR memory and window
  logic                   llr_macro_enable;
  logic                   llr_macro_write;
  logic [7:0]             llr_macro_address;
  logic [127:0]           llr_macro_write_data;
  logic [127:0]           llr_macro_read_data;
  logic [8*(LANES+3)-1:0] al_llr;

  npa_llr_window #(
    .LANES (LANES)
  ) u_llr_window (
    .clk              (clk_core),
    .reset_in_n       (core_reset_port_n),
    .scan_en          (scan_en),
    .llr_valid        (llr_valid),
    .llr_addr         (llr_addr),
    .llr_data         (llr_data),
    .llr_ready_in     (llr_ready),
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

  npa_sram_256x128 u_llr (
    .clk        (clk_core),
    .enable     (llr_macro_enable),
    .write      (llr_macro_write),
    .address    (llr_macro_address),
    .write_data (llr_macro_write_data),
    .read_data  (llr_macro_read_data)
  );

  // Datapath
  logic [1919:0] acc_sum;
  logic [103:0]  acc_count;

  npa_datapath #(
    .LANES (LANES)
  ) u_datapath (
    .clk              (clk_core),
    .reset_in_n       (core_reset_port_n),
    .scan_en          (scan_en),
    .accum_clear      (pass_start),
    .al_valid         (al_valid),
    .al_first         (al_first),
    .al_last          (al_last),
    .al_sample_a      (al_sample_a),
    .al_sample_b      (al_sample_b),
    .al_llr           (al_llr),
    .al_counted       (al_counted),
    .shadow_tap_a     (shadow_tap_a),
    .shadow_tap_b     (shadow_tap_b),
    .acc_sum          (acc_sum),
    .acc_count        (acc_count),
    .acc_first_update (acc_first_update),
    .acc_last_update  (acc_last_update)
  );

  // Solver
  logic        current_word_valid;
  logic [3:0]  current_word_index;
  logic [63:0] current_word_data;
  logic [3:0]  result_index;
  logic [63:0] result_data;

  npa_solver u_solver (
    .clk                (clk_core),
    .reset_in_n         (core_reset_port_n),
    .scan_en            (scan_en),
    .solve_start        (solve_start),
    .acc_sum            (acc_sum),
    .acc_count          (acc_count),
    .min_count          (shadow_min_count),
    .current_word_valid (current_word_valid),
    .current_word_index (current_word_index),
    .current_word_data  (current_word_data),
    .result_index       (result_index),
    .solve_done         (solve_done),
    .result_data        (result_data),
    .fail_mask          (fail_mask),
    .saturation_count   (saturation_count)
  );

  // Matrix store and output
  logic        store_enable;
  logic        store_write;
  logic [6:0]  store_address;
  logic [63:0] store_write_data;
  logic [63:0] store_read_data;

  npa_mtx u_matrix (
    .clk                (clk_core),
    .reset_in_n         (core_reset_port_n),
    .mtx_valid          (mtx_valid),
    .mtx_ready          (mtx_ready),
    .mtx_data           (mtx_data),
    .mtx_ctx            (mtx_ctx),
    .mtx_word           (mtx_word),
    .mtx_last           (mtx_last),
    .store_enable       (store_enable),
    .store_write        (store_write),
    .store_address      (store_address),
    .store_write_data   (store_write_data),
    .store_read_data    (store_read_data),
    .engine_state       (engine_state),
    .solve_start        (solve_start),
    .output_start       (output_start),
    .rollback_apply     (rollback_apply),
    .restore_apply      (restore_apply),
    .toggle_quiet       (toggle_quiet),
    .set_sent           (set_sent),
    .current_region     (current_region),
    .previous_region    (previous_region),
    .previous_valid     (previous_valid),
    .current_word_valid (current_word_valid),
    .current_word_index (current_word_index),
    .current_word_data  (current_word_data),
    .result_index       (result_index),
    .result_data        (result_data),
    .access_toggle      (access_toggle),
    .access_address     (access_address),
    .access_half        (access_half),
    .access_write       (access_write),
    .access_write_data  (access_write_data),
    .access_done_toggle (access_done_toggle),
    .access_read_data   (access_read_data)
  );

  npa_sram_128x64 u_mtx (
    .clk        (clk_core),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data (store_write_data),
    .read_data  (store_read_data)
  );

endmodule
