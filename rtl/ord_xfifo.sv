// Link to core crossing FIFO

module ord_xfifo
  import ord_pkg::*;
(
  input  logic                 write_clk,
  input  logic                 write_closed,
  input  logic                 write_clear,
  input  logic                 write_valid,
  input  logic [DescWidth-1:0] write_data,
  output logic [4:0]           write_used,

  input  logic                 read_clk,
  input  logic                 read_closed,
  input  logic                 read_clear,
  output logic                 read_valid,
  output logic [DescWidth-1:0] read_data,
  input  logic                 read_pop,

  input  logic                 test_mode
);

  localparam int Rows = 12;
  localparam int Positions = 2 * Rows;

  // Positions run 0 to 23. Offsetting them by 4 into the 5-bit reflected
  // code keeps a single changed bit on the wrap from 23 to 0.
  function automatic logic [4:0] position_gray(input logic [4:0] position);
    logic [4:0] offset;
    offset = position + 5'd4;
    return offset ^ (offset >> 1);
  endfunction

  function automatic logic [4:0] gray_position(input logic [4:0] gray);
    logic [4:0] offset;
    offset[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      offset[i] = offset[i+1] ^ gray[i];
    end
    return offset - 5'd4;
  endfunction

  function automatic logic [4:0] next_position(input logic [4:0] position);
    return position == 5'(Positions - 1) ? 5'd0 : position + 5'd1;
  endfunction

  logic [4:0] write_position;
  logic [4:0] write_gray;
  logic [4:0] write_gray_sync;
  logic [4:0] read_position;
  logic [4:0] read_gray;
  logic [4:0] read_gray_sync;
  logic [4:0] read_position_seen;
  logic       write;
  logic       read;
  logic [Rows-1:0] write_row;
  logic [Rows-1:0] read_row;
  logic [Rows-1:0] row_clk;
  logic [Rows-1:0][DescWidth-1:0] rows;

  // Advance the write pointer. The row is kept one-hot beside the position
  // to select the row without a decoder.
  assign write = write_valid && !write_closed;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_position <= '0;
      write_gray <= position_gray(5'd0);
      write_row <= Rows'(1);
    end else if (write) begin
      write_position <= next_position(write_position);
      write_gray <= position_gray(next_position(write_position));
      write_row <= {write_row[Rows-2:0], write_row[Rows-1]};
    end
  end

  // store the row through its own clock gate
  for (genvar row = 0; row < Rows; row++) begin : g_row
    ord_icg u_row_icg (
      .clk(write_clk),
      .enable(write && write_row[row]),
      .test_enable(test_mode),
      .gated_clk(row_clk[row])
    );

    logic [DescWidth-1:0] stored;

    always_ff @(posedge row_clk[row]) begin
      stored <= write_data;
    end

    assign rows[row] = stored;
  end

  // count rows held as seen from the write side
  ord_sync2 #(.WIDTH(5)) u_read_gray_sync (
    .clk(write_clk),
    .d(read_gray),
    .q(read_gray_sync)
  );

  // Decode in a register of its own to keep the path to link_ready short.
  // The extra cycle of round trip is covered by the spare rows.
  always_ff @(posedge write_clk) begin
    read_position_seen <= gray_position(read_gray_sync);
  end

  always_comb begin
    if (write_position >= read_position_seen) begin
      write_used = write_position - read_position_seen;
    end else begin
      write_used = write_position + 5'(Positions) - read_position_seen;
    end
  end

  // show the head while the read side is open
  ord_sync2 #(.WIDTH(5)) u_write_gray_sync (
    .clk(read_clk),
    .d(write_gray),
    .q(write_gray_sync)
  );

  assign read_valid = !read_closed && read_gray != write_gray_sync;

  always_comb begin
    read_data = '0;
    for (int row = 0; row < Rows; row++) begin
      read_data |= rows[row] & {DescWidth{read_row[row]}};
    end
  end

  // advance the read pointer
  assign read = read_pop && read_valid;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_position <= '0;
      read_gray <= position_gray(5'd0);
      read_row <= Rows'(1);
    end else if (read) begin
      read_position <= next_position(read_position);
      read_gray <= position_gray(next_position(read_position));
      read_row <= {read_row[Rows-2:0], read_row[Rows-1]};
    end
  end

endmodule
