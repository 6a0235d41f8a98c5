// Ingress FIFO testbench

`timescale 1ps/1ps

module ingress_fifo_tb;

  localparam int IN_PERIOD = 1000;
  localparam int CORE_PERIOD = 709;
  localparam int LATENCY_LIMIT = 2 * IN_PERIOD + 4 * CORE_PERIOD;
  localparam int RESET_WINDOW = 12 * IN_PERIOD;

  logic clk_in = 1'b0;
  logic clk_core = 1'b0;
  logic rst_in_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic pix_valid = 1'b0;
  logic [15:0] pix_header = '0;
  logic [63:0] pix_data = '0;

  wire rst_in_sync;
  wire rst_core_sync;
  wire rst_core_at_in;
  wire rst_in_at_core;
  wire [591:0] fifo_words;
  wire [3:0] write_pointer_gray;
  wire beat_valid;
  wire [15:0] beat_header;
  wire [63:0] beat_data;

  always #(IN_PERIOD / 2) clk_in = ~clk_in;
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  // Reset synchronizers as in the top
  reset_synchronizer u_reset_in (.clk(clk_in), .reset_n(rst_in_n), .reset(rst_in_sync));
  reset_synchronizer u_reset_core (.clk(clk_core), .reset_n(rst_core_n), .reset(rst_core_sync));
  reset_synchronizer u_reset_core_at_in (.clk(clk_in), .reset_n(rst_core_n), .reset(rst_core_at_in));
  reset_synchronizer u_reset_in_at_core (.clk(clk_core), .reset_n(rst_in_n), .reset(rst_in_at_core));

  ingress_write u_write (
    .clk                (clk_in),
    .reset_in           (rst_in_sync),
    .reset_core         (rst_core_at_in),
    .pix_valid          (pix_valid),
    .pix_header         (pix_header),
    .pix_data           (pix_data),
    .fifo_words         (fifo_words),
    .write_pointer_gray (write_pointer_gray)
  );

  ingress_read u_read (
    .clk                (clk_core),
    .reset_core         (rst_core_sync),
    .reset_in           (rst_in_at_core),
    .fifo_words         (fifo_words),
    .write_pointer_gray (write_pointer_gray),
    .beat_valid         (beat_valid),
    .beat_header        (beat_header),
    .beat_data          (beat_data)
  );

  typedef struct {
    int unsigned number;
    longint sampled;
    bit accepted;
  } beat_t;

  beat_t sent [$];
  int unsigned delivered [$];
  longint delivered_time [$];
  longint reset_times [$];
  int unsigned next_number = 1;
  int in_edges_released = -1;
  int core_edges_released = -1;
  int errors = 0;
  int must_count = 0;
  int maybe_count = 0;
  int first_after_reset [$];

  // Count clk_in edges since each pin was released
  // Edge R1 is the first at which the pin is high, and a beat is
  // accepted from edge R1 + 2.
  always @(posedge clk_in) begin
    in_edges_released <= rst_in_n ? in_edges_released + 1 : -1;
    core_edges_released <= rst_core_n ? core_edges_released + 1 : -1;
  end

  // Record every beat at the edge that samples it
  always @(posedge clk_in) begin
    if (pix_valid) begin
      beat_t beat;
      beat.number = pix_data[31:0];
      beat.sampled = $time;
      beat.accepted = rst_in_n && rst_core_n && in_edges_released >= 1 && core_edges_released >= 1;
      sent.push_back(beat);
      if (beat.accepted && (in_edges_released == 1 || core_edges_released == 1))
        first_after_reset.push_back(beat.number);
    end
  end

  // Note each reset assertion
  always @(negedge rst_in_n) reset_times.push_back($time);
  always @(negedge rst_core_n) reset_times.push_back($time);

  // Collect the beats that reach the core
  always @(posedge clk_core) begin
    if (beat_valid) begin
      if (beat_header[13:8] != 6'd0 || beat_data[63:32] != ~beat_data[31:0]
          || beat_header[7:0] != beat_data[7:0] || beat_header[15:14] != beat_data[9:8]) begin
        $display("ERROR beat %0d corrupted: header %h data %h", beat_data[31:0], beat_header, beat_data);
        errors++;
      end
      delivered.push_back(beat_data[31:0]);
      delivered_time.push_back($time);
    end
  end

  // Check that no pointer jumps outside a reset of both domains
  logic [3:0] gray_previous = '0;
  logic both_previous = 1'b1;

  always @(posedge clk_in) begin
    if (!both_previous && $countones(gray_previous ^ write_pointer_gray) > 1) begin
      $display("ERROR write pointer jumped from %b to %b", gray_previous, write_pointer_gray);
      errors++;
    end
    gray_previous <= write_pointer_gray;
    both_previous <= rst_in_sync & rst_core_at_in;
  end

  // Check that no beat is popped while either domain is in reset
  logic reset_seen = 1'b1;

  always @(posedge clk_core) begin
    if (beat_valid && reset_seen) begin
      $display("ERROR beat popped during a reset");
      errors++;
    end
    reset_seen <= rst_core_sync | rst_in_at_core;
  end

  // Drive one beat
  task automatic drive_beat(input bit valid);
    logic [31:0] number;
    number = next_number;
    pix_valid <= valid;
    pix_header <= {number[9:8], 6'b101101, number[7:0]};
    pix_data <= {~number, number};
    if (valid)
      next_number++;
  endtask

  task automatic run_traffic(input int cycles, input int gap_percent);
    repeat (cycles) begin
      @(posedge clk_in);
      #1;
      drive_beat($urandom_range(99) >= gap_percent);
    end
  endtask

  // Run traffic until the write pointer holds a given value
  // Traffic goes on, so the reset that follows meets beats in flight.
  task automatic traffic_until_pointer(input logic [3:0] gray);
    int guard;
    guard = 0;
    while (write_pointer_gray != gray && guard < 100) begin
      @(posedge clk_in);
      #1;
      drive_beat(1'b1);
      guard++;
    end
    if (write_pointer_gray != gray) begin
      $display("ERROR write pointer never reached %b", gray);
      errors++;
    end
  endtask

  task automatic hold_reset(input bit hold_in, input bit hold_core, input int in_cycles);
    if (hold_in)
      rst_in_n <= 1'b0;
    if (hold_core)
      rst_core_n <= 1'b0;
    run_traffic(in_cycles, 0);
    if (hold_in)
      rst_in_n <= 1'b1;
    if (hold_core)
      rst_core_n <= 1'b1;
  endtask

  // Compare what was sent with what arrived
  task automatic check_scoreboard;
    int index;
    int unsigned last;
    bit delivered_set [int unsigned];
    longint sampled_of [int unsigned];
    foreach (sent[k])
      sampled_of[sent[k].number] = sent[k].sampled;
    foreach (delivered[k]) begin
      if (k > 0 && delivered[k] <= delivered[k-1]) begin
        $display("ERROR beat %0d arrived after beat %0d", delivered[k], delivered[k-1]);
        errors++;
      end
      delivered_set[delivered[k]] = 1'b1;
    end
    index = 0;
    foreach (sent[k]) begin
      bit maybe;
      maybe = 1'b0;
      foreach (reset_times[r])
        if (reset_times[r] >= sent[k].sampled - IN_PERIOD && reset_times[r] <= sent[k].sampled + RESET_WINDOW)
          maybe = 1'b1;
      if (!sent[k].accepted) begin
        if (delivered_set.exists(sent[k].number)) begin
          $display("ERROR beat %0d sampled in reset was delivered", sent[k].number);
          errors++;
        end
      end else if (maybe) begin
        maybe_count++;
      end else begin
        must_count++;
        if (!delivered_set.exists(sent[k].number)) begin
          $display("ERROR beat %0d was lost", sent[k].number);
          errors++;
        end
      end
    end
    foreach (delivered[k])
      foreach (reset_times[r])
        if (sampled_of[delivered[k]] < reset_times[r] && delivered_time[k] > reset_times[r] + CORE_PERIOD) begin
          $display("ERROR beat %0d from before a reset arrived after it", delivered[k]);
          errors++;
        end
    foreach (first_after_reset[k])
      if (!delivered_set.exists(first_after_reset[k])) begin
        $display("ERROR first beat %0d after a reset was lost", first_after_reset[k]);
        errors++;
      end
  endtask

  // Check the latency of beats away from resets
  task automatic check_latency;
    longint sampled_time [int unsigned];
    longint worst;
    worst = 0;
    foreach (sent[k])
      sampled_time[sent[k].number] = sent[k].sampled;
    foreach (delivered[k]) begin
      longint latency;
      latency = delivered_time[k] - sampled_time[delivered[k]];
      if (latency > worst)
        worst = latency;
    end
    $display("worst latency from pin to core %0d ps, limit %0d ps", worst, LATENCY_LIMIT);
    if (worst > LATENCY_LIMIT) begin
      $display("ERROR latency above the limit");
      errors++;
    end
  endtask

  initial begin
    $display("ingress FIFO: both resets from power-up, beats driven throughout");
    run_traffic(6, 0);
    rst_in_n <= 1'b1;
    rst_core_n <= 1'b1;
    run_traffic(40, 0);

    $display("ingress FIFO: traffic with gaps");
    run_traffic(300, 40);

    $display("ingress FIFO: clk_in reset alone at write pointer 1111");
    traffic_until_pointer(4'b1111);
    hold_reset(1'b1, 1'b0, 6);
    run_traffic(60, 0);

    $display("ingress FIFO: core reset alone at write pointer 1011");
    traffic_until_pointer(4'b1011);
    hold_reset(1'b0, 1'b1, 6);
    run_traffic(60, 0);

    $display("ingress FIFO: clk_in reset alone in full traffic");
    run_traffic(17, 0);
    hold_reset(1'b1, 1'b0, 5);
    run_traffic(60, 20);

    $display("ingress FIFO: core reset alone in full traffic");
    run_traffic(23, 0);
    hold_reset(1'b0, 1'b1, 5);
    run_traffic(60, 20);

    $display("ingress FIFO: both resets at write pointer 0101");
    traffic_until_pointer(4'b0101);
    hold_reset(1'b1, 1'b1, 6);
    run_traffic(60, 0);

    $display("ingress FIFO: core reset inside a clk_in reset");
    rst_in_n <= 1'b0;
    run_traffic(3, 0);
    hold_reset(1'b0, 1'b1, 6);
    run_traffic(4, 0);
    rst_in_n <= 1'b1;
    run_traffic(60, 0);

    $display("ingress FIFO: long random traffic");
    run_traffic(2000, 30);
    pix_valid <= 1'b0;
    run_traffic(20, 100);

    check_scoreboard();
    check_latency();
    $display("ingress FIFO: %0d beats sent, %0d delivered, %0d required, %0d near a reset, %0d first after a reset",
             sent.size(), delivered.size(), must_count, maybe_count, first_after_reset.size());
    if (errors == 0)
      $display("PASS ingress_fifo_tb");
    else
      $error("FAIL ingress_fifo_tb with %0d errors", errors);
    $finish;
  end

endmodule
