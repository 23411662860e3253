// Pilot-aided timing estimator top level.
module pte #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [31:0] corr_data,
  output logic        corr_valid,
  input  logic        corr_ready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,  // connected when the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic ring_core_rst_n;

  // ring side
  logic        ring_write_valid;
  logic [3:0]  ring_write_register;
  logic [7:0]  ring_write_data;
  logic [3:0]  ring_read_register;
  logic [7:0]  ring_read_data;
  logic        commit;
  logic        held_enable;
  logic [3:0]  held_shift;
  logic [7:0]  held_step;
  logic [17:0] held_seed;
  logic        status_core_ready;
  logic        status_core_enabled;

  // configuration in the core
  logic        ring_in_reset;
  logic        wait_enable;
  logic [3:0]  wait_shift;
  logic [7:0]  wait_step;
  logic [17:0] wait_seed;
  logic        frame_enabled;

  // frame records and sample RAM
  logic [1:0]       record_enable;
  logic [1:0][3:0]  record_shift;
  logic [1:0][7:0]  record_step;
  logic [1:0][17:0] record_seed;
  logic [1:0][3:0]  window_count;
  logic             frame_opened;
  logic             frame_opened_buffer;
  logic [1:0]       buffer_live;
  logic [3:0]       ram_write_enable;
  logic [3:0][8:0]  ram_write_address;
  logic [3:0][27:0] ram_write_data;
  logic [1:0]       ram_read_enable;
  logic [1:0][8:0]  ram_read_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][31:0] ram_read_word;  // the marks stored in bits 27:24 are not read back
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][23:0] ram_read_sample;

  // block control, scrambler and interpolator
  logic        scrambler_load;
  logic [17:0] scrambler_seed;
  logic        scrambler_take;
  logic        scrambler_ready;
  logic [1:0]  rotation;
  logic        slot_valid;
  logic [5:0]  slot_symbol;
  logic [3:0]  slot_delay;
  logic [2:0]  slot_group;
  logic        slot_set;
  logic        slot_bank;
  logic        held_valid;
  logic        held_bank;
  logic [1:0]  held_index;
  logic        interp_busy;

  // symbol bus
  logic        sym_valid;
  logic        sym_first;
  logic        sym_last;
  logic [12:0] sym_i;
  logic [12:0] sym_q;
  logic [2:0]  sym_group;
  logic [3:0]  sym_delay;
  logic        sym_set;

  // frame parameters and handshakes
  logic       frame_begin;
  logic [7:0] frame_step;
  logic [3:0] frame_shift;
  logic       datapath_busy;
  logic       peak_start;
  logic       peak_set;
  logic       clear_start;
  logic       clear_set;
  logic       peak_busy;

  // lane chains
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES:0]       chain_sym_valid;  // the last lane's symbol outputs are not used
  logic [LANES:0]       chain_sym_first;
  logic [LANES:0]       chain_sym_last;
  logic [LANES:0][12:0] chain_sym_i;
  logic [LANES:0][12:0] chain_sym_q;
  logic [LANES:0][2:0]  chain_sym_group;
  logic [LANES:0][3:0]  chain_sym_delay;
  logic [LANES:0]       chain_sym_set;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES:0]       chain_sum_valid;
  logic [LANES:0][17:0] chain_sum_i;
  logic [LANES:0][17:0] chain_sum_q;
  logic [LANES:0][4:0]  chain_sum_bin;
  logic [LANES:0][3:0]  chain_sum_delay;
  logic [LANES:0]       chain_sum_set;

  // energy banks and peak search
  logic [3:0]   bank_request;
  logic [3:0]   bank_write;
  logic [31:0]  bank_address;
  logic [31:0]  bank_write_data;
  logic [127:0] bank_read_data;
  logic [3:0]   bank_pin_write;
  logic [31:0]  bank_pin_address;
  logic [127:0] bank_pin_data;
  logic         peak_read;
  logic [1:0]   peak_read_bank;
  logic [7:0]   peak_read_address;
  logic         clear_write;
  logic [7:0]   clear_address;
  logic [31:0]  peak_data;
  logic         peak_data_valid;
  logic [31:0]  max_value;
  logic [3:0]   max_delay;
  logic [4:0]   max_bin;
  logic         word_valid;
  logic [31:0]  word_data;

  assign scan_out = 9'd0;

  // RESET SYNCHRONIZERS
  pte_reset_sync u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  pte_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .arst_n    (ring_rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_core_rst_n)
  );

  // REGISTER RING
  pte_ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_core_rst_n),
    .in_data        (ring_in_data),
    .in_valid       (ring_in_valid),
    .out_data       (ring_out_data),
    .out_valid      (ring_out_valid),
    .write_valid    (ring_write_valid),
    .write_register (ring_write_register),
    .write_data     (ring_write_data),
    .read_register  (ring_read_register),
    .read_data      (ring_read_data)
  );

  pte_regs u_regs (
    .clk                 (ring_clk),
    .rst_n               (ring_core_rst_n),
    .write_valid         (ring_write_valid),
    .write_register      (ring_write_register),
    .write_data          (ring_write_data),
    .read_register       (ring_read_register),
    .read_data           (ring_read_data),
    .status_core_ready   (status_core_ready),
    .status_core_enabled (status_core_enabled),
    .commit              (commit),
    .held_enable         (held_enable),
    .held_shift          (held_shift),
    .held_step           (held_step),
    .held_seed           (held_seed)
  );

  pte_cdc u_cdc (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_core_rst_n),
    .commit              (commit),
    .held_enable         (held_enable),
    .held_shift          (held_shift),
    .held_step           (held_step),
    .held_seed           (held_seed),
    .status_core_ready   (status_core_ready),
    .status_core_enabled (status_core_enabled),
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .frame_enabled       (frame_enabled),
    .ring_in_reset       (ring_in_reset),
    .wait_enable         (wait_enable),
    .wait_shift          (wait_shift),
    .wait_step           (wait_step),
    .wait_seed           (wait_seed)
  );

  // SAMPLE WRITER AND BUFFERS
  pte_sample_writer u_sample_writer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .wait_enable         (wait_enable),
    .wait_shift          (wait_shift),
    .wait_step           (wait_step),
    .wait_seed           (wait_seed),
    .ring_in_reset       (ring_in_reset),
    .record_enable       (record_enable),
    .record_shift        (record_shift),
    .record_step         (record_step),
    .record_seed         (record_seed),
    .window_count        (window_count),
    .frame_opened        (frame_opened),
    .frame_opened_buffer (frame_opened_buffer),
    .frame_enabled       (frame_enabled),
    .buffer_live         (buffer_live),
    .ram_write_enable    (ram_write_enable),
    .ram_write_address   (ram_write_address),
    .ram_write_data      (ram_write_data)
  );

  pte_sample_ram u_sample_ram_e0 (
    .clk           (clk),
    .write_enable  (ram_write_enable[0]),
    .write_address (ram_write_address[0]),
    .write_data    ({4'd0, ram_write_data[0]}),
    .read_enable   (ram_read_enable[0]),
    .read_address  (ram_read_address[0]),
    .read_data     (ram_read_word[0])
  );

  pte_sample_ram u_sample_ram_o0 (
    .clk           (clk),
    .write_enable  (ram_write_enable[1]),
    .write_address (ram_write_address[1]),
    .write_data    ({4'd0, ram_write_data[1]}),
    .read_enable   (ram_read_enable[0]),
    .read_address  (ram_read_address[0]),
    .read_data     (ram_read_word[1])
  );

  pte_sample_ram u_sample_ram_e1 (
    .clk           (clk),
    .write_enable  (ram_write_enable[2]),
    .write_address (ram_write_address[2]),
    .write_data    ({4'd0, ram_write_data[2]}),
    .read_enable   (ram_read_enable[1]),
    .read_address  (ram_read_address[1]),
    .read_data     (ram_read_word[2])
  );

  pte_sample_ram u_sample_ram_o1 (
    .clk           (clk),
    .write_enable  (ram_write_enable[3]),
    .write_address (ram_write_address[3]),
    .write_data    ({4'd0, ram_write_data[3]}),
    .read_enable   (ram_read_enable[1]),
    .read_address  (ram_read_address[1]),
    .read_data     (ram_read_word[3])
  );

  always_comb begin
    for (int ram = 0; ram < 4; ram++) begin
      ram_read_sample[ram] = ram_read_word[ram][23:0];
    end
  end

  // BLOCK CONTROL, SCRAMBLER, INTERPOLATOR
  pte_block_ctrl #(.LANES(LANES)) u_block_ctrl (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .record_enable       (record_enable),
    .record_shift        (record_shift),
    .record_step         (record_step),
    .record_seed         (record_seed),
    .window_count        (window_count),
    .frame_opened        (frame_opened),
    .frame_opened_buffer (frame_opened_buffer),
    .buffer_live         (buffer_live),
    .scrambler_load      (scrambler_load),
    .scrambler_seed      (scrambler_seed),
    .scrambler_take      (scrambler_take),
    .scrambler_ready     (scrambler_ready),
    .ram_read_enable     (ram_read_enable),
    .ram_read_address    (ram_read_address),
    .slot_valid          (slot_valid),
    .slot_symbol         (slot_symbol),
    .slot_delay          (slot_delay),
    .slot_group          (slot_group),
    .slot_set            (slot_set),
    .slot_bank           (slot_bank),
    .held_valid          (held_valid),
    .held_bank           (held_bank),
    .held_index          (held_index),
    .interp_busy         (interp_busy),
    .frame_begin         (frame_begin),
    .frame_step          (frame_step),
    .frame_shift         (frame_shift),
    .datapath_busy       (datapath_busy),
    .peak_start          (peak_start),
    .peak_set            (peak_set),
    .clear_start         (clear_start),
    .clear_set           (clear_set),
    .peak_busy           (peak_busy)
  );

  pte_plscrambler u_plscrambler (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .load         (scrambler_load),
    .seed         (scrambler_seed),
    .take         (scrambler_take),
    .next_ready   (scrambler_ready),
    .symbol_index (slot_symbol),
    .rotation     (rotation)
  );

  pte_interp u_interp (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .slot_valid    (slot_valid),
    .slot_symbol   (slot_symbol),
    .slot_delay    (slot_delay),
    .slot_group    (slot_group),
    .slot_set      (slot_set),
    .slot_bank     (slot_bank),
    .held_valid    (held_valid),
    .held_bank     (held_bank),
    .held_index    (held_index),
    .rotation      (rotation),
    .ram_read_data (ram_read_sample),
    .interp_busy   (interp_busy),
    .sym_valid     (sym_valid),
    .sym_first     (sym_first),
    .sym_last      (sym_last),
    .sym_i         (sym_i),
    .sym_q         (sym_q),
    .sym_group     (sym_group),
    .sym_delay     (sym_delay),
    .sym_set       (sym_set)
  );

  // DOPPLER LANES
  // Chain entry 0 is the symbol bus and an empty sum; lane i reads entry i and drives entry i + 1.
  assign chain_sym_valid[0] = sym_valid;
  assign chain_sym_first[0] = sym_first;
  assign chain_sym_last[0] = sym_last;
  assign chain_sym_i[0] = sym_i;
  assign chain_sym_q[0] = sym_q;
  assign chain_sym_group[0] = sym_group;
  assign chain_sym_delay[0] = sym_delay;
  assign chain_sym_set[0] = sym_set;
  assign chain_sum_valid[0] = 1'b0;
  assign chain_sum_i[0] = 18'd0;
  assign chain_sum_q[0] = 18'd0;
  assign chain_sum_bin[0] = 5'd0;
  assign chain_sum_delay[0] = 4'd0;
  assign chain_sum_set[0] = 1'b0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pte_lane #(.LANES(LANES), .INDEX(lane)) u_lane (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .frame_step    (frame_step),
      .sym_valid_in  (chain_sym_valid[lane]),
      .sym_first_in  (chain_sym_first[lane]),
      .sym_last_in   (chain_sym_last[lane]),
      .sym_i_in      (chain_sym_i[lane]),
      .sym_q_in      (chain_sym_q[lane]),
      .sym_group_in  (chain_sym_group[lane]),
      .sym_delay_in  (chain_sym_delay[lane]),
      .sym_set_in    (chain_sym_set[lane]),
      .sym_valid_out (chain_sym_valid[lane+1]),
      .sym_first_out (chain_sym_first[lane+1]),
      .sym_last_out  (chain_sym_last[lane+1]),
      .sym_i_out     (chain_sym_i[lane+1]),
      .sym_q_out     (chain_sym_q[lane+1]),
      .sym_group_out (chain_sym_group[lane+1]),
      .sym_delay_out (chain_sym_delay[lane+1]),
      .sym_set_out   (chain_sym_set[lane+1]),
      .sum_valid_in  (chain_sum_valid[lane]),
      .sum_i_in      (chain_sum_i[lane]),
      .sum_q_in      (chain_sum_q[lane]),
      .sum_bin_in    (chain_sum_bin[lane]),
      .sum_delay_in  (chain_sum_delay[lane]),
      .sum_set_in    (chain_sum_set[lane]),
      .sum_valid_out (chain_sum_valid[lane+1]),
      .sum_i_out     (chain_sum_i[lane+1]),
      .sum_q_out     (chain_sum_q[lane+1]),
      .sum_bin_out   (chain_sum_bin[lane+1]),
      .sum_delay_out (chain_sum_delay[lane+1]),
      .sum_set_out   (chain_sum_set[lane+1])
    );
  end

  // ENERGY ACCUMULATION
  pte_energy #(.LANES(LANES)) u_energy (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .sym_valid         (sym_valid),
    .frame_shift       (frame_shift),
    .frame_begin       (frame_begin),
    .datapath_busy     (datapath_busy),
    .sum_valid         (chain_sum_valid[LANES]),
    .sum_i             (chain_sum_i[LANES]),
    .sum_q             (chain_sum_q[LANES]),
    .sum_bin           (chain_sum_bin[LANES]),
    .sum_delay         (chain_sum_delay[LANES]),
    .sum_set           (chain_sum_set[LANES]),
    .bank_request      (bank_request),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .bank_write_data   (bank_write_data),
    .bank_read_data    (bank_read_data),
    .bank_pin_write    (bank_pin_write),
    .bank_pin_address  (bank_pin_address),
    .bank_pin_data     (bank_pin_data),
    .peak_read         (peak_read),
    .peak_read_bank    (peak_read_bank),
    .peak_read_address (peak_read_address),
    .clear_write       (clear_write),
    .clear_address     (clear_address),
    .peak_data         (peak_data),
    .peak_data_valid   (peak_data_valid),
    .max_value         (max_value),
    .max_delay         (max_delay),
    .max_bin           (max_bin)
  );

  pte_energy_ram u_energy_ram_0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .request     (bank_request[0]),
    .write       (bank_write[0]),
    .address     (bank_address[7:0]),
    .write_data  (bank_write_data),
    .read_data   (bank_read_data[31:0]),
    .pin_write   (bank_pin_write[0]),
    .pin_address (bank_pin_address[7:0]),
    .pin_data    (bank_pin_data[31:0])
  );

  pte_energy_ram u_energy_ram_1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .request     (bank_request[1]),
    .write       (bank_write[1]),
    .address     (bank_address[15:8]),
    .write_data  (bank_write_data),
    .read_data   (bank_read_data[63:32]),
    .pin_write   (bank_pin_write[1]),
    .pin_address (bank_pin_address[15:8]),
    .pin_data    (bank_pin_data[63:32])
  );

  pte_energy_ram u_energy_ram_2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .request     (bank_request[2]),
    .write       (bank_write[2]),
    .address     (bank_address[23:16]),
    .write_data  (bank_write_data),
    .read_data   (bank_read_data[95:64]),
    .pin_write   (bank_pin_write[2]),
    .pin_address (bank_pin_address[23:16]),
    .pin_data    (bank_pin_data[95:64])
  );

  pte_energy_ram u_energy_ram_3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .request     (bank_request[3]),
    .write       (bank_write[3]),
    .address     (bank_address[31:24]),
    .write_data  (bank_write_data),
    .read_data   (bank_read_data[127:96]),
    .pin_write   (bank_pin_write[3]),
    .pin_address (bank_pin_address[31:24]),
    .pin_data    (bank_pin_data[127:96])
  );

  // PEAK SEARCH AND OUTPUT
  pte_peak u_peak (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .peak_start        (peak_start),
    .peak_set          (peak_set),
    .clear_start       (clear_start),
    .clear_set         (clear_set),
    .peak_busy         (peak_busy),
    .max_value         (max_value),
    .max_delay         (max_delay),
    .max_bin           (max_bin),
    .peak_read         (peak_read),
    .peak_read_bank    (peak_read_bank),
    .peak_read_address (peak_read_address),
    .clear_write       (clear_write),
    .clear_address     (clear_address),
    .peak_data         (peak_data),
    .peak_data_valid   (peak_data_valid),
    .word_valid        (word_valid),
    .word_data         (word_data)
  );

  pte_corr_out u_corr_out (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .word_valid (word_valid),
    .word_data  (word_data),
    .corr_data  (corr_data),
    .corr_valid (corr_valid),
    .corr_ready (corr_ready)
  );

endmodule
