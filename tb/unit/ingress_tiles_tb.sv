// Ingress to dispatch testbench

`timescale 1ps/1ps

module ingress_tiles_tb;

  localparam int IN_PERIOD = 1000;
  localparam int CORE_PERIOD = 709;
  localparam int LANES = 4;
  localparam int BEAMLETS = 61;
  localparam int DISPATCH_LIMIT = 5;
  localparam int RELEASE_WINDOW = 4;

  logic clk_in = 1'b0;
  logic clk_core = 1'b0;
  logic rst_in_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic pix_valid = 1'b0;
  logic [15:0] pix_header = '0;
  logic [63:0] pix_data = '0;

  always #(IN_PERIOD / 2) clk_in = ~clk_in;
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  wire rst_in_sync;
  wire rst_core_sync;
  wire rst_core_at_in;
  wire rst_in_at_core;

  reset_synchronizer u_reset_in (.clk(clk_in), .reset_n(rst_in_n), .reset(rst_in_sync));
  reset_synchronizer u_reset_core (.clk(clk_core), .reset_n(rst_core_n), .reset(rst_core_sync));
  reset_synchronizer u_reset_core_at_in (.clk(clk_in), .reset_n(rst_core_n), .reset(rst_core_at_in));
  reset_synchronizer u_reset_in_at_core (.clk(clk_core), .reset_n(rst_in_n), .reset(rst_in_at_core));

  // Units under test
  wire [591:0] fifo_words;
  wire [3:0] write_pointer_gray;
  wire beat_valid;
  wire [15:0] beat_header;
  wire [63:0] beat_data;
  wire [60:0] beamlet_enable;
  wire [7:0] scan_pitch;
  wire [5:0] coder_limit;
  wire [5:0] coder_reset;
  wire [975:0] origin_x;
  wire [975:0] origin_y;
  wire [127:0] slot_held;
  wire [127:0] slot_pending;
  wire pixel_valid;
  wire pixel_frame;
  wire [2:0] pixel_group;
  wire pixel_pingpong;
  wire [7:0] pixel_position;
  wire [7:0] pixel_write;
  wire [63:0] pixel_data;
  wire tile_start;
  wire [127:0] tile_origin_x;
  wire [127:0] tile_origin_y;
  wire [7:0] tile_column;
  wire [11:0] tile_row;
  wire [63:0] tile_drops;
  wire [15:0] tile_sequence;
  wire [5:0] tile_limit;
  wire [5:0] tile_reset;
  wire [31:0] bank_write_enable;
  wire [223:0] bank_write_address;
  wire [2047:0] bank_write_data;
  wire [2047:0] bank_write_mask;
  wire [127:0] pick_grant;
  wire [127:0] read_select;
  wire [15:0] read_x;
  wire [15:0] read_y;
  wire [7:0] read_drops;
  wire [15:0] read_sequence;
  wire [5:0] read_limit;
  wire [5:0] read_reset;
  wire [LANES-1:0] dispatch_valid;
  wire [6:0] dispatch_slot;
  wire [5:0] dispatch_beamlet;
  wire [15:0] dispatch_sequence;
  wire [15:0] dispatch_x;
  wire [15:0] dispatch_y;
  wire [7:0] dispatch_drops;
  wire [5:0] dispatch_limit;
  wire [5:0] dispatch_reset;

  logic [LANES-1:0] lane_free = '0;
  logic release_valid = 1'b0;
  logic [6:0] release_slot = '0;
  logic bank_read_enable = 1'b0;
  logic [6:0] bank_read_address = '0;
  wire [63:0] bank_read_data [0:31];

  ingress_write u_write (
    .clk (clk_in), .reset_in (rst_in_sync), .reset_core (rst_core_at_in),
    .pix_valid (pix_valid), .pix_header (pix_header), .pix_data (pix_data),
    .fifo_words (fifo_words), .write_pointer_gray (write_pointer_gray)
  );

  ingress_read u_read (
    .clk (clk_core), .reset_core (rst_core_sync), .reset_in (rst_in_at_core),
    .fifo_words (fifo_words), .write_pointer_gray (write_pointer_gray),
    .beat_valid (beat_valid), .beat_header (beat_header), .beat_data (beat_data)
  );

  config_registers u_config (
    .clk (clk_core), .reset (rst_core_sync), .scan_enable (1'b0),
    .beat_valid (beat_valid), .beat_header (beat_header), .beat_data (beat_data),
    .beamlet_enable (beamlet_enable), .scan_pitch (scan_pitch),
    .coder_limit (coder_limit), .coder_reset (coder_reset),
    .origin_x (origin_x), .origin_y (origin_y)
  );

  address_generator u_address (
    .clk (clk_core), .reset (rst_core_sync), .reset_in (rst_in_at_core),
    .beat_valid (beat_valid), .beat_header (beat_header), .beat_data (beat_data),
    .beamlet_enable (beamlet_enable), .scan_pitch (scan_pitch),
    .coder_limit (coder_limit), .coder_reset (coder_reset),
    .origin_x (origin_x), .origin_y (origin_y), .slot_held (slot_held),
    .pixel_valid (pixel_valid), .pixel_frame (pixel_frame), .pixel_group (pixel_group),
    .pixel_pingpong (pixel_pingpong), .pixel_position (pixel_position),
    .pixel_write (pixel_write), .pixel_data (pixel_data),
    .tile_start (tile_start), .tile_origin_x (tile_origin_x), .tile_origin_y (tile_origin_y),
    .tile_column (tile_column), .tile_row (tile_row), .tile_drops (tile_drops),
    .tile_sequence (tile_sequence), .tile_limit (tile_limit), .tile_reset (tile_reset)
  );

  scatter u_scatter (
    .clk (clk_core), .reset (rst_core_sync),
    .pixel_group (pixel_group), .pixel_pingpong (pixel_pingpong),
    .pixel_position (pixel_position), .pixel_write (pixel_write), .pixel_data (pixel_data),
    .bank_write_enable (bank_write_enable), .bank_write_address (bank_write_address),
    .bank_write_data (bank_write_data), .bank_write_mask (bank_write_mask)
  );

  tile_tracker u_tracker (
    .clk (clk_core), .reset (rst_core_sync), .scan_enable (1'b0),
    .pixel_valid (pixel_valid), .pixel_frame (pixel_frame), .pixel_group (pixel_group),
    .pixel_pingpong (pixel_pingpong), .pixel_write (pixel_write),
    .tile_start (tile_start), .tile_origin_x (tile_origin_x), .tile_origin_y (tile_origin_y),
    .tile_column (tile_column), .tile_row (tile_row), .tile_drops (tile_drops),
    .tile_sequence (tile_sequence), .tile_limit (tile_limit), .tile_reset (tile_reset),
    .release_valid (release_valid), .release_slot (release_slot),
    .pick_grant (pick_grant), .read_select (read_select),
    .slot_held (slot_held), .slot_pending (slot_pending),
    .read_x (read_x), .read_y (read_y), .read_drops (read_drops),
    .read_sequence (read_sequence), .read_limit (read_limit), .read_reset (read_reset)
  );

  dispatcher #(
    .LANES (LANES)
  ) u_dispatcher (
    .clk (clk_core), .reset (rst_core_sync),
    .slot_pending (slot_pending), .lane_free (lane_free),
    .read_x (read_x), .read_y (read_y), .read_drops (read_drops),
    .read_sequence (read_sequence), .read_limit (read_limit), .read_reset (read_reset),
    .pick_grant (pick_grant), .read_select (read_select),
    .dispatch_valid (dispatch_valid), .dispatch_slot (dispatch_slot),
    .dispatch_beamlet (dispatch_beamlet), .dispatch_sequence (dispatch_sequence),
    .dispatch_x (dispatch_x), .dispatch_y (dispatch_y), .dispatch_drops (dispatch_drops),
    .dispatch_limit (dispatch_limit), .dispatch_reset (dispatch_reset)
  );

  // Tile banks as in the top
  genvar k;
  generate
    for (k = 0; k < 32; k = k + 1) begin : gen_bank
      ram_1r1w_128x64 u_bank (
        .clk           (clk_core),
        .read_enable   (bank_read_enable),
        .read_address  (bank_read_address),
        .read_data     (bank_read_data[k]),
        .write_enable  (bank_write_enable[k]),
        .write_address (bank_write_address[7*k +: 7]),
        .write_data    (bank_write_data[64*k +: 64]),
        .write_mask    (bank_write_mask[64*k +: 64])
      );
    end
  endgenerate

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // Beat source

  logic [79:0] beat_queue [$];
  bit hold_queue = 1'b0;
  int gap_percent = 0;

  always @(posedge clk_in) begin
    if (!hold_queue && beat_queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
      logic [79:0] beat;
      beat = beat_queue.pop_front();
      pix_valid <= 1'b1;
      pix_header <= beat[79:64];
      pix_data <= beat[63:0];
    end else if (hold_queue) begin
      // Drive filler beats through a reset, all of which must be lost
      pix_valid <= 1'b1;
      pix_header <= {13'd0, 3'($urandom_range(7))};
      pix_data <= {$urandom, $urandom};
    end else begin
      pix_valid <= 1'b0;
    end
  end

  task automatic push_config(input logic [7:0] address, input logic [63:0] value);
    beat_queue.push_back({1'b1, 7'd0, address, value});
  endtask

  task automatic push_pixels(input int group, input bit frame);
    beat_queue.push_back({1'b0, frame, 11'd0, 3'(group), $urandom, $urandom});
  endtask

  // Push whole rounds of all eight groups
  task automatic push_rounds(input int rounds, input bit frame_first);
    for (int r = 0; r < rounds; r++)
      for (int p = 0; p < 256; p++)
        for (int g = 0; g < 8; g++)
          push_pixels(g, frame_first && r == 0 && p == 0 && g == 0);
  endtask

  task automatic wait_queue_empty;
    wait (beat_queue.size() == 0);
    repeat (20) @(posedge clk_core);
  endtask

  // Model of configuration, address generation and slots

  typedef enum int {FREE, FILLING, HELD} slot_state_t;

  logic [60:0] model_enable;
  logic [7:0] model_pitch;
  logic [7:0] model_pending_pitch;
  logic [5:0] model_limit;
  logic [5:0] model_reset;
  logic [15:0] model_origin_x [0:BEAMLETS-1];
  logic [15:0] model_origin_y [0:BEAMLETS-1];
  bit model_waiting;
  int model_position [0:7];
  bit model_pingpong [0:7];
  bit model_fresh [0:7];
  int model_index [0:7];
  int model_column [0:7];
  int model_row [0:7];
  bit model_active [0:63];
  int model_drops [0:63];

  slot_state_t slot_state [0:127];
  int slot_count [0:127];
  logic [7:0] slot_pixels [0:127][0:255];
  logic [15:0] slot_x [0:127];
  logic [15:0] slot_y [0:127];
  logic [15:0] slot_sequence [0:127];
  logic [7:0] slot_drops [0:127];
  logic [5:0] slot_limit [0:127];
  logic [5:0] slot_reset [0:127];
  bit slot_complete [0:127];
  bit slot_dispatched [0:127];
  longint slot_complete_edge [0:127];
  longint slot_release_edge [0:127];

  longint edge_count = 0;
  int tiles_completed = 0;
  int tiles_dropped = 0;
  int tiles_dispatched = 0;
  int tiles_abandoned = 0;
  int tiles_checked = 0;
  int worst_latency = 0;
  int bypass_hits = 0;
  int starts_after_fill = 0;
  int origin_hits = 0;
  longint origin_edge = -10;
  int origin_group = -1;
  bit measure_latency = 1'b0;

  // A tile start whose outcome is read from the unit one edge later
  bit decision_open = 1'b0;
  int decision_group;
  bit decision_pingpong;
  int decision_expected [0:7];
  logic [63:0] decision_data;
  logic [7:0] expected_write = '0;

  task automatic model_reset_all;
    model_enable = {BEAMLETS{1'b1}};
    model_pitch = 0;
    model_pending_pitch = 0;
    model_limit = 32;
    model_reset = 32;
    for (int b = 0; b < BEAMLETS; b++) begin
      model_origin_x[b] = 0;
      model_origin_y[b] = 0;
    end
    model_waiting = 1'b1;
    for (int g = 0; g < 8; g++) begin
      model_position[g] = 0;
      model_pingpong[g] = 1'b1;
      model_fresh[g] = 1'b1;
    end
    for (int b = 0; b < 64; b++) begin
      model_active[b] = 1'b0;
      model_drops[b] = 0;
    end
    for (int s = 0; s < 128; s++) begin
      slot_state[s] = FREE;
      slot_count[s] = 0;
      slot_complete[s] = 1'b0;
      slot_dispatched[s] = 1'b0;
      slot_release_edge[s] = -100;
    end
    decision_open = 1'b0;
    expected_write = '0;
  endtask

  task automatic model_config(input logic [7:0] address, input logic [63:0] value);
    if (address == 8'h00)
      model_enable = value[60:0];
    else if (address == 8'h01)
      model_pending_pitch = value[7:0];
    else if (address == 8'h02) begin
      model_limit = (value[5:0] < 16) ? 6'd16 : (value[5:0] > 32) ? 6'd32 : value[5:0];
      model_reset = (value[13:8] < 4) ? 6'd4 : (value[13:8] > 32) ? 6'd32 : value[13:8];
    end else if (address >= 8'h40 && address < 8'h40 + BEAMLETS) begin
      model_origin_x[address - 8'h40] = value[15:0];
      model_origin_y[address - 8'h40] = value[31:16];
    end
  endtask

  task automatic model_write_pixel(input int slot, input int position, input logic [7:0] value);
    slot_pixels[slot][position] = value;
    slot_count[slot]++;
    if (slot_count[slot] == 256) begin
      slot_state[slot] = HELD;
      slot_complete[slot] = 1'b1;
      slot_dispatched[slot] = 1'b0;
      slot_complete_edge[slot] = edge_count;
      tiles_completed++;
    end
  endtask

  // Settle the open tile start with the outcome that the unit chose
  task automatic model_close_decision(input logic [7:0] written);
    int g;
    g = decision_group;
    for (int i = 0; i < 8; i++) begin
      int b;
      int s;
      bit take;
      b = 8 * g + i;
      s = 2 * b + decision_pingpong;
      if (decision_expected[i] < 0)
        continue;
      take = written[i];
      if (decision_expected[i] != 2 && take != decision_expected[i])
        fail($sformatf("beamlet %0d slot %0d: tile %s, expected %s", b, s,
                       take ? "taken" : "dropped", decision_expected[i] ? "taken" : "dropped"));
      model_active[b] = take;
      if (take) begin
        slot_state[s] = FILLING;
        slot_count[s] = 0;
        slot_complete[s] = 1'b0;
        slot_x[s] = model_origin_x[b] + 16'(16 * model_column[g]);
        slot_y[s] = model_origin_y[b] + 16'(16 * model_row[g]);
        slot_sequence[s] = 16'(model_index[g]);
        slot_drops[s] = 8'(model_drops[b]);
        slot_limit[s] = model_limit;
        slot_reset[s] = model_reset;
        model_drops[b] = 0;
        model_write_pixel(s, 0, decision_data[8*i +: 8]);
      end else begin
        if (model_drops[b] < 255)
          model_drops[b]++;
        tiles_dropped++;
      end
    end
    decision_open = 1'b0;
  endtask

  task automatic model_pixel_beat(input logic [15:0] header, input logic [63:0] data);
    int g;
    int position;
    bit start;
    bit frame;
    frame = header[14];
    g = header[2:0];
    if (model_waiting && !frame)
      return;

    // Start a frame
    // A group in mid-tile takes back its last toggle, so that its next tile start gives it the
    // slot of the tile that it abandons. A group at a tile boundary toggles at that start as usual.
    if (frame) begin
      model_waiting = 1'b0;
      model_pitch = model_pending_pitch;
      for (int h = 0; h < 8; h++) begin
        if (model_position[h] != 0)
          model_pingpong[h] = ~model_pingpong[h];
        model_position[h] = 0;
        model_fresh[h] = 1'b1;
      end
      for (int s = 0; s < 128; s++)
        if (slot_state[s] == FILLING) begin
          slot_state[s] = FREE;
          tiles_abandoned++;
        end
    end
    position = model_position[g];
    start = position == 0;
    model_position[g] = (position + 1) % 256;
    if (start) begin
      int pitch;
      pitch = model_pitch == 0 ? 256 : model_pitch;
      model_pingpong[g] = ~model_pingpong[g];
      if (model_fresh[g]) begin
        model_index[g] = 0;
        model_column[g] = 0;
        model_row[g] = 0;
        model_fresh[g] = 1'b0;
      end else begin
        model_index[g] = (model_index[g] + 1) % 65536;
        model_column[g]++;
        if (model_column[g] >= pitch) begin
          model_column[g] = 0;
          model_row[g] = (model_row[g] + 1) % 4096;
        end
      end
      decision_open = 1'b1;
      decision_group = g;
      decision_pingpong = model_pingpong[g];
      decision_data = data;
      for (int i = 0; i < 8; i++) begin
        int b;
        int s;
        b = 8 * g + i;
        s = 2 * b + model_pingpong[g];
        if (b < BEAMLETS && model_enable[b] && slot_complete[s ^ 1] && slot_complete_edge[s ^ 1] == edge_count - 1)
          starts_after_fill++;
        if (b >= BEAMLETS || !model_enable[b]) begin
          decision_expected[i] = -1;
          model_active[b] = 1'b0;
        end else if (slot_state[s] == HELD) begin
          decision_expected[i] = 0;
          if (slot_complete[s] && slot_complete_edge[s] == edge_count - 1)
            bypass_hits++;
        end
        else if (edge_count - slot_release_edge[s] <= RELEASE_WINDOW)
          decision_expected[i] = 2;
        else
          decision_expected[i] = 1;
        if (decision_expected[i] == 1)
          expected_write[i] = 1'b1;
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        int b;
        b = 8 * g + i;
        if (b < BEAMLETS && model_active[b]) begin
          expected_write[i] = 1'b1;
          model_write_pixel(2 * b + model_pingpong[g], position, data[8*i +: 8]);
        end
      end
    end
  endtask

  // Run the model on one core edge, from the values before the edge
  logic [7:0] expected_write_before = '0;
  bit expected_open_before = 1'b0;

  task automatic model_step;
    if (rst_core_sync) begin
      model_reset_all();
      expected_write_before = '0;
      expected_open_before = 1'b0;
      return;
    end

    // Compare the write mask of the beat before
    if (decision_open)
      model_close_decision(pixel_write);
    for (int i = 0; i < 8; i++)
      if (!(expected_open_before && decision_expected[i] == 2) && pixel_write[i] != expected_write_before[i])
        fail($sformatf("write mask %b, expected %b", pixel_write, expected_write_before));

    expected_write = '0;
    if (beat_valid) begin
      if (beat_header[15]) begin
        if (beat_header[7:0] >= 8'h40 && beat_header[7:0] < 8'h40 + BEAMLETS) begin
          origin_edge = edge_count;
          origin_group = (beat_header[7:0] - 8'h40) / 8;
        end
        model_config(beat_header[7:0], beat_data);
      end else begin
        // Count origin writes that meet their group's tile start on the next edge
        if (origin_edge == edge_count - 1 && int'(beat_header[2:0]) == origin_group
            && !model_waiting && (beat_header[14] || model_position[origin_group] == 0))
          origin_hits++;
        model_pixel_beat(beat_header, beat_data);
      end
    end
    if (rst_in_at_core)
      model_waiting = 1'b1;
    expected_write_before = expected_write;
    expected_open_before = decision_open;
  endtask

  // Lanes and merger

  typedef enum int {IDLE, WAITING, READING, CLOSING} lane_phase_t;

  lane_phase_t lane_phase [0:LANES-1];
  int lane_slot [0:LANES-1];
  longint lane_due [0:LANES-1];
  int read_delay_max = 200;
  int release_delay_max = 600;

  typedef struct {
    longint due;
    int slot;
  } release_t;

  release_t release_list [$];
  int read_lane = -1;

  task automatic check_dispatch(input int lane);
    int s;
    s = dispatch_slot;
    if (!lane_free[lane])
      fail($sformatf("dispatch to lane %0d, which is not free", lane));
    if (!slot_complete[s] || slot_state[s] != HELD || slot_dispatched[s]) begin
      fail($sformatf("dispatch of slot %0d, which has no full tile waiting", s));
      return;
    end
    if (dispatch_beamlet != s / 2 || dispatch_x != slot_x[s] || dispatch_y != slot_y[s]
        || dispatch_sequence != slot_sequence[s] || dispatch_drops != slot_drops[s]
        || dispatch_limit != slot_limit[s] || dispatch_reset != slot_reset[s])
      fail($sformatf("slot %0d record: beamlet %0d x %0d y %0d sequence %0d drops %0d limit %0d reset %0d, expected x %0d y %0d sequence %0d drops %0d limit %0d reset %0d",
                     s, dispatch_beamlet, dispatch_x, dispatch_y, dispatch_sequence, dispatch_drops,
                     dispatch_limit, dispatch_reset, slot_x[s], slot_y[s], slot_sequence[s],
                     slot_drops[s], slot_limit[s], slot_reset[s]));
    if (measure_latency) begin
      int latency;
      latency = int'(edge_count - slot_complete_edge[s]);
      if (latency > worst_latency)
        worst_latency = latency;
    end
    slot_dispatched[s] = 1'b1;
    tiles_dispatched++;
    lane_phase[lane] = WAITING;
    lane_slot[lane] = s;
    lane_due[lane] = edge_count + $urandom_range(read_delay_max, 2);
  endtask

  // Compare a tile read from the banks with the model
  task automatic check_tile(input int s);
    int place;
    place = (s / 2) % 8;
    for (int w = 0; w < 32; w++) begin
      int bank;
      bank = (w + 4 * place) % 32;
      for (int c = 0; c < 8; c++) begin
        int position;
        position = 16 * (w / 2) + 8 * (w % 2) + c;
        if (bank_read_data[bank][8*c +: 8] !== slot_pixels[s][position]) begin
          fail($sformatf("slot %0d pixel %0d is %h, expected %h", s, position,
                         bank_read_data[bank][8*c +: 8], slot_pixels[s][position]));
          return;
        end
      end
    end
    tiles_checked++;
  endtask

  // Run the lanes and the merger on one core edge
  task automatic lane_step;
    int dispatch_count;
    if (rst_core_sync) begin
      for (int l = 0; l < LANES; l++)
        lane_phase[l] = IDLE;
      release_list.delete();
      read_lane = -1;
      lane_free <= '0;
      release_valid <= 1'b0;
      bank_read_enable <= 1'b0;
      return;
    end

    // Check the words read two edges ago
    bank_read_enable <= 1'b0;
    if (read_lane >= 0 && edge_count == lane_due[read_lane]) begin
      check_tile(lane_slot[read_lane]);
      release_list.push_back('{edge_count + $urandom_range(release_delay_max, 1), lane_slot[read_lane]});
      lane_phase[read_lane] = CLOSING;
      lane_due[read_lane] = edge_count + $urandom_range(20);
      read_lane = -1;
    end

    // Take dispatches
    dispatch_count = 0;
    for (int l = 0; l < LANES; l++)
      if (dispatch_valid[l]) begin
        dispatch_count++;
        check_dispatch(l);
      end
    if (dispatch_count > 1)
      fail("more than one dispatch in a cycle");

    // Read one tile from the banks
    for (int l = 0; l < LANES; l++)
      if (read_lane < 0 && lane_phase[l] == WAITING && edge_count >= lane_due[l]) begin
        read_lane = l;
        lane_phase[l] = READING;
        lane_due[l] = edge_count + 2;
        bank_read_enable <= 1'b1;
        bank_read_address <= 7'(lane_slot[l]);
      end

    // Free a lane once its header has gone
    for (int l = 0; l < LANES; l++) begin
      if (lane_phase[l] == CLOSING && edge_count >= lane_due[l])
        lane_phase[l] = IDLE;
      lane_free[l] <= lane_phase[l] == IDLE;
    end

    // Release one slot per cycle
    release_valid <= 1'b0;
    foreach (release_list[r])
      if (edge_count >= release_list[r].due) begin
        int s;
        s = release_list[r].slot;
        release_valid <= 1'b1;
        release_slot <= 7'(s);
        slot_state[s] = FREE;
        slot_complete[s] = 1'b0;
        slot_release_edge[s] = edge_count;
        release_list.delete(r);
        break;
      end
  endtask

  // Check that each pick is the first pending slot after the one before
  int last_pick = -1;
  int picks_checked = 0;

  task automatic pick_step;
    int expected;
    if (rst_core_sync) begin
      last_pick = -1;
      return;
    end
    if (!u_dispatcher.pick_enable)
      return;
    expected = -1;
    for (int n = 1; n <= 128 && expected < 0; n++)
      if (slot_pending[(last_pick + n + 128) % 128])
        expected = (last_pick + n + 128) % 128;
    if (expected < 0) begin
      if (pick_grant != 0)
        fail("a slot was picked with none pending");
      last_pick = -1;
    end else begin
      if (pick_grant != (128'd1 << expected))
        fail($sformatf("pick %h, expected slot %0d", pick_grant, expected));
      last_pick = expected;
      picks_checked++;
    end
  endtask

  always @(posedge clk_core) begin
    edge_count++;
    pick_step();
    model_step();
    lane_step();
  end

  // Resets in mid traffic

  // Pulse one reset pin while traffic goes on, then send the queue so that
  // its first beat is sampled at edge R1 + 2 of clk_in
  task automatic reset_in_traffic(input bit pulse_in, input bit pulse_core);
    @(posedge clk_in);
    hold_queue = 1'b1;
    if (pulse_in)
      rst_in_n <= 1'b0;
    if (pulse_core)
      rst_core_n <= 1'b0;
    repeat (6) @(posedge clk_in);
    if (pulse_in)
      rst_in_n <= 1'b1;
    if (pulse_core)
      rst_core_n <= 1'b1;
    beat_queue.delete();
    @(posedge clk_in);
    #1;
    hold_queue = 1'b0;
  endtask

  task automatic enable_all_and_origins;
    push_config(8'h00, {3'b000, {BEAMLETS{1'b1}}});
    for (int b = 0; b < BEAMLETS; b++)
      push_config(8'h40 + 8'(b), {32'd0, 16'(b * 300 + 7), 16'(b * 1000 + 3)});
  endtask

  int dropped_before;
  int completed_before;

  initial begin
    model_reset_all();
    repeat (6) @(posedge clk_in);
    rst_in_n <= 1'b1;
    rst_core_n <= 1'b1;
    repeat (6) @(posedge clk_core);

    $display("tiles: pixel beats before the first frame start are discarded");
    push_rounds(1, 1'b0);
    wait_queue_empty();
    if (tiles_completed != 0)
      fail("a tile filled before any frame start");

    $display("tiles: configuration, then fill with every beamlet enabled");
    enable_all_and_origins();
    push_config(8'h01, 64'd5);
    push_config(8'h02, 64'h0000_0000_0000_0c18);
    push_rounds(3, 1'b1);
    wait_queue_empty();

    $display("tiles: configuration in mid-stream and out-of-range limits");
    for (int p = 0; p < 256; p++)
      for (int g = 0; g < 8; g++) begin
        push_pixels(g, 1'b0);
        if (p == 0 && g == 3)
          push_config(8'h02, 64'h0000_0000_0000_2a0f);
        if (p == 100 && g == 5) begin
          push_config(8'h40 + 8'd44, 64'h0000_0000_1234_5678);
          push_config(8'h01, 64'd2);
          push_config(8'h02, 64'h0000_0000_0000_0410);
          push_config(8'h00, 64'h1fff_ffff_ffff_fffe);
        end
        if (p == 200 && g == 1)
          push_config(8'h7d, 64'hffff);
      end
    push_rounds(2, 1'b0);
    wait_queue_empty();

    $display("tiles: origin written on the beat before its group's tile start");
    for (int r = 0; r < 3; r++)
      for (int p = 0; p < 256; p++)
        for (int g = 0; g < 8; g++) begin
          if (p == 0)
            push_config(8'h40 + 8'(8 * g + $urandom_range(g == 7 ? 4 : 7)), {32'd0, $urandom});
          push_pixels(g, 1'b0);
        end
    wait_queue_empty();
    $display("tiles: %0d origin writes met their group's tile start on the next edge", origin_hits);
    if (origin_hits == 0)
      fail("no origin write met its group's tile start on the next edge");

    $display("tiles: slow slot release, so that tiles are dropped");
    release_delay_max = 9000;
    read_delay_max = 600;
    dropped_before = tiles_dropped;
    push_rounds(6, 1'b0);
    wait_queue_empty();
    if (tiles_dropped == dropped_before)
      fail("no tile was dropped under slow release");
    release_delay_max = 600;
    read_delay_max = 200;

    $display("tiles: frame start in mid-tile");
    gap_percent = 30;
    for (int p = 0; p < 77; p++)
      for (int g = 0; g < 8; g++)
        push_pixels(g, 1'b0);
    push_rounds(2, 1'b1);
    wait_queue_empty();
    gap_percent = 0;

    $display("tiles: frame start on the beat after a tile fills");
    release_delay_max = 60;
    read_delay_max = 20;
    push_config(8'h00, {3'b000, {BEAMLETS{1'b1}}});
    for (int n = 0; n < 24; n++) begin
      push_pixels(2, 1'b1);
      for (int p = 1; p < 256; p++)
        push_pixels(2, 1'b0);
    end
    wait_queue_empty();

    // Check that each tile start after a fill took the beamlet's other slot
    // A group at a tile boundary toggles its bit at a frame start, so no tile start can meet the
    // tile that filled on the edge before in its own slot.
    $display("tiles: %0d tile starts came on the edge after a tile filled in the other slot, %0d in their own slot",
             starts_after_fill, bypass_hits);
    if (starts_after_fill == 0)
      fail("no tile start followed a full tile on the next edge");
    if (bypass_hits != 0)
      fail("a tile start took the slot of the tile that filled on the edge before");
    release_delay_max = 600;
    read_delay_max = 200;

    $display("tiles: one enabled beamlet, dispatch latency");
    repeat (20000) @(posedge clk_core);
    push_config(8'h00, 64'd1);
    wait_queue_empty();
    release_delay_max = 30;
    read_delay_max = 5;
    measure_latency = 1'b1;
    push_rounds(3, 1'b1);
    wait_queue_empty();
    measure_latency = 1'b0;
    $display("tiles: worst latency from pop to dispatch %0d cycles, limit %0d", worst_latency, DISPATCH_LIMIT);
    if (worst_latency == 0 || worst_latency > DISPATCH_LIMIT)
      fail("dispatch latency out of range");
    release_delay_max = 600;
    read_delay_max = 200;

    $display("tiles: clk_in reset alone in mid traffic");
    enable_all_and_origins();
    push_rounds(2, 1'b1);
    wait (beat_queue.size() < 3000);
    completed_before = tiles_completed;
    reset_in_traffic(1'b1, 1'b0);
    for (int p = 0; p < 256; p++)
      push_pixels(0, 1'b0);
    wait_queue_empty();
    if (!model_waiting)
      fail("pixel beats were taken after a clk_in reset without a frame start");
    reset_in_traffic(1'b1, 1'b0);
    push_rounds(2, 1'b1);
    wait_queue_empty();
    if (model_waiting || tiles_completed == completed_before)
      fail("the frame start sampled at R1 + 2 after a clk_in reset was lost");

    $display("tiles: core reset alone in mid traffic");
    push_rounds(2, 1'b0);
    wait (beat_queue.size() < 2000);
    reset_in_traffic(1'b0, 1'b1);
    completed_before = tiles_completed;
    push_rounds(2, 1'b1);
    wait_queue_empty();
    if (model_waiting || tiles_completed == completed_before)
      fail("the frame start after a core reset was lost");

    $display("tiles: drain");
    release_delay_max = 50;
    repeat (30000) @(posedge clk_core);
    for (int s = 0; s < 128; s++)
      if (slot_complete[s] && !slot_dispatched[s])
        fail($sformatf("slot %0d filled but never dispatched", s));
    if (slot_pending != 0 || slot_held != 0)
      fail($sformatf("slots still held at the end: %h", slot_held));

    $display("tiles: %0d filled, %0d dispatched, %0d read back, %0d dropped, %0d abandoned, %0d picks checked",
             tiles_completed, tiles_dispatched, tiles_checked, tiles_dropped, tiles_abandoned, picks_checked);
    if (errors == 0)
      $display("PASS ingress_tiles_tb");
    else
      $error("FAIL ingress_tiles_tb with %0d errors", errors);
    $finish;
  end

endmodule
