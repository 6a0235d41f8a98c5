// Domain clock controller

module clock_controller #(
  parameter CAPTURE_SELECT = 0,
  parameter CAPTURE_WAIT = 16
) (
  input  clk,
  input  reset_n,
  input  clk_scan,
  input  test_mode,
  input  scan_en,
  input  test_capture_sel,
  output clk_out
);

  wire test_mode_synced;
  wire scan_en_synced;
  wire capture_select_synced;

  reg       scan_en_previous;
  reg [4:0] wait_count;
  reg       second_pulse;
  reg       fast_enable;

  wire scan_enable;
  wire fast_gated;
  wire scan_gated;

  // Synchronize the test pins
  synchronizer #(
    .WIDTH (3)
  ) u_test_synchronizer (
    .clk      (clk),
    .data_in  ({test_mode, scan_en, test_capture_sel}),
    .data_out ({test_mode_synced, scan_en_synced, capture_select_synced})
  );

  // Detect the end of shift
  wire scan_en_fall = scan_en_previous & ~scan_en_synced;

  // Abort a capture on shift or on leaving test mode
  wire capture_abort = ~test_mode_synced | scan_en_synced;

  // Start the pulses after the wait, in the selected domain only
  wire capture_start = (wait_count == 5'd1) & (capture_select_synced == CAPTURE_SELECT) & ~capture_abort;

  // Run free in func, give two pulses per capture in test mode
  wire fast_enable_next = test_mode_synced ? ((capture_start | second_pulse) & ~scan_en_synced) : 1'b1;

  // Wait at least one scan period after scan_en falls, because the fall
  // is untimed and the scan_en tree can still be high at some flops.
  // The fast enable resets to 1 so the domain clock runs through a reset.
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      scan_en_previous <= 1'b0;
      wait_count <= 5'd0;
      second_pulse <= 1'b0;
      fast_enable <= 1'b1;
    end else begin
      scan_en_previous <= scan_en_synced;
      second_pulse <= capture_start;
      fast_enable <= fast_enable_next;

      if (capture_abort)
        wait_count <= 5'd0;
      else if (scan_en_fall)
        wait_count <= CAPTURE_WAIT;
      else if (wait_count != 5'd0)
        wait_count <= wait_count - 5'd1;
    end
  end

  // Gate the fast clock
  clock_gate u_fast_gate (
    .clk         (clk),
    .enable      (fast_enable),
    .test_enable (1'b0),
    .clk_gated   (fast_gated)
  );

  // Gate the scan clock straight from the pins, which are timed on clk_scan
  assign scan_enable = test_mode & scan_en;

  clock_gate u_scan_gate (
    .clk         (clk_scan),
    .enable      (scan_enable),
    .test_enable (1'b0),
    .clk_gated   (scan_gated)
  );

  // Merge the two gated clocks
  OR2x2_ASAP7_75t_R u_clock_merge (
    .A (fast_gated),
    .B (scan_gated),
    .Y (clk_out)
  );

endmodule
