// Lane tile fetch

module lane_fetch (
  input            clk,
  input            reset,
  input            dispatch_valid,
  input      [6:0] dispatch_slot,
  input      [4:0] dispatch_bank,
  input            word_popped,
  output reg       fetch_active,
  output reg       fetch_valid,
  output reg [4:0] fetch_bank,
  output reg [6:0] fetch_address,
  input            fetch_grant
);

  // Words reserved in the pixel stage buffer
  localparam WORD_ENTRIES = 3'd3;

  reg [4:0] request_word;
  reg [2:0] words_reserved;

  wire granted = fetch_valid & fetch_grant;
  wire last_granted = granted & (request_word == 5'd31);
  wire room = words_reserved < WORD_ENTRIES;

  // Raise a request only when the buffer has room for its word
  wire raise = fetch_active & room & (~fetch_valid | (fetch_grant & ~last_granted));

  // Track the tile and the request
  always @(posedge clk) begin
    if (reset) begin
      fetch_active <= 1'b0;
      fetch_valid <= 1'b0;
      words_reserved <= 3'd0;
    end else begin
      if (dispatch_valid)
        fetch_active <= 1'b1;
      else if (last_granted)
        fetch_active <= 1'b0;

      fetch_valid <= raise | (fetch_valid & ~fetch_grant);
      words_reserved <= words_reserved + {2'd0, raise} - {2'd0, word_popped};
    end
  end

  // Step through the banks of the tile
  always @(posedge clk) begin
    if (dispatch_valid) begin
      request_word <= 5'd0;
      fetch_bank <= dispatch_bank;
      fetch_address <= dispatch_slot;
    end else if (granted) begin
      request_word <= request_word + 5'd1;
      fetch_bank <= fetch_bank + 5'd1;
    end
  end

endmodule
