// Energy unit: squares each lane sum and accumulates it in the energy banks with a saturating read-add-write.
module pte_energy #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               sym_valid,
  input  logic [3:0]         frame_shift,
  input  logic               frame_begin,
  output logic               datapath_busy,

  input  logic               sum_valid,
  input  logic signed [17:0] sum_i,
  input  logic signed [17:0] sum_q,
  input  logic [4:0]         sum_bin,
  input  logic [3:0]         sum_delay,
  input  logic               sum_set,

  output logic [3:0]         bank_request,
  output logic [3:0]         bank_write,
  output logic [31:0]        bank_address,      // bank k at [8k+7:8k]
  output logic [31:0]        bank_write_data,
  input  logic [127:0]       bank_read_data,    // bank k at [32k+31:32k]
  input  logic [3:0]         bank_pin_write,
  input  logic [31:0]        bank_pin_address,
  input  logic [127:0]       bank_pin_data,

  input  logic               peak_read,
  input  logic [1:0]         peak_read_bank,
  input  logic [7:0]         peak_read_address,
  input  logic               clear_write,
  input  logic [7:0]         clear_address,
  output logic [31:0]        peak_data,
  output logic               peak_data_valid,

  output logic [31:0]        max_value,
  output logic [3:0]         max_delay,
  output logic [4:0]         max_bin
);

  // BUSY COUNT

  // From the last symbol of a pass at lane 0 to the bank sampling the write of lane 0's sum.
  localparam int BUSY_CYCLES = 2 * LANES + 8;

  logic [4:0] busy_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_count    <= 5'd0;
      datapath_busy <= 1'b0;
    end else if (sym_valid) begin
      busy_count    <= 5'(BUSY_CYCLES);
      datapath_busy <= 1'b1;
    end else if (busy_count != 5'd0) begin
      busy_count    <= busy_count - 5'd1;
      datapath_busy <= busy_count > 5'd1;
    end
  end

  // CLOCK GATE

  logic gated_clk;
  logic energy_active;

  assign energy_active = sym_valid | datapath_busy | frame_begin;

  pte_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (energy_active),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // SUM CAPTURE

  logic               input_valid;
  logic signed [17:0] input_i;
  logic signed [17:0] input_q;
  logic [1:0]         input_bank;
  logic [7:0]         input_address;

  always_ff @(posedge gated_clk) begin
    input_i       <= sum_i;
    input_q       <= sum_q;
    input_bank    <= sum_bin[1:0];
    input_address <= {sum_set, sum_delay, sum_bin[4:2]};
  end

  // READ-ADD-WRITE TAGS

  logic       access_valid;
  logic       sampled_valid;
  logic       captured_valid;
  logic [1:0] access_bank;
  logic [1:0] sampled_bank;
  logic [1:0] captured_bank;
  logic [7:0] access_address;
  logic [7:0] sampled_address;
  logic [7:0] captured_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid    <= 1'b0;
      access_valid   <= 1'b0;
      sampled_valid  <= 1'b0;
      captured_valid <= 1'b0;
    end else begin
      input_valid    <= sum_valid;
      access_valid   <= input_valid;
      sampled_valid  <= access_valid;
      captured_valid <= sampled_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    access_bank      <= input_bank;
    access_address   <= input_address;
    sampled_bank     <= access_bank;
    sampled_address  <= access_address;
    captured_bank    <= sampled_bank;
    captured_address <= sampled_address;
  end

  // SQUARES

  // Each sum is split at bit 9, so stage one holds three short products per component and stage two adds them.
  logic signed [8:0]  high_i;
  logic signed [8:0]  high_q;
  logic [8:0]         low_i;
  logic [8:0]         low_q;
  logic [16:0]        square_high_i;
  logic [16:0]        square_high_q;
  logic [17:0]        square_low_i;
  logic [17:0]        square_low_q;
  logic signed [18:0] square_cross_i;
  logic signed [18:0] square_cross_q;

  assign high_i        = input_i[17:9];
  assign high_q        = input_q[17:9];
  assign low_i         = input_i[8:0];
  assign low_q         = input_q[8:0];

  always_ff @(posedge gated_clk) begin
    square_high_i  <= 17'(high_i * high_i);
    square_high_q  <= 17'(high_q * high_q);
    square_low_i   <= low_i * low_i;
    square_low_q   <= low_q * low_q;
    square_cross_i <= high_i * $signed({1'b0, low_i});
    square_cross_q <= high_q * $signed({1'b0, low_q});
  end

  logic [34:0] square_total;
  logic [34:0] square_sum;

  // The cross terms are negative for a negative sum, and the total is taken modulo 2^35, where it always fits.
  assign square_total = {square_high_i, square_low_i}
                      + {square_high_q, square_low_q}
                      + {{6{square_cross_i[18]}}, square_cross_i, 10'd0}
                      + {{6{square_cross_q[18]}}, square_cross_q, 10'd0};

  always_ff @(posedge gated_clk) begin
    square_sum <= square_total;
  end

  // SHIFT AND LIMIT

  logic [34:0] shifted_sum;
  logic [31:0] energy_value;

  assign shifted_sum = square_sum >> frame_shift;

  always_ff @(posedge gated_clk) begin
    if (shifted_sum[34:32] != 3'd0) begin
      energy_value <= 32'hFFFF_FFFF;
    end else begin
      energy_value <= shifted_sum[31:0];
    end
  end

  // SATURATING ADD

  logic [31:0] old_energy;
  logic [31:0] add_low;
  logic [31:0] new_energy;
  (* keep *) logic sat_select;           // carry out of the 32-bit add

  assign old_energy              = bank_read_data[32 * captured_bank +: 32];
  assign {sat_select, add_low}   = {1'b0, old_energy} + {1'b0, energy_value};
  assign new_energy              = sat_select ? 32'hFFFF_FFFF : add_low;

  // PORT-0 REQUESTS

  logic [3:0] rmw_read;
  logic [3:0] rmw_write;
  logic [3:0] peak_hit;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      rmw_read[bank]  = input_valid && input_bank == 2'(bank);
      rmw_write[bank] = captured_valid && captured_bank == 2'(bank);
      peak_hit[bank]  = peak_read && peak_read_bank == 2'(bank);

      bank_request[bank] = rmw_read[bank] | rmw_write[bank] | peak_hit[bank] | clear_write;
      bank_write[bank]   = rmw_write[bank] | clear_write;

      if (rmw_write[bank]) begin
        bank_address[8 * bank +: 8] = captured_address;
      end else if (rmw_read[bank]) begin
        bank_address[8 * bank +: 8] = input_address;
      end else if (peak_hit[bank]) begin
        bank_address[8 * bank +: 8] = peak_read_address;
      end else begin
        bank_address[8 * bank +: 8] = clear_address;
      end
    end
  end

  assign bank_write_data = clear_write ? 32'd0 : new_energy;

  // Read-add-write traffic and the peak search never overlap, and the schedule puts consecutive sums on
  // consecutive banks, so every port 0 takes at most one request a cycle.
  always @(posedge clk) begin
    if (rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        assert ($countones({rmw_read[bank], rmw_write[bank], peak_hit[bank], clear_write}) <= 1)
          else $error("energy bank %0d port 0 has more than one request", bank);
      end
    end
  end

  // PEAK READ RETURN

  logic       peak_access_valid;
  logic       peak_sampled_valid;
  logic [1:0] peak_access_bank;
  logic [1:0] peak_sampled_bank;
  logic [1:0] peak_captured_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_access_valid  <= 1'b0;
      peak_sampled_valid <= 1'b0;
      peak_data_valid    <= 1'b0;
      peak_access_bank   <= 2'd0;
      peak_sampled_bank  <= 2'd0;
      peak_captured_bank <= 2'd0;
    end else begin
      peak_access_valid  <= peak_read;
      peak_sampled_valid <= peak_access_valid;
      peak_data_valid    <= peak_sampled_valid;
      peak_access_bank   <= peak_read_bank;
      peak_sampled_bank  <= peak_access_bank;
      peak_captured_bank <= peak_sampled_bank;
    end
  end

  assign peak_data = bank_read_data[32 * peak_captured_bank +: 32];

  // RUNNING MAXIMUM

  logic        written;
  logic [31:0] written_value;
  logic [3:0]  written_delay;
  logic [4:0]  written_bin;

  always_comb begin
    written       = 1'b0;
    written_value = 32'd0;
    written_delay = 4'd0;
    written_bin   = 5'd0;
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_pin_write[bank]) begin
        written       = 1'b1;
        written_value = bank_pin_data[32 * bank +: 32];
        written_delay = bank_pin_address[8 * bank + 3 +: 4];
        written_bin   = {bank_pin_address[8 * bank +: 3], 2'(bank)};
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      max_value <= 32'd0;
      max_delay <= 4'd0;
      max_bin   <= 5'd0;
    end else if (frame_begin) begin
      max_value <= 32'd0;
      max_delay <= 4'd0;
      max_bin   <= 5'd0;
    end else if (written && written_value > max_value) begin
      max_value <= written_value;
      max_delay <= written_delay;
      max_bin   <= written_bin;
    end
  end

endmodule
