// Window decode, stages C1 to C3

module ord_decode
  import ord_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 advance,

  input  logic                 fifo_valid,
  input  logic [DescWidth-1:0] fifo_data,
  output logic                 fifo_pop,

  input  logic [1:0]           port_index,
  input  logic [8*44-1:0]      window_base,
  input  logic [8*44-1:0]      window_limit,
  input  logic [7:0]           window_enable,
  input  logic [8*8-1:0]       bus_base,
  input  logic [8*8-1:0]       bus_limit,
  input  logic [7:0]           bus_enable,
  input  logic [2:0]           station,
  input  logic [2:0]           default_egress,

  output logic                 c3_valid,
  output logic [DescWidth-1:0] c3_desc,
  output logic [2:0]           c3_egress,
  output logic [7:0]           c3_select,
  output logic                 stat_desc,
  output logic                 stat_miss
);

  logic                 c1_valid;
  logic [DescWidth-1:0] c1_desc;
  logic [43:0]          c1_megabyte;
  logic [7:0]           c1_bus;
  logic [7:0]           window_hit;
  logic [7:0]           bus_hit;

  logic                 c2_valid;
  logic [DescWidth-1:0] c2_desc;
  logic [7:0]           c2_hit;
  logic [2:0]           c2_own;
  logic [2:0]           c2_default;
  logic [2:0]           lowest_hit;
  logic                 any_hit;
  logic                 miss;
  logic [2:0]           egress;

  logic                 c3_miss;

  // Take the FIFO head
  assign fifo_pop = fifo_valid && advance;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else if (advance) begin
      c1_valid <= fifo_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fifo_pop) begin
      c1_desc <= fifo_data;
    end
  end

  // Compare against windows and bus ranges
  assign c1_megabyte = desc_megabyte(c1_desc);
  assign c1_bus = desc_bus(c1_desc);

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      window_hit[w] = window_enable[w]
                      && c1_megabyte >= window_base[44*w +: 44]
                      && c1_megabyte <= window_limit[44*w +: 44];
      bus_hit[w] = bus_enable[w]
                   && c1_bus >= bus_base[8*w +: 8]
                   && c1_bus <= bus_limit[8*w +: 8];
    end
  end

  // Register hits with the route settings they were made under
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
    end else if (advance) begin
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && c1_valid) begin
      c2_desc <= c1_desc;
      c2_hit <= desc_id_routed(c1_desc) ? bus_hit : window_hit;
      c2_own <= station + {1'b0, port_index};
      c2_default <= default_egress;
    end
  end

  // Pick the lowest hit
  always_comb begin
    lowest_hit = '0;
    any_hit = 1'b0;
    for (int w = 7; w >= 0; w--) begin
      if (c2_hit[w]) begin
        lowest_hit = 3'(w);
        any_hit = 1'b1;
      end
    end
  end

  // Send misses and own-egress hits to the default egress
  assign miss = !any_hit || lowest_hit == c2_own;
  assign egress = miss ? c2_default : lowest_hit;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      c3_valid <= 1'b0;
    end else if (advance) begin
      c3_valid <= c2_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance && c2_valid) begin
      c3_desc <= c2_desc;
      c3_egress <= egress;
      c3_select <= 8'(1) << egress;
      c3_miss <= miss;
    end
  end

  // Count descriptors and misses
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stat_desc <= 1'b0;
      stat_miss <= 1'b0;
    end else begin
      stat_desc <= fifo_pop;
      stat_miss <= advance && c3_valid && c3_miss;
    end
  end

endmodule
