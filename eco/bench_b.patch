--- a/tb/pte_tb.sv
+++ b/tb/pte_tb.sv
@@ -235,6 +235,7 @@
     longint      last_cycle;
     int          peak_delay;
     int          peak_bin;
+    bit          overflow;
   } expected_t;
 
   expected_t expected [$];
@@ -268,6 +269,7 @@
     entry.last_cycle = cycle;
     entry.peak_delay = result.peak_delay;
     entry.peak_bin = result.peak_bin;
+    entry.overflow = result.overflow;
     expected.push_back(entry);
     frames_completed++;
     if (!quiet)
@@ -375,6 +377,126 @@
       take_sample(s_axis_tdata, s_axis_tuser);
   end
 
+  // OVERFLOW FLAG
+  // Change B: an accumulate that carries out of 32 bits sets STATUS[2] until a core reset. The bench holds the
+  // flag at 0 until a frame may have carried and at 1 from the word of a frame that carried. In between, and
+  // within three ring_clk edges of the fall of rst_n, a STATUS read may return either.
+  initial change_b = 1'b1;
+
+  typedef enum int {
+    FLAG_CLEAR,
+    FLAG_SET,
+    FLAG_OPEN
+  } flag_t;
+
+  flag_t flag = FLAG_CLEAR;
+  real flag_time = 0.0;
+  real header_time = 0.0;
+  int flag_read;
+  longint ring_edges = 0;
+  real ring_edge_time = -1.0;
+  longint core_reset_edge = -10;                      // ring_clk edges counted when rst_n last fell
+  frame_data flight = new();                          // stored windows of the open frame
+  config_t flight_cfg;
+  int flight_windows = 0;
+  int flight_frame = 0;
+  int flight_abandoned = 0;
+  int carry_frame = -1;
+  int carry_windows = 0;
+  bit carry_seen = 1'b0;
+
+  always @(posedge ring_clk) begin
+    ring_edges++;
+    ring_edge_time = $realtime;
+  end
+
+  // ring_clk edges up to the current one, for a caller on a rising edge
+  function automatic longint ring_edge_now();
+    return (ring_edge_time == $realtime) ? ring_edges : ring_edges + 1;
+  endfunction
+
+  // The model of the first windows of a frame runs from one place in a class, as for the frame data
+  class window_model;
+    function result_t first(input frame_t i, input frame_t q, input config_t cfg, input int windows,
+                            input logic [WINDOWS-1:0] erased);
+      result_t result;
+      window_count = windows;
+      result = frame_result(i, q, cfg, LANES, erased);
+      window_count = WINDOWS;
+      return result;
+    endfunction
+  endclass
+
+  window_model windows_model = new();
+
+  // The windows are taken whatever their erased marks, which can only add a carry
+  function automatic bit windows_carry(input frame_data source, input int windows, input config_t cfg);
+    result_t result;
+    if (windows < 2)
+      return 1'b0;
+    result = windows_model.first(source.i, source.q, cfg, windows, '0);
+    return result.overflow;
+  endfunction
+
+  function automatic bit may_carry();
+    foreach (expected[e])
+      if (expected[e].overflow)
+        return 1'b1;
+    if (!frame_open || stored >= WINDOWS)
+      return 1'b0;
+    if (carry_frame != frame_starts || carry_windows != stored) begin
+      carry_frame = frame_starts;
+      carry_windows = stored;
+      carry_seen = windows_carry(capture, stored, frame_cfg);
+    end
+    return carry_seen;
+  endfunction
+
+  // STATUS[2] of a read whose data byte is sampled now: 0, 1, or -1 where either is allowed
+  function automatic int flag_expect();
+    if (ring_edge_now() - core_reset_edge < 4)
+      return -1;
+    if (!rst_n)
+      return 0;
+    case (flag)
+      FLAG_SET: return (header_time > flag_time) ? 1 : -1;
+      FLAG_OPEN: return -1;
+      default: return may_carry() ? -1 : 0;
+    endcase
+  endfunction
+
+  function automatic void flag_known_set();
+    flag = FLAG_SET;
+    flag_time = $realtime;
+  endfunction
+
+  always @(negedge rst_n) begin
+    flag = FLAG_CLEAR;
+    core_reset_edge = ring_edges;
+    flight_windows = 0;
+  end
+
+  // An abandoned frame may have carried in the blocks that ran before its set was cleared
+  always @(negedge clk) begin
+    if (frames_abandoned != flight_abandoned) begin
+      flight_abandoned = frames_abandoned;
+      if (flag == FLAG_CLEAR && windows_carry(flight, flight_windows, flight_cfg))
+        flag = FLAG_OPEN;
+    end
+    if (frame_starts != flight_frame) begin
+      flight_frame = frame_starts;
+      flight_cfg = frame_cfg;
+      flight_windows = 0;
+    end
+    while (frame_open && flight_windows < stored) begin
+      for (int n = 0; n < sample_count; n++) begin
+        flight.i[flight_windows][n] = capture.i[flight_windows][n];
+        flight.q[flight_windows][n] = capture.q[flight_windows][n];
+      end
+      flight_windows++;
+    end
+  end
+
   // SCOREBOARD
   bit stalled = 1'b0;
   logic [31:0] stalled_word;
@@ -430,6 +552,8 @@
           fail($sformatf("unexpected correction word %08h", corr_data));
         end else begin
           entry = expected.pop_front();
+          if (entry.overflow)
+            flag_known_set();
           last_latency = word_since - entry.last_cycle;
           words_checked++;
           if (corr_data !== entry.word)
@@ -525,6 +649,7 @@
         ring_byte = 0;
       end else if (ring_byte == 0) begin
         ring_header = ring_in_data;
+        header_time = $realtime;
         ring_byte = 1;
       end else begin
         ring_byte = 0;
@@ -537,6 +662,9 @@
             if (ring_header[3:0] == 4'h7) begin
               ring_expect_data = (status_expect >= 0) ? 8'(status_expect) : 8'h00;
               ring_expect_mask = (status_expect >= 0) ? 8'hFF : 8'hFC;
+              flag_read = flag_expect();
+              ring_expect_data[2] = (flag_read == 1);
+              ring_expect_mask[2] = (flag_read >= 0);
             end
             last_read = ring_expect_data;
           end
@@ -2062,6 +2190,387 @@
     end
   endtask
 
+  // OVERFLOW RUN
+  localparam int POLL_CYCLES = 176;
+  localparam int FLAG_CYCLES = 2 + BLOCK_CYCLES + 60 + 16;  // block start, block, last write, 172 ns
+
+  bit poll_done = 1'b0;
+
+  task automatic read_status(output logic [7:0] value);
+    ring_packet({1'b0, 3'd3, 4'h7}, 8'($urandom));
+    value = ring_out_data;
+    if (ring_out_valid !== 1'b1)
+      fail("STATUS read: no data byte left the node");
+  endtask
+
+  task automatic expect_flag(input bit value, input string what);
+    logic [7:0] status;
+    read_status(status);
+    $display("%s: STATUS %02h", what, status);
+    if (status[2] !== value)
+      fail($sformatf("%s: STATUS[2] reads %b, expected %b", what, status[2], value));
+  endtask
+
+  // Reads STATUS all through a frame and once more when its word has risen. The flag must never fall back. At
+  // this spacing the block of the first carry starts 2 cycles after its window is stored, so every read from
+  // FLAG_CYCLES after that returns 1. The read after the word returns whether the frame carried.
+  task automatic poll_frame(input bit carries, input int carry_window);
+    logic [7:0] status;
+    bit seen;
+    bit sure;
+    int starts;
+    int completed;
+    int words;
+    longint flag_cycle;
+    seen = 1'b0;
+    starts = frame_starts;
+    completed = frames_completed;
+    words = words_checked;
+    flag_cycle = -1;
+    poll_done = 1'b0;
+    while (words_checked == words && corr_valid !== 1'b1) begin
+      if (carries && flag_cycle < 0 && frame_starts != starts &&
+          (frames_completed != completed || stored > carry_window))
+        flag_cycle = window_end[carry_window] + FLAG_CYCLES;
+      sure = flag_cycle >= 0 && cycle >= flag_cycle;
+      read_status(status);
+      if (status[2] === 1'b1 && !seen && carries)
+        $display("STATUS[2] first reads 1 %0d cycles after window %0d was stored", cycle - window_end[carry_window],
+                 carry_window);
+      if (status[2] === 1'b1)
+        seen = 1'b1;
+      else if (seen)
+        fail("STATUS[2] went back to 0 within a frame");
+      else if (sure)
+        fail($sformatf("STATUS[2] still reads 0 %0d cycles after window %0d was stored",
+                       cycle - window_end[carry_window], carry_window));
+      for (int waited = 0; waited < POLL_CYCLES; waited++) begin
+        @(negedge clk);
+        if (words_checked != words || corr_valid === 1'b1 || cycle == flag_cycle)
+          break;
+      end
+    end
+    read_status(status);
+    $display("first read after the word: STATUS %02h", status);
+    if (status[2] !== carries)
+      fail($sformatf("STATUS[2] reads %b in the first read after the word, expected %b", status[2], carries));
+    poll_done = 1'b1;
+  endtask
+
+  // Pilot samples at full scale: each pilot symbol descrambles to (2047, 2047) at delay 0, held for two
+  // samples, so bin 16 at delay index 8 takes the largest energy
+  function automatic void full_scale_frame(input logic [17:0] seed);
+    scramble_t r;
+    int level_i;
+    int level_q;
+    stim.clear();
+    for (int j = 0; j < window_count; j++) begin
+      r = scramble_block(seed, j);
+      for (int k = 0; k < symbol_count; k++) begin
+        case (r[2*k +: 2])
+          2'd0: begin level_i = 2047; level_q = 2047; end
+          2'd1: begin level_i = -2047; level_q = 2047; end
+          2'd2: begin level_i = -2047; level_q = -2047; end
+          default: begin level_i = 2047; level_q = -2047; end
+        endcase
+        for (int n = 4 + 2 * k; n < 6 + 2 * k; n++) begin
+          stim.i[j][n] = level_i;
+          stim.q[j][n] = level_q;
+        end
+      end
+    end
+  endfunction
+
+  function automatic result_t first_windows(input config_t cfg, input int windows, input logic [WINDOWS-1:0] erased);
+    return windows_model.first(stim.i, stim.q, cfg, windows, erased);
+  endfunction
+
+  // Lowest bin whose accumulate carries in window 1 of the stimulus, BINS if none does
+  function automatic int first_carry_bin(input config_t cfg);
+    scramble_t r;
+    int sym_i [DELAYS][PILOTS];
+    int sym_q [DELAYS][PILOTS];
+    longint first [DELAYS][BINS];
+    longint value;
+    int sum_i;
+    int sum_q;
+    int lowest;
+    lowest = BINS;
+    for (int j = 0; j < 2; j++) begin
+      r = scramble_block(cfg.seed, j);
+      for (int di = 0; di < delay_count; di++)
+        for (int k = 0; k < symbol_count; k++)
+          pilot_symbol(stim.i[j], stim.q[j], k, di, r[2*k +: 2], sym_i[di][k], sym_q[di][k]);
+      for (int di = 0; di < delay_count; di++)
+        for (int b = 0; b < bin_count; b++) begin
+          coherent_sum(sym_i[di], sym_q[di], b, int'(cfg.step), sum_i, sum_q);
+          value = energy(sum_i, sum_q, int'(cfg.shift));
+          if (j == 0)
+            first[di][b] = value;
+          else if (carries(first[di][b], value) && b < lowest)
+            lowest = b;
+        end
+    end
+    return lowest;
+  endfunction
+
+  // The ring_clk edge that samples a byte after ring_rst_n rises decides what the node does with it. Inputs
+  // change away from the ring_clk edges, and each output is taken in the half cycle after its edge.
+  task automatic ring_reset_with_read(input int header_edge, output logic [7:0] value);
+    bit out_valid [1:8];
+    logic [7:0] out_data [1:8];
+    logic [7:0] header;
+    header = {1'b0, 3'd3, 4'h7};
+    @(negedge ring_clk);
+    #7.0;
+    ring_rst_n = 1'b0;
+    #(300.0 + $urandom_range(100));
+
+    // The rise comes 1 ns after a clk falling edge, 8 ns or more from a ring_clk edge, with a frame start
+    // presented for the first clk edge after it
+    do
+      @(negedge clk);
+    while ($realtime - ring_edge_time < 7.0 || ring_edge_time + 31.0 - $realtime < 0.0);
+    s_axis_tdata = pack_sample(200, -200);
+    s_axis_tuser = 4'b0011;
+    s_axis_tvalid = 1'b1;
+    #1.0;
+    ring_checks_on = 1'b0;
+    ring_busy = 1'b1;
+    ring_rst_n = 1'b1;
+    fork
+      begin
+        wait_accept();
+        if (put_edges != 1)
+          fail($sformatf("a frame start after the ring reset was accepted on clk edge %0d after the rise", put_edges));
+      end
+    join_none
+
+    // A read packet on edges 1 and 2, dropped whole, or idle, and then the read at header_edge
+    for (int e = 1; e <= 8; e++) begin
+      ring_in_valid = 1'b0;
+      ring_in_data = 8'h00;
+      if ((header_edge == 3 && e == 1) || e == header_edge) begin
+        ring_in_valid = 1'b1;
+        ring_in_data = header;
+      end else if ((header_edge == 3 && e == 2) || e == header_edge + 1) begin
+        ring_in_valid = 1'b1;
+        ring_in_data = 8'($urandom);
+      end
+      @(posedge ring_clk);
+      @(negedge ring_clk);
+      out_valid[e] = ring_out_valid;
+      out_data[e] = ring_out_data;
+    end
+    ring_in_valid = 1'b0;
+    ring_in_data = 8'h00;
+    ring_busy = 1'b0;
+    value = out_data[header_edge + 1];
+    $display("ring reset, read header on edge %0d after the rise: out %p valid %p", header_edge, out_data, out_valid);
+    for (int e = 1; e <= 8; e++) begin
+      if (out_valid[e] !== (e == header_edge || e == header_edge + 1))
+        fail($sformatf("ring reset: ring_out_valid %b after edge %0d, read header on edge %0d", out_valid[e], e,
+                       header_edge));
+    end
+    if (out_data[header_edge] !== header || (value & 8'hF8) !== 8'h00 || (header_edge == 3 && value !== 8'h00))
+      fail($sformatf("ring reset: read on edge %0d gave header %02h and STATUS %02h", header_edge,
+                     out_data[header_edge], value));
+    repeat (4) @(posedge ring_clk);
+    ring_checks_on = 1'b1;
+  endtask
+
+  task automatic test_overflow();
+    config_t cfg;
+    result_t result;
+    logic [7:0] value;
+    int shift;
+    int lowest;
+    int carry_window;
+
+    // FULL-SCALE FRAMES AT THE CARRY THRESHOLD
+    // The largest shift at which the frame carries, and the next one, where no accumulate may carry
+    cfg = make_config(31, 57, 7);
+    full_scale_frame(cfg.seed);
+    result = first_windows(cfg, WINDOWS, '0);
+    if (result.overflow)
+      fail("model: a full-scale frame carries at shift 7");
+    shift = -1;
+    for (int s = 6; s >= 0 && shift < 0; s--) begin
+      cfg.shift = 4'(s);
+      result = first_windows(cfg, WINDOWS, '0);
+      if (result.overflow)
+        shift = s;
+    end
+    carry_window = result.overflow_window;
+    $display("full-scale frame: the largest shift that carries is %0d, from window %0d", shift, carry_window);
+    if (shift < 0)
+      fail("bench stimulus: the full-scale frame carries at no shift");
+
+    cfg.shift = 4'(shift + 1);
+    apply(cfg);
+    expect_flag(1'b0, "after reset");
+    fork
+      poll_frame(1'b0, -1);
+    join_none
+    send_frame();
+    drain(0);
+    wait (poll_done);
+
+    cfg.shift = 4'(shift);
+    apply(cfg);
+    fork
+      poll_frame(1'b1, carry_window);
+    join_none
+    send_frame();
+    drain(0);
+    wait (poll_done);
+
+    // STICKY THROUGH READS, WRITES AND FRAMES
+    for (int r = 0; r < 16; r++)
+      reg_read(r, value);
+    for (int r = 0; r < 16; r++)
+      if (r != 6)
+        write_then_read(r, 8'($urandom));
+    expect_flag(1'b1, "after a write to every register");
+    cfg = make_config(32, 64, 5);
+    apply(cfg);
+    expect_flag(1'b1, "after a commit");
+    for (int f = 0; f < 2; f++) begin
+      random_frame(cfg, 400.0, 150.0);
+      send_frame();
+    end
+    drain(0);
+    expect_flag(1'b1, "after two more frames");
+
+    // CORE RESET WITH THE FLAG SET
+    // rst_n falls while the block of window 2 runs. A read whose data byte is sampled on the fourth ring_clk
+    // edge after the fall returns 0, a read at the first ring_clk edge after the reset returns 0 in bit 2, and a
+    // window start held through the reset is accepted within four clk edges and ignored, since no frame is open.
+    random_frame(cfg, 400.0, 150.0);
+    send_frame(3, CLOSE_SPACING, 0, 1'b1, 0, -1, NO_ACTION, WINDOW_CYCLES + 600);
+    fork
+      begin
+        @(negedge rst_n);
+        repeat (2) @(posedge ring_clk);
+        read_status(value);
+        $display("STATUS %02h during the core reset", value);
+        if (value !== 8'h00)
+          fail($sformatf("STATUS %02h during a core reset, fourth ring_clk edge after its start", value));
+      end
+    join_none
+    @(negedge clk);
+    s_axis_tdata = pack_sample(-300, 300);
+    s_axis_tuser = 4'b0101;
+    s_axis_tvalid = 1'b1;
+    #3.0;
+    rst_n = 1'b0;
+    #(400.0 + $urandom_range(100));
+    @(negedge ring_clk);
+    #5.0;
+    fork
+      begin
+        ring_busy = 1'b1;
+        ring_in_valid = 1'b1;
+        ring_in_data = {1'b0, 3'd3, 4'h7};
+        @(negedge ring_clk);
+        ring_in_data = 8'($urandom);
+        @(negedge ring_clk);
+        ring_in_valid = 1'b0;
+        ring_in_data = 8'h00;
+        $display("STATUS %02h at the first ring_clk edge after the core reset", ring_out_data);
+        if (ring_out_valid !== 1'b1 || (ring_out_data & 8'hFC) !== 8'h00)
+          fail($sformatf("STATUS read at the first ring_clk edge after a core reset: valid %b data %02h",
+                         ring_out_valid, ring_out_data));
+        ring_busy = 1'b0;
+      end
+    join_none
+    rst_n = 1'b1;
+    wait_accept();
+    $display("core reset released: the window start was accepted on clk edge %0d", put_edges);
+    if (put_edges > 4)
+      fail($sformatf("s_axis_tready rose %0d clk edges after the core reset", put_edges));
+    settle();
+    expect_flag(1'b0, "after the core reset");
+
+    // TWO-WINDOW FRAMES AT SHIFT 0, EACH ABANDONED BY THE NEXT FRAME START
+    // The first window fills the peak with 2^32 - 1 and no carry. The second one carries, unless change A
+    // drops its writes because it is erased.
+    cfg.shift = 4'd0;
+    apply(cfg);
+    full_scale_frame(cfg.seed);
+    result = first_windows(cfg, 1, '0);
+    if (result.overflow || result.peak_energy != ENERGY_MAX)
+      fail("bench stimulus: one full-scale window at shift 0 does not reach 2^32 - 1 without a carry");
+    result = first_windows(cfg, 2, 12'h002);
+    send_frame(2, CLOSE_SPACING, 0, 1'b1, 12'h002, -1, NO_ACTION, WINDOW_CYCLES + 2600);
+    expect_flag(result.overflow, "two windows, the second erased");
+    core_reset_pulse(300.0);
+    settle();
+
+    send_frame(1, CLOSE_SPACING, 0, 1'b1, 0, -1, NO_ACTION, WINDOW_CYCLES + 2600);
+    expect_flag(1'b0, "one window");
+    result = first_windows(cfg, 2, '0);
+    if (!result.overflow)
+      fail("bench stimulus: two full-scale windows at shift 0 do not carry");
+    send_frame(2, CLOSE_SPACING, 0, 1'b1, 0, -1, NO_ACTION, WINDOW_CYCLES + 2600);
+    flag_known_set();
+    expect_flag(1'b1, "two windows");
+
+    // RING RESETS WITH THE FLAG SET
+    // Each falls while a block runs. The node serves the first read whose header arrives on the third
+    // ring_clk edge after the rise, with 0 in bits 0 to 2, and returns the flag from the fourth edge on.
+    random_frame(cfg, 400.0, 150.0);
+    send_frame(3, CLOSE_SPACING, 0, 1'b1, 0, -1, NO_ACTION, WINDOW_CYCLES + 600);
+    ring_reset_with_read(3, value);
+    reenable(cfg);
+    expect_flag(1'b1, "after a ring reset");
+    random_frame(cfg, 400.0, 150.0);
+    send_frame(3, CLOSE_SPACING, 0, 1'b1, 0, -1, NO_ACTION, WINDOW_CYCLES + 600);
+    ring_reset_with_read(4, value);
+    if (value[2] !== 1'b1)
+      fail("STATUS[2] reads 0 on the fourth ring_clk edge after a ring reset");
+
+    // A BLOCK THAT CARRIES DURING A RING RESET
+    // Only bins of the last group carry in window 1, and the ring reset falls before that group starts, so
+    // the carry comes while the ring is in reset
+    core_reset_pulse(300.0);
+    cfg = make_config(33, 57, 0);
+    apply(cfg);
+    stim.tone(cfg.seed, 0.1, bin_frequency(28.0, 57), 1500.0, 50.0);
+    lowest = first_carry_bin(cfg);
+    $display("window 1 carries from bin %0d", lowest);
+    if (lowest < BINS - LANES || lowest >= BINS)
+      fail("bench stimulus: window 1 does not carry in the last group alone");
+    send_frame(2, CLOSE_SPACING, 0, 1'b1, 0, -1, NO_ACTION, WINDOW_CYCLES + 600);
+    expect_flag(1'b0, "before the last group of window 1");
+    if (cycle > window_end[1] + 2 + BLOCK_CYCLES / 2)
+      fail("bench schedule: the ring reset comes after the block of window 1 has reached its last group");
+    @(negedge ring_clk);
+    #7.0;
+    ring_rst_n = 1'b0;
+    while (cycle < window_end[1] + BLOCK_CYCLES + 200)
+      @(negedge clk);
+    flag_known_set();
+    @(negedge ring_clk);
+    #7.0;
+    ring_rst_n = 1'b1;
+    repeat (8) @(posedge ring_clk);
+    expect_flag(1'b1, "after a block that carried during a ring reset");
+
+    // BOTH RESETS
+    ring_rst_n = 1'b0;
+    #100.0;
+    rst_n = 1'b0;
+    #300.0;
+    @(negedge ring_clk);
+    #7.0;
+    ring_rst_n = 1'b1;
+    #100.0;
+    rst_n = 1'b1;
+    repeat (8) @(posedge ring_clk);
+    expect_flag(1'b0, "after both resets");
+  endtask
+
   // RUN
   // Each test runs in an initial process of its own, so that the simulator compiles each test apart. With every
   // test in one process, the compiler spent six minutes on that one function.
@@ -2096,7 +2605,8 @@
       "live_config",
       "output",
       "registers",
-      "random": begin
+      "random",
+      "overflow": begin
         test_started = 1'b1;
         wait (test_finished);
       end
@@ -2222,5 +2732,13 @@
       test_finished = 1'b1;
     end
   end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "overflow") begin
+      test_overflow();
+      test_finished = 1'b1;
+    end
+  end
 
 endmodule
