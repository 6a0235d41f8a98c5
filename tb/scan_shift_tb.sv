// Scan chain flush

`timescale 1ns / 1ps

module scan_shift_tb;

  // Clocks in ns
  localparam real IN_PERIOD = 1.0;
  localparam real CORE_HIGH = 0.354;
  localparam real CORE_LOW = 0.355;
  localparam real SCAN_PERIOD = 10.0;

  // Chains and pattern
  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 160;
  localparam int MAX_SHIFTS = 8192;

  // Pins
  logic clk_in = 1'b0;
  logic clk_core = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_in_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic pix_valid = 1'b0;
  logic [15:0] pix_header = '0;
  logic [63:0] pix_data = '0;
  logic code_ready = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;
  logic test_capture_sel = 1'b0;
  logic [15:0] scan_in = '0;

  wire code_valid;
  wire [127:0] code_data;
  wire [6:0] code_tag;
  wire code_header;
  wire code_last;
  wire [6:0] code_bits;
  wire [15:0] scan_out;

  // Clocks
  always #(IN_PERIOD / 2) clk_in = ~clk_in;

  always begin
    #CORE_LOW clk_core = 1'b1;
    #CORE_HIGH clk_core = 1'b0;
  end

  always #(SCAN_PERIOD / 2) clk_scan = ~clk_scan;

  // Design under test
  erinite dut (
    .clk_in           (clk_in),
    .rst_in_n         (rst_in_n),
    .pix_valid        (pix_valid),
    .pix_header       (pix_header),
    .pix_data         (pix_data),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .code_valid       (code_valid),
    .code_ready       (code_ready),
    .code_data        (code_data),
    .code_tag         (code_tag),
    .code_header      (code_header),
    .code_last        (code_last),
    .code_bits        (code_bits),
    .clk_scan         (clk_scan),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .test_capture_sel (test_capture_sel),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Expected chains
  int length [CHAINS];
  bit invert [CHAINS];
  int shifts = 0;
  int failures = 0;
  int early_strobes = 0;
  int high_outputs = 0;
  int strobes = 0;
  realtime closest_strobe = 0.0;

  // Extra strobe in the period of the scan_en rise, on request
  bit strobe_early = 1'b0;
  int early_offset = 0;

  // Shifted bits, one per scan cycle
  logic sent [CHAINS][MAX_SHIFTS];
  logic seen [CHAINS][MAX_SHIFTS];

  // Follow scan_en at the pin
  // Wait on both edges rather than on @(scan_en), which Verilator runs as combinational logic
  // that loses the time of the change.
  logic scan_en_level = 1'b0;
  realtime scan_en_changed = 0.0;

  always @(posedge scan_en or negedge scan_en) begin
    scan_en_level = scan_en;
    scan_en_changed = $realtime;
  end

  // Strobe scan_out at least one shift period after scan_en last changed
  // The multicycle path from scan_en to scan_out in shift mode rests on this order. A change
  // that the always block has not seen yet was driven at this same point, before the strobe.
  // Times are compared to half a picosecond, because they are kept in ns as reals.
  task automatic strobe(output logic [CHAINS-1:0] value);
    realtime elapsed;
    elapsed = (scan_en !== scan_en_level) ? 0.0 : $realtime - scan_en_changed;
    assert (elapsed > SCAN_PERIOD - 0.0005)
    else begin
      $error("scan_shift: scan_out strobed %0.3f ns after scan_en changed, less than one shift period (%0.1f ns)",
             elapsed, SCAN_PERIOD);
      early_strobes++;
    end
    if (strobes == 0 || elapsed < closest_strobe) begin
      closest_strobe = elapsed;
    end
    strobes++;
    value = scan_out;
  endtask

  // Read the expected chains
  task automatic read_chains();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan_shift: no +chain_length_%0d", chain);
      end
      if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "scan_shift: no +chain_invert_%0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    shifts = 2 * longest + PATTERN_BITS + 16;
    if ($test$plusargs("strobe_in_scan_en_period")) begin
      strobe_early = 1'b1;
      if (!$value$plusargs("strobe_in_scan_en_period=%d", early_offset)) begin
        early_offset = 0;
      end
      if (early_offset < 0 || early_offset >= SCAN_PERIOD) begin
        $fatal(1, "scan_shift: +strobe_in_scan_en_period=%0d lies outside the shift period", early_offset);
      end
    end
    if (shifts > MAX_SHIFTS) begin
      $fatal(1, "scan_shift: %0d shifts exceed the bench's %0d", shifts, MAX_SHIFTS);
    end
  endtask

  // Draw each chain's pattern from its own generator
  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state;
      state = 16'hace1 ^ (16'h0101 * chain);
      for (int cycle = 0; cycle < shifts; cycle++) begin
        sent[chain][cycle] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  endtask

  // Find the delay and sense at which a chain's output follows its input
  // The search starts at one shift, so a chain whose output never follows its input,
  // or follows it with another delay than the file gives, is reported as it is.
  task automatic measure(input int chain, output int delay, output bit inverted, output bit found);
    found = 1'b0;
    for (int candidate = 1; candidate + PATTERN_BITS <= shifts && !found; candidate++) begin
      for (int sense = 0; sense < 2 && !found; sense++) begin
        bit match = 1'b1;
        for (int cycle = shifts - PATTERN_BITS; cycle < shifts && match; cycle++) begin
          if (seen[chain][cycle] !== (sent[chain][cycle - candidate] ^ sense[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          delay = candidate;
          inverted = sense[0];
          found = 1'b1;
        end
      end
    end
  endtask

  // Reset, then shift every chain at once
  initial begin
    read_chains();
    make_patterns();
    $display("scan_shift: %0d chains, %0d shifts each", CHAINS, shifts);

    // Leave reset in test mode outside shift
    repeat (20) @(posedge clk_in);
    rst_in_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (3) @(posedge clk_scan);

    // Raise scan_en with the first bit, half a period after a rising edge
    @(negedge clk_scan);
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain][0] = 1'bx;
      scan_in[chain] = sent[chain][0];
    end
    $display("scan_shift: out of reset, scan_en raised at %0t ps, shifting", $time);

    // Strobe in the period of the rise as well, to show the order check failing
    if (strobe_early) begin
      logic [CHAINS-1:0] early;
      repeat (early_offset) #1;
      $display("scan_shift: strobing %0d ns after scan_en rose", early_offset);
      strobe(early);
    end

    // Strobe, then drive the next bit, at each falling edge
    // Each strobe comes one period after the drive before it, so seen[c][n] is what the chain
    // shows after n rising edges.
    for (int cycle = 1; cycle < shifts; cycle++) begin
      logic [CHAINS-1:0] value;
      @(negedge clk_scan);
      strobe(value);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = value[chain];
        scan_in[chain] = sent[chain][cycle];
      end
      if (cycle % 1000 == 999) begin
        $display("scan_shift: %0d shifts done", cycle + 1);
      end
    end

    // Lower scan_en after the last strobe of the shift, then check scan_out a period later
    begin
      logic [CHAINS-1:0] value;
      @(negedge clk_scan);
      strobe(value);
      scan_en = 1'b0;
      @(negedge clk_scan);
      strobe(value);
      if (value !== '0) begin
        $error("scan_shift: scan_out is %h one period after scan_en fell, expected 0", value);
        high_outputs++;
      end else begin
        $display("scan_shift: scan_out 0 one period after scan_en fell, as expected");
      end
    end

    // Compare each chain with its expected length and sense
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      bit inverted;
      bit found;
      string sense_name;

      measure(chain, delay, inverted, found);
      sense_name = inverted ? "inverting" : "non-inverting";
      if (!found) begin
        $error("scan_shift: chain %0d broken, its output never follows scan_in[%0d] (expected %0d flops)",
               chain, chain, length[chain]);
        failures++;
      end else if (delay != length[chain] || inverted != invert[chain]) begin
        $error("scan_shift: chain %0d is %0d flops %s, expected %0d %s", chain, delay, sense_name,
               length[chain], invert[chain] ? "inverting" : "non-inverting");
        failures++;
      end else begin
        $display("scan_shift: chain %0d length %0d %s, as expected", chain, delay, sense_name);
      end
    end

    // Report
    $display("scan_shift: %0d strobes of scan_out, the closest %0.3f ns after a change of scan_en",
             strobes, closest_strobe);
    if (failures == 0 && early_strobes == 0 && high_outputs == 0) begin
      $display("scan_shift: PASS, %0d chains", CHAINS);
      $finish;
    end else begin
      $display("scan_shift: FAIL, %0d of %0d chains wrong, %0d strobes early, %0d outputs high after scan_en fell",
               failures, CHAINS, early_strobes, high_outputs);
      $fatal(1, "scan_shift: FAIL");
    end
  end

endmodule
