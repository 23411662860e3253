// Sample stream slave that stores the pilot windows of each frame.
module pte_sample_writer (
  input  logic             clk,
  input  logic             rst_n,
  // sample stream
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      s_axis_tdata,  // bits 31:28 and 15:12 are not read
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]       s_axis_tuser,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  // configuration
  input  logic             wait_enable,
  input  logic [3:0]       wait_shift,
  input  logic [7:0]       wait_step,
  input  logic [17:0]      wait_seed,
  input  logic             ring_in_reset,
  // frame records, one per buffer
  output logic [1:0]       record_enable,
  output logic [1:0][3:0]  record_shift,
  output logic [1:0][7:0]  record_step,
  output logic [1:0][17:0] record_seed,
  output logic [1:0][3:0]  window_count,
  output logic             frame_opened,
  output logic             frame_opened_buffer,
  output logic             frame_enabled,
  input  logic [1:0]       buffer_live,
  // sample RAM write ports, index {buffer, odd}
  output logic [3:0]       ram_write_enable,
  output logic [3:0][8:0]  ram_write_address,
  output logic [3:0][27:0] ram_write_data
);

  localparam int WINDOW_SAMPLES = 80;
  localparam int FRAME_WINDOWS = 12;
  localparam logic [8:0] WINDOW_WORDS = 9'd40;

  logic       accept;
  logic       window_mark;
  logic       frame_mark;
  logic       frame_open;
  logic       frame_buffer;  // buffer of the open or last frame
  logic       in_window;
  logic [6:0] sample_index;
  logic [3:0] windows_done;
  logic [8:0] window_base;
  logic [8:0] sample_address;  // word of the next sample inside the window
  logic       open_new;
  logic       last_sample;

  logic       write_valid;
  logic       write_buffer;
  logic       write_odd;
  logic [8:0] write_address;

  logic       stored_pending;
  logic       stored_buffer;

  // STREAM DECODE
  assign accept = s_axis_tvalid && s_axis_tready;
  assign window_mark = s_axis_tuser[0];
  assign frame_mark = s_axis_tuser[0] && s_axis_tuser[1];
  assign open_new = wait_enable && !ring_in_reset && !buffer_live[!frame_buffer];
  assign last_sample = sample_index == 7'(WINDOW_SAMPLES - 1);

  always_comb begin
    write_valid = 1'b0;
    write_buffer = frame_buffer;
    write_odd = 1'b0;
    write_address = window_base;
    if (accept) begin
      if (frame_mark) begin
        write_valid = open_new;
        write_buffer = !frame_buffer;
        write_address = 9'd0;
      end else if (window_mark) begin
        write_valid = frame_open && !ring_in_reset;
      end else begin
        write_valid = in_window && !ring_in_reset;
        write_odd = sample_index[0];
        write_address = sample_address;
      end
    end
  end

  // FRAME AND WINDOW STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
      frame_open <= 1'b0;
      frame_buffer <= 1'b1;
      in_window <= 1'b0;
      sample_index <= 7'd0;
      windows_done <= 4'd0;
      window_base <= 9'd0;
      sample_address <= 9'd0;
      frame_opened <= 1'b0;
      frame_opened_buffer <= 1'b0;
    end else begin
      s_axis_tready <= 1'b1;
      frame_opened <= 1'b0;
      if (ring_in_reset) begin
        frame_open <= 1'b0;
        in_window <= 1'b0;
      end else if (accept) begin
        if (frame_mark) begin
          frame_open <= open_new;
          in_window <= open_new;
          sample_index <= 7'd1;
          sample_address <= 9'd0;
          if (open_new) begin
            frame_buffer <= !frame_buffer;
            windows_done <= 4'd0;
            window_base <= 9'd0;
            frame_opened <= 1'b1;
            frame_opened_buffer <= !frame_buffer;
          end
        end else if (window_mark) begin
          in_window <= frame_open;
          sample_index <= 7'd1;
          sample_address <= window_base;
        end else if (in_window) begin
          if (last_sample) begin
            in_window <= 1'b0;
            windows_done <= windows_done + 4'd1;
            window_base <= window_base + WINDOW_WORDS;
            if (windows_done == 4'(FRAME_WINDOWS - 1)) begin
              frame_open <= 1'b0;
            end
          end else begin
            sample_index <= sample_index + 7'd1;
            sample_address <= sample_address + 9'(sample_index[0]);
          end
        end
      end
    end
  end

  assign frame_enabled = frame_open;

  // FRAME RECORDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_enable <= 2'b00;
      record_shift <= '0;
      record_step <= '0;
      record_seed <= '0;
    end else begin
      if (ring_in_reset) begin
        record_enable <= 2'b00;
      end else if (accept && frame_mark) begin
        if (frame_open) begin
          record_enable[frame_buffer] <= 1'b0;
        end
        if (open_new) begin
          record_enable[!frame_buffer] <= 1'b1;
        end
      end
      if (!ring_in_reset && accept && frame_mark && open_new) begin
        record_shift[!frame_buffer] <= wait_shift;
        record_step[!frame_buffer] <= wait_step;
        record_seed[!frame_buffer] <= wait_seed;
      end
    end
  end

  // RAM WRITE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_write_enable <= 4'b0000;
      ram_write_address <= '0;
      ram_write_data <= '0;
    end else begin
      for (int ram = 0; ram < 4; ram++) begin
        ram_write_enable[ram] <= write_valid && (ram == {30'd0, write_buffer, write_odd});
        if (write_valid && (ram == {30'd0, write_buffer, write_odd})) begin
          ram_write_address[ram] <= write_address;
          ram_write_data[ram] <= {s_axis_tuser, s_axis_tdata[27:16], s_axis_tdata[11:0]};
        end
      end
    end
  end

  // WINDOW STORED
  // The count moves two cycles after the last sample, once the write has been sampled by the RAM.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_pending <= 1'b0;
      stored_buffer <= 1'b0;
      window_count <= '0;
    end else begin
      stored_pending <= accept && !frame_mark && !window_mark && in_window && last_sample && !ring_in_reset;
      stored_buffer <= frame_buffer;
      if (frame_opened) begin
        window_count[frame_opened_buffer] <= 4'd0;
      end
      if (stored_pending) begin
        window_count[stored_buffer] <= window_count[stored_buffer] + 4'd1;
      end
    end
  end

endmodule
