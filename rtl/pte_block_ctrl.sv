// Pilot block sequencer with the read schedule and the peak search interlocks.
module pte_block_ctrl #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  // frame records from the writer
  input  logic [1:0]       record_enable,
  input  logic [1:0][3:0]  record_shift,
  input  logic [1:0][7:0]  record_step,
  input  logic [1:0][17:0] record_seed,
  input  logic [1:0][3:0]  window_count,
  input  logic             frame_opened,
  input  logic             frame_opened_buffer,
  output logic [1:0]       buffer_live,
  // scrambler
  output logic             scrambler_load,
  output logic [17:0]      scrambler_seed,
  output logic             scrambler_take,
  input  logic             scrambler_ready,
  // sample RAM read ports, one address per buffer
  output logic [1:0]       ram_read_enable,
  output logic [1:0][8:0]  ram_read_address,
  // slot to the interpolator
  output logic             slot_valid,
  output logic [5:0]       slot_symbol,
  output logic [3:0]       slot_delay,
  output logic [2:0]       slot_group,
  output logic             slot_set,
  output logic             slot_bank,
  output logic             held_valid,
  output logic             held_bank,
  output logic [1:0]       held_index,
  input  logic             interp_busy,
  // datapath handshakes
  output logic             frame_begin,
  output logic [7:0]       frame_step,
  output logic [3:0]       frame_shift,
  input  logic             datapath_busy,
  output logic             peak_start,
  output logic             peak_set,
  output logic             clear_start,
  output logic             clear_set,
  input  logic             peak_busy
);

  localparam int GROUPS = (32 + LANES - 1) / LANES;
  localparam int FRAME_WINDOWS = 12;
  localparam logic [8:0] WINDOW_WORDS = 9'd40;

  logic       process_buffer;
  logic       frame_loaded;
  logic [3:0] next_window;
  logic [8:0] next_base;
  logic [8:0] block_base;
  logic       running;
  logic [2:0] held_count;
  logic       next_bank;

  logic       datapath_busy_seen;
  logic       peak_busy_seen;
  logic       interp_busy_seen;
  logic       pulse_delayed;

  logic       frame_valid;
  logic [3:0] stored;
  logic       last_slot;
  logic       next_stored;
  logic       peak_free;
  logic       drained;
  logic       can_start;
  logic       start;
  logic       continuing;
  logic [5:0] symbol_next;
  logic [3:0] delay_next;
  logic [2:0] group_next;
  logic [5:0] pair_next;
  logic       block_read;
  logic       held_load;
  logic       release_frame;
  logic       frame_done;

  // FRAME STATUS
  assign frame_valid = buffer_live[process_buffer] && record_enable[process_buffer];
  assign stored = window_count[process_buffer];
  assign next_stored = (next_window < 4'(FRAME_WINDOWS)) && (stored > next_window);
  assign scrambler_seed = record_seed[process_buffer];

  // The busy inputs come from the far end of the block and are registered on arrival. The pulse
  // and pipeline guards cover the cycles in which the registered copies still lag.
  assign peak_free = !peak_busy_seen && !peak_start && !clear_start && !pulse_delayed;
  assign drained = !running && !slot_valid && !held_valid && !interp_busy && !interp_busy_seen
                && !datapath_busy_seen;

  // SLOT SEQUENCE
  assign last_slot = running && (slot_symbol == 6'd35) && (slot_delay == 4'd15)
                  && (slot_group == 3'(GROUPS - 1));
  assign continuing = running && !last_slot;
  assign can_start = frame_valid && frame_loaded && !scrambler_load && scrambler_ready && next_stored
                  && (held_count == 3'd4) && peak_free;
  assign start = (!running || last_slot) && can_start;

  always_comb begin
    symbol_next = 6'd0;
    delay_next = 4'd0;
    group_next = 3'd0;
    if (continuing) begin
      group_next = slot_group;
      delay_next = slot_delay;
      if (slot_symbol == 6'd35) begin
        if (slot_delay == 4'd15) begin
          group_next = slot_group + 3'd1;
        end
        delay_next = slot_delay + 4'd1;
      end else begin
        symbol_next = slot_symbol + 6'd1;
        delay_next = slot_delay;
      end
    end
  end

  // Symbol k at delay index di takes pair k + 2 + di[3] into the tap window. Pairs 0 to 3 come
  // from the held registers, so only later pairs are read and the other slots stay free.
  assign pair_next = symbol_next + 6'd2 + 6'(delay_next[3]);
  assign block_read = (continuing || start) && (pair_next >= 6'd4);
  assign held_load = !block_read && !start && frame_valid && next_stored && (held_count < 3'd4);

  assign frame_done = frame_valid && (next_window == 4'(FRAME_WINDOWS));
  assign release_frame = buffer_live[process_buffer] && !running && drained && peak_free
                      && (frame_done || !record_enable[process_buffer]);

  assign scrambler_take = start;

  // BUSY INPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_busy_seen <= 1'b1;
      peak_busy_seen <= 1'b1;
      interp_busy_seen <= 1'b1;
      pulse_delayed <= 1'b0;
    end else begin
      datapath_busy_seen <= datapath_busy;
      peak_busy_seen <= peak_busy;
      interp_busy_seen <= interp_busy;
      pulse_delayed <= peak_start || clear_start;
    end
  end

  // BLOCK SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot_valid <= 1'b0;
      slot_symbol <= 6'd0;
      slot_delay <= 4'd0;
      slot_group <= 3'd0;
      slot_set <= 1'b0;
      slot_bank <= 1'b0;
      held_valid <= 1'b0;
      held_bank <= 1'b0;
      held_index <= 2'd0;
      held_count <= 3'd0;
      next_bank <= 1'b0;
      next_window <= 4'd0;
      next_base <= 9'd0;
      block_base <= 9'd0;
    end else begin
      running <= continuing || start;
      slot_valid <= continuing || start;
      slot_symbol <= symbol_next;
      slot_delay <= delay_next;
      slot_group <= group_next;
      slot_set <= process_buffer;
      held_valid <= held_load;
      if (held_load) begin
        held_bank <= next_bank;
        held_index <= held_count[1:0];
        held_count <= held_count + 3'd1;
      end
      if (start) begin
        slot_bank <= next_bank;
        next_bank <= !next_bank;
        held_count <= 3'd0;
        next_window <= next_window + 4'd1;
        next_base <= next_base + WINDOW_WORDS;
        block_base <= next_base;
      end
      if (release_frame) begin
        held_count <= 3'd0;
        next_window <= 4'd0;
        next_base <= 9'd0;
      end
    end
  end

  // READ ADDRESSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_read_enable <= 2'b00;
      ram_read_address <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        ram_read_enable[buffer] <= (block_read || held_load) && (process_buffer == buffer[0]);
        if (block_read && (process_buffer == buffer[0])) begin
          ram_read_address[buffer] <= (start ? next_base : block_base) + 9'(pair_next);
        end else if (held_load && (process_buffer == buffer[0])) begin
          ram_read_address[buffer] <= next_base + 9'(held_count);
        end
      end
    end
  end

  // FRAME SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      process_buffer <= 1'b0;
      buffer_live <= 2'b00;
      frame_loaded <= 1'b0;
      scrambler_load <= 1'b0;
      frame_begin <= 1'b0;
      frame_step <= 8'd0;
      frame_shift <= 4'd0;
      peak_start <= 1'b0;
      peak_set <= 1'b0;
      clear_start <= 1'b0;
      clear_set <= 1'b0;
    end else begin
      scrambler_load <= frame_valid && !frame_loaded;
      if (frame_valid && !frame_loaded) begin
        frame_loaded <= 1'b1;
      end

      frame_begin <= start && (next_window == 4'd0);
      if (start && (next_window == 4'd0)) begin
        frame_step <= record_step[process_buffer];
        frame_shift <= record_shift[process_buffer];
      end

      peak_start <= release_frame && frame_done;
      clear_start <= release_frame && !frame_done;
      if (release_frame) begin
        peak_set <= process_buffer;
        clear_set <= process_buffer;
        process_buffer <= !process_buffer;
        frame_loaded <= 1'b0;
      end

      if (frame_opened) begin
        buffer_live[frame_opened_buffer] <= 1'b1;
      end
      if (release_frame) begin
        buffer_live[process_buffer] <= 1'b0;
      end
    end
  end

endmodule
