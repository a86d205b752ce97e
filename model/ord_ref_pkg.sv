// Sitar-ORD reference model

package ord_ref_pkg;

  localparam int PORTS = 4;
  localparam int LANES = 8;
  localparam int WINDOWS = 8;
  localparam int TOKEN_SPAN = 4096;

  // Cycles an older released entry may wait behind a younger one of its class
  // once its last posted write has left, for the scoreboard and release stages.
  localparam int RELEASE_SLACK = 16;

  typedef bit [111:0] desc_t;

  typedef enum int {
    KIND_POSTED,
    KIND_REQUEST,
    KIND_COMPLETION
  } kind_e;

  // Register map
  localparam bit [11:0] REG_CTRL = 12'h000;
  localparam bit [11:0] REG_INJECT = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_FATAL = 12'h00C;
  localparam bit [11:0] REG_MISS = 12'h010;
  localparam bit [11:0] REG_DESC = 12'h020;
  localparam bit [11:0] REG_WIN = 12'h100;
  localparam bit [11:0] REG_BUS = 12'h180;
  localparam bit [11:0] REG_SB = 12'h200;

  // Descriptor fields

  function automatic bit [1:0] desc_class(desc_t desc);
    return desc[111:110];
  endfunction

  function automatic bit desc_id_routed(desc_t desc);
    return desc[109];
  endfunction

  function automatic bit [63:0] desc_address(desc_t desc);
    return desc[107:44];
  endfunction

  function automatic bit [7:0] desc_bus(desc_t desc);
    return desc[59:52];
  endfunction

  function automatic desc_t desc_pack(bit [1:0] cls, bit id_routed, bit has_data, bit [63:0] address,
                                      bit [15:0] req_id, bit [9:0] tag, bit [9:0] length, bit [7:0] payload);
    return {cls, id_routed, has_data, address, req_id, tag, length, payload};
  endfunction

  function automatic kind_e kind_of(desc_t desc);
    case (desc_class(desc))
      2'b00: return KIND_POSTED;
      2'b10: return KIND_COMPLETION;
      default: return KIND_REQUEST;
    endcase
  endfunction

  function automatic string kind_name(kind_e kind);
    case (kind)
      KIND_POSTED: return "posted";
      KIND_REQUEST: return "request";
      default: return "completion";
    endcase
  endfunction

  // The testbench numbers every descriptor: requester ID bits 15:14 hold the
  // ingress port, and the tag with requester ID bits 13:0 a 24-bit serial.
  function automatic int desc_port(desc_t desc);
    return int'(desc[43:42]);
  endfunction

  function automatic int desc_serial(desc_t desc);
    return int'({desc[27:18], desc[41:28]});
  endfunction

  function automatic longint desc_key(desc_t desc);
    return (longint'(desc_port(desc)) << 24) | longint'(desc_serial(desc));
  endfunction

  // Route decision from the window registers

  class ord_route_config;
    bit [31:0] window_word[WINDOWS][4];
    bit [31:0] bus_word[WINDOWS];
    bit [31:0] ctrl;

    function new();
      clear();
    endfunction

    function void clear();
      ctrl = 0;
      for (int w = 0; w < WINDOWS; w++) begin
        bus_word[w] = 0;
        for (int k = 0; k < 4; k++) window_word[w][k] = 0;
      end
    endfunction

    function bit [2:0] station();
      return ctrl[2:0];
    endfunction

    function bit [2:0] default_egress();
      return ctrl[6:4];
    endfunction

    function bit [2:0] own_egress(int port);
      return 3'(int'(station()) + port);
    endfunction

    function bit window_enabled(int w);
      return window_word[w][1][31];
    endfunction

    function bit [43:0] window_base(int w);
      return {window_word[w][1][11:0], window_word[w][0]};
    endfunction

    function bit [43:0] window_limit(int w);
      return {window_word[w][3][11:0], window_word[w][2]};
    endfunction

    function bit bus_enabled(int w);
      return bus_word[w][31];
    endfunction

    function bit [7:0] bus_base(int w);
      return bus_word[w][7:0];
    endfunction

    function bit [7:0] bus_limit(int w);
      return bus_word[w][15:8];
    endfunction

    function bit hits(desc_t desc, int w);
      bit [43:0] page;
      bit [7:0] bus;
      if (desc_id_routed(desc)) begin
        bus = desc_bus(desc);
        return bus_enabled(w) && bus_base(w) <= bus && bus <= bus_limit(w);
      end
      page = desc_address(desc)[63:20];
      return window_enabled(w) && window_base(w) <= page && page <= window_limit(w);
    endfunction

    // The lowest hit wins, and a miss or a hit on the own egress goes to DEFAULT.
    function void route(desc_t desc, int port, output bit [2:0] egress, output bit miss);
      int found = -1;
      for (int w = WINDOWS - 1; w >= 0; w--) begin
        if (hits(desc, w)) found = w;
      end
      miss = (found < 0) || (3'(found) == own_egress(port));
      egress = miss ? default_egress() : 3'(found);
    endfunction
  endclass

  // One descriptor taken on a link bus

  class ord_item;
    desc_t desc;
    int port;
    int serial;
    kind_e kind;
    bit [2:0] egress;
    bit [2:0] source;
    bit miss;
    longint take_cycle;
    int history_index;
    int posted_before;
    bit inject_a;
    bit inject_b;
    bit optional;
    bit lost;
    bit seen;
    longint seen_cycle;

    function bit resolved();
      return seen || lost;
    endfunction

    function string show();
      return $sformatf("%s #%0d of port %0d to egress %0d", kind_name(kind), serial, port, egress);
    endfunction
  endclass

  // Expected state of the station, driven by events seen at the pins

  class ord_station_model;
    ord_route_config config_regs;
    ord_item items[longint];

    ord_item posted_history[PORTS][LANES][$];
    int posted_done[PORTS][LANES];
    int posted_lost[PORTS][LANES][$];
    ord_item fabric_history[PORTS][2][LANES][$];
    int fabric_done[PORTS][2][LANES];
    ord_item held[PORTS][$];
    ord_item recent[PORTS][$];
    int held_count[PORTS][2];
    int optional_open[PORTS];
    int lane_backlog[LANES];
    int open_count;

    int credit;
    int departures[PORTS][LANES];
    bit count_unknown[PORTS][LANES];
    int taken_since_reset[PORTS];
    int misses_since_reset[PORTS];

    bit [31:0] inject;
    bit inject_spent;
    bit [7:0] perr_a;
    bit [7:0] perr_b;
    bit [7:0] gnt_err;
    bit [7:0] token_err_free;
    bit [7:0] fatal;

    longint taken_total;
    longint delivered_total;
    longint lost_total;

    function new();
      config_regs = new();
      credit = 0;
      taken_total = 0;
      delivered_total = 0;
      lost_total = 0;
      core_reset();
    endfunction

    // Clear everything a core reset clears
    function void core_reset();
      foreach (items[key]) begin
        if (!items[key].resolved()) begin
          items[key].lost = 1;
          lost_total++;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        held[p].delete();
        recent[p].delete();
        held_count[p][0] = 0;
        held_count[p][1] = 0;
        optional_open[p] = 0;
        taken_since_reset[p] = 0;
        misses_since_reset[p] = 0;
        for (int e = 0; e < LANES; e++) begin
          posted_history[p][e].delete();
          posted_lost[p][e].delete();
          posted_done[p][e] = 0;
          departures[p][e] = 0;
          count_unknown[p][e] = 0;
          for (int k = 0; k < 2; k++) begin
            fabric_history[p][k][e].delete();
            fabric_done[p][k][e] = 0;
          end
        end
      end
      for (int e = 0; e < LANES; e++) lane_backlog[e] = 0;
      open_count = 0;
      config_regs.clear();
      inject = 0;
      inject_spent = 0;
      perr_a = 0;
      perr_b = 0;
      gnt_err = 0;
      token_err_free = 0;
      fatal = 0;
    endfunction

    function ord_item find(desc_t desc);
      longint key = desc_key(desc);
      if (!items.exists(key)) return null;
      return items[key];
    endfunction

    function int class_index(kind_e kind);
      return (kind == KIND_REQUEST) ? 0 : 1;
    endfunction

    // Take and loss bookkeeping

    function string link_take(int port, desc_t desc, longint cycle);
      ord_item item = new();
      string message = "";
      longint key = desc_key(desc);
      int k;
      if (items.exists(key)) return $sformatf("bench: descriptor %0d of port %0d presented twice", desc_serial(desc), port);
      item.desc = desc;
      item.port = port;
      item.serial = desc_serial(desc);
      item.kind = kind_of(desc);
      item.source = config_regs.own_egress(port);
      item.take_cycle = cycle;
      config_regs.route(desc, port, item.egress, item.miss);
      items[key] = item;
      recent[port].push_back(item);
      if (recent[port].size() > 32) void'(recent[port].pop_front());
      taken_total++;
      open_count++;
      taken_since_reset[port]++;
      if (item.miss) misses_since_reset[port]++;
      if (item.kind == KIND_POSTED) begin
        item.history_index = posted_history[port][item.egress].size();
        posted_history[port][item.egress].push_back(item);
        lane_backlog[item.egress]++;
        if (inject[1:0] != 0 && inject[6:4] == item.egress) begin
          item.inject_a = inject[0];
          item.inject_b = inject[1];
          inject[1:0] = 0;
          inject_spent = 1;
        end
        return "";
      end
      k = class_index(item.kind);
      if (credit > 0 && held_count[port][k] >= credit) begin
        message = $sformatf("R8_credit: link %0d took %s while %0d of its %0d %s credits were held",
                            port, item.show(), held_count[port][k], credit, kind_name(item.kind));
      end
      item.posted_before = posted_history[port][item.egress].size();
      item.history_index = fabric_history[port][k][item.egress].size();
      fabric_history[port][k][item.egress].push_back(item);
      held[port].push_back(item);
      held_count[port][k]++;
      return message;
    endfunction

    function void mark_optional(ord_item item);
      if (item.resolved() || item.optional) return;
      item.optional = 1;
      open_count--;
      optional_open[item.port]++;
      if (item.kind != KIND_POSTED) held_count[item.port][class_index(item.kind)]--;
    endfunction

    function void mark_lost(ord_item item);
      item.lost = 1;
      lost_total++;
      taken_since_reset[item.port]--;
      if (item.miss) misses_since_reset[item.port]--;
      if (item.optional) optional_open[item.port]--;
      else open_count--;
      if (item.kind == KIND_POSTED) begin
        lane_backlog[item.egress]--;
        posted_lost[item.port][item.egress].push_back(item.history_index);
        return;
      end
      remove_held(item);
    endfunction

    function void mark_seen(ord_item item, longint cycle);
      item.seen = 1;
      item.seen_cycle = cycle;
      if (item.optional) optional_open[item.port]--;
      else open_count--;
      delivered_total++;
    endfunction

    function void remove_held(ord_item item);
      for (int i = 0; i < held[item.port].size(); i++) begin
        if (held[item.port][i] == item) begin
          held[item.port].delete(i);
          break;
        end
      end
    endfunction

    // A reset of link N alone may lose what its port register and crossing
    // FIFO held, which is never more than the last few descriptors it took.
    function void link_reset(int port, int limit);
      int first = recent[port].size() - limit;
      for (int i = (first < 0) ? 0 : first; i < recent[port].size(); i++) mark_optional(recent[port][i]);
    endfunction

    // Give up on every optional descriptor that has not appeared
    function void settle_optional();
      foreach (items[key]) begin
        if (items[key].optional && !items[key].resolved()) mark_lost(items[key]);
      end
    endfunction

    function int outstanding();
      return open_count;
    endfunction

    function string first_outstanding();
      foreach (items[key]) begin
        if (!items[key].resolved() && !items[key].optional) return items[key].show();
      end
      return "none";
    endfunction

    // Settle the writes of one port and egress up to an index: each one not
    // yet seen must be optional, and is then lost.
    function string settle_posted(int port, int lane, int index, string check, ord_item late);
      ord_item write;
      for (int i = posted_done[port][lane]; i < index; i++) begin
        write = posted_history[port][lane][i];
        if (write.resolved()) continue;
        if (write.optional) begin
          mark_lost(write);
          continue;
        end
        return $sformatf("%s: %s appeared before %s, which was taken earlier", check, late.show(), write.show());
      end
      return "";
    endfunction

    function void advance_posted(int port, int lane);
      while (posted_done[port][lane] < posted_history[port][lane].size() &&
             posted_history[port][lane][posted_done[port][lane]].resolved()) posted_done[port][lane]++;
    endfunction

    function string settle_fabric(int port, int k, int lane, int index, ord_item late);
      ord_item entry;
      for (int i = fabric_done[port][k][lane]; i < index; i++) begin
        entry = fabric_history[port][k][lane][i];
        if (entry.resolved()) continue;
        if (entry.optional) begin
          mark_lost(entry);
          continue;
        end
        return $sformatf("fab_order: %s left before %s of the same class and egress, which was taken earlier", late.show(), entry.show());
      end
      while (fabric_done[port][k][lane] < fabric_history[port][k][lane].size() &&
             fabric_history[port][k][lane][fabric_done[port][k][lane]].resolved()) fabric_done[port][k][lane]++;
      return "";
    endfunction

    function string check_known(ord_item item, desc_t desc, string where);
      if (item == null) return $sformatf("R1_each_word_once: %s carries a descriptor that was never taken (%h)", where, desc);
      if (item.desc != desc) return $sformatf("data_intact: %s carries %h for %s, taken as %h", where, desc, item.show(), item.desc);
      if (item.seen) return $sformatf("R1_each_word_once: %s carries %s a second time", where, item.show());
      if (item.lost) return $sformatf("R7_no_replay: %s carries %s, which a reset or a later descriptor had already passed", where, item.show());
      return "";
    endfunction

    // Scheduler lane output

    function string sched_out(int lane, desc_t desc, bit [2:0] source, bit perr, longint cycle);
      ord_item item = find(desc);
      string where = $sformatf("scheduler lane %0d", lane);
      string message = check_known(item, desc, where);
      if (message != "") return message;
      if (item.kind != KIND_POSTED) return $sformatf("routing_class: %s left on %s", item.show(), where);
      if (item.egress != lane) return $sformatf("R4_route: %s left on %s", item.show(), where);
      message = settle_posted(item.port, lane, item.history_index, "queue_order", item);
      if (message != "") return message;
      mark_seen(item, cycle);
      advance_posted(item.port, lane);
      lane_backlog[lane]--;
      if (perr != (item.inject_a || item.inject_b)) return $sformatf("R10_parity: sched_perr[%0d] is %0d for %s", lane, perr, item.show());
      if (item.inject_a) perr_a[lane] = 1;
      if (item.inject_b) begin
        perr_b[lane] = 1;
        fatal[lane] = 1;
        token_err_free[lane] = 1;
        count_unknown[item.port][lane] = 1;
        return "";
      end
      if (source != item.source) return $sformatf("R5_sched_src: lane %0d shows ingress %0d for %s, expected %0d", lane, source, item.show(), item.source);
      departures[item.port][lane]++;
      return "";
    endfunction

    // Fabric bus output

    // Writes before an index that were not lost, which the tokens count
    function int writes_counted(int port, int lane, int earlier);
      int counted = earlier;
      foreach (posted_lost[port][lane][i]) begin
        if (posted_lost[port][lane][i] < earlier) counted--;
      end
      return counted;
    endfunction

    // Release rule of the wait queue: the barrier is the token of the last
    // earlier write, and the departed token must be at or after it.
    function bit token_released(int port, int lane, int writes);
      bit [11:0] barrier = 12'(writes - 1);
      bit [11:0] departed = 12'(departures[port][lane] - 1);
      if (writes == 0) return 1;
      if (departures[port][lane] == 0) return 0;
      return 12'(departed - barrier) < 12'(TOKEN_SPAN / 2);
    endfunction

    function string check_release(ord_item item, longint cycle, string where);
      ord_item write;
      int port = item.port;
      int lane = int'(item.egress);
      int counted;
      for (int i = posted_done[port][lane]; i < item.posted_before; i++) begin
        write = posted_history[port][lane][i];
        if (write.resolved()) continue;
        if (write.optional) begin
          mark_lost(write);
          continue;
        end
        return $sformatf("ordering_rule: %s shows %s in cycle %0d before %s has left", where, item.show(), cycle, write.show());
      end
      advance_posted(port, lane);
      for (int i = item.posted_before - 1; i >= 0; i--) begin
        write = posted_history[port][lane][i];
        if (!write.seen) continue;
        if (write.seen_cycle >= cycle)
          return $sformatf("ordering_rule: %s shows %s in cycle %0d, not after %s left in cycle %0d",
                           where, item.show(), cycle, write.show(), write.seen_cycle);
        break;
      end
      counted = writes_counted(port, lane, item.posted_before);
      if (!token_released(port, lane, counted))
        return $sformatf("R10_no_early_release: %s shows %s with %0d departures counted against a barrier of %0d writes",
                         where, item.show(), departures[port][lane], counted);
      return "";
    endfunction

    function string fab_offer(int port, desc_t desc, longint cycle);
      ord_item item = find(desc);
      string where = $sformatf("fabric bus %0d", port);
      string message = check_known(item, desc, where);
      if (message != "") return message;
      if (item.kind == KIND_POSTED || item.port != port) return $sformatf("routing_class: %s left on %s", item.show(), where);
      return check_release(item, cycle, where);
    endfunction

    // Cycle after which an entry must have been released, or -1 while it waits
    function longint release_bound(ord_item item);
      ord_item write;
      int port = item.port;
      int lane = int'(item.egress);
      if (posted_done[port][lane] < item.posted_before) return -1;
      if (!token_released(port, lane, writes_counted(port, lane, item.posted_before))) return -1;
      for (int i = item.posted_before - 1; i >= 0; i--) begin
        write = posted_history[port][lane][i];
        if (write.seen) return write.seen_cycle + RELEASE_SLACK;
      end
      return 0;
    endfunction

    function string fab_transfer(int port, desc_t desc, longint cycle);
      ord_item item = find(desc);
      string message = fab_offer(port, desc, cycle);
      int k;
      longint bound;
      if (message != "") return message;
      k = class_index(item.kind);
      message = settle_fabric(port, k, int'(item.egress), item.history_index, item);
      if (message != "") return message;
      foreach (held[port][i]) begin
        if (held[port][i] == item) break;
        if (held[port][i].optional || class_index(held[port][i].kind) != k) continue;
        bound = release_bound(held[port][i]);
        if (bound >= 0 && cycle > bound) begin
          message = $sformatf("fab_oldest_first: fabric bus %0d takes %s in cycle %0d while the older %s was released",
                              port, item.show(), cycle, held[port][i].show());
          break;
        end
      end
      if (!item.optional) held_count[port][k]--;
      mark_seen(item, cycle);
      void'(settle_fabric(port, k, int'(item.egress), item.history_index, item));
      remove_held(item);
      return message;
    endfunction

    // The offer of a cycle is chosen from the readies of the cycle before, and the
    // entry offered in that cycle is left out. An older entry of the other class,
    // released and with its ready high then, must have been chosen instead.
    function string fab_oldest_across(int port, desc_t desc, longint cycle, bit [1:0] ready_before, desc_t offered_before,
                                      bit offered_valid);
      ord_item item = find(desc);
      ord_item older;
      ord_item skipped = offered_valid ? find(offered_before) : null;
      longint bound;
      int k;
      if (item == null || item.kind == KIND_POSTED) return "";
      k = class_index(item.kind);
      foreach (held[port][i]) begin
        older = held[port][i];
        if (older == item) break;
        if (older.optional || older == skipped || class_index(older.kind) == k || !ready_before[class_index(older.kind)]) continue;
        bound = release_bound(older);
        if (bound >= 0 && cycle - 1 > bound)
          return $sformatf("fab_oldest_first: fabric bus %0d offers %s in cycle %0d while the older %s was released and its ready was high",
                           port, item.show(), cycle, older.show());
      end
      return "";
    endfunction

    function void protocol_grant(int lane);
      gnt_err[lane] = 1;
    endfunction

    // Registers

    function bit listed(bit [11:0] address);
      if (address[1:0] != 0) return 0;
      if (address <= REG_DESC + 12'hC) return 1;
      if (address >= REG_WIN && address < REG_WIN + 12'h80) return 1;
      if (address >= REG_BUS && address < REG_BUS + 12'h20) return 1;
      if (address >= REG_SB && address < REG_SB + 12'h80) return 1;
      return 0;
    endfunction

    function bit [31:0] write_mask(bit [11:0] address);
      if (address == REG_CTRL) return 32'h0000_0077;
      if (address == REG_INJECT) return 32'h0000_0073;
      if (address >= REG_WIN && address < REG_WIN + 12'h80) begin
        case (address[3:2])
          2'd1: return 32'h8000_0FFF;
          2'd3: return 32'h0000_0FFF;
          default: return 32'hFFFF_FFFF;
        endcase
      end
      if (address >= REG_BUS && address < REG_BUS + 12'h20) return 32'h8000_FFFF;
      return 0;
    endfunction

    function void apb_write(bit [11:0] address, bit [31:0] data);
      bit [31:0] value = data & write_mask(address);
      if (!listed(address)) return;
      if (address == REG_CTRL) config_regs.ctrl = value;
      if (address == REG_INJECT) begin
        inject = value;
        inject_spent = 0;
      end
      if (address == REG_STATUS) begin
        perr_a &= ~data[7:0];
        perr_b &= ~data[15:8];
        gnt_err &= ~data[23:16];
      end
      if (address >= REG_WIN && address < REG_WIN + 12'h80) config_regs.window_word[address[6:4]][address[3:2]] = value;
      if (address >= REG_BUS && address < REG_BUS + 12'h20) config_regs.bus_word[address[4:2]] = value;
    endfunction

    function void scoreboard_word(int port, int lane, output bit [31:0] value, output bit [31:0] compare);
      int pending = 0;
      value = 0;
      compare = 32'hFFFF_FFFF;
      for (int i = posted_done[port][lane]; i < posted_history[port][lane].size(); i++) begin
        if (!posted_history[port][lane][i].resolved()) pending++;
      end
      value[7:0] = 8'(pending);
      if (count_unknown[port][lane]) compare[7:0] = 0;
      if (departures[port][lane] > 0) begin
        value[27:16] = 12'(departures[port][lane] - 1);
        value[31] = 1;
      end
    endfunction

    // Value a read must return once traffic has settled, with the bits to compare
    function void expected_read(bit [11:0] address, output bit [31:0] value, output bit [31:0] compare);
      value = 0;
      compare = 32'hFFFF_FFFF;
      if (!listed(address)) return;
      if (address == REG_CTRL) value = config_regs.ctrl;
      else if (address == REG_INJECT) begin
        value = inject;
        if (inject_spent) compare = 32'hFFFF_FF8F;
      end
      else if (address == REG_STATUS) begin
        value = {8'h00, gnt_err, perr_b, perr_a};
        compare[31:24] = ~token_err_free;
      end
      else if (address == REG_FATAL) value = {24'h0, fatal};
      else if (address >= REG_MISS && address < REG_DESC) value = {16'h0, 16'(misses_since_reset[address[3:2]])};
      else if (address < REG_WIN) value = 32'(taken_since_reset[address[3:2]]);
      else if (address < REG_BUS) value = config_regs.window_word[address[6:4]][address[3:2]];
      else if (address < REG_SB) value = config_regs.bus_word[address[4:2]];
      else scoreboard_word(int'(address[6:5]), int'(address[4:2]), value, compare);
    endfunction
  endclass

endpackage
