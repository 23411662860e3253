`timescale 1ns / 1ps

module xprop_tb #(
  parameter bit ASSERT_CORE_RESET = 1'b1,
  parameter bit ASSERT_RING_RESET = 1'b1
);

  localparam real CLK_HALF_NS = 5.68;
  localparam real RING_CLK_HALF_NS = 20.0;
  localparam int IDLE_CYCLES = 600;
  localparam int REPORT_LIMIT = 5;
  localparam logic [7:0] RING_ID = 8'hD7;
  localparam logic [7:0] NODE_READ_ID = {1'b0, 3'd3, 4'h8};

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #3.1;
    forever #(RING_CLK_HALF_NS) ring_clk = ~ring_clk;
  end

  // DESIGN
  // Every input but the resets is idle from the start, and the design itself starts unknown.
  logic rst_n = 1'bx;
  logic ring_rst_n = 1'bx;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  wire s_axis_tready;
  wire [31:0] corr_data;
  wire corr_valid;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  wire [8:0] scan_out;

  pte dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(32'd0),
    .s_axis_tuser(4'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .corr_data(corr_data),
    .corr_valid(corr_valid),
    .corr_ready(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // KNOWN OUTPUTS
  // Each domain's outputs are checked at every falling edge of its clock from the end of its first reset,
  // through the later resets too.
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  int core_samples = 0;
  int ring_samples = 0;
  int unknown_count [string];
  realtime first_unknown [string];

  function automatic void note_unknown(string name, logic [31:0] value);
    if (!$isunknown(value))
      return;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      first_unknown[name] = $realtime;
    end
    if (unknown_count[name] < REPORT_LIMIT)
      $display("xprop_tb: %0.1f ns %s = %b", $realtime, name, value);
    unknown_count[name]++;
  endfunction

  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      note_unknown("s_axis_tready", 32'(s_axis_tready));
      note_unknown("corr_valid", 32'(corr_valid));
      note_unknown("corr_data", corr_data);
      note_unknown("scan_out[7:0]", 32'(scan_out[7:0]));
      note_unknown("scan_out[8]", 32'(scan_out[8]));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      ring_samples++;
      note_unknown("ring_out_valid", 32'(ring_out_valid));
      note_unknown("ring_out_data", 32'(ring_out_data));
    end
  end

  // RESET SEQUENCE
  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = !ASSERT_CORE_RESET;
    repeat (cycles) @(negedge clk);
    core_checked = 1'b1;
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int cycles);
    @(negedge ring_clk);
    ring_rst_n = !ASSERT_RING_RESET;
    repeat (cycles) @(negedge ring_clk);
    ring_checked = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // One read of the ID register shows that the ring has left reset, and that a packet keeps the outputs known.
  logic [7:0] id_read;
  bit id_seen = 1'b0;
  logic header_seen = 1'b0;

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      if (header_seen && ring_out_valid === 1'b1 && !id_seen) begin
        id_read = ring_out_data;
        id_seen = 1'b1;
      end
      header_seen = ring_out_valid === 1'b1 && ring_out_data === NODE_READ_ID;
    end
  end

  task automatic read_id();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = NODE_READ_ID;
    @(negedge ring_clk);
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  bit tready_rose = 1'b0;

  always @(negedge clk)
    if (core_checked && rst_n === 1'b1 && s_axis_tready === 1'b1)
      tready_rose = 1'b1;

  initial begin
    automatic int failures = 0;

    // Both resets from power-up, the ring released first.
    #1;
    fork
      ring_reset(10);
      core_reset(80);
    join
    repeat (IDLE_CYCLES) @(negedge clk);

    // Core reset alone, then ring reset alone.
    core_reset(8);
    repeat (IDLE_CYCLES) @(negedge clk);
    ring_reset(4);
    repeat (IDLE_CYCLES) @(negedge clk);
    read_id();
    repeat (IDLE_CYCLES / 4) @(negedge clk);

    // VERDICT
    $display("xprop_tb: %0d core samples, %0d ring samples", core_samples, ring_samples);
    foreach (unknown_count[name]) begin
      failures++;
      $display("xprop_tb: FAIL %s unknown in %0d samples, first at %0.1f ns", name, unknown_count[name],
               first_unknown[name]);
    end
    if (!tready_rose) begin
      failures++;
      $display("xprop_tb: FAIL s_axis_tready never rose after the core reset");
    end
    if (!id_seen || id_read !== RING_ID) begin
      failures++;
      $display("xprop_tb: FAIL the ring returned no ID (%0s), so it never left reset",
               id_seen ? $sformatf("%h", id_read) : "no reply");
    end
    if (failures == 0)
      $display("xprop_tb: PASS, every output known after reset");
    else
      $error("xprop_tb: FAIL, %0d findings", failures);
    $finish;
  end

endmodule
