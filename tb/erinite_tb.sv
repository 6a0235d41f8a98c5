// Erinite-MRC top-level testbench

`timescale 1ns / 1ps

module erinite_tb;

  // Clocks in ns
  localparam real IN_PERIOD = 1.0;
  localparam real CORE_HIGH = 0.354;
  localparam real CORE_LOW = 0.355;
  localparam real CORE_PERIOD = 0.709;
  localparam real SCAN_PERIOD = 10.0;

  // Block sizes
  localparam int BEAMLETS = 61;
  localparam int GROUPS = 8;
  localparam int SLOTS = 128;
  localparam int TILE_PIXELS = 256;
  localparam int CHUNK_BITS = 128;
  localparam int MAX_CHUNKS = 64;

  // Bench capacities
  localparam int MAX_TILES = 2048;
  localparam int MAX_BEAT_LINES = 65536;
  localparam int MAX_TILE_LINES = 12288;
  localparam int MAX_MODEL_TILES = 2048;
  localparam int MAX_HEADERS = 2048;

  // Expected tile states
  localparam int FILLING = 0;
  localparam int COMPLETE = 1;
  localparam int DELIVERED = 2;
  localparam int ABANDONED = 3;
  localparam int LOST = 4;

  // Actions before a clk_in cycle's beat
  localparam logic [15:0] ASSERT_IN = 16'd1;
  localparam logic [15:0] RELEASE_IN = 16'd2;
  localparam logic [15:0] REQUEST_CORE_RESET = 16'd4;
  localparam logic [15:0] RELEASE_CORE = 16'd8;
  localparam logic [15:0] SET_READY = 16'd16;
  localparam logic [15:0] SYNTHETIC = 16'd32;
  localparam logic [15:0] MUST_DELIVER = 16'd64;
  localparam logic [15:0] ASSERT_CORE = 16'd128;
  localparam logic [15:0] DISCARDED = 16'd256;
  localparam logic [15:0] ASSERT_BOTH = 16'd512;

  // Receiver behaviour
  localparam int READY_ALWAYS = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // Parts of back_to_back: frames of one, three and two rounds back to back, then frame starts
  // that abandon partial tiles
  localparam int PARTS = 4;
  localparam int PART_TILES [PARTS] = '{183, 549, 244, 215};
  localparam int PART_LAST_FRAME [PARTS] = '{2, 5, 7, 10};
  localparam int FRAMES_BACK_TO_BACK = 7;

  // First tiles of frames 1 to 10: all 61 of frame 9 and 29 of frame 10 follow an abandoned tile
  localparam int FIRST_TILES_RESUMED = 90;
  localparam int FIRST_TILES_ALTERNATED = 520;

  // Specification bounds
  localparam real LATENCY_BOUND_NS = 2 * IN_PERIOD + 14 * CORE_PERIOD;
  localparam real THROUGHPUT_FLOOR = 8.0;
  localparam int QUIET_CYCLES = 400;

  // Pins
  logic clk_in = 1'b0;
  logic clk_core = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_in_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic pix_valid = 1'b0;
  logic [15:0] pix_header = '0;
  logic [63:0] pix_data = '0;
  logic code_ready = 1'b0;
  logic test_mode = 1'b0;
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

  // Run control
  string test_name = "workload";
  string cases_folder = "tests/cases/";
  int failures = 0;
  int max_failures = 1;
  bit finished = 1'b0;
  real watchdog_ns = 20000.0;

  // Stimulus, one command per clk_in cycle
  typedef struct packed {
    logic [15:0] action;
    logic valid;
    logic [15:0] header;
    logic [63:0] data;
  } command_t;
  command_t commands [$];
  int queued_beats = 0;

  // Case vectors
  string case_name = "";
  logic [83:0] case_beats [MAX_BEAT_LINES];
  logic [143:0] case_tile_lines [MAX_TILE_LINES];
  logic [63:0] case_pixel_words [MAX_MODEL_TILES * 32];
  int case_beat_count = 0;
  int case_tile_line_count = 0;
  int case_first_line = 0;
  int case_first_tile = 0;
  int model_tile_count = 0;
  logic [127:0] model_header [MAX_MODEL_TILES];
  int model_first_line [MAX_MODEL_TILES];
  int model_chunk_count [MAX_MODEL_TILES];
  int model_last_bits [MAX_MODEL_TILES];
  bit model_used [MAX_MODEL_TILES];
  logic [127:0] model_received [MAX_MODEL_TILES];
  int model_sent_tile [MAX_MODEL_TILES];
  bit strict_model = 1'b0;
  int model_matches = 0;
  int model_lost = 0;

  // Ingress model
  bit waiting_for_frame = 1'b1;
  real beats_taken_from = 1.0e12;
  int beats_taken = 0;
  int frame_number = -1;
  int epoch = 0;
  logic [60:0] beamlet_enable;
  int scan_pitch;
  int pending_pitch;
  int coder_limit;
  int coder_reset;
  int origin_x [BEAMLETS];
  int origin_y [BEAMLETS];
  int group_position [GROUPS];
  int group_pingpong [GROUPS];
  int group_index [GROUPS];
  int group_column [GROUPS];
  int group_row [GROUPS];
  bit group_fresh [GROUPS];
  int filling_tile [BEAMLETS];
  int round_number = -1;
  real last_completion_time = -1.0e6;
  real last_pixel_time = -1.0e6;
  int frames_back_to_back = 0;
  bit tiles_must_deliver = 1'b0;

  // Expected tiles
  int tile_count = 0;
  int tile_beamlet [MAX_TILES];
  int tile_slot [MAX_TILES];
  int tile_index [MAX_TILES];
  int tile_x [MAX_TILES];
  int tile_y [MAX_TILES];
  int tile_limit [MAX_TILES];
  int tile_reset [MAX_TILES];
  int tile_frame [MAX_TILES];
  int tile_epoch [MAX_TILES];
  int tile_state [MAX_TILES];
  int tile_round [MAX_TILES];
  int tile_drops [MAX_TILES];
  int tile_received_slot [MAX_TILES];
  bit tile_must_deliver [MAX_TILES];
  real tile_complete_time [MAX_TILES];
  real tile_header_time [MAX_TILES];
  logic [7:0] tile_pixels [MAX_TILES][TILE_PIXELS];

  // East port state
  bit tag_open [SLOTS];
  logic [127:0] tag_header [SLOTS];
  int tag_chunk_count [SLOTS];
  logic [127:0] tag_chunks [SLOTS][MAX_CHUNKS];
  int tag_guess [SLOTS];
  int open_tiles = 0;
  int back_to_back_headers = 0;
  int header_count = 0;
  real header_time [MAX_HEADERS];
  int header_tile [MAX_HEADERS];
  int header_open [MAX_HEADERS];
  int delivered_tiles = 0;
  longint delivered_bits = 0;
  logic [7:0] decoded_pixels [TILE_PIXELS];
  string decode_problem = "";

  // Receiver state
  int ready_policy = READY_ALWAYS;
  int ready_percent = 50;
  logic [31:0] random_state = 32'h1D872B41;
  bit outputs_judged = 1'b0;
  bit offer_waiting = 1'b0;
  logic [127:0] offered_data;
  logic [6:0] offered_tag;
  logic offered_header;
  logic offered_last;
  logic [6:0] offered_bits;
  real offer_time = 0.0;
  int quiet_cycles = 0;
  real last_core_edge = 0.0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_reset_request = 1'b0;
  bit core_reset_anywhere = 1'b0;
  bit core_reset_with_in = 1'b0;

  // Report a failed check
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
    if (failures >= max_failures) begin
      finished = 1'b1;
      $fatal(1, "BENCH FAIL %0d check(s) failed", failures);
    end
  endfunction

  // Random bits for the receiver
  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Hash for synthetic pixels
  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    value = value * 32'h9E3779B1;
    return value ^ (value >> 16);
  endfunction

  // Synthetic pixel of a bench-made tile
  function automatic logic [7:0] synthetic_pixel(int beamlet, int serial, int position, int style);
    int row;
    int column;
    int unsigned noise;
    int value;
    int period;
    row = position / 16;
    column = position % 16;
    noise = mix(beamlet * 7919 + serial * 104729 + position * 31 + 1);
    if (style < 0)
      style = (beamlet + serial) % 7;
    case (style)
      0: value = 40 + (beamlet * 3 + serial * 7) % 80 + row * 4 + column * 3 + int'(noise % 5) - 2;
      1: value = (beamlet * 17 + serial * 29) % 256;
      2: value = int'(noise % 256);
      3: begin
        period = 1 + (beamlet + serial) % 5;
        value = 50 + 25 * (column % period) + row;
      end
      4: value = ((column + row * (serial % 3)) % 16 > 7) ? 190 + int'(noise % 4) : 35 + int'(noise % 4);

      // Bands of four rows just below 255 and just above 0, so that the corrected prediction clamps
      5: value = ((beamlet + serial + row / 4) % 2 == 0) ? 255 - int'(noise % 6) : int'(noise % 6);

      // Saturated pixels with random dropouts, which lower C in a context whose prediction clamps at 255
      default: value = (noise % 2 == 0) ? 255 : int'((noise >> 8) % 256);
    endcase
    if (value < 0)
      value = 0;
    if (value > 255)
      value = 255;
    return value[7:0];
  endfunction

  // Context quantizers
  function automatic int quantize8(int difference);
    if (difference <= -21)
      return 0;
    if (difference <= -7)
      return 1;
    if (difference <= -3)
      return 2;
    if (difference <= 0)
      return 3;
    if (difference <= 2)
      return 4;
    if (difference <= 6)
      return 5;
    if (difference <= 20)
      return 6;
    return 7;
  endfunction

  function automatic int quantize4(int difference);
    if (difference <= -3)
      return 0;
    if (difference <= 0)
      return 1;
    if (difference <= 2)
      return 2;
    return 3;
  endfunction

  // Code bit of a received tile, first bit at chunk 0 bit 127
  function automatic bit code_bit(int tag, int index);
    return tag_chunks[tag][index / CHUNK_BITS][CHUNK_BITS - 1 - index % CHUNK_BITS];
  endfunction

  // Decode a received tile into decoded_pixels
  function automatic bit decode_tile(int tag, int total_bits, int limit, int reset_value);
    int a_sum [256];
    int bias [256];
    int correction [256];
    int count [256];
    bit used [256];
    int cursor;
    int unary_limit;
    cursor = 0;
    unary_limit = limit - 9;
    for (int q = 0; q < 256; q++)
      used[q] = 1'b0;
    for (int position = 0; position < TILE_PIXELS; position++) begin
      int row;
      int column;
      int a;
      int b;
      int c;
      int d;
      int q;
      int predicted;
      int corrected;
      int k;
      int zeros;
      int mapped;
      int error;
      row = position / 16;
      column = position % 16;

      // Gather the neighbours
      if (row == 0) begin
        a = (column == 0) ? 0 : int'(decoded_pixels[position - 1]);
        b = 0;
        c = 0;
        d = 0;
      end else begin
        b = int'(decoded_pixels[position - 16]);
        if (column == 0) begin
          a = b;
          c = b;
        end else begin
          a = int'(decoded_pixels[position - 1]);
          c = int'(decoded_pixels[position - 17]);
        end
        d = (column == 15) ? b : int'(decoded_pixels[position - 15]);
      end

      // Context and prediction
      q = 32 * quantize8(d - b) + 4 * quantize8(b - c) + quantize4(c - a);
      if (c >= ((a > b) ? a : b))
        predicted = (a < b) ? a : b;
      else if (c <= ((a < b) ? a : b))
        predicted = (a > b) ? a : b;
      else
        predicted = a + b - c;
      if (!used[q]) begin
        used[q] = 1'b1;
        a_sum[q] = 4;
        bias[q] = 0;
        correction[q] = 0;
        count[q] = 1;
      end
      corrected = predicted + correction[q];
      if (corrected < 0)
        corrected = 0;
      if (corrected > 255)
        corrected = 255;
      k = 0;
      while ((count[q] << k) < a_sum[q])
        k++;

      // Read the unary part
      zeros = 0;
      while (zeros < unary_limit) begin
        if (cursor >= total_bits) begin
          decode_problem = $sformatf("code ends inside pixel %0d", position);
          return 1'b0;
        end
        if (code_bit(tag, cursor))
          break;
        zeros++;
        cursor++;
      end

      // Read the low bits or the escaped value
      if (zeros < unary_limit) begin
        cursor++;
        if (cursor + k > total_bits) begin
          decode_problem = $sformatf("code ends inside pixel %0d", position);
          return 1'b0;
        end
        mapped = zeros;
        for (int i = 0; i < k; i++) begin
          mapped = 2 * mapped + int'(code_bit(tag, cursor));
          cursor++;
        end
        if (mapped > 255) begin
          decode_problem = $sformatf("mapped error %0d at pixel %0d", mapped, position);
          return 1'b0;
        end
      end else begin
        if (cursor + 9 > total_bits) begin
          decode_problem = $sformatf("code ends inside pixel %0d", position);
          return 1'b0;
        end
        if (!code_bit(tag, cursor)) begin
          decode_problem = $sformatf("%0d zeros without a one at pixel %0d", unary_limit + 1, position);
          return 1'b0;
        end
        cursor++;
        mapped = 0;
        for (int i = 0; i < 8; i++) begin
          mapped = 2 * mapped + int'(code_bit(tag, cursor));
          cursor++;
        end
        mapped++;

        // Reject an escape that the coder would have sent as a short word
        if ((mapped >> k) < unary_limit || mapped > 255) begin
          decode_problem = $sformatf("escape for mapped error %0d with k %0d at pixel %0d", mapped, k, position);
          return 1'b0;
        end
      end

      // Undo the mapping
      if (k == 0 && 2 * bias[q] <= -count[q])
        error = (mapped % 2 == 1) ? (mapped - 1) / 2 : -(mapped + 2) / 2;
      else
        error = (mapped % 2 == 0) ? mapped / 2 : -(mapped + 1) / 2;
      decoded_pixels[position] = 8'((corrected + error) & 255);

      // Update the statistics
      bias[q] = bias[q] + error;
      a_sum[q] = a_sum[q] + ((error < 0) ? -error : error);
      if (count[q] == reset_value) begin
        a_sum[q] = a_sum[q] >>> 1;
        bias[q] = bias[q] >>> 1;
        count[q] = count[q] >>> 1;
      end
      count[q] = count[q] + 1;
      if (bias[q] <= -count[q]) begin
        bias[q] = bias[q] + count[q];
        if (correction[q] > -128)
          correction[q] = correction[q] - 1;
        if (bias[q] <= -count[q])
          bias[q] = -count[q] + 1;
      end else if (bias[q] > 0) begin
        bias[q] = bias[q] - count[q];
        if (correction[q] < 127)
          correction[q] = correction[q] + 1;
        if (bias[q] > 0)
          bias[q] = 0;
      end
    end
    if (cursor != total_bits) begin
      decode_problem = $sformatf("%0d code bits left after the last pixel", total_bits - cursor);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Reset the configuration to its reset values
  function automatic void reset_configuration();
    beamlet_enable = {61{1'b1}};
    scan_pitch = 0;
    pending_pitch = 0;
    coder_limit = 32;
    coder_reset = 32;
    for (int b = 0; b < BEAMLETS; b++) begin
      origin_x[b] = 0;
      origin_y[b] = 0;
    end
  endfunction

  // Reset the per-group tile state
  function automatic void reset_groups();
    for (int g = 0; g < GROUPS; g++) begin
      group_position[g] = 0;
      group_pingpong[g] = 1;
      group_index[g] = 0;
      group_column[g] = 0;
      group_row[g] = 0;
      group_fresh[g] = 1'b1;
    end
  endfunction

  // Return every group to position 0 at a frame start
  // A group in mid-tile takes back its last toggle, so that its next tile start gives it the slot
  // of the tile that it abandons. A group at a tile boundary toggles at that start as at any other.
  function automatic void restart_groups();
    for (int g = 0; g < GROUPS; g++) begin
      if (group_position[g] != 0)
        group_pingpong[g] = 1 - group_pingpong[g];
      group_position[g] = 0;
      group_fresh[g] = 1'b1;
    end
  endfunction

  // Free the beamlets' filling tiles
  function automatic void abandon_filling();
    for (int b = 0; b < BEAMLETS; b++) begin
      if (filling_tile[b] >= 0)
        tile_state[filling_tile[b]] = ABANDONED;
      filling_tile[b] = -1;
    end
  endfunction

  // Apply a configuration beat
  function automatic void configure(logic [7:0] address, logic [63:0] value);
    int limit;
    int reset_value;
    if (address == 8'h00) begin
      beamlet_enable = value[60:0];
    end else if (address == 8'h01) begin
      pending_pitch = int'(value[7:0]);
    end else if (address == 8'h02) begin
      limit = int'(value[5:0]);
      reset_value = int'(value[13:8]);
      coder_limit = (limit < 16) ? 16 : (limit > 32) ? 32 : limit;
      coder_reset = (reset_value < 4) ? 4 : (reset_value > 32) ? 32 : reset_value;
    end else if (address >= 8'h40 && address <= 8'h7C) begin
      origin_x[int'(address) - 64] = int'(value[15:0]);
      origin_y[int'(address) - 64] = int'(value[31:16]);
    end
  endfunction

  // Start the tiles of one group
  function automatic void start_tiles(int group);
    int pitch;
    int t;
    pitch = (scan_pitch == 0) ? 256 : scan_pitch;
    group_pingpong[group] = 1 - group_pingpong[group];
    if (group_fresh[group]) begin
      group_fresh[group] = 1'b0;
      group_index[group] = 0;
      group_column[group] = 0;
      group_row[group] = 0;
    end else begin
      group_index[group]++;
      group_column[group]++;
      if (group_column[group] >= pitch) begin
        group_column[group] = 0;
        group_row[group]++;
      end
    end
    for (int i = 0; i < 8; i++) begin
      int b;
      b = 8 * group + i;
      if (b < BEAMLETS) begin
        filling_tile[b] = -1;
        if (beamlet_enable[b]) begin
          if (tile_count == MAX_TILES) begin
            fail("bench tile table is full");
            return;
          end
          t = tile_count;
          tile_count++;
          tile_beamlet[t] = b;
          tile_slot[t] = 2 * b + group_pingpong[group];
          tile_index[t] = group_index[group];
          tile_x[t] = (origin_x[b] + 16 * group_column[group]) % 65536;
          tile_y[t] = (origin_y[b] + 16 * group_row[group]) % 65536;
          tile_limit[t] = coder_limit;
          tile_reset[t] = coder_reset;
          tile_frame[t] = frame_number;
          tile_epoch[t] = epoch;
          tile_state[t] = FILLING;
          tile_round[t] = -1;
          tile_drops[t] = -1;
          tile_received_slot[t] = -1;
          tile_must_deliver[t] = tiles_must_deliver;
          tile_complete_time[t] = 0.0;
          tile_header_time[t] = 0.0;
          filling_tile[b] = t;
        end
      end
    end
  endfunction

  // Follow one beat that the block takes
  function automatic void model_beat(logic [15:0] header, logic [63:0] data, real sample_time);
    int group;
    int position;
    if (header[15]) begin
      configure(header[7:0], data);
      return;
    end

    // Start a frame, which takes the pending pitch
    if (header[14]) begin
      if (sample_time - last_pixel_time < IN_PERIOD + 0.001)
        frames_back_to_back++;
      waiting_for_frame = 1'b0;
      frame_number++;
      scan_pitch = pending_pitch;
      restart_groups();
      abandon_filling();
    end
    last_pixel_time = sample_time;
    if (waiting_for_frame)
      return;

    // Store the pixels
    group = int'(header[2:0]);
    position = group_position[group];
    if (position == 0)
      start_tiles(group);
    for (int i = 0; i < 8; i++) begin
      int b;
      b = 8 * group + i;
      if (b < BEAMLETS && filling_tile[b] >= 0)
        tile_pixels[filling_tile[b]][position] = data[8 * i +: 8];
    end

    // Complete the tiles on the last position
    if (position == TILE_PIXELS - 1) begin
      if (sample_time - last_completion_time > 20.0)
        round_number++;
      last_completion_time = sample_time;
      for (int i = 0; i < 8; i++) begin
        int b;
        b = 8 * group + i;
        if (b < BEAMLETS && filling_tile[b] >= 0) begin
          tile_state[filling_tile[b]] = COMPLETE;
          tile_complete_time[filling_tile[b]] = sample_time;
          tile_round[filling_tile[b]] = round_number;
          filling_tile[b] = -1;
        end
      end
    end
    group_position[group] = (position + 1) % TILE_PIXELS;
  endfunction

  // Forget the core's state on a core reset
  function automatic void model_core_reset();
    epoch++;
    waiting_for_frame = 1'b1;
    beats_taken_from = 1.0e12;
    reset_configuration();
    reset_groups();
    abandon_filling();
    for (int t = 0; t < tile_count; t++) begin
      if (tile_state[t] == COMPLETE) begin
        tile_state[t] = LOST;
        tile_must_deliver[t] = 1'b0;
      end
    end
    for (int s = 0; s < SLOTS; s++)
      tag_open[s] = 1'b0;
    open_tiles = 0;
  endfunction

  // Time of the next rising clk_in edge, seen from a falling one or just after it
  function automatic real next_in_edge();
    return $floor($realtime + 0.001) + IN_PERIOD / 2;
  endfunction

  // Move clear of a clk_core edge before a reset pin changes
  task automatic clear_of_core_edge();
    real since;
    since = $realtime - last_core_edge;
    if (since < 0.1 || since > CORE_PERIOD - 0.1)
      #0.2;
  endtask

  // Queue one clk_in cycle
  function automatic void push(logic [15:0] action, bit valid, logic [15:0] header, logic [63:0] data);
    command_t command;
    command.action = action;
    command.valid = valid;
    command.header = valid ? header : 16'h0000;
    command.data = data;
    commands.push_back(command);
    if (valid)
      queued_beats++;
  endfunction

  function automatic void push_config(logic [7:0] address, logic [63:0] value);
    push(0, 1'b1, {8'h80, address}, value);
  endfunction

  function automatic void push_idle(int cycles);
    for (int i = 0; i < cycles; i++)
      push(0, 1'b0, 16'h0000, 64'h0);
  endfunction

  function automatic void push_mark(logic [15:0] action);
    push(action, 1'b0, 16'h0000, 64'h0);
  endfunction

  function automatic void push_ready(int policy, int percent);
    push(SET_READY, 1'b0, 16'h0000, 64'(policy + 256 * percent));
  endfunction

  // Queue lines of the loaded case
  function automatic void push_case(int first, int last);
    for (int line = first; line < last && line < case_beat_count; line++) begin
      if (!case_beats[line][80] && case_beats[line][79:64] != 16'h0000)
        push_reset(case_beats[line][65:64], case_beats[line][7:0]);
      else
        push(0, case_beats[line][80], case_beats[line][79:64], case_beats[line][63:0]);
    end
  endfunction

  // Queue the reset that a case line marks, once every beat above it has been taken
  // The beats sent while the reset is on and at R1 and R1 + 1 are SCAN_PITCH writes of the
  // marker's value and one frame start, all of which must be lost. The last case beat above
  // the line is sampled some nine cycles before the reset falls, so it must be kept.
  function automatic void push_reset(logic [1:0] domains, logic [7:0] lost_pitch);
    logic [15:0] pitch_header;
    pitch_header = 16'h8001;
    push_idle(8);
    case (domains)
      // Send a write that the FIFO still holds when rst_in_n falls, which the core must discard
      2'b01: begin
        push(DISCARDED, 1'b1, pitch_header, 64'(lost_pitch));
        push(ASSERT_IN, 1'b1, pitch_header, 64'(lost_pitch));
      end
      2'b10: push(ASSERT_CORE, 1'b1, pitch_header, 64'(lost_pitch));
      2'b11: push(ASSERT_BOTH, 1'b1, pitch_header, 64'(lost_pitch));
      default: begin
        fail($sformatf("case %s: a reset marker names no domain", case_name));
        return;
      end
    endcase
    for (int i = 0; i < 7; i++) begin
      if (i == 3)
        push(0, 1'b1, 16'h4000, 64'h0);
      else
        push(0, 1'b1, pitch_header, 64'(lost_pitch));
    end
    push((domains[0] ? RELEASE_IN : 16'd0) | (domains[1] ? RELEASE_CORE : 16'd0), 1'b1, pitch_header, 64'(lost_pitch));
    push(0, 1'b1, pitch_header, 64'(lost_pitch));
  endfunction

  // Queue a bench-made beat, whose pixels the driver fills in
  function automatic void push_synthetic(int group, int serial, int position, bit frame_start, int style);
    push(SYNTHETIC, 1'b1, {1'b0, frame_start, 11'h000, 3'(group)}, {16'h0000, 8'(style + 1), 8'(position), 32'(serial)});
  endfunction

  // Queue a bench-made round, all groups in order
  function automatic void push_round(int serial, bit frame_start, int style);
    for (int beat = 0; beat < GROUPS * TILE_PIXELS; beat++)
      push_synthetic(beat % GROUPS, serial, beat / GROUPS, frame_start && beat == 0, style);
  endfunction

  // Queue a bench-made round of a single group
  function automatic void push_group_round(int group, int serial, bit frame_start, int style);
    for (int position = 0; position < TILE_PIXELS; position++)
      push_synthetic(group, serial, position, frame_start && position == 0, style);
  endfunction

  // Pixel bus driver, the only process that moves the pins and the ingress model
  always @(negedge clk_in) begin
    command_t command;
    real sample_time;
    command = '0;
    if (commands.size() > 0)
      command = commands.pop_front();

    // Reset pins
    if ((command.action & (ASSERT_IN | RELEASE_IN | RELEASE_CORE)) != 0)
      clear_of_core_edge();
    if ((command.action & ASSERT_IN) != 0) begin
      rst_in_n = 1'b0;
      waiting_for_frame = 1'b1;
      beats_taken_from = 1.0e12;
      $display("bench: rst_in_n low at %0.1f ns, write pointer at beat %0d", $realtime, beats_taken);
    end
    if ((command.action & RELEASE_CORE) != 0 && rst_core_n)
      fail("the core reset was never asserted");
    if ((command.action & (RELEASE_IN | RELEASE_CORE)) != 0) begin
      if ((command.action & RELEASE_IN) != 0)
        rst_in_n = 1'b1;
      if ((command.action & RELEASE_CORE) != 0)
        rst_core_n = 1'b1;
      beats_taken_from = $floor($realtime + 0.001) + IN_PERIOD / 2 + 2 * IN_PERIOD;
      $display("bench: reset released at %0.1f ns, beats taken from %0.1f ns", $realtime, beats_taken_from);
    end
    if ((command.action & REQUEST_CORE_RESET) != 0)
      core_reset_request = 1'b1;
    if ((command.action & (ASSERT_CORE | ASSERT_BOTH)) != 0) begin
      core_reset_request = 1'b1;
      core_reset_anywhere = 1'b1;
      core_reset_with_in = (command.action & ASSERT_BOTH) != 0;
    end
    if ((command.action & SET_READY) != 0) begin
      ready_policy = int'(command.data[7:0]);
      ready_percent = int'(command.data[15:8]);
      $display("bench: ready policy %0d (%0d%%) from %0.1f ns", ready_policy, ready_percent, $realtime);
    end
    if ((command.action & MUST_DELIVER) != 0)
      tiles_must_deliver = 1'b1;

    // Fill in a bench-made beat
    if ((command.action & SYNTHETIC) != 0) begin
      int serial;
      int position;
      int style;
      serial = int'(command.data[31:0]);
      position = int'(command.data[39:32]);
      style = int'(command.data[47:40]) - 1;
      for (int i = 0; i < 8; i++)
        command.data[8 * i +: 8] = synthetic_pixel(8 * int'(command.header[2:0]) + i, serial, position, style);
    end

    // Beat
    pix_valid = command.valid;
    pix_header = command.header;
    pix_data = command.valid ? command.data : 64'h0;
    sample_time = next_in_edge();

    // Count a discarded beat too, because the FIFO's write pointer moves on it
    if (command.valid && sample_time >= beats_taken_from) begin
      beats_taken++;
      if ((command.action & DISCARDED) == 0)
        model_beat(command.header, command.data, sample_time);
    end
  end

  // Wait until the queued cycles have been driven
  task automatic wait_queue();
    while (commands.size() != 0)
      @(negedge clk_in);
  endtask

  // Wait until every offered tile has left and the port is quiet
  task automatic wait_idle(real limit_ns);
    real start;
    wait_queue();
    start = $realtime;
    ready_policy = READY_ALWAYS;
    quiet_cycles = 0;
    while (!(quiet_cycles >= QUIET_CYCLES && open_tiles == 0)) begin
      @(negedge clk_in);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("east port still busy %0.0f ns after the stream ended, %0d tiles open", limit_ns, open_tiles));
        return;
      end
    end
    $display("bench: idle at %0.1f ns, %0d tiles delivered", $realtime, delivered_tiles);
  endtask

  // Load one case's vectors
  task automatic load_case(string name);
    for (int i = 0; i < MAX_BEAT_LINES; i++)
      case_beats[i] = '1;
    for (int i = 0; i < MAX_TILE_LINES; i++)
      case_tile_lines[i] = '1;
    for (int i = 0; i < MAX_MODEL_TILES * 32; i++)
      case_pixel_words[i] = '0;
    case_beat_count = 0;
    case_tile_line_count = 0;
    model_tile_count = 0;
    add_case(name);
  endtask

  // Load a further case's vectors behind those already loaded
  task automatic add_case(string name);
    string path;
    int line;
    int tile;
    case_name = name;
    case_first_line = case_beat_count;
    case_first_tile = model_tile_count;
    path = {cases_folder, name, ".beats"};
    $readmemh(path, case_beats, case_first_line);
    while (case_beat_count < MAX_BEAT_LINES && case_beats[case_beat_count][83:81] == 3'b000)
      case_beat_count++;
    if (case_beat_count == case_first_line || case_beat_count == MAX_BEAT_LINES) begin
      fail($sformatf("cannot read %s", path));
      return;
    end

    // Split the expected beats into tiles, starting on the end line of the case before
    path = {cases_folder, name, ".tiles"};
    $readmemh(path, case_tile_lines, case_tile_line_count);
    tile = -1;
    line = case_tile_line_count;
    while (line < MAX_TILE_LINES && case_tile_lines[line][143:136] != 8'hFF) begin
      case (case_tile_lines[line][143:136])
        8'h01: begin
          if (model_tile_count == MAX_MODEL_TILES) begin
            fail($sformatf("%s holds more than %0d tiles", path, MAX_MODEL_TILES));
            return;
          end
          tile = model_tile_count;
          model_tile_count++;
          model_header[tile] = case_tile_lines[line][127:0];
          model_first_line[tile] = line + 1;
          model_chunk_count[tile] = 0;
          model_last_bits[tile] = -1;
          model_used[tile] = 1'b0;
        end
        8'h02, 8'h03: begin
          if (tile < 0 || model_last_bits[tile] >= 0) begin
            fail($sformatf("%s line %0d: chunk outside a tile", path, line - case_tile_line_count));
            return;
          end
          model_chunk_count[tile]++;
          if (case_tile_lines[line][143:136] == 8'h03)
            model_last_bits[tile] = int'(case_tile_lines[line][135:128]);
        end
        default: begin
          fail($sformatf("%s line %0d: unknown kind %h", path, line - case_tile_line_count,
                         case_tile_lines[line][143:136]));
          return;
        end
      endcase
      line++;
    end
    if (line == MAX_TILE_LINES || model_tile_count == case_first_tile) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    case_tile_line_count = line;

    // Load the pixels of every tile
    path = {cases_folder, name, ".pixels"};
    $readmemh(path, case_pixel_words, 32 * case_first_tile);
    $display("bench: case %s, %0d beat lines, %0d expected tiles", name, case_beat_count - case_first_line,
             model_tile_count - case_first_tile);
  endtask

  // First CODER_LIMITS beat of the case loaded last
  function automatic int limits_line();
    for (int line = case_first_line; line < case_beat_count; line++) begin
      if (case_beats[line][80] && case_beats[line][79:64] == 16'h8002)
        return line;
    end
    fail($sformatf("case %s holds no CODER_LIMITS beat", case_name));
    return case_beat_count;
  endfunction

  // Receiver and east-port checks, one pass per falling clk_core edge
  always @(negedge clk_core) begin
    bit ready;

    // Assert the core reset here, with ready low, so that no beat moves on the next edge.
    // Wait for a point late in the clk_in cycle, after this cycle's beat has been sampled,
    // and for a write pointer of 9 to 11 (Gray 1101, 1111 or 1110) unless any pointer will do.
    if (core_reset_request && $realtime - $floor($realtime) > 0.55 && $realtime - $floor($realtime) < 0.95
        && (core_reset_anywhere || (beats_taken % 32 >= 9 && beats_taken % 32 <= 11))) begin
      core_reset_request = 1'b0;
      core_reset_anywhere = 1'b0;
      rst_core_n = 1'b0;
      if (core_reset_with_in) begin
        core_reset_with_in = 1'b0;
        rst_in_n = 1'b0;
        $display("bench: rst_in_n and rst_core_n low at %0.1f ns, write pointer at beat %0d", $realtime, beats_taken);
      end else begin
        $display("bench: rst_core_n low at %0.1f ns, write pointer at beat %0d", $realtime, beats_taken);
      end
      core_low_edges = 0;
      model_core_reset();
    end

    // Choose ready
    case (ready_policy)
      READY_ALWAYS: ready = 1'b1;
      READY_LOW: ready = 1'b0;
      default: ready = (next_random() % 100) < ready_percent;
    endcase
    if (!rst_core_n)
      ready = 1'b0;

    if (outputs_judged && !finished) begin
      if ($isunknown(code_valid))
        fail("code_valid is unknown after reset");
      if (scan_out !== 16'h0000)
        fail($sformatf("scan_out is %h with scan_en low", scan_out));

      // Check the reset window
      if (code_valid === 1'b1 && ((!rst_core_n && core_low_edges >= 4) || (rst_core_n && core_high_edges <= 2)))
        fail("code_valid is 1 while the core is in reset or within two edges of its release");

      // Forget a beat that the core reset removes
      if (!rst_core_n)
        offer_waiting = 1'b0;

      // Hold a waiting beat
      if (offer_waiting) begin
        if (code_valid !== 1'b1)
          fail($sformatf("code_valid fell before tag %0d's beat was taken", offered_tag));
        else if (code_data !== offered_data || code_tag !== offered_tag || code_header !== offered_header
                 || code_last !== offered_last || code_bits !== offered_bits)
          fail($sformatf("outputs changed while tag %0d's beat waited for ready", offered_tag));
      end

      // Take or hold the beat on offer
      if (code_valid === 1'b1 && rst_core_n) begin
        quiet_cycles = 0;
        if (!offer_waiting)
          offer_time = last_core_edge;
        if (ready) begin
          offer_waiting = 1'b0;
          accept_beat(offer_time);
        end else begin
          offer_waiting = 1'b1;
          offered_data = code_data;
          offered_tag = code_tag;
          offered_header = code_header;
          offered_last = code_last;
          offered_bits = code_bits;
        end
      end else begin
        offer_waiting = 1'b0;
        quiet_cycles++;
      end
    end
    code_ready = ready;
  end

  // Edge bookkeeping
  always @(posedge clk_core) begin
    last_core_edge = $realtime;
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else if (core_high_edges < 1000) begin
      core_high_edges++;
    end
  end

  // Take one east-port beat
  function automatic void accept_beat(real valid_time);
    int tag;
    tag = int'(code_tag);
    if ($isunknown({code_data, code_tag, code_header, code_last, code_bits})) begin
      fail($sformatf("unknown bits in a valid beat: code_data %h code_tag %h code_header %b code_last %b code_bits %h",
                     code_data, code_tag, code_header, code_last, code_bits));
      return;
    end

    // Header beat
    if (code_header) begin
      if (code_last !== 1'b0 || code_bits !== 7'd0)
        fail($sformatf("header of tag %0d has code_last %b and code_bits %0d", tag, code_last, code_bits));
      if (code_data[6:0] !== code_tag)
        fail($sformatf("header slot %0d differs from code_tag %0d", code_data[6:0], tag));
      if (code_data[7] || code_data[15:14] != 0 || code_data[79:78] != 0 || code_data[127:86] != 0)
        fail($sformatf("header of tag %0d sets reserved bits: %h", tag, code_data));
      if (tag_open[tag])
        fail($sformatf("header on tag %0d while its previous tile is unfinished", tag));
      tag_open[tag] = 1'b1;
      tag_header[tag] = code_data;
      tag_chunk_count[tag] = 0;
      tag_guess[tag] = guess_tile(code_data);
      if (tag_guess[tag] >= 0)
        tile_header_time[tag_guess[tag]] = valid_time;
      if (header_count < MAX_HEADERS) begin
        header_time[header_count] = valid_time;
        header_tile[header_count] = tag_guess[tag];
        header_open[header_count] = open_tiles;
        header_count++;
      end
      open_tiles++;
      return;
    end

    // Code chunk
    if (!tag_open[tag]) begin
      fail($sformatf("chunk on tag %0d without a header", tag));
      return;
    end
    if (!code_last && code_bits != 0)
      fail($sformatf("chunk of tag %0d that is not last has code_bits %0d", tag, code_bits));
    if (tag_chunk_count[tag] == MAX_CHUNKS) begin
      fail($sformatf("tag %0d sends more than %0d chunks", tag, MAX_CHUNKS));
      tag_open[tag] = 1'b0;
      open_tiles--;
      return;
    end
    tag_chunks[tag][tag_chunk_count[tag]] = code_data;
    tag_chunk_count[tag]++;
    if (code_last) begin
      int valid_bits;
      valid_bits = (code_bits == 0) ? CHUNK_BITS : int'(code_bits);
      if (valid_bits < CHUNK_BITS && (code_data << valid_bits) != 128'd0)
        fail($sformatf("last chunk of tag %0d has bits set below its %0d valid bits", tag, valid_bits));
      tag_open[tag] = 1'b0;
      open_tiles--;
      finish_tile(tag, (tag_chunk_count[tag] - 1) * CHUNK_BITS + valid_bits);
    end
  endfunction

  // Oldest complete tile that a header names
  function automatic int guess_tile(logic [127:0] header);
    for (int t = 0; t < tile_count; t++) begin
      if (tile_state[t] == COMPLETE && tile_header_time[t] == 0.0 && header_names(header, t))
        return t;
    end
    for (int t = 0; t < tile_count; t++) begin
      if (tile_state[t] == FILLING && header_names(header, t))
        fail($sformatf("header for beamlet %0d sequence %0d before its tile was complete", header[13:8], header[31:16]));
    end
    return -1;
  endfunction

  function automatic bit header_names(logic [127:0] header, int t);
    return int'(header[13:8]) == tile_beamlet[t] && int'(header[31:16]) == tile_index[t] % 65536
           && int'(header[47:32]) == tile_x[t] && int'(header[63:48]) == tile_y[t];
  endfunction

  function automatic bit pixels_equal(int t);
    for (int p = 0; p < TILE_PIXELS; p++) begin
      if (decoded_pixels[p] !== tile_pixels[t][p])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Name of a header for messages
  function automatic string tile_name(logic [127:0] header);
    return $sformatf("tag %0d beamlet %0d sequence %0d x %0d y %0d", header[6:0], header[13:8], header[31:16],
                     header[47:32], header[63:48]);
  endfunction

  // Check a tile whose last chunk has arrived
  function automatic void finish_tile(int tag, int total_bits);
    logic [127:0] header;
    int limit;
    int reset_value;
    bit decoded;
    int found;
    int twice;
    int named;
    header = tag_header[tag];
    limit = int'(header[77:72]);
    reset_value = int'(header[85:80]);
    if (limit < 16 || limit > 32 || reset_value < 4 || reset_value > 32) begin
      fail($sformatf("%s: header LIMIT %0d RESET %0d out of range", tile_name(header), limit, reset_value));
      return;
    end
    decoded = decode_tile(tag, total_bits, limit, reset_value);
    if (!decoded) begin
      fail($sformatf("%s: %s", tile_name(header), decode_problem));
      return;
    end

    // Find the tile that was sent
    found = -1;
    twice = -1;
    named = -1;
    for (int t = 0; t < tile_count && found < 0; t++) begin
      if ((tile_state[t] == COMPLETE || tile_state[t] == DELIVERED) && header_names(header, t)) begin
        if (named < 0 && tile_state[t] == COMPLETE)
          named = t;
        if (pixels_equal(t)) begin
          if (tile_state[t] == COMPLETE)
            found = t;
          else
            twice = t;
        end
      end
    end
    if (found < 0) begin
      if (twice >= 0) begin
        fail($sformatf("%s delivered twice", tile_name(header)));
      end else if (!report_position(header)) begin
        if (named >= 0)
          report_pixel_difference(header, named);
        else
          fail($sformatf("%s: no such tile was sent or it was lost", tile_name(header)));
      end
      return;
    end

    // Check the header against the tile
    if (int'(header[6:0]) != tile_slot[found])
      fail($sformatf("%s: slot should be %0d", tile_name(header), tile_slot[found]));
    if (limit != tile_limit[found] || reset_value != tile_reset[found])
      fail($sformatf("%s: LIMIT %0d RESET %0d, expected %0d %0d", tile_name(header), limit, reset_value,
                     tile_limit[found], tile_reset[found]));
    tile_state[found] = DELIVERED;
    tile_drops[found] = int'(header[71:64]);
    tile_received_slot[found] = int'(header[6:0]);
    delivered_tiles++;
    delivered_bits += longint'(total_bits);
    if (delivered_tiles % 50 == 0)
      $display("bench: %0d tiles delivered and decoded at %0.1f ns", delivered_tiles, $realtime);
    compare_with_model(tag, found, total_bits);
  endfunction

  // Report where a delivered tile differs from the one sent
  function automatic void report_pixel_difference(logic [127:0] header, int t);
    for (int p = 0; p < TILE_PIXELS; p++) begin
      if (decoded_pixels[p] !== tile_pixels[t][p]) begin
        fail($sformatf("%s: pixel %0d (row %0d column %0d) decodes to %0d, %0d was sent", tile_name(header), p,
                       p / 16, p % 16, decoded_pixels[p], tile_pixels[t][p]));
        return;
      end
    end
  endfunction

  // Report a tile that was sent with these pixels at another column or row
  function automatic bit report_position(logic [127:0] header);
    for (int t = 0; t < tile_count; t++) begin
      if (tile_state[t] == COMPLETE && int'(header[13:8]) == tile_beamlet[t]
          && int'(header[31:16]) == tile_index[t] % 65536 && pixels_equal(t)) begin
        fail($sformatf("%s: expected at x %0d y %0d by the pitch in force", tile_name(header), tile_x[t], tile_y[t]));
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit model_pixels_equal(int m, int t);
    for (int p = 0; p < TILE_PIXELS; p++) begin
      if (case_pixel_words[32 * m + p / 8][8 * (p % 8) +: 8] !== tile_pixels[t][p])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Compare a delivered tile with the model's beats
  function automatic void compare_with_model(int tag, int t, int total_bits);
    logic [127:0] header;
    logic [127:0] drop_field;
    int m;
    header = tag_header[tag];
    drop_field = {56'h0, 8'hFF, 64'h0};
    m = -1;
    for (int i = 0; i < model_tile_count && m < 0; i++) begin
      if (!model_used[i] && model_header[i][63:8] == header[63:8] && model_pixels_equal(i, t))
        m = i;
    end
    if (m < 0) begin
      if (strict_model)
        fail($sformatf("%s: not among the model's tiles of case %s", tile_name(header), case_name));
      return;
    end
    model_used[m] = 1'b1;
    model_received[m] = header;
    model_sent_tile[m] = t;
    model_matches++;

    // Header and code bits, drop count aside
    if ((model_header[m] & ~drop_field) !== (header & ~drop_field))
      fail($sformatf("%s: header %h, model has %h", tile_name(header), header, model_header[m]));
    if (model_chunk_count[m] != tag_chunk_count[tag]
        || (model_last_bits[m] == 0 ? CHUNK_BITS : model_last_bits[m]) != total_bits - (tag_chunk_count[tag] - 1) * CHUNK_BITS) begin
      fail($sformatf("%s: %0d chunks and %0d bits, model has %0d chunks, %0d in the last", tile_name(header),
                     tag_chunk_count[tag], total_bits, model_chunk_count[m], model_last_bits[m]));
      return;
    end
    for (int c = 0; c < model_chunk_count[m]; c++) begin
      if (case_tile_lines[model_first_line[m] + c][127:0] !== tag_chunks[tag][c]) begin
        fail($sformatf("%s: chunk %0d differs from the model", tile_name(header), c));
        return;
      end
    end
  endfunction

  // Check that every tile was delivered or reported dropped
  // Between two delivered tiles of a beamlet, each complete tile that never arrived was dropped.
  // A tile abandoned at a frame start may have been taken, which clears the count, or dropped,
  // so the count after one can lie anywhere from the drops since it to all of them.
  function automatic void account_for_tiles();
    int least [BEAMLETS];
    int most [BEAMLETS];
    int unreported [BEAMLETS];
    int first_unreported [BEAMLETS];
    int epoch_seen [BEAMLETS];
    int dropped;
    int lost;
    int abandoned;
    dropped = 0;
    lost = 0;
    abandoned = 0;
    for (int b = 0; b < BEAMLETS; b++) begin
      least[b] = 0;
      most[b] = 0;
      unreported[b] = 0;
      first_unreported[b] = -1;
      epoch_seen[b] = -1;
    end
    for (int t = 0; t < tile_count; t++) begin
      int b;
      b = tile_beamlet[t];

      // Restart the counts after a core reset
      if (tile_epoch[t] != epoch_seen[b]) begin
        epoch_seen[b] = tile_epoch[t];
        least[b] = 0;
        most[b] = 0;
        unreported[b] = 0;
      end
      if (tile_must_deliver[t] && tile_state[t] != DELIVERED && tile_state[t] != ABANDONED)
        fail($sformatf("beamlet %0d sequence %0d (frame %0d) was never delivered", b, tile_index[t], tile_frame[t]));
      if (tile_state[t] == DELIVERED) begin
        if (tile_drops[t] < ((least[b] > 255) ? 255 : least[b]) || tile_drops[t] > ((most[b] > 255) ? 255 : most[b]))
          fail($sformatf("beamlet %0d sequence %0d reports %0d drops, expected %0d to %0d", b, tile_index[t],
                         tile_drops[t], least[b], most[b]));
        least[b] = 0;
        most[b] = 0;
        unreported[b] = 0;
      end else if (tile_state[t] == COMPLETE) begin
        dropped++;
        least[b]++;
        most[b]++;
        if (unreported[b] == 0)
          first_unreported[b] = t;
        unreported[b]++;
      end else if (tile_state[t] == ABANDONED) begin
        abandoned++;
        most[b]++;
        least[b] = 0;
        unreported[b] = 0;
      end else if (tile_state[t] == LOST) begin
        lost++;
      end
    end
    for (int b = 0; b < BEAMLETS; b++) begin
      if (unreported[b] > 0)
        fail($sformatf("beamlet %0d: %0d tiles from sequence %0d neither delivered nor reported dropped", b,
                       unreported[b], tile_index[first_unreported[b]]));
    end
    $display("bench: %0d tiles sent, %0d delivered, %0d dropped, %0d lost to a core reset, %0d abandoned",
             tile_count, delivered_tiles, dropped, lost, abandoned);
  endfunction

  // Check that every model tile from the first given arrived, was lost to a core reset, or was
  // dropped where the run allows it
  function automatic void check_model_coverage(int first, bit allow_drops);
    int dropped;
    int lost;
    int matched;
    dropped = 0;
    lost = 0;
    matched = 0;
    for (int m = first; m < model_tile_count; m++) begin
      if (model_used[m]) begin
        matched++;
      end else begin
        int sent;
        sent = -1;
        for (int t = 0; t < tile_count && sent < 0; t++) begin
          if ((tile_state[t] == COMPLETE || tile_state[t] == LOST) && header_names(model_header[m], t)
              && model_pixels_equal(m, t))
            sent = t;
        end
        if (sent >= 0 && tile_state[sent] == LOST) begin
          lost++;
        end else if (sent < 0 || !allow_drops) begin
          fail($sformatf("model tile %0d of case %s (%s) was not delivered", m, case_name, tile_name(model_header[m])));
          return;
        end else begin
          dropped++;
        end
      end
    end
    $display("bench: %0d model tiles of case %s matched bit for bit, %0d dropped, %0d lost to a core reset", matched,
             case_name, dropped, lost);
    model_lost = lost;
    if (matched == 0)
      fail($sformatf("no model tile of case %s was delivered", case_name));
  endfunction

  // Throughput over the rounds in which every lane is busy
  // A round's tiles complete within eight clk_in cycles. The first wave of headers,
  // all within 100 core cycles, gives the lane count L, since a lane takes its next
  // tile only after some 256 cycles. A lane's first tile frees it early, while its
  // pipeline fills, so the window starts at the end of the second wave: from header
  // 2L-1 to header L(m+2)-1 every lane codes exactly m tiles in its steady state.
  function automatic real measure_throughput(output int lanes);
    real worst;
    worst = 1.0e9;
    lanes = 0;
    for (int r = 0; r <= round_number; r++) begin
      real times [MAX_HEADERS];
      int n;
      int wave;
      int m;
      real rate;
      n = 0;
      for (int h = 0; h < header_count; h++) begin
        if (header_tile[h] >= 0 && tile_round[header_tile[h]] == r) begin
          times[n] = header_time[h];
          n++;
        end
      end
      wave = 0;
      while (wave < n && times[wave] - times[0] < 100 * CORE_PERIOD)
        wave++;
      m = (wave > 0) ? n / wave - 2 : 0;
      if (m >= 1) begin
        rate = 256.0 * wave * m / (times[wave * (m + 2) - 1] - times[2 * wave - 1]);
        $display("bench: round %0d, %0d tiles, first wave of %0d headers, %0d tiles a lane measured, %0.2f Gpixel/s",
                 r, n, wave, m, rate);
        if (rate < worst)
          worst = rate;
        if (wave > lanes)
          lanes = wave;
      end
    end
    if (lanes == 0)
      worst = 0.0;
    return worst;
  endfunction

  // Reset both domains between two cases of one run, with the east port idle
  task automatic restart_block();
    push(ASSERT_BOTH, 1'b0, 16'h0000, 64'h0);
    push_idle(8);
    push(RELEASE_IN | RELEASE_CORE, 1'b0, 16'h0000, 64'h0);
    push_idle(3);
    wait_queue();
  endtask

  // Run a case at the full rate with ready held at 1
  task automatic run_case(bit allow_drops);
    strict_model = 1'b1;
    if (!allow_drops)
      push_mark(MUST_DELIVER);
    push_case(0, case_beat_count);
    wait_idle(20000.0);
    check_model_coverage(0, allow_drops);
  endtask

  // Throughput runs
  task automatic run_throughput(string figure, bit need_back_to_back);
    int lanes;
    real rate;
    real bits_per_pixel;
    real port_lanes;
    real expected;
    run_case(1'b0);
    rate = measure_throughput(lanes);
    if (lanes == 0) begin
      fail("no round had a window in which every lane was busy");
      return;
    end
    $display("bench: %0d lanes inferred from the first wave of headers", lanes);
    $display("FIGURE %s %0.2f", figure, rate);
    if (rate < THROUGHPUT_FLOOR)
      fail($sformatf("%0.2f Gpixel/s is below %0.1f", rate, THROUGHPUT_FLOOR));

    // Allow for the east port, which carries at most 128 code bits a cycle
    bits_per_pixel = real'(delivered_bits) / (256.0 * delivered_tiles);
    port_lanes = 128.0 / bits_per_pixel;
    expected = 0.9 * ((port_lanes < lanes) ? port_lanes : lanes) / CORE_PERIOD;
    $display("bench: %0.2f code bits a pixel, at least %0.2f Gpixel/s expected", bits_per_pixel, expected);
    if (rate < expected)
      fail($sformatf("%0.2f Gpixel/s is below 90%% of what %0d lanes and the east port allow", rate, lanes));

    // Count headers that arrive while every lane still has an unfinished tile
    for (int h = 0; h < header_count; h++) begin
      if (header_open[h] >= lanes)
        back_to_back_headers++;
    end
    $display("bench: %0d headers arrived while %0d or more tiles were unfinished", back_to_back_headers, lanes);
    if (need_back_to_back && back_to_back_headers == 0)
      fail("no lane took its next tile before the previous one's last chunk");
  endtask

  // Header latency with one beamlet
  task automatic run_latency();
    real worst;
    int cycles;
    run_case(1'b0);
    worst = 0.0;
    for (int t = 0; t < tile_count; t++) begin
      if (tile_state[t] == DELIVERED) begin
        real latency;
        latency = tile_header_time[t] - tile_complete_time[t];
        $display("bench: beamlet %0d sequence %0d, last beat at %0.3f ns, header at %0.3f ns, %0.3f ns later",
                 tile_beamlet[t], tile_index[t], tile_complete_time[t], tile_header_time[t], latency);
        if (latency > worst)
          worst = latency;
      end
    end
    cycles = int'($ceil(worst / CORE_PERIOD));
    $display("FIGURE header_latency_cycles %0d", cycles);
    if (worst > LATENCY_BOUND_NS + 0.001)
      fail($sformatf("header latency %0.3f ns exceeds %0.3f ns (2 clk_in and 14 clk_core cycles)", worst,
                     LATENCY_BOUND_NS));
  endtask

  // Ready held low over several rounds, then random
  task automatic run_stall();
    int low_from;
    low_from = case_beat_count - 2 * GROUPS * TILE_PIXELS + 1500;
    push_case(0, low_from);
    push_ready(READY_LOW, 0);
    push_case(low_from, case_beat_count);
    push_round(1000, 1'b0, -1);
    push_ready(READY_RANDOM, 50);
    push_round(1001, 1'b0, -1);
    push_ready(READY_RANDOM, 80);
    push_round(1002, 1'b0, 6);
    wait_idle(20000.0);

    // Both slots of every beamlet must be free again
    $display("bench: two rounds that must all be delivered");
    push_mark(MUST_DELIVER);
    push_config(8'h00, {3'b000, {61{1'b1}}});
    push_round(1003, 1'b1, -1);
    push_round(1004, 1'b0, -1);
    wait_idle(20000.0);
  endtask

  // Model tiles under random backpressure, where drops must be reported
  task automatic run_random_ready();
    strict_model = 1'b1;
    push_ready(READY_RANDOM, 35);
    push_case(0, case_beat_count);
    wait_idle(20000.0);
    check_model_coverage(0, 1'b1);
  endtask

  // One beamlet's tile dropped while its group goes on
  task automatic run_drop();
    int dropped;
    push_ready(READY_LOW, 0);

    // Round 0: beamlet 3 alone, a noise tile that cannot leave while ready is low
    push_config(8'h00, 64'h8);
    push_group_round(0, 2000, 1'b1, 2);

    // Round 1 fills the other slots, round 2 finds only slot 6 busy
    push_config(8'h00, 64'hFF);
    push_group_round(0, 2001, 1'b0, -1);
    push_group_round(0, 2002, 1'b0, -1);
    push_idle(200);
    wait_idle(20000.0);

    // Rounds 3 and 4 must all be delivered, beamlet 3 reporting its drop
    push_mark(MUST_DELIVER);
    push_group_round(0, 2003, 1'b0, -1);
    push_group_round(0, 2004, 1'b0, -1);
    wait_idle(20000.0);
    dropped = 0;
    for (int t = 0; t < tile_count; t++) begin
      if (tile_state[t] == COMPLETE) begin
        dropped++;
        if (tile_beamlet[t] != 3 || tile_index[t] != 2)
          fail($sformatf("beamlet %0d sequence %0d was dropped, only beamlet 3 sequence 2 should be",
                         tile_beamlet[t], tile_index[t]));
      end
    end
    if (dropped != 1)
      fail($sformatf("%0d tiles dropped, expected exactly one", dropped));
  endtask

  // Drop counts that saturate at 255
  task automatic run_saturate();
    push_ready(READY_LOW, 0);

    // Beamlet 1 alone fills both its slots, which cannot drain while ready is low
    push_config(8'h00, 64'h2);
    push_group_round(0, 5000, 1'b1, -1);
    push_group_round(0, 5001, 1'b0, -1);

    // Drop 260 tiles in a row
    for (int round = 0; round < 260; round++)
      push_group_round(0, 5002 + round, 1'b0, 1);
    wait_queue();
    $display("bench: 260 tiles of beamlet 1 sent while ready was low, at %0.1f ns", $realtime);
    wait_idle(20000.0);

    // The next tile reports 255 drops
    push_mark(MUST_DELIVER);
    push_group_round(0, 5262, 1'b0, -1);
    wait_idle(20000.0);
    for (int t = 0; t < tile_count; t++) begin
      if (tile_state[t] == DELIVERED && tile_drops[t] > 0)
        $display("bench: beamlet %0d sequence %0d reports %0d drops", tile_beamlet[t], tile_index[t], tile_drops[t]);
    end
  endtask

  // Case line after which a reset starts, about 600 beats into the second round,
  // with the FIFO write pointer at the given count modulo 32
  function automatic int reset_point(int pointer);
    int line;
    int written;
    line = case_beat_count - 2 * GROUPS * TILE_PIXELS + 600;
    written = queued_beats;
    for (int i = 0; i < line; i++)
      written += int'(case_beats[i][80]);
    while (written % 32 != pointer) begin
      written += int'(case_beats[line][80]);
      line++;
    end
    return line;
  endfunction

  // Reset of the clk_in domain alone
  task automatic run_reset_in();
    int line;
    line = reset_point(10);

    // The beat at the last edge before the fall is discarded. The few before it may be taken or
    // not, which changes nothing, since they are pixels of tiles that the next frame start abandons.
    push_case(0, line - 1);
    push(DISCARDED, case_beats[line - 1][80], case_beats[line - 1][79:64], case_beats[line - 1][63:0]);
    push(ASSERT_IN, case_beats[line][80], case_beats[line][79:64], case_beats[line][63:0]);
    push_case(line + 1, line + 6);
    wait_queue();

    // The first round's tiles are pending or being coded, and the core keeps them
    for (int t = 0; t < tile_count; t++)
      tile_must_deliver[t] = tile_state[t] == COMPLETE || tile_state[t] == DELIVERED;

    // Release with beats at R1 and R1+1 that must be ignored, then CODER_LIMITS at R1+2 and a
    // frame start. The new frame's first tiles may find their slots still held by the kept tiles.
    // The beat at R1+1 writes ORIGIN[1], since the write at R1+2 would hide a CODER_LIMITS beat.
    add_case("reset_in_limits");
    push(RELEASE_IN, 1'b1, 16'h8040, 64'h0000_0000_7654_3210);
    push_config(8'h41, 64'h0000_0000_0300_0F00);
    push_case(limits_line(), case_beat_count);
    push_mark(MUST_DELIVER);
    push_round(3001, 1'b0, -1);
    wait_idle(20000.0);
    check_model_coverage(case_first_tile, 1'b1);
  endtask

  // Reset of the clk_core domain alone
  task automatic run_reset_core();
    int line;
    line = reset_point(8);
    push_case(0, line);

    // The receiver process asserts the reset a few cycles later, while traffic goes on
    push(REQUEST_CORE_RESET, case_beats[line][80], case_beats[line][79:64], case_beats[line][63:0]);
    push_case(line + 1, line + 10);

    // Release with beats at R1 and R1+1 that must be lost, then CODER_LIMITS at R1+2 and a frame start.
    // The beat at R1+1 writes ORIGIN[2], since the write at R1+2 would hide a CODER_LIMITS beat.
    add_case("reset_core_limits");
    push(RELEASE_CORE, 1'b1, 16'h8001, 64'h3);
    push(MUST_DELIVER, 1'b1, 16'h8042, 64'h0000_0000_0500_0700);
    push_case(limits_line(), case_beat_count);
    push_round(4001, 1'b0, -1);
    wait_idle(20000.0);
    check_model_coverage(case_first_tile, 1'b0);
  endtask

  // Part of back_to_back that a frame belongs to
  function automatic int part_of_frame(int frame);
    for (int p = 0; p < PARTS; p++) begin
      if (frame <= PART_LAST_FRAME[p])
        return p;
    end
    return PARTS - 1;
  endfunction

  // Count each part's tiles at the east port
  // Every tile of a part must arrive with the model's header, slot and drop count 0 included,
  // so a dropped tile shows as one short of the part's count.
  function automatic void count_parts();
    int sent [PARTS];
    int matched [PARTS];
    int in_slot [PARTS];
    int without_drops [PARTS];
    int expected_total;
    expected_total = 0;
    for (int p = 0; p < PARTS; p++) begin
      sent[p] = 0;
      matched[p] = 0;
      in_slot[p] = 0;
      without_drops[p] = 0;
      expected_total += PART_TILES[p];
    end
    if (model_tile_count != expected_total)
      fail($sformatf("case %s holds %0d tiles, the run expects %0d", case_name, model_tile_count, expected_total));
    if (frame_number != PART_LAST_FRAME[PARTS - 1])
      fail($sformatf("%0d frames started, expected %0d", frame_number + 1, PART_LAST_FRAME[PARTS - 1] + 1));

    // Tiles that the bench saw complete, and model tiles that arrived
    for (int t = 0; t < tile_count; t++) begin
      if (tile_state[t] == COMPLETE || tile_state[t] == DELIVERED)
        sent[part_of_frame(tile_frame[t])]++;
    end
    for (int m = 0; m < model_tile_count; m++) begin
      if (model_used[m]) begin
        int p;
        p = part_of_frame(tile_frame[model_sent_tile[m]]);
        matched[p]++;
        if (model_received[m][6:0] == model_header[m][6:0])
          in_slot[p]++;
        if (model_received[m][71:64] == 8'd0)
          without_drops[p]++;
      end
    end

    for (int p = 0; p < PARTS; p++) begin
      $display("bench: part %0d, %0d tiles expected, %0d sent, %0d arrived, %0d in the model's slot, %0d with drop count 0",
               p + 1, PART_TILES[p], sent[p], matched[p], in_slot[p], without_drops[p]);
      if (sent[p] != PART_TILES[p] || matched[p] != PART_TILES[p] || in_slot[p] != PART_TILES[p]
          || without_drops[p] != PART_TILES[p])
        fail($sformatf("part %0d: %0d of %0d tiles arrived, %0d in the model's slot, %0d with drop count 0", p + 1,
                       matched[p], PART_TILES[p], in_slot[p], without_drops[p]));
    end
  endfunction

  // Check each beamlet's first tile of a frame against the tiles before it
  // It must never take the slot of the beamlet's last complete tile, and after a tile that the
  // frame start abandoned it must take that tile's slot.
  function automatic void check_first_slots();
    int previous [BEAMLETS];
    int last_complete [BEAMLETS];
    int resumed;
    int alternated;
    resumed = 0;
    alternated = 0;
    for (int b = 0; b < BEAMLETS; b++) begin
      previous[b] = -1;
      last_complete[b] = -1;
    end
    for (int t = 0; t < tile_count; t++) begin
      int b;
      b = tile_beamlet[t];
      if (previous[b] >= 0 && tile_frame[previous[b]] != tile_frame[t] && tile_state[t] == DELIVERED) begin
        if (last_complete[b] >= 0 && tile_received_slot[t] == tile_received_slot[last_complete[b]]) begin
          fail($sformatf("beamlet %0d frame %0d: first tile in slot %0d, that of its last complete tile", b,
                         tile_frame[t], tile_received_slot[t]));
        end else if (tile_state[previous[b]] == ABANDONED) begin
          if (tile_received_slot[t] != tile_slot[previous[b]])
            fail($sformatf("beamlet %0d frame %0d: first tile in slot %0d, its abandoned tile was in %0d", b,
                           tile_frame[t], tile_received_slot[t], tile_slot[previous[b]]));
          else
            resumed++;
        end else begin
          alternated++;
        end
      end
      previous[b] = t;
      if (tile_state[t] == DELIVERED)
        last_complete[b] = t;
    end
    $display("bench: %0d first tiles of a frame took the slot of their abandoned tile, %0d the other slot than their last complete tile",
             resumed, alternated);
    if (resumed != FIRST_TILES_RESUMED || alternated != FIRST_TILES_ALTERNATED)
      fail($sformatf("%0d and %0d first tiles checked, expected %0d and %0d", resumed, alternated,
                     FIRST_TILES_RESUMED, FIRST_TILES_ALTERNATED));
  endfunction

  // Frames back to back at the full rate with ready held at 1, every tile to arrive
  task automatic run_back_to_back();
    strict_model = 1'b1;
    push_mark(MUST_DELIVER);
    push_case(0, case_beat_count);
    wait_idle(20000.0);
    $display("bench: %0d frame starts on the cycle after the last beat of the frame before", frames_back_to_back);
    if (frames_back_to_back != FRAMES_BACK_TO_BACK)
      fail($sformatf("%0d frame starts back to back, expected %0d", frames_back_to_back, FRAMES_BACK_TO_BACK));
    count_parts();
    check_first_slots();
    check_model_coverage(0, 1'b0);
  endtask

  // End the run with its verdict
  task automatic finish_run();
    account_for_tiles();
    for (int s = 0; s < SLOTS; s++) begin
      if (tag_open[s])
        fail($sformatf("%s started but never finished", tile_name(tag_header[s])));
    end
    finished = 1'b1;
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL %0d check(s) failed", failures);
    end
  endtask

  // Judge the east port once the power-on reset has acted
  initial begin
    #8.0;
    outputs_judged = 1'b1;
  end

  // Watchdog
  initial begin
    while ($realtime < watchdog_ns || watchdog_ns == 0.0)
      #1000;
    if (!finished) begin
      max_failures = 1;
      fail($sformatf("watchdog: run %s not finished after %0.0f ns", test_name, watchdog_ns));
    end
  end

  // Main sequence
  initial begin
    reset_configuration();
    reset_groups();
    for (int b = 0; b < BEAMLETS; b++)
      filling_tile[b] = -1;
    for (int s = 0; s < SLOTS; s++) begin
      tag_open[s] = 1'b0;
      tag_chunk_count[s] = 0;
      tag_guess[s] = -1;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_folder));
    void'($value$plusargs("max_failures=%d", max_failures));
    $display("bench: run %s", test_name);
    case (test_name)
      "workload", "noise", "patterns", "coder_limits": watchdog_ns = 20000.0;
      "latency": watchdog_ns = 5000.0;
      "scan_pitch": watchdog_ns = 60000.0;
      "back_to_back": watchdog_ns = 80000.0;
      "drop": watchdog_ns = 100000.0;
      default: watchdog_ns = 30000.0;
    endcase
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));

    // Hold both resets for ten clk_in cycles
    push_idle(10);
    push(RELEASE_IN | RELEASE_CORE, 1'b0, 16'h0000, 64'h0);
    push_idle(3);
    queued_beats = 0;
    case (test_name)
      "workload", "noise", "patterns", "config_midstream", "coder_limits", "scan_pitch", "back_to_back":
        load_case(test_name);
      "random_ready": load_case("config_midstream");
      "latency": load_case("single_beamlet");
      "stall", "reset_in", "reset_core": load_case("stream");
      default: ;
    endcase
    case (test_name)
      "workload": run_throughput("coded_gpixel_per_s", 1'b1);
      "noise": run_throughput("noise_coded_gpixel_per_s", 1'b0);
      "patterns": run_case(1'b0);

      // The second frame starts 1,200 beats after the first frame's last full round,
      // which leaves fewer than seven lanes too little time to free every slot.
      // The coder_limits case follows from reset, so that the bench keeps twelve runs.
      "config_midstream": begin
        run_case(1'b1);
        $display("bench: both resets, then case coder_limits");
        restart_block();
        load_case("coder_limits");
        run_case(1'b0);
      end
      "coder_limits": run_case(1'b0);

      // The reset markers of scan_pitch are sent as resets. Each frame leaves its tiles time to
      // leave before a core reset, so a tile lost to one would hide a check of the pitch. After
      // a failed check the count also holds tiles that arrived at the wrong place.
      "scan_pitch": begin
        run_case(1'b0);
        if (failures == 0 && model_lost > 0)
          fail($sformatf("%0d model tiles of case scan_pitch were lost to a core reset", model_lost));
      end
      "latency": run_latency();
      "random_ready": run_random_ready();
      "stall": run_stall();

      // The drop part ends with the queue empty, so no tile of the saturation part is bound to arrive
      "drop": begin
        run_drop();
        tiles_must_deliver = 1'b0;
        run_saturate();
      end
      "reset_in": run_reset_in();

      // The reset_both_limits case follows from reset, so that the bench keeps twelve runs. Its
      // first frame's tiles must leave before its reset, since they show that its write acts.
      "reset_core": begin
        run_reset_core();
        $display("bench: both resets, then case reset_both_limits");
        restart_block();
        load_case("reset_both_limits");
        run_case(1'b0);
        if (failures == 0 && model_lost > 0)
          fail($sformatf("%0d model tiles of case reset_both_limits were lost to its reset", model_lost));
      end
      "back_to_back": run_back_to_back();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
