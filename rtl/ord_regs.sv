// APB registers

module ord_regs
  import ord_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         access,
  input  logic         access_write,
  input  logic [11:0]  access_address,
  input  logic [31:0]  access_data,
  output logic [31:0]  read_data,
  output logic         read_error,
  output logic         cfg_valid,
  output logic [5:0]   cfg_addr,
  output logic [31:0]  cfg_data,
  output logic [2:0]   station,
  output logic         inject_a,
  output logic         inject_b,
  output logic [2:0]   inject_egress,
  input  logic         inject_done,
  input  logic [3:0]   stat_desc,
  input  logic [3:0]   stat_miss,
  input  logic [7:0]   perr_a,
  input  logic [7:0]   perr_b,
  input  logic [7:0]   gnt_err,
  input  logic [7:0]   stopped,
  input  logic [7:0]   token_err,
  input  logic [255:0] count_out,
  input  logic [383:0] dep_token_out,
  input  logic [31:0]  dep_valid_out
);

  localparam int Windows = 8;
  localparam logic [5:0] CfgBusBase = 6'd32;
  localparam logic [5:0] CfgCtrl = 6'd40;

  logic [2:0]  default_egress;
  logic [31:0] status;
  logic [7:0]  fatal;
  logic [31:0] status_event;
  logic [3:0]  desc_event;
  logic [3:0]  miss_event;
  logic [15:0] miss_count [Ports];
  logic [31:0] desc_count [Ports];
  logic [31:0] base_low [Windows];
  logic [11:0] base_high [Windows];
  logic [Windows-1:0] window_enable;
  logic [31:0] limit_low [Windows];
  logic [11:0] limit_high [Windows];
  logic [7:0]  bus_base [Windows];
  logic [7:0]  bus_limit [Windows];
  logic [Windows-1:0] bus_enable;

  logic        aligned;
  logic        hit_ctrl;
  logic        hit_inject;
  logic        hit_status;
  logic        hit_fatal;
  logic        hit_miss;
  logic        hit_desc;
  logic        hit_window;
  logic        hit_bus;
  logic        hit_board;
  logic        mapped;
  logic        write;
  logic [1:0]  port_field;
  logic [2:0]  window_field;
  logic [1:0]  word_field;
  logic [4:0]  board_field;
  logic [31:0] read_word;

  // decode the address
  assign aligned = access_address[1:0] == 2'd0;
  assign hit_ctrl = aligned && access_address[11:2] == 10'h000;
  assign hit_inject = aligned && access_address[11:2] == 10'h001;
  assign hit_status = aligned && access_address[11:2] == 10'h002;
  assign hit_fatal = aligned && access_address[11:2] == 10'h003;
  assign hit_miss = aligned && access_address[11:4] == 8'h01;
  assign hit_desc = aligned && access_address[11:4] == 8'h02;
  assign hit_window = aligned && access_address[11:7] == 5'b00010;
  assign hit_bus = aligned && access_address[11:5] == 7'b0001100;
  assign hit_board = aligned && access_address[11:7] == 5'b00100;
  assign mapped = hit_ctrl || hit_inject || hit_status || hit_fatal || hit_miss || hit_desc
               || hit_window || hit_bus || hit_board;

  assign port_field = access_address[3:2];
  assign window_field = access_address[6:4];
  assign word_field = access_address[3:2];
  assign board_field = access_address[6:2];
  assign write = access && access_write;

  // capture the event pulses near the registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      status_event <= '0;
      desc_event <= '0;
      miss_event <= '0;
      fatal <= '0;
    end else begin
      status_event <= {token_err, gnt_err, perr_b, perr_a};
      desc_event <= stat_desc;
      miss_event <= stat_miss;
      fatal <= stopped;
    end
  end

  // count descriptors and decode misses per port
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int port = 0; port < Ports; port++) begin
        miss_count[port] <= '0;
        desc_count[port] <= '0;
      end
    end else begin
      for (int port = 0; port < Ports; port++) begin
        miss_count[port] <= miss_count[port] + {15'd0, miss_event[port]};
        desc_count[port] <= desc_count[port] + {31'd0, desc_event[port]};
      end
    end
  end

  // write CTRL and INJECT
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      station <= '0;
      default_egress <= '0;
      inject_a <= 1'b0;
      inject_b <= 1'b0;
      inject_egress <= '0;
    end else begin
      if (write && hit_ctrl) begin
        station <= access_data[2:0];
        default_egress <= access_data[6:4];
      end
      if (write && hit_inject) begin
        inject_a <= access_data[0];
        inject_b <= access_data[1];
        inject_egress <= access_data[6:4];
      end else if (inject_done) begin
        inject_a <= 1'b0;
        inject_b <= 1'b0;
      end
    end
  end

  // Set events win over a clear in the same cycle, so no event is lost.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      status <= '0;
    end else if (write && hit_status) begin
      status <= (status & ~access_data) | status_event;
    end else begin
      status <= status | status_event;
    end
  end

  // write the windows and bus ranges
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      window_enable <= '0;
      bus_enable <= '0;
      for (int window = 0; window < Windows; window++) begin
        base_low[window] <= '0;
        base_high[window] <= '0;
        limit_low[window] <= '0;
        limit_high[window] <= '0;
        bus_base[window] <= '0;
        bus_limit[window] <= '0;
      end
    end else begin
      if (write && hit_window) begin
        case (word_field)
          2'd0: base_low[window_field] <= access_data;
          2'd1: begin
            base_high[window_field] <= access_data[11:0];
            window_enable[window_field] <= access_data[31];
          end
          2'd2: limit_low[window_field] <= access_data;
          default: limit_high[window_field] <= access_data[11:0];
        endcase
      end
      if (write && hit_bus) begin
        bus_base[access_address[4:2]] <= access_data[7:0];
        bus_limit[access_address[4:2]] <= access_data[15:8];
        bus_enable[access_address[4:2]] <= access_data[31];
      end
    end
  end

  // broadcast every configuration write to the partitions
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= write && (hit_ctrl || hit_window || hit_bus);
    end
  end

  always_ff @(posedge core_clk) begin
    if (write) begin
      cfg_data <= access_data;
      if (hit_ctrl) begin
        cfg_addr <= CfgCtrl;
      end else if (hit_bus) begin
        cfg_addr <= CfgBusBase + {3'd0, access_address[4:2]};
      end else begin
        cfg_addr <= {1'b0, access_address[6:2]};
      end
    end
  end

  // select the read word
  always_comb begin
    read_word = '0;
    if (hit_ctrl) begin
      read_word = {25'd0, default_egress, 1'b0, station};
    end
    if (hit_inject) begin
      read_word = {25'd0, inject_egress, 2'd0, inject_b, inject_a};
    end
    if (hit_status) begin
      read_word = status;
    end
    if (hit_fatal) begin
      read_word = {24'd0, fatal};
    end
    if (hit_miss) begin
      read_word = {16'd0, miss_count[port_field]};
    end
    if (hit_desc) begin
      read_word = desc_count[port_field];
    end
    if (hit_window) begin
      case (word_field)
        2'd0: read_word = base_low[window_field];
        2'd1: read_word = {window_enable[window_field], 19'd0, base_high[window_field]};
        2'd2: read_word = limit_low[window_field];
        default: read_word = {20'd0, limit_high[window_field]};
      endcase
    end
    if (hit_bus) begin
      read_word = {bus_enable[access_address[4:2]], 15'd0, bus_limit[access_address[4:2]], bus_base[access_address[4:2]]};
    end
    if (hit_board) begin
      read_word = {dep_valid_out[board_field], 3'd0, dep_token_out[12*board_field +: 12], 8'd0, count_out[8*board_field +: 8]};
    end
  end

  // The answer is kept through a core reset, because the bridge may still
  // pass on an acknowledge that left just before the reset.
  always_ff @(posedge core_clk) begin
    if (access) begin
      read_data <= access_write ? 32'd0 : read_word;
      read_error <= !mapped;
    end
  end

endmodule
