// Tile bank read crossbar

module read_crossbar #(
  parameter LANES = 12
) (
  input                     clk,
  input                     reset,

  input      [LANES-1:0]    fetch_valid,
  input      [LANES*5-1:0]  fetch_bank,
  input      [LANES*7-1:0]  fetch_address,
  output reg [LANES-1:0]    fetch_grant,
  output reg [LANES-1:0]    word_valid,
  output reg [LANES*64-1:0] word_data,

  output     [31:0]         bank_read_enable,
  output reg [32*7-1:0]     bank_read_address,
  input      [32*64-1:0]    bank_read_data
);

  integer lane;
  integer bank;
  genvar b;

  // Register the requests
  reg [LANES-1:0]   request_valid;
  reg [LANES*5-1:0] request_bank;
  reg [LANES*7-1:0] request_address;

  always @(posedge clk) begin
    if (reset)
      request_valid <= {LANES{1'b0}};
    else
      request_valid <= fetch_valid;
  end

  always @(posedge clk) begin
    request_bank <= fetch_bank;
    request_address <= fetch_address;
  end

  // Collect the grants of the last cycle
  reg [LANES-1:0] bank_grant_held [0:31];
  reg [31:0]      bank_granted;
  reg [LANES-1:0] lane_granted;
  reg [LANES-1:0] grant_seen;

  always @(*) begin
    lane_granted = {LANES{1'b0}};
    for (bank = 0; bank < 32; bank = bank + 1)
      lane_granted = lane_granted | bank_grant_held[bank];
  end

  // Hold off a bank for one cycle after a grant while it reads the word
  // twice, which also covers the lane in that cycle. Hold off the lane
  // for two more cycles, until its new request has passed the request
  // register.
  wire [LANES-1:0] request_open = request_valid & ~fetch_grant & ~grant_seen;

  // Sort the requests by bank
  reg [LANES-1:0] bank_request [0:31];

  always @(*) begin
    for (bank = 0; bank < 32; bank = bank + 1) begin
      for (lane = 0; lane < LANES; lane = lane + 1)
        bank_request[bank][lane] = request_open[lane] & ~bank_granted[bank] & (request_bank[lane*5 +: 5] == bank[4:0]);
    end
  end

  // Arbitrate each bank
  wire [LANES-1:0] bank_grant [0:31];

  generate
    for (b = 0; b < 32; b = b + 1) begin : gen_arbiter
      round_robin_arbiter #(
        .WIDTH (LANES)
      ) u_arbiter (
        .clk        (clk),
        .reset      (reset),
        .request    (bank_request[b]),
        .last_grant (bank_grant_held[b]),
        .grant      (bank_grant[b])
      );
    end
  endgenerate

  // Register the grants, and pass them to the lanes a cycle later to
  // keep the 32-bank OR off the arbitration path
  always @(posedge clk) begin
    if (reset) begin
      fetch_grant <= {LANES{1'b0}};
      grant_seen <= {LANES{1'b0}};
      bank_granted <= 32'd0;
      for (bank = 0; bank < 32; bank = bank + 1)
        bank_grant_held[bank] <= {LANES{1'b0}};
    end else begin
      fetch_grant <= lane_granted;
      grant_seen <= fetch_grant;
      for (bank = 0; bank < 32; bank = bank + 1) begin
        bank_granted[bank] <= |bank_request[bank];
        bank_grant_held[bank] <= bank_grant[bank];
      end
    end
  end

  // Select the read address of each granted bank
  reg [32*7-1:0] read_address_next;

  always @(*) begin
    read_address_next = bank_read_address;
    for (bank = 0; bank < 32; bank = bank + 1) begin
      if (bank_granted[bank]) begin
        read_address_next[bank*7 +: 7] = 7'd0;
        for (lane = 0; lane < LANES; lane = lane + 1)
          read_address_next[bank*7 +: 7] = read_address_next[bank*7 +: 7] | ({7{bank_grant_held[bank][lane]}} & request_address[lane*7 +: 7]);
      end
    end
  end

  // Read each word twice beside the banks, once per half, because the
  // RAM output is only defined in the cycle after a read
  reg [31:0] read_first;
  reg [31:0] read_second;

  always @(posedge clk) begin
    bank_read_address <= read_address_next;
  end

  always @(posedge clk) begin
    if (reset) begin
      read_first <= 32'd0;
      read_second <= 32'd0;
    end else begin
      read_first <= bank_granted;
      read_second <= read_first;
    end
  end

  assign bank_read_enable = read_first | read_second;

  // Register the low half, then the high half, beside the banks
  reg [32*32-1:0] bank_half;

  always @(posedge clk) begin
    for (bank = 0; bank < 32; bank = bank + 1) begin
      if (read_second[bank])
        bank_half[bank*32 +: 32] <= bank_read_data[bank*64 +: 32];
      else
        bank_half[bank*32 +: 32] <= bank_read_data[bank*64 + 32 +: 32];
    end
  end

  // Track the granted bank of each lane until its halves arrive
  reg [LANES*5-1:0] return_bank_first;
  reg [LANES*5-1:0] return_bank_second;
  reg [LANES*5-1:0] return_bank_third;
  reg [LANES*5-1:0] select_bank;
  reg [LANES-1:0]   return_valid_second;
  reg [LANES-1:0]   return_valid_third;
  reg [LANES-1:0]   select_low;
  reg [LANES-1:0]   select_high;

  always @(posedge clk) begin
    return_bank_first <= request_bank;
    return_bank_second <= return_bank_first;
    return_bank_third <= return_bank_second;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (return_valid_third[lane])
        select_bank[lane*5 +: 5] <= return_bank_third[lane*5 +: 5];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      return_valid_second <= {LANES{1'b0}};
      return_valid_third <= {LANES{1'b0}};
      select_low <= {LANES{1'b0}};
      select_high <= {LANES{1'b0}};
    end else begin
      return_valid_second <= lane_granted;
      return_valid_third <= return_valid_second;
      select_low <= return_valid_third;
      select_high <= select_low;
    end
  end

  // Select each lane's half with a one-hot AND-OR
  reg [LANES*32-1:0] half_next;

  always @(*) begin
    half_next = {LANES*32{1'b0}};
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      for (bank = 0; bank < 32; bank = bank + 1) begin
        if ((select_low[lane] || select_high[lane]) && (select_bank[lane*5 +: 5] == bank[4:0]))
          half_next[lane*32 +: 32] = half_next[lane*32 +: 32] | bank_half[bank*32 +: 32];
      end
    end
  end

  // Shift the halves into the words beside the lanes
  always @(posedge clk) begin
    if (reset)
      word_valid <= {LANES{1'b0}};
    else
      word_valid <= select_high;
  end

  always @(posedge clk) begin
    for (lane = 0; lane < LANES; lane = lane + 1)
      word_data[lane*64 +: 64] <= {half_next[lane*32 +: 32], word_data[lane*64 + 32 +: 32]};
  end

endmodule
