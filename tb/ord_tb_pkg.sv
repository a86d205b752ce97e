// Sitar-ORD testbench stimulus

package ord_tb_pkg;

  import ord_ref_pkg::*;

  // Own generator, so that a seed gives the same run in every simulator
  class ord_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
      repeat (8) void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      if (limit <= 1) return 0;
      value = next() >> 16;
      return int'(value % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction
  endclass

  typedef enum int {
    APB_RAW,
    APB_WRITE,
    APB_READ,
    APB_CHECK
  } apb_action_e;

  // One APB transfer, handed to the requester process
  class ord_apb_request;
    apb_action_e action;
    bit write;
    bit [11:0] address;
    bit [31:0] wdata;
    string what;
    bit [31:0] rdata;
    bit error;
    bit aborted;
    bit done;

    function new(apb_action_e action, bit write, bit [11:0] address, bit [31:0] wdata, string what = "");
      this.action = action;
      this.write = write;
      this.address = address;
      this.wdata = wdata;
      this.what = what;
    endfunction
  endclass

  typedef enum int {
    EGRESS_OTHERS,
    EGRESS_FIXED,
    EGRESS_MASK
  } egress_mode_e;

  // Traffic of one data link layer
  class ord_traffic;
    bit enabled;
    int posted_pct;
    int request_pct;
    egress_mode_e egress_mode;
    int egress;
    bit [7:0] egress_mask;
    int id_pct;
    int miss_pct;
    bit gaps;
    int idle_pct;

    function new();
      uniform();
      enabled = 0;
    endfunction

    // Half posted, a quarter requests, a quarter completions, to the other seven ports
    function void uniform();
      enabled = 1;
      posted_pct = 50;
      request_pct = 25;
      egress_mode = EGRESS_OTHERS;
      egress = 0;
      egress_mask = 8'hFF;
      id_pct = 50;
      miss_pct = 0;
      gaps = 1;
      idle_pct = 0;
    endfunction

    function void only(kind_e kind, int lane);
      enabled = 1;
      posted_pct = (kind == KIND_POSTED) ? 100 : 0;
      request_pct = (kind == KIND_REQUEST) ? 100 : 0;
      egress_mode = EGRESS_FIXED;
      egress = lane;
      id_pct = 0;
      miss_pct = 0;
      gaps = 0;
      idle_pct = 0;
    endfunction
  endclass

  // Numbered descriptors aimed at an egress through the configured windows
  class ord_stimulus;
    ord_station_model model;
    ord_random random;
    int serial[PORTS];

    function new(ord_station_model model, ord_random random);
      this.model = model;
      this.random = random;
      for (int p = 0; p < PORTS; p++) serial[p] = 1;
    endfunction

    function bit [63:0] address_in_window(int w);
      ord_route_config regs = model.config_regs;
      bit [43:0] span = regs.window_limit(w) - regs.window_base(w);
      bit [43:0] page = regs.window_base(w);
      if (span != 0) page += 44'(random.next() % (64'(span) + 1));
      return {page, 20'(random.next())};
    endfunction

    function bit [63:0] address_for_bus(int w);
      ord_route_config regs = model.config_regs;
      bit [63:0] address = random.next();
      int span = int'(regs.bus_limit(w)) - int'(regs.bus_base(w));
      address[15:8] = regs.bus_base(w) + 8'(span > 0 ? random.below(span + 1) : 0);
      return address;
    endfunction

    // Pick an address that the current windows send to the egress, or that no window takes
    function bit [63:0] address_for(int port, int lane, bit id_routed, bit miss);
      ord_route_config regs = model.config_regs;
      bit [63:0] address;
      bit [2:0] egress;
      bit missed;
      desc_t probe;
      for (int attempt = 0; attempt < 32; attempt++) begin
        address = random.next();
        if (!miss && !id_routed && regs.window_enabled(lane)) address = address_in_window(lane);
        if (!miss && id_routed && regs.bus_enabled(lane)) address = address_for_bus(lane);
        probe = desc_pack(2'b00, id_routed, 1'b0, address, 16'h0, 10'h0, 10'h0, 8'h0);
        regs.route(probe, port, egress, missed);
        if (miss ? missed : (!missed && int'(egress) == lane)) return address;
      end
      return address;
    endfunction

    function desc_t make(int port, kind_e kind, int lane, bit id_routed, bit miss);
      bit [1:0] cls;
      bit [23:0] number = 24'(serial[port]);
      bit [63:0] address = address_for(port, lane, id_routed, miss);
      serial[port]++;
      case (kind)
        KIND_POSTED: cls = 2'b00;
        KIND_COMPLETION: cls = 2'b10;
        default: cls = random.percent(25) ? 2'b11 : 2'b01;
      endcase
      return desc_pack(cls, id_routed, random.percent(50), address, {2'(port), number[13:0]}, number[23:14],
                       10'(random.next()), 8'(random.next()));
    endfunction

    function desc_t make_at(int port, kind_e kind, bit [63:0] address, bit id_routed);
      bit [1:0] cls;
      bit [23:0] number = 24'(serial[port]);
      serial[port]++;
      case (kind)
        KIND_POSTED: cls = 2'b00;
        KIND_COMPLETION: cls = 2'b10;
        default: cls = 2'b01;
      endcase
      return desc_pack(cls, id_routed, 1'b1, address, {2'(port), number[13:0]}, number[23:14],
                       10'(random.next()), 8'(random.next()));
    endfunction

    function desc_t next(int port, ord_traffic traffic);
      int roll = random.below(100);
      kind_e kind = KIND_COMPLETION;
      int lane = traffic.egress;
      int own = int'(model.config_regs.own_egress(port));
      bit id_routed = 0;
      if (roll < traffic.posted_pct) kind = KIND_POSTED;
      else if (roll < traffic.posted_pct + traffic.request_pct) kind = KIND_REQUEST;
      case (traffic.egress_mode)
        EGRESS_OTHERS: lane = (own + 1 + random.below(7)) % LANES;
        EGRESS_MASK: begin
          lane = random.below(LANES);
          for (int i = 0; i < LANES && !traffic.egress_mask[lane]; i++) lane = (lane + 1) % LANES;
        end
        default: lane = traffic.egress;
      endcase
      if (kind != KIND_POSTED) id_routed = random.percent(traffic.id_pct);
      return make(port, kind, lane, id_routed, random.percent(traffic.miss_pct));
    endfunction
  endclass

endpackage
