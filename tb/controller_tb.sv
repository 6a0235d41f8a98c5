// Clock controller testbench

`timescale 1ps/1ps

module controller_tb;

  localparam time IN_PERIOD = 1000;
  localparam time CORE_PERIOD = 709;
  localparam time CORE_HIGH = 354;
  localparam time SCAN_PERIOD = 10000;

  // Shortest legal phase at each output, from the faster source clock
  localparam time IN_MIN_PHASE = IN_PERIOD / 2;
  localparam time CORE_MIN_PHASE = CORE_HIGH;

  logic clk_in;
  logic clk_core;
  logic clk_scan;
  logic rst_in_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_capture_sel = 1'b0;

  logic scan_running = 1'b0;
  time  scan_offset = 0;

  wire clk_in_gated;
  wire clk_core_gated;

  int errors;

  clock_controller #(
    .CAPTURE_SELECT (0)
  ) u_clock_in_controller (
    .clk              (clk_in),
    .reset_n          (rst_in_n),
    .clk_scan         (clk_scan),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .test_capture_sel (test_capture_sel),
    .clk_out          (clk_in_gated)
  );

  clock_controller #(
    .CAPTURE_SELECT (1)
  ) u_clock_core_controller (
    .clk              (clk_core),
    .reset_n          (rst_core_n),
    .clk_scan         (clk_scan),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .test_capture_sel (test_capture_sel),
    .clk_out          (clk_core_gated)
  );

  // Source clocks
  initial begin
    clk_in = 1'b0;
    clk_core = 1'b0;
    clk_scan = 1'b0;
  end

  always #(IN_PERIOD / 2) clk_in = ~clk_in;

  always begin
    #(CORE_PERIOD - CORE_HIGH);
    clk_core = 1'b1;
    #(CORE_HIGH);
    clk_core = 1'b0;
  end

  // Run the scan clock in whole periods only, so it starts and stops cleanly
  always begin
    if (scan_running) begin
      #(SCAN_PERIOD / 2);
      clk_scan = 1'b1;
      #(SCAN_PERIOD / 2);
      clk_scan = 1'b0;
    end else begin
      #(100 + scan_offset);
    end
  end

  // Count rising edges of every clock
  int in_edges;
  int core_edges;
  int scan_edges;
  int in_gated_edges;
  int core_gated_edges;

  initial begin
    in_edges = 0;
    core_edges = 0;
    scan_edges = 0;
    in_gated_edges = 0;
    core_gated_edges = 0;
  end

  always @(posedge clk_in) in_edges <= in_edges + 1;
  always @(posedge clk_core) core_edges <= core_edges + 1;
  always @(posedge clk_scan) scan_edges <= scan_edges + 1;

  // Record the gated edges for the capture checks
  time in_gated_times [$];
  time core_gated_times [$];

  always @(posedge clk_in_gated) begin
    in_gated_edges <= in_gated_edges + 1;
    in_gated_times.push_back($time);
  end

  always @(posedge clk_core_gated) begin
    core_gated_edges <= core_gated_edges + 1;
    core_gated_times.push_back($time);
  end

  // Measure every phase of the gated clocks
  time in_last_change;
  time core_last_change;
  time in_shortest;
  time core_shortest;

  initial begin
    errors = 0;
    in_last_change = 0;
    core_last_change = 0;
    in_shortest = 0;
    core_shortest = 0;
  end

  always @(clk_in_gated) begin
    if ($time > 0 && (in_shortest == 0 || $time - in_last_change < in_shortest))
      in_shortest = $time - in_last_change;
    if ($time > 0 && $time - in_last_change < IN_MIN_PHASE) begin
      $display("FAIL: clk_in output phase of %0d ps ending at %0t", $time - in_last_change, $time);
      errors++;
    end
    in_last_change = $time;
  end

  always @(clk_core_gated) begin
    if ($time > 0 && (core_shortest == 0 || $time - core_last_change < core_shortest))
      core_shortest = $time - core_last_change;
    if ($time > 0 && $time - core_last_change < CORE_MIN_PHASE) begin
      $display("FAIL: clk_core output phase of %0d ps ending at %0t", $time - core_last_change, $time);
      errors++;
    end
    core_last_change = $time;
  end

  // Check that the scan gates hold with scan_en low in test mode
  // An output edge at the time of a clk_scan edge came through the scan gate, unless its own
  // fast clock rose then too. Such an edge cannot be told apart at the pins and is only counted.
  time in_rise_time = 0;
  time core_rise_time = 0;
  time in_gated_rise_time = 0;
  time core_gated_rise_time = 0;
  int  held_scan_edges = 0;
  int  unjudged_scan_edges = 0;
  int  passed_scan_edges = 0;

  always @(posedge clk_in) in_rise_time <= $time;
  always @(posedge clk_core) core_rise_time <= $time;
  always @(posedge clk_in_gated) in_gated_rise_time <= $time;
  always @(posedge clk_core_gated) core_gated_rise_time <= $time;

  task automatic check_scan_gate(input string name, input time scan_time, input time source_time,
                                 input time output_time);
    if (output_time != scan_time) begin
      return;
    end
    if (source_time == scan_time) begin
      unjudged_scan_edges++;
      return;
    end
    $display("FAIL: clk_scan edge at %0t ps reached the %s output with scan_en low in test mode", scan_time, name);
    passed_scan_edges++;
    errors++;
  endtask

  always @(posedge clk_scan) begin : scan_gate_check
    time scan_time;
    bit  held;
    scan_time = $time;
    held = test_mode === 1'b1 && scan_en === 1'b0;
    #1;
    if (held) begin
      held_scan_edges++;
      check_scan_gate("clk_in", scan_time, in_rise_time, in_gated_rise_time);
      check_scan_gate("clk_core", scan_time, core_rise_time, core_gated_rise_time);
    end
  end

  // Check that a gated clock follows its source over a window
  task automatic check_follows(input string mode, input time window);
    int in_start;
    int core_start;
    int scan_start;
    int in_gated_start;
    int core_gated_start;
    int in_count;
    int core_count;
    int scan_count;
    int in_gated_count;
    int core_gated_count;
    begin
      in_start = in_edges;
      core_start = core_edges;
      scan_start = scan_edges;
      in_gated_start = in_gated_edges;
      core_gated_start = core_gated_edges;
      #(window);
      in_count = in_edges - in_start;
      core_count = core_edges - core_start;
      scan_count = scan_edges - scan_start;
      in_gated_count = in_gated_edges - in_gated_start;
      core_gated_count = core_gated_edges - core_gated_start;

      if (mode == "func") begin
        if (in_gated_count != in_count || in_count == 0) begin
          $display("FAIL: func, clk_in output gave %0d edges for %0d", in_gated_count, in_count);
          errors++;
        end
        if (core_gated_count != core_count || core_count == 0) begin
          $display("FAIL: func, clk_core output gave %0d edges for %0d", core_gated_count, core_count);
          errors++;
        end
      end else if (mode == "shift") begin
        if (in_gated_count != scan_count || core_gated_count != scan_count || scan_count == 0) begin
          $display("FAIL: shift, outputs gave %0d and %0d edges for %0d scan edges",
                   in_gated_count, core_gated_count, scan_count);
          errors++;
        end
      end else begin
        if (in_gated_count != 0 || core_gated_count != 0) begin
          $display("FAIL: %s, outputs gave %0d and %0d edges while held", mode, in_gated_count, core_gated_count);
          errors++;
        end
      end
      $display("  %-8s clk_in %0d/%0d, clk_core %0d/%0d, clk_scan %0d", mode,
               in_gated_count, in_count, core_gated_count, core_count, scan_count);
    end
  endtask

  // Raise scan_en a little after a scan edge, as the test controller does
  task automatic start_shift(input int cycles);
    begin
      if (!scan_running) begin
        scan_running = 1'b1;
      end
      @(posedge clk_scan);
      #(2000);
      scan_en = 1'b1;
      check_follows("shift", cycles * SCAN_PERIOD);
    end
  endtask

  // End the shift and check the two capture pulses
  task automatic capture(input logic select, input logic keep_scan);
    time fall;
    time first;
    time second;
    time period;
    int selected_count;
    int other_count;
    begin
      test_capture_sel = select;
      @(posedge clk_scan);
      #(2000);
      scan_en = 1'b0;
      fall = $time;
      in_gated_times.delete();
      core_gated_times.delete();
      if (!keep_scan)
        scan_running = 1'b0;
      #(8 * SCAN_PERIOD);

      if (select) begin
        selected_count = core_gated_times.size();
        other_count = in_gated_times.size();
        period = CORE_PERIOD;
        first = selected_count > 0 ? core_gated_times[0] : 0;
        second = selected_count > 1 ? core_gated_times[1] : 0;
      end else begin
        selected_count = in_gated_times.size();
        other_count = core_gated_times.size();
        period = IN_PERIOD;
        first = selected_count > 0 ? in_gated_times[0] : 0;
        second = selected_count > 1 ? in_gated_times[1] : 0;
      end

      $display("  capture  select %0d, scan clock %s, %0d pulses %0d ps apart, first %0d ps after scan_en fell, %0d in the other domain",
               select, keep_scan ? "running" : "stopped", selected_count, second - first, first - fall, other_count);

      if (selected_count != 2) begin
        $display("FAIL: capture gave %0d pulses in the selected domain", selected_count);
        errors++;
      end else begin
        if (second - first != period) begin
          $display("FAIL: capture pulses %0d ps apart, expected %0d", second - first, period);
          errors++;
        end
        if (first - fall < SCAN_PERIOD) begin
          $display("FAIL: first capture pulse only %0d ps after scan_en fell", first - fall);
          errors++;
        end
      end
      if (other_count != 0) begin
        $display("FAIL: capture gave %0d pulses in the other domain", other_count);
        errors++;
      end
    end
  endtask

  initial begin
    $display("controller_tb: start");

    // Reset both domains in func mode
    #(20000);
    rst_in_n = 1'b1;
    #(3000);
    rst_core_n = 1'b1;
    #(10000);

    $display("func mode, scan clock stopped");
    check_follows("func", 200000);

    $display("func mode, scan clock starting and stopping");
    scan_offset = 37;
    scan_running = 1'b1;
    check_follows("func", 100000);
    scan_running = 1'b0;
    check_follows("func", 50000);

    $display("func mode, core reset alone");
    rst_core_n = 1'b0;
    check_follows("func", 20000);
    rst_core_n = 1'b1;
    check_follows("func", 20000);

    $display("test mode entered with scan_en low");
    test_mode = 1'b1;
    #(30000);
    check_follows("held", 100000);

    $display("shift and capture, each domain, scan clock running and stopped");
    for (int round = 0; round < 8; round++) begin
      scan_offset = 113 * round;
      start_shift(6);
      capture(1'(round % 2), round < 4);
    end

    $display("shift, then scan clock stopped and restarted");
    start_shift(4);
    scan_running = 1'b0;
    #(50000);
    scan_offset = 291;
    scan_running = 1'b1;
    check_follows("shift", 80000);

    $display("capture, then back to func mode");
    capture(1'b0, 1'b1);
    scan_running = 1'b0;
    test_mode = 1'b0;
    #(10000);
    check_follows("func", 100000);

    $display("  shortest phase: clk_in output %0d ps, clk_core output %0d ps", in_shortest, core_shortest);
    $display("  scan gates: %0d clk_scan edges with scan_en low in test mode, %0d passed, %0d met a fast edge",
             held_scan_edges, passed_scan_edges, unjudged_scan_edges);
    if (held_scan_edges == 0) begin
      $display("FAIL: no clk_scan edge with scan_en low in test mode, so the scan gates went unchecked");
      errors++;
    end

    if (errors == 0) begin
      $display("controller_tb: PASS");
      $finish;
    end else begin
      $display("controller_tb: FAIL, %0d errors", errors);
      $fatal(1, "controller_tb failed");
    end
  end

endmodule
