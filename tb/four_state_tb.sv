// Four-state reset check

`timescale 1ns / 1ps

// Unknown value watch
// A probe samples its signal in the middle of every cycle of each pin clock, once the bench has
// armed it, and reports only the first unknown sample so that a bad signal does not flood the log.
// A field that its valid bit qualifies is sampled only while that bit is not 0.
module four_state_probe #(
  parameter UNIT = "",
  parameter SIGNAL = "",
  parameter WIDTH = 1
) (
  input [WIDTH-1:0] value,
  input             qualifier
);

  bit reported = 1'b0;

  initial four_state_tb.probe_count[UNIT]++;

  always @(negedge four_state_tb.clk_in or negedge four_state_tb.clk_core or negedge four_state_tb.clk_scan) begin
    if (four_state_tb.armed && qualifier !== 1'b0 && $isunknown(value)) begin
      four_state_tb.unknown_samples++;
      if (!reported) begin
        reported = 1'b1;
        four_state_tb.unknown_signals++;
        $error("four_state: %s.%s unknown at %0t ps: %b (%m)", UNIT, SIGNAL, $time, value);
      end
    end
  end

endmodule

// Unknown clock watch
// A clock is checked at every change, because an unknown level between samples is an unknown edge.
module four_state_clock_probe #(
  parameter UNIT = "",
  parameter SIGNAL = ""
) (
  input clock
);

  bit reported = 1'b0;

  initial four_state_tb.probe_count[UNIT]++;

  always @(clock or posedge four_state_tb.armed) begin
    if (four_state_tb.armed && $isunknown(clock)) begin
      four_state_tb.unknown_samples++;
      if (!reported) begin
        reported = 1'b1;
        four_state_tb.unknown_signals++;
        $error("four_state: %s.%s unknown at %0t ps (%m)", UNIT, SIGNAL, $time);
      end
    end
  end

endmodule

module four_state_tb;

  // Clocks in ns
  localparam real IN_PERIOD = 1.0;
  localparam real CORE_HIGH = 0.354;
  localparam real CORE_LOW = 0.355;
  localparam real SCAN_PERIOD = 10.0;

  // Sequence lengths in ns
  localparam real RESET_HOLD = 12.0;
  localparam real READY_DELAY = 100.0;
  localparam real FUNC_RUN = 300.0;
  localparam real SHIFT_RUN = 300.0;
  localparam real CAPTURE_SETTLE = 40.0;
  localparam real TRAFFIC_DRAIN = 3000.0;
  localparam int MAX_BEATS = 16384;

  // Pins
  logic clk_in = 1'b0;
  logic clk_core = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_in_n;
  logic rst_core_n;
  logic pix_valid = 1'b0;
  logic [15:0] pix_header = '0;
  logic [63:0] pix_data = '0;
  logic code_ready = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic test_capture_sel = 1'b0;
  logic [15:0] scan_in = 16'h5a3c;

  wire code_valid;
  wire [127:0] code_data;
  wire [6:0] code_tag;
  wire code_header;
  wire code_last;
  wire [6:0] code_bits;
  wire [15:0] scan_out;

  // Check state
  bit armed = 1'b0;
  int unknown_signals = 0;
  int unknown_samples = 0;
  int probe_count [string];
  string mode = "func";

  // Pixel stream of the traffic run
  logic [83:0] beats [MAX_BEATS];
  string beats_path = "";
  int expected_tiles = 0;
  int delivered_tiles = 0;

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

  // Control outputs of the top
  four_state_probe #(.UNIT("erinite"), .SIGNAL("code_valid"), .WIDTH(1))
    u_probe_code_valid (.value(code_valid), .qualifier(1'b1));
  four_state_probe #(.UNIT("erinite"), .SIGNAL("code_header"), .WIDTH(1))
    u_probe_code_header (.value(code_header), .qualifier(1'b1));
  four_state_probe #(.UNIT("erinite"), .SIGNAL("code_last"), .WIDTH(1))
    u_probe_code_last (.value(code_last), .qualifier(1'b1));
  four_state_probe #(.UNIT("erinite"), .SIGNAL("code_tag"), .WIDTH(7))
    u_probe_code_tag (.value(code_tag), .qualifier(1'b1));
  four_state_probe #(.UNIT("erinite"), .SIGNAL("code_bits"), .WIDTH(7))
    u_probe_code_bits (.value(code_bits), .qualifier(1'b1));
  four_state_probe #(.UNIT("erinite"), .SIGNAL("scan_out"), .WIDTH(16))
    u_probe_scan_out (.value(scan_out), .qualifier(1'b1));

  // Resets and clock controllers
  bind reset_synchronizer four_state_probe #(.UNIT("reset_synchronizer"), .SIGNAL("reset"), .WIDTH(1))
    u_probe_reset (.value(reset), .qualifier(1'b1));
  bind clock_controller four_state_clock_probe #(.UNIT("clock_controller"), .SIGNAL("clk_out"))
    u_probe_clk_out (.clock(clk_out));
  bind clock_controller four_state_probe #(.UNIT("clock_controller"), .SIGNAL("fast_enable"), .WIDTH(1))
    u_probe_fast_enable (.value(fast_enable), .qualifier(1'b1));

  // Ingress and configuration
  bind ingress_write four_state_probe #(.UNIT("ingress_write"), .SIGNAL("write_pointer_gray"), .WIDTH(4))
    u_probe_write_pointer_gray (.value(write_pointer_gray), .qualifier(1'b1));
  bind ingress_read four_state_probe #(.UNIT("ingress_read"), .SIGNAL("beat_valid"), .WIDTH(1))
    u_probe_beat_valid (.value(beat_valid), .qualifier(1'b1));
  bind config_registers four_state_probe #(.UNIT("config_registers"), .SIGNAL("beamlet_enable"), .WIDTH(61))
    u_probe_beamlet_enable (.value(beamlet_enable), .qualifier(1'b1));
  bind config_registers four_state_probe #(.UNIT("config_registers"), .SIGNAL("scan_pitch"), .WIDTH(8))
    u_probe_scan_pitch (.value(scan_pitch), .qualifier(1'b1));
  bind config_registers four_state_probe #(.UNIT("config_registers"), .SIGNAL("coder_limit"), .WIDTH(6))
    u_probe_coder_limit (.value(coder_limit), .qualifier(1'b1));
  bind config_registers four_state_probe #(.UNIT("config_registers"), .SIGNAL("coder_reset"), .WIDTH(6))
    u_probe_coder_reset (.value(coder_reset), .qualifier(1'b1));

  // Address generator, scatter and tracker
  bind address_generator four_state_probe #(.UNIT("address_generator"), .SIGNAL("pixel_valid"), .WIDTH(1))
    u_probe_pixel_valid (.value(pixel_valid), .qualifier(1'b1));
  bind address_generator four_state_probe #(.UNIT("address_generator"), .SIGNAL("pixel_write"), .WIDTH(8))
    u_probe_pixel_write (.value(pixel_write), .qualifier(1'b1));
  bind address_generator four_state_probe #(.UNIT("address_generator"), .SIGNAL("tile_start"), .WIDTH(1))
    u_probe_tile_start (.value(tile_start), .qualifier(1'b1));
  bind scatter four_state_probe #(.UNIT("scatter"), .SIGNAL("bank_write_enable"), .WIDTH(32))
    u_probe_bank_write_enable (.value(bank_write_enable), .qualifier(1'b1));
  bind tile_tracker four_state_probe #(.UNIT("tile_tracker"), .SIGNAL("slot_held"), .WIDTH(128))
    u_probe_slot_held (.value(slot_held), .qualifier(1'b1));
  bind tile_tracker four_state_probe #(.UNIT("tile_tracker"), .SIGNAL("slot_pending"), .WIDTH(128))
    u_probe_slot_pending (.value(slot_pending), .qualifier(1'b1));

  // Dispatch and crossbar
  bind dispatcher four_state_probe #(.UNIT("dispatcher"), .SIGNAL("dispatch_valid"), .WIDTH($bits(dispatch_valid)))
    u_probe_dispatch_valid (.value(dispatch_valid), .qualifier(1'b1));
  bind dispatcher four_state_probe #(.UNIT("dispatcher"), .SIGNAL("pick_grant"), .WIDTH(128))
    u_probe_pick_grant (.value(pick_grant), .qualifier(1'b1));
  bind read_crossbar four_state_probe #(.UNIT("read_crossbar"), .SIGNAL("fetch_grant"), .WIDTH($bits(fetch_grant)))
    u_probe_fetch_grant (.value(fetch_grant), .qualifier(1'b1));
  bind read_crossbar four_state_probe #(.UNIT("read_crossbar"), .SIGNAL("word_valid"), .WIDTH($bits(word_valid)))
    u_probe_word_valid (.value(word_valid), .qualifier(1'b1));
  bind read_crossbar four_state_probe #(.UNIT("read_crossbar"), .SIGNAL("bank_read_enable"), .WIDTH(32))
    u_probe_bank_read_enable (.value(bank_read_enable), .qualifier(1'b1));

  // Lanes
  bind lane four_state_probe #(.UNIT("lane"), .SIGNAL("lane_free"), .WIDTH(1))
    u_probe_lane_free (.value(lane_free), .qualifier(1'b1));
  bind lane four_state_probe #(.UNIT("lane"), .SIGNAL("fetch_valid"), .WIDTH(1))
    u_probe_fetch_valid (.value(fetch_valid), .qualifier(1'b1));
  bind lane four_state_probe #(.UNIT("lane"), .SIGNAL("header_valid"), .WIDTH(1))
    u_probe_header_valid (.value(header_valid), .qualifier(1'b1));
  bind lane four_state_probe #(.UNIT("lane"), .SIGNAL("chunk_valid"), .WIDTH(1))
    u_probe_chunk_valid (.value(chunk_valid), .qualifier(1'b1));
  bind lane four_state_probe #(.UNIT("lane"), .SIGNAL("chunk_last"), .WIDTH(1))
    u_probe_chunk_last (.value(chunk_last), .qualifier(chunk_valid));

  // Merger and RAM controls
  bind merger four_state_probe #(.UNIT("merger"), .SIGNAL("header_taken"), .WIDTH($bits(header_taken)))
    u_probe_header_taken (.value(header_taken), .qualifier(1'b1));
  bind merger four_state_probe #(.UNIT("merger"), .SIGNAL("chunk_taken"), .WIDTH($bits(chunk_taken)))
    u_probe_chunk_taken (.value(chunk_taken), .qualifier(1'b1));
  bind merger four_state_probe #(.UNIT("merger"), .SIGNAL("release_valid"), .WIDTH(1))
    u_probe_release_valid (.value(release_valid), .qualifier(1'b1));
  bind ram_1r1w_128x64 four_state_probe #(.UNIT("ram_1r1w_128x64"), .SIGNAL("read_enable"), .WIDTH(1))
    u_probe_read_enable (.value(read_enable), .qualifier(1'b1));
  bind ram_1r1w_128x64 four_state_probe #(.UNIT("ram_1r1w_128x64"), .SIGNAL("write_enable"), .WIDTH(1))
    u_probe_write_enable (.value(write_enable), .qualifier(1'b1));

  // Units that must carry probes
  string required_units [$] = '{"erinite", "reset_synchronizer", "clock_controller", "ingress_write", "ingress_read",
                                "config_registers", "address_generator", "scatter", "tile_tracker", "dispatcher",
                                "read_crossbar", "lane", "merger", "ram_1r1w_128x64"};

  // Count the tiles that leave
  always @(posedge clk_core) begin
    if (code_valid === 1'b1 && code_ready && code_last === 1'b1) begin
      delivered_tiles++;
    end
  end

  // Drive the stream, one line per clk_in cycle
  task automatic drive_beats();
    int count = 0;
    for (int line = 0; line < MAX_BEATS; line++) begin
      beats[line] = 'x;
    end
    $readmemh(beats_path, beats);
    while (count < MAX_BEATS && !$isunknown(beats[count])) begin
      count++;
    end
    $display("four_state: driving %0d beats of %s", count, beats_path);
    for (int line = 0; line < count; line++) begin
      @(negedge clk_in);
      pix_valid = beats[line][80];
      pix_header = beats[line][79:64];
      pix_data = beats[line][63:0];
    end
    @(negedge clk_in);
    pix_valid = 1'b0;
  endtask

  // Wait a time in ns
  task automatic wait_ns(real delay);
    #(delay);
  endtask

  // Shift a few cycles, then start a capture in one domain
  task automatic run_capture(bit domain, int shifts);
    @(negedge clk_scan);
    scan_en = 1'b1;
    repeat (shifts) @(negedge clk_scan);
    test_capture_sel = domain;
    scan_en = 1'b0;
    $display("four_state: capture in %s at %0t ps", domain ? "clk_core" : "clk_in", $time);
    wait_ns(CAPTURE_SETTLE);
  endtask

  // Reset and run in one mode
  initial begin
    void'($value$plusargs("mode=%s", mode));
    case (mode)
      "func", "traffic": begin
        test_mode = 1'b0;
        scan_en = 1'b0;
      end
      "shift": begin
        test_mode = 1'b1;
        scan_en = 1'b1;
      end
      "capture": begin
        test_mode = 1'b1;
        scan_en = 1'b0;
        test_capture_sel = 1'b1;
      end
      default: begin
        $fatal(1, "four_state: unknown mode %s, use func, shift, capture or traffic", mode);
      end
    endcase
    $display("four_state: mode %s, test_mode %b, scan_en %b", mode, test_mode, scan_en);

    // Assert both resets from power-up with the clocks running
    rst_in_n = 1'b0;
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_in);
    repeat (4) @(posedge clk_core);
    #0.1;
    armed = 1'b1;
    $display("four_state: resets have acted, checking from %0t ps", $time);
    wait_ns(RESET_HOLD);

    // Release the two resets apart, off the clock edges
    rst_in_n = 1'b1;
    wait_ns(1.3);
    rst_core_n = 1'b1;
    $display("four_state: resets released at %0t ps", $time);

    // Hold the receiver off for a while, so that no register leans on code_ready to settle
    fork
      begin
        wait_ns(READY_DELAY);
        code_ready = 1'b1;
        $display("four_state: code_ready raised at %0t ps", $time);
      end
    join_none

    // Run the mode
    case (mode)
      "func": wait_ns(FUNC_RUN);
      "traffic": begin
        if (!$value$plusargs("beats=%s", beats_path) || !$value$plusargs("tiles=%d", expected_tiles)) begin
          $fatal(1, "four_state: the traffic run needs +beats=FILE and +tiles=N");
        end
        wait_ns(10.0);
        drive_beats();
        wait_ns(TRAFFIC_DRAIN);
        $display("four_state: %0d of %0d tiles delivered", delivered_tiles, expected_tiles);
      end
      "shift": wait_ns(SHIFT_RUN);
      "capture": begin
        wait_ns(CAPTURE_SETTLE);
        run_capture(1'b1, 3);
        run_capture(1'b0, 3);
        run_capture(1'b1, 2);
      end
    endcase

    finish_check();
  end

  // Report and end
  task automatic finish_check();
    int faults = 0;
    foreach (required_units[i]) begin
      if (!probe_count.exists(required_units[i])) begin
        $error("four_state: no %s instance found to probe", required_units[i]);
        faults++;
      end
    end
    foreach (probe_count[unit]) begin
      $display("four_state: %0d probes in %s", probe_count[unit], unit);
    end
    $display("four_state: %0d signals unknown, %0d unknown samples", unknown_signals, unknown_samples);
    if (mode == "traffic" && delivered_tiles != expected_tiles) begin
      $error("four_state: %0d tiles delivered, %0d expected", delivered_tiles, expected_tiles);
      faults++;
    end
    if (unknown_signals == 0 && faults == 0) begin
      $display("four_state: PASS, mode %s", mode);
      $finish;
    end else begin
      $display("four_state: FAIL, mode %s", mode);
      $fatal(1, "four_state: FAIL");
    end
  endtask

endmodule
