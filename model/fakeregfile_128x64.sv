// Two-port register file model

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  logic [63:0] read_word;
  logic        read_collided;
  int unsigned read_number;
  int unsigned collided_read_number;
  realtime     read_time;
  logic [6:0]  read_address;
  realtime     write_time;
  logic [6:0]  write_address;

  // The clocks are separate pins and may rise in different delta cycles of
  // one time step, so each side records its edge time and address, and
  // whichever side runs second marks the collision.
  initial begin
    read_time = -1.0;
    write_time = -1.0;
    read_number = 0;
    collided_read_number = 0;
    read_collided = 1'b0;
  end

  // read the old word
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      read_number = read_number + 1;
      read_time = $realtime;
      read_address = raddr_in;
      read_word <= memory[raddr_in];
      read_collided <= (write_time == $realtime) && (write_address == raddr_in);
    end else if (ren_in !== 1'b0) begin
      read_number = read_number + 1;
      read_time = $realtime;
      read_address = 'x;
      read_word <= 'x;
      read_collided <= 1'b0;
    end
  end

  // write the masked bits
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      write_time = $realtime;
      write_address = waddr_in;
      if ($isunknown(waddr_in)) begin
        for (int index = 0; index < 128; index++) begin
          memory[index] <= 'x;
        end
      end else begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
      if ((read_time == $realtime) && (read_address == waddr_in)) begin
        collided_read_number <= read_number;
      end
    end else if (wen_in !== 1'b0) begin
      write_time = $realtime;
      write_address = waddr_in;
      memory[waddr_in] <= memory[waddr_in] ^ (wmask_in & 64'bx);
      if ((read_time == $realtime) && (read_address == waddr_in)) begin
        collided_read_number <= read_number;
      end
    end
  end

  // show X after a same-edge collision
  always_comb begin
    if (read_collided || (collided_read_number == read_number && read_number != 0)) begin
      rdata_out = 'x;
    end else begin
      rdata_out = read_word;
    end
  end

endmodule
