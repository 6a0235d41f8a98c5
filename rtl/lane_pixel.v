// Lane pixel and neighbour stage

module lane_pixel (
  input            clk,
  input            reset,
  input            word_valid,
  input     [63:0] word_data,
  input            issue_allowed,
  output           word_popped,
  output           issue,
  output           issue_last,
  output reg       pixel_valid,
  output reg       pixel_parity,
  output reg       pixel_last,
  output reg [7:0] pixel_value,
  output reg [7:0] pixel_left,
  output reg [7:0] pixel_above,
  output reg [7:0] pixel_above_left,
  output reg [7:0] pixel_above_right
);

  integer i;

  reg [63:0] word_buffer [0:2];
  reg [1:0]  write_pointer;
  reg [1:0]  read_pointer;
  reg [2:0]  word_count;
  reg [7:0]  position;
  reg        tile_parity;

  // Previous 17 pixels, newest first
  reg [7:0] history [0:16];

  wire [3:0] row = position[7:4];
  wire [3:0] column = position[3:0];
  wire first_row = row == 4'd0;
  wire first_column = column == 4'd0;
  wire last_column = column == 4'd15;

  assign issue = (word_count != 3'd0) & issue_allowed;
  assign issue_last = position == 8'd255;
  assign word_popped = issue & (column[2:0] == 3'd7);

  // Buffer the fetched words
  always @(posedge clk) begin
    if (word_valid)
      word_buffer[write_pointer] <= word_data;
  end

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      word_count <= 3'd0;
      position <= 8'd0;
      tile_parity <= 1'b0;
    end else begin
      if (word_valid)
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      if (word_popped)
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      word_count <= word_count + {2'd0, word_valid} - {2'd0, word_popped};
      if (issue)
        position <= position + 8'd1;
      if (issue & issue_last)
        tile_parity <= ~tile_parity;
    end
  end

  // Select the pixel and its neighbours
  wire [63:0] head_word = word_buffer[read_pointer];
  wire [7:0]  value = head_word[8 * column[2:0] +: 8];

  wire [7:0] above = first_row ? 8'd0 : history[15];
  wire [7:0] left = first_column ? above : history[0];
  wire [7:0] above_left = first_row ? 8'd0 : first_column ? above : history[16];
  wire [7:0] above_right = first_row ? 8'd0 : last_column ? above : history[14];

  always @(posedge clk) begin
    if (issue) begin
      history[0] <= value;
      for (i = 1; i < 17; i = i + 1)
        history[i] <= history[i - 1];
    end
  end

  // Register the stage output
  always @(posedge clk) begin
    if (reset)
      pixel_valid <= 1'b0;
    else
      pixel_valid <= issue;
  end

  always @(posedge clk) begin
    pixel_parity <= tile_parity;
    pixel_last <= issue_last;
    pixel_value <= value;
    pixel_left <= left;
    pixel_above <= above;
    pixel_above_left <= above_left;
    pixel_above_right <= above_right;
  end

endmodule
